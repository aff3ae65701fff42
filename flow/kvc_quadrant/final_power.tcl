# STATIC IR DROP AT THE BUMPS
# The stock analysis of the final report feeds the grid from a default bump pattern. This one
# feeds it from the quadrant's bumps, with the SRAM powers of the specification and an estimate
# for each vault, so that the grid can be judged before sign-off.
set ::env(BUMP_OUT) $::env(REPORTS_DIR)/bumps
set ::env(BUMP_SUPPLY_VOLTS) [lindex $::env(PWR_NETS_VOLTAGES) 1]
source [file join [file dirname [info script]] bumps.tcl]

foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 }
    kvc_vault { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(VAULT_POWER_MW) * 1e-3}] }
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(BUMP_SUPPLY_VOLTS) : 0.0}]
  analyze_power_grid -net $net -vsrc $::env(BUMP_OUT).$net.csv -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
