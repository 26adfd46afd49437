// ============================================================================
// pce_pkg.sv : sizes shared by both levels
// ============================================================================
package pce_pkg;

  // Gating lanes per partition (accepted range 1 to 4)
  localparam int LANES = 4;

  // Window walk length in cycles
  localparam int WALK_CYCLES = (24 + LANES - 1) / LANES;

  localparam int SECTORS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int LANDING_DEPTH = 4;
  localparam int TAGS = 64;

  // Scan chains: four in each partition, then the top's own registers on
  // chains long enough to match the partitions' chains
  localparam int SECTOR_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = SECTORS * SECTOR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Spine packet types
  localparam logic [1:0] SQ_QUERY = 2'd0;
  localparam logic [1:0] SQ_REF_WRITE = 2'd1;
  localparam logic [1:0] SQ_CONFIG = 2'd2;

endpackage
