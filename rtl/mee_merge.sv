// Slice responses merged onto the fabric, and slice and tree DRAM traffic merged onto the south link.
module mee_merge (
  input  logic              clk,
  input  logic              rst_n,               // core reset
  input  logic              pin_rst_n,           // rst_n pin, asynchronous
  input  logic              link_rst_n,          // slice links, also dropped by a wipe
  input  logic              test_mode,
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
  // One payload bus serves the four slices, which have valids of their own.
  output logic [3:0]        mem_rsp_valid,
  output logic              mem_rsp_last,
  output logic [5:0]        mem_rsp_tag,
  output logic [255:0]      mem_rsp_data,
  output logic [63:0]       mem_rsp_meta,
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

  // REKEY FLUSH
  input  logic              flush_start,         // pulse: send every slice line held now
  output logic              flush_done,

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
  logic [3:0] rsp_has_data;
  logic [3:0][7:0] rsp_id;
  logic [3:0][1:0] rsp_status;
  logic [3:0][511:0] rsp_data;
  logic [3:0] rsp_take;

  for (genvar s = 0; s < 4; s++) begin : g_collect
    mee_rsp_collect u_collect (
      .clk(clk),
      .rst_n(link_rst_n),
      .test_mode(test_mode),
      .host_rsp_valid(host_rsp_valid[s]),
      .host_rsp_last(host_rsp_last[s]),
      .host_rsp_zero(host_rsp_zero[s]),
      .host_rsp_id(host_rsp_id[s]),
      .host_rsp_status(host_rsp_status[s]),
      .host_rsp_data(host_rsp_data[s]),
      .host_rsp_credit(host_rsp_credit[s]),
      .rsp_valid(rsp_valid[s]),
      .rsp_has_data(rsp_has_data[s]),
      .rsp_id(rsp_id[s]),
      .rsp_status(rsp_status[s]),
      .rsp_data(rsp_data[s]),
      .rsp_take(rsp_take[s]));
  end

  // Fabric ready and credit flops
  // The fabric keeps its entries through rst_n, so the count and the ready edge have no reset
  // and follow fab_rsp_ready alone. The fabric holds it low at power-up, which clears the count.
  // A send in a reset cycle never reaches the pin, so it takes no credit.
  logic fab_ready_q;
  logic fab_ready_last;
  logic fab_credit_q;
  logic [$clog2(FAB_RSP_DEPTH+1)-1:0] fab_count;
  logic fab_send;

  always_ff @(posedge clk) begin
    fab_ready_q <= fab_rsp_ready;
    fab_ready_last <= fab_ready_q;
    fab_credit_q <= fab_rsp_credit;
  end

  mee_link_credit #(
    .DEPTH(FAB_RSP_DEPTH),
    .START_FULL(1'b0),
    .SEND_W(1)
  ) u_fab_credit (
    .clk(clk),
    .rst_n(1'b1),
    .load(fab_ready_q && !fab_ready_last),
    .clear(!fab_ready_q),
    .credit(fab_credit_q),
    .send(fab_send && rst_n),
    .count(fab_count));

  // Response arbitration
  logic [3:0] fab_grant;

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

  // Fabric response flops
  // The payload flops load in every cycle from a one-hot selection, which gives zeros when
  // nothing is granted and for responses without data. The port flops hold the inverted value,
  // because the library's flops have only an inverted output, which then drives the pins
  // without an inverter. The other port flops of the merge do the same.
  logic [511:0] fab_data_next;
  logic [511:0] fab_data_inverted;
  logic [7:0] fab_id_next;
  logic [1:0] fab_status_next;

  always_comb begin
    fab_data_next = '0;
    fab_id_next = '0;
    fab_status_next = '0;
    for (int s = 0; s < 4; s++) begin
      if (fab_grant[s] && rsp_has_data[s]) begin
        fab_data_next = fab_data_next | rsp_data[s];
      end
      if (fab_grant[s]) begin
        fab_id_next = fab_id_next | rsp_id[s];
        fab_status_next = fab_status_next | rsp_status[s];
      end
    end
  end

  logic fab_valid_inverted;
  logic [7:0] fab_id_inverted;
  logic [1:0] fab_status_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_valid_inverted <= 1'b1;
    end else begin
      fab_valid_inverted <= !fab_send;
    end
  end

  always_ff @(posedge clk) begin
    fab_id_inverted <= ~fab_id_next;
    fab_status_inverted <= ~fab_status_next;
    fab_data_inverted <= ~fab_data_next;
  end

  assign fab_rsp_valid = !fab_valid_inverted;
  assign fab_rsp_id = ~fab_id_inverted;
  assign fab_rsp_status = ~fab_status_inverted;
  assign fab_rsp_data = ~fab_data_inverted;

  // SOUTH REQUESTS

  logic [3:0] line_valid;
  logic [3:0] line_write;
  logic [3:0][26:0] line_addr;
  logic [3:0][5:0] line_tag;
  logic [3:0][511:0] line_data;
  logic [3:0][63:0] line_meta;
  logic [3:0][3:0] line_count;
  logic [4:0] south_grant;

  for (genvar s = 0; s < 4; s++) begin : g_assemble
    mee_req_assemble u_assemble (
      .clk(clk),
      .rst_n(link_rst_n),
      .test_mode(test_mode),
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
      .line_take(south_grant[s]),
      .line_count(line_count[s]));
  end

  // DRAM ready and credit flops
  // Kept over rst_n like the fabric's, because the partner keeps its entries.
  logic dram_ready_q;
  logic dram_ready_last;
  logic dram_credit_q;
  logic [$clog2(DRAM_REQ_DEPTH+1)-1:0] dram_count;
  logic south_send;

  always_ff @(posedge clk) begin
    dram_ready_q <= dram_req_ready;
    dram_ready_last <= dram_ready_q;
    dram_credit_q <= dram_req_credit;
  end

  mee_link_credit #(
    .DEPTH(DRAM_REQ_DEPTH),
    .START_FULL(1'b0),
    .SEND_W(1)
  ) u_dram_credit (
    .clk(clk),
    .rst_n(1'b1),
    .load(dram_ready_q && !dram_ready_last),
    .clear(!dram_ready_q),
    .credit(dram_credit_q),
    .send(south_send && rst_n),
    .count(dram_count));

  // Source arbitration
  // Each source is a queue in its own order, so round robin keeps every source's order.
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

  // DRAM request flops
  logic dram_write_next;
  logic [27:0] dram_addr_next;
  logic [8:0] dram_id_next;
  logic [511:0] dram_data_next;
  logic [63:0] dram_meta_next;
  logic dram_valid_inverted;
  logic dram_write_inverted;
  logic [27:0] dram_addr_inverted;
  logic [9:0] dram_id_inverted;
  logic [511:0] dram_data_inverted;
  logic [63:0] dram_meta_inverted;

  always_comb begin
    dram_write_next = south_grant[4] && tree_mem_req_write;
    dram_addr_next = south_grant[4] ? tree_mem_req_addr : '0;
    dram_id_next = south_grant[4] ? {SOURCE_TREE, tree_mem_req_tag} : '0;
    dram_data_next = south_grant[4] ? tree_mem_req_data : '0;
    dram_meta_next = south_grant[4] ? tree_mem_req_meta : '0;
    for (int s = 0; s < 4; s++) begin
      if (south_grant[s]) begin
        dram_write_next = dram_write_next | line_write[s];
        dram_addr_next = dram_addr_next | {1'b0, line_addr[s]};
        dram_id_next = dram_id_next | {3'(s), line_tag[s]};
        dram_data_next = dram_data_next | line_data[s];
        dram_meta_next = dram_meta_next | line_meta[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_valid_inverted <= 1'b1;
    end else begin
      dram_valid_inverted <= !south_send;
    end
  end

  always_ff @(posedge clk) begin
    dram_write_inverted <= !dram_write_next;
    dram_addr_inverted <= ~dram_addr_next;
    dram_id_inverted <= ~{generation, dram_id_next};
    dram_data_inverted <= ~dram_data_next;
    dram_meta_inverted <= ~dram_meta_next;
  end

  assign dram_req_valid = !dram_valid_inverted;
  assign dram_req_write = !dram_write_inverted;
  assign dram_req_addr = ~dram_addr_inverted;
  assign dram_req_id = ~dram_id_inverted;
  assign dram_req_data = ~dram_data_inverted;
  assign dram_req_meta = ~dram_meta_inverted;

  // Rekey flush
  // Every line that a slice has handed over when the flush starts leaves ahead of later ones,
  // so counting each slice's departures down from its current number is enough.
  logic [3:0][3:0] flush_left;

  for (genvar s = 0; s < 4; s++) begin : g_flush
    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        flush_left[s] <= '0;
      end else if (flush_start) begin
        flush_left[s] <= line_count[s] - 4'(south_grant[s]);
      end else if (south_grant[s] && (flush_left[s] != '0)) begin
        flush_left[s] <= flush_left[s] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= !flush_start && (flush_left == '0);
    end
  end

  // SOUTH RESPONSES

  typedef struct packed {
    logic [9:0]   id;
    logic [511:0] data;
    logic [63:0]  meta;
  } response_t;

  // Response port
  // The south inputs land in a port register at the pins and cross the spine in the next cycle.
  // The port counts as one of the link's entries, so the queue behind it has one fewer. It loads
  // the pins while it is empty or passes its line on, which it does whenever the queue has room.
  // A line never arrives while it holds, because the port and the queue together hold every
  // credit. The port holds by its data enable, not by a clock gate, so that its registers take the
  // ungated clock as the link's other port registers do.
  logic port_valid;
  logic [9:0] port_id;
  logic [511:0] port_data;
  logic [63:0] port_meta;
  logic port_hold;
  logic queue_full;

  assign port_hold = port_valid && queue_full;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      port_valid <= 1'b0;
    end else if (!port_hold) begin
      port_valid <= dram_rsp_valid && dram_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_hold) begin
      port_id <= dram_rsp_id;
      port_data <= dram_rsp_data;
      port_meta <= dram_rsp_meta;
    end
  end

  // Response queue
  // The queue holds the inverted line, which the port's flops give without an inverter.
  logic in_valid;
  response_t in_response;
  logic head_valid;
  response_t head;
  logic head_pop;
  logic [$clog2(DRAM_RSP_DEPTH)-1:0] queue_count;

  assign queue_full = (queue_count == ($clog2(DRAM_RSP_DEPTH))'(DRAM_RSP_DEPTH - 1));
  assign in_valid = port_valid && !queue_full;
  assign in_response.id = port_id;
  assign in_response.data = ~port_data;
  assign in_response.meta = ~port_meta;

  mee_queue #(
    .WIDTH($bits(response_t)),
    .DEPTH(DRAM_RSP_DEPTH - 1),
    .BYPASS(1'b0)
  ) u_response_queue (
    .clk(clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_data(in_response),
    .head_valid(head_valid),
    .head_data(head),
    .pop(head_pop),
    .count(queue_count));

  // Routing by source
  // A slice line leaves the queue with its lower beat, and the response flops keep the line
  // for the upper beat, which has the next cycle to itself. The entry's credit then returns a
  // cycle before the upper beat, so the port's cycle does not lengthen the credit loop. A tree
  // line has flops of its own and may leave in an upper beat's cycle, so that tree reads take
  // nothing from the slices' 0.5 line per cycle.
  logic head_stale;
  logic [2:0] head_source;
  logic [1:0] head_slice;
  logic head_to_tree;
  logic head_to_slice;
  logic [3:0] slice_free;
  logic [3:0] beat0_send;
  logic upper_due;
  logic [1:0] upper_slice;

  assign head_source = head.id[8:6];
  assign head_slice = head_source[1:0];
  assign head_stale = (head.id[9] != generation) || (head_source > SOURCE_TREE);
  assign head_to_tree = !head_stale && (head_source == SOURCE_TREE);
  assign head_to_slice = !head_stale && !head_source[2];
  assign beat0_send = (head_valid && !upper_due && head_to_slice && slice_free[head_slice])
                      ? (4'b0001 << head_slice) : 4'b0000;
  assign head_pop = head_valid && (head_stale || head_to_tree || (|beat0_send));

  // Ready rises only with the port and the queue empty, because the partner loads its full
  // credit count then. Both pins are driven from flops that hold the inverted level, as the
  // other port flops of the merge are.
  logic rsp_ready_inverted;
  logic rsp_credit_inverted;
  logic ready_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_inverted <= 1'b1;
      rsp_credit_inverted <= 1'b1;
      err_stale_rsp <= 1'b0;
    end else begin
      rsp_ready_inverted <= !(cfg_enable && !wipe_busy && (dram_rsp_ready || (!port_valid && (queue_count == '0))));
      rsp_credit_inverted <= !(head_pop && dram_rsp_ready);
      err_stale_rsp <= head_valid && head_stale;
    end
  end

  // The pin falls with the assertion of rst_n, as the steer's fab_req_ready does.
  mee_reset_sync u_ready_reset_sync (
    .clk(clk),
    .rst_in_n(pin_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ready_rst_n));

  assign dram_rsp_ready = !rsp_ready_inverted && ready_rst_n;
  assign dram_rsp_credit = !rsp_credit_inverted;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      upper_due <= 1'b0;
      upper_slice <= '0;
    end else begin
      upper_due <= |beat0_send;
      if (|beat0_send) begin
        upper_slice <= head_slice;
      end
    end
  end

  // Slice DRAM response links
  // A line takes two beats of credit with its first beat.
  for (genvar s = 0; s < 4; s++) begin : g_slice_rsp
    logic [$clog2(MEM_RSP_DEPTH+1)-1:0] count;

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

    assign slice_free[s] = (count >= 2);

    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        mem_rsp_valid[s] <= 1'b0;
      end else begin
        mem_rsp_valid[s] <= beat0_send[s] || (upper_due && (upper_slice == 2'(s)));
      end
    end
  end

  // The response flops load the head in every cycle but the upper beat's, and the beat flag
  // picks the half that the slices see. The tree takes the whole line from the same flops.
  logic [511:0] south_inverted;
  logic [63:0] meta_inverted;
  logic upper_beat;
  logic south_clk;

  mee_clock_gate u_south_gate (
    .clk(clk),
    .enable(!upper_due),
    .test_enable(test_mode),
    .gated_clk(south_clk));

  always_ff @(posedge south_clk) begin
    south_inverted <= head.data;
    mem_rsp_tag <= head.id[5:0];
    meta_inverted <= head.meta;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      upper_beat <= 1'b0;
      tree_mem_rsp_valid <= 1'b0;
    end else begin
      upper_beat <= upper_due;
      tree_mem_rsp_valid <= head_valid && head_to_tree;
    end
  end

  assign mem_rsp_last = upper_beat;
  assign mem_rsp_data = ~(upper_beat ? south_inverted[511:256] : south_inverted[255:0]);
  assign mem_rsp_meta = ~meta_inverted;

  // TREE RESPONSE FLOPS
  logic [511:0] tree_inverted;
  logic [63:0] tree_meta_inverted;
  logic tree_clk;

  mee_clock_gate u_tree_gate (
    .clk(clk),
    .enable(head_valid && head_to_tree),
    .test_enable(test_mode),
    .gated_clk(tree_clk));

  always_ff @(posedge tree_clk) begin
    tree_inverted <= head.data;
    tree_mem_rsp_tag <= head.id[5:0];
    tree_meta_inverted <= head.meta;
  end

  assign tree_mem_rsp_data = ~tree_inverted;
  assign tree_mem_rsp_meta = ~tree_meta_inverted;

endmodule
