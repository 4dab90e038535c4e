// Training MAC array. The basis window (four orders by four taps) and the
// beam observation are built from the streamed memory words and fanned out
// to every lane. During combining the first COMB_LANES lanes multiply
// steering weights by capture samples, and an adder tree and a short
// accumulator turn their products into y, which is packed four samples to a
// word and written to the beam observation memory.

module mac_array
  import dpd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,

  // memory read data
  input  logic [ORDERS-1:0][127:0]           basis_rdata,
  input  logic [127:0]                       obs_rdata,
  input  logic [3:0][127:0]                  cap_group_rdata,
  input  logic [3:0][31:0]                   weight_rdata,

  // stream control
  input  logic                               window_load,
  input  logic                               window_first,
  input  logic [1:0]                         capture_slot,
  input  logic [3:0]                         weight_valid,
  input  logic                               stream_first,
  input  logic                               stream_last,
  input  logic                               comb_valid,
  input  logic                               comb_first,
  input  logic                               comb_last,
  input  logic [MAC_LANES-1:0][TERMS:0]      sel_a,
  input  logic [MAC_LANES-1:0][TERMS+1:0]    sel_b,

  // beam observation memory write port
  output logic                               obs_write,
  output logic [7:0]                         obs_addr,
  output logic [127:0]                       obs_wdata,

  output logic [MAC_LANES-1:0][ACC_W-1:0]    hold_i,
  output logic [MAC_LANES-1:0][ACC_W-1:0]    hold_q
);

  // Only lane counts that divide 168 meet the training limit with one shared
  // window, so any other value stops the build here.
  if (MAC_LANES != 2 && MAC_LANES != 3 && MAC_LANES != 4 && MAC_LANES != 6) begin : g_lane_check
    $fatal(1, "MAC_LANES must be 2, 3, 4 or 6");
  end

  // Basis and observation words, one sample out per cycle
  logic [ORDERS-1:0][127:0] basis_word;
  logic [127:0]             obs_word;

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      basis_word[o] <= window_load ? basis_rdata[o] : {32'd0, basis_word[o][127:32]};
    end
    obs_word <= window_load ? obs_rdata : {32'd0, obs_word[127:32]};
  end

  // Tap registers, zero before the first sample of a pass
  logic [ORDERS-1:0][TAPS-1:0][31:0] tap;
  logic [31:0]                       observation;
  logic [TERMS-1:0][31:0]            window;

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      tap[o][0] <= basis_word[o][31:0];
      for (int t = 1; t < TAPS; t++) begin
        tap[o][t] <= window_first ? 32'd0 : tap[o][t-1];
      end
    end
    observation <= obs_word[31:0];
  end

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      for (int t = 0; t < TAPS; t++) begin
        window[TAPS*o+t] = tap[o][t];
      end
    end
  end

  // Capture samples and weights for the combining lanes. A lane forms
  // conj(A) x B, so the capture sample goes in as A with its Q negated,
  // which cannot overflow for a 14-bit sample. Only the memories
  // of the current slot are read, and every other capture read register
  // holds zero, so two groups can share a lane through a plain OR when
  // COMB_LANES is 2. The weight macros drive their outputs straight into
  // registers, and the mask that zeroes the unread ones comes after.
  logic [COMB_LANES-1:0][127:0] comb_word;
  logic [COMB_LANES-1:0][31:0]  capture_sample;
  logic [COMB_LANES-1:0][31:0]  capture_transport;
  logic [3:0][31:0]             weight_word;
  logic [3:0]                   weight_was_read;
  logic [3:0][31:0]             weight_masked;
  logic [COMB_LANES-1:0][31:0]  comb_weight;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      weight_masked[m] = weight_word[m] & {32{weight_was_read[m]}};
    end
    for (int l = 0; l < COMB_LANES; l++) begin
      if (COMB_LANES == 4) begin
        comb_word[l] = cap_group_rdata[l];
        comb_weight[l] = weight_masked[l];
      end else begin
        comb_word[l] = cap_group_rdata[l] | cap_group_rdata[l+2];
        comb_weight[l] = weight_masked[l] | weight_masked[l+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < COMB_LANES; l++) begin
      capture_sample[l] <= comb_word[l][32*capture_slot +: 32];
      capture_transport[l] <= {-capture_sample[l][31:16], capture_sample[l][15:0]};
    end
    weight_word <= weight_rdata;
    weight_was_read <= weight_valid;
  end

  // Lanes
  logic [MAC_LANES-1:0][32:0] product_i;
  logic [MAC_LANES-1:0][32:0] product_q;

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_lane
    logic [31:0] lane_weight;
    logic [31:0] lane_sample;

    if (l < COMB_LANES) begin : g_comb
      assign lane_weight = comb_weight[l];
      assign lane_sample = capture_transport[l];
    end else begin : g_gram_only
      assign lane_weight = 32'd0;
      assign lane_sample = 32'd0;
    end

    mac_lane u_lane (
      .clk         (clk),
      .window      (window),
      .observation (observation),
      .comb_sample (lane_sample),
      .comb_weight (lane_weight),
      .sel_a       (sel_a[l]),
      .sel_b       (sel_b[l]),
      .first       (stream_first),
      .last        (stream_last),
      .product_i   (product_i[l]),
      .product_q   (product_q[l]),
      .hold_i      (hold_i[l]),
      .hold_q      (hold_q[l])
    );
  end

  // Combining control, delayed to the adder tree output
  logic [3:0] comb_valid_pipe;
  logic [3:0] comb_first_pipe;
  logic [3:0] comb_last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_valid_pipe <= '0;
      comb_first_pipe <= '0;
      comb_last_pipe <= '0;
    end else begin
      comb_valid_pipe <= {comb_valid_pipe[2:0], comb_valid};
      comb_first_pipe <= {comb_first_pipe[2:0], comb_first};
      comb_last_pipe <= {comb_last_pipe[2:0], comb_last};
    end
  end

  // Adder tree
  function automatic logic signed [37:0] tree_sum(input logic [MAC_LANES-1:0][32:0] products);
    logic signed [37:0] sum;
    sum = '0;
    for (int l = 0; l < COMB_LANES; l++) begin
      sum = sum + 38'($signed(products[l]));
    end
    return sum;
  endfunction

  logic signed [37:0] tree_i;
  logic signed [37:0] tree_q;

  always_ff @(posedge clk) begin
    tree_i <= tree_sum(product_i);
    tree_q <= tree_sum(product_q);
  end

  // Sum over the chains of one sample
  logic signed [37:0] y_acc_i;
  logic signed [37:0] y_acc_q;
  logic               y_done;

  always_ff @(posedge clk) begin
    if (comb_valid_pipe[3]) begin
      y_acc_i <= (comb_first_pipe[3] ? '0 : y_acc_i) + tree_i;
      y_acc_q <= (comb_first_pipe[3] ? '0 : y_acc_q) + tree_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_done <= 1'b0;
    end else begin
      y_done <= comb_valid_pipe[3] && comb_last_pipe[3];
    end
  end

  function automatic logic [15:0] saturate(input logic signed [37:0] sum);
    logic signed [22:0] shifted;
    shifted = 23'(sum >>> 15);
    if (shifted > 23'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -23'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Pack four samples and write
  logic [1:0] y_count;
  logic [7:0] y_word;

  always_ff @(posedge clk) begin
    if (y_done) begin
      obs_wdata <= {saturate(y_acc_q), saturate(y_acc_i), obs_wdata[127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      y_count <= '0;
      y_word <= '0;
      obs_write <= 1'b0;
      obs_addr <= '0;
    end else begin
      obs_write <= 1'b0;
      obs_addr <= '0;
      if (y_done) begin
        y_count <= y_count + 2'd1;
        if (y_count == 2'd3) begin
          obs_write <= 1'b1;
          obs_addr <= y_word;
          y_word <= y_word + 8'd1;
        end
      end
    end
  end

endmodule
