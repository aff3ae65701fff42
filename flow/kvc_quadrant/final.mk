# FINAL REPORT
# Each vault's power for the flow's own drop estimate, until its run gives a figure.
export PRE_FINAL_REPORT_TCL  = $(LEVEL_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_power.tcl
export VAULT_POWER_MW       ?= 50
