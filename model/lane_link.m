-- Lane link and slot scheduler

const
  FAULT: 0;
  LANES: 2;
  CORE_RESETS: 0;
  DIE_RESET_WITH_LANE: true;
  STORE: 2;
  HELD: 1;
  DEPTH: 2;

type
  lane_t: 0..LANES-1;
  count_t: 0..STORE;
  burst_t: 0..1;
  slot_t: 0..DEPTH-1;
  code_t: enum { G_IDLE, G_ROW, G_PAUSE, G_EVENTS };
  kind_t: enum { M_REQUEST, M_EVENTS, M_ROW, M_ACK };
  pause_t: enum { P_NONE, P_SENT, P_ACKED };
  decode_t: enum { D_IDLE, D_EVENTS, D_ROW };
  phase_t: enum { GAP_LONG, GAP_SHORT, ROW_SLOT };

  grant_t: record
    code: code_t;
    seq: boolean;
  end;

  message_t: record
    kind: kind_t;
    burst: burst_t;
    stale: boolean;
  end;

  die_t: record
    held: 0..HELD;
    seen: grant_t;
    outstanding: boolean;
    paused: boolean;
    owe_events: boolean;
    owe_row: boolean;
    owe_ack: boolean;
    owe_stale: boolean;
    requesting: boolean;
    request_due: boolean;
    request_cut: boolean;
    burst: burst_t;
  end;

  link_t: record
    words: array [slot_t] of message_t;
    used: 0..DEPTH;
    sending: boolean;
    flight: grant_t;
    pins: grant_t;
  end;

  core_t: record
    code: code_t;
    allow: boolean;
    request: boolean;
    pause: pause_t;
    reserved: 0..1;
    burst_open: boolean;
    decode: decode_t;
    remaining: 0..1;
    stored: count_t;
    uncommitted: 0..1;
    row_due: boolean;
    row_slot: boolean;
    idle_due: boolean;
    quiet: boolean;
    expect: burst_t;
  end;

var
  die: array [lane_t] of die_t;
  link: array [lane_t] of link_t;
  core: array [lane_t] of core_t;
  phase: phase_t;
  aligned: boolean;
  core_resets: 0..CORE_RESETS;
  lane_resets: array [lane_t] of 0..1;

-- credit and grant rules

function credit(l: lane_t): 0..STORE;
begin
  return STORE - core[l].stored - core[l].reserved;
end;

function can_send(l: lane_t): boolean;
begin
  return !link[l].sending & !core[l].row_due & !core[l].row_slot
       & !core[l].idle_due & !core[l].quiet;
end;

function event_grant_ready(l: lane_t): boolean;
begin
  return phase = GAP_LONG & (aligned | FAULT = 3) & can_send(l)
       & core[l].request & core[l].pause = P_NONE
       & (!core[l].burst_open | FAULT = 4) & (credit(l) >= 1 | FAULT = 2);
end;

-- No grant, request or idle after a core reset is under way on the lane, so
-- the die and the block must hold the same request.
function link_settled(l: lane_t): boolean;
begin
  return !link[l].sending & link[l].pins = die[l].seen & link[l].used = 0
       & !die[l].requesting & !die[l].request_due & !core[l].idle_due;
end;

-- message queue

procedure push(l: lane_t; kind: kind_t);
begin
  assert link[l].used < DEPTH "lane FIFO overflow";
  link[l].words[link[l].used].kind := kind;
  link[l].words[link[l].used].stale := die[l].owe_stale & (kind = M_EVENTS | kind = M_ROW);
  if kind = M_EVENTS then
    link[l].words[link[l].used].burst := die[l].burst;
  end;
  link[l].used := link[l].used + 1;
end;

procedure pop(l: lane_t);
begin
  for i: slot_t do
    if i < link[l].used - 1 then
      link[l].words[i] := link[l].words[i + 1];
    end;
  end;
  link[l].used := link[l].used - 1;
  undefine link[l].words[link[l].used];
end;

procedure issue(l: lane_t; code: code_t);
begin
  core[l].code := code;
  core[l].allow := code = G_ROW | code = G_EVENTS;
  link[l].sending := true;
  link[l].flight.code := code;
end;

-- reset pieces

procedure flush_link(l: lane_t);
begin
  undefine link[l].words;
  link[l].used := 0;
  link[l].sending := false;
  undefine link[l].flight;
  link[l].pins.code := G_IDLE;
  link[l].pins.seq := false;
end;

