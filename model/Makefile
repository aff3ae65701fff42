BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
CFLAGS := -O2 -mcx16

MODELS := vault_pipeline link_messages

# The pipeline model restarts after each finished run, so a state that can
# only stay where it is counts as a deadlock. The link model checks progress
# with its liveness property instead, because resets keep it moving.
vault_pipeline_FLAGS :=
link_messages_FLAGS := --deadlock-detection off

vault_pipeline_SWITCHES := INSERT_SKIPS_GONE INSERT_SEES_PICK HAND_OVER_DEP FREE_AFTER_LAST_READ \
                           RESERVE_DRAM_RETURN ATOMIC_FORWARD_WAITS
link_messages_SWITCHES := FORGET_HANDED_CREDITS FLUSH_ON_RESTART DRAIN_BEFORE_READY PARTNER_ENDS_REQUESTS

.PHONY: model model-broken
.SECONDARY:

model: $(addprefix run-,$(MODELS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

run-%: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { grep -m1 -E 'Assertion failed|invariant .* failed|liveness property|deadlock|error' $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "FAIL $*"; exit 1; }
	@echo "PASS $*: $$(grep 'states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# Each rule switch turned off must give a counterexample.
model-broken: | $(BUILD)
	@for model in $(MODELS); do \
	  case $$model in \
	    vault_pipeline) switches="$(vault_pipeline_SWITCHES)"; flags="$(vault_pipeline_FLAGS)";; \
	    link_messages) switches="$(link_messages_SWITCHES)"; flags="$(link_messages_FLAGS)";; \
	  esac; \
	  for switch in $$switches; do \
	    variant=$(BUILD)/$${model}_$$switch; \
	    sed "s/^\(  $$switch: \)true;/\1false;/" $$model.m > $$variant.m; \
	    rumur --threads $(THREADS) $$flags --output $$variant.c $$variant.m || exit 1; \
	    $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	    if timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; then \
	      echo "FAIL $$model without $$switch: no counterexample"; exit 1; \
	    fi; \
	    echo "FAILS AS EXPECTED $$model without $$switch: $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property|deadlock' $$variant.log | sed 's/^[[:space:]]*//')"; \
	  done; \
	done
