# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The same extraction as the final report's, read for each corner.
proc extracted_timing {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/eco.spef
  }
}

proc misses {side} {
  return [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

extracted_timing
utl::info FLW 50 "before the ECO: [llength [misses max]] setup and [llength [misses min]] hold ends miss"

# HOLD
# The fast corner's misses are mended first, with the margin that the setup trade below keeps,
# so that the trade starts from met hold and keeps it.
set hold_kept $::env(ECO_HOLD_KEPT)
set setup_aim $::env(ECO_SETUP_AIM)
remove_fillers
global_route -start_incremental

# Where ECO_INPUT_HOLD is set, its script moves the inputs' minimum delays earlier by
# ECO_INPUT_HOLD_MARGIN ps for this repair and back to the constraints' values after it. Flat
# timing reads hold at some inputs worse than the port budgets do.
set input_hold [expr {[info exists ::env(ECO_INPUT_HOLD)] && $::env(ECO_INPUT_HOLD) ne ""}]
if {$input_hold} {
  set input_hold_margin $::env(ECO_INPUT_HOLD_MARGIN)
  source $::env(ECO_INPUT_HOLD)
}
if {[llength [misses min]]} {
  repair_timing -hold -hold_margin $hold_kept -setup_margin $setup_aim -verbose
}
if {$input_hold} {
  set input_hold_margin 0
  source $::env(ECO_INPUT_HOLD)

  # An input whose repair with the margin would have cost setup gets none, so the ends still
  # short are repaired once more without it.
  if {[llength [misses min]]} {
    repair_timing -hold -hold_margin 0 -setup_margin $setup_aim -verbose
  }
}

# PORT BUFFERS
# An output's port buffer that the placer left beside its register drives the whole wire to the
# pin, and a partition's view gives the pin that wire's slew. Where ECO_PORT_BUFFERS_AT_PINS is
# set, such a buffer is moved to its pin and the wire from the register is repaired below.
# Clock ports keep their buffers, which the tree has placed. A scan-out buffer, which stitching
# left beside the chain's last flop and keeps from repair, is moved too.
if {[info exists ::env(ECO_PORT_BUFFERS_AT_PINS)] && $::env(ECO_PORT_BUFFERS_AT_PINS)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu 20]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffers_moved 0
  set moved_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) < $reach} continue
    $buffer setLocation $x $y
    foreach term [$buffer getITerms] {
      set buffer_net [$term getNet]
      if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL" && [$buffer_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$buffer_net getWire]
      }
    }

    # The moved buffer now ends the long wire, which no repair below can see, so it and the cell
    # that drives the wire get at least the drive of an x4 cell of their own threshold.
    set buffer_input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set wire_driver [[$buffer_input getNet] getFirstOutput]
    foreach cell [list $buffer [expr {$wire_driver eq "NULL" ? "" : [$wire_driver getInst]}]] {
      if {$cell eq ""} continue
      if {[regexp {^(BUF|INV)x([23])(f?)_ASAP7_75t_(R|L|SL)$} [[$cell getMaster] getName] -> kind size f flavour]} {
        set stronger [[ord::get_db] findMaster [expr {$kind eq "BUF" ? "BUFx4f" : "INVx4"}]_ASAP7_75t_$flavour]
        if {$stronger ne "NULL"} {
          set kept [$cell isDoNotTouch]
          $cell setDoNotTouch 0
          $cell swapMaster $stronger
          $cell setDoNotTouch $kept
        }
      }
    }
    incr buffers_moved
    lappend moved_buffers $buffer
  }
  utl::info FLW 56 "$buffers_moved port buffers moved to their pins"

  # The moved buffers' nets have no wires and keep the parasitics of their old place, so the
  # repair below would not see their length. Placement estimates serve for this one repair, and
  # the extracted parasitics are read again after it, since the layout cannot be extracted
  # before the new cells are routed.
  estimate_parasitics -placement
  repair_design

  # Where ECO_PORT_WIRE_DRIVER names a buffer, the buffer that drives a moved buffer's wire after
  # this repair takes that cell. The repairs below read the net's old parasitics, which leave out
  # the wire to the pin.
  if {[info exists ::env(ECO_PORT_WIRE_DRIVER)] && $::env(ECO_PORT_WIRE_DRIVER) ne ""} {
    set wire_master [[ord::get_db] findMaster $::env(ECO_PORT_WIRE_DRIVER)]
    if {$wire_master eq "NULL"} { error "ECO_PORT_WIRE_DRIVER $::env(ECO_PORT_WIRE_DRIVER) is no cell" }
    set wire_drivers 0
    foreach buffer $moved_buffers {
      set buffer_input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      set wire_driver [[$buffer_input getNet] getFirstOutput]
      if {$wire_driver eq "NULL"} continue
      set cell [$wire_driver getInst]
      if {[string match BUF* [[$cell getMaster] getName]] && ![$cell isDoNotTouch]} {
        $cell swapMaster $wire_master
        incr wire_drivers
      }
    }
    utl::info FLW 59 "$wire_drivers wire drivers of moved port buffers made $::env(ECO_PORT_WIRE_DRIVER)"
  }

  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/eco.spef
  }
}

