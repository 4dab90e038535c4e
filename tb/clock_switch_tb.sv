// Clock switch testbench for the core clock mux netlist

`timescale 1ps/1fs

module clock_switch_tb;

  localparam real PERIOD_W = 714.0;
  localparam real PERIOD_N = 1017.25;
  localparam real PERIOD_S = 10000.0;
  localparam real SELECT_CLK_TO_Q = 50.0;
  localparam int  SWITCH_TIMEOUT_N = 40;
  localparam int  SCAN_TIMEOUT_S = 8;

  int unsigned seed;
  int switches;
  int reset_every;
  int aborted;
  int exits;
  logic exit_scan_clk_running;
  logic entry_scan_clk_early;
  logic entry_stale;
  logic entry_from_n;
  real entry_quiet;

  logic clk_w;
  logic clk_n;
  logic scan_clk;
  logic test_mode;
  logic rst_n;
  logic select_d;
  logic select_n;
  logic core_rst_meta;
  logic core_rst_n;
  logic reset_clears_select;
  logic clk_core;
  logic clocks_armed = 1'b0;
  logic scan_clk_hold = 1'b0;

  real offset_w;
  real offset_n;
  real offset_s;
  real last_rise_w;
  real last_fall_w;
  real last_rise_n;
  real last_fall_n;
  real last_rise_s;
  real last_fall_s;
  real scan_clk_hold_for;

  event core_rise_w;
  event core_rise_n;
  event core_rise_s;
  event scan_clk_held;

  int count_w2n;
  int count_n2w;
  int count_reset;
  int count_reset_w;
  int count_enter;
  int count_leave;

  core_clock_mux dut (
    .clk_w     (clk_w),
    .clk_n     (clk_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .select_n  (select_n),
    .clk_core  (clk_core)
  );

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

  // scan_clk is held low unless asked for, which the specification allows
  // with test_mode low. scan_clk_hold stretches a low phase until released,
  // and in test mode runs holds scan_clk from power-up until the first entry.
  initial begin
    scan_clk = 1'b0;
    wait (clocks_armed);
    if ($test$plusargs("scan_clk_running") || exits > 0) begin
      #(offset_s);
      forever begin
        #(PERIOD_S / 2.0);
        if (scan_clk === 1'b0 && scan_clk_hold) wait (!scan_clk_hold);
        scan_clk = ~scan_clk;
      end
    end
  end

  always @(posedge clk_w) last_rise_w = $realtime;
  always @(negedge clk_w) last_fall_w = $realtime;
  always @(posedge clk_n) last_rise_n = $realtime;
  always @(negedge clk_n) last_fall_n = $realtime;
  always @(posedge scan_clk) last_rise_s = $realtime;
  always @(negedge scan_clk) last_fall_s = $realtime;

  // Core-domain select register and its reset
  // The select launches from the mux output, as rate_n does in the tile.
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_meta <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_rst_meta <= 1'b1;
      core_rst_n <= core_rst_meta;
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n && reset_clears_select) begin
      select_n <= #(SELECT_CLK_TO_Q) 1'b0;
    end else begin
      select_n <= #(SELECT_CLK_TO_Q) select_d;
    end
  end

  // Edge log
  // Each output edge is tagged with the source clock that has an edge of the
  // same direction at the same instant. Any other edge is a glitch.
  always @(clk_core) begin
    string source;
    string direction;
    if (clk_core === 1'b1) begin
      direction = "r";
      if (last_rise_w == $realtime) source = "w";
      else if (last_rise_n == $realtime) source = "n";
      else if (last_rise_s == $realtime) source = "s";
      else source = "?";
    end else if (clk_core === 1'b0) begin
      direction = "f";
      if (last_fall_w == $realtime) source = "w";
      else if (last_fall_n == $realtime) source = "n";
      else if (last_fall_s == $realtime) source = "s";
      else source = "?";
    end else begin
      direction = "x";
      if (last_rise_s == $realtime || last_fall_s == $realtime) source = "s";
      else source = "x";
    end
    $display("CSW EDGE %s %s %0.3f", direction, source, $realtime);
  end

  always @(select_n) begin
    if (select_n === 1'b1) $display("CSW SELECT w2n %0.3f", $realtime);
    else if (select_n === 1'b0) $display("CSW SELECT n2w %0.3f", $realtime);
    else $display("CSW SELECT x %0.3f", $realtime);
  end

  always @(rst_n) begin
    if (rst_n === 1'b0) $display("CSW RESET fall %0.3f", $realtime);
    else $display("CSW RESET rise %0.3f", $realtime);
  end

  // Legs ahead of the join, scan_clk and test_mode, logged in test mode runs
  always @(dut.u_join_legs.A) if (exits > 0) $display("CSW LEG w %b %0.3f", dut.u_join_legs.A, $realtime);
  always @(dut.u_join_legs.B) if (exits > 0) $display("CSW LEG n %b %0.3f", dut.u_join_legs.B, $realtime);
  always @(dut.u_join_scan.A) if (exits > 0) $display("CSW LEG s %b %0.3f", dut.u_join_scan.A, $realtime);

  always @(scan_clk) begin
    if (exits > 0) $display("CSW SCAN_CLK %s %0.3f", scan_clk ? "r" : "f", $realtime);
  end

  always @(test_mode) begin
    if (exits > 0) $display("CSW MODE %s %0.3f", test_mode ? "enter" : "leave", $realtime);
  end

  // scan_clk release after an exit, apart from the stimulus so that the
  // reset may be released first
  always @(scan_clk_held) begin
    #(scan_clk_hold_for);
    scan_clk_hold = 1'b0;
  end

  // Random wait in ps, at femtosecond resolution
  function automatic real random_ps(real low, real high);
    return low + (high - low) * ($urandom() / 4294967295.0);
  endfunction

  // Switch completion
  // A rise to X from the scan leg at power-up is no completion.
  always @(posedge clk_core) begin
    if (clk_core === 1'b1) begin
      if (last_rise_n == $realtime) ->core_rise_n;
      if (last_rise_w == $realtime) ->core_rise_w;
      if (last_rise_s == $realtime) ->core_rise_s;
    end
  end

  task automatic wait_switch_done(input logic to_n);
    fork
      begin
        if (to_n) @(core_rise_n);
        else @(core_rise_w);
      end
      begin
        #(SWITCH_TIMEOUT_N * PERIOD_N);
        $display("CSW TIMEOUT %0.3f", $realtime);
        $finish;
      end
    join_any
    disable fork;
  endtask

  task automatic wait_scan_leg();
    fork
      @(core_rise_s);
      begin
        #(SCAN_TIMEOUT_S * PERIOD_S);
        $display("CSW TIMEOUT %0.3f", $realtime);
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
    if (!$value$plusargs("aborted=%d", aborted)) aborted = 0;
    if (!$value$plusargs("exits=%d", exits)) exits = 0;
    exit_scan_clk_running = $test$plusargs("exit_scan_clk_running");
    entry_scan_clk_early = $test$plusargs("entry_scan_clk_early");
    scan_clk_hold = exits > 0 && !$test$plusargs("scan_clk_running");
    void'($urandom(seed));

    offset_w = random_ps(0.0, PERIOD_W);
    offset_n = random_ps(0.0, PERIOD_N);
    offset_s = random_ps(0.0, PERIOD_S);
    clocks_armed = 1'b1;
    test_mode = 1'b0;
    rst_n = 1'b0;
    select_d = 1'b0;
    select_n = 1'b0;
    reset_clears_select = 1'b1;
    last_rise_w = -1.0;
    last_fall_w = -1.0;
    last_rise_n = -1.0;
    last_fall_n = -1.0;
    count_w2n = 0;
    count_n2w = 0;
    count_reset = 0;
    count_reset_w = 0;
    count_enter = 0;
    count_leave = 0;
    $display("CSW START seed %0d offset_w %0.3f offset_n %0.3f period_w %0.3f period_n %0.3f",
             seed, offset_w, offset_n, PERIOD_W, PERIOD_N);
    if (exits > 0) $display("CSW SCAN_PERIOD %0.3f", PERIOD_S);

    // Start from X under reset
    #(20.0 * PERIOD_N);
    rst_n = 1'b1;
    #(4.0 * PERIOD_N);
    $display("CSW READY %0.3f", $realtime);

    for (int i = 0; i < switches; i++) begin
      #(random_ps(2.0 * PERIOD_N, 30.0 * PERIOD_N));
      select_d = 1'b1;
      wait_switch_done(1'b1);
      count_w2n++;

      #(random_ps(2.0 * PERIOD_N, 30.0 * PERIOD_N));
      if (i % reset_every == reset_every - 1) begin
        hold_reset();
      end else begin
        select_d = 1'b0;
        wait_switch_done(1'b0);
        count_n2w++;

        // Now and then a reset taken on clk_w, which must not stop the clock
        if (i % reset_every == 1) begin
          #(random_ps(2.0 * PERIOD_N, 30.0 * PERIOD_N));
          hold_reset();
          count_reset_w++;
        end
      end
    end

    // Resets that land while a switch to clk_n is still under way
    for (int i = 0; i < aborted; i++) begin
      #(random_ps(2.0 * PERIOD_N, 30.0 * PERIOD_N));
      select_d = 1'b1;
      #(random_ps(0.0, 8.0 * PERIOD_N));
      hold_reset();
    end

    // Test mode entered and left under reset
    // The scan leg's enable flop has no reset and clears only on scan_clk
    // edges with test_mode low. The first entry comes from power-up with
    // scan_clk never run, and about half the others follow an exit after
    // which scan_clk stayed low, so the scan leg may open at the first
    // scan_clk edge. That edge comes within a clk_w cycle after two cycles
    // of the core's clock, the mux's own bound and tighter than the
    // specified 10 ns, or anywhere in the first two clk_w cycles with
    // +entry_scan_clk_early. The other entries follow six scan_clk cycles
    // with test_mode low. About half the entries are taken with the core on
    // clk_n, and test_mode then rises within four clk_n cycles of the reset,
    // before the reset can bring back clk_w.
    entry_stale = 1'b1;
    for (int i = 0; i < exits; i++) begin
      entry_from_n = 1'($urandom_range(1, 0));
      if (!entry_stale) repeat (6) @(posedge scan_clk);
      #(random_ps(2.0 * PERIOD_N, 30.0 * PERIOD_N));
      if (entry_from_n) begin
        select_d = 1'b1;
        wait_switch_done(1'b1);
        count_w2n++;
        #(random_ps(2.0 * PERIOD_N, 8.0 * PERIOD_N));
      end
      rst_n = 1'b0;
      select_d = 1'b0;
      #(random_ps(0.0, (entry_from_n ? 4.0 : 8.0) * PERIOD_N));
      test_mode = 1'b1;
      if (entry_stale) begin
        entry_quiet = 2.0 * (entry_from_n ? PERIOD_N : PERIOD_W);
        if (entry_scan_clk_early) scan_clk_hold_for = random_ps(0.0, 2.0 * PERIOD_W);
        else scan_clk_hold_for = random_ps(entry_quiet, entry_quiet + PERIOD_W);
        ->scan_clk_held;
      end
      wait_scan_leg();
      count_enter++;

      // A short shift with rst_n released, then the reset for the exit
      #(random_ps(2.0 * PERIOD_S, 6.0 * PERIOD_S));
      rst_n = 1'b1;
      #(random_ps(2.0 * PERIOD_S, 10.0 * PERIOD_S));
      rst_n = 1'b0;
      #(random_ps(6.0 * PERIOD_S, 12.0 * PERIOD_S));

      // The clk_w leg reopens one to two clk_w cycles after test_mode
      // falls without waiting for the scan leg, so scan_clk is held low
      // from before the fall until two clk_w cycles after it. About half
      // the exits keep it low until the next entry. Half the others restart
      // scan_clk within a clk_w cycle of the bound, the rest at up to 40 ns,
      // often after the reset is released.
      if (exit_scan_clk_running) begin
        test_mode = 1'b0;
        entry_stale = 1'b0;
      end else begin
        scan_clk_hold = 1'b1;
        if (scan_clk) @(negedge scan_clk);
        #(random_ps(0.0, PERIOD_S));
        test_mode = 1'b0;
        entry_stale = 1'($urandom_range(1, 0));
        if (!entry_stale) begin
          scan_clk_hold_for = random_ps(2.0 * PERIOD_W, 2.0 * PERIOD_W + (i % 2 ? PERIOD_W : 4.0 * PERIOD_S));
          ->scan_clk_held;
        end
      end
      wait_switch_done(1'b0);
      count_leave++;
      #(random_ps(16.0 * PERIOD_N, 24.0 * PERIOD_N));
      rst_n = 1'b1;
    end

    #(10.0 * PERIOD_N);
    if (exits > 0) $display("CSW MODES enter %0d leave %0d %0.3f", count_enter, count_leave, $realtime);
    $display("CSW RESETS_ON_W %0d %0.3f", count_reset_w, $realtime);
    $display("CSW END w2n %0d n2w %0d resets %0d %0.3f", count_w2n, count_n2w, count_reset, $realtime);
    $finish;
  end

endmodule
