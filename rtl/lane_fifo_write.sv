// Lane FIFO write side and storage

module lane_fifo_write (
  input  logic             lane_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [7:0]       rise_data,
  input  logic             rise_frame,
  input  logic [7:0]       fall_data,
  input  logic             fall_frame,
  input  logic [3:0]       read_gray,
  output logic [3:0]       write_gray,
  output logic [7:0][16:0] storage
);

  logic [3:0] read_gray_sync;
  logic [2:0] write_address;
  logic [3:0] write_count_next;
  logic       full;
  logic       write;

  // read pointer into the lane domain
  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk     (lane_clk),
    .reset_n (reset_n),
    .d       (read_gray),
    .q       (read_gray_sync)
  );

  // Write each valid word one lane cycle after its rising byte. A word that
  // meets a full FIFO is dropped, and its burst then fails the CRC check.
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = rise_frame & ~full;

  // The top bit of the binary count equals the top Gray bit, so only the
  // three address bits are kept in binary.
  assign write_count_next = {write_gray[3], write_address} + 4'd1;

  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_address <= write_count_next[2:0];
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // storage entries, one clock gate each
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [16:0] entry_word;

    assign entry_write = write & (write_address == 3'(entry));

    clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {fall_frame, fall_data, rise_data};
    end

    assign storage[entry] = entry_word;
  end

endmodule
