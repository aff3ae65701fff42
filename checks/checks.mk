# OWN SIGN-OFF CHECKS
CHECKS_OUT ?= build/checks
CHECKS_KIT ?= $(FLOW_HOME)/platforms/asap7
CHECKS_CORNERS ?= SS FF
CHECKS_MODES ?= func shift
CHECKS_CLOCK_TREE_BUILT ?= 1

# FINAL VIEWS
CHECKS_VAULT_NETLIST ?= $(BUILD)/kvc_vault/final.v
CHECKS_VAULT_SPEF ?= $(BUILD)/kvc_vault/final.spef
CHECKS_VAULT_DEF ?= $(BUILD)/kvc_vault/final.def
CHECKS_VAULT_FLOORPLAN ?= $(BUILD)/kvc_vault/floorplan.def
CHECKS_VAULT_LEF ?= $(BUILD)/kvc_vault/kvc_vault.lef
CHECKS_TOP_NETLIST ?= $(BUILD)/kvc_quadrant/final.v
CHECKS_TOP_SPEF ?= $(BUILD)/kvc_quadrant/final.spef
CHECKS_TOP_DEF ?= $(BUILD)/kvc_quadrant/final.def
CHECKS_VAULT_SIGNOFF ?= build/signoff/kvc_vault/report.json
CHECKS_TOP_SIGNOFF ?= build/signoff/kvc_quadrant/report.json

# TARGETS
# The specification's figures that no limits file holds. Uncertainties and the IR shares are
# read from the locked limits.
CHECKS_CLOCK_TARGETS = CORE_LATENCY_PS=650 DIVIDED_LATENCY_PS=765 \
  DOMAIN_SKEW_PS=60 HIERARCHY_SKEW_PS=120 CROSSING_SKEW_PS=60
CHECKS_SLVT_PCT = 28
CHECKS_START_UTILIZATION_PCT = 63
CHECKS_CHANNEL_UM = 12
CHECKS_KEEPOUT_UM = 60
checks_dram_uncertainty = $(shell python3 checks/clock_uncertainty.py signoff/kvc_quadrant.limits.toml ck_dram func)

CHECKS_LEFS = $(foreach flavour,L R SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(CHECKS_KIT)/lef/$(macro).lef)

# SESSIONS
# One session of the layout tool for each corner and mode, $(1) script, $(2) report name
checks_flat = PLATFORM_DIR=$(CHECKS_KIT) DESIGN=kvc_quadrant CORNER=$$corner MODE=$$mode \
  NETLIST=$(CHECKS_TOP_NETLIST) SPEF=$(CHECKS_TOP_SPEF) SDC=constraints/kvc_quadrant_$$mode.sdc \
  VAULT_NETLIST=$(CHECKS_VAULT_NETLIST) VAULT_SPEF=$(CHECKS_VAULT_SPEF) \
  DRAM_UNCERTAINTY="$(checks_dram_uncertainty)" CLOCK_TREE_BUILT=$(CHECKS_CLOCK_TREE_BUILT) $(CHECKS_CLOCK_TARGETS) \
  REPORT=$(CHECKS_OUT)/$(2)_$${mode}_$$corner.rpt $(LAYOUT_TOOL) -threads $(THREADS) -exit checks/$(1)
checks_vault = PLATFORM_DIR=$(CHECKS_KIT) DESIGN=kvc_vault CORNER=$$corner MODE=$$mode \
  NETLIST=$(CHECKS_VAULT_NETLIST) SPEF=$(CHECKS_VAULT_SPEF) SDC=constraints/kvc_vault_$$mode.sdc \
  CLOCK_TREE_BUILT=$(CHECKS_CLOCK_TREE_BUILT) $(CHECKS_CLOCK_TARGETS) \
  REPORT=$(CHECKS_OUT)/$(2)_$${mode}_$$corner.rpt $(LAYOUT_TOOL) -threads $(THREADS) -exit checks/$(1)

# Every corner and mode runs before the target fails. A log without a verdict fails too.
checks_each = for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
    log=$(CHECKS_OUT)/$(2)_$${mode}_$$corner.log; \
    $(1) > $$log 2>&1 || status=1; \
    grep -hE '^(pass|FAIL|note) |^Error' $$log || { echo "FAIL $(2) $$mode $$corner: no verdict in $$log"; status=1; }; \
  done; done

