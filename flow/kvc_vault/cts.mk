# CLOCK TREE
# The divider's path and the ck_core root delay are built around the tree, and port budgets
# follow the tree, so timing is repaired only once the constraints are read again after it.
export PRE_CTS_TCL            = $(FLOW_DIR)/common/pre_cts.tcl
export CLOCK_START_TCL        = $(LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export CLOCK_FINISH_TCL       = $(LEVEL_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# tsv_ck leads the TSV registers' clock by this much at SS, in ps, which leaves the array about
# 10 ps of hold at FF.
export FORWARD_LEAD = 25

# SLVT buffers keep the vault's share of the insertion delay near the planned 390 ps. The slew
# aim leaves room for what routing adds to the 60 ps limit, at SS, and the skew limit leaves
# 20 ps of the 60 ps within a domain for routing.
export CTS_BUF_LIST  = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                       BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SLEW  = 45
export CTS_MAX_SKEW  = 40

# TIMING REPAIR
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
