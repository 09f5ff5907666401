// Version read and increment pipeline over the leaf nodes held in the node cache.
module mee_tree_ver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             enable,
  input  logic             flush,

  input  logic             ver_req_valid,
  output logic             ver_req_ready,
  input  logic             ver_req_write,
  input  logic [26:0]      ver_req_addr,
  output logic             ver_rsp_valid,
  input  logic             ver_rsp_ready,
  output logic [55:0]      ver_rsp_version,
  output logic             ver_rsp_error,

  // node cache
  output logic             read_req,             // both banks, one leaf set
  output logic [6:0]       read_set,
  input  logic             read_free,            // a read asked for now goes
  input  logic [1:0][471:0] read_data,           // both ways of the set read a cycle ago
  output logic             write_valid,
  output logic             write_way,
  output logic [6:0]       write_set,
  output logic [511:0]     write_data,
  input  logic [1:0]       other_write,          // a sequencer write this cycle, one per bank
  input  logic [1:0][7:0]  other_write_row,

  // LRU bit of the hit set
  output logic             hit_valid,
  output logic [6:0]       hit_set,
  output logic             hit_way,

  // set lock of the fill engine
  input  logic             lock_valid,
  input  logic [6:0]       lock_set,
  input  logic [6:0]       busy_set,             // the fill engine's candidate set, locked next
  output logic             lock_busy,            // a request on that set may still be in the pipeline

  // leaf misses
  output logic             miss_valid,
  output logic [26:0]      miss_addr,
  input  logic             miss_done,            // leaf installed, replay the request
  input  logic             miss_error            // chain failed, answer the request with an error
);

  localparam int REQ_DEPTH = 4;
  localparam int RSP_DEPTH = 4;

  // Leaf set from the leaf index, an XOR fold of the tag into the low bits.
  function automatic logic [6:0] leaf_set(input logic [23:0] leaf);
    leaf_set = leaf[6:0] ^ leaf[13:7] ^ leaf[20:14] ^ {4'b0, leaf[23:21]};
  endfunction

  // REQUEST QUEUE
  // Entries stay queued until their version is known, so a miss can replay them in order.
  logic                       req_write [REQ_DEPTH];
  logic [26:0]                req_addr [REQ_DEPTH];
  logic [1:0] req_tail;
  logic [1:0] req_head;
  logic [2:0] req_count;
  logic [1:0] req_issued;                           // entries past the head already in the pipeline
  logic [1:0] issue_index;                          // head plus req_issued, kept as a register
  logic [1:0] issue_index_next;
  logic       issue_advance;                        // the entry at issue_index enters s1
  logic [1:0] stay_index;                           // the next index if it does not
  logic [1:0] advance_index;
  logic       stay_write;
  logic [26:0] stay_addr;
  logic       advance_write;
  logic [26:0] advance_addr;
  logic       issue_write;                          // the entry at issue_index, kept as a register
  logic [26:0] issue_addr;
  logic [6:0] issue_set;                            // hashed set of issue_addr, kept as a register
  logic [6:0] stay_set;
  logic [6:0] advance_set;
  logic       can_issue;
  logic       issue_locked;
  logic       issue_skip;                           // the row will be forwarded, so the macro is not read
  logic       issue_go;
  logic       busy_next;
  logic       push_req;
  logic       pop_req;

  // RESPONSE QUEUE
  logic [55:0]                rsp_version [RSP_DEPTH];
  logic                       rsp_error [RSP_DEPTH];
  logic [1:0] rsp_tail;
  logic [1:0] rsp_head;
  logic [2:0] rsp_count;
  logic       rsp_queued;
  logic       push_rsp;
  logic [55:0] push_version;
  logic       push_error;
  logic       pop_rsp;

  // PIPELINE
  logic        s1_valid;
  logic        s1_skip;
  logic        s1_write;
  logic [26:0] s1_addr;
  logic [6:0]  s1_set;
  logic        s1_way;                              // the hit way, or the forwarded row's
  logic        s1_read_way;                         // way 1 holds the leaf in the read data
  logic        s2_valid;
  logic        s2_write;
  logic [26:0] s2_addr;
  logic [6:0]  s2_set;
  logic        s2_way;
  logic        s3_valid;
  logic        s3_write;
  logic [6:0]  s3_set;
  logic        s3_way;
  logic [23:0] s3_leaf;
  logic [7:0]  s3_slot;                             // the slot that s3 writes, or none
  logic [55:0] s3_version;
  logic        last_valid;                          // last_data is the newest copy of its leaf
  logic [23:0] last_leaf;
  logic [6:0]  last_set;
  logic        last_way;
  logic [471:0] last_data;                          // row of the request in s2 or s3
  logic        forward_way;
  logic        miss_pending;
  logic [2:0]  inflight;
  logic        s3_merge;                            // the write of s3 is left to the next request

  logic [2:0]  s2_pick;                             // one-hot: the forwarded row, way 0 or way 1 of the read
  logic        s1_forward;
  logic [471:0] s2_row;
  logic        s2_hit;
  logic        s2_miss;
  logic [7:0]  s2_slot;                             // one-hot counter slot, decoded in s1
  logic [55:0] s2_counter;
  logic [1:0][55:0] s2_counter_way;                // the slot of every copy, selected in s1
  logic [55:0] s2_counter_last;
  logic [55:0] s2_counter_next;
  logic [7:0]  s1_slot;
  logic        row_from_macro;                      // s1 replaces the row with the macro's
  logic [1:0][55:0] s1_counter_way;               // the slot in both ways, beside the tag compare
  logic [55:0] s1_counter_last;
  logic [471:0] s3_row_next;

  // INPUT
  assign ver_req_ready = enable && (req_count < 3'(REQ_DEPTH));
  assign push_req = ver_req_valid && ver_req_ready;

  // ISSUE
  // One request every second cycle at most, so the newest write is the only one a read can miss.
  assign inflight = {2'b0, s1_valid} + {2'b0, s2_valid} + {2'b0, s3_valid};
  assign issue_locked = lock_valid && (lock_set == issue_set);

  assign can_issue = enable
                  && !flush
                  && !miss_pending
                  && !s1_valid
                  && !issue_locked
                  && (req_count > {1'b0, req_issued})
                  && ((rsp_count + inflight) < 3'(RSP_DEPTH));

  // OPEN ROW
  // A request on the leaf that the pipeline touched last takes its row from last_data two cycles
  // later, so a stream of one leaf reads the macros once. The whole leaf is compared, because the
  // other way of the set holds another leaf that last_data does not. The decision follows the s1
  // forward rule below: the stage ahead (s2, or s3 when s2 is empty) decides what last_data will
  // hold. Sequencer writes are left out here to keep the bank arbiter off this path. They reach a
  // leaf's way only while its set is locked or the way is invalid, and a locked set is not issued,
  // so the row kept here is never written.
  always_comb begin
    if (s2_valid) begin
      issue_skip = (s2_addr[26:3] == issue_addr[26:3]);
    end else if (s3_valid) begin
      issue_skip = (s3_leaf == issue_addr[26:3]);
    end else begin
      issue_skip = last_valid && (last_leaf == issue_addr[26:3]);
    end
  end

  assign read_req = can_issue && !issue_skip;
  assign read_set = issue_set;
  assign issue_go = can_issue && (issue_skip || read_free);

  // SET BUSY
  // Registered, so the fill engine's grant stays off the compare. It is taken against the set that
  // the fill engine locks next, and covers whatever s1, s2 and s3 will hold in the next cycle. A
  // request that may issue now counts too, and none issues on a locked set, so the flag falls.
  assign busy_next = (can_issue && (issue_set == busy_set))
                  || (s1_valid && (s1_set == busy_set))
                  || (s2_valid && (s2_set == busy_set));

  // FORWARD DECISION
  // Made a stage early: the row that s3 loads at the end of this cycle is the one s1 will use.
  // A sequencer write in the same cycle is left out. The macro's read data was taken before it as
  // well, so both copies agree, and last_valid drops the row a cycle later.
  always_comb begin
    if (s3_valid) begin
      s1_forward = (s3_leaf == s1_addr[26:3]);
      forward_way = s3_way;
    end else begin
      s1_forward = last_valid && (last_leaf == s1_addr[26:3]);
      forward_way = last_way;
    end
  end

  // TAG COMPARE
  // Way 1's row is taken when it holds the leaf and way 0's otherwise, because s2 checks the hit
  // again on the tag in the row register and finds a miss there. The counter slot of both ways is
  // selected beside the compare and registered, and s2 picks one with the forwarded copy, so the
  // compare steers only the row register and three flops.
  assign s1_read_way = read_data[1][465] && (read_data[1][464:448] == s1_addr[26:10]);
  assign s1_way = s1_forward ? forward_way : s1_read_way;

  // HIT AND INCREMENT
  // Both copies are selected and incremented side by side, so the forward mux comes last.
  assign s2_row = last_data;
  // A write needs the leaf attached, because a detached leaf is counted in no parent. A read takes
  // a detached leaf as it is, since it is clean and was verified when it was installed.
  assign s2_hit = s2_row[465] && (s2_row[464:448] == s2_addr[26:10]) && (!s2_write || s2_row[471]);
  assign s2_miss = s2_valid && !s2_hit;

  // The counter is selected a stage early, so s2 holds only the increment. The forwarded copy is
  // taken from s3_row_next, which is last_data itself unless s3 writes a slot.
  assign s1_slot = 8'b1 << s1_addr[2:0];

  always_comb begin
    s1_counter_way = '0;
    s1_counter_last = '0;
    for (int j = 0; j < 8; j++) begin
      for (int w = 0; w < 2; w++) begin
        s1_counter_way[w] = s1_counter_way[w] | ({56{s1_slot[j]}} & read_data[w][56*j +: 56]);
      end
      s1_counter_last = s1_counter_last | ({56{s1_slot[j]}} & s3_row_next[56*j +: 56]);
    end
  end


  always_comb begin
    s2_counter = ({56{s2_pick[0]}} & s2_counter_last)
               | ({56{s2_pick[1]}} & s2_counter_way[0])
               | ({56{s2_pick[2]}} & s2_counter_way[1]);
  end

  assign s2_counter_next = s2_counter + 56'd1;

  // The incremented counter is put into its row in s3, off the increment's path, and the row goes
  // to the macro from there.
  always_comb begin
    s3_row_next = last_data;
    for (int j = 0; j < 8; j++) begin
      if (s3_slot[j]) begin
        s3_row_next[56*j +: 56] = s3_version;
      end
    end
    s3_row_next[466] = 1'b1;
  end

  assign pop_req = s2_valid && s2_hit;

  // A hit makes its way the most recently used.
  assign hit_valid = pop_req;
  assign hit_set = s2_set;
  assign hit_way = s2_way;

  // RESPONSES
  // A hit goes straight out when the queue is empty; errors always pass through the queue.
  assign rsp_queued = (rsp_count != 3'd0);
  assign push_rsp = (s3_valid && (rsp_queued || !ver_rsp_ready)) || miss_error;
  assign push_version = s3_valid ? s3_version : '0;
  assign push_error = !s3_valid;
  assign pop_rsp = rsp_queued && ver_rsp_ready;

  assign ver_rsp_valid = rsp_queued || s3_valid;
  assign ver_rsp_version = rsp_queued ? rsp_version[rsp_head] : s3_version;
  assign ver_rsp_error = rsp_queued && rsp_error[rsp_head];

  // MERGED WRITES
  // A write leaves its row to the macro only when the next request is not a write of the same
  // leaf, which then takes the row from last_data and writes it two cycles later. So a stream of
  // writes to one leaf writes the macro once, and the bank cycles go to the fill engine. The row
  // can't be read from the macro in between: a version request on the leaf is forwarded, and the
  // fill engine reads a leaf set only once no request on it is left in s1 or s2.
  assign write_valid = s3_valid && s3_write && !s3_merge;
  assign write_way = s3_way;
  assign write_set = s3_set;
  // Row bits above the attached bit are never used, so they are neither kept nor written.
  assign write_data = {40'b0, s3_row_next};

  assign miss_valid = miss_pending;
  assign miss_addr = req_addr[req_head];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      req_tail <= '0;
      req_head <= '0;
      issue_index <= '0;
      req_count <= '0;
      req_issued <= '0;
      rsp_tail <= '0;
      rsp_head <= '0;
      rsp_count <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      last_valid <= 1'b0;
      miss_pending <= 1'b0;
      lock_busy <= 1'b0;
      s3_merge <= 1'b0;
    end else begin
      s3_merge <= pop_req
               && s2_write
               && issue_go
               && issue_write
               && (issue_addr[26:3] == s2_addr[26:3]);
      // queue pointers
      if (push_req) begin
        req_tail <= req_tail + 2'd1;
      end
      if (pop_req || miss_error) begin
        req_head <= req_head + 2'd1;
      end
      req_count <= req_count + {2'b0, push_req} - {2'b0, pop_req || miss_error};

      issue_index <= issue_index_next;
      if (s2_miss) begin
        req_issued <= '0;
      end else begin
        req_issued <= req_issued + {1'b0, issue_go} - {1'b0, pop_req};
      end

      if (push_rsp) begin
        rsp_tail <= rsp_tail + 2'd1;
      end
      if (pop_rsp) begin
        rsp_head <= rsp_head + 2'd1;
      end
      rsp_count <= rsp_count + {2'b0, push_rsp} - {2'b0, pop_rsp};

      lock_busy <= busy_next;

      // stages
      s1_valid <= issue_go && !s2_miss;
      s2_valid <= s1_valid;
      s3_valid <= pop_req;

      if (s2_miss) begin
        miss_pending <= 1'b1;
      end else if (miss_done || miss_error) begin
        miss_pending <= 1'b0;
      end

      // newest leaf touched
      // A leaf that missed is dropped, because the fill engine will write its set without a lock.
      // In s1 the way is not known early enough, so a sequencer write to either way drops it.
      if (s1_valid) begin
        last_valid <= !((other_write[0] && (other_write_row[0] == {1'b0, s1_set}))
                        || (other_write[1] && (other_write_row[1] == {1'b0, s1_set})));
      end else if (s2_miss) begin
        last_valid <= 1'b0;
      end else if (other_write[last_way] && (other_write_row[last_way] == {1'b0, last_set})) begin
        last_valid <= 1'b0;
      end
    end
  end

  // NEXT ENTRY
  // Both candidates are read out before the grant is known, which then only picks one, so the
  // bank arbiter stays off the entry select.
  assign issue_advance = issue_go && !s2_miss;
  assign advance_index = issue_index + 2'd1;

  always_comb begin
    if (s2_miss) begin
      stay_index = req_head;
    end else if (miss_error) begin
      stay_index = req_head + 2'd1;
    end else begin
      stay_index = issue_index;
    end
  end

  assign issue_index_next = issue_advance ? advance_index : stay_index;

  always_comb begin
    if (push_req && (req_tail == stay_index)) begin
      stay_write = ver_req_write;
      stay_addr = ver_req_addr;
    end else begin
      stay_write = req_write[stay_index];
      stay_addr = req_addr[stay_index];
    end
    if (push_req && (req_tail == advance_index)) begin
      advance_write = ver_req_write;
      advance_addr = ver_req_addr;
    end else begin
      advance_write = req_write[advance_index];
      advance_addr = req_addr[advance_index];
    end
  end

  assign stay_set = leaf_set(stay_addr[26:3]);
  assign advance_set = leaf_set(advance_addr[26:3]);

  // DATA
  // The entry to issue next is copied ahead, so the open-row check starts from flops.
  always_ff @(posedge clk) begin
    issue_write <= issue_advance ? advance_write : stay_write;
    issue_addr <= issue_advance ? advance_addr : stay_addr;
    issue_set <= issue_advance ? advance_set : stay_set;

    if (issue_go) begin
      s1_skip <= issue_skip;
      s1_write <= issue_write;
      s1_addr <= issue_addr;
      s1_set <= issue_set;
    end
    s2_write <= s1_write;
    s2_addr <= s1_addr;
    s2_set <= s1_set;
    s2_way <= s1_way;
    s2_pick <= {!s1_forward && s1_read_way, !s1_forward && !s1_read_way, s1_forward};
    s2_slot <= s1_slot;
    s2_counter_way <= s1_counter_way;
    s2_counter_last <= s1_counter_last;

    s3_write <= s2_write;
    s3_set <= s2_set;
    s3_way <= s2_way;
    s3_leaf <= s2_addr[26:3];
    s3_slot <= (pop_req && s2_write) ? s2_slot : '0;
    s3_version <= s2_write ? s2_counter_next : s2_counter;
    if (s1_valid) begin
      last_leaf <= s1_addr[26:3];
      last_set <= s1_set;
      last_way <= s1_way;
    end
  end

  // QUEUE ENTRIES
  // Entries load through clock gates, so their bits need no hold mux.
  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_req_entry
    logic gated_clk;
    logic write;
    logic [26:0] addr;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(push_req && (req_tail == 2'(i))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      write <= ver_req_write;
      addr <= ver_req_addr;
    end

    assign req_write[i] = write;
    assign req_addr[i] = addr;
  end

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : g_rsp_entry
    logic gated_clk;
    logic [55:0] version;
    logic error;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(push_rsp && (rsp_tail == 2'(i))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      version <= push_version;
      error <= push_error;
    end

    assign rsp_version[i] = version;
    assign rsp_error[i] = error;
  end

  // ROW REGISTER
  // A request loads its row at the end of s1 from the hit way, unless it is forwarded, and s3
  // updates it in place. Requests are two cycles apart, so when s1 replaces the row, s3 is writing the old
  // one to the macro in the same cycle. A forwarded row is kept as it is, or as s3 changes it.
  logic last_clk;

  assign row_from_macro = s1_valid && !s1_forward;

  mee_clock_gate u_last_gate (
    .clk(clk),
    .enable(row_from_macro || (s3_valid && s3_write)),
    .test_enable(test_mode),
    .gated_clk(last_clk));

  always_ff @(posedge last_clk) begin
    if (row_from_macro) begin
      last_data <= s1_read_way ? read_data[1] : read_data[0];
    end else begin
      last_data <= s3_row_next;
    end
  end

  merged_write_follows : assert property (@(posedge clk) disable iff (!rst_n || flush)
      (s3_valid && s3_merge) |-> (s1_valid && s1_write && s1_forward));

  open_row_kept : assert property (@(posedge clk) disable iff (!rst_n || flush)
      (s1_valid && s1_skip) |-> s1_forward);

endmodule
