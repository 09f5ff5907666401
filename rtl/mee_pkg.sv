// Widths, address map, status codes and block formats shared by the engine's modules.
package mee_pkg;

  // LINE AND LINK WIDTHS
  localparam int LINE_W = 512;
  localparam int LINE_ADDR_W = 27;          // fabric line address
  localparam int DRAM_ADDR_W = 28;          // south link line address
  localparam int PAGE_W = 21;
  localparam int HOST_BEAT_W = 256;
  localparam int MEM_REQ_BEAT_W = 128;
  localparam int MEM_RSP_BEAT_W = 256;
  localparam int META_W = 64;
  localparam int MAC_W = 64;
  localparam int COUNTER_W = 56;
  localparam int NONCE_W = 32;
  localparam int KEY_W = 128;
  localparam int KEY_ID_W = 7;
  localparam int FAB_ID_W = 8;
  localparam int DRAM_ID_W = 10;
  localparam int SLICE_TAG_W = 6;

  // LINK DEPTHS
  localparam int HOST_REQ_DEPTH = 8;
  localparam int HOST_CTX_DEPTH = 8;
  localparam int HOST_RSP_DEPTH = 3;
  localparam int MEM_REQ_DEPTH = 12;
  localparam int MEM_RSP_DEPTH = 8;
  localparam int BITMAP_REQ_DEPTH = 4;
  localparam int BITMAP_RSP_DEPTH = 4;
  localparam int FAB_REQ_DEPTH = 3;
  localparam int FAB_RSP_DEPTH = 16;
  localparam int DRAM_REQ_DEPTH = 16;
  localparam int DRAM_RSP_DEPTH = 3;

  // STATUS CODES
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_INTEGRITY = 2'd1;
  localparam logic [1:0] STATUS_DISABLED = 2'd2;

  // CRYPTO LATENCIES
  // Cycles from an accepted block to mid_valid and out_valid, and from the last pair to out_valid.
  localparam int AES_MID_LATENCY = 6;
  localparam int AES_LATENCY = 11;
  localparam int LINE_MAC_LATENCY = 1;

  // DRAM ADDRESS MAP
  localparam logic [27:0] NODE_REGION = 28'h800_0000;
  localparam logic [27:0] BITMAP_REGION = 28'hA00_0000;
  localparam logic [27:0] BNODE_REGION = 28'hA04_0000;
  localparam int NODE_LEVELS = 8;
  localparam int BNODE_LEVELS = 6;
  localparam int ROOT_COUNTERS = 9;         // root[0..7] data tree, root[8] bitmap tree

  // Offset of data tree level k, where level k holds 2^(24-3k) nodes.
  function automatic logic [27:0] node_base(input logic [2:0] level);
    case (level)
      3'd0: node_base = 28'h000_0000;
      3'd1: node_base = 28'h100_0000;
      3'd2: node_base = 28'h120_0000;
      3'd3: node_base = 28'h124_0000;
      3'd4: node_base = 28'h124_8000;
      3'd5: node_base = 28'h124_9000;
      3'd6: node_base = 28'h124_9200;
      default: node_base = 28'h124_9240;
    endcase
  endfunction

  // Offset of bitmap tree level k, where level k holds 2^(15-3k) nodes.
  function automatic logic [27:0] bnode_base(input logic [2:0] level);
    case (level)
      3'd0: bnode_base = 28'h000_0000;
      3'd1: bnode_base = 28'h000_8000;
      3'd2: bnode_base = 28'h000_9000;
      3'd3: bnode_base = 28'h000_9200;
      3'd4: bnode_base = 28'h000_9240;
      default: bnode_base = 28'h000_9248;
    endcase
  endfunction

  function automatic logic [27:0] node_addr(input logic [2:0] level, input logic [23:0] index);
    node_addr = NODE_REGION + node_base(level) + {4'b0, index};
  endfunction

  function automatic logic [27:0] bnode_addr(input logic [2:0] level, input logic [14:0] index);
    bnode_addr = BNODE_REGION + bnode_base(level) + {13'b0, index};
  endfunction

  // Bitmap line of a page; the page's word is page[2:0] of that line.
  function automatic logic [27:0] bitmap_line_addr(input logic [20:0] page);
    bitmap_line_addr = BITMAP_REGION + 28'(page >> 3);
  endfunction

  // BLOCK FORMATS
  localparam logic [1:0] PAD_KIND_NODE = 2'b01;
  localparam logic [1:0] PAD_KIND_BITMAP = 2'b10;

  function automatic logic [63:0] fold64(input logic [127:0] value);
    fold64 = value[127:64] ^ value[63:0];
  endfunction

  // Counter block of keystream block j of a line; block j covers line bits [128j+127:128j].
  function automatic logic [127:0] line_counter_block(
      input logic [55:0] version,
      input logic [31:0] nonce,
      input logic [26:0] line_addr,
      input logic [1:0] block);
    line_counter_block = {version, nonce, 11'b0, line_addr, block};
  endfunction

  // Pad block of a tree node or bitmap line MAC, encrypted under the tree key.
  function automatic logic [127:0] mac_pad_block(
      input logic [1:0] kind,
      input logic [31:0] nonce,
      input logic [27:0] dram_addr,
      input logic [55:0] parent_counter);
    mac_pad_block = {kind, nonce, 6'b0, dram_addr, parent_counter, 4'b0};
  endfunction

endpackage
