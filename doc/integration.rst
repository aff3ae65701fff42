Kirkenes-VC integration notes
=============================

Kirkenes-VC is one quadrant of the cube's logic die, delivered as the hard block ``kvc_quadrant``
with four placed copies of the hard partition ``kvc_vault``. The link PHY is at its south edge,
the four vault TSV arrays at its north edge and the configuration network at its west edge.
These notes describe the hand-off of release 1.3. Its build is of commit ``aa77e02``, and both
levels gave SIGNOFF PASS on it (run record Release 1.3: layout and sign-off). Every figure below
comes from that build unless another run or release is named. The run table is in Runs.

Port behaviour and registers are specified in the interface specification. Clocks, resets,
budgets and the floorplan are derived in the design plan.

Releases 1.1, 1.2 and 1.3 were laid out again from their RTL, and ``make handoff`` writes their
views in the same form as release 1.0's. Against release 1.0 they change, for integration:

* vault register 0x12, T_FAW (four-activate window, reset 20 cycles);
* the refresh schedule of each vault (interface specification, Refresh), which the black-box
  TSV array model's refresh check follows unchanged. Any single timing register write in the
  quiet time that keeps the T_REFI limit is allowed, in any order, and refresh intervals that
  begin before the 16th refresh turn after a T_REFI write are held to the larger of the old and
  new values (interface specification, Other order). Since release 1.3 a bank's room for an
  early refresh is tested against the largest T_REFI in force since its last refresh, and the
  early span keeps its value until the spans of a new T_REFI have settled;
* the lower limit on T_REFI, which since release 1.3 also requires the three conditions under
  which every request is answered (interface specification, Vault registers). At the reset values
  of the other registers every T_REFI from 768 meets them;
* the stream rate, which the specification promises at every legal T_REFI with the other timing
  registers at their reset values, also right after a T_REFI write (interface specification,
  Throughput);
* the request window of each vault, 50 entries (52 in release 1.2 and 56 before), so that a vault
  takes 56 + floor(5 / L) one-FLIT reads while ``rsp_ready`` is low (interface specification,
  Request and response buses);
* which cfg_ck edges after ``rst_core_n`` falls still serve a configuration request (interface
  specification, Resets at the ports);
* the functional constraints, which bound the link-up flag from ck_link into ck_cfg by 800 ps
  with no hold check, as every ck_link to ck_core path already was;
* the budgets between the top and the partition: the top holds a bus input of a partition for
  20 ps after the mean arrival, and in shift the first 20 ps of hold at the partition's bus
  inputs and outputs are the top's (design plan, Vault buses), and so are the first 20 ps of
  hold at a partition's ``rst_core_n`` in shift, as in functional operation. The quadrant's own
  ports keep their budgets;
* the scan chains of the partition, which are stitched once its port registers stand at their
  pins, so the flops and their order in each chain differ from release 1.0's. Since release 1.3
  the partition's ``scan_en`` drives a balanced buffer tree that is built after placement;
* the positions of most signal pins at both levels (section Pins), which moved again in release
  1.3. The black-box abstracts of the link PHY and the TSV array follow them, written again from
  the release 1.3 abstracts (the PHY is 225 um wide).


Outline
-------

==================  ========================  =======================  ==================  ===========
Level               Die (um)                  Core (um)                Area (um2)          Goal (um2)
==================  ========================  =======================  ==================  ===========
``kvc_quadrant``    428.84 x 285.89           426.65 x 283.77          122,602             122,610
``kvc_vault``       100.71 x 181.17           98.55 x 179.01           18,246              18,250
==================  ========================  =======================  ==================  ===========

The core stands 1.08 um inside the die edge at both levels, on rows of 0.27 um and sites of
0.054 um. The partition fills 63.0% of its core at floorplan and 71.2% when routed, and the
quadrant is 78.7% full with its macros (own floorplan check and sign-off report of release 1.3).
The outline, the placement of the partitions and SRAMs, the channels and the keep-out are those
of release 1.0.

The four partitions stand in a row along the north edge, with a 5 um strip of the top's TSV port
buffers above them (y 280.89 to 285.89 um):

=============  ========================  ====================  ===========
Instance       x (um)                    y (um)                Orientation
=============  ========================  ====================  ===========
``u_vault0``   1.78 to 102.49            99.72 to 280.89       R0
``u_vault1``   109.97 to 210.68          99.72 to 280.89       R0
``u_vault2``   218.18 to 318.89          99.72 to 280.89       MY
``u_vault3``   326.42 to 427.13          99.72 to 280.89       MY
=============  ========================  ====================  ===========

* The channels between the partitions are 7.48 to 7.53 um wide, and those between the SRAMs are
  8.00 um (own floorplan check, limit 12 um).
* The eight ``fakeram_256x128`` (16.72 x 84.0 um) stand at y 4.08 um. The ingress buffer's four
  take x 12.08 to 102.96 um (MY), and the egress buffer's x 336.85 to 427.73 um (R0).
* The keep-out for the quadrant's power and thermal TSV field is 60 x 60 um at x 238.53 to
  298.53 um, y 12 to 72 um. It holds no cell and no wire on M1 to M7 (own floorplan check). The
  M8 and M9 power straps cross it.
* Signals use M2 to M5 in the partition and M2 to M7 at the top. M8 and M9 carry power only.


Pins
----

Quadrant
~~~~~~~~

From the abstract ``kvc_quadrant.lef``. Positions are pin centres along the edge. Against release
1.2, 515 of the 523 link pins, 326 of the 329 pins of each TSV group, ``ck_link``, ``ck_scan``,
both resets and the configuration pins have moved. The link and TSV pins were compared with the
black-box abstracts, which carry release 1.2's positions.

=====  ==================================================================  =====  =====  ==================
Edge   Pins                                                                Count  Layer  Position (um)
=====  ==================================================================  =====  =====  ==================
south  ``link_rx_*``: data 256, valid 2, ready, credit 2                   261    M5     x 105.0 to 209.4
south  ``link_tx_*``: data 256, valid 2, ready, credit 2                   261    M5     x 219.5 to 328.3
south  clocks: ``ck_core``, ``ck_link``, ``ck_scan``                       3      M5     x 213.4, 212.0, 212.2
south  resets: ``rst_link_n``, ``rst_core_n``                              2      M5     x 185.4, 203.3
south  test and scan: ``test_mode``, ``scan_en``, ``scan_in[19:0]``,       42     M5     x 184.4 to 244.3
       ``scan_out[19:0]``
