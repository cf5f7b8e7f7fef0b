--- a/rtl/graupel_seq.sv
+++ b/rtl/graupel_seq.sv
@@ -226,6 +226,7 @@
     .request_valid       (request_valid),
     .request_count       (request_count),
     .pause_ack           (pause_ack),
+    .burst_bad           (crc_error),
     .lane_credit         (lane_credit),
     .grant_allows_row    (grant_allows_row),
     .grant_allows_events (grant_allows_events),
--- a/rtl/lane_grant.sv
+++ b/rtl/lane_grant.sv
@@ -4,9 +4,10 @@
   input  logic       lane_clk,
   input  logic       toggle_reset_n,
   input  logic       grant_reset_n,
+  input  logic       lane_reset_n,
   input  logic [2:0] grant_code,
   input  logic       grant_toggle,
-  output logic [3:0] lane_grant
+  output logic [3:0] grant_pins
 );
 
   logic toggle_sync;
@@ -33,6 +34,8 @@
   assign new_grant = toggle_sync ^ toggle_seen;
 
   // load the code, flip the sequence bit
+  logic [3:0] lane_grant;
+
   always_ff @(posedge lane_clk or negedge grant_reset_n) begin
     if (!grant_reset_n) begin
       lane_grant <= '0;
@@ -41,4 +44,30 @@
     end
   end
 
+  // After a core reset the pins read 0011, a code that no grant uses, until
+  // the first grant, so that the die can tell a core reset from an idle that
+  // reads 0000. A lane reset shows 0000 and ends that state, because it also
+  // resets the die's end and the block's count of the lane. Both flags are
+  // flops, so the pins stay a gate away from flops of this lane alone.
+  logic core_reset_shown;
+  logic lane_running;
+
+  always_ff @(posedge lane_clk or negedge toggle_reset_n) begin
+    if (!toggle_reset_n) begin
+      core_reset_shown <= 1'b1;
+    end else if (new_grant | ~lane_running) begin
+      core_reset_shown <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
+    if (!lane_reset_n) begin
+      lane_running <= 1'b0;
+    end else begin
+      lane_running <= 1'b1;
+    end
+  end
+
+  assign grant_pins = {lane_grant[3:2], lane_grant[1:0] | {2{core_reset_shown & lane_running}}};
+
 endmodule
--- a/rtl/lane_receiver.sv
+++ b/rtl/lane_receiver.sv
@@ -23,6 +23,7 @@
   logic             core_reset_lane_n;
   logic             write_reset_n;
   logic             flush_n;
+  logic             flush_now;
   logic [7:0]       rise_data;
   logic             rise_frame;
   logic [7:0]       fall_data;
@@ -57,7 +58,21 @@
     .reset_n   (flush_n)
   );
 
-  assign lane_flush = ~flush_n;
+  assign flush_now = ~flush_n;
+
+  // The raw flush is asserted at any phase of core_clk, so it only clears
+  // the FIFO read side, which it holds on every edge. The core takes this
+  // copy, which changes on core_clk edges only. The core reset does not
+  // clear the copy: while the core is in reset the copy is loaded from the
+  // raw flush, so that at the core's release it shows whether the lane is
+  // in reset, and a lane that is still in reset is flushed from the core's
+  // first cycle. From the release on, it is a two-flop synchronizer.
+  logic flush_meta;
+
+  always_ff @(posedge core_clk) begin
+    flush_meta <= flush_now;
+    lane_flush <= core_reset_n ? flush_meta : flush_now;
+  end
 
   // capture and FIFO
   lane_capture u_capture (
@@ -87,7 +102,7 @@
   lane_fifo_read u_fifo_read (
     .core_clk   (core_clk),
     .reset_n    (core_reset_n),
-    .lane_flush (lane_flush),
+    .lane_flush (flush_now),
     .write_gray (write_gray),
     .storage    (storage),
     .fifo_pop   (fifo_pop),
@@ -101,9 +116,10 @@
     .lane_clk       (lane_clk),
     .toggle_reset_n (core_reset_lane_n),
     .grant_reset_n  (write_reset_n),
+    .lane_reset_n   (lane_reset_n),
     .grant_code     (grant_code),
     .grant_toggle   (grant_toggle),
-    .lane_grant     (lane_grant)
+    .grant_pins     (lane_grant)
   );
 
 endmodule
--- a/rtl/slot_lane.sv
+++ b/rtl/slot_lane.sv
@@ -20,6 +20,7 @@
   input  logic       request_valid,
   input  logic [9:0] request_count,
   input  logic       pause_ack,
+  input  logic       burst_bad,
   input  logic       burst_granted_start,
 
   output logic       grant_wanted,
@@ -34,6 +35,16 @@
 );
 
   localparam logic [9:0] HOLD_LIMIT_US = 10'd900;
