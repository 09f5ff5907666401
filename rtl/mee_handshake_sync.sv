// Four-phase request and acknowledge crossing with held data, each side in its own reset.
module mee_handshake_sync #(
  parameter int REQ_WIDTH = 1,
  parameter int ACK_WIDTH = 1) (
  // requesting side
  input  logic src_clk,
  input  logic src_rst_n,                   // synchronous, of src_clk
  input  logic src_valid,                   // taken when src_ready is 1
  output logic src_ready,
  input  logic [REQ_WIDTH-1:0] src_data,
  output logic src_done,                    // answer arrived, src_ack_data valid in this cycle
  output logic src_drop,                    // request ended without an answer
  output logic [ACK_WIDTH-1:0] src_ack_data,
  // answering side
  input  logic dst_clk,
  input  logic dst_rst_n,                   // synchronous, of dst_clk
  output logic dst_valid,                   // one pulse per request
  output logic [REQ_WIDTH-1:0] dst_data,    // held from dst_valid until dst_done or a source reset
  input  logic dst_done,                    // in the cycle of dst_valid or later
  input  logic [ACK_WIDTH-1:0] dst_ack_data);

  // SOURCE SIDE
  typedef enum logic [1:0] {SRC_IDLE, SRC_WAIT_ACK, SRC_WAIT_ACK_LOW} src_state_t;

  src_state_t src_state;
  logic request;
  logic [REQ_WIDTH-1:0] request_data;
  logic request_delayed;                    // request one cycle earlier, kept through a reset
  logic acknowledge;
  logic dst_alive;
  logic acknowledge_sync;
  logic dst_alive_sync;

  // The synchronisers have no reset, so each side sees the other's real state in the first
  // cycle after its own reset.
  mee_sync #(.WIDTH(2)) u_src_sync (
    .clk(src_clk),
    .rst_n(1'b1),
    .d({acknowledge, dst_alive}),
    .q({acknowledge_sync, dst_alive_sync}));

  // A stale answer still high after a reset of this side must fall before a new request.
  assign src_ready = (src_state == SRC_IDLE) && dst_alive_sync && !acknowledge_sync;
  assign src_done = (src_state == SRC_WAIT_ACK) && acknowledge_sync;
  assign src_drop = (src_state == SRC_WAIT_ACK) && !acknowledge_sync && !dst_alive_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_state <= SRC_IDLE;
      request <= 1'b0;
    end else begin
      case (src_state)
        SRC_IDLE: begin
          if (src_valid && src_ready) begin
            src_state <= SRC_WAIT_ACK;
            request <= 1'b1;
          end
        end
        SRC_WAIT_ACK: begin
          // A reset of the answering side drops the request without an answer.
          if (acknowledge_sync || !dst_alive_sync) begin
            src_state <= SRC_WAIT_ACK_LOW;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            src_state <= SRC_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST DATA
  // Written keys must not stay in these flops, so the data is cleared once the request is over
  // and whenever the request has been low for two cycles, which also covers a reset of this side.
  // The answering side may take the data until it sees the request fall, two of its own edges
  // later, so an earlier clear is unsafe for an answering clock no slower than this one.
  always_ff @(posedge src_clk) begin
    request_delayed <= request;
    if (src_rst_n && src_state == SRC_IDLE && src_valid && src_ready) begin
      request_data <= src_data;
    end else if (src_done || src_drop || (!request && !request_delayed)) begin
      request_data <= '0;
    end
  end

  assign dst_data = request_data;

  // ANSWERING SIDE
  // A reset of this side must last four source periods and four of its own, so that the
  // source sees dst_alive fall and withdraws its request before this side serves again.
  // A shorter reset can serve the request in flight a second time.
  typedef enum logic [1:0] {DST_IDLE, DST_BUSY, DST_ACK} dst_state_t;

  dst_state_t dst_state;
  logic request_sync;
  logic abandoned;                          // request fell while being served
  logic answer_load;
  logic [ACK_WIDTH-1:0] answer_data;

  mee_sync #(.WIDTH(1)) u_dst_sync (
    .clk(dst_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync));

  assign dst_valid = (dst_state == DST_IDLE) && request_sync;
  assign answer_load = dst_done && request_sync && (dst_state == DST_IDLE || (dst_state == DST_BUSY && !abandoned));

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_state <= DST_IDLE;
      dst_alive <= 1'b0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      dst_alive <= 1'b1;
      case (dst_state)
        DST_IDLE: begin
          abandoned <= 1'b0;
          if (answer_load) begin
            dst_state <= DST_ACK;
            acknowledge <= 1'b1;
          end else if (request_sync) begin
            dst_state <= DST_BUSY;
          end
        end
        DST_BUSY: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          // An answer to a request that the source has reset away is not sent.
          if (answer_load) begin
            dst_state <= DST_ACK;
            acknowledge <= 1'b1;
          end else if (dst_done) begin
            dst_state <= DST_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            dst_state <= DST_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Answer data has no reset for the same reason as the request data: the source may be
  // sampling it when this side is reset.
  always_ff @(posedge dst_clk) begin
    if (answer_load) begin
      answer_data <= dst_ack_data;
    end
  end

  assign src_ack_data = answer_data;

endmodule
