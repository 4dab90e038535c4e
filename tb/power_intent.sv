// Power intent of the training units, watched beside the tile's testbench
//
// The plan's section Clock gates and scan gives the MAC array and the
// sequencer a clock gate each, which opens only while the unit works, and its
// section Memories has training alone read the capture, observation and basis
// memories. Neither shows at the tile's ports, so this monitor watches the
// two gated clocks and the read enables of those memories inside the tile,
// which the testbench itself does not reach. It runs as a second root beside
// dpd_tile_tb (make power-intent), never in sign-off's bench runs.
//
// A training window opens with the setup phase of an APB write of 1 to
// TRAIN.start and closes with the first completed read of STATUS that shows
// train_busy low; a write that
// training refuses only widens the window. Reset of the core (rst_n low and
// the first GRACE_EDGES core clock edges after it) and scan_en high (the
// gates' test enable) also count as allowed. Outside these, a rising edge of
// either gated clock, or a read of one of those memories, is a miss. The
// monitor prints one summary line at the end, which scripts/power_intent.py
// reads; the counts inside the windows show that the watched signals move.

`timescale 1ns/1ps

module power_intent;

  localparam logic [15:0] ADDR_STATUS = 16'h0104;
  localparam logic [15:0] ADDR_TRAIN  = 16'h0114;
  localparam int CHAINS = 16;
  localparam int ORDERS = 4;
  localparam int GRACE_EDGES = 32;
  localparam int REPORT_LIMIT = 10;

  bit training = 1'b0;
  int trainings = 0;
  int grace = GRACE_EDGES;
  int misses = 0;

  int mac_edges_in = 0;
  int mac_edges_out = 0;
  int seq_edges_in = 0;
  int seq_edges_out = 0;
  int reads_in = 0;
  int reads_out = 0;

  wire rst_n = dpd_tile_tb.dut.rst_n;
  wire scan_en = dpd_tile_tb.dut.scan_en;
  wire clk_apb = dpd_tile_tb.dut.clk_apb;
  wire clk_core = dpd_tile_tb.dut.clk_core;
  wire clk_mac = dpd_tile_tb.dut.clk_mac;
  wire clk_seq = dpd_tile_tb.dut.clk_seq;

  wire allowed = training || grace > 0 || rst_n !== 1'b1 || scan_en !== 1'b0;

  // Read enables of the memories that only training reads
  logic [CHAINS-1:0] cap_read;
  logic [ORDERS-1:0] basis_read;
  logic              obs_read;

  for (genvar c = 0; c < CHAINS; c++) begin : g_cap
    assign cap_read[c] = dpd_tile_tb.dut.g_cap[c].u_cap_mem.ce === 1'b1
                         && dpd_tile_tb.dut.g_cap[c].u_cap_mem.we !== 1'b1;
  end
  for (genvar o = 0; o < ORDERS; o++) begin : g_basis
    assign basis_read[o] = dpd_tile_tb.dut.g_basis[o].u_basis_mem.ce === 1'b1
                           && dpd_tile_tb.dut.g_basis[o].u_basis_mem.we !== 1'b1;
  end
  assign obs_read = dpd_tile_tb.dut.u_obs_mem.ce === 1'b1 && dpd_tile_tb.dut.u_obs_mem.we !== 1'b1;

  task automatic miss(input string what);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("POWER MISS %s outside training at %0.3f ns", what, $realtime);
    end
  endtask

  // Training windows, from the APB transfers
  // A write to TRAIN opens the window from its setup phase on, since the core
  // takes the start before the transfer completes; a STATUS read closes it
  // when it completes.
  always @(posedge clk_apb) begin
    if (dpd_tile_tb.apb_psel && dpd_tile_tb.apb_pwrite && dpd_tile_tb.apb_paddr == ADDR_TRAIN
        && dpd_tile_tb.apb_pwdata[0]) begin
      if (!training) trainings++;
      training <= 1'b1;
    end else if (dpd_tile_tb.apb_psel && dpd_tile_tb.apb_penable && dpd_tile_tb.apb_pready === 1'b1
                 && !dpd_tile_tb.apb_pwrite && dpd_tile_tb.apb_paddr == ADDR_STATUS
                 && dpd_tile_tb.apb_pslverr === 1'b0 && dpd_tile_tb.apb_prdata[4] === 1'b0) begin
      training <= 1'b0;
    end
  end

  // Reset grace, in core clock edges
  always @(posedge clk_core or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      grace <= GRACE_EDGES;
    end else if (grace > 0) begin
      grace <= grace - 1;
    end
  end

  always @(posedge clk_mac) begin
    if (allowed) mac_edges_in++;
    else begin
      mac_edges_out++;
      miss("MAC array clock edge");
    end
  end

  always @(posedge clk_seq) begin
    if (allowed) seq_edges_in++;
    else begin
      seq_edges_out++;
      miss("sequencer clock edge");
    end
  end

  always @(posedge clk_core) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (cap_read[c]) begin
        if (allowed) reads_in++;
        else begin
          reads_out++;
          miss($sformatf("capture memory %0d read", c));
        end
      end
    end
    for (int o = 0; o < ORDERS; o++) begin
      if (basis_read[o]) begin
        if (allowed) reads_in++;
        else begin
          reads_out++;
          miss($sformatf("basis memory %0d read", o));
        end
      end
    end
    if (obs_read) begin
      if (allowed) reads_in++;
      else begin
        reads_out++;
        miss("observation memory read");
      end
    end
  end

  final begin
    $display("POWER SUMMARY trainings %0d mac_edges_in %0d mac_edges_out %0d seq_edges_in %0d seq_edges_out %0d reads_in %0d reads_out %0d",
             trainings, mac_edges_in, mac_edges_out, seq_edges_in, seq_edges_out, reads_in, reads_out);
    if (misses > 0) $error("power intent: %0d misses outside training", misses);
  end

endmodule
