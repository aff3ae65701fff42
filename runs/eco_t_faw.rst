Release 1.1 ECO: the four-activate window
=========================================

Release 1.1 adds the four-activate window (T_FAW, vault register 0x12) to the signed-off
release 1.0 layouts. The RTL, bench and model changes are patches in ``eco/t_faw`` that make
applies to a copy in ``build/eco/src``. The frozen RTL, benches and flow still build release 1.0
with ``make``, and the ECO stages start from its routed databases (``flow/eco``). The runs below
are on the release 1.0 build, with the ECO stages as committed with this record.

The change
----------

``flow/eco/functional_patch.py`` compares three netlists: the routed 1.0 partition, the netlist
synthesized from the frozen RTL and the one synthesized from the patched RTL. Register names
match between them. A random simulation of the routed and the patched netlist, with registers,
macro outputs and input ports as shared variables (4,096 patterns at densities of 0.5, 0.1 and
0.9), finds the patched signals that the layout already has. A match whose two cones read at most
20 variables is checked over every assignment, because a decode of one register address is seen
too rarely at random, and a larger one by an SMT solver (z3, 30 s a query); a match that neither
proves is not used, and the cone is copied instead. A signal that depends on a new register is
always copied, and so is the enable of a new clock gate.

::

    9 registers changed: u_bank_state.act_ok_q_any$_DFF_P_ u_regs.reg_rdata[0]$_DFFE_PP_ ... u_regs.reg_rdata[7]$_DFFE_PP_
    55 new registers and clock gates, 674 cells added in all, 83 removed

The first runs matched the new T_FAW clock gate's enable to another timing register's gate and
missed the read-data registers altogether, since address 0x12 never came up at random. The
dependence rule and the exhaustive check were added for those. The equivalence proof of the next
layout (417 cells added) then failed at ``reg_rdata[0]``: with the register address held at each
value in turn, simulation showed read data wrong at addresses 0x0d, 0x10 and 0x11 (T_REFI and the
ECC counters), whose read terms read more than 20 variables and had been matched on random
patterns alone. The solver's check was added for those; it takes the patch step from 80 s to
about 10 minutes and the copy from 417 to 674 cells.

``flow/eco/functional_eco.tcl`` then places the new cells near the old cells that they connect
to, at most 6% of each 4 um bin, joins each new register to the clock leaf of the nearest
register on its branch of the tree (16 leaves, at most four new sinks each) and to a scan enable
leaf (24 nets), and puts each new scan register into a chain after a scan register of the same
root clock, so that no lockup latch is needed (54 registers).

Routing
-------

Incremental routing did not converge. With the old wires kept and only the 667 to 775 changed nets
laid again, the detailed router began with thousands of violations and stopped with them,
wherever the new cells were placed. The new cells' pins lie under old wires, which the router does
not move.

======================================================  ===========  ==========================
Attempt                                                 First round  At the end of the call
======================================================  ===========  ==========================
cells at the mean place of their connections            12,992       11,825
in bins at most 70% full                                6,772        3,408
as before, and every net within 1 um of a new cell      7,676        3,251; 3,228 after a round
laid again (4,481 nets)                                              on the nets near them
new clock leaf and scan enable buffers for the new      7,035        1,564; 1,076 after a round
registers, nets within 1 um laid again                               (stopped)
all new cells as one group in the least filled window   25,957       26,916 (stopped)
at most 6% of each bin added                            8,477        6,634; 5,916 after a round
                                                                     (stopped)
scan enable at the port and one clock leaf, as in the   not kept     6,074
first try, which had left 2
all new cells at the core's centre                      35,077       36,732 (stopped)
whole global route, incremental detailed route          7,156        2,338; 1,804 after a round
                                                                     (stopped)
pin access computed before routing                      8,477        6,634
======================================================  ===========  ==========================

The first try left the router 2 violations, with the new registers near the centre of the
partition because their scan enables hung on the port net. That put 55 more loads on the scan
enable's port net, so that nearly every scan enable pin missed setup (12,910 ends), and the same
connections did not route with the later placements either (the row with the scan enable at the
port).

