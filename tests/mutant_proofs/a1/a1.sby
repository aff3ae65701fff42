[options]
mode prove
timeout 180

[engines]
abc pdr

[script]
read_slang kvc_pkg.sv vault_secded_encode.sv vault_write_path.sv check.sv --top operand_check
prep -top operand_check
setundef -init -zero
async2sync

[files]
kvc_pkg.sv
vault_secded_encode.sv
vault_write_path.sv
check.sv
