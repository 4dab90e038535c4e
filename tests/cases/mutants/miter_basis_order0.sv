// Miter of the basis generator's order 0 write and its mutant at the pins
// of the four basis memories, where dpd_tile joins the generator's write
// port and the sequencer's read port by OR. The generator starts one cycle
// after a reference capture ends. The core registers refuse a training
// start while a reference capture is armed or under way or the generator is
// busy, and a capture arm while training is busy. Those units run here as
// in the tile, on their clocks and gates, so the miter can show that the
// sequencer never reads a basis memory while the generator is reset or
// started.
//
// The patch changes only the write of order 0, so the miter takes that
// block from each copy of basis_gen and feeds both from one generator,
// which gives the other orders, the word register and the busy flag. The
// crossing raises cb_req for one cycle per transfer and never in two cycles
// running, which the miter of mutant 106 proves.

module miter_basis_order0
  import dpd_pkg::*;
(
  input  logic         core_rst_n,
  input  logic         scan_en,

  // core side of the crossing
  input  logic         cb_req,
  input  logic         cb_write,
  input  logic [15:0]  cb_addr,
  input  logic [31:0]  cb_wdata,
  input  logic [3:0]   cb_strb,

  // other units
  input  logic         clear_busy,
  input  logic         writeback_busy,
  input  logic         swap_pending,
  input  logic [3:0]   table_bank,
  input  logic         gt_ack,
  input  logic [27:0]  gt_rdata,
  input  logic         wt_ack,
  input  logic [31:0]  wt_rdata,
  input  logic         gr_ack,
  input  logic [31:0]  gr_rdata,

  // south and reference ports
  input  logic [13:0]  obs_i,
  input  logic [13:0]  obs_q,
  input  logic [3:0]   obs_chain,
  input  logic         obs_valid,
  input  logic         obs_frame,
  input  logic         ref_valid,
  input  logic         ref_first,
  input  logic [15:0]  ref_i,
  input  logic [15:0]  ref_q,

  // reference memory
  input  logic [127:0] ref_rdata
);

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
  logic        basis_busy;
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

  // Gate flops and gates of the capture unit, the generator and the
  // sequencer, as in dpd_tile
  logic capture_busy;
  logic basis_running;
  logic seq_busy;
  logic ref_done;
  logic ref_start_out;
  logic train_start_q;
  logic basis_start_q;
  logic enable_capture;
  logic enable_basis;
  logic enable_seq;
  logic clk_capture;
  logic clk_basis;
  logic clk_seq;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      train_start_q <= 1'b0;
      basis_start_q <= 1'b0;
      enable_capture <= 1'b1;
      enable_basis <= 1'b1;
      enable_seq <= 1'b1;
    end else begin
      train_start_q <= train_start;
      basis_start_q <= ref_done;
      enable_capture <= capture_write || (|armed_chains) || armed_ref || capture_busy;
      enable_basis <= ref_done || basis_start_q || basis_running;
      enable_seq <= train_start || train_start_q || seq_busy;
    end
  end

  clock_gate u_cg_capture (.clk(clk_core), .enable(enable_capture), .test_enable(scan_en), .gated_clk(clk_capture));
  clock_gate u_cg_basis   (.clk(clk_core), .enable(enable_basis),   .test_enable(scan_en), .gated_clk(clk_basis));
  clock_gate u_cg_seq     (.clk(clk_core), .enable(enable_seq),     .test_enable(scan_en), .gated_clk(clk_seq));

  assign basis_busy = ref_done || basis_start_q || basis_running;
  assign train_busy = train_start_q || seq_busy;

  // Captures
  logic              frame_q;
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

  // Generator front, shared by both copies
  logic                     ref_read;
  logic [7:0]               ref_read_addr;
  logic [ORDERS-1:0]        front_write;
  logic [ORDERS-1:0][7:0]   front_addr;
  logic [ORDERS-1:0][127:0] front_wdata;

  basis_gen u_basis (
    .clk         (clk_basis),
    .rst_n       (core_rst_n),
    .start       (basis_start_q),
    .busy        (),
    .ref_read    (ref_read),
    .ref_addr    (ref_read_addr),
    .ref_rdata   (ref_rdata),
    .basis_write (front_write),
    .basis_addr  (front_addr),
    .basis_wdata (front_wdata)
  );

  // Order 0 of both copies
  if (1) begin : original
    logic                   clk;
    logic                   rst_n;
    logic                   start;
    logic [2:0]             load_pipe;
    logic [ORDERS-1:0]      basis_write;
    logic [ORDERS-1:0][7:0] basis_addr;

    assign clk = clk_basis;
    assign rst_n = core_rst_n;
    assign start = basis_start_q;
    assign load_pipe = u_basis.load_pipe;

