// Handshake crossing under resets of either side at every offset of a transfer.
`timescale 1ps/1ps
module tb_handshake;

  localparam int SRC_PERIOD = 10000;
  localparam int DST_PERIOD = 714;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst_n = 1'b0;
  logic dst_rst_n = 1'b0;

  logic src_valid;
  logic src_ready;
  logic [15:0] src_data;
  logic src_done;
  logic src_drop;
  logic [15:0] src_ack_data;
  logic dst_valid;
  logic [15:0] dst_data;
  logic dst_done;
  logic [15:0] dst_ack_data;

  always #(SRC_PERIOD / 2) src_clk = ~src_clk;
  always #(DST_PERIOD / 2) dst_clk = ~dst_clk;

  mee_handshake_sync #(.REQ_WIDTH(16), .ACK_WIDTH(16)) dut (.*);

  int errors = 0;
  int completions = 0;
  int drops = 0;
  int executions [int];

  // ANSWERING SIDE MODEL
  logic serving = 1'b0;
  logic [15:0] serve_data;
  int serve_delay;

  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      serving <= 1'b0;
    end else begin
      if (dst_valid) begin
        if (serving) begin
          $error("dst_valid while a request is being served");
          errors++;
        end
        if (executions.exists(int'(dst_data))) begin
          executions[int'(dst_data)]++;
        end else begin
          executions[int'(dst_data)] = 1;
        end
      end
      if (dst_valid && !dst_done) begin
        serving <= 1'b1;
        serve_data <= dst_data;
      end
      if (serving && dst_done) begin
        serving <= 1'b0;
      end
    end
  end

  always_comb begin
    dst_done = 1'b0;
    dst_ack_data = 16'hxxxx;
    if (dst_valid && serve_delay == 0) begin
      dst_done = 1'b1;
      dst_ack_data = ~dst_data;
    end else if (serving && serve_delay == 0) begin
      dst_done = 1'b1;
      dst_ack_data = ~serve_data;
    end
  end

  // Answer at once or after one to three cycles.
  always @(posedge dst_clk) begin
    if (dst_valid || !serving) begin
      serve_delay <= $urandom_range(0, 3);
    end else if (serve_delay != 0) begin
      serve_delay <= serve_delay - 1;
    end
  end

  // REQUESTING SIDE MODEL
  logic outstanding = 1'b0;
  logic [15:0] outstanding_data;
  logic [15:0] next_data = 16'd1;
  logic request_enable = 1'b1;

  assign src_valid = request_enable && src_rst_n;
  assign src_data = next_data;

  always @(posedge src_clk) begin
    if (!src_rst_n) begin
      outstanding <= 1'b0;
    end else begin
      if (src_done) begin
        if (!outstanding) begin
          $error("src_done without a request");
          errors++;
        end else if (src_ack_data !== ~outstanding_data) begin
          $error("answer %h to request %h", src_ack_data, outstanding_data);
          errors++;
        end
        completions++;
        outstanding <= 1'b0;
      end
      if (src_drop) begin
        drops++;
        outstanding <= 1'b0;
      end
      if (src_valid && src_ready) begin
        if (outstanding && !src_done && !src_drop) begin
          $error("new request while one is outstanding");
          errors++;
        end
        outstanding <= 1'b1;
        outstanding_data <= next_data;
        next_data <= next_data + 16'd1;
      end
    end
  end

  // SCENARIOS
  task automatic wait_src(input int cycles);
    repeat (cycles) @(posedge src_clk);
  endtask

  task automatic expect_progress(input string label);
    int earlier;
    earlier = completions;
    wait_src(40);
    if (completions < earlier + 3) begin
      $error("%s: %0d answers in 40 source cycles", label, completions - earlier);
      errors++;
    end
  endtask

  // Minimum lengths: the answering side's reset must be seen by the source, so it lasts
  // four source periods plus four of its own. The source's reset lasts three of its periods,
  // the last of which clears the request data.
  // +short_resets runs the answering side's resets below that minimum, which must fail.
  int DST_RESET_MIN = 4 * SRC_PERIOD + 4 * DST_PERIOD;
  int SRC_RESET_MIN = 3 * SRC_PERIOD;

  // No request data may stay in the source's flops once its reset ends.
  task automatic release_src(input string label);
    if (dut.request_data != '0) begin
      $error("%s: request data %h kept through the source reset", label, dut.request_data);
      errors++;
    end
    src_rst_n = 1'b1;
  endtask

  initial begin
    int earlier;
    if ($test$plusargs("short_resets")) begin
      DST_RESET_MIN = 2 * DST_PERIOD;
    end
    #(5 * SRC_PERIOD);
    @(negedge dst_clk);
    dst_rst_n = 1'b1;
    @(negedge src_clk);
    src_rst_n = 1'b1;
    expect_progress("after power-up");

    // answering side held in reset: no answer, no dst_valid, source not ready
    @(negedge dst_clk);
    dst_rst_n = 1'b0;
    wait_src(4);
    earlier = completions;
    wait_src(30);
    if (completions != earlier || src_ready) begin
      $error("answering side in reset still answers or looks ready");
      errors++;
    end
    @(negedge dst_clk);
    dst_rst_n = 1'b1;
    expect_progress("after answering-side reset");

    // requesting side held in reset: the answering side stays usable and idle
    @(negedge src_clk);
    src_rst_n = 1'b0;
    wait_src(3);
    earlier = executions.size();
    wait_src(30);
    if (executions.size() != earlier) begin
      $error("requests executed while the requesting side was in reset");
      errors++;
    end
    @(negedge src_clk);
    release_src("long requesting-side reset");
    expect_progress("after requesting-side reset");

    // minimum-length resets at every answering-side cycle of a transfer
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge src_clk iff (src_valid && src_ready));
      repeat (offset) @(posedge dst_clk);
      #1;
      dst_rst_n = 1'b0;
      #(DST_RESET_MIN);
      @(negedge dst_clk);
      dst_rst_n = 1'b1;
      expect_progress($sformatf("dst reset at offset %0d", offset));
    end
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge src_clk iff (src_valid && src_ready));
      repeat (offset) @(posedge dst_clk);
      #1;
      src_rst_n = 1'b0;
      #(SRC_RESET_MIN);
      @(negedge src_clk);
      release_src($sformatf("src reset at offset %0d", offset));
      expect_progress($sformatf("src reset at offset %0d", offset));
    end

    // both at once, and random overlaps
    for (int i = 0; i < 60; i++) begin
      int start_gap;
      start_gap = $urandom_range(0, 3 * SRC_PERIOD);
      #($urandom_range(0, 2 * SRC_PERIOD));
      fork
        begin
          dst_rst_n = 1'b0;
          #(DST_RESET_MIN + $urandom_range(0, SRC_PERIOD));
          dst_rst_n = 1'b1;
        end
        begin
          #(start_gap);
          src_rst_n = 1'b0;
          #(SRC_RESET_MIN + $urandom_range(0, SRC_PERIOD));
          release_src($sformatf("overlapping resets %0d", i));
        end
      join
      expect_progress($sformatf("overlapping resets %0d", i));
    end

    if (executions.exists(0)) begin
      $error("cleared request data served %0d times", executions[0]);
      errors++;
    end
    foreach (executions[key]) begin
      if (executions[key] > 1) begin
        $error("request %h executed %0d times", key[15:0], executions[key]);
        errors++;
      end
    end

    $display("handshake: %0d answers, %0d drops, %0d errors", completions, drops, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_handshake");
    end
    $display("PASS tb_handshake");
    $finish;
  end

endmodule
