// Broken APB clock mux for the test_mode switch check: each leg is a plain
// AND gate on test_mode, with no clock gate or enable flop, so a change of
// test_mode cuts or starts a phase anywhere. The check must fail on it.

module apb_clock_mux (
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_apb
);

  logic gated_p;
  logic gated_s;

  assign gated_p = pclk & ~test_mode;
  assign gated_s = scan_clk & test_mode;

  OR2x2_ASAP7_75t_R u_join (.A(gated_p), .B(gated_s), .Y(clk_apb));

endmodule
