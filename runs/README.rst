Runs
====

Each row is a run that decided something. Timing is setup at SS with 5% derates and the
specification's uncertainty, ideal clocks before the clock tree; hold likewise. Overflow is the
tracks over capacity at a trial global route. Area is the standard-cell area.

===================================  ======  ===========  ==========  ===========  =========  ======  =====  =========
Run                                  Level   Stage        WNS (ps)    TNS (ps)     Hold (ps)  Over    DRC    Area um2
===================================  ======  ===========  ==========  ===========  =========  ======  =====  =========
first placement, depth 48            vault   placement    -26.4       -808.8       0          6,774   n/a    9,159
first placement, depth 48            top     placement    -59.2 (1)   -11,095 (1)  0          n/a     n/a    9,166
placement, depth 56                  vault   placement    +6.5        0            +9.2       1,714   n/a    10,251
placement, depth 56                  top     placement    -32.6 (2)   -32.6 (2)    +25.0      746     n/a    10,600
===================================  ======  ===========  ==========  ===========  =========  ======  =====  =========

(1) all on paths through the partitions' ``tsv_*`` pins, which the partition's timing view times
against ck_core. (2) leaving those paths out; with them -261.2 ps.

Nothing is routed yet, so no router DRC count exists.

Records:

* synthesis_first.rst: cell counts by level and unit, and the window depth.
* placement_first.rst: the first placement of both levels.
* placement_depth56.rst: the outline at 56 entries, congestion and placed timing.
* verification_first.rst: benches, mutants, coverage, models and own simulations.

Pictures: kvc_vault_placed.png and kvc_quadrant_placed.png, the placed levels of the depth-56
run. The depth-56 rows come from the clean-checkout CI run at commit ``9d7a215``; the depth-48
rows from the working tree before the flow's first commit.
