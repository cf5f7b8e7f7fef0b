// Configuration ring

module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [10:0] cfg_row_time,
  output logic [7:0]  cfg_window_us,
  output logic [3:0]  cfg_close_us,
  output logic [3:0]  cfg_lane_enable,
  input  logic [31:0] status_word
);

  logic        ring_reset_n;
  logic        ring_reset_core_n;
  logic [26:0] shadow;
  logic        shadow_toggle;
  logic        refresh_request;
  logic        refresh_seen;
  logic [31:0] status_hold;
  logic        status_toggle;
  logic        status_seen;
  logic [26:0] config_word;

  // ring reset in both domains
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset_n   (ring_reset_n)
  );

  reset_sync u_ring_reset_core (
    .clk       (core_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset_n   (ring_reset_core_n)
  );

  config_chain u_chain (
    .ring_clk        (ring_clk),
    .reset_n         (ring_reset_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .shadow          (shadow),
    .shadow_toggle   (shadow_toggle),
    .refresh_request (refresh_request),
    .refresh_seen    (refresh_seen),
    .status_hold     (status_hold),
    .status_toggle   (status_toggle),
    .status_seen     (status_seen)
  );

  config_apply u_apply (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .ring_reset_n    (ring_reset_core_n),
    .scan_en         (scan_en),
    .shadow          (shadow),
    .shadow_toggle   (shadow_toggle),
    .refresh_request (refresh_request),
    .refresh_seen    (refresh_seen),
    .status_word     (status_word),
    .status_hold     (status_hold),
    .status_toggle   (status_toggle),
    .status_seen     (status_seen),
    .config_word     (config_word)
  );

  // shadow register fields
  assign cfg_row_time = config_word[10:0];
  assign cfg_window_us = config_word[18:11];
  assign cfg_close_us = config_word[22:19];
  assign cfg_lane_enable = config_word[26:23];

endmodule
