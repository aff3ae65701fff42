# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY   ?= poppy

THREADS ?= 4
SYNTH_EFFORT ?= medium

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE,\
                 $(foreach flavour,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz))) \
               $(foreach flavour,LVT RVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# SYNTHESIS
# $(1) level, $(2) folder, $(3) macro Liberty files, $(4) parameters, $(5) black boxes,
# $(6) 1 to keep the units for a count
define synthesize
	mkdir -p $(2)
	SYNTH_KEEP_UNITS=$(if $(6),1,0) \
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$(call design_files,$(1))" \
	SYNTH_SDC=$(abspath constraints/$(1)_func.sdc) \
	SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(3)" \
	SYNTH_PARAMETERS="$(4)" \
	SYNTH_BLACKBOXES="$(5)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$(abspath $(2))/$(1).v \
	SYNTH_REPORTS=$(abspath $(2))/reports \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; false)
	grep -E "FLOW-040|FLOW-042|ERROR" $(2)/synth.log || true
endef

# LAYOUT
# The layout runs in the stock flow's make file, with laypnr as its OpenROAD. The flow gets the
# netlist and constraints as if its own synthesis had made them (-o keeps it from making them).
# $(1) level, $(2) flow folder, $(3) netlist, $(4) make targets
orfs_results = $(abspath $(2))/results/asap7/$(1)/base

orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  PROJECT_ROOT=$(abspath .) \
  WORK_HOME=$(abspath $(2)) \
  SYNTH_NETLIST=$(abspath $(3)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $($(1)_layout_views) \
  -o $(call orfs_results,$(1),$(2))/1_2_yosys.v -o $(call orfs_results,$(1),$(2))/1_2_yosys.sdc

define layout
	mkdir -p $(call orfs_results,$(1),$(2))
	cp $(3) $(call orfs_results,$(1),$(2))/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(call orfs_results,$(1),$(2))/1_2_yosys.sdc
	$(call orfs_make,$(1),$(2),$(3)) $(4)
endef

# DEF and an abstract for the level above, written from the flow's database
# $(1) database, $(2) DEF, $(3) LEF or empty
define export_layout
	DATABASE=$(abspath $(1)) DEF_OUT=$(abspath $(2)) LEF_OUT=$(if $(3),$(abspath $(3))) \
	$(LAYPNR) -exit flow/common/export.tcl > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

# Timing and congestion of a placed level, $(1) level, $(2) flow folder, $(3) report
define report_placed
	$(call orfs_make,$(1),$(2),$(BUILD)/$(1)/synth/$(1).v) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) \
	  REPORT_OUT=$(abspath $(3)) > $(3).log 2>&1 || (tail -20 $(3).log; false)
endef

# Floorplan and scan rules of a placed level, $(1) level
define check_floorplan
	LEVEL=$(1) DEF=$(BUILD)/$(1)/placed.def CONFIG=flow/$(1)/config.mk \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VAULT_LEF=$(BUILD)/kvc_vault/kvc_vault.lef \
	$(LAYPNR) -exit -no_init flow/check_floorplan.tcl
endef

# Liberty views of a partition at SS, TT and FF, $(1) level, $(2) flow folder, $(3) database
define write_view
	$(call orfs_make,$(1),$(2),$(BUILD)/$(1)/synth/$(1).v) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	  CORNER=$(4) VIEW_CORNER=$(5) VIEW_DATABASE=$(3) VIEW_SDC=$(abspath $(BUILD)/$(1)/views.sdc) \
	  VIEW_OUT=$(abspath $(BUILD)/$(1))/$(1)_$(5).lib > $(BUILD)/$(1)/views_$(5).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/views_$(5).log; false)
endef

define write_views
	grep -v set_driving_cell constraints/$(1)_func.sdc > $(BUILD)/$(1)/views.sdc
	$(call write_view,$(1),$(2),$(3),WC,SS)
	$(call write_view,$(1),$(2),$(3),TC,TT)
	$(call write_view,$(1),$(2),$(3),BC,FF)
endef
