# Kirkenes-VC

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube. It takes request
packets from a serial link (two 16-byte FLITs a cycle with credits), buffers them, switches them
by address to four vault controllers, and returns their responses on the link. Each vault
controller reorders requests for open rows while keeping same-line order, forwards write data to
younger reads, runs 16-byte atomics, protects data with SEC-DED, and drives its own TSV port on a
divided DRAM clock. It is built in ASAP7 at a 1.25 GHz core clock as one top level
(`kvc_quadrant`, 8 SRAM macros) with four copies of one hardened partition (`kvc_vault`, 5
register-file macros each).

![Routed quadrant](runs/kvc_quadrant_routed_release_1_2.png)

The picture is the routed top of release 1.2 with M4 and the layers above it hidden: the four
vaults along the north edge, the eight SRAMs of the ingress and egress buffers, four at each end
of the south half, the empty keep-out below vault 2, and the top's cells with their M1 to M3
wiring between them. It is drawn from the build judged in runs/signoff_release_1_2.rst; the
clock tree is not marked apart.

## Release 1.2 (signed off at both levels)

Release 1.2 changes the RTL and lays both levels out again from it:

* no timing register write but one of T_REFI moves a bank's refresh due time, so every single
  legal write in the quiet time, in any order, keeps every bank refreshed within T_REFI (one
  T_RC write at T_REFI 400 had left a bank 401 cycles without a refresh); the order of timing
  register writes that release 1.1 asked for is gone;
* where the refresh round cannot reach L (T_RC 255, T_RFC 135, T_REFI 400, for example) the
  block span is shorter and a per-bank credit bars only an activate whose T_RC would hold the
  next refresh past T_REFI, so a bank with a waiting request gets activates again (the vault had
  stopped answering at that register set); the interface specification states when every
  request is answered;
* the request window holds 52 entries (56 before), so that the partition, grown by the refresh
  logic, starts at 63% of its fixed core again;
* the interface specification gives the tenth ck_link cycle for the first credit after a restart
  where the partner's ready rises last or with ours.

Closed for release 1.2:

* interface specification and design plan: Refresh (lead G from T_REFI alone, early span from
  the T_REFI limit, when a new P or W takes effect, the activate credit, the conditions under
  which every request is answered), Other order (no write order; T_REFI-write intervals;
  the starvation bound from the 16th turn after the last timing write), Sizing parameter,
  Throughput;
* design review rows R53 to R61; R43 and R44 are answered by the mends; R56 to R60 come from a
  review of the reworked rules by a reviewer with no part in them, worked through a cycle model;
* benches: the partition's `refresh_deadline` and `refresh` runs carry the two faults' cases,
  lower and higher R terms, T_RC from 151 to 255 at T_REFI 400 and 16 random single writes with
  traffic between them; on the release 1.1 RTL they fail with "bank 8 not refreshed within T_REFI
  400" and "169 of the 200 requests not answered", and the sign-off fault `refresh_moving_lead`
  (the release 1.1 scheduler) fails nine of the twelve runs; the DRAM model checks the reworked
  turns, spans and the activate credit in every run (runs/refresh_release_1_2.rst);
* both levels laid out again at full size from the final RTL with the release 1.1 flow: SIGNOFF
  PASS at both levels, the partition (29 checks; setup +6.9 ps, hold +6.1 ps) and the top (30
  checks, levels and the stream goal among them; setup +34.9 ps, hold +5.5 ps); the partition was
  judged again alone on the final benches, after a new forward test killed the one new mutant
  survivor of its first run (runs/signoff_release_1_2.rst);
* the starting utilization: 63.3% of the partition's core at floorplan (own floorplan check);
* own checks on both levels: flat timing at SS and FF in both modes, every ck_link crossing
  bounded, clock trees, SLVT share, floorplan and IR sum pass, and `make signoff` ends with status
  0; the divider phase, four-state, scan shift and models' runs pass; both final netlists are
  proved equal to their RTL, and their one-gate copies in CI fail;
* coverage and mutants above the bars: vault 29 of 30 and 18 of 20, quadrant 26 of 30 and 20 of 20.

Open for release 1.2 (the two first one-gate copies stand in signoff/pending; the rest are listed
weaknesses):

