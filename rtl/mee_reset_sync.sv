// Reset synchroniser with asynchronous assertion and release on the second clock edge.
module mee_reset_sync (
  input  logic clk,
  input  logic rst_in_n,                   // asynchronous, from the pin
  input  logic test_mode,
  output logic rst_out_n);                 // synchronous reset of the domain

  logic first_stage;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      sync <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync <= first_stage;
    end
  end

  // Scan drives the pin directly, so the synchroniser is bypassed in test mode.
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
