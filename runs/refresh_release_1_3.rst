Release 1.3: streams after a T_REFI write
=========================================

Release 1.3 mends a loss of stream throughput in the refresh round after a T_REFI write, which
the refresh rework of release 1.2 had brought in. These are the runs that decided it: the new
bench tests on the release 1.2 RTL and on the mended one, trial synthesis and floorplans at three
window depths, and trial layouts of the partition. The layouts and sign-off of the result are in
runs/signoff_release_1_3.rst.

Faults on the release 1.2 RTL
-----------------------------

The new tests, the partition's ``stream_refi`` (in the run ``test=stream_refresh,stream_refi``)
and the quadrant's ``refresh_write`` (in ``test=refresh,ecc,refresh_write``), start a 64-byte
stream at once after a T_REFI write in the quiet time and require one beat per ck_dram cycle in
every 1,000-cycle window across the round of turns after the write. On the RTL of ``3901cfb``
(window depth 52, the benches' depth set to match), with the error limit raised so that every
round reports:

.. code-block:: text

   partition, T_REFI 4875 to 8191 after start-up, read stream from bank 0: 1.28 GB/s in the
     1,000-cycle window from DRAM cycle 172782, with 1831 cycles of the stream carrying no beat
   partition, T_REFI 1024 to 2437, write stream from bank 14: 6.33 GB/s
   partition, T_REFI 2437 to 8191 and half a round later to 4875, read stream: 5.24 GB/s
   partition, T_REFI 4875 to 768, read stream from bank 9: 9.56 GB/s
   partition, T_REFI 768 to 4875, write stream from bank 14: 1.92 GB/s
   quadrant, lowest windows in vaults 0 and 2 after 1,024 to 2,437: 5.64, 3,500: 5.49,
     8,191: 1.28, 4,875 to 768: 9.78 GB/s (the other steps 9.99 or 10.00)

Two causes. After a raise, each bank's activate credit ran out on the T_REFI in force at its last
refresh, while the longer new turns brought its next refresh up to a round later, so the bank took
no activate in between and a stream waited at it. After a lowering, the asked W was derived for a
few cycles from the new F and the old P; it fell to 0 at once, and its rise back waited 16 turns,
so banks fell due under the stream. The raise-then-lower round also showed that the larger of
the value at the refresh and the present one is not enough: a bank refreshed just before a raise
to 8,191 had its next refresh 5,089 cycles later, after the return to 4,875.

The release 1.2 scheduler is the sign-off fault ``refresh_room_at_refresh``. The partition's test
fails with either half of the fault alone: the room test without the raise (the raise-then-lower
round, 4.67 GB/s) and W without its hold (the lowerings, 9.14 to 9.86 GB/s).

Mend
----

Each bank counts the cycles since its refresh (13 bits, held at the top) and keeps the largest
T_REFI in force since then, and the room test bars an activate only when T_RC would hold the next
refresh past that value (interface specification, Refresh). The early span keeps its value until
the spans of a new T_REFI have settled. On the mended RTL every round of both tests gives 10.00
GB/s, the DRAM models find no bank past T_REFI and no activate without room (their room check
now takes the largest value since the refresh too), and all twelve runs of each bench pass.

Window depth
------------

The counts and peaks cost about 1,500 cells. Trial synthesis and floorplan of the mended RTL
(own floorplan check, core 17,641 um2 fixed):

==========  ===========================
Depth       Start (floorplan)
==========  ===========================
52          64.8% (fails the 63% target)
51          64.2%
50          63.0%
==========  ===========================

``WINDOW_DEPTH`` is 50. The stream argument of the design plan holds up to a depth of 53.

Partition layout
----------------

The first layout of the mended RTL with the release 1.2 flow missed setup at SS in functional
mode, after its ECO:

.. code-block:: text

   func:slow   ck_core              -4.0         -7.1        6
   func:slow   ck_dram             -16.0      -1677.3      515

Every failing end was a scan flop's SE pin, from ``scan_en`` with its 400 ps port budget. The
worst paths ran through chains of up to 17 buffers and inverters (about 270 ps) that fanout and
setup repair had grown, with leaves of 23 to 33 loads whose 30 ps slew raised the SE setup to 58
to 67 ps. A setup margin of 20 ps in the clock-tree repair gave -11.9 ps, since routing took
about 30 ps from the chains. The net is now built again after placement as a balanced tree
(flow/common/scan_enable_tree.tcl): 12,757 loads in groups of 16 under BUFx4f leaves, and the
leaves in groups of 8 under BUFx12f branches, five levels in all. The trial layout then met
setup (+15.1 ps and +19.6 ps) with one router violation: a via from an M5 wire just inside the
edge of a write-data file put its M4 landing beside pin ``raddr_in[0]``, on the file's
obstruction, and the ECO's three rounds of rerouting left it. An M5 routing obstruction over each
register file's pin column makes the router reach the pins on M4 from outside, and the next trial
routed with no violation (setup +15.3 ps and +16.2 ps, hold +5.4 ps at FF).

Not checked
-----------

* The issue's figures at a window depth of 16 were not reproduced: the bench may not override
  parameters, so both benches run the shipped depth.
* After a T_REFI write the DRAM models' check of the refresh turns stays off until the vault next
  idles, so in the new tests only the T_REFI deadline, room and timing checks judge refresh.
* At a depth of 50 the lowering case fails on release 1.2 only for streams that start from about
  five of the 16 banks; the partition's test starts four streams four banks apart to cover them.
