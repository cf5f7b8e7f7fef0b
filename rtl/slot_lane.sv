// Scheduler state of one lane

module slot_lane
  import graupel_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       lane_flush,

  input  logic       slot_start,
  input  logic       cfg_lane_enable,
  input  logic [3:0] time_fit,
  input  logic       time_aligned,
  input  logic       us_tick,
  input  logic [7:0] lane_credit,

  input  logic       row_end,
  input  logic       burst_end,
  input  logic       request_valid,
  input  logic [9:0] request_count,
  input  logic       pause_ack,
  input  logic       burst_granted_start,

  output logic       grant_wanted,
  input  logic       grant_issue,

  output logic       grant_allows_row,
  output logic       grant_allows_events,
  output logic [6:0] grant_event_limit,
  output logic [2:0] grant_code,
  output logic       grant_toggle,
  output logic       lane_discard
);

  localparam logic [9:0] HOLD_LIMIT_US = 10'd900;

  // lane state
  logic       lane_enabled;
  logic       row_pending;
  logic       row_busy;
  logic       event_outstanding;
  logic       request_pending;
  logic [3:1] request_fit;
  logic       paused;
  logic       pause_acked;
  logic       waiting;
  logic [9:0] hold_time;
  logic [2:0] spacing;
  logic       toggle_pending;
  logic [1:0] limit_class;
  logic [3:0] credit_fit;

  // size the request, taken straight from the decoder for a short turnaround
  logic [3:0] count_fit;
  logic [3:0] requested_fit;
  logic       request_open;

  assign count_fit = {request_count > 10'd32, request_count > 10'd16, request_count > 10'd8, 1'b1};
  assign requested_fit = request_valid ? count_fit : {request_fit, 1'b1};
  assign request_open = request_valid | request_pending;

  // take the largest class that every bound allows
  logic [3:0] burst_fit;
  logic [1:0] size_class;

  assign burst_fit = time_fit & credit_fit & requested_fit;
  assign size_class = {burst_fit[2], burst_fit[3] | (burst_fit[1] & ~burst_fit[2])};

  // choose the grant
  // An event grant in flight blocks every grant but a row grant, so that no
  // grant can replace one whose burst header may already be on the lane.
  logic       lane_free;
  logic       row_wanted;
  logic       events_wanted;
  logic       pause_wanted;
  logic       resume_wanted;
  logic [2:0] next_code;

  assign lane_free = lane_enabled & (spacing == '0) & ~row_busy & ~event_outstanding;
  assign row_wanted = row_pending & (spacing == '0);
  assign events_wanted = lane_free & ~paused & request_open & time_aligned & burst_fit[0];
  // Pause and resume grants keep clear of the next slot start too, so that the
  // grant spacing never delays a row grant.
  assign pause_wanted = lane_free & ~paused & request_open & time_aligned & time_fit[0] & ~credit_fit[0];
  assign resume_wanted = lane_free & paused & pause_acked & time_aligned & time_fit[0] & credit_fit[0];
  assign grant_wanted = row_wanted | events_wanted | pause_wanted | resume_wanted;

  always_comb begin
    if (row_pending) begin
      next_code = GRANT_ROW;
    end else if (paused) begin
      next_code = GRANT_IDLE;
    end else if (credit_fit[0]) begin
      next_code = GRANT_EVENTS | {1'b0, size_class};
    end else begin
      next_code = GRANT_PAUSE;
    end
  end

  // decode the issued grant
  logic issue_row;
  logic issue_events;
  logic issue_pause;
  logic issue_idle;
  logic hold_expired;

  assign issue_row = grant_issue & row_pending;
  assign issue_events = grant_issue & ~row_pending & ~paused & credit_fit[0];
  assign issue_pause = grant_issue & ~row_pending & ~paused & ~credit_fit[0];
  assign issue_idle = grant_issue & ~row_pending & paused;
  assign hold_expired = waiting & us_tick & (hold_time == HOLD_LIMIT_US - 10'd1);

  // register the credit bounds
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_fit <= '0;
    end else begin
      credit_fit <= {lane_credit >= 8'd64, lane_credit >= 8'd32, lane_credit >= 8'd16, lane_credit >= 8'd8};
    end
  end

  // drive the grant handshake
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grant_code <= GRANT_IDLE;
      toggle_pending <= 1'b0;
      grant_toggle <= 1'b0;
      spacing <= '0;
    end else begin
      toggle_pending <= grant_issue;
      grant_toggle <= grant_toggle ^ toggle_pending;
      if (grant_issue) begin
        grant_code <= next_code;
        spacing <= 3'd7;
      end else if (spacing != '0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  // track the newest grant for the decoder
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grant_allows_row <= 1'b0;
      grant_allows_events <= 1'b0;
      limit_class <= '0;
    end else if (lane_flush) begin
      grant_allows_row <= 1'b0;
      grant_allows_events <= 1'b0;
    end else if (grant_issue) begin
      grant_allows_row <= issue_row;
      grant_allows_events <= issue_events;
      limit_class <= size_class;
    end else if (burst_granted_start) begin
      grant_allows_row <= 1'b0;
      grant_allows_events <= 1'b0;
    end
  end

  assign grant_event_limit = 7'd8 << limit_class;

  // follow row slots and event bursts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_enabled <= 1'b0;
      row_pending <= 1'b0;
      row_busy <= 1'b0;
      event_outstanding <= 1'b0;
    end else begin
      if (slot_start) begin
        lane_enabled <= cfg_lane_enable;
      end
      if (lane_flush) begin
        row_pending <= 1'b0;
      end else if (slot_start) begin
        row_pending <= cfg_lane_enable;
      end else if (issue_row) begin
        row_pending <= 1'b0;
      end
      if (lane_flush) begin
        row_busy <= 1'b0;
      end else if (issue_row) begin
        row_busy <= 1'b1;
      end else if (row_end) begin
        row_busy <= 1'b0;
      end
      // A row grant voids an event grant that the lane has not used yet.
      if (lane_flush) begin
        event_outstanding <= 1'b0;
      end else if (issue_events) begin
        event_outstanding <= 1'b1;
      end else if (burst_end | (issue_row & grant_allows_events)) begin
        event_outstanding <= 1'b0;
      end
    end
  end

  // hold the request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_pending <= 1'b0;
      request_fit <= '0;
    end else begin
      if (lane_flush) begin
        request_pending <= 1'b0;
      end else if (issue_events | issue_pause | issue_idle) begin
        request_pending <= 1'b0;
      end else if (request_valid & ~paused) begin
        request_pending <= 1'b1;
      end else if (hold_expired) begin
        request_pending <= 1'b0;
      end
      if (request_valid) begin
        request_fit <= count_fit[3:1];
      end
    end
  end

  // pause until acknowledged and credit is back
  // A core reset leaves every lane paused and acknowledged, so that its first
  // grant after the rows is an idle grant: the die may still hold a request
  // that the reset has lost, and only a new grant tells it to send again.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      paused <= 1'b1;
      pause_acked <= 1'b1;
    end else begin
      if (lane_flush) begin
        paused <= 1'b0;
      end else if (issue_pause) begin
        paused <= 1'b1;
      end else if (issue_idle) begin
        paused <= 1'b0;
      end
      if (lane_flush | issue_pause) begin
        pause_acked <= 1'b0;
      end else if (pause_ack) begin
        pause_acked <= 1'b1;
      end
    end
  end

  // time the wait for an event grant
  // The wait runs from the first request through any pause until an event
  // grant, because the die holds its events for all of that time.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      hold_time <= '0;
      lane_discard <= 1'b0;
    end else begin
      if (lane_flush | issue_events) begin
        waiting <= 1'b0;
      end else if (request_valid) begin
        waiting <= 1'b1;
      end else if (hold_expired) begin
        waiting <= 1'b0;
      end
      if (~waiting | hold_expired) begin
        hold_time <= '0;
      end else if (us_tick) begin
        hold_time <= hold_time + 10'd1;
      end
      lane_discard <= hold_expired;
    end
  end

endmodule
