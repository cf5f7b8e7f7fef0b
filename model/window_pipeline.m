-- Window pipeline, cycle by cycle

const
  FAULT: 0;
  RESETS: 0;
  SECOND_LANE: true;
  SECOND_LANE_BURSTS: 1;
  SILENT_AFTER_RESET: false;
  LANES: 2;
  ENTRIES: 3;
  WB_DEPTH: 2;
  BURST: 2;
  TICKS: 8;
  WINDOWS: 4;
  HIGHS: 2;
  SEQS: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..1;
  index_t: 0..ENTRIES-1;
  pointer_t: 0..ENTRIES;
  slot_t: 0..WB_DEPTH-1;
  time_t: 0..TICKS-1;
  window_t: 0..WINDOWS-1;
  high_t: 0..HIGHS-1;
  seq_t: 0..SEQS-1;
  kind_t: enum { K_EVENT, K_GOOD, K_BAD };
  input_t: enum { IN_NONE, IN_START_GOOD, IN_START_BAD, IN_EVENT_NOW,
                  IN_EVENT_EARLIER, IN_END };

  -- aligner and write buffer entry
  entry_t: record
    kind: kind_t;
    time: time_t;
    seq: seq_t;
    window: window_t;
    marker: boolean;
    close_through: window_t;
  end;

  -- bank entry
  word_t: record
    high_word: boolean;
    high: high_t;
    seq: seq_t;
  end;

  bank_state_t: record
    words: array [index_t] of word_t;
    write: pointer_t;
    committed: pointer_t;
    read: pointer_t;
    high_valid: boolean;
    high: high_t;
    committed_high_valid: boolean;
    committed_high: high_t;
  end;

  lane_state_t: record
    active: boolean;
    left: 0..BURST;
    sent: boolean;
    ticked: boolean;
    gap: boolean;
    good: boolean;
    aligner_valid: boolean;
    aligner: entry_t;
    buffer: array [slot_t] of entry_t;
    used: 0..WB_DEPTH;
    oldest_open: window_t;
    bank: array [bank_t] of bank_state_t;
    flushing: boolean;
    resets: 0..RESETS;
    next_seq: seq_t;
    committed_seq: seq_t;
    expect_seq: seq_t;
    skip_pending: boolean;
    skip_after: 0..2*ENTRIES;
    skip_to: seq_t;
    merge_high_valid: boolean;
    merge_high: high_t;
  end;

var
  now: time_t;
  bank_window: array [bank_t] of window_t;
  closed_before: window_t;
  merge_window: window_t;
  merging: boolean;
  lane: array [lane_t] of lane_state_t;
  port_a: array [lane_t] of array [bank_t] of boolean;
  port_b: array [lane_t] of array [bank_t] of boolean;
  second_lane_bursts: 0..SECOND_LANE_BURSTS;

-- window arithmetic

function window_of(t: time_t): window_t;
begin
  return (t / 2) % WINDOWS;
end;

function high_of(t: time_t): high_t;
begin
  return (t / 4) % HIGHS;
end;

-- upper bits of a 2-bit offset, one epoch earlier when it is ahead of now
function extend(offset: 0..3): high_t;
begin
  if offset > now % 4 then
    return (high_of(now) + HIGHS - 1) % HIGHS;
  end;
  return high_of(now);
end;

-- distance from a to b, taken in the range -1 .. 2
function ahead(a: window_t; b: window_t): -1..2;
var d: 0..WINDOWS-1;
begin
  d := (b + WINDOWS - a) % WINDOWS;
  if d > 2 then
    return d - WINDOWS;
  end;
  return d;
end;

function newer(a: window_t; b: window_t): window_t;
begin
  if ahead(a, b) > 0 then
    return b;
  end;
  return a;
end;

-- a window is closed for a lane once its marker has left the write buffer
function lane_closed(l: lane_t; w: window_t): boolean;
begin
  return ahead(w, lane[l].oldest_open) > 0;
end;

function bank_free(l: lane_t; b: bank_t): pointer_t;
begin
  return ENTRIES - lane[l].bank[b].write;
end;

