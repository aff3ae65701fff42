Runs
====

Each row is a run that decided something. Timing is setup at SS with 5% derates and the
specification's uncertainty, ideal clocks before the clock tree; hold likewise. Overflow is the
tracks over capacity at a trial global route. Area is the standard-cell area.

=========================  =====  ===========  =========  ===========  ==========  =======  =====  ========
Run                        Level  Stage        WNS (ps)   TNS (ps)     Hold (ps)   Over     DRC    Area um2
=========================  =====  ===========  =========  ===========  ==========  =======  =====  ========
first placement, depth 48  vault  placement    -26.4      -808.8       0           6,774    n/a    9,159
first placement, depth 48  top    placement    -59.2 (1)  -11,095 (1)  0           n/a      n/a    9,166
placement, depth 56        vault  placement    +6.5       0            +9.2        1,714    n/a    10,251
placement, depth 56        top    placement    -32.6 (2)  -32.6 (2)    +25.0       746      n/a    10,600
frozen RTL, 63% outline    vault  routed, ECO  +5.4       0            -2.9 (3)    625 (4)  0      10,874
frozen RTL, 63% outline    top    routed, ECO  +39.3 (2)  0 (2)        +11.2 (5)   4 (4)    0      10,685
whole sign-off             vault  sign-off     +3.0       0            -22.9 (6)   n/a      0 (7)  10,874
flat timing, both levels   all    own check    +39.8      0            -18.9 (8)   n/a      n/a    n/a
second whole sign-off      vault  sign-off     +5.0       0            -0.7 (9)    n/a      0      10,992
second whole sign-off      top    sign-off     met (10)   0            -31.3 (11)  n/a      0      10,555
second flat timing         all    own check    +35.1      0            -27.2 (12)  n/a      n/a    n/a
third whole sign-off       vault  sign-off     +4.5       0            +0.3        n/a      0      11,017
third whole sign-off (13)  vault  sign-off     +5.4       0            +0.3        n/a      0      11,017
third whole sign-off       top    sign-off     +61.8      0            +5.4 (14)   n/a      0      10,788
third flat timing          all    own check    +42.8      0            +9.3 (15)   n/a      n/a    n/a
fourth whole sign-off      vault  sign-off     +5.4       0            +0.3        n/a      0      11,017
fourth, before vault (16)  top    sign-off     +59.9      0            +4.6        n/a      0      10,741
fourth, second (18)        top    sign-off     n/a        n/a          n/a         n/a      n/a    10,741
fourth flat timing         all    own check    +42.1      0            +7.0 (17)   n/a      n/a    n/a
fifth whole sign-off (19)  vault  sign-off     +5.4       0            +0.3        n/a      0      11,017
fifth whole sign-off (19)  top    sign-off     +59.9      0            +4.6        n/a      0      10,741
fifth flat timing          all    own check    +42.1      0            +7.0 (17)   n/a      n/a    n/a
release 1.0 (20)           vault  sign-off     +5.4       0            +0.3        n/a      0      11,017
release 1.0 (20)           top    sign-off     +59.9      0            +4.6        n/a      0      10,741
release 1.0 flat timing    all    own check    +42.1      0            +7.0 (17)   n/a      n/a    n/a
1.1 window, header at 25%  vault  global rt.   -0.4 (21)  -0.8         n/a         7,094    n/a    10,508
1.1 window, header corner  vault  routed, ECO  -30.0      -74.3        -4.1        305      0      10,927
1.1, 0 ps input minimum    vault  routed, ECO  -8.3       -60.7        -19.7 (22)  n/a      0      11,108
1.1, bus hold split        vault  routed, ECO  +6.0       0            +6.0 (22)   n/a      0      11,391
1.1, bus hold split        top    routed, ECO  +27.8      0            +9.1 (22)   n/a      0      10,708
release 1.1 sign-off       vault  sign-off     +9.7       0            +8.8        n/a      0      11,391
release 1.1 sign-off (23)  top    sign-off     +36.7      0            +3.2        n/a      0      10,708
release 1.1 flat timing    all    own check    +27.8      0            +6.8 (22)   n/a      n/a    n/a
1.1, oldest-request RTL    vault  routed       n/a (24)   n/a          n/a         2,973    3      n/a
1.1, stitched at the pins  vault  routed, ECO  -4.1       -4.1         -8.6 (22)   868      0      11,375
1.1, wire driver, reset    vault  routed, ECO  +7.5       0            +6.4 (22)   868      0      11,376
release 1.1 second (25)    vault  sign-off     +7.7       0            +6.7        n/a      0      11,376
release 1.1 second (25)    top    sign-off     +57.5      0            +4.4 (22)   n/a      0      10,747
release 1.1 second flat    all    own check    +43.0      0            +9.2        n/a      n/a    n/a
1.2 trial, depth 52 (26)   vault  routed, ECO  +11.5      0            +9.6        n/a      0      10,886
1.2 trial, review's RTL    vault  routed, ECO  +4.3       0            +9.3 (22)   n/a      0      10,899
release 1.2 layout         top    routed, ECO  +25.4      0            +10.0       n/a      0      10,825
release 1.2 (27)           vault  sign-off     +6.9       0            +6.1 (28)   n/a      0      10,899
release 1.2 (27)           top    sign-off     +34.9      0            +5.5 (22)   n/a      0      10,825
release 1.2 flat timing    all    own check    +25.4      0            +8.4 (22)   n/a      n/a    n/a
release 1.2, vault (29)    vault  sign-off     +6.9       0            +6.1 (28)   n/a      0      10,899
1.3 first layout (30)      vault  routed, ECO  -16.0      -1,684.4     +10.4       n/a      0      10,976
1.3, 20 ps CTS margin      vault  routed, ECO  -11.9      -80.5        +9.7        n/a      0      10,850
1.3, scan enable tree      vault  routed, ECO  +15.1      0            +10.3       n/a      1      11,016
1.3, M5 off pin columns    vault  routed, ECO  +15.3      0            +5.4        n/a      0      11,129
release 1.3 layout         top    routed, ECO  +73.8      0            +4.2        n/a      0      10,776
release 1.3 (31)           vault  sign-off     +7.5       0            +6.6 (22)   n/a      0      11,129
release 1.3 (31)           top    sign-off     +81.1      0            +6.8 (22)   n/a      0      10,776
release 1.3 flat timing    all    own check    +17.3      0            +9.7 (22)   n/a      n/a    n/a
release 1.3, vault (32)    vault  sign-off     +7.5       0            +6.6 (22)   n/a      0      11,129
=========================  =====  ===========  =========  ===========  ==========  =======  =====  ========

