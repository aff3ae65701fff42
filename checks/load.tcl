# LIBRARIES
# One corner per session: with several loaded, the latencies of generated clocks mix corners.
suppress_message STA 1212
source [file dirname [info script]]/libraries.tcl
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $kit/lef/$macro.lef
}

# NETLISTS
# At the top the partition is linked from its own netlist, not from its timing view.
foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} { error "$name $::env($name) cannot be read" }
}
set flat [expr {[info exists ::env(VAULT_NETLIST)] && $::env(VAULT_NETLIST) ne ""}]
read_verilog $::env(NETLIST)
if {$flat} {
  foreach name {VAULT_NETLIST VAULT_SPEF} {
    if {![file readable $::env($name)]} { error "$name $::env($name) cannot be read" }
  }
  read_verilog $::env(VAULT_NETLIST)
}
link_design -hier $::env(DESIGN)
set vaults {}
foreach cell [get_cells -quiet u_vault*] {
  if {[get_property $cell is_hierarchical]} { lappend vaults [get_name $cell] }
}
if {$flat && [llength $vaults] != 4} { error "four kvc_vault instances expected, found [llength $vaults]" }

proc read_parasitics {} {
  global flat vaults
  read_spef $::env(SPEF)
  if {$flat} {
    foreach vault $vaults { read_spef -path $vault $::env(VAULT_SPEF) }
  }
}
read_parasitics

# CONSTRAINTS
# While the top's constraints are read, the vaults' registers are hidden from all_registers, so
# that port budgets count from the top's own mean arrival, as in the top's sign-off run. The
# timer also drops a reference pin inside a vault, and times such a port from the ideal edge.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
if {$flat} {
  rename all_registers all_registers_everywhere
  proc all_registers {args} {
    set own {}
    foreach object [all_registers_everywhere {*}$args] {
      if {![string match u_vault* [get_full_name $object]]} { lappend own $object }
    }
    return $own
  }
}
read_sdc $::env(SDC)
if {$flat} {
  rename all_registers {}
  rename all_registers_everywhere all_registers
}

# The top's constraints stop at the partition's pins. Each vault's divided clock is defined
# here as the vault's own constraints define it, with the locked uncertainty of ck_dram.
if {$flat && $::env(MODE) eq "func"} {
  lassign $::env(DRAM_UNCERTAINTY) hold setup
  foreach vault $vaults {
    regexp {(\d+)$} $vault -> index
    create_generated_clock -name ck_dram$index -source [get_ports ck_core] -divide_by 2 \
      [get_pins $vault/u_clock.u_gate.u_icg/GCLK]
    set_clock_uncertainty -setup $setup [get_clocks ck_dram$index]
    set_clock_uncertainty -hold $hold [get_clocks ck_dram$index]
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# Loads set by the constraints reach the reduced nets only once the parasitics are read again.
read_parasitics
