// Status counters

module status_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  crc_error,
  input  logic        row_dropped,
  input  logic        late_event,
  input  logic        window_overflow,
  output logic [31:0] status_word
);

  logic [7:0]      crc_errors;
  logic [2:0][7:0] event_counts;
  logic [2:0]      event_pulses;

  // add every lane's CRC error of this cycle, saturating at 255
  logic [2:0] crc_error_count;
  logic [8:0] crc_error_sum;

  assign crc_error_count = 3'(crc_error[0]) + 3'(crc_error[1]) + 3'(crc_error[2]) + 3'(crc_error[3]);
  assign crc_error_sum = 9'(crc_errors) + 9'(crc_error_count);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc_errors <= '0;
    end else if (crc_error_sum[8]) begin
      crc_errors <= 8'hFF;
    end else begin
      crc_errors <= crc_error_sum[7:0];
    end
  end

  // count dropped rows, late events and early closes
  assign event_pulses = {window_overflow, late_event, row_dropped};

  for (genvar counter = 0; counter < 3; counter++) begin : g_counter
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        event_counts[counter] <= '0;
      end else if (event_pulses[counter] && event_counts[counter] != 8'hFF) begin
        event_counts[counter] <= event_counts[counter] + 8'd1;
      end
    end
  end

  assign status_word = {event_counts[2], event_counts[1], event_counts[0], crc_errors};

endmodule
