Kirkenes-VC design plan
=======================

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube, built in ASAP7 for a
1.25 GHz core clock. A quadrant switches request packets from one serial link to four vault
controllers, each of which drives the DRAM of its vault through TSVs, and merges their responses
back onto the link. Four quadrants, sixteen vaults in all, make up the die, which carries
160 GB/s.

We build the quadrant as one top level, ``kvc_quadrant``, that holds four copies of one hardened
partition, ``kvc_vault``. This plan gives the structure, clocks, resets, memories, floorplan and
budgets. What is seen at the ports and registers is in the interface specification, which holds
where the two differ.

Figures marked as a first estimate rest on cell estimates. Cell counts named as synthesis counts
come from the flow's synthesis with the project's synthesis script, at SS and before scan
insertion. The floorplan was corrected after that synthesis set the window depth and after the
first placement of the top, and is fixed at RTL freeze. Placed figures are kept in the run
records.


Design and data flow
--------------------

Requests travel north, from the link PHY on the south edge to the vaults and their TSV arrays
on the north edge, and responses travel south.

Top level
~~~~~~~~~

========================  ========  ==================================================================
Unit                      Clock     Function
========================  ========  ==================================================================
``kvc_link_rx``           ck_link   registers two FLITs a cycle from ``link_rx_*``, writes the ingress
                                    link FIFO, returns credits
``kvc_async_fifo`` (2)    both      257 bits by 8 (two FLITs and a two-FLIT flag), Gray pointers,
                                    storage in flops, one per direction
``kvc_ingress_buffer``    ck_core   1,024 FLITs in four ``fakeram_256x128``, interleaved by FLIT,
                                    drains the ingress path after a restart
``kvc_switch``            ck_core   parses headers, routes whole packets by ``addr[7:6]`` from a
                                    16-FLIT input queue to a four-FLIT queue per vault and on to
                                    its ``req_*``, counts the requests outstanding in each vault
``kvc_egress_arbiter``    ck_core   merges the four ``rsp_*`` streams round robin, starts up to one
                                    packet a cycle on two write ports
``kvc_egress_buffer``     ck_core   four ``fakeram_256x128``, interleaved by FLIT, space reserved at the
                                    header
``kvc_link_tx``           ck_link   reads the egress link FIFO and sends while it holds credits
``kvc_cfg``               ck_cfg    serves ``cfg_*``, drives ``cfg_ck``, holds the quadrant registers,
                                    passes vault accesses to each vault's ``reg_*``
``kvc_clock_reset``       ck_core   clock muxes, ck_cfg divider, reset synchronizers, reset pipeline
========================  ========  ==================================================================

The ingress buffer takes two FLITs and gives two FLITs a cycle, one per bank, and the switch
starts a packet towards a vault only once the packet's last FLIT is in the buffer, so that a
link restart can never leave half a packet in a vault. A vault bus moves one FLIT per
ck_core cycle.

Vault partition
~~~~~~~~~~~~~~~

======================  ========  ================================================================
Unit                    Clock     Function
======================  ========  ================================================================
``vault_intake``        ck_core   decodes headers, splits the address, allocates a window entry and
                                  a write-buffer line, writes the header and data macros; holds
                                  four request FLITs and one request waiting for an entry
``vault_window``        ck_dram   ``WINDOW_DEPTH`` entries (bank, row, column, kind, length, links),
                                  age matrix, same-line dependency set on insert
``vault_bank_state``    ck_dram   open row, state and timing counters of 16 banks
``vault_scheduler``     ck_dram   picks one command a cycle and updates bank state in that cycle,
                                  refresh, start-up, starvation bound
``vault_write_path``    ck_dram   reads write-buffer beats, SEC-DED encoding, ``tsv_wdata``
``vault_read_path``     ck_dram   ``tsv_rdata``, SEC-DED decoding and correction, read-return
                                  macros
``vault_atomic``        ck_dram   the six atomic operations on 16 bytes
``vault_response``      ck_core   reads the read-return and header macros, builds ``rsp_*`` packets,
                                  holds five response FLITs at the pins
``vault_regs``          ck_core   timing registers, ECC counters and status on ``reg_*``
``vault_clock``         ck_core   divide-by-2, bypass, ICG, forwarded clock, ``dram_phase``
======================  ========  ================================================================

The scheduler picks, in each ck_dram cycle, the oldest ready row-hit column command, else the
oldest ready activate or precharge. Forwards are picked like column commands, so that they hold
the write-buffer read port and the read-return write port for their beats and never collide with
a DRAM write. A write-buffer line is freed at the edge of its last read, once its DRAM write and
every forward from it have read it, and a read is picked only when a read-return line is free.
The scheduler also books the read-return write port for DRAM reads: beat k of a read picked in
cycle 0 is written in cycle 1 + T_RL + 4 + k, 4 being the stages of the read path (pin register,
decoding and correction). Atomics never forward, and one atomic unit serves an atomic from its
read to its write. With the pick in ck_dram cycle 0, the write-buffer read is in cycle 1, the
column command and the first write beat are at the TSV pins in cycles 1 and 2, and the last of
four beats in cycle 5. That meets the requirement of five cycles from pick to last write beat.

Four-activate window
~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the four-activate window of the interface specification (TSV port,
Four-activate window) with register 0x12 T_FAW. Bank state keeps one down-counter of 9 bits for
each of the last four activates and a 2-bit pointer to the oldest of them. An activate loads
T_FAW − 1 into the counter under the pointer and moves the pointer on, so the counter under the
pointer always belongs to the fourth activate back. The shared activate flag, which already
carries T_RRD, is then also cleared until that counter has run out. The flag is a register, as
for T_RRD, so the scheduler's pick and the bank-state update still take one ck_dram cycle and
the path from pick to ``tsv_*`` pins is unchanged. The flag is loaded from the counters' next
state: in a cycle with an activate it tests the counter after the pointer (the one that the
pointer will point to), and otherwise the counter under the pointer, each for a value of at most
1. A flag taken from the current pointer alone would let a fifth activate through at T_RRD 1
(activates in cycles 0 to 4 at T_FAW 20). Refresh and precharge do not touch the
counters, and the refresh and start-up sequences never wait for them.

