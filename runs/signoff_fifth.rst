Fifth whole sign-off: both levels on one commit
================================================

Both levels were run whole through the sign-off command, the partition first and then the top,
on one machine on 25 December, with ``--record`` and the final files of one build. The runs took
the benches with the new tests for the mutant survivors (mutants_kvc_vault, mutants_kvc_quadrant)
and the locked limits with the outline as a goal on the die area.

The build
---------

The build folder holds the layouts of commit ``433c57e``. Since then the flow's make include
changed (the stock flow's make runs one job at a time), which is an input of every stage key,
and no script or setting of the layout changed. A clean-checkout CI run of ``a8b6c1a`` rebuilt
both levels from nothing (ci_time), and its synthesized and final netlists, DEF, SPEF, abstracts
and timing views are byte for byte those of this build. Only the GDS headers' dates differ. The
stamps of that CI build were taken over, so ``make views`` finds nothing to do at the head.

Sign-off runs
-------------

================================  ===============  ==============================================
Run                               Time             Result
================================  ===============  ==============================================
vault, ``-j 6``                   06:35 to 07:25   SIGNOFF PASS: 28 passed
top, ``-j 8``                     07:27 to 09:09         SIGNOFF PASS: 29 passed
================================  ===============  ==============================================

The verdict lines and the goals::

    SIGNOFF PASS kvc_vault: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kvc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    kvc_vault     die_area_um2 18246 (at most 18250), bench_stream_gbps 10 (at least 10)
    kvc_quadrant  die_area_um2 1.226e+05 (at most 1.2261e+05), bench_stream_gbps 10 (at least 10)
    levels        kvc_vault: build/signoff/kvc_vault/report.json says PASS

The top's run counts each vault with the power and IR drop of the partition's run. Its IR
drop is the top's own grid against its share (1.5%); the own IR sum adds the partition's.
The top's DRC ran on 250 of its 1,247 windows, as the command draws them, and judged no marker
outside the 14 rules that stock blocks break too.

=============================  ===================  ===================
Figure                         vault                top
=============================  ===================  ===================
setup, worst of both modes     +5.385 ps            +59.855 ps
hold, worst of both modes      +0.349 ps            +4.644 ps
static IR drop, VDD / VSS      0.338% / 0.321%      1.238% / 1.135%
power                          53.03 mW             296.6 mW (SS)
mutants, all / control         29 of 30, 18 of 20   26 of 30, 20 of 20
die area (goal)                18,246 um2           122,600 um2
=============================  ===================  ===================

The partition's survivors are mutants 10, 92 and 102. The sign-off's own proof left 92 and 102
undecided; our proofs of them run in CI (mutants_kvc_vault). The top's survivors are 7, 15, 19 and 29. The
tests that killed 96, 105 and 109 took the top's control logic to 20 of 20. Mutant 7 is proved
equivalent in CI, 15 and 19 are argued equivalent, and 29 stays open (mutants_kvc_quadrant).

Own checks and simulations
--------------------------

``make checks-timing checks-clocks checks-slvt checks-floorplan`` on the same final files
(07:30 to 07:39, ``THREADS=2``, beside the top's run): 118 lines, all pass. ``make checks-ir``
read both finished reports at 09:10 and passes. The figures are those
of signoff_fourth and clocks_both_corners, line for line:

==============================  =================================================
Check                           Result
==============================  =================================================
flat setup                      +42.1 ps at SS (ck_dram3), +247.9 ps at FF
flat hold                       +7.0 ps (shift, FF); functional +9.9 ps (ck_core, FF)
insertion, SS and FF            clocks_both_corners
skew, SS and FF                 clocks_both_corners
SLVT share                      15.2% vault, 7.0% top, 13.9% quadrant
starting utilization            62.9% (vault floorplan)
channels, keep-out              7.53 um vaults, 8.00 um SRAMs; keep-out empty
IR sum                          1.238% / 1.135%SUM
==============================  =================================================

``make simulations`` (07:40, 74 s): the divider phase run, the four-state runs of both RTL
levels and both final netlists, and the scan shift through every chain of both final netlists
pass.

Equivalence of both final netlists in the same build: the partition 52 s, the top 27 s (from the
runs of equivalence_kvc_vault), each EQUIVALENT with exit 0.
