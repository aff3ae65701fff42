Placement at a window of 56 entries
===================================

After ``WINDOW_DEPTH`` went to 56 (see the synthesis record) the partition grew to 59,415 cells,
and we derived its outline again from its area at 63%: 100 x 180 um, with 10,916 um2 of cells,
taps and register files in a 97.84 x 177.84 um core (62.7%). Four partitions, three 7.5 um
channels and 1.75 um at each end give a die 426 um wide, so 284 um high at 3:2.

Congestion of the partition was judged at a trial global route, one change at a time, with the
header register file flush with the core's south edge:

===================================================  ===============
Register files                                       Tracks over
===================================================  ===============
header at 45% of the width, under the bus pins       22,291
header at 25%, pairs 2 um apart                      17,967
header at 25%, pairs 12 um apart                     4,227
header at 25%, pairs 20 um apart                     2,589
header at 25%, pairs 30 um apart                     2,685
header at 25%, pairs 50 um apart                     15,683
header at 25%, 20 um, repair after placement         1,714
===================================================  ===============

At 45% the header sat right under the cluster of ``req_*`` and ``rsp_*`` pins. With 2 um between
the two files of a pair the logic that serves both had to route round them, and at 50 um the
pocket between them starved the centre of cells. We keep 20 um, with a soft blockage over the
pocket.

At the top, the 9 um left between the keep-out (at y 30 to 90 um) and vault 2 carried nearly all
the overflow, so the keep-out moved down to y 12 to 72 um, centred under vault 2 (681 tracks over
at y 12 against 2,018 at y 20). Soft blockages cover the channels between SRAMs and between
vaults.

=====================  ==========  ==========  =========  ============  =============
Level, clock           Setup WNS   Setup TNS   Hold WNS   Utilization   Tracks over
=====================  ==========  ==========  =========  ============  =============
vault ck_core          +22.3 ps    0           +9.3 ps    66.8%         1,714
vault ck_dram          +6.5 ps     0           +9.2 ps
top ck_core, own       -32.6 ps    -32.6 ps    +40.0 ps   78.6%         746
top ck_core, all       -261.2 ps   -12,082 ps  +25.0 ps
top ck_dram_fwd0..3    -100.3 ps   -542 ps     +112.8 ps
=====================  ==========  ==========  =========  ============  =============

"Own" leaves out paths through the vaults' ``tsv_*`` pins (see the first placement record). The
one miss left there is ``scan_en`` reaching vault 3's pin at 453 ps, where the partition's view
needs it by 420 ps.

Paths with the least margin in the partition, for later RTL work: the intake's line free map,
register reads into ``reg_rdata``, the response's entry release, and the atomic unit's low sum on
ck_dram. At the top, the egress head pointer muxes write data straight into the far-east SRAM.

Nothing here is routed, and hold is read with ideal clocks. The figures are those of the
clean-checkout CI run at commit ``9d7a215`` (``make ci``), which gave the same numbers as the
working run before it. Counted from that run's placed DEFs, SLVT cells are 13.9% of the
partition's instances and 6.4% of the top's (taps included); no script checks this yet.
