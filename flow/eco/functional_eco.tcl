# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

remove_fillers

# Nets whose pins change are counted for the log.
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# NEW CELLS AND NETS
foreach entry $eco_new_nets {
  odb::dbNet_create $block [lindex $entry 0]
}
set start_names [lmap inst [$block getInsts] { $inst getName }]
foreach entry $eco_new_cells {
  lassign $entry name master
  odb::dbInst_create $block [$db findMaster $master] $name
}
# A signal that the old logic already has may stand on several nets (a buffer tree): the pin
# takes the first for now and the nearest once the new cells are placed.
set choices {}
proc connect_first {name pin nets} {
  global block choices
  set net [$block findNet [lindex $nets 0]]
  if {$net eq "NULL"} {
    utl::error FLW 60 "net [lindex $nets 0] of the patch is not in the database"
  }
  set term [[$block findInst $name] findITerm $pin]
  $term connect $net
  if {[llength $nets] > 1} {
    lappend choices [list $term $nets]
  } else {
    touch $net
  }
}
foreach entry $eco_connections {
  lassign $entry name pin nets
  connect_first $name $pin $nets
}

# CHANGED REGISTERS
# A register whose next state changed takes its data from the copied cone.
foreach entry $eco_data_pins {
  lassign $entry name pin nets
  set term [[$block findInst $name] findITerm $pin]
  touch [$term getNet]
  $term disconnect
  connect_first $name $pin $nets
}

# DEAD CELLS
# Cells that drove only the replaced data pins go, with the nets that are left without pins.
set removed_nets {}
foreach entry $eco_removed {
  set inst [$block findInst [lindex $entry 0]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend removed_nets $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $removed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  } else {
    touch $net
  }
}
utl::info FLW 61 "[llength $eco_new_cells] cells added, [llength $eco_removed] removed, [llength $eco_data_pins] registers take new data"

# PLACEMENT
# A new cell goes near the mean place of the placed cells that it connects to, the cells next to
# the old logic first, into the nearest bin of 4 um that cells fill at most ECO_BIN_DENSITY of
# and new cells at most ECO_BIN_ADDED of. The new cells are thus spread thinly over the gaps that
# the fillers held, so that their wires share the tracks of a wide area. It is then legalized
# with every other cell locked.
proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bin [ord::microns_to_dbu 4.0]
set bin_limit [expr {$::env(ECO_BIN_DENSITY) * $bin * $bin}]
set bin_added [expr {$::env(ECO_BIN_ADDED) * $bin * $bin}]
set added {}
set core [$block getCoreArea]
set bins_x [expr {[$core dx] / $bin + 1}]
set bins_y [expr {[$core dy] / $bin + 1}]
set filled {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  set first_x [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_x [expr {min($bins_x - 1, ([$box xMax] - [$core xMin] - 1) / $bin)}]
  set first_y [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_y [expr {min($bins_y - 1, ([$box yMax] - [$core yMin] - 1) / $bin)}]
  for {set bx $first_x} {$bx <= $last_x} {incr bx} {
    for {set by $first_y} {$by <= $last_y} {incr by} {
      set x1 [expr {max([$box xMin], [$core xMin] + $bx * $bin)}]
      set x2 [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin)}]
      set y1 [expr {max([$box yMin], [$core yMin] + $by * $bin)}]
      set y2 [expr {min([$box yMax], [$core yMin] + ($by + 1) * $bin)}]
      dict incr filled "$bx $by" [expr {($x2 - $x1) * ($y2 - $y1)}]
    }
  }
}

proc roomy_place {inst x y} {
  global bin bin_limit bin_added core bins_x bins_y filled added
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set home_x [expr {min(max(($x - [$core xMin]) / $bin, 0), $bins_x - 1)}]
  set home_y [expr {min(max(($y - [$core yMin]) / $bin, 0), $bins_y - 1)}]
  for {set reach 0} {$reach < 20} {incr reach} {
    set best ""
    for {set bx [expr {$home_x - $reach}]} {$bx <= $home_x + $reach} {incr bx} {
      for {set by [expr {$home_y - $reach}]} {$by <= $home_y + $reach} {incr by} {
        if {max(abs($bx - $home_x), abs($by - $home_y)) != $reach} continue
        if {$bx < 0 || $by < 0 || $bx >= $bins_x || $by >= $bins_y} continue
        set used [expr {[dict exists $filled "$bx $by"] ? [dict get $filled "$bx $by"] : 0}]
        set new_area [expr {[dict exists $added "$bx $by"] ? [dict get $added "$bx $by"] : 0}]
        if {$used + $area <= $bin_limit && $new_area + $area <= $bin_added} {
          set best "$bx $by"
          break
        }
      }
      if {$best ne ""} break
    }
    if {$best ne ""} {
      dict incr filled $best $area
      dict incr added $best $area
      lassign $best bx by
      return [list [expr {[$core xMin] + $bx * $bin + $bin / 2}] [expr {[$core yMin] + $by * $bin + $bin / 2}]]
    }
  }
  return [list $x $y]
}

set new_insts [lmap entry $eco_new_cells { $block findInst [lindex $entry 0] }]

set placed {}
foreach name $start_names {
  dict set placed $name 1
}
set left $new_insts
while {[llength $left]} {
  set next {}
  foreach inst $left {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
        if {[[$other_inst getMaster] isBlock]} continue
        lassign [location_of $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend next $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation {*}[roomy_place $inst $x $y]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $left]} {
    utl::error FLW 62 "[llength $next] new cells connect to no placed cell, for example [[lindex $next 0] getName]"
  }
  set left $next
}