(1) all on paths through the partitions' ``tsv_*`` pins, which the partition's timing view times
against ck_core. (2) leaving those paths out; with them -261.2 ps.
(3) at FF in functional mode, 5 bus input ends; -21.0 ps in shift. (4) tracks over the
adjusted capacity at global route, every edge with free tracks; the router ends with 0
violations. (5) functional hold at FF without the TSV paths, which the partition's view mis-times
(-539.9 ps there). (6) shift hold at FF on ``tsv_rdata``; functional hold -0.2 fs. (7) no marker
outside the rules that stock blocks break too. (8) at the TSV outputs at FF; shift hold -158.8 ps
at SS (constraints). (9) at FF in shift mode at one bus input; -0.4 ps in func. (10) every
functional item at SS, TT and FF, the TSV paths included. (11) shift mode at FF; functional hold
met. (12) shift mode at FF; ``tsvN_rdata`` into the vaults -9.7 ps at FF in func, TSV outputs
+28.3 ps. (13) commit ``852456e``, scan-out buffers at their pins; the first
third run (``bfa937b``) passed too, and a top built on it failed electrical on ``scan_out[1]``
in a run of ``--only slack,electrical``. (14) worst
of both modes at SS, TT and FF; static IR 1.24% on VDD. (15) shift mode at FF; every check of
``make checks`` passes, the IR sum 1.58%. (16) commit ``433c57e``, top with ``u_cfg`` ungated
for the equivalence proof; run on a new machine before the partition's own run, so levels failed
(no run of the partition had judged its GDS) and power and IR left the vaults out; every other
check passed. (17) shift mode at FF; the own checks pass. (18) after the partition's run; 26
checks passed, and it was stopped with DRC and levels still running, so it has no
verdict. (19) both levels on one commit and one build, with the benches that answer the mutant
survivors; the build's files equal a clean CI build of ``a8b6c1a``. (20) commit ``b581cb6`` from a clean clone
with an empty build folder, ``make signoff`` whole; the final files equal those of (19). (21)
ideal clocks at placement; the global route failed. (22) shift mode at FF. (23) SIGNOFF FAIL on
the levels check and the stream goal (9.90 GB/s), 28 checks passed; levels passed after a second
whole run of the partition, and the stream goal is listed. (24) the final report stopped on the
router's shorts (no parasitics kept); 22.6% of the die above 100% at global route. (25) both
levels in one ``make signoff`` on the build of ``4ff030b``; SIGNOFF PASS at both. (26) the
refresh rework before its review, in a scratch build; trial floorplans at depths 50 to 56 set
the depth (runs/refresh_release_1_2.rst). (27) both levels in one ``make signoff`` on the build
of ``f536d3a``; SIGNOFF PASS at both, and ``make signoff`` ended with status 0. (28) shift mode
at SS. (29) the partition alone again on the same build, with the forward test that kills the
first run's new mutant survivor (commit ``c6aef2a``). (30) the mended RTL with the release 1.2
flow; every failing end a scan flop's SE pin, from ``scan_en`` (runs/refresh_release_1_3.rst).
(31) ``make signoff`` on the build of ``aa77e02``; SIGNOFF PASS at both, and ``make signoff``
ended with status 0. (32) the partition alone again on the same build, with the starve run that
kills the first run's new control survivor (commit ``65156f6``).

