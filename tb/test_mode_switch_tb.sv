// test_mode switch testbench for the APB clock mux

`timescale 1ps/1fs

module test_mode_switch_tb;

  // scan_clk runs a little below its 100 MHz limit, so that the phase
  // between the two clocks drifts through every value during the run.
  localparam real PERIOD_P = 10000.0;
  localparam real PERIOD_S = 10137.5;
  localparam real PERIOD_MAX = PERIOD_S;
  localparam int  SWITCH_TIMEOUT = 20;

  // Quiet time of scan_clk after test_mode rises on a stale scan leg, and
  // the rest of the scan_clk low phase in which test_mode may fall
  localparam real ENTRY_QUIET = PERIOD_P;
  localparam real EXIT_LOW = 1430.0;

  int unsigned seed;
  int switches;
  logic entry_scan_clk_early;
  logic entry_stale;
  logic entry_tight;
  int count_stale;

  logic pclk;
  logic scan_clk;
  logic test_mode;
  logic clk_apb;
  logic clocks_armed = 1'b0;
  logic scan_clk_hold = 1'b1;

  real offset_p;
  real offset_s;
  real last_rise_p;
  real last_fall_p;
  real last_rise_s;
  real last_fall_s;
  real scan_clk_hold_for;

  event apb_rise_p;
  event apb_rise_s;
  event scan_clk_held;

  int count_enter;
  int count_leave;

  apb_clock_mux dut (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_apb   (clk_apb)
  );

  // Source clocks
  initial begin
    pclk = 1'b0;
    wait (clocks_armed);
    #(offset_p);
    forever begin
      pclk = 1'b1;
      #(PERIOD_P / 2.0);
      pclk = 1'b0;
      #(PERIOD_P / 2.0);
    end
  end

  // scan_clk is held low from power-up until the first entry. While
  // scan_clk_hold is set, a low phase lasts until it is released.
  initial begin
    scan_clk = 1'b0;
    wait (clocks_armed);
    #(offset_s);
    forever begin
      #(PERIOD_S / 2.0);
      if (scan_clk === 1'b0 && scan_clk_hold) wait (!scan_clk_hold);
      scan_clk = ~scan_clk;
    end
  end

  always @(scan_clk_held) begin
    #(scan_clk_hold_for);
    scan_clk_hold = 1'b0;
  end

  always @(posedge pclk) last_rise_p = $realtime;
  always @(negedge pclk) last_fall_p = $realtime;
  always @(posedge scan_clk) last_rise_s = $realtime;
  always @(negedge scan_clk) last_fall_s = $realtime;

  // Edge log
  // Each output edge is tagged with the source clock that has an edge of the
  // same direction at the same instant. Any other edge is a glitch.
  always @(clk_apb) begin
    string source;
    string direction;
    if (clk_apb === 1'b1) begin
      direction = "r";
      if (last_rise_p == $realtime) source = "p";
      else if (last_rise_s == $realtime) source = "s";
      else source = "?";
    end else if (clk_apb === 1'b0) begin
      direction = "f";
      if (last_fall_p == $realtime) source = "p";
      else if (last_fall_s == $realtime) source = "s";
      else source = "?";
    end else begin
      direction = "x";
      if (last_rise_s == $realtime || last_fall_s == $realtime) source = "s";
      else source = "x";
    end
    $display("TMS EDGE %s %s %0.3f", direction, source, $realtime);
  end

  // Leg log, from the gated clock of each leg ahead of the join
  always @(dut.gated_p) $display("TMS LEG p %b %0.3f", dut.gated_p, $realtime);
  always @(dut.gated_s) $display("TMS LEG s %b %0.3f", dut.gated_s, $realtime);

  always @(scan_clk) $display("TMS SCAN %s %0.3f", scan_clk ? "r" : "f", $realtime);

  always @(test_mode) begin
    if (test_mode === 1'b1) $display("TMS MODE enter %0.3f", $realtime);
    else $display("TMS MODE leave %0.3f", $realtime);
  end

  // Random wait in ps, at femtosecond resolution
  function automatic real random_ps(real low, real high);
    return low + (high - low) * ($urandom() / 4294967295.0);
  endfunction

  // Switch completion
  // A rise to X from the scan leg after power-up is no completion.
  always @(posedge clk_apb) begin
    if (clk_apb === 1'b1) begin
      if (last_rise_p == $realtime) ->apb_rise_p;
      if (last_rise_s == $realtime) ->apb_rise_s;
    end
  end

  task automatic wait_switch_done(input logic to_scan);
    fork
      begin
        if (to_scan) @(apb_rise_s);
        else @(apb_rise_p);
      end
      begin
        #(SWITCH_TIMEOUT * PERIOD_MAX);
        $display("TMS TIMEOUT %0.3f", $realtime);
        $finish;
      end
    join_any
    disable fork;
  endtask

  // Stimulus
  // pclk runs from power-up with test_mode low, and test_mode then goes up
  // and down at random phase. It stays put for at least six cycles of the
  // slower clock, as it does under reset.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("switches=%d", switches)) switches = 200;
    entry_scan_clk_early = $test$plusargs("entry_scan_clk_early");
    void'($urandom(seed));

    offset_p = random_ps(0.0, PERIOD_P);
    offset_s = random_ps(0.0, PERIOD_S);
    test_mode = 1'b0;
    last_rise_p = -1.0;
    last_fall_p = -1.0;
    last_rise_s = -1.0;
    last_fall_s = -1.0;
    count_enter = 0;
    count_leave = 0;
    count_stale = 0;
    clocks_armed = 1'b1;
    $display("TMS START seed %0d offset_p %0.3f offset_s %0.3f period_p %0.3f period_s %0.3f",
             seed, offset_p, offset_s, PERIOD_P, PERIOD_S);

    // Enable flops start unknown
    #(10.0 * PERIOD_MAX);
    $display("TMS READY %0.3f", $realtime);

    // The scan leg's enable flop has no reset and follows test_mode only on
    // scan_clk edges. The first entry comes from power-up with scan_clk
    // never run, and about half the others follow an exit after which
    // scan_clk stayed low, so the scan leg may open at the first scan_clk
    // edge. That edge comes at least one pclk cycle after test_mode, or
    // earlier with +entry_scan_clk_early. Half those entries come just after
    // a pclk rise with scan_clk at exactly that bound, the tightest case.
    entry_stale = 1'b1;
    for (int i = 0; i < switches; i++) begin
      #(random_ps(6.0 * PERIOD_MAX, 20.0 * PERIOD_MAX));
      entry_tight = entry_stale && $urandom_range(1, 0);
      if (entry_tight) begin
        @(posedge pclk);
        #(random_ps(0.0, 200.0));
      end
      test_mode = 1'b1;
      if (entry_stale) begin
        if (entry_scan_clk_early) scan_clk_hold_for = random_ps(0.0, ENTRY_QUIET);
        else if (entry_tight) scan_clk_hold_for = ENTRY_QUIET;
        else scan_clk_hold_for = random_ps(ENTRY_QUIET, ENTRY_QUIET + PERIOD_P);
        ->scan_clk_held;
        count_stale++;
      end
      wait_switch_done(1'b1);
      count_enter++;

      // test_mode falls in a scan_clk low phase with two clk_w cycles of it
      // left. About half the exits hold scan_clk low until the next entry.
      #(random_ps(6.0 * PERIOD_MAX, 20.0 * PERIOD_MAX));
      @(negedge scan_clk);
      #(random_ps(0.0, PERIOD_S / 2.0 - EXIT_LOW));
      test_mode = 1'b0;
      entry_stale = 1'($urandom_range(1, 0));
      scan_clk_hold = entry_stale;
      wait_switch_done(1'b0);
      count_leave++;
    end

    #(10.0 * PERIOD_MAX);
    $display("TMS END enter %0d leave %0d stale %0d %0.3f", count_enter, count_leave, count_stale, $realtime);
    $finish;
  end

endmodule
