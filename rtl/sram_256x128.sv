// 256x128 memory with its read register beside the macro pins. The read
// register holds zero unless the previous cycle read, so the words of all
// memories in a group can be joined by a plain OR tree.

module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_issued_q;
  logic [127:0] rdata_q;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_issued_q <= ce & ~we;
    rdata_q <= read_issued_q ? macro_rdata : '0;
  end

  assign rdata = rdata_q;

endmodule
