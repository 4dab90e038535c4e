// Glitch-free three-leg mux for the core clock. Each leg is a clock gate
// whose enable flop runs on that leg's own clock; the clk_w and clk_n legs
// each wait until the other's enable has been seen low, so the new clock
// opens only after the old one has closed. The scan_clk leg opens only with
// test_mode, which also holds both functional legs shut.

module core_clock_mux (
  input  logic clk_w,
  input  logic clk_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic select_n,
  output logic clk_core
);

  logic reset_w;
  logic reset_n;
  logic select_w_sync;
  logic select_n_sync;
  logic open_n_at_w;
  logic open_w_at_n;
  logic test_at_s;
  logic closed_n_at_w;
  logic enable_w_q;
  logic enable_n_q;
  logic closed_n_q;
  logic enable_s_q;
  logic gated_w;
  logic gated_n;
  logic gated_s;

  // The enable flops have no reset. rst_n only forces the select to clk_w
  // through a synchronizer in each leg, so a reset taken while the core
  // runs on clk_n is an ordinary break-before-make switch back to clk_w.

  // A reset can arrive while a switch to clk_n is under way, when the clk_w
  // leg has closed and the clk_n leg is about to open. The copy of the clk_n
  // enable that the clk_w leg holds is then two cycles old, so under reset
  // the clk_w leg waits for the clk_n leg to report that it has seen the
  // reset and closed, unless it is still open itself.

  // clk_w leg
  sync_2ff u_sync_reset_w  (.clk(clk_w), .d(~rst_n),     .q(reset_w));
  sync_2ff u_sync_select_w (.clk(clk_w), .d(select_n),   .q(select_w_sync));
  sync_2ff u_sync_open_n   (.clk(clk_w), .d(enable_n_q), .q(open_n_at_w));
  sync_2ff u_sync_closed_n (.clk(clk_w), .d(closed_n_q), .q(closed_n_at_w));

  always_ff @(posedge clk_w) begin
    if (reset_w) begin
      enable_w_q <= ~test_mode & (enable_w_q | closed_n_at_w);
    end else begin
      enable_w_q <= ~test_mode & ~select_w_sync & ~open_n_at_w;
    end
  end

  clock_gate u_leg_w (.clk(clk_w), .enable(enable_w_q), .test_enable(1'b0), .gated_clk(gated_w));

  // clk_n leg
  sync_2ff u_sync_reset_n  (.clk(clk_n), .d(~rst_n),    .q(reset_n));
  sync_2ff u_sync_select_n (.clk(clk_n), .d(select_n),  .q(select_n_sync));
  sync_2ff u_sync_open_w   (.clk(clk_n), .d(enable_w_q), .q(open_w_at_n));

  always_ff @(posedge clk_n) begin
    enable_n_q <= ~test_mode & ~reset_n & select_n_sync & ~open_w_at_n;
    closed_n_q <= reset_n & ~enable_n_q;
  end

  clock_gate u_leg_n (.clk(clk_n), .enable(enable_n_q), .test_enable(1'b0), .gated_clk(gated_n));

  // scan_clk leg
  sync_2ff u_sync_test_s (.clk(scan_clk), .d(test_mode), .q(test_at_s));

  always_ff @(posedge scan_clk) begin
    enable_s_q <= test_at_s;
  end

  // test_mode also gates the enable directly, because the enable flop powers
  // up unknown and scan_clk may run in function
  clock_gate u_leg_s (.clk(scan_clk), .enable(enable_s_q & test_mode), .test_enable(1'b0), .gated_clk(gated_s));

  // Join
  // A NOR2 and a NAND2 join the legs rather than an OR3, because the OR3's
  // stacked pull-up makes its falling edge about 10 ps slower than its
  // rising edge at SS, which shortens the low phase. The NAND2's faster
  // fall makes up for most of the slower falls of the tree buffers.
  logic legs_low;
  logic scan_low;

  NOR2x1_ASAP7_75t_R u_join_legs (.A(gated_w), .B(gated_n), .Y(legs_low));
  INVx1_ASAP7_75t_R u_join_scan (.A(gated_s), .Y(scan_low));
  NAND2x1_ASAP7_75t_R u_join (.A(legs_low), .B(scan_low), .Y(clk_core));

endmodule
