// Read return of a slice: buffers DRAM beats, checks the line MAC, decrypts and answers the host.
module mee_read_return (
  input  logic              clk,
  input  logic              rst_n,

  // DRAM beats from the port registers
  input  logic              beat_valid,
  input  logic              beat_last,
  input  logic [5:0]        beat_tag,
  input  logic [255:0]      beat_data,
  input  logic [63:0]       beat_meta,
  output logic              beat_credit,

  // line MAC, shared with the write path
  input  logic              mac_taken,        // the write sender holds the MAC
  output logic              mac_busy,
  output logic              mac_valid,
  output logic              mac_first,
  output logic [127:0]      mac_words,
  input  logic [63:0]       mac_hash,

  // keystream reads from the line buffer
  output logic              ks_req,
  output logic              ks_half,
  output logic [5:0]        ks_entry,
  input  logic              ks_grant,
  input  logic [1:0][255:0] lb_rdata,

  // pad store and request ids
  output logic [5:0]        pad_entry,
  input  logic [63:0]       pad_value,
  input  logic [4:0]        pad_slot,
  output logic              pad_release,
  output logic [4:0]        pad_release_slot,
  output logic [5:0]        id_entry,
  input  logic [7:0]        id_value,

  // host response beats
  output logic              rsp_valid,
  output logic              rsp_last,
  output logic [1:0]        rsp_status,
  output logic [7:0]        rsp_id,
  output logic [255:0]      rsp_data,
  input  logic              rsp_grant,

  output logic              done_valid,       // the line's buffer entry is free
  output logic [5:0]        done_entry,
  output logic              mac_error);

  localparam int DEPTH = 8;
  localparam int META_DEPTH = 4;

  // BEAT QUEUE
  logic [255:0] queue_data [DEPTH];
  logic [5:0]   queue_tag [DEPTH];
  logic [DEPTH-1:0] queue_last;
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic         queue_pop;
  logic         meta_push;
  logic         meta_pop;

  logic [63:0]  meta_data [META_DEPTH];
  logic [2:0]   meta_write;                 // top bit tells a full queue from an empty one
  logic [2:0]   meta_read;

  // BEAT QUEUE
  // A beat goes straight to the check when the queue is empty and the check takes it.
  logic         head_valid;
  logic         head_last;
  logic [5:0]   head_tag;
  logic [255:0] head_data;
  logic [63:0]  head_meta;
  logic         bypass;
  logic         queue_push;

  assign bypass = (queue_count == 4'd0);
  assign head_valid = bypass ? beat_valid : 1'b1;
  assign head_last = bypass ? beat_last : queue_last[queue_read];
  assign head_tag = bypass ? beat_tag : queue_tag[queue_read];
  assign head_data = bypass ? beat_data : queue_data[queue_read];
  assign head_meta = (meta_write == meta_read) ? beat_meta : meta_data[meta_read[1:0]];

  assign queue_push = beat_valid && !(bypass && queue_pop);
  assign meta_push = beat_valid && !beat_last && !(bypass && queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_last <= '0;
      meta_write <= '0;
      meta_read <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_data[i] <= '0;
        queue_tag[i] <= '0;
      end
      for (int i = 0; i < META_DEPTH; i++) begin
        meta_data[i] <= '0;
      end
    end else begin
      // A beat is written at the write pointer even when it bypasses the queue, so that the wide
      // write enables depend on beat_valid alone. Credits keep that slot free.
      if (beat_valid) begin
        queue_data[queue_write] <= beat_data;
        queue_tag[queue_write] <= beat_tag;
        queue_last[queue_write] <= beat_last;
      end
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop && !bypass) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'b0, queue_push} - {3'b0, queue_pop && !bypass};
      if (beat_valid && !beat_last) begin
        meta_data[meta_write[1:0]] <= beat_meta;
      end
      if (meta_push) begin
        meta_write <= meta_write + 3'd1;
      end
      if (meta_pop && (meta_write != meta_read)) begin
        meta_read <= meta_read + 3'd1;
      end
    end
  end

  assign beat_credit = queue_pop;

  // CHECK AND DECRYPT
  // The four pairs of a line enter the MAC in order; the high half may arrive later than the
  // pairs of the low half, and the MAC holds its sum meanwhile.
  typedef enum logic [2:0] {IDLE, HASH, SUM, CHECK, FIRST, SECOND} state_t;

  state_t       state;
  logic [2:0]   pair;
  logic         high_loaded;
  logic [255:0] line_low;
  logic [255:0] line_high;
  logic [5:0]   tag;
  logic [63:0]  meta;
  logic [63:0]  pad;
  logic [4:0]   slot;
  logic         mac_ok;
  logic         low_done;
  logic         high_done;
  logic         low_reading;
  logic         high_reading;
  logic         start;
  logic         load_high;
  logic         pair_issue;
  logic         want_low;
  logic         want_high;

  // A line can start in the cycle the one before sends its last beat.
  assign start = ((state == IDLE) || (state == SECOND && rsp_grant)) && !mac_taken && head_valid && !head_last;
  assign load_high = (state == HASH) && !high_loaded && head_valid;
  assign queue_pop = start || load_high;
  assign meta_pop = start;
  assign pair_issue = (state == HASH) && (pair < 3'd4) && ((pair < 3'd2) || high_loaded);
  assign mac_busy = (state == HASH) || (state == SUM) || (state == CHECK) || start;

  // Keystream halves are read after the MAC has taken the ciphertext words they replace.
  assign want_low = (state != IDLE) && !low_done && !low_reading && (pair >= 3'd2);
  assign want_high = (state != IDLE) && !high_done && !high_reading && (pair == 3'd4);
  assign ks_req = want_low || want_high;
  assign ks_half = !want_low;
  assign ks_entry = tag;

  always_comb begin
    mac_valid = pair_issue;
    mac_first = (pair == 3'd0);
    case (pair)
      3'd0: mac_words = line_low[127:0];
      3'd1: mac_words = line_low[255:128];
      3'd2: mac_words = line_high[127:0];
      default: mac_words = line_high[255:128];
    endcase
  end

  assign pad_entry = tag;
  assign id_entry = tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pair <= '0;
      high_loaded <= 1'b0;
      line_low <= '0;
      line_high <= '0;
      tag <= '0;
      meta <= '0;
      pad <= '0;
      slot <= '0;
      mac_ok <= 1'b0;
      low_done <= 1'b0;
      high_done <= 1'b0;
      low_reading <= 1'b0;
      high_reading <= 1'b0;
    end else begin
      low_reading <= ks_grant && !ks_half;
      high_reading <= ks_grant && ks_half;
      if (low_reading) begin
        line_low <= line_low ^ lb_rdata[0];
        low_done <= 1'b1;
      end
      if (high_reading) begin
        line_high <= line_high ^ lb_rdata[1];
        high_done <= 1'b1;
      end
      if (load_high) begin
        line_high <= head_data;
        high_loaded <= 1'b1;
      end
      if (pair_issue) begin
        pair <= pair + 3'd1;
      end
      case (state)
        IDLE: begin
        end
        HASH: begin
          pad <= pad_value;
          slot <= pad_slot;
          if (pair_issue && pair == 3'd3) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= CHECK;
        end
        CHECK: begin
          mac_ok <= (mac_hash ^ pad) == meta;
          state <= FIRST;
        end
        FIRST: begin
          if (rsp_grant) begin
            state <= SECOND;
          end
        end
        default: begin
          if (rsp_grant) begin
            state <= IDLE;
          end
        end
      endcase
      if (start) begin
        state <= HASH;
        pair <= '0;
        high_loaded <= 1'b0;
        line_low <= head_data;
        tag <= head_tag;
        meta <= head_meta;
        low_done <= 1'b0;
        high_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && load_high) begin
      assert (head_last && head_tag == tag) else $error("second DRAM beat of entry %0d missing", tag);
    end
  end

  // RESPONSE BEATS
  // Both halves are decrypted before the first beat leaves, so the two beats go out back to back.
  assign rsp_valid = ((state == FIRST) && low_done && high_done) || (state == SECOND);
  assign rsp_last = (state == SECOND);
  assign rsp_status = mac_ok ? 2'd0 : 2'd1;
  assign rsp_id = id_value;
  assign rsp_data = !mac_ok ? '0 : (state == SECOND) ? line_high : line_low;

  assign done_valid = (state == SECOND) && rsp_grant;
  assign done_entry = tag;
  assign pad_release = done_valid;
  assign pad_release_slot = slot;
  assign mac_error = done_valid && !mac_ok;

endmodule
