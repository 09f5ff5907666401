// MAC of a tree node or bitmap line: GF(2^64) hash of the line plus a pad from the tree key.
module mee_node_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  hash_key,
  input  logic [127:0] tree_key,
  input  logic [31:0]  boot_nonce,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_bitmap,           // 1 bitmap line, 0 tree node
  input  logic [27:0]  req_addr,
  input  logic [55:0]  req_counter,          // parent counter
  input  logic         req_line_valid,       // the line may follow the request, the hash waits for it
  input  logic [511:0] req_line,             // held stable by the requester until rsp_valid

  output logic         rsp_valid,
  output logic [63:0]  rsp_mac
);

  logic         busy;
  logic         node_line;
  logic         hash_running;
  logic         hash_started;
  logic [1:0]   pair;
  logic         hash_done;
  logic [63:0]  hash;
  logic         pad_done;
  logic [63:0]  pad;

  logic         aes_ready;
  logic         aes_start;
  logic         aes_sent;
  logic [127:0] pad_block;
  logic         aes_out_valid;
  logic [127:0] aes_out_block;
  logic [127:0] words;
  logic         feed_valid;                  // word pairs are registered ahead of the multipliers
  logic         feed_first;
  logic [127:0] feed_words;
  logic         line_mac_valid;
  logic [63:0]  line_mac_hash;

  assign req_ready = !busy;

  // PAD BLOCK
  // The block is formed from the request's own inputs, so the requester holds them until the pad is launched.
  assign pad_block = mee_pkg::mac_pad_block(
      req_bitmap ? mee_pkg::PAD_KIND_BITMAP : mee_pkg::PAD_KIND_NODE,
      boot_nonce,
      req_addr,
      req_counter);

  assign aes_start = busy && !aes_sent;

  mee_aes_pipe #(.R(2), .TAG_W(1)) u_aes (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(aes_start),
    .in_ready(aes_ready),
    .in_key(tree_key),
    .in_block(pad_block),
    .in_tag(1'b0),
    .mid_valid(),
    .mid_state(),
    .mid_tag(),
    .out_valid(aes_out_valid),
    .out_block(aes_out_block),
    .out_tag()
  );

  // LINE HASH
  // A tree node's MAC field takes part as a zero word.
  always_comb begin
    words = req_line[128*pair +: 128];
    if (node_line && (pair == 2'd3)) begin
      words[127:64] = '0;
    end
  end

  mee_line_mac u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .hash_key(hash_key),
    .in_valid(feed_valid),
    .in_first(feed_first),
    .in_words(feed_words),
    .out_valid(line_mac_valid),
    .out_hash(line_mac_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_first <= 1'b0;
      feed_words <= '0;
    end else begin
      feed_valid <= hash_running;
      feed_first <= (pair == 2'd0);
      feed_words <= words;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      node_line <= 1'b0;
      hash_running <= 1'b0;
      hash_started <= 1'b0;
      pair <= '0;
      aes_sent <= 1'b0;
      hash_done <= 1'b0;
      hash <= '0;
      pad_done <= 1'b0;
      pad <= '0;
      rsp_valid <= 1'b0;
      rsp_mac <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (!busy) begin
        if (req_valid) begin
          busy <= 1'b1;
          node_line <= !req_bitmap;
          hash_running <= req_line_valid;
          hash_started <= req_line_valid;
          pair <= '0;
          aes_sent <= 1'b0;
          hash_done <= 1'b0;
          pad_done <= 1'b0;
        end
      end else begin
        if (aes_start && aes_ready) begin
          aes_sent <= 1'b1;
        end
        if (!hash_started && req_line_valid) begin
          hash_running <= 1'b1;
          hash_started <= 1'b1;
        end
        if (hash_running) begin
          pair <= pair + 2'd1;
          if (pair == 2'd3) begin
            hash_running <= 1'b0;
          end
        end
        if (line_mac_valid) begin
          hash_done <= 1'b1;
          hash <= line_mac_hash;
        end
        if (aes_out_valid) begin
          pad_done <= 1'b1;
          pad <= mee_pkg::fold64(aes_out_block);
        end
        if (hash_done && pad_done) begin
          busy <= 1'b0;
          rsp_valid <= 1'b1;
          rsp_mac <= hash ^ pad;
        end
      end
    end
  end

endmodule
