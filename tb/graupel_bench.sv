// graupel-seq bench state

package graupel_bench;
  import graupel_model::*;

  scoreboard board;

  // time bases
  real core_period_ns = 7.2727;
  longint die_us = 0;
  longint core_cycle = 0;
  bit core_in_reset = 1;
  real core_release_ns = 0;
  real aligned_ns = -1;

  // row slots as seen at the grant pins
  int slot_index = -1;
  int slot_row = 0;
  real slot_start_ns = 0;
  real next_slot_ns = 0;
  int row_time = ROW_TIME_RESET;
  real row_time_changed_ns = -1.0e9;
  bit frame_pending = 0;
  int frame_count = 0;

  // configuration the core should hold
  config_t core_config;

  // lanes left out of LANE_ENABLE, as seen at the grant pins
  real lane_off_from_ns[LANES];
  real lane_off_until_ns[LANES];

  // held events of each die
  event_t held[LANES][$];

  // die directives
  typedef enum int {
    CORRUPT_NONE,
    CORRUPT_CRC,
    CORRUPT_PAYLOAD,
    CORRUPT_TRUNCATE,
    CORRUPT_ROW_1023,
    CORRUPT_REQUEST,
    CORRUPT_RESERVED,
    CORRUPT_ROW_SEGMENT,
    CORRUPT_OVER_LIMIT,
    CORRUPT_ACK_RESERVED
  } corruption_t;

  corruption_t corrupt_next[LANES];
  bit hold_requests[LANES];
  bit request_now[LANES];
  bit repeat_row[LANES];
  real lane_release_ns[LANES];
  real lane_reset_ns[LANES];
  real row_start_delay_ns[LANES];
  bit lane_clock_stopped[LANES];

  // idle grant owed to each lane since the last core reset
  bit reset_idle_due[LANES];

  // grant statistics
  int equal_grant_pairs = 0;
  int pause_grants = 0;
  int event_grants = 0;
  int pause_requests_checked = 0;
  real smallest_slot_spare_ns = 1.0e9;

  // own generator, so that runs repeat on any simulator
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  // Delays of the block between its pins and the events that the definition of an
  // uncontended request uses, with a margin over the RTL's pipeline: capture, FIFO
  // pointer synchronizer and decoder for a request, grant register and toggle
  // synchronizer for a grant, slot timer and lane order for a row grant. The values
  // hold at 137.5 MHz. Besides its lane cycles each path has a fixed number of core
  // cycles, so set_core_period moves it by that many times the change of period.
  localparam real REFERENCE_PERIOD_NS = 7.2727;
  localparam real DECODE_MIN_NS = 40.0;
  localparam real DECODE_MAX_NS = 51.0;
  localparam real ISSUE_MIN_NS = 25.0;
  localparam real ISSUE_MAX_NS = 40.0;
  localparam real SLOT_MIN_NS = 33.0;
  localparam real SLOT_MAX_NS = 46.0;
  localparam real TICK_LAG_NS = 60.0;
  localparam real TURNAROUND_LIMIT_NS = 160.0;

  // the same delays at the core period of the run
  real decode_min_ns = DECODE_MIN_NS;
  real decode_max_ns = DECODE_MAX_NS;
  real issue_min_ns = ISSUE_MIN_NS;
  real issue_max_ns = ISSUE_MAX_NS;
  real slot_min_ns = SLOT_MIN_NS;
  real slot_max_ns = SLOT_MAX_NS;
  real tick_lag_ns = TICK_LAG_NS;
  int guard_cycles = 97;

  function automatic void set_core_period(real period_ns);
    real change;
    change = period_ns - REFERENCE_PERIOD_NS;
    core_period_ns = period_ns;
    decode_min_ns = DECODE_MIN_NS + 4 * change;
    decode_max_ns = DECODE_MAX_NS + 5 * change;
    issue_min_ns = ISSUE_MIN_NS + change;
    issue_max_ns = ISSUE_MAX_NS + change;
    slot_min_ns = SLOT_MIN_NS + 2 * change;
    slot_max_ns = SLOT_MAX_NS + 2 * change;
    tick_lag_ns = TICK_LAG_NS + 8 * change;

    // room for an 8-event burst, 680 ns after its grant, and three cycles of grant registers
    guard_cycles = $rtoi($ceil(680.0 / period_ns)) + 3;
  endfunction

  // every good request a die sent, and what answered it
  typedef enum int {ANSWER_NONE, ANSWER_EVENTS, ANSWER_PAUSE, ANSWER_IDLE, ANSWER_CUT, ANSWER_DISCARD}
    answer_t;

  typedef struct {
    int      lane;
    real     sent_ns;
    real     answer_ns;
    answer_t answer;
  } request_t;

  request_t requests[$];
  int open_request[LANES] = '{-1, -1, -1, -1};

  // row slots by their first row grant at the pins; per lane the row grant and the end of
  // the lane's segment (CRC word, or cut by a reset)
  typedef struct {
    real pin_ns;
    real row_grant_ns[LANES];
    real row_end_ns[LANES];
  } slot_t;

  slot_t slots[$];

  // pauses at the grant pins; a bound marked exact is a reset port, else a grant
  typedef struct {
    real from_ns;
    bit  from_exact;
    real until_ns;
    bit  until_exact;
  } pause_t;

  pause_t pauses[LANES][$];

  // resets, alignments, enable changes, bad event bursts and microsecond ticks
  real core_reset_log[$];
  real core_release_log[$];
  real lane_reset_log[LANES][$];
  real align_log[$];
  real enable_change_log[$];
  logic [3:0] enable_value_log[$];
  real bad_burst_ns[LANES][$];
  int bad_burst_events[LANES][$];
  real tick_ns[longint];
  longint tick_core_cycle[longint];
  int shortest_window_us = WINDOW_US_RESET;

  // results of the turnaround check
  int requests_total = 0;
  int requests_uncontended = 0;
  int requests_timed = 0;
  real largest_timed_ns = 0;
  real smallest_timed_ns = 1.0e9;
  int requests_contended = 0;
  int requests_undecided = 0;
  int requests_paused = 0;
  int requests_reset = 0;
  int requests_other = 0;
  int contended_by_row = 0;
  int contended_by_guard = 0;
  int contended_by_alignment = 0;
  int undecided_by_guard = 0;
  int undecided_by_credit = 0;
  int undecided_by_pause = 0;
  int undecided_by_other = 0;
  int contended_by_credit = 0;
  real largest_contended_ns = 0;

  // lane credit at each request decode, handed over by the credit probe where it is built in
  typedef struct {
    real decode_ns;
    int  credit;
    int  credit_before;
  } decode_t;

  bit probe_present = 0;
  decode_t probe_decodes[LANES][$];
  int probe_cursor[LANES] = '{0, 0, 0, 0};

  // results of the credit comparison
  int credit_samples = 0;
  int credit_below_floor = 0;
  int credit_above_ceiling = 0;
  int smallest_floor_margin = 1000;
  int smallest_ceiling_margin = 1000;
  int credit_decided = 0;
  int credit_newly_timed = 0;
  real largest_newly_timed_ns = 0;
  int credit_straddles = 0;
  int credit_undecoded = 0;
  real shortest_decode_ns = 1.0e9;
  real longest_decode_ns = 0;

  function automatic void probe_decoded(int lane, real at_ns, int credit, int credit_before);
    decode_t decode;
    decode.decode_ns = at_ns;
    decode.credit = credit;
    decode.credit_before = credit_before;
    probe_decodes[lane].push_back(decode);
  endfunction

  // aligner state at the first cycle of each lane flush, handed over by the flush probe
  typedef struct {
    real at_ns;
    bit  burst_open;
    int  events;
  } flush_t;

  bit flush_probe_present = 0;
  flush_t probe_flushes[LANES][$];

  function automatic void probe_flushed(int lane, real at_ns, bit burst_open, int events);
    flush_t flush;
    flush.at_ns = at_ns;
    flush.burst_open = burst_open;
    flush.events = events;
    probe_flushes[lane].push_back(flush);
  endfunction

  function automatic void fail(string message);
    board.now_ns = now_ns();
    board.error(message);
  endfunction

  // block time of the die time, once the offset is known
  function automatic longint current_block_time();
    return (die_us + board.time_offset) & 64'hFF_FFFF;
  endfunction

  // log a request when its words start, and its answer
  function automatic void request_started(int lane);
    request_t r;
    r.lane = lane;
    r.sent_ns = -1.0;
    r.answer_ns = -1.0;
    r.answer = ANSWER_NONE;
    requests.push_back(r);
    open_request[lane] = requests.size() - 1;
  endfunction

  function automatic void request_sent(int lane);
    if (open_request[lane] >= 0)
      requests[open_request[lane]].sent_ns = now_ns();
  endfunction

  function automatic void request_answered(int lane, answer_t answer, real at_ns);
    if (open_request[lane] < 0)
      return;
    requests[open_request[lane]].answer = answer;
    requests[open_request[lane]].answer_ns = at_ns;
    open_request[lane] = -1;
  endfunction

  // pause bounds
  function automatic void pause_begins(int lane, real at_ns, bit exact);
    pause_t p;
    p.from_ns = at_ns;
    p.from_exact = exact;
    p.until_ns = 1.0e18;
    p.until_exact = 0;
    pauses[lane].push_back(p);
  endfunction

  function automatic void pause_ends(int lane, real at_ns, bit exact);
    int last;
    last = pauses[lane].size() - 1;
    if (last < 0 || pauses[lane][last].until_ns < 1.0e17)
      return;
    pauses[lane][last].until_ns = at_ns;
    pauses[lane][last].until_exact = exact;
  endfunction

  // a reset ends the row slot of every lane whose segment had not ended
  function automatic void rows_cut(int lane, real at_ns);
    if (slots.size() == 0)
      return;
    if (slots[slots.size() - 1].row_end_ns[lane] < 0)
      slots[slots.size() - 1].row_end_ns[lane] = at_ns;
  endfunction

  // start of the open window, from the newest header and the window length in force
  function automatic longint current_window_start();
    longint start;
    longint block_now;
    block_now = current_block_time();
    if (board.window_start.size() > 0)
      start = board.window_start[board.window_start.size() - 1];
    else
      start = board.block_time(board.align_die_time);
    while (start + core_config.window_us <= block_now)
      start += core_config.window_us;
    return start;
  endfunction

  // three-valued results of the uncontended conditions
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  function automatic int combine(int a, int b);
    if (a == b)
      return a;
    return MAYBE;
  endfunction

  function automatic int core_resets_before(real at_ns);
    int count;
    count = 0;
    foreach (core_reset_log[i])
      if (core_reset_log[i] <= at_ns)
        count++;
    return count;
  endfunction

  function automatic bit core_reset_between(real from_ns, real until_ns);
    foreach (core_reset_log[i])
      if (core_reset_log[i] > from_ns && core_reset_log[i] < until_ns)
        return 1;
    return 0;
  endfunction

  // a reset that meets the request on its way in or before it could be answered
  function automatic bit reset_meets(request_t r);
    real until_ns;
    until_ns = r.sent_ns + decode_max_ns + TURNAROUND_LIMIT_NS;
    foreach (core_reset_log[i]) begin
      real released;
      released = (i < core_release_log.size()) ? core_release_log[i] : 1.0e18;
      if (core_reset_log[i] <= until_ns && released + 100.0 >= r.sent_ns - 30.0)
        return 1;
    end
    foreach (lane_reset_log[r.lane][i])
      if (lane_reset_log[r.lane][i] >= r.sent_ns - 30.0 && lane_reset_log[r.lane][i] <= until_ns)
        return 1;
    return 0;
  endfunction

  // row slot at a decode time, all slot starts shifted back from their pins by one amount:
  // 1 allows a grant, 0 in the lane's row slot, 2 too close to the next slot start
  function automatic int slot_allows(request_t r, real at_ns, real shift_ns);
    int last;
    real next_ns;
    real period_ns;
    last = -1;
    foreach (slots[i])
      if (slots[i].pin_ns - shift_ns <= at_ns)
        last = i;
    if (last < 0) begin
      if (slots.size() == 0)
        return 2;
      next_ns = slots[0].pin_ns - shift_ns;
    end else begin
      // the lane's row slot lasts until its segment has ended ahead of the request
      if (slots[last].row_grant_ns[r.lane] >= 0 &&
          !(slots[last].row_end_ns[r.lane] >= 0 && slots[last].row_end_ns[r.lane] <= r.sent_ns))
        return 0;

      // next slot start, predicted from the last period where a core reset intervenes
      if (last + 1 < slots.size() && !core_reset_between(slots[last].pin_ns, slots[last + 1].pin_ns)) begin
        next_ns = slots[last + 1].pin_ns - shift_ns;
      end else begin
        period_ns = ROW_TIME_RESET * core_period_ns;
        if (last > 0 && !core_reset_between(slots[last - 1].pin_ns, slots[last].pin_ns))
          period_ns = $rtoi((slots[last].pin_ns - slots[last - 1].pin_ns) / core_period_ns + 0.5) *
                      core_period_ns;
        next_ns = slots[last].pin_ns - shift_ns + period_ns;
      end
    end
    return (next_ns - at_ns >= guard_cycles * core_period_ns) ? 1 : 2;
  endfunction

  // paused at the decode, from the pause and idle grants and the resets
  function automatic int paused_at(int lane, real t0, real t1);
    int state;
    state = NO;
    foreach (pauses[lane][i]) begin
      real from_low;
      real from_high;
      real until_low;
      real until_high;
      from_low = pauses[lane][i].from_ns - (pauses[lane][i].from_exact ? 0.0 : issue_max_ns);
      from_high = pauses[lane][i].from_ns - (pauses[lane][i].from_exact ? 0.0 : issue_min_ns);
      until_low = pauses[lane][i].until_ns - (pauses[lane][i].until_exact ? 0.0 : issue_max_ns);
      until_high = pauses[lane][i].until_ns - (pauses[lane][i].until_exact ? 0.0 : issue_min_ns);
      if (t0 >= from_high && t1 < until_low)
        return YES;
      if (t1 >= from_low && t0 < until_high)
        state = MAYBE;
    end
    return state;
  endfunction

  // timebase aligned since the last core reset
  function automatic int aligned_at(real t0, real t1);
    int resets;
    real reset_ns;
    resets = core_resets_before(t1);
    reset_ns = (resets > 0) ? core_reset_log[resets - 1] : 0.0;
    foreach (align_log[i])
      if (align_log[i] > reset_ns) begin
        if (t0 >= align_log[i] + tick_lag_ns)
          return YES;
        if (t1 >= align_log[i])
          return MAYBE;
        return NO;
      end
    return NO;
  endfunction

  // lane enabled, unsure for two slots after a change is written
  function automatic int enabled_at(int lane, real t0, real t1);
    logic [3:0] value;
    value = 4'b1111;
    foreach (enable_change_log[i]) begin
      if (enable_change_log[i] > t1)
        break;
      if (enable_change_log[i] > t0 - 2.0 * 2047 * core_period_ns && enable_value_log[i][lane] != value[lane])
        return MAYBE;
      value = enable_value_log[i];
    end
    return value[lane] ? YES : NO;
  endfunction

  // the microsecond tick of a window's start at the pins
  function automatic bit window_start_ns(window_record window, output real start_ns);
    longint die_time;
    start_ns = 0;
    if (window.offset < 0)
      return 0;
    die_time = (window.start - window.offset) & 64'hFF_FFFF;
    if (!tick_ns.exists(die_time))
      return 0;
    start_ns = tick_ns[die_time];
    return 1;
  endfunction

  // Lower bound of the lane's credit on the bank of one window: the plan's credit is
  // 254 free bank entries less the window's entries, plus WB_DEPTH - 2 less the entries
  // held in the write buffer and its stage (at most WB_DEPTH + 2), so at least
  // 250 less the window's events and time-high words.
  function automatic int room_bound(request_t r, window_record window, real start_ns);
    int entries;
    longint upper;
    bit have_upper;
    entries = 0;
    have_upper = 0;
    upper = 0;
    foreach (window.sent_ns[r.lane][i])
      if (window.sent_ns[r.lane][i] < r.sent_ns) begin
        entries++;
        if (!have_upper || window.upper[r.lane][i] != upper) begin
          entries++;
          upper = window.upper[r.lane][i];
          have_upper = 1;
        end
      end

    // a bad burst adds a time-high word after its rollback, and holds its events until then
    foreach (bad_burst_ns[r.lane][i])
      if (bad_burst_ns[r.lane][i] < r.sent_ns && bad_burst_ns[r.lane][i] > start_ns - 3000.0) begin
        entries++;
        if (r.sent_ns - bad_burst_ns[r.lane][i] < 300.0)
          entries += bad_burst_events[r.lane][i];
      end
    return 250 - entries;
  endfunction

  // A window can close early only once some lane's bank of it is nearly full. A burst
  // writes its events before its CRC word, so every burst that has started counts: those
  // whose CRC word leaves the die up to the longest burst (64 events) after the time.
  localparam real LONGEST_BURST_NS = (2 * 64 + 2) * 10.0;

  function automatic bit bank_nearly_full(window_record window, real at_ns);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_nearly_full(window, lane, at_ns))
        return 1;
    return 0;
  endfunction

  function automatic bit lane_nearly_full(window_record window, int lane, real at_ns);
    int entries;
    longint upper;
    bit have_upper;
    entries = 0;
    have_upper = 0;
    upper = 0;
    foreach (window.sent_ns[lane][i])
      if (window.sent_ns[lane][i] < at_ns + LONGEST_BURST_NS) begin
        entries++;
        if (!have_upper || window.upper[lane][i] != upper) begin
          entries++;
          upper = window.upper[lane][i];
          have_upper = 1;
        end
      end
    return entries >= 240;
  endfunction

  // The early close comes when a full lane's next event reaches the bank writer, at most
  // its decode and a full write buffer (about 450 ns) after that event's burst left the die.
  function automatic real early_close_bound(window_record windows[$], int current);
    real latest;
    latest = -1.0e18;
    for (int lane = 0; lane < LANES; lane++) begin
      real next_ns;
      if (!lane_nearly_full(windows[current], lane, 1.0e18))
        continue;
      next_ns = 1.0e18;
      for (int w = current + 1; w < windows.size() && next_ns > 1.0e17; w++)
        if (windows[w].sent_ns[lane].size() > 0)
          next_ns = windows[w].sent_ns[lane][0];
      if (next_ns > latest)
        latest = next_ns;
    end
    return latest + 600.0;
  endfunction

  // While the bank that the credit counts may not be written, the credit is WB_DEPTH - 2
  // less the entries held, which are at most the lane's events bound for later windows,
  // one verdict for each of their bursts, and the stage and a push.
  function automatic int blocked_bound(request_t r, window_record windows[$], int current);
    int held;
    real first_ns;
    real burst_ns;
    held = 2;
    first_ns = 1.0e18;
    burst_ns = -1.0;
    for (int w = current + 1; w < windows.size(); w++)
      foreach (windows[w].sent_ns[r.lane][i])
        if (windows[w].sent_ns[r.lane][i] < r.sent_ns) begin
          held++;
          if (windows[w].sent_ns[r.lane][i] < first_ns)
            first_ns = windows[w].sent_ns[r.lane][i];
          if (windows[w].sent_ns[r.lane][i] != burst_ns) begin
            burst_ns = windows[w].sent_ns[r.lane][i];
            held++;
          end
        end
    foreach (bad_burst_ns[r.lane][i])
      if (bad_burst_ns[r.lane][i] >= first_ns && bad_burst_ns[r.lane][i] < r.sent_ns)
        held += bad_burst_events[r.lane][i] + 1;
    return 14 - held;
  endfunction

  // credit of at least 8 events at the decode, and the lower bound where one is found
  function automatic int credit_at(request_t r, real t0, real t1, output int lowest, output bit bounded);
    int resets;
    bit found;
    window_record windows[$];
    lowest = 1000;
    bounded = 0;
    resets = core_resets_before(t0);
    if (core_resets_before(t1) != resets)
      return MAYBE;
    foreach (board.window_log[w])
      if (board.window_log[w].core_resets == resets)
        windows.push_back(board.window_log[w]);
    lowest = 1000;
    found = 0;
    foreach (windows[w]) begin
      real start_ns;
      real next_ns;
      if (!window_start_ns(windows[w], start_ns))
        return MAYBE;
      if (start_ns > t1)
        break;

      // the window is open at the decode unless the next one surely started before it
      if (w + 1 < windows.size()) begin
        if (!window_start_ns(windows[w + 1], next_ns))
          return MAYBE;
        if (next_ns + tick_lag_ns <= t0)
          continue;
      end else if (resets < core_reset_log.size() &&
                   t1 >= start_ns + 1000.0 * shortest_window_us) begin
        // windows that a later core reset cut off never came out
        return MAYBE;
      end else if (resets < core_reset_log.size() && successor_started(windows[w], t1)) begin
        // the next window started, and the core reset cut it off before it came out
        return MAYBE;
      end
      found = 1;

      // after an early close the credit counts the next window's bank, which may be written
      // only once the window before this one has been drained
      if (!windows[w].overflow || !bank_nearly_full(windows[w], t1) ||
          t0 <= early_close_bound(windows, w)) begin
        if (room_bound(r, windows[w], start_ns) < lowest)
          lowest = room_bound(r, windows[w], start_ns);
      end
      if (windows[w].overflow && bank_nearly_full(windows[w], t1)) begin
        real after_ns;
        if (w > 0 && windows[w - 1].trailer_ns >= t0 && blocked_bound(r, windows, w) < lowest)
          lowest = blocked_bound(r, windows, w);
        if (w + 1 < windows.size() && windows[w + 1].overflow && bank_nearly_full(windows[w + 1], t1))
          return MAYBE;
        if (w + 1 < windows.size()) begin
          if (!window_start_ns(windows[w + 1], after_ns))
            return MAYBE;
          if (room_bound(r, windows[w + 1], after_ns) < lowest)
            lowest = room_bound(r, windows[w + 1], after_ns);
        end
      end
    end
    if (!found)
      return MAYBE;
    bounded = lowest < 1000;
    return (lowest >= 8) ? YES : MAYBE;
  endfunction

  // Under fast ticks a microsecond is 20 core cycles, so a window that a core reset cut
  // off can start well before 1,000 ns per microsecond would allow. The tick log shows it.
  function automatic bit successor_started(window_record window, real at_ns);
    longint die_time;
    if (window.offset < 0)
      return 1;
    die_time = (window.start - window.offset + shortest_window_us) & 64'hFF_FFFF;
    return !tick_ns.exists(die_time) || tick_ns[die_time] <= at_ns;
  endfunction

  // Every event of the credit's window that has reached the write buffer is in the bank
  // or still held, so the credit is at most 268 (254 + WB_DEPTH + 1 - 3) less those
  // events, or 14 while that bank holds an undrained window. An event counts once its
  // burst left the die SETTLE_NS before the request, because that burst's CRC word is
  // then decoded at least 12 core cycles before the request.
  localparam int CREDIT_EMPTY = 268;
  localparam int CREDIT_BUFFER_ONLY = 14;
  localparam int CREDIT_SATURATED = 255;
  localparam real SETTLE_NS = 100.0;

  function automatic int window_ceiling(request_t r, window_record window);
    int arrived;
    arrived = 0;
    foreach (window.sent_ns[r.lane][i])
      if (window.sent_ns[r.lane][i] <= r.sent_ns - SETTLE_NS)
        arrived++;
    return (CREDIT_EMPTY - arrived > CREDIT_BUFFER_ONLY) ? CREDIT_EMPTY - arrived : CREDIT_BUFFER_ONLY;
  endfunction

  // upper bound of the credit at the decode, over every window whose bank the credit can count
  function automatic int credit_ceiling(request_t r, real t0, real t1);
    int resets;
    int highest;
    window_record windows[$];
    resets = core_resets_before(t0);
    if (core_resets_before(t1) != resets)
      return CREDIT_SATURATED;
    foreach (board.window_log[w])
      if (board.window_log[w].core_resets == resets)
        windows.push_back(board.window_log[w]);
    highest = -1;
    foreach (windows[w]) begin
      real start_ns;
      real next_ns;
      if (!window_start_ns(windows[w], start_ns))
        return CREDIT_SATURATED;
      if (start_ns > t1)
        break;

      // skip a window that the next one surely replaced before the decode
      if (w + 1 < windows.size()) begin
        if (!window_start_ns(windows[w + 1], next_ns))
          return CREDIT_SATURATED;
        if (next_ns + tick_lag_ns <= t0)
          continue;
      end else if (resets < core_reset_log.size() && successor_started(windows[w], t1)) begin
        return CREDIT_SATURATED;
      end

      // An early close moves the credit on to the next window before its start time.
      for (int c = w; c < windows.size(); c++) begin
        if (window_ceiling(r, windows[c]) > highest)
          highest = window_ceiling(r, windows[c]);
        if (!windows[c].overflow)
          break;
        if (c + 1 == windows.size())
          return CREDIT_SATURATED;
      end
    end
    if (highest < 0 || highest > CREDIT_SATURATED)
      return CREDIT_SATURATED;
    return highest;
  endfunction

  // the probe's decode of a request, the first one within 200 ns after its CRC word
  function automatic bit probe_match(request_t r, output decode_t decode);
    while (probe_cursor[r.lane] < probe_decodes[r.lane].size() &&
           probe_decodes[r.lane][probe_cursor[r.lane]].decode_ns < r.sent_ns)
      probe_cursor[r.lane]++;
    if (probe_cursor[r.lane] == probe_decodes[r.lane].size())
      return 0;
    decode = probe_decodes[r.lane][probe_cursor[r.lane]];
    if (decode.decode_ns > r.sent_ns + 200.0)
      return 0;
    probe_cursor[r.lane]++;
    return 1;
  endfunction

  // Hold the block's credit at the decode to the bounds from the pins, then judge the
  // condition on it. The decode cycle and the one before must agree, because the
  // scheduler registers the credit once more before it uses it.
  function automatic int probe_credit(request_t r, real t0, real t1, int lowest, bit bounded);
    decode_t decode;
    int ceiling;
    int samples[2];
    if (!probe_match(r, decode)) begin
      credit_undecoded++;
      board.now_ns = r.sent_ns;
      board.error($sformatf("lane %0d: request sent at %0.1f ns was never decoded", r.lane, r.sent_ns));
      return MAYBE;
    end
    if (decode.decode_ns - r.sent_ns < decode_min_ns || decode.decode_ns - r.sent_ns > decode_max_ns) begin
      board.now_ns = decode.decode_ns;
      board.error($sformatf("lane %0d: request sent at %0.1f ns decoded after %0.1f ns, outside the %0.0f to %0.0f ns that the bench assumes",
                            r.lane, r.sent_ns, decode.decode_ns - r.sent_ns, decode_min_ns, decode_max_ns));
    end
    if (decode.decode_ns - r.sent_ns < shortest_decode_ns)
      shortest_decode_ns = decode.decode_ns - r.sent_ns;
    if (decode.decode_ns - r.sent_ns > longest_decode_ns)
      longest_decode_ns = decode.decode_ns - r.sent_ns;

    ceiling = credit_ceiling(r, t0, t1);
    samples[0] = decode.credit;
    samples[1] = decode.credit_before;
    board.now_ns = decode.decode_ns;
    foreach (samples[i]) begin
      credit_samples++;
      if (bounded && samples[i] < lowest) begin
        credit_below_floor++;
        board.error($sformatf("lane %0d: credit %0d at the decode of the request sent at %0.1f ns is below the bound of %0d from the pins",
                              r.lane, samples[i], r.sent_ns, lowest));
      end else if (bounded && samples[i] - lowest < smallest_floor_margin) begin
        smallest_floor_margin = samples[i] - lowest;
      end
      if (samples[i] > ceiling) begin
        credit_above_ceiling++;
        board.error($sformatf("lane %0d: credit %0d at the decode of the request sent at %0.1f ns is above the bound of %0d from the pins",
                              r.lane, samples[i], r.sent_ns, ceiling));
      end else if (ceiling < CREDIT_SATURATED && ceiling - samples[i] < smallest_ceiling_margin) begin
        smallest_ceiling_margin = ceiling - samples[i];
      end
    end

    if (decode.credit >= 8 && decode.credit_before >= 8)
      return YES;
    if (decode.credit < 8 && decode.credit_before < 8)
      return NO;
    credit_straddles++;
    return MAYBE;
  endfunction

  // Judge every request against the definition of an uncontended request once the run has
  // drained, and hold each uncontended one to the turnaround limit.
  function automatic void judge_requests();
    foreach (requests[n]) begin
      request_t r;
      real t0;
      real t1;
      real turnaround;
      int slot_state;
      int slot_reason;
      int pause_state;
      int align_state;
      int credit_state;
      int enable_state;
      int lowest_credit;
      bit credit_bounded;
      int pin_credit_state;

      r = requests[n];
      if (r.sent_ns < 0)
        continue;
      requests_total++;
      t0 = r.sent_ns + decode_min_ns;
      t1 = r.sent_ns + decode_max_ns;
      turnaround = r.answer_ns - r.sent_ns;

      // set aside requests that a reset meets, and answers that came before the CRC word
      if (reset_meets(r)) begin
        requests_reset++;
        continue;
      end

      // take the credit from the probe where it is built in
      credit_state = credit_at(r, t0, t1, lowest_credit, credit_bounded);
      pin_credit_state = credit_state;
      if (probe_present)
        credit_state = probe_credit(r, t0, t1, lowest_credit, credit_bounded);
      if (r.answer != ANSWER_NONE && r.answer_ns < r.sent_ns) begin
        requests_other++;
        continue;
      end
      pause_state = paused_at(r.lane, t0, t1);
      if (pause_state == YES) begin
        requests_paused++;
        continue;
      end

      // evaluate the conditions at both ends of the decode and the slot start ranges
      slot_reason = slot_allows(r, t0, slot_min_ns);
      slot_state = (slot_reason == 1) ? YES : NO;
      slot_state = combine(slot_state, (slot_allows(r, t0, slot_max_ns) == 1) ? YES : NO);
      slot_state = combine(slot_state, (slot_allows(r, t1, slot_min_ns) == 1) ? YES : NO);
      slot_state = combine(slot_state, (slot_allows(r, t1, slot_max_ns) == 1) ? YES : NO);
      align_state = aligned_at(t0, t1);
      enable_state = enabled_at(r.lane, t0, t1);
      if (pin_credit_state == MAYBE && credit_state != MAYBE)
        credit_decided++;

      if (slot_state == NO || align_state == NO || enable_state == NO || credit_state == NO) begin
        requests_contended++;
        if (slot_state == NO && slot_reason == 0)
          contended_by_row++;
        else if (slot_state == NO)
          contended_by_guard++;
        else if (align_state == NO || enable_state == NO)
          contended_by_alignment++;
        else
          contended_by_credit++;
        if (r.answer == ANSWER_EVENTS && turnaround > largest_contended_ns)
          largest_contended_ns = turnaround;
        continue;
      end
      if (slot_state == MAYBE || align_state == MAYBE || enable_state == MAYBE ||
          pause_state == MAYBE || credit_state == MAYBE) begin
        requests_undecided++;
        if (slot_state == MAYBE)
          undecided_by_guard++;
        else if (credit_state == MAYBE)
          undecided_by_credit++;
        else if (pause_state == MAYBE)
          undecided_by_pause++;
        else
          undecided_by_other++;
        continue;
      end

      // uncontended: an event grant within the limit
      requests_uncontended++;
      board.now_ns = r.sent_ns;
      if (r.answer != ANSWER_EVENTS) begin
        board.error($sformatf("lane %0d: uncontended request sent at %0.1f ns ended by %s",
                              r.lane, r.sent_ns, r.answer.name()));
        continue;
      end
      if (turnaround > TURNAROUND_LIMIT_NS)
        board.error($sformatf("lane %0d: uncontended request sent at %0.1f ns granted after %0.1f ns",
                              r.lane, r.sent_ns, turnaround));
      if (turnaround < decode_min_ns + issue_min_ns)
        board.error($sformatf("lane %0d: request sent at %0.1f ns granted after %0.1f ns, %s",
                              r.lane, r.sent_ns, turnaround,
                              "faster than the decode and grant delays that the bench assumes"));
      requests_timed++;
      if (turnaround > largest_timed_ns)
        largest_timed_ns = turnaround;
      if (pin_credit_state == MAYBE) begin
        credit_newly_timed++;
        if (turnaround > largest_newly_timed_ns)
          largest_newly_timed_ns = turnaround;
      end
      if (turnaround < smallest_timed_ns)
        smallest_timed_ns = turnaround;
    end

    $display("requests: %0d sent, %0d uncontended, %0d timed (%0.1f to %0.1f ns)",
             requests_total, requests_uncontended, requests_timed,
             (requests_timed > 0) ? smallest_timed_ns : 0.0, largest_timed_ns);
    $display("requests: %0d contended (row slot %0d, slot guard %0d, alignment or lane enable %0d, credit %0d, largest granted %0.1f ns)",
             requests_contended, contended_by_row, contended_by_guard, contended_by_alignment,
             contended_by_credit, largest_contended_ns);
    $display("requests: %0d undecided (slot guard %0d, credit %0d, pause %0d, other %0d), %0d in a pause, %0d met by a reset, %0d answered early",
             requests_undecided, undecided_by_guard, undecided_by_credit, undecided_by_pause,
             undecided_by_other, requests_paused, requests_reset, requests_other);
    report_credit();
  endfunction

  // summary of the credit comparison; a probe that saw no decode has not run
  function automatic void report_credit();
    if (!probe_present) begin
      $display("credit: not probed, bounded from the pins alone");
      return;
    end
    if (credit_samples == 0)
      fail("the credit probe saw no request decode");
    $display("credit: probed at %0d decodes, decode %0.1f to %0.1f ns after the CRC word, %0d without a decode",
             credit_samples / 2, (credit_samples > 0) ? shortest_decode_ns : 0.0, longest_decode_ns,
             credit_undecoded);
    $display("credit: %0d samples, %0d below the pin bound, %0d above it, smallest margins %0d and %0d",
             credit_samples, credit_below_floor, credit_above_ceiling, smallest_floor_margin,
             smallest_ceiling_margin);
    $display("credit: %0d requests decided that the pins left open, %0d of them timed (up to %0.1f ns), %0d changing across 8 at the decode",
             credit_decided, credit_newly_timed, largest_newly_timed_ns, credit_straddles);
  endfunction

endpackage
