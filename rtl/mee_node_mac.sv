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

  // CARRY-LESS PRODUCTS
  // Two levels of Karatsuba: three 32-bit products make one of 64 bits, and three 16-bit
  // products make each of 32. This takes 2,304 AND gates where the plain array takes 4,096.
  // An operand enters as its nine 16-bit blocks: the low, high and summed halves of each of the
  // low, high and summed halves of the 64-bit word.
  function automatic logic [143:0] blocks(input logic [63:0] value);
    logic [31:0] half [3];
    logic [143:0] result;
    half[0] = value[31:0];
    half[1] = value[63:32];
    half[2] = value[31:0] ^ value[63:32];
    for (int h = 0; h < 3; h++) begin
      result[48*h +: 16] = half[h][15:0];
      result[48*h + 16 +: 16] = half[h][31:16];
      result[48*h + 32 +: 16] = half[h][15:0] ^ half[h][31:16];
    end
    return result;
  endfunction

  function automatic logic [30:0] clmul16(input logic [15:0] a, input logic [15:0] b);
    logic [30:0] product;
    product = '0;
    for (int i = 0; i < 16; i++) begin
      product = product ^ ({15'b0, a & {16{b[i]}}} << i);
    end
    return product;
  endfunction

  function automatic logic [62:0] clmul32(input logic [47:0] a, input logic [47:0] b);
    logic [30:0] low;
    logic [30:0] high;
    logic [30:0] middle;
    low = clmul16(a[15:0], b[15:0]);
    high = clmul16(a[31:16], b[31:16]);
    middle = clmul16(a[47:32], b[47:32]) ^ low ^ high;
    return {32'b0, low} ^ ({32'b0, middle} << 16) ^ {high, 32'b0};
  endfunction

  function automatic logic [126:0] clmul64(input logic [143:0] a, input logic [143:0] b);
    logic [62:0] low;
    logic [62:0] high;
    logic [62:0] middle;
    low = clmul32(a[47:0], b[47:0]);
    high = clmul32(a[95:48], b[95:48]);
    middle = clmul32(a[143:96], b[143:96]) ^ low ^ high;
    return {64'b0, low} ^ ({64'b0, middle} << 32) ^ {high, 64'b0};
  endfunction

  // Bits 64 and up fold down as x^4 + x^3 + x + 1 times themselves, and the three bits that this
  // carries past bit 63 fold once more.
  function automatic logic [63:0] reduce(input logic [126:0] product);
    logic [66:0] high;
    logic [66:0] fold;
    logic [63:0] carry;
    high = {4'b0, product[126:64]};
    fold = high ^ (high << 1) ^ (high << 3) ^ (high << 4);
    carry = {61'b0, fold[66:64]};
    return product[63:0] ^ fold[63:0] ^ carry ^ (carry << 1) ^ (carry << 3) ^ (carry << 4);
  endfunction

  // A square over GF(2) has the bits of its root at the even places.
  function automatic logic [126:0] spread(input logic [63:0] value);
    logic [126:0] spread_bits;
    spread_bits = '0;
    for (int i = 0; i < 64; i++) begin
      spread_bits[2 * i] = value[i];
    end
    return spread_bits;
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
  logic [143:0] feed_odd;                    // B(s-1), as blocks
  logic [63:0]  feed_even;                   // A(s)
  logic [63:0]  feed_start;                  // A(0), held while the line runs

  logic [143:0] key_power;                   // H, as blocks
  logic [143:0] key_square;                  // H^2, as blocks

  logic [126:0] odd_product;
  logic         term_valid;
  logic         term_last;
  logic         term_load;                   // the accumulator takes A(0) instead of the sum
  logic [126:0] term;                        // not yet reduced
  logic [126:0] loop_product;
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

  always_ff @(posedge clk) begin
    feed_odd <= blocks(window[63:0]);
    feed_even <= window[127:64];
    if (!running) begin
      feed_start <= hash_line[63:0];
    end
  end

  // KEY POWERS
  // The blocks of H and H^2 are registered a cycle after hash_key, so that both multipliers start
  // from flops. H is static while the engine is enabled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_power <= '0;
      key_square <= '0;
    end else begin
      key_power <= blocks(hash_key);
      key_square <= blocks(reduce(spread(hash_key)));
    end
  end

  // ODD TERM
  // The term is left unreduced and reduced in the loop together with the loop's own product,
  // since the reduction is linear. This keeps the reduction off the odd product's path.
  assign odd_product = clmul64(feed_odd, key_power);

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
    term <= odd_product ^ {63'b0, feed_even};
  end

  // HORNER LOOP
  // In the cycle of a line's last step, and while no line runs, the accumulator takes A(0) of the
  // next line from feed_start and the tag goes to hash_out. The select sits after the XOR, so the
  // multiplier starts from the accumulator alone.
  assign loop_product = clmul64(blocks(accumulator), key_square);

  assign loop_sum = reduce(loop_product ^ term);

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
