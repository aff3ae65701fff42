set corner $::env(CORNER)
set mode $::env(MODE)
set label "join $corner $mode"
set failures 0

proc note {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc fail {line} {
  global failures label
  note "FAIL $label $line"
  incr failures
}

proc finish {} {
  global failures label report_lines
  if {$failures} {
    note "FAIL $label: $failures failures"
  } else {
    note "PASS $label"
  }
  if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file [join $report_lines \n]
    if {[info exists ::worst_paths]} { puts $file "\n$::worst_paths" }
    close $file
  }
  exit [expr {$failures > 0}]
}
set report_lines {}

# INPUTS
foreach name {QUADRANT_LIB PHY_LIB ARRAY_LIB NETLIST SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] cannot be read"
  }
}
if {$failures} { finish }

# LIBRARIES AND NETLIST
# The quadrant's view holds its cells, SRAMs and partitions, so the join reads no other library.
# The PHY's arcs count from its ck_link output, where its clock starts. The timer builds them and
# warns for each one.
suppress_msg 1212 1214
foreach name {QUADRANT_LIB PHY_LIB ARRAY_LIB} {
  if {[catch {read_liberty $::env($name)} message]} { fail "$::env($name): $message" }
}
unsuppress_msg 1212 1214
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design kvc_quadrant_join} message]} {
  fail "netlist: $message"
}
if {$failures} { finish }

set blocks {u_link_phy link_phy u_quadrant kvc_quadrant u_tsv0 tsv_array u_tsv1 tsv_array
  u_tsv2 tsv_array u_tsv3 tsv_array}
foreach {instance master} $blocks {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $master || [get_property $cell is_hierarchical]
      || [get_property $cell liberty_cell] eq ""} {
    fail "$instance is not linked to the $master view"
  }
}
if {$failures} { finish }

# CONSTRAINTS
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "$::env(SDC): $message"
  finish
}
set_operating_conditions -analysis_type on_chip_variation

if {$mode eq "func"} {
  set link_clock ck_link
  set core_clock ck_core
  set forwarded ck_dram_fwd
} else {
  set link_clock ck_scan_link
  set core_clock ck_scan
  set forwarded ck_scan_fwd
}
foreach clock [list $link_clock $core_clock ${forwarded}0 ${forwarded}1 ${forwarded}2 ${forwarded}3] {
  if {[get_clocks -quiet $clock] eq ""} { fail "clock $clock is not defined" }
}

# LINK CLOCK VARIATION
# Both ends of the link count from the quadrant's mean ck_link arrival. With the ideal link clock
# the timer puts the view's registers at the edge, so the PHY's clock pin is moved instead, by
# 10% of the view's mean ck_link insertion: later where a late clock is taken and earlier where
# an early one is, as the late and early derates would move two registers of that tree apart.
# The quadrant's own pin is held at the edge.
set file [open $::env(QUADRANT_LIB)]
set view [read $file]
close $file
set first [string first {pin("ck_link")} $view]
set pin [string range $view $first [string first "    pin(" $view [expr {$first + 1}]]]
set insertion {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \S\s*values\("([0-9.]+)}]
  if {$first >= 0 && [regexp $pattern $pin -> value]} { lappend insertion $value }
}
if {[llength $insertion] != 2} {
  fail "the quadrant's view gives no clock tree path for ck_link"
  finish
}
set spread [expr {0.1 * ([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
note [format "note $label ck_link insertion %.1f to %.1f ps in the view, PHY clock moved by %.1f ps" \
  {*}$insertion $spread]
set_clock_latency -max $spread [get_pins u_link_phy/ck_link]
set_clock_latency -min [expr {-$spread}] [get_pins u_link_phy/ck_link]
set_clock_latency -max 0 [get_pins u_quadrant/ck_link]
set_clock_latency -min 0 [get_pins u_quadrant/ck_link]

# A forwarded clock without an arc through the view would reach its array with no latency.
foreach vault {0 1 2 3} {
  set from [get_pins u_quadrant/ck_core]
  set to [get_pins u_quadrant/tsv${vault}_ck]
  if {[catch {get_timing_edges -from $from -to $to} edges] || ![llength $edges]} {
    fail "the quadrant's view has no arc from ck_core to tsv${vault}_ck"
  }
}
if {$failures} { finish }

# PIN GROUPS
# Each group is named by its endpoints, with the clocks that launch and capture its paths.
proc pins_of {instance names} {
  get_pins [lmap name $names {string cat $instance/ $name}]
}
set groups [list \
  "link into quadrant" [pins_of u_quadrant {link_rx_data* link_rx_valid* link_tx_ready link_tx_credit*}] \
    $link_clock $link_clock \
  "link into PHY" [pins_of u_link_phy {link_rx_ready link_rx_credit* link_tx_data* link_tx_valid*}] \
    $link_clock $link_clock]
foreach vault {0 1 2 3} {
  lappend groups "tsv$vault into array" \
    [pins_of u_tsv$vault {tsv_row_* tsv_col_* tsv_wdata*}] $core_clock $forwarded$vault
  lappend groups "tsv$vault into quadrant" [get_pins u_quadrant/tsv${vault}_rdata*] $forwarded$vault $core_clock
}

# SLACK
# Every endpoint of a group must have a timed path for setup and for hold.
set worst_paths ""
foreach {check delay property} {setup max slack_max hold min slack_min} {
  foreach {group pins launch capture} $groups {
    set count [llength $pins]
    if {!$count} {
      fail "$check $group: no pins"
      continue
    }
    set untimed 0
    foreach pin $pins {
      if {[get_property $pin $property] > 1e29} { incr untimed }
    }
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$check $group: no timed path to its $count pins"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_name [get_property $path startpoint_clock]]
    set to [get_name [get_property $path endpoint_clock]]
    set line [format "%s %-22s %4d pins  %s > %s  WNS %8.1f ps" $check $group $count $from $to $slack]
    if {$untimed} {
      fail "$line, $untimed pins without a timed path"
    } elseif {$from ne $launch || $to ne $capture} {
      fail "$line, expected $launch > $capture"
    } elseif {$slack < 0} {
      fail $line
    } else {
      note "pass $label $line"
    }
    with_output_to_variable text {
      report_checks -path_delay $delay -to $pins -format full_clock_expanded -digits 1
    }
    append worst_paths $text
  }
}

finish
