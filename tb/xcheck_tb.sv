// Four-state reset testbench for the whole tile

`timescale 1ps/1fs

module xcheck_tb;

  localparam real PERIOD_W = 714.0;
  localparam real PERIOD_N = 1017.25;
  localparam real PERIOD_P = 10000.0;
  localparam real PERIOD_S = 10000.0;
  localparam int  RESET_CYCLES_N = 20;
  localparam int  SETTLE_EDGES = 3;
  localparam int  CORE_CYCLES = 400;
  localparam int  APB_TIMEOUT = 100;
  localparam int  REPORT_LIMIT = 40;

  int unsigned seed;

  logic clk_w;
  logic clk_n;
  logic pclk;
  logic scan_clk;
  logic rst_n;
  logic presetn;

  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic        tx_valid;
  logic [15:0] pd_i;
  logic [15:0] pd_q;
  logic        pd_valid;

  logic [13:0] obs_i;
  logic [13:0] obs_q;
  logic [3:0]  obs_chain;
  logic        obs_valid;
  logic        obs_frame;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        test_mode;

  logic clk_core_last;
  logic clk_apb_last;

  int core_edges;
  int apb_edges;
  int core_samples;
  int apb_samples;
  int unknown_count;
  int transfers;

  dpd_tile dut (.*);

  // Source clocks
  initial begin
    clk_w = 1'b0;
    #(PERIOD_W * 0.31);
    forever #(PERIOD_W / 2.0) clk_w = ~clk_w;
  end

  initial begin
    clk_n = 1'b0;
    #(PERIOD_N * 0.77);
    forever #(PERIOD_N / 2.0) clk_n = ~clk_n;
  end

  initial begin
    pclk = 1'b0;
    #(PERIOD_P * 0.13);
    forever #(PERIOD_P / 2.0) pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    #(PERIOD_S * 0.52);
    forever #(PERIOD_S / 2.0) scan_clk = ~scan_clk;
  end

  // Output sampling
  // Each domain is sampled at the rising edges of its own clock inside the
  // tile, after the first three clean ones, by which time its reset has
  // reached every register. Before that the clock itself may be unknown.
  task automatic report_unknown(input string domain, input string name, input string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("XCK UNKNOWN %s %s %s %0.3f", domain, name, value, $realtime);
    end
  endtask

  always @(dut.clk_core) begin
    if (clk_core_last === 1'b0 && dut.clk_core === 1'b1) begin
      core_edges++;
      if (core_edges > SETTLE_EDGES) begin
        core_samples++;
        if ($isunknown(pd_valid)) report_unknown("core", "pd_valid", $sformatf("%b", pd_valid));
        if ($isunknown(pd_i)) report_unknown("core", "pd_i", $sformatf("%b", pd_i));
        if ($isunknown(pd_q)) report_unknown("core", "pd_q", $sformatf("%b", pd_q));
        if ($isunknown(scan_out)) report_unknown("core", "scan_out", $sformatf("%b", scan_out));
      end
    end
    clk_core_last = dut.clk_core;
  end

  always @(dut.clk_apb) begin
    if (clk_apb_last === 1'b0 && dut.clk_apb === 1'b1) begin
      apb_edges++;
      if (apb_edges > SETTLE_EDGES) begin
        apb_samples++;
        if ($isunknown(apb_pready)) report_unknown("apb", "apb_pready", $sformatf("%b", apb_pready));
        if ($isunknown(apb_pslverr)) report_unknown("apb", "apb_pslverr", $sformatf("%b", apb_pslverr));
        if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
          report_unknown("apb", "apb_prdata", $sformatf("%b", apb_prdata));
        end
      end
    end
    clk_apb_last = dut.clk_apb;
  end

  // APB read
  // Inputs change on the falling edge of pclk to keep clear of the edge
  // that the slave samples.
  task automatic apb_read(input logic [15:0] address);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready === 1'b1) begin
      transfers++;
      $display("XCK APB read %04h data %b slverr %b %0.3f", address, apb_prdata, apb_pslverr, $realtime);
    end else begin
      $display("XCK APB_TIMEOUT %04h %0.3f", address, $realtime);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Transmit and observation streams
  initial begin
    int cycle;
    tx_i = '0;
    tx_q = '0;
    tx_valid = 1'b0;
    obs_i = '0;
    obs_q = '0;
    obs_chain = '0;
    obs_valid = 1'b0;
    obs_frame = 1'b0;
    wait (rst_n === 1'b1);
    void'($urandom(seed + 1));
    cycle = 0;
    forever begin
      @(negedge dut.clk_core);
      tx_valid = $urandom_range(3, 0) != 0;
      tx_i = 16'($urandom());
      tx_q = 16'($urandom());
      obs_valid = $urandom_range(3, 0) != 0;
      obs_i = 14'($urandom());
      obs_q = 14'($urandom());
      obs_chain = 4'($urandom());
      obs_frame = cycle % 64 == 40;
      cycle++;
    end
  end

  // Stimulus
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_edges = 0;
    apb_edges = 0;
    core_samples = 0;
    apb_samples = 0;
    unknown_count = 0;
    transfers = 0;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    $display("XCK START seed %0d", seed);

    // Resets fall from X, so the asynchronous assertion sees an edge
    #100.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_CYCLES_N * PERIOD_N);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XCK RELEASE %0.3f", $realtime);

    // Register map after reset
    // TRAIN is write-only and has no read value to compare.
    repeat (4) @(posedge pclk);
    apb_read(16'h0000);  // ID
    apb_read(16'h0004);  // BUS_STATUS
    apb_read(16'h0100);  // CTRL
    apb_read(16'h0104);  // STATUS
    apb_read(16'h0108);  // CAPTURE
    apb_read(16'h010C);  // LOOP_DELAY
    apb_read(16'h0110);  // BEAM
    apb_read(16'h0118);  // GRAM_BANK
    apb_read(16'h011C);  // SWAP
    apb_read(16'h0120);  // TRAIN_CYCLES
    apb_read(16'h0124);  // PARAMS
    apb_read(16'h0200);  // no register

    while (core_edges < CORE_CYCLES) @(posedge clk_w);
    $display("XCK END core_samples %0d apb_samples %0d unknown %0d transfers %0d %0.3f",
             core_samples, apb_samples, unknown_count, transfers, $realtime);
    $finish;
  end

  // The tile may never give a core clock
  initial begin
    #(2.0 * CORE_CYCLES * PERIOD_N + 200.0 * PERIOD_P);
    $display("XCK TIMEOUT core_samples %0d apb_samples %0d unknown %0d transfers %0d %0.3f",
             core_samples, apb_samples, unknown_count, transfers, $realtime);
    $finish;
  end

endmodule
