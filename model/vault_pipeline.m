-- SIZES
const
  ENTRY_COUNT: 3;                 -- window entries
  WLINE_COUNT: 3;                 -- write-buffer lines
  RLINE_COUNT: 2;                 -- read-return lines
  LINE_COUNT: 2;                  -- 64-byte lines, one per bank
  REQUEST_COUNT: 4;               -- requests in one run
  READ_DELAY: 3;                  -- DRAM read pick to first read-return write
  RETURN_SLOTS: 5;                -- READ_DELAY plus two beats
  BUFFER_SLOTS: 2;

-- RULE SWITCHES
-- Each switch is true for the rule as built. Each false switch gives a
-- variant that must fail, which make model-broken checks.
const
  INSERT_SKIPS_GONE: true;        -- insert takes the youngest older entry that is not gone
  INSERT_SEES_PICK: true;         -- insert sees the pick of the same cycle
  HAND_OVER_DEP: true;            -- a forwarded read hands its dependency to its dependents
  FREE_AFTER_LAST_READ: true;     -- write-buffer line freed after its last read, not at the pick
  RESERVE_DRAM_RETURN: true;      -- DRAM read beats book the read-return write port at the pick
  ATOMIC_FORWARD_WAITS: true;     -- an atomic forwards only from a write with no dependency

type
  entry_t: 0..ENTRY_COUNT-1;
  wline_t: 0..WLINE_COUNT-1;
  rline_t: 0..RLINE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  beat_t: 0..1;
  mask_t: 1..3;                   -- bit 0 beat 0, bit 1 beat 1
  seq_t: 1..REQUEST_COUNT;
  count_t: 1..REQUEST_COUNT+1;
  value_t: 0..REQUEST_COUNT;      -- 0 is the initial memory, k the data of request k
  rslot_t: 0..RETURN_SLOTS-1;
  wslot_t: 0..BUFFER_SLOTS-1;
  arrival_t: 0..16;               -- 0 none, then the request shapes
  choice_t: 0..ENTRY_COUNT;       -- ENTRY_COUNT is no pick

  kind_t: enum { READ, WRITE, ATOMIC };
  stage_t: enum { WAITING, READING, HELD, DONE };
  pick_t: enum { NO_PICK, DRAM_READ, DRAM_WRITE, FORWARD, ATOMIC_READ, ATOMIC_FORWARD, ATOMIC_WRITE };
  use_t: enum { TO_DRAM, TO_RETURN, TO_ATOMIC };

  entry_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    mask: mask_t;
    seq: seq_t;
    dep: entry_t;
    dep_valid: boolean;
    gone: boolean;
    stage: stage_t;
    wline: wline_t;
    rline: rline_t;
    expect: array [beat_t] of value_t;
  end;

  window_t: array [entry_t] of entry_r;

  -- one write-buffer read, at the edge ending its cycle
  wslot_r: record
    valid: boolean;
    use: use_t;
    wline: wline_t;
    beat: beat_t;
    owner: seq_t;
    line: line_t;
    last: boolean;
  end;

  -- one read-return write, at the edge ending its cycle
  rslot_r: record
    valid: boolean;
    dram: boolean;
    entry: entry_t;
    rline: rline_t;
    beat: beat_t;
    owner: seq_t;
    value: value_t;
    last: boolean;
  end;

var
  window: window_t;
  next_seq: count_t;

  wline_busy: array [wline_t] of boolean;
  wline_owner: array [wline_t] of seq_t;
  wbuffer: array [wline_t] of array [beat_t] of value_t;
  wslots: array [wslot_t] of wslot_r;

  rline_busy: array [rline_t] of boolean;
  rline_owner: array [rline_t] of seq_t;
  rbuffer: array [rline_t] of array [beat_t] of value_t;
  rslots: array [rslot_t] of rslot_r;

  bus_busy: 0..1;

  atomic_busy: boolean;
  atomic_entry: entry_t;
  atomic_operand: boolean;
  atomic_old: boolean;

  dram: array [line_t] of array [beat_t] of value_t;
  shadow: array [line_t] of array [beat_t] of value_t;

-- BEATS AND MASKS
function has_beat(mask: mask_t; beat: beat_t): boolean;
begin
  if beat = 0 then
    return mask != 2;
  else
    return mask != 1;
  endif;
end;

function beat_count(mask: mask_t): 1..2;
begin
  if mask = 3 then return 2; else return 1; endif;
end;

function first_beat(mask: mask_t): beat_t;
begin
  if mask = 2 then return 1; else return 0; endif;
end;

