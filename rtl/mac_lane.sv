// One complex multiply-accumulate lane of the training array. A registered
// one-hot select picks operand A from the basis window or a capture sample
// and operand B from the window, the beam observation or a steering weight.
// The product conj(A) x B is formed in two stages and added into a 48-bit
// accumulator, which hands its sum to a holding register at the end of a
// pass while it reloads for the next one.

module mac_lane
  import dpd_pkg::*;
(
  input  logic                   clk,

  input  logic [TERMS-1:0][31:0] window,
  input  logic [31:0]            observation,
  input  logic [31:0]            comb_sample,
  input  logic [31:0]            comb_weight,

  // Bit TERMS of sel_a picks the capture sample. Bits TERMS and TERMS+1 of
  // sel_b pick the observation and the weight.
  input  logic [TERMS:0]         sel_a,
  input  logic [TERMS+1:0]       sel_b,
  input  logic                   first,
  input  logic                   last,

  output logic signed [32:0]     product_i,
  output logic signed [32:0]     product_q,
  output logic [ACC_W-1:0]       hold_i,
  output logic [ACC_W-1:0]       hold_q
);

  // Operand select
  logic [31:0] pick_a;
  logic [31:0] pick_b;

  always_comb begin
    pick_a = comb_sample & {32{sel_a[TERMS]}};
    pick_b = (observation & {32{sel_b[TERMS]}}) | (comb_weight & {32{sel_b[TERMS+1]}});
    for (int n = 0; n < TERMS; n++) begin
      pick_a = pick_a | (window[n] & {32{sel_a[n]}});
      pick_b = pick_b | (window[n] & {32{sel_b[n]}});
    end
  end

  // Operand registers
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic               first_select;
  logic               last_select;

  always_ff @(posedge clk) begin
    a_i <= pick_a[15:0];
    a_q <= pick_a[31:16];
    b_i <= pick_b[15:0];
    b_q <= pick_b[31:16];
    first_select <= first;
    last_select <= last;
  end

  // Multiply, first stage. B is split into a signed high byte and an
  // unsigned low byte.
  logic signed [25:0] real_ii_high;
  logic signed [25:0] real_ii_low;
  logic signed [25:0] real_qq_high;
  logic signed [25:0] real_qq_low;
  logic signed [25:0] imag_iq_high;
  logic signed [25:0] imag_iq_low;
  logic signed [25:0] imag_qi_high;
  logic signed [25:0] imag_qi_low;
  logic               first_multiply;
  logic               last_multiply;

  always_ff @(posedge clk) begin
    real_ii_high <= 26'(a_i * $signed(b_i[15:8]));
    real_ii_low <= 26'(a_i * $signed({1'b0, b_i[7:0]}));
    real_qq_high <= 26'(a_q * $signed(b_q[15:8]));
    real_qq_low <= 26'(a_q * $signed({1'b0, b_q[7:0]}));
    imag_iq_high <= 26'(a_i * $signed(b_q[15:8]));
    imag_iq_low <= 26'(a_i * $signed({1'b0, b_q[7:0]}));
    imag_qi_high <= 26'(a_q * $signed(b_i[15:8]));
    imag_qi_low <= 26'(a_q * $signed({1'b0, b_i[7:0]}));
    first_multiply <= first_select;
    last_multiply <= last_select;
  end

  // Multiply, second stage
  logic first_product;
  logic last_product;

  always_ff @(posedge clk) begin
    product_i <= (33'(real_ii_high) <<< 8) + 33'(real_ii_low) + (33'(real_qq_high) <<< 8) + 33'(real_qq_low);
    product_q <= (33'(imag_iq_high) <<< 8) + 33'(imag_iq_low) - (33'(imag_qi_high) <<< 8) - 33'(imag_qi_low);
    first_product <= first_multiply;
    last_product <= last_multiply;
  end

  // Accumulate and hold
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic                    pass_done;

  always_ff @(posedge clk) begin
    acc_i <= (first_product ? '0 : acc_i) + ACC_W'(product_i);
    acc_q <= (first_product ? '0 : acc_q) + ACC_W'(product_q);
    pass_done <= last_product;
    if (pass_done) begin
      hold_i <= acc_i;
      hold_q <= acc_q;
    end
  end

endmodule
