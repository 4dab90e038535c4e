// Beam predistortion tile: sizes, register map and packing

package dpd_pkg;

  // Sizing
  parameter int MAC_LANES = 6;
  parameter int COMB_LANES = (MAC_LANES >= 4) ? 4 : 2;

  // Training geometry
  parameter int CHAINS = 16;
  parameter int ORDERS = 4;
  parameter int TAPS = 4;
  parameter int TERMS = ORDERS * TAPS;
  parameter int SAMPLES = 1024;
  parameter int WORDS = SAMPLES / 4;
  parameter int GRAM_JOBS = TERMS * (TERMS + 1) / 2;
  parameter int CORR_JOBS = TERMS;
  parameter int JOBS = GRAM_JOBS + CORR_JOBS;
  parameter int BEAMS = 64;
  parameter int ACC_W = 48;

  // Actuator tables
  parameter int GAIN_TABLES = 4;
  parameter int GAIN_ENTRIES = 64;
  parameter int GAIN_W = 14;

  // Register map, byte addresses on paddr[15:0]
  parameter logic [15:0] ADDR_ID          = 16'h0000;
  parameter logic [15:0] ADDR_BUS_STATUS  = 16'h0004;
  parameter logic [15:0] ADDR_CTRL        = 16'h0100;
  parameter logic [15:0] ADDR_STATUS      = 16'h0104;
  parameter logic [15:0] ADDR_CAPTURE     = 16'h0108;
  parameter logic [15:0] ADDR_LOOP_DELAY  = 16'h010C;
  parameter logic [15:0] ADDR_BEAM        = 16'h0110;
  parameter logic [15:0] ADDR_TRAIN       = 16'h0114;
  parameter logic [15:0] ADDR_GRAM_BANK   = 16'h0118;
  parameter logic [15:0] ADDR_SWAP        = 16'h011C;
  parameter logic [15:0] ADDR_TRAIN_CYCLES = 16'h0120;
  parameter logic [15:0] ADDR_PARAMS      = 16'h0124;

  // Memory windows: base and the paddr bits that select the window
  parameter logic [15:0] BASE_GAIN   = 16'h1000;
  parameter logic [15:0] BASE_WEIGHT = 16'h2000;
  parameter logic [15:0] BASE_GRAM   = 16'h4000;

  parameter logic [31:0] TILE_ID = 32'h4450_5401;

  // Core accesses that get no acknowledge end after this many pclk cycles
  parameter int APB_TIMEOUT = 64;

endpackage
