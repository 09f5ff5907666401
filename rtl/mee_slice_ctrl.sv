// Request sequencing of a slice: intake, lookup order, keystream and write path, DRAM and host responses.
module mee_slice_ctrl
  import mee_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       cfg_boot_nonce,

  // host requests
  input  logic              req_valid,
  input  logic              req_write,
  input  logic              req_last,
  input  logic [26:0]       req_addr,
  input  logic [6:0]        req_key_id,
  input  logic [7:0]        req_id,
  input  logic [255:0]      req_data,
  output logic              req_credit,

  // key and version of each request, in request order
  input  logic              ctx_valid,
  input  logic [127:0]      ctx_key,
  input  logic [55:0]       ctx_version,
  input  logic              ctx_error,
  output logic              ctx_credit,

  // host responses
  output logic              rsp_valid,
  output logic              rsp_last,
  output logic              rsp_zero,
  output logic [7:0]        rsp_id,
  output logic [1:0]        rsp_status,
  output logic [255:0]      rsp_data,
  input  logic              rsp_credit,

  // DRAM requests
  output logic              mreq_valid,
  output logic              mreq_write,
  output logic              mreq_last,
  output logic [26:0]       mreq_addr,
  output logic [5:0]        mreq_tag,
  output logic [127:0]      mreq_data,
  output logic [63:0]       mreq_meta,
  input  logic              mreq_credit,

  // bitmap cache
  input  logic              bc_ready,
  output logic              bc_req_valid,
  input  logic              bc_req_ready,
  output logic [26:0]       bc_req_addr,
  output logic              bc_req_write,
  output logic              bc_req_zero,
  output logic [5:0]        bc_req_entry,
  output logic [7:0]        bc_req_id,
  output logic              bc_res_space,
  input  logic              bc_res_valid,
  input  logic [1:0]        bc_res_kind,
  input  logic [5:0]        bc_res_entry,
  input  logic [7:0]        bc_res_id,

  // order table
  output logic              ot_open_valid,
  output logic [5:0]        ot_open_entry,
  output logic [6:0]        ot_open_key_id,
  output logic              ot_close_valid,
  output logic [5:0]        ot_close_entry,
  output logic              ot_sent_valid,
  output logic [5:0]        ot_sent_entry,

  // line buffer
  output logic              lb_fill_valid,
  output logic              lb_fill_half,
  output logic [5:0]        lb_fill_entry,
  output logic [255:0]      lb_fill_data,
  output logic [1:0]        lb_crypto_req,
  output logic [1:0]        lb_crypto_write,
  output logic [1:0][5:0]   lb_crypto_entry,
  output logic [1:0][255:0] lb_crypto_wdata,
  input  logic [1:0]        lb_crypto_grant,
  input  logic [1:0][255:0] lb_rdata,
  input  logic              lb_pad_available,
  input  logic [4:0]        lb_pad_free_slot,
  output logic              lb_send_req,
  output logic              lb_send_half,
  output logic [5:0]        lb_send_entry,
  input  logic              lb_send_grant,
  output logic              lb_pad_alloc,
  output logic [5:0]        lb_pad_alloc_entry,
  output logic              lb_pad_write,
  output logic [4:0]        lb_pad_write_slot,
  output logic [63:0]       lb_pad_write_value,
  output logic [4:0]        lb_pad_read_slot,
  input  logic [63:0]       lb_pad_read_value,
  output logic              lb_pad_release,
  output logic [4:0]        lb_pad_release_slot,

  // read return
  input  logic              rr_mac_busy,
  output logic              send_mac_busy,
  input  logic              rr_mac_valid,
  input  logic              rr_mac_first,
  input  logic [127:0]      rr_mac_words,
  input  logic [5:0]        rr_id_entry,
  output logic [7:0]        rr_id_value,
  input  logic              rr_rsp_valid,
  input  logic              rr_rsp_last,
  input  logic [1:0]        rr_rsp_status,
  input  logic [7:0]        rr_rsp_id,
  input  logic [255:0]      rr_rsp_data,
  output logic              rr_rsp_grant,
  input  logic              rr_done_valid,
  input  logic [5:0]        rr_done_entry,

  // AES pipeline, tag = {line sequence, block}
  output logic              aes_in_valid,
  input  logic              aes_in_ready,
  output logic [127:0]      aes_in_key,
  output logic [127:0]      aes_in_block,
  output logic [3:0]        aes_in_tag,
  input  logic              aes_mid_valid,
  input  logic [127:0]      aes_mid_state,
  input  logic [3:0]        aes_mid_tag,
  input  logic              aes_out_valid,
  input  logic [127:0]      aes_out_block,
  input  logic [3:0]        aes_out_tag,

  // line MAC
  output logic              mac_valid,
  output logic              mac_first,
  output logic [127:0]      mac_words,
  input  logic [63:0]       mac_hash);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO_READ = 2'd1;
  localparam logic [1:0] KIND_ZERO_WRITE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // REQUEST STATE
  // Entries are handed out in request order around the ring, so each pointer below is a position
  // in request order; the top bit tells a full ring from an empty one.
  logic [6:0]  alloc_ptr;
  logic [6:0]  arrived_ptr;
  logic [6:0]  lookup_ptr;
  logic [6:0]  decided_ptr;
  logic [6:0]  crypto_ptr;
  logic [63:0] busy;

  logic [26:0] header_addr [64];
  logic [7:0]  header_id [64];
  logic [63:0] header_write;
  logic [63:0] header_zero;
  logic [1:0]  header_kind [64];

  logic        free_cs;
  logic [5:0]  free_cs_entry;
  logic        free_tail;
  logic [5:0]  free_tail_entry;

  // INTAKE
  logic        expect_second;
  logic        first_zero;
  logic        beat_zero;
  logic        beat_first;
  logic [5:0]  beat_entry;
  logic        request_done;
  logic [3:0]  withheld;
  logic [63:0] window;                      // the eight entries from the allocation pointer on
  logic        credit_back;

  assign beat_zero = !(|req_data);
  assign beat_first = req_valid && !expect_second;
  assign beat_entry = expect_second ? arrived_ptr[5:0] : alloc_ptr[5:0];
  assign request_done = req_valid && req_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      first_zero <= 1'b0;
      alloc_ptr <= '0;
      arrived_ptr <= '0;
    end else if (req_valid) begin
      expect_second <= !req_last;
      first_zero <= beat_zero;
      if (beat_first) begin
        alloc_ptr <= alloc_ptr + 7'd1;
      end
      if (req_last) begin
        arrived_ptr <= arrived_ptr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= '0;
      header_zero <= '0;
      for (int i = 0; i < 64; i++) begin
        header_addr[i] <= '0;
        header_id[i] <= '0;
      end
    end else begin
      if (beat_first) begin
        header_addr[beat_entry] <= req_addr;
        header_id[beat_entry] <= req_id;
        header_write[beat_entry] <= req_write;
      end
      if (request_done) begin
        header_zero[beat_entry] <= request_zero;
      end
    end
  end

  assign lb_fill_valid = req_valid && req_write;
  assign lb_fill_half = expect_second;
  assign lb_fill_entry = beat_entry;
  assign lb_fill_data = req_data;

  assign ot_open_valid = request_done && req_write;
  assign ot_open_entry = beat_entry;
  assign ot_open_key_id = req_key_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (beat_first && alloc_ptr[5:0] == 6'(i)) begin
          busy[i] <= 1'b1;
        end else if ((free_cs && free_cs_entry == 6'(i)) || (free_tail && free_tail_entry == 6'(i))
                     || (rr_done_valid && rr_done_entry == 6'(i))) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  // A credit goes back only while the eight entries ahead of the allocation pointer are free,
  // so that every beat the top can still send finds an entry and no request beat is ever held.
  // The window is a mask that turns with the pointer, to keep the check off the pointer's decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 64'hFF;
    end else if (beat_first) begin
      window <= {window[62:0], window[63]};
    end
  end

  assign credit_back = (withheld != 4'd0) && !(|(busy & window));
  assign req_credit = credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withheld <= '0;
    end else begin
      withheld <= withheld + {3'b0, req_valid} - {3'b0, credit_back};
    end
  end

  // LOOKUP ORDER
  logic [7:0] zero_id [4];
  logic [1:0] zero_read;
  logic [1:0] zero_write;
  logic [2:0] zero_count;
  logic       zero_push;
  logic       zero_pop;

  // The entry at the lookup pointer is kept in registers, so that the bitmap macros take their
  // address from a flop; a request arriving in the same cycle is taken from the intake.
  logic        lookup_fire;
  logic [5:0]  lookup_now;
  logic [5:0]  lookup_next;
  logic        request_zero;
  logic [26:0] look_addr [2];
  logic        look_write [2];
  logic        look_zero [2];
  logic [7:0]  look_id [2];

  assign bc_req_valid = bc_ready && (lookup_ptr != arrived_ptr);
  assign lookup_fire = bc_req_valid && bc_req_ready;
  assign lookup_now = lookup_ptr[5:0];
  assign lookup_next = lookup_ptr[5:0] + 6'd1;
  assign request_zero = req_write && expect_second && first_zero && beat_zero;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [5:0] entry;
      entry = (k == 0) ? lookup_now : lookup_next;
      look_addr[k] = header_addr[entry];
      look_write[k] = header_write[entry];
      look_id[k] = header_id[entry];
      look_zero[k] = header_zero[entry];
      if (beat_first && beat_entry == entry) begin
        look_addr[k] = req_addr;
        look_write[k] = req_write;
        look_id[k] = req_id;
      end
      if (request_done && beat_entry == entry) begin
        look_zero[k] = request_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_req_addr <= '0;
      bc_req_write <= 1'b0;
      bc_req_zero <= 1'b0;
      bc_req_id <= '0;
    end else begin
      bc_req_addr <= look_addr[lookup_fire];
      bc_req_write <= look_write[lookup_fire];
      bc_req_zero <= look_zero[lookup_fire];
      bc_req_id <= look_id[lookup_fire];
    end
  end

  assign bc_req_entry = lookup_now;
  assign bc_res_space = (zero_count != 3'd4);
  assign zero_push = bc_res_valid && (bc_res_kind == KIND_ZERO_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ptr <= '0;
      decided_ptr <= '0;
      for (int i = 0; i < 64; i++) begin
        header_kind[i] <= KIND_NORMAL;
      end
    end else begin
      if (lookup_fire) begin
        lookup_ptr <= lookup_ptr + 7'd1;
      end
      if (bc_res_valid) begin
        decided_ptr <= decided_ptr + 7'd1;
        header_kind[bc_res_entry] <= bc_res_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_read <= '0;
      zero_write <= '0;
      zero_count <= '0;
      for (int i = 0; i < 4; i++) begin
        zero_id[i] <= '0;
      end
    end else begin
      if (zero_push) begin
        zero_id[zero_write] <= bc_res_id;
        zero_write <= zero_write + 2'd1;
      end
      if (zero_pop) begin
        zero_read <= zero_read + 2'd1;
      end
      zero_count <= zero_count + {2'b0, zero_push} - {2'b0, zero_pop};
    end
  end

  // CONTEXT QUEUE
  logic [127:0] ctx_key_q [8];
  logic [55:0]  ctx_version_q [8];
  logic [7:0]   ctx_error_q;
  logic [2:0]   ctx_read;
  logic [2:0]   ctx_write;
  logic [3:0]   ctx_count;
  logic         ctx_pop;
  logic [127:0] head_key;
  logic [55:0]  head_version;
  logic         head_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_read <= '0;
      ctx_write <= '0;
      ctx_count <= '0;
      ctx_error_q <= '0;
      for (int i = 0; i < 8; i++) begin
        ctx_key_q[i] <= '0;
        ctx_version_q[i] <= '0;
      end
    end else begin
      if (ctx_valid) begin
        ctx_key_q[ctx_write] <= ctx_key;
        ctx_version_q[ctx_write] <= ctx_version;
        ctx_error_q[ctx_write] <= ctx_error;
        ctx_write <= ctx_write + 3'd1;
      end
      if (ctx_pop) begin
        ctx_read <= ctx_read + 3'd1;
      end
      if (ctx_valid && !ctx_pop) begin
        ctx_count <= ctx_count + 4'd1;
      end else if (ctx_pop && !ctx_valid) begin
        ctx_count <= ctx_count - 4'd1;
      end
    end
  end

  assign head_key = ctx_key_q[ctx_read];
  assign head_version = ctx_version_q[ctx_read];
  assign head_error = ctx_error_q[ctx_read];
  assign ctx_credit = ctx_pop;

  // LINES IN FLIGHT
  // One record per line from its first AES block until its DRAM request has been sent.
  logic [3:0]       line_valid;
  logic [3:0]       line_write;
  logic [5:0]       line_entry [4];
  logic [4:0]       line_slot [4];
  logic [26:0]      line_addr [4];
  logic [7:0]       line_id [4];
  logic [3:0][1:0]  line_taken;              // half machine has started on the line
  logic [3:0][1:0]  line_stored;             // keystream or ciphertext half is in the line buffer

  // CRYPTO SEQUENCER
  // The sequencer takes requests in order once their context is in. Answers that need no DRAM
  // access go to the answer queue at once, and the four blocks of a line enter the AES on four
  // even cycles, so that the next line can start right after them.
  typedef enum logic {CS_IDLE, CS_BLOCKS} cs_state_t;

  cs_state_t   cs_state;
  logic        phase;
  logic [1:0]  cs_seq;
  logic [1:0]  cs_block;
  logic [5:0]  cs_entry;
  logic [5:0]  cs_load_entry;               // entry that the head registers take next
  logic        cs_loaded;                   // head registers hold the entry at the crypto pointer
  logic [1:0]  cs_kind;
  logic        cs_write;
  logic [7:0]  cs_id;
  logic        cs_has;
  logic        cs_start;
  logic        cs_answer;                   // answered without AES work
  logic        cs_last_block;

  logic [7:0]  answer_id [4];
  logic [1:0]  answer_status [4];
  logic [1:0]  answer_read;
  logic [1:0]  answer_write;
  logic [2:0]  answer_count;
  logic        answer_push;
  logic [1:0]  answer_push_status;
  logic [7:0]  answer_push_id;
  logic        send_answer;
  logic        answer_pop;

  assign cs_entry = crypto_ptr[5:0];

  // HEAD REGISTERS
  // The kind, write flag and id of the head entry come from registers, so that the answer and
  // order table updates start from flops. They load the next entry while a line's blocks go out,
  // so only an answered request costs the sequencer an idle cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_load_entry <= '0;
      cs_loaded <= 1'b0;
      cs_kind <= KIND_NORMAL;
      cs_write <= 1'b0;
      cs_id <= '0;
    end else begin
      cs_loaded <= !free_cs;
      if (free_cs || cs_start) begin
        cs_load_entry <= cs_entry + 6'd1;
      end
      cs_kind <= header_kind[cs_load_entry];
      if (bc_res_valid && bc_res_entry == cs_load_entry) begin
        cs_kind <= bc_res_kind;
      end
      cs_write <= header_write[cs_load_entry];
      cs_id <= header_id[cs_load_entry];
    end
  end

  assign cs_has = cs_loaded && (cs_state == CS_IDLE) && (crypto_ptr != decided_ptr) && (ctx_count != 4'd0);
  assign cs_answer = cs_has && (cs_kind != KIND_ZERO_READ) && (cs_kind != KIND_NORMAL || head_error)
                     && (answer_count != 3'd4) && !send_answer;
  assign cs_start = cs_has && (cs_kind == KIND_NORMAL) && !head_error && lb_pad_available
                    && !line_valid[cs_seq];
  assign cs_last_block = (cs_state == CS_BLOCKS) && phase && (cs_block == 2'd3);

  assign lb_pad_alloc = cs_start;
  assign lb_pad_alloc_entry = cs_entry;

  // A write is acknowledged when its last DRAM beat leaves, so that a slice whose requests are all
  // answered holds no work.
  assign answer_push = cs_answer || send_answer;
  assign answer_push_id = send_answer ? line_id[retire_seq] : cs_id;
  assign answer_push_status = (cs_answer && !(cs_kind == KIND_ZERO_WRITE && !head_error))
                              ? STATUS_INTEGRITY : STATUS_OK;

  assign ctx_pop = (cs_has && cs_kind == KIND_ZERO_READ) || cs_answer || cs_last_block;
  assign free_cs = (cs_has && cs_kind == KIND_ZERO_READ) || cs_answer;
  assign free_cs_entry = cs_entry;
  assign ot_close_valid = cs_answer && cs_write;
  assign ot_close_entry = cs_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_state <= CS_IDLE;
      cs_seq <= '0;
      cs_block <= '0;
      crypto_ptr <= '0;
      aes_in_valid <= 1'b0;
      aes_in_key <= '0;
      aes_in_block <= '0;
      aes_in_tag <= '0;
    end else begin
      aes_in_valid <= 1'b0;
      if (cs_state == CS_IDLE) begin
        if ((cs_has && cs_kind == KIND_ZERO_READ) || cs_answer) begin
          crypto_ptr <= crypto_ptr + 7'd1;
        end else if (cs_start) begin
          cs_state <= CS_BLOCKS;
          cs_block <= '0;
        end
      end else if (phase) begin
        aes_in_valid <= 1'b1;
        aes_in_key <= head_key;
        aes_in_block <= line_counter_block(head_version, cfg_boot_nonce, header_addr[cs_entry], cs_block);
        aes_in_tag <= {cs_seq, cs_block};
        cs_block <= cs_block + 2'd1;
        if (cs_block == 2'd3) begin
          cs_seq <= cs_seq + 2'd1;
          cs_state <= CS_IDLE;
          crypto_ptr <= crypto_ptr + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_read <= '0;
      answer_write <= '0;
      answer_count <= '0;
      for (int i = 0; i < 4; i++) begin
        answer_id[i] <= '0;
        answer_status[i] <= '0;
      end
    end else begin
      if (answer_push) begin
        answer_id[answer_write] <= answer_push_id;
        answer_status[answer_write] <= answer_push_status;
        answer_write <= answer_write + 2'd1;
      end
      if (answer_pop) begin
        answer_read <= answer_read + 2'd1;
      end
      answer_count <= answer_count + {2'b0, answer_push} - {2'b0, answer_pop};
    end
  end

  // Blocks enter on even cycles, when no block of the ring recirculates into stage 0.
  always_ff @(posedge clk) begin
    if (rst_n && aes_in_valid) begin
      assert (aes_in_ready) else $error("AES refused a block");
    end
  end

  // LINE RECORDS
  logic [1:0]  retire_seq;
  logic        retire_read;
  logic        retire_write;
  logic [1:0]  half_seq [2];
  logic [1:0]  half_take;
  logic [1:0]  half_take_seq [2];
  logic [1:0]  half_store_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_write <= '0;
      line_taken <= '0;
      line_stored <= '0;
      for (int i = 0; i < 4; i++) begin
        line_entry[i] <= '0;
        line_slot[i] <= '0;
        line_addr[i] <= '0;
        line_id[i] <= '0;
      end
    end else begin
      if (cs_start) begin
        line_valid[cs_seq] <= 1'b1;
        line_write[cs_seq] <= cs_write;
        line_entry[cs_seq] <= cs_entry;
        line_slot[cs_seq] <= lb_pad_free_slot;
        line_addr[cs_seq] <= header_addr[cs_entry];
        line_id[cs_seq] <= cs_id;
        line_taken[cs_seq] <= '0;
        line_stored[cs_seq] <= '0;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_take[h]) begin
          line_taken[half_take_seq[h]][h] <= 1'b1;
        end
        if (half_store_done[h]) begin
          line_stored[half_seq[h]][h] <= 1'b1;
        end
      end
      if (retire_read || retire_write) begin
        line_valid[retire_seq] <= 1'b0;
      end
    end
  end

  // STAGING HALVES
  // Each half of the staging register turns a write's plaintext into ciphertext as its two blocks
  // leave the AES, or collects a read's two keystream blocks, and then stores the result in the
  // line's buffer entry. With lines eight cycles apart each half has four cycles between lines for
  // the store of one line and the load of the next, and request beats take at most two of them.
  typedef enum logic [2:0] {H_WAIT, H_LOAD, H_LOADING, H_BLOCKS, H_STORE} half_state_t;

  half_state_t  half_state [2];
  logic [255:0] stage [2];
  logic [1:0]   out_seq;
  logic [1:0]   out_block_index;

  assign out_seq = aes_out_tag[3:2];
  assign out_block_index = aes_out_tag[1:0];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0]   seq;
    logic [1:0]   next_seq;
    logic         own_block;
    logic [127:0] own_value;
    logic         stored;

    assign seq = half_seq[h];
    assign stored = (half_state[h] == H_STORE) && lb_crypto_grant[h];
    assign next_seq = stored ? seq + 2'd1 : seq;
    assign own_block = aes_out_valid && (out_seq == seq) && (out_block_index[1] == 1'(h));
    assign own_value = aes_out_block ^ (!line_write[seq] ? 128'b0
                                        : out_block_index[0] ? stage[h][255:128] : stage[h][127:0]);
    // A half goes on to the next line in the cycle its store is granted, because the load of that
    // line has no cycle to spare.
    assign half_take[h] = ((half_state[h] == H_WAIT) || stored) && line_valid[next_seq] && !line_taken[next_seq][h];
    assign half_store_done[h] = stored;
    assign half_take_seq[h] = next_seq;

    assign lb_crypto_req[h] = (half_state[h] == H_LOAD) || (half_state[h] == H_STORE);
    assign lb_crypto_write[h] = (half_state[h] == H_STORE);
    assign lb_crypto_entry[h] = line_entry[seq];
    assign lb_crypto_wdata[h] = stage[h];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_state[h] <= H_WAIT;
        half_seq[h] <= '0;
        stage[h] <= '0;
      end else begin
        case (half_state[h])
          H_WAIT: begin
            if (half_take[h]) begin
              half_state[h] <= line_write[seq] ? H_LOAD : H_BLOCKS;
            end
          end
          H_LOAD: begin
            if (lb_crypto_grant[h]) begin
              half_state[h] <= H_LOADING;
            end
          end
          H_LOADING: begin
            stage[h] <= lb_rdata[h];
            half_state[h] <= H_BLOCKS;
          end
          H_BLOCKS: begin
            if (own_block) begin
              if (out_block_index[0]) begin
                stage[h][255:128] <= own_value;
                half_state[h] <= H_STORE;
              end else begin
                stage[h][127:0] <= own_value;
              end
            end
          end
          default: begin
            if (stored) begin
              half_seq[h] <= next_seq;
              if (half_take[h]) begin
                half_state[h] <= line_write[next_seq] ? H_LOAD : H_BLOCKS;
              end else begin
                half_state[h] <= H_WAIT;
              end
            end
          end
        endcase
      end
    end

    // A block that leaves the AES for a half still busy with the line before would be lost.
    always_ff @(posedge clk) begin
      if (rst_n && aes_out_valid && out_block_index[1] == 1'(h)) begin
        assert (own_block && half_state[h] == H_BLOCKS)
          else $error("AES block of line %0d reached half %0d unprepared", out_seq, h);
      end
    end
  end

  // Pads come from the round-5 state of block 0.
  assign lb_pad_write = aes_mid_valid && (aes_mid_tag[1:0] == 2'd0);
  assign lb_pad_write_slot = line_slot[aes_mid_tag[3:2]];
  assign lb_pad_write_value = fold64(aes_mid_state);

  // WRITE SENDER
  // A write line goes out once its ciphertext is in the line buffer and four DRAM credits are
  // free. The sender reads the line a half at a time, hashes it two words a cycle and sends the
  // beats alongside; the last beat waits two cycles for the tag.
  typedef enum logic [2:0] {W_IDLE, W_PAIR0, W_PAIR1, W_READ_HIGH, W_PAIR2, W_PAIR3, W_HASH, W_TAG} send_state_t;

  send_state_t  send_state;
  logic [255:0] send_half;
  logic         send_high_read;             // high half read in the cycle before
  logic         send_ready;
  logic         send_start;
  logic         send_pair;
  logic [127:0] send_words;
  logic [3:0]   mem_credits;

  // The low half is read from W_IDLE, and W_PAIR0 takes its first words straight from the macro.
  assign send_ready = (send_state == W_IDLE) && line_valid[retire_seq] && line_write[retire_seq]
                      && (&line_stored[retire_seq]) && (mem_credits >= 4'd4) && !rr_mac_busy;
  assign send_start = send_ready && lb_send_grant;
  assign send_mac_busy = (send_state != W_IDLE);
  assign lb_send_req = send_ready || (send_state == W_PAIR0)
                       || ((send_state == W_PAIR1 || send_state == W_READ_HIGH) && !send_high_read);
  assign lb_send_half = !send_ready;
  assign lb_send_entry = line_entry[retire_seq];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= W_IDLE;
      send_half <= '0;
      send_high_read <= 1'b0;
    end else begin
      send_high_read <= lb_send_grant && (send_state != W_IDLE);
      case (send_state)
        W_IDLE: begin
          if (send_start) begin
            send_state <= W_PAIR0;
          end
        end
        W_PAIR0: begin
          send_half <= lb_rdata[0];
          send_state <= W_PAIR1;
        end
        W_PAIR1: begin
          if (send_high_read) begin
            send_half <= lb_rdata[1];
            send_state <= W_PAIR2;
          end else begin
            send_state <= W_READ_HIGH;
          end
        end
        W_READ_HIGH: begin
          if (send_high_read) begin
            send_half <= lb_rdata[1];
            send_state <= W_PAIR2;
          end
        end
        W_PAIR2: begin
          send_state <= W_PAIR3;
        end
        W_PAIR3: begin
          send_state <= W_HASH;
        end
        W_HASH: begin
          send_state <= W_TAG;
        end
        default: begin
          if (send_answer) begin
            send_state <= W_IDLE;
          end
        end
      endcase
    end
  end

  // The MAC keeps the hash while W_TAG waits for room in the answer queue, since no other line can
  // take the MAC before the sender goes idle.
  assign send_answer = (send_state == W_TAG) && (answer_count != 3'd4);

  assign send_pair = (send_state == W_PAIR0) || (send_state == W_PAIR1) || (send_state == W_PAIR2)
                     || (send_state == W_PAIR3);

  always_comb begin
    case (send_state)
      W_PAIR0: send_words = lb_rdata[0][127:0];
      W_PAIR2: send_words = send_half[127:0];
      default: send_words = send_half[255:128];
    endcase
  end

  // The MAC takes its words from registers, because its multiply fills a cycle by itself; the
  // hash is valid two cycles after the last pair is chosen here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_first <= 1'b0;
      mac_words <= '0;
    end else if (send_pair) begin
      mac_valid <= 1'b1;
      mac_first <= (send_state == W_PAIR0);
      mac_words <= send_words;
    end else begin
      mac_valid <= rr_mac_valid;
      mac_first <= rr_mac_first;
      mac_words <= rr_mac_words;
    end
  end

  // DRAM request credits are taken when a line's request is sent, never earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_credits <= 4'(MEM_REQ_DEPTH);
    end else begin
      mem_credits <= mem_credits + {3'b0, mreq_credit} - (send_start ? 4'd4 : 4'd0) - {3'b0, retire_read};
    end
  end

  // DRAM REQUESTS
  // Lines leave in the order they entered the AES; a read leaves once its keystream is stored.
  assign retire_write = send_answer;
  assign retire_read = line_valid[retire_seq] && !line_write[retire_seq] && (&line_stored[retire_seq])
                       && (send_state == W_IDLE) && (mem_credits != 4'd0);

  assign lb_pad_read_slot = line_slot[retire_seq];
  assign lb_pad_release = retire_write;
  assign lb_pad_release_slot = line_slot[retire_seq];
  assign free_tail = retire_write;
  assign free_tail_entry = line_entry[retire_seq];
  assign ot_sent_valid = retire_write;
  assign ot_sent_entry = line_entry[retire_seq];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seq <= '0;
    end else if (retire_read || retire_write) begin
      retire_seq <= retire_seq + 2'd1;
    end
  end

  always_comb begin
    mreq_valid = 1'b0;
    mreq_write = 1'b0;
    mreq_last = 1'b0;
    mreq_addr = line_addr[retire_seq];
    mreq_tag = line_entry[retire_seq];
    mreq_data = '0;
    mreq_meta = '0;
    if (send_state == W_PAIR0 || send_state == W_PAIR1 || send_state == W_PAIR2) begin
      mreq_valid = 1'b1;
      mreq_write = 1'b1;
      mreq_data = send_words;
    end else if (send_answer) begin
      mreq_valid = 1'b1;
      mreq_write = 1'b1;
      mreq_last = 1'b1;
      mreq_data = send_half[255:128];
      mreq_meta = mac_hash ^ lb_pad_read_value;
    end else if (retire_read) begin
      mreq_valid = 1'b1;
      mreq_last = 1'b1;
    end
  end

  // HOST RESPONSES
  // Read data beats go first so that a line's two beats stay together, then known-zero answers,
  // then the sequencer's answers.
  logic [3:0] rsp_credits;
  logic       rsp_any;

  assign rsp_any = rsp_credits != 4'd0;
  assign rr_rsp_grant = rsp_any && rr_rsp_valid;
  assign zero_pop = rsp_any && !rr_rsp_valid && (zero_count != 3'd0);
  assign answer_pop = rsp_any && !rr_rsp_valid && (zero_count == 3'd0) && (answer_count != 3'd0);
  assign rr_id_value = header_id[rr_id_entry];

  always_comb begin
    rsp_valid = rr_rsp_grant || zero_pop || answer_pop;
    rsp_last = 1'b1;
    rsp_zero = 1'b0;
    rsp_id = answer_id[answer_read];
    rsp_status = answer_status[answer_read];
    rsp_data = '0;
    if (rr_rsp_valid) begin
      rsp_last = rr_rsp_last;
      rsp_id = rr_rsp_id;
      rsp_status = rr_rsp_status;
      rsp_data = rr_rsp_data;
    end else if (zero_count != 3'd0) begin
      rsp_zero = 1'b1;
      rsp_id = zero_id[zero_read];
      rsp_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= 4'(HOST_RSP_DEPTH);
    end else begin
      rsp_credits <= rsp_credits + {3'b0, rsp_credit} - {3'b0, rsp_valid};
    end
  end

endmodule
