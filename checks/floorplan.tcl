set level $::env(LEVEL)
set kit $::env(PLATFORM_DIR)
set report [open $::env(REPORT) w]
set failures 0

proc note {verdict line} {
  global report level failures
  if {$verdict eq "FAIL"} { incr failures }
  puts "$verdict $level $line"
  puts $report "$verdict $level $line"
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc overlaps {box area} {
  lassign $area left bottom right top
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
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
if {![file readable $::env(DEF)]} { error "DEF $::env(DEF) cannot be read" }
read_def $::env(DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# UTILIZATION
# Cells, taps and macros over the core. Fill and decap are left out, since they only take up
# what the rest leaves.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { error "$::env(DEF) has no rows, so no core" }
set utilization [expr {100.0 * $used / $core_area}]
set start [expr {[info exists ::env(START_UTILIZATION_PCT)] ? $::env(START_UTILIZATION_PCT) : ""}]
if {$start eq ""} {
  note note [format "utilization %.1f%% of a %.0f um2 core in %s" $utilization $core_area $::env(DEF)]
} else {
  # The starting target is given to two digits, so the floorplan must round to it.
  note [expr {abs($utilization - $start) < 0.5 ? "pass" : "FAIL"}] \
    [format "starting utilization %.1f%% of a %.0f um2 core (target %g%%) in %s" $utilization $core_area $start $::env(DEF)]
}

if {$level ne "kvc_quadrant"} {
  close $report
  exit [expr {$failures > 0}]
}

# CHANNELS
# A channel is the gap between two neighbouring blocks of one row: the vaults, the ingress
# SRAMs and the egress SRAMs.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set row [expr {[$master getName] eq "kvc_vault" ? "vaults" : [lindex [split [$inst getName] .] 0]}]
  dict lappend rows $row $inst
}
if {![dict exists $rows vaults]} {
  note FAIL "no kvc_vault instance"
}
dict for {row insts} $rows {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  set widest ""
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set left [[lindex $insts [expr {$i - 1}]] getBBox]
    set right [[lindex $insts $i] getBBox]
    if {[$left yMax] <= [$right yMin] || [$right yMax] <= [$left yMin]} continue
    set gap [microns [expr {[$right xMin] - [$left xMax]}]]
    if {$widest eq "" || $gap > [lindex $widest 0]} {
      set widest [list $gap [[lindex $insts [expr {$i - 1}]] getName] [[lindex $insts $i] getName]]
    }
  }
  if {$widest eq ""} continue
  lassign $widest gap first second
  note [expr {$gap <= $::env(CHANNEL_UM) ? "pass" : "FAIL"}] \
    [format "widest channel among the %s %.2f um, between %s and %s (limit %g um)" $row $gap $first $second $::env(CHANNEL_UM)]
}

# KEEP-OUT
# The one hard placement blockage. Nothing may be placed in it and no wire on M1 to M7 may
# cross it, signal or supply.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
if {[llength $hard] != 1} {
  note FAIL "[llength $hard] hard placement blockages, one keep-out expected"
  close $report
  exit 1
}
set box [lindex $hard 0]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set width [microns [$box dx]]
set height [microns [$box dy]]
set size $::env(KEEPOUT_UM)
note [expr {abs($width - $size) < 0.01 && abs($height - $size) < 0.01 ? "pass" : "FAIL"}] \
  [format "keep-out %.2f x %.2f um at %.2f %.2f (limit %g x %g um)" $width $height [microns [$box xMin]] [microns [$box yMin]] $size $size]

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} { lappend inside [$inst getName] }
}
note [expr {[llength $inside] ? "FAIL" : "pass"}] "[llength $inside] instances in the keep-out [lrange $inside 0 2]"

set crossing {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7 && [overlaps $wire $keepout]} {
        dict set crossing [$net getName] [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![overlaps [$wire getBBox] $keepout]} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7 && [overlaps $shape $keepout]} {
      dict set crossing [$net getName] [$layer getName]
    }
  }
}
note [expr {[dict size $crossing] ? "FAIL" : "pass"}] "[dict size $crossing] nets with wires on M1 to M7 in the keep-out [lrange $crossing 0 3]"

close $report
exit [expr {$failures > 0}]
