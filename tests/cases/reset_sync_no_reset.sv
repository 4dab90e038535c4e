// Broken reset synchronizer for the four-state reset check. Its flops have
// lost the asynchronous clear, so the domain reset never asserts and the
// registers keep their unknown start values. The check must fail on it.

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= 1'b1;
    sync_q <= meta_q;
  end

  assign rst_n = sync_q;

endmodule
