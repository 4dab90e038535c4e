// Miter of the actuator's gain memory inputs and their mutant. The patch
// changes only the write flags of the gain memories, so the miter takes the
// memory inputs, the macros and the read registers from each copy of
// actuator. The rest of the actuator reads nothing from that part but
// mem_rdata_q, and what it gives that part (the valid flag, table index and
// banks of stage 2) does not depend on it, so those are free inputs here, as
// are the window and the core reset, which must come first.
//
// The macros give free read data. A macro's read data is the word at the
// address of its last enabled cycle, after the writes that came before, so
// the copies' macros give the same data while their enables, writes,
// addresses and write data agree, which the miter asserts in every earlier
// step.

module miter_gain (
  input  logic        rst_n,
  input  logic [3:0]  bank_2,
  input  logic        valid_2,
  input  logic [5:0]  index_2,
  input  logic        gt_req,
  input  logic        gt_write,
  input  logic [1:0]  gt_table,
  input  logic [5:0]  gt_entry,
  input  logic [27:0] gt_wdata
);

  localparam int TABLES = 4;
  localparam int MEMORIES = 2 * TABLES;

  // Core clock
  logic clk;

  formal_clock_source u_clock (.clk(clk));

  // Gain memory inputs of both copies
  if (1) begin : original
`include "actuator_original.svh"
  end

  if (1) begin : mutant
`include "actuator_mutant.svh"
  end

  // Reset first
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Both copies power up alike
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  `define SAME(name) (original.name == mutant.name)

  for (genvar k = 0; k < MEMORIES; k++) begin : g_memory
    logic write [2];

    assign write[0] = original.mem_ce_q[k] && original.mem_we_q[k];
    assign write[1] = mutant.mem_ce_q[k] && mutant.mem_we_q[k];

    always_comb begin
      if (power_up) begin
        assume (`SAME(mem_ce_q[k]) && `SAME(mem_we_q[k]) && `SAME(mem_addr_q[k]) && `SAME(mem_wdata_q[k]));
        assume (`SAME(mem_read_q[k]) && `SAME(mem_rdata_q[k]));
      end
      assume (`SAME(mem_rdata[k]));
    end

    // Macro pins, and what the rest of the actuator reads
    always_comb begin
      if (reset_seen) begin
        assert (`SAME(mem_ce_q[k]) && write[0] == write[1]);
        assert (!original.mem_ce_q[k] || `SAME(mem_addr_q[k]));
        assert (!write[0] || `SAME(mem_wdata_q[k]));
        assert (`SAME(mem_read_q[k]) && `SAME(mem_rdata_q[k]));
      end
    end

    // The write flags differ only while the memory is not enabled
    always_comb begin
      if (reset_seen) begin
        assert (`SAME(mem_we_q[k]) || !original.mem_ce_q[k]);
        assert (`SAME(mem_addr_q[k]) && `SAME(mem_wdata_q[k]));
      end
    end
  end

  `undef SAME

endmodule
