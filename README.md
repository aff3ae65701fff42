# Kirkenes-VC

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube. It takes request
packets from a serial link (two 16-byte FLITs a cycle with credits), buffers them, switches them
by address to four vault controllers, and returns their responses on the link. Each vault
controller reorders requests for open rows while keeping same-line order, forwards write data to
younger reads, runs 16-byte atomics, protects data with SEC-DED, and drives its own TSV port on a
divided DRAM clock. It is built in ASAP7 at a 1.25 GHz core clock as one top level
(`kvc_quadrant`, 8 SRAM macros) with four copies of one hardened partition (`kvc_vault`, 5
register-file macros each).

![Placed quadrant](runs/kvc_quadrant_placed.png)

The picture is the placed top with the four vault abstracts along the north edge, from the run
recorded in runs/placement_depth56.rst.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned and placed at full
size at the real clocks. No clock tree, routing or GDS exists yet, so the sign-off command has
only judged the lock, design, bench, coverage and mutant checks and the early constraint checks.
RTL freeze is not declared.

Closed so far:

* specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
  integration notes (doc/integration.rst);
* ordering and link protocol model checks (doc/models.rst, `make -C model model`), both passing;
* RTL of both levels at full size, `WINDOW_DEPTH` set to 56;
* vault bench: all 12 runs pass under the sign-off command, stream figure 10.00 GB/s;
  coverage and mutants pass;
* quadrant bench: 8 of 9 runs pass;
* four-state run after reset and divider phase run pass at both levels;
* placed timing at SS: the partition meets both clocks; the top's own paths are within 33 ps.

Open (each row is in signoff/pending with its figure):

* quadrant `linkrate` run: the transmit side reaches 1.92 FLITs per ck_link cycle against 2,
  because a refresh stall in the vaults empties the egress buffer;
* quadrant stream figure 9.99 GB/s against 10.0;
* partition mutants pass at 26 of 30 (the bare minimum), with six survivors not yet answered by
  a better test (runs/verification_first.rst); the quadrant's coverage and mutants wait for
  `linkrate`;
* the partition's timing view times its `tsv_*` pins against ck_core, so the top's TSV paths
  read as misses there; the flat timing script that judges them is not written yet;
* clock trees, routing, GDS, hand-off views, scan shift simulation, equivalence in CI, IR drop,
  skew and insertion delay, and the whole sign-off runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core | 0.8 ns at SS, 5% OCV | vault +22.3 ps, top own paths -32.6 ps (placed, ideal clocks) | placement_depth56 |
| ck_dram | 1.6 ns | vault +6.5 ps (placed, ideal clocks) | placement_depth56 |
| Stream throughput per vault | 10.0 GB/s | vault bench 10.00, quadrant bench 9.99 | verification_first |
| Full link rate both ways | 2 FLITs per ck_link cycle | rx 2.000, tx 1.920 | verification_first |
| Partition size | about 70,000 cells | 59,415 flat (65,130 with units kept) at depth 56 | synthesis_first |
| Top size | about 28,000 cells | 43,605 flat | synthesis_first |
| Starting utilization | 63% | 62.7% at floorplan, 66.8% placed (vault) | placement_depth56 |
| Outline | 3:2 | 426 x 284 um, vault 100 x 180 um | placement_depth56 |
| Channels | at most 12 um | 7.5 um | placement_depth56 |
| SLVT share | at most 28% | 13.9% vault, 6.4% top, counted from the placed DEFs (no script yet) | placement_depth56 |
| Skew, insertion delay | 60, 120, 60 ps; 650, 765 ps | not measured, no clock tree yet | |
| Static IR drop | 2% (1.5% top, 0.5% vault) | not measured | |
| Sign-off | SIGNOFF PASS at both levels | not run whole | |

Figures come from the runs named. The placement and synthesis figures at depth 56 are those of the
clean-checkout CI run at commit `9d7a215`; runs/README.rst gives the rest.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design and bench checks at both levels, the partition's coverage and mutants beside the flow
through placement, the early sign-off on both placed levels, and the floorplan and scan check
(flow/check_floorplan.tcl). `make` rebuilds every result from the committed files; each stage
is keyed on its inputs' content. Other targets: `make synth`, `make place`, `make early`,
`make check-floorplan`, `make pictures`, `make -C model model` (outside CI),
`tests/four_state/run.sh` and `tests/divider_phase.sh`.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, rumur for the models, and the synthesis, layout, simulation and
equivalence tools listed with their versions in tools/README.rst. Everything that names those
tools lives in tools/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds our own macro models |
| tb/ | testbenches, reference model, DRAM model, divider phase bench |
| tests/ | four-state run and divider phase script |
| model/ | Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, macro, pin, power grid, scan and placement scripts per level |
| designs/, signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, review table, models, integration notes |
| runs/ | run table, run records and layout pictures |
| tools/ | everything that names a specific tool |
