[options]
mode bmc
depth 16
timeout 180
expect fail

[engines]
abc bmc3

[script]
read_slang kvc_pkg.sv vault_fifo.sv fifo_mut.sv intake_ref.sv intake_mut.sv miter.sv --top intake_miter
prep -top intake_miter
memory_map
opt_clean
setundef -init -zero
async2sync

[files]
kvc_pkg.sv
vault_fifo.sv
fifo_mut.sv
intake_ref.sv
intake_mut.sv
miter.sv