checks_floorplan = log=$(CHECKS_OUT)/$(3).log; \
  PLATFORM_DIR=$(CHECKS_KIT) LEVEL=$(1) DEF=$(2) REPORT=$(CHECKS_OUT)/$(3).rpt $(4) \
  $(LAYOUT_TOOL) -exit checks/floorplan.tcl > $$log 2>&1 || status=1; \
  grep -hE '^(pass|FAIL|note) |^Error' $$log || { echo "FAIL $(3): no verdict in $$log"; status=1; }

.PHONY: checks checks-timing checks-clocks checks-slvt checks-floorplan checks-ir checks-placed checks-cases
checks: checks-timing checks-clocks checks-slvt checks-floorplan checks-ir checks-blackbox \
  checks-blackbox-bad

checks-timing:
	mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call checks_each,$(call checks_flat,flat_timing.tcl,timing),timing); \
	exit $$status

checks-clocks:
	mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call checks_each,$(call checks_flat,clock_tree.tcl,clocks_kvc_quadrant),clocks_kvc_quadrant); \
	$(call checks_each,$(call checks_vault,clock_tree.tcl,clocks_kvc_vault),clocks_kvc_vault); \
	exit $$status

checks-slvt:
	mkdir -p $(CHECKS_OUT)
	python3 checks/slvt_share.py --vault-def $(CHECKS_VAULT_DEF) --top-def $(CHECKS_TOP_DEF) \
	  --lef $(CHECKS_LEFS) $(CHECKS_VAULT_LEF) --limit $(CHECKS_SLVT_PCT) --report $(CHECKS_OUT)/slvt.rpt

# The partition's starting utilization is judged on its floorplan, and its final one is noted.
checks-floorplan:
	mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call checks_floorplan,kvc_vault,$(CHECKS_VAULT_FLOORPLAN),floorplan_kvc_vault_start,START_UTILIZATION_PCT=$(CHECKS_START_UTILIZATION_PCT)); \
	$(call checks_floorplan,kvc_vault,$(CHECKS_VAULT_DEF),floorplan_kvc_vault,); \
	$(call checks_floorplan,kvc_quadrant,$(CHECKS_TOP_DEF),floorplan_kvc_quadrant,VAULT_LEF=$(CHECKS_VAULT_LEF) CHANNEL_UM=$(CHECKS_CHANNEL_UM) KEEPOUT_UM=$(CHECKS_KEEPOUT_UM)); \
	exit $$status

checks-ir:
	mkdir -p $(CHECKS_OUT)
	python3 checks/ir_sum.py --vault-report $(CHECKS_VAULT_SIGNOFF) --top-report $(CHECKS_TOP_SIGNOFF) \
	  --vault-limits signoff/kvc_vault.limits.toml --top-limits signoff/kvc_quadrant.limits.toml \
	  --vault-def $(CHECKS_VAULT_DEF) --top-def $(CHECKS_TOP_DEF) --report $(CHECKS_OUT)/ir.rpt

# PLACED LEVELS
# Flat timing with ideal clocks and estimated parasitics, SLVT share and floorplan figures of
# the placed databases, while the levels are not yet routed.
CHECKS_PLACED = $(CHECKS_OUT)/placed
checks_views = CORNER=SS PLATFORM_DIR=$(CHECKS_KIT) DEF=$(BUILD)/$(1)/placed.def VAULT_LEF=$(2) \
  SPEF_OUT=$(CHECKS_PLACED)/$(1).spef NETLIST_OUT=$(CHECKS_PLACED)/$(1).v \
  $(LAYOUT_TOOL) -threads $(THREADS) -exit checks/placed_views.tcl > $(CHECKS_PLACED)/$(1)_views.log 2>&1 \
  || (tail -5 $(CHECKS_PLACED)/$(1)_views.log; false)

checks-placed:
	mkdir -p $(CHECKS_PLACED)
	$(call checks_views,kvc_vault,)
	$(call checks_views,kvc_quadrant,$(CHECKS_VAULT_LEF))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k checks-timing checks-slvt checks-floorplan CHECKS_OUT=$(CHECKS_PLACED) \
	  CHECKS_CLOCK_TREE_BUILT=0 CHECKS_VAULT_NETLIST=$(CHECKS_PLACED)/kvc_vault.v \
	  CHECKS_VAULT_SPEF=$(CHECKS_PLACED)/kvc_vault.spef CHECKS_TOP_NETLIST=$(CHECKS_PLACED)/kvc_quadrant.v \
	  CHECKS_TOP_SPEF=$(CHECKS_PLACED)/kvc_quadrant.spef CHECKS_VAULT_DEF=$(BUILD)/kvc_vault/placed.def \
	  CHECKS_TOP_DEF=$(BUILD)/kvc_quadrant/placed.def

