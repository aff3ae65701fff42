First whole sign-off of both levels
===================================

The sign-off command ran whole on each level, one at a time with four cores, on the build of
the frozen RTL described in the first layout record. The own checks (checks/) and the netlist
simulations (tests/) ran on the same final files. Neither level is signed off.

Partition
---------

``signoff run signoff/kvc_vault.toml --record`` ran from 06:40 to 07:12 UTC on the vault built
at 06:26, in 32 minutes and 30 GB at most. Its figures are in signoff.csv.

::

    SIGNOFF FAIL kvc_vault (not signed off): 13 passed; failed: drc, lvs, clocks, sdc,
    constrained, exceptions, record; open: gatesim, equiv, rtl, structure, crossings, power, ir,
    parasitics, slack

Every check that failed did so only because its pending row named nothing that still fails, so
drc, lvs, clocks, sdc, constrained, exceptions and record pass on this layout and their rows
are gone. DRC ran on 42 of the die's 209 windows, and its 22,636 markers lie in 11 rules that
stock blocks break too. LVS traced the metal and vias to the cells' pins, since the kit has no
LVS deck.

Seven checks could not read the final netlist::

    ERROR: Cannot add cell `\clock_gate_copy_0' because a signal with the same name was
    already created

A copied clock gate and its clock net had one name. The same fault left 614 nets without
parasitics. The nets are now named apart, and the layout is otherwise unchanged. The hold
misses are small:

    fail hold/func/FF: -0.00021 ns, req_data[86] to u_intake.req_data_q[86]; 1 of 38879
    fail hold/shift/FF: -0.022945 ns, tsv_rdata[91] to u_read_path.rdata_q[91]; 14 of 38881

Setup is met at every corner (+3.0 ps). Coverage, mutants (28 of 30 caught), bench and goals
pass. The gate-level run of ``test=ecc`` on the synthesized netlist failed at every start state
but zeros. It was a fault of the reference model (its flip arrays read a missing entry inside
the expression that creates it), since fixed. The RTL failed the same way from those start
states.

Top
---

``signoff run signoff/kvc_quadrant.toml --record`` ran from 07:22 UTC on the top built at 07:22
with the renamed vault.

It took about 80 minutes, most of it in the DRC deck::

    SIGNOFF FAIL kvc_quadrant (not signed off): 6 passed; open: mutants, gatesim, crossings,
    ir, slack, clocks, electrical, levels

The checks listed as failed besides these failed only on pending rows that named nothing
failing. Results in order::

    FAIL  placement, grid, parasitics, corners, lvs, rtl, routing, structure, equiv, macros:
          nothing fails under the pending row: remove the row
    PASS  lock, size, design, bench (13 of 13)
    OPEN  crossings    6 of 10 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        24 of 36 items passed

So placement, grid, parasitics, corners, LVS, RTL, routing, structure, equivalence, macros and
bench pass at the top. The open items are these:

* slack: the partition's timing view times ``tsv_*`` against ck_core and has no arc to
  ``tsv_ck``, so 732 TSV outputs read -880.9 ps of setup and 580 TSV inputs -544.1 ps of hold
  at SS. Flat timing judges these paths instead. In shift mode ``cfg_ck`` is timed as data
  (-80.4 ps) and ``rst_core_n`` reaches its synchronizers early (-75.3 ps), which are
  constraint faults (design review R33).
* electrical: 24 pins over the 320 ps slew limit at SS (worst 490.8 ps at
  ``u_vault3/tsv_row_act``), because the TSV port nets are kept from repair at the top.
* crossings: three crossings without an entry, since listed with their reasons.
* ir: 3.04% on VDD and 1.58% on VSS against the top's 1.5% share.
* mutants: 21 of 30 caught, against 85%.
* gatesim: the workload and linkrate runs fail on the synthesized netlist at core cycle 4.
* clocks: port skew on the two ck_cfg divider registers, clocked ahead of the tree.

A second run of the partition with ``--only`` on the renamed netlist (from 07:33, beside the top
run) passes equiv and crossings. Its structure check found 19 unread register data inputs,
since listed under [[allow]], and its RTL reader did not finish the vault in 15 minutes.
Its IR check reads 0.77% on VDD against the vault's 0.5% share, worst at the header register
file. Power, parasitics and the gate-level runs pass there.

Own checks
----------

``make checks`` on the final files of both levels (flat: the top with the four vault netlists
and parasitics read by path, one corner and mode a session):

=================================================  ======================  ======================  ================
Check                                              SS                      FF                      Limit
=================================================  ======================  ======================  ================
flat setup, worst of ck_core, ck_dram0..3, ck_cfg  +39.8 ps                +231.0 ps               0
flat hold, func, without the TSV outputs           +25.9 ps                +3.9 ps                 0
flat hold at the TSV outputs (ck_dram_fwd0..3)     -5.0 ps                 -18.9 ps                0
flat hold, shift                                   -158.8 ps               -105.9 ps               0
insertion ck_core, ck_dram, ck_cfg                 574.5, 574.1, 550.0 ps  355.5, 351.3, 296.1 ps  650, 765, 765 ps
skew in a domain (top ck_core, vault ck_dram)      41.8, 25.0 ps           26.2, 15.7 ps           60 ps
skew ck_core across the levels                     57.5 ps                 56.3 ps                 120 ps
skew ck_core to ck_dram at crossing registers      36.2 ps                 39.4 ps                 60 ps
clock-tree slew, worst of 86,138 pins              31.9 ps                 18.0 ps                 227 ps
SLVT share, vault / top / quadrant                 14.1 / 11.5 / 13.7%                             28%
vault starting utilization                         62.9%                                           63%
widest channel, vaults / SRAMs                     7.53 / 8.00 um                                  12 um
keep-out                                           60 x 60 um, empty       no wire on M1 to M7
=================================================  ======================  ======================  ================

The TSV outputs miss hold because ``tsv_ck`` leaves the vault's ck_dram tree after the TSV
registers' clock. In shift, ``cfg_ck`` is timed as a data output against ck_scan (-158.8 ps)
where it should be a forwarded clock, and ``rst_core_n`` reaches the two reset synchronizers
73 to 77 ps early, because the shift constraints do not give the resets the maximum delay
without hold check that the functional ones do. These are constraint faults for the next pass.
The IR sum has not run, since neither level has an IR figure yet.

The netlist simulations (``make simulations``) pass on both final netlists: the scan shift
through all four partition chains (2,946, 2,946, 2,946, 2,945 cells) and all twenty top chains,
the four-state run after reset, the divider phase and the RTL four-state run. Equivalence of a
whole level ends undecided after 10 to 25 minutes, and is listed as open.
