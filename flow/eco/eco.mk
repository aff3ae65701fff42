# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASE 1.0 LAYOUTS
# The frozen RTL, benches and models stay as they are, so that the stages above still build
# release 1.0. The patches in eco/ are applied to a copy in the build folder, the copy is
# synthesized, and the new logic is carried into the routed 1.0 databases by the stages below.
# Each stage is keyed on its inputs' content and on the key of the stage before it, as above.

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/t_faw/*.patch))
ECO_COPIED := rtl tb blackbox designs tools tests/blackbox_models tests/four_state tests/scan_shift
ECO_VARIANT := t_faw

eco_design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)_eco.json)
eco_stamp = $(ECO_BUILD)/$(1)/stamps/$(2)-$($(1)_eco_$(2)_key)
eco_results = $(abspath $(ECO_BUILD)/$(1)/orfs)/results/asap7/$(1)/$(ECO_VARIANT)
eco_reports = $(abspath $(ECO_BUILD)/$(1)/orfs)/reports/asap7/$(1)/$(ECO_VARIANT)

# SOURCES
eco_sources_key := $(call stage_key,,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),)
ECO_SOURCES_STAMP := $(ECO_BUILD)/stamps/sources-$(eco_sources_key)

$(ECO_SOURCES_STAMP):
	rm -rf $(ECO_SOURCES) $(ECO_BUILD)/stamps/sources-*
	mkdir -p $(ECO_SOURCES)/tests $(ECO_BUILD)/stamps
	cp -r rtl tb blackbox designs tools $(ECO_SOURCES)/
	cp -r tests/blackbox_models tests/four_state tests/scan_shift $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES_STAMP)

# PARTITION
# The functional patch reads the routed 1.0 netlist, the netlist synthesized from the frozen RTL
# and the one synthesized from the patched RTL, and writes the edits that the layout stage
# carries out. ck_core and ck_dram (tsv_ck in the synthesized netlist) are the root clocks.
# Synthesis follows the RTL and its patch alone, not the benches and scripts of the copy.
eco_rtl_key := $(call stage_key,,$(shell find rtl -type f | sort) eco/t_faw/rtl.patch,)
kvc_vault_eco_synth_key := $(call stage_key,,designs/kvc_vault_eco.json tools/synth.tcl tools/tools.mk \
  constraints/kvc_vault_func.sdc,$(eco_rtl_key))
kvc_vault_eco_patch_key := $(call stage_key,,flow/eco/functional_patch.py,$(kvc_vault_eco_synth_key)$(kvc_vault_views_key))
kvc_vault_eco_layout_key := $(call stage_key,,flow/eco/settings.mk flow/eco/functional_eco.tcl \
  $(kvc_vault_eco_inputs),$(kvc_vault_eco_patch_key))
kvc_vault_eco_views_key := $(call stage_key,,$(VIEWS_COMMON),$(kvc_vault_eco_layout_key))

ECO_ROOT_CLOCKS := --clock ck_core=ck_core --clock tsv_ck=ck_dram

# The layout stage's settings are keyed with it. This file's rules are not, like the Makefile's.
include flow/eco/settings.mk


# The layout macros name the level's build folder through BUILD, which the ECO's stages point
# at their own folder.
$(call eco_stamp,kvc_vault,synth) $(call eco_stamp,kvc_vault,patch) $(call eco_stamp,kvc_vault,layout) \
  $(call eco_stamp,kvc_vault,views): BUILD := $(ECO_BUILD)

# Synthesis reads the patched copy, which the ECO's design files name.
$(call eco_stamp,kvc_vault,synth): design_files = $(call eco_design_files,$(1))

$(call eco_stamp,kvc_vault,synth): | $(ECO_SOURCES_STAMP)
	rm -rf $(ECO_BUILD)/kvc_vault
	mkdir -p $(ECO_BUILD)/kvc_vault
	$(call synthesize,kvc_vault,$(ECO_BUILD)/kvc_vault/synth,$(kvc_vault_macro_libs))
	mkdir -p $(ECO_BUILD)/kvc_vault/stamps && touch $@

$(call eco_stamp,kvc_vault,patch): | $(call eco_stamp,kvc_vault,synth) $(call stamp,kvc_vault,views)
	rm -rf $(ECO_BUILD)/kvc_vault/stamps/patch-* $(ECO_BUILD)/kvc_vault/stamps/layout-* $(ECO_BUILD)/kvc_vault/stamps/views-*
	python3 flow/eco/functional_patch.py --routed build/flow/kvc_vault/final.v \
	  --frozen build/flow/kvc_vault/synth/kvc_vault.v --patched $(ECO_BUILD)/kvc_vault/synth/kvc_vault.v \
	  --liberty $(SS_CELL_LIBS) $(REGISTER_FILE_LIBS) $(ECO_ROOT_CLOCKS) --prefix eco_faw \
	  --out $(ECO_BUILD)/kvc_vault/patch.tcl | tee $(ECO_BUILD)/kvc_vault/patch.log
	touch $@

$(call eco_stamp,kvc_vault,layout): | $(call eco_stamp,kvc_vault,patch)
	rm -rf $(ECO_BUILD)/kvc_vault/orfs $(ECO_BUILD)/kvc_vault/stamps/layout-* $(ECO_BUILD)/kvc_vault/stamps/views-*
	mkdir -p $(call eco_results,kvc_vault) $(call eco_reports,kvc_vault)
	$(call layout_stage,kvc_vault,$(ECO_BUILD)/kvc_vault/orfs,functional,run FLOW_VARIANT=$(ECO_VARIANT) \
	  RUN_SCRIPT=$(abspath flow/eco/functional_eco.tcl) \
	  ECO_DATABASE=$(abspath build/flow/kvc_vault/orfs)/results/asap7/kvc_vault/eco/6_final.odb \
	  ECO_SDC=$(abspath constraints/kvc_vault_func.sdc) ECO_PATCH=$(abspath $(ECO_BUILD)/kvc_vault/patch.tcl) \
	  ECO_BIN_DENSITY=$(ECO_BIN_DENSITY) ECO_BIN_ADDED=$(ECO_BIN_ADDED) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	$(call layout_stage,kvc_vault,$(ECO_BUILD)/kvc_vault/orfs,eco,run FLOW_VARIANT=$(ECO_VARIANT) \
	  RUN_SCRIPT=$(abspath flow/common/eco.tcl) ECO_DATABASE=$(call eco_results,kvc_vault)/5_eco_functional.odb \
	  ECO_DRC=$(call eco_reports,kvc_vault)/5_route_drc.rpt ECO_SDC=$(abspath constraints/kvc_vault_func.sdc))
	$(call layout_stage,kvc_vault,$(ECO_BUILD)/kvc_vault/orfs,eco_final,FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds)
	for kind in def gds v spef; do cp $(call eco_results,kvc_vault)/6_final.$$kind $(ECO_BUILD)/kvc_vault/final.$$kind; done
	cp $(call eco_results,kvc_vault)/6_1_fill.sdc $(ECO_BUILD)/kvc_vault/final.sdc
	$(call final_report,kvc_vault,$(ECO_BUILD)/kvc_vault/orfs,$(ECO_VARIANT),$(ECO_BUILD)/kvc_vault/final.rpt)
	cat $(ECO_BUILD)/kvc_vault/final.rpt
	touch $@

$(call eco_stamp,kvc_vault,views): | $(call eco_stamp,kvc_vault,layout)
	rm -rf $(ECO_BUILD)/kvc_vault/stamps/views-*
	$(call write_views,kvc_vault,$(ECO_BUILD)/kvc_vault/orfs,$(call eco_results,kvc_vault)/6_final.odb,$(call eco_results,kvc_vault)/6_final.spef)
	touch $@

.PHONY: eco-synth-kvc_vault eco-kvc_vault eco-views-kvc_vault
eco-synth-kvc_vault: $(call eco_stamp,kvc_vault,synth)
eco-kvc_vault: $(call eco_stamp,kvc_vault,layout)
eco-views-kvc_vault: $(call eco_stamp,kvc_vault,views)

# TOP
# The top keeps its routed 1.0 layout and takes the partition's new views: its filled database
# is reported again with them and merged with the new partition GDS. Its timing is then judged
# by the routed check below, and the layout changes only if that fails.
kvc_quadrant_eco_layout_key := $(call stage_key,,$(FINAL_COMMON) $(kvc_quadrant_final_inputs),$(kvc_vault_eco_views_key)$(kvc_quadrant_views_key))
kvc_quadrant_eco_views_key := $(call stage_key,,$(VIEWS_COMMON),$(kvc_quadrant_eco_layout_key))

eco_vault_views := VAULT_LEF=$(abspath $(ECO_BUILD)/kvc_vault/kvc_vault.lef) \
  VAULT_LIB=$(abspath $(ECO_BUILD)/kvc_vault/kvc_vault_SS.lib) \
  VAULT_FAST_LIB=$(abspath $(ECO_BUILD)/kvc_vault/kvc_vault_FF.lib) \
  VAULT_GDS=$(abspath $(ECO_BUILD)/kvc_vault/final.gds)

$(call eco_stamp,kvc_quadrant,layout) $(call eco_stamp,kvc_quadrant,views): BUILD := $(ECO_BUILD)
$(call eco_stamp,kvc_quadrant,layout) $(call eco_stamp,kvc_quadrant,views): kvc_quadrant_layout_views = $(eco_vault_views)

$(call eco_stamp,kvc_quadrant,layout): | $(call eco_stamp,kvc_vault,views) $(call stamp,kvc_quadrant,views)
	rm -rf $(ECO_BUILD)/kvc_quadrant
	mkdir -p $(call eco_results,kvc_quadrant) $(call eco_reports,kvc_quadrant) $(ECO_BUILD)/kvc_quadrant/stamps
	cp build/flow/kvc_quadrant/orfs/results/asap7/kvc_quadrant/eco/6_1_fill.odb \
	  build/flow/kvc_quadrant/orfs/results/asap7/kvc_quadrant/eco/6_1_fill.sdc $(call eco_results,kvc_quadrant)/
	cp build/flow/kvc_quadrant/orfs/reports/asap7/kvc_quadrant/eco/5_route_drc.rpt $(call eco_reports,kvc_quadrant)/
	$(call layout_stage,kvc_quadrant,$(ECO_BUILD)/kvc_quadrant/orfs,eco_final,FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds)
	for kind in def gds v spef; do cp $(call eco_results,kvc_quadrant)/6_final.$$kind $(ECO_BUILD)/kvc_quadrant/final.$$kind; done
	cp $(call eco_results,kvc_quadrant)/6_1_fill.sdc $(ECO_BUILD)/kvc_quadrant/final.sdc
	$(call final_report,kvc_quadrant,$(ECO_BUILD)/kvc_quadrant/orfs,$(ECO_VARIANT),$(ECO_BUILD)/kvc_quadrant/final.rpt)
	cat $(ECO_BUILD)/kvc_quadrant/final.rpt
	touch $@

$(call eco_stamp,kvc_quadrant,views): | $(call eco_stamp,kvc_quadrant,layout)
	rm -rf $(ECO_BUILD)/kvc_quadrant/stamps/views-*
	$(call write_views,kvc_quadrant,$(ECO_BUILD)/kvc_quadrant/orfs,$(call eco_results,kvc_quadrant)/6_final.odb,$(call eco_results,kvc_quadrant)/6_final.spef)
	touch $@

.PHONY: eco-kvc_quadrant eco-views-kvc_quadrant eco eco-check-routed
eco-kvc_quadrant: $(call eco_stamp,kvc_quadrant,layout)
eco-views-kvc_quadrant: $(call eco_stamp,kvc_quadrant,views)
eco: eco-views-kvc_vault eco-views-kvc_quadrant

# Router violations and negative slack of the ECO'd levels, against the pending list.
eco-check-routed: eco
	python3 flow/common/check_routed.py kvc_vault-eco $(ECO_BUILD)/kvc_vault/final.rpt signoff/pending
	python3 flow/common/check_routed.py kvc_quadrant-eco $(ECO_BUILD)/kvc_quadrant/final.rpt signoff/pending

# BLACK-BOX MODELS
# The quadrant's directed run with the link PHY and TSV array models, and its bad copies, on the
# patched sources.
.PHONY: eco-simulations-models eco-simulations-models-bad
eco-simulations-models: $(ECO_SOURCES_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f blackbox/models.mk simulations-models \
	  TESTS_BUILD=$(abspath $(ECO_BUILD)/tests)

eco-simulations-models-bad: $(ECO_SOURCES_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f blackbox/models.mk simulations-models-bad \
	  TESTS_BUILD=$(abspath $(ECO_BUILD)/tests)

# EQUIVALENCE
# Each ECO'd netlist against the patched RTL, with the hints of the patched synthesis. A copy of
# the partition with one gate of the new logic changed must fail.
eco_equivalence_targets := eco-equivalence-kvc_vault eco-equivalence-bad-kvc_vault eco-equivalence-kvc_quadrant
$(eco_equivalence_targets): kvc_vault_eqcheck_design = designs/kvc_vault_eco.json
$(eco_equivalence_targets): kvc_quadrant_eqcheck_design = designs/kvc_quadrant_eco.json
$(eco_equivalence_targets): kvc_vault_eqcheck_hints = $(ECO_BUILD)/kvc_vault/synth/hints
.PHONY: eco-equivalence $(eco_equivalence_targets)
eco-equivalence: $(eco_equivalence_targets)

eco-equivalence-kvc_vault: $(call eco_stamp,kvc_vault,layout)
	$(call eqcheck,kvc_vault,$(ECO_BUILD)/kvc_vault/final.v,$(EQCHECK_BUILD)/eco_kvc_vault,)

eco-equivalence-bad-kvc_vault: $(call eco_stamp,kvc_vault,layout)
	$(call eqcheck,kvc_vault,$(ECO_BUILD)/kvc_vault/final.v,$(EQCHECK_BUILD)/eco_changed_gate,tests/cases/eq_changed_gate_faw.json)

eco-equivalence-kvc_quadrant: $(call eco_stamp,kvc_quadrant,layout)
	$(call eqcheck,kvc_quadrant,$(ECO_BUILD)/kvc_quadrant/final.v,$(EQCHECK_BUILD)/eco_kvc_quadrant,)

# OWN CHECKS
# The checks of checks/checks.mk on the ECO'd final files. The partition's floorplan is release
# 1.0's, which the ECO keeps. The black-box join reads the ECO'd top's views; its stamp is taken
# as current, since the join has its own prerequisite on the 1.0 stage.
ECO_CHECKS_FILES := CHECKS_OUT=$(ECO_BUILD)/checks \
  CHECKS_VAULT_NETLIST=$(ECO_BUILD)/kvc_vault/final.v CHECKS_VAULT_SPEF=$(ECO_BUILD)/kvc_vault/final.spef \
  CHECKS_VAULT_DEF=$(ECO_BUILD)/kvc_vault/final.def CHECKS_VAULT_FLOORPLAN=build/flow/kvc_vault/floorplan.def \
  CHECKS_VAULT_LEF=$(ECO_BUILD)/kvc_vault/kvc_vault.lef CHECKS_TOP_NETLIST=$(ECO_BUILD)/kvc_quadrant/final.v \
  CHECKS_TOP_SPEF=$(ECO_BUILD)/kvc_quadrant/final.spef CHECKS_TOP_DEF=$(ECO_BUILD)/kvc_quadrant/final.def \
  CHECKS_VAULT_SIGNOFF=build/signoff/kvc_vault-eco/report.json \
  CHECKS_TOP_SIGNOFF=build/signoff/kvc_quadrant-eco/report.json

.PHONY: eco-checks
eco-checks: $(call eco_stamp,kvc_quadrant,views)
	status=0; \
	$(MAKE) --no-print-directory -k checks-timing checks-clocks checks-slvt checks-floorplan checks-ir \
	  $(ECO_CHECKS_FILES) || status=1; \
	$(MAKE) --no-print-directory -k checks-blackbox checks-blackbox-bad BUILD=$(ECO_BUILD) \
	  BLACKBOX_BUILD=$(ECO_BUILD)/blackbox -o $(ECO_BUILD)/kvc_quadrant/stamps/views-$(kvc_quadrant_views_key) \
	  || status=1; \
	exit $$status

# SIMULATIONS
# Four-state and scan shift on the ECO'd netlists, the four-state RTL run on the patched copy, and
# the models' run. The divider phase run reads RTL that the patch leaves as it is.
.PHONY: eco-simulations eco-four-state-rtl
eco-four-state-rtl: $(ECO_SOURCES_STAMP)
	cd $(ECO_SOURCES) && FOUR_STATE_BUILD=$(abspath $(ECO_BUILD)/tests/four_state_rtl) tests/four_state/run.sh

eco-simulations: $(call eco_stamp,kvc_quadrant,layout) $(ECO_SOURCES_STAMP)
	status=0; \
	$(MAKE) --no-print-directory -k divider-phase four-state-netlist scan-shift TESTS_BUILD=$(ECO_BUILD)/tests \
	  kvc_vault_netlist=$(ECO_BUILD)/kvc_vault/final.v kvc_quadrant_netlist=$(ECO_BUILD)/kvc_quadrant/final.v \
	  || status=1; \
	$(MAKE) --no-print-directory -k eco-four-state-rtl eco-simulations-models eco-simulations-models-bad || status=1; \
	exit $$status

# SIGN-OFF OF RELEASE 1.1
# Release 1.0's levels are built first, since the ECO starts from them, and are not signed off
# here (make signoff-1.0 does that). The ECO'd partition is signed off beside the top's ECO, then
# the ECO'd top, then the own checks, simulations and equivalence proofs on the ECO'd files.
ECO_LEVELS := kvc_vault-eco kvc_quadrant-eco
.PHONY: signoff eco-signoff-levels eco-signoff-kvc_vault eco-signoff-kvc_quadrant
eco-signoff-kvc_vault: $(call eco_stamp,kvc_vault,views)
	mkdir -p $(SIGNOFF_STATUS)
	status=0; signoff run signoff/kvc_vault_eco.toml --record -j $(SIGNOFF_JOBS_kvc_vault) || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/kvc_vault-eco

eco-signoff-kvc_quadrant: $(call eco_stamp,kvc_quadrant,views) eco-signoff-kvc_vault
	mkdir -p $(SIGNOFF_STATUS)
	status=0; signoff run signoff/kvc_quadrant_eco.toml --record -j $(SIGNOFF_JOBS_kvc_quadrant) || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/kvc_quadrant-eco

eco-signoff-levels: eco-signoff-kvc_quadrant

signoff:
	rm -rf $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory -j 2 eco-signoff-levels || status=1; \
	for level in $(ECO_LEVELS); do \
	  level_status=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  echo "$$level sign-off exit status: $$level_status"; \
	  [ "$$level_status" = 0 ] || status=1; \
	done; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k eco-simulations || status=1; \
	$(MAKE) -k eco-equivalence || status=1; \
	exit $$status

# CI
# The ECO stages on the 1.0 layouts with their routed check and equivalence proofs, and the
# patched benches and models beside them.
.PHONY: ci-eco ci-eco-bench
ci-eco: $(call eco_stamp,kvc_quadrant,views)
	$(MAKE) --no-print-directory eco-check-routed
	$(MAKE) --no-print-directory eco-equivalence

ci-eco-bench: $(ECO_SOURCES_STAMP)
	signoff run signoff/kvc_vault_eco.toml --only lock,design,bench --out $(CI_SIGNOFF)/kvc_vault_eco.bench
	signoff run signoff/kvc_quadrant_eco.toml --only lock,design,bench --out $(CI_SIGNOFF)/kvc_quadrant_eco.bench
	$(MAKE) --no-print-directory eco-simulations-models eco-simulations-models-bad
