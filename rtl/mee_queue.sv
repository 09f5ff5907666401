// Flop queue with clock-gated entries, whose head shows the incoming entry while the queue is empty.
module mee_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,                  // at least 2
  parameter bit BYPASS = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         in_valid,   // never refused, the sender holds credits
  input  logic [WIDTH-1:0]             in_data,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  input  logic                         pop,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic stored;
  logic full;
  logic drop;

  assign stored = (count != '0);
  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));

  // HEAD
  logic [WIDTH-1:0] stored_head;

  if ((1 << PTR_W) == DEPTH) begin : g_full_index
    assign stored_head = entry[read_ptr];
  end else begin : g_part_index
    // The read stays inside the array for pointer values past the last entry.
    always_comb begin
      stored_head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_ptr == PTR_W'(i)) begin
          stored_head = entry[i];
        end
      end
    end
  end

  if (BYPASS) begin : g_bypass
    assign head_valid = stored || in_valid;
    assign head_data = stored ? stored_head : in_data;
  end else begin : g_plain
    assign head_valid = stored;
    assign head_data = stored_head;
  end

  assign drop = pop && head_valid;

  // STORAGE
  // The free entry under the write pointer samples the input in every cycle, so its clock
  // enable comes from flops alone and a valid input never reaches a gate. An entry taken while
  // it passes the empty queue is still written and skipped at once.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] value;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable((write_ptr == PTR_W'(i)) && !full),
      .test_enable(test_mode),
      .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && full && !drop));
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (drop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (in_valid && !drop) begin
        count <= count + 1'b1;
      end else if (drop && !in_valid) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
