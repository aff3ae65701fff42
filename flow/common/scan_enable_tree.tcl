# SCAN ENABLE TREE
# Fanout repair and setup repair grow the scan enable net into chains of up to 17 buffers and
# inverters with leaves of 30 loads, and the routed tree then misses the port budget by up to
# 16 ps at the far registers. The net is therefore built again as a balanced tree: the loads are
# split by position into groups of at most SCAN_ENABLE_LEAF_LOADS, each driven by a leaf
# buffer, and the buffers of each level into groups of at most SCAN_ENABLE_BRANCHES.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_loads $::env(SCAN_ENABLE_LEAF_LOADS)
set branches $::env(SCAN_ENABLE_BRANCHES)
set leaf_master [$db findMaster $::env(SCAN_ENABLE_LEAF_CELL)]
set branch_master [$db findMaster $::env(SCAN_ENABLE_BRANCH_CELL)]
if {$leaf_master eq "NULL" || $branch_master eq "NULL"} {
  utl::error FLW 70 "scan enable tree cells $::env(SCAN_ENABLE_LEAF_CELL) or $::env(SCAN_ENABLE_BRANCH_CELL) not found"
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 71 "scan_en has no net"
}
set root_net [$port getNet]

# Loads and old tree
# Every buffer and inverter behind the port belongs to the tree. A load behind an odd number of
# inverters would need the inverted enable, which no load here takes.
set loads {}
set old_cells {}
set old_nets {}
set queue [list [list $root_net 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend old_nets [$output getNet]
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    } elseif {$inverted} {
      utl::error FLW 72 "[$inst getName]/[[$term getMTerm] getName] takes the inverted scan enable"
    } else {
      lappend loads $term
    }
  }
}

foreach term $loads {
  $term disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Groups by position
proc term_point {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} into at most `parts` groups of about equal size, cutting the
# longer side of each group's box at its median.
proc split_points {points parts} {
  set groups [list $points]
  while {[llength $groups] < $parts} {
    set largest 0
    for {set i 1} {$i < [llength $groups]} {incr i} {
      if {[llength [lindex $groups $i]] > [llength [lindex $groups $largest]]} {
        set largest $i
      }
    }
    set group [lindex $groups $largest]
    if {[llength $group] < 2} break
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $largest $largest \
      [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return $groups
}

set ::scan_enable_buffers 0
proc drive_group {group master {place ""}} {
  set block [ord::get_db_block]
  if {$place eq ""} {
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  lassign $place x y
  set made $::scan_enable_buffers
  set buffer [odb::dbInst_create $block $master scan_enable_buffer_$made]
  set net [odb::dbNet_create $block scan_enable_net_$made]
  incr ::scan_enable_buffers
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    } elseif {[$term isInputSignal]} {
      set input $term
    }
  }
  foreach point $group {
    [lindex $point 2] connect $net
  }
  return [list $x $y $input]
}

# Leaves, then levels of branches, then one buffer at the port
set points [lmap term $loads { list {*}[term_point $term] $term }]
set parts [expr {([llength $points] + $leaf_loads - 1) / $leaf_loads}]
set level [lmap group [split_points $points $parts] { drive_group $group $leaf_master }]
set levels 1
while {[llength $level] > $branches} {
  set parts [expr {([llength $level] + $branches - 1) / $branches}]
  set level [lmap group [split_points $level $parts] { drive_group $group $branch_master }]
  incr levels
}
set pin [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_place [list [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}] \
                    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]]
set root [drive_group $level $branch_master $pin_place]
[lindex $root 2] connect $root_net
incr levels
utl::info FLW 73 "scan enable tree: [llength $loads] loads, [llength $old_cells] old cells removed, $::scan_enable_buffers buffers in $levels levels"
