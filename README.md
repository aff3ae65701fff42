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

The picture is the routed top with M4 and the layers above it hidden: the four routed vaults
along the north edge, the eight SRAMs of the ingress and egress buffers, four at each end of the
south half, the empty keep-out below vault 2, and the top's cells with their M1 to M3 wiring
between them. It is drawn from the build signed off in runs/signoff_fifth.rst; the clock tree is
not marked apart.

## Release 1.0

Release 1.0 is commit `b581cb6`. From a clean clone with an empty build folder, `make signoff`
rebuilt both levels in 3 hours and gave SIGNOFF PASS to the partition and then to the top, and
every own check, netlist simulation and equivalence proof passed (runs/release_1_0.rst).

* Signed off by the sign-off command: both levels whole, each with its goals, at the commit's
  own build (27 checks passed at the partition, 28 at the top; the lock check is not applicable
  in a clone apart from the project and passes in the working checkout).
* Passed beside it: the own checks (flat timing at SS and FF in both modes, clock trees, SLVT
  share, floorplan, IR sum, black-box budgets and joined timing), the netlist simulations
  (four-state, scan shift, divider phase, behavioural models) and both equivalence proofs.
* Not signed off: the partition's first bad equivalence copy (signoff/pending); the TSV and link
  timing beyond the specification's budgets, since the partners are black boxes that carry
  those budgets; the macros' corners beyond their typical-only models; TT clock figures.

Later commits change no input of the 1.0 layout or of its sign-off, which `make signoff-1.0` now
runs: they add run records, documents, the black-box files and per-corner constraints to the
hand-off, and release 1.1 below.

## Release 1.1 (in progress)

