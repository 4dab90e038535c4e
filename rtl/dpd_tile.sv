// Beam predistortion tile. The actuator predistorts the transmit stream on
// the ungated core clock, and the training units, each behind its own clock
// gate, capture, combine and accumulate the Gram matrix and correlation into
// the wide memories placed here. The register side reaches every unit through
// the APB crossing and core_regs.

module dpd_tile (
  // clocks and resets, mid-south
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_n,

  // west: transmit samples
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,

  // east: predistorted samples
  output logic [15:0] pd_i,
  output logic [15:0] pd_q,
  output logic        pd_valid,

  // south: observation captures
  input  logic [13:0] obs_i,
  input  logic [13:0] obs_q,
  input  logic [3:0]  obs_chain,
  input  logic        obs_valid,
  input  logic        obs_frame,

  // north: APB4
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        presetn,

  // north: scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        test_mode
);

  import dpd_pkg::*;

  logic clk_core;
  logic clk_apb;
  logic core_rst_n;
  logic apb_rst_n;
  logic rate_n;

  // Clocks
  core_clock_mux u_core_clk_mux (
    .clk_w     (clk_w),
    .clk_n     (clk_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .select_n  (rate_n),
    .clk_core  (clk_core)
  );

  apb_clock_mux u_apb_clk_mux (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_apb   (clk_apb)
  );

  // Resets
  reset_sync     u_core_rst_sync (.clk(clk_core), .arst_n(rst_n),   .rst_n(core_rst_n));
  apb_reset_sync u_apb_rst_sync  (.clk(clk_apb),  .arst_n(presetn), .rst_n(apb_rst_n));

  // Register side
  logic        cb_req;
  logic        cb_write;
  logic [15:0] cb_addr;
  logic [31:0] cb_wdata;
  logic [3:0]  cb_strb;
  logic        cb_ack;
  logic [31:0] cb_rdata;

  apb_regs u_apb (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .core_rst_raw_n (rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cb_req         (cb_req),
    .cb_write       (cb_write),
    .cb_addr        (cb_addr),
    .cb_wdata       (cb_wdata),
    .cb_strb        (cb_strb),
    .cb_ack         (cb_ack),
    .cb_rdata       (cb_rdata)
  );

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
  logic        clear_busy;
  logic [31:0] train_cycles;
  logic        swap_pending;
  logic [3:0]  table_bank;
  logic        gt_req;
  logic        gt_write;
  logic [1:0]  gt_table;
  logic [5:0]  gt_entry;
  logic [27:0] gt_wdata;
  logic        gt_ack;
  logic [27:0] gt_rdata;
  logic        wt_req;
  logic        wt_write;
  logic [9:0]  wt_addr;
  logic [31:0] wt_wdata;
  logic        wt_ack;
  logic [31:0] wt_rdata;
  logic        gr_req;
  logic [9:0]  gr_addr;
  logic        gr_ack;
  logic [31:0] gr_rdata;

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

  // Actuator
  logic        frame_q;
  logic        ref_start;
  logic        ref_valid;
  logic        ref_first;
  logic [15:0] ref_i;
  logic [15:0] ref_q;

  actuator u_actuator (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .pd_i         (pd_i),
    .pd_q         (pd_q),
    .pd_valid     (pd_valid),
    .frame        (frame_q),
    .ref_start    (ref_start),
    .bypass       (bypass),
    .mute         (mute),
    .ref_src      (ref_src),
    .swap_arm     (swap_arm),
    .swap_pending (swap_pending),
    .table_bank   (table_bank),
    .gt_req       (gt_req),
    .gt_write     (gt_write),
    .gt_table     (gt_table),
    .gt_entry     (gt_entry),
    .gt_wdata     (gt_wdata),
    .gt_ack       (gt_ack),
    .gt_rdata     (gt_rdata),
    .ref_valid    (ref_valid),
    .ref_first    (ref_first),
    .ref_i        (ref_i),
    .ref_q        (ref_q)
  );

  // Training unit clocks. Every gate opens under reset, so that the
  // synchronous resets of the gated flops take effect. A gate opens one
  // cycle after its request, so a command pulse is also held in a flop
  // here and reaches the unit one cycle late, when its clock runs.
  logic capture_busy;
  logic seq_busy;
  logic basis_running;
  logic gram_busy;
  logic ref_done;
  logic train_start_q;
  logic gram_clear_q;
  logic basis_start_q;
  logic gr_req_q;
  logic gram_bank_q;
  logic enable_capture;
  logic enable_basis;
  logic enable_mac;
  logic enable_seq;
  logic enable_gram;
  logic clk_capture;
  logic clk_basis;
  logic clk_mac;
  logic clk_seq;
  logic clk_gram;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      train_start_q <= 1'b0;
      gram_clear_q <= 1'b0;
      basis_start_q <= 1'b0;
      gr_req_q <= 1'b0;
      gram_bank_q <= 1'b0;
      enable_capture <= 1'b1;
      enable_basis <= 1'b1;
      enable_mac <= 1'b1;
      enable_seq <= 1'b1;
      enable_gram <= 1'b1;
    end else begin
      train_start_q <= train_start;
      gram_clear_q <= gram_clear;
      basis_start_q <= ref_done;
      gr_req_q <= gr_req;
      gram_bank_q <= gram_bank;
      enable_capture <= capture_write || (|armed_chains) || armed_ref || capture_busy;
      enable_basis <= ref_done || basis_start_q || basis_running;
      enable_mac <= train_start || train_start_q || seq_busy;
      enable_seq <= train_start || train_start_q || seq_busy;
      enable_gram <= train_start || train_start_q || seq_busy || gram_clear || gram_clear_q || gr_req || gr_req_q || gram_busy;
    end
  end

  clock_gate u_cg_capture (.clk(clk_core), .enable(enable_capture), .test_enable(scan_en), .gated_clk(clk_capture));
  clock_gate u_cg_basis   (.clk(clk_core), .enable(enable_basis),   .test_enable(scan_en), .gated_clk(clk_basis));
  clock_gate u_cg_mac     (.clk(clk_core), .enable(enable_mac),     .test_enable(scan_en), .gated_clk(clk_mac));
  clock_gate u_cg_seq     (.clk(clk_core), .enable(enable_seq),     .test_enable(scan_en), .gated_clk(clk_seq));
  clock_gate u_cg_gram    (.clk(clk_core), .enable(enable_gram),    .test_enable(scan_en), .gated_clk(clk_gram));

  assign basis_busy = ref_done || basis_start_q || basis_running;
  assign train_busy = train_start_q || seq_busy;

  // Captures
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
    .ref_start        (ref_start),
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

  // Basis generation
  logic                     ref_read;
  logic [7:0]               ref_read_addr;
  logic [127:0]             ref_rdata;
  logic [ORDERS-1:0]        basis_write;
  logic [ORDERS-1:0][7:0]   basis_write_addr;
  logic [ORDERS-1:0][127:0] basis_wdata;

  basis_gen u_basis (
    .clk         (clk_basis),
    .rst_n       (core_rst_n),
    .start       (basis_start_q),
    .busy        (basis_running),
    .ref_read    (ref_read),
    .ref_addr    (ref_read_addr),
    .ref_rdata   (ref_rdata),
    .basis_write (basis_write),
    .basis_addr  (basis_write_addr),
    .basis_wdata (basis_wdata)
  );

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
  logic                            writeback_busy;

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

  // MAC array
  logic [ORDERS-1:0][127:0]            basis_rdata;
  logic [127:0]                        obs_rdata;
  logic [3:0][127:0]                   cap_group_rdata;
  logic [3:0][31:0]                    weight_rdata;
  logic                                obs_write;
  logic [7:0]                          obs_write_addr;
  logic [127:0]                        obs_wdata;
  logic [MAC_LANES-1:0][ACC_W-1:0]     hold_i;
  logic [MAC_LANES-1:0][ACC_W-1:0]     hold_q;

  mac_array u_mac (
    .clk             (clk_mac),
    .rst_n           (core_rst_n),
    .start           (train_start_q),
    .basis_rdata     (basis_rdata),
    .obs_rdata       (obs_rdata),
    .cap_group_rdata (cap_group_rdata),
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
    .obs_write       (obs_write),
    .obs_addr        (obs_write_addr),
    .obs_wdata       (obs_wdata),
    .hold_i          (hold_i),
    .hold_q          (hold_q)
  );

  // Gram store. It takes a copy of the bank flag from a flop here, which can
  // be placed beside it, because the flag drives every wide select in it.
  // The flag changes only while training and clear are idle, and the next
  // request comes many cycles after the register write.
  logic              clear_running;
  logic [1:0]        gram_ce;
  logic [1:0]        gram_we;
  logic [1:0][7:0]   gram_addr;
  logic [127:0]      gram_wdata;
  logic [1:0][127:0] gram_rdata;

  gram_store u_gram (
    .clk             (clk_gram),
    .rst_n           (core_rst_n),
    .gram_bank       (gram_bank_q),
    .writeback_start (writeback_start),
    .result_valid    (result_valid),
    .result_job      (result_job),
    .hold_i          (hold_i),
    .hold_q          (hold_q),
    .writeback_busy  (writeback_busy),
    .clear_start     (gram_clear_q),
    .clear_busy      (clear_running),
    .gr_req          (gr_req_q),
    .gr_addr         (gr_addr),
    .gr_ack          (gr_ack),
    .gr_rdata        (gr_rdata),
    .bank_ce         (gram_ce),
    .bank_we         (gram_we),
    .bank_addr       (gram_addr),
    .bank_wdata      (gram_wdata),
    .bank_rdata      (gram_rdata),
    .busy            (gram_busy)
  );

  assign clear_busy = gram_clear_q || clear_running;

  // Steering weight window
  logic [3:0] weight_window_ce;
  logic [3:0] weight_window_we;
  logic [3:0][7:0] weight_window_addr;
  logic [3:0][31:0] weight_window_wdata;

  weight_window u_weight_window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .wt_req       (wt_req),
    .wt_write     (wt_write),
    .wt_addr      (wt_addr),
    .wt_wdata     (wt_wdata),
    .wt_ack       (wt_ack),
    .wt_rdata     (wt_rdata),
    .weight_ce    (weight_window_ce),
    .weight_we    (weight_window_we),
    .weight_addr  (weight_window_addr),
    .weight_wdata (weight_window_wdata),
    .weight_rdata (weight_rdata)
  );

  // Memories. A memory that two units use is only ever used by one of them
  // at a time, and an idle unit holds its enables and address at zero, so
  // the ports are joined by OR.
  logic [CHAINS-1:0][127:0] cap_rdata;

  // Capture write stage
  // Each capture group stands at its own corner of the die, so the write
  // word, address and enables take one more register in each group. A
  // capture write lands one cycle later than capture_ctrl issues it, which
  // no reader sees, because training never runs during a capture.
  logic [3:0][127:0] cap_group_wdata;
  logic [3:0][7:0]   cap_group_waddr;
  logic [CHAINS-1:0] cap_group_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cap_group_write <= '0;
    end else begin
      cap_group_write <= cap_write;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_cap_write
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        cap_group_waddr[g] <= '0;
      end else begin
        cap_group_waddr[g] <= (cap_write[g] | cap_write[g+4] | cap_write[g+8] | cap_write[g+12]) ? cap_write_addr : 8'd0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (cap_write[g] | cap_write[g+4] | cap_write[g+8] | cap_write[g+12]) begin
        cap_group_wdata[g] <= cap_wdata;
      end
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_cap
    sram_256x128 u_cap_mem (
      .clk   (clk_core),
      .ce    (cap_group_write[c] | cap_read[c]),
      .we    (cap_group_write[c]),
      .addr  (cap_group_waddr[c % 4] | cap_read_addr[c % 4]),
      .wdata (cap_group_wdata[c % 4]),
      .rdata (cap_rdata[c])
    );
  end

  // One OR tree per capture group
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign cap_group_rdata[g] = cap_rdata[g] | cap_rdata[g+4] | cap_rdata[g+8] | cap_rdata[g+12];
  end

  sram_256x128 u_ref_mem (
    .clk   (clk_core),
    .ce    (ref_write | ref_read),
    .we    (ref_write),
    .addr  (ref_write_addr | ref_read_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  sram_256x128 u_obs_mem (
    .clk   (clk_core),
    .ce    (obs_write | obs_read),
    .we    (obs_write),
    .addr  (obs_write_addr | obs_read_addr),
    .wdata (obs_wdata),
    .rdata (obs_rdata)
  );

  for (genvar o = 0; o < ORDERS; o++) begin : g_basis
    sram_256x128 u_basis_mem (
      .clk   (clk_core),
      .ce    (basis_write[o] | basis_read),
      .we    (basis_write[o]),
      .addr  (basis_write_addr[o] | basis_read_addr),
      .wdata (basis_wdata[o]),
      .rdata (basis_rdata[o])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_gram
    sram_256x128 u_gram_mem (
      .clk   (clk_core),
      .ce    (gram_ce[k]),
      .we    (gram_we[k]),
      .addr  (gram_addr[k]),
      .wdata (gram_wdata),
      .rdata (gram_rdata[k])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_weight
    sram_256x32 u_weight_mem (
      .clk   (clk_core),
      .ce    (weight_window_ce[m] | weight_read[m]),
      .we    (weight_window_we[m]),
      .addr  (weight_window_addr[m] | weight_read_addr[m]),
      .wdata (weight_window_wdata[m]),
      .rdata (weight_rdata[m])
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