# BAD INPUTS
# Each case must fail, with the line that names its fault.
CHECKS_CASES = $(CHECKS_OUT)/cases
checks_case = if $(2) > $(CHECKS_CASES)/$(1).log 2>&1; then echo "FAIL case $(1) passed"; exit 1; fi
checks_expect = grep -m1 -F -- '$(2)' $(CHECKS_CASES)/$(1).log || { echo "FAIL case $(1) lacks '$(2)'"; exit 1; }

case_timing = PLATFORM_DIR=$(CHECKS_KIT) CORNER=SS MODE=func DESIGN=kvc_quadrant CLOCK_TREE_BUILT=1 \
  NETLIST=tests/cases/checks_timing/kvc_quadrant.v VAULT_NETLIST=tests/cases/checks_timing/kvc_vault.v \
  SDC=tests/cases/checks_timing/kvc_quadrant_func.sdc DRAM_UNCERTAINTY="$(checks_dram_uncertainty)" \
  $(CHECKS_CLOCK_TARGETS) REPORT=$(CHECKS_CASES)/$(1).rpt
case_vault = PLATFORM_DIR=$(CHECKS_KIT) CORNER=SS MODE=func DESIGN=kvc_vault CLOCK_TREE_BUILT=1 \
  NETLIST=tests/cases/checks_timing/kvc_vault.v SDC=tests/cases/checks_timing/kvc_vault_func.sdc \
  $(CHECKS_CLOCK_TARGETS) REPORT=$(CHECKS_CASES)/$(1).rpt
case_layout = tests/cases/checks_layout

