// Fabric request steering to the slices, with key and version delivery in request order.
module mee_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,            // rst_n pin, asynchronous
  input  logic         test_mode,

  // FABRIC REQUEST
  input  logic         fab_req_valid,
  input  logic         fab_req_write,
  input  logic [26:0]  fab_req_addr,
  input  logic [6:0]   fab_req_key_id,
  input  logic [7:0]   fab_req_id,
  input  logic [511:0] fab_req_data,
  output logic         fab_req_ready,
  output logic         fab_req_credit,

  // ENGINE STATE
  input  logic         cfg_enable,
  input  logic         wipe_busy,
  input  logic [3:0]   slice_ready,

  // SLICE REQUEST BEATS
  output logic [3:0]   host_req_valid,
  output logic         host_req_write,
  output logic         host_req_last,
  output logic [26:0]  host_req_addr,
  output logic [6:0]   host_req_key_id,
  output logic [7:0]   host_req_id,
  output logic [255:0] host_req_data,
  input  logic [3:0]   host_req_credit,

  // SLICE CONTEXT
  output logic [3:0]   host_ctx_valid,
  output logic [127:0] host_ctx_key,
  output logic [55:0]  host_ctx_version,
  output logic         host_ctx_error,
  input  logic [3:0]   host_ctx_credit,

  // VERSION SERVICE
  output logic         ver_req_valid,
  input  logic         ver_req_ready,
  output logic         ver_req_write,
  output logic [26:0]  ver_req_addr,
  input  logic         ver_rsp_valid,
  output logic         ver_rsp_ready,
  input  logic [55:0]  ver_rsp_version,
  input  logic         ver_rsp_error,
  output logic         ver_ask_valid,        // a version request joins the queue, a cycle late
  output logic [23:0]  ver_ask_leaf,

  // KEY TABLE
  output logic         key_rd_en,
  output logic [6:0]   key_rd_id,
  input  logic [127:0] key_rd_key,
  input  logic         key_rd_block_ahead,   // the key table's macros may be written two cycles on
  input  logic         rekey_hold,
  input  logic [6:0]   rekey_key_id,
  output logic         rekey_drained
);

  import mee_pkg::*;

  localparam int POOL_DEPTH = 84;           // answered versions of all slices, see the sizing notes
  localparam int POOL_W = $clog2(POOL_DEPTH);
  localparam int POOL_COUNT_W = $clog2(POOL_DEPTH + 1);
  localparam int VERSION_DEPTH = 8;         // version requests not yet taken by the tree
  localparam int VERSION_COUNT_W = $clog2(VERSION_DEPTH + 1);
  localparam int FLIGHT_DEPTH = 8;          // version requests in the tree
  localparam int FLIGHT_COUNT_W = $clog2(FLIGHT_DEPTH + 1);
  localparam int UNREAD_W = 7;              // issued requests of one slice without a context
  localparam int QUEUE_COUNT_W = $clog2(FAB_REQ_DEPTH + 1);
  localparam int SIDE_DEPTH = 20;           // reads held back from a busy slice
  localparam int SIDE_W = $clog2(SIDE_DEPTH);

  typedef struct packed {
    logic         write;
    logic [26:0]  addr;
    logic [6:0]   key_id;
    logic [7:0]   id;
    logic [511:0] data;
  } request_t;

  // REQUEST QUEUE
  // Requests are written from the pins straight into the queue entries, and the head is taken
  // from the entries only, so no path runs from a pin to the slices.
  logic in_valid;
  request_t in_request;
  logic head_valid;
  request_t head;
  logic head_done;
  logic [QUEUE_COUNT_W-1:0] queue_count;

  assign in_valid = fab_req_valid && fab_req_ready;
  assign in_request.write = fab_req_write;
  assign in_request.addr = fab_req_addr;
  assign in_request.key_id = fab_req_key_id;
  assign in_request.id = fab_req_id;
  assign in_request.data = fab_req_data;

  mee_queue #(
    .WIDTH($bits(request_t)),
    .DEPTH(FAB_REQ_DEPTH),
    .BYPASS(1'b0)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_data(in_request),
    .head_valid(head_valid),
    .head_data(head),
    .pop(head_done),
    .count(queue_count));

  // FABRIC READY AND CREDITS
  // Ready rises only with the queue empty, because the fabric loads its full credit count then.
  // The flops hold the inverted level, so that their inverted output drives the pins.
  logic ready_inverted;
  logic credit_inverted;
  logic ready_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_inverted <= 1'b1;
      credit_inverted <= 1'b1;
    end else begin
      ready_inverted <= !(cfg_enable && !wipe_busy && (&slice_up) && (fab_req_ready || (queue_count == '0)));
      credit_inverted <= !(head_done && fab_req_ready);
    end
  end

  // The ready flop is reset two edges after rst_n is asserted, so the pin is also gated by a
  // reset synchroniser of its own, which falls at once and stays out of the long reset tree.
  mee_reset_sync u_ready_reset_sync (
    .clk(clk),
    .rst_in_n(pin_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ready_rst_n));

  assign fab_req_ready = !ready_inverted && ready_rst_n;
  assign fab_req_credit = !credit_inverted;

  // Slice ready is a level from the slice pins, registered before it reaches the issue logic.
  logic [3:0] slice_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_up <= '0;
    end else begin
      slice_up <= slice_ready;
    end
  end

  // SLICE REQUEST CREDITS
  logic [3:0] req_credit_ok;
  logic [3:0] req_send;

  for (genvar s = 0; s < 4; s++) begin : g_req_credit
    logic [3:0] count;

    mee_link_credit #(
      .DEPTH(HOST_REQ_DEPTH),
      .START_FULL(1'b1),
      .SEND_W(1)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .load(1'b0),
      .clear(1'b0),
      .credit(host_req_credit[s]),
      .send(req_send[s]),
      .count(count));

    assign req_credit_ok[s] = (count != '0);
  end

  // ISSUE
  // A request goes to its slice at once, before its key and version are known. A read whose slice
  // has no credit, or still has reads in the side pool, moves to the side pool instead, so that it
  // never holds up the other slices. A write waits at the head.
  logic [1:0] head_slice;
  logic head_beat;                          // second beat of a write is next
  logic head_last;
  logic head_blocked;
  logic issue;
  logic move;
  logic [3:0] head_send;
  logic [3:0] side_waiting;
  logic [3:0] side_grant;
  logic side_alloc_valid;
  logic side_pop_valid;                     // a granted side-pool read takes the payload flops
  logic [1:0] side_pop_slice;

  assign head_slice = head.addr[7:6];
  assign head_last = !head.write || head_beat;
  assign head_blocked = rekey_hold && (head.key_id == rekey_key_id) && !head_beat;
  assign issue = head_valid && req_credit_ok[head_slice] && slice_up[head_slice] && !head_blocked
                 && (version_room || !head_last) && !side_waiting[head_slice] && !side_pop_valid;
  assign move = head_valid && !head.write && !head_blocked && version_room && side_alloc_valid
                && (side_waiting[head_slice] || !req_credit_ok[head_slice]);
  assign head_done = (issue && head_last) || move;
  assign head_send = issue ? (4'b0001 << head_slice) : 4'b0000;
  assign req_send = head_send | side_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= 1'b0;
      host_req_valid <= '0;
    end else begin
      if (issue) begin
        head_beat <= head.write && !head_beat;
      end
      host_req_valid <= head_send | (side_pop_valid ? (4'b0001 << side_pop_slice) : 4'b0000);
    end
  end

  // SIDE POOL
  // Reads held back from their slice wait in one pool shared by the slices, as a linked list per
  // slice in fabric order. Their versions have been asked for when they left the request queue.
  typedef struct packed {
    logic [18:0] addr_high;                 // addr[26:8], the slice comes from the list
    logic [5:0]  addr_low;
    logic [6:0]  key_id;
    logic [7:0]  id;
  } side_t;

  side_t side_in;
  side_t side_entry [SIDE_DEPTH];
  logic [SIDE_W-1:0] side_next [SIDE_DEPTH];
  logic [SIDE_DEPTH-1:0] side_free;
  logic [3:0][SIDE_W-1:0] side_list_head;
  logic [3:0][SIDE_W-1:0] side_list_tail;
  logic [3:0] side_request;
  logic [1:0] side_grant_slice;
  logic [SIDE_W-1:0] side_pop_index;
  logic [SIDE_W-1:0] side_pop_next;
  side_t side_read;

  assign side_in.addr_high = head.addr[26:8];
  assign side_in.addr_low = head.addr[5:0];
  assign side_in.key_id = head.key_id;
  assign side_in.id = head.id;

  // The next entry to take is chosen a cycle ahead, from the lowest and the highest free entry,
  // so that a move reaches only a small multiplexer and never the finders.
  logic [SIDE_DEPTH-1:0] side_alloc_onehot;
  logic [SIDE_W-1:0] side_alloc_index;
  logic [SIDE_DEPTH-1:0] side_lowest;
  logic [SIDE_DEPTH-1:0] side_highest;
  logic side_alloc_lowest;

  always_comb begin
    side_lowest = '0;
    for (int i = SIDE_DEPTH - 1; i >= 0; i--) begin
      if (side_free[i]) begin
        side_lowest = '0;
        side_lowest[i] = 1'b1;
      end
    end
  end

  always_comb begin
    side_highest = '0;
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      if (side_free[i]) begin
        side_highest = '0;
        side_highest[i] = 1'b1;
      end
    end
  end

  always_comb begin
    side_alloc_index = '0;
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      if (side_alloc_onehot[i]) begin
        side_alloc_index = side_alloc_index | SIDE_W'(i);
      end
    end
  end

  assign side_alloc_lowest = (side_lowest == side_alloc_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_free <= '1;
      side_alloc_onehot <= SIDE_DEPTH'(1);
      side_alloc_valid <= 1'b1;
    end else begin
      for (int i = 0; i < SIDE_DEPTH; i++) begin
        if (move && side_alloc_onehot[i]) begin
          side_free[i] <= 1'b0;
        end else if (side_pop_valid && (side_pop_index == SIDE_W'(i))) begin
          side_free[i] <= 1'b1;
        end
      end
      side_alloc_onehot <= (move && side_alloc_lowest) ? side_highest : side_lowest;
      side_alloc_valid <= move ? (|(side_free & ~side_alloc_onehot)) : (|side_free);
    end
  end

  // The entry to take next samples the head in every cycle, and the tail of every list samples
  // the index of that entry, so a move is stored and linked with clock enables from flops alone.
  for (genvar i = 0; i < SIDE_DEPTH; i++) begin : g_side
    logic entry_clk;
    logic link_clk;
    logic tail;
    side_t entry;
    logic [SIDE_W-1:0] next;

    mee_clock_gate u_entry_gate (
      .clk(clk),
      .enable(side_alloc_onehot[i] && side_alloc_valid),
      .test_enable(test_mode),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      entry <= side_in;
    end

    always_comb begin
      tail = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (side_waiting[s] && (side_list_tail[s] == SIDE_W'(i))) begin
          tail = 1'b1;
        end
      end
    end

    mee_clock_gate u_link_gate (
      .clk(clk),
      .enable(tail),
      .test_enable(test_mode),
      .gated_clk(link_clk));

    always_ff @(posedge link_clk) begin
      next <= side_alloc_index;
    end

    assign side_entry[i] = entry;
    assign side_next[i] = next;
  end

  // Lists
  // A list's head and tail are equal when one entry is left to grant. A granted entry is read in
  // the next cycle, and its list is not granted again until its head has moved on.
  for (genvar s = 0; s < 4; s++) begin : g_side_list
    logic pushed;
    logic popping;
    logic one_left;

    assign pushed = move && (head_slice == 2'(s));
    assign popping = side_pop_valid && (side_pop_slice == 2'(s));
    assign one_left = (side_list_head[s] == side_list_tail[s]);
    assign side_request[s] = side_waiting[s] && req_credit_ok[s] && slice_up[s] && !popping;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_list_head[s] <= '0;
        side_list_tail[s] <= '0;
        side_waiting[s] <= 1'b0;
      end else begin
        if (pushed && !side_waiting[s]) begin
          side_list_head[s] <= side_alloc_index;
        end else if (popping) begin
          side_list_head[s] <= side_pop_next;
        end
        if (pushed) begin
          side_list_tail[s] <= side_alloc_index;
        end
        side_waiting[s] <= pushed || (side_waiting[s] && !(side_grant[s] && one_left));
      end
    end
  end

  // Grant
  // A side-pool read takes its credit at the grant and the payload flops in the next cycle, in
  // which the head holds back.
  mee_rr_arbiter #(
    .N(4)
  ) u_side_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(side_request),
    .advance(1'b1),
    .grant(side_grant));

  always_comb begin
    side_grant_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (side_grant[s]) begin
        side_grant_slice = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_pop_valid <= 1'b0;
    end else begin
      side_pop_valid <= |side_grant;
    end
  end

  always_ff @(posedge clk) begin
    side_pop_slice <= side_grant_slice;
    side_pop_index <= side_list_head[side_grant_slice];
  end

  assign side_read = side_entry[side_pop_index];
  assign side_pop_next = side_next[side_pop_index];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(move && !(|(side_alloc_onehot & side_free))));
      assert (!(side_pop_valid && side_free[side_pop_index]));
    end
  end

  // REQUEST PAYLOAD
  // The payload flops follow the head in every cycle that no side-pool read takes them, because
  // host_req_valid alone marks a beat. The data flops hold the inverted beat, because the
  // library's flops have only an inverted output, which then drives the slice pins without an
  // inverter. A read's data is never used, so they follow the head even then.
  logic [255:0] req_data_inverted;

  always_ff @(posedge clk) begin
    if (side_pop_valid) begin
      host_req_write <= 1'b0;
      host_req_last <= 1'b1;
      host_req_addr <= {side_read.addr_high, side_pop_slice, side_read.addr_low};
      host_req_key_id <= side_read.key_id;
      host_req_id <= side_read.id;
    end else begin
      host_req_write <= head.write;
      host_req_last <= head_last;
      host_req_addr <= head.addr;
      host_req_key_id <= head.key_id;
      host_req_id <= head.id;
    end
    req_data_inverted <= ~(head_beat ? head.data[511:256] : head.data[255:0]);
  end

  assign host_req_data = ~req_data_inverted;

  // VERSION REQUESTS
  // Versions are asked for in issue order over all slices, so that the tree sees the fabric's own
  // order. A stream in address order then stays one ascending run, which the tree fetches ahead.
  typedef struct packed {
    logic        write;
    logic [26:0] addr;
    logic [6:0]  key_id;
  } version_t;

  typedef struct packed {
    logic [6:0]  key_id;
    logic [1:0]  slice;
  } flight_t;

  version_t version_entry;
  version_t version_head;
  logic version_valid;
  logic version_room;
  logic [VERSION_COUNT_W-1:0] version_count;
  logic ver_sent;
  logic flight_room;
  logic push;

  // A request asks for its version with its last beat, so its key is never read before the slice
  // holds the whole write and reports it to a rekey. A read moved to the side pool asks at once.
  assign push = head_done;

  assign version_entry.write = head.write;
  assign version_entry.addr = head.addr;
  assign version_entry.key_id = head.key_id;
  assign version_room = (version_count != VERSION_COUNT_W'(VERSION_DEPTH));

  mee_queue #(
    .WIDTH($bits(version_t)),
    .DEPTH(VERSION_DEPTH),
    .BYPASS(1'b0)
  ) u_version_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(push),
    .in_data(version_entry),
    .head_valid(version_valid),
    .head_data(version_head),
    .pop(ver_sent),
    .count(version_count));

  // The tree follows ascending runs from here, ahead of its own queue, so that a run whose first
  // leaf misses is found while that miss still waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ver_ask_valid <= 1'b0;
    end else begin
      ver_ask_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    ver_ask_leaf <= head.addr[26:3];
  end

  assign ver_req_valid = version_valid && flight_room;
  assign ver_req_write = version_head.write;
  assign ver_req_addr = version_head.addr;
  assign ver_sent = ver_req_valid && ver_req_ready;

  // VERSIONS IN FLIGHT
  flight_t flight_entry;
  flight_t flight_head;
  logic flight_valid;
  logic [FLIGHT_COUNT_W-1:0] flight_count;
  logic answer_take;

  assign flight_entry.key_id = version_head.key_id;
  assign flight_entry.slice = version_head.addr[7:6];

  mee_shift_queue #(
    .WIDTH($bits(flight_t)),
    .DEPTH(FLIGHT_DEPTH)
  ) u_flight_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(ver_sent),
    .push_data(flight_entry),
    .head_valid(flight_valid),
    .head_data(flight_head),
    .pop(answer_take),
    .count(flight_count));

  assign flight_room = (flight_count != FLIGHT_COUNT_W'(FLIGHT_DEPTH));
  assign ver_rsp_ready = flight_valid && alloc_valid;
  assign answer_take = ver_rsp_valid && ver_rsp_ready;

  // An answer takes a free pool entry when it comes and is written there one cycle later, from
  // flops, together with the link to its slice's list.
  logic answer_valid;
  logic [POOL_W-1:0] answer_index;
  logic [1:0] answer_slice;
  logic [6:0] answer_key_id;
  logic [55:0] answer_version;
  logic answer_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer_take;
    end
  end

  always_ff @(posedge clk) begin
    answer_index <= alloc_index;
    answer_slice <= flight_head.slice;
    answer_key_id <= flight_head.key_id;
    answer_version <= ver_rsp_version;
    answer_error <= ver_rsp_error;
  end

  // PENDING POOL
  // Answered versions wait for their slice in one pool shared by the slices, as a linked list
  // per slice in issue order. A slice takes contexts only as fast as it encrypts, so a backlog in
  // one slice never holds up another's, and the pool only needs to hold the sum of the backlogs
  // that a stream in address order leaves, not four times the largest one. While the pool is
  // full the tree holds its answers and the version queue fills behind them.
  logic [63:0] pool_answer [POOL_DEPTH];      // {key ID, error, version}
  logic [POOL_W-1:0] pool_next [POOL_DEPTH];
  logic [POOL_DEPTH-1:0] pool_free;
  logic [POOL_W-1:0] alloc_index;
  logic [3:0][POOL_W-1:0] list_head;
  logic [3:0][POOL_W-1:0] list_tail;
  logic [3:0][POOL_COUNT_W-1:0] list_count;
  logic [3:0] ctx_credit_ok;
  logic [3:0] ctx_grant;
  logic [3:0] ctx_request;
  logic [1:0] grant_slice;
  logic pop_valid;                          // a granted entry leaves the pool this cycle
  logic [1:0] pop_slice;
  logic [POOL_W-1:0] pop_index;
  logic [POOL_W-1:0] pop_next;

  // The two lowest free entries are found from flops, and the next entry to fill is picked
  // from them with the answer alone, so the tree's valid reaches only a small multiplexer.
  // The list links and the frees of read entries follow one cycle later from flops. An entry
  // freed in the cycle of an answer that takes the last one is found a cycle later.
  logic [POOL_DEPTH-1:0] alloc_onehot;
  logic alloc_valid;
  logic [POOL_DEPTH-1:0] first_free;
  logic [POOL_DEPTH-1:0] second_free;
  logic [POOL_DEPTH-1:0] alloc_next;
  logic free_q;
  logic [POOL_W-1:0] free_index_q;

  always_comb begin
    first_free = '0;
    for (int i = POOL_DEPTH - 1; i >= 0; i--) begin
      if (pool_free[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  always_comb begin
    second_free = '0;
    for (int i = POOL_DEPTH - 1; i >= 0; i--) begin
      if (pool_free[i] && !first_free[i]) begin
        second_free = '0;
        second_free[i] = 1'b1;
      end
    end
  end

  logic alloc_first;                        // the next answer takes the lowest free entry

  assign alloc_first = (first_free == alloc_onehot);
  assign alloc_next = (answer_take && alloc_first) ? second_free : first_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_free <= '1;
      alloc_onehot <= POOL_DEPTH'(1);
      alloc_valid <= 1'b1;
      free_q <= 1'b0;
    end else begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        if (answer_take && alloc_onehot[i]) begin
          pool_free[i] <= 1'b0;
        end else if (free_q && (free_index_q == POOL_W'(i))) begin
          pool_free[i] <= 1'b1;
        end
      end
      alloc_onehot <= alloc_next;
      alloc_valid <= (answer_take && alloc_first) ? (|second_free) : (|first_free);
      free_q <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= pop_index;
  end

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (alloc_onehot[i]) begin
        alloc_index = alloc_index | POOL_W'(i);
      end
    end
  end

  // Links
  // An answer is linked behind its list's tail in the cycle in which it is written. The tail to
  // link from is found a cycle earlier, when the answer is taken, so every link has a clock gate
  // whose enable comes from flops.
  logic link_valid;
  logic [POOL_W-1:0] link_index;
  logic [3:0][POOL_COUNT_W-1:0] list_count_next;
  logic take_follows;                       // the answer taken joins the list of the one written

  assign take_follows = answer_valid && (answer_slice == flight_head.slice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= answer_take && (list_count_next[flight_head.slice] != '0);
    end
  end

  always_ff @(posedge clk) begin
    link_index <= take_follows ? answer_index : list_tail[flight_head.slice];
  end

  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_pool
    logic answer_clk;
    logic link_clk;
    logic [63:0] answer;
    logic [POOL_W-1:0] next;

    mee_clock_gate u_answer_gate (
      .clk(clk),
      .enable(answer_valid && (answer_index == POOL_W'(i))),
      .test_enable(test_mode),
      .gated_clk(answer_clk));

    always_ff @(posedge answer_clk) begin
      answer <= {answer_key_id, answer_error, answer_version};
    end

    mee_clock_gate u_link_gate (
      .clk(clk),
      .enable(link_valid && (link_index == POOL_W'(i))),
      .test_enable(test_mode),
      .gated_clk(link_clk));

    always_ff @(posedge link_clk) begin
      next <= answer_index;
    end

    assign pool_answer[i] = answer;
    assign pool_next[i] = next;
  end

  // An entry is granted in one cycle and read in the next, so the arbiter never drives the pool's
  // read multiplexers. A list's count leaves out granted entries, and a list is not granted again
  // while its head is being read.
  assign pop_next = pool_next[pop_index];

  for (genvar s = 0; s < 4; s++) begin : g_list
    logic pushed;
    logic popping;
    logic [POOL_COUNT_W-1:0] count_next;
    logic waiting;                          // entries left to grant, kept as a flop

    // An entry joins its list in the cycle in which it is written, so every listed entry holds
    // its answer by the time it can be granted.
    assign pushed = answer_valid && (answer_slice == 2'(s));
    assign popping = pop_valid && (pop_slice == 2'(s));

    assign ctx_request[s] = waiting && ctx_credit_ok[s] && !popping && !key_rd_block_ahead;

    assign count_next = list_count[s] + POOL_COUNT_W'(pushed) - POOL_COUNT_W'(ctx_grant[s]);
    assign list_count_next[s] = count_next;

    // A push onto a list with no entry left to grant starts it afresh, even while its last
    // granted entry is being read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_head[s] <= '0;
        list_tail[s] <= '0;
        list_count[s] <= '0;
        waiting <= 1'b0;
      end else begin
        if (pushed && (list_count[s] == '0)) begin
          list_head[s] <= answer_index;
        end else if (popping) begin
          list_head[s] <= pop_next;
        end
        if (pushed) begin
          list_tail[s] <= answer_index;
        end
        list_count[s] <= count_next;
        waiting <= (count_next != '0);
      end
    end

    // The context credit is spent at the grant, so every context finds room.
    logic [3:0] credit_count;

    mee_link_credit #(
      .DEPTH(HOST_CTX_DEPTH),
      .START_FULL(1'b1),
      .SEND_W(1)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .load(1'b0),
      .clear(1'b0),
      .credit(host_ctx_credit[s]),
      .send(ctx_grant[s]),
      .count(credit_count));

    assign ctx_credit_ok[s] = (credit_count != '0);
  end

  // CONTEXT GRANT
  mee_rr_arbiter #(
    .N(4)
  ) u_ctx_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(ctx_request),
    .advance(1'b1),
    .grant(ctx_grant));

  always_comb begin
    grant_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (ctx_grant[s]) begin
        grant_slice = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= |ctx_grant;
    end
  end

  always_ff @(posedge clk) begin
    pop_slice <= grant_slice;
    pop_index <= list_head[grant_slice];
  end

  // KEY READ
  // The entry's key ID is read into flops, the key is read from them in the next cycle, and the
  // context flops follow one cycle later with the key. The version goes from the entry straight
  // into the context flops, since an entry is not written again until two cycles after that.
  // A grant is held off when the key table's macros may be written in the cycle of its key read.
  logic [3:0] ctx_send;
  logic read_valid;
  logic [1:0] read_slice;
  logic [POOL_W-1:0] read_index;
  logic [6:0] read_key_id;
  logic stage_valid;
  logic [1:0] stage_slice;
  logic [POOL_W-1:0] stage_index;
  logic [63:0] stage_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      read_valid <= pop_valid;
      stage_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= pop_slice;
    read_index <= pop_index;
    read_key_id <= pool_answer[pop_index][63:57];
    stage_slice <= read_slice;
    stage_index <= read_index;
  end

  assign stage_answer = pool_answer[stage_index];

  assign ctx_send = read_valid ? (4'b0001 << read_slice) : 4'b0000;
  assign key_rd_en = read_valid;
  assign key_rd_id = read_key_id;

  // CONTEXT OUT
  // The key flops are reset so that a test_mode entry clears them before any scan shift. Key and
  // version are held inverted, as the request data is.
  logic [127:0] ctx_key_inverted;
  logic [55:0] ctx_version_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ctx_valid <= '0;
      ctx_key_inverted <= '1;
    end else begin
      host_ctx_valid <= stage_valid ? (4'b0001 << stage_slice) : 4'b0000;
      if (stage_valid) begin
        ctx_key_inverted <= ~key_rd_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    ctx_version_inverted <= ~stage_answer[55:0];
    host_ctx_error <= stage_answer[56];
  end

  assign host_ctx_key = ~ctx_key_inverted;
  assign host_ctx_version = ~ctx_version_inverted;

  // REKEY DRAIN
  // Requests issued before the hold still read the old key. Each slice's number of them is
  // taken when the hold rises and counted down with that slice's key reads, which follow
  // its issue order. A side-pool read counts from its move, since its key can be read before it
  // reaches the slice.
  logic hold_seen;
  logic [3:0] slice_drained;
  logic issued_valid;
  logic [1:0] issued_slice;

  // Issues are counted one cycle late to keep the counters off the issue path. A request
  // issued in the cycle before the hold rises is still counted when the hold is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_slice <= '0;
    end else begin
      issued_valid <= (issue && !head_beat) || move;
      issued_slice <= head_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
    end else begin
      hold_seen <= rekey_hold;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_drain
    logic [UNREAD_W-1:0] unread;
    logic [UNREAD_W-1:0] unread_next;
    logic [UNREAD_W-1:0] drain_count;
    logic issued;

    assign issued = issued_valid && (issued_slice == 2'(s));
    assign unread_next = unread + UNREAD_W'(issued) - UNREAD_W'(ctx_send[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unread <= '0;
        drain_count <= '0;
      end else begin
        unread <= unread_next;
        if (rekey_hold && !hold_seen) begin
          drain_count <= unread_next;
        end else if (ctx_send[s] && (drain_count != '0)) begin
          drain_count <= drain_count - 1'b1;
        end
      end
    end

    assign slice_drained[s] = (drain_count == '0);
  end

  // The drain is skipped while ENABLE is clear, because every fabric request has then been
  // answered. Only known-zero reads are answered before their key read, and their contexts, which
  // the tree holds until the next enable, are dropped unused in the slice.
  assign rekey_drained = hold_seen && ((&slice_drained) || !cfg_enable);

endmodule
