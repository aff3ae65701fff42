[tasks]
prove
collision

[options]
prove: mode prove
collision: mode bmc
collision: depth 12
collision: expect fail
multiclock on
timeout 300

[engines]
prove: abc pdr
collision: smtbmc yices

[script]
prove: read_slang fakeregfile_128x64.sv rf_ref.sv rf_mut.sv miter.sv --top write_clock_miter
collision: read_slang -D WITH_COLLISION fakeregfile_128x64.sv rf_ref.sv rf_mut.sv miter.sv --top write_clock_miter
prep -top write_clock_miter
memory_map
opt_clean
setundef -init -zero
opt -full
opt_clean

[files]
fakeregfile_128x64.sv
rf_ref.sv
rf_mut.sv
miter.sv
