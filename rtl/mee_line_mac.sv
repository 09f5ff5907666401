// Carter-Wegman line hash over GF(2^64), two ciphertext words a cycle in Horner form.
module mee_line_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  hash_key,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_words,
  output logic         out_valid,
  output logic [63:0]  out_hash
);

  // Row k of the squaring matrix has a 1 at column i when x^(2i) contributes to x^k.
  // Squaring is linear over GF(2), so H^2 takes a small XOR network instead of a multiplier.
  function automatic logic [63:0] square_row(input logic [5:0] k);
    logic [63:0] power;
    logic [63:0] row;
    power = 64'h1;
    row = '0;
    for (int i = 0; i < 64; i++) begin
      row[i] = power[k];
      power = {power[62:0], 1'b0} ^ (power[63] ? 64'h1b : 64'h0);
      power = {power[62:0], 1'b0} ^ (power[63] ? 64'h1b : 64'h0);
    end
    return row;
  endfunction

  logic [63:0] key_square;                  // H^2, valid one cycle after hash_key settles
  logic [63:0] accumulator;
  logic [1:0]  pair_count;
  logic [63:0] carried;
  logic [63:0] carry_product;
  logic [63:0] even_product;
  logic [63:0] odd_product;
  logic [63:0] word_terms;
  logic [63:0] square;

  // HASH KEY SQUARE
  // The registered H^2 follows hash_key one cycle late. So hash_key must be still from the cycle before
  // a line's first pair to its last pair, and a first pair can come no earlier than one cycle after reset.
  for (genvar k = 0; k < 64; k++) begin : g_square
    localparam logic [63:0] ROW = square_row(6'(k));
    assign square[k] = ^(hash_key & ROW);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_square <= '0;
    end else begin
      key_square <= square;
    end
  end

  // HORNER STEP
  // The sum is multiplied by H^2 on its own, and both words' products are formed beside it from the
  // input flops, so the loop holds one multiply and one XOR. That costs a third multiplier and keeps
  // the one-cycle latency.
  assign carried = in_first ? 64'b0 : accumulator;

  mee_gf64_mul u_carry (.a(carried), .b(key_square), .product(carry_product));
  mee_gf64_mul u_even (.a(in_words[63:0]), .b(key_square), .product(even_product));
  mee_gf64_mul u_odd (.a(in_words[127:64]), .b(hash_key), .product(odd_product));

  assign word_terms = even_product ^ odd_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      pair_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && !in_first && (pair_count == 2'd3);
      if (in_valid) begin
        accumulator <= carry_product ^ word_terms;
        pair_count <= in_first ? 2'd1 : pair_count + 2'd1;
      end
    end
  end

  assign out_hash = accumulator;

endmodule