Release 1.1 adds the DRAM four-activate window (T_FAW, vault register 0x12, reset 20 cycles),
which stacked DRAM dies enforce and release 1.0 lacks: at the reset values 1.0 issues activates
in cycles 0, 4, 8, 12 and 16. The change is an ECO on the signed-off 1.0 layouts. The frozen RTL,
benches and scripts stay as they are, so `make` still builds release 1.0 and `make signoff-1.0`
signs it off; the RTL, bench and model changes are patches in eco/t_faw that make applies to a
copy, and the ECO stages (flow/eco) carry the new logic into the routed 1.0 partition and give
the top the new partition views. `make signoff` signs off the ECO'd levels (`kvc_vault-eco`,
`kvc_quadrant-eco`, signoff/*_eco.toml, each with a [frozen] table against its 1.0 database).

Done so far:

* specification and plan (interface specification, Four-activate window; design plan,
  Four-activate window and Starvation bound, where the bound is derived again), and the change's
  review (rows R40 to R42);
* the bench with the new T_FAW check fails on the frozen 1.0 RTL (9 of 12 partition runs and 3
  of 12 quadrant runs, with the T_FAW message) and passes on the patched RTL; that failure is a
  [[fault]] of the partition's ECO configuration; coverage and mutants on the patched sources
  match 1.0 (partition 30 of 30 and 18 of 20, quadrant 27 of 30 and 20 of 20,
  runs/mutants_release_1_1.rst);
* the ECO stages: 674 cells carried into the routed partition, functional setup +2.0 ps at SS and
  hold +1.9 ps at FF by the flow's own report; the top keeps its 1.0 layout and meets timing with
  the new partition views; the ECO'd partition's final netlist is proved equal to the patched RTL,
  and a copy with one gate of the new logic changed fails (runs/eco_t_faw.rst).

Open:

* the ECO'd partition keeps 4 router violations and misses shift hold at FF by 1.3 ps on 2 ends,
  so neither ECO'd level has been through the sign-off command yet (signoff/pending);
* incremental routing of the ECO did not converge in ten attempts, so the partition is routed
  again whole and its [frozen] bounds on cells added, resized and moved and nets routed again are
  missed (signoff/pending);
* the ECO stages add about 47 minutes to CI (about 65 to 70 in all);
* the hand-off and a clean-clone `make signoff` of release 1.1.

The figures of this section come from the ECO build of the stages of commit `7e3e28c` (a later
commit changes only what the patched copy carries).

## Status

Both levels are **signed off** (Release 1.0 above). The final files of the release build equal
those of the fifth whole sign-off byte for byte (GDS header dates aside), so the layout, timing,
clock and IR figures below hold for both.
Both levels are routed to GDS at full size and at the real clocks. The RTL is frozen at commit
`c6199bb` with one coding change for the sign-off's RTL reader (`e8bdc3c`, function unchanged),
and the outline is given in doc/plan.rst (Floorplan, Outline at RTL freeze): vault
100.71 x 181.17 um, die 428.84 x 285.89 um, both within the die-area goals of the locked limits.

Closed:

* specification, review table (R1 to R39), integration notes, ordering and link models;
* RTL of both levels at full size, frozen;
* benches: vault 12 runs, quadrant 12, stream figure 10.00 GB/s at both levels; coverage
  99.8% of lines and 98.7% of branches (vault), 99.7% and 98.8% (quadrant); mutants 30 of 30
  and 18 of 20 in control logic (vault), 27 of 30 and 20 of 20 (quadrant), in the release run and
  in CI. The last two
  survivors without an answer are killed by bench checks of two new rules of the interface
  specification (runs/mutants_last_two.rst); the other survivors are proved or argued
  equivalent (runs/mutants_kvc_vault.rst, runs/mutants_kvc_quadrant.rst), and the proofs run in
  CI (`make mutant-proofs`);
* SIGNOFF PASS at both levels, goals included (Targets below);
* equivalence at both levels in CI: each final netlist is proved equal to its RTL by the
  equivalence checker (partition 52 to 75 s, with ck_dram cut at the divider's gate; top 27 to
  31 s), and one-gate copies fail (runs/equivalence_kvc_vault.rst);
* clock trees: insertion per clock and per vault, skew in each domain, across the levels and at
  the crossings, and clock slew at every tree pin, within their limits at SS and FF in both
  modes (own script, flat; runs/clocks_both_corners.rst);
* own checks on the final files: flat setup and hold in both modes at SS and FF, SLVT share,
  starting utilization, channels, keep-out, IR sum, black-box budgets and joined timing; scan
  shift through every chain and the four-state run on both final netlists; divider phase; the
  behavioural models' run;
* hand-off (`make handoff`): each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  databases and stand-alone SDC of both modes, and the black-box LEF, Liberty and behavioural
  models of the link PHY and the TSV array, with a manifest (runs/handoff_first.rst,
  runs/blackbox_first.rst, runs/release_1_0.rst);
* CI on a clean clone in 35 minutes (49 to 53 beside other work) with its steps side by side
  (runs/ci_time.rst).

Open:

* CI takes 35 minutes on a quiet machine and 49 to 53 beside other work, against its aim of 30.
  The top's ECO pass on shift hold inserts one buffer at a time (17.6 minutes) and sets most of
  the path.
* The partition's mutant 102 is proved up to four scheduler rules (its fact A2 is now proved);
  the quadrant's 15 and 19 are proved up to one stated fact each, which no bench can reach
  (runs/mutants_kvc_vault.rst, runs/mutants_kvc_quadrant.rst).
* The TSV and link paths rest on the specification's budgets, and the register files and SRAMs
  on typical-only models, so their timing, power and IR figures are estimates. The black-box
  views carry those budgets and no silicon timing.

In signoff/pending, with its figure:

* the partition's first bad copy for the equivalence proof (one AND2 made an OR2 in a bank's
  precharge wait) ends with no answer, so its target fails and stays out of CI; two other
  one-gate copies fail as they must.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +5.4 ps, top +59.9 ps (sign-off); flat +42.1 ps at SS, +247.9 ps at FF | signoff_fifth |
| Hold | met at FF and SS, both modes | vault +0.3 ps, top +4.6 ps (sign-off); flat +7.0 ps (shift, FF) | signoff_fifth |
| Stream throughput per vault | 10.0 GB/s | 10.00 at both levels | signoff_fifth |
| Full link rate both ways | 2 FLITs per ck_link cycle | rx 2.000, tx 1.994 | verification_mutants |
| Partition size | about 70,000 cells | 60,218 synthesized, 76,607 routed | signoff_fifth |
| Starting utilization | 63% | 62.9% (vault at floorplan) | signoff_fifth |
| Outline | 3:2, die area at most 122,610 um2 (vault 18,250 um2) | 428.84 x 285.89 um, 122,600 um2 (vault 18,246 um2) | signoff_fifth |
| Channels | at most 12 um | 7.53 um (vaults), 8.00 um (SRAMs) | signoff_fifth |
| Insertion, ck_core | 650 ps | 553.3 ps at SS, 346.5 ps at FF | clocks_both_corners |
| Insertion, ck_dram per vault | 765 ps | 553.8, 551.7, 557.2, 557.1 ps at SS; 342.8, 340.9, 345.1, 344.9 ps at FF | clocks_both_corners |
| Insertion, ck_cfg | 765 ps | 534.7 ps at SS, 296.6 ps at FF | clocks_both_corners |
| Skew in a domain | 60 ps | 32.8 ps at SS, 24.5 ps at FF (worst, vault) | clocks_both_corners |
| Skew across levels | 120 ps | 38.3 ps at SS, 49.2 ps at FF | clocks_both_corners |
| Skew at ck_core-ck_dram crossings | 60 ps | 34.0 ps at SS, 37.0 ps at FF | clocks_both_corners |
| Clock slew at every tree pin | library and clock-path limits | all within, both modes, SS and FF (least margin at a register file's write clock) | clocks_both_corners |
| SLVT share | at most 28% | 15.2% vault, 7.0% top, 13.9% quadrant | signoff_fifth |
| Static IR drop | 2% (1.5% top, 0.5% vault) | VDD 1.58% (top 1.24% + vault 0.34%), VSS 1.46%; estimate (typical-only macro models) | signoff_fifth |
| Mutants caught | at least 85% (70% control) | vault 30 of 30, 18 of 20; quadrant 27 of 30, 20 of 20 | release_1_0 |
| Router DRC | 0 | 0 at both levels | signoff_fifth |
| Equivalence | each level's netlist proved equal to its RTL, in CI | both proved (partition 52 s, top 27 s) | equivalence_kvc_vault |
| CI time | about 30 minutes | 35.3 minutes on a clean clone of `12557a9` with the machine to itself; 49.0 for `1c59e77` beside other work | ci_time |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels from a clean clone, `b581cb6` | release_1_0 |

Figures come from the run records named, in runs/. The sign-off and own-check figures of
signoff_fifth and clocks_both_corners are of one build whose final files equal a clean CI build
of `a8b6c1a` and the release build of `b581cb6`; release_1_0 gave the same sign-off figures and
own-check results. runs/README.rst gives the table of runs.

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
ECO'd levels of release 1.1 (the partition's beside the top's ECO, the top's alone), then the own
checks, netlist simulations and equivalence proofs on the ECO'd files (flow/eco/eco.mk);
`make signoff-1.0` does the same for release 1.0 (checks/checks.mk, tests/tests.mk,
tools/equivalence.mk). CI also runs the ECO stages, their routed check and equivalence proofs,
and the patched benches and models. `make handoff` writes the hand-off views with a manifest
(flow/handoff.mk); its constraints name the sign-off's own reference registers, one copy per mode
and corner (runs/handoff_references.rst).

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, rumur for the models, z3 for the ECO's functional patch, and the synthesis, layout, simulation and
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
| blackbox/ | LEF, Liberty and behavioural models of the link PHY and the TSV array, their budget and joined-timing check |
| eco/ | patches of release 1.1 to the frozen RTL, benches and models |
| tools/ | everything that names a specific tool |
