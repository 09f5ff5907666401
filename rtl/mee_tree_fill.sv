// Fill engine for leaves and their parents, with many fetches in flight ahead of an ascending run.
module mee_tree_fill #(
  parameter int SLOTS = 16,                  // fetches in flight, one DRAM tag each
  parameter int LEAF_AHEAD = 24,             // leaves kept installed ahead of the run
  parameter int PAGE_AHEAD = 4,              // leaf parents kept installed ahead of the run
  parameter int LEAF_URGENT = 10,            // leaves ahead of the run that go before a flush and the page frontier
  parameter int LEAF_FIRST = 6,              // leaves ahead of the run that go before a held row's release too
  parameter int WRITE_BACKS = 2              // evicted nodes waiting for their MAC and DRAM write
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_mode,
  input  logic              enable,
  input  logic              hold,              // take no new node, the walk or a bitmap operation waits
  input  logic              read_open,         // a DRAM read may be sent, dram_rsp_ready stays high
  output logic              idle,
  output logic              quiet,             // idle but for reads held until read_open
  output logic              err_node_mac,

  // version stream and misses
  input  logic              seen_valid,        // a version request joins the steer's queue
  input  logic [23:0]       seen_leaf,
  input  logic [23:0]       pipe_leaf,         // the leaf of the last request the pipeline took
  input  logic              miss_valid,
  input  logic [23:0]       miss_leaf,
  output logic              miss_done,
  output logic              miss_error,
  output logic              walk_request,      // the missing leaf has no cached parent

  // row lock in the version pipeline
  output logic              lock_valid,
  output logic [6:0]        lock_set,          // a leaf set, both ways
  output logic [6:0]        busy_set,          // the leaf set to lock next, which lock_busy watches
  input  logic              lock_busy,

  // node cache
  output logic              main_valid,
  output logic              main_write,
  output logic              main_both,         // a read of both ways of a leaf set
  output logic [8:0]        main_set,          // a leaf's way in bit 0
  output logic [2:0]        main_kind,         // write data: the updated row, a new zero node or zeros
  output logic [16:0]       main_tag,          // also the leaf that a read of both ways looks for
  output logic [87:0]       main_top,          // row bits [471:384] of a write of the top macro alone
  input  logic              main_grant,
  output logic              install_valid,
  output logic [8:0]        install_set,
  output logic [16:0]       install_tag,
  output logic              install_spare,     // the node is the spare line, else the line register
  input  logic              install_grant,

  // shared row and line registers of the sequencer
  input  logic [471:0]      row_next,          // read data of the bank read a cycle ago
  input  logic              row_next_way,      // the way of row_next, of a read of both ways
  input  logic [471:0]      row,               // every row read of the fill engine lands here
  output logic [2:0]        row_slot,          // counter slot that the row update and select use
  output logic              row_dirty,         // the evicted child was dirty
  output logic              row_count_load,    // the counter register takes the slot plus one
  input  logic [55:0]       row_slot_counter,
  input  logic [55:0]       row_slot_next,     // the same plus one
  input  logic [511:0]      line,              // buffer 0 of the fetched lines, or the walk's evicted node
  output logic              line_load,         // a fetch lands in the line register
  output logic [511:0]      spare_line,        // buffer 1

  // write-backs of the walk's evictions
  input  logic              push_valid,        // the node in the line register joins the queue
  input  logic [2:0]        push_level,
  input  logic [23:0]       push_index,
  output logic              push_room,

  // DRAM
  output logic              mem_valid,
  input  logic              mem_ready,
  output logic              mem_write,
  output logic [27:0]       mem_addr,
  output logic [5:0]        mem_tag,
  output logic [511:0]      mem_data,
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
  output logic              hash_from_wb,      // hash a write-back line, else a fetched line
  output logic              hash_spare,        // the fetched line is the spare line
  output logic [447:0]      hash_wb_line,
  input  logic              hash_out_valid,
  input  logic [63:0]       hash_out,
  input  logic [5:0]        hash_out_tag
);

  // NODE ROW FORMAT
  localparam int ROW_TAG = 448;
  localparam int ROW_VALID = 465;
  localparam int ROW_DIRTY = 466;
  localparam int ROW_CHILDREN = 467;
  localparam int ROW_ATTACHED = 471;

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int WB_W = $clog2(WRITE_BACKS);

  // Tag kinds on the DRAM and MAC ports. The walk uses 2'b10 on DRAM and 2'b11 on the MAC.
  localparam logic [1:0] KIND_FETCH = 2'b01;
  localparam logic [1:0] KIND_LINE = 2'b00;
  localparam logic [1:0] KIND_WRITE_BACK = 2'b10;

  // SET PLACEMENT OF LEVELS 0 TO 4
  // Must match the walk's placement. A leaf's set is hashed and carries its way in bit 0.
  function automatic logic [6:0] leaf_fold(input logic [16:0] tag);
    leaf_fold = tag[6:0] ^ tag[13:7] ^ {4'b0, tag[16:14]};
  endfunction

  function automatic logic [6:0] leaf_set(input logic [23:0] index);
    leaf_set = index[6:0] ^ leaf_fold(index[23:7]);
  endfunction

  function automatic logic [8:0] node_set(input logic [2:0] level, input logic [23:0] index, input logic way);
    case (level)
      3'd0: node_set = {1'b0, leaf_set(index), way};
      3'd1: node_set = 9'd256 | {3'b0, index[5:0]};
      3'd2: node_set = 9'd320 | {4'b0, index[4:0]};
      3'd3: node_set = 9'd384 | {5'b0, index[3:0]};
      default: node_set = 9'd400 | {5'b0, index[3:0]};
    endcase
  endfunction

  function automatic logic [16:0] node_tag(input logic [2:0] level, input logic [23:0] index);
    case (level)
      3'd0: node_tag = index[23:7];
      3'd1: node_tag = 17'(index >> 6);
      3'd2: node_tag = 17'(index >> 5);
      default: node_tag = 17'(index >> 4);
    endcase
  endfunction

  function automatic logic [23:0] node_index(input logic [2:0] level, input logic [8:0] set, input logic [16:0] tag);
    case (level)
      3'd0: node_index = {tag, set[7:1] ^ leaf_fold(tag)};
      3'd1: node_index = {1'b0, tag, set[5:0]};
      3'd2: node_index = {2'b0, tag, set[4:0]};
      default: node_index = {3'b0, tag, set[3:0]};
    endcase
  endfunction

  // The leaf lies under the node, or is the node itself.
  function automatic logic leaf_under(input logic [2:0] level, input logic [23:0] index, input logic [23:0] leaf);
    case (level)
      3'd0: leaf_under = (leaf == index);
      3'd1: leaf_under = (leaf[23:3] == index[20:0]) && (index[23:21] == 3'd0);
      3'd2: leaf_under = (leaf[23:6] == index[17:0]) && (index[23:18] == 6'd0);
      default: leaf_under = (leaf[23:9] == index[14:0]) && (index[23:15] == 9'd0);
    endcase
  endfunction

  function automatic logic row_holds(input logic [471:0] value, input logic [2:0] level, input logic [23:0] index);
    row_holds = value[ROW_VALID] && (value[ROW_TAG +: 17] == node_tag(level, index));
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

  // Write kinds, as the sequencer decodes them.
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] WRITE_ROW = 3'd1;           // the victim's parent, with a child evicted
  localparam logic [2:0] WRITE_NEW = 3'd3;
  localparam logic [2:0] WRITE_TOP = 3'd4;           // the parent, with its child count changed

  issue_t      state;

  // CANDIDATE
  logic [2:0]  cand_level;                   // 0 leaf, 1 leaf parent, up to 3
  logic        cand_ready;                   // the candidate is cached, and attached if a leaf
  logic        cand_raised;                  // a parent taken in place of the node below it
  logic        cand_evict;                   // a child of a victim, evicted and not replaced
  logic        cand_for_miss;                // taken one level up for the missing leaf below
  logic [23:0] raise_leaf;
  logic        cand_early;                   // a leaf parent fetched before its row is emptied
  logic        cand_vacate;                  // the held parent's row is emptied
  logic        cand_taken;                   // the candidate's fetch has its slot
  logic [SLOT_W-1:0] taken_slot;
  logic        taken_busy;                   // the writes before the taken slot's install are not all out

  // HELD FETCH
  // A leaf parent whose row needs a flush is fetched at once, and the row's old parent leaves once
  // the flush is over. Its install waits for that, so one such fetch is held at a time.
  logic              held_valid;
  logic [SLOT_W-1:0] held_slot;
  logic [20:0]       held_index;
  logic              held_on_grant;          // the row is empty once the main access is granted
  logic              flush_busy;             // a flush or a held fetch was under way a cycle ago
  logic              flush_over;

  // ISSUE ORDER
  logic        issue_go;                     // a new node may be taken
  logic        flush_go;                     // a flush step or the held row's release may start
  logic        miss_ready;
  logic        leaf_urgent;
  logic        leaf_first;
  logic        held_line;                    // the held fetch's line is in, waiting for its row
  logic        flush_first;                  // a flush step or a row's release goes next
  logic        leaf_yield;                   // a blocked leaf lets the flush take a step
  logic        flush_chain;                  // the next flush step follows without an idle cycle

  // FLUSH
  // A leaf parent that must leave while leaves under it are attached first detaches its eight
  // possible children one by one, and stops once its count of attached children is used up.
  logic        flush_valid;
  logic [2:0]  flush_level;                  // level of the parent that leaves
  logic [23:0] flush_index;
  logic [2:0]  flush_child;
  logic        flush_step;
  logic [3:0]  flush_left;                   // attached children not yet detached
  logic [23:0] cand_index;
  logic        cand_miss;
  logic        cand_page;                    // taken from the page frontier
  logic        cand_leaf;                    // taken from the leaf frontier
  logic [8:0]  cand_set;                     // a leaf's way in bit 0 once the candidate's row is in
  logic [2:0]  parent_level;
  logic [23:0] parent_index;
  logic [55:0] cand_counter;
  logic        victim;
  logic        victim_dirty;
  logic        victim_detached;              // a detached leaf, which leaves without a parent access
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
  logic        main_free;
  logic        read_pending;
  logic [1:0]  read_dest;
  logic        p_take;                       // the parent's row is in the row register
  logic        x_have;
  logic        p_have;
  logic        v_have;
  logic [87:0] x_top;                        // row bits [471:384] of the candidate's row
  logic        x_way;                        // the way of a leaf candidate's row
  logic        x_wb_ok;                      // the row was also taken into a free write-back entry
  logic [87:0] p_top;                        // row bits [471:384] of the parent
  logic        p_match;                      // the parent row holds the parent
  logic        p_ready;                      // the parent's row is known, in the row register or held
  logic        p_match_now;
  logic        top_release;                  // the parent's write takes a child away
  logic        top_detach;                   // the write of the top macro detaches the candidate leaf

  // SLOTS
  slot_t [SLOTS-1:0]        slot_state;
  logic [2:0]               slot_level [SLOTS];
  logic [23:0]              slot_index [SLOTS];
  logic                     slot_way [SLOTS];        // the way of a leaf
  logic [63:0]              slot_pad [SLOTS];
  logic [SLOTS-1:0]         slot_pad_ok;
  logic                     slot_free_any;
  logic [SLOT_W-1:0]        slot_free_index;
  logic                     slot_read_any;
  logic [SLOT_W-1:0]        slot_read_index;
  logic                     slot_failed_any;
  logic [SLOT_W-1:0]        slot_failed_index;
  logic [SLOT_W-1:0]        fail_slot;
  logic [2:0]               fail_level;
  logic [23:0]              fail_index;
  logic                     busy_any;
  logic                     active_any;              // a slot past its read
  logic                     same_node;
  logic                     same_set;
  logic                     parent_flight;
  logic                     write_back_pending;

  // FETCHED LINES
  // Buffer 0 is the sequencer's line register, which the walk leaves alone while the fill engine
  // runs, and buffer 1 the spare register here. A fetch that finds both taken is read again.
  buffer_t [1:0]                      buffer_state;
  logic [1:0][SLOT_W-1:0]             buffer_owner;
  logic [511:0]                       buffer_line [2];
  logic                               buffer_free_any;
  logic                               buffer_free_index;
  logic                               buffer_good_any;
  logic                               buffer_good_index;
  logic                               buffer_hash_any;
  logic                               buffer_hash_index;
  logic                               spare_load;
  logic [SLOT_W-1:0]                  arrive_slot;
  logic                               arrive;
  logic [SLOT_W-1:0]                  install_slot;
  logic                               install_q;
  logic                               verified;
  logic                               install_now;     // a line goes to the install port as it is verified
  logic [63:0]                        buffer_expect [2];  // pad and line MAC, taken when the hash starts
  logic [63:0]                        expect_next;
  logic                               result_buffer;
  logic                               result_valid;   // hash results are registered before use
  logic [63:0]                        result_hash;
  logic [5:0]                         result_tag;

  // WRITE-BACK QUEUE
  // Pads, hashes and DRAM writes all go in queue order, so a parent never reaches DRAM ahead of a
  // child evicted before it. The walk's evictions join the same queue while the issue here is held.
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
  logic               mem_load;                // the write-back at the head is ready to go
  logic               mem_from_wb;
  logic               mem_free;
  logic               pad_q;
  logic               pad_free;
  logic               pad_direct;              // a fetch's pad goes to the port as it takes its slot
  logic               fetch_pad_valid;         // a fetch's pad waits for the port
  logic [SLOT_W-1:0]  fetch_pad_slot;
  logic [55:0]        fetch_pad_counter;
  logic               hash_q;
  logic [WB_W-1:0]    hash_wb_index;
  logic               lock_q;
  logic               main_unlock;             // the access ends the lock when granted

  // ISSUE STEPS
  logic               alloc_now;
  logic               alloc_direct;            // the fetch's DRAM read is loaded with its slot
  logic               wb_head_ready;
  logic               wb_push;
  logic               fail_free;
  logic               x_cached;
  logic               leaf_stop;               // the leaf frontier met a page without a cached parent
  logic               page_stop;               // the page frontier met a parent it can't take

  // ISSUE ORDER
  // Flush steps and the release of a held row wait behind the miss, the page frontier and the
  // leaves close to the run, so that a run that starts behind a flush is not held up by the flushes
  // of the pages after it. They go ahead once the held fetch's line is in, because it holds one of
  // the two line buffers until its row is free.
  assign issue_go = enable && !hold && slot_free_any && !wb_full && !held_on_grant;
  assign flush_go = !held_on_grant && (held_valid || (enable && !hold && slot_free_any));
  assign miss_ready = miss_valid && !miss_done && !miss_error && !miss_parked;
  assign leaf_urgent = leaf_wanted && !leaf_yield
                    && ({1'b0, leaf_next} <= ({1'b0, run_leaf} + 25'(LEAF_URGENT)));
  assign leaf_first = leaf_wanted && !leaf_yield
                   && ({1'b0, leaf_next} <= ({1'b0, run_leaf} + 25'(LEAF_FIRST)));
  assign flush_over = flush_busy && !flush_valid && !held_valid;
  assign held_line = held_valid && (slot_state[held_slot] == SLOT_HAVE);
  assign flush_first = held_line || !(issue_go && (page_wanted || leaf_urgent));
  // A detached child leads straight to the next one when the idle state would choose it anyway.
  assign flush_chain = (flush_left != 4'd1) && (flush_child != 3'd7) && !slot_failed_any && flush_go && flush_first
                    && !(issue_go && (miss_ready || leaf_first));

  // FRONTIERS
  assign leaf_wanted = run_active && !leaf_stop && ({1'b0, leaf_next} <= ({1'b0, run_leaf} + 25'(LEAF_AHEAD)));
  assign page_wanted = run_active && !page_stop && ({1'b0, page_next} <= ({1'b0, run_leaf[23:3]} + 22'(PAGE_AHEAD)));

  // SLOT SEARCH
  // The search counts in I_CHECK alone, where cand_set is the set of the candidate. A node of the
  // same level is in that set when the low index bits that pick the set agree, or for a leaf when
  // its hashed set does.
  logic [7:0] cand_set_mask;
  logic [SLOTS-1:0] slot_same_set;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (cand_level == 3'd0) begin
        slot_same_set[s] = (leaf_set(slot_index[s]) == cand_set[7:1]);
      end else begin
        slot_same_set[s] = (((slot_index[s][7:0] ^ cand_index[7:0]) & cand_set_mask) == 8'd0);
      end
    end
  end

  always_comb begin
    case (cand_level)
      3'd0: cand_set_mask = 8'hff;
      3'd1: cand_set_mask = 8'h3f;
      3'd2: cand_set_mask = 8'h1f;
      default: cand_set_mask = 8'h0f;
    endcase
  end

  always_comb begin
    slot_free_any = 1'b0;
    slot_free_index = '0;
    slot_read_any = 1'b0;
    slot_read_index = '0;
    slot_failed_any = 1'b0;
    slot_failed_index = '0;
    busy_any = 1'b0;
    active_any = 1'b0;
    same_node = 1'b0;
    same_set = 1'b0;
    parent_flight = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE) begin
        slot_free_any = 1'b1;
        slot_free_index = SLOT_W'(s);
      end else begin
        busy_any = 1'b1;
        if (slot_state[s] != SLOT_READ) begin
          active_any = 1'b1;
        end
        if ((slot_level[s] == cand_level) && slot_same_set[s]) begin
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
  assign buffer_line[0] = line;
  assign buffer_line[1] = spare_line;

  always_comb begin
    buffer_free_any = 1'b0;
    buffer_free_index = 1'b0;
    buffer_good_any = 1'b0;
    buffer_good_index = 1'b0;
    buffer_hash_any = 1'b0;
    buffer_hash_index = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if (buffer_state[b] == BUF_FREE) begin
        buffer_free_any = 1'b1;
        buffer_free_index = 1'(b);
      end
      if ((buffer_state[b] == BUF_GOOD) && !(install_q && (install_spare == 1'(b)))
          && !(held_valid && (buffer_owner[b] == held_slot))
          && !(taken_busy && (buffer_owner[b] == taken_slot))) begin
        buffer_good_any = 1'b1;
        buffer_good_index = 1'(b);
      end
      if ((buffer_state[b] == BUF_FULL) && slot_pad_ok[buffer_owner[b]]) begin
        buffer_hash_any = 1'b1;
        buffer_hash_index = 1'(b);
      end
    end
  end

  assign arrive_slot = mem_rsp_tag[SLOT_W-1:0];
  assign arrive = mem_rsp_valid
               && (mem_rsp_tag[5:4] == KIND_FETCH)
               && (slot_state[arrive_slot] == SLOT_WAIT);
  assign line_load = arrive && buffer_free_any && (buffer_free_index == 1'b0);
  assign spare_load = arrive && buffer_free_any && (buffer_free_index == 1'b1);

  // A fetched line is good when its MAC matches the pad made under the parent counter read at issue.
  // That counter can't change before the install, because only an eviction of the node itself
  // increments it and the node is not cached while its fetch is in flight. The pad and the line's
  // MAC are combined when the hash starts, so the result is compared with one register.
  assign result_buffer = result_tag[0];
  assign verified = (result_hash == buffer_expect[result_buffer]);
  assign taken_busy = cand_taken;
  assign install_now = result_valid
                    && (result_tag[5:4] == KIND_LINE)
                    && verified
                    && !(held_valid && (buffer_owner[result_buffer] == held_slot))
                    && !(taken_busy && (buffer_owner[result_buffer] == taken_slot));

  // WRITE-BACK SEARCH
  assign wb_full = wb_valid[wb_tail];
  assign push_room = !wb_full;
  assign wb_pad_pick = wb_valid[wb_pad_next] && !wb_pad_sent[wb_pad_next];
  assign wb_hash_pick = wb_valid[wb_hash_next] && !wb_hash_sent[wb_hash_next];

  // ISSUE EVENTS
  // Conditions shared by the issue sequence and the slot, write-back and frontier updates.
  assign x_cached = x_top[ROW_VALID - 384] && (x_top[ROW_TAG - 384 +: 17] == node_tag(cand_level, cand_index));
  assign cand_ready = x_cached && ((cand_level != 3'd0) || x_top[ROW_ATTACHED - 384]);
  // A fetch takes its slot with the write that empties its row. Its pad goes to the pad port then
  // or waits beside it, so the issue sequence waits for the node MAC only behind a waiting pad.
  // The slot is taken as the parent's write goes out, once the parent's counter is held, and the
  // writes for the victim follow. Its line is not installed before the sequence has ended.
  assign alloc_now = ((state == I_ALLOC)
                      || ((state == I_WRITE_X) && main_free && !cand_taken)
                      || ((state == I_PARENT) && main_free && p_have && p_match))
                  && !cand_evict
                  && !cand_vacate
                  && (cand_counter != 56'd0)
                  && !fetch_pad_valid;
  assign pad_direct = alloc_now && pad_free && !wb_pad_pick;
  // A fetch goes straight to an empty DRAM port, a cycle sooner than through its slot.
  assign alloc_direct = alloc_now && !mem_q && !wb_head_ready && !slot_read_any && read_open;

  assign wb_push = (state == I_VPARENT) && v_have && p_ready && victim_dirty && main_free;
  assign fail_free = (state == I_FAIL_WRITE) && main_free;

  // The victim's incremented counter goes through the sequencer's counter register, so the write
  // data holds no increment. The write is granted a cycle later at the earliest.
  assign row_count_load = (state == I_VPARENT) && v_have && p_ready && main_free;

  // A parent's write changes its child count alone, which lies in the top macro with the tag. So
  // does the write that detaches a leaf, which clears its dirty and attached bits.
  always_comb begin
    main_top = p_top;
    if (top_detach) begin
      main_top = x_top;
      main_top[ROW_DIRTY - 384] = 1'b0;
      main_top[ROW_ATTACHED - 384] = 1'b0;
    end else if (top_release) begin
      main_top[ROW_CHILDREN - 384 +: 4] = p_top[ROW_CHILDREN - 384 +: 4] - 4'd1;
    end else begin
      main_top[ROW_CHILDREN - 384 +: 4] = p_top[ROW_CHILDREN - 384 +: 4] + 4'd1;
    end
  end

  always_comb begin
    advance_leaf = 1'b0;
    advance_page = 1'b0;
    if (((state == I_CHECK) && same_node)
        || ((state == I_VICTIM) && x_have && cand_ready)
        || ((state == I_WRITE_X) && main_free && (cand_counter == 56'd0))
        || alloc_now) begin
      advance_leaf = cand_leaf;
      advance_page = cand_page;
    end
  end

  assign flush_step = cand_evict
                   && (((state == I_VICTIM) && x_have && !cand_ready)
                       || ((state == I_WRITE_X) && main_free));

  // PARKED MISS
  // A miss blocked by a node in flight is tried again after an event that may have unblocked it,
  // also when that event comes in the cycle that parks it.
  assign park = (state == I_CHECK) && cand_miss && (same_node || same_set || parent_flight || write_back_pending);
  assign park_on_write = park ? (write_back_pending && !same_node && !same_set && !parent_flight) : parked_on_write;
  assign unpark = (install_q && install_grant)
               || fail_free
               || (park_on_write && mem_q && mem_ready && mem_from_wb)
               || flush_over
               || !miss_valid
               || miss_done
               || miss_error;

  // PORTS
  assign main_free = !main_q || main_grant;

  // lock_busy comes from a register, a cycle after the pipeline state it reports, so it watches
  // the candidate's row from before the lock is taken. A locked read is always of that row.
  assign main_valid = main_q && !(main_locked && lock_busy);
  assign lock_valid = lock_q;
  assign busy_set = cand_set[7:1];

  walk_push_alone : assert property (@(posedge clk) disable iff (!rst_n || clear)
      push_valid |-> (!wb_full && !wb_push && (state == I_IDLE)));

  locked_read_on_candidate : assert property (@(posedge clk) disable iff (!rst_n || clear)
      main_locked |-> (lock_q && (lock_set == cand_set[7:1])));

  detached_leaf_clean : assert property (@(posedge clk) disable iff (!rst_n || clear)
      ((state == I_VICTIM) && x_have && (cand_level == 3'd0) && x_top[ROW_VALID - 384]
       && !x_top[ROW_ATTACHED - 384]) |-> !x_top[ROW_DIRTY - 384]);

  assign install_valid = install_q;

  assign mem_valid = mem_q && (mem_write || read_open);
  assign mem_free = !mem_q || mem_ready;
  // The pad and the hash of a write-back run side by side and meet here. The entry at the head
  // stays put until its write is accepted, so the data goes out from the entry itself.
  assign wb_head_ready = wb_valid[wb_head] && wb_pad_ok[wb_head] && wb_hash_ok[wb_head] && !wb_head_sent;
  assign mem_load = mem_free && wb_head_ready;
  assign mem_data = {wb_hash[wb_head] ^ wb_pad[wb_head], wb_line[wb_head]};

  assign pad_valid = pad_q;
  assign pad_free = !pad_q || pad_ready;

  assign hash_valid = hash_q;
  assign hash_wb_line = wb_line[hash_wb_index];
  assign hash_spare = hash_tag[0];

  assign idle = (state == I_IDLE)
             && !busy_any
             && !held_valid
             && (wb_valid == '0)
             && !main_q
             && !install_q
             && !mem_q
             && !pad_q
             && !hash_q;

  assign quiet = (state == I_IDLE)
              && !active_any
              && !held_valid
              && (wb_valid == '0)
              && !main_q
              && !install_q
              && !mem_q
              && !pad_q
              && !hash_q;

  // ROW READ DATA
  // Every read lands in the sequencer's row register a cycle after its grant. The candidate's own
  // row is taken from the same read data, and the parent's from the row register in the cycle after
  // it lands, because the read of the victim's parent may replace it in the next.
  logic x_load;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pending <= 1'b0;
      read_dest <= DEST_X;
      p_take <= 1'b0;
    end else begin
      read_pending <= main_grant && !main_write;
      read_dest <= main_dest;
      p_take <= read_pending && (read_dest == DEST_P);
    end
  end

  assign x_load = read_pending && (read_dest == DEST_X);

  // HELD ROWS
  // The wide registers load through clock gates, so their bits need no hold mux.
  logic x_clk;
  logic p_clk;

  mee_clock_gate u_x_gate (.clk(clk), .enable(x_load), .test_enable(test_mode), .gated_clk(x_clk));
  mee_clock_gate u_p_gate (.clk(clk), .enable(p_take), .test_enable(test_mode), .gated_clk(p_clk));

  always_ff @(posedge x_clk) begin
    x_top <= row_next[471:384];
    x_way <= row_next_way;
  end

  always_ff @(posedge p_clk) begin
    p_top <= row[471:384];
    p_match <= p_match_now;
    cand_counter <= row_slot_counter;
  end

  // The parent is checked in the cycle that it is taken, and its write is granted a cycle later at
  // the earliest, when the held copy is there.
  assign p_ready = p_have || p_take;
  assign p_match_now = p_take ? row_holds(row, parent_level, parent_index) : p_match;

  for (genvar e = 0; e < WRITE_BACKS; e++) begin : g_wb_line
    logic gated_clk;
    logic [447:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(((x_load && !wb_full) || push_valid) && (wb_tail == WB_W'(e))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      value <= push_valid ? line[447:0] : row_next[447:0];
    end

    assign wb_line[e] = value;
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
    logic way;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_now && (slot_free_index == SLOT_W'(slot))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      level <= cand_level;
      index <= cand_index;
      way <= cand_set[0];
    end

    assign slot_level[slot] = level;
    assign slot_index[slot] = index;
    assign slot_way[slot] = way;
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
      .enable((wb_push || push_valid) && (wb_tail == WB_W'(e))),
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
      level <= push_valid ? push_level : cand_level;
      index <= push_valid ? push_index : victim_index;
      counter <= row_slot_next;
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

  logic fetch_pad_clk;

  mee_clock_gate u_fetch_pad_gate (
    .clk(clk),
    .enable(alloc_now && !pad_direct),
    .test_enable(test_mode),
    .gated_clk(fetch_pad_clk));

  always_ff @(posedge fetch_pad_clk) begin
    fetch_pad_counter <= cand_counter;
  end

  logic spare_clk;

  mee_clock_gate u_spare_gate (.clk(clk), .enable(spare_load), .test_enable(test_mode), .gated_clk(spare_clk));

  always_ff @(posedge spare_clk) begin
    spare_line <= mem_rsp_data;
  end

  // One hash starts at a time, so a single pad select serves both buffers. The expected MACs are
  // cleared by a reset or wipe, so their gates open for those too.
  assign expect_next = slot_pad[buffer_owner[buffer_hash_index]] ^ buffer_line[buffer_hash_index][511:448];

  for (genvar b = 0; b < 2; b++) begin : g_buffer_expect
    logic gated_clk;
    logic [63:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || clear || (!hash_q && hash_ready && !wb_hash_pick && buffer_hash_any
                                  && (buffer_hash_index == 1'(b)))),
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
      cand_early <= 1'b0;
      cand_vacate <= 1'b0;
      cand_taken <= 1'b0;
      taken_slot <= '0;
      held_valid <= 1'b0;
      held_slot <= '0;
      held_index <= '0;
      held_on_grant <= 1'b0;
      flush_busy <= 1'b0;
      leaf_yield <= 1'b0;
      flush_valid <= 1'b0;
      flush_left <= '0;
      flush_level <= '0;
      flush_index <= '0;
      flush_child <= '0;
      cand_set <= '0;
      parent_level <= '0;
      parent_index <= '0;
      victim <= 1'b0;
      victim_dirty <= 1'b0;
      victim_detached <= 1'b0;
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
      main_both <= 1'b0;
      main_locked <= 1'b0;
      main_unlock <= 1'b0;
      leaf_stop <= 1'b0;
      page_stop <= 1'b0;
      main_dest <= DEST_X;
      main_set <= '0;
      main_kind <= WRITE_ZERO;
      main_tag <= '0;
      row_slot <= '0;
      row_dirty <= 1'b0;
      top_release <= 1'b0;
      top_detach <= 1'b0;
      lock_q <= 1'b0;
      lock_set <= '0;
      x_have <= 1'b0;
      x_wb_ok <= 1'b0;
      p_have <= 1'b0;
      v_have <= 1'b0;
      fail_slot <= '0;
      fail_level <= '0;
      fail_index <= '0;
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
        if (held_on_grant) begin
          held_on_grant <= 1'b0;
          held_valid <= 1'b0;
        end
      end
      if (x_load) begin
        x_have <= 1'b1;
        x_wb_ok <= !wb_full;
      end
      if (p_take) begin
        p_have <= 1'b1;
      end
      if (read_pending && (read_dest == DEST_V)) begin
        v_have <= 1'b1;
      end

      // an install ends a wait for its node
      if (install_q && install_grant) begin
        if ((slot_level[install_slot] == 3'd0) && miss_valid && (miss_leaf == slot_index[install_slot])) begin
          miss_done <= 1'b1;
        end
      end

      case (state)
        // A failed fetch first, then the miss, the leaves closest to the run, a flush step or the
        // release of a held row, the leaves close to the run, the page frontier and the rest of the
        // leaf frontier. A flush step or release goes after the page frontier and those leaves
        // unless the held fetch's line is in.
        I_IDLE: begin
          cand_taken <= 1'b0;
          if (slot_failed_any) begin
            fail_slot <= slot_failed_index;
            fail_level <= slot_level[slot_failed_index];
            fail_index <= slot_index[slot_failed_index];
            cand_level <= slot_level[slot_failed_index] + 3'd1;
            cand_index <= slot_index[slot_failed_index] >> 3;
            state <= I_FAIL_READ;
          end else begin
            // The walk can't start while a fetch is held, so its flush and the row's release go on
            // under a hold too.
            cand_miss <= 1'b0;
            cand_page <= 1'b0;
            cand_leaf <= 1'b0;
            cand_raised <= 1'b0;
            cand_evict <= 1'b0;
            cand_for_miss <= 1'b0;
            cand_early <= 1'b0;
            cand_vacate <= 1'b0;
            if (issue_go && miss_ready) begin
              cand_level <= 3'd0;
              cand_index <= miss_leaf;
              cand_set <= node_set(3'd0, miss_leaf, 1'b0);
              parent_index <= miss_leaf >> 3;
              cand_miss <= 1'b1;
              state <= I_CHECK;
            end else if (issue_go && leaf_first) begin
              cand_level <= 3'd0;
              cand_index <= leaf_next;
              cand_set <= node_set(3'd0, leaf_next, 1'b0);
              parent_index <= leaf_next >> 3;
              cand_leaf <= 1'b1;
              state <= I_CHECK;
            end else if (flush_go && !wb_full && held_valid && !flush_valid && flush_first) begin
              cand_level <= 3'd1;
              cand_index <= {3'b0, held_index};
              cand_set <= node_set(3'd1, {3'b0, held_index}, 1'b0);
              parent_index <= {6'b0, held_index[20:3]};
              cand_vacate <= 1'b1;
              leaf_yield <= 1'b0;
              state <= I_CHECK;
            end else if (flush_go && flush_valid && flush_first) begin
              cand_level <= flush_level - 3'd1;
              cand_index <= {flush_index[20:0], flush_child};
              cand_set <= node_set(flush_level - 3'd1, {flush_index[20:0], flush_child}, 1'b0);
              parent_index <= flush_index;
              cand_evict <= 1'b1;
              leaf_yield <= 1'b0;
              state <= I_CHECK;
            end else if (issue_go && leaf_urgent) begin
              cand_level <= 3'd0;
              cand_index <= leaf_next;
              cand_set <= node_set(3'd0, leaf_next, 1'b0);
              parent_index <= leaf_next >> 3;
              cand_leaf <= 1'b1;
              state <= I_CHECK;
            end else if (issue_go && page_wanted) begin
              cand_level <= 3'd1;
              cand_index <= {3'b0, page_next};
              cand_set <= node_set(3'd1, {3'b0, page_next}, 1'b0);
              parent_index <= {6'b0, page_next[20:3]};
              cand_page <= 1'b1;
              state <= I_CHECK;
            end else if (issue_go && leaf_wanted) begin
              cand_level <= 3'd0;
              cand_index <= leaf_next;
              cand_set <= node_set(3'd0, leaf_next, 1'b0);
              parent_index <= leaf_next >> 3;
              cand_leaf <= 1'b1;
              state <= I_CHECK;
            end
          end
        end

        I_CHECK: begin
          parent_level <= cand_level + 3'd1;
          if (!cand_vacate && (same_node || (same_set && !cand_evict) || parent_flight || write_back_pending)) begin
            leaf_yield <= cand_leaf && !same_node;
            leaf_stop <= leaf_stop || (cand_leaf && parent_flight);
            state <= I_IDLE;
          end else if (main_free) begin
            main_q <= 1'b1;
            main_write <= 1'b0;
            main_both <= (cand_level == 3'd0);
            main_set <= cand_set;
            main_tag <= node_tag(cand_level, cand_index);
            main_dest <= DEST_X;
            main_locked <= (cand_level == 3'd0);
            main_unlock <= 1'b0;
            lock_q <= (cand_level == 3'd0);
            lock_set <= cand_set[7:1];
            x_have <= 1'b0;
            p_have <= 1'b0;
            v_have <= 1'b0;
            victim <= 1'b0;
            victim_dirty <= 1'b0;
            victim_detached <= 1'b0;
            state <= I_READ_X;
          end
        end

        I_READ_X: begin
          if (main_grant) begin
            main_q <= 1'b1;
            main_write <= 1'b0;
            main_both <= 1'b0;
            main_set <= node_set(parent_level, parent_index, 1'b0);
            main_dest <= DEST_P;
            main_locked <= 1'b0;
            main_unlock <= 1'b0;
            row_slot <= cand_index[2:0];
            state <= I_READ_P;
          end
        end

        I_READ_P: begin
          if (main_grant) begin
            state <= I_VICTIM;
          end
        end

        // The row's victim leaves before anything is written, so nothing needs undoing. Of a leaf
        // set, the row in hand holds the candidate if either way does, else the way to replace.
        I_VICTIM: begin
          if (x_have) begin
            if (cand_level == 3'd0) begin
              cand_set[0] <= x_way;
            end
            if (cand_evict) begin
              // The attached child leaves its parent and stays cached, clean and detached. Its
              // parent is the candidate's, whose row the row register keeps from its read. A flush
              // step starts without a free write-back entry, so a dirty child whose row found none
              // is tried again.
              if (cand_ready && x_top[ROW_DIRTY - 384] && !x_wb_ok) begin
                lock_q <= 1'b0;
                state <= I_IDLE;
              end else if (cand_ready) begin
                victim <= 1'b1;
                victim_dirty <= x_top[ROW_DIRTY - 384];
                victim_index <= cand_index;
                v_have <= 1'b1;
                row_slot <= cand_index[2:0];
                row_dirty <= x_top[ROW_DIRTY - 384];
                state <= I_VPARENT;
              end else begin
                lock_q <= 1'b0;
                state <= I_IDLE;
              end
            end else if (cand_ready) begin
              lock_q <= 1'b0;
              if (cand_miss && miss_valid && (miss_leaf == cand_index)) begin
                miss_done <= 1'b1;
              end
              state <= I_IDLE;
            end else if (x_top[ROW_VALID - 384] && (x_top[ROW_CHILDREN - 384 +: 4] != 4'd0)) begin
              // A leaf parent with attached leaves has them detached first, and a higher node is
              // left to the walk.
              lock_q <= 1'b0;
              // The candidate's own fetch goes out during the flush, unless another is held.
              if ((cand_level == 3'd1) && !flush_valid) begin
                flush_valid <= 1'b1;
                flush_level <= 3'd1;
                flush_index <= node_index(cand_level, cand_set, x_top[ROW_TAG - 384 +: 17]);
                flush_child <= '0;
                flush_left <= x_top[ROW_CHILDREN - 384 +: 4];
                miss_parked <= cand_for_miss;
              end else if (cand_for_miss && (cand_level == 3'd1)) begin
                miss_parked <= 1'b1;
              end else if (cand_for_miss) begin
                walk_request <= miss_valid && (miss_leaf == raise_leaf);
              end else begin
                page_stop <= 1'b1;
              end
              if ((cand_level == 3'd1) && !flush_valid && !held_valid) begin
                cand_early <= 1'b1;
                state <= I_PARENT;
              end else begin
                state <= I_IDLE;
              end
            end else if (x_top[ROW_VALID - 384] && (cand_level == 3'd0) && !x_top[ROW_ATTACHED - 384]) begin
              // A detached leaf, the candidate itself included, is clean and only cleared.
              victim <= 1'b1;
              victim_detached <= 1'b1;
              state <= I_PARENT;
            end else if (x_top[ROW_VALID - 384]) begin
              victim <= 1'b1;
              victim_dirty <= x_top[ROW_DIRTY - 384];
              victim_index <= node_index(cand_level, cand_set, x_top[ROW_TAG - 384 +: 17]);
              main_q <= 1'b1;
              main_write <= 1'b0;
              main_set <= node_set(parent_level, node_index(cand_level, cand_set, x_top[ROW_TAG - 384 +: 17]) >> 3, 1'b0);
              main_dest <= DEST_V;
              main_locked <= 1'b0;
              main_unlock <= 1'b0;
              state <= I_PARENT;
            end else begin
              state <= I_PARENT;
            end
          end
        end

        // An early fetch needs the counter, so it waits for the parent's row to be held.
        I_PARENT: begin
          if (cand_early) begin
            if (p_have && main_free) begin
              if (p_match && (cand_counter != 56'd0)) begin
                main_q <= 1'b1;
                main_write <= 1'b1;
                main_set <= node_set(parent_level, parent_index, 1'b0);
                main_kind <= WRITE_TOP;
                main_unlock <= 1'b0;
                top_release <= 1'b0;
                top_detach <= 1'b0;
                state <= I_WRITE_X;
              end else begin
                cand_early <= 1'b0;
                state <= I_IDLE;
              end
            end
          end else if (p_ready && main_free) begin
            row_slot <= victim_index[2:0];
            row_dirty <= victim_dirty;
            if (cand_vacate) begin
              state <= victim ? I_VPARENT : I_WRITE_X;
            end else if (cand_evict) begin
              state <= I_VPARENT;
            end else if (!p_match_now) begin
              lock_q <= 1'b0;
              leaf_stop <= leaf_stop || cand_leaf;
              if ((cand_page || cand_raised || cand_miss) && (cand_level < 3'd3)) begin
                // The missing parent is taken first, then the page or the miss is tried again.
                cand_level <= cand_level + 3'd1;
                cand_index <= cand_index >> 3;
                cand_set <= node_set(cand_level + 3'd1, cand_index >> 3, 1'b0);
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
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= node_set(parent_level, parent_index, 1'b0);
              main_kind <= WRITE_TOP;
              main_unlock <= 1'b0;
              top_release <= 1'b0;
              top_detach <= 1'b0;
              state <= (victim && !victim_detached) ? I_VPARENT : I_WRITE_X;
            end
          end
        end

        // VICTIM'S PARENT
        // The parent of a cached node is cached, so the victim's parent is on chip. It is never the
        // candidate's parent, because siblings never share a set.
        I_VPARENT: begin
          if (v_have && p_ready && main_free) begin
            victim_parent_cached : assert (row_holds(row, parent_level, victim_index >> 3));
            main_q <= 1'b1;
            main_write <= 1'b1;
            main_set <= node_set(parent_level, victim_index >> 3, 1'b0);
            main_kind <= WRITE_ROW;
            main_unlock <= 1'b0;
            state <= I_WRITE_X;
          end
        end

        // A node under a zero counter was never written back and starts as zeros.
        I_WRITE_X: begin
          if (main_free) begin
            if (cand_vacate) begin
              if (victim) begin
                main_q <= 1'b1;
                main_write <= 1'b1;
                main_set <= cand_set;
                main_kind <= WRITE_ZERO;
                main_unlock <= 1'b1;
                held_on_grant <= 1'b1;
              end else begin
                held_valid <= 1'b0;
              end
              state <= I_IDLE;
            end else if (cand_evict) begin
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= cand_set;
              main_kind <= WRITE_TOP;
              top_detach <= 1'b1;
              main_unlock <= 1'b1;
              if (flush_chain) begin
                cand_index <= {flush_index[20:0], flush_child + 3'd1};
                cand_set <= node_set(3'd0, {flush_index[20:0], flush_child + 3'd1}, 1'b0);
                state <= I_CHECK;
              end else begin
                state <= I_IDLE;
              end
            end else if (cand_counter == 56'd0) begin
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= cand_set;
              main_kind <= WRITE_NEW;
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
                main_kind <= WRITE_ZERO;
                main_unlock <= 1'b1;
              end else begin
                lock_q <= 1'b0;
              end
              state <= (alloc_now || cand_taken) ? I_IDLE : I_ALLOC;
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
            parent_level <= cand_level;
            parent_index <= cand_index;
            main_q <= 1'b1;
            main_write <= 1'b0;
            main_set <= node_set(cand_level, cand_index, 1'b0);
            main_both <= 1'b0;
            main_dest <= DEST_P;
            main_locked <= 1'b0;
            main_unlock <= 1'b0;
            p_have <= 1'b0;
            state <= I_FAIL_WAIT;
          end
        end

        I_FAIL_WAIT: begin
          if (p_ready && main_free) begin
            if (p_match_now) begin
              main_q <= 1'b1;
              main_write <= 1'b1;
              main_set <= node_set(cand_level, cand_index, 1'b0);
              main_kind <= WRITE_TOP;
              main_unlock <= 1'b0;
              top_release <= 1'b1;
              top_detach <= 1'b0;
            end
            state <= I_FAIL_WRITE;
          end
        end

        // A parent fetched for the miss fails it as well, or the miss would raise the same fetch
        // again. The page frontier stops until the run reaches its next page, for the same reason.
        I_FAIL_WRITE: begin
          if (fail_free) begin
            err_node_mac <= 1'b1;
            if (miss_valid && leaf_under(fail_level, fail_index, miss_leaf)) begin
              miss_error <= 1'b1;
            end
            page_stop <= 1'b1;
            state <= I_IDLE;
          end
        end

        default: begin
          state <= I_IDLE;
        end
      endcase

      if (alloc_now) begin
        cand_taken <= 1'b1;
        taken_slot <= slot_free_index;
      end
      if (alloc_now && cand_early) begin
        held_valid <= 1'b1;
        held_slot <= slot_free_index;
        held_index <= cand_index[20:0];
      end

      if (flush_step) begin
        flush_child <= flush_child + 3'd1;
        if (flush_child == 3'd7) begin
          flush_valid <= 1'b0;
        end
        if (state == I_WRITE_X) begin
          flush_left <= flush_left - 4'd1;
          if (flush_left == 4'd1) begin
            flush_valid <= 1'b0;
          end
        end
      end

      if (park || unpark) begin
        miss_parked <= park && !unpark;
        parked_on_write <= park_on_write;
      end

      flush_busy <= flush_valid || held_valid;
      if (!flush_valid && !held_valid) begin
        leaf_yield <= 1'b0;
      end

      // frontiers
      // A node taken from a frontier moves it past that node. A run is seen as its requests join
      // the steer's queue, ahead of the pipeline. A run restarts the frontiers next to its leaf, or
      // next to the pipeline's own leaf while that waits on a miss, so that the leaves between are
      // fetched ahead. A frontier that the run has overtaken moves up to it.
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
          leaf_next <= (miss_valid ? pipe_leaf : seen_leaf) + 24'd1;
          page_next <= (miss_valid ? pipe_leaf[23:3] : seen_leaf[23:3]) + 21'd1;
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

      // A leaf parent's install lets a stopped leaf frontier try again.
      if (install_q && install_grant && (slot_level[install_slot] == 3'd1)) begin
        leaf_stop <= 1'b0;
      end
      if (flush_over) begin
        page_stop <= 1'b0;
      end
    end
  end

  // SLOTS, FETCHED LINE AND WRITE-BACKS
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
      fetch_pad_valid <= 1'b0;
      fetch_pad_slot <= '0;
      hash_q <= 1'b0;
      hash_tag <= '0;
      hash_from_wb <= 1'b0;
      hash_wb_index <= '0;
      result_valid <= 1'b0;
      result_hash <= '0;
      result_tag <= '0;
      install_q <= 1'b0;
      install_spare <= 1'b0;
      install_set <= '0;
      install_tag <= '0;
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
        end else if (slot_read_any && read_open) begin
          mem_q <= 1'b1;
          mem_write <= 1'b0;
          mem_addr <= mee_pkg::node_addr(slot_level[slot_read_index], slot_index[slot_read_index]);
          mem_tag <= {KIND_FETCH, 4'(slot_read_index)};
          mem_from_wb <= 1'b0;
          slot_state[slot_read_index] <= SLOT_WAIT;
        end
      end
      if (alloc_direct) begin
        mem_q <= 1'b1;
        mem_write <= 1'b0;
        mem_addr <= mee_pkg::node_addr(cand_level, cand_index);
        mem_tag <= {KIND_FETCH, 4'(slot_free_index)};
        mem_from_wb <= 1'b0;
      end

      // Reads without their response go again once reads are open, because the partner drops every
      // response that is due when dram_rsp_ready falls. A read still in the port is taken back.
      if (!read_open) begin
        if (mem_q && !mem_write) begin
          mem_q <= 1'b0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_state[s] == SLOT_WAIT) begin
            slot_state[s] <= SLOT_READ;
          end
        end
      end

      // slots and write-back entries taken by the issue sequence
      if (alloc_now) begin
        slot_state[slot_free_index] <= alloc_direct ? SLOT_WAIT : SLOT_READ;
        slot_pad_ok[slot_free_index] <= 1'b0;
      end
      if (fail_free) begin
        slot_state[fail_slot] <= SLOT_FREE;
      end
      if (wb_push || push_valid) begin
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
      end else if (pad_free && fetch_pad_valid) begin
        pad_q <= 1'b1;
        pad_addr <= mee_pkg::node_addr(slot_level[fetch_pad_slot], slot_index[fetch_pad_slot]);
        pad_counter <= fetch_pad_counter;
        pad_tag <= {KIND_LINE, 4'(fetch_pad_slot)};
        fetch_pad_valid <= 1'b0;
      end else if (pad_direct) begin
        pad_q <= 1'b1;
        pad_addr <= mee_pkg::node_addr(cand_level, cand_index);
        pad_counter <= cand_counter;
        pad_tag <= {KIND_LINE, 4'(slot_free_index)};
      end
      if (alloc_now && !pad_direct) begin
        fetch_pad_valid <= 1'b1;
        fetch_pad_slot <= slot_free_index;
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
          hash_tag <= {KIND_LINE, 3'b0, buffer_hash_index};
          hash_from_wb <= 1'b0;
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
        buffer_state[install_spare] <= BUF_FREE;
        slot_state[install_slot] <= SLOT_FREE;
      end else if (!install_q && buffer_good_any) begin
        install_q <= 1'b1;
        install_spare <= buffer_good_index;
        install_slot <= buffer_owner[buffer_good_index];
        install_set <= node_set(slot_level[buffer_owner[buffer_good_index]],
                                slot_index[buffer_owner[buffer_good_index]],
                                slot_way[buffer_owner[buffer_good_index]]);
        install_tag <= node_tag(slot_level[buffer_owner[buffer_good_index]],
                                slot_index[buffer_owner[buffer_good_index]]);
      end else if (!install_q && install_now) begin
        install_q <= 1'b1;
        install_spare <= result_buffer;
        install_slot <= buffer_owner[result_buffer];
        install_set <= node_set(slot_level[buffer_owner[result_buffer]],
                                slot_index[buffer_owner[result_buffer]],
                                slot_way[buffer_owner[result_buffer]]);
        install_tag <= node_tag(slot_level[buffer_owner[result_buffer]],
                                slot_index[buffer_owner[result_buffer]]);
      end
    end
  end

endmodule
