// Observation and reference captures. The south input register, the
// reference input register and the armed state run on the core clock, so
// frame_q reaches the actuator in every cycle and an arm waits with the
// unit's clock stopped. Counters, word packing and the memory write flops run
// on the gated clock, which is open while a capture is armed or under way.

module capture_ctrl
  import dpd_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,

  // south port
  input  logic [13:0]       obs_i,
  input  logic [13:0]       obs_q,
  input  logic [3:0]        obs_chain,
  input  logic              obs_valid,
  input  logic              obs_frame,
  output logic              frame_q,

  // commands and status
  input  logic              capture_write,
  input  logic [15:0]       capture_chains,
  input  logic              capture_ref,
  input  logic [2:0]        capture_strb,
  input  logic [11:0]       loop_delay,
  input  logic              basis_busy,
  output logic [15:0]       armed_chains,
  output logic              armed_ref,
  output logic              ref_active,
  output logic              obs_active,
  output logic [3:0]        obs_chain_status,
  output logic              ref_done,
  output logic              busy,

  // reference start, taken by the actuator at the frame's boundary sample
  output logic              ref_start,

  // reference stream from the actuator
  input  logic              ref_valid,
  input  logic              ref_first,
  input  logic [15:0]       ref_i,
  input  logic [15:0]       ref_q,

  // memory write ports
  output logic [CHAINS-1:0] cap_write,
  output logic [7:0]        cap_addr,
  output logic [127:0]      cap_wdata,
  output logic              ref_write,
  output logic [7:0]        ref_addr,
  output logic [127:0]      ref_wdata
);

  // South input register
  logic [13:0] south_i;
  logic [13:0] south_q;
  logic [3:0]  south_chain;
  logic        south_valid;
  logic        south_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      south_frame <= 1'b0;
    end else begin
      south_valid <= obs_valid;
      south_frame <= obs_frame;
    end
    south_i <= obs_i;
    south_q <= obs_q;
    south_chain <= obs_chain;
  end

  assign frame_q = south_frame;

  // Reference input register
  logic        stream_valid;
  logic        stream_first;
  logic [15:0] stream_i;
  logic [15:0] stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      stream_valid <= ref_valid;
      stream_first <= ref_valid && ref_first;
    end
    stream_i <= ref_i;
    stream_q <= ref_q;
  end

  // Starts, both decided in the frame cycle. The reference capture then
  // waits for the boundary sample, which the actuator marks for this start
  // alone, so a boundary of an earlier frame still in its pipeline is never
  // taken.
  logic obs_start;
  logic ref_waiting;
  logic ref_begin;

  assign obs_start = south_frame && !obs_active && armed_chains[south_chain];
  assign ref_start = south_frame && armed_ref && !ref_active && !basis_busy;
  assign ref_begin = stream_first && ref_waiting;

  // Armed state. The cycle's starts clear their bits first, and a write then
  // replaces the bytes that it strobes.
  logic [15:0] chains_next;
  logic        ref_next;

  always_comb begin
    chains_next = armed_chains;
    ref_next = armed_ref;
    if (obs_start) begin
      chains_next[south_chain] = 1'b0;
    end
    if (ref_start) begin
      ref_next = 1'b0;
    end
    if (capture_write) begin
      if (capture_strb[0]) begin
        chains_next[7:0] = capture_chains[7:0];
      end
      if (capture_strb[1]) begin
        chains_next[15:8] = capture_chains[15:8];
      end
      if (capture_strb[2]) begin
        ref_next = capture_ref;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_chains <= '0;
      armed_ref <= 1'b0;
    end else begin
      armed_chains <= chains_next;
      armed_ref <= ref_next;
    end
  end

  // Observation capture. The sample in the frame cycle is number 0, so the
  // start cycle already counts against the loop delay.
  logic [11:0] obs_skip;
  logic [11:0] skip_now;
  logic [9:0]  obs_count;
  logic [9:0]  obs_count_now;
  logic        obs_running;
  logic        obs_take;

  assign obs_running = obs_start || obs_active;
  assign skip_now = obs_start ? loop_delay : obs_skip;
  assign obs_count_now = obs_start ? 10'd0 : obs_count;
  assign obs_take = obs_running && south_valid && (skip_now == 12'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      obs_active <= 1'b0;
      obs_chain_status <= '0;
      obs_skip <= '0;
      obs_count <= '0;
      cap_write <= '0;
      cap_addr <= '0;
    end else begin
      cap_write <= '0;
      cap_addr <= '0;
      if (obs_start) begin
        obs_active <= 1'b1;
        obs_chain_status <= south_chain;
        obs_count <= '0;
        obs_skip <= loop_delay;
      end
      if (obs_running && south_valid && skip_now != 12'd0) begin
        obs_skip <= skip_now - 12'd1;
      end
      if (obs_take) begin
        obs_count <= obs_count_now + 10'd1;
        if (obs_count_now[1:0] == 2'd3) begin
          cap_write[obs_chain_status] <= 1'b1;
          cap_addr <= obs_count_now[9:2];
        end
        if (obs_count_now == 10'd1023) begin
          obs_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (obs_take) begin
      cap_wdata <= {{2{south_q[13]}}, south_q, {2{south_i[13]}}, south_i, cap_wdata[127:32]};
    end
  end

  // Reference capture
  logic [9:0] ref_count;
  logic [9:0] ref_count_now;
  logic       ref_take;

  assign ref_take = (ref_begin || (ref_active && !ref_waiting)) && stream_valid;
  assign ref_count_now = ref_begin ? 10'd0 : ref_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ref_active <= 1'b0;
      ref_waiting <= 1'b0;
      ref_count <= '0;
      ref_write <= 1'b0;
      ref_addr <= '0;
      ref_done <= 1'b0;
    end else begin
      ref_write <= 1'b0;
      ref_addr <= '0;
      ref_done <= 1'b0;
      if (ref_start) begin
        ref_active <= 1'b1;
        ref_waiting <= 1'b1;
        ref_count <= '0;
      end
      if (ref_begin) begin
        ref_waiting <= 1'b0;
      end
      if (ref_take) begin
        ref_count <= ref_count_now + 10'd1;
        if (ref_count_now[1:0] == 2'd3) begin
          ref_write <= 1'b1;
          ref_addr <= ref_count_now[9:2];
        end
        if (ref_count_now == 10'd1023) begin
          ref_active <= 1'b0;
          ref_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ref_take) begin
      ref_wdata <= {stream_q, stream_i, ref_wdata[127:32]};
    end
  end

  assign busy = obs_active || ref_active || (|cap_write) || ref_write || ref_done;

endmodule
