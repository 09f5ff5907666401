// Sender-side credit count of one link.
module mee_link_credit #(
  parameter int DEPTH = 8,                  // receiver depth
  parameter bit START_FULL = 1'b1,          // count is DEPTH out of reset, else it waits for load
  parameter int SEND_W = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         load,       // receiver ready rose
  input  logic                         clear,      // receiver not ready
  input  logic                         credit,     // one receiver entry freed
  input  logic [SEND_W-1:0]            send,       // entries used this cycle
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  logic [COUNT_W-1:0] count_next;

  assign count_next = count + COUNT_W'(credit) - COUNT_W'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= START_FULL ? FULL : '0;
    end else if (clear) begin
      count <= '0;
    end else if (load) begin
      count <= FULL;
    end else begin
      count <= count_next;
    end
  end

endmodule
