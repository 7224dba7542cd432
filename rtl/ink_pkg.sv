// ============================================================================
//  ink_pkg.sv   Panel, tile and store sizes of the compositor
// ============================================================================

package ink_pkg;

  // ---------------------------------------------------------------------------
  //  Panel and tiles
  // ---------------------------------------------------------------------------
  localparam int PANEL_WIDTH       = 2732;
  localparam int PANEL_HEIGHT      = 2048;
  localparam int TILE_SIZE         = 32;
  localparam int TILES_X           = 86;
  localparam int TILES_Y           = 64;
  localparam int TILE_INDEX_W      = 13;

  // ---------------------------------------------------------------------------
  //  Tile map, dirty bitmap and coverage banks
  // ---------------------------------------------------------------------------
  localparam int MAP_WORDS_PER_ROW = 29;
  localparam int MAP_WORDS         = 1856;
  localparam int MAP_ADDR_W        = 11;
  localparam int MAP_DATA_W        = 39;
  localparam int MAP_FIELD_W       = 13;
  localparam int DIRTY_ADDR_W      = 7;
  localparam int DIRTY_DATA_W      = 64;
  localparam int SLOTS             = 64;
  localparam int SLOT_W            = 6;
  localparam int BANKS             = 8;
  localparam int BANK_ADDR_W       = 8;
  localparam int BANK_DATA_W       = 128;

  // ---------------------------------------------------------------------------
  //  Line buffer
  // ---------------------------------------------------------------------------
  localparam int LB_MACROS         = 3;
  localparam int LB_ADDR_W         = 7;
  localparam int LB_DATA_W         = 64;
  localparam int LB_COVERAGE_WORDS = 171;
  localparam int LB_COLOR_WORDS    = 6;
  localparam int LB_HALF_WORDS     = 64;

  // ---------------------------------------------------------------------------
  //  Descriptor fields
  // ---------------------------------------------------------------------------
  localparam int ROW_W             = 11;
  localparam int LINE_W            = 12;
  localparam int MARGIN_W          = 8;
  localparam int PIXEL_W           = 30;
  localparam int PALETTE_W         = 16 * PIXEL_W;

  // ---------------------------------------------------------------------------
  //  Segment constants from capsule setup
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        [3:0]  color;
    logic        [9:0]  length;
    logic        [17:0] width_sq;
    logic        [16:0] width_inv;
    logic signed [13:0] dir_x;
    logic signed [13:0] dir_y;
    logic signed [25:0] along_start;
    logic signed [25:0] across_start;
    logic        [8:0]  col_first;
    logic        [8:0]  col_last;
    logic        [10:0] row_first;
    logic        [10:0] row_last;
  } seg_setup_t;

endpackage
