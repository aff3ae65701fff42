Black-box views of the link PHY and the TSV array
=================================================

We wrote LEF abstracts and Liberty views at SS and FF of the link PHY and of one TSV array from the
routed quadrant's pins and the port budgets of its constraints (``make blackbox-views``), and
behavioural models of both from the interface specification. The views carry the specification's
budgets and no silicon timing. The integration notes (section Black-box views of the link PHY
and the TSV array) give the derivation, the footprints and how the join is timed.

Joined timing
-------------

``make checks-blackbox`` first compares every arc of the four views with the budgets that it reads
from the quadrant's functional constraints, then times the quadrant's Liberty view joined to one
PHY and four arrays, port to port, one corner and mode a session. It was run on the views of the
build signed off in run record Fifth whole sign-off, with the quadrant's TT and FF views written
again after the fix described below. Worst slack over the four vaults, in ps:

=====================  ========  ========  =========  ========  ========  ========
Group                  SS func   SS shift  FF func    FF shift  Sign-off  Sign-off
                                                                SS func   FF func
=====================  ========  ========  =========  ========  ========  ========
setup, into quadrant   290.3     8955.6    449.1      9114.4    282.5     446.7
(link)
setup, into PHY        315.1     8980.4    473.4      9138.7    386.7     511.7
setup, into arrays     406.1     8554.1    681.1      8829.1    432.8     696.5
setup, from arrays     394.0     8518.0    633.5      8757.5    424.2     650.0
hold, into quadrant    64.9      64.9      20.1       20.1      52.3      13.1
(link)
hold, into PHY         42.5      42.5      9.6        9.6       113.0     48.5
hold, into arrays      72.7      72.7      26.9       26.9      99.0      42.2
hold, from arrays      114.3     114.3     31.4       31.4      135.3     44.7
=====================  ========  ========  =========  ========  ========  ========

The budget comparison passed on all four views, and the four sessions took 7.8 s. The bad inputs
fail as they must (``make checks-blackbox-bad``)::

    FAIL .../tsv_array_late_SS.lib: latest clock-to-output 800 ps, budget <= 720 ps
    FAIL join SS func setup tsv0 into quadrant      145 pins  ck_dram_fwd0 > ck_core  WNS    -85.6 ps
    FAIL join SS func setup tsv0 into quadrant: no timed path to its 145 pins
    FAIL join SS func ARRAY_LIB tests/cases/blackbox_timing/missing.lib cannot be read

At 800 ps the join alone still passes, since the quadrant's read paths have about 394 ps beyond
their 720 ps budget at SS. That is why the budgets are compared first.

The quadrant's TT and FF views
------------------------------

The views of each corner are written in a session of their own, but the flow's single corner read
the partition's view from a variable that named the SS view, so the quadrant's TT and FF views
held the partitions at SS. The FF view gave ``ck_core`` a latest clock tree path of 484 to 488 ps,
where flat timing measures 346.5 ps. The flow now names the partition's view of each corner, and
the FF view written again gives 351 to 355 ps (TT 426 to 431 ps). The sign-off was not affected,
since it reads the partition's own view at each corner.

Behavioural models
------------------

``make simulations-models`` runs the quadrant's RTL with the PHY model and four array models in
four states. The test writes four lines in each vault and reads them back, stalls the quadrant's
transmit on credits, restarts the link with requests on their way and resets the core with data
in the arrays::

    credit stall: 596 ck_link cycles with the partner's buffer full and no credit out
    restart: 3 requests ended, 1 packets cut
    phy: 169 FLITs sent, 333 received, 2 restarts, 0 errors
    array0: 14 activates, 15 reads, 6 writes, 22 refreshes, 0 violations
    MODELS PASS

It took 10.7 us of simulated time in about 4 s. ``make simulations-models-bad`` passes because
each of three changed copies fails: arrays one cycle late on read data (``T_RL register 6, array
read latency 7``), a vault that lets activates come 3 cycles apart (``T_RRD on bank 15: 3 cycles,
4 required``), and a transmitter that sends a second FLIT on a single credit (``link_tx FLIT
without a credit``).

Not checked
-----------

* ck_link stays ideal in the join, and the PHY's clock is moved by 10% of the view's mean ck_link
  insertion to stand for on-chip variation, which is our choice and not the specification's.
* The quadrant's view has no shift-mode arcs, so the shift join applies ck_scan at the view's
  ck_core pin and repeats the functional arcs; the sign-off stays the judge of shift timing.
* The joined TSV figures are 13 to 30 ps below the sign-off's, because the view cannot give the
  clock reconvergence credit of a common path inside it.
* The models leave out SEC-DED errors, the rule for timing register writes, the phase of read
  data against ``tsvN_ck``, the refresh wait near a stream, and the credit delays after a
  restart.
* The views were not joined in a chip-level layout, and no LEF was read by a router beside the
  quadrant.
