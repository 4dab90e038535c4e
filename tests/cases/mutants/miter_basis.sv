// Miter of the training sequencer and its mutant with the read registers of
// the four basis memories, cut at the macro pins. Besides the sequencer's
// other ports, the tile sees basis_read only through these memories, whose
// read data only the MAC array takes, on its own clock edges under
// window_load. Both give a macro the same writes and the same read address,
// so the macro words are one free input, taken only after a read. The
// memories run on the core clock and the sequencer behind its gate, so the
// gate and its enable are modelled as in dpd_tile.

module miter_basis
  import dpd_pkg::*;
(
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            train_start,
  input  logic [5:0]                      beam,
  input  logic                            writeback_busy,
  input  logic [ORDERS-1:0]               basis_write,
  input  logic [ORDERS-1:0][7:0]          basis_write_addr,
  input  logic [ORDERS-1:0][127:0]        basis_wdata,
  input  logic [ORDERS-1:0][127:0]        macro_word
);

  // Core clock
  logic clk;

  formal_clock_source u_clock (.clk(clk));

  // Sequencer clock gate, as in dpd_tile. The MAC array's gate has the
  // same enable, so its clock is clk_seq.
  logic train_start_q;
  logic enable_seq;
  logic clk_seq;
  logic seq_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_start_q <= 1'b0;
      enable_seq <= 1'b1;
    end else begin
      train_start_q <= train_start;
      enable_seq <= train_start || train_start_q || seq_busy;
    end
  end

  clock_gate u_cg_seq (.clk(clk), .enable(enable_seq), .test_enable(scan_en), .gated_clk(clk_seq));

  // Sequencers
  logic                            busy [2];
  logic [31:0]                     train_cycles [2];
  logic                            basis_read [2];
  logic [7:0]                      basis_addr [2];
  logic                            obs_read [2];
  logic [7:0]                      obs_addr [2];
  logic [CHAINS-1:0]               cap_read [2];
  logic [3:0][7:0]                 cap_addr [2];
  logic [3:0]                      weight_read [2];
  logic [3:0][7:0]                 weight_addr [2];
  logic                            window_load [2];
  logic                            window_first [2];
  logic [1:0]                      capture_slot [2];
  logic [3:0]                      weight_valid [2];
  logic                            stream_first [2];
  logic                            stream_last [2];
  logic                            comb_valid [2];
  logic                            comb_first [2];
  logic                            comb_last [2];
  logic [MAC_LANES-1:0][TERMS:0]   sel_a [2];
  logic [MAC_LANES-1:0][TERMS+1:0] sel_b [2];
  logic                            writeback_start [2];
  logic [MAC_LANES-1:0]            result_valid [2];
  logic [MAC_LANES-1:0][7:0]       result_job [2];

  assign seq_busy = busy[0];

  train_seq original (
    .clk             (clk_seq),
    .rst_n           (rst_n),
    .start           (train_start_q),
    .beam            (beam),
    .writeback_busy  (writeback_busy),
    .busy            (busy[0]),
    .train_cycles    (train_cycles[0]),
    .basis_read      (basis_read[0]),
    .basis_addr      (basis_addr[0]),
    .obs_read        (obs_read[0]),
    .obs_addr        (obs_addr[0]),
    .cap_read        (cap_read[0]),
    .cap_addr        (cap_addr[0]),
    .weight_read     (weight_read[0]),
    .weight_addr     (weight_addr[0]),
    .window_load     (window_load[0]),
    .window_first    (window_first[0]),
    .capture_slot    (capture_slot[0]),
    .weight_valid    (weight_valid[0]),
    .stream_first    (stream_first[0]),
    .stream_last     (stream_last[0]),
    .comb_valid      (comb_valid[0]),
    .comb_first      (comb_first[0]),
    .comb_last       (comb_last[0]),
    .sel_a           (sel_a[0]),
    .sel_b           (sel_b[0]),
    .writeback_start (writeback_start[0]),
    .result_valid    (result_valid[0]),
    .result_job      (result_job[0])
  );

  train_seq_mutant mutant (
    .clk             (clk_seq),
    .rst_n           (rst_n),
    .start           (train_start_q),
    .beam            (beam),
    .writeback_busy  (writeback_busy),
    .busy            (busy[1]),
    .train_cycles    (train_cycles[1]),
    .basis_read      (basis_read[1]),
    .basis_addr      (basis_addr[1]),
    .obs_read        (obs_read[1]),
    .obs_addr        (obs_addr[1]),
    .cap_read        (cap_read[1]),
    .cap_addr        (cap_addr[1]),
    .weight_read     (weight_read[1]),
    .weight_addr     (weight_addr[1]),
    .window_load     (window_load[1]),
    .window_first    (window_first[1]),
    .capture_slot    (capture_slot[1]),
    .weight_valid    (weight_valid[1]),
    .stream_first    (stream_first[1]),
    .stream_last     (stream_last[1]),
    .comb_valid      (comb_valid[1]),
    .comb_first      (comb_first[1]),
    .comb_last       (comb_last[1]),
    .sel_a           (sel_a[1]),
    .sel_b           (sel_b[1]),
    .writeback_start (writeback_start[1]),
    .result_valid    (result_valid[1]),
    .result_job      (result_job[1])
  );

  // Reset first. It must last until the opened gate passes an edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_seq) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Read registers of the basis memories, as in sram_256x128. A macro reads
  // when ce is high and we low, and ce is basis_write | basis_read.
  logic [ORDERS-1:0]        read_issued_q [2];
  logic [ORDERS-1:0][127:0] basis_rdata [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar o = 0; o < ORDERS; o++) begin : g_basis
      always_ff @(posedge clk) begin
        read_issued_q[c][o] <= (basis_write[o] | basis_read[c]) & ~basis_write[o];
        basis_rdata[c][o] <= read_issued_q[c][o] ? macro_word[o] : '0;
      end
    end
  end

  // Training is started only while the sequencer is idle, as core_regs
  // refuses a start while train_busy is high
  logic train_busy_q;

  always_ff @(posedge clk) begin
    train_busy_q <= train_start_q || seq_busy;
  end

  always_comb begin
    if (reset_seen && train_busy_q) begin
      assume (!train_start);
    end
  end

  // Both copies power up alike
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (original.basis_addr == mutant.basis_addr);
      assume (original.busy == mutant.busy);
      assume (original.cap_addr == mutant.cap_addr);
      assume (original.cap_read == mutant.cap_read);
      assume (original.comb_first_pipe == mutant.comb_first_pipe);
      assume (original.comb_last_pipe == mutant.comb_last_pipe);
      assume (original.comb_valid_pipe == mutant.comb_valid_pipe);
      assume (original.cycle_count == mutant.cycle_count);
      assume (original.final_pipe == mutant.final_pipe);
      assume (original.first_pipe == mutant.first_pipe);
      assume (original.job_base == mutant.job_base);
      assume (original.lane_comb == mutant.lane_comb);
      assume (original.lane_job == mutant.lane_job);
      assume (original.lane_valid == mutant.lane_valid);
      assume (original.last_pipe == mutant.last_pipe);
      assume (original.load_pipe == mutant.load_pipe);
      assume (original.next_sel_a == mutant.next_sel_a);
      assume (original.next_sel_b == mutant.next_sel_b);
      assume (original.obs_addr == mutant.obs_addr);
      assume (original.obs_read == mutant.obs_read);
      assume (original.pass == mutant.pass);
      assume (original.result_job == mutant.result_job);
      assume (original.result_valid == mutant.result_valid);
      assume (original.running == mutant.running);
      assume (original.sample == mutant.sample);
      assume (original.sel_a == mutant.sel_a);
      assume (original.sel_b == mutant.sel_b);
      assume (original.set_beam == mutant.set_beam);
      assume (original.slot_sample[0] == mutant.slot_sample[0]);
      assume (original.slot_sample[1] == mutant.slot_sample[1]);
      assume (original.slot_sample[2] == mutant.slot_sample[2]);
      assume (original.train_cycles == mutant.train_cycles);
      assume (original.waiting == mutant.waiting);
      assume (original.weight_addr == mutant.weight_addr);
      assume (original.weight_addr_delay == mutant.weight_addr_delay);
      assume (original.weight_read == mutant.weight_read);
      assume (original.weight_read_delay == mutant.weight_read_delay);
      assume (original.weight_valid == mutant.weight_valid);
      assume (original.writeback_pipe == mutant.writeback_pipe);
    end
  end

  // Ports other than basis_read
  always_comb begin
    if (reset_seen) begin
      assert (busy[0] == busy[1]);
      assert (train_cycles[0] == train_cycles[1]);
      assert (basis_addr[0] == basis_addr[1]);
      assert (obs_read[0] == obs_read[1]);
      assert (obs_addr[0] == obs_addr[1]);
      assert (cap_read[0] == cap_read[1]);
      assert (cap_addr[0] == cap_addr[1]);
      assert (weight_read[0] == weight_read[1]);
      assert (weight_addr[0] == weight_addr[1]);
      assert (window_load[0] == window_load[1]);
      assert (window_first[0] == window_first[1]);
      assert (capture_slot[0] == capture_slot[1]);
      assert (weight_valid[0] == weight_valid[1]);
      assert (stream_first[0] == stream_first[1]);
      assert (stream_last[0] == stream_last[1]);
      assert (comb_valid[0] == comb_valid[1]);
      assert (comb_first[0] == comb_first[1]);
      assert (comb_last[0] == comb_last[1]);
      assert (sel_a[0] == sel_a[1]);
      assert (sel_b[0] == sel_b[1]);
      assert (writeback_start[0] == writeback_start[1]);
      assert (result_valid[0] == result_valid[1]);
      assert (result_job[0] == result_job[1]);
    end
  end

  // Basis words as the MAC array takes them
  always_ff @(posedge clk_seq) begin
    if (reset_seen && window_load[0]) begin
      assert (basis_rdata[0] == basis_rdata[1]);
    end
  end

  // Inner state, which the induction needs. Every register but basis_read
  // has the same next state in both copies.
  always_comb begin
    assert (original.basis_addr == mutant.basis_addr);
    assert (original.busy == mutant.busy);
    assert (original.cap_addr == mutant.cap_addr);
    assert (original.cap_read == mutant.cap_read);
    assert (original.comb_first_pipe == mutant.comb_first_pipe);
    assert (original.comb_last_pipe == mutant.comb_last_pipe);
    assert (original.comb_valid_pipe == mutant.comb_valid_pipe);
    assert (original.cycle_count == mutant.cycle_count);
    assert (original.final_pipe == mutant.final_pipe);
    assert (original.first_pipe == mutant.first_pipe);
    assert (original.job_base == mutant.job_base);
    assert (original.lane_comb == mutant.lane_comb);
    assert (original.lane_job == mutant.lane_job);
    assert (original.lane_valid == mutant.lane_valid);
    assert (original.last_pipe == mutant.last_pipe);
    assert (original.load_pipe == mutant.load_pipe);
    assert (original.next_sel_a == mutant.next_sel_a);
    assert (original.next_sel_b == mutant.next_sel_b);
    assert (original.obs_addr == mutant.obs_addr);
    assert (original.obs_read == mutant.obs_read);
    assert (original.pass == mutant.pass);
    assert (original.result_job == mutant.result_job);
    assert (original.result_valid == mutant.result_valid);
    assert (original.running == mutant.running);
    assert (original.sample == mutant.sample);
    assert (original.sel_a == mutant.sel_a);
    assert (original.sel_b == mutant.sel_b);
    assert (original.set_beam == mutant.set_beam);
    assert (original.slot_sample[0] == mutant.slot_sample[0]);
    assert (original.slot_sample[1] == mutant.slot_sample[1]);
    assert (original.slot_sample[2] == mutant.slot_sample[2]);
    assert (original.train_cycles == mutant.train_cycles);
    assert (original.waiting == mutant.waiting);
    assert (original.weight_addr == mutant.weight_addr);
    assert (original.weight_addr_delay == mutant.weight_addr_delay);
    assert (original.weight_read == mutant.weight_read);
    assert (original.weight_read_delay == mutant.weight_read_delay);
    assert (original.weight_valid == mutant.weight_valid);
    assert (original.writeback_pipe == mutant.writeback_pipe);
  end

  always_comb begin
    if (reset_seen) begin
      assert (original.basis_read == original.load_pipe[0]);
      assert (!original.running || original.busy);
      assert (original.load_pipe == '0 || original.busy);
      assert (original.final_pipe == '0 || (original.busy && !original.running));
      assert (original.final_pipe[11:3] == '0 || original.load_pipe == '0);
      assert (!original.waiting || (!original.running && original.load_pipe == '0));
      assert (!original.waiting || original.final_pipe == '0);
      assert ((original.final_pipe & (original.final_pipe - 1)) == '0);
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
