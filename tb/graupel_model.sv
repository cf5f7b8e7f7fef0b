// graupel-seq reference model

package graupel_model;

  localparam int LANES = 4;
  localparam int ROW_SEGMENT_WORDS = 200;
  localparam int ROW_PACKET_WORDS = 200;
  localparam logic [9:0] TIME_HIGH_ROW = 10'd1023;
  localparam logic [31:0] PAD_ENTRY = 32'hFFFC_0000;

  localparam logic [1:0] BURST_ROW = 2'b00;
  localparam logic [1:0] BURST_EVENTS = 2'b01;
  localparam logic [1:0] BURST_REQUEST = 2'b10;
  localparam logic [1:0] BURST_PAUSE_ACK = 2'b11;

  localparam logic [2:0] GRANT_IDLE = 3'b000;
  localparam logic [2:0] GRANT_ROW = 3'b001;
  localparam logic [2:0] GRANT_PAUSE = 3'b010;

  localparam logic [3:0] PACKET_ROW = 4'b0001;
  localparam logic [3:0] PACKET_EVENTS = 4'b0010;
  localparam logic [3:0] PACKET_TRAILER = 4'b0011;

  localparam int ROW_TIME_RESET = 1591;
  localparam int WINDOW_US_RESET = 10;
  localparam int CLOSE_US_RESET = 3;

  // one event as the die sends it
  typedef struct {
    logic [31:0] word;
    longint      die_time;
    int          lane;
    bit          optional;
    real         sent_ns;
  } event_t;

  // configuration word
  typedef struct {
    int row_time;
    int window_us;
    int close_us;
    logic [3:0] lane_enable;
    logic [4:0] reserved;
  } config_t;

  function automatic config_t reset_config();
    config_t c;
    c.row_time = ROW_TIME_RESET;
    c.window_us = WINDOW_US_RESET;
    c.close_us = CLOSE_US_RESET;
    c.lane_enable = 4'b1111;
    c.reserved = '0;
    return c;
  endfunction

  function automatic logic [31:0] config_word(config_t c);
    return {c.reserved, c.lane_enable, c.close_us[3:0], c.window_us[7:0], c.row_time[10:0]};
  endfunction

  function automatic logic [31:0] status_word(int crc_errors, int rows_dropped, int late_events,
                                              int early_closes);
    return {saturate8(early_closes), saturate8(late_events), saturate8(rows_dropped),
            saturate8(crc_errors)};
  endfunction

  function automatic logic [7:0] saturate8(int value);
    return (value > 255) ? 8'd255 : value[7:0];
  endfunction

  // CRC-16, polynomial 0x1021, MSB first
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [15:0] word);
    for (int b = 15; b >= 0; b--) begin
      logic feedback;
      feedback = crc[15] ^ word[b];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(logic [15:0] words[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (words[i])
      crc = crc16_step(crc, words[i]);
    return crc;
  endfunction

  // event word fields
  function automatic logic [31:0] make_event(int row, int column, bit polarity, longint die_time);
    logic [9:0] offset;
    offset = die_time[9:0];
    return {row[9:0], column[10:0], polarity, offset};
  endfunction

  function automatic int event_row(logic [31:0] word);
    return int'(word[31:22]);
  endfunction

  function automatic int event_lane(logic [31:0] word);
    return int'(word[21:11]) / 320;
  endfunction

  function automatic logic [31:0] time_high_entry(logic [13:0] upper);
    return {TIME_HIGH_ROW, 8'd0, upper};
  endfunction

  // burst encoders; each returns header, payload and CRC word
  function automatic void close_burst(ref logic [15:0] words[$]);
    words.push_back(crc16(words));
  endfunction

  function automatic void row_burst(int row, logic [15:0] payload[$], ref logic [15:0] words[$]);
    words = {};
    words.push_back({BURST_ROW, 4'd0, row[9:0]});
    foreach (payload[i])
      words.push_back(payload[i]);
    close_burst(words);
  endfunction

  function automatic void event_burst(logic [31:0] events[$], ref logic [15:0] words[$]);
    int count;
    count = events.size();
    words = {};
    words.push_back({BURST_EVENTS, 7'd0, count[6:0]});
    foreach (events[i]) begin
      words.push_back(events[i][15:0]);
      words.push_back(events[i][31:16]);
    end
    close_burst(words);
  endfunction

  function automatic void request_burst(int count, ref logic [15:0] words[$]);
    words = {};
    words.push_back({BURST_REQUEST, 4'd0, count[9:0]});
    close_burst(words);
  endfunction

  function automatic void pause_ack_burst(ref logic [15:0] words[$]);
    words = {};
    words.push_back({BURST_PAUSE_ACK, 14'd0});
    close_burst(words);
  endfunction

  // grant code to event limit
  function automatic int grant_event_limit(logic [2:0] code);
    return code[2] ? (8 << code[1:0]) : 0;
  endfunction

  function automatic int size_class_roundup(int count);
    if (count <= 8) return 8;
    if (count <= 16) return 16;
    if (count <= 32) return 32;
    return 64;
  endfunction

  // row packet
  function automatic logic [63:0] row_header(int frame, int row, logic [3:0] crc_flags);
    logic [63:0] header;
    header = '0;
    header[63:60] = PACKET_ROW;
    header[59:44] = frame[15:0];
    header[41:32] = row[9:0];
    header[3:0] = crc_flags;
    return header;
  endfunction

  // lane k's segment words land in data words 50k to 50k+49, four per word
  function automatic logic [63:0] row_data_word(int index, logic [15:0] segment[$]);
    int offset;
    offset = 4 * (index % 50);
    return {segment[offset + 3], segment[offset + 2], segment[offset + 1], segment[offset]};
  endfunction

  // event packet
  function automatic logic [63:0] event_header(int window, bit frame_started, int frame,
                                               bit overflow);
    logic [63:0] header;
    header = '0;
    header[63:60] = PACKET_EVENTS;
    header[59:44] = window[15:0];
    if (frame_started)
      header[43:28] = frame[15:0];
    header[1] = frame_started;
    header[0] = overflow;
    return header;
  endfunction

  function automatic logic [63:0] trailer(int events, int late, int crc_errors,
                                          logic [3:0] discards, bit overflow);
    logic [63:0] word;
    word = '0;
    word[63:60] = PACKET_TRAILER;
    word[59:44] = events[15:0];
    word[43:32] = late[11:0];
    word[31:16] = crc_errors[15:0];
    word[7:4] = discards;
    word[0] = overflow;
    return word;
  endfunction

  // merge order: time, then lane; one lane keeps its own order
  function automatic bit merge_before(longint time_a, int lane_a, longint time_b, int lane_b);
    if (time_a != time_b)
      return time_a < time_b;
    return lane_a < lane_b;
  endfunction

  // entries of one window from its events, each with its full time
  function automatic void merge_window(logic [31:0] words[$], longint times[$],
                                       ref logic [31:0] entries[$]);
    int order[$];
    longint upper;
    bit have_upper;

    // sort stably by time, then lane
    foreach (words[i]) begin
      int position;
      position = order.size();
      while (position > 0 &&
             merge_before(times[i], event_lane(words[i]),
                          times[order[position - 1]], event_lane(words[order[position - 1]])))
        position--;
      order.insert(position, i);
    end

    // emit time-high words where the upper bits change
    entries = {};
    have_upper = 0;
    upper = 0;
    foreach (order[k]) begin
      longint event_upper;
      event_upper = (times[order[k]] >> 10) & 64'h3FFF;
      if (!have_upper || event_upper != upper) begin
        entries.push_back(time_high_entry(event_upper[13:0]));
        upper = event_upper;
        have_upper = 1;
      end
      entries.push_back(words[order[k]]);
    end
  endfunction

  // two entries to a word, the earlier in bits 31:0
  function automatic void pack_entries(logic [31:0] entries[$], ref logic [63:0] packed_words[$]);
    packed_words = {};
    for (int i = 0; i < entries.size(); i += 2) begin
      logic [31:0] second;
      second = (i + 1 < entries.size()) ? entries[i + 1] : PAD_ENTRY;
      packed_words.push_back({second, entries[i]});
    end
  endfunction

  // row record kept by the scoreboard
  class row_record;
    int slot;
    int frame;
    int row;
    logic [15:0] segments[LANES][$];
    bit sent[LANES];
    bit bad[LANES];
    bit missing[LANES];
    bit loose[LANES];
    real end_ns[LANES];
    real start_ns;
    real passed_ns;
    real passed_decision_ns;
    int passed_window;

    function new(int slot, int frame, int row, real start_ns);
      this.slot = slot;
      this.frame = frame;
      this.row = row;
      this.start_ns = start_ns;
      passed_ns = -1.0;
      passed_window = 0;
      foreach (sent[k]) begin
        sent[k] = 0;
        bad[k] = 0;
        missing[k] = 0;
        loose[k] = 0;
        end_ns[k] = 0;
      end
    endfunction

    // a segment ends with its CRC word, or without one when its lane is reset or a newer row starts
    function bit complete();
      foreach (sent[k])
        if (!sent[k] && !missing[k])
          return 0;
      return 1;
    endfunction

    function real complete_ns();
      real latest;
      latest = 0;
      foreach (end_ns[k])
        if (end_ns[k] > latest)
          latest = end_ns[k];
      return latest;
    endfunction

    // a flag is clear only for a segment that ended with a good CRC
    function logic [3:0] crc_flags();
      logic [3:0] flags;
      foreach (sent[k])
        flags[k] = missing[k] || !sent[k] || bad[k];
      return flags;
    endfunction

    function bit lane_checked(int lane);
      return sent[lane] && !missing[lane] && !loose[lane];
    endfunction

    function logic [63:0] data_word(int index);
      return row_data_word(index, segments[index / 50]);
    endfunction
  endclass

  // one window as it came out: its start, and each lane's events with the time their burst
  // left the die, for the credit bound of the grant turnaround check
  class window_record;
    int core_resets;
    longint start;
    longint offset;
    bit overflow;
    real trailer_ns;
    real sent_ns[LANES][$];
    longint upper[LANES][$];
  endclass

  // output stream scoreboard
  class scoreboard;
    int errors;
    int max_printed;
    real now_ns;

    // expected events per lane, in the order sent
    event_t expected[LANES][$];
    int events_sent;
    int events_received;

    // die time to block time, learned after each core reset
    bit offset_known;
    longint time_offset;
    longint align_die_time;
    bit first_start_checked;
    logic [31:0] deferred_words[$];
    longint deferred_differences[$];
    longint deferred_die_times[$];

    // window length in force, and the one before a change
    int window_us;
    int window_us_previous;
    bit window_change_open;
    bit exact_windows;
    bit have_window;
    int windows_seen;

    // every window of the run, across core resets
    window_record window_log[$];
    int core_resets;

    // windows since the core reset: start time, newest in-window event, trailer time
    longint window_start[$];
    longint window_newest[$];
    longint window_trailer_die[$];
    bit frame_flag_seen[$];
    int frame_number_seen[$];

    // frame starts since the core reset, in die time
    longint frame_start_times[$];

    // output parser
    int packet_kind;
    int previous_kind;
    logic [63:0] packet_words[$];
    real packet_start_ns;
    real decision_ns;
    longint die_now;

    // rows
    row_record rows[$];
    int rows_received;
    int rows_dropped;
    int rows_incomplete;

    // counters since the core reset
    int bad_bursts;
    int cut_bursts;
    int trailer_crc_sum;
    int early_closes;
    int late_total;
    int window_late_count[longint];
    real window_first_header_ns[longint];
    int time_events[longint];

    // discards
    real die_discard_times[LANES][$];
    real flagged_discard_times[LANES][$];

    function new();
      errors = 0;
      max_printed = 30;
      now_ns = 0;
      window_us = WINDOW_US_RESET;
      window_us_previous = WINDOW_US_RESET;
      window_change_open = 0;
      exact_windows = 0;
      decision_ns = 0;
      die_now = 0;
      events_sent = 0;
      events_received = 0;
      rows_received = 0;
      rows_dropped = 0;
      rows_incomplete = 0;
      windows_seen = 0;
      core_resets = 0;
      clear_after_reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= max_printed)
        $display("ERROR at %0.1f ns: %s", now_ns, message);
      if (errors == max_printed)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void clear_after_reset();
      offset_known = 0;
      time_offset = 0;
      align_die_time = -1;
      first_start_checked = 0;
      deferred_words = {};
      deferred_differences = {};
      deferred_die_times = {};
      have_window = 0;
      window_start = {};
      window_newest = {};
      window_trailer_die = {};
      frame_flag_seen = {};
      frame_number_seen = {};
      packet_kind = 0;
      previous_kind = 0;
      packet_words = {};
      frame_start_times = {};
      bad_bursts = 0;
      cut_bursts = 0;
      trailer_crc_sum = 0;
      early_closes = 0;
      late_total = 0;
      foreach (expected[k])
        expected[k] = {};
      rows = {};
    endfunction

    // a core reset loses everything the block holds
    function void core_reset();
      int pending;
      pending = 0;
      foreach (expected[k])
        pending += expected[k].size();
      $display("scoreboard: core reset, %0d events and %0d rows in flight are given up",
               pending, rows.size());
      core_resets++;
      clear_after_reset();
    endfunction

    // the newest events of a lane may or may not have been committed
    function void mark_optional(int lane, int count);
      for (int i = expected[lane].size() - 1; i >= 0 && i >= expected[lane].size() - count; i--)
        expected[lane][i].optional = 1;
    endfunction

    function void events_committed(int lane, event_t burst[$]);
      foreach (burst[i]) begin
        expected[lane].push_back(burst[i]);
        events_sent++;
      end
    endfunction

    function void frame_started(longint die_time);
      frame_start_times.push_back(die_time);
    endfunction

    function void window_length_changed(int new_window_us);
      window_us_previous = window_us;
      window_us = new_window_us;
      window_change_open = 1;
    endfunction

    function void window_change_settled();
      window_change_open = 0;
    endfunction

    // rows, by slot
    function row_record find_row(int slot);
      foreach (rows[i])
        if (rows[i].slot == slot)
          return rows[i];
      return null;
    endfunction

    // lanes in reset at the slot start get no segment in; lanes near a release may or may not
    function void row_slot(int slot, int frame, int row, logic [3:0] in_reset, logic [3:0] unsure);
      row_record record;
      record = new(slot, frame, row, now_ns);
      foreach (record.missing[k]) begin
        record.loose[k] = unsure[k];
        if (in_reset[k] && !unsure[k]) begin
          record.missing[k] = 1;
          record.end_ns[k] = now_ns;
        end
      end
      rows.push_back(record);
    endfunction

    // the first segment of a newer row ends every older row
    function void row_segment_started(int slot);
      foreach (rows[i])
        if (rows[i].slot < slot)
          foreach (rows[i].missing[k])
            if (!rows[i].sent[k] && !rows[i].missing[k]) begin
              rows[i].missing[k] = 1;
              rows[i].end_ns[k] = now_ns;
            end
    endfunction

    function void row_segment(int slot, int lane, logic [15:0] payload[$], bit bad);
      row_record record;
      record = find_row(slot);
      if (record == null) begin
        error($sformatf("lane %0d sent a row segment for unknown slot %0d", lane, slot));
        return;
      end
      if (record.missing[lane])
        record.loose[lane] = 1;
      record.segments[lane] = payload;
      record.sent[lane] = 1;
      record.bad[lane] = bad;
      record.end_ns[lane] = now_ns;
    endfunction

    // a lane reset ends the lane's segment of every open row, the one being sent included
    function void lane_reset(int lane);
      foreach (rows[i])
        if (!rows[i].sent[lane] && !rows[i].missing[lane]) begin
          rows[i].missing[lane] = 1;
          rows[i].end_ns[lane] = now_ns;
        end
    endfunction

    // output words, one call per transfer
    function void output_word(logic [63:0] data, bit last);
      if (packet_words.size() == 0) begin
        packet_start_ns = now_ns;
        case (data[63:60])
          PACKET_ROW: packet_kind = 1;
          PACKET_EVENTS: begin
            packet_kind = 2;
            rows_waiting(int'(data[59:44]));
          end
          default: begin
            error($sformatf("packet starts with unknown type %h (word %h)", data[63:60], data));
            packet_kind = 0;
            if (!last)
              packet_words.push_back(data);
            return;
          end
        endcase
      end
      packet_words.push_back(data);
      if (packet_kind == 1 && packet_words.size() == ROW_PACKET_WORDS + 1 && !last)
        error("row packet is not closed by out_last after 200 data words");
      if (packet_kind == 1 && last && packet_words.size() != ROW_PACKET_WORDS + 1)
        error($sformatf("row packet ends after %0d words", packet_words.size()));
      if (last) begin
        if (packet_kind == 1 && packet_words.size() == ROW_PACKET_WORDS + 1)
          check_row_packet();
        else if (packet_kind == 2)
          check_event_packet();
        previous_kind = packet_kind;
        packet_words = {};
        packet_kind = 0;
      end
    endfunction

    // rows whose segments had all ended well before the packer chose an event packet; right
    // after a row packet the event packet may go first, as it is never held off for two
    function void rows_waiting(int window);
      if (previous_kind == 1)
        return;
      foreach (rows[i]) begin
        bit sure;
        sure = rows[i].complete();
        foreach (rows[i].loose[k])
          if (rows[i].loose[k])
            sure = 0;
        if (sure && rows[i].passed_ns < 0 && rows[i].complete_ns() < decision_ns - 1000.0) begin
          rows[i].passed_ns = now_ns;
          rows[i].passed_decision_ns = decision_ns;
          rows[i].passed_window = window;
        end
      end
    endfunction

    function bit output_idle();
      return packet_words.size() == 0;
    endfunction

    // row packet against the segments sent in its slot
    function void check_row_packet();
      logic [63:0] header;
      int row;
      int frame;
      row_record record;
      int index;
      int mismatches;
      logic [3:0] flags;

      header = packet_words[0];
      row = int'(header[41:32]);
      frame = int'(header[59:44]);
      rows_received++;
      if (header[43:42] != 0 || header[31:4] != 0)
        error($sformatf("row header %h has reserved bits set", header));

      // oldest complete row with this number; older complete rows were dropped
      index = -1;
      foreach (rows[i])
        if (index < 0 && rows[i].complete() && rows[i].row == row)
          index = i;
      if (index < 0) begin
        error($sformatf("row packet for row %0d frame %0d matches no complete row sent", row, frame));
        return;
      end
      for (int i = 0; i < index; i++) begin
        if (rows[0].complete())
          rows_dropped++;
        else
          rows_incomplete++;
        void'(rows.pop_front());
      end
      record = rows.pop_front();

      if (frame != (record.frame & 16'hFFFF) && frame != (frame_start_times.size() & 16'hFFFF))
        error($sformatf("row %0d header frame %0d, expected %0d", row, frame, record.frame));
      flags = record.crc_flags();
      for (int k = 0; k < LANES; k++)
        if (!record.loose[k] && header[k] != flags[k])
          error($sformatf("row %0d CRC flags %b, expected %b", row, header[3:0],
                          record.crc_flags()));
      if (record.passed_ns >= 0) begin
        error($sformatf("row %0d was complete at %0.0f ns, window %0d was picked at %0.0f ns %s",
                        row, record.complete_ns(), record.passed_window, record.passed_decision_ns,
                        "and went out first"));
      end
      mismatches = 0;
      for (int j = 0; j < ROW_PACKET_WORDS; j++)
        if (record.lane_checked(j / 50) && packet_words[j + 1] !== record.data_word(j)) begin
          if (mismatches == 0)
            error($sformatf("row %0d data word %0d is %h, expected %h", row, j,
                            packet_words[j + 1], record.data_word(j)));
          mismatches++;
        end
      if (mismatches > 1)
        error($sformatf("row %0d has %0d wrong data words", row, mismatches));
    endfunction

    function longint block_time(longint die_time);
      return (die_time + time_offset) & 64'hFF_FFFF;
    endfunction

    // event packet: parse, match each lane's events, rebuild from the model
    function void check_event_packet();
      logic [63:0] header;
      logic [63:0] last_word;
      logic [31:0] entries[$];
      logic [31:0] event_words[$];
      longint event_times[$];
      int event_lanes[$];
      longint upper;
      bit have_upper;
      int window;
      int index;
      longint start;
      longint newest;
      int late;
      int older;
      int count;
      logic [31:0] expected_entries[$];
      logic [63:0] expected_words[$];
      int lane_entries[LANES];
      longint lane_upper[LANES];
      bit lane_started[LANES];
      window_record record;

      header = packet_words[0];
      last_word = packet_words[packet_words.size() - 1];
      window = int'(header[59:44]);
      start = longint'(header[27:4]);

      if (header[3:2] != 0)
        error($sformatf("event header %h has reserved bits set", header));
      if (!header[1] && header[43:28] != 0)
        error($sformatf("event header %h carries a frame number without its flag", header));
      if (packet_words.size() < 2) begin
        error("event packet without a trailer");
        return;
      end
      if (last_word[63:60] != PACKET_TRAILER)
        error($sformatf("event packet ends with %h, not a trailer", last_word));
      if (last_word[15:8] != 0 || last_word[3:1] != 0)
        error($sformatf("trailer %h has reserved bits set", last_word));
      if (last_word[0] != header[0])
        error($sformatf("window %0d: over-occupancy is %b in the header and %b in the trailer",
                        window, header[0], last_word[0]));

      // windows count from 0 after each core reset
      index = window_start.size();
      if (window != (index & 16'hFFFF))
        error($sformatf("window %0d comes out where window %0d is due", window, index & 16'hFFFF));
      window_start.push_back(start);
      window_trailer_die.push_back(die_now);
      record = new();
      record.core_resets = core_resets;
      record.start = start;
      record.overflow = header[0];
      record.trailer_ns = now_ns;
      window_log.push_back(record);
      frame_flag_seen.push_back(header[1]);
      frame_number_seen.push_back(int'(header[43:28]));
      check_window_start(index);

      // unpack entries; a pad may only fill the last half word
      for (int i = 1; i < packet_words.size() - 1; i++) begin
        entries.push_back(packet_words[i][31:0]);
        entries.push_back(packet_words[i][63:32]);
      end
      if (entries.size() > 0 && entries[entries.size() - 1] == PAD_ENTRY)
        void'(entries.pop_back());

      // rebuild full times from the time-high words
      have_upper = 0;
      upper = 0;
      foreach (entries[i]) begin
        if (entries[i][31:22] == TIME_HIGH_ROW) begin
          if (entries[i][21:14] != 0)
            error($sformatf("window %0d entry %0d is %h, neither an event nor a time-high word",
                            window, i, entries[i]));
          upper = entries[i][13:0];
          have_upper = 1;
        end else begin
          if (!have_upper)
            error($sformatf("window %0d: event %h before any time-high word", window, entries[i]));
          event_words.push_back(entries[i]);
          event_times.push_back((upper << 10) | entries[i][9:0]);
          event_lanes.push_back(event_lane(entries[i]));
        end
      end
      count = event_words.size();
      events_received += count;

      // each lane's events are the next ones it sent, with the right time
      foreach (event_words[i]) begin
        int lane;
        bit matched;
        lane = event_lanes[i];
        matched = 0;
        if (lane >= LANES) begin
          error($sformatf("window %0d: event %h has column beyond lane 3", window, event_words[i]));
          continue;
        end
        while (!matched && expected[lane].size() > 0) begin
          event_t head;
          head = expected[lane][0];
          if (head.word == event_words[i]) begin
            longint difference;
            matched = 1;
            void'(expected[lane].pop_front());
            record.sent_ns[lane].push_back(head.sent_ns);
            record.upper[lane].push_back(event_times[i] >> 10);
            difference = (event_times[i] - head.die_time) & 64'hFF_FFFF;
            if (difference[9:0] != 0)
              error($sformatf("lane %0d event %h: time %0d does not extend die time %0d",
                              lane, head.word, event_times[i], head.die_time));
            if (!offset_known && align_die_time >= 0 && head.die_time >= align_die_time) begin
              time_offset = difference;
              offset_known = 1;
              $display("scoreboard: block time is die time + %0d us", time_offset);
            end
            deferred_words.push_back(head.word);
            deferred_differences.push_back(difference);
            deferred_die_times.push_back(head.die_time);
          end else if (head.optional) begin
            void'(expected[lane].pop_front());
          end else begin
            break;
          end
        end
        if (!matched) begin
          if (expected[lane].size() == 0)
            error($sformatf("window %0d: lane %0d event %h was never sent (or is duplicated)",
                            window, lane, event_words[i]));
          else
            error($sformatf("window %0d: lane %0d event %h out of order or lost, expected %h",
                            window, lane, event_words[i], expected[lane][0].word));
        end
      end

      check_deferred();
      record.offset = offset_known ? time_offset : -1;

      // the model's order, time-high words and packing
      merge_window(event_words, event_times, expected_entries);
      pack_entries(expected_entries, expected_words);
      if (expected_words.size() != packet_words.size() - 2) begin
        error($sformatf("window %0d has %0d entry words, the model packs %0d",
                        window, packet_words.size() - 2, expected_words.size()));
      end else begin
        foreach (expected_words[i])
          if (packet_words[i + 1] !== expected_words[i]) begin
            error($sformatf("window %0d entry word %0d is %h, the model gives %h",
                            window, i, packet_words[i + 1], expected_words[i]));
            break;
          end
      end

      // events older than the window's start are late, the rest must end before the next start
      late = int'(last_word[43:32]);
      if (int'(last_word[59:44]) != count)
        error($sformatf("window %0d trailer counts %0d events, packet holds %0d",
                        window, last_word[59:44], count));
      older = 0;
      newest = -1;
      foreach (event_times[i]) begin
        if (((event_times[i] - start) & 64'hFF_FFFF) >= 64'h80_0000)
          older++;
        else if (newest < 0 || event_times[i] > newest)
          newest = event_times[i];
        time_events[event_times[i]]++;
      end
      window_newest.push_back(newest);
      if (older != late) begin
        error($sformatf("window %0d starts at %0d us with %0d older events, the trailer has %0d late",
                        window, start, older, late));
        for (int i = 0; i < count && i < 3; i++)
          $display("  event %h time %0d", event_words[i], event_times[i]);
        if (count > 3)
          $display("  last event %h time %0d", event_words[count - 1], event_times[count - 1]);
      end

      // a bank holds at most 256 entries, time-high words included
      foreach (lane_entries[k]) begin
        lane_entries[k] = 0;
        lane_started[k] = 0;
        lane_upper[k] = 0;
      end
      foreach (event_words[i]) begin
        int lane;
        lane = event_lanes[i];
        if (lane >= LANES)
          continue;
        if (!lane_started[lane] || lane_upper[lane] != (event_times[i] >> 10)) begin
          lane_entries[lane]++;
          lane_upper[lane] = event_times[i] >> 10;
          lane_started[lane] = 1;
        end
        lane_entries[lane]++;
      end
      foreach (lane_entries[k])
        if (lane_entries[k] > 256)
          error($sformatf("window %0d: lane %0d needs %0d bank entries, more than a bank holds",
                          window, k, lane_entries[k]));
      if (header[0]) begin
        int fullest;
        fullest = 0;
        foreach (lane_entries[k])
          if (lane_entries[k] > fullest)
            fullest = lane_entries[k];
        early_closes++;
        $display("scoreboard: window %0d closed early, fullest lane holds %0d entries",
                 window, fullest);
        if (fullest < 200)
          error($sformatf("window %0d flagged over-occupancy with at most %0d entries in a bank",
                          window, fullest));
      end

      // trailer counters and discards
      trailer_crc_sum += int'(last_word[31:16]);
      late_total += late;
      for (int k = 0; k < LANES; k++)
        if (last_word[4 + k])
          flagged_discard_times[k].push_back(now_ns);

      window_late_count[windows_seen] = late;
      window_first_header_ns[windows_seen] = packet_start_ns;
      have_window = 1;
      windows_seen++;
    endfunction

    // start time of a window against the one before, and what waited for it
    function void check_window_start(int index);
      longint start;
      longint previous;
      longint length;
      longint shortest;
      longint longest;
      longint latest;

      start = window_start[index];
      if (index == 0) begin
        if (start[9:0] != 0)
          error($sformatf("window 0 starts at %0d us, not where the timebase aligns", start));
        return;
      end
      previous = window_start[index - 1];
      length = (start - previous) & 64'hFF_FFFF;
      shortest = window_us;
      longest = window_us;
      if (window_change_open) begin
        if (window_us_previous < shortest)
          shortest = window_us_previous;
        if (window_us_previous > longest)
          longest = window_us_previous;
      end
      if (length < shortest || length > 64'h80_0000)
        error($sformatf("window %0d lasted %0d us, shorter than %0d", index - 1, length, shortest));
      if (exact_windows && length != longest) begin
        error($sformatf("window %0d lasted %0d us at sustained load, not %0d", index - 1, length,
                        longest));
      end

      // longer only while the bank of window index - 2 was still draining
      latest = previous + longest;
      if (index >= 2 && offset_known) begin
        longint drained;
        drained = block_time(window_trailer_die[index - 2]) + 1;
        if (drained > latest)
          latest = drained;
      end
      if (offset_known && start > latest)
        error($sformatf("window %0d starts at %0d us, later than %0d", index, start, latest));

      // no event of window index - 1 may lie at or after this start
      if (window_newest[index - 1] >= start)
        error($sformatf("window %0d holds an event of time %0d, window %0d starts at %0d", index - 1,
                        window_newest[index - 1], index, start));
      check_frame_flag(index - 1, start);
    endfunction

    // the frame flag of a window once its end is known
    function void check_frame_flag(int index, longint end_time);
      bit flag;
      int number;
      if (!offset_known)
        return;
      flag = 0;
      number = 0;
      foreach (frame_start_times[i]) begin
        longint time_us;
        time_us = block_time(frame_start_times[i]);
        if (time_us >= window_start[index] && time_us < end_time) begin
          flag = 1;
          number = i + 1;
        end
      end
      if (frame_flag_seen[index] != flag)
        error($sformatf("window %0d frame flag %b, expected %b", index, frame_flag_seen[index],
                        flag));
      else if (flag && frame_number_seen[index] != (number & 16'hFFFF))
        error($sformatf("window %0d frame number %0d, expected %0d", index, frame_number_seen[index],
                        number));
    endfunction

    // block time of each event, once the die-to-block offset is known
    function void check_deferred();
      if (!offset_known)
        return;
      if (!first_start_checked && window_start.size() > 0 && align_die_time >= 0) begin
        first_start_checked = 1;
        if (window_start[0] != block_time(align_die_time))
          error($sformatf("window 0 starts at %0d us, the timebase aligned at %0d", window_start[0],
                          block_time(align_die_time)));
      end
      foreach (deferred_words[i])
        if (deferred_differences[i] != time_offset)
          error($sformatf("lane %0d event %h: time %0d, expected %0d (wrong epoch)",
                          event_lane(deferred_words[i]), deferred_words[i],
                          (deferred_die_times[i] + deferred_differences[i]) & 64'hFF_FFFF,
                          block_time(deferred_die_times[i])));
      deferred_words = {};
      deferred_differences = {};
      deferred_die_times = {};
    endfunction

    // nothing lost once the stream has drained
    function int events_pending();
      int pending;
      pending = 0;
      foreach (expected[k])
        foreach (expected[k][i])
          if (!expected[k][i].optional)
            pending++;
      return pending;
    endfunction

    function void final_checks();
      foreach (expected[k]) begin
        int required;
        required = 0;
        foreach (expected[k][i])
          if (!expected[k][i].optional)
            required++;
        if (required > 0)
          error($sformatf("lane %0d: %0d events sent never left the block (first %h)",
                          k, required, expected[k][0].word));
      end
      if (packet_words.size() != 0)
        error($sformatf("output stopped inside a packet after %0d words", packet_words.size()));
      if (trailer_crc_sum < bad_bursts || trailer_crc_sum > bad_bursts + cut_bursts)
        error($sformatf("trailers count %0d bad bursts, %0d were sent bad (%0d more were cut)",
                        trailer_crc_sum, bad_bursts, cut_bursts));

      // every discard is flagged, and every flag answers a discard
      for (int k = 0; k < LANES; k++) begin
        foreach (die_discard_times[k][i]) begin
          bit found;
          found = 0;
          foreach (flagged_discard_times[k][j])
            if (flagged_discard_times[k][j] >= die_discard_times[k][i] - 50000.0)
              found = 1;
          if (!found)
            error($sformatf("lane %0d discarded events at %0.0f ns, no trailer flags it",
                            k, die_discard_times[k][i]));
        end
        foreach (flagged_discard_times[k][j]) begin
          bit found;
          found = 0;
          foreach (die_discard_times[k][i])
            if (flagged_discard_times[k][j] >= die_discard_times[k][i] - 50000.0 &&
                flagged_discard_times[k][j] <= die_discard_times[k][i] + 200000.0)
              found = 1;
          if (!found)
            error($sformatf("trailer at %0.0f ns flags lane %0d, which discarded nothing",
                            flagged_discard_times[k][j], k));
        end
      end
    endfunction

    // rows dropped so far: complete rows older than the newest row received
    function int complete_rows_pending();
      int pending;
      pending = 0;
      foreach (rows[i])
        if (rows[i].complete())
          pending++;
      return pending;
    endfunction
  endclass

endpackage