+  localparam logic [4:0] ASK_AGAIN_US = 5'd16;
+  localparam logic [9:0] QUIET_US = 10'd16;
+  localparam logic [9:0] BAD_BURST_US = 10'd14;
+  // The longest hold after a count that starts again in a pause, which still
+  // leaves time for the idle before the next restart, and the hold after a
+  // count that ends outside a pause, which outlasts any count of the die.
+  localparam logic [9:0] PAUSE_HOLD_MAX = 10'd876;
+  localparam logic [9:0] HOLD_FULL = 10'd903;
+  // the longest quiet time whose idle can still start an early count
+  localparam logic [9:0] QUIET_MAX = 10'd893;
 
   // lane state
   logic       lane_enabled;
@@ -53,6 +64,17 @@
   logic       expired_seen;
   logic       wait_restarted;
   logic       limit_block;
+  logic       reset_wait;
+  logic [4:0] ack_time;
+  logic [9:0] quiet_time;
+  logic       recovering;
+  logic [1:0] recovery_age;
+  logic [9:0] hold_next;
+  logic [9:0] end_hold;
+  logic       request_hold;
+  logic       count_lost;
+  logic       resume_lost;
+  logic       lost_mark;
 
   // Count the lane words decoded since an event grant, up to three. The die
   // sends the granted burst before any new request, so a request that is
@@ -74,8 +96,11 @@
     end
   end
 
