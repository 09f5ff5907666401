// One slice's DRAM request beats assembled into whole lines, in the slice's order.
module mee_req_assemble (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SLICE REQUEST
  input  logic         mem_req_valid,
  input  logic         mem_req_write,
  input  logic         mem_req_last,
  input  logic [26:0]  mem_req_addr,
  input  logic [5:0]   mem_req_tag,
  input  logic [127:0] mem_req_data,
  input  logic [63:0]  mem_req_meta,
  output logic         mem_req_credit,

  // WHOLE LINE
  output logic         line_valid,
  output logic         line_write,
  output logic [26:0]  line_addr,
  output logic [5:0]   line_tag,
  output logic [511:0] line_data,
  output logic [63:0]  line_meta,
  input  logic         line_take,
  output logic [3:0]   line_count           // requests held, for the rekey flush
);

  import mee_pkg::*;

  typedef struct packed {
    logic         write;
    logic [26:0]  addr;
    logic [5:0]   tag;
  } header_t;

  // WRITE DATA SLOTS
  // Twelve beats of credit hold at most three write lines, so three slots are enough. The beat
  // position that comes next samples the pins in every cycle while its slot is free, so the
  // gate enables come from flops alone.
  logic [1:0] beat;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [2:0] slot_full;
  logic [127:0] slot_data [3][4];
  logic [63:0] slot_meta [3];

  for (genvar k = 0; k < 3; k++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic gated_clk;
      logic [127:0] value;

      mee_clock_gate u_gate (
        .clk(clk),
        .enable(!slot_full[k] && (write_slot == 2'(k)) && (beat == 2'(b))),
        .test_enable(test_mode),
        .gated_clk(gated_clk));

      always_ff @(posedge gated_clk) begin
        value <= mem_req_data;
      end

      assign slot_data[k][b] = value;

      // The tag travels with the last beat.
      if (b == 3) begin : g_meta
        logic [63:0] meta;

        always_ff @(posedge gated_clk) begin
          meta <= mem_req_meta;
        end

        assign slot_meta[k] = meta;
      end
    end
  end

  // LINE HEADERS
  // A line's header enters the queue with its first beat, and a write line may leave only once
  // its slot is full. Write lines fill the slots in turn and leave in order, so the slot that a
  // write at the head reads comes from a pointer of its own, not from the queue.
  header_t in_header;
  header_t head;
  logic head_valid;
  logic [3:0] header_count;

  assign in_header.write = mem_req_write;
  assign in_header.addr = mem_req_addr;
  assign in_header.tag = mem_req_tag;

  mee_queue #(
    .WIDTH($bits(header_t)),
    .DEPTH(MEM_REQ_DEPTH),
    .BYPASS(1'b0)
  ) u_header_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(mem_req_valid && (beat == '0)),
    .in_data(in_header),
    .head_valid(head_valid),
    .head_data(head),
    .pop(line_take),
    .count(header_count));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      write_slot <= '0;
      read_slot <= '0;
      slot_full <= '0;
    end else begin
      if (mem_req_valid && mem_req_write) begin
        if (mem_req_last) begin
          beat <= '0;
          write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        end else begin
          beat <= beat + 1'b1;
        end
      end
      if (line_take && head.write) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      for (int k = 0; k < 3; k++) begin
        if (mem_req_valid && mem_req_write && mem_req_last && (write_slot == 2'(k))) begin
          slot_full[k] <= 1'b1;
        end else if (line_take && head.write && (read_slot == 2'(k))) begin
          slot_full[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(mem_req_valid && mem_req_write && slot_full[write_slot]));
    end
  end

  assign line_valid = head_valid && (!head.write || slot_full[read_slot]);
  assign line_write = head.write;
  assign line_addr = head.addr;
  assign line_tag = head.tag;
  assign line_data = {slot_data[read_slot][3], slot_data[read_slot][2], slot_data[read_slot][1],
                      slot_data[read_slot][0]};
  assign line_meta = slot_meta[read_slot];
  assign line_count = header_count;

  // CREDITS
  // A write line returns its four beats one pulse at a time.
  mee_credit_return #(
    .DEPTH(MEM_REQ_DEPTH),
    .FREE_W(3)
  ) u_credit_return (
    .clk(clk),
    .rst_n(rst_n),
    .freed(!line_take ? 3'd0 : (head.write ? 3'd4 : 3'd1)),
    .credit(mem_req_credit));

endmodule
