The last two mutant survivors
=============================

After the fifth whole sign-off one mutant survived at each level: the partition's 10 and the
quadrant's 29. Neither is equivalent to the design, and each changed behaviour that the interface
specification left free. We added a rule to the interface specification for each, one that an
integrator can use, and a bench check written from it. The RTL and the draw are unchanged, and
both benches keep their twelve runs.

=======  =====  ==============================================  ===================================
Mutant   Level  Change                                          Answer
=======  =====  ==============================================  ===================================
10       vault  intake queue count, write pointer bit 0 at 1    ``test=regs``, intake depth rule
29       top    vault 3's ck_dram reset register read inverted  ``test=shift``, start-up on ck_scan
=======  =====  ==============================================  ===================================

Intake depth (10)
-----------------

The new rule (interface specification, section Request and response buses): while ``rsp_ready`` is
low, a vault that has ended its start-up and holds no request takes exactly 62 + floor(5 / L)
one-FLIT requests, where L is the response length in FLITs, and idle cycles between them do not
change the number. It follows from the sizes in the design plan: 56 window entries, one request
waiting in the intake for an entry, four intake FLITs, and the five response FLITs of the response
path, which frees an entry when it starts a response. The 32 read-return lines do not enter it,
because a read that finds none free waits in its entry. The bench measured 63 for 64-byte reads
and 64 for 16-byte reads, as derived.

A stall from a back-to-back stream does not show the mutant at either pointer parity: the mutant
delays ``req_ready`` by one cycle and then raises it again. It loses a FLIT only when the queue
holds three FLITs with nothing arriving and the write pointer is even. ``test=regs`` therefore
starts with four intake rounds, each drained afterwards: 64-byte reads back to back, 64-byte reads
with the last two offered after the vault has settled (126 FLITs after the reset, an even
pointer), 16-byte reads likewise (191 FLITs, an odd pointer), and 16-byte reads back to back.
The rounds come first because they count FLITs from the reset. The bench allows twelve runs, so
they join an existing run rather than a thirteenth.

Start-up on ck_scan (29)
------------------------

The new rule (interface specification, section Quadrant ports): in shift mode with ``scan_en``
low, after a core reset of at least 40 ck_scan cycles, each vault runs its start-up on ck_scan in
place of ck_dram, so that a tester can bring the DRAM to a known state at scan speed. The vault
precharges banks 0 to 15 in 16 consecutive ``tsvN_ck`` cycles after the wait W, with no command
before them, and the last precharge is sampled no later than the 129th rising ck_scan edge after
``rst_core_n`` rises. The bound adds the synchronizer and the reset pipelines (15 edges), W (96),
the 16 precharges, the command register and one edge for the asynchronous pin.

``test=shift`` now watches every vault's command pins at each rising ``tsvN_ck`` from the release
of its last reset. It leaves the first rise unjudged, because that samples what the TSV registers
held before the reset, which after a shift is whatever the chain left. Each vault precharged
bank 0 at ``tsvN_ck`` rise 106 and bank 15 at ck_scan edge 128. The mutant resets vault 3's
ck_dram logic at every other ck_scan edge, so its start-up never runs.

Results
-------

Each run was built from the sign-off's mutated design of the fifth whole sign-off with the new
bench, the mutant on and off:

=======  ==============  ==================================================================  ============
Mutant   Run             With the mutant                                                     Without
=======  ==============  ==================================================================  ============
10       ``test=regs``   64-byte reads, last after a pause: the vault took 62 requests with  BENCH PASS
                         rsp_ready low, expected 63
29       ``test=shift``  shift mode start-up: vault 3 precharged 0 of its 16 banks within    BENCH PASS
                         129 ck_scan cycles of the reset's end
=======  ==============  ==================================================================  ============

* Every run of both benches passes on the RTL, and prints the same summary lines as before, the
  stream figure of 10.00 GB/s included. The twelve vault runs took 5 s of wall time, four at a
  time, and ``test=regs`` 0.71 s of CPU time, of which the intake rounds alone take 0.23 to
  0.33 s. ``test=shift`` grew by 0.13 s of wall time.
* Across the quadrant's whole draw, the shift run now fails on mutants 2, 26 and 29, where it
  failed on 2 and 26 before.
* The extended shift run passes on the top's routed netlist from all ones and from three random
  starts (128 ck_scan edges in all four vaults), with the vaults as RTL.
* A bench copy that expects one request more fails on the RTL (63 taken, 64 expected), and a copy
  without the even-pointer round passes with mutant 10, which shows that only that round catches
  it.

The sign-off's own mutant check ran on the new benches in the release run (run record Release
1.0) and caught both, with the same draw::

    10,all,caught,test=regs,"rtl/vault_fifo.sv:46: u_intake.u_flit_queue.write_ptr[0] stuck at 1 ..."
    29,all,caught,test=shift,rtl/vault_clock.sv:26: u_vault3.u_clock.dram_rst_n inverted

=========================  =====================  =====================
Mutants caught             Fifth whole sign-off   Release 1.0
=========================  =====================  =====================
vault, all modules         29 of 30               30 of 30
vault, control logic       18 of 20               18 of 20
top, all modules           26 of 30               27 of 30
top, control logic         20 of 20               20 of 20
=========================  =====================  =====================

Not run or unchecked
--------------------

* The bench's earliest allowed precharge (rise 98) is looser than the one measured (106).
* In shift mode the DRAM models stay inactive, so the timing rules of the start-up are not
  checked there, only its order and its bound.
* The unjudged first ``tsvN_ck`` rise rests on reasoning: no run showed a stale command there.
* The intake rounds rely on starting right after the reset, since the pointer parity is counted
  from it.
* The netlist run of the shift check had RTL vaults in the top's netlist. The vault's netlist in
  shift mode is run by the vault's own bench only.
