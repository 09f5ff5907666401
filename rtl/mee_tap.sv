// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST instructions.
module mee_tap (
  input  logic tck,
  input  logic trst_n,                      // pin, asynchronous
  input  logic test_mode,
  input  logic tms,
  input  logic tdi,
  output logic tdo,                         // launched on the rising edge of tck
  // clk side
  input  logic clk,
  input  logic rst_n,                       // synchronous, of clk
  output logic tap_bist_start,              // pulse to mee_regs
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [33:0] bist_result,
  input  logic bist_refused);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1BE3_3001;
  localparam int STATUS_WIDTH = 38;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  logic tck_rst_n;
  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [STATUS_WIDTH-1:0] dr_shift;
  logic [STATUS_WIDTH-1:0] dr_shift_next;
  logic [STATUS_WIDTH-1:0] status_shadow;   // last status fetched from the clk domain
  logic start_pending;

  logic poll_ready;
  logic poll_done;
  logic [STATUS_WIDTH-1:0] poll_status;

  logic clk_request_valid;
  logic clk_request_start;
  logic [STATUS_WIDTH-1:0] clk_status;

  mee_reset_sync u_tck_reset_sync (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(tck_rst_n));

  // CONTROLLER STATE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // SHIFT REGISTERS
  // Every data register starts at bit 0, which is shifted out first. TDI enters at the
  // top bit of the register that the instruction selects.
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end

    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift_next = {6'b0, IDCODE_VALUE};
        IR_MBIST_STATUS: dr_shift_next = status_shadow;
        default: dr_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift_next = {6'b0, tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift_next = {tdi, dr_shift[STATUS_WIDTH-1:1]};
        default: dr_shift_next = {{(STATUS_WIDTH-1){1'b0}}, tdi};
      endcase
    end
  end

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= IR_IDCODE;
      ir_shift <= '0;
      dr_shift <= '0;
      tdo <= 1'b0;
    end else begin
      state <= state_next;
      ir_shift <= ir_shift_next;
      dr_shift <= dr_shift_next;

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end

      // TDO carries the bit that the next rising edge shifts out.
      if (state_next == SHIFT_IR) begin
        tdo <= ir_shift_next[0];
      end else if (state_next == SHIFT_DR) begin
        tdo <= dr_shift_next[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  // BIST START AND STATUS POLLING
  // The status is fetched from the clk domain over and over, because one capture cycle is
  // far shorter than a crossing. A start rides on the next fetch.
  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      start_pending <= 1'b0;
      status_shadow <= '0;
    end else begin
      if (state == UPDATE_DR && ir == IR_MBIST_CTRL && dr_shift[0]) begin
        start_pending <= 1'b1;
      end else if (poll_ready) begin
        start_pending <= 1'b0;
      end
      if (poll_done) begin
        status_shadow <= poll_status;
      end
    end
  end

  mee_handshake_sync #(.REQ_WIDTH(1), .ACK_WIDTH(STATUS_WIDTH)) u_crossing (
    .src_clk(tck),
    .src_rst_n(tck_rst_n),
    .src_valid(1'b1),
    .src_ready(poll_ready),
    .src_data(start_pending),
    .src_done(poll_done),
    .src_drop(),
    .src_ack_data(poll_status),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_valid(clk_request_valid),
    .dst_data(clk_request_start),
    .dst_done(clk_request_valid),
    .dst_ack_data(clk_status));

  // CLK SIDE
  assign clk_status = {bist_refused, |bist_result, bist_done, bist_busy, bist_result};
  assign tap_bist_start = clk_request_valid && clk_request_start;

endmodule