* at T_REFI 400 with T_RC 255 and T_RFC 135 (the set of the second fault) an activate to a bank
  fits in five cycles after each of its refreshes, and activates to other banks just before them
  could use them up, so the specification promises no bound on a request's wait there (review row
  R58); the bench's 200 random requests at that set are all answered;
* a stream can lose up to about 40 beats once, before it has filled the window, where a bank just
  above its first bank was refreshed just before its first request arrived (design plan,
  Throughput); from their 64th beat the quadrant's workload write streams carry 9.90 GB/s in
  vaults 0 and 2, and 10.00 once the window has filled, as the specification measures;
* open-row streams of 16 and 32 bytes run below 10 GB/s (table below, runs/stream_rates.rst);
* the integration notes give release 1.2's figures, except four that no release 1.2 run
  measured and that stand there as release 1.0's (the flat clock arrival at the partition pins,
  hold from the arrays, the read-back of the hand-off constraints and the SPEF arrival check);
* mutant survivors without a test: the partition's 26 (an order bit of the early choice) and the
  quadrant's 4 (the settling wait after a T_REFI write, which the specification leaves free by a
  turn); the partition's 94 and 103 and the quadrant's 7 are proved equivalent or proved up to
  stated facts, and the quadrant's 15 and 19 up to one stated fact each, which no bench can reach
  (runs/mutants_kvc_vault.rst, runs/mutants_kvc_quadrant.rst, runs/mutants_release_1_1.rst);
* the DRAM model's refresh check misses a lower P taken one turn late (its turn candidates are
  wider than that shift), and cannot see G alone at the pins; the review did not check the bound
  that each command holds a refresh for at most two cycles against a cycle model of the scheduler;
* the TSV and link paths rest on the specification's budgets, and the register files and SRAMs on
  typical-only models, so their timing, power and IR figures are estimates;
* the first one-gate copy of each level for the equivalence proof ends with no answer and stays
  out of CI (signoff/pending); the other copies in CI fail as they must.

The release 1.2 figures come from the build of commit `f536d3a` (runs/signoff_release_1_2.rst).

## Earlier releases

