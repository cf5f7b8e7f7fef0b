// Row packet reader

module row_reader (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       row_ready,
  input  logic [1:0][63:0] row_header,
  input  logic [1:0][63:0] sram_read_data,
  output logic [1:0]       read_start,
  output logic [1:0]       buffer_reading,
  output logic [1:0]       sram_read,
  output logic [7:0]       read_address,
  output logic             row_packet_valid,
  input  logic             row_packet_ready,
  output logic [63:0]      row_packet_data,
  output logic             row_packet_last
);

  localparam int FIFO_DEPTH = 3;
  localparam logic [7:0] LAST_ADDRESS = 8'd199;

  // read sequence
  logic reading;
  logic read_buffer;
  logic header_due;

  // words in flight: issued, then read data, then captured
  logic issued_valid;
  logic issued_header;
  logic issued_buffer;
  logic issued_last;
  logic captured_valid;
  logic captured_header;
  logic captured_buffer;
  logic captured_last;
  logic [1:0][63:0] captured_data;

  // output FIFO, storage without reset
  logic [FIFO_DEPTH-1:0][64:0] entries;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] fifo_count;

  // Issue a slot only when the FIFO has room for it and for every word still
  // in flight, so a stall on the packer side never loses read data.
  logic       pop;
  logic [1:0] occupancy;
  logic       issue;
  logic       issue_data;
  logic       issue_last;

  assign pop = row_packet_valid && row_packet_ready;
  assign occupancy = fifo_count + 2'(issued_valid) + 2'(captured_valid);
  assign issue = reading && (occupancy != 2'(FIFO_DEPTH) || pop);
  assign issue_data = issue && !header_due;
  assign issue_last = issue_data && read_address == LAST_ADDRESS;

  // start on a closed row whose words are all written
  logic start;
  logic start_buffer;

  assign start = !reading && |row_ready;
  assign start_buffer = row_ready[1];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      read_start[buffer] = start && start_buffer == 1'(buffer);
      buffer_reading[buffer] = reading && read_buffer == 1'(buffer);
      sram_read[buffer] = issue_data && read_buffer == 1'(buffer);
    end
  end

  // send the header, then words 0 to 199
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_buffer <= 1'b0;
      header_due <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_buffer <= start_buffer;
      header_due <= 1'b1;
    end else if (issue) begin
      reading <= !issue_last;
      header_due <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
    end else if (issue_last) begin
      read_address <= '0;
    end else if (issue_data) begin
      read_address <= read_address + 8'd1;
    end
  end

  // track each slot to the capture register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      issued_header <= 1'b0;
      issued_buffer <= 1'b0;
      issued_last <= 1'b0;
      captured_valid <= 1'b0;
      captured_header <= 1'b0;
      captured_buffer <= 1'b0;
      captured_last <= 1'b0;
    end else begin
      issued_valid <= issue;
      issued_header <= header_due;
      issued_buffer <= read_buffer;
      issued_last <= issue_last;
      captured_valid <= issued_valid;
      captured_header <= issued_header;
      captured_buffer <= issued_buffer;
      captured_last <= issued_last;
    end
  end

  // Capture each buffer's read data every cycle with no logic in front. The
  // buffer holds its output until the next access.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured_data <= '0;
    end else begin
      captured_data <= sram_read_data;
    end
  end

  // write the header or the captured word into the FIFO
  logic [63:0] fifo_word;

  assign fifo_word = captured_header ? row_header[captured_buffer] : captured_data[captured_buffer];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (captured_valid && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {captured_last, fifo_word};
    end

    assign entries[entry] = entry_word;
  end

  // advance the pointers modulo the depth
  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (captured_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      fifo_count <= fifo_count + 2'(captured_valid) - 2'(pop);
    end
  end

  assign row_packet_valid = fifo_count != '0;

  always_comb begin
    case (read_pointer)
      2'd1: {row_packet_last, row_packet_data} = entries[1];
      2'd2: {row_packet_last, row_packet_data} = entries[2];
      default: {row_packet_last, row_packet_data} = entries[0];
    endcase
  end

endmodule
