// One slice's DRAM request beats assembled into whole lines, in the slice's order.
module mee_req_assemble (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic         line_take
);

  import mee_pkg::*;

  typedef struct packed {
    logic         write;
    logic [26:0]  addr;
    logic [5:0]   tag;
    logic         slot;
  } header_t;

  // INPUT FLOPS
  logic in_valid;
  logic in_write;
  logic in_last;
  logic [26:0] in_addr;
  logic [5:0] in_tag;
  logic [127:0] in_data;
  logic [63:0] in_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mem_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= mem_req_write;
    in_last <= mem_req_last;
    in_addr <= mem_req_addr;
    in_tag <= mem_req_tag;
    in_data <= mem_req_data;
    in_meta <= mem_req_meta;
  end

  // WRITE DATA SLOTS
  // Eight beats of credit hold at most two write lines, so two slots are enough.
  logic [1:0] beat;
  logic slot;
  logic [26:0] first_addr;
  logic [5:0] first_tag;
  logic [511:0] slot_data [2];
  logic [63:0] slot_meta [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      slot <= 1'b0;
    end else if (in_valid && in_write) begin
      if (in_last) begin
        beat <= '0;
        slot <= !slot;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (beat == '0)) begin
      first_addr <= in_addr;
      first_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_write) begin
      slot_data[slot][128*beat +: 128] <= in_data;
      if (in_last) begin
        slot_meta[slot] <= in_meta;
      end
    end
  end

  // LINE HEADERS
  header_t in_header;
  header_t head;
  logic [3:0] header_count;

  assign in_header.write = in_write;
  assign in_header.addr = (beat == '0) ? in_addr : first_addr;
  assign in_header.tag = (beat == '0) ? in_tag : first_tag;
  assign in_header.slot = slot;

  mee_queue #(
    .WIDTH($bits(header_t)),
    .DEPTH(MEM_REQ_DEPTH),
    .BYPASS(1'b0)
  ) u_header_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid && in_last),
    .in_data(in_header),
    .head_valid(line_valid),
    .head_data(head),
    .pop(line_take),
    .count(header_count));

  assign line_write = head.write;
  assign line_addr = head.addr;
  assign line_tag = head.tag;
  assign line_data = slot_data[head.slot];
  assign line_meta = slot_meta[head.slot];

  // CREDITS
  // A write line returns its four beats one pulse at a time.
  logic [2:0] freed;

  assign freed = !line_take ? 3'd0 : (head.write ? 3'd4 : 3'd1);

  mee_credit_return #(
    .DEPTH(MEM_REQ_DEPTH),
    .FREE_W(3)
  ) u_credit_return (
    .clk(clk),
    .rst_n(rst_n),
    .freed(freed),
    .credit(mem_req_credit));

endmodule