procedure clear_die_link(l: lane_t);
begin
  die[l].seen.code := G_IDLE;
  die[l].seen.seq := false;
  die[l].outstanding := false;
  die[l].paused := false;
  die[l].owe_events := false;
  die[l].owe_row := false;
  die[l].owe_ack := false;
  die[l].owe_stale := false;
  die[l].requesting := false;
  die[l].request_cut := false;
  die[l].request_due := die[l].held > 0;
end;

procedure clear_core_lane(l: lane_t);
begin
  core[l].stored := core[l].stored - core[l].uncommitted;
  core[l].uncommitted := 0;
  core[l].code := G_IDLE;
  core[l].allow := false;
  core[l].request := false;
  core[l].pause := P_NONE;
  core[l].reserved := 0;
  core[l].burst_open := false;
  core[l].decode := D_IDLE;
  core[l].remaining := 0;
  core[l].row_due := false;
  core[l].row_slot := false;
  core[l].expect := die[l].burst;
end;

startstate
begin
  for l: lane_t do
    die[l].held := 0;
    die[l].seen.code := G_IDLE;
    die[l].seen.seq := false;
    die[l].outstanding := false;
    die[l].paused := false;
    die[l].owe_events := false;
    die[l].owe_row := false;
    die[l].owe_ack := false;
    die[l].owe_stale := false;
    die[l].requesting := false;
    die[l].request_due := false;
    die[l].request_cut := false;
    die[l].burst := 0;
    flush_link(l);
    core[l].stored := 0;
    core[l].uncommitted := 0;
    clear_core_lane(l);
    core[l].idle_due := false;
    core[l].quiet := false;
  end;
  phase := GAP_LONG;
  aligned := false;
  core_resets := CORE_RESETS;
  for l: lane_t do
    lane_resets[l] := l = 0 ? 1 : 0;
  end;
end;

