// Self-checking testbench of the line hash against a word-by-word Horner reference.
module line_mac_tb;

  localparam int LATENCY = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  hash_key = '0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [127:0] in_words = '0;
  logic         out_valid;
  logic [63:0]  out_hash;

  mee_line_mac dut (.*);

  always #5 clk = ~clk;

  // REFERENCE MODEL
  function automatic logic [63:0] gf_mul(input logic [63:0] x, input logic [63:0] y);
    /*verilator no_inline_task*/
    logic [63:0] result = '0;
    for (int i = 63; i >= 0; i--) begin
      result = {result[62:0], 1'b0} ^ (result[63] ? 64'h1b : 64'h0);
      if (y[i]) result ^= x;
    end
    return result;
  endfunction

  // acc = (acc ^ Ci) * H for i = 0..7
  function automatic logic [63:0] horner(input logic [511:0] line, input logic [63:0] key);
    /*verilator no_inline_task*/
    logic [63:0] accumulator = '0;
    for (int i = 0; i < 8; i++) begin
      accumulator = gf_mul(accumulator ^ line[64*i +: 64], key);
    end
    return accumulator;
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [63:0] hash;
    longint      cycle;
  } expect_t;

  expect_t     expected [$];
  longint      cycle = 0;
  int          errors = 0;
  int          lines = 0;

  always @(posedge clk) begin
    expect_t e;
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL out_valid without a line at cycle %0d", cycle);
        errors++;
      end else begin
        e = expected.pop_front();
        if (out_hash !== e.hash || cycle - e.cycle != longint'(LATENCY)) begin
          $display("FAIL hash %h after %0d cycles, expected %h after %0d", out_hash, cycle - e.cycle,
                   e.hash, LATENCY);
          errors++;
        end
        lines++;
      end
    end
  end

  // STIMULUS
  // Inputs change just after the falling edge, and a pair is taken at the next rising edge.
  task automatic send_line(input logic [511:0] line, input int gap_percent);
    expect_t e;
    for (int k = 0; k < 4; k++) begin
      while ($urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        in_words = {$urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_first = (k == 0);
      in_words = line[128*k +: 128];
      if (k == 3) begin
        e.hash = horner(line, hash_key);
        e.cycle = cycle;
        expected.push_back(e);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = $urandom;
    return line;
  endfunction

  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d lines gave no hash", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    void'($urandom(11));
    hash_key = {$urandom, $urandom};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // DIRECTED
    // With H = 1 the hash is the XOR of the words, and with a zero line it is zero.
    hash_key = 64'h1;
    @(negedge clk);
    send_line({8{64'h0123_4567_89ab_cdef}} ^ {64'h5, 448'h0}, 0);
    send_line('0, 0);
    hash_key = 64'h2;
    @(negedge clk);
    send_line({64'h1, 448'h0}, 0);
    drain();

    // BACK TO BACK
    hash_key = {$urandom, $urandom};
    @(negedge clk);
    for (int n = 0; n < 300; n++) send_line(random_line(), 0);
    drain();

    // RANDOM GAPS AND KEYS
    // A new H needs one idle cycle before the next line, for H^2.
    for (int n = 0; n < 300; n++) begin
      if ($urandom_range(99) < 10) begin
        drain();
        hash_key = {$urandom, $urandom};
        @(negedge clk);
      end
      send_line(random_line(), 40);
    end
    drain();

    // RESTART AND RESET
    // A line cut short by a new first pair gives no hash, and neither does one cut by reset.
    in_valid = 1'b1;
    in_first = 1'b1;
    in_words = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    in_first = 1'b0;
    @(negedge clk);
    send_line(random_line(), 0);
    in_valid = 1'b1;
    in_first = 1'b1;
    @(negedge clk);
    in_first = 1'b0;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (out_hash != '0 || out_valid) begin
      $display("FAIL hash state not cleared by reset");
      errors++;
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
    // a line in the first cycle after reset; H^2 is reloaded during that cycle's setup
    @(negedge clk);
    send_line(random_line(), 0);
    drain();

    if (errors == 0 && lines > 600) begin
      $display("PASS line_mac, %0d lines", lines);
    end else begin
      $display("FAIL line_mac, %0d errors, %0d lines", errors, lines);
      $fatal(1);
    end
    $finish;
  end

endmodule
