source [file dirname [info script]]/load.tcl
set label "$::env(DESIGN) $::env(MODE) $::env(CORNER)"
set report [open $::env(REPORT) w]
set failures 0

proc clock_of {path} {
  set clock [get_property $path endpoint_clock]
  expr {$clock eq "" ? "unclocked" : [get_name $clock]}
}

proc note {line} {
  global report
  puts $line
  puts $report $line
}

# SETUP AND HOLD BY CLOCK
# The worst path of each group gives the WNS, and the failing ends give the TNS.
foreach {check delay} {setup max hold min} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set name [clock_of $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    dict set total $name 0.0
  }
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set name [clock_of $path]
    if {![dict exists $total $name]} { dict set total $name 0.0 }
    dict set total $name [expr {[dict get $total $name] + [get_property $path slack]}]
  }
  if {![dict size $worst]} {
    note "FAIL $label $check: no timed path"
    incr failures
  }
  foreach name [lsort [dict keys $worst]] {
    set slack [dict get $worst $name]
    set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
    if {$slack < 0} { incr failures }
    note [format "%s %s %s %-14s WNS %9.1f ps  TNS %11.1f ps" $verdict $label $check $name $slack [dict get $total $name]]
  }
}

# PARASITICS
# A driver annotated only in part means a boundary net that one of the two levels missed.
with_output_to_variable annotation { report_parasitic_annotation }
note [string trim $annotation]
if {[regexp {Found (\d+) partially} $annotation -> partial] && $partial > 0} {
  note "FAIL $label: $partial drivers have parasitics only in part"
  incr failures
}

# CK_LINK CROSSINGS
# ck_link has no fixed phase to any other clock. Every path between it and another clock must be
# bounded by a maximum delay, not timed against an edge pair of the two periods, and must have no
# hold check.
if {[llength [get_clocks -quiet ck_link]]} {
  set crossings 0
  set unbounded 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "ck_link"} continue
    foreach {from to} [list ck_link $name $name ck_link] {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
        incr crossings
        if {![$path is_path_delay]} {
          note "FAIL $label crossing $from to $to at [get_full_name [get_property $path endpoint]]: timed as a synchronous path"
          incr unbounded
        }
      }
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1] {
        note "FAIL $label crossing $from to $to at [get_full_name [get_property $path endpoint]]: has a hold check"
        incr unbounded
      }
    }
  }
  if {$unbounded} {
    incr failures
  } else {
    note "pass $label crossings: $crossings ends between ck_link and the other clocks, each bounded and free of hold"
  }
}

# WORST PATHS
foreach delay {max min} {
  with_output_to_variable paths { report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 1 }
  puts $report "\n$paths"
}
close $report
exit [expr {$failures > 0}]
