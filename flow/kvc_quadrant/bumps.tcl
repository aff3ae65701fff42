# BUMPS
# The package gives the quadrant one array of micro-bumps at a 20 um pitch over the whole die,
# centred on it, with VDD and VSS alternating along every row and column. Each rail then has a
# bump every 40 um along a row, with alternate rows staggered by 20 um, and both rails reach every
# edge. A bump is a 16 um pad that joins every strap of its rail under it. M9 is thin enough for
# the pad's width to count, so the pad is taken as source points every 2 um along each of those
# straps.
#
# The script writes, for each rail, the pads for the grid analysis (x, y, size, volts) and the
# source points for sign-off ([layer, x, y]) as they stand in the [power] table of the top's
# sign-off configuration.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch 20.0
set pad 16.0
set supply $::env(BUMP_SUPPLY_VOLTS)

proc straps {net_name layer_name} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

# ARRAY
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# SOURCES
# VDD takes the sites whose column and row add up to an even number, VSS the others.
foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
  set pads {}
  set points {}
  set strap_list [straps $net M9]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} continue
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      lappend pads [format "%.2f, %.2f, %.2f, %.3f" $x $y $pad $volts]
      foreach strap $strap_list {
        lassign $strap left bottom right top
        if {$right < $x - $pad / 2 || $left > $x + $pad / 2} continue
        set centre [expr {($left + $right) / 2}]
        for {set along [expr {1.0 - $pad / 2}]} {$along < $pad / 2} {set along [expr {$along + 2.0}]} {
          set point_y [expr {$y + $along}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
  }
  set channel [open $::env(BUMP_OUT).$net.csv w]
  puts $channel [join $pads \n]
  close $channel
  set channel [open $::env(BUMP_OUT).$net.toml w]
  puts $channel "sources.$net = \["
  for {set first 0} {$first < [llength $points]} {incr first 5} {
    set line "  [join [lrange $points $first [expr {$first + 4}]] {, }]"
    puts $channel [expr {$first + 5 < [llength $points] ? "$line," : $line}]
  }
  puts $channel "\]"
  close $channel
  utl::info FLW 41 "$net: [llength $pads] bumps, [llength $points] source points on M9"
}
