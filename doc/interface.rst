Kirkenes-VC interface specification
===================================

Kirkenes-VC is one quadrant of the logic die of a stacked-DRAM memory cube. The top level
``kvc_quadrant`` takes request packets from a link partner, routes each one by its address to
one of four vault controllers (``kvc_vault``, instances ``u_vault0`` to ``u_vault3``) and sends
one response packet for each request back on the same link. Each vault drives the DRAM of its
vault through a TSV port on the north edge of the die.

This document gives what is seen at the ports and registers of both levels. The testbenches,
the reference model and the DRAM model are written from it, and where it and any other text
differ, this document holds. Clocks, resets, floorplan and budgets are in the design plan.

Cycle counts are in the clock that is named with them. DRAM timing values are in ck_dram
cycles, which at the TSV port are cycles of the forwarded clock ``tsv_ck``.


Packets
-------

A FLIT is 128 bits. A packet is one to five FLITs, sent FLIT 0 first. Packet bytes are
numbered from 0, byte k being bits [8k+7:8k] of the FLIT sequence (byte 16 is bits [7:0] of
FLIT 1).

* The header is packet bytes 0 to 7, bits [63:0] of FLIT 0.
* The tail is the last eight bytes, bits [127:64] of the last FLIT.
* The payload lies between them and has 16 × (N − 1) bytes in a packet of N FLITs. Payload
  byte j is packet byte 8 + j, so payload beat k (16 bytes) is bits [127:64] of FLIT k and
  bits [63:0] of FLIT k + 1.

A one-FLIT packet has its header in bits [63:0] and its tail in bits [127:64]. Payload bytes map
to memory in order: payload byte j of a read response or write request is the memory byte at
``addr`` + j.

Header
~~~~~~

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
[7:0]    cmd        command code, kind in [7:4] and detail in [3:0]
[11:8]   lng        packet length in FLITs, 1 to 5
[22:12]  tag        11-bit tag, returned unchanged in the response
[56:23]  addr       34-bit byte address
[63:57]             reserved, sent as 0 and ignored
=======  =========  ==========================================================

The tail of a request is ignored. In a response tail, bits [7:0] are ``errstat`` and every
other bit is 0.

=====  ==================  ========================================================
Bit    errstat             Set when
=====  ==================  ========================================================
0      corrected           at least one codeword of the DRAM read had a single-bit error
1      uncorrectable       at least one codeword of the DRAM read had an uncorrectable error
2      malformed           the request broke a rule of the section Malformed requests
=====  ==================  ========================================================

Commands
~~~~~~~~

In the table, b is the number of 16-byte beats less one (0 to 3).

===========  ===========  =====  =====================================================
Code         Name         lng    Detail and payload
===========  ===========  =====  =====================================================
0x10 + b     READ         1      reads 16 × (b + 1) bytes
0x20 + b     WRITE        2 + b  payload of 16 × (b + 1) bytes
0x30 + op    ATOMIC       2      op 0 to 5 (table below), 16-byte operand
0x80 + b     READ_RSP     2 + b  the data read, b as in the request
0x90         WRITE_RSP    1
0xa0         ATOMIC_RSP   2      the old value of the 16-byte beat
0xf0         ERROR_RSP    1      errstat bit 2 set
===========  ===========  =====  =====================================================

Every well-formed request gets exactly one response with its tag unless a link restart ends it
(section Link). The response header carries the request's ``tag`` and ``addr``.
The quadrant does not check tags, and the link partner must keep them distinct among its
outstanding requests if it needs to tell the responses apart.

Addresses
~~~~~~~~~

Addresses have 16-byte granularity. A request's beats lie within one 64-byte line.

===========  ================================================================
addr bits    Use
===========  ================================================================
[3:0]        must be 0
[5:4]        beat within the 64-byte line
[7:6]        vault within the quadrant (lines are interleaved over the vaults)
[11:8]       line within the DRAM row
[15:12]      bank, 16 banks per vault
[33:16]      row, 18 bits
===========  ================================================================

The line address ``addr[33:6]`` decides same-line ordering and forwarding. A DRAM row of one
vault holds 16 lines (1 KB). The DRAM column of a beat is {addr[11:8], addr[5:4]}.

Atomic operations
~~~~~~~~~~~~~~~~~

An atomic works on the one 16-byte beat at ``addr``. B is its old value and P the operand
(payload bytes 0 to 15, P[7:0] being payload byte 0).

===  =========  ================================================================
op   Name       New value of the beat
===  =========  ================================================================
0    ADD128     B + P, 128 bits, carry out dropped
1    ADD64X2    {B[127:64] + P[127:64], B[63:0] + P[63:0]}, each 64 bits
2    AND        B & P
3    OR         B | P
4    XOR        B ^ P
5    CAS        {B[127:64], P[127:64]} if B[63:0] = P[63:0], else B
===  =========  ================================================================

CAS compares the low eight bytes with the operand's low eight bytes and, on a match, stores the
operand's high eight bytes in the low eight bytes of the beat. Every atomic writes its new value
to DRAM, also when it equals B. ATOMIC_RSP returns B. The atomic computes on the corrected value
after a single-bit error and reports errstat bit 0. After an uncorrectable error it writes
nothing and returns B as read, with errstat bit 1.

Malformed requests
~~~~~~~~~~~~~~~~~~

A request is malformed when any of these holds:

* ``cmd`` is none of the READ, WRITE or ATOMIC codes above (response codes and ATOMIC with op
  6 or 7 included).
* ``lng`` differs from the length that the command gives.
* ``addr[3:0]`` is not 0.
* ``addr[5:4]`` + b + 1 is greater than 4 for a READ or WRITE.

