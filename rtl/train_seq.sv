// Training sequencer. A training set is a run of passes of 1,024 samples
// over one shared stream of the basis and beam observation memories. The
// first passes combine the captures into y on the combining lanes while any
// other lanes take Gram jobs, and every later pass gives each lane one job of
// the 152, Gram entries first and correlation entries last. At the end of a
// pass the finished jobs are handed to the Gram store for write-back.

module train_seq
  import dpd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic [5:0]                         beam,
  input  logic                               writeback_busy,
  output logic                               busy,
  output logic [31:0]                        train_cycles,

  // memory reads
  output logic                               basis_read,
  output logic [7:0]                         basis_addr,
  output logic                               obs_read,
  output logic [7:0]                         obs_addr,
  output logic [CHAINS-1:0]                  cap_read,
  output logic [3:0][7:0]                    cap_addr,
  output logic [3:0]                         weight_read,
  output logic [3:0][7:0]                    weight_addr,

  // array control
  output logic                               window_load,
  output logic                               window_first,
  output logic [1:0]                         capture_slot,
  output logic [3:0]                         weight_valid,
  output logic                               stream_first,
  output logic                               stream_last,
  output logic                               comb_valid,
  output logic                               comb_first,
  output logic                               comb_last,
  output logic [MAC_LANES-1:0][TERMS:0]      sel_a,
  output logic [MAC_LANES-1:0][TERMS+1:0]    sel_b,

  // write-back
  output logic                               writeback_start,
  output logic [MAC_LANES-1:0]               result_valid,
  output logic [MAC_LANES-1:0][7:0]          result_job
);

  // Combining takes COMB_SLOTS cycles a sample, so it fills as many passes
  localparam int COMB_SLOTS = CHAINS / COMB_LANES;
  localparam int COMB_PASSES = COMB_SLOTS;
  localparam int SIDE_LANES = MAC_LANES - COMB_LANES;
  localparam int PASSES = COMB_PASSES + (JOBS - COMB_PASSES * SIDE_LANES + MAC_LANES - 1) / MAC_LANES;

  // The lane results are in the holding registers ten cycles after the last
  // sample of a pass is counted
  localparam int WRITEBACK_DELAY = 12;

  // Word of R[i][j] in the upper triangle, row by row
  function automatic logic [7:0] row_start(input int i);
    return 8'(16 * i - i * (i - 1) / 2);
  endfunction

  // The weights of the beam named at the start are used for the whole set
  logic [5:0] set_beam;

  always_ff @(posedge clk) begin
    if (start) begin
      set_beam <= beam;
    end
  end

  // Pass counters
  logic       running;
  logic [6:0] pass;
  logic [9:0] sample;
  logic [7:0] job_base;
  logic       combining;
  logic       last_pass;

  assign combining = (pass < 7'(COMB_PASSES));
  assign last_pass = (pass == 7'(PASSES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= '0;
      sample <= '0;
      job_base <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass <= '0;
      sample <= '0;
      job_base <= '0;
    end else if (running) begin
      sample <= sample + 10'd1;
      if (sample == 10'd1023) begin
        pass <= pass + 7'd1;
        job_base <= job_base + (combining ? 8'(SIDE_LANES) : 8'(MAC_LANES));
        if (last_pass) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Lane jobs of the current pass. During combining the jobs go to the
  // lanes above the combining ones.
  logic [MAC_LANES-1:0][7:0] job_now;
  logic [MAC_LANES-1:0]      lane_comb;
  logic [MAC_LANES-1:0]      lane_valid;
  logic [MAC_LANES-1:0][7:0] lane_job;

  always_comb begin
    for (int l = 0; l < MAC_LANES; l++) begin
      job_now[l] = combining ? job_base + 8'(l - COMB_LANES) : job_base + 8'(l);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < MAC_LANES; l++) begin
      lane_comb[l] <= combining && l < COMB_LANES;
      lane_valid[l] <= running && !(combining && l < COMB_LANES) && (job_now[l] < 8'(JOBS));
      lane_job[l] <= job_now[l];
    end
  end

  // Operand selects of the current jobs, taken into use at the start of
  // the pass as it reaches the lanes
  logic [MAC_LANES-1:0][4:0]       term_i;
  logic [MAC_LANES-1:0][4:0]       term_j;
  logic [MAC_LANES-1:0][TERMS:0]   decoded_a;
  logic [MAC_LANES-1:0][TERMS+1:0] decoded_b;
  logic [MAC_LANES-1:0][TERMS:0]   next_sel_a;
  logic [MAC_LANES-1:0][TERMS+1:0] next_sel_b;

  always_comb begin
    for (int l = 0; l < MAC_LANES; l++) begin
      term_i[l] = '0;
      term_j[l] = 5'(TERMS);
      if (lane_job[l] >= 8'(GRAM_JOBS)) begin
        term_i[l] = 5'(lane_job[l] - 8'(GRAM_JOBS));
      end else begin
        for (int r = 1; r < TERMS; r++) begin
          if (lane_job[l] >= row_start(r)) begin
            term_i[l] = 5'(r);
          end
        end
        term_j[l] = 5'(term_i[l] + 5'(lane_job[l] - row_start(int'(term_i[l]))));
      end

      decoded_a[l] = '0;
      decoded_b[l] = '0;
      if (lane_comb[l]) begin
        decoded_a[l][TERMS] = 1'b1;
        decoded_b[l][TERMS+1] = 1'b1;
      end else if (lane_valid[l]) begin
        decoded_a[l][term_i[l]] = 1'b1;
        decoded_b[l][term_j[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_sel_a <= decoded_a;
    next_sel_b <= decoded_b;
  end

  // Stream and combining reads
  logic        stream_word;
  logic        gram_stream;
  logic        comb_running;
  logic [12:0] comb_count;
  logic [2:0]  slot;
  logic [9:0]  comb_sample;

  assign stream_word = running && (sample[1:0] == 2'd0);
  assign gram_stream = stream_word && (!combining || SIDE_LANES > 0);
  assign comb_running = running && combining;
  assign comb_count = {pass[2:0], sample};
  assign slot = (COMB_LANES == 4) ? {1'b0, comb_count[1:0]} : comb_count[2:0];
  assign comb_sample = (COMB_LANES == 4) ? comb_count[11:2] : comb_count[12:3];

  logic [3:0] weight_read_next;
  logic [7:0] weight_addr_next;
  logic [1:0][3:0] weight_read_delay;
  logic [1:0][7:0] weight_addr_delay;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      weight_read_next[m] = comb_running && (COMB_LANES == 4 || (m / 2) == int'(slot[0]));
    end
    weight_addr_next = '0;
    if (comb_running) begin
      weight_addr_next = (COMB_LANES == 4) ? {set_beam, slot[1:0]} : {set_beam, slot[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_read <= 1'b0;
      basis_addr <= '0;
      obs_read <= 1'b0;
      obs_addr <= '0;
      cap_read <= '0;
      cap_addr <= '0;
      weight_read_delay <= '0;
      weight_addr_delay <= '0;
      weight_read <= '0;
      weight_addr <= '0;
    end else begin
      basis_read <= gram_stream;
      basis_addr <= gram_stream ? sample[9:2] : 8'd0;
      obs_read <= stream_word && (pass > 7'(COMB_PASSES));
      obs_addr <= (stream_word && (pass > 7'(COMB_PASSES))) ? sample[9:2] : 8'd0;
      for (int c = 0; c < CHAINS; c++) begin
        cap_read[c] <= comb_running && ((c / COMB_LANES) == int'(slot));
      end
      for (int g = 0; g < 4; g++) begin
        cap_addr[g] <= comb_running ? comb_sample[9:2] : 8'd0;
      end

      // Weights are read two cycles after the captures. They come straight
      // from the macro, and the capture words pass a read register and a
      // transport register on their way to the lanes.
      weight_read_delay <= {weight_read_delay[0], weight_read_next};
      weight_addr_delay <= {weight_addr_delay[0], weight_addr_next};
      weight_read <= weight_read_delay[1];
      for (int m = 0; m < 4; m++) begin
        weight_addr[m] <= weight_read_delay[1][m] ? weight_addr_delay[1] : 8'd0;
      end
    end
  end

  // Control pipeline to the array
  logic [2:0] load_pipe;
  logic [4:0] first_pipe;
  logic [4:0] last_pipe;
  logic [4:0] comb_valid_pipe;
  logic [4:0] comb_first_pipe;
  logic [4:0] comb_last_pipe;
  logic [1:0] slot_sample [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      comb_valid_pipe <= '0;
      comb_first_pipe <= '0;
      comb_last_pipe <= '0;
      weight_valid <= '0;
    end else begin
      load_pipe <= {load_pipe[1:0], stream_word};
      first_pipe <= {first_pipe[3:0], running && (sample == 10'd0)};
      last_pipe <= {last_pipe[3:0], running && (sample == 10'd1023)};
      comb_valid_pipe <= {comb_valid_pipe[3:0], comb_running};
      comb_first_pipe <= {comb_first_pipe[3:0], comb_running && (slot == 3'd0)};
      comb_last_pipe <= {comb_last_pipe[3:0], comb_running && (slot == 3'(COMB_SLOTS - 1))};
      weight_valid <= weight_read;
    end
    slot_sample[0] <= comb_sample[1:0];
    slot_sample[1] <= slot_sample[0];
    slot_sample[2] <= slot_sample[1];
  end

  assign window_load = load_pipe[2];
  assign window_first = first_pipe[3];
  assign capture_slot = slot_sample[2];
  assign stream_first = first_pipe[4];
  assign stream_last = last_pipe[4];
  assign comb_valid = comb_valid_pipe[4];
  assign comb_first = comb_first_pipe[4];
  assign comb_last = comb_last_pipe[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_a <= '0;
      sel_b <= '0;
    end else if (window_first) begin
      sel_a <= next_sel_a;
      sel_b <= next_sel_b;
    end
  end

  // Results of the pass that ends
  logic                       pass_end;
  logic [WRITEBACK_DELAY-1:0] writeback_pipe;
  logic [WRITEBACK_DELAY-1:0] final_pipe;
  logic                       final_writeback;
  logic                       waiting;

  assign pass_end = running && (sample == 10'd1023);

  always_ff @(posedge clk) begin
    if (pass_end) begin
      result_valid <= lane_valid;
      result_job <= lane_job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pipe <= '0;
      final_pipe <= '0;
    end else begin
      writeback_pipe <= {writeback_pipe[WRITEBACK_DELAY-2:0], pass_end};
      final_pipe <= {final_pipe[WRITEBACK_DELAY-2:0], pass_end && last_pass};
    end
  end

  assign writeback_start = writeback_pipe[WRITEBACK_DELAY-1];
  assign final_writeback = final_pipe[WRITEBACK_DELAY-1];

  // Busy and cycle count
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      cycle_count <= '0;
      train_cycles <= '0;
    end else if (start) begin
      busy <= 1'b1;
      waiting <= 1'b0;
      cycle_count <= 32'd1;
    end else if (busy) begin
      cycle_count <= cycle_count + 32'd1;
      if (final_writeback) begin
        waiting <= 1'b1;
      end
      if (waiting && !writeback_busy) begin
        busy <= 1'b0;
        waiting <= 1'b0;
        train_cycles <= cycle_count + 32'd1;
      end
    end
  end

endmodule
