`timescale 1ns / 1ps

module mee_tb;
  import mee_ref_pkg::*;

  // REGISTER ADDRESSES
  localparam bit [15:0] REG_ID = 16'h00;
  localparam bit [15:0] REG_CTRL = 16'h01;
  localparam bit [15:0] REG_STATUS = 16'h02;
  localparam bit [15:0] REG_HASH_KEY_LO = 16'h04;
  localparam bit [15:0] REG_HASH_KEY_HI = 16'h05;
  localparam bit [15:0] REG_TREE_KEY0 = 16'h08;
  localparam bit [15:0] REG_BOOT_NONCE = 16'h0C;
  localparam bit [15:0] REG_KEY_DATA0 = 16'h10;
  localparam bit [15:0] REG_KEY_CMD = 16'h14;
  localparam bit [15:0] REG_KEY_STATUS = 16'h15;
  localparam bit [15:0] REG_ERR_LINE_MAC = 16'h18;
  localparam bit [15:0] REG_ERR_NODE_MAC = 16'h19;
  localparam bit [15:0] REG_ERR_STALE_RSP = 16'h1A;
  localparam bit [15:0] REG_BIST_RESULT0 = 16'h20;
  localparam bit [15:0] REG_BIST_RESULT1 = 16'h21;

  // LINK DEPTHS
  localparam int FAB_REQ_DEPTH = 3;
  localparam int DRAM_RSP_DEPTH = 3;

  localparam bit [31:0] ENGINE_ID = 32'h4D45_0001;
  localparam bit [31:0] TAP_IDCODE = 32'h1BE3_3001;
  localparam bit [31:0] SECOND_IDCODE = 32'h0A5C_3001;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Minimum reset lengths in cycles of each domain's clock
  localparam int RST_CYCLES = 240;
  localparam int RING_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 4;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.714;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #20.0 tck = ~tck;
  end

  // The bench samples and drives every link on the falling edge of its clock. Inputs changed on
  // the rising edge raced the design's flops in the simulator.
  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [39:0] scan_out;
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
  logic dram_rsp_valid = 1'b0;
  logic [9:0] dram_rsp_id = '0;
  logic [511:0] dram_rsp_data = '0;
  logic [63:0] dram_rsp_meta = '0;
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
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(40'h0),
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
    .dram_rsp_valid(dram_rsp_valid),
    .dram_rsp_id(dram_rsp_id),
    .dram_rsp_data(dram_rsp_data),
    .dram_rsp_meta(dram_rsp_meta),
    .dram_rsp_ready(dram_rsp_ready),
    .dram_rsp_credit(dram_rsp_credit));

  // SECOND TAP OF A CHAIN
  // The falling-edge flop retimes the engine's rising-edge TDO for the next device.
  logic chain_mode = 1'b0;
  logic retimed_tdo = 1'b0;
  logic second_tdo;

  always @(negedge tck)
    retimed_tdo <= tdo;

  mee_tap_model #(.IDCODE(SECOND_IDCODE)) second_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(retimed_tdo),
    .tdo(second_tdo));

  wire chain_tdo = chain_mode ? second_tdo : tdo;

  // CHECKS AND REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void phase(input string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  function automatic bit [7:0] word_differences(input bit [511:0] seen, input bit [511:0] expected);
    bit [7:0] words;
    for (int w = 0; w < 8; w++)
      words[w] = (seen[64 * w +: 64] != expected[64 * w +: 64]);
    return words;
  endfunction

  function automatic string kind_name(input bit write);
    return write ? "write" : "read";
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  bit trace_progress = 0;

  always @(negedge clk)
    if (trace_progress && cycle % 5000 == 0) begin
      $display("cycle %0d: %0d requests, %0d responses, %0d outstanding, DRAM %0d reads %0d writes %0d pending, ready %b%b",
               cycle, requests_sent, responses_seen, outstanding_count, dram_reads_total, dram_writes_total,
               dram_pending.size(), fab_req_ready, dram_rsp_ready);
      $fflush();
    end

  always @(negedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $display("  fabric: %0d queued, %0d outstanding, %0d credits, last response at cycle %0d", fab_queue.size(),
               outstanding_count, fab_credits, last_response_cycle);
      $display("  DRAM: %0d responses pending, %0d response credits, %0d requests outstanding", dram_pending.size(),
               dram_rsp_credits, dram_req_outstanding);
      for (int i = 0; i < 256; i++)
        if (outstanding[i]) begin
          $display("  oldest id %0d line %h %s sent at cycle %0d", i, sent_addr[i], kind_name(expect_write[i]),
                   sent_cycle[i]);
          break;
        end
      $finish;
    end

  // REFERENCE STATE
  engine_model model = new();
  bit [63:0] hash_key = 64'h0;
  bit [127:0] tree_key = 128'h0;
  bit [31:0] nonce = 32'h0;
  bit [31:0] next_nonce = 32'h1000_0001;

  // Lines of non-zero writes waiting for their DRAM write, in request order
  typedef struct {
    bit [511:0] plain;
    bit [127:0] key;
  } pending_write_t;
  pending_write_t write_queue [bit [26:0]][$];
  bit [55:0] last_version [bit [26:0]];
  int need_dram [bit [26:0]];
  int meta_writes [bit [27:0]];
  longint data_writes_checked = 0;
  longint meta_writes_checked = 0;
  bit [27:0] bitmap_writes [$];           // bitmap-line writes on dram_req, in order

  function automatic void clear_reference();
    model.wipe();
    write_queue.delete();
    last_version.delete();
    need_dram.delete();
    meta_writes.delete();
  endfunction

  // READY LEVELS
  // The engine may show ready only after the bench has asked for the enable.
  bit allow_ready = 0;
  longint ready_grace_until = 0;

  always @(negedge clk)
    if (!allow_ready && cycle > ready_grace_until && (fab_req_ready === 1'b1 || dram_rsp_ready === 1'b1))
      fail($sformatf("ready high before the enable (fab_req_ready %b dram_rsp_ready %b)", fab_req_ready,
                     dram_rsp_ready));

  // The partner discards responses to requests taken before dram_rsp_ready fell, which is safe only
  // while ready stays low for longer than the 140-cycle round trip.
  bit dram_rsp_ready_level = 0;
  longint dram_rsp_ready_fell = 0;

  always @(negedge clk) begin
    if (dram_rsp_ready_level && dram_rsp_ready !== 1'b1)
      dram_rsp_ready_fell = cycle;
    if (!dram_rsp_ready_level && dram_rsp_ready === 1'b1 && dram_rsp_ready_fell > 0
        && cycle - dram_rsp_ready_fell <= 140)
      fail($sformatf("dram_rsp_ready was low for only %0d cycles", cycle - dram_rsp_ready_fell));
    dram_rsp_ready_level = (dram_rsp_ready === 1'b1);
  end

  function automatic void forbid_ready(input int grace);
    allow_ready = 0;
    ready_grace_until = cycle + grace;
  endfunction

  // FABRIC LINK
  typedef struct {
    bit write;
    bit [26:0] addr;
    bit [6:0] key_id;
    bit [511:0] data;
    bit loose;
  } fab_request_t;

  fab_request_t fab_queue [$];
  int fab_credits = 0;
  bit fab_req_ready_seen = 0;
  bit outstanding [256];
  bit [1:0] expect_status [256];
  bit [511:0] expect_data [256];
  bit expect_loose [256];
  bit expect_write [256];
  longint sent_cycle [256];
  bit [26:0] sent_addr [256];
  int outstanding_count = 0;
  int next_id = 0;
  longint requests_sent = 0;
  longint responses_seen = 0;
  longint last_response_cycle = 0;
  longint first_response_cycle = 0;
  longint last_send_cycle = 0;
  int rsp_credit_owed = 0;
  int rsp_credit_hold = 0;
  bit random_rsp_credit = 0;
  int stray_valid_cycles = 0;
  longint credit_stall_cycles = 0;
  longint fab_rsp_cycle [256];
  int fab_rsp_window = 0;                 // responses the engine may still send
  bit fab_rsp_ready_seen = 0;

  // LINE-BUFFER RING
  // Each slice hands out its 64 line-buffer entries in request order, and a read keeps its entry
  // until its DRAM data is back and checked. While such a read waits, its slice must not answer the
  // request 64 places after it, which would have taken the same entry. Only reads that must return
  // non-zero data with OK are followed, because only their DRAM reads are certain.
  localparam int LINE_ENTRIES = 64;

  typedef struct {
    longint place;
    bit [26:0] line;
    longint sent;
    int id;
  } data_read_t;

  longint slice_requests [4];             // requests sent to each slice
  longint request_place [256];            // place of each outstanding id in its slice's order
  data_read_t data_reads [4][$];          // reads still waiting for DRAM data, in request order
  bit [26:0] slice_read_line [bit [9:0]]; // slices' data-line reads at the partner, by DRAM id
  longint slice_read_issued [bit [9:0]];
  longint entry_span = 0;                 // most requests answered past a waiting read

  function automatic int slice_of(input bit [26:0] line);
    return int'(line[7:6]);
  endfunction

  function automatic void drop_data_reads();
    for (int slice = 0; slice < 4; slice++)
      data_reads[slice].delete();
  endfunction

  function automatic void entry_request(input int id, input bit [26:0] line, input bit write);
    int slice;
    slice = slice_of(line);
    request_place[id] = slice_requests[slice];
    slice_requests[slice]++;
    if (!write && !expect_loose[id] && expect_status[id] == STATUS_OK && expect_data[id] != 0)
      data_reads[slice].push_back('{place: request_place[id], line: line, sent: cycle, id: id});
  endfunction

  function automatic void entry_response(input int id);
    int slice;
    longint span;
    slice = slice_of(sent_addr[id]);
    if (data_reads[slice].size() > 0) begin
      span = request_place[id] - data_reads[slice][0].place;
      if (span > entry_span)
        entry_span = span;
      if (span >= LINE_ENTRIES)
        fail($sformatf("slice %0d answered id %0d %0d requests after a read of line %h that still waits for its DRAM data in the same entry",
                       slice, id, span, data_reads[slice][0].line));
    end
    for (int i = 0; i < data_reads[slice].size(); i++)
      if (data_reads[slice][i].id == id && data_reads[slice][i].place == request_place[id]) begin
        data_reads[slice].delete(i);
        break;
      end
  endfunction

  function automatic void entry_dram_read(input bit [9:0] id, input bit [27:0] addr);
    if (!addr[27] && id[8:6] < 3'd4) begin
      slice_read_line[id] = addr[26:0];
      slice_read_issued[id] = cycle;
    end
  endfunction

  // The data may belong to any read of the line that reached the fabric link before the DRAM read.
  function automatic void entry_dram_response(input bit [9:0] id);
    int slice;
    if (!slice_read_line.exists(id))
      return;
    slice = slice_of(slice_read_line[id]);
    for (int i = data_reads[slice].size() - 1; i >= 0; i--)
      if (data_reads[slice][i].line == slice_read_line[id] && data_reads[slice][i].sent < slice_read_issued[id])
        data_reads[slice].delete(i);
    slice_read_line.delete(id);
    slice_read_issued.delete(id);
  endfunction

  initial
    for (int i = 0; i < 256; i++) begin
      outstanding[i] = 0;
      expect_status[i] = 0;
      expect_data[i] = 0;
      expect_loose[i] = 0;
      expect_write[i] = 0;
      sent_cycle[i] = 0;
      sent_addr[i] = 0;
      fab_rsp_cycle[i] = 0;
    end

  function automatic int free_id();
    for (int k = 0; k < 256; k++) begin
      int id;
      id = (next_id + k) % 256;
      if (!outstanding[id])
        return id;
    end
    return -1;
  endfunction

  function automatic void drop_fabric();
    fab_queue.delete();
    drop_data_reads();
    slice_read_line.delete();
    slice_read_issued.delete();
    for (int i = 0; i < 256; i++)
      outstanding[i] = 0;
    outstanding_count = 0;
    rsp_credit_owed = 0;
  endfunction

  always @(negedge clk) begin
    int id;
    fab_request_t request;
    bit [1:0] status;
    bit [511:0] data;

    // credits
    if (fab_req_ready !== 1'b1) begin
      fab_credits = 0;
      drop_data_reads();
    end
    else if (!fab_req_ready_seen)
      fab_credits = FAB_REQ_DEPTH;
    else if (fab_req_credit === 1'b1)
      fab_credits++;
    if (fab_req_ready === 1'b1 && fab_req_credit === 1'b1 && !fab_req_ready_seen)
      fail("fab_req_credit in the cycle that fab_req_ready rose");
    if (fab_credits > FAB_REQ_DEPTH)
      fail("more fab_req credits returned than the engine's depth");
    fab_req_ready_seen = (fab_req_ready === 1'b1);

    // response
    // a valid while ready is low is not a transfer
    if (!fab_rsp_ready)
      fab_rsp_window = 0;
    else if (!fab_rsp_ready_seen)
      fab_rsp_window = 16;
    fab_rsp_ready_seen = fab_rsp_ready;
    if (fab_rsp_valid === 1'b1 && fab_rsp_ready) begin
      id = fab_rsp_id;
      if (fab_rsp_window == 0)
        fail("fab_rsp response sent with no fabric credit left");
      else
        fab_rsp_window--;
      responses_seen++;
      last_response_cycle = cycle;
      if (first_response_cycle < 0)
        first_response_cycle = cycle;
      if (!outstanding[id])
        fail($sformatf("response for id %0d, which is not outstanding", id));
      else begin
        fab_rsp_cycle[id] = cycle;
        if (!expect_loose[id] && fab_rsp_status != expect_status[id])
          fail($sformatf("%s of line %h id %0d: status %0d, expected %0d", kind_name(expect_write[id]),
                         sent_addr[id], id, fab_rsp_status, expect_status[id]));
        else if (expect_loose[id] && !(fab_rsp_status == STATUS_OK && fab_rsp_data == expect_data[id])
                 && !(fab_rsp_status == STATUS_INTEGRITY && fab_rsp_data == 0))
          fail($sformatf("read of line %h id %0d across a rekey: status %0d, neither the old line nor INTEGRITY",
                         sent_addr[id], id, fab_rsp_status));
        else if (!expect_loose[id] && fab_rsp_data != expect_data[id])
          fail($sformatf("%s of line %h id %0d: 64-bit words %b differ, word 7 %h, expected %h",
                         kind_name(expect_write[id]), sent_addr[id], id, word_differences(fab_rsp_data, expect_data[id]),
                         fab_rsp_data[511:448], expect_data[id][511:448]));
        entry_response(id);
        outstanding[id] = 0;
        outstanding_count--;
        rsp_credit_owed++;
      end
    end

    // response credits, returned at once or after a random hold
    fab_rsp_credit <= 1'b0;
    if (rsp_credit_hold > 0)
      rsp_credit_hold--;
    else if (rsp_credit_owed > 0 && fab_rsp_ready) begin
      fab_rsp_credit <= 1'b1;
      rsp_credit_owed--;
      fab_rsp_window++;
      if (random_rsp_credit)
        rsp_credit_hold = ($urandom % 4 == 0) ? $urandom % 12 : 0;
    end

    // request
    fab_req_valid <= 1'b0;
    if (fab_queue.size() > 0 && fab_req_ready === 1'b1 && fab_credits == 0)
      credit_stall_cycles++;
    if (stray_valid_cycles > 0) begin
      stray_valid_cycles--;
      if (fab_req_ready !== 1'b1) begin
        fab_req_valid <= 1'b1;
        fab_req_write <= 1'($urandom);
        fab_req_addr <= 27'($urandom);
        fab_req_id <= 8'($urandom);
        fab_req_data <= {16{$urandom}};
      end
    end
    else if (fab_queue.size() > 0 && fab_credits > 0 && fab_req_ready === 1'b1) begin
      id = free_id();
      if (id >= 0) begin
        request = fab_queue.pop_front();
        next_id = (id + 1) % 256;
        fab_req_valid <= 1'b1;
        fab_req_write <= request.write;
        fab_req_addr <= request.addr;
        fab_req_key_id <= request.key_id;
        fab_req_id <= 8'(id);
        fab_req_data <= request.write ? request.data : {16{$urandom}};
        fab_credits--;
        outstanding[id] = 1;
        outstanding_count++;
        requests_sent++;
        last_send_cycle = cycle;
        sent_cycle[id] = cycle;
        sent_addr[id] = request.addr;
        expect_write[id] = request.write;
        expect_loose[id] = request.loose;
        if (request.write) begin
          model.write(request.addr, request.key_id, request.data);
          if (request.data != 0)
            write_queue[request.addr].push_back('{plain: request.data, key: model.keys[request.key_id]});
          expect_status[id] = STATUS_OK;
          expect_data[id] = 0;
        end
        else begin
          model.expect_read(request.addr, request.key_id, status, data);
          expect_status[id] = status;
          expect_data[id] = data;
          if (!model.is_zero(request.addr)) begin
            if (need_dram.exists(request.addr))
              need_dram[request.addr]++;
            else
              need_dram[request.addr] = 1;
          end
          if (request.loose)
            expect_data[id] = model.plain.exists(request.addr) ? model.plain[request.addr] : 0;
        end
        entry_request(id, request.addr, request.write);
      end
    end
  end

  task automatic fab_write(input bit [26:0] addr, input int key_id, input bit [511:0] data);
    fab_queue.push_back('{write: 1, addr: addr, key_id: 7'(key_id), data: data, loose: 0});
  endtask

  task automatic fab_read(input bit [26:0] addr, input int key_id);
    fab_queue.push_back('{write: 0, addr: addr, key_id: 7'(key_id), data: 0, loose: 0});
  endtask

  // A read whose outcome depends on a rekey that is in progress
  task automatic fab_read_loose(input bit [26:0] addr, input int key_id);
    fab_queue.push_back('{write: 0, addr: addr, key_id: 7'(key_id), data: 0, loose: 1});
  endtask

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int w = 0; w < 16; w++)
      line[32 * w +: 32] = $urandom;
    line[0] = 1'b1;
    return line;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_fabric_idle(input int limit = 200000);
    longint start;
    start = cycle;
    while (fab_queue.size() > 0 || outstanding_count > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("fabric not idle after %0d cycles: %0d queued, %0d outstanding", limit, fab_queue.size(),
                       outstanding_count));
        for (int i = 0; i < 256; i++)
          if (outstanding[i]) begin
            $display("  outstanding id %0d line %h %s sent at cycle %0d", i, sent_addr[i],
                     kind_name(expect_write[i]), sent_cycle[i]);
            break;
          end
        finish_run();
      end
    end
  endtask

  // DRAM MODEL
  // Sparse 16 GiB store of written lines and their metadata. Requests are taken at once and
  // answered after a latency. Responses of different lines can pass each other, those of one line
  // keep their order.
  bit [511:0] dram_data [bit [27:0]];
  bit [63:0] dram_meta [bit [27:0]];
  bit [511:0] dram_history_data [bit [27:0]][$];
  bit [63:0] dram_history_meta [bit [27:0]][$];
  bit [511:0] replay_data [bit [27:0]];
  bit [63:0] replay_meta [bit [27:0]];
  longint line_release [bit [27:0]];
  int dram_reads [bit [27:0]];

  typedef struct {
    longint due;
    bit [9:0] id;
    bit [511:0] data;
    bit [63:0] meta;
    int epoch;
  } dram_response_t;

  dram_response_t dram_pending [$];
  int dram_latency = 40;
  int dram_jitter = 8;
  bit dram_discard_on_ready_fall = 1;
  int dram_req_credit_delay = 2;
  int dram_credit_spacing = 0;            // least cycles between two dram_req credits
  bit dram_random_credit = 0;
  longint dram_credit_due [$];
  int dram_req_outstanding = 0;
  int dram_rsp_credits = 0;
  bit dram_rsp_ready_seen = 0;
  int dram_ready_epoch = 0;
  int dram_hold_until_epoch = 0;
  longint dram_reads_total = 0;
  longint tree_reads_total = 0;           // reads of tree nodes, bitmap lines and bitmap-tree nodes
  longint dram_writes_total = 0;
  longint dram_data_writes = 0;
  longint last_dram_rsp_cycle = 0;
  bit [9:0] last_dram_rsp_id = 0;
  bit check_ciphertext = 1;
  bit inject_fault = 0;
  bit fault_injected = 0;
  int stray_dram_rsp_cycles = 0;

  function automatic void check_data_write(input bit [26:0] addr, input bit [511:0] data, input bit [63:0] meta);
    pending_write_t entry;
    bit [55:0] first;
    bit [55:0] limit;
    bit [511:0] cipher;
    bit [63:0] mac;
    bit found;
    if (!write_queue.exists(addr) || write_queue[addr].size() == 0) begin
      fail($sformatf("DRAM write of data line %h with no write of that line pending", addr));
      return;
    end
    entry = write_queue[addr].pop_front();
    if (!check_ciphertext)
      return;
    first = last_version.exists(addr) ? last_version[addr] + 1 : 56'd1;
    limit = model.writes.exists(addr) ? 56'(model.writes[addr]) : 56'd0;
    found = 0;
    for (bit [55:0] version = first; version <= limit && !found; version++) begin
      cipher = encrypt_line(entry.plain, entry.key, version, nonce, addr, hash_key, mac);
      if (cipher == data) begin
        found = 1;
        last_version[addr] = version;
        if (mac != meta)
          fail($sformatf("line MAC of data line %h version %0d: %h, expected %h", addr, version, meta, mac));
      end
    end
    if (!found)
      fail($sformatf("DRAM write of data line %h is not the reference ciphertext for versions %0d to %0d", addr,
                     first, limit));
    data_writes_checked++;
  endfunction

  function automatic void check_meta_write(input bit [27:0] addr, input bit [511:0] data, input bit [63:0] meta);
    region_t region;
    bit [63:0] expected;
    bit [55:0] parent;
    region = region_of(addr);
    if (meta_writes.exists(addr))
      meta_writes[addr]++;
    else
      meta_writes[addr] = 1;
    parent = 56'(meta_writes[addr]);
    if (region == KIND_NONE) begin
      fail($sformatf("DRAM write to %h, outside the memory map", addr));
      return;
    end
    if (region == KIND_BITMAP) begin
      bitmap_writes.push_back(addr);
      expected = meta_mac(PAD_BITMAP, data, tree_key, hash_key, nonce, addr, parent);
      if (expected != meta)
        fail($sformatf("bitmap line %h write %0d: MAC %h, expected %h", addr, parent, meta, expected));
    end
    else begin
      expected = meta_mac(PAD_NODE, data, tree_key, hash_key, nonce, addr, parent);
      if (expected != data[511:448])
        fail($sformatf("tree node %h write %0d: MAC %h, expected %h", addr, parent, data[511:448], expected));
    end
    meta_writes_checked++;
  endfunction

  always @(negedge clk) begin
    bit [27:0] addr;
    dram_response_t response;
    longint due;
    int pick;

    // request side
    dram_req_credit <= 1'b0;
    if (dram_credit_due.size() > 0 && dram_credit_due[0] <= cycle) begin
      void'(dram_credit_due.pop_front());
      if (dram_req_ready) begin
        dram_req_credit <= 1'b1;
        dram_req_outstanding--;
      end
    end
    if (dram_req_valid === 1'b1 && dram_req_ready) begin
      addr = dram_req_addr;
      dram_req_outstanding++;
      if (dram_req_outstanding > 16)
        fail("engine sent more dram_req than its 16 credits");
      due = cycle + dram_req_credit_delay + (dram_random_credit ? $urandom % 24 : 0);
      if (dram_credit_due.size() > 0 && dram_credit_due[$] + dram_credit_spacing > due)
        due = dram_credit_due[$] + dram_credit_spacing;
      dram_credit_due.push_back(due);
      if (dram_req_write) begin
        dram_writes_total++;
        if (!addr[27]) begin
          dram_data_writes++;
          check_data_write(addr[26:0], dram_req_data, dram_req_meta);
        end
        else
          check_meta_write(addr, dram_req_data, dram_req_meta);
        if (dram_data.exists(addr)) begin
          dram_history_data[addr].push_back(dram_data[addr]);
          dram_history_meta[addr].push_back(dram_meta[addr]);
        end
        dram_data[addr] = dram_req_data;
        dram_meta[addr] = dram_req_meta;
      end
      else begin
        dram_reads_total++;
        if (addr[27])
          tree_reads_total++;
        if (dram_reads.exists(addr))
          dram_reads[addr]++;
        else
          dram_reads[addr] = 1;
        entry_dram_read(dram_req_id, addr);
        if (!addr[27]) begin
          if (!need_dram.exists(addr[26:0]) || need_dram[addr[26:0]] == 0)
            fail($sformatf("DRAM read of data line %h, which is known zero to every read in flight", addr));
          else
            need_dram[addr[26:0]]--;
        end
        response.id = dram_req_id;
        if (replay_data.exists(addr)) begin
          response.data = replay_data[addr];
          response.meta = replay_meta[addr];
        end
        else begin
          response.data = dram_data.exists(addr) ? dram_data[addr] : 512'h0;
          response.meta = dram_meta.exists(addr) ? dram_meta[addr] : 64'h0;
        end
        // +inject_fault damages one data line unseen by the reference, to show that the bench fails
        if (inject_fault && !addr[27] && !fault_injected) begin
          response.data[7] = ~response.data[7];
          fault_injected = 1;
        end
        due = cycle + dram_latency + (dram_jitter > 0 ? $urandom % (dram_jitter + 1) : 0);
        if (line_release.exists(addr) && line_release[addr] >= due)
          due = line_release[addr] + 1;
        line_release[addr] = due;
        response.due = due;
        response.epoch = dram_ready_epoch;
        dram_pending.push_back(response);
      end
    end

    // response credits
    if (dram_rsp_ready !== 1'b1) begin
      if (dram_rsp_ready_seen) begin
        dram_ready_epoch++;
        if (dram_discard_on_ready_fall)
          dram_pending.delete();
      end
      dram_rsp_credits = 0;
    end
    else if (!dram_rsp_ready_seen)
      dram_rsp_credits = DRAM_RSP_DEPTH;
    else if (dram_rsp_credit === 1'b1)
      dram_rsp_credits++;
    if (dram_rsp_credits > DRAM_RSP_DEPTH)
      fail("more dram_rsp credits returned than the engine's depth");
    dram_rsp_ready_seen = (dram_rsp_ready === 1'b1);

    // response side
    dram_rsp_valid <= 1'b0;
    if (stray_dram_rsp_cycles > 0) begin
      stray_dram_rsp_cycles--;
      if (dram_rsp_ready !== 1'b1) begin
        dram_rsp_valid <= 1'b1;
        dram_rsp_id <= 10'($urandom);
        dram_rsp_data <= {16{$urandom}};
        dram_rsp_meta <= {$urandom, $urandom};
      end
    end
    else if (dram_rsp_ready === 1'b1 && dram_rsp_credits > 0) begin
      pick = -1;
      for (int i = 0; i < dram_pending.size(); i++)
        if (dram_pending[i].due <= cycle && (pick < 0 || dram_pending[i].due < dram_pending[pick].due))
          pick = i;
      if (pick >= 0) begin
        response = dram_pending[pick];
        dram_pending.delete(pick);
        dram_rsp_valid <= 1'b1;
        dram_rsp_id <= response.id;
        entry_dram_response(response.id);
        dram_rsp_data <= response.data;
        dram_rsp_meta <= response.meta;
        dram_rsp_credits--;
        last_dram_rsp_cycle = cycle;
        last_dram_rsp_id = response.id;
      end
    end
  end

  task automatic wait_written(input bit [26:0] addr);
    int waited;
    waited = 0;
    while (write_queue.exists(addr) && write_queue[addr].size() > 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("write of line %h never reached DRAM", addr));
  endtask

  task automatic dram_corrupt(input bit [27:0] addr, input int bit_index);
    if (!dram_data.exists(addr))
      fail($sformatf("corruption of DRAM line %h, which was never written", addr));
    else if (bit_index >= 512)
      dram_meta[addr][bit_index - 512] = ~dram_meta[addr][bit_index - 512];
    else
      dram_data[addr][bit_index] = ~dram_data[addr][bit_index];
  endtask

  // Waits for the bitmap-line writes that a run of evictions must cause, then for any extra one,
  // and compares their lines in order.
  task automatic expect_bitmap_writes(input bit [27:0] lines [$], input string when);
    int waited;
    waited = 0;
    while (bitmap_writes.size() < lines.size() && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(200);
    if (bitmap_writes != lines) begin
      fail($sformatf("%s: %0d bitmap-line writes, expected %0d", when, bitmap_writes.size(), lines.size()));
      foreach (bitmap_writes[i])
        $display("  written %h", bitmap_writes[i]);
      foreach (lines[i])
        $display("  expected %h", lines[i]);
    end
  endtask

  // RING MASTER
  bit [31:0] ring_rx [$];
  bit trace_ring = 0;

  always @(negedge ring_clk) begin
    if (trace_ring && ring_in_valid)
      $display("%0t ring in %h", $realtime, ring_in_data);
    if (trace_ring && ring_out_valid === 1'b1)
      $display("%0t ring out %h", $realtime, ring_out_data);
    if (!ring_rst_n)
      ring_rx.delete();
    else if (ring_out_valid === 1'b1)
      ring_rx.push_back(ring_out_data);
  end

  task automatic ring_send(input bit [31:0] words [$]);
    foreach (words[i]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= words[i];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // One register access; returns 0 when no answer came.
  task automatic ring_try(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                          output bit ok, input int limit = 400, input bit immediate = 0);
    bit [31:0] words [$];
    bit [31:0] header;
    int waited;
    ok = 0;
    rdata = 0;
    if (!immediate)
      @(negedge ring_clk);
    ring_rx.delete();
    words.push_back({1'b1, write, 6'd0, 8'd0, addr});
    if (write)
      words.push_back(wdata);
    ring_send(words);
    waited = 0;
    while (ring_rx.size() < 2 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx.size() < 2)
      return;
    header = ring_rx.pop_front();
    rdata = ring_rx.pop_front();
    if (header != {1'b0, write, 6'd0, 8'd0, addr}) begin
      fail($sformatf("ring response header %h for %s of %h", header, kind_name(write), addr));
      return;
    end
    if (write && rdata != wdata)
      fail($sformatf("ring write of %h echoed %h, expected %h", addr, rdata, wdata));
    ok = 1;
  endtask

  task automatic ring_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    ring_try(1, addr, data, unused, ok);
    if (!ok)
      fail($sformatf("no ring response to the write of register %h", addr));
  endtask

  task automatic ring_read(input bit [15:0] addr, output bit [31:0] data);
    bit ok;
    ring_try(0, addr, 0, data, ok);
    if (!ok)
      fail($sformatf("no ring response to the read of register %h", addr));
  endtask

  task automatic ring_expect(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    ring_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // ACCESSES RIGHT AFTER A RESET
  // Called in the falling edge where the reset pin rises. The ring master waits two ring_clk
  // cycles before its first word, and the tester holds tms at 1 for two tck cycles, while the
  // synchronisers release. The access starts right at the end of that wait. A miss is counted and
  // the access repeated.
  localparam int RING_MASTER_WAIT = 2;      // ring_clk cycles
  localparam int TAP_RESET_WAIT = 2;        // tck cycles
  int ring_first_misses = 0;
  int tap_first_misses = 0;

  task automatic ring_first_access();
    bit [31:0] data;
    bit ok;
    repeat (RING_MASTER_WAIT) @(negedge ring_clk);
    ring_try(0, REG_ID, 0, data, ok, 100, 1);
    if (!ok || data != ENGINE_ID) begin
      ring_first_misses++;
      ring_expect(REG_ID, ENGINE_ID);
    end
  endtask

  task automatic tap_first_access();
    bit [127:0] value;
    tms <= 1'b1;
    repeat (TAP_RESET_WAIT) @(negedge tck);
    tms <= 1'b0;
    tdi <= 1'b0;
    @(posedge tck);
    tap_dr(32, 0, value);
    if (value[31:0] != TAP_IDCODE) begin
      tap_first_misses++;
      tap_reset();
      tap_check_idcode();
    end
  endtask

  function automatic void report_first_access();
    if (ring_first_misses > 0)
      fail($sformatf("%0d ring commands sent right after the master's %0d-cycle wait behind ring_rst_n were lost",
                     ring_first_misses, RING_MASTER_WAIT));
    if (tap_first_misses > 0)
      fail($sformatf("%0d TAP scans begun right after the %0d tck cycles of tms at 1 behind trst_n went wrong",
                     tap_first_misses, TAP_RESET_WAIT));
  endfunction

  // ENGINE BRING-UP
  function automatic bit [127:0] make_key(input int id, input int generation);
    return {32'h6b65_7900 + 32'(id), 32'(generation), 32'h5a5a_0000 ^ 32'(id * 7919), 32'hc3c3_0000 + 32'(generation)};
  endfunction

  task automatic load_key(input int id, input bit [127:0] key);
    bit [31:0] status;
    int polls;
    for (int w = 0; w < 4; w++)
      ring_write(REG_KEY_DATA0 + 16'(w), key[32 * w +: 32]);
    ring_write(REG_KEY_CMD, 32'(id));
    polls = 0;
    do begin
      ring_read(REG_KEY_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail($sformatf("KEY_BUSY still set after loading key %0d", id));
    model.set_key(id, key);
  endtask

  // H and the tree key stay the same over resets and only the nonce changes, so pads of one place
  // and count repeat unless the nonce enters them.
  task automatic load_secrets();
    if (hash_key == 0) begin
      hash_key = {$urandom, $urandom} | 64'h1;
      tree_key = {$urandom, $urandom, $urandom, $urandom};
    end
    nonce = next_nonce;
    next_nonce = next_nonce + 32'h0001_0003;
    ring_write(REG_HASH_KEY_LO, hash_key[31:0]);
    ring_write(REG_HASH_KEY_HI, hash_key[63:32]);
    for (int w = 0; w < 4; w++)
      ring_write(REG_TREE_KEY0 + 16'(w), tree_key[32 * w +: 32]);
    ring_write(REG_BOOT_NONCE, nonce);
  endtask

  task automatic wait_engine_ready(input int limit = 20000);
    int waited;
    waited = 0;
    while (!(fab_req_ready === 1'b1 && dram_rsp_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("fab_req_ready and dram_rsp_ready did not rise after the enable");
      finish_run();
    end
    wait_cycles(4);
  endtask

  task automatic enable_engine();
    bit [31:0] status;
    allow_ready = 1;
    ring_write(REG_CTRL, 32'h1);
    ring_read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS %h after the enable: ENABLED is clear", status));
    wait_engine_ready();
  endtask

  task automatic bring_up(input int key_ids [$]);
    load_secrets();
    foreach (key_ids[i])
      load_key(key_ids[i], make_key(key_ids[i], 0));
    enable_engine();
  endtask

  // Partner ready levels follow the core reset.
  task automatic partners_ready();
    fab_rsp_ready <= 1'b1;
    dram_req_ready <= 1'b1;
  endtask

  task automatic partners_reset();
    fab_rsp_ready <= 1'b0;
    dram_req_ready <= 1'b0;
    dram_credit_due.delete();
    dram_req_outstanding = 0;
  endtask

  task automatic pulse_rst(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    forbid_ready(4);
    partners_reset();
    drop_fabric();
    repeat (cycles) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    stray_valid_cycles = 3;
    stray_dram_rsp_cycles = 3;
    clear_reference();
    wait_cycles(8);
    partners_ready();
  endtask

  // The design's assertions wait for the power-on reset, because its reset pipelines power up in
  // any state and can let an assertion sample garbage on the first clock edges.
  initial $assertoff;

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RST_CYCLES + 4) @(negedge clk);
    repeat (RING_RST_CYCLES) @(negedge ring_clk);
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    $asserton;
    wait_cycles(8);
    partners_ready();
    wait_cycles(300);
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling edge, and TDO is read 1 ns before the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    #19;
    tdo_value = chain_tdo;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_scan(input bit ir_scan, input int length, input bit [127:0] value_in,
                          output bit [127:0] value_out);
    bit unused;
    bit out_bit;
    value_out = 0;
    tap_step(1, 0, unused);
    if (ir_scan)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value_in[i], out_bit);
      value_out[i] = out_bit;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // The same scan with a stop in Pause after bit split - 1
  task automatic tap_scan_paused(input bit ir_scan, input int length, input int split, input bit [127:0] value_in,
                                 output bit [127:0] value_out);
    bit unused;
    bit out_bit;
    value_out = 0;
    tap_step(1, 0, unused);
    if (ir_scan)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, value_in[i], out_bit);
      value_out[i] = out_bit;
      if (i == split - 1) begin
        repeat (3) tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(input bit [3:0] instruction);
    bit [127:0] captured;
    tap_scan(1, 4, 128'(instruction), captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("IR capture %b, expected 01 in its low bits", captured[3:0]));
  endtask

  task automatic tap_dr(input int length, input bit [127:0] value_in, output bit [127:0] value_out);
    tap_scan(0, length, value_in, value_out);
  endtask

  task automatic tap_check_idcode();
    bit [127:0] value;
    tap_dr(32, 0, value);
    if (value[31:0] != TAP_IDCODE)
      fail($sformatf("IDCODE %h, expected %h", value[31:0], TAP_IDCODE));
  endtask

  task automatic tap_bist_status(output bit [37:0] status);
    bit [127:0] value;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(38, 0, value);
    status = value[37:0];
  endtask

  // TRAFFIC ROUTINES
  function automatic bit [26:0] line_of(input int page, input int line);
    return 27'(page * 64 + line);
  endfunction

  int traffic_stop = 0;
  bit rekey_reads = 0;

  // Random reads and writes over a window of lines until traffic_stop is set
  task automatic background_traffic(input int base_page, input int pages, input int key_id);
    bit [26:0] addr;
    while (!traffic_stop) begin
      if (fab_queue.size() < 8) begin
        addr = line_of(base_page + $urandom % pages, $urandom % 64);
        case ($urandom % 4)
          0: fab_write(addr, key_id, random_line());
          1: fab_write(addr, key_id, 0);
          default: fab_read(addr, key_id);
        endcase
      end
      @(negedge clk);
    end
  endtask

  // Writes 2048 lines apart share the test line's node sets on every level from the leaf parents
  // up to the fourth and push those nodes out of the node cache. The leaf set is hashed and its
  // leaves outlive their parents, so the second write of each pair changes the leaf's tag by the
  // same value in both of its low 7-bit groups, which keeps the set and pushes the leaf out too.
  task automatic evict_nodes(input bit [26:0] line, input int count);
    for (int i = 0; i < count; i++) begin
      fab_write(line + 27'(2048 * (64 + i)), 0, random_line());
      fab_write(line ^ (27'(i + 1) << 10) ^ (27'(i + 1) << 17), 0, random_line());
    end
    wait_fabric_idle();
  endtask

  // Bitmap set of a page is shared by the pages 1024 apart in the same slice.
  task automatic evict_bitmap(input int page);
    fab_read(line_of(page + 1024, 5), 0);
    fab_read(line_of(page + 2048, 5), 0);
    fab_read(line_of(page + 3072, 5), 0);
    wait_fabric_idle();
  endtask

  // RUN: WORKLOAD
  // Cycles of the workload's rate window, set by a process that the run forks off.
  longint window_base;
  longint window_start;
  longint window_stop;

  // The stream's region and a far region 2^20 lines away, whose nodes share the stream's sets from
  // level 4 down. The seed picks the region base among four at which the stream lost rate and
  // random bases aligned to the 8,192-line region. Later parts of the run, up to 17,408 lines
  // into the region, work inside it.
  localparam int STREAM_LINES = 8192;
  localparam int FAR_LINES = 1024;
  localparam bit [26:0] FAR_OFFSET = 27'h10_0000;
  localparam int TREE_MISS_CYCLES = 5000;   // a request whose path misses, subtree write-back included
  bit [26:0] region_base = '0;

  function automatic bit [26:0] pick_region_base();
    bit [26:0] bases [4];
    bases = '{27'h259_0000, 27'h0DD_6000, 27'h32C_4000, 27'h278_6000};
    if (seed % 8 < 4)
      return bases[seed % 8];
    return 27'($urandom % (32'h800_0000 - 32'h8000)) & ~27'(STREAM_LINES - 1);
  endfunction

  function automatic bit [26:0] region_line(input int i);
    return region_base + 27'(i);
  endfunction

  // Reads lines in address order and returns the cycles from the first request to the last answer,
  // the first answer's latency and the rate between the 128th and the 896th answer.
  // The forked process reads module variables alone. One that read the task's own variables
  // crashed the sign-off simulator.
  int first_id;
  longint first_sent;
  longint first_answered;

  task automatic timed_reads(input bit [26:0] first_line, input int lines, output int total, output int first,
                             output int sustained);
    longint start;
    start = cycle;
    first_id = next_id;
    window_base = responses_seen;
    fork
      begin
        wait (outstanding[first_id]);
        first_sent = cycle;
        wait (!outstanding[first_id]);
        first_answered = cycle;
      end
      begin
        wait (responses_seen >= window_base + 128);
        window_start = cycle;
        wait (responses_seen >= window_base + 896);
        window_stop = cycle;
      end
    join_none
    for (int i = 0; i < lines; i++)
      fab_read(first_line + 27'(i), 0);
    wait_fabric_idle();
    total = int'(last_response_cycle - start);
    first = int'(first_answered - first_sent);
    sustained = int'((longint'(896 - 128) * 1000) / (window_stop - window_start));
  endtask

  task automatic run_workload();
    bit [26:0] far_base;
    longint start;
    longint stop;
    int lines;
    int figure;
    longint fetch_start;
    int fetch_cycles;
    int near_cycles;
    int near_first;
    int near_rate;
    int far_cycles;
    int far_first;
    int far_rate;
    bring_up('{0});
    check_ciphertext = 1;
    dram_latency = 60;
    dram_jitter = 16;
    region_base = pick_region_base();
    far_base = region_base ^ FAR_OFFSET;

    phase($sformatf("far region at line %h written before the stream", far_base));
    for (int i = 0; i < FAR_LINES; i++)
      fab_write(far_base + 27'(i), 0, random_line());
    wait_fabric_idle();

    // An all-zero write to the region's first line brings its path in from level 4, so the far
    // region's subtree is evicted here and not while the stream is timed.
    fab_write(region_line(0), 0, 0);
    wait_fabric_idle();

    // The partner answers in 140 cycles and returns each dram_req credit 2 to 25 cycles late.
    phase($sformatf("stream region at line %h", region_base));
    dram_latency = 140;
    dram_jitter = 0;
    dram_random_credit = 1;
    for (int page = 0; page < 128; page++)
      fab_read(region_line(line_of(page, 0)), 0);
    wait_fabric_idle();

    lines = STREAM_LINES;
    credit_stall_cycles = 0;
    start = cycle;
    window_base = responses_seen;

    // The sustained rate is taken over the middle three quarters of the responses, once every slice
    // has its first page and before the last ones drain. The four slices' AES finish exactly 0.5
    // line per cycle, so the first slice's head start and the last one's tail would otherwise
    // count against it.
    fork
      begin
        wait (responses_seen >= window_base + 1024);
        window_start = cycle;
        wait (responses_seen >= window_base + 7168);
        window_stop = cycle;
      end
    join_none
    for (int i = 0; i < lines; i++)
      fab_write(region_line(i), 0, random_line());
    wait_fabric_idle(100000);
    dram_random_credit = 0;
    stop = last_response_cycle;
    figure = int'((longint'(7168 - 1024) * 1000) / (window_stop - window_start));
    $display("FIGURE lines_per_kcycle %0d", figure);
    $display("workload: %0d lines in %0d cycles (%0d per 1000 cycles end to end), %0d of them waiting for fab_req credits",
             lines, stop - start, int'((longint'(lines) * 1000) / (stop - start)), credit_stall_cycles);
    $display("workload: %0d data and %0d metadata writes checked", data_writes_checked, meta_writes_checked);
    // A fault in the steer's pool or the tree can cost rate alone and still leave every line
    // correct, so the channel's 0.5 line per cycle is checked here as well as in sign-off.
    if (figure < 500)
      fail($sformatf("workload ran at %0d lines per 1000 cycles, below 500", figure));

    // The stream covered twice the node cache's reach, so the leaves of its first lines are in
    // DRAM now, and reading those lines in address order has the tree fetch leaves ahead of them.
    // The partner stays at 140 cycles, as for the far region's reads below.
    timed_reads(region_line(0), 1024, near_cycles, near_first, near_rate);
    $display("workload: 1024 reads of the region's first lines in %0d cycles, first answer after %0d, %0d lines per 1000 cycles from the 128th to the 896th",
             near_cycles, near_first, near_rate);

    // Pages 84 and 85 still have their leaf parents cached while their leaves are in DRAM. While
    // the first misses of a run wait for their leaves, the read-ahead must go on fetching the
    // leaves after them, or every leaf of the run costs a round trip of its own.
    fetch_start = cycle;
    for (int i = 64 * 84; i < 64 * 86; i++)
      fab_read(region_line(i), 0);
    wait_fabric_idle();
    fetch_cycles = int'(last_response_cycle - fetch_start);
    $display("FIGURE fetched_run_cycles %0d", fetch_cycles);
    if (fetch_cycles > 1400)
      fail($sformatf("128 reads on leaves in DRAM took %0d cycles, more than 1400", fetch_cycles));
    dram_latency = 60;
    dram_jitter = 16;

    for (int i = 0; i < 64; i++)
      fab_read(region_line($urandom % lines), 0);
    wait_fabric_idle();

    // The far region's path misses from level 4 down, and its level-4 node evicts the region's
    // whole cached subtree, hundreds of nodes. The first read waits for that and for a fetch and
    // check per level, and the others then follow as the region's own reads did.
    phase("far region read back in address order");
    dram_latency = 140;
    dram_jitter = 0;
    timed_reads(far_base, FAR_LINES, far_cycles, far_first, far_rate);
    $display("workload: %0d reads of the far region in %0d cycles, first answer after %0d, %0d lines per 1000 cycles from the 128th to the 896th",
             FAR_LINES, far_cycles, far_first, far_rate);
    if (far_first > TREE_MISS_CYCLES)
      fail($sformatf("read of far line %h, whose path missed, answered after %0d cycles, more than %0d", far_base,
                     far_first, TREE_MISS_CYCLES));
    if (far_cycles > near_cycles + TREE_MISS_CYCLES)
      fail($sformatf("%0d reads of the far region took %0d cycles, more than the region's own %0d and %0d more",
                     FAR_LINES, far_cycles, near_cycles, TREE_MISS_CYCLES));
    dram_latency = 60;
    dram_jitter = 16;
  endtask

  // PARTNER HOLDING ITS CREDITS
  // Entries of a slice are handed out in request order from 0 after a reset. Slice 0 takes a read
  // of a written line as its 26th request while the partner holds every dram_req credit, and
  // known-zero reads then go once round the entries. The read's entry must not be handed out again
  // before it is answered, and the engine must stay within its 16 credits.
  task automatic run_credit_hold();
    bit [26:0] line;
    int waited;
    phase("partner holds its dram_req credits while slice 0 goes round its entries");
    line = line_of(128, 0);
    fab_write(line, 0, random_line());
    for (int i = 0; i < 16; i++)
      fab_write(line_of(129, i), 0, random_line());
    for (int j = 1; j < 64; j++)
      fab_read(line_of(132, j), 0);
    wait_fabric_idle();
    wait_written(line);
    for (int i = 0; i < 16; i++)
      wait_written(line_of(129, i));
    wait_cycles(50);

    dram_req_credit_delay = 1500;
    for (int i = 0; i < 16; i++)
      fab_read(line_of(129, i), 0);
    waited = 0;
    while (dram_req_outstanding < 16 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (dram_req_outstanding < 16)
      fail($sformatf("only %0d DRAM requests outstanding with 16 reads waiting", dram_req_outstanding));
    for (int j = 0; j < 25; j++)
      fab_read(line_of(132, j), 0);
    fab_read(line, 0);
    for (int j = 0; j < 64; j++)
      fab_read(line_of(132, (j + 25) % 64), 0);
    wait_fabric_idle();
    dram_req_credit_delay = 2;
  endtask

  // SLOW PARTNER
  // The partner takes one dram_req every 40 cycles. Slice 0 gets a read of a written line and
  // then eight known-zero reads, over and over, so its allocation pointer waits eight entries
  // short of the oldest read still waiting for DRAM. That read lies nine entries further on each
  // time, and over 64 of them every entry of the ring has been the one in front of the pointer.
  // A host_req credit given back while that entry is busy lets the top send a beat into it.
  task automatic run_slow_partner();
    phase("partner takes a dram_req every 40 cycles, slice 0 waits on one read in nine");
    for (int i = 0; i < 32; i++)
      fab_write(line_of(136, i), 0, random_line());
    wait_fabric_idle();
    for (int i = 0; i < 32; i++)
      wait_written(line_of(136, i));
    dram_credit_spacing = 40;
    for (int block = 0; block < 88; block++) begin
      fab_read(line_of(136, block % 32), 0);
      for (int j = 0; j < 8; j++)
        fab_read(line_of(140, (block * 8 + j) % 64), 0);
      while (fab_queue.size() > 16)
        @(negedge clk);
    end
    wait_fabric_idle(20000);
    dram_credit_spacing = 0;
  endtask

  // ENTRY WALK
  // Slice 0 gets a read of a written line and then 64 known-zero reads, 64 times over, so that the
  // read moves on by one entry each time. The partner answers every read after exactly 140 cycles,
  // so each entry in turn holds a read while the allocation pointer waits in front of it, with
  // more requests of the slice queued in the top than the eight entries ahead of the pointer.
  task automatic run_entry_walk();
    int saved_latency;
    int saved_jitter;
    phase("slice 0 holds a read 140 cycles in each of its 64 entries in turn");
    for (int i = 0; i < 64; i++)
      fab_write(line_of(148, i), 0, random_line());
    for (int i = 0; i < 64; i++)
      fab_read(line_of(152, i), 0);
    wait_fabric_idle();
    for (int i = 0; i < 64; i++)
      wait_written(line_of(148, i));

    saved_latency = dram_latency;
    saved_jitter = dram_jitter;
    dram_latency = 140;
    dram_jitter = 0;
    for (int round = 0; round < 64; round++) begin
      fab_read(line_of(148, round), 0);
      for (int j = 0; j < 64; j++)
        fab_read(line_of(152, j), 0);
      while (fab_queue.size() > 32)
        @(negedge clk);
    end
    wait_fabric_idle();
    dram_latency = saved_latency;
    dram_jitter = saved_jitter;
  endtask

  // RUN: RANDOM
  task automatic run_random();
    bit [26:0] addr;
    int pages [6];
    int keys [3];
    int key_id;
    keys = '{0, 9, 77};
    bring_up('{0, 9, 77});
    run_credit_hold();
    random_rsp_credit = 1;
    dram_random_credit = 1;
    dram_latency = 20 + $urandom % 100;
    dram_jitter = 40;
    pages = '{0, 1, 2, 3, 5, 14};
    for (int i = 0; i < 1500; i++) begin
      addr = line_of(pages[$urandom % 6], $urandom % 16);
      key_id = keys[addr[1:0] % 3];
      if ($urandom % 16 == 0)
        key_id = keys[$urandom % 3];
      case ($urandom % 8)
        0, 1, 2: fab_write(addr, key_id, random_line());
        3: fab_write(addr, key_id, 0);
        default: fab_read(addr, key_id);
      endcase
      if ($urandom % 100 == 0)
        evict_nodes(addr, 6);
      if ($urandom % 200 == 0)
        wait_fabric_idle();
      if ($urandom % 100 == 0)
        dram_latency = 10 + $urandom % 131;
      while (fab_queue.size() > 24)
        @(negedge clk);
    end
    wait_fabric_idle();
    for (int p = 0; p < 6; p++)
      for (int line = 0; line < 16; line++)
        fab_read(line_of(pages[p], line), keys[line % 3]);
    wait_fabric_idle();
    run_slow_partner();
    run_entry_walk();
    $display("random: %0d requests, %0d data and %0d metadata writes checked", requests_sent,
             data_writes_checked, meta_writes_checked);
    $display("random: at most %0d later requests of a slice answered while one of its reads waited for DRAM data",
             entry_span);
    if (entry_span < LINE_ENTRIES - 1)
      fail($sformatf("no slice took all %0d entries behind a waiting read", LINE_ENTRIES - 1));
    if (data_writes_checked == 0 || meta_writes_checked == 0)
      fail("random run checked no DRAM writes");
  endtask

  // RUN: COLLISIONS
  // A set that no request has used since the reset has both ways free. Every write below clears a
  // bit, so each page it touches is dirty, each eviction shows on dram_req as one write of the
  // page's bitmap line, and the line tells which page was handed back. A miss takes a free way
  // before it evicts, and otherwise evicts the least recently used page.
  task automatic check_bitmap_replacement();
    int pages [3];
    bit [27:0] written [$];
    pages = '{400, 1424, 2448};
    phase("bitmap replacement in a set of slice 0 that is still empty");
    bitmap_writes.delete();
    fab_write(line_of(pages[0], 1), 0, random_line());
    wait_fabric_idle();
    fab_write(line_of(pages[1], 1), 0, random_line());
    wait_fabric_idle();
    expect_bitmap_writes(written, "second page of an empty set");

    fab_read(line_of(pages[0], 1), 0);
    wait_fabric_idle();
    fab_write(line_of(pages[2], 1), 0, random_line());
    wait_fabric_idle();
    written.push_back(bitmap_line_addr(21'(pages[1])));
    expect_bitmap_writes(written, "third page after a hit on the first");

    fab_read(line_of(pages[1], 1), 0);
    wait_fabric_idle();
    written.push_back(bitmap_line_addr(21'(pages[0])));
    expect_bitmap_writes(written, "second page again");
    for (int p = 0; p < 3; p++)
      fab_read(line_of(pages[p], 1), 0);
    wait_fabric_idle();
  endtask

  // Pages in both ways of set 150 of slice 0 and of the eight sets that differ from it in one
  // index bit each write their own line, so a page that reaches another set's word or tag reads
  // its own line as known zero.
  task automatic check_bitmap_sets();
    int sets [9];
    int page;
    phase("both ways of nine bitmap sets of slice 0 that differ in one index bit");
    sets[0] = 150;
    for (int b = 0; b < 8; b++)
      sets[b + 1] = 150 ^ (1 << b);
    for (int s = 0; s < 9; s++)
      for (int way = 0; way < 2; way++) begin
        page = 4 * sets[s] + 1024 * way;
        fab_write(line_of(page, 2 * s + way), 0, random_line());
      end
    wait_fabric_idle();
    for (int s = 0; s < 9; s++)
      for (int way = 0; way < 2; way++) begin
        page = 4 * sets[s] + 1024 * way;
        fab_read(line_of(page, 2 * s + way), 0);
      end
    wait_fabric_idle();
  endtask

  // Known-zero reads wait in every slice behind a full response path, so their contexts arrive
  // before their bitmap decisions, in entries last used by non-zero writes. Each round moves every
  // slice's request count on by 96, so the held reads fall at other places of its request order.
  task automatic check_response_hold();
    phase("fabric holds its response credits while known-zero reads queue in every slice");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++)
        for (int slice = 0; slice < 4; slice++)
          fab_write(line_of(800 + 4 * (i % 4) + slice, 16 * round + i / 4), 0, random_line());
      wait_fabric_idle();
      rsp_credit_hold = 1500;
      for (int i = 0; i < 32; i++)
        for (int slice = 0; slice < 4; slice++)
          fab_read(line_of(900 + 4 * round + slice, i), 0);
      wait_fabric_idle();
    end
  endtask

  // FLUSHED LEAF
  // A run of reads brings in leaf parents four pages ahead of it, and the set of the fourth holds
  // page base with all eight leaves cached and dirty, so the read-ahead flushes them one by one
  // and the last leaf goes a hundred cycles or more after the run ends. A read of that leaf falls
  // inside the flush, and the write after it must find the leaf gone. The page and the leaf then
  // leave the node cache and the line is read again. A leaf that stayed on chip without its
  // parent is written back under a wrong counter and reads as INTEGRITY.
  task automatic check_flushed_leaf();
    int base;
    bit [26:0] line;
    bit [26:0] other;
    int delays [2];
    delays = '{40, 70};
    phase("a leaf flushed by the read-ahead just after a read of it");
    foreach (delays[round]) begin
      base = 2384 + 128 * round;
      line = line_of(base, 56);
      other = line + 27'(2048);

      // the last leaf has been written back once, so its counter in the page is not zero
      fab_write(line, 0, random_line());
      wait_fabric_idle();
      fab_write(other, 0, random_line());
      wait_fabric_idle();
      for (int leaf = 0; leaf < 8; leaf++)
        fab_write(line_of(base, 8 * leaf), 0, random_line());
      wait_fabric_idle();

      // leaves of the run cached first, in falling order, so the run itself never misses
      for (int leaf = 8 * (base + 60); leaf >= 8 * (base + 58); leaf--)
        fab_read(27'(8 * leaf), 0);
      wait_fabric_idle();
      wait_cycles(300);
      for (int leaf = 8 * (base + 58); leaf <= 8 * (base + 60); leaf++)
        fab_read(27'(8 * leaf), 0);
      while (fab_queue.size() > 0)
        @(negedge clk);
      wait_cycles(delays[round]);
      fab_read(line, 0);
      wait_fabric_idle();
      wait_cycles(300);
      fab_write(line, 0, random_line());
      wait_fabric_idle();

      fab_read(line_of(base + 64, 0), 0);
      wait_fabric_idle();
      fab_read(other, 0);
      wait_fabric_idle();
      fab_read(line, 0);
      wait_fabric_idle();
    end
  endtask

  task automatic run_collisions();
    bit [26:0] line;
    bit [511:0] data;
    bring_up('{0, 3, 5});
    check_flushed_leaf();
    check_bitmap_replacement();
    check_bitmap_sets();
    check_response_hold();

    phase("one line: write, then read on the next cycle (each request is taken in its own cycle)");
    line = line_of(4, 9);
    for (int round = 0; round < 8; round++) begin
      fab_write(line, 0, random_line());
      fab_read(line, 0);
      fab_write(line, 0, 0);
      fab_read(line, 0);
      fab_read(line_of(4, 10), 0);
      fab_write(line, 0, random_line());
      fab_write(line, 0, random_line());
      fab_read(line, 0);
      fab_read(line, 0);
      fab_write(line_of(4, 10), 0, (round % 2) ? 0 : random_line());
      fab_read(line_of(4, 10), 0);
      if (round % 3 == 0)
        wait_fabric_idle();
    end
    wait_fabric_idle();

    phase("one bitmap set: pages 1024 apart in one slice, two ways");
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        fab_write(line_of(8 + 1024 * k, round), 0, random_line());
        fab_read(line_of(8 + 1024 * k, (round + 1) % 64), 0);
        fab_write(line_of(8 + 1024 * k, round + 8), 0, 0);
        fab_read(line_of(8 + 1024 * k, round), 0);
        fab_read(line_of(8 + 1024 * ((k + 1) % 4), round), 0);
      end
    end
    wait_fabric_idle();

    phase("read then write of one line on a cold bitmap page");
    data = random_line();
    fab_write(line_of(16, 3), 0, data);
    wait_fabric_idle();
    evict_bitmap(16);
    fab_read(line_of(16, 3), 0);
    fab_write(line_of(16, 3), 0, random_line());
    fab_read(line_of(16, 3), 0);
    wait_fabric_idle();

    phase("zeros under one key and data under another on one page, read under a third");
    fab_write(line_of(20, 1), 5, 0);
    fab_write(line_of(20, 0), 3, random_line());
    wait_fabric_idle();
    evict_bitmap(20);
    fab_read(line_of(20, 0), 0);
    fab_read(line_of(20, 1), 0);
    wait_fabric_idle();

    phase("two key IDs on one page");
    data = random_line();
    fab_write(line_of(12, 0), 3, data);
    fab_write(line_of(12, 1), 5, random_line());
    wait_fabric_idle();
    evict_bitmap(12);
    evict_nodes(line_of(12, 0), 8);
    fab_read(line_of(12, 0), 3);
    fab_read(line_of(12, 1), 5);
    fab_read(line_of(12, 0), 5);
    wait_fabric_idle();

    // A run of known-zero reads leaves every entry of a slice last used by one. The writes that
    // follow go to new pages, so each waits for a bitmap fill while its context may already be in
    // the slice, and the sequencer must still take it as a write.
    phase("writes to new pages after a round of known-zero reads, in every slice");
    for (int slice = 0; slice < 4; slice++) begin
      for (int j = 0; j < 64; j++)
        fab_read(line_of(500 + slice, j), 0);
      wait_fabric_idle();
      wait_cycles(1500);
      for (int j = 0; j < 64; j++)
        fab_write(line_of(700 + 4 * (j % 16) + slice, j / 16), 0, random_line());
      wait_fabric_idle();
    end
    for (int j = 0; j < 64; j++)
      fab_read(line_of(700 + j, 0), 0);
    wait_fabric_idle();

    $display("collisions: %0d requests, %0d data writes checked", requests_sent, data_writes_checked);
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    bit [26:0] line;
    int id;
    int zero_latency;
    int read_latency;
    longint reads_before;
    bring_up('{0});
    dram_jitter = 0;

    phase("warm the page, then time a known-zero read");
    fab_read(line_of(20, 1), 0);
    wait_fabric_idle();
    wait_cycles(20);
    reads_before = dram_reads_total;
    id = next_id;
    fab_read(line_of(20, 2), 0);
    wait_fabric_idle();
    zero_latency = int'(fab_rsp_cycle[id] - sent_cycle[id]);
    $display("FIGURE known_zero_read_cycles %0d", zero_latency);
    if (zero_latency > 10)
      fail($sformatf("known-zero read took %0d cycles, more than 10", zero_latency));
    if (dram_reads_total != reads_before)
      fail("known-zero read went to DRAM");

    phase("DRAM data with counter and keystream long ready");
    line = line_of(20, 3);
    fab_write(line, 0, random_line());
    wait_fabric_idle();
    wait_cycles(50);
    dram_latency = 120;
    id = next_id;
    fab_read(line, 0);
    wait_fabric_idle();
    read_latency = int'(fab_rsp_cycle[id] - last_dram_rsp_cycle);
    $display("FIGURE dram_read_return_cycles %0d", read_latency);
    if (read_latency > 17)
      fail($sformatf("DRAM read data took %0d cycles to the fabric, more than 17", read_latency));

    phase("several more to catch a slow case");
    for (int i = 0; i < 8; i++) begin
      fab_write(line_of(21 + i, i), 0, random_line());
      wait_fabric_idle();
      wait_cycles(30);
      id = next_id;
      fab_read(line_of(21 + i, i), 0);
      wait_fabric_idle();
      if (fab_rsp_cycle[id] - last_dram_rsp_cycle > 17)
        fail($sformatf("DRAM read data took %0d cycles to the fabric", fab_rsp_cycle[id] - last_dram_rsp_cycle));
      id = next_id;
      fab_read(line_of(21 + i, i + 1), 0);
      wait_fabric_idle();
      if (fab_rsp_cycle[id] - sent_cycle[id] > 10)
        fail($sformatf("known-zero read took %0d cycles", fab_rsp_cycle[id] - sent_cycle[id]));
    end
  endtask

  // SCATTERED LINES
  // Each line is written once and read three times, and then all are read in turn 20 times with a
  // partner that answers in 1 to 4 cycles. Six lines need at most 42 of the node cache's 512 rows
  // for their paths, so once warm they must be read without a tree node or bitmap line from DRAM.
  task automatic read_warm_lines(input bit [26:0] lines [$], input string what);
    longint reads_before;
    longint start;
    int tree_reads;
    int reads;
    foreach (lines[i])
      fab_write(lines[i], 0, random_line());
    wait_fabric_idle();
    repeat (3)
      foreach (lines[i])
        fab_read(lines[i], 0);
    wait_fabric_idle();

    reads = 20 * lines.size();
    reads_before = tree_reads_total;
    start = cycle;
    repeat (20)
      foreach (lines[i])
        fab_read(lines[i], 0);
    wait_fabric_idle();
    tree_reads = int'(tree_reads_total - reads_before);
    $display("latency: %s: %0d tree reads over %0d reads of warm lines, %0d cycles a read", what, tree_reads,
             reads, int'((last_response_cycle - start) / reads));
    if (tree_reads > 0)
      fail($sformatf("%s: %0d tree reads from DRAM over %0d reads of warm lines", what, tree_reads, reads));
  endtask

  task automatic check_scattered_lines();
    bit [26:0] lines [$];
    bit [26:0] first;
    dram_latency = 1;
    dram_jitter = 3;
    phase("six warm lines at random addresses read in turn");
    for (int i = 0; i < 6; i++)
      lines.push_back(27'($urandom));
    read_warm_lines(lines, "six random lines");

    phase("four warm lines 4,096 lines apart read in turn");
    lines.delete();
    first = 27'($urandom % (32'h800_0000 - 3 * 4096));
    for (int i = 0; i < 4; i++)
      lines.push_back(first + 27'(4096 * i));
    read_warm_lines(lines, "four lines 4,096 apart");
  endtask

  // RUN: REKEY
  task automatic run_rekey();
    bring_up('{1, 2, 3});

    // Each slice takes 85 writes of key 3, more than its 64 line-buffer entries, and the rekey of
    // key 3 must still end once they have all reached DRAM.
    phase("rekey after every slice entry has held a write of the key");
    for (int i = 0; i < 85; i++)
      for (int slice = 0; slice < 4; slice++)
        fab_write(line_of(48 + 4 * (i % 8) + slice, i / 8), 3, random_line());
    wait_fabric_idle();
    load_key(3, make_key(3, 1));

    for (int line = 0; line < 32; line++)
      fab_write(line_of(40 + line % 4, line), 1, (line % 5 == 0) ? 0 : random_line());
    for (int line = 0; line < 16; line++)
      fab_write(line_of(44 + line % 4, line), 2, random_line());
    wait_fabric_idle();

    phase("traffic on key 2 runs through the rekey of key 1");
    traffic_stop = 0;
    fork
      background_traffic(44, 4, 2);
    join_none
    wait_cycles(100);
    load_key(1, make_key(1, 1));
    wait_cycles(100);
    traffic_stop = 1;
    wait_fabric_idle();

    for (int line = 0; line < 32; line++)
      fab_read(line_of(40 + line % 4, line), 1);
    for (int line = 32; line < 40; line++)
      fab_read(line_of(40 + line % 4, line), 1);
    wait_fabric_idle();

    phase("new writes under the new key read back");
    for (int line = 0; line < 8; line++)
      fab_write(line_of(40 + line % 4, line), 1, random_line());
    for (int line = 0; line < 8; line++)
      fab_read(line_of(40 + line % 4, line), 1);
    wait_fabric_idle();

    phase("rekey with reads of the same key in flight: those between KEY_CMD and KEY_BUSY low may see either key");
    traffic_stop = 0;
    fork
      background_traffic(44, 4, 2);
    join_none
    for (int line = 0; line < 8; line++)
      fab_read(line_of(40 + line % 4, line), 1);
    rekey_reads = 1;
    fork
      while (rekey_reads) begin
        if (fab_queue.size() < 4)
          fab_read_loose(line_of(40 + $urandom % 4, $urandom % 8), 1);
        wait_cycles(3);
      end
      begin
        load_key(1, make_key(1, 2));
        rekey_reads = 0;
      end
    join
    traffic_stop = 1;
    wait_fabric_idle();
    for (int line = 0; line < 8; line++)
      fab_read(line_of(40 + line % 4, line), 1);
    wait_fabric_idle();
  endtask

  // Known-zero reads are answered from the bitmap before their contexts, and with ENABLE clear
  // the tree keeps their versions until the next enable. A key load must still end while the
  // engine stays disabled, and the contexts that arrive after the enable must not disturb the
  // requests behind them. Traffic runs on key_id, and rekeyed_id is loaded.
  task automatic rekey_while_disabled(input int round, input int key_id, input int rekeyed_id);
    bit [26:0] written [$];
    bit [26:0] zero_lines [$];
    bit [127:0] key;
    bit [31:0] status;
    int polls;

    phase($sformatf("round %0d: rekey of key %0d with ENABLE clear, after writes and known-zero reads of key %0d",
                    round, rekeyed_id, key_id));
    for (int i = 0; i < 10; i++)
      written.push_back(line_of(1000 + 1000 * round + $urandom % 500, $urandom % 64));
    for (int i = 0; i < 10; i++)
      zero_lines.push_back(line_of(1500 + 1000 * round + $urandom % 500, $urandom % 64));
    foreach (written[i])
      fab_write(written[i], key_id, random_line());
    foreach (zero_lines[i])
      fab_read(zero_lines[i], key_id);
    wait_fabric_idle();

    forbid_ready(200);
    ring_write(REG_CTRL, 32'h0);
    wait_enabled_clear(polls);

    // KEY_BUSY must fall without the enable
    key = make_key(rekeyed_id, 10 + round);
    for (int w = 0; w < 4; w++)
      ring_write(REG_KEY_DATA0 + 16'(w), key[32 * w +: 32]);
    ring_write(REG_KEY_CMD, 32'(rekeyed_id));
    polls = 0;
    do begin
      ring_read(REG_KEY_STATUS, status);
      polls++;
    end while (status[0] && polls < 250);
    if (status[0])
      fail($sformatf("KEY_BUSY still set after %0d polls with ENABLE clear", polls));
    else
      $display("rekey_while_disabled: round %0d, KEY_BUSY fell after %0d polls", round, polls);
    ring_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("STATUS %h during a key load with ENABLE clear: ENABLED is set", status));
    model.set_key(rekeyed_id, key);

    // A load that hung ends once the engine runs again, so that the checks below still run.
    enable_engine();
    if (polls >= 250) begin
      polls = 0;
      do begin
        ring_read(REG_KEY_STATUS, status);
        polls++;
      end while (status[0] && polls < 250);
      if (status[0]) begin
        fail("KEY_BUSY still set after the enable");
        finish_run();
      end
    end

    // Old lines, known-zero lines, then new writes and reads on the slices that took the contexts
    foreach (written[i])
      fab_read(written[i], key_id);
    foreach (zero_lines[i])
      fab_read(zero_lines[i], rekeyed_id);
    wait_fabric_idle();
    foreach (written[i])
      fab_write(written[i], rekeyed_id, random_line());
    foreach (zero_lines[i])
      fab_write(zero_lines[i], rekeyed_id, random_line());
    foreach (written[i])
      fab_read(written[i], rekeyed_id);
    foreach (zero_lines[i])
      fab_read(zero_lines[i], rekeyed_id);
    wait_fabric_idle();
  endtask

  task automatic run_rekey_disabled();
    rekey_while_disabled(0, 2, 2);
    rekey_while_disabled(1, 3, 2);
  endtask

  // RUN: MAC_FAIL
  task automatic run_mac_fail();
    bit [26:0] line;
    bit [27:0] leaf;
    bit [27:0] bitmap_line;
    bit [31:0] count;
    bring_up('{0});

    phase("corrupted data line");
    line = line_of(60, 7);
    fab_write(line, 0, random_line());
    wait_fabric_idle();
    wait_written(line);
    dram_corrupt({1'b0, line}, 100);
    model.poison(line);
    fab_read(line, 0);
    wait_fabric_idle();
    ring_read(REG_ERR_LINE_MAC, count);
    if (count == 0)
      fail("ERR_LINE_MAC did not count the corrupted line");
    line = line_of(60, 8);
    fab_write(line, 0, random_line());
    wait_fabric_idle();
    wait_written(line);
    dram_corrupt({1'b0, line}, 512 + 3);
    model.poison(line);
    fab_read(line, 0);
    wait_fabric_idle();

    phase("corrupted leaf node");
    for (int i = 0; i < 8; i++)
      fab_write(line_of(70, i), 0, random_line());
    wait_fabric_idle();
    leaf = line_node_addr(line_of(70, 0), 0);
    evict_nodes(line_of(70, 0), 8);
    if (!dram_data.exists(leaf))
      fail($sformatf("leaf node %h was never written back, so its corruption can't be tested", leaf));
    else begin
      dram_corrupt(leaf, 57);
      for (int i = 0; i < 8; i++)
        model.poison(line_of(70, i));
      fab_read(line_of(70, 2), 0);
      fab_read(line_of(70, 3), 0);
      wait_fabric_idle();
      ring_read(REG_ERR_NODE_MAC, count);
      if (count == 0)
        fail("ERR_NODE_MAC did not count the corrupted node");
    end

    phase("stale bitmap line replayed");
    bitmap_line = bitmap_line_addr(21'(80));
    fab_write(line_of(80, 1), 0, random_line());
    wait_fabric_idle();
    evict_bitmap(80);
    if (!dram_data.exists(bitmap_line))
      fail($sformatf("bitmap line %h was not written back after its page left the cache", bitmap_line));
    fab_write(line_of(80, 2), 0, random_line());
    wait_fabric_idle();
    evict_bitmap(80);
    if (!dram_history_data.exists(bitmap_line) || dram_history_data[bitmap_line].size() == 0)
      fail($sformatf("bitmap line %h was written back only once", bitmap_line));
    else begin
      replay_data[bitmap_line] = dram_history_data[bitmap_line][0];
      replay_meta[bitmap_line] = dram_history_meta[bitmap_line][0];
      for (int p = 80; p < 88; p++)
        for (int i = 0; i < 4; i++)
          model.poison(line_of(p, i));
      fab_read(line_of(80, 2), 0);
      fab_read(line_of(80, 3), 0);
      wait_fabric_idle();
    end
  endtask

  // RUN: READ_STREAM
  // Lines in address order, so each page of 64 goes to one slice before the next slice's page.
  function automatic bit [26:0] stream_line(input int i);
    return 27'(i);
  endfunction

  task automatic run_read_stream();
    longint start;
    int lines;
    int figure;
    int sustained;
    bring_up('{0});
    lines = 1024;
    for (int i = 0; i < lines; i++)
      fab_write(stream_line(i), 0, random_line());
    wait_fabric_idle();
    dram_latency = 140;
    dram_jitter = 0;
    wait_cycles(200);
    credit_stall_cycles = 0;
    first_response_cycle = -1;
    start = cycle;
    window_base = responses_seen;
    fork
      begin
        wait (responses_seen >= window_base + 128);
        window_start = cycle;
        wait (responses_seen >= window_base + 896);
        window_stop = cycle;
      end
    join_none
    for (int i = 0; i < lines; i++)
      fab_read(stream_line(i), 0);
    wait_fabric_idle();
    sustained = int'((longint'(896 - 128) * 1000) / (window_stop - window_start));
    $display("read_stream: %0d lines in %0d cycles, %0d of them waiting for fab_req credits", lines,
             last_response_cycle - start, credit_stall_cycles);
    figure = int'((longint'(lines - 1) * 1000) / (last_response_cycle - first_response_cycle));
    $display("read_stream: %0d lines per 1000 cycles from the first to the last response", figure);

    // The channel's rate is judged between the 128th and the 896th response, as the workload's is.
    // From first to last response the figure stays near 420, because versions leave in fabric
    // order at one every 2 cycles, so the fourth slice starts 384 cycles after the first.
    $display("FIGURE read_lines_per_kcycle %0d", sustained);
    if (sustained < 500)
      fail($sformatf("read stream at 140 cycles of DRAM latency ran at %0d lines per 1000 cycles, below 500",
                     sustained));

    pulse_rst(RST_CYCLES);
    run_read_back();
  endtask

  // RUN: READ_BACK
  // Reads of lines whose leaves are in DRAM, once after a stream over twice the node cache's reach
  // and once in a far region whose path misses from level 4 down. The region's base is random and
  // both partners return their credits at once. The region's read must reach 345 lines per 1000
  // cycles from the first request to the last answer, which the start decides, and 410 once running.
  localparam int COLD_WHOLE_RATE = 345;     // lines per 1000 cycles, first request to last answer
  localparam int COLD_SUSTAINED_RATE = 410; // lines per 1000 cycles, 128th to 896th answer

  task automatic run_read_back();
    bit [26:0] far_base;
    longint tree_reads_before;
    int near_cycles;
    int near_first;
    int near_rate;
    int near_whole;
    int far_cycles;
    int far_first;
    int far_rate;
    int far_whole;
    bring_up('{0});
    dram_latency = 140;
    dram_jitter = 0;
    region_base = 27'($urandom % (32'h800_0000 - 32'h8000)) & ~27'(STREAM_LINES - 1);
    far_base = region_base ^ FAR_OFFSET;
    phase($sformatf("region at line %h, far region at line %h", region_base, far_base));
    for (int i = 0; i < FAR_LINES; i++)
      fab_write(far_base + 27'(i), 0, random_line());
    wait_fabric_idle();
    for (int i = 0; i < STREAM_LINES; i++)
      fab_write(region_line(i), 0, random_line());
    wait_fabric_idle(100000);

    tree_reads_before = tree_reads_total;
    timed_reads(region_line(0), 1024, near_cycles, near_first, near_rate);
    near_whole = int'((longint'(1024) * 1000) / near_cycles);
    $display("read_back: region's first 1024 lines, first answer after %0d, %0d per 1000 cycles in %0d cycles, %0d from the 128th to the 896th answer, %0d tree reads",
             near_first, near_whole, near_cycles, near_rate, tree_reads_total - tree_reads_before);
    $display("FIGURE cold_read_lines_per_kcycle %0d", near_whole);
    if (near_whole < COLD_WHOLE_RATE)
      fail($sformatf("1024 reads on leaves in DRAM ran at %0d lines per 1000 cycles from the first request to the last answer, below %0d",
                     near_whole, COLD_WHOLE_RATE));
    if (near_rate < COLD_SUSTAINED_RATE)
      fail($sformatf("reads on leaves in DRAM ran at %0d lines per 1000 cycles from the 128th to the 896th answer, below %0d",
                     near_rate, COLD_SUSTAINED_RATE));

    tree_reads_before = tree_reads_total;
    timed_reads(far_base, FAR_LINES, far_cycles, far_first, far_rate);
    far_whole = int'((longint'(FAR_LINES) * 1000) / far_cycles);
    $display("read_back: far region's 1024 lines, first answer after %0d, %0d per 1000 cycles in %0d cycles, %0d from the 128th to the 896th answer, %0d tree reads",
             far_first, far_whole, far_cycles, far_rate, tree_reads_total - tree_reads_before);
    if (far_first > TREE_MISS_CYCLES)
      fail($sformatf("read of far line %h, whose path missed, answered after %0d cycles, more than %0d", far_base,
                     far_first, TREE_MISS_CYCLES));
    if (far_cycles > near_cycles + TREE_MISS_CYCLES)
      fail($sformatf("%0d reads of the far region took %0d cycles, more than the region's own %0d and %0d more",
                     FAR_LINES, far_cycles, near_cycles, TREE_MISS_CYCLES));
    if (far_rate < COLD_SUSTAINED_RATE)
      fail($sformatf("far region's reads ran at %0d lines per 1000 cycles from the 128th to the 896th answer, below %0d",
                     far_rate, COLD_SUSTAINED_RATE));
  endtask

  // TREE FAILURES, ENABLE AND ERROR COUNTS
  // Every DRAM read must lie in the address map, like every write (checked with the write's MAC).
  always @(negedge clk)
    if (dram_req_valid === 1'b1 && dram_req_ready && !dram_req_write && region_of(dram_req_addr) == KIND_NONE)
      fail($sformatf("DRAM read of %h, outside the memory map", dram_req_addr));

  // A node written back holds, for each child, the child's write-backs since the last reset or
  // wipe, and a leaf no more than its line's writes.
  bit check_node_counters = 0;

  function automatic bit node_place(input bit [27:0] addr, output bit bitmap_tree, output int level,
                                    output bit [23:0] index);
    bitmap_tree = (region_of(addr) == KIND_BNODE);
    for (int k = 0; k < 8; k++) begin
      bit [27:0] base;
      bit [27:0] next;
      base = bitmap_tree ? BNODE_REGION + bnode_base(k) : NODE_REGION + node_base(k);
      next = bitmap_tree ? BNODE_REGION + bnode_base(k + 1) : NODE_REGION + node_base(k + 1);
      if (addr >= base && addr < next) begin
        level = k;
        index = 24'(addr - base);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_node_write(input bit [27:0] addr, input bit [511:0] data);
    bit bitmap_tree;
    int level;
    bit [23:0] index;
    bit [27:0] child;
    bit [26:0] line;
    bit [55:0] counter;
    longint expected;
    if (!node_place(addr, bitmap_tree, level, index))
      return;
    for (int j = 0; j < 8; j++) begin
      counter = node_counter(data, j);
      if (!bitmap_tree && level == 0) begin
        line = 27'({index, 3'b0} + j);
        expected = model.writes.exists(line) ? model.writes[line] : 0;
        if (counter > expected)
          fail($sformatf("leaf %h written back with counter %0d = %0d, but line %h has had %0d writes", addr, j,
                         counter, line, expected));
      end
      else begin
        if (level == 0)
          child = BITMAP_REGION + 28'({index, 3'b0} + j);
        else if (bitmap_tree)
          child = bitmap_node_addr(level - 1, 15'({index, 3'b0} + j));
        else
          child = data_node_addr(level - 1, {index[20:0], 3'b0} + 24'(j));
        expected = meta_writes.exists(child) ? meta_writes[child] : 0;
        if (counter != expected)
          fail($sformatf("node %h written back with counter %0d = %0d, but %h has been written back %0d times",
                         addr, j, counter, child, expected));
      end
    end
  endfunction

  // The engine takes no DRAM response while dram_rsp_ready is low, so it sends no read then.
  bit check_reads_ready = 0;

  always @(negedge clk)
    if (check_reads_ready && dram_req_valid === 1'b1 && dram_req_ready && !dram_req_write
        && dram_rsp_ready !== 1'b1)
      fail($sformatf("DRAM read of %h sent while dram_rsp_ready is low", dram_req_addr));

  // Tree reads still waiting in the partner, counted while dram_rsp_ready is high
  int tree_reads_waiting = 0;
  bit log_dram_requests = 0;
  longint dram_request_cycles [$];
  bit [27:0] dram_request_addrs [$];

  always @(negedge clk) begin
    if (dram_req_valid === 1'b1 && dram_req_ready) begin
      if (check_node_counters && dram_req_write
          && (region_of(dram_req_addr) == KIND_NODE || region_of(dram_req_addr) == KIND_BNODE))
        check_node_write(dram_req_addr, dram_req_data);
      if (log_dram_requests) begin
        dram_request_cycles.push_back(cycle);
        dram_request_addrs.push_back(dram_req_addr);
      end
    end
    if (dram_rsp_ready === 1'b1) begin
      tree_reads_waiting = 0;
      foreach (dram_pending[i])
        if (dram_pending[i].id[8:6] == 3'd4)
          tree_reads_waiting++;
    end
  end

  function automatic int dram_read_count(input bit [27:0] addr);
    return dram_reads.exists(addr) ? dram_reads[addr] : 0;
  endfunction

  task automatic wait_node_written(input bit [27:0] addr, input int level);
    int waited;
    waited = 0;
    while (!dram_data.exists(addr) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!dram_data.exists(addr)) begin
      fail($sformatf("level-%0d node %h was never written back, so its failure can't be tested", level, addr));
      finish_run();
    end
  endtask

  task automatic write_stream(input int lines);
    bring_up('{0});
    dram_latency = 60;
    dram_jitter = 16;
    for (int i = 0; i < lines; i++)
      fab_write(region_line(i), 0, random_line());
    wait_fabric_idle(100000);
  endtask

  // RUN: NODE_FAIL
  // A stream of writes in address order over 34 level-2 nodes evicts and writes back the leaves,
  // the level-1 nodes up to page 208 and the level-2 nodes 0 and 1, counted from the region base.
  // The workload run goes on with it from its own stream. One written-back node of each level is
  // then damaged in DRAM and the lines under it read, among reads and writes elsewhere. A read that needs the node must be
  // answered INTEGRITY, however often the tree fetches it.
  task automatic read_under_failed_node(input bit [27:0] node, input int level, input bit [26:0] lines [$],
                                        input int healthy_page);
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    int fetches;
    ring_read(REG_ERR_NODE_MAC, errors_before);
    fetches = dram_read_count(node);
    foreach (lines[i]) begin
      fab_read(lines[i], 0);
      if (i % 4 == 0) begin
        fab_read(region_line(line_of(healthy_page, i % 64)), 0);
        fab_write(region_line(line_of(healthy_page + 1, i % 64)), 0, random_line());
      end
    end
    wait_fabric_idle(30000);
    for (int i = 0; i < 64; i++)
      fab_read(region_line(line_of(healthy_page + 1, i)), 0);
    wait_fabric_idle(30000);
    ring_read(REG_ERR_NODE_MAC, errors_after);
    fetches = dram_read_count(node) - fetches;
    $display("node_fail: level-%0d node %h fetched %0d times, ERR_NODE_MAC %0d to %0d", level, node, fetches,
             errors_before, errors_after);
    if (fetches == 0)
      fail($sformatf("the damaged level-%0d node %h was never fetched", level, node));
    if (errors_after == errors_before || errors_after - errors_before > 32'(fetches))
      fail($sformatf("ERR_NODE_MAC rose by %0d over %0d fetches of the damaged level-%0d node",
                     errors_after - errors_before, fetches, level));
  endtask

  task automatic run_node_fail(input int first_line);
    bit [27:0] node;
    bit [26:0] lines [$];
    check_node_counters = 1;
    dram_latency = 60;
    dram_jitter = 16;
    for (int i = first_line; i < 34 * 512; i++)
      fab_write(region_line(i), 0, random_line());
    wait_fabric_idle(100000);

    phase("level-1 node of page 200 damaged in DRAM");
    node = data_node_addr(1, 24'(region_base >> 6) + 24'd200);
    wait_node_written(node, 1);
    dram_corrupt(node, 100);
    for (int i = 0; i < 64; i++) begin
      model.poison(region_line(line_of(200, i)));
      lines.push_back(region_line(line_of(200, i)));
    end
    read_under_failed_node(node, 1, lines, 120);

    phase("level-2 node of pages 8 to 15 damaged in DRAM");
    node = data_node_addr(2, 24'(region_base >> 9) + 24'd1);
    wait_node_written(node, 2);
    dram_corrupt(node, 300);
    lines.delete();
    for (int page = 8; page < 16; page++)
      for (int i = 0; i < 64; i++)
        model.poison(region_line(line_of(page, i)));
    for (int page = 8; page < 16; page++) begin
      lines.push_back(region_line(line_of(page, 3 * page % 64)));
      lines.push_back(region_line(line_of(page, 63)));
    end
    read_under_failed_node(node, 2, lines, 140);

    phase("lines under the damaged nodes stay INTEGRITY, others go on");
    for (int i = 0; i < 8; i++) begin
      fab_read(region_line(line_of(200, 8 * i + 5)), 0);
      fab_read(region_line(line_of(9 + i % 6, 8 * i)), 0);
      fab_read(region_line(line_of(40 + i, i)), 0);
    end
    wait_fabric_idle(30000);
  endtask

  // RUN: ENABLE_TOGGLE
  // After a stream of 8,192 writes in address order, such as the workload's, reads in address
  // order over leaves in DRAM leave the read-ahead fetching leaves after them.
  // ENABLE is cleared 0 to 20 cycles after the last answer, mostly while some of those reads wait
  // in the partner, which then discards them. ENABLE is set again after a varied gap, and a line
  // of each of the next 32 leaves, whose nodes the read-ahead was fetching, must be answered with
  // its data. The gap starts at 30 cycles, because dram_rsp_ready must stay low for longer than
  // the 140-cycle round trip.
  task automatic run_enable_toggle();
    int next;
    int gap;
    int discarded;
    int rounds_with_discard;
    check_node_counters = 1;
    check_reads_ready = 1;
    dram_latency = 120;
    dram_jitter = 20;
    rounds_with_discard = 0;
    for (int round = 0; round < 6; round++) begin
      next = 1024 + 832 * round;
      phase($sformatf("round %0d: 24 reads in address order from line %0d, then ENABLE cleared", round, next));

      // The first line's path is brought in alone, so that the read-ahead of the run behind it
      // starts with the run and is still fetching when the run's last read is answered.
      fab_read(region_line(next), 0);
      wait_fabric_idle(30000);
      for (int i = 0; i < 24; i++)
        fab_read(region_line(next++), 0);
      wait_fabric_idle(30000);
      wait_cycles($urandom % 21);
      forbid_ready(200);
      ring_write(REG_CTRL, 32'h0);
      discarded = tree_reads_waiting;
      gap = 30 + $urandom % 171;
      wait_cycles(gap);
      $display("enable_toggle: round %0d, %0d tree reads discarded, enable set again after %0d cycles", round,
               discarded, gap);
      if (discarded > 0)
        rounds_with_discard++;
      enable_engine();
      for (int i = 0; i < 32; i++)
        fab_read(region_line(next + 8 * i), 0);
      wait_fabric_idle(30000);
    end
    if (rounds_with_discard == 0)
      fail("no tree read was in flight when ENABLE was cleared");
    for (int i = 0; i < 64; i++)
      fab_read(region_line(1024 + $urandom % 4096), 0);
    wait_fabric_idle(30000);
  endtask

  // RUN: BIST_DRAIN
  // Random traffic leaves the tree with walks, fetches and write-backs to finish when BIST is
  // started at its last answer, by CTRL = 0 and then 2, or by CTRL = 2 alone. While
  // STATUS.ENABLED is still 1 the start must be refused and nothing run. Firmware then clears
  // ENABLE, polls ENABLED until it is 0 and starts the BIST again. From the first sign that the
  // tree has stopped (ENABLED read as 0, or a start taken) to the next enable, no DRAM request
  // may be sent.
  longint quiet_since = -1;

  // After ENABLE is cleared, STATUS.ENABLED stays 1 until the tree has finished its work, and no
  // BIST may run before.
  task automatic wait_enabled_clear(output int polls);
    bit [31:0] status;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      if (status[2])
        fail($sformatf("BIST runs while ENABLED is 1: STATUS %h", status));
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail($sformatf("STATUS.ENABLED still 1 after %0d polls with ENABLE clear", polls));
      finish_run();
    end
  endtask

  task automatic bist_start_checked(output longint taken);
    bit [31:0] status;
    longint quiet_from;
    int polls;
    taken = -1;
    ring_write(REG_CTRL, 32'h2);
    quiet_from = cycle;
    ring_read(REG_STATUS, status);
    if (status[5]) begin
      ring_write(REG_CTRL, 32'h0);
      wait_enabled_clear(polls);
      quiet_from = cycle;
      $display("bist_drain: start refused, ENABLED fell after %0d polls (cycle %0d)", polls, cycle);
      ring_write(REG_CTRL, 32'h2);
      ring_read(REG_STATUS, status);
      if (status[5]) begin
        fail($sformatf("BIST start refused with ENABLED read as 0: STATUS %h", status));
        finish_run();
      end
    end
    taken = cycle;
    quiet_since = quiet_from;
  endtask

  // Random lines off bitmap set 255, whose words hold the stuck bit of a faulty macro
  function automatic bit [26:0] bist_safe_line();
    bit [26:0] line;
    line = 27'({$urandom} % (1 << 27));
    if (line[15:8] == 8'hFF)
      line[8] = 1'b0;
    return line;
  endfunction

  task automatic run_bist_drain();
    bit [31:0] status;
    bit [31:0] count;
    bit [33:0] expected;
    longint taken;
    int polls;
    int during;
    expected = faulty_macros();
    check_reads_ready = 1;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        partners_reset();
        drop_fabric();
        clear_reference();
        wait_cycles(4);
        partners_ready();
      end
      log_dram_requests = 0;
      if (fab_req_ready !== 1'b1)
        bring_up('{0});
      check_node_counters = 1;
      phase($sformatf("round %0d: traffic, then %s at its last answer", round,
                      round % 2 == 0 ? "CTRL = 0 and 2" : "CTRL = 2"));
      for (int i = 0; i < 10; i++)
        fab_write(bist_safe_line(), 0, random_line());
      for (int i = 0; i < 10; i++)
        fab_read(bist_safe_line(), 0);
      wait_fabric_idle();
      dram_request_cycles.delete();
      dram_request_addrs.delete();
      log_dram_requests = 1;
      forbid_ready(200);
      if (round % 2 == 0)
        ring_write(REG_CTRL, 32'h0);
      bist_start_checked(taken);

      polls = 0;
      do begin
        ring_read(REG_STATUS, status);
        polls++;
      end while ((status[2] || !status[3]) && polls < 400);
      $display("bist_drain: round %0d, start taken at cycle %0d, STATUS %h %0d cycles later", round, taken,
               status, cycle - taken);
      if (status[2] || !status[3]) begin
        fail($sformatf("BIST started after ENABLE was cleared did not finish (STATUS %h)", status));
        finish_run();
      end
      if (status[4] != (expected != 0) || status[6])
        fail($sformatf("STATUS %h after BIST, expected FAIL %b and LOADED clear", status, expected != 0));
      ring_expect(REG_BIST_RESULT0, expected[31:0]);
      ring_expect(REG_BIST_RESULT1, 32'(expected[33:32]), 32'h3);
      wait_cycles(300);
      log_dram_requests = 0;
      during = 0;
      foreach (dram_request_cycles[i])
        if (dram_request_cycles[i] >= quiet_since) begin
          if (during < 4)
            $display("  DRAM request to %h at cycle %0d", dram_request_addrs[i], dram_request_cycles[i]);
          during++;
        end
      $display("bist_drain: %0d DRAM requests after ENABLE was cleared, %0d of them after cycle %0d",
               dram_request_cycles.size(), during, quiet_since);
      if (during > 0)
        fail($sformatf("%0d DRAM requests after the tree stopped, through the BIST and the wipe", during));
    end

    phase("traffic after the last wipe writes back nodes with counters from after it");
    partners_reset();
    drop_fabric();
    clear_reference();
    wait_cycles(4);
    partners_ready();
    bring_up('{0});
    for (int i = 0; i < 16; i++) begin
      fab_write(bist_safe_line(), 0, random_line());
      fab_write(line_of(i, i), 0, random_line());
    end
    wait_fabric_idle();
    for (int i = 0; i < 16; i++)
      evict_nodes(line_of(i, i), 4);
    for (int i = 0; i < 16; i++)
      fab_read(line_of(i, i), 0);
    wait_fabric_idle();
    wait_cycles(500);
    ring_read(REG_ERR_STALE_RSP, count);
    if (count != 0)
      fail($sformatf("ERR_STALE_RSP counted %0d responses to the engine's own requests", count));
    ring_read(REG_ERR_NODE_MAC, count);
    if (count != 0)
      fail($sformatf("ERR_NODE_MAC counted %0d failures after the wipe", count));
  endtask

  // RUN: ERROR_COUNT
  // Eight lines, two in each slice, are written under key 0 and read under key 1. Their DRAM
  // responses are moved to within 8 cycles of each other, so several slices find a failed line MAC
  // in one cycle, and every failure must be counted. The mac_fail run goes on with it.
  task automatic run_error_count();
    bit [26:0] lines [8];
    bit [31:0] count_before;
    bit [31:0] count_after;
    longint earliest;
    longint release_cycle;
    int waiting;
    int waited;
    load_key(1, make_key(1, 0));
    check_node_counters = 1;
    dram_jitter = 0;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 8; k++)
        lines[k] = line_of(300 + 4 * round + k % 4, k < 4 ? 2 * round : 2 * round + 33);
      dram_latency = 40;
      foreach (lines[k])
        fab_write(lines[k], 0, random_line());
      wait_fabric_idle();
      foreach (lines[k])
        wait_written(lines[k]);
      wait_cycles(50);
      ring_read(REG_ERR_LINE_MAC, count_before);

      dram_latency = 130;
      foreach (lines[k])
        fab_read(lines[k], 1);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        waiting = 0;
        foreach (dram_pending[i])
          if (dram_pending[i].id[8:6] < 3'd4)
            waiting++;
      end while (waiting < 8 && waited < 120);
      if (waiting < 8) begin
        fail($sformatf("round %0d: only %0d of 8 reads reached DRAM within 120 cycles", round, waiting));
        finish_run();
      end
      earliest = -1;
      foreach (dram_pending[i])
        if (dram_pending[i].id[8:6] < 3'd4 && (earliest < 0 || dram_pending[i].due < earliest))
          earliest = dram_pending[i].due;
      // 131 to 139 cycles after the first request, so every response stays within 140 cycles
      release_cycle = earliest + 1;
      foreach (dram_pending[i])
        if (dram_pending[i].id[8:6] < 3'd4)
          dram_pending[i].due = release_cycle + $urandom % 9;
      wait_fabric_idle();
      wait_cycles(50);
      ring_read(REG_ERR_LINE_MAC, count_after);
      $display("error_count: round %0d, ERR_LINE_MAC rose by %0d", round, count_after - count_before);
      if (count_after - count_before != 8)
        fail($sformatf("round %0d: ERR_LINE_MAC rose by %0d for 8 failed line MACs", round,
                       count_after - count_before));
    end
  endtask

  // RUN: RING
  task automatic run_ring();
    bit [31:0] words [$];
    int waited;

    ring_expect(REG_ID, ENGINE_ID);
    ring_expect(REG_STATUS, 32'h0, 32'h41);

    phase("enable refused before the secrets are loaded");
    ring_write(REG_CTRL, 32'h1);
    ring_expect(REG_STATUS, 32'h0, 32'h1);
    if (fab_req_ready === 1'b1)
      fail("fab_req_ready rose with nothing loaded");

    phase("write-only registers read zero");
    load_secrets();
    ring_expect(REG_STATUS, 32'h40, 32'h41);
    ring_expect(REG_HASH_KEY_LO, 0);
    ring_expect(REG_HASH_KEY_HI, 0);
    ring_expect(REG_TREE_KEY0, 0);
    ring_expect(REG_TREE_KEY0 + 16'd3, 0);
    ring_expect(REG_BOOT_NONCE, 0);
    ring_write(REG_KEY_DATA0 + 16'd2, 32'hdead_beef);
    ring_expect(REG_KEY_DATA0 + 16'd2, 0);
    load_key(0, make_key(0, 0));
    ring_expect(REG_KEY_CMD, 0);
    ring_expect(REG_KEY_STATUS, 0);
    for (int r = 0; r < 3; r++)
      ring_expect(REG_ERR_LINE_MAC + 16'(r), 0);
    enable_engine();
    ring_expect(REG_CTRL, 32'h1, 32'h1);
    ring_expect(REG_STATUS, 32'h41, 32'h41);

    // The writes and reads below are checked against the loaded H, tree key and nonce.
    phase("secrets are not written while the engine is enabled");
    ring_write(REG_HASH_KEY_LO, ~hash_key[31:0]);
    ring_write(REG_HASH_KEY_HI, ~hash_key[63:32]);
    ring_write(REG_TREE_KEY0, ~tree_key[31:0]);
    ring_write(REG_BOOT_NONCE, ~nonce);

    phase("packets for nodes further on pass through with their hop count lowered");
    for (int hop = 1; hop < 4; hop++) begin
      @(negedge ring_clk);
      ring_rx.delete();
      words.delete();
      words.push_back({1'b1, 1'b1, 6'(hop), 8'd0, REG_CTRL});
      words.push_back(32'h0);
      ring_send(words);
      waited = 0;
      while (ring_rx.size() < 2 && waited < 20) begin
        @(negedge ring_clk);
        waited++;
      end
      if (ring_rx.size() < 2)
        fail($sformatf("packet with hop %0d did not pass through", hop));
      else begin
        if (ring_rx[0] != {1'b1, 1'b1, 6'(hop - 1), 8'd0, REG_CTRL} || ring_rx[1] != 32'h0)
          fail($sformatf("packet with hop %0d passed as %h %h", hop, ring_rx[0], ring_rx[1]));
        if (waited > 3)
          fail($sformatf("pass-through took %0d ring cycles", waited));
      end
      wait_cycles(50);
    end
    @(negedge ring_clk);
    ring_rx.delete();
    words.delete();
    words.push_back({1'b1, 1'b0, 6'd2, 8'd0, REG_ID});
    ring_send(words);
    repeat (4) @(negedge ring_clk);
    if (ring_rx.size() != 1 || ring_rx[0] != {1'b1, 1'b0, 6'd1, 8'd0, REG_ID})
      fail("read packet with hop 2 did not pass through unchanged");
    ring_expect(REG_STATUS, 32'h1, 32'h1);

    phase("traffic with register reads beside it");
    for (int i = 0; i < 64; i++)
      fab_write(line_of(i % 8, i), 0, random_line());
    ring_expect(REG_ID, ENGINE_ID);
    for (int i = 0; i < 64; i++)
      fab_read(line_of(i % 8, i), 0);
    wait_fabric_idle();
    ring_expect(REG_ERR_LINE_MAC, 0);
    ring_expect(REG_ERR_NODE_MAC, 0);
    ring_expect(REG_ERR_STALE_RSP, 0);
  endtask

  // RUN: TAP
  task automatic run_tap();
    bit [127:0] value;
    bit [127:0] pattern;
    bit unused;
    bring_up('{0});
    for (int i = 0; i < 16; i++)
      fab_write(line_of(i % 4, i), 0, random_line());
    tap_reset();
    tap_check_idcode();
    tap_ir(IR_IDCODE);
    tap_check_idcode();

    phase("BYPASS delays TDI by one bit");
    tap_ir(IR_BYPASS);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_dr(16, pattern, value);
    if (value[0] != 1'b0 || value[15:1] != pattern[14:0])
      fail($sformatf("BYPASS returned %h for %h", value[15:0], pattern[15:0]));
    tap_ir(4'b0110);
    tap_dr(8, pattern, value);
    if (value[7:1] != pattern[6:0])
      fail("an unused instruction does not select BYPASS");

    phase("scans that stop in Pause-IR and Pause-DR");
    tap_scan_paused(1, 4, 2, 128'(IR_IDCODE), value);
    if (value[1:0] != 2'b01)
      fail($sformatf("IR capture %b in a paused scan", value[3:0]));
    tap_scan_paused(0, 32, 13, 0, value);
    if (value[31:0] != TAP_IDCODE)
      fail($sformatf("IDCODE %h from a paused scan", value[31:0]));

    tap_ir(IR_MBIST_STATUS);
    tap_dr(38, 0, value);
    if (value[37:34] != 4'b0000)
      fail($sformatf("MBIST_STATUS %h before any BIST", value[37:0]));

    phase("two TAPs in series");
    chain_mode = 1;
    tap_reset();
    tap_dr(64, 0, value);
    if (value[31:0] != SECOND_IDCODE || value[63:32] != TAP_IDCODE)
      fail($sformatf("chain IDCODEs %h, expected %h %h", value[63:0], TAP_IDCODE, SECOND_IDCODE));
    tap_scan(1, 8, 128'hff, value);
    if (value[3:0] != 4'b0001 || value[7:4] != 4'b0001)
      fail($sformatf("chain IR capture %b", value[7:0]));
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_dr(16, pattern, value);
    if (value[1:0] != 2'b00 || value[15:2] != pattern[13:0])
      fail($sformatf("chain BYPASS returned %h for %h", value[15:0], pattern[15:0]));
    tap_scan(1, 8, 128'h1f, value);
    tap_dr(33, 0, value);
    if (value[0] != 1'b0 || value[32:1] != TAP_IDCODE)
      fail($sformatf("engine IDCODE behind the second TAP's bypass: %h", value[32:0]));
    tap_scan(1, 8, 128'hf1, value);
    tap_dr(33, 0, value);
    if (value[31:0] != SECOND_IDCODE || value[32] != 1'b0)
      fail($sformatf("second IDCODE with the engine in bypass: %h", value[32:0]));
    chain_mode = 0;
    tap_reset();
    tap_check_idcode();
    for (int i = 0; i < 16; i++)
      fab_read(line_of(i % 4, i), 0);
    wait_fabric_idle();
  endtask

  // RUN: BIST
  // The memory models take a stuck bit from plusargs named after the macro, and then every
  // instance of that macro must fail. The bit lies in each macro's last word, which the few lines
  // of this run never reach. Result bits: [7:0] node cache, [9:8] key table, and six a slice from
  // bit 10 (line buffer, bitmap words, bitmap tags, two each).
  function automatic bit [33:0] faulty_macros();
    bit [33:0] result;
    result = '0;
    if ($test$plusargs("fault_fakeram_256x128"))
      result[7:0] = '1;
    if ($test$plusargs("fault_fakeram7_128x64"))
      result[9:8] = '1;
    for (int slice = 0; slice < 4; slice++) begin
      if ($test$plusargs("fault_fakeram7_64x256"))
        result[10 + 6 * slice +: 2] = '1;
      if ($test$plusargs("fault_fakeram_256x64"))
        result[12 + 6 * slice +: 2] = '1;
      if ($test$plusargs("fault_fakeram7_256x34"))
        result[14 + 6 * slice +: 2] = '1;
    end
    return result;
  endfunction

  task automatic run_bist();
    bit [37:0] status;
    bit [127:0] value;
    bit [31:0] reg_value;
    bit [33:0] expected;
    int polls;
    expected = faulty_macros();
    $display("bist: expected result %h", expected);
    tap_reset();
    bring_up('{0});
    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 4, i), 0, random_line());
    wait_fabric_idle();

    phase("refused while enabled, through the TAP and the ring");
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 1, value);
    repeat (40) @(posedge tck);
    tap_bist_status(status);
    if (!status[37])
      fail($sformatf("BIST start while enabled was not refused: MBIST_STATUS %h", status));
    if (status[34])
      fail("BIST runs while the engine is enabled");
    ring_write(REG_CTRL, 32'h3);
    ring_read(REG_STATUS, reg_value);
    if (!reg_value[5] || reg_value[2] || !reg_value[0])
      fail($sformatf("STATUS %h after a ring BIST start while enabled", reg_value));
    for (int i = 0; i < 32; i++)
      fab_read(line_of(i % 4, i), 0);
    wait_fabric_idle();

    phase("disable, then run BIST from the TAP");
    forbid_ready(200);
    ring_write(REG_CTRL, 32'h0);
    wait_enabled_clear(polls);
    wait_cycles(100);
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 1, value);
    polls = 0;
    do begin
      repeat (50) @(posedge tck);
      tap_bist_status(status);
      polls++;
    end while (!status[35] && polls < 100);
    $display("bist: MBIST_STATUS %h after %0d polls", status, polls);
    if (!status[35])
      fail("BIST did not finish");
    if (status[36] != (expected != 0) || status[33:0] != expected)
      fail($sformatf("BIST from the TAP: fail %b, result %h, expected %h", status[36], status[33:0], expected));
    if (status[37])
      fail("BIST start with the engine disabled was refused");
    ring_expect(REG_BIST_RESULT0, expected[31:0]);
    ring_expect(REG_BIST_RESULT1, 32'(expected[33:32]), 32'h3);
    ring_read(REG_STATUS, reg_value);
    if (!reg_value[3] || reg_value[4] != (expected != 0) || reg_value[6])
      fail($sformatf("STATUS %h after BIST: expected DONE, FAIL %b and LOADED clear", reg_value, expected != 0));

    phase("the enable needs every secret again");
    ring_write(REG_CTRL, 32'h1);
    ring_read(REG_STATUS, reg_value);
    if (reg_value[0])
      fail("enable accepted after BIST without a reload");
    wait_cycles(300);
    partners_reset();
    drop_fabric();
    clear_reference();
    wait_cycles(4);
    partners_ready();
    bring_up('{0});
    for (int i = 0; i < 32; i++)
      fab_read(line_of(i % 4, i), 0);
    for (int i = 0; i < 16; i++)
      fab_write(line_of(i % 4, i), 0, random_line());
    for (int i = 0; i < 16; i++)
      fab_read(line_of(i % 4, i), 0);
    wait_fabric_idle();

    phase("disable, then run BIST from the ring");
    forbid_ready(200);
    ring_write(REG_CTRL, 32'h0);
    wait_enabled_clear(polls);
    wait_cycles(100);
    ring_write(REG_CTRL, 32'h2);
    polls = 0;
    do begin
      wait_cycles(200);
      ring_read(REG_STATUS, reg_value);
      polls++;
    end while ((reg_value[2] || !reg_value[3]) && polls < 100);
    $display("bist: STATUS %h after %0d polls", reg_value, polls);
    if (reg_value[2] || !reg_value[3])
      fail("BIST started from the ring did not finish");
    if (reg_value[4] != (expected != 0) || reg_value[5] || reg_value[6] || reg_value[0])
      fail($sformatf("STATUS %h after a ring BIST: expected FAIL %b, no REFUSED, LOADED and ENABLED clear", reg_value,
                     expected != 0));
    ring_expect(REG_BIST_RESULT0, expected[31:0]);
    ring_expect(REG_BIST_RESULT1, 32'(expected[33:32]), 32'h3);
    partners_reset();
    drop_fabric();
    clear_reference();
    wait_cycles(4);
    partners_ready();
    bring_up('{0});
    for (int i = 0; i < 16; i++)
      fab_read(line_of(i % 4, i), 0);
    for (int i = 0; i < 16; i++)
      fab_write(line_of(i % 4, i), 0, random_line());
    for (int i = 0; i < 16; i++)
      fab_read(line_of(i % 4, i), 0);
    wait_fabric_idle();
  endtask

  // RUN: RESETS
  task automatic run_resets();
    bit [31:0] count;
    bit [127:0] value;
    bit ok;
    bit [31:0] data;
    bring_up('{0});

    phase("core reset alone in mid-traffic, DRAM responses held over it");
    for (int i = 0; i < 200; i++)
      fab_write(line_of(i % 16, i % 64), 0, random_line());
    for (int i = 0; i < 100; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    dram_latency = 100;
    dram_discard_on_ready_fall = 0;
    while (requests_sent < 280 || dram_pending.size() < 4)
      @(negedge clk);
    pulse_rst(RST_CYCLES + 4);
    wait_cycles(200);
    if (dram_req_valid === 1'b1)
      fail("DRAM request after rst_n without an enable");
    bring_up('{0});
    wait_cycles(300);
    ring_read(REG_ERR_STALE_RSP, count);
    $display("resets: %0d stale DRAM responses dropped", count);
    if (count == 0)
      fail("ERR_STALE_RSP did not count the responses held over rst_n");
    if (dram_pending.size() != 0)
      fail("stale DRAM responses were not taken");

    // With one generation bit, a second reset brings the old generation back, so only the
    // partner's discard keeps responses of the first epoch out.
    phase("two core resets before the enable, reads in flight, partner discarding");
    dram_latency = 100;
    dram_discard_on_ready_fall = 1;
    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 16, 8 + i % 8), 0, random_line());
    wait_fabric_idle();
    for (int i = 0; i < 64; i++)
      fab_read(line_of(i % 16, 8 + i % 8), 0);
    while (dram_pending.size() < 4)
      @(negedge clk);
    pulse_rst(RST_CYCLES + 4);
    wait_cycles(50);
    pulse_rst(RST_CYCLES + 4);
    bring_up('{0});
    for (int i = 0; i < 64; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    wait_fabric_idle();

    phase("memory reads as zeros, and a full burst on links that were idle");
    dram_latency = 40;
    dram_discard_on_ready_fall = 1;
    for (int i = 0; i < 48; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    for (int i = 0; i < 48; i++)
      fab_write(line_of(i % 16, i % 64), 0, random_line());
    for (int i = 0; i < 48; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    wait_fabric_idle();

    phase("two core resets with the partner discarding its responses");
    for (int i = 0; i < 100; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    while (dram_pending.size() < 4)
      @(negedge clk);
    pulse_rst(RST_CYCLES);
    bring_up('{0});
    for (int i = 0; i < 48; i++)
      fab_write(line_of(i % 16, i % 64), 0, random_line());
    for (int i = 0; i < 48; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    while (dram_pending.size() < 4)
      @(negedge clk);
    pulse_rst(RST_CYCLES);
    bring_up('{0});
    for (int i = 0; i < 16; i++)
      fab_read(line_of(i % 16, i % 64), 0);
    wait_fabric_idle();

    phase("ring reset alone in mid-traffic, then an access in its first cycle after");
    for (int i = 0; i < 100; i++)
      fab_write(line_of(i % 8, i % 64), 0, random_line());
    fork
      ring_try(0, REG_STATUS, 0, data, ok, 40);
    join_none
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES + 2) @(negedge ring_clk);
    disable fork;
    ring_rst_n = 1'b1;
    ring_first_access();
    ring_expect(REG_STATUS, 32'h1, 32'h1);
    for (int i = 0; i < 100; i++)
      fab_read(line_of(i % 8, i % 64), 0);
    wait_fabric_idle();

    phase("TAP reset alone in a scan, then an access in its first cycle after");
    for (int i = 0; i < 100; i++)
      fab_write(line_of(i % 8, i % 64), 0, random_line());
    tap_reset();
    tap_ir(IR_MBIST_STATUS);
    fork
      tap_dr(38, 0, value);
    join_none
    repeat (10) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (TRST_CYCLES) @(posedge tck);
    disable fork;
    @(negedge tck);
    trst_n = 1'b1;
    tap_first_access();
    for (int i = 0; i < 100; i++)
      fab_read(line_of(i % 8, i % 64), 0);
    wait_fabric_idle();
    ring_expect(REG_STATUS, 32'h1, 32'h1);

    phase("test mode holds the core in reset for 16 cycles and then lets it run");
    partners_reset();
    forbid_ready(4);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(40);
    ring_expect(REG_ID, ENGINE_ID);
    ring_expect(REG_STATUS, 32'h0, 32'h41);
    @(negedge clk);
    test_mode = 1'b0;
    pulse_rst(RST_CYCLES);
    bring_up('{0});
    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 8, i % 64), 0, random_line());
    for (int i = 0; i < 32; i++)
      fab_read(line_of(i % 8, i % 64), 0);
    wait_fabric_idle();
  endtask

  // RESET INTERLOCKS
  // Parts of the resets, reset_min and ring runs. Each starts and ends with the engine enabled.

  // READY LEVELS AT THE ASSERTION OF RST_N
  // rst_n falls at the given fraction of the clk period. Both ready levels are sampled 5 ps before
  // every rising edge of the reset, and must be low from the first edge on.
  task automatic reset_at_phase(input real fraction);
    int fab_high;
    int dram_high;
    int fab_first;
    int dram_first;
    fab_high = 0;
    dram_high = 0;
    fab_first = 0;
    dram_first = 0;
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    forbid_ready(RST_CYCLES + 4);
    #((1.0 - fraction) * period_ns - 0.005);
    for (int edge_index = 1; edge_index <= RST_CYCLES; edge_index++) begin
      if (fab_req_ready !== 1'b0) begin
        if (fab_high == 0)
          fab_first = edge_index;
        fab_high++;
      end
      if (dram_rsp_ready !== 1'b0) begin
        if (dram_high == 0)
          dram_first = edge_index;
        dram_high++;
      end
      #(period_ns);
    end
    if (fab_high > 0)
      fail($sformatf("fab_req_ready not low at %0d clk edges after rst_n fell %0.2f into the period, the first is edge %0d",
                     fab_high, fraction, fab_first));
    if (dram_high > 0)
      fail($sformatf("dram_rsp_ready not low at %0d clk edges after rst_n fell %0.2f into the period, the first is edge %0d",
                     dram_high, fraction, dram_first));

    partners_reset();
    drop_fabric();
    @(negedge clk);
    rst_n = 1'b1;
    stray_valid_cycles = 3;
    stray_dram_rsp_cycles = 3;
    clear_reference();
    wait_cycles(8);
    partners_ready();
  endtask

  function automatic bit dram_response_due();
    foreach (dram_pending[i])
      if (dram_pending[i].due <= cycle + 2)
        return 1;
    return 0;
  endfunction

  task automatic check_ready_at_reset();
    real fractions [6];
    real fraction;
    int waited;
    fractions = '{0.07, 0.23, 0.41, 0.59, 0.77, 0.93};
    dram_latency = 30;
    dram_jitter = 8;
    foreach (fractions[round]) begin
      for (int i = 0; i < 32; i++)
        fab_write(line_of(i % 8, i), 0, random_line());
      wait_fabric_idle();
      for (int i = 0; i < 32; i++)
        wait_written(line_of(i % 8, i));

      // reads of written lines with a write now and then, sent at every credit
      for (int i = 0; i < 160; i++)
        if (i % 4 == 3)
          fab_write(line_of(i % 8, 32 + i % 32), 0, random_line());
        else
          fab_read(line_of(i % 8, i % 32), 0);
      waited = 0;
      while (!(fab_req_ready === 1'b1 && dram_rsp_ready === 1'b1 && fab_queue.size() > 0 && dram_response_due())
             && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 2000)
        fail("no DRAM response came due while the fabric was sending");
      fraction = fractions[round] + real'($urandom % 50) / 1000.0 - 0.025;
      phase($sformatf("rst_n falls %0.2f into the clk period, fabric sending and DRAM responses due", fraction));
      reset_at_phase(fraction);
      bring_up('{0});
    end

    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 8, i), 0, random_line());
    for (int i = 0; i < 32; i++)
      fab_read(line_of(i % 8, i), 0);
    wait_fabric_idle();
  endtask

  // CREDITS OVER A CORE RESET
  localparam int HOLD_FOREVER = 1000000000;

  // The core alone is reset. The fabric and the partner keep their ready levels, the entries they
  // hold and the credits they still owe.
  task automatic reset_core_alone(input int cycles);
    int owed;
    @(negedge clk);
    rst_n = 1'b0;
    forbid_ready(4);
    repeat (cycles) @(negedge clk);
    owed = rsp_credit_owed;
    drop_fabric();
    rsp_credit_owed = owed;
    @(negedge clk);
    rst_n = 1'b1;
    stray_valid_cycles = 3;
    stray_dram_rsp_cycles = 3;
    clear_reference();
  endtask

  // The fabric frees one held fab_rsp entry every spacing cycles, then returns credits at once.
  bit response_entries_freed = 0;

  task automatic free_response_entries(input int entries, input int spacing);
    response_entries_freed = 0;
    for (int i = 0; i < entries; i++) begin
      wait_cycles(spacing);
      rsp_credit_hold = 0;
      @(posedge fab_rsp_credit);
      rsp_credit_hold = HOLD_FOREVER;
    end
    rsp_credit_hold = 0;
    response_entries_freed = 1;
  endtask

  task automatic resume_traffic(input int base_page, input int limit);
    for (int i = 0; i < 48; i++)
      fab_write(line_of(base_page + i % 8, i), 0, random_line());
    for (int i = 0; i < 48; i++)
      fab_read(line_of(base_page + i % 8, i), 0);
    wait_fabric_idle(limit);
  endtask

  // The held entries come free one every spacing cycles, from the assertion of rst_n when in_reset
  // is set and from its release otherwise.
  task automatic hold_fabric_over_reset(input int spacing, input bit in_reset, input int base_page);
    int waited;
    string start;
    start = "release";
    if (in_reset)
      start = "assertion";
    phase($sformatf("core reset while the fabric holds all 16 fab_rsp entries, freed one every %0d cycles from its %s",
                    spacing, start));
    wait_cycles(20);
    rsp_credit_hold = HOLD_FOREVER;
    for (int i = 0; i < 48; i++)
      fab_read(line_of(base_page + i % 8, i), 0);
    waited = 0;
    while (fab_rsp_window > 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (fab_rsp_window > 0)
      fail($sformatf("the fabric still has %0d free fab_rsp entries after 5000 cycles", fab_rsp_window));
    wait_cycles(100);
    if (in_reset)
      fork
        free_response_entries(16, spacing);
      join_none
    reset_core_alone(RST_CYCLES);
    if (!in_reset)
      fork
        free_response_entries(16, spacing);
      join_none
    bring_up('{0});
    resume_traffic(base_page, 16 * spacing + 20000);
    wait (response_entries_freed);
  endtask

  task automatic free_partner_entries(input int spacing);
    dram_req_credit_delay = 2;
    foreach (dram_credit_due[i])
      dram_credit_due[i] = cycle + longint'(spacing) * (i + 1);
  endtask

  task automatic hold_partner_over_reset(input int spacing, input bit in_reset, input int base_page);
    int waited;
    string start;
    start = "release";
    if (in_reset)
      start = "assertion";
    phase($sformatf("core reset while the partner holds all 16 dram_req entries, freed one every %0d cycles from its %s",
                    spacing, start));
    wait_cycles(200);
    dram_req_credit_delay = HOLD_FOREVER;
    for (int i = 0; i < 40; i++)
      fab_write(line_of(base_page + i % 8, i), 0, random_line());
    waited = 0;
    while (dram_req_outstanding < 16 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (dram_req_outstanding < 16)
      fail($sformatf("the partner holds only %0d dram_req entries after 5000 cycles", dram_req_outstanding));
    wait_cycles(100);
    if (in_reset)
      free_partner_entries(spacing);
    reset_core_alone(RST_CYCLES);
    if (!in_reset)
      free_partner_entries(spacing);
    bring_up('{0});
    resume_traffic(base_page, 16 * spacing + 20000);
  endtask

  // The entries come free within the reset, within the firmware sequence after it, or well into
  // the traffic that follows.
  task automatic check_reset_credits();
    int spacings [3];
    spacings = '{10 + $urandom % 4, 80 + $urandom % 40, 300 + $urandom % 150};
    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 8, i), 0, random_line());
    wait_fabric_idle();
    foreach (spacings[round]) begin
      hold_fabric_over_reset(spacings[round], round == 0, 16 * round);
      hold_partner_over_reset(spacings[round], round == 0, 16 * round + 8);
    end
  endtask

  // RING PACKETS CUT BY RING_RST_N
  // Asserts ring_rst_n for low_cycles ring_clk cycles and sends words from the falling edge that
  // lies start cycles after the one where the pin rises (-1 is the last cycle of the reset).
  // Returns in the falling edge after the last word.
  task automatic ring_cut_send(input int low_cycles, input int start, input bit [31:0] words [$]);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int slot = 1 - low_cycles; slot <= start + words.size(); slot++) begin
      @(negedge ring_clk);
      if (slot == 0)
        ring_rst_n = 1'b1;
      if (slot >= start && slot < start + words.size()) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= words[slot - start];
      end
      else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  endtask

  task automatic expect_ring_words(input bit [31:0] words [$], input int cycles, input string what);
    repeat (cycles) @(negedge ring_clk);
    if (ring_rx != words) begin
      fail($sformatf("%s: %0d words left the node, expected %0d", what, ring_rx.size(), words.size()));
      foreach (ring_rx[i])
        $display("  out %h", ring_rx[i]);
      foreach (words[i])
        $display("  expected %h", words[i]);
    end
    ring_rx.delete();
  endtask

  task automatic expect_engine_enabled(input string what);
    bit [31:0] status;
    ring_read(REG_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS %h after %s: CTRL was written", status, what));
      wait_cycles(300);
      enable_engine();
    end
  endtask

  // The staged key is loaded after the cut. A word of the cut packet taken as a command would
  // have changed it, and the line written under it would not match its reference ciphertext.
  task automatic ring_cut_write(input int case_index, input bit [31:0] data_word);
    bit [127:0] staged;
    bit [31:0] words [$];
    bit [31:0] none [$];
    bit [31:0] data;
    bit ok;
    int low;
    int key_id;
    int polls;
    bit [26:0] line;
    string what;
    key_id = 100 + case_index;
    staged = make_key(key_id, 1);
    for (int w = 0; w < 4; w++)
      ring_write(REG_KEY_DATA0 + 16'(w), staged[32 * w +: 32]);

    low = RING_RST_CYCLES + $urandom % 3;
    what = $sformatf("write of KEY_DATA1 with data %h in the first ring_clk cycle after a ring reset of %0d cycles",
                     data_word, low);
    phase(what);
    words = '{{1'b1, 1'b1, 6'd0, 8'd0, REG_KEY_DATA0 + 16'd1}, data_word};
    ring_cut_send(low, 1, words);
    expect_ring_words(none, 38, what);
    ring_try(0, REG_ID, 0, data, ok, 100, 1);
    if (!ok || data != ENGINE_ID)
      fail($sformatf("read of ID 40 cycles after the %s: not answered with the ID", what));
    expect_engine_enabled(what);

    ring_write(REG_KEY_CMD, 32'(key_id));
    polls = 0;
    do begin
      ring_read(REG_KEY_STATUS, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail($sformatf("KEY_BUSY still set after loading key %0d", key_id));
    model.set_key(key_id, staged);
    line = line_of(200 + case_index, 3);
    fab_write(line, key_id, random_line());
    wait_fabric_idle();
    wait_written(line);
    fab_read(line, key_id);
    wait_fabric_idle();
  endtask

  // Own write, write for the next node and read for the node after it, each with a data word that
  // would pass for a header. The header falls in the last cycle of the reset, in each cycle of the
  // master's wait, and right at its end, where the packet is served.
  task automatic ring_cut_packet(input int kind, input int start);
    bit [31:0] words [$];
    bit [31:0] served [$];
    bit [31:0] none [$];
    int low;
    string what;
    case (kind)
      0: begin
        words = '{{1'b1, 1'b1, 6'd0, 8'd0, REG_KEY_DATA0 + 16'd1}, {1'b1, 1'b0, 6'd0, 8'd0, REG_ID}};
        served = '{{1'b0, 1'b1, 6'd0, 8'd0, REG_KEY_DATA0 + 16'd1}, {1'b1, 1'b0, 6'd0, 8'd0, REG_ID}};
      end
      1: begin
        words = '{{1'b1, 1'b1, 6'd1, 8'd0, REG_CTRL}, {1'b1, 1'b0, 6'd1, 8'd0, REG_ID}};
        served = '{{1'b1, 1'b1, 6'd0, 8'd0, REG_CTRL}, {1'b1, 1'b0, 6'd1, 8'd0, REG_ID}};
      end
      default: begin
        words = '{{1'b1, 1'b0, 6'd2, 8'd0, REG_ID}};
        served = '{{1'b1, 1'b0, 6'd1, 8'd0, REG_ID}};
      end
    endcase
    low = RING_RST_CYCLES + $urandom % 3;
    what = $sformatf("packet %h with its header in ring_clk cycle %0d from the end of a ring reset of %0d cycles",
                     words[0], start, low);
    ring_cut_send(low, start, words);
    if (start < RING_MASTER_WAIT)
      expect_ring_words(none, 20, what);
    else
      expect_ring_words(served, 20, what);
    ring_expect(REG_ID, ENGINE_ID);
    expect_engine_enabled(what);
  endtask

  task automatic check_ring_cut();
    ring_cut_write(0, 32'hC000_0012);
    ring_cut_write(1, 32'hC000_0001);

    phase("packets with their header in each cycle from the last of a ring reset to the end of the wait");
    for (int kind = 0; kind < 3; kind++)
      for (int start = -1; start <= RING_MASTER_WAIT; start++)
        ring_cut_packet(kind, start);

    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 8, i), 0, random_line());
    for (int i = 0; i < 32; i++)
      fab_read(line_of(i % 8, i), 0);
    wait_fabric_idle();
  endtask

  // RUN: RESET_MIN
  task automatic run_reset_min();
    bit [31:0] data;
    bit ok;
    bit [127:0] value;
    bit [31:0] cut_words [2];
    int offset;
    cut_words = '{32'hC000_0012, 32'hC000_0001};
    bring_up('{0});

    phase("ring reset at its minimum length in each ring cycle of a register access");
    for (offset = 0; offset < 14; offset++) begin
      fork
        ring_try(0, REG_STATUS, 0, data, ok, 60);
      join_none
      repeat (offset) @(negedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (RING_RST_CYCLES - 1) @(negedge ring_clk);
      disable fork;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_first_access();
      wait_cycles($urandom % 20);
    end

    phase("ring write with its header in the first ring_clk cycle after a minimum ring reset, a read right behind it");
    foreach (cut_words[k]) begin
      ring_cut_send(RING_RST_CYCLES, 1, '{{1'b1, 1'b1, 6'd0, 8'd0, REG_KEY_DATA0 + 16'd1}, cut_words[k]});
      ring_try(0, REG_ID, 0, data, ok, 100, 1);
      if (!ok || data != ENGINE_ID)
        fail($sformatf("read of ID right behind a cut write with data %h: not answered with the ID", cut_words[k]));
      expect_engine_enabled($sformatf("a cut write with data %h", cut_words[k]));
    end

    phase("TAP reset at its minimum length in each tck cycle of a status scan");
    for (offset = 0; offset < 6; offset++) begin
      tap_reset();
      tap_ir(IR_MBIST_STATUS);
      fork
        tap_dr(38, 0, value);
      join_none
      repeat (offset) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b0;
      repeat (TRST_CYCLES) @(posedge tck);
      disable fork;
      @(negedge tck);
      trst_n = 1'b1;
      tap_first_access();
    end

    phase("core reset at its minimum length during ring and TAP transfers, in each ring cycle of the access");
    for (offset = 0; offset < 12; offset++) begin
      if (offset % 6 == 0)
        bring_up('{0});
      if (fab_req_ready === 1'b1)
        for (int i = 0; i < 20 + $urandom % 40; i++)
          fab_write(line_of($urandom % 16, $urandom % 64), 0, random_line());
      wait_cycles($urandom % 60);
      fork
        ring_try(0, REG_STATUS, 0, data, ok, 120);
        begin
          repeat (offset) @(negedge ring_clk);
          pulse_rst(RST_CYCLES);
        end
      join
      ring_expect(REG_ID, ENGINE_ID);
      ring_expect(REG_STATUS, 32'h0, 32'h41);
    end
    for (offset = 0; offset < 4; offset++) begin
      tap_ir(IR_MBIST_STATUS);
      fork
        tap_dr(38, 0, value);
        begin
          repeat (offset) @(negedge tck);
          pulse_rst(RST_CYCLES);
        end
      join
      tap_dr(38, 0, value);
      if (value[37:34] != 4'b0000)
        fail($sformatf("MBIST_STATUS %h after rst_n", value[37:0]));
    end

    phase("all three together at their minimum lengths from random traffic");
    for (int round = 0; round < 2; round++) begin
      bring_up('{0});
      for (int i = 0; i < 30 + $urandom % 40; i++)
        fab_write(line_of($urandom % 16, $urandom % 64), 0, random_line());
      wait_cycles($urandom % 80);
      fork
        begin
          pulse_rst(RST_CYCLES);
        end
        begin
          repeat ($urandom % 3) @(negedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (RING_RST_CYCLES) @(negedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          @(negedge tck);
          trst_n = 1'b0;
          repeat (TRST_CYCLES) @(posedge tck);
          @(negedge tck);
          trst_n = 1'b1;
        end
      join
      ring_in_valid <= 1'b0;
      ring_expect(REG_ID, ENGINE_ID);
      tap_reset();
      tap_check_idcode();
    end

    bring_up('{0});
    for (int i = 0; i < 64; i++)
      fab_read(line_of(i % 16, i), 0);
    for (int i = 0; i < 32; i++)
      fab_write(line_of(i % 16, i), 0, random_line());
    for (int i = 0; i < 32; i++)
      fab_read(line_of(i % 16, i), 0);
    wait_fabric_idle();
  endtask

  // RUNS
  // Each run is a process of its own, started once power_on is done. The simulator builds each
  // process as a function of its own, which keeps every function small enough to compile quickly.
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      watchdog_cycles = 250000;
      run_workload();

      // Parts that go on in this run, within the bench's twelve runs
      watchdog_cycles = cycle + 100000;
      run_enable_toggle();
      run_node_fail(8192);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "collisions") begin
      run_collisions();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();

      // Last, because the node cache's sets still thrash
      check_scattered_lines();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rekey") begin
      run_rekey();
      run_rekey_disabled();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mac_fail") begin
      run_mac_fail();
      run_error_count();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      check_reset_credits();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_min") begin
      run_reset_min();
      check_ready_at_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      check_ring_cut();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tap") begin
      run_tap();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      run_bist();
      run_bist_drain();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "read_stream") begin
      run_read_stream();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "node_fail") begin
      bring_up('{0});
      run_node_fail(0);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "enable_toggle") begin
      write_stream(8192);
      run_enable_toggle();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_drain") begin
      run_bist_drain();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "error_count") begin
      bring_up('{0});
      run_error_count();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "random", "collisions", "latency", "rekey", "mac_fail", "resets", "reset_min", "ring", "tap", "bist", "read_stream", "node_fail", "enable_toggle", "bist_drain", "error_count"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_finished = 1'b1;
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_ring = $test$plusargs("trace_ring");
    trace_progress = $test$plusargs("trace_progress");
    inject_fault = $test$plusargs("inject_fault");
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    power_on();
    run_started = 1'b1;
    wait (run_finished);
    wait_cycles(20);
    report_first_access();
    finish_run();
  end

endmodule