The register lives in ``vault_regs`` on ck_core with the other timing registers, and bank state
takes a ck_dram copy of it, as it does for every other timing register. The change adds 8
ck_core flops, 46 ck_dram flops and about 120 gates to a vault, with no new port.

With the timing registers at their defaults, the window costs nothing on the figures that the
specification states:

* The stream figure: an open-row stream activates once in 64 cycles (16 lines of four beats),
  far below four in 20.
* The starvation bound of AGE_LIMIT + 256 cycles, derived below.
* The refresh bound of section Refresh of the interface specification: the delay from due to
  refresh has a precharge and a refresh and no activate.
* Start-up issues precharges only.

A T_FAW of more than 4 × T_RRD does slow a random-row workload: at the reset values a vault
issues at most one activate per five cycles on average instead of one per four, which limits
64-byte requests to random rows to 8.0 GB/s instead of 10.0.

Starvation bound
~~~~~~~~~~~~~~~~

The interface specification promises that, with ``rsp_ready`` high and the timing registers at
their defaults, the oldest request has gone within AGE_LIMIT + 256 ck_dram cycles of becoming
the oldest. It starves at most AGE_LIMIT cycles after it arrived, which is no later than AGE_LIMIT
cycles after it became the oldest, so the rest must fit in 256 cycles from the start of
starvation (cycle s). The window costs an activate at most T_FAW − 3 × T_RRD − 1 = 7 cycles after
it is ready, because the target's row command goes ahead of every other activate, so only the
three activates picked before it count. A column command of the target waits at most 9 cycles
for T_WTR, T_RTW and the data bus of commands picked before starvation (a four-beat write just
before a read: T_WTR from its last beat).

Refresh enters the span through the rule of the interface specification (TSV port, Refresh).
At the defaults P is 264, W is 336, X is 0 and R is 32. Three facts bound its share:

* A bank is chosen for an early refresh only while no request in the window is to it. The target
  arrived at least 48 cycles before s (three quarters of AGE_LIMIT), and the unit's holder, which
  is younger, has been in the window since before its read, which came before s. An early
  refresh of either bank was therefore chosen before that request arrived, and with R + 8 and
  T_RFC the bank is open again by s + 89 for the target, and before its read for the holder.
* Due times lie P = 264 cycles apart, so at most one refresh falls due in the span, and it hits
  at most one of the two banks. No bank whose turn came first is owed then, so that bank is
  refreshed within R.
* Refresh commands of other banks go ahead of the chain's row commands. Early spans are 336
  cycles long and start 264 cycles apart, so at most three other banks are refreshed early in the
  span, six commands, each of which holds one chain command for a cycle.

The worst case at the defaults is a starving atomic that waits for the atomic unit, so that the
unit's holder is served first, with both banks in the way and the due refresh on the holder's
bank as late as it can still stop the holder:

* The holder's write would issue by s + 22 (T_RL, the four read-path stages, the operation and
  T_RTW after a read before s). Its bank falls due just before, in s + 21, so it is refreshed
  within R = 32 cycles (s + 53) and may be activated T_RFC = 96 later (s + 149).
* The holder's activate takes at most 7 more cycles for the window (s + 156), its write T_RCD
  and at most 9 more (s + 174). The holder has gone and the unit is free.
* While the holder was the target, other banks served writes, so a younger write may have opened
  the starving atomic's bank on another row, picked as late as s + 173. The bank is precharged
  after T_WR from that write's last beat (s + 189), activated T_RP and at most 7 cycles later
  (s + 205), and the atomic's read follows T_RCD later (s + 214).
* The atomic's write follows its read after at most 22 cycles (s + 236).

Each of these eight commands waits at most one more cycle for the registered ready bits of the
scheduler, and the six refresh commands of other banks add at most six, which gives at most 250
cycles. The due refresh on the atomic's own bank instead, between its read and its write, gives
the same: with the holder gone by s + 22 and the younger write picked by s + 21, the atomic's
read is at s + 62, its bank falls due just before its write (s + 83) and is refreshed by s + 115,
and the write follows after T_RFC, the window, T_RCD and 9 cycles (s + 236). A read or write
target is bounded by the first two steps alone. The bound of 256 therefore holds at the defaults
with 6 cycles to spare, and the window takes 14 of the 250. An atomic target counts as a read
until its read has issued and as a write after it (interface specification, section Other
order).

The ordering rules (same line, forwarding, atomics, refresh, start-up and starvation) are given
in the interface specification, section Ordering and conflicts.

Model checking
~~~~~~~~~~~~~~

The ordering rules are model-checked in Murphi (``make model``) before the window, scheduler,
write buffer and atomic RTL. One model covers the link messages (credits, tags and responses
across resets and restarts), the other the vault pipeline cycle by cycle at the smallest size at
which requests collide. Their sizes, checks, results and what they leave out are in Ordering and
replay models. Each counterexample changed a rule of the interface specification, is a row of the
design review, and is a directed case of a testbench.


Levels and units
----------------

==========  ================  ==============================  =====================  =================
Level       Module            Instances                       Cells, first estimate  Cells, synthesis
==========  ================  ==============================  =====================  =================
partition   ``kvc_vault``     ``u_vault0`` to ``u_vault3``    70,000 each            61,426 each
top         ``kvc_quadrant``  one                             28,000 of its own      43,895 of its own
==========  ================  ==============================  =====================  =================

The synthesis counts are flat, at ``WINDOW_DEPTH`` 50. The quadrant comes to 4 x 61,426 + 43,895
= 289,599 cells with 28 SRAM macros, before scan insertion and the buffers of placement. The top
instantiates the partition without a parameter override.

The top is 15,895 cells over its estimate. Most of them are in the two link FIFOs (8 entries of
257 bits each, in flops, with their read multiplexers) and in the switch, whose 16-FLIT input
queue and four-FLIT vault queues carry the full link rate. Its band of 426 x 99 um, less the
eight SRAMs (11,232 um2) and the keep-out (3,600 um2), leaves about 27,000 um2 for those cells,
so the outline takes them.

Sizing parameter
~~~~~~~~~~~~~~~~

