// Self-checking testbench of the AES ring against known answers and a byte-level reference.
module aes_pipe_tb;

  parameter int R = 5;
  localparam int TAG_W = 8;
  localparam int LATENCY = 11;
  localparam int MID_LATENCY = 6;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [127:0]     in_key = '0;
  logic [127:0]     in_block = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             mid_valid;
  logic [127:0]     mid_state;
  logic [TAG_W-1:0] mid_tag;
  logic             out_valid;
  logic [127:0]     out_block;
  logic [TAG_W-1:0] out_tag;

  mee_aes_pipe #(.R(R), .TAG_W(TAG_W)) dut (.*);

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // Bytes are indexed as in the standard, byte 0 = bits [127:120], so state[r][c] = byte r + 4c.
  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    /*verilator no_inline_task*/
    logic [7:0] result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) result ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return result;
  endfunction

  logic [7:0] sbox_ref [256];

  // x^254 is the inverse, and 0 maps to 0
  initial begin
    logic [7:0] inverse;
    logic [7:0] base;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h01;
      base = 8'(x);
      for (int e = 0; e < 8; e++) begin
        if (((254 >> e) & 1) == 1) inverse = gf8_mul(inverse, base);
        base = gf8_mul(base, base);
      end
      sbox_ref[x] = inverse ^ 8'h63 ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
                  ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]};
    end
  end

  function automatic logic [7:0] get_byte(input logic [127:0] v, input int i);
    return v[127-8*i -: 8];
  endfunction

  task automatic aes_ref(input logic [127:0] key, input logic [127:0] block,
                         output logic [127:0] after_round5, output logic [127:0] cipher);
    logic [7:0] s [16];
    logic [7:0] t [16];
    logic [7:0] k [16];
    logic [7:0] rcon = 8'h01;
    logic [7:0] temp [4];
    for (int i = 0; i < 16; i++) begin
      k[i] = get_byte(key, i);
      s[i] = get_byte(block, i) ^ k[i];
    end
    for (int round = 1; round <= 10; round++) begin
      // key schedule
      temp[0] = sbox_ref[k[13]] ^ rcon;
      temp[1] = sbox_ref[k[14]];
      temp[2] = sbox_ref[k[15]];
      temp[3] = sbox_ref[k[12]];
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++) begin
          k[4*w+b] ^= (w == 0) ? temp[b] : k[4*(w-1)+b];
        end
      end
      rcon = gf8_mul(rcon, 8'h02);
      // sub bytes and shift rows
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          t[r+4*c] = sbox_ref[s[r+4*((c+r)%4)]];
        end
      end
      // mix columns
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          if (round == 10) begin
            s[r+4*c] = t[r+4*c];
          end else begin
            s[r+4*c] = gf8_mul(t[r+4*c], 8'h02) ^ gf8_mul(t[(r+1)%4+4*c], 8'h03)
                     ^ t[(r+2)%4+4*c] ^ t[(r+3)%4+4*c];
          end
        end
      end
      for (int i = 0; i < 16; i++) s[i] ^= k[i];
      if (round == 5) begin
        for (int i = 0; i < 16; i++) after_round5[127-8*i -: 8] = s[i];
      end
    end
    for (int i = 0; i < 16; i++) cipher[127-8*i -: 8] = s[i];
  endtask

  // SCOREBOARD
  typedef struct {
    logic [127:0]     mid;
    logic [127:0]     cipher;
    logic [TAG_W-1:0] tag;
    longint           cycle;
  } expect_t;

  expect_t mid_queue [$];
  expect_t out_queue [$];
  longint  cycle = 0;
  int      errors = 0;
  int      accepted = 0;
  int      completed = 0;
  int      mids = 0;
  logic [127:0] typed_mid = '0;             // round-5 state of a typed vector, zero when not given
  logic [127:0] typed_cipher = '0;

  always @(posedge clk) begin
    expect_t e;
    logic [127:0] mid;
    logic [127:0] cipher;
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      aes_ref(in_key, in_block, mid, cipher);
      if (typed_cipher != '0 && cipher != typed_cipher) begin
        $display("FAIL reference gives %h, vector %h", cipher, typed_cipher);
        errors++;
      end
      if (typed_mid != '0 && mid != typed_mid) begin
        $display("FAIL reference round 5 gives %h, vector %h", mid, typed_mid);
        errors++;
      end
      e.mid = mid;
      e.cipher = cipher;
      e.tag = in_tag;
      e.cycle = cycle;
      mid_queue.push_back(e);
      out_queue.push_back(e);
      accepted++;
    end
    if (rst_n && mid_valid) begin
      if (mid_queue.size() == 0) begin
        $display("FAIL mid_valid without a block at cycle %0d", cycle);
        errors++;
      end else begin
        e = mid_queue.pop_front();
        if (mid_state !== e.mid || mid_tag !== e.tag || cycle - e.cycle != longint'(MID_LATENCY)) begin
          $display("FAIL mid tag %h state %h after %0d, expected tag %h state %h after %0d",
                   mid_tag, mid_state, cycle - e.cycle, e.tag, e.mid, MID_LATENCY);
          errors++;
        end
        mids++;
      end
    end
    if (rst_n && out_valid) begin
      if (out_queue.size() == 0) begin
        $display("FAIL out_valid without a block at cycle %0d", cycle);
        errors++;
      end else begin
        e = out_queue.pop_front();
        if (out_block !== e.cipher || out_tag !== e.tag || cycle - e.cycle != longint'(LATENCY)) begin
          $display("FAIL out tag %h block %h after %0d, expected tag %h block %h after %0d",
                   out_tag, out_block, cycle - e.cycle, e.tag, e.cipher, LATENCY);
          errors++;
        end
        completed++;
      end
    end
  end

  // STIMULUS
  // Inputs change just after the falling edge, so the rising edge samples settled values.
  logic [TAG_W-1:0] next_tag = '0;
  int dropped_after_mid = 0;

  task automatic send(input logic [127:0] key, input logic [127:0] block);
    in_valid = 1'b1;
    in_key = key;
    in_block = block;
    in_tag = next_tag;
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    in_valid = 1'b0;
    next_tag = next_tag + 1'b1;
  endtask

  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
    if (out_queue.size() != 0 || mid_queue.size() != 0) begin
      $display("FAIL %0d blocks never left", out_queue.size());
      errors++;
      out_queue.delete();
      mid_queue.delete();
    end
  endtask

  task automatic random_stream(input int count, input int gap_percent);
    logic [127:0] key;
    key = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99) < 20) key = {$urandom, $urandom, $urandom, $urandom};
      while ($urandom_range(99) < gap_percent) @(negedge clk);
      send(key, {$urandom, $urandom, $urandom, $urandom});
    end
  endtask

  int first_accept;
  int stream_cycles;

  initial begin
    void'($urandom(R));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // KNOWN ANSWERS
    // Advanced Encryption Standard (FIPS 197), appendix C.1 with its round-6 start state, and appendix B.
    typed_mid = 128'hc81677bc9b7ac93b25027992b0261996;
    typed_cipher = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    send(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    typed_mid = '0;
    typed_cipher = 128'h3925841d02dc09fbdc118597196a0b32;
    send(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734);
    typed_cipher = '0;
    drain();
    if (completed != 2) begin
      $display("FAIL known answers gave %0d blocks", completed);
      errors++;
    end

    // BACK TO BACK
    first_accept = accepted;
    stream_cycles = 0;
    fork
      random_stream(400, 0);
      begin
        while (accepted - first_accept < 400) begin
          @(negedge clk);
          stream_cycles++;
        end
      end
    join
    drain();
    // one block every 10/R cycles once the ring is full
    if (stream_cycles > 400 * (10 / R) + 1) begin
      $display("FAIL 400 blocks took %0d cycles at R = %0d", stream_cycles, R);
      errors++;
    end
    $display("back to back: 400 blocks accepted in %0d cycles", stream_cycles);

    // RANDOM GAPS
    random_stream(400, 40);
    drain();
    random_stream(200, 85);
    drain();

    // RESET IN TRAFFIC
    fork
      random_stream(30, 0);
    join_none
    repeat (7) @(negedge clk);
    disable fork;
    rst_n = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    dropped_after_mid = out_queue.size() - mid_queue.size();
    mid_queue.delete();
    out_queue.delete();
    if (out_valid || mid_valid || out_block != '0 || mid_state != '0 || in_ready) begin
      $display("FAIL ring not cleared by reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    // a block in the first cycle after reset
    send(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    drain();
    random_stream(100, 30);
    drain();

    if (mids != completed + dropped_after_mid) begin
      $display("FAIL %0d mid states for %0d blocks", mids, completed + dropped_after_mid);
      errors++;
    end
    if (errors == 0 && completed > 1000) begin
      $display("PASS aes_pipe R=%0d, %0d blocks", R, completed);
    end else begin
      $display("FAIL aes_pipe R=%0d, %0d errors, %0d blocks", R, errors, completed);
      $fatal(1);
    end
    $finish;
  end

endmodule
