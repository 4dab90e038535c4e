// Free-running clock of the proofs, which toggles at every solver step

module formal_clock_source (output reg clk);
  (* gclk *) wire formal_clock;

  initial clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end
endmodule
