Hand-off reference registers
============================

The hand-off copies of the constraints name, for each port budget, the register that the arrival
helper found nearest the mean clock arrival. On the release build the copies named other registers
than the sign-off had used, in every mode and at every corner. We traced the difference and now
take the registers from the sign-off itself.

Cause
-----

Two things differed between the session that wrote the copies and the sign-off's timing sessions.

* Parasitics. The copies were written on the flow's ``final.spef``, which the layout tool
  extracts with its own rules (``Extract 77615 nets, 1238488 pieces of metal``). The sign-off
  extracts the layout again in the open timer with the kit's RC rules and its own via resistances
  (``Extract 77853 nets, 950232 rsegs``) and times on that. On the partition at SS, the clock
  arrival of every ``ck_core`` and ``ck_dram`` register moves by -1.6 to +4.1 ps between the two,
  and the mean of ``ck_core`` by 1.8 ps (347.0 against 345.2 ps). At the top they move by -6.2
  to +4.8 ps. Hundreds of registers lie within a picosecond of the mean, so the nearest
  one changes.
* Corners. The sign-off runs one session per mode and corner and chooses again in each. The
  copies were written once at SS, so at TT and FF they named the SS register while the sign-off
  used another.

Neither the Liberty nor the database made a difference. With the sign-off's SPEF of the corner
and the kit's Liberty of that corner on the flow's DEF, the helper chose the sign-off's register
in all twelve mode and corner sessions, and at four of them (partition functional SS and FF,
partition shift SS, top functional SS) every register's arrival matched the sign-off's record to
1 fs. On the flow's SPEF the same session chose the registers of the old copies.

Fix
---

The hand-off now takes each register from the constraints that the sign-off held in that mode and
corner (``timing/MODE/CORNER/effective.sdc`` of the level's sign-off folder), and writes one copy
per mode and corner (``LEVEL_MODE_CORNER.sdc``). It refuses to write them when the sign-off's
record lists another DEF, another constraints file or another build file than the current ones,
when a clock has no register or more than one at a corner, or when a register is not a clock pin
of the routed level. Each of those four cases was tried on a doctored copy of the partition's
sign-off folder and stopped ``make`` with its message. Without a sign-off folder, make stops on
the missing ``report.json``. The copies need no SPEF and no helper now. The four rules took 86 s
at two jobs, against 20 minutes before.

Results
-------

Arrivals at the reference register are the sign-off's, early/late in ps, on its parasitics. The
old copy's register is given as its difference from the sign-off's register. In every row the new
copy names the sign-off's register, so its difference is zero.

=====  =====  ======  =======  ======================================================  =============  ===============
Level  Mode   Corner  Clock    Sign-off register                                       Arrival        Old copy (diff)
=====  =====  ======  =======  ======================================================  =============  ===============
vault  func   SS      ck_core  ``u_intake.ins_wline[3]``                               321.5 / 368.8  -1.1 / +0.4
vault  func   TT      ck_core  ``u_intake.u_flit_queue.storage[2][63]``                246.7 / 282.6  -1.3 / -1.5
vault  func   FF      ck_core  ``u_intake.header_wdata[41]``                           206.3 / 235.3  -2.0 / -1.9
vault  shift  SS      ck_scan  ``u_read_path.u_outstanding.storage[30][3]``            316.8 / 369.0  +2.1 / -3.0
vault  shift  TT      ck_scan  ``u_bank_state.col_wait[5][0]``                         244.9 / 282.7  -0.3 / -3.2
vault  shift  FF      ck_scan  ``u_window.row_hit_q[49]``                              206.1 / 236.2  -1.9 / -3.7
top    func   SS      ck_cfg   ``scan_lockup_0``                                       490.9 / 576.0  -1.1 / +0.1
top    func   SS      ck_core  ``u_ingress.g_bank[0].u_bank.entry_data[1][90]``        493.1 / 572.9  -1.1 / -1.0
top    func   SS      ck_link  ``u_rx_fifo.storage[1][169]``                           500.1 / 580.6  -0.9 / +0.0
top    func   TT      ck_cfg   ``scan_lockup_0``                                       354.1 / 413.0  -1.3 / -0.1
top    func   TT      ck_core  ``u_egress_arbiter.g_queue[1].u_queue.storage[1][41]``  363.2 / 421.0  -1.3 / -2.0
top    func   TT      ck_link  ``u_rx_fifo.storage[0][150]``                           366.0 / 422.6  -1.3 / -0.7
top    func   FF      ck_cfg   ``scan_lockup_0``                                       275.6 / 320.2  -1.0 / +0.1
top    func   FF      ck_core  ``u_egress_arbiter.g_queue[1].u_queue.storage[1][74]``  289.2 / 333.0  -1.9 / -1.6
top    func   FF      ck_link  ``u_rx_fifo.storage[4][33]``                            287.8 / 331.2  -1.4 / -1.2
top    shift  SS      ck_scan  ``u_switch.req_data[438]``                              521.3 / 606.4  +0.7 / +0.9
top    shift  TT      ck_scan  ``u_rx_fifo.storage[6][199]``                           382.9 / 441.4  +1.0 / +3.6
top    shift  FF      ck_scan  ``u_switch.g_vault[2].u_queue.storage[2][108]``         301.8 / 347.1  +2.6 / +3.8
=====  =====  ======  =======  ======================================================  =============  ===============

The 5.7 ps of the first hand-off record on ``ck_cfg`` was measured on the flow's SPEF, where
``scan_lockup_0`` arrives 4.8 / 5.4 ps earlier than in the sign-off's extraction. On the
sign-off's parasitics the two registers were 1.3 ps apart at most, and the largest difference of
the old copies was 3.8 ps (top, shift, FF).

We read the SS functional copies back in the open timer with the sign-off's database, Liberty and
SS parasitics, and compared them with the sign-off's record.

==========  ============  ==============  ==============  ===============================
Level       Copy          Setup WNS (ps)  Hold WNS (ps)   Output-port slacks equal
==========  ============  ==============  ==============  ===============================
vault       sign-off      +5.385          +13.845
vault       old           +4.978          +12.767         366 of 702 (up to 1.1 ps off)
vault       new           +5.385          +13.845         702 of 702
top         sign-off      +59.855         +29.086
top         old           +60.844         +29.086         1,465 of 2,091 (up to 1.1 ps off)
top         new           +59.855         +29.086         2,091 of 2,091
==========  ============  ==============  ==============  ===============================

Parasitics
----------

The hand-off's ``LEVEL.spef`` is still the layout tool's extraction. An integrator who times the
new copies on it measures the sign-off's reference registers 1.3 ps later (partition, functional
SS) and 5.4 ps earlier to 3.4 ps later (top, functional SS) than the sign-off did. Shipping the
sign-off's own extraction (one file serves every corner on ASAP7) would remove that. We left the
SPEF as it was, because the partition's timing views were written on the flow's extraction.

Not run or unchecked
--------------------

* The copies were written from the release build's sign-off. A sign-off from ``--only`` was not
  tried, so it is not known whether its ``report.json`` lists the inputs that the copies check.
* Only the SS functional copies were read back with timing. The others were checked for their
  registers alone.
* The integrator's slack on the hand-off's own SPEF was not compared.
