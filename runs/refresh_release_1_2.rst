Release 1.2: refresh rework and window depth
============================================

Release 1.2 mends two faults of the release 1.1 refresh and brings the partition back to its
starting utilization. These are the runs that decided it: benches on the release 1.1 RTL and on
the reworked one, trial synthesis and floorplans at several window depths, and trial layouts of
the partition. The layouts and sign-off of the result are in runs/signoff_release_1_2.rst.

Faults on the release 1.1 RTL
-----------------------------

The new tests of the partition's bench (``refresh_deadline`` and ``refresh``), run on the RTL of
``d643728`` with the reworked bench and DRAM model:

.. code-block:: text

   T_RC 198 at T_REFI 400:  dram: cycle 23169: bank 8 not refreshed within T_REFI 400, last refreshed in cycle 22768
   T_RC 151, 255 and 208:   the same message, in cycles 30017, 37489 and 44865
   T_REFI 400 set, 200 requests:
     T_RC 255, T_RFC 135, T_REFI 400: 169 of the 200 requests not answered, none answered for 1679 ck_dram cycles ... req_ready 0

The first is the moving lead: the T_RC write raised M from 24 to 192, and the first due time
after it came 168 cycles later than the turns before it allowed. The second is the block span
that began before T_RFC ended in every round, with P capped at 24 below L = 26. The lower R terms
at T_REFI 768, the higher T_RAS at 928 and the random writes fail only the DRAM model's schedule
check on that RTL, not T_REFI, because its W and R together stayed fixed.

Rework and review
-----------------

The lead from turn to due time became G, from T_REFI alone; W allows for the largest R that the
T_REFI limit admits; a higher P and a higher W wait 16 turns; the block span is shortened where P
is short, and a per-bank credit bars an activate whose T_RC would hold the next refresh past
T_REFI (interface specification, Refresh). A review of those rules with a small cycle model of
them found five faults (design review rows R56 to R60), among them a T_REFI write from 576 to 400
that left owed banks on the old turns (454 cycles against 400 in an idle vault) and a T_REFI raise
from 640 to 768 whose G and W moved together (807 cycles against 768). The rules and the RTL were
changed for each before any layout.

On the reworked RTL the bench's starvation monitor then failed twice, 391 cycles against its
bound of 390, 1,600 cycles after the tests restored the reset values: the early span was still
at the W of T_REFI 400 (0) for its 16 turns. The bound is promised from the 16th turn after the
last timing write (row R61), and the monitor waits that long; where it is active the longest wait
is 149 cycles.

Bench results on the reworked RTL: all twelve partition runs and all twelve quadrant runs pass.
The partition's T_REFI 400 set answers all 200 requests in 9,848 ck_dram cycles, the longest gap
between two responses 599 cycles. The sign-off faults fail the bench: the release 1.1 scheduler
(``refresh_moving_lead``) in nine of the twelve runs, the release 1.0 refresh
(``refresh_fixed_turns``, regenerated for this RTL) in eight.

Window depth
------------

With the reworked refresh the partition synthesized to 64,730 cells at ``WINDOW_DEPTH`` 56, and
its floorplan started at 66.1% of the fixed 17,641 um2 core (own floorplan check), against 63%.
The outline is frozen and at the die-area goal. Trial synthesis and floorplan of the same RTL:

==========  ================  ==============  =====================
Depth       Synthesized       Cell area um2   Start (floorplan)
==========  ================  ==============  =====================
56          64,730            10,658          66.1%
53          62,248            10,297          64.2%
52          61,522            10,172          63.4%
51          60,072            10,037          62.6%
50          59,278             9,913          61.8%
==========  ================  ==============  =====================

The depth is 52. With the review's changes to the RTL the partition synthesizes to 61,782 cells
and starts at 63.3%.

Trial layouts of the partition
------------------------------

Two full runs of the partition's flow at depth 52 in a scratch build, before and after the
review's RTL changes, routed with no router violation and no failing end:

=================================  ==========  ==========  ===========  ========
Run                                Setup SS    Hold FF     Router DRC   Util.
=================================  ==========  ==========  ===========  ========
rework, before the review          +11.5 ps    +9.6 ps     0            69.4%
rework with the review's changes   +4.3 ps     +9.3 ps     0            69.5%
=================================  ==========  ==========  ===========  ========

In both the worst setup end is a bus input (``req_data[44]`` into the intake register, through
two hold buffers), as in release 1.1, not the refresh logic. The second is the layout that the
release build reproduces.