-- Credit: the write buffer, less what is inside the event store and the
-- verdict entry, plus the bank room that every window the burst can reach is
-- sure to have. A burst can reach the lane's oldest open window up to the
-- window after the next tick, and it finds no bank room when any of these
-- still holds an undrained window.
function credit(l: lane_t): 0..BURST;
var room: -8..8;
var bank_room: -8..8;
var last: window_t;
var w: window_t;
begin
  room := WB_DEPTH - lane[l].used - 1;
  if lane[l].aligner_valid then
    room := room - 1;
  end;
  bank_room := ENTRIES;
  w := lane[l].oldest_open;
  last := newer(w, window_of((now + 1) % TICKS));
  if FAULT = 3 then
    last := w;
  end;
  while ahead(w, last) >= 0 do
    if bank_window[w % 2] != w then
      bank_room := 0;
    elsif bank_free(l, w % 2) - 2 < bank_room then
      bank_room := bank_free(l, w % 2) - 2;
    end;
    w := (w + 1) % WINDOWS;
  end;
  if bank_room > 0 then
    room := room + bank_room;
  end;
  if room < 0 then
    return 0;
  end;
  if room > BURST then
    return BURST;
  end;
  return room;
end;

-- close markers

-- An event queued for a window that closes moves on to the oldest open
-- window, where it is counted as late.
procedure close_lane(l: lane_t; w: window_t);
begin
  if !lane_closed(l, w) then
    lane[l].oldest_open := (w + 1) % WINDOWS;
    for i: slot_t do
      if i < lane[l].used & FAULT != 5 then
        if lane[l].buffer[i].kind = K_EVENT then
          lane[l].buffer[i].window := newer(lane[l].buffer[i].window, lane[l].oldest_open);
        end;
      end;
    end;
  end;
end;

procedure mark_close(l: lane_t; w: window_t);
var tail: slot_t;
begin
  if lane[l].used = 0 & lane[l].flushing & FAULT = 6 then
    -- a close during the reset is lost
  elsif lane[l].used = 0 | lane[l].flushing | FAULT = 1 then
    close_lane(l, w);
  else
    tail := lane[l].used - 1;
    lane[l].buffer[tail].marker := true;
    lane[l].buffer[tail].close_through := w;
  end;
end;

procedure close_window(w: window_t);
begin
  if ahead(closed_before, w) >= 0 then
    closed_before := (w + 1) % WINDOWS;
    for l: lane_t do
      mark_close(l, w);
    end;
  end;
end;

-- write buffer

procedure push_entry(l: lane_t; e: entry_t);
begin
  assert lane[l].used < WB_DEPTH "write buffer overflow";
  lane[l].buffer[lane[l].used] := e;
  lane[l].used := lane[l].used + 1;
end;

procedure pop_entry(l: lane_t);
var head: entry_t;
begin
  head := lane[l].buffer[0];
  for i: slot_t do
    if i < WB_DEPTH - 1 then
      lane[l].buffer[i] := lane[l].buffer[i + 1];
    end;
  end;
  lane[l].used := lane[l].used - 1;
  undefine lane[l].buffer[WB_DEPTH - 1];
  if head.marker then
    close_lane(l, head.close_through);
  end;
end;

procedure bank_write(l: lane_t; b: bank_t; w: word_t);
var p: pointer_t;
begin
  p := lane[l].bank[b].write;
  assert p < ENTRIES "bank written past its end";
  assert !merging | merge_window % 2 != b | merge_window != bank_window[b]
    "bank written while the merge drains it";
  lane[l].bank[b].words[p] := w;
  lane[l].bank[b].write := p + 1;
  port_a[l][b] := true;
end;

procedure roll_back(l: lane_t);
begin
  for b: bank_t do
    for i: index_t do
      if i >= lane[l].bank[b].committed then
        undefine lane[l].bank[b].words[i];
      end;
    end;
    lane[l].bank[b].write := lane[l].bank[b].committed;
    if FAULT != 2 then
      lane[l].bank[b].high_valid := lane[l].bank[b].committed_high_valid;
      if lane[l].bank[b].high_valid then
        lane[l].bank[b].high := lane[l].bank[b].committed_high;
      else
        undefine lane[l].bank[b].high;
      end;
    end;
  end;
end;

procedure commit(l: lane_t);
begin
  for b: bank_t do
    lane[l].bank[b].committed := lane[l].bank[b].write;
    lane[l].bank[b].committed_high_valid := lane[l].bank[b].high_valid;
    if lane[l].bank[b].high_valid then
      lane[l].bank[b].committed_high := lane[l].bank[b].high;
    end;
  end;
end;

