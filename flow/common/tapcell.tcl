# KEEP-OUT ROWS
# tapcell puts taps under placement blockages too, so the rows are first cut out of every hard
# blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  set left [$area xMin]
  set bottom [$area yMin]
  set right [$area xMax]
  set top [$area yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set pitch [$row getSpacing]
    set sites [$row getSiteCount]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + (($right - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($x + $sites * $pitch - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $pitch
    }
  }
}

# TAPS
# Taps at 25 um keep every cell within the kit's 30 um of a tap along both wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
