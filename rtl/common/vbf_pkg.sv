// ============================================================================
// vbf_pkg.sv
// Sizes and field formats shared by every level
// ============================================================================

package vbf_pkg;

  // Sizing
  localparam int PAIR_CHANNELS   = 3;
  localparam int PARTITIONS      = 4;
  localparam int PAIRS_PER_PASS  = PARTITIONS * PAIR_CHANNELS;
  localparam int LEGS_PER_PASS   = 2 * PAIRS_PER_PASS;
  localparam int INGEST_LANES    = 4;
  localparam int INGEST_GROUPS   = PAIRS_PER_PASS / INGEST_LANES;

  // Trace bank
  localparam int SAMPLE_BITS     = 16;
  localparam int TRACE_WORDS     = 1024;
  localparam int TRACE_ADDR_BITS = 10;
  localparam int LAST_INDEX      = 1022;

  // Geometry table
  localparam int ELEMENTS        = 64;
  localparam int ELEMENT_BITS    = 6;

  // Leg state widths (fixed point, 24 fraction bits of d^2)
  localparam int D2_FRACTION     = 24;
  localparam int DIST_BITS       = 13;
  localparam int RESIDUAL_BITS   = 42;
  localparam int DIFF_BITS       = 41;
  localparam int SECOND_BITS     = 30;
  localparam int TERM_BITS       = 17;
  localparam int DIST_FRACTION   = 6;

  // Delay, interpolation, weight and sums
  localparam int OFFSET_BITS     = 16;
  localparam int WEIGHT_BITS     = 16;
  localparam int INTERP_BITS     = 21;
  localparam int PRODUCT_SHIFT   = 12;
  localparam int CONTRIB_BITS    = 24;
  localparam int PART_SUM_BITS   = CONTRIB_BITS + 2;
  localparam int VOXEL_BITS      = 32;

  // Seed bus
  localparam int SEED_DATA_BITS  = 96;
  localparam logic [1:0] SEED_LEG      = 2'd0;
  localparam logic [1:0] SEED_RAY      = 2'd1;
  localparam logic [1:0] SEED_PAIR     = 2'd2;

  // Scan chains
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 4;
  localparam int SCAN_CHAINS      = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
