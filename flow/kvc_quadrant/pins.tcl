# PIN PLACEMENT
# The link PHY is south of the die, the TSV arrays north over their vaults, and the configuration
# network west. Clocks, resets and test pins are on the south edge, ck_core at its centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$width / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# SOUTH
# scan_en stands next to ck_core, since its own H to the four vault pins has the same reach as
# the clock's and about 140 ps for it.
set_io_pin_constraint -pin_names [port_names {ck_core}] -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [port_names {scan_en}] -region bottom:[expr {$middle + 1.5}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names [port_names {ck_link ck_scan rst_core_n rst_link_n test_mode scan_in* scan_out*}] \
  -region bottom:[expr {$middle - 30}]-[expr {$middle + 30}]

# The link buses keep clear of the strip under the FLIT buffer SRAMs, which stand 3 um above the
# core edge. Pins under them crowded that strip with horizontal wires.
set ingress_east 0
set egress_west $width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[string match u_ingress.* [$inst getName]]} {
    set ingress_east [expr {max($ingress_east, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set egress_west [expr {min($egress_west, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set_io_pin_constraint -pin_names [port_names {link_rx_*}] -region bottom:[expr {$ingress_east + 2}]-[expr {$middle - 5}]
set_io_pin_constraint -pin_names [port_names {link_tx_*}] -region bottom:[expr {$middle + 5}]-[expr {$egress_west - 2}]

# WEST
set_io_pin_constraint -pin_names [port_names {cfg_*}] -region left:4-[expr {$height / 3}]

# NORTH
# Each TSV pin stands straight above its vault's pin, so that the wire between them is a short
# M5 drop across the strip of buffer rows above the vaults.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvc_vault"} continue
  regexp {u_vault(\d)} [$inst getName] -> vault
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match tsv_* $name]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port [string map [list tsv_ tsv${vault}_] $name]
    place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
  }
}
