Quadrant mutants: the seven survivors of the last sign-off
==========================================================

The last sign-off run of the top caught 26 of the 30 mutants drawn over all modules and 17 of the
20 drawn in control logic. Seven survived: four in the first draw (the intake's FLIT index, egress
bank 1's queue count, the write clock of one write-data macro in vault 1, and vault 3's ck_dram
reset) and three in the control draw (two in the refresh deferral and one in the dependency
hand-over of the request window). We went through each against the RTL, the interface
specification and the design plan. Three now fail a new or extended bench run, three change
nothing at the quadrant's ports and are argued equivalent below (one of them with a formal
proof, and two proved on their units up to one fact each), and vault 3's ck_dram reset stays
open. The RTL and the draw are unchanged.

New checks
----------

* ``test=refresh`` (new run, the twelfth). The vaults are idle after start-up, so every refresh
  so far came within R of falling due, P apart. Each vault then gets a stream of 64-byte requests
  at three quarters of the bus (reads in vaults 0 and 2, writes in 1 and 3), timed so that it runs
  in the second bank below a due bank when that bank falls due and goes on into the next bank,
  which falls due P later. The due bank is taken 3 modulo 4, so the two dues lie in different
  quarters of the bank range. The DRAM models log every column command and refresh. The check
  is the partition bench's: a refresh that comes well before the end of the longest wait B, with
  the stream close below its bank through the whole time in which its wait could have ended, came
  too early. The run also checks that no refresh comes later than B + R + 1 after its latest due,
  and that the stream met at least one due in every vault.
* ``test=forward`` gets three full-window rounds after the held-write rounds, with T_RTW at 255.
  In every vault a read opens a row and starts T_RTW, a 16-byte write to the same row waits for
  it, and a chain of 49 to 51 16-byte reads of the write's line, which the write does not cover,
  waits behind the write. A group of a 64-byte write, a covering 64-byte read, a 16-byte read and
  a second 16-byte read of the same line then takes the last free window entries. The 64-byte read
  forwards and holds the write-buffer port, so the 16-byte read forwards from one of the last
  entries after the second one has come to depend on it, and the second must then get the write's
  data. T_RTW and AGE_LIMIT go back to their reset values after the rounds, each timing write
  after 300 ck_dram cycles of an empty window.

Survivors
---------

=====  =======  =============================================================  ========================
No.    Draw     Change                                                         Answer
=====  =======  =============================================================  ========================
7      all      intake FLIT index of vault 0 saturates at 6 instead of 7       equivalent, formal proof
15     all      egress bank 1 counts with an offset of four                    proved up to fact E1
19     all      write clock of vault 1's low write-data macro inverted         proved up to fact W1
29     all      vault 3's ck_dram reset register read inverted                 open
96     control  vault 0's refresh wait toggles instead of holding              ``test=refresh``
105    control  hand-over from window entry 54 of vault 2 loses its target     ``test=forward``
109    control  vault 3 judges the stream near from the wrong four banks       ``test=refresh``
=====  =======  =============================================================  ========================

Refresh deferral (96, 109)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 96 reads ``ref_defer`` inverted where it holds its value, so a bank that starts to wait
toggles between waiting and owing every cycle, and is precharged and refreshed as soon as its
rules allow. Mutant 109 selects ``wanted_below`` by ``ref_bank`` with bit 2 cleared, so for a due
bank b from 4 to 7 or 12 to 15 the stream counts as near while it is in banks b − 7 to b − 4
instead of b − 3 to b. Both refresh a due bank while the stream is just below it, which
stops the stream for T_RFC. Neither breaks a DRAM timing rule or the T_REFI deadline, which was
all that the DRAM models checked, and no top run judged when a refresh came. The partition caught
the same kind of mutant (``bank_wanted_q[1]`` stuck at 1, and the deferral held in reset) with its
own ``test=refresh``, whose check the new top run reuses::

    m96:  vault 0: bank 3 refreshed at DRAM cycle 1272, at most 33 cycles after falling due, while
          the stream was just below it
    m109: vault 3: bank 4 refreshed at DRAM cycle 1565, at most 41 cycles after falling due, while
          the stream was just below it

Without a mutant every vault reports three refreshes after the idle ones, two of them met by the
stream, and none early or late.

Hand-over from entry 54 (105)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 105 inverts one term of ``gone_dep_valid``, the one for window entry 54 of vault 2. A read
that leaves that entry by forwarding then hands its dependants a dependency marked invalid, so
they are released instead of pointed at the write, and a read among them goes to DRAM before the
write has. The partition caught hand-over faults that reach every entry (the repoint and the
``pass_to`` compare). The earlier held-write rounds never placed a forwarding read in entry 54,
because their own forwarded reads are answered and leave the window while it fills. The chain of
held reads keeps the window full, and the round with a chain of 51 puts the 16-byte read into
entry 54 of vault 2::

    quadrant: response tag 0x7bc at cycle 11692: data beat 0 of addr 0x0008364a0 is 0x0000...0000,
    expected 0x2899dcc635cdb12888b1e8ef4c40d5e0

