// Lane burst decoder

module burst_decoder
  import graupel_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        lane_flush,

  input  logic        fifo_valid,
  // Bit 16 (V) is set on every word that the FIFO holds.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] fifo_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        fifo_pop,

  input  logic        grant_allows_row,
  input  logic        grant_allows_events,
  input  logic [6:0]  grant_event_limit,
  output logic        burst_granted_start,

  output logic        row_start,
  output logic [9:0]  row_number,
  output logic        row_word_valid,
  output logic [5:0]  row_word_index,
  output logic [63:0] row_word,
  output logic        row_end,
  output logic        row_crc_error,

  output logic        event_valid,
  output logic [31:0] event_word,
  output logic        burst_end,
  output logic        burst_good,

  output logic        request_valid,
  output logic [9:0]  request_count,
  output logic        pause_ack,
  output logic        crc_error
);

  localparam logic [7:0] ROW_PAYLOAD_WORDS = 8'(ROW_WORDS_PER_LANE * 4);
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  // advance the CRC by one lane word, bit 15 first
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    value = crc;
    for (int position = 15; position >= 0; position--) begin
      if (value[15] ^ data[position]) begin
        value = {value[14:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  // take every valid word
  logic        word_valid;
  logic        word_header;
  logic [15:0] word_data;

  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= fifo_valid;
      word_header <= fifo_word[17];
      word_data <= fifo_word[15:0];
    end
  end

  // burst state
  logic        in_burst;
  logic [1:0]  burst_type;
  logic        burst_kept;
  logic        burst_used;
  logic        burst_bad;
  logic        expect_crc;
  logic [7:0]  remaining;
  logic [15:0] crc;

  // classify the word
  logic word_live;
  logic header_seen;
  logic body_seen;
  logic crc_seen;
  logic payload_seen;
  logic burst_cut;
  logic burst_passed;

  assign word_live = word_valid & ~lane_flush;
  assign header_seen = word_live & word_header;
  assign body_seen = word_live & ~word_header & in_burst;
  assign crc_seen = body_seen & expect_crc;
  assign payload_seen = body_seen & ~expect_crc;
  assign burst_cut = header_seen & in_burst;
  assign burst_passed = (crc == word_data) & ~burst_bad;

  // check the header against the newest grant
  logic [1:0] header_type;
  logic [6:0] event_count;
  logic       row_in_progress;
  logic       header_kept;
  logic       header_used;
  logic       header_fault;
  logic [7:0] header_length;

  assign header_type = word_data[15:14];
  assign event_count = word_data[6:0];
  assign row_in_progress = in_burst & burst_kept & (burst_type == BURST_ROW);

  // A row header that cuts a kept row short is not kept, so that row_end of
  // one segment never meets row_start of the next in the same cycle.
  always_comb begin
    header_kept = 1'b0;
    header_used = 1'b0;
    header_fault = 1'b0;
    header_length = '0;
    case (header_type)
      BURST_ROW: begin
        header_kept = grant_allows_row & ~row_in_progress;
        header_used = header_kept;
        header_fault = ~header_kept | (word_data[13:10] != '0);
        header_length = ROW_PAYLOAD_WORDS;
      end
      BURST_EVENTS: begin
        header_kept = grant_allows_events & (word_data[13:7] == '0) & (event_count != '0) & (event_count <= grant_event_limit);
        header_used = grant_allows_events;
        header_fault = ~header_kept;
        header_length = {event_count, 1'b0};
      end
      BURST_REQUEST: begin
        header_fault = (word_data[13:10] != '0) | (word_data[9:0] == '0);
      end
      default: begin
        header_fault = word_data[13:0] != '0;
      end
    endcase
  end

  // locate the payload word
  logic       row_burst;
  logic       events_burst;
  logic [1:0] word_slot;
  logic       time_high_row;
  logic       row_word_complete;
  logic       event_complete;

  assign row_burst = burst_type == BURST_ROW;
  assign events_burst = burst_type == BURST_EVENTS;
  assign word_slot = {row_burst & (remaining[1] ^ remaining[0]), remaining[0]};
  assign time_high_row = word_data[15:6] == TIME_HIGH_ROW;
  assign row_word_complete = payload_seen & row_burst & (remaining[1:0] == 2'b01);
  assign event_complete = payload_seen & events_burst & remaining[0];

  // frame the burst
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_burst <= 1'b0;
      burst_type <= BURST_ROW;
      burst_kept <= 1'b0;
      burst_used <= 1'b0;
      burst_bad <= 1'b0;
      expect_crc <= 1'b0;
      remaining <= '0;
    end else if (header_seen) begin
      in_burst <= 1'b1;
      burst_type <= header_type;
      burst_kept <= header_kept;
      burst_used <= header_used;
      burst_bad <= header_fault;
      expect_crc <= header_length == '0;
      remaining <= header_length;
    end else if (crc_seen | lane_flush) begin
      in_burst <= 1'b0;
    end else if (payload_seen) begin
      burst_bad <= burst_bad | (event_complete & time_high_row);
      expect_crc <= remaining == 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // accumulate the CRC
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc <= CRC_INIT;
    end else if (header_seen) begin
      crc <= crc_word(CRC_INIT, word_data);
    end else if (payload_seen) begin
      crc <= crc_word(crc, word_data);
    end
  end

  // pack row words and events
  logic [63:0] assembly;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      assembly <= '0;
    end else if (payload_seen) begin
      case (word_slot)
        2'd0: assembly[15:0] <= word_data;
        2'd1: assembly[31:16] <= word_data;
        2'd2: assembly[47:32] <= word_data;
        default: assembly[63:48] <= word_data;
      endcase
    end
  end

  assign row_word = assembly;
  assign event_word = assembly[31:0];

  // number the row words
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_word_index <= '0;
    end else if (header_seen) begin
      row_word_index <= '1;
    end else if (row_word_complete) begin
      row_word_index <= row_word_index + 6'd1;
    end
  end

  // keep the header fields
  logic row_accepted;

  assign row_accepted = header_seen & header_kept & (header_type == BURST_ROW);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_number <= '0;
      request_count <= '0;
    end else begin
      if (row_accepted) begin
        row_number <= word_data[9:0];
      end
      if (header_seen) begin
        request_count <= word_data[9:0];
      end
    end
  end

  // report starts, data and verdicts
  logic burst_ends;

  assign burst_ends = crc_seen | burst_cut;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      burst_granted_start <= 1'b0;
      row_start <= 1'b0;
      row_word_valid <= 1'b0;
      row_end <= 1'b0;
      event_valid <= 1'b0;
      burst_end <= 1'b0;
      burst_good <= 1'b0;
      request_valid <= 1'b0;
      pause_ack <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      burst_granted_start <= header_seen & header_used;
      row_start <= row_accepted;
      row_word_valid <= row_word_complete & burst_kept;
      row_end <= burst_ends & burst_kept & row_burst;
      event_valid <= event_complete & burst_kept & ~time_high_row;
      burst_end <= burst_ends & burst_used & events_burst;
      burst_good <= crc_seen & burst_passed;
      request_valid <= crc_seen & burst_passed & (burst_type == BURST_REQUEST);
      pause_ack <= crc_seen & burst_passed & (burst_type == BURST_PAUSE_ACK);
      crc_error <= burst_ends & ~(crc_seen & burst_passed);
    end
  end

  assign row_crc_error = ~burst_good;

endmodule
