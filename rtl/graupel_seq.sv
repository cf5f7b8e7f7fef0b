// graupel-seq top level

module graupel_seq
  import graupel_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [7:0]  lane0_data,
  input  logic        lane0_frame,
  output logic [3:0]  lane0_grant,

  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [7:0]  lane1_data,
  input  logic        lane1_frame,
  output logic [3:0]  lane1_grant,

  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [7:0]  lane2_data,
  input  logic        lane2_frame,
  output logic [3:0]  lane2_grant,

  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [7:0]  lane3_data,
  input  logic        lane3_frame,
  output logic [3:0]  lane3_grant,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  input  logic        tg_frame_start,
  input  logic        tg_us_tick,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // lane port arrays
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][7:0]  lane_data;
  logic [3:0]       lane_frame;
  logic [3:0][3:0]  lane_grant;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};
  assign lane0_grant = lane_grant[0];
  assign lane1_grant = lane_grant[1];
  assign lane2_grant = lane_grant[2];
  assign lane3_grant = lane_grant[3];

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic core_reset_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  // configuration and status
  logic [10:0] cfg_row_time;
  logic [7:0]  cfg_window_us;
  logic [3:0]  cfg_close_us;
  logic [3:0]  cfg_lane_enable;
  logic [31:0] status_word;

  config_ring u_config_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cfg_row_time    (cfg_row_time),
    .cfg_window_us   (cfg_window_us),
    .cfg_close_us    (cfg_close_us),
    .cfg_lane_enable (cfg_lane_enable),
    .status_word     (status_word)
  );

  // timebase
  logic [23:0] us_time;
  logic        us_tick;
  logic        time_aligned;
  logic        frame_start;
  logic [15:0] frame_number;

  timebase u_timebase (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .tg_frame_start (tg_frame_start),
    .tg_us_tick     (tg_us_tick),
    .us_time        (us_time),
    .us_tick        (us_tick),
    .time_aligned   (time_aligned),
    .frame_start    (frame_start),
    .frame_number   (frame_number)
  );

  // lane link, per lane
  logic [3:0]        lane_flush;
  logic [3:0]        fifo_pop;
  logic [3:0]        fifo_valid;
  logic [3:0][17:0]  fifo_word;
  logic [3:0][2:0]   grant_code;
  logic [3:0]        grant_toggle;

  logic [3:0]        row_start;
  logic [3:0][9:0]   row_number;
  logic [3:0]        row_word_valid;
  logic [3:0][5:0]   row_word_index;
  logic [3:0][63:0]  row_word;
  logic [3:0]        row_end;
  logic [3:0]        row_crc_error;

  logic [3:0]        event_valid;
  logic [3:0][31:0]  event_word;
  logic [3:0]        burst_end;
  logic [3:0]        burst_good;

  logic [3:0]        request_valid;
  logic [3:0][9:0]   request_count;
  logic [3:0]        pause_ack;
  logic [3:0]        crc_error;

  logic [3:0]        grant_allows_row;
  logic [3:0]        grant_allows_events;
  logic [3:0][6:0]   grant_event_limit;
  logic [3:0]        burst_granted_start;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    lane_receiver u_lane_receiver (
      .lane_clk        (lane_clk[lane]),
      .lane_rst_n      (lane_rst_n[lane]),
      .lane_data       (lane_data[lane]),
      .lane_frame      (lane_frame[lane]),
      .lane_grant      (lane_grant[lane]),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .core_reset_n    (core_reset_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .lane_flush      (lane_flush[lane]),
      .fifo_pop        (fifo_pop[lane]),
      .fifo_valid      (fifo_valid[lane]),
      .fifo_word       (fifo_word[lane]),
      .grant_code      (grant_code[lane]),
      .grant_toggle    (grant_toggle[lane])
    );

    burst_decoder u_burst_decoder (
      .clk                 (core_clk),
      .reset_n             (core_reset_n),
      .lane_flush          (lane_flush[lane]),
      .fifo_valid          (fifo_valid[lane]),
      .fifo_word           (fifo_word[lane]),
      .fifo_pop            (fifo_pop[lane]),
      .grant_allows_row    (grant_allows_row[lane]),
      .grant_allows_events (grant_allows_events[lane]),
      .grant_event_limit   (grant_event_limit[lane]),
      .burst_granted_start (burst_granted_start[lane]),
      .row_start           (row_start[lane]),
      .row_number          (row_number[lane]),
      .row_word_valid      (row_word_valid[lane]),
      .row_word_index      (row_word_index[lane]),
      .row_word            (row_word[lane]),
      .row_end             (row_end[lane]),
      .row_crc_error       (row_crc_error[lane]),
      .event_valid         (event_valid[lane]),
      .event_word          (event_word[lane]),
      .burst_end           (burst_end[lane]),
      .burst_good          (burst_good[lane]),
      .request_valid       (request_valid[lane]),
      .request_count       (request_count[lane]),
      .pause_ack           (pause_ack[lane]),
      .crc_error           (crc_error[lane])
    );

  end

  // slot scheduler
  logic [3:0][7:0] lane_credit;
  logic [3:0]      lane_discard;

  slot_scheduler u_slot_scheduler (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .lane_flush          (lane_flush),
    .cfg_row_time        (cfg_row_time),
    .cfg_lane_enable     (cfg_lane_enable),
    .time_aligned        (time_aligned),
    .us_tick             (us_tick),
    .row_end             (row_end),
    .burst_end           (burst_end),
    .request_valid       (request_valid),
    .request_count       (request_count),
    .pause_ack           (pause_ack),
    .lane_credit         (lane_credit),
    .grant_allows_row    (grant_allows_row),
    .grant_allows_events (grant_allows_events),
    .grant_event_limit   (grant_event_limit),
    .burst_granted_start (burst_granted_start),
    .grant_code          (grant_code),
    .grant_toggle        (grant_toggle),
    .lane_discard        (lane_discard)
  );

  // event store: aligner, write buffers, banks and merge
  logic        merge_valid;
  logic        merge_ready;
  logic [1:0]  merge_kind;
  logic [63:0] merge_data;
  logic        late_event;
  logic        window_overflow;

  event_store u_event_store (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .lane_flush      (lane_flush),
    .cfg_window_us   (cfg_window_us),
    .cfg_close_us    (cfg_close_us),
    .us_time         (us_time),
    .us_tick         (us_tick),
    .time_aligned    (time_aligned),
    .frame_start     (frame_start),
    .frame_number    (frame_number),
    .event_valid     (event_valid),
    .event_word      (event_word),
    .burst_end       (burst_end),
    .burst_good      (burst_good),
    .crc_error       (crc_error),
    .lane_discard    (lane_discard),
    .lane_credit     (lane_credit),
    .merge_valid     (merge_valid),
    .merge_ready     (merge_ready),
    .merge_kind      (merge_kind),
    .merge_data      (merge_data),
    .late_event      (late_event),
    .window_overflow (window_overflow)
  );

  // row path
  logic        row_packet_valid;
  logic        row_packet_ready;
  logic [63:0] row_packet_data;
  logic        row_packet_last;
  logic        row_dropped;

  row_buffer_control u_row_buffer_control (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .lane_flush       (lane_flush),
    .frame_number     (frame_number),
    .row_start        (row_start),
    .row_number       (row_number),
    .row_word_valid   (row_word_valid),
    .row_word_index   (row_word_index),
    .row_word         (row_word),
    .row_end          (row_end),
    .row_crc_error    (row_crc_error),
    .row_packet_valid (row_packet_valid),
    .row_packet_ready (row_packet_ready),
    .row_packet_data  (row_packet_data),
    .row_packet_last  (row_packet_last),
    .row_dropped      (row_dropped)
  );

  // output stream
  output_packer u_output_packer (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .row_packet_valid (row_packet_valid),
    .row_packet_ready (row_packet_ready),
    .row_packet_data  (row_packet_data),
    .row_packet_last  (row_packet_last),
    .merge_valid      (merge_valid),
    .merge_ready      (merge_ready),
    .merge_kind       (merge_kind),
    .merge_data       (merge_data),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (out_ready)
  );

  // status counters
  status_counters u_status_counters (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .crc_error       (crc_error),
    .row_dropped     (row_dropped),
    .late_event      (late_event),
    .window_overflow (window_overflow),
    .status_word     (status_word)
  );

endmodule
