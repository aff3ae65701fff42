CI time on a clean checkout
===========================

CI aims at 30 minutes. Run one after another, its steps took 108 minutes on a clean clone of
commit ``f4a57f5`` and 91 minutes at the landing of ``433c57e``. Most steps don't wait for each
other: the benches, the bad cases and the coverage and mutant runs read only sources, and each
level's early sign-off needs only that level's placed database. ``make ci`` now runs its steps
side by side under make's job control, at most four at a time (``CI_JOBS``), and no step was
dropped. The stock flow's own make still runs one job at a time, because under the parallel
jobs its floorplan step looked for a file before it was written::

    make[2]: *** No rule to make target '.../kvc_vault/base/2_1_floorplan.sdc', needed by
    '.../kvc_vault/base/2_floorplan.sdc'.  Stop.

A first try also skipped both early runs without a word: they were phony targets with a pattern
rule, which make does not apply to phony targets. Each level's rule is now written out.

The run
-------

We cloned commit ``a8b6c1a`` into a fresh folder and ran ``env HOME= .ci/run`` under
``/usr/bin/time`` on 25 December, 05:41 to 06:34. Other work shared the machine (a load of 10 to
16 on 15 cores), so a quiet machine should do somewhat better. It passed (exit 0) in 52 min 33 s,
with a peak of 25.0 GB in use on the machine, sampled every 30 s.

==========================================  ==============  ===============
Step                                        Start to end    Minutes
==========================================  ==============  ===============
benches, both levels                        05:41 to 05:46  4.5
bad cases of the own checks                 05:41 to 05:46  under 5
partition layout, synthesis to views        05:41 to 06:00  18.7
partition early sign-off                    05:47 to 05:56  9.0
partition coverage and mutants              06:00 to 06:11  11.4
top layout, synthesis to views              06:00 to 06:30  30.2
  of it the ECO (shift hold, one buffer a   06:11 to 06:28  17.6
  time)
top early sign-off                          06:03 to 06:09  6.5
top coverage and mutants                    06:11 to 06:33  22.3
top equivalence proof and its bad case      06:30 to 06:33  3.2
==========================================  ==============  ===============

The final files of this clean build (both levels' DEF, netlist, SPEF, abstract and timing views)
are byte for byte those of the build judged by the sign-off; only the GDS headers' dates differ.

What is left
------------

The path through the two layouts sets the time: 19 minutes for the partition and 30 for the top,
of which 17.6 are the top's ECO pass on shift hold, which inserts one buffer at a time. The
top's coverage and mutants (22 minutes) finish with it. Starting them beside the partition's
would risk the memory that one machine has (the two function runs and a layout at once ran it
out of memory before). CI therefore stays above its aim at about 53 minutes. The mutant proofs
of the partition (about 70 s) joined CI after this run, beside the layout, so they add nothing
to the path.

A second clean clone, of commit ``1c59e77`` (09:10 to 09:59), ran the same steps with the
partition's equivalence proof and its two bad cases (beside the top's layout) and the mutant
proofs with their controls (beside the partition's layout) added. It passed (exit 0) in
48 min 57 s, on a machine that nothing else loaded this time.

Clean clone of 12557a9
----------------------

After the black-box check, the behavioural models' run and their bad cases joined CI, we cloned
commit ``12557a9`` into a fresh folder with an empty build folder and ran ``make ci`` (as
``.ci/run`` does after its package step) under ``/usr/bin/time`` with an empty ``HOME``, on 25
December from 15:34 to 16:09, with no other run on the machine. It passed (exit 0) in 35 min 16 s,
and its largest process held 8.6 GB. The new steps printed::

    MODELS PASS
    BUDGETS PASS
    PASS join SS func
    PASS join SS shift
    PASS join FF func
    PASS join FF shift

The run was not timed step by step. A quiet machine accounts for most of the gain over the 49 to
53 minutes above, and the aim of 30 minutes is still missed.

Clean clone of ba1db2d (release 1.2)
------------------------------------

``.ci/run`` on a clean clone of ``ba1db2d`` (the signed-off release 1.2 with its records) with an
empty build folder and an empty HOME, under ``/usr/bin/time``, on 26 December from 23:56 to 00:23
with no other run on the machine and ``CI_JOBS`` at its default of 4: it passed (exit 0) in
26 min 34 s, and its largest process held 8.4 GB. The final netlists and DEFs of both levels
equal those of the judged build (runs/signoff_release_1_2.rst) byte for byte.

A second clean clone, of ``a7831db`` (the black-box views written again from the release 1.2
abstracts, and the integration notes brought to release 1.2), ran the same way from 00:30 to
00:56 and passed in 25 min 32 s.

Clean clone of 8600f27 (release 1.3)
------------------------------------

``.ci/run`` on a clean clone of ``8600f27`` (release 1.3 with the black-box views written again
and the integration notes brought to release 1.3) with an empty build folder and an empty HOME,
under ``/usr/bin/time``, on 27 December from 05:43 to 06:17, with ``CI_JOBS`` at its default of
4: it passed (exit 0) in 33 min 49 s, and its largest process held 8.1 GB. For its first 28
minutes the partition's second whole sign-off (``-j 6``) ran beside it, so the time is not that
of an idle machine. The final netlists and DEFs of both levels equal those of the judged build
(runs/signoff_release_1_3.rst) byte for byte.
