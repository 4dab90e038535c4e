// Miter of the gain memory model and its mutant. The mutant is placed beside
// gain memory 0 of one actuator and takes the same pins. The actuator takes
// the read data of a memory only in the cycle after an enabled read, so the
// miter asserts the two models' words and those reads equal. One address,
// free and held, stands for every word. Every input is free, the core
// reset included, which must come first.

module miter_gain_model (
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
  input  logic [27:0] gt_wdata,
  input  logic [5:0]  watched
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

  // Mutant model on the pins of gain memory 0
  logic        enable;
  logic        write;
  logic [5:0]  address;
  logic [27:0] mutant_rdata;

  assign enable = u_actuator.mem_ce_q[0];
  assign write = u_actuator.mem_we_q[0];

  fakeram7_64x28_mutant u_mutant (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (u_actuator.mem_addr_q[0]),
    .wd_in   (u_actuator.mem_wdata_q[0]),
    .rd_out  (mutant_rdata)
  );

  // Word under watch
  logic [5:0] watched_q;
  logic [5:0] read_address_q;

  always_ff @(posedge clk) begin
    watched_q <= watched;
    read_address_q <= u_actuator.mem_addr_q[0];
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

  // Both models power up alike. A write that the mutant makes before the
  // first reset lands in contents that are undefined at power up, so the
  // pins start without one.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (!power_up) begin
      assume (watched == watched_q);
    end
    if (power_up) begin
      assume (u_actuator.g_gain[0].u_gain_mem.u_macro.mem[watched] == u_mutant.mem[watched]);
      assume (!(write && !enable));
    end
  end

  // Words and reads
  always_comb begin
    assert (u_actuator.g_gain[0].u_gain_mem.u_macro.mem[watched] == u_mutant.mem[watched]);
    if (reset_seen && u_actuator.mem_read_q[0] && read_address_q == watched) begin
      assert (u_actuator.mem_rdata[0] == mutant_rdata);
    end
  end

  // The write flag is only high with the enable
  always_comb begin
    if (reset_seen) begin
      assert (!(write && !enable));
    end
  end

endmodule
