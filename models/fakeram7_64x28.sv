// Behavioural model of the fakeram7_64x28 macro: a write overwrites the word

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [27:0] mem [64];

  // A write returns the old word, as the macro's read port does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
