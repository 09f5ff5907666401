// Behavioural model of the 256x128 single-port SRAM macro for simulation.
module fakeram_256x128 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out);

  reg [127:0] mem [0:255];
  reg stuck;

  // +fault_fakeram_256x128 holds bit 0 of the last word at 1 in every instance, so that BIST has a
  // failing macro to report. Without it the model is fault-free.
  initial stuck = $test$plusargs("fault_fakeram_256x128");

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (stuck && addr_in == 8'd255) begin
          rd_out[0] <= 1'b1;
        end
      end
    end
  end

endmodule