checks-cases:
	mkdir -p $(CHECKS_CASES)
	$(call checks_case,timing,$(call case_timing,timing) SPEF=tests/cases/checks_timing/kvc_quadrant.spef \
	  VAULT_SPEF=tests/cases/checks_timing/kvc_vault.spef $(LAYOUT_TOOL) -exit checks/flat_timing.tcl)
	@$(call checks_expect,timing,FAIL kvc_quadrant func SS setup ck_dram_fwd0)
	$(call checks_case,timing_no_spef,$(call case_timing,timing_no_spef) SPEF=tests/cases/checks_timing/missing.spef \
	  VAULT_SPEF=tests/cases/checks_timing/kvc_vault.spef $(LAYOUT_TOOL) -exit checks/flat_timing.tcl)
	@$(call checks_expect,timing_no_spef,SPEF tests/cases/checks_timing/missing.spef cannot be read)
	$(call checks_case,link_crossing,PLATFORM_DIR=$(CHECKS_KIT) CORNER=SS MODE=func DESIGN=kvc_quadrant \
	  CLOCK_TREE_BUILT=0 NETLIST=tests/cases/checks_timing/link_crossing.v \
	  SDC=tests/cases/checks_timing/link_crossing_func.sdc SPEF=tests/cases/checks_timing/link_crossing.spef \
	  REPORT=$(CHECKS_CASES)/link_crossing.rpt $(LAYOUT_TOOL) -exit checks/flat_timing.tcl)
	@$(call checks_expect,link_crossing,crossing ck_link to ck_cfg at link_up_sync/D: timed as a synchronous path)
	$(call checks_case,clocks,$(call case_timing,clocks) SPEF=tests/cases/checks_timing/kvc_quadrant_slow_clock.spef \
	  VAULT_SPEF=tests/cases/checks_timing/kvc_vault_slow_clock.spef $(LAYOUT_TOOL) -exit checks/clock_tree.tcl)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS slew)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS insertion ck_core)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS insertion ck_dram)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS insertion u_vault0 ck_dram)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS skew kvc_quadrant ck_core)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS skew ck_core across levels)
	@$(call checks_expect,clocks,FAIL kvc_quadrant func SS skew ck_core-ck_dram0 crossing)
	$(call checks_case,clocks_no_dram,$(call case_timing,clocks_no_dram) \
	  NETLIST=tests/cases/checks_timing/kvc_quadrant_vault3_no_dram.v SPEF=tests/cases/checks_timing/kvc_quadrant.spef \
	  VAULT_SPEF=tests/cases/checks_timing/kvc_vault.spef $(LAYOUT_TOOL) -exit checks/clock_tree.tcl)
	@$(call checks_expect,clocks_no_dram,FAIL kvc_quadrant func SS insertion u_vault3 ck_dram: no register)
	@$(call checks_expect,clocks_no_dram,FAIL kvc_quadrant func SS no path crosses between ck_core and ck_dram3)
	$(call checks_case,clocks_vault,$(call case_vault,clocks_vault) SPEF=tests/cases/checks_timing/kvc_vault_slow_clock.spef \
	  $(LAYOUT_TOOL) -exit checks/clock_tree.tcl)
	@$(call checks_expect,clocks_vault,FAIL kvc_vault func SS skew ck_core-ck_dram crossing)
	@$(call checks_expect,clocks_vault,clock-path limit (100 ps))
	$(call checks_case,floorplan_vault,PLATFORM_DIR=$(CHECKS_KIT) LEVEL=kvc_vault DEF=$(case_layout)/kvc_vault.def \
	  START_UTILIZATION_PCT=$(CHECKS_START_UTILIZATION_PCT) REPORT=$(CHECKS_CASES)/floorplan_vault.rpt \
	  $(LAYOUT_TOOL) -exit checks/floorplan.tcl)
	@$(call checks_expect,floorplan_vault,FAIL kvc_vault starting utilization)
	$(call checks_case,floorplan_top,PLATFORM_DIR=$(CHECKS_KIT) LEVEL=kvc_quadrant DEF=$(case_layout)/kvc_quadrant.def \
	  VAULT_LEF=$(case_layout)/kvc_vault.lef CHANNEL_UM=$(CHECKS_CHANNEL_UM) KEEPOUT_UM=$(CHECKS_KEEPOUT_UM) \
	  REPORT=$(CHECKS_CASES)/floorplan_top.rpt $(LAYOUT_TOOL) -exit checks/floorplan.tcl)
	@$(call checks_expect,floorplan_top,FAIL kvc_quadrant widest channel among the vaults)
	@$(call checks_expect,floorplan_top,FAIL kvc_quadrant keep-out 50.00 x 60.00 um)
	@$(call checks_expect,floorplan_top,FAIL kvc_quadrant 1 instances in the keep-out)
	@$(call checks_expect,floorplan_top,FAIL kvc_quadrant 1 nets with wires on M1 to M7 in the keep-out)
	$(call checks_case,slvt,python3 checks/slvt_share.py --vault-def $(case_layout)/kvc_vault.def \
	  --top-def $(case_layout)/kvc_quadrant.def --lef $(CHECKS_LEFS) $(case_layout)/kvc_vault.lef \
	  --limit $(CHECKS_SLVT_PCT) --report $(CHECKS_CASES)/slvt.rpt)
	@$(call checks_expect,slvt,FAIL SLVT kvc_vault)
	$(call checks_case,ir,python3 checks/ir_sum.py --vault-report tests/cases/checks_ir/kvc_vault.json \
	  --top-report tests/cases/checks_ir/kvc_quadrant.json --vault-limits signoff/kvc_vault.limits.toml \
	  --top-limits signoff/kvc_quadrant.limits.toml --vault-def $(case_layout)/kvc_vault.def \
	  --top-def $(case_layout)/kvc_quadrant.def --report $(CHECKS_CASES)/ir.rpt)
	@$(call checks_expect,ir,FAIL IR VDD)
	$(call checks_case,ir_not_run,python3 checks/ir_sum.py --vault-report tests/cases/checks_ir/kvc_vault.json \
	  --top-report tests/cases/checks_ir/kvc_quadrant_without_ir.json --vault-limits signoff/kvc_vault.limits.toml \
	  --top-limits signoff/kvc_quadrant.limits.toml --vault-def $(case_layout)/kvc_vault.def \
	  --top-def $(case_layout)/kvc_quadrant.def --report $(CHECKS_CASES)/ir_not_run.rpt)
	@$(call checks_expect,ir_not_run,holds no ir check)
