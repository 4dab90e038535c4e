// Core registers and the memory windows. A request from the crossing is
// decoded in the cycle of cb_req. Register accesses are acknowledged in the
// next cycle, with writes checked against the refusal rules first and
// commands sent out as one-cycle pulses. Window accesses are passed to the
// unit that owns the memory and acknowledged one cycle after its own ack.

module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // core side of the APB crossing
  input  logic        cb_req,
  input  logic        cb_write,
  // Byte lanes come from cb_strb, so cb_addr[1:0] is never decoded.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cb_wdata,
  input  logic [3:0]  cb_strb,
  output logic        cb_ack,
  output logic [31:0] cb_rdata,

  // CTRL
  output logic        rate_n,
  output logic        mute,
  output logic        bypass,
  output logic        ref_src,
  output logic [11:0] loop_delay,
  output logic [5:0]  beam,
  output logic        gram_bank,

  // commands, already checked against the refusal rules
  output logic        capture_write,
  output logic [15:0] capture_chains,
  output logic        capture_ref,
  output logic [2:0]  capture_strb,
  output logic        train_start,
  output logic        gram_clear,
  output logic        swap_arm,

  // status from the units
  input  logic [15:0] armed_chains,
  input  logic        armed_ref,
  input  logic        ref_active,
  input  logic        obs_active,
  input  logic [3:0]  obs_chain_status,
  input  logic        basis_busy,
  input  logic        train_busy,
  input  logic        clear_busy,
  input  logic [31:0] train_cycles,
  input  logic        swap_pending,
  input  logic [3:0]  table_bank,

  // gain table window, to the actuator
  output logic        gt_req,
  output logic        gt_write,
  output logic [1:0]  gt_table,
  output logic [5:0]  gt_entry,
  output logic [27:0] gt_wdata,
  input  logic        gt_ack,
  input  logic [27:0] gt_rdata,

  // steering weight window: address is beam * 16 + chain
  output logic        wt_req,
  output logic        wt_write,
  output logic [9:0]  wt_addr,
  output logic [31:0] wt_wdata,
  input  logic        wt_ack,
  input  logic [31:0] wt_rdata,

  // Gram readout window: address is word * 4 + slice
  output logic        gr_req,
  output logic [9:0]  gr_addr,
  input  logic        gr_ack,
  input  logic [31:0] gr_rdata
);

  import dpd_pkg::*;

  // Address decode
  logic [13:0] word;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_capture;
  logic        sel_loop_delay;
  logic        sel_beam;
  logic        sel_train;
  logic        sel_gram_bank;
  logic        sel_swap;
  logic        sel_train_cycles;
  logic        sel_params;
  logic        sel_gain;
  logic        sel_weight;
  logic        sel_gram;

  assign word = cb_addr[15:2];
  assign sel_ctrl = (word == ADDR_CTRL[15:2]);
  assign sel_status = (word == ADDR_STATUS[15:2]);
  assign sel_capture = (word == ADDR_CAPTURE[15:2]);
  assign sel_loop_delay = (word == ADDR_LOOP_DELAY[15:2]);
  assign sel_beam = (word == ADDR_BEAM[15:2]);
  assign sel_train = (word == ADDR_TRAIN[15:2]);
  assign sel_gram_bank = (word == ADDR_GRAM_BANK[15:2]);
  assign sel_swap = (word == ADDR_SWAP[15:2]);
  assign sel_train_cycles = (word == ADDR_TRAIN_CYCLES[15:2]);
  assign sel_params = (word == ADDR_PARAMS[15:2]);
  assign sel_gain = (cb_addr[15:10] == BASE_GAIN[15:10]);
  assign sel_weight = (cb_addr[15:12] == BASE_WEIGHT[15:12]);
  assign sel_gram = (cb_addr[15:12] == BASE_GRAM[15:12]);

  // Write strobes per register
  logic write_req;
  logic write_ctrl;
  logic write_status;
  logic write_capture;
  logic write_loop_delay;
  logic write_beam;
  logic write_train;
  logic write_gram_bank;
  logic write_swap;

  assign write_req = cb_req && cb_write;
  assign write_ctrl = write_req && sel_ctrl && cb_strb[0];
  assign write_status = write_req && sel_status && cb_strb[3];
  assign write_capture = write_req && sel_capture && (cb_strb[2:0] != 3'b000);
  assign write_loop_delay = write_req && sel_loop_delay;
  assign write_beam = write_req && sel_beam && cb_strb[0];
  assign write_train = write_req && sel_train && cb_strb[0];
  assign write_gram_bank = write_req && sel_gram_bank && cb_strb[0];
  assign write_swap = write_req && sel_swap && cb_strb[0];

  // Refusal rules
  logic rate_change;
  logic start_asked;
  logic clear_asked;
  logic start_blocked;
  logic clear_blocked;
  logic refuse_rate;
  logic refuse_train;
  logic refuse_capture;
  logic refuse_gram_bank;
  logic refuse_weight;
  logic refuse;

  assign rate_change = (cb_wdata[0] != rate_n);
  assign start_asked = cb_wdata[0];
  assign clear_asked = cb_wdata[1];
  assign start_blocked = train_busy || clear_busy || armed_ref || (armed_chains != 16'd0) || ref_active || obs_active || basis_busy;
  assign clear_blocked = train_busy || clear_busy;

  assign refuse_rate = write_ctrl && rate_change && !mute;
  assign refuse_train = write_train && ((start_asked && clear_asked) || (start_asked && start_blocked) || (clear_asked && clear_blocked));
  assign refuse_capture = write_capture && train_busy;
  assign refuse_gram_bank = write_gram_bank && clear_blocked;
  assign refuse_weight = cb_req && sel_weight && train_busy;
  assign refuse = refuse_rate || refuse_train || refuse_capture || refuse_gram_bank || refuse_weight;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_n <= 1'b0;
      mute <= 1'b0;
      bypass <= 1'b1;
      ref_src <= 1'b0;
    end else if (write_ctrl) begin
      if (!refuse_rate) begin
        rate_n <= cb_wdata[0];
      end
      mute <= cb_wdata[1];
      bypass <= cb_wdata[2];
      ref_src <= cb_wdata[3];
    end
  end

  // STATUS.refused
  logic refused_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (refuse) begin
      refused_q <= 1'b1;
    end else if (write_status && cb_wdata[31]) begin
      refused_q <= 1'b0;
    end
  end

  // LOOP_DELAY and BEAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_delay <= '0;
      beam <= '0;
    end else begin
      if (write_loop_delay && cb_strb[0]) begin
        loop_delay[7:0] <= cb_wdata[7:0];
      end
      if (write_loop_delay && cb_strb[1]) begin
        loop_delay[11:8] <= cb_wdata[11:8];
      end
      if (write_beam) begin
        beam <= cb_wdata[5:0];
      end
    end
  end

  // GRAM_BANK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_bank <= 1'b0;
    end else if (write_gram_bank && !refuse_gram_bank) begin
      gram_bank <= cb_wdata[0];
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      train_start <= 1'b0;
      gram_clear <= 1'b0;
      swap_arm <= 1'b0;
    end else begin
      capture_write <= write_capture && !refuse_capture;
      train_start <= write_train && start_asked && !refuse_train;
      gram_clear <= write_train && clear_asked && !refuse_train;
      swap_arm <= write_swap && cb_wdata[0];
    end
  end

  // CAPTURE write data with its byte strobes
  always_ff @(posedge clk) begin
    if (write_capture) begin
      capture_chains <= cb_wdata[15:0];
      capture_ref <= cb_wdata[16];
      capture_strb <= cb_strb[2:0];
    end
  end

  // Register read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (sel_ctrl) begin
      register_rdata[3:0] = {ref_src, bypass, mute, rate_n};
    end
    if (sel_status) begin
      register_rdata[6:0] = {swap_pending, clear_busy, train_busy, basis_busy, obs_active, ref_active, rate_n};
      register_rdata[11:8] = obs_chain_status;
      register_rdata[31] = refused_q;
    end
    if (sel_capture) begin
      register_rdata[16:0] = {armed_ref, armed_chains};
    end
    if (sel_loop_delay) begin
      register_rdata[11:0] = loop_delay;
    end
    if (sel_beam) begin
      register_rdata[5:0] = beam;
    end
    if (sel_gram_bank) begin
      register_rdata[0] = gram_bank;
    end
    if (sel_swap) begin
      register_rdata[7:4] = table_bank;
      register_rdata[0] = swap_pending;
    end
    if (sel_train_cycles) begin
      register_rdata = train_cycles;
    end
    if (sel_params) begin
      register_rdata[3:0] = 4'(MAC_LANES);
      register_rdata[7:4] = 4'(COMB_LANES);
    end
  end

  // Window requests
  logic forward_gain;
  logic forward_weight;
  logic forward_gram;
  logic window_wait_q;

  assign forward_gain = cb_req && sel_gain;
  assign forward_weight = cb_req && sel_weight && !train_busy;
  assign forward_gram = cb_req && sel_gram && !cb_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gt_req <= 1'b0;
      wt_req <= 1'b0;
      gr_req <= 1'b0;
      window_wait_q <= 1'b0;
    end else begin
      gt_req <= forward_gain;
      wt_req <= forward_weight;
      gr_req <= forward_gram;
      if (forward_gain || forward_weight || forward_gram) begin
        window_wait_q <= 1'b1;
      end else if (gt_ack || wt_ack || gr_ack) begin
        window_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_gain) begin
      gt_write <= cb_write;
      gt_table <= cb_addr[9:8];
      gt_entry <= cb_addr[7:2];
      gt_wdata <= {cb_wdata[29:16], cb_wdata[13:0]};
    end
    if (forward_weight) begin
      wt_write <= cb_write;
      wt_addr <= cb_addr[11:2];
      wt_wdata <= cb_wdata;
    end
    if (forward_gram) begin
      gr_addr <= cb_addr[11:2];
    end
  end

  // Acknowledge
  logic local_answer;

  assign local_answer = cb_req && !forward_gain && !forward_weight && !forward_gram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_ack <= 1'b0;
    end else begin
      cb_ack <= local_answer || (window_wait_q && (gt_ack || wt_ack || gr_ack));
    end
  end

  always_ff @(posedge clk) begin
    if (local_answer) begin
      cb_rdata <= (cb_write || sel_weight) ? 32'd0 : register_rdata;
    end else if (window_wait_q && gt_ack) begin
      cb_rdata <= {2'b00, gt_rdata[27:14], 2'b00, gt_rdata[13:0]};
    end else if (window_wait_q && wt_ack) begin
      cb_rdata <= wt_rdata;
    end else if (window_wait_q && gr_ack) begin
      cb_rdata <= gr_rdata;
    end
  end

endmodule