function covers(outer: mask_t; inner: mask_t): boolean;
begin
  return forall b: beat_t do has_beat(inner, b) -> has_beat(outer, b) endforall;
end;

-- TABLE QUERIES
function free_rline_exists(): boolean;
begin
  return exists r: rline_t do !rline_busy[r] endexists;
end;

function free_rline(): rline_t;
begin
  for r: rline_t do
    if !rline_busy[r] then return r; endif;
  endfor;
  error "no free read-return line";
end;

-- A booked slot is seen by every user unless the DRAM return goes unbooked.
function rslot_open(slot: rslot_t; from_dram: boolean): boolean;
begin
  if !rslots[slot].valid then return true; endif;
  if RESERVE_DRAM_RETURN then return false; endif;
  return rslots[slot].dram != from_dram;
end;

function return_slots_open(first: rslot_t; count: 1..2; from_dram: boolean): boolean;
begin
  if !rslot_open(first, from_dram) then return false; endif;
  if count = 2 then return rslot_open(first + 1, from_dram); endif;
  return true;
end;

function buffer_slots_open(first: wslot_t; count: 1..2): boolean;
begin
  if wslots[first].valid then return false; endif;
  if count = 2 then return !wslots[first + 1].valid; endif;
  return true;
end;

function blocked_by_dep(e: entry_t): boolean;
begin
  return window[e].dep_valid;
end;

-- Forward source for entry e: its dependency, a live write covering its beats.
function may_forward(e: entry_t): boolean;
var d: entry_t;
begin
  if !window[e].dep_valid then return false; endif;
  d := window[e].dep;
  if window[d].kind != WRITE then return false; endif;
  return covers(window[d].mask, window[e].mask);
end;

function pick_kind(e: entry_t): pick_t;
var n: 1..2;
begin
  if !window[e].valid then return NO_PICK; endif;
  n := beat_count(window[e].mask);

  switch window[e].kind
  case READ:
    if window[e].stage != WAITING then return NO_PICK; endif;
    if !free_rline_exists() then return NO_PICK; endif;
    if !blocked_by_dep(e) then
      if bus_busy = 0 & return_slots_open(READ_DELAY, n, true) then return DRAM_READ; endif;
    elsif may_forward(e) then
      if buffer_slots_open(0, n) & return_slots_open(1, n, false) then return FORWARD; endif;
    endif;

  case WRITE:
    if window[e].stage != WAITING then return NO_PICK; endif;
    if !blocked_by_dep(e) & bus_busy = 0 & buffer_slots_open(0, n) then return DRAM_WRITE; endif;

  case ATOMIC:
    if window[e].stage = HELD then
      if !blocked_by_dep(e) & bus_busy = 0 then return ATOMIC_WRITE; endif;
      return NO_PICK;
    endif;
    if window[e].stage != WAITING | atomic_busy | !free_rline_exists() then return NO_PICK; endif;
    if !blocked_by_dep(e) then
      if bus_busy = 0 & return_slots_open(READ_DELAY, 1, true) & !wslots[1].valid then
        return ATOMIC_READ;
      endif;
    elsif may_forward(e) then
      if ATOMIC_FORWARD_WAITS & window[window[e].dep].dep_valid then return NO_PICK; endif;
      if buffer_slots_open(0, 2) & return_slots_open(1, 1, false) then return ATOMIC_FORWARD; endif;
    endif;
  endswitch;
  return NO_PICK;
end;

-- ORDER CHECKS
-- A write reaching memory has every older request to its line behind it.
procedure check_write_order(e: entry_t);
begin
  for o: entry_t do
    if o != e & window[o].valid & window[o].line = window[e].line & window[o].seq < window[e].seq then
      assert window[o].gone "write passes an older request to its line";
    endif;
  endfor;
end;

-- A read of memory has every older write or atomic to its line behind it.
procedure check_read_order(e: entry_t);
begin
  for o: entry_t do
    if o != e & window[o].valid & window[o].line = window[e].line & window[o].seq < window[e].seq
       & window[o].kind != READ then
      assert window[o].gone "read passes an older write to its line";
    endif;
  endfor;
end;

-- A forward reads the youngest older write or atomic to its line.
procedure check_forward_source(e: entry_t; source: entry_t);
begin
  assert !window[source].gone "forward from a gone write";
  for o: entry_t do
    if window[o].valid & window[o].line = window[e].line & window[o].kind != READ
       & window[o].seq > window[source].seq & window[o].seq < window[e].seq then
      error "forward skips a younger write to its line";
    endif;
  endfor;
end;

