// Two-leg test mux for the APB clock: pclk in function, scan_clk with test_mode

module apb_clock_mux (
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_apb
);

  logic test_at_p;
  logic test_at_s;
  logic enable_p_q;
  logic enable_s_q;
  logic gated_p;
  logic gated_s;

  // pclk leg
  sync_2ff u_sync_test_p (.clk(pclk), .d(test_mode), .q(test_at_p));

  always_ff @(posedge pclk) begin
    enable_p_q <= ~test_at_p;
  end

  // The static test_mode also gates each enable directly, because the
  // enable flops power up unknown and the other clock may run meanwhile
  clock_gate u_leg_p (.clk(pclk), .enable(enable_p_q & ~test_mode), .test_enable(1'b0), .gated_clk(gated_p));

  // scan_clk leg
  sync_2ff u_sync_test_s (.clk(scan_clk), .d(test_mode), .q(test_at_s));

  always_ff @(posedge scan_clk) begin
    enable_s_q <= test_at_s;
  end

  clock_gate u_leg_s (.clk(scan_clk), .enable(enable_s_q & test_mode), .test_enable(1'b0), .gated_clk(gated_s));

  OR2x2_ASAP7_75t_R u_join (.A(gated_p), .B(gated_s), .Y(clk_apb));

endmodule
