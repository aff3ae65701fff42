# Kirkenes-VC

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube. It takes request
packets from a serial link (two 16-byte FLITs a cycle with credits), buffers them, switches them
by address to four vault controllers, and returns their responses on the link. Each vault
controller reorders requests for open rows while keeping same-line order, forwards write data to
younger reads, runs 16-byte atomics, protects data with SEC-DED, and drives its own TSV port on a
divided DRAM clock. It is built in ASAP7 at a 1.25 GHz core clock as one top level
(`kvc_quadrant`, 8 SRAM macros) with four copies of one hardened partition (`kvc_vault`, 5
register-file macros each).

![Routed quadrant](runs/kvc_quadrant_routed_release_1_3.png)

The picture is the routed top of release 1.3 with M4 and the layers above it hidden: the four
vaults along the north edge, the eight SRAMs of the ingress and egress buffers, four at each end
of the south half, the empty keep-out below vault 2, and the top's cells with their M1 to M3
wiring between them. It is drawn from the build judged in runs/signoff_release_1_3.rst; the
clock tree is not marked apart.

## Release 1.3 (signed off at both levels)

Release 1.3 changes the RTL and lays both levels out again from it:

* a 64-byte open-row stream started right after a T_REFI write, raised or lowered, carries one
  beat per ck_dram cycle through the round of refresh turns after it (release 1.2 fell to 1.28
  GB/s in a 1,000-cycle window after 4,875 to 8,191, and to 9.56 after 4,875 to 768): a bank's
  room test counts against the largest T_REFI in force since its last refresh, and the early span
  keeps its value until the spans of a new T_REFI have settled;
* the request window holds 50 entries (52 before), so that the partition, grown by the room
  test's counters, starts at 63% of its fixed core again;
* the limit on T_REFI requires the three conditions under which every request is answered, so
  every legal register set answers every request (the T_REFI 400 set of release 1.2's second
  fault is no longer legal);
* the specification promises the stream rate at every legal T_REFI with the other timing
  registers at their reset values, also right after a T_REFI write, and gives the rates of 16-
  and 32-byte streams as the lowest seen over 168 start phases, with their cause;
* the partition's flow builds the scan enable as a balanced tree after placement and keeps M5 off
  the register files' pin columns.

Closed for release 1.3:

* interface specification and design plan: Refresh (the room test on the largest T_REFI since
  the refresh, the early span held while a T_REFI write settles, the P that W is derived with),
  Vault registers (the limit on T_REFI), Throughput (the condition of the stream rate), the
  window count (56 + floor(5 / L) one-FLIT reads while `rsp_ready` is low), Sizing parameter;
  design review rows R62 and R63, and R58 closed;
* benches: the partition's `stream_refi` (in the run `test=stream_refresh,stream_refi`) streams
  right after T_REFI raises, lowerings, a raise followed by a lowering, and T_RFC and T_RC writes
  that move P and W; the quadrant's `refresh_write` (in `test=refresh,ecc,refresh_write`) streams
  on vaults 0 and 2 right after eight T_REFI writes. On the release 1.2 RTL both fail (lowest
  windows 1.28 GB/s); on release 1.3 every window carries 10.00. The sign-off fault
  `refresh_room_at_refresh` (the release 1.2 scheduler) fails the partition's bench. The DRAM
  model's room check takes the largest T_REFI since the refresh (runs/refresh_release_1_3.rst);
* the starve run places a victim behind a burst of row hits at every window position, which kills
  the partition's new control survivor 110 (an entry's age counter cleared while pending);
* both levels laid out again at full size from the final RTL: SIGNOFF PASS at both levels, the
  partition (29 checks; setup +7.5 ps, hold +6.6 ps) and the top (30 checks, levels and the
  stream goal among them; setup +81.1 ps, hold +6.8 ps); the partition was judged again alone
  on the final benches, after a new starve test killed the control survivor 110 of its first run
  (runs/signoff_release_1_3.rst);
* the starting utilization: 63.0% of the partition's core at floorplan (own floorplan check);
* own checks on both levels: flat timing at SS and FF in both modes, every ck_link crossing
  bounded, clock trees, SLVT share, floorplan, IR sum and the black-box views pass, and `make
  signoff` ends with status 0; the divider phase, four-state, scan shift and models' runs pass;
  both final netlists are proved equal to their RTL, and their one-gate copies in CI fail;
* the 16- and 32-byte stream figures of the integration notes and the table below (run record
  Stream rates by request size, section Start phases).

Open for release 1.3 (the two first one-gate copies stand in signoff/pending; the rest are listed
weaknesses):

