# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps in the band and the channels, and an M8 and M9 mesh over the die
# that the bumps feed. Signals keep M1 to M7.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44

# The strip above the vaults holds the TSV port buffers, and its rails reach the bumps only through
# an M8 pair over it. The pairs are therefore spread evenly, at about 10 um, from the foot of the
# core to a last pair that ends at the core's top edge. Its VSS strap overhangs the vaults by about
# 0.3 um, where they have no metal above M5. Straps of 1 um and more must stand 1 um apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set m8_width 1.6
set m8_spacing 1.0
set first_strap 2.0
set last_strap [expr {$core_height - 0.05 - 1.5 * $m8_width - $m8_spacing}]
set m8_pitch [expr {($last_strap - $first_strap) / round(($last_strap - $first_strap) / 10.0)}]
set m8_pitch [expr {floor($m8_pitch * 1000) / 1000}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $first_strap
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default cut arrays break the deck's spacing on V6 (34 nm for 45) in the stacks from
# M5 to M8 and on V8 between M8 and M9, so those cuts get a pitch. A stack under a 1.6 um M8
# strap also leaves M6 pads as tall as the strap, over M6's 640 nm, so it has 7 rows at most.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# VAULTS
# Each vault's supply pins are its M5 straps, reached by via stacks from the M8 straps above.
define_pdn_grid -name vaults -voltage_domains CORE -macro -cells kvc_vault -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid vaults -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# FLIT BUFFER SRAMS
# The eight SRAMs draw most of the band's current, so M6 and M7 straps over them carry it down
# from M8 to M5 straps that cross their M4 supply bars.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 2.88
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 8.0 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
# pdngen's default vias between M6 and M7 stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}
