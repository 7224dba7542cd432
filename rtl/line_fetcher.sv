// ============================================================================
//  line_fetcher.sv   Next-line fetch from the tile store
// ============================================================================

module line_fetcher
  import ink_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                store_online,

  // beam position
  input  logic                                beam_valid,
  input  logic [LINE_W-1:0]                   beam_line,
  input  logic [LINE_W-1:0]                   frame_lines,
  input  logic                                line_start,

  // tile-map port
  output logic                                map_req,
  output logic [MAP_ADDR_W-1:0]               map_addr,
  input  logic                                map_grant,
  // the two spare bits of each field are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAP_DATA_W-1:0]               map_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // bank port
  output logic                                bank_req,
  output logic [2:0]                          bank_sel,
  output logic [BANK_ADDR_W-1:0]              bank_addr,
  input  logic                                bank_grant,
  input  logic [BANK_DATA_W-1:0]              bank_data,

  // line-buffer writes, one port a macro
  output logic [LB_MACROS-1:0]                lb_write_en,
  output logic [LB_MACROS-1:0][LB_ADDR_W-1:0] lb_write_addr,
  output logic [LB_MACROS-1:0][LB_DATA_W-1:0] lb_write_data,

  // fill tag to the pixel domain
  output logic                                fill_load,
  output logic [LINE_W:0]                     fill_tag,
  input  logic                                fill_busy
);

  localparam int TX_W      = 7;
  localparam int LAST_TILE = TILES_X - 1;
  localparam int LAST_WORD = MAP_WORDS_PER_ROW - 1;
  localparam int PANEL_LINE_W = ROW_W;
  localparam int FIELD_W   = 11;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_RUN,
    ST_DRAIN,
    ST_FILL
  } state_t;

  state_t state;

  // ==========================================================================
  //  Line schedule
  // ==========================================================================
  logic [LINE_W:0]       line_after;
  logic [LINE_W:0]       next_line;
  logic                  next_wraps;
  logic                  next_valid;
  logic                  pending_valid;
  logic [PANEL_LINE_W-1:0]  pending_line;
  logic                  start;

  // The beam reads the frame's line count or more between the last hsync and
  // the frame start crossing, and is then on line 0 of the next frame.
  assign line_after = {1'b0, beam_line} + 1'b1;
  assign next_wraps = (frame_lines != '0) && (line_after >= {1'b0, frame_lines});
  assign next_line  = next_wraps ? (line_after - {1'b0, frame_lines}) : line_after;
  assign next_valid = line_start && beam_valid && (next_line < (LINE_W + 1)'(PANEL_HEIGHT));
  assign start      = (state == ST_IDLE) && pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_line  <= '0;
    end else if (next_valid) begin
      pending_valid <= 1'b1;
      pending_line  <= next_line[PANEL_LINE_W-1:0];
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  // ==========================================================================
  //  Line being fetched
  // ==========================================================================
  logic [PANEL_LINE_W-1:0]  line;
  logic                  empty;
  logic                  half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line  <= '0;
      empty <= 1'b1;
    end else if (start) begin
      line  <= pending_line;
      empty <= !store_online;
    end
  end

  assign half = line[0];

  // ==========================================================================
  //  Map word reads
  // ==========================================================================
  // Words are read ahead into a two-word buffer. An empty line reads
  // nothing and takes zero words.
  logic                  map_want;
  logic [4:0]            map_count;
  logic                  map_go;
  logic                  map_arrive;
  logic                  map_done;
  logic                  word_valid;
  logic [3*FIELD_W-1:0]  word;
  logic                  spare_valid;
  logic [3*FIELD_W-1:0]  spare;
  logic                  word_pop;
  logic [3*FIELD_W-1:0]  map_word_in;

  assign map_req     = map_want && !empty;
  assign map_go   = map_want && (empty || map_grant);
  assign map_word_in = empty ? '0 : {map_data[2*MAP_FIELD_W+FIELD_W-1:2*MAP_FIELD_W],
                                     map_data[MAP_FIELD_W+FIELD_W-1:MAP_FIELD_W],
                                     map_data[FIELD_W-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_want   <= 1'b0;
      map_count  <= '0;
      map_done   <= 1'b0;
      map_arrive <= 1'b0;
      map_addr   <= '0;
    end else begin
      map_arrive <= map_go;
      if (start) begin
        map_want  <= 1'b1;
        map_count <= '0;
        map_done  <= 1'b0;
        map_addr  <= MAP_ADDR_W'(pending_line[PANEL_LINE_W-1:5]) * MAP_ADDR_W'(MAP_WORDS_PER_ROW);
      end else if (map_go) begin
        map_want  <= 1'b0;
        map_addr  <= map_addr + 1'b1;
        map_count <= map_count + 1'b1;
        map_done  <= (map_count == 5'(LAST_WORD));
      end else if (!map_want && !map_arrive && !map_done && !spare_valid && (state == ST_RUN)) begin
        map_want <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (start) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (word_pop) begin
        word_valid  <= spare_valid || map_arrive;
        spare_valid <= spare_valid && map_arrive;
      end else if (map_arrive) begin
        word_valid  <= 1'b1;
        spare_valid <= word_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      if (spare_valid) begin
        word <= spare;
      end else if (map_arrive) begin
        word <= map_word_in;
      end
    end else if (map_arrive && !word_valid) begin
      word <= map_word_in;
    end
    if (map_arrive && (spare_valid || (word_valid && !word_pop))) begin
      spare <= map_word_in;
    end
  end

  // ==========================================================================
  //  Tile request stage
  // ==========================================================================
  logic [TX_W-1:0]        tile_next;
  logic [1:0]             field_next;
  logic                   tiles_left;
  logic [FIELD_W-1:0]     field;
  logic                   ask_valid;
  logic                   ask_mapped;
  logic [TX_W-1:0]        ask_tx;
  logic [SLOT_W-1:0]      ask_slot;
  logic [3:0]             ask_color;
  logic                   ask_advance;
  logic                   ask_load;

  always_comb begin
    case (field_next)
      2'd1:    field = word[2*FIELD_W-1:FIELD_W];
      2'd2:    field = word[3*FIELD_W-1:2*FIELD_W];
      default: field = word[FIELD_W-1:0];
    endcase
  end

  // The grant is registered, so the request drops in the cycle after it and
  // the bank word is taken in that cycle.
  logic bank_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_granted <= 1'b0;
    end else begin
      bank_granted <= bank_req && bank_grant;
    end
  end

  assign ask_advance = ask_valid && (!ask_mapped || bank_granted);
  assign ask_load    = (!ask_valid || ask_advance) && word_valid && tiles_left;
  assign word_pop    = ask_load && ((field_next == 2'd2) || (tile_next == TX_W'(LAST_TILE)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_next  <= '0;
      field_next <= '0;
      tiles_left <= 1'b0;
      ask_valid  <= 1'b0;
    end else if (start) begin
      tile_next  <= '0;
      field_next <= '0;
      tiles_left <= 1'b1;
      ask_valid  <= 1'b0;
    end else begin
      if (ask_load) begin
        tile_next  <= tile_next + 1'b1;
        field_next <= (field_next == 2'd2) ? 2'd0 : field_next + 1'b1;
        tiles_left <= (tile_next != TX_W'(LAST_TILE));
        ask_valid  <= 1'b1;
      end else if (ask_advance) begin
        ask_valid  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ask_load) begin
      ask_tx     <= tile_next;
      ask_mapped <= field[0];
      ask_slot   <= field[SLOT_W:1];
      ask_color  <= field[0] ? field[10:7] : 4'd0;
    end
  end

  assign bank_req  = ask_valid && ask_mapped && !bank_granted;
  assign bank_sel  = line[2:0];
  assign bank_addr = {ask_slot, line[4:3]};

  // ==========================================================================
  //  Capture stage
  // ==========================================================================
  logic                   tile_valid;
  logic [TX_W-1:0]        tile_tx;
  logic [3:0]             tile_color;
  logic [BANK_DATA_W-1:0] tile_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= ask_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (ask_advance) begin
      tile_tx    <= ask_tx;
      tile_color <= ask_color;
      tile_data  <= ask_mapped ? bank_data : '0;
    end
  end

  // ==========================================================================
  //  Line-buffer words
  // ==========================================================================
  // Coverage word w = 2 tx goes to macro w mod 3 at w / 3, counted along the
  // line. Word 2 tx + 1 of the last tile lies past the panel and is skipped.
  logic [1:0]           cover_macro;
  logic [5:0]           cover_row;
  logic [1:0]           upper_macro;
  logic [5:0]           upper_row;
  logic                 tile_last;
  logic                 group_last;

  assign upper_macro = (cover_macro == 2'd2) ? 2'd0 : cover_macro + 1'b1;
  assign upper_row   = cover_row + 6'((cover_macro == 2'd2) ? 1 : 0);
  assign tile_last   = (tile_tx == TX_W'(LAST_TILE));
  assign group_last  = (&tile_tx[3:0]) || tile_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_macro <= '0;
      cover_row   <= '0;
    end else if (start) begin
      cover_macro <= '0;
      cover_row   <= '0;
    end else if (tile_valid) begin
      cover_macro <= (cover_macro == 2'd0) ? 2'd2 : cover_macro - 1'b1;
      cover_row   <= cover_row + 6'((cover_macro == 2'd0) ? 0 : 1);
    end
  end

  // colour nibbles of 16 tiles, then one colour word
  logic [LB_DATA_W-1:0] color_acc;
  logic [LB_DATA_W-1:0] color_word;
  logic                 color_valid;
  logic [2:0]           color_index;
  logic [1:0]           color_macro;
  logic [5:0]           color_row;
  logic                 color_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_acc <= '0;
    end else if (tile_valid) begin
      if (group_last) begin
        color_acc <= '0;
      end else begin
        for (int nibble = 0; nibble < 16; nibble++) begin
          if (tile_tx[3:0] == 4'(nibble)) begin
            color_acc[4*nibble +: 4] <= tile_color;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
      color_index <= '0;
      color_word  <= '0;
    end else if (tile_valid && group_last) begin
      color_valid                   <= 1'b1;
      color_index                   <= tile_tx[6:4];
      for (int nibble = 0; nibble < 16; nibble++) begin
        color_word[4*nibble +: 4] <= (tile_tx[3:0] == 4'(nibble)) ? tile_color : color_acc[4*nibble +: 4];
      end
    end else if (color_written) begin
      color_valid <= 1'b0;
    end
  end

  // colour word c is line word 171 + c, in macro c mod 3 at 57 + c / 3
  always_comb begin
    case (color_index)
      3'd1:    color_macro = 2'd1;
      3'd2:    color_macro = 2'd2;
      3'd4:    color_macro = 2'd1;
      3'd5:    color_macro = 2'd2;
      default: color_macro = 2'd0;
    endcase
  end

  assign color_row = 6'(LB_COVERAGE_WORDS / LB_MACROS) + 6'((color_index >= 3'd3) ? 1 : 0);

  // Write ports, coverage first and the colour word into a free macro. They
  // drive the line-buffer macros, whose write port is registered, straight
  // from the capture stage.
  always_comb begin
    color_written = 1'b0;
    for (int m = 0; m < LB_MACROS; m++) begin
      lb_write_en[m]   = 1'b0;
      lb_write_addr[m] = {half, color_row};
      lb_write_data[m] = color_word;
      if (tile_valid && (cover_macro == 2'(m))) begin
        lb_write_en[m]   = 1'b1;
        lb_write_addr[m] = {half, cover_row};
        lb_write_data[m] = tile_data[LB_DATA_W-1:0];
      end else if (tile_valid && !tile_last && (upper_macro == 2'(m))) begin
        lb_write_en[m]   = 1'b1;
        lb_write_addr[m] = {half, upper_row};
        lb_write_data[m] = tile_data[BANK_DATA_W-1:LB_DATA_W];
      end else if (color_valid && (color_macro == 2'(m))) begin
        lb_write_en[m]   = 1'b1;
        color_written    = 1'b1;
      end
    end
  end

  // ==========================================================================
  //  Sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ST_IDLE;
      fill_load <= 1'b0;
      fill_tag  <= '0;
    end else begin
      fill_load <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (tile_valid && tile_last) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (!color_valid) begin
            state <= ST_FILL;
          end
        end
        ST_FILL: begin
          if (!fill_busy) begin
            fill_load <= 1'b1;
            fill_tag  <= {half, (LINE_W)'(line)};
            state     <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  //  Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      // a colour word is written before the next one is complete
      assert (!(tile_valid && group_last && color_valid && !color_written));
    end
  end

endmodule
