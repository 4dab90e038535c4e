// Reset synchronizer: assertion and release both on a clock edge

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // The raw reset reaches only the first stage, so every register takes the
  // reset from sync_q on a timed path and no write port can split its first
  // edge in reset.
  always_ff @(posedge clk) begin
    meta_q <= arst_n;
    sync_q <= meta_q;
  end

  assign rst_n = sync_q;

endmodule