A malformed request gets ERROR_RSP with lng 1, its tag and addr, and errstat 0x04. It touches
no memory and takes no part in the ordering rules.

Packets are framed by ``lng`` alone. A header with ``lng`` of 0 or above 5 is taken as a
one-FLIT packet, answered with ERROR_RSP, and the FLIT after it is taken as the next header.


Quadrant ports
--------------

``kvc_quadrant`` has these ports. The ``tsvN_*`` ports (N = 0 to 3) are the TSV ports of vault N
with the prefix ``tsv_`` renamed ``tsvN_`` (section Vault ports).

=================  ====  =====  ==============  ================================================
Port               Dir   Width  Clock           Meaning
=================  ====  =====  ==============  ================================================
ck_core            in    1                      core clock, 1.25 GHz
ck_link            in    1                      link clock, 937.5 MHz
ck_scan            in    1                      scan clock, shift mode only
rst_core_n         in    1      asynchronous    core reset, active low
rst_link_n         in    1      asynchronous    link reset, active low
test_mode          in    1      static          1 selects shift-mode clocking
scan_en            in    1      ck_scan         scan shift enable
scan_in            in    20     ck_scan         [3:0] top chains, [4k+7:4k+4] vault k
scan_out           out   20     ck_scan         as scan_in, 0 until scan insertion
link_rx_data       in    256    ck_link         FLIT lane 0 in [127:0], lane 1 in [255:128]
link_rx_valid      in    2      ck_link         bit k marks a FLIT on lane k
link_rx_ready      out   1      ck_link         the quadrant's receiver is operating
link_rx_credit     out   2      ck_link         each set bit returns one FLIT credit
link_tx_data       out   256    ck_link         as link_rx_data
link_tx_valid      out   2      ck_link         as link_rx_valid
link_tx_ready      in    1      ck_link         the partner's receiver is operating
link_tx_credit     in    2      ck_link         each set bit grants one FLIT credit
tsvN_*                          ck_dram_fwdN    TSV port of vault N
cfg_ck             out   1                      forwarded ck_cfg, 312.5 MHz
cfg_valid          in    1      cfg_ck          request, held until cfg_ack
cfg_write          in    1      cfg_ck          1 for a write, 0 for a read
cfg_addr           in    11     cfg_ck          [10:8] target, [7:0] word address
cfg_wdata          in    32     cfg_ck          write data
cfg_ack            out   1      cfg_ck          one cycle, ends the request
cfg_rdata          out   32     cfg_ck          read data, valid with cfg_ack
=================  ====  =====  ==============  ================================================

In shift mode (``test_mode`` = 1) every register is clocked by ck_scan and the functional
behaviour below does not apply, except for two rules that hold while ``scan_en`` is low:

* While a core reset holds the clock dividers, ``cfg_ck`` and every ``tsvN_ck`` stay low, as in
  functional operation, so the configuration partner and the DRAM see no clock edge during a
  core reset in either mode.
* After a core reset of at least 40 ck_scan cycles ends, each vault runs its start-up (section
  Start-up) on ck_scan in place of ck_dram, so that a tester can bring the DRAM to a known state
  at scan speed. Each ``tsvN_ck`` follows ck_scan. The vault precharges banks 0 to 15 in 16
  consecutive ``tsvN_ck`` cycles, after the wait S of section Start-up and with no other
  command before them, and the array samples the last precharge no later than the 129th rising
  ck_scan edge after ``rst_core_n`` rises. The bound covers the synchronizer and the reset
  pipelines (15 edges), S,
  the 16 precharges, the command register and one edge for the asynchronous pin. As in
  functional operation, the first ``tsvN_ck`` edge after the reset may still carry a command
  from before it.


Link
----

Transfers
~~~~~~~~~

Both directions use the same rules on ck_link. A FLIT on lane k is transferred in a cycle in
which valid bit k and the receiver's ready are high. Lane 1 is used only together with lane 0,
and in one cycle lane 0 carries the earlier FLIT. FLITs form one stream in which packets follow
each other without gaps in their numbering, so a packet may start on either lane. The quadrant
never interleaves two packets on ``link_tx_data``.

A sender may send a FLIT only while it holds a credit for it, and sending uses the credit up.

Credits
~~~~~~~

The quadrant's receiver has 1,024 FLIT places (the ingress buffer). A place is taken when a FLIT
arrives and freed when the FLIT has left the ingress buffer for a vault. The quadrant returns one
credit on ``link_rx_credit`` for each freed place, at most two in a ck_link cycle, so the partner
never holds more credits than there are free places. A place is freed when its FLIT is read out
of the ingress buffer, and its credit leaves within 12 ck_link cycles of that read, unless
credits are waiting ahead of it at two a cycle.

On the transmit side the quadrant counts the credits granted on ``link_tx_credit`` and sends a
FLIT only while that count is above zero. The partner may grant at most 1,024 credits at a time.

Restart
~~~~~~~

A low ready in either direction restarts the link, and a restart ends every request that is
outstanding at the partner.

* While ``link_rx_ready`` or ``link_tx_ready`` is low, neither end sends, and both ends discard
  every credit they hold. The quadrant sets its transmit credit count to 0 and ignores
  ``link_tx_credit``. The partner sets its count of credits for the quadrant's receiver to 0.
  Each receiver also clears its count of credits handed out.
* Every restart stops both link FIFOs as a reset does, and the quadrant empties its ingress
  path. A packet cut by the restart is dropped, and so is every whole packet that has not yet
  started towards a vault. No request packet is passed to a vault in part.