-- Write the head of a write buffer. The window is chosen here, so an event
-- that finds its bank full closes that lane's bank at once and waits for the
-- next window's bank.
procedure drain_buffer(l: lane_t);
var head: entry_t;
var target: window_t;
var b: bank_t;
var need: 1..2;
var word: word_t;
begin
  head := lane[l].buffer[0];
  switch head.kind
  case K_GOOD:
    commit(l);
    lane[l].committed_seq := head.seq;
    pop_entry(l);
  case K_BAD:
    roll_back(l);
    pop_entry(l);
  case K_EVENT:
    target := newer(head.window, lane[l].oldest_open);
    if FAULT = 5 then
      target := head.window;
    end;
    assert ahead(lane[l].oldest_open, target) <= 1 "event more than one window ahead";
    b := target % 2;
    if bank_window[b] = target then
      -- Close every older window of this lane before writing a newer one,
      -- so that a later event with an older time cannot leave first.
      if FAULT != 7 & target != lane[l].oldest_open then
        close_lane(l, (target + WINDOWS - 1) % WINDOWS);
      end;
      need := 1;
      if !lane[l].bank[b].high_valid | lane[l].bank[b].high != high_of(head.time) then
        need := 2;
      end;
      if bank_free(l, b) < need then
        if FAULT = 5 then
          close_window(target);
        else
          close_lane(l, target);
        end;
      elsif need = 2 then
        undefine word;
        word.high_word := true;
        word.high := high_of(head.time);
        bank_write(l, b, word);
        lane[l].bank[b].high_valid := true;
        lane[l].bank[b].high := high_of(head.time);
      else
        undefine word;
        word.high_word := false;
        word.high := high_of(head.time);
        word.seq := head.seq;
        bank_write(l, b, word);
        pop_entry(l);
      end;
    end;
  end;
end;

-- merge

function window_ready(w: window_t): boolean;
begin
  return bank_window[w % 2] = w & ahead(w, closed_before) > 0
       & forall l: lane_t do
           lane_closed(l, w) & (FAULT = 4 |
             lane[l].bank[w % 2].write = lane[l].bank[w % 2].committed)
         end;
end;

function has_head(l: lane_t): boolean;
var b: bank_t;
begin
  b := merge_window % 2;
  return lane[l].bank[b].read < lane[l].bank[b].committed;
end;

function head_word(l: lane_t): word_t;
var b: bank_t;
begin
  b := merge_window % 2;
  return lane[l].bank[b].words[lane[l].bank[b].read];
end;

procedure merge_pop(l: lane_t);
var b: bank_t;
var w: word_t;
begin
  b := merge_window % 2;
  w := head_word(l);
  assert lane[l].bank[b].read < lane[l].bank[b].write "merge reads an unwritten entry";
  if w.high_word then
    lane[l].merge_high_valid := true;
    lane[l].merge_high := w.high;
  else
    assert lane[l].merge_high_valid "event without a time-high word";
    assert lane[l].merge_high = w.high "event with the wrong time-high word";
    assert w.seq = lane[l].expect_seq "event lost, repeated or out of order";
    lane[l].expect_seq := (lane[l].expect_seq + 1) % SEQS;
    if lane[l].skip_pending then
      lane[l].skip_after := lane[l].skip_after - 1;
      if lane[l].skip_after = 0 then
        lane[l].expect_seq := lane[l].skip_to;
        lane[l].skip_pending := false;
      end;
    end;
  end;
  lane[l].bank[b].read := lane[l].bank[b].read + 1;
  port_b[l][b] := true;
end;

-- The merge takes time-high words first and then events in lane order. Its
-- time comparison is not modelled, because no check here depends on it.
procedure merge_step();
var pick: 0..LANES;
var b: bank_t;
var candidate: word_t;
begin
  b := merge_window % 2;
  pick := LANES;
  for l: lane_t do
    if has_head(l) & pick = LANES then
      candidate := head_word(l);
      if candidate.high_word then
        pick := l;
      end;
    end;
  end;
  for l: lane_t do
    if has_head(l) & pick = LANES then
      pick := l;
    end;
  end;
  if pick != LANES then
    merge_pop(pick);
  else
    -- window drained, send the trailer and give the bank to window w + 2
    for l: lane_t do
      assert lane[l].bank[b].write = lane[l].bank[b].read "bank reused before it is drained";
      undefine lane[l].bank[b].words;
      lane[l].bank[b].write := 0;
      lane[l].bank[b].committed := 0;
      lane[l].bank[b].read := 0;
      lane[l].bank[b].high_valid := false;
      undefine lane[l].bank[b].high;
      lane[l].bank[b].committed_high_valid := false;
      undefine lane[l].bank[b].committed_high;
      lane[l].merge_high_valid := false;
      undefine lane[l].merge_high;
    end;
    bank_window[b] := (bank_window[b] + 2) % WINDOWS;
    merge_window := (merge_window + 1) % WINDOWS;
    merging := false;
  end;
