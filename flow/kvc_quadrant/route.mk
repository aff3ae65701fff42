# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
