set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm ck_core] getNet]
set gate [$block findInst [get_full_name [[lindex [get_property [get_clocks ck_dram] sources] 0] instance]]]

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# LEAVES OF THE CK_DRAM TREE
# A leaf is a net of the tree, reached through buffers alone and not inverted, that clocks
# registers. Nets behind clock gates are never leaves.
proc tree_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
        set clocks_registers 1
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        set output [lindex [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $name]}]]
        }
      }
    }
    if {$clocks_registers && !$inverted} {
      set driver [$net getFirstOutput]
      lappend leaves [list $net [expr {$driver eq "NULL" ? {0 0} : [location $driver]}]]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves place} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf net at
    if {$best eq "" || [distance $at $place] < $best_distance} {
      set best $net
      set best_distance [distance $at $place]
    }
  }
  return $best
}

set dram_leaves [tree_leaves [[$gate findITerm GCLK] getNet]]

# FORWARDED CLOCK
# tsv_ck must leave no later than the TSV registers' clock, or the outputs miss hold at the array.
# Hung on the nearest ck_dram leaf it came about 30 ps late at SS (about 19 ps of hold at FF at
# the top), so the port buffer climbs the tree from that leaf, one buffer at a time, until it
# arrives at least FORWARD_LEAD ps ahead of the TSV registers' mean clock at SS.
set forward_net [[$block findBTerm tsv_ck] getNet]
set forward_driver [$forward_net getFirstOutput]
if {$forward_driver eq "NULL"} {
  utl::error FLW 22 "tsv_ck has no port buffer"
}
set forward_input [lindex [lmap term [[$forward_driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
set ::forward_output [get_pins [[$forward_driver getInst] getName]/[[$forward_driver getMTerm] getName]]
set net [nearest_leaf $dram_leaves [location $forward_input]]
$forward_input disconnect
$forward_input connect $net
estimate_parasitics -placement

set tsv_registers [get_fanin -to [get_ports {tsv_row_* tsv_col_* tsv_wdata*}] -startpoints_only -only_cells]
set ::tsv_clock_pins [lmap register $tsv_registers {get_pins [get_full_name $register]/CLK}]
proc forward_lead {} {
  set total 0.0
  foreach pin $::tsv_clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $::tsv_clock_pins] - [get_property $::forward_output arrival_max_rise]}]
}

set root [[$gate findITerm GCLK] getNet]
set lead [forward_lead]
while {$lead < $::env(FORWARD_LEAD) && $net ne $root} {
  set driver [$net getFirstOutput]
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set driver_input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set net [$driver_input getNet]
  $forward_input disconnect
  $forward_input connect $net
  estimate_parasitics -placement
  set lead [forward_lead]
}
utl::info FLW 23 [format "tsv_ck port buffer %s on %s, %.1f ps ahead of the TSV registers' mean at SS" \
  [[$forward_driver getInst] getName] [$net getName] $lead]

# DIVIDER CLOCK
# The divider and the bypass mux's test input take ck_core from a buffer of their own at the
# pin, ahead of the ck_core tree.
set pin_box [[lindex [[$block findBTerm ck_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_y [expr {[[$block getCoreArea] yMin] + $row_height}]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]

set divider_buffer [odb::dbInst_create $block $buffer_master divider_clock_buffer]
$divider_buffer setLocation $pin_x $pin_y
$divider_buffer setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $port_net
[$divider_buffer findITerm Y] connect $divider_net
foreach entry $::divider_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $divider_net
}
estimate_parasitics -placement

# BYPASS DELAY
# In shift the mux passes the test clock straight from the divider's buffer, about 90 ps before
# the divider's own output arrives. Buffers ahead of the mux's test input make up the difference,
# so that the ck_dram registers arrive with the ck_core registers in shift too. Without them the
# bus ports missed hold by up to 53 ps in shift, against a mean arrival that fell between the
# two trees. The chain is matched at FF, where hold is decided: one buffer too many moved the
# misses onto the ck_core to ck_dram paths instead.
lassign $::bypass_pins mux test_pin divided_pin
proc bypass_gap {} {
  lassign $::bypass_pins mux test_pin divided_pin
  return [expr {[get_property [get_pins $mux/$divided_pin] arrival_min_rise] \
    - [get_property [get_pins $mux/$test_pin] arrival_min_rise]}]
}
set test_delays 0
set step 0.0
set gap [bypass_gap]
while {$gap > $step / 2 && $test_delays < 10} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $mux/$test_pin] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y + 2 * $row_height}]]] \
    -buffer_name test_clock_delay -net_name test_clock_delay
  estimate_parasitics -placement
  incr test_delays
  set new_gap [bypass_gap]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
}
utl::info FLW 25 [format "bypass test input delayed by %d buffers, %.1f ps from the divided clock at FF" \
  $test_delays $gap]

# ROOT DELAY OF THE CK_CORE TREE
# The ck_core tree is delayed at its root until its registers' mean arrival at the slow corner
# meets that of the ck_dram registers, which come after the divider.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set pad_master BUFx4_ASAP7_75t_SL
set gap [expr {[mean_arrival ck_dram] - [mean_arrival ck_core]}]
set pads 0
set step 0.0
while {$gap > $step / 2 && $pads < 40} {
  set load_pins [lmap iterm [$port_net getITerms] {
    expr {[$iterm getInst] eq $divider_buffer ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
  insert_buffer -buffer_cell $pad_master -load_pins [get_pins $load_pins] \
    -location [list [ord::dbu_to_microns [expr {$pin_x + ($pads + 1) * 2 * $row_height}]] \
                    [ord::dbu_to_microns [expr {$pin_y + $row_height}]]] \
    -buffer_name ck_core_root_delay -net_name ck_core_root_delay
  estimate_parasitics -placement
  incr pads
  set new_gap [expr {[mean_arrival ck_dram] - [mean_arrival ck_core]}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
}
utl::info FLW 24 [format "ck_core tree delayed by %d buffers at its root, %.1f ps from the ck_dram mean at SS" \
  $pads $gap]
