// Two-flop synchroniser for a level crossing into the clock domain of clk.
module mee_sync #(parameter int WIDTH = 1) (
  input  logic clk,
  input  logic rst_n,                      // synchronous, of the receiving domain
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q);

  logic [WIDTH-1:0] first_stage;           // must not end a scan chain

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      q <= '0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
