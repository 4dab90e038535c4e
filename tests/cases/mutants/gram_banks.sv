// The Gram store behind its clock gate, with its two bank memories, joined as
// in dpd_tile. enable stands for the enable_gram flop.
module gram_banks
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            enable,
  input  logic                            scan_en,
  input  logic                            rst_n,
  input  logic                            gram_bank,
  input  logic                            writeback_start,
  input  logic [MAC_LANES-1:0]            result_valid,
  input  logic [MAC_LANES-1:0][7:0]       result_job,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q,
  output logic                            writeback_busy,
  input  logic                            clear_start,
  output logic                            clear_busy,
  input  logic                            gr_req,
  input  logic [9:0]                      gr_addr,
  output logic                            gr_ack,
  output logic [31:0]                     gr_rdata,
  output logic                            busy
);

  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [127:0]      bank_wdata;
  logic [1:0][127:0] bank_rdata;

  logic clk_gram;

  clock_gate u_cg_gram (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(clk_gram));

  gram_store u_gram (
    .clk             (clk_gram),
    .rst_n           (rst_n),
    .gram_bank       (gram_bank),
    .writeback_start (writeback_start),
    .result_valid    (result_valid),
    .result_job      (result_job),
    .hold_i          (hold_i),
    .hold_q          (hold_q),
    .writeback_busy  (writeback_busy),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .gr_req          (gr_req),
    .gr_addr         (gr_addr),
    .gr_ack          (gr_ack),
    .gr_rdata        (gr_rdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .busy            (busy)
  );

  for (genvar k = 0; k < 2; k++) begin : g_gram
    sram_256x128 u_gram_mem (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[k])
    );
  end

endmodule
