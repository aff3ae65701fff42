# MUTANT PROOFS
# CI runs mutant-proofs, mutant-proofs-cases and mutant-proofs-m10 (about five minutes).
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

# Quadrant mutant 15, in egress bank 1 only. The bank takes a parameter that selects the mutated
# compare, and the control inverts count bit 0 instead of bit 2.
q15_rtl := kvc_pkg.sv kvc_flit_queue.sv kvc_egress_arbiter.sv kvc_buffer_bank.sv kvc_sram_sp_256x128.sv
$(proofs_build)/q15/staged: $(call proof_inputs,q15,$(q15_rtl) kvc_egress_buffer.sv)
	$(call proof_stage,q15,$(q15_rtl))
	$(copy_unit) rtl/kvc_buffer_bank.sv $(@D)/bank_mut.sv --module bank_mut \
	  --patch $(proofs_source)/q15/pending_bit2.patch
	$(copy_unit) rtl/kvc_buffer_bank.sv $(@D)/bank_bit0.sv --module bank_mut \
	  --patch $(proofs_source)/q15/pending_bit0.patch
	$(copy_unit) rtl/kvc_egress_buffer.sv $(@D)/egress_ref.sv --module egress_ref
	$(copy_unit) rtl/kvc_egress_buffer.sv $(@D)/egress_mut.sv --module egress_mut \
	  --patch $(proofs_source)/q15/bank1_mutated.patch --instance u_bank=bank_mut
	touch $@

# Quadrant mutant 19: the write clock of the write-data macro inverted at the macro pin.
q19_rtl := models/fakeregfile_128x64.sv
$(proofs_build)/q19/staged: $(call proof_inputs,q19,$(q19_rtl) vault_rf_128x64.sv)
	$(call proof_stage,q19,$(q19_rtl))
	$(copy_unit) rtl/vault_rf_128x64.sv $(@D)/rf_ref.sv --module rf_ref
	$(copy_unit) rtl/vault_rf_128x64.sv $(@D)/rf_mut.sv --module rf_mut \
	  --patch $(proofs_source)/q19/write_clock_inverted.patch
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

.PHONY: mutant-proofs mutant-proofs-cases mutant-proofs-m10

# Mutants 92 and 102 of the partition and 7 of the quadrant change no output, facts A1 and A2
# hold, quadrant mutant 15 changes egress bank 1 only in the seven cycles after a reset, and
# mutant 19 only a read at the edge that writes the same word.
mutant-proofs: $(proofs_build)/m92/staged $(proofs_build)/m102/staged $(proofs_build)/a1/staged \
  $(proofs_build)/a2/staged $(proofs_build)/q7/staged $(proofs_build)/q15/staged $(proofs_build)/q19/staged
	status=0; \
	$(call proof_run,a1,prove,,PASS); \
	$(call proof_run,a2,prove,prove,PASS); \
	$(call proof_run,m102,prove,prove,PASS); \
	$(call proof_run,m92,prove,prove,PASS); \
	$(call proof_run,q7,prove,prove,PASS); \
	$(call proof_run,q15,prove,prove,PASS); \
	$(call proof_run,q19,prove,prove,PASS); \
	exit $$status

# BAD INPUTS
# Each control must fail: rret_ren compared too (on that assertion), issue_read stuck at 0,
# mutant 102 without fact A1 or without fact A2, fact A2 with an atomic write picked early or
# more reads than lines, the quadrant's FLIT index stopped at 3, egress count bit 0 inverted, and
# a read of the word written at the same edge.
mutant-proofs-cases: $(proofs_build)/m92/staged $(proofs_build)/m102/staged $(proofs_build)/a2/staged \
  $(proofs_build)/q7/staged $(proofs_build)/q15/staged $(proofs_build)/q19/staged
	status=0; \
	$(call proof_run,q7,stops_at_3,stops_at_3,FAIL); \
	$(call proof_run,m92,compare_rret_ren,compare_rret_ren,FAIL); \
	$(call proof_expect,m92,compare_rret_ren,response_miter.rret_ren_equal); \
	$(call proof_run,m92,issue_read_low,issue_read_low,FAIL); \
	$(call proof_run,m102,without_a1,without_a1,FAIL); \
	$(call proof_run,m102,without_a2,without_a2,FAIL); \
	$(call proof_run,a2,early_write,early_write,FAIL); \
	$(call proof_expect,a2,early_write,old_value_check.old_while_busy); \
	$(call proof_run,a2,without_line_bound,without_line_bound,FAIL); \
	$(call proof_expect,a2,without_line_bound,old_value_check.old_while_busy); \
	$(call proof_run,q15,count_bit0,count_bit0,FAIL); \
	$(call proof_expect,q15,count_bit0,egress_miter.bank1_settled); \
	$(call proof_run,q19,collision,collision,FAIL); \
	$(call proof_expect,q19,collision,write_clock_miter.rdata_equal); \
	exit $$status

# MUTANT 10
# Not equivalent: the bounded check must find the intake and its mutant apart within 16 cycles,
# and passes only when it does.
mutant-proofs-m10: $(proofs_build)/m10/staged
	status=0; \
	$(call proof_run,m10,bounded,,FAIL); \
	$(call proof_expect,m10,bounded,intake_miter.req_ready_equal); \
	exit $$status
