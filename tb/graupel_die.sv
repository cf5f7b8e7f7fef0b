// pixel-die lane model

module graupel_die
  import graupel_model::*;
  import graupel_bench::*;
#(
  parameter int LANE = 0,
  parameter real PHASE_NS = 0.0
) (
  output logic       lane_clk,
  output logic [7:0] lane_data,
  output logic       lane_frame,
  input  logic [3:0] lane_grant,
  input  logic       lane_rst_n,
  input  logic       enable
);

  typedef enum int {BURST_NONE, BURST_ROW_SEGMENT, BURST_EVENT, BURST_REQUEST_WORDS, BURST_ACK,
                    BURST_ROW_REPEAT} burst_kind_t;

  // transmit state
  logic [17:0] current_word;
  logic [17:0] next_word;
  logic [15:0] transmit[$];
  burst_kind_t burst_kind;
  bit burst_first;
  bit burst_bad;
  event_t burst_events[$];
  logic [15:0] burst_payload[$];
  logic [15:0] row_words[$];
  bit repeat_due;
  int burst_slot;
  real burst_end_ns;
  int burst_end_count;

  // grant state
  logic [3:0] last_grant;
  bit grant_seen;
  real grant_change_ns;
  bit pending_row;
  int pending_events;
  bit paused;
  bit pause_ack_due;
  bit pause_answered;
  real pause_ack_ns;
  bit request_outstanding;
  int request_count;
  real request_crc_ns;
  real wait_start_us;
  bit waiting;
  real request_retry_ns;
  bit after_lane_reset;

  // grant order after a pause
  bit request_due_after_pause;
  bit after_pause;
  bit pause_follows_request;
  real last_event_grant_ns;

  // figures of this lane
  int bursts_sent;
  int events_sent;
  int rows_sent;

  initial begin
    grant_change_ns = 0;
    forever begin
      @(lane_grant);
      grant_change_ns = now_ns();
    end
  end

  initial begin
    lane_clk = 0;
    lane_data = '0;
    lane_frame = 0;
    current_word = '0;
    next_word = '0;
    burst_kind = BURST_NONE;
    last_grant = '0;
    grant_seen = 0;
    pending_row = 0;
    pending_events = 0;
    paused = 0;
    pause_ack_due = 0;
    pause_answered = 0;
    pause_ack_ns = 0;
    request_outstanding = 0;
    waiting = 0;
    request_retry_ns = 0;
    after_lane_reset = 0;
    request_due_after_pause = 0;
    after_pause = 0;
    pause_follows_request = 0;
    last_event_grant_ns = -1.0e9;
    bursts_sent = 0;
    events_sent = 0;
    rows_sent = 0;
    burst_end_ns = -1.0e9;
    burst_end_count = 0;
    repeat_due = 0;
    #(PHASE_NS * 1.0ns);
    fork
      forever begin
        // skip whole periods while stopped, so the phase is kept
        if (lane_clock_stopped[LANE]) begin
          lane_clk = 0;
          #10ns;
        end else begin
          lane_clk = 1;
          #5ns;
          lane_clk = 0;
          #5ns;
        end
      end
    join_none
    forever begin
      @(posedge lane_clk);
      sample_grant();
      check_discard();
      #2.5ns;
      lane_data = current_word[15:8];
      lane_frame = current_word[17];
      #5ns;
      next_word = choose_word();
      lane_data = next_word[7:0];
      lane_frame = next_word[16];
      current_word = next_word;
    end
  end

  // forget the link state on a lane reset or a 0000 grant
  function automatic void drop_link(string reason);
    if (burst_kind != BURST_NONE) begin
      $display("[%0.0f ns] lane %0d: %s cuts a burst in progress", now_ns(), LANE, reason);
      // a cut burst may be counted as bad once the next header arrives
      if (!core_in_reset)
        board.cut_bursts++;
      if (burst_kind == BURST_ROW_SEGMENT && burst_slot < slots.size())
        slots[burst_slot].row_end_ns[LANE] = now_ns();
    end
    if (request_outstanding)
      request_answered(LANE, ANSWER_CUT, grant_change_ns);
    transmit = {};
    burst_kind = BURST_NONE;
    pending_row = 0;
    pending_events = 0;
    paused = 0;
    pause_ack_due = 0;
    request_outstanding = 0;
  endfunction

  always @(negedge lane_rst_n) begin
    if (board != null) begin
      drop_link("lane reset");
      if (now_ns() - burst_end_ns < 600.0)
        board.mark_optional(LANE, burst_end_count);
      board.now_ns = now_ns();
      board.lane_reset(LANE);
      lane_reset_log[LANE].push_back(now_ns());
      pause_ends(LANE, now_ns(), 1);
      rows_cut(LANE, now_ns());
      reset_idle_due[LANE] = 0;
      after_lane_reset = 1;
      request_due_after_pause = 0;
    end
  end

  // grants are taken at the die's rising edge
  function automatic void sample_grant();
    logic [3:0] grant;
    logic [2:0] code;
    grant = lane_grant;

    // a lane in reset shows 0000 until two lane cycles after the release
    if (enable && (!lane_rst_n || now_ns() - lane_release_ns[LANE] < 15.0)) begin
      if (!core_in_reset) begin
        if (!lane_rst_n && now_ns() - lane_reset_ns[LANE] > 1.0 && grant !== 4'b0000)
          fail($sformatf("lane %0d: grant %b during lane reset", LANE, grant));
        else if (lane_rst_n && grant !== 4'b0000)
          fail($sformatf("lane %0d: grant %b %0.1f ns after the lane reset ends", LANE, grant,
                         now_ns() - lane_release_ns[LANE]));
      end
      last_grant = 4'b0000;
      grant_seen = after_lane_reset;
      return;
    end
    if (!enable || !lane_rst_n) begin
      last_grant = grant;
      grant_seen = 0;
      return;
    end
    if (!grant_seen) begin
      last_grant = grant;
      grant_seen = 1;
      return;
    end
    if (grant == last_grant)
      return;
    code = grant[2:0];
    if (now_ns() > lane_off_from_ns[LANE] && now_ns() < lane_off_until_ns[LANE])
      fail($sformatf("lane %0d: grant %b while the lane is not enabled", LANE, grant));
    if (after_lane_reset && code != GRANT_IDLE && !grant[3])
      fail($sformatf("lane %0d: first grant %b after a lane reset has bit 3 clear", LANE, grant));
    else if (grant[3] == last_grant[3] && code != GRANT_IDLE)
      fail($sformatf("lane %0d: grant %b follows %b without a new sequence bit", LANE, grant,
                     last_grant));
    after_lane_reset = 0;
    if (code == last_grant[2:0] && !core_in_reset)
      equal_grant_pairs++;
    last_grant = grant;

    // 0000 ends the request, any unused grant and a burst in progress; a core reset
    // shows at the pins only this way
    if (grant == 4'b0000) begin
      if (request_outstanding)
        $display("[%0.0f ns] lane %0d: grant 0000 ends the outstanding request", now_ns(), LANE);
      if (!core_in_reset)
        pause_ends(LANE, grant_change_ns, 0);
      drop_link("grant 0000");
      take_reset_idle();
      return;
    end

    if (paused && !pause_answered && (code == GRANT_IDLE || code[2]))
      fail($sformatf("lane %0d: grant %b ends a pause that has no valid acknowledge", LANE, grant));

    case (code)
      GRANT_IDLE: begin
        // a request still on the wire reaches the block after the idle, so it stays
        if (burst_kind != BURST_REQUEST_WORDS && request_outstanding) begin
          request_outstanding = 0;
          request_answered(LANE, ANSWER_IDLE, grant_change_ns);
        end
        pause_ends(LANE, grant_change_ns, 0);
        take_reset_idle();
        paused = 0;
        pending_row = 0;
        pending_events = 0;
      end
      GRANT_ROW: begin
        if (burst_kind == BURST_EVENT || burst_kind == BURST_ROW_SEGMENT)
          fail($sformatf("lane %0d: row grant while a burst is in progress", LANE));
        pending_row = 1;
        pending_events = 0;
      end
      GRANT_PAUSE: begin
        pause_grants++;
        $display("[%0.0f ns] lane %0d: pause", now_ns(), LANE);
        if (reset_idle_due[LANE])
          fail($sformatf("lane %0d: pause before the idle grant that follows a core reset", LANE));
        reset_idle_due[LANE] = 0;
        request_due_after_pause = 1;
        after_pause = 1;
        pause_follows_request = burst_kind == BURST_REQUEST_WORDS ||
                                (request_outstanding && now_ns() - request_crc_ns < 300.0);
        take_request_answer(0);
        pause_begins(LANE, grant_change_ns, 0);
        paused = 1;
        pause_ack_due = 1;
        pause_answered = 0;
        pause_ack_ns = now_ns();
        pending_events = 0;
        pending_row = 0;
      end
      3'b011: fail($sformatf("lane %0d: grant code 011 is never sent", LANE));
      default: begin
        if (burst_kind == BURST_EVENT || burst_kind == BURST_ROW_SEGMENT)
          fail($sformatf("lane %0d: event grant while a burst is in progress", LANE));
        else if (pending_events > 0)
          fail($sformatf("lane %0d: second event grant before the granted burst was sent", LANE));
        else if (now_ns() - burst_end_ns < 40.0)
          fail($sformatf("lane %0d: event grant %0.1f ns after the burst's CRC word left the die",
                         LANE, now_ns() - burst_end_ns));
        if (!request_outstanding)
          fail($sformatf("lane %0d: event grant without a request", LANE));
        else if (grant_event_limit(code) > size_class_roundup(request_count))
          fail($sformatf("lane %0d: grant of %0d events for a request of %0d", LANE,
                         grant_event_limit(code), request_count));
        if (aligned_ns < 0)
          fail($sformatf("lane %0d: event grant before the timebase has aligned", LANE));
        if (reset_idle_due[LANE])
          fail($sformatf("lane %0d: event grant before the idle grant that follows a core reset",
                         LANE));
        // the block needs 40 ns to decode a request, as for a burst
        if (request_due_after_pause)
          fail($sformatf("lane %0d: event grant after a pause, before the die's next request",
                         LANE));
        else if (after_pause && grant_change_ns - request_crc_ns < 40.0)
          fail($sformatf("lane %0d: event grant %0.1f ns after the request that followed a pause",
                         LANE, grant_change_ns - request_crc_ns));
        else if (pause_follows_request)
          pause_requests_checked++;
        reset_idle_due[LANE] = 0;
        request_due_after_pause = 0;
        after_pause = 0;
        pause_follows_request = 0;
        last_event_grant_ns = now_ns();
        check_burst_fits(grant_event_limit(code));
        event_grants++;
        take_request_answer(1);
        paused = 0;
        waiting = 0;
        pending_events = grant_event_limit(code);
        pending_row = 0;
      end
    endcase
  endfunction

  // the first idle grant after a core reset comes once the timebase is aligned and ends a
  // pause, so requests sent before it are not answered
  function automatic void take_reset_idle();
    if (!reset_idle_due[LANE] || core_in_reset || aligned_ns < 0)
      return;
    reset_idle_due[LANE] = 0;
    request_due_after_pause = burst_kind != BURST_REQUEST_WORDS;
    after_pause = 1;
    $display("[%0.0f ns] lane %0d: idle grant after the core reset", now_ns(), LANE);
  endfunction

  // a granted burst started 200 ns late must end 300 ns before the next row slot; 100 ns is
  // allowed for the grant path, which both the grant and the slot start pass through
  function automatic void check_burst_fits(int limit);
    real spare;
    if (slot_index < 0 || now_ns() - row_time_changed_ns < 3.0 * row_time * core_period_ns)
      return;
    spare = next_slot_ns - (now_ns() + 200.0 + (2 * limit + 2) * 10.0);
    if (spare < smallest_slot_spare_ns)
      smallest_slot_spare_ns = spare;
    if (spare < 200.0)
      fail($sformatf("lane %0d: grant of %0d events ends %0.0f ns before the next row slot", LANE,
                     limit, spare));
  endfunction

  // an event or pause grant answers the request; the turnaround is judged after the run
  function automatic void take_request_answer(bit event_grant);
    if (!request_outstanding)
      return;
    request_outstanding = 0;
    request_answered(LANE, event_grant ? ANSWER_EVENTS : ANSWER_PAUSE, grant_change_ns);
  endfunction

  // events held past 900 us without an event grant are discarded
  function automatic void check_discard();
    if (held[LANE].size() == 0 || !waiting)
      return;
    if (real'(die_us) - wait_start_us < 900.0)
      return;
    $display("[%0.0f ns] lane %0d: discards %0d events held for 900 us", now_ns(), LANE,
             held[LANE].size());
    board.die_discard_times[LANE].push_back(now_ns());
    held[LANE] = {};
    if (request_outstanding)
      request_answered(LANE, ANSWER_DISCARD, now_ns());
    request_outstanding = 0;
    wait_start_us = real'(die_us);
  endfunction

  // start a burst: header, payload and CRC word
  function automatic void start_burst(burst_kind_t kind, logic [15:0] words[$], bit bad);
    transmit = words;
    burst_kind = kind;
    burst_bad = bad;
    burst_first = 1;
    bursts_sent++;
  endfunction

  function automatic void start_row_segment();
    logic [15:0] words[$];
    bit bad;
    burst_payload = {};
    for (int i = 0; i < ROW_SEGMENT_WORDS; i++)
      burst_payload.push_back(16'(next_random()));
    burst_slot = slot_index;
    board.now_ns = now_ns();
    board.row_segment_started(burst_slot);
    row_burst(slot_row, burst_payload, words);
    row_words = words;
    bad = 0;
    if (corrupt_next[LANE] == CORRUPT_ROW_SEGMENT) begin
      words[words.size() - 1] ^= 16'h0100;
      bad = 1;
      corrupt_next[LANE] = CORRUPT_NONE;
      board.bad_bursts++;
      $display("[%0.0f ns] lane %0d: row %0d sent with a bad CRC", now_ns(), LANE, slot_row);
    end
    start_burst(BURST_ROW_SEGMENT, words, bad);
  endfunction

  function automatic void start_event_burst(int limit);
    logic [31:0] event_words[$];
    logic [15:0] words[$];
    int count;
    bit bad;
    corruption_t corruption;

    corruption = corrupt_next[LANE];
    count = (held[LANE].size() < limit) ? held[LANE].size() : limit;
    if (corruption == CORRUPT_OVER_LIMIT && held[LANE].size() > limit && limit < 64)
      count = limit + 1;
    else if (corruption == CORRUPT_OVER_LIMIT || corruption == CORRUPT_REQUEST ||
             corruption == CORRUPT_ROW_SEGMENT)
      corruption = CORRUPT_NONE;
    if (corruption == CORRUPT_TRUNCATE && held[LANE].size() <= count)
      corruption = CORRUPT_NONE;

    burst_events = {};
    for (int i = 0; i < count; i++) begin
      event_t e;
      e = held[LANE].pop_front();
      if (corruption == CORRUPT_ROW_1023 && i == count / 2)
        e.word[31:22] = TIME_HIGH_ROW;
      burst_events.push_back(e);
      event_words.push_back(e.word);
    end
    event_burst(event_words, words);

    bad = 1;
    case (corruption)
      CORRUPT_CRC: words[words.size() - 1] ^= 16'h8000;
      CORRUPT_PAYLOAD: words[1] ^= 16'h0004;
      CORRUPT_RESERVED: begin
        words[0][10] = 1'b1;
        words[words.size() - 1] = crc16(words[0:words.size() - 2]);
      end
      CORRUPT_TRUNCATE: words = words[0:words.size() / 2];
      CORRUPT_ROW_1023, CORRUPT_OVER_LIMIT: ;
      default: bad = 0;
    endcase
    if (bad) begin
      $display("[%0.0f ns] lane %0d: bad event burst (%s) of %0d events", now_ns(), LANE,
               corruption.name(), count);
      corrupt_next[LANE] = CORRUPT_NONE;
      board.bad_bursts++;
      bad_burst_ns[LANE].push_back(now_ns() + 10.0 * words.size());
      bad_burst_events[LANE].push_back(count);
    end
    events_sent += count;
    start_burst(BURST_EVENT, words, bad);
  endfunction

  function automatic void start_request();
    logic [15:0] words[$];
    bit bad;
    request_count = (held[LANE].size() > 1023) ? 1023 : held[LANE].size();
    request_burst(request_count, words);
    bad = 0;
    if (corrupt_next[LANE] == CORRUPT_REQUEST) begin
      words[1] ^= 16'h0001;
      bad = 1;
      corrupt_next[LANE] = CORRUPT_NONE;
      board.bad_bursts++;
      $display("[%0.0f ns] lane %0d: request sent with a bad CRC", now_ns(), LANE);
    end
    request_outstanding = !bad;
    if (bad)
      request_retry_ns = now_ns() + 1000.0;
    else
      request_started(LANE);
    if (!waiting) begin
      waiting = 1;
      wait_start_us = real'(die_us);
    end
    start_burst(BURST_REQUEST_WORDS, words, bad);
  endfunction

  function automatic void start_pause_ack();
    logic [15:0] words[$];
    pause_ack_burst(words);
    if (corrupt_next[LANE] == CORRUPT_ACK_RESERVED) begin
      words[0][5] = 1'b1;
      words[1] = crc16(words[0:0]);
      corrupt_next[LANE] = CORRUPT_NONE;
      board.bad_bursts++;
      pause_ack_due = 1;
      pause_ack_ns = now_ns() + 5000.0;
      $display("[%0.0f ns] lane %0d: pause acknowledge with a reserved bit set", now_ns(), LANE);
      start_burst(BURST_ACK, words, 1);
      return;
    end
    start_burst(BURST_ACK, words, 0);
  endfunction

  // a burst's last word has gone out
  function automatic void finish_burst();
    case (burst_kind)
      BURST_ROW_SEGMENT: begin
        board.now_ns = now_ns();
        board.row_segment(burst_slot, LANE, burst_payload, burst_bad);
        if (burst_slot < slots.size())
          slots[burst_slot].row_end_ns[LANE] = now_ns();
        rows_sent++;
        repeat_due = repeat_row[LANE];
      end
      BURST_ROW_REPEAT:
        repeat_row[LANE] = 0;
      BURST_EVENT: begin
        foreach (burst_events[i])
          burst_events[i].sent_ns = now_ns();
        if (!burst_bad)
          board.events_committed(LANE, burst_events);
        burst_end_ns = now_ns();
        burst_end_count = burst_bad ? 0 : burst_events.size();
      end
      BURST_REQUEST_WORDS: begin
        request_crc_ns = now_ns();
        if (!paused)
          request_due_after_pause = 0;
        if (!burst_bad)
          request_sent(LANE);
      end
      BURST_ACK:
        if (!burst_bad)
          pause_answered = 1;
      default: ;
    endcase
    burst_kind = BURST_NONE;
  endfunction

  function automatic bit request_waiting();
    return request_outstanding && burst_kind == BURST_NONE;
  endfunction

  function automatic bit sending_events(int words_left);
    return burst_kind == BURST_EVENT && transmit.size() > words_left;
  endfunction

  function automatic bit sending_row(int words_left);
    return burst_kind == BURST_ROW_SEGMENT && transmit.size() > words_left;
  endfunction

  // next lane word {H, V, data}
  function automatic logic [17:0] choose_word();
    logic [15:0] word;
    bit header;
    if (!enable || !lane_rst_n)
      return '0;

    // the lane takes words once its reset has been released for two lane cycles
    if (now_ns() - lane_release_ns[LANE] < 20.0)
      return '0;

    if (transmit.size() == 0) begin
      if (repeat_due) begin
        // the same segment again at once, which its used grant does not allow
        repeat_due = 0;
        board.bad_bursts++;
        if (board.find_row(burst_slot) != null)
          board.find_row(burst_slot).loose[LANE] = 1;
        $display("[%0.0f ns] lane %0d: row %0d sent again without a grant", now_ns(), LANE, slot_row);
        start_burst(BURST_ROW_REPEAT, row_words, 1);
      end else if (pending_row) begin
        // start the segment late when told to, still inside the 200 ns allowed
        if (now_ns() - grant_change_ns < row_start_delay_ns[LANE])
          return '0;
        pending_row = 0;
        start_row_segment();
      end else if (pause_ack_due && now_ns() >= pause_ack_ns) begin
        pause_ack_due = 0;
        start_pause_ack();
      end else if (pending_events > 0 && !paused) begin
        int limit;
        limit = pending_events;
        pending_events = 0;
        if (held[LANE].size() > 0)
          start_event_burst(limit);
      end else if (!paused && !request_outstanding && held[LANE].size() > 0 &&
                   (!hold_requests[LANE] || request_now[LANE]) && now_ns() >= request_retry_ns) begin
        request_now[LANE] = 0;
        start_request();
      end
    end
    if (transmit.size() == 0)
      return '0;

    header = burst_first;
    burst_first = 0;
    word = transmit.pop_front();
    if (transmit.size() == 0)
      finish_burst();
    return {header, 1'b1, word};
  endfunction

endmodule
