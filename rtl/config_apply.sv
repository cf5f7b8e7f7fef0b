// Configuration and status transfer, core side

module config_apply (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        ring_reset_n,
  input  logic        scan_en,
  input  logic [26:0] shadow,
  input  logic        shadow_toggle,
  output logic        refresh_request,
  input  logic        refresh_seen,
  input  logic [31:0] status_word,
  output logic [31:0] status_hold,
  output logic        status_toggle,
  input  logic        status_seen,
  output logic [26:0] config_word
);

  logic [2:0] startup;
  logic       armed;
  logic       shadow_sync;
  logic       shadow_seen;
  logic       apply;
  logic       config_enable;
  logic       config_clk;
  logic       refresh_needed;
  logic       refresh_seen_sync;
  logic       status_seen_sync;
  logic       status_capture;
  logic       status_clk;

  // Ignore toggle changes for three cycles after a core reset, until the
  // synchronizers and the detector hold values from the ring domain.
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[1:0], 1'b1};
    end
  end

  assign armed = startup[2];

  // detect a new shadow register
  sync_2ff u_shadow_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (shadow_toggle),
    .q       (shadow_sync)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_seen <= 1'b0;
    end else begin
      shadow_seen <= shadow_sync;
    end
  end

  // While the ring reset is seen here the detector only follows the toggle,
  // so the toggle returning to 0 applies nothing.
  assign apply = armed & ring_reset_n & (shadow_sync ^ shadow_seen);

  // configuration registers, clocked in reset as the shadow is
  assign config_enable = apply | ~reset_n;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_word <= {
        graupel_pkg::LANE_ENABLE_RESET,
        graupel_pkg::CLOSE_US_RESET,
        graupel_pkg::WINDOW_US_RESET,
        graupel_pkg::ROW_TIME_RESET
      };
    end else begin
      config_word <= shadow;
    end
  end

  // request one fresh copy after reset
  sync_2ff u_refresh_seen_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (refresh_seen),
    .q       (refresh_seen_sync)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      refresh_needed <= 1'b1;
    end else if (apply) begin
      refresh_needed <= 1'b0;
    end
  end

  // Raise the request only once the ring has seen it low, so that a core
  // reset during an earlier request still gives the ring a new rising edge.
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      refresh_request <= 1'b0;
    end else if (apply) begin
      refresh_request <= 1'b0;
    end else if (armed & refresh_needed & ~refresh_seen_sync) begin
      refresh_request <= 1'b1;
    end
  end

  // status snapshot, renewed once the ring has taken the last one
  sync_2ff u_status_seen_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (status_seen),
    .q       (status_seen_sync)
  );

  assign status_capture = armed & (status_seen_sync == status_toggle);

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= status_word;
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_toggle <= 1'b0;
    end else if (status_capture) begin
      status_toggle <= ~status_toggle;
    end
  end

endmodule
