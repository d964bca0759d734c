`timescale 1ns / 1ps

module reset_xcheck;

  localparam real CLK_HALF = 0.625;
  localparam real RING_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;       // core cycles after each release
  localparam real TIME_LIMIT = 20000.0;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;

  logic          ld_valid = 1'b0;
  logic          ld_ready;
  logic          ld_last = 1'b0;
  logic [255:0]  ld_data = '0;
  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [31:0]   cmd_data = '0;
  logic          res_valid;
  logic          res_ready = 1'b1;
  logic          res_last;
  logic [127:0]  res_data;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  bamberg_mxu dut (.*);

  // ARMING
  // Each domain is checked from the edge after the first one that samples its
  // reset low, and stays checked to the end.
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  int   core_checks = 0;
  int   ring_checks = 0;
  int   failures = 0;
  string phase = "both resets";

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_armed <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_armed <= 1'b1;
  end

  task automatic report(input string name, input logic [15:0] value);
    if (failures == 0) begin
      $display("reset_xcheck: %s unknown (%b) at %0.3f ns, %s", name, value, $realtime, phase);
    end
    failures++;
  endtask

  // CORE OUTPUTS
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(ld_ready)) report("ld_ready", 16'(ld_ready));
      if ($isunknown(cmd_ready)) report("cmd_ready", 16'(cmd_ready));
      if ($isunknown(res_valid)) report("res_valid", 16'(res_valid));
      if ($isunknown(res_last)) report("res_last", 16'(res_last));
    end
  end

  // RING OUTPUTS
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", 16'(ring_out_valid));
      else if (ring_out_valid && $isunknown(ring_out_data)) report("ring_out_data", ring_out_data);
    end
  end

  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic settle(input string name);
    repeat (RUN_CYCLES) @(negedge clk);
    if (failures != 0) begin
      $display("reset_xcheck: FAIL, %0d unknown samples", failures);
      $finish;
    end
    $display("reset_xcheck: %s clean", name);
  endtask

  // SEQUENCE
  // Both resets start low at time zero, so every register is still unknown
  // when the first edges arrive.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    settle(phase);

    phase = "core reset alone";
    core_reset();
    settle(phase);

    phase = "ring reset alone";
    ring_reset();
    settle(phase);

    if (!core_armed || !ring_armed) begin
      $display("reset_xcheck: FAIL, a reset never reached its domain");
      $finish;
    end
    $display("RESET XCHECK PASS core_checks=%0d ring_checks=%0d", core_checks, ring_checks);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("reset_xcheck: FAIL, time limit reached in %s", phase);
    $finish;
  end

endmodule
