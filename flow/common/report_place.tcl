# PLACED TIMING AND CONGESTION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Paths through a pin that matches one of the patterns in apart are left out. Where no path
# fails, the worst of the 1,000 most critical paths gives the margin.
proc kept_paths {paths apart} {
  set kept {}
  foreach path $paths {
    set skip 0
    foreach point [expr {[llength $apart] ? [get_property $path points] : {}}] {
      set name [get_full_name [get_property $point pin]]
      foreach pattern $apart {
        if {[string match $pattern $name]} { set skip 1 }
      }
    }
    if {!$skip} { lappend kept $path }
  }
  return $kept
}

proc clock_slack {clock side {apart {}}} {
  set failing [kept_paths [find_timing_paths -path_group $clock -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] $apart]
  set worst_paths $failing
  if {![llength $failing]} {
    set worst_paths [kept_paths [find_timing_paths -path_group $clock -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1] $apart]
  }
  set worst [expr {[llength $worst_paths] ? [[lindex $worst_paths 0] slack] : 0.0}]
  set total 0.0
  foreach path $worst_paths {
    set worst [expr {min($worst, [$path slack])}]
  }
  foreach path $failing {
    set total [expr {$total + [$path slack]}]
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $failing]]
}

set report [open $::env(REPORT_OUT) w]
set line "%-14s %10.1f %12.1f %8d %10.1f %12.1f %8d"
puts $report [format "%-14s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $report [format $line $clock {*}[clock_slack $clock max] {*}[clock_slack $clock min]]
}

# The partitions' timing views time their TSV pins against ck_core, where inside a partition
# they are ck_dram paths, so the slack is also given without the paths through them.
if {[info exists ::env(PARTITION_TSV_PINS)]} {
  set apart $::env(PARTITION_TSV_PINS)
  puts $report "\nwithout paths through $apart"
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $report [format $line $clock {*}[clock_slack $clock max $apart] {*}[clock_slack $clock min $apart]]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORT_OUT).paths
close $report

# A trial global route gives the congestion of the placement.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_OUT).congestion
