Stream rates by request size
============================

A vault moves one data beat per ck_dram cycle (10.0 GB/s) on an open-row stream of 64-byte
requests. The interface specification states that figure for 64-byte streams only (section
Throughput), while the requirements ask it of open-row streams in general. We measured 16- and
32-byte streams at the quadrant with the stream shape of the 64-byte figure, to give their true
rates and the cause of each.

Set-up
------

* Quadrant bench, run ``+test=stream_sizes``, built and run as the sign-off's bench check does
  (``signoff run signoff/kvc_quadrant.toml --only design,bench``). The table is the run of the
  bench list at commit ``22ebbd3`` (release 1.1 RTL with the mended refresh and ck_cfg reset).
  Seeds 1 to 4 were run on the RTL before those mends (commit ``f5eb043``) and gave one table.
* One vault streams at a time, vaults 0 to 3 in turn, with every register at its reset value and
  the link partner granting every credit. The link is far from its rate in both directions.
* Requests go to consecutive lines: the 16 lines of a row in one bank, then the next bank, then
  the next row. Each request reads or writes the first 16, 32 or 64 bytes of its line. The partner
  sends them as fast as its credits allow, with at most 256 outstanding, which keeps the vault's
  window full.
* Beats are counted at the vault's TSV port over 1,000 ck_dram cycles that start 400 cycles after
  the stream's first beat. The rate is 16 bytes times the beats, over 1.6 us.

The run fails when a 64-byte stream carries fewer than 1,000 beats in its window and prints the
other sizes. It takes 7 s.

Results
-------

The seed changes only the data, and seeds 1 to 4 gave one table before the mends.

==============  ========  =======  =======  =======  =======  =====  ======================================
Stream          Level     Vault 0  Vault 1  Vault 2  Vault 3  Bound  Set by
==============  ========  =======  =======  =======  =======  =====  ======================================
16-byte reads   quadrant  5.00     5.00     5.00     5.00     5.00   responses, 2 FLITs every 4 cycles
16-byte writes  quadrant  6.24     6.24     6.40     6.15     6.67   responses, 1 FLIT every 3 cycles
32-byte reads   quadrant  8.00     8.00     8.00     8.00     8.00   responses, 3 FLITs every 5 cycles
32-byte writes  quadrant  10.00    10.00    10.00    10.00    10.0   DRAM data bus
64-byte reads   quadrant  10.00    10.00    10.00    10.00    10.0   DRAM data bus
64-byte writes  quadrant  10.00    10.00    10.00    10.00    10.0   DRAM data bus
==============  ========  =======  =======  =======  =======  =====  ======================================

Rates in GB/s, cycles in ck_core cycles. The run prints:

.. code-block:: text

   stream rates in GB/s, seed 1, 1000 ck_dram cycles after 400 of warm-up
   stream            vault 0  vault 1  vault 2  vault 3
   16-byte reads        5.00     5.00     5.00     5.00
   16-byte writes       6.24     6.24     6.40     6.15
   32-byte reads        8.00     8.00     8.00     8.00
   32-byte writes      10.00    10.00    10.00    10.00
   64-byte reads       10.00    10.00    10.00    10.00
   64-byte writes      10.00    10.00    10.00    10.00

Cause
-----

A vault has at most one response packet in flight and rests two ck_core cycles between its own
packets (interface specification, Other order; design plan, Throughput). A response of L FLITs
therefore takes L + 2 ck_core cycles, and a stream whose responses are short against their data
is held by the response path, not by the DRAM:

* A 16-byte read is answered with two FLITs, one every four cycles: 16 bytes x 1.25 GHz / 4 =
  5.00 GB/s. Reaching 10 GB/s would take a two-FLIT response every two cycles.
* A 32-byte read is answered with three FLITs, one every five cycles: 8.00 GB/s.
* A write is answered with one FLIT, one every three cycles: 6.67 GB/s at 16 bytes. At 32 bytes
  that is 13.3 GB/s, so the data bus sets the rate, as for both 64-byte streams (a 64-byte read
  response allows 11.4 GB/s).

