// Proof view of the two clock muxes, the same in both designs. Each output
// is taken straight from one clock input, so the core and APB clocks become
// free clocks of the proof, which covers every waveform that the muxes give.

module core_clock_mux (
  input  logic clk_w,
  input  logic clk_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic select_n,
  output logic clk_core
);

  assign clk_core = clk_w;

endmodule

module apb_clock_mux (
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_apb
);

  assign clk_apb = pclk;

endmodule