# SLEW AND LOAD
# Extracted wires can put a long net over the slew limit that the placement estimate kept.
repair_design
detailed_placement

# SETUP
# Extracted wires leave a few ends short of setup that the repairs on estimated wires had met,
# mostly at the far leaves of the scan enable tree. Cells on those paths are sized and swapped to
# a faster threshold, with no new buffers, so that the routed wires mostly stay, up to the setup
# slack that the hold trade below keeps, which runs after it.
if {[llength [misses max]]} {
  repair_timing -setup -setup_margin $setup_aim -sequence "size,vt_swap" -verbose
  detailed_placement
}

# HOLD BUFFERS ON LATE PATHS
# Hold is repaired at FF with a margin. On the short paths from the bus ports that margin can
# take the setup slack of SS. A path that misses setup therefore gets its hold buffers made
# faster (LVT, then SLVT) one at a time, and given back where that is not enough, for as long
# as the hold slack through each buffer stays above ECO_HOLD_KEPT.
set db [ord::get_db]

# The hold buffers of a path, each with the pin that it drives on the path.
proc hold_buffers {path} {
  set found {}
  set buffer ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$buffer ne ""} {
      lappend found [list $buffer [get_full_name $pin]]
      set buffer ""
    }
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    if {[string match hold* [get_name $inst]] && [string match BUF* [get_property $inst ref_name]]} {
      set buffer [get_name $inst]
    }
  }
  return $found
}

proc fast_delay {name} {
  return [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
}

# An end is a pin, or an output port.
proc end_object {endpoint} {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins]} { return $pins }
  return [get_ports $endpoint]
}

proc met {endpoint} {
  global setup_aim
  return [expr {[get_property [end_object $endpoint] slack_max] >= $setup_aim}]
}

set late {}
foreach path [misses max] {
  lappend late [list [get_full_name [get_property $path endpoint]] [hold_buffers $path]]
}
set faster 0
set given_back {}
set moved 0
foreach entry $late {
  lassign $entry endpoint buffers
  foreach buffer $buffers {
    lassign $buffer name load
    if {[met $endpoint]} break
    if {$name in $given_back} continue
    set inst [$block findInst $name]

    # faster cell
    foreach flavour {L SL} {
      set before [$inst getMaster]
      regsub {_(R|L|SL)$} [$before getName] _$flavour faster_name
      if {$faster_name eq [$before getName]} continue
      $inst swapMaster [$db findMaster $faster_name]
      if {[get_property [get_pins $name/Y] slack_min] < $hold_kept} {
        $inst swapMaster $before
        break
      }
      incr faster
      if {[met $endpoint]} break
    }
    if {[met $endpoint]} break

    # buffer given back
    if {[get_property [get_pins $name/Y] slack_min] - [fast_delay $name] >= $hold_kept} {
      remove_buffers [get_cells $name]
      lappend given_back $name
      continue
    }

    # A buffer shared with loads that need its delay keeps them, and the late load alone is
    # moved ahead of it where its own hold allows.
    if {[get_property [get_pins $load] slack_min] - [fast_delay $name] >= $hold_kept} {
      set load_term [[$block findInst [get_full_name [get_property [get_pins $load] instance]]] \
        findITerm [get_property [get_pins $load] name]]
      set input_net [[$inst findITerm A] getNet]
      $load_term disconnect
      $load_term connect $input_net
      incr moved
    }
  }
}
utl::info FLW 51 "late paths: $faster hold buffers made faster, [llength $given_back] given back, $moved loads moved ahead of one"