The address is vault 2, bank 6, row 131 (80 + 51), beat 2: the second 16-byte read, which read the
DRAM's zeros instead of the held write's data.

Intake FLIT index (7)
~~~~~~~~~~~~~~~~~~~~~

The compare ``flit_index != 3'd7`` with bit 0 inverted is ``flit_index != 3'd6``, so the index
stops at 6 instead of 7. The index is loaded with 1 by every header (``in_packet`` is reset, so no
FLIT is taken inside a packet before one), and the two designs differ only from the seventh FLIT
of a packet on, where the design holds 7 and the mutant 6. The index is read in two places:

* ``well_formed`` needs ``packet_ok`` and ``flit_index + 1 == packet_lng``. ``packet_ok`` is the
  header check of the FLIT that loaded ``packet_lng``, and a header passes only with ``lng`` of 5
  or less (1 for a read, 2 + b for a write, 2 for an atomic), so 7 or 8 never matches.
* ``write_beat`` and ``wbuf_waddr`` use ``flit_index - 1``, which at 5 or 6 is never below
  ``packet_beats`` (at most 4).

So every output of the intake is the same. We checked this with a miter of ``vault_intake`` and a
copy with the mutated compare, every input free and every register starting at 0, as the
sign-off's own proof does, with the model checker's PDR engine. It proved the outputs equal in
103 s. The same miter with the index saturating at 3 instead fails at step 9, so the setup can see
a real difference. The miter script and both patches stand in ``tests/mutant_proofs/q7/``;
``make mutant-proofs`` repeats the proof (108 s on 25 December, PASS) and ``make
mutant-proofs-cases`` the control (FAIL at step 10 in that run), both in CI. The sign-off's proof of the whole top ran out of time. The partition's draw
had no mutant of the FLIT index. Its intake mutants changed the choice of a free write-buffer
line, which its malformed-request run caught.

Egress bank 1's count (15)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress buffer belongs to the top, so the partition has no mutant of this kind.
``pending`` with ``count[2]`` inverted is true for every count but 4. After a core reset the bank
therefore pops in every write slot: while the reset is held it writes its entry 0 over and over,
and after it ends it makes four extra pops, count going 0, 7, 6, 5, 4. Four pops take ``head``
once round the four entries, so from the fourth write slot on ``head`` and ``tail`` are those of
the design and the count runs four above it, which gives the same ``pending`` for every count from
0 to 4. All that differs is that the extra pops write stale queue entries into the SRAM at stale
addresses while the bank is empty. The egress buffer is reset by the core reset only, together
with the arbiter and the vaults, and every place that it reads after a reset was written by the
arbiter after that reset. The first response reaches the arbiter only after a vault has finished
its start-up (more than 100 ck_dram cycles), long after the fourth write slot, so each stale write
is overwritten before its place is read, and the read data, the only output of the SRAM, is the
same.

As a check of the argument (not a proof), a copy of the bench in the build folder watched bank 1's
SRAM pins in all twelve runs on the RTL. Of 12,224 reads, none was of a place not written since
the last reset, and no response FLIT reached the egress buffer within 12 cycles of a reset.

We then proved all of this but one fact. The miter in ``tests/mutant_proofs/q15/`` holds one
egress arbiter and two egress buffers, the design's and a copy whose bank 1 alone has the mutated
compare. Every input is free, the reset included, both copies start from zeros, and the SRAM
macros are cut out, so their read data is free too. SBY proves with ``smtbmc`` and z3, by
induction over one step with lemmas on both bank-1 queues and on the arbiter's first cycles after
a reset, that:

* the release pointer, ``fifo_valid`` and the FLIT count of each FIFO word are equal;
* banks 0, 2 and 3 drive the same macro pins in both buffers, and bank 1 reads in the same cycles
  at the same addresses;
* from the seventh cycle after a reset on, bank 1 drives the same pins in both buffers, write
  data included, and before that the design's bank 1 writes nothing.

The arbiter itself cannot bring a FLIT to bank 1 earlier than seven cycles after a reset,
whatever the vaults offer, so the proof needs nothing of the vaults' start-up. What it leaves is
fact E1: after a core reset the egress buffer reads no place of bank 1 that the design has not
written since that reset. With E1 every place that the mutant filled with a stale entry is written
again, by both buffers in the same cycle with the same data, before it is read, so the read data
and ``fifo_data`` are the same. The same miter with count bit 0 inverted instead of bit 2 (the
bank then stops popping only at a count of 1) fails ``bank1_settled`` at step 8.

