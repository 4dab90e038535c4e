// Gain memory of the proofs, whose read data is free at every solver step

module fakeram7_64x28 (
  output [27:0] rd_out,
  input  [5:0]  addr_in,
  input         we_in,
  input  [27:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule
