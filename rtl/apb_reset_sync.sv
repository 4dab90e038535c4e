// APB reset synchronizer: asynchronous assertion, two-stage release

module apb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // The assertion may split the slave's first edge in reset. That leaves no
  // lasting harm, because the held request fields load without regard to the
  // reset and the core half takes a request that is raised or dropped at
  // that edge as one that presetn cut off.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_n = sync_q;

endmodule
