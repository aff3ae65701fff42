[tasks]
prove
without_a1
without_a2

[options]
mode prove
timeout 180
aigsmt z3
without_a1: expect fail
without_a2: expect fail

[engines]
abc pdr

[script]
prove: read_slang kvc_pkg.sv atomic_ref.sv atomic_mut.sv miter.sv --top atomic_miter
without_a1: read_slang -D WITHOUT_A1 kvc_pkg.sv atomic_ref.sv atomic_mut.sv miter.sv --top atomic_miter
without_a2: read_slang -D WITHOUT_A2 kvc_pkg.sv atomic_ref.sv atomic_mut.sv miter.sv --top atomic_miter
prep -top atomic_miter
setundef -init -zero
async2sync

[files]
kvc_pkg.sv
atomic_ref.sv
atomic_mut.sv
miter.sv
