// Pads and line hashes for tree-node and bitmap-line MACs, each a tagged in-order pipeline.
module mee_node_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  hash_key,
  input  logic [127:0] tree_key,
  input  logic [31:0]  boot_nonce,

  // pad, one block every five cycles
  input  logic         pad_valid,
  output logic         pad_ready,
  input  logic         pad_bitmap,           // 1 bitmap line, 0 tree node
  input  logic [27:0]  pad_addr,
  input  logic [55:0]  pad_counter,          // parent counter
  input  logic [5:0]   pad_tag,
  output logic         pad_out_valid,
  output logic [63:0]  pad_out,
  output logic [5:0]   pad_out_tag,

  // hash, one line every four cycles
  input  logic         hash_valid,
  output logic         hash_ready,
  input  logic         hash_node,            // a tree node's MAC field takes part as a zero word
  input  logic [5:0]   hash_tag,
  input  logic [511:0] hash_line,            // held from acceptance until hash_ready rises again
  output logic         hash_out_valid,
  output logic [63:0]  hash_out,
  output logic [5:0]   hash_out_tag
);

  logic [127:0] pad_block;
  logic [127:0] aes_out_block;

  logic         running;
  logic [1:0]   pair;
  logic [1:0]   take_pair;
  logic         node_line;
  logic         take_node;
  logic [5:0]   line_tag;
  logic         take;
  logic [127:0] words;
  logic         feed_valid;                  // word pairs are registered ahead of the multipliers
  logic         feed_first;
  logic [127:0] feed_words;

  // PAD
  assign pad_block = mee_pkg::mac_pad_block(
      pad_bitmap ? mee_pkg::PAD_KIND_BITMAP : mee_pkg::PAD_KIND_NODE,
      boot_nonce,
      pad_addr,
      pad_counter);

  mee_aes_pipe #(.R(2), .TAG_W(6)) u_aes (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pad_valid),
    .in_ready(pad_ready),
    .in_key(tree_key),
    .in_block(pad_block),
    .in_tag(pad_tag),
    .mid_valid(),
    .mid_state(),
    .mid_tag(),
    .out_valid(pad_out_valid),
    .out_block(aes_out_block),
    .out_tag(pad_out_tag)
  );

  assign pad_out = mee_pkg::fold64(aes_out_block);

  // HASH FEED
  assign hash_ready = !running;
  assign take = running || hash_valid;
  assign take_pair = running ? pair : 2'd0;
  assign take_node = running ? node_line : hash_node;

  always_comb begin
    words = hash_line[128*take_pair +: 128];
    if (take_node && (take_pair == 2'd3)) begin
      words[127:64] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pair <= '0;
      node_line <= 1'b0;
      line_tag <= '0;
      hash_out_tag <= '0;
      feed_valid <= 1'b0;
      feed_first <= 1'b0;
      feed_words <= '0;
    end else begin
      feed_valid <= take;
      feed_first <= !running;
      feed_words <= words;
      if (!running) begin
        if (hash_valid) begin
          running <= 1'b1;
          pair <= 2'd1;
          node_line <= hash_node;
          line_tag <= hash_tag;
        end
      end else begin
        pair <= pair + 2'd1;
        if (pair == 2'd3) begin
          running <= 1'b0;
          hash_out_tag <= line_tag;
        end
      end
    end
  end

  mee_line_mac u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .hash_key(hash_key),
    .in_valid(feed_valid),
    .in_first(feed_first),
    .in_words(feed_words),
    .out_valid(hash_out_valid),
    .out_hash(hash_out)
  );

endmodule
