// Slice-level testbench: the top's side of every link, a DRAM and bitmap model, and response checks.
module mee_slice_tb;

  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_INTEGRITY = 2'd1;

  // REFERENCE
  // AES-128 as FIPS-197 states it, with the S-box derived from the field inverse.
  function automatic bit [7:0] xtime(input bit [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic bit [7:0] gmul8(input bit [7:0] a, input bit [7:0] b);
    bit [7:0] product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  function automatic bit [7:0] sbox(input bit [7:0] x);
    bit [7:0] inv = (x == 0) ? 8'h00 : 8'h01;
    if (x != 0) begin
      for (int k = 0; k < 254; k++) inv = gmul8(inv, x);
    end
    return inv ^ {inv[6:0], inv[7]} ^ {inv[5:0], inv[7:6]} ^ {inv[4:0], inv[7:5]} ^ {inv[3:0], inv[7:4]} ^ 8'h63;
  endfunction

  function automatic bit [127:0] aes_round(input bit [127:0] state, input bit [127:0] round_key, input bit last);
    bit [7:0] b [16];
    bit [7:0] t [16];
    bit [127:0] result;
    for (int i = 0; i < 16; i++) b[i] = sbox(state[127 - 8 * i -: 8]);
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) t[4 * c + r] = b[4 * ((c + r) % 4) + r];
    end
    if (!last) begin
      for (int c = 0; c < 4; c++) begin
        bit [7:0] a0 = t[4 * c], a1 = t[4 * c + 1], a2 = t[4 * c + 2], a3 = t[4 * c + 3];
        t[4 * c] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
        t[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
        t[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
        t[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
      end
    end
    for (int i = 0; i < 16; i++) result[127 - 8 * i -: 8] = t[i];
    return result ^ round_key;
  endfunction

  function automatic bit [127:0] next_key(input bit [127:0] key, input bit [7:0] rcon);
    bit [31:0] w [4];
    bit [31:0] rotated;
    for (int i = 0; i < 4; i++) w[i] = key[127 - 32 * i -: 32];
    rotated = {sbox(w[3][23:16]), sbox(w[3][15:8]), sbox(w[3][7:0]), sbox(w[3][31:24])};
    w[0] = w[0] ^ rotated ^ {rcon, 24'b0};
    w[1] = w[1] ^ w[0];
    w[2] = w[2] ^ w[1];
    w[3] = w[3] ^ w[2];
    return {w[0], w[1], w[2], w[3]};
  endfunction

  function automatic bit [127:0] aes(input bit [127:0] key, input bit [127:0] block, output bit [127:0] round5);
    bit [127:0] state = block ^ key;
    bit [7:0] rcon = 8'h01;
    for (int r = 1; r <= 10; r++) begin
      key = next_key(key, rcon);
      rcon = xtime(rcon);
      state = aes_round(state, key, r == 10);
      if (r == 5) round5 = state;
    end
    return state;
  endfunction

  function automatic bit [63:0] gf64_mul(input bit [63:0] a, input bit [63:0] b);
    bit [63:0] product = 0;
    for (int i = 63; i >= 0; i--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1b : 64'h0);
      if (b[i]) product ^= a;
    end
    return product;
  endfunction

  function automatic bit [511:0] encrypt_line(input bit [511:0] plain, input bit [127:0] key, input bit [55:0] version,
                                              input bit [31:0] nonce, input bit [26:0] addr, input bit [63:0] h,
                                              output bit [63:0] mac);
    bit [511:0] cipher;
    bit [127:0] round5;
    bit [127:0] unused;
    bit [63:0] sum = 0;
    for (int j = 0; j < 4; j++) begin
      cipher[128 * j +: 128] = plain[128 * j +: 128] ^ aes(key, {version, nonce, 11'b0, addr, 2'(j)}, unused);
      if (j == 0) round5 = unused;
    end
    for (int i = 0; i < 8; i++) sum = gf64_mul(sum ^ cipher[64 * i +: 64], h);
    mac = sum ^ round5[127:64] ^ round5[63:0];
    return cipher;
  endfunction

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic [7:0]   scan_out;
  logic         slice_ready;
  logic         host_req_valid;
  logic         host_req_write;
  logic         host_req_last;
  logic [26:0]  host_req_addr;
  logic [6:0]   host_req_key_id;
  logic [7:0]   host_req_id;
  logic [255:0] host_req_data;
  logic         host_req_credit;
  logic         host_ctx_valid;
  logic [127:0] host_ctx_key;
  logic [55:0]  host_ctx_version;
  logic         host_ctx_error;
  logic         host_ctx_credit;
  logic         host_rsp_valid;
  logic         host_rsp_last;
  logic         host_rsp_zero;
  logic [7:0]   host_rsp_id;
  logic [1:0]   host_rsp_status;
  logic [255:0] host_rsp_data;
  logic         host_rsp_credit;
  logic         mem_req_valid;
  logic         mem_req_write;
  logic         mem_req_last;
  logic [26:0]  mem_req_addr;
  logic [5:0]   mem_req_tag;
  logic [127:0] mem_req_data;
  logic [63:0]  mem_req_meta;
  logic         mem_req_credit;
  logic         mem_rsp_valid;
  logic         mem_rsp_last;
  logic [5:0]   mem_rsp_tag;
  logic [255:0] mem_rsp_data;
  logic [63:0]  mem_rsp_meta;
  logic         mem_rsp_credit;
  logic         bitmap_req_valid;
  logic         bitmap_req_write;
  logic [20:0]  bitmap_req_page;
  logic [63:0]  bitmap_req_word;
  logic         bitmap_req_credit;
  logic         bitmap_rsp_valid;
  logic [63:0]  bitmap_rsp_word;
  logic         bitmap_rsp_error;
  logic         bitmap_rsp_credit;
  logic         rekey_hold;
  logic [6:0]   rekey_key_id;
  logic         rekey_clear;
  logic         mbist_start;
  logic         mbist_busy;
  logic [5:0]   mbist_fail;
  logic         err_line_mac;

  localparam logic [63:0] HASH_KEY = 64'h0123_4567_89ab_cdef;
  localparam logic [31:0] NONCE = 32'h5eed_0001;

  mee_slice dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out),
    .cfg_hash_key(HASH_KEY), .cfg_boot_nonce(NONCE), .slice_ready(slice_ready),
    .host_req_valid(host_req_valid), .host_req_write(host_req_write), .host_req_last(host_req_last),
    .host_req_addr(host_req_addr), .host_req_key_id(host_req_key_id), .host_req_id(host_req_id),
    .host_req_data(host_req_data), .host_req_credit(host_req_credit),
    .host_ctx_valid(host_ctx_valid), .host_ctx_key(host_ctx_key), .host_ctx_version(host_ctx_version),
    .host_ctx_error(host_ctx_error), .host_ctx_credit(host_ctx_credit),
    .host_rsp_valid(host_rsp_valid), .host_rsp_last(host_rsp_last), .host_rsp_zero(host_rsp_zero),
    .host_rsp_id(host_rsp_id), .host_rsp_status(host_rsp_status), .host_rsp_data(host_rsp_data),
    .host_rsp_credit(host_rsp_credit),
    .mem_req_valid(mem_req_valid), .mem_req_write(mem_req_write), .mem_req_last(mem_req_last),
    .mem_req_addr(mem_req_addr), .mem_req_tag(mem_req_tag), .mem_req_data(mem_req_data),
    .mem_req_meta(mem_req_meta), .mem_req_credit(mem_req_credit),
    .mem_rsp_valid(mem_rsp_valid), .mem_rsp_last(mem_rsp_last), .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data), .mem_rsp_meta(mem_rsp_meta), .mem_rsp_credit(mem_rsp_credit),
    .bitmap_req_valid(bitmap_req_valid), .bitmap_req_write(bitmap_req_write),
    .bitmap_req_page(bitmap_req_page), .bitmap_req_word(bitmap_req_word),
    .bitmap_req_credit(bitmap_req_credit),
    .bitmap_rsp_valid(bitmap_rsp_valid), .bitmap_rsp_word(bitmap_rsp_word),
    .bitmap_rsp_error(bitmap_rsp_error), .bitmap_rsp_credit(bitmap_rsp_credit),
    .rekey_hold(rekey_hold), .rekey_key_id(rekey_key_id), .rekey_clear(rekey_clear),
    .mbist_start(mbist_start), .mbist_busy(mbist_busy), .mbist_fail(mbist_fail),
    .err_line_mac(err_line_mac));

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic bit [127:0] key_of(input bit [6:0] key_id);
    return {16{8'(key_id)}} ^ 128'h0f1e_2d3c_4b5a_6978_8796_a5b4_c3d2_e1f0;
  endfunction

  // REQUEST PROGRAM
  typedef struct {
    bit         write;
    bit [26:0]  addr;
    bit [6:0]   key_id;
    bit [511:0] data;
    bit         ctx_error;
  } request_t;

  typedef struct {
    int         ready;
    bit [127:0] key;
    bit [55:0]  version;
    bit         error;
  } context_t;

  request_t program_q[$];
  context_t context_q[$];
  int       ctx_delay = 3;
  bit       jitter = 0;                     // random delays and DRAM reordering across lines

  typedef struct {
    bit [26:0]  addr;
    bit [511:0] data;
    bit [55:0]  version;
    bit [127:0] key;
  } pending_write_t;

  bit [511:0] plain_model [bit [26:0]];
  pending_write_t pending_writes[$];
  bit [55:0]  counter_model [bit [26:0]];
  bit [6:0]   key_model [bit [26:0]];

  bit         expect_pending [256];
  bit [511:0] expect_data [256];
  bit [1:0]   expect_status [256];
  bit         expect_write [256];
  int         sent_cycle [256];
  bit [7:0]   next_id = 0;
  int         outstanding = 0;
  int         answered = 0;

  // Reads of these lines expect INTEGRITY (corrupted in the DRAM model or their bitmap fill fails).
  bit         corrupt_line [bit [26:0]];
  bit         bitmap_error_page [bit [20:0]];

  // Known-zero and DRAM-return latencies, pin to pin.
  int zero_latency_max = 0;
  int return_latency_max = 0;
  int return_cycle [256];

  // HOST REQUEST SENDER
  int       host_credits = 8;
  bit       second_beat = 0;
  request_t current;
  bit       hold_requests = 0;

  always @(posedge clk) begin
    host_req_valid <= 1'b0;
    if (host_req_credit) begin
      host_credits++;
    end
    if (rst_n && slice_ready && host_credits > 0) begin
      if (second_beat) begin
        host_req_valid <= 1'b1;
        host_req_last <= 1'b1;
        host_req_data <= current.data[511:256];
        host_credits--;
        second_beat = 0;
      end else if (!hold_requests && program_q.size() > 0 && !expect_pending[next_id]) begin
        bit [55:0] version;
        current = program_q.pop_front();
        host_req_valid <= 1'b1;
        host_req_write <= current.write;
        host_req_last <= !current.write;
        host_req_addr <= current.addr;
        host_req_key_id <= current.key_id;
        host_req_id <= next_id;
        host_req_data <= current.data[255:0];
        host_credits--;
        second_beat = current.write;
        // The top's view: version, key, and what the request must return.
        if (!counter_model.exists(current.addr)) begin
          counter_model[current.addr] = 0;
          plain_model[current.addr] = '0;
        end
        if (current.write && !current.ctx_error) begin
          counter_model[current.addr] = counter_model[current.addr] + 1;
          plain_model[current.addr] = current.data;
          key_model[current.addr] = current.key_id;
        end
        version = counter_model[current.addr];
        if (current.write && !current.ctx_error && current.data != '0) begin
          pending_writes.push_back('{addr: current.addr, data: current.data, version: version,
                                     key: key_of(current.key_id)});
        end
        context_q.push_back('{ready: cycle + ctx_delay + (jitter ? $urandom % 40 : 0), key: key_of(current.key_id), version: version,
                              error: current.ctx_error});
        expect_pending[next_id] = 1;
        expect_write[next_id] = current.write;
        // A line written under another key fails its MAC, unless it reads as known zero.
        expect_status[next_id] = (current.ctx_error || (!current.write && corrupt_line.exists(current.addr))
                                  || (!current.write && plain_model[current.addr] != '0
                                      && key_model[current.addr] != current.key_id)
                                  || bitmap_error_page.exists(current.addr[26:6])) ? STATUS_INTEGRITY : STATUS_OK;
        expect_data[next_id] = (current.write || expect_status[next_id] != STATUS_OK) ? '0 : plain_model[current.addr];
        sent_cycle[next_id] = cycle;
        next_id++;
        outstanding++;
      end
    end
  end

  // CONTEXT SENDER
  int ctx_credits = 8;

  always @(posedge clk) begin
    host_ctx_valid <= 1'b0;
    if (host_ctx_credit) begin
      ctx_credits++;
    end
    if (context_q.size() > 0 && context_q[0].ready <= cycle && ctx_credits > 0) begin
      context_t ctx;
      ctx = context_q.pop_front();
      host_ctx_valid <= 1'b1;
      host_ctx_key <= ctx.key;
      host_ctx_version <= ctx.version;
      host_ctx_error <= ctx.error;
      ctx_credits--;
    end
  end

  // DRAM MODEL
  // Every DRAM write must be the oldest write of its line not yet seen, encrypted and tagged.
  task automatic check_write(input bit [26:0] addr, input bit [511:0] line, input bit [63:0] meta);
    int index;
    bit [511:0] cipher;
    bit [63:0] mac;
    index = -1;
    for (int i = 0; i < pending_writes.size(); i++) begin
      if (index < 0 && pending_writes[i].addr == addr) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("DRAM write of line %h that no request wrote", addr));
      return;
    end
    cipher = encrypt_line(pending_writes[index].data, pending_writes[index].key, pending_writes[index].version,
                          NONCE, addr, HASH_KEY, mac);
    if (cipher != line || mac != meta) begin
      fail($sformatf("DRAM write of line %h: ciphertext %0s, tag %h expected %h", addr,
                     (cipher == line) ? "right" : "wrong", meta, mac));
    end
    pending_writes.delete(index);
  endtask

  typedef struct {
    int         ready;
    bit [5:0]   tag;
    bit [26:0]  addr;
    bit [511:0] data;
    bit [63:0]  meta;
  } dram_read_t;

  bit [511:0] dram_data [bit [26:0]];
  bit [63:0]  dram_meta [bit [26:0]];
  dram_read_t dram_q[$];
  bit [511:0] write_line;
  int         write_beat = 0;
  int         dram_delay = 20;
  int         mem_credit_q[$];
  int         mem_rsp_credits = 8;
  bit         rsp_second = 0;
  dram_read_t rsp_current;
  int         mem_writes = 0;
  int         mem_reads = 0;
  int         last_mem_write_cycle = 0;
  int         write_done_cycles[$];
  int         read_done_cycles[$];

  always @(posedge clk) begin
    mem_req_credit <= 1'b0;
    if (mem_credit_q.size() > 0 && mem_credit_q[0] <= cycle) begin
      void'(mem_credit_q.pop_front());
      mem_req_credit <= 1'b1;
    end
    if (mem_req_valid) begin
      mem_credit_q.push_back(cycle + 2 + (jitter ? $urandom % 6 : 0));
      if (mem_req_write) begin
        write_line[128 * write_beat +: 128] = mem_req_data;
        write_beat++;
        if (mem_req_last) begin
          if (write_beat != 4) begin
            fail($sformatf("write of %0d beats", write_beat));
          end
          write_beat = 0;
          dram_data[mem_req_addr] = write_line;
          dram_meta[mem_req_addr] = mem_req_meta;
          check_write(mem_req_addr, write_line, mem_req_meta);
          mem_writes++;
          last_mem_write_cycle = cycle;
          write_done_cycles.push_back(cycle);
        end
      end else begin
        dram_read_t job;
        if (!mem_req_last || write_beat != 0) begin
          fail("read request framing");
        end
        job.ready = cycle + dram_delay + (jitter ? $urandom % 120 : 0);
        job.tag = mem_req_tag;
        job.addr = mem_req_addr;
        job.data = dram_data.exists(mem_req_addr) ? dram_data[mem_req_addr] : '0;
        job.meta = dram_meta.exists(mem_req_addr) ? dram_meta[mem_req_addr] : '0;
        if (corrupt_line.exists(mem_req_addr)) begin
          job.data[300] = !job.data[300];
        end
        dram_q.push_back(job);
        mem_reads++;
      end
    end
  end

  always @(posedge clk) begin
    mem_rsp_valid <= 1'b0;
    if (mem_rsp_credit) begin
      mem_rsp_credits++;
    end
    if (rsp_second) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_last <= 1'b1;
      mem_rsp_data <= rsp_current.data[511:256];
      mem_rsp_credits--;
      rsp_second = 0;
    end else if (mem_rsp_credits >= 2) begin
      // The partner may answer reads of different lines out of order, never two of one line.
      int pick;
      pick = -1;
      for (int i = 0; i < dram_q.size() && pick < 0; i++) begin
        if (dram_q[i].ready <= cycle) begin
          bit older;
          older = 0;
          for (int k = 0; k < i; k++) begin
            if (dram_q[k].addr == dram_q[i].addr) older = 1;
          end
          if (!older) pick = i;
        end
      end
      if (pick >= 0) begin
        rsp_current = dram_q[pick];
        dram_q.delete(pick);
        mem_rsp_valid <= 1'b1;
        mem_rsp_last <= 1'b0;
        mem_rsp_tag <= rsp_current.tag;
        mem_rsp_data <= rsp_current.data[255:0];
        mem_rsp_meta <= rsp_current.meta;
        mem_rsp_credits--;
        return_cycle[dut.u_ctrl.header_id[rsp_current.tag]] = cycle;
        rsp_second = 1;
      end
    end
  end

  // BITMAP MODEL
  // A page never written back reads as all ones, as a bitmap line under a zero counter does.
  typedef struct {
    int        ready;
    bit [20:0] page;
  } fill_t;

  bit [63:0] bitmap_model [bit [20:0]];
  fill_t     fill_q[$];
  int        bm_credit_q[$];
  int        bm_rsp_credits = 4;
  int        writebacks = 0;
  int        fills = 0;

  always @(posedge clk) begin
    bitmap_req_credit <= 1'b0;
    if (bm_credit_q.size() > 0 && bm_credit_q[0] <= cycle) begin
      void'(bm_credit_q.pop_front());
      bitmap_req_credit <= 1'b1;
    end
    if (bitmap_req_valid) begin
      bm_credit_q.push_back(cycle + 2);
      if (bitmap_req_write) begin
        bitmap_model[bitmap_req_page] = bitmap_req_word;
        writebacks++;
      end else begin
        fill_q.push_back('{ready: cycle + 30 + (jitter ? $urandom % 60 : 0), page: bitmap_req_page});
        fills++;
      end
    end
  end

  always @(posedge clk) begin
    bitmap_rsp_valid <= 1'b0;
    if (bitmap_rsp_credit) begin
      bm_rsp_credits++;
    end
    if (fill_q.size() > 0 && fill_q[0].ready <= cycle && bm_rsp_credits > 0) begin
      fill_t fill;
      fill = fill_q.pop_front();
      bitmap_rsp_valid <= 1'b1;
      bitmap_rsp_word <= bitmap_model.exists(fill.page) ? bitmap_model[fill.page] : '1;
      bitmap_rsp_error <= bitmap_error_page.exists(fill.page);
      if (bitmap_error_page.exists(fill.page)) begin
        bitmap_error_page.delete(fill.page);
      end
      bm_rsp_credits--;
    end
  end

  // RESPONSE CHECKER
  bit       partial = 0;
  bit [7:0] partial_id;
  int       mac_errors_seen = 0;
  int       last_rsp_cycle = 0;

  int host_credit_q[$];

  always @(posedge clk) begin
    host_rsp_credit <= 1'b0;
    if (host_rsp_valid) begin
      host_credit_q.push_back(cycle + (jitter ? $urandom % 12 : 0));
    end
    if (host_credit_q.size() > 0 && host_credit_q[0] <= cycle) begin
      void'(host_credit_q.pop_front());
      host_rsp_credit <= 1'b1;
    end
    if (err_line_mac) begin
      mac_errors_seen++;
    end
    if (host_rsp_valid) begin
      bit [7:0] id;
      id = host_rsp_id;
      last_rsp_cycle = cycle;
      if (partial && id != partial_id) begin
        fail($sformatf("beat of id %0d inside the line of id %0d", id, partial_id));
      end
      if (!expect_pending[id]) begin
        fail($sformatf("response to id %0d with none pending", id));
      end else if (host_rsp_zero) begin
        if (!host_rsp_last || expect_write[id] || expect_data[id] != '0 || expect_status[id] != STATUS_OK) begin
          fail($sformatf("known-zero answer to id %0d", id));
        end
        if (cycle - sent_cycle[id] > zero_latency_max) begin
          zero_latency_max = cycle - sent_cycle[id];
        end
        expect_pending[id] = 0;
        outstanding--;
        answered++;
      end else if (host_rsp_status != expect_status[id]) begin
        fail($sformatf("id %0d status %0d, expected %0d", id, host_rsp_status, expect_status[id]));
        expect_pending[id] = 0;
        outstanding--;
      end else if (expect_write[id] || host_rsp_status != STATUS_OK) begin
        if (host_rsp_data != '0) begin
          fail($sformatf("id %0d carries data", id));
        end
        if (host_rsp_last) begin
          expect_pending[id] = 0;
          outstanding--;
          answered++;
          partial = 0;
        end else begin
          partial = 1;
          partial_id = id;
        end
      end else if (!host_rsp_last) begin
        if (host_rsp_data != expect_data[id][255:0]) begin
          fail($sformatf("id %0d low half %h, expected %h", id, host_rsp_data, expect_data[id][255:0]));
        end
        partial = 1;
        partial_id = id;
      end else begin
        if (!partial || host_rsp_data != expect_data[id][511:256]) begin
          fail($sformatf("id %0d high half %h, expected %h", id, host_rsp_data, expect_data[id][511:256]));
        end
        partial = 0;
        expect_pending[id] = 0;
        outstanding--;
        answered++;
        read_done_cycles.push_back(cycle);
      end
    end
  end

  // Lines per 1000 cycles between the 16th and the 48th line of a 64-line stream.
  function automatic int steady_rate(input int done_cycles[$]);
    int n;
    n = done_cycles.size();
    if (n < 64) begin
      return 0;
    end
    return 32 * 1000 / (done_cycles[n - 16] - done_cycles[n - 48]);
  endfunction

  // Pin-to-pin figure from DRAM beat 0 to the last response beat.
  always @(posedge clk) begin
    if (host_rsp_valid && host_rsp_last && !host_rsp_zero && !expect_write[host_rsp_id]
        && host_rsp_status == STATUS_OK && cycle - return_cycle[host_rsp_id] > return_latency_max) begin
      return_latency_max = cycle - return_cycle[host_rsp_id];
    end
  end

  // PROGRAM ROUTINES
  function automatic bit [26:0] line(input bit [20:0] page, input bit [5:0] index);
    return {page, index};
  endfunction

  function automatic bit [511:0] pattern(input int seed);
    bit [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = 32'(seed * 32'h9e37_79b9 + i * 32'h85eb_ca6b + 1);
    end
    return value;
  endfunction

  task automatic push(input bit write, input bit [26:0] addr, input bit [511:0] data,
                      input bit [6:0] key_id = 7'd5, input bit ctx_error = 0);
    program_q.push_back('{write: write, addr: addr, key_id: key_id, data: data, ctx_error: ctx_error});
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((program_q.size() > 0 || outstanding > 0 || second_beat) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (program_q.size() > 0 || outstanding > 0) begin
      fail($sformatf("%0d requests unanswered after %0d cycles", outstanding + program_q.size(), limit));
    end
  endtask

  // Pages of slice 0; pages A, B, C, D share bitmap set 3 to force evictions.
  localparam bit [20:0] PAGE_A = {11'd1, 8'd3, 2'd0};
  localparam bit [20:0] PAGE_B = {11'd2, 8'd3, 2'd0};
  localparam bit [20:0] PAGE_C = {11'd3, 8'd3, 2'd0};
  localparam bit [20:0] PAGE_D = {11'd4, 8'd3, 2'd0};
  localparam bit [20:0] PAGE_E = {11'd1, 8'd9, 2'd0};
  localparam bit [20:0] PAGE_F = {11'd5, 8'd20, 2'd0};

  initial begin
    int t0;
    int t_intake;
    int mac_expected;

    rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_ctx_valid = 1'b0;
    host_rsp_credit = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    bitmap_req_credit = 1'b0;
    bitmap_rsp_valid = 1'b0;
    rekey_hold = 1'b0;
    rekey_key_id = '0;
    mbist_start = 1'b0;
    host_req_last = 0;
    host_req_write = 0;
    host_req_addr = '0;
    host_req_key_id = '0;
    host_req_id = '0;
    host_req_data = '0;
    begin
      bit [127:0] round5;
      if (aes(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff, round5)
          != 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
        fail("reference AES disagrees with FIPS-197 C.1");
      end
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (slice_ready) begin
      fail("slice ready before the tag sweep");
    end
    t0 = cycle;
    while (!slice_ready && cycle - t0 < 400) @(posedge clk);
    if (!slice_ready) begin
      fail("slice never ready");
    end
    $display("slice ready %0d cycles after reset", cycle - t0);

    // Known-zero read of a line never written, when idle.
    push(0, line(PAGE_A, 0), '0);
    drain(200);
    zero_latency_max = 0;
    push(0, line(PAGE_A, 1), '0);
    drain(200);
    // The testbench drives on one edge and samples on a later one, so two cycles of the figure are
    // outside the slice's input and output registers.
    $display("FIGURE known_zero_input_to_output_register_cycles %0d", zero_latency_max - 2);

    // Write then read of one line on consecutive requests, and a zero write.
    push(1, line(PAGE_A, 2), pattern(1));
    push(0, line(PAGE_A, 2), '0);
    push(1, line(PAGE_A, 3), '0);
    push(0, line(PAGE_A, 3), '0);
    push(1, line(PAGE_A, 2), pattern(2));
    push(1, line(PAGE_A, 2), pattern(3));
    push(0, line(PAGE_A, 2), '0);
    push(1, line(PAGE_A, 2), '0);
    push(0, line(PAGE_A, 2), '0);
    push(1, line(PAGE_A, 4), pattern(4), 7'd9);
    push(0, line(PAGE_A, 4), '0, 7'd9);
    drain(2000);

    // Reads of written lines with a quiet response link, for the DRAM return figure.
    return_latency_max = 0;
    push(0, line(PAGE_A, 4), '0, 7'd9);
    drain(400);
    $display("FIGURE dram_return_input_to_output_register_cycles %0d", return_latency_max - 2);

    // Evictions: four pages on one bitmap set, with dirty words written back and filled again.
    for (int i = 0; i < 6; i++) begin
      push(1, line(PAGE_B, 6'(i)), pattern(10 + i));
      push(1, line(PAGE_C, 6'(i)), (i % 2 == 0) ? '0 : pattern(20 + i));
      push(1, line(PAGE_D, 6'(i)), pattern(30 + i));
    end
    for (int i = 0; i < 6; i++) begin
      push(0, line(PAGE_B, 6'(i)), '0);
      push(0, line(PAGE_C, 6'(i)), '0);
      push(0, line(PAGE_D, 6'(i)), '0);
      push(0, line(PAGE_A, 6'(i)), '0, 7'd9);
    end
    drain(6000);

    // Random mix over two pages.
    for (int i = 0; i < 200; i++) begin
      bit [20:0] page;
      bit [5:0] index;
      bit [6:0] key_id;
      page = ($urandom % 2 == 0) ? PAGE_E : PAGE_B;
      index = 6'($urandom % 12);
      key_id = (page == PAGE_E) ? 7'd2 : 7'd5;
      case ($urandom % 4)
        0: push(1, line(page, index), pattern(100 + i), key_id);
        1: push(1, line(page, index), '0, key_id);
        default: push(0, line(page, index), '0, key_id);
      endcase
    end
    drain(20000);

    // Error answers: a counter failure on a read and a write, a MAC failure, a bitmap fill failure.
    corrupt_line[line(PAGE_E, 40)] = 1;
    push(1, line(PAGE_E, 40), pattern(200));
    push(1, line(PAGE_E, 41), pattern(202));
    drain(500);
    mac_expected = mac_errors_seen + 1;
    push(0, line(PAGE_E, 40), '0);
    push(0, line(PAGE_E, 41), '0, 7'd5, 1);
    push(1, line(PAGE_E, 42), pattern(201), 7'd5, 1);
    drain(500);
    bitmap_error_page[PAGE_F] = 1;
    push(0, line(PAGE_F, 0), '0);
    drain(500);
    push(0, line(PAGE_F, 1), '0);
    drain(500);
    repeat (4) @(posedge clk);
    if (mac_errors_seen != mac_expected) begin
      fail($sformatf("err_line_mac pulses %0d, expected %0d", mac_errors_seen, mac_expected));
    end

    // Rekey: clear only while no write of the key is in flight.
    rekey_key_id <= 7'd77;
    rekey_hold <= 1'b1;
    repeat (4) @(posedge clk);
    if (!rekey_clear) begin
      fail("rekey_clear low with no write in flight");
    end
    hold_requests = 1;
    for (int i = 0; i < 8; i++) begin
      push(1, line(PAGE_E, 6'(20 + i)), pattern(300 + i), 7'd77);
    end
    hold_requests = 0;
    repeat (6) @(posedge clk);
    if (rekey_clear) begin
      fail("rekey_clear high with writes of the key in flight");
    end
    drain(2000);
    t0 = cycle;
    while (!rekey_clear && cycle - t0 < 200) @(posedge clk);
    if (!rekey_clear) begin
      fail("rekey_clear low after the writes were sent");
    end
    rekey_hold <= 1'b0;

    // Write stream over one page: intake rate and line rate.
    t0 = cycle;
    for (int i = 0; i < 64; i++) begin
      push(1, line(PAGE_D, 6'(i)), pattern(400 + i), 7'd3);
    end
    while (program_q.size() > 0 || second_beat) @(posedge clk);
    t_intake = cycle - t0;
    drain(4000);
    $display("FIGURE page_write_intake_cycles %0d", t_intake);
    $display("FIGURE page_write_lines_per_kcycle %0d steady %0d", 64 * 1000 / (last_mem_write_cycle - t0),
             steady_rate(write_done_cycles));

    // Read stream over the same page with a 140-cycle DRAM.
    dram_delay = 140;
    t0 = cycle;
    for (int i = 0; i < 64; i++) begin
      push(0, line(PAGE_D, 6'(i)), '0, 7'd3);
    end
    drain(4000);
    $display("FIGURE page_read_lines_per_kcycle %0d steady %0d", 64 * 1000 / (last_rsp_cycle - t0),
             steady_rate(read_done_cycles));
    dram_delay = 20;

    // Random traffic with reordered DRAM answers and random delays on every link.
    jitter = 1;
    for (int i = 0; i < 3000; i++) begin
      bit [20:0] pages [6];
      bit [20:0] page;
      bit [5:0] index;
      int choice;
      pages = '{PAGE_A, PAGE_B, PAGE_C, PAGE_D, PAGE_E, PAGE_F};
      choice = $urandom % 6;
      page = pages[choice];
      index = 6'($urandom % 16);
      case ($urandom % 5)
        0, 1: push(1, line(page, index), pattern(1000 + i), 7'(choice + 10));
        2: push(1, line(page, index), '0, 7'(choice + 10));
        default: push(0, line(page, index), '0, 7'(choice + 10));
      endcase
    end
    drain(100000);
    jitter = 0;
    $display("random phase done at cycle %0d", cycle);

    // Memory BIST with the functional ports idle, then the tag sweep again.
    mbist_start <= 1'b1;
    @(posedge clk);
    mbist_start <= 1'b0;
    repeat (4) @(posedge clk);
    t0 = cycle;
    while (mbist_busy && cycle - t0 < 20000) @(posedge clk);
    if (mbist_busy || mbist_fail != 0) begin
      fail($sformatf("BIST busy %0d fail %b", mbist_busy, mbist_fail));
    end
    $display("BIST done in %0d cycles", cycle - t0);
    t0 = cycle;
    while (!slice_ready && cycle - t0 < 400) @(posedge clk);
    if (!slice_ready) begin
      fail("slice not ready after BIST");
    end

    $display("requests answered %0d, DRAM writes %0d, DRAM reads %0d, bitmap fills %0d, write-backs %0d",
             answered, mem_writes, mem_reads, fills, writebacks);
    // The simulator exits with status 0 after $finish, even if a final block calls $fatal.
    if (errors != 0) begin
      $fatal(1, "FAIL (%0d errors)", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
