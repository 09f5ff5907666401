// March C- memory BIST engine driving a group of SRAM wrappers over a shared bus.
module mee_mbist #(parameter int MACROS = 6) (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_start,
  output logic mbist_busy,
  output logic [MACROS-1:0] mbist_fail,
  output logic bist_en,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic bist_clear,
  input  logic [MACROS-1:0] bist_fail);

  // March C- elements
  //   0 up (w0)  1 up (r0,w1)  2 up (r1,w0)  3 down (r0,w1)  4 down (r1,w0)  5 up (r0)
  typedef enum logic [1:0] {IDLE, CLEAR, RUN, DRAIN} state_t;

  state_t state;
  logic [2:0] element;
  logic [7:0] count;
  logic second;                             // second operation of a two-operation element
  logic [1:0] drain_count;

  logic operation_write;
  logic operation_data;
  logic operation_down;
  logic element_last_operation;
  logic march_last_operation;

  // OPERATION DECODE
  assign operation_write = (element == 3'd0) || second;
  assign operation_data = operation_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign operation_down = (element == 3'd3) || (element == 3'd4);
  assign element_last_operation = (element == 3'd0) || (element == 3'd5) || second;
  assign march_last_operation = (element == 3'd5) && (count == 8'hFF);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      count <= '0;
      second <= 1'b0;
      drain_count <= '0;
      mbist_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_start) begin
            state <= CLEAR;
            mbist_busy <= 1'b1;
          end
        end
        CLEAR: begin
          state <= RUN;
          element <= '0;
          count <= '0;
          second <= 1'b0;
        end
        RUN: begin
          if (march_last_operation) begin
            state <= DRAIN;
            drain_count <= '0;
          end else if (element_last_operation) begin
            second <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'hFF) begin
              element <= element + 3'd1;
            end
          end else begin
            second <= 1'b1;
          end
        end
        default: begin
          // Wait for the last read to reach the wrappers' sticky fail flags.
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= IDLE;
            mbist_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= (state == IDLE) && mbist_start;
      bist_en <= (state == RUN);
      bist_we <= operation_write;
      bist_addr <= operation_down ? ~count : count;
      bist_data <= operation_data;
    end
  end

  assign mbist_fail = bist_fail;

endmodule
