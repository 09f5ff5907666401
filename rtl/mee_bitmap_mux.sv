// The four slices' bitmap links multiplexed onto the tree's bitmap service.
module mee_bitmap_mux (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // SLICE BITMAP REQUESTS
  input  logic [3:0]       bitmap_req_valid,
  input  logic [3:0]       bitmap_req_write,
  input  logic [3:0][20:0] bitmap_req_page,
  input  logic [3:0][63:0] bitmap_req_word,
  output logic [3:0]       bitmap_req_credit,

  // SLICE BITMAP RESPONSES
  output logic [3:0]       bitmap_rsp_valid,
  output logic [63:0]      bitmap_rsp_word,
  output logic             bitmap_rsp_error,
  input  logic [3:0]       bitmap_rsp_credit,

  // TREE BITMAP SERVICE
  output logic             bm_req_valid,
  input  logic             bm_req_ready,
  output logic [1:0]       bm_req_slice,
  output logic             bm_req_write,
  output logic [20:0]      bm_req_page,
  output logic [63:0]      bm_req_word,
  input  logic             bm_rsp_valid,
  output logic             bm_rsp_ready,
  input  logic [1:0]       bm_rsp_slice,
  input  logic [63:0]      bm_rsp_word,
  input  logic             bm_rsp_error
);

  import mee_pkg::*;

  typedef struct packed {
    logic         write;
    logic [20:0]  page;
    logic [63:0]  word;
  } bitmap_req_t;

  logic [3:0] head_valid;
  bitmap_req_t head [4];
  logic [3:0] grant;
  logic [3:0] pop;
  logic [3:0] rsp_credit_ok;
  logic [3:0] rsp_send;

  // REQUEST QUEUES
  // Requests are written from the pins straight into the queue entries.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    bitmap_req_t in_request;
    logic [$clog2(BITMAP_REQ_DEPTH+1)-1:0] count;     // unused, credits bound the queue
    logic [2:0] rsp_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bitmap_req_credit[s] <= 1'b0;
      end else begin
        bitmap_req_credit[s] <= pop[s];
      end
    end

    assign in_request.write = bitmap_req_write[s];
    assign in_request.page = bitmap_req_page[s];
    assign in_request.word = bitmap_req_word[s];

    mee_queue #(
      .WIDTH($bits(bitmap_req_t)),
      .DEPTH(BITMAP_REQ_DEPTH),
      .BYPASS(1'b0)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(bitmap_req_valid[s]),
      .in_data(in_request),
      .head_valid(head_valid[s]),
      .head_data(head[s]),
      .pop(pop[s]),
      .count(count));

    mee_link_credit #(
      .DEPTH(BITMAP_RSP_DEPTH),
      .START_FULL(1'b1),
      .SEND_W(1)
    ) u_rsp_credit (
      .clk(clk),
      .rst_n(rst_n),
      .load(1'b0),
      .clear(1'b0),
      .credit(bitmap_rsp_credit[s]),
      .send(rsp_send[s]),
      .count(rsp_count));

    assign rsp_credit_ok[s] = (rsp_count != '0);
  end

  // REQUEST ARBITRATION
  mee_rr_arbiter #(
    .N(4)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(bm_req_ready),
    .grant(grant));

  always_comb begin
    bm_req_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        bm_req_slice = 2'(s);
      end
    end
  end

  assign bm_req_valid = |head_valid;
  assign bm_req_write = head[bm_req_slice].write;
  assign bm_req_page = head[bm_req_slice].page;
  assign bm_req_word = head[bm_req_slice].word;
  assign pop = bm_req_ready ? grant : 4'b0000;

  // RESPONSES
  // Ready follows the credit of the slice that the response is for.
  assign bm_rsp_ready = rsp_credit_ok[bm_rsp_slice];
  assign rsp_send = (bm_rsp_valid && bm_rsp_ready) ? (4'b0001 << bm_rsp_slice) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_rsp_valid <= '0;
    end else begin
      bitmap_rsp_valid <= rsp_send;
    end
  end

  // The word flops hold the inverted word, because the library's flops have only an inverted
  // output, which then drives the slice pins without an inverter.
  logic [63:0] word_inverted;

  always_ff @(posedge clk) begin
    if (bm_rsp_valid && bm_rsp_ready) begin
      word_inverted <= ~bm_rsp_word;
      bitmap_rsp_error <= bm_rsp_error;
    end
  end

  assign bitmap_rsp_word = ~word_inverted;

endmodule