The partition is therefore routed again whole on the kept placement, clock tree and grid, as the
flow's routing stage does. Routed whole without repair, the read-data path through the new
register missed setup by 115 ps and 1,709 ends missed in all. Setup is now repaired on the
global route's parasitics by sizing, threshold swaps and buffering only, so that release 1.0's
hold buffers stay (5,444 cells resized), and hold too (612 buffers at a margin of 0; with 5 ps it
took 528 and the route kept 32 violations). Hold buffers that the 1.0 ECO stage adds after the
whole route are routed incrementally, and on this layout their few nets took the router three
rounds with violations left, which is why hold is mended ahead of the route. The detailed router
goes on from its own wires for up to three calls; it left 4 violations after each, and the 1.0
ECO stage's three rounds on the nets near them left 4.

Results
-------

Final report of the ECO'd partition (own script, flow extraction) against release 1.0:

==========================  =============  =============
Figure                      Release 1.0    Release 1.1
==========================  =============  =============
setup, ck_core, SS          +4.6 ps        +2.0 ps
setup, ck_dram, SS          met            +10.0 ps
hold, ck_core, FF           met            +1.9 ps
hold, shift, FF             met            -1.3 ps (2 ends)
router violations           0              4
cells                       77,039         78,450
utilization                 70.4%          71.7%
==========================  =============  =============

The equivalence checker proves the ECO'd partition's final netlist equal to the patched RTL
(``make eco-equivalence-kvc_vault``), and the copy with the gate ahead of ``reg_rdata[0]`` made an
OR2 fails (``make eco-equivalence-bad-kvc_vault``, tests/cases/eq_changed_gate_faw.json, about
4 minutes). A first bad copy changed the gate ahead of ``act_ok_q_any``; its difference needs the
start-up of about 121 ck_dram cycles before any activate, and the checker had not answered after
5 minutes, so it was replaced by the read-data gate, which a register read reaches within a few
cycles.

The top's 1.0 layout meets timing with the new partition views (ck_core +60.4 ps at SS against
+57.3 ps with the 1.0 views, hold +10.0 ps at FF, shift hold +5.5 ps at FF), so its layout is
kept as it is and only its final report, GDS merge and views are made again.

Sign-off's frozen check against the 1.0 database (``signoff run --only frozen``): pins, pin
order and outline unchanged; ``cells_added=1926 cells_removed=83 cells_resized=5119
cells_moved=9768 nets_rerouted=53718``. The bounds derived from the change are 1,348, 166,
3,850, 674 and 3,098: one repair cell for each of the 674 new cells, twice the 83 dead cells, 5%
of the partition's cells resized, no old cell moved beyond the number of new ones, and twice the
1,549 nets whose pins the patch changes. The whole route misses four of them, which stand in
signoff/pending with this cause, beside the 4 router violations and the shift hold miss.

Stage times on 4 threads: synthesis 15 s, patch about 10 minutes, placement and whole route with
repair 24 minutes (three router calls), the 1.0 ECO stage 3.6 minutes, final report and GDS 34 s,
views about 3 minutes; the top's final report and GDS 83 s.

CI's release 1.1 steps
----------------------

On a clean clone of ``9518a74`` with a copy of the release 1.0 build (``make ci-eco
ci-eco-bench``, 2 jobs), the ECO stages made the same patch, the same final partition netlist
(byte for byte) and the same reports as the working build, both routed checks passed against the
pending list, both ECO'd netlists were proved equal to the patched RTL, the one-gate copy failed,
the patched benches passed at both levels, and the models' run passed with its four bad copies
failing. The steps took 47 minutes after the 1.0 views, so CI's longest path grows to about
65 to 70 minutes.

Not done or unchecked
---------------------

* Incremental routing, which the ECO was meant to use, did not converge (above).
* The ECO'd partition keeps 4 router violations and misses shift hold at FF by 1.3 ps, so neither
  ECO'd level has been through the sign-off command yet.
* The ECO stages add about 40 minutes to CI's longest path.
* The exhaustive check covers matches that read at most 20 variables. Larger matches rest on
  the random patterns, and the equivalence proof of the final netlist is what decides.
