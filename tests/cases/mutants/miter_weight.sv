// Miter of the steering weight window and its mutant, each behind its own
// copy of the core registers, at the ports of the core registers and the
// weight memories. The core reset comes from a free rst_n through the reset
// synchronizer, and the requests from the APB slave, both as in the tile, so
// that a reset spans at least two core edges and no request arrives in the
// cycle after a reset edge. Both register copies see the same requests, and
// the slave takes the acknowledge of the original, which is sound while the
// miter shows the two equal. Every other input is free: the APB clock and
// bus, the status of the other units, their acknowledges and the memories'
// read data.

module miter_weight (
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
  input  logic             gt_ack,
  input  logic [27:0]      gt_rdata,
  input  logic             gr_ack,
  input  logic [31:0]      gr_rdata,
  input  logic [3:0][31:0] weight_rdata,

  // takes the place of the slave's request in a variant that must fail
  input  logic             request_free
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

  // Core registers and weight window of both copies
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
    logic            wt_ack;
    logic [31:0]     wt_rdata;
    logic            gr_req;
    logic [9:0]      gr_addr;
    logic [3:0]      weight_ce;
    logic [3:0]      weight_we;
    logic [3:0][7:0]  weight_addr;
    logic [3:0][31:0] weight_wdata;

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

    if (c == 0) begin : original
      weight_window u_window (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .wt_req       (wt_req),
        .wt_write     (wt_write),
        .wt_addr      (wt_addr),
        .wt_wdata     (wt_wdata),
        .wt_ack       (wt_ack),
        .wt_rdata     (wt_rdata),
        .weight_ce    (weight_ce),
        .weight_we    (weight_we),
        .weight_addr  (weight_addr),
        .weight_wdata (weight_wdata),
        .weight_rdata (weight_rdata)
      );
    end else begin : mutant
      weight_window_mutant u_window (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .wt_req       (wt_req),
        .wt_write     (wt_write),
        .wt_addr      (wt_addr),
        .wt_wdata     (wt_wdata),
        .wt_ack       (wt_ack),
        .wt_rdata     (wt_rdata),
        .weight_ce    (weight_ce),
        .weight_we    (weight_we),
        .weight_addr  (weight_addr),
        .weight_wdata (weight_wdata),
        .weight_rdata (weight_rdata)
      );
    end
  end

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

  `define SAME(name) (regs[0].name == regs[1].name)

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
      assume (`SAME(capture_chains) && `SAME(capture_ref) && `SAME(cb_rdata));
      assume (`SAME(gt_write) && `SAME(gt_table) && `SAME(gt_entry) && `SAME(gt_wdata));
      assume (`SAME(wt_write) && `SAME(wt_addr) && `SAME(wt_wdata) && `SAME(gr_addr));
      assume (`SAME(weight_wdata) && `SAME(wt_rdata) && `SAME(wt_ack));
      assume (`SAME(cb_ack) && `SAME(rate_n) && `SAME(mute) && `SAME(bypass) && `SAME(ref_src));
      assume (`SAME(loop_delay) && `SAME(beam) && `SAME(gram_bank) && `SAME(capture_write));
      assume (`SAME(train_start) && `SAME(gram_clear) && `SAME(swap_arm));
      assume (`SAME(gt_req) && `SAME(wt_req) && `SAME(gr_req));
      assume (`SAME(weight_ce) && `SAME(weight_we) && `SAME(weight_addr));
      assume (regs[0].u_regs.refused_q == regs[1].u_regs.refused_q);
      assume (regs[0].u_regs.window_wait_q == regs[1].u_regs.window_wait_q);
      assume (regs[0].original.u_window.read_pipe == regs[1].mutant.u_window.read_pipe);
    end
  end

  // Ports of the core registers and the weight memories
  always_comb begin
    if (reset_seen) begin
      assert (`SAME(cb_ack) && `SAME(cb_rdata));
      assert (`SAME(rate_n) && `SAME(mute) && `SAME(bypass) && `SAME(ref_src));
      assert (`SAME(loop_delay) && `SAME(beam) && `SAME(gram_bank));
      assert (`SAME(capture_write) && `SAME(capture_chains) && `SAME(capture_ref));
      assert (`SAME(train_start) && `SAME(gram_clear) && `SAME(swap_arm));
      assert (`SAME(gt_req) && `SAME(gt_write) && `SAME(gt_table) && `SAME(gt_entry) && `SAME(gt_wdata));
      assert (`SAME(gr_req) && `SAME(gr_addr));
      assert (`SAME(weight_ce) && `SAME(weight_we) && `SAME(weight_addr) && `SAME(weight_wdata));
    end
  end

  // Inner state. The register copies are equal. The mutant's read pipe
  // follows the original two edges after a reset, and an acknowledge of its
  // own comes only while no window access waits, with no request in the
  // same cycle, so the registers drop it.
  always_comb begin
    if (reset_seen) begin
      assert (`SAME(wt_req) && `SAME(wt_write) && `SAME(wt_addr) && `SAME(wt_wdata));
      assert (regs[0].u_regs.refused_q == regs[1].u_regs.refused_q);
      assert (regs[0].u_regs.window_wait_q == regs[1].u_regs.window_wait_q);
      assert (since_reset < 2'd2 || regs[0].original.u_window.read_pipe == regs[1].mutant.u_window.read_pipe);
      if (!`SAME(wt_ack)) begin
        assert (!regs[0].wt_ack && since_reset == 2'd1);
        assert (!regs[0].u_regs.window_wait_q);
      end
      if (since_reset == 2'd0) begin
        assert (!cb_req && u_apb.core_state_q == 2'd0 && !u_apb.req_seen_low_q);
        assert (regs[0].original.u_window.read_pipe == 2'b00 && !regs[0].wt_ack);
        assert (!regs[0].u_regs.window_wait_q && !regs[0].wt_req);
      end
      if (since_reset == 2'd0 && core_rst_n) begin
        assert (regs[1].mutant.u_window.read_pipe[0] == 1'b0);
      end
      if (since_reset == 2'd1) begin
        assert (!cb_req && !regs[0].u_regs.window_wait_q);
      end
    end
  end

  `undef SAME

endmodule