``WINDOW_DEPTH`` of ``kvc_vault`` moves the partition's size the most. It was planned at 48
entries, and 16 to 56 are accepted. After the first synthesis we set it to 56, the value that
brought the partition nearest 70,000 cells (51,852 cells at 48 and 59,415 at 56), and froze the
outline for it (section Floorplan). The refresh logic added since grew the partition from 60,218
cells to 64,730 at that depth, which would start it at 66.1% of the fixed core, so the depth went
to 52 (63.3%). The room test of each bank then took a count of the cycles since its refresh and
the largest T_REFI since then (16 x 26 bits, about 1,500 cells), which started the partition at
64.8%. The depth is therefore 50, which starts it at 63.0% (51 gave 64.2%).
Only the window and the scheduler grow with the depth.

The window depth does not limit the stream rate. An entry of a 64-byte read lives about 60
ck_dram cycles from insert to release (lookahead for the next activate, read latency, four beats,
the crossing to ck_core and the five response FLITs), and a stream needs one entry every four
cycles, so about 15 entries keep a stream going, and the rest serves mixed traffic. The deeper
window cannot ride out a refresh of the streamed bank, because the write-data and read-return
lines hold only 32 lines, so refresh keeps off the streamed bank instead (section Throughput).
The refresh derivation there holds up to a depth of 53 at every legal T_REFI, and up to 57 where W
is 336, as at the default.


Clocks
------

=====================================  ===========================  ==========  ========================================
SDC name                               Source                       Period      Made
=====================================  ===========================  ==========  ========================================
``ck_link``                            top port ``ck_link``         1.06667 ns  link PHY, asynchronous to the rest
``ck_core``                            top port ``ck_core``         0.8 ns      die PLL, master of the family
``ck_dram``                            divide-by-2 of ck_core       1.6 ns      in each vault, from its ``ck_core`` pin
``ck_dram_fwd``, ``ck_dram_fwdN``      forwarded ck_dram            1.6 ns      generated clock on the vault's ``tsv_ck``
                                                                                and on the top's ``tsvN_ck``
``ck_cfg``                             divide-by-4 of ck_core       3.2 ns      at the top
``ck_cfg_fwd``                         forwarded ck_cfg             3.2 ns      generated clock on ``cfg_ck``
``ck_scan``                            top port ``ck_scan``         10 ns       tester, shift mode only
=====================================  ===========================  ==========  ========================================

Setup uncertainty is 3% of each period (24 ps on ck_core, 48 ps on ck_dram, 96 ps on ck_cfg,
32 ps on ck_link) and hold uncertainty 8 ps. Timing is closed at SS (0.63 V, 100 C) with 5% OCV,
and hold also at FF.

The synchronous family
~~~~~~~~~~~~~~~~~~~~~~

ck_core, ck_dram and ck_cfg are one synchronous family. Every path among them is timed at both
corners with no false path, clock group or multicycle path. The tightest edge pair of a ck_core
to ck_dram path (launch on the ck_core edge in the middle of a ck_dram cycle, capture at the end
of that cycle) gives one 800 ps window, and the same holds from ck_dram to ck_core and between
ck_core and ck_cfg. No path runs directly between ck_dram and ck_cfg.
The one exception is at the top, where the vault is a timing view: the TSV paths through the
view have the multicycle paths described under Port budgets, because the view cannot name
ck_dram. Flat timing, where ck_dram is a clock, has none.

Each divider is reset from the reset pipeline (section Resets), so its phase to ck_core after
reset is fixed and is the same in all four vaults. ck_core logic sees the phase through
registers. ``dram_phase`` in each vault is 1 in the ck_core cycle that begins at a rising edge of
ck_dram. ``cfg_phase`` at the top counts the four ck_core cycles of a ck_cfg cycle and is 0 in
the one that begins at a rising edge of ck_cfg.

* A ck_core register that feeds ck_dram or ck_cfg logic changes at one fixed ck_core edge in
  each slow cycle, never at the edge where the slow clock rises, and holds for a whole slow
  cycle. Into ck_dram that is the edge 800 ps after the rising edge (it loads when ``dram_phase``
  is 1), and into ck_cfg the edge 1.6 ns after it (it loads when ``cfg_phase`` is 1).
* A ck_core register that samples ck_dram or ck_cfg logic loads at a fixed edge after the slow
  edge, at the earliest 800 ps after it, and each slow value is consumed once.

The specified phase counts ck_core edges from the release of the synchronized core reset, in
the depths of the reset pipeline (section Resets). The dividers are released at depth 5. ck_dram
rises at depths 6, 8, 10 and so on in every vault (a toggle register), and ck_cfg at depths 7,
11, 15 and so on (bit 1 of a two-bit counter). ``dram_phase`` is 1, and ``cfg_phase`` 0, in the
ck_core cycles that begin at those edges. The divider phase simulation checks this in all four
vaults and at the top.

ck_link crosses to ck_core only through the two asynchronous FIFOs and the credit return, and to
ck_cfg only through the link-up flag of STATUS, which ``kvc_cfg`` takes through ``kvc_sync``. The
ingress buffer frees up to two FLITs a ck_core cycle, so it keeps two Gray-coded counts of freed
FLITs, one per read lane, each stepping at most once a ck_core cycle. Both cross to ck_link
through ``kvc_sync``, where their differences are added. A single Gray count could step by two in
one cycle (2 to 4 is 011 to 110 in Gray code, two bits), and ck_link could then read 5. Every
path between ck_link and ck_core, the Gray buses and the FIFO pointers among them, and the
link-up flag from ck_link to ck_cfg are bounded in the constraints to 800 ps by a maximum delay
that ignores clock latency, with no hold check. That is one ck_core period, so the bits of a Gray
count reach the synchronizers within one step.

Modes
~~~~~

* ``func``: the clocks above.
* ``shift``: ``test_mode`` is 1, ``kvc_clock_mux`` on ck_core and on ck_link selects ck_scan, the
  divider bypass muxes pass ck_core's tree clock, and every register is clocked by ck_scan. Only
  scan shift is timed in this mode, with 4.0 ns of input and output delay on every port.

Each divider drives an ICG after its register and bypass mux, and the generated clock is defined
on that gate's output.


Resets
------

The quadrant has two resets, ``rst_core_n`` and ``rst_link_n``, asynchronous and active low at
the top pins. Each is synchronized by ``kvc_sync`` (two plain D flops) into every domain that it
holds: ``rst_core_n`` into ck_core and ck_link, ``rst_link_n`` into ck_link and ck_core. These are
listed reset crossings. Everything after the synchronizers is reset synchronously, because the
ASAP7 scan flops have no asynchronous reset.