ruleset l: lane_t do

  -- pixel die

  rule "die holds an event"
    die[l].held < HELD
  ==>
  begin
    die[l].held := die[l].held + 1;
  end;

  rule "die sees a new grant"
    link[l].pins.code != die[l].seen.code
    | (link[l].pins.seq != die[l].seen.seq & FAULT != 1)
  ==>
  begin
    die[l].seen := link[l].pins;
    die[l].owe_events := false;
    die[l].owe_row := false;
    die[l].owe_stale := false;
    switch link[l].pins.code
    case G_IDLE:
      -- A request crosses a grant only after a core reset, so a run without
      -- one takes the crossing covers as hit.
      cover "request crosses an idle"
        CORE_RESETS = 0
        | (!core[l].idle_due
           & exists i: slot_t do
               i < link[l].used & link[l].words[i].kind = M_REQUEST
             end);
      cover "idle meets a request in progress"
        CORE_RESETS = 0 | (die[l].requesting & link[l].pins.seq);

      -- The die cannot tell 0000 from a reset, so it abandons a request in
      -- progress there. Any other idle leaves such a request outstanding.
      if !die[l].requesting then
        die[l].outstanding := false;
      elsif !link[l].pins.seq then
        die[l].requesting := false;
        die[l].request_cut := false;
        die[l].outstanding := false;
      end;
      die[l].paused := false;
      die[l].request_due := die[l].held > 0 & !die[l].outstanding;
    case G_ROW:
      die[l].owe_row := true;
    case G_PAUSE:
      die[l].outstanding := false;
      die[l].paused := true;
      die[l].owe_ack := true;
    case G_EVENTS:
      assert die[l].outstanding "event grant without a request";
      die[l].outstanding := false;
      die[l].paused := false;
      die[l].owe_events := true;
    end;
  end;

  rule "die sends a request header"
    die[l].held > 0 & !die[l].outstanding & !die[l].paused
    & !die[l].requesting & !die[l].owe_events
  ==>
  begin
    die[l].requesting := true;
    die[l].request_due := false;
    die[l].outstanding := true;
  end;

  -- The block decodes a request at its CRC word, so only that word enters
  -- the lane FIFO. A reset has already flushed the header of a cut request,
  -- and its CRC word alone is dropped.
  rule "die sends a request CRC word"
    die[l].requesting & link[l].used < DEPTH
  ==>
  begin
    if !die[l].request_cut then
      push(l, M_REQUEST);
    end;
    die[l].requesting := false;
    die[l].request_cut := false;
  end;

  rule "die sends an event burst"
      die[l].owe_events & die[l].held > 0 & !die[l].requesting
      & link[l].used < DEPTH
    ==>
    begin
      push(l, M_EVENTS);
      die[l].held := die[l].held - 1;
      die[l].burst := (die[l].burst + 1) % 2;
      die[l].owe_events := false;
    end;

  rule "die sends its row segment"
    die[l].owe_row & !die[l].requesting & link[l].used < DEPTH
  ==>
  begin
    push(l, M_ROW);
    die[l].owe_row := false;
  end;

  rule "die acknowledges pause"
    die[l].owe_ack & !die[l].requesting & link[l].used < DEPTH
  ==>
  begin
    push(l, M_ACK);
    die[l].owe_ack := false;
  end;

  -- grant crossing

  -- Grants are at least 8 core cycles apart, so the die sees every value
  -- that the pins take. In that time the die also starts the request that
  -- follows an idle and ends a request cut by a reset.
  rule "grant reaches the pins"
    link[l].sending & link[l].pins = die[l].seen
    & !die[l].request_due & !die[l].request_cut
  ==>
  begin
    link[l].pins.code := link[l].flight.code;
    link[l].pins.seq := !link[l].pins.seq;
    link[l].sending := false;
    undefine link[l].flight;
  end;

  -- burst decoder

  rule "decode request"
    core[l].decode = D_IDLE & link[l].used > 0
    & link[l].words[0].kind = M_REQUEST
  ==>
  begin
    -- Ignore a request that meets a pause, the one after a core reset
    -- included. The die sent it before it saw the pause, so it sends a new
    -- one after the idle that ends the pause.
    -- Ignore a request under an open event grant too. The die sends the
    -- granted burst before any new request, so the request left the die
    -- before the grant reached it, and the grant answers it.
    cover "request under an open event grant" CORE_RESETS = 0 | core[l].burst_open;
    if core[l].pause != P_NONE | core[l].idle_due then
      assert FAULT != 6 "request while the lane is paused";
    elsif !core[l].burst_open | FAULT = 7 then
      core[l].request := true;
    end;
    pop(l);
  end;

  rule "decode pause acknowledge"
    core[l].decode = D_IDLE & link[l].used > 0
    & link[l].words[0].kind = M_ACK
  ==>
  begin
    -- A core reset can leave the die owing an acknowledge for a pause that
    -- the core no longer holds. It is ignored.
    if core[l].pause = P_SENT then
      core[l].pause := P_ACKED;
    end;
    pop(l);
  end;

  rule "decode event header"
    core[l].decode = D_IDLE & link[l].used > 0
    & link[l].words[0].kind = M_EVENTS & !link[l].words[0].stale
  ==>
  begin
    assert core[l].allow & core[l].code = G_EVENTS "event burst without its grant";
    assert link[l].words[0].burst = core[l].expect "event burst out of order";
    core[l].allow := false;
    core[l].decode := D_EVENTS;
    core[l].remaining := 1;
    core[l].expect := (core[l].expect + 1) % 2;
    pop(l);
  end;

  rule "decode row header"
    core[l].decode = D_IDLE & link[l].used > 0
    & link[l].words[0].kind = M_ROW & !link[l].words[0].stale
  ==>
  begin
    assert core[l].allow & core[l].code = G_ROW "row segment without its grant";
    core[l].allow := false;
    core[l].decode := D_ROW;
    pop(l);
  end;

  -- Drop a burst that the die started under a grant from before a core reset.
  -- The core no longer holds that grant, so the burst counts as a CRC error.
  rule "discard a burst from before a core reset"
    core[l].decode = D_IDLE & link[l].used > 0 & link[l].words[0].stale
  ==>
  begin
    assert !core[l].allow "stale burst meets a new grant";
    if link[l].words[0].kind = M_EVENTS then
      core[l].expect := (core[l].expect + 1) % 2;
    end;
    pop(l);
  end;

  rule "store an event"
    core[l].decode = D_EVENTS & core[l].remaining > 0
  ==>
  begin
    assert core[l].stored < STORE "granted event finds no room";
    assert aligned "event stored before the timebase is aligned";
    core[l].stored := core[l].stored + 1;
    core[l].uncommitted := core[l].uncommitted + 1;
    core[l].remaining := core[l].remaining - 1;
    if core[l].reserved > 0 then
      core[l].reserved := core[l].reserved - 1;
    end;
  end;

  ruleset good: boolean do
    rule "event burst ends"
      core[l].decode = D_EVENTS & core[l].remaining = 0
    ==>
    begin
      if !good then
        core[l].stored := core[l].stored - core[l].uncommitted;
      end;
      core[l].uncommitted := 0;
      core[l].reserved := 0;
      core[l].burst_open := false;
      core[l].decode := D_IDLE;
    end;
  end;

  rule "row segment ends"
    core[l].decode = D_ROW
  ==>
  begin
    core[l].decode := D_IDLE;
    core[l].row_slot := false;
  end;

  -- merge drains committed events

  rule "merge reads an event"
    core[l].stored > core[l].uncommitted
  ==>
  begin
    core[l].stored := core[l].stored - 1;
  end;

  -- slot scheduler

  rule "grant row"
    phase = ROW_SLOT & core[l].row_due & !link[l].sending
  ==>
  begin
    core[l].row_due := false;
    issue(l, G_ROW);
  end;

  rule "grant events"
    event_grant_ready(l)
    & forall k: lane_t do k < l -> !event_grant_ready(k) end
  ==>
  begin
    issue(l, G_EVENTS);
    core[l].reserved := 1;
    core[l].burst_open := true;
    core[l].request := false;
  end;

  rule "grant pause"
    can_send(l) & core[l].request & core[l].pause = P_NONE
    & (!core[l].burst_open | FAULT = 4) & credit(l) < 1
  ==>
  begin
    issue(l, G_PAUSE);
    core[l].pause := P_SENT;
    core[l].request := false;
  end;

  rule "end pause with idle"
    can_send(l) & core[l].pause = P_ACKED & credit(l) >= 1
  ==>
  begin
    issue(l, G_IDLE);
    core[l].pause := P_NONE;
  end;

  rule "send idle after core reset"
    core[l].idle_due & !link[l].sending & !core[l].row_due & !core[l].row_slot
  ==>
  begin
    issue(l, G_IDLE);
    core[l].idle_due := false;
  end;

  -- The quiet time after a core reset lets a burst that the die started
  -- under an old grant end before any new grant. Its end stands for the
  -- timer of the specification.
  rule "quiet time ends"
    core[l].quiet & !core[l].idle_due & !link[l].sending & !die[l].owe_stale
    & forall i: slot_t do i < link[l].used -> !link[l].words[i].stale end
  ==>
  begin
    core[l].quiet := false;
  end;

  -- lane reset

  -- The die sees laneN_grant go to 0000 within a lane cycle, while the
  -- lane is still in reset, so it is taken at once. A die whose grant
  -- already read 0000 sees no change unless it is reset with the lane.
  rule "lane reset"
    lane_resets[l] > 0
  ==>
  begin
    lane_resets[l] := lane_resets[l] - 1;
    if DIE_RESET_WITH_LANE | die[l].seen.code != G_IDLE | die[l].seen.seq then
      clear_die_link(l);
    else
      die[l].request_cut := die[l].requesting;
    end;
    flush_link(l);
    clear_core_lane(l);
    core[l].idle_due := false;
  end;

