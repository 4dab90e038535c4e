// Miter of the core registers and their mutant at the registers' ports.
// The patch changes only the window flag, which qualifies the acknowledges
// of the three memory windows, so the miter runs both copies beside the
// units that give those acknowledges: the actuator's gain window, the
// steering weight window and the Gram store's readout, each once and fed
// from the original, which is sound while the miter shows the two copies
// equal. The core reset comes from a free rst_n through the reset
// synchronizer and the requests from the APB slave, as in the tile. The
// Gram store's clock gate has its enable flop as in dpd_tile, with the part
// that training adds taken free, which covers every edge that training can
// give the store. The other inputs are free.

module miter_window
  import dpd_pkg::*;
(
  input  logic             clk_apb,
  input  logic             apb_rst_n,
  input  logic             rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [15:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,

  input  logic [15:0]      armed_chains,
  input  logic             armed_ref,
  input  logic             ref_active,
  input  logic             obs_active,
  input  logic [3:0]       obs_chain_status,
  input  logic             basis_busy,
  input  logic             train_busy,
  input  logic             clear_busy,
  input  logic [31:0]      train_cycles,
  input  logic             swap_pending,
  input  logic [3:0]       table_bank,

  // transmit port and the memories' read data
  input  logic [15:0]      tx_i,
  input  logic [15:0]      tx_q,
  input  logic             tx_valid,
  input  logic             frame,
  input  logic             ref_start,
  input  logic [3:0][31:0] weight_rdata,
  input  logic [1:0][127:0] bank_rdata,

  // Gram store's other work and the training part of its gate
  input  logic             gram_enable,
  input  logic             writeback_start,
  input  logic [MAC_LANES-1:0] result_valid,
  input  logic [MAC_LANES-1:0][7:0] result_job,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q
);

  // Core clock and reset
  logic clk_core;
  logic core_rst_n;

  formal_clock_source u_clock (.clk(clk_core));

  reset_sync u_core_rst_sync (.clk(clk_core), .arst_n(rst_n), .rst_n(core_rst_n));

  // APB slave
  logic        cb_req;
  logic        cb_write;
  logic [15:0] cb_addr;
  logic [31:0] cb_wdata;
  logic [3:0]  cb_strb;

  apb_regs u_apb (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .core_rst_raw_n (rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cb_req         (cb_req),
    .cb_write       (cb_write),
    .cb_addr        (cb_addr),
    .cb_wdata       (cb_wdata),
    .cb_strb        (cb_strb),
    .cb_ack         (regs[0].cb_ack),
    .cb_rdata       (regs[0].cb_rdata)
  );

  // Window acknowledges
  logic        gt_ack;
  logic [27:0] gt_rdata;
  logic        wt_ack;
  logic [31:0] wt_rdata;
  logic        gr_ack;
  logic [31:0] gr_rdata;

  // Core registers of both copies
  for (genvar c = 0; c < 2; c++) begin : regs
    logic            cb_ack;
    logic [31:0]     cb_rdata;
    logic            rate_n;
    logic            mute;
    logic            bypass;
    logic            ref_src;
    logic [11:0]     loop_delay;
    logic [5:0]      beam;
    logic            gram_bank;
    logic            capture_write;
    logic [15:0]     capture_chains;
    logic            capture_ref;
    logic            train_start;
    logic            gram_clear;
    logic            swap_arm;
    logic            gt_req;
    logic            gt_write;
    logic [1:0]      gt_table;
    logic [5:0]      gt_entry;
    logic [27:0]     gt_wdata;
    logic            wt_req;
    logic            wt_write;
    logic [9:0]      wt_addr;
    logic [31:0]     wt_wdata;
    logic            gr_req;
    logic [9:0]      gr_addr;

    if (c == 0) begin : original
      core_regs u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cb_req           (cb_req),
        .cb_write         (cb_write),
        .cb_addr          (cb_addr),
        .cb_wdata         (cb_wdata),
        .cb_strb          (cb_strb),
        .cb_ack           (cb_ack),
        .cb_rdata         (cb_rdata),
        .rate_n           (rate_n),
        .mute             (mute),
        .bypass           (bypass),
        .ref_src          (ref_src),
        .loop_delay       (loop_delay),
        .beam             (beam),
        .gram_bank        (gram_bank),
        .capture_write    (capture_write),
        .capture_chains   (capture_chains),
        .capture_ref      (capture_ref),
        .train_start      (train_start),
        .gram_clear       (gram_clear),
        .swap_arm         (swap_arm),
        .armed_chains     (armed_chains),
        .armed_ref        (armed_ref),
        .ref_active       (ref_active),
        .obs_active       (obs_active),
        .obs_chain_status (obs_chain_status),
        .basis_busy       (basis_busy),
        .train_busy       (train_busy),
        .clear_busy       (clear_busy),
        .train_cycles     (train_cycles),
        .swap_pending     (swap_pending),
        .table_bank       (table_bank),
        .gt_req           (gt_req),
        .gt_write         (gt_write),
        .gt_table         (gt_table),
        .gt_entry         (gt_entry),
        .gt_wdata         (gt_wdata),
        .gt_ack           (gt_ack),
        .gt_rdata         (gt_rdata),
        .wt_req           (wt_req),
        .wt_write         (wt_write),
        .wt_addr          (wt_addr),
        .wt_wdata         (wt_wdata),
        .wt_ack           (wt_ack),
        .wt_rdata         (wt_rdata),
        .gr_req           (gr_req),
        .gr_addr          (gr_addr),
        .gr_ack           (gr_ack),
        .gr_rdata         (gr_rdata)
      );
    end else begin : mutant
      core_regs_mutant u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cb_req           (cb_req),
        .cb_write         (cb_write),
        .cb_addr          (cb_addr),
        .cb_wdata         (cb_wdata),
        .cb_strb          (cb_strb),
        .cb_ack           (cb_ack),
        .cb_rdata         (cb_rdata),
        .rate_n           (rate_n),
        .mute             (mute),
        .bypass           (bypass),
        .ref_src          (ref_src),
        .loop_delay       (loop_delay),
        .beam             (beam),
        .gram_bank        (gram_bank),
        .capture_write    (capture_write),
        .capture_chains   (capture_chains),
        .capture_ref      (capture_ref),
        .train_start      (train_start),
        .gram_clear       (gram_clear),
        .swap_arm         (swap_arm),
        .armed_chains     (armed_chains),
        .armed_ref        (armed_ref),
        .ref_active       (ref_active),
        .obs_active       (obs_active),
        .obs_chain_status (obs_chain_status),
        .basis_busy       (basis_busy),
        .train_busy       (train_busy),
        .clear_busy       (clear_busy),
        .train_cycles     (train_cycles),
        .swap_pending     (swap_pending),
        .table_bank       (table_bank),
        .gt_req           (gt_req),
        .gt_write         (gt_write),
        .gt_table         (gt_table),
        .gt_entry         (gt_entry),
        .gt_wdata         (gt_wdata),
        .gt_ack           (gt_ack),
        .gt_rdata         (gt_rdata),
        .wt_req           (wt_req),
        .wt_write         (wt_write),
        .wt_addr          (wt_addr),
        .wt_wdata         (wt_wdata),
        .wt_ack           (wt_ack),
        .wt_rdata         (wt_rdata),
        .gr_req           (gr_req),
        .gr_addr          (gr_addr),
        .gr_ack           (gr_ack),
        .gr_rdata         (gr_rdata)
      );
    end
  end

  // Gain window of the actuator, with free read data from the gain memories
  actuator u_actuator (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .pd_i         (),
    .pd_q         (),
    .pd_valid     (),
    .frame        (frame),
    .ref_start    (ref_start),
    .bypass       (regs[0].bypass),
    .mute         (regs[0].mute),
    .ref_src      (regs[0].ref_src),
    .swap_arm     (regs[0].swap_arm),
    .swap_pending (),
    .table_bank   (),
    .gt_req       (regs[0].gt_req),
    .gt_write     (regs[0].gt_write),
    .gt_table     (regs[0].gt_table),
    .gt_entry     (regs[0].gt_entry),
    .gt_wdata     (regs[0].gt_wdata),
    .gt_ack       (gt_ack),
    .gt_rdata     (gt_rdata),
    .ref_valid    (),
    .ref_first    (),
    .ref_i        (),
    .ref_q        ()
  );

  // Steering weight window
  weight_window u_weight (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .wt_req       (regs[0].wt_req),
    .wt_write     (regs[0].wt_write),
    .wt_addr      (regs[0].wt_addr),
    .wt_wdata     (regs[0].wt_wdata),
    .wt_ack       (wt_ack),
    .wt_rdata     (wt_rdata),
    .weight_ce    (),
    .weight_we    (),
    .weight_addr  (),
    .weight_wdata (),
    .weight_rdata (weight_rdata)
  );

  // Gram readout behind its clock gate, whose enable flop is set as in
  // dpd_tile, the training requests taken free
  logic gr_req_q;
  logic gram_clear_q;
  logic enable_gram;
  logic clk_gram;
  logic gram_busy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      gr_req_q <= 1'b0;
      gram_clear_q <= 1'b0;
      enable_gram <= 1'b1;
    end else begin
      gr_req_q <= regs[0].gr_req;
      gram_clear_q <= regs[0].gram_clear;
      enable_gram <= gram_enable || regs[0].gram_clear || gram_clear_q || regs[0].gr_req || gr_req_q || gram_busy;
    end
  end

  clock_gate u_cg_gram (.clk(clk_core), .enable(enable_gram), .test_enable(1'b0), .gated_clk(clk_gram));

  gram_store u_gram (
    .clk             (clk_gram),
    .rst_n           (core_rst_n),
    .gram_bank       (regs[0].gram_bank),
    .writeback_start (writeback_start),
    .result_valid    (result_valid),
    .result_job      (result_job),
    .hold_i          (hold_i),
    .hold_q          (hold_q),
    .writeback_busy  (),
    .clear_start     (gram_clear_q),
    .clear_busy      (),
    .gr_req          (gr_req_q),
    .gr_addr         (regs[0].gr_addr),
    .gr_ack          (gr_ack),
    .gr_rdata        (gr_rdata),
    .bank_ce         (),
    .bank_we         (),
    .bank_addr       (),
    .bank_wdata      (),
    .bank_rdata      (bank_rdata),
    .busy            (gram_busy)
  );

  // Core reset first, through the synchronizer
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // The specification holds rst_n low for at least 16 clk_n cycles, so once
  // an edge has seen it low, the next one does too. The synchronizer then
  // keeps every core reset for two edges or more.
  logic [1:0] low_edges = 2'd0;

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  always_comb begin
    if (low_edges == 2'd1) begin
      assume (!rst_n);
    end
  end

  // Core edges since the last reset edge, up to 3
  logic [1:0] since_reset = 2'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      since_reset <= 2'd0;
    end else if (since_reset != 2'd3) begin
      since_reset <= since_reset + 2'd1;
    end
  end

  // Reset edges in a row, up to 2
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  `define SAME(name) (regs[0].name == regs[1].name)

  logic original_flag;
  logic mutant_flag;

  assign original_flag = regs[0].original.u_regs.window_wait_q;
  assign mutant_flag = regs[1].mutant.u_regs.window_wait_q;

  // Both copies power up alike
  logic power_up = 1'b1;

  always_ff @(posedge clk_core) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      // The core reset synchronizer asserts on clock edges, and the tile holds
      // rst_n low for two edges before its flops have settled. The miter starts
      // from there, with both stages low.
      assume (!u_core_rst_sync.meta_q && !u_core_rst_sync.sync_q);
      assume (`SAME(cb_ack) && `SAME(cb_rdata) && `SAME(rate_n) && `SAME(mute) && `SAME(bypass) && `SAME(ref_src));
      assume (`SAME(loop_delay) && `SAME(beam) && `SAME(gram_bank) && `SAME(capture_write));
      assume (`SAME(capture_chains) && `SAME(capture_ref) && `SAME(train_start) && `SAME(gram_clear) && `SAME(swap_arm));
      assume (`SAME(gt_req) && `SAME(gt_write) && `SAME(gt_table) && `SAME(gt_entry) && `SAME(gt_wdata));
      assume (`SAME(wt_req) && `SAME(wt_write) && `SAME(wt_addr) && `SAME(wt_wdata));
      assume (`SAME(gr_req) && `SAME(gr_addr));
      assume (regs[0].original.u_regs.refused_q == regs[1].mutant.u_regs.refused_q && original_flag == mutant_flag);
    end
  end

  // Ports of the core registers
  always_comb begin
    if (reset_seen) begin
      assert (`SAME(cb_ack) && `SAME(cb_rdata));
      assert (`SAME(rate_n) && `SAME(mute) && `SAME(bypass) && `SAME(ref_src));
      assert (`SAME(loop_delay) && `SAME(beam) && `SAME(gram_bank));
      assert (`SAME(capture_write) && `SAME(capture_chains) && `SAME(capture_ref));
      assert (`SAME(train_start) && `SAME(gram_clear) && `SAME(swap_arm));
      assert (`SAME(gt_req) && `SAME(gt_write) && `SAME(gt_table) && `SAME(gt_entry) && `SAME(gt_wdata));
      assert (`SAME(wt_req) && `SAME(wt_write) && `SAME(wt_addr) && `SAME(wt_wdata));
      assert (`SAME(gr_req) && `SAME(gr_addr));
    end
  end

  // Inner state. At most one window access is under way, from its request
  // to its acknowledge, and only while the crossing waits for it with the
  // original's flag set. The mutant's flag stands from the first edge after
  // a reset edge, so the flags differ only while no access is under way.
  // The Gram store's gate may drop the first edge of a reset, so its part
  // is clear only from the second. The synchronizer gives at least two.
  logic [13:0] under_way;
  logic [4:0]  gram_part;
  logic        settled;

  assign gram_part = {u_gram.read_pipe, gr_ack, gr_req_q};
  assign under_way = {regs[0].gt_req, u_actuator.window_step_q, gt_ack,
                      regs[0].wt_req, u_weight.read_pipe, wt_ack,
                      regs[0].gr_req, gram_part};
  assign settled = since_reset != 2'd0 || reset_edges == 2'd2;

  always_comb begin
    if (reset_seen) begin
      assert (regs[0].original.u_regs.refused_q == regs[1].mutant.u_regs.refused_q);
      if (settled) begin
        assert ((under_way & (under_way - 14'd1)) == 14'd0);
        if (under_way != '0) begin
          assert (original_flag && u_apb.core_state_q == 2'd1 && !cb_req && !regs[0].cb_ack);
        end
        if (gram_part != '0) begin
          assert (enable_gram);
        end
      end
      if (regs[0].cb_ack) begin
        assert (u_apb.core_state_q == 2'd1 && !cb_req);
      end
      if (since_reset == 2'd0) begin
        assert ((under_way & ~14'b00000000011110) == '0);
        assert (!original_flag && !mutant_flag && !regs[0].cb_ack);
        assert (!cb_req && u_apb.core_state_q == 2'd0 && !u_apb.req_seen_low_q);
        assert (enable_gram);
        if (reset_edges == 2'd2) begin
          assert (gram_part == '0);
        end
        if (core_rst_n) begin
          assert (reset_edges == 2'd2);
        end
      end else begin
        assert (mutant_flag);
      end
      if (since_reset == 2'd1) begin
        assert (!cb_req);
      end
    end
  end

  // Synchronizer: a release pending in its second stage follows a reset edge
  always_comb begin
    if (reset_seen && u_core_rst_sync.meta_q && !u_core_rst_sync.sync_q) begin
      assert (since_reset == 2'd0 && reset_edges != 2'd0);
    end
  end

  `undef SAME

endmodule

// Kit clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