* The quadrant sends no response for any request whose header it took before the restart. It
  counts the requests in each vault, and keeps ``link_rx_ready`` and ``link_tx_valid`` low until
  every count is 0, dropping every response that leaves a vault meanwhile and every response
  still in its egress path. Only a core reset clears the counts. With full vault windows
  ``link_rx_ready`` can stay low for hundreds of ck_link cycles. The partner drops a response
  packet cut by the restart.
* When both readies are high again, each receiver advertises its free space anew, one credit for
  each free place (1,024 places at the quadrant), and the partner may reuse every tag.
  The quadrant returns its first credit in the ninth consecutive ck_link cycle in which both
  readies are high, or in the tenth where ``link_tx_ready`` rises after ``link_rx_ready`` or in
  the same cycle.
* Each end keeps its ready low for at least 4 ck_link cycles, so that FLITs and credits already
  on their way when it fell have arrived before the restart ends. ``link_rx_ready`` falls within
  4 ck_link cycles of ``link_tx_ready`` falling. Both ends see a ready change in the same ck_link
  cycle, so a credit is counted by both or by neither.

A request ended by a restart has been carried out whole or not at all, unless a core reset ended
it (section Resets at the ports). The partner cannot tell which, so after a restart it must take
the lines of its ended writes and atomics as unknown.

The quadrant holds ``link_rx_ready`` low while either reset holds any part of its ingress path,
and raises it only when both sides of both link FIFOs have left reset and the vaults hold no
request from before the restart. ``link_tx_valid`` stays low over the same time. The partner's
duty in a restart is restated for chip integration in the integration notes.


Configuration port
------------------

