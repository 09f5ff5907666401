`timescale 1ns / 1ps

module top_scan_tb;

  localparam int CHAINS = 40;
  localparam int RST_CYCLES = 240;
  localparam int FAB_REQ_DEPTH = 3;
  localparam int WRITES = 8;

  // REGISTERS
  localparam bit [15:0] REG_CTRL = 16'h01;
  localparam bit [15:0] REG_STATUS = 16'h02;
  localparam bit [15:0] REG_HASH_KEY_LO = 16'h04;
  localparam bit [15:0] REG_HASH_KEY_HI = 16'h05;
  localparam bit [15:0] REG_TREE_KEY0 = 16'h08;
  localparam bit [15:0] REG_BOOT_NONCE = 16'h0C;
  localparam bit [15:0] REG_KEY_DATA0 = 16'h10;
  localparam bit [15:0] REG_KEY_CMD = 16'h14;
  localparam bit [15:0] REG_KEY_STATUS = 16'h15;

  // CLOCKS
  // In shift mode every domain runs on one 100 MHz clock.
  logic shift_mode = 1'b0;
  logic core_clock = 1'b0;
  logic ring_clock = 1'b0;
  logic tap_clock = 1'b0;
  logic shift_clock = 1'b0;

  always #0.357 core_clock = ~core_clock;
  always #5.0 ring_clock = ~ring_clock;
  always #20.0 tap_clock = ~tap_clock;
  always #5.0 shift_clock = ~shift_clock;

  wire clk = shift_mode ? shift_clock : core_clock;
  wire ring_clk = shift_mode ? shift_clock : ring_clock;
  wire tck = shift_mode ? shift_clock : tap_clock;

  // DUT
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic fab_req_valid = 1'b0;
  logic fab_req_write = 1'b0;
  logic [26:0] fab_req_addr = '0;
  logic [6:0] fab_req_key_id = '0;
  logic [7:0] fab_req_id = '0;
  logic [511:0] fab_req_data = '0;
  logic fab_req_ready;
  logic fab_req_credit;
  logic fab_rsp_valid;
  logic [7:0] fab_rsp_id;
  logic [1:0] fab_rsp_status;
  logic [511:0] fab_rsp_data;
  logic fab_rsp_ready = 1'b0;
  logic fab_rsp_credit = 1'b0;
  logic dram_req_valid;
  logic dram_req_write;
  logic [27:0] dram_req_addr;
  logic [9:0] dram_req_id;
  logic [511:0] dram_req_data;
  logic [63:0] dram_req_meta;
  logic dram_req_ready = 1'b0;
  logic dram_req_credit = 1'b0;
  logic dram_rsp_ready;
  logic dram_rsp_credit;

  mee_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_key_id(fab_req_key_id),
    .fab_req_id(fab_req_id),
    .fab_req_data(fab_req_data),
    .fab_req_ready(fab_req_ready),
    .fab_req_credit(fab_req_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_id(fab_rsp_id),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_credit(fab_rsp_credit),
    .dram_req_valid(dram_req_valid),
    .dram_req_write(dram_req_write),
    .dram_req_addr(dram_req_addr),
    .dram_req_id(dram_req_id),
    .dram_req_data(dram_req_data),
    .dram_req_meta(dram_req_meta),
    .dram_req_ready(dram_req_ready),
    .dram_req_credit(dram_req_credit),
    .dram_rsp_valid(1'b0),
    .dram_rsp_id(10'd0),
    .dram_rsp_data(512'd0),
    .dram_rsp_meta(64'd0),
    .dram_rsp_ready(dram_rsp_ready),
    .dram_rsp_credit(dram_rsp_credit));

  task automatic stop(input string message);
    $error("top_scan_tb: %s", message);
    $finish;
  endtask

  // RING MASTER
  bit [31:0] ring_received [$];

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_received.push_back(ring_out_data);

  task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] answer);
    bit [31:0] header;
    int waited = 0;
    @(negedge ring_clk);
    ring_received.delete();
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b1, write, 6'd0, 8'd0, address};
    if (write) begin
      @(negedge ring_clk);
      ring_in_data <= data;
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    while (ring_received.size() < 2 && waited < 1000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_received.size() < 2)
      stop($sformatf("no ring response to register %h", address));
    header = ring_received.pop_front();
    answer = ring_received.pop_front();
    if (header !== {1'b0, write, 6'd0, 8'd0, address})
      stop($sformatf("ring response header %h for register %h", header, address));
    if (write && answer !== data)
      stop($sformatf("ring write of register %h echoed %h", address, answer));
  endtask

  // Sends a write and returns after its data word, without waiting for the answer.
  task automatic ring_send_write(input bit [15:0] address, input bit [31:0] data);
    @(negedge ring_clk);
    ring_received.delete();
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b1, 1'b1, 6'd0, 8'd0, address};
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] answer;
    ring_access(1'b1, address, data, answer);
  endtask

  task automatic ring_read(input bit [15:0] address, output bit [31:0] data);
    ring_access(1'b0, address, '0, data);
  endtask

  // SOUTH PARTNER
  // Writes need no answer, and each request's entry is freed a few cycles later.
  int dram_credits_due = 0;
  int dram_requests = 0;

  always @(negedge clk) begin
    dram_req_credit <= 1'b0;
    if (dram_req_valid === 1'b1 && dram_req_ready && !test_mode) begin
      dram_credits_due++;
      dram_requests++;
    end else if (dram_credits_due > 0) begin
      dram_credits_due--;
      dram_req_credit <= 1'b1;
    end
  end

  // FABRIC
  // Outputs carry chain contents in test mode, so both partners stop there.
  int fab_credits = 0;
  int responses = 0;
  bit verbose = $test$plusargs("verbose");
  bit fab_ready_seen = 0;

  always @(negedge clk) begin
    fab_rsp_credit <= 1'b0;
    if (fab_req_ready === 1'b1 && !fab_ready_seen)
      fab_credits = FAB_REQ_DEPTH;
    else if (fab_req_credit === 1'b1)
      fab_credits++;
    fab_ready_seen = fab_req_ready === 1'b1;
    if (fab_rsp_valid === 1'b1 && !test_mode) begin
      if (fab_rsp_status !== 2'd0)
        stop($sformatf("write %0d answered with status %0d", fab_rsp_id, fab_rsp_status));
      responses++;
      if (verbose)
        $display("top_scan_tb: write %0d answered at %0t", fab_rsp_id, $realtime);
      fab_rsp_credit <= 1'b1;
    end
  end

  task automatic fabric_write(input int id, input bit [26:0] address, input bit [6:0] key_id,
                              input bit [511:0] data);
    int waited = 0;
    while (fab_credits == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (fab_credits == 0)
      stop("no fabric credit");
    fab_req_valid <= 1'b1;
    fab_req_write <= 1'b1;
    fab_req_addr <= address;
    fab_req_key_id <= key_id;
    fab_req_id <= 8'(id);
    fab_req_data <= data;
    fab_credits--;
    @(negedge clk);
    fab_req_valid <= 1'b0;
    fab_req_data <= '0;
  endtask

  // SECRETS
  bit [63:0] hash_key;
  bit [127:0] tree_key;
  bit [31:0] nonce;
  bit [127:0] keys [2];
  bit [127:0] staged_key = '0;
  bit [6:0] key_ids [2] = '{7'd3, 7'd77};
  bit [31:0] cut_word;                       // key word of a write cut by ring_rst_n
  bit [31:0] entry_word;                     // key word of the write at test mode entry

  function automatic bit [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic load_secrets();
    bit [31:0] status;
    int polls;
    hash_key = {$urandom, $urandom};
    tree_key = random_128();
    nonce = $urandom;
    ring_write(REG_HASH_KEY_LO, hash_key[31:0]);
    ring_write(REG_HASH_KEY_HI, hash_key[63:32]);
    for (int word = 0; word < 4; word++)
      ring_write(REG_TREE_KEY0 + 16'(word), tree_key[32 * word +: 32]);
    ring_write(REG_BOOT_NONCE, nonce);
    foreach (keys[index]) begin
      keys[index] = random_128();
      for (int word = 0; word < 4; word++)
        ring_write(REG_KEY_DATA0 + 16'(word), keys[index][32 * word +: 32]);
      ring_write(REG_KEY_CMD, 32'(key_ids[index]));
      polls = 0;
      do begin
        ring_read(REG_KEY_STATUS, status);
        polls++;
      end while (status[0] && polls < 100);
      if (status[0])
        stop($sformatf("KEY_BUSY stays set after key %0d", key_ids[index]));
    end
  endtask

  task automatic write_secrets(input string path);
    int listing = $fopen(path, "w");
    if (listing == 0)
      stop($sformatf("can't write %s", path));
    $fwrite(listing, "secret hash_key plain 64 %h\n", hash_key);
    $fwrite(listing, "secret tree_key aes 128 %h\n", tree_key);
    foreach (keys[index])
      $fwrite(listing, "secret key%0d aes 128 %h\n", key_ids[index], keys[index]);
    if (staged_key != 0)
      $fwrite(listing, "secret staged_key aes 128 %h\n", staged_key);
    $fwrite(listing, "secret cut_word plain 32 %h\n", cut_word);
    $fwrite(listing, "secret entry_word plain 32 %h\n", entry_word);
    $fclose(listing);
  endtask

  // RUN
  int shifts;
  int seed = 1;
  int hold_cycles = 18;                      // test_mode to scan_en, in clk cycles
  bit early_scan_en = 0;
  int cut_cycle = 3;                         // ring cycles from a write's header to ring_rst_n
  int entry_cycle = -1;                      // ring cycles from a write's header to test_mode
  string stream_path;
  string secrets_path;
  int stream;

  initial begin
    bit [31:0] status;
    int waited;
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("stream=%s", stream_path) ||
        !$value$plusargs("secrets=%s", secrets_path))
      stop("+shifts, +stream and +secrets are required");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("cut_cycle=%d", cut_cycle));
    void'($value$plusargs("entry_cycle=%d", entry_cycle));
    early_scan_en = $test$plusargs("early_scan_en");
    void'($urandom(seed));

    // RESETS AT THEIR MINIMUM LENGTHS
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    fab_rsp_ready = 1'b1;
    dram_req_ready = 1'b1;
    repeat (300) @(negedge clk);

    // FIRMWARE SEQUENCE
    load_secrets();
    ring_write(REG_CTRL, 32'h1);
    ring_read(REG_STATUS, status);
    if (!status[0])
      stop($sformatf("STATUS %h after the enable", status));
    waited = 0;
    while (fab_req_ready !== 1'b1 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (fab_req_ready !== 1'b1)
      stop("fab_req_ready stays low after the enable");
    $display("top_scan_tb: engine enabled at %0t", $realtime);

    // A FEW WRITES
    // Non-zero lines on every slice under both keys, so the slices' AES and MAC have run.
    repeat (4) @(negedge clk);
    for (int index = 0; index < WRITES; index++)
      fabric_write(index, 27'(64 * index + 5), key_ids[index % 2],
                   {16{$urandom}} | 512'h1);
    waited = 0;
    while (responses < WRITES && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (responses < WRITES)
      stop($sformatf("%0d of %0d writes answered", responses, WRITES));
    repeat (50) @(negedge clk);
    $display("top_scan_tb: %0d writes answered, %0d DRAM requests, at %0t", responses, dram_requests, $realtime);

    // With +stage_key the last ring accesses stage a key that is never loaded, so its last word
    // is the latest data that the ring node has carried.
    if ($test$plusargs("stage_key")) begin
      staged_key = random_128();
      for (int word = 0; word < 4; word++)
        ring_write(REG_KEY_DATA0 + 16'(word), staged_key[32 * word +: 32]);
      repeat (20) @(negedge clk);
    end

    // KEY WORD OF A WRITE CUT BY A RING RESET
    // ring_rst_n falls +cut_cycle ring cycles after the header of a KEY_DATA1 write, for its
    // minimum of 4 cycles, and the write is not sent again.
    cut_word = $urandom | 32'h1;
    fork
      ring_send_write(REG_KEY_DATA0 + 16'd1, cut_word);
      begin
        @(negedge ring_clk);
        repeat (cut_cycle) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge ring_clk);
    entry_word = $urandom | 32'h1;
    write_secrets(secrets_path);

    // TEST MODE ENTRY
    // test_mode rises +entry_cycle ring cycles after the header of a KEY_DATA2 write, by default
    // one cycle before it, so that the write's words meet the first edges of the hold. The test
    // phase waits on shift_clock itself, because clk, behind its mux, falls a moment later in the
    // same time step and would count the switching edge twice. shift_clock and ring_clock fall
    // together. By default scan_en rises 18 cycles after test_mode, the shortest time that the
    // entry rule allows. With +early_scan_en it rises with test_mode, against the rule.
    fork
      begin
        repeat (entry_cycle < 0 ? -entry_cycle : 0) @(negedge ring_clock);
        ring_send_write(REG_KEY_DATA0 + 16'd2, entry_word);
      end
      begin
        repeat (entry_cycle > 0 ? entry_cycle : 0) @(negedge ring_clock);
        @(negedge shift_clock);
        shift_mode = 1'b1;
        if (!early_scan_en) begin
          test_mode = 1'b1;
          repeat (hold_cycles - 1) @(negedge shift_clock);
        end
      end
    join

    // SHIFT
    stream = $fopen(stream_path, "w");
    if (stream == 0)
      stop($sformatf("can't write %s", stream_path));
    $fwrite(stream, "level mee_top chains %0d\n", CHAINS);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge shift_clock);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_in = {$urandom, $urandom};
      $fwrite(stream, "%b %b\n", scan_in, scan_out);
    end
    $fwrite(stream, "end %0d\n", shifts);
    $fclose(stream);
    $display("top_scan_tb: %0d shift cycles written to %s", shifts, stream_path);
    $finish;
  end

endmodule
