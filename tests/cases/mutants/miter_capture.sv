// Miter of capture memory 3 and its mutant, followed as far as the MAC lanes.
// The write flag and address of the memory come from the capture unit and
// the write stage of dpd_tile, its read flag from the sequencer, and the
// refusal of starts and arms from the core registers, all on the clocks
// and gates of the tile. Both memories see the same pins, so their macros
// give the same word, which is one free input here. The memory's read data
// reaches the tile only through the capture group's OR tree into the MAC
// array, which is instantiated once behind each memory.
//
// A lane takes the capture sample only through bit TERMS of sel_a, and
// every other input of a lane is shared, so the lanes agree while the
// samples that they take agree. The lanes are therefore views that take
// nothing, and the miter asserts the samples equal wherever a lane takes
// one. The crossing raises cb_req for one cycle per transfer and never in
// two cycles running, which the miter of mutant 106 proves.

module miter_capture
  import dpd_pkg::*;
(
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // core side of the crossing
  input  logic                     cb_req,
  input  logic                     cb_write,
  input  logic [15:0]              cb_addr,
  input  logic [31:0]              cb_wdata,
  input  logic [3:0]               cb_strb,

  // other units
  input  logic                     basis_busy,
  input  logic                     clear_busy,
  input  logic                     writeback_busy,
  input  logic                     swap_pending,
  input  logic [3:0]               table_bank,
  input  logic                     gt_ack,
  input  logic [27:0]              gt_rdata,
  input  logic                     wt_ack,
  input  logic [31:0]              wt_rdata,
  input  logic                     gr_ack,
  input  logic [31:0]              gr_rdata,

  // south and reference ports
  input  logic [13:0]              obs_i,
  input  logic [13:0]              obs_q,
  input  logic [3:0]               obs_chain,
  input  logic                     obs_valid,
  input  logic                     obs_frame,
  input  logic                     ref_valid,
  input  logic                     ref_first,
  input  logic [15:0]              ref_i,
  input  logic [15:0]              ref_q,

  // memories
  input  logic [127:0]             macro_word,
  input  logic [7:0]               cap_mem_addr,
  input  logic [127:0]             cap_mem_wdata,
  input  logic [127:0]             group_others,
  input  logic [2:0][127:0]        other_groups,
  input  logic [ORDERS-1:0][127:0] basis_rdata,
  input  logic [127:0]             obs_rdata,
  input  logic [3:0][31:0]         weight_rdata
);

  localparam int COMB_PASSES = CHAINS / COMB_LANES;
  localparam int SIDE_LANES = MAC_LANES - COMB_LANES;
  localparam int PASSES = COMB_PASSES + (JOBS - COMB_PASSES * SIDE_LANES + MAC_LANES - 1) / MAC_LANES;

  // Core clock
  logic clk_core;

  formal_clock_source u_clock (.clk(clk_core));

  // Core registers
  logic        cb_ack;
  logic [31:0] cb_rdata;
  logic        rate_n;
  logic        mute;
  logic        bypass;
  logic        ref_src;
  logic [11:0] loop_delay;
  logic [5:0]  beam;
  logic        gram_bank;
  logic        capture_write;
  logic [15:0] capture_chains;
  logic        capture_ref;
  logic [2:0]  capture_strb;
  logic        train_start;
  logic        gram_clear;
  logic        swap_arm;
  logic [15:0] armed_chains;
  logic        armed_ref;
  logic        ref_active;
  logic        obs_active;
  logic [3:0]  obs_chain_status;
  logic        train_busy;
  logic [31:0] train_cycles;
  logic        gt_req;
  logic        gt_write;
  logic [1:0]  gt_table;
  logic [5:0]  gt_entry;
  logic [27:0] gt_wdata;
  logic        wt_req;
  logic        wt_write;
  logic [9:0]  wt_addr;
  logic [31:0] wt_wdata;
  logic        gr_req;
  logic [9:0]  gr_addr;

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
    .capture_strb     (capture_strb),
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

  // Gate flops and gates of the capture unit, the sequencer and the MAC
  // array, as in dpd_tile
  logic capture_busy;
  logic seq_busy;
  logic train_start_q;
  logic enable_capture;
  logic enable_mac;
  logic enable_seq;
  logic clk_capture;
  logic clk_mac;
  logic clk_seq;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      train_start_q <= 1'b0;
      enable_capture <= 1'b1;
      enable_mac <= 1'b1;
      enable_seq <= 1'b1;
    end else begin
      train_start_q <= train_start;
      enable_capture <= capture_write || (|armed_chains) || armed_ref || capture_busy;
      enable_mac <= train_start || train_start_q || seq_busy;
      enable_seq <= train_start || train_start_q || seq_busy;
    end
  end

  clock_gate u_cg_capture (.clk(clk_core), .enable(enable_capture), .test_enable(scan_en), .gated_clk(clk_capture));
  clock_gate u_cg_mac     (.clk(clk_core), .enable(enable_mac),     .test_enable(scan_en), .gated_clk(clk_mac));
  clock_gate u_cg_seq     (.clk(clk_core), .enable(enable_seq),     .test_enable(scan_en), .gated_clk(clk_seq));

  assign train_busy = train_start_q || seq_busy;

  // Captures
  logic              frame_q;
  logic              ref_done;
  logic              ref_start_out;
  logic              ref_valid_out;
  logic              ref_first_out;
  logic [15:0]       ref_i_out;
  logic [15:0]       ref_q_out;
  logic [CHAINS-1:0] cap_write;
  logic [7:0]        cap_write_addr;
  logic [127:0]      cap_wdata;
  logic              ref_write;
  logic [7:0]        ref_write_addr;
  logic [127:0]      ref_wdata;

  capture_ctrl u_capture (
    .clk              (clk_core),
    .gated_clk        (clk_capture),
    .rst_n            (core_rst_n),
    .obs_i            (obs_i),
    .obs_q            (obs_q),
    .obs_chain        (obs_chain),
    .obs_valid        (obs_valid),
    .obs_frame        (obs_frame),
    .frame_q          (frame_q),
    .capture_write    (capture_write),
    .capture_chains   (capture_chains),
    .capture_ref      (capture_ref),
    .capture_strb     (capture_strb),
    .loop_delay       (loop_delay),
    .basis_busy       (basis_busy),
    .armed_chains     (armed_chains),
    .armed_ref        (armed_ref),
    .ref_active       (ref_active),
    .obs_active       (obs_active),
    .obs_chain_status (obs_chain_status),
    .ref_done         (ref_done),
    .busy             (capture_busy),
    .ref_start        (ref_start_out),
    .ref_valid        (ref_valid),
    .ref_first        (ref_first),
    .ref_i            (ref_i),
    .ref_q            (ref_q),
    .cap_write        (cap_write),
    .cap_addr         (cap_write_addr),
    .cap_wdata        (cap_wdata),
    .ref_write        (ref_write),
    .ref_addr         (ref_write_addr),
    .ref_wdata        (ref_wdata)
  );

  // Write stage of chain 3
  logic cap_group_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cap_group_write <= 1'b0;
    end else begin
      cap_group_write <= cap_write[3];
    end
  end

  // Sequencer
  logic                            basis_read;
  logic [7:0]                      basis_addr;
  logic                            obs_read;
  logic [7:0]                      obs_read_addr;
  logic [CHAINS-1:0]               cap_read;
  logic [3:0][7:0]                 cap_read_addr;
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

  train_seq u_seq (
    .clk             (clk_seq),
    .rst_n           (core_rst_n),
    .start           (train_start_q),
    .beam            (beam),
    .writeback_busy  (writeback_busy),
    .busy            (seq_busy),
    .train_cycles    (train_cycles),
    .basis_read      (basis_read),
    .basis_addr      (basis_addr),
    .obs_read        (obs_read),
    .obs_addr        (obs_read_addr),
    .cap_read        (cap_read),
    .cap_addr        (cap_read_addr),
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

  // Capture memory 3 and its mutant
  logic [127:0] cap_rdata [2];

  sram_256x128 original (
    .clk   (clk_core),
    .ce    (cap_group_write | cap_read[3]),
    .we    (cap_group_write),
    .addr  (cap_mem_addr),
    .wdata (cap_mem_wdata),
    .rdata (cap_rdata[0])
  );

  sram_256x128_mutant #(.WRITE_READS(1'b1)) mutant (
    .clk   (clk_core),
    .ce    (cap_group_write | cap_read[3]),
    .we    (cap_group_write),
    .addr  (cap_mem_addr),
    .wdata (cap_mem_wdata),
    .rdata (cap_rdata[1])
  );

  // MAC arrays behind each memory
  logic [3:0][127:0]               cap_group_rdata [2];
  logic                            obs_write [2];
  logic [7:0]                      obs_write_addr [2];
  logic [127:0]                    obs_wdata [2];
  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i [2];
  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    assign cap_group_rdata[c] = {cap_rdata[c] | group_others, other_groups};

    mac_array u_mac (
      .clk             (clk_mac),
      .rst_n           (core_rst_n),
      .start           (train_start_q),
      .basis_rdata     (basis_rdata),
      .obs_rdata       (obs_rdata),
      .cap_group_rdata (cap_group_rdata[c]),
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
      .obs_write       (obs_write[c]),
      .obs_addr        (obs_write_addr[c]),
      .obs_wdata       (obs_wdata[c]),
      .hold_i          (hold_i[c]),
      .hold_q          (hold_q[c])
    );
  end

  // Reset first. It must last until the opened gates pass an edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && u_cg_capture.u_icg.enable_latched && u_cg_mac.u_icg.enable_latched && u_cg_seq.u_icg.enable_latched) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!core_rst_n);
    end
  end

  // No request in two cycles running
  logic cb_req_prev = 1'b0;

  always_ff @(posedge clk_core) begin
    cb_req_prev <= cb_req;
  end

  always_comb begin
    assume (!(cb_req && cb_req_prev));
  end

  // Both copies power up alike
  logic power_up = 1'b1;

  always_ff @(posedge clk_core) begin
    power_up <= 1'b0;
  end

  `define SAME(name) (original.name == mutant.name)
  `define MAC_SAME(name) (g_copy[0].u_mac.name == g_copy[1].u_mac.name)

  always_comb begin
    if (power_up) begin
      assume (`SAME(read_issued_q));
      assume (`SAME(rdata_q));
      assume (`MAC_SAME(capture_sample));
      assume (`MAC_SAME(capture_transport));
    end
  end

  // Lanes: a sample is taken only where it agrees
  for (genvar l = 0; l < COMB_LANES; l++) begin : g_lanes
    always_comb begin
      if (reset_seen && sel_a[l][TERMS]) begin
        assert (g_copy[0].u_mac.g_lane[l].lane_sample == g_copy[1].u_mac.g_lane[l].lane_sample);
      end
    end
  end

  // The memory and the array differ only in chain 3's words, for a few
  // edges after a write to that memory, and no write comes near a training
  logic       running;
  logic [6:0] pass;
  logic [9:0] sample;

  assign running = u_seq.running;
  assign pass = u_seq.pass;
  assign sample = u_seq.sample;

  always_comb begin
    assert (`MAC_SAME(capture_sample[0]) && `MAC_SAME(capture_sample[1]) && `MAC_SAME(capture_sample[2]));
    assert (`MAC_SAME(capture_transport[0]) && `MAC_SAME(capture_transport[1]) && `MAC_SAME(capture_transport[2]));

    if (reset_seen) begin
      assert (`SAME(read_issued_q) || !seq_busy);
      assert (`SAME(rdata_q) || !running || (pass == '0 && sample == '0));
      assert (`MAC_SAME(capture_sample[3]) || !running || (pass == '0 && sample <= 10'd1));
      assert (`MAC_SAME(capture_transport[3]) || !running || (pass == '0 && sample <= 10'd2));

      // Captures and training exclude each other
      assert (!train_start || cb_req_prev);
      assert (!capture_write || cb_req_prev);
      assert (!train_start || (!train_start_q && !seq_busy));
      assert (!train_start_q || !seq_busy);
      assert (!capture_write || (!train_start && !train_start_q && !seq_busy));
      assert (!(armed_chains != '0 || obs_active) || (!train_start && !train_start_q && !seq_busy));
      assert (cap_write == '0 || (!train_start && !train_start_q && !seq_busy));
      assert (cap_write == '0 || enable_capture);
      assert (!cap_group_write || (!train_start_q && !seq_busy));

      // Gates of the sequencer and the MAC array
      assert (enable_mac == enable_seq);
      assert (u_cg_mac.u_icg.enable_latched == u_cg_seq.u_icg.enable_latched);

      // Sequencer: the capture sample is taken from the sixth edge of the
      // first pass to the fifth edge after the combining passes
      assert (!running || seq_busy);
      assert (u_seq.final_pipe == '0 || (seq_busy && !running));
      assert ((u_seq.final_pipe & (u_seq.final_pipe - 1)) == '0);
      assert (!u_seq.waiting || (!running && u_seq.final_pipe == '0));
      assert (!seq_busy || running || u_seq.waiting || u_seq.final_pipe != '0);
      assert (!(seq_busy && !running) || pass == 7'(PASSES));
      assert (!running || pass < 7'(PASSES));
      assert (running || (sample == '0 && (pass == '0 || pass == 7'(PASSES))));
      for (int i = 0; i < 5; i++) begin
        assert (u_seq.first_pipe[i] == (running && sample == 10'(i + 1)));
      end
      for (int l = 0; l < COMB_LANES; l++) begin
        assert (!u_seq.lane_valid[l] || u_seq.lane_job[l] < 8'(JOBS));
        assert (!(running && (pass > 7'(COMB_PASSES) || (pass == 7'(COMB_PASSES) && sample >= 10'd1))) || !u_seq.lane_comb[l]);
        assert (!(running && (pass > 7'(COMB_PASSES) || (pass == 7'(COMB_PASSES) && sample >= 10'd2))) || !u_seq.next_sel_a[l][TERMS]);
        assert (!sel_a[l][TERMS] || (running && pass <= 7'(COMB_PASSES)));
        assert (!sel_a[l][TERMS] || !(pass == '0 && sample < 10'd5));
        assert (!sel_a[l][TERMS] || !(pass == 7'(COMB_PASSES) && sample >= 10'd5));
      end
    end
  end

  `undef SAME
  `undef MAC_SAME

endmodule

// Proof view of the capture macro: the word of the miter's input
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = miter_capture.macro_word;

endmodule

// Proof view of a MAC lane, which takes nothing
module mac_lane
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic [TERMS-1:0][31:0] window,
  input  logic [31:0]            observation,
  input  logic [31:0]            comb_sample,
  input  logic [31:0]            comb_weight,
  input  logic [TERMS:0]         sel_a,
  input  logic [TERMS+1:0]       sel_b,
  input  logic                   first,
  input  logic                   last,
  output logic signed [32:0]     product_i,
  output logic signed [32:0]     product_q,
  output logic [ACC_W-1:0]       hold_i,
  output logic [ACC_W-1:0]       hold_q
);

  assign product_i = '0;
  assign product_q = '0;
  assign hold_i = '0;
  assign hold_q = '0;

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