+  // A request decoded in the hold after a count that ended with no request
+  // outstanding at the block may have left the die before its limit, which
+  // ends it there, so it is ignored (see the hold below).
   assign grant_crossed = event_outstanding & (words_since_grant != 2'd3);
-  assign request_taken = request_valid & ~grant_crossed;
+  assign request_taken = request_valid & ~grant_crossed & ~request_hold;
 
   // size the request, taken straight from the decoder for a short turnaround
   logic [3:0] count_fit;
@@ -101,6 +126,9 @@
   logic       events_wanted;
   logic       pause_wanted;
   logic       resume_wanted;
+  logic       repause_wanted;
+  logic       recover_wanted;
+  logic       quiet;
   logic [2:0] next_code;
 
   assign lane_free = lane_enabled & (spacing == '0) & ~row_busy & ~event_outstanding;
@@ -110,12 +138,26 @@
   // grant spacing never delays a row grant.
   assign pause_wanted = lane_free & ~paused & request_open & time_aligned & time_fit[0] & ~credit_fit[0];
   assign resume_wanted = lane_free & paused & pause_acked & ~limit_block & time_aligned & time_fit[0] & credit_fit[0];
-  assign grant_wanted = row_wanted | events_wanted | pause_wanted | resume_wanted;
+
+  // A pause acknowledge or a request can be lost on the link, and the die
+  // then waits for a grant that would never come. So a pause without an
+  // acknowledge is granted again, and a lane with nothing outstanding gets
+  // an idle, which ends any request that the die still holds.
+  assign quiet = ~lane_flush & lane_enabled & time_aligned & ~paused & ~request_open & ~event_outstanding;
+  assign repause_wanted = lane_free & paused & ~pause_acked & (ack_time == ASK_AGAIN_US) & time_fit[0];
+  assign recover_wanted = lane_free & ~row_pending & quiet & (quiet_time >= QUIET_US) & (quiet_time <= QUIET_MAX) &
+                          ~limit_block & time_fit[0];
+  // No grant goes to a lane while the core sees it in reset: the lane drops
+  // a grant that arrives in its reset, and the core has dropped the grant.
+  assign grant_wanted = ~lane_flush &
+                        (row_wanted | events_wanted | pause_wanted | resume_wanted | repause_wanted | recover_wanted);
 
   always_comb begin
     if (row_pending) begin
       next_code = GRANT_ROW;
     end else if (paused) begin
+      next_code = pause_acked ? GRANT_IDLE : GRANT_PAUSE;
+    end else if (~request_open) begin
       next_code = GRANT_IDLE;
     end else if (credit_fit[0]) begin
       next_code = GRANT_EVENTS | {1'b0, size_class};
@@ -134,12 +176,19 @@
   logic wait_restart;
 
   assign issue_row = grant_issue & row_pending;
-  assign issue_events = grant_issue & ~row_pending & ~paused & credit_fit[0];
-  assign issue_pause = grant_issue & ~row_pending & ~paused & ~credit_fit[0];
-  assign issue_idle = grant_issue & ~row_pending & paused;
+  assign issue_events = grant_issue & ~row_pending & ~paused & request_open & credit_fit[0];
+  assign issue_pause = grant_issue & ~row_pending & (paused ? ~pause_acked : request_open & ~credit_fit[0]);
+  assign issue_idle = grant_issue & ~row_pending & (paused ? pause_acked : ~request_open);
   assign hold_expired = waiting & us_tick & (hold_time == HOLD_LIMIT_US - 10'd1);
   assign limit_near = waiting & (hold_time >= 10'd896);
   assign wait_restart = expired_seen & paused;
+  assign resume_lost = issue_idle & paused & count_lost;
+
+  // A request decoded in the cycle in which a count ends outside a pause,
+  // and not answered in that cycle, is dropped with the count.
+  logic request_kept;
+
+  assign request_kept = request_taken & ~(hold_expired & ~paused);
 
   // register the credit bounds
   always_ff @(posedge clk or negedge reset_n) begin
@@ -236,7 +285,7 @@
         request_pending <= 1'b0;
       end else if (issue_events | issue_pause | issue_idle) begin
         request_pending <= 1'b0;
-      end else if (request_taken & ~paused) begin
+      end else if (request_kept & ~paused) begin
         request_pending <= 1'b1;
       end else if (hold_expired) begin
         request_pending <= 1'b0;
@@ -271,6 +320,158 @@
     end
   end
 
+  // time the lost acknowledge and the quiet lane
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      ack_time <= '0;
+      quiet_time <= '0;
+    end else begin
+      if (~paused | pause_acked | issue_pause) begin
+        ack_time <= '0;
+      end else if (us_tick & (ack_time != ASK_AGAIN_US)) begin
+        ack_time <= ack_time + 5'd1;
+      end
+      if (~quiet | issue_idle | issue_pause | issue_events) begin
+        quiet_time <= '0;
+      end else if (burst_bad & (quiet_time < BAD_BURST_US)) begin
+        quiet_time <= BAD_BURST_US;
+      end else if (hold_expired & ~paused & (quiet_time > QUIET_US)) begin
+        quiet_time <= QUIET_US;
+      end else if (us_tick & (quiet_time != '1)) begin
+        quiet_time <= quiet_time + 10'd1;
+      end
+    end
+  end
+
+  // The die's count began with the request that the link lost, up to the
+  // whole quiet time before the idle. A request that answers the idle
+  // therefore starts the block's count that much earlier, with two ticks to
+  // spare: the timer, idle while no count runs, is loaded with the quiet
+  // ticks plus 4 when the idle issues, and keeps that value while the answer
+  // is due. A request that the die sends after its limit in the hold after a
+  // count is at most as old as the time since the count's end, so the quiet
+  // time starts again there, from at most 16, and the early count's backdate
+  // is never less than that age.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      recovering <= 1'b0;
+      recovery_age <= '0;
+    end else begin
+      if (issue_idle & ~paused) begin
+        recovering <= 1'b1;
+        recovery_age <= '0;
+      end else if (lane_flush | request_taken | (recovery_age == 2'd2)) begin
+        recovering <= 1'b0;
+      end else if (us_tick) begin
+        recovery_age <= recovery_age + 2'd1;
+      end
+    end
+  end
+
+  // The hold that the end of the running count asks for. The die's limit
+  // comes up to 3.1 us after the end of the block's count, so every idle
+  // after a count waits six ticks, and after an early count the quiet ticks
+  // plus 10. A count that starts again in a pause runs 898 ticks from the
+  // block's end, and the die's 900 us from its own limit, so each restart
+  // puts the die's limit up to 2.2 us further behind, and the hold grows by
+  // three ticks for each restart, until it has passed 903 ticks. After a
+  // count that ends outside a pause the hold lasts at most 903 ticks, longer
+  // than any count of the die, so that it covers the die's limit however
+  // often the count started again. In a pause the hold keeps back the idle
+  // that ends the pause and must end before the next restart, so a count
+  // whose hold would last more than 876 ticks there is marked lost (below)
+  // and holds nothing in the pause.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      hold_next <= 10'd6;
+      end_hold <= '0;
+    end else begin
+      if (lane_flush | issue_events | (hold_expired & ~paused) | resume_lost) begin
+        hold_next <= 10'd6;
+      end else if (request_taken & recovering & ~waiting) begin
+        hold_next <= hold_time + 10'd6;
+      end else if (wait_restart & (hold_next <= HOLD_FULL)) begin
+        hold_next <= hold_next + 10'd3;
+      end
+      if (lane_flush) begin
+        end_hold <= '0;
+      end else if (resume_lost) begin
+        end_hold <= HOLD_FULL;
+      end else if (hold_expired & paused) begin
+        end_hold <= (count_lost | (hold_next > PAUSE_HOLD_MAX)) ? 10'd0 : hold_next;
+      end else if (hold_expired) begin
+        end_hold <= (hold_next > HOLD_FULL) ? HOLD_FULL : hold_next;
+      end else if (us_tick & (end_hold != '0)) begin
+        end_hold <= end_hold - 10'd1;
+      end
+    end
+  end
+
+  // A count whose hold in a pause would outlast the time to its next restart
+  // has lost the die's limit: it may come at any time of the next 900 us. The
+  // idle that ends the pause then also ends the block's count, and the hold
+  // of 903 ticks after a count follows it. The die's limit has passed when
+  // that hold ends, and the trailer marks it then.
+  logic lost_hold;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      count_lost <= 1'b0;
+      lost_hold <= 1'b0;
+    end else begin
+      if (lane_flush | issue_events | issue_idle | (hold_expired & ~paused)) begin
+        count_lost <= 1'b0;
+      end else if (hold_expired & paused & (hold_next > PAUSE_HOLD_MAX)) begin
+        count_lost <= 1'b1;
+      end
+      if (lane_flush) begin
+        lost_hold <= 1'b0;
+      end else if (resume_lost) begin
+        lost_hold <= 1'b1;
+      end else if (us_tick & (end_hold == 10'd1)) begin
+        lost_hold <= 1'b0;
+      end
+    end
+  end
+
+  assign lost_mark = ~lane_flush & lost_hold & us_tick & (end_hold == 10'd1);
+
+  // After a count in which the die may hold no request, after a core reset
+  // or restarted in a pause that has since ended, the die can send a request
+  // between the end of the block's count and its own limit, which ends that
+  // request. The block cannot tell it from one sent after the limit, so when
+  // a count ends outside a pause with no request outstanding at the block, it
+  // ignores every request decoded in the hold that follows. The lane's next
+  // idle, which the hold keeps back, ends a request that the die still holds,
+  // and a die that holds events then requests again. Once the quiet time
+  // has passed 893 ticks no count could start early enough, so the lane gets
+  // no idle then; a request that the die still holds ends at its limit, and
+  // the block answers the die's next one.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      request_hold <= 1'b0;
+    end else if (lane_flush) begin
+      request_hold <= 1'b0;
+    end else if (resume_lost) begin
+      request_hold <= 1'b1;
+    end else if (hold_expired) begin
+      request_hold <= ~paused & ~request_pending & ~issue_events;
+    end else if (end_hold == '0) begin
+      request_hold <= 1'b0;
+    end
+  end
+
+  // A core reset loses the die's request and the block's count. The die
+  // takes the 0011 that its pins show until the first grant as a reset, and
+  // counts its wait from that grant as in a pause, and so does the block.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      reset_wait <= 1'b1;
+    end else if (lane_flush | grant_issue) begin
+      reset_wait <= 1'b0;
+    end
+  end
+
   // time the wait for an event grant
   // The wait runs from the first request through any pause until an event
   // grant, because the die holds its events for all of that time. The timer
@@ -286,15 +487,19 @@
     end else begin
       if (wait_restart) begin
         waiting <= 1'b1;
-      end else if (lane_flush | issue_events) begin
+      end else if (lane_flush | issue_events | resume_lost) begin
         waiting <= 1'b0;
-      end else if (request_taken) begin
+      end else if (request_kept | (grant_issue & reset_wait)) begin
         waiting <= 1'b1;
       end else if (hold_expired) begin
         waiting <= 1'b0;
       end
       if (~waiting) begin
-        hold_time <= 10'd2;
+        if (issue_idle & ~paused) begin
+          hold_time <= 10'd4 + quiet_time;
+        end else if (~recovering) begin
+          hold_time <= 10'd2;
+        end
       end else if (hold_expired) begin
         hold_time <= '0;
       end else if (us_tick) begin
@@ -307,13 +512,14 @@
   // The cycle after the wait ends, an event grant issued in its last cycle
   // shows as a grant toggle that allows events. The die uses that grant, so
   // no discard is marked for it.
-  assign lane_discard = expired_seen & ~(toggle_pending & grant_allows_events);
+  assign lane_discard = (expired_seen & ~(toggle_pending & grant_allows_events)) | lost_mark;
 
   // Hold back the idle in the last four ticks of a wait, and after a wait
   // that ends in a pause until its timer has counted six ticks again. The
   // die's own limit comes up to 3.1 us after the block's, and a request that
   // the die sent after an idle before then would still belong to the wait
-  // that it discards. The hold is registered, off the grant path.
+  // that it discards. A lane reset ends that hold with the wait. The hold is
+  // registered, off the grant path.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       wait_restarted <= 1'b0;
@@ -321,10 +527,10 @@
     end else begin
       if (wait_restart) begin
         wait_restarted <= 1'b1;
-      end else if (hold_time[3]) begin
+      end else if (hold_time[3] | ~waiting) begin
         wait_restarted <= 1'b0;
       end
-      limit_block <= limit_near | wait_restarted | expired_seen;
+      limit_block <= limit_near | wait_restarted | expired_seen | (end_hold != '0);
     end
   end
 
--- a/rtl/slot_scheduler.sv
+++ b/rtl/slot_scheduler.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]       request_valid,
   input  logic [3:0][9:0]  request_count,
   input  logic [3:0]       pause_ack,
+  input  logic [3:0]       burst_bad,
   input  logic [3:0][7:0]  lane_credit,
 
   output logic [3:0]       grant_allows_row,
@@ -71,6 +72,7 @@
       .request_valid       (request_valid[lane]),
       .request_count       (request_count[lane]),
       .pause_ack           (pause_ack[lane]),
+      .burst_bad           (burst_bad[lane]),
       .burst_granted_start (burst_granted_start[lane]),
       .grant_wanted        (grant_wanted[lane]),
       .grant_issue         (grant_issue[lane]),
