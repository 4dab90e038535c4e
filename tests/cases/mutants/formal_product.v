// Abstract product of the proofs: zero when either operand is zero, else a
// free value at every solver step. The miter adds that two copies agree
// whenever their operands agree. A real multiplier is one of the behaviours
// that this allows. The operands come zero- or sign-extended to the widths
// below, which keeps zero and non-zero values apart and equal ones equal.

module formal_product (
  input  [15:0] a,
  input  [15:0] b,
  output [25:0] y
);
  wire [25:0] free = $anyseq;

  assign y = (a == 16'd0 || b == 16'd0) ? 26'd0 : free;
endmodule