-- DEPENDENCY BROADCAST
procedure mark_gone(e: entry_t; by_forward: boolean);
begin
  window[e].gone := true;
  for o: entry_t do
    if window[o].valid & window[o].dep_valid & window[o].dep = e then
      if by_forward & HAND_OVER_DEP then
        window[o].dep := window[e].dep;
      else
        window[o].dep_valid := false;
        undefine window[o].dep;
      endif;
    endif;
  endfor;
end;

-- SLOT BOOKING
procedure book_buffer(slot: wslot_t; use: use_t; wline: wline_t; beat: beat_t; owner: seq_t;
                      line: line_t; last: boolean);
begin
  assert !wslots[slot].valid "write-buffer read port booked twice";
  wslots[slot].valid := true;
  wslots[slot].use := use;
  wslots[slot].wline := wline;
  wslots[slot].beat := beat;
  wslots[slot].owner := owner;
  wslots[slot].line := line;
  wslots[slot].last := last;
end;

procedure book_return(slot: rslot_t; from_dram: boolean; e: entry_t; rline: rline_t; beat: beat_t;
                      last: boolean);
begin
  assert !rslots[slot].valid "read-return write port taken twice in one cycle";
  rslots[slot].valid := true;
  rslots[slot].dram := from_dram;
  rslots[slot].entry := e;
  rslots[slot].rline := rline;
  rslots[slot].beat := beat;
  rslots[slot].owner := window[e].seq;
  rslots[slot].last := last;
  if from_dram then
    rslots[slot].value := dram[window[e].line][beat];
  endif;
end;

procedure reserve_rline(e: entry_t);
var r: rline_t;
begin
  r := free_rline();
  assert !rline_busy[r] "read-return line with two owners";
  rline_busy[r] := true;
  rline_owner[r] := window[e].seq;
  window[e].rline := r;
end;

-- PICK
procedure do_pick(e: entry_t; kind: pick_t);
var n: 1..2;
    b: beat_t;
    d: entry_t;
begin
  n := beat_count(window[e].mask);
  b := first_beat(window[e].mask);

  switch kind
  case DRAM_READ:
    check_read_order(e);
    reserve_rline(e);
    for k := 0 to n - 1 do
      book_return(READ_DELAY + k, true, e, window[e].rline, b + k, k = n - 1);
    endfor;
    bus_busy := n - 1;
    window[e].stage := READING;
    mark_gone(e, false);

  case FORWARD:
    d := window[e].dep;
    check_forward_source(e, d);
    reserve_rline(e);
    for k := 0 to n - 1 do
      book_buffer(k, TO_RETURN, window[d].wline, b + k, window[d].seq, window[e].line, false);
      book_return(1 + k, false, e, window[e].rline, b + k, k = n - 1);
    endfor;
    window[e].stage := READING;
    mark_gone(e, true);

  case DRAM_WRITE:
    check_write_order(e);
    for k := 0 to n - 1 do
      book_buffer(k, TO_DRAM, window[e].wline, b + k, window[e].seq, window[e].line,
                  (FREE_AFTER_LAST_READ & k = n - 1) | (!FREE_AFTER_LAST_READ & k = 0));
    endfor;
    bus_busy := n - 1;
    window[e].stage := DONE;
    mark_gone(e, false);

  case ATOMIC_READ:
    check_read_order(e);
    reserve_rline(e);
    book_return(READ_DELAY, true, e, window[e].rline, b, true);
    book_buffer(1, TO_ATOMIC, window[e].wline, b, window[e].seq, window[e].line, true);
    atomic_busy := true;
    atomic_entry := e;
    atomic_operand := false;
    atomic_old := false;
    window[e].stage := READING;

  case ATOMIC_FORWARD:
    d := window[e].dep;
    check_forward_source(e, d);
    reserve_rline(e);
    book_buffer(0, TO_RETURN, window[d].wline, b, window[d].seq, window[e].line, false);
    book_return(1, false, e, window[e].rline, b, true);
    book_buffer(1, TO_ATOMIC, window[e].wline, b, window[e].seq, window[e].line, true);
    atomic_busy := true;
    atomic_entry := e;
    atomic_operand := false;
    atomic_old := false;
    window[e].stage := READING;

  case ATOMIC_WRITE:
    check_write_order(e);
    assert atomic_busy & atomic_entry = e "atomic write without its result";
    dram[window[e].line][b] := window[e].seq;
    atomic_busy := false;
    undefine atomic_entry;
    undefine atomic_operand;
    undefine atomic_old;
    window[e].stage := DONE;
    mark_gone(e, false);
  endswitch;
end;

