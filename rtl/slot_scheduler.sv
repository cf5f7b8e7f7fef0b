// Row slot and event grant scheduler

module slot_scheduler
  import graupel_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       lane_flush,
  input  logic [10:0]      cfg_row_time,
  input  logic [3:0]       cfg_lane_enable,
  input  logic             time_aligned,
  input  logic             us_tick,

  input  logic [3:0]       row_end,
  input  logic [3:0]       burst_end,
  input  logic [3:0]       request_valid,
  input  logic [3:0][9:0]  request_count,
  input  logic [3:0]       pause_ack,
  input  logic [3:0][7:0]  lane_credit,

  output logic [3:0]       grant_allows_row,
  output logic [3:0]       grant_allows_events,
  output logic [3:0][6:0]  grant_event_limit,
  input  logic [3:0]       burst_granted_start,
  output logic [3:0][2:0]  grant_code,
  output logic [3:0]       grant_toggle,
  output logic [3:0]       lane_discard
);

  // time the row slots
  logic       slot_start;
  logic [3:0] time_fit;

  slot_timer u_slot_timer (
    .clk          (clk),
    .reset_n      (reset_n),
    .cfg_row_time (cfg_row_time),
    .slot_start   (slot_start),
    .time_fit     (time_fit)
  );

  // issue one grant per cycle, lowest lane first
  logic [LANES-1:0] grant_wanted;
  logic [LANES-1:0] grant_issue;
  logic             lower_wanted;

  always_comb begin
    grant_issue = '0;
    lower_wanted = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_issue[lane] = grant_wanted[lane] & ~lower_wanted;
      lower_wanted = lower_wanted | grant_wanted[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    slot_lane u_slot_lane (
      .clk                 (clk),
      .reset_n             (reset_n),
      .lane_flush          (lane_flush[lane]),
      .slot_start          (slot_start),
      .cfg_lane_enable     (cfg_lane_enable[lane]),
      .time_fit            (time_fit),
      .time_aligned        (time_aligned),
      .us_tick             (us_tick),
      .lane_credit         (lane_credit[lane]),
      .row_end             (row_end[lane]),
      .burst_end           (burst_end[lane]),
      .request_valid       (request_valid[lane]),
      .request_count       (request_count[lane]),
      .pause_ack           (pause_ack[lane]),
      .burst_granted_start (burst_granted_start[lane]),
      .grant_wanted        (grant_wanted[lane]),
      .grant_issue         (grant_issue[lane]),
      .grant_allows_row    (grant_allows_row[lane]),
      .grant_allows_events (grant_allows_events[lane]),
      .grant_event_limit   (grant_event_limit[lane]),
      .grant_code          (grant_code[lane]),
      .grant_toggle        (grant_toggle[lane]),
      .lane_discard        (lane_discard[lane])
    );
  end

endmodule
