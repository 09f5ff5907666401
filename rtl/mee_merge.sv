// Slice responses merged onto the fabric, and slice and tree DRAM traffic merged onto the south link.
module mee_merge (
  input  logic              clk,
  input  logic              rst_n,               // core reset
  input  logic              link_rst_n,          // slice links, also dropped by a wipe
  input  logic              wipe,
  input  logic              cfg_enable,
  input  logic              wipe_busy,

  // SLICE RESPONSES
  input  logic [3:0]        host_rsp_valid,
  input  logic [3:0]        host_rsp_last,
  input  logic [3:0]        host_rsp_zero,
  input  logic [3:0][7:0]   host_rsp_id,
  input  logic [3:0][1:0]   host_rsp_status,
  input  logic [3:0][255:0] host_rsp_data,
  output logic [3:0]        host_rsp_credit,

  // FABRIC RESPONSE
  output logic              fab_rsp_valid,
  output logic [7:0]        fab_rsp_id,
  output logic [1:0]        fab_rsp_status,
  output logic [511:0]      fab_rsp_data,
  input  logic              fab_rsp_ready,
  input  logic              fab_rsp_credit,

  // SLICE DRAM REQUESTS
  input  logic [3:0]        mem_req_valid,
  input  logic [3:0]        mem_req_write,
  input  logic [3:0]        mem_req_last,
  input  logic [3:0][26:0]  mem_req_addr,
  input  logic [3:0][5:0]   mem_req_tag,
  input  logic [3:0][127:0] mem_req_data,
  input  logic [3:0][63:0]  mem_req_meta,
  output logic [3:0]        mem_req_credit,

  // SLICE DRAM RESPONSES
  output logic [3:0]        mem_rsp_valid,
  output logic [3:0]        mem_rsp_last,
  output logic [3:0][5:0]   mem_rsp_tag,
  output logic [3:0][255:0] mem_rsp_data,
  output logic [3:0][63:0]  mem_rsp_meta,
  input  logic [3:0]        mem_rsp_credit,

  // TREE DRAM TRAFFIC
  input  logic              tree_mem_req_valid,
  output logic              tree_mem_req_ready,
  input  logic              tree_mem_req_write,
  input  logic [27:0]       tree_mem_req_addr,
  input  logic [5:0]        tree_mem_req_tag,
  input  logic [511:0]      tree_mem_req_data,
  input  logic [63:0]       tree_mem_req_meta,
  output logic              tree_mem_rsp_valid,
  output logic [5:0]        tree_mem_rsp_tag,
  output logic [511:0]      tree_mem_rsp_data,
  output logic [63:0]       tree_mem_rsp_meta,

  // SOUTH LINK
  output logic              dram_req_valid,
  output logic              dram_req_write,
  output logic [27:0]       dram_req_addr,
  output logic [9:0]        dram_req_id,
  output logic [511:0]      dram_req_data,
  output logic [63:0]       dram_req_meta,
  input  logic              dram_req_ready,
  input  logic              dram_req_credit,
  input  logic              dram_rsp_valid,
  input  logic [9:0]        dram_rsp_id,
  input  logic [511:0]      dram_rsp_data,
  input  logic [63:0]       dram_rsp_meta,
  output logic              dram_rsp_ready,
  output logic              dram_rsp_credit,

  output logic              err_stale_rsp
);

  import mee_pkg::*;

  localparam logic [2:0] SOURCE_TREE = 3'd4;

  // RESET GENERATION
  // The bit has no reset because it must survive rst_n, so its power-up value is arbitrary.
  // It flips in the first cycle after rst_n and on every wipe, and DRAM responses to
  // requests from before either one then no longer match.
  logic generation;
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (!reset_seen || wipe)) begin
      generation <= !generation;
    end
  end

  // FABRIC RESPONSES

  logic [3:0] rsp_valid;
  logic [3:0][7:0] rsp_id;
  logic [3:0][1:0] rsp_status;
  logic [3:0][511:0] rsp_data;
  logic [3:0] rsp_take;

  for (genvar s = 0; s < 4; s++) begin : g_collect
    mee_rsp_collect u_collect (
      .clk(clk),
      .rst_n(link_rst_n),
      .host_rsp_valid(host_rsp_valid[s]),
      .host_rsp_last(host_rsp_last[s]),
      .host_rsp_zero(host_rsp_zero[s]),
      .host_rsp_id(host_rsp_id[s]),
      .host_rsp_status(host_rsp_status[s]),
      .host_rsp_data(host_rsp_data[s]),
      .host_rsp_credit(host_rsp_credit[s]),
      .rsp_valid(rsp_valid[s]),
      .rsp_id(rsp_id[s]),
      .rsp_status(rsp_status[s]),
      .rsp_data(rsp_data[s]),
      .rsp_take(rsp_take[s]));
  end

  // Fabric ready and credit flops
  logic fab_ready_q;
  logic fab_ready_last;
  logic fab_credit_q;
  logic [4:0] fab_count;
  logic fab_send;

  always_ff @(posedge clk) begin
    fab_ready_q <= fab_rsp_ready;
    fab_credit_q <= fab_rsp_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_ready_last <= 1'b0;
    end else begin
      fab_ready_last <= fab_ready_q;
    end
  end

  mee_link_credit #(
    .DEPTH(FAB_RSP_DEPTH),
    .START_FULL(1'b0),
    .SEND_W(1)
  ) u_fab_credit (
    .clk(clk),
    .rst_n(rst_n),
    .load(fab_ready_q && !fab_ready_last),
    .clear(!fab_ready_q),
    .credit(fab_credit_q),
    .send(fab_send),
    .count(fab_count));

  // Response arbitration
  logic [3:0] fab_grant;
  logic [1:0] fab_source;

  mee_rr_arbiter #(
    .N(4)
  ) u_fab_arbiter (
    .clk(clk),
    .rst_n(link_rst_n),
    .request(rsp_valid & {4{fab_ready_q && (fab_count != '0)}}),
    .advance(fab_send),
    .grant(fab_grant));

  assign fab_send = |fab_grant;
  assign rsp_take = fab_grant;

  always_comb begin
    fab_source = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (fab_grant[s]) begin
        fab_source = 2'(s);
      end
    end
  end

  // Fabric response flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_valid <= 1'b0;
    end else begin
      fab_rsp_valid <= fab_send;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_send) begin
      fab_rsp_id <= rsp_id[fab_source];
      fab_rsp_status <= rsp_status[fab_source];
      fab_rsp_data <= rsp_data[fab_source];
    end
  end

  // SOUTH REQUESTS

  logic [3:0] line_valid;
  logic [3:0] line_write;
  logic [3:0][26:0] line_addr;
  logic [3:0][5:0] line_tag;
  logic [3:0][511:0] line_data;
  logic [3:0][63:0] line_meta;
  logic [4:0] south_grant;

  for (genvar s = 0; s < 4; s++) begin : g_assemble
    mee_req_assemble u_assemble (
      .clk(clk),
      .rst_n(link_rst_n),
      .mem_req_valid(mem_req_valid[s]),
      .mem_req_write(mem_req_write[s]),
      .mem_req_last(mem_req_last[s]),
      .mem_req_addr(mem_req_addr[s]),
      .mem_req_tag(mem_req_tag[s]),
      .mem_req_data(mem_req_data[s]),
      .mem_req_meta(mem_req_meta[s]),
      .mem_req_credit(mem_req_credit[s]),
      .line_valid(line_valid[s]),
      .line_write(line_write[s]),
      .line_addr(line_addr[s]),
      .line_tag(line_tag[s]),
      .line_data(line_data[s]),
      .line_meta(line_meta[s]),
      .line_take(south_grant[s]));
  end

  // DRAM ready and credit flops
  logic dram_ready_q;
  logic dram_ready_last;
  logic dram_credit_q;
  logic [4:0] dram_count;
  logic south_send;

  always_ff @(posedge clk) begin
    dram_ready_q <= dram_req_ready;
    dram_credit_q <= dram_req_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_ready_last <= 1'b0;
    end else begin
      dram_ready_last <= dram_ready_q;
    end
  end

  mee_link_credit #(
    .DEPTH(DRAM_REQ_DEPTH),
    .START_FULL(1'b0),
    .SEND_W(1)
  ) u_dram_credit (
    .clk(clk),
    .rst_n(rst_n),
    .load(dram_ready_q && !dram_ready_last),
    .clear(!dram_ready_q),
    .credit(dram_credit_q),
    .send(south_send),
    .count(dram_count));

  // Source arbitration
  // Each source is a queue in its own order, so round robin keeps every source's order.
  logic [2:0] south_source;

  mee_rr_arbiter #(
    .N(5)
  ) u_south_arbiter (
    .clk(clk),
    .rst_n(link_rst_n),
    .request({tree_mem_req_valid, line_valid} & {5{dram_ready_q && (dram_count != '0)}}),
    .advance(south_send),
    .grant(south_grant));

  assign south_send = |south_grant;
  assign tree_mem_req_ready = south_grant[4];

  always_comb begin
    south_source = 3'd0;
    for (int s = 0; s < 5; s++) begin
      if (south_grant[s]) begin
        south_source = 3'(s);
      end
    end
  end

  // DRAM request flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_req_valid <= 1'b0;
    end else begin
      dram_req_valid <= south_send;
    end
  end

  always_ff @(posedge clk) begin
    if (south_send) begin
      if (south_grant[4]) begin
        dram_req_write <= tree_mem_req_write;
        dram_req_addr <= tree_mem_req_addr;
        dram_req_id <= {generation, SOURCE_TREE, tree_mem_req_tag};
        dram_req_data <= tree_mem_req_data;
        dram_req_meta <= tree_mem_req_meta;
      end else begin
        dram_req_write <= line_write[south_source[1:0]];
        dram_req_addr <= {1'b0, line_addr[south_source[1:0]]};
        dram_req_id <= {generation, south_source, line_tag[south_source[1:0]]};
        dram_req_data <= line_data[south_source[1:0]];
        dram_req_meta <= line_meta[south_source[1:0]];
      end
    end
  end

  // SOUTH RESPONSES

  typedef struct packed {
    logic [9:0]   id;
    logic [511:0] data;
    logic [63:0]  meta;
  } response_t;

  // DRAM response flops
  // The port flops carry no reset so that nothing stands in front of them. The valid is
  // qualified by the ready level that the partner saw in the same cycle.
  logic in_valid_raw;
  response_t in_response;
  logic rsp_ready_seen;
  logic in_valid;

  always_ff @(posedge clk) begin
    in_valid_raw <= dram_rsp_valid;
    in_response.id <= dram_rsp_id;
    in_response.data <= dram_rsp_data;
    in_response.meta <= dram_rsp_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_seen <= 1'b0;
    end else begin
      rsp_ready_seen <= dram_rsp_ready;
    end
  end

  assign in_valid = in_valid_raw && rsp_ready_seen;

  // Response queue
  logic head_valid;
  response_t head;
  logic head_pop;
  logic [4:0] queue_count;

  mee_queue #(
    .WIDTH($bits(response_t)),
    .DEPTH(DRAM_RSP_DEPTH),
    .BYPASS(1'b1)
  ) u_response_queue (
    .clk(clk),
    .rst_n(link_rst_n),
    .in_valid(in_valid),
    .in_data(in_response),
    .head_valid(head_valid),
    .head_data(head),
    .pop(head_pop),
    .count(queue_count));

  // Routing by source
  logic head_stale;
  logic [2:0] head_source;
  logic [1:0] head_slice;
  logic head_to_tree;
  logic head_to_slice;
  logic [3:0] slice_free;
  logic [3:0] beat0_send;
  logic [3:0] beat1_pending;
  logic [3:0][255:0] beat1_data;

  assign head_source = head.id[8:6];
  assign head_slice = head_source[1:0];
  assign head_stale = (head.id[9] != generation) || (head_source > SOURCE_TREE);
  assign head_to_tree = !head_stale && (head_source == SOURCE_TREE);
  assign head_to_slice = !head_stale && !head_source[2];
  assign head_pop = head_valid && (head_stale || head_to_tree || (head_to_slice && slice_free[head_slice]));
  assign beat0_send = (head_valid && head_to_slice && slice_free[head_slice]) ? (4'b0001 << head_slice) : 4'b0000;

  // Ready rises only with the queue empty, because the partner loads its full credit count then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_rsp_ready <= 1'b0;
      dram_rsp_credit <= 1'b0;
      err_stale_rsp <= 1'b0;
    end else begin
      dram_rsp_ready <= cfg_enable && !wipe_busy && (dram_rsp_ready || ((queue_count == '0) && !in_valid));
      dram_rsp_credit <= head_pop && dram_rsp_ready;
      err_stale_rsp <= head_pop && head_stale;
    end
  end

  // Slice DRAM response links
  // A line holds two beats of credit from its first beat, and its upper half waits one cycle
  // beside the queue so that the head can move on to another slice or the tree.
  for (genvar s = 0; s < 4; s++) begin : g_slice_rsp
    logic [3:0] count;

    mee_link_credit #(
      .DEPTH(MEM_RSP_DEPTH),
      .START_FULL(1'b1),
      .SEND_W(2)
    ) u_credit (
      .clk(clk),
      .rst_n(link_rst_n),
      .load(1'b0),
      .clear(1'b0),
      .credit(mem_rsp_credit[s]),
      .send(beat0_send[s] ? 2'd2 : 2'd0),
      .count(count));

    assign slice_free[s] = (count >= 4'd2) && !beat1_pending[s];

    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        beat1_pending[s] <= 1'b0;
        mem_rsp_valid[s] <= 1'b0;
      end else begin
        beat1_pending[s] <= beat0_send[s];
        mem_rsp_valid[s] <= beat0_send[s] || beat1_pending[s];
      end
    end

    // The payload follows the queue head whenever no second beat is due, so the routing
    // decision reaches only the valid flop.
    always_ff @(posedge clk) begin
      if (beat1_pending[s]) begin
        mem_rsp_last[s] <= 1'b1;
        mem_rsp_data[s] <= beat1_data[s];
      end else if (head_valid) begin
        beat1_data[s] <= head.data[511:256];
        mem_rsp_last[s] <= 1'b0;
        mem_rsp_tag[s] <= head.id[5:0];
        mem_rsp_data[s] <= head.data[255:0];
        mem_rsp_meta[s] <= head.meta;
      end
    end
  end

  // Tree DRAM responses
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      tree_mem_rsp_valid <= 1'b0;
    end else begin
      tree_mem_rsp_valid <= head_valid && head_to_tree;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      tree_mem_rsp_tag <= head.id[5:0];
      tree_mem_rsp_data <= head.data;
      tree_mem_rsp_meta <= head.meta;
    end
  end

endmodule
