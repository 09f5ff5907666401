// Known-zero bitmap cache: 2 ways of 256 sets, one 64-bit word a page, tagged by page address.
module mee_bitmap_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sweep_start,            // sweep the tags again (after memory BIST)
  output logic        ready,

  // lookups in request order
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [26:0] req_addr,
  input  logic        req_write,
  input  logic        req_zero,
  input  logic [5:0]  req_entry,
  input  logic [7:0]  req_id,

  input  logic        res_space,              // room for a known-zero answer
  output logic        res_valid,
  output logic [1:0]  res_kind,
  output logic [5:0]  res_entry,
  output logic [7:0]  res_id,

  // bitmap link to the top
  output logic        bm_req_valid,
  output logic        bm_req_write,
  output logic [20:0] bm_req_page,
  output logic [63:0] bm_req_word,
  input  logic        bm_req_credit,
  input  logic        bm_rsp_valid,
  input  logic [63:0] bm_rsp_word,
  input  logic        bm_rsp_error,
  output logic        bm_rsp_credit,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail);             // words of way 0 and 1, then tags of way 0 and 1

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO_READ = 2'd1;
  localparam logic [1:0] KIND_ZERO_WRITE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // Tag word: [10:0] page[20:10], [11] valid, [12] dirty, [13] LRU way (way 0 word only).
  localparam int TAG_VALID = 11;
  localparam int TAG_DIRTY = 12;
  localparam int TAG_LRU = 13;

  typedef enum logic [1:0] {DECIDE, WRITEBACK, FILL, WAIT} miss_state_t;

  // TAG SWEEP
  logic       sweeping;
  logic [7:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_count <= '0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign ready = !sweeping;

  // PIPELINE REGISTERS
  // Stage A reads the set, stage B takes the macro outputs and compares the tags, stage C decides
  // and holds a miss.
  logic        b_valid;
  logic [26:0] b_addr;
  logic        b_write;
  logic        b_zero;
  logic [5:0]  b_entry;
  logic [7:0]  b_id;

  logic        c_valid;
  logic [26:0] c_addr;
  logic        c_write;
  logic        c_zero;
  logic [5:0]  c_entry;
  logic [7:0]  c_id;
  logic [1:0][33:0] c_tag;                    // current view of the set, kept after the decision
  logic [1:0][63:0] c_word;
  logic [1:0]  c_hit_way;
  logic [1:0]  c_bit;                         // the line's bit in each way
  miss_state_t c_state;
  logic        c_victim;
  logic        c_changed;                     // the set was changed by this request's miss
  logic        view_valid;                    // c_tag and c_word hold the last decided set
  logic        write_pending;

  // MACRO PORTS
  logic [1:0]       word_ce;
  logic [1:0]       word_we;
  logic [7:0]       word_addr;
  logic [1:0][63:0] word_rdata;
  logic [1:0]       tag_ce;
  logic [1:0]       tag_we;
  logic [7:0]       tag_addr;
  logic [1:0][33:0] tag_wdata;
  logic [1:0][33:0] tag_rdata;
  logic             lookup_fire;

  always_comb begin
    word_ce = '0;
    word_we = '0;
    word_addr = req_addr[15:8];
    tag_ce = '0;
    tag_we = '0;
    tag_addr = req_addr[15:8];
    tag_wdata = c_tag;
    if (sweeping) begin
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_addr = sweep_count;
      tag_wdata = '0;
    end else if (write_pending) begin
      word_ce = 2'b11;
      word_we = 2'b11;
      word_addr = c_addr[15:8];
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_addr = c_addr[15:8];
    end else if (lookup_fire) begin
      word_ce = 2'b11;
      tag_ce = 2'b11;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    mee_sram_256x64 u_word (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .ce(word_ce[w]),
      .we(word_we[w]),
      .addr(word_addr),
      .wdata(c_word[w]),
      .rdata(word_rdata[w]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[w]));

    mee_sram_256x34 u_tag (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .ce(tag_ce[w]),
      .we(tag_we[w]),
      .addr(tag_addr),
      .wdata(tag_wdata[w]),
      .rdata(tag_rdata[w]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[2+w]));
  end

  // TAG COMPARE
  // A lookup that reads the set decided just before it takes that set from stage C, because the
  // decision's write reaches the macros only in the cycle after. The compare is registered here
  // so that the decision in C starts from flops.
  logic             b_forward;
  logic [1:0][33:0] b_tag;
  logic [1:0][63:0] b_word;
  logic [1:0]       b_hit_way;
  logic [1:0]       b_bit;

  assign b_forward = view_valid && (c_addr[15:8] == b_addr[15:8]);
  assign b_tag = b_forward ? c_tag : tag_rdata;
  assign b_word = b_forward ? c_word : word_rdata;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      b_hit_way[w] = b_tag[w][TAG_VALID] && (b_tag[w][10:0] == b_addr[26:16]);
      b_bit[w] = b_word[w][b_addr[5:0]];
    end
  end

  // DECISION
  logic [10:0] page_tag;
  logic [7:0]  page_set;
  logic        hit;
  logic        way;
  logic        known_zero;
  logic        bit_changes;
  logic [1:0]  decide_kind;
  logic        decide_done;
  logic        error_done;
  logic        complete;
  logic        victim;
  logic        set_changed;

  assign page_tag = c_addr[26:16];
  assign page_set = c_addr[15:8];
  assign hit = |c_hit_way;
  assign way = c_hit_way[1];
  assign known_zero = way ? c_bit[1] : c_bit[0];
  assign bit_changes = c_write && (known_zero != c_zero);

  always_comb begin
    if (c_write) begin
      decide_kind = c_zero ? KIND_ZERO_WRITE : KIND_NORMAL;
    end else begin
      decide_kind = known_zero ? KIND_ZERO_READ : KIND_NORMAL;
    end
  end

  assign decide_done = c_valid && (c_state == DECIDE) && hit && (decide_kind != KIND_ZERO_READ || res_space);
  assign error_done = c_valid && (c_state == WAIT) && bm_rsp_valid && bm_rsp_error;
  assign complete = decide_done || error_done;
  assign set_changed = bit_changes || (c_tag[0][TAG_LRU] != !way) || c_changed;

  assign res_valid = complete;
  assign res_kind = error_done ? KIND_ERROR : decide_kind;
  assign res_entry = c_entry;
  assign res_id = c_id;

  // LOOKUP ISSUE
  // A lookup reads its set when the one before it decides, so only that one's write can be
  // missing from what it reads, and the forwarded set covers it.
  assign req_ready = !sweeping && !write_pending && !b_valid && (!c_valid || complete);
  assign lookup_fire = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      b_valid <= 1'b0;
      b_addr <= '0;
      b_write <= 1'b0;
      b_zero <= 1'b0;
      b_entry <= '0;
      b_id <= '0;
    end else begin
      b_valid <= lookup_fire;
      if (lookup_fire) begin
        b_addr <= req_addr;
        b_write <= req_write;
        b_zero <= req_zero;
        b_entry <= req_entry;
        b_id <= req_id;
      end
    end
  end

  // MISS HANDLING
  logic [2:0] credits;
  logic       send;

  assign victim = !c_tag[0][TAG_VALID] ? 1'b0 : !c_tag[1][TAG_VALID] ? 1'b1 : c_tag[0][TAG_LRU];

  always_comb begin
    bm_req_valid = 1'b0;
    bm_req_write = 1'b0;
    bm_req_page = c_addr[26:6];
    bm_req_word = c_word[c_victim];
    if (c_valid && credits != 3'd0) begin
      if (c_state == WRITEBACK) begin
        bm_req_valid = 1'b1;
        bm_req_write = 1'b1;
        bm_req_page = {c_tag[c_victim][10:0], page_set, c_addr[7:6]};
      end else if (c_state == FILL) begin
        bm_req_valid = 1'b1;
      end
    end
  end

  assign send = bm_req_valid;
  assign bm_rsp_credit = bm_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'b0, send} + {2'b0, bm_req_credit};
    end
  end

  // STAGE C
  // The view of the set follows every change that the request makes, and the macros take it in
  // the cycle after the decision.
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      c_valid <= 1'b0;
      c_addr <= '0;
      c_write <= 1'b0;
      c_zero <= 1'b0;
      c_entry <= '0;
      c_id <= '0;
      c_tag <= '0;
      c_word <= '0;
      c_hit_way <= '0;
      c_bit <= '0;
      c_state <= DECIDE;
      c_victim <= 1'b0;
      c_changed <= 1'b0;
      view_valid <= 1'b0;
    end else if (b_valid) begin
      c_valid <= 1'b1;
      c_addr <= b_addr;
      c_write <= b_write;
      c_zero <= b_zero;
      c_entry <= b_entry;
      c_id <= b_id;
      c_tag <= b_tag;
      c_word <= b_word;
      c_hit_way <= b_hit_way;
      c_bit <= b_bit;
      c_state <= DECIDE;
      c_changed <= 1'b0;
      view_valid <= 1'b1;
    end else if (decide_done) begin
      c_valid <= 1'b0;
      if (c_write) begin
        c_word[way][c_addr[5:0]] <= c_zero;
      end
      if (bit_changes) begin
        c_tag[way][TAG_DIRTY] <= 1'b1;
      end
      c_tag[0][TAG_LRU] <= !way;
    end else if (error_done) begin
      c_valid <= 1'b0;
    end else if (c_valid) begin
      case (c_state)
        DECIDE: begin
          if (!hit) begin
            c_victim <= victim;
            c_state <= (c_tag[victim][TAG_VALID] && c_tag[victim][TAG_DIRTY]) ? WRITEBACK : FILL;
          end
        end
        WRITEBACK: begin
          if (send) begin
            c_state <= FILL;
            c_changed <= 1'b1;
            c_tag[c_victim][TAG_VALID] <= 1'b0;
            c_tag[c_victim][TAG_DIRTY] <= 1'b0;
          end
        end
        FILL: begin
          if (send) begin
            c_state <= WAIT;
          end
        end
        default: begin
          if (bm_rsp_valid) begin
            c_state <= DECIDE;
            c_changed <= 1'b1;
            c_tag[c_victim][10:0] <= page_tag;
            c_tag[c_victim][TAG_VALID] <= 1'b1;
            c_tag[c_victim][TAG_DIRTY] <= 1'b0;
            c_word[c_victim] <= bm_rsp_word;
            c_hit_way <= c_victim ? 2'b10 : 2'b01;
            c_bit[c_victim] <= bm_rsp_word[c_addr[5:0]];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= decide_done ? set_changed : error_done && c_changed;
    end
  end

endmodule