* at register sets where W falls below about 310 cycles (T_REFI 768 with T_RFC 158 and T_RC 255,
  where W is 288) a 64-byte stream loses up to 33 beats at some start phases with no register
  written (7 of 16 starts, 9.67 to 9.97 GB/s); the specification promises the rate only with the
  other timing registers at their reset values. The partition's `stream_refi` rounds at such sets
  carry 10.00 in the sign-off run, but run alone with seed 1 the T_RC 200 to 255 round carries
  9.90;
* a stream can lose up to about 40 beats once, before it has filled the window, where a bank just
  above its first bank was refreshed just before its first request arrived (design plan,
  Throughput);
* open-row streams of 16 and 32 bytes run below 10 GB/s (table below); an early refresh of a bank
  four ahead of a 16-byte read or 32-byte write stream costs it up to seven beats in the starts we
  ran, and why 16-byte writes stay below their bound is not traced;
* mutant survivors without a test: the partition's 26 (an order bit of the early choice) and the
  quadrant's 2 (the largest-T_REFI register of one bank following the present T_REFI, which the
  quadrant's streams after a lowering do not reach); the partition's 94 and 102 and the
  quadrant's 7 are proved equivalent or proved up to stated facts, and the quadrant's 15 and 19 up
  to one stated fact each, which no bench can reach (runs/mutants_kvc_vault.rst,
  runs/mutants_kvc_quadrant.rst, runs/mutants_release_1_1.rst);
* test weaknesses: the starve test's victims reach window entries 0 to about 42 only, and a
  fresh request starving at once in a long-free entry is not tested; the lowering case of
  `stream_refi` fails on release 1.2 only for streams from about five of the 16 banks, which its
  four spaced streams cover at the present start-up phase; at T_REFI 768, T_RC 255 and T_RFC 158,
  written in that order, the DRAM model found no refresh schedule in 4,304 idle cycles in one
  trial (not traced);
* after a T_REFI write the DRAM model's check of the refresh turns stays off until the vault next
  idles, so the new tests judge refresh there by the T_REFI deadline, room and timing checks
  alone; the model's turn check misses a lower P taken one turn late and cannot see G alone at
  the pins;
* the integration notes give release 1.3's figures, except those that no release 1.3 run
  measured, which are marked with the release that did;
* the TSV and link paths rest on the specification's budgets, and the register files and SRAMs on
  typical-only models, so their timing, power and IR figures are estimates;
* the first one-gate copy of each level for the equivalence proof ends with no answer and stays
  out of CI (signoff/pending); the other copies in CI fail as they must.

The release 1.3 figures come from the build of commit `aa77e02` (runs/signoff_release_1_3.rst).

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
Release 1.2 (build of `f536d3a`, SIGNOFF PASS at both levels, runs/signoff_release_1_2.rst)
reworked the refresh turns so that no single legal timing write left a bank past T_REFI, let a
bank with a waiting request take activates again at the T_REFI 400 set of its second fault, and
set the window depth at 52 for the starting utilization.

## Targets and results

The release 1.2 column is the signed-off build of commit `f536d3a` (runs/signoff_release_1_2.rst).
The release 1.3 column is the build of commit `aa77e02`, with the sign-off command's figures and
the own checks' (`make signoff`, runs/signoff_release_1_3.rst).

