// Event store

module event_store
  import graupel_pkg::*;
  import event_store_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_flush,

  input  logic [7:0]       cfg_window_us,
  input  logic [3:0]       cfg_close_us,
  input  logic [23:0]      us_time,
  input  logic             us_tick,
  input  logic             time_aligned,
  input  logic             frame_start,
  input  logic [15:0]      frame_number,

  input  logic [3:0]       event_valid,
  input  logic [3:0][31:0] event_word,
  input  logic [3:0]       burst_end,
  input  logic [3:0]       burst_good,
  input  logic [3:0]       crc_error,
  input  logic [3:0]       lane_discard,
  output logic [3:0][7:0]  lane_credit,

  output logic             merge_valid,
  input  logic             merge_ready,
  output logic [1:0]       merge_kind,
  output logic [63:0]      merge_data,
  output logic             late_event,
  output logic             window_overflow
);

  localparam int COUNT_WIDTH = $clog2(WB_DEPTH + 1);

  // window state
  logic [23:0]      now;
  logic [13:0]      now_epoch_before;
  logic [9:0]       elapsed_current;
  logic [9:0]       elapsed_previous;
  window_id_t       current_window;
  window_id_t       global_open;
  logic             close_valid;
  window_id_t       close_window;
  window_id_t       drain_window;
  logic             window_release;
  logic [1:0]       frame_marked;
  logic [1:0][15:0] frame_marked_number;
  logic [1:0]       overflowed;
  logic [1:0][11:0] late_count;
  logic [1:0][23:0] window_start_time;

  // lane results
  window_id_t [3:0]     open_window;
  logic [3:0]           overflow;
  window_id_t [3:0]     overflow_window;
  logic [3:0][1:0][6:0] late_committed;

  // banks
  logic [3:0][1:0][8:0]  bank_fill;
  logic [3:0][1:0]       bank_uncommitted;
  logic [3:0][1:0]       read_request;
  logic [3:0][7:0]       read_address;
  logic [3:0][1:0]       read_valid;
  logic [3:0][1:0][31:0] read_word;

  window_sequencer u_window_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .us_time             (us_time),
    .us_tick             (us_tick),
    .time_aligned        (time_aligned),
    .frame_start         (frame_start),
    .frame_number        (frame_number),
    .cfg_window_us       (cfg_window_us),
    .cfg_close_us        (cfg_close_us),
    .drain_window        (drain_window),
    .window_release      (window_release),
    .overflow            (overflow),
    .overflow_window     (overflow_window),
    .late_committed      (late_committed),
    .now                 (now),
    .now_epoch_before    (now_epoch_before),
    .elapsed_current     (elapsed_current),
    .elapsed_previous    (elapsed_previous),
    .current_window      (current_window),
    .global_open         (global_open),
    .close_valid         (close_valid),
    .close_window        (close_window),
    .window_overflow     (window_overflow),
    .late_event          (late_event),
    .frame_marked        (frame_marked),
    .frame_marked_number (frame_marked_number),
    .window_start_time   (window_start_time),
    .overflowed          (overflowed),
    .late_count          (late_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    store_entry_t           entry;
    store_entry_t           head;
    logic                   push;
    logic                   pop;
    logic [COUNT_WIDTH-1:0] buffered;
    logic                   lane_idle;
    logic                   close_now;
    window_id_t             close_now_window;
    logic [1:0]             time_high_valid;
    logic [1:0][13:0]       time_high;
    logic [1:0]             bank_write;
    logic [1:0]             bank_write_time_high;
    logic [13:0]            time_high_value;
    logic                   commit;
    logic                   rollback;
    logic [7:0]             write_address;
    logic [31:0]            write_data;

    event_aligner u_aligner (
      .clk              (clk),
      .reset_n          (reset_n),
      .lane_flush       (lane_flush[lane]),
      .event_valid      (event_valid[lane]),
      .event_word       (event_word[lane]),
      .burst_end        (burst_end[lane]),
      .burst_good       (burst_good[lane]),
      .now              (now),
      .now_epoch_before (now_epoch_before),
      .elapsed_current  (elapsed_current),
      .elapsed_previous (elapsed_previous),
      .current_window   (current_window),
      .close_valid      (close_valid),
      .close_window     (close_window),
      .lane_idle        (lane_idle),
      .push             (push),
      .entry            (entry),
      .close_now        (close_now),
      .close_now_window (close_now_window)
    );

    gated_fifo #(
      .WIDTH ($bits(store_entry_t)),
      .DEPTH (WB_DEPTH)
    ) u_write_buffer (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (entry),
      .pop       (pop),
      .pop_data  (head),
      .count     (buffered)
    );

    bank_writer u_writer (
      .clk                  (clk),
      .reset_n              (reset_n),
      .head                 (head),
      .buffered             (buffered),
      .pop                  (pop),
      .lane_idle            (lane_idle),
      .buffer_push          (push),
      .close_now            (close_now),
      .close_now_window     (close_now_window),
      .open_window          (open_window[lane]),
      .drain_window         (drain_window),
      .current_window       (current_window),
      .global_open          (global_open),
      .bank_fill            (bank_fill[lane]),
      .time_high_valid      (time_high_valid),
      .time_high            (time_high),
      .bank_write           (bank_write),
      .bank_write_time_high (bank_write_time_high),
      .time_high_value      (time_high_value),
      .commit               (commit),
      .rollback             (rollback),
      .write_address        (write_address),
      .write_data           (write_data),
      .overflow             (overflow[lane]),
      .overflow_window      (overflow_window[lane]),
      .late_committed       (late_committed[lane]),
      .lane_credit          (lane_credit[lane])
    );

    for (genvar index = 0; index < 2; index++) begin : g_bank
      bank_control u_bank_control (
        .clk             (clk),
        .reset_n         (reset_n),
        .write_request   (bank_write[index]),
        .write_time_high (bank_write_time_high[index]),
        .time_high_value (time_high_value),
        .write_address   (write_address),
        .write_data      (write_data),
        .commit          (commit),
        .rollback        (rollback),
        .release_bank    (window_release && drain_window[0] == index[0]),
        .fill            (bank_fill[lane][index]),
        .uncommitted     (bank_uncommitted[lane][index]),
        .time_high_valid (time_high_valid[index]),
        .time_high       (time_high[index]),
        .read_request    (read_request[lane][index]),
        .read_address    (read_address[lane]),
        .read_valid      (read_valid[lane][index]),
        .read_word       (read_word[lane][index])
      );
    end
  end

  event_merge u_merge (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .current_window      (current_window),
    .lane_open_window    (open_window),
    .bank_fill           (bank_fill),
    .bank_uncommitted    (bank_uncommitted),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_request        (read_request),
    .read_address        (read_address),
    .drain_window        (drain_window),
    .window_release      (window_release),
    .frame_marked        (frame_marked),
    .frame_marked_number (frame_marked_number),
    .window_start_time   (window_start_time),
    .overflowed          (overflowed),
    .late_count          (late_count),
    .crc_error           (crc_error),
    .lane_discard        (lane_discard),
    .merge_valid         (merge_valid),
    .merge_ready         (merge_ready),
    .merge_kind          (merge_kind),
    .merge_data          (merge_data)
  );

endmodule
