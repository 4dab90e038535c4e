// The actuator predistorts the transmit stream. Each valid sample reads all
// four gain tables at the index taken from its squared magnitude, and the
// product z_m = x * G_m is delayed by m valid samples before the four terms
// are summed, rounded and saturated. Each table has two banks in two
// memories, and a swap flips the tables one valid sample apart from table 3
// down to table 0.

module actuator (
  input  logic        clk,
  input  logic        rst_n,

  // west and east ports; the edge registers are inside
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  output logic [15:0] pd_i,
  output logic [15:0] pd_q,
  output logic        pd_valid,

  // obs_frame from the south input register, in step with the west register,
  // and the reference capture started by it
  input  logic        frame,
  input  logic        ref_start,

  input  logic        bypass,
  input  logic        mute,
  input  logic        ref_src,
  input  logic        swap_arm,
  output logic        swap_pending,
  output logic [3:0]  table_bank,

  // gain table window
  input  logic        gt_req,
  input  logic        gt_write,
  input  logic [1:0]  gt_table,
  input  logic [5:0]  gt_entry,
  input  logic [27:0] gt_wdata,
  output logic        gt_ack,
  output logic [27:0] gt_rdata,

  // transmit reference, one word per valid sample; ref_first marks sample b
  // of the frame that started the reference capture
  output logic        ref_valid,
  output logic        ref_first,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q
);

  localparam int TABLES = 4;
  localparam int MEMORIES = 2 * TABLES;

  // Pipeline ranks are named by the edge that loads them, counted from the
  // edge that samples tx_* (rank 0) to the edge that launches pd_* (rank 9).

  // West input register
  logic               valid_0;
  logic signed [15:0] x_i_0;
  logic signed [15:0] x_q_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_i_0 <= tx_i;
    x_q_0 <= tx_q;
  end

  // Frame boundary
  logic frame_seen_q;
  logic swap_taken_q;
  logic ref_taken_q;
  logic frame_boundary_0;
  logic boundary_0;
  logic swap_0;
  logic pending_q;

  assign frame_boundary_0 = valid_0 && (frame || frame_seen_q);
  assign swap_0 = frame_boundary_0 && (swap_taken_q || (frame && pending_q));
  assign boundary_0 = frame_boundary_0 && (ref_taken_q || (frame && ref_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen_q <= 1'b0;
      swap_taken_q <= 1'b0;
      ref_taken_q <= 1'b0;
    end else begin
      frame_seen_q <= (frame_seen_q || frame) && !valid_0;
      swap_taken_q <= (swap_taken_q || (frame && pending_q)) && !valid_0;
      ref_taken_q <= (ref_taken_q || (frame && ref_start)) && !valid_0;
    end
  end

  // Transport to the centre
  logic               valid_1;
  logic               boundary_1;
  logic               swap_1;
  logic signed [15:0] x_i_1;
  logic signed [15:0] x_q_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      boundary_1 <= 1'b0;
      swap_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      boundary_1 <= boundary_0;
      swap_1 <= swap_0;
    end
  end

  always_ff @(posedge clk) begin
    x_i_1 <= x_i_0;
    x_q_1 <= x_q_0;
  end

  // Squared magnitude, partial products
  // Each 16-bit part is split into a signed high byte and an unsigned low
  // byte, so that x^2 = hh * 2^16 + hl * 2^9 + ll fits the two stages.
  logic               valid_2;
  logic               boundary_2;
  logic               swap_2;
  logic signed [15:0] x_i_2;
  logic signed [15:0] x_q_2;
  logic        [15:0] square_high_2;
  logic signed [17:0] square_cross_2;
  logic        [16:0] square_low_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      boundary_2 <= 1'b0;
      swap_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      boundary_2 <= boundary_1;
      swap_2 <= swap_1;
    end
  end

  always_ff @(posedge clk) begin
    x_i_2 <= x_i_1;
    x_q_2 <= x_q_1;
    square_high_2 <= 16'($signed(x_i_1[15:8]) * $signed(x_i_1[15:8])) + 16'($signed(x_q_1[15:8]) * $signed(x_q_1[15:8]));
    square_cross_2 <= 18'($signed(x_i_1[15:8]) * $signed({1'b0, x_i_1[7:0]})) + 18'($signed(x_q_1[15:8]) * $signed({1'b0, x_q_1[7:0]}));
    square_low_2 <= 17'(x_i_1[7:0] * x_i_1[7:0]) + 17'(x_q_1[7:0] * x_q_1[7:0]);
  end

  // Squared magnitude and table index
  logic [7:0] magnitude_high_2;
  logic [5:0] index_2;

  assign magnitude_high_2 = 8'((32'({16'd0, square_high_2} << 16) + 32'(square_cross_2 <<< 9) + 32'(square_low_2)) >> 24);
  assign index_2 = (magnitude_high_2[7] || magnitude_high_2[6]) ? 6'd63 : magnitude_high_2[5:0];

  // Staggered bank swap
  // Table 3 switches at the boundary sample and each lower table one valid
  // sample later, so every output sees only old or only new tables.
  logic [TABLES-1:0] bank_q;
  logic [TABLES-1:0] flip_2;
  logic [TABLES-1:0] bank_2;
  logic [2:0]        flip_later_q;

  assign flip_2 = {swap_2, flip_later_q};
  assign bank_2 = valid_2 ? (bank_q ^ flip_2) : bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_q <= '0;
      flip_later_q <= '0;
    end else if (valid_2) begin
      bank_q <= bank_2;
      flip_later_q <= {swap_2, flip_later_q[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (swap_arm) begin
      pending_q <= 1'b1;
    end else if (valid_2 && swap_2) begin
      pending_q <= 1'b0;
    end
  end

  assign swap_pending = pending_q;
  assign table_bank = bank_q;

  // Gain memory inputs
  // Memory k holds bank k / 4 of table k % 4. The bank a table does not read
  // takes the window access, so the two never meet on one memory.
  logic [MEMORIES-1:0] mem_ce_q;
  logic [MEMORIES-1:0] mem_we_q;
  logic [5:0]          mem_addr_q [MEMORIES];
  logic [27:0]         mem_wdata_q [MEMORIES];
  logic [27:0]         mem_rdata [MEMORIES];
  logic [MEMORIES-1:0] mem_read_q;
  logic [27:0]         mem_rdata_q [MEMORIES];

  for (genvar k = 0; k < MEMORIES; k++) begin : g_gain
    localparam int TABLE = k % TABLES;
    localparam logic BANK = (k >= TABLES);

    logic active;
    logic window;

    assign active = (bank_2[TABLE] == BANK);
    assign window = gt_req && (gt_table == 2'(TABLE)) && !active;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_ce_q[k] <= 1'b0;
        mem_we_q[k] <= 1'b0;
      end else begin
        mem_ce_q[k] <= active ? valid_2 : window;
        mem_we_q[k] <= window && gt_write;
      end
    end

    always_ff @(posedge clk) begin
      mem_addr_q[k] <= active ? index_2 : gt_entry;
      if (window && gt_write) begin
        mem_wdata_q[k] <= gt_wdata;
      end
    end

    sram_64x28 u_gain_mem (
      .clk   (clk),
      .ce    (mem_ce_q[k]),
      .we    (mem_we_q[k]),
      .addr  (mem_addr_q[k]),
      .wdata (mem_wdata_q[k]),
      .rdata (mem_rdata[k])
    );

    // Read register beside the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_read_q[k] <= 1'b0;
      end else begin
        mem_read_q[k] <= mem_ce_q[k] && !mem_we_q[k];
      end
    end

    always_ff @(posedge clk) begin
      if (mem_read_q[k]) begin
        mem_rdata_q[k] <= mem_rdata[k];
      end
    end
  end

  // Window response
  logic [2:0] window_mem_q;
  logic [2:0] window_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_step_q <= '0;
      gt_ack <= 1'b0;
    end else begin
      window_step_q <= {window_step_q[1:0], gt_req};
      gt_ack <= window_step_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (gt_req) begin
      window_mem_q <= {!bank_2[gt_table], gt_table};
    end
    if (window_step_q[2]) begin
      gt_rdata <= mem_rdata_q[window_mem_q];
    end
  end

  // Delay to the read register
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic               boundary_3;
  logic               boundary_4;
  logic               boundary_5;
  logic [TABLES-1:0]  bank_3;
  logic [TABLES-1:0]  bank_4;
  logic [TABLES-1:0]  bank_5;
  logic signed [15:0] x_i_3;
  logic signed [15:0] x_q_3;
  logic signed [15:0] x_i_4;
  logic signed [15:0] x_q_4;
  logic signed [15:0] x_i_5;
  logic signed [15:0] x_q_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      boundary_3 <= 1'b0;
      boundary_4 <= 1'b0;
      boundary_5 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      boundary_3 <= boundary_2;
      boundary_4 <= boundary_3;
      boundary_5 <= boundary_4;
    end
  end

  always_ff @(posedge clk) begin
    bank_3 <= bank_2;
    bank_4 <= bank_3;
    bank_5 <= bank_4;
    x_i_3 <= x_i_2;
    x_q_3 <= x_q_2;
    x_i_4 <= x_i_3;
    x_q_4 <= x_q_3;
    x_i_5 <= x_i_4;
    x_q_5 <= x_q_4;
  end

  // Complex gain multiply, partial products
  // Gains are split into a signed high part (bits 13:7) and an unsigned low
  // part (bits 6:0) so that each stage holds a 16 by 8 product.
  logic               valid_6;
  logic               boundary_6;
  logic signed [15:0] x_i_6;
  logic signed [15:0] x_q_6;
  logic signed [22:0] ii_high_6 [TABLES];
  logic signed [22:0] iq_high_6 [TABLES];
  logic signed [22:0] qi_high_6 [TABLES];
  logic signed [22:0] qq_high_6 [TABLES];
  logic signed [22:0] ii_low_6 [TABLES];
  logic signed [22:0] iq_low_6 [TABLES];
  logic signed [22:0] qi_low_6 [TABLES];
  logic signed [22:0] qq_low_6 [TABLES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      boundary_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      boundary_6 <= boundary_5;
    end
  end

  always_ff @(posedge clk) begin
    x_i_6 <= x_i_5;
    x_q_6 <= x_q_5;
  end

  for (genvar m = 0; m < TABLES; m++) begin : g_product
    logic [27:0] gain;
    logic signed [6:0] gain_i_high;
    logic signed [6:0] gain_q_high;
    logic signed [7:0] gain_i_low;
    logic signed [7:0] gain_q_low;

    assign gain = bank_5[m] ? mem_rdata_q[m + TABLES] : mem_rdata_q[m];
    assign gain_i_high = $signed(gain[13:7]);
    assign gain_q_high = $signed(gain[27:21]);
    assign gain_i_low = $signed({1'b0, gain[6:0]});
    assign gain_q_low = $signed({1'b0, gain[20:14]});

    always_ff @(posedge clk) begin
      ii_high_6[m] <= 23'(x_i_5 * gain_i_high);
      iq_high_6[m] <= 23'(x_i_5 * gain_q_high);
      qi_high_6[m] <= 23'(x_q_5 * gain_i_high);
      qq_high_6[m] <= 23'(x_q_5 * gain_q_high);
      ii_low_6[m] <= 23'(x_i_5 * gain_i_low);
      iq_low_6[m] <= 23'(x_i_5 * gain_q_low);
      qi_low_6[m] <= 23'(x_q_5 * gain_i_low);
      qq_low_6[m] <= 23'(x_q_5 * gain_q_low);
    end
  end

  // Complex gain multiply, sums
  logic               valid_7;
  logic               boundary_7;
  logic signed [15:0] x_i_7;
  logic signed [15:0] x_q_7;
  logic signed [30:0] z_i_7 [TABLES];
  logic signed [30:0] z_q_7 [TABLES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      boundary_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
      boundary_7 <= boundary_6;
    end
  end

  always_ff @(posedge clk) begin
    x_i_7 <= x_i_6;
    x_q_7 <= x_q_6;
  end

  for (genvar m = 0; m < TABLES; m++) begin : g_term
    always_ff @(posedge clk) begin
      z_i_7[m] <= (31'(ii_high_6[m]) <<< 7) - (31'(qq_high_6[m]) <<< 7) + 31'(ii_low_6[m]) - 31'(qq_low_6[m]);
      z_q_7[m] <= (31'(iq_high_6[m]) <<< 7) + (31'(qi_high_6[m]) <<< 7) + 31'(iq_low_6[m]) + 31'(qi_low_6[m]);
    end
  end

  // Term history, advanced by valid samples
  logic signed [30:0] history_1_i;
  logic signed [30:0] history_1_q;
  logic signed [30:0] history_2_i [2];
  logic signed [30:0] history_2_q [2];
  logic signed [30:0] history_3_i [3];
  logic signed [30:0] history_3_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_1_i <= '0;
      history_1_q <= '0;
      history_2_i <= '{default: '0};
      history_2_q <= '{default: '0};
      history_3_i <= '{default: '0};
      history_3_q <= '{default: '0};
    end else if (valid_7) begin
      history_1_i <= z_i_7[1];
      history_1_q <= z_q_7[1];
      history_2_i[0] <= z_i_7[2];
      history_2_q[0] <= z_q_7[2];
      history_2_i[1] <= history_2_i[0];
      history_2_q[1] <= history_2_q[0];
      history_3_i[0] <= z_i_7[3];
      history_3_q[0] <= z_q_7[3];
      history_3_i[1] <= history_3_i[0];
      history_3_q[1] <= history_3_q[0];
      history_3_i[2] <= history_3_i[1];
      history_3_q[2] <= history_3_q[1];
    end
  end

  // Four-term sum, rounding and saturation
  logic signed [33:0] sum_i_7;
  logic signed [33:0] sum_q_7;
  logic signed [21:0] scaled_i_7;
  logic signed [21:0] scaled_q_7;
  logic signed [15:0] result_i_7;
  logic signed [15:0] result_q_7;

  assign sum_i_7 = 34'(z_i_7[0]) + 34'(history_1_i) + 34'(history_2_i[1]) + 34'(history_3_i[2]) + 34'sd2048;
  assign sum_q_7 = 34'(z_q_7[0]) + 34'(history_1_q) + 34'(history_2_q[1]) + 34'(history_3_q[2]) + 34'sd2048;
  assign scaled_i_7 = 22'(sum_i_7 >>> 12);
  assign scaled_q_7 = 22'(sum_q_7 >>> 12);

  always_comb begin
    if (scaled_i_7 > 22'sd32767) begin
      result_i_7 = 16'h7fff;
    end else if (scaled_i_7 < -22'sd32768) begin
      result_i_7 = 16'h8000;
    end else begin
      result_i_7 = scaled_i_7[15:0];
    end
  end

  always_comb begin
    if (scaled_q_7 > 22'sd32767) begin
      result_q_7 = 16'h7fff;
    end else if (scaled_q_7 < -22'sd32768) begin
      result_q_7 = 16'h8000;
    end else begin
      result_q_7 = scaled_q_7[15:0];
    end
  end

  // Output select, mute and bypass
  logic        bypass_q;
  logic        mute_q;
  logic        ref_src_q;
  logic        valid_8;
  logic        boundary_8;
  logic [15:0] pd_i_8;
  logic [15:0] pd_q_8;
  logic [15:0] x_i_8;
  logic [15:0] x_q_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_q <= 1'b1;
      mute_q <= 1'b0;
      ref_src_q <= 1'b0;
    end else begin
      bypass_q <= bypass;
      mute_q <= mute;
      ref_src_q <= ref_src;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
      boundary_8 <= 1'b0;
      pd_i_8 <= '0;
      pd_q_8 <= '0;
    end else begin
      valid_8 <= valid_7;
      boundary_8 <= boundary_7;
      if (!valid_7 || mute_q) begin
        pd_i_8 <= '0;
        pd_q_8 <= '0;
      end else if (bypass_q) begin
        pd_i_8 <= x_i_7;
        pd_q_8 <= x_q_7;
      end else begin
        pd_i_8 <= result_i_7;
        pd_q_8 <= result_q_7;
      end
    end
  end

  always_ff @(posedge clk) begin
    x_i_8 <= x_i_7;
    x_q_8 <= x_q_7;
  end

  // East output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
      pd_i <= '0;
      pd_q <= '0;
    end else begin
      pd_valid <= valid_8;
      pd_i <= pd_i_8;
      pd_q <= pd_q_8;
    end
  end

  // Reference stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
    end else begin
      ref_valid <= valid_8;
      ref_first <= boundary_8;
    end
  end

  always_ff @(posedge clk) begin
    ref_i <= ref_src_q ? x_i_8 : pd_i_8;
    ref_q <= ref_src_q ? x_q_8 : pd_q_8;
  end

endmodule