# LAST HOLD MISSES
# Hold repair pads with RVT buffers, and an end whose SS setup slack is less than one such
# buffer's delay keeps missing. It gets buffers before its pin one at a time, SLVT first, for as
# long as setup at SS still meets ECO_SETUP_AIM, and keeps them only where hold at FF is then met.
# A bus input on a register whose clock comes late in the tree needs up to four.
set last_buffers 0
foreach path [misses min] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set added {}
  foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    set buffer [get_name [insert_buffer -buffer_cell $cell -load_pins $endpoint -buffer_name hold_last]]
    if {![met $endpoint]} {
      remove_buffers [get_cells $buffer]
      break
    }
    lappend added $buffer
    if {[get_property [get_pins $endpoint] slack_min] >= 0} break
  }
  if {[llength $added] && [get_property [get_pins $endpoint] slack_min] >= 0} {
    incr last_buffers [llength $added]
  } elseif {[llength $added]} {
    remove_buffers [get_cells $added]
  }
}
utl::info FLW 57 "last hold misses: [llength [misses min]] left, $last_buffers buffers kept before their pins"

detailed_placement

# SHIFT HOLD
# Where ECO_SHIFT_SDC is set, hold is also mended in the shift mode. There ck_scan drives trees
# that have no fixed phase in functional operation, and the short paths between them miss hold
# in shift alone. Both modes are timed in one session from here on, so that no shift hold buffer
# takes functional setup slack below ECO_SETUP_AIM.
if {[info exists ::env(ECO_SHIFT_SDC)] && $::env(ECO_SHIFT_SDC) ne ""} {
  set corners [lmap scene [sta::scenes] { $scene name }]
  read_sdc -mode func $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    read_spef -corner shift_$corner $::env(RESULTS_DIR)/eco.spef
  }
  read_sdc $::env(ECO_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func

  # Nets that the layout keeps as placed are opened for this repair where ECO_SHIFT_OPEN names
  # their load pins, and kept again after it.
  set opened {}
  if {[info exists ::env(ECO_SHIFT_OPEN)] && $::env(ECO_SHIFT_OPEN) ne ""} {
    foreach pin [get_pins $::env(ECO_SHIFT_OPEN)] {
      set net [[$block findITerm [get_full_name $pin]] getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend opened $net
      }
    }
  }

  # Each end under the margin in shift gets RVT buffers before its pin, one at a time, for as long
  # as its setup slack in both modes stays at ECO_SETUP_AIM. Hold repair was not used here,
  # because it also padded paths inside ck_core that met the margin (about 2,300 buffers more).
  set shift_scenes [lmap corner $corners { string cat shift_ $corner }]
  proc shift_hold {endpoint} {
    global shift_scenes
    set worst ""
    foreach path [find_timing_paths -to [end_object $endpoint] -scenes $shift_scenes -path_delay min] {
      if {$worst eq "" || [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
      }
    }
    return $worst
  }
  set shift_hold_margin $::env(ECO_SHIFT_HOLD_MARGIN)

  # A shift buffer may take functional setup down to ECO_SHIFT_SETUP_AIM where it is set.
  if {[info exists ::env(ECO_SHIFT_SETUP_AIM)] && $::env(ECO_SHIFT_SETUP_AIM) ne ""} {
    set setup_aim $::env(ECO_SHIFT_SETUP_AIM)
  }
  set shift_ends [find_timing_paths -scenes $shift_scenes -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {max($shift_hold_margin, [info exists ::env(ECO_SHIFT_PORT_HOLD_MARGIN)] ? $::env(ECO_SHIFT_PORT_HOLD_MARGIN) : 0)}]]
  set shift_buffers 0
  set shift_left 0
  # An output port whose register stands next to its pin is padded ahead of its port buffer.
  foreach path $shift_ends {
    set endpoint [get_full_name [get_property $path endpoint]]
    set where [list -load_pins $endpoint]
    set load $endpoint
    if {[get_property [get_property $path endpoint] is_port]} {
      set bterm [$block findBTerm $endpoint]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set load [[$driver getInst] getName]/A
        set where [list -load_pins $load]
      } else {
        # A port register's own driver takes the buffers after it, on the port's net.
        set load ""
        set where [list -net [[$bterm getNet] getName]]
      }
    }
    set margin $shift_hold_margin
    if {$load ne $endpoint && [info exists ::env(ECO_SHIFT_PORT_HOLD_MARGIN)]} {
      set margin $::env(ECO_SHIFT_PORT_HOLD_MARGIN)
    }
    for {set count 0} {$count < 6 && [shift_hold $endpoint] < $margin} {incr count} {
      set buffer [get_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R {*}$where \
        -buffer_name hold_shift -net_name hold_shift_out]]
      if {![met $endpoint]} {
        remove_buffers [get_cells $buffer]
        break
      }
      incr shift_buffers
    }
    if {[shift_hold $endpoint] < 0} {
      incr shift_left
    }
  }
  utl::info FLW 58 [format "shift mode: %d ends under %s ps, %d buffers, %d ends still missing, %d kept nets opened" \
    [llength $shift_ends] $shift_hold_margin $shift_buffers $shift_left [llength $opened]]
  foreach net $opened {
    $net setDoNotTouch 1
  }
  detailed_placement
}

