// Row slot timer

module slot_timer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [10:0] cfg_row_time,
  output logic        slot_start,
  output logic [3:0]  time_fit
);

  // Each guard is the burst of n events, (2n + 2) words at 10 ns, started
  // 200 ns after the grant and followed by 300 ns of grant path, in 7.2727 ns
  // cycles and rounded up. Three cycles are added for the compare register,
  // the grant code register and the toggle, which all come before the grant.
  localparam logic [10:0] GUARD_8_EVENTS = 11'd97;    // 680 ns, 94 cycles
  localparam logic [10:0] GUARD_16_EVENTS = 11'd119;  // 840 ns, 116 cycles
  localparam logic [10:0] GUARD_32_EVENTS = 11'd163;  // 1160 ns, 160 cycles
  localparam logic [10:0] GUARD_64_EVENTS = 11'd251;  // 1800 ns, 248 cycles

  // count down to the next slot start
  logic [10:0] slot_count;

  assign slot_start = slot_count == '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= '0;
    end else if (slot_start) begin
      slot_count <= cfg_row_time - 11'd1;
    end else begin
      slot_count <= slot_count - 11'd1;
    end
  end

  // compare the time left with each burst size
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      time_fit <= '0;
    end else begin
      time_fit[0] <= slot_count >= GUARD_8_EVENTS;
      time_fit[1] <= slot_count >= GUARD_16_EVENTS;
      time_fit[2] <= slot_count >= GUARD_32_EVENTS;
      time_fit[3] <= slot_count >= GUARD_64_EVENTS;
    end
  end

endmodule
