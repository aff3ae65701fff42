# LAST ROUTING VIOLATIONS
# The router ends a call with the violations that its rounds could not clear and lists them in
# its report. Where it lists any, the wires of the signal nets named in them are taken out and
# the router is called again, which routes those nets anew from their global routes, up to three
# times. Violations left after that stay in the report, which the final stage and the sign-off
# judge.
proc report_nets {report} {
  if {![file readable $report]} {
    error "the router's report $report cannot be read"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return [list [regexp -all -line {^violation type:} $text] $names]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  lassign [report_nets $report] count names
  if {$count == 0} break
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend nets $name
  }
  utl::info FLW 42 "round $round: $count violations left, wires of [llength $nets] nets taken out: $nets"
  if {![llength $nets]} break
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
