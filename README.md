# Kirkenes-VC

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube. It takes request
packets from a serial link (two 16-byte FLITs a cycle with credits), buffers them, switches them
by address to four vault controllers, and returns their responses on the link. Each vault
controller reorders requests for open rows while keeping same-line order, forwards write data to
younger reads, runs 16-byte atomics, protects data with SEC-DED, and drives its own TSV port on a
divided DRAM clock. It is built in ASAP7 at a 1.25 GHz core clock as one top level
(`kvc_quadrant`, 8 SRAM macros) with four copies of one hardened partition (`kvc_vault`, 5
register-file macros each).

![Routed quadrant](runs/kvc_quadrant_routed_release_1_1.png)

The picture is the routed top of release 1.1 with M4 and the layers above it hidden: the four
vaults along the north edge, the eight SRAMs of the ingress and egress buffers, four at each end
of the south half, the empty keep-out below vault 2, and the top's cells with their M1 to M3
wiring between them. It is drawn from the build judged in runs/signoff_release_1_1_second.rst;
the clock tree is not marked apart.

## Release 1.0

Release 1.0 is commit `b581cb6`. From a clean clone with an empty build folder, `make signoff`
rebuilt both levels in 3 hours and gave SIGNOFF PASS to the partition and then to the top, and
every own check, netlist simulation and equivalence proof passed (runs/release_1_0.rst). Its
hand-off views are described in doc/integration.rst. For release 1.0 these were closed: SIGNOFF
PASS at both levels with their goals; coverage 99.8% of lines and 98.7% of branches (vault) and 99.7% and 98.8%
(quadrant), mutants 30 of 30 and 18 of 20 in control logic (vault) and 27 of 30 and 20 of 20
(quadrant); both final netlists proved equal to their RTL in CI, with one-gate copies failing;
clock trees, flat timing, SLVT share, floorplan and IR sum by the own checks; scan shift and the
four-state run on both final netlists; the hand-off views with the black-box views of the link
PHY and the TSV array (`make handoff`).

## Release 1.1 (signed off at both levels; integration notes not updated)

Release 1.1 changes the RTL and lays both levels out again from it:

* the DRAM four-activate window (T_FAW, vault register 0x12, reset 20 cycles), which stacked
  DRAM dies enforce and release 1.0 lacks;
* a configuration request held through a core reset is no longer acknowledged and then undone:
  the ck_cfg logic takes its reset before cfg_ck stops and at the first edge after the restart;
* refresh is kept off an open-row stream at every legal T_REFI and window depth 16 to 56: each
  bank may be refreshed early, in an early span before its due time, while no request in the
  window wants it and neither the last column pick nor the oldest request in the window is to it
  or to one of the three banks below it (the oldest request marks a stream that has just started);
* every bank is refreshed within T_REFI also with T_RC above T_RAS + T_RP: a bank takes no new
  activate in a block span before its due time;
* the link-up flag from ck_link into ck_cfg is bounded like the ck_link to ck_core crossings, in
  the constraints and the hand-off constraints.