Reset pipeline
~~~~~~~~~~~~~~

The synchronized core reset runs down a shift register on ck_core. Depths are counted in ck_core
cycles from the synchronizer's output. Assertion and release both run down the pipeline, so every
stage is low for as long as the synchronizer output was.

=======  =====  ==================================================================
Stage    Depth  Use
=======  =====  ==================================================================
sync     0      top: asserts the ck_cfg reset
s1..s4   1..4   top, s4 with one register per vault driving its ``rst_core_n``
v0       5      each vault: resets the ck_dram divider (held, output low)
c0       5      top: releases the ck_cfg divider (``cfg_run``), which stops at depth 5
                to 8 on assertion
         13     vault ck_core and ck_dram logic, top ck_core logic
         21     top ck_cfg logic, release
=======  =====  ==================================================================

A held divider stops its clock, so ck_dram and ck_cfg logic can only take a reset while the clock
runs. The reset of each slow domain changes only at its fixed ck_core edge, as every value into
that domain does. It is also set while the divider is held, so the first edge after the restart
is in reset, and it is released well after the divider restarts. The ck_dram logic sees four
edges in reset after the restart (depths 6 to 12), and its first edge out of reset is at depth
14. The ck_cfg logic sees five (depths 7 to 23), and its first edge out of reset is at depth 27,
because its depth-21 release is taken at the next edge 1.6 ns into a ck_cfg cycle.

The ck_cfg logic drives ``cfg_ack``, which the network samples at every ``cfg_ck`` edge, so it
also takes its reset before its divider stops. Otherwise an acknowledge raised at the last edge
before the stop would stay on the pin through the reset, and the network would take it at the
first edge after the restart for a request that the reset has undone. On assertion:

* the synchronizer output sets ``cfg_reset`` at the next edge 1.6 ns into a ck_cfg cycle (depth
  1 to 4);
* the next ck_cfg edge (depth 3 to 6) is in reset and clears ``cfg_ack``;
* ``cfg_run`` falls one ck_core cycle later, while ck_cfg is high, and the divider stops at the
  following ck_core edge, where ck_cfg falls (depth 5 to 8).

So ck_cfg rises twice after the pin falls, and the second edge is the one in reset. The interface
specification, section Resets at the ports, states this at the pins. ``cfg_run`` also falls at
depth 13 whatever the phase, which gives the divider a known state at power-up.

Each reset alone
~~~~~~~~~~~~~~~~

================  ===============================================  ===================================
Reset             Domains reset                                    Untouched
================  ===============================================  ===================================
``rst_core_n``    ck_core, ck_dram and ck_cfg logic at both        the DRAM array
                  levels, ck_link logic through its synchronizer,
                  both link FIFOs
``rst_link_n``    ck_link logic, both link FIFOs on both sides,    vaults, ``kvc_cfg``, the count of
                  the credit counters and the link control in      requests outstanding in each vault
                  ck_core
================  ===============================================  ===================================

Both sides of each link FIFO stay in reset until both sides have left reset, through a two-way
handshake in ``kvc_sync``. ``link_rx_ready`` and ``link_tx_valid`` stay low until then, which
restarts the link as the interface specification, section Link, describes.

Every restart, whether from a reset or from the partner's ready, stops the ck_link side of both
link FIFOs as a reset does. The FIFOs drop what they hold, ``link_rx_ready`` falls, and
``kvc_link_rx`` clears its credit state. The stop of the receive FIFO starts a drain in
``kvc_ingress_buffer``, which holds the ck_core sides of both FIFOs stopped while it runs:

* The reader finishes the packet that it is passing to the switch, so no vault gets part of a
  packet, and every later packet in the ingress buffer is dropped whole.
* The egress reader releases every readable place without sending it, so no response of a
  request from before the restart reaches the link.
* The switch counts the requests in each vault (sent less responses taken by the arbiter). Only
  the core reset clears these counts.

The drain ends when the ingress buffer is empty, all four counts are 0 and every place reserved
in the egress buffer has been released. The ingress buffer then advertises its free space again
through the Gray counts, 1,024 places with the quadrant empty, and ``link_rx_ready`` rises once
both FIFOs run. The drain waits for the vaults, so with full windows it can last hundreds of
ck_core cycles. After a core reset every vault runs its start-up sequence (interface
specification, section Start-up) before it takes a request. ``cfg_ck`` and every ``tsvN_ck`` stop
while their dividers are held.

Minimum length
~~~~~~~~~~~~~~

Each reset is held low at the pin for at least 40 ck_core cycles (32 ns, 30 ck_link cycles). The
length must cover every clock, pipeline and handshake that the reset clears. With L the length in
ck_core cycles, the synchronizer output is low for at least L − 1 cycles because the pin is not
aligned to the clock.

==================================================  ==========================================  ======
What must be cleared                                Condition                                   L
==================================================  ==========================================  ======
capture by the two-flop synchronizers               longer than one ck_link period (1.07 ns)    2
ck_dram divider held in its reset state             at least one cycle at stage v0              2
ck_cfg divider stopped after one edge in reset      synchronizer output low through the stop    8
                                                    decision, up to 7 cycles
ck_dram logic: at least three edges after restart   stage 13 low through 8 cycles after v0      9
                                                    releases (four edges)
ck_cfg logic: at least three edges after restart    set while the divider is held, and stage    14
                                                    21 low at depth 9 of the release, where
                                                    ``cfg_reset`` is next loaded (five edges)
link FIFO handshake and pointer synchronizers       both sides in reset together for one        18
                                                    synchronizer delay (4 ck_core cycles): the
                                                    core side asserts at depth 13, up to 16
                                                    cycles after the pin, the link side within
                                                    3 ck_link cycles
credit Gray counters and their synchronizers        cleared under the same handshake            18
link partner sees ready low                         at least 4 ck_link cycles                   7
==================================================  ==========================================  ======

The longest need of ``rst_core_n`` is 18 cycles. ``rst_link_n`` needs less (about 9): its two
synchronizers assert within 3 ck_core and 3 ck_link cycles of the pin, and the handshake needs
the same overlap of 4 cycles. We fix one length of 40 cycles for both resets. It leaves 22 cycles
for later changes of the pipeline depths without a change of the testbenches, which hold each
reset for exactly 40 cycles.

