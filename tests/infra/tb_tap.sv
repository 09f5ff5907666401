// TAP controller: IDCODE, BYPASS, BIST start and status through the registers, and resets.
`timescale 1ps/1ps
module tb_tap;

  localparam int TCK_PERIOD = 40000;
  localparam int CLK_PERIOD = 714;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #(TCK_PERIOD / 2) tck = ~tck;
  always #(CLK_PERIOD / 2) clk = ~clk;

  logic tap_bist_start;
  logic acc_valid = 1'b0;
  logic acc_write = 1'b0;
  logic [15:0] acc_addr = '0;
  logic [31:0] acc_wdata = '0;
  logic acc_done;
  logic [31:0] acc_rdata;
  logic cfg_enable;
  logic [63:0] cfg_hash_key;
  logic [127:0] cfg_tree_key;
  logic [31:0] cfg_boot_nonce;
  logic key_wr_valid;
  logic [6:0] key_wr_id;
  logic [127:0] key_wr_key;
  logic wipe;
  logic bist_start;
  logic bist_busy = 1'b0;
  logic bist_done = 1'b0;
  logic [33:0] bist_result = '0;
  logic bist_refused;

  mee_tap u_tap (
    .tck, .trst_n, .test_mode(1'b0), .tms, .tdi, .tdo,
    .clk, .rst_n,
    .tap_bist_start, .bist_busy, .bist_done, .bist_result, .bist_refused);

  mee_regs u_regs (
    .clk, .rst_n,
    .acc_valid, .acc_write, .acc_addr, .acc_wdata, .acc_done, .acc_rdata,
    .tap_bist_start,
    .cfg_enable, .cfg_hash_key, .cfg_tree_key, .cfg_boot_nonce,
    .key_wr_valid, .key_wr_id, .key_wr_key, .key_busy(1'b0),
    .wipe, .wipe_busy(1'b0),
    .bist_start, .bist_busy, .bist_done, .bist_result, .bist_refused,
    .err_line_mac('0), .err_node_mac('0), .err_stale_rsp(1'b0));

  int errors = 0;
  logic started = 1'b0;                     // monitors ignore the edges before the first reset
  logic [31:0] idcode_expected = 32'h1BE3_3001;
  int release_cycles = 2;                   // tck cycles with tms at 1 after trst_n rises

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // BIST CONTROLLER MODEL
  int bist_runs = 0;

  initial begin
    forever begin
      @(posedge clk iff (started && bist_start));
      bist_runs++;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_result <= '0;
      repeat (400) @(posedge clk);
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
      bist_result <= 34'h1_0000_0004;
    end
  end

  // JTAG MASTER
  // TMS and TDI change on the falling edge, TDO is read just before the rising edge.
  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
  endtask

  task automatic go_idle_from_reset();
    repeat (6) clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
  endtask

  // From Run-Test/Idle, shift width bits through IR or DR and return to Run-Test/Idle.
  task automatic scan(input bit instruction, input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    clock_tms(1'b1);
    if (instruction) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    data_out = '0;
    for (int i = 0; i < width; i++) begin
      @(negedge tck);
      data_out[i] = tdo;
      tdi = data_in[i];
      tms = (i == width - 1);
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 4, {60'b0, code}, captured);
    check(captured[3:0] == 4'b0001, $sformatf("IR capture %b", captured[3:0]));
  endtask

  task automatic read_status(output logic [37:0] status);
    logic [63:0] captured;
    load_instruction(4'b1001);
    scan(1'b0, 38, '0, captured);
    status = captured[37:0];
  endtask

  task automatic start_bist();
    logic [63:0] captured;
    load_instruction(4'b1000);
    scan(1'b0, 1, 64'h1, captured);
  endtask

  task automatic expect_idcode(input string label);
    logic [63:0] captured;
    scan(1'b0, 32, '0, captured);
    check(captured[31:0] == idcode_expected, $sformatf("%s: IDCODE %h", label, captured[31:0]));
  endtask

  // CLK-SIDE REGISTER WRITES
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = addr;
    acc_wdata = data;
    @(negedge clk);
    acc_valid = 1'b0;
    acc_write = 1'b0;
  endtask

  int starts = 0;

  always @(posedge clk) begin
    if (started && tap_bist_start) begin
      starts++;
    end
  end

  initial begin
    logic [63:0] captured;
    logic [37:0] status;
    int earlier;

    if ($test$plusargs("wrong_idcode")) begin
      idcode_expected = 32'h1BE3_3003;
    end
    if ($test$plusargs("short_release")) begin
      release_cycles = 1;
    end

    #(3 * TCK_PERIOD);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    started = 1'b1;

    // IDCODE is the instruction after reset
    go_idle_from_reset();
    expect_idcode("after trst_n");

    // BYPASS delays TDI by one bit and captures 0
    load_instruction(4'b1111);
    scan(1'b0, 9, 64'h0B5, captured);
    check(captured[8:0] == {8'hB5, 1'b0}, $sformatf("BYPASS %h", captured[8:0]));
    load_instruction(4'b0110);
    scan(1'b0, 9, 64'h1A3, captured);
    check(captured[8:0] == {8'hA3, 1'b0}, $sformatf("unused code as BYPASS %h", captured[8:0]));

    // TMS reset brings IDCODE back
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
    expect_idcode("after five TMS ones");

    // BIST started from the TAP, then its status
    start_bist();
    repeat (10) @(posedge tck);
    check(starts == 1 && bist_runs == 1, $sformatf("%0d starts, %0d runs", starts, bist_runs));
    read_status(status);
    check(status[35] && !status[37], $sformatf("status while running %h", status));
    repeat (20) @(posedge tck);
    read_status(status);
    check(status == {1'b0, 1'b1, 1'b1, 1'b0, 34'h1_0000_0004}, $sformatf("status after the run %h", status));

    // refused while enabled
    for (int a = 4; a <= 12; a++) begin
      reg_write(a[15:0], 32'h1);
    end
    reg_write(16'h0001, 32'h1);
    check(cfg_enable, "enable");
    start_bist();
    repeat (10) @(posedge tck);
    check(bist_runs == 1, "BIST ran while enabled");
    read_status(status);
    check(status[37], $sformatf("refusal not reported %h", status));

    // trst_n alone leaves the clk domain running
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    check(cfg_enable, "trst_n disturbed the registers");
    repeat (2) @(posedge tck);
    go_idle_from_reset();
    expect_idcode("first access after trst_n");
    read_status(status);
    check(status[37], "status lost by trst_n");

    // trst_n at every tck cycle of a start request: at most one start, TAP usable after
    reg_write(16'h0001, 32'h0);
    for (int offset = 0; offset < 8; offset++) begin
      earlier = starts;
      load_instruction(4'b1000);
      scan(1'b0, 1, 64'h1, captured);
      repeat (offset) @(posedge tck);
      #1;
      trst_n = 1'b0;
      repeat (2) @(posedge tck);
      trst_n = 1'b1;
      repeat (30) @(posedge tck);
      check(starts - earlier <= 1, $sformatf("offset %0d: %0d starts", offset, starts - earlier));
      go_idle_from_reset();
      expect_idcode($sformatf("after trst_n at offset %0d", offset));
    end

    // first scan after trst_n: tms held at 1 for the two release cycles, then Run-Test/Idle
    for (int length = 4; length <= 6; length++) begin
      @(negedge tck);
      trst_n = 1'b0;
      tms = 1'b1;
      repeat (length) @(negedge tck);
      trst_n = 1'b1;
      repeat (release_cycles - 1) clock_tms(1'b1);
      clock_tms(1'b0);
      expect_idcode($sformatf("first scan after a %0d-cycle trst_n", length));
      load_instruction(4'b1111);
      scan(1'b0, 9, 64'h0C6, captured);
      check(captured[8:0] == {8'hC6, 1'b0}, $sformatf("BYPASS after a %0d-cycle trst_n %h", length, captured[8:0]));
    end

    // rst_n alone (at least four tck periods): the TAP keeps working and sees the reset status
    rst_n = 1'b0;
    #(4 * TCK_PERIOD + 4 * CLK_PERIOD);
    rst_n = 1'b1;
    bist_done = 1'b0;
    bist_result = '0;
    repeat (10) @(posedge tck);
    read_status(status);
    check(status == '0, $sformatf("status after rst_n %h", status));
    earlier = bist_runs;
    start_bist();
    repeat (10) @(posedge tck);
    check(bist_runs == earlier + 1, "start after rst_n");

    $display("tap: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_tap");
    end
    $display("PASS tb_tap");
    $finish;
  end

endmodule
