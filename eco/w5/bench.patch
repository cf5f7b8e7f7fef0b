--- a/design.json
+++ b/design.json
@@ -126,7 +126,8 @@
    "+test=directed",
    "+test=random +seed=1",
    "+test=random +seed=2",
-   "+test=powerup"
+   "+test=powerup",
+   "+test=crossing"
   ]
  },
  "spec": "doc/interface.rst",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -28,7 +28,8 @@
   "+test=directed" \
   "+test=random +seed=1" \
   "+test=random +seed=2" \
-  "+test=powerup"
+  "+test=powerup" \
+  "+test=crossing"
 
 PERIOD_NS ?= 7.2727
 
--- a/tb/graupel_bench.sv
+++ b/tb/graupel_bench.sv
@@ -59,6 +59,18 @@
   // idle grant owed to each lane since the last core reset
   bit reset_idle_due[LANES];
 
+  // A die protocol fault ends the run, unless +follow=1 asks the die to log it, use an
+  // unrequested event grant when it holds events, and carry on.
+  bit follow_faults = 0;
+  bit fault_stop = 0;
+  int unrequested_grants[LANES];
+  real unused_grant_ns[LANES];
+  longint longest_hold_us[LANES];
+
+  // microseconds that the bench skips while the core is in reset; the dies' 900 us
+  // count leaves them out
+  longint skipped_us = 0;
+
   // grant statistics
   int equal_grant_pairs = 0;
   int pause_grants = 0;
@@ -94,6 +106,11 @@
   localparam int GUARD_CYCLES = 97;
   localparam real TURNAROUND_LIMIT_NS = 160.0;
 
+  // CRC word of a request that can cross a grant, from the grant's launch edge (100.9 ns
+  // before it at the latest decode that still follows the issue)
+  localparam real CROSSING_BEFORE_NS = 101.0;
+  localparam real CROSSING_AFTER_NS = 10.0;
+
   // every good request a die sent, and what answered it
   typedef enum int {ANSWER_NONE, ANSWER_EVENTS, ANSWER_PAUSE, ANSWER_IDLE, ANSWER_CUT, ANSWER_DISCARD}
     answer_t;
@@ -103,6 +120,7 @@
     real     sent_ns;
     real     answer_ns;
     answer_t answer;
+    bit      crossing;
   } request_t;
 
   request_t requests[$];
@@ -151,6 +169,7 @@
   int requests_paused = 0;
   int requests_reset = 0;
   int requests_other = 0;
+  int requests_crossing = 0;
   int contended_by_row = 0;
   int contended_by_guard = 0;
   int contended_by_alignment = 0;
@@ -199,6 +218,12 @@
     board.error(message);
   endfunction
 
+  function automatic void protocol_fault(string message);
+    fail(message);
+    if (!follow_faults)
+      fault_stop = 1;
+  endfunction
+
   // block time of the die time, once the offset is known
   function automatic longint current_block_time();
     return (die_us + board.time_offset) & 64'hFF_FFFF;
@@ -211,6 +236,7 @@
     r.sent_ns = -1.0;
     r.answer_ns = -1.0;
     r.answer = ANSWER_NONE;
+    r.crossing = 0;
     requests.push_back(r);
     open_request[lane] = requests.size() - 1;
   endfunction
@@ -220,6 +246,12 @@
       requests[open_request[lane]].sent_ns = now_ns();
   endfunction
 
+  // a request that crossed an idle, or the new request that its grant answered
+  function automatic void mark_crossing(int lane);
+    if (open_request[lane] >= 0)
+      requests[open_request[lane]].crossing = 1;
+  endfunction
+
   function automatic void request_answered(int lane, answer_t answer, real at_ns);
     if (open_request[lane] < 0)
       return;
@@ -759,6 +791,13 @@
       pin_credit_state = credit_state;
       if (probe_present)
         credit_state = probe_credit(r, t0, t1, lowest_credit, credit_bounded);
+
+      // the block answers a request that crossed an idle, and the die takes that grant
+      // for its new request, so neither has a turnaround of its own
+      if (r.crossing) begin
+        requests_crossing++;
+        continue;
+      end
       if (r.answer != ANSWER_NONE && r.answer_ns < r.sent_ns) begin
         requests_other++;
         continue;
@@ -844,6 +883,9 @@
     $display("requests: %0d undecided (slot guard %0d, credit %0d, pause %0d, other %0d), %0d in a pause, %0d met by a reset, %0d answered early",
              requests_undecided, undecided_by_guard, undecided_by_credit, undecided_by_pause,
              undecided_by_other, requests_paused, requests_reset, requests_other);
+    if (requests_crossing > 0)
+      $display("requests: %0d crossed an idle or were answered by the grant of one that did",
+               requests_crossing);
     report_credit();
   endfunction
 
--- a/tb/graupel_die.sv
+++ b/tb/graupel_die.sv
@@ -15,6 +15,9 @@
   input  logic       enable
 );
 
+  // the block's pins take a word's rising byte this long after the die drives it
+  localparam real WORD_LEAD_NS = 2.5;
+
   typedef enum int {BURST_NONE, BURST_ROW_SEGMENT, BURST_EVENT, BURST_REQUEST_WORDS, BURST_ACK,
                     BURST_ROW_REPEAT} burst_kind_t;
 
@@ -57,6 +60,14 @@
   bit pause_follows_request;
   real last_event_grant_ns;
 
+  // the request that the last idle ended had crossed it
+  bit idle_crossed;
+  real crossed_offset_ns;
+
+  // an event grant that found no events, unused until the next row grant
+  bit grant_unused;
+  real grant_unused_ns;
+
   // figures of this lane
   int bursts_sent;
   int events_sent;
@@ -93,6 +104,10 @@
     after_pause = 0;
     pause_follows_request = 0;
     last_event_grant_ns = -1.0e9;
+    idle_crossed = 0;
+    crossed_offset_ns = 0;
+    grant_unused = 0;
+    grant_unused_ns = 0;
     bursts_sent = 0;
     events_sent = 0;
     rows_sent = 0;
@@ -145,6 +160,7 @@
     burst_kind = BURST_NONE;
     pending_row = 0;
     pending_events = 0;
