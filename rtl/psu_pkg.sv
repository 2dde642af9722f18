// Shared sizes and field layouts of the partition-seed search unit.
package psu_pkg;

  // SIZING
  localparam int LANES = 4;                    // patterns scored per tile and cycle, 2 or 4
  localparam int TILES = 16;
  localparam int TEXELS = 16;
  localparam int BEATS_PER_WORD = 4 / LANES;   // pattern beats read from one SRAM word

  // FIELD WIDTHS
  localparam int CHANNEL_BITS = 8;
  localparam int TEXEL_BITS = 32;
  localparam int BLOCK_BITS = TEXELS * TEXEL_BITS;   // 512
  localparam int TAG_BITS = 16;
  localparam int LABEL_BITS = 2 * TEXELS;            // one label set, 2 bits a texel
  localparam int PATTERN_BITS = 2 * TEXELS;
  localparam int SEED_BITS = 10;
  localparam int MISMATCH_BITS = 5;
  localparam int ENTRY_BITS = MISMATCH_BITS + SEED_BITS;   // {mismatch, seed}
  localparam int LIST_DEPTH = 4;
  localparam int RESULT_BITS = LIST_DEPTH * ENTRY_BITS;    // 60, one partition count
  localparam int RECORD_BITS = TAG_BITS + 3 * RESULT_BITS; // 196
  localparam int HOP_BITS = 4;
  localparam int KCODE_BITS = 2;                           // 0: k = 2, 1: k = 3, 2: k = 4
  localparam int BEAT_PATTERN_BITS = LANES * PATTERN_BITS;

  // MEMORIES
  localparam int WORD_BITS = 128;
  localparam int WORDS = 256;
  localparam int ADDR_BITS = 8;
  localparam int SWEEP_BEATS = 3 * WORDS * BEATS_PER_WORD;

  // CHAIN TIMING
  // A request launched this many cycles or more after a sweep's last beat
  // returns that sweep's results, at every tile.
  localparam int RESULT_DELAY = 12;
  localparam int RESULT_BEATS = 3;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 3;            // clk domain chains of the top's own logic
  localparam int SCAN_CHAINS = TILE_SCAN_CHAINS + TOP_SCAN_CHAINS + 1;   // last: pclk domain

  // CLUSTERING
  localparam int ITERATIONS = 3;

  function automatic int initial_texel(input int cluster);
    case (cluster)
      0: return 0;
      1: return 15;
      2: return 5;
      default: return 10;
    endcase
  endfunction

endpackage
