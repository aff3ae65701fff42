# ECO
# Hold slack kept at FF where a hold buffer is given back to a late path, and the setup slack at
# SS that the path is brought to, in ps. The routing of the ECO's own cells took up to 9 ps of
# setup from the bus inputs, so the partition aims 8 ps ahead.
export ECO_HOLD_KEPT = 3
export ECO_SETUP_AIM = 8

# The buffer that drives a moved port buffer's wire is made a BUFx6f of the fastest threshold.
# The ECO's session keeps that net's old parasitics once the port buffer has moved to its pin, so
# the scan-out path that it had repaired to 8 ps came out at -4.1 ps at SS once routed, with a
# BUFx2 driving 17.8 fF; a BUFx6f_SL there gave +19.5 ps.
export ECO_PORT_WIRE_DRIVER = BUFx6f_ASAP7_75t_SL

# Output port buffers farther than 20 um from their pins are moved to them.
export ECO_PORT_BUFFERS_AT_PINS = 1

# Hold at the TSV inputs is mended 15 ps ahead of their budgets. Flat timing read the TSV data
# inputs 13 ps worse than the partition alone, because the top's wires and the array's early data
# are not in the budget.
export ECO_INPUT_HOLD = $(LEVEL_DIR)/eco_input_hold.tcl
export ECO_INPUT_HOLD_MARGIN = 15

# Shift hold is mended too, 5 ps ahead of the constraints. The new refresh logic left the
# partition with hold misses in shift between the ck_core and ck_dram trees (-19.7 ps at FF).
export ECO_SHIFT_SDC         = $(PROJECT_ROOT)/constraints/kvc_vault_shift.sdc
export ECO_SHIFT_HOLD_MARGIN = 5
export ECO_SHIFT_SETUP_AIM   = 2
