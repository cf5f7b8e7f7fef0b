// Row buffer write arbiter

module row_write_arbiter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       staged,
  input  logic [3:0]       staged_buffer,
  input  logic [3:0][5:0]  staged_index,
  input  logic [3:0][63:0] staged_word,
  output logic [3:0]       written,
  output logic             write_valid,
  output logic             write_buffer,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data
);

  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic [7:0] lane_base;

  // Serve the lanes round robin. A lane delivers at most one word every four
  // cycles, so no staged word waits long enough to be overwritten.
  always_comb begin
    write_valid = 1'b0;
    grant_lane = last_lane;
    for (int step = 1; step <= 4; step++) begin
      if (!write_valid && staged[2'(last_lane + 2'(step))]) begin
        write_valid = 1'b1;
        grant_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_lane <= '0;
    end else begin
      last_lane <= grant_lane;
    end
  end

  // place lane k's segment at word 50k
  always_comb begin
    case (grant_lane)
      2'd0: lane_base = 8'd0;
      2'd1: lane_base = 8'd50;
      2'd2: lane_base = 8'd100;
      default: lane_base = 8'd150;
    endcase
  end

  assign write_address = lane_base + 8'(staged_index[grant_lane]);
  assign write_data = staged_word[grant_lane];
  assign write_buffer = staged_buffer[grant_lane];

  always_comb begin
    written = '0;
    written[grant_lane] = write_valid;
  end

endmodule
