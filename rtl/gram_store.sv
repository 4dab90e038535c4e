// Gram store. Training results are added into the active bank by read, add
// and write, one lane after the other, and a clear writes zero to every word
// of the active bank. The readout window reads the other bank and returns
// one 32-bit slice of the word.

module gram_store
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            gram_bank,

  // write-back of finished jobs
  input  logic                            writeback_start,
  input  logic [MAC_LANES-1:0]            result_valid,
  input  logic [MAC_LANES-1:0][7:0]       result_job,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_i,
  input  logic [MAC_LANES-1:0][ACC_W-1:0] hold_q,
  output logic                            writeback_busy,

  input  logic                            clear_start,
  output logic                            clear_busy,

  // readout window
  input  logic                            gr_req,
  input  logic [9:0]                      gr_addr,
  output logic                            gr_ack,
  output logic [31:0]                     gr_rdata,

  // bank ports
  output logic [1:0]                      bank_ce,
  output logic [1:0]                      bank_we,
  output logic [1:0][7:0]                 bank_addr,
  output logic [127:0]                    bank_wdata,
  input  logic [1:0][127:0]               bank_rdata,

  output logic                            busy
);

  localparam int LANE_W = (MAC_LANES > 4) ? 3 : 2;

  logic [127:0] active_rdata;
  logic [127:0] other_rdata;

  assign active_rdata = gram_bank ? bank_rdata[1] : bank_rdata[0];
  assign other_rdata = gram_bank ? bank_rdata[0] : bank_rdata[1];

  // Write-back in four steps a lane. The read is issued in step 0, the word
  // arrives in step 3 and is added, and the write goes out in the next cycle.
  logic              writeback_active;
  logic [LANE_W-1:0] lane;
  logic [1:0]        step;
  logic [7:0]        job;
  logic [ACC_W-1:0]  result_i;
  logic [ACC_W-1:0]  result_q;
  logic              last_lane;
  logic              lane_valid;
  logic [7:0]        lane_job;
  logic [ACC_W-1:0]  lane_i;
  logic [ACC_W-1:0]  lane_q;

  assign last_lane = (lane == LANE_W'(MAC_LANES - 1));

  // Lane select, written as a loop so that no index runs past the lanes
  always_comb begin
    lane_valid = 1'b0;
    lane_job = '0;
    lane_i = '0;
    lane_q = '0;
    for (int l = 0; l < MAC_LANES; l++) begin
      if (lane == LANE_W'(l)) begin
        lane_valid = result_valid[l];
        lane_job = result_job[l];
        lane_i = hold_i[l];
        lane_q = hold_q[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      lane <= '0;
      step <= '0;
    end else if (writeback_start) begin
      writeback_active <= 1'b1;
      lane <= '0;
      step <= '0;
    end else if (writeback_active) begin
      if (step == 2'd0 && !lane_valid) begin
        lane <= lane + LANE_W'(1);
        writeback_active <= !last_lane;
      end else begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          lane <= lane + LANE_W'(1);
          writeback_active <= !last_lane;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_active && step == 2'd0) begin
      job <= lane_job;
      result_i <= lane_i;
      result_q <= lane_q;
    end
  end

  // Clear
  logic       clear_active;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Accesses of the active bank
  logic       active_ce;
  logic       active_we;
  logic [7:0] active_addr;

  always_comb begin
    active_ce = 1'b0;
    active_we = 1'b0;
    active_addr = '0;
    if (clear_active) begin
      active_ce = 1'b1;
      active_we = 1'b1;
      active_addr = clear_addr;
    end else if (writeback_active && step == 2'd0 && lane_valid) begin
      active_ce = 1'b1;
      active_addr = lane_job;
    end else if (writeback_active && step == 2'd3) begin
      active_ce = 1'b1;
      active_we = 1'b1;
      active_addr = job;
    end
  end

  // Readout of the other bank
  logic       read_issue;
  logic [2:0] read_pipe;
  logic       other_ce;
  logic [7:0] other_addr;

  assign read_issue = gr_req;
  assign other_ce = read_issue;
  assign other_addr = read_issue ? gr_addr[9:2] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
      gr_ack <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_issue};
      gr_ack <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      case (gr_addr[1:0])
        2'd0: gr_rdata <= other_rdata[31:0];
        2'd1: gr_rdata <= {{16{other_rdata[47]}}, other_rdata[47:32]};
        2'd2: gr_rdata <= other_rdata[79:48];
        default: gr_rdata <= {{16{other_rdata[95]}}, other_rdata[95:80]};
      endcase
    end
  end

  // Port flops beside the two banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      bank_wdata <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (gram_bank == b[0]) begin
          bank_ce[b] <= active_ce;
          bank_we[b] <= active_we;
          bank_addr[b] <= active_addr;
        end else begin
          bank_ce[b] <= other_ce;
          bank_we[b] <= 1'b0;
          bank_addr[b] <= other_addr;
        end
      end
      if (clear_active) begin
        bank_wdata <= '0;
      end else if (writeback_active && step == 2'd3) begin
        bank_wdata <= {32'd0, active_rdata[95:48] + result_q, active_rdata[47:0] + result_i};
      end
    end
  end

  // The last write of each goes out one cycle after its state clears
  logic writeback_tail;
  logic clear_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_tail <= 1'b0;
      clear_tail <= 1'b0;
    end else begin
      writeback_tail <= writeback_active;
      clear_tail <= clear_active;
    end
  end

  assign writeback_busy = writeback_active || writeback_tail;
  assign clear_busy = clear_active || clear_tail;
  assign busy = writeback_active || clear_active || (|read_pipe) || gr_ack || (|bank_ce);

endmodule