Timing in the routed rows is the flow's own report on extracted parasitics with propagated
clocks, and in the sign-off rows the sign-off command's.

Records:

* synthesis_first.rst: cell counts by level and unit, and the window depth.
* placement_first.rst: the first placement of both levels.
* placement_depth56.rst: the outline at 56 entries, congestion and placed timing.
* verification_first.rst: benches, mutants, coverage, models and own simulations.
* layout_first.rst: clock trees, routing, ECO and views of both levels on the frozen RTL.
* verification_mutants.rst: tests for the mutant survivors and the bench weaknesses, coverage.
* signoff_first.rst: the first whole sign-off of each level and the own checks.
* verification_quadrant_mutants.rst: quadrant tests for the mutant survivors, gate-level start.
* signoff_second.rst: second whole sign-off of both levels, own checks, what changed.
* signoff_third.rst: third whole sign-off (SIGNOFF PASS at both levels), the IR analysis at the
  vaults' pins, own checks.
* signoff_fourth.rst: the top's netlist proved equal to its RTL, the top laid out again with
  ``u_cfg`` ungated, fourth whole sign-off of both levels, own checks, CI on a clean checkout.
* clocks_both_corners.rst: insertion per clock and per vault, skew and clock slew at SS and FF.
* ci_time.rst: CI with its steps side by side, timed on a clean clone.
* mutants_kvc_vault.rst: tests and proofs for the partition's mutant survivors.
* mutants_kvc_quadrant.rst: tests and proofs for the quadrant's mutant survivors.
* equivalence_kvc_vault.rst: the partition's proof, decided with ck_dram cut at its gate.
* signoff_fifth.rst: SIGNOFF PASS of both levels on one commit, own checks, simulations.
* handoff_first.rst: the hand-off views of both levels and their stand-alone SDC.
* blackbox_first.rst: black-box views of the link PHY and the TSV array, their joined timing
  with the quadrant, the behavioural models' run, the fix of the top's TT and FF views.
