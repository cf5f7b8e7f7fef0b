// Row word staging for one lane

module row_lane_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        load_buffer,
  input  logic [5:0]  load_index,
  input  logic [63:0] load_word,
  input  logic        written,
  output logic        staged,
  output logic        staged_buffer,
  output logic [5:0]  staged_index,
  output logic [63:0] staged_word
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // hold the word until the arbiter writes it
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_buffer <= 1'b0;
      staged_index <= '0;
      staged_word <= '0;
    end else begin
      staged_buffer <= load_buffer;
      staged_index <= load_index;
      staged_word <= load_word;
    end
  end

  // a load in the cycle of the write keeps the entry full
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staged <= 1'b0;
    end else if (load) begin
      staged <= 1'b1;
    end else if (written) begin
      staged <= 1'b0;
    end
  end

endmodule
