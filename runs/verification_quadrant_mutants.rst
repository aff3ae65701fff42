Quadrant mutants: bench answers to the survivors
================================================

The quadrant's first whole sign-off (07:22) caught 21 of the 30 mutants drawn over all modules
(85% needed) and 16 of the 20 drawn in control logic. The quadrant bench had no error injection, no
shift-mode run and no check of activate order, read back only two vault registers at their reset
values, and never held a write back long enough for a forward to hand its place on. We added
those tests from the interface specification and checked each survivor against the sign-off's
mutated netlist with the new bench. The RTL is unchanged.

New checks
----------

* ``test=cfg`` reads every vault word at its reset value before anything is written. Every
  read-write field then takes two legal patterns (three for T_RL, which must stay within 1 to 36),
  written with the bits above the field set, and must read back without them. The vaults are idle
  meanwhile, so the patterns time only refreshes.
* ``test=ecc`` (new run) repeats the partition bench's error cases through the top, in all four
  vaults at once. It covers single errors in data and check bits, a double error in the first
  beat of a burst, atomics on a corrected beat and on an uncorrectable one (no write), errors on
  the returned data only, and the ECC counters read and cleared over ``cfg_*``. Before that,
  chains of atomics on one beat check that each response carries the result of the one before,
  and compare-and-swap is run both matching and missing.
* ``test=random`` starts with a bank sweep. Every vault gets one 64-byte read in each of its
  sixteen closed banks, in a scrambled bank order. The oldest ready activate must be taken, so
  the activates have to come in arrival order. A bank refreshed during the sweep is left out.
* ``test=shift`` (new run) sets ``test_mode`` and runs ck_scan alone. After reset, each of
  ``tsv0_ck`` to ``tsv3_ck`` and ``cfg_ck`` must rise once in every ck_scan cycle, with
  ``scan_en`` high and with it low.
* ``test=forward`` runs 64-byte read streams with forwards inside them. It then sets T_RTW to 100
  and AGE_LIMIT to 255, so that writes are held back while reads go on. Five rounds put groups of
  a held write, a read of the neighbouring line, a covering read, a 16-byte read and a third
  request into nearly every window entry. The 16-byte read waits for the write-buffer port, so
  the third request depends on it when it forwards and must then see the write's data.

The configuration port, the link partner's ready and credit checks now start judging only once
the first reset has acted. From an all-ones or a random start they had failed at core cycle 3 on
``cfg_ack`` before reset reached the port, which is the failure the gate-level runs report.

Results
-------

The "after" column comes from all eleven runs on each mutant of the 07:22 draw, with the
sign-off's own mutated netlist and the final bench. The sign-off run of 11:43 used the bench
before the held-write rounds and the neighbour-line reads::

    OPEN  mutants      1 of 2 items passed, 1084 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9

In that run the line compare of window entry 34 in vault 2 survived. The random run had caught
it the day before only because its traffic happened to reach that entry, and the bank sweep
moved the traffic. The held-write rounds now catch it directly.

===============================  ===================  ===================  ==================
                                 Sign-off, 07:22      Sign-off, 11:43      After
===============================  ===================  ===================  ==================
all modules                      21 of 30 (70%)       24 of 30 (80%)       25 of 30 (83%)
control logic                    16 of 20 (80%)       17 of 20 (85%)       18 of 20 (90%)
lines, branches                  99.7%, 98.7%         99.7%, 98.8%         99.7%, 98.8%
bench runs                       9                    11                   11
===============================  ===================  ===================  ==================

The bench passes in the sign-off's bench check (15 of 15 items, 11 runs, 11 s of run time in all)
and in the four-state simulator, and its coverage is 1,894 of 1,899 lines and 755 of 764
branches. The atomic abort, which the earlier list of gaps named, is now reached. The partition's
bench still passes.

============================================================  ======================  =============
Survivor of 07:22                                             Caught by               Run
============================================================  ======================  =============
bank 13's activate wait reloaded by any activate (vault 0)    bank sweep              random
divider bypass select stuck at 0 (vault 1)                    forwarded clocks        shift
T_RTW bit 6 stuck at 0 (vault 0)                              register patterns       cfg
uncorrectable flag of earlier beats lost (vault 2)            double error, beat 0    ecc
compare result of compare-and-swap never loaded (vault 1)     matching CAS chain      ecc
hand-over from a forwarded read in entry 15 (vault 1)         held-write rounds       forward
============================================================  ======================  =============

Survivors left
--------------

Five survivors in the all-modules draw change no output that the simulator can show:

* The intake's FLIT index compare at 7, with bit 0 inverted, saturates at 6. The switch frames
  every packet at most five FLITs long (a header with a longer ``lng`` is taken as one FLIT), so
  the index never passes 4.
* Egress bank 1's ``pending`` with count bit 2 inverted makes four extra writes of stale queue
  entries right after each core reset and then counts with an offset of four, which gives the
  same ``pending`` for every count. The extra writes land while the egress buffer is empty, and
  every place is written again before it is read.
* The write clock of one write-data macro in vault 1, inverted, makes each write half a ck_core
  cycle earlier with the same data. No read of that word falls in the half cycle, because a line
  is reused only after its last read.
* The ck_cfg clock gate's test enable stuck at 1 shows only in shift mode with ``scan_en`` low
  while a core reset holds the gate. The specification does not say what ck_cfg does then.
* Vault 3's ck_dram reset register, inverted where it is read, toggles on every ck_core edge. At
  each ck_dram edge the ck_dram registers take the value after the coinciding ck_core edge, and
  that value equals the design's. A model with clock delays would hold vault 3 in reset.

Two survivors remain in the control draw. The refresh deferral of vault 0 with its hold value
inverted is checked only by the partition bench, because the quadrant has no refresh-wait check.
The forward hand-over from window entry 54 of vault 2 needs a forwarded read in the
second-to-last entry of a nearly full window, and the held-write rounds did not put one there,
not even with seven rounds.

Not run or unchecked
--------------------

* No sign-off mutant run was made with the final bench. The figures in the "after" column come
  from the same mutated netlist and runs but not from the sign-off command. The sign-off's
  equivalence search ran out of memory again, and its check for differences that no output uses
  did not finish in 15 minutes, so none of the survivors was set aside.
* The draw was not repeated on the RTL that packs the window's age matrix. The mutants are drawn
  from each expression's text, so we expect the same draw.
* The gate-level runs, including the new ``test=shift`` and ``test=ecc``, were not run on the
  netlists. From all-ones and random starts the RTL bench passes its own checks in every run tried
  (ecc, shift, cfg, forward, random, workload, reset_core). The buffer-bank and switch assertions
  in the RTL still fire at time 0 to 5 ns in those starts, before the reset reaches them.
  Netlists carry no assertions.
