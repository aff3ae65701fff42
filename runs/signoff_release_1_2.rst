Release 1.2: layout and sign-off
================================

Both levels laid out again from the release 1.2 RTL (runs/refresh_release_1_2.rst) with the
release 1.1 flow unchanged, and judged by the sign-off command and by the project's own checks,
simulations and equivalence proofs. The build is of commit ``f536d3a`` (the RTL of ``a6055b3``,
window depth 52). The partition was judged twice: ``make signoff`` on the benches of ``f536d3a``,
and then again alone on the benches of ``c6aef2a``, whose forward run kills the mutant that the
first run left (below). Later commits change no input of the flow or of the sign-off.

Layout
------

The flow's own reports after the ECO stage (extracted parasitics, propagated clocks):

==========  ============  ==========  =====================  ==========  ===========  ========
Level       Setup SS      Hold FF     Router DRC, antennas   Cells       Cell area    Util.
==========  ============  ==========  =====================  ==========  ===========  ========
partition   +4.3 ps       +9.3 ps     0, 0                   74,857      10,899 um2   69.5%
top         +25.4 ps      +10.0 ps    0, 0                   59,776      10,825 um2   78.5%
==========  ============  ==========  =====================  ==========  ===========  ========

The partition starts at 63.3% of its core at floorplan (own floorplan check), against 64.9% in
release 1.1, and is less crowded: 69.5% after routing against 72.6%. Its worst setup end is a bus
input (``req_data[60]`` into the intake register, behind hold buffers), as in release 1.1. The
top's first clock-tree stage was cut short when a second flow process was started by mistake in
the same build folder; it was run again whole from placement before anything read it.

Partition
---------

