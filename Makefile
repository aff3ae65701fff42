# Every stage is keyed on a hash of the content of its inputs and of the stage before it, so a
# stage reruns exactly when something that it reads has changed, whatever the file dates.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD := build/flow
LEVELS := kvc_vault kvc_quadrant
STAGES := synth floorplan place cts route final eco views
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

include tools/tools.mk
include tools/checks.mk
include checks/checks.mk

KIT := $(FLOW_HOME)/platforms/asap7
REGISTER_FILE_LIBS := $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib
SRAM_LIBS := $(KIT)/lib/NLDM/fakeram_256x128.lib

# Inputs of the stages after placement that both levels share
CTS_COMMON := flow/common/pre_cts.tcl flow/common/post_cts.tcl tools/layout_settings.tcl
FINAL_COMMON := flow/common/final_report.tcl
ECO_COMMON := flow/common/eco.tcl
VIEWS_COMMON := flow/common/write_views.tcl flow/common/export.tcl

# PARTITION
kvc_vault_parameters :=
kvc_vault_ungated :=
kvc_vault_macro_libs := $(REGISTER_FILE_LIBS)
kvc_vault_blackboxes :=
kvc_vault_synth_inputs := $(call design_files,kvc_vault) tools/synth.tcl tools/tools.mk \
  constraints/kvc_vault_func.sdc
kvc_vault_floorplan_inputs := flow/kvc_vault/config.mk flow/kvc_vault/macros.tcl \
  flow/kvc_vault/pdn.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/export.tcl
kvc_vault_place_inputs := flow/kvc_vault/pins.tcl flow/common/scan_stitch.tcl flow/common/stitch_at_pins.tcl \
  flow/common/post_place.tcl flow/common/scan_enable_tree.tcl flow/common/port_registers.tcl flow/common/report_place.tcl \
  tools/layout_settings.tcl
kvc_vault_cts_inputs := flow/kvc_vault/cts.mk flow/kvc_vault/clock_tree.tcl \
  flow/kvc_vault/clock_finish.tcl $(CTS_COMMON)
kvc_vault_route_inputs := flow/common/route_repair.tcl
kvc_vault_final_inputs := $(FINAL_COMMON)
kvc_vault_eco_inputs := flow/kvc_vault/eco.mk flow/kvc_vault/eco_input_hold.tcl constraints/kvc_vault_shift.sdc \
  $(ECO_COMMON) $(FINAL_COMMON)
kvc_vault_views_inputs := $(VIEWS_COMMON)

# TOP
# The partition is a black box in synthesis, and the abstract of its routed layout in the top's.
kvc_quadrant_parameters :=
# Most registers of u_cfg are on ck_cfg behind the divider's clock gate of the RTL, and a second
# gate behind it leaves the equivalence proof undecided, so the unit keeps its enable multiplexers.
kvc_quadrant_ungated := u_cfg
kvc_quadrant_macro_libs := $(SRAM_LIBS) $(BUILD)/kvc_vault/kvc_vault_SS.lib
kvc_quadrant_blackboxes := kvc_vault
kvc_quadrant_synth_inputs := $(call design_files,kvc_quadrant) tools/synth.tcl tools/tools.mk \
  constraints/kvc_quadrant_func.sdc
kvc_quadrant_floorplan_inputs := flow/kvc_quadrant/config.mk flow/kvc_quadrant/macros.tcl \
  flow/kvc_quadrant/pdn.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/export.tcl
kvc_quadrant_layout_views := VAULT_LEF=$(abspath $(BUILD)/kvc_vault/kvc_vault.lef) \
  VAULT_LIB=$(abspath $(BUILD)/kvc_vault/kvc_vault_SS.lib) \
  VAULT_FAST_LIB=$(abspath $(BUILD)/kvc_vault/kvc_vault_FF.lib) \
  VAULT_GDS=$(abspath $(BUILD)/kvc_vault/final.gds)
