// Fabric request steering to the slices, with key and version delivery in request order.
module mee_steer (
  input  logic         clk,
  input  logic         rst_n,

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

  // KEY TABLE
  output logic         key_rd_en,
  output logic [6:0]   key_rd_id,
  input  logic [127:0] key_rd_key,
  input  logic         key_rd_blocked,
  input  logic         rekey_hold,
  input  logic [6:0]   rekey_key_id,
  output logic         rekey_drained
);

  import mee_pkg::*;

  localparam int PENDING_DEPTH = 48;        // writes that a slice line buffer holds
  localparam int PENDING_COUNT_W = $clog2(PENDING_DEPTH + 1);
  localparam int FLIGHT_DEPTH = 4 * HOST_CTX_DEPTH;
  localparam int FLIGHT_COUNT_W = $clog2(FLIGHT_DEPTH + 1);
  localparam int UNREAD_W = $clog2(PENDING_DEPTH + HOST_CTX_DEPTH + 1);

  typedef struct packed {
    logic         write;
    logic [26:0]  addr;
    logic [6:0]   key_id;
    logic [7:0]   id;
    logic [511:0] data;
  } request_t;

  typedef struct packed {
    logic         write;
    logic [26:0]  addr;
    logic [6:0]   key_id;
  } pending_t;

  typedef struct packed {
    logic [1:0]   slice;
    logic [6:0]   key_id;
  } flight_t;

  // FABRIC PORT FLOPS
  // The port flops carry no reset so that nothing stands in front of them. The valid is
  // qualified by the ready level that the fabric saw in the same cycle.
  logic in_valid_raw;
  request_t in_request;
  logic ready_seen;
  logic in_valid;

  always_ff @(posedge clk) begin
    in_valid_raw <= fab_req_valid;
    in_request.write <= fab_req_write;
    in_request.addr <= fab_req_addr;
    in_request.key_id <= fab_req_key_id;
    in_request.id <= fab_req_id;
    in_request.data <= fab_req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= fab_req_ready;
    end
  end

  assign in_valid = in_valid_raw && ready_seen;

  // REQUEST QUEUE
  logic head_valid;
  request_t head;
  logic head_done;
  logic [4:0] queue_count;

  mee_queue #(
    .WIDTH($bits(request_t)),
    .DEPTH(FAB_REQ_DEPTH),
    .BYPASS(1'b1)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_request),
    .head_valid(head_valid),
    .head_data(head),
    .pop(head_done),
    .count(queue_count));

  // FABRIC READY AND CREDITS
  // Ready rises only with the queue empty, because the fabric loads its full credit count then.
  logic queue_idle;

  assign queue_idle = (queue_count == '0) && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_ready <= 1'b0;
      fab_req_credit <= 1'b0;
    end else begin
      fab_req_ready <= cfg_enable && !wipe_busy && (&slice_ready) && (fab_req_ready || queue_idle);
      fab_req_credit <= head_done && fab_req_ready;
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
  // A request goes to its slice at once, before its key and version are known.
  logic [1:0] head_slice;
  logic head_beat;                          // second beat of a write is next
  logic head_last;
  logic head_blocked;
  logic pending_full;
  logic issue;

  assign head_slice = head.addr[7:6];
  assign head_last = !head.write || head_beat;
  assign head_blocked = rekey_hold && (head.key_id == rekey_key_id) && !head_beat;
  assign issue = head_valid && req_credit_ok[head_slice] && slice_ready[head_slice] && !head_blocked && !pending_full;
  assign head_done = issue && head_last;
  assign req_send = issue ? (4'b0001 << head_slice) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= 1'b0;
      host_req_valid <= '0;
    end else begin
      if (issue) begin
        head_beat <= head.write && !head_beat;
      end
      host_req_valid <= req_send;
    end
  end

  // The payload flops follow the head without waiting for the issue decision, because
  // host_req_valid alone marks a beat.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      host_req_write <= head.write;
      host_req_last <= head_last;
      host_req_addr <= head.addr;
      host_req_key_id <= head.key_id;
      host_req_id <= head.id;
      host_req_data <= head_beat ? head.data[511:256] : head.data[255:0];
    end
  end

  // VERSION QUEUES
  // Issued requests wait per slice for their version request, which is sent only once the
  // slice has a context entry for its answer. A slice takes contexts only as fast as it
  // encrypts, so a backlog in one slice never holds up another's.
  pending_t pending_entry;
  logic [3:0] pending_valid;
  pending_t pending_head [4];
  logic [3:0] pending_room;
  logic [3:0] ctx_credit_ok;
  logic [3:0] ver_grant;
  logic [1:0] ver_slice;
  logic ver_send;
  logic ver_load;
  logic flight_full;

  assign pending_full = !pending_room[head_slice];

  // Issued requests pass one register on the way to their queue, which keeps the issue
  // decision off the queues' write enables. Room is kept for that entry.
  logic staged_valid;
  logic [1:0] staged_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      staged_slice <= head_slice;
      pending_entry.write <= head.write;
      pending_entry.addr <= head.addr;
      pending_entry.key_id <= head.key_id;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_pending
    logic [PENDING_COUNT_W-1:0] pending_count;
    logic [3:0] credit_count;

    mee_queue #(
      .WIDTH($bits(pending_t)),
      .DEPTH(PENDING_DEPTH),
      .BYPASS(1'b0)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(staged_valid && (staged_slice == 2'(s))),
      .in_data(pending_entry),
      .head_valid(pending_valid[s]),
      .head_data(pending_head[s]),
      .pop(ver_grant[s]),
      .count(pending_count));

    assign pending_room[s] = (pending_count < PENDING_COUNT_W'(PENDING_DEPTH - 1));

    // The context credit is spent when the version request leaves, so every answer finds room.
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
      .send(ver_grant[s]),
      .count(credit_count));

    assign ctx_credit_ok[s] = (credit_count != '0);
  end

  // VERSION REQUEST
  mee_rr_arbiter #(
    .N(4)
  ) u_ver_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(pending_valid & ctx_credit_ok & {4{ver_load && !flight_full}}),
    .advance(1'b1),
    .grant(ver_grant));

  always_comb begin
    ver_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (ver_grant[s]) begin
        ver_slice = 2'(s);
      end
    end
  end

  // The request leaves from flops, so the tree sees no path through the pending queues.
  assign ver_load = !ver_req_valid || ver_req_ready;
  assign ver_send = |ver_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ver_req_valid <= 1'b0;
    end else if (ver_load) begin
      ver_req_valid <= ver_send;
    end
  end

  always_ff @(posedge clk) begin
    if (ver_send) begin
      ver_req_write <= pending_head[ver_slice].write;
      ver_req_addr <= pending_head[ver_slice].addr;
    end
  end

  // VERSIONS IN FLIGHT
  flight_t flight_entry;
  flight_t flight_head;
  logic flight_valid;
  logic ctx_take;
  logic [FLIGHT_COUNT_W-1:0] flight_count;

  mee_shift_queue #(
    .WIDTH($bits(flight_t)),
    .DEPTH(FLIGHT_DEPTH)
  ) u_flight_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(ver_send),
    .push_data(flight_entry),
    .head_valid(flight_valid),
    .head_data(flight_head),
    .pop(ctx_take),
    .count(flight_count));

  assign flight_entry.slice = ver_slice;
  assign flight_entry.key_id = pending_head[ver_slice].key_id;
  assign flight_full = (flight_count == FLIGHT_COUNT_W'(FLIGHT_DEPTH));

  // KEY READ
  // The version response is taken together with the key read, and the context flops follow
  // one cycle later with the key.
  logic [3:0] ctx_send;
  logic stage_valid;
  logic [1:0] stage_slice;
  logic [55:0] stage_version;
  logic stage_error;

  assign ver_rsp_ready = flight_valid && !key_rd_blocked;
  assign ctx_take = ver_rsp_valid && ver_rsp_ready;
  assign ctx_send = ctx_take ? (4'b0001 << flight_head.slice) : 4'b0000;
  assign key_rd_en = ctx_take;
  assign key_rd_id = flight_head.key_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ctx_take;
    end
  end

  always_ff @(posedge clk) begin
    stage_slice <= flight_head.slice;
    stage_version <= ver_rsp_version;
    stage_error <= ver_rsp_error;
  end

  // CONTEXT OUT
  // The key flops are reset so that a test_mode entry clears them before any scan shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ctx_valid <= '0;
      host_ctx_key <= '0;
    end else begin
      host_ctx_valid <= stage_valid ? (4'b0001 << stage_slice) : 4'b0000;
      if (stage_valid) begin
        host_ctx_key <= key_rd_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      host_ctx_version <= stage_version;
      host_ctx_error <= stage_error;
    end
  end

  // REKEY DRAIN
  // Requests issued before the hold still read the old key. Each slice's number of them is
  // taken when the hold rises and counted down with that slice's key reads, which follow
  // its issue order.
  logic hold_seen;
  logic [3:0] slice_drained;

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

    assign issued = head_done && (head_slice == 2'(s));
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

  assign rekey_drained = hold_seen && (&slice_drained);

endmodule
