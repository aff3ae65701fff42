# SCAN STITCHING
# Chains are stitched by location after the first global placement. The scan flops of each clock
# are ordered along horizontal bands in a serpentine, the clocks are joined one after the other,
# and the sequence is cut into SCAN_CHAINS chains of equal length. A DLLx1 lockup latch on the
# launching clock is put in wherever a chain passes from one clock to the next.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 10]

# Clocks are looked up before the first edit, since each lookup after one times the design again.
proc clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} { return "" }
  return [get_name [lindex $clocks 0]]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# FLOPS BY CLOCK
set by_clock {}
set scan_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  dict set scan_clock [$inst getName] $clock
  dict lappend by_clock $clock $inst
}
set order {}
foreach clock [lsort [dict keys $by_clock]] {
  lappend order {*}[serpentine [dict get $by_clock $clock] $band]
}

# A synchronizer's first stage may not end a chain, so such a flop is moved off each cut.
proc first_stage {inst} {
  return [string match *meta* [$inst getName]]
}

set total [llength $order]
set per_chain [expr {($total + $chains - 1) / $chains}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    if {![first_stage [lindex $members $index]]} break
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  # scan_in to the first flop
  set input_net [$block findNet "scan_in\[$chain\]"]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $input_net
  }
  set previous ""
  foreach inst $members {
    set scan_pin [$inst findITerm SI]
    if {$previous eq ""} {
      $scan_pin connect $input_net
    } else {
      set from_net [[$previous findITerm QN] getNet]
      if {[dict get $scan_clock [$previous getName]] ne [dict get $scan_clock [$inst getName]]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
        $latch setLocation {*}[$inst getLocation]
        set latch_net [odb::dbNet_create $block scan_lockup_${latches}_q]
        [$latch findITerm D] connect $from_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        set from_net $latch_net
        incr latches
      }
      $scan_pin connect $from_net
    }
    set previous $inst
  }

  # last flop to scan_out, replacing the RTL's tie
  set output_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  $buffer setLocation {*}[$previous getLocation]
  [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
  [$buffer findITerm Y] connect $output_net
  $buffer setDoNotTouch 1
  utl::info FLW 4 "scan chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [$previous getName]"
}
utl::info FLW 5 "$total scan flops in $chains chains, $latches lockup latches"
