// Carry-less 64 x 64 multiply reduced modulo x^64 + x^4 + x^3 + x + 1.
module mee_gf64_mul (
  input  logic [63:0] a,
  input  logic [63:0] b,                    // the operand that changes least often, such as a key
  output logic [63:0] product
);

  // Bit j of the mask is set when x^(i+j) mod the field polynomial has a 1 at x^k.
  function automatic logic [63:0] operand_mask(input logic [6:0] i, input logic [5:0] k);
    logic [63:0] power;
    logic [63:0] mask;
    power = 64'h1;
    mask = '0;
    for (int n = 0; n < 127; n++) begin
      if (n >= int'(i) && n < int'(i) + 64) begin
        mask[n-int'(i)] = power[k];
      end
      power = {power[62:0], 1'b0} ^ (power[63] ? 64'h1b : 64'h0);
    end
    return mask;
  endfunction

  // REDUCED OPERAND ROWS
  // The reduction is folded into b, so column[k][i] is bit k of x^i * b mod the polynomial.
  // That leaves a single 64-input XOR after the AND on the a side, and a short XOR in front of it on the b side.
  logic [63:0] column [64];

  for (genvar k = 0; k < 64; k++) begin : g_column
    for (genvar i = 0; i < 64; i++) begin : g_row
      localparam logic [63:0] MASK = operand_mask(7'(i), 6'(k));
      assign column[k][i] = ^(b & MASK);
    end
  end

  // PRODUCT
  for (genvar k = 0; k < 64; k++) begin : g_product
    assign product[k] = ^(a & column[k]);
  end

endmodule
