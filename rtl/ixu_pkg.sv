// =============================================================================
// ixu_pkg.sv
// Shared sizes, pipeline offsets and register map
// =============================================================================

package ixu_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  localparam int LANES       = 3;
  localparam int PASSES      = 6;
  localparam int PASS_CYCLES = PASSES / LANES;
  localparam int LANE_DEPTH  = 8;
  localparam int RECIP_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Pipeline offsets, in cycles after the first issue cycle of an entry
  // ---------------------------------------------------------------------------

  // The dir2 component enters reciprocal pipe 0 one cycle after dir0 at the
  // earliest, and later still when a single lane issues it.
  localparam int RECIP_IN_DIR0 = 1 + LANE_DEPTH;
  localparam int RECIP_IN_DIR1 = 1 + LANE_DEPTH + 1 / LANES;
  localparam int RECIP_IN_DIR2 = (2 / LANES > 1) ? 1 + LANE_DEPTH + 2 / LANES : 2 + LANE_DEPTH;

  localparam int ASSEMBLY_STAGE = RECIP_IN_DIR2 + RECIP_DEPTH;
  localparam int LINK_OFFSET    = ASSEMBLY_STAGE + 1;

  // ---------------------------------------------------------------------------
  // Payload widths and fields
  // ---------------------------------------------------------------------------

  localparam int ENTRY_WIDTH  = 352;
  localparam int RESULT_WIDTH = 330;
  localparam int FILL_WIDTH   = 408;
  localparam int RAY_WIDTH    = 320;

  localparam logic [31:0] DIRECTION_OFFSET = 32'h8000_0000;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_CTRL    = 8'h00;
  localparam logic [7:0] REG_ENTRIES = 8'h10;
  localparam logic [7:0] REG_EXITS   = 8'h14;
  localparam logic [7:0] REG_HITS    = 8'h18;
  localparam logic [7:0] REG_MISSES  = 8'h1C;
  localparam logic [7:0] REG_FILLS   = 8'h20;
  localparam logic [7:0] REG_EMPTY   = 8'h24;
  localparam logic [7:0] REG_STALLS  = 8'h28;
  localparam logic [7:0] REG_DROPS   = 8'h2C;

  localparam int COUNTERS = 8;

  // Counter index = (offset - 0x10) / 4
  localparam int EVENT_ENTRY = 0;
  localparam int EVENT_EXIT  = 1;
  localparam int EVENT_HIT   = 2;
  localparam int EVENT_MISS  = 3;
  localparam int EVENT_FILL  = 4;
  localparam int EVENT_EMPTY = 5;
  localparam int EVENT_STALL = 6;
  localparam int EVENT_DROP  = 7;

endpackage