kvc_quadrant_place_inputs := flow/kvc_quadrant/pins.tcl flow/common/scan_stitch.tcl \
  flow/common/post_place.tcl flow/common/port_registers.tcl flow/common/report_place.tcl \
  tools/layout_settings.tcl
kvc_quadrant_cts_inputs := flow/kvc_quadrant/cts.mk flow/kvc_quadrant/clock_tree.tcl \
  flow/kvc_quadrant/clock_common.tcl flow/kvc_quadrant/scan_enable.tcl \
  flow/kvc_quadrant/clock_balance.tcl $(CTS_COMMON)
kvc_quadrant_route_inputs := flow/kvc_quadrant/route.mk flow/kvc_quadrant/global_route.tcl
kvc_quadrant_final_inputs := flow/kvc_quadrant/final.mk flow/kvc_quadrant/final_layers.tcl \
  flow/kvc_quadrant/final_power.tcl flow/kvc_quadrant/bumps.tcl $(FINAL_COMMON)
kvc_quadrant_eco_inputs := flow/kvc_quadrant/eco.mk constraints/kvc_quadrant_shift.sdc $(ECO_COMMON) $(FINAL_COMMON)
kvc_quadrant_views_inputs := $(VIEWS_COMMON)

# STAGE KEYS
# Each key hashes a stage's own inputs with the key of the stage before it. The top's
# synthesis follows the partition's views, which it reads.
stage_key = $(shell (echo $(1) $(3); cat $(2) 2>/dev/null) | sha256sum | cut -c1-16)
define level_keys
$(1)_floorplan_key := $$(call stage_key,,$$($(1)_floorplan_inputs),$$($(1)_synth_key))
$(1)_place_key := $$(call stage_key,,$$($(1)_place_inputs),$$($(1)_floorplan_key))
$(1)_cts_key := $$(call stage_key,,$$($(1)_cts_inputs),$$($(1)_place_key))
$(1)_route_key := $$(call stage_key,,$$($(1)_route_inputs),$$($(1)_cts_key))
$(1)_final_key := $$(call stage_key,,$$($(1)_final_inputs),$$($(1)_route_key))
$(1)_eco_key := $$(call stage_key,,$$($(1)_eco_inputs),$$($(1)_final_key))
$(1)_views_key := $$(call stage_key,,$$($(1)_views_inputs),$$($(1)_eco_key))
endef
kvc_vault_synth_key := $(call stage_key,$(kvc_vault_parameters) $(kvc_vault_ungated),$(kvc_vault_synth_inputs),)
$(eval $(call level_keys,kvc_vault))
kvc_quadrant_synth_key := $(call stage_key,$(kvc_quadrant_parameters) $(kvc_quadrant_ungated),$(kvc_quadrant_synth_inputs),$(kvc_vault_views_key))
$(eval $(call level_keys,kvc_quadrant))

stamp = $(BUILD)/$(1)/stamps/$(2)-$($(1)_$(2)_key)
results = $(call orfs_results,$(1),$(BUILD)/$(1)/orfs,$(2))
reports = $(call orfs_reports,$(1),$(BUILD)/$(1)/orfs,$(2))

# STAGES
# A stage deletes its own results and those of the stages after it, so that a stage of the
# flow's make never finds an older file to go on from.
define level_rules
$(call stamp,$(1),synth): | $(2)
	rm -rf $(BUILD)/$(1)/stamps $(BUILD)/$(1)/synth $(BUILD)/$(1)/orfs $(BUILD)/$(1)/stage_times.txt
	$(call synthesize,$(1),$(BUILD)/$(1)/synth,$($(1)_macro_libs),$($(1)_parameters),$($(1)_blackboxes),,$($(1)_ungated))
	$(call synthesize,$(1),$(BUILD)/$(1)/synth/units,$($(1)_macro_libs),$($(1)_parameters),$($(1)_blackboxes),1,$($(1)_ungated))
	python3 flow/cell_counts.py $(BUILD)/$(1)/synth/units/reports/cells.txt > $(BUILD)/$(1)/synth/units.txt
	mkdir -p $(BUILD)/$(1)/stamps && touch $$@

