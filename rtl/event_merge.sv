// Four-way event merge

module event_merge
  import graupel_pkg::*;
  import event_store_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  window_id_t                 current_window,
  input  window_id_t [3:0]           lane_open_window,
  input  logic [3:0][1:0][8:0]       bank_fill,
  input  logic [3:0][1:0]            bank_uncommitted,
  input  logic [3:0][1:0]            read_valid,
  input  logic [3:0][1:0][31:0]      read_word,
  output logic [3:0][1:0]            read_request,
  output logic [3:0][7:0]            read_address,
  output window_id_t                 drain_window,
  output logic                       window_release,

  input  logic [1:0]                 frame_marked,
  input  logic [1:0][15:0]           frame_marked_number,
  input  logic [1:0][23:0]           window_start_time,
  input  logic [1:0]                 overflowed,
  input  logic [1:0][11:0]           late_count,
  input  logic [3:0]                 crc_error,
  input  logic [3:0]                 lane_discard,

  output logic                       merge_valid,
  input  logic                       merge_ready,
  output logic [1:0]                 merge_kind,
  output logic [63:0]                merge_data
);

  localparam int RESERVE_WIDTH = $clog2(PREFETCH_DEPTH + 1);

  // window being drained
  logic [15:0] window_number;
  logic        draining;
  logic        bank;

  assign drain_window = window_number[2:0];
  assign bank = window_number[0];

  // A window is sent once the next window has started and every lane has
  // closed it and has no burst left uncommitted in its bank. A window closed
  // early still waits for the next start, so that a frame start up to then
  // reaches its header.
  logic       span_over;
  logic [3:0] lane_done;

  assign span_over = window_after(current_window, drain_window);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_closed
    assign lane_done[lane] = lane_open_window[lane] != drain_window && !bank_uncommitted[lane][bank];
  end

  // per-lane read-ahead and head
  logic [3:0]                     issue;
  logic [3:0][8:0]                read_count;
  logic [3:0][RESERVE_WIDTH-1:0]  reserved;
  logic [3:0][31:0]               fifo_word;
  logic [3:0][RESERVE_WIDTH-1:0]  fifo_count;
  logic [3:0]                     fifo_pop;
  logic [3:0]                     fifo_time_high;
  logic [3:0]                     head_valid;
  logic [3:0][23:0]               head_time;
  logic [3:0][21:0]               head_fields;
  logic [3:0][13:0]               lane_upper;
  logic [3:0]                     exhausted;
  logic [3:0]                     pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0] read_end;

    assign read_end = bank_fill[lane][bank];

    // read the bank while the read-ahead has room
    assign issue[lane] = draining && read_count[lane] != read_end && reserved[lane] != RESERVE_WIDTH'(PREFETCH_DEPTH);
    assign read_request[lane][0] = issue[lane] && !bank;
    assign read_request[lane][1] = issue[lane] && bank;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_count[lane] <= '0;
        read_address[lane] <= '0;
      end else if (window_release) begin
        read_count[lane] <= '0;
      end else if (issue[lane]) begin
        read_count[lane] <= read_count[lane] + 9'd1;
        read_address[lane] <= read_count[lane][7:0];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        reserved[lane] <= '0;
      end else begin
        reserved[lane] <= reserved[lane] + RESERVE_WIDTH'(issue[lane]) - RESERVE_WIDTH'(fifo_pop[lane]);
      end
    end

    gated_fifo #(
      .WIDTH (32),
      .DEPTH (PREFETCH_DEPTH)
    ) u_prefetch (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (read_valid[lane][bank]),
      .push_data (read_word[lane][bank]),
      .pop       (fifo_pop[lane]),
      .pop_data  (fifo_word[lane]),
      .count     (fifo_count[lane])
    );

    // Time-high words only set the lane's upper bits, so they are taken
    // even while the head is full.
    logic head_load;

    assign fifo_time_high[lane] = fifo_word[lane][31:22] == TIME_HIGH_ROW;
    assign fifo_pop[lane] = fifo_count[lane] != '0 && (fifo_time_high[lane] || !head_valid[lane] || pop[lane]);
    assign head_load = fifo_pop[lane] && !fifo_time_high[lane];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        lane_upper[lane] <= '0;
      end else if (fifo_pop[lane] && fifo_time_high[lane]) begin
        lane_upper[lane] <= fifo_word[lane][13:0];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        head_valid[lane] <= 1'b0;
        head_time[lane] <= '0;
        head_fields[lane] <= '0;
      end else if (head_load) begin
        head_valid[lane] <= 1'b1;
        head_time[lane] <= {lane_upper[lane], fifo_word[lane][9:0]};
        head_fields[lane] <= fifo_word[lane][31:10];
      end else if (pop[lane]) begin
        head_valid[lane] <= 1'b0;
      end
    end

    assign exhausted[lane] = read_count[lane] == read_end && reserved[lane] == '0 && !head_valid[lane];
  end

  // Compare every pair of heads modulo 2^24. Of equal times the lower lane
  // goes first.
  logic [3:0][3:0] ahead;

  for (genvar first = 0; first < LANES; first++) begin : g_first
    for (genvar second = 0; second < LANES; second++) begin : g_second
      if (first > second) begin : g_pair
        assign ahead[first][second] = time_before(head_time[first], head_time[second]);
        assign ahead[second][first] = !ahead[first][second];
      end else if (first == second) begin : g_self
        assign ahead[first][second] = 1'b1;
      end
    end
  end

  // pick the oldest head once every lane has shown its next event
  logic       out_free;
  logic       settled;
  logic [3:0] winner;
  logic [3:0] need_time_high;
  logic       upper_valid;
  logic [13:0] out_upper;
  logic       step;
  logic       send_time_high;
  logic       send_event;
  logic       begin_window;
  logic       finish;

  assign out_free = !merge_valid || merge_ready;
  assign settled = ((head_valid | exhausted) == '1) && head_valid != '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_winner
    assign winner[lane] = head_valid[lane] && ((ahead[lane] | ~head_valid) == '1);
    assign need_time_high[lane] = !upper_valid || head_time[lane][23:10] != out_upper;
  end

  assign step = draining && settled && out_free;
  assign send_time_high = step && (winner & need_time_high) != '0;
  assign pop = step ? winner & ~need_time_high : '0;
  assign send_event = pop != '0;
  assign begin_window = !draining && span_over && lane_done == '1 && out_free;
  assign finish = draining && exhausted == '1 && out_free;
  assign window_release = finish;

  // select the winning head
  logic [23:0] selected_time;
  logic [21:0] selected_fields;

  always_comb begin
    selected_time = '0;
    selected_fields = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_time = selected_time | (winner[lane] ? head_time[lane] : '0);
      selected_fields = selected_fields | (winner[lane] ? head_fields[lane] : '0);
    end
  end

  // window counters
  logic [10:0] event_count;
  logic [15:0] crc_errors;
  logic [2:0]  crc_error_add;
  logic [16:0] crc_error_sum;
  logic [3:0]  discard_lanes;

  assign crc_error_sum = 17'(crc_errors) + 17'(crc_error_add);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      window_number <= '0;
      event_count <= '0;
      upper_valid <= 1'b0;
      out_upper <= '0;
    end else begin
      if (begin_window) begin
        draining <= 1'b1;
        event_count <= '0;
        upper_valid <= 1'b0;
      end else if (finish) begin
        draining <= 1'b0;
        window_number <= window_number + 16'd1;
      end
      if (send_event) begin
        event_count <= event_count + 11'd1;
      end
      if (send_time_high) begin
        upper_valid <= 1'b1;
        out_upper <= selected_time[23:10];
      end
    end
  end

  // Errors and discards that arrive with a trailer go to the next one. The
  // error pulses are added up a cycle ahead to keep the adder off the input.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc_error_add <= '0;
    end else begin
      crc_error_add <= 3'(crc_error[0]) + 3'(crc_error[1]) + 3'(crc_error[2]) + 3'(crc_error[3]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc_errors <= '0;
      discard_lanes <= '0;
    end else if (finish) begin
      crc_errors <= 16'(crc_error_add);
      discard_lanes <= lane_discard;
    end else begin
      crc_errors <= crc_error_sum[16] ? 16'hFFFF : crc_error_sum[15:0];
      discard_lanes <= discard_lanes | lane_discard;
    end
  end

  // output register
  // Choose the header or trailer apart from the entries, so that the head
  // compare meets only the last select. A header, an entry and a trailer
  // are never sent in the same cycle.
  logic [63:0] header;
  logic [63:0] trailer;
  logic [63:0] boundary_word;
  logic [63:0] entry_word;

  assign header = {PACKET_EVENTS, window_number, frame_marked_number[bank], window_start_time[bank], 2'd0, frame_marked[bank], overflowed[bank]};
  assign trailer = {PACKET_TRAILER, 16'(event_count), late_count[bank], crc_errors, 8'd0, discard_lanes, 3'd0, overflowed[bank]};
  assign boundary_word = begin_window ? header : trailer;
  assign entry_word = send_time_high ? {32'd0, TIME_HIGH_ROW, 8'd0, selected_time[23:10]} : {32'd0, selected_fields, selected_time[9:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_kind <= MERGE_HEADER;
      merge_data <= '0;
    end else if (step) begin
      merge_valid <= 1'b1;
      merge_kind <= MERGE_ENTRY;
      merge_data <= entry_word;
    end else if (begin_window || finish) begin
      merge_valid <= 1'b1;
      merge_kind <= begin_window ? MERGE_HEADER : MERGE_TRAILER;
      merge_data <= boundary_word;
    end else if (merge_ready) begin
      merge_valid <= 1'b0;
    end
  end

endmodule