# NEAREST COPIES
foreach choice $choices {
  lassign $choice term nets
  lassign [location_of [$term getInst]] x y
  set best ""
  set best_distance ""
  foreach name $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [location_of [$driver getInst]] driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $term disconnect
  $term connect $best
  touch $best
}

# CLOCK TREE
# A new register or gate joins the leaf net of the nearest register on its branch of the tree.
proc nearest {inst names {skip {}}} {
  global block
  lassign [location_of $inst] x y
  set best ""
  set best_distance ""
  foreach name $names {
    set other [$block findInst $name]
    if {$other eq "NULL" || [dict exists $skip $name]} continue
    lassign [location_of $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A leaf takes at most four new sinks, so that its delay moves by little.
set leaf_loads {}
proc least_loaded {inst names loads limit pin} {
  global block
  set full {}
  foreach name $names {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {[dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= $limit} {
      dict set full $name 1
    }
  }
  return [nearest $inst $names $full]
}
foreach entry $eco_clocked {
  lassign $entry name siblings
  set inst [$block findInst $name]
  set sibling [least_loaded $inst $siblings $leaf_loads 4 CLK]
  set leaf_net [[$sibling findITerm CLK] getNet]
  dict incr leaf_loads [$leaf_net getName]
  [$inst findITerm CLK] connect $leaf_net
  touch $leaf_net
  utl::info FLW 63 "$name joins the clock net [$leaf_net getName] of [$sibling getName]"
}

# SCAN ENABLE
# A new register or gate takes the scan enable of the nearest old scan register, from a leaf of
# the scan enable's tree, again at most four new pins a net.
set scan_registers [lsort -unique [concat {*}[lmap entry $eco_scan_flops { lindex $entry 1 }]]]
set enable_loads {}
foreach inst $new_insts {
  if {[$inst findITerm SE] eq "NULL"} continue
  set neighbour [least_loaded $inst $scan_registers $enable_loads 4 SE]
  set enable_net [[$neighbour findITerm SE] getNet]
  dict incr enable_loads [$enable_net getName]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
}
utl::info FLW 68 "[dict size $leaf_loads] clock leaves and [dict size $enable_loads] scan enable nets take new pins"

# SCAN CHAINS
# A new register enters the chain after the nearest scan register of its unit on the same root
# clock, and takes over that register's place in front of the next link, so that no chain
# changes clock at the new register and no lockup latch is needed.
proc scan_load {net} {
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term getMTerm] eq "NULL"} continue
    set pin [[$term getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* [$master getName]]) || \
        ($pin eq "D" && [string match DLL* [$master getName]]) || \
        [string match scan_out_buffer_* [[$term getInst] getName]]} {
      return $term
    }
  }
  return ""
}

# Each scan register takes at most one new register after it. A register whose link passes a
# hold buffer is passed over.
set links {}
proc link_of {name} {
  global block links
  if {![dict exists $links $name]} {
    set inst [$block findInst $name]
    set next [scan_load [[$inst findITerm QN] getNet]]
    dict set links $name [list {*}[location_of $inst] $next]
  }
  return [dict get $links $name]
}

set used_links {}
foreach entry $eco_scan_flops {
  lassign $entry name neighbours
  set inst [$block findInst $name]
  lassign [location_of $inst] x y
  set before ""
  set best_distance ""
  foreach neighbour $neighbours {
    if {[dict exists $used_links $neighbour]} continue
    lassign [link_of $neighbour] neighbour_x neighbour_y next
    if {$next eq ""} continue
    set distance [expr {abs($neighbour_x - $x) + abs($neighbour_y - $y)}]
    if {$before eq "" || $distance < $best_distance} {
      set before $neighbour
      set best_distance $distance
    }
  }
  if {$before eq ""} {
    utl::error FLW 64 "no scan register near $name has a direct link to the next"
  }
  dict set used_links $before 1
  set next [lindex [link_of $before] 2]
  set before [$block findInst $before]
  set before_net [[$before findITerm QN] getNet]
  set own_net [[$inst findITerm QN] getNet]
  $next disconnect
  $next connect $own_net
  [$inst findITerm SI] connect $before_net
  touch $before_net
  touch $own_net
}
utl::info FLW 65 "[llength $eco_scan_flops] registers added to the scan chains"

# LEGALIZATION
set status {}
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# ROUTING
# The signal and clock nets are routed again whole on the kept placement, clock tree and grid.
# Routed incrementally, with the old wires kept, the changed nets left the router 1,500 to 26,000
# violations that did not converge wherever the new cells went, because their pins lie under old
# wires that the router does not move.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 66 "[dict size $touched] nets changed; every net routed again"
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5

# The copied cones come with the unsized cells of synthesis, and the read data path through the
# new register missed setup by 115 ps. Setup is repaired on the global route's parasitics by
# sizing, threshold swaps and buffering only, so that the hold buffers of release 1.0 stay.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap,buffer"

# Hold is mended here too, ahead of the whole detailed route. Hold buffers that the ECO stage adds
# after it are routed incrementally, and on the ECO'd partition their few nets took the router
# three rounds with violations left.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
global_route -end_incremental
# The router goes on from its own wires in a further call where violations are left.
for {set call 0} {$call < 3} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  utl::info FLW 70 "detailed route call [expr {$call + 1}]: $violations violations"
  if {$violations == 0} break
}
global_connect

write_db $::env(RESULTS_DIR)/5_eco_functional.odb
