// Window sequencer

module window_sequencer
  import graupel_pkg::*;
  import event_store_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [23:0]           us_time,
  input  logic                  us_tick,
  input  logic                  time_aligned,
  input  logic                  frame_start,
  input  logic [15:0]           frame_number,
  input  logic [7:0]            cfg_window_us,
  input  logic [3:0]            cfg_close_us,

  input  window_id_t            drain_window,
  input  logic                  window_release,
  input  logic [3:0]            overflow,
  input  window_id_t [3:0]      overflow_window,
  input  logic [3:0][1:0][6:0]  late_committed,

  output logic [23:0]           now,
  output logic [13:0]           now_epoch_before,
  output logic [9:0]            elapsed_current,
  output logic [9:0]            elapsed_previous,
  output window_id_t            current_window,
  output window_id_t            global_open,
  output logic                  close_valid,
  output window_id_t            close_window,

  output logic                  window_overflow,
  output logic                  late_event,
  output logic [1:0]            frame_marked,
  output logic [1:0][15:0]      frame_marked_number,
  output logic [1:0][23:0]      window_start_time,
  output logic [1:0]            overflowed,
  output logic [1:0][11:0]      late_count
);

  // current and previous window
  logic       started;
  logic [7:0] remaining;
  logic [3:0] close_current;
  logic [3:0] close_previous;
  logic       reached;
  logic       window_start;

  // A window ends once it has lasted its length and the next window's bank
  // has been drained. Until then it goes on. The next window starts only on
  // a tick, because events of the microsecond in which a drain ends have
  // already gone into the old window.
  assign reached = remaining[7:1] == '0;
  assign window_start = started ? (us_tick && reached && window_in_banks(current_window + 3'd1, drain_window)) : time_aligned;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      now <= '0;
      now_epoch_before <= '0;
      started <= 1'b0;
      current_window <= '1;
      remaining <= '0;
      close_current <= '0;
      close_previous <= '0;
    end else begin
      now <= us_time;
      now_epoch_before <= us_time[23:10] - 14'd1;
      if (window_start) begin
        started <= 1'b1;
        current_window <= current_window + 3'd1;
        remaining <= cfg_window_us;
        close_current <= cfg_close_us;
        close_previous <= close_current;
      end else if (us_tick && remaining != '0) begin
        remaining <= remaining - 8'd1;
      end
    end
  end

  // Count the microseconds since each window start instead of subtracting
  // the start time, to keep 24-bit carry chains out of the cycle. The counts
  // saturate at 1023, which covers every 10-bit event offset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      elapsed_current <= '0;
      elapsed_previous <= '0;
    end else if (window_start) begin
      elapsed_current <= '0;
      elapsed_previous <= (us_tick && elapsed_current != '1) ? elapsed_current + 10'd1 : elapsed_current;
    end else if (us_tick) begin
      if (elapsed_current != '1) begin
        elapsed_current <= elapsed_current + 10'd1;
      end
      if (elapsed_previous != '1) begin
        elapsed_previous <= elapsed_previous + 10'd1;
      end
    end
  end

  // keep each window's start time for its header
  for (genvar index = 0; index < 2; index++) begin : g_start
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        window_start_time[index] <= '0;
      end else if (window_start && current_window[0] != index[0]) begin
        window_start_time[index] <= us_time;
      end
    end
  end

  // close the previous window by time
  window_id_t frontier;
  window_id_t last_window;
  logic       time_close;

  assign last_window = current_window - 3'd1;
  assign time_close = started && elapsed_current >= 10'(close_previous) && !window_after(frontier, last_window);

  // A full bank closes its window and every older one at once. The newest
  // window it can close is the one after the window being drained.
  logic [3:0] overflow_next;
  logic [3:0] overflow_open;
  logic [3:0] overflow_bank;
  window_id_t overflow_close;
  logic       overflow_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_overflow
    assign overflow_next[lane] = overflow[lane] && overflow_window[lane] != drain_window;
    assign overflow_open[lane] = overflow[lane] && !window_after(global_open, overflow_window[lane]);
    assign overflow_bank[lane] = overflow_window[lane][0];
  end

  assign overflow_close = drain_window + ((overflow_next != '0) ? 3'd2 : 3'd1);
  assign overflow_new = (overflow != '0) && window_after(overflow_close, global_open);

  window_id_t open_after_time;

  assign open_after_time = (time_close && window_after(current_window, global_open)) ? current_window : global_open;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      global_open <= '0;
      window_overflow <= 1'b0;
    end else begin
      global_open <= (overflow_new && window_after(overflow_close, open_after_time)) ? overflow_close : open_after_time;
      window_overflow <= overflow_new;
    end
  end

  // hold an early close back from the other lanes
  logic       early_pending;
  window_id_t early_open;
  logic [1:0] grace;
  logic       grace_over;

  // An overflow in the cycle that ends a grace still releases the older
  // close, and starts a new grace for its own.
  assign grace_over = early_pending && us_tick && grace == 2'(GRACE_TICKS - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      early_pending <= 1'b0;
      early_open <= '0;
      grace <= '0;
    end else if (overflow_new) begin
      early_pending <= 1'b1;
      early_open <= overflow_close;
      grace <= '0;
    end else if (grace_over) begin
      early_pending <= 1'b0;
    end else if (early_pending && us_tick) begin
      grace <= grace + 2'd1;
    end
  end

  // send closes to the lanes, newest first wins
  window_id_t frontier_after_time;
  window_id_t frontier_next;

  assign frontier_after_time = time_close ? current_window : frontier;
  assign frontier_next = (grace_over && window_after(early_open, frontier_after_time)) ? early_open : frontier_after_time;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frontier <= '0;
      close_valid <= 1'b0;
      close_window <= '0;
    end else begin
      frontier <= frontier_next;
      close_valid <= frontier_next != frontier;
      close_window <= frontier_next - 3'd1;
    end
  end

  // mark the window that holds the frame start
  logic frame_bank;

  assign frame_bank = current_window[0] ^ window_start;

  // add up the late events that each commit brings, one cycle ahead of the
  // counts
  logic [1:0][8:0] late_add;

  for (genvar index = 0; index < 2; index++) begin : g_late
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        late_add[index] <= '0;
      end else begin
        late_add[index] <= 9'(late_committed[0][index]) + 9'(late_committed[1][index]) + 9'(late_committed[2][index]) + 9'(late_committed[3][index]);
      end
    end
  end

  // per-bank window flags and late counts
  logic [1:0] bank_release;
  logic [1:0] overflow_here;

  for (genvar index = 0; index < 2; index++) begin : g_bank
    assign bank_release[index] = window_release && drain_window[0] == index[0];
    assign overflow_here[index] = (overflow_open & ((index == 1) ? overflow_bank : ~overflow_bank)) != '0;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        frame_marked[index] <= 1'b0;
        frame_marked_number[index] <= '0;
      end else if (bank_release[index]) begin
        frame_marked[index] <= 1'b0;
        frame_marked_number[index] <= '0;
      end else if (frame_start && started && frame_bank == index[0]) begin
        frame_marked[index] <= 1'b1;
        frame_marked_number[index] <= frame_number;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        overflowed[index] <= 1'b0;
      end else if (bank_release[index]) begin
        overflowed[index] <= 1'b0;
      end else if (overflow_here[index]) begin
        overflowed[index] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        late_count[index] <= '0;
      end else if (bank_release[index]) begin
        late_count[index] <= '0;
      end else begin
        late_count[index] <= late_count[index] + 12'(late_add[index]);
      end
    end
  end

  // one status pulse per late event
  logic [10:0] late_queue;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      late_queue <= '0;
      late_event <= 1'b0;
    end else begin
      late_queue <= late_queue + 11'(late_add[0]) + 11'(late_add[1]) - 11'(late_queue != '0);
      late_event <= late_queue != '0;
    end
  end

endmodule
