Kirkenes-VC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. Rows R1 to R11 come from that review, rows R12 to R17 from a second
reading of the plan, rows R18 and R19 from writing the interface specification, rows R20 to R24
from the vault pipeline model, rows R25 to R27 from the link message model, and rows R28 to R39
from writing, laying out and signing off the vault and the top. Rows R40 to R42 come from the
same kind of review of the release 1.1 change, the four-activate window, by a reviewer who had
no part in it and read only the requirements, the plan and the interface specification. Rows R43
to R47 come from the same kind of review of the refresh with early spans and block spans, worked
through a cycle model of the Refresh section's rules. Rows R48 to R51 come from simulating the
release 1.1 RTL against the interface specification and reading its constraints, and row R52
from the benches' checks of the new refresh rule. Rows R53 to R55 come from reworking the refresh
turns for rows R43 and R44, rows R56 to R60 from the same kind of review of the reworked rules,
worked through a small cycle model of them, and row R61 from the benches' starvation monitor on
the reworked RTL. Rows R62 and R63 come from streams run right after T_REFI writes on the
release 1.2 RTL. Each row has a
failing case worked through the plan or the specification, and the plan or the specification was
changed for it, except where the fix is still open. No requirement was eased.

The last column names the run or check that must cover the case. Vault and top testbench runs
are named by their plusargs (``test=forward``), the Murphi models run under ``make model``, and
the project's own scripts and the sign-off checks are named as such. A row claims no result.
Model results are in Ordering and replay models, and run results in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The top's ck_core registers were tapped along the trunk (about 230 ps) while vault
       registers arrived at about 500 ps. That is 270 ps of skew across the hierarchy against
       120 ps, and the split of the vault bus budget had assumed no skew: an ``rsp_*`` path kept
       506 ps instead of 776, and holding 700 bus bits at FF cost about 150 ps of padding.
     - high
     - Every register at both levels is balanced to one mean arrival of about 590 ps, the top's
       registers on a delayed branch. Partition budgets count from mean arrivals, with 24 ps of
       uncertainty and 120 ps of skew set aside, 456 ps to the top and 200 ps to the vault.
     - flat timing script at SS and FF; skew and insertion script (120 ps across levels) at both
       corners
   * - R2
     - The dividers were held by the synchronous core reset, so ck_dram and ck_cfg stopped during
       reset and their registers never saw it. The window, bank state, the ``tsv_*`` command
       registers and ``kvc_cfg`` came out of reset unknown.
     - high
     - The dividers are released from an early stage of the reset pipeline, the same in every
       vault and at the top, and the ck_dram and ck_cfg logic four slow edges later. The minimum
       reset length covers it (design plan, section Resets).
     - four-state simulation; vault ``test=reset`` and top ``test=reset_core`` (first access after
       reset); divider phase simulation in all four vaults
   * - R3
     - The egress arbiter merged one packet at a time, one FLIT a cycle (20 GB/s). Two vaults
       streaming 64-byte reads need 1.56 G FLIT/s and the link carries 1.875, so each vault was
       held to 8 GB/s against 10.
     - high
     - The arbiter writes two packets at once from two vaults into different egress banks, two
       FLITs a cycle, with space reserved at the header. The stream figure is measured with two
       vaults streaming at once.
     - top ``test=workload`` (``FIGURE stream_gbps``, goal 10.0); top ``test=linkrate``
   * - R4
     - A forward needs four cycles of the write-buffer read port, which a write stream uses every
       cycle. Either a write beat slipped, breaking the fixed write latency, or the forward waited
       and its line was reused, returning wrong data.
     - high
     - The scheduler picks a forward like a column command and reserves the write-buffer read
       port and the read-return write port for it. A write-buffer line is freed only after its
       DRAM write and its last forward.
     - vault pipeline model; vault ``test=forward`` (write stream with forwarded reads
       interleaved)
   * - R5
     - W1 (64 bytes), W2 (bytes 0 to 15) and R (64 bytes) to one line: the rule "an older write
       covers completely" forwarded W1's data and returned stale bytes 0 to 15. The same with an
       atomic in place of W2.
     - high
     - A read forwards only from the youngest older request to its line, and only when that is a
       write that covers the read completely. Otherwise the read waits.
     - vault ``test=forward`` (this sequence) and ``test=atomic`` (the atomic variant); vault
       pipeline model
   * - R6
     - A core reset alone with 600 FLITs held lost 616 credits and the link stopped. A link reset
       alone restarted at 1,024 credits with 600 FLITs still held, 1,624 in flight for 1,024
       places. A cut packet left a header without its tail.
     - high
     - After any reset that touches the ingress path, credits are advertised from the actual free
       space, and a cut packet is dropped whole.
     - top ``test=reset_core``, ``test=reset_link`` and ``test=reset_both`` in mid-traffic with the
       credit scoreboard; message model
   * - R7
     - A reset synchronized into one domain could not hold both sides of a link FIFO: the read side
       saw 11 entries in an 8-deep FIFO, or the unsynchronized reset crossing failed the crossing
       check. The credit return also crossed from ck_core to ck_link outside the FIFOs.
     - high
     - Each reset is synchronized into every domain it holds, as listed reset crossings. Ports
       keep ready or valid low until both sides are out of reset. The freed-FLIT count crosses as
       Gray counts through ``kvc_sync``.
     - top ``test=reset_core``, ``test=reset_link`` and ``test=reset_both`` with the reset in each
       cycle of a FIFO transfer, alone and together; sign-off crossing check at the top
   * - R8
     - ck_cfg is divided inside the top and ``cfg_*`` is timed at 1.76 ns on it, but no port
       carried ck_cfg or its phase, so the configuration network could launch on the wrong
       ck_core edge.
     - high
     - ck_cfg is forwarded on ``cfg_ck`` (generated clock ``ck_cfg_fwd``). The ``cfg_*`` budgets
       stay against the mean arrival of ck_cfg.
     - sign-off constraint and slack checks of the top on ``cfg_*``; top ``test=cfg``, which
       drives ``cfg_*`` from ``cfg_ck``
   * - R9
     - The four egress SRAMs alone draw 16 mW over about 79 x 84 um (2.4 W/mm2). Scaled from
       known grids, point feeds at 40 um give about 2.6% and pad-sized feeds about 1.25%,
       against a top share of 1.2%.
     - high
     - The 2% is split as 1.5% to the top and 0.5% to the vault (a block's own drop is near
       0.2%). Feeds are pad-sized on the M9 straps and denser over the SRAMs, with M6 and M7
       straps over the SRAM groups.
     - sign-off IR check at both levels at SS; IR sum script
   * - R10
     - A vault of 98 x 180 um gave 60.4% utilization, not 63%.
     - low
     - Vault 96 x 176 um, die 417 x 278 um, to be corrected again after the first synthesis.
       With ``WINDOW_DEPTH`` set to 56 it became 100 x 180 um in a die of 426 x 284 um, with
       7.5 um channels (design plan, section Floorplan).
     - utilization and channel check on the placed partition
   * - R11
     - The ck_dram tree had about 180 ps after the divider to span the vault. With trees of 260 to
       300 ps, the divided and core clocks came near 640 ps against the 650 ps limit.
     - medium
     - Latency plan: 200 ps to the vault pin, 130 ps for the divider path, a 260 ps ck_dram tree
       and a ck_core tree padded to 390 ps, one mean of 590 ps.
     - skew and insertion script at both corners (650 ps, 765 ps, 60 ps)
   * - R12
     - W, then reads R1 and R2 to one line. R1 forwards from W. R2 waited only behind R1, and once
       R1 left it could read DRAM before W's DRAM write and return old data.
     - high
     - When a read leaves by forwarding, every entry whose dependency is that read takes the
       read's own dependency (the write). It then forwards from it or waits for its DRAM write.
     - vault ``test=forward``; vault pipeline model
   * - R13
     - Nothing refreshed the DRAM.
     - high
     - Per-bank refresh with ``tsv_row_ref`` on the row bus and registers T_REFI and T_RFC. Each
       bank is refreshed within T_REFI, which the DRAM model checks.
     - vault ``test=refresh``
   * - R14
     - One Gray-coded credit count steps by two when two FLITs are freed in one ck_core cycle (2
       to 4 is Gray 011 to 110, two bits), and ck_link could read 5.
     - high
     - Two Gray counts, one per freed-FLIT lane, each stepping at most once a ck_core cycle, with
       their differences added in ck_link.
     - top ``test=linkrate`` and the top reset runs with the credit scoreboard; sign-off crossing
       check
   * - R15
     - A core reset alone left the two ends of the link with different credit counts.
     - high
     - Link restart by ready: while either ready is low both ends drop their credits, and once
       both are high each receiver returns its actual free space (interface specification,
       section Link).
     - top ``test=reset_core``, ``test=reset_link`` and ``test=restart``; message model
   * - R16
     - After a core reset the vault took open banks as closed and could accept old read data.
     - high
     - Start-up sequence: read data ignored for 40 cycles, a worst-case wait, all banks
       precharged, T_RP, then ready. The DRAM model keeps its state across the vault's reset.
     - vault ``test=reset``
   * - R17
     - A steady write stream could hold off a read in the same vault for ever, because T_WTR
       restarts with each write.
     - high
     - Starvation bound AGE_LIMIT: once the oldest request has waited that long, its bank serves
       only it and no column command of the other direction issues until it has gone (R28).
     - vault ``test=starve``
   * - R18
     - With a bank falling due every T_REFI / 16 cycles (304 at the default), a bank that is idle
       at one turn and just activated at the next is refreshed 4,864 + 31 cycles apart, above
       4,875. A stream of row hits to a due bank could also put off its precharge without end.
     - high
     - The refresh step is floor(T_REFI / 16) − floor(T_REFI / 256), which keeps a sixteenth of
       T_REFI for the delay from due to refresh, and a due bank takes no new column command. T_REFI
       has a lower limit (interface specification, section Vault registers).
     - vault ``test=refresh``
   * - R19
     - A refresh launched in the last ck_dram cycle before a core reset reaches the array when the
       clock restarts. The start-up wait of max(T_RAS, T_WR + 4, T_RTP) cycles (21) let the vault
       activate that bank within T_RFC (96) of the refresh.
     - high
     - The start-up wait also covers T_RFC and the 40 cycles of ignored read data: 96 cycles at
       the reset values.
     - vault ``test=reset`` with a refresh in flight at the reset
   * - R20
     - W, then R1 to one line. R1 forwards from W (it has gone but is still in the window) and R2
       arrives with R1 as its dependency, already gone. R2 reads DRAM before W's write and returns
       stale data, and a write in place of R2 reaches DRAM before W.
     - high
     - A new request takes as its dependency the youngest older request to its line that has not
       gone, which is then the forward's source write.
     - vault pipeline model; vault ``test=forward``
   * - R21
     - R1 is picked as a DRAM read in the cycle in which R2 to the same line arrives and records
       R1. The gone signal of that cycle misses R2, which then waits for ever, or on an unrelated
       request once R1's entry is reused. With a forward pick R2 misses the hand-over of R12.
     - high
     - The dependency search on arrival counts the entry picked in the same cycle as gone.
     - vault pipeline model; vault ``test=forward``
   * - R22
     - A DRAM read of two beats is picked, then a read that forwards. The forward's write into the
       read-return memory lands in the cycle of the DRAM read's second beat, two writes in one
       cycle, because read beats were taken whenever they came.
     - high
     - Read beats are written at a fixed offset from the pick, the array returns them exactly
       T_RL after the read, and the scheduler books the read-return write port for DRAM reads as
       well as forwards.
     - vault pipeline model; vault ``test=forward`` with reads and forwards interleaved
   * - R23
     - A0 (atomic, bank closed), W (covering its beat) and A1 (atomic) to one line. A1 forwards
       from W and holds the only atomic unit, A1's write waits for W, W waits for A0, and A0
       waits for the unit: deadlock.
     - high
     - Atomics never forward. An atomic waits until its dependency has gone and then reads DRAM.
     - vault pipeline model (three write-buffer lines); vault ``test=atomic``
   * - R24
     - A write of two or more beats freed its write-buffer line at the pick. Intake reused the
       line while the write's later beats were still to be read.
     - high
     - A write-buffer line is freed at the edge of its last read (the write's last beat or the
       atomic's operand).
     - vault pipeline model; vault ``test=forward`` and ``test=workload`` (write streams)
   * - R25
     - A link reset alone leaves the vaults running. A write with tag 0 completes in a vault, the
       link restarts, and its response leaves after the restart. The partner had ended tag 0 at
       the restart and reused it, so the old response answers the new request. Keeping tags over
       the restart fails too, because a request lost in a core reset is never answered.
     - high
     - A restart ends every outstanding request. The top counts requests in each vault, drops every
       response until the counts are 0, and raises ``link_rx_ready`` only then.
     - message model; top ``test=reset_link`` and ``test=restart``
   * - R26
     - The partner drops its ready after the header of a two-FLIT write and sends a one-FLIT read
       after the restart. The header is already in the ingress buffer, and the switch takes the
       read as the write's data FLIT.
     - high
     - Every restart empties the ingress FIFO and the ingress buffer and frees their places.
     - message model; top ``test=restart``
   * - R27
     - The receiver hands out two credits, the partner uses one and restarts. The receiver still
       counts one credit handed out, so one place is never advertised again, and each restart
       loses more.
     - high
     - At a restart each receiver clears its count of credits handed out.
     - message model; top ``test=restart`` with the credit scoreboard
   * - R28
     - The first starvation rule (only the oldest request's commands) would hold a full window in
       starvation nearly all the time, because 48 entries of 64 bytes are 192 cycles of data
       against an AGE_LIMIT of 64, and the vault would serve one command at a time. Serving only
       the oldest request's bank instead lets a write stream in other banks restart T_WTR, which
       applies to any bank, and a read starves again.
     - high
     - While a request starves, its bank serves only it, its row command goes first, and no column
       command of the other direction issues in any bank. Other banks go on in the same direction.
     - vault ``test=starve`` with the write stream in other banks; vault ``test=workload``
   * - R29
     - The egress arbiter picks one packet every two cycles and a port rests two cycles between
       packets. Five-FLIT read responses then move at 1.43 FLITs a ck_core cycle and one-FLIT write
       responses at 0.5, against the link's 1.5, so the egress buffer does not carry the full link
       rate when all four vaults answer.
     - medium
     - The arbiter picks a packet every cycle, and a port takes its next packet in the cycle after
       the last FLIT of the one before. One-FLIT responses then leave at one FLIT a cycle, which is
       all that well-formed traffic at the full link rate needs.
     - top ``test=linkrate`` with read and write responses from all four vaults; top
       ``test=workload``
   * - R30
     - A per-bank refresh starts just before an address stream reaches that bank. The vault then
       stops for about T_RFC, and because the four vaults refresh in step, all four stop
       together. At the full link rate the egress buffer runs empty and the
       link cannot make up the lost FLITs afterwards (1.92 FLITs per ck_link cycle against 2).
       In a write stream the refresh held the 16 writes of the bank for about T_RFC, and the
       starvation rule then put their activate ahead of a column command (9.99 GB/s).
     - medium
     - Each bank may be refreshed early, in an early span of W cycles (336 at the defaults)
       before its due time, at a cycle when no request in the window is to it and the stream is
       not close below it. The design plan shows that every early span holds such a cycle up to
       a depth of 57 (section Throughput), and every bank stays within T_REFI (interface
       specification, section Refresh).
     - top ``test=linkrate`` (full link rate both ways) and ``test=workload`` (write streams);
       vault ``test=refresh`` (T_REFI deadline at 800 and 1,200)
   * - R31
     - The plan registers every vault port next to its pin. A registered ``rsp_ready`` comes a
       cycle late on a valid/ready bus, so the vault would lose or repeat response FLITs.
     - medium
     - ``rsp_ready`` is used in the cycle in which it arrives and drives the response output
       registers and ``rsp_valid``. The constraints hold its path within the vault's 200 ps share,
       and the top drives it from a register.
     - placed timing of the vault; flat timing script at SS and FF, later
   * - R32
     - ``tsv_ck`` hangs on the ck_dram leaf nearest its port, so the forwarded clock leaves the
       vault after the TSV registers' clock. At the top the TSV outputs then miss hold against it
       (-5.0 ps at SS, -18.9 ps at FF in flat timing).
     - medium
     - Fixed: the port buffer of ``tsv_ck`` climbs the ck_dram tree until it leads the TSV
       registers' mean clock by at least 25 ps at SS (36.4 ps reached).
     - flat timing script at SS and FF
   * - R33
     - In shift mode the top's constraints time ``cfg_ck`` as a data output against ck_scan, and
       give ``rst_core_n`` and ``rst_link_n`` no maximum delay without hold check, as the
       functional constraints do. Flat timing in shift then misses hold by 159 ps on ``cfg_ck``
       and by 73 to 77 ps at the two reset synchronizers.
     - low
     - Fixed in the constraints: ``cfg_ck`` is a forwarded clock of ck_scan in shift, and both
       resets get the functional bound without hold check. The shift hold between the trees that
       ck_scan drives together is mended too: four RVT buffers ahead of the ck_cfg bypass mux's
       test input make up for the divider that the bypass skips (110 ps at SS), and the ECO gives
       each end under 10 ps of shift hold RVT buffers while setup in both modes keeps its aim
       (the ck_link and ck_core trees come out about 20 ps apart after routing, either way round).
     - flat timing script in shift at SS and FF; sign-off slack in shift
   * - R34
     - The vault's bus inputs keep 200 ps of the period for their register, and the hold buffers
       that FF needs against a 0 ps minimum input delay must fit in that share. In shift mode
       ``tsv_rdata`` counts from the mean arrival, not from ``tsv_ck``. A few ends miss hold by up
       to 23 ps, and a second ECO pass in shift mode cost 100 ps of functional setup.
     - low
     - Fixed: with ``tsv_ck`` earlier (R32) the functional repair pads ``tsv_rdata``. The ECO
       mends hold at the bus and TSV inputs 15 ps ahead of their 0 ps minimum delays, for the
       13 ps by which flat timing read the TSV data worse than the partition alone, and an end
       whose SS setup slack cannot pay for an RVT hold buffer (``reg_wdata[7]``, on a second-level
       clock leaf) gets one SLVT buffer.
     - sign-off slack at FF in both modes
   * - R35
     - A copied clock gate and its clock net had the same name, so the sign-off's netlist reader
       refused the final netlist and the extraction lost those nets.
     - high
     - Fixed: the nets of copied gates are named ``clock_gate_copy_N_clock``.
     - sign-off rtl, structure, equiv and parasitics on the final netlist
   * - R36
     - The window's age matrix is an unpacked array written bit by bit. The sign-off's RTL reader
       infers a memory from it with 3,080 write and 3,080 read ports and maps it to logic with a
       term for each pair of ports, so it passed 36 GB in 12 minutes without finishing the vault.
     - medium
     - Fixed: ``first_older`` is a packed vector. The reader then takes 53 s and 2.4 GB.
     - sign-off rtl on the vault, against the routed netlist of the frozen RTL (pass, 9 minutes)
   * - R37
     - The partition's timing view relates its ck_dram registers to its ck_core pin and gave
       ``tsv_ck`` no arc. At the top the forwarded clocks then had no latency, and every TSV
       path was timed between ck_core edges half a ck_dram cycle apart (-881 ps setup, -544 ps
       hold at SS).
     - high
     - Fixed: the views copy the arcs from ck_core to ``tsv_ck`` from a model written without the
       generated clocks, and the top's functional constraints give the TSV paths through the view
       one ck_dram period (multicycle, with its reason). The DRAM model fails a run in which a
       TSV output changes off a ``tsv_ck`` rise, and puts noise on read data around the ck_core
       edge between two ``tsv_ck`` rises. It does not catch a capture register that is clocked by
       ck_core but loads on the ck_dram edge, which only the vault's own timing guards.
     - top sign-off slack; both benches; flat timing script
   * - R38
     - A vault output whose register also feeds the logic kept its port buffer beside the
       register, 130 to 147 um from the pin. The view then gave the pin that wire's slew
       (403 ps at the smallest load), and the top failed its slew limit on 24 pins.
     - medium
     - Fixed: the ECO moves every output port buffer farther than 20 um from its pin to the pin,
       and repairs the long input wire against placement estimates, since the extracted
       parasitics still describe the old place. Scan-out buffers, which stitching leaves beside
       each chain's last flop and keeps from repair (``scan_out[1]`` 150 um from its pin, 321 to
       325 ps at the top), are moved too.
     - sign-off electrical at both levels
   * - R39
     - The sign-off's drop analysis joins a hardened block's current to each of its supply pins
       at the pin's two ends and its middle. With the vaults' 0.12 um M5 pin straps and M8 pairs
       spread evenly over the top, the nearest via stack stood up to 6.8 um along the strap from
       those points, and the drop at the vaults was 2.24% on VDD against the top's 1.5% share
       (0.9 mV of the 14.1 mV with M5 taken as ideal).
     - medium
     - Fixed in the top's grid: the M8 pairs over the vaults run from one just inside the pins'
       foot to one that straddles their middle and on to one below the strip's pair, which
       overhangs their head, and VDD leads the lower pairs so that each net has a strap at one
       end. The real, distributed current of a vault meets a via stack within 5 um anyway.
     - top sign-off ir; own IR sum

   * - R40
     - The derivation of the starvation bound under the four-activate window assumed that the
       target needs one activate. A starving atomic that waits for the atomic unit is served
       after the unit's holder, and the holder's bank can be refreshed between its read and its
       write while a younger write opens the atomic's bank on another row. With the terms of the
       first derivation that case reaches 270 cycles against 256 (262 without the window).
     - medium
     - The plan derives the bound again step by step from the timing rules (design plan, section
       Starvation bound): 223 cycles at the defaults, the window paying 7 cycles for each of two
       activates. The bound of 256 stands.
     - the vault bench's starvation monitor in every run; vault ``test=starve``; the two directed
       cases of this row are not written (listed open)
   * - R41
     - The plan said only that the activate flag is a register. Loaded from the current pointer,
       it lets a fifth activate through at T_RRD 1: activates in cycles 0, 1, 2, 3 and 4 at
       T_FAW 20. T_RRD of 2 or more hides it, so no run at the defaults would show it.
     - low
     - The plan gives the flag's next state: in a cycle with an activate it tests the counter
       after the pointer.
     - vault ``test=faw`` (back-to-back activates at T_RRD 1); DRAM model T_FAW check in every run
   * - R42
     - The specification named the other banks' direction for a read or write target only, not
       for an atomic target, whose read and write need different directions.
     - low
     - Interface specification, section Other order: an atomic target counts as a read until its
       read has issued and as a write after it, as the scheduler already does.
     - vault ``test=starve``; vault ``test=atomic``
   * - R43
     - Nothing tied T_RFC, T_RC or T_RCD to the refresh round. With T_RC 255, T_RFC 158 and
       T_REFI 768, a bank that keeps a request across its turn is refreshed, may be activated
       again only after T_RFC, and by then its next block span has begun, in every round, so the
       request never gets a response. T_RCD 255 with T_RFC 255 gives activates without a column.
     - high
     - P is at least L = ceil(max(T_RFC + T_RC + 19, R + 16 + T_RFC + T_RCD) / 16) where the
       cap of P allows it (27 in the case above, unchanged at the reset values). Where it does
       not (T_RC 255, T_RFC 135, T_REFI 400, L 26 against a cap of 24), the block span is
       shortened to T_RC + 3 − max(R, 2 × P − 16), and a bank takes no activate whose T_RC would
       hold its next refresh past T_REFI after its last one (interface specification, section
       Refresh, which states the conditions under which every request is answered).
     - vault ``test=refresh`` (the T_REFI 400 set with 200 random requests, every one answered);
       sign-off fault ``refresh_moving_lead``
   * - R44
     - A T_RC write in the quiet time at T_REFI 400 raised M from 54 to 249 and stretched the next
       refresh interval to 579 cycles. Lower T_RAS, T_RP, T_WR or T_RTP do the same.
     - high
     - The lead from turn to due time is G, which depends on T_REFI alone, so no other write
       moves a due time; W and X change within it. No order of writes is asked for beyond the
       T_REFI limit after each.
     - vault ``test=refresh_deadline`` (the T_RC writes of this case), ``test=refresh`` (a random
       sequence of single writes); DRAM model T_REFI check in every run; sign-off fault
       ``refresh_moving_lead``
   * - R45
     - A bank chosen early could still be inside T_RFC of its last refresh or T_RC of its last
       activate, so its refresh came 88 cycles (T_RFC case, T_REFI 768) or 245 cycles (T_RC 255)
       after the choice, against R and R + 8. Five banks could then wait at once.
     - medium
     - A bank is chosen only when its precharge, with T_RC over, or its refresh can issue at
       once. The delay bounds, at most three banks waiting, and the stream and starvation
       derivations stand.
     - vault ``test=refresh``; vault ``test=stream_refresh``
   * - R46
     - X is 1 at the defaults, not 0, W is 336 only up to T_REFI 6,399, and the closed time of a
       bank under a stream left out the cycles until its request leaves the window.
     - low
     - Corrected in the interface specification (section Refresh) and the design plan (sections
       Starvation bound and Throughput), with the closed time of the new choice condition.
     - none (documents)
   * - R47
     - The starvation bound does not hold at T_REFI 768 (a bank can be refreshed twice in the
       span), and the stream runs use it. Several timing rules of refresh were left to guess.
     - low
     - The interface specification promises the bound only with every timing register at its
       reset value, and states the pick and pin cycles of refresh, its precedence over the
       target's row commands, when new register values apply, and the T_REFI check.
     - the vault bench's starvation monitor
   * - R48
     - A configuration request open at a core reset was acknowledged after the reset and then
       undone. cfg_reset was loaded only mid ck_cfg cycle and not while the divider was held, so
       no ck_cfg edge was in reset before cfg_ck stopped (an acknowledge raised at the last edge
       stayed on the pin through the reset) and the first edge after the restart took the
       request out of reset (cleared at depth 11). 10 of 24 SCRATCH writes swept over a request
       were lost, on every seed.
     - high
     - The ck_cfg logic takes its reset at the next mid-cycle edge after the synchronizer, and
       the divider stops only after one ck_cfg edge in reset. cfg_reset is also loaded while the
       divider is held. The interface specification (Resets at the ports) states which cfg_ck
       edges after rst_core_n falls still serve a request.
     - top ``test=cfg_reset``; sign-off fault ``cfg_reset_late``; four-state run (cfg_ack known
       from the first cfg_ck edge)
   * - R49
     - A 64-byte stream that met a due bank three banks below it outran the wait bound (237
       cycles against up to 4 × 64 + 63 to pass the bank) and lost beats to its refresh: 8.86
       GB/s at depth 16, 4.4 GB/s at T_REFI 2,437, one beat at depth 56 in the quadrant.
     - high
     - Replaced by the early span of R30, with P chosen so that W is at least 336 at every
       legal T_REFI at the reset values.
     - vault ``test=stream_refresh``; sign-off fault ``refresh_fixed_turns``
   * - R50
     - With T_RC above T_RAS + T_RP the refresh waited for T_RC after the bank's last activate,
       which neither R, the wait bound nor the lower limit on T_REFI counted: bank 10 went 401
       cycles without a refresh at T_REFI 400 and T_RC 60.
     - high
     - A bank takes no new activate from X = T_RC + 3 − R cycles before its due time (the block
       span), so the delay from due to refresh stays within R. The legal ranges are unchanged.
     - vault ``test=refresh_deadline``; DRAM model T_REFI check; sign-off fault
       ``refresh_fixed_turns``
   * - R51
     - The link-up flag crosses from ck_link into ck_cfg for STATUS, and the constraints bounded
       only ck_link to ck_core. The timer timed the flag as a synchronous path against an edge
       pair of the two periods, with clock latency, and checked hold against unrelated edges.
     - medium
     - The same 800 ps maximum delay that ignores clock latency, and no hold check, from ck_link
       to ck_cfg, in the constraints and so in the hand-off constraints.
     - flat timing script (every path between ck_link and another clock bounded and free of
       hold), with its bad case
   * - R52
     - A stream that starts just below banks whose early choice an earlier stream held back meets
       them as they are chosen one after another: a read stream at T_REFI 768 lost 41 cycles of
       beats (9.59 GB/s). The early choice saw the window and the last column picks, not a
       stream that had not picked a column yet.
     - medium
     - The early choice also keeps off the bank and the three banks above the oldest request in
       the window, which marks such a stream (interface specification, section Refresh). A
       choice made before the stream's first request arrives still can cost up to about 40
       beats once, before the stream has filled the window; the design plan (section Throughput)
       says so. The quadrant's stream figure now starts once each vault's window has filled, as
       the interface specification defines it; from the 64th beat the workload's write streams
       give 9.90 GB/s.
     - vault ``test=stream_refresh`` (T_REFI 768 sweep, and the bench checks the oldest request
       at every early choice of its rounds); top ``test=workload``
   * - R53
     - W was taken from the R in force, so raising T_RAS, T_WR, T_RTP or T_RP in the quiet time
       after a bank's early refresh raised the delay of its next due refresh by the rise while the
       early refresh had used the old, larger W: the interval could exceed
       16 × floor(T_REFI / 16) − 8 by the rise of R, less 8.
     - high
     - W is F − 16 × P with F = 15 × floor(T_REFI / 16), which allows for the largest R that the
       T_REFI limit admits, so no write of those registers changes W. P0 is chosen so that W
       stays at 336 at the default T_REFI (P 264 where it was 280).
     - vault ``test=refresh_deadline`` (T_RAS raised after early refreshes), ``test=refresh``
       (random writes)
   * - R54
     - With the lead fixed by T_REFI (R44), a write of T_RC, T_RFC, T_RCD or an R term that
       raises L raises P while no lead falls to make up for it. The next due time of a bank
       refreshed early under the W of the old P then comes up to 16 times the rise later: T_RC
       30 to 255 with T_RFC 158 at T_REFI 768 takes P from 24 to 27 and the interval to 808
       cycles.
     - high
     - A lower P applies from the next turn. A higher P waits until 16 turns have passed since it
       was asked for, while W follows it at once, so every early refresh under the old W is
       followed by a due time at the old P.
     - vault ``test=refresh`` (random writes)
   * - R55
     - The refresh logic of release 1.1 and of this change grew the partition to 64,730 cells,
       66.1% of its fixed core at floorplan, against the starting utilization of 63%; the die
       area is at its goal.
     - medium
     - ``WINDOW_DEPTH`` is 52 (design plan, section Sizing parameter), which starts the
       partition at 63.3%. The stream argument of the design plan holds up to a depth of 53.
     - own floorplan check (starting utilization); vault and top ``test=workload``
   * - R56
     - A write that lowers P left the banks that were owed a refresh with due times on the old
       turns, so each one's next due time came up to k × (old P − new P) more than 16 × P later,
       k being the turns since its own. T_REFI 576 to 400 with T_RFC and T_RCD 255 gave 454
       cycles in an idle vault; T_RFC 255 to 135 at T_REFI 576 (L from 34 to 26) raised W from 0
       to 124 at once and gave 582 cycles.
     - high
     - The early span takes a higher W only from the 16th turn after it was first asked for, when
       every owed bank took its turn after the change. Refresh intervals that begin before the
       16th turn after a T_REFI write are held to the larger of the two values (interface
       specification, Other order).
     - vault ``test=refresh`` (random single writes, T_REFI among them); DRAM model T_REFI check
       and turn rules in every run
   * - R57
     - A T_REFI write changes G, so a due time after it can move. T_REFI 640 to 768 (P 35, G 249
       to 336, W 40 to 160) let a bank due under the old G be chosen early under the new W, and
       its next due time under the new G came 807 cycles later.
     - high
     - The specification says that only a T_REFI write moves a due time. The W rule of R56 keeps
       the bank at W 40 until its next turn: 719 cycles.
     - vault ``test=refresh`` (random single writes)
   * - R58
     - The conditions under which every request is answered left out T_RRD, the four-activate
       window and other banks' refresh commands. At T_REFI 400 with T_RC 255 and T_RFC 135 an
       activate to a bank fits in only five cycles after each refresh, and activates to other
       banks picked just before them can use them up.
     - high
     - The conditions take D = max(T_RRD, T_FAW − 3 × T_RRD) − 1 and the refresh commands into
       account (interface specification, Refresh), and the limit on T_REFI requires them after
       every register write (Vault registers), so every legal set answers every request. They
       hold at the reset values and in the case of R43; the T_REFI 400 set is not legal.
     - vault ``test=refresh`` (the T_REFI 400 set, outside the limit, with 200 random requests,
       all answered)
   * - R59
     - With a higher P waiting 16 turns also after a T_REFI write, T_REFI 400 to 8,191 and then
       T_RAS 255 (legal under the new limit) left the turns at P 24 with R at 258: about 11 banks
       waited at once, against the bound of three, and banks were owed at their next turn.
     - medium
     - After a T_REFI write the turns take the new P from the first turn, once the vault has
       derived it; only a rise of L waits 16 turns.
     - vault ``test=refresh`` (random single writes)
   * - R60
     - The bound on a refresh held by an activate was given as 2 × P − 11 cycles past the due
       time; the rules give 2 × P − 10.
     - low
     - Corrected in the interface specification.
     - none (documents)
   * - R61
     - Within 1,600 cycles of the timing registers' return to their reset values the oldest
       request waited 391 cycles against the bench's 390 (AGE_LIMIT + 256 with the read path):
       the early span was still held at the W of T_REFI 400 (0), so banks were refreshed at
       their due times, which the starvation derivation does not assume.
     - medium
     - The starvation bound is promised from the 16th refresh turn after the last timing write
       (interface specification, Other order).
     - vault ``test=refresh``, ``test=refresh_deadline`` (the bench's starvation monitor, which
       prints how long it was active)
   * - R62
     - A bank's room test took the T_REFI in force at its last refresh. After a raise from 4,875 to
       8,191 the banks refreshed on the old turns reached the end of that room before the longer
       new turns brought their next refresh, and took no activate meanwhile: a read stream waited
       at each of them (4.42 GB/s over 4,000 cycles at a depth of 16; 8.83 GB/s in the quadrant
       after 1,024 to 2,437).
     - high
     - The room test takes the largest T_REFI in force since the bank's last refresh, which the
       rule on refresh intervals across a T_REFI write already allows (interface specification,
       Refresh).
     - vault ``test=stream_refresh,stream_refi`` and top ``test=refresh,ecc,refresh_write``
       (streams started at once after raises, lowerings and a raise followed by a lowering); DRAM
       model room and T_REFI checks in every run
   * - R63
     - For a few cycles after a T_REFI write the asked W combined the new F with the old P. After
       4,875 to 768 it fell to 0 at once, and its rise back to 336 waited 16 turns, so for about
       570 cycles no bank was chosen early and banks fell due under a stream (9.74 to 9.92 GB/s).
     - high
     - The early span keeps its value until the vault has derived the spans of the new T_REFI
       (interface specification, Refresh).
     - vault ``test=stream_refresh,stream_refi`` (four streams after 4,875 to 768 right after
       start-up, and a random lowering)

Two cases were suspected and not shown, and stay covered by runs: the ingress buffer may take two
writes and two reads in one cycle only at some pointer offsets (top ``test=linkrate`` carries the
full link rate both ways), and hold padding on the vault buses after R1 may be large (flat timing
script at FF).
