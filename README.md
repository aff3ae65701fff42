# Kirkenes-VC

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube. It takes request
packets from a serial link (two 16-byte FLITs a cycle with credits), buffers them, switches them
by address to four vault controllers, and returns their responses on the link. Each vault
controller reorders requests for open rows while keeping same-line order, forwards write data to
younger reads, runs 16-byte atomics, protects data with SEC-DED, and drives its own TSV port on a
divided DRAM clock. It is built in ASAP7 at a 1.25 GHz core clock as one top level
(`kvc_quadrant`, 8 SRAM macros) with four copies of one hardened partition (`kvc_vault`, 5
register-file macros each).

![Routed quadrant](runs/kvc_quadrant_routed.png)

The picture is the routed top with the four routed vaults along the north edge and the empty
keep-out below vault 2, from the build recorded in runs/layout_first.rst.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size and at the real
clocks. The sign-off command has run whole on each level once (both SIGNOFF FAIL), and again with
`--only` on the partition after a naming fault was mended. The RTL is frozen at commit
`c6199bb`, with the outline given in doc/plan.rst (Floorplan, Outline at RTL freeze): vault
100.71 x 181.17 um, die 428.84 x 285.89 um.

Closed:

* specification, review table (R1 to R31), integration notes, ordering and link models;
* RTL of both levels at full size, frozen; the refresh stall of review row R30 is fixed, and
  the quadrant's link runs at 2.000 and 1.994 FLITs per ck_link cycle;
* benches: vault 12 of 12 runs, quadrant 9 of 9, stream figure 10.00 GB/s at both levels;
  coverage 99.8% of lines and 98.7% of branches (vault), 99.7% and 98.7% (quadrant); vault
  mutants 28 of 30;
* clock trees as planned: insertion, skew and clock slew within their limits at SS and FF
  (own script, flat);
* both levels routed with 0 router violations; vault setup met at every corner in sign-off;
* sign-off checks that pass on the vault: placement, grid, macros, routing, electrical, corners,
  DRC, LVS (as far as the kit allows), SDC, constrained, exceptions, clocks, bench, coverage,
  mutants, goals, and on the renamed netlist equivalence, crossings, power, parasitics and the
  gate-level runs; at the top: placement, grid, macros, routing, DRC, LVS, RTL, structure,
  equivalence, parasitics, corners, power, SDC, constrained, exceptions, bench and coverage;
* own checks: flat timing setup at every clock, insertion, skew and clock slew, SLVT share
  13.7%, starting utilization 62.9%, channels 7.5 to 8 um, keep-out empty; scan shift through
  every chain and the four-state run on both final netlists; divider phase.

Open (each row is in signoff/pending with its figure):

* hold at the TSV outputs in flat timing (-5.0 ps SS, -18.9 ps FF), because `tsv_ck` leaves the
  ck_dram tree after the TSV registers' clock (review R32);
* hold in shift mode: vault -22.9 ps at FF on `tsv_rdata` (R34); at the top `cfg_ck` is timed as
  data and the resets reach their synchronizers early in shift, constraint faults (R33);
* the partition's timing view times its `tsv_*` pins against ck_core, so the top's own report
  and sign-off read the TSV paths as misses; flat timing judges them, where setup is met;
* at the top 24 pins exceed the slew limit (worst 490.8 ps) on the TSV port nets, which are
  kept from repair;
* static IR drop: vault 0.77% against its 0.5% share, top 3.04% on VDD against 1.5%;
* quadrant mutants 21 of 30 (at least 85% needed), so they are not in CI yet; the gate-level
  runs of the quadrant's workload and linkrate fail on its synthesized netlist at core cycle 4
  (cause not yet found); the ck_cfg divider registers fail port skew by design choice;
* the sign-off's RTL reader did not finish the vault in 15 minutes once;
* the equivalence checker ends undecided on a whole level (each vault unit proves alone), so it
  is not in CI.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +3.0 ps (sign-off, every corner); flat quadrant +39.8 ps ck_core, +40.9 ps ck_dram | signoff_first |
| Hold | met at FF and SS, both modes | vault func -0.2 fs (1 end), shift -22.9 ps; flat TSV outputs -18.7 ps FF, shift -158.8 ps SS | signoff_first |
| Stream throughput per vault | 10.0 GB/s | 10.00 at both levels | verification_mutants |
| Full link rate both ways | 2 FLITs per ck_link cycle | rx 2.000, tx 1.994 | verification_mutants |
| Partition size | about 70,000 cells | 60,218 synthesized, 72,662 routed | signoff_first |
| Starting utilization | 63% | 62.9% (vault at floorplan) | layout_first |
| Outline | 3:2 | 428.84 x 285.89 um | layout_first |
| Channels | at most 12 um | 7.53 um (vaults), 8.00 um (SRAMs) | signoff_first |
| Insertion delay | 650 ps ck_core, 765 ps ck_dram and ck_cfg | 574.5, 574.1, 550.0 ps at SS | signoff_first |
| Skew | 60 ps in a domain, 120 ps across levels, 60 ps at crossings | 41.8, 57.5, 36.2 ps at SS | signoff_first |
| SLVT share | at most 28% | 14.1% vault, 11.5% top, 13.7% quadrant | signoff_first |
| Static IR drop | 2% (1.5% top, 0.5% vault) | vault 0.77%, top 3.04% (VDD) | signoff_first |
| Router DRC | 0 | 0 at both levels | layout_first |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at both levels | signoff_first |

Figures come from the run records named, in runs/. The layout and sign-off figures are of the
build of the frozen RTL with the flow at commit `9b717e6` and the clock-gate net names of the
following commit; runs/README.rst gives the table of runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design and bench checks at both levels, the flow at full size through detailed routing, ECO and
views at both levels, the early sign-off on both placed levels, the floorplan and scan check,
the routed check (flow/common/check_routed.py, which fails on a router violation or negative
slack that signoff/pending does not list), the own checks' bad cases, and the partition's
coverage and mutants. `make` rebuilds every result from the committed files; each stage is keyed
on its inputs' content. `make signoff` runs the sign-off command whole on both levels and the own
checks (`make checks`, checks/checks.mk), and the netlist simulations (tests/tests.mk).

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, rumur for the models, and the synthesis, layout, simulation and
equivalence tools listed with their versions in tools/README.rst. Everything that names those
tools lives in tools/.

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
| tools/ | everything that names a specific tool |
