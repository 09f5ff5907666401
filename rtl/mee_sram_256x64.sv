// Wrapper of the 256x64 SRAM macro with its memory BIST access.
module mee_sram_256x64 #(parameter bit GATE_READ = 0) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic bist_en,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_clear,
  output logic bist_fail);

  localparam int WIDTH = 64;
  localparam int CHUNKS = 4;              // 16-bit groups of the compare

  logic bist_hit;
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  logic check_valid;
  logic check_expect;
  logic [CHUNKS*16-1:0] mismatch;
  logic [CHUNKS-1:0] chunk_mismatch;
  logic [CHUNKS-1:0] chunk_mismatch_q;

  // BIST MUX
  assign bist_hit = bist_en;
  assign macro_ce = bist_en ? bist_hit : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {WIDTH{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata));

  // READ DATA
  // The gate keeps stored keys and pads off the scan path while test_mode is 1.
  assign rdata = (GATE_READ && test_mode) ? '0 : macro_rdata;

  // BIST COMPARE
  // The compare is split over two cycles so that the macro's access time and a wide OR tree
  // never fall into one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      check_valid <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check_valid <= bist_hit && !bist_we;
      check_expect <= bist_data;
    end
  end

  always_comb begin
    mismatch = '0;
    mismatch[WIDTH-1:0] = macro_rdata ^ {WIDTH{check_expect}};
    for (int i = 0; i < CHUNKS; i++) begin
      chunk_mismatch[i] = check_valid && (|mismatch[16*i +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      chunk_mismatch_q <= '0;
      bist_fail <= 1'b0;
    end else begin
      chunk_mismatch_q <= chunk_mismatch;
      if (|chunk_mismatch_q) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
