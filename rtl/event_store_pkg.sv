// Event store definitions

package event_store_pkg;

  // window number, modulo 8
  typedef logic [2:0] window_id_t;

  // write buffer entry
  typedef struct packed {
    logic        close_valid;
    window_id_t  close_window;
    logic        has_event;
    logic        has_verdict;
    logic        verdict_good;
    window_id_t  window;
    logic        expired;
    logic [23:0] event_time;
    logic [21:0] event_fields;
  } store_entry_t;

  // merge read-ahead per lane, the read round trip plus one
  parameter int PREFETCH_DEPTH = 5;

  // Credit held back in the bank for two time-high words, and in the write
  // buffer for three entries: the granted burst's verdict, and the last event
  // and verdict of the burst before it. Those two can arrive after the credit
  // behind the next grant was summed.
  parameter int TIME_HIGH_RESERVE = 2;
  parameter int BUFFER_RESERVE = 3;

  // An early close reaches the other lanes after this many microsecond
  // ticks (3 to 4 us), so that every burst granted before it has arrived.
  parameter int GRACE_TICKS = 4;

  // window a comes after window b
  function automatic logic window_after(input window_id_t a, input window_id_t b);
    window_id_t distance;
    distance = a - b;
    return (distance != '0) && !distance[2];
  endfunction

  // window is the one being drained or the one after it, so its bank may be
  // written
  function automatic logic window_in_banks(input window_id_t window, input window_id_t drain);
    return (window == drain) || (window == drain + 3'd1);
  endfunction

  // time a is before time b, modulo 2^24
  function automatic logic time_before(input logic [23:0] a, input logic [23:0] b);
    return signed'(a - b) < 0;
  endfunction

endpackage