| Target | Specification | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|
| ck_core, ck_dram setup | 0.8 ns, 1.6 ns at SS, 5% OCV | vault +6.9 ps, top +34.9 ps (sign-off); flat +25.4 ps at SS | vault +7.5 ps, top +81.1 ps (sign-off); flat +17.3 ps at SS | signoff_release_1_3 |
| Hold | met at FF and SS, both modes | vault +6.1 ps (shift, SS), top +5.5 ps (shift, FF) (sign-off); flat +10.0 ps (func, FF), +8.4 ps (shift, FF) | vault +6.6 ps (shift, FF), top +6.8 ps (shift, FF) (sign-off); flat +10.1 ps (func, FF), +9.7 ps (shift, FF) | signoff_release_1_3 |
| Refresh | each bank within T_REFI | at every legal register set and every single legal write, in any order; the DRAM model checks it in every run | as release 1.2, and the room test on the largest T_REFI since each refresh; the DRAM model checks it in every run | refresh_release_1_3 |
| Every request answered | one response per request | under the conditions of the specification's Refresh section; all 200 at that set in the bench, no bound promised there | at every legal register set: the limit on T_REFI requires the three conditions | refresh_release_1_3 |
| Stream throughput per vault, 64-byte open-row streams | 10.0 GB/s | 10.00 at both levels, the partition's stream rounds at T_REFI 4,875, 2,437 and 768 included; 9.90 from the 64th beat in the quadrant's workload writes, before the window has filled | 10.00 at both levels, also right after T_REFI writes (partition `stream_refi`, quadrant `refresh_write`); 9.67 to 9.97 at some start phases where W is 288 (T_RFC 158, T_RC 255, T_REFI 768), outside the specified condition | refresh_release_1_3, signoff_release_1_3 |
| Open-row streams of 16 and 32 bytes (quadrant, one vault at a time) | 10.0 GB/s (requirements) | 16-byte reads 5.00, writes 6.21 to 6.29; 32-byte reads 8.00, writes 10.00 (bounded by the response path: one packet in flight per vault, two rest cycles) | lowest over 168 start phases: 16-byte reads 4.94, writes 6.14; 32-byte reads 8.00, writes 9.93 (response path; early refresh of a bank four ahead) | stream_rates |
| Full link rate both ways | 2 FLITs per ck_link cycle | quadrant `test=linkrate` passes | quadrant `test=linkrate` passes | signoff_release_1_3 |
| Partition size | about 70,000 cells | 61,777 synthesized, 74,857 routed (window depth 52) | 61,426 synthesized, 79,039 routed (window depth 50) | signoff_release_1_3 |
| Starting utilization | 63% | 63.3% (vault at floorplan) | 63.0% (vault at floorplan) | refresh_release_1_3 |
| Outline | 3:2, die area at most 122,610 um2 (vault 18,250 um2) | unchanged | unchanged | plan |
| Channels | at most 12 um | unchanged | unchanged | signoff_release_1_3 |
| Insertion, ck_core | 650 ps | 600.3 ps at SS, 358.4 ps at FF | 559.9 ps at SS, 352.0 ps at FF | signoff_release_1_3 |
| Insertion, ck_dram per vault | 765 ps | 584.0 to 587.9 ps at SS; 354.3 to 357.9 ps at FF | 552.3 to 555.0 ps at SS; 342.1 to 344.5 ps at FF | signoff_release_1_3 |
| Insertion, ck_cfg | 765 ps | 564.5 ps at SS, 313.5 ps at FF | 538.8 ps at SS, 301.3 ps at FF | signoff_release_1_3 |
| Skew in a domain | 60 ps | 46.9 ps at SS, 33.3 ps at FF (worst, top ck_core) | 48.1 ps at SS, 36.7 ps at FF (worst, top ck_core) | signoff_release_1_3 |
| Skew across levels | 120 ps | 53.1 ps at SS, 44.8 ps at FF | 50.6 ps at SS, 69.4 ps at FF | signoff_release_1_3 |
| Skew at ck_core-ck_dram crossings | 60 ps | 36.8 ps at SS, 33.7 ps at FF | 24.4 ps at SS, 43.8 ps at FF | signoff_release_1_3 |
| Clock slew at every tree pin | library and clock-path limits | all within (worst 32.8 ps at SS, a register file's write clock) | all within (worst 32.5 ps at SS, a register file's read clock) | signoff_release_1_3 |
| SLVT share | at most 28% | 12.5% vault, 7.5% top, 11.7% quadrant | 19.2% vault, 5.9% top, 17.1% quadrant | signoff_release_1_3 |
| Static IR drop | 2% (1.5% top, 0.5% vault) | VDD 1.68% (top 1.27% + vault 0.41%), VSS 1.48%; estimate | VDD 1.70% (top 1.28% + vault 0.41%), VSS 1.49%; estimate | signoff_release_1_3 |
| Mutants caught | at least 85% (70% control) | vault 29 of 30 and 18 of 20; quadrant 26 of 30, 20 of 20 | vault 29 of 30 and 18 of 20; quadrant 26 of 30, 20 of 20 | signoff_release_1_3 |
| Router DRC | 0 | 0 at both levels | 0 at both levels | signoff_release_1_3 |
| Equivalence | each level's netlist proved equal to its RTL, in CI | both proved; one-gate copies fail, but each level's first copy ends with no answer (pending) | both proved; one-gate copies fail, but each level's first copy ends with no answer (pending) | signoff_release_1_3 |
| CI time | about 30 minutes | 26.6 minutes on a clean clone of `ba1db2d` (four steps at a time, idle machine); final files equal the judged build's | 33.8 minutes on a clean clone of `8600f27` (four steps at a time, beside a sign-off run); final files equal the judged build's | ci_time |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels on the build of `f536d3a` | PASS at both levels on the build of `aa77e02` | signoff_release_1_3 |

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
