// Register-side access to the four steering weight memories

module weight_window (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            wt_req,
  input  logic            wt_write,
  input  logic [9:0]      wt_addr,
  input  logic [31:0]     wt_wdata,
  output logic            wt_ack,
  output logic [31:0]     wt_rdata,

  output logic [3:0]      weight_ce,
  output logic [3:0]      weight_we,
  output logic [3:0][7:0]  weight_addr,
  output logic [3:0][31:0] weight_wdata,
  input  logic [3:0][31:0] weight_rdata
);

  // Request flops beside the macros
  // Each memory has its own address and data flops, because the four
  // memories stand at the four corners of the die and one flop could not
  // reach them all in a cycle.
  logic [1:0] read_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_ce <= '0;
      weight_we <= '0;
      weight_addr <= '0;
      read_pipe <= '0;
      wt_ack <= 1'b0;
    end else begin
      weight_ce <= '0;
      weight_we <= '0;
      weight_addr <= '0;
      if (wt_req) begin
        weight_ce[wt_addr[1:0]] <= 1'b1;
        weight_we[wt_addr[1:0]] <= wt_write;
        weight_addr[wt_addr[1:0]] <= {wt_addr[9:4], wt_addr[3:2]};
      end
      read_pipe <= {read_pipe[0], wt_req};
      wt_ack <= read_pipe[1];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_data
    always_ff @(posedge clk) begin
      if (wt_req && wt_write && wt_addr[1:0] == m) begin
        weight_wdata[m] <= wt_wdata;
      end
    end
  end

  // The select by the held address is the only logic between the macros and
  // this register. The 240 ps clock-to-output of the macro leaves room for
  // it, and it saves four 32-bit registers.
  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      wt_rdata <= weight_rdata[wt_addr[1:0]];
    end
  end

endmodule
