# BUMPS
# The quadrant is fed through micro-bumps on its M9 straps. Each rail has a bump every 40 um in
# both directions, VSS offset from VDD by half a pitch both ways. Over the two SRAM rows, where
# the macros alone draw about 2.3 W/mm2, each rail has a bump every 20 um in y. A bump is a 16 um
# pad that joins every strap of its rail under it, so it is taken as source points along each of
# those straps across the pad, because M9 is thin enough for the pad's width to count.
#
# The script writes, for each rail, the pads for the grid analysis (x, y, size, volts) and the
# source points for sign-off ([layer, x, y]) as they stand in the [power] table of the top's
# sign-off configuration.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch 40.0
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

# SRAM ROWS
set sram_rows {}
foreach group {u_ingress u_egress} {
  set box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![string match $group.* [$inst getName]]} continue
    set bounds [$inst getBBox]
    set edges [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] {
      ord::dbu_to_microns $value
    }]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  lappend sram_rows $box
}

proc over_srams {x y rows} {
  foreach row $rows {
    lassign $row left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# SITES AND SOURCES
# The two rails together form a 20 um grid centred on the die. VDD takes the even columns and
# rows of it, VSS the odd ones.
set first_x [expr {fmod($die_width, $pitch / 2) / 2 + $pitch / 4}]
set first_y [expr {fmod($die_height, $pitch / 2) / 2 + $pitch / 4}]
foreach net {VDD VSS} shift {0 1} volts [list $supply 0.0] {
  set pads {}
  set points {}
  set strap_list [straps $net M9]
  set row_start [expr {$first_y + $shift * $pitch / 2}]
  for {set x [expr {$first_x + $shift * $pitch / 2}]} {$x <= $die_width - $pad / 2} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y <= $die_height - $pad / 2} {set y [expr {$y + $pitch / 2}]} {
      set on_grid [expr {abs(fmod($y - $row_start, $pitch)) < 1e-6}]
      if {!$on_grid && ![over_srams $x $y $sram_rows]} continue
      lappend pads [format "%.2f, %.2f, %.2f, %.3f" $x $y $pad $volts]
      foreach strap $strap_list {
        lassign $strap left bottom right top
        if {$right < $x - $pad / 2 || $left > $x + $pad / 2} continue
        set centre [expr {($left + $right) / 2}]
        foreach along {-6.0 0.0 6.0} {
          set point_y [expr {$y + $along}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.2f]} $centre $point_y]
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