# NETS WITH ROUTER VIOLATIONS
# Their wires are taken out, so that the router lays them again rather than mending around them.
# Where a violation is left at a register file's pin, one more round with the new neighbours
# has cleared it.
proc marked_nets {report} {
  set block [ord::get_db_block]
  set marked {}
  if {![file exists $report]} {
    return $marked
  }
  set file [open $report]
  foreach {all name} [regexp -all -inline -line {^\s*srcs:.*?net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $name ni $marked} {
      lappend marked $name
    }
  }
  close $file
  return $marked
}

# Signal nets of the cells within 2 um of each violation. A pin that stays hemmed in after its
# own net is routed again needs its neighbours' wires out of the way too.
proc nets_near_markers {report} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  set boxes {}
  set file [open $report]
  foreach {all x1 y1 x2 y2} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x1] - $reach}] [expr {[ord::microns_to_dbu $y1] - $reach}] \
      [expr {[ord::microns_to_dbu $x2] + $reach}] [expr {[ord::microns_to_dbu $y2] + $reach}]]
  }
  close $file
  set near {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $near} {
          lappend near [$net getName]
        }
      }
    }
  }
  return $near
}

proc reroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

# INCREMENTAL ROUTE
set marked [marked_nets $::env(ECO_DRC)]
utl::info FLW 53 "[llength $marked] nets with router violations routed again: $marked"
reroute $marked
for {set round 0} {$round < 3} {incr round} {
  set marked [marked_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
  if {![llength $marked]} break
  if {$round > 0} {
    set marked [lsort -unique [concat $marked [nets_near_markers $::env(REPORTS_DIR)/5_route_drc.rpt]]]
  }
  utl::info FLW 55 "round [expr {$round + 1}]: [llength $marked] nets routed again: $marked"
  global_route -start_incremental
  reroute $marked
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

extracted_timing
utl::info FLW 54 "after the ECO: [llength [misses max]] setup and [llength [misses min]] hold ends miss"
report_checks -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
