# LEVEL CLOCK STRUCTURE
if {[info exists ::env(CLOCK_FINISH_TCL)]} {
  source $::env(CLOCK_FINISH_TCL)
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
