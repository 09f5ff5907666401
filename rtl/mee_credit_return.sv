// Receiver-side credit return that sends entries freed together as one pulse a cycle.
module mee_credit_return #(
  parameter int DEPTH = 8,
  parameter int FREE_W = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [FREE_W-1:0] freed,
  output logic              credit
);

  localparam int OWED_W = $clog2(DEPTH + 1);

  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] total;
  logic any;

  assign total = owed + OWED_W'(freed);
  assign any = (total != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= total - OWED_W'(any);
      credit <= any;
    end
  end

endmodule
