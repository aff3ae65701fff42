Release 1.3: layout and sign-off
================================

Both levels laid out again from the release 1.3 RTL (runs/refresh_release_1_3.rst) with the
partition's flow changed in two places (the scan enable tree and the M5 obstruction over the
register files' pin columns), and judged by the sign-off command and by the project's own
checks, simulations and equivalence proofs. The build is of commit ``aa77e02`` (the RTL of
``862fea6``, window depth 50). ``make signoff`` judged both levels on the benches of ``aa77e02``.
The partition was then judged again alone, on the same build, with the starve run of
``65156f6`` that kills the control mutant which the first run left (below). Later commits change
no input of the flow or of the sign-off.

Layout
------

The flow's own reports after the ECO stage (extracted parasitics, propagated clocks):

==========  ============  ==========  =====================  ==========  ===========  ========
Level       Setup SS      Hold FF     Router DRC, antennas   Cells       Cell area    Util.
==========  ============  ==========  =====================  ==========  ===========  ========
partition   +15.3 ps      +5.4 ps     0, 0                   79,039      11,129 um2   70.8%
top         +73.8 ps      +4.2 ps     0, 0                   58,717      10,776 um2   78.5%
==========  ============  ==========  =====================  ==========  ===========  ========

The partition starts at 63.0% of its core at floorplan (own floorplan check). Its scan enable
net is a tree of 914 buffers in five levels over 12,757 loads. The layouts that led to this flow
are in runs/refresh_release_1_3.rst, section Partition layout.

Partition
---------

