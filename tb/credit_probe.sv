// Lane credit probe

module credit_probe
  import graupel_bench::*;
(
  input logic            clk,
  input logic            reset_n,
  input logic [3:0]      request_valid,
  input logic [3:0][7:0] lane_credit
);

  // The offset exists only to prove that the bounds catch a wrong credit. The offset
  // credit is kept to 8 bits like the register, so that the 255 limit alone cannot catch it.
  int offset;
  logic [3:0][7:0] credit_before;

  function automatic int shifted(logic [7:0] credit);
    int value;
    value = int'(credit) + offset;
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  initial begin
    if (!$value$plusargs("credit_offset=%d", offset))
      offset = 0;
    probe_present = 1;
    $display("credit probe: lane credit read at every request decode, offset %0d", offset);
  end

  // sample at the edge that ends the decode cycle, where the scheduler takes the request
  always @(posedge clk) begin
    if (reset_n)
      for (int lane = 0; lane < 4; lane++)
        if (request_valid[lane])
          probe_decoded(lane, now_ns(), shifted(lane_credit[lane]), shifted(credit_before[lane]));
    credit_before <= lane_credit;
  end

endmodule

bind slot_scheduler credit_probe u_credit_probe (
  .clk           (clk),
  .reset_n       (reset_n),
  .request_valid ({g_lane[3].u_slot_lane.request_valid, g_lane[2].u_slot_lane.request_valid,
                   g_lane[1].u_slot_lane.request_valid, g_lane[0].u_slot_lane.request_valid}),
  .lane_credit   ({g_lane[3].u_slot_lane.lane_credit, g_lane[2].u_slot_lane.lane_credit,
                   g_lane[1].u_slot_lane.lane_credit, g_lane[0].u_slot_lane.lane_credit})
);
