# MUTANT PROOFS
# CI runs mutant-proofs, mutant-proofs-cases and mutant-proofs-m10 (about four minutes); the A2 attempt
# stays out, since it does not decide.
MUTANT_PROOFS_BUILD ?= build/mutant_proofs
proofs_source := tests/mutant_proofs
proofs_build = $(MUTANT_PROOFS_BUILD)
copy_unit := python3 $(proofs_source)/copy_unit.py

# STAGING
# Each proof runs in its own folder, with the RTL files that it reads, its miter and script, and
# the reference and mutated copies that the patches make from rtl/.
proof_stage = rm -rf $(@D); mkdir -p $(@D); \
  cp $(addprefix rtl/,$(2)) $(wildcard $(proofs_source)/$(1)/*.sv) $(proofs_source)/$(1)/$(1).sby $(@D)
proof_inputs = $(wildcard $(proofs_source)/$(1)/*) $(proofs_source)/copy_unit.py $(addprefix rtl/,$(2))

# Both copies of the response unit take the output register's clock gate as its enable, because
# the proof has a single clock.
m92_rtl := kvc_pkg.sv vault_fifo.sv
m92_patches := $(proofs_source)/m92/output_gate.patch
$(proofs_build)/m92/staged: $(call proof_inputs,m92,$(m92_rtl) vault_response.sv)
	$(call proof_stage,m92,$(m92_rtl))
	$(copy_unit) rtl/vault_response.sv $(@D)/response_ref.sv --module response_ref $(m92_patches:%=--patch %)
	$(copy_unit) rtl/vault_response.sv $(@D)/response_mut.sv --module response_mut \
	  $(m92_patches:%=--patch %) --patch $(proofs_source)/m92/issue_read_high.patch
	$(copy_unit) rtl/vault_response.sv $(@D)/response_low.sv --module response_mut \
	  $(m92_patches:%=--patch %) --patch $(proofs_source)/m92/issue_read_low.patch
	touch $@

m102_rtl := kvc_pkg.sv
$(proofs_build)/m102/staged: $(call proof_inputs,m102,$(m102_rtl) vault_atomic.sv)
	$(call proof_stage,m102,$(m102_rtl))
	$(copy_unit) rtl/vault_atomic.sv $(@D)/atomic_ref.sv --module atomic_ref
	$(copy_unit) rtl/vault_atomic.sv $(@D)/atomic_mut.sv --module atomic_mut \
	  --patch $(proofs_source)/m102/have_operand_high.patch
	touch $@

a1_rtl := kvc_pkg.sv vault_secded_encode.sv vault_write_path.sv
$(proofs_build)/a1/staged: $(call proof_inputs,a1,$(a1_rtl))
	$(call proof_stage,a1,$(a1_rtl))
	touch $@

a2_rtl := kvc_pkg.sv vault_fifo.sv vault_secded_decode.sv vault_read_path.sv vault_atomic.sv
$(proofs_build)/a2/staged: $(call proof_inputs,a2,$(a2_rtl))
	$(call proof_stage,a2,$(a2_rtl))
	touch $@

# Only the intake's FLIT queue takes the mutated queue, as in the mutant draw.
m10_rtl := kvc_pkg.sv vault_fifo.sv
$(proofs_build)/m10/staged: $(call proof_inputs,m10,$(m10_rtl) vault_intake.sv)
	$(call proof_stage,m10,$(m10_rtl))
	$(copy_unit) rtl/vault_fifo.sv $(@D)/fifo_mut.sv --module fifo_mut \
	  --patch $(proofs_source)/m10/count_write_bit0.patch
	$(copy_unit) rtl/vault_intake.sv $(@D)/intake_ref.sv --module intake_ref
	$(copy_unit) rtl/vault_intake.sv $(@D)/intake_mut.sv --module intake_mut --instance u_flit_queue=fifo_mut
	touch $@

# Quadrant mutant 7, in the intake of vault 0. The control stops the FLIT index at 3, which a
# five-FLIT packet reaches.
q7_rtl := kvc_pkg.sv vault_fifo.sv vault_intake.sv
$(proofs_build)/q7/staged: $(call proof_inputs,q7,$(q7_rtl))
	$(call proof_stage,q7,$(q7_rtl))
	$(copy_unit) rtl/vault_intake.sv $(@D)/vault_intake_mutant.sv --module vault_intake_mutant \
	  --patch $(proofs_source)/q7/flit_index_bit0.patch
	$(copy_unit) rtl/vault_intake.sv $(@D)/vault_intake_stop3.sv --module vault_intake_mutant \
	  --patch $(proofs_source)/q7/flit_index_stops_at_3.patch
	touch $@

# RUNS
# $(1) proof, $(2) run name, $(3) task of the script or empty, $(4) status that SBY must report.
# A crash, a time-out or an undecided proof leaves another status or none, and fails.
proof_run = (cd $(proofs_build)/$(1) && sby -f -d $(2) $(1).sby $(3) > $(2).log 2>&1) || true; \
  verdict=$$(cut -d' ' -f1 $(proofs_build)/$(1)/$(2)/status 2>/dev/null || true); \
  grep -hE 'summary: (Elapsed clock|  failed assertion)' $(proofs_build)/$(1)/$(2).log | sed 's/^/  /' || true; \
  if [ "$$verdict" = $(4) ]; then echo "pass $(1) $(2): $(4)"; \
  else echo "FAIL $(1) $(2): $${verdict:-no status}, expected $(4)"; status=1; fi

# $(1) proof, $(2) run name, $(3) assertion that the counterexample must break
proof_expect = grep -qF 'failed assertion $(3) ' $(proofs_build)/$(1)/$(2).log \
  || { echo "FAIL $(1) $(2): no counterexample on $(3)"; status=1; }

.PHONY: mutant-proofs mutant-proofs-cases mutant-proofs-m10 mutant-proofs-a2

# Mutants 92 and 102 of the partition and 7 of the quadrant change no output, and fact A1 holds
# on the write path.
mutant-proofs: $(proofs_build)/m92/staged $(proofs_build)/m102/staged $(proofs_build)/a1/staged \
  $(proofs_build)/q7/staged
	status=0; \
	$(call proof_run,a1,prove,,PASS); \
	$(call proof_run,m102,prove,prove,PASS); \
	$(call proof_run,m92,prove,prove,PASS); \
	$(call proof_run,q7,prove,prove,PASS); \
	exit $$status

# BAD INPUTS
# Each control must fail: rret_ren compared too (on that assertion), issue_read stuck at 0, and
# mutant 102 without fact A1 or without fact A2, and the quadrant's FLIT index stopped at 3.
mutant-proofs-cases: $(proofs_build)/m92/staged $(proofs_build)/m102/staged $(proofs_build)/q7/staged
	status=0; \
	$(call proof_run,q7,stops_at_3,stops_at_3,FAIL); \
	$(call proof_run,m92,compare_rret_ren,compare_rret_ren,FAIL); \
	$(call proof_expect,m92,compare_rret_ren,response_miter.rret_ren_equal); \
	$(call proof_run,m92,issue_read_low,issue_read_low,FAIL); \
	$(call proof_run,m102,without_a1,without_a1,FAIL); \
	$(call proof_run,m102,without_a2,without_a2,FAIL); \
	exit $$status

# MUTANT 10
# Not equivalent: the bounded check must find the intake and its mutant apart within 16 cycles,
# and passes only when it does.
mutant-proofs-m10: $(proofs_build)/m10/staged
	status=0; \
	$(call proof_run,m10,bounded,,FAIL); \
	$(call proof_expect,m10,bounded,intake_miter.req_ready_equal); \
	exit $$status

# FACT A2
# Kept to be repeated, not counted. It did not decide within 20 minutes, so this target fails at
# its 30-minute limit.
mutant-proofs-a2: $(proofs_build)/a2/staged
	status=0; \
	$(call proof_run,a2,prove,,PASS); \
	exit $$status