$(call stamp,$(1),floorplan): | $(call stamp,$(1),synth)
	rm -rf $(BUILD)/$(1)/orfs $(foreach stage,$(wordlist 2,8,$(STAGES)),$(BUILD)/$(1)/stamps/$(stage)-*)
	$(call layout,$(1),$(BUILD)/$(1)/orfs,$(BUILD)/$(1)/synth/$(1).v,floorplan)
	$(call export_layout,$(call results,$(1))/2_floorplan.odb,$(BUILD)/$(1)/floorplan.def,)
	touch $$@

$(call stamp,$(1),place): | $(call stamp,$(1),floorplan)
	rm -rf $(foreach stage,$(wordlist 3,8,$(STAGES)),$(BUILD)/$(1)/stamps/$(stage)-*) \
	  $(call results,$(1))/[3-6]_* $(call results,$(1),eco)
	$(call layout,$(1),$(BUILD)/$(1)/orfs,$(BUILD)/$(1)/synth/$(1).v,place)
	$(call export_layout,$(call results,$(1))/3_place.odb,$(BUILD)/$(1)/placed.def,)
	$(call report_placed,$(1),$(BUILD)/$(1)/orfs,$(BUILD)/$(1)/placed.rpt)
	cat $(BUILD)/$(1)/placed.rpt
	touch $$@

$(call stamp,$(1),cts): | $(call stamp,$(1),place)
	rm -rf $(foreach stage,$(wordlist 4,8,$(STAGES)),$(BUILD)/$(1)/stamps/$(stage)-*) \
	  $(call results,$(1))/[4-6]_* $(call results,$(1),eco)
	$(call layout_stage,$(1),$(BUILD)/$(1)/orfs,cts,do-cts)
	touch $$@

$(call stamp,$(1),route): | $(call stamp,$(1),cts)
	rm -rf $(foreach stage,$(wordlist 5,8,$(STAGES)),$(BUILD)/$(1)/stamps/$(stage)-*) \
	  $(call results,$(1))/[5-6]_* $(call results,$(1),eco)
	$(call layout_stage,$(1),$(BUILD)/$(1)/orfs,global_route,do-5_1_grt)
	$(call layout_stage,$(1),$(BUILD)/$(1)/orfs,detailed_route,do-5_2_route)
	touch $$@