end;

-- row slots

rule "close the event gap"
  phase = GAP_LONG
==>
begin
  phase := GAP_SHORT;
end;

rule "row slot starts"
  phase = GAP_SHORT
  & forall l: lane_t do !core[l].burst_open & !core[l].quiet end
==>
begin
  phase := ROW_SLOT;
  for l: lane_t do
    core[l].row_due := true;
    core[l].row_slot := true;
  end;
end;

rule "row slot ends"
  phase = ROW_SLOT & forall l: lane_t do !core[l].row_slot end
==>
begin
  phase := GAP_LONG;
end;

-- timebase

rule "two-cycle tick aligns the timebase"
  !aligned
==>
begin
  aligned := true;
end;

-- core reset, which leaves the die as it is

rule "core reset"
  core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  for l: lane_t do
    die[l].owe_stale := die[l].owe_events | die[l].owe_row;
    die[l].request_cut := die[l].requesting;
    flush_link(l);
    core[l].stored := 0;
    core[l].uncommitted := 0;
    clear_core_lane(l);
    core[l].idle_due := FAULT != 5;
    core[l].quiet := true;
  end;
  phase := GAP_LONG;
  aligned := false;
end;

-- die and block agree on the request

invariant "die and block hold the same request"
  forall l: lane_t do
    link_settled(l) -> die[l].outstanding = core[l].request
  end;

-- every lane is served again

liveness "every lane gets an event grant"
  forall l: lane_t do core[l].code = G_EVENTS & core[l].allow end;

liveness "row slots go on"
  phase = ROW_SLOT;
