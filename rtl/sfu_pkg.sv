// Julgoldite-SFU package

package sfu_pkg;

  // Sizing
  localparam int LANES = 8;
  localparam int GROUPS = 4;
  localparam int VECTOR_LANES = 32;
  localparam int PASSES = (8 + LANES - 1) / LANES;

  // Function codes
  localparam logic [1:0] FUNC_EXP2 = 2'd0;
  localparam logic [1:0] FUNC_LOG2 = 2'd1;
  localparam logic [1:0] FUNC_RECIPROCAL = 2'd2;
  localparam logic [1:0] FUNC_RSQRT = 2'd3;

  // Queue and pipeline
  localparam int QUEUE_DEPTH = 64;
  localparam int GROUP_LATENCY = 10;

  // Scan
  localparam int SCAN_CHAINS = 41;
  localparam int GROUP_SCAN_CHAINS = 8;

  // Pass counter width, one bit at least
  localparam int PASS_WIDTH = (PASSES > 1) ? $clog2(PASSES) : 1;

endpackage
