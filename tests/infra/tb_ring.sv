// Ring node and registers: reads, writes, pass-through, BIST rules, resets of each domain and test mode entry.
`timescale 1ps/1ps
module tb_ring;

  localparam int RING_PERIOD = 10000;
  localparam int CLK_PERIOD = 714;

  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n_pin = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_en_core;
  logic ring_hold;

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(CLK_PERIOD / 2) clk = ~clk;

  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  logic acc_valid;
  logic acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic [31:0] acc_rdata;

  logic cfg_enable;
  logic [63:0] cfg_hash_key;
  logic [127:0] cfg_tree_key;
  logic [31:0] cfg_boot_nonce;
  logic key_wr_valid;
  logic [6:0] key_wr_id;
  logic [127:0] key_wr_key;
  logic key_busy = 1'b0;
  logic wipe;
  logic wipe_busy = 1'b0;
  logic bist_start;
  logic bist_busy = 1'b0;
  logic bist_done = 1'b0;
  logic [33:0] bist_result = '0;
  logic bist_refused;
  logic [3:0] err_line_mac = '0;
  logic [1:0] err_node_mac = '0;
  logic err_stale_rsp = 1'b0;

  mee_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n_pin),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .core_rst_n(rst_n),
    .core_scan_en(scan_en_core),
    .ring_hold(ring_hold));

  mee_ring_node u_node (
    .ring_clk, .ring_rst_n, .test_mode, .test_hold(ring_hold),
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .clk, .rst_n,
    .acc_valid, .acc_write, .acc_addr, .acc_wdata, .acc_done, .acc_rdata);

  mee_regs u_regs (
    .clk, .rst_n,
    .acc_valid, .acc_write, .acc_addr, .acc_wdata, .acc_done, .acc_rdata,
    .tap_bist_start(1'b0),
    .cfg_enable, .cfg_hash_key, .cfg_tree_key, .cfg_boot_nonce,
    .key_wr_valid, .key_wr_id, .key_wr_key, .key_busy,
    .wipe, .wipe_busy,
    .bist_start, .bist_busy, .bist_done, .bist_result, .bist_refused,
    .err_line_mac, .err_node_mac, .err_stale_rsp);

  int errors = 0;
  logic started = 1'b0;                     // monitors ignore the edges before the first reset

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // RING OUTPUT MONITOR
  logic [31:0] out_words [$];

  always @(posedge ring_clk) begin
    if (started && ring_out_valid) begin
      out_words.push_back(ring_out_data);
    end
  end

  // RING MASTER
  task automatic send_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic send_packet(input logic write, input logic [5:0] hop, input logic [15:0] addr, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, write, hop, 8'd0, addr};
    if (write) begin
      @(negedge ring_clk);
      ring_in_data = data;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Waits for a two-word response; got is 0 when none came within the timeout.
  task automatic wait_response(output bit got, output logic [31:0] header, output logic [31:0] data);
    got = 1'b0;
    for (int i = 0; i < 60; i++) begin
      @(posedge ring_clk);
      #1;
      if (out_words.size() >= 2) begin
        header = out_words.pop_front();
        data = out_words.pop_front();
        got = 1'b1;
        break;
      end
    end
  endtask

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    bit got;
    logic [31:0] header;
    send_packet(write, 6'd0, addr, wdata);
    wait_response(got, header, rdata);
    check(got, $sformatf("no response to access of %h", addr));
    check(header == {1'b0, write, 6'd0, 8'd0, addr}, $sformatf("response header %h for %h", header, addr));
    if (write) begin
      check(rdata == wdata, $sformatf("write echo %h, sent %h", rdata, wdata));
    end
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] echo;
    ring_access(1'b1, addr, data, echo);
  endtask

  task automatic ring_read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    ring_access(1'b0, addr, '0, value);
    check((value & mask) == (expected & mask), $sformatf("read %h = %h, expected %h", addr, value, expected));
  endtask

  task automatic load_secrets(input logic [31:0] seed);
    ring_write(16'h0004, seed ^ 32'h1111_0000);
    ring_write(16'h0005, seed ^ 32'h2222_0000);
    ring_write(16'h0008, seed ^ 32'h3333_0000);
    ring_write(16'h0009, seed ^ 32'h4444_0000);
    ring_write(16'h000A, seed ^ 32'h5555_0000);
    ring_write(16'h000B, seed ^ 32'h6666_0000);
    ring_write(16'h000C, seed ^ 32'h7777_0000);
  endtask

  // RING RESET WITH PACKETS
  // Every data word below is a write command to this node, so a data word taken as a header
  // shows up as a response or a register change.
  task automatic push_junk(inout logic [32:0] words [$], input int kind);
    case (kind)
      0: begin
        words.push_back({1'b1, 1'b1, 1'b1, 6'd0, 8'd0, 16'h0012});
        words.push_back({1'b1, 1'b1, 1'b1, 6'd0, 8'd0, 16'h0011});
      end
      1: words.push_back({1'b1, 1'b1, 1'b0, 6'd0, 8'd0, 16'h0000});
      2: begin
        words.push_back({1'b1, 1'b1, 1'b1, 6'd1, 8'd0, 16'h0012});
        words.push_back({1'b1, 1'b1, 1'b1, 6'd0, 8'd0, 16'h0013});
      end
      default: begin
        words.push_back({1'b1, 1'b0, 1'b1, 6'd0, 8'd0, 16'h0010});
        words.push_back({1'b1, 1'b1, 1'b1, 6'd0, 8'd0, 16'h0010});
      end
    endcase
  endtask

  // Slot k of the words is sampled at the k-th rising edge after the one where the pin falls.
  // The pin is low in slots 1 to reset_cycles, so the node serves from slot reset_cycles + 3.
  task automatic cut_packet_case(input int reset_cycles, input logic [32:0] words [$], input string label);
    bit got;
    logic [31:0] header;
    logic [31:0] data;
    words.push_back({1'b1, 1'b1, 1'b0, 6'd0, 8'd0, 16'h0000});
    repeat (4) @(posedge ring_clk);
    out_words.delete();
    foreach (words[slot]) begin
      @(negedge ring_clk);
      if (slot == 1) begin
        ring_rst_n = 1'b0;
      end
      if (slot == reset_cycles + 1) begin
        ring_rst_n = 1'b1;
      end
      ring_in_valid = words[slot][32];
      ring_in_data = words[slot][31:0];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait_response(got, header, data);
    check(got && header == 32'h0000_0000 && data == 32'h4D45_0001,
          $sformatf("%s: read of ID after it answered %0d %h %h", label, got, header, data));
    repeat (20) @(posedge ring_clk);
    #1;
    check(out_words.size() == 0, $sformatf("%s: %0d more words, the first %h", label, out_words.size(),
                                         out_words.size() != 0 ? out_words[0] : 32'h0));
    out_words.delete();
  endtask

  // WRITTEN KEY WORDS
  // Names every flop of the ring node, its crossing and the registers that holds the word.
  function automatic string key_places(input logic [31:0] key);
    string places;
    places = "";
    if (u_node.command_data == key) places = {places, " command_data"};
    if (u_node.ring_out_data == key) places = {places, " ring_out_data"};
    if (u_node.u_crossing.request_data[31:0] == key) places = {places, " request_data"};
    if (u_node.u_crossing.answer_data == key) places = {places, " answer_data"};
    if (u_regs.acc_rdata == key) places = {places, " acc_rdata"};
    for (int word = 0; word < 4; word++) begin
      if (u_regs.key_data[32 * word +: 32] == key) places = {places, $sformatf(" key_data[%0d]", word)};
      if (cfg_tree_key[32 * word +: 32] == key) places = {places, $sformatf(" cfg_tree_key[%0d]", word)};
    end
    if (cfg_hash_key[31:0] == key || cfg_hash_key[63:32] == key) places = {places, " cfg_hash_key"};
    if (cfg_boot_nonce == key) places = {places, " cfg_boot_nonce"};
    return places;
  endfunction

  function automatic string ring_key_places(input logic [31:0] key);
    string places;
    places = "";
    if (u_node.command_data == key) places = {places, " command_data"};
    if (u_node.ring_out_data == key) places = {places, " ring_out_data"};
    if (u_node.u_crossing.request_data[31:0] == key) places = {places, " request_data"};
    return places;
  endfunction

  // Raises test_mode with scan_en, as an early tester would, and returns once the gated scan
  // enable is up, where the chains could start to shift.
  task automatic enter_test_mode(input string label);
    int waited;
    test_mode = 1'b1;
    scan_en = 1'b1;
    waited = 0;
    while (!scan_en_core && waited < 2000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    check(scan_en_core, $sformatf("%s: scan enable stays low", label));
  endtask

  // Leaves test mode and resets both domains at their minimum lengths.
  task automatic leave_test_mode();
    @(negedge ring_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n_pin = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(4 * CLK_PERIOD);
    rst_n_pin = 1'b1;
    repeat (4) @(posedge ring_clk);
    out_words.delete();
  endtask

  // BIST CONTROLLER MODEL
  int bist_runs = 0;
  int wipes = 0;

  always @(posedge clk) begin
    if (started && wipe) begin
      wipes++;
    end
  end

  initial begin
    forever begin
      @(posedge clk iff (started && bist_start));
      bist_runs++;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_result <= '0;
      repeat (50) @(posedge clk);
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
      bist_result <= 34'h2_0000_0010;
    end
  end

  // KEY TABLE MODEL
  int key_loads = 0;

  always @(posedge clk) begin
    if (started && key_wr_valid) begin
      key_loads++;
      check(key_wr_id == 7'd42, "key id");
      check(key_wr_key == 128'hD3D3D3D3_C2C2C2C2_B1B1B1B1_A0A0A0A0, "staged key");
    end
  end

  initial begin
    logic [31:0] value;
    logic [127:0] staging;
    bit got;
    logic [31:0] header;
    logic [31:0] data;

    #(3 * RING_PERIOD);
    rst_n_pin = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    started = 1'b1;

    // READS AND WRITES
    ring_read_expect(16'h0000, 32'h4D45_0001, '1);
    ring_read_expect(16'h0002, 32'h0, '1);
    ring_read_expect(16'h0003, 32'h0, '1);
    ring_write(16'h0004, 32'hDEAD_BEEF);
    ring_read_expect(16'h0004, 32'h0, '1);
    check(cfg_hash_key[31:0] == 32'hDEAD_BEEF, "HASH_KEY_LO write");

    // enable refused until everything is loaded
    ring_write(16'h0001, 32'h1);
    ring_read_expect(16'h0002, 32'h0, 32'h41);
    load_secrets(32'h0000_1234);
    ring_read_expect(16'h0002, 32'h40, 32'h41);
    check(cfg_tree_key == {32'h6666_1234, 32'h5555_1234, 32'h4444_1234, 32'h3333_1234}, "tree key");
    check(cfg_boot_nonce == 32'h7777_1234, "boot nonce");
    ring_write(16'h0001, 32'h1);
    ring_read_expect(16'h0002, 32'h41, 32'h41);
    check(cfg_enable, "cfg_enable");

    // secrets are static while enabled
    ring_write(16'h000C, 32'hFFFF_FFFF);
    check(cfg_boot_nonce == 32'h7777_1234, "nonce changed while enabled");

    // key load
    ring_write(16'h0010, 32'hA0A0_A0A0);
    ring_write(16'h0011, 32'hB1B1_B1B1);
    ring_write(16'h0012, 32'hC2C2_C2C2);
    ring_write(16'h0013, 32'hD3D3_D3D3);
    ring_write(16'h0014, 32'd42);
    check(key_loads == 1, "one key load");
    key_busy = 1'b1;
    ring_read_expect(16'h0015, 32'h1, '1);
    ring_write(16'h0014, 32'd42);
    check(key_loads == 1, "key command taken while busy");
    key_busy = 1'b0;

    // error counters
    // Pulses of several sources in one cycle each count.
    repeat (3) begin
      @(negedge clk);
      err_line_mac = 4'b0001;
      @(negedge clk);
      err_line_mac = 4'b0000;
    end
    @(negedge clk);
    err_line_mac = 4'b1111;
    err_node_mac = 2'b11;
    @(negedge clk);
    err_line_mac = 4'b1010;
    err_node_mac = 2'b10;
    @(negedge clk);
    err_line_mac = 4'b0000;
    err_node_mac = 2'b00;
    err_stale_rsp = 1'b1;
    @(negedge clk);
    err_stale_rsp = 1'b0;
    ring_read_expect(16'h0018, 32'd9, '1);
    ring_read_expect(16'h0019, 32'd3, '1);
    ring_read_expect(16'h001A, 32'd1, '1);

    // saturation, from a count placed just below it
    @(negedge clk);
    u_regs.err_line_mac_count = 32'hFFFF_FFFD;
    err_line_mac = 4'b1111;
    @(negedge clk);
    err_line_mac = 4'b0000;
    ring_read_expect(16'h0018, 32'hFFFF_FFFF, '1);

    // BIST refused while enabled
    ring_write(16'h0001, 32'h3);
    check(bist_runs == 0, "BIST started while enabled");
    ring_read_expect(16'h0002, 32'h21, 32'h21);
    ring_read_expect(16'h0001, 32'h1, '1);

    // BIST after disable, then the wipe
    ring_write(16'h0001, 32'h0);
    ring_read_expect(16'h0002, 32'h40, 32'h61);
    ring_write(16'h0001, 32'h2);
    check(bist_runs == 1, "BIST not started");
    repeat (80) @(posedge clk);
    check(wipes == 1, "no wipe after BIST");
    check(cfg_hash_key == '0 && cfg_tree_key == '0 && cfg_boot_nonce == '0, "secrets not wiped");
    ring_read_expect(16'h0002, 32'h18, 32'h5C);
    ring_read_expect(16'h0020, 32'h0000_0010, '1);
    ring_read_expect(16'h0021, 32'h2, '1);
    ring_write(16'h0001, 32'h1);
    check(!cfg_enable, "enable accepted after the wipe");
    load_secrets(32'h0000_5678);
    ring_write(16'h0001, 32'h1);
    check(cfg_enable, "enable refused after reload");

    // PASS-THROUGH
    out_words.delete();
    send_packet(1'b0, 6'd3, 16'h0002, '0);
    send_packet(1'b1, 6'd1, 16'h0004, 32'h0BAD_F00D);
    send_word({1'b0, 1'b0, 6'd0, 8'd0, 16'h0021});
    send_word(32'h1234_5678);
    repeat (3) @(posedge ring_clk);
    #1;
    check(out_words.size() == 5, $sformatf("%0d words passed", out_words.size()));
    if (out_words.size() == 5) begin
      check(out_words[0] == {1'b1, 1'b0, 6'd2, 8'd0, 16'h0002}, "read command hop");
      check(out_words[1] == {1'b1, 1'b1, 6'd0, 8'd0, 16'h0004}, "write command hop");
      check(out_words[2] == 32'h0BAD_F00D, "write data passed");
      check(out_words[3] == {1'b0, 1'b0, 6'd0, 8'd0, 16'h0021}, "response header passed");
      check(out_words[4] == 32'h1234_5678, "response data passed");
    end
    check(cfg_hash_key[31:0] == 32'h1111_5678, "passed write taken");
    out_words.delete();

    // back-to-back pass-through: each word leaves at the edge that takes it in
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 6'd5, 8'd0, 16'h00AA};
    @(posedge ring_clk);
    #1;
    check(ring_out_valid && ring_out_data == {1'b1, 1'b0, 6'd4, 8'd0, 16'h00AA}, "first word latency");
    @(negedge ring_clk);
    ring_in_data = {1'b1, 1'b0, 6'd7, 8'd0, 16'h00BB};
    @(posedge ring_clk);
    #1;
    check(ring_out_valid && ring_out_data == {1'b1, 1'b0, 6'd6, 8'd0, 16'h00BB}, "second word latency");
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(posedge ring_clk);
    #1;
    check(!ring_out_valid && ring_out_data == '0, "idle output not cleared");
    repeat (2) @(posedge ring_clk);
    out_words.delete();

    // RING RESET ALONE IN MID-ACCESS
    // The clk domain keeps its state and the access gets no response.
    send_packet(1'b0, 6'd0, 16'h0000, '0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    check(cfg_enable && cfg_hash_key[31:0] == 32'h1111_5678, "ring reset disturbed the clk domain");
    repeat (10) @(posedge ring_clk);
    check(out_words.size() == 0, "response after a ring reset");
    out_words.delete();

    // the first word taken is the one at the third rising edge after the pin rises
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_read_expect(16'h0000, 32'h4D45_0001, '1);

    // a ring reset at every ring cycle of an access, the next access must work
    for (int offset = 0; offset < 6; offset++) begin
      send_packet(1'b1, 6'd0, 16'h0010, 32'h5A5A_0000 + offset);
      repeat (offset) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      out_words.delete();
      ring_read_expect(16'h0000, 32'h4D45_0001, '1);
    end
    check(cfg_enable, "enable lost by ring resets");

    // PACKETS BEGUN IN A RING RESET
    // Every packet whose header falls in the reset or its two release edges is dropped whole, and
    // the read of ID that follows it, at the wait or right behind it, is the only answer.
    staging = u_regs.key_data;
    for (int reset_cycles = 4; reset_cycles <= 6; reset_cycles++) begin
      for (int header_slot = 1; header_slot <= reset_cycles + 2; header_slot++) begin
        for (int kind = 0; kind < 4; kind++) begin
          logic [32:0] words [$];
          words.delete();
          repeat (header_slot) words.push_back('0);
          push_junk(words, kind);
          while (words.size() < reset_cycles + 3) words.push_back('0);
          cut_packet_case(reset_cycles, words, $sformatf("kind %0d header in slot %0d of a %0d-cycle reset", kind, header_slot, reset_cycles));
        end
      end
    end

    // back-to-back packets of every kind through the reset and the release
    for (int trial = 0; trial < 60; trial++) begin
      logic [32:0] words [$];
      int reset_cycles;
      words.delete();
      reset_cycles = $urandom_range(4, 6);
      words.push_back('0);
      while (words.size() < reset_cycles + 3) push_junk(words, $urandom_range(0, 3));
      cut_packet_case(reset_cycles, words, $sformatf("stream %0d", trial));
    end
    check(cfg_enable && cfg_hash_key[31:0] == 32'h1111_5678, "cut packets disturbed the registers");
    check(u_regs.key_data == staging, "cut packets wrote the key staging");

    // CORE RESET ALONE IN MID-ACCESS
    // At least four ring_clk periods, so that the ring side sees it.
    send_packet(1'b0, 6'd0, 16'h0000, '0);
    #(CLK_PERIOD);
    rst_n_pin = 1'b0;
    #(4 * RING_PERIOD + 4 * CLK_PERIOD);
    rst_n_pin = 1'b1;
    repeat (10) @(posedge ring_clk);
    check(!cfg_enable && cfg_hash_key == '0, "core reset did not clear the registers");
    wait_response(got, header, data);
    check(!got, "response to an access dropped by the core reset");
    out_words.delete();

    // an access sent once the ring side has seen the core reset waits and completes after it
    rst_n_pin = 1'b0;
    repeat (3) @(posedge ring_clk);
    send_packet(1'b0, 6'd0, 16'h0000, '0);
    #(4 * RING_PERIOD);
    rst_n_pin = 1'b1;
    wait_response(got, header, data);
    check(got && data == 32'h4D45_0001, $sformatf("access held over a core reset: got %0d data %h", got, data));

    // core reset at every clk cycle of an access
    for (int offset = 0; offset < 30; offset += 1) begin
      out_words.delete();
      send_packet(1'b1, 6'd0, 16'h0008, 32'hC0DE_0000 + offset);
      repeat (offset) @(posedge clk);
      #1;
      rst_n_pin = 1'b0;
      #(4 * RING_PERIOD + 4 * CLK_PERIOD);
      rst_n_pin = 1'b1;
      repeat (6) @(posedge ring_clk);
      out_words.delete();
      ring_read_expect(16'h0000, 32'h4D45_0001, '1);
      ring_read_expect(16'h0002, 32'h0, 32'h41);
    end

    // both resets together, then an access
    rst_n_pin = 1'b0;
    ring_rst_n = 1'b0;
    #(4 * RING_PERIOD);
    rst_n_pin = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_read_expect(16'h0000, 32'h4D45_0001, '1);

    // TEST MODE ENTRY IN A SECRET WRITE
    // test_mode rises in each ring cycle of a KEY_DATA0 write, from its header to past its
    // response, and no flop may hold the key word once the gated scan enable is up.
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] key;
      string places;
      key = {8'hA5, 8'(offset), 16'h3C96};
      out_words.delete();
      fork
        send_packet(1'b1, 6'd0, 16'h0010, key);
        begin
          @(negedge ring_clk);
          repeat (offset) @(negedge ring_clk);
          enter_test_mode($sformatf("test mode %0d cycles into a write", offset));
        end
      join
      places = key_places(key);
      check(places == "", $sformatf("test mode %0d cycles into a write: key word in%s", offset, places));
      leave_test_mode();
      ring_read_expect(16'h0000, 32'h4D45_0001, '1);
    end

    // TEST MODE AFTER A RING RESET THAT CUTS A SECRET WRITE
    // The ring side must let go of the key word with its own reset, and the clk side with the hold.
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] key;
      string places;
      key = {8'h5A, 8'(offset), 16'hC369};
      out_words.delete();
      fork
        send_packet(1'b1, 6'd0, 16'h0010, key);
        begin
          @(negedge ring_clk);
          repeat (offset) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (4) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      repeat (3) @(posedge ring_clk);
      #1;
      places = ring_key_places(key);
      check(places == "", $sformatf("ring reset %0d cycles into a write: key word in%s", offset, places));
      repeat (20) @(posedge ring_clk);
      @(negedge ring_clk);
      enter_test_mode($sformatf("test mode after a ring reset %0d cycles into a write", offset));
      places = key_places(key);
      check(places == "", $sformatf("test mode after a ring reset %0d cycles into a write: key word in%s", offset, places));
      leave_test_mode();
      ring_read_expect(16'h0000, 32'h4D45_0001, '1);
    end

    $display("ring: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ring");
    end
    $display("PASS tb_ring");
    $finish;
  end

endmodule
