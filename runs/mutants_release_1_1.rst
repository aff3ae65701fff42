Release 1.1 coverage and mutants
================================

Release 1.1 adds the four-activate window (T_FAW, vault register 0x12) to bank state and the
vault registers. We ran the sign-off's coverage and mutant checks on the patched copy of the
sources that ``make eco-sources`` writes, with the ECO configurations of both levels, on commit
``0779220`` with the ECO's make include and configurations as they stood before ``b83c02e``.
That commit changes neither the patched RTL nor the benches, and adds only goals to the
configurations::

    signoff run signoff/kvc_vault_eco.toml --only coverage,mutants -j 4
    signoff run signoff/kvc_quadrant_eco.toml --only coverage,mutants -j 4

Both levels pass both checks with the same survivors as release 1.0. The partition's draw took
two mutants of the new logic, and the bench caught both. The quadrant's draw is that of
release 1.0, mutant for mutant, and holds none of the new logic. Every survivor is in a file that
the ECO does not change, and every proof of them passes again on the patched sources.

Figures
-------

==============================  ===================  ===================  ===================  ===================
                                vault 1.0            vault 1.1            top 1.0              top 1.1
==============================  ===================  ===================  ===================  ===================
lines                           1,212 of 1,215       1,229 of 1,232       1,894 of 1,899       1,911 of 1,916
                                (99.75%)             (99.76%)             (99.74%)             (99.74%)
branches                        459 of 465 (98.71%)  467 of 473 (98.73%)  755 of 764 (98.82%)  763 of 772 (98.83%)
mutants, all (bar 26)           30 of 30             30 of 30             27 of 30             27 of 30
mutants, control (bar 14)       18 of 20, 1 proved   18 of 20, 1 proved   20 of 20             20 of 20
                                equivalent           equivalent
==============================  ===================  ===================  ===================  ===================

The new lines and branches are all covered. The uncovered ones are the same as in release 1.0
(the saturating ECC counters, the FLIT index held at 7, the dropped write line, the atomic
``default`` arm, the refresh tick's ``else``, and at the top two more of the scheduler and one of
the link transmitter).

Two mutants of the control draw fall in the window, and two of release 1.0's control draw
(the age count's clear and the ``rline_take`` pick, both caught then) dropped out for them::

    91,control,caught,test=ecc,"vault_bank_state.sv:296: u_bank_state.faw_zero inverted in
       'rrd_zero && faw_zero', in the logic of u_bank_state.act_ok_q_any"
    109,control,caught,test=regs,"vault_bank_state.sv:353: bit 0 of the value after
       'faw_oldest <= faw_after;' stuck at 1, in the logic of u_bank_state.faw_oldest"

Survivors
---------

=====  =====  ========  ===========================================  ===================================
No.    Level  Draw      Change                                       Answer
=====  =====  ========  ===========================================  ===================================
93     vault  control   response ``issue_read`` stuck at 1           equivalent, proof (92 in 1.0)
103    vault  control   atomic unit, ``have_operand`` set when not   proof with A1 and A2, A2 proved up
                        starting                                     to four scheduler rules (102 in
                                                                     1.0)
7      top    all       vault 0's intake FLIT index stops at 6       equivalent, proof on the intake
15     top    all       egress bank 1 counts with an offset of four  proved up to fact E1
19     top    all       write clock of vault 1's low write-data      proved up to fact W1
                        macro inverted
=====  =====  ========  ===========================================  ===================================

Each change is the one of release 1.0, at the same line of an unchanged file. The partition's
two moved up by one number because the window's mutant 91 came first in the control draw. The
arguments and proofs are those of the run records of each level. We ran the proof targets of
``b9ff514`` on a copy of the patched RTL (``make -f tests/mutant_proofs/proofs.mk mutant-proofs
mutant-proofs-cases``), 3 min 46 s in all:

=============================  ===================================  ======
Proof                          Result                               Time
=============================  ===================================  ======
A1                             PASS                                 1 s
A2 with its lemmas             PASS                                 19 s
102 (1.1: 103)                 PASS                                 8 s
92 (1.1: 93)                   PASS                                 31 s
quadrant 7                     PASS                                 89 s
quadrant 15                    PASS                                 4 s
quadrant 19                    PASS                                 1 s
controls, nine                 each FAIL at the step of its record  59 s
=============================  ===================================  ======

The sign-off still counts all five as survivors, since its own proof does not decide them.

Window counters across a core reset
-----------------------------------

The draw took two mutants of the new logic. To see how far the benches reach into the rest of
it, we ran both benches on copies of the patched RTL with 19 hand-made faults of the window, one
at a time: the flag after an activate tested on the counter under the pointer (the case of the
design plan, section Four-activate window), the flag without an activate tested on the next
counter, either flag input stuck at 1, the load off by one either way, the pointer stuck or
stepping backward or with a bit stuck, a counter that never counts down, bits of the registered
T_FAW stuck, the compare off by one either way, lost resets of the counters and of the pointer,
and the register's reset value and write. The partition bench caught all of them but three: the
pointer's lost reset and the backward pointer, which change nothing because the four counters
are alike and all reset to zero, and the counters' lost reset.

A core reset stops ck_dram, and the first activate after it comes about 135 ck_dram cycles
later, well within the largest window. Without the counters' reset, activates just before a
reset at T_FAW 255 hold the first activates after it, although the reset has brought T_FAW back
to 20. No run made a reset right after activates at a large window, so nothing saw it.

``test=faw`` (part of ``test=regs``) now ends with two rounds. Each opens four banks at T_RRD 1,
makes a core reset as soon as the fourth activate is seen, and sends five reads to idle banks as
the reset ends. The first round runs at T_FAW 20, the second at 255, and the activates after the
reset must come in the same cycles. With the counters' reset lost (all four, counter 0 alone, or
counter 3 alone)::

    T_FAW 20 before a core reset: activates after it in cycles  135 139 143 147 155
    T_FAW 255 before a core reset: activates after it in cycles  259 263 267 271 279
    cycle 43152: T_FAW 255 before a core reset delayed the activates after it: cycles  259 263
      267 271 279, against  135 139 143 147 155 from T_FAW 20

