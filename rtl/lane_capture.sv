// Lane DDR capture

module lane_capture (
  input  logic       lane_clk,
  input  logic       reset_n,
  input  logic [7:0] lane_data,
  input  logic       lane_frame,
  output logic [7:0] rise_data,
  output logic       rise_frame,
  output logic [7:0] fall_data,
  output logic       fall_frame
);

  logic lane_clk_n;

  // The library has no falling-edge flop, so the second sample of each bit is
  // taken by rising-edge flops on a local inverter. Only these nine flops may
  // hang on it.
  clock_inverter u_clock_inverter (
    .clk   (lane_clk),
    .clk_n (lane_clk_n)
  );

  // rising-edge samples
  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= lane_data;
      rise_frame <= lane_frame;
    end
  end

  // falling-edge samples
  always_ff @(posedge lane_clk_n or negedge reset_n) begin
    if (!reset_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= lane_data;
      fall_frame <= lane_frame;
    end
  end

endmodule
