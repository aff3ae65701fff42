# MACRO PLACEMENT
# Write data is written on ck_core by intake and read on ck_dram by the write path. Read return
# is the reverse. The two pairs are told apart by the clock on their write port, and stand in
# columns on the west and east edges with their pins (on each macro's west side) facing inward.
# The header file sits at the south, west of intake and response, with its pins facing east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

set write_data {}
set read_return {}
set header {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend header $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    set write_clock [get_property [get_pins [$inst getName]/wclk] clocks]
    if {[get_name [lindex $write_clock 0]] eq "ck_core"} {
      lappend write_data $inst
    } else {
      lappend read_return $inst
    }
  }
}
if {[llength $write_data] != 2 || [llength $read_return] != 2 || [llength $header] != 1} {
  utl::error FLW 10 "expected two write-data, two read-return and one header macro"
}

# A file has its 64 read and 64 write data pins in the lower half of its west edge, so in a
# column of two the upper file's data pins sit right above the lower file's mask and control
# pins. A channel between the two files spreads these pin groups and the logic that they draw.
set gap $::env(REGISTER_FILE_GAP)

proc place_column {insts x orientation} {
  global core_middle gap
  set y [expr {$core_middle + $gap / 2}]
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y - $gap - [macro_height $inst]}]
  }
}

# WRITE DATA, WEST
place_column $write_data $core_left MY

# READ RETURN, EAST
set inst [lindex $read_return 0]
place_column $read_return [expr {$core_right - [macro_width $inst]}] R0

# HEADER, SOUTH-WEST CORNER
# Flush with both core edges, so that no strip of rows is left beside it. Any further east it walls
# off a pocket of logic against the west edge whose wires can leave only over its top.
set inst [lindex $header 0]
place_macro -macro_name [$inst getName] -location [list $core_left $core_bottom] -orientation MY
$inst setPlacementStatus FIRM

# CHANNEL BLOCKAGES
# The placer would fill the pocket between the files of a pair with logic, and their pins'
# wires would then overflow at its mouth. A soft blockage keeps it for wires and buffers.
proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
  $blockage setSoft
}

foreach pair [list $write_data $read_return] {
  set upper [[lindex $pair 0] getBBox]
  set lower [[lindex $pair 1] getBBox]
  soft_blockage [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]
}

# PIN EDGES
# Each file's signal pins lie on M4 at one edge. M5 is kept off a strip over that pin column, so
# that the router reaches every pin on M4 from outside the file: a via dropped from an M5 wire
# just inside the edge put its M4 landing beside a pin, on the file's obstruction.
set m5 [[ord::get_db_tech] findLayer M5]
set inside [ord::microns_to_dbu 0.1]
foreach inst [concat $write_data $read_return $header] {
  set pins {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pins [$term getBBox]
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]
  set box [$inst getBBox]
  if {$x1 - [$box xMin] < [$box xMax] - $x2} {
    set x2 [expr {$x2 + $inside}]
  } else {
    set x1 [expr {$x1 - $inside}]
  }
  odb::dbObstruction_create $block $m5 $x1 $y1 $x2 $y2
}
