// graupel-seq shared definitions

package graupel_pkg;

  // sizing
  parameter int WB_DEPTH = 16;
  parameter int LANES = 4;
  parameter int ROW_WORDS_PER_LANE = 50;

  // burst header types
  parameter logic [1:0] BURST_ROW = 2'b00;
  parameter logic [1:0] BURST_EVENTS = 2'b01;
  parameter logic [1:0] BURST_REQUEST = 2'b10;
  parameter logic [1:0] BURST_PAUSE_ACK = 2'b11;

  // grant codes
  parameter logic [2:0] GRANT_IDLE = 3'b000;
  parameter logic [2:0] GRANT_ROW = 3'b001;
  parameter logic [2:0] GRANT_PAUSE = 3'b010;
  parameter logic [2:0] GRANT_EVENTS = 3'b100;

  // bank and output entries
  parameter logic [9:0] TIME_HIGH_ROW = 10'd1023;
  parameter logic [31:0] PAD_ENTRY = 32'hFFFC_0000;

  // output packet types
  parameter logic [3:0] PACKET_ROW = 4'b0001;
  parameter logic [3:0] PACKET_EVENTS = 4'b0010;
  parameter logic [3:0] PACKET_TRAILER = 4'b0011;

  // merge stream kinds
  parameter logic [1:0] MERGE_HEADER = 2'd0;
  parameter logic [1:0] MERGE_ENTRY = 2'd1;
  parameter logic [1:0] MERGE_TRAILER = 2'd2;

  // configuration reset values
  parameter logic [10:0] ROW_TIME_RESET = 11'd1591;
  parameter logic [7:0] WINDOW_US_RESET = 8'd10;
  parameter logic [3:0] CLOSE_US_RESET = 4'd3;
  parameter logic [3:0] LANE_ENABLE_RESET = 4'b1111;

endpackage
