// Round-robin arbiter that moves its priority past the winner of each transfer.
module mee_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,              // the granted request was taken
  output logic [N-1:0] grant
);

  localparam int INDEX_W = $clog2(N);

  logic [(1 << INDEX_W)-1:0] padded;        // request widened to every index value
  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] winner;
  logic [INDEX_W:0] candidate;
  logic found;

  assign padded = {{((1 << INDEX_W) - N){1'b0}}, request};

  // Requests are searched from the one after the last winner.
  always_comb begin
    grant = '0;
    winner = last;
    found = 1'b0;
    for (int k = 1; k <= N; k++) begin
      candidate = {1'b0, last} + (INDEX_W + 1)'(k);
      if (candidate >= (INDEX_W + 1)'(N)) begin
        candidate = candidate - (INDEX_W + 1)'(N);
      end
      if (!found && padded[candidate[INDEX_W-1:0]]) begin
        grant[candidate[INDEX_W-1:0]] = 1'b1;
        winner = candidate[INDEX_W-1:0];
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_W'(N - 1);
    end else if (advance && found) begin
      last <= winner;
    end
  end

endmodule
