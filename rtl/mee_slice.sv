// One slice of the engine: port registers around the request control, AES, line MAC, buffers and BIST.
module mee_slice
  import mee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [63:0]  cfg_hash_key,
  input  logic [31:0]  cfg_boot_nonce,
  output logic         slice_ready,

  input  logic         host_req_valid,
  input  logic         host_req_write,
  input  logic         host_req_last,
  input  logic [26:0]  host_req_addr,
  input  logic [6:0]   host_req_key_id,
  input  logic [7:0]   host_req_id,
  input  logic [255:0] host_req_data,
  output logic         host_req_credit,

  input  logic         host_ctx_valid,
  input  logic [127:0] host_ctx_key,
  input  logic [55:0]  host_ctx_version,
  input  logic         host_ctx_error,
  output logic         host_ctx_credit,

  output logic         host_rsp_valid,
  output logic         host_rsp_last,
  output logic         host_rsp_zero,
  output logic [7:0]   host_rsp_id,
  output logic [1:0]   host_rsp_status,
  output logic [255:0] host_rsp_data,
  input  logic         host_rsp_credit,

  output logic         mem_req_valid,
  output logic         mem_req_write,
  output logic         mem_req_last,
  output logic [26:0]  mem_req_addr,
  output logic [5:0]   mem_req_tag,
  output logic [127:0] mem_req_data,
  output logic [63:0]  mem_req_meta,
  input  logic         mem_req_credit,

  input  logic         mem_rsp_valid,
  input  logic         mem_rsp_last,
  input  logic [5:0]   mem_rsp_tag,
  input  logic [255:0] mem_rsp_data,
  input  logic [63:0]  mem_rsp_meta,
  output logic         mem_rsp_credit,

  output logic         bitmap_req_valid,
  output logic         bitmap_req_write,
  output logic [20:0]  bitmap_req_page,
  output logic [63:0]  bitmap_req_word,
  input  logic         bitmap_req_credit,

  input  logic         bitmap_rsp_valid,
  input  logic [63:0]  bitmap_rsp_word,
  input  logic         bitmap_rsp_error,
  output logic         bitmap_rsp_credit,

  input  logic         rekey_hold,
  input  logic [6:0]   rekey_key_id,
  output logic         rekey_clear,

  input  logic         mbist_start,
  output logic         mbist_busy,
  output logic [5:0]   mbist_fail,

  output logic         err_line_mac);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INPUT REGISTERS
  logic [63:0]  hash_key_q;
  logic [31:0]  boot_nonce_q;

  logic         req_valid_q;
  logic         req_write_q;
  logic         req_last_q;
  logic [26:0]  req_addr_q;
  logic [6:0]   req_key_id_q;
  logic [7:0]   req_id_q;
  logic [255:0] req_data_q;

  logic         ctx_valid_q;
  logic [127:0] ctx_key_q;
  logic [55:0]  ctx_version_q;
  logic         ctx_error_q;

  logic         rsp_credit_q;
  logic         mreq_credit_q;
  logic         bmreq_credit_q;

  logic         mrsp_valid_q;
  logic         mrsp_last_q;
  logic [5:0]   mrsp_tag_q;
  logic [255:0] mrsp_data_q;
  logic [63:0]  mrsp_meta_q;

  logic         bmrsp_valid_q;
  logic [63:0]  bmrsp_word_q;
  logic         bmrsp_error_q;

  logic         rekey_hold_q;
  logic [6:0]   rekey_key_id_q;
  logic         mbist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hash_key_q <= '0;
      boot_nonce_q <= '0;
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      req_last_q <= 1'b0;
      req_addr_q <= '0;
      req_key_id_q <= '0;
      req_id_q <= '0;
      req_data_q <= '0;
      ctx_valid_q <= 1'b0;
      ctx_key_q <= '0;
      ctx_version_q <= '0;
      ctx_error_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      mreq_credit_q <= 1'b0;
      bmreq_credit_q <= 1'b0;
      mrsp_valid_q <= 1'b0;
      mrsp_last_q <= 1'b0;
      mrsp_tag_q <= '0;
      mrsp_data_q <= '0;
      mrsp_meta_q <= '0;
      bmrsp_valid_q <= 1'b0;
      bmrsp_word_q <= '0;
      bmrsp_error_q <= 1'b0;
      rekey_hold_q <= 1'b0;
      rekey_key_id_q <= '0;
      mbist_start_q <= 1'b0;
    end else begin
      hash_key_q <= cfg_hash_key;
      boot_nonce_q <= cfg_boot_nonce;
      req_valid_q <= host_req_valid;
      req_write_q <= host_req_write;
      req_last_q <= host_req_last;
      req_addr_q <= host_req_addr;
      req_key_id_q <= host_req_key_id;
      req_id_q <= host_req_id;
      req_data_q <= host_req_data;
      ctx_valid_q <= host_ctx_valid;
      ctx_key_q <= host_ctx_key;
      ctx_version_q <= host_ctx_version;
      ctx_error_q <= host_ctx_error;
      rsp_credit_q <= host_rsp_credit;
      mreq_credit_q <= mem_req_credit;
      bmreq_credit_q <= bitmap_req_credit;
      mrsp_valid_q <= mem_rsp_valid;
      mrsp_last_q <= mem_rsp_last;
      mrsp_tag_q <= mem_rsp_tag;
      mrsp_data_q <= mem_rsp_data;
      mrsp_meta_q <= mem_rsp_meta;
      bmrsp_valid_q <= bitmap_rsp_valid;
      bmrsp_word_q <= bitmap_rsp_word;
      bmrsp_error_q <= bitmap_rsp_error;
      rekey_hold_q <= rekey_hold;
      rekey_key_id_q <= rekey_key_id;
      mbist_start_q <= mbist_start;
    end
  end

  // UNITS
  logic         bc_ready;
  logic         bc_sweep_start;
  logic         bc_req_valid;
  logic         bc_req_ready;
  logic [26:0]  bc_req_addr;
  logic         bc_req_write;
  logic         bc_req_zero;
  logic [5:0]   bc_req_entry;
  logic [7:0]   bc_req_id;
  logic         bc_res_space;
  logic         bc_res_valid;
  logic [1:0]   bc_res_kind;
  logic [5:0]   bc_res_entry;
  logic [7:0]   bc_res_id;
  logic         bm_req_valid;
  logic         bm_req_write;
  logic [20:0]  bm_req_page;
  logic [63:0]  bm_req_word;
  logic         bm_rsp_credit;

  logic         ot_open_valid;
  logic [5:0]   ot_open_entry;
  logic [6:0]   ot_open_key_id;
  logic         ot_close_valid;
  logic [5:0]   ot_close_entry;
  logic         ot_sent_valid;
  logic [5:0]   ot_sent_entry;

  logic         lb_fill_valid;
  logic         lb_fill_half;
  logic [5:0]   lb_fill_entry;
  logic [255:0] lb_fill_data;
  logic [1:0]   lb_crypto_req;
  logic [1:0]   lb_crypto_write;
  logic [1:0][5:0] lb_crypto_entry;
  logic [1:0][255:0] lb_crypto_wdata;
  logic [1:0]   lb_crypto_grant;
  logic         lb_return_req;
  logic         lb_return_half;
  logic [5:0]   lb_return_entry;
  logic         lb_return_grant;
  logic [1:0][255:0] lb_rdata;
  logic         lb_pad_available;
  logic [4:0]   lb_pad_free_slot;
  logic         lb_pad_alloc;
  logic [5:0]   lb_pad_alloc_entry;
  logic         lb_pad_write;
  logic [4:0]   lb_pad_write_slot;
  logic [63:0]  lb_pad_write_value;
  logic [4:0]   lb_pad_read_slot;
  logic [63:0]  lb_pad_read_value;
  logic [5:0]   lb_pad_find_entry;
  logic [63:0]  lb_pad_find_value;
  logic [4:0]   lb_pad_find_slot;
  logic         lb_pad_release_write;
  logic [4:0]   lb_pad_release_write_slot;
  logic         lb_pad_release_read;
  logic [4:0]   lb_pad_release_read_slot;

  logic         rr_mac_busy;
  logic         send_mac_busy;
  logic         lb_send_req;
  logic         lb_send_half;
  logic [5:0]   lb_send_entry;
  logic         lb_send_grant;
  logic         rr_mac_valid;
  logic         rr_mac_first;
  logic [127:0] rr_mac_words;
  logic [5:0]   rr_id_entry;
  logic [7:0]   rr_id_value;
  logic         rr_rsp_valid;
  logic         rr_rsp_last;
  logic [1:0]   rr_rsp_status;
  logic [7:0]   rr_rsp_id;
  logic [255:0] rr_rsp_data;
  logic         rr_rsp_grant;
  logic         rr_done_valid;
  logic [5:0]   rr_done_entry;
  logic         rr_mac_error;
  logic         mrsp_credit;

  logic         aes_in_valid;
  logic         aes_in_ready;
  logic [127:0] aes_in_key;
  logic [127:0] aes_in_block;
  logic [3:0]   aes_in_tag;
  logic         aes_mid_valid;
  logic [127:0] aes_mid_state;
  logic [3:0]   aes_mid_tag;
  logic         aes_out_valid;
  logic [127:0] aes_out_block;
  logic [3:0]   aes_out_tag;

  logic         mac_valid;
  logic         mac_first;
  logic [127:0] mac_words;
  logic         mac_out_valid;
  logic [63:0]  mac_hash;

  logic         rsp_valid;
  logic         rsp_last;
  logic         rsp_zero;
  logic [7:0]   rsp_id;
  logic [1:0]   rsp_status;
  logic [255:0] rsp_data;
  logic         mreq_valid;
  logic         mreq_write;
  logic         mreq_last;
  logic [26:0]  mreq_addr;
  logic [5:0]   mreq_tag;
  logic [127:0] mreq_data;
  logic [63:0]  mreq_meta;
  logic         req_credit;
  logic         ctx_credit;

  logic         bist_en;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic [5:0]   bist_fail;
  logic         bist_busy;
  logic         bist_busy_q;

  mee_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_q),
    .cfg_boot_nonce(boot_nonce_q),
    .req_valid(req_valid_q),
    .req_write(req_write_q),
    .req_last(req_last_q),
    .req_addr(req_addr_q),
    .req_key_id(req_key_id_q),
    .req_id(req_id_q),
    .req_data(req_data_q),
    .req_credit(req_credit),
    .ctx_valid(ctx_valid_q),
    .ctx_key(ctx_key_q),
    .ctx_version(ctx_version_q),
    .ctx_error(ctx_error_q),
    .ctx_credit(ctx_credit),
    .rsp_valid(rsp_valid),
    .rsp_last(rsp_last),
    .rsp_zero(rsp_zero),
    .rsp_id(rsp_id),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit_q),
    .mreq_valid(mreq_valid),
    .mreq_write(mreq_write),
    .mreq_last(mreq_last),
    .mreq_addr(mreq_addr),
    .mreq_tag(mreq_tag),
    .mreq_data(mreq_data),
    .mreq_meta(mreq_meta),
    .mreq_credit(mreq_credit_q),
    .bc_ready(bc_ready),
    .bc_req_valid(bc_req_valid),
    .bc_req_ready(bc_req_ready),
    .bc_req_addr(bc_req_addr),
    .bc_req_write(bc_req_write),
    .bc_req_zero(bc_req_zero),
    .bc_req_entry(bc_req_entry),
    .bc_req_id(bc_req_id),
    .bc_res_space(bc_res_space),
    .bc_res_valid(bc_res_valid),
    .bc_res_kind(bc_res_kind),
    .bc_res_entry(bc_res_entry),
    .bc_res_id(bc_res_id),
    .ot_open_valid(ot_open_valid),
    .ot_open_entry(ot_open_entry),
    .ot_open_key_id(ot_open_key_id),
    .ot_close_valid(ot_close_valid),
    .ot_close_entry(ot_close_entry),
    .ot_sent_valid(ot_sent_valid),
    .ot_sent_entry(ot_sent_entry),
    .lb_fill_valid(lb_fill_valid),
    .lb_fill_half(lb_fill_half),
    .lb_fill_entry(lb_fill_entry),
    .lb_fill_data(lb_fill_data),
    .lb_crypto_req(lb_crypto_req),
    .lb_crypto_write(lb_crypto_write),
    .lb_crypto_entry(lb_crypto_entry),
    .lb_crypto_wdata(lb_crypto_wdata),
    .lb_crypto_grant(lb_crypto_grant),
    .lb_rdata(lb_rdata),
    .lb_send_req(lb_send_req),
    .lb_send_half(lb_send_half),
    .lb_send_entry(lb_send_entry),
    .lb_send_grant(lb_send_grant),
    .lb_pad_available(lb_pad_available),
    .lb_pad_free_slot(lb_pad_free_slot),
    .lb_pad_alloc(lb_pad_alloc),
    .lb_pad_alloc_entry(lb_pad_alloc_entry),
    .lb_pad_write(lb_pad_write),
    .lb_pad_write_slot(lb_pad_write_slot),
    .lb_pad_write_value(lb_pad_write_value),
    .lb_pad_read_slot(lb_pad_read_slot),
    .lb_pad_read_value(lb_pad_read_value),
    .lb_pad_release(lb_pad_release_write),
    .lb_pad_release_slot(lb_pad_release_write_slot),
    .rr_mac_busy(rr_mac_busy),
    .send_mac_busy(send_mac_busy),
    .rr_mac_valid(rr_mac_valid),
    .rr_mac_first(rr_mac_first),
    .rr_mac_words(rr_mac_words),
    .rr_id_entry(rr_id_entry),
    .rr_id_value(rr_id_value),
    .rr_rsp_valid(rr_rsp_valid),
    .rr_rsp_last(rr_rsp_last),
    .rr_rsp_status(rr_rsp_status),
    .rr_rsp_id(rr_rsp_id),
    .rr_rsp_data(rr_rsp_data),
    .rr_rsp_grant(rr_rsp_grant),
    .rr_done_valid(rr_done_valid),
    .rr_done_entry(rr_done_entry),
    .aes_in_valid(aes_in_valid),
    .aes_in_ready(aes_in_ready),
    .aes_in_key(aes_in_key),
    .aes_in_block(aes_in_block),
    .aes_in_tag(aes_in_tag),
    .aes_mid_valid(aes_mid_valid),
    .aes_mid_state(aes_mid_state),
    .aes_mid_tag(aes_mid_tag),
    .aes_out_valid(aes_out_valid),
    .aes_out_block(aes_out_block),
    .aes_out_tag(aes_out_tag),
    .mac_valid(mac_valid),
    .mac_first(mac_first),
    .mac_words(mac_words),
    .mac_hash(mac_hash));

  mee_bitmap_cache u_bitmap (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .sweep_start(bc_sweep_start),
    .ready(bc_ready),
    .req_valid(bc_req_valid),
    .req_ready(bc_req_ready),
    .req_addr(bc_req_addr),
    .req_write(bc_req_write),
    .req_zero(bc_req_zero),
    .req_entry(bc_req_entry),
    .req_id(bc_req_id),
    .res_space(bc_res_space),
    .res_valid(bc_res_valid),
    .res_kind(bc_res_kind),
    .res_entry(bc_res_entry),
    .res_id(bc_res_id),
    .bm_req_valid(bm_req_valid),
    .bm_req_write(bm_req_write),
    .bm_req_page(bm_req_page),
    .bm_req_word(bm_req_word),
    .bm_req_credit(bmreq_credit_q),
    .bm_rsp_valid(bmrsp_valid_q),
    .bm_rsp_word(bmrsp_word_q),
    .bm_rsp_error(bmrsp_error_q),
    .bm_rsp_credit(bm_rsp_credit),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5:2]));

  mee_order_table u_order (
    .clk(clk),
    .rst_n(rst_q),
    .open_valid(ot_open_valid),
    .open_entry(ot_open_entry),
    .open_key_id(ot_open_key_id),
    .close_valid(ot_close_valid),
    .close_entry(ot_close_entry),
    .sent_valid(ot_sent_valid),
    .sent_entry(ot_sent_entry),
    .rekey_hold(rekey_hold_q),
    .rekey_key_id(rekey_key_id_q),
    .rekey_clear(rekey_clear));

  mee_line_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .fill_valid(lb_fill_valid),
    .fill_half(lb_fill_half),
    .fill_entry(lb_fill_entry),
    .fill_data(lb_fill_data),
    .crypto_req(lb_crypto_req),
    .crypto_write(lb_crypto_write),
    .crypto_entry(lb_crypto_entry),
    .crypto_wdata(lb_crypto_wdata),
    .crypto_grant(lb_crypto_grant),
    .send_req(lb_send_req),
    .send_half(lb_send_half),
    .send_entry(lb_send_entry),
    .send_grant(lb_send_grant),
    .return_req(lb_return_req),
    .return_half(lb_return_half),
    .return_entry(lb_return_entry),
    .return_grant(lb_return_grant),
    .rdata(lb_rdata),
    .pad_available(lb_pad_available),
    .pad_free_slot(lb_pad_free_slot),
    .pad_alloc(lb_pad_alloc),
    .pad_alloc_entry(lb_pad_alloc_entry),
    .pad_write(lb_pad_write),
    .pad_write_slot(lb_pad_write_slot),
    .pad_write_value(lb_pad_write_value),
    .pad_read_slot(lb_pad_read_slot),
    .pad_read_value(lb_pad_read_value),
    .pad_find_entry(lb_pad_find_entry),
    .pad_find_value(lb_pad_find_value),
    .pad_find_slot(lb_pad_find_slot),
    .pad_release_write(lb_pad_release_write),
    .pad_release_write_slot(lb_pad_release_write_slot),
    .pad_release_read(lb_pad_release_read),
    .pad_release_read_slot(lb_pad_release_read_slot),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1:0]));

  mee_read_return u_return (
    .clk(clk),
    .rst_n(rst_q),
    .beat_valid(mrsp_valid_q),
    .beat_last(mrsp_last_q),
    .beat_tag(mrsp_tag_q),
    .beat_data(mrsp_data_q),
    .beat_meta(mrsp_meta_q),
    .beat_credit(mrsp_credit),
    .mac_taken(send_mac_busy),
    .mac_busy(rr_mac_busy),
    .mac_valid(rr_mac_valid),
    .mac_first(rr_mac_first),
    .mac_words(rr_mac_words),
    .mac_hash(mac_hash),
    .ks_req(lb_return_req),
    .ks_half(lb_return_half),
    .ks_entry(lb_return_entry),
    .ks_grant(lb_return_grant),
    .lb_rdata(lb_rdata),
    .pad_entry(lb_pad_find_entry),
    .pad_value(lb_pad_find_value),
    .pad_slot(lb_pad_find_slot),
    .pad_release(lb_pad_release_read),
    .pad_release_slot(lb_pad_release_read_slot),
    .id_entry(rr_id_entry),
    .id_value(rr_id_value),
    .rsp_valid(rr_rsp_valid),
    .rsp_last(rr_rsp_last),
    .rsp_status(rr_rsp_status),
    .rsp_id(rr_rsp_id),
    .rsp_data(rr_rsp_data),
    .rsp_grant(rr_rsp_grant),
    .done_valid(rr_done_valid),
    .done_entry(rr_done_entry),
    .mac_error(rr_mac_error));

  mee_aes_pipe #(.R(5), .TAG_W(4)) u_aes (
    .clk(clk),
    .rst_n(rst_q),
    .in_valid(aes_in_valid),
    .in_ready(aes_in_ready),
    .in_key(aes_in_key),
    .in_block(aes_in_block),
    .in_tag(aes_in_tag),
    .mid_valid(aes_mid_valid),
    .mid_state(aes_mid_state),
    .mid_tag(aes_mid_tag),
    .out_valid(aes_out_valid),
    .out_block(aes_out_block),
    .out_tag(aes_out_tag));

  mee_line_mac u_mac (
    .clk(clk),
    .rst_n(rst_q),
    .hash_key(hash_key_q),
    .in_valid(mac_valid),
    .in_first(mac_first),
    .in_words(mac_words),
    .out_valid(mac_out_valid),
    .out_hash(mac_hash));

  mee_mbist #(.MACROS(6)) u_mbist (
    .clk(clk),
    .rst_n(rst_q),
    .mbist_start(mbist_start_q),
    .mbist_busy(bist_busy),
    .mbist_fail(mbist_fail),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail));

  assign mbist_busy = bist_busy;

  // The BIST patterns overwrite the bitmap tags, so the sweep runs again when BIST ends.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
    end
  end

  assign bc_sweep_start = bist_busy_q && !bist_busy;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slice_ready <= 1'b0;
      host_req_credit <= 1'b0;
      host_ctx_credit <= 1'b0;
      host_rsp_valid <= 1'b0;
      host_rsp_last <= 1'b0;
      host_rsp_zero <= 1'b0;
      host_rsp_id <= '0;
      host_rsp_status <= '0;
      host_rsp_data <= '0;
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_last <= 1'b0;
      mem_req_addr <= '0;
      mem_req_tag <= '0;
      mem_req_data <= '0;
      mem_req_meta <= '0;
      mem_rsp_credit <= 1'b0;
      bitmap_req_valid <= 1'b0;
      bitmap_req_write <= 1'b0;
      bitmap_req_page <= '0;
      bitmap_req_word <= '0;
      bitmap_rsp_credit <= 1'b0;
      err_line_mac <= 1'b0;
    end else begin
      slice_ready <= bc_ready && !bist_busy && !bc_sweep_start;
      host_req_credit <= req_credit;
      host_ctx_credit <= ctx_credit;
      host_rsp_valid <= rsp_valid;
      host_rsp_last <= rsp_last;
      host_rsp_zero <= rsp_zero;
      host_rsp_id <= rsp_id;
      host_rsp_status <= rsp_status;
      host_rsp_data <= rsp_data;
      mem_req_valid <= mreq_valid;
      mem_req_write <= mreq_write;
      mem_req_last <= mreq_last;
      mem_req_addr <= mreq_addr;
      mem_req_tag <= mreq_tag;
      mem_req_data <= mreq_data;
      mem_req_meta <= mreq_meta;
      mem_rsp_credit <= mrsp_credit;
      bitmap_req_valid <= bm_req_valid;
      bitmap_req_write <= bm_req_write;
      bitmap_req_page <= bm_req_page;
      bitmap_req_word <= bm_req_word;
      bitmap_rsp_credit <= bm_rsp_credit;
      err_line_mac <= rr_mac_error;
    end
  end

endmodule