``signoff run signoff/kvc_vault.toml --record -j 6`` (``make signoff``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 396 s
   PASS  bench        15 of 15 items passed, 746 s
   PASS  coverage     3 of 3 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1299 s
   PASS  gatesim      24 of 24 items passed, 1773 s
   PASS  mutants      2 of 2 items passed, 1873 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 168 s
   figures: bench_stream_gbps=10 synth_cells=61777 die_area_um2=18246 core_area_um2=17641 cell_area_um2=10899 wire_length_um=6.411e+05 power_mw=53.27 period_ns=0.8 setup_slack_ns=0.006932 hold_slack_ns=0.006066 timed_endpoints=78990 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kvc_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +6.9 ps (functional, SS, ``req_data[60]``), hold +6.1 ps (shift, SS, ``rsp_ready``;
functional +10.2 ps at FF), static IR 0.41%, coverage 99.8% of lines and 99.0% of branches. Both
faults fail the bench (``refresh_fixed_turns``, ``refresh_moving_lead``). Mutants: 28 of 30 and
18 of 20 in control logic caught. The control survivors are the known ones, renumbered: 94 (the
response unit's ``issue_read``, 93 in release 1.1) and 103 (the atomic unit's ``have_operand``,
102), both proved before. The new survivor 0 sets bit 0 of the beat offset of the youngest
same-line request to 0 for one window entry, so a write that starts at an odd beat looks one beat
lower to the forwarding test. The forward run now places such writes behind every window entry
in turn with reads they cover in part and in full (commit ``c6aef2a``), and fails on the mutant
forced at each entry index 0 to 51.

The partition again, alone, on the benches of ``c6aef2a`` (``make signoff-whole-kvc_vault``, the
same build):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed, 951 s
   PASS  gatesim      24 of 24 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2116 s
   PASS  faults       2 of 2 items passed, 212 s
   figures: bench_stream_gbps=10 synth_cells=61777 die_area_um2=18246 core_area_um2=17641 cell_area_um2=10899 wire_length_um=6.411e+05 power_mw=53.27 period_ns=0.8 setup_slack_ns=0.006932 hold_slack_ns=0.006066 timed_endpoints=78990 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kvc_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Timing, IR and coverage are those of the first run. Mutants: 29 of 30 and 18 of 20 caught; the
survivors are 26 (the early choice's order bit, known, no test) and 94 and 103 (control, proved
before). The forward run prints "odd-beat writes: 104 rounds behind 0 to 51 fillers, 104 with both
writes held behind their reads, 104 covered reads and 104 forwards, 104 partly covered reads".

Top
---

``signoff run signoff/kvc_quadrant.toml --record -j 8`` (``make signoff``, after the partition's
run, on the partition's judged GDS):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 480 s
   PASS  slack        36 of 36 items passed, 674 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 1791 s
   PASS  clocks       16 of 16 items passed, 2357 s
   PASS  mutants      2 of 2 items passed, 2636 s
   PASS  drc          3 of 3 items passed, 3067 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 169 s
   figures: bench_stream_gbps=10 synth_cells=43900 die_area_um2=1.226e+05 core_area_um2=1.2107e+05 cell_area_um2=10825 wire_length_um=7.3799e+05 power_mw=297.38 period_ns=0.8 setup_slack_ns=0.034919 hold_slack_ns=0.005459 timed_endpoints=1.16e+05 exceptions=17 excepted_endpoints=13772 max_delays_ns=2.4 multicycles=3
   SIGNOFF PASS kvc_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +34.9 ps (functional, SS, in the switch), hold +5.5 ps (shift, FF, ``tsv2_rdata[37]``;
functional +9.6 ps at FF), static IR 1.27% of the top, coverage 99.7% of lines and 98.8% of
branches. The stream goal is met: 10.00 GB/s in the workload run; from the 64th beat, before the
window has filled, the write streams of vaults 0 and 2 give 9.90. Mutants: 26 of 30 and 20 of 20
in control logic caught. Survivors 7, 15 and 19 are the known ones. The new survivor 4 shortens
the settling wait after a T_REFI write from 7 to 3 cycles, after which the turns take a higher P
at the next turn; the vault derives the new P in 3 cycles, so the mutant at most takes it one
turn earlier, which the specification also allows ("from the first turn after a T_REFI write,
once the vault has derived it"), and no bench can tell. It is listed; no proof was run.

The quadrant's stream-size run gives 16-byte reads 5.00, 16-byte writes 6.21 to 6.29, 32-byte
reads 8.00 and 32-byte writes 10.00 GB/s per vault, one vault at a time.

Own checks, simulations and equivalence
---------------------------------------

``make signoff`` then ran ``make -k checks``, ``make -k simulations`` and ``make -k equivalence``
on the same build, and ended with status 0:

==================================  ===============================================================
Check                               Result
==================================  ===============================================================
flat setup, func, SS                +25.4 ps (top ck_core), partition groups +40.1 ps and more
flat hold, func, FF                 +10.0 ps (top ck_core)
flat hold, shift, FF                +8.4 ps
ck_link crossings                   3,897 ends bounded and free of hold, at SS and FF
insertion ck_core                   600.3 ps at SS, 358.4 ps at FF (limit 650 ps)
insertion ck_dram per vault         584.0 to 587.9 ps at SS, 354.3 to 357.9 ps at FF (765 ps)
insertion ck_cfg                    564.5 ps at SS, 313.5 ps at FF (765 ps)
skew in a domain                    46.9 ps at SS, 33.3 ps at FF (top ck_core; limit 60 ps)
skew across levels                  53.1 ps at SS, 44.8 ps at FF (120 ps)
skew at ck_core-ck_dram crossings   36.8 ps at SS, 33.7 ps at FF (60 ps)
clock slew                          32.8 ps at SS (a register file's write clock), 0 over
SLVT share                          12.5% vault, 7.5% top, 11.7% quadrant (28%)
IR sum                              VDD 1.680% (top 1.269% + vault 0.411%), VSS 1.475% (2%); estimate
starting utilization                63.3% of the partition's core (63%)
channels                            7.53 um between vaults, 8.00 um between SRAMs (12 um)
scan chains                         4 chains of 2,984, 2,984, 2,984 and 2,981 flops in the partition
==================================  ===============================================================

Simulations: the divider phase run passes in all four vaults and at the top, the four-state runs
pass on both RTLs and both final netlists, scan shift passes through every chain of both final
netlists, the behavioural models' run passes and each of its bad copies fails. Both final
netlists are proved equal to their RTL (EQUIVALENT, exit 0). The partition's two one-gate copies
in CI (the bypass mux, and the gate ahead of ``tsv_row_act``, now ``_105776_``) and the top's copy
of its first AND2 end NOT-EQUIVALENT, as they must.

The partition's first one-gate copy (the 101st AND2, ``_065167_`` in this netlist) ended
INCONCLUSIVE (exit 2) after about 13 minutes of its 1,800 s budget, as on release 1.0's netlist,
and stays listed.

Hand-off
--------

``make handoff`` then wrote the hand-off views of this build (build/handoff: 37 files, the views
of both levels and the black boxes, in its manifest with their sizes and sha256), with the
constraints' reference registers from the partition's second sign-off report and the top's.
