# CLOCK TREE
# The H to the vaults, the ck_cfg divider tap and the scan enable H are built by hand around the
# tree builder, and the register branches are balanced to the vault registers after it.
export PRE_CTS_TCL            = $(FLOW_DIR)/common/pre_cts.tcl
export CLOCK_START_TCL        = $(LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export CLOCK_FINISH_TCL       = $(LEVEL_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is one LVT family, as the H is. The builder's own RVT pick made the register tree over
# 100 ps slower and deeper for the same sinks. The skew limit keeps 30 ps of the 60 ps within a
# domain for routing and the derates.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_MAX_SLEW = 45
export CTS_MAX_SKEW = 30

# The builder's copies of clock gates (235 at the top) give their nets the copy's own name, and
# a SPEF file's one name map for nets and instances then leaves those nets without parasitics.
export CTS_GATE_CLONES = 0

# TIMING REPAIR
# A hold margin of 10 ps cost about 3,000 more buffers a stage, nearly all on scan paths.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0
