// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic meta;
  logic held;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In test mode the port drives the domain reset directly, so scan capture
  // and shift see the reset pin and not a flop on the chain.
  assign reset_n = test_mode ? rst_n : held;

endmodule