end;

-- lane reset

procedure flush_lane(l: lane_t);
var unread: 0..2*ENTRIES;
begin
  for i: slot_t do
    if i < lane[l].used & lane[l].buffer[i].marker & FAULT != 6 then
      close_lane(l, lane[l].buffer[i].close_through);
    end;
  end;
  undefine lane[l].buffer;
  lane[l].used := 0;
  lane[l].aligner_valid := false;
  undefine lane[l].aligner;
  lane[l].active := false;
  lane[l].left := 0;
  lane[l].sent := false;
  lane[l].ticked := false;
  lane[l].gap := false;
  lane[l].good := false;
  roll_back(l);
  -- the merge still owes the committed events, then goes on after the reset
  unread := 0;
  for b: bank_t do
    for i: index_t do
      if i >= lane[l].bank[b].read & i < lane[l].bank[b].committed then
        if !lane[l].bank[b].words[i].high_word then
          unread := unread + 1;
        end;
      end;
    end;
  end;
  if unread = 0 then
    lane[l].expect_seq := lane[l].next_seq;
    lane[l].skip_pending := false;
    lane[l].skip_after := 0;
  else
    lane[l].skip_pending := true;
    lane[l].skip_after := unread;
    lane[l].skip_to := lane[l].next_seq;
  end;
  lane[l].committed_seq := lane[l].next_seq;
end;

startstate
begin
  now := 0;
  bank_window[0] := 0;
  bank_window[1] := 1;
  closed_before := 0;
  merge_window := 0;
  merging := false;
  for l: lane_t do
    lane[l].active := false;
    lane[l].left := 0;
    lane[l].sent := false;
    lane[l].ticked := false;
    lane[l].gap := false;
    lane[l].good := false;
    lane[l].aligner_valid := false;
    undefine lane[l].aligner;
    undefine lane[l].buffer;
    lane[l].used := 0;
    lane[l].oldest_open := 0;
    for b: bank_t do
      undefine lane[l].bank[b].words;
      lane[l].bank[b].write := 0;
      lane[l].bank[b].committed := 0;
      lane[l].bank[b].read := 0;
      lane[l].bank[b].high_valid := false;
      undefine lane[l].bank[b].high;
      lane[l].bank[b].committed_high_valid := false;
      undefine lane[l].bank[b].committed_high;
    end;
    lane[l].flushing := false;
    lane[l].resets := l = 0 ? RESETS : 0;
    lane[l].next_seq := 0;
    lane[l].committed_seq := 0;
    lane[l].expect_seq := 0;
    lane[l].skip_pending := false;
    lane[l].skip_after := 0;
    undefine lane[l].skip_to;
    lane[l].merge_high_valid := false;
    undefine lane[l].merge_high;
  end;
  for l: lane_t do
    for b: bank_t do
      port_a[l][b] := false;
      port_b[l][b] := false;
    end;
  end;
  second_lane_bursts := SECOND_LANE ? SECOND_LANE_BURSTS : 0;
end;

-- lane input in one cycle

function input_allowed(l: lane_t; i: input_t): boolean;
begin
  switch i
  case IN_NONE:
    return true;
  case IN_START_GOOD, IN_START_BAD:
    return !lane[l].active & !lane[l].flushing & credit(l) >= 1;
  case IN_EVENT_NOW, IN_EVENT_EARLIER:
    return lane[l].active & lane[l].left > 0 & !lane[l].gap;
  case IN_END:
    return lane[l].active & lane[l].sent;
  end;
end;

