module mee_ref_tb;
  import mee_ref_pkg::*;

  int errors = 0;
  int break_vector = 0;

  task automatic check(input string what, input bit ok);
    if (!ok) begin
      $display("BENCH FAIL: %s", what);
      errors++;
    end
  endtask

  initial begin
    bit [127:0] key;
    bit [127:0] plain;
    bit [127:0] cipher;
    bit [127:0] round5;
    bit [127:0] expected_cipher;
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] h;
    bit [63:0] power;
    bit [63:0] sum;
    bit [511:0] line;
    bit [1:0] status;
    bit [511:0] data;
    engine_model model;

    void'($value$plusargs("break=%d", break_vector));

    // FIPS-197 appendix C.1
    key = 128'h000102030405060708090a0b0c0d0e0f;
    plain = 128'h00112233445566778899aabbccddeeff;
    expected_cipher = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    if (break_vector != 0)
      expected_cipher[0] = ~expected_cipher[0];
    cipher = aes_encrypt(key, plain, round5);
    check("AES-128 ciphertext of FIPS-197 C.1", cipher == expected_cipher);
    check("AES-128 state after round 5 of FIPS-197 C.1", round5 == 128'hc81677bc9b7ac93b25027992b0261996);
    check("S-box corners", sbox(8'h00) == 8'h63 && sbox(8'h01) == 8'h7c && sbox(8'hff) == 8'h16);

    // GF(2^64) multiply
    check("x^63 * x reduces to the polynomial's low terms", gf64_mul(64'h8000_0000_0000_0000, 64'h2) == 64'h1b);
    check("multiply by one", gf64_mul(64'h0123_4567_89ab_cdef, 64'h1) == 64'h0123_4567_89ab_cdef);
    for (int i = 0; i < 2000; i++) begin
      a = {$urandom, $urandom};
      b = {$urandom, $urandom};
      if (i == 0) begin
        a = '1;
        b = '1;
      end
      check($sformatf("gf64_mul %h * %h", a, b), gf64_mul(a, b) == gf64_mul_serial(a, b));
      check("gf64_mul commutes", gf64_mul(a, b) == gf64_mul(b, a));
    end

    // Horner form against the sum of powers
    for (int i = 0; i < 50; i++) begin
      for (int w = 0; w < 16; w++)
        line[32 * w +: 32] = $urandom;
      h = {$urandom, $urandom};
      sum = 0;
      power = h;
      for (int j = 7; j >= 0; j--) begin
        sum ^= gf64_mul(line[64 * j +: 64], power);
        power = gf64_mul(power, h);
      end
      check("line hash against the power sum", hash8(line, h) == sum);
    end

    // The node MAC ignores the MAC field, the bitmap line MAC does not
    line = {64'hffff_ffff_ffff_ffff, {448{1'b1}}};
    check("node MAC ignores bits 511:448",
          meta_mac(PAD_NODE, line, key, 64'h5, 32'h7, 28'h800_0000, 56'h1)
          == meta_mac(PAD_NODE, {64'h0, line[447:0]}, key, 64'h5, 32'h7, 28'h800_0000, 56'h1));
    check("bitmap line MAC covers word 7",
          meta_mac(PAD_BITMAP, line, key, 64'h5, 32'h7, 28'hA00_0000, 56'h1)
          != meta_mac(PAD_BITMAP, {64'h0, line[447:0]}, key, 64'h5, 32'h7, 28'hA00_0000, 56'h1));

    // Address map
    check("node levels", node_base(1) == 28'h100_0000 && node_base(2) == 28'h120_0000 && node_base(7) == 28'h124_9240);
    check("bitmap node levels", bnode_base(1) == 28'h000_8000 && bnode_base(5) == 28'h000_9248);
    check("leaf of line 8i+j", line_node_addr(27'd17, 0) == 28'h800_0002);
    check("top node of the last line", line_node_addr('1, 7) == 28'h800_0000 + 28'h124_9247);
    check("bitmap line of page 9", bitmap_line_addr(21'd9) == 28'hA00_0001);
    check("regions", region_of(28'h7ff_ffff) == KIND_DATA && region_of(28'h800_0000) == KIND_NODE
          && region_of(28'hA00_0000) == KIND_BITMAP && region_of(28'hA04_0000) == KIND_BNODE
          && region_of(28'hA04_9249) == KIND_NONE);

    // Line model
    model = new();
    model.set_key(3, 128'h3);
    model.set_key(5, 128'h5);
    model.write(27'd0, 3, 512'hab);
    model.write(27'd1, 5, 512'hcd);
    model.expect_read(27'd0, 3, status, data);
    check("key 3 line read under key 3", status == STATUS_OK && data == 512'hab);
    model.expect_read(27'd0, 5, status, data);
    check("key 3 line read under key 5", status == STATUS_INTEGRITY && data == 0);
    model.set_key(3, 128'h33);
    model.expect_read(27'd0, 3, status, data);
    check("line after a rekey", status == STATUS_INTEGRITY);
    model.write(27'd1, 5, 512'h0);
    model.expect_read(27'd1, 3, status, data);
    check("all-zero write reads zeros under any key", status == STATUS_OK && data == 0);

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end
endmodule
