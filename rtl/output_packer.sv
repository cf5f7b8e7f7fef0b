// Output stream packer

module output_packer
  import graupel_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        row_packet_valid,
  output logic        row_packet_ready,
  input  logic [63:0] row_packet_data,
  input  logic        row_packet_last,
  input  logic        merge_valid,
  output logic        merge_ready,
  input  logic [1:0]  merge_kind,
  input  logic [63:0] merge_data,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready
);

  // packet in progress
  logic sending_row;
  logic sending_events;

  // word being assembled, or a whole word on its way out
  logic [63:0] word_data;
  logic        word_full;
  logic        word_half;
  logic        word_last;

  // skid register behind the output register
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;

  // Accept input only while the skid register is empty or the assembly
  // register is free, so out_ready never reaches either source.
  logic at_boundary;
  logic word_free;

  assign at_boundary = !sending_row && !sending_events;
  assign word_free = !skid_valid || (!word_full && !word_half);
  assign row_packet_ready = word_free && (sending_row || at_boundary);
  assign merge_ready = word_free && (sending_events || (at_boundary && !row_packet_valid));

  logic row_fire;
  logic merge_fire;
  logic entry_fire;
  logic trailer_fire;

  assign row_fire = row_packet_valid && row_packet_ready;
  assign merge_fire = merge_valid && merge_ready;
  assign entry_fire = merge_fire && merge_kind == MERGE_ENTRY;
  assign trailer_fire = merge_fire && merge_kind == MERGE_TRAILER;

  // A trailer that meets a lone entry sends the entry with the pad entry
  // first and takes its place in the assembly register.
  logic        stream_valid;
  logic [63:0] stream_data;

  assign stream_valid = (word_full && !skid_valid) || (trailer_fire && word_half);
  assign stream_data = word_half ? {PAD_ENTRY, word_data[31:0]} : word_data;

  // follow the packet boundaries
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sending_row <= 1'b0;
      sending_events <= 1'b0;
    end else begin
      if (row_fire) begin
        sending_row <= !row_packet_last;
      end
      if (merge_fire) begin
        sending_events <= !trailer_fire;
      end
    end
  end

  // assemble words, two entries to a word with the earlier in bits 31:0
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_data <= '0;
      word_full <= 1'b0;
      word_half <= 1'b0;
      word_last <= 1'b0;
    end else if (row_fire) begin
      word_data <= row_packet_data;
      word_full <= 1'b1;
      word_half <= 1'b0;
      word_last <= row_packet_last;
    end else if (entry_fire && word_half) begin
      word_data[63:32] <= merge_data[31:0];
      word_full <= 1'b1;
      word_half <= 1'b0;
    end else if (entry_fire) begin
      word_data[31:0] <= merge_data[31:0];
      word_full <= 1'b0;
      word_half <= 1'b1;
      word_last <= 1'b0;
    end else if (merge_fire) begin
      word_data <= merge_data;
      word_full <= 1'b1;
      word_half <= 1'b0;
      word_last <= trailer_fire;
    end else if (stream_valid) begin
      word_full <= 1'b0;
    end
  end

  // Drive the ports from the output register. A word that arrives while the
  // port is stalled waits in the skid register.
  logic out_free;

  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
      out_last <= 1'b0;
      out_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
      out_valid <= 1'b1;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= stream_valid;
      if (stream_valid) begin
        out_data <= stream_data;
        out_last <= word_last;
      end
    end else if (stream_valid) begin
      skid_data <= stream_data;
      skid_last <= word_last;
      skid_valid <= 1'b1;
    end
  end

endmodule
