// Slice stand-in for the BIST test: the slice engine, its six macros and the registered pins.
module tb_mbist_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mbist_start,
  output logic mbist_busy,
  output logic [5:0] mbist_fail);

  logic start_q;
  logic busy;
  logic [5:0] fail;
  logic bist_en;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic [5:0] bist_fail;

  // pin registers, as in the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_fail <= '0;
    end else begin
      start_q <= mbist_start;
      mbist_busy <= busy;
      mbist_fail <= fail;
    end
  end

  mee_mbist u_mbist (
    .clk, .rst_n,
    .mbist_start(start_q),
    .mbist_busy(busy),
    .mbist_fail(fail),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear,
    .bist_fail);

  mee_sram_64x256 #(.GATE_READ(1)) u_line0 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear, .bist_fail(bist_fail[0]));
  mee_sram_64x256 #(.GATE_READ(1)) u_line1 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear, .bist_fail(bist_fail[1]));
  mee_sram_256x64 u_bitmap0 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear, .bist_fail(bist_fail[2]));
  mee_sram_256x64 u_bitmap1 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear, .bist_fail(bist_fail[3]));
  mee_sram_256x34 u_tag0 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear, .bist_fail(bist_fail[4]));
  mee_sram_256x34 u_tag1 (
    .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_en, .bist_we, .bist_addr, .bist_data, .bist_clear, .bist_fail(bist_fail[5]));

endmodule
