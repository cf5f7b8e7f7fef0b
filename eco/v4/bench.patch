--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,9 +94,16 @@
 it after the ``idle``. A die whose event grant finds it without events sends no
 request before the next row grant, which voids the unused grant. The granted
 burst always goes out before the next
-request. A die whose request has waited 900 us of ticks, counted from its first
-request to an event grant through any pause, ``idle`` and new request,
-discards its held events and ends its request. When ``laneN_grant`` changes to
+request. Since release 1.2 the die keeps the 900 us count of the interface
+(section "The 900 us limit"): the count starts when the die launches the header
+of its first request that no event grant has answered, and runs through pauses,
+``idle`` grants, ``0000`` grants and the requests after them until an event
+grant. A die counts 900 us of die time, or, with ``count_boundaries`` set for
+its lane, 900 boundaries of its microsecond. At its limit it discards the
+events that it holds and ends its request; if its lane is paused, it starts a
+new count at once, also when it holds no events. Every limit is logged with
+the events that it discards, because the trailer marks each one. A lane reset
+drops the die's held events and ends its count. When ``laneN_grant`` changes to
 ``0000`` the die forgets its request, any unused grant and its pause, and
 abandons a burst in progress. After a lane reset the die sends its first word
 in the first lane cycle after the lane's internal reset is released, two lane
@@ -137,7 +144,9 @@
 every run. Events are generated from 2 us on, so
 the first bursts carry events from both sides of that epoch change. Runs that
 must reach the next wrap skip the idle time between with a tick every 20 core
-cycles, while no events are generated. A frame start is pulsed about 100 core
+cycles, while no events are generated. The limit cases also place single
+ticks on given core cycles, and moves the die's microsecond boundaries with
+them, so that die and block count the same microseconds. A frame start is pulsed about 100 core
 cycles before the row slot that begins a frame, never within four cycles of a
 tick.
 
@@ -478,7 +487,13 @@
    * - ``+test=crossing``
      - requests that cross the ``idle`` after a core reset, and the pause
        grant, on every lane, a lane reset just after such an ``idle``, and
-       granted bursts with damaged headers, as described below
+       granted bursts with damaged headers, as described below. Since release
+       1.2 the run goes on with the limit cases: event grants and ``idle``
+       grants placed against the end of the block's 900 us count on every
+       lane, lanes switched off in ``LANE_ENABLE`` for 1,100 us with new
+       events, and waits that end in a pause, as described in `The 900 us
+       limit`_. ``+test=limit`` runs the limit cases alone; it is not in the
+       run list, which the sign-off command holds to twelve runs.
 
 The eleven runs before ``crossing`` took 27.9 seconds of simulation under the
 sign-off command (``rtl_simulation_s``), and 27 to 39 seconds in
@@ -487,7 +502,9 @@
 about 30 seconds with ``BENCH_THREADS`` at 4. The ``crossing`` run adds 1.2 to
 1.8 seconds for 112 us of simulated time. It is the release 1.1 run, which
 release 1.0 fails: the run list of the release 1.1 testbench holds it, and that
-of release 1.0 does not.
+of release 1.0 does not. The limit cases are the release 1.2 addition: they took
+6.0 seconds for 490 us of simulated time when run alone, and the ``crossing``
+run with them 8.7 seconds for 559 us.
 
 Requests that cross a grant
 ---------------------------
@@ -722,6 +739,95 @@
 margin was 0 to the lower bound (in ``storm``, ``stall``, ``directed`` and
 ``random`` with seed 2) and 1 to the upper bound.
 