Release 1.0 is commit `b581cb6`: a clean clone gave SIGNOFF PASS at both levels, with every own
check, netlist simulation and equivalence proof passing (runs/release_1_0.rst); its hand-off is
described in doc/integration.rst. Release 1.1 (build of `4ff030b`, SIGNOFF PASS at both levels,
runs/signoff_release_1_1_second.rst) added the DRAM four-activate window (T_FAW, vault register
0x12), a configuration request that survives a core reset without being acknowledged and undone,
refresh kept off open-row streams by early spans, and the link-up flag bounded into ck_cfg; its
partition started at 64.9% of its core, which its README listed. The first attempt at the
four-activate window, an ECO on the routed 1.0 partition, stays in the tree outside the build and
CI (flow/eco, eco/t_faw, signoff/*_eco.toml, designs/*_eco.json) and runs at commit `505795a`.

## Targets and results

The release 1.1 column is the signed-off build of commit `4ff030b`. The release 1.2 column is
the build of commit `f536d3a`, with the sign-off command's figures and the own checks' (`make
signoff`, runs/signoff_release_1_2.rst).

| Target | Specification | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +7.7 ps, top +57.5 ps (sign-off); flat +43.0 ps at SS | vault +6.9 ps, top +34.9 ps (sign-off); flat +25.4 ps at SS | signoff_release_1_1_second, signoff_release_1_2 |
| Hold | met at FF and SS, both modes | vault +6.7 ps, top +4.4 ps (sign-off, shift at FF); flat +9.2 ps (func, FF) | vault +6.1 ps (shift, SS), top +5.5 ps (shift, FF) (sign-off); flat +10.0 ps (func, FF), +8.4 ps (shift, FF) | signoff_release_1_2 |
| Refresh | each bank within T_REFI | at every legal register set, with the write order of release 1.1 | at every legal register set and every single legal write, in any order; the DRAM model checks it in every run | refresh_release_1_2 |
| Every request answered | one response per request | not at T_REFI 400 with T_RC 255 and T_RFC 135 (169 of 200 unanswered) | under the conditions of the specification's Refresh section; all 200 at that set in the bench, no bound promised there | refresh_release_1_2 |
| Stream throughput per vault, 64-byte open-row streams | 10.0 GB/s | 10.00 at both levels; 9.90 from the 64th beat in the quadrant's workload writes | 10.00 at both levels, the partition's stream rounds at T_REFI 4,875, 2,437 and 768 included; 9.90 from the 64th beat in the quadrant's workload writes, before the window has filled | signoff_release_1_2 |
| Open-row streams of 16 and 32 bytes (quadrant, one vault at a time) | 10.0 GB/s (requirements) | 16-byte reads 5.00, writes 6.15 to 6.40; 32-byte reads 8.00, writes 10.00 | 16-byte reads 5.00, writes 6.21 to 6.29; 32-byte reads 8.00, writes 10.00 (bounded by the response path: one packet in flight per vault, two rest cycles) | stream_rates, signoff_release_1_2 |
| Full link rate both ways | 2 FLITs per ck_link cycle | quadrant `test=linkrate` passes | quadrant `test=linkrate` passes | signoff_release_1_2 |
| Partition size | about 70,000 cells | 63,561 synthesized, 77,500 routed (window depth 56) | 61,777 synthesized, 74,857 routed (window depth 52) | signoff_release_1_2 |
| Starting utilization | 63% | 64.9% (listed miss) | 63.3% (vault at floorplan) | refresh_release_1_2 |
| Outline | 3:2, die area at most 122,610 um2 (vault 18,250 um2) | 428.84 x 285.89 um, 122,600 um2 (vault 18,246 um2) | unchanged | plan |
| Channels | at most 12 um | 7.53 um (vaults), 8.00 um (SRAMs) | unchanged | signoff_release_1_2 |
| Insertion, ck_core | 650 ps | 601.0 ps at SS, 369.1 ps at FF | 600.3 ps at SS, 358.4 ps at FF | signoff_release_1_2 |
| Insertion, ck_dram per vault | 765 ps | 595.9 to 601.5 ps at SS; 359.2 to 364.0 ps at FF | 584.0 to 587.9 ps at SS; 354.3 to 357.9 ps at FF | signoff_release_1_2 |
| Insertion, ck_cfg | 765 ps | 570.9 ps at SS, 315.0 ps at FF | 564.5 ps at SS, 313.5 ps at FF | signoff_release_1_2 |
| Skew in a domain | 60 ps | 32.5 ps at SS, 21.2 ps at FF (worst, top ck_core) | 46.9 ps at SS, 33.3 ps at FF (worst, top ck_core) | signoff_release_1_2 |
| Skew across levels | 120 ps | 49.7 ps at SS, 55.2 ps at FF | 53.1 ps at SS, 44.8 ps at FF | signoff_release_1_2 |
| Skew at ck_core-ck_dram crossings | 60 ps | 32.5 ps at SS, 40.8 ps at FF | 36.8 ps at SS, 33.7 ps at FF | signoff_release_1_2 |
| Clock slew at every tree pin | library and clock-path limits | all within | all within (worst 32.8 ps at SS, a register file's write clock) | signoff_release_1_2 |
| SLVT share | at most 28% | 17.8% vault, 8.1% top, 16.2% quadrant | 12.5% vault, 7.5% top, 11.7% quadrant | signoff_release_1_2 |
| Static IR drop | 2% (1.5% top, 0.5% vault) | VDD 1.71% (top 1.30% + vault 0.41%), VSS 1.50%; estimate | VDD 1.68% (top 1.27% + vault 0.41%), VSS 1.48%; estimate | signoff_release_1_2 |
| Mutants caught | at least 85% (70% control) | vault 29 of 30, 18 of 20; quadrant 27 of 30, 19 of 20 | vault 29 of 30 and 18 of 20; quadrant 26 of 30, 20 of 20 | signoff_release_1_2 |
| Router DRC | 0 | 0 at both levels | 0 at both levels | signoff_release_1_2 |
| Equivalence | each level's netlist proved equal to its RTL, in CI | both proved | both proved; one-gate copies fail, but each level's first copy ends with no answer (pending) | signoff_release_1_2 |
| CI time | about 30 minutes | 25.2 minutes on a clean clone of `d181655` | 26.6 minutes on a clean clone of `ba1db2d` (four steps at a time, idle machine); final files equal the judged build's | ci_time |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels on the build of `4ff030b` | PASS at both levels on the build of `f536d3a` | signoff_release_1_2 |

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
