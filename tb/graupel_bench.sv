// graupel-seq bench state

package graupel_bench;
  import graupel_model::*;

  scoreboard board;

  // time bases
  real core_period_ns = 7.2727;
  longint die_us = 0;
  longint core_cycle = 0;
  bit core_in_reset = 1;
  real core_release_ns = 0;
  real aligned_ns = -1;

  // row slots as seen at the grant pins
  int slot_index = -1;
  int slot_row = 0;
  real slot_start_ns = 0;
  real next_slot_ns = 0;
  int row_time = ROW_TIME_RESET;
  real row_time_changed_ns = -1.0e9;
  bit frame_pending = 0;
  int frame_count = 0;

  // configuration the core should hold
  config_t core_config;

  // lanes left out of LANE_ENABLE, as seen at the grant pins
  real lane_off_from_ns[LANES];
  real lane_off_until_ns[LANES];
  real enable_changed_ns = -1.0e9;

  // output side
  real ready_stall_end_ns = -1.0e9;
  bit ready_stalled = 0;

  // held events of each die
  event_t held[LANES][$];

  // die directives
  typedef enum int {
    CORRUPT_NONE,
    CORRUPT_CRC,
    CORRUPT_PAYLOAD,
    CORRUPT_TRUNCATE,
    CORRUPT_ROW_1023,
    CORRUPT_REQUEST,
    CORRUPT_RESERVED,
    CORRUPT_ROW_SEGMENT,
    CORRUPT_OVER_LIMIT,
    CORRUPT_ACK_RESERVED
  } corruption_t;

  corruption_t corrupt_next[LANES];
  bit hold_requests[LANES];
  bit request_now[LANES];
  real lane_release_ns[LANES];
  real lane_reset_ns[LANES];
  real row_start_delay_ns[LANES];
  bit lane_clock_stopped[LANES];

  // idle grant owed to each lane since the last core reset
  bit reset_idle_due[LANES];

  // grant statistics
  real largest_uncontended_ns = 0;
  int uncontended_requests = 0;
  real largest_contended_ns = 0;
  int contended_requests = 0;
  int equal_grant_pairs = 0;
  int pause_grants = 0;
  int event_grants = 0;
  int pause_requests_checked = 0;
  real smallest_slot_spare_ns = 1.0e9;

  // own generator, so that runs repeat on any simulator
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void fail(string message);
    board.now_ns = now_ns();
    board.error(message);
  endfunction

  // block time of the die time, once the offset is known
  function automatic longint current_block_time();
    return (die_us + board.time_offset) & 64'hFF_FFFF;
  endfunction

  // start of the open window, from the newest header and the window length in force
  function automatic longint current_window_start();
    longint start;
    longint block_now;
    block_now = current_block_time();
    if (board.window_start.size() > 0)
      start = board.window_start[board.window_start.size() - 1];
    else
      start = board.block_time(board.align_die_time);
    while (start + core_config.window_us <= block_now)
      start += core_config.window_us;
    return start;
  endfunction

endpackage
