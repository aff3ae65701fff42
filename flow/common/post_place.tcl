# LAYOUT TOOL SETTINGS
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
  source $::env(TOOL_SETTINGS_TCL)
}

source [file join [file dirname [info script]] port_registers.tcl]
detailed_placement

# SCAN ENABLE TREE
# Built before the timing repair, which then finds the scan enable paths met.
if {[info exists ::env(SCAN_ENABLE_LEAF_LOADS)]} {
  source [file join [file dirname [info script]] scan_enable_tree.tcl]
  detailed_placement
}

# TIMING REPAIR AFTER PLACEMENT
# Repair against ideal clocks here, so that the placed timing and the partition's views start
# from repaired paths. The scan enable nets are the main reason, since the fanout and slew
# repair leaves their trees too deep, with weak or chained last stages.
# This stage sets no dont-use list of its own, so the flow's is given again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
estimate_parasitics -placement
