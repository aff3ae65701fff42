[tasks]
prove
stops_at_3

[options]
mode prove

[engines]
abc pdr

[script]
prove: read_slang kvc_pkg.sv vault_fifo.sv vault_intake.sv vault_intake_mutant.sv --top vault_intake --top vault_intake_mutant
stops_at_3: read_slang kvc_pkg.sv vault_fifo.sv vault_intake.sv vault_intake_stop3.sv --top vault_intake --top vault_intake_mutant
proc
memory
opt_clean
miter -equiv -flatten -make_assert vault_intake vault_intake_mutant miter
hierarchy -top miter
setundef -init -zero
setundef -undriven -anyseq

[files]
kvc_pkg.sv
vault_fifo.sv
vault_intake.sv
prove: vault_intake_mutant.sv
stops_at_3: vault_intake_stop3.sv
