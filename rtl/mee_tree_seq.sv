// Integrity tree of counter nodes: version service, bitmap lines, miss walks and evictions.
module mee_tree_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // configuration
  input  logic             cfg_enable,
  input  logic [63:0]      cfg_hash_key,
  input  logic [127:0]     cfg_tree_key,
  input  logic [31:0]      cfg_boot_nonce,
  input  logic             wipe,
  output logic             wipe_busy,
  output logic             busy,                // work left while the enable is off, or enabled
  output logic [1:0]       err_node_mac,       // walk and fill failures

  // version service
  input  logic             ver_req_valid,
  output logic             ver_req_ready,
  input  logic             ver_req_write,
  input  logic [26:0]      ver_req_addr,
  output logic             ver_rsp_valid,
  input  logic             ver_rsp_ready,
  output logic [55:0]      ver_rsp_version,
  output logic             ver_rsp_error,
  input  logic             ver_ask_valid,       // a version request joins the steer's queue
  input  logic [23:0]      ver_ask_leaf,

  // bitmap service
  input  logic             bm_req_valid,
  output logic             bm_req_ready,
  input  logic [1:0]       bm_req_slice,
  input  logic             bm_req_write,
  input  logic [20:0]      bm_req_page,
  input  logic [63:0]      bm_req_word,
  output logic             bm_rsp_valid,
  input  logic             bm_rsp_ready,
  output logic [1:0]       bm_rsp_slice,
  output logic [63:0]      bm_rsp_word,
  output logic             bm_rsp_error,

  // DRAM
  output logic             tree_mem_req_valid,
  input  logic             tree_mem_req_ready,
  output logic             tree_mem_req_write,
  output logic [27:0]      tree_mem_req_addr,
  output logic [5:0]       tree_mem_req_tag,
  output logic [511:0]     tree_mem_req_data,
  output logic [63:0]      tree_mem_req_meta,
  input  logic             tree_mem_rsp_valid,
  input  logic [5:0]       tree_mem_rsp_tag,
  input  logic [511:0]     tree_mem_rsp_data,
  input  logic [63:0]      tree_mem_rsp_meta,
  input  logic             dram_rsp_ready,      // the engine's own level on the DRAM response port

  // memory BIST of the node cache macros
  input  logic [7:0]       bist_en,
  input  logic [7:0]       bist_we,
  input  logic [7:0][7:0]  bist_addr,
  input  logic [7:0]       bist_data,
  input  logic [7:0]       bist_clear,
  output logic [7:0]       bist_fail
);

  // NODE ROW FORMAT
  // Counters c0..c7 in [447:0], then the tag, valid, dirty, the number of attached children, and
  // the attached bit, which only a leaf row uses.
  localparam int ROW_TAG = 448;
  localparam int ROW_VALID = 465;
  localparam int ROW_DIRTY = 466;
  localparam int ROW_CHILDREN = 467;
  localparam int ROW_ATTACHED = 471;

  // Levels 0..7 are the data tree (0 = leaf), levels 8..13 the bitmap tree (8 = its leaf).
  localparam logic [3:0] DATA_LEAF = 4'd0;
  localparam logic [3:0] DATA_TOP = 4'd7;
  localparam logic [3:0] BITMAP_LEAF = 4'd8;
  localparam logic [3:0] BITMAP_TOP = 4'd13;

  // SET PLACEMENT
  // Every level owns an aligned range of the 512 sets, so a node never competes for a set with its
  // ancestors. The data leaves take 128 sets of two ways, way 0 in bank 0 and way 1 in bank 1, at
  // a set hashed from the leaf index. Every other level is direct mapped and set bit 0 selects the
  // bank. The cache is inclusive for every node but a detached leaf, so an eviction always finds
  // its parent on chip and never needs a walk.
  // The nine top nodes (levels 7 and 13) have a set each and are never evicted. Their root counters
  // therefore stay zero, need no flops, and the top nodes are created as zeros after every wipe.
  function automatic logic [3:0] set_bits(input logic [3:0] level);
    case (level)
      4'd0: set_bits = 4'd7;
      4'd1: set_bits = 4'd6;
      4'd2: set_bits = 4'd5;
      4'd3: set_bits = 4'd4;
      4'd4: set_bits = 4'd4;
      4'd5: set_bits = 4'd4;
      4'd6: set_bits = 4'd4;
      4'd7: set_bits = 4'd3;
      4'd8: set_bits = 4'd5;
      4'd9: set_bits = 4'd4;
      4'd10: set_bits = 4'd4;
      4'd11: set_bits = 4'd3;
      4'd12: set_bits = 4'd3;
      default: set_bits = 4'd0;
    endcase
  endfunction

  function automatic logic [8:0] set_base(input logic [3:0] level);
    case (level)
      4'd0: set_base = 9'd0;
      4'd1: set_base = 9'd256;
      4'd2: set_base = 9'd320;
      4'd3: set_base = 9'd384;
      4'd4: set_base = 9'd400;
      4'd5: set_base = 9'd416;
      4'd6: set_base = 9'd432;
      4'd7: set_base = 9'd480;
      4'd8: set_base = 9'd352;
      4'd9: set_base = 9'd448;
      4'd10: set_base = 9'd464;
      4'd11: set_base = 9'd488;
      4'd12: set_base = 9'd496;
      default: set_base = 9'd504;
    endcase
  endfunction

  // The tag folded into the low index bits gives the leaf set, and the same fold gives them back.
  function automatic logic [6:0] leaf_fold(input logic [16:0] tag);
    leaf_fold = tag[6:0] ^ tag[13:7] ^ {4'b0, tag[16:14]};
  endfunction

  // A leaf's set is given with its way in bit 0.
  function automatic logic [8:0] node_set(input logic [3:0] level, input logic [23:0] index, input logic way);
    logic [8:0] mask;
    mask = 9'((10'd1 << set_bits(level)) - 10'd1);
    if (level == DATA_LEAF) begin
      node_set = {1'b0, index[6:0] ^ leaf_fold(index[23:7]), way};
    end else begin
      node_set = set_base(level) | (index[8:0] & mask);
    end
  endfunction

  function automatic logic [16:0] node_tag(input logic [3:0] level, input logic [23:0] index);
    node_tag = 17'(index >> set_bits(level));
  endfunction

  function automatic logic [23:0] node_index(input logic [3:0] level, input logic [8:0] set, input logic [16:0] tag);
    logic [8:0] mask;
    mask = 9'((10'd1 << set_bits(level)) - 10'd1);
    if (level == DATA_LEAF) begin
      node_index = {tag, set[7:1] ^ leaf_fold(tag)};
    end else begin
      node_index = ({7'b0, tag} << set_bits(level)) | {15'b0, set & mask};
    end
  endfunction

  function automatic logic node_is_top(input logic [3:0] level);
    node_is_top = (level == DATA_TOP) || (level == BITMAP_TOP);
  endfunction

  function automatic logic [27:0] node_dram_addr(input logic [3:0] level, input logic [23:0] index);
    if (level < BITMAP_LEAF) begin
      node_dram_addr = mee_pkg::node_addr(level[2:0], index);
    end else begin
      node_dram_addr = mee_pkg::bnode_addr(3'(level - BITMAP_LEAF), index[14:0]);
    end
  endfunction

  // Index of the node at a level on the path above a leaf of the same tree.
  function automatic logic [23:0] path_index(input logic [3:0] level, input logic [23:0] leaf_index);
    logic [2:0] height;
    height = (level < BITMAP_LEAF) ? level[2:0] : 3'(level - BITMAP_LEAF);
    path_index = leaf_index >> (3 * height);
  endfunction

  function automatic logic [55:0] row_counter(input logic [511:0] row, input logic [2:0] slot);
    row_counter = row[56*slot +: 56];
  endfunction

  typedef enum logic [5:0] {
    IDLE,
    PROBE_RD,
    PROBE_CHK,
    INS_OCC_RD,
    INS_OCC_CHK,
    EV_LOOK,
    EV_CHILD_RD,
    EV_CHILD_CHK,
    EV_CUR_RD,
    EV_CUR_CHK,
    EV_TAKE,
    EV_PAR_CHK,
    EV_MAC,
    EV_MAC_WAIT,
    EV_MEM_WAIT,
    EV_INV,
    INS_FETCH,
    INS_MEM_WAIT,
    INS_MAC_WAIT,
    INS_WR,
    INS_PAR2_RD,
    INS_PAR2_CHK,
    INS_NEXT,
    TARGET_DONE,
    BM_RD,
    BM_CHK,
    BM_FETCH,
    BM_MEM_WAIT,
    BM_MAC_WAIT,
    BM_USE,
    BM_NODE_RD,
    BM_NODE_CHK,
    BM_MAC2,
    BM_MAC2_WAIT,
    BM_MEM_WR_WAIT,
    BM_RSP_WAIT,
    FAIL
  } state_t;

  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] WRITE_ROW = 3'd1;         // the row read last, updated as row_change says
  localparam logic [2:0] WRITE_NODE = 3'd2;        // a fetched node, from the line register
  localparam logic [2:0] WRITE_NEW = 3'd3;         // a node of zero counters
  localparam logic [2:0] WRITE_TOP = 3'd4;         // row bits [471:384] alone, into the top macro
  localparam logic [2:0] WRITE_DETACH = 3'd5;      // the leaf in the line register, clean and detached

  localparam logic [1:0] CHANGE_COUNT = 2'd0;      // increment the slot and mark the row dirty
  localparam logic [1:0] CHANGE_EVICT = 2'd1;      // a child leaves, counted if it was dirty
  localparam logic [1:0] CHANGE_INSTALL = 2'd2;    // a child arrives

  typedef enum logic [1:0] {
    OP_VER,
    OP_BM_FILL,
    OP_BM_WRITE
  } op_t;

  logic enable;
  logic clear;
  logic sweep_busy;
  logic rsp_open;
  logic read_open;
  logic fill_quiet;
  logic walk_quiet;

  // NODE CACHE PORTS
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0]        bank_top;                      // a write of the top macro alone
  logic [1:0][7:0]   bank_row;
  logic [1:0][511:0] bank_wdata;
  logic [1:0][511:0] bank_rdata;
  logic              read_bank;                    // the bank of the sequencer's read of the last cycle
  logic [1:0][471:0] ver_read_data;

  // version pipeline
  logic        ver_read_req;
  logic [6:0]  ver_read_set;
  logic        ver_read_grant;
  logic        ver_read_free;                     // no pipeline write, and the sequencer does not go first
  logic        sequencer_wants;
  logic        ver_write_valid;
  logic        ver_write_way;
  logic [6:0]  ver_write_set;
  logic [511:0] ver_write_data;
  logic        ver_hit_valid;
  logic [6:0]  ver_hit_set;
  logic        ver_hit_way;

  // LRU bits of the leaf sets, the way that a fetch replaces next
  logic [127:0] lru;
  logic        miss_valid;
  logic [26:0] miss_addr;
  logic        miss_done;
  logic        miss_error;

  // sequencer access, registered ahead of the macro pins
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_set;
  logic        access_both;                         // a read of both ways of a leaf set
  logic [16:0] access_tag;                          // the leaf that such a read looks for
  logic [2:0]  access_source;                       // what a walk write carries
  logic        access_grant;
  logic        read_pending;
  logic        row_ready;
  logic        row_load;                            // a sequencer read returns this cycle
  logic [471:0] row_next;                           // read data of the sequencer's read
  logic [471:0] row_q;                              // every sequencer read lands here
  logic        pick_pending;                        // the read of the last cycle took both ways
  logic [16:0] pick_tag;
  logic        pick_lru;
  logic        pick_way;                            // the way that lands in row_q
  logic        leaf_way;                            // the way of the leaf read last into row_q

  // SEQUENCER STATE
  state_t      state;
  op_t         op;
  logic [3:0]  target_level;
  logic [23:0] target_index;
  logic [3:0]  node_level;                          // node being probed or installed
  logic [23:0] node_idx;
  logic [3:0]  top_level;                           // root of the subtree being evicted
  logic [23:0] top_idx;
  logic [3:0]  cur_level;                           // node of that subtree being evicted now
  logic [23:0] cur_idx;
  logic [2:0]  child;
  logic        forced;
  logic        resume;                              // the child search goes on after the evicted child
  logic        siblings_left;                       // the parent keeps cached children after this one
  logic        parent_held;                         // the parent's row waits in row_q for queue room
  logic        parent_asked;                        // the parent's read follows the child's
  logic        discard;                             // the next row read is a parent's that nobody needs
  logic        row_fresh;                           // a row read that the walk uses lands in row_q
  logic        parent_room;                         // the node may leave with its parent's write
  logic        cur_dirty;
  logic [55:0] counter;                             // parent counter of the MAC being made
  logic [55:0] parent_counter;                      // parent counter of the node to install next
  logic [511:0] line;
  logic [63:0] meta;

  logic        bm_pending;
  logic [1:0]  bm_slice;
  logic        bm_write;
  logic [20:0] bm_page;
  logic [63:0] bm_word;

  logic        mem_valid;
  logic        mem_write;
  logic [27:0] mem_addr;
  logic [5:0]  mem_tag;

  logic        mac_valid;
  logic        mac_line_valid;
  logic        mac_ready;
  logic        mac_bitmap;
  logic [27:0] mac_addr;
  logic        mac_rsp_valid;
  logic [63:0] mac_rsp;

  // walk side of the node MAC
  logic        walk_mac_busy;
  logic        walk_hash_sent;
  logic        walk_pad_ok;
  logic        walk_hash_ok;
  logic [63:0] walk_pad;
  logic [63:0] walk_hash;
  logic        walk_pad_take;
  logic        walk_hash_take;
  logic        walk_mac_done;
  logic        walk_hash_valid;

  // node MAC ports
  logic        pad_valid;
  logic        pad_ready;
  logic        pad_bitmap;
  logic [27:0] pad_addr;
  logic [55:0] pad_counter;
  logic [5:0]  pad_tag;
  logic        pad_out_valid;
  logic [63:0] pad_out;
  logic [5:0]  pad_out_tag;
  logic        hash_valid;
  logic        hash_ready;
  logic        hash_node;
  logic [5:0]  hash_tag;
  logic [511:0] hash_line;
  logic        hash_out_valid;
  logic [63:0] hash_out;
  logic [5:0]  hash_out_tag;

  // FILL ENGINE
  logic        fill_idle;
  logic        fill_hold;
  logic        fill_err;
  logic        fill_miss_done;
  logic        fill_miss_error;
  logic        fill_walk_request;
  logic        walk_pending;                      // a miss waits for the walk
  logic        walk_miss_done;
  logic        walk_miss_error;
  logic        walk_err;
  logic        lock_valid;
  logic [6:0]  lock_set;
  logic [6:0]  busy_set;
  logic        lock_busy;
  logic        fill_main_valid;
  logic        fill_main_write;
  logic        fill_main_both;
  logic [8:0]  fill_main_set;
  logic [2:0]  fill_main_kind;
  logic [16:0] fill_main_tag;
  logic [87:0] fill_main_top;
  logic        fill_main_grant;
  logic        fill_install_valid;
  logic [8:0]  fill_install_set;
  logic [16:0] fill_install_tag;
  logic        fill_install_grant;
  logic [2:0]  fill_row_slot;
  logic        fill_row_dirty;
  logic        fill_row_count_load;
  logic        fill_line_load;                    // a fetch of the fill engine lands in the line register
  logic [511:0] fill_spare_line;
  logic        fill_install_spare;
  logic        fill_hash_spare;
  logic        write_spare;                         // a fill engine install from its spare line
  logic        fill_mem_valid;
  logic        fill_mem_write;
  logic [27:0] fill_mem_addr;
  logic [5:0]  fill_mem_tag;
  logic [511:0] fill_mem_data;
  logic        fill_pad_valid;
  logic [27:0] fill_pad_addr;
  logic [55:0] fill_pad_counter;
  logic [5:0]  fill_pad_tag;
  logic        fill_hash_valid;
  logic [5:0]  fill_hash_tag;
  logic        fill_hash_from_wb;
  logic [447:0] fill_hash_wb_line;
  logic        walk_push;                         // an evicted dirty node joins the write-back queue
  logic        push_room;
  logic        seen_valid;
  logic [23:0] seen_leaf;
  logic [23:0] pipe_leaf;

  // BANK ARBITER
  logic [1:0]  ver_write_on;
  logic [1:0]  main_on;
  logic [1:0]  install_on;
  logic [1:0]  walk_on;
  logic [1:0]  sequencer_on;
  logic [1:0]  sequencer_write;
  logic [1:0][7:0] sequencer_row;
  logic [2:0]  write_kind;                         // the sequencer's write data
  logic [16:0] write_tag;
  logic [511:0] sequencer_data;
  logic        main_ok;                           // may take a bank this cycle
  logic        install_ok;
  logic        walk_ok;
  logic        sequencer_first;                   // a sequencer access lost to a version read last cycle
  logic        access_free;                       // a walk access may be set up this cycle
  logic [1:0]  other_write;
  logic [1:0][7:0] other_write_row;

  logic        mem_rsp_match;

  logic [3:0]  node_parent_level;
  logic [23:0] node_parent_idx;
  logic [3:0]  cur_parent_level;
  logic [23:0] cur_parent_idx;
  logic [3:0]  child_level;
  logic [23:0] child_idx;
  logic [471:0] row_updated;
  logic [7:0]  row_slot;                            // one-hot counter slot of the row being read
  logic [1:0]  row_change;                          // what the read-modify-write does to it
  logic        walk_active;                         // the walk's row controls apply, else the fill engine's
  logic [7:0]  use_slot;
  logic [1:0]  use_change;
  logic        use_dirty;
  logic [55:0] row_slot_counter;
  logic [55:0] row_slot_next;

  assign enable = cfg_enable && !sweep_busy;

  // WIPE
  // The wipe is registered here because it clears most flops of the tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= wipe;
    end
  end

  assign wipe_busy = sweep_busy || wipe || clear;

  // DRAM READS
  // A read goes out only while dram_rsp_ready is high and stays high in the next cycle, when the
  // partner takes it. The level follows the enable a cycle later, so the enable itself closes reads
  // in the cycle that it falls, and the registered level opens them a cycle after it rises.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rsp_open <= 1'b0;
    end else begin
      rsp_open <= dram_rsp_ready;
    end
  end

  assign read_open = cfg_enable && rsp_open;

  // ENGINE BUSY
  // Once the enable is off, nothing starts, so the tree is done when the walk and the fill engine
  // have no work left but reads held for the next enable.
  assign walk_quiet = !access_valid
                   && !bm_rsp_valid
                   && ((state == IDLE)
                       || (((state == INS_MEM_WAIT) || (state == BM_MEM_WAIT)) && mem_valid && !read_open));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
    end else begin
      busy <= cfg_enable || !(fill_quiet && walk_quiet);
    end
  end

  // NODE CACHE
  mee_node_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .wipe(clear),
    .sweep_busy(sweep_busy),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_top(bank_top),
    .bank_row(bank_row),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // VERSION PIPELINE
  mee_tree_ver u_ver (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(enable),
    .flush(clear),
    .ver_req_valid(ver_req_valid),
    .ver_req_ready(ver_req_ready),
    .ver_req_write(ver_req_write),
    .ver_req_addr(ver_req_addr),
    .ver_rsp_valid(ver_rsp_valid),
    .ver_rsp_ready(ver_rsp_ready),
    .ver_rsp_version(ver_rsp_version),
    .ver_rsp_error(ver_rsp_error),
    .read_req(ver_read_req),
    .read_set(ver_read_set),
    .read_free(ver_read_free),
    .read_data(ver_read_data),
    .write_valid(ver_write_valid),
    .write_way(ver_write_way),
    .write_set(ver_write_set),
    .write_data(ver_write_data),
    .other_write(other_write),
    .other_write_row(other_write_row),
    .hit_valid(ver_hit_valid),
    .hit_set(ver_hit_set),
    .hit_way(ver_hit_way),
    .lock_valid(lock_valid),
    .lock_set(lock_set),
    .busy_set(busy_set),
    .lock_busy(lock_busy),
    .miss_valid(miss_valid),
    .miss_addr(miss_addr),
    .miss_done(miss_done),
    .miss_error(miss_error)
  );

  assign miss_done = walk_miss_done || fill_miss_done;
  assign miss_error = walk_miss_error || fill_miss_error;
  assign err_node_mac = {walk_err, fill_err};

  // FILL ENGINE
  // It serves leaf misses whose parent is cached and runs ahead of ascending runs. The walk below
  // takes the rest, and only while the fill engine is idle, so the two never share a node.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen_valid <= 1'b0;
      seen_leaf <= '0;
      pipe_leaf <= '0;
      walk_pending <= 1'b0;
    end else begin
      seen_valid <= ver_ask_valid;
      seen_leaf <= ver_ask_leaf;
      if (ver_req_valid && ver_req_ready) begin
        pipe_leaf <= ver_req_addr[26:3];
      end
      if (fill_walk_request) begin
        walk_pending <= 1'b1;
      end else if (walk_miss_done || walk_miss_error || !miss_valid) begin
        walk_pending <= 1'b0;
      end
    end
  end

  assign fill_hold = walk_pending || (state != IDLE) || bm_pending || access_valid;

  mee_tree_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .test_mode(test_mode),
    .enable(enable),
    .hold(fill_hold),
    .read_open(read_open),
    .idle(fill_idle),
    .quiet(fill_quiet),
    .err_node_mac(fill_err),
    .seen_valid(seen_valid),
    .seen_leaf(seen_leaf),
    .pipe_leaf(pipe_leaf),
    .miss_valid(miss_valid),
    .miss_leaf(miss_addr[26:3]),
    .miss_done(fill_miss_done),
    .miss_error(fill_miss_error),
    .walk_request(fill_walk_request),
    .lock_valid(lock_valid),
    .lock_set(lock_set),
    .busy_set(busy_set),
    .lock_busy(lock_busy),
    .main_valid(fill_main_valid),
    .main_write(fill_main_write),
    .main_both(fill_main_both),
    .main_set(fill_main_set),
    .main_kind(fill_main_kind),
    .main_tag(fill_main_tag),
    .main_top(fill_main_top),
    .main_grant(fill_main_grant),
    .install_valid(fill_install_valid),
    .install_set(fill_install_set),
    .install_tag(fill_install_tag),
    .install_spare(fill_install_spare),
    .install_grant(fill_install_grant),
    .row_next(row_next),
    .row_next_way(pick_way),
    .row(row_q),
    .row_slot(fill_row_slot),
    .row_dirty(fill_row_dirty),
    .row_count_load(fill_row_count_load),
    .row_slot_counter(row_slot_counter),
    .row_slot_next(row_slot_next),
    .line(line),
    .line_load(fill_line_load),
    .spare_line(fill_spare_line),
    .push_valid(walk_push),
    .push_level(cur_level[2:0]),
    .push_index(cur_idx),
    .push_room(push_room),
    .mem_valid(fill_mem_valid),
    .mem_ready(tree_mem_req_ready),
    .mem_write(fill_mem_write),
    .mem_addr(fill_mem_addr),
    .mem_tag(fill_mem_tag),
    .mem_data(fill_mem_data),
    .mem_rsp_valid(tree_mem_rsp_valid),
    .mem_rsp_tag(tree_mem_rsp_tag),
    .mem_rsp_data(tree_mem_rsp_data),
    .pad_valid(fill_pad_valid),
    .pad_ready(pad_ready),
    .pad_addr(fill_pad_addr),
    .pad_counter(fill_pad_counter),
    .pad_tag(fill_pad_tag),
    .pad_out_valid(pad_out_valid),
    .pad_out(pad_out),
    .pad_out_tag(pad_out_tag),
    .hash_valid(fill_hash_valid),
    .hash_ready(hash_ready),
    .hash_tag(fill_hash_tag),
    .hash_from_wb(fill_hash_from_wb),
    .hash_spare(fill_hash_spare),
    .hash_wb_line(fill_hash_wb_line),
    .hash_out_valid(hash_out_valid),
    .hash_out(hash_out),
    .hash_out_tag(hash_out_tag)
  );

  // BANK ARBITER
  // A pipeline write was decided a cycle earlier and always goes. A version read takes both banks,
  // so it goes only in a cycle without a pipeline write, and then no sequencer access goes. It
  // comes first, unless a sequencer access lost to one in the cycle before; then the fill engine's
  // install, its issue access and the walk, in that order. The install goes ahead of the issue so
  // that a fetched line leaves its buffer soon, since a fetch that finds both buffers taken is
  // read again. The walk and the fill engine never run together, and each reads one row at a
  // time, or both ways of a leaf set.
  // The sequencers write at most one row per cycle, so both banks share one data mux for them, and
  // a lower writer waits while a higher one has a write to make.
  // The version read's go is decided from registers alone, because the pipeline's issue select
  // hangs on it.
  assign sequencer_wants = fill_main_valid || fill_install_valid || access_valid;
  assign ver_read_free = !ver_write_valid && !(sequencer_first && sequencer_wants);
  assign ver_read_grant = ver_read_req && ver_read_free;
  assign install_ok = fill_install_valid
                   && !ver_read_grant
                   && !(ver_write_valid && (ver_write_way == fill_install_set[0]));
  assign main_ok = fill_main_valid
                && !ver_read_grant
                && !(fill_main_both && ver_write_valid)
                && !(install_ok && (fill_main_write || fill_main_both || (fill_main_set[0] == fill_install_set[0])));
  assign walk_ok = access_valid
                && !ver_read_grant
                && !(access_both && ver_write_valid)
                && !(access_write && ((fill_main_valid && fill_main_write) || fill_install_valid));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ver_write_on[b] = ver_write_valid && (ver_write_way == b[0]);
      main_on[b] = 1'b0;
      install_on[b] = 1'b0;
      walk_on[b] = 1'b0;
      if (!ver_write_on[b]) begin
        if (install_ok && (fill_install_set[0] == b[0])) begin
          install_on[b] = 1'b1;
        end else if (main_ok && (fill_main_both || (fill_main_set[0] == b[0]))) begin
          main_on[b] = 1'b1;
        end else if (walk_ok && (access_both || (access_set[0] == b[0]))) begin
          walk_on[b] = 1'b1;
        end
      end
    end
  end

  assign fill_main_grant = |main_on;
  assign fill_install_grant = |install_on;
  assign access_grant = |walk_on;

  // The walk sets up its next access in the cycle that the last one is granted.
  assign access_free = !access_valid || access_grant;

  // A sequencer access loses to a version read in both banks. It then goes first until it is
  // granted, because in a write stream the cycle after a version read mostly holds a pipeline
  // write, which shuts out a read of both ways and a write to its bank.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sequencer_first <= 1'b0;
    end else begin
      sequencer_first <= sequencer_wants
                      && !(|sequencer_on)
                      && (ver_read_grant || sequencer_first);
    end
  end

  // The sequencer's row and data are chosen among the sequencer alone, so the version read's late
  // grant only steers the row and enables.
  always_comb begin
    write_spare = 1'b0;
    if (install_ok) begin
      write_kind = WRITE_NODE;
      write_tag = fill_install_tag;
      write_spare = fill_install_spare;
    end else if (fill_main_valid && fill_main_write) begin
      write_kind = fill_main_kind;
      write_tag = fill_main_tag;
    end else begin
      write_kind = access_source;
      write_tag = node_tag(node_level, node_idx);
    end
    for (int b = 0; b < 2; b++) begin
      if (install_ok && (fill_install_set[0] == b[0])) begin
        sequencer_write[b] = 1'b1;
        sequencer_row[b] = fill_install_set[8:1];
      end else if (main_ok && (fill_main_both || (fill_main_set[0] == b[0]))) begin
        sequencer_write[b] = fill_main_write;
        sequencer_row[b] = fill_main_set[8:1];
      end else begin
        sequencer_write[b] = access_write;
        sequencer_row[b] = access_set[8:1];
      end
      sequencer_on[b] = main_on[b] || install_on[b] || walk_on[b];
      bank_ce[b] = ver_write_on[b] || ver_read_grant || sequencer_on[b];
      bank_we[b] = ver_write_on[b] || (sequencer_on[b] && sequencer_write[b]);
      bank_top[b] = !ver_write_on[b] && (write_kind == WRITE_TOP);
      if (ver_write_on[b]) begin
        bank_row[b] = {1'b0, ver_write_set};
      end else if (ver_read_grant) begin
        bank_row[b] = {1'b0, ver_read_set};
      end else begin
        bank_row[b] = sequencer_row[b];
      end
      bank_wdata[b] = ver_write_on[b] ? ver_write_data : sequencer_data;
    end
  end

  // SEQUENCER WRITES
  // The version pipeline drops its open row when a sequencer write lands on it, in either bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      other_write[b] = sequencer_on[b] && sequencer_write[b] && (sequencer_row[b] < 8'd128);
      other_write_row[b] = sequencer_row[b];
    end
  end

  // LRU BITS
  // A version hit and an install make their way the most recently used, the install last.
  logic node_written;

  assign node_written = (write_kind == WRITE_NODE) || (write_kind == WRITE_NEW);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lru <= '0;
    end else begin
      if (ver_hit_valid) begin
        lru[ver_hit_set] <= !ver_hit_way;
      end
      for (int b = 0; b < 2; b++) begin
        if (other_write[b] && node_written) begin
          lru[sequencer_row[b][6:0]] <= !b[0];
        end
      end
    end
  end

  // READ DATA
  // The version pipeline takes both banks' rows and picks the hit way itself. The walk and the
  // fill engine read one row at a time between them through a bank mux of their own, and every
  // read of theirs lands in row_q. Of a read of both ways of a leaf set, row_q takes the way that
  // holds the leaf looked for, else an invalid way, way 0 first, else the less recently used one.
  // The LRU bit is taken at the grant. No version hit can move it before the read lands, because
  // the fill engine reads a leaf set only once it is locked and quiet, and the walk only while
  // the pipeline waits for it.
  // Row bits above the attached bit are never used, so they are neither kept nor written.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pending <= 1'b0;
      row_ready <= 1'b0;
      row_load <= 1'b0;
      read_bank <= 1'b0;
      pick_pending <= 1'b0;
    end else begin
      read_pending <= access_grant && !access_write;
      row_ready <= read_pending;
      row_load <= (access_grant && !access_write) || (fill_main_grant && !fill_main_write);
      pick_pending <= (fill_main_grant && !fill_main_write && fill_main_both)
                   || (access_grant && !access_write && access_both);
      if (fill_main_grant && !fill_main_write) begin
        read_bank <= fill_main_set[0];
      end else if (access_grant && !access_write) begin
        read_bank <= access_set[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_main_grant) begin
      pick_tag <= fill_main_tag;
      pick_lru <= lru[fill_main_set[7:1]];
    end else if (access_grant) begin
      pick_tag <= access_tag;
      pick_lru <= lru[access_set[7:1]];
    end
    if (pick_pending) begin
      leaf_way <= pick_way;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ver_read_data[b] = bank_rdata[b][471:0];
    end
    if (!pick_pending) begin
      pick_way = read_bank;
    end else if (bank_rdata[1][ROW_VALID] && (bank_rdata[1][ROW_TAG +: 17] == pick_tag)) begin
      pick_way = 1'b1;
    end else if (bank_rdata[0][ROW_VALID] && (bank_rdata[0][ROW_TAG +: 17] == pick_tag)) begin
      pick_way = 1'b0;
    end else if (!bank_rdata[0][ROW_VALID]) begin
      pick_way = 1'b0;
    end else if (!bank_rdata[1][ROW_VALID]) begin
      pick_way = 1'b1;
    end else begin
      pick_way = pick_lru;
    end
  end

  assign row_next = bank_rdata[pick_way][471:0];

  logic row_clk;

  mee_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(test_mode),
    .gated_clk(row_clk));

  always_ff @(posedge row_clk) begin
    row_q <= row_next;
  end

  one_read : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({ver_read_grant, access_grant && !access_write, fill_main_grant && !fill_main_write}));

  version_read_alone : assert property (@(posedge clk) disable iff (!rst_n)
      ver_read_grant |-> !(|sequencer_on) && !ver_write_valid);


  // NODE MAC
  // The walk's MAC is a pad and a hash under tag 6'b110000; the fill engine uses the other tags.
  assign walk_hash_valid = walk_mac_busy && mac_line_valid && !walk_hash_sent;
  assign mac_ready = pad_ready && !fill_pad_valid;

  assign pad_valid = fill_pad_valid || mac_valid;
  assign pad_bitmap = !fill_pad_valid && mac_bitmap;
  assign pad_addr = fill_pad_valid ? fill_pad_addr : mac_addr;
  assign pad_counter = fill_pad_valid ? fill_pad_counter : counter;
  assign pad_tag = fill_pad_valid ? fill_pad_tag : 6'b110000;

  assign hash_valid = walk_mac_busy ? walk_hash_valid : fill_hash_valid;
  assign hash_node = !(walk_mac_busy && mac_bitmap);
  assign hash_tag = walk_mac_busy ? 6'b110000 : fill_hash_tag;

  // Every fill engine hash is of a node, whose MAC word the node MAC takes as zero.
  always_comb begin
    hash_line[511:448] = line[511:448];
    if (walk_mac_busy || !(fill_hash_from_wb || fill_hash_spare)) begin
      hash_line[447:0] = line[447:0];
    end else if (fill_hash_from_wb) begin
      hash_line[447:0] = fill_hash_wb_line;
    end else begin
      hash_line[447:0] = fill_spare_line[447:0];
    end
  end

  mee_node_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .hash_key(cfg_hash_key),
    .tree_key(cfg_tree_key),
    .boot_nonce(cfg_boot_nonce),
    .pad_valid(pad_valid),
    .pad_ready(pad_ready),
    .pad_bitmap(pad_bitmap),
    .pad_addr(pad_addr),
    .pad_counter(pad_counter),
    .pad_tag(pad_tag),
    .pad_out_valid(pad_out_valid),
    .pad_out(pad_out),
    .pad_out_tag(pad_out_tag),
    .hash_valid(hash_valid),
    .hash_ready(hash_ready),
    .hash_node(hash_node),
    .hash_tag(hash_tag),
    .hash_line(hash_line),
    .hash_out_valid(hash_out_valid),
    .hash_out(hash_out),
    .hash_out_tag(hash_out_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      walk_mac_busy <= 1'b0;
      walk_hash_sent <= 1'b0;
      walk_pad_ok <= 1'b0;
      walk_hash_ok <= 1'b0;
      mac_rsp_valid <= 1'b0;
    end else begin
      mac_rsp_valid <= 1'b0;
      if (mac_valid && mac_ready) begin
        walk_mac_busy <= 1'b1;
        walk_hash_sent <= 1'b0;
        walk_pad_ok <= 1'b0;
        walk_hash_ok <= 1'b0;
      end
      if (walk_hash_valid && hash_ready) begin
        walk_hash_sent <= 1'b1;
      end
      if (walk_pad_take) begin
        walk_pad_ok <= 1'b1;
      end
      if (walk_hash_take) begin
        walk_hash_ok <= 1'b1;
      end
      if (walk_mac_done) begin
        walk_mac_busy <= 1'b0;
        mac_rsp_valid <= 1'b1;
      end
    end
  end

  // The walk's pad, hash and MAC are cleared by a reset or wipe, so their gates open for those too.
  // The MAC holds until the next one and travels as the metadata of a bitmap line write.
  logic walk_pad_clk;
  logic walk_hash_clk;
  logic mac_clk;

  assign walk_pad_take = pad_out_valid && (pad_out_tag == 6'b110000);
  assign walk_hash_take = hash_out_valid && (hash_out_tag == 6'b110000);
  assign walk_mac_done = walk_mac_busy && walk_pad_ok && walk_hash_ok;

  mee_clock_gate u_walk_pad_gate (
    .clk(clk),
    .enable(!rst_n || clear || walk_pad_take),
    .test_enable(test_mode),
    .gated_clk(walk_pad_clk));

  mee_clock_gate u_walk_hash_gate (
    .clk(clk),
    .enable(!rst_n || clear || walk_hash_take),
    .test_enable(test_mode),
    .gated_clk(walk_hash_clk));

  mee_clock_gate u_mac_gate (
    .clk(clk),
    .enable(!rst_n || clear || walk_mac_done),
    .test_enable(test_mode),
    .gated_clk(mac_clk));

  always_ff @(posedge walk_pad_clk) begin
    if (!rst_n || clear) begin
      walk_pad <= '0;
    end else begin
      walk_pad <= pad_out;
    end
  end

  always_ff @(posedge walk_hash_clk) begin
    if (!rst_n || clear) begin
      walk_hash <= '0;
    end else begin
      walk_hash <= hash_out;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!rst_n || clear) begin
      mac_rsp <= '0;
    end else begin
      mac_rsp <= walk_pad ^ walk_hash;
    end
  end

  // BITMAP REQUEST AND LINE MAC
  logic bm_clk;
  logic meta_clk;

  mee_clock_gate u_bm_gate (
    .clk(clk),
    .enable(!rst_n || clear || (bm_req_valid && bm_req_ready)),
    .test_enable(test_mode),
    .gated_clk(bm_clk));

  mee_clock_gate u_meta_gate (
    .clk(clk),
    .enable((state == BM_MEM_WAIT) && !mem_valid && mem_rsp_match),
    .test_enable(test_mode),
    .gated_clk(meta_clk));

  always_ff @(posedge bm_clk) begin
    if (!rst_n || clear) begin
      bm_slice <= '0;
      bm_write <= 1'b0;
      bm_page <= '0;
      bm_word <= '0;
    end else begin
      bm_slice <= bm_req_slice;
      bm_write <= bm_req_write;
      bm_page <= bm_req_page;
      bm_word <= bm_req_word;
    end
  end

  always_ff @(posedge meta_clk) begin
    meta <= tree_mem_rsp_meta;
  end

  // DRAM REQUESTS
  assign tree_mem_req_valid = (mem_valid && (mem_write || read_open)) || fill_mem_valid;
  assign tree_mem_req_write = mem_valid ? mem_write : fill_mem_write;
  assign tree_mem_req_addr = mem_valid ? mem_addr : fill_mem_addr;
  assign tree_mem_req_tag = mem_valid ? mem_tag : fill_mem_tag;
  assign tree_mem_req_data = fill_mem_valid ? fill_mem_data : line;
  assign tree_mem_req_meta = mac_rsp;

  walk_and_fill_apart : assert property (@(posedge clk) disable iff (!rst_n) !(mem_valid && fill_mem_valid));

  assign mem_rsp_match = tree_mem_rsp_valid && (tree_mem_rsp_tag == mem_tag);

  // BITMAP REQUESTS
  assign bm_req_ready = enable && !bm_pending;

  // WALK WRITE-BACKS
  assign row_fresh = row_ready && !discard;

  assign parent_room = !cur_dirty || (cur_level >= BITMAP_LEAF) || push_room;
  assign walk_push = (state == EV_PAR_CHK)
                  && (row_fresh || parent_held)
                  && parent_room
                  && cur_dirty
                  && (cur_level < BITMAP_LEAF);

  walk_mac_alone : assert property (@(posedge clk) disable iff (!rst_n) mac_valid |-> fill_idle);

  // NODE RELATIONS
  assign node_parent_level = node_level + 4'd1;
  assign node_parent_idx = node_idx >> 3;
  assign cur_parent_level = cur_level + 4'd1;
  assign cur_parent_idx = cur_idx >> 3;
  assign child_level = cur_level - 4'd1;
  assign child_idx = {cur_idx[20:0], child};

  // ROW UPDATES
  // The walk and the fill engine never run together, and each drives the row update while it runs.
  assign walk_active = (state != IDLE) || access_valid;
  assign use_slot = walk_active ? row_slot : (8'b1 << fill_row_slot);
  assign use_change = walk_active ? row_change : CHANGE_EVICT;
  assign use_dirty = walk_active ? cur_dirty : fill_row_dirty;

  always_comb begin
    row_slot_counter = '0;
    for (int j = 0; j < 8; j++) begin
      row_slot_counter = row_slot_counter | ({56{use_slot[j]}} & row_q[56*j +: 56]);
    end
  end

  assign row_slot_next = row_slot_counter + 56'd1;

  // The incremented counter is taken from the counter register, which the read-modify-write loads
  // with it, so the increment stays off the write data's path.
  always_comb begin
    row_updated = row_q;
    case (use_change)
      CHANGE_EVICT: begin
        for (int j = 0; j < 8; j++) begin
          if (use_slot[j] && use_dirty) begin
            row_updated[56*j +: 56] = counter;
          end
        end
        row_updated[ROW_CHILDREN +: 4] = row_q[ROW_CHILDREN +: 4] - 4'd1;
        row_updated[ROW_DIRTY] = row_q[ROW_DIRTY] || use_dirty;
      end
      CHANGE_INSTALL: begin
        row_updated[ROW_CHILDREN +: 4] = row_q[ROW_CHILDREN +: 4] + 4'd1;
      end
      default: begin
        for (int j = 0; j < 8; j++) begin
          if (use_slot[j]) begin
            row_updated[56*j +: 56] = counter;
          end
        end
        row_updated[ROW_DIRTY] = 1'b1;
      end
    endcase
  end

  // WRITE DATA
  // A write is formed from row_q, counter and line while it waits for its bank. None of them
  // changes before the grant, because neither the walk nor the fill engine issues a read meanwhile,
  // and a fetch lands in line only while no install from it is pending.
  always_comb begin
    sequencer_data = '0;
    case (write_kind)
      WRITE_ROW: sequencer_data[471:0] = row_updated;
      WRITE_NODE: begin
        sequencer_data[447:0] = write_spare ? fill_spare_line[447:0] : line[447:0];
        sequencer_data[ROW_TAG +: 17] = write_tag;
        sequencer_data[ROW_VALID] = 1'b1;
        sequencer_data[ROW_ATTACHED] = 1'b1;
      end
      WRITE_NEW: begin
        sequencer_data[ROW_TAG +: 17] = write_tag;
        sequencer_data[ROW_VALID] = 1'b1;
        sequencer_data[ROW_ATTACHED] = 1'b1;
      end
      WRITE_DETACH: begin
        sequencer_data[447:0] = line[447:0];
        sequencer_data[ROW_TAG +: 17] = line[ROW_TAG +: 17];
        sequencer_data[ROW_VALID] = 1'b1;
      end
      WRITE_TOP: sequencer_data[471:384] = fill_main_top;
      default: sequencer_data = '0;
    endcase
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      op <= OP_VER;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_set <= '0;
      access_both <= 1'b0;
      access_tag <= '0;
      access_source <= WRITE_ZERO;
      mem_valid <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      // Tags run on across a wipe, so a late response of an old read is less likely to match.
      if (!rst_n) begin
        mem_tag <= '0;
      end
      mac_valid <= 1'b0;
      mac_line_valid <= 1'b0;
      mac_bitmap <= 1'b0;
      mac_addr <= '0;
      bm_pending <= 1'b0;
      bm_rsp_valid <= 1'b0;
      bm_rsp_slice <= '0;
      bm_rsp_word <= '0;
      bm_rsp_error <= 1'b0;
      walk_miss_done <= 1'b0;
      walk_miss_error <= 1'b0;
      walk_err <= 1'b0;
      counter <= '0;
      parent_counter <= '0;
      target_level <= '0;
      target_index <= '0;
      node_level <= '0;
      node_idx <= '0;
      top_level <= '0;
      top_idx <= '0;
      cur_level <= '0;
      cur_idx <= '0;
      child <= '0;
      row_slot <= '0;
      row_change <= CHANGE_COUNT;
      forced <= 1'b0;
      resume <= 1'b0;
      siblings_left <= 1'b0;
      parent_held <= 1'b0;
      parent_asked <= 1'b0;
      discard <= 1'b0;
      cur_dirty <= 1'b0;
    end else begin
      walk_miss_done <= 1'b0;
      walk_miss_error <= 1'b0;
      walk_err <= 1'b0;

      if (access_grant) begin
        access_valid <= 1'b0;
      end
      if (tree_mem_req_valid && tree_mem_req_ready) begin
        mem_valid <= 1'b0;
      end
      if (mac_valid && mac_ready) begin
        mac_valid <= 1'b0;
      end
      if (bm_rsp_valid && bm_rsp_ready) begin
        bm_rsp_valid <= 1'b0;
      end

      if (fill_line_load) begin
        line <= tree_mem_rsp_data;
      end
      if (row_ready && discard) begin
        discard <= 1'b0;
      end
      if (!walk_active && fill_row_count_load) begin
        counter <= row_slot_next;
      end

      if (bm_req_valid && bm_req_ready) begin
        bm_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (enable && miss_valid && walk_pending && fill_idle && !miss_done && !miss_error) begin
            op <= OP_VER;
            target_level <= DATA_LEAF;
            target_index <= miss_addr[26:3];
            node_level <= DATA_LEAF + 4'd1;
            node_idx <= {3'b0, miss_addr[26:6]};
            state <= PROBE_RD;
          end else if (enable && bm_pending && !walk_pending && fill_idle) begin
            op <= bm_write ? OP_BM_WRITE : OP_BM_FILL;
            target_level <= BITMAP_LEAF;
            target_index <= {9'b0, bm_page[20:6]};
            node_level <= BITMAP_LEAF;
            node_idx <= {9'b0, bm_page[20:6]};
            state <= PROBE_RD;
          end
        end

        // WALK UP
        // Find the lowest cached node on the path; by inclusion every node above it is cached.
        // A version miss starts at the leaf's parent, since the pipeline found the leaf missing.
        PROBE_RD: begin
          if (!access_valid) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(node_level, node_idx, 1'b0);
            access_both <= 1'b0;
            row_slot <= 8'b1 << 3'(path_index(node_level - 4'd1, target_index));
            state <= PROBE_CHK;
          end
        end

        PROBE_CHK: begin
          if (row_ready) begin
            if (row_q[ROW_VALID] && (row_q[ROW_TAG +: 17] == node_tag(node_level, node_idx))) begin
              if (node_level == target_level) begin
                state <= TARGET_DONE;
              end else begin
                parent_counter <= row_slot_counter;
                node_level <= node_level - 4'd1;
                node_idx <= path_index(node_level - 4'd1, target_index);
                state <= INS_OCC_RD;
              end
            end else if (node_is_top(node_level)) begin
              parent_counter <= '0;
              state <= INS_OCC_RD;
            end else begin
              node_level <= node_parent_level;
              node_idx <= node_parent_idx;
              state <= PROBE_RD;
            end
          end
        end

        // INSTALL, TOP DOWN
        INS_OCC_RD: begin
          if (!access_valid) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(node_level, node_idx, 1'b0);
            access_both <= (node_level == DATA_LEAF);
            access_tag <= node_tag(node_level, node_idx);
            state <= INS_OCC_CHK;
          end
        end

        INS_OCC_CHK: begin
          if (row_ready) begin
            if (row_q[ROW_VALID]) begin
              top_level <= node_level;
              top_idx <= node_index(node_level, node_set(node_level, node_idx, 1'b0), row_q[ROW_TAG +: 17]);
              cur_level <= node_level;
              cur_idx <= node_index(node_level, node_set(node_level, node_idx, 1'b0), row_q[ROW_TAG +: 17]);
              forced <= 1'b0;
              // A detached leaf is clean and counted in no parent, so it is only cleared.
              if ((node_level == DATA_LEAF) && !row_q[ROW_ATTACHED]) begin
                state <= EV_INV;
              end else begin
                state <= EV_LOOK;
              end
            end else begin
              state <= INS_FETCH;
            end
          end
        end

        // EVICT A SUBTREE
        // The victim's cached descendants leave first, deepest first, each one under a cached parent.
        // A dirty data node joins the fill engine's write-back queue, which MACs and writes it while
        // the walk goes on.
        EV_LOOK: begin
          if (row_q[ROW_CHILDREN +: 4] != 4'd0) begin
            child <= '0;
            state <= EV_CHILD_RD;
          end else begin
            state <= EV_TAKE;
          end
        end

        EV_CHILD_RD: begin
          if (access_free) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(child_level, child_idx, 1'b0);
            access_both <= (child_level == DATA_LEAF);
            access_tag <= node_tag(child_level, child_idx);
            parent_asked <= 1'b0;
            state <= EV_CHILD_CHK;
          end
        end

        // The parent is read right behind every child, so that a cached child without children of
        // its own leaves at once. Otherwise the parent's read is cancelled while it waits for its
        // bank, or its row is dropped when it lands.
        EV_CHILD_CHK: begin
          if (!parent_asked && access_free) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(cur_level, cur_idx, 1'b0);
            access_both <= 1'b0;
            parent_asked <= 1'b1;
          end
          if (row_fresh) begin
            if (row_q[ROW_VALID]
                && (row_q[ROW_TAG +: 17] == node_tag(child_level, child_idx))
                && ((child_level != DATA_LEAF) || row_q[ROW_ATTACHED])) begin
              cur_level <= child_level;
              cur_idx <= child_idx;
              if (row_q[ROW_CHILDREN +: 4] != 4'd0) begin
                access_valid <= 1'b0;
                discard <= !access_valid || access_grant;
                child <= '0;
                state <= EV_CHILD_RD;
              end else begin
                line <= {40'b0, row_q};
                cur_dirty <= row_q[ROW_DIRTY];
                row_slot <= 8'b1 << child;
                row_change <= CHANGE_EVICT;
                state <= EV_PAR_CHK;
              end
            end else if (child == 3'd7) begin
              // A child count without a cached child is dropped rather than searched forever.
              access_valid <= 1'b0;
              discard <= !access_valid || access_grant;
              forced <= 1'b1;
              state <= EV_CUR_RD;
            end else begin
              access_valid <= 1'b1;
              access_write <= 1'b0;
              access_set <= node_set(child_level, {cur_idx[20:0], child + 3'd1}, 1'b0);
              access_both <= (child_level == DATA_LEAF);
              access_tag <= node_tag(child_level, {cur_idx[20:0], child + 3'd1});
              discard <= !access_valid || access_grant;
              parent_asked <= 1'b0;
              child <= child + 3'd1;
            end
          end
        end

        EV_CUR_RD: begin
          if (access_free) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(cur_level, cur_idx, 1'b0);
            access_both <= 1'b0;
            parent_asked <= 1'b0;
            state <= EV_CUR_CHK;
          end
        end

        // A node read again after its children is mostly the next to leave, so its parent is read
        // right behind it as well.
        EV_CUR_CHK: begin
          if (!parent_asked && access_free) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(cur_parent_level, cur_parent_idx, 1'b0);
            access_both <= 1'b0;
            parent_asked <= 1'b1;
          end
          if (row_fresh) begin
            resume <= 1'b0;
            if ((row_q[ROW_CHILDREN +: 4] != 4'd0) && !forced) begin
              access_valid <= 1'b0;
              discard <= !access_valid || access_grant;
              if (!resume) begin
                child <= '0;
              end
              state <= EV_CHILD_RD;
            end else begin
              line <= {40'b0, row_q};
              cur_dirty <= row_q[ROW_DIRTY];
              forced <= 1'b0;
              row_slot <= 8'b1 << cur_idx[2:0];
              row_change <= CHANGE_EVICT;
              state <= EV_PAR_CHK;
            end
          end
        end

        EV_TAKE: begin
          if (access_free) begin
            line <= {40'b0, row_q};
            cur_dirty <= row_q[ROW_DIRTY];
            forced <= 1'b0;
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(cur_parent_level, cur_parent_idx, 1'b0);
            access_both <= 1'b0;
            row_slot <= 8'b1 << cur_idx[2:0];
            row_change <= CHANGE_EVICT;
            state <= EV_PAR_CHK;
          end
        end

        // A dirty node waits with its parent's row while the write-back queue is full. The bitmap
        // tree's nodes have no place in the queue, so the walk MACs and writes them itself.
        EV_PAR_CHK: begin
          top_never_evicted : assert (!node_is_top(cur_level));
          if ((row_fresh || parent_held) && !parent_room) begin
            parent_held <= 1'b1;
          end else if (row_fresh || parent_held) begin
            parent_held <= 1'b0;
            counter <= row_slot_next;
            siblings_left <= (row_q[ROW_CHILDREN +: 4] != 4'd1);
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_source <= WRITE_ROW;
            state <= (cur_dirty && (cur_level >= BITMAP_LEAF)) ? EV_MAC : EV_INV;
          end
        end

        EV_MAC: begin
          mac_valid <= 1'b1;
          mac_line_valid <= 1'b1;
          mac_bitmap <= 1'b0;
          mac_addr <= node_dram_addr(cur_level, cur_idx);
          state <= EV_MAC_WAIT;
        end

        EV_MAC_WAIT: begin
          if (mac_rsp_valid) begin
            line[511:448] <= mac_rsp;
            mem_valid <= 1'b1;
            mem_write <= 1'b1;
            mem_addr <= mac_addr;
            state <= EV_MEM_WAIT;
          end
        end

        EV_MEM_WAIT: begin
          if (!mem_valid) begin
            state <= EV_INV;
          end
        end

        // The search goes on at the evicted node's parent, after the evicted child. The parent's row
        // is read again only once it has no cached child left or the search has passed child 7.
        EV_INV: begin
          if (access_free) begin
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_set <= node_set(cur_level, cur_idx, leaf_way);
            access_both <= 1'b0;
            if ((cur_level == top_level) && (cur_idx == top_idx)) begin
              access_source <= WRITE_ZERO;
              state <= INS_FETCH;
            end else begin
              // A leaf that leaves with its parent stays cached, clean and detached.
              access_source <= (cur_level == DATA_LEAF) ? WRITE_DETACH : WRITE_ZERO;
              cur_level <= cur_parent_level;
              cur_idx <= cur_parent_idx;
              child <= cur_idx[2:0] + 3'd1;
              if (siblings_left && (cur_idx[2:0] != 3'd7)) begin
                state <= EV_CHILD_RD;
              end else begin
                resume <= (cur_idx[2:0] != 3'd7);
                state <= EV_CUR_RD;
              end
            end
          end
        end

        // FETCH AND VERIFY
        // The parent counter was read on the way down, and an eviction never changes that slot.
        // A node under a zero counter was never written back and starts as zeros. A fetch waits
        // until the write-backs of the evictions have gone, because they hold the MAC and the DRAM
        // port.
        INS_FETCH: begin
          mac_addr <= node_dram_addr(node_level, node_idx);
          counter <= parent_counter;
          if (parent_counter == 56'd0) begin
            line <= '0;
            state <= INS_WR;
          end else if (fill_idle) begin
            mac_valid <= 1'b1;
            mac_line_valid <= 1'b0;
            mac_bitmap <= 1'b0;
            mem_valid <= 1'b1;
            mem_write <= 1'b0;
            mem_addr <= node_dram_addr(node_level, node_idx);
            mem_tag <= {2'b10, mem_tag[3:0] + 4'd1};
            state <= INS_MEM_WAIT;
          end
        end

        // The pad was started with the read, so only the hash is left once the line is in. A read
        // whose response the partner dropped goes again under a new tag once reads are open.
        INS_MEM_WAIT: begin
          if (!mem_valid && mem_rsp_match) begin
            line <= tree_mem_rsp_data;
            mac_line_valid <= 1'b1;
            state <= INS_MAC_WAIT;
          end else if (!mem_valid && !read_open) begin
            mem_valid <= 1'b1;
            mem_tag <= {2'b10, mem_tag[3:0] + 4'd1};
          end
        end

        INS_MAC_WAIT: begin
          if (mac_rsp_valid) begin
            state <= (mac_rsp == line[511:448]) ? INS_WR : FAIL;
          end
        end

        INS_WR: begin
          if (!access_valid) begin
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_set <= node_set(node_level, node_idx, leaf_way);
            access_both <= 1'b0;
            access_source <= WRITE_NODE;
            state <= node_is_top(node_level) ? INS_NEXT : INS_PAR2_RD;
          end
        end

        INS_PAR2_RD: begin
          if (!access_valid) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(node_parent_level, node_parent_idx, 1'b0);
            access_both <= 1'b0;
            row_change <= CHANGE_INSTALL;
            state <= INS_PAR2_CHK;
          end
        end

        INS_PAR2_CHK: begin
          if (row_ready) begin
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_source <= WRITE_ROW;
            state <= INS_NEXT;
          end
        end

        // The node's tag in a pending install write comes from node_level and node_idx.
        INS_NEXT: begin
          if (!access_valid) begin
            if (node_level == target_level) begin
              state <= TARGET_DONE;
            end else begin
              parent_counter <= row_counter(line, 3'(path_index(node_level - 4'd1, target_index)));
              node_level <= node_level - 4'd1;
              node_idx <= path_index(node_level - 4'd1, target_index);
              state <= INS_OCC_RD;
            end
          end
        end

        TARGET_DONE: begin
          if (op == OP_VER) begin
            walk_miss_done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= BM_RD;
          end
        end

        // BITMAP LINE
        BM_RD: begin
          if (!access_valid) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(target_level, target_index, 1'b0);
            access_both <= 1'b0;
            row_slot <= 8'b1 << bm_page[5:3];
            state <= BM_CHK;
          end
        end

        BM_CHK: begin
          if (row_ready) begin
            counter <= row_slot_counter;
            state <= BM_FETCH;
          end
        end

        // A bitmap line under a zero counter reads as all ones: every line of its pages is known zero.
        BM_FETCH: begin
          mac_addr <= mee_pkg::bitmap_line_addr(bm_page);
          if (counter == 56'd0) begin
            line <= '1;
            state <= BM_USE;
          end else begin
            mac_valid <= 1'b1;
            mac_line_valid <= 1'b0;
            mac_bitmap <= 1'b1;
            mem_valid <= 1'b1;
            mem_write <= 1'b0;
            mem_addr <= mee_pkg::bitmap_line_addr(bm_page);
            mem_tag <= {2'b10, mem_tag[3:0] + 4'd1};
            state <= BM_MEM_WAIT;
          end
        end

        BM_MEM_WAIT: begin
          if (!mem_valid && mem_rsp_match) begin
            line <= tree_mem_rsp_data;
            mac_line_valid <= 1'b1;
            state <= BM_MAC_WAIT;
          end else if (!mem_valid && !read_open) begin
            mem_valid <= 1'b1;
            mem_tag <= {2'b10, mem_tag[3:0] + 4'd1};
          end
        end

        BM_MAC_WAIT: begin
          if (mac_rsp_valid) begin
            state <= (mac_rsp == meta) ? BM_USE : FAIL;
          end
        end

        BM_USE: begin
          if (op == OP_BM_FILL) begin
            bm_rsp_valid <= 1'b1;
            bm_rsp_slice <= bm_slice;
            bm_rsp_word <= line[64*bm_page[2:0] +: 64];
            bm_rsp_error <= 1'b0;
            state <= BM_RSP_WAIT;
          end else begin
            // The word is written by a decoded select, not by a variable part-select on the left,
            // which some netlist writers print as an out-of-range slice.
            for (int word = 0; word < 8; word++) begin
              if (bm_page[2:0] == 3'(word)) begin
                line[64*word +: 64] <= bm_word;
              end
            end
            state <= BM_NODE_RD;
          end
        end

        BM_NODE_RD: begin
          if (!access_valid) begin
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_set <= node_set(target_level, target_index, 1'b0);
            access_both <= 1'b0;
            row_slot <= 8'b1 << bm_page[5:3];
            row_change <= CHANGE_COUNT;
            state <= BM_NODE_CHK;
          end
        end

        BM_NODE_CHK: begin
          if (row_ready) begin
            counter <= row_slot_next;
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_source <= WRITE_ROW;
            state <= BM_MAC2;
          end
        end

        BM_MAC2: begin
          mac_valid <= 1'b1;
          mac_line_valid <= 1'b1;
          mac_bitmap <= 1'b1;
          state <= BM_MAC2_WAIT;
        end

        BM_MAC2_WAIT: begin
          if (mac_rsp_valid) begin
            mem_valid <= 1'b1;
            mem_write <= 1'b1;
            mem_addr <= mac_addr;
            state <= BM_MEM_WR_WAIT;
          end
        end

        BM_MEM_WR_WAIT: begin
          if (!mem_valid) begin
            bm_pending <= 1'b0;
            state <= IDLE;
          end
        end

        BM_RSP_WAIT: begin
          if (!bm_rsp_valid) begin
            bm_pending <= 1'b0;
            state <= IDLE;
          end
        end

        // VERIFICATION FAILURE
        // Nothing of the failed chain is installed; the request is answered with an error.
        FAIL: begin
          walk_err <= 1'b1;
          if (op == OP_VER) begin
            walk_miss_error <= 1'b1;
            state <= IDLE;
          end else if (op == OP_BM_FILL) begin
            bm_rsp_valid <= 1'b1;
            bm_rsp_slice <= bm_slice;
            bm_rsp_word <= '0;
            bm_rsp_error <= 1'b1;
            state <= BM_RSP_WAIT;
          end else begin
            bm_pending <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
