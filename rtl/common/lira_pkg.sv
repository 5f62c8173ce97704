// Shared sizes and fixed latencies of Lira-ACC.
package lira_pkg;

  // DATA PATH
  localparam int TAPS       = 7;                        // filter taps per phase
  localparam int LANES      = 16;                       // samples per converter word
  localparam int PART_LANES = 4;                        // lanes per partition
  localparam int PARTS      = LANES / PART_LANES;
  localparam int SMP_BYTES  = PART_LANES + TAPS - 1;    // samples per partition per cycle
  localparam int WINDOW_CYCLES = 512;
  localparam logic [31:0] SUM_MAX = 32'h7FFF_FFFF;      // saturation limits of a sum
  localparam logic [31:0] SUM_MIN = 32'h8000_0000;

  // FIXED LATENCIES
  localparam int L_CFG = 4;                             // partition coefficient access
  localparam int L_DRN = 4;                             // partition drain read
  localparam int INIT_CYCLES  = 300;                    // core reset release to ready
  localparam int FLUSH_CYCLES = 700;                    // accepted push to its last accumulation write

  // SCAN
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 5;
  localparam int SCAN_WIDTH  = PARTS * PART_CHAINS + TOP_CHAINS;

  // CHECKS
  localparam logic [31:0] CHECK_KEY = 32'h5AC3_3CA5;   // arms a block's assertions after its reset

endpackage
