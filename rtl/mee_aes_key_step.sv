// One step of the AES-128 key expansion, round key r-1 to round key r.
module mee_aes_key_step (
  input  logic [127:0] key_in,
  input  logic [7:0]   rcon,
  output logic [127:0] key_out
);

  logic [31:0] w0;
  logic [31:0] w1;
  logic [31:0] w2;
  logic [31:0] w3;
  logic [31:0] sub_word;
  logic [31:0] head;
  logic [31:0] sum01;
  logic [31:0] sum012;
  logic [31:0] sum0123;

  assign w0 = key_in[127:96];
  assign w1 = key_in[95:64];
  assign w2 = key_in[63:32];
  assign w3 = key_in[31:0];

  // SUBWORD OF ROTWORD
  mee_aes_sbox u_sbox0 (.in(w3[23:16]), .out(sub_word[31:24]));
  mee_aes_sbox u_sbox1 (.in(w3[15:8]), .out(sub_word[23:16]));
  mee_aes_sbox u_sbox2 (.in(w3[7:0]), .out(sub_word[15:8]));
  mee_aes_sbox u_sbox3 (.in(w3[31:24]), .out(sub_word[7:0]));

  // WORD PREFIX SUMS
  // The prefix sums are formed beside the S-boxes, so only one XOR follows them.
  assign head = w0 ^ {rcon, 24'b0};
  assign sum01 = head ^ w1;
  assign sum012 = sum01 ^ w2;
  assign sum0123 = sum012 ^ w3;

  assign key_out[127:96] = head ^ sub_word;
  assign key_out[95:64] = sum01 ^ sub_word;
  assign key_out[63:32] = sum012 ^ sub_word;
  assign key_out[31:0] = sum0123 ^ sub_word;

endmodule
