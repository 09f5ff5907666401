module mee_tap_model #(
  parameter bit [31:0] IDCODE = 32'h0A5C_3001
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t state = TEST_LOGIC_RESET;
  logic [3:0] ir = 4'b0001;
  logic [3:0] ir_shift = '0;
  logic [31:0] dr_shift = '0;
  logic [3:0] ir_next;

  initial tdo = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= 4'b0001;
    end
    else begin
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: state <= tms ? UPDATE_IR : SHIFT_IR;
        default: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase

      case (state)
        TEST_LOGIC_RESET: ir <= 4'b0001;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        CAPTURE_DR: dr_shift <= (ir == 4'b0001) ? IDCODE : 32'h0;
        SHIFT_DR: dr_shift <= (ir == 4'b0001) ? {tdi, dr_shift[31:1]} : {31'h0, tdi};
        default: ;
      endcase
    end
  end

  // BYPASS keeps its single bit in dr_shift[0].
  always @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
