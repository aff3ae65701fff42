# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
