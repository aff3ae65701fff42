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
# $(6) 1 to keep the units for a count, $(7) registers that get no clock gate
define synthesize
	mkdir -p $(2)
	SYNTH_KEEP_UNITS=$(if $(6),1,0) \
	SYNTH_UNGATED="$(7)" \
	SYNTH_STAGES=$(abspath $(2))/stages \
	SYNTH_HINTS=$(abspath $(2))/hints \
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
	/usr/bin/time -f 'synth$(if $(6),_units) %e s' -a -o $(BUILD)/$(1)/stage_times.txt \
	  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; false)
	grep -E "FLOW-040|FLOW-042|ERROR" $(2)/synth.log || true
endef

# LAYOUT
# The layout runs in the stock flow's make file, with laypnr as its OpenROAD. The flow gets the
# netlist and constraints as if its own synthesis had made them (-o keeps it from making them).
# $(1) level, $(2) flow folder, $(3) netlist, $(4) make targets
orfs_results = $(abspath $(2))/results/asap7/$(1)/$(if $(3),$(3),base)
orfs_reports = $(abspath $(2))/reports/asap7/$(1)/$(if $(3),$(3),base)

# The flow's hooks source layout_settings.tcl for the options that only laypnr has. The stock
# flow's make runs one job at a time: under the jobs of a parallel CI its floorplan step looked
# for 2_1_floorplan.sdc before it was written ("No rule to make target").
orfs_make = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  PROJECT_ROOT=$(abspath .) \
  WORK_HOME=$(abspath $(2)) \
  SYNTH_NETLIST=$(abspath $(3)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TOOL_SETTINGS_TCL=$(abspath tools/layout_settings.tcl) \
  $($(1)_layout_views) \
  -o $(call orfs_results,$(1),$(2))/1_2_yosys.v -o $(call orfs_results,$(1),$(2))/1_2_yosys.sdc

define layout
	mkdir -p $(call orfs_results,$(1),$(2))
	cp $(3) $(call orfs_results,$(1),$(2))/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(call orfs_results,$(1),$(2))/1_2_yosys.sdc
	/usr/bin/time -f '$(4) %e s' -a -o $(BUILD)/$(1)/stage_times.txt $(call orfs_make,$(1),$(2),$(3)) $(4)
endef

# DEF and an abstract for the level above, written from the flow's database
# $(1) database, $(2) DEF, $(3) LEF or empty
define export_layout
	DATABASE=$(abspath $(1)) DEF_OUT=$(if $(2),$(abspath $(2))) LEF_OUT=$(if $(3),$(abspath $(3))) \
	$(LAYPNR) -exit flow/common/export.tcl > $(or $(2),$(3)).log 2>&1 || (tail -20 $(or $(2),$(3)).log; false)
endef

# Timing and congestion of a placed level, $(1) level, $(2) flow folder, $(3) report
define report_placed
	$(call orfs_make,$(1),$(2),$(BUILD)/$(1)/synth/$(1).v) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) CORNERS= \
	  REPORT_OUT=$(abspath $(3)) > $(3).log 2>&1 || (tail -20 $(3).log; false)
endef

# Floorplan and scan rules of a placed level, $(1) level
define check_floorplan
	LEVEL=$(1) DEF=$(BUILD)/$(1)/placed.def CONFIG=flow/$(1)/config.mk \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VAULT_LEF=$(BUILD)/kvc_vault/kvc_vault.lef \
	$(LAYPNR) -exit -no_init flow/check_floorplan.tcl
endef

# Stages after placement, $(1) level, $(2) flow folder, $(3) stage, $(4) make targets and
# settings. Each stage's time goes into stage_times.txt beside its log.
define layout_stage
	/usr/bin/time -f '$(3) %e s' -a -o $(BUILD)/$(1)/stage_times.txt \
	  $(call orfs_make,$(1),$(2),$(BUILD)/$(1)/synth/$(1).v) $(4) > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || (tail -40 $(BUILD)/$(1)/$(3).log; false)
endef

# ECO on the routed database, $(1) level, $(2) flow folder. The script writes the mended
# database into the flow variant eco, whose final report and GDS the flow then makes. The shift
# mode is timed too where the level's settings name its constraints (the top).
define eco
	mkdir -p $(call orfs_results,$(1),$(2),eco) $(call orfs_reports,$(1),$(2),eco)
	$(call layout_stage,$(1),$(2),eco,run FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	  ECO_DATABASE=$(call orfs_results,$(1),$(2))/6_final.odb \
	  ECO_DRC=$(call orfs_reports,$(1),$(2))/5_route_drc.rpt ECO_SDC=$(abspath constraints/$(1)_func.sdc))
	$(call layout_stage,$(1),$(2),eco_final,FLOW_VARIANT=eco do-6_report do-gds)
endef

# Timing, router and antenna figures of a routed level, $(1) level, $(2) flow folder, $(3) flow
# variant, $(4) report. The functional mode is timed first, then the shift mode in a session of
# its own.
define final_report_mode
	$(call layout_stage,$(1),$(2),report_$(notdir $(basename $(4)))_$(5),run FLOW_VARIANT=$(3) \
	  RUN_SCRIPT=$(abspath flow/common/final_report.tcl) \
	  REPORT_DATABASE=$(call orfs_results,$(1),$(2),$(3))/6_final.odb \
	  REPORT_SPEF=$(call orfs_results,$(1),$(2),$(3))/6_final.spef \
	  REPORT_DRC=$(call orfs_reports,$(1),$(2),$(3))/5_route_drc.rpt REPORT_OUT=$(abspath $(4)) \
	  REPORT_SDC=$(abspath constraints/$(1)_$(5).sdc) REPORT_MODE=$(5) REPORT_APPEND=$(6))
endef

define final_report
	$(call final_report_mode,$(1),$(2),$(3),$(4),func,0)
	$(call final_report_mode,$(1),$(2),$(3),$(4),shift,1)
endef

# Liberty views at SS, TT and FF and the abstract of a routed level, $(1) level, $(2) flow
# folder, $(3) database, $(4) parasitics. Each corner is written in a session of its own, with
# the flow's corners turned off. The flow's single corner reads the partition's view from
# VAULT_LIB, so the top's view of each corner names the partition's view of that corner.
define write_view
	$(call orfs_make,$(1),$(2),$(BUILD)/$(1)/synth/$(1).v) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	  CORNERS= CORNER=$(5) VIEW_CORNER=$(6) VIEW_DATABASE=$(3) VIEW_SPEF=$(4) \
	  VAULT_LIB=$(abspath $(BUILD)/kvc_vault/kvc_vault_$(6).lib) \
	  VIEW_SDC=$(abspath $(BUILD)/$(1)/views.sdc) VIEW_OUT=$(abspath $(BUILD)/$(1))/$(1)_$(6).lib \
	  > $(BUILD)/$(1)/views_$(6).log 2>&1 || (tail -20 $(BUILD)/$(1)/views_$(6).log; false)
endef

define write_views
	grep -v set_driving_cell constraints/$(1)_func.sdc > $(BUILD)/$(1)/views.sdc
	$(call write_view,$(1),$(2),$(3),$(4),WC,SS)
	$(call write_view,$(1),$(2),$(3),$(4),TC,TT)
	$(call write_view,$(1),$(2),$(3),$(4),BC,FF)
	$(call export_layout,$(3),,$(BUILD)/$(1)/$(1).lef)
endef
