// Memory encryption engine of one DDR5 channel: four slices under a shared top.
module mee_top (
  input  logic         clk,
  input  logic         rst_n,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // TEST ACCESS PORT
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // FABRIC REQUEST
  input  logic         fab_req_valid,
  input  logic         fab_req_write,
  input  logic [26:0]  fab_req_addr,
  input  logic [6:0]   fab_req_key_id,
  input  logic [7:0]   fab_req_id,
  input  logic [511:0] fab_req_data,
  output logic         fab_req_ready,
  output logic         fab_req_credit,

  // FABRIC RESPONSE
  output logic         fab_rsp_valid,
  output logic [7:0]   fab_rsp_id,
  output logic [1:0]   fab_rsp_status,
  output logic [511:0] fab_rsp_data,
  input  logic         fab_rsp_ready,
  input  logic         fab_rsp_credit,

  // DRAM REQUEST
  output logic         dram_req_valid,
  output logic         dram_req_write,
  output logic [27:0]  dram_req_addr,
  output logic [9:0]   dram_req_id,
  output logic [511:0] dram_req_data,
  output logic [63:0]  dram_req_meta,
  input  logic         dram_req_ready,
  input  logic         dram_req_credit,

  // DRAM RESPONSE
  input  logic         dram_rsp_valid,
  input  logic [9:0]   dram_rsp_id,
  input  logic [511:0] dram_rsp_data,
  input  logic [63:0]  dram_rsp_meta,
  output logic         dram_rsp_ready,
  output logic         dram_rsp_credit
);

  // RESETS
  // The slices and the top's side of every slice link share one registered reset, which a
  // wipe also drops so that the slices sweep their tags again.
  logic core_rst_n;
  logic core_scan_en;
  logic ring_hold;
  logic link_rst_n;
  logic wipe;

  mee_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .core_scan_en(core_scan_en),
    .ring_hold(ring_hold));

  always_ff @(posedge clk) begin
    link_rst_n <= core_rst_n && !wipe;
  end

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // CONFIGURATION AND REGISTERS
  logic acc_valid;
  logic acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic [31:0] acc_rdata;
  logic tap_bist_start;
  logic cfg_enable;
  logic [63:0] cfg_hash_key;
  logic [127:0] cfg_tree_key;
  logic [31:0] cfg_boot_nonce;
  logic key_wr_valid;
  logic [6:0] key_wr_id;
  logic [127:0] key_wr_key;
  logic key_busy;
  logic wipe_busy;
  logic tree_busy;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [33:0] bist_result;
  logic bist_refused;
  logic [3:0] err_line_mac;                 // one pulse a slice
  logic [1:0] err_node_mac;                 // walk and fill
  logic err_stale_rsp;

  mee_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .test_hold(ring_hold),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata));

  mee_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .clk(clk),
    .rst_n(core_rst_n),
    .tap_bist_start(tap_bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .bist_refused(bist_refused));

  mee_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .tap_bist_start(tap_bist_start),
    .cfg_enable(cfg_enable),
    .cfg_hash_key(cfg_hash_key),
    .cfg_tree_key(cfg_tree_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .key_wr_valid(key_wr_valid),
    .key_wr_id(key_wr_id),
    .key_wr_key(key_wr_key),
    .key_busy(key_busy),
    .wipe(wipe),
    .wipe_busy(wipe_busy),
    .tree_busy(tree_busy),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .bist_refused(bist_refused),
    .err_line_mac(err_line_mac),
    .err_node_mac(err_node_mac),
    .err_stale_rsp(err_stale_rsp));

  // SLICE LINK WIRES
  logic [3:0] slice_ready;
  logic [3:0] host_req_valid;
  logic host_req_write;
  logic host_req_last;
  logic [26:0] host_req_addr;
  logic [6:0] host_req_key_id;
  logic [7:0] host_req_id;
  logic [255:0] host_req_data;
  logic [3:0] host_req_credit;
  logic [3:0] host_ctx_valid;
  logic [127:0] host_ctx_key;
  logic [55:0] host_ctx_version;
  logic host_ctx_error;
  logic [3:0] host_ctx_credit;
  logic [3:0] host_rsp_valid;
  logic [3:0] host_rsp_last;
  logic [3:0] host_rsp_zero;
  logic [3:0][7:0] host_rsp_id;
  logic [3:0][1:0] host_rsp_status;
  logic [3:0][255:0] host_rsp_data;
  logic [3:0] host_rsp_credit;
  logic [3:0] mem_req_valid;
  logic [3:0] mem_req_write;
  logic [3:0] mem_req_last;
  logic [3:0][26:0] mem_req_addr;
  logic [3:0][5:0] mem_req_tag;
  logic [3:0][127:0] mem_req_data;
  logic [3:0][63:0] mem_req_meta;
  logic [3:0] mem_req_credit;
  logic [3:0] mem_rsp_valid;
  logic mem_rsp_last;
  logic [5:0] mem_rsp_tag;
  logic [255:0] mem_rsp_data;
  logic [63:0] mem_rsp_meta;
  logic [3:0] mem_rsp_credit;
  logic [3:0] bitmap_req_valid;
  logic [3:0] bitmap_req_write;
  logic [3:0][20:0] bitmap_req_page;
  logic [3:0][63:0] bitmap_req_word;
  logic [3:0] bitmap_req_credit;
  logic [3:0] bitmap_rsp_valid;
  logic [63:0] bitmap_rsp_word;
  logic bitmap_rsp_error;
  logic [3:0] bitmap_rsp_credit;
  logic rekey_hold;
  logic [6:0] rekey_key_id;
  logic [3:0] rekey_clear;
  logic slice_mbist_start;
  logic [3:0] slice_mbist_busy;
  logic [23:0] slice_mbist_fail;

  // SLICES
  mee_slice u_slice0 (
    .clk(clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .scan_en(core_scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(),
    .cfg_hash_key(cfg_hash_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .slice_ready(slice_ready[0]),
    .host_req_valid(host_req_valid[0]),
    .host_req_write(host_req_write),
    .host_req_last(host_req_last),
    .host_req_addr(host_req_addr),
    .host_req_key_id(host_req_key_id),
    .host_req_id(host_req_id),
    .host_req_data(host_req_data),
    .host_req_credit(host_req_credit[0]),
    .host_ctx_valid(host_ctx_valid[0]),
    .host_ctx_key(host_ctx_key),
    .host_ctx_version(host_ctx_version),
    .host_ctx_error(host_ctx_error),
    .host_ctx_credit(host_ctx_credit[0]),
    .host_rsp_valid(host_rsp_valid[0]),
    .host_rsp_last(host_rsp_last[0]),
    .host_rsp_zero(host_rsp_zero[0]),
    .host_rsp_id(host_rsp_id[0]),
    .host_rsp_status(host_rsp_status[0]),
    .host_rsp_data(host_rsp_data[0]),
    .host_rsp_credit(host_rsp_credit[0]),
    .mem_req_valid(mem_req_valid[0]),
    .mem_req_write(mem_req_write[0]),
    .mem_req_last(mem_req_last[0]),
    .mem_req_addr(mem_req_addr[0]),
    .mem_req_tag(mem_req_tag[0]),
    .mem_req_data(mem_req_data[0]),
    .mem_req_meta(mem_req_meta[0]),
    .mem_req_credit(mem_req_credit[0]),
    .mem_rsp_valid(mem_rsp_valid[0]),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_meta(mem_rsp_meta),
    .mem_rsp_credit(mem_rsp_credit[0]),
    .bitmap_req_valid(bitmap_req_valid[0]),
    .bitmap_req_write(bitmap_req_write[0]),
    .bitmap_req_page(bitmap_req_page[0]),
    .bitmap_req_word(bitmap_req_word[0]),
    .bitmap_req_credit(bitmap_req_credit[0]),
    .bitmap_rsp_valid(bitmap_rsp_valid[0]),
    .bitmap_rsp_word(bitmap_rsp_word),
    .bitmap_rsp_error(bitmap_rsp_error),
    .bitmap_rsp_credit(bitmap_rsp_credit[0]),
    .rekey_hold(rekey_hold),
    .rekey_key_id(rekey_key_id),
    .rekey_clear(rekey_clear[0]),
    .mbist_start(slice_mbist_start),
    .mbist_busy(slice_mbist_busy[0]),
    .mbist_fail(slice_mbist_fail[5:0]),
    .err_line_mac(err_line_mac[0]));

  mee_slice u_slice1 (
    .clk(clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .scan_en(core_scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(),
    .cfg_hash_key(cfg_hash_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .slice_ready(slice_ready[1]),
    .host_req_valid(host_req_valid[1]),
    .host_req_write(host_req_write),
    .host_req_last(host_req_last),
    .host_req_addr(host_req_addr),
    .host_req_key_id(host_req_key_id),
    .host_req_id(host_req_id),
    .host_req_data(host_req_data),
    .host_req_credit(host_req_credit[1]),
    .host_ctx_valid(host_ctx_valid[1]),
    .host_ctx_key(host_ctx_key),
    .host_ctx_version(host_ctx_version),
    .host_ctx_error(host_ctx_error),
    .host_ctx_credit(host_ctx_credit[1]),
    .host_rsp_valid(host_rsp_valid[1]),
    .host_rsp_last(host_rsp_last[1]),
    .host_rsp_zero(host_rsp_zero[1]),
    .host_rsp_id(host_rsp_id[1]),
    .host_rsp_status(host_rsp_status[1]),
    .host_rsp_data(host_rsp_data[1]),
    .host_rsp_credit(host_rsp_credit[1]),
    .mem_req_valid(mem_req_valid[1]),
    .mem_req_write(mem_req_write[1]),
    .mem_req_last(mem_req_last[1]),
    .mem_req_addr(mem_req_addr[1]),
    .mem_req_tag(mem_req_tag[1]),
    .mem_req_data(mem_req_data[1]),
    .mem_req_meta(mem_req_meta[1]),
    .mem_req_credit(mem_req_credit[1]),
    .mem_rsp_valid(mem_rsp_valid[1]),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_meta(mem_rsp_meta),
    .mem_rsp_credit(mem_rsp_credit[1]),
    .bitmap_req_valid(bitmap_req_valid[1]),
    .bitmap_req_write(bitmap_req_write[1]),
    .bitmap_req_page(bitmap_req_page[1]),
    .bitmap_req_word(bitmap_req_word[1]),
    .bitmap_req_credit(bitmap_req_credit[1]),
    .bitmap_rsp_valid(bitmap_rsp_valid[1]),
    .bitmap_rsp_word(bitmap_rsp_word),
    .bitmap_rsp_error(bitmap_rsp_error),
    .bitmap_rsp_credit(bitmap_rsp_credit[1]),
    .rekey_hold(rekey_hold),
    .rekey_key_id(rekey_key_id),
    .rekey_clear(rekey_clear[1]),
    .mbist_start(slice_mbist_start),
    .mbist_busy(slice_mbist_busy[1]),
    .mbist_fail(slice_mbist_fail[11:6]),
    .err_line_mac(err_line_mac[1]));

  mee_slice u_slice2 (
    .clk(clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .scan_en(core_scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(),
    .cfg_hash_key(cfg_hash_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .slice_ready(slice_ready[2]),
    .host_req_valid(host_req_valid[2]),
    .host_req_write(host_req_write),
    .host_req_last(host_req_last),
    .host_req_addr(host_req_addr),
    .host_req_key_id(host_req_key_id),
    .host_req_id(host_req_id),
    .host_req_data(host_req_data),
    .host_req_credit(host_req_credit[2]),
    .host_ctx_valid(host_ctx_valid[2]),
    .host_ctx_key(host_ctx_key),
    .host_ctx_version(host_ctx_version),
    .host_ctx_error(host_ctx_error),
    .host_ctx_credit(host_ctx_credit[2]),
    .host_rsp_valid(host_rsp_valid[2]),
    .host_rsp_last(host_rsp_last[2]),
    .host_rsp_zero(host_rsp_zero[2]),
    .host_rsp_id(host_rsp_id[2]),
    .host_rsp_status(host_rsp_status[2]),
    .host_rsp_data(host_rsp_data[2]),
    .host_rsp_credit(host_rsp_credit[2]),
    .mem_req_valid(mem_req_valid[2]),
    .mem_req_write(mem_req_write[2]),
    .mem_req_last(mem_req_last[2]),
    .mem_req_addr(mem_req_addr[2]),
    .mem_req_tag(mem_req_tag[2]),
    .mem_req_data(mem_req_data[2]),
    .mem_req_meta(mem_req_meta[2]),
    .mem_req_credit(mem_req_credit[2]),
    .mem_rsp_valid(mem_rsp_valid[2]),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_meta(mem_rsp_meta),
    .mem_rsp_credit(mem_rsp_credit[2]),
    .bitmap_req_valid(bitmap_req_valid[2]),
    .bitmap_req_write(bitmap_req_write[2]),
    .bitmap_req_page(bitmap_req_page[2]),
    .bitmap_req_word(bitmap_req_word[2]),
    .bitmap_req_credit(bitmap_req_credit[2]),
    .bitmap_rsp_valid(bitmap_rsp_valid[2]),
    .bitmap_rsp_word(bitmap_rsp_word),
    .bitmap_rsp_error(bitmap_rsp_error),
    .bitmap_rsp_credit(bitmap_rsp_credit[2]),
    .rekey_hold(rekey_hold),
    .rekey_key_id(rekey_key_id),
    .rekey_clear(rekey_clear[2]),
    .mbist_start(slice_mbist_start),
    .mbist_busy(slice_mbist_busy[2]),
    .mbist_fail(slice_mbist_fail[17:12]),
    .err_line_mac(err_line_mac[2]));

  mee_slice u_slice3 (
    .clk(clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .scan_en(core_scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(),
    .cfg_hash_key(cfg_hash_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .slice_ready(slice_ready[3]),
    .host_req_valid(host_req_valid[3]),
    .host_req_write(host_req_write),
    .host_req_last(host_req_last),
    .host_req_addr(host_req_addr),
    .host_req_key_id(host_req_key_id),
    .host_req_id(host_req_id),
    .host_req_data(host_req_data),
    .host_req_credit(host_req_credit[3]),
    .host_ctx_valid(host_ctx_valid[3]),
    .host_ctx_key(host_ctx_key),
    .host_ctx_version(host_ctx_version),
    .host_ctx_error(host_ctx_error),
    .host_ctx_credit(host_ctx_credit[3]),
    .host_rsp_valid(host_rsp_valid[3]),
    .host_rsp_last(host_rsp_last[3]),
    .host_rsp_zero(host_rsp_zero[3]),
    .host_rsp_id(host_rsp_id[3]),
    .host_rsp_status(host_rsp_status[3]),
    .host_rsp_data(host_rsp_data[3]),
    .host_rsp_credit(host_rsp_credit[3]),
    .mem_req_valid(mem_req_valid[3]),
    .mem_req_write(mem_req_write[3]),
    .mem_req_last(mem_req_last[3]),
    .mem_req_addr(mem_req_addr[3]),
    .mem_req_tag(mem_req_tag[3]),
    .mem_req_data(mem_req_data[3]),
    .mem_req_meta(mem_req_meta[3]),
    .mem_req_credit(mem_req_credit[3]),
    .mem_rsp_valid(mem_rsp_valid[3]),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_meta(mem_rsp_meta),
    .mem_rsp_credit(mem_rsp_credit[3]),
    .bitmap_req_valid(bitmap_req_valid[3]),
    .bitmap_req_write(bitmap_req_write[3]),
    .bitmap_req_page(bitmap_req_page[3]),
    .bitmap_req_word(bitmap_req_word[3]),
    .bitmap_req_credit(bitmap_req_credit[3]),
    .bitmap_rsp_valid(bitmap_rsp_valid[3]),
    .bitmap_rsp_word(bitmap_rsp_word),
    .bitmap_rsp_error(bitmap_rsp_error),
    .bitmap_rsp_credit(bitmap_rsp_credit[3]),
    .rekey_hold(rekey_hold),
    .rekey_key_id(rekey_key_id),
    .rekey_clear(rekey_clear[3]),
    .mbist_start(slice_mbist_start),
    .mbist_busy(slice_mbist_busy[3]),
    .mbist_fail(slice_mbist_fail[23:18]),
    .err_line_mac(err_line_mac[3]));

  // REQUEST STEERING
  logic ver_req_valid;
  logic ver_req_ready;
  logic ver_req_write;
  logic [26:0] ver_req_addr;
  logic ver_rsp_valid;
  logic ver_rsp_ready;
  logic [55:0] ver_rsp_version;
  logic ver_rsp_error;
  logic ver_ask_valid;
  logic [23:0] ver_ask_leaf;
  logic key_rd_en;
  logic [6:0] key_rd_id;
  logic [127:0] key_rd_key;
  logic key_rd_block_ahead;
  logic rekey_drained;

  mee_steer u_steer (
    .clk(clk),
    .rst_n(link_rst_n),
    .pin_rst_n(rst_n),
    .test_mode(test_mode),
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_key_id(fab_req_key_id),
    .fab_req_id(fab_req_id),
    .fab_req_data(fab_req_data),
    .fab_req_ready(fab_req_ready),
    .fab_req_credit(fab_req_credit),
    .cfg_enable(cfg_enable),
    .wipe_busy(wipe_busy),
    .slice_ready(slice_ready),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_last(host_req_last),
    .host_req_addr(host_req_addr),
    .host_req_key_id(host_req_key_id),
    .host_req_id(host_req_id),
    .host_req_data(host_req_data),
    .host_req_credit(host_req_credit),
    .host_ctx_valid(host_ctx_valid),
    .host_ctx_key(host_ctx_key),
    .host_ctx_version(host_ctx_version),
    .host_ctx_error(host_ctx_error),
    .host_ctx_credit(host_ctx_credit),
    .ver_req_valid(ver_req_valid),
    .ver_req_ready(ver_req_ready),
    .ver_req_write(ver_req_write),
    .ver_req_addr(ver_req_addr),
    .ver_rsp_valid(ver_rsp_valid),
    .ver_rsp_ready(ver_rsp_ready),
    .ver_rsp_version(ver_rsp_version),
    .ver_rsp_error(ver_rsp_error),
    .ver_ask_valid(ver_ask_valid),
    .ver_ask_leaf(ver_ask_leaf),
    .key_rd_en(key_rd_en),
    .key_rd_id(key_rd_id),
    .key_rd_key(key_rd_key),
    .key_rd_block_ahead(key_rd_block_ahead),
    .rekey_hold(rekey_hold),
    .rekey_key_id(rekey_key_id),
    .rekey_drained(rekey_drained));

  // MEMORY BIST WIRES
  logic top_bist_en;
  logic top_bist_we;
  logic [7:0] top_bist_addr;
  logic top_bist_data;
  logic top_bist_clear;
  logic [9:0] top_bist_fail;

  // KEY TABLE
  logic key_sweep_busy;
  logic flush_start;
  logic flush_done;

  mee_key_table u_key_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .wipe(wipe),
    .rd_en(key_rd_en),
    .rd_id(key_rd_id),
    .rd_key(key_rd_key),
    .rd_block_ahead(key_rd_block_ahead),
    .key_wr_valid(key_wr_valid),
    .key_wr_id(key_wr_id),
    .key_wr_key(key_wr_key),
    .key_busy(key_busy),
    .rekey_hold(rekey_hold),
    .rekey_key_id(rekey_key_id),
    .rekey_clear(rekey_clear),
    .steer_drained(rekey_drained),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .sweep_busy(key_sweep_busy),
    .bist_en(top_bist_en),
    .bist_we(top_bist_we),
    .bist_addr(top_bist_addr),
    .bist_data(top_bist_data),
    .bist_clear(top_bist_clear),
    .bist_fail(top_bist_fail[9:8]));

  // INTEGRITY TREE
  logic bm_req_valid;
  logic bm_req_ready;
  logic [1:0] bm_req_slice;
  logic bm_req_write;
  logic [20:0] bm_req_page;
  logic [63:0] bm_req_word;
  logic bm_rsp_valid;
  logic bm_rsp_ready;
  logic [1:0] bm_rsp_slice;
  logic [63:0] bm_rsp_word;
  logic bm_rsp_error;
  logic tree_mem_req_valid;
  logic tree_mem_req_ready;
  logic tree_mem_req_write;
  logic [27:0] tree_mem_req_addr;
  logic [5:0] tree_mem_req_tag;
  logic [511:0] tree_mem_req_data;
  logic [63:0] tree_mem_req_meta;
  logic tree_mem_rsp_valid;
  logic [5:0] tree_mem_rsp_tag;
  logic [511:0] tree_mem_rsp_data;
  logic [63:0] tree_mem_rsp_meta;
  logic tree_wipe_busy;

  mee_tree_seq u_tree (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_enable(cfg_enable),
    .cfg_hash_key(cfg_hash_key),
    .cfg_tree_key(cfg_tree_key),
    .cfg_boot_nonce(cfg_boot_nonce),
    .wipe(wipe),
    .wipe_busy(tree_wipe_busy),
    .busy(tree_busy),
    .err_node_mac(err_node_mac),
    .ver_req_valid(ver_req_valid),
    .ver_req_ready(ver_req_ready),
    .ver_req_write(ver_req_write),
    .ver_req_addr(ver_req_addr),
    .ver_rsp_valid(ver_rsp_valid),
    .ver_rsp_ready(ver_rsp_ready),
    .ver_rsp_version(ver_rsp_version),
    .ver_rsp_error(ver_rsp_error),
    .ver_ask_valid(ver_ask_valid),
    .ver_ask_leaf(ver_ask_leaf),
    .bm_req_valid(bm_req_valid),
    .bm_req_ready(bm_req_ready),
    .bm_req_slice(bm_req_slice),
    .bm_req_write(bm_req_write),
    .bm_req_page(bm_req_page),
    .bm_req_word(bm_req_word),
    .bm_rsp_valid(bm_rsp_valid),
    .bm_rsp_ready(bm_rsp_ready),
    .bm_rsp_slice(bm_rsp_slice),
    .bm_rsp_word(bm_rsp_word),
    .bm_rsp_error(bm_rsp_error),
    .tree_mem_req_valid(tree_mem_req_valid),
    .tree_mem_req_ready(tree_mem_req_ready),
    .tree_mem_req_write(tree_mem_req_write),
    .tree_mem_req_addr(tree_mem_req_addr),
    .tree_mem_req_tag(tree_mem_req_tag),
    .tree_mem_req_data(tree_mem_req_data),
    .tree_mem_req_meta(tree_mem_req_meta),
    .tree_mem_rsp_valid(tree_mem_rsp_valid),
    .tree_mem_rsp_tag(tree_mem_rsp_tag),
    .tree_mem_rsp_data(tree_mem_rsp_data),
    .tree_mem_rsp_meta(tree_mem_rsp_meta),
    .dram_rsp_ready(dram_rsp_ready),
    .bist_en({8{top_bist_en}}),
    .bist_we({8{top_bist_we}}),
    .bist_addr({8{top_bist_addr}}),
    .bist_data({8{top_bist_data}}),
    .bist_clear({8{top_bist_clear}}),
    .bist_fail(top_bist_fail[7:0]));

  // Slices count as busy until their reset after a wipe has finished the tag sweep.
  assign wipe_busy = tree_wipe_busy || key_sweep_busy || !(&slice_ready);

  // BITMAP LINKS
  mee_bitmap_mux u_bitmap_mux (
    .clk(clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .bitmap_req_valid(bitmap_req_valid),
    .bitmap_req_write(bitmap_req_write),
    .bitmap_req_page(bitmap_req_page),
    .bitmap_req_word(bitmap_req_word),
    .bitmap_req_credit(bitmap_req_credit),
    .bitmap_rsp_valid(bitmap_rsp_valid),
    .bitmap_rsp_word(bitmap_rsp_word),
    .bitmap_rsp_error(bitmap_rsp_error),
    .bitmap_rsp_credit(bitmap_rsp_credit),
    .bm_req_valid(bm_req_valid),
    .bm_req_ready(bm_req_ready),
    .bm_req_slice(bm_req_slice),
    .bm_req_write(bm_req_write),
    .bm_req_page(bm_req_page),
    .bm_req_word(bm_req_word),
    .bm_rsp_valid(bm_rsp_valid),
    .bm_rsp_ready(bm_rsp_ready),
    .bm_rsp_slice(bm_rsp_slice),
    .bm_rsp_word(bm_rsp_word),
    .bm_rsp_error(bm_rsp_error));

  // RESPONSE MERGE
  mee_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .pin_rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .test_mode(test_mode),
    .wipe(wipe),
    .cfg_enable(cfg_enable),
    .wipe_busy(wipe_busy),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_last(host_rsp_last),
    .host_rsp_zero(host_rsp_zero),
    .host_rsp_id(host_rsp_id),
    .host_rsp_status(host_rsp_status),
    .host_rsp_data(host_rsp_data),
    .host_rsp_credit(host_rsp_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_id(fab_rsp_id),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_credit(fab_rsp_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_write(mem_req_write),
    .mem_req_last(mem_req_last),
    .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .mem_req_data(mem_req_data),
    .mem_req_meta(mem_req_meta),
    .mem_req_credit(mem_req_credit),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_meta(mem_rsp_meta),
    .mem_rsp_credit(mem_rsp_credit),
    .tree_mem_req_valid(tree_mem_req_valid),
    .tree_mem_req_ready(tree_mem_req_ready),
    .tree_mem_req_write(tree_mem_req_write),
    .tree_mem_req_addr(tree_mem_req_addr),
    .tree_mem_req_tag(tree_mem_req_tag),
    .tree_mem_req_data(tree_mem_req_data),
    .tree_mem_req_meta(tree_mem_req_meta),
    .tree_mem_rsp_valid(tree_mem_rsp_valid),
    .tree_mem_rsp_tag(tree_mem_rsp_tag),
    .tree_mem_rsp_data(tree_mem_rsp_data),
    .tree_mem_rsp_meta(tree_mem_rsp_meta),
    .dram_req_valid(dram_req_valid),
    .dram_req_write(dram_req_write),
    .dram_req_addr(dram_req_addr),
    .dram_req_id(dram_req_id),
    .dram_req_data(dram_req_data),
    .dram_req_meta(dram_req_meta),
    .dram_req_ready(dram_req_ready),
    .dram_req_credit(dram_req_credit),
    .dram_rsp_valid(dram_rsp_valid),
    .dram_rsp_id(dram_rsp_id),
    .dram_rsp_data(dram_rsp_data),
    .dram_rsp_meta(dram_rsp_meta),
    .dram_rsp_ready(dram_rsp_ready),
    .dram_rsp_credit(dram_rsp_credit),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .err_stale_rsp(err_stale_rsp));

  // MEMORY BIST
  mee_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .top_bist_en(top_bist_en),
    .top_bist_we(top_bist_we),
    .top_bist_addr(top_bist_addr),
    .top_bist_data(top_bist_data),
    .top_bist_clear(top_bist_clear),
    .top_bist_fail(top_bist_fail),
    .slice_mbist_start(slice_mbist_start),
    .slice_mbist_busy(slice_mbist_busy),
    .slice_mbist_fail(slice_mbist_fail));

endmodule
