# NETLISTS
# The netlist checks read the last netlist of each level's flow: the routed one (final.v of the
# eco stage), or with NETLIST_FROM=place one written from the placed database, for a level that
# does not route yet. A netlist can also be named directly, as kvc_vault_netlist=FILE.
TESTS_BUILD := build/tests
NETLIST_FROM ?= final

ifeq ($(NETLIST_FROM),place)
kvc_vault_netlist ?= $(TESTS_BUILD)/netlists/kvc_vault.v
kvc_quadrant_netlist ?= $(TESTS_BUILD)/netlists/kvc_quadrant.v

define netlist_rule
$(TESTS_BUILD)/netlists/$(1).v: $(call orfs_results,$(1),$(BUILD)/$(1)/orfs)/3_place.odb
	mkdir -p $$(@D)
	DATABASE=$$< NETLIST=$$(abspath $$@) $(LAYOUT_TOOL) -exit tests/scan_shift/write_netlist.tcl > $$@.log 2>&1 \
	  || (tail -20 $$@.log; false)
endef
else
kvc_vault_netlist ?= $(BUILD)/kvc_vault/final.v
kvc_quadrant_netlist ?= $(BUILD)/kvc_quadrant/final.v

define netlist_rule
$(BUILD)/$(1)/final.v: | $(call stamp,$(1),eco)
endef
endif
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

# RTL SIMULATIONS
.PHONY: divider-phase four-state-rtl
divider-phase:
	DIVIDER_BUILD=$(TESTS_BUILD)/divider_phase tests/divider_phase.sh

four-state-rtl:
	FOUR_STATE_BUILD=$(TESTS_BUILD)/four_state_rtl tests/four_state/run.sh

# NETLIST SIMULATIONS
# The top runs with the partition's netlist in each vault.
.PHONY: four-state-netlist scan-shift scan-shift-kvc_vault scan-shift-kvc_quadrant
four-state-netlist: $(kvc_vault_netlist) $(kvc_quadrant_netlist)
	FOUR_STATE_BUILD=$(TESTS_BUILD)/four_state_netlist tests/four_state/run_netlist.sh kvc_vault $(kvc_vault_netlist)
	FOUR_STATE_BUILD=$(TESTS_BUILD)/four_state_netlist tests/four_state/run_netlist.sh kvc_quadrant \
	  $(kvc_quadrant_netlist) $(kvc_vault_netlist)

scan-shift: scan-shift-kvc_vault scan-shift-kvc_quadrant

scan-shift-kvc_vault: $(kvc_vault_netlist)
	SCAN_BUILD=$(TESTS_BUILD)/scan_shift tests/scan_shift/run.sh kvc_vault $(kvc_vault_netlist)

scan-shift-kvc_quadrant: $(kvc_quadrant_netlist) $(kvc_vault_netlist)
	SCAN_BUILD=$(TESTS_BUILD)/scan_shift tests/scan_shift/run.sh kvc_quadrant $(kvc_quadrant_netlist) \
	  $(kvc_vault_netlist)

# BAD INPUT
# The check runs on a copy of the partition's netlist with one scan input opened
# (tests/cases/scan_broken_link.json), and must fail.
.PHONY: scan-shift-broken-link
scan-shift-broken-link: $(kvc_vault_netlist)
	SCAN_BUILD=$(TESTS_BUILD)/scan_shift_broken SCAN_BREAK=tests/cases/scan_broken_link.json \
	  tests/scan_shift/run.sh kvc_vault $(kvc_vault_netlist)

.PHONY: simulations
simulations: divider-phase four-state-rtl four-state-netlist scan-shift simulations-models \
  simulations-models-bad

include tests/mutant_proofs/proofs.mk
