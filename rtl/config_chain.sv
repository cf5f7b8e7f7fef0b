// Configuration chain and shadow register

module config_chain (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [26:0] shadow,
  output logic        shadow_toggle,
  input  logic        refresh_request,
  output logic        refresh_seen,
  input  logic [31:0] status_hold,
  input  logic        status_toggle,
  output logic        status_seen
);

  logic        update;
  logic        shadow_enable;
  logic        refresh_sync;
  logic        refresh_start;
  logic        status_sync;
  logic        status_arrived;
  logic        status_clk;
  logic        shadow_clk;
  logic [31:0] chain;
  logic [31:0] status_copy;

  // an update cycle with shift set is a shift
  assign update = ring_update & ~ring_shift;

  // shift chain
  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      chain <= '0;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[31:1]};
    end else if (ring_update) begin
      chain <= status_copy;
    end
  end

  assign ring_out = chain[0];

  // Keep the shadow clock running during reset as well, so that the reset
  // value is loaded even where a simulation holds the reset from time 0 and
  // never shows its falling edge.
  assign shadow_enable = update | ~reset_n;

  clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Reserved bits 31:27 have no reader, so they are not stored.
  always_ff @(posedge shadow_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow <= {
        graupel_pkg::LANE_ENABLE_RESET,
        graupel_pkg::CLOSE_US_RESET,
        graupel_pkg::WINDOW_US_RESET,
        graupel_pkg::ROW_TIME_RESET
      };
    end else begin
      shadow <= chain[26:0];
    end
  end

  // fresh copy requested by the core
  sync_2ff u_refresh_sync (
    .clk     (ring_clk),
    .reset_n (reset_n),
    .d       (refresh_request),
    .q       (refresh_sync)
  );

  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      refresh_seen <= 1'b0;
    end else begin
      refresh_seen <= refresh_sync;
    end
  end

  assign refresh_start = refresh_sync & ~refresh_seen;

  // announce the shadow register to the core
  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_toggle <= 1'b0;
    end else if (update | refresh_start) begin
      shadow_toggle <= ~shadow_toggle;
    end
  end

  // status from the core
  sync_2ff u_status_sync (
    .clk     (ring_clk),
    .reset_n (reset_n),
    .d       (status_toggle),
    .q       (status_sync)
  );

  always_ff @(posedge ring_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_sync;
    end
  end

  assign status_arrived = status_sync ^ status_seen;

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_arrived),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

endmodule
