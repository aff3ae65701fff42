First layout of both levels
===========================

Both levels were taken from the frozen RTL (``c6199bb``) through clock tree, routing, fill,
GDS, an ECO stage and, for the partition, its hand-off views, in the make flow on 8 threads
(top on 6). The figures below are from the final build in build/flow at commit ``9b717e6``
with the working tree of that hour, unless a row names a scratch run.

Partition
---------

The clock tree follows the plan. The ck_dram divider, its bypass mux and its clock gate stand at
the ``ck_core`` pin on a buffer ahead of the tree, and ten SLVT buffers at the ck_core root bring
its mean to the ck_dram mean. The bypass mux's test input gets four buffers, so that in shift
mode the divided tree does not arrive 90 to 120 ps ahead of the ck_core tree. A first partial
sign-off run showed that case as 420 hold misses of up to -53 ps. Every inferred clock gate
became ICGx2 SLVT, which took about 3,600 ``scan_en`` to SE misses out. A gate gets a copy
next to any of its registers that lies more than 10 um from the rest of its group (674 copies).
Before that, one register hung 15 um from its gate at 95 ps of clock slew at TT. The register
files stay on the register tree of their clock, where the tree builder gives each a leaf within
11 ps of the register mean. ``tsv_ck`` hangs on the nearest ck_dram leaf.

Registers that only a port feeds, or that only feed a port, are moved to their pins after
placement (298 registers). The divider flop is clocked ahead of the tree and bypassed in shift,
so it stays a plain flop and off the chains.

The first routed vault had 3 to 4 router violations at one register-file pin, which the router
reaches with an M4 stub next to the file's supply bar. Snapping the files to the M5 tracks gave
24, and an M4 obstruction over the pin gap gave 22. Both were dropped. The ECO stage reroutes
the nets of any router violation for up to two more rounds, and this cleared it.

The outline was then resized to start at 63% (Floorplan in the design plan). Global route of the
final build ends 625 tracks over the adjusted capacity on 623 gcell edges, all with free tracks,
and the router closes them. Stage times of the final build, 8 threads:

=====================  =====  =====================  =====
Stage                  s      Stage                  s
=====================  =====  =====================  =====
synthesis (+ units)    11+12  final, fill, GDS       26
floorplan              26     ECO and its GDS        17+21
placement              100    reports (2 modes)      12+10
clock tree             102    views (3 corners)      about 30
global route           51
detailed route         26     total                  7.6 min
=====================  =====  =====================  =====

=====================================  =================  ======================
Figure (flow's own report, extracted)  routed             after ECO
=====================================  =================  ======================
func setup SS ck_core / ck_dram (ps)   +5.4 / +10.7       +5.4 / +10.9
func hold SS (ps)                      +5.9               +5.9
func hold FF ck_core (ps, ends)        -2.9 (9)           -2.9 (5)
shift hold SS / FF (ps, ends)          -15.3 (4) / -21.0  -15.3 (4) / -21.0 (14)
router violations, antenna nets        0, 0               0, 0
cells (without taps and fill)          72,622             72,662
utilization of the core                69.3%              69.3%
=====================================  =================  ======================

The failing hold ends are bus inputs (``req_data``, ``rsp_ready``) and ``tsv_rdata``. The bus
inputs keep 200 ps of the period, and the hold buffers that FF needs against a 0 ps minimum
input delay must fit in it. A second ECO pass with the shift constraints padded hold there and
lost 100 ps of functional setup on 68 ends, so it was dropped. ``tsv_rdata`` counts from
``tsv_ck`` in func but from the mean arrival in shift.

Top
---

The trunk and an H of equal arms to the four vault ``ck_core`` pins are placed by script and
left out of the tree builder. In a first trial the builder saw the vault pins through the H and
built their 380 ps into the register tree (2,070 buffers), and ck_cfg reached 967 to 1,150 ps.
The top's own ck_core, ck_link and ck_cfg registers now hang on delay chains at the root, sized
until their mean meets the vault registers as the vault's view gives them. ck_link is balanced
too, since ck_scan drives every tree in shift. ``scan_en`` has an SLVT H of its own from its
port, which now stands next to ``ck_core``. The TSV port nets are kept from hold repair, which
had stopped at its buffer cap (13,381) trying to mend paths that only flat timing can judge.

The layout tool's crosstalk cures had put 12,837 buffers into 11,428 nets at global route, and
are turned off (tools/). The link pins were moved off the strip under the ingress SRAMs, and
own layer adjustments took a scratch global route from 396 to 55 tracks over. The final build
ends global route 4 tracks over the adjusted capacity, with free tracks on every such edge, and
the router with 0 violations.

==============================================  =================================
Figure (flow's own report, after ECO)            value
==============================================  =================================
func setup SS ck_core / ck_link / ck_cfg (ps)    +39.3 / +267.1 / +85.2
func hold SS / FF, without TSV paths (ps)        met / met
TSV paths at the ports (view, see below)         setup -876.9 SS, hold -539.9 SS
shift hold SS / FF (ps, ends)                    -617.1 (80) / -354.4 (905)
router violations, antenna nets                  0, 0
cells (without taps and fill)                    57,758
utilization of the core                          78.4%
stage times (6 threads)                          5.8 min from synthesis to ECO
==============================================  =================================

The partition's timing view times its ``tsv_*`` pins against ck_core and has no arc to
``tsv_ck``, so the flow's report of the top cannot judge the TSV paths. The flat timing script
does (Flat timing in the sign-off record).

Pictures: kvc_vault_routed.png (M5 hidden) and kvc_quadrant_routed.png, both from this build;
kvc_vault_placed.png and kvc_quadrant_placed.png are its placed stage.

Not run here: the DRC and LVS decks, IR and power (see the sign-off record).
