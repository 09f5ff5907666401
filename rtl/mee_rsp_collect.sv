// One slice's response beats gathered into whole fabric responses.
module mee_rsp_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SLICE RESPONSE
  input  logic         host_rsp_valid,
  input  logic         host_rsp_last,
  input  logic         host_rsp_zero,
  input  logic [7:0]   host_rsp_id,
  input  logic [1:0]   host_rsp_status,
  input  logic [255:0] host_rsp_data,
  output logic         host_rsp_credit,

  // WHOLE RESPONSE
  output logic         rsp_valid,
  output logic         rsp_has_data,
  output logic [7:0]   rsp_id,
  output logic [1:0]   rsp_status,
  output logic [511:0] rsp_data,
  input  logic         rsp_take
);

  import mee_pkg::*;

  // A response is one header, taken from its last beat. A pair is a read with data, whose
  // lower half waits in one of two lower slots and whose upper half waits in the upper slot.
  typedef struct packed {
    logic         pair;
    logic         zero;
    logic [7:0]   id;
    logic [1:0]   status;
  } header_t;

  // Three beats of credit hold at most two lower halves and one upper half, because a second
  // upper half needs a fourth beat.
  logic pair_open;
  logic lower_write;
  logic lower_read;
  logic [1:0] lower_full;
  logic upper_full;
  logic [255:0] lower_data [2];
  logic [255:0] upper_data;
  logic first_beat;
  logic last_beat;

  assign first_beat = host_rsp_valid && !host_rsp_last;
  assign last_beat = host_rsp_valid && host_rsp_last;

  // HEADERS
  header_t in_header;
  header_t head;
  logic head_valid;
  logic [1:0] header_count;                 // unused, credits bound the queue

  assign in_header.pair = pair_open;
  assign in_header.zero = host_rsp_zero;
  assign in_header.id = host_rsp_id;
  assign in_header.status = host_rsp_status;

  mee_queue #(
    .WIDTH($bits(header_t)),
    .DEPTH(HOST_RSP_DEPTH),
    .BYPASS(1'b0)
  ) u_header_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(last_beat),
    .in_data(in_header),
    .head_valid(head_valid),
    .head_data(head),
    .pop(rsp_take),
    .count(header_count));

  // DATA SLOTS
  // A free slot samples the pins in every cycle, so the gate enables come from flops alone.
  for (genvar k = 0; k < 2; k++) begin : g_lower
    logic gated_clk;
    logic [255:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(!lower_full[k] && (lower_write == 1'(k))),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      value <= host_rsp_data;
    end

    assign lower_data[k] = value;
  end

  logic upper_clk;

  mee_clock_gate u_upper_gate (
    .clk(clk),
    .enable(!upper_full),
    .test_enable(test_mode),
    .gated_clk(upper_clk));

  always_ff @(posedge upper_clk) begin
    upper_data <= host_rsp_data;
  end

  logic pair_taken;

  assign pair_taken = rsp_take && head.pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      lower_write <= 1'b0;
      lower_read <= 1'b0;
      lower_full <= '0;
      upper_full <= 1'b0;
    end else begin
      if (first_beat) begin
        pair_open <= 1'b1;
        lower_write <= !lower_write;
      end else if (last_beat) begin
        pair_open <= 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        if (first_beat && (lower_write == 1'(k))) begin
          lower_full[k] <= 1'b1;
        end else if (pair_taken && (lower_read == 1'(k))) begin
          lower_full[k] <= 1'b0;
        end
      end
      if (last_beat && pair_open) begin
        upper_full <= 1'b1;
      end else if (pair_taken) begin
        upper_full <= 1'b0;
      end
      if (pair_taken) begin
        lower_read <= !lower_read;
      end
    end
  end

  // A beat that finds its slot taken means more beats were sent than the depth allows.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_beat && lower_full[lower_write]));
      assert (!(last_beat && pair_open && upper_full));
    end
  end

  // RESPONSE
  // Zero reads, write acknowledges and failed reads carry 512 zero bits.
  assign rsp_valid = head_valid;
  assign rsp_has_data = head.pair && !head.zero && (head.status == STATUS_OK);
  assign rsp_id = head.id;
  assign rsp_status = head.status;
  assign rsp_data = {upper_data, lower_read ? lower_data[1] : lower_data[0]};

  // CREDIT
  mee_credit_return #(
    .DEPTH(HOST_RSP_DEPTH),
    .FREE_W(2)
  ) u_credit_return (
    .clk(clk),
    .rst_n(rst_n),
    .freed(!rsp_take ? 2'd0 : (head.pair ? 2'd2 : 2'd1)),
    .credit(host_rsp_credit));

endmodule