procedure take_input(l: lane_t; i: input_t; grant: 0..BURST);
var e: entry_t;
begin
  undefine e;
  lane[l].gap := false;
  switch i
  case IN_NONE:
  case IN_START_GOOD, IN_START_BAD:
    lane[l].active := true;
    lane[l].sent := false;
    lane[l].ticked := false;
    lane[l].left := grant;
    lane[l].good := i = IN_START_GOOD;
  case IN_EVENT_NOW, IN_EVENT_EARLIER:
    e.kind := K_EVENT;
    e.time := now;
    if i = IN_EVENT_EARLIER then
      e.time := (now + TICKS - 1) % TICKS;
    end;
    assert extend(e.time % 4) = high_of(e.time) "time extension wrong";
    e.seq := lane[l].next_seq;
    if lane[l].good then
      lane[l].next_seq := (lane[l].next_seq + 1) % SEQS;
    end;
    e.marker := false;
    lane[l].left := lane[l].left - 1;
    lane[l].sent := true;
    lane[l].gap := true;
  case IN_END:
    e.kind := lane[l].good ? K_GOOD : K_BAD;
    e.seq := lane[l].next_seq;
    e.marker := false;
    lane[l].active := false;
    lane[l].left := 0;
    lane[l].sent := false;
    lane[l].ticked := false;
    lane[l].good := false;
  end;
  if !isundefined(e.kind) then
    assert !lane[l].aligner_valid "aligner overrun";
    lane[l].aligner := e;
    lane[l].aligner_valid := true;
  end;
end;

ruleset in0: input_t; in1: input_t; tick: boolean; ready: boolean;
        reset: boolean do
  rule "cycle"
    input_allowed(0, in0) & input_allowed(1, in1)
    & in1 != IN_START_BAD & in1 != IN_EVENT_EARLIER
    & (in1 != IN_START_GOOD | second_lane_bursts > 0)
    & (!SECOND_LANE | (in0 != IN_START_BAD & in0 != IN_EVENT_EARLIER))
    & (!ready | (!merging & window_ready(merge_window)))
    & (!reset | lane[0].flushing | lane[0].resets > 0)
    & (!reset | (in0 = IN_NONE))
    & (!lane[0].flushing | in0 = IN_NONE)
    & (!SILENT_AFTER_RESET | lane[0].resets > 0 | in0 = IN_NONE)
    & (!tick | ahead(merge_window, window_of((now + 1) % TICKS)) >= 0)
    & (!tick | forall l: lane_t do !lane[l].active | !lane[l].ticked end)
  ==>
  var next: time_t;
  var grant0: 0..BURST;
  var grant1: 0..BURST;
  begin
    grant0 := credit(0);
    grant1 := credit(1);

    for l: lane_t do
      for b: bank_t do
        port_a[l][b] := false;
        port_b[l][b] := false;
      end;
    end;

    -- merge, one entry per cycle on port B
    if merging then
      merge_step();
    elsif ready & window_ready(merge_window) then
      merging := true;
    end;

    -- write buffer heads on port A
    for l: lane_t do
      if lane[l].used > 0 then
        drain_buffer(l);
      end;
    end;

    -- aligner into the write buffer
    for l: lane_t do
      if lane[l].aligner_valid then
        if lane[l].aligner.kind = K_EVENT then
          lane[l].aligner.window := newer(window_of(lane[l].aligner.time), lane[l].oldest_open);
        end;
        push_entry(l, lane[l].aligner);
        lane[l].aligner_valid := false;
        undefine lane[l].aligner;
      end;
    end;

    -- decoder into the aligner
    take_input(0, in0, grant0);
    take_input(1, in1, grant1);
    if in1 = IN_START_GOOD then
      second_lane_bursts := second_lane_bursts - 1;
    end;

    -- lane reset of lane 0
    if reset then
      if lane[0].flushing then
        lane[0].flushing := false;
      else
        lane[0].flushing := true;
        lane[0].resets := 0;
      end;
    end;
    if lane[0].flushing then
      flush_lane(0);
    end;

    -- timebase: a window closes one tick after its end
    if tick then
      for l: lane_t do
        if lane[l].active then
          lane[l].ticked := true;
        end;
      end;
      next := (now + 1) % TICKS;
      now := next;
      if next % 2 = 1 then
        close_window(((next + TICKS - 3) / 2) % WINDOWS);
      end;
    end;

    for l: lane_t do
      for b: bank_t do
        assert !(port_a[l][b] & port_b[l][b]) "port A and port B active on one bank";
        port_a[l][b] := false;
        port_b[l][b] := false;
      end;
    end;
  end;
end;

-- every window is merged in the end
liveness "the merge runs again"
  merging;
