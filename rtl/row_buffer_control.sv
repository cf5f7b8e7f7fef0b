// Row buffer control

module row_buffer_control
  import graupel_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_flush,
  input  logic [15:0]      frame_number,
  input  logic [3:0]       row_start,
  input  logic [3:0][9:0]  row_number,
  input  logic [3:0]       row_word_valid,
  input  logic [3:0][5:0]  row_word_index,
  input  logic [3:0][63:0] row_word,
  input  logic [3:0]       row_end,
  input  logic [3:0]       row_crc_error,
  output logic             row_packet_valid,
  input  logic             row_packet_ready,
  output logic [63:0]      row_packet_data,
  output logic             row_packet_last,
  output logic             row_dropped
);

  // segment tracking
  logic [3:0]       lane_accepting;
  logic             open_buffer;
  logic [1:0]       buffer_closed;
  logic [1:0][63:0] row_header;
  logic [1:0]       buffer_reading;
  logic [1:0]       read_start;

  row_tracker u_row_tracker (
    .clk            (clk),
    .reset_n        (reset_n),
    .lane_flush     (lane_flush),
    .frame_number   (frame_number),
    .row_start      (row_start),
    .row_number     (row_number),
    .row_end        (row_end),
    .row_crc_error  (row_crc_error),
    .buffer_reading (buffer_reading),
    .read_start     (read_start),
    .lane_accepting (lane_accepting),
    .open_buffer    (open_buffer),
    .buffer_closed  (buffer_closed),
    .row_header     (row_header),
    .row_dropped    (row_dropped)
  );

  // per-lane staging
  logic [3:0]       load;
  logic [3:0]       written;
  logic [3:0]       staged;
  logic [3:0]       staged_buffer;
  logic [3:0][5:0]  staged_index;
  logic [3:0][63:0] staged_word;

  assign load = row_word_valid & lane_accepting;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    row_lane_stage u_row_lane_stage (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .load          (load[lane]),
      .load_buffer   (open_buffer),
      .load_index    (row_word_index[lane]),
      .load_word     (row_word[lane]),
      .written       (written[lane]),
      .staged        (staged[lane]),
      .staged_buffer (staged_buffer[lane]),
      .staged_index  (staged_index[lane]),
      .staged_word   (staged_word[lane])
    );
  end

  // write arbiter
  logic        write_valid;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  row_write_arbiter u_row_write_arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .staged        (staged),
    .staged_buffer (staged_buffer),
    .staged_index  (staged_index),
    .staged_word   (staged_word),
    .written       (written),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // A closed row is read only after its staged words are written, so the
  // reader and the arbiter never use one buffer in the same cycle.
  logic [1:0] words_staged;
  logic [1:0] row_ready;

  assign words_staged[0] = |(staged & ~staged_buffer);
  assign words_staged[1] = |(staged & staged_buffer);
  assign row_ready = buffer_closed & ~words_staged;

  // packet reader
  logic [1:0]       sram_read;
  logic [7:0]       read_address;
  logic [1:0][63:0] sram_read_data;

  row_reader u_row_reader (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .row_ready        (row_ready),
    .row_header       (row_header),
    .sram_read_data   (sram_read_data),
    .read_start       (read_start),
    .buffer_reading   (buffer_reading),
    .sram_read        (sram_read),
    .read_address     (read_address),
    .row_packet_valid (row_packet_valid),
    .row_packet_ready (row_packet_ready),
    .row_packet_data  (row_packet_data),
    .row_packet_last  (row_packet_last)
  );

  // row buffers, one port each
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       sram_write;
    logic [7:0] sram_address;

    assign sram_write = write_valid && write_buffer == 1'(buffer);
    assign sram_address = sram_write ? write_address : read_address;

    sram_1p_256x64 u_row_buffer (
      .clk          (clk),
      .enable       (sram_write || sram_read[buffer]),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (write_data),
      .read_data    (sram_read_data[buffer])
    );
  end

endmodule
