// Miter of the MAC array behind the tile's clock gates and the same array
// behind the gates of the mutant tile. The gate flops and gates are taken
// from each copy of dpd_tile as they stand, and the sequencer is shared,
// since its own gate is the same in both (asserted below). The array is
// seen by the tile only through the beam observation memory, which takes
// obs_wdata only with obs_write, and through the Gram store, which takes
// hold_i and hold_q only during a write-back, after a writeback_start. The
// memory read data is one free input, which holds while these agree.
//
// The lanes' products are abstract (abstract_products.py writes the lane
// that the miter reads): zero for a zero operand, else free, and equal in
// both copies whenever their operands are. The solvers need not then prove
// two copies of each multiplier equal, which none finished within 50
// minutes in run r10. A real multiplier is one of the behaviours that the
// abstraction allows, so a pass holds for the real lanes.

module miter_mac
  import dpd_pkg::*;
(
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     train_start,
  input  logic [5:0]               beam,
  input  logic                     writeback_busy,
  input  logic                     capture_write,
  input  logic [15:0]              armed_chains,
  input  logic                     armed_ref,
  input  logic                     gram_clear,
  input  logic                     gr_req,
  input  logic                     gram_bank,
  input  logic                     capture_running,
  input  logic                     basis_active,
  input  logic                     basis_done,
  input  logic                     gram_active,
  input  logic [ORDERS-1:0][127:0] basis_rdata,
  input  logic [127:0]             obs_rdata,
  input  logic [3:0][127:0]        cap_group_rdata,
  input  logic [3:0][31:0]         weight_rdata
);

  localparam int COMB_PASSES = CHAINS / COMB_LANES;
  localparam int SIDE_LANES = MAC_LANES - COMB_LANES;
  localparam int PASSES = COMB_PASSES + (JOBS - COMB_PASSES * SIDE_LANES + MAC_LANES - 1) / MAC_LANES;

  // Core clock
  logic clk_core;

  formal_clock_source u_clock (.clk(clk_core));

  // Gate flops and gates of both tiles
  logic busy;

  if (1) begin : original_clocks
