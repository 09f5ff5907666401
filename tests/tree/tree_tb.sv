// Self-checking unit testbench of the integrity tree against a DRAM model and a reference MAC.
module tree_tb;

  // TIMEBASE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  // Lowest accepted rate of the stream case, in lines per 1,000 cycles.
  localparam longint unsigned STREAM_RATE_LIMIT = 475;

  // DUT
  logic         cfg_enable;
  logic [63:0]  cfg_hash_key;
  logic [127:0] cfg_tree_key;
  logic [31:0]  cfg_boot_nonce;
  logic         wipe;
  logic         wipe_busy;
  logic         tree_busy;
  logic [1:0]   err_node_mac;
  logic         dram_rsp_ready = 1'b0;

  logic         ver_req_valid;
  logic         ver_req_ready;
  logic         ver_req_write;
  logic [26:0]  ver_req_addr;
  logic         ver_rsp_valid;
  logic         ver_rsp_ready;
  logic [55:0]  ver_rsp_version;
  logic         ver_rsp_error;

  logic         bm_req_valid;
  logic         bm_req_ready;
  logic [1:0]   bm_req_slice;
  logic         bm_req_write;
  logic [20:0]  bm_req_page;
  logic [63:0]  bm_req_word;
  logic         bm_rsp_valid;
  logic         bm_rsp_ready;
  logic [1:0]   bm_rsp_slice;
  logic [63:0]  bm_rsp_word;
  logic         bm_rsp_error;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [27:0]  mem_req_addr;
  logic [5:0]   mem_req_tag;
  logic [511:0] mem_req_data;
  logic [63:0]  mem_req_meta;
  logic         mem_rsp_valid;
  logic [5:0]   mem_rsp_tag;
  logic [511:0] mem_rsp_data;
  logic [63:0]  mem_rsp_meta;

  logic [7:0]   bist_fail;

  mee_tree_seq dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cfg_enable(cfg_enable),
    .cfg_hash_key(cfg_hash_key),
    .cfg_tree_key(cfg_tree_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .wipe(wipe),
    .wipe_busy(wipe_busy),
    .busy(tree_busy),
    .err_node_mac(err_node_mac),
    .ver_req_valid(ver_req_valid),
    .ver_req_ready(ver_req_ready),
    .ver_ask_valid(ver_req_valid && ver_req_ready),
    .ver_ask_leaf(ver_req_addr[26:3]),
    .ver_req_write(ver_req_write),
    .ver_req_addr(ver_req_addr),
    .ver_rsp_valid(ver_rsp_valid),
    .ver_rsp_ready(ver_rsp_ready),
    .ver_rsp_version(ver_rsp_version),
    .ver_rsp_error(ver_rsp_error),
    .bm_req_valid(bm_req_valid),
    .bm_req_ready(bm_req_ready),
    .bm_req_slice(bm_req_slice),
    .bm_req_write(bm_req_write),
    .bm_req_page(bm_req_page),
    .bm_req_word(bm_req_word),
    .bm_rsp_valid(bm_rsp_valid),
    .bm_rsp_ready(bm_rsp_ready),
    .bm_rsp_slice(bm_rsp_slice),
    .bm_rsp_word(bm_rsp_word),
    .bm_rsp_error(bm_rsp_error),
    .tree_mem_req_valid(mem_req_valid),
    .tree_mem_req_ready(mem_req_ready),
    .tree_mem_req_write(mem_req_write),
    .tree_mem_req_addr(mem_req_addr),
    .tree_mem_req_tag(mem_req_tag),
    .tree_mem_req_data(mem_req_data),
    .tree_mem_req_meta(mem_req_meta),
    .tree_mem_rsp_valid(mem_rsp_valid),
    .tree_mem_rsp_tag(mem_rsp_tag),
    .tree_mem_rsp_data(mem_rsp_data),
    .tree_mem_rsp_meta(mem_rsp_meta),
    .dram_rsp_ready(dram_rsp_ready),
    .bist_en(8'b0),
    .bist_we(8'b0),
    .bist_addr('0),
    .bist_data(8'b0),
    .bist_clear(8'b0),
    .bist_fail(bist_fail)
  );

  // REFERENCE AES-128
  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p = 8'h00;
    logic [7:0] x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return p;
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] a);
    logic [7:0] inv = 8'h01;
    logic [7:0] s;
    // a^254 is the inverse in GF(2^8), and maps zero to zero
    for (int i = 0; i < 254; i++) inv = gf8_mul(inv, a);
    if (a == 8'h00) inv = 8'h00;
    s = inv ^ {inv[6:0], inv[7]} ^ {inv[5:0], inv[7:6]} ^ {inv[4:0], inv[7:5]} ^ {inv[3:0], inv[7:4]} ^ 8'h63;
    return s;
  endfunction

  logic [7:0] sbox_table [256];
  initial for (int i = 0; i < 256; i++) sbox_table[i] = sbox(8'(i));

  function automatic logic [127:0] aes128(input logic [127:0] key, input logic [127:0] block);
    logic [7:0] st [16];
    logic [7:0] t [16];
    logic [7:0] rk [16];
    logic [7:0] rcon = 8'h01;
    logic [7:0] tmp [4];
    logic [127:0] out;
    for (int i = 0; i < 16; i++) begin
      st[i] = block[127-8*i -: 8] ^ key[127-8*i -: 8];
      rk[i] = key[127-8*i -: 8];
    end
    for (int round = 1; round <= 10; round++) begin
      // key schedule
      tmp[0] = sbox_table[rk[13]] ^ rcon;
      tmp[1] = sbox_table[rk[14]];
      tmp[2] = sbox_table[rk[15]];
      tmp[3] = sbox_table[rk[12]];
      for (int i = 0; i < 4; i++) rk[i] = rk[i] ^ tmp[i];
      for (int i = 4; i < 16; i++) rk[i] = rk[i] ^ rk[i-4];
      rcon = gf8_mul(rcon, 8'h02);
      // sub bytes and shift rows
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          t[4*c+r] = sbox_table[st[4*((c+r)%4)+r]];
        end
      end
      // mix columns
      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          st[4*c+0] = gf8_mul(t[4*c+0], 8'h02) ^ gf8_mul(t[4*c+1], 8'h03) ^ t[4*c+2] ^ t[4*c+3];
          st[4*c+1] = t[4*c+0] ^ gf8_mul(t[4*c+1], 8'h02) ^ gf8_mul(t[4*c+2], 8'h03) ^ t[4*c+3];
          st[4*c+2] = t[4*c+0] ^ t[4*c+1] ^ gf8_mul(t[4*c+2], 8'h02) ^ gf8_mul(t[4*c+3], 8'h03);
          st[4*c+3] = gf8_mul(t[4*c+0], 8'h03) ^ t[4*c+1] ^ t[4*c+2] ^ gf8_mul(t[4*c+3], 8'h02);
        end
      end else begin
        for (int i = 0; i < 16; i++) st[i] = t[i];
      end
      for (int i = 0; i < 16; i++) st[i] = st[i] ^ rk[i];
    end
    for (int i = 0; i < 16; i++) out[127-8*i -: 8] = st[i];
    return out;
  endfunction

  // REFERENCE MAC
  function automatic logic [63:0] gf64_mul(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] p = '0;
    logic [63:0] x = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) p = p ^ x;
      x = {x[62:0], 1'b0} ^ (x[63] ? 64'h1b : 64'h0);
    end
    return p;
  endfunction

  function automatic logic [63:0] ref_mac(input logic bitmap, input logic [27:0] addr, input logic [55:0] parent,
                                          input logic [511:0] line);
    logic [63:0] acc = '0;
    logic [63:0] word;
    logic [127:0] pad_block;
    logic [127:0] pad;
    for (int i = 0; i < 8; i++) begin
      word = line[64*i +: 64];
      if (!bitmap && (i == 7)) word = '0;
      acc = gf64_mul(acc ^ word, cfg_hash_key);
    end
    pad_block = {bitmap ? 2'b10 : 2'b01, cfg_boot_nonce, 6'b0, addr, parent, 4'b0};
    pad = aes128(cfg_tree_key, pad_block);
    return acc ^ pad[127:64] ^ pad[63:0];
  endfunction

  // ADDRESS MAP
  localparam logic [27:0] NODE_REGION = 28'h800_0000;
  localparam logic [27:0] BITMAP_REGION = 28'hA00_0000;
  localparam logic [27:0] BNODE_REGION = 28'hA04_0000;

  function automatic logic [27:0] data_node_base(input int level);
    logic [27:0] base = '0;
    for (int k = 0; k < level; k++) base = base + (28'd1 << (24 - 3*k));
    return base;
  endfunction

  function automatic logic [27:0] bitmap_node_base(input int level);
    logic [27:0] base = '0;
    for (int k = 0; k < level; k++) base = base + (28'd1 << (15 - 3*k));
    return base;
  endfunction

  // kind: 0 data node, 1 bitmap node, 2 bitmap line, -1 none
  function automatic void decode(input logic [27:0] addr, output int kind, output int level, output int unsigned index);
    kind = -1;
    level = 0;
    index = 0;
    for (int k = 0; k < 8; k++) begin
      if ((addr >= NODE_REGION + data_node_base(k)) && (addr < NODE_REGION + data_node_base(k + 1))) begin
        kind = 0;
        level = k;
        index = 32'(addr - NODE_REGION - data_node_base(k));
      end
    end
    for (int k = 0; k < 6; k++) begin
      if ((addr >= BNODE_REGION + bitmap_node_base(k)) && (addr < BNODE_REGION + bitmap_node_base(k + 1))) begin
        kind = 1;
        level = k;
        index = 32'(addr - BNODE_REGION - bitmap_node_base(k));
      end
    end
    if ((addr >= BITMAP_REGION) && (addr < BITMAP_REGION + 28'h4_0000)) begin
      kind = 2;
      index = 32'(addr - BITMAP_REGION);
    end
  endfunction

  // REFERENCE STATE
  longint unsigned version_ref [int unsigned];         // line address -> version, at acceptance
  longint unsigned version_rsp [int unsigned];         // the same, at the response
  logic [63:0] bitmap_ref [int unsigned];              // page -> word
  int unsigned write_count [logic [27:0]];             // DRAM line -> write-backs by the tree
  int unsigned dram_reads = 0;
  int unsigned dram_writes = 0;
  int unsigned dram_requests = 0;
  int unsigned responses_dropped = 0;
  int unsigned mac_errors_seen = 0;

  function automatic longint unsigned ref_version(input int unsigned line);
    return version_ref.exists(line) ? version_ref[line] : 0;
  endfunction

  function automatic int unsigned ref_count(input logic [27:0] addr);
    return write_count.exists(addr) ? write_count[addr] : 0;
  endfunction

  // Expected counter j of a node image, from the reference state.
  function automatic longint unsigned expected_counter(input int kind, input int level, input int unsigned index, input int j);
    int unsigned child = index * 8 + j;
    if (kind == 0) begin
      if (level == 0) return 0;
      return ref_count(NODE_REGION + data_node_base(level - 1) + 28'(child));
    end
    if (level == 0) return ref_count(BITMAP_REGION + 28'(child));
    return ref_count(BNODE_REGION + bitmap_node_base(level - 1) + 28'(child));
  endfunction

  // DRAM MODEL
  // Reads return in random order after 20 to 140 cycles; a write is visible to every later read.
  // The engine's dram_rsp_ready follows the enable a cycle later, as in the merge, and the partner
  // drops every response still due when it falls. A read that the partner would take while it is
  // low is an error.
  logic [575:0] dram [logic [27:0]];
  typedef struct {
    longint unsigned due;
    logic [5:0] tag;
    logic [575:0] image;
  } pending_t;
  pending_t pending [$];
  int mem_ready_percent = 90;
  int min_latency = 20;
  int max_latency = 140;

  always @(posedge clk) begin
    int kind;
    int level;
    int unsigned index;
    logic [63:0] mac;
    int ready_list [$];
    logic rsp_ready_next;

    rsp_ready_next = rst_n && cfg_enable && !wipe_busy;
    dram_rsp_ready <= rsp_ready_next;
    if (mem_req_valid && mem_req_ready) begin
      dram_requests++;
      decode(mem_req_addr, kind, level, index);
      if (!mem_req_write && !rsp_ready_next) begin
        $display("ERROR %0d: tree read of %h sent while dram_rsp_ready is low", cycle, mem_req_addr);
        errors++;
      end
      if (kind < 0) begin
        $display("ERROR %0d: tree access outside the metadata map at %h", cycle, mem_req_addr);
        errors++;
      end
      if (mem_req_write) begin
        dram_writes++;
        write_count[mem_req_addr] = ref_count(mem_req_addr) + 1;
        dram[mem_req_addr] = {mem_req_meta, mem_req_data};
        mac = ref_mac(kind == 2, mem_req_addr, 56'(write_count[mem_req_addr]), mem_req_data);
        if (kind == 2) begin
          if (mem_req_meta != mac) begin
            $display("ERROR %0d: bitmap line %h MAC %h, expected %h", cycle, mem_req_addr, mem_req_meta, mac);
            errors++;
          end
          for (int w = 0; w < 8; w++) begin
            int unsigned page;
            logic [63:0] expect_word;
            page = index * 8 + w;
            expect_word = bitmap_ref.exists(page) ? bitmap_ref[page] : '1;
            if (mem_req_data[64*w +: 64] != expect_word) begin
              $display("ERROR %0d: bitmap line %h word %0d is %h, expected %h", cycle, mem_req_addr, w,
                       mem_req_data[64*w +: 64], expect_word);
              errors++;
            end
          end
        end else if (kind >= 0) begin
          if (mem_req_data[511:448] != mac) begin
            $display("ERROR %0d: node %h MAC %h, expected %h", cycle, mem_req_addr, mem_req_data[511:448], mac);
            errors++;
          end
          // A leaf may already hold increments whose responses are still queued.
          for (int j = 0; j < 8; j++) begin
            if ((kind == 0) && (level == 0)) begin
              int unsigned line;
              longint unsigned low;
              line = index * 8 + j;
              low = version_rsp.exists(line) ? version_rsp[line] : 0;
              if ((mem_req_data[56*j +: 56] < 56'(low)) || (mem_req_data[56*j +: 56] > 56'(ref_version(line)))) begin
                $display("ERROR %0d: leaf %h counter %0d is %0d, expected %0d to %0d", cycle, mem_req_addr, j,
                         mem_req_data[56*j +: 56], low, ref_version(line));
                errors++;
              end
            end else if (mem_req_data[56*j +: 56] != 56'(expected_counter(kind, level, index, j))) begin
              $display("ERROR %0d: node %h counter %0d is %0d, expected %0d", cycle, mem_req_addr, j,
                       mem_req_data[56*j +: 56], expected_counter(kind, level, index, j));
              errors++;
            end
          end
        end
      end else begin
        pending_t entry;
        dram_reads++;
        if (ref_count(mem_req_addr) == 0) begin
          $display("ERROR %0d: read of never written line %h (its counter should be zero)", cycle, mem_req_addr);
          errors++;
        end
        entry.image = dram.exists(mem_req_addr) ? dram[mem_req_addr] : '0;
        entry.due = cycle + 64'(min_latency) + 64'($urandom_range(max_latency - min_latency));
        entry.tag = mem_req_tag;
        pending.push_back(entry);
      end
    end
    mem_req_ready <= ($urandom_range(99) < mem_ready_percent);
    if (dram_rsp_ready && !rsp_ready_next) begin
      responses_dropped += pending.size();
      pending.delete();
    end

    mem_rsp_valid <= 1'b0;
    ready_list.delete();
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due <= cycle) ready_list.push_back(i);
    end
    if ((ready_list.size() > 0) && rsp_ready_next) begin
      int pick;
      pick = ready_list[$urandom_range(ready_list.size() - 1)];
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag <= pending[pick].tag;
      mem_rsp_data <= pending[pick].image[511:0];
      mem_rsp_meta <= pending[pick].image[575:512];
      pending.delete(pick);
    end
  end

  always @(posedge clk) begin
    mac_errors_seen += err_node_mac[0] + err_node_mac[1];
  end

  // COVERAGE OF THE SEQUENCER
  // Entries into each state, printed at the end so that a run shows which paths it took.
  int unsigned state_entries [64];
  logic [5:0] state_before = '0;
  always @(posedge clk) begin
    if (dut.state != state_before) state_entries[dut.state]++;
    state_before <= dut.state;
  end

  // VERSION REQUESTS
  typedef struct {
    logic write;
    int unsigned line;
    logic expect_error;
  } ver_op_t;
  typedef struct {
    longint unsigned version;
    logic error;
    logic write;
    int unsigned line;
    longint unsigned sent;
  } ver_expect_t;
  ver_op_t ver_queue [$];
  ver_expect_t ver_expect [$];
  int ver_gap_percent = 0;                              // chance of an idle cycle between requests
  int ver_spacing = 1;                                  // least cycles from one accepted request to the next
  int ver_hold = 0;
  longint unsigned first_accept = 0;
  longint unsigned steady_accept = 0;                   // acceptance of the 1025th line of a stream
  int unsigned accepted = 0;
  longint unsigned last_response = 0;
  bit measuring = 0;
  int rsp_stall_percent = 0;
  longint unsigned ver_done = 0;
  longint unsigned last_rsp = 0;
  longint unsigned max_latency_seen = 0;
  longint unsigned min_latency_seen = 1000;
  longint unsigned rsp_pairs = 0;
  longint unsigned rsps = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ver_req_valid <= 1'b0;
      ver_rsp_ready <= 1'b0;
    end else begin
      if (ver_req_valid && ver_req_ready) begin
        ver_op_t op;
        ver_expect_t exp;
        if (measuring && (first_accept == 0)) first_accept = cycle;
        if (measuring) accepted++;
        if (measuring && (accepted == 1025)) steady_accept = cycle;
        ver_hold = ver_spacing - 1;
        op = ver_queue.pop_front();
        exp.sent = cycle;
        exp.error = op.expect_error;
        exp.write = op.write;
        exp.line = op.line;
        if (op.expect_error) begin
          exp.version = 0;
        end else if (op.write) begin
          version_ref[op.line] = ref_version(op.line) + 1;
          exp.version = version_ref[op.line];
        end else begin
          exp.version = ref_version(op.line);
        end
        ver_expect.push_back(exp);
      end
      if (ver_rsp_valid && ver_rsp_ready) begin
        ver_expect_t exp;
        if (ver_expect.size() == 0) begin
          $display("ERROR %0d: version response without request", cycle);
          errors++;
        end else begin
          exp = ver_expect.pop_front();
          last_response = cycle;
          if (exp.write && !exp.error) version_rsp[exp.line] = exp.version;
          if (cycle - last_rsp == 2) rsp_pairs++;
          last_rsp = cycle;
          rsps++;
          if ((ver_rsp_error != exp.error) || (!exp.error && (ver_rsp_version != 56'(exp.version)))) begin
            $display("ERROR %0d: version %0d error %0d, expected %0d error %0d", cycle, ver_rsp_version,
                     ver_rsp_error, exp.version, exp.error);
            errors++;
          end
          if (cycle - exp.sent > max_latency_seen) max_latency_seen = cycle - exp.sent;
          if (cycle - exp.sent < min_latency_seen) min_latency_seen = cycle - exp.sent;
        end
        ver_done++;
      end
      ver_rsp_ready <= ($urandom_range(99) >= rsp_stall_percent);

      // next request
      if (!(ver_req_valid && !ver_req_ready)) begin
        if (ver_hold > 0) begin
          ver_req_valid <= 1'b0;
          ver_hold--;
        end else if ((ver_queue.size() > 0) && ($urandom_range(99) >= ver_gap_percent)) begin
          ver_op_t next;
          next = ver_queue[0];
          ver_req_valid <= 1'b1;
          ver_req_write <= next.write;
          ver_req_addr <= 27'(next.line);
        end else begin
          ver_req_valid <= 1'b0;
        end
      end
    end
  end

  // BITMAP REQUESTS
  typedef struct {
    logic write;
    int unsigned page;
    logic [63:0] word;
    logic expect_error;
  } bm_op_t;
  typedef struct {
    logic [63:0] word;
    logic error;
    logic [1:0] slice;
  } bm_expect_t;
  bm_op_t bm_queue [$];
  bm_expect_t bm_expect [$];
  longint unsigned bm_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bm_req_valid <= 1'b0;
      bm_rsp_ready <= 1'b0;
    end else begin
      if (bm_req_valid && bm_req_ready) begin
        bm_op_t op;
        op = bm_queue.pop_front();
        if (op.write) begin
          if (!op.expect_error) bitmap_ref[op.page] = op.word;
          bm_done++;
        end else begin
          bm_expect_t exp;
          exp.word = bitmap_ref.exists(op.page) ? bitmap_ref[op.page] : '1;
          exp.error = op.expect_error;
          exp.slice = 2'(op.page);
          bm_expect.push_back(exp);
        end
      end
      if (bm_rsp_valid && bm_rsp_ready) begin
        bm_expect_t exp;
        if (bm_expect.size() == 0) begin
          $display("ERROR %0d: bitmap response without fill", cycle);
          errors++;
        end else begin
          exp = bm_expect.pop_front();
          if ((bm_rsp_error != exp.error) || (bm_rsp_slice != exp.slice) ||
              (!exp.error && (bm_rsp_word != exp.word))) begin
            $display("ERROR %0d: bitmap word %h error %0d slice %0d, expected %h error %0d slice %0d", cycle,
                     bm_rsp_word, bm_rsp_error, bm_rsp_slice, exp.word, exp.error, exp.slice);
            errors++;
          end
        end
        bm_done++;
      end
      bm_rsp_ready <= ($urandom_range(99) >= rsp_stall_percent);

      if (!(bm_req_valid && !bm_req_ready)) begin
        if (bm_queue.size() > 0) begin
          bm_op_t next;
          next = bm_queue[0];
          bm_req_valid <= 1'b1;
          bm_req_write <= next.write;
          bm_req_page <= 21'(next.page);
          bm_req_word <= next.word;
          bm_req_slice <= 2'(next.page);
        end else begin
          bm_req_valid <= 1'b0;
        end
      end
    end
  end

  // ROUTINES
  function automatic logic busy();
    return (ver_queue.size() != 0) || (ver_expect.size() != 0) || (bm_queue.size() != 0) ||
           (bm_expect.size() != 0) || ver_req_valid || bm_req_valid || (dut.state != 0) || dut.bm_pending ||
           (dut.u_ver.req_count != 0) || (dut.u_ver.rsp_count != 0) || dut.mem_valid || !dut.fill_idle;
  endfunction

  task automatic wait_idle(input longint unsigned limit);
    longint unsigned start = cycle;
    int quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet = busy() ? 0 : quiet + 1;
      if (cycle - start > limit) begin
        $display("ERROR %0d: timeout, %0d versions and %0d bitmap requests left", cycle, ver_queue.size(),
                 bm_queue.size());
        $display("DUMP state %0d bm_pending %0d walk_pending %0d miss_pending %0d miss_addr %h fill idle %0d fill state %0d slots %p buffers %p wb %b parked %0d hold %0d main_q %0d install_q %0d mem_q %0d pad_q %0d hash_q %0d lock %0d lock_busy %0d req_count %0d issued %0d",
          dut.state, dut.bm_pending, dut.walk_pending, dut.u_ver.miss_pending, dut.u_ver.miss_addr, dut.fill_idle, dut.u_fill.state,
          dut.u_fill.slot_state, dut.u_fill.buffer_state, dut.u_fill.wb_valid, dut.u_fill.miss_parked, dut.u_fill.hold,
          dut.u_fill.main_q, dut.u_fill.install_q, dut.u_fill.mem_q, dut.u_fill.pad_q, dut.u_fill.hash_q, dut.u_fill.lock_q, dut.lock_busy,
          dut.u_ver.req_count, dut.u_ver.req_issued);
        $display("DUMP s1 %0d s2 %0d s3 %0d skip %0d rsp_count %0d rsp_valid %0d rsp_ready %0d issue_addr %h locked %0d last_valid %0d expect %0d",
          dut.u_ver.s1_valid, dut.u_ver.s2_valid, dut.u_ver.s3_valid, dut.u_ver.s1_skip, dut.u_ver.rsp_count, ver_rsp_valid,
          ver_rsp_ready, dut.u_ver.issue_addr, dut.u_ver.issue_locked, dut.u_ver.last_valid, ver_expect.size());
        errors++;
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic ver(input logic write, input int unsigned line, input logic expect_error = 1'b0);
    ver_op_t op;
    op.write = write;
    op.line = line & 32'h7ff_ffff;
    op.expect_error = expect_error;
    ver_queue.push_back(op);
  endtask

  task automatic bm(input logic write, input int unsigned page, input logic [63:0] word,
                    input logic expect_error = 1'b0);
    bm_op_t op;
    op.write = write;
    op.page = page & 32'h1f_ffff;
    op.word = word;
    op.expect_error = expect_error;
    bm_queue.push_back(op);
  endtask

  function automatic logic [27:0] leaf_addr(input int unsigned line);
    return NODE_REGION + 28'(line >> 3);
  endfunction

  function automatic logic [27:0] data_node_addr(input int level, input int unsigned line);
    return NODE_REGION + data_node_base(level) + 28'(line >> (3 + 3 * level));
  endfunction

  // LEAF SETS
  function automatic logic [6:0] leaf_fold(input logic [16:0] tag);
    return tag[6:0] ^ tag[13:7] ^ {4'b0, tag[16:14]};
  endfunction

  function automatic logic [6:0] leaf_set(input logic [23:0] leaf);
    return leaf[6:0] ^ leaf_fold(leaf[23:7]);
  endfunction

  // The k-th other leaf (from 1) that shares the set of the line's leaf while its nodes from the
  // leaf parent to level 5 lie in other sets than the line's, so that filling the set moves nothing
  // else of the line's path and caches nothing under the line's nodes.
  function automatic int unsigned same_set_line(input int unsigned line, input int k);
    logic [23:0] leaf;
    logic [23:0] other;
    logic [16:0] tag;
    int found;
    bit apart;
    leaf = 24'(line >> 3);
    found = 0;
    for (int d = 1; d < 4096; d++) begin
      tag = leaf[23:7] ^ 17'(d);
      other = {tag, leaf_set(leaf) ^ leaf_fold(tag)};
      apart = 1;
      for (int level = 1; level <= 5; level++) begin
        logic [23:0] mine;
        logic [23:0] theirs;
        int bits;
        bits = (level == 1) ? 6 : (level == 2) ? 5 : 4;
        mine = leaf >> (3 * level);
        theirs = other >> (3 * level);
        if ((mine[5:0] & 6'((1 << bits) - 1)) == (theirs[5:0] & 6'((1 << bits) - 1))) apart = 0;
      end
      if (apart) begin
        found++;
        if (found == k) return {5'b0, other, line[2:0]};
      end
    end
    return 0;
  endfunction

  // Push a leaf out of its two-way set and write it back, without moving its parents.
  task automatic evict_leaf(input int unsigned line);
    for (int k = 1; k <= 3; k++) ver(1'b1, same_set_line(line, k));
  endtask

  // Clear the enable, wait for the tree to finish what it has in hand, check that it then sends
  // nothing, and set the enable again.
  longint unsigned drain_longest = 0;

  task automatic enable_off(input int unsigned off_cycles);
    longint unsigned start;
    int unsigned requests;
    @(negedge clk);
    cfg_enable = 1'b0;
    start = cycle;
    @(negedge clk);
    while (tree_busy && (cycle - start < 200000)) @(negedge clk);
    if (tree_busy) begin
      $display("ERROR %0d: the tree still works %0d cycles after the enable fell", cycle, cycle - start);
      errors++;
    end
    if (cycle - start > drain_longest) drain_longest = cycle - start;
    requests = dram_requests;
    repeat (off_cycles) @(negedge clk);
    if (dram_requests != requests) begin
      $display("ERROR %0d: %0d DRAM requests after the tree reported its work done", cycle, dram_requests - requests);
      errors++;
    end
    cfg_enable = 1'b1;
  endtask

  // Reads waiting for DRAM: 0 a fill engine fetch, 1 a walk's node fetch, 2 a walk's bitmap line,
  // and 3 a walk that starts the MAC of a node it evicts.
  logic [3:0] read_waiting;

  always_comb begin
    read_waiting[0] = 1'b0;
    for (int slot = 0; slot < 12; slot++) begin
      if (dut.u_fill.slot_state[slot] == 3'd2) read_waiting[0] = 1'b1;
    end
    read_waiting[1] = (dut.state == 6'd17) && !dut.mem_valid;
    read_waiting[2] = (dut.state == 6'd27) && !dut.mem_valid;
    read_waiting[3] = (dut.state == 6'd12);
  end

  task automatic wait_read(input int kind, input int limit);
    longint unsigned start = cycle;
    while (!read_waiting[kind] && (cycle - start < limit)) @(negedge clk);
    if (!read_waiting[kind]) begin
      $display("ERROR %0d: no read of kind %0d in flight within %0d cycles", cycle, kind, limit);
      errors++;
    end
  endtask

  task automatic restart(input logic [31:0] nonce);
    @(posedge clk);
    wipe <= 1'b1;
    @(posedge clk);
    wipe <= 1'b0;
    cfg_boot_nonce <= nonce;
    version_ref.delete();
    version_rsp.delete();
    bitmap_ref.delete();
    write_count.delete();
    @(posedge clk);
    while (wipe_busy) @(posedge clk);
  endtask

  // SUBTREE EVICTION
  // A read waits for the eviction of a cached subtree in its path. The limits are in cycles from its
  // acceptance to its answer.
  localparam longint unsigned SUBTREE_LATENCY_LIMIT = 4000;           // about 300 nodes after a stream
  localparam longint unsigned LARGEST_SUBTREE_LATENCY_LIMIT = 5000;   // 377 nodes, the most that fit

  // cycles that the walk spends in its eviction states, EV_LOOK to EV_INV, and of those the cycles
  // in which its row access waits for a bank
  longint unsigned evict_cycles = 0;
  longint unsigned evict_waits = 0;
  always @(posedge clk) begin
    if ((dut.state >= 6'd5) && (dut.state <= 6'd15)) begin
      evict_cycles++;
      if (dut.access_valid && !dut.access_grant) evict_waits++;
    end
  end

  // Line of leaf i of the largest subtree, under level 5 node 2: 8 level 4 nodes, 16 of level 3,
  // 32 of level 2 and 64 leaf parents, each in a set of its own, and 256 leaves, two in each leaf
  // set. Level 4 node u has level 3 children x, level 3 node (u, x) has level 2 children y, and
  // level 2 node (u, x, y) has leaf parents k. The parents' low index bits and the fold of their
  // upper bits give each leaf parent a group of eight leaf sets, which four parents share. Two
  // of them take the lower four sets of the group and two the upper four.
  function automatic int unsigned largest_subtree_line(input logic [7:0] i);
    logic [2:0] u;
    logic [11:0] parent;
    logic [2:0] fold_low;
    logic [2:0] child;
    u = i[7:5];
    parent = {u, i[4], u[2:1], u[0], i[4], i[3], u[2:1], i[2]};
    fold_low = {!parent[6], parent[5], parent[4] ^ parent[11]};
    child = {u[2], i[1:0]} ^ fold_low;
    return {5'b0, 9'd2, parent, child, 3'b0};
  endfunction

  task automatic subtree_case(input string name, input logic write, input int unsigned line,
                              input int unsigned nodes, input longint unsigned limit);
    int unsigned writes;
    longint unsigned evicting;
    writes = dram_writes;
    evicting = evict_cycles;
    max_latency_seen = 0;
    ver(write, line);
    wait_idle(1000000);
    $display("subtree eviction, %s: answered after %0d cycles, %0d cycles evicting, %0d DRAM writes", name,
             max_latency_seen, evict_cycles - evicting, dram_writes - writes);
    if (dram_writes - writes < nodes) begin
      $display("ERROR: subtree eviction, %s: %0d write-backs, expected at least %0d", name,
               dram_writes - writes, nodes);
      errors++;
    end
    if (max_latency_seen > limit) begin
      $display("ERROR: subtree eviction, %s: a request held for %0d cycles, more than %0d", name,
               max_latency_seen, limit);
      errors++;
    end
  endtask

  // TESTS
  initial begin
    int unsigned seed;
    int unsigned line;
    int unsigned errors_before;
    logic [575:0] saved;
    logic [575:0] saved_old;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    if (aes128(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        != 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      $display("ERROR: reference AES fails the FIPS-197 C.1 vector");
      errors++;
    end

    cfg_enable = 1'b0;
    cfg_hash_key = 64'h0f1e_2d3c_4b5a_6978;
    cfg_tree_key = 128'h2b7e1516_28aed2a6_abf71588_09cf4f3c;
    cfg_boot_nonce = 32'h1234_5678;
    wipe = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (!wipe_busy) begin
      $display("ERROR: no tag sweep after reset");
      errors++;
    end
    while (wipe_busy) @(posedge clk);
    cfg_enable <= 1'b1;
    repeat (2) @(posedge clk);

    // fresh memory reads as version zero without DRAM traffic
    ver(1'b0, 0);
    ver(1'b0, 27'h7ff_ffff);
    bm(1'b0, 5, '0);
    wait_idle(100000);
    if (dram_reads != 0) begin
      $display("ERROR: %0d DRAM reads on a fresh tree", dram_reads);
      errors++;
    end
    $display("fresh tree: %0d cycles so far, %0d DRAM writes", cycle, dram_writes);

    // directed increments of one leaf
    for (int i = 0; i < 8; i++) ver(1'b1, 32'h100 + i);
    for (int i = 0; i < 8; i++) ver(1'b0, 32'h100 + i);
    ver(1'b1, 32'h103);
    wait_idle(100000);

    // hit rate and latency: warm one leaf, then stream hits with no gaps
    for (int i = 0; i < 8; i++) ver(1'b0, 32'h200 + i);
    wait_idle(100000);
    rsp_pairs = 0;
    rsps = 0;
    max_latency_seen = 0;
    min_latency_seen = 1000;
    for (int i = 0; i < 64; i++) ver(i[0], 32'h200 + (i % 8));
    wait_idle(100000);
    $display("hits: %0d answered, %0d of them 2 cycles after the previous, latency from %0d cycles",
             rsps, rsp_pairs, min_latency_seen);
    if (rsp_pairs < rsps - 1) begin
      $display("ERROR: hits did not flow at one every 2 cycles with a fixed latency");
      errors++;
    end

    // cost of single misses with a 140-cycle DRAM round trip: a dirty victim and a new leaf under a
    // zero counter, then a dirty victim and a leaf fetched from DRAM and verified
    min_latency = 140;
    ver(1'b1, 32'h30_0000);
    ver(1'b1, same_set_line(32'h30_0000, 1));
    wait_idle(100000);
    max_latency_seen = 0;
    ver(1'b1, same_set_line(32'h30_0000, 2));
    wait_idle(100000);
    $display("miss: dirty victim, new leaf under a zero counter: %0d cycles", max_latency_seen);
    max_latency_seen = 0;
    ver(1'b0, 32'h30_0000);
    wait_idle(100000);
    $display("miss: dirty victim, leaf fetched and verified: %0d cycles", max_latency_seen);
    min_latency = 20;

    // random traffic over a window four times the leaf reach, far lines and conflicting sets
    rsp_stall_percent = 10;
    ver_gap_percent = 20;
    for (int i = 0; i < 6000; i++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 60) line = $urandom_range(8191);
      else if (choice < 80) line = $urandom;
      else line = ($urandom_range(15) << 11) + $urandom_range(15);
      ver($urandom_range(99) < 60, line);
      if ($urandom_range(99) < 8) begin
        bm($urandom_range(1), $urandom_range(1023) + (($urandom_range(3) == 0) ? $urandom : 0),
           {$urandom, $urandom});
      end
    end
    wait_idle(5000000);
    $display("random: %0d versions, %0d bitmap ops, %0d DRAM reads, %0d DRAM writes, cycle %0d", ver_done,
             bm_done, dram_reads, dram_writes, cycle);
    rsp_stall_percent = 0;
    ver_gap_percent = 0;

    // a tampered leaf fails, and the restored leaf verifies again
    line = 32'h5_0000;
    ver(1'b1, line);
    evict_leaf(line);
    wait_idle(100000);
    if (!dram.exists(leaf_addr(line))) begin
      $display("ERROR: leaf of line %h was not written back", line);
      errors++;
    end else begin
      errors_before = mac_errors_seen;
      saved = dram[leaf_addr(line)];
      dram[leaf_addr(line)] = saved ^ (576'd1 << 77);
      ver(1'b0, line, 1'b1);
      wait_idle(100000);
      if (mac_errors_seen != errors_before + 1) begin
        $display("ERROR: tampered leaf gave %0d err_node_mac pulses", mac_errors_seen - errors_before);
        errors++;
      end
      dram[leaf_addr(line)] = saved;
      ver(1'b0, line);
      wait_idle(100000);
    end

    // an old leaf image replayed after a newer write-back fails
    line = 32'h6_0000;
    ver(1'b1, line);
    evict_leaf(line);
    wait_idle(100000);
    saved_old = dram[leaf_addr(line)];
    ver(1'b1, line);
    evict_leaf(line);
    wait_idle(100000);
    saved = dram[leaf_addr(line)];
    dram[leaf_addr(line)] = saved_old;
    ver(1'b1, line, 1'b1);
    wait_idle(100000);
    dram[leaf_addr(line)] = saved;
    ver(1'b1, line);
    wait_idle(100000);

    // A tampered node above the leaves fails every line under it whose leaf is not cached, and
    // nothing is fetched again once those lines are answered. The write 2^19 lines away evicts the
    // whole path up to level 4, while the leaves written here stay cached, detached.
    for (int k = 0; k < 3; k++) begin
      int level;
      level = (k == 2) ? 4 : k + 1;
      line = 32'h60_0000 + 32'(k) * 32'h1000;
      ver(1'b1, line);
      wait_idle(100000);
      ver(1'b1, line + 32'h8_0000);
      wait_idle(100000);
      if (!dram.exists(data_node_addr(level, line))) begin
        $display("ERROR: level %0d node of line %h was not written back", level, line);
        errors++;
      end else begin
        int failing;
        errors_before = mac_errors_seen;
        saved = dram[data_node_addr(level, line)];
        dram[data_node_addr(level, line)] = saved ^ (576'd1 << 200);
        failing = 0;
        for (int i = 0; i < 8; i++) begin
          int unsigned read_line;
          bit cached;
          read_line = (line & ~((32'd8 << (3 * level)) - 1)) + 32'(i) * (32'd1 << (3 * level)) + 32'(i);
          cached = 0;
          for (int j = 0; j <= k; j++) begin
            if ((read_line >> 3) == ((32'h60_0000 + 32'(j) * 32'h1000) >> 3)) cached = 1;
          end
          ver(1'b0, read_line, !cached);
          failing += !cached;
        end
        wait_idle(200000);
        $display("tampered level %0d node: %0d err_node_mac pulses for %0d reads of uncached leaves", level,
                 mac_errors_seen - errors_before, failing);
        if (mac_errors_seen - errors_before < failing) begin
          $display("ERROR: tampered level %0d node gave %0d err_node_mac pulses", level, mac_errors_seen - errors_before);
          errors++;
        end
        dram[data_node_addr(level, line)] = saved;
        ver(1'b0, line);
        wait_idle(100000);
      end
    end

    // The same for a leaf parent inside an ascending run of reads, which the read-ahead reaches first.
    // The second run takes every leaf set twice, so it also pushes out the first run's leaves.
    for (int i = 0; i < 512; i++) ver(1'b1, 32'h68_0000 + i);
    wait_idle(1000000);
    for (int i = 0; i < 2048; i++) ver(1'b1, 32'h70_0000 + i);
    wait_idle(1000000);
    line = 32'h68_0000 + 32'd256;
    if (!dram.exists(data_node_addr(1, line))) begin
      $display("ERROR: leaf parent of line %h was not written back", line);
      errors++;
    end else begin
      errors_before = mac_errors_seen;
      saved = dram[data_node_addr(1, line)];
      dram[data_node_addr(1, line)] = saved ^ (576'd1 << 5);
      for (int i = 0; i < 512; i++) ver(1'b0, 32'h68_0000 + i, (i / 64) == 4);
      wait_idle(1000000);
      $display("tampered leaf parent in a run: %0d err_node_mac pulses for 64 reads", mac_errors_seen - errors_before);
      dram[data_node_addr(1, line)] = saved;
      ver(1'b0, line);
      wait_idle(100000);
    end

    // a tampered bitmap line fails its fill, and a stale one is refused too
    bm(1'b1, 32'h777, 64'h1234);
    wait_idle(100000);
    saved_old = dram[BITMAP_REGION + 28'(32'h777 >> 3)];
    bm(1'b1, 32'h777, 64'h5678);
    wait_idle(100000);
    saved = dram[BITMAP_REGION + 28'(32'h777 >> 3)];
    dram[BITMAP_REGION + 28'(32'h777 >> 3)] = saved ^ (576'd1 << 530);
    bm(1'b0, 32'h777, '0, 1'b1);
    wait_idle(100000);
    dram[BITMAP_REGION + 28'(32'h777 >> 3)] = saved_old;
    bm(1'b0, 32'h777, '0, 1'b1);
    wait_idle(100000);
    dram[BITMAP_REGION + 28'(32'h777 >> 3)] = saved;
    bm(1'b0, 32'h777, '0);
    bm(1'b0, 32'h776, '0);
    wait_idle(100000);

    // bitmap traffic over consecutive pages: fills, write-backs, then fills of the written words
    for (int pass = 0; pass < 3; pass++) begin
      longint unsigned start;
      start = cycle;
      for (int i = 0; i < 64; i++) bm(pass == 1, 32'h2000 + i, {$urandom, $urandom});
      wait_idle(1000000);
      if (pass == 1) $display("bitmap pass %0d: 64 writes in %0d cycles", pass, cycle - start);
      else $display("bitmap pass %0d: 64 fills in %0d cycles", pass, cycle - start);
    end

    // streaming writes in address order
    // The second pass finds every leaf written back, so each leaf is fetched and verified.
    max_latency = 140;
    for (int pass = 0; pass < 2; pass++) begin
      longint unsigned start;
      longint unsigned reads;
      start = cycle;
      reads = dram_reads;
      for (int i = 0; i < 4096; i++) ver(1'b1, 32'h10_0000 + i);
      wait_idle(5000000);
      $display("stream pass %0d: 4096 writes in %0d cycles (%0d per kcycle), %0d DRAM reads", pass,
               cycle - start, 4096 * 1000 / (cycle - start), dram_reads - reads);
    end

    // a tampered leaf inside an ascending run fails for each of its lines, also when read ahead
    line = 32'h10_0000 + 20 * 8;
    saved = dram[leaf_addr(line)];
    dram[leaf_addr(line)] = saved ^ (576'd1 << 3);
    for (int i = 0; i < 256; i++) begin
      ver(1'b1, 32'h10_0000 + i, (i / 8) == 20);
    end
    wait_idle(5000000);
    dram[leaf_addr(line)] = saved;
    ver(1'b0, line);
    wait_idle(100000);

    // STREAM RATE
    // One version increment offered every 2 cycles over 8192 lines in address order, twice the leaf
    // reach, with every DRAM read taking 140 cycles. The first pass creates the leaves, the second
    // fetches and verifies every leaf and writes back a dirty victim for each. The rate runs from
    // the first acceptance to the last response.
    // It starts from a wiped tree, as after a reset.
    restart(32'h5555_0001);
    errors_before = mac_errors_seen;
    min_latency = 140;
    max_latency = 140;
    ver_spacing = 2;
    for (int pass = 0; pass < 2; pass++) begin
      longint unsigned reads;
      longint unsigned writes;
      longint unsigned rate;
      reads = dram_reads;
      writes = dram_writes;
      first_accept = 0;
      accepted = 0;
      measuring = 1;
      for (int i = 0; i < 8192; i++) ver(1'b1, 32'h20_0000 + i);
      wait_idle(5000000);
      measuring = 0;
      rate = 64'd8192 * 1000 / (last_response - first_accept + 2);
      $display("stream rate pass %0d: %0d lines per kcycle (8192 lines in %0d cycles), %0d after the first 1024 lines, %0d DRAM reads, %0d DRAM writes",
               pass, rate, last_response - first_accept + 2, 64'd7168 * 1000 / (last_response - steady_accept + 2),
               dram_reads - reads, dram_writes - writes);
      if (rate < STREAM_RATE_LIMIT) begin
        $display("ERROR: stream rate %0d per kcycle is below %0d", rate, STREAM_RATE_LIMIT);
        errors++;
      end
    end
    ver_spacing = 1;
    min_latency = 20;

    // RANDOM MIX
    // Ascending runs of reads and writes, scattered lines over a window four times the leaf reach,
    // bitmap fills and write-backs, at changing gaps, stalls and DRAM latencies.
    rsp_stall_percent = 10;
    for (int segment = 0; segment < 60; segment++) begin
      int unsigned base;
      int unsigned length;
      int kind;
      min_latency = 20 + $urandom_range(100);
      max_latency = min_latency + $urandom_range(40);
      ver_gap_percent = $urandom_range(30);
      ver_spacing = 1 + $urandom_range(1);
      kind = $urandom_range(4);
      base = 32'h40_0000 + $urandom_range(8191);
      length = 16 + $urandom_range(300);
      for (int i = 0; i < length; i++) begin
        case (kind)
          0: ver($urandom_range(99) < 80, base + i);
          1: ver($urandom_range(99) < 50, 32'h40_0000 + $urandom_range(8191));
          2: begin
            ver($urandom_range(99) < 70, base + i);
            if ($urandom_range(99) < 10) bm($urandom_range(1), 32'h1_0000 + $urandom_range(255), {$urandom, $urandom});
          end
          // a run that also touches the leaves which the look-ahead is about to evict
          3: begin
            ver(1'b1, base + i);
            if ((i % 3) == 0) ver($urandom_range(1), base + i + 32'd184 + $urandom_range(16) - 32'd2048);
          end
          default: begin
            if ($urandom_range(99) < 50) ver($urandom_range(1), base + i);
            else ver($urandom_range(1), (base + i) ^ (32'd1 << (11 + $urandom_range(3))));
            if ($urandom_range(99) < 5) bm($urandom_range(1), 32'h1_0000 + $urandom_range(255), {$urandom, $urandom});
          end
        endcase
      end
      if ($urandom_range(3) == 0) wait_idle(5000000);
    end
    wait_idle(5000000);
    $display("random mix: %0d versions, %0d bitmap ops, %0d DRAM reads, %0d DRAM writes, cycle %0d", ver_done,
             bm_done, dram_reads, dram_writes, cycle);
    if (mac_errors_seen != errors_before) begin
      $display("ERROR: %0d err_node_mac pulses without tampering", mac_errors_seen - errors_before);
      errors++;
    end
    rsp_stall_percent = 0;
    ver_gap_percent = 0;
    ver_spacing = 1;
    min_latency = 20;
    max_latency = 140;

    // ENABLE CLEARED AND SET AGAIN
    // Reads in flight when the enable falls lose their responses and go again once it is back: the
    // fill engine's fetches ahead of a run of reads, a walk's node fetch and a bitmap line read.
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 128; i++) ver(1'b0, 32'h20_0000 + 32'(round) * 1024 + i);
      wait_read(0, 20000);
      repeat ($urandom_range(20)) @(negedge clk);
      enable_off($urandom_range(200));
      wait_idle(1000000);
    end
    // A write stream evicts a dirty leaf for every leaf that the read-ahead installs. The enable
    // falls at the last answer, as before BIST, while write-backs and fetches are still under way.
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 512; i++) ver(1'b1, 32'h24_0000 + 32'(round) * 2048 + i);
      while ((ver_queue.size() != 0) || (ver_expect.size() != 0)) @(negedge clk);
      repeat ($urandom_range(4)) @(negedge clk);
      enable_off(300);
      wait_idle(1000000);
    end
    line = 32'h63_0000;
    ver(1'b1, line);
    wait_idle(100000);
    ver(1'b1, line + 32'h8_0000);
    evict_leaf(line);
    wait_idle(100000);
    ver(1'b0, line);
    wait_read(1, 20000);
    enable_off(100);
    wait_idle(100000);
    bm(1'b1, 32'h3333, 64'h1357);
    wait_idle(100000);
    bm(1'b1, 32'h3333, 64'h2468);
    wait_read(2, 20000);
    enable_off(0);
    wait_idle(100000);
    bm(1'b0, 32'h3333, '0);
    wait_idle(100000);
    // A bitmap write whose walk evicts a dirty bitmap tree leaf finishes with its DRAM writes
    // before the tree reports its work done.
    bm(1'b1, 32'h5000, 64'h1111);
    wait_idle(100000);
    bm(1'b1, 32'h5800, 64'h2222);
    wait_read(3, 20000);
    enable_off(300);
    wait_idle(100000);
    bm(1'b0, 32'h5000, '0);
    bm(1'b0, 32'h5800, '0);
    wait_idle(100000);
    $display("enable cleared with reads in flight: %0d responses dropped by the partner, busy for at most %0d cycles",
             responses_dropped, drain_longest);

    // SUBTREE EVICTION
    // After 8,192 writes to region A, the first read of region B, 2^20 lines below, finds A's level 3
    // and 4 nodes in its sets and evicts A's whole cached subtree, about 300 dirty nodes.
    restart(32'h7777_0001);
    min_latency = 140;
    max_latency = 140;
    for (int i = 0; i < 1024; i++) ver(1'b1, 32'h10_0000 + i);
    wait_idle(1000000);
    for (int i = 0; i < 8192; i++) ver(1'b1, 32'h20_0000 + i);
    wait_idle(5000000);
    subtree_case("after a stream", 1'b0, 32'h10_0000, 300, SUBTREE_LATENCY_LIMIT);

    // The largest subtree leaves for a write under level 5 node 18, in the same set. No two leaves
    // written one after the other are neighbours, so nothing is read ahead. Every node is written
    // back, since each parent takes a new counter before it leaves.
    restart(32'h7777_0002);
    for (int k = 0; k < 256; k++) ver(1'b1, largest_subtree_line(8'(k * 37)));
    wait_idle(1000000);
    subtree_case("largest", 1'b1, 32'd18 << 18, 377, LARGEST_SUBTREE_LATENCY_LIMIT);

    // Bitmap writes evict level 10 nodes of the bitmap tree, each over 4 cached level 9 nodes with
    // 2 cached children each, while version hits keep the node cache busy, so that the walk's
    // reads wait for their bank. The pages' words are read back afterwards.
    restart(32'h7777_0003);
    for (int i = 0; i < 8; i++) ver(1'b0, 32'h300 + i);
    wait_idle(100000);
    begin
      longint unsigned waits;
      waits = evict_waits;
      for (int round = 0; round < 16; round++) begin
        for (int j = 0; j < 4; j++) begin
          for (int k = 0; k < 2; k++) bm(1'b1, 32'(round) * 4096 + 32'(j) * 1024 + 32'(k) * 64, {$urandom, $urandom});
        end
        wait_idle(1000000);
        for (int i = 0; i < 600 + round; i++) ver(i[0], 32'h300 + (i % 8));
        bm(1'b1, 32'(round + 16) * 4096, {$urandom, $urandom});
        wait_idle(1000000);
        for (int j = 0; j < 4; j++) bm(1'b0, 32'(round) * 4096 + 32'(j) * 1024, '0);
        wait_idle(1000000);
      end
      $display("subtree eviction, bitmap tree beside version hits: %0d cycles of eviction reads waiting for a bank",
               evict_waits - waits);
      if (evict_waits == waits) begin
        $display("ERROR: subtree eviction, bitmap tree: no eviction read waited for a bank");
        errors++;
      end
    end
    min_latency = 20;

    // TWO-WAY LEAF SETS
    // Lines 4,096 apart have leaf parents in one set and leaves in different sets. Once each has
    // been written, reads in turn find every leaf cached, attached or detached, and read no node.
    restart(32'h7777_0004);
    min_latency = 140;
    max_latency = 140;
    for (int k = 0; k < 4; k++) ver(1'b1, 32'h8_0000 + 32'(k) * 4096);
    wait_idle(100000);
    begin
      longint unsigned reads;
      reads = dram_reads;
      for (int round = 0; round < 20; round++) begin
        for (int k = 0; k < 4; k++) ver(1'b0, 32'h8_0000 + 32'(k) * 4096);
      end
      wait_idle(100000);
      $display("two-way leaves, lines 4096 apart: %0d DRAM reads over 80 reads of warm lines", dram_reads - reads);
      if (dram_reads != reads) begin
        $display("ERROR: lines 4096 apart: %0d DRAM reads once warm", dram_reads - reads);
        errors++;
      end
    end

    // Two leaves fill a set, the first is used again, and a third leaf takes the less recently
    // used way, so the second is written back and the first stays cached.
    begin
      int unsigned first;
      int unsigned second;
      int unsigned third;
      int unsigned writes_first;
      int unsigned writes_second;
      longint unsigned reads;
      first = 32'h9_0000;
      second = same_set_line(first, 1);
      third = same_set_line(first, 2);
      ver(1'b1, first);
      ver(1'b1, second);
      ver(1'b1, first + 1);
      wait_idle(100000);
      writes_first = ref_count(leaf_addr(first));
      writes_second = ref_count(leaf_addr(second));
      ver(1'b1, third);
      wait_idle(100000);
      reads = dram_reads;
      ver(1'b0, first);
      ver(1'b0, first + 1);
      wait_idle(100000);
      $display("two-way leaves, third leaf in a set: victim written back %0d times, other way %0d, %0d DRAM reads to read it",
               ref_count(leaf_addr(second)) - writes_second, ref_count(leaf_addr(first)) - writes_first,
               dram_reads - reads);
      if ((ref_count(leaf_addr(second)) != writes_second + 1) || (ref_count(leaf_addr(first)) != writes_first)
          || (dram_reads != reads)) begin
        $display("ERROR: third leaf in a set did not take the less recently used way");
        errors++;
      end
      ver(1'b0, second);
      wait_idle(100000);
    end

    // A leaf parent leaves for another one in its set while two of its leaves are dirty and two
    // are clean. The dirty leaves are written back under the parent's new counters, and all four
    // are read afterwards without a DRAM read.
    begin
      int unsigned base;
      int unsigned leaf_writes [4];
      longint unsigned reads;
      int unsigned parent_writes;
      base = 32'hA_0000;
      ver(1'b1, base);
      ver(1'b1, base + 8 + 1);
      ver(1'b0, base + 16 + 2);
      ver(1'b0, base + 24 + 3);
      wait_idle(100000);
      for (int j = 0; j < 4; j++) leaf_writes[j] = ref_count(leaf_addr(base + 32'(j) * 8));
      parent_writes = ref_count(data_node_addr(1, base));
      ver(1'b1, base + 4096);
      wait_idle(100000);
      reads = dram_reads;
      for (int j = 0; j < 4; j++) ver(1'b0, base + 32'(j) * 9);
      wait_idle(100000);
      $display("two-way leaves, leaf parent evicted: leaves written back %0d %0d %0d %0d, parent %0d, %0d DRAM reads to read them",
               ref_count(leaf_addr(base)) - leaf_writes[0], ref_count(leaf_addr(base + 8)) - leaf_writes[1],
               ref_count(leaf_addr(base + 16)) - leaf_writes[2], ref_count(leaf_addr(base + 24)) - leaf_writes[3],
               ref_count(data_node_addr(1, base)) - parent_writes, dram_reads - reads);
      if ((ref_count(leaf_addr(base)) != leaf_writes[0] + 1) || (ref_count(leaf_addr(base + 8)) != leaf_writes[1] + 1)
          || (ref_count(leaf_addr(base + 16)) != leaf_writes[2]) || (ref_count(leaf_addr(base + 24)) != leaf_writes[3])
          || (ref_count(data_node_addr(1, base)) != parent_writes + 1) || (dram_reads != reads)) begin
        $display("ERROR: leaf parent evicted: dirty leaves not written back once, clean ones written, or a leaf read again");
        errors++;
      end
    end

    // A walk evicts a subtree above a dirty leaf, which stays cached, detached and clean. A read
    // takes it as it is. A write attaches it again under a fetched parent, and the leaf's next
    // eviction writes it back under that parent's counter, which the DRAM model checks in its MAC.
    begin
      int unsigned target;
      longint unsigned reads;
      int unsigned leaf_writes;
      target = 32'hB_0000;
      ver(1'b1, target);
      wait_idle(100000);
      ver(1'b1, target + 32'h8_0000);
      wait_idle(100000);
      leaf_writes = ref_count(leaf_addr(target));
      reads = dram_reads;
      ver(1'b0, target);
      wait_idle(100000);
      $display("two-way leaves, detached leaf: written back %0d times as its subtree left, %0d DRAM reads to read it",
               leaf_writes, dram_reads - reads);
      if ((leaf_writes != 1) || (dram_reads != reads)) begin
        $display("ERROR: detached leaf: %0d write-backs, %0d DRAM reads for a read", leaf_writes, dram_reads - reads);
        errors++;
      end
      ver(1'b1, target);
      ver(1'b1, target + 1);
      ver(1'b0, target);
      wait_idle(100000);
      evict_leaf(target);
      wait_idle(100000);
      if (ref_count(leaf_addr(target)) != leaf_writes + 1) begin
        $display("ERROR: detached leaf written again: %0d write-backs after its eviction, expected %0d",
                 ref_count(leaf_addr(target)), leaf_writes + 1);
        errors++;
      end
      ver(1'b0, target);
      ver(1'b0, target + 1);
      wait_idle(100000);
    end
    min_latency = 20;

    // a wipe ends the protected memory: versions read zero, bitmap words all ones
    restart(32'h9abc_def0);
    ver(1'b0, 32'h100);
    ver(1'b0, 32'h5_0000);
    bm(1'b0, 32'h777, '0);
    wait_idle(100000);
    for (int i = 0; i < 2000; i++) begin
      ver($urandom_range(1), $urandom_range(16383));
    end
    wait_idle(5000000);

    $write("state entries:");
    for (int i = 0; i < 64; i++) if (state_entries[i] != 0) $write(" %0d:%0d", i, state_entries[i]);
    $write("\n");
    if (errors == 0) $display("PASS tree_tb: %0d versions, %0d bitmap ops, %0d cycles", ver_done, bm_done, cycle);
    else $display("FAIL tree_tb: %0d errors", errors);
    $finish;
  end

  final begin
    if (errors != 0) $fatal(1, "tree_tb failed");
  end

endmodule
