// One slice's response beats gathered into whole fabric responses.
module mee_rsp_collect (
  input  logic         clk,
  input  logic         rst_n,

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
  output logic [7:0]   rsp_id,
  output logic [1:0]   rsp_status,
  output logic [511:0] rsp_data,
  input  logic         rsp_take
);

  import mee_pkg::*;

  typedef struct packed {
    logic         last;
    logic         zero;
    logic [7:0]   id;
    logic [1:0]   status;
    logic [255:0] data;
  } beat_t;

  // INPUT FLOPS
  logic in_valid;
  beat_t in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= host_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat.last <= host_rsp_last;
    in_beat.zero <= host_rsp_zero;
    in_beat.id <= host_rsp_id;
    in_beat.status <= host_rsp_status;
    in_beat.data <= host_rsp_data;
  end

  // BEAT QUEUE
  logic head_valid;
  beat_t head;
  logic pop;
  logic [3:0] queue_count;

  mee_queue #(
    .WIDTH($bits(beat_t)),
    .DEPTH(HOST_RSP_DEPTH),
    .BYPASS(1'b1)
  ) u_beat_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_beat),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop),
    .count(queue_count));

  // LOWER HALF
  // Beat 0 of a data response waits here, so the response leaves with its last beat.
  logic lower_valid;
  logic [255:0] lower_data;
  logic move_lower;

  assign move_lower = head_valid && !head.last && !lower_valid;
  assign pop = move_lower || rsp_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
    end else if (move_lower) begin
      lower_valid <= 1'b1;
    end else if (rsp_take) begin
      lower_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_lower) begin
      lower_data <= head.data;
    end
  end

  // RESPONSE
  // Zero reads, write acknowledges and failed reads carry 512 zero bits.
  logic has_data;

  assign has_data = lower_valid && !head.zero && (head.status == STATUS_OK);
  assign rsp_valid = head_valid && head.last;
  assign rsp_id = head.id;
  assign rsp_status = head.status;
  assign rsp_data = has_data ? {head.data, lower_data} : '0;

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_credit <= 1'b0;
    end else begin
      host_rsp_credit <= pop;
    end
  end

endmodule