The die's configuration network reaches the quadrant on the ``cfg_*`` port. It launches
``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` on ``cfg_ck`` and samples
``cfg_ack`` and ``cfg_rdata`` on it.

* A request starts when ``cfg_valid`` rises. The network holds ``cfg_valid``, ``cfg_write``,
  ``cfg_addr`` and ``cfg_wdata`` unchanged until ``cfg_ack``.
* ``cfg_ack`` is high for exactly one ck_cfg cycle and ends the request. For a read,
  ``cfg_rdata`` is valid in that cycle.
* ``cfg_valid`` high in the cycle after ``cfg_ack`` starts the next request.
* ``cfg_ack`` comes within 16 ck_cfg cycles of the start of a request while the quadrant is out
  of reset.

``cfg_addr[10:8]`` selects the target:

=========  ================================================================
Target     Registers
=========  ================================================================
0          quadrant registers, below
4 + k      registers of vault k, reached over its register bus
1 to 3     none, a read returns 0 and a write is ignored, both acknowledged
=========  ================================================================

Quadrant registers
~~~~~~~~~~~~~~~~~~

=======  ========  ======  ============  ==================================================
Word     Name      Access  Reset         Contents
=======  ========  ======  ============  ==================================================
0x00     ID        RO      0x4b510001
0x01     STATUS    RO                    bit 0 link up, bit 1 + k vault k start-up done
0x02     SCRATCH   RW      0x00000000    32 bits, no function
=======  ========  ======  ============  ==================================================

Link up is 1 while ``link_rx_ready`` and ``link_tx_ready`` are both high. Other words read 0, and
writes to them and to read-only registers are ignored.


Vault ports
-----------

=================  ====  =====  ============  ===================================================
Port               Dir   Width  Clock         Meaning
=================  ====  =====  ============  ===================================================
ck_core            in    1                    core clock
rst_core_n         in    1      ck_core       synchronous reset, active low, from the top
test_mode          in    1      static        1 bypasses the ck_dram divider
scan_en            in    1      ck_scan       scan shift enable
scan_in            in    4      ck_scan       scan chain inputs
scan_out           out   4      ck_scan       0 until scan insertion
req_valid          in    1      ck_core       a request FLIT is offered
req_ready          out   1      ck_core       the vault takes it
req_data           in    128    ck_core       request FLIT
req_last           in    1      ck_core       last FLIT of its packet
rsp_valid          out   1      ck_core       a response FLIT is offered
rsp_ready          in    1      ck_core       the top takes it
rsp_data           out   128    ck_core       response FLIT
rsp_last           out   1      ck_core       last FLIT of its packet
reg_valid          in    1      ck_core       register request, held until reg_ack
reg_write          in    1      ck_core       1 for a write, 0 for a read
reg_addr           in    8      ck_core       word address
reg_wdata          in    32     ck_core       write data
reg_ack            out   1      ck_core       one cycle, ends the request
reg_rdata          out   32     ck_core       read data, valid with reg_ack
tsv_ck             out   1                    forwarded ck_dram (ck_dram_fwd), 625 MHz
tsv_row_act        out   1      ck_dram_fwd   activate
tsv_row_pre        out   1      ck_dram_fwd   precharge
tsv_row_ref        out   1      ck_dram_fwd   refresh
tsv_row_bank       out   4      ck_dram_fwd   bank of the row command
tsv_row_addr       out   18     ck_dram_fwd   row, with tsv_row_act
tsv_col_rd         out   1      ck_dram_fwd   read
tsv_col_wr         out   1      ck_dram_fwd   write
tsv_col_bank       out   4      ck_dram_fwd   bank of the column command
tsv_col_addr       out   6      ck_dram_fwd   column of the first beat
tsv_col_beats      out   2      ck_dram_fwd   beats less one
tsv_wdata          out   144    ck_dram_fwd   write beat, two codewords
tsv_rdata          in    144    ck_dram_fwd   read beat, two codewords
tsv_rdata_valid    in    1      ck_dram_fwd   a read beat is on tsv_rdata
=================  ====  =====  ============  ===================================================

Request and response buses
~~~~~~~~~~~~~~~~~~~~~~~~~~

A FLIT moves on ``req_*`` in each ck_core cycle in which ``req_valid`` and ``req_ready`` are
high, and likewise on ``rsp_*``. ``req_last`` and ``rsp_last`` mark the last FLIT of a packet.
The top sends only whole packets, in link order for the vault, and may leave idle cycles inside
a packet. The vault may hold ``req_ready`` low at any time. The vault may leave idle cycles inside
a response packet, and the top accepts them. Once ``valid`` is high it stays high, with the same
data, until the FLIT is taken.

The vault uses ``rsp_ready`` in the cycle in which it arrives, with no register at its pin, so
the top must drive it from a register within the vault's input budget (design plan, section
Vault buses).

While ``rsp_ready`` is low, a vault takes a fixed number of requests and then keeps ``req_ready``
low until ``rsp_ready`` rises. For reads of one FLIT each, offered to a vault that has ended
its start-up and holds no request, the number is exactly 56 + floor(5 / L), where L is the length
of each response in FLITs: 57 for 64-byte reads and 58 for 16-byte reads. Idle cycles between
the requests do not change it, so a request offered after a pause is taken while the number has
not been reached. A malformed request takes no window entry. The requests are held in these
places:

* the request window, one entry each (50 entries);
* the intake, which holds one request waiting for a window entry and four request FLITs;
* the response path, which frees a request's window entry when it starts the response and holds
  five response FLITs, the one on ``rsp_data`` included, so it has started the floor(5 / L)
  responses that fit whole and one more.

The 32 read-return lines do not change the number, because a read that finds none free waits in
its window entry.

Register bus
~~~~~~~~~~~~

The register bus follows the rules of the configuration port on ck_core: ``reg_valid`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` is held until ``reg_ack``, which is high for one
cycle and comes with ``reg_rdata`` for a read, and the next request may start in the cycle
after ``reg_ack``. The vault acknowledges within 8 ck_core cycles.

Vault registers
~~~~~~~~~~~~~~~

Timing registers hold ck_dram cycles. A value is in the low bits of the word, and the other bits
read 0 and are ignored on a write.

=======  ================  ======  ==========  ==================================================
Word     Name              Access  Reset       Contents
=======  ================  ======  ==========  ==================================================
0x00     ID                RO      0x4b560001
0x01     STATUS            RO                  bit 0 start-up done, bit 1 window empty,
                                               [15:8] window entries in use
0x02     T_RCD             RW      9           8 bits
0x03     T_RP              RW      9           8 bits
0x04     T_RAS             RW      21          8 bits
0x05     T_RC              RW      30          8 bits
0x06     T_CCD             RW      1           8 bits
0x07     T_RRD             RW      4           8 bits
0x08     T_WR              RW      10          8 bits
0x09     T_RTP             RW      5           8 bits
0x0a     T_WTR             RW      5           8 bits
0x0b     T_RTW             RW      8           8 bits
0x0c     T_RFC             RW      96          8 bits
0x0d     T_REFI            RW      4875        13 bits (7.8 us)
0x0e     T_RL              RW      6           8 bits, 1 to 36
0x0f     AGE_LIMIT         RW      64          8 bits, starvation bound
0x10     ECC_CORRECTED     RO/W    0           codewords corrected, a write clears
0x11     ECC_UNCORRECTED   RO/W    0           codewords uncorrectable, a write clears
0x12     T_FAW             RW      20          8 bits, four-activate window
=======  ================  ======  ==========  ==================================================

The ECC counters are 32 bits and stop at 0xffffffff. They count codewords of DRAM reads, so a
beat can add two, and forwarded data is never counted. Other words read 0, and writes to them
and to read-only registers are ignored.

The timing registers are 0x02 to 0x0e and 0x12. Every timing register must be at least 1. T_RL is the read latency of the DRAM, which the
vault uses to book its read-return write port, and the testbench sets its DRAM model from it.
T_REFI must be at least
16 × (max(T_RAS, T_WR + 5, T_RTP) + T_RP + 18), which is 768 at the defaults, and large enough
for the three conditions of section Refresh under which every request is answered, both after
every single register write (section Other order). At the reset values of the other registers
every T_REFI from 768 meets them.


TSV port
--------

The vault launches every ``tsv_*`` output from ck_dram registers and forwards ck_dram as
``tsv_ck``, so that the DRAM array samples the outputs on the next rising edge of ``tsv_ck``.
The array launches ``tsv_rdata`` and ``tsv_rdata_valid`` on ``tsv_ck``, and the vault samples
them on its next ck_dram edge. A command "in cycle c" is high in the ck_dram cycle c at the
vault's pins. ``tsv_ck`` stops while the vault's divider is held in reset (section Resets at the
ports), and the array counts its timing in ``tsv_ck`` cycles.

Commands
~~~~~~~~

The row bus carries at most one of ``tsv_row_act``, ``tsv_row_pre`` and ``tsv_row_ref`` in a
cycle, with its bank on ``tsv_row_bank`` and, for an activate, the row on ``tsv_row_addr``. The
column bus carries at most one of ``tsv_col_rd`` and ``tsv_col_wr`` in a cycle, with
``tsv_col_bank``, ``tsv_col_addr`` (the first beat's column) and ``tsv_col_beats``. A burst of
b + 1 beats covers columns ``tsv_col_addr`` to ``tsv_col_addr`` + b and never leaves the line.

* Write data. For a write in cycle c, beat i is on ``tsv_wdata`` in cycle c + 1 + i.
* Read data. For a read in cycle c, the array returns its beats in consecutive cycles from
  exactly c + T_RL, each with ``tsv_rdata_valid``, in the order of the reads. The vault takes
  the beats by ``tsv_rdata_valid``, but it schedules its read-return memory by T_RL, so T_RL
  must equal the array's read latency.
* A DRAM write reaches the port in fixed time. With the scheduler's pick in ck_dram cycle 0,
  ``tsv_col_wr`` is at the pins in cycle 1, the first beat in cycle 2 and a fourth beat in
  cycle 5.

A bank is idle or open on one row. An activate opens an idle bank, a precharge closes an open
bank (a precharge to an idle bank does nothing, starts no timing and is allowed at any time),
and a refresh keeps an idle bank busy for T_RFC. A read or write must address an open bank with
the row that was activated in it. A read returns, for each beat, the data of the latest write to
that column in command order (a write counts from its command, not from its data). The DRAM
model starts with every beat 0, which is a valid codeword.

Timing rules
~~~~~~~~~~~~

The DRAM model checks every rule below, with the register values in force. "Same bank" rules
apply between two commands to one bank, "any bank" rules to every pair. A rule of T cycles from a
command in cycle c allows the next command in cycle c + T at the earliest. T_WR and T_WTR count
from the end of the last write beat, so after a write in cycle c with b + 1 beats (last beat in
cycle c + 1 + b) the precharge or read may come in cycle c + 2 + b + T at the earliest.

========  =================================================  ===========
Rule      Least distance, in ck_dram cycles                  Banks
========  =================================================  ===========
T_RCD     activate to read or write                          same
T_RP      precharge to activate or refresh                   same
T_RAS     activate to precharge                              same
T_RC      activate to activate or refresh                    same
T_RRD     activate to activate                               any
T_CCD     column command to column command                   any
T_WR      last write beat to precharge                       same
T_RTP     read to precharge                                  same
T_WTR     last write beat to read                            any
T_RTW     read to write                                      any
T_RFC     refresh to activate or refresh                     same
========  =================================================  ===========

Read and write bursts share one data bus. A write burst occupies cycles c + 1 to c + 1 + b after
its command, a read burst cycles c + T_RL to c + T_RL + b, and no two bursts overlap, in whichever
direction. Bursts come in the order of their commands. A refresh goes only to an idle bank, and
each bank is refreshed at least once in every T_REFI cycles.

Four-activate window
~~~~~~~~~~~~~~~~~~~~

At most four activates, to any banks, issue in any T_FAW consecutive cycles. An activate in cycle
c therefore needs the fourth activate before it in cycle c − T_FAW or earlier. Refresh and
precharge do not count. The rule holds together with T_RRD, so a T_FAW of at most 4 × T_RRD
never delays an activate. At the reset values (T_FAW 20, T_RRD 4) activates to different banks
can issue in cycles 0, 4, 8 and 12, and the next one in cycle 20.

Data beats and SEC-DED
~~~~~~~~~~~~~~~~~~~~~~

A beat holds 16 bytes of data as two (72,64) codewords. ``tsv_wdata[71:0]`` carries data bits
[63:0] of the beat in [63:0] and their check bits in [71:64], and ``tsv_wdata[143:72]`` carries
data bits [127:64] the same way. ``tsv_rdata`` has the same format. Byte i of the beat is data
bits [8i+7:8i].

The code is a Hsiao code. Data bit j (0 to 63) has the j-th of the odd-weight 8-bit columns
taken in this order: the 56 columns of weight 3 in rising numerical order, then the 8 lowest of
weight 5 (0x1f, 0x2f, 0x37, 0x3b, 0x3d, 0x3e, 0x4f, 0x57). Check bit i is the XOR of the data bits
whose column has bit i set. The package ``kvc_pkg`` gives the columns (``secded_column``) and the
masks (``secded_mask``). Examples: data 0x0000000000000001 has check 0x07, data
0x8000000000000000 has 0x57 and data 0xffffffffffffffff has 0xd8.

The syndrome is the received check bits XOR the check bits computed from the received data.

=====================================  ============================================
Syndrome                               Outcome
=====================================  ============================================
0                                      no error
the column of data bit j               bit j is flipped back, counted as corrected
one bit set                            a check bit error, counted as corrected
any other value                        uncorrectable, data passed on as read
=====================================  ============================================

Refresh
~~~~~~~

The vault refreshes one bank at a time with ``tsv_row_ref``. The banks take turns in the order
0 to 15, P cycles apart, and a bank's refresh falls due G cycles after its turn. With

  F = 15 × floor(T_REFI / 16),

  R = max(T_RAS, T_WR + 5, T_RTP) + T_RP + 2,

  L = ceil(max(T_RFC + T_RC + 19, R + 16 + T_RFC + T_RCD) / 16),

the refresh round is set by:

* the base interval P0 = max(24, ceil((F − 336) / 16));
* the lead G = max(249, F − 16 × P0);
* the turn interval P = min(floor((F + 12) / 16), max(P0, L));
* the early span W = F − 16 × P, or 0 where that is negative;
* the block span X = T_RC + 3 − max(R, 2 × P − 16), or 0 where that is negative.

P and W are the values that the registers ask for. W is derived with the higher of that P and
the P in force for the turns, which follows a lower P at once (the turn under way still comes the
old P after the one before it) and a higher P as the last bound below says. The turns and the
early span take P and W as that bound says, and X takes the P in force for the turns. P0 and G depend on T_REFI alone. With the other timing registers at their reset values
(R = 32, L = 10) these are:

=======  ====  ===  ===  ===
T_REFI   P     G    W    X
=======  ====  ===  ===  ===
8,191    459   321  321  0
4,875    264   336  336  0
2,437    122   328  328  0
1,024    39    336  336  0
768      24    336  336  1
=======  ====  ===  ===  ===

A bank takes no activate picked after cycle d − X, where d is its due time, until its refresh.
It also takes no activate picked in a cycle c with c − q + T_RC + K > T_REFI, where q is the
cycle in which its last refresh was picked (the last cycle of start-up before the first), T_REFI
is the largest value in force from cycle q to cycle c, and K is 9, or 5 where W is 0. From W cycles
before its due time, a bank that has not been refreshed since its turn may be refreshed early.
The vault chooses such a bank when all of these hold:

* no other bank is due or chosen and still waits for its refresh;
* no request in the window is to the bank (a request counts until the cycle after its last
  column command is picked);
* the last column command or forward of the past 63 cycles went neither to the bank nor to one of
  the three banks below it (bank numbers taken modulo 16), and the oldest request in the window
  is to none of them;
* the bank can take its next refresh command at once: an open bank its precharge, with T_RC since
  its activate over, and an idle bank its refresh.

Of several such banks, the one whose turn came first is chosen. A bank that is due or chosen
gets no new activate or column command. If it is open, it is precharged as soon as its timing
rules allow, and it is refreshed as soon as T_RP, T_RC and T_RFC allow. Both commands go ahead
of every other row command at once, the starvation target's included, and ahead of column
commands in any cycle after one in which a refresh command was allowed and not picked. Among
several banks that are due or chosen, the one whose turn came first goes first whenever its
command is allowed, and otherwise a refresh goes ahead of a precharge. The bank may be activated
again T_RFC after the refresh.

Turns, due times and choices are cycles of the scheduler, and a command picked in cycle c is at
the TSV pins in cycle c + 1. A bank that falls due or is chosen in cycle d can have its precharge
or refresh picked in d, and an activate or column command to it may still be picked in d but not
later.

These bounds follow:

* The delay from due or chosen to refresh is at most R for the bank whose turn came first, and
  at most R + 8 for any other, because each of the other two banks issues two commands, which can
  hold it for two cycles each. An activate picked in cycle a can hold the refresh until a + T_RC,
  and the refresh then follows within K cycles: one for column commands and four for each other
  bank that waits. The block span keeps that within 2 × P − 10 cycles of the due time, and the
  last choice condition keeps T_RC and T_RFC out of the delay for a chosen bank.
* A due bank therefore waits less than 2 × P, because R + 8 is below 2 × P wherever the limit on
  T_REFI holds, and a choice needs no other bank waiting. At most three banks wait at once: one
  chosen and two due. Where W is 0 no bank is chosen, and at most two wait.
* A bank is refreshed before its next turn, 16 × P − G cycles after its due time, since that is
  more than its longest wait.
* Each bank is refreshed between W cycles before its due time and R + 8 cycles after it, unless
  an activate held it as above, and its due times lie 16 × P apart. Where W is above 0 the
  interval between two refreshes is therefore at most 16 × P + W + R + 8 = F + R + 8, and where W
  is 0 at most 16 × P + R + 4 ≤ F + R + 16. The lower limit on T_REFI in the section Vault
  registers gives R ≤ floor(T_REFI / 16) − 16, so both stay within T_REFI. After an activate
  the second rule above keeps the interval within T_REFI. After start-up the registers hold their
  reset values, and bank 15's first refresh comes at most 16 × P + G + R + 8 = 4,600 cycles after
  start-up ends.
* A write of any register but T_REFI moves no due time, because G depends on T_REFI alone. The
  turns take a lower P from the next turn on, and a higher P from the 16th turn after it was
  first asked for, or from the first turn after a T_REFI write. The early span takes a lower W at
  once, and a higher W from the 16th turn after it was first asked for, when every bank that is
  owed a refresh took its turn after the change; after a T_REFI write it keeps its value until the
  vault has derived the new P and W. Each early refresh is therefore followed by a
  due time at most 16 × P later, with the P that its W was computed from. Refresh intervals that
  begin before the 16th turn after a T_REFI write are held to the larger of the old and new
  values (section Other order). X and the second rule apply to every bank at once, and the
  bounds above hold from the first turn after a T_REFI write.

A bank that keeps a request across its turn is refreshed near its due time, and an activate to
it can be picked from T_RFC + 1 cycles after the refresh was picked. That activate can hold the
next refresh up to 2 × P − 10 cycles past its due time, which can leave no room in the round
after, but then not in the next. Once the request starves, its activate goes ahead of other
activates, but T_RRD and the four-activate window can still hold it for up to
D = max(T_RRD, T_FAW − 3 × T_RRD) − 1 cycles after it is allowed, and refresh commands of other
banks for 4 more, and its column command can wait up to 9 cycles for T_WTR, T_RTW and the data
bus (design plan, section Starvation bound). Every request is therefore answered where

* T_RFC + T_RC + K + D + 5 ≤ T_REFI (the second rule above leaves room for the activate),
* R + T_RFC + T_RC + D + 32 ≤ 18 × P (the block span leaves room), and
* R + T_RFC + T_RCD + D + 22 ≤ 16 × P (the column command comes before the next due time),

with P the value that the registers ask for. The limit on T_REFI in section Vault registers
requires all three after every register write, so every request is answered at every legal set
of registers. They hold at the reset values of the other registers at every T_REFI from 768, and
with T_RC 255, T_RFC 158 and T_REFI 768, where P is L = 27. With T_RAS 6, T_RP 1, T_WR 1, T_RTP 1,
T_RC 255, T_RFC 135 and T_REFI 400 (P is 24 against an L of 26, W is 0, K is 5 and D is 7) the
first does not hold, and the set is not legal: an activate fits only from 136 to 140 cycles after
the bank's refresh was picked.

The DRAM model allows at most T_REFI cycles between two refreshes of one bank at the TSV pins,
and the bounds above keep the interval below that. The DRAM model's T_REFI check starts again
when a vault's start-up ends, because a core reset postpones refresh (section Start-up).

In an idle vault each bank is chosen as soon as its early span begins, so banks are refreshed P
apart in the order 0 to 15, G − W cycles after their turns (at the turn itself at the defaults).
A bank activated less than T_RC before its early span begins is chosen once T_RC has passed since
that activate.

Consecutive addresses fill the lines of one row and then go on to the next bank, so an address
stream reaches the banks in rising order. A bank that is refreshed just before a stream reaches
it stops the stream for about T_RFC. The early span lets the vault refresh each bank while the
stream is far below it or after the stream has passed it. The oldest request in the window marks
a stream that has not yet picked a column command, such as one that starts as an earlier one
ends. The design plan derives the stream rate under refresh (section Throughput).

Start-up
~~~~~~~~

After each core reset the vault brings the DRAM to a known state before it takes a request.
The DRAM keeps its state across the vault's reset (the testbench's DRAM model is not reset with
the vault), so banks may be open, a refresh may be in progress and read data may still be on its
way. The vault's ck_dram logic leaves reset four edges after its divider restarts, and the vault
counts from that edge:

1. It ignores ``tsv_rdata_valid`` for at least the first 40 cycles, the longest read latency
   (36) and a burst of four beats, and it may ignore it until the start-up ends.
2. It issues no command for S = max(40, T_RAS, T_WR + 4, T_RTP, T_RFC) cycles, taken with the
   reset values of the registers (96). Commands launched just before the reset reach the array
   at the first edge after the restart, so S covers their timing rules.
3. It precharges banks 0 to 15 in 16 consecutive cycles.
4. It waits T_RP, then sets STATUS bit 0 and raises ``req_ready``.

``req_ready`` rises about 121 ck_dram cycles after the ck_dram logic leaves reset, and never
later than 200. The register bus works during start-up. A core reset while the timing registers
hold values above their reset values can break the DRAM's timing rules at start-up. The
testbench resets in traffic only with the reset values.


Throughput
----------

Each vault carries one data beat per ck_dram cycle (10.0 GB/s) on an open-row stream of 64-byte
reads or of 64-byte writes, at every legal T_REFI with the other timing registers at their reset
values, also right after a T_REFI write. The testbenches print ``FIGURE stream_gbps X``, where X is the
lowest, over the vaults tested and over the read and the write stream, of 16 bytes times the data
beats at a vault's TSV port in a window of 1,000 ck_dram cycles, divided by the window's time
(1.6 us). The window starts once the stream has filled the vault's window. At the quadrant,
where the vault's window is out of sight, the bench counts it as filled once the requests sent
to the vault and not yet seen at its TSV port reach WINDOW_DEPTH for reads, or the vault's 32
write-data lines for writes. At the quadrant the streams run on vaults 0 and 2 at once and then
on vaults 1 and 3. Before the window has filled, a stream can lose beats once to a bank refreshed
just before the stream's first request arrived (section Refresh). The ingress and egress buffers
carry the full link rate in both directions, which a top testbench run shows.


Ordering and conflicts
----------------------

This section gives the outcome wherever two requests can meet on one address or one resource,
or says that the order is free.

Same line
~~~~~~~~~

* Requests to one line take effect in the order in which they reach the vault, which for one
  vault is the link order. A read returns, for each of its bytes, the data of the youngest older
  write or atomic to that byte, or of memory.
* A request has gone when its last DRAM column command has been picked by the scheduler (a
  write's DRAM write, a read's DRAM read or its forward, an atomic's write). The command is at
  the TSV pins one cycle later.
* On arrival each request records as its dependency the youngest older request to its line that
  has not gone, of any kind. A request arrives in the ck_dram cycle that begins at the first
  ck_dram edge at least four ck_core cycles after the ck_core edge that takes its last FLIT, or
  later while an older request waits in the intake or no window entry is free. A request picked
  in the cycle of the arrival counts as gone. It may be scheduled only once its dependency has
  gone, or, for a read, when it may forward.
* A read forwards only from its dependency, only when that is a write whose beats cover the
  read's beats completely, and only while that write has not gone. Otherwise it
  waits for its dependency to go. A forward issues no DRAM command. For example, after W1 (64
  bytes), W2 (bytes 0 to 15) and R (64 bytes) to one line, R waits for W2's DRAM write and then
  reads DRAM, and with an atomic in place of W2 it waits for the atomic's write.
* When a read leaves by forwarding, every request whose dependency was that read takes the
  read's own dependency (the write). A read among them may then forward from that write or
  waits for its DRAM write, and every other kind waits for it. For example, after W, R1 and R2
  to one line, R1 forwards from W, and R2 then forwards from W or reads DRAM after W's write,
  never before it.
* An atomic never forwards. It waits until its dependency has gone, reads its beat from DRAM,
  computes, and issues its own write. Every younger request to the line waits for that write, or,
  when the read was uncorrectable and the atomic writes nothing, until the error is found. The
  vault has one atomic unit, which an atomic holds from its read to its write. A forwarding atomic
  could deadlock: with A0 (atomic, bank closed), W and A1 (atomic) to one line, A1 would forward
  from W and hold the unit while W waits for A0 and A0 waits for the unit.

Other order
~~~~~~~~~~~

* Responses leave a vault in no fixed order, also for requests to one line (a forwarded read
  can be answered before the write it forwarded from). Responses of different vaults reach the
  link in no fixed order.
* The top passes requests to each vault in link order. Requests to different vaults are
  independent, and one vault that stops taking requests can hold up the others once its queue
  at the top is full.
* The egress buffer takes packets from two vaults at once into different banks and grants the
  vaults round robin, so a waiting vault is granted within three grants to others. It starts at
  most one packet a ck_core cycle, so one-FLIT responses leave at one FLIT a cycle at most, and
  each vault has at most one packet in flight. Response packets never interleave on the link.
* The ingress buffer writes two FLITs and reads two FLITs a cycle over four banks. When two
  accesses meet on one bank in a cycle, one waits. Which one is free, and no FLIT is lost or
  reordered.
* Refresh delays requests to the due bank and changes no data and no order.
* Starvation: the oldest request in the window starves once it has waited between three
  quarters of AGE_LIMIT and AGE_LIMIT cycles since it arrived. While it starves, the vault serves
  a target, which is the starving request, or the atomic that holds the atomic unit when the
  starving request is an atomic waiting for the unit. The target's bank serves only the target,
  and the target's activate or precharge goes ahead of every other command but refresh. Other
  banks issue only commands of requests in the target's direction (DRAM reads and atomic reads
  for a read, DRAM writes and atomic writes for a write), so that T_WTR or T_RTW cannot start
  again. An atomic target counts as a read until its read has issued, and as a write after it.
  Forwards and refresh go on. With ``rsp_ready`` high and every timing register at its reset
  value (T_REFI included), from the 16th refresh turn after the last timing register write on
  (section Refresh), the oldest request has gone within AGE_LIMIT + 256 cycles of becoming
  the oldest, also with the four-activate window (the design plan derives the bound, section
  Starvation bound). The bound is not promised at other register values. At T_REFI 768, for
  example, a bank can be refreshed twice in the span. AGE_LIMIT 0 keeps the vault close to
  arrival order.
* Register writes: AGE_LIMIT and the ECC counters may be written at any time. A codeword counted
  in the cycle of a clearing write is kept, so the counter reads 1 or 2 after it. A timing
  register (0x02 to 0x0e and 0x12) may be written only while STATUS bit 1 is set and 300 ck_dram cycles
  have passed with the window empty, otherwise the behaviour is undefined. A new value applies
  to commands issued after ``reg_ack``. The vault derives P, G, W, X and L again within a few
  cycles, and section Refresh says when a new P takes effect. The next turn still comes the old
  P after the one before it. The DRAM model holds a pair of commands that straddles the write to the smaller of the old and new
  values (refresh goes on in the quiet time), a four-activate window that straddles a T_FAW
  write to the smaller, and a refresh interval that straddles a T_REFI write, or begins before
  the 16th refresh turn after it, to the larger.

Resets at the ports
-------------------

``rst_core_n`` and ``rst_link_n`` are asynchronous at the quadrant's pins and active low. Each
must be held low for at least 40 ck_core cycles (32 ns, 30 ck_link cycles). The design plan
derives that length. No port takes a transfer while the logic behind it is in reset. Because
every reset passes a synchronizer and the reset pipeline, the ports reach their reset values a
few cycles after the pin falls: the link ports within 4 ck_link cycles, the vault ports within
12 ck_core cycles of ``rst_core_n`` falling at the vault and within 14 of it falling at the
quadrant. Testbenches judge no port inside that time. The same holds at power-up, where the ports
start from arbitrary values until the first reset reaches them, so a transfer seen then is not
judged.

===============  ==========================================================================
Reset            Effect at the ports
===============  ==========================================================================
rst_link_n       The link restarts as in section Link, with ``link_rx_ready`` and
                 ``link_tx_valid`` low until both sides of both link FIFOs have left reset and
                 the vaults have drained. The vaults and the configuration port go on working.
rst_core_n       Everything is reset. The link restarts, every request and response held in
                 the quadrant is lost, ``cfg_ck`` and every ``tsvN_ck`` stop while the dividers
                 are held, every register returns to its reset value, and each vault runs its
                 start-up before ``req_ready`` rises.
both             As ``rst_core_n``.
===============  ==========================================================================

In mid-transfer:

* Link: no response crosses a restart, and every request sent after it gets exactly one.
* Data: after a core reset, a line that had a write or atomic in flight holds undefined data,
  possibly neither the old nor the new value, because write beats can be cut. Every other line
  keeps its data. After a link reset alone, each line holds the old or the new value.
* Configuration: a request open at a core reset is neither acknowledged nor lost. The network
  holds it, ``cfg_ck`` stops, and the request is served after the reset.
* TSV: a command launched in the last ck_dram cycle before the divider stops reaches the array
  at the first ``tsv_ck`` edge after it restarts, and the write beats that follow it carry no
  defined data. The start-up covers both.

``cfg_ck`` rises twice after ``rst_core_n`` falls and then stops low. The first of these edges
comes within 4 ck_core cycles of the fall and still serves requests. The second comes 4 to 8
ck_core cycles after the fall and is the last before the stop. At it the ck_cfg logic is in
reset, so it takes no request and clears ``cfg_ack``, while the network still samples the
``cfg_ack`` raised at the first edge. A request is open at the reset when the network has not
seen its ``cfg_ack`` by the last edge before the stop, and this includes a request that the
network starts at that edge. A request acknowledged by then was served before the reset, which
undoes its effect as for every register (SCRATCH then reads 0). ``cfg_ack`` stays 0 while
``cfg_ck`` is stopped. At power-up it is unknown until the first ``cfg_ck`` edge after the
restart, at which the ck_cfg logic is in reset.

Each port takes its first access after a reset in the first cycle that its handshake allows. The
link takes FLITs once ``link_rx_ready`` is high and credits have been returned, a vault takes a
request once ``req_ready`` is high, and the configuration port serves a request from the first
ck_cfg cycle after the ck_cfg logic leaves reset.
