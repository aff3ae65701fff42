Top equivalence and fourth whole sign-off
=========================================

The equivalence checker now proves the top's final netlist equal to its RTL, in CI. For that the
top's synthesis leaves ``u_cfg`` without inferred clock gates, which changed the top's netlist,
so the top was laid out again and both levels were run through the sign-off again at commit
``433c57e``. The
build, the runs and the clean-checkout CI runs below were all made on one machine on 24 and 25
December, from an empty build folder.

What changed
------------

* Synthesis writes its inner stages and the hints on gated registers (Design tools,
  Equivalence). The partition's synthesized netlist is byte for byte what it was without them,
  and so are its final netlist, DEF, SPEF, GDS, LEF and timing views (compared with a
  clean-checkout CI build of ``f4a57f5``). No input of the partition's flow changed from
  ``852456e``, whose build was signed off in signoff_third.
* Top: the registers of ``u_cfg`` keep their enable multiplexers. Most of them are clocked by
  ck_cfg behind the divider's own clock gate, and the checker left the gates that synthesis put
  behind it unpaired. At synthesis the top has 41 inferred gates fewer and 43,878 cells against
  43,610; ``kvc_cfg`` grew from 980 to 1,243 cells in the unit count.

Equivalence
-----------

==========================================  ==========================  =========
Run                                         Result                      Time
==========================================  ==========================  =========
top, final netlist (``equivalence-kvc_quadrant``)  EQUIVALENT, exit 0         31 s
top, one AND2 turned into OR2 (bad input)   NOT-EQUIVALENT, exit 1      2.5 min
vault, synthesized netlist, as in CI        no answer, exit 2           900 s
vault, reset named, ``test_mode`` at 0      no answer, exit 2           700 s
vault, ``test_mode`` at 1                   no answer, exit 2           600 s
==========================================  ==========================  =========

The vault runs were scratch runs on the synthesized netlist with the new hints; each left the
256 inferred gates behind ``u_clock``'s gate without partner. The partition's proof stays open
(signoff/pending, equivalence). The top's pass line::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Layout of the new top
---------------------

The flow's own report after the ECO (extracted parasitics, propagated clocks), against the same
flow on ``f4a57f5``:

==============================  =============  =============
Figure                          ``f4a57f5``    ``433c57e``
==============================  =============  =============
ck_core setup, SS               +55.0 ps       +57.3 ps
ck_cfg setup, SS                +79.5 ps       +103.0 ps
ck_core hold, FF                +10.0 ps       +10.0 ps
shift hold, FF                  +7.4 ps        +5.5 ps
cells, cell area                58,808, 10,788 um2  57,817, 10,741 um2
router violations               0              0
==============================  =============  =============

The ECO stage took 17 minutes, most of it the shift pass's buffers one at a time.

Sign-off runs
-------------

All with ``--record`` and ``-j 8``, on the final files of ``433c57e``:

================================  ===============  ==============================================
Run                               Time             Result
================================  ===============  ==============================================
top, first                        23:19 to 01:04   SIGNOFF FAIL: 28 passed, levels failed
vault                             01:05 to 01:49   SIGNOFF PASS: 28 passed
top, second                       from 01:35       no verdict: 26 passed, then stopped
================================  ===============  ==============================================

The first top run came before any run of the partition on this machine, so levels failed::

    fail kvc_vault: no run of its own has judged this GDS; see 'signoff help levels'

and its power (84.5 mW) and IR drop (0.62% VDD) left the vaults out. Every other check passed:
setup +59.9 ps and hold +4.6 ps over both modes at SS, TT and FF, mutants 26 of 30 (control 17
of 20), gate-level runs, DRC, LVS, crossings, equiv and rtl.

The partition's run gave the same figures as signoff_third (setup +5.385 ps, hold +0.349 ps,
IR 0.338% VDD, mutants 28 of 30, 53.0 mW)::

    SIGNOFF PASS kvc_vault: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second top run, started before the partition's run ended, counted each vault with the
53.03 mW of its own run, and passed lock, size, placement, design, structure, grid, crossings,
rtl, macros, bench, equiv, coverage, parasitics, electrical, corners, slack, LVS, power, routing,
IR, gatesim, exceptions, clocks, constrained, sdc and mutants. DRC and levels were still running
at 03:23, when the session had to land, and the run was stopped. The top at ``433c57e`` therefore
has no SIGNOFF PASS on record; mutants and DRC passed in the first run, and levels is the one
check that no run of this netlist has passed.

Own checks
----------

``make checks-timing checks-clocks checks-slvt checks-floorplan`` on the final files of
``433c57e`` (25 December, 01:10 to 01:20): 100 lines, all pass.

==============================  =================================================
Check                           Result
==============================  =================================================
flat setup, SS                  +42.1 ps (ck_dram3); ck_core +42.8 ps
flat hold                       +7.0 ps (shift, FF); functional +9.9 ps (ck_core, FF)
insertion at SS                 ck_core 553.3 ps, ck_dram 557.2 ps, ck_cfg 534.7 ps
skew at SS                      32.8 ps in a vault, 28.7 ps top ck_core, 38.3 ps
                                across levels, 34.0 ps at ck_core-ck_dram crossings
SLVT share                      15.2% vault, 7.0% top, 13.9% quadrant
starting utilization            62.9% (vault floorplan)
channels, keep-out              7.53 um vaults, 8.00 um SRAMs; keep-out empty
IR sum                          not run: it reads the top's finished report
==============================  =================================================

Netlist simulations (``make four-state-netlist scan-shift divider-phase four-state-rtl``) on
the same final netlists: four-state after reset and scan shift through every chain pass at both
levels, and each divider is in its phase.

CI
--

``.ci/run`` ran twice from a clean clone of main, with ``HOME`` empty:

* ``f4a57f5``, 24 December 21:31 to 23:19 (108 minutes, beside the scratch runs and this
  record's build): exit 0. Lock, design and bench at both levels, the flow through routing, ECO
  and views, the early sign-off, the floorplan, routed and own checks with their bad cases, and
  coverage and mutants at both levels passed.
* ``433c57e``, 25 December 00:40 to 01:45: every step passed up to the top's equivalence proof
  (``EQUIVALENCE PASS``) and its bad case, which changed ``_054622_`` from AND2x2 to OR2x2 and
  failed as it must (exit 1). The run was then stopped, at the partition's coverage and mutants,
  to give the machine to the sign-off runs. Coverage and mutants are not run by this run; they
  passed in the ``f4a57f5`` run, and the RTL, benches and configurations they read are the same.

Not checked or still open
-------------------------

* The top's whole sign-off at ``433c57e`` has no verdict (above).
* The partition's equivalence proof (above, and signoff/pending).
* Four quadrant mutants survive (26 of 30 caught) and three in the control draw (17 of 20). None
  was set aside.
* The ECO's shift pass inserts buffers one at a time (17 minutes at the top in this build).
