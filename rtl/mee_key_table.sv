// Data key table in two 128x64 macros, with the rekey handshake towards the slices.
module mee_key_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         wipe,

  // READ PORT
  input  logic         rd_en,
  input  logic [6:0]   rd_id,
  output logic [127:0] rd_key,               // one cycle after rd_en
  output logic         rd_block_ahead,       // the macros may be written two cycles from now

  // KEY LOAD
  input  logic         key_wr_valid,
  input  logic [6:0]   key_wr_id,
  input  logic [127:0] key_wr_key,
  output logic         key_busy,

  // REKEY HANDSHAKE
  output logic         rekey_hold,
  output logic [6:0]   rekey_key_id,
  input  logic [3:0]   rekey_clear,
  input  logic         steer_drained,
  output logic         flush_start,
  input  logic         flush_done,
  output logic         sweep_busy,

  // MEMORY BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // Cycles that a change of rekey_hold needs to come back as a fresh rekey_clear from every slice
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    SETTLE,
    DRAIN,
    FLUSH,
    WRITE,
    RELEASE
  } state_t;

  state_t state;
  logic [6:0] sweep_id;
  logic [2:0] settle_count;
  logic staged_valid;
  logic [6:0] staged_id;
  logic [127:0] staged_key;
  logic rd_blocked;

  // KEY STAGING
  // The staged key is written into the macros at the end of its rekey and then cleared. The
  // registers take no load while a rekey runs, so it stays in place for the whole rekey. A load
  // that meets a wipe waits here through the sweep. Key flops are reset so that a test_mode
  // entry clears them.
  always_ff @(posedge clk) begin
    if (!rst_n || wipe) begin
      staged_valid <= 1'b0;
      staged_id <= '0;
      staged_key <= '0;
    end else if (key_wr_valid) begin
      staged_valid <= 1'b1;
      staged_id <= key_wr_id;
      staged_key <= key_wr_key;
    end else begin
      if ((state == IDLE) && staged_valid) begin
        staged_valid <= 1'b0;
      end
      if (state == WRITE) begin
        staged_key <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(key_wr_valid && (state != IDLE) && (state != SWEEP)));
    end
  end

  // REKEY SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || wipe) begin
      state <= SWEEP;
      sweep_id <= '0;
      settle_count <= '0;
      rekey_key_id <= '0;
    end else begin
      case (state)
        SWEEP: begin
          sweep_id <= sweep_id + 1'b1;
          if (sweep_id == 7'd127) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (staged_valid) begin
            rekey_key_id <= staged_id;
            settle_count <= SETTLE_CYCLES;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == '0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if ((&rekey_clear) && steer_drained) begin
            settle_count <= 3'd3;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (settle_count != '0) begin
            settle_count <= settle_count - 1'b1;
          end else if (flush_done) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          settle_count <= SETTLE_CYCLES;
          state <= RELEASE;
        end
        default: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign rekey_hold = (state == SETTLE) || (state == DRAIN) || (state == FLUSH) || (state == WRITE);

  // A write that read the old key may still wait in the merge after its slice reports clear,
  // so the lines held there at this point must reach the south link before the swap. The
  // merge's answer is valid two cycles after the start.
  assign flush_start = (state == FLUSH) && (settle_count == 3'd2);
  assign key_busy = staged_valid || (state != IDLE);
  assign sweep_busy = (state == SWEEP);
  assign rd_blocked = (state == WRITE) || (state == SWEEP);
  assign rd_block_ahead = (state == SWEEP) || ((state == FLUSH) && (settle_count[2:1] == 2'b00));

  // MACRO PORT
  // Reset and wipe sweep every key to zero.
  logic macro_ce;
  logic macro_we;
  logic [6:0] macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce = rd_en || rd_blocked;
  assign macro_we = rd_blocked;
  assign macro_addr = (state == SWEEP) ? sweep_id : ((state == WRITE) ? rekey_key_id : rd_id);
  assign macro_wdata = (state == WRITE) ? staged_key : '0;

  for (genvar h = 0; h < 2; h++) begin : g_half
    mee_sram_128x64 #(
      .GATE_READ(1'b1)
    ) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata[64*h +: 64]),
      .rdata(rd_key[64*h +: 64]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[h]));
  end

endmodule
