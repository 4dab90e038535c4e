// Clock gate and memory read monitor, a second root beside dpd_tile_tb

`timescale 1ns/1ps

module power_intent;

  localparam logic [15:0] ADDR_STATUS  = 16'h0104;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0108;
  localparam logic [15:0] ADDR_TRAIN   = 16'h0114;
  localparam int CHAINS = 16;
  localparam int ORDERS = 4;
  localparam int GRACE_EDGES = 32;
  localparam int STREAM_EDGES = 8;
  localparam int REPORT_LIMIT = 10;

  // Watched signals
  localparam int CLOCKS = 5;
  localparam int GROUPS = 7;
  localparam string CLOCK_NAMES[CLOCKS] = '{"mac", "seq", "gram", "capture", "basis"};
  localparam string GROUP_NAMES[GROUPS] = '{"cap", "obs", "basis", "gram", "ref", "weight", "gain"};

  int trainings = 0;
  int misses = 0;
  int clock_in[CLOCKS];
  int clock_out[CLOCKS];
  int reads_in[GROUPS];
  int reads_out[GROUPS];
  int scan_passed = 0;
  int scan_missed = 0;

  wire rst_n = dpd_tile_tb.dut.rst_n;
  wire scan_en = dpd_tile_tb.dut.scan_en;
  wire clk_apb = dpd_tile_tb.dut.clk_apb;
  wire clk_core = dpd_tile_tb.dut.clk_core;
  wire [CLOCKS-1:0] gated = {dpd_tile_tb.dut.clk_basis, dpd_tile_tb.dut.clk_capture,
                             dpd_tile_tb.dut.clk_gram, dpd_tile_tb.dut.clk_seq,
                             dpd_tile_tb.dut.clk_mac};

  // APB transfers
  wire        psel = dpd_tile_tb.apb_psel;
  wire        penable = dpd_tile_tb.apb_penable;
  wire        pwrite = dpd_tile_tb.apb_pwrite;
  wire [15:0] paddr = dpd_tile_tb.apb_paddr;
  wire [31:0] pwdata = dpd_tile_tb.apb_pwdata;
  wire [31:0] prdata = dpd_tile_tb.apb_prdata;
  wire        done = psel && penable && dpd_tile_tb.apb_pready === 1'b1;
  wire        read_ok = done && !pwrite && dpd_tile_tb.apb_pslverr === 1'b0;
  wire        gram_access = psel && paddr >= 16'h4000 && paddr <= 16'h4FFC;
  wire        weight_access = psel && paddr >= 16'h2000 && paddr <= 16'h2FFC;
  wire        gain_access = psel && paddr >= 16'h1000 && paddr <= 16'h13FC;

  // Work windows
  // The core takes a command before its APB transfer completes, so a window
  // opens at the setup phase. Each window stays open for GRACE_EDGES core
  // edges after it closes, to allow for the gates' enable flops and latches.
  bit train_open = 1'b0;
  bit clear_open = 1'b0;
  bit capture_open = 1'b0;
  bit capture_unarmed = 1'b0;
  bit gram_open = 1'b0;
  bit weight_open = 1'b0;
  int train_grace = 0;
  int clear_grace = 0;
  int capture_grace = 0;
  int gram_grace = 0;
  int weight_grace = 0;
  int gain_grace = 0;
  int gain_cycles = 0;
  int gain_cycles_seen = 0;
  int stream_grace = 0;
  int reset_grace = GRACE_EDGES;

  wire always_ok = reset_grace > 0 || rst_n !== 1'b1 || scan_en !== 1'b0;
  wire train_ok = always_ok || train_open || train_grace > 0;
  wire clear_ok = clear_open || clear_grace > 0;
  wire capture_ok = always_ok || capture_open || capture_grace > 0;
  wire gram_ok = train_ok || clear_ok || gram_open || gram_grace > 0;
  wire weight_ok = train_ok || weight_open || weight_grace > 0;
  wire [CLOCKS-1:0] clock_ok = {capture_ok, capture_ok, gram_ok, train_ok, train_ok};
  wire [5:0] group_ok = {weight_ok, capture_ok, gram_ok, train_ok, train_ok, train_ok};

  // Gain tables
  // The active bank of a table is read only for a sample in flight and the
  // staging bank only in an APB access to the tables. Reset gives no grace
  // here, because these enables clear at the first core edge in reset. A
  // scan shift leaves them at random, so the watch waits for a core reset
  // after it.
  bit gain_armed = 1'b0;
  wire gain_exempt = !gain_armed || scan_en !== 1'b0;
  wire stream_ok = gain_exempt || stream_grace > 0;
  wire table_ok = gain_exempt || gain_access || gain_grace > 0;

  // The capture window closes only once a CAPTURE read has shown nothing
  // armed and a later STATUS read no capture or basis generation under way.
  always @(posedge clk_apb) begin
    if (psel && pwrite && paddr == ADDR_TRAIN && pwdata[0]) begin
      if (!train_open) trainings++;
      train_open <= 1'b1;
    end else if (read_ok && paddr == ADDR_STATUS && prdata[4] === 1'b0 && train_open) begin
      train_open <= 1'b0;
    end
    if (psel && pwrite && paddr == ADDR_TRAIN && pwdata[1]) begin
      clear_open <= 1'b1;
    end else if (read_ok && paddr == ADDR_STATUS && prdata[5] === 1'b0) begin
      clear_open <= 1'b0;
    end
    if (psel && pwrite && paddr == ADDR_CAPTURE) begin
      capture_open <= 1'b1;
      capture_unarmed <= 1'b0;
    end else if (read_ok && paddr == ADDR_CAPTURE && prdata[16:0] === 17'd0) begin
      capture_unarmed <= 1'b1;
    end else if (read_ok && paddr == ADDR_STATUS && prdata[3:1] === 3'd0 && capture_unarmed) begin
      capture_open <= 1'b0;
    end
    gram_open <= gram_access && !done;
    weight_open <= weight_access && !done;
    if (gain_access) gain_cycles++;
  end

  // Grace after each window and after reset
  always @(posedge clk_core or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_grace <= GRACE_EDGES;
    end else if (reset_grace > 0) begin
      reset_grace <= reset_grace - 1;
    end
    train_grace <= train_open ? GRACE_EDGES : (train_grace > 0 ? train_grace - 1 : 0);
    clear_grace <= clear_open ? GRACE_EDGES : (clear_grace > 0 ? clear_grace - 1 : 0);
    capture_grace <= capture_open ? GRACE_EDGES : (capture_grace > 0 ? capture_grace - 1 : 0);
    gram_grace <= gram_open || gram_access ? GRACE_EDGES : (gram_grace > 0 ? gram_grace - 1 : 0);
    weight_grace <= weight_open || weight_access ? GRACE_EDGES : (weight_grace > 0 ? weight_grace - 1 : 0);
  end

  // A table access that times out while the core clock is stopped leaves its
  // request in the core, which reads the table once the clock is back. The
  // grace therefore also starts at the first core edge after any APB cycle of
  // a table access, however long the clock was stopped.
  always @(posedge clk_core) begin
    gain_grace <= gain_access || gain_cycles != gain_cycles_seen ? GRACE_EDGES
                  : (gain_grace > 0 ? gain_grace - 1 : 0);
    gain_cycles_seen <= gain_cycles;
    if (scan_en !== 1'b0) begin
      gain_armed <= 1'b0;
    end else if (dpd_tile_tb.dut.core_rst_n === 1'b0) begin
      gain_armed <= 1'b1;
    end
    stream_grace <= dpd_tile_tb.dut.tx_valid === 1'b1 ? STREAM_EDGES : (stream_grace > 0 ? stream_grace - 1 : 0);
  end

  // Memory reads
  logic [CHAINS-1:0] cap_read;
  logic [ORDERS-1:0] basis_read;
  logic [1:0]        gram_read;
  logic [3:0]        weight_read;
  logic              obs_read;
  logic              ref_read;
  logic [7:0]        gain_read;
  logic [3:0]        gain_bank;

  for (genvar c = 0; c < CHAINS; c++) begin : g_cap
    assign cap_read[c] = dpd_tile_tb.dut.g_cap[c].u_cap_mem.ce === 1'b1
                         && dpd_tile_tb.dut.g_cap[c].u_cap_mem.we !== 1'b1;
  end
  for (genvar o = 0; o < ORDERS; o++) begin : g_basis
    assign basis_read[o] = dpd_tile_tb.dut.g_basis[o].u_basis_mem.ce === 1'b1
                           && dpd_tile_tb.dut.g_basis[o].u_basis_mem.we !== 1'b1;
  end
  for (genvar k = 0; k < 2; k++) begin : g_gram
    assign gram_read[k] = dpd_tile_tb.dut.g_gram[k].u_gram_mem.ce === 1'b1
                          && dpd_tile_tb.dut.g_gram[k].u_gram_mem.we !== 1'b1;
  end
  for (genvar m = 0; m < 4; m++) begin : g_weight
    assign weight_read[m] = dpd_tile_tb.dut.g_weight[m].u_weight_mem.ce === 1'b1
                            && dpd_tile_tb.dut.g_weight[m].u_weight_mem.we !== 1'b1;
  end
  for (genvar k = 0; k < 8; k++) begin : g_gain
    assign gain_read[k] = dpd_tile_tb.dut.u_actuator.g_gain[k].u_gain_mem.ce === 1'b1
                          && dpd_tile_tb.dut.u_actuator.g_gain[k].u_gain_mem.we !== 1'b1;
  end
  assign gain_bank = dpd_tile_tb.dut.u_actuator.table_bank;
  assign obs_read = dpd_tile_tb.dut.u_obs_mem.ce === 1'b1 && dpd_tile_tb.dut.u_obs_mem.we !== 1'b1;
  assign ref_read = dpd_tile_tb.dut.u_ref_mem.ce === 1'b1 && dpd_tile_tb.dut.u_ref_mem.we !== 1'b1;

  task automatic miss(input string what, input string where = "outside its window");
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("POWER MISS %s %s at %0.3f ns", what, where, $realtime);
    end
  endtask

  int gated_edges[CLOCKS];

  for (genvar g = 0; g < CLOCKS; g++) begin : g_clock
    always @(posedge gated[g]) begin
      gated_edges[g]++;
      if (clock_ok[g]) clock_in[g]++;
      else begin
        clock_out[g]++;
        miss({CLOCK_NAMES[g], " clock edge"});
      end
    end
  end

  // Scan shift
  // A core edge taken with scan_en high must pass every gate, whatever its
  // enable, or the chains would not shift. Each high phase of the core clock
  // is checked at the falling edge that ends it.
  bit scan_due = 1'b0;
  int gated_edges_seen[CLOCKS];

  always @(posedge clk_core) begin
    scan_due <= scan_en === 1'b1;
  end

  always @(negedge clk_core) begin
    for (int g = 0; g < CLOCKS; g++) begin
      if (scan_due) begin
        if (gated_edges[g] != gated_edges_seen[g]) scan_passed++;
        else begin
          scan_missed++;
          miss({CLOCK_NAMES[g], " clock scan edge"}, "missing");
        end
      end
      gated_edges_seen[g] = gated_edges[g];
    end
  end

  task automatic count_reads(input int group, input int index, input int width, input logic [CHAINS-1:0] reads);
    for (int k = 0; k < width; k++) begin
      if (reads[k]) begin
        if (group_ok[group]) reads_in[group]++;
        else begin
          reads_out[group]++;
          miss($sformatf("%s memory %0d read", GROUP_NAMES[group], index + k));
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    count_reads(0, 0, CHAINS, cap_read);
    count_reads(1, 0, 1, CHAINS'(obs_read));
    count_reads(2, 0, ORDERS, CHAINS'(basis_read));
    count_reads(3, 0, 2, CHAINS'(gram_read));
    count_reads(4, 0, 1, CHAINS'(ref_read));
    count_reads(5, 0, 4, CHAINS'(weight_read));
    // Memory k holds bank k / 4 of table k % 4
    for (int k = 0; k < 8; k++) begin
      if (gain_read[k]) begin
        if ((gain_bank[k % 4] === (k >= 4)) ? stream_ok : table_ok) reads_in[6]++;
        else begin
          reads_out[6]++;
          miss($sformatf("gain memory %0d read", k));
        end
      end
    end
  end

  initial begin
    for (int g = 0; g < CLOCKS; g++) begin
      clock_in[g] = 0;
      clock_out[g] = 0;
      gated_edges[g] = 0;
      gated_edges_seen[g] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      reads_in[g] = 0;
      reads_out[g] = 0;
    end
  end

  final begin
    string line;
    line = $sformatf("POWER SUMMARY trainings %0d", trainings);
    for (int g = 0; g < CLOCKS; g++) begin
      line = {line, $sformatf(" %s_edges_in %0d %s_edges_out %0d", CLOCK_NAMES[g], clock_in[g],
                              CLOCK_NAMES[g], clock_out[g])};
    end
    for (int g = 0; g < GROUPS; g++) begin
      line = {line, $sformatf(" %s_reads_in %0d %s_reads_out %0d", GROUP_NAMES[g], reads_in[g],
                              GROUP_NAMES[g], reads_out[g])};
    end
    line = {line, $sformatf(" scan_edges_in %0d scan_edges_out %0d", scan_passed, scan_missed)};
    $display("%s", line);
    if (misses > 0) $error("power intent: %0d misses of the clock gate and memory rules", misses);
  end

endmodule