With counter 3 alone the fourth and fifth come at 258 and 262. The old bench passed with all
four counters' reset lost; the single-counter faults were run on the new bench only. With them
the partition bench now catches 19 of 21 faults, and the two left are the pointer faults above.
On the design both rounds give 135, 139, 143, 147 and 155, and the run passes. The rounds take
``test=regs`` from 32 to 34 us of simulated time. The bench keeps its twelve runs.

The quadrant bench ran the same 21 faults, each in all four vaults at once. It caught six: the
three that let activates through too early at the reset values (T_RRD 4, T_FAW 20), which the
DRAM models see, the counter that never counts down, which stops the vaults, and the register's
two. The other fifteen pass there. Two are the equivalent pointer faults, and the rest delay
activates or act only at timing other than the reset values, which the quadrant never programs
for traffic, the plan's case among them. The partition bench catches each of them.

Bench after the change
----------------------

``signoff run ... --only bench`` on the patched sources passes all twelve runs of each level
(vault 15 of 15 items, stream 10.00 GB/s, 88 s; top 16 of 16, 149 s). With the RTL patch left
out, as in the partition's ``frozen_rtl`` fault, the vault bench fails nine runs and the top's
three, each on T_FAW::

    fail run/test=random,seed=1: dram: cycle 8251: T_FAW from the fourth activate before
      breached on bank 4: 16 cycles, 20 required
    fail run/test=regs: T_FAW reset value: register 0x12 reads 0x00000000, expected 0x00000014
    fail run/test=random,seed=1: dram0: cycle 351: T_FAW from the fourth activate before
      breached on bank 15: 16 cycles, 20 required

Times
-----

Both levels ran one after the other with four jobs, on a shared machine:

=======================  ==========  ==========  ===========  ===========  ========
Run                      Coverage    Mutants     Wall         CPU          Memory
=======================  ==========  ==========  ===========  ===========  ========
vault, coverage+mutants  139 s       515 s       8 min 39 s   1,751 s      2.1 GB
top, coverage+mutants    273 s       1,148 s     19 min 11 s  4,088 s      8.7 GB
vault bench              n/a         n/a         88 s         n/a          n/a
top bench                n/a         n/a         149 s        n/a          n/a
=======================  ==========  ==========  ===========  ===========  ========

Release 1.0 took 825 s and 3,397 s (vault, six jobs) and 1,710 s and 5,417 s (top, eight jobs)
for the same checks, inside whole sign-offs that ran beside a layout, so the times do not
compare.

Not run or unchecked
--------------------

* The figures above are from the bench before the new rounds. The partition's coverage and
  mutants ran again on the new bench (8 min 39 s) with the same figures and the same verdict for
  every mutant. The top's bench did not change and was not run again for mutants.
* The fault runs were our own copies of the RTL with a selector, not the sign-off's draw. The
  pointer faults are argued equivalent, not proved.
* The quadrant bench reaches the window only through the DRAM models at the reset values. A
  quadrant mutant that delays activates, or acts only at T_RRD 1, would survive there.
* Facts E1 and W1 and the four scheduler rules under A2 remain unproved, as their records say.
* No netlist simulation, layout or whole sign-off was run.
