// Basis generator. The reference memory is read one word in four cycles and
// streamed one sample a cycle. The power p = |x|^2 >> 15 takes two stages,
// and each higher order is the one below times p, in a multiply of two
// stages and a saturation stage. Order 0 is the reference word itself, and
// each other order is packed four samples to a word for its own memory.

module basis_gen
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     busy,

  // reference memory read port
  output logic                     ref_read,
  output logic [7:0]               ref_addr,
  input  logic [127:0]             ref_rdata,

  // basis memory write ports
  output logic [ORDERS-1:0]        basis_write,
  output logic [ORDERS-1:0][7:0]   basis_addr,
  output logic [ORDERS-1:0][127:0] basis_wdata
);

  localparam int STEPS = ORDERS - 1;

  // Reference reads
  logic       reading;
  logic [9:0] read_count;
  logic [2:0] load_pipe;
  logic [3:0] sample_pipe;
  logic       word_read;

  assign word_read = reading && (read_count[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      ref_read <= 1'b0;
      ref_addr <= '0;
      load_pipe <= '0;
      sample_pipe <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 10'd1;
        if (read_count == 10'd1023) begin
          reading <= 1'b0;
        end
      end
      ref_read <= word_read;
      ref_addr <= word_read ? read_count[9:2] : 8'd0;
      load_pipe <= {load_pipe[1:0], word_read};
      sample_pipe <= {sample_pipe[2:0], reading};
    end
  end

  // Reference word, one sample out per cycle
  logic [127:0] ref_word;

  always_ff @(posedge clk) begin
    ref_word <= load_pipe[2] ? ref_rdata : {32'd0, ref_word[127:32]};
  end

  // Order 0 is written from the word register in the cycle after it loads
  logic [7:0] order0_word;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      basis_write[0] <= 1'b0;
      basis_addr[0] <= '0;
      order0_word <= '0;
    end else begin
      basis_write[0] <= load_pipe[2];
      basis_addr[0] <= load_pipe[2] ? order0_word : 8'd0;
      if (load_pipe[2]) begin
        order0_word <= order0_word + 8'd1;
      end
    end
  end

  assign basis_wdata[0] = ref_word;

  // Power, first stage. Each square is split at the low byte of one
  // operand.
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [25:0] square_i_high;
  logic signed [25:0] square_i_low;
  logic signed [25:0] square_q_high;
  logic signed [25:0] square_q_low;
  logic signed [15:0] x1_i;
  logic signed [15:0] x1_q;
  logic               square_valid;

  assign x_i = ref_word[15:0];
  assign x_q = ref_word[31:16];

  always_ff @(posedge clk) begin
    square_i_high <= 26'(x_i * $signed(x_i[15:8]));
    square_i_low <= 26'(x_i * $signed({1'b0, x_i[7:0]}));
    square_q_high <= 26'(x_q * $signed(x_q[15:8]));
    square_q_low <= 26'(x_q * $signed({1'b0, x_q[7:0]}));
    x1_i <= x_i;
    x1_q <= x_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_pipe[3];
    end
  end

  // Power, second stage
  logic signed [33:0] energy;
  logic [16:0]        power [STEPS+1];
  logic signed [15:0] order_i [ORDERS];
  logic signed [15:0] order_q [ORDERS];
  logic [ORDERS-1:0]  order_valid;

  assign energy = (34'(square_i_high) <<< 8) + 34'(square_i_low) + (34'(square_q_high) <<< 8) + 34'(square_q_low);

  always_ff @(posedge clk) begin
    power[0] <= 17'(energy >>> 15);
    order_i[0] <= x1_i;
    order_q[0] <= x1_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid[0] <= 1'b0;
    end else begin
      order_valid[0] <= square_valid;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [33:0] product);
    logic signed [18:0] shifted;
    shifted = 19'(product >>> 15);
    if (shifted > 19'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -19'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // Higher orders. p is cut into three unsigned parts of six, six and five
  // bits, which keeps each partial product short enough for one stage.
  for (genvar o = 0; o < STEPS; o++) begin : g_step
    logic signed [22:0] part_i [3];
    logic signed [22:0] part_q [3];
    logic signed [33:0] product_i;
    logic signed [33:0] product_q;
    logic [16:0]        power_multiply;
    logic [16:0]        power_product;
    logic [1:0]         valid_pipe;

    always_ff @(posedge clk) begin
      part_i[0] <= 23'(order_i[o] * $signed({1'b0, power[o][5:0]}));
      part_i[1] <= 23'(order_i[o] * $signed({1'b0, power[o][11:6]}));
      part_i[2] <= 23'(order_i[o] * $signed({1'b0, power[o][16:12]}));
      part_q[0] <= 23'(order_q[o] * $signed({1'b0, power[o][5:0]}));
      part_q[1] <= 23'(order_q[o] * $signed({1'b0, power[o][11:6]}));
      part_q[2] <= 23'(order_q[o] * $signed({1'b0, power[o][16:12]}));
      power_multiply <= power[o];

      product_i <= 34'(part_i[0]) + (34'(part_i[1]) <<< 6) + (34'(part_i[2]) <<< 12);
      product_q <= 34'(part_q[0]) + (34'(part_q[1]) <<< 6) + (34'(part_q[2]) <<< 12);
      power_product <= power_multiply;

      order_i[o+1] <= saturate(product_i);
      order_q[o+1] <= saturate(product_q);
      power[o+1] <= power_product;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_pipe <= '0;
        order_valid[o+1] <= 1'b0;
      end else begin
        valid_pipe <= {valid_pipe[0], order_valid[o]};
        order_valid[o+1] <= valid_pipe[1];
      end
    end
  end

  // Pack and write orders 1 to 3. The samples of a run follow each other
  // in every cycle, so the pack register shifts without an enable and only
  // the write is timed by the count.
  for (genvar o = 1; o < ORDERS; o++) begin : g_pack
    logic [9:0] count;

    always_ff @(posedge clk) begin
      basis_wdata[o] <= {order_q[o], order_i[o], basis_wdata[o][127:32]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        count <= '0;
        basis_write[o] <= 1'b0;
        basis_addr[o] <= '0;
      end else begin
        basis_write[o] <= 1'b0;
        basis_addr[o] <= '0;
        if (order_valid[o]) begin
          count <= count + 10'd1;
          if (count[1:0] == 2'd3) begin
            basis_write[o] <= 1'b1;
            basis_addr[o] <= count[9:2];
          end
        end
      end
    end
  end

  // Busy until the last word of the top order is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (basis_write[ORDERS-1] && basis_addr[ORDERS-1] == 8'd255) begin
      busy <= 1'b0;
    end
  end

endmodule
