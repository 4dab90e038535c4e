// Miter of the Gram store and its mutant, cut at the bank memory pins.
// The tile sees the store only through its ports and the two bank
// memories. A memory's words and read data depend only on its ce, we and
// addr and on wdata in the cycles that write, so when these agree the bank
// read data is the same in both, and it is one free input here. The store's
// clock gate only drops whole cycles, which the free inputs cover.

module miter_gram
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            gram_bank,
  input  logic                            writeback_start,
  input  logic [MAC_LANES-1:0]            result_valid,
  input  logic [MAC_LANES-1:0][7:0]       result_job,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q,
  input  logic                            clear_start,
  input  logic                            gr_req,
  input  logic [9:0]                      gr_addr,
  input  logic [1:0][127:0]               bank_rdata
);

  logic              writeback_busy [2];
  logic              clear_busy [2];
  logic              gr_ack [2];
  logic [31:0]       gr_rdata [2];
  logic [1:0]        bank_ce [2];
  logic [1:0]        bank_we [2];
  logic [1:0][7:0]   bank_addr [2];
  logic [127:0]      bank_wdata [2];
  logic              busy [2];

  gram_store original (
    .clk             (clk),
    .rst_n           (rst_n),
    .gram_bank       (gram_bank),
    .writeback_start (writeback_start),
    .result_valid    (result_valid),
    .result_job      (result_job),
    .hold_i          (hold_i),
    .hold_q          (hold_q),
    .writeback_busy  (writeback_busy[0]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[0]),
    .gr_req          (gr_req),
    .gr_addr         (gr_addr),
    .gr_ack          (gr_ack[0]),
    .gr_rdata        (gr_rdata[0]),
    .bank_ce         (bank_ce[0]),
    .bank_we         (bank_we[0]),
    .bank_addr       (bank_addr[0]),
    .bank_wdata      (bank_wdata[0]),
    .bank_rdata      (bank_rdata),
    .busy            (busy[0])
  );

  gram_store_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .gram_bank       (gram_bank),
    .writeback_start (writeback_start),
    .result_valid    (result_valid),
    .result_job      (result_job),
    .hold_i          (hold_i),
    .hold_q          (hold_q),
    .writeback_busy  (writeback_busy[1]),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[1]),
    .gr_req          (gr_req),
    .gr_addr         (gr_addr),
    .gr_ack          (gr_ack[1]),
    .gr_rdata        (gr_rdata[1]),
    .bank_ce         (bank_ce[1]),
    .bank_we         (bank_we[1]),
    .bank_addr       (bank_addr[1]),
    .bank_wdata      (bank_wdata[1]),
    .bank_rdata      (bank_rdata),
    .busy            (busy[1])
  );

  // Reset first
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // The readout word has no reset, so it is compared from its first load
  logic readout_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_seen && original.read_pipe[2]) begin
      readout_loaded <= 1'b1;
    end
  end

  // Ports
  always_comb begin
    if (reset_seen) begin
      assert (writeback_busy[0] == writeback_busy[1]);
      assert (clear_busy[0] == clear_busy[1]);
      assert (gr_ack[0] == gr_ack[1]);
      if (readout_loaded) begin
        assert (gr_rdata[0] == gr_rdata[1]);
      end
      assert (busy[0] == busy[1]);
      assert (bank_ce[0] == bank_ce[1]);
      assert (bank_we[0] == bank_we[1]);
      assert (bank_addr[0] == bank_addr[1]);
      if (|bank_we[0]) begin
        assert (bank_wdata[0] == bank_wdata[1]);
      end
    end
  end

  // Inner state, which the induction needs
  always_comb begin
    if (reset_seen) begin
      assert (original.writeback_active == mutant.writeback_active);
      assert (original.lane == mutant.lane);
      assert (original.step == mutant.step);
      assert (original.clear_active == mutant.clear_active);
      assert (original.clear_addr == mutant.clear_addr);
      assert (original.read_pipe == mutant.read_pipe);
      assert (original.writeback_tail == mutant.writeback_tail);
      assert (original.clear_tail == mutant.clear_tail);
      if (original.writeback_active && original.step != 2'd0) begin
        assert (original.job == mutant.job);
        assert (original.result_i == mutant.result_i);
        assert (original.result_q == mutant.result_q);
      end
    end
  end

endmodule
