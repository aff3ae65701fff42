Release 1.1 layout: first runs of the new RTL
=============================================

Release 1.1 is laid out as a new run of both levels from its RTL: the four-activate window, the
ck_cfg reset that no longer undoes a configuration request, and the refresh with early spans and
block spans. These are the runs that decided the floorplan and flow changes of this release, all
with the flow's own reports (extracted parasitics, propagated clocks, SS and FF). None of the
levels has been through the sign-off command yet.

Header macro in the south-west corner
-------------------------------------

With the four-activate window in the RTL and the 1.0 floorplan, the partition's global route
failed (GRT-0116) after 13 rounds:

.. code-block:: text

   [INFO GRT-9038] Overflow: 7094 tracks on 5942 gcell edges, 449 edges short of tracks.
   [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 143% near (33.1, 31.9) um.
   [WARNING GRT-1285] 1631 nets must cross the edge of the area from (0.0, 0.0) to (33.1, 54.7) um,
     but at these settings the router counts 1588 tracks across it

The hot spot sat over the header register file, which stood at 25% of the core width with its
pins facing east. It walled off a pocket of logic against the west edge, below the lower
write-data macro, and every wire of that pocket left over the header's top. Release 1.0's RTL
routed on the same floorplan, but its hot spot was in the same place (113% at (32, 39) um, 19.6%
of the die above 100%). With the header flush with the west and south core edges the pocket is
gone:

=========================  ================  ===================  ==========================
Run (four-activate RTL)    Overflow (GRT)    Die above 100%       Hot spot
=========================  ================  ===================  ==========================
header at 25% of width     7,094, failed     27%                  143% at (33.1, 31.9) um
header in the corner       305, routed       7.2%                 111% at (77.5, 173.3) um
=========================  ================  ===================  ==========================

The new refresh adds about 2,000 cells to the scheduler (62,352 synthesized cells against
60,372 with the four-activate window alone and 60,218 for release 1.0), and the partition still
routes with the header in the corner: 16.1% of the die above 100% at global route, 0 router
violations after the final stage.

Output registers behind an inverter
-----------------------------------

The flow moves a register that a port alone feeds, or that feeds a port alone, next to its pin.
An ASAP7 scan flop has only an inverted output, so an output register drives its port through an
inverter, and the net between them also carries the next flop's scan input. None of those
registers was moved. The ECO then moved the port buffer to the pin, and the inverter drove the
whole wire:

.. code-block:: text

   u_regs.reg_rdata[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     81.2   485.2
   _065949_/Y (INVx4_ASAP7_75t_SL)                              23.6   508.8   38.3 fF
   output378/Y (BUFx6f_ASAP7_75t_SL)                           161.3   670.1
                                                             -94.8   slack (VIOLATED)

The register and its inverter now move together, the scan input aside (631 port registers moved
against 288). On the same RTL the worst setup end went from -94.8 ps to -7.8 ps at SS.

Port timing after the ECO
-------------------------

The bus ports are timed against the mean clock arrival of the partition's registers. Registers
behind clock gates arrive about 45 ps after the ungated ones (the tree builder reports its
registers 41 to 46 ps apart with the gates' delay), so an ungated input register is early on the
mean and a gated or late output register is late on it. The ECO was given three more steps: a
setup repair by sizing and threshold swaps on extracted wires, a second hold repair of the inputs
without the input margin, and up to four buffers before the pin of a last hold miss, kept only
where setup still meets. A tighter tree was tried once:

======================  ============  ============  ============  ==============
Run (final RTL)         Setup SS      ck_dram SS    Hold FF       Shift hold FF
======================  ============  ============  ============  ==============
tree skew 40 ps         -8.3 (27)     -1.4 (9)      -4.3 (15)     -19.7 (159)
tree skew 20 ps         -20.3 (3)     +8.5          -6.1 (78)     -14.6 (156)
======================  ============  ============  ============  ==============

Slacks in ps after the ECO, failing ends in brackets. The tighter tree moved the mean arrival
later and put the ungated input registers' setup further out, so the flow keeps 40 ps.

With 40 ps the bus input registers still could not meet both corners: the clock of
``u_intake.req_data_q[30]`` led the reference register (behind a clock gate) by 47 ps at SS and
trailed it by 39 ps at FF, so the hold padding for the 0 ps minimum input delay took the setup of
SS. The output registers, now at their pins, missed hold in shift (``reg_rdata[14]`` -19.0 ps at
FF) and had no setup to give for padding. The budgets across the boundary were split again
(design plan, Vault buses): the top holds a bus input for 20 ps after the mean arrival in
functional operation, and takes the first 20 ps of hold at the bus inputs and outputs in shift,
where its paths have most of the 10 ns period. The partition's ECO now also mends shift hold, as
the top's does, output ports included, and keeps 8 ps of setup in its other repairs, because the
routing of its own cells took up to 9 ps from the bus inputs. A moved port buffer and the cell
that drives its long wire get at least an x4 drive.

======================================  ============  ============  ============  ==============
Run (final RTL, tree skew 40 ps)        Setup SS      ck_dram SS    Hold FF       Shift hold FF
======================================  ============  ============  ============  ==============
0 ps input minimum, no shift repair     -8.3 (27)     -1.4 (9)      -4.3 (15)     -19.7 (159)
20 ps input minimum, shift repair       -5.5 (8)      +8.8          +10.7         -0.6 (2)
also 20 ps in shift, ECO as committed   +6.0          +9.2          +10.7         +6.0
======================================  ============  ============  ============  ==============

The last row is the build of commit ``b21d127`` (flow's report after the ECO): 79,572 cells, 72.3%
of the core, 0 router violations, 0 antenna nets.

Second run: the refresh that sees a starting stream
---------------------------------------------------

The early choice of refresh now also reads the bank of the oldest request in the window
(commit ``91ab5a5``). The partition was laid out again from that RTL; the top follows because the
partition's views changed. Runs of the partition with the flow's own reports:

=================================================  ================  =====================  ==========
Run (oldest-request RTL)                           Overflow (GRT)    Die above 100%         Router
=================================================  ================  =====================  ==========
release 1.1 RTL, for comparison                    805               18.4%                  0
new RTL, as committed before                       2,973             22.6%, 120% at the     3 shorts
                                                                     south bus pins
new RTL, chains stitched at the pins               868               16.0%                  3, then 0
=================================================  ================  =====================  ==========

The three shorts sat at x 45.7 um, under the M5 strap pair among the ``reg_*`` pins, on nets of
``reg_rdata``, ``req_data`` and the scan chain:

.. code-block:: text

   violation type: Short
       srcs: net:_008915_ net:req_data[103]
       bbox = (45.6430, 2.3760) - (46.0670, 2.3940) on Layer M2
   Violations left: 2 Short on M4, 1 Short on M2.
     2 at ( 45.74 3.07 ) - ( 45.89 3.96 ): more nets than tracks

A second and a third call of the router left one short each (five minutes a call), and taking
out the six nets and routing them again did not converge either. The cause was the stitching:
chains were stitched after the first global placement and before the port registers move to
their pins, so a chain ran from pin to pin along the south edge (``u_intake.req_data_q[0]`` at
40.7 um to ``req_data_q[7]`` at 66.3 um, with more of its loads at 25 um), beside the bus wiring.
The chains are now stitched before the second global placement, once the pins are placed and the
port registers have moved to them (``flow/common/stitch_at_pins.tcl``). Detailed routing then took
20 s and left three violations at a register-file pin (``wdata_in[59]`` of ``g_wbuf[1]``, hemmed
by the macro's supply on M4); ``flow/common/route_repair.tcl`` takes out the wires of the nets in
the router's report and calls it again, and one round left none.

The ECO then left two misses:

* ``scan_out[1]`` in functional mode, -4.1 ps at SS: the ECO moves the scan-out buffer to its pin,
  its session keeps that net's old parasitics, and the slew repair left a BUFx2 driving the
  17.8 fF wire. A BUFx6f_SL there gave +19.5 ps; the partition's ECO now gives that cell to the
  buffer that drives a moved port buffer's wire (``ECO_PORT_WIRE_DRIVER``). A larger margin for
  the ECO's setup repair (16 and 24 ps) was tried and did nothing, since the repair stops at the
  bus inputs' 7.3 ps.
* Shift hold -8.6 ps at FF from ``rst_core_n`` to ``u_clock.reset_pipe[0]``: padding would have
  taken the path's functional setup (35 ps, two hold buffers already) below zero. ``rst_core_n``
  now has the 20 ps minimum in shift that it has in functional operation, as the bus inputs do;
  the top's register drives it.

=========================================  ============  ============  ============  ==============
Run (oldest-request RTL)                   Setup SS      ck_dram SS    Hold FF       Shift hold FF
=========================================  ============  ============  ============  ==============
stitched at the pins, ECO as before        -4.1 (1)      +15.5         +9.8          -8.6 (1)
wire driver and reset in shift             +7.5          +15.5         +9.8          +6.4
=========================================  ============  ============  ============  ==============

The last row is the build of commit ``94b1772`` (flow's report after the ECO): 77,500 cells, 72.2%
of the core, 0 router violations, 0 antenna nets. At floorplan the synthesized netlist (63,566
cells) fills 64.9% of the core.

Not done
--------

* The sign-off runs, own checks, netlist simulations and equivalence proofs of these layouts are
  in their own records.
* The port registers are not balanced to the mean arrival: the split of the budgets absorbs the
  difference instead.
