# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, and M5 straps that are the vault's supply pins. The top reaches
# them with via stacks from its M8 straps, so they run the full height of the die.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44 \
  -extend_to_boundary

# The header file draws its current through the M4 bars that two straps cross, and at 2.88 um
# its middle dropped 0.77% against the vault's 0.5% share. Straps halfway between the others
# run over it and one pitch past its east side, where the clock leaves beside it also dropped.
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lassign [$inst getLocation] header_x
    set header_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}
set first_strap [expr {int(([ord::dbu_to_microns $header_x] - $core_left) / 2.88) * 2.88}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset $first_strap \
  -number_of_straps [expr {int($header_width / 2.88) + 3}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# REGISTER FILES
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name register_files -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}