``signoff run signoff/kvc_vault.toml --record -j 6`` (``make signoff``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 681 s
   PASS  bench        15 of 15 items passed, 794 s
   PASS  coverage     3 of 3 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  gatesim      24 of 24 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2336 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 262 s
   figures: bench_stream_gbps=10 synth_cells=61426 die_area_um2=18246 core_area_um2=17641 cell_area_um2=11129 wire_length_um=6.3668e+05 power_mw=53.884 period_ns=0.8 setup_slack_ns=0.007518 hold_slack_ns=0.006608 timed_endpoints=78368 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kvc_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +7.5 ps (functional, SS, ``reg_wdata[7]`` into ``u_regs.wdata_q[7]``), hold +6.6 ps (shift,
FF, ``req_data[88]``; functional +9.5 ps at FF), static IR 0.41% of VDD, coverage 99.8% of lines
and 98.8% of branches. All three faults fail the bench, the new ``refresh_room_at_refresh`` (the
release 1.2 scheduler) with "T_REFI 4875 to 8191 after start-up, read stream from bank 0: 1.28"
in the run ``test=stream_refresh,stream_refi``. Mutants: 29 of 30 and 17 of 20 in control logic
caught. Survivors 26 (the early choice's order bit, no test), 94 (the response unit's
``issue_read``) and 102 (the atomic unit's ``have_operand``) are the known ones, the last two
proved before. The new control survivor 110 inverts the clear condition of window entry 9's age
counter, so a request in that entry never starves. The starve run never held a victim in entry 9
as the oldest for long. It now places a victim behind a burst of row hits at every window
position (commit ``65156f6``), and fails on the mutant: "the oldest request ... has waited 391
ck_dram cycles as the oldest, bound 390".

The partition again, alone, on the same build with the starve run of ``65156f6``
(``signoff run signoff/kvc_vault.toml --record -j 6`` with an output folder of its own, beside a
clean-clone CI run):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1100 s
   PASS  coverage     3 of 3 items passed, 1412 s
   PASS  gatesim      24 of 24 items passed, 2714 s
   PASS  mutants      2 of 2 items passed, 2790 s
   PASS  faults       3 of 3 items passed, 318 s
   figures: bench_stream_gbps=10 synth_cells=61426 die_area_um2=18246 core_area_um2=17641 cell_area_um2=11129 wire_length_um=6.3668e+05 power_mw=53.884 period_ns=0.8 setup_slack_ns=0.007518 hold_slack_ns=0.006608 timed_endpoints=78368 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kvc_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Timing, IR and coverage equal the first run's. Mutants: 29 of 30 and 18 of 20 caught; the
survivors are 26, 94 and 102, and 110 is caught.

Top
---

``signoff run signoff/kvc_quadrant.toml --record -j 8`` (``make signoff``, after the partition's
run, on the partition's judged GDS):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 882 s
   PASS  slack        36 of 36 items passed, 1017 s
   PASS  lvs          7 of 7 items passed, 1132 s
   PASS  coverage     3 of 3 items passed, 1608 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  gatesim      24 of 24 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 3627 s
   PASS  clocks       16 of 16 items passed, 3718 s
   PASS  drc          3 of 3 items passed, 4216 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 231 s
   figures: bench_stream_gbps=10 synth_cells=43895 die_area_um2=1.226e+05 core_area_um2=1.2107e+05 cell_area_um2=10776 wire_length_um=7.3687e+05 power_mw=299.51 period_ns=0.8 setup_slack_ns=0.08107 hold_slack_ns=0.006843 timed_endpoints=1.1616e+05 exceptions=17 excepted_endpoints=13784 max_delays_ns=2.4 multicycles=3
   SIGNOFF PASS kvc_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +81.1 ps (functional, SS, ``scan_en`` into the divider's SE pin), hold +6.8 ps (shift, FF,
in the transmit FIFO's pointer synchronizer; functional +10.1 ps at FF), static IR 1.28% of the
top, coverage 99.8% of lines and 98.9% of branches. The stream goal is met (10.00 GB/s in the
workload run). Mutants: 26 of 30 and 20 of 20 in control logic caught. Survivors 7, 15 and 19 are
the known ones. The new survivor 2 inverts the load condition of the largest-T_REFI register of
bank 9 in vault 2, which then follows the present T_REFI, so after a lowering that bank's room
test is the stricter one of the value now in force. The quadrant's ``refresh_write`` streams do
not wait at that bank. The partition's ``stream_refi`` failed on a scheduler whose room test took
the larger of the value at the refresh and the present one (4.67 GB/s in its raise-then-lower
round); the mutant's room test, which follows the present value alone, was not run there. No
quadrant test for it was written, and it is listed. Release 1.2's survivor 4 (the settling wait after a T_REFI write) is
no longer drawn.

Own checks, simulations and equivalence
---------------------------------------

``make signoff`` then ran ``make -k checks``, ``make -k simulations`` and ``make -k equivalence``
on the same build, and ended with status 0:

==================================  ===============================================================
Check                               Result
==================================  ===============================================================
flat setup, func, SS                +17.3 ps (vault ck_dram groups), top ck_core +74.6 ps
flat hold, func, FF                 +10.1 ps (top ck_core)
flat hold, shift, FF                +9.7 ps
ck_link crossings                   3,901 ends bounded and free of hold, at SS and FF
insertion ck_core                   559.9 ps at SS, 352.0 ps at FF (limit 650 ps)
insertion ck_dram per vault         552.3 to 555.0 ps at SS, 342.1 to 344.5 ps at FF (765 ps)
insertion ck_cfg                    538.8 ps at SS, 301.3 ps at FF (765 ps)
skew in a domain                    48.1 ps at SS, 36.7 ps at FF (top ck_core; limit 60 ps)
skew across levels                  50.6 ps at SS, 69.4 ps at FF (120 ps)
skew at ck_core-ck_dram crossings   24.4 ps at SS, 41.3 to 43.8 ps at FF (60 ps)
clock slew                          32.5 ps at SS (a register file's read clock), 0 over
SLVT share                          19.2% vault, 5.9% top, 17.1% quadrant (28%)
IR sum                              VDD 1.695% (top 1.284% + vault 0.411%), VSS 1.488% (2%); estimate
starting utilization                63.0% of the partition's core (63%)
channels                            7.53 um between vaults, 8.00 um between SRAMs (12 um)
black-box views                     budgets and the joined timing of both black boxes pass, and
                                    each bad case fails
==================================  ===============================================================

The partition's SLVT share rose from 12.5% because the scan enable tree's buffers are SLVT and
the repairs swapped more cells to it. Simulations: the divider phase run, the four-state runs,
scan shift through every chain of both final netlists and the behavioural models' run pass, and
each bad copy of the models fails. Both final netlists are proved equal to their RTL (EQUIVALENT,
exit 0). The partition's copy with the gate ahead of ``tsv_row_act`` changed (now ``_106670_``)
ends NOT-EQUIVALENT, as it must. The partition's first one-gate copy (the 101st AND2, now
``_067285_``) ended INCONCLUSIVE (exit 2) after about 14 minutes of its 1,800 s budget, as on the
release 1.2 netlist, and stays listed.

Hand-off
--------

``make handoff`` wrote the hand-off views of this build (build/handoff: 38 files, the views of
both levels and the black boxes, in its manifest with their sizes and sha256), with the
constraints' reference registers from the partition's first sign-off report and the top's. It
was written again after the black-box abstracts were written from the release 1.3 abstracts
(commit ``905fd65``): of the views from release 1.2's abstracts only 8 of the PHY's 523 pins and
3 of the array's 329 still faced their pins, and now all do. The budget and joined-timing checks
of the black boxes pass, and their bad cases fail.