* mutants_last_two.rst: the rules and bench checks that answer the last two mutant survivors.
* release_1_0.rst: release 1.0, ``make signoff`` whole from a clean clone, and the hand-off.
* handoff_references.rst: the hand-off constraints made to name the sign-off's own reference
  registers, one copy per mode and corner.
* eco_t_faw.rst: release 1.1, the four-activate window carried into the routed 1.0 partition by
  the ECO stages; the incremental routing attempts, the whole route and its figures.
* mutants_release_1_1.rst: coverage and mutants of release 1.1 on the patched sources.
* stream_rates.rst: 16-, 32- and 64-byte open-row streams at the quadrant, one vault at a time,
  and what bounds each.
* layout_release_1_1.rst: release 1.1 laid out again from its RTL; the header macro's move, the
  output registers at their pins, the split of hold at the bus ports, the partition's shift repair;
  the second run from the oldest-request RTL (stitching at the pins, routing repair).
* signoff_release_1_1.rst: the sign-off of both release 1.1 levels, own checks and simulations.
* signoff_release_1_1_second.rst: the sign-off of the second release 1.1 layouts (SIGNOFF PASS at
  both levels), own checks, simulations and equivalence.
* handoff_release_1_1.rst: the hand-off views of the signed-off release 1.1 build.
* refresh_release_1_2.rst: release 1.2, the two refresh faults on the release 1.1 RTL, the
  rework and its review, the trial floorplans that set the window depth at 52, trial layouts.
* signoff_release_1_2.rst: release 1.2 laid out at both levels and signed off (SIGNOFF PASS at
  both), the partition judged again on the final benches, own checks, simulations, equivalence.
* refresh_release_1_3.rst: release 1.3, the stream loss after T_REFI writes on the release 1.2
  RTL, the mend, the trial floorplans that set the window depth at 50, the trial layouts that led
  to the scan enable tree and the M5 obstruction over the register files' pin columns.
* signoff_release_1_3.rst: release 1.3 laid out at both levels and signed off (SIGNOFF PASS at
  both), the partition judged again on the final benches, own checks, simulations, equivalence.

Pictures: kvc_quadrant_routed_release_1_3.png and kvc_vault_routed_release_1_3.png are the routed
levels of the build judged in signoff_release_1_3.rst (``make pictures`` with 0.5 and 0.25 um a
pixel, scaled to 507 and 244 pixels wide with 64 colours by ImageMagick's convert).
kvc_quadrant_routed_release_1_2.png and kvc_vault_routed_release_1_2.png are the routed
levels of the build judged in signoff_release_1_2.rst, drawn and scaled the same way as release
1.1's. kvc_quadrant_routed_release_1_1.png and kvc_vault_routed_release_1_1.png are the routed
levels of the build judged in signoff_release_1_1_second.rst (``make pictures`` with 0.9 and
0.45 um a pixel, scaled to 507 and 244 pixels wide with 64 colours by ImageMagick's convert). kvc_quadrant_routed.png is the routed top of the build signed off in signoff_fifth.rst,
drawn with M4 and the layers above it hidden (``make pictures``). kvc_vault_routed.png is the
routed partition of the build judged in signoff_third.rst (commit ``852456e``), whose final files
are those of the signed-off build. kvc_vault_placed.png and
kvc_quadrant_placed.png are the placed stage of the build of the frozen RTL recorded in
layout_first.rst (flow of commit ``9b717e6``, with the clock-gate net names of ``fd7dc93``). The depth-56 rows come from the clean-checkout CI run at commit
``9d7a215``; the depth-48 rows from the working tree before the flow's first commit. signoff.csv
holds the figures that the sign-off command recorded (``--record``).
