// Fill engine for leaves and their parents, with many fetches in flight ahead of an ascending run.
module mee_tree_fill #(
  parameter int SLOTS = 12,                  // fetches in flight, one DRAM tag each
  parameter int BUFFERS = 2,                 // fetched lines waiting for their hash or install
  parameter int LEAF_AHEAD = 24,             // leaves kept installed ahead of the run
  parameter int PAGE_AHEAD = 4,              // leaf parents kept installed ahead of the run
  parameter int WRITE_BACKS = 2              // evicted nodes waiting for their MAC and DRAM write
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_mode,
  input  logic              enable,
  input  logic              hold,              // take no new node, the walk or a bitmap operation waits
  output logic              idle,
  output logic              err_node_mac,

  // version stream and misses
  input  logic              seen_valid,
  input  logic [23:0]       seen_leaf,
  input  logic              miss_valid,
  input  logic [23:0]       miss_leaf,
  output logic              miss_done,
  output logic              miss_error,
  output logic              walk_request,      // the missing leaf has no cached parent

  // row lock in the version pipeline
  output logic              lock_valid,
  output logic              lock_bank,
  output logic [7:0]        lock_row,
  input  logic              lock_busy,

  // node cache
  output logic              main_valid,
  output logic              main_write,
  output logic [8:0]        main_set,
  output logic [511:0]      main_data,
  input  logic              main_grant,
  output logic              install_valid,
  output logic [8:0]        install_set,
  output logic [511:0]      install_data,
  input  logic              install_grant,
  input  logic [1:0][511:0] bank_rdata,
  output logic              parent_load,       // a parent row is read into the shared row register
  output logic              parent_bank,
  input  logic [511:0]      parent_row,        // the shared row register

  // DRAM
  output logic              mem_valid,
  input  logic              mem_ready,
  output logic              mem_write,
  output logic [27:0]       mem_addr,
  output logic [5:0]        mem_tag,
  output logic              mem_load,          // a write-back is taken, its line is mem_load_data
  output logic [511:0]      mem_load_data,
  input  logic              mem_rsp_valid,
  input  logic [5:0]        mem_rsp_tag,
  input  logic [511:0]      mem_rsp_data,

  // node MAC
  output logic              pad_valid,
  input  logic              pad_ready,
  output logic [27:0]       pad_addr,
  output logic [55:0]       pad_counter,
  output logic [5:0]        pad_tag,
  input  logic              pad_out_valid,
  input  logic [63:0]       pad_out,
  input  logic [5:0]        pad_out_tag,
  output logic              hash_valid,
  input  logic              hash_ready,
  output logic [5:0]        hash_tag,
  output logic [511:0]      hash_line,
  input  logic              hash_out_valid,
  input  logic [63:0]       hash_out,
  input  logic [5:0]        hash_out_tag
);

  // NODE ROW FORMAT
  localparam int ROW_TAG = 448;
  localparam int ROW_VALID = 464;
  localparam int ROW_DIRTY = 465;
  localparam int ROW_CHILDREN = 466;

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int BUFFER_W = $clog2(BUFFERS);
  localparam int WB_W = $clog2(WRITE_BACKS);

  // Tag kinds on the DRAM and MAC ports. The walk uses 2'b10 on DRAM and 2'b11 on the MAC.
  localparam logic [1:0] KIND_FETCH = 2'b01;
  localparam logic [1:0] KIND_LINE = 2'b00;
  localparam logic [1:0] KIND_WRITE_BACK = 2'b10;

  // SET PLACEMENT OF LEVELS 0 TO 4
  // Must match the walk's placement.
  function automatic logic [3:0] set_bits(input logic [2:0] level);
    case (level)
      3'd0: set_bits = 4'd8;
      3'd1: set_bits = 4'd6;
      3'd2: set_bits = 4'd5;
      default: set_bits = 4'd4;
    endcase
  endfunction

  function automatic logic [8:0] node_set(input logic [2:0] level, input logic [23:0] index);
    case (level)
      3'd0: node_set = {1'b0, index[7:0]};
      3'd1: node_set = 9'd256 | {3'b0, index[5:0]};
      3'd2: node_set = 9'd320 | {4'b0, index[4:0]};
      3'd3: node_set = 9'd384 | {5'b0, index[3:0]};
      default: node_set = 9'd400 | {5'b0, index[3:0]};
    endcase
  endfunction

  function automatic logic [15:0] node_tag(input logic [2:0] level, input logic [23:0] index);
    node_tag = 16'(index >> set_bits(level));
  endfunction

  function automatic logic [23:0] node_index(input logic [2:0] level, input logic [8:0] set, input logic [15:0] tag);
    case (level)
      3'd0: node_index = {tag, set[7:0]};
      3'd1: node_index = {2'b0, tag, set[5:0]};
      3'd2: node_index = {3'b0, tag, set[4:0]};
      default: node_index = {4'b0, tag, set[3:0]};
    endcase
  endfunction

  function automatic logic row_holds(input logic [511:0] row, input logic [2:0] level, input logic [23:0] index);
    row_holds = row[ROW_VALID] && (row[ROW_TAG +: 16] == node_tag(level, index));
  endfunction

  typedef enum logic [3:0] {
    I_IDLE,
    I_CHECK,
    I_READ_X,
    I_READ_P,
    I_VICTIM,
    I_PARENT,
    I_VPARENT,
    I_WRITE_X,
    I_ALLOC,
    I_FAIL_READ,
    I_FAIL_WAIT,
    I_FAIL_WRITE
  } issue_t;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_READ,                               // DRAM read to send
    SLOT_WAIT,                               // DRAM read sent
    SLOT_HAVE,                               // line in a buffer
    SLOT_FAILED                              // verification failed, parent count to take back
  } slot_t;

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_FULL,
    BUF_HASH,
    BUF_GOOD
  } buffer_t;

  localparam logic [1:0] DEST_X = 2'd0;
  localparam logic [1:0] DEST_P = 2'd1;
  localparam logic [1:0] DEST_V = 2'd2;

  localparam logic [2:0] SOURCE_PARENT = 3'd0;       // the parent with one more child
  localparam logic [2:0] SOURCE_RELEASE = 3'd1;      // the parent with one child less
  localparam logic [2:0] SOURCE_VICTIM_PARENT = 3'd2;
  localparam logic [2:0] SOURCE_NEW_NODE = 3'd3;
  localparam logic [2:0] SOURCE_ZERO = 3'd4;

  issue_t      state;

  // CANDIDATE
  logic [2:0]  cand_level;                   // 0 leaf, 1 leaf parent, up to 3
  logic        cand_raised;                  // a parent taken in place of the node below it
  logic        cand_evict;                   // a child of a victim, evicted and not replaced
  logic        cand_for_miss;                // taken one level up for the missing leaf below
  logic [23:0] raise_leaf;

  // FLUSH
  // A leaf parent that must leave while leaves under it are cached first evicts its eight
  // possible children one by one.
  logic        flush_valid;
  logic [2:0]  flush_level;                  // level of the parent that leaves
  logic [23:0] flush_index;
  logic [2:0]  flush_child;
  logic        flush_step;
  logic [23:0] cand_index;
  logic        cand_miss;
  logic        cand_page;                    // taken from the page frontier
  logic        cand_leaf;                    // taken from the leaf frontier
  logic [8:0]  cand_set;
  logic [2:0]  parent_level;
  logic [23:0] parent_index;
  logic [55:0] cand_counter;
  logic        victim;
  logic        victim_dirty;
  logic [23:0] victim_index;
  logic        done_on_grant;                // the miss is served once the main access is granted
  logic [23:0] done_leaf;

  // RUN FRONTIERS
  logic        run_active;
  logic [23:0] run_leaf;
  logic [23:0] leaf_next;
  logic [20:0] page_next;
  logic        leaf_wanted;
  logic        page_wanted;
  logic        advance_leaf;
  logic        advance_page;
  logic        miss_parked;                  // the miss waits for a fetch in flight
  logic        parked_on_write;              // or for a write-back of its own leaf
  logic        park;
  logic        park_on_write;
  logic        unpark;

  // MAIN ACCESS
  logic        main_q;
  logic        main_locked;                  // a read that must wait until the locked row is quiet
  logic [1:0]  main_dest;
  logic [2:0]  main_source;                  // write data: a held row, a new zero node or zeros
  logic [15:0] main_tag;
  logic        v_commit;
  logic        main_free;
  logic        read_pending;
  logic        read_bank;
  logic [1:0]  read_dest;
  logic        x_have;
  logic        p_have;
  logic        v_have;
  logic [21:0] x_meta;                       // row bits [469:448] of the candidate's set
  logic [511:0] v_row;
  logic [55:0] p_counter;
  logic [55:0] v_counter;
  logic [511:0] p_updated;
  logic [511:0] v_updated;
  logic [511:0] p_released;

  // SLOTS
  slot_t [SLOTS-1:0]        slot_state;
  logic [2:0]               slot_level [SLOTS];
  logic [23:0]              slot_index [SLOTS];
  logic [63:0]              slot_pad [SLOTS];
  logic [SLOTS-1:0]         slot_pad_ok;
  logic                     slot_free_any;
  logic [SLOT_W-1:0]        slot_free_index;
  logic                     slot_read_any;
  logic [SLOT_W-1:0]        slot_read_index;
  logic                     slot_failed_any;
  logic [SLOT_W-1:0]        slot_failed_index;
  logic [SLOT_W-1:0]        fail_slot;
  logic                     busy_any;
  logic                     same_node;
  logic                     same_set;
  logic                     parent_flight;
  logic                     write_back_pending;

  // BUFFERS
  buffer_t [BUFFERS-1:0]              buffer_state;
  logic [BUFFERS-1:0][SLOT_W-1:0]     buffer_owner;
  logic [511:0]                       buffer_line [BUFFERS];
  logic                               buffer_free_any;
  logic [BUFFER_W-1:0]                buffer_free_index;
  logic                               buffer_good_any;
  logic [BUFFER_W-1:0]                buffer_good_index;
  logic                               buffer_hash_any;
  logic [BUFFER_W-1:0]                buffer_hash_index;
  logic [SLOT_W-1:0]                  arrive_slot;
  logic                               arrive;
  logic [BUFFER_W-1:0]                hash_buffer;
  logic [BUFFER_W-1:0]                install_buffer;
  logic [SLOT_W-1:0]                  install_slot;
  logic                               install_q;
  logic [15:0]                        install_tag;
  logic                               verified;
  logic [63:0]                        buffer_expect [BUFFERS];  // pad and line MAC, taken when the hash starts
  logic [63:0]                        expect_next;
  logic [BUFFER_W-1:0]                result_buffer;
  logic                               result_valid;   // hash results are registered before use
  logic [63:0]                        result_hash;
  logic [5:0]                         result_tag;

  // WRITE-BACK QUEUE
  // Pads, hashes and DRAM writes all go in queue order, so a parent never reaches DRAM ahead of a
  // child evicted before it.
  logic [WRITE_BACKS-1:0]         wb_valid;
  logic [2:0]                     wb_level [WRITE_BACKS];
  logic [23:0]                    wb_index [WRITE_BACKS];
  logic [55:0]                    wb_counter [WRITE_BACKS];
  logic [447:0]                   wb_line [WRITE_BACKS];
  logic [63:0]                    wb_pad [WRITE_BACKS];
  logic [WRITE_BACKS-1:0]         wb_pad_sent;
  logic [WRITE_BACKS-1:0]         wb_pad_ok;
  logic [WRITE_BACKS-1:0]         wb_hash_sent;
  logic [63:0]                    wb_hash [WRITE_BACKS];
  logic [WRITE_BACKS-1:0]         wb_hash_ok;
  logic [WB_W-1:0]    wb_head;                 // next to send to DRAM
  logic [WB_W-1:0]    wb_tail;                 // next to fill
  logic [WB_W-1:0]    wb_pad_next;             // next to take a pad
  logic [WB_W-1:0]    wb_hash_next;            // next to take a hash
  logic               wb_head_sent;
  logic               wb_full;
  logic               wb_pad_pick;
  logic               wb_hash_pick;

  // PORT REGISTERS
  logic               mem_q;
  logic               mem_from_wb;
  logic               mem_free;
  logic               pad_q;
  logic               pad_free;
  logic               hash_q;
  logic               hash_from_wb;
  logic [WB_W-1:0]    hash_wb_index;
  logic               lock_q;
  logic               main_unlock;             // the access ends the lock when granted

  // ISSUE STEPS
  logic               alloc_now;
  logic               wb_push;
  logic               fail_free;
  logic               x_cached;
  logic               leaf_stop;               // the leaf frontier met a page without a cached parent
  logic               page_stop;               // the page frontier met a parent it can't take

  // FRONTIERS
  assign leaf_wanted = run_active && !leaf_stop && ({1'b0, leaf_next} <= ({1'b0, run_leaf} + 25'(LEAF_AHEAD)));
  assign page_wanted = run_active && !page_stop && ({1'b0, page_next} <= ({1'b0, run_leaf[23:3]} + 22'(PAGE_AHEAD)));

  // SLOT SEARCH
  always_comb begin
    slot_free_any = 1'b0;
    slot_free_index = '0;
    slot_read_any = 1'b0;
    slot_read_index = '0;
    slot_failed_any = 1'b0;
    slot_failed_index = '0;
    busy_any = 1'b0;
    same_node = 1'b0;
    same_set = 1'b0;
    parent_flight = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE) begin
        slot_free_any = 1'b1;
        slot_free_index = SLOT_W'(s);
      end else begin
        busy_any = 1'b1;
        if ((slot_level[s] == cand_level) && (node_set(slot_level[s], slot_index[s]) == cand_set)) begin
          same_set = 1'b1;
          if (slot_index[s] == cand_index) begin
            same_node = 1'b1;
          end
        end
        if ((slot_level[s] == cand_level + 3'd1) && (slot_index[s] == parent_index)) begin
          parent_flight = 1'b1;
        end
      end
      if (slot_state[s] == SLOT_READ) begin
        slot_read_any = 1'b1;
        slot_read_index = SLOT_W'(s);
      end
      if (slot_state[s] == SLOT_FAILED) begin
        slot_failed_any = 1'b1;
        slot_failed_index = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    write_back_pending = 1'b0;
    for (int e = 0; e < WRITE_BACKS; e++) begin
      if (wb_valid[e] && (wb_level[e] == cand_level) && (wb_index[e] == cand_index)) begin
        write_back_pending = 1'b1;
      end
    end
  end

  // BUFFER SEARCH
  always_comb begin
    buffer_free_any = 1'b0;
    buffer_free_index = '0;
    buffer_good_any = 1'b0;
    buffer_good_index = '0;
    buffer_hash_any = 1'b0;
    buffer_hash_index = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buffer_state[b] == BUF_FREE) begin
        buffer_free_any = 1'b1;
        buffer_free_index = BUFFER_W'(b);
      end
      if ((buffer_state[b] == BUF_GOOD) && !(install_q && (install_buffer == BUFFER_W'(b)))) begin
        buffer_good_any = 1'b1;
        buffer_good_index = BUFFER_W'(b);
      end
      if ((buffer_state[b] == BUF_FULL) && slot_pad_ok[buffer_owner[b]]) begin
        buffer_hash_any = 1'b1;
        buffer_hash_index = BUFFER_W'(b);
      end
    end
  end

  assign arrive_slot = mem_rsp_tag[SLOT_W-1:0];
  assign arrive = mem_rsp_valid
               && (mem_rsp_tag[5:4] == KIND_FETCH)
               && (slot_state[arrive_slot] == SLOT_WAIT);

  // A fetched line is good when its MAC matches the pad made under the parent counter read at issue.
  // That counter can't change before the install, because only an eviction of the node itself
  // increments it and the node is not cached while its fetch is in flight. The pad and the line's
  // MAC are combined when the hash starts, so the result is compared with one register.
  assign result_buffer = result_tag[BUFFER_W-1:0];
  assign verified = (result_hash == buffer_expect[result_buffer]);

  // WRITE-BACK SEARCH
  assign wb_full = wb_valid[wb_tail];
  assign wb_pad_pick = wb_valid[wb_pad_next] && !wb_pad_sent[wb_pad_next];
  assign wb_hash_pick = wb_valid[wb_hash_next] && !wb_hash_sent[wb_hash_next];

  // ROW UPDATES
  always_comb begin
    p_counter = parent_row[56*cand_index[2:0] +: 56];
    p_updated = parent_row;
    p_updated[ROW_CHILDREN +: 4] = parent_row[ROW_CHILDREN +: 4] + 4'd1;
    p_released = parent_row;
    p_released[ROW_CHILDREN +: 4] = parent_row[ROW_CHILDREN +: 4] - 4'd1;
  end

  // The victim's counter is taken from the held row, not from the macro's read data, which arrives
  // too late in the cycle for a select and an increment.
  always_comb begin
    v_counter = v_row[56*victim_index[2:0] +: 56] + 56'd1;
    v_updated = v_row;
    if (victim_dirty) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (victim_index[2:0] == 3'(slot)) begin
          v_updated[56*slot +: 56] = v_counter;
        end
      end
      v_updated[ROW_DIRTY] = 1'b1;
    end
    v_updated[ROW_CHILDREN +: 4] = v_row[ROW_CHILDREN +: 4] - 4'd1;
  end

  // ISSUE EVENTS
  // Conditions shared by the issue sequence and the slot, write-back and frontier updates.
  assign x_cached = x_meta[ROW_VALID - ROW_TAG] && (x_meta[15:0] == node_tag(cand_level, cand_index));
  assign alloc_now = (state == I_ALLOC) && pad_free && !wb_pad_pick;
  assign wb_push = (state == I_VPARENT) && victim && victim_dirty && v_have && main_free;
  assign fail_free = (state == I_FAIL_WRITE) && main_free;

  always_comb begin
    advance_leaf = 1'b0;
    advance_page = 1'b0;
    if (((state == I_CHECK) && same_node)
        || ((state == I_VICTIM) && x_have && x_cached)
        || ((state == I_WRITE_X) && main_free && (cand_counter == 56'd0))
        || alloc_now) begin
      advance_leaf = cand_leaf;
      advance_page = cand_page;
    end
  end

  assign flush_step = cand_evict
                   && (((state == I_VICTIM) && x_have && !x_cached)
                       || ((state == I_WRITE_X) && main_free));

  // PARKED MISS
  // A miss blocked by a node in flight is tried again after an event that may have unblocked it,
  // also when that event comes in the cycle that parks it.
  assign park = (state == I_CHECK) && cand_miss && (same_node || same_set || parent_flight || write_back_pending);
  assign park_on_write = park ? (write_back_pending && !same_node && !same_set && !parent_flight) : parked_on_write;
  assign unpark = (install_q && install_grant)
               || fail_free
               || (park_on_write && mem_q && mem_ready && mem_from_wb)
               || !miss_valid
               || miss_done
               || miss_error;

  // PORTS
  assign main_free = !main_q || main_grant;

  always_comb begin
    case (main_source)
      SOURCE_PARENT: main_data = p_updated;
      SOURCE_RELEASE: main_data = p_released;
      SOURCE_VICTIM_PARENT: main_data = v_row;
      SOURCE_NEW_NODE: main_data = {46'b0, 1'b0, 1'b1, main_tag, 448'b0};
      default: main_data = '0;
    endcase
  end

  // The victim's parent is updated in place and written from there.
  assign v_commit = (state == I_VPARENT) && victim && v_have && main_free;
  assign main_valid = main_q && !(main_locked && lock_busy);
  assign lock_valid = lock_q;

  assign install_valid = install_q;
  assign install_data = {46'b0, 1'b0, 1'b1, install_tag, buffer_line[install_buffer][447:0]};

  assign mem_valid = mem_q;
  assign mem_free = !mem_q || mem_ready;
  // The pad and the hash of a write-back run side by side and meet here.
  assign mem_load = mem_free && wb_valid[wb_head] && wb_pad_ok[wb_head] && wb_hash_ok[wb_head] && !wb_head_sent;
  assign mem_load_data = {wb_hash[wb_head] ^ wb_pad[wb_head], wb_line[wb_head]};

  assign pad_valid = pad_q;
  assign pad_free = !pad_q || pad_ready;

  assign hash_valid = hash_q;
  assign hash_line = hash_from_wb ? {64'b0, wb_line[hash_wb_index]} : buffer_line[hash_buffer];

  assign idle = (state == I_IDLE)
             && !busy_any
             && (wb_valid == '0)
             && !main_q
             && !install_q
             && !mem_q
             && !pad_q
             && !hash_q;

  // ROW READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      read_dest <= DEST_X;
    end else begin
      read_pending <= main_grant && !main_write;
      read_bank <= main_set[0];
      read_dest <= main_dest;
    end
  end

  // HELD LINES AND ROWS
  // The wide registers load through clock gates, so their bits need no hold mux.
  logic x_load;
  logic v_load;
  logic x_clk;
  logic v_clk;

  assign x_load = read_pending && (read_dest == DEST_X);
  assign v_load = (read_pending && (read_dest == DEST_V)) || v_commit;

  // The candidate's parent lands in the sequencer's row register, which the walk leaves alone while
  // the fill engine runs, and is written from there with its child count changed.
  assign parent_load = read_pending && (read_dest == DEST_P);
  assign parent_bank = read_bank;

  mee_clock_gate u_x_gate (.clk(clk), .enable(x_load), .test_enable(test_mode), .gated_clk(x_clk));
  mee_clock_gate u_v_gate (.clk(clk), .enable(v_load), .test_enable(test_mode), .gated_clk(v_clk));

  always_ff @(posedge x_clk) begin
    x_meta <= bank_rdata[read_bank][469:448];
  end

  always_ff @(posedge v_clk) begin
    if (read_pending && (read_dest == DEST_V)) begin
      v_row <= bank_rdata[read_bank];
    end else begin
      v_row <= v_updated;
    end
  end

  for (genvar e = 0; e < WRITE_BACKS; e++) begin : g_wb_line
    logic gated_clk;
    logic [447:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(x_load && (wb_tail == WB_W'(e))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      value <= bank_rdata[read_bank][447:0];
    end

    assign wb_line[e] = value;
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer_line
    logic gated_clk;
    logic [511:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(arrive && buffer_free_any && (buffer_free_index == BUFFER_W'(b))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      value <= mem_rsp_data;
    end

    assign buffer_line[b] = value;
  end

  // Pads are cleared by a reset or wipe, so the gate opens for those too.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_pad
    logic gated_clk;
    logic [63:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || clear || (pad_out_valid && (pad_out_tag[5:4] == KIND_LINE)
                                  && (pad_out_tag[SLOT_W-1:0] == SLOT_W'(slot)))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= pad_out;
      end
    end

    assign slot_pad[slot] = value;
  end

  // SLOT AND WRITE-BACK DESCRIPTORS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_node
    logic gated_clk;
    logic [2:0] level;
    logic [23:0] index;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_now && (slot_free_index == SLOT_W'(slot))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      level <= cand_level;
      index <= cand_index;
    end

    assign slot_level[slot] = level;
    assign slot_index[slot] = index;
  end

  // Pads, hashes and expected MACs are cleared by a reset or wipe, so their gates open for those too.
  for (genvar e = 0; e < WRITE_BACKS; e++) begin : g_wb_entry
    logic node_clk;
    logic pad_clk;
    logic hash_clk;
    logic pad_take;
    logic hash_take;
    logic [2:0] level;
    logic [23:0] index;
    logic [55:0] counter;
    logic [63:0] pad;
    logic [63:0] hash;

    assign pad_take = pad_out_valid && (pad_out_tag[5:4] == KIND_WRITE_BACK) && (pad_out_tag[WB_W-1:0] == WB_W'(e));
    assign hash_take = result_valid && (result_tag[5:4] == KIND_WRITE_BACK) && (result_tag[WB_W-1:0] == WB_W'(e));

    mee_clock_gate u_node_gate (
      .clk(clk),
      .enable(wb_push && (wb_tail == WB_W'(e))),
      .test_enable(test_mode),
      .gated_clk(node_clk));

    mee_clock_gate u_pad_gate (
      .clk(clk),
      .enable(!rst_n || clear || pad_take),
      .test_enable(test_mode),
      .gated_clk(pad_clk));

    mee_clock_gate u_hash_gate (
      .clk(clk),
      .enable(!rst_n || clear || hash_take),
      .test_enable(test_mode),
      .gated_clk(hash_clk));

    always_ff @(posedge node_clk) begin
      level <= cand_level;
      index <= victim_index;
      counter <= v_counter;
    end

    always_ff @(posedge pad_clk) begin
      if (!rst_n || clear) begin
        pad <= '0;
      end else begin
        pad <= pad_out;
      end
    end

    always_ff @(posedge hash_clk) begin
      if (!rst_n || clear) begin
        hash <= '0;
      end else begin
        hash <= result_hash;
      end
    end

    assign wb_level[e] = level;
    assign wb_index[e] = index;
    assign wb_counter[e] = counter;
    assign wb_pad[e] = pad;
    assign wb_hash[e] = hash;
  end

  // One hash starts at a time, so a single pad select serves every buffer.
  assign expect_next = slot_pad[buffer_owner[buffer_hash_index]] ^ buffer_line[buffer_hash_index][511:448];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer_expect
    logic gated_clk;
    logic [63:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || clear || (!hash_q && hash_ready && !wb_hash_pick && buffer_hash_any
                                  && (buffer_hash_index == BUFFER_W'(b)))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= expect_next;
      end
    end

    assign buffer_expect[b] = value;
  end

  // ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= I_IDLE;
      cand_level <= '0;
      cand_index <= '0;
      cand_miss <= 1'b0;
      cand_page <= 1'b0;
      cand_leaf <= 1'b0;
      cand_raised <= 1'b0;
      cand_evict <= 1'b0;
      cand_for_miss <= 1'b0;
      raise_leaf <= '0;
      flush_valid <= 1'b0;
      flush_level <= '0;
      flush_index <= '0;
      flush_child <= '0;
      cand_set <= '0;
      parent_level <= '0;
      parent_index <= '0;
      cand_counter <= '0;
      victim <= 1'b0;
      victim_dirty <= 1'b0;
      victim_index <= '0;
      done_on_grant <= 1'b0;
      done_leaf <= '0;
      run_active <= 1'b0;
      run_leaf <= '0;
      leaf_next <= '0;
      page_next <= '0;
      miss_parked <= 1'b0;
      parked_on_write <= 1'b0;
      main_q <= 1'b0;
      main_write <= 1'b0;
      main_locked <= 1'b0;
      main_unlock <= 1'b0;
      leaf_stop <= 1'b0;
      page_stop <= 1'b0;
      main_dest <= DEST_X;
      main_set <= '0;
      main_source <= SOURCE_ZERO;
      main_tag <= '0;
      lock_q <= 1'b0;
      lock_bank <= 1'b0;
      lock_row <= '0;
      x_have <= 1'b0;
      p_have <= 1'b0;
      v_have <= 1'b0;
      fail_slot <= '0;
      miss_done <= 1'b0;
      miss_error <= 1'b0;
      walk_request <= 1'b0;
      err_node_mac <= 1'b0;
    end else begin
      miss_done <= 1'b0;
      miss_error <= 1'b0;
      walk_request <= 1'b0;
      err_node_mac <= 1'b0;

      if (main_grant) begin
        main_q <= 1'b0;
        if (main_unlock) begin
          lock_q <= 1'b0;
        end
        if (done_on_grant) begin
          done_on_grant <= 1'b0;
          miss_done <= miss_valid && (miss_leaf == done_leaf);
        end
      end
      if (read_pending) begin
        x_have <= x_have || (read_dest == DEST_X);
        p_have <= p_have || (read_dest == DEST_P);
        v_have <= v_have || (read_dest == DEST_V);
      end

      // an install ends a wait for its node
      if (install_q && install_grant) begin
        if ((slot_level[install_slot] == 3'd0) && miss_valid && (miss_leaf == slot_index[install_slot])) begin
          miss_done <= 1'b1;
        end
      end

      case (state)
        // A failed fetch first, then a flush, the miss, the page frontier and the leaf frontier.
        I_IDLE: begin
          if (slot_failed_any) begin
            fail_slot <= slot_failed_index;
            cand_level <= slot_level[slot_failed_index] + 3'd1;
            cand_index <= slot_index[slot_failed_index] >> 3;
            state <= I_FAIL_READ;
          end else if (enable && !hold && slot_free_any && !wb_full) begin
            cand_miss <= 1'b0;
            cand_page <= 1'b0;
            cand_leaf <= 1'b0;
            cand_raised <= 1'b0;
            cand_evict <= 1'b0;
            cand_for_miss <= 1'b0;
            if (flush_valid) begin
              cand_level <= flush_level - 3'd1;
              cand_index <= {flush_index[20:0], flush_child};
              cand_set <= node_set(flush_level - 3'd1, {flush_index[20:0], flush_child});
              parent_index <= flush_index;
              cand_evict <= 1'b1;
              state <= I_CHECK;
            end else if (miss_valid && !miss_done && !miss_error && !miss_parked) begin
              cand_level <= 3'd0;
              cand_index <= miss_leaf;
              cand_set <= node_set(3'd0, miss_leaf);
              parent_index <= miss_leaf >> 3;
              cand_miss <= 1'b1;
              state <= I_CHECK;
            end else if (page_wanted) begin
              cand_level <= 3'd1;
              cand_index <= {3'b0, page_next};
              cand_set <= node_set(3'd1, {3'b0, page_next});
              parent_index <= {6'b0, page_next[20:3]};
              cand_page <= 1'b1;
              state <= I_CHECK;
            end else if (leaf_wanted) begin
              cand_level <= 3'd0;
              cand_index <= leaf_next;
              cand_set <= node_set(3'd0, leaf_next);
              parent_index <= leaf_next >> 3;
              cand_leaf <= 1'b1;
              state <= I_CHECK;
            end
          end
        end

        I_CHECK: begin
          parent_level <= cand_level + 3'd1;
          if (same_node || same_set || parent_flight || write_back_pending) begin
            state <= I_IDLE;
          end else if (main_free) begin
            main_q <= 1'b1;
            main_write <= 1'b0;
            main_set <= cand_set;
            main_dest <= DEST_X;
            main_locked <= (cand_level == 3'd0);
            main_unlock <= 1'b0;
            lock_q <= (cand_level == 3'd0);
            lock_bank <= cand_set[0];
            lock_row <= cand_set[8:1];
            x_have <= 1'b0;
            p_have <= 1'b0;
            v_have <= 1'b0;
            victim <= 1'b0;
            victim_dirty <= 1'b0;
            state <= I_READ_X;
          end
        end

        I_READ_X: begin
          if (main_grant) begin
            main_q <= 1'b1;
            main_write <= 1'b0;
            main_set <= node_set(parent_level, parent_index);
            main_dest <= DEST_P;
            main_locked <= 1'b0;
            main_unlock <= 1'b0;
            state <= I_READ_P;
          end
        end

        I_READ_P: begin
          if (main_grant) begin
            state <= I_VICTIM;
          end
        end

        // The row's victim leaves before anything is written, so nothing needs undoing.
        I_VICTIM: begin
          if (x_have) begin
            if (cand_evict) begin
              // the child itself is the victim, and nothing takes its place
              if (x_cached) begin
                victim <= 1'b1;
                victim_dirty <= x_meta[ROW_DIRTY - ROW_TAG];
                victim_index <= cand_index;
                main_q <= 1'b1;
                main_write <= 1'b0;
                main_set <= node_set(parent_level, parent_index);
                main_dest <= DEST_V;
                main_locked <= 1'b0;
                main_unlock <= 1'b0;
                state <= I_PARENT;
              end else begin
                lock_q <= 1'b0;
                state <= I_IDLE;
              end
            end else if (x_cached) begin
              lock_q <= 1'b0;
              if (cand_miss && miss_valid && (miss_leaf == cand_index)) begin
                miss_done <= 1'b1;
              end
              state <= I_IDLE;
            end else if (x_meta[ROW_VALID - ROW_TAG] && (x_meta[ROW_CHILDREN - ROW_TAG +: 4] != 4'd0)) begin
              // A leaf parent with cached leaves has them flushed first, and a higher node is left
              // to the walk.
              lock_q <= 1'b0;
              if ((cand_level == 3'd1) && !flush_valid) begin
                flush_valid <= 1'b1;
                flush_level <= 3'd1;
                flush_index <= node_index(cand_level, cand_set, x_meta[15:0]);
                flush_child <= '0;
              end else if (cand_for_miss) begin
                walk_request <= miss_valid && (miss_leaf == raise_leaf);
              end else begin
                page_stop <= 1'b1;
              end
              state <= I_IDLE;
            end else if (x_meta[ROW_VALID - ROW_TAG]) begin
              victim <= 1'b1;
              victim_dirty <= x_meta[ROW_DIRTY - ROW_TAG];
              victim_index <= node_index(cand_level, cand_set, x_meta[15:0]);
              main_q <= 1'b1;
              main_write <= 1'b0;
              main_set <= node_set(parent_level, node_index(cand_level, cand_set, x_meta[15:0]) >> 3);
              main_dest <= DEST_V;
              main_locked <= 1'b0;
              main_unlock <= 1'b0;
              state <= I_PARENT;
            end else begin
              state <= I_PARENT;
            end
          end
        end

        I_PARENT: begin
          if (p_have && main_free) begin
            if (cand_evict) begin
              state <= I_VPARENT;
            end else if (!row_holds(parent_row, parent_level, parent_index)) begin
              lock_q <= 1'b0;
              leaf_stop <= leaf_stop || cand_leaf;
              if ((cand_page || cand_raised || cand_miss) && (cand_level < 3'd3)) begin
                // The missing parent is taken first, then the page or the miss is tried again.
                cand_level <= cand_level + 3'd1;
                cand_index <= cand_index >> 3;
                cand_set <= node_set(cand_level + 3'd1, cand_index >> 3);
                parent_index <= cand_index >> 6;
                cand_page <= 1'b0;
                cand_miss <= 1'b0;
                cand_raised <= 1'b1;
                cand_for_miss <= cand_for_miss || cand_miss;
                if (cand_miss) begin
                  raise_leaf <= cand_index;
                end
                state <= I_CHECK;
              end else begin
                // Higher up, the miss is left to the walk.
                walk_request <= cand_for_miss && miss_valid && (miss_leaf == raise_leaf);
                page_stop <= page_stop || cand_page || (cand_raised && !cand_for_miss);
                state <= I_IDLE;
              end
            end else begin
              cand_counter <= p_counter;
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= node_set(parent_level, parent_index);
              main_source <= SOURCE_PARENT;
              main_unlock <= 1'b0;
              state <= I_VPARENT;
            end
          end
        end

        // The parent of a cached node is cached, so the victim's parent is on chip.
        I_VPARENT: begin
          if (!victim) begin
            if (main_free) begin
              state <= I_WRITE_X;
            end
          end else if (v_have && main_free) begin
            victim_parent_cached : assert (row_holds(v_row, parent_level, victim_index >> 3));
            main_q <= 1'b1;
            main_write <= 1'b1;
            main_set <= node_set(parent_level, victim_index >> 3);
            main_source <= SOURCE_VICTIM_PARENT;
            main_unlock <= 1'b0;
            state <= I_WRITE_X;
          end
        end

        // A node under a zero counter was never written back and starts as zeros.
        I_WRITE_X: begin
          if (main_free) begin
            if (cand_evict) begin
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= cand_set;
              main_source <= SOURCE_ZERO;
              main_unlock <= 1'b1;
              state <= I_IDLE;
            end else if (cand_counter == 56'd0) begin
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= cand_set;
              main_source <= SOURCE_NEW_NODE;
              main_tag <= node_tag(cand_level, cand_index);
              main_unlock <= 1'b1;
              done_on_grant <= cand_miss;
              done_leaf <= cand_index;
              state <= I_IDLE;
            end else begin
              if (victim) begin
                main_q <= 1'b1;
                main_write <= 1'b1;
                main_set <= cand_set;
                main_source <= SOURCE_ZERO;
                main_unlock <= 1'b1;
              end else begin
                lock_q <= 1'b0;
              end
              state <= I_ALLOC;
            end
          end
        end

        I_ALLOC: begin
          if (alloc_now) begin
            state <= I_IDLE;
          end
        end

        // FAILED FETCH
        // The parent's child count taken at issue is given back and the miss, if any, fails.
        I_FAIL_READ: begin
          if (main_free) begin
            main_q <= 1'b1;
            main_write <= 1'b0;
            main_set <= node_set(cand_level, cand_index);
            main_dest <= DEST_P;
            main_locked <= 1'b0;
            main_unlock <= 1'b0;
            p_have <= 1'b0;
            state <= I_FAIL_WAIT;
          end
        end

        I_FAIL_WAIT: begin
          if (p_have && main_free) begin
            if (row_holds(parent_row, cand_level, cand_index)) begin
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= node_set(cand_level, cand_index);
              main_source <= SOURCE_RELEASE;
              main_unlock <= 1'b0;
            end
            state <= I_FAIL_WRITE;
          end
        end

        I_FAIL_WRITE: begin
          if (fail_free) begin
            err_node_mac <= 1'b1;
            if ((slot_level[fail_slot] == 3'd0) && miss_valid && (miss_leaf == slot_index[fail_slot])) begin
              miss_error <= 1'b1;
            end
            state <= I_IDLE;
          end
        end

        default: begin
          state <= I_IDLE;
        end
      endcase

      if (flush_step) begin
        flush_child <= flush_child + 3'd1;
        if (flush_child == 3'd7) begin
          flush_valid <= 1'b0;
        end
      end

      if (park || unpark) begin
        miss_parked <= park && !unpark;
        parked_on_write <= park_on_write;
      end

      // frontiers
      // A node taken from a frontier moves it past that node. A run restarts the frontiers next to
      // its leaf, and a frontier that the run has overtaken moves up to it.
      if (seen_valid && (seen_leaf == run_leaf + 24'd1)) begin
        run_leaf <= seen_leaf;
        if (seen_leaf[2:0] == 3'd0) begin
          leaf_stop <= 1'b0;
          page_stop <= 1'b0;
        end
        if (!run_active) begin
          run_active <= 1'b1;
          leaf_stop <= 1'b0;
          page_stop <= 1'b0;
          leaf_next <= seen_leaf + 24'd1;
          page_next <= seen_leaf[23:3] + 21'd1;
        end else begin
          if (advance_leaf && (cand_index >= leaf_next) && (cand_index > seen_leaf)) begin
            leaf_next <= cand_index + 24'd1;
          end else if (leaf_next <= seen_leaf) begin
            leaf_next <= seen_leaf + 24'd1;
          end
          if (advance_page && (cand_index[20:0] >= page_next) && (cand_index[20:0] > seen_leaf[23:3])) begin
            page_next <= cand_index[20:0] + 21'd1;
          end else if (page_next <= seen_leaf[23:3]) begin
            page_next <= seen_leaf[23:3] + 21'd1;
          end
        end
      end else begin
        if (seen_valid && (seen_leaf != run_leaf)) begin
          run_leaf <= seen_leaf;
          run_active <= 1'b0;
        end
        if (advance_leaf && (cand_index >= leaf_next)) begin
          leaf_next <= cand_index + 24'd1;
        end
        if (advance_page && (cand_index[20:0] >= page_next)) begin
          page_next <= cand_index[20:0] + 21'd1;
        end
      end
    end
  end

  // SLOTS, BUFFERS AND WRITE-BACKS
  // The issue sequence above allocates slots and write-back entries, and all later steps are here.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_state <= '{default: SLOT_FREE};
      slot_pad_ok <= '0;
      buffer_state <= '{default: BUF_FREE};
      buffer_owner <= '0;
      wb_valid <= '0;
      wb_pad_sent <= '0;
      wb_pad_ok <= '0;
      wb_hash_sent <= '0;
      wb_hash_ok <= '0;
      wb_head <= '0;
      wb_tail <= '0;
      wb_pad_next <= '0;
      wb_hash_next <= '0;
      wb_head_sent <= 1'b0;
      mem_q <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      mem_tag <= '0;
      mem_from_wb <= 1'b0;
      pad_q <= 1'b0;
      pad_addr <= '0;
      pad_counter <= '0;
      pad_tag <= '0;
      hash_q <= 1'b0;
      hash_tag <= '0;
      hash_from_wb <= 1'b0;
      hash_wb_index <= '0;
      hash_buffer <= '0;
      result_valid <= 1'b0;
      result_hash <= '0;
      result_tag <= '0;
      install_q <= 1'b0;
      install_set <= '0;
      install_tag <= '0;
      install_buffer <= '0;
      install_slot <= '0;
    end else begin
      // DRAM requests: write-backs in order first, then fetches
      if (mem_q && mem_ready) begin
        mem_q <= 1'b0;
        if (mem_from_wb) begin
          wb_valid[wb_head] <= 1'b0;
          wb_head <= wb_head + WB_W'(1);
          wb_head_sent <= 1'b0;
        end
      end
      if (mem_free) begin
        if (mem_load) begin
          mem_q <= 1'b1;
          mem_write <= 1'b1;
          mem_addr <= mee_pkg::node_addr(wb_level[wb_head], wb_index[wb_head]);
          mem_from_wb <= 1'b1;
          wb_head_sent <= 1'b1;
        end else if (slot_read_any) begin
          mem_q <= 1'b1;
          mem_write <= 1'b0;
          mem_addr <= mee_pkg::node_addr(slot_level[slot_read_index], slot_index[slot_read_index]);
          mem_tag <= {KIND_FETCH, 4'(slot_read_index)};
          mem_from_wb <= 1'b0;
          slot_state[slot_read_index] <= SLOT_WAIT;
        end
      end

      // slots and write-back entries taken by the issue sequence
      if (alloc_now) begin
        slot_state[slot_free_index] <= SLOT_READ;
        slot_pad_ok[slot_free_index] <= 1'b0;
      end
      if (fail_free) begin
        slot_state[fail_slot] <= SLOT_FREE;
      end
      if (wb_push) begin
        wb_valid[wb_tail] <= 1'b1;
        wb_pad_sent[wb_tail] <= 1'b0;
        wb_pad_ok[wb_tail] <= 1'b0;
        wb_hash_sent[wb_tail] <= 1'b0;
        wb_hash_ok[wb_tail] <= 1'b0;
        wb_tail <= wb_tail + WB_W'(1);
      end

      // arrivals, dropped and read again when no buffer is free
      if (arrive) begin
        if (buffer_free_any) begin
          buffer_state[buffer_free_index] <= BUF_FULL;
          buffer_owner[buffer_free_index] <= arrive_slot;
          slot_state[arrive_slot] <= SLOT_HAVE;
        end else begin
          slot_state[arrive_slot] <= SLOT_READ;
        end
      end

      // pads, write-backs first because their entries hold the issue sequence when all are taken
      if (pad_q && pad_ready) begin
        pad_q <= 1'b0;
      end
      if (pad_free && wb_pad_pick) begin
        pad_q <= 1'b1;
        pad_addr <= mee_pkg::node_addr(wb_level[wb_pad_next], wb_index[wb_pad_next]);
        pad_counter <= wb_counter[wb_pad_next];
        pad_tag <= {KIND_WRITE_BACK, 4'(wb_pad_next)};
        wb_pad_sent[wb_pad_next] <= 1'b1;
        wb_pad_next <= wb_pad_next + WB_W'(1);
      end else if (alloc_now) begin
        pad_q <= 1'b1;
        pad_addr <= mee_pkg::node_addr(cand_level, cand_index);
        pad_counter <= cand_counter;
        pad_tag <= {KIND_LINE, 4'(slot_free_index)};
      end
      if (pad_out_valid && (pad_out_tag[5:4] == KIND_LINE)) begin
        slot_pad_ok[pad_out_tag[SLOT_W-1:0]] <= 1'b1;
      end
      if (pad_out_valid && (pad_out_tag[5:4] == KIND_WRITE_BACK)) begin
        wb_pad_ok[pad_out_tag[WB_W-1:0]] <= 1'b1;
      end

      // hashes: write-backs first, they hold the issue sequence when both entries are taken
      if (hash_q && hash_ready) begin
        hash_q <= 1'b0;
      end
      if (!hash_q && hash_ready) begin
        if (wb_hash_pick) begin
          hash_q <= 1'b1;
          hash_tag <= {KIND_WRITE_BACK, 4'(wb_hash_next)};
          hash_from_wb <= 1'b1;
          hash_wb_index <= wb_hash_next;
          wb_hash_sent[wb_hash_next] <= 1'b1;
          wb_hash_next <= wb_hash_next + WB_W'(1);
        end else if (buffer_hash_any) begin
          hash_q <= 1'b1;
          hash_tag <= {KIND_LINE, 2'b0, 2'(buffer_hash_index)};
          hash_from_wb <= 1'b0;
          hash_buffer <= buffer_hash_index;
          buffer_state[buffer_hash_index] <= BUF_HASH;
        end
      end
      result_valid <= hash_out_valid;
      result_hash <= hash_out;
      result_tag <= hash_out_tag;
      if (result_valid && (result_tag[5:4] == KIND_WRITE_BACK)) begin
        wb_hash_ok[result_tag[WB_W-1:0]] <= 1'b1;
      end
      if (result_valid && (result_tag[5:4] == KIND_LINE)) begin
        if (verified) begin
          buffer_state[result_buffer] <= BUF_GOOD;
        end else begin
          buffer_state[result_buffer] <= BUF_FREE;
          slot_state[buffer_owner[result_buffer]] <= SLOT_FAILED;
        end
      end

      // installs
      if (install_q && install_grant) begin
        install_q <= 1'b0;
        buffer_state[install_buffer] <= BUF_FREE;
        slot_state[install_slot] <= SLOT_FREE;
      end else if (!install_q && buffer_good_any) begin
        install_q <= 1'b1;
        install_buffer <= buffer_good_index;
        install_slot <= buffer_owner[buffer_good_index];
        install_set <= node_set(slot_level[buffer_owner[buffer_good_index]],
                                slot_index[buffer_owner[buffer_good_index]]);
        install_tag <= node_tag(slot_level[buffer_owner[buffer_good_index]],
                                slot_index[buffer_owner[buffer_good_index]]);
      end
    end
  end

endmodule
