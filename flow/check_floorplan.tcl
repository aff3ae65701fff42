# FLOORPLAN AND SCAN RULES
# Holds a placed level to its floorplan: utilization, pin sides, macro places and orientations,
# the keep-out, channels, layers and scan chains. Any miss fails the run.
set level $::env(LEVEL)
set kit $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  global failures level
  puts "FAIL $level: $message"
  incr failures
}

proc pass {message} {
  global level
  puts "pass $level: $message"
}

proc config_value {name} {
  set text [read [open $::env(CONFIG)]]
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "$name is not set in $::env(CONFIG)"
  }
  return [string trim $value]
}

# VIEWS
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_lef $kit/lef/$macro.lef
}
if {$level eq "kvc_quadrant"} {
  read_lef $::env(VAULT_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]

proc microns {value} {
  ord::dbu_to_microns $value
}

# UTILIZATION
# Cells, taps and macros over the core, against the starting target of the partitions.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
if {$level eq "kvc_vault"} {
  if {$utilization < 60.0 || $utilization > 70.0} {
    fail [format "utilization %.1f%%, outside 60 to 70%% (start at 63%%, placement adds buffers)" $utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
} else {
  pass [format "utilization %.1f%% (no target at the top)" $utilization]
}

# OUTLINE
if {$level eq "kvc_quadrant"} {
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - 1.5) > 0.01} {
    fail [format "die %.1f x %.1f um is not 3:2" $die_width $die_height]
  } else {
    pass [format "die %.1f x %.1f um, 3:2" $die_width $die_height]
  }
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= [$die yMin]} { return [list bottom $x] }
  if {$y >= [$die yMax]} { return [list top $x] }
  if {$x <= [$die xMin]} { return [list left $y] }
  if {$x >= [$die xMax]} { return [list right $y] }
  set distances [list [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top \
                      [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return [list $nearest [expr {$nearest in {bottom top} ? $x : $y}]]
}

proc expect_pins {pattern side {from ""} {to ""}} {
  global block
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} continue
    incr count
    lassign [pin_side $bterm] found along
    set along [microns $along]
    if {$found ne $side || ($from ne "" && ($along < $from || $along > $to))} {
      lappend misplaced [$bterm getName]
    }
  }
  if {$count == 0} {
    fail "no placed pin matches $pattern"
  } elseif {[llength $misplaced]} {
    fail "[llength $misplaced] of $count pins $pattern off the $side edge $from..$to, such as [lindex $misplaced 0]"
  } else {
    pass "$count pins $pattern on the $side edge $from..$to"
  }
}

if {$level eq "kvc_vault"} {
  set east_start [expr {0.45 * $die_width}]
  foreach pattern {req_* rsp_* reg_* ck_core rst_core_n test_mode scan_en scan_in* scan_out*} {
    expect_pins $pattern bottom $east_start $die_width
  }
  expect_pins tsv_* top
} else {
  foreach pattern {link_rx_* link_tx_* ck_core ck_link ck_scan rst_core_n rst_link_n test_mode scan_en scan_in* scan_out*} {
    expect_pins $pattern bottom
  }
  expect_pins cfg_* left
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kvc_vault"} continue
    regexp {u_vault(\d)} [$inst getName] -> vault
    set box [$inst getBBox]
    expect_pins tsv${vault}_* top [microns [$box xMin]] [microns [$box xMax]]
  }
}

# MACROS
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect_macro {inst orientation {left ""} {right ""} {bottom ""} {top ""}} {
  set box [$inst getBBox]
  set name [$inst getName]
  set where [format "%.1f %.1f %.1f %.1f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
    return
  }
  foreach {limit value} [list $left [$box xMin] $bottom [$box yMin]] {
    if {$limit ne "" && [microns $value] < $limit - 0.01} { fail "$name at $where starts before $limit"; return }
  }
  foreach {limit value} [list $right [$box xMax] $top [$box yMax]] {
    if {$limit ne "" && [microns $value] > $limit + 0.01} { fail "$name at $where ends past $limit"; return }
  }
  pass "$name $orientation at $where"
}

