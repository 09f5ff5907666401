// Core reset, test mode entry holds of the clk and ring_clk domains, and the gated scan enable.
module mee_reset_ctrl (
  input  logic clk,
  input  logic rst_n,                       // pin, asynchronous
  input  logic test_mode,                   // pin, static during a test
  input  logic scan_en,                     // pin
  input  logic ring_clk,
  output logic core_rst_n,                  // synchronous reset of the clk domain
  output logic core_scan_en,                // scan enable of every chain in the clk domain
  output logic ring_hold);                  // holds the ring_clk domain in reset on test mode entry

  logic sync_rst_n;
  logic test_mode_sync;
  logic [4:0] hold_count;
  logic hold_done;
  logic ring_test_mode_sync;
  logic [1:0] ring_hold_count;
  logic ring_hold_done;
  logic ring_hold_done_sync;

  mee_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(sync_rst_n));

  // TEST MODE ENTRY
  // These flops have no reset and stay off the scan chains. The rst_n pin belongs to the
  // tester in test mode, so it must not restart the hold, and a scan shift must not end it.
  mee_sync #(.WIDTH(1)) u_test_mode_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(test_mode),
    .q(test_mode_sync));

  always_ff @(posedge clk) begin
    if (!test_mode_sync) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  assign hold_done = hold_count[4];

  // The domain is held in reset from the rise of test_mode until 16 cycles after it has been
  // synchronised.
  assign core_rst_n = test_mode ? (sync_rst_n && hold_done) : sync_rst_n;

  // RING DOMAIN HOLD
  // The ring node holds written register data, so its domain is held in reset from the rise of
  // test_mode until one cycle after it has been synchronised there, three edges in all. The
  // first edge can come too soon after test_mode to take effect, and the crossing clears its
  // request data two cycles after the request falls, so shifting waits one edge more.
  mee_sync #(.WIDTH(1)) u_ring_test_mode_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(test_mode),
    .q(ring_test_mode_sync));

  always_ff @(posedge ring_clk) begin
    if (!ring_test_mode_sync) begin
      ring_hold_count <= '0;
    end else if (!ring_hold_done) begin
      ring_hold_count <= ring_hold_count + 2'd1;
    end
  end

  assign ring_hold = test_mode && ring_hold_count == 2'd0;
  assign ring_hold_done = ring_hold_count[1];

  mee_sync #(.WIDTH(1)) u_ring_done_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_hold_done),
    .q(ring_hold_done_sync));

  // SCAN ENABLE
  // Shifting is blocked until both holds have ended, so no secret reaches scan_out.
  assign core_scan_en = scan_en && test_mode && hold_done && ring_hold_done_sync;

endmodule
