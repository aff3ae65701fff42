# LAYOUT TOOL SETTINGS
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
  source $::env(TOOL_SETTINGS_TCL)
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The trees are routed on M4 and M5, at about 20.
set_wire_rc -clock -layers {M4 M5}

# CLOCK GATES
# Most gates clock about eight registers. A stronger SLVT gate drives them without a buffer of
# its own, so it stands nearer its registers' arrival, and its shorter setup leaves the scan
# enable tree the time that its port budget gives.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  }
}

# CLOCK GATE COPIES
# The placer does not keep a gate's registers together. A register more than 10 um from the
# middle of its gate's registers gets a copy of the gate next to it, with the same enables.
# Only the small gates of synthesis are looked at, not those of the dividers or the wide buses.
# Driven over 15 um by the gate alone, one such register had 125 ps of clock slew at SS. The
# copies and their clock nets take names of their own, since a net named like an instance is
# lost in the parasitics and stops the netlist readers of sign-off.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 10]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [lmap term [$gated getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $sinks] < 2 || [llength $sinks] > 16} continue
  set xs [lsort -integer [lmap term $sinks {lindex [[$term getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap term $sinks {lindex [[$term getInst] getLocation] 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) <= $reach} continue
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_${copies}_clock]
    [$copy findITerm GCLK] connect $net
    $term disconnect
    $term connect $net
    incr copies
  }
}
utl::info FLW 26 "$copies clock gates copied next to far registers"

# LEVEL CLOCK STRUCTURE
if {[info exists ::env(CLOCK_START_TCL)]} {
  source $::env(CLOCK_START_TCL)
}