The vault start-up is not part of the reset. It follows it, with ``req_ready`` low, and takes
about 121 ck_dram cycles at the reset values of the timing registers.


Memories
--------

Every memory is an ASAP7 platform macro behind a wrapper, with a behavioural model of our own
under the macro's name.

====================  ======================  =====  =================================  =========================
Use                   Macro                   Count  Clocks                             Wrapper
====================  ======================  =====  =================================  =========================
ingress FLIT buffer   ``fakeram_256x128``     4      ck_core                            ``kvc_sram_sp_256x128``
egress FLIT buffer    ``fakeram_256x128``     4      ck_core                            ``kvc_sram_sp_256x128``
request headers       ``fakeregfile_64x64``   1 per  write and read ck_core             ``vault_rf_64x64``
                                              vault
write data            ``fakeregfile_128x64``  2 per  write ck_core, read ck_dram        ``vault_rf_128x64``
                                              vault
read return           ``fakeregfile_128x64``  2 per  write ck_dram, read ck_core        ``vault_rf_128x64``
                                              vault
====================  ======================  =====  =================================  =========================

That is 8 macros at the top and 5 in each vault, 28 in all. The two write-data macros form 32
lines of four 128-bit beats, and so do the two read-return macros. The fakeram models are
typical-only, so every SRAM timing and power figure in this project is an estimate.

===========================  ==================  ============  =========
Macro                        Size (um)           Area (um2)    Power
===========================  ==================  ============  =========
``fakeram_256x128``          16.72 x 84.0        1,404         4 mW
``fakeregfile_128x64``       8.36 x 33.6         281           2.5 mW
``fakeregfile_64x64``        8.36 x 28.0         234           1.5 mW
===========================  ==================  ============  =========

The powers are those the requirements give for IR analysis, not figures of the models.


Floorplan
---------

The floorplan was first estimated from the cell counts and then corrected once synthesis had set
the window depth. The keep-out was moved after the first placement of the top. The floorplan is
fixed at RTL freeze.

Vault
~~~~~

The first estimate took about 12,000 scan flops of 0.36 um2 and 58,000 other cells of about
0.085 um2 on average, 4,320 + 4,930 = 9,250 um2 of cells, and 1,360 um2 of macros (four 128x64
and one 64x64). At 63% utilization the core needs (9,250 + 1,360) / 0.63 = 16,840 um2, so we
planned 96 x 176 um (16,896 um2).

At ``WINDOW_DEPTH`` 56 the synthesized vault took 10,916 um2 at floorplan, with scan flops,
taps and the five macros (1,358 um2), and we made it 100 x 180 um. The frozen RTL fills 63.9% of
that core (97.84 x 177.84 um). To start at 63% the core is scaled at the same shape by the root
of 63.9 / 63, to 98.55 x 179.01 um, rounded to the placement grid (1,825 sites of 0.054 um by 663
rows of 0.27 um). With the 1.08 um margin the vault is 100.71 x 181.17 um (18,246 um2, within
the die-area goal of 18,250 um2), and the RTL at that freeze filled 62.9% of its core at
floorplan. The outline stays fixed since, and the present RTL at ``WINDOW_DEPTH`` 50 fills 63.0%
of it (section Sizing parameter).

Inside the vault, intake and response are placed at the south, window, scheduler and bank state
in the centre, and the ECC and TSV registers along the north edge. The two write-data macros
(written on ck_core) stand in a column at the west core edge, mirrored so that their pins face
east, and the two read-return macros (written on ck_dram) in a column at the east edge with their
pins facing west. Each column is centred on the core's height.

The two macros of a column are 20 um apart, with a soft blockage over the gap. A macro has its
data pins in the lower half of its pin edge, so with no gap the upper macro's data pins would sit
right above the lower one's mask and control pins, and both pin groups and the logic they draw
would crowd into one spot. The gap spreads them, and the blockage keeps the placer from filling
it with logic. We chose 20 um from trial routes over a range of gaps.

The header macro sits in the south-west corner, flush with the west and south core edges and
mirrored, so that its pins face east, below the column of write-data macros. Placed further east
it walls off a pocket of logic against the west edge, whose wires can leave only over its top,
and under the request and response pins, which start at 45% of the width, their wires crowd
round it.

=====================================  ==================================================  =====
Edge                                   Pins                                                Count
=====================================  ==================================================  =====
north, whole edge                      ``tsv_*``                                           329
south, from 45% of the width to the    ``req_*``, ``rsp_*``, ``reg_*``                     337
end nearest the die centre
south, at 70% to 80% of the width      ``ck_core``, ``rst_core_n``, ``test_mode``          3
south, beside the buses                ``scan_en``, ``scan_in``, ``scan_out``              9
=====================================  ==================================================  =====

Pins on the north and south edges are on M5 (vertical), and pins on the sides would be on M4. The
346 south pins in 53 um are about 0.15 um apart, more than three M5 tracks (0.048 um), and the
329 TSV pins along 96 um about 0.29 um apart.

Die
~~~

The four vaults stand in a row along the north edge with 7.5 um channels between them, their TSV
pins facing the die's north edge. The row is 4 x 100.71 + 3 x 7.5 = 425.34 um wide, and 1.75 um
is left at each side, so the die is 428.84 um wide. At 3:2 it is 285.89 um high. A 5 um strip of
rows above the vaults holds the top's TSV port buffers, so the vaults stand at y = 99.72 um and
the top band below them is 99.72 um high. The flow computes these positions from the size of the
vault's layout and snaps them to the placement grid.

===========  ====================  ================  ===========
Vault        x (um)                y (um)            Orientation
===========  ====================  ================  ===========
u_vault0     1.78 to 102.49        99.72 to 280.89   R0
u_vault1     109.97 to 210.68      99.72 to 280.89   R0
u_vault2     218.18 to 318.89      99.72 to 280.89   MY
u_vault3     326.42 to 427.13      99.72 to 280.89   MY
===========  ====================  ================  ===========

Vaults 0 and 1 are placed R0 and vaults 2 and 3 mirrored (MY), so that every vault's ``req_*``,
``rsp_*`` and ``reg_*`` pins sit at the end of its south edge nearest the die centre and the
vault buses stay short. Each ``tsvN_*`` pin stands straight above its vault's pin. Channels are
at most 12 um wide.

