// Core reset: synchronised release, and the reset holds and scan enable gate on entering test mode.
`timescale 1ps/1ps
module tb_reset_ctrl;

  localparam int CLK_PERIOD = 10000;
  localparam int RING_PERIOD = 37000;       // slower than clk, so the ring hold ends last

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;
  logic core_scan_en;
  logic ring_clk = 1'b0;
  logic ring_hold;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // RING HOLD MONITOR
  int ring_hold_edges = 0;
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_hold) begin
      ring_hold_edges++;
    end
  end

  mee_reset_ctrl dut (.*);

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  initial begin
    int low_cycles;

    repeat (4) @(posedge clk);
    check(!core_rst_n, "core reset released with the pin low");

    // release on the second edge after the pin, assertion at once
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(!core_rst_n, "released after one edge");
    @(posedge clk);
    #1;
    check(core_rst_n, "not released after two edges");
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    #1;
    check(!core_rst_n, "assertion waited for a clock edge");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // test mode entry with scan_en already high: reset held, no shift for 16 cycles or more
    // The ring hold counter starts in any state and needs three ring edges with test_mode low.
    repeat (3) @(posedge ring_clk);
    check(!ring_hold, "ring domain held outside test mode");
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    ring_hold_edges = 0;
    ring_edges = 0;
    #1;
    check(!core_rst_n && !core_scan_en, "test mode entry not held at once");
    check(ring_hold, "ring domain not held at once");
    low_cycles = 0;
    while (!core_rst_n && low_cycles < 100) begin
      @(posedge clk);
      #1;
      check(core_rst_n || !core_scan_en, "scan enable during the hold");
      low_cycles++;
    end
    check(low_cycles >= 16 && low_cycles <= 20, $sformatf("hold of %0d cycles", low_cycles));

    // the slower ring domain is held for three of its edges, and shifting waits for a fourth
    low_cycles = 0;
    while (!core_scan_en && low_cycles < 100) begin
      @(posedge clk);
      #1;
      check(!core_scan_en || ring_edges >= 4, $sformatf("scan enable after %0d ring edges", ring_edges));
      low_cycles++;
    end
    check(core_scan_en, "scan enable not passed after the holds");
    check(ring_hold_edges == 3, $sformatf("ring hold of %0d edges", ring_hold_edges));

    // in test mode the pin drives the core reset directly, and it does not restart the hold
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && core_scan_en, "pin not passed in test mode");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    #1;
    check(core_rst_n && core_scan_en, "pin release in test mode");
    scan_en = 1'b0;
    #1;
    check(!core_scan_en, "scan enable not following the pin");

    // leaving test mode returns to the synchronised reset and blocks scan enable
    @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b1;
    #1;
    check(!core_scan_en, "scan enable after leaving test mode");
    scan_en = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(core_rst_n, "core reset after leaving test mode");

    // a second entry holds again
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    test_mode = 1'b1;
    ring_hold_edges = 0;
    #1;
    check(!core_rst_n && ring_hold, "second entry not held");
    repeat (19) @(posedge clk);
    #1;
    check(core_rst_n, "second hold too long");
    repeat (4) @(posedge ring_clk);
    #1;
    check(!ring_hold && ring_hold_edges == 3, $sformatf("second ring hold of %0d edges", ring_hold_edges));

    $display("reset_ctrl: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_reset_ctrl");
    end
    $display("PASS tb_reset_ctrl");
    $finish;
  end

endmodule
