--- a/rtl/slot_lane.sv
+++ b/rtl/slot_lane.sv
@@ -50,6 +50,9 @@
   logic       toggle_pending;
   logic [1:0] limit_class;
   logic [3:0] credit_fit;
+  logic       expired_seen;
+  logic       wait_restarted;
+  logic       limit_block;
 
   // Count the lane words decoded since an event grant, up to three. The die
   // sends the granted burst before any new request, so a request that is
@@ -106,7 +109,7 @@
   // Pause and resume grants keep clear of the next slot start too, so that the
   // grant spacing never delays a row grant.
   assign pause_wanted = lane_free & ~paused & request_open & time_aligned & time_fit[0] & ~credit_fit[0];
-  assign resume_wanted = lane_free & paused & pause_acked & time_aligned & time_fit[0] & credit_fit[0];
+  assign resume_wanted = lane_free & paused & pause_acked & ~limit_block & time_aligned & time_fit[0] & credit_fit[0];
   assign grant_wanted = row_wanted | events_wanted | pause_wanted | resume_wanted;
 
   always_comb begin
@@ -127,12 +130,16 @@
   logic issue_pause;
   logic issue_idle;
   logic hold_expired;
+  logic limit_near;
+  logic wait_restart;
 
   assign issue_row = grant_issue & row_pending;
   assign issue_events = grant_issue & ~row_pending & ~paused & credit_fit[0];
   assign issue_pause = grant_issue & ~row_pending & ~paused & ~credit_fit[0];
   assign issue_idle = grant_issue & ~row_pending & paused;
   assign hold_expired = waiting & us_tick & (hold_time == HOLD_LIMIT_US - 10'd1);
+  assign limit_near = waiting & (hold_time >= 10'd896);
+  assign wait_restart = expired_seen & paused;
 
   // register the credit bounds
   always_ff @(posedge clk or negedge reset_n) begin
@@ -266,26 +273,58 @@
 
   // time the wait for an event grant
   // The wait runs from the first request through any pause until an event
-  // grant, because the die holds its events for all of that time.
+  // grant, because the die holds its events for all of that time. The timer
+  // starts at 2, so the wait ends at the 898th microsecond tick, and an event
+  // grant issued up to then reaches the die before its own limit. A wait
+  // that ends in a pause starts again a cycle later, as the die's count does.
+  // A lane reset lasts longer than a cycle, so it still ends such a wait.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       waiting <= 1'b0;
       hold_time <= '0;
-      lane_discard <= 1'b0;
+      expired_seen <= 1'b0;
     end else begin
-      if (lane_flush | issue_events) begin
+      if (wait_restart) begin
+        waiting <= 1'b1;
+      end else if (lane_flush | issue_events) begin
         waiting <= 1'b0;
       end else if (request_taken) begin
         waiting <= 1'b1;
       end else if (hold_expired) begin
         waiting <= 1'b0;
       end
-      if (~waiting | hold_expired) begin
+      if (~waiting) begin
+        hold_time <= 10'd2;
+      end else if (hold_expired) begin
         hold_time <= '0;
       end else if (us_tick) begin
         hold_time <= hold_time + 10'd1;
       end
-      lane_discard <= hold_expired;
+      expired_seen <= hold_expired;
+    end
+  end
+
+  // The cycle after the wait ends, an event grant issued in its last cycle
+  // shows as a grant toggle that allows events. The die uses that grant, so
+  // no discard is marked for it.
+  assign lane_discard = expired_seen & ~(toggle_pending & grant_allows_events);
+
+  // Hold back the idle in the last four ticks of a wait, and after a wait
+  // that ends in a pause until its timer has counted six ticks again. The
+  // die's own limit comes up to 3.1 us after the block's, and a request that
+  // the die sent after an idle before then would still belong to the wait
+  // that it discards. The hold is registered, off the grant path.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      wait_restarted <= 1'b0;
+      limit_block <= 1'b0;
+    end else begin
+      if (wait_restart) begin
+        wait_restarted <= 1'b1;
+      end else if (hold_time[3]) begin
+        wait_restarted <= 1'b0;
+      end
+      limit_block <= limit_near | wait_restarted | expired_seen;
     end
   end
 
