# BLACK-BOX VIEWS
# The LEF and Liberty views of the link PHY and the TSV array are written from the routed
# quadrant's pins and the specification's port budgets, and kept in blackbox/.
BLACKBOX_BUILD ?= build/blackbox
BLACKBOX_CORNERS ?= SS FF
BLACKBOX_MODES ?= func shift
STA ?= sta

.PHONY: blackbox-views checks-blackbox checks-blackbox-bad
checks-blackbox checks-blackbox-bad: $(call stamp,kvc_quadrant,views)
blackbox-views:
	python3 blackbox/write_views.py --quadrant-lef $(BUILD)/kvc_quadrant/kvc_quadrant.lef \
	  --vault-lef $(BUILD)/kvc_vault/kvc_vault.lef --kit $(KIT) --out blackbox

# JOIN
# The quadrant's timing view with the PHY and four arrays, one session for each corner and mode,
# $(1) corner, $(2) mode, $(3) array Liberty, $(4) report name
blackbox_join = CORNER=$(1) MODE=$(2) QUADRANT_LIB=$(BUILD)/kvc_quadrant/kvc_quadrant_$(1).lib \
  PHY_LIB=blackbox/link_phy_$(1).lib ARRAY_LIB=$(3) NETLIST=blackbox/kvc_quadrant_join.v \
  SDC=blackbox/join_$(2).sdc REPORT=$(BLACKBOX_BUILD)/$(4).rpt \
  $(STA) -no_splash -no_init -threads 1 -exit blackbox/join_timing.tcl > $(BLACKBOX_BUILD)/$(4).log 2>&1

# The views must keep within the port budgets of the quadrant's constraints, and the join must
# meet timing. Every corner and mode runs before the target fails. A log without a verdict fails.
blackbox_budgets = python3 blackbox/check_budgets.py --sdc constraints/kvc_quadrant_func.sdc \
  --phy $(1) --array $(2)

checks-blackbox:
	mkdir -p $(BLACKBOX_BUILD)
	@status=0; \
	$(call blackbox_budgets,$(foreach corner,$(BLACKBOX_CORNERS),blackbox/link_phy_$(corner).lib),$(foreach corner,$(BLACKBOX_CORNERS),blackbox/tsv_array_$(corner).lib)) || status=1; \
	for corner in $(BLACKBOX_CORNERS); do for mode in $(BLACKBOX_MODES); do \
	  $(call blackbox_join,$$corner,$$mode,blackbox/tsv_array_$$corner.lib,join_$${mode}_$$corner) || status=1; \
	  grep -hE '^(pass|FAIL|PASS|note) ' $(BLACKBOX_BUILD)/join_$${mode}_$$corner.log \
	    || { echo "FAIL join $$corner $$mode: no verdict in $(BLACKBOX_BUILD)/join_$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

# BAD INPUTS
# Each case must fail, with the line that names its fault.
blackbox_cases = tests/cases/blackbox_timing
blackbox_case = if $(2); then echo "FAIL case $(1) passed"; exit 1; fi
blackbox_expect = grep -m1 -F -- '$(2)' $(BLACKBOX_BUILD)/$(1).log || { echo "FAIL case $(1) lacks '$(2)'"; exit 1; }

checks-blackbox-bad:
	mkdir -p $(BLACKBOX_BUILD)
	sed 's/values ("720")/values ("800")/' blackbox/tsv_array_SS.lib > $(BLACKBOX_BUILD)/tsv_array_late_SS.lib
	! cmp -s blackbox/tsv_array_SS.lib $(BLACKBOX_BUILD)/tsv_array_late_SS.lib
	$(call blackbox_case,case_late_array,$(call blackbox_budgets,blackbox/link_phy_SS.lib,$(BLACKBOX_BUILD)/tsv_array_late_SS.lib) > $(BLACKBOX_BUILD)/case_late_array.log)
	@$(call blackbox_expect,case_late_array,FAIL $(BLACKBOX_BUILD)/tsv_array_late_SS.lib: latest clock-to-output 800 ps)
	$(call blackbox_case,case_slow_array,$(call blackbox_join,SS,func,$(blackbox_cases)/tsv_array_slow_SS.lib,case_slow_array))
	@$(call blackbox_expect,case_slow_array,FAIL join SS func setup tsv0 into quadrant)
	$(call blackbox_case,case_no_arcs,$(call blackbox_join,SS,func,$(blackbox_cases)/tsv_array_no_arcs_SS.lib,case_no_arcs))
	@$(call blackbox_expect,case_no_arcs,FAIL join SS func setup tsv0 into quadrant: no timed path)
	$(call blackbox_case,case_missing,$(call blackbox_join,SS,func,$(blackbox_cases)/missing.lib,case_missing))
	@$(call blackbox_expect,case_missing,ARRAY_LIB $(blackbox_cases)/missing.lib cannot be read)
