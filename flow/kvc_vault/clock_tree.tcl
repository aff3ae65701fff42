# DIVIDER
# ck_dram is defined on the clock gate after the divider and its bypass mux. The cells of that
# path are moved next to the ck_core pin, where the divider's own clock buffer will stand, so
# that the ck_dram tree starts where the ck_core tree does. Every cell of the path gets a strong
# SLVT size, as the tree does, since the ck_core tree must be delayed by as much as the path
# takes. The smallest sizes that synthesis may leave there slowed it by 100 ps or more.
set block [ord::get_db_block]
set db [ord::get_db]
set gate [get_full_name [get_property [lindex [get_property [get_clocks ck_dram] sources] 0] instance]]
set path_cells [lmap cell [get_fanin -to [get_pins $gate/CLK] -flat -only_cells] {
  $block findInst [get_full_name $cell]
}]
set port_net [[$block findBTerm ck_core] getNet]

set ::divider_clock_pins {}
foreach inst $path_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $port_net} {
      lappend ::divider_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }

  # The bypass mux is the cell with the test clock on one input and the divided clock on another.
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $port_net} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] in $path_cells && [$inst findITerm CLK] eq "NULL"} {
      foreach test [$inst getITerms] {
        if {[$test isInputSignal] && [$test getNet] eq $port_net} {
          set ::bypass_pins [list [$inst getName] [[$test getMTerm] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  regexp {^([A-Z0-9]+)x[0-9p]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind flavour
  set faster [dict get {DFFHQN DFFHQNx3 INV INVx3 AO22 AO22x2 ICG ICGx3} $kind]
  $inst swapMaster [$db findMaster ${faster}_ASAP7_75t_SL]
}

set pin_box [[lindex [[$block findBTerm ck_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {$pin_x - [ord::microns_to_dbu 4]}]
set y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
foreach inst $path_cells {
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# The divider and the mux's test input are taken off ck_core until the tree is built. Left on,
# they would make the tree builder balance the ck_dram registers through the mux as part of the
# ck_core tree.
foreach entry $::divider_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
