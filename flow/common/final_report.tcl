# ROUTED TIMING
# A session of its own, as sign-off's: the constraints are read afresh, so that port budgets
# count from the routed tree's mean arrival, and the extracted parasitics are read for each
# corner. Read on top of the flow's written constraints, the old reference pins stayed, and the
# bus ports' slack came out up to 4 ps worse.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set scenes [sta::scenes]
foreach scene $scenes {
  read_spef -corner [$scene name] $::env(REPORT_SPEF)
}

# Each mode is timed in a session of its own, the first one writing the report's header and
# the routing and area figures after its timing.
set first [expr {!$::env(REPORT_APPEND)}]
set report [open $::env(REPORT_OUT) [expr {$first ? "w" : "a"}]]
set line "%-11s %-14s %10s %12s %8s %10s %12s %8s"
if {$first} {
  puts $report [format $line mode:corner clock setup_wns setup_tns failing hold_wns hold_tns failing]
}
foreach scene $scenes {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set figures {}
    foreach side {max min} {
      set failing [find_timing_paths -scenes [$scene name] -path_group $clock -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst [find_timing_paths -scenes [$scene name] -path_group $clock -path_delay $side]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst_slack [expr {[llength $worst] ? [get_property $worst slack] : 0.0}]
      lappend figures [format %.1f $worst_slack] [format %.1f $total] [llength $failing]
    }
    puts $report [format $line $::env(REPORT_MODE):[$scene name] $clock {*}$figures]
  }
}

if {$first} {
  # ROUTING AND AREA
  set file [open $::env(REPORT_DRC)]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts $report "router_drc $violations"
  puts $report "antenna_nets [check_antennas]"

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts $report [format "cells %d cell_area %.0f macro_area %.0f core_area %.0f utilization %.1f" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report

  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(REPORT_OUT).paths
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    >> $::env(REPORT_OUT).paths
} else {
  close $report
}
