// Probe of the equivalence checker's reading of a clock gate. Two toggles
// follow one enable flop: g sits behind the kit's clock gate, w on the
// free clock with the same flop as its enable, so g equals w in every
// reachable state (both start at zero and turn over on the same edges). h
// toggles beside g behind the same gate. A relation between g and h stays
// behind the gate; one between g and w crosses it. Mutants 12 and 107 need
// relations of the second kind (Tools, section Mutant proofs).

module gate_probe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       go,
  output logic [2:0] q
);

  logic en;
  logic gclk;
  logic g;
  logic h;
  logic w;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en <= 1'b1;
    end else begin
      en <= go;
    end
  end

  clock_gate u_cg (.clk(clk), .enable(en), .test_enable(scan_en), .gated_clk(gclk));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      g <= 1'b0;
      h <= 1'b0;
    end else begin
      g <= ~g;
      h <= ~h;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w <= 1'b0;
    end else if (en | scan_en) begin
      w <= ~w;
    end
  end

  assign q = {g, h, w};

endmodule
