// graupel-seq top-level testbench

module graupel_tb;
  import graupel_model::*;
  import graupel_bench::*;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [7:0]  lane_data [4];
  logic [3:0]  lane_frame;
  logic [3:0]  lane_grant [4];
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready;
  logic        tg_frame_start;
  logic        tg_us_tick;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
  logic [8:0]  scan_out;
  logic        die_enable;

  graupel_seq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (lane_data[0]),
    .lane0_frame    (lane_frame[0]),
    .lane0_grant    (lane_grant[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (lane_data[1]),
    .lane1_frame    (lane_frame[1]),
    .lane1_grant    (lane_grant[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (lane_data[2]),
    .lane2_frame    (lane_frame[2]),
    .lane2_grant    (lane_grant[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (lane_data[3]),
    .lane3_frame    (lane_frame[3]),
    .lane3_grant    (lane_grant[3]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .tg_frame_start (tg_frame_start),
    .tg_us_tick     (tg_us_tick),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // pixel dies, each lane clock at its own phase
  graupel_die #(.LANE(0), .PHASE_NS(1.3)) u_die0 (
    .lane_clk (lane_clk[0]), .lane_data (lane_data[0]), .lane_frame (lane_frame[0]),
    .lane_grant (lane_grant[0]), .lane_rst_n (lane_rst_n[0]),
    .enable (die_enable));
  graupel_die #(.LANE(1), .PHASE_NS(3.9)) u_die1 (
    .lane_clk (lane_clk[1]), .lane_data (lane_data[1]), .lane_frame (lane_frame[1]),
    .lane_grant (lane_grant[1]), .lane_rst_n (lane_rst_n[1]),
    .enable (die_enable));
  graupel_die #(.LANE(2), .PHASE_NS(6.2)) u_die2 (
    .lane_clk (lane_clk[2]), .lane_data (lane_data[2]), .lane_frame (lane_frame[2]),
    .lane_grant (lane_grant[2]), .lane_rst_n (lane_rst_n[2]),
    .enable (die_enable));
  graupel_die #(.LANE(3), .PHASE_NS(8.7)) u_die3 (
    .lane_clk (lane_clk[3]), .lane_data (lane_data[3]), .lane_frame (lane_frame[3]),
    .lane_grant (lane_grant[3]), .lane_rst_n (lane_rst_n[3]),
    .enable (die_enable));

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int event_rate;
  int lane_weight [4];
  int ready_low_per_mille;
  bit ready_force_low;
  int rows_per_frame;
  int fast_tick_cycles;
  int frame_row_time;
  bit generate_events;
  real watchdog_ns;
  real generation_start_ns;
  longint generation_start_us;
  longint generation_stop_us;

  // clocks; a stopped clock stays low and keeps its phase
  bit core_clock_stopped;
  bit ring_clock_stopped;

  initial begin
    core_clk = 0;
    forever begin
      #(period_ns * 0.5ns);
      if (!core_clock_stopped || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 0;
    #2.1ns;
    forever begin
      #20ns;
      if (!ring_clock_stopped || ring_clk)
        ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  // Timing generator: a tick every microsecond, two cycles where the offset wraps. The
  // microsecond is counted in hundredths of a core cycle of the nominal period. A period
  // given to 0.1 ps fixes it only to about a thousandth of a cycle, and the rounding
  // makes 7.2727 ns the 137.5 cycles of 137.5 MHz, ticks 137 and 138 cycles apart in turn.
  int tick_spacing;
  int tick_remainder;
  int tick_countdown;
  int tick_interval;
  bit second_tick;
  int cycles_since_tick;

  initial begin
    tg_us_tick = 0;
    tg_frame_start = 0;
    second_tick = 0;
    cycles_since_tick = 0;
  end

  function automatic void start_timing_generator();
    tick_spacing = $rtoi(1.0e5 / period_ns + 0.5);
    tick_remainder = tick_spacing % 100;
    tick_countdown = microsecond_cycles();
    tick_interval = tick_countdown;
  endfunction

  // whole cycles of the shorter microsecond, where the count restarts after fast ticks
  function automatic int microsecond_cycles();
    return tick_spacing / 100;
  endfunction

  function automatic int next_tick_interval();
    tick_remainder += tick_spacing;
    tick_interval = tick_remainder / 100;
    tick_remainder %= 100;
    return tick_interval;
  endfunction

  always @(posedge core_clk) begin
    bit tick;
    tick = 0;
    cycles_since_tick++;
    if (second_tick) begin
      tick = 1;
      second_tick = 0;
      if (!core_in_reset && aligned_ns < 0) begin
        aligned_ns = now_ns();
        align_log.push_back(aligned_ns);
        board.align_die_time = die_us;
        $display("[%0.0f ns] timebase aligned at die time %0d", now_ns(), die_us);
      end
    end else if (--tick_countdown <= 0) begin
      tick = 1;
      die_us++;
      tick_ns[die_us] = now_ns();
      tick_core_cycle[die_us] = core_cycle;
      cycles_since_tick = 0;
      if (fast_tick_cycles > 0)
        tick_countdown = fast_tick_cycles;
      else
        tick_countdown = next_tick_interval();
      if (die_us % 1024 == 0)
        second_tick = 1;
    end
    tg_us_tick <= tick;
    tg_frame_start <= frame_pulse_due();
  end

  // frame start a little before the slot that starts the frame, away from any tick
  function automatic bit frame_pulse_due();
    real lead_ns;
    if (rows_per_frame <= 0 || slot_index < 0 || frame_pending || core_in_reset)
      return 0;
    if ((slot_row + 1) % rows_per_frame != 0)
      return 0;
    lead_ns = next_slot_ns - now_ns();
    if (lead_ns > 150.0 * period_ns || lead_ns < 40.0 * period_ns)
      return 0;
    if (cycles_since_tick < 4 || cycles_since_tick > microsecond_cycles() - 17 || second_tick)
      return 0;
    frame_pending = 1;
    frame_count++;
    board.frame_started(die_us);
    $display("[%0.0f ns] frame start %0d", now_ns(), frame_count);
    return 1;
  endfunction

  // events at a rate per 1,000 core cycles, spread over the lanes by weight
  int rate_accumulator;

  always @(posedge core_clk) begin
    if (generate_events && !core_in_reset) begin
      rate_accumulator += event_rate;
      while (rate_accumulator >= 1000) begin
        rate_accumulator -= 1000;
        add_event(pick_lane());
      end
    end
  end

  function automatic int pick_lane();
    int total;
    int draw;
    total = lane_weight[0] + lane_weight[1] + lane_weight[2] + lane_weight[3];
    draw = (next_random() % total);
    for (int k = 0; k < 4; k++) begin
      if (draw < lane_weight[k])
        return k;
      draw -= lane_weight[k];
    end
    return 3;
  endfunction

  function automatic void add_event(int lane);
    event_t e;
    e.die_time = die_us;
    e.lane = lane;
    e.optional = 0;
    e.word = make_event(next_random() % 720, 320 * lane + next_random() % 320, next_random() % 2,
                        die_us);
    held[lane].push_back(e);
  endfunction

  // row slots, from the first row grant seen at any lane's pins
  int previous_row_time;
  bit skip_slot_check;

  function automatic void row_grant_seen(int lane);
    real now;
    real interval;
    logic [3:0] in_reset;
    logic [3:0] unsure;
    now = now_ns();
    if (core_in_reset || !die_enable)
      return;
    if (slot_index >= 0 && now - slot_start_ns < 300.0 * period_ns && slot_start_ns > core_reset_ns)
      return;
    if (slot_index >= 0 && !skip_slot_check) begin
      interval = (now - slot_start_ns) / period_ns;
      if ((interval - row_time > 4.0 || row_time - interval > 4.0) &&
          !(now - row_time_changed_ns < 3.0 * row_time * period_ns &&
            interval - previous_row_time <= 4.0 && previous_row_time - interval <= 4.0))
        fail($sformatf("row slot after %0.1f cycles, expected %0d", interval, row_time));
    end
    skip_slot_check = 0;
    slot_index++;
    if (frame_pending || slot_index == 0)
      slot_row = 0;
    else
      slot_row = (slot_row + 1) % 720;
    frame_pending = 0;
    slot_start_ns = now;
    next_slot_ns = now + row_time * period_ns;
    begin
      slot_t slot;
      slot.pin_ns = now;
      foreach (slot.row_grant_ns[k]) begin
        slot.row_grant_ns[k] = -1.0;
        slot.row_end_ns[k] = -1.0;
      end
      slots.push_back(slot);
    end
    for (int k = 0; k < 4; k++) begin
      in_reset[k] = !lane_rst_n[k];
      unsure[k] = (!lane_rst_n[k] && now - lane_reset_ns[k] < 300.0) ||
                  (lane_rst_n[k] && now - lane_release_ns[k] < 300.0);
    end
    board.now_ns = now;
    board.row_slot(slot_index, frame_count, slot_row, in_reset, unsure);
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_slot_watch
    logic [3:0] seen;
    initial seen = '0;
    always @(lane_grant[k]) begin
      if (lane_grant[k][2:0] == GRANT_ROW && lane_grant[k] != seen && lane_rst_n[k]) begin
        row_grant_seen(k);
        if (slot_index >= 0 && slot_index < slots.size() &&
            now_ns() - slots[slot_index].pin_ns < 300.0 * period_ns)
          slots[slot_index].row_grant_ns[k] = now_ns();
      end
      seen = lane_grant[k];
    end
  end

  // output sink and monitor
  bit monitor_on;
  real row_packet_ns[$];

  always @(posedge core_clk) begin
    bit ready;
    ready = ((next_random() % 1000) >= ready_low_per_mille) && !ready_force_low;
    out_ready <= ready;
  end

  // the packer may pick a packet while the last words of the one before sit in its skid buffer
  real valid_rise_ns;
  bit valid_before;
  bit moved_before;
  real transfer_ns[$];
  int packet_kinds[$];

  always @(negedge core_clk) begin
    bit moved;
    if (!core_rst_n && monitor_on && out_valid === 1'b1 && now_ns() - core_reset_ns > 3 * period_ns)
      fail("out_valid is high during core reset");
    if (out_valid === 1'b1 && (!valid_before || moved_before))
      valid_rise_ns = now_ns();
    moved = monitor_on && core_rst_n && out_valid === 1'b1 && out_ready;
    if (moved) begin
      board.now_ns = now_ns();
      board.die_now = die_us;
      if (board.output_idle()) begin
        board.decision_ns = valid_rise_ns;
        if (transfer_ns.size() >= 5 &&
            valid_rise_ns - transfer_ns[transfer_ns.size() - 1] < 2.5 * period_ns)
          board.decision_ns = transfer_ns[transfer_ns.size() - 5];
        packet_kinds.push_back(int'(out_data[63:60]));
        if (out_data[63:60] == PACKET_ROW)
          row_packet_ns.push_back(now_ns());
      end
      board.output_word(out_data, out_last);
      transfer_ns.push_back(now_ns());
      if (transfer_ns.size() > 8)
        void'(transfer_ns.pop_front());
    end
    valid_before = out_valid === 1'b1;
    moved_before = moved;
  end

  // configuration ring, driven on the falling edge
  task automatic ring_access(logic [31:0] word, output logic [31:0] shifted_out);
    @(negedge ring_clk);
    for (int i = 0; i < 32; i++) begin
      shifted_out[i] = ring_out;
      ring_shift = 1;
      ring_in = word[i];
      @(negedge ring_clk);
    end
    ring_shift = 0;
    ring_in = 0;
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  task automatic write_config(config_t c);
    logic [31:0] previous;
    $display("[%0.0f ns] ring: row_time %0d window_us %0d close_us %0d lanes %b", now_ns(),
             c.row_time, c.window_us, c.close_us, c.lane_enable);
    ring_access(config_word(c), previous);
    if (c.row_time != core_config.row_time) begin
      previous_row_time = core_config.row_time;
      row_time = c.row_time;
      row_time_changed_ns = now_ns();
    end
    if (c.window_us != core_config.window_us)
      board.window_length_changed(c.window_us);
    if (c.window_us < shortest_window_us)
      shortest_window_us = c.window_us;
    if (c.lane_enable != core_config.lane_enable) begin
      enable_change_log.push_back(now_ns());
      enable_value_log.push_back(c.lane_enable);
    end
    core_config = c;
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [31:0] ignored;
    ring_access(config_word(core_config), ignored);
    repeat (8) @(posedge ring_clk);
    ring_access(config_word(core_config), status);
  endtask

  // resets
  real core_reset_ns;

  task automatic core_reset_pulse(real length_ns, logic [3:0] stop_clocks = 4'b0000);
    $display("[%0.0f ns] core reset, lane clocks %b stopped", now_ns(), stop_clocks);
    @(negedge core_clk);
    core_rst_n = 0;
    foreach (lane_clock_stopped[k]) begin
      lane_clock_stopped[k] = stop_clocks[k];
      reset_idle_due[k] = 1;
    end
    core_in_reset = 1;
    core_reset_ns = now_ns();
    core_reset_log.push_back(core_reset_ns);
    for (int k = 0; k < 4; k++) begin
      pause_ends(k, core_reset_ns, 1);
      pause_begins(k, core_reset_ns, 1);
      rows_cut(k, core_reset_ns);
    end
    aligned_ns = -1;
    board.now_ns = now_ns();
    board.core_reset();
    frame_count = 0;
    frame_pending = 0;
    skip_slot_check = 1;
    #(length_ns * 1ns);

    // check the grants went idle, also where the lane clock is stopped
    for (int k = 0; k < 4; k++)
      if (lane_grant[k][2:0] !== GRANT_IDLE)
        fail($sformatf("lane %0d: grant %b during a core reset", k, lane_grant[k]));

    // release just after a rising edge; out_ready is high in the first cycle after it
    @(posedge core_clk);
    #(0.1ns);
    ready_force_low = 0;
    out_ready = 1;
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_ns = now_ns();
    core_release_log.push_back(core_release_ns);
    lanes_in_reset_at_release();
    previous_row_time = ROW_TIME_RESET;
    row_time_changed_ns = now_ns();
    $display("[%0.0f ns] core reset released", now_ns());

    // restart the stopped lane clocks after the release
    if (stop_clocks != 4'b0000) begin
      #100ns;
      foreach (lane_clock_stopped[k])
        lane_clock_stopped[k] = 0;
      $display("[%0.0f ns] lane clocks run again", now_ns());
    end
  endtask

  // a lane still in reset when the core leaves reset is not paused, so it gets no idle grant
  function automatic void lanes_in_reset_at_release();
    for (int k = 0; k < 4; k++)
      if (!lane_rst_n[k]) begin
        reset_idle_due[k] = 0;
        pause_ends(k, now_ns(), 1);
      end
  endfunction

  task automatic lane_reset_pulse(int lane, real length_ns);
    $display("[%0.0f ns] lane %0d reset", now_ns(), lane);
    lane_rst_n[lane] = 0;
    lane_reset_ns[lane] = now_ns();
    #(length_ns * 1ns);
    @(posedge lane_clk[lane]);
    #(0.5ns);
    lane_rst_n[lane] = 1;
    lane_release_ns[lane] = now_ns();
  endtask

  task automatic ring_reset_pulse(real length_ns);
    $display("[%0.0f ns] ring reset", now_ns());
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(length_ns * 1ns);
    @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1;
  endtask

  // waiting on block time
  task automatic wait_us(real us);
    #(us * 1000.0 * 1ns);
  endtask

  task automatic wait_die_time(longint target);
    while (die_us < target)
      @(posedge core_clk);
  endtask

  // predicted start of the next window, once the offset is learned
  function automatic longint next_window_start();
    return current_window_start() + core_config.window_us;
  endfunction

  task automatic wait_block_time(longint target);
    while (current_block_time() < target)
      @(posedge core_clk);
  endtask

  task automatic wait_offset_known();
    while (!board.offset_known || board.align_die_time < 0)
      @(posedge core_clk);
  endtask

  // skip idle microseconds quickly; no events flow meanwhile
  task automatic fast_forward_to(longint target_die_us);
    int saved_rate;
    saved_rate = event_rate;
    event_rate = 0;
    wait_us(20);
    $display("[%0.0f ns] fast ticks from die time %0d to %0d", now_ns(), die_us, target_die_us);
    fast_tick_cycles = 20;
    wait_die_time(target_die_us);
    fast_tick_cycles = 0;
    tick_countdown = microsecond_cycles();
    event_rate = saved_rate;
  endtask

  // drain everything and finish
  task automatic drain_and_check();
    real limit_ns;
    logic [31:0] status;
    logic [31:0] expected_status;
    int rows_missing;

    $display("[%0.0f ns] stop events, drain", now_ns());
    generation_stop_us = die_us;
    generate_events = 0;
    ready_force_low = 0;
    ready_low_per_mille = 0;
    foreach (hold_requests[k])
      hold_requests[k] = 0;
    limit_ns = now_ns() + 150000.0;
    while ((held[0].size() + held[1].size() + held[2].size() + held[3].size() > 0) &&
           now_ns() < limit_ns)
      wait_us(1);
    wait_us(core_config.window_us + core_config.close_us + 2);
    while ((board.events_pending() > 0 || !board.output_idle()) && now_ns() < limit_ns)
      wait_us(1);
    wait_us(4);

    while (!board.output_idle() && now_ns() < limit_ns + 10000.0)
      @(posedge core_clk);
    foreach (held[k])
      if (held[k].size() > 0)
        fail($sformatf("lane %0d still holds %0d events at the end", k, held[k].size()));
    board.now_ns = now_ns();
    board.final_checks();
    judge_requests();

    read_status(status);
    rows_missing = board.rows_dropped + board.complete_rows_pending();
    expected_status = status_word(0, rows_missing, board.late_total, board.early_closes);
    $display("status %h: crc %0d, rows dropped %0d, late %0d, early closes %0d", status,
             status[7:0], status[15:8], status[23:16], status[31:24]);
    if (status[7:0] < saturate8(board.bad_bursts) ||
        status[7:0] > saturate8(board.bad_bursts + board.cut_bursts))
      fail($sformatf("status counts %0d bad bursts, %0d were sent bad", status[7:0],
                     board.bad_bursts));
    if (status[15:8] < saturate8(board.rows_dropped) ||
        status[15:8] > saturate8(rows_missing + board.rows_incomplete))
      fail($sformatf("status counts %0d dropped rows, %0d complete rows did not come out",
                     status[15:8], rows_missing));
    if (status[31:16] != expected_status[31:16])
      fail($sformatf("status late/early fields %h, trailers give %h", status[31:16],
                     expected_status[31:16]));
  endtask

  task automatic finish_run();
    $display("events sent %0d, received %0d; rows received %0d, dropped %0d; windows %0d",
             board.events_sent, board.events_received, board.rows_received,
             board.rows_dropped, board.windows_seen);
    $display("grants: %0d events, %0d pauses, %0d equal pairs", event_grants, pause_grants,
             equal_grant_pairs);
    $display("smallest spare between a granted burst and the next row slot: %0.0f ns",
             smallest_slot_spare_ns);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // directed stimulus tasks
  task automatic hold_lane_across_boundary(int lane, real hold_after_ns);
    longint boundary;
    boundary = next_window_start();
    wait_block_time(boundary - 1);
    wait_us(0.5);
    hold_requests[lane] = 1;
    wait_block_time(boundary);
    #(hold_after_ns * 1ns);
    request_now[lane] = 1;
    hold_requests[lane] = 0;
    $display("[%0.0f ns] lane %0d held its events across the window start at %0d", now_ns(),
             lane, boundary);
  endtask

  task automatic wait_quiet_point();
    longint position;
    forever begin
      @(posedge core_clk);
      position = current_block_time() - current_window_start();
      if (now_ns() - slot_start_ns > 3000.0 && next_slot_ns - now_ns() > 4000.0 &&
          position >= 2 && position < core_config.window_us - 3)
        break;
    end
  endtask

  task automatic wait_window_position(longint position);
    while (current_block_time() - current_window_start() != position)
      @(posedge core_clk);
  endtask

  // sustained workload: rows at 120 frames/s and one event every two core cycles
  task automatic test_workload();
    event_rate = 505;
    ready_low_per_mille = 15;
    rows_per_frame = 4;
    watchdog_ns = 400000.0;
    board.exact_windows = 1;
    wait_die_time(1024 + 10);
    generation_start_us = die_us;
    generation_start_ns = now_ns();
    wait_die_time(1024 + 140);
  endtask

  // storm: out_ready low while events keep coming
  task automatic test_storm();
    event_rate = 500;
    ready_low_per_mille = 10;
    rows_per_frame = 6;
    watchdog_ns = 400000.0;
    wait_die_time(1024 + 20);
    fork
      request_late_after_pause();
    join_none
    $display("[%0.0f ns] storm: out_ready low, events at one per cycle", now_ns());
    ready_force_low = 1;
    event_rate = 1000;
    fork
      reset_paused_lane();
    join_none
    wait_us(60);
    // the open window's bank fills while the closed one drains
    $display("[%0.0f ns] storm: out_ready back, events still at one per cycle", now_ns());
    ready_force_low = 0;
    corrupt_next[2] = CORRUPT_ACK_RESERVED;
    wait_us(20);
    event_rate = 300;
    wait_us(20);
  endtask

  // Lane 2 is reset 2 us into its first pause, while out_ready is low, so that its write
  // buffer holds events that cannot drain during the flush. The flush must keep them,
  // because their bursts are committed.
  bit paused_lane_reset;

  task automatic reset_paused_lane();
    while (!u_die2.paused && ready_force_low)
      @(posedge core_clk);
    if (!u_die2.paused)
      return;
    wait_us(2);
    $display("[%0.0f ns] storm: lane 2 reset in a pause", now_ns());
    lane_reset_pulse(2, 400.0);
    paused_lane_reset = 1;
  endtask

  // lane 1 requests 1 us after the idle that ends a pause answering its request, so that a
  // request kept through the pause would be granted first
  bit late_request_done;

  task automatic request_late_after_pause();
    while (!(u_die1.paused && u_die1.pause_follows_request))
      @(posedge core_clk);
    hold_requests[1] = 1;
    $display("[%0.0f ns] lane 1 paused right after its request", now_ns());
    while (u_die1.paused)
      @(posedge core_clk);
    wait_us(1);
    request_now[1] = 1;
    hold_requests[1] = 0;
    late_request_done = 1;
    $display("[%0.0f ns] lane 1 requests 1 us after its pause ended", now_ns());
  endtask

  // CRC errors of every kind
  task automatic test_crc();
    corruption_t kinds[8];
    longint close_time;
    config_t c;
    kinds = '{CORRUPT_CRC, CORRUPT_PAYLOAD, CORRUPT_TRUNCATE, CORRUPT_ROW_1023,
              CORRUPT_REQUEST, CORRUPT_RESERVED, CORRUPT_ROW_SEGMENT, CORRUPT_OVER_LIMIT};
    event_rate = 400;
    ready_low_per_mille = 10;
    rows_per_frame = 5;
    watchdog_ns = 400000.0;

    // The first burst of every lane carries events from both sides of the epoch change
    // and is bad. Window 0 lasts 20 us, so that the next burst still falls into it and
    // needs a new time-high word after the rollback.
    c = core_config;
    c.window_us = 20;
    write_config(c);
    foreach (corrupt_next[k])
      corrupt_next[k] = CORRUPT_CRC;
    wait_die_time(1024 + 1);
    c.window_us = WINDOW_US_RESET;
    write_config(c);
    wait_die_time(1024 + 12);
    for (int i = 0; i < 8; i++) begin
      corrupt_next[i % 4] = kinds[i];
      wait_us(6);
    end
    corrupt_next[2] = CORRUPT_CRC;
    wait_us(6);
    board.window_change_settled();

    // each lane sends its row segment twice for one row grant
    for (int k = 0; k < 4; k++)
      repeat_row_segment(k);

    // a bad burst across a window close
    wait_offset_known();
    close_time = next_window_start() + core_config.close_us;
    hold_requests[1] = 1;
    wait_block_time(close_time - 1);
    wait_us(0.55);
    corrupt_next[1] = CORRUPT_CRC;
    request_now[1] = 1;
    hold_requests[1] = 0;
    $display("[%0.0f ns] lane 1 sends a bad burst into the close at block time %0d", now_ns(),
             close_time);
    wait_us(20);
    corrupt_next[3] = CORRUPT_TRUNCATE;
    wait_us(15);
  endtask

  function automatic bit request_outstanding(int lane);
    case (lane)
      0: return u_die0.request_outstanding;
      1: return u_die1.request_outstanding;
      2: return u_die2.request_outstanding;
      default: return u_die3.request_outstanding;
    endcase
  endfunction

  // the lane holds its requests so that no event grant meets the repeated segment
  task automatic repeat_row_segment(int lane);
    hold_requests[lane] = 1;
    while (request_outstanding(lane))
      @(posedge core_clk);
    wait_us(1);
    repeat_row[lane] = 1;
    while (repeat_row[lane])
      @(posedge core_clk);
    request_now[lane] = 1;
    hold_requests[lane] = 0;
  endtask

  // out_ready stalled past 1.1 ms: pause, then discards after 900 us
  task automatic test_stall();
    event_rate = 60;
    ready_low_per_mille = 0;
    rows_per_frame = 0;
    watchdog_ns = 900000.0;
    wait_die_time(1024 + 15);
    $display("[%0.0f ns] stall: out_ready low", now_ns());
    ready_force_low = 1;

    // fill the open window's banks first, because a stalled window stretches and the lanes
    // would otherwise pause too late to reach the 900 us limit
    event_rate = 400;
    wait_us(40);
    event_rate = 60;
    fast_tick_cycles = 20;
    $display("[%0.0f ns] fast ticks while stalled", now_ns());
    wait_die_time(1024 + 1010);
    fast_tick_cycles = 0;
    tick_countdown = microsecond_cycles();
    wait_die_time(1024 + 15 + 1110);
    $display("[%0.0f ns] stall ends", now_ns());
    ready_force_low = 0;
    wait_us(30);
  endtask

  // events across a 1,024 us epoch boundary
  task automatic test_epoch();
    event_rate = 400;
    ready_low_per_mille = 10;
    rows_per_frame = 4;
    watchdog_ns = 500000.0;
    wait_die_time(1024 + 40);
    fast_forward_to(2048 - 14);
    wait_die_time(2048 - 2);
    hold_requests[2] = 1;
    wait_die_time(2048 + 1);
    request_now[2] = 1;
    hold_requests[2] = 0;
    $display("[%0.0f ns] lane 2 held its events across the epoch change", now_ns());
    wait_die_time(2048 + 30);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    config_t c;
    event_rate = 400;
    ready_low_per_mille = 10;
    rows_per_frame = 4;
    watchdog_ns = 600000.0;
    c = core_config;
    c.row_time = 1500;
    write_config(c);
    wait_die_time(1024 + 14);

    // lane 1 reset while a window closes
    wait_offset_known();
    wait_block_time(next_window_start() + core_config.close_us);
    lane_reset_pulse(1, 300.0);
    wait_us(5);

    // lane 2 reset cutting off an event burst
    hold_requests[2] = 1;
    wait_us(3);
    request_now[2] = 1;
    hold_requests[2] = 0;
    for (int cycle = 0; cycle < 700 && !u_die2.sending_events(16); cycle++)
      @(posedge core_clk);
    lane_reset_pulse(2, 100.0);
    wait_us(6);
    lane_reset_pulse(0, 150.0);
    wait_us(6);
    lane_reset_pulse(3, 150.0);
    wait_us(6);

    // ring reset after an odd number of updates, then an access at once
    ring_reset_pulse(200.0);
    c.row_time = 1400;
    write_config(c);
    wait_us(30);
    c.row_time = 1450;
    write_config(c);
    wait_us(25);

    // ring reset after an even number of updates
    ring_reset_pulse(200.0);
    c.row_time = 1500;
    write_config(c);
    wait_us(30);

    // A ring reset alone leaves the core's configuration as it is, so the row slots keep
    // the loaded ROW_TIME. The ring is loaded again before the core resets below, because
    // each of them fetches a fresh copy of the shadow register.
    ring_reset_alone();
    fork
      check_slots_after_ring_reset();
    join_none

    // core resets shortly before the offset wraps: inside an event burst while a packet is
    // leaving, lanes 2 and 3 stopping their clocks, then inside a row segment
    fast_forward_to(2048 - 30);
    wait (ring_loaded_again);
    wait_us(4);
    hold_requests[1] = 1;
    hold_requests[2] = 1;
    core_reset_in_event_burst();
    core_reset_in_row_segment();
    core_reset_on_quiet_grant();

    // lane 2 reset after the timebase aligns, before lane 2 has sent an event
    wait_die_time(2048 + 3);
    lane_reset_pulse(2, 100.0);
    wait_us(1);
    request_now[2] = 1;
    hold_requests[2] = 0;

    // each lane reset inside a burst whose first event has reached the aligner
    for (int lane = 0; lane < 4; lane++) begin
      cut_burst_after_first_event(lane);
      wait_us(1);
    end
    wait_die_time(2048 + 25);
  endtask

  // ring reset alone
  int ring_reset_slot;
  bit ring_loaded_again;

  // The slot tracker accepts one slot at the previous ROW_TIME for three row times after a
  // change. Wait until that has passed, so that a slot at the reset value cannot go unnoticed.
  task automatic ring_reset_alone();
    while (now_ns() - row_time_changed_ns < 3.0 * row_time * period_ns)
      @(posedge core_clk);
    if (row_time == ROW_TIME_RESET)
      fail("ring reset alone: the loaded ROW_TIME equals the reset value");
    ring_reset_pulse(200.0);

    // a slot that starts while the toggle is still on its way is not judged
    wait_us(1);
    ring_reset_slot = slot_index;
  endtask

  task automatic check_slots_after_ring_reset();
    real limit_ns;
    limit_ns = now_ns() + 3.0 * row_time * period_ns;
    while (slot_index < ring_reset_slot + 2 && now_ns() < limit_ns)
      @(posedge core_clk);
    if (slot_index < ring_reset_slot + 2)
      fail($sformatf("ring reset alone: %0d row slots seen after it", slot_index - ring_reset_slot));
    else
      $display("[%0.0f ns] ring reset alone: %0d row slots after it at ROW_TIME %0d", now_ns(),
               slot_index - ring_reset_slot, row_time);

    // load the ring again with the configuration that the core holds
    write_config(core_config);
    ring_loaded_again = 1;
  endtask

  // lane resets inside a burst
  int cut_cases_probed;

  // The reset must follow the burst's first event into the aligner, so that the lane flush
  // has to take back an entry already written. Burst word 2 completes that event, and the
  // event reaches the aligner in the decoder cycle that would take a request's CRC word,
  // at most decode_max_ns after the word leaves the die. One core cycle more sets the
  // aligner's open burst. The count is in words of the die, one every 10 ns.
  function automatic int cut_burst_words();
    return 3 + $rtoi($ceil((decode_max_ns + period_ns) / 10.0));
  endfunction

  function automatic bit die_sending_events(int lane, int words_left);
    case (lane)
      0: return u_die0.sending_events(words_left);
      1: return u_die1.sending_events(words_left);
      2: return u_die2.sending_events(words_left);
      default: return u_die3.sending_events(words_left);
    endcase
  endfunction

  task automatic cut_burst_after_first_event(int lane);
    int words;
    real limit_ns;
    real reset_ns;
    bit found;
    bit sending;
    bit sending_before;
    words = cut_burst_words();

    // collect events, then request once
    hold_requests[lane] = 1;
    wait_us(1);
    request_now[lane] = 1;
    hold_requests[lane] = 0;

    // Take the first lane edge of a new event burst, one word after its header left the
    // die, and skip bursts too short to be still running at the reset.
    limit_ns = now_ns() + 20000.0;
    found = 0;
    sending_before = 1;
    while (!found && now_ns() < limit_ns) begin
      @(posedge lane_clk[lane]);
      sending = die_sending_events(lane, 0);
      found = sending && !sending_before && die_sending_events(lane, words + 2);
      sending_before = sending;
    end
    if (!found) begin
      fail($sformatf("lane %0d: no event burst long enough to cut %0d words in", lane, words));
      return;
    end
    repeat (words - 1)
      @(posedge lane_clk[lane]);
    #1ns;
    reset_ns = now_ns();
    $display("[%0.0f ns] lane %0d reset %0d words into an event burst", now_ns(), lane, words);
    lane_reset_pulse(lane, 100.0);
    check_cut_placement(lane, reset_ns, words);
  endtask

  // the flush probe, where it is built in, shows what the reset met at the aligner
  function automatic void check_cut_placement(int lane, real reset_ns, int words);
    flush_t flush;
    if (!flush_probe_present)
      return;
    if (probe_flushes[lane].size() == 0 ||
        probe_flushes[lane][probe_flushes[lane].size() - 1].at_ns < reset_ns) begin
      fail($sformatf("lane %0d: the flush probe saw no flush after the reset at %0.1f ns", lane,
                     reset_ns));
      return;
    end
    flush = probe_flushes[lane][probe_flushes[lane].size() - 1];
    if (!flush.burst_open || flush.events == 0) begin
      fail($sformatf("lane %0d: reset %0d words into a burst found no event of it at the aligner",
                     lane, words));
      return;
    end
    cut_cases_probed++;
    $display("[%0.0f ns] flush probe: lane %0d flush %0.1f ns after the reset takes back %0d events",
             now_ns(), lane, flush.at_ns - reset_ns, flush.events);
  endfunction

  // Lane 0 starts a long event burst while out_ready holds a packet half sent, and the core
  // is reset inside both.
  task automatic core_reset_in_event_burst();
    real limit_ns;
    limit_ns = now_ns() + 20000.0;
    hold_requests[0] = 1;
    while (board.packet_words.size() < 2 && now_ns() < limit_ns)
      @(posedge core_clk);
    ready_force_low = 1;
    wait_us(1);
    request_now[0] = 1;
    hold_requests[0] = 0;
    while (!u_die0.sending_events(40) && now_ns() < limit_ns)
      @(posedge core_clk);
    if (!u_die0.sending_events(40) || board.packet_words.size() < 2) begin
      fail("no long event burst of lane 0 while a packet was half sent");
      return;
    end
    $display("[%0.0f ns] core reset inside an event burst of lane 0, %0d words of a packet sent",
             now_ns(), board.packet_words.size());
    core_reset_pulse(300.0, 4'b1100);
    expect_crc_status("a core reset inside an event burst");
  endtask

  // the core is reset in the middle of lane 0's next row segment
  task automatic core_reset_in_row_segment();
    real limit_ns;
    limit_ns = now_ns() + 20000.0;
    while (!u_die0.sending_row(100) && now_ns() < limit_ns)
      @(posedge core_clk);
    if (!u_die0.sending_row(100)) begin
      fail("lane 0 sent no row segment for the core reset");
      return;
    end
    $display("[%0.0f ns] core reset inside a row segment of lane 0", now_ns());
    core_reset_pulse(300.0);
    expect_crc_status("a core reset inside a row segment");
  endtask

  // Status counters start again from 0, and the words that the die sent before it saw
  // 0000 count as no bad burst.
  task automatic expect_crc_status(string situation);
    logic [31:0] status;
    read_status(status);
    if (status[7:0] != saturate8(board.bad_bursts))
      fail($sformatf("status counts %0d bad bursts after %s, %0d were sent bad", status[7:0],
                     situation, board.bad_bursts));
    else
      $display("[%0.0f ns] status after %s: %h", now_ns(), situation, status);
  endtask

  // core reset while lane 1 waits for an answer and its grant already reads 0000
  task automatic core_reset_on_quiet_grant();
    real limit_ns;

    // reset lane 1 after its row segment, so its next request meets grant 0000
    wait_us(3);
    lane_reset_pulse(1, 150.0);
    request_now[1] = 1;
    hold_requests[1] = 0;
    limit_ns = now_ns() + 2000.0;
    while (!u_die1.request_waiting() && now_ns() < limit_ns)
      @(posedge core_clk);
    #200ns;
    if (!u_die1.request_waiting() || lane_grant[1] !== 4'b0000) begin
      fail($sformatf("lane 1: no request waiting on grant 0000 before the core reset (grant %b)",
                     lane_grant[1]));
      return;
    end

    // reset the core again, which the die cannot see
    $display("[%0.0f ns] lane 1 request waits on grant 0000", now_ns());
    core_reset_pulse(300.0);
    fork
      expect_lane1_event_grant(50.0);
    join_none
  endtask

  // lane 1 must have its events granted soon after the timebase aligns
  task automatic expect_lane1_event_grant(real limit_us);
    real deadline_ns;
    while (aligned_ns < 0)
      @(posedge core_clk);
    deadline_ns = aligned_ns + limit_us * 1000.0;
    while (u_die1.last_event_grant_ns < aligned_ns && now_ns() < deadline_ns)
      @(posedge core_clk);
    if (u_die1.last_event_grant_ns < aligned_ns)
      fail($sformatf("lane 1: no event grant within %0.0f us after the timebase aligned",
                     limit_us));
    else
      $display("[%0.0f ns] lane 1: event grant %0.0f ns after the timebase aligned", now_ns(),
               u_die1.last_event_grant_ns - aligned_ns);
  endtask

  // outputs that every reset holds, also before any clock has run
  task automatic check_reset_state(string situation);
    for (int k = 0; k < 4; k++)
      if (lane_grant[k] !== 4'b0000)
        fail($sformatf("lane %0d: grant %b in reset with %s", k, lane_grant[k], situation));
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b in reset with %s", out_valid, situation));
    if (scan_out !== '0)
      fail($sformatf("scan_out is %b with %s", scan_out, situation));
  endtask

  // Power-up before the PLL locks: every reset is asserted while every clock is stopped,
  // then the clocks start, and the resets are released with the clocks running, ring
  // first, then the core, then the lanes.
  task automatic power_up();
    config_t c;
    #500ns;
    check_reset_state("every clock stopped");
    $display("[%0.0f ns] power-up: clocks start, every reset still asserted", now_ns());
    core_clock_stopped = 0;
    ring_clock_stopped = 0;
    foreach (lane_clock_stopped[k])
      lane_clock_stopped[k] = 0;
    #400ns;
    check_reset_state("the clocks running");

    // release the ring and load it at once
    @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1;
    $display("[%0.0f ns] power-up: ring released", now_ns());
    c = core_config;
    c.row_time = 900;
    c.window_us = 12;
    write_config(c);

    // release the core with out_ready high in its first cycle, then the lanes
    @(posedge core_clk);
    #(0.1ns);
    out_ready = 1;
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_ns = now_ns();
    core_reset_ns = 0;
    monitor_on = 1;
    lanes_in_reset_at_release();
    $display("[%0.0f ns] power-up: core released", now_ns());
    #300ns;
    for (int k = 0; k < 4; k++) begin
      @(posedge lane_clk[k]);
      #(0.5ns);
      lane_rst_n[k] = 1;
      lane_release_ns[k] = now_ns();
    end
    $display("[%0.0f ns] power-up: lanes released", now_ns());
  endtask

  // traffic after the power-up, then core resets while the ring clock is stopped
  task automatic test_powerup();
    event_rate = 350;
    ready_low_per_mille = 10;
    rows_per_frame = 4;
    watchdog_ns = 700000.0;
    wait_die_time(1024 + 4);
    board.window_change_settled();
    wait_die_time(1024 + 40);

    // stop events and let the dies empty before the core resets
    event_rate = 0;
    while (held[0].size() + held[1].size() + held[2].size() + held[3].size() > 0)
      wait_us(1);
    wait_us(5);

    // the ring clock stops at each step of the fresh-copy handshake in turn
    for (int edges = 2; edges <= 4; edges++)
      ring_stopped_core_reset(edges);

    // events again once the timebase has aligned after the last core reset
    fast_forward_to(2048 - 8);
    event_rate = 350;
    wait_die_time(2048 + 25);
  endtask

  // A core reset fetches a fresh copy of the shadow register; the ring clock then stops a
  // number of ring edges after the release, and a second core reset follows. The core
  // must run on the reset values while the ring clock is stopped, and take the ring's
  // configuration once it runs again.
  task automatic ring_stopped_core_reset(int edges);
    int configured;
    configured = core_config.row_time;
    core_reset_pulse(300.0);
    #50ns;
    repeat (edges)
      @(posedge ring_clk);
    ring_clock_stopped = 1;
    $display("[%0.0f ns] ring clock stopped %0d ring edges after the core reset", now_ns(), edges);
    wait_us(2);
    core_reset_pulse(300.0);

    // reset values while the ring clock is stopped
    row_time = ROW_TIME_RESET;
    previous_row_time = ROW_TIME_RESET;
    row_time_changed_ns = -1.0e9;
    wait_us(2.5 * ROW_TIME_RESET * period_ns / 1000.0);

    // the ring's configuration once the ring clock runs again
    ring_clock_stopped = 0;
    $display("[%0.0f ns] ring clock runs again", now_ns());
    row_time = configured;
    row_time_changed_ns = now_ns();
    wait_us(4.5 * configured * period_ns / 1000.0);
  endtask

  // The reset ROW_TIME gives 120 frames/s at 137.5 MHz only. Every run but powerup, which
  // checks the reset value, starts at the row time of 120 frames/s for its period.
  task automatic load_frame_row_time();
    config_t c;
    if (test_name == "powerup" || frame_row_time == ROW_TIME_RESET)
      return;
    c = core_config;
    c.row_time = frame_row_time;
    write_config(c);
  endtask

  // configuration changes during traffic
  task automatic test_reconfig();
    config_t c;
    int late_before;
    event_rate = 250;
    ready_low_per_mille = 10;
    rows_per_frame = 5;
    watchdog_ns = 500000.0;
    c = core_config;
    wait_die_time(1024 + 14);
    c.row_time = 1300;
    write_config(c);
    wait_us(20);

    // window length 10 to 20, arriving early in a window
    wait_offset_known();
    wait_window_position(2);
    c.window_us = 20;
    write_config(c);
    hold_lane_across_boundary(3, 1500.0);
    wait_us(45);
    hold_lane_across_boundary(3, 1500.0);
    wait_us(25);
    board.window_change_settled();
    late_before = late_since(30000.0);
    if (late_before != 0)
      fail($sformatf("%0d late events with close_us 3", late_before));

    // close delay 3 to 1 and window length back to 10
    wait_window_position(5);
    c.window_us = 10;
    c.close_us = 1;
    write_config(c);
    wait_us(20);
    hold_lane_across_boundary(3, 1500.0);
    wait_us(12);
    hold_lane_across_boundary(3, 1500.0);
    wait_us(15);
    board.window_change_settled();
    reconfig_late_before = late_before;

    // lane 2 out of LANE_ENABLE for four row slots, holding its requests meanwhile
    hold_requests[2] = 1;
    while (u_die2.request_outstanding || u_die2.pending_events > 0 || u_die2.sending_events(0))
      @(posedge core_clk);
    c.lane_enable = 4'b1011;
    write_config(c);
    lane_off_from_ns[2] = now_ns() + row_time * period_ns + 1000.0 * (c.window_us + 1);
    wait_us(4.0 * row_time * period_ns / 1000.0);
    lane_off_until_ns[2] = now_ns();
    $display("[%0.0f ns] lane 2 enabled again", now_ns());
    c.lane_enable = 4'b1111;
    write_config(c);
    wait_us(2.0 * row_time * period_ns / 1000.0);
    request_now[2] = 1;
    hold_requests[2] = 0;
    wait_us(10);
  endtask

  // random traffic, stalls and errors
  task automatic test_random();
    corruption_t kinds[7];
    kinds = '{CORRUPT_CRC, CORRUPT_PAYLOAD, CORRUPT_TRUNCATE, CORRUPT_ROW_1023,
              CORRUPT_REQUEST, CORRUPT_RESERVED, CORRUPT_ROW_SEGMENT};
    event_rate = 250 + random_below(400);
    ready_low_per_mille = random_below(60);
    rows_per_frame = 2 + random_below(5);
    watchdog_ns = 400000.0;
    $display("random: rate %0d, ready low %0d per mille, %0d rows a frame", event_rate,
             ready_low_per_mille, rows_per_frame);
    wait_die_time(1024 + 10);
    for (int phase = 0; phase < 8; phase++) begin
      for (int k = 0; k < 4; k++)
        lane_weight[k] = 1 + random_below(4);
      if (random_below(3) == 0)
        corrupt_next[random_below(4)] = kinds[random_below(7)];
      if (random_below(3) == 0) begin
        ready_force_low = 1;
        wait_us(2 + random_below(6));
        ready_force_low = 0;
      end
      wait_us(8 + random_below(6));
    end
  endtask

  // directed cases around slots, windows and grants
  task automatic test_directed();
    real target;
    event_rate = 450;
    ready_low_per_mille = 5;
    rows_per_frame = 3;
    watchdog_ns = 500000.0;
    wait_die_time(1024 + 12);
    wait_offset_known();

    // a request just before a row slot is contended
    hold_requests[1] = 1;
    while (next_slot_ns - now_ns() > 350.0 || next_slot_ns - now_ns() < 250.0)
      @(posedge core_clk);
    request_now[1] = 1;
    hold_requests[1] = 0;
    $display("[%0.0f ns] lane 1 requests %0.0f ns before a row slot", now_ns(),
             next_slot_ns - now_ns());
    wait_us(5);

    // four requests at once
    foreach (hold_requests[k])
      hold_requests[k] = 1;
    wait_us(1);
    wait_quiet_point();
    foreach (request_now[k])
      request_now[k] = 1;
    foreach (hold_requests[k])
      hold_requests[k] = 0;
    $display("[%0.0f ns] four lanes request together", now_ns());
    wait_us(3);

    // lanes 0 and 1 start their row segments 150 ns after lanes 2 and 3, for three slots
    $display("[%0.0f ns] lanes 0 and 1 start row segments 150 ns late", now_ns());
    row_start_delay_ns[0] = 150.0;
    row_start_delay_ns[1] = 150.0;
    wait_us(3.0 * row_time * period_ns / 1000.0);
    row_start_delay_ns[0] = 0;
    row_start_delay_ns[1] = 0;

    // old events of lane 0 reach the aligner around the close of their window
    for (int k = 0; k < 6; k++) begin
      longint boundary;
      boundary = next_window_start();
      wait_block_time(boundary - 1);
      wait_us(0.5);
      hold_requests[0] = 1;
      wait_block_time(boundary + core_config.close_us - 1);
      #((700.0 + 80.0 * k) * 1ns);
      request_now[0] = 1;
      hold_requests[0] = 0;
      $display("[%0.0f ns] lane 0 releases events held since block time %0d", now_ns(),
               boundary - 1);
    end

    // out_ready low from 13 to 18 us of a window with a row slot near the next boundary
    for (int attempt = 0; attempt < 20; attempt++) begin
      wait_block_time(next_window_start() + 3);
      target = next_slot_ns - now_ns();
      if (target > 6000.0 && target < 7600.0) begin
        $display("[%0.0f ns] out_ready low for 5 us, row slot due in %0.0f ns", now_ns(), target);
        ready_force_low = 1;
        wait_us(5);
        ready_force_low = 0;
        break;
      end
    end
    wait_us(20);
    test_row_priority();
    wait_us(10);
  endtask

  // out_ready low inside an event packet until a row and the next window are both ready
  task automatic test_row_priority();
    int first_packet;
    real release_ns;
    while (!(board.packet_kind == 2 && board.packet_words.size() >= 10))
      @(posedge core_clk);
    ready_force_low = 1;
    $display("[%0.0f ns] out_ready low inside the packet of window %0d", now_ns(),
             board.packet_words[0][59:44]);
    wait_us(13.5);
    ready_force_low = 0;
    release_ns = now_ns();
    first_packet = packet_kinds.size();
    while (packet_kinds.size() < first_packet + 2 && now_ns() - release_ns < 20000.0)
      @(posedge core_clk);
    if (packet_kinds.size() < first_packet + 2) begin
      fail("fewer than two packets after the row priority stall");
    end else begin
      $display("[%0.0f ns] packets after the stall: %0d %0d", now_ns(), packet_kinds[first_packet],
               packet_kinds[first_packet + 1]);
      if (packet_kinds[first_packet] != PACKET_ROW ||
          packet_kinds[first_packet + 1] != PACKET_EVENTS)
        fail("the row packet did not go ahead of the waiting event packet");
    end
  endtask

  // run
  int reconfig_late_before;

  function automatic int random_below(int limit);
    return next_random() % limit;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2727;
    board = new();
    set_core_period(period_ns);
    start_timing_generator();
    frame_row_time = $rtoi(1.0e9 / (720 * 120) / period_ns);
    random_state = 32'h9E37_79B9 ^ seed;
    core_config = reset_config();
    event_rate = 0;
    foreach (lane_weight[k])
      lane_weight[k] = 1;
    ready_low_per_mille = 0;
    ready_force_low = 0;
    rows_per_frame = 0;
    fast_tick_cycles = 0;
    generate_events = 0;
    watchdog_ns = 400000.0;
    monitor_on = 0;
    valid_before = 0;
    moved_before = 0;
    valid_rise_ns = 0;
    rate_accumulator = 0;
    late_request_done = 0;
    cut_cases_probed = 0;
    ring_loaded_again = 0;
    paused_lane_reset = 0;
    die_enable = 0;
    skip_slot_check = 0;
    previous_row_time = ROW_TIME_RESET;
    die_us = 1024 - 5;
    foreach (corrupt_next[k]) begin
      corrupt_next[k] = CORRUPT_NONE;
      hold_requests[k] = 0;
      request_now[k] = 0;
      lane_release_ns[k] = 0;
      lane_reset_ns[k] = 0;
      lane_off_from_ns[k] = 1.0e18;
      lane_off_until_ns[k] = 0;
      row_start_delay_ns[k] = 0;
      lane_clock_stopped[k] = 0;
      reset_idle_due[k] = 1;
      pause_begins(k, 0.0, 1);
    end
    $display("graupel_tb: test %s, seed %0d, core_clk %0.4f ns, a tick every %0.2f cycles, row time %0d cycles",
             test_name, seed, period_ns, tick_spacing / 100.0,
             (test_name == "powerup") ? ROW_TIME_RESET : frame_row_time);

    // every reset at its active level, then released
    core_clock_stopped = test_name == "powerup";
    ring_clock_stopped = test_name == "powerup";
    foreach (lane_clock_stopped[k])
      lane_clock_stopped[k] = test_name == "powerup";

    // With the clocks stopped only a falling reset edge resets the flops, so the power-up
    // run asserts its resets 1 ns in.
    if (test_name == "powerup") begin
      core_rst_n = 1;
      lane_rst_n = '1;
      ring_rst_n = 1;
      #1ns;
    end
    core_rst_n = 0;
    lane_rst_n = '0;
    ring_rst_n = 0;
    ring_in = 0;
    ring_shift = 0;
    ring_update = 0;
    out_ready = 0;
    core_in_reset = 1;
    if (test_name == "powerup") begin
      power_up();
    end else begin
      #200ns;
      lane_rst_n = '1;
      ring_rst_n = 1;
      @(posedge core_clk);
      #(0.1ns);
      core_rst_n = 1;
      core_in_reset = 0;
      core_release_ns = now_ns();
      core_reset_ns = 0;
      monitor_on = 1;
    end
    #100ns;
    die_enable = 1;

    // Events start before the first alignment, so that the first bursts span an epoch
    // change. The row time for 120 frames/s is loaded meanwhile.
    fork
      #1900ns;
      load_frame_row_time();
    join
    generate_events = 1;
    generation_start_ns = now_ns();
    generation_start_us = die_us;

    case (test_name)
      "workload": test_workload();
      "storm": test_storm();
      "crc": test_crc();
      "stall": test_stall();
      "epoch": test_epoch();
      "resets": test_resets();
      "reconfig": test_reconfig();
      "random": test_random();
      "directed": test_directed();
      "powerup": test_powerup();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain_and_check();
    judge_run();
    finish_run();
  end

  // watchdog on simulated time
  initial begin
    #1us;
    while (now_ns() < watchdog_ns)
      #1us;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, now_ns()));
    finish_run();
  end

  // checks and figures of each run
  task automatic judge_run();
    case (test_name)
      "workload": begin
        if (steady_late() != 0)
          fail($sformatf("%0d late events at sustained load", steady_late()));
        if (pause_grants != 0)
          fail($sformatf("%0d pauses at sustained load", pause_grants));
        if (frame_count < 2)
          fail($sformatf("only %0d frame starts", frame_count));
        if (board.rows_dropped != 0 || board.complete_rows_pending() != 0)
          fail("rows dropped at sustained load");
        if (equal_grant_pairs == 0)
          fail("no two equal grants in a row");
        report_figures();
      end
      "storm": begin
        if (pause_grants == 0)
          fail("the storm caused no pause");
        if (!late_request_done)
          fail("lane 1 had no pause that answered a request just sent");
        if (!paused_lane_reset)
          fail("lane 2 was not paused while out_ready was low");
        if (pause_requests_checked == 0)
          fail("no pause answered a request just sent and was followed by an event grant");
        $display("storm: %0d pauses, %0d windows closed early, %0d pauses after a fresh request",
                 pause_grants, board.early_closes, pause_requests_checked);
      end
      "resets": begin
        if (flush_probe_present && cut_cases_probed != 4)
          fail($sformatf("flush probe: %0d of 4 placed lane resets met an event at the aligner",
                         cut_cases_probed));
      end
      "reconfig": begin
        if (late_since(30000.0) <= reconfig_late_before)
          fail("close_us 1 made no held event late");
      end
      "directed": begin
        if (equal_grant_pairs == 0)
          fail("no two equal grants in a row");
        if (requests_contended == 0)
          fail("no contended request");
      end
      default: ;
    endcase
  endtask

  // late events in windows that came out after a time, so after the start-up backlog
  function automatic int late_since(real start_ns);
    int late;
    late = 0;
    foreach (board.window_late_count[w])
      if (board.window_first_header_ns[w] > start_ns)
        late += board.window_late_count[w];
    return late;
  endfunction

  function automatic int steady_late();
    return late_since(generation_start_ns + 20000.0);
  endfunction

  task automatic report_figures();
    int first;
    int last;
    longint events;
    longint span_us;
    longint first_tick;
    longint last_tick;
    real first_row_ns;
    real last_row_ns;
    int row_count;

    // whole windows inside the generation period, by their header start times
    first = -1;
    last = -1;
    foreach (board.window_start[w]) begin
      if (first < 0 && board.window_start[w] >= board.block_time(generation_start_us))
        first = w;
      if (board.window_start[w] <= board.block_time(generation_stop_us))
        last = w;
    end
    if (first < 0 || last - first < 2) begin
      fail("too few whole windows to measure throughput");
    end else begin
      events = 0;
      foreach (board.time_events[t])
        if (t >= board.window_start[first] && t < board.window_start[last])
          events += board.time_events[t];
      span_us = board.window_start[last] - board.window_start[first];

      // core cycles between the ticks that started the two windows
      first_tick = (board.window_start[first] - board.time_offset) & 64'hFF_FFFF;
      last_tick = (board.window_start[last] - board.time_offset) & 64'hFF_FFFF;
      if (!tick_core_cycle.exists(first_tick) || !tick_core_cycle.exists(last_tick)) begin
        fail("no tick logged at the start of a measured window");
      end else begin
        $display("throughput: %0d events in windows %0d to %0d (%0d us, %0d core cycles)", events,
                 first, last - 1, span_us, tick_core_cycle[last_tick] - tick_core_cycle[first_tick]);
        $display("FIGURE events_per_kcycle %0.1f",
                 1000.0 * events / (tick_core_cycle[last_tick] - tick_core_cycle[first_tick]));
      end
    end

    // mean spacing of the row packets that start after generation starts
    row_count = 0;
    foreach (row_packet_ns[i])
      if (row_packet_ns[i] > generation_start_ns) begin
        if (row_count == 0)
          first_row_ns = row_packet_ns[i];
        last_row_ns = row_packet_ns[i];
        row_count++;
      end
    if (row_count < 5)
      fail("too few row packets to measure the row period");
    else
      $display("FIGURE row_cycles %0.1f", (last_row_ns - first_row_ns) / (row_count - 1) / period_ns);

    if (requests_timed == 0)
      fail("no uncontended request was timed");
    else
      $display("FIGURE grant_turnaround_ns %0.1f", largest_timed_ns);
  endtask
endmodule
