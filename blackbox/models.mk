# BLACK-BOX MODELS
# The quadrant runs against the link PHY model and one TSV array model per vault.
TESTS_BUILD ?= build/tests
MODELS_BUILD := $(TESTS_BUILD)/blackbox_models

.PHONY: simulations-models
simulations-models:
	MODELS_BUILD=$(MODELS_BUILD) tests/blackbox_models/run.sh

# BAD INPUTS
# Each run takes one changed copy through the override folder and must fail: arrays that return
# read data one cycle late, a vault that lets two activates come one cycle closer than T_RRD, a
# link transmitter that sends a second FLIT on a single credit, and arrays whose four-activate
# window is twice the vault's. A copy equal to its original fails the target, so a stale edit
# cannot pass unseen.
models_late_read_file := blackbox/tsv_array_model.sv
models_late_read_edit := s/parameter int    T_RL = 6/parameter int    T_RL = 7/
models_short_rrd_file := rtl/vault_bank_state.sv
models_short_rrd_edit := s/(rrd_wait <= WAIT_W\(.\)(1))/(rrd_wait <= WAIT_W\1(2))/
models_credit_file := rtl/kvc_link_tx.sv
models_credit_edit := s/ && (credits\[COUNT_W-1:1\] != .0)//
models_long_faw_file := blackbox/tsv_array_model.sv
models_long_faw_edit := s/parameter int    T_FAW = 20/parameter int    T_FAW = 40/
MODELS_BAD_CASES := late_read short_rrd credit long_faw

define models_bad_rule
.PHONY: simulations-models-bad-$(1)
simulations-models-bad-$(1):
	rm -rf $(MODELS_BUILD)/bad_$(1)
	mkdir -p $(MODELS_BUILD)/bad_$(1)/override
	sed -e '$$(models_$(1)_edit)' $$(models_$(1)_file) > $(MODELS_BUILD)/bad_$(1)/override/$$(notdir $$(models_$(1)_file))
	! cmp -s $$(models_$(1)_file) $(MODELS_BUILD)/bad_$(1)/override/$$(notdir $$(models_$(1)_file))
	! MODELS_BUILD=$(MODELS_BUILD)/bad_$(1) MODELS_OVERRIDE=$(MODELS_BUILD)/bad_$(1)/override \
	  tests/blackbox_models/run.sh
endef
$(foreach case,$(MODELS_BAD_CASES),$(eval $(call models_bad_rule,$(case))))

.PHONY: simulations-models-bad
simulations-models-bad: $(addprefix simulations-models-bad-,$(MODELS_BAD_CASES))
