// Lane receiver

module lane_receiver (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [7:0]  lane_data,
  input  logic        lane_frame,
  output logic [3:0]  lane_grant,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        lane_flush,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [17:0] fifo_word,
  input  logic [2:0]  grant_code,
  input  logic        grant_toggle
);

  logic             lane_reset_n;
  logic             core_reset_lane_n;
  logic             write_reset_n;
  logic             flush_n;
  logic [7:0]       rise_data;
  logic             rise_frame;
  logic [7:0]       fall_data;
  logic             fall_frame;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic [7:0][16:0] storage;

  // lane domain resets
  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .reset_n   (lane_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (lane_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_lane_n)
  );

  // Both inputs are released on lane_clk, so their AND is a clean reset.
  assign write_reset_n = lane_reset_n & core_reset_lane_n;

  // lane reset seen by the core
  reset_sync u_flush_sync (
    .clk       (core_clk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .reset_n   (flush_n)
  );

  assign lane_flush = ~flush_n;

  // capture and FIFO
  lane_capture u_capture (
    .lane_clk   (lane_clk),
    .reset_n    (lane_reset_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .rise_data  (rise_data),
    .rise_frame (rise_frame),
    .fall_data  (fall_data),
    .fall_frame (fall_frame)
  );

  lane_fifo_write u_fifo_write (
    .lane_clk   (lane_clk),
    .reset_n    (write_reset_n),
    .scan_en    (scan_en),
    .rise_data  (rise_data),
    .rise_frame (rise_frame),
    .fall_data  (fall_data),
    .fall_frame (fall_frame),
    .read_gray  (read_gray),
    .write_gray (write_gray),
    .storage    (storage)
  );

  lane_fifo_read u_fifo_read (
    .core_clk   (core_clk),
    .reset_n    (core_reset_n),
    .lane_flush (lane_flush),
    .write_gray (write_gray),
    .storage    (storage),
    .fifo_pop   (fifo_pop),
    .fifo_valid (fifo_valid),
    .fifo_word  (fifo_word),
    .read_gray  (read_gray)
  );

  // grant launch
  lane_grant u_grant (
    .lane_clk       (lane_clk),
    .toggle_reset_n (core_reset_lane_n),
    .grant_reset_n  (write_reset_n),
    .grant_code     (grant_code),
    .grant_toggle   (grant_toggle),
    .lane_grant     (lane_grant)
  );

endmodule
