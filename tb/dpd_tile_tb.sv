// Top-level testbench of the beam predistortion tile

module dpd_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Command codes, as the case generator writes them
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_POLL       = 8'h04;
  localparam logic [7:0] OP_STREAM     = 8'h05;
  localparam logic [7:0] OP_WAIT       = 8'h06;
  localparam logic [7:0] OP_SYNC       = 8'h07;
  localparam logic [7:0] OP_TRAIN      = 8'h09;
  localparam logic [7:0] OP_LANES      = 8'h0A;
  localparam logic [7:0] OP_LOOP       = 8'h0B;
  localparam logic [7:0] OP_STOP       = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET = 8'h0D;
  localparam logic [7:0] OP_APB_RESET  = 8'h0E;
  localparam logic [7:0] OP_TIMEOUT    = 8'h0F;
  localparam logic [7:0] OP_LATE_ACK   = 8'h10;
  localparam logic [7:0] OP_APB_SWEEP  = 8'h11;
  localparam logic [7:0] OP_TRAIN_BANK = 8'h12;
  localparam logic [7:0] OP_RESET_WRITE = 8'h13;
  localparam logic [7:0] OP_CUT_TRAIN  = 8'h14;
  localparam logic [7:0] OP_CUT_BASIS  = 8'h15;
  localparam logic [7:0] OP_RESET_CUT  = 8'h16;
  localparam logic [7:0] OP_CAPTURE_RACE = 8'h17;
  localparam logic [7:0] OP_SHORT_RESET = 8'h18;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_BUS_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_CTRL         = 16'h0100;
  localparam logic [15:0] ADDR_STATUS       = 16'h0104;
  localparam logic [15:0] ADDR_CAPTURE      = 16'h0108;
  localparam logic [15:0] ADDR_TRAIN        = 16'h0114;
  localparam logic [15:0] ADDR_TRAIN_CYCLES = 16'h0120;
  localparam logic [15:0] ADDR_PARAMS       = 16'h0124;
  localparam logic [15:0] ADDR_GRAM_BANK    = 16'h0118;
  localparam logic [15:0] ADDR_LAST_WORD    = 16'h4970;
  localparam logic [31:0] TILE_ID           = 32'h4450_5401;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0004;
  localparam logic [15:0] SLOW_ADDRESS      = 16'h13FC;
  localparam logic [31:0] SLOW_DATA         = 32'h1A5C_2B3D;

  localparam int COMMANDS = 16384;
  localparam int ENTRIES = 65536;
  localparam int LATENCY = 9;
  localparam int TIMEOUT_CYCLES = 64;
  // 16 clk_n cycles, the shortest core reset allowed
  localparam real SHORTEST_RESET_NS = 16.3;
  localparam real CORE_RESET_SEEN_NS = 80.0;

  // Ports
  logic        clk_w = 1'b0;
  logic        clk_n = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] pd_i;
  logic [15:0] pd_q;
  logic        pd_valid;
  logic [13:0] obs_i = '0;
  logic [13:0] obs_q = '0;
  logic [3:0]  obs_chain = '0;
  logic        obs_valid = 1'b0;
  logic        obs_frame = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  dpd_tile dut (
    .clk_w       (clk_w),
    .clk_n       (clk_n),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .tx_valid    (tx_valid),
    .pd_i        (pd_i),
    .pd_q        (pd_q),
    .pd_valid    (pd_valid),
    .obs_i       (obs_i),
    .obs_q       (obs_q),
    .obs_chain   (obs_chain),
    .obs_valid   (obs_valid),
    .obs_frame   (obs_frame),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_mode   (test_mode)
  );

  // Run state
  string test_name;
  int errors = 0;
  int unchecked = 0;
  int checked = 0;
  int max_latency = -1;
  int lanes = 0;
  realtime wide_high;
  realtime wide_low;
  bit run_w = 1'b1;
  bit run_n = 1'b1;

  // Clocks
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.714;
    end
    wide_high = $rtoi(period * 500.0 + 0.5) / 1000.0;
    wide_low = period - wide_high;
    forever begin
      #(clk_w ? wide_high : wide_low);
      if (run_w) begin
        clk_w = ~clk_w;
      end
    end
  end

  // The narrowband clock has an odd number of picoseconds, so the low phase takes the extra one
  initial begin
    forever begin
      #(clk_n ? 0.508 : 0.509);
      if (run_n) begin
        clk_n = ~clk_n;
      end
    end
  end

  always #5.0 pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;

  // Core clock as the bench sees it
  bit narrow = 1'b0;
  bit scan_core = 1'b0;
  int core_cycle = 0;
  realtime last_rise_w = 0;
  realtime last_rise_n = 0;
  realtime last_rise_s = 0;

  always @(posedge clk_w) begin
    last_rise_w = $realtime;
    if (!narrow && !scan_core) begin
      core_cycle++;
    end
  end

  always @(posedge clk_n) begin
    last_rise_n = $realtime;
    if (narrow && !scan_core) begin
      core_cycle++;
    end
  end

  always @(posedge scan_clk) begin
    last_rise_s = $realtime;
    if (scan_core) begin
      core_cycle++;
    end
  end

  task automatic core_wait(input int count);
    repeat (count) begin
      if (scan_core) begin
        @(posedge scan_clk);
      end else if (narrow) begin
        @(posedge clk_n);
      end else begin
        @(posedge clk_w);
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (time %0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Vector files
  logic [135:0] commands [COMMANDS];
  logic [67:0]  entries [ENTRIES];
  logic [35:0]  expected [ENTRIES];

  // Stream player and output checker
  typedef struct packed {
    logic [31:0] taken;
    logic [15:0] tx_i;
    logic [15:0] tx_q;
    logic [15:0] pd_i;
    logic [15:0] pd_q;
    logic        unknown;
  } sample_t;

  sample_t pending [$];
  bit playing = 1'b0;
  bit looping = 1'b0;
  bit stop_loop = 1'b0;
  bit noise = 1'b0;
  bit in_reset = 1'b0;
  int reset_quiet = 0;
  int stream_index = 0;
  int stream_end = 0;
  int result_index = 0;
  int loop_start = 0;
  int loop_count = 0;
  int loop_first = 0;
  int loop_next = 0;
  int loop_pass = 0;
  int skip = 0;

  // Output stage settings, with the old ones kept while a CTRL write may still be landing
  bit mute = 1'b0;
  bit bypass = 1'b1;
  bit mute_old = 1'b0;
  bit bypass_old = 1'b1;
  bit ctrl_changing = 1'b0;
  int ctrl_end = -100;

  function automatic bit output_matches(input bit mute_now, input bit bypass_now,
                                        input sample_t sample, output bit skipped);
    skipped = 1'b0;
    if (mute_now) begin
      return pd_i == 16'd0 && pd_q == 16'd0;
    end
    if (bypass_now) begin
      return pd_i == sample.tx_i && pd_q == sample.tx_q;
    end
    if (sample.unknown) begin
      skipped = 1'b1;
      return 1'b1;
    end
    return pd_i == sample.pd_i && pd_q == sample.pd_q;
  endfunction

  // Set once the scan enable pulse at the end of a test-mode run begins
  bit scan_shifted = 1'b0;

  task automatic check_output();
    sample_t sample;
    bit skipped;
    bit skipped_before;
    bit good;
    int latency;
    if (scan_shifted) begin
      return;
    end
    if (in_reset) begin
      if (reset_quiet > 0) begin
        reset_quiet--;
      end else if (pd_valid !== 1'b0) begin
        fail("pd_valid high while the core is in reset");
      end
      return;
    end
    if (pd_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("unexpected output %h %h", pd_i, pd_q));
        return;
      end
      sample = pending.pop_front();
      latency = core_cycle - int'(sample.taken);
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency != LATENCY) begin
        fail($sformatf("latency %0d cycles", latency));
      end
      good = output_matches(mute, bypass, sample, skipped);
      if (!good && (ctrl_changing || core_cycle <= ctrl_end + 10)) begin
        good = output_matches(mute_old, bypass_old, sample, skipped_before);
        skipped = skipped_before;
      end
      if (!good) begin
        fail($sformatf("output %h %h for input %h %h, predistorted %h %h, mute %0d bypass %0d",
                       pd_i, pd_q, sample.tx_i, sample.tx_q, sample.pd_i, sample.pd_q,
                       mute, bypass));
      end
      if (skipped) begin
        unchecked++;
      end else begin
        checked++;
      end
    end else begin
      if (pd_valid !== 1'b0) begin
        fail("pd_valid unknown");
      end
      if (pd_i !== 16'd0 || pd_q !== 16'd0) begin
        fail($sformatf("pd not zero without pd_valid: %h %h", pd_i, pd_q));
      end
      if (pending.size() > 0 && core_cycle - int'(pending[0].taken) > LATENCY) begin
        fail($sformatf("output of the sample taken in cycle %0d is missing", pending[0].taken));
        void'(pending.pop_front());
      end
    end
  endtask

  task automatic drive_entry(input logic [67:0] entry);
    sample_t sample;
    logic [35:0] result;
    tx_i = entry[15:0];
    tx_q = entry[31:16];
    obs_i = entry[45:32];
    obs_q = entry[59:46];
    obs_chain = entry[63:60];
    tx_valid = entry[64];
    obs_valid = entry[65];
    obs_frame = entry[66];
    if (!entry[64] || in_reset || skip > 0) begin
      return;
    end
    result = expected[result_index];
    result_index++;
    if (result === '1) begin
      fail("expected output file too short");
    end
    sample.taken = core_cycle + 1;
    sample.tx_i = entry[15:0];
    sample.tx_q = entry[31:16];
    sample.pd_i = result[15:0];
    sample.pd_q = result[31:16];
    sample.unknown = result[32];
    pending.push_back(sample);
  endtask

  // Frames and a random stream that the bench places itself, outside the
  // vector files. Free-running samples have no predicted output, so they
  // are checked only in bypass and mute.
  int frame_inject = -1;
  int frame_cycle = -1;
  bit free_run = 1'b0;

  task automatic drive_free();
    sample_t sample;
    tx_i = 16'($urandom);
    tx_q = 16'($urandom);
    tx_valid = 1'b1;
    obs_i = '0;
    obs_q = '0;
    obs_chain = '0;
    obs_valid = 1'b0;
    obs_frame = 1'b0;
    if (in_reset) begin
      return;
    end
    sample.taken = core_cycle + 1;
    sample.tx_i = tx_i;
    sample.tx_q = tx_q;
    sample.pd_i = '0;
    sample.pd_q = '0;
    sample.unknown = 1'b1;
    pending.push_back(sample);
  endtask

  task automatic player_step();
    logic [67:0] entry;
    check_output();
    entry = '0;
    if (noise) begin
      entry = {1'b0, ($urandom % 40) == 0, 1'b1, 1'b1, 4'($urandom), 28'($urandom), 32'($urandom)};
      drive_entry(entry);
      return;
    end
    if (free_run && !playing && !looping) begin
      drive_free();
      return;
    end
    if (playing) begin
      entry = entries[stream_index];
      stream_index++;
      if (stream_index >= stream_end) begin
        playing = 1'b0;
      end
    end else if (looping) begin
      if (stop_loop) begin
        looping = 1'b0;
      end else begin
        entry = entries[loop_start + stream_index];
        stream_index++;
        drive_entry(entry);
        if (stream_index >= loop_count) begin
          stream_index = 0;
          loop_pass++;
          result_index = loop_next;
        end
        return;
      end
    end
    drive_entry(entry);
    if (skip > 0) begin
      skip--;
    end
  endtask

  task automatic player_tick();
    player_step();
    if (frame_inject >= 0 && !in_reset) begin
      obs_frame = 1'b1;
      obs_chain = 4'(frame_inject);
      frame_inject = -1;
      frame_cycle = core_cycle + 1;
    end
  endtask

  always @(negedge clk_w) begin
    if (!narrow && !scan_core) begin
      player_tick();
    end
  end

  always @(negedge clk_n) begin
    if (narrow && !scan_core) begin
      player_tick();
    end
  end

  always @(negedge scan_clk) begin
    if (scan_core) begin
      player_tick();
    end
  end

  // pd moves only on a rising source clock edge and never faster than clk_w
  realtime last_change = -10.0;

  always @(pd_i or pd_q or pd_valid) begin
    realtime now;
    now = $realtime;
    if (now > 1.0) begin
      if (now - last_rise_w > 0.001 && now - last_rise_n > 0.001 && now - last_rise_s > 0.001) begin
        fail("pd changed away from a rising clock edge");
      end
      if (now - last_change < 0.700 && now - last_change > 0.001) begin
        fail($sformatf("pd changed %0.3f ns after its last change", now - last_change));
      end
      last_change = now;
    end
  end

  // Read data outside a read (interface specification, APB transfers):
  // zero in every pclk cycle but the last cycle of a read, once the APB
  // domain has been reset, since the flops hold any value before that. A
  // read that presetn cuts off may complete at the first edge after presetn
  // falls, so the cycle after that edge is not judged.
  bit apb_reset_seen = 1'b0;
  int prdata_faults = 0;
  realtime presetn_fall = -1.0e9;

  always @(negedge presetn) begin
    presetn_fall = $realtime;
  end

  always @(posedge pclk) begin
    if (apb_reset_seen && !scan_shifted && presetn === 1'b1 && $realtime - presetn_fall > 10.001 &&
        !(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0) &&
        apb_prdata !== 32'h0) begin
      prdata_faults++;
      if (prdata_faults <= 4) begin
        fail($sformatf("apb_prdata is %h outside the last cycle of a read (psel %b, penable %b, pwrite %b, paddr %h)",
                       apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_paddr));
      end
    end
    if (presetn === 1'b0) begin
      apb_reset_seen = 1'b1;
    end
  end

  // APB master
  bit apb_lock = 1'b0;
  bit restored = 1'b0;
  event access_phase;
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] rdata,
                              output logic error, output int waits);
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    -> access_phase;
    waits = 0;
    forever begin
      #1.0;
      if (apb_pready === 1'b1) begin
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB transfer to %h hangs", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic ctrl_update_begin(input logic [31:0] data);
    mute_old = mute;
    bypass_old = bypass;
    ctrl_changing = 1'b1;
    mute = data[1];
    bypass = data[2];
  endtask

  task automatic ctrl_update_end(input logic [31:0] data, input logic error);
    ctrl_changing = 1'b0;
    ctrl_end = core_cycle;
    if (error) begin
      mute = mute_old;
      bypass = bypass_old;
      return;
    end
    if (data[0] != narrow && mute_old) begin
      repeat (16) @(posedge clk_n);
      narrow = data[0];
      ctrl_end = -100;
    end
  endtask

  // ID, BUS_STATUS and the addresses outside the core registers and windows
  function automatic bit apb_domain(input logic [15:0] address);
    logic [13:0] word;
    word = address[15:2];
    if (word == ADDR_ID[15:2] || word == ADDR_BUS_STATUS[15:2]) begin
      return 1'b1;
    end
    return !((word >= ADDR_CTRL[15:2] && word <= ADDR_PARAMS[15:2]) || address[15:10] == 6'h04
             || address[15:12] == 4'h2 || address[15:12] == 4'h4);
  endfunction

  task automatic check_no_waits(input bit write, input logic [15:0] address, input int waits);
    if (apb_domain(address) && waits != 0) begin
      fail($sformatf("%s of %h took %0d wait states, not 0", write ? "write" : "read", address, waits));
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic expect_error, input bit any_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    if (address == ADDR_CTRL) begin
      ctrl_update_begin(data);
    end
    apb_transfer(1'b1, address, data, strobe, rdata, error, waits);
    if (address == ADDR_CTRL) begin
      ctrl_update_end(data, error);
    end
    check_no_waits(1'b1, address, waits);
    if (!any_error && error !== expect_error) begin
      fail($sformatf("write %h to %h ended with pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata,
                          output logic error);
    int waits;
    apb_transfer(1'b0, address, 32'h0, 4'h0, rdata, error, waits);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value,
                             input logic [31:0] mask, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 4'h0, rdata, error, waits);
    check_no_waits(1'b0, address, waits);
    if (error !== expect_error) begin
      fail($sformatf("read of %h ended with pslverr %b", address, error));
    end else if (expect_error && rdata !== 32'h0) begin
      fail($sformatf("read of %h with pslverr gave %h, not 0", address, rdata));
    end else if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, value, mask));
    end
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] value,
                      input logic [31:0] mask, input int limit);
    logic [31:0] rdata;
    logic error;
    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(address, rdata, error);
      if (!error && (rdata & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("poll of %h: %h never matched %h under mask %h", address, rdata, value, mask));
  endtask

  // Streams
  task automatic stream_start(input int first, input int count, input int result_first);
    wait (!playing && !looping);
    if (count > 0 && entries[first + count - 1] === '1) begin
      fail("stream file too short");
    end
    stream_index = first;
    stream_end = first + count;
    result_index = result_first;
    playing = count > 0;
  endtask

  task automatic stream_wait();
    wait (!playing && !looping);
    core_wait(LATENCY + 2);
  endtask

  // Length of a training set by lane count (interface specification, Training)
  function automatic int set_cycles(input int lane_count);
    case (lane_count)
      2: return 86039;
      3: return 57371;
      4: return 43039;
      6: return 28711;
      default: return 0;
    endcase
  endfunction

  task automatic check_set_cycles(input logic [31:0] cycles);
    if (set_cycles(lanes) == 0) begin
      fail($sformatf("no training set length is given for %0d lanes", lanes));
    end else if (int'(cycles) != set_cycles(lanes)) begin
      fail($sformatf("TRAIN_CYCLES %0d, expected %0d at %0d lanes", cycles, set_cycles(lanes), lanes));
    end
  endtask

  // Training set with its own measurement window
  task automatic train(input bit report);
    logic [31:0] status;
    logic [31:0] cycles;
    logic error;
    int start_begin;
    int start_end;
    int read_begin;
    int last_busy = -1;
    int idle_end = 0;
    int limit;
    if (lanes == 0) begin
      fail("training before PARAMS was read");
      return;
    end
    limit = 168 * 1024 / lanes + 100;
    start_begin = core_cycle;
    apb_write(ADDR_TRAIN, 32'h1, 4'hF, 1'b0, 1'b0);
    start_end = core_cycle;
    forever begin
      read_begin = core_cycle;
      apb_read(ADDR_STATUS, status, error);
      if (error) begin
        fail("STATUS read failed during training");
        return;
      end
      if (!status[4]) begin
        idle_end = core_cycle;
        break;
      end
      last_busy = read_begin;
      if (core_cycle - start_begin > 4 * limit) begin
        fail("training never finished");
        return;
      end
    end
    if (status[31]) begin
      fail("training start was refused");
    end
    apb_read(ADDR_TRAIN_CYCLES, cycles, error);
    if (error || cycles == 0) begin
      fail($sformatf("TRAIN_CYCLES read %0d with pslverr %b", cycles, error));
    end
    if (int'(cycles) > idle_end - start_begin) begin
      fail($sformatf("TRAIN_CYCLES %0d exceeds the polled window of %0d cycles",
                     cycles, idle_end - start_begin));
    end
    if (last_busy >= 0 && int'(cycles) < last_busy - start_end) begin
      fail($sformatf("TRAIN_CYCLES %0d is shorter than the %0d busy cycles seen",
                     cycles, last_busy - start_end));
    end
    if (int'(cycles) > limit) begin
      fail($sformatf("training took %0d cycles, over the limit of %0d", cycles, limit));
    end
    check_set_cycles(cycles);
    $display("training set: %0d cycles, polled window %0d to %0d", cycles,
             last_busy >= 0 ? last_busy - start_end : 0, idle_end - start_begin);
    if (report) begin
      $display("FIGURE training_cycles %0d", cycles);
    end
  endtask

  // Training set with a GRAM_BANK write placed margin core cycles past the
  // end that TRAIN_CYCLES of the set before gives. Both writes set up on the
  // same pclk phase and cross into the core on the same path, so they land
  // about as many core cycles apart as the bench counts between them. A bank
  // write that still lands in the set is refused, and it is written again
  // once training is idle. Either way the last Gram word, which is written
  // last, must be in the bank that the readout then names.
  task automatic train_bank(input logic [31:0] bank, input int margin,
                            input logic [31:0] last_real, input logic [31:0] last_imag);
    logic [31:0] status;
    logic [31:0] reported;
    logic [31:0] cycles;
    logic [31:0] word_real;
    logic [31:0] word_imag;
    logic error;
    logic error_imag;
    int start_cycle;
    int bank_cycle;
    int idle_end;
    int limit;
    bit refused;
    string outcome;
    if (lanes == 0) begin
      fail("training before PARAMS was read");
      return;
    end
    limit = 168 * 1024 / lanes + 100;
    apb_read(ADDR_TRAIN_CYCLES, reported, error);
    if (error || reported == 0 || int'(reported) > limit) begin
      fail($sformatf("TRAIN_CYCLES of the set before read %0d with pslverr %b", reported, error));
      return;
    end

    // Start
    @(negedge pclk);
    start_cycle = core_cycle;
    apb_write(ADDR_TRAIN, 32'h1, 4'hF, 1'b0, 1'b0);
    apb_read(ADDR_STATUS, status, error);
    if (error || !status[4] || status[31]) begin
      fail($sformatf("training start not taken: STATUS %h, pslverr %b", status, error));
      return;
    end

    // Bank write on the first pclk phase past the aim
    forever begin
      @(negedge pclk);
      if (core_cycle - start_cycle >= int'(reported) + margin) begin
        break;
      end
    end
    bank_cycle = core_cycle - start_cycle;
    apb_write(ADDR_GRAM_BANK, bank, 4'hF, 1'b0, 1'b0);

    // Idle, then the refused case
    forever begin
      apb_read(ADDR_STATUS, status, error);
      if (error) begin
        fail("STATUS read failed during training");
        return;
      end
      if (!status[4]) begin
        break;
      end
      if (core_cycle - start_cycle > 4 * limit) begin
        fail("training never finished");
        return;
      end
    end
    idle_end = core_cycle - start_cycle;
    refused = status[31];
    if (refused) begin
      apb_write(ADDR_STATUS, 32'h8000_0000, 4'hF, 1'b0, 1'b0);
      apb_write(ADDR_GRAM_BANK, bank, 4'hF, 1'b0, 1'b0);
      read_expect(ADDR_STATUS, 32'h0, 32'h8000_0010, 1'b0);
    end

    apb_read(ADDR_TRAIN_CYCLES, cycles, error);
    if (error || cycles == 0 || int'(cycles) > idle_end || int'(cycles) > limit) begin
      fail($sformatf("TRAIN_CYCLES read %0d with pslverr %b, polled window %0d, limit %0d",
                     cycles, error, idle_end, limit));
    end
    check_set_cycles(cycles);

    outcome = $sformatf("%0d cycles, GRAM_BANK write placed %0d cycles after the start and accepted",
                        cycles, bank_cycle);
    if (refused) begin
      outcome = $sformatf("%0d cycles, GRAM_BANK write placed %0d cycles after the start, refused and written again",
                          cycles, bank_cycle);
    end
    $display("training set: %s", outcome);

    apb_read(ADDR_LAST_WORD, word_real, error);
    apb_read(ADDR_LAST_WORD + 16'h8, word_imag, error_imag);
    if (error || error_imag || word_real !== last_real || word_imag !== last_imag) begin
      fail($sformatf("last Gram word read %h %h, expected %h %h: the bank changed before the last Gram write (%s)",
                     word_real, word_imag, last_real, last_imag, outcome));
    end
  endtask

  task automatic read_lanes(input bit report);
    logic [31:0] params;
    logic error;
    apb_read(ADDR_PARAMS, params, error);
    lanes = int'(params[3:0]);
    if (error || lanes < 2 || lanes > 6) begin
      fail($sformatf("PARAMS read %h", params));
      lanes = 2;
    end
    if (int'(params[7:4]) != (lanes >= 4 ? 4 : 2)) begin
      fail($sformatf("PARAMS combining lanes %0d for %0d lanes", params[7:4], lanes));
    end
    if (report) begin
      $display("FIGURE mac_lanes %0d", lanes);
    end
  endtask

  // Core reset in mid-traffic, with an access in the first cycle after it
  task automatic core_reset(input int first, input int count, input int result_first,
                            input bit noisy);
    logic [31:0] rdata;
    logic error;
    int attempts;
    #0.2;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_quiet = 8;
    playing = 1'b0;
    looping = 1'b0;
    pending.delete();
    noise = noisy;
    narrow = 1'b0;
    ctrl_changing = 1'b0;
    ctrl_end = -100;
    mute = 1'b0;
    bypass = 1'b1;

    // APB keeps answering its own registers
    read_expect(ADDR_ID, TILE_ID, 32'hFFFF_FFFF, 1'b0);
    poll(ADDR_BUS_STATUS, 32'h1, 32'h1, 8);
    read_expect(ADDR_CTRL, 32'h0, 32'h0, 1'b1);
    repeat (24) @(posedge clk_n);

    @(posedge clk_w);
    #0.1;
    rst_n = 1'b1;
    noise = 1'b0;
    in_reset = 1'b0;
    drive_entry('0);
    skip = 2;
    stream_start(first, count, result_first);

    attempts = 0;
    forever begin
      apb_read(ADDR_CTRL, rdata, error);
      attempts++;
      if (!error) begin
        if (rdata !== CTRL_RESET) begin
          fail($sformatf("first CTRL read after the core reset gave %h", rdata));
        end
        break;
      end
      if (rdata !== 32'h0) begin
        fail($sformatf("CTRL read with pslverr after the core reset gave %h", rdata));
      end
      if (attempts > 8) begin
        fail("core accesses still end with pslverr after the core reset");
        break;
      end
    end
    $display("core reset: first CTRL read completed normally at attempt %0d", attempts);
  endtask

  // APB reset in mid-traffic, where a core write under way finishes on its own
  task automatic apb_reset(input logic [15:0] address, input logic [31:0] data);
    int edges;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    #8.0;
    if (apb_pready !== 1'b0) begin
      fail("the core write completed before the APB reset");
    end
    presetn = 1'b0;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    // Nothing is accepted in reset
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = ADDR_ID;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (4) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) begin
        fail("apb_pready high in the APB reset");
      end
    end

    // A transfer held across the release
    @(negedge pclk);
    #1.0;
    presetn = 1'b1;
    edges = 0;
    forever begin
      @(negedge pclk);
      edges++;
      #1.0;
      if (apb_pready === 1'b1 || edges > 50) begin
        break;
      end
    end
    if (edges + 1 < 3 || edges > 50) begin
      fail($sformatf("transfer held across the APB reset completed at pclk edge %0d", edges + 1));
    end
    if (apb_pslverr !== 1'b0 || apb_prdata !== TILE_ID) begin
      fail($sformatf("transfer across the APB reset gave %h, pslverr %b", apb_prdata, apb_pslverr));
    end
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // A transfer in the first cycle after the release
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    edges = 1;
    apb_penable = 1'b1;
    forever begin
      #1.0;
      if (apb_pready === 1'b1 || edges > 50) begin
        break;
      end
      @(negedge pclk);
      edges++;
    end
    if (edges + 1 < 3 || edges > 50) begin
      fail($sformatf("first transfer after the APB reset completed at pclk edge %0d", edges + 1));
    end
    if (apb_pslverr !== 1'b0 || apb_prdata !== data) begin
      fail($sformatf("core register %h read %h after the APB reset, pslverr %b, expected %h",
                     address, apb_prdata, apb_pslverr, data));
    end
    $display("APB reset: first transfer completed at pclk edge %0d after the release", edges + 1);
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Stop the selected core clock, see the timeout and recover through a reset
  task automatic stopped_clock(input bit stop_narrow, input bit high, input bit apb_recovery,
                               input bit reset_stopped, input logic [15:0] address,
                               input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    int waits;
    if (stop_narrow) begin
      if (high) @(posedge clk_n); else @(negedge clk_n);
      run_n = 1'b0;
    end else begin
      if (high) @(posedge clk_w); else @(negedge clk_w);
      run_w = 1'b0;
    end

    apb_transfer(1'b0, address, 32'h0, 4'h0, rdata, error, waits);
    if (!error || rdata !== 32'h0 || waits + 1 < TIMEOUT_CYCLES || waits + 1 > TIMEOUT_CYCLES + 4) begin
      fail($sformatf("read with the core clock stopped: pslverr %b data %h after %0d cycles",
                     error, rdata, waits + 1));
    end
    read_expect(ADDR_BUS_STATUS, 32'h6, 32'h6, 1'b0);
    // The bus idles after a read of nonzero data, with the address and
    // direction of that read still driven; the read data monitor wants
    // apb_prdata at zero meanwhile.
    repeat (3) @(posedge pclk);
    apb_transfer(1'b1, address, value, 4'hF, rdata, error, waits);
    if (!error || waits + 1 < TIMEOUT_CYCLES || waits + 1 > TIMEOUT_CYCLES + 4) begin
      fail($sformatf("second access with the core clock stopped: pslverr %b after %0d cycles",
                     error, waits + 1));
    end
    read_expect(ADDR_ID, TILE_ID, 32'hFFFF_FFFF, 1'b0);

    // The APB reset alone clears the slave while the old request still waits in the core
    if (apb_recovery) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      repeat (4) @(negedge pclk);
      read_expect(ADDR_BUS_STATUS, 32'h0, 32'h2, 1'b0);
      restored = 1'b0;
      fork
        begin
          @(access_phase);
          repeat (10) @(posedge pclk);
          run_w = 1'b1;
          run_n = 1'b1;
          restored = 1'b1;
        end
      join_none
      read_expect(address, value, 32'hFFFF_FFFF, 1'b0);
      wait (restored);
      poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
      read_expect(address, value, 32'hFFFF_FFFF, 1'b0);
      read_expect(ADDR_ID, TILE_ID, 32'hFFFF_FFFF, 1'b0);
      return;
    end

    // Both clocks run for the last 24 clk_n cycles of the core reset. Where
    // the reset starts with the core clock still stopped, the slave must
    // see it through its own synchronizer and end a core read at once.
    if (!reset_stopped) begin
      run_w = 1'b1;
      run_n = 1'b1;
      #0.2;
    end
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_quiet = 8;
    pending.delete();
    narrow = 1'b0;
    mute = 1'b0;
    bypass = 1'b1;
    if (reset_stopped) begin
      repeat (4) @(posedge pclk);
      read_expect(ADDR_BUS_STATUS, 32'h1, 32'h1, 1'b0);
      apb_transfer(1'b0, address, 32'h0, 4'h0, rdata, error, waits);
      if (!error || rdata !== 32'h0 || waits > 1) begin
        fail($sformatf("read in a core reset with the core clock stopped: pslverr %b data %h after %0d cycles",
                       error, rdata, waits + 1));
      end
      run_w = 1'b1;
      run_n = 1'b1;
    end
    repeat (24) @(posedge clk_n);
    @(posedge clk_w);
    #0.1;
    rst_n = 1'b1;
    in_reset = 1'b0;

    poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
    apb_write(ADDR_BUS_STATUS, 32'h2, 4'hF, 1'b0, 1'b0);
    read_expect(ADDR_BUS_STATUS, 32'h0, 32'h7, 1'b0);
    read_expect(address, CTRL_RESET, 32'hFFFF_FFFF, 1'b0);
  endtask

  // After a timeout a late acknowledge never completes the next transfer
  task automatic late_point(input int mode, input int delay, input logic [15:0] address_a,
                            input logic [31:0] data_a, input logic [15:0] address_b,
                            input logic [31:0] data_b);
    logic [31:0] rdata;
    logic error;
    int waits;
    int attempts;
    logic error_a;
    if (mode != 1) begin
      @(negedge clk_w);
      run_w = 1'b0;
    end
    restored = 1'b0;
    fork
      begin
        @(access_phase);
        if (mode == 1) begin
          #0.3;
          rst_n = 1'b0;
        end
        repeat (delay) @(posedge pclk);
        #1.3;
        if (mode == 2) begin
          rst_n = 1'b0;
          run_w = 1'b1;
          repeat (3) @(posedge pclk);
          #1.3;
        end
        run_w = 1'b1;
        rst_n = 1'b1;
        restored = 1'b1;
      end
    join_none
    apb_transfer(1'b0, address_a, 32'h0, 4'h0, rdata, error, waits);
    error_a = error;
    if (error && rdata !== 32'h0) begin
      fail($sformatf("late point %0d/%0d: A ended with pslverr and data %h", mode, delay, rdata));
    end
    if (!error && rdata !== data_a) begin
      fail($sformatf("late point %0d/%0d: A read %h", mode, delay, rdata));
    end
    if (mode == 0 && delay <= 56 && error) begin
      fail($sformatf("late point %0d/%0d: A timed out although the clock was back", mode, delay));
    end
    if (mode == 0 && delay >= 64 && !error) begin
      fail($sformatf("late point %0d/%0d: A completed after %0d cycles", mode, delay, waits + 1));
    end
    attempts = 0;
    forever begin
      apb_transfer(1'b0, address_b, 32'h0, 4'h0, rdata, error, waits);
      attempts++;
      if (!error) begin
        if (rdata === data_a) begin
          fail($sformatf("late point %0d/%0d: B completed with A's data", mode, delay));
        end else if (rdata !== data_b) begin
          fail($sformatf("late point %0d/%0d: B read %h", mode, delay, rdata));
        end
        break;
      end
      if (rdata !== 32'h0) begin
        fail($sformatf("late point %0d/%0d: B ended with pslverr and data %h", mode, delay, rdata));
      end
      if (mode == 0 || attempts > 40) begin
        fail($sformatf("late point %0d/%0d: B ended with pslverr", mode, delay));
        break;
      end
    end
    wait (restored);
    poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
    apb_write(ADDR_BUS_STATUS, 32'h2, 4'hF, 1'b0, 1'b0);
    $display("late point mode %0d delay %0d: A pslverr %b, B completed at attempt %0d",
             mode, delay, error_a, attempts);
  endtask

  // A completes while the core clock stops with its acknowledge high, and the
  // clock restarts during B so that the handshake returns to idle near B's
  // timeout. Whether or not B times out, the read of A right after it must
  // get A's data.
  task automatic idle_point(input int delay, input logic [15:0] address_a,
                            input logic [31:0] data_a, input logic [15:0] address_b,
                            input logic [31:0] data_b);
    logic [31:0] rdata;
    logic error;
    logic error_b;
    int waits;
    fork
      begin
        @(access_phase);
        repeat (2) @(posedge pclk);
        #1.3;
        run_w = 1'b0;
      end
    join_none
    apb_transfer(1'b0, address_a, 32'h0, 4'h0, rdata, error, waits);
    if (error || rdata !== data_a) begin
      fail($sformatf("idle point %0d: A read %h with pslverr %b", delay, rdata, error));
    end
    fork
      begin
        @(access_phase);
        repeat (delay) @(posedge pclk);
        #1.3;
        run_w = 1'b1;
      end
    join_none
    apb_transfer(1'b0, address_b, 32'h0, 4'h0, rdata, error_b, waits);
    if (!error_b && rdata !== data_b) begin
      fail($sformatf("idle point %0d: B read %h", delay, rdata));
    end
    apb_transfer(1'b0, address_a, 32'h0, 4'h0, rdata, error, waits);
    if (error || rdata !== data_a) begin
      fail($sformatf("idle point %0d: A read again %h with pslverr %b after B ended with pslverr %b",
                     delay, rdata, error, error_b));
    end
    wait (run_w);
    poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
    apb_write(ADDR_BUS_STATUS, 32'h2, 4'hF, 1'b0, 1'b0);
    $display("idle point delay %0d: B pslverr %b", delay, error_b);
  endtask

  task automatic late_sweep(input logic [15:0] address_a, input logic [31:0] data_a,
                            input logic [15:0] address_b, input logic [31:0] data_b);
    int clock_delays[] = '{8, 40, 56, 60, 62, 63, 64, 65, 66, 68, 72, 90};
    int reset_delays[] = '{2, 3, 10, 40, 62, 63, 64, 65, 70};
    int stopped_delays[] = '{20, 60, 63, 64, 66, 80};
    foreach (clock_delays[k]) late_point(0, clock_delays[k], address_a, data_a, address_b, data_b);
    foreach (reset_delays[k]) late_point(1, reset_delays[k], address_a, data_a, address_b, data_b);
    foreach (stopped_delays[k]) late_point(2, stopped_delays[k], address_a, data_a, address_b, data_b);
    for (int delay = 58; delay <= 66; delay++) idle_point(delay, address_a, data_a, address_b, data_b);
  endtask

  // An APB reset during a core read never lets its acknowledge complete the next read
  task automatic apb_reset_point(input real offset, input logic [15:0] address_a,
                                 input logic [31:0] data_a, input logic [15:0] address_b,
                                 input logic [31:0] data_b);
    bit completed;
    logic [31:0] data;
    logic error;
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address_a;
    @(negedge pclk);
    apb_penable = 1'b1;
    completed = 1'b0;
    data = 32'h0;
    error = 1'b0;
    for (real elapsed = 0.0; elapsed < offset; elapsed += 0.5) begin
      #0.5;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    if (completed) begin
      if (error !== 1'b0 || data !== data_a) begin
        fail($sformatf("APB reset point %0.1f: A read %h, pslverr %b", offset, data, error));
      end
      @(posedge pclk);
      #0.5;
    end
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    read_expect(address_b, data_b, 32'hFFFF_FFFF, 1'b0);
    read_expect(address_a, data_a, 32'hFFFF_FFFF, 1'b0);
    $display("APB reset point %0.1f ns: A completed first %0d", offset, completed);
  endtask

  // A one-cycle APB reset with the next read already held across the release,
  // so that its request is raised as early as the slave allows
  task automatic apb_short_reset_point(input real offset, input logic [15:0] address_a,
                                       input logic [31:0] data_a, input logic [15:0] address_b,
                                       input logic [31:0] data_b);
    bit completed;
    int edges;
    logic [31:0] data;
    logic error;
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address_a;
    @(negedge pclk);
    apb_penable = 1'b1;
    completed = 1'b0;
    data = 32'h0;
    error = 1'b0;
    for (real elapsed = 0.0; elapsed < offset; elapsed += 0.5) begin
      #0.5;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    if (completed) begin
      if (error !== 1'b0 || data !== data_a) begin
        fail($sformatf("short APB reset point %0.1f: A read %h, pslverr %b", offset, data, error));
      end
      @(posedge pclk);
      #0.5;
    end
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // B is set up in the cycle of the release
    @(negedge pclk);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_paddr = address_b;
    @(negedge pclk);
    apb_penable = 1'b1;
    edges = 1;
    forever begin
      #1.0;
      if (apb_pready === 1'b1 || edges > 2000) begin
        break;
      end
      @(negedge pclk);
      edges++;
    end
    if (edges + 1 < 3 || edges > 2000) begin
      fail($sformatf("short APB reset point %0.1f: B completed at pclk edge %0d", offset, edges + 1));
    end
    if (apb_pslverr !== 1'b0 || apb_prdata !== data_b) begin
      fail($sformatf("short APB reset point %0.1f: B read %h, pslverr %b, expected %h",
                     offset, apb_prdata, apb_pslverr, data_b));
    end
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
    read_expect(address_a, data_a, 32'hFFFF_FFFF, 1'b0);
    $display("short APB reset point %0.1f ns at %h: A completed first %0d, B at pclk edge %0d",
             offset, address_a, completed, edges + 1);
  endtask

  task automatic apb_reset_sweep(input logic [15:0] address_a, input logic [31:0] data_a,
                                 input logic [15:0] address_b, input logic [31:0] data_b);
    real offsets[20] = '{0.5, 2.0, 4.0, 5.5, 7.0, 9.0, 11.0, 13.0, 15.0, 17.0,
                         19.0, 21.0, 23.0, 25.0, 27.0, 29.0, 31.0, 33.0, 35.0, 41.0};
    real short_offsets[18] = '{0.5, 4.0, 9.0, 15.0, 21.0, 27.0, 31.0, 33.0, 35.0, 37.0,
                               39.0, 41.0, 43.0, 45.0, 47.0, 51.0, 55.0, 61.0};
    foreach (offsets[k]) apb_reset_point(offsets[k], address_a, data_a, address_b, data_b);

    // A gain table read takes the core seven cycles, so in test mode its
    // acknowledge is still due when the next request can arrive. The entry is
    // in the staging bank, whose top entries no run reads.
    apb_write(SLOW_ADDRESS, SLOW_DATA, 4'hF, 1'b0, 1'b0);
    read_expect(SLOW_ADDRESS, SLOW_DATA, 32'hFFFF_FFFF, 1'b0);
    foreach (short_offsets[k]) begin
      apb_short_reset_point(short_offsets[k], address_a, data_a, address_b, data_b);
      apb_short_reset_point(short_offsets[k], SLOW_ADDRESS, SLOW_DATA, address_b, data_b);
    end
  endtask

  // A core write cut off by a core reset, with the reset released while the
  // write's request is still high in the crossing
  task automatic reset_write_point(input real hold, input logic [15:0] address,
                                   input logic [31:0] data, input logic [31:0] reset_value);
    logic [31:0] rdata;
    logic error;
    int waits;
    int attempts;
    narrow = 1'b0;
    ctrl_changing = 1'b0;
    ctrl_end = -100;
    mute = 1'b0;
    bypass = 1'b1;
    restored = 1'b0;

    // The request rises after the core has gone into reset, so the core never
    // performs it before the reset
    fork
      begin
        @(access_phase);
        #0.3;
        rst_n = 1'b0;
        in_reset = 1'b1;
        reset_quiet = 8;
        #(hold);
        rst_n = 1'b1;
        in_reset = 1'b0;
        restored = 1'b1;
      end
    join_none
    apb_transfer(1'b1, address, data, 4'hF, rdata, error, waits);
    if (error !== 1'b1) begin
      fail($sformatf("reset write %0.1f: write %h to %h across the core reset ended with pslverr %b",
                     hold, data, address, error));
    end
    wait (restored);

    attempts = 0;
    forever begin
      apb_read(address, rdata, error);
      attempts++;
      if (!error) begin
        if (rdata !== reset_value) begin
          fail($sformatf("reset write %0.1f: write %h to %h cut off by the core reset took effect after it, read %h instead of the reset value %h",
                         hold, data, address, rdata, reset_value));
        end
        break;
      end
      if (rdata !== 32'h0) begin
        fail($sformatf("reset write %0.1f: read of %h with pslverr gave %h", hold, address, rdata));
      end
      if (attempts > 8) begin
        fail($sformatf("reset write %0.1f: reads of %h still end with pslverr", hold, address));
        break;
      end
    end
    read_expect(ADDR_BUS_STATUS, 32'h0, 32'h7, 1'b0);
    $display("reset write %0.1f ns at %h: first read completed at attempt %0d", hold, address, attempts);
  endtask

  // rst_n is held for 17 to 22 ns, at least 16 clk_n cycles, and rises in
  // the pclk cycle before the slave answers with pslverr and drops the request
  task automatic reset_write_sweep(input logic [15:0] address, input logic [31:0] data,
                                   input logic [31:0] reset_value);
    real holds[3] = '{17.0, 19.5, 22.0};
    int first_cycle;
    first_cycle = core_cycle;
    foreach (holds[k]) reset_write_point(holds[k], address, data, reset_value);
    $display("reset writes at %h took %0d core cycles", address, core_cycle - first_cycle);
  endtask

  // Core reset as short as the interface specification allows, from the
  // falling core clock edge after the call
  task automatic shortest_reset();
    if (scan_core) begin
      @(negedge scan_clk);
    end else if (narrow) begin
      @(negedge clk_n);
    end else begin
      @(negedge clk_w);
    end
    #0.1;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_quiet = 8;
    pending.delete();
    narrow = 1'b0;
    ctrl_changing = 1'b0;
    ctrl_end = -100;
    mute = 1'b0;
    bypass = 1'b1;
    // rst_n falls between clk_n edges, so 17 edges make 16 whole cycles
    fork
      repeat (17) @(posedge clk_n);
      if (test_mode) begin
        repeat (6) @(posedge scan_clk);
      end
    join
    if (scan_core) begin
      @(negedge scan_clk);
    end else begin
      @(negedge clk_w);
    end
    #0.1;
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // Training start after a core reset, repeated while the slave still sees the reset
  task automatic start_after_reset(output int start_cycle);
    logic [31:0] rdata;
    logic error;
    int waits;
    int attempts;
    attempts = 0;
    forever begin
      apb_transfer(1'b1, ADDR_TRAIN, 32'h1, 4'hF, rdata, error, waits);
      attempts++;
      if (!error) begin
        break;
      end
      if (attempts > 8) begin
        fail("TRAIN writes still end with pslverr after the core reset");
        break;
      end
    end
    start_cycle = core_cycle;
    read_expect(ADDR_STATUS, 32'h10, 32'h8000_0010, 1'b0);
  endtask

  // Two training sets on a cleared Gram bank 0, cut off by short core
  // resets, the first when its second pass has ended and the second soon
  // after its start. Neither may add to the bank after its reset (interface
  // specification, Training), so the words from first_word on, which no
  // pass wrote back before a reset, must still be zero.
  task automatic cut_training(input int first_cut, input int second_cut,
                              input int first_word, input int words);
    logic [31:0] rdata;
    logic error;
    int start_cycle;
    start_after_reset(start_cycle);
    if (core_cycle - start_cycle > first_cut) begin
      fail($sformatf("training start took past the cut at %0d core cycles", first_cut));
    end
    core_wait(first_cut - (core_cycle - start_cycle));
    shortest_reset();
    start_after_reset(start_cycle);
    if (core_cycle - start_cycle > second_cut) begin
      fail($sformatf("training start took past the cut at %0d core cycles", second_cut));
    end
    core_wait(second_cut - (core_cycle - start_cycle));
    shortest_reset();
    poll(ADDR_BUS_STATUS, 32'h0, 32'h1, 40);
    $display("training cut off %0d and %0d core cycles after the start", first_cut, second_cut);

    // Bank 0 to the readout
    apb_write(ADDR_GRAM_BANK, 32'h1, 4'hF, 1'b0, 1'b0);
    for (int word = first_word; word < first_word + words; word++) begin
      for (int slice = 0; slice < 4; slice++) begin
        apb_read(16'h4000 + 16'(16 * word + 4 * slice), rdata, error);
        if (error || rdata !== 32'h0) begin
          fail($sformatf("Gram word %0d slice %0d read %h with pslverr %b after the training sets cut off by core resets, not the 0 of the clear",
                         word, slice, rdata, error));
        end
      end
    end
  endtask

  // Shortest core reset placed delay core cycles after the end of a stream
  task automatic cut_basis(input int delay);
    wait (!playing && !looping);
    core_wait(delay);
    shortest_reset();
    poll(ADDR_BUS_STATUS, 32'h0, 32'h1, 40);
    $display("basis generation cut off %0d core cycles after the end of the reference stream", delay);
  endtask

  // A core write whose setup phase starts at the pclk edge after which
  // rst_n falls offset ns later, for the shortest reset. The stream is idle.
  task automatic reset_cut_point(input real offset, input logic [15:0] address,
                                 input logic [31:0] data, output logic error,
                                 output logic [31:0] rdata, output logic [31:0] status);
    logic [31:0] unused;
    logic [15:0] read_address;
    logic read_error;
    logic [31:0] bus_status;
    real rise;
    int waits;
    restored = 1'b0;
    while (apb_lock) begin
      @(negedge pclk);
    end
    @(posedge pclk);
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        in_reset = 1'b1;
        reset_quiet = 8;
        pending.delete();
        narrow = 1'b0;
        ctrl_changing = 1'b0;
        ctrl_end = -100;
        mute = 1'b0;
        bypass = 1'b1;
        #(SHORTEST_RESET_NS);
        rst_n = 1'b1;
        in_reset = 1'b0;
        rise = $realtime;
        restored = 1'b1;
      end
    join_none
    apb_transfer(1'b1, address, data, 4'hF, unused, error, waits);
    wait (restored);

    // BUS_STATUS.core_reset clears within eight pclk cycles of the rise
    while ($realtime < rise + CORE_RESET_SEEN_NS) begin
      @(negedge pclk);
    end
    apb_read(ADDR_BUS_STATUS, bus_status, read_error);
    if (read_error || bus_status[0] !== 1'b0) begin
      fail($sformatf("reset cut point %0.3f: BUS_STATUS %h eight pclk cycles after the core reset", offset, bus_status));
    end

    // The old handshake returns to idle before the slave raises a new request
    poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
    status = 32'h0;
    read_address = address;
    if (address == ADDR_TRAIN) begin
      apb_read(ADDR_STATUS, status, read_error);
      if (read_error) begin
        fail($sformatf("reset cut point %0.3f: STATUS read ended with pslverr", offset));
      end
      read_address = ADDR_TRAIN_CYCLES;
    end
    apb_read(read_address, rdata, read_error);
    if (read_error) begin
      fail($sformatf("reset cut point %0.3f: read of %h ended with pslverr", offset, read_address));
    end
  endtask

  // Offsets from 1 ps to 5 ns after the setup edge. A write that ended with
  // pslverr must have left kept (the reset value of a register, the old
  // contents of a memory word); one that completed must read written. For
  // TRAIN, kept is TRAIN_CYCLES, and STATUS.train_busy tells whether a set
  // was started.
  task automatic reset_cut_sweep(input logic [15:0] address, input logic [31:0] data,
                                 input logic [31:0] kept, input logic [31:0] written);
    logic error;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] wanted;
    real offset;
    logic [31:0] first_read;
    logic first_error;
    int bad;
    int cut;
    bit window;
    bit good;
    string offsets;
    window = address[15:12] != 4'h0;
    offsets = "";
    bad = 0;
    cut = 0;
    first_read = 32'h0;
    first_error = 1'b0;
    for (int step = 0; step <= 20; step++) begin
      offset = step == 0 ? 0.001 : 0.25 * step;
      reset_cut_point(offset, address, data, error, rdata, status);
      wanted = error ? kept : written;
      if (address == ADDR_TRAIN) begin
        good = error ? (status[4] == 1'b0 && rdata == kept) : status[4] == 1'b1;
      end else begin
        good = rdata === wanted;
      end
      if (error) begin
        cut++;
      end
      if (!good) begin
        if (bad == 0) begin
          first_read = address == ADDR_TRAIN ? status : rdata;
          first_error = error;
        end
        bad++;
        offsets = {offsets, $sformatf(" %0.3f", offset)};
      end

      // A memory word is written back, so that every point starts from kept
      if (window && rdata !== kept) begin
        apb_write(address, kept, 4'hF, 1'b0, 1'b0);
      end
    end
    if (bad > 0 && address == ADDR_TRAIN) begin
      fail($sformatf("reset cut write of %h to TRAIN: STATUS %h after the write ended with pslverr %b, at %0d of 21 points (rst_n falling at%s ns after the setup edge)",
                     data, first_read, first_error, bad, offsets));
    end else if (bad > 0) begin
      fail($sformatf("reset cut write of %h to %h: read %h after the write ended with pslverr %b, expected %h, at %0d of 21 points (rst_n falling at%s ns after the setup edge)",
                     data, address, first_read, first_error, first_error ? kept : written, bad,
                     offsets));
    end
    read_expect(ADDR_BUS_STATUS, 32'h0, 32'h7, 1'b0);
    $display("reset cut writes to %h: %0d of 21 points ended with pslverr, %0d read wrong", address, cut, bad);
  endtask

  // A CAPTURE write under strobe racing the start of a capture. After the
  // shortest reset, arm is written in full; a frame of chain is then placed
  // lead core cycles after the pclk edge that opens the write's setup phase.
  // With streaming set, valid samples run from before the frame, so that a
  // reference capture has its boundary sample in the frame cycle.
  task automatic capture_race_point(input int lead, input logic [31:0] arm, input logic [31:0] data,
                                    input logic [3:0] strobe, input int chain, input bit streaming,
                                    output logic [31:0] captured, output int offset);
    logic [31:0] unused;
    logic error;
    logic read_error;
    int waits;
    bit placed;
    shortest_reset();
    poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
    apb_write(ADDR_CAPTURE, arm, 4'hF, 1'b0, 1'b0);
    free_run = streaming;

    // The arm lands well before any frame of this point
    repeat (3) @(posedge pclk);
    while (apb_lock) begin
      @(negedge pclk);
    end
    @(posedge pclk);
    frame_cycle = -1;
    placed = 1'b0;
    fork
      begin
        core_wait(lead);
        frame_inject = chain;
        wait (frame_inject < 0);
        placed = 1'b1;
      end
    join_none
    apb_transfer(1'b1, ADDR_CAPTURE, data, strobe, unused, error, waits);
    if (error) begin
      fail($sformatf("capture race %0d: write of %h under strobe %h ended with pslverr", lead, data, strobe));
    end
    wait (placed);
    core_wait(4);
    apb_read(ADDR_CAPTURE, captured, read_error);
    if (read_error) begin
      fail($sformatf("capture race %0d: CAPTURE read ended with pslverr", lead));
    end
    free_run = 1'b0;
    offset = lead;
  endtask

  // The frame sweeps about 25 core cycles either side of the write's
  // request. Both orders leave wanted.
  task automatic capture_race_sweep(input logic [31:0] arm, input logic [31:0] data,
                                    input logic [3:0] strobe, input int chain, input bit streaming,
                                    input logic [31:0] wanted);
    logic [31:0] captured;
    logic [31:0] first_read;
    int offset;
    int first_offset;
    int bad;
    string offsets;
    bad = 0;
    first_offset = 0;
    first_read = 32'h0;
    offsets = "";
    for (int lead = 4; lead <= 60; lead++) begin
      capture_race_point(lead, arm, data, strobe, chain, streaming, captured, offset);
      if (captured !== wanted) begin
        if (bad == 0) begin
          first_offset = offset;
          first_read = captured;
        end
        bad++;
        offsets = {offsets, $sformatf(" %0d", offset)};
      end
      $display("capture race lead %0d: CAPTURE %h", lead, captured);
    end
    if (bad > 0) begin
      fail($sformatf("CAPTURE %h, write of %h under strobe %h racing a frame of chain %0d: read %h, expected %h, with the frame %0d core cycles after the write's setup edge (%0d of 57 points, frames at%s cycles)",
                     arm, data, strobe, chain, first_read, wanted, first_offset, bad, offsets));
    end
    shortest_reset();
    poll(ADDR_BUS_STATUS, 32'h0, 32'h5, 40);
  endtask

  // Shortest core reset after the stream so far, then a stream whose first
  // entry is on the ports at the first core clock edge after the release.
  // Its first two entries are sampled before the core takes samples again.
  task automatic short_reset_stream(input int first, input int count, input int result_first);
    wait (!playing && !looping);
    core_wait(LATENCY + 2);
    shortest_reset();
    if (count > 0) begin
      skip = 2;
      drive_entry(entries[first]);
      skip = 1;
      stream_start(first + 1, count - 1, result_first);
    end
    poll(ADDR_BUS_STATUS, 32'h0, 32'h1, 40);
  endtask

  // Command interpreter
  task automatic run_commands();
    logic [135:0] command;
    logic [7:0]  op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    for (int index = 0; index < COMMANDS; index++) begin
      command = commands[index];
      op = command[135:128];
      a = command[127:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (op)
        OP_END: begin
          if (command !== '0) begin
            fail($sformatf("bad command %0d", index));
          end
          return;
        end
        OP_WRITE: apb_write(a[15:0], b, c[1] ? d[3:0] : 4'hF, c[0], c[2]);
        OP_READ: read_expect(a[15:0], b, c, d[0]);
        OP_POLL: poll(a[15:0], b, c, int'(d));
        OP_STREAM: stream_start(int'(a), int'(b), int'(c));
        OP_WAIT: stream_wait();
        OP_SYNC: wait (playing == 1'b0 || stream_index >= int'(a));
        OP_TRAIN: train(a[0]);
        OP_LANES: read_lanes(a[0]);
        OP_LOOP: begin
          wait (!playing && !looping);
          loop_start = int'(a);
          loop_count = int'(b);
          loop_first = int'(c);
          loop_next = int'(d);
          loop_pass = 0;
          stream_index = 0;
          result_index = loop_first;
          stop_loop = 1'b0;
          looping = 1'b1;
        end
        OP_STOP: begin
          stop_loop = 1'b1;
          wait (!looping);
          $display("stream loop stopped after %0d repetitions", loop_pass);
        end
        OP_CORE_RESET: core_reset(int'(a), int'(b), int'(c), d[0]);
        OP_APB_RESET: apb_reset(a[15:0], b);
        OP_TIMEOUT: stopped_clock(a[0], b[0], b[1], b[2], c[15:0], d);
        OP_LATE_ACK: late_sweep(a[15:0], b, c[15:0], d);
        OP_APB_SWEEP: apb_reset_sweep(a[15:0], b, c[15:0], d);
        OP_TRAIN_BANK: train_bank(a, int'(b), c, d);
        OP_RESET_WRITE: reset_write_sweep(a[15:0], b, c);
        OP_CUT_TRAIN: cut_training(int'(a), int'(b), int'(c), int'(d));
        OP_CUT_BASIS: cut_basis(int'(a));
        OP_RESET_CUT: reset_cut_sweep(a[15:0], b, c, d);
        OP_CAPTURE_RACE: capture_race_sweep(a, b, c[3:0], int'(c[11:8]), c[16], d);
        OP_SHORT_RESET: short_reset_stream(int'(a), int'(b), int'(c));
        default: begin
          fail($sformatf("unknown command %h at %0d", op, index));
          return;
        end
      endcase
    end
    fail("command list has no end");
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 400;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us", limit_us);
    $finish;
  end

  // Main sequence
  initial begin
    string prefix;
    in_reset = 1'b1;
    reset_quiet = 16;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    prefix = {"tests/cases/", test_name};

    // Fill with a pattern the generator never writes, so a missing or short file fails
    for (int index = 0; index < COMMANDS; index++) begin
      commands[index] = '1;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      entries[index] = '1;
      expected[index] = '1;
    end
    $readmemh({prefix, ".cmd.hex"}, commands);
    $readmemh({prefix, ".stream.hex"}, entries);
    $readmemh({prefix, ".pd.hex"}, expected);

    // In the scan-mode run the core and the APB slave run on scan_clk, in phase with pclk
    test_mode = test_name == "scan_mode";
    scan_core = test_mode;

    // Reset both domains with every clock running
    repeat (24) @(posedge clk_n);
    if (test_mode) begin
      repeat (6) @(posedge scan_clk);
    end
    @(posedge clk_w);
    #0.1;
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (2) @(negedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    run_commands();
    wait (!playing && !looping);
    core_wait(LATENCY + 4);

    // Scan enable pulse with the units idle, which opens every clock gate.
    // Where scan chains are stitched it also shifts them, so the port checks
    // stop here.
    if (test_mode) begin
      @(negedge scan_clk);
      #0.1;
      scan_shifted = 1'b1;
      scan_en = 1'b1;
      repeat (8) @(negedge scan_clk);
      #0.1;
      scan_en = 1'b0;
      repeat (2) @(posedge scan_clk);
    end

    $display("%0d outputs checked, %0d with unknown predistortion", checked, unchecked);
    if (max_latency >= 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
