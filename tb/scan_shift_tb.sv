// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 65536;
  localparam int MARGIN = 64;

  logic        clk_w;
  logic        clk_n;
  logic        pclk;
  logic        scan_clk;
  logic        rst_n;
  logic        presetn;
  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] pd_i;
  logic [15:0] pd_q;
  logic        pd_valid;
  logic [13:0] obs_i = '0;
  logic [13:0] obs_q = '0;
  logic [3:0]  obs_chain = '0;
  logic        obs_valid = 1'b0;
  logic        obs_frame = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b1;

  dpd_tile dut (.*);

  initial begin
    clk_w = 1'b0;
    forever #0.357 clk_w = ~clk_w;
  end

  initial begin
    clk_n = 1'b0;
    forever #0.5085 clk_n = ~clk_n;
  end

  initial begin
    pclk = 1'b0;
    forever #5 pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  int length [CHAINS];
  int longest;
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][$];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int failed_chains;

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = '0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $fatal(1, "no +chain_length_%0d", k);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", k, length[k]);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      lfsr[k] = 16'hace1 + 16'(k * 977);
      errors[k] = 0;
      unknowns[k] = 0;
    end

    // Reset with both functional clocks running, test_mode already set
    repeat (20) @(posedge clk_n);
    rst_n = 1'b1;
    presetn = 1'b1;

    // The scan_clk legs open after their synchronizers
    repeat (8) @(negedge scan_clk);

    // Shift
    // scan_in is driven and scan_out sampled at the falling edge, so a bit
    // sent in cycle t reaches scan_out in cycle t + length, inverted once per flop.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = sent[k][cycle - length[k]] ^ length[k][0];
          if (scan_out[k] !== expected) begin
            if (errors[k] + unknowns[k] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            if ($isunknown(scan_out[k])) begin
              unknowns[k]++;
            end else begin
              errors[k]++;
            end
          end
        end
        scan_in[k] = lfsr[k][0];
        sent[k].push_back(lfsr[k][0]);
        lfsr[k] = lfsr_next(lfsr[k]);
      end
    end

    // Verdict
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && unknowns[k] == 0) begin
        $display("chain %0d length %0d PASS", k, length[k]);
      end else begin
        $display("chain %0d length %0d FAIL (%0d wrong, %0d unknown of %0d bits)",
                 k, length[k], errors[k], unknowns[k], longest + MARGIN - length[k]);
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("scan shift: FAIL in %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
