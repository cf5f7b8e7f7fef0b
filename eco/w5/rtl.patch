--- a/rtl/burst_decoder.sv
+++ b/rtl/burst_decoder.sv
@@ -8,6 +8,7 @@
   input  logic        lane_flush,
 
   input  logic        fifo_valid,
+  output logic        word_seen,
   // Bit 16 (V) is set on every word that the FIFO holds.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [17:0] fifo_word,
@@ -62,6 +63,7 @@
   logic [15:0] word_data;
 
   assign fifo_pop = fifo_valid;
+  assign word_seen = word_valid;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
--- a/rtl/graupel_seq.sv
+++ b/rtl/graupel_seq.sv
@@ -145,6 +145,7 @@
   logic [3:0]        burst_end;
   logic [3:0]        burst_good;
 
+  logic [3:0]        word_seen;
   logic [3:0]        request_valid;
   logic [3:0][9:0]   request_count;
   logic [3:0]        pause_ack;
@@ -181,6 +182,7 @@
       .reset_n             (core_reset_n),
       .lane_flush          (lane_flush[lane]),
       .fifo_valid          (fifo_valid[lane]),
+      .word_seen           (word_seen[lane]),
       .fifo_word           (fifo_word[lane]),
       .fifo_pop            (fifo_pop[lane]),
       .grant_allows_row    (grant_allows_row[lane]),
@@ -220,6 +222,7 @@
     .us_tick             (us_tick),
     .row_end             (row_end),
     .burst_end           (burst_end),
+    .word_seen           (word_seen),
     .request_valid       (request_valid),
     .request_count       (request_count),
     .pause_ack           (pause_ack),
--- a/rtl/slot_lane.sv
+++ b/rtl/slot_lane.sv
@@ -16,6 +16,7 @@
 
   input  logic       row_end,
   input  logic       burst_end,
+  input  logic       word_seen,
   input  logic       request_valid,
   input  logic [9:0] request_count,
   input  logic       pause_ack,
@@ -50,14 +51,37 @@
   logic [1:0] limit_class;
   logic [3:0] credit_fit;
 
+  // Count the lane words decoded since an event grant, up to three. The die
+  // sends the granted burst before any new request, so a request that is
+  // decoded among the first two words after the grant left the die before
+  // the grant reached it, and the grant answers it. A request after a burst
+  // that the decoder did not take as the granted one (a damaged header)
+  // follows at least four other words and is kept.
+  logic [1:0] words_since_grant;
+  logic       grant_crossed;
+  logic       request_taken;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      words_since_grant <= '0;
+    end else if (!event_outstanding) begin
+      words_since_grant <= '0;
+    end else if (word_seen & (words_since_grant != 2'd3)) begin
+      words_since_grant <= words_since_grant + 2'd1;
+    end
+  end
+
+  assign grant_crossed = event_outstanding & (words_since_grant != 2'd3);
+  assign request_taken = request_valid & ~grant_crossed;
+
   // size the request, taken straight from the decoder for a short turnaround
   logic [3:0] count_fit;
   logic [3:0] requested_fit;
   logic       request_open;
 
   assign count_fit = {request_count > 10'd32, request_count > 10'd16, request_count > 10'd8, 1'b1};
-  assign requested_fit = request_valid ? count_fit : {request_fit, 1'b1};
-  assign request_open = request_valid | request_pending;
+  assign requested_fit = request_taken ? count_fit : {request_fit, 1'b1};
+  assign request_open = request_taken | request_pending;
 
   // take the largest class that every bound allows
   logic [3:0] burst_fit;
@@ -205,12 +229,12 @@
         request_pending <= 1'b0;
       end else if (issue_events | issue_pause | issue_idle) begin
         request_pending <= 1'b0;
-      end else if (request_valid & ~paused) begin
+      end else if (request_taken & ~paused) begin
         request_pending <= 1'b1;
       end else if (hold_expired) begin
         request_pending <= 1'b0;
       end
-      if (request_valid) begin
+      if (request_taken) begin
         request_fit <= count_fit[3:1];
       end
     end
@@ -251,7 +275,7 @@
     end else begin
       if (lane_flush | issue_events) begin
         waiting <= 1'b0;
-      end else if (request_valid) begin
+      end else if (request_taken) begin
         waiting <= 1'b1;
       end else if (hold_expired) begin
         waiting <= 1'b0;
--- a/rtl/slot_scheduler.sv
+++ b/rtl/slot_scheduler.sv
@@ -13,6 +13,7 @@
 
   input  logic [3:0]       row_end,
   input  logic [3:0]       burst_end,
+  input  logic [3:0]       word_seen,
   input  logic [3:0]       request_valid,
   input  logic [3:0][9:0]  request_count,
   input  logic [3:0]       pause_ack,
@@ -66,6 +67,7 @@
       .lane_credit         (lane_credit[lane]),
       .row_end             (row_end[lane]),
       .burst_end           (burst_end[lane]),
+      .word_seen           (word_seen[lane]),
       .request_valid       (request_valid[lane]),
       .request_count       (request_count[lane]),
       .pause_ack           (pause_ack[lane]),
