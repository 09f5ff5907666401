// Self-checking testbench of the GF(2^64) multiplier against a bit-serial reference.
module gf64_mul_tb;

  logic [63:0] a;
  logic [63:0] b;
  logic [63:0] product;

  mee_gf64_mul dut (.*);

  // Shift-and-add over the bits of b, highest first, reducing by x^64 = x^4 + x^3 + x + 1.
  function automatic logic [63:0] reference(input logic [63:0] x, input logic [63:0] y);
    /*verilator no_inline_task*/
    logic [63:0] result = '0;
    for (int i = 63; i >= 0; i--) begin
      result = {result[62:0], 1'b0} ^ (result[63] ? 64'h1b : 64'h0);
      if (y[i]) result ^= x;
    end
    return result;
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic check(input logic [63:0] x, input logic [63:0] y);
    logic [63:0] expected;
    a = x;
    b = y;
    #1;
    expected = reference(x, y);
    checks++;
    if (product !== expected) begin
      errors++;
      if (errors < 10) $display("FAIL %h * %h = %h, expected %h", x, y, product, expected);
    end
  endtask

  initial begin
    void'($urandom(7));

    // CORNERS
    check(64'h0, 64'hffff_ffff_ffff_ffff);
    check(64'h1, 64'h0123_4567_89ab_cdef);
    check(64'h8000_0000_0000_0000, 64'h2);
    check(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000);
    check(64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff);
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 64; j++) begin
        check(64'h1 << i, 64'h1 << j);
      end
    end

    // KNOWN PRODUCTS
    // x^63 * x = x^64 = x^4 + x^3 + x + 1, and x^63 * x^63 = x^126 folds twice.
    a = 64'h8000_0000_0000_0000;
    b = 64'h2;
    #1;
    if (product !== 64'h1b) begin
      $display("FAIL x^64 gave %h", product);
      errors++;
    end

    // RANDOM
    for (int n = 0; n < 20000; n++) begin
      check({$urandom, $urandom}, {$urandom, $urandom});
    end

    if (errors == 0) begin
      $display("PASS gf64_mul, %0d products", checks);
    end else begin
      $display("FAIL gf64_mul, %0d of %0d products wrong", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
