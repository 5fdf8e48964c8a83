// Shared sizes of the overlap-add zone renderer.
package ola_pkg;

  // TAPS AND DERIVED SIZES
  localparam int TAPS = 6;                    // taps per pass
  localparam int HALF = TAPS / 2;             // taps before the centre
  localparam int LEAD = TAPS - 1 - HALF;      // taps after the centre
  localparam int COL_BITS = 6 * TAPS;         // broadcast column
  localparam int COEF_WORDS = TAPS + 1;       // coefficient bus words a tile

  // ZONE GEOMETRY
  localparam int ZONE = 80;
  localparam int CORE = 64;
  localparam int MARGIN = 16;
  localparam int ROW_SLOTS = 79 + TAPS;       // column slots a row, zero columns included
  localparam int TERMS = 8;

  // LATENCIES
  localparam int TILE_LATENCY = 10;           // tile input column to tile output term

endpackage
