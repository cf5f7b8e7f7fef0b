// Timebase

module timebase (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tg_frame_start,
  input  logic        tg_us_tick,
  output logic [23:0] us_time,
  output logic        us_tick,
  output logic        time_aligned,
  output logic        frame_start,
  output logic [15:0] frame_number
);

  logic tick_in;
  logic tick_last;
  logic tick_pending;
  logic frame_in;
  logic epoch_mark;
  logic epoch_carry;

  // input registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_in <= 1'b0;
      tick_last <= 1'b0;
      tick_pending <= 1'b0;
      frame_in <= 1'b0;
    end else begin
      tick_in <= tg_us_tick;
      tick_last <= tick_in;
      tick_pending <= tick_in & ~tick_last;
      frame_in <= tg_frame_start;
    end
  end

  // Each tick is acted on one cycle late, once its second cycle is known. A
  // two-cycle tick moves the counter to the start of the next epoch, which is
  // the plain increment when it is already aligned.
  assign epoch_mark = tick_pending & tick_in;
  assign epoch_carry = epoch_mark | (&us_time[9:0]);

  // microsecond counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      us_time <= '0;
    end else if (tick_pending) begin
      us_time[9:0] <= epoch_mark ? 10'd0 : us_time[9:0] + 10'd1;
      if (epoch_carry) begin
        us_time[23:10] <= us_time[23:10] + 14'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      us_tick <= 1'b0;
      time_aligned <= 1'b0;
    end else begin
      us_tick <= tick_pending;
      time_aligned <= time_aligned | epoch_mark;
    end
  end

  // frame counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
      frame_number <= '0;
    end else begin
      frame_start <= frame_in;
      if (frame_in) begin
        frame_number <= frame_number + 16'd1;
      end
    end
  end

endmodule
