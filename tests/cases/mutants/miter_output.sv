// Miter of the actuator's output stage and its mutant. The patch changes
// only the reset value of the stage's copy of CTRL.bypass, so the miter
// takes the stage from each copy of actuator and feeds both from one
// actuator, whose valid pipeline is reset as in the tile. The gain memories
// give free read data, since both stages see the same sums from them.
// Every input is free, the core reset included, which must come first.

module miter_output (
  input  logic        rst_n,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  input  logic        frame,
  input  logic        ref_start,
  input  logic        bypass,
  input  logic        mute,
  input  logic        ref_src,
  input  logic        swap_arm,
  input  logic        gt_req,
  input  logic        gt_write,
  input  logic [1:0]  gt_table,
  input  logic [5:0]  gt_entry,
  input  logic [27:0] gt_wdata
);

  // Core clock
  logic clk;

  formal_clock_source u_clock (.clk(clk));

  // Actuator
  actuator u_actuator (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .pd_i         (),
    .pd_q         (),
    .pd_valid     (),
    .frame        (frame),
    .ref_start    (ref_start),
    .bypass       (bypass),
    .mute         (mute),
    .ref_src      (ref_src),
    .swap_arm     (swap_arm),
    .swap_pending (),
    .table_bank   (),
    .gt_req       (gt_req),
    .gt_write     (gt_write),
    .gt_table     (gt_table),
    .gt_entry     (gt_entry),
    .gt_wdata     (gt_wdata),
    .gt_ack       (),
    .gt_rdata     (),
    .ref_valid    (),
    .ref_first    (),
    .ref_i        (),
    .ref_q        ()
  );

  // Output stages of both copies
  if (1) begin : original
    logic               valid_7;
    logic               boundary_7;
    logic signed [15:0] x_i_7;
    logic signed [15:0] x_q_7;
    logic signed [15:0] result_i_7;
    logic signed [15:0] result_q_7;

    assign valid_7 = u_actuator.valid_7;
    assign boundary_7 = u_actuator.boundary_7;
    assign x_i_7 = u_actuator.x_i_7;
    assign x_q_7 = u_actuator.x_q_7;
    assign result_i_7 = u_actuator.result_i_7;
    assign result_q_7 = u_actuator.result_q_7;

`include "actuator_original.svh"
  end

  if (1) begin : mutant
    logic               valid_7;
    logic               boundary_7;
    logic signed [15:0] x_i_7;
    logic signed [15:0] x_q_7;
    logic signed [15:0] result_i_7;
    logic signed [15:0] result_q_7;

    assign valid_7 = u_actuator.valid_7;
    assign boundary_7 = u_actuator.boundary_7;
    assign x_i_7 = u_actuator.x_i_7;
    assign x_q_7 = u_actuator.x_q_7;
    assign result_i_7 = u_actuator.result_i_7;
    assign result_q_7 = u_actuator.result_q_7;

`include "actuator_mutant.svh"
  end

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

  `define SAME(name) (original.name == mutant.name)

  // Everything that the east register and the reference stream take from
  // the stage. The original copy is the actuator's own stage.
  always_comb begin
    if (reset_seen) begin
      assert (`SAME(valid_8) && `SAME(boundary_8));
      assert (`SAME(pd_i_8) && `SAME(pd_q_8));
      assert (`SAME(x_i_8) && `SAME(x_q_8));
      assert (`SAME(mute_q) && `SAME(ref_src_q));
      assert (original.pd_i_8 == u_actuator.pd_i_8 && original.pd_q_8 == u_actuator.pd_q_8);
      assert (original.bypass_q == u_actuator.bypass_q && original.mute_q == u_actuator.mute_q);
    end
  end

  // The copies of CTRL.bypass differ only in the cycle after a reset edge,
  // when the valid pipeline is empty and the stage does not read them
  always_comb begin
    if (reset_seen) begin
      assert (`SAME(bypass_q) || !u_actuator.valid_7);
    end
  end

  `undef SAME

endmodule