-- INTAKE
function arrival_kind(a: arrival_t): kind_t;
begin
  if a <= 6 then return READ; elsif a <= 12 then return WRITE; else return ATOMIC; endif;
end;

function arrival_line(a: arrival_t): line_t;
begin
  if a <= 12 then return (a - 1) % 6 / 3; else return (a - 13) / 2; endif;
end;

function arrival_mask(a: arrival_t): mask_t;
begin
  if a <= 12 then return (a - 1) % 3 + 1; else return (a - 13) % 2 + 1; endif;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !window[e].valid endexists;
end;

function free_wline_exists(): boolean;
begin
  return exists w: wline_t do !wline_busy[w] endexists;
end;

function lowest_free_entry(): entry_t;
begin
  for e: entry_t do
    if !window[e].valid then return e; endif;
  endfor;
  error "window full";
end;

function lowest_free_wline(): wline_t;
begin
  for w: wline_t do
    if !wline_busy[w] then return w; endif;
  endfor;
  error "no free write-buffer line";
end;

function may_accept(a: arrival_t): boolean;
begin
  if a = 0 then return true; endif;
  if next_seq > REQUEST_COUNT | !free_entry_exists() then return false; endif;
  return arrival_kind(a) = READ | free_wline_exists();
end;

-- Youngest older entry to the line, as the insert logic sees the window.
function dependency(view: window_t; line: line_t; var found: boolean): entry_t;
var best: entry_t;
begin
  found := false;
  best := 0;
  for o: entry_t do
    if view[o].valid & view[o].line = line & (!INSERT_SKIPS_GONE | !view[o].gone) then
      if !found then
        best := o;
        found := true;
      elsif view[o].seq > view[best].seq then
        best := o;
      endif;
    endif;
  endfor;
  return best;
end;

procedure insert(a: arrival_t; view: window_t);
var e: entry_t;
    w: wline_t;
    found: boolean;
    d: entry_t;
begin
  d := dependency(view, arrival_line(a), found);
  e := lowest_free_entry();

  window[e].valid := true;
  window[e].kind := arrival_kind(a);
  window[e].line := arrival_line(a);
  window[e].mask := arrival_mask(a);
  window[e].seq := next_seq;
  window[e].stage := WAITING;
  window[e].gone := false;
  next_seq := next_seq + 1;

  if found & !view[d].gone then
    window[e].dep := d;
    window[e].dep_valid := true;
  else
    window[e].dep_valid := false;
  endif;

  -- write data before the window entry
  if window[e].kind != READ then
    w := lowest_free_wline();
    wline_busy[w] := true;
    wline_owner[w] := window[e].seq;
    for b: beat_t do
      if has_beat(window[e].mask, b) then
        wbuffer[w][b] := window[e].seq;
      else
        undefine wbuffer[w][b];
      endif;
    endfor;
    window[e].wline := w;
  endif;

  -- expected data in arrival order
  for b: beat_t do
    if has_beat(window[e].mask, b) then
      if window[e].kind != WRITE then
        window[e].expect[b] := shadow[window[e].line][b];
      endif;
      if window[e].kind != READ then
        shadow[window[e].line][b] := window[e].seq;
      endif;
    endif;
  endfor;
end;

-- WRITE-BUFFER READ PORT
procedure run_buffer_slot();
var w: wline_t;
    b: beat_t;
begin
  if !wslots[0].valid then return; endif;
  w := wslots[0].wline;
  b := wslots[0].beat;
  assert wline_busy[w] "write-buffer line read after it was freed";
  assert wline_owner[w] = wslots[0].owner "write-buffer line read by a later owner";

  switch wslots[0].use
  case TO_DRAM:
    dram[wslots[0].line][b] := wbuffer[w][b];
  case TO_RETURN:
    assert rslots[1].valid & !rslots[1].dram "forward beat without its return slot";
    rslots[1].value := wbuffer[w][b];
  case TO_ATOMIC:
    atomic_operand := true;
  endswitch;

  if wslots[0].last then
    wline_busy[w] := false;
    undefine wline_owner[w];
    undefine wbuffer[w];
  endif;
end;

-- READ-RETURN WRITE PORT
procedure run_return_slot();
var r: rline_t;
    e: entry_t;
begin
  if !rslots[0].valid then return; endif;
  r := rslots[0].rline;
  e := rslots[0].entry;
  assert rline_busy[r] & rline_owner[r] = rslots[0].owner "read-return line written for a former owner";
  assert window[e].valid & window[e].seq = rslots[0].owner "read-return beat for a released entry";
  rbuffer[r][rslots[0].beat] := rslots[0].value;

  if rslots[0].last then
    if window[e].kind = READ then
      window[e].stage := DONE;
    else
      atomic_old := true;
    endif;
  endif;
