// Miter of the MAC array and its mutant behind one training sequencer. In
// the tile the sequencer and the array sit behind two clock gates whose
// enable flops take the same input and reset value, so one clock stands for
// both, and a gate that drops a cycle drops it for everything here. The
// memory read data, the start and the write-back handshake are free inputs.
//
// The products are abstract, as in the miter of mutant 12, and the two
// copies' products agree whenever their operands agree.

module miter_comb
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [5:0]               beam,
  input  logic                     writeback_busy,
  input  logic [ORDERS-1:0][127:0] basis_rdata,
  input  logic [127:0]             obs_rdata,
  input  logic [3:0][127:0]        cap_group_rdata,
  input  logic [3:0][31:0]         weight_rdata
);

  localparam int COMB_PASSES = CHAINS / COMB_LANES;
  localparam int SIDE_LANES = MAC_LANES - COMB_LANES;
  localparam int PASSES = COMB_PASSES + (JOBS - COMB_PASSES * SIDE_LANES + MAC_LANES - 1) / MAC_LANES;

  // Sequencer
  logic                            busy;
  logic [31:0]                     train_cycles;
  logic                            basis_read;
  logic [7:0]                      basis_addr;
  logic                            obs_read;
  logic [7:0]                      obs_read_addr;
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

  train_seq sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .beam            (beam),
    .writeback_busy  (writeback_busy),
    .busy            (busy),
    .train_cycles    (train_cycles),
    .basis_read      (basis_read),
    .basis_addr      (basis_addr),
    .obs_read        (obs_read),
    .obs_addr        (obs_read_addr),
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

  // MAC arrays
  logic                            obs_write [2];
  logic [7:0]                      obs_write_addr [2];
  logic [127:0]                    obs_wdata [2];
  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i [2];
  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q [2];

  mac_array original (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .basis_rdata     (basis_rdata),
    .obs_rdata       (obs_rdata),
    .cap_group_rdata (cap_group_rdata),
    .weight_rdata    (weight_rdata),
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
    .obs_write       (obs_write[0]),
    .obs_addr        (obs_write_addr[0]),
    .obs_wdata       (obs_wdata[0]),
    .hold_i          (hold_i[0]),
    .hold_q          (hold_q[0])
  );

  mac_array_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .basis_rdata     (basis_rdata),
    .obs_rdata       (obs_rdata),
    .cap_group_rdata (cap_group_rdata),
    .weight_rdata    (weight_rdata),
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
    .obs_write       (obs_write[1]),
    .obs_addr        (obs_write_addr[1]),
    .obs_wdata       (obs_wdata[1]),
    .hold_i          (hold_i[1]),
    .hold_q          (hold_q[1])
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

  // Both copies power up alike
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  `define SAME(name) (original.name == mutant.name)
  `define LANE_SAME(name) (original.g_lane[l].u_lane.name == mutant.g_lane[l].u_lane.name)

  always_comb begin
    if (power_up) begin
      assume (`SAME(basis_word));
      assume (`SAME(obs_word));
      assume (`SAME(tap));
      assume (`SAME(observation));
      assume (`SAME(capture_sample));
      assume (`SAME(capture_transport));
      assume (`SAME(weight_word));
      assume (`SAME(weight_was_read));
      assume (`SAME(comb_valid_pipe));
      assume (`SAME(comb_first_pipe));
      assume (`SAME(comb_last_pipe));
      assume (`SAME(tree_i));
      assume (`SAME(tree_q));
      assume (`SAME(y_acc_i));
      assume (`SAME(y_acc_q));
      assume (`SAME(y_done));
      assume (`SAME(obs_wdata));
      assume (`SAME(y_count));
      assume (`SAME(y_word));
      assume (`SAME(obs_write));
      assume (`SAME(obs_addr));
    end
  end

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_power_up
    always_comb begin
      if (power_up) begin
        assume (`LANE_SAME(a_i));
        assume (`LANE_SAME(a_q));
        assume (`LANE_SAME(b_i));
        assume (`LANE_SAME(b_q));
        assume (`LANE_SAME(first_select));
        assume (`LANE_SAME(last_select));
        assume (`LANE_SAME(real_ii_high));
        assume (`LANE_SAME(real_ii_low));
        assume (`LANE_SAME(real_qq_high));
        assume (`LANE_SAME(real_qq_low));
        assume (`LANE_SAME(imag_iq_high));
        assume (`LANE_SAME(imag_iq_low));
        assume (`LANE_SAME(imag_qi_high));
        assume (`LANE_SAME(imag_qi_low));
        assume (`LANE_SAME(first_multiply));
        assume (`LANE_SAME(last_multiply));
        assume (`LANE_SAME(product_i));
        assume (`LANE_SAME(product_q));
        assume (`LANE_SAME(first_product));
        assume (`LANE_SAME(last_product));
        assume (`LANE_SAME(acc_i));
        assume (`LANE_SAME(acc_q));
        assume (`LANE_SAME(pass_done));
        assume (`LANE_SAME(hold_i));
        assume (`LANE_SAME(hold_q));
      end
    end
  end

  // Abstract products
  `define PRODUCT_SAME(name) \
    assume (!(original.g_lane[l].u_lane.name``_a == mutant.g_lane[l].u_lane.name``_a \
              && original.g_lane[l].u_lane.name``_b == mutant.g_lane[l].u_lane.name``_b) \
            || original.g_lane[l].u_lane.name``_product == mutant.g_lane[l].u_lane.name``_product);

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_products
    always_comb begin
      `PRODUCT_SAME(real_ii_high)
      `PRODUCT_SAME(real_ii_low)
      `PRODUCT_SAME(real_qq_high)
      `PRODUCT_SAME(real_qq_low)
      `PRODUCT_SAME(imag_iq_high)
      `PRODUCT_SAME(imag_iq_low)
      `PRODUCT_SAME(imag_qi_high)
      `PRODUCT_SAME(imag_qi_low)
    end
  end

  // Ports
  always_comb begin
    assert (obs_write[0] == obs_write[1]);
    assert (obs_write_addr[0] == obs_write_addr[1]);
    assert (obs_wdata[0] == obs_wdata[1]);
    assert (hold_i[0] == hold_i[1]);
    assert (hold_q[0] == hold_q[1]);
  end

  // Registers apart from the combining sums, which the induction needs
  always_comb begin
    assert (`SAME(basis_word));
    assert (`SAME(obs_word));
    assert (`SAME(tap));
    assert (`SAME(observation));
    assert (`SAME(capture_sample));
    assert (`SAME(capture_transport));
    assert (`SAME(weight_word));
    assert (`SAME(weight_was_read));
    assert (`SAME(comb_first_pipe));
    assert (`SAME(comb_last_pipe));
    assert (`SAME(tree_i));
    assert (`SAME(tree_q));
    assert (`SAME(y_done));
    assert (`SAME(y_count));
    assert (`SAME(y_word));
  end

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_lanes
    always_comb begin
      assert (`LANE_SAME(a_i));
      assert (`LANE_SAME(a_q));
      assert (`LANE_SAME(b_i));
      assert (`LANE_SAME(b_q));
      assert (`LANE_SAME(first_select));
      assert (`LANE_SAME(last_select));
      assert (`LANE_SAME(real_ii_high));
      assert (`LANE_SAME(real_ii_low));
      assert (`LANE_SAME(real_qq_high));
      assert (`LANE_SAME(real_qq_low));
      assert (`LANE_SAME(imag_iq_high));
      assert (`LANE_SAME(imag_iq_low));
      assert (`LANE_SAME(imag_qi_high));
      assert (`LANE_SAME(imag_qi_low));
      assert (`LANE_SAME(first_multiply));
      assert (`LANE_SAME(last_multiply));
      assert (`LANE_SAME(product_i));
      assert (`LANE_SAME(product_q));
      assert (`LANE_SAME(first_product));
      assert (`LANE_SAME(last_product));
      assert (`LANE_SAME(acc_i));
      assert (`LANE_SAME(acc_q));
      assert (`LANE_SAME(pass_done));
    end
  end

  // Combining stream, newest first: the sequencer's pipe, then the array's.
  // A combining cycle that follows an idle one is the first of its group,
  // and a last one is also valid. The mutant's valid pipe fills with ones,
  // so it holds every bit that the original's holds.
  logic [9:0] stream_valid;
  logic [9:0] stream_first_slot;
  logic [9:0] stream_last_slot;

  assign stream_valid = {original.comb_valid_pipe, sequencer.comb_valid_pipe, sequencer.running && sequencer.combining};
  assign stream_first_slot = {original.comb_first_pipe, sequencer.comb_first_pipe, sequencer.running && sequencer.combining && sequencer.slot == 3'd0};
  assign stream_last_slot = {original.comb_last_pipe, sequencer.comb_last_pipe, 1'b0};

  always_comb begin
    if (reset_seen) begin
      assert (!sequencer.running || sequencer.pass < 7'(PASSES));
      for (int i = 0; i < 9; i++) begin
        assert (!(stream_valid[i] && !stream_valid[i + 1]) || stream_first_slot[i]);
      end
      assert ((stream_last_slot & ~stream_valid) == '0);
      assert ((original.comb_valid_pipe & ~mutant.comb_valid_pipe) == '0);

      // The sums differ only until the next group starts
      if ((original.comb_valid_pipe[3] && !original.comb_first_pipe[3]) || original.y_done) begin
        assert (`SAME(y_acc_i));
        assert (`SAME(y_acc_q));
      end
    end
  end

  `undef SAME
  `undef LANE_SAME
  `undef PRODUCT_SAME

endmodule
