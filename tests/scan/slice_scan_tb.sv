`timescale 1ns / 1ps

module slice_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;       // 100 MHz shift
  localparam int HOLD_CYCLES = 18;           // test_mode entry hold at the top

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // Functional inputs stay unconnected, because a shift takes only SI.
  mee_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));

  int shifts;
  int seed = 1;
  string stream_path;
  int stream;

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("stream=%s", stream_path)) begin
      $error("slice_scan_tb: +shifts and +stream are required");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stream = $fopen(stream_path, "w");
    if (stream == 0) begin
      $error("slice_scan_tb: can't write %s", stream_path);
      $finish;
    end

    // TEST MODE ENTRY
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // SHIFT
    // The first line holds the captured state of each chain's last flop, so scan_en rises in the
    // same falling edge.
    $fwrite(stream, "level mee_slice chains %0d\n", CHAINS);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      scan_en = 1'b1;
      scan_in = CHAINS'($urandom);
      $fwrite(stream, "%b %b\n", scan_in, scan_out);
    end
    $fwrite(stream, "end %0d\n", shifts);
    $fclose(stream);
    $display("slice_scan_tb: %0d shift cycles written to %s", shifts, stream_path);
    $finish;
  end

endmodule