E1 is not proved, and the mutant stays a survivor of the sign-off. E1 is the design's own
write-before-read rule of the egress path. It needs the arbiter's write limit, the eight-cycle
delay of the readable limit and the longest wait in a bank queue together. ``abc pdr`` on the
arbiter and the buffer with E1 as the only assertion had not decided after 45 minutes (frame 12),
and an induction would need lemmas on the wait of every queued FLIT against the limit pipeline.
No bench can catch the mutant either, because with E1 it changes nothing at the ports. The
watching bench above supports E1.

Write clock of a write-data macro (19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``wclk`` inverted, ``u_vault1.g_wbuf[0]`` takes each write at the falling ck_core edge after
the intake registered it instead of the rising edge after that, with the same address and data.
The memory then holds the same contents at every ck_dram edge except where a read at that rising
edge addresses the word being written: the design returns the old word there and the mutant the
new one. No such read exists. A line of the write buffer is read only by the scheduler's picks of
its write or atomic and of forwards from it, all after the window has taken the request, which is
at least two ck_core cycles after its last beat was written. A line is freed in the cycle after its
last read and is only then given to a new packet, so no write reaches a word that a pending read
still needs. The partition caught the stronger fault of the same macro family (a read clock stuck
at 0 stops every read). Moving a write by half a cycle is not observable. We call this fact W1:
at no rising ck_dram edge does the intake write the word of the write buffer that the write path
reads at that edge.

The same watching copy of the bench counted, in all twelve runs, the ck_dram edges at which a
write-data macro of any vault was written and read at one address: none in 101,324 edges
per vault. In vault 1 the closest read after a write of its word came 7 ck_core cycles later, and
the closest write after a read 4 cycles later.

The miter in ``tests/mutant_proofs/q19/`` proves the rest. It holds the register file's wrapper
and a copy with ``wclk`` inverted at the macro pin, both with the macro's model, on one free
ck_core waveform, with ck_dram made by a divider register as in functional mode. The write port
comes from ck_core registers and the read port from ck_dram registers. Every word and every bit
of the register file behaves alike and apart from the others, so word 0 and bit 0 stand for all.
Every register samples the values from before its edge, as in silicon and not as in the order of
a zero-delay simulation.
With W1 as the only assumption, ``abc pdr`` proves the read data equal. Without W1 the read data
differ at step 5, where the design returns the old word and the mutant the new one.

W1 is not proved, and the mutant stays a survivor. W1 needs the intake's line allocation, the
window, the scheduler's rule that every forward from a write comes before that write and its line
return, and the write path together. No bench can catch the mutant. In the zero-delay simulation
of the mutant check, ck_dram comes from a ck_core register, so a read at a ck_dram edge already
sees a word written at the same ck_core edge, in the design as in the mutant. A small simulation
of the two copies, run once in the build folder and not kept, showed this: at a read of the word
being written, both returned the new word with ck_dram from the divider. With ck_dram taken from ck_core, as through
the bypass in test mode, the design returned the old word and the mutant the new one. The
specification gives no function in shift mode beyond the start-up, which takes no request, so no
test-mode run can judge it either.

Both proofs and their controls run in CI with the partition's (``make mutant-proofs`` and ``make
mutant-proofs-cases``). SBY's elapsed times in one run from a clean build folder:

==============================  =======================  ===================================  ====
Run                             Target                   Result                               Time
==============================  =======================  ===================================  ====
15, induction over one step     ``mutant-proofs``        PASS                                 4 s
15, count bit 0 inverted        ``mutant-proofs-cases``  FAIL, ``bank1_settled``, step 8      3 s
19, W1 assumed                  ``mutant-proofs``        PASS                                 1 s
19, W1 dropped                  ``mutant-proofs-cases``  FAIL, ``rdata_equal``, step 5        1 s
==============================  =======================  ===================================  ====

Vault 3's ck_dram reset (29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This mutant is not equivalent, and no run of the top can see it. The sign-off inverts the
register where it is read, including its own hold path, so ``dram_rst_n`` of vault 3 is loaded from
the reset pipeline at every mid-cycle ck_core edge (where ``dram_phase`` is 1) and toggles at
every other edge. Read inverted, it shows the inverse of the pipeline value after the mid-cycle
edge and the pipeline value after the edge at which ck_dram rises.

In a zero-delay simulation ck_dram is made by the divider register, so the ck_dram registers
clock after every ck_core register of the same time step and sample the value after the
coinciding ck_core edge, which is the design's. During a core reset the divider is held, so no
ck_dram edge happens. In functional mode the ck_dram logic therefore sees exactly the design's
reset, in every run. In silicon, or in a simulation with clock delays, the ck_dram registers
sample the value from before that edge, the inverse, and vault 3 would stay in reset. The design
itself keeps to this rule: the reset register moves only at the mid-cycle edge, so that both
orders give the same value.

