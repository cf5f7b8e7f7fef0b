// Lane grant register

module lane_grant (
  input  logic       lane_clk,
  input  logic       toggle_reset_n,
  input  logic       grant_reset_n,
  input  logic [2:0] grant_code,
  input  logic       grant_toggle,
  output logic [3:0] lane_grant
);

  logic toggle_sync;
  logic toggle_seen;
  logic new_grant;

  // The toggle detector is cleared only by the core reset, so that it keeps
  // following the core toggle through a lane reset and replays no old grant.
  sync_2ff u_toggle_sync (
    .clk     (lane_clk),
    .reset_n (toggle_reset_n),
    .d       (grant_toggle),
    .q       (toggle_sync)
  );

  always_ff @(posedge lane_clk or negedge toggle_reset_n) begin
    if (!toggle_reset_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign new_grant = toggle_sync ^ toggle_seen;

  // load the code, flip the sequence bit
  always_ff @(posedge lane_clk or negedge grant_reset_n) begin
    if (!grant_reset_n) begin
      lane_grant <= '0;
    end else if (new_grant) begin
      lane_grant <= {~lane_grant[3], grant_code};
    end
  end

endmodule
