[options]
mode prove
timeout 1800
aigsmt z3

[engines]
abc pdr

[script]
read_slang kvc_pkg.sv vault_fifo.sv vault_secded_decode.sv vault_read_path.sv vault_atomic.sv check.sv --top old_value_check
prep -top old_value_check
memory_map
opt_clean
setundef -init -zero
async2sync

[files]
kvc_pkg.sv
vault_fifo.sv
vault_secded_decode.sv
vault_read_path.sv
vault_atomic.sv
check.sv
