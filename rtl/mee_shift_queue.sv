// Small flop queue whose head always sits in entry 0, so the head leaves no read multiplexer.
module mee_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  input  logic                         pop,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic drop;
  logic [COUNT_W-1:0] tail;

  assign head_valid = (count != '0);
  assign head_data = entry[0];
  assign drop = pop && head_valid;
  assign tail = drop ? count - 1'b1 : count;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (tail == COUNT_W'(i))) begin
        entry[i] <= push_data;
      end else if (drop && (i < DEPTH - 1)) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !drop) begin
      count <= count + 1'b1;
    end else if (drop && !push) begin
      count <= count - 1'b1;
    end
  end

endmodule
