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
keep-out below vault 2, from the build recorded in runs/signoff_second.rst.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size and at the real
clocks. The sign-off command last ran whole on the partition at commit `a6c4f03` and on the top
built on it (both SIGNOFF FAIL), recorded in runs/signoff_second.rst. The RTL is frozen at
commit `c6199bb` with one coding change for the sign-off's RTL reader (`e8bdc3c`, function
unchanged), and the outline is given in doc/plan.rst (Floorplan, Outline at RTL freeze): vault
100.71 x 181.17 um, die 428.84 x 285.89 um.

Closed:

* specification, review table (R1 to R38), integration notes, ordering and link models;
* RTL of both levels at full size, frozen;
* benches: vault 12 of 12 runs, quadrant 11 of 11, stream figure 10.00 GB/s at both levels;
  coverage 99.8% of lines and 98.7% of branches (vault), 99.7% and 98.8% (quadrant); vault
  mutants 28 of 30; the DRAM model checks the TSV edge rule behind the top's multicycle paths;
* clock trees as planned: insertion, skew and clock slew within their limits at SS and FF
  (own script, flat); `tsv_ck` leaves ahead of the TSV registers, and the TSV outputs meet hold
  flat (+28.3 ps at FF);
* both levels routed with 0 router violations;
* sign-off checks that pass on the vault: placement, size, structure, grid, design, crossings,
  macros, equivalence, LVS (as far as the kit allows), parasitics, corners, bench, coverage,
  power, DRC, IR (0.34%), routing, gate-level runs, exceptions, constrained, clocks, RTL, mutants
  and goals; at the top: placement, size, structure, design, grid, crossings, RTL, equivalence,
  electrical, parasitics, corners, LVS, macros, routing, coverage, bench, power, exceptions,
  clocks (with the ck_cfg divider listed as an offset), constrained and SDC, and every
  functional timing item;
* own checks: flat setup at every clock, insertion, skew, clock slew, SLVT share 14.3%, starting
  utilization 62.9%, channels 7.5 to 8 um, keep-out empty; scan shift through every chain and
  the four-state run on both final netlists; divider phase.

Open (each row is in signoff/pending with its figure):

* vault: slew on 11 pins where the ECO moved port buffers to their pins (mended at `cb52429`,
  judged with `--only`, not yet by a whole run); a shift constraint on an input (mended); hold
  at FF short by under 1 ps at `reg_wdata[7]`; the run's figures are not yet recorded;
* top: static IR drop 2.24% on VDD at the vaults' current nodes against its 1.5% share (the grid
  had been judged without the vaults' current before); hold in shift mode (-31.3 ps at FF) between trees that ck_scan drives together;
  the gate-level shift run on the final netlist from non-zero starts; quadrant mutants 25 of 30
  in the whole run (85% needed), so they are not in CI; the top is open while the vault's whole
  run fails; both levels' recorded figures are those of the first runs;
* flat timing: `tsvN_rdata` hold into the vaults at FF (-9.7 ps), and shift hold;
* the IR sum waits for the top's drop;
* the equivalence checker ends undecided on a whole level (each vault unit proves alone), so it
  is not in CI; the sign-off's own equiv and rtl checks pass.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +5.0 ps (sign-off); top met at every corner; flat met at every clock | signoff_second |
| Hold | met at FF and SS, both modes | vault -0.4 ps func, -0.7 ps shift at FF (1 end); top shift -31.3 ps at FF; flat `tsvN_rdata` -9.7 ps at FF | signoff_second |
| Stream throughput per vault | 10.0 GB/s | 10.00 at both levels | signoff_second |
| Full link rate both ways | 2 FLITs per ck_link cycle | rx 2.000, tx 1.994 | verification_mutants |
| Partition size | about 70,000 cells | 60,218 synthesized, 76,288 routed | signoff_second |
| Starting utilization | 63% | 62.9% (vault at floorplan) | signoff_second |
| Outline | 3:2 | 428.84 x 285.89 um | layout_first |
| Channels | at most 12 um | 7.53 um (vaults), 8.00 um (SRAMs) | signoff_second |
| Insertion delay | 650 ps ck_core, 765 ps ck_dram and ck_cfg | 563.6, 557.3, 553.6 ps at SS | signoff_second |
| Skew | 60 ps in a domain, 120 ps across levels, 60 ps at crossings | 34.7, 45.3, 34.2 ps at SS | signoff_second |
| SLVT share | at most 28% | 15.2% vault, 9.4% top, 14.3% quadrant | signoff_second |
| Static IR drop | 2% (1.5% top, 0.5% vault) | vault 0.34%, top 2.24% (VDD) | signoff_second |
| Router DRC | 0 | 0 at both levels | signoff_second |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at both levels | signoff_second |

Figures come from the run records named, in runs/. The layout and sign-off figures of
signoff_second are of the partition built at commit `a6c4f03` and the top built on it with the
files of commit `d74efcb`; runs/README.rst gives the table of runs.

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
