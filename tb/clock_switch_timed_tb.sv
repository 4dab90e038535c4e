// Timed clock switch testbench for the core clock mux cut out of the layout

`timescale 1ps/1fs

module clock_switch_timed_tb;

  localparam real PERIOD_W = 714.0;
  localparam real PERIOD_N = 1017.25;
  localparam real SELECT_HOLD = 50.0;
  localparam int  SWITCH_TIMEOUT_N = 40;

  int unsigned seed;
  int switches;
  int reset_every;
  int aborted;

  logic clk_w;
  logic clk_n;
  logic scan_clk;
  logic test_mode;
  logic rst_n;
  logic select_d;
  logic select_q;
  logic core_rst_meta;
  logic core_rst_n;
  logic reset_clears_select;
  logic clocks_armed = 1'b0;

  wire core_clock;
  wire leaf_clock;
  wire gated_w;
  wire gated_n;
  wire select_n;
  wire leaf_pin;

  real offset_w;
  real offset_n;
  real last_rise_w;
  real last_rise_n;

  event core_rise_w;
  event core_rise_n;

  int count_w2n;
  int count_n2w;
  int count_reset;

  clock_switch_cut dut (
    .clk_w      (clk_w),
    .clk_n      (clk_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .select_clk (leaf_clock),
    .select_d   (select_q),
    .hold_low   (1'b0),
    .hold_high  (1'b1),
    .core_clock (core_clock),
    .leaf_clock (leaf_clock),
    .gated_w    (gated_w),
    .gated_n    (gated_n),
    .select_n   (select_n)
  );

  // The cut names its leaf register in this file, so that the pin is
  // seen behind its own wire delay.
  `include "clock_switch_leaf.svh"
  assign leaf_pin = `CLOCK_SWITCH_LEAF_PIN;

  // Source clocks
  initial begin
    clk_w = 1'b0;
    wait (clocks_armed);
    #(offset_w);
    forever begin
      clk_w = 1'b1;
      #(PERIOD_W / 2.0);
      clk_w = 1'b0;
      #(PERIOD_W / 2.0);
    end
  end

  initial begin
    clk_n = 1'b0;
    wait (clocks_armed);
    #(offset_n);
    forever begin
      clk_n = 1'b1;
      #(PERIOD_N / 2.0);
      clk_n = 1'b0;
      #(PERIOD_N / 2.0);
    end
  end

  // scan_clk stays low, which the specification allows with test_mode low
  initial scan_clk = 1'b0;

  // Core-domain reset and select
  // The select register of the cut launches the select from the leaf
  // clock. Its input changes just after a leaf edge, as a core register
  // output would, so it meets its own setup and hold.
  always @(posedge leaf_pin or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_meta <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_rst_meta <= 1'b1;
      core_rst_n <= core_rst_meta;
    end
  end

  always @(posedge leaf_pin) begin
    if (!core_rst_n && reset_clears_select) begin
      select_q <= #(SELECT_HOLD) 1'b0;
    end else begin
      select_q <= #(SELECT_HOLD) select_d;
    end
  end

  // Edge log
  always @(clk_w) $display("CST SOURCE w %s %0.3f", clk_w ? "r" : "f", $realtime);
  always @(clk_n) $display("CST SOURCE n %s %0.3f", clk_n ? "r" : "f", $realtime);
  always @(gated_w) $display("CST LEG w %s %0.3f", level(gated_w), $realtime);
  always @(gated_n) $display("CST LEG n %s %0.3f", level(gated_n), $realtime);
  always @(core_clock) $display("CST EDGE core %s %0.3f", level(core_clock), $realtime);
  always @(leaf_pin) $display("CST EDGE leaf %s %0.3f", level(leaf_pin), $realtime);

  always @(select_n) begin
    if (select_n === 1'b1) $display("CST SELECT w2n %0.3f", $realtime);
    else if (select_n === 1'b0) $display("CST SELECT n2w %0.3f", $realtime);
    else $display("CST SELECT x %0.3f", $realtime);
  end

  always @(rst_n) $display("CST RESET %s %0.3f", rst_n ? "rise" : "fall", $realtime);

  function automatic string level(logic value);
    if (value === 1'b1) return "r";
    if (value === 1'b0) return "f";
    return "x";
  endfunction

  function automatic real random_ps(real low, real high);
    return low + (high - low) * ($urandom() / 4294967295.0);
  endfunction

  // Switch completion
  // A rising edge at the mux output belongs to the leg that rose last.
  always @(posedge gated_w) last_rise_w = $realtime;
  always @(posedge gated_n) last_rise_n = $realtime;

  always @(posedge core_clock) begin
    if (last_rise_n > last_rise_w) ->core_rise_n;
    else ->core_rise_w;
  end

  task automatic wait_switch_done(input logic to_n);
    fork
      begin
        if (to_n) @(core_rise_n);
        else @(core_rise_w);
      end
      begin
        #(SWITCH_TIMEOUT_N * PERIOD_N);
        $display("CST TIMEOUT %0.3f", $realtime);
        $finish;
      end
    join_any
    disable fork;
  endtask

  // Half the resets leave the select register alone, so that the mux
  // reset path does the switch without help from the select.
  task automatic hold_reset();
    real release_time;
    release_time = $realtime + random_ps(16.0 * PERIOD_N, 24.0 * PERIOD_N);
    reset_clears_select = 1'($urandom_range(1, 0));
    rst_n = 1'b0;
    wait_switch_done(1'b0);
    select_d = 1'b0;
    #(release_time - $realtime);
    rst_n = 1'b1;
    count_reset++;
  endtask

  // Stimulus
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("switches=%d", switches)) switches = 300;
    if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 4;
    if (!$value$plusargs("aborted=%d", aborted)) aborted = 250;
    void'($urandom(seed));

    offset_w = random_ps(0.0, PERIOD_W);
    offset_n = random_ps(0.0, PERIOD_N);
    clocks_armed = 1'b1;
    test_mode = 1'b0;
    rst_n = 1'b0;
    select_d = 1'b0;
    select_q = 1'b0;
    reset_clears_select = 1'b1;
    last_rise_w = -1.0;
    last_rise_n = -1.0;
    count_w2n = 0;
    count_n2w = 0;
    count_reset = 0;
    $display("CST START seed %0d offset_w %0.3f offset_n %0.3f period_w %0.3f period_n %0.3f",
             seed, offset_w, offset_n, PERIOD_W, PERIOD_N);

    // Start from X under reset
    #(20.0 * PERIOD_N);
    rst_n = 1'b1;
    #(8.0 * PERIOD_N);
    $display("CST READY %0.3f", $realtime);

    for (int i = 0; i < switches; i++) begin
      #(random_ps(4.0 * PERIOD_N, 30.0 * PERIOD_N));
      select_d = 1'b1;
      wait_switch_done(1'b1);
      count_w2n++;

      #(random_ps(4.0 * PERIOD_N, 30.0 * PERIOD_N));
      if (i % reset_every == reset_every - 1) begin
        hold_reset();
      end else begin
        select_d = 1'b0;
        wait_switch_done(1'b0);
        count_n2w++;
      end
    end

    // Resets that land while a switch to clk_n is still under way
    for (int i = 0; i < aborted; i++) begin
      #(random_ps(4.0 * PERIOD_N, 30.0 * PERIOD_N));
      select_d = 1'b1;
      #(random_ps(0.0, 8.0 * PERIOD_N));
      hold_reset();
    end

    #(10.0 * PERIOD_N);
    $display("CST END w2n %0d n2w %0d resets %0d %0.3f", count_w2n, count_n2w, count_reset, $realtime);
    $finish;
  end

endmodule