$(call stamp,$(1),final): | $(call stamp,$(1),route)
	rm -rf $(foreach stage,$(wordlist 6,8,$(STAGES)),$(BUILD)/$(1)/stamps/$(stage)-*) \
	  $(call results,$(1))/5_3_* $(call results,$(1))/5_route* $(call results,$(1))/6_* $(call results,$(1),eco)
	$(call layout_stage,$(1),$(BUILD)/$(1)/orfs,final,do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(call final_report,$(1),$(BUILD)/$(1)/orfs,base,$(BUILD)/$(1)/routed.rpt)
	cat $(BUILD)/$(1)/routed.rpt
	touch $$@

$(call stamp,$(1),eco): | $(call stamp,$(1),final)
	rm -rf $(BUILD)/$(1)/stamps/eco-* $(BUILD)/$(1)/stamps/views-* $(call results,$(1),eco) $(call reports,$(1),eco)
	$(call eco,$(1),$(BUILD)/$(1)/orfs)
	for kind in def gds v spef; do cp $(call results,$(1),eco)/6_final.$$$$kind $(BUILD)/$(1)/final.$$$$kind; done
	cp $(call results,$(1),eco)/6_1_fill.sdc $(BUILD)/$(1)/final.sdc
	$(call final_report,$(1),$(BUILD)/$(1)/orfs,eco,$(BUILD)/$(1)/final.rpt)
	cat $(BUILD)/$(1)/final.rpt
	touch $$@

$(call stamp,$(1),views): | $(call stamp,$(1),eco)
	rm -rf $(BUILD)/$(1)/stamps/views-*
	$(call write_views,$(1),$(BUILD)/$(1)/orfs,$(call results,$(1),eco)/6_final.odb,$(call results,$(1),eco)/6_final.spef)
	touch $$@

.PHONY: $(foreach stage,$(STAGES),$(stage)-$(1)) check-routed-$(1)
$(foreach stage,$(STAGES),$(eval $(stage)-$(1): $(call stamp,$(1),$(stage))))

check-routed-$(1): $(call stamp,$(1),eco)
	python3 flow/common/check_routed.py $(1) $(BUILD)/$(1)/final.rpt signoff/pending
endef

$(eval $(call level_rules,kvc_vault,))
$(eval $(call level_rules,kvc_quadrant,$(call stamp,kvc_vault,views)))

.PHONY: all ci check-floorplan check-routed check-routed-cases early pictures $(STAGES)
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
all: views

# CHECKS
early: place
	signoff run signoff/kvc_vault.toml --early $(BUILD)/kvc_vault/placed.def --out build/signoff/kvc_vault.early
	signoff run signoff/kvc_quadrant.toml --early $(BUILD)/kvc_quadrant/placed.def --out build/signoff/kvc_quadrant.early

check-floorplan: place
	$(call check_floorplan,kvc_vault)
	$(call check_floorplan,kvc_quadrant)

check-routed: $(foreach level,$(LEVELS),check-routed-$(level))

# The check must fail on each of these reports, which hold a router violation or a negative
# slack that the pending list of the case does not name.
check-routed-cases:
	for case in tests/cases/check_routed/*.rpt; do \
	  if python3 flow/common/check_routed.py kvc_vault $$case tests/cases/check_routed/pending; then \
	    echo "$$case passed the routed check"; exit 1; fi; \
	done

# LISTED BENCH MISSES
# One bench run by hand, outside the sign-off, with the kit's cell models for the clock wrappers:
# make bench-one LEVEL=kvc_vault TEST="+test=stream_refresh".
LEVEL ?= kvc_vault
TEST ?= +test=workload
.PHONY: bench-one
bench-one:
	bash tools/bench_run.sh $(LEVEL) "$(TEST)" build/bench_one/$(LEVEL)

# Steps that don't wait for each other run side by side, at most CI_JOBS at a time: the benches
# and the bad cases beside the partition's layout, each level's early run beside the stages
# after its placement, and the partition's coverage and mutants beside the top's layout. The
# top's coverage and mutants follow the partition's, because the two side by side with a layout
# ran the machine out of memory. Each sign-off run has a folder of its own. Each level's final
# netlist is proved equal to its RTL, and copies with one gate changed must fail. The first such
# copy of each level ends with no answer and stays out (signoff/pending).
CI_JOBS ?= 4
CI_SIGNOFF := build/signoff/ci
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps

.PHONY: ci-steps ci-bench ci-cases ci-floorplan ci-routed ci-equivalence-kvc_vault \
  $(foreach level,$(LEVELS),ci-early-$(level) ci-function-$(level))
ci-steps: ci-bench ci-cases views ci-floorplan ci-routed ci-equivalence-kvc_vault \
  $(foreach level,$(LEVELS),ci-early-$(level) ci-function-$(level))

ci-bench:
	signoff run signoff/kvc_vault.toml --only lock,design,bench --out $(CI_SIGNOFF)/kvc_vault.bench
	signoff run signoff/kvc_quadrant.toml --only lock,design,bench --out $(CI_SIGNOFF)/kvc_quadrant.bench

ci-cases:
	$(MAKE) --no-print-directory check-routed-cases
	$(MAKE) --no-print-directory checks-cases
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-cases mutant-proofs-m10
	$(MAKE) --no-print-directory simulations-models simulations-models-bad

# Phony targets take no pattern rule, so each level's early run is written out.
define ci_early
ci-early-$(1): $(call stamp,$(1),place)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def --out $(CI_SIGNOFF)/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call ci_early,$(level))))

ci-floorplan: $(foreach level,$(LEVELS),$(call stamp,$(level),place))
	$(call check_floorplan,kvc_vault)
	$(call check_floorplan,kvc_quadrant)

ci-routed: $(foreach level,$(LEVELS),$(call stamp,$(level),views))
	$(MAKE) --no-print-directory check-routed
	$(MAKE) --no-print-directory equivalence-kvc_quadrant
	$(MAKE) --no-print-directory equivalence-bad-first-kvc_quadrant
	$(MAKE) --no-print-directory checks-blackbox checks-blackbox-bad

ci-equivalence-kvc_vault: $(call stamp,kvc_vault,views)
	$(MAKE) --no-print-directory equivalence-kvc_vault
	$(MAKE) --no-print-directory equivalence-bad-cut-kvc_vault
	$(MAKE) --no-print-directory equivalence-bad-row-act-kvc_vault

ci-function-kvc_vault: $(call stamp,kvc_vault,views)
	signoff run signoff/kvc_vault.toml --only coverage,mutants --out $(CI_SIGNOFF)/kvc_vault.function -j 4

ci-function-kvc_quadrant: ci-function-kvc_vault
	signoff run signoff/kvc_quadrant.toml --only coverage,mutants --out $(CI_SIGNOFF)/kvc_quadrant.function -j 6

# SIGN-OFF
# Each level whole, then the own checks, the netlist simulations and the equivalence proofs.
# The partition's sign-off runs beside the top's layout, which needs a few gigabytes, but never
# beside the top's sign-off, since the two together would not fit in memory. Every step runs
# before the target fails, and each level's verdict is kept in a status file until the end.
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_JOBS_kvc_vault ?= 6
SIGNOFF_JOBS_kvc_quadrant ?= 8

.PHONY: signoff signoff-levels $(foreach level,$(LEVELS),signoff-whole-$(level))
signoff-whole-kvc_vault: $(call stamp,kvc_vault,views)
signoff-whole-kvc_quadrant: $(call stamp,kvc_quadrant,views) signoff-whole-kvc_vault
$(foreach level,$(LEVELS),signoff-whole-$(level)):
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run signoff/$(@:signoff-whole-%=%).toml --record -j $(SIGNOFF_JOBS_$(@:signoff-whole-%=%)) || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/$(@:signoff-whole-%=%)

signoff-levels: all signoff-whole-kvc_quadrant

signoff:
	rm -rf $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-levels || status=1; \
	for level in $(LEVELS); do \
	  level_status=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  echo "$$level sign-off exit status: $$level_status"; \
	  [ "$$level_status" = 0 ] || status=1; \
	done; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k simulations || status=1; \
	$(MAKE) -k equivalence || status=1; \
	exit $$status

include tests/tests.mk
include tools/equivalence.mk
include flow/handoff.mk
include blackbox/models.mk
include blackbox/blackbox.mk

# PICTURES
# The layout tool draws no pictures, so the open one draws each level placed and routed.
define picture
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/$(2).def PLATFORM_DIR=$(KIT) MACRO_LEFS="$($(1)_picture_lefs)" \
	  RESOLUTION=$($(1)_picture_resolution) HIDDEN_LAYERS="$($(1)_picture_hidden)" \
	  PICTURE=$(abspath $(BUILD))/$(1)/$(2).png \
	  openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/$(1)/$(2).png.log 2>&1
endef

kvc_vault_picture_lefs := $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef
kvc_vault_picture_resolution := 0.25
kvc_vault_picture_hidden := M5 V4
kvc_quadrant_picture_lefs := $(KIT)/lef/fakeram_256x128.lef $(BUILD)/kvc_vault/kvc_vault.lef
kvc_quadrant_picture_resolution := 0.5
kvc_quadrant_picture_hidden := M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8

.PHONY: $(foreach level,$(LEVELS),pictures-$(level))
pictures: $(foreach level,$(LEVELS),pictures-$(level))
$(foreach level,$(LEVELS),$(eval pictures-$(level): $(call stamp,$(level),eco)))
$(foreach level,$(LEVELS),pictures-$(level)):
	$(call picture,$(@:pictures-%=%),placed)
	$(call picture,$(@:pictures-%=%),final)
