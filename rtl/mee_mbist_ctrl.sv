// Memory BIST controller of the top: runs the top macros and the four slice engines together.
module mee_mbist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_start,                  // from mee_regs
  output logic bist_busy,
  output logic bist_done,
  output logic [33:0] bist_result,          // [9:0] top macros, [15:10] slice 0 .. [33:28] slice 3
  output logic top_bist_en,
  output logic top_bist_we,
  output logic [7:0] top_bist_addr,
  output logic top_bist_data,
  output logic top_bist_clear,
  input  logic [9:0] top_bist_fail,         // 0..7 node cache, 8..9 key table
  output logic slice_mbist_start,           // to all four slices
  input  logic [3:0] slice_mbist_busy,
  input  logic [23:0] slice_mbist_fail);    // [6s+5:6s] slice s

  logic top_start;
  logic top_busy;
  logic [9:0] top_fail;
  logic [3:0] slice_busy_q;
  logic [23:0] slice_fail_q;
  logic [2:0] wait_count;

  mee_mbist #(.MACROS(10)) u_top_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_start(top_start),
    .mbist_busy(top_busy),
    .mbist_fail(top_fail),
    .bist_en(top_bist_en),
    .bist_we(top_bist_we),
    .bist_addr(top_bist_addr),
    .bist_data(top_bist_data),
    .bist_clear(top_bist_clear),
    .bist_fail(top_bist_fail));

  // SLICE RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy_q <= '0;
      slice_fail_q <= '0;
    end else begin
      slice_busy_q <= slice_mbist_busy;
      slice_fail_q <= slice_mbist_fail;
    end
  end

  // RUN CONTROL
  // Each slice registers mbist_start and mbist_busy at its pins, so its busy flag is seen
  // about five cycles after the start. The wait count covers that before busy is trusted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_start <= 1'b0;
      slice_mbist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_result <= '0;
      wait_count <= '0;
    end else begin
      top_start <= bist_start && !bist_busy;
      slice_mbist_start <= bist_start && !bist_busy;
      if (bist_start && !bist_busy) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_result <= '0;
        wait_count <= '0;
      end else if (bist_busy) begin
        if (wait_count != 3'd7) begin
          wait_count <= wait_count + 3'd1;
        end else if (!top_busy && slice_busy_q == 4'b0000) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_result <= {slice_fail_q, top_fail};
        end
      end
    end
  end

endmodule