The 16-byte writes stay 0.27 to 0.52 GB/s below their bound (0.36 to 0.50 before the refresh
mend). Before the mend the vault's responses came one every three cycles, except for a pause of
about 13 cycles every 52 ck_dram cycles (about 32 requests, two banks of the stream) and a few
others of 9 to 17 cycles, which we have not traced to their cause. The vaults differ because
their windows fall at different points of that pattern.

Start phases
------------

The table above comes from one start phase of each vault against its refresh turns. A stream
that starts at another phase meets the early refreshes elsewhere, so each figure below is the
lowest that we saw over many starts. ``runs/stream_phases.py`` generates them: one vault streams
at a time, with a random vault, row and start delay (0 to 4,223 idle ck_dram cycles, one round
of turns at the reset values), every register at its reset value, and beats counted over 1,000
ck_dram cycles after 400 of warm-up as above. It was run at commit ``b27c24a`` (the release 1.3
RTL) three times, 168 starts in all, and every run passed:

.. code-block:: text

   runs/stream_phases.py --starts 24 --seed 1     (144 of 144 runs passed)
   runs/stream_phases.py --starts 48 --seed 2     (288 of 288 runs passed)
   runs/stream_phases.py --starts 96 --seed 3     (576 of 576 runs passed)

==============  ======  ======  =======  ======================================================
Stream          Lowest  Median  Highest  Lowest at
==============  ======  ======  =======  ======================================================
16-byte reads   4.94    5.00    5.02     vault 2, row 155110, 1,856 idle cycles (seed 2)
16-byte writes  6.14    6.25    6.39     vault 2, row 62664, 162 idle cycles (seed 3)
32-byte reads   8.00    8.00    8.00     every start
32-byte writes  9.93    10.00   10.00    vault 2, row 32874, 2,068 idle cycles (seed 3)
64-byte reads   10.00   10.00   10.00    every start
64-byte writes  10.00   10.00   10.00    every start
==============  ======  ======  =======  ======================================================

The lowest figures fall with more starts (32-byte writes: 9.95 over 24 starts, 9.94 over 48,
9.93 over 96), so they are what we saw, not a bound.

A 16-byte read stream and a 32-byte write stream spend 32 ck_dram cycles in each bank, and the
early refresh sets their lows. A bank may be chosen once the stream's last column command went to
a bank four or more below it (interface specification, Refresh). The stream then reaches it
after 96 to 128 cycles, but the bank takes its next activate only T_RFC after its refresh and its
first column command T_RCD later, up to 145 cycles after the choice. A 64-byte stream needs at
least 192 cycles, which the guard of three banks is sized for (design plan, Throughput). In the
lowest 16-byte read start, bank 13 was chosen while the stream read bank 9 (precharge in ck_dram
cycle 3825, refresh in 3835), was activated in 3932, and the stream, done with bank 12 in 3928, read bank 13 first in
3942: six beats lost. In the lowest 32-byte write starts the same happened to bank 11 (refreshed
in 3308, activated in 3406, five beats lost) and bank 12 (refreshed in 3571, activated in 3668,
seven beats lost). The 16-byte writes stay below their bound of 6.67 GB/s at every start, from
pauses in the responses that we have not traced (section Cause). 32-byte reads are held by the
response path at every start.

Not checked
-----------

* The partition alone was not measured here.
* Before the mends the four-state simulator gave the same table except for 16-byte writes (6.31,
  6.17, 6.32 and 6.21 GB/s in vaults 0 to 3). It was not run on the mended RTL.
* Before the refresh mend the 64-byte figure held only at the refresh phase at which this run
  met the streams: after the link-rate, forward, ECC or refresh test in one simulation, one
  vault's 64-byte reads carried 999 beats (9.99 GB/s), and bank 8 of vault 1 was refreshed in
  ck_dram cycle 25739 while the stream's lines to it still waited. That is the fault of design
  review row R49. Those sequences were not run again on the mended RTL; the partition's
  ``stream_refresh`` run sweeps the phases there.