The top band holds the link FIFOs at the south centre next to the link pins, the four ingress
SRAMs to the west and the four egress SRAMs to the east with their pins facing the switch, and
``kvc_switch`` and ``kvc_egress_arbiter`` between them. The ingress SRAMs stand in a row from
x = 12 um, mirrored, with an 11 um column for ``kvc_cfg`` at the west edge next to the ``cfg_*``
pins. The egress SRAMs stand flush with the east core edge. All eight are at y = 4 um with 8 um
channels between them. The link, clock, reset and test pins are on the south edge.

Soft blockages cover the channels between the SRAMs and between the vaults. Without them the
placer fills these channels with logic, and the macros' wires overflow at their mouths.

The 60 x 60 um keep-out for the quadrant's power and thermal TSV field is centred under vault 2,
at x 238.53 to 298.53 um and y 12 to 72 um, east of the switch. It blocks placement (rows are
cut) and routing on M1 to M7. The 256-bit spine from the link FIFOs and the buses to vaults 2
and 3 route around its west side and through the 27.7 um between its top and the vault row. It
stood at y 30 to 90 um at first, and the 9 um then left below vault 2 held nearly all of the
top's routing overflow.


Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``c6199bb``, and the outline with it. The frozen vault fills 63.9% of
the 97.84 x 177.84 um core at floorplan. Scaled to start at 63%, the partition is
100.71 x 181.17 um (core 98.55 x 179.01 um), and the frozen RTL fills 62.9% of it. The die
follows from four such vaults, three 7.5 um channels and 1.75 um at each side.

=========================  ======================  ===================================
Item                       Size (um)               Position (um)
=========================  ======================  ===================================
die (3:2)                  428.84 x 285.89         origin
core                       426.68 x 283.77         1.08 from the edges
``kvc_vault`` (4 copies)   100.71 x 181.17         y 99.72, x as in the vault table
TSV strip                  425.34 x 5.00           y 280.89
keep-out (M1 to M7)        60 x 60                 x 238.53 to 298.53, y 12 to 72
=========================  ======================  ===================================

After the freeze an RTL change needs a reason from a report, a review finding or a failing test.

One change was made after the freeze (review row R36). The window's age matrix ``first_older``
was declared as an unpacked array, which the sign-off's RTL reader took as a memory with 3,080
write and 3,080 read ports and expanded past 36 GB. It is now a packed two-dimensional vector.
The function is unchanged: the sign-off's rtl check on the new RTL matched the routed netlist of
the frozen RTL.


Port budgets
------------

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the constraints, because
the requirements name no driver or load. Budgets count from the mean clock arrival at the
registers.

=============================  ==============  =======================  ====================  ==========
Ports                          Clock           Reference                Input, output         Edge
=============================  ==============  =======================  ====================  ==========
``link_rx_*``, ``link_tx_*``   ck_link         mean arrival             430 ps, 430 ps        south
``tsvN_*``                     ck_dram_fwdN    forwarded clock at pin   720 ps, 560 ps        north
``cfg_*``                      ck_cfg          mean arrival             1.76 ns, 1.76 ns      west
``test_mode``, ``scan_*``      ck_core         mean arrival             200 ps, 200 ps        south
every port, shift mode         ck_scan         mean arrival             4.0 ns, 4.0 ns
=============================  ==============  =======================  ====================  ==========

The test ports carry nothing in ``func`` mode, so their short budget leaves the scan enable tree
most of the period and keeps the shift paths in view of hold repair. At the vault they get 400 ps,
because the top keeps 400 ps for its ``scan_en`` pin, tree and wires to the four vaults.

Vault buses
~~~~~~~~~~~

A path between a top register and a vault register has one ck_core period, 800 ps. We set aside
24 ps of uncertainty (3%) and 120 ps for the skew allowed across the hierarchy, and split the 656
ps left as 456 ps to the top (its register, the wire across the strip and its buffers) and 200 ps
to the vault (its pin buffer and the register placed next to the pin).

At the vault every ``req_*``, ``rsp_*`` and ``reg_*`` input and output therefore gets 456 +
120 = 576 ps of input or output delay against the mean ck_core arrival, which leaves 800 − 576 −
24 = 200 ps inside. The minimum output delay is 0 ps. The minimum input delay is 20 ps: the top's
register and port buffer hold an input that long after the mean arrival at FF, and the top pads
its own paths where the partition's timing view asks for more. At 0 ps the vault's bus registers,
whose clock leads the mean at SS and trails it at FF, needed more hold padding at FF than their
setup at SS could give. In shift the minimum delays of the bus inputs and outputs are 20 ps, so
the top takes the first 20 ps of hold there too, where its paths have most of the 10 ns period to
spare: the vault's bus registers stand next to their pins and their functional setup leaves no
room for padding. Hold across the boundary is checked by flat timing at FF.

Every vault input and output is registered next to its pin, except ``rsp_ready``. It drives the
enable of the response output registers, the output queue and ``rsp_valid`` in its own cycle,
because a registered ready would come a cycle late and lose or repeat FLITs. Its path must fit
in the same 200 ps, which the constraints hold it to, and the top drives it from a register. It
is the first vault path to watch in placed and flat timing (design review, R31).

TSV ports
~~~~~~~~~

The TSV budgets are set against ``tsvN_ck`` at the top port, because the array samples on that
clock. The vault touches the north edge, so between a vault pin and its top port lie only the
top's port buffer and a short stub, on data and on the clock alike. We allow 40 ps for the top
there. For an output, the top's data delay beyond that of the clock is at most 40 ps, so the
vault's output delay is 560 + 40 = 600 ps. For an input, the clock leaves through one of the top's
buffers and the data returns through another, so the two add and the vault's input delay is
720 + 40 = 760 ps.

======================================  ===========================  =======  =======  ===========
Vault ports                             Reference                    Input    Output   Left inside
======================================  ===========================  =======  =======  ===========
``req_*``, ``rsp_*``, ``reg_*``         mean ck_core arrival         576 ps   576 ps   200 ps
``tsv_*`` outputs                       ``tsv_ck`` at the vault pin           600 ps   952 ps
``tsv_*`` inputs                        ``tsv_ck`` at the vault pin  760 ps            792 ps
======================================  ===========================  =======  =======  ===========

