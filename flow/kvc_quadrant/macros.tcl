# PARTITIONS
# The four vaults stand in a row along the north edge, centred, with equal channels between
# them and a strip above them for the TSV port buffers. Vaults 0 and 1 stand R0 and vaults 2 and
# 3 MY, so that the request, response and register pins of every vault, at one end of its south
# edge, sit at the end nearest the die centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command by_name $found]
}

set vaults [instances_of kvc_vault]
if {[llength $vaults] != 4} {
  utl::error FLW 20 "expected four vaults, found [llength $vaults]"
}
set vault_master [[lindex $vaults 0] getMaster]
set vault_width [ord::dbu_to_microns [$vault_master getWidth]]
set vault_height [ord::dbu_to_microns [$vault_master getHeight]]
set channel $::env(VAULT_CHANNEL)
set x [expr {($die_width - 4 * $vault_width - 3 * $channel) / 2}]
set vault_y [expr {$die_height - $::env(TSV_STRIP) - $vault_height}]
set vault_x {}
foreach inst $vaults orientation {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location [list $x $vault_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend vault_x $x
  set x [expr {$x + $vault_width + $channel}]
}

# FLIT BUFFERS
# The ingress buffer's four SRAMs stand in a row in the west of the band and the egress buffer's
# in the east, with 8 um channels between them for their pins. Their pins (on each macro's west side)
# face the switch in the middle, so the west row is mirrored. An 11 um column at the west edge
# is left for the configuration port.
set srams [instances_of fakeram_256x128]
set ingress {}
set egress {}
foreach inst $srams {
  if {[string match u_ingress.* [$inst getName]]} {
    lappend ingress $inst
  } elseif {[string match u_egress.* [$inst getName]]} {
    lappend egress $inst
  }
}
if {[llength $ingress] != 4 || [llength $egress] != 4} {
  utl::error FLW 21 "expected four ingress and four egress SRAMs"
}
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_pitch [expr {$sram_width + 8.0}]
set sram_y [expr {$core_bottom + 3.0}]

set x [expr {$core_left + 11.0}]
foreach inst $ingress {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
  set x [expr {$x + $sram_pitch}]
}
set x [expr {$core_right - $sram_width}]
foreach inst [lreverse $egress] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
  set x [expr {$x - $sram_pitch}]
}
foreach inst [concat $ingress $egress] {
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# The placer would fill the narrow channels between SRAMs and between vaults with logic, and
# the macros' wires would then overflow at their mouths. Soft blockages keep them for wires and
# buffers.
proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
  $blockage setSoft
}

foreach row [list $ingress $egress $vaults] {
  set boxes [lsort -integer -index 0 [lmap inst $row {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west bottom channel_left top
    set channel_right [lindex $boxes $i 0]
    soft_blockage $channel_left $bottom $channel_right $top
  }
}

# TSV FIELD KEEP-OUT
# The quadrant's power and thermal TSVs take a square under the middle of vault 2, east of the
# switch and between it and vaults 2 and 3: no cell, and no wire on M1 to M7.
set size $::env(KEEPOUT_SIZE)
set left [expr {[lindex $vault_x 2] + ($vault_width - $size) / 2}]
set bottom $::env(KEEPOUT_BOTTOM)
set box [lmap value [list $left $bottom [expr {$left + $size}] [expr {$bottom + $size}]] {
  ord::microns_to_dbu $value
}]
odb::dbBlockage_create $block {*}$box
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$box
}
