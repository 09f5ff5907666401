// One AES encryption round, with the final round's result (no MixColumns) beside it.
module mee_aes_round (
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  output logic [127:0] state_out,
  output logic [127:0] final_out
);

  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // SUBBYTES
  for (genvar i = 0; i < 16; i++) begin : g_sub
    mee_aes_sbox u_sbox (.in(state_in[8*i+7:8*i]), .out(substituted[8*i+7:8*i]));
  end

  // SHIFTROWS
  // Byte 0 is bits [127:120], and byte 4c+r sits in column c, row r.
  for (genvar c = 0; c < 4; c++) begin : g_shift_col
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      localparam int TO = 15 - (4 * c + r);
      localparam int FROM = 15 - (4 * ((c + r) % 4) + r);
      assign shifted[8*TO+7:8*TO] = substituted[8*FROM+7:8*FROM];
    end
  end

  // MIXCOLUMNS
  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    assign a0 = shifted[127-32*c -: 8];
    assign a1 = shifted[119-32*c -: 8];
    assign a2 = shifted[111-32*c -: 8];
    assign a3 = shifted[103-32*c -: 8];
    assign mixed[127-32*c -: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[119-32*c -: 8] = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    assign mixed[111-32*c -: 8] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    assign mixed[103-32*c -: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  // ADDROUNDKEY
  assign state_out = mixed ^ round_key;
  assign final_out = shifted ^ round_key;

endmodule
