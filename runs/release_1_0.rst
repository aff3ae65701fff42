Release 1.0
===========

Release 1.0 is commit ``b581cb6``. It was cloned into a fresh folder with an empty build folder,
and ``make signoff`` ran once, whole, on 25 December from 12:27 to 15:30 UTC (3 h 03 min, exit
status 0). The run rebuilt both levels from the RTL, ran the sign-off command whole on the
partition and then on the top, each with ``--record``, and then the own checks, the netlist
simulations and the equivalence proofs. The partition's sign-off ran beside the top's layout, and
the top's sign-off alone.

Times
-----

==============================  ===============  ============================================
Step                            UTC              Result
==============================  ===============  ============================================
partition, synthesis to views   12:27 to 12:45   rebuilt
top, synthesis to views         12:45 to 13:20   rebuilt (ECO 19.9 min of it)
partition sign-off, ``-j 6``    12:45 to 13:42   SIGNOFF PASS
top sign-off, ``-j 8``          13:42 to 15:24   SIGNOFF PASS
own checks                      15:24 to 15:28   pass
netlist simulations             15:28 to 15:29   pass
equivalence proofs              15:29 to 15:30   both EQUIVALENT
==============================  ===============  ============================================

The largest process of the run held 15.2 GB.

Verdicts
--------

::

    SIGNOFF PASS kvc_vault: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kvc_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    kvc_vault sign-off exit status: 0
    kvc_quadrant sign-off exit status: 0

The lock check is not applicable in a clone that stands apart from the project's shared folder.
The same files passed it in the working checkout (``signoff lock``) and in the fifth whole
sign-off, so the release counts one check fewer at each level than that run.

=============================  =========================  =========================
Figure                         vault                      top
=============================  =========================  =========================
setup, worst of both modes     +5.385 ps                  +59.855 ps
hold, worst of both modes      +0.349 ps                  +4.644 ps
power                          53.031 mW                  296.6 mW (SS)
mutants, all                   30 of 30                   27 of 30
mutants, control               18 of 20 (1 proved         20 of 20
                               equivalent)
die area (goal)                18,246 um2 (18,250)        122,600 um2 (122,610)
synthesized cells              60,218                     43,866
DRC windows run                42 of 209                  250 of 1,247
=============================  =========================  =========================

The figures that the command recorded are equal to those of the fifth whole sign-off, and
runs/signoff.csv did not change. The synthesized and final netlists, DEF, SPEF, abstracts and
SS views of both levels are byte for byte those of the fifth whole sign-off's build (GDS header
dates aside). The top's TT and FF views differ, since they now hold the partition's view of their
own corner (run record Black-box views of the link PHY and the TSV array).

Mutants 10 (partition) and 29 (top) were caught, by ``test=regs`` and ``test=shift`` (run record
The last two mutant survivors). The partition's survivors are 92 and 102, and the top's 7, 15 and
19, as the records of each level give them.

Own checks and simulations
--------------------------

``make checks`` printed 216 pass lines and no failure outside the bad cases, which failed as they
must. From it:

* flat timing at SS and FF in both modes: worst setup +42.1 ps (ck_dram3, func, SS), worst hold
  +7.0 ps (shift, FF), with the clock tree figures of the run record Clock trees at both corners;
* IR sum, VDD 1.576% (top 1.238% + vault 0.338%) and VSS 1.456% (top 1.135% + vault 0.321%),
  limit 2%;
* SLVT share 15.2% (vault), 7.0% (top's own cells), 13.9% (quadrant), limit 28%;
* starting utilization 62.9%, channels 7.53 and 8.00 um, keep-out empty;
* black-box budgets pass, and the joined timing passes at SS and FF in both modes, with the
  figures of the run record Black-box views.

``make simulations``: divider phase PASS in all five dividers, four-state PASS on the RTL and on
both final netlists, scan shift PASS through every chain of both final netlists, and the
behavioural models' run MODELS PASS, with its three bad copies failing. ``make equivalence``:
both final netlists EQUIVALENT to their RTL.

Hand-off
--------

``make handoff`` ran on this build from a clone of ``56076d3``, which adds the black-box views and
models to the hand-off and changes no stage input. It wrote 30 files with a manifest, in 20 min,
most of it in the stand-alone SDC of the top. Its SDC files equal those of a first run at
``b581cb6`` on the same build. From the manifest::

    commit 56076d3f0f34106743e32e8a78d187ede0e7282b
    58f492764f7e3c32... 96448550 kvc_quadrant/kvc_quadrant.def
    5e1ae64583fbcae5...  7966836 kvc_quadrant/kvc_quadrant.v
    a5a029e3b93e29c9...    50125 blackbox/tsv_array.lef
    c69d16f30765a664...    84089 blackbox/link_phy.lef

Compared with the README
------------------------

Every figure of the README's targets table that this run gives is equal to the one there. The
table's sign-off and mutant rows now name this run.

Not run or unchecked
--------------------

* CI's coverage and mutant runs and its bad copies of the equivalence proofs are not part of
  ``make signoff``; they ran in CI on the commits before and were not repeated here.
* The partition's first bad copy for the equivalence proof stays out (signoff/pending).
* The DRC deck ran on the windows that the command draws, not on the whole die.
* The TT corner of the clock trees was not measured.
