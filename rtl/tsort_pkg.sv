// ============================================================================
// tsort_pkg.sv : shared sizes of the tag sorter
// ============================================================================
package tsort_pkg;

  // Entry layout
  localparam int KEY_BITS     = 20;
  localparam int QUEUE_BITS   = 12;
  localparam int ENTRY_BITS   = KEY_BITS + QUEUE_BITS;

  // Tile
  localparam int ENTRIES      = 128;
  localparam int COUNT_BITS   = 8;
  localparam int TILE_CHAINS  = 8;
  localparam int CREDITS      = 4;

  // Block
  localparam int TILES        = 8;
  localparam int TOP_CHAINS   = TILES * TILE_CHAINS + 1;

  // Bin memory
  localparam int SLOTS        = 8;
  localparam int SLOT_ENTRIES = 32;
  localparam int SRAM_WORDS   = 128;
  localparam int SRAM_ADDR    = 7;
  localparam int SRAM_BITS    = 64;

  // Register port
  localparam int BIN_SHIFT_MAX   = 16;
  localparam int BIN_SHIFT_RESET = 10;

endpackage
