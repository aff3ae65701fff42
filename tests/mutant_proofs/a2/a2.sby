[tasks]
prove
early_write
without_line_bound

[options]
prove: mode prove
prove: depth 2
early_write: mode bmc
early_write: depth 48
without_line_bound: mode bmc
without_line_bound: depth 45
timeout 300
aigsmt z3
early_write: expect fail
without_line_bound: expect fail

[engines]
prove: smtbmc z3
early_write: abc bmc3
without_line_bound: abc bmc3

[script]
prove: read_slang kvc_pkg.sv vault_fifo.sv vault_secded_decode.sv vault_read_path.sv vault_atomic.sv check.sv --top old_value_check
early_write: read_slang -D EARLY_WRITE -D FACT_ONLY kvc_pkg.sv vault_fifo.sv vault_secded_decode.sv vault_read_path.sv vault_atomic.sv check.sv --top old_value_check
without_line_bound: read_slang -D WITHOUT_LINE_BOUND -D FACT_ONLY kvc_pkg.sv vault_fifo.sv vault_secded_decode.sv vault_read_path.sv vault_atomic.sv check.sv --top old_value_check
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
