Ordering and replay models
==========================

Two Murphi models check the rules that keep requests to one 64-byte line in
order inside a vault, and the rules that keep link credits, tags and
responses consistent across resets and restarts. They were written before the
window, scheduler, write buffer and atomic RTL, and every rule below that the
models needed is part of the specification. Both run with `make -C model
model` from the repository root (rumur, C compiled with ``-O2 -mcx16``, 4
threads). The build output and logs go to ``build/model/``.

Results
-------

======================= ================ ============ ================
Model                   States           Run time     Result
======================= ================ ============ ================
``vault_pipeline.m``    14,012,715       96 to 113 s  no error found
``link_messages.m``     176,758          4 s          no error found
======================= ================ ============ ================

Each model has rule switches. A switch set to false gives the rule as it
stood before the model, or a rule broken on purpose. `make -C model
model-broken` builds every variant in ``build/model/`` and fails if one of
them does not give a counterexample.

Vault pipeline model
--------------------

The model steps the vault one ck_dram cycle at a time. In each cycle a request
may arrive at intake, and the scheduler picks one command or none. The
response unit runs on ck_core and may release a completed entry between two
cycles. The model holds these tables:

- the window, with kind, line, beats, arrival number, ``dep`` and
  ``dep_valid``, gone, stage, write-buffer line and read-return line of each
  entry;
- the intake's write-buffer free list, owners and data;
- the scheduler's read-return free list, owners and data;
- the atomic unit (busy, entry, operand read, old value in);
- a booking row for the write-buffer read port (two cycles ahead) and for
  the read-return write port (five cycles ahead);
- the data bus, busy for the beats of the last column command;
- DRAM contents, and a shadow memory written in arrival order.

Timing follows the specification. A forward reads the write buffer in the pick
cycle and the next, and writes the read-return line one cycle later. A DRAM
write reads the write buffer in the same cycles. A DRAM read writes its first
beat into the read-return line ``READ_DELAY`` cycles after the pick (3 in the
model). An atomic that reads DRAM reads its operand in cycle 1. An atomic that
forwards reads the source beat in cycle 0 and its operand in cycle 1. Writes
reach DRAM contents at their write-buffer read, and DRAM reads sample the
contents at the pick. The data-bus spacing keeps this in command order.

The scheduler is free. In every cycle it may pick any entry that the rules
allow, or none. Bank timing, row hits, refresh and the oldest-first order
therefore appear only as choices, and every scheduler that keeps the rules is
covered.

Sizes
~~~~~

===================== ===== ==============================================
Item                  Model Note
===================== ===== ==============================================
window entries        3
lines                 2     one per bank, so two banks
beats per line        2     enough for a write that covers a read partly
write-buffer lines    3     the atomic deadlock below needs three
read-return lines     2
requests in one run   4     any mix of read, write and atomic shapes
===================== ===== ==============================================

Every behaviour with two write-buffer lines is also a behaviour with three,
because intake may wait in any cycle.

Checks
~~~~~~

============ ===============================================================
Kind         Check
============ ===============================================================
ownership    a write-buffer read finds its line allocated to the request it
             reads for; a read-return write and the response find the line
             owned by their entry; neither port is booked twice in a cycle
data         every response returns, for each beat, the value of the youngest
             older write or atomic in arrival order; DRAM ends with the last
             write to each beat
order        a write reaches DRAM only after every older request to its line
             is gone; a DRAM read only after every older write or atomic; a
             forward reads the youngest older write
dependency   ``dep_valid`` always names a live entry that is not gone
deadlock     after the last request completes the model starts again, so a
             state whose only successor is itself holds a request that never
             completes
============ ===============================================================

Rules the model settled
~~~~~~~~~~~~~~~~~~~~~~~

- On insert, ``dep`` is the youngest older entry to the line that is not
  gone. An entry that is still in the window but gone is skipped.
- The insert's dependency search sees the pick of the same cycle. The picked
  entry counts as gone.
- An entry is gone at its pick edge, and the pick broadcasts it. Entries with
  ``dep`` on it clear ``dep_valid``, except when it is a read that forwards.
  Then they take the read's own ``dep``.
