// Miter of the Gram store and its mutant behind one training sequencer,
// which gives both their write-back jobs. The sequencer and the store run on
// two free clocks, which covers every way that their gates can drop edges,
// and the bank read data, the lane results and the other requests are free
// inputs. A lane's valid flag is read only during a write-back, and the
// sequencer's pass that started it gave lane 4 a job.

module miter_writeback
  import dpd_pkg::*;
(
  input  logic                            clk_seq,
  input  logic                            clk_gram,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic [5:0]                      beam,
  input  logic                            gram_bank,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q,
  input  logic                            clear_start,
  input  logic                            gr_req,
  input  logic [9:0]                      gr_addr,
  input  logic [1:0][127:0]               bank_rdata
);

  localparam int COMB_PASSES = CHAINS / COMB_LANES;
  localparam int SIDE_LANES = MAC_LANES - COMB_LANES;
  localparam int PASSES = COMB_PASSES + (JOBS - COMB_PASSES * SIDE_LANES + MAC_LANES - 1) / MAC_LANES;

  // Sequencer
  logic                            seq_busy;
  logic [31:0]                     train_cycles;
  logic                            basis_read;
  logic [7:0]                      basis_addr;
  logic                            obs_read;
  logic [7:0]                      obs_addr;
  logic [CHAINS-1:0]               cap_read;
  logic [3:0][7:0]                 cap_addr;
  logic [3:0]                      weight_read;
  logic [3:0][7:0]                 weight_addr;
  logic                            window_load;
  logic                            window_first;
  logic [1:0]                      capture_slot;
  logic [3:0]                      weight_valid;
  logic                            stream_first;
  logic                            stream_last;
  logic                            comb_valid;
  logic                            comb_first;
  logic                            comb_last;
  logic [MAC_LANES-1:0][TERMS:0]   sel_a;
  logic [MAC_LANES-1:0][TERMS+1:0] sel_b;
  logic                            writeback_start;
  logic [MAC_LANES-1:0]            result_valid;
  logic [MAC_LANES-1:0][7:0]       result_job;
  logic                            writeback_busy [2];

  train_seq sequencer (
    .clk             (clk_seq),
    .rst_n           (rst_n),
    .start           (start),
    .beam            (beam),
    .writeback_busy  (writeback_busy[0]),
    .busy            (seq_busy),
    .train_cycles    (train_cycles),
    .basis_read      (basis_read),
    .basis_addr      (basis_addr),
    .obs_read        (obs_read),
    .obs_addr        (obs_addr),
    .cap_read        (cap_read),
    .cap_addr        (cap_addr),
    .weight_read     (weight_read),
    .weight_addr     (weight_addr),
    .window_load     (window_load),
    .window_first    (window_first),
    .capture_slot    (capture_slot),
    .weight_valid    (weight_valid),
    .stream_first    (stream_first),
    .stream_last     (stream_last),
    .comb_valid      (comb_valid),
    .comb_first      (comb_first),
    .comb_last       (comb_last),
    .sel_a           (sel_a),
    .sel_b           (sel_b),
    .writeback_start (writeback_start),
    .result_valid    (result_valid),
    .result_job      (result_job)
  );

  // Gram stores
  logic              clear_busy [2];
  logic              gr_ack [2];
  logic [31:0]       gr_rdata [2];
  logic [1:0]        bank_ce [2];
  logic [1:0]        bank_we [2];
  logic [1:0][7:0]   bank_addr [2];
  logic [127:0]      bank_wdata [2];
  logic              busy [2];

  gram_store original (
    .clk             (clk_gram),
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
    .clk             (clk_gram),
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

  // Reset first, on both clocks
  logic seq_reset_seen = 1'b0;
  logic gram_reset_seen = 1'b0;
  logic reset_seen;

  always_ff @(posedge clk_seq) begin
    if (!rst_n) begin
      seq_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_gram) begin
    if (!rst_n) begin
      gram_reset_seen <= 1'b1;
    end
  end

  assign reset_seen = seq_reset_seen && gram_reset_seen;

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // The readout word has no reset, so it is compared from its first load
  logic readout_loaded = 1'b0;

  always_ff @(posedge clk_gram) begin
    if (gram_reset_seen && original.read_pipe[2]) begin
      readout_loaded <= 1'b1;
    end
  end

  // Ports. The store holds its reset until the sequencer has taken its own,
  // so the store's state agrees from its first reset.
  always_comb begin
    if (gram_reset_seen) begin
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

  // Inner state of the stores
  always_comb begin
    if (gram_reset_seen) begin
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

  // Lane 4 has a job in every pass. Its valid flag is set at each pass end
  // and holds through the write-back that follows, whichever clock runs.
  always_comb begin
    if (seq_reset_seen) begin
      assert (!sequencer.running || sequencer.pass < 7'(PASSES));
      assert (sequencer.job_base == ((sequencer.pass < 7'(COMB_PASSES)) ? 8'(sequencer.pass) * 8'(SIDE_LANES)
                                     : 8'(COMB_PASSES * SIDE_LANES) + 8'(sequencer.pass - 7'(COMB_PASSES)) * 8'(MAC_LANES)));
      assert (!(sequencer.running && sequencer.sample != '0) || sequencer.lane_valid[4]);
      assert (sequencer.writeback_pipe == '0 || result_valid[4]);
    end
    if (gram_reset_seen && !seq_reset_seen) begin
      assert (!original.writeback_active);
    end
    if (!gram_reset_seen) begin
      assert (!readout_loaded);
    end
    if (reset_seen) begin
      assert (!original.writeback_active || result_valid[4]);
    end
  end

endmodule
