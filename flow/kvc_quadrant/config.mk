export PLATFORM        = asap7
export DESIGN_NAME     = kvc_quadrant
export DESIGN_NICKNAME = kvc_quadrant

FLOW_DIR   = $(PROJECT_ROOT)/flow
LEVEL_DIR  = $(FLOW_DIR)/kvc_quadrant
KIT_LEF    = $(PLATFORM_DIR)/lef
KIT_LIB    = $(PLATFORM_DIR)/lib/NLDM

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/kvc_quadrant_func.sdc
export FLOW_SDC            = $(PROJECT_ROOT)/constraints/kvc_quadrant_func.sdc

# LIBRARIES
# The partition comes in as the abstract of its own layout.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef $(VAULT_LEF)
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(VAULT_LIB)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The die is 3:2. Four 100 um vaults with three 7.5 um channels and 1.75 um at either end make it
# 426 um wide, so 284 um high. Above the 180 um vaults a 5 um strip holds the TSV port buffers,
# which leaves a band of 99 um below them for the switch, the FLIT buffers and the keep-out.
# The keep-out stands low in the band, 12 um above the south edge, so that vault 2's bus passes
# above it in a channel of 27 um. At 30 um the channel was 9 um and held nearly all the overflow.
export DIE_AREA       = 0 0 426 284
export CORE_AREA      = 1.08 1.08 424.92 282.96
export VAULT_CHANNEL  = 7.5
export TSV_STRIP      = 5
export KEEPOUT_SIZE   = 60
export KEEPOUT_BOTTOM = 12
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
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/post_place.tcl
export PLACE_DENSITY                 = 0.60
export SCAN_CHAINS                   = 4

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# REPORTS
# The vault's timing view times its TSV pins against ck_core, where inside the vault they are
# ck_dram paths, so the placed report also gives the slack without the paths through them.
export SKIP_REPORT_METRICS = 1
export PARTITION_TSV_PINS  = u_vault*/tsv_*
