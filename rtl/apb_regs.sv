// APB4 slave and the request/acknowledge crossing to the core. ID and
// BUS_STATUS are answered here without wait states, and every other access
// is held in APB flops and passed over a four-phase handshake to the core
// half, which issues one cb_req pulse. An access that times out or meets a
// core reset ends with pslverr, and its handshake must run out before the
// next request is raised. After its own reset the core half takes no request
// until the APB half has confirmed that it saw that reset, so both halves
// agree on every transfer that a reset cuts off.

module apb_regs (
  // APB domain
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        cb_req,
  output logic        cb_write,
  output logic [15:0] cb_addr,
  output logic [31:0] cb_wdata,
  output logic [3:0]  cb_strb,
  input  logic        cb_ack,
  input  logic [31:0] cb_rdata
);

  import dpd_pkg::*;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_CORE,
    APB_RESPOND
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // Synchronizers into the APB domain
  logic core_out_of_reset;
  logic core_in_reset;
  logic ack_sync;
  logic ack_q;
  logic busy_sync;
  logic busy_q;
  logic joined_sync;
  logic joined_q;

  sync_2ff u_core_reset_sync (
    .clk (clk_apb),
    .d   (core_rst_raw_n),
    .q   (core_out_of_reset)
  );

  sync_2ff u_ack_sync (
    .clk (clk_apb),
    .d   (ack_q),
    .q   (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk (clk_apb),
    .d   (busy_q),
    .q   (busy_sync)
  );

  sync_2ff u_joined_sync (
    .clk (clk_apb),
    .d   (joined_q),
    .q   (joined_sync)
  );

  // The raw reset is seen two pclk edges late, so a short core reset can end
  // before it shows. The core half's joined flag stays low from its reset
  // until this half has confirmed it, which covers that gap.
  assign core_in_reset = !core_out_of_reset || !joined_sync;

  // Address decode
  logic [13:0] word;
  logic        sel_id;
  logic        sel_bus_status;
  logic        sel_core_register;
  logic        sel_window;
  logic        partial_window_write;

  assign word = apb_paddr[15:2];
  assign sel_id = (word == ADDR_ID[15:2]);
  assign sel_bus_status = (word == ADDR_BUS_STATUS[15:2]);
  assign sel_core_register = (word >= ADDR_CTRL[15:2]) && (word <= ADDR_PARAMS[15:2]);
  assign sel_window = (apb_paddr[15:10] == BASE_GAIN[15:10])
                   || (apb_paddr[15:12] == BASE_WEIGHT[15:12])
                   || (apb_paddr[15:12] == BASE_GRAM[15:12]);
  assign partial_window_write = sel_window && apb_pwrite && (apb_pstrb != 4'hf);

  // APB transfer state
  apb_state_t  state_q;
  logic [6:0]  wait_cycles_q;
  logic        req_q;
  logic        abandoned_q;
  logic        timeout_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;
  logic        ready_q;
  logic        error_q;
  logic        from_core_q;
  logic        from_id_q;
  logic [2:0]  status_q;
  logic [31:0] rdata_hold_q;
  logic [2:0]  bus_status;
  logic        handshake_idle;
  logic        owned_ack;
  logic        timed_out;
  logic        clear_timeout;

  assign bus_status = {abandoned_q, timeout_q, core_in_reset};
  assign handshake_idle = !req_q && !ack_sync && !busy_sync;
  assign owned_ack = req_q && !abandoned_q && ack_sync;
  assign timed_out = apb_penable && (wait_cycles_q == 7'(APB_TIMEOUT - 1));
  assign clear_timeout = (state_q == APB_IDLE) && apb_psel && sel_bus_status && apb_pwrite && apb_pstrb[0] && apb_pwdata[1];

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      state_q <= APB_IDLE;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      from_core_q <= 1'b0;
      from_id_q <= 1'b0;
      status_q <= '0;
      wait_cycles_q <= '0;
    end else begin
      case (state_q)
        APB_IDLE: begin
          if (apb_psel) begin
            wait_cycles_q <= '0;
            if (sel_id || sel_bus_status) begin
              ready_q <= 1'b1;
              from_id_q <= sel_id && !apb_pwrite;
              status_q <= (sel_bus_status && !apb_pwrite) ? bus_status : 3'b000;
              state_q <= APB_RESPOND;
            end else if (!sel_core_register && !sel_window) begin
              ready_q <= 1'b1;
              state_q <= APB_RESPOND;
            end else if (core_in_reset || partial_window_write) begin
              ready_q <= 1'b1;
              error_q <= 1'b1;
              state_q <= APB_RESPOND;
            end else begin
              state_q <= APB_CORE;
            end
          end
        end

        APB_CORE: begin
          if (apb_penable) begin
            wait_cycles_q <= wait_cycles_q + 7'd1;
          end
          if (core_in_reset) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state_q <= APB_RESPOND;
          end else if (owned_ack) begin
            ready_q <= 1'b1;
            from_core_q <= !write_q;
            state_q <= APB_RESPOND;
          end else if (timed_out) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state_q <= APB_RESPOND;
          end
        end

        default: begin
          ready_q <= 1'b0;
          error_q <= 1'b0;
          from_core_q <= 1'b0;
          from_id_q <= 1'b0;
          status_q <= '0;
          state_q <= APB_IDLE;
        end
      endcase
    end
  end

  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;
  // Read data comes from flops only, so no input reaches prdata in the same cycle.
  always_comb begin
    if (from_core_q) begin
      apb_prdata = rdata_hold_q;
    end else if (from_id_q) begin
      apb_prdata = TILE_ID;
    end else begin
      apb_prdata = {29'd0, status_q};
    end
  end

  // BUS_STATUS.timeout
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      timeout_q <= 1'b0;
    end else if (state_q == APB_CORE && !core_in_reset && !owned_ack && timed_out) begin
      timeout_q <= 1'b1;
    end else if (clear_timeout) begin
      timeout_q <= 1'b0;
    end
  end

  // Request flop
  // An abandoned request stays raised until its acknowledge is seen, so the
  // core half always finishes the old handshake before a new one starts. A
  // core reset clears the core half, and the request is dropped at once.
  // The slave leaves its own reset with the handshake counted as abandoned
  // because the core half may still be busy with a transfer from before.
  logic raise_req;

  assign raise_req = (state_q == APB_CORE) && !core_in_reset && !abandoned_q && handshake_idle && !timed_out;

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      req_q <= 1'b0;
      abandoned_q <= 1'b1;
    end else if (core_in_reset) begin
      req_q <= 1'b0;
      abandoned_q <= !handshake_idle;
    end else begin
      if (ack_sync) begin
        req_q <= 1'b0;
      end else if (raise_req) begin
        req_q <= 1'b1;
      end

      if (state_q == APB_CORE && req_q && !owned_ack && timed_out) begin
        abandoned_q <= 1'b1;
      end else if (abandoned_q && handshake_idle) begin
        abandoned_q <= 1'b0;
      end
    end
  end

  // Reset confirmation, raised once the request is down with the core
  // unjoined. The slave raises no request in its own reset, so it confirms
  // at once there.
  logic confirm_q;

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      confirm_q <= 1'b1;
    end else begin
      confirm_q <= !joined_sync && !req_q;
    end
  end

  // Held request, loaded with the request flop and stable while it is high
  always_ff @(posedge clk_apb) begin
    if (raise_req) begin
      write_q <= apb_pwrite;
      addr_q <= apb_paddr;
      wdata_q <= apb_pwdata;
      strb_q <= apb_pstrb;
    end
  end

  // Read data capture, qualified by the synchronized acknowledge
  logic [31:0] core_rdata_q;

  always_ff @(posedge clk_apb) begin
    if (owned_ack) begin
      rdata_hold_q <= core_rdata_q;
    end
  end

  // Core half of the handshake
  // After a core reset the half joins once the confirmation arrives, and then
  // the request must be seen low before one is taken, so a request raised
  // before the APB half saw the reset is never performed. busy_q
  // stays high until the transfer is over. The slave waits for it, because an
  // APB reset can drop the request while the core clock is stopped, and the
  // old transfer must then end without an acknowledge.
  core_state_t core_state_q;
  logic        req_sync;
  logic        req_seen_low_q;
  logic        withdrawn_q;
  logic        confirm_sync;

  sync_2ff u_req_sync (
    .clk (clk_core),
    .d   (req_q),
    .q   (req_sync)
  );

  sync_2ff u_confirm_sync (
    .clk (clk_core),
    .d   (confirm_q),
    .q   (confirm_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      joined_q <= 1'b0;
    end else if (confirm_sync) begin
      joined_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_IDLE;
      req_seen_low_q <= 1'b0;
      withdrawn_q <= 1'b0;
      cb_req <= 1'b0;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      cb_req <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (!req_sync) begin
            req_seen_low_q <= joined_q;
          end else if (req_seen_low_q) begin
            req_seen_low_q <= 1'b0;
            withdrawn_q <= 1'b0;
            cb_req <= 1'b1;
            busy_q <= 1'b1;
            core_state_q <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!req_sync) begin
            withdrawn_q <= 1'b1;
          end
          if (cb_ack) begin
            if (withdrawn_q || !req_sync) begin
              req_seen_low_q <= 1'b1;
              busy_q <= 1'b0;
              core_state_q <= CORE_IDLE;
            end else begin
              ack_q <= 1'b1;
              core_state_q <= CORE_ACK;
            end
          end
        end

        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            busy_q <= 1'b0;
            req_seen_low_q <= 1'b1;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, taken from the held APB flops once the request is seen
  always_ff @(posedge clk_core) begin
    if (core_state_q == CORE_IDLE && req_sync && req_seen_low_q) begin
      cb_write <= write_q;
      cb_addr <= addr_q;
      cb_wdata <= wdata_q;
      cb_strb <= strb_q;
    end
  end

  // Read data held while the acknowledge flop is high
  always_ff @(posedge clk_core) begin
    if (core_state_q == CORE_BUSY && cb_ack) begin
      core_rdata_q <= cb_rdata;
    end
  end

endmodule
