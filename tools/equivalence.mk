# EQUIVALENCE
# Each level's last netlist against its RTL. The netlists are those of tests/tests.mk. At the top
# the partition is a black box compared at its pins, as are the SRAMs, and synthesis treats it so
# too. The hints are the inner stages and the notes on gated registers that the level's synthesis
# writes.
EQCHECK_BUILD := build/equivalence
EQCHECK_WALL_S ?= 1800
kvc_vault_eqcheck_clocks := ck_core
kvc_quadrant_eqcheck_clocks := ck_core ck_link ck_scan
kvc_vault_eqcheck_hints ?= $(BUILD)/kvc_vault/synth/hints
kvc_quadrant_eqcheck_hints ?= $(BUILD)/kvc_quadrant/synth/hints

# The checker takes a library clock gate for an enable only where no other gate stands ahead of
# it, so the partition is cut at the output of the divider's gate in both designs. ck_dram_cut
# then clocks all that the gate drove, and the gate's output is compared as a port.
kvc_vault_eqcheck_cuts := ck_dram_cut=u_clock.u_gate.u_icg/GCLK
kvc_quadrant_eqcheck_cuts :=

# $(1) level, $(2) netlist, $(3) folder, $(4) a case that changes one gate, or empty. A level's
# design file is its own unless LEVEL_eqcheck_design names a patched one.
define eqcheck
	python3 -B tools/eqcheck_run.py --top $(1) --design $(or $($(1)_eqcheck_design),designs/$(1).json) --netlist $(2) \
	  --libs $(SS_CELL_LIBS) $($(1)_macro_libs) --blackbox $($(1)_blackboxes) \
	  --clocks $($(1)_eqcheck_clocks) $(if $($(1)_eqcheck_cuts),--cuts $($(1)_eqcheck_cuts)) \
	  --hints $($(1)_eqcheck_hints) $(if $(4),--case $(4) --expect-difference) \
	  --wall $(EQCHECK_WALL_S) --threads $(THREADS) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) --out $(3)
endef

.PHONY: equivalence equivalence-kvc_vault equivalence-kvc_quadrant equivalence-bad-kvc_vault \
  equivalence-bad-kvc_quadrant equivalence-bad-first-kvc_quadrant equivalence-bad-cut-kvc_vault \
  equivalence-bad-row-act-kvc_vault
equivalence: equivalence-kvc_vault equivalence-kvc_quadrant

equivalence-kvc_vault: $(kvc_vault_netlist)
	$(call eqcheck,kvc_vault,$(kvc_vault_netlist),$(EQCHECK_BUILD)/kvc_vault,)

equivalence-kvc_quadrant: $(kvc_quadrant_netlist)
	$(call eqcheck,kvc_quadrant,$(kvc_quadrant_netlist),$(EQCHECK_BUILD)/kvc_quadrant,)

# BAD INPUT
# A copy of a level's netlist with one gate changed (tests/cases/eq_changed_gate.json). The checker
# must find the difference, so these targets fail where it proves the copy or ends with no answer.
equivalence-bad-kvc_vault: $(kvc_vault_netlist)
	$(call eqcheck,kvc_vault,$(kvc_vault_netlist),$(EQCHECK_BUILD)/changed_gate,tests/cases/eq_changed_gate.json)

# The partition's first case changes a bit of a precharge wait that only a programmed tRAS, tRTP
# or tWR far above reset reaches, and the checker ends with no answer on it, so that target fails
# and stays out of CI. These two cases change the bypass mux ahead of the cut (eq_changed_gate_cut)
# and the gate ahead of tsv_row_act's register (eq_changed_gate_row_act). They name the gate by
# its instance, so that a netlist without it fails the target rather than change another gate.
equivalence-bad-cut-kvc_vault: $(kvc_vault_netlist)
	$(call eqcheck,kvc_vault,$(kvc_vault_netlist),$(EQCHECK_BUILD)/changed_gate_cut,tests/cases/eq_changed_gate_cut.json)

equivalence-bad-row-act-kvc_vault: $(kvc_vault_netlist)
	$(call eqcheck,kvc_vault,$(kvc_vault_netlist),$(EQCHECK_BUILD)/changed_gate_row_act,tests/cases/eq_changed_gate_row_act.json)

equivalence-bad-kvc_quadrant: $(kvc_quadrant_netlist)
	$(call eqcheck,kvc_quadrant,$(kvc_quadrant_netlist),$(EQCHECK_BUILD)/changed_gate_kvc_quadrant,tests/cases/eq_changed_gate.json)

# The top's first case ends with no answer on the release 1.1 netlist and stays out of CI
# (signoff/pending). This one changes the first AND2 of the netlist instead.
equivalence-bad-first-kvc_quadrant: $(kvc_quadrant_netlist)
	$(call eqcheck,kvc_quadrant,$(kvc_quadrant_netlist),$(EQCHECK_BUILD)/changed_gate_first_kvc_quadrant,tests/cases/eq_changed_gate_top.json)
