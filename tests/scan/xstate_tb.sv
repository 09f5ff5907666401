`timescale 1ns / 1ps

module xstate_tb;

  localparam int CHAINS = 40;
  localparam int RST_CYCLES = 240;
  localparam int RING_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;          // past the 256-cycle tag sweeps
  localparam int HOLD_CYCLES = 18;

  // CLOCKS
  logic shift_mode = 1'b0;
  logic core_clock = 1'b0;
  logic ring_clock = 1'b0;
  logic tap_clock = 1'b0;
  logic shift_clock = 1'b0;

  always #0.357 core_clock = ~core_clock;
  initial #1.3 forever #5.0 ring_clock = ~ring_clock;
  initial #3.1 forever #20.0 tap_clock = ~tap_clock;
  always #5.0 shift_clock = ~shift_clock;

  wire clk = shift_mode ? shift_clock : core_clock;
  wire ring_clk = shift_mode ? shift_clock : ring_clock;
  wire tck = shift_mode ? shift_clock : tap_clock;

  // DUT
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic fab_rsp_ready = 1'b0;
  logic dram_req_ready = 1'b0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic tdo;
  logic [CHAINS-1:0] scan_out;
  logic fab_req_ready;
  logic fab_req_credit;
  logic fab_rsp_valid;
  logic dram_req_valid;
  logic dram_rsp_ready;
  logic dram_rsp_credit;

  mee_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out),
    .fab_req_valid(1'b0),
    .fab_req_write(1'b0),
    .fab_req_addr(27'd0),
    .fab_req_key_id(7'd0),
    .fab_req_id(8'd0),
    .fab_req_data(512'd0),
    .fab_req_ready(fab_req_ready),
    .fab_req_credit(fab_req_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_id(),
    .fab_rsp_status(),
    .fab_rsp_data(),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_credit(1'b0),
    .dram_req_valid(dram_req_valid),
    .dram_req_write(),
    .dram_req_addr(),
    .dram_req_id(),
    .dram_req_data(),
    .dram_req_meta(),
    .dram_req_ready(dram_req_ready),
    .dram_req_credit(1'b0),
    .dram_rsp_valid(1'b0),
    .dram_rsp_id(10'd0),
    .dram_rsp_data(512'd0),
    .dram_rsp_meta(64'd0),
    .dram_rsp_ready(dram_rsp_ready),
    .dram_rsp_credit(dram_rsp_credit));

  // CHECKS
  // Each domain's outputs are checked on its own clock from four cycles after its reset pin rises,
  // which covers its two synchroniser edges and the output flop. Each output is reported once.
  localparam int OUTPUTS = 9;
  localparam int RELEASE_CYCLES = 4;
  string names [OUTPUTS] = '{"fab_req_ready", "fab_req_credit", "fab_rsp_valid", "dram_req_valid",
                             "dram_rsp_ready", "dram_rsp_credit", "ring_out_valid", "tdo", "scan_out"};
  bit reported [OUTPUTS];
  int unknown = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  bit tap_checking = 0;
  bit check_scan_out = 0;

  function automatic void check(input int index, input logic [CHAINS-1:0] value);
    if (!$isunknown(value) || reported[index])
      return;
    reported[index] = 1;
    unknown++;
    $display("xstate_tb: UNKNOWN %s = %b at %0t", names[index], value, $realtime);
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      check(0, CHAINS'(fab_req_ready));
      check(1, CHAINS'(fab_req_credit));
      check(2, CHAINS'(fab_rsp_valid));
      check(3, CHAINS'(dram_req_valid));
      check(4, CHAINS'(dram_rsp_ready));
      check(5, CHAINS'(dram_rsp_credit));
    end
    if (check_scan_out)
      check(8, scan_out);
  end

  always @(negedge ring_clk)
    if (ring_checking)
      check(6, CHAINS'(ring_out_valid));

  always @(negedge tck)
    if (tap_checking)
      check(7, CHAINS'(tdo));

  // RUN
  int shifts = 0;
  bit scan_outputs_functional = 0;

  initial begin
    if ($value$plusargs("shifts=%d", shifts) && shifts <= 0) begin
      $error("xstate_tb: +shifts must be positive");
      $finish;
    end
    scan_outputs_functional = $test$plusargs("scan_out_functional");

    // RESETS AT THEIR MINIMUM LENGTHS
    // +skip_core_reset leaves rst_n high throughout, which the check must catch.
    if ($test$plusargs("skip_core_reset"))
      rst_n = 1'b1;
    fork
      begin
        repeat (RST_CYCLES) @(negedge core_clock);
        rst_n = 1'b1;
        repeat (RELEASE_CYCLES) @(negedge core_clock);
        core_checking = 1;
        check_scan_out = scan_outputs_functional;
        fab_rsp_ready = 1'b1;
        dram_req_ready = 1'b1;
      end
      begin
        repeat (RING_RST_CYCLES) @(negedge ring_clock);
        ring_rst_n = 1'b1;
        repeat (RELEASE_CYCLES) @(negedge ring_clock);
        ring_checking = 1;
      end
      begin
        repeat (TRST_CYCLES) @(negedge tap_clock);
        trst_n = 1'b1;
        repeat (RELEASE_CYCLES) @(negedge tap_clock);
        tap_checking = 1;
      end
    join

    // IDLE
    repeat (IDLE_CYCLES) @(negedge core_clock);
    core_checking = 0;
    ring_checking = 0;
    tap_checking = 0;
    check_scan_out = 0;
    $display("xstate_tb: %0d idle cycles checked after the resets", IDLE_CYCLES);

    // SCAN OUTPUTS IN TEST MODE
    // After the entry hold and one full flush of the chains, scan_out must be known.
    if (shifts > 0) begin
      @(negedge shift_clock);
      shift_mode = 1'b1;
      test_mode = 1'b1;
      repeat (HOLD_CYCLES) @(negedge shift_clock);
      scan_en = 1'b1;
      repeat (shifts) @(negedge shift_clock);
      check_scan_out = 1;
      repeat (8) @(negedge shift_clock);
      check_scan_out = 0;
      $display("xstate_tb: scan_out checked after %0d shifts", shifts);
    end

    if (unknown > 0)
      $error("xstate_tb: %0d control outputs unknown after reset", unknown);
    else
      $display("xstate_tb: PASS: no control output unknown after reset");
    $finish;
  end

endmodule
