// AES-128 encryption ring of R round stages with the key expanded alongside each block.
module mee_aes_pipe #(
  parameter int R = 5,                      // round stages: 2, 5 or 10
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_key,
  input  logic [127:0]     in_block,
  input  logic [TAG_W-1:0] in_tag,
  output logic             mid_valid,
  output logic [127:0]     mid_state,
  output logic [TAG_W-1:0] mid_tag,
  output logic             out_valid,
  output logic [127:0]     out_block,
  output logic [TAG_W-1:0] out_tag
);

  localparam int PASSES = 10 / R;
  localparam int PASS_W = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int MID_STAGE = 4 % R;         // stage and pass of round 5
  localparam int MID_PASS = 4 / R;
  localparam logic [PASS_W-1:0] LAST_PASS = PASS_W'(PASSES - 1);

  function automatic logic [7:0] round_constant(input int round);
    case (round)
      1: round_constant = 8'h01;
      2: round_constant = 8'h02;
      3: round_constant = 8'h04;
      4: round_constant = 8'h08;
      5: round_constant = 8'h10;
      6: round_constant = 8'h20;
      7: round_constant = 8'h40;
      8: round_constant = 8'h80;
      9: round_constant = 8'h1b;
      10: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  endfunction

  // STAGE REGISTERS
  // Stage s holds the state after round r = p*R+s+1 and the key of round r+1, p being the pass.
  // The last stage's register feeds stage 0 and holds the pass that stage 0 will run.
  logic              stage_valid [R];
  logic [PASS_W-1:0] stage_pass [R];
  logic [127:0]      stage_state [R];
  logic [127:0]      stage_key [R];
  logic [TAG_W-1:0]  stage_tag [R];

  // RING ENTRY
  // A new block is written into the last stage's register in a cycle where that stage finishes a block
  // or is idle, so the entry mux sits at the end of the last stage and not in front of stage 0.
  logic         accept;
  logic         will_recirculate;           // the block in stage R-2 goes round again
  logic [127:0] first_key;

  assign in_ready = rst_n && !will_recirculate;
  assign accept = in_valid && in_ready;

  mee_aes_key_step u_first_key (
    .key_in(in_key),
    .rcon(8'h01),
    .key_out(first_key)
  );

  // ROUND STAGES
  for (genvar s = 0; s < R; s++) begin : g_stage
    logic              valid_in;
    logic [PASS_W-1:0] pass_in;
    logic [127:0]      state_in;
    logic [127:0]      key_in;
    logic [TAG_W-1:0]  tag_in;
    logic [7:0]        rcon;
    logic [127:0]      key_next;
    logic [127:0]      state_next;

    if (s == 0) begin : g_first
      assign valid_in = stage_valid[R-1];
      assign pass_in = stage_pass[R-1];
      assign state_in = stage_state[R-1];
      assign key_in = stage_key[R-1];
      assign tag_in = stage_tag[R-1];
    end else begin : g_next
      assign valid_in = stage_valid[s-1];
      assign pass_in = stage_pass[s-1];
      assign state_in = stage_state[s-1];
      assign key_in = stage_key[s-1];
      assign tag_in = stage_tag[s-1];
    end

    // The key of round r+1 is formed beside round r, so AddRoundKey takes a key from a flop.
    assign rcon = round_constant(int'(pass_in) * R + s + 2);

    mee_aes_key_step u_key_step (
      .key_in(key_in),
      .rcon(rcon),
      .key_out(key_next)
    );

    // The last stage's entry select is decoded a stage early to keep it off its critical path.
    if (s == R - 2) begin : g_decode
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          will_recirculate <= 1'b0;
        end else begin
          will_recirculate <= valid_in && (pass_in != LAST_PASS);
        end
      end
    end

    // Key and state flops are reset too, because a reset must clear them before scan can shift them out.
    if (s < R - 1) begin : g_inner
      mee_aes_round u_round (
        .state_in(state_in),
        .round_key(key_in),
        .state_out(state_next),
        .final_out()
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid[s] <= 1'b0;
          stage_pass[s] <= '0;
          stage_state[s] <= '0;
          stage_key[s] <= '0;
          stage_tag[s] <= '0;
        end else begin
          stage_valid[s] <= valid_in;
          stage_pass[s] <= pass_in;
          stage_state[s] <= state_next;
          stage_key[s] <= key_next;
          stage_tag[s] <= tag_in;
        end
      end
    end else begin : g_last
      logic [127:0] state_final;

      mee_aes_round u_round (
        .state_in(state_in),
        .round_key(key_in),
        .state_out(state_next),
        .final_out(state_final)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid[s] <= 1'b0;
          stage_pass[s] <= '0;
          stage_state[s] <= '0;
          stage_key[s] <= '0;
          stage_tag[s] <= '0;
        end else if (will_recirculate) begin
          stage_valid[s] <= 1'b1;
          stage_pass[s] <= pass_in + 1'b1;
          stage_state[s] <= state_next;
          stage_key[s] <= key_next;
          stage_tag[s] <= tag_in;
        end else begin
          stage_valid[s] <= accept;
          stage_pass[s] <= '0;
          stage_state[s] <= in_block ^ in_key;
          stage_key[s] <= first_key;
          stage_tag[s] <= in_tag;
        end
      end

      // OUTPUT REGISTER
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
          out_block <= '0;
          out_tag <= '0;
        end else begin
          out_valid <= valid_in && (pass_in == LAST_PASS);
          out_block <= state_final;
          out_tag <= tag_in;
        end
      end
    end
  end

  // ROUND 5 TAP
  // In the last stage's register the pass has already been advanced for stage 0.
  localparam int STORED_MID_PASS = (MID_STAGE == R - 1) ? MID_PASS + 1 : MID_PASS;

  assign mid_valid = stage_valid[MID_STAGE] && (stage_pass[MID_STAGE] == PASS_W'(STORED_MID_PASS));
  assign mid_state = stage_state[MID_STAGE];
  assign mid_tag = stage_tag[MID_STAGE];

endmodule
