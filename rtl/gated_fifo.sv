// FIFO with clock-gated storage

module gated_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // read only the entries that exist, so that no index runs past the end
  always_comb begin
    pop_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_WIDTH'(entry)) begin
        pop_data = storage[entry];
      end
    end
  end

  // pointers and fill
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // never written full or read empty
  assert property (@(posedge clk) !(push && !pop && count == COUNT_WIDTH'(DEPTH)));
  assert property (@(posedge clk) !(pop && count == '0));

endmodule