In shift mode every ck_scan edge is a ck_dram edge, so vault 3's ck_dram logic is reset at every
other edge and never runs its start-up, which the earlier record measured (no precharge on
``tsv3_row_pre``). The interface specification leaves the function in shift mode undefined, so no
test from it can judge the start-up there. The partition caught its own reset mutants (the
pipeline tap stuck at 0, which holds the vault in reset, and the divider inverted at the bypass
mux), both of which change what a zero-delay simulation sees.

Results
-------

The sign-off command ran coverage and mutants on the new bench, with the same draw (the RTL is
unchanged), in 26 minutes with three jobs::

    PASS  coverage     3 of 3 items passed, 813 s
    PASS  mutants      2 of 2 items passed, 1564 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

    96,control,caught,test=refresh
    105,control,caught,test=forward
    109,control,caught,test=refresh

The four survivors of the first draw (7, 15, 19 and 29) still pass every run, as expected. The
branch of the FLIT index that holds it at 7 is among the uncovered branches, because no packet
that reaches a vault is longer than five FLITs.

====================================  ======================  ======================
                                      Last sign-off           This bench
====================================  ======================  ======================
all modules                           26 of 30 (86.7%)        26 of 30 (86.7%)
control logic                         17 of 20 (85%)          20 of 20 (100%)
lines                                 1,894 of 1,899          1,894 of 1,899
branches                              755 of 764              755 of 764
bench runs                            11                      12
bench run time (CPU, all runs)        27.7 s                  23.8 s
``test=forward`` CPU time             2.0 s                   2.7 s
``test=refresh`` CPU time             none                    0.4 s
====================================  ======================  ======================

The bench check passed all twelve runs twice (16 of 16 items, the stream figure 10.00 GB/s), the
second time on the final bench. The gate-level check passed too, on the netlists of the last
layout (24 of 24 items, 1,933 s), the new run and the longer forward run included, each from three
random starts and from all ones. The ten unchanged runs took 20.7 s there against 25.7 s in the
last sign-off, so the machines differed in speed. Scaled to the old figures, the full-window
rounds and the new run add about 1.5 s, and the bench stays well within its 40 s.

Not run or unchecked
--------------------

* Mutant 29 stays a survivor. It needs a gate-level run with clock delays, or a rule in the
  specification for the start-up in shift mode, and neither is in the mutant check. A later rule
  of the interface specification gives the start-up in shift mode, and ``test=shift`` now checks
  it and kills this mutant (run record The last two mutant survivors).
* Mutants 15 and 19 are proved on their units up to facts E1 and W1, which rest on the arguments
  above and the watching bench. The sign-off keeps both as survivors, as it does mutant 7, whose
  proof covers the intake alone from a start of zeros.
* The full-window rounds reach entry 54 of vault 2 with the chain of 51 only. The chains of 49
  and 50 stay in the run, so that a filling that moves by an entry or two still reaches it. The
  bench cannot see entry numbers, so which entries the other rounds reach is not checked.
* The refresh run places its streams from the phase of the idle refreshes. It fails if a stream
  meets no due, so a change of the start-up timing shows as a failure and not as a silent pass.

Release 1.1 survivors
---------------------

The sign-off run on the release 1.1 sources left one new survivor at the top, 93 in the control
draw (7, 15 and 19 are answered above). It is not equivalent, and it stays open for now.

Mutant 93 sets the enable of the hand-over write of ``dep_q`` for entry 41 of vault 0 in the cycle
of an insert as well, so a request that is inserted into entry 41 records ``pass_to`` as its
dependency in place of the youngest older request to its line. ``pass_to`` is the dependency of
the entry picked two cycles before, whatever that was, and ``dep_valid_q`` is still set from the
line match. The request then waits for the wrong entry to go. Where that entry has already gone
and is not taken again, the request never completes. Where it goes before the real dependency,
a read can reach the DRAM ahead of the write it must follow and return the old data, which breaks
the same-line rule of the interface specification (section Same line). A request behind it to the
same line is handed over to the wrong entry too, when the request in entry 41 is a read that
forwards.

No run of the top puts a request with a same-line dependency into entry 41 of vault 0 at a time
when that shows. The full-window rounds fill vault 2 and reach entry 41 of every vault only while
earlier entries are freed and taken again, so the wrong entry often goes after the real one. The
partition's bench now has a round that places a write and two reads behind 53 down to 0 reads
that wait for their activate, so that the reads take every entry (section Release 1.1 survivors
of the partition's record). The same round on vault 0 of the top, with T_RCD 120 written over the
configuration port, is the test that this mutant needs. It was not added or run in this pass.
