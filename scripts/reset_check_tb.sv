// Control outputs after reset

`timescale 1ns/1ps

module reset_check_tb;

  localparam realtime CORE_PERIOD = 7.2727;
  localparam realtime LANE_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam int SETTLE_CYCLES = 20;
  localparam int RUN_CYCLES = 300;

  logic core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_rst_n = '1;
  logic ring_rst_n = 1'b1;

  logic [3:0] lane_grant [4];
  logic out_valid;
  logic out_last;
  logic ring_out;

  string domain_names [6] = '{"core", "lane0", "lane1", "lane2", "lane3", "ring"};
  string skipped;
  int unknown_cycles;
  int checked_cycles;

  // Every input but the clocks and resets is held quiet.
  graupel_seq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (8'h00),
    .lane0_frame    (1'b0),
    .lane0_grant    (lane_grant[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (8'h00),
    .lane1_frame    (1'b0),
    .lane1_grant    (lane_grant[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (8'h00),
    .lane2_frame    (1'b0),
    .lane2_grant    (lane_grant[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (8'h00),
    .lane3_frame    (1'b0),
    .lane3_grant    (lane_grant[3]),
    .out_data       (),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (1'b1),
    .tg_frame_start (1'b0),
    .tg_us_tick     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (1'b0),
    .ring_shift     (1'b0),
    .ring_update    (1'b0),
    .ring_out       (ring_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       ()
  );

  // clocks at their functional periods, lanes out of phase with each other
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.3 * lane);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_last)) names = {names, " out_last"};
    if ($isunknown(ring_out)) names = {names, " ring_out"};
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(lane_grant[lane])) names = {names, $sformatf(" lane%0d_grant", lane)};
    end
    return names;
  endfunction

  // Run after a release: let the synchronizers settle, then read every
  // control output in every core cycle.
  task automatic run_and_check(string phase);
    string names;
    int misses;
    misses = 0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      checked_cycles++;
      names = unknown_outputs();
      if (names != "") begin
        if (misses < 3) begin
          $display("reset: %s, cycle %0d: unknown%s", phase, cycle, names);
        end
        misses++;
      end
    end
    unknown_cycles += misses;
    $display("reset: %s, %0d cycles read, %0d with an unknown control output", phase, RUN_CYCLES, misses);
  endtask

  task automatic pulse(string domain);
    $display("reset: %s reset alone", domain);
    case (domain)
      "core": core_rst_n = 1'b0;
      "ring": ring_rst_n = 1'b0;
      default: lane_rst_n[domain.substr(4, 4).atoi()] = 1'b0;
    endcase
    #(2 * RING_PERIOD + 3.1);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end

    // power-up: every reset from time zero, except one left off on request
    $display("reset: every domain from power-up%s", skipped == "" ? "" : {", ", skipped, " reset left off"});
    core_rst_n = (skipped == "core");
    ring_rst_n = (skipped == "ring");
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = (skipped == $sformatf("lane%0d", lane));
    end
    #(2 * RING_PERIOD + 3.1);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    ring_rst_n = 1'b1;
    run_and_check("power-up");

    // then each reset alone
    foreach (domain_names[index]) begin
      pulse(domain_names[index]);
      run_and_check({domain_names[index], " reset"});
    end

    if (unknown_cycles == 0 && checked_cycles > 0) begin
      $display("RESET PASS %0d cycles read", checked_cycles);
    end else begin
      $display("RESET FAIL %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $error("unknown control output after reset");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("RESET FAIL watchdog");
    $fatal(1, "reset check ran too long");
  end

endmodule