`include "basis_gen_original.svh"
  end

  if (1) begin : mutant
    logic                   clk;
    logic                   rst_n;
    logic                   start;
    logic [2:0]             load_pipe;
    logic [ORDERS-1:0]      basis_write;
    logic [ORDERS-1:0][7:0] basis_addr;

    assign clk = clk_basis;
    assign rst_n = core_rst_n;
    assign start = basis_start_q;
    assign load_pipe = u_basis.load_pipe;

`include "basis_gen_mutant.svh"
  end

  assign basis_running = u_basis.busy;

  // Sequencer
  logic                            basis_read;
  logic [7:0]                      basis_read_addr;
  logic                            obs_read;
  logic [7:0]                      obs_read_addr;
  logic [CHAINS-1:0]               cap_read;
  logic [3:0][7:0]                 cap_read_addr;
  logic [3:0]                      weight_read;
  logic [3:0][7:0]                 weight_read_addr;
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
    .basis_addr      (basis_read_addr),
    .obs_read        (obs_read),
    .obs_addr        (obs_read_addr),
    .cap_read        (cap_read),
    .cap_addr        (cap_read_addr),
    .weight_read     (weight_read),
    .weight_addr     (weight_read_addr),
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

  // Basis memory pins, joined as in dpd_tile. Orders 1 to 3 and the data of
  // order 0 come from the shared generator.
  logic [ORDERS-1:0]        mem_write [2];
  logic [ORDERS-1:0][7:0]   mem_write_addr [2];
  logic [ORDERS-1:0][127:0] mem_wdata [2];
  logic [ORDERS-1:0]        mem_ce [2];
  logic [ORDERS-1:0][7:0]   mem_addr [2];

  assign mem_write[0] = {front_write[ORDERS-1:1], original.basis_write[0]};
  assign mem_write[1] = {front_write[ORDERS-1:1], mutant.basis_write[0]};
  assign mem_write_addr[0] = {front_addr[ORDERS-1:1], original.basis_addr[0]};
  assign mem_write_addr[1] = {front_addr[ORDERS-1:1], mutant.basis_addr[0]};
  assign mem_wdata[0] = front_wdata;
  assign mem_wdata[1] = front_wdata;

  for (genvar c = 0; c < 2; c++) begin : g_pins
    for (genvar o = 0; o < ORDERS; o++) begin : g_order
      assign mem_ce[c][o] = mem_write[c][o] | basis_read;
      assign mem_addr[c][o] = mem_write_addr[c][o] | basis_read_addr;
    end
  end

  // Reset first. It must last until the opened gates pass an edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && u_cg_capture.u_icg.enable_latched && u_cg_basis.u_icg.enable_latched && u_cg_seq.u_icg.enable_latched) begin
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

  always_comb begin
    if (power_up) begin
      assume (`SAME(basis_write[0]) && `SAME(basis_addr[0]) && `SAME(order0_word));
    end
  end

  // Memory pins. A macro takes its address only while ce is high.
  always_comb begin
    if (reset_seen) begin
      assert (mem_ce[0] == mem_ce[1]);
      assert (mem_write[0] == mem_write[1]);
      assert (mem_wdata[0] == mem_wdata[1]);
      for (int o = 0; o < ORDERS; o++) begin
        assert (!mem_ce[0][o] || mem_addr[0][o] == mem_addr[1][o]);
      end
    end
  end

  // Order 0 state. The copies differ only in the idle address after a reset
  // or a start, until the generator's next edge, and the sequencer does not
  // read then.
  always_comb begin
    assert (`SAME(basis_write[0]) && `SAME(order0_word));
    if (reset_seen && !`SAME(basis_addr[0])) begin
      assert (original.basis_addr[0] == 8'd0 && mutant.basis_addr[0] == 8'd32);
      assert (!original.basis_write[0]);
      assert (enable_basis);
      assert (!basis_read && !u_seq.running);
    end
  end

  // Training excludes a reference capture and the generator
  logic train_side;
  logic basis_side;

  assign train_side = train_start || train_start_q || seq_busy;
  assign basis_side = (capture_write && capture_ref) || armed_ref || ref_active || ref_done || basis_start_q || basis_running;

  always_comb begin
    if (reset_seen) begin
      // Commands
      assert (!train_start || cb_req_prev);
      assert (!capture_write || cb_req_prev);
      assert (!train_start || (!train_start_q && !seq_busy));
      assert (!train_start_q || !seq_busy);
      assert (!(train_side && basis_side));
      assert (!train_side || !enable_basis);

      // Gates
      assert (!(armed_ref || ref_active || ref_done) || enable_capture);
      assert (!(basis_start_q || basis_running) || enable_basis);
      assert (!(train_start_q || seq_busy) || enable_seq);

      // Sequencer: a basis read follows each word of a running pass
      assert (basis_read == u_seq.load_pipe[0]);
      assert (u_seq.load_pipe == ((u_seq.running && u_seq.sample[1:0] != 2'd0) ? 3'(3'b001 << (u_seq.sample[1:0] - 2'd1)) : 3'b000));
      assert (!u_seq.running || seq_busy);
      assert (u_seq.final_pipe == '0 || (seq_busy && !u_seq.running));
      assert (!u_seq.waiting || (!u_seq.running && u_seq.final_pipe == '0));
      assert ((u_seq.final_pipe & (u_seq.final_pipe - 1)) == '0);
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