west   ``cfg_*``: ``cfg_ck``, valid, write, addr 11, wdata 32, ack,        79     M4     y 4.0 to 30.6
       rdata 32
north  ``tsvN_*`` for N = 0 to 3, 329 each                                 1,316  M5     above each vault
east   none
=====  ==================================================================  =====  =====  ==================

``ck_core`` is 1 um west of the centre of the south edge, and ``scan_en`` is 2.6 um east of it.
The test, clock and reset pins lie among the inner ends of the two link groups.

Each ``tsvN_*`` pin stands straight above the matching pin of its partition, so the groups of
vaults 2 and 3 are mirrored:

=======  ==================  ===============  ====================  ======================
Group    Span (um)           ``tsvN_ck``      ``tsvN_wdata``        ``tsvN_rdata``
=======  ==================  ===============  ====================  ======================
tsv0     x 3.8 to 100.5      x 50.75          x 65.2 to 100.0       x 68.1 to 86.9
tsv1     x 112.0 to 208.7    x 158.94         x 173.3 to 208.2      x 176.3 to 195.1
tsv2     x 220.2 to 316.9    x 269.92         x 220.7 to 255.5      x 233.7 to 252.5
tsv3     x 328.4 to 425.1    x 378.16         x 328.9 to 363.8      x 342.0 to 360.8
=======  ==================  ===============  ====================  ======================

The supply pins are the M9 straps of the grid, 43 per net, 1.6 um wide and full height, VSS at
x 3.08 um and VDD at x 5.68 um and every 10 um after. The abstract also carries the grid below
them.

Partition
~~~~~~~~~

From the abstract ``kvc_vault.lef``, in the partition's own frame (R0). The last column gives the
same pins as placed in the quadrant. Against release 1.2 the bus pins keep their span, while the
clock, reset, test and TSV pins have moved.

=====  ============================================  =====  =====  ================  ==========================
Edge   Pins                                          Count  Layer  x, own (um)       x in the quadrant (um)
=====  ============================================  =====  =====  ================  ==========================
south  ``req_*``, ``rsp_*``, ``reg_*``               337    M5     45.3 to 98.7      v0 47.1 to 100.5,
                                                                                     v1 155.3 to 208.7,
                                                                                     v2 220.2 to 273.6,
                                                                                     v3 328.4 to 381.8
south  clock and reset: ``ck_core``,                 2      M5     75.37, 75.08      ``ck_core`` at v0 77.15,
       ``rst_core_n``                                                                v1 185.34, v2 243.52,
                                                                                     v3 351.76
south  test and scan: ``test_mode``, ``scan_en``,    10     M5     75.0 to 97.1      v0 76.8 to 98.8,
       ``scan_in[3:0]``, ``scan_out[3:0]``                                           v1 185.0 to 207.0,
                                                                                     v2 221.8 to 243.9,
                                                                                     v3 330.1 to 352.1
north  ``tsv_*``                                     329    M5     2.0 to 98.7       straight below ``tsvN_*``
=====  ============================================  =====  =====  ================  ==========================

The south pins lie at y 0, which is y 99.72 um in the quadrant, and the north pins at y 280.89
um. The supply pins are 117 M5 straps per net, 0.12 um wide, over the full height, which the top
reaches with via stacks from its M8 straps.


Clocks
------

===============  =========  ====  ===================================  ===========  =======================
Pin              Level      Dir   Clock, functional                    Period       Clock, shift
===============  =========  ====  ===================================  ===========  =======================
``ck_core``      quadrant   in    ``ck_core``                          800 ps       not used
``ck_link``      quadrant   in    ``ck_link``, asynchronous            1,066.67 ps  not used
``ck_scan``      quadrant   in    not used                             10 ns        ``ck_scan``
``cfg_ck``       quadrant   out   ``ck_cfg_fwd``, ck_core / 4          3.2 ns       ``ck_scan_cfg``
``tsvN_ck``      quadrant   out   ``ck_dram_fwdN``, ck_core / 2        1.6 ns       ``ck_scan_fwdN``
``ck_core``      partition  in    ``ck_core``                          800 ps       ``ck_scan``
``tsv_ck``       partition  out   ``ck_dram_fwd``, ck_core / 2         1.6 ns       ``ck_scan_fwd``
===============  =========  ====  ===================================  ===========  =======================

ck_dram is generated in each partition on ``u_clock.u_gate.u_icg/GCLK``, and ck_cfg at the top on
``u_clock_reset.u_cfg_gate.u_icg/GCLK``. Setup uncertainty is 3% of each period (24, 32, 48 and
96 ps) and 300 ps on ck_scan. Hold uncertainty is 8 ps. ``ck_core`` and ``ck_link`` must run while
either reset is asserted, because the resets are synchronized on them.

Latency at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget but those of the TSV ports counts from the mean clock arrival at the registers
of its clock, so the insertion behind a clock pin is what the level above must plan with. The
mean arrivals from the clock pin are those of the sign-off reports of release 1.3:

=============================  =========  ========  ========  ========
Clock                          Pin        SS (ps)   TT (ps)   FF (ps)
=============================  =========  ========  ========  ========
quadrant ck_core               ck_core    531.8     386.2     302.3
quadrant ck_link               ck_link    542.3     396.3     311.7
quadrant ck_cfg                ck_core    538.5     388.0     302.1
quadrant ck_scan, shift        ck_scan    559.6     405.5     316.1
partition ck_core              ck_core    353.3     270.9     225.7
partition ck_dram              ck_core    354.7     270.3     225.5
partition ck_scan, shift       ck_core    344.5     266.2     223.9
=============================  =========  ========  ========  ========

The partition expects ck_core at its pin about 200 ps after the top's pin (design plan, Clock
trees). The top reaches the four pins through a trunk from the clock mux at the south centre and
an H of equal arms, all placed by hand. In release 1.0, flat timing gave 176 to 181 ps (early)
and 202 to 208 ps (late) at the four pins at SS, and 117 to 121 ps (early) at FF (own flat timing
check of the fifth whole sign-off). The release 1.2 and 1.3 reports do not give the arrival at
the pins, and the clock tree step of release 1.3 estimates 210.9 ps for it at SS.

