// Lane flush probe

module flush_probe
  import graupel_bench::*;
(
  input logic       clk,
  input logic       reset_n,
  input logic [3:0] lane_flush,
  input logic [3:0] event_valid,
  input logic [3:0] burst_end,
  input logic [3:0] burst_open
);

  int events_in_burst[4];
  logic [3:0] flush_before;

  initial begin
    foreach (events_in_burst[lane])
      events_in_burst[lane] = 0;
    flush_before = '0;
    flush_probe_present = 1;
    $display("flush probe: aligner state at the first cycle of every lane flush");
  end

  // An event in the flush's first cycle is rolled back with the burst, so it counts.
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (reset_n && lane_flush[lane] && !flush_before[lane])
        probe_flushed(lane, now_ns(), burst_open[lane] || event_valid[lane],
                      events_in_burst[lane] + int'(event_valid[lane]));
      if (!reset_n || burst_end[lane] || lane_flush[lane])
        events_in_burst[lane] = 0;
      else if (event_valid[lane])
        events_in_burst[lane]++;
    end
    flush_before <= lane_flush;
  end

endmodule

bind event_store flush_probe u_flush_probe (
  .clk         (clk),
  .reset_n     (reset_n),
  .lane_flush  (lane_flush),
  .event_valid (event_valid),
  .burst_end   (burst_end),
  .burst_open  ({g_lane[3].u_aligner.burst_open, g_lane[2].u_aligner.burst_open,
                 g_lane[1].u_aligner.burst_open, g_lane[0].u_aligner.burst_open})
);
