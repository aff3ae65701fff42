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
keep-out below vault 2, from the build recorded in runs/signoff_fourth.rst.

## Status

The partition is **signed off** at commit `433c57e` (SIGNOFF PASS, whole run). The top was laid
out again at `433c57e` so that its netlist proves equal to its RTL, and its whole run there is
not finished: a first whole run passed 28 checks and failed levels only, because it ran on a new
machine before the partition's own run; a second, after the partition's, had passed 26 checks
(every timing, electrical, IR, power, LVS, gate-level, coverage and mutants check) when the session had
to land, with DRC and levels still running, so it has no verdict. The top built at
`852456e`, before that change, passed whole (runs/signoff_third.rst). Both levels are routed to
GDS at full size and at the real clocks. The RTL is
frozen at commit `c6199bb` with one coding change for the sign-off's RTL reader (`e8bdc3c`,
function unchanged), and the outline is given in doc/plan.rst (Floorplan, Outline at RTL freeze):
vault 100.71 x 181.17 um, die 428.84 x 285.89 um.

Closed:

* specification, review table (R1 to R39), integration notes, ordering and link models;
* RTL of both levels at full size, frozen;
* benches: vault 12 of 12 runs, quadrant 11 of 11, stream figure 10.00 GB/s at both levels;
  coverage 99.8% of lines and 98.7% of branches (vault), 99.7% and 98.8% (quadrant); mutants
  28 of 30 (vault) and 26 of 30 (quadrant), both in CI; the DRAM model checks the TSV edge rule
  behind the top's multicycle paths;
* the partition: SIGNOFF PASS (28 checks, setup +5.4 ps, hold +0.3 ps, IR 0.34%);
* the top at `433c57e`: every check of the sign-off passed in one of its two whole runs but
  levels, mutants and DRC, which passed at `852456e`; setup and hold met in both modes at SS,
  TT and FF;
* equivalence at the top: the top's final netlist is proved equal to its RTL by the
  equivalence checker in CI (31 s), and a copy with one gate changed fails; the top's `u_cfg`
  keeps its enable multiplexers for it (doc/plan.rst, Scan and clock gating);
* clock trees as planned: insertion, skew and clock slew within their limits at SS and FF
  (own script, flat);
* both levels routed with 0 router violations;
* own checks on the final files: flat setup and hold at every clock in both modes at SS and FF
  (worst setup +42.1 ps, worst hold +7.0 ps, shift at FF), insertion, skew, clock slew, SLVT
  share 13.9%, starting utilization 62.9%, channels 7.5 to 8 um, keep-out empty (the IR sum
  not run at `433c57e`); scan shift through every chain and the four-state run on both final netlists;
  divider phase.

Open:

* the top's whole sign-off at `433c57e` has no verdict yet (Status above); rerun
  `signoff run signoff/kvc_quadrant.toml --record` after the partition's run.

In signoff/pending, with its figure:

* the equivalence checker ends undecided on the partition, so its proof is not in CI. The
  vault's ck_dram registers sit behind the divider's clock gate of the RTL, and the checker
  leaves the 256 gates that synthesis puts behind it unpaired; leaving those registers ungated
  was measured to cost the vault 122 ps of setup, and is not applied. The sign-off's own equiv
  and rtl checks pass at both levels. tools/README.rst (Equivalence) gives the runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +5.4 ps (sign-off); top +59.9 ps; flat +42.1 ps | signoff_fourth |
| Hold | met at FF and SS, both modes | vault +0.3 ps; top +4.6 ps; flat +7.0 ps (shift, FF) | signoff_fourth |
| Stream throughput per vault | 10.0 GB/s | 10.00 at both levels | signoff_fourth |
| Full link rate both ways | 2 FLITs per ck_link cycle | rx 2.000, tx 1.994 | verification_mutants |
| Partition size | about 70,000 cells | 60,218 synthesized, 76,607 routed | signoff_fourth |
| Starting utilization | 63% | 62.9% (vault at floorplan) | signoff_fourth |
| Outline | 3:2 | 428.84 x 285.89 um | layout_first |
| Channels | at most 12 um | 7.53 um (vaults), 8.00 um (SRAMs) | signoff_fourth |
| Insertion delay | 650 ps ck_core, 765 ps ck_dram and ck_cfg | 553.3, 557.2, 534.7 ps at SS | signoff_fourth |
| Skew | 60 ps in a domain, 120 ps across levels, 60 ps at crossings | 32.8, 38.3, 34.0 ps at SS | signoff_fourth |
| SLVT share | at most 28% | 15.2% vault, 7.0% top, 13.9% quadrant | signoff_fourth |
| Static IR drop | 2% (1.5% top, 0.5% vault) | vault 0.34%, top passed, figure not read (second run unfinished) | signoff_fourth |
| Mutants caught | at least 85% | vault 28 of 30, quadrant 26 of 30 (first top run) | signoff_fourth |
| Router DRC | 0 | 0 at both levels | signoff_fourth |
| Equivalence | each level's netlist proved equal to its RTL | top proved (CI); vault undecided | signoff_fourth |
| Sign-off | SIGNOFF PASS at both levels | vault PASS; top unfinished (see Status) | signoff_fourth |

Figures come from the run records named, in runs/. The layout and sign-off figures of
signoff_fourth are of both levels built at commit `433c57e`; the partition's files are byte for
byte those of a clean build of `f4a57f5`, and no input of its flow changed from `852456e`.
runs/README.rst gives the table of runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design and bench checks at both levels, the flow at full size through detailed routing, ECO and
views at both levels, the early sign-off on both placed levels, the floorplan and scan check,
the routed check (flow/common/check_routed.py, which fails on a router violation or negative
slack that signoff/pending does not list), the own checks' bad cases, the equivalence proof of
the top's final netlist against its RTL and its bad case (a copy with one gate changed, which
must fail), and both levels' coverage and mutants. `make` rebuilds every result from the
committed files; each stage is keyed on its inputs' content. `make signoff` runs the sign-off
command whole on both levels, the own checks (`make checks`, checks/checks.mk), the netlist
simulations (tests/tests.mk) and the equivalence proofs of both levels (tools/equivalence.mk), and
fails while the partition's proof stays undecided.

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
