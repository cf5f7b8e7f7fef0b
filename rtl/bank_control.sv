// Bank control

module bank_control (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_request,
  input  logic        write_time_high,
  input  logic [13:0] time_high_value,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        commit,
  input  logic        rollback,
  input  logic        release_bank,
  output logic [8:0]  fill,
  output logic        uncommitted,
  output logic        time_high_valid,
  output logic [13:0] time_high,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [31:0] read_word
);

  // write and committed pointers
  logic [8:0] committed;

  assign uncommitted = fill != committed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
    end else if (release_bank) begin
      fill <= '0;
    end else if (rollback) begin
      fill <= committed;
    end else if (write_request) begin
      fill <= fill + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      committed <= '0;
    end else if (release_bank) begin
      committed <= '0;
    end else if (commit) begin
      committed <= fill;
    end
  end

  // A rollback may remove the last time-high word, so the next event gets a
  // new one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      time_high_valid <= 1'b0;
      time_high <= '0;
    end else if (release_bank) begin
      time_high_valid <= 1'b0;
    end else if (write_time_high) begin
      time_high_valid <= 1'b1;
      time_high <= time_high_value;
    end else if (rollback && uncommitted) begin
      time_high_valid <= 1'b0;
    end
  end

  // port registers
  logic write_enable;
  logic read_enable;
  logic read_sampled;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      read_sampled <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_enable <= write_request;
      read_enable <= read_request;
      read_sampled <= read_enable;
      read_valid <= read_sampled;
    end
  end

  sram_2p_256x32 u_bank (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Read data goes straight into the capture register, because clock to
  // output leaves no time for logic in front of it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

  // one port at a time
  assert property (@(posedge clk) !(write_enable && read_enable));

endmodule
