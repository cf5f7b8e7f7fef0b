// Row segment tracking

module row_tracker
  import graupel_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       lane_flush,
  input  logic [15:0]      frame_number,
  input  logic [3:0]       row_start,
  input  logic [3:0][9:0]  row_number,
  input  logic [3:0]       row_end,
  input  logic [3:0]       row_crc_error,
  input  logic [1:0]       buffer_reading,
  input  logic [1:0]       read_start,
  output logic [3:0]       lane_accepting,
  output logic             open_buffer,
  output logic [1:0]       buffer_closed,
  output logic [1:0][63:0] row_header,
  output logic             row_dropped
);

  // open row
  logic             open_valid;
  logic [9:0]       open_row;
  logic             open_dropped;
  logic [3:0]       lane_writing;
  logic [3:0]       lane_ended;

  // header fields per buffer
  logic [1:0][15:0] header_frame;
  logic [1:0][8:0]  header_row;
  logic [1:0][3:0]  header_flags;

  // sort segment starts into joins of the open row and newer rows
  logic [3:0] joins;
  logic [3:0] starts_new;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joins[lane] = row_start[lane] && open_valid && row_number[lane] == open_row && !lane_writing[lane] && !lane_ended[lane];
    end
  end

  assign starts_new = row_start & ~joins;

  // take the newer row number from the lowest lane
  logic       any_new;
  logic [9:0] new_row;
  logic [3:0] follows_new;

  assign any_new = |starts_new;

  always_comb begin
    new_row = row_number[LANES - 1];
    for (int lane = LANES - 2; lane >= 0; lane--) begin
      if (starts_new[lane]) begin
        new_row = row_number[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      follows_new[lane] = starts_new[lane] && row_number[lane] == new_row;
    end
  end

  // A buffer is busy from the first segment of its row until its last read.
  // A newer row whose buffer is busy is dropped.
  logic [1:0] buffer_busy;
  logic       new_dropped;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_busy[buffer] = (open_valid && !open_dropped && open_row[0] == 1'(buffer)) || buffer_closed[buffer] || buffer_reading[buffer];
    end
  end

  assign new_dropped = buffer_busy[new_row[0]];

  // follow each lane's segment
  logic       complete;
  logic       closing;
  logic [3:0] segment_done;
  logic [3:0] segment_good;
  logic [3:0] ended_now;

  assign complete = &lane_ended;
  assign closing = complete || any_new;
  assign segment_done = row_end & lane_writing;
  assign segment_good = segment_done & ~row_crc_error;
  assign ended_now = lane_ended | segment_done | lane_flush;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
      open_row <= '0;
      open_dropped <= 1'b0;
      lane_writing <= '0;
      lane_ended <= '0;
    end else if (any_new) begin
      open_valid <= 1'b1;
      open_row <= new_row;
      open_dropped <= new_dropped;
      lane_writing <= follows_new;
      lane_ended <= '0;
    end else begin
      open_valid <= open_valid && !complete;
      lane_writing <= (lane_writing & ~row_end & ~lane_flush) | joins;
      lane_ended <= ended_now;
    end
  end

  // Keep each buffer's header and hand the closed row to the reader. Every
  // lane starts flagged and only a segment that ends with a good CRC clears
  // its flag, so missing, flushed and bad segments need no extra step.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic opens_here;
    logic open_here;

    assign opens_here = any_new && !new_dropped && new_row[0] == 1'(buffer);
    assign open_here = open_valid && !open_dropped && open_row[0] == 1'(buffer);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        header_frame[buffer] <= '0;
        header_row[buffer] <= '0;
        header_flags[buffer] <= '0;
      end else if (opens_here) begin
        header_frame[buffer] <= frame_number;
        header_row[buffer] <= new_row[9:1];
        header_flags[buffer] <= '1;
      end else if (open_here) begin
        header_flags[buffer] <= header_flags[buffer] & ~segment_good;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        buffer_closed[buffer] <= 1'b0;
      end else if (closing && open_here) begin
        buffer_closed[buffer] <= 1'b1;
      end else if (read_start[buffer]) begin
        buffer_closed[buffer] <= 1'b0;
      end
    end

    assign row_header[buffer] = {PACKET_ROW, header_frame[buffer], 2'b00, header_row[buffer], 1'(buffer), 28'd0, header_flags[buffer]};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_dropped <= 1'b0;
    end else begin
      row_dropped <= any_new && new_dropped;
    end
  end

  assign lane_accepting = lane_writing & ~{LANES{open_dropped}};
  assign open_buffer = open_row[0];

endmodule