end;

-- RESPONSE
procedure respond(e: entry_t);
var r: rline_t;
begin
  if window[e].kind != WRITE then
    r := window[e].rline;
    assert rline_busy[r] & rline_owner[r] = window[e].seq "response reads a line it does not own";
    for b: beat_t do
      if has_beat(window[e].mask, b) then
        assert rbuffer[r][b] = window[e].expect[b] "response data is not the youngest older write";
      endif;
    endfor;
    rline_busy[r] := false;
    undefine rline_owner[r];
    undefine rbuffer[r];
  endif;
  undefine window[e];
  window[e].valid := false;
end;

procedure shift_slots();
begin
  for s: wslot_t do
    if s < BUFFER_SLOTS - 1 then
      wslots[s] := wslots[s + 1];
    else
      undefine wslots[s];
      wslots[s].valid := false;
    endif;
  endfor;
  for s: rslot_t do
    if s < RETURN_SLOTS - 1 then
      rslots[s] := rslots[s + 1];
    else
      undefine rslots[s];
      rslots[s].valid := false;
    endif;
  endfor;
end;

-- RESET
procedure reset_all();
begin
  for e: entry_t do
    undefine window[e];
    window[e].valid := false;
  endfor;
  next_seq := 1;
  for w: wline_t do
    wline_busy[w] := false;
    undefine wline_owner[w];
    undefine wbuffer[w];
  endfor;
  for s: wslot_t do
    undefine wslots[s];
    wslots[s].valid := false;
  endfor;
  for r: rline_t do
    rline_busy[r] := false;
    undefine rline_owner[r];
    undefine rbuffer[r];
  endfor;
  for s: rslot_t do
    undefine rslots[s];
    rslots[s].valid := false;
  endfor;
  bus_busy := 0;
  atomic_busy := false;
  undefine atomic_entry;
  undefine atomic_operand;
  undefine atomic_old;
  for l: line_t do
    for b: beat_t do
      dram[l][b] := 0;
      shadow[l][b] := 0;
    endfor;
  endfor;
end;

startstate "reset"
begin
  reset_all();
end;

function all_done(): boolean;
begin
  return next_seq = REQUEST_COUNT + 1
       & (forall e: entry_t do !window[e].valid endforall)
       & (forall s: wslot_t do !wslots[s].valid endforall)
       & (forall s: rslot_t do !rslots[s].valid endforall);
end;

-- ONE CK_DRAM CYCLE
-- The scheduler picks one command or none, and a request may arrive. Bank
-- timing, row hits and refresh appear only as the freedom to pick any ready
-- entry or none.
ruleset a: arrival_t; p: choice_t do
  rule "cycle"
    may_accept(a)
    & (p = ENTRY_COUNT | pick_kind(p) != NO_PICK)
  ==>
  var before: window_t;
      kind: pick_t;
  begin
    before := window;
    if bus_busy > 0 then bus_busy := bus_busy - 1; endif;

    if p != ENTRY_COUNT then
      kind := pick_kind(p);
      do_pick(p, kind);
    endif;

    if a != 0 then
      if INSERT_SEES_PICK then
        insert(a, window);
      else
        insert(a, before);
      endif;
    endif;

    run_buffer_slot();
    run_return_slot();
    if atomic_busy then
      if window[atomic_entry].stage = READING & atomic_operand & atomic_old then
        window[atomic_entry].stage := HELD;
      endif;
    endif;

    shift_slots();
  end;
end;

-- The response unit runs on ck_core and releases a completed entry between
-- two ck_dram edges, so its release is seen by the next cycle.
ruleset q: entry_t do
  rule "respond"
    window[q].valid & window[q].stage = DONE
  ==>
  begin
    respond(q);
  end;
end;

-- A finished run starts again, so a state that can only stay where it is
-- holds a request that never completes.
rule "run complete"
  all_done()
==>
begin
  reset_all();
end;

-- PROPERTIES
invariant "dependency names a live entry"
  forall e: entry_t do
    (window[e].valid & window[e].dep_valid)
      -> (window[window[e].dep].valid & !window[window[e].dep].gone)
  endforall;

invariant "memory ends with the last write to each byte"
  all_done() -> (forall l: line_t do forall b: beat_t do dram[l][b] = shadow[l][b] endforall endforall);

invariant "tables empty at the end"
  all_done() -> ((forall w: wline_t do !wline_busy[w] endforall)
               & (forall r: rline_t do !rline_busy[r] endforall)
               & !atomic_busy);

