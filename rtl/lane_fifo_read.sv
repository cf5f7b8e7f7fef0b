// Lane FIFO read side

module lane_fifo_read (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             lane_flush,
  input  logic [3:0]       write_gray,
  input  logic [7:0][16:0] storage,
  input  logic             fifo_pop,
  output logic             fifo_valid,
  output logic [17:0]      fifo_word,
  output logic [3:0]       read_gray
);

  logic [3:0]  write_gray_sync;
  logic [2:0]  read_address;
  logic [3:0]  read_count_next;
  logic        pop;
  logic [16:0] entry;

  // write pointer into the core domain
  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  // The synchronized write pointer can still show a word from before a lane
  // reset for two cycles, so the FIFO reads as empty for the whole flush.
  assign fifo_valid = ~lane_flush & (read_gray != write_gray_sync);
  assign pop = fifo_pop & fifo_valid;
  assign read_count_next = {read_gray[3], read_address} + 4'd1;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
      read_gray <= '0;
    end else if (lane_flush) begin
      read_address <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_address <= read_count_next[2:0];
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Only words with V set are stored, so V is not kept in the storage.
  assign entry = storage[read_address];
  assign fifo_word = {entry[16], 1'b1, entry[15:0]};

endmodule
