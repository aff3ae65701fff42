set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_lef $kit/lef/$macro.lef
}
if {$::env(VAULT_LEF) ne ""} {
  read_lef $::env(VAULT_LEF)
}
source [file dirname [info script]]/libraries.tcl
read_def $::env(DEF)
# Parasitics estimated from the placement stand in for extracted ones until the level is routed.
source $kit/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