- A write-buffer line is freed at the edge of its last read (the last beat of
  the DRAM write, or the atomic's operand read).
- DRAM read beats are written into the read-return line at a fixed offset from
  the pick, and the scheduler books the read-return write port for them at the
  pick, as it does for forwards.
- An atomic forwards only from a write whose own ``dep`` is gone. It reserves
  a read-return line at its read pick, and the old value is written there for
  the response. It picks its write only once its ``dep`` is gone.
- The RTL never forwards to an atomic. An atomic waits until its ``dep`` is
  gone and reads DRAM. The model's rule is the wider one, because its free
  scheduler may always pick that DRAM read instead of a forward. Every
  schedule of the RTL is therefore one of the model's, and the model covers
  the RTL's choices.
- A forward needs no bank and no data-bus cycle.
- A write completes at its DRAM write pick.

Counterexamples
~~~~~~~~~~~~~~~

Requests are written as kind, line and beats (``W line0 beat0`` is a 16-byte
write to beat 0 of line 0). Entries are numbered from 0 in the order they
were allocated.

``INSERT_SKIPS_GONE`` (rule as first written: youngest older entry still in
the window). W line0 beat0 arrives in cycle 1 and R1 line0 beat0 in cycle 2.
In cycle 3 R1 forwards from W while R2 line0 beat0 arrives. R2 takes R1 as
``dep``, finds it gone, and is picked as a DRAM read in cycle 4, ahead of
W's write. It returns stale data. With a write in place of R2, that write
reaches DRAM before W and DRAM ends with W's data. The same happens for any
arrival while W still waits. Test: vault bench ``forward``, sequence W, R1,
R2 and W, R1, W2 with W held behind an older request to its bank.

``INSERT_SEES_PICK`` (dependency taken from the registered window). R1
line0 beat0 arrives in cycle 1. In cycle 2 R1 is picked as a DRAM read while
R2 line0 beat0 is inserted with ``dep`` on R1. The broadcast misses R2, so R2
waits for a request that is already gone, and later on whatever request
reuses R1's entry. Test: vault bench ``forward`` and ``random``, with inserts
placed in the cycle of a pick to the same line.

``RESERVE_DRAM_RETURN`` (read path writes beats whenever they arrive). R1
line0 beats 0 and 1 arrive in cycle 1 and are picked as a DRAM read in cycle
2. W line0 beat0 arrives in cycle 2 and R2 line0 beat0 in cycle 3. R2
forwards from W in cycle 4. Its read-return write falls in the cycle of R1's
second beat, so two writes reach the read-return macro in one cycle. Test:
vault bench ``forward``, a 64-byte read followed by a forwarded read, with
the gap between the picks swept over every cycle up to the read latency plus
four.

``ATOMIC_FORWARD_WAITS`` (an atomic forwards from any covering write). A0
line0 beat0, W line0 beats 0 and 1, and A1 line0 beat1 arrive in that order,
so W waits for A0 and A1 for W. A1 forwards from W and takes the atomic unit.
A1's write then waits for W, W waits for A0, and A0 waits for the atomic unit.
An oldest-first scheduler does this whenever A0's bank is closed, because a
forward needs no bank. The trace first completes an unrelated read, which only
moves the entries round. The deadlock needs three write-buffer lines, one for
each request. Test: vault bench ``atomic``, A0, W, A1 to one line with A0's
row closed.

Broken on purpose
~~~~~~~~~~~~~~~~~

``HAND_OVER_DEP`` false (a forward clears its dependents' ``dep`` instead of
handing it over). W line0 beat0, R1 line0 beat0 and R2 line0 beat0 arrive in
cycles 1 to 3. R1 forwards in cycle 4. R2 is picked as a DRAM read in cycle 5
and passes W. The model reports "read passes an older write to its line".
Test: vault bench ``forward``, W, R1, R2 to one line.

``FREE_AFTER_LAST_READ`` false (the write-buffer line is freed at the DRAM
write pick). A two-beat write W line0 is picked in cycle 4 and its line is
freed at once. Its second beat is read in cycle 5, when intake may already
have given the line to a new write. The model reports "write-buffer line read
after it was freed". Test: vault bench ``forward``, a write stream with
forwarded reads interleaved and the write buffer kept full, so that lines are
reused at the fastest rate.

Left out
~~~~~~~~

- Bank timing counters, row state and refresh (covered only as the choice to
  pick nothing), and the ``AGE_LIMIT`` starvation rule. The deadlock check
  shows that some schedule completes every request, not that every fair one
  does.
- SEC-DED errors, so an atomic never aborts. Malformed requests, which never
  enter the window.
- Runs of more than four requests, and lines of four beats.
- The ck_core and ck_dram phases. Every crossing (release, write-buffer free,
  insert) is taken with the shortest legal delay, and intake writes a new
  write-buffer line before the reads of the same cycle. Longer delays are
  covered because intake and the response may wait.
- The order of the completion queue. The response may take any completed
  entry.

Link message model
------------------

The model follows messages between the link partner and the quadrant, one step
at a time and in any interleaving. The partner sends request packets of one or
two FLITs while it holds credits, and returns credits for its receive buffer.
The quadrant holds FLITs in the ingress path, counts freed places on their way
to ck_link, returns credits, switches whole packets to the vaults, and sends
responses while it holds credits. The core reset, the link reset and a
partner restart (``link_tx_ready`` low) can come at any step, up to three
times in a run, after which the run may go on without resets. Every message
that a state does not expect is an error.

Sizes
~~~~~

====================== ===== ====================================================
Item                   Model Note
====================== ===== ====================================================
ingress places         3     a two-FLIT packet and a one-FLIT packet
partner receive places 2
tags                   3
requests in the vaults 3     one pool for all vaults, completing in any order
resets and restarts    3     per run
====================== ===== ====================================================

Checks
~~~~~~

- A FLIT arrives only with a free place and a credit handed out.
- While the link is up, the partner holds exactly the credits that the
  receiver believes it handed out, and credits never exceed the free places.
- The switch finds a header at the head of the ingress buffer and the data
  FLIT of the same packet behind it.
- A response arrives only for an outstanding tag, with a free place, and never
  for a request taken before a restart. No two live requests share a tag.
- From every state, without further resets, the link can return to idle with
  every credit back and every tag answered (rumur liveness).

Rules the model settled
~~~~~~~~~~~~~~~~~~~~~~~

- A restart (either ready low, including every reset) ends every outstanding
  request. The partner may reuse every tag once both readies are high again.
  Write data of an ended request may or may not have reached DRAM.
- The quadrant sends no response for a request that it took before the
  restart. It keeps ``link_rx_ready`` low until every such request has left
  the vaults, and drops their responses at the egress arbiter. It counts the
  requests of each vault (sent less answered), and only the core reset clears
  those counts.
- A restart flushes the ingress path (link FIFO and ingress buffer), as a
  reset does. The flushed places are freed through the credit counters, so a
  packet cut by the restart is dropped whole.
- At a restart the receiver clears its count of credits handed out. It then
  returns one credit for each place that is neither held, nor on its way to
  ck_link, nor handed out.
- Both ends see the two ready levels in the same ck_link cycle, so a credit
  pulse is counted by both or dropped by both.

Counterexamples
~~~~~~~~~~~~~~~

``DRAIN_BEFORE_READY`` false (responses of older requests are sent after the
restart). A two-FLIT write with tag 0 reaches a vault and completes. The link
reset is asserted and released. The partner returns a credit, and the egress
sends tag 0's response after the restart, so a partner that reused tag 0
takes it as the answer to its new request. Test: top bench ``reset_link``
with requests in the vaults at the reset, then new requests with the same
tags. The bench checks that no response of an older request appears.

``PARTNER_ENDS_REQUESTS`` false (the partner keeps its tags over a restart).
A read with tag 2 waits in the ingress buffer when the core reset is
asserted. The reset empties the buffer, tag 2 is never answered, and the
liveness check fails. A flush at a partner restart, or a core reset with
requests in the vaults, does the same. Test: top bench
``reset_core`` and ``restart``. The bench ends every outstanding tag at the
restart and checks the credit count afterwards.

``FLUSH_ON_RESTART`` false (held FLITs stay over a restart without reset). The
partner sends the header of a two-FLIT write and restarts. After the restart
it sends a one-FLIT read. The switch finds that header where the write's data
FLIT belongs. Test: top bench ``restart``, with the restart placed between
the header and the data of a write.

``FORGET_HANDED_CREDITS`` false (the receiver keeps counting credits handed
out before the restart). The receiver hands out a credit, and the partner
restarts and drops it. After the restart the receiver still counts it, so
that place is never advertised again. The model
reports "partner holds no more credits than the receiver handed out". Test:
top bench ``restart`` and ``reset_both``, with a credit scoreboard that
expects all 1,024 credits back once the link is idle.

Left out
~~~~~~~~

- Two FLITs per ck_link cycle, the link FIFO depth and Gray-code timing. The
  crossing is a count of freed places that ck_link sees one at a time.
- The switch's per-vault queues and the egress buffer's reservation. All
  vaults share one pool and complete in any order.
- Reset lengths and the reset pipeline. A reset takes effect at once on every
  part it holds.
- Malformed packets, and a ready change shorter than one ck_link cycle.
