// Broken core clock mux for the clock switch check: the cross-coupled
// feedback between the clk_w and clk_n legs is left out, so both legs can be
// open at once during a switch. The check must fail on it.

module core_clock_mux (
  input  logic clk_w,
  input  logic clk_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic select_n,
  output logic clk_core
);

  logic reset_w;
  logic reset_n;
  logic select_w_sync;
  logic select_n_sync;
  logic test_at_s;
  logic enable_w_q;
  logic enable_n_q;
  logic enable_s_q;
  logic gated_w;
  logic gated_n;
  logic gated_s;

  // clk_w leg
  sync_2ff u_sync_reset_w  (.clk(clk_w), .d(~rst_n),   .q(reset_w));
  sync_2ff u_sync_select_w (.clk(clk_w), .d(select_n), .q(select_w_sync));

  always_ff @(posedge clk_w) begin
    enable_w_q <= ~test_mode & (reset_w | ~select_w_sync);
  end

  clock_gate u_leg_w (.clk(clk_w), .enable(enable_w_q), .test_enable(1'b0), .gated_clk(gated_w));

  // clk_n leg
  sync_2ff u_sync_reset_n  (.clk(clk_n), .d(~rst_n),   .q(reset_n));
  sync_2ff u_sync_select_n (.clk(clk_n), .d(select_n), .q(select_n_sync));

  always_ff @(posedge clk_n) begin
    enable_n_q <= ~test_mode & ~reset_n & select_n_sync;
  end

  clock_gate u_leg_n (.clk(clk_n), .enable(enable_n_q), .test_enable(1'b0), .gated_clk(gated_n));

  // scan_clk leg
  sync_2ff u_sync_test_s (.clk(scan_clk), .d(test_mode), .q(test_at_s));

  always_ff @(posedge scan_clk) begin
    enable_s_q <= test_at_s;
  end

  clock_gate u_leg_s (.clk(scan_clk), .enable(enable_s_q), .test_enable(1'b0), .gated_clk(gated_s));

  logic legs_low;
  logic scan_low;

  NOR2x1_ASAP7_75t_R u_join_legs (.A(gated_w), .B(gated_n), .Y(legs_low));
  INVx1_ASAP7_75t_R u_join_scan (.A(gated_s), .Y(scan_low));
  NAND2x1_ASAP7_75t_R u_join (.A(legs_low), .B(scan_low), .Y(clk_core));

endmodule