if {$level eq "kvc_vault"} {
  set half [expr {$die_width / 2}]
  foreach inst [macros_of fakeregfile_128x64] {
    set write_clock [[[$inst findITerm wclk] getNet] getName]
    set west [expr {[microns [[$inst getBBox] xMax]] < $half}]
    if {$west} {
      expect_macro $inst MY 0 $half
    } else {
      expect_macro $inst R0 $half $die_width
    }
  }
  foreach inst [macros_of fakeregfile_64x64] {
    expect_macro $inst MY "" "" 0 [expr {$die_height / 3}]
  }
  if {[llength [macros_of fakeregfile_128x64]] != 4 || [llength [macros_of fakeregfile_64x64]] != 1} {
    fail "the vault needs four 128x64 and one 64x64 register file"
  }
} else {
  set vaults [macros_of kvc_vault]
  if {[llength $vaults] != 4} { fail "four vaults expected, found [llength $vaults]" }
  set vault_bottom [expr {$die_height - [config_value TSV_STRIP] - [microns [[[lindex $vaults 0] getMaster] getHeight]]}]
  foreach inst $vaults orientation {R0 R0 MY MY} {
    expect_macro $inst $orientation "" "" $vault_bottom [expr {$die_height - [config_value TSV_STRIP]}]
  }
  # CHANNELS
  set edges [lsort -real -index 0 [lmap inst $vaults { set box [$inst getBBox]; list [microns [$box xMin]] [microns [$box xMax]] }]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set channel [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
    if {$channel > 12.0 || $channel < 0} {
      fail [format "channel %d is %.2f um, over 12 um" $i $channel]
    } else {
      pass [format "channel %d is %.2f um" $i $channel]
    }
  }
  set half [expr {$die_width / 2}]
  foreach inst [macros_of fakeram_256x128] {
    if {[string match u_ingress.* [$inst getName]]} {
      expect_macro $inst MY 0 $half 0 100
    } else {
      expect_macro $inst R0 $half $die_width 0 100
    }
  }

  # KEEP-OUT
  # The one hard placement blockage, a square below the vault row, east of the die centre and
  # under vaults 2 and 3, with no instance in it and every routing layer of the top obstructed.
  set size [config_value KEEPOUT_SIZE]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
  }
  if {[llength $hard] != 1} {
    fail "[llength $hard] hard placement blockages, one keep-out expected"
  } else {
    set area [lindex $hard 0]
    set keepout [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    lassign [lmap value $keepout { microns $value }] left bottom right top
    set span_left [microns [[[lindex $vaults 2] getBBox] xMin]]
    set span_right [microns [[[lindex $vaults 3] getBBox] xMax]]
    if {abs($right - $left - $size) > 0.01 || abs($top - $bottom - $size) > 0.01} {
      fail [format "keep-out %.2f x %.2f um, not %s x %s" [expr {$right - $left}] [expr {$top - $bottom}] $size $size]
    } elseif {$top > $vault_bottom || $left < $die_width / 2 || $left < $span_left || $right > $span_right} {
      fail [format "keep-out at %.2f %.2f %.2f %.2f is not below vaults 2 and 3, east of the centre" $left $bottom $right $top]
    } else {
      pass [format "keep-out %s x %s um at %.2f %.2f, below vaults 2 and 3" $size $size $left $bottom]
    }

    proc overlaps {box area} {
      lassign $area left bottom right top
      expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
    }
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} { lappend inside [$inst getName] }
    }
    if {[llength $inside]} {
      fail "[llength $inside] instances in the keep-out, such as [lindex $inside 0]"
    } else {
      pass "no instance in the keep-out"
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
          [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} { fail "the keep-out has no routing obstruction on $layer" }
    }
    set wires_inside 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] <= 7 && [$layer getRoutingLevel] > 0 && [overlaps $box $keepout]} {
            incr wires_inside
          }
        }
      }
    }
    if {$wires_inside} {
      fail "$wires_inside supply shapes on M1 to M7 in the keep-out"
    } else {
      pass "no supply shape on M1 to M7 in the keep-out"
    }
  }
}

# LAYERS
set top_layer [config_value MAX_ROUTING_LAYER]
set expected [expr {$level eq "kvc_vault" ? "M5" : "M7"}]
if {$top_layer ne $expected} {
  fail "MAX_ROUTING_LAYER is $top_layer, not $expected"
} else {
  pass "signals routed up to $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $expected] getRoutingLevel]
set supply_top [expr {$level eq "kvc_vault" ? 5 : 9}]
set high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_top : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { incr high }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_top : $top_level}]
      if {[$layer getRoutingLevel] > $limit} { incr high }
    }
  }
}
if {$high} {
  fail "$high shapes above the level's layers"
} else {
  pass "no shape above M$top_level (signals) or M$supply_top (supplies)"
}

# SCAN CHAINS
set chains [config_value SCAN_CHAINS]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
# The next scan input on a net, looked for through the buffers that repair puts in. Timing-driven
# placement can hang a register's scan load eight cells deep in the buffer tree of its output.
proc next_scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$name eq "SI" || ($name eq "D" && [string match DLL* $master])} { return $iterm }
        if {[string match scan_out_buffer* [$inst getName]]} { return $iterm }
        if {[regexp {^(BUF|INV)} $master]} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  return ""
}

# The port that a net reaches through buffers.
proc driven_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set load [next_scan_load $net]
    if {$load eq ""} { fail "chain $chain stops after $length flops at net [$net getName]"; break }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_out_buffer* [$inst getName]]} {
      set port [driven_port [[$inst findITerm Y] getNet]]
      if {$port ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$port', not scan_out\[$chain\]" }
      break
    }
    if {[string match DLL* $master]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$length > $scan_flops} { fail "chain $chain loops"; break }
  }
  if {$last ne "" && [string match *meta* [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the chains"
} else {
  pass "$chains chains of [join $lengths {, }] flops hold all $scan_flops scan flops"
}
# A register whose output reaches a clock gate's clock pin within three cells makes a clock (a
# divider). It is clocked ahead of the tree and bypassed in shift, so it stays a plain flop.
proc makes_clock {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match ICG* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          return 1
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

set plain 0
set dividers 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} continue
  if {[makes_clock $inst]} { incr dividers } else { incr plain }
}
if {$dividers} { puts "note $dividers divider flops stay off the chains" }
if {$plain} { fail "$plain flops were not swapped for scan flops" }

if {$failures} {
  puts "$level: $failures floorplan or scan rules failed"
  exit 1
}
puts "$level: every floorplan and scan rule holds"
