Release 1.1, second layout: sign-off, own checks and simulations
================================================================

The layouts of runs/layout_release_1_1.rst, section Second run (the refresh that sees a starting
stream), judged by the sign-off command at both levels and by the project's own checks,
simulations and equivalence proofs. Both levels' whole runs were started from the working copy at
commit ``4ff030b``: the RTL of ``91ab5a5``, the layout of ``94b1772``, the benches and the DRAM
model of ``1d71387``. Later commits change no input of the flow or of the sign-off.

Benches before the runs
-----------------------

``signoff run ... --only lock,design,bench`` on each level, before the layouts: the partition's 15
runs pass (68 s), among them ``stream_refresh`` with the T_REFI 768 sweep back in (86 rounds,
lowest window 10.00 GB/s); the quadrant's 16 runs pass (74 s), its stream figure 10.00. The
quadrant's workload run prints beside it the figure from each stream's 64th beat: 9.90 GB/s for
the write streams of vaults 0 and 2, before their window has filled (design plan, Throughput).

Partition
---------

``signoff run signoff/kvc_vault.toml --record -j 6`` (``make signoff``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 454 s
   PASS  bench        15 of 15 items passed, 821 s
   PASS  coverage     3 of 3 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  gatesim      24 of 24 items passed, 1658 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 152 s
   figures: bench_stream_gbps=10 synth_cells=63561 die_area_um2=18246 core_area_um2=17641 cell_area_um2=11376 wire_length_um=6.5311e+05 power_mw=54.506 period_ns=0.8 setup_slack_ns=0.00773 hold_slack_ns=0.006735 timed_endpoints=80804 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kvc_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +7.7 ps (functional, SS), hold +6.7 ps (shift, FF; functional +9.7 ps at FF), static IR
0.41%, coverage 99.8% of lines and 99.0% of branches. Mutants: 29 of 30 and 18 of 20 in control
logic caught; the survivors are the known 26 (all: the early choice's order bit), 93 and 102
(control). The fault ``refresh_fixed_turns`` (patch regenerated for the new scheduler) is caught
by the bench.

A first whole run of the partition had started on the benches of ``94b1772`` and was stopped
after 25 minutes (all that had run passed) when the DRAM model's idle-vault check was corrected
(commit ``1d71387``), so that both levels' runs read one set of benches.

Top
---

``signoff run signoff/kvc_quadrant.toml --record -j 8`` (``make signoff``, after the partition's
run, on the partition's judged GDS):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 786 s
   PASS  lvs          7 of 7 items passed, 893 s
   PASS  bench        16 of 16 items passed, 957 s
   PASS  gatesim      24 of 24 items passed, 1651 s
   PASS  clocks       16 of 16 items passed, 2631 s
   PASS  mutants      2 of 2 items passed, 2794 s
   PASS  drc          3 of 3 items passed, 3068 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 162 s
   figures: bench_stream_gbps=10 synth_cells=43851 die_area_um2=1.226e+05 core_area_um2=1.2107e+05 cell_area_um2=10747 wire_length_um=7.2617e+05 power_mw=302.27 period_ns=0.8 setup_slack_ns=0.057506 hold_slack_ns=0.004369 timed_endpoints=1.1598e+05 exceptions=17 excepted_endpoints=13796 max_delays_ns=2.4 multicycles=3
   SIGNOFF PASS kvc_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +57.5 ps (functional, SS), hold +4.4 ps (shift, FF; functional +9.7 ps at FF), static IR
1.30% of the top, coverage 99.5% of lines and 98.9% of branches, mutants 27 of 30 and 19 of 20
(survivors 7, 15 and 19, and 93 in control logic, all known). The stream goal is met: 10.00 GB/s
in the workload run, whose window starts once each vault's window has filled.

Own checks, simulations and equivalence
---------------------------------------

``make signoff`` then ran ``make -k checks``, ``make -k simulations`` and ``make -k equivalence``
on the same build. The own checks pass except the listed starting utilization, which makes
``make signoff`` end with status 1:

==================================  ===============================================================
Check                               Result
==================================  ===============================================================
flat setup, func, SS                +43.0 ps (group ck_dram0, in vault 0), top ck_core +52.0 ps
flat hold, func, FF                 +9.2 ps (ck_dram_fwd2)
flat hold, shift, FF                +9.8 ps
ck_link crossings                   3,905 ends bounded and free of hold, at SS and FF
insertion ck_core                   601.0 ps at SS, 369.1 ps at FF (limit 650 ps)
insertion ck_dram per vault         595.9 to 601.5 ps at SS, 359.2 to 364.0 ps at FF (765 ps)
insertion ck_cfg                    570.9 ps at SS, 315.0 ps at FF (765 ps)
skew in a domain                    32.5 ps at SS, 21.2 ps at FF (top ck_core; limit 60 ps)
skew across levels                  49.7 ps at SS, 55.2 ps at FF (120 ps)
skew at ck_core-ck_dram crossings   32.5 ps at SS, 40.8 ps at FF (60 ps)
clock slew                          133.6 ps at SS (top ck_cfg delay chain, limit 320 ps), 0 over
SLVT share                          17.8% vault, 8.1% top, 16.2% quadrant (28%)
IR sum                              VDD 1.710% (top 1.298% + vault 0.411%), VSS 1.503% (2%); estimate
scan chains                         4 chains of 3,035, 3,035, 3,035 and 3,033 flops in the partition
starting utilization                FAIL: 64.9% of the partition's core against 63% (listed)
==================================  ===============================================================

Simulations: the divider phase run passes in all four vaults and at the top, the four-state runs
pass on both RTLs and both final netlists, scan shift passes through every chain of both final
netlists, the behavioural models' run passes and each of its bad copies fails. Both final
netlists are proved equal to their RTL (EQUIVALENT, exit 0). The partition's two one-gate copies
in CI (the bypass mux, the gate ahead of ``tsv_row_act``, now named by instance) and the top's
copy of its first AND2 end NOT-EQUIVALENT, as they must. ``make check-routed`` passes at both
levels.

CI
--

``.ci/run`` on a clean clone of ``d181655`` with an empty build folder and an empty HOME passed
in 1,510 s (25.2 minutes), three steps at a time (``CI_JOBS=3``) on an otherwise idle machine.
Its final netlists and DEFs of both levels equal those of the judged build byte for byte.
The hand-off views are in runs/handoff_release_1_1.rst.
