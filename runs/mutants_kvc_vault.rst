Partition mutants: answers to the last five survivors
=====================================================

The partition's last sign-off run caught 28 of the 30 mutants drawn over all modules and 17 of
the 20 drawn in control logic, where it had also proved one mutant equivalent and replaced it
(a constant of the bank state's column wait). Five survivors were left. Two now have tests written
from the interface specification, two are proved equivalent on their own units, and one stays
open because the specification leaves free what it changes. The RTL and the draw are unchanged,
and the bench still has its twelve runs.

=======  ================================================  ======================================  ==================
Mutant   Change                                            Seen at the ports                       Answer
=======  ================================================  ======================================  ==================
10       intake queue count, write pointer bit 0 at 1      ``req_ready`` falls one FLIT sooner     open
17       ck_dram gate, test enable stuck at 1              ``tsv_ck`` runs in a shift-mode reset   ``test=reset``
92       response ``issue_read`` stuck at 1                nothing                                 proof
102      atomic unit, ``have_operand`` set when not        nothing                                 proof up to rules
         starting
110      entry 9's age count cleared while pending         entry 9 never starves                   ``test=starve``
=======  ================================================  ======================================  ==================

New checks
----------

* Clock in reset. While a core reset holds the divider with ``scan_en`` low, ``tsv_ck`` must stay
  low in either mode (interface specification, sections Quadrant ports and Resets at the ports).
  Every run now fails on a rising ``tsv_ck`` once ``rst_core_n`` has been low for more than the
  12 cycles the reset needs to reach the vault. ``test=reset`` adds a core reset that spends a
  whole reset length with ``test_mode`` high, where the divider is bypassed and only the gate's
  enable holds the clock, then returns to functional mode, starts up, and writes and reads a line.
  In functional mode the divider itself is held at 0, so only this reset can show mutant 17.
* Victims in turn. ``test=starve`` ends with eight 64-byte reads to closed rows of banks 4 to 11.
  One read per bank opens row 210 just before them, and 320 reads to those open rows follow. From
  an empty window the victims take a run of consecutive entries (8 to 15 or close to it), and the
  open-row hits hold back each victim's precharge, so each one must starve as soon as it is the
  oldest. The bench's oldest-request bound (AGE_LIMIT + 256 + T_RL + 64 ck_dram cycles) then
  applies to each in turn.

Each test was run on the sign-off's mutated netlist, rebuilt with the new bench, with the mutant
on and off:

=======  ===============  ===========================================================  ============
Mutant   Run              With the mutant                                              Without
=======  ===============  ===========================================================  ============
17       ``test=reset``   tsv_ck rose 13 cycles into a core reset, test_mode 1         BENCH PASS
110      ``test=starve``  the oldest request (tag 0x528, addr 0x003c05100) has waited  BENCH PASS
                          391 ck_dram cycles as the oldest, bound 390
=======  ===============  ===========================================================  ============

The address is bank 5, the second victim, which therefore sat in entry 9. Without the mutant the eight
victims are answered 67 to 247 ck_dram cycles after they are taken.

Proofs
------

Each proof is a miter of the unit's RTL against a copy with the one change. The unit's inputs
are free unless stated below, both copies start from zeros, and the unit's outputs are compared
in every cycle, all but the read-return read port of mutant 92. SBY proved them with ``abc pdr``
(``aigsmt z3``, since the atomic unit holds 64-bit sums), after ``read_slang``, ``prep``,
``memory_map``, ``setundef -init -zero`` and ``async2sync``.

The miters, the SBY scripts and one patch per mutant stand in ``tests/mutant_proofs/``. Make
applies the patches to copies of the RTL files in ``build/mutant_proofs/`` (or
``MUTANT_PROOFS_BUILD``) and renames the copied modules, so ``rtl/`` is only read. CI runs the three targets below (about
90 s together for the partition's proofs):

* ``make mutant-proofs`` runs the proofs of A1, A2, 102 and 92, and fails unless SBY reports PASS
  for each. A time-out, a crash or an undecided proof fails.
* ``make mutant-proofs-cases`` runs the controls named below and must see SBY report FAIL for each.
* ``make mutant-proofs-m10`` runs the bounded check of mutant 10 (see Open) and passes only when it
  finds ``req_ready`` apart.

Mutant 92. With ``issue_read`` at 1 the emitter also reads the read-return memory for the last
FLIT of every packet (WRITE_RSP and ERROR_RSP included) and loads ``previous_high`` from that
read. A packet's first FLIT carries the header in its low half, and a READ_RSP or ATOMIC_RSP
reloads ``previous_high`` from its own first FLIT before a later FLIT uses it, so no FLIT changes.
In the miter the memory's read register is modelled per copy: both take one free value when they
read one address in the same cycle, and the mutant's takes another free value otherwise. The
header memory's data is a shared free input, and the output register's clock gate is taken as
its enable in both copies. ``rsp_*``, ``done_pop``, ``err_pop``, the header read and the releases
are proved equal. As controls, comparing ``rret_ren`` as well fails at step 1 (an ERROR_RSP), and
``issue_read`` stuck at 0 fails at step 5 or 6. ``abc pdr`` does not always return the shortest
counterexample, so its step can differ between runs. A bounded run with ``smtbmc`` gives step 5.

Mutant 102. The mutant sets ``have_operand`` in every cycle that does not start an atomic, where
the design sets it when the operand arrives and clears it when the atomic ends. ``have_operand``
is only read together with ``have_old``, and two facts make the difference unreadable:

* A1. ``operand_valid`` rises exactly one ck_dram cycle after the atomic read pick that starts
  the unit, because that pick reads the write buffer in its own cycle and no other pick issues an
  operand beat. This is proved on ``vault_write_path`` alone by the same method.
* A2. ``old_valid`` comes only while ``atomic_busy`` is set. The old value belongs to the atomic
  read that set the unit busy, and the unit is freed only by the abort on that old value or by
  the atomic write, which waits for ``atomic_ready`` and so for the old value. This is proved on
  ``vault_read_path`` and ``vault_atomic`` together, with four rules of the scheduler as
  assumptions (see Fact A2 below). A copy of the bench that watches both facts inside the design
  saw no miss in all twelve runs (957 old values, 964 operand beats).

With A1 and A2 as assumptions the miter of ``vault_atomic`` proves every output equal.
Without A1 it fails at step 5 and without A2 at step 4, so both are needed.

Fact A2. The check drives the read path and the atomic unit from free picks, TSV data, forwards
and operand beats, and holds the picks to four rules of the scheduler:

* an atomic pick is a read pick;
* an atomic read is one beat and is picked only while the unit is idle;
* the atomic write is picked only while ``atomic_ready`` is set;
* a read is picked only while fewer than 32 reads wait in the read path's outstanding queue,
  because each holds one of the 32 read-return lines.

``abc pdr`` alone had not decided A2 after 20 minutes. The check now counts the atomic reads in
flight over the outstanding queue and both decode stages and asserts, besides A2, that at most one
is in flight and only while the unit is busy and has no old value, that each queued atomic is one
beat, that the unit's compute steps follow the old value one at a time, and that the beat count
stays within its read. Together these are inductive, and ``smtbmc`` with z3 (the atomic unit holds
64-bit sums) proves them by induction over two steps. As controls, A2 alone fails at step 42 when
the atomic write may be picked before the unit is ready, and at step 44 without the line rule,
where 33 reads wait and the atomic read's queue entry is read a second time. The read path
drops every beat for 40 cycles after a reset, so neither can fail earlier.

===================================  =======================  ==================================  ====
Run                                  Target                   Result                              Time
===================================  =======================  ==================================  ====
A2 with its lemmas                   ``mutant-proofs``        PASS                                23 s
A2, atomic write before ready        ``mutant-proofs-cases``  FAIL, ``old_while_busy``, step 42   2 s
A2, no line rule, 45 steps           ``mutant-proofs-cases``  FAIL, ``old_while_busy``, step 44   3 s
===================================  =======================  ==================================  ====


The four rules are not proved, so mutant 102 is proved only up to them. The first three follow
from the scheduler's ``allow_atomic_read`` and ``allow_atomic_write`` gates once the window's age
order leaves one chosen entry, atomic entries carry no forward and the intake gives them one beat.
The scheduler chooses every candidate that has no older candidate, so with the window's age
order free it can choose two entries at once, and a proof needs the window's order as well. The line rule needs the scheduler's line allocation, the
read path, the completions and the response unit, which returns a line only after its read has
left the outstanding queue.

We ran the three targets one after the other from a clean build folder, on a loaded machine.
The times are SBY's elapsed time for each run:

==========================  =======================  =================================  ====
Run                         Target                   Result                             Time
==========================  =======================  =================================  ====
A1                          ``mutant-proofs``        PASS                               1 s
mutant 102                  ``mutant-proofs``        PASS                               11 s
mutant 92                   ``mutant-proofs``        PASS                               30 s
92, ``rret_ren`` compared   ``mutant-proofs-cases``  FAIL, ``rret_ren_equal``, step 1   2 s
92, ``issue_read`` at 0     ``mutant-proofs-cases``  FAIL, ``rsp_data_equal``, step 6   2 s
102 without A1              ``mutant-proofs-cases``  FAIL, ``ready_equal``, step 5      2 s
102 without A2              ``mutant-proofs-cases``  FAIL, ``ready_equal``, step 4      2 s
10, ``abc bmc3``, 16 steps  ``mutant-proofs-m10``    FAIL, ``req_ready_equal``, step 6  2 s
==========================  =======================  =================================  ====

The targets took 48 s, 13 s and 6 s of wall time, 67 s together (77 s in a second run), and
the proof of 92 took 30 to 46 s over four runs. SBY counts steps from 0, so step 6 of mutant 10
is the seventh cycle, the step 7 of the Open section.

Open
----

Mutant 10 reads the intake queue's fill one too high whenever the write pointer is even, so
``req_ready`` falls one FLIT sooner when the queue backs up. A bounded check of the intake against
its mutant finds ``req_ready`` low in the mutant at step 7, so it is not equivalent. At one FLIT a
cycle the ready rule still passes, so a 64-byte write stream keeps 10.0 GB/s, and a backed-up
queue is drained at the pop rate in both. The interface lets the vault hold ``req_ready`` low at
any time and neither document states the intake's depth, so a test that counted the FLITs taken
by a stalled vault would test this implementation rather than the specification. It stays a
survivor within the bar.

A later rule of the interface specification states how many requests a stalled vault takes, and
``test=regs`` now checks it and kills this mutant (run record The last two mutant survivors).

Results
-------

From the sign-off report of the coverage and mutant checks with the new bench::

    PASS  coverage     3 of 3 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 804 s
    all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

==================================  ====================  ====================
                                    Last sign-off run     New bench
==================================  ====================  ====================
mutants, all modules                28 of 30              29 of 30
mutants, control logic              17 of 20              18 of 20
survivors                           10, 17, 92, 102, 110  10, 92, 102
survivors with a written proof      none                  92, 102
lines / branches                    99.75% / 98.71%       99.75% / 98.71%
bench runs, simulation time         12, 12.2 s            12, 13.7 s
==================================  ====================  ====================

The bench check passes with every run (15 of 15 items, stream figure 10.0 GB/s).

Not checked
-----------

* The sign-off command's own proof did not decide 92 or 102 (empty logs within its time limit),
  so it counts them as survivors. Their proofs are the ones above.
* A2 is proved on the read path and the atomic unit, but under four scheduler rules that are
  argued and not proved (section Proofs). The earlier ``abc pdr`` run without lemmas, which had
  not decided after 20 minutes (frame 54), and its target ``make mutant-proofs-a2`` are gone.
* The proofs cover the units as written. The bench has not been run in the four-state simulator.

Release 1.1 survivors
---------------------

The sign-off run on the release 1.1 sources drew three new survivors in the partition (2, 19 and
26, all in the first draw). None of them is equivalent. Two now fail a bench run. The third needs
two banks that become free for an early refresh in the same cycle, which no run sets up yet.

=======  ==================================================  ==================================  ====================
Mutant   Change                                              Seen at the ports                   Answer
=======  ==================================================  ==================================  ====================
2        bank 10's write recovery, ``wr_margin[WAIT_W-1:2]   precharge before T_WR or T_RAS      ``test=random``
         != '0`` inverted
19       entry 41 compares the dependency of entry 43 with   the request behind a forwarded      ``test=forward``
         the forwarded read                                  read in entry 41 never completes
26       early refresh choice, bit 26 of ``early_order -     bank 10 refreshed out of turn       open
         1`` stuck at 0
=======  ==================================================  ==================================  ====================

Mutant 2. ``keep_wait`` keeps the running precharge wait of a bank where it is longer than the
write recovery of a write of b + 1 beats, and loads the write recovery otherwise. The mutant
keeps the running wait whenever it exceeds the recovery of a one-beat write by 0 to 3 cycles, and
loads the write recovery whenever it exceeds it by 4 or more with the two low bits at most b.
The first shortens T_WR and the second T_RAS. At the reset values a write picked exactly T_RCD
after its activate finds the running wait equal to the recovery of a one-beat write, so a write
of b + 1 = 2 to 4 beats leaves the bank free to precharge b cycles before T_WR ends.
``write_then_miss`` sent its 64 pairs of a write and a row miss into a busy window, where the
writes seldom came right after their activates. It now sends them a second time one pair at
a time into an idle vault, so that each write comes exactly T_RCD after its activate and the
precharge as soon as the vault allows it. The DRAM model's T_WR check (interface specification,
section Timing rules) then sees the early precharge in bank 10.

Mutant 19. The window checks, for each entry, whether its dependency is the read that has just
left by forwarding, and if so moves the entry's dependency to that read's own dependency. The
mutant makes entry 41 compare the dependency of entry 43 instead. A request in entry 41 behind a
forwarded read then keeps the read as its dependency, and since a forward never clears a
dependency, it waits until the read's entry is taken by a new request and that one goes. With no
further request it never goes. ``test=forward`` now sends W (64 bytes), R1 (64 bytes) and R2
(bytes 16 to 47) to one closed row behind 53, 52 and so on down to 0 reads that wait for their
own activate at T_RCD 120, so R2 takes every entry from 55 down to 2. R1 forwards from W, and
R2 must take W as its dependency and forward as well (interface specification, section Same
line). The bench waits for every response after each round.

Mutant 26. ``early_first`` keeps the lowest set bit of the doubled vector of banks that may be
chosen early. With bit 26 of ``early_order − 1`` at 0, bank 10 (bit 26, the upper copy) is chosen
together with the bank whose turn came first whenever both are free in the same cycle and that
bank is not bank 10 itself. The specification chooses only the bank whose turn came first and
chooses the next only once no chosen bank waits (section Refresh). At the pins the mutant shows
when the first bank is open: it is precharged, and bank 10, already idle, is refreshed during its
T_RP, ahead of it. In an idle vault the banks become free one at a time as their early spans
begin, and in the stream runs the column commands release them one at a time in rising order, so
no run frees two at once. A round that keeps a bank below 10 open and both banks blocked by a
column command to the bank three below the first, and then lets both early spans overlap, would
show it. It needs the turn phase, which the bench finds only from idle refreshes, and it was not
written in this pass.

The sign-off's mutant check can no longer run on the partition as configured, because the
``stream_refresh`` run fails without a mutant (its listed miss at T_REFI 768) and the check
needs every run to pass first. We ran it from a copy of the configuration in the build folder
that leaves that run out, with the same draw::

    PASS  mutants      2 of 2 items passed, 314 s
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

    2,all,caught,"test=random,seed=2"   dram: cycle 23685: tWR breached on bank 10: 12 cycles, 13 required
    19,all,caught,"test=forward,atomic" hand-over in every window entry: 1 responses missing

The missing response of mutant 19 is R2 of the round behind 39 reads (bank 2, row 259, beat 1),
so R2 sat in entry 41.

==================================  =====================  =====================
                                    Release 1.1 sign-off   New bench
==================================  =====================  =====================
mutants, all modules                27 of 30               29 of 30
mutants, control logic              18 of 20               18 of 20
survivors, all modules              2, 19, 26              26
``test=forward,atomic`` wall time   0.7 s                  1.7 s
eleven runs without stream_refresh  8.0 s                  8.6 s
==================================  =====================  =====================

Not run: the bench check, coverage and the gate-level runs with the new bench, and the mutant
check with ``stream_refresh`` in it. The control survivors are 93 (the response unit's ``issue_read``,
numbered 92 above) and 102, both answered above.