The top's own registers are balanced to the partition's registers after its tree is built. The
clock tree step reads the partition's timing view, whose latest clock path is 374.8 ps behind
the pin at SS, takes the partition's mean 30 ps below that and adds the 210.9 ps it estimates at
the pins, which gives a target of 555.6 ps. The ck_core, ck_link and ck_cfg register trees then
got 14, 18 and 8 delay buffers ahead of them (log of the clock tree step). The ck_cfg divider is
clocked from the root of the tree, ahead of its registers, which the top's sign-off configuration
lists as a clock offset with its reason.

A top that places the partition anew must give it ck_core with the same lead. The partition's
view gives its ck_core pin a latest clock tree path of 372 to 382 ps at SS, 286 to 294 ps at TT and
240 to 247 ps at FF, for input slews of 0 to 40 ps. The earliest, 20 to 29 ps at SS, is the
divider's register next to the pin.

The forwarded clocks leave ahead of their registers. ``tsv_ck`` is taken from the ck_dram tree
where it leads the TSV registers' mean clock by at least 25 ps at SS (design review, row R32).
The partition's clock tree step reached 29.4 ps. In the quadrant's SS view ``tsvN_ck`` follows
``ck_core`` by 514 to 517 ps, at the smallest slew and load. ``cfg_ck`` has two arcs from
``ck_core`` there, of 534 and 566 ps.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Measured from the top's clock pin in functional mode by the own clock check, flat with the four
partitions linked from their netlist and parasitics (run record Release 1.3: layout and sign-off,
section Own checks, simulations and equivalence). The figure is the latest register.

===========================  =======  ========  ========
Clock                        Limit    SS (ps)   FF (ps)
===========================  =======  ========  ========
ck_core                      650 ps   559.9     352.0
ck_dram, ``u_vault0``        765 ps   554.8     344.5
ck_dram, ``u_vault1``        765 ps   552.3     342.1
ck_dram, ``u_vault2``        765 ps   555.0     344.5
ck_dram, ``u_vault3``        765 ps   554.1     343.6
ck_cfg                       765 ps   538.8     301.3
ck_link                      none     556.3     321.5
===========================  =======  ========  ========

=====================================  =======  ========  ========
Skew                                   Limit    SS (ps)   FF (ps)
=====================================  =======  ========  ========
ck_core in the top                     60 ps    48.1      36.7
ck_link in the top                     60 ps    36.6      24.7
ck_cfg in the top                      60 ps    5.2       5.1
ck_core in each partition              60 ps    30.9      24.0
ck_dram in each partition              60 ps    24.0      18.2
ck_core across the levels              120 ps   50.6      69.4
ck_core to ck_dram at crossings        60 ps    24.4      41.3 to 43.8
=====================================  =======  ========  ========

Every pin of the clock trees is within its slew limit at SS and FF in both modes. Our constraints
set no clock-path limit, so cells are held to 320 ps and macro clock pins to 227 ps. The tightest
pin is a register file's read clock at 32.5 ps (SS).


Resets and start-up
-------------------

==============  =============  ============================  ==========================================
Reset           Pin            Minimum length                Timing at the pin
==============  =============  ============================  ==========================================
``rst_core_n``  quadrant       40 ck_core cycles (32 ns)     asynchronous, active low, 800 ps maximum
                                                             delay to the synchronizers, no hold check
``rst_link_n``  quadrant       40 ck_core cycles (32 ns,     as ``rst_core_n``
                               30 ck_link cycles)
``rst_core_n``  partition      set by the top's reset        synchronous on ck_core, 576 ps input delay
                               pipeline (stage s4)           like the bus inputs
==============  =============  ============================  ==========================================

The lengths are those of the interface specification, section Resets at the ports, and the design
plan (Resets, Minimum length) derives them. The benches hold each reset for exactly 40 cycles.
What each reset clears, and what the ports do during and after it, is in the interface
specification.

After ``rst_core_n`` rises the reset passes its synchronizer and runs down the reset pipeline on
ck_core, whose depths count ck_core cycles from the synchronizer's output. The dividers restart at
depth 5, and the first ck_dram edge out of reset is at depth 14 (11.2 ns). Each partition then
runs its start-up and raises ``req_ready`` about 121 ck_dram cycles later (about 194 ns), never
later than 200 (320 ns), with the timing registers at their reset values (interface specification,
Start-up). The configuration port serves from the first ck_cfg edge out of reset, at depth 27.
STATUS (word 0x01) shows link up and each vault's start-up done. No run records the start-up time
as a measured figure. The benches check the quiet wait of 96 ck_dram cycles and the 16 precharges
that follow it in every vault.

``cfg_ck`` and every ``tsvN_ck`` stay low while the dividers are held, in either mode.


Link partner
------------

The partner on ``link_rx_*`` and ``link_tx_*`` must follow the interface specification, section
Link:

* It sends a FLIT only while it holds a credit from the quadrant. The quadrant has 1,024 places
  and returns credits on ``link_rx_credit``, at most two a ck_link cycle.
* It grants credits on ``link_tx_credit``, at most 1,024 at a time.
* It takes part in every restart, whether the quadrant's ready or its own fell. While either
  ready is low it sends nothing and drops every credit it holds. Once both are high it counts the
  quadrant's credits from zero and grants its own free space. It keeps its own ready low for at
  least 4 ck_link cycles.
* It drops a packet cut by a restart whole. No response to a request outstanding at the restart
  comes after it, every tag may be reused once both readies are high, and the lines of ended
  writes and atomics must be taken as unknown.
* It must not time out while ``link_rx_ready`` stays low after a restart, as the vaults finish the
  ended requests. With full windows of 50 requests served one after another within the
  starvation bound (AGE_LIMIT + 256 ck_dram cycles each) that takes under 30 us at the default
  settings.

The link pins are timed with 430 ps of input and output delay against the mean ck_link arrival
(542.3 ps behind ``ck_link`` at SS).


Configuration network
---------------------

