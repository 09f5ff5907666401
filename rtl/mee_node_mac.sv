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

  // hash, one line every five cycles
  input  logic         hash_valid,
  output logic         hash_ready,
  input  logic         hash_node,            // a tree node's MAC field takes part as a zero word
  input  logic [5:0]   hash_tag,
  input  logic [511:0] hash_line,            // held from acceptance until hash_ready rises again
  output logic         hash_out_valid,
  output logic [63:0]  hash_out,
  output logic [5:0]   hash_out_tag
);

  // Bit k of x^(row + stride * j) mod the field polynomial, for j = 0 to 63. Stride 1 gives a
  // reduced row of H, stride 2 one of H^2, both as a mask over the bits of the hash key.
  function automatic logic [63:0] term_mask(input int row, input int k, input int stride);
    logic [63:0] power;
    logic [63:0] mask;
    power = 64'h1;
    mask = '0;
    for (int n = 0; n < row + stride * 63 + 1; n++) begin
      if (n >= row && (n - row) % stride == 0) begin
        mask[(n - row) / stride] = power[k];
      end
      power = {power[62:0], 1'b0} ^ (power[63] ? 64'h1b : 64'h0);
    end
    return mask;
  endfunction

  // A shift by x moves every bit up one place and makes three new bits (1, 3 and 4), so the 64
  // rows x^i * b mod the polynomial hold only 64 + 63 x 3 = 253 distinct bits. Terms 0 to 63 are
  // b itself, and the new bits of rows 1 to 63 follow in order.
  function automatic int term_row(input int n);
    return n < 64 ? 0 : (n - 64) / 3 + 1;
  endfunction

  function automatic int term_bit(input int n);
    if (n < 64) begin
      return n;
    end
    case ((n - 64) % 3)
      0: return 1;
      1: return 3;
      default: return 4;
    endcase
  endfunction

  // Term that holds bit k of x^row * b mod the polynomial.
  function automatic int term_index(input int row, input int k);
    logic [63:0][7:0] index;
    logic [63:0][7:0] shifted;
    for (int m = 0; m < 64; m++) begin
      index[m] = 8'(m);
    end
    for (int i = 1; i <= row; i++) begin
      shifted = {index[62:0], index[63]};
      shifted[1] = 8'(64 + 3 * (i - 1));
      shifted[3] = 8'(65 + 3 * (i - 1));
      shifted[4] = 8'(66 + 3 * (i - 1));
      index = shifted;
    end
    return int'(index[k]);
  endfunction

  logic [127:0] pad_block;
  logic [127:0] aes_out_block;

  logic         running;
  logic [2:0]   step;
  logic [2:0]   take_step;
  logic         node_line;
  logic         take_node;
  logic [5:0]   line_tag;
  logic         take;
  logic [511:0] line_words;
  logic [127:0] window;

  logic         feed_valid;
  logic         feed_last;
  logic [63:0]  feed_odd [2];                // B(s-1), two copies
  logic [63:0]  feed_even;                   // A(s)
  logic [63:0]  feed_start;                  // A(0), held while the line runs

  logic [252:0] key_term_next;
  logic [252:0] square_term_next;
  logic [252:0] key_term;                    // reduced rows of H
  logic [252:0] square_term;                 // reduced rows of H^2
  logic [63:0]  key_column [64];
  logic [63:0]  square_column [64];

  logic [63:0]  odd_product;
  logic         term_valid;
  logic         term_last;
  logic         term_load;                   // the accumulator takes A(0) instead of the sum
  logic [63:0]  term;
  logic [63:0]  loop_product;
  logic [63:0]  loop_sum;
  logic [63:0]  accumulator;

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
  // With A(s) = W(2s) and B(s) = W(2s+1), we keep Y = acc + A(s) in place of the Horner sum, so
  // Y(s) = Y(s-1) x H^2 + (B(s-1) x H + A(s)) with Y(0) = A(0), A(4) = 0 and the tag Y(4). Step s
  // takes the pair {A(s), B(s-1)}, and the loop holds one multiply and one XOR.
  assign hash_ready = !running;
  assign take = running || hash_valid;
  assign take_step = running ? step : 3'd1;
  assign take_node = running ? node_line : hash_node;

  always_comb begin
    line_words = hash_line;
    if (take_node) begin
      line_words[511:448] = '0;
    end
    case (take_step)
      3'd1: window = line_words[191:64];
      3'd2: window = line_words[319:192];
      3'd3: window = line_words[447:320];
      default: window = {64'b0, line_words[511:448]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      node_line <= 1'b0;
      line_tag <= '0;
      hash_out_tag <= '0;
      feed_valid <= 1'b0;
      feed_last <= 1'b0;
    end else begin
      feed_valid <= take;
      feed_last <= running && (step == 3'd4);
      if (!running) begin
        if (hash_valid) begin
          running <= 1'b1;
          step <= 3'd2;
          node_line <= hash_node;
          line_tag <= hash_tag;
        end
      end else begin
        step <= step + 3'd1;
        if (step == 3'd4) begin
          running <= 1'b0;
          hash_out_tag <= line_tag;
        end
      end
    end
  end

  // B(s-1) is registered twice, because a single copy drives all 4,096 AND gates of the odd
  // product and its buffer tree took a fifth of the cycle.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      feed_odd[copy] <= window[63:0];
    end
    feed_even <= window[127:64];
    if (!running) begin
      feed_start <= hash_line[63:0];
    end
  end

  // KEY TERMS
  // The reduced rows of H and H^2 are registered a cycle after hash_key, so that both multipliers
  // are an AND array and one XOR tree from flops. H is static while the engine is enabled.
  for (genvar n = 0; n < 253; n++) begin : g_term
    localparam logic [63:0] KEY_MASK = term_mask(term_row(n), term_bit(n), 1);
    localparam logic [63:0] SQUARE_MASK = term_mask(term_row(n), term_bit(n), 2);
    assign key_term_next[n] = ^(hash_key & KEY_MASK);
    assign square_term_next[n] = ^(hash_key & SQUARE_MASK);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_term <= '0;
      square_term <= '0;
    end else begin
      key_term <= key_term_next;
      square_term <= square_term_next;
    end
  end

  for (genvar k = 0; k < 64; k++) begin : g_column
    for (genvar i = 0; i < 64; i++) begin : g_row
      localparam int INDEX = term_index(i, k);
      assign key_column[k][i] = key_term[INDEX];
      assign square_column[k][i] = square_term[INDEX];
    end
  end

  // ODD TERM
  for (genvar k = 0; k < 64; k++) begin : g_odd
    assign odd_product[k] = ^(feed_odd[k / 32] & key_column[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
      term_load <= 1'b1;
    end else begin
      term_valid <= feed_valid;
      term_last <= feed_valid && feed_last;
      term_load <= !feed_valid || feed_last;
    end
  end

  always_ff @(posedge clk) begin
    term <= odd_product ^ feed_even;
  end

  // HORNER LOOP
  // In the cycle of a line's last step, and while no line runs, the accumulator takes A(0) of the
  // next line from feed_start and the tag goes to hash_out. The select sits after the XOR, so the
  // multiplier starts from the accumulator alone.
  for (genvar k = 0; k < 64; k++) begin : g_loop
    assign loop_product[k] = ^(accumulator & square_column[k]);
  end

  assign loop_sum = loop_product ^ term;

  always_ff @(posedge clk) begin
    accumulator <= term_load ? feed_start : loop_sum;
    hash_out <= loop_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_out_valid <= 1'b0;
    end else begin
      hash_out_valid <= term_valid && term_last;
    end
  end

endmodule
