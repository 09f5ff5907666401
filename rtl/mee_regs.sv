// Engine registers: secrets, enable, memory BIST control and error counters.
module mee_regs (
  input  logic clk,
  input  logic rst_n,
  // register access from the ring and TAP crossings
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic acc_done,
  output logic [31:0] acc_rdata,
  input  logic tap_bist_start,
  // configuration
  output logic cfg_enable,
  output logic [63:0] cfg_hash_key,
  output logic [127:0] cfg_tree_key,
  output logic [31:0] cfg_boot_nonce,
  output logic key_wr_valid,
  output logic [6:0] key_wr_id,
  output logic [127:0] key_wr_key,
  input  logic key_busy,
  output logic wipe,
  input  logic wipe_busy,
  input  logic tree_busy,                   // the tree still works after the enable fell
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [33:0] bist_result,
  output logic bist_refused,
  input  logic [3:0] err_line_mac,          // one pulse a slice
  input  logic [1:0] err_node_mac,          // walk and fill
  input  logic err_stale_rsp);

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_HASH_KEY_LO = 16'h0004;
  localparam logic [15:0] ADDR_HASH_KEY_HI = 16'h0005;
  localparam logic [15:0] ADDR_TREE_KEY0 = 16'h0008;
  localparam logic [15:0] ADDR_TREE_KEY1 = 16'h0009;
  localparam logic [15:0] ADDR_TREE_KEY2 = 16'h000A;
  localparam logic [15:0] ADDR_TREE_KEY3 = 16'h000B;
  localparam logic [15:0] ADDR_BOOT_NONCE = 16'h000C;
  localparam logic [15:0] ADDR_KEY_DATA0 = 16'h0010;
  localparam logic [15:0] ADDR_KEY_DATA1 = 16'h0011;
  localparam logic [15:0] ADDR_KEY_DATA2 = 16'h0012;
  localparam logic [15:0] ADDR_KEY_DATA3 = 16'h0013;
  localparam logic [15:0] ADDR_KEY_CMD = 16'h0014;
  localparam logic [15:0] ADDR_KEY_STATUS = 16'h0015;
  localparam logic [15:0] ADDR_ERR_LINE_MAC = 16'h0018;
  localparam logic [15:0] ADDR_ERR_NODE_MAC = 16'h0019;
  localparam logic [15:0] ADDR_ERR_STALE_RSP = 16'h001A;
  localparam logic [15:0] ADDR_BIST_RESULT0 = 16'h0020;
  localparam logic [15:0] ADDR_BIST_RESULT1 = 16'h0021;

  localparam logic [31:0] ID_VALUE = 32'h4D45_0001;

  logic write_access;
  logic ctrl_write;
  logic [6:0] loaded_words;                 // hash lo, hash hi, tree key 0..3, nonce
  logic loaded;
  logic [127:0] key_data;
  logic [31:0] err_line_mac_count;
  logic [31:0] err_node_mac_count;
  logic [31:0] err_stale_rsp_count;
  logic [2:0] line_mac_fails;
  logic [1:0] node_mac_fails;
  logic [32:0] line_mac_sum;
  logic [32:0] node_mac_sum;
  logic bist_running;
  logic bist_busy_q;
  logic bist_end;
  logic [2:0] wipe_settle;
  logic wipe_active;
  logic enable_next;
  logic start_request;
  logic start_refused;
  logic secret_write;
  logic [31:0] status;
  logic [31:0] read_data;

  assign write_access = acc_valid && acc_write;
  assign ctrl_write = write_access && acc_addr == ADDR_CTRL;
  assign loaded = &loaded_words;

  // BIST AND WIPE STATE
  assign bist_running = bist_start || bist_busy;
  assign bist_end = bist_busy_q && !bist_busy;
  assign wipe_active = wipe || wipe_settle != 3'd0 || wipe_busy;

  // ENABLE AND BIST START RULES
  always_comb begin
    enable_next = cfg_enable;
    if (ctrl_write) begin
      if (!acc_wdata[0]) begin
        enable_next = 1'b0;
      end else if (loaded && !wipe_active && !bist_running) begin
        enable_next = 1'b1;
      end
    end
  end

  // A start is refused until the tree has finished what it had in hand when the enable fell, so
  // March C- never shares the node cache with it. Firmware sees that time as ENABLED.
  assign start_request = (ctrl_write && acc_wdata[1]) || tap_bist_start;
  assign start_refused = enable_next || tree_busy || bist_running || wipe_active;

  // Secrets stay static while the engine is enabled.
  assign secret_write = write_access && !cfg_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
      bist_busy_q <= 1'b0;
      wipe <= 1'b0;
      wipe_settle <= '0;
    end else begin
      bist_busy_q <= bist_busy;
      wipe <= bist_end;
      bist_start <= start_request && !start_refused;

      cfg_enable <= enable_next;

      if (start_request) begin
        bist_refused <= start_refused;
      end else if (ctrl_write) begin
        bist_refused <= 1'b0;
      end

      // Cover the cycles before the units raise wipe_busy.
      if (wipe) begin
        wipe_settle <= 3'd7;
      end else if (wipe_settle != 3'd0) begin
        wipe_settle <= wipe_settle - 3'd1;
      end
    end
  end

  // SECRETS
  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      cfg_hash_key <= '0;
      cfg_tree_key <= '0;
      cfg_boot_nonce <= '0;
      key_data <= '0;
      loaded_words <= '0;
    end else begin
      if (secret_write) begin
        case (acc_addr)
          ADDR_HASH_KEY_LO: begin
            cfg_hash_key[31:0] <= acc_wdata;
            loaded_words[0] <= 1'b1;
          end
          ADDR_HASH_KEY_HI: begin
            cfg_hash_key[63:32] <= acc_wdata;
            loaded_words[1] <= 1'b1;
          end
          ADDR_TREE_KEY0: begin
            cfg_tree_key[31:0] <= acc_wdata;
            loaded_words[2] <= 1'b1;
          end
          ADDR_TREE_KEY1: begin
            cfg_tree_key[63:32] <= acc_wdata;
            loaded_words[3] <= 1'b1;
          end
          ADDR_TREE_KEY2: begin
            cfg_tree_key[95:64] <= acc_wdata;
            loaded_words[4] <= 1'b1;
          end
          ADDR_TREE_KEY3: begin
            cfg_tree_key[127:96] <= acc_wdata;
            loaded_words[5] <= 1'b1;
          end
          ADDR_BOOT_NONCE: begin
            cfg_boot_nonce <= acc_wdata;
            loaded_words[6] <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      if (write_access) begin
        case (acc_addr)
          ADDR_KEY_DATA0: key_data[31:0] <= acc_wdata;
          ADDR_KEY_DATA1: key_data[63:32] <= acc_wdata;
          ADDR_KEY_DATA2: key_data[95:64] <= acc_wdata;
          ADDR_KEY_DATA3: key_data[127:96] <= acc_wdata;
          default: begin
          end
        endcase
      end
    end
  end

  // KEY LOAD
  // A key command while the key table is busy is dropped; firmware polls KEY_BUSY first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_wr_valid <= 1'b0;
      key_wr_id <= '0;
    end else begin
      key_wr_valid <= write_access && acc_addr == ADDR_KEY_CMD && !key_busy && !key_wr_valid;
      if (write_access && acc_addr == ADDR_KEY_CMD) begin
        key_wr_id <= acc_wdata[6:0];
      end
    end
  end

  assign key_wr_key = key_data;

  // ERROR COUNTERS
  // The slices, and the walk and fill engines, can fail in the same cycle, so their counters add
  // the number of pulses. It is registered first to keep the wires from the slices out of the
  // adder's cycle. Stale responses come from the merge alone, at most one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_mac_fails <= '0;
      node_mac_fails <= '0;
    end else begin
      line_mac_fails <= 3'(err_line_mac[0]) + 3'(err_line_mac[1]) + 3'(err_line_mac[2]) + 3'(err_line_mac[3]);
      node_mac_fails <= 2'(err_node_mac[0]) + 2'(err_node_mac[1]);
    end
  end

  assign line_mac_sum = {1'b0, err_line_mac_count} + 33'(line_mac_fails);
  assign node_mac_sum = {1'b0, err_node_mac_count} + 33'(node_mac_fails);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_line_mac_count <= '0;
      err_node_mac_count <= '0;
      err_stale_rsp_count <= '0;
    end else begin
      err_line_mac_count <= line_mac_sum[32] ? '1 : line_mac_sum[31:0];
      err_node_mac_count <= node_mac_sum[32] ? '1 : node_mac_sum[31:0];
      if (err_stale_rsp && err_stale_rsp_count != '1) begin
        err_stale_rsp_count <= err_stale_rsp_count + 32'd1;
      end
    end
  end

  // READ DATA
  assign status = {25'b0, loaded, bist_refused, |bist_result, bist_done, bist_running, wipe_active,
                   cfg_enable || tree_busy};

  always_comb begin
    case (acc_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {31'b0, cfg_enable};
      ADDR_STATUS: read_data = status;
      ADDR_KEY_STATUS: read_data = {31'b0, key_busy};
      ADDR_ERR_LINE_MAC: read_data = err_line_mac_count;
      ADDR_ERR_NODE_MAC: read_data = err_node_mac_count;
      ADDR_ERR_STALE_RSP: read_data = err_stale_rsp_count;
      ADDR_BIST_RESULT0: read_data = bist_result[31:0];
      ADDR_BIST_RESULT1: read_data = {30'b0, bist_result[33:32]};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= acc_valid;
      if (acc_valid) begin
        acc_rdata <= acc_write ? '0 : read_data;
      end
    end
  end

endmodule
