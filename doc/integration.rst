Kirkenes-VC integration notes
=============================

Kirkenes-VC is one quadrant of the cube's logic die: a 426 x 284 um hard block, ``kvc_quadrant``,
with the link PHY at its south edge, the four vault TSV arrays at its north edge and the
configuration network at its west edge. These notes list what the block needs from the die and
what it hands over. This is a first version. Nothing here has been checked in a die-level run,
and the physical figures are those of the floorplan as corrected after synthesis and the first
placement, which may still change until RTL freeze.

Port behaviour and registers are specified in the interface specification. Clocks, resets,
budgets and the floorplan are derived in the design plan.


Clocks
------

==============  ============  ==================================================================
Clock           Frequency     Provided by the die
==============  ============  ==================================================================
``ck_core``     1.25 GHz      die PLL, at the south-centre pin, running during reset
``ck_link``     937.5 MHz     link PHY deserializer, asynchronous, running during reset
``ck_scan``     100 MHz       tester, used only with ``test_mode`` = 1
==============  ============  ==================================================================

The block makes ck_dram (625 MHz, in each vault) and ck_cfg (312.5 MHz) from ``ck_core`` and
forwards them on ``tsvN_ck`` and ``cfg_ck``. The die must not time ``cfg_*`` or ``tsvN_*``
against ``ck_core``. ``test_mode`` is static and is 0 in functional operation.

Both ``ck_core`` and ``ck_link`` must run while a reset is asserted, because the resets are
synchronized by their flops and the reset pipeline runs on ``ck_core``.


Resets
------

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low. Either may be asserted alone or
both together, and each must stay low for at least 40 ck_core cycles (32 ns). The design plan,
section Resets, gives the derivation and what each reset clears.

* ``rst_core_n`` resets the whole quadrant and restarts the link. Requests and responses in
  flight are lost, and ``cfg_ck`` and every ``tsvN_ck`` stop while the dividers are held.
* ``rst_link_n`` resets the link side and restarts the link. The vaults and the configuration
  port go on working, and requests already in the vaults are finished with no response.

After a core reset each vault needs about 121 ck_dram cycles (at most 200) of start-up before it
takes requests. Top STATUS (word 0x01) shows link up and each vault's start-up.


Link partner
------------

The partner on ``link_rx_*`` and ``link_tx_*`` must follow the link rules of the interface
specification, section Link. In short:

* It sends a FLIT only while it holds a credit from the quadrant. The quadrant has 1,024 places
  and returns credits on ``link_rx_credit``, at most two a ck_link cycle.
* It grants credits to the quadrant on ``link_tx_credit``, at most 1,024 at a time.
* It takes part in every restart, whether the quadrant's ready or its own fell. While either
  ready is low it sends nothing and drops every credit it holds. Once both are high it counts the
  quadrant's credits from zero, taking only those returned after that, and grants its own actual
  free space. It keeps its own ready low for at least 4 ck_link cycles when it restarts.
* It drops a packet cut by a restart whole. A restart ends every request outstanding at the
  partner: no response to any of them comes after it, every tag may be reused once both readies
  are high, and the lines of ended writes and atomics must be taken as unknown.
* After a restart the quadrant keeps ``link_rx_ready`` low until its vaults have finished the
  ended requests, which with full vault windows takes hundreds of ck_link cycles. The partner
  must not time out before that. At the default settings it takes under 30 us in the worst case,
  a full window of 56 requests served one after another within the starvation bound
  (AGE_LIMIT + 256 ck_dram cycles each).

The link pins are timed at 430 ps input and output delay against the mean ``ck_link`` arrival.


Configuration network
---------------------

The network uses ``cfg_ck`` as its clock for this port. It launches ``cfg_valid``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` on ``cfg_ck`` and samples ``cfg_ack`` and ``cfg_rdata`` on it, with
1.76 ns of input and output delay against the mean arrival of ck_cfg. Because ``cfg_ck`` stops
during a core reset and for a few ck_core cycles after it, the network must tolerate a stopped
clock and hold an open request until ``cfg_ack``. The request is served after the reset.


TSV arrays
----------

Each vault drives one array on ``tsvN_*``. The array samples the vault's outputs and launches
``tsvN_rdata`` and ``tsvN_rdata_valid`` on ``tsvN_ck``.

=========================  ==============================================
Reference                  Budget at the top port
=========================  ==============================================
outputs to the array       560 ps output delay against ``tsvN_ck``
inputs from the array      720 ps input delay against ``tsvN_ck``
=========================  ==============================================

The array counts its timing in ``tsvN_ck`` cycles and must keep its state, open banks included,
while ``tsvN_ck`` is stopped during a core reset. A core reset postpones refresh by up to one
T_REFI, which the array must accept as postponed refreshes. The array's read latency must equal
the vault's T_RL register (default 6 cycles, at most 36).


Physical interface
------------------

* The outline is 426 x 284 um (3:2) and is fixed at RTL freeze. The four vaults stand in a row
  along the north edge, with a 5 um strip of the top's TSV port buffers above them.
* The link, clock, reset and test pins are on the south edge, ``cfg_*`` on the west edge and
  ``tsvN_*`` on the north edge above each vault.
* A 60 x 60 um keep-out at x 236.75 to 296.75 um, y 12 to 72 um, centred under vault 2, is
  left free of cells and of M1 to M7 for the quadrant's power and thermal TSV field.
* Signals use M1 to M7. M8 and M9 carry power, with pad-sized feed points on the M9 straps on a
  40 um grid per rail and denser over the SRAM groups. The block's static IR drop from its feed
  points to every cell is budgeted at 2% at SS. The die's own drop up to the feed points is not
  part of that budget.
* The 20 scan chains on ``scan_in`` and ``scan_out`` shift at 100 MHz on ``ck_scan`` with
  ``scan_en``.


Hand-off views
--------------

The Makefile builds these views from the routed databases. None has been built yet.

* ``kvc_quadrant``: GDS, LEF, Liberty at SS and FF, netlist, SPEF at each corner, and the
  constraints for the ``func`` and ``shift`` modes.
* ``kvc_vault``: the same set, used inside the quadrant.
* Black-box views of the link PHY and of the TSV array (LEF, Liberty and a behavioural model),
  written by the team from the budgets above for the block's own sign-off. They stand in for the
  real macros and carry no timing of their own beyond those budgets.
* The run records in ``runs/``.

The SRAM timing in every Liberty view rests on typical-only macro models and is an estimate.
