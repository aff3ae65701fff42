[tasks]
prove
count_bit0

[options]
prove: mode prove
prove: depth 1
count_bit0: mode bmc
count_bit0: depth 12
count_bit0: expect fail
timeout 300

[engines]
smtbmc z3

[script]
prove: read_slang kvc_pkg.sv kvc_flit_queue.sv kvc_egress_arbiter.sv kvc_buffer_bank.sv bank_mut.sv egress_ref.sv egress_mut.sv kvc_sram_sp_256x128.sv fakeram_cut.sv miter.sv --top egress_miter
count_bit0: read_slang -D NO_LEMMAS kvc_pkg.sv kvc_flit_queue.sv kvc_egress_arbiter.sv kvc_buffer_bank.sv bank_bit0.sv egress_ref.sv egress_mut.sv kvc_sram_sp_256x128.sv fakeram_cut.sv miter.sv --top egress_miter
prep -top egress_miter
flatten
chformal -assert -remove c:u_ref.* c:u_mut.*
delete t:fakeram_256x128
memory_map
opt_clean
setundef -init -zero
setundef -undriven -anyseq
async2sync

[files]
kvc_pkg.sv
kvc_flit_queue.sv
kvc_egress_arbiter.sv
kvc_buffer_bank.sv
prove: bank_mut.sv
count_bit0: bank_bit0.sv
egress_ref.sv
egress_mut.sv
kvc_sram_sp_256x128.sv
fakeram_cut.sv
miter.sv
