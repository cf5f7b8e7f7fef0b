// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 40.0;
  localparam int MARKER_BITS = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'b1110_0101_1011_0001;
  localparam int PATTERN_BITS = MARKER_BITS + 64;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  // Every clock pin runs the shift clock in phase, and the reset pins are
  // held inactive once the flops are cleared.
  graupel_seq dut (
    .core_clk       (clock),
    .core_rst_n     (reset_n),
    .lane0_clk      (clock),
    .lane0_rst_n    (reset_n),
    .lane0_data     (8'h00),
    .lane0_frame    (1'b0),
    .lane0_grant    (),
    .lane1_clk      (clock),
    .lane1_rst_n    (reset_n),
    .lane1_data     (8'h00),
    .lane1_frame    (1'b0),
    .lane1_grant    (),
    .lane2_clk      (clock),
    .lane2_rst_n    (reset_n),
    .lane2_data     (8'h00),
    .lane2_frame    (1'b0),
    .lane2_grant    (),
    .lane3_clk      (clock),
    .lane3_rst_n    (reset_n),
    .lane3_data     (8'h00),
    .lane3_frame    (1'b0),
    .lane3_grant    (),
    .out_data       (),
    .out_valid      (),
    .out_last       (),
    .out_ready      (1'b0),
    .tg_frame_start (1'b0),
    .tg_us_tick     (1'b0),
    .ring_clk       (clock),
    .ring_rst_n     (reset_n),
    .ring_in        (1'b0),
    .ring_shift     (1'b0),
    .ring_update    (1'b0),
    .ring_out       (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // marker first, then 0011 repeated, then zeros
  function automatic logic pattern_bit(int index);
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS-1-index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  initial begin
    longest = 0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1, "missing chain length");
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits", CHAINS, longest, PATTERN_BITS);

    // clear the flops, then release the resets between edges
    #(PERIOD * 2.25);
    reset_n = 1'b1;
    @(posedge clock);

    // Drive each bit after the falling edge and sample a quarter period after
    // the rising edge, so a chain of n flops returns bit k in cycle k + n.
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(index)) begin
            if (mismatches[chain] < 4) begin
              $display("scan: chain %0d bit %0d: expected %b, read %b", chain, index, pattern_bit(index),
                       scan_out[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(cycle);
      end
      @(posedge clock);
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, longest + PATTERN_BITS);
      end
    end

    // one line per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
