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
# The partition comes in as the abstract of its own layout, with a timing view for each corner.
# Timing is repaired at SS and FF. The SRAMs have a typical view only.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef $(VAULT_LEF)
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(VAULT_LIB)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(KIT_LIB)/fakeram_256x128.lib $(VAULT_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(KIT_LIB)/fakeram_256x128.lib $(VAULT_FAST_LIB)
export ADDITIONAL_GDS  = $(VAULT_GDS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The die is 3:2 and follows the vault's abstract: four vaults in a row with three 7.5 um
# channels and 1.75 um at either end, so 100 um vaults make it 426 x 284 um. Above the 180 um
# vaults a 5 um strip holds the TSV port buffers, which leaves a band of 99 um below them for the
# switch, the FLIT buffers and the keep-out. The keep-out stands low in the band, 12 um above
# the south edge, so that vault 2's bus passes above it in a channel of 27 um. At 30 um the
# channel was 9 um and held nearly all the overflow.
VAULT_WIDTH := $(shell awk '/^ *SIZE / { print $$2; exit }' $(VAULT_LEF))
DIE_WIDTH   := $(shell awk -v vault=$(VAULT_WIDTH) 'BEGIN { printf "%.3f", 4 * vault + 3 * 7.5 + 2 * 1.75 }')
DIE_HEIGHT  := $(shell awk -v width=$(DIE_WIDTH) 'BEGIN { printf "%.3f", width * 2 / 3 }')
export DIE_AREA       = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
# The core keeps 1.08 um at each edge, its height rounded to whole 0.27 um rows.
export CORE_AREA      = 1.08 1.08 $(shell awk -v width=$(DIE_WIDTH) -v height=$(DIE_HEIGHT) \
                          'BEGIN { printf "%.3f %.3f", width - 1.08, 1.08 + int((height - 2.16) / 0.27 + 0.5) * 0.27 }')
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

# REPORTS
# The vault's timing view times its TSV pins against ck_core, where inside the vault they are
# ck_dram paths, so the placed report also gives the slack without the paths through them.
export SKIP_REPORT_METRICS = 1
export PARTITION_TSV_PINS  = u_vault*/tsv_*

# LATER STAGES
# Each stage after placement has its settings in a file of its own, which is keyed with it.
include $(LEVEL_DIR)/cts.mk $(LEVEL_DIR)/route.mk $(LEVEL_DIR)/final.mk $(LEVEL_DIR)/eco.mk
