export PLATFORM        = asap7
export DESIGN_NAME     = kvc_vault
export DESIGN_NICKNAME = kvc_vault

FLOW_DIR   = $(PROJECT_ROOT)/flow
LEVEL_DIR  = $(FLOW_DIR)/kvc_vault
KIT_LEF    = $(PLATFORM_DIR)/lef
KIT_LIB    = $(PLATFORM_DIR)/lib/NLDM

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/kvc_vault_func.sdc
export FLOW_SDC            = $(PROJECT_ROOT)/constraints/kvc_vault_func.sdc

# LIBRARIES
# LVT first, so that the flow's taps, ties and buffers are LVT. SLVT stays below 28% of cells.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# FLOORPLAN
# At WINDOW_DEPTH 56 the floorplan holds 10,916 um2 of cells, scan flops, taps and the five
# register files (1,358 um2), which is 63% of a 97.8 x 177.8 um core.
export DIE_AREA          = 0 0 100 180
export CORE_AREA         = 1.08 1.08 98.92 178.92
export REGISTER_FILE_GAP = 20
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5
export TAPCELL_TCL         = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/post_place.tcl
export PLACE_DENSITY                 = 0.70
export SCAN_CHAINS                   = 4

# CLOCK TREE
# Port budgets follow the tree, so the constraints are read again once it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# REPORTS
export SKIP_REPORT_METRICS = 1