The first attempt at the four-activate window was an ECO on the routed 1.0 partition (commit
`505795a`). Its incremental routing did not converge, and the partition routed again whole
missed the ECO's frozen bounds. Its stages, patches and sign-off configurations (flow/eco,
eco/t_faw, signoff/*_eco.toml, designs/*_eco.json) stay in the tree outside the build and CI, and
run at that commit.

Closed for release 1.1:

* interface specification and design plan: Four-activate window, Refresh (turns, early and
  block spans, their bounds, the early choice's view of a stream that has just started, the
  write order of timing registers), Resets at the ports (which cfg_ck edges after a core reset
  still serve a request), Throughput (how the quadrant's bench finds that a vault's window has
  filled), the starvation bound derived again (250 of 256 cycles at the reset values), the split
  of hold at the vault's bus ports; seven sentences of the specification corrected;
* design review rows R40 to R52; R43 to R47 come from a review of the refresh rules by a reviewer
  with no part in them, worked through a cycle model of the written rules; R52 (a stream that
  starts beside a burst of early choices) is answered by the oldest-request term;
* benches: vault 12 runs (new: `stream_refresh` with sweeps at T_REFI 4,875, 2,437 and 768,
  `refresh_deadline`; the DRAM model checks the refresh turns, spans and bounds in every run, and
  the bench checks every early choice of its stream rounds against the window and the oldest
  request), quadrant 12 runs (new: `cfg_reset`, `stream_sizes`); each new run fails on the release
  1.0 logic that it tests, which the sign-off command checks as a [[fault]] of each level; the
  DRAM model's idle-vault refresh check allows for a bank activated within T_RC of its early span,
  so `refresh_deadline` also passes with the kit's cell models (`make bench-one`);
* the flat timing script fails on any path between ck_link and another clock that is not bounded
  or keeps a hold check, and its bad case fails;
* both levels laid out again at full size from the final RTL (runs/layout_release_1_1.rst,
  section Second run): SIGNOFF PASS at both levels in one `make signoff`, the partition first
  (29 checks; setup +7.7 ps, hold +6.7 ps) and then the top (30 checks, levels and the stream
  goal among them; setup +57.5 ps, hold +4.4 ps) (runs/signoff_release_1_1_second.rst); `make
  signoff` ends with status 1 only because the own floorplan check fails on the listed starting
  utilization;
* own checks on both levels: flat timing at SS and FF in both modes, every ck_link crossing
  bounded, clock trees, SLVT share and IR sum pass; the divider phase, four-state, scan shift and
  models' runs pass; both final netlists are proved equal to their RTL, and their one-gate copies
  in CI fail;
* coverage and mutants: vault 29 of 30 and 18 of 20 in control logic, quadrant 27 of 30 and 19 of
  20, above the bars.

Open for release 1.1 (signoff/pending, with figures):

* the partition's starting utilization is 64.9% against 63%: the die-area goal is locked, the
  architecture sets the window depth once, and the refresh logic of release 1.1 adds about 3,300
  cells (own floorplan check, signoff/pending); depths 54 and 52 would give 63.7% and 62.3%;
* a stream can lose up to about 40 beats once, before it has filled the window, where a bank just
  above its first bank was refreshed just before its first request arrived (design plan,
  Throughput); from their 64th beat the quadrant's workload write streams carry 9.90 GB/s in
  vaults 0 and 2, and 10.00 once the window has filled, as the specification measures;
* where 16 × P < R + 16 + T_RFC + max(X, T_RCD), which the legal register ranges allow only
  with T_RC and T_RFC together close to T_REFI, requests to a bank may wait without bound while
  refresh stays within T_REFI (interface specification, Refresh; review row R43);
* open-row streams of 16 and 32 bytes run below 10 GB/s (table below, runs/stream_rates.rst);
* the integration notes still give release 1.0's figures; `make handoff` writes release 1.1's
  views from the signed-off build (runs/handoff_release_1_1.rst);
* mutant survivors without a test: the partition's 26 (an order bit of the early choice) and the
  quadrant's 93 (a window entry's dependency); the partition's 102 is proved up to four scheduler
  rules, and the quadrant's 15 and 19 up to one stated fact each, which no bench can reach
  (runs/mutants_kvc_vault.rst, runs/mutants_kvc_quadrant.rst);
* the TSV and link paths rest on the specification's budgets, and the register files and SRAMs on
  typical-only models, so their timing, power and IR figures are estimates;
* the first one-gate copy of each level for the equivalence proof ends with no answer and stays
  out of CI (signoff/pending); the other copies in CI fail as they must.

The release 1.1 figures come from the build of commit `4ff030b` (runs/signoff_release_1_1_second.rst),
whose final files later commits do not change.

## Targets and results

The release 1.0 column is the signed-off build of `b581cb6`. The release 1.1 column is the
build of commit `4ff030b`, with the sign-off command's figures and the own checks' (`make
signoff`).

| Target | Specification | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +5.4 ps, top +59.9 ps (sign-off); flat +42.1 ps at SS | vault +7.7 ps, top +57.5 ps (sign-off); flat +43.0 ps at SS | signoff_fifth, signoff_release_1_1_second |
| Hold | met at FF and SS, both modes | vault +0.3 ps, top +4.6 ps (sign-off); flat +7.0 ps (shift, FF) | vault +6.7 ps, top +4.4 ps (sign-off, shift at FF); flat +9.2 ps (func, FF) | signoff_fifth, signoff_release_1_1_second |
| Stream throughput per vault, 64-byte open-row streams | 10.0 GB/s | 10.00 at both levels | 10.00 at both levels, the partition's stream rounds at T_REFI 4,875, 2,437 and 768 included; 9.90 from the 64th beat in the quadrant's workload writes, before the window has filled | signoff_release_1_1_second |
| Open-row streams of 16 and 32 bytes (quadrant, one vault at a time) | 10.0 GB/s (requirements) | not measured | 16-byte reads 5.00, writes 6.15 to 6.40; 32-byte reads 8.00, writes 10.00 (bounded by the response path: one packet in flight per vault, two rest cycles) | stream_rates |
| Full link rate both ways | 2 FLITs per ck_link cycle | rx 2.000, tx 1.994 | quadrant `test=linkrate` passes | verification_mutants |
| Partition size | about 70,000 cells | 60,218 synthesized, 76,607 routed | 63,561 synthesized, 77,500 routed | signoff_fifth, signoff_release_1_1_second |
| Starting utilization | 63% | 62.9% (vault at floorplan) | 64.9% (the outline is fixed; the refresh logic adds about 3,300 cells) | layout_release_1_1 |
| Outline | 3:2, die area at most 122,610 um2 (vault 18,250 um2) | 428.84 x 285.89 um, 122,600 um2 (vault 18,246 um2) | unchanged | plan |
| Channels | at most 12 um | 7.53 um (vaults), 8.00 um (SRAMs) | unchanged | signoff_fifth |
| Insertion, ck_core | 650 ps | 553.3 ps at SS, 346.5 ps at FF | 601.0 ps at SS, 369.1 ps at FF | clocks_both_corners, signoff_release_1_1_second |
| Insertion, ck_dram per vault | 765 ps | 553.8 to 557.2 ps at SS; 340.9 to 345.1 ps at FF | 595.9 to 601.5 ps at SS; 359.2 to 364.0 ps at FF | clocks_both_corners, signoff_release_1_1_second |
| Insertion, ck_cfg | 765 ps | 534.7 ps at SS, 296.6 ps at FF | 570.9 ps at SS, 315.0 ps at FF | clocks_both_corners, signoff_release_1_1_second |
| Skew in a domain | 60 ps | 32.8 ps at SS, 24.5 ps at FF (worst, vault) | 32.5 ps at SS, 21.2 ps at FF (worst, top ck_core) | clocks_both_corners, signoff_release_1_1_second |
| Skew across levels | 120 ps | 38.3 ps at SS, 49.2 ps at FF | 49.7 ps at SS, 55.2 ps at FF | clocks_both_corners, signoff_release_1_1_second |
| Skew at ck_core-ck_dram crossings | 60 ps | 34.0 ps at SS, 37.0 ps at FF | 32.5 ps at SS, 40.8 ps at FF | clocks_both_corners, signoff_release_1_1_second |
| Clock slew at every tree pin | library and clock-path limits | all within, both modes, SS and FF | all within (worst 133.6 ps at SS on the top's ck_cfg delay chain, limit 320 ps) | clocks_both_corners, signoff_release_1_1_second |
| SLVT share | at most 28% | 15.2% vault, 7.0% top, 13.9% quadrant | 17.8% vault, 8.1% top, 16.2% quadrant | signoff_fifth, signoff_release_1_1_second |
| Static IR drop | 2% (1.5% top, 0.5% vault) | VDD 1.58% (top 1.24% + vault 0.34%), VSS 1.46%; estimate | VDD 1.71% (top 1.30% + vault 0.41%), VSS 1.50%; estimate | signoff_fifth, signoff_release_1_1_second |
| Mutants caught | at least 85% (70% control) | vault 30 of 30, 18 of 20; quadrant 27 of 30, 20 of 20 | vault 29 of 30, 18 of 20; quadrant 27 of 30, 19 of 20 | release_1_0, signoff_release_1_1_second |
| Router DRC | 0 | 0 at both levels | 0 at both levels | signoff_fifth, signoff_release_1_1_second |
| Equivalence | each level's netlist proved equal to its RTL, in CI | both proved | both proved; one-gate copies fail, but each level's first copy ends with no answer (pending) | equivalence_kvc_vault, signoff_release_1_1_second |
| CI time | about 30 minutes | 35.3 minutes on a clean clone of `12557a9` | 25.2 minutes on a clean clone of `d181655`, three steps at a time on an idle machine; final files equal the judged build's | ci_time, signoff_release_1_1_second |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels from a clean clone, `b581cb6` | PASS at both levels in one `make signoff` on the build of `4ff030b` | release_1_0, signoff_release_1_1_second |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs its steps side by side, at most
four at a time: the sign-off command's lock, design and bench checks at both levels, the flow at
full size through detailed routing, ECO and views at both levels, the early sign-off on both
placed levels, the floorplan and scan check, the routed check (flow/common/check_routed.py, which
fails on a router violation or negative slack that signoff/pending does not list), the own
checks' bad cases, the mutant proofs and their controls, the behavioural models' run and its
bad copies, the black-box check and its bad cases, the equivalence proofs of both levels'
final netlists against their RTL with copies that have one gate changed (which must fail), and
both levels' coverage and mutants. `make` rebuilds every result from the committed files; each
stage is keyed on its inputs' content. `make signoff` runs the sign-off command whole on both
levels (the partition's beside the top's layout, the top's alone), then the own checks, netlist
simulations and equivalence proofs (checks/checks.mk, tests/tests.mk, tools/equivalence.mk).
`make handoff` writes the hand-off views with a manifest (flow/handoff.mk); its constraints name
the sign-off's own reference registers, one copy per mode and corner
(runs/handoff_references.rst).

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, rumur for the models, z3 for the mutant proofs, and the synthesis,
layout, simulation and equivalence tools listed with their versions in tools/README.rst.
Everything that names those tools lives in tools/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds our own macro models |
| tb/ | testbenches, reference model, DRAM model, divider phase bench |
| tests/ | four-state, divider phase and scan shift runs, bad inputs of the own checks |
| model/ | Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, macro, pin, power grid, scan, clock tree, routing and ECO scripts per level |
| checks/ | own sign-off scripts: flat timing, clock trees, SLVT share, floorplan, IR sum |
| designs/, signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, review table, models, integration notes |
| runs/ | run table, run records, sign-off figures and layout pictures |
| blackbox/ | LEF, Liberty and behavioural models of the link PHY and the TSV array, their budget and joined-timing check |
| eco/ | patches of the four-activate window as an ECO on release 1.0, run at commit `505795a` |
| tools/ | everything that names a specific tool |
