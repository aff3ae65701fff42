Benches, models and own simulations on the first RTL
====================================================

The benches were written from the specification beside the RTL and first run against it late on
the first day. The sign-off command ran them (``--only lock,design,bench``) with its own build
options.

Vault bench, all twelve runs:

=====================================  ============================  =========================
Run                                    First result                  After the fixes
=====================================  ============================  =========================
workload                               pass, stream 10.00 GB/s       pass, 10.00 GB/s
random seed 1, forward, atomic, ecc,   pass                          pass
reset, refresh, starve, regs, errors
random seed 2 (random timing)          hang at core cycle 33,528     pass
reset from a random start state        stray response at cycle 366   pass
=====================================  ============================  =========================

* The hang came from the write path: an atomic write picked while a forward was still reading the
  write buffer took the issue slot of one forward beat, so the read never completed, or returned
  stale data when the lost beat was not the last. The atomic result now has its own register.
* The stray response was a bench fault: the bench took a response FLIT before the power-up reset
  had reached the vault's logic, which the specification leaves unjudged.
* Both benches first failed to build under the sign-off options (a simulator code generation fault
  with module functions kept out of line); those functions moved into bench packages.

Quadrant bench, nine runs:

=====================  ====================================  ====================================
Run                    First result                          Now
=====================  ====================================  ====================================
workload               pass, 7.73 GB/s                       pass, 9.99 GB/s (goal 10.0, open)
linkrate               rx 1.334, tx 1.184 FLITs per cycle    rx 2.000, tx 1.920 against 2 (open)
restart                1,022 credits held after a restart    pass
other six              pass                                  pass
=====================  ====================================  ====================================

The ingress path read about one FLIT per ck_core cycle, because the read credit loop (7 cycles)
ran over only 8 switch slots and two-deep vault queues blocked the switch. 16 slots and four-deep
queues carry the link's 1.5 FLITs per ck_core cycle. The egress arbiter now starts a packet every
cycle. The transmit side still misses 2 FLITs per ck_link cycle in one window: a per-bank refresh
starts just before the address streams reach that bank, and the vaults stop for about T_RFC. The
lost FLITs cannot be made up on a full link. The top's workload figure misses by 0.01 GB/s
because vault 0's write stream holds ``req_ready`` low while requests wait for it. Both are
listed in signoff/pending.

Mutants and coverage of the partition (sign-off command, ``--only coverage,mutants``): coverage
passes (lines and branches over 90%). The first mutant run caught 25 of 30 over all modules,
against 26 needed, and passed the control draw. One survivor inverted the ck_dram divider at the
bypass mux, which the bench could not see because its DRAM model samples on ``tsv_ck``. The
vault bench now checks the divider phase at ``tsv_ck`` in every cycle, and a copy with the
divider inverted fails it. With that check the CI run at commit ``9d7a215`` passes both draws
(26 of 30, and the control draw). Its proofs of the survivors did not finish (one ran out of
memory, one out of time), so no survivor was set aside as harmless.

Survivors not answered yet by a better test: a window dependency column bit, a FIFO count bit in
the intake, an age-matrix bit in the scheduler, the response's read issue, a bank-state column
wait and the atomic operand flag. The clock gate's test enable stuck at 1 changes nothing while
the divider is held.

Own simulations: the four-state run after reset passes at both levels once ``rsp_last`` was reset
(it was unknown while ``rsp_valid`` was low); the divider phase run passes in all four vaults and
for ck_cfg; each was seen to fail on a patched copy (a divider released one stage late). The
Murphi models pass (vault pipeline 14.0 million states in about 100 s, link messages 177,000
states in 4 s) and every rule switched off gives a counterexample.

The quadrant's coverage and mutants cannot run until every run of its bench passes.
