First placement of both levels
==============================

Both levels were placed at full size at the real clocks, with the power grid, taps, scan flops
swapped in after the floorplan and four chains a level stitched by location. Timing is read at SS
with ideal clocks, 5% derates and the specification's uncertainty. This first run had the
partition at ``WINDOW_DEPTH`` 48 on a 98 x 178 um outline and the die at 417 x 278 um.

=====================  ==========  ===========  =========  ===================
Level, clock           Setup WNS   Setup TNS    Failing    Global route
=====================  ==========  ===========  =========  ===================
vault ck_core          0           0            0          6,774 tracks over
vault ck_dram          -26.4 ps    -808.8 ps    131
top ck_core            -59.2 ps    -11,095 ps   582
top ck_dram_fwd0..3    -149.4 ps   -2,285 ps    33 each
=====================  ==========  ===========  =========  ===================

Findings:

* The partition's ck_dram misses were almost all on the ``scan_en`` tree, which the stock
  buffering left about ten stages deep. A timing repair after detailed placement, with the
  project's list of barred cells set again (the stock step drops it and put hold cells into the
  chains), cured it.
* Every failing end of the top's ck_core lay on a path through a vault's ``tsv_*`` pins. The
  partition's timing view times those pins against ck_core, with an 800 ps window, while inside
  the partition they are ck_dram paths with 1,600 ps that meet timing there. We add no multicycle
  path for a view's fault. These paths stay listed in signoff/pending, and they will be judged by
  the flat timing script.
* The congestion of the partition sat in the 2 um gap between its two read-return register
  files.

The runs were made on the working tree of the evening before the first commit of the flow, so no
commit reproduces them exactly. The next record has the run that followed.