The last column is the period less the delay and the setup uncertainty (1,600 − 600 − 48 and
1,600 − 760 − 48 on ck_dram).

``tsv_ck`` is taken from the ck_dram tree at the point where it leads the TSV registers' mean
clock by at least 25 ps at SS. A forwarded clock that left after the registers' clock cost the
outputs hold at the array (review R32).

The vault's timing view gives its ``tsv_*`` pins arcs from its ck_core pin, because a Liberty view
cannot carry the divided clock, and it copies the arcs from ck_core to ``tsv_ck`` from a second
model written with the generated clocks removed, so the top's ``ck_dram_fwdN`` gets its latency.
The TSV registers load only on the ck_core edges that start a ck_dram cycle. The top's functional
constraints therefore give the TSV paths two ck_core cycles for setup and the same edge for hold
(multicycle paths with their reason). The DRAM model checks that this holds: a TSV output that
changes while ``tsv_ck`` is low fails the run, and read data carry noise around the ck_core edge
between two ``tsv_ck`` edges. Flat timing stays the judge of TSV hold, since the view gives the
top credit for its common clock path.


Clock trees
-----------

The ck_core port is at the south centre. The top's tree is a trunk to the strip below the vaults
and an H to the four vault ``ck_core`` pins, which sit at the same place in every copy (mirrored
for vaults 2 and 3). Every register, in each vault and at the top, is balanced to one mean arrival
of about 590 ps from the top pin. The divided clocks must meet ck_core within 60 ps at crossing
registers, each domain spreads by up to 60 ps, and registers at the two levels may differ by at
most 120 ps, so one common mean serves all three limits.

=======================================  =========  =========
Stretch                                  ck_core    ck_dram
=======================================  =========  =========
top pin to vault ``ck_core`` pin         200 ps     200 ps
divider buffer, register, mux and ICG               130 ps
vault tree                               390 ps     260 ps
mean arrival                             590 ps     590 ps
limit                                    650 ps     765 ps
margin                                   60 ps      175 ps
=======================================  =========  =========

