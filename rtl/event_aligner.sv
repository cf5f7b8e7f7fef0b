// Event aligner slice

module event_aligner
  import event_store_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         lane_flush,

  input  logic         event_valid,
  input  logic [31:0]  event_word,
  input  logic         burst_end,
  input  logic         burst_good,

  input  logic [23:0]  now,
  input  logic [13:0]  now_epoch_before,
  input  logic [9:0]   elapsed_current,
  input  logic [9:0]   elapsed_previous,
  input  window_id_t   current_window,
  input  logic         close_valid,
  input  window_id_t   close_window,

  input  logic         lane_idle,
  output logic         push,
  output store_entry_t entry,
  output logic         close_now,
  output window_id_t   close_now_window
);

  // extend the offset to 24 bits
  logic [9:0] offset;
  logic [9:0] age;
  logic       previous_epoch;

  assign offset = event_word[9:0];
  assign {previous_epoch, age} = {1'b0, now[9:0]} - {1'b0, offset};

  // An event older than the previous window belongs to a window that has
  // been drained already, so it is marked expired rather than numbered. A
  // number two or more windows back would alias with the lane's open window
  // once the window count moves on while the event waits in the buffer.
  window_id_t window;
  logic       expired;

  assign window = (age <= elapsed_current) ? current_window : current_window - 3'd1;
  assign expired = age > elapsed_previous;

  // A flush cuts the open burst, so its events are rolled back here because
  // no CRC word will come.
  logic burst_open;
  logic verdict;

  assign verdict = burst_end | (lane_flush & (burst_open | event_valid));
  assign push = event_valid | verdict;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      burst_open <= 1'b0;
    end else if (verdict) begin
      burst_open <= 1'b0;
    end else if (event_valid) begin
      burst_open <= 1'b1;
    end
  end

  // A close rides on the next entry, or applies at once when the lane has
  // nothing in flight.
  logic       close_pending;
  window_id_t pending_window;
  logic       close_due;
  window_id_t due_window;

  assign close_due = close_pending | close_valid;
  assign due_window = close_valid ? close_window : pending_window;
  assign close_now = close_due & ~push & lane_idle;
  assign close_now_window = due_window;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      close_pending <= 1'b0;
      pending_window <= '0;
    end else begin
      close_pending <= close_due & ~push & ~lane_idle;
      pending_window <= due_window;
    end
  end

  // build the entry
  assign entry.close_valid = close_due;
  assign entry.close_window = due_window;
  assign entry.has_event = event_valid;
  assign entry.has_verdict = verdict;
  assign entry.verdict_good = burst_end & burst_good;
  assign entry.window = window;
  assign entry.expired = expired;
  assign entry.event_time = {previous_epoch ? now_epoch_before : now[23:10], offset};
  assign entry.event_fields = event_word[31:10];

endmodule
