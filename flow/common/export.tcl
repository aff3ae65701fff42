read_db $::env(DATABASE)
if {$::env(DEF_OUT) ne ""} {
  write_def $::env(DEF_OUT)
}
if {$::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