The ck_dram path is 200 + 130 + 260 = 590 ps. The vault's ck_core tree is the same 260 ps tree
with 130 ps of delay at its root to match the divider path, 200 + 390 = 590 ps. The ck_dram
divider is clocked from a buffer at the vault's ``ck_core`` pin, ahead of the ck_core tree. The
top's own ck_core registers hang on a delayed branch of the top tree that arrives with the vault
registers (as the vault's timing view gives them). ck_cfg is made at the top root and balanced to
the same 590 ps, within its 765 ps limit. SRAM clock pins join the register tree of their clock,
with no separate macro tree.

Skew limits, at both corners:

* 60 ps within a domain in a partition,
* 120 ps across the hierarchy,
* 60 ps between ck_core and ck_dram at crossing registers.

The divider path is made of different cells from the ck_core padding, so the two scale apart at
FF, and the extra insertion delay of the divided tree shows up as hold there. Hold is repaired at
FF. These figures are a first estimate, checked by the skew and insertion script at both corners.


Power
-----

The vault uses M1 to M5 for everything. Its grid is M1 and M2 rails with M5 straps. The straps
are its power pins and also cross the macros' M4 supply pins.

The top routes signals on M1 to M7 and carries power on M8 and M9. It drops via stacks onto the
vault straps, has M5 straps of its own in the top band, and adds M6 and M7 straps over the SRAM
groups. There the given macro power alone is about 2.3 W/mm2 (four egress macros, 16 mW over
about 82 x 84 um). Bumps are 16 um pads in one 20 um array over the die, VDD and VSS
alternating along rows and columns, so each rail has a bump every 40 um along a row, staggered by
20 um between rows. The sign-off takes each pad as points every 2 um along the M9 straps of its
rail under the pad. The last pair of M8 straps lies over the strip above the vaults, which
carries the TSV port buffers.

The 2% static drop allowed at SS (12.6 mV at 0.63 V) is split between the levels, because their
drops add: 1.5% (9.45 mV) to the top, from the bumps to the vault pins, and 0.5% (3.15 mV) to the
vault. The IR sum script adds the two levels' figures.

================  ============================  ==========
Level             Macro power for analysis      Total
================  ============================  ==========
top               8 x 4 mW                      32 mW
each vault        4 x 2.5 mW + 1 x 1.5 mW       11.5 mW
================  ============================  ==========

Cell power comes from the activity of the workload run.


Scan and clock gating
---------------------

Both levels have full scan. The vault has four chains and the top four of its own, so the top
has 20 scan inputs and outputs (vault k on bits 4k + 4 to 4k + 7). With about 12,000 flops a vault
chain holds about 3,000 flops. A chain stays in one clock tree where it can, and gets a lockup
latch (``DLLx1``) where it changes tree. No chain ends on a synchronizer's first stage. The scan
ports stand in the RTL with their outputs tied low until insertion.

Clock gates (``ICGx1``) are inferred by synthesis, and the large enables are instantiated behind
``kvc_clock_gate``. Their test enable is ``scan_en``. At the top the registers of ``u_cfg`` get no inferred
gate and keep their enable multiplexers, so that the equivalence checker can prove the top's
netlist (Design tools, Equivalence): most of them are clocked by ck_cfg behind the divider's own
gate, and a second gate there left the proof undecided. The vault's ck_dram registers keep their
inferred gates, and the vault's proof cuts both designs at the divider gate's output instead, so
that ck_dram is a clock of the proof. The same cut at the ck_cfg gate could let ``u_cfg`` take
gates again, which needs a new synthesis and layout of the top and has not been tried.
SLVT cells may make up at most 28% of the cells at each level.


Throughput
----------

One 144-bit beat carries 16 bytes of data, and at one beat per ck_dram cycle a vault moves
16 B x 625 MHz = 10.0 GB/s. An open-row stream of 64-byte requests keeps the data bus full with
one column command every four cycles, because each command carries four beats and T_CCD (1) is
shorter. Activates for the next row are issued ahead from the window, so row changes cost no
beat while the stream stays in one bank per row.

At the top two vaults stream at once. A 64-byte read is a one-FLIT request and a five-FLIT
response, a 64-byte write the reverse. At 10 GB/s a vault handles 156.25 M requests/s, so two
vaults need 2 x 5 x 156.25 M = 1.5625 G FLIT/s (25 GB/s) in the busy direction. The link carries
2 x 937.5 M = 1.875 G FLIT/s (30 GB/s) each way, 83% used.

The egress path must carry that too. Its arbiter writes two packets at once from two vaults into
different banks, so its ports peak at two FLITs a ck_core cycle (2.5 G FLIT/s, 40 GB/s), against
the link's 1.5 a cycle (1.875 G FLIT/s). A single packet at a time would give one FLIT a cycle
(1.25 G FLIT/s), below the 1.5625 G FLIT/s that two streaming vaults need. Each vault bus moves one
FLIT a ck_core cycle (1.25 G FLIT/s), against the 0.78 G FLIT/s of one streaming vault.

The arbiter starts at most one packet a cycle, and a port takes its next packet in the cycle
after the last FLIT of the one before, so packets on a port follow back to back. One-FLIT
responses therefore leave at one FLIT per ck_core cycle. Well-formed traffic at the full link
rate needs at most one packet a cycle (16-byte reads and writes mixed half and half need the
most), and only a stream of malformed one-FLIT requests would need more. A vault has one packet
in flight at most and rests two cycles between its own packets, five FLITs in seven cycles,
above the 0.625 FLITs a cycle of one streaming vault.

The ingress buffer writes the link's 1.5 FLITs per ck_core cycle on average and reads up to two.
Its reads are credited against the switch's 16-FLIT input queue, whose credit loop takes seven
cycles, so the loop allows more than two FLITs a cycle. The vault queues hold four FLITs, which
keeps a burst to one vault from blocking the others.

The four vaults leave start-up together and refresh their banks in step. A refresh that started
just before a stream reached its bank stopped every vault for about T_RFC at once, and at the
full link rate the egress buffer ran empty. Waiting for the stream to pass is not enough: from
three banks below, a stream needs up to 319 cycles to pass a bank, and at low T_REFI a due bank
has almost no room to wait. The vault therefore refreshes each bank early, in an early span of W
cycles before its due time, at a moment when the stream is far from it (interface specification,
section Refresh). At the reset values of the other registers W is between 321 and 336 at every
legal T_REFI, and 336 at the default (P is 264 there, and 24 at the least legal T_REFI, 768).

A 64-byte stream spends 64 cycles in each bank and reaches the banks in rising order.

* A bank chosen while the stream's last column pick went to a bank four or more below it is
  refreshed within R + 8 = 40 cycles, and its next activate and column command follow T_RFC and
  T_RCD later, at most 145 cycles after the choice. The stream needs at least 192 cycles to reach
  it.
* A bank chosen after the stream has passed it is not needed again until the stream comes round.
* A bank cannot be chosen while the stream's last column pick went to it or to one of the three
  banks below it, while the oldest request in the window is to one of them, while the window
  holds a request to it, or before its precharge is allowed. The oldest request of a running
  stream is its next one, which reaches a bank one line (four cycles) before the column picks
  do. The window holds at most WINDOW_DEPTH lines ahead of the column picks. For reads a bank is
  therefore closed to a choice in each round of the stream for (max(WINDOW_DEPTH, 49) + 16) × 4
  cycles, and two more until the request has left the window and T_RTP has passed, 266 at a
  depth of 50. Writes hold at most 32 lines, and T_WR keeps the bank closed about 15 cycles after
  its last write, about 270 cycles in all. Another bank's early refresh can hold a choice back by
  at most R + 8 = 40 cycles, which leaves at most 310 in all.

Each early span of 321 cycles or more therefore contains a cycle in which the bank can be chosen,
so no bank falls due under the stream and refresh costs the stream no beat. The argument holds up
to a depth of 53, and of 57 where W is 336. The bounds on the delay to refresh hold for a chosen bank only because a bank is
chosen when its precharge or refresh can issue at once, with T_RC over.

After a T_REFI write the banks keep the due times of their old turns until their next turn, so a
bank's next refresh can come up to a round of the new turns after its last. Its room test
therefore counts against the largest T_REFI in force since its refresh. With the value at its
refresh, a raise from 4,875 to 8,191 barred activates to each bank long before its next refresh,
and a stream waited at each such bank (4.42 GB/s over 4,000 cycles at a depth of 16). The early
span keeps its value until the vault has derived the spans of the new T_REFI. In the cycles
between, the asked W combined the new F with the old P, so after 4,875 to 768 it fell to 0 at
once, and its rise back waited 16 turns, about 570 cycles in which no bank was chosen early.

A stream that starts has no column pick yet, and its first request is the oldest in the window,
so from the cycle after that request arrives the banks up to three above it are closed to a
choice. Without that term, banks that an earlier stream had held back were chosen one after
another just above a stream that started as the earlier one ended, and the stream lost 41
cycles of beats at T_REFI 768. A choice made before the stream's first request arrives cannot
see it. A bank just above the stream's first bank that is refreshed then is open again about
T_RFC + T_RCD later, while the stream reaches it 64 cycles after its start, so the stream can
lose up to about 40 cycles of beats once, unless the window already holds the lines of the next
bank to go on with. That happens before the stream has filled the window, where the stream
figure starts (interface specification, section Throughput). In the quadrant's workload run
the write streams, which fill a vault's window only after about 600 cycles at the link's rate,
lose 10 beats so in the 1,000 cycles from their 64th beat (9.90 GB/s), where bank 1 was
refreshed at its turn 22 cycles before the stream started in bank 0.

Requests to one line follow each other at one every three ck_dram cycles at best, because the
ready bits are registered and a dependency is released a cycle after its pick. A stream of
16-byte reads to the beats of one line therefore runs at a third of the bus rate, while 64-byte
streams to different lines are not slowed.

The stream figure, ``FIGURE stream_gbps``, is defined in the interface specification, section
Throughput. Its goal is 10.0.


Verification
------------

The specification and a SystemVerilog reference model come first. A top testbench and a vault
testbench are written from the interface specification by an engineer other than the RTL's
author. They drive the link and the partition ports, and use a DRAM model that checks every bank
timing rule. The design review keeps the failing cases found in the plan and names the run or
script that covers each. Their results are kept in the run records, and this plan claims none.
