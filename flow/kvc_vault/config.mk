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

# Timing is repaired at SS and FF, so that hold is mended where it is tightest.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The frozen RTL fills 63.9% of a 97.84 x 177.84 um core at the floorplan, with scan flops,
# taps and the five register files. The core is scaled by the root of 63.9 / 63 at the same
# shape, to 98.55 x 179.01 um (1,825 sites by 663 rows).
export DIE_AREA          = 0 0 100.71 181.17
export CORE_AREA         = 1.08 1.08 99.63 180.09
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
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/common/stitch_at_pins.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/post_place.tcl
export PLACE_DENSITY                 = 0.70
export SCAN_CHAINS                   = 4

# The scan enable net is built as a balanced tree after placement (common/scan_enable_tree.tcl).
export SCAN_ENABLE_LEAF_LOADS  = 16
export SCAN_ENABLE_BRANCHES    = 8
export SCAN_ENABLE_LEAF_CELL   = BUFx4f_ASAP7_75t_SL
export SCAN_ENABLE_BRANCH_CELL = BUFx12f_ASAP7_75t_SL

# REPORTS
export SKIP_REPORT_METRICS = 1

# LAST ROUTING VIOLATIONS
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/route_repair.tcl

# LATER STAGES
# The clock tree's and the ECO's settings stand in files of their own, keyed with their stages.
include $(LEVEL_DIR)/cts.mk $(LEVEL_DIR)/eco.mk