+    grant_unused = 0;
     paused = 0;
     pause_ack_due = 0;
     request_outstanding = 0;
@@ -176,10 +192,10 @@
     if (enable && (!lane_rst_n || now_ns() - lane_release_ns[LANE] < 15.0)) begin
       if (!core_in_reset) begin
         if (!lane_rst_n && now_ns() - lane_reset_ns[LANE] > 1.0 && grant !== 4'b0000)
-          fail($sformatf("lane %0d: grant %b during lane reset", LANE, grant));
+          protocol_fault($sformatf("lane %0d: grant %b during lane reset", LANE, grant));
         else if (lane_rst_n && grant !== 4'b0000)
-          fail($sformatf("lane %0d: grant %b %0.1f ns after the lane reset ends", LANE, grant,
-                         now_ns() - lane_release_ns[LANE]));
+          protocol_fault($sformatf("lane %0d: grant %b %0.1f ns after the lane reset ends", LANE, grant,
+                                   now_ns() - lane_release_ns[LANE]));
       end
       last_grant = 4'b0000;
       grant_seen = after_lane_reset;
@@ -199,12 +215,13 @@
       return;
     code = grant[2:0];
     if (now_ns() > lane_off_from_ns[LANE] && now_ns() < lane_off_until_ns[LANE])
-      fail($sformatf("lane %0d: grant %b while the lane is not enabled", LANE, grant));
+      protocol_fault($sformatf("lane %0d: grant %b while the lane is not enabled", LANE, grant));
     if (after_lane_reset && code != GRANT_IDLE && !grant[3])
-      fail($sformatf("lane %0d: first grant %b after a lane reset has bit 3 clear", LANE, grant));
+      protocol_fault($sformatf("lane %0d: first grant %b after a lane reset has bit 3 clear", LANE,
+                               grant));
     else if (grant[3] == last_grant[3] && code != GRANT_IDLE)
-      fail($sformatf("lane %0d: grant %b follows %b without a new sequence bit", LANE, grant,
-                     last_grant));
+      protocol_fault($sformatf("lane %0d: grant %b follows %b without a new sequence bit", LANE, grant,
+                               last_grant));
     after_lane_reset = 0;
     if (code == last_grant[2:0] && !core_in_reset)
       equal_grant_pairs++;
@@ -215,19 +232,23 @@
     if (grant == 4'b0000) begin
       if (request_outstanding)
         $display("[%0.0f ns] lane %0d: grant 0000 ends the outstanding request", now_ns(), LANE);
-      if (!core_in_reset)
+      if (!core_in_reset) begin
         pause_ends(LANE, grant_change_ns, 0);
+        note_idle_crossing();
+      end
       drop_link("grant 0000");
       take_reset_idle();
       return;
     end
 
     if (paused && !pause_answered && (code == GRANT_IDLE || code[2]))
-      fail($sformatf("lane %0d: grant %b ends a pause that has no valid acknowledge", LANE, grant));
+      protocol_fault($sformatf("lane %0d: grant %b ends a pause that has no valid acknowledge", LANE,
+                               grant));
 
     case (code)
       GRANT_IDLE: begin
         // a request still on the wire reaches the block after the idle, so it stays
+        note_idle_crossing();
         if (burst_kind != BURST_REQUEST_WORDS && request_outstanding) begin
           request_outstanding = 0;
           request_answered(LANE, ANSWER_IDLE, grant_change_ns);
@@ -240,7 +261,13 @@
       end
       GRANT_ROW: begin
         if (burst_kind == BURST_EVENT || burst_kind == BURST_ROW_SEGMENT)
-          fail($sformatf("lane %0d: row grant while a burst is in progress", LANE));
+          protocol_fault($sformatf("lane %0d: row grant while a burst is in progress", LANE));
+        if (grant_unused) begin
+          $display("[%0.0f ns] lane %0d: row grant voids the unused event grant after %0.0f ns",
+                   now_ns(), LANE, now_ns() - grant_unused_ns);
+          unused_grant_ns[LANE] += now_ns() - grant_unused_ns;
+        end
+        grant_unused = 0;
         pending_row = 1;
         pending_events = 0;
       end
@@ -248,10 +275,12 @@
         pause_grants++;
         $display("[%0.0f ns] lane %0d: pause", now_ns(), LANE);
         if (reset_idle_due[LANE])
-          fail($sformatf("lane %0d: pause before the idle grant that follows a core reset", LANE));
+          protocol_fault($sformatf("lane %0d: pause before the idle grant that follows a core reset",
+                                   LANE));
         reset_idle_due[LANE] = 0;
         request_due_after_pause = 1;
         after_pause = 1;
+        idle_crossed = 0;
         pause_follows_request = burst_kind == BURST_REQUEST_WORDS ||
                                 (request_outstanding && now_ns() - request_crc_ns < 300.0);
         take_request_answer(0);
@@ -263,34 +292,42 @@
         pending_events = 0;
         pending_row = 0;
       end
-      3'b011: fail($sformatf("lane %0d: grant code 011 is never sent", LANE));
+      3'b011: protocol_fault($sformatf("lane %0d: grant code 011 is never sent", LANE));
       default: begin
         if (burst_kind == BURST_EVENT || burst_kind == BURST_ROW_SEGMENT)
-          fail($sformatf("lane %0d: event grant while a burst is in progress", LANE));
+          protocol_fault($sformatf("lane %0d: event grant while a burst is in progress", LANE));
         else if (pending_events > 0)
-          fail($sformatf("lane %0d: second event grant before the granted burst was sent", LANE));
+          protocol_fault($sformatf("lane %0d: second event grant before the granted burst was sent",
+                                   LANE));
         else if (now_ns() - burst_end_ns < 40.0)
-          fail($sformatf("lane %0d: event grant %0.1f ns after the burst's CRC word left the die",
-                         LANE, now_ns() - burst_end_ns));
-        if (!request_outstanding)
-          fail($sformatf("lane %0d: event grant without a request", LANE));
-        else if (grant_event_limit(code) > size_class_roundup(request_count))
-          fail($sformatf("lane %0d: grant of %0d events for a request of %0d", LANE,
-                         grant_event_limit(code), request_count));
+          protocol_fault($sformatf("lane %0d: event grant %0.1f ns after the burst's CRC word left the die",
+                                   LANE, now_ns() - burst_end_ns));
+        if (!request_outstanding) begin
+          protocol_fault($sformatf("lane %0d: event grant without a request", LANE));
+          unrequested_grants[LANE]++;
+        end else if (grant_event_limit(code) > size_class_roundup(request_count))
+          protocol_fault($sformatf("lane %0d: grant of %0d events for a request of %0d", LANE,
+                                   grant_event_limit(code), request_count));
         if (aligned_ns < 0)
-          fail($sformatf("lane %0d: event grant before the timebase has aligned", LANE));
+          protocol_fault($sformatf("lane %0d: event grant before the timebase has aligned", LANE));
         if (reset_idle_due[LANE])
-          fail($sformatf("lane %0d: event grant before the idle grant that follows a core reset",
-                         LANE));
-        // the block needs 40 ns to decode a request, as for a burst
-        if (request_due_after_pause)
-          fail($sformatf("lane %0d: event grant after a pause, before the die's next request",
-                         LANE));
+          protocol_fault($sformatf("lane %0d: event grant before the idle grant that follows a core reset",
+                                   LANE));
+        // The block needs 40 ns to decode a request, as for a burst. A request that
+        // crossed the idle is kept by the block, and its grant answers the new request.
+        if (idle_crossed && request_outstanding) begin
+          $display("[%0.0f ns] lane %0d: event grant %0.1f ns after the new request, for the request that crossed the idle at %0.0f ns",
+                   now_ns(), LANE, grant_change_ns - request_crc_ns, crossed_offset_ns);
+          mark_crossing(LANE);
+        end else if (request_due_after_pause)
+          protocol_fault($sformatf("lane %0d: event grant after a pause, before the die's next request",
+                                   LANE));
         else if (after_pause && grant_change_ns - request_crc_ns < 40.0)
-          fail($sformatf("lane %0d: event grant %0.1f ns after the request that followed a pause",
-                         LANE, grant_change_ns - request_crc_ns));
+          protocol_fault($sformatf("lane %0d: event grant %0.1f ns after the request that followed a pause",
+                                   LANE, grant_change_ns - request_crc_ns));
         else if (pause_follows_request)
           pause_requests_checked++;
+        idle_crossed = 0;
         reset_idle_due[LANE] = 0;
         request_due_after_pause = 0;
         after_pause = 0;
@@ -307,6 +344,21 @@
     endcase
   endfunction
 
+  // An idle ends a request that the die has sent in full. Its CRC word crossed the idle
+  // when the block's pins took it within the crossing interval of the idle's launch.
+  function automatic void note_idle_crossing();
+    real offset;
+    idle_crossed = 0;
+    if (!request_outstanding || burst_kind == BURST_REQUEST_WORDS)
+      return;
+    offset = request_crc_ns + WORD_LEAD_NS - grant_change_ns;
+    if (offset < -CROSSING_BEFORE_NS - 0.5 || offset > CROSSING_AFTER_NS + 0.5)
+      return;
+    idle_crossed = 1;
+    crossed_offset_ns = offset;
+    mark_crossing(LANE);
+  endfunction
+
   // the first idle grant after a core reset comes once the timebase is aligned and ends a
   // pause, so requests sent before it are not answered
   function automatic void take_reset_idle();
@@ -344,7 +396,7 @@
   function automatic void check_discard();
     if (held[LANE].size() == 0 || !waiting)
       return;
-    if (real'(die_us) - wait_start_us < 900.0)
+    if (real'(die_us - skipped_us) - wait_start_us < 900.0)
       return;
     $display("[%0.0f ns] lane %0d: discards %0d events held for 900 us", now_ns(), LANE,
              held[LANE].size());
@@ -353,7 +405,7 @@
     if (request_outstanding)
       request_answered(LANE, ANSWER_DISCARD, now_ns());
     request_outstanding = 0;
-    wait_start_us = real'(die_us);
+    wait_start_us = real'(die_us - skipped_us);
   endfunction
 
   // start a burst: header, payload and CRC word
@@ -408,6 +460,8 @@
     for (int i = 0; i < count; i++) begin
       event_t e;
       e = held[LANE].pop_front();
+      if (die_us - e.die_time > longest_hold_us[LANE])
+        longest_hold_us[LANE] = die_us - e.die_time;
       if (corruption == CORRUPT_ROW_1023 && i == count / 2)
         e.word[31:22] = TIME_HIGH_ROW;
       burst_events.push_back(e);
@@ -459,7 +513,7 @@
       request_started(LANE);
     if (!waiting) begin
       waiting = 1;
-      wait_start_us = real'(die_us);
+      wait_start_us = real'(die_us - skipped_us);
     end
     start_burst(BURST_REQUEST_WORDS, words, bad);
   endfunction
@@ -562,9 +616,16 @@
         int limit;
         limit = pending_events;
         pending_events = 0;
-        if (held[LANE].size() > 0)
+        if (held[LANE].size() > 0) begin
           start_event_burst(limit);
-      end else if (!paused && !request_outstanding && held[LANE].size() > 0 &&
+        end else begin
+          // the block ignores requests until a row grant voids the unused grant
+          $display("[%0.0f ns] lane %0d: event grant finds no events, no request before the next row grant",
+                   now_ns(), LANE);
+          grant_unused = 1;
+          grant_unused_ns = now_ns();
+        end
+      end else if (!paused && !request_outstanding && !grant_unused && held[LANE].size() > 0 &&
                    (!hold_requests[LANE] || request_now[LANE]) && now_ns() >= request_retry_ns) begin
         request_now[LANE] = 0;
         start_request();
--- a/tb/graupel_tb.sv
+++ b/tb/graupel_tb.sv
@@ -125,8 +125,15 @@
     end
   end
 
-  always @(posedge core_clk)
+  // the core period as simulated, which the timescale rounds
+  real core_edge_ns;
+  real core_step_ns;
+
+  always @(posedge core_clk) begin
     core_cycle++;
+    core_step_ns = now_ns() - core_edge_ns;
+    core_edge_ns = now_ns();
+  end
 
   // timing generator: 137.5 cycles to the microsecond, two cycles where the offset wraps
   int tick_countdown;
@@ -383,10 +390,21 @@
   // resets
   real core_reset_ns;
 
-  task automatic core_reset_pulse(real length_ns, logic [3:0] stop_clocks = 4'b0000);
+  task automatic core_reset_pulse(real length_ns, logic [3:0] stop_clocks = 4'b0000,
+                                  longint wrap_in_us = 0);
     $display("[%0.0f ns] core reset, lane clocks %b stopped", now_ns(), stop_clocks);
     @(negedge core_clk);
     core_rst_n = 0;
+
+    // Move the die's count on to wrap_in_us before an offset wrap. The core ignores its
+    // ticks in reset, so this stands for a reset that lasts that much longer.
+    if (wrap_in_us > 0) begin
+      longint moved;
+      moved = ((die_us + wrap_in_us) / 1024 + 1) * 1024 - wrap_in_us;
+      skipped_us += moved - die_us;
+      die_us = moved;
+      tick_countdown = 137;
+    end
     foreach (lane_clock_stopped[k]) begin
       lane_clock_stopped[k] = stop_clocks[k];
       reset_idle_due[k] = 1;
@@ -1229,8 +1247,671 @@
     end
   endtask
 
+  // Requests that cross a grant. The bench records the grants and the CRC word of every
+  // request at the block's pins, and judges each case from those records alone.
+  typedef struct {
+    real        at_ns;
+    logic [3:0] value;
+  } pin_grant_t;
+
+  typedef struct {
+    real crc_ns;
+    bit  cut;
+  } pin_request_t;
+
+  bit pins_recording;
+  pin_grant_t pin_grants[4][$];
+  pin_request_t pin_requests[4][$];
+  real lane_edge_ns[4];
+
+  for (genvar k = 0; k < 4; k++) begin : g_pins
+    logic [7:0] low_byte;
+    logic word_valid;
+    real rise_ns;
+    bit in_request;
+    real header_ns;
+
+    initial in_request = 0;
+
+    always @(posedge lane_clk[k]) begin
+      low_byte = lane_data[k];
+      word_valid = lane_frame[k];
+      rise_ns = now_ns();
+      lane_edge_ns[k] = rise_ns;
+    end
+
+    // a request header followed by another header lost its CRC word
+    always @(negedge lane_clk[k]) begin
+      pin_request_t r;
+      if (pins_recording && word_valid === 1'b1) begin
+        if (lane_frame[k] === 1'b1) begin
+          if (in_request) begin
+            r.crc_ns = header_ns + 10.0;
+            r.cut = 1;
+            pin_requests[k].push_back(r);
+          end
+          in_request = lane_data[k][7:6] == BURST_REQUEST;
+          header_ns = rise_ns;
+        end else if (in_request) begin
+          r.crc_ns = rise_ns;
+          r.cut = 0;
+          pin_requests[k].push_back(r);
+          in_request = 0;
+        end
+      end
+    end
+
+    // a grant is timed by the lane clock edge that launched it
+    always @(lane_grant[k]) begin
+      pin_grant_t g;
+      if (pins_recording) begin
+        g.at_ns = (now_ns() - lane_edge_ns[k] < 5.0) ? lane_edge_ns[k] : now_ns();
+        g.value = lane_grant[k];
+        pin_grants[k].push_back(g);
+      end
+    end
+  end
+
+  // first rising edge of a lane clock after a time
+  function automatic real lane_edge_after(int lane, real at_ns);
+    real steps;
+    steps = $floor((at_ns - lane_edge_ns[lane]) / 10.0 + 1.0e-6) + 1.0;
+    return lane_edge_ns[lane] + 10.0 * steps;
+  endfunction
+
+  // cases of a request against the idle that follows a core reset
+  typedef enum int {CASE_BEFORE, CASE_KEPT, CASE_ENDED, CASE_CUT, CASE_OUTSTANDING, CASE_AFTER,
+                    CASE_NO_REQUEST} crossing_kind_t;
+
+  typedef struct {
+    int             iteration;
+    logic [3:0]     idle_value;
+    real            offset_ns;
+    real            next_ns;
+    real            grant_ns;
+    crossing_kind_t kind;
+  } crossing_case_t;
+
+  typedef struct {
+    real offset_ns;
+    real next_ns;
+    real answer_ns;
+  } pause_case_t;
+
+  crossing_case_t crossing_cases[4][$];
+  pause_case_t pause_cases[4][$];
+  int crossing_iterations;
+  int crossing_late;
+  bit pauses_started;
+  int pause_late_base;
+  longint reset_hold_us[4];
+
+  // the core reset whose cases are not yet judged
+  bit crossing_open;
+  int open_iteration;
+  real open_release_ns;
+  real open_aligned_ns;
+
+  // The idle after a core reset leaves the core a fixed number of core cycles after the
+  // aligning tick and passes the lane's two-flop synchronizer, so each lane's launch edge
+  // is the first lane edge after that many cycles, plus two lane cycles. Each observed
+  // launch narrows the number.
+  int cycles_low[4];
+  int cycles_high[4];
+
+  function automatic real predicted_launch(int lane, real aligned, int cycles);
+    return lane_edge_after(lane, aligned + cycles * core_step_ns) + 20.0;
+  endfunction
+
+  function automatic void learn_launch(int lane, real aligned, real launch);
+    int low;
+    int high;
+    low = 1000;
+    high = -1;
+    for (int cycles = 0; cycles <= 40; cycles++)
+      if (predicted_launch(lane, aligned, cycles) > launch - 0.5 &&
+          predicted_launch(lane, aligned, cycles) < launch + 0.5) begin
+        if (cycles < low)
+          low = cycles;
+        high = cycles;
+      end
+    if (high < 0)
+      return;
+    if (low > cycles_high[lane] || high < cycles_low[lane]) begin
+      cycles_low[lane] = low;
+      cycles_high[lane] = high;
+    end else begin
+      if (low > cycles_low[lane])
+        cycles_low[lane] = low;
+      if (high < cycles_high[lane])
+        cycles_high[lane] = high;
+    end
+  endfunction
+
+  // What each lane still has to reach: a kept crossing request before the launch edge,
+  // whose position allows for a launch not yet learned, the last position that the idle
+  // ends, a request cut by an idle that reads 0000, a probe of the interval's earlier
+  // bound, and a request still outstanding at an idle that reads 1000. The cut request
+  // and the probe are tried once.
+  localparam int NEED_KEPT = 0;
+  localparam int NEED_ENDED = 1;
+  localparam int NEED_CUT = 2;
+  localparam int NEED_PROBE = 3;
+  localparam int NEED_OUTSTANDING = 4;
+  localparam int NEED_NONE = 5;
+
+  function automatic bit case_reached(int lane, int need);
+    foreach (crossing_cases[lane][i]) begin
+      crossing_case_t c;
+      c = crossing_cases[lane][i];
+      case (need)
+        NEED_KEPT:
+          if (c.kind == CASE_KEPT && c.offset_ns < 0.5)
+            return 1;
+        NEED_ENDED:
+          if ((c.kind == CASE_KEPT || c.kind == CASE_ENDED) && c.offset_ns > 9.5 &&
+              c.offset_ns < 10.5 && c.next_ns > 29.5 && c.next_ns < 30.5)
+            return 1;
+        NEED_CUT:
+          if (c.kind == CASE_CUT)
+            return 1;
+        NEED_OUTSTANDING:
+          if (c.kind == CASE_OUTSTANDING && c.idle_value[3] && c.offset_ns > 19.5 && c.offset_ns < 20.5)
+            return 1;
+        default: ;
+      endcase
+    end
+    return 0;
+  endfunction
+
+  function automatic int next_need(int lane, bit cut_tried, bit probe_tried);
+    if (!case_reached(lane, NEED_KEPT))
+      return NEED_KEPT;
+    if (!case_reached(lane, NEED_ENDED))
+      return NEED_ENDED;
+    if (!cut_tried && !case_reached(lane, NEED_CUT))
+      return NEED_CUT;
+    if (!probe_tried)
+      return NEED_PROBE;
+    if (!case_reached(lane, NEED_OUTSTANDING))
+      return NEED_OUTSTANDING;
+    return NEED_NONE;
+  endfunction
+
+  task automatic test_crossing();
+    config_t c;
+    bit cut_tried;
+    bit probe_tried;
+    event_rate = 0;
+    ready_low_per_mille = 0;
+    rows_per_frame = 0;
+    watchdog_ns = 400000.0;
+    pins_recording = 1;
+    crossing_iterations = 0;
+    crossing_late = 0;
+    pauses_started = 0;
+    crossing_open = 0;
+
+    // the bench allows 60 ns for the tick and 40 ns for the grant path
+    foreach (cycles_low[k]) begin
+      cycles_low[k] = 0;
+      cycles_high[k] = int'((TICK_LAG_NS + ISSUE_MAX_NS) / period_ns);
+    end
+
+    // short windows, so that each case's events leave the block soon
+    c = core_config;
+    c.window_us = 4;
+    c.close_us = 1;
+    write_config(c);
+
+    // Each core reset gives every lane one idle. The dies hold their requests, and each
+    // lane sends one so that its CRC word meets the idle where that lane still needs a case.
+    cut_tried = 0;
+    probe_tried = 0;
+    for (int iteration = 0; iteration < 9; iteration++) begin
+      int need[4];
+      bit two_slots;
+      bit done;
+      done = 1;
+      two_slots = 1;
+      foreach (need[k]) begin
+        need[k] = next_need(k, cut_tried, probe_tried);
+        if (need[k] != NEED_NONE)
+          done = 0;
+        if (need[k] != NEED_OUTSTANDING && need[k] != NEED_NONE)
+          two_slots = 0;
+      end
+      if (done)
+        break;
+      if (!two_slots)
+        foreach (need[k]) begin
+          if (need[k] == NEED_CUT)
+            cut_tried = 1;
+          if (need[k] == NEED_PROBE)
+            probe_tried = 1;
+        end
+      crossing_reset(iteration, need, two_slots);
+    end
+
+    // pauses: out_ready low until every lane is paused, then back
+    pause_phase();
+  endtask
+
+  task automatic crossing_reset(int iteration, int need[4], bit two_slots);
+    real release_ns;
+    real aligned;
+    real limit_ns;
+    longint wrap;
+    real target[4];
+
+    // every die empty and quiet before the reset
+    foreach (hold_requests[k])
+      hold_requests[k] = 1;
+    limit_ns = now_ns() + 20000.0;
+    while (!lanes_quiet() && now_ns() < limit_ns)
+      wait_us(0.5);
+    if (!lanes_quiet())
+      fail($sformatf("crossing %0d: the dies still hold events or requests before the core reset",
+                     iteration));
+    crossing_late += board.late_total;
+
+    // The idle reads 0000 after the first slot's row grant, and 1000 after the second's.
+    $display("[%0.0f ns] crossing %0d: core reset, idle after %0s row grant", now_ns(), iteration,
+             two_slots ? "the second" : "the first");
+    core_reset_pulse(300.0, 4'b0000, two_slots ? 15 : 3);
+    release_ns = now_ns();
+    wrap = ((die_us + 1023) / 1024) * 1024;
+
+    // The aligning tick follows the tick of the offset 1023 by one microsecond of the
+    // timing generator and one core cycle. A probe's events reach the die then, one
+    // microsecond older than window 0 and so late. The other lanes' events have offset 0
+    // and reach the die one core cycle before the aligning tick.
+    wait_die_time(wrap - 1);
+    aligned = tick_ns[wrap - 1] + ((long_microsecond ? 138 : 137) + 1) * core_step_ns;
+    for (int k = 0; k < 4; k++) begin
+      real launch;
+      int cycles;
+      if (need[k] == NEED_PROBE)
+        repeat (4)
+          add_event(k);
+      cycles = (cycles_low[k] + cycles_high[k] + 1) / 2;
+      launch = predicted_launch(k, aligned, cycles);
+      case (need[k])
+        NEED_PROBE: target[k] = launch - 100.0 + 10.0 * k;
+        NEED_KEPT: target[k] = launch - 30.0;
+        NEED_ENDED: target[k] = launch + 10.0;
+        NEED_CUT, NEED_OUTSTANDING: target[k] = launch + 20.0;
+        default: target[k] = launch - 40.0;
+      endcase
+    end
+    crossing_open = 1;
+    open_iteration = iteration;
+    open_release_ns = release_ns;
+    open_aligned_ns = aligned;
+
+    // The die picks a word 2.5 ns before the lane edge that takes it, so a request
+    // released 17.5 ns before the target has its header taken 10 ns before it.
+    fork
+      begin
+        wait_die_time(wrap);
+        for (int k = 0; k < 4; k++)
+          if (need[k] != NEED_PROBE)
+            repeat (4)
+              add_event(k);
+      end
+      release_request(0, target[0] - 17.5);
+      release_request(1, target[1] - 17.5);
+      release_request(2, target[2] - 17.5);
+      release_request(3, target[3] - 17.5);
+    join
+
+    // more events once the case has settled, to see that the lane goes on as usual
+    while (now_ns() < aligned + 1200.0)
+      @(posedge core_clk);
+    for (int k = 0; k < 4; k++)
+      repeat (3)
+        add_event(k);
+
+    // wait until the events have left the block
+    limit_ns = now_ns() + 40000.0;
+    while (!(lanes_quiet() && board.events_pending() == 0 && board.output_idle()) &&
+           now_ns() < limit_ns)
+      wait_us(0.5);
+    if (!lanes_quiet() || board.events_pending() != 0)
+      fail($sformatf("crossing %0d: events still held or in the block 40 us after the case",
+                     iteration));
+    if (aligned_ns < aligned - 0.5 || aligned_ns > aligned + 0.5)
+      fail($sformatf("crossing %0d: timebase aligned at %0.1f ns, the bench expected %0.1f ns",
+                     iteration, aligned_ns, aligned));
+    crossing_open = 0;
+    for (int k = 0; k < 4; k++)
+      classify_idle(k, iteration, release_ns, aligned_ns);
+    $display("crossing %0d: trailers count %0d bad bursts, %0d bursts were cut", iteration,
+             board.trailer_crc_sum, board.cut_bursts);
+    crossing_iterations++;
+  endtask
+
+  task automatic release_request(int lane, real at_ns);
+    if (at_ns > now_ns())
+      #((at_ns - now_ns()) * 1ns);
+    hold_requests[lane] = 0;
+  endtask
+
+  function automatic bit lanes_quiet();
+    for (int k = 0; k < 4; k++)
+      if (held[k].size() > 0 || request_outstanding(k))
+        return 0;
+    return 1;
+  endfunction
+
+  // judge one lane's case from its pins: the request whose CRC word came last before the
+  // idle's launch plus 20 ns, the die's next request, and the first event grant after it
+  function automatic void classify_idle(int lane, int iteration, real release_ns, real aligned);
+    crossing_case_t c;
+    int idle;
+    int previous;
+    int next;
+    real launch;
+    string name;
+
+    idle = -1;
+    foreach (pin_grants[lane][i])
+      if (pin_grants[lane][i].at_ns > release_ns && pin_grants[lane][i].value[2:0] == GRANT_IDLE) begin
+        idle = i;
+        break;
+      end
+    if (idle < 0) begin
+      fail($sformatf("crossing %0d: lane %0d received no idle after the core reset", iteration, lane));
+      return;
+    end
+    launch = pin_grants[lane][idle].at_ns;
+    learn_launch(lane, aligned, launch);
+
+    previous = -1;
+    next = -1;
+    foreach (pin_requests[lane][i])
+      if (pin_requests[lane][i].crc_ns > release_ns) begin
+        if (pin_requests[lane][i].crc_ns <= launch + 20.5) begin
+          previous = i;
+        end else begin
+          next = i;
+          break;
+        end
+      end
+
+    c.iteration = iteration;
+    c.idle_value = pin_grants[lane][idle].value;
+    c.offset_ns = (previous >= 0) ? pin_requests[lane][previous].crc_ns - launch : 1.0e9;
+    c.next_ns = (next >= 0) ? pin_requests[lane][next].crc_ns - launch : 1.0e9;
+    c.grant_ns = 1.0e9;
+    for (int i = idle + 1; i < pin_grants[lane].size(); i++)
+      if (pin_grants[lane][i].value[2]) begin
+        c.grant_ns = pin_grants[lane][i].at_ns - launch;
+        break;
+      end
+
+    // a grant sooner than the decode and grant path after the next request answers the
+    // request that crossed the idle
+    if (previous < 0)
+      c.kind = (next >= 0) ? CASE_AFTER : CASE_NO_REQUEST;
+    else if (pin_requests[lane][previous].cut)
+      c.kind = CASE_CUT;
+    else if (c.offset_ns > 15.0)
+      c.kind = CASE_OUTSTANDING;
+    else if (c.offset_ns < -CROSSING_BEFORE_NS - 0.5)
+      c.kind = CASE_BEFORE;
+    else if (next >= 0 && c.grant_ns < c.next_ns + DECODE_MIN_NS + ISSUE_MIN_NS)
+      c.kind = CASE_KEPT;
+    else
+      c.kind = CASE_ENDED;
+    crossing_cases[lane].push_back(c);
+
+    name = crossing_kind_name(c.kind);
+    $display("crossing %0d: lane %0d: idle %b, CRC word %s, next request %s, first event grant %s: %s",
+             iteration, lane, c.idle_value, signed_ns(c.offset_ns), signed_ns(c.next_ns),
+             signed_ns(c.grant_ns), name);
+  endfunction
+
+  function automatic string crossing_kind_name(crossing_kind_t kind);
+    case (kind)
+      CASE_BEFORE: return "before the crossing interval";
+      CASE_KEPT: return "crossed, kept and answered";
+      CASE_ENDED: return "crossed, ended by the idle";
+      CASE_CUT: return "in progress, cut by the 0000 idle";
+      CASE_OUTSTANDING: return "in progress, stays outstanding";
+      CASE_AFTER: return "first request after the idle";
+      default: return "no request";
+    endcase
+  endfunction
+
+  function automatic string signed_ns(real value);
+    if (value > 1.0e8)
+      return "none";
+    return $sformatf("%s%0.1f ns", (value >= 0.0) ? "+" : "", value);
+  endfunction
+
+  // Out_ready low fills every lane's bank until the lane is paused. Then each lane's
+  // pause, the request it answered, and the die's first request after the idle that ends
+  // the pause.
+  task automatic pause_phase();
+    real start_ns;
+    real limit_ns;
+    foreach (hold_requests[k])
+      hold_requests[k] = 0;
+    start_ns = now_ns();
+    crossing_late += board.late_total;
+    pause_late_base = board.late_total;
+    pauses_started = 1;
+    reset_hold_us = longest_hold_us;
+    $display("[%0.0f ns] crossing: out_ready low, events at one per cycle", now_ns());
+    ready_force_low = 1;
+    event_rate = 1000;
+    limit_ns = now_ns() + 40000.0;
+    while (paused_lanes(start_ns) < 4 && now_ns() < limit_ns)
+      wait_us(0.5);
+    event_rate = 0;
+
+    // The idles come about 2 us after out_ready returns, once the full window has drained.
+    // Return it early in a row slot, so that the requests after the idles are uncontended.
+    while (next_slot_ns - now_ns() < 3500.0 || now_ns() - slot_start_ns < 300.0)
+      @(posedge core_clk);
+    $display("[%0.0f ns] crossing: %0d lanes paused, out_ready back", now_ns(), paused_lanes(start_ns));
+    ready_force_low = 0;
+    limit_ns = now_ns() + 40000.0;
+    while (resumed_lanes(start_ns) < 4 && now_ns() < limit_ns)
+      wait_us(0.5);
+    for (int k = 0; k < 4; k++)
+      classify_pauses(k, start_ns);
+  endtask
+
+  // lanes whose last pause has ended with an idle, followed by a request and an event grant
+  function automatic int resumed_lanes(real since_ns);
+    int count;
+    count = 0;
+    for (int k = 0; k < 4; k++) begin
+      int stage;
+      stage = 0;
+      foreach (pin_grants[k][i])
+        if (pin_grants[k][i].at_ns > since_ns) begin
+          if (pin_grants[k][i].value[2:0] == GRANT_PAUSE)
+            stage = 1;
+          else if (stage == 1 && pin_grants[k][i].value[2:0] == GRANT_IDLE)
+            stage = 2;
+          else if (stage == 2 && pin_grants[k][i].value[2])
+            stage = 3;
+        end
+      if (stage == 3)
+        count++;
+    end
+    return count;
+  endfunction
+
+  function automatic int paused_lanes(real since_ns);
+    int count;
+    count = 0;
+    for (int k = 0; k < 4; k++)
+      foreach (pin_grants[k][i])
+        if (pin_grants[k][i].at_ns > since_ns && pin_grants[k][i].value[2:0] == GRANT_PAUSE) begin
+          count++;
+          break;
+        end
+    return count;
+  endfunction
+
+  function automatic void classify_pauses(int lane, real since_ns);
+    foreach (pin_grants[lane][i]) begin
+      pause_case_t p;
+      real launch;
+      real idle;
+      real next_crc;
+      if (pin_grants[lane][i].at_ns <= since_ns || pin_grants[lane][i].value[2:0] != GRANT_PAUSE)
+        continue;
+      launch = pin_grants[lane][i].at_ns;
+      p.offset_ns = 1.0e9;
+      foreach (pin_requests[lane][r])
+        if (pin_requests[lane][r].crc_ns <= launch + 20.5)
+          p.offset_ns = pin_requests[lane][r].crc_ns - launch;
+
+      // the idle that ends the pause, the first request after it and its answer
+      idle = -1.0;
+      for (int j = i + 1; j < pin_grants[lane].size() && idle < 0; j++)
+        if (pin_grants[lane][j].value[2:0] == GRANT_IDLE)
+          idle = pin_grants[lane][j].at_ns;
+      p.next_ns = 1.0e9;
+      p.answer_ns = 1.0e9;
+      next_crc = -1.0;
+      if (idle >= 0)
+        foreach (pin_requests[lane][r])
+          if (pin_requests[lane][r].crc_ns > idle) begin
+            next_crc = pin_requests[lane][r].crc_ns;
+            p.next_ns = next_crc - idle;
+            break;
+          end
+      if (next_crc >= 0)
+        foreach (pin_grants[lane][j])
+          if (pin_grants[lane][j].at_ns > next_crc && pin_grants[lane][j].value[2]) begin
+            p.answer_ns = pin_grants[lane][j].at_ns - next_crc;
+            break;
+          end
+      pause_cases[lane].push_back(p);
+      $display("crossing: lane %0d: pause at %0.0f ns, CRC word before it %s, idle at %0.0f ns, first request after it %s, its event grant %s later",
+               lane, launch, signed_ns(p.offset_ns), idle, signed_ns(p.next_ns), signed_ns(p.answer_ns));
+    end
+  endfunction
+
+  // one line per lane: the cases reached and their offsets
+  task automatic report_crossing();
+    if (crossing_open) begin
+      crossing_open = 0;
+      for (int k = 0; k < 4; k++)
+        classify_idle(k, open_iteration, open_release_ns, (aligned_ns >= 0) ? aligned_ns : open_aligned_ns);
+      crossing_iterations++;
+    end
+    if (!pauses_started) begin
+      crossing_late += board.late_total;
+      pause_late_base = board.late_total;
+      reset_hold_us = longest_hold_us;
+    end
+    for (int k = 0; k < 4; k++) begin
+      string line;
+      line = "";
+      foreach (crossing_cases[k][i]) begin
+        crossing_case_t c;
+        c = crossing_cases[k][i];
+        if (c.kind == CASE_AFTER || c.kind == CASE_NO_REQUEST)
+          line = {line, $sformatf(" %s %s;", signed_ns(c.next_ns), short_kind(c.kind))};
+        else if (c.kind == CASE_OUTSTANDING)
+          line = {line, $sformatf(" %s %s;", signed_ns(c.offset_ns), short_kind(c.kind))};
+        else
+          line = {line, $sformatf(" %s %s, next %s;", signed_ns(c.offset_ns), short_kind(c.kind),
+                                  signed_ns(c.next_ns))};
+      end
+      foreach (pause_cases[k][i])
+        line = {line, $sformatf(" pause %s, after its idle %s granted %s;",
+                                signed_ns(pause_cases[k][i].offset_ns),
+                                signed_ns(pause_cases[k][i].next_ns),
+                                signed_ns(pause_cases[k][i].answer_ns))};
+      $display("crossing summary lane %0d:%s unrequested event grants %0d", k, line,
+               unrequested_grants[k]);
+    end
+    $display("crossing: %0d core resets, %0d unrequested event grants, %0.0f ns of unused event grants, %0d late events after the core resets and %0d in the pauses, %0d discards",
+             crossing_iterations,
+             unrequested_grants[0] + unrequested_grants[1] + unrequested_grants[2] + unrequested_grants[3],
+             unused_grant_ns[0] + unused_grant_ns[1] + unused_grant_ns[2] + unused_grant_ns[3],
+             crossing_late, board.late_total - pause_late_base,
+             board.die_discard_times[0].size() + board.die_discard_times[1].size() +
+             board.die_discard_times[2].size() + board.die_discard_times[3].size());
+    report_request_waits();
+  endtask
+
+  function automatic string short_kind(crossing_kind_t kind);
+    case (kind)
+      CASE_BEFORE: return "before";
+      CASE_KEPT: return "kept";
+      CASE_ENDED: return "ended";
+      CASE_CUT: return "cut";
+      CASE_OUTSTANDING: return "outstanding";
+      CASE_AFTER: return "after";
+      default: return "none";
+    endcase
+  endfunction
+
+  // the longest wait from a request's CRC word to its event grant, per lane
+  function automatic void report_request_waits();
+    real longest[4];
+    int unanswered[4];
+    foreach (longest[k]) begin
+      longest[k] = 0;
+      unanswered[k] = 0;
+    end
+    foreach (requests[i]) begin
+      if (requests[i].sent_ns < 0)
+        continue;
+      if (requests[i].answer == ANSWER_NONE)
+        unanswered[requests[i].lane]++;
+      else if (requests[i].answer == ANSWER_EVENTS &&
+               requests[i].answer_ns - requests[i].sent_ns > longest[requests[i].lane])
+        longest[requests[i].lane] = requests[i].answer_ns - requests[i].sent_ns;
+    end
+    $display("crossing: longest wait for an event grant %0.0f, %0.0f, %0.0f, %0.0f ns; requests unanswered %0d, %0d, %0d, %0d",
+             longest[0], longest[1], longest[2], longest[3],
+             unanswered[0], unanswered[1], unanswered[2], unanswered[3]);
+    $display("crossing: longest time an event was held by the die after the core resets %0d, %0d, %0d, %0d us",
+             reset_hold_us[0], reset_hold_us[1], reset_hold_us[2], reset_hold_us[3]);
+  endfunction
+
+  // every required case on every lane
+  function automatic void check_crossing();
+    for (int k = 0; k < 4; k++) begin
+      bit pause_inside;
+      bit pause_first;
+      if (!case_reached(k, NEED_KEPT))
+        fail($sformatf("lane %0d: no request crossed the idle at or before its launch and was kept", k));
+      if (!case_reached(k, NEED_ENDED))
+        fail($sformatf("lane %0d: no request crossed the idle with its CRC word 10 ns after the launch, followed by a new request at 30 ns", k));
+      if (!case_reached(k, NEED_OUTSTANDING))
+        fail($sformatf("lane %0d: no request was in progress at an idle that reads 1000", k));
+      pause_inside = 0;
+      pause_first = 0;
+      foreach (pause_cases[k][i]) begin
+        if (pause_cases[k][i].offset_ns >= -CROSSING_BEFORE_NS - 0.5 &&
+            pause_cases[k][i].offset_ns <= CROSSING_AFTER_NS + 0.5)
+          pause_inside = 1;
+        if (pause_cases[k][i].next_ns > 29.5 && pause_cases[k][i].next_ns < 30.5 &&
+            pause_cases[k][i].answer_ns < 1.0e8)
+          pause_first = 1;
+      end
+      if (!pause_inside)
+        fail($sformatf("lane %0d: no pause answered a request whose CRC word came within %0.0f ns of its launch",
+                       k, CROSSING_BEFORE_NS));
+      if (!pause_first)
+        fail($sformatf("lane %0d: no request 30 ns after the idle that ends a pause was answered", k));
+    end
+  endfunction
+
   // run
   int reconfig_late_before;
+  int follow;
 
   function automatic int random_below(int limit);
     return next_random() % limit;
@@ -1243,6 +1924,8 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 7.2727;
+    if ($value$plusargs("follow=%d", follow))
+      follow_faults = follow != 0;
     board = new();
     core_period_ns = period_ns;
     random_state = 32'h9E37_79B9 ^ seed;
@@ -1337,6 +2020,7 @@
       "random": test_random();
       "directed": test_directed();
       "powerup": test_powerup();
+      "crossing": test_crossing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1354,6 +2038,15 @@
     finish_run();
   end
 
+  // a die protocol fault ends the run unless +follow=1
+  initial begin
+    wait (fault_stop);
+    $display("[%0.0f ns] run stopped at the first protocol fault; +follow=1 carries on", now_ns());
+    if (test_name == "crossing")
+      report_crossing();
+    finish_run();
+  end
+
   // checks and figures of each run
   task automatic judge_run();
     case (test_name)
@@ -1390,6 +2083,10 @@
         if (requests_contended == 0)
           fail("no contended request");
       end
+      "crossing": begin
+        report_crossing();
+        check_crossing();
+      end
       default: ;
     endcase
   endtask
