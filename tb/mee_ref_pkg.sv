package mee_ref_pkg;

  // STATUS CODES
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_INTEGRITY = 2'd1;

  // MEMORY MAP
  localparam bit [27:0] NODE_REGION = 28'h800_0000;
  localparam bit [27:0] BITMAP_REGION = 28'hA00_0000;
  localparam bit [27:0] BNODE_REGION = 28'hA04_0000;

  localparam bit [1:0] PAD_NODE = 2'b01;
  localparam bit [1:0] PAD_BITMAP = 2'b10;

  typedef enum int {KIND_DATA, KIND_NODE, KIND_BITMAP, KIND_BNODE, KIND_NONE} region_t;

  // Loop bounds are variables so that the simulator keeps these loops rolled. Unrolled inside every
  // inlined call, the reference model took minutes to compile.
  int loop_0 = 0;
  int loop_4 = 4;
  int loop_8 = 8;
  int loop_10 = 10;
  int loop_64 = 64;
  int loop_254 = 254;
  int loop_256 = 256;

  // AES-128
  bit [7:0] sbox_table [256];
  bit sbox_built = 0;

  function automatic bit [7:0] xtime(input bit [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic bit [7:0] gmul8(input bit [7:0] a, input bit [7:0] b);
    bit [7:0] p;
    bit [7:0] x;
    p = 0;
    x = a;
    for (int i = 0; i < loop_8; i++) begin
      if (b[i])
        p ^= x;
      x = xtime(x);
    end
    return p;
  endfunction

  // The S-box is derived from the field inverse and the affine map, so no table is typed in.
  function automatic void build_sbox();
    for (int x = 0; x < loop_256; x++) begin
      bit [7:0] inv;
      bit [7:0] b;
      inv = 8'h01;
      for (int k = 0; k < loop_254; k++)
        inv = gmul8(inv, 8'(x));
      if (x == 0)
        inv = 0;
      b = inv ^ {inv[6:0], inv[7]} ^ {inv[5:0], inv[7:6]} ^ {inv[4:0], inv[7:5]} ^ {inv[3:0], inv[7:4]} ^ 8'h63;
      sbox_table[x] = b;
    end
    sbox_built = 1;
  endfunction

  function automatic bit [7:0] sbox(input bit [7:0] x);
    if (!sbox_built)
      build_sbox();
    return sbox_table[x];
  endfunction

  function automatic bit [7:0] byte_of(input bit [127:0] s, input int i);
    return s[127 - 8 * i -: 8];
  endfunction

  function automatic bit [127:0] sub_shift(input bit [127:0] s);
    bit [127:0] r;
    for (int c = 0; c < loop_4; c++)
      for (int row = 0; row < loop_4; row++)
        r[127 - 8 * (row + 4 * c) -: 8] = sbox(byte_of(s, row + 4 * ((c + row) % 4)));
    return r;
  endfunction

  function automatic bit [127:0] mix_columns(input bit [127:0] s);
    bit [127:0] r;
    for (int c = 0; c < loop_4; c++) begin
      bit [7:0] a0;
      bit [7:0] a1;
      bit [7:0] a2;
      bit [7:0] a3;
      a0 = byte_of(s, 4 * c);
      a1 = byte_of(s, 4 * c + 1);
      a2 = byte_of(s, 4 * c + 2);
      a3 = byte_of(s, 4 * c + 3);
      r[127 - 8 * (4 * c) -: 8] = xtime(a0) ^ (xtime(a1) ^ a1) ^ a2 ^ a3;
      r[127 - 8 * (4 * c + 1) -: 8] = a0 ^ xtime(a1) ^ (xtime(a2) ^ a2) ^ a3;
      r[127 - 8 * (4 * c + 2) -: 8] = a0 ^ a1 ^ xtime(a2) ^ (xtime(a3) ^ a3);
      r[127 - 8 * (4 * c + 3) -: 8] = (xtime(a0) ^ a0) ^ a1 ^ a2 ^ xtime(a3);
    end
    return r;
  endfunction

  function automatic bit [127:0] next_round_key(input bit [127:0] k, input bit [7:0] rcon);
    bit [31:0] w0;
    bit [31:0] w1;
    bit [31:0] w2;
    bit [31:0] w3;
    bit [31:0] t;
    w0 = k[127:96];
    w1 = k[95:64];
    w2 = k[63:32];
    w3 = k[31:0];
    t = {sbox(w3[23:16]) ^ rcon, sbox(w3[15:8]), sbox(w3[7:0]), sbox(w3[31:24])};
    w0 ^= t;
    w1 ^= w0;
    w2 ^= w1;
    w3 ^= w2;
    return {w0, w1, w2, w3};
  endfunction

  // Encrypts one block and also returns the state after round 5 (after its AddRoundKey).
  function automatic bit [127:0] aes_encrypt(input bit [127:0] key, input bit [127:0] block,
                                             output bit [127:0] round5);
    bit [127:0] state;
    bit [127:0] round_key;
    bit [7:0] rcon;
    state = block ^ key;
    round_key = key;
    rcon = 8'h01;
    round5 = 0;
    for (int r = 1; r <= loop_10; r++) begin
      state = sub_shift(state);
      if (r < 10)
        state = mix_columns(state);
      round_key = next_round_key(round_key, rcon);
      rcon = xtime(rcon);
      state ^= round_key;
      if (r == 5)
        round5 = state;
    end
    return state;
  endfunction

  function automatic bit [63:0] fold64(input bit [127:0] x);
    return x[127:64] ^ x[63:0];
  endfunction

  // GF(2^64), x^64 + x^4 + x^3 + x + 1
  function automatic bit [63:0] gf64_mul(input bit [63:0] a, input bit [63:0] b);
    bit [127:0] product;
    product = 0;
    for (int i = 0; i < loop_64; i++)
      if (b[i])
        product ^= {64'b0, a} << i;
    for (int i = 127; i >= loop_64; i--)
      if (product[i]) begin
        product[i] = 1'b0;
        product[i - 64 +: 5] ^= 5'b11011;
      end
    return product[63:0];
  endfunction

  // Bit-serial form (MSB of b first), kept only to check gf64_mul.
  function automatic bit [63:0] gf64_mul_serial(input bit [63:0] a, input bit [63:0] b);
    bit [63:0] acc;
    acc = 0;
    for (int i = 63; i >= loop_0; i--) begin
      acc = {acc[62:0], 1'b0} ^ (acc[63] ? 64'h1b : 64'h0);
      if (b[i])
        acc ^= a;
    end
    return acc;
  endfunction

  // Horner hash over eight words, word 0 first
  function automatic bit [63:0] hash8(input bit [511:0] line, input bit [63:0] h);
    bit [63:0] acc;
    acc = 0;
    for (int i = 0; i < loop_8; i++)
      acc = gf64_mul(acc ^ line[64 * i +: 64], h);
    return acc;
  endfunction

  // LINE CRYPTO
  function automatic bit [127:0] line_counter_block(input bit [55:0] version, input bit [31:0] nonce,
                                                    input bit [26:0] line_addr, input bit [1:0] block);
    return {version, nonce, 11'b0, line_addr, block};
  endfunction

  function automatic bit [511:0] line_keystream(input bit [127:0] key, input bit [55:0] version,
                                                input bit [31:0] nonce, input bit [26:0] line_addr,
                                                output bit [63:0] pad);
    bit [511:0] stream;
    bit [127:0] round5;
    bit [127:0] unused;
    for (int j = 0; j < loop_4; j++) begin
      if (j == 0) begin
        stream[127:0] = aes_encrypt(key, line_counter_block(version, nonce, line_addr, 2'(j)), round5);
        pad = fold64(round5);
      end
      else
        stream[128 * j +: 128] = aes_encrypt(key, line_counter_block(version, nonce, line_addr, 2'(j)), unused);
    end
    return stream;
  endfunction

  function automatic bit [511:0] encrypt_line(input bit [511:0] plain, input bit [127:0] key,
                                              input bit [55:0] version, input bit [31:0] nonce,
                                              input bit [26:0] line_addr, input bit [63:0] h,
                                              output bit [63:0] mac);
    bit [63:0] pad;
    bit [511:0] cipher;
    cipher = plain ^ line_keystream(key, version, nonce, line_addr, pad);
    mac = hash8(cipher, h) ^ pad;
    return cipher;
  endfunction

  // NODE AND BITMAP LINE MAC
  function automatic bit [127:0] mac_pad_block(input bit [1:0] kind, input bit [31:0] nonce,
                                               input bit [27:0] dram_addr, input bit [55:0] parent_counter);
    return {kind, nonce, 6'b0, dram_addr, parent_counter, 4'b0};
  endfunction

  function automatic bit [63:0] meta_mac(input bit [1:0] kind, input bit [511:0] line, input bit [127:0] tree_key,
                                         input bit [63:0] h, input bit [31:0] nonce, input bit [27:0] dram_addr,
                                         input bit [55:0] parent_counter);
    bit [511:0] words;
    bit [127:0] unused;
    bit [63:0] pad;
    words = line;
    if (kind == PAD_NODE)
      words[511:448] = 0;
    pad = fold64(aes_encrypt(tree_key, mac_pad_block(kind, nonce, dram_addr, parent_counter), unused));
    return hash8(words, h) ^ pad;
  endfunction

  function automatic bit [55:0] node_counter(input bit [511:0] node, input int j);
    return node[56 * j +: 56];
  endfunction

  // TREE ADDRESS MAP
  function automatic bit [27:0] node_base(input int level);
    bit [27:0] base;
    base = 0;
    for (int k = 0; k < level; k++)
      base += 28'(1) << (24 - 3 * k);
    return base;
  endfunction

  function automatic bit [27:0] bnode_base(input int level);
    bit [27:0] base;
    base = 0;
    for (int k = 0; k < level; k++)
      base += 28'(1) << (15 - 3 * k);
    return base;
  endfunction

  function automatic bit [27:0] data_node_addr(input int level, input bit [23:0] index);
    return NODE_REGION + node_base(level) + 28'(index);
  endfunction

  function automatic bit [27:0] bitmap_node_addr(input int level, input bit [14:0] index);
    return BNODE_REGION + bnode_base(level) + 28'(index);
  endfunction

  // Node of level k that holds the version of a data line
  function automatic bit [27:0] line_node_addr(input bit [26:0] line_addr, input int level);
    return data_node_addr(level, 24'(line_addr >> (3 * (level + 1))));
  endfunction

  function automatic bit [27:0] bitmap_line_addr(input bit [20:0] page);
    return BITMAP_REGION + 28'(page >> 3);
  endfunction

  function automatic region_t region_of(input bit [27:0] dram_addr);
    if (!dram_addr[27])
      return KIND_DATA;
    if (dram_addr < BITMAP_REGION)
      return (dram_addr < NODE_REGION + node_base(8)) ? KIND_NODE : KIND_NONE;
    if (dram_addr < BNODE_REGION)
      return KIND_BITMAP;
    if (dram_addr < BNODE_REGION + bnode_base(6))
      return KIND_BNODE;
    return KIND_NONE;
  endfunction

  // LINE-LEVEL MODEL OF THE ENGINE
  // Holds what a read must return: the last accepted write of the line, zeros for lines that were never
  // written or were written with zeros, and INTEGRITY where the key changed or the stored line was damaged.
  class engine_model;
    bit [511:0] plain [bit [26:0]];
    bit [127:0] line_key [bit [26:0]];
    bit poisoned [bit [26:0]];
    int unsigned writes [bit [26:0]];
    bit [127:0] keys [128];
    bit [63:0] hash_key;
    bit [127:0] tree_key;
    bit [31:0] nonce;

    function new();
      for (int i = 0; i < 128; i++)
        keys[i] = 0;
      hash_key = 0;
      tree_key = 0;
      nonce = 0;
    endfunction

    function void wipe();
      plain.delete();
      line_key.delete();
      poisoned.delete();
      writes.delete();
    endfunction

    function void set_key(input int id, input bit [127:0] key);
      keys[id] = key;
    endfunction

    function void write(input bit [26:0] addr, input int key_id, input bit [511:0] data);
      if (writes.exists(addr))
        writes[addr]++;
      else
        writes[addr] = 1;
      if (poisoned.exists(addr))
        poisoned.delete(addr);
      if (data == 0) begin
        plain.delete(addr);
        line_key.delete(addr);
      end
      else begin
        plain[addr] = data;
        line_key[addr] = keys[key_id];
      end
    endfunction

    function void poison(input bit [26:0] addr);
      poisoned[addr] = 1;
    endfunction

    function bit is_zero(input bit [26:0] addr);
      return !plain.exists(addr);
    endfunction

    function void expect_read(input bit [26:0] addr, input int key_id, output bit [1:0] status,
                              output bit [511:0] data);
      status = STATUS_OK;
      data = 0;
      if (poisoned.exists(addr))
        status = STATUS_INTEGRITY;
      else if (plain.exists(addr)) begin
        if (line_key[addr] == keys[key_id])
          data = plain[addr];
        else
          status = STATUS_INTEGRITY;
      end
    endfunction
  endclass

endpackage