+The 900 us limit
+----------------
+
+The limit cases, at the end of the ``crossing`` run or alone with
+``+test=limit``, place grants against the end of the block's 900 us count,
+which the interface sets at the 898th tick after the request's decode, and
+against the die's limit, 899 to 900 us after its header. It has four rounds
+and a phase between the third and the fourth.
+
+In each of the first three rounds every die gets three to six events with its
+requests held back, all lanes go out of ``LANE_ENABLE``, and each die then
+sends one request, 30 ns after a tick and eight microseconds after the lane
+before it, so that both counts start at the next tick. Ticks then come every
+four core cycles, and at a spacing that brings the count two ticks short of
+the target to a row slot, at which the bench enables the lane again. The lane
+gets its row grant, and the event grant follows the row segment's decode. When
+the die starts the row segment, the bench places the last two ticks on core
+cycles counted from the segment's CRC word, which it knows then, so that the
+end of the block's count falls on the cycle chosen against the grant's issue:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 30 44
+
+   * - Round
+     - Dies
+     - Grant placed
+   * - 1
+     - lanes 0 and 2 count elapsed time, 1 and 3 boundaries
+     - event grant in the count's last cycle on lanes 0 and 1, in the cycle
+       before on lanes 2 and 3; the die must take it before its limit
+   * - 2
+     - the other way round
+     - the other way round
+   * - 3
+     - all count boundaries
+     - the row ends where the event grant would be issued one cycle before
+       the 900th tick is counted, where release 1.1 ended the wait; such a
+       grant reaches the die after its limit. The block must issue none, and
+       the die must pass its limit.
+   * - between 3 and 4
+     - as in round 3
+     - every lane out of ``LANE_ENABLE`` for 1,100 us while each die gets two
+       new events, then enabled again (design review row V5). In round 3 each
+       lane was enabled for its one row slot only, so no row grant comes
+       between the grant that round 3 places and this phase.
+   * - 4
+     - lanes 0 and 2 count boundaries, 1 and 3 elapsed time
+     - ``out_ready`` low, and one lane at a time gets events and sends its
+       requests just after ticks until it is paused; the lanes go out of
+       ``LANE_ENABLE`` and ``out_ready`` returns. The row ends where the
+       ``idle`` that ends the pause would be issued 16 cycles before the end
+       of the count, where a request after it would be decoded after the end
+       (design review row L2). The block must hold the ``idle``, both counts
+       must end in the pause and start again, and after one new event the die
+       must get an event grant.
+
+The limit cases fail the run when a die takes no event grant where one is due or passes no
+limit where one is due, on any protocol fault of the die, on a limit that no
+trailer marks or a trailer mark that answers no limit (matched one to one,
+with the mark allowed 4 us ahead of the die's limit), and on an event held
+1,024 us or longer. The run's last lines count the rounds, the waits placed, the
+limits passed at the dies, the event grants without a request, the time that
+unused event grants waited, unmarked limits, false marks, the longest hold and
+the late events in the trailers.
+
+The limit cases judge only the pins. The cycle from the row segment's CRC word to the
+grant's issue, less the cycles from a tick at the pin to the block's count
+(``LIMIT_LAG``, one cycle), comes from the RTL's pipeline. ``make
+v4-limit-probe`` builds the bench with ``tb/limit_probe.sv``, which reads the
+scheduler inside the block like the credit probe, and checks that every
+placement lands in the cycle intended: on each lane an event grant issued in
+the count's last cycle, one in the cycle before it, and an ``idle`` due 16
+cycles before the end and held. ``make v4-limit-probe-bad`` places every tick
+one cycle late with ``+limit_misplace=1``, and the check must then fail.
+
+On the release 1.1 RTL the ``crossing`` run passes its crossing cases and stops at
+the first protocol fault of the limit cases, ``lane 0:
+event grant without a request``, in round 3. With ``+follow=1`` it goes on and
+counts four event grants without a request, 253,370 ns of unused event grants
+(the grants of round 3 wait through the 1,100 us with the lanes switched off),
+four unmarked limits and a longest hold of 1,106 us: the eight events that the
+dies got while their lanes were off come out stamped an epoch late (V5), and
+more after round 4. The faults
+``v4_wait_ends_at_900`` and ``v5_idle_not_held`` of the sign-off configuration
+of release 1.2 take back each half of the change; the first fails round 3 like
+release 1.1, the second fails round 4, where the dies take the event grant
+that follows the early ``idle`` and pass no limit.
+
 Not checked
 -----------
 
@@ -752,6 +858,16 @@
 reads it only at request decodes. Every reset is released
 with its clock running, as the specification requires, and ``test_mode`` stays
 0. The powerup run releases the resets in one order only: ring, core, lanes.
+The limit cases place the block's end and the die's limit with ticks that
+move the die's microsecond boundaries with them, so the 50 ns that the
+interface allows between a tick and the die's boundary is not tried; the plan's
+derivation covers it. The ``idle`` is placed only 16 cycles before the end of
+a count, and a die that waits longer than 200 ns after an ``idle`` before its
+request, which the interface forbids, is not modelled. Events discarded at a
+limit are never expected at the output, so the run cannot tell a discard that
+the die makes late from one it makes on time; only the marks are matched. A
+wait that a core reset cuts (design review rows V11 and L8) is not tried, and
+the die's count runs from its request, not from its oldest event (row L11).
 Verilator starts every flop at 0, and a reset synchronizer that starts at 0
 gives its domain no reset edge, so with the clocks stopped the power-up check
 sees a reset value other than 0 only in a run started with
--- a/tb/graupel_bench.sv
+++ b/tb/graupel_bench.sv
@@ -73,6 +73,20 @@
   // count leaves them out
   longint skipped_us = 0;
 
+  // The 900 us count of each die (interface, section "The 900 us limit"). A die counts
+  // 900 us of elapsed die time, or, where count_boundaries is set, 900 boundaries of its
+  // own microsecond. Every limit that passes is logged with the events that it discards,
+  // since the trailer marks each limit, also one that finds no events.
+  bit count_boundaries[LANES];
+  real die_limit_ns[LANES][$];
+  int die_limit_events[LANES][$];
+  int limit_false_marks = 0;
+  int limit_unmarked = 0;
+
+  // start of each die's last row segment, for the run that places ticks against it
+  real row_segment_start_ns[LANES];
+  int row_segments_started[LANES];
+
   // grant statistics
   int equal_grant_pairs = 0;
   int pause_grants = 0;
--- a/tb/graupel_die.sv
+++ b/tb/graupel_die.sv
@@ -50,8 +50,11 @@
   bit request_outstanding;
   int request_count;
   real request_crc_ns;
-  real wait_start_us;
-  bit waiting;
+  // the 900 us count: its start in die time, and the die microsecond it started in
+  bit counting;
+  real count_start_us;
+  longint count_start_boundary;
+  real count_start_ns;
   real request_retry_ns;
   bit after_lane_reset;
 
@@ -101,7 +104,9 @@
     pause_answered = 0;
     pause_ack_ns = 0;
     request_outstanding = 0;
-    waiting = 0;
+    counting = 0;
+    count_start_us = 0;
+    count_start_boundary = 0;
     request_retry_ns = 0;
     after_lane_reset = 0;
     request_due_after_pause = 0;
@@ -138,7 +143,7 @@
     forever begin
       @(posedge lane_clk);
       sample_grant();
-      check_discard();
+      check_limit();
       #2.5ns;
       lane_data = current_word[15:8];
       lane_frame = current_word[17];
@@ -176,6 +181,12 @@
   always @(negedge lane_rst_n) begin
     if (board != null) begin
       drop_link("lane reset");
+      // the lane reset also resets the die's end: it drops its events and ends its count
+      if (held[LANE].size() > 0)
+        $display("[%0.0f ns] lane %0d: lane reset drops %0d held events", now_ns(), LANE,
+                 held[LANE].size());
+      held[LANE] = {};
+      counting = 0;
       if (now_ns() - burst_end_ns < 600.0)
         board.mark_optional(LANE, burst_end_count);
       board.now_ns = now_ns();
@@ -345,7 +356,7 @@
         event_grants++;
         take_request_answer(1);
         paused = 0;
-        waiting = 0;
+        counting = 0;
         pending_events = grant_event_limit(code);
         pending_row = 0;
       end
@@ -400,20 +411,56 @@
     request_answered(LANE, event_grant ? ANSWER_EVENTS : ANSWER_PAUSE, grant_change_ns);
   endfunction
 
-  // events held past 900 us without an event grant are discarded
-  function automatic void check_discard();
-    if (held[LANE].size() == 0 || !waiting)
+  // die time in microseconds, continuous between the boundaries, without the microseconds
+  // that the bench skips in a core reset
+  function automatic real die_time_us();
+    real span;
+    real fraction;
+    fraction = 0.0;
+    if (tick_ns.exists(die_us)) begin
+      span = 1000.0;
+      if (tick_ns.exists(die_us - 1) && tick_ns[die_us] - tick_ns[die_us - 1] < span)
+        span = tick_ns[die_us] - tick_ns[die_us - 1];
+      fraction = (now_ns() - tick_ns[die_us]) / span;
+      if (fraction > 0.999)
+        fraction = 0.999;
+      if (fraction < 0.0)
+        fraction = 0.0;
+    end
+    return real'(die_us - skipped_us) + fraction;
+  endfunction
+
+  function automatic void start_count();
+    counting = 1;
+    count_start_us = die_time_us();
+    count_start_boundary = die_us - skipped_us;
+    count_start_ns = now_ns();
+  endfunction
+
+  // At its 900 us limit the die discards the events that it holds and ends its request. In
+  // a pause it starts a new count at once, since it may send no request before the idle.
+  function automatic void check_limit();
+    bit reached;
+    if (!counting)
+      return;
+    if (count_boundaries[LANE])
+      reached = die_us - skipped_us >= count_start_boundary + 900;
+    else
+      reached = die_time_us() >= count_start_us + 900.0;
+    if (!reached)
       return;
-    if (real'(die_us - skipped_us) - wait_start_us < 900.0)
-      return;
-    $display("[%0.0f ns] lane %0d: discards %0d events held for 900 us", now_ns(), LANE,
-             held[LANE].size());
+    $display("[%0.0f ns] lane %0d: 900 us limit, discards %0d events%s", now_ns(), LANE,
+             held[LANE].size(), paused ? "; paused, a new count starts" : "");
     board.die_discard_times[LANE].push_back(now_ns());
+    die_limit_ns[LANE].push_back(now_ns());
+    die_limit_events[LANE].push_back(held[LANE].size());
     held[LANE] = {};
-    if (request_outstanding)
+    if (request_outstanding && burst_kind != BURST_REQUEST_WORDS)
       request_answered(LANE, ANSWER_DISCARD, now_ns());
     request_outstanding = 0;
-    wait_start_us = real'(die_us - skipped_us);
+    counting = 0;
+    if (paused)
+      start_count();
   endfunction
 
   // start a burst: header, payload and CRC word
@@ -435,6 +482,8 @@
     burst_slot = slot_index;
     board.now_ns = now_ns();
     board.row_segment_started(burst_slot);
+    row_segment_start_ns[LANE] = now_ns();
+    row_segments_started[LANE]++;
     row_burst(slot_row, burst_payload, words);
     row_words = words;
     bad = 0;
@@ -536,10 +585,8 @@
       if (grant_left_open)
         mark_open_grant(LANE);
     end
-    if (!waiting) begin
-      waiting = 1;
-      wait_start_us = real'(die_us - skipped_us);
-    end
+    if (!counting)
+      start_count();
     start_burst(BURST_REQUEST_WORDS, words, bad);
   endfunction
 
--- a/tb/graupel_tb.sv
+++ b/tb/graupel_tb.sv
@@ -147,6 +147,11 @@
   bit second_tick;
   int cycles_since_tick;
 
+  // Ticks placed on given core cycles of the generator's own count, for the limit run; the
+  // countdown waits while any are planned.
+  longint tick_cycle = 0;
+  longint planned_ticks[$];
+
   initial begin
     tg_us_tick = 0;
     tg_frame_start = 0;
@@ -175,9 +180,15 @@
 
   always @(posedge core_clk) begin
     bit tick;
+    bit due;
     tick = 0;
+    due = 0;
+    tick_cycle++;
     cycles_since_tick++;
     if (second_tick) begin
+      if (planned_ticks.size() > 0 && tick_cycle >= planned_ticks[0])
+        fail($sformatf("a planned tick meets the second cycle of a two-cycle tick at die time %0d",
+                       die_us));
       tick = 1;
       second_tick = 0;
       if (!core_in_reset && aligned_ns < 0) begin
@@ -186,7 +197,19 @@
         board.align_die_time = die_us;
         $display("[%0.0f ns] timebase aligned at die time %0d", now_ns(), die_us);
       end
-    end else if (--tick_countdown <= 0) begin
+    end else begin
+      if (planned_ticks.size() > 0) begin
+        due = tick_cycle >= planned_ticks[0];
+        if (due) begin
+          void'(planned_ticks.pop_front());
+          if ($test$plusargs("limit_trace"))
+            $display("[%0.0f ns] planned tick %0d on cycle %0d", now_ns(), die_us + 1, tick_cycle);
+        end
+      end else begin
+        due = --tick_countdown <= 0;
+      end
+    end
+    if (due && !tick) begin
       tick = 1;
       die_us++;
       tick_ns[die_us] = now_ns();
@@ -260,6 +283,7 @@
 
   // row slots, from the first row grant seen at any lane's pins
   int previous_row_time;
+  longint slot_pin_cycle = -1;
   bit skip_slot_check;
 
   function automatic void row_grant_seen(int lane);
@@ -281,6 +305,7 @@
     end
     skip_slot_check = 0;
     slot_index++;
+    slot_pin_cycle = tick_cycle;
     if (frame_pending || slot_index == 0)
       slot_row = 0;
     else
@@ -2376,6 +2401,419 @@
     end
   endfunction
 
+  // ---------------------------------------------------------------------------------------
+  // Run limit: the 900 us count of the block against the die's (interface, section "The
+  // 900 us limit"; design review rows V4, V5, L1, L2 and L4).
+  //
+  // Each lane's request waits while the lane is out of LANE_ENABLE, which holds every grant
+  // back and lets both counts run. The lane is enabled again at a row slot whose row segment
+  // ends next to the wait's end, so that the event grant or the idle that follows the row
+  // segment is issued in a chosen core cycle against the block's end of the wait. The bench
+  // places that end by placing the microsecond ticks: ticks before the last ones come at a
+  // spacing that brings the count to the slot, and the last two come on core cycles counted
+  // from the row segment's CRC word. The die's microsecond boundaries move with the ticks,
+  // so each die counts in the same microseconds as the block.
+  //
+  // LIMIT_LAG is the core cycles from the first core edge at or after the CRC word of the
+  // row segment leaves the die, through its decode, to the issue of the grant that waits
+  // for the row's end, less the cycles from a tick at the pin to the block's count. It comes
+  // from the RTL's pipeline; the limit probe (tb/limit_probe.sv) reads the issue cycle and
+  // the count's end inside the block and shows where each case lands.
+  localparam int LIMIT_LAG = 1;
+  localparam int LIMIT_FAST_CYCLES = 4;
+  localparam real ROW_SEGMENT_NS = (ROW_SEGMENT_WORDS + 1) * 10.0 + 12.5;
+
+  longint limit_start[4];
+  int limit_misplace;
+  int limit_rounds_done;
+  int limit_waits_ended;
+
+  function automatic longint next_slot_cycle(longint from_cycle);
+    longint slot;
+    slot = slot_pin_cycle;
+    while (slot < from_cycle)
+      slot += row_time;
+    return slot;
+  endfunction
+
+  function automatic bit die_counting(int lane);
+    case (lane)
+      0: return u_die0.counting;
+      1: return u_die1.counting;
+      2: return u_die2.counting;
+      default: return u_die3.counting;
+    endcase
+  endfunction
+
+  function automatic real die_count_start_ns(int lane);
+    case (lane)
+      0: return u_die0.count_start_ns;
+      1: return u_die1.count_start_ns;
+      2: return u_die2.count_start_ns;
+      default: return u_die3.count_start_ns;
+    endcase
+  endfunction
+
+  function automatic bit die_paused(int lane);
+    case (lane)
+      0: return u_die0.paused && u_die0.pause_answered;
+      1: return u_die1.paused && u_die1.pause_answered;
+      2: return u_die2.paused && u_die2.pause_answered;
+      default: return u_die3.paused && u_die3.pause_answered;
+    endcase
+  endfunction
+
+  function automatic longint die_count_start(int lane);
+    case (lane)
+      0: return u_die0.count_start_boundary;
+      1: return u_die1.count_start_boundary;
+      2: return u_die2.count_start_boundary;
+      default: return u_die3.count_start_boundary;
+    endcase
+  endfunction
+
+  function automatic bit die_busy(int lane);
+    case (lane)
+      0: return u_die0.request_outstanding || u_die0.pending_events > 0 || u_die0.sending_events(0);
+      1: return u_die1.request_outstanding || u_die1.pending_events > 0 || u_die1.sending_events(0);
+      2: return u_die2.request_outstanding || u_die2.pending_events > 0 || u_die2.sending_events(0);
+      default: return u_die3.request_outstanding || u_die3.pending_events > 0 || u_die3.sending_events(0);
+    endcase
+  endfunction
+
+  // ticks spread evenly from now to die microsecond target_us, the last on core cycle at
+  task automatic plan_ticks(longint target_us, longint at);
+    longint count;
+    longint from;
+    count = target_us - die_us;
+    from = tick_cycle;
+    if (count <= 0)
+      return;
+    if ((at - from) / count < LIMIT_FAST_CYCLES)
+      fail($sformatf("limit: %0d ticks do not fit in %0d cycles", count, at - from));
+    planned_ticks = {};
+    for (longint i = 1; i <= count; i++)
+      planned_ticks.push_back(from + ((at - from) * i) / count);
+  endtask
+
+  task automatic set_lanes(logic [3:0] lanes);
+    config_t c;
+    c = core_config;
+    c.lane_enable = lanes;
+    write_config(c);
+  endtask
+
+  // cycles of the generator's count up to the first core edge at or after time at_ns
+  function automatic longint cycle_at(real at_ns);
+    longint cycles;
+    cycles = 0;
+    while (core_edge_ns + cycles * core_step_ns < at_ns - 0.01)
+      cycles++;
+    return tick_cycle + cycles;
+  endfunction
+
+  // Requests that wait: events held back, the lanes out of LANE_ENABLE, then one request a
+  // lane, eight microseconds apart, each launched just after a tick, so that the block's
+  // count starts at the next tick as the die's does.
+  task automatic limit_requests(bit boundaries[4]);
+    foreach (hold_requests[k])
+      hold_requests[k] = 1;
+    for (int k = 0; k < 4; k++)
+      while (die_busy(k))
+        @(posedge core_clk);
+    for (int k = 0; k < 4; k++)
+      repeat (3 + k)
+        add_event(k);
+    set_lanes(4'b0000);
+    wait_us(2.0 * row_time * period_ns / 1000.0 + 1.0);
+    for (int k = 0; k < 4; k++)
+      lane_off_from_ns[k] = now_ns();
+    fast_tick_cycles = 20;
+    for (int k = 0; k < 4; k++) begin
+      longint seen;
+      count_boundaries[k] = boundaries[k];
+      seen = die_us;
+      while (die_us == seen)
+        @(posedge core_clk);
+      #30ns;
+      request_now[k] = 1;
+      while (!die_counting(k))
+        @(posedge core_clk);
+      limit_start[k] = die_count_start(k);
+      $display("[%0.0f ns] limit: lane %0d requests in die microsecond %0d (%s)", now_ns(), k,
+               limit_start[k], boundaries[k] ? "counting boundaries" : "counting elapsed time");
+      repeat (8) begin
+        seen = die_us;
+        while (die_us == seen)
+          @(posedge core_clk);
+      end
+    end
+  endtask
+
+  // Lane k is enabled at a slot whose row segment ends next to its count's end. target[k] is
+  // the tick, counted from the microsecond of the count's start, that is placed against the
+  // grant, and shift[k] the core cycles by which the grant that follows the row comes before
+  // that tick's count. Where grant_due[k] is set the die must take an event grant before its
+  // limit; else it must pass its limit. With idle set the lanes are paused, and the grant
+  // that follows the row is an idle; each die then gets one new event after its limit. With
+  // one_slot set each lane is enabled for one row slot only, so that no row grant follows.
+  task automatic limit_steer(string name, int target[4], int shift[4], bit grant_due[4], bit idle,
+                             bit one_slot);
+    logic [3:0] enabled;
+    int limits_before[4];
+    enabled = 4'b0000;
+    foreach (limits_before[k])
+      limits_before[k] = die_limit_ns[k].size();
+    for (int k = 0; k < 4; k++) begin
+      longint slot;
+      longint row_end;
+      longint last;
+      real crc_ns;
+      int segments;
+
+      // bring the count two ticks short of the target just before a slot start, with the
+      // lane enabled at that slot
+      fast_tick_cycles = LIMIT_FAST_CYCLES;
+      slot = next_slot_cycle(tick_cycle + LIMIT_FAST_CYCLES *
+                             (limit_start[k] + skipped_us + target[k] - 2 - die_us) + 400);
+      plan_ticks(limit_start[k] + skipped_us + target[k] - 2, slot - 30);
+      fast_tick_cycles = 0;
+      while (tick_cycle < slot - row_time + 20)
+        @(posedge core_clk);
+      if (enabled == 4'b0000)
+        skip_slot_check = 1;
+      enabled[k] = 1;
+      lane_off_until_ns[k] = now_ns();
+      segments = row_segments_started[k];
+      set_lanes(enabled);
+      while (row_segments_started[k] == segments)
+        @(posedge core_clk);
+      @(negedge core_clk);
+      crc_ns = row_segment_start_ns[k] + ROW_SEGMENT_NS;
+      row_end = cycle_at(crc_ns);
+      last = row_end + LIMIT_LAG + shift[k] + limit_misplace;
+      if (die_us != limit_start[k] + skipped_us + target[k] - 2)
+        fail($sformatf("limit: lane %0d count at %0d when its row segment starts, expected %0d", k,
+                       die_us - limit_start[k] - skipped_us, target[k] - 2));
+      planned_ticks = {last - microsecond_cycles(), last};
+      $display("[%0.0f ns] limit: lane %0d %s %0d cycles before tick %0d of the wait is counted",
+               now_ns(), k, idle ? "idle" : "event grant", shift[k], target[k]);
+      if (one_slot) begin
+        enabled[k] = 0;
+        set_lanes(enabled);
+      end
+      while (tick_cycle < last + 3 * (microsecond_cycles() + 1) + 20)
+        @(posedge core_clk);
+      if (grant_due[k] && (die_counting(k) || die_limit_ns[k].size() != limits_before[k]))
+        fail($sformatf("limit: lane %0d took no event grant before its limit in round %s", k, name));
+      if (!grant_due[k] && die_limit_ns[k].size() == limits_before[k])
+        fail($sformatf("limit: lane %0d passed no limit in round %s", k, name));
+      if (idle)
+        add_event(k);
+      limit_waits_ended++;
+    end
+    foreach (hold_requests[k])
+      hold_requests[k] = 0;
+    limit_rounds_done++;
+  endtask
+
+  task automatic limit_round(string name, int target[4], int shift[4], bit boundaries[4],
+                             bit grant_due[4], bit one_slot);
+    $display("[%0.0f ns] limit round: %s", now_ns(), name);
+    limit_requests(boundaries);
+    limit_steer(name, target, shift, grant_due, 0, one_slot);
+  endtask
+
+  // Pauses: out_ready low, and one lane at a time gets events and sends its requests just
+  // after ticks until it is paused with its pause acknowledged. Then the lanes go out of
+  // LANE_ENABLE and out_ready high, so that credit returns while the idle waits for the lane.
+  // Both counts started at the request that the pause answered, just after a tick.
+  task automatic limit_pause_round(int shift[4], bit boundaries[4]);
+    int target[4];
+    bit grant_due[4];
+    $display("[%0.0f ns] limit round: idle against the end of a wait in a pause", now_ns());
+    foreach (count_boundaries[k])
+      count_boundaries[k] = boundaries[k];
+    ready_force_low = 1;
+    event_rate = 400;
+    fast_tick_cycles = 20;
+    for (int k = 0; k < 4; k++) begin
+      foreach (lane_weight[j])
+        lane_weight[j] = j == k;
+      if (k > 0)
+        wait_die_time(limit_start[k - 1] + skipped_us + 9);
+      generate_events = 1;
+      hold_requests[k] = 1;
+      while (!die_paused(k)) begin
+        longint seen;
+        seen = die_us;
+        while (die_us == seen)
+          @(posedge core_clk);
+        #30ns;
+        if (!die_busy(k) && held[k].size() > 0)
+          request_now[k] = 1;
+      end
+      generate_events = 0;
+      limit_start[k] = die_count_start(k);
+    end
+    foreach (lane_weight[j])
+      lane_weight[j] = 1;
+    event_rate = 0;
+    set_lanes(4'b0000);
+    wait_us(2.0 * row_time * period_ns / 1000.0 + 1.0);
+    for (int k = 0; k < 4; k++) begin
+      real lead_ns;
+      lane_off_from_ns[k] = now_ns();
+      limit_start[k] = die_count_start(k);
+      lead_ns = tick_ns[limit_start[k] + skipped_us + 1] - die_count_start_ns(k);
+      if (lead_ns < 60.0)
+        fail($sformatf("limit: lane %0d's paused request left %0.1f ns before a tick", k, lead_ns));
+      $display("[%0.0f ns] limit: lane %0d paused, its count started in die microsecond %0d (header %0.1f ns before the next tick)",
+               now_ns(), k, limit_start[k], lead_ns);
+      target[k] = 898;
+      grant_due[k] = 0;
+    end
+    ready_force_low = 0;
+    wait_us(10);
+    limit_steer("idle against the end of a wait in a pause", target, shift, grant_due, 1, 0);
+    for (int k = 0; k < 4; k++) begin
+      real until_ns;
+      until_ns = now_ns() + 30000.0;
+      while ((die_counting(k) || held[k].size() > 0) && now_ns() < until_ns)
+        @(posedge core_clk);
+      if (die_counting(k) || held[k].size() > 0)
+        fail($sformatf("limit: lane %0d got no event grant after the pause", k));
+    end
+  endtask
+
+  // Each limit that a die passes is marked once in a trailer, and each mark answers one such
+  // limit. The block's count ends 0.83 to 3.04 us before the die's limit, so the mark may
+  // come first; it comes in the next window trailer after the block's end.
+  function automatic void count_limit_marks();
+    limit_unmarked = 0;
+    limit_false_marks = 0;
+    for (int k = 0; k < 4; k++) begin
+      bit used[$];
+      foreach (board.flagged_discard_times[k][j])
+        used.push_back(0);
+      foreach (die_limit_ns[k][i]) begin
+        bit found;
+        found = 0;
+        foreach (board.flagged_discard_times[k][j])
+          if (!found && !used[j] && board.flagged_discard_times[k][j] >= die_limit_ns[k][i] - 4000.0 &&
+              board.flagged_discard_times[k][j] <= die_limit_ns[k][i] + 100000.0) begin
+            used[j] = 1;
+            found = 1;
+          end
+        if (!found) begin
+          limit_unmarked++;
+          $display("limit: lane %0d passed its limit at %0.0f ns, no trailer marks it", k,
+                   die_limit_ns[k][i]);
+        end
+      end
+      foreach (used[j])
+        if (!used[j]) begin
+          limit_false_marks++;
+          $display("limit: trailer at %0.0f ns marks lane %0d, whose die passed no limit then", 
+                   board.flagged_discard_times[k][j], k);
+        end
+    end
+  endfunction
+
+  function automatic void report_limit();
+    int limits;
+    int unrequested;
+    real unused_ns;
+    longint longest;
+    longest = 0;
+    limits = 0;
+    unrequested = 0;
+    unused_ns = 0;
+    for (int k = 0; k < 4; k++) begin
+      limits += die_limit_ns[k].size();
+      unrequested += unrequested_grants[k];
+      unused_ns += unused_grant_ns[k];
+    end
+    count_limit_marks();
+    for (int k = 0; k < 4; k++)
+      if (longest_hold_us[k] > longest)
+        longest = longest_hold_us[k];
+    $display("limit: %0d rounds, %0d waits placed, %0d limits passed at the dies, %0d event grants without a request, %0.0f ns of unused event grants, %0d unmarked limits, %0d false marks, longest hold %0d us, %0d late events in the trailers",
+             limit_rounds_done, limit_waits_ended, limits, unrequested, unused_ns, limit_unmarked,
+             limit_false_marks, longest, board.late_total);
+  endfunction
+
+  task automatic test_limit();
+    int target[4];
+    int shift[4];
+    bit boundaries[4];
+    bit grant_due[4];
+    config_t c;
+    event_rate = 0;
+    rows_per_frame = 0;
+    watchdog_ns = 2000000.0;
+    // +limit_misplace=N moves every placed tick N cycles later, so that the limit probe's
+    // check can be seen to fail
+    if (!$value$plusargs("limit_misplace=%d", limit_misplace))
+      limit_misplace = 0;
+    limit_rounds_done = 0;
+    limit_waits_ended = 0;
+    wait_die_time(1024 + 4);
+    generate_events = 0;
+    c = core_config;
+    c.row_time = 600;
+    write_config(c);
+    wait_us(10);
+
+    // the event grant in the last cycle of the wait on lanes 0 and 1, in the cycle before
+    // it on lanes 2 and 3, and the other way round in the second round
+    target = '{898, 898, 898, 898};
+    shift = '{0, 0, 1, 1};
+    boundaries = '{0, 1, 0, 1};
+    grant_due = '{1, 1, 1, 1};
+    limit_round("event grant in the last cycle, or the one before", target, shift, boundaries, grant_due,
+                0);
+    shift = '{1, 1, 0, 0};
+    boundaries = '{1, 0, 1, 0};
+    limit_round("event grant in the cycle before the last, or the last", target, shift, boundaries,
+                grant_due, 0);
+
+    // The row ends so that the grant would be issued one cycle before the count of the 900th
+    // tick, where release 1.1 ended the wait: it would reach a die that counts boundaries
+    // just after its limit. Each lane is enabled for that one row slot, so that no row grant
+    // would void such a grant before the lanes are switched off (design review row V5).
+    target = '{900, 900, 900, 900};
+    shift = '{1, 1, 1, 1};
+    boundaries = '{1, 1, 1, 1};
+    grant_due = '{0, 0, 0, 0};
+    limit_round("event grant due after the die's limit", target, shift, boundaries, grant_due, 1);
+
+    // V5: the lanes out of LANE_ENABLE for 1,100 us while their dies get new events, then
+    // enabled again
+    $display("[%0.0f ns] limit: lanes out of LANE_ENABLE for 1,100 us with new events", now_ns());
+    set_lanes(4'b0000);
+    wait_us(2.0 * row_time * period_ns / 1000.0 + 1.0);
+    for (int k = 0; k < 4; k++) begin
+      lane_off_from_ns[k] = now_ns();
+      repeat (2)
+        add_event(k);
+    end
+    fast_tick_cycles = LIMIT_FAST_CYCLES;
+    wait_die_time(die_us + 1100);
+    fast_tick_cycles = 0;
+    foreach (lane_off_until_ns[k])
+      lane_off_until_ns[k] = now_ns();
+    skip_slot_check = 1;
+    set_lanes(4'b1111);
+    wait_us(15);
+
+    // the idle that would end a pause 16 cycles before the wait's end
+    shift = '{16, 16, 16, 16};
+    boundaries = '{1, 0, 1, 0};
+    limit_pause_round(shift, boundaries);
+    wait_us(20);
+  endtask
+
   // run
   int reconfig_late_before;
   int follow;
@@ -2495,7 +2933,13 @@
       "random": test_random();
       "directed": test_directed();
       "powerup": test_powerup();
-      "crossing": test_crossing();
+      // since release 1.2 the crossing run goes on with the limit cases; +test=limit runs
+      // them alone
+      "crossing": begin
+        test_crossing();
+        test_limit();
+      end
+      "limit": test_limit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2519,6 +2963,8 @@
     $display("[%0.0f ns] run stopped at the first protocol fault; +follow=1 carries on", now_ns());
     if (test_name == "crossing")
       report_crossing();
+    if (test_name == "limit" || (test_name == "crossing" && limit_rounds_done > 0))
+      report_limit();
     finish_run();
   end
 
@@ -2561,11 +3007,27 @@
       "crossing": begin
         report_crossing();
         check_crossing();
+        judge_limit();
       end
+      "limit":
+        judge_limit();
       default: ;
     endcase
   endtask
 
+  task automatic judge_limit();
+    report_limit();
+    if (limit_rounds_done != 4)
+      fail($sformatf("limit: %0d rounds of 4 ran", limit_rounds_done));
+    if (limit_unmarked != 0 || limit_false_marks != 0)
+      fail($sformatf("limit: %0d limits unmarked, %0d marks without a limit", limit_unmarked,
+                     limit_false_marks));
+    for (int k = 0; k < 4; k++)
+      if (longest_hold_us[k] >= 1024)
+        fail($sformatf("limit: lane %0d held an event for %0d us, so it is stamped an epoch late", k,
+                       longest_hold_us[k]));
+  endtask
+
   // late events in windows that came out after a time, so after the start-up backlog
   function automatic int late_since(real start_ns);
     int late;
--- a/tb/limit_probe.sv
+++ b/tb/limit_probe.sv
@@ -0,0 +1,96 @@
+// Limit probe: where the event grants and idles of the limit run land against the end of
+// the block's 900 us count. It reads the scheduler inside the block, so it stays out of
+// design.json, like the credit probe; the limit run itself judges only the pins.
+
+module limit_probe
+  import graupel_bench::*;
+(
+  input logic       clk,
+  input logic       reset_n,
+  input logic [3:0] wait_end,
+  input logic [3:0] event_issue,
+  input logic [3:0] idle_issue,
+  input logic [3:0] idle_ready
+);
+
+  longint cycle;
+  longint end_cycle[4];
+  longint issue_cycle[4];
+  bit issue_idle[4];
+  longint ready_cycle[4];
+  logic [3:0] ready_before;
+
+  initial begin
+    cycle = 0;
+    foreach (end_cycle[k]) begin
+      end_cycle[k] = -1000;
+      issue_cycle[k] = -1000;
+      ready_cycle[k] = -1000;
+    end
+    $display("limit probe: grant issue against the end of each lane's count");
+  end
+
+  function automatic void report(int lane);
+    $display("limit probe: lane %0d %s issued %0d cycles %s the count's end", lane,
+             issue_idle[lane] ? "idle" : "event grant",
+             (issue_cycle[lane] > end_cycle[lane]) ? issue_cycle[lane] - end_cycle[lane]
+                                                   : end_cycle[lane] - issue_cycle[lane],
+             (issue_cycle[lane] > end_cycle[lane]) ? "after" : "before");
+  endfunction
+
+  always @(posedge clk) begin
+    cycle++;
+    ready_before <= idle_ready;
+    if (reset_n)
+      for (int lane = 0; lane < 4; lane++) begin
+        if (event_issue[lane] || idle_issue[lane]) begin
+          if ($test$plusargs("limit_trace"))
+            $display("limit probe: lane %0d issue on cycle %0d", lane, cycle);
+          issue_cycle[lane] = cycle;
+          issue_idle[lane] = idle_issue[lane];
+          if (cycle - end_cycle[lane] <= 40)
+            report(lane);
+        end
+        if (idle_ready[lane] && !ready_before[lane])
+          ready_cycle[lane] = cycle;
+        if (wait_end[lane] && cycle - ready_cycle[lane] <= 40 && issue_cycle[lane] < ready_cycle[lane])
+          $display("limit probe: lane %0d idle due %0d cycles before the count's end, held", lane,
+                   cycle - ready_cycle[lane]);
+        if (wait_end[lane]) begin
+          if ($test$plusargs("limit_trace"))
+            $display("limit probe: lane %0d count ends on cycle %0d, idle ready %b since %0d", lane, cycle,
+                     idle_ready[lane], ready_cycle[lane]);
+          end_cycle[lane] = cycle;
+          if (cycle - issue_cycle[lane] <= 40)
+            report(lane);
+        end
+      end
+  end
+
+endmodule
+
+bind slot_scheduler limit_probe u_limit_probe (
+  .clk         (clk),
+  .reset_n     (reset_n),
+  .wait_end    ({g_lane[3].u_slot_lane.us_tick & (g_lane[3].u_slot_lane.hold_time == 10'd899),
+                 g_lane[2].u_slot_lane.us_tick & (g_lane[2].u_slot_lane.hold_time == 10'd899),
+                 g_lane[1].u_slot_lane.us_tick & (g_lane[1].u_slot_lane.hold_time == 10'd899),
+                 g_lane[0].u_slot_lane.us_tick & (g_lane[0].u_slot_lane.hold_time == 10'd899)}),
+  .event_issue ({g_lane[3].u_slot_lane.issue_events, g_lane[2].u_slot_lane.issue_events,
+                 g_lane[1].u_slot_lane.issue_events, g_lane[0].u_slot_lane.issue_events}),
+  .idle_issue  ({g_lane[3].u_slot_lane.issue_idle, g_lane[2].u_slot_lane.issue_idle,
+                 g_lane[1].u_slot_lane.issue_idle, g_lane[0].u_slot_lane.issue_idle}),
+  // the idle's conditions but the hold around the limit
+  .idle_ready  ({g_lane[3].u_slot_lane.lane_free & g_lane[3].u_slot_lane.paused &
+                 g_lane[3].u_slot_lane.pause_acked & g_lane[3].u_slot_lane.time_aligned &
+                 g_lane[3].u_slot_lane.time_fit[0] & g_lane[3].u_slot_lane.credit_fit[0],
+                 g_lane[2].u_slot_lane.lane_free & g_lane[2].u_slot_lane.paused &
+                 g_lane[2].u_slot_lane.pause_acked & g_lane[2].u_slot_lane.time_aligned &
+                 g_lane[2].u_slot_lane.time_fit[0] & g_lane[2].u_slot_lane.credit_fit[0],
+                 g_lane[1].u_slot_lane.lane_free & g_lane[1].u_slot_lane.paused &
+                 g_lane[1].u_slot_lane.pause_acked & g_lane[1].u_slot_lane.time_aligned &
+                 g_lane[1].u_slot_lane.time_fit[0] & g_lane[1].u_slot_lane.credit_fit[0],
+                 g_lane[0].u_slot_lane.lane_free & g_lane[0].u_slot_lane.paused &
+                 g_lane[0].u_slot_lane.pause_acked & g_lane[0].u_slot_lane.time_aligned &
+                 g_lane[0].u_slot_lane.time_fit[0] & g_lane[0].u_slot_lane.credit_fit[0]})
+);
