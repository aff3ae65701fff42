Bench answers to the mutant survivors, on the frozen RTL
========================================================

The partition's first mutant runs left six survivors that wanted better tests, and the bench had
four known gaps: forwarding was never forced, the workload read stream read memory that was never
written, the starvation run used one bank only, and the quadrant's workload run hung in the
four-state simulator. We reworked both benches against the frozen RTL (commit ``c6199bb``) and
ran coverage and mutants with the sign-off command, ``--only coverage,mutants``.

Freezing the RTL moved the draw, because the refresh deferral added code to the scheduler. The
first run on the frozen RTL caught 25 of 30, with new survivors in the deferral (a bank's wanted
flag, and the deferral held in reset), a write-recovery compare of bank 10, and the dependency
hand-over of window entry 41. Each got a test from the specification:

* Forwarding is now seen at the ports. The DRAM model counts column commands per line, and a read
  answered before its line's older writes have reached the DRAM was forwarded. With T_RCD at 120,
  every write burst is paired with every read burst (100 pairs, three rounds so that the pairs land
  in other window entries): a covering write must forward, a partial one must not. Triples of a
  write, a forwarded read and a third request fill the window and test the hand-over.
* Every run checks that the oldest request is answered within AGE_LIMIT + 256 + T_RL + 64 ck_dram
  cycles while ``rsp_ready`` is high and the timing registers hold their reset values.
* A precharge that closes an open row needs a request for another row of that bank, or a refresh
  of it T_RP later.
* ``test=refresh`` checks that an idle vault refreshes P apart (within R), and that under 64-byte
  streams at three quarters of the bus a bank due just above the stream waits, unless its wait
  has reached B.
* ``test=random`` writes right after an activate and then misses the row, in every bank for every
  burst length, and fills the window with row conflicts beside an open-row stream in bank 0.
* ``test=starve`` adds a read victim behind writes in the other fifteen banks and write victims
  behind reads, which only the direction rule protects.
* The workload runs write streams first and reads the same lines back as its read streams, at both
  levels. The figure is unchanged.

Each new check was seen to fail on a patched copy of the RTL (build folder only):

=================================================  =========================  ==========================
Patched copy                                       Run                        Failing check
=================================================  =========================  ==========================
dependency column of entry 15 loses bit 0          ``test=forward``           read not forwarded
forward without the coverage test                  ``test=forward``           read forwarded though not covered
entry 41 hands over by entry 43's dependency       ``test=forward``           oldest request bound
age-matrix bit 39/0 stuck in the row choice        ``test=random``            needless precharge of bank 0
direction rule of starvation removed               ``test=starve``            oldest request bound (and the cross-bank victim)
starvation mode never entered                      ``test=starve``            oldest request bound
bank 4 always wanted by the deferral               ``test=refresh``           idle refresh 523 cycles after the last
deferral held in reset                             ``test=refresh``           bank refreshed 41 cycles after due, stream below it
write recovery compare of bank 10 inverted         ``test=random +seed=2``    DRAM model tWR
=================================================  =========================  ==========================

The quadrant's workload hang was a bench fault. Its link partner kept its restart flag in a
two-state variable, so the unknown ``link_rx_ready`` of power-up read as high: the partner took
the link for up at time 0, saw the reset's low ready as a restart, and held back every request
until the reset tests' settling step, which the workload never calls (0 FLITs sent in 150 us).
The two-state simulator starts ready at 0 and never saw it. The partner now takes a ready that is
not 1 as low; all nine runs pass in both simulators.

Results
-------

============================================  =========================  =========================
                                              Before (first runs)        After
============================================  =========================  =========================
vault mutants, all modules                    26 of 30 (25 on c6199bb)   28 of 30
vault mutants, control logic                  17 of 20 (16 on c6199bb)   17 of 20
vault coverage, lines                         99.7%                      99.8% (1,212 of 1,215)
vault coverage, branches                      98.7%                      98.7% (459 of 465)
quadrant bench                                8 of 9, workload hangs in  9 of 9 in both simulators
                                              the four-state simulator
quadrant coverage, lines / branches           not run                    99.7% / 98.7%
quadrant mutants                              not run                    not run yet
bench time, vault / quadrant                  7 s / about 20 s           9.6 s / 20.4 s
============================================  =========================  =========================

From the sign-off report::

    PASS  mutants      2 of 2 items passed, 1033 s
    all pass 93.333 % (at least 85), 28 of 30 caught
    control pass 85 % (at least 70), 17 of 20 caught

Survivors left
--------------

Five survivors stand, none of them a gap in a test that the specification supports:

* The intake queue's count with the write pointer's bit 0 stuck at 1 reads one too high, so
  ``req_ready`` falls one FLIT earlier when the queue backs up. The interface lets the vault hold
  ``req_ready`` low at any time, and no run got slower, so nothing stated can fail it.
* ``issue_read`` of the response stuck at 1 adds read-return reads on the last FLIT of a packet and
  loads ``previous_high``, which the next packet's first FLIT always reloads before use.
* The count-down constant in the bank state's precharge and refresh branch changes ``col_wait``
  of a bank that is closed, and the next activate reloads it; column readiness is only used with
  a row hit.
* ``have_operand`` set instead of cleared when an atomic ends: the next atomic's start clears it,
  and nothing is computed without ``have_old``, which only an atomic read sets.
* The divider's clock gate with its test enable stuck at 1: with ``test_mode`` low the gate's
  enable and the divider share one reset stage, so the gated clock equals the divider's either way.

For the last four, every output bit at both ck_core edges of all twelve runs is the same as the
design's. The sign-off command's own analysis of the survivors ran out of memory, so none was set
aside.

Not covered
-----------

Lines and branches left at the vault: the atomic unit's default operation (op 6 and 7 are
malformed and never reach it), the intake's FLIT index at 7 (packets are at most five FLITs), the
write-line drop of a packet whose ``req_last`` disagrees with its ``lng`` (the top never sends
one), the ECC counters' saturation at 2^32, and a refresh picked in the cycle of the next due
(only below the lower limit on T_REFI). The quadrant adds an atomic abort (no errors are injected
at the top), AGE_LIMIT 0, the deferral bound's short form (T_REFI is never changed there) and the
link transmitter sending the first FLIT of a pair on a single credit, which a partner letting five
FLITs be outstanding did not reach.

Unchecked: 16-byte and 32-byte open-row streams run at 9.4 to 9.98 GB/s, and only 64-byte streams
are held to 10.0. Forwards picked just before their source write are not told apart from DRAM
reads.
