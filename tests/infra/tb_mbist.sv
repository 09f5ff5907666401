// Memory BIST of the top and four slices on the macro models, clean and with injected faults.
`timescale 1ps/1ps
module tb_mbist;

  localparam int CLK_PERIOD = 714;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic bist_start = 1'b0;
  logic bist_busy;
  logic bist_done;
  logic [33:0] bist_result;
  logic top_bist_en;
  logic top_bist_we;
  logic [7:0] top_bist_addr;
  logic top_bist_data;
  logic top_bist_clear;
  logic [9:0] top_bist_fail;
  logic slice_mbist_start;
  logic [3:0] slice_mbist_busy;
  logic [23:0] slice_mbist_fail;

  mee_mbist_ctrl u_ctrl (.*);

  // TOP MACROS
  logic key_ce = 1'b0;
  logic key_we = 1'b0;
  logic [6:0] key_addr = '0;
  logic [63:0] key_wdata = '0;
  logic [63:0] key_rdata;

  for (genvar m = 0; m < 8; m++) begin : g_node
    mee_sram_256x128 u_node (
      .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
      .bist_en(top_bist_en), .bist_we(top_bist_we), .bist_addr(top_bist_addr),
      .bist_data(top_bist_data), .bist_clear(top_bist_clear), .bist_fail(top_bist_fail[m]));
  end

  mee_sram_128x64 #(.GATE_READ(1)) u_key0 (
    .clk, .rst_n, .test_mode, .ce(key_ce), .we(key_we), .addr(key_addr), .wdata(key_wdata), .rdata(key_rdata),
    .bist_en(top_bist_en), .bist_we(top_bist_we), .bist_addr(top_bist_addr),
    .bist_data(top_bist_data), .bist_clear(top_bist_clear), .bist_fail(top_bist_fail[8]));
  mee_sram_128x64 #(.GATE_READ(1)) u_key1 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en(top_bist_en), .bist_we(top_bist_we), .bist_addr(top_bist_addr),
    .bist_data(top_bist_data), .bist_clear(top_bist_clear), .bist_fail(top_bist_fail[9]));

  // SLICES
  for (genvar s = 0; s < 4; s++) begin : g_slice
    tb_mbist_slice u_slice (
      .clk, .rst_n, .test_mode,
      .mbist_start(slice_mbist_start),
      .mbist_busy(slice_mbist_busy[s]),
      .mbist_fail(slice_mbist_fail[6*s +: 6]));
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic run_bist(input logic [33:0] expected, input string label);
    int cycles;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    check(bist_busy, $sformatf("%s: not busy", label));
    cycles = 0;
    while (bist_busy && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    check(!bist_busy && bist_done, $sformatf("%s: not done after %0d cycles", label, cycles));
    check(bist_result == expected, $sformatf("%s: result %h, expected %h", label, bist_result, expected));
    $display("%s: %0d cycles, result %h", label, cycles, bist_result);
  endtask

  // Marches an address fault into the key table: address 5 also writes address 69.
  logic alias_fault = 1'b0;

  always @(posedge clk) begin
    if (alias_fault && u_key1.u_macro.ce_in && u_key1.u_macro.we_in && u_key1.u_macro.addr_in == 7'd5) begin
      u_key1.u_macro.mem[69] <= u_key1.u_macro.wd_in;
    end
  end

  initial begin
    logic [33:0] expected_fault;
    logic [33:0] fault_pattern;

    if ($test$plusargs("wrong_expectation")) begin
      fault_pattern = '0;
    end else begin
      fault_pattern = 34'h1 << 25;
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    run_bist('0, "clean run");

    // stuck-at-0 on read bit 5 of slice 2, bitmap macro 1 (result bit 10 + 12 + 3)
    force g_slice[2].u_slice.u_bitmap1.u_macro.rd_out[5] = 1'b0;
    run_bist(fault_pattern, "stuck-at in slice 2 bitmap 1");
    release g_slice[2].u_slice.u_bitmap1.u_macro.rd_out[5];

    // stuck-at-1 on bit 255 of line buffer 1 of slice 0 (result bit 10 + 1)
    force g_slice[0].u_slice.u_line1.u_macro.rd_out[255] = 1'b1;
    run_bist(34'h1 << 11, "stuck-at in slice 0 line buffer 1");
    release g_slice[0].u_slice.u_line1.u_macro.rd_out[255];

    // node cache macro 6 and an address alias in key table 1
    force g_node[6].u_node.u_macro.rd_out[100] = 1'b1;
    alias_fault = 1'b1;
    expected_fault = (34'h1 << 6) | (34'h1 << 9);
    run_bist(expected_fault, "node cache 6 and key table 1");
    release g_node[6].u_node.u_macro.rd_out[100];
    alias_fault = 1'b0;

    run_bist('0, "clean run after faults");

    // functional port after BIST, and the read gate in test mode
    @(negedge clk);
    key_ce = 1'b1;
    key_we = 1'b1;
    key_addr = 7'd3;
    key_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    key_we = 1'b0;
    @(negedge clk);
    key_ce = 1'b0;
    check(key_rdata == 64'h0123_4567_89AB_CDEF, $sformatf("functional read %h", key_rdata));
    test_mode = 1'b1;
    #1;
    check(key_rdata == '0, "key table read data not gated in test mode");
    test_mode = 1'b0;

    $display("mbist: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_mbist");
    end
    $display("PASS tb_mbist");
    $finish;
  end

endmodule
