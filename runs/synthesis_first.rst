First synthesis and the window depth
====================================

We synthesized both levels at full size with the project's synthesis script (SS libraries of
LVT, RVT and SLVT, every register kept under its RTL name, clock gates inferred, no scan flops
yet) and counted cells by unit from a second run that keeps the hierarchy. The partition was
run first at the planned ``WINDOW_DEPTH`` of 48.

=====================  ================  ================  ===============
Level                  Depth 48, flat    Depth 56, flat    Depth 56, units
=====================  ================  ================  ===============
``kvc_vault``          51,852            59,415            65,130
``kvc_quadrant`` own   36,175            43,605
=====================  ================  ================  ===============

The partition is planned at 70,000 cells. At 48 entries it came to 51,852 flat, well under the
plan, so we set ``WINDOW_DEPTH`` to 56, the top of the accepted range and the value nearest
70,000. The window and scheduler grow with the depth, the rest does not.

======================  =======  =========
Unit (depth 56, units)  Cells    Registers
======================  =======  =========
``vault_window``        17,176   4,543
``vault_scheduler``     11,088   695
``vault_bank_state``    5,475    928
completion queue        2,745    802
``vault_atomic``        2,161    472
``vault_intake``        1,653    632
``vault_response``      1,568    386
others                  23,264   3,235
======================  =======  =========

The top is 43,605 cells against 28,000 planned. The two link FIFOs hold their 8 entries of
257 bits in flops as planned, and the switch grew to 16 slots and four-deep vault queues to carry
the full link rate (see the bench record). No function was cut and nothing was padded.

The synthesis estimate of the partition misses ck_core by 46 ps on the ``rsp_data`` output
path, which placement then repaired (see the placement record). Figures come from the flow's
synthesis stage of the clean-checkout CI run at commit ``9d7a215``; the depth-48 counts are from
the working tree before the window depth was set, which no commit reproduces exactly.
