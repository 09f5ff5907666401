// Behavioural model of the 128x64 single-port SRAM macro for simulation.
module fakeram7_128x64 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [6:0] addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out);

  reg [63:0] mem [0:127];
  reg stuck;

  // +fault_fakeram7_128x64 holds bit 0 of the last word at 1 in every instance, so that BIST has a
  // failing macro to report. Without it the model is fault-free.
  initial stuck = $test$plusargs("fault_fakeram7_128x64");

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (stuck && addr_in == 7'd127) begin
          rd_out[0] <= 1'b1;
        end
      end
    end
  end

endmodule
