// Line buffer of 64 lines in two 64x256 macros, with its port arbiter and the pad store.
module mee_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // request beats, never refused
  input  logic             fill_valid,
  input  logic             fill_half,
  input  logic [5:0]       fill_entry,
  input  logic [255:0]     fill_data,

  // crypto port of each half (plaintext load or keystream store)
  input  logic [1:0]       crypto_req,
  input  logic [1:0]       crypto_write,
  input  logic [1:0][5:0]  crypto_entry,
  input  logic [1:0][255:0] crypto_wdata,
  output logic [1:0]       crypto_grant,

  // write sender port
  input  logic             send_req,
  input  logic             send_half,
  input  logic [5:0]       send_entry,
  output logic             send_grant,

  // read return port
  input  logic             return_req,
  input  logic             return_half,
  input  logic [5:0]       return_entry,
  output logic             return_grant,

  output logic [1:0][255:0] rdata,         // one cycle after a granted read

  // pad store
  output logic             pad_available,
  output logic [4:0]       pad_free_slot,
  input  logic             pad_alloc,
  input  logic [5:0]       pad_alloc_entry,
  input  logic             pad_write,
  input  logic [4:0]       pad_write_slot,
  input  logic [63:0]      pad_write_value,
  input  logic [4:0]       pad_read_slot,
  output logic [63:0]      pad_read_value,
  input  logic [5:0]       pad_find_entry,
  output logic [63:0]      pad_find_value,
  output logic [4:0]       pad_find_slot,
  input  logic             pad_release_write,
  input  logic [4:0]       pad_release_write_slot,
  input  logic             pad_release_read,
  input  logic [4:0]       pad_release_read_slot,

  // memory BIST
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic [1:0]       bist_fail);

  localparam int PADS = 24;

  // PORT ARBITER
  // Request beats take a macro first, the crypto halves next, then the write sender and the read
  // return. A write request uses each macro at most every other cycle, which leaves the crypto
  // halves their slot.
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][5:0]  macro_addr;
  logic [1:0][255:0] macro_wdata;
  logic [1:0]       fill_hit;
  logic [1:0]       send_hit;
  logic [1:0]       return_hit;

  always_comb begin
    crypto_grant = '0;
    send_grant = 1'b0;
    return_grant = 1'b0;
    for (int h = 0; h < 2; h++) begin
      fill_hit[h] = fill_valid && (fill_half == 1'(h));
      send_hit[h] = send_req && (send_half == 1'(h));
      return_hit[h] = return_req && (return_half == 1'(h));
      macro_ce[h] = 1'b0;
      macro_we[h] = 1'b0;
      macro_addr[h] = return_entry;
      macro_wdata[h] = fill_data;
      if (fill_hit[h]) begin
        macro_ce[h] = 1'b1;
        macro_we[h] = 1'b1;
        macro_addr[h] = fill_entry;
      end else if (crypto_req[h]) begin
        macro_ce[h] = 1'b1;
        macro_we[h] = crypto_write[h];
        macro_addr[h] = crypto_entry[h];
        macro_wdata[h] = crypto_wdata[h];
        crypto_grant[h] = 1'b1;
      end else if (send_hit[h]) begin
        macro_ce[h] = 1'b1;
        macro_addr[h] = send_entry;
        send_grant = 1'b1;
      end else if (return_hit[h]) begin
        macro_ce[h] = 1'b1;
        return_grant = 1'b1;
      end
    end
  end

  // MACROS
  mee_sram_64x256 #(.GATE_READ(1'b1)) u_low (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(rdata[0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0]));

  mee_sram_64x256 #(.GATE_READ(1'b1)) u_high (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(rdata[1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1]));

  // PAD STORE
  logic [PADS-1:0] pad_valid;
  logic [5:0]      pad_entry [PADS];
  logic [63:0]     pad_value [PADS];
  logic [PADS-1:0] pad_match;

  always_comb begin
    pad_available = !(&pad_valid);
    pad_free_slot = '0;
    for (int i = PADS - 1; i >= 0; i--) begin
      if (!pad_valid[i]) begin
        pad_free_slot = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid <= '0;
      for (int i = 0; i < PADS; i++) begin
        pad_entry[i] <= '0;
        pad_value[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PADS; i++) begin
        if (pad_alloc && pad_free_slot == 5'(i)) begin
          pad_valid[i] <= 1'b1;
          pad_entry[i] <= pad_alloc_entry;
        end else if ((pad_release_write && pad_release_write_slot == 5'(i))
                     || (pad_release_read && pad_release_read_slot == 5'(i))) begin
          pad_valid[i] <= 1'b0;
        end
        if (pad_write && pad_write_slot == 5'(i)) begin
          pad_value[i] <= pad_write_value;
        end
      end
    end
  end

  assign pad_read_value = pad_value[pad_read_slot];

  // Every line in flight has its own entry, so at most one slot matches.
  always_comb begin
    pad_find_value = '0;
    pad_find_slot = '0;
    for (int i = 0; i < PADS; i++) begin
      pad_match[i] = pad_valid[i] && (pad_entry[i] == pad_find_entry);
      if (pad_match[i]) begin
        pad_find_value = pad_find_value | pad_value[i];
        pad_find_slot = pad_find_slot | 5'(i);
      end
    end
  end

endmodule
