Second whole sign-off of both levels
====================================

We ran the sign-off command whole on the partition at commit ``a6c4f03`` (13:20, 62 minutes,
``-j 8``) and on the top built on that partition (14:25, with the constraints, grid and bench of
commits ``aef9709`` and ``d74efcb``). Both end SIGNOFF FAIL. Every miss stands in signoff/pending
with its figure. The own checks (``make checks``) ran on the same final files at 14:20.

What changed since the first sign-off
-------------------------------------

* The window's age matrix is a packed vector (``e8bdc3c``, review R36). The sign-off's RTL reader
  had taken the unpacked array as a memory with 3,080 write and 3,080 read ports and passed
  36 GB. It now reads the vault in 53 s, and rtl passes.
* ``tsv_ck`` is taken from the ck_dram tree 36.4 ps ahead of the TSV registers' mean clock at SS
  (R32). The functional hold repair then pads ``tsv_rdata`` too, which mends its shift hold (R34).
* Five more M5 strap pairs over and beside the header register file.
* The views carry arcs from ck_core to the forwarded clock ports, and the top's functional
  constraints give the TSV paths through the view one ck_dram period (R37). The DRAM model checks
  the rule in both benches.
* The ECO moves output port buffers to their pins (R38). The moved wires were not repaired in
  the judged build, and ``cb52429`` mends that after the run.
* The top's bumps are one 20 um array of 16 um pads, each given as points on its rail's M9 straps.
  Its shift constraints declare ``cfg_ck`` a forwarded clock and bound the resets (R33).
* The quadrant bench judges the ports only once the first reset has reached them, and has new
  runs for ECC and shift mode.

Results
-------

==============================  ======================  ======================
Item                            Partition (13:20)       Top (14:25)
==============================  ======================  ======================
setup, func, SS                 +5.0 ps                 met at every corner
hold, func, FF                  -0.4 ps (1 end)         met
hold, shift, FF                 -0.7 ps (1 end)         -31.3 ps (699 ends)
static IR drop, VDD             0.34% (share 0.5%)      2.24% (share 1.5%)
electrical                      11 pins over 320 ps     pass
clocks                          pass                    pass (divider listed)
gatesim                         pass                    final test=shift fails
rtl, equiv, LVS, DRC            pass                    pass
mutants                         93% (28 of 30)          83% (25 of 30)
coverage, lines and branches    99.8%, 98.7%            99.7%, 98.8%
placed cells                    76,288                  56,262
==============================  ======================  ======================

Excerpts from the partition's run::

    FAIL  electrical   7 of 13 items passed, 274 s
            fail slew/func/SS: 11 pins over; worst output848/A 0.4674 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 275 s
            fail hold/func/FF: -0.000363 ns (at least 0), reg_wdata[7] to u_regs.wdata_q[7]$_DFF_P_/D
    FAIL  sdc          19 of 20 items passed, 880 s
            fail read/shift: set_output_delay not allowed on input port 'rsp_ready'
    PASS  rtl          7 of 7 items passed, 899 s
    PASS  ir           2 of 2 items passed, 712 s

and from the top's (22 checks pass; ir, clocks, electrical and record fail, the last three on
stale pending rows and recorded figures only)::

    OPEN  slack        33 of 36 items passed, 602 s
            fail hold/shift/FF: -0.031345 ns (at least 0), u_cfg.bridge_wdata[4]$_DFFE_PP_/QN to u_cfg.seen_wdata[4]$_DFFE_PP_/D
    FAIL  ir           1 of 2 items passed, 1406 s
            fail drop/VDD: 2.2449 % (at most 1.5), 14.1 mV at u_vault3 (379.48, 190.308)
    FAIL  clocks       16 of 17 items passed, 2402 s
            fail pending/*: nothing fails under the pending row kvc_quadrant:clocks: remove the row
    OPEN  mutants      1 of 2 items passed, 3111 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3131 s

After the partition's run the shift constraints were corrected (``aef9709``) and the moved port
buffers' wires repaired (``cb52429``). On that build ``--only electrical,slack,sdc`` passes
electrical 13 of 13 and sdc 20 of 20. Slack still reads -0.5 ps func and -0.8 ps shift at FF on
``reg_wdata[7]``. These figures are not from a whole run.

Own checks on the same files
----------------------------

* Flat timing: setup met at every clock at SS and FF. TSV output hold +28.3 ps at FF (was
  -18.9 ps). ``tsvN_rdata`` into each vault misses hold at FF by 9.7 ps, because the array's data
  now come 66 ps earlier with ``tsv_ck`` and the vault kept only its 3 ps ECO margin. Shift hold
  -24.5 ps SS and -27.2 ps FF, as in the top's sign-off.
* Insertion at SS: 563.6 ps ck_core, 557.3 ps ck_dram, 553.6 ps ck_cfg. Skew at SS: 34.7 ps in the
  top's ck_core, 32.8 and 29.9 ps in a vault, 45.3 ps across levels, 34.2 ps at crossings.
* SLVT share 14.3% over the quadrant, starting utilization 62.9%, channels 7.53 and 8.00 um,
  keep-out empty.
* The IR sum was not run, since the top alone is over 2%.

Open causes
-----------

* The top's 2.24% drop is read at the node where each vault's 52.2 mW is drawn. A scratch run on
  the same top grid read 0.571%, but it gave the vaults no power, so the grid had not been judged
  with the vaults' current. Where the drop arises is not yet known.
* Shift hold at the top needs a hold repair in shift mode that keeps the functional setup.
* The TSV input hold in flat timing needs a larger hold margin on ``tsv_rdata`` in the vault.
