// Proof view of the fakeram_256x128 macro, the same in both designs. Its
// words live in a black box that takes only what a write stores: the
// strobe, the address and the data while the strobe is high. The box gives
// the addressed word, which is all a read can return because a read changes
// no word. The read port shows that word one cycle after an enabled cycle
// and x after an idle one, as the behavioural model does, so no value of an
// idle cycle is taken as known.

module ram_port_256x128 (
  input  logic         clk,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] data,
  output logic [127:0] word
);
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic         write;
  logic         read_q;
  logic [127:0] word;

  assign write = ce_in & we_in;

  ram_port_256x128 u_port (.clk(clk), .write(write), .addr(addr_in), .data(write ? wd_in : '0), .word(word));

  always_ff @(posedge clk) begin
    read_q <= ce_in;
  end

  assign rd_out = read_q ? word : 'x;

endmodule
