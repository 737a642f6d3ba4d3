// Shared sizes of the broadcast read combiner.
package brc_pkg;

  // SIZES
  localparam int ROWS = 16;
  localparam int BANKS = 4;
  localparam int FETCH_SLOTS = 24;                 // outstanding fetches per bank, sized from the first synthesis
  localparam int SLOT_BITS = $clog2(FETCH_SLOTS);
  localparam int STAGING_SLOTS = 8;
  localparam int BEATS = 16;
  localparam int SETS = 128;

  // WIDTHS
  localparam int TILE_BITS = 32;                   // tile number, address bits 39:8
  localparam int BANK_TILE_BITS = 30;              // tile[31:2] inside a bank
  localparam int TAG_BITS = 23;                    // tile[31:9]
  localparam int SET_BITS = 7;                     // tile[8:2]
  localparam int ROW_BITS = 4;
  localparam int SLICE_BITS = 2;
  localparam int BEAT_BITS = 128;
  localparam int SLICE_DATA_BITS = 32;

  // RING
  localparam int TOP_RING_CELLS = 8;
  localparam int BANK_RING_CELLS = 32;
  localparam logic [7:0] WINDOW_DEFAULT = 8'd16;
  localparam logic [7:0] WINDOW_MIN = 8'd6;       // fairness bound needs 6 cycles or more

  // FAIRNESS
  localparam int HOLD_REFUSALS = 4;

  // SCAN
  localparam int BANK_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = 25;

endpackage
