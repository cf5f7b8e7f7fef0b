// Bank writer of one lane

module bank_writer
  import graupel_pkg::*;
  import event_store_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(WB_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  store_entry_t           head,
  input  logic [COUNT_WIDTH-1:0] buffered,
  output logic                   pop,
  output logic                   lane_idle,
  input  logic                   buffer_push,

  input  logic                   close_now,
  input  window_id_t             close_now_window,
  output window_id_t             open_window,

  input  window_id_t             drain_window,
  input  window_id_t             current_window,
  input  window_id_t             global_open,

  input  logic [1:0][8:0]        bank_fill,
  input  logic [1:0]             time_high_valid,
  input  logic [1:0][13:0]       time_high,
  output logic [1:0]             bank_write,
  output logic [1:0]             bank_write_time_high,
  output logic [13:0]            time_high_value,
  output logic                   commit,
  output logic                   rollback,
  output logic [7:0]             write_address,
  output logic [31:0]            write_data,

  output logic                   overflow,
  output window_id_t             overflow_window,
  output logic [1:0][6:0]        late_committed,
  output logic [7:0]             lane_credit
);

  // entry being written
  store_entry_t stage;
  logic         stage_valid;

  // apply a close that the entry carries
  window_id_t close_next;
  window_id_t open_now;

  assign close_next = stage.close_window + 3'd1;
  assign open_now = (stage.close_valid && window_after(close_next, open_window)) ? close_next : open_window;

  // An event of a window that this lane has closed goes late into the
  // lane's oldest open window.
  logic       late;
  window_id_t target;
  logic       bank;
  logic       writable;

  assign late = stage.expired || window_after(open_now, stage.window);
  assign target = late ? open_now : stage.window;
  assign bank = target[0];
  assign writable = window_in_banks(target, drain_window);

  // check both banks for a time-high word and for room
  logic [1:0] need_time_high;
  logic [1:0] fits;

  for (genvar index = 0; index < 2; index++) begin : g_check
    assign need_time_high[index] = !time_high_valid[index] || time_high[index] != stage.event_time[23:10];
    assign fits[index] = need_time_high[index] ? (bank_fill[index] < 9'd255) : !bank_fill[index][8];
  end

  // The step for an event is chosen in one cycle and carried out in the
  // next, to keep the window compares out of the write and pop logic. Only
  // this writer changes the bank state in between.
  logic       planned;
  logic       plan_time_high;
  logic       plan_event;
  logic       plan_late;
  logic       plan_bank;
  window_id_t plan_target;
  logic       choose;

  assign choose = stage_valid && stage.has_event && !planned && writable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      planned <= 1'b0;
      plan_time_high <= 1'b0;
      plan_event <= 1'b0;
      plan_late <= 1'b0;
      plan_bank <= 1'b0;
      plan_target <= '0;
    end else if (choose) begin
      planned <= 1'b1;
      plan_time_high <= fits[bank] && need_time_high[bank];
      plan_event <= fits[bank];
      plan_late <= late;
      plan_bank <= bank;
      plan_target <= target;
    end else if (plan_time_high) begin
      plan_time_high <= 1'b0;
    end else begin
      planned <= 1'b0;
    end
  end

  // carry out the step
  logic full;
  logic write_time_high;
  logic write_event;
  logic verdict_step;
  logic stage_done;

  assign full = planned && !plan_event;
  assign write_time_high = planned && plan_time_high;
  assign write_event = planned && plan_event && !plan_time_high;
  assign verdict_step = stage_valid && !stage.has_event && stage.has_verdict;
  assign stage_done = stage_valid && (!stage.has_event || (write_event && !stage.has_verdict));
  assign pop = (!stage_valid || stage_done) && buffered != '0;
  assign lane_idle = !stage_valid && buffered == '0;
  assign commit = verdict_step && stage.verdict_good;
  assign rollback = verdict_step && !stage.verdict_good;

  // advance the stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (!stage_valid || stage_done) begin
      stage_valid <= buffered != '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else if (pop) begin
      stage <= head;
    end else if (write_event) begin
      stage.has_event <= 1'b0;
    end
  end

  // A full bank closes its window for this lane at once. The entry stays and
  // is tried again in the next window.
  window_id_t close_now_next;

  assign close_now_next = close_now_window + 3'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open_window <= '0;
    end else if (full) begin
      open_window <= plan_target + 3'd1;
    end else if (stage_valid && !planned) begin
      open_window <= open_now;
    end else if (close_now && window_after(close_now_next, open_window)) begin
      open_window <= close_now_next;
    end
  end

  // bank write port
  assign bank_write[0] = (write_time_high || write_event) && !plan_bank;
  assign bank_write[1] = (write_time_high || write_event) && plan_bank;
  assign bank_write_time_high[0] = write_time_high && !plan_bank;
  assign bank_write_time_high[1] = write_time_high && plan_bank;
  assign time_high_value = stage.event_time[23:10];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      write_data <= '0;
    end else if (write_time_high || write_event) begin
      write_address <= bank_fill[plan_bank][7:0];
      write_data <= write_time_high ? {TIME_HIGH_ROW, 8'd0, stage.event_time[23:10]} : {stage.event_fields, stage.event_time[9:0]};
    end
  end

  // report overflows
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow <= 1'b0;
      overflow_window <= '0;
    end else begin
      overflow <= full;
      overflow_window <= plan_target;
    end
  end

  // Count the burst's late events per bank and report them only when the
  // burst commits, because a bad burst takes its late events with it. A
  // burst can meet a close, so its late events may lie in both banks.
  logic [1:0][6:0] late_pending;

  for (genvar index = 0; index < 2; index++) begin : g_late
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        late_pending[index] <= '0;
        late_committed[index] <= '0;
      end else begin
        late_committed[index] <= commit ? late_pending[index] : '0;
        if (verdict_step) begin
          late_pending[index] <= '0;
        end else if (write_event && plan_late && plan_bank == index[0]) begin
          late_pending[index] <= late_pending[index] + 7'd1;
        end
      end
    end
  end

  // A new burst is sure of the bank of the newest window it can reach, when
  // that bank may be written, and of the write buffer and the stage. When the
  // bank is blocked, the stage and the write buffer hold WB_DEPTH + 1
  // entries between them.
  window_id_t credit_window;
  logic       credit_writable;

  assign credit_window = window_after(current_window, global_open) ? current_window : global_open;
  assign credit_writable = window_in_banks(credit_window, drain_window);

  // Sum the credit over two cycles to keep the bank fill and the window
  // compares out of the adder. A full bank gives a room of -2, which only
  // lowers the credit.
  logic signed [9:0]      room;
  logic [COUNT_WIDTH:0]   held;
  logic signed [10:0]     credit_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      room <= '0;
      held <= '0;
    end else begin
      room <= credit_writable ? 10'(256 - TIME_HIGH_RESERVE) - 10'(bank_fill[credit_window[0]]) : '0;
      held <= (COUNT_WIDTH + 1)'(buffered) + (COUNT_WIDTH + 1)'(stage_valid) + (COUNT_WIDTH + 1)'(buffer_push);
    end
  end

  assign credit_sum = 11'(room) + 11'(WB_DEPTH + 1 - BUFFER_RESERVE) - 11'(held);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_credit <= '0;
    end else if (credit_sum < 0) begin
      lane_credit <= '0;
    end else if (credit_sum > 11'sd255) begin
      lane_credit <= 8'd255;
    end else begin
      lane_credit <= credit_sum[7:0];
    end
  end

endmodule