The network clocks the port with ``cfg_ck``. It launches ``cfg_valid``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` on it and samples ``cfg_ack`` and ``cfg_rdata`` on it, with 1.76 ns
of input and output delay against the mean ck_cfg arrival. Because ``cfg_ck`` stops during a core
reset and for a few ck_core cycles after it, the network must hold an open request until
``cfg_ack``. The request is served after the reset.


TSV arrays
----------

Each partition drives one array on ``tsvN_*``. The array samples the outputs and launches
``tsvN_rdata`` and ``tsvN_rdata_valid`` on ``tsvN_ck``.

=========================  ==============================================  ==================
Direction                  Budget at the top port                          Flat slack
=========================  ==============================================  ==================
outputs to the array       560 ps output delay against ``tsvN_ck``         setup +487.1 ps SS
inputs from the array      720 ps input delay against ``tsvN_ck``          hold +27.7 ps FF
=========================  ==============================================  ==================

The setup slack is the worst of the four ports in the own flat timing check of release 1.3
(``tsv2_row_act``). The hold slack is release 1.0's (own flat timing check of the fifth whole
sign-off), because the release 1.2 and 1.3 checks report only the worst paths of each clock, and
none of them starts at an array. At the partition the budgets are 600 and 760 ps against
``tsv_ck``, which leaves 40 ps for the top's port buffer and stub (design plan, TSV ports).

The array counts its timing in ``tsvN_ck`` cycles and must keep its state, open banks included,
while ``tsvN_ck`` is stopped during a core reset. A core reset postpones refresh by up to one
T_REFI, which the array must accept as postponed refreshes. Its read latency must equal the
vault's T_RL register (default 6 cycles, at most 36).


Power
-----

The package gives the quadrant one array of 16 um bumps at a 20 um pitch over the whole die,
21 columns by 14 rows centred on it (first centre at x 14.42, y 12.95 um). VDD and VSS alternate
along every row and column, so each rail has a bump every 40 um along a row, staggered by 20 um
between rows, 147 bumps per rail. A pad joins every M9 strap of its rail under it, and the
sign-off takes it as points every 2 um along those straps (2,352 per rail). The points stand in
the power table of the top's locked limits, as ``flow/kvc_quadrant/bumps.tcl`` writes them from
the grid.

==========  ======  =============================================================================
Level       Layer   Grid
==========  ======  =============================================================================
partition   M1, M2  rails of 0.018 um on every row
partition   M5      straps of 0.12 um in VDD and VSS pairs at a 2.88 um pitch, full height (the
                    supply pins), with pairs at half pitch over the header register file
partition   M4      the register files' own supply bars, crossed by the M5 straps
top         M1, M2  rails of 0.018 um on every row
top         M5      straps of 0.12 um at a 2.88 um pitch in the band and the channels
top         M6, M7  straps of 0.288 um at 5.76 um and 0.544 um at 8.0 um over the SRAM groups
top         M8      horizontal pairs of 1.6 um straps 1.0 um apart, about 10 um apart below the
                    partitions, 19 pairs over them spaced to their supply pins, and one pair over
                    the TSV strip
top         M9      vertical pairs of 1.6 um straps 1.0 um apart at a 10 um pitch, fed by the bumps
==========  ======  =============================================================================

Via stacks from M8 reach the partitions' M5 straps and the top's M5 straps. The 2% static drop at
SS (12.6 mV at 0.63 V) is shared between the levels, because their drops add:

===========  =================  ====================  ====================
Level        Share              VDD                   VSS
===========  =================  ====================  ====================
top          1.5% (9.45 mV)     1.284% (8.09 mV)      1.167%
partition    0.5% (3.15 mV)     0.411% (2.59 mV)      0.321%
sum          2.0% (12.6 mV)     1.695%                1.488%
===========  =================  ====================  ====================

The levels' figures are the sign-off's IR drop at each level in release 1.3, as the own IR sum
check of the same build adds them. The top's run counts each partition with the power of the
partition's run. The macros are taken at the specification's powers for analysis (4 mW per
256x128, 2.5 mW per 128x64, 1.5 mW per 64x64), and the cells at the activity of the workload run.
The die's own drop up to the bumps is not part of this budget. The figures are estimates, since
they rest on typical-only macro models.

The sign-off's power at SS with the workload's activity is 53.88 mW for one partition (39.2 mW of
it in the five register files) and 299.5 mW for the quadrant, the four partitions included. No
power at TT has been recorded.


Scan
----

Both levels have full scan. The top's chains are stitched by location after the first placement,
and the partition's once its port registers stand at their pins. A chain gets a lockup latch
(``DLLx1``, or ``DLLx2`` where the flow sized it up) where it passes from one clock tree to
another, and at the top after the ck_cfg divider registers, which are clocked ahead of the rest.

=========  ===========================  ==================================  =========  =======
Level      Chains on                    Length (flops)                      Flops      Latches
=========  ===========================  ==================================  =========  =======
top        ``scan_in[3:0]``,            4,216, 4,216, 4,216, 4,216          16,864     3
           ``scan_out[3:0]``
vault k    ``scan_in[4k+7:4k+4]``,      2,974, 2,974, 2,974, 2,971          11,893     1
           ``scan_out[4k+7:4k+4]``      (partition's ``scan_in[3:0]``)
=========  ===========================  ==================================  =========  =======

The last chain of each partition (``scan_out`` bits 7, 11, 15 and 19) comes out inverted against
its input, and the top's four chains keep their polarity. The longest chain takes 4,216 shifts,
42.2 us at 100 MHz. The lengths and polarities are those of the scan shift run on both final
netlists of release 1.3 (``make simulations``), which passes on every chain. The latches are
counted in the final netlists.

* ``test_mode`` is static. At 1 the clock muxes on ck_core and ck_link pass ``ck_scan``, the
  dividers are bypassed, every register at both levels runs on ck_scan, and ``cfg_ck`` and every
  ``tsvN_ck`` carry it. At 0, in functional operation, ``scan_en`` must be held at 0 too.
* ``scan_en`` selects shift and is the test enable of every clock gate. It reaches the four
  partition pins through an H of its own from the port, since each partition expects it within
  200 ps of the top's pin. Inside the partition it drives a balanced tree of 914 buffers in five
  levels over 12,757 loads, built after placement (run record Release 1.3: layout and sign-off,
  section Layout).
* In shift mode every port has 4.0 ns of input and output delay against the mean ck_scan arrival.
  The shift constraints leave ``scan_en`` free, so the functional paths are timed at the 10 ns of
  ck_scan as well. Flat shift timing gives +721.8 ps of setup at SS and +9.7 ps of hold at FF.
* In functional mode the test pins carry nothing. They get 200 ps of input and output delay at
  the top and 400 ps at the partition.


Timing views
------------

Each level's Liberty view is written from its routed layout and SPEF, one corner a session,
because a session with several corners gave every view the slow clock-to-output. The partition's
view cannot carry its divided clock:

* Its ``tsv_*`` pins are timed against ``ck_core``, although inside they are ck_dram paths.
* ``tsv_ck`` would get no arc, so the arcs from ``ck_core`` to ``tsv_ck`` are copied from a second
  model written with the generated clocks removed. The top's ``ck_dram_fwdN`` gets its latency from
  them.
* The TSV registers load only on the ck_core edges that start a ck_dram cycle, so the top's
  functional constraints give every TSV path one ck_dram period, with a multicycle of 2 for setup
  and the same edge for hold, from ck_core to the TSV outputs and from the TSV inputs to ck_core.
  These multicycle paths are the top's only ones, and their reason stands in the constraints.
  Flat timing, where ck_dram is a clock, has none.
* The view gives the top credit for the common clock path of the TSV paths, so flat timing is the
  judge of TSV hold. The own flat timing check times both levels flat at SS and FF in both modes.

The quadrant's views leave out the exceptions with ``-through`` or ``-to``, which include the TSV
multicycle paths and the bounds on the link crossings, so they may be tighter than the quadrant's
constraints. In shift mode the top's constraints make each ``tsvN_ck`` a clock generated from
ck_scan, as they make ``cfg_ck``.

Each corner's session of the quadrant reads the partition's view of that corner, as the logs of
the release 1.3 views show. The FF view gives ``ck_core`` a latest clock tree path of 355 to
359 ps for input slews of 0 to 40 ps, where flat timing measures 352.0 ps. The quadrant's TT and
FF views of the fifth whole sign-off, before release 1.0, still held the partition's SS view
(484 to 488 ps in the FF view against 346.5 ps flat). The sign-off times every corner with the
partition's own view of that corner, and was not affected.


Hand-off
--------

``make handoff`` copies the views of both levels from the current build into
``build/handoff/LEVEL/`` (``HANDOFF_DIR`` moves it) and writes ``build/handoff/manifest.txt``. On a
current build it runs no stage of the flow, and a missing input stops it. The black-box views and
models of the link PHY and the TSV array are copied into ``blackbox/`` beside the levels. For
release 1.3 it wrote 38 files from the signed-off build: 15 for each level and 8 black-box views
and models. Its manifest names commit ``905fd65``, the checkout at the time (the black-box views written
again), and notes that the checkout differed from it in 8 files, all documents, records and pictures. The layouts are
those of ``aa77e02``, and the later commits change no input of the flow (run record Release 1.3:
layout and sign-off).

=========================  =====================================================
File                       Content
=========================  =====================================================
``LEVEL.gds``              final GDS after the ECO
``LEVEL.lef``              abstract
``LEVEL_SS/TT/FF.lib``     timing views at the three corners
``LEVEL.v``                final netlist
``LEVEL.spef``             parasitics of the final layout
``LEVEL.odb``, ``.def``    routed database of the layout tool, and the same in DEF
``LEVEL_MODE_CORNER.sdc``  constraints of each mode, standing alone, for SS, TT and FF
``manifest.txt``           every file with its size and sha256, and the commit it was built
                           from, with a note when the checkout differs from it
=========================  =====================================================

ASAP7 has one set of RC rules, so one SPEF serves the slow and the fast corner.

The project's constraints take each port budget's reference from the mean clock arrival through
a Tcl procedure of the sign-off command, which an integrator does not have. The procedure chooses
the register nearest the mean arrival afresh in each mode and corner, on the sign-off's own
extraction. The hand-off therefore writes one copy per mode and corner
(``LEVEL_MODE_SS/TT/FF.sdc``), and each budget in it names the register that the sign-off used in
that mode and corner (``-clock`` with ``-reference_pin``), taken from the constraints that the
sign-off held. The line that loads the procedure becomes ``set_propagated_clock [all_clocks]``,
and the rest of the file is the project's own. The copies need a sign-off of the same build, and
the hand-off stops when the sign-off's record names another DEF, constraints file or build file.
Read back in the open timer with the sign-off's database and parasitics at SS in functional mode,
release 1.0's copies gave the sign-off's worst slacks exactly (partition +5.385 ps setup and a
hold of +13.845 ps, top +59.855 and +29.086 ps) and every output port's slack (run record
Hand-off reference registers). No read-back of the release 1.2 or 1.3 copies is recorded.

``LEVEL.spef`` is the layout tool's extraction, not the sign-off's. Timed on it in release 1.0,
the reference registers arrived up to 1.3 ps later (partition) and 5.4 ps earlier to 3.4 ps later
(top) than in the sign-off, at SS in functional mode. This has not been measured on release 1.2
or 1.3.


SRAM models
-----------

Every macro is an ASAP7 platform macro: ``fakeram_256x128`` (eight at the top),
``fakeregfile_128x64`` (four per partition) and ``fakeregfile_64x64`` (one per partition). Each has
a single Liberty view at typical conditions (0.7 V, 25 C), which is read at SS, TT and FF alike.
Our constraints give the macros twice the cells' derate, 0.90 early and 1.10 late against 0.95 and
1.05.

These figures therefore rest on the typical models and are estimates:

* every macro timing arc in the sign-off's setup and hold and in the own flat timing, and in every
  Liberty view of both levels;
* the power of both levels (the register files are 39.2 mW of the partition's 53.88 mW);
* the IR drop, whose macro currents are the specification's powers for analysis and not figures
  of real macros;
* the clock slew limit of 227 ps at the macro clock pins, which is the models' default.

The link and TSV paths likewise rest on the specification's budgets and not on models of the PHY
or the arrays.


Black-box views of the link PHY and the TSV array
-------------------------------------------------

The link PHY (``link_phy``) and the TSV array (``tsv_array``) are handed over as LEF abstracts and
Liberty views at SS and FF, written from the routed quadrant's pins and the port budgets by
``make blackbox-views``. They stand in for the real macros in the block's own checks. These views
carry the specification's budgets and no silicon timing. SS and FF carry the same budgets and
differ only in their nominal conditions and in the output transition.

Timing
~~~~~~

A partner's timing follows from the quadrant's budget at the same pins with zero wire between
them. The quadrant's output delay is what the partner needs before its clock edge, so it becomes
the partner's setup. The quadrant's input delay is the latest that the partner's data may change
after its edge, so it becomes the partner's clock-to-output. The minimum delays of 0 give a hold
of 0 and an earliest clock-to-output of 0.

=============  ===========  ============================================  ===========  ===========
View           Clock pin    Pins                                          Setup, hold  Clock to Q
=============  ===========  ============================================  ===========  ===========
``link_phy``   ``ck_link``  ``link_rx_ready``, ``link_rx_credit``,        430, 0 ps
                            ``link_tx_data``, ``link_tx_valid``
``link_phy``   ``ck_link``  ``link_rx_data``, ``link_rx_valid``,                       0 to 430 ps
                            ``link_tx_ready``, ``link_tx_credit``
``tsv_array``  ``tsv_ck``   ``tsv_row_*``, ``tsv_col_*``, ``tsv_wdata``   560, 0 ps
``tsv_array``  ``tsv_ck``   ``tsv_rdata``, ``tsv_rdata_valid``                         0 to 720 ps
=============  ===========  ============================================  ===========  ===========

``ck_link`` is an output of the PHY and the clock starts there. Every input pin is 5 fF and every
output switches with the transition of ``BUFx4_ASAP7_75t_R`` into 5 fF (28.3 ps rising and
26.0 ps falling at SS, 13.0 and 12.0 ps at FF), the driver and load that the constraints give the
quadrant's ports. The link budgets count from the mean arrival of ck_link at the quadrant's
registers, so the die must clock the PHY's registers at that arrival. The TSV budgets count from
``tsvN_ck`` at the pin, so the array's own clock pin is the reference.

Footprints
~~~~~~~~~~

Both abstracts have their pins on M5, with the quadrant's pin shape (0.024 x 0.084 um), each
straight across from the quadrant's or the partition's pin of the same name. Both obstruct M1 to
M7 over their whole area and keep M5 clear for 0.3 um at the pin edge. M8 and M9 stay free for
the die's power, and the abstracts carry no power pins.

=============  ==============  =====================  ===================  ===========
View           Size (um)       Placed against         Lower left (um)      Orientation
=============  ==============  =====================  ===================  ===========
``link_phy``   225.00 x 40.00  south edge, 5 um off   (104.000, -45.000)   R0
``tsv_array``  100.71 x 20.00  ``u_vault0``           (1.776, 285.893)     R0
``tsv_array``  100.71 x 20.00  ``u_vault1``           (109.968, 285.893)   R0
``tsv_array``  100.71 x 20.00  ``u_vault2``           (218.178, 285.893)   MY
``tsv_array``  100.71 x 20.00  ``u_vault3``           (326.418, 285.893)   MY
=============  ==============  =====================  ===================  ===========

Positions are in the quadrant's coordinates. The depths of 40 and 20 um are our choice. The PHY
spans the 523 link pins with about 1 um to spare at each end. The 47 clock, reset, test and scan
pins of the south edge lie between the link pins, so the PHY stands 5 um below the quadrant, where
their wires reach them on M4 (47 tracks at 0.048 um take 2.3 um). Each array is as wide as a vault,
carries the vault's TSV pins at the vault's offsets and abuts the north edge above its vault.
Vaults 2 and 3 are mirrored, and so are their arrays. The views are written only where every pin of
a vault's group lines up with the array's pin in one orientation.

The abstracts are written from release 1.3's abstracts of the quadrant and the partition
(``make blackbox-views``), and the hand-off copies them. Placed as in the table, all 523 of the
PHY's pins stand straight across from the quadrant's pins of the same name, and all 329 of the
array's pins from the partition's. Those of releases 1.0 and 1.1 carried release 1.0's pin
positions, and those of release 1.2 carried release 1.2's. The Liberty views and the joined timing below match pins by name and do not depend on
the positions.

Joined timing
~~~~~~~~~~~~~

``make checks-blackbox`` times the quadrant's timing view joined to one PHY and four arrays,
port to port with no wire, in both modes at SS and FF, one corner a session. It reports the
worst setup and hold slack of each pin group and fails on negative slack, on a group without a
timed path, on an endpoint of a group that has none, and on a missing or unread view.

* ck_core and the forwarded clocks are propagated through the view's arcs, so each array's
  clock has the latency of its ``tsvN_ck``. The TSV paths keep the quadrant's multicycle paths
  for the same reason as in its constraints.
* ck_link stays ideal, so both ends of the link count from the mean arrival. The timer places
  the view's registers at the edge, and the PHY's clock is moved by 10% of the view's mean
  ck_link insertion (53.5 ps at SS, 30.8 ps at FF), later or earlier as is worse in each check,
  which is the spread of the late and early derates on that tree.
* The quadrant's view carries nominal delays, so its arcs get the 5% derates. The PHY and the
  arrays carry budgets and get none.
* The view is written in functional clocking. In shift the tester clock is applied at the
  view's ck_core pin and at the PHY's ck_link pin, because the view has no arc from its ck_scan
  pin. The shift results therefore repeat the functional arcs at the shift period.

=====================  ========  ========  =========  ========  ========  ========
Worst slack (ps)       SS func   SS shift  FF func    FF shift  Sign-off  Sign-off
                                                                SS func   FF func
=====================  ========  ========  =========  ========  ========  ========
setup, into quadrant   296.5     8961.8    453.4      9118.8    275.4     441.0
(link)
setup, into PHY        329.8     8995.2    475.5      9140.8    398.5     512.9
setup, into arrays     485.7     8633.7    706.5      8854.5    512.4     721.8
setup, from arrays     395.3     8519.3    635.5      8759.5    423.9     652.0
hold, into quadrant    70.1      70.1      26.3       26.3      59.8      20.0
(link)
hold, into PHY         61.7      61.7      20.9       20.9      118.0     53.2
hold, into arrays      41.3      41.3      10.1       10.1      67.2      25.1
hold, from arrays      142.1     142.1     42.9       42.9      163.7     56.3
=====================  ========  ========  =========  ========  ========  ========

The figures are those of the check's reports on the release 1.3 build. The last two columns are
the quadrant's own sign-off at the same pins, with the budgets as port delays, taken as the worst
slack of the pin group in the sign-off's timing tables. The joined figures are lower on every TSV
group by about the clock reconvergence credit (13 to 29 ps), which the view cannot give because
the common clock path lies inside it. They are lower on the PHY's side of the link by up to 69 ps
because of the moved PHY clock. They are up to 21 ps higher on the quadrant's side of the link,
where the sign-off stays the judge. In shift the joined hold is up to 36 ps higher than the
sign-off's shift hold (from the arrays at FF), since the functional view stands in for the shift
clocking.

Ahead of the join, the check compares every arc of the four views with the port budgets that it
reads from the quadrant's functional constraints (setup and latest clock-to-output at most the
budget, hold at most 0, earliest clock-to-output at least 0). A partner view over its budget
fails there even where the quadrant's slack would still absorb it.

``make checks-blackbox-bad`` passes only when the check fails on each of four bad inputs: an
array whose clock-to-output is 800 ps (the budget comparison), an array at 1,200 ps (the join,
with -84.7 ps into vault 0), an array with no clock-to-output arcs and a missing array view. At
800 ps the join alone would still pass, because the quadrant's read paths leave about 395 ps
beyond their 720 ps budget at SS.

Behavioural models
~~~~~~~~~~~~~~~~~~

Two behavioural models stand in for the partners at the quadrant's edges in simulation: a link
PHY model on the south edge and one TSV array model per vault on the north edge. Both are
written from the interface specification, sections Link and TSV port, and carry no timing beyond
it. The black-box LEF and Liberty views describe the same two macros for layout and timing.

The TSV array model (``tsv_array_model``) is clocked by the forwarded ``tsvN_ck``. It decodes
the row and column commands, keeps the state of its 16 banks and stores every written beat in a
sparse memory, in which a beat never written reads 0. It returns each read beat T_RL cycles
after the read with ``tsvN_rdata_valid``, and drives unknown data between beats, so that a vault
that takes data without the valid fails. The model is not reset: it keeps banks, data and beats
in flight across a core reset. It takes a rise of ``tsvN_ck`` after a gap of more than one and a
half periods as the end of a reset, and then expects the vault's start-up.

======================  ===============================================================
Check                   Violation
======================  ===============================================================
timing rules            any rule of the table in section Timing rules, with the values
                        in the model's variables ``t_rcd`` to ``t_rl``
four-activate window    a fifth activate within ``t_faw`` cycles of the fourth before it
                        (release 1.1; reset value 20)
data bus                a burst that overlaps an earlier one or comes before it
bank state              activate to a bank that is not idle, read or write to a bank
                        that is not open, refresh to a bank that is not idle
command buses           two row commands or two column commands in one cycle, a burst
                        that leaves its line, a strobe unknown after the first reset
write data              a beat that is not two codewords of the specified code (beats of
                        a command cut by a reset are not checked)
start-up                a command within W cycles of the clock restart, no precharge
                        sweep of banks 0 to 15 within 204 cycles of it
refresh                 a bank not refreshed within T_REFI, counted from T_RP after the
                        start-up sweep
======================  ===============================================================

Each violation is reported with ``$error`` and counted in ``violations``. The parameters
``T_RCD`` to ``T_RL`` and ``T_FAW`` default to the reset values of the vault's registers, and the
model's read latency must equal the vault's T_RL register. The model of release 1.0 has no
four-activate check, and release 1.0's vaults break a 20-cycle window.

The link PHY model (``link_phy_model``) makes ``ck_link`` (``PERIOD_PS``, 1066.67 ps by
default) and acts as the link partner. It sends request packets at up to two FLITs a cycle
against the quadrant's credits, grants its own receive buffer of ``PLACES`` FLITs as credits,
and follows the restart rules: while either ready is low it sends nothing and drops every
credit, it drops the request packet and the response packet that a restart cuts, and it ends
every request outstanding at the restart. A test drives it through these tasks:

=====================================  ===================================================
Task                                   Use
=====================================  ===================================================
``send_request(packet)``               queue a request packet, framed by its ``lng``
``wait_sent(limit, done)``             wait until every queued FLIT has gone
``receive_response(packet, found,``    take the next response packet and free its places
``limit)``
``restart(low_cycles)``                hold ``link_tx_ready`` low, at least 4 cycles
``wait_link_up(limit, up)``            wait for both readies and the first credit
``is_queued(tag)``                     whether a request is still waiting to be sent
=====================================  ===================================================

It reports an error for a FLIT from the quadrant without a credit, lane 1 without lane 0, a FLIT
more than 4 cycles into a restart, more credits than the quadrant's 1,024 places, a response for
a tag with no request outstanding, a bad response ``lng``, and ``link_rx_ready`` low for fewer
than 4 cycles. It counts ``restarts``, ``ended_requests``, ``cut_packets`` and
``stall_cycles`` (cycles in which a full receive buffer held the quadrant at zero credits).

``make simulations-models`` runs the quadrant's RTL with both models in four states. The test
reads each vault's T_RL register against its array, writes four lines in every vault and reads
them back, stalls the quadrant's transmit on credits with a 16-place receive buffer, restarts
the link with requests on their way, resets the core with data in the arrays, and idles until
every bank's refresh has been checked once. It ends with MODELS PASS.

=====================================  ==========  ========================================
Run                                    Result      Seen
=====================================  ==========  ========================================
``simulations-models``                 pass        10.9 us simulated, 23 refreshes and no
                                                   violation per array
array read latency one cycle long      fail        T_RL register 6, array read latency 7
vault lets activates 3 cycles apart    fail        T_RRD on bank 15: 3 cycles, 4 required
transmitter sends on a single credit   fail        link_tx FLIT without a credit
array with a window of 40 cycles       fail        T_FAW from the fourth activate before on
                                                   bank 8: 20 cycles, 40 required
=====================================  ==========  ========================================

``make simulations-models-bad`` runs the last four and passes only when each of them fails. The
test also fills a window with reads to eight idle banks (shortest span of four activates 12
cycles, no violation). The results are those of the release 1.3 build.
The models leave out:

* the register write rule of section Other order (a test that changes a timing register must
  set the model's variable itself, and a pair of commands that straddles the write is held to
  the new value);
* SEC-DED errors on read data, which the model never injects, and the ECC counters;
* the phase of ``tsvN_rdata`` against ``tsvN_ck``, and the 560 ps and 720 ps budgets;
* the refresh wait near an address stream and the bound on the delay from due to refresh,
  beyond the T_REFI deadline itself;
* the 8-cycle delay of the quadrant's first credit after a restart, and the 12-cycle bound on
  credit return;
* the configuration port, which the test drives itself for its register reads.

A T_RL mismatch of one cycle does not change data in this test, because the vault takes beats by
``tsvN_rdata_valid``. It shows only where a forward meets a DRAM beat on the read-return port,
so the test compares the register with the array instead.


Open items
----------

In the pending list of the sign-off configuration (``signoff/pending``):

* The first changed-gate copy of each level for the equivalence proof (an AND2 made an OR2) ends
  with no answer, so its target fails and stays out of CI. On the release 1.3 partition it is
  the 101st AND2 (``_067285_``), which ends with no answer after about 14 minutes, as on the
  netlists of releases 1.0 and 1.2. Both final netlists are proved equal to their RTL, and the
  other changed-gate copies in CI fail as they must.

Open in the README, section Release 1.3:

* At register sets where W falls below about 310 cycles (T_REFI 768 with T_RFC 158 and T_RC 255,
  where W is 288), a 64-byte stream loses up to 33 beats at some start phases with no register
  written (7 of 16 starts, 9.67 to 9.97 GB/s). The specification promises the stream rate only
  with the other timing registers at their reset values. The partition's ``stream_refi`` rounds at
  such sets carry 10.00 GB/s in the sign-off run, but run alone with seed 1 its round of T_RC 200
  to 255 carries 9.90 GB/s.
* A stream can lose up to about 40 beats once, before it has filled the window, where a bank just
  above its first bank was refreshed just before its first request arrived (design plan,
  Throughput).
* The partition's mutant 26 and the quadrant's mutant 2 survive without a test. The partition's
  94 and 102 and the quadrant's 7 are proved equivalent or proved up to stated facts, and the
  quadrant's 15 and 19 up to one stated fact each.
* After a T_REFI write the testbench DRAM model's check of the refresh turns stays off until the
  vault next idles, so the tests of release 1.3 judge refresh there by the T_REFI deadline, the
  room and the timing checks alone. The turn check misses a lower P taken one turn late and cannot
  see G alone at the pins.
* The TSV and link paths rest on the specification's budgets and the macros on typical-only
  models, so their timing, power and IR figures are estimates.
* Figures that no release 1.3 run measured stand in these notes with the release that measured
  them.

Open-row streams of 16 and 32 bytes run below the requirement's 10 GB/s per vault. The interface
specification's stream figure covers 64-byte streams only. Each figure below is the lowest seen
over 168 starts at random phases of the refresh turns, one vault streaming at a time, with a
random vault and row, default registers, the partner granting every credit, consecutive lines of
open rows (16 lines of a row in one bank, then the next bank, then the next row), and beats at
the vault's TSV port over 1,000 ck_dram cycles after 400 of warm-up (run record Stream rates by
request size, section Start phases, on the release 1.3 RTL). The lows are what the starts met,
not a bound.

==============  =============  =====  ==============================================================
Stream          GB/s           Bound  Set by
==============  =============  =====  ==============================================================
16-byte reads   4.94 to 5.02   5.00   one response of 2 FLITs every 4 ck_core cycles, less the beats
                                      lost to an early refresh of a bank four ahead of the stream
16-byte writes  6.14 to 6.39   6.67   one response of 1 FLIT every 3 ck_core cycles
32-byte reads   8.00           8.00   one response of 3 FLITs every 5 ck_core cycles
32-byte writes  9.93 to 10.00  10.0   the DRAM data bus, less the beats lost to an early refresh of a
                                      bank four ahead of the stream
64-byte reads   10.00          10.0   DRAM data bus
64-byte writes  10.00          10.0   DRAM data bus
==============  =============  =====  ==============================================================

A vault has one response packet in flight and rests two ck_core cycles between its packets
(interface specification, Other order), so a response of L FLITs takes L + 2 cycles. A 16-byte
read or 32-byte write stream spends 32 ck_dram cycles in each bank. A bank chosen for an early
refresh once the stream has left the four banks below it is reached 96 to 128 cycles later, but
takes its first column command only T_RFC + T_RCD after its refresh. The streams that we ran lost
up to seven beats there. Why 16-byte writes stay below their bound has not been traced.

Not checked in the run records:

* The TT corner of the clock trees (Clock trees at both corners). The clock slew runs with a
  single pin over the limit used a copy of the constraints outside the project, and the comparison
  of the tree's pin set with the clock fanout was a one-off session.
* The shift copies of the hand-off constraints were not read back, hold at FF and setup at TT were
  not compared for either mode, a missing input was not tried, and the views have not been
  integrated in a chip-level run (First hand-off views).
* The partition's first changed-gate case was not tried with a gate that the checker's search can
  reach, nor with the timing registers held to values that reach it. ``u_cfg`` stays without
  clock gates, because a cut at its ck_cfg gate was not tried, and no simulation shows the changed
  gate at a port (Partition equivalence with ck_dram cut at its gate).
* The quadrant's mutants 15 and 19 are proved only up to one stated fact each, and which window
  entries the full-window rounds reach is not checked (Quadrant mutants: the seven survivors of
  the last sign-off).
* The quadrant's mutant 2, whose room test for one bank follows the present T_REFI alone, was not
  run against the partition's ``stream_refi``, and no quadrant test for it was written (Release
  1.3: layout and sign-off, section Top).
* In shift mode the quadrant bench judges only the forwarded clocks, and its held-low check covers
  the last 16 ck_scan cycles of each reset (Quadrant mutants: bench answers to the survivors).

Also open:

* The black-box views carry the specification's budgets, and the join times ck_link ideal with
  the PHY's clock moved by our own allowance (run record Black-box views of the link PHY and the
  TSV array).
* No test patterns have been generated, so no fault coverage is known. Only scan shift is
  specified and simulated.
* The start-up time after a core reset is the specification's figure. No run measures it.