`include "dpd_tile_original.svh"

    assign capture_busy = capture_running;
    assign seq_busy = busy;
    assign basis_running = basis_active;
    assign gram_busy = gram_active;
    assign ref_done = basis_done;
  end

  if (1) begin : mutant_clocks
`include "dpd_tile_mutant.svh"

    assign capture_busy = capture_running;
    assign seq_busy = busy;
    assign basis_running = basis_active;
    assign gram_busy = gram_active;
    assign ref_done = basis_done;
  end

  logic clk_seq;
  logic seq_edge;

  assign clk_seq = original_clocks.clk_seq;
  assign seq_edge = original_clocks.u_cg_seq.u_icg.enable_latched;

  // Sequencer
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
    .clk             (clk_seq),
    .rst_n           (core_rst_n),
    .start           (original_clocks.train_start_q),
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
  logic                                obs_write [2];
  logic [7:0]                          obs_write_addr [2];
  logic [127:0]                        obs_wdata [2];
  logic [MAC_LANES-1:0][ACC_W-1:0]     hold_i [2];
  logic [MAC_LANES-1:0][ACC_W-1:0]     hold_q [2];

  mac_array original (
    .clk             (original_clocks.clk_mac),
    .rst_n           (core_rst_n),
    .start           (original_clocks.train_start_q),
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

  mac_array mutant (
    .clk             (mutant_clocks.clk_mac),
    .rst_n           (core_rst_n),
    .start           (mutant_clocks.train_start_q),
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

  // Reset first. It must last until the opened gates pass an edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && seq_edge && original_clocks.u_cg_mac.u_icg.enable_latched && mutant_clocks.u_cg_mac.u_icg.enable_latched) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!core_rst_n);
    end
  end

  // Training is started only while the sequencer is idle, as core_regs
  // refuses a start while train_busy is high
  logic train_busy_q;

  always_ff @(posedge clk_core) begin
    train_busy_q <= original_clocks.train_start_q || busy;
  end

  always_comb begin
    if (reset_seen && train_busy_q) begin
      assume (!train_start);
    end
  end

  // A command is one cb_req pulse, and the next one waits for the bus
  // handshake, so train_start never stays high for two cycles
  logic train_start_prev;

  always_ff @(posedge clk_core) begin
    train_start_prev <= train_start;
  end

  always_comb begin
    if (reset_seen && train_start_prev) begin
      assume (!train_start);
    end
  end

  // Sequencer edges since the start, up to 15
  logic [3:0] age = '0;

  always_ff @(posedge clk_core) begin
    if (seq_edge) begin
      if (!core_rst_n || original_clocks.train_start_q) begin
        age <= '0;
      end else if (busy && age != 4'd15) begin
        age <= age + 4'd1;
      end
    end
  end

  function automatic logic settled(input logic busy, input logic [3:0] age, input int edges);
    return busy && age >= 4'(edges);
  endfunction

  // Trained: a pass has ended on settled accumulators since the last reset.
  // After that every register but the capture and weight words agrees.
  logic trained = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      trained <= 1'b0;
    end else if (seq_edge && busy && age == 4'd15 && original.g_lane[0].u_lane.pass_done) begin
      trained <= 1'b1;
    end
  end

  // Observation words written from settled sums, newest first
  logic [3:0] word_settled = '0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      word_settled <= '0;
    end else if (seq_edge && original.y_done) begin
      word_settled <= {settled(busy, age, 10), word_settled[3:1]};
    end
  end

  // Sequencer history
  function automatic logic combining_ago(input int edges, input logic running, input logic [6:0] pass, input logic [9:0] sample);
    if (!running) begin
      return 1'b0;
    end else if (sample >= 10'(edges)) begin
      return pass < 7'(COMB_PASSES);
    end
    return pass >= 7'd1 && pass <= 7'(COMB_PASSES);
  endfunction

  function automatic logic [1:0] slot_ago(input int edges, input logic [9:0] sample);
    return 2'(sample - 10'(edges));
  endfunction

  logic       running;
  logic [6:0] pass;
  logic [9:0] sample;
  logic       waiting;
  logic [11:0] final_pipe;
  logic [11:0] writeback_pipe;

  assign running = sequencer.running;
  assign pass = sequencer.pass;
  assign sample = sequencer.sample;
  assign waiting = sequencer.waiting;
  assign final_pipe = sequencer.final_pipe;
  assign writeback_pipe = sequencer.writeback_pipe;

  // Edges since the last pass ended, from 12 on once idle and trained
  function automatic logic drained(input int edges, input logic busy, input logic trained, input logic waiting, input logic [11:0] final_pipe);
    return (busy && (waiting || (edges < 12 && (final_pipe >> edges) != '0))) || (!busy && trained);
  endfunction

  // Both copies power up alike
  logic power_up = 1'b1;

  always_ff @(posedge clk_core) begin
    power_up <= 1'b0;
  end

  `define SAME(name) (original.name == mutant.name)
  `define LANE_SAME(name) (original.g_lane[l].u_lane.name == mutant.g_lane[l].u_lane.name)
  `define CLOCK_SAME(name) (original_clocks.name == mutant_clocks.name)

  always_comb begin
    if (power_up) begin
      assume (`CLOCK_SAME(train_start_q));
      assume (`CLOCK_SAME(gram_clear_q));
      assume (`CLOCK_SAME(basis_start_q));
      assume (`CLOCK_SAME(gr_req_q));
      assume (`CLOCK_SAME(gram_bank_q));
      assume (`CLOCK_SAME(enable_capture));
      assume (`CLOCK_SAME(enable_basis));
      assume (`CLOCK_SAME(enable_mac));
      assume (`CLOCK_SAME(enable_seq));
      assume (`CLOCK_SAME(enable_gram));
      assume (`CLOCK_SAME(u_cg_capture.u_icg.enable_latched));
      assume (`CLOCK_SAME(u_cg_basis.u_icg.enable_latched));
      assume (`CLOCK_SAME(u_cg_mac.u_icg.enable_latched));
      assume (`CLOCK_SAME(u_cg_seq.u_icg.enable_latched));
      assume (`CLOCK_SAME(u_cg_gram.u_icg.enable_latched));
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

  // Abstract products: each lane's products are free values (zero for a
  // zero operand), and the two copies' products agree whenever their
  // operands agree, as those of one multiplier would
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

  // Ports as the tile takes them
  always_comb begin
    if (reset_seen) begin
      assert (obs_write[0] == obs_write[1]);
      assert (obs_write_addr[0] == obs_write_addr[1]);
      assert (!obs_write[0] || obs_wdata[0] == obs_wdata[1]);
      assert (!writeback_start || trained);
      assert (!trained || hold_i[0] == hold_i[1]);
      assert (!trained || hold_q[0] == hold_q[1]);
    end
  end

  // Gates other than the MAC array's
  always_comb begin
    assert (`CLOCK_SAME(gram_clear_q));
    assert (`CLOCK_SAME(basis_start_q));
    assert (`CLOCK_SAME(gr_req_q));
    assert (`CLOCK_SAME(gram_bank_q));
    assert (`CLOCK_SAME(enable_capture));
    assert (`CLOCK_SAME(enable_basis));
    assert (`CLOCK_SAME(enable_seq));
    assert (`CLOCK_SAME(enable_gram));
    assert (`CLOCK_SAME(u_cg_capture.u_icg.enable_latched));
    assert (`CLOCK_SAME(u_cg_basis.u_icg.enable_latched));
    assert (`CLOCK_SAME(u_cg_seq.u_icg.enable_latched));
    assert (`CLOCK_SAME(u_cg_gram.u_icg.enable_latched));
    assert (`CLOCK_SAME(clk_capture));
    assert (`CLOCK_SAME(clk_basis));
    assert (`CLOCK_SAME(clk_seq));
    assert (`CLOCK_SAME(clk_gram));
    assert (`CLOCK_SAME(train_start_q));
  end

  // Starts: one is taken only while the sequencer is idle
  always_comb begin
    if (reset_seen) begin
      assert (!original_clocks.train_start_q || train_start_prev);
      assert (!original_clocks.train_start_q || original_clocks.enable_seq);
      assert (!original_clocks.train_start_q || (!busy && !train_busy_q));
      assert (!busy || train_busy_q);
    end
  end

  // Gate enables: the sequencer's gate is open while it is busy, the
  // original MAC gate is the sequencer's, and the mutant's stays open
  always_comb begin
    if (reset_seen) begin
      assert (!busy || original_clocks.enable_seq);
      assert (!busy || original_clocks.u_cg_seq.u_icg.enable_latched);
      assert (original_clocks.enable_mac == original_clocks.enable_seq);
      assert (original_clocks.u_cg_mac.u_icg.enable_latched == original_clocks.u_cg_seq.u_icg.enable_latched);
      assert (mutant_clocks.enable_mac);
      assert (mutant_clocks.u_cg_mac.u_icg.enable_latched);
    end
  end

  // Array state of both copies
  always_comb begin
    if (reset_seen) begin
      assert (`SAME(comb_valid_pipe));
      assert (`SAME(comb_first_pipe));
      assert (`SAME(comb_last_pipe));
      assert (`SAME(y_done));
      assert (`SAME(obs_write));
      assert (`SAME(obs_addr));
      assert (!(busy || trained) || `SAME(y_count));
      assert (!(busy || trained) || `SAME(y_word));
      assert (!settled(busy, age, 1) || `SAME(capture_sample));
      assert (!settled(busy, age, 2) || `SAME(capture_transport));
      assert (!settled(busy, age, 1) || `SAME(weight_word));
      assert (!(settled(busy, age, 1) || trained) || `SAME(weight_was_read));
      assert (!(settled(busy, age, 4) || trained) || `SAME(basis_word));
      assert (!(settled(busy, age, 4) || trained) || `SAME(obs_word));
      assert (!(settled(busy, age, 5) || trained) || `SAME(tap));
      assert (!(settled(busy, age, 5) || trained) || `SAME(observation));
      assert (!(settled(busy, age, 9) || trained) || `SAME(tree_i));
      assert (!(settled(busy, age, 9) || trained) || `SAME(tree_q));
      assert (!(settled(busy, age, 10) || trained) || `SAME(y_acc_i));
      assert (!(settled(busy, age, 10) || trained) || `SAME(y_acc_q));
      for (int w = 0; w < 4; w++) begin
        assert (!word_settled[w] || original.obs_wdata[32*w +: 32] == mutant.obs_wdata[32*w +: 32]);
      end
    end
  end

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_lane
    always_comb begin
      if (reset_seen) begin
        assert (!(settled(busy, age, 1) || trained) || `LANE_SAME(first_select));
        assert (!(settled(busy, age, 1) || trained) || `LANE_SAME(last_select));
        assert (!(settled(busy, age, 2) || trained) || `LANE_SAME(first_multiply));
        assert (!(settled(busy, age, 2) || trained) || `LANE_SAME(last_multiply));
        assert (!(settled(busy, age, 3) || trained) || `LANE_SAME(first_product));
        assert (!(settled(busy, age, 3) || trained) || `LANE_SAME(last_product));
        assert (!(settled(busy, age, 4) || trained) || `LANE_SAME(pass_done));
        assert (!(settled(busy, age, 6) || trained) || `LANE_SAME(a_i));
        assert (!(settled(busy, age, 6) || trained) || `LANE_SAME(a_q));
        assert (!(settled(busy, age, 6) || trained) || `LANE_SAME(b_i));
        assert (!(settled(busy, age, 6) || trained) || `LANE_SAME(b_q));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(real_ii_high));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(real_ii_low));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(real_qq_high));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(real_qq_low));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(imag_iq_high));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(imag_iq_low));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(imag_qi_high));
        assert (!(settled(busy, age, 7) || trained) || `LANE_SAME(imag_qi_low));
        assert (!(settled(busy, age, 8) || trained) || `LANE_SAME(product_i));
        assert (!(settled(busy, age, 8) || trained) || `LANE_SAME(product_q));
        assert (!(settled(busy, age, 9) || trained) || `LANE_SAME(acc_i));
        assert (!(settled(busy, age, 9) || trained) || `LANE_SAME(acc_q));
        assert (!trained || `LANE_SAME(hold_i));
        assert (!trained || `LANE_SAME(hold_q));

        // Lane controls against the sequencer
        assert (!(settled(busy, age, 1) || trained) || original.g_lane[l].u_lane.first_select == (running && sample == 10'd6));
        assert (!(settled(busy, age, 2) || trained) || original.g_lane[l].u_lane.first_multiply == (running && sample == 10'd7));
        assert (!(settled(busy, age, 3) || trained) || original.g_lane[l].u_lane.first_product == (running && sample == 10'd8));
        assert (!(settled(busy, age, 1) || trained) || original.g_lane[l].u_lane.last_select == writeback_pipe[5]);
        assert (!(settled(busy, age, 2) || trained) || original.g_lane[l].u_lane.last_multiply == writeback_pipe[6]);
        assert (!(settled(busy, age, 3) || trained) || original.g_lane[l].u_lane.last_product == writeback_pipe[7]);
        assert (!(settled(busy, age, 4) || trained) || original.g_lane[l].u_lane.pass_done == writeback_pipe[8]);

        // Drained after the last pass: the lane's job, then its next
        // selects. The selects themselves hold until the next pass's
        // window, so the operands drain with the window's taps below.
        assert (!drained(1, busy, trained, waiting, final_pipe) || !sequencer.lane_valid[l]);
        assert (!drained(1, busy, trained, waiting, final_pipe) || !sequencer.lane_comb[l]);
        assert (!drained(2, busy, trained, waiting, final_pipe) || sequencer.next_sel_a[l] == '0);
        assert (!drained(2, busy, trained, waiting, final_pipe) || sequencer.next_sel_b[l] == '0);

        assert (!drained(9, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.a_i == '0);
        assert (!drained(9, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.a_q == '0);
        assert (!drained(9, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.b_i == '0);
        assert (!drained(9, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.b_q == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.real_ii_high == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.real_ii_low == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.real_qq_high == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.real_qq_low == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.imag_iq_high == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.imag_iq_low == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.imag_qi_high == '0);
        assert (!drained(10, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.imag_qi_low == '0);
        assert (!drained(11, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.product_i == '0);
        assert (!drained(11, busy, trained, waiting, final_pipe) || original.g_lane[l].u_lane.product_q == '0);

        // No combining once its passes are over
        if (l < COMB_LANES) begin
          assert (!(pass == 7'(COMB_PASSES) && sample >= 10'd1) || !sequencer.lane_comb[l]);
          assert (!(pass == 7'(COMB_PASSES) && sample >= 10'd2) || !sequencer.next_sel_a[l][TERMS]);
          assert (!(pass == 7'(COMB_PASSES) && sample >= 10'd2) || !sequencer.next_sel_b[l][TERMS+1]);
          assert (!(pass == 7'(COMB_PASSES) && sample >= 10'd5) || !sel_a[l][TERMS]);
          assert (!(pass == 7'(COMB_PASSES) && sample >= 10'd5) || !sel_b[l][TERMS+1]);
          assert (!(pass > 7'(COMB_PASSES)) || !sequencer.lane_comb[l]);
          assert (!(pass > 7'(COMB_PASSES)) || !sequencer.next_sel_a[l][TERMS]);
          assert (!(pass > 7'(COMB_PASSES)) || !sequencer.next_sel_b[l][TERMS+1]);
          assert (!(pass > 7'(COMB_PASSES) || (trained && !settled(busy, age, 5))) || !sel_a[l][TERMS]);
          assert (!(pass > 7'(COMB_PASSES) || (trained && !settled(busy, age, 5))) || !sel_b[l][TERMS+1]);
        end
      end
    end
  end

  // Array controls against the sequencer
  always_comb begin
    if (reset_seen) begin
      for (int i = 0; i < 4; i++) begin
        assert (original.comb_valid_pipe[i] == combining_ago(i + 6, running, pass, sample));
        assert (original.comb_first_pipe[i] == (combining_ago(i + 6, running, pass, sample) && slot_ago(i + 6, sample) == 2'd0));
        assert (original.comb_last_pipe[i] == (combining_ago(i + 6, running, pass, sample) && slot_ago(i + 6, sample) == 2'd3));
      end
      assert (original.y_done == (combining_ago(10, running, pass, sample) && slot_ago(10, sample) == 2'd3));
      assert (!original.obs_write || combining_ago(11, running, pass, sample));
      assert (original.obs_addr == '0 || original.obs_write);
      assert (!(pass > 7'(COMB_PASSES) || (trained && !settled(busy, age, 5))) || original.weight_was_read == '0);
      for (int w = 0; w < 4; w++) begin
        assert (!(busy && 3'(w) >= 3'd4 - 3'(original.y_count)) || word_settled[w]);
      end
      assert (!(busy && original.obs_write) || word_settled == 4'hf);

      // Drained after the last pass. The last load fills the words at the
      // pass's end, and they shift out one a sequencer edge.
      for (int o = 0; o < ORDERS; o++) begin
        assert (!drained(1, busy, trained, waiting, final_pipe) || original.basis_word[o][127:96] == '0);
        assert (!drained(2, busy, trained, waiting, final_pipe) || original.basis_word[o][127:64] == '0);
        assert (!drained(3, busy, trained, waiting, final_pipe) || original.basis_word[o][127:32] == '0);
      end
      assert (!drained(1, busy, trained, waiting, final_pipe) || original.obs_word[127:96] == '0);
      assert (!drained(2, busy, trained, waiting, final_pipe) || original.obs_word[127:64] == '0);
      assert (!drained(3, busy, trained, waiting, final_pipe) || original.obs_word[127:32] == '0);
      assert (!drained(4, busy, trained, waiting, final_pipe) || original.basis_word == '0);
      assert (!drained(4, busy, trained, waiting, final_pipe) || original.obs_word == '0);
      assert (!drained(5, busy, trained, waiting, final_pipe) || original.observation == '0);
      for (int t = 0; t < TAPS; t++) begin
        for (int o = 0; o < ORDERS; o++) begin
          assert (!drained(5 + t, busy, trained, waiting, final_pipe) || original.tap[o][t] == '0);
        end
      end
      assert (!drained(12, busy, trained, waiting, final_pipe) || original.tree_i == '0);
      assert (!drained(12, busy, trained, waiting, final_pipe) || original.tree_q == '0);
    end
  end

  // Sequencer state
  always_comb begin
    if (reset_seen) begin
      assert (!(busy && age != 4'd15) || (running && pass == '0 && sample == 10'(age)));
      assert (!running || busy);
      assert (!trained || busy || pass > 7'(COMB_PASSES));
      assert (writeback_pipe == '0 || busy);
      assert ((final_pipe & ~writeback_pipe) == '0);
      assert (sequencer.last_pipe == writeback_pipe[4:0]);
      assert (sequencer.final_pipe == '0 || (busy && !running));
      assert ((final_pipe & (final_pipe - 1)) == '0);
      assert (!waiting || (!running && final_pipe == '0));
      assert (!waiting || writeback_pipe == '0);
      assert (running || writeback_pipe == final_pipe);
      assert ((writeback_pipe & (writeback_pipe - 1)) == '0);
      assert (!busy || running || waiting || final_pipe != '0);

      // Trained once the first pass is written back, which is long after
      // the accumulators settled
      assert (writeback_pipe == '0 || age == 4'd15);
      assert (writeback_pipe[11:9] == '0 || trained);
      assert (final_pipe == '0 || trained);
      assert (!waiting || busy);
      assert (!waiting || trained);
      assert (!busy || pass < 7'd2 || trained);
      assert (!(pass == 7'd1 && sample >= 10'd10) || trained);

      // The write-back pipe holds the end of the pass before, for twelve
      // edges into the next one
      assert (!(running && pass != '0 && sample < 10'd12) || writeback_pipe == (12'd1 << sample));
      assert (!(running && (pass == '0 || sample >= 10'd12)) || writeback_pipe == '0);

      // Weight reads end with the combining passes
      assert (!(pass > 7'(COMB_PASSES) || (pass == 7'(COMB_PASSES) && sample >= 10'd1)) || sequencer.weight_read_delay[0] == '0);
      assert (!(pass > 7'(COMB_PASSES) || (pass == 7'(COMB_PASSES) && sample >= 10'd2)) || sequencer.weight_read_delay[1] == '0);
      assert (!(pass > 7'(COMB_PASSES) || (pass == 7'(COMB_PASSES) && sample >= 10'd3)) || sequencer.weight_read == '0);
      assert (!(pass > 7'(COMB_PASSES) || (pass == 7'(COMB_PASSES) && sample >= 10'd4)) || weight_valid == '0);

      assert (running || sequencer.weight_read_delay == '0);
      assert (running || sequencer.weight_read == '0);
      assert (running || weight_valid == '0);

      // and start empty: the first read of a set reaches weight_valid four
      // edges after the start
      assert (!(running && pass == '0 && sample < 10'd1) || sequencer.weight_read_delay[0] == '0);
      assert (!(running && pass == '0 && sample < 10'd2) || sequencer.weight_read_delay[1] == '0);
      assert (!(running && pass == '0 && sample < 10'd3) || sequencer.weight_read == '0);
      assert (!(running && pass == '0 && sample < 10'd4) || weight_valid == '0);

      // Pass counters: idle at the first or past the last pass, and the
      // job base that the passes before this one have used
      assert (running || (sample == '0 && (pass == '0 || pass == 7'(PASSES))));
      assert (!running || pass < 7'(PASSES));
      assert (!(busy && !running) || pass == 7'(PASSES));
      assert (sequencer.job_base == ((pass < 7'(COMB_PASSES)) ? 8'(pass) * 8'(SIDE_LANES)
                                     : 8'(COMB_PASSES * SIDE_LANES) + 8'(pass - 7'(COMB_PASSES)) * 8'(MAC_LANES)));

      // Lane jobs: a valid job is a real one, and combining lanes are
      // those of a combining pass, which ends one edge before they do
      for (int l = 0; l < MAC_LANES; l++) begin
        assert (!sequencer.lane_valid[l] || sequencer.lane_job[l] < 8'(JOBS));
        assert (!sequencer.lane_comb[l] || (l < COMB_LANES && pass <= 7'(COMB_PASSES)));
        assert (!(sequencer.lane_comb[l] && pass == 7'(COMB_PASSES)) || (running && sample == '0));
      end
      assert (!(pass > 7'(COMB_PASSES)) || sequencer.weight_read_delay == '0);
      assert (!(pass > 7'(COMB_PASSES)) || sequencer.weight_read == '0);
      assert (!(pass > 7'(COMB_PASSES)) || weight_valid == '0);
      for (int i = 0; i < 5; i++) begin
        assert (sequencer.first_pipe[i] == (running && sample == 10'(i + 1)));
        assert (sequencer.comb_valid_pipe[i] == combining_ago(i + 1, running, pass, sample));
        assert (sequencer.comb_first_pipe[i] == (combining_ago(i + 1, running, pass, sample) && slot_ago(i + 1, sample) == 2'd0));
        assert (sequencer.comb_last_pipe[i] == (combining_ago(i + 1, running, pass, sample) && slot_ago(i + 1, sample) == 2'd3));
      end
      for (int i = 0; i < 3; i++) begin
        assert (sequencer.load_pipe[i] == (running && sample[1:0] == 2'(i + 1)));
      end
    end
  end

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
