// Counter-node cache storage: two banks of four 256x128 macros, one 512-bit node row per bank access.
module mee_node_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             wipe,
  output logic             sweep_busy,

  input  logic [1:0]       bank_ce,
  input  logic [1:0]       bank_we,
  input  logic [1:0]       bank_top,            // the write goes to the top macro alone
  input  logic [1:0][7:0]  bank_row,
  input  logic [1:0][511:0] bank_wdata,
  output logic [1:0][511:0] bank_rdata,

  input  logic [7:0]       bist_en,
  input  logic [7:0]       bist_we,
  input  logic [7:0][7:0]  bist_addr,
  input  logic [7:0]       bist_data,
  input  logic [7:0]       bist_clear,
  output logic [7:0]       bist_fail
);

  logic       sweeping;
  logic [7:0] sweep_row;

  logic [1:0][3:0]  macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_row;
  logic [1:0][511:0] macro_wdata;

  // TAG SWEEP
  // Every row is written after a reset or wipe with its tag, state and child count cleared. Its
  // counters are left as the write port carries them, because no one reads those of an invalid row.
  always_ff @(posedge clk) begin
    if (!rst_n || wipe) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweeping;

  // PORT MUX
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 4; m++) begin
        macro_ce[b][m] = sweeping ? rst_n : bank_ce[b] && !(bank_we[b] && bank_top[b] && (m != 3));
      end
      macro_we[b] = sweeping ? 1'b1 : bank_we[b];
      macro_row[b] = sweeping ? sweep_row : bank_row[b];
      macro_wdata[b] = bank_wdata[b];
      macro_wdata[b][511:448] = sweeping ? '0 : bank_wdata[b][511:448];
    end
  end

  // MACROS
  // Bank b holds bits [128*m+127:128*m] of its rows in macro 4*b+m.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      mee_sram_256x128 u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .ce(macro_ce[b][m]),
        .we(macro_we[b]),
        .addr(macro_row[b]),
        .wdata(macro_wdata[b][128*m +: 128]),
        .rdata(bank_rdata[b][128*m +: 128]),
        .bist_en(bist_en[4*b+m]),
        .bist_we(bist_we[4*b+m]),
        .bist_addr(bist_addr[4*b+m]),
        .bist_data(bist_data[4*b+m]),
        .bist_clear(bist_clear[4*b+m]),
        .bist_fail(bist_fail[4*b+m])
      );
    end
  end

endmodule
