[tasks]
prove
compare_rret_ren
issue_read_low

[options]
mode prove
timeout 180
compare_rret_ren: expect fail
issue_read_low: expect fail

[engines]
abc pdr

[script]
prove: read_slang kvc_pkg.sv vault_fifo.sv response_ref.sv response_mut.sv miter.sv --top response_miter
compare_rret_ren: read_slang -D COMPARE_RRET_REN kvc_pkg.sv vault_fifo.sv response_ref.sv response_mut.sv miter.sv --top response_miter
issue_read_low: read_slang kvc_pkg.sv vault_fifo.sv response_ref.sv response_low.sv miter.sv --top response_miter
prep -top response_miter
memory_map
opt_clean
setundef -init -zero
async2sync

[files]
kvc_pkg.sv
vault_fifo.sv
response_ref.sv
response_mut.sv
response_low.sv
miter.sv
