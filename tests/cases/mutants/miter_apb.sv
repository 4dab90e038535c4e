// Miter of the APB slave and its mutant. Both clocks are free inputs, so the
// proof covers every interleaving of APB and core edges, and every other
// input is free as well, the acknowledge and the resets included. The two
// copies power up in one state, and the core half must take its reset
// before anything else happens, as it does in the tile.

module miter_apb (
  input  logic        clk_apb,
  input  logic        clk_core,
  input  logic        apb_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic        cb_ack,
  input  logic [31:0] cb_rdata
);

  logic [31:0] apb_prdata [2];
  logic        apb_pready [2];
  logic        apb_pslverr [2];
  logic        cb_req [2];
  logic        cb_write [2];
  logic [15:0] cb_addr [2];
  logic [31:0] cb_wdata [2];
  logic [3:0]  cb_strb [2];

  apb_regs original (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .core_rst_raw_n (core_rst_raw_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata[0]),
    .apb_pready     (apb_pready[0]),
    .apb_pslverr    (apb_pslverr[0]),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cb_req         (cb_req[0]),
    .cb_write       (cb_write[0]),
    .cb_addr        (cb_addr[0]),
    .cb_wdata       (cb_wdata[0]),
    .cb_strb        (cb_strb[0]),
    .cb_ack         (cb_ack),
    .cb_rdata       (cb_rdata)
  );

  apb_regs_mutant mutant (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .core_rst_raw_n (core_rst_raw_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata[1]),
    .apb_pready     (apb_pready[1]),
    .apb_pslverr    (apb_pslverr[1]),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cb_req         (cb_req[1]),
    .cb_write       (cb_write[1]),
    .cb_addr        (cb_addr[1]),
    .cb_wdata       (cb_wdata[1]),
    .cb_strb        (cb_strb[1]),
    .cb_ack         (cb_ack),
    .cb_rdata       (cb_rdata)
  );

  // Core reset first
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!core_rst_n);
    end
  end

  // Both copies power up alike
  logic formal_clk;
  logic power_up = 1'b1;

  formal_clock_source u_clock (.clk(formal_clk));

  always_ff @(posedge formal_clk) begin
    power_up <= 1'b0;
  end

  `define SAME(name) (original.name == mutant.name)

  always_comb begin
    if (power_up) begin
      assume (`SAME(u_core_reset_sync.meta_q) && `SAME(u_core_reset_sync.sync_q));
      assume (`SAME(u_ack_sync.meta_q) && `SAME(u_ack_sync.sync_q));
      assume (`SAME(u_busy_sync.meta_q) && `SAME(u_busy_sync.sync_q));
      assume (`SAME(u_req_sync.meta_q) && `SAME(u_req_sync.sync_q));
      assume (`SAME(u_joined_sync.meta_q) && `SAME(u_joined_sync.sync_q));
      assume (`SAME(u_confirm_sync.meta_q) && `SAME(u_confirm_sync.sync_q));
      assume (`SAME(joined_q) && `SAME(confirm_q));
      assume (`SAME(state_q) && `SAME(wait_cycles_q) && `SAME(req_q) && `SAME(abandoned_q));
      assume (`SAME(timeout_q) && `SAME(write_q) && `SAME(addr_q) && `SAME(wdata_q) && `SAME(strb_q));
      assume (`SAME(ready_q) && `SAME(error_q) && `SAME(from_core_q) && `SAME(from_id_q));
      assume (`SAME(status_q) && `SAME(rdata_hold_q) && `SAME(core_rdata_q));
      assume (`SAME(core_state_q) && `SAME(req_seen_low_q) && `SAME(withdrawn_q));
      assume (`SAME(cb_req) && `SAME(ack_q) && `SAME(busy_q));
      assume (`SAME(cb_write) && `SAME(cb_addr) && `SAME(cb_wdata) && `SAME(cb_strb));
    end
  end

  // Ports
  always_comb begin
    assert (apb_prdata[0] == apb_prdata[1]);
    assert (apb_pready[0] == apb_pready[1]);
    assert (apb_pslverr[0] == apb_pslverr[1]);
    assert (cb_req[0] == cb_req[1]);
    assert (cb_write[0] == cb_write[1]);
    assert (cb_addr[0] == cb_addr[1]);
    assert (cb_wdata[0] == cb_wdata[1]);
    assert (cb_strb[0] == cb_strb[1]);
  end

  // Inner state, which the induction needs. Only req_seen_low_q may differ,
  // and only in CORE_BUSY (state 1), where the original holds it low and the
  // mutant sets it with withdrawn_q. Every way out of CORE_BUSY then leaves
  // the two equal.
  always_comb begin
    assert (`SAME(u_core_reset_sync.meta_q) && `SAME(u_core_reset_sync.sync_q));
    assert (`SAME(u_ack_sync.meta_q) && `SAME(u_ack_sync.sync_q));
    assert (`SAME(u_busy_sync.meta_q) && `SAME(u_busy_sync.sync_q));
    assert (`SAME(u_req_sync.meta_q) && `SAME(u_req_sync.sync_q));
    assert (`SAME(u_joined_sync.meta_q) && `SAME(u_joined_sync.sync_q));
    assert (`SAME(u_confirm_sync.meta_q) && `SAME(u_confirm_sync.sync_q));
    assert (`SAME(joined_q) && `SAME(confirm_q));
    assert (`SAME(state_q) && `SAME(wait_cycles_q) && `SAME(req_q) && `SAME(abandoned_q));
    assert (`SAME(timeout_q) && `SAME(write_q) && `SAME(addr_q) && `SAME(wdata_q) && `SAME(strb_q));
    assert (`SAME(ready_q) && `SAME(error_q) && `SAME(from_core_q) && `SAME(from_id_q));
    assert (`SAME(status_q) && `SAME(rdata_hold_q) && `SAME(core_rdata_q));
    assert (`SAME(core_state_q) && `SAME(withdrawn_q) && `SAME(ack_q) && `SAME(busy_q));

    if (!reset_seen) begin
      assert (`SAME(req_seen_low_q));
    end else if (original.core_state_q == 2'd1) begin
      assert (!original.req_seen_low_q);
      assert (mutant.req_seen_low_q == mutant.withdrawn_q);
    end else begin
      assert (`SAME(req_seen_low_q));
    end
  end

  // The core half raises cb_req for one cycle and then waits in CORE_BUSY,
  // so a request never follows another in the next cycle. The miter of the
  // capture memories takes this as given.
  logic cb_req_prev = 1'b0;

  always_ff @(posedge clk_core) begin
    cb_req_prev <= cb_req[0];
  end

  always_comb begin
    if (reset_seen) begin
      assert (!cb_req[0] || original.core_state_q == 2'd1);
      assert (!(cb_req[0] && cb_req_prev));
    end
  end

  `undef SAME

endmodule
