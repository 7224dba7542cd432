// ============================================================================
//  tile_manager.sv   Tile lookup, slot allocation, retire and sweep
// ============================================================================

module tile_manager
  import ink_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // spans from the raster array
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [8:0]               in_col,
  input  logic [ROW_W-1:0]         in_row,
  input  logic [3:0]               in_color,
  input  logic [4*LANES-1:0]       in_cov,

  // spans to the read-modify-write unit
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [SLOT_W-1:0]        out_slot,
  output logic [4:0]               out_row,
  output logic [1:0]               out_part,
  output logic [4*LANES-1:0]       out_cov,

  // retire handshakes
  input  logic                     walker_idle,
  input  logic                     raster_idle,
  output logic                     walker_hold,
  input  logic                     rmw_idle,
  output logic                     clear_req,
  output logic [SLOT_W-1:0]        clear_slot,
  input  logic                     clear_done,
  input  logic                     rmw_swept,
  output logic                     store_online,

  // bus commands
  input  logic                     cmd_valid,
  input  logic [14:0]              cmd,
  output logic                     cmd_ack,
  output logic [DIRTY_DATA_W-1:0]  cmd_result,

  // tile-map port of the line fetcher
  input  logic                     fetch_req,
  input  logic [MAP_ADDR_W-1:0]    fetch_addr,
  output logic                     fetch_grant,
  output logic [MAP_DATA_W-1:0]    fetch_data,

  output logic                     pool_exhausted
);

  localparam int SPAN_W         = 4 * LANES;
  localparam int PARTS          = TILE_SIZE / LANES;
  localparam int PART_W         = $clog2(PARTS);
  localparam int TX_W           = 7;
  localparam int TY_W           = 6;
  localparam int CACHE_ENTRIES  = 4;
  localparam int FETCH_PATIENCE = 8;
  localparam int TILE_COUNT     = TILES_X * TILES_Y;

  localparam logic [1:0] OP_RETIRE = 2'd1;
  localparam logic [1:0] OP_DIRTY  = 2'd2;

  typedef enum logic [3:0] {
    ST_SWEEP,
    ST_RUN,
    ST_ADDRESS,
    ST_MISS_READ,
    ST_MISS_DATA,
    ST_MISS_WRITE,
    ST_RETIRE_READ,
    ST_RETIRE_DATA,
    ST_RETIRE_WRITE,
    ST_RETIRE_CLEAR,
    ST_DIRTY_READ,
    ST_DIRTY_DATA
  } state_t;

  state_t state;

  // ==========================================================================
  //  Memories
  // ==========================================================================
  logic                    map_ce;
  logic                    map_we;
  logic [MAP_ADDR_W-1:0]   map_addr;
  logic [MAP_DATA_W-1:0]   map_wdata;
  logic [MAP_DATA_W-1:0]   map_rdata;

  logic                    dirty_ce;
  logic                    dirty_we;
  logic [DIRTY_ADDR_W-1:0] dirty_addr;
  logic [DIRTY_DATA_W-1:0] dirty_wdata;
  logic [DIRTY_DATA_W-1:0] dirty_rdata;

  sram_tile_map u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  sram_dirty u_dirty (
    .clk   (clk),
    .ce    (dirty_ce),
    .we    (dirty_we),
    .addr  (dirty_addr),
    .wdata (dirty_wdata),
    .rdata (dirty_rdata)
  );

  assign fetch_data = map_rdata;

  // ==========================================================================
  //  Input skid register
  // ==========================================================================
  // in_ready comes straight from a flop, so the ready path ends here.
  logic                   skid_valid;
  logic [8:0]             skid_col;
  logic [ROW_W-1:0]       skid_row;
  logic [3:0]             skid_color;
  logic [SPAN_W-1:0]      skid_cov;

  logic                   look_valid;
  logic [8:0]             look_col;
  logic [ROW_W-1:0]       look_row;
  logic [3:0]             look_color;
  logic [SPAN_W-1:0]      look_cov;

  logic                   in_take;
  logic                   look_take;
  logic                   look_advance;
  logic                   look_drop;
  logic                   skid_load;

  assign in_ready  = !skid_valid;
  assign in_take   = in_valid && !skid_valid;
  assign look_take = !look_valid || look_advance || look_drop;
  assign skid_load = in_take && !look_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (look_take) begin
      skid_valid <= 1'b0;
    end
  end

  // The skid, lookup and output registers load on enables that wait for the
  // read-modify-write unit's ready, too late in the cycle for a clock gate,
  // whose clock pin leads its registers' by the depth of its subtree.
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_col   <= in_col;
      skid_row   <= in_row;
      skid_color <= in_color;
      skid_cov   <= in_cov;
    end
  end

  // ==========================================================================
  //  Lookup stage
  // ==========================================================================
  logic look_load;

  assign look_load = look_take && (skid_valid || in_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else if (look_take) begin
      look_valid <= skid_valid || in_take;
    end
  end

  always_ff @(posedge clk) begin
    if (look_load && skid_valid) begin
      look_col   <= skid_col;
      look_row   <= skid_row;
      look_color <= skid_color;
      look_cov   <= skid_cov;
    end else if (look_load) begin
      look_col   <= in_col;
      look_row   <= in_row;
      look_color <= in_color;
      look_cov   <= in_cov;
    end
  end

  logic [TX_W-1:0]       look_tx;
  logic [TY_W-1:0]       look_ty;
  logic [TX_W+TY_W-1:0]  look_tile;

  assign look_tx   = TX_W'(look_col >> PART_W);
  assign look_ty   = look_row[ROW_W-1:5];
  assign look_tile = {look_ty, look_tx};

  // ==========================================================================
  //  Lookup cache
  // ==========================================================================
  logic [CACHE_ENTRIES-1:0]                   cache_valid;
  logic [CACHE_ENTRIES-1:0][TX_W+TY_W-1:0]    cache_tile;
  logic [CACHE_ENTRIES-1:0][SLOT_W-1:0]       cache_slot;
  logic [$clog2(CACHE_ENTRIES)-1:0]           cache_victim;
  logic [CACHE_ENTRIES-1:0]                   cache_match;
  logic                                       look_hit;
  logic [SLOT_W-1:0]                          look_slot;
  logic                                       cache_fill;
  logic                                       cache_flush;
  logic [SLOT_W-1:0]                          fill_slot;

  for (genvar e = 0; e < CACHE_ENTRIES; e++) begin : g_cache
    assign cache_match[e] = cache_valid[e] && (cache_tile[e] == look_tile);
  end

  always_comb begin
    look_slot = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      look_slot = look_slot | (cache_match[e] ? cache_slot[e] : '0);
    end
  end

  assign look_hit = |cache_match;

  // ==========================================================================
  //  Output register
  // ==========================================================================
  logic out_load;

  assign look_advance = look_valid && look_hit && (!out_valid || out_ready);
  assign out_load     = look_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_slot <= look_slot;
      out_row  <= look_row[4:0];
      out_part <= 2'(look_col[PART_W-1:0]);
      out_cov  <= look_cov;
    end
  end

  // ==========================================================================
  //  Commands
  // ==========================================================================
  logic                    cmd_pending;
  logic [1:0]              cmd_op;
  logic [TILE_INDEX_W-1:0] cmd_arg;
  logic                    ack;
  logic [DIRTY_DATA_W-1:0] ack_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
      cmd_op      <= '0;
      cmd_arg     <= '0;
    end else if (cmd_valid) begin
      cmd_pending <= 1'b1;
      cmd_op      <= cmd[14:13];
      cmd_arg     <= cmd[TILE_INDEX_W-1:0];
    end else if (ack) begin
      cmd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack    <= 1'b0;
      cmd_result <= '0;
    end else begin
      cmd_ack <= ack;
      if (ack) begin
        cmd_result <= ack_result;
      end
    end
  end

  // tile index to (ty, tx), one quotient bit a cycle
  logic [2:0]              div_steps;
  logic [TILE_INDEX_W-1:0] div_rem;
  logic [TILE_INDEX_W-1:0] div_divisor;
  logic [TY_W-1:0]         div_quot;
  logic [TILE_INDEX_W:0]   div_diff;
  logic                    div_fits;

  assign div_diff = {1'b0, div_rem} - {1'b0, div_divisor};
  assign div_fits = !div_diff[TILE_INDEX_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_steps   <= '0;
      div_rem     <= '0;
      div_divisor <= '0;
      div_quot    <= '0;
    end else if (cmd_valid) begin
      div_steps   <= 3'(TY_W);
      div_rem     <= cmd[TILE_INDEX_W-1:0];
      div_divisor <= TILE_INDEX_W'(TILES_X << (TY_W - 1));
      div_quot    <= '0;
    end else if (div_steps != 3'd0) begin
      div_steps   <= div_steps - 1'b1;
      div_divisor <= div_divisor >> 1;
      div_quot    <= {div_quot[TY_W-2:0], div_fits};
      if (div_fits) begin
        div_rem <= div_diff[TILE_INDEX_W-1:0];
      end
    end
  end

  // ==========================================================================
  //  Tile operand registers
  // ==========================================================================
  // A miss or a retire names one tile. Its coordinates, row word and third
  // of tx are registered first, and its word and field in the next cycle.
  logic                    op_load;
  logic                    op_retire;
  logic [TX_W-1:0]         source_tx;
  logic [TY_W-1:0]         source_ty;
  logic [TX_W-1:0]         op_tx;
  logic [TY_W-1:0]         op_ty;
  logic [3:0]              op_color;
  logic [4:0]              op_third;
  logic [MAP_ADDR_W-1:0]   op_row_word;
  logic [MAP_ADDR_W-1:0]   op_map_addr;
  logic [1:0]              op_field;
  logic [DIRTY_ADDR_W-1:0] op_dirty_addr;
  logic [5:0]              op_dirty_bit;

  assign source_tx = look_valid ? look_tx : div_rem[TX_W-1:0];
  assign source_ty = look_valid ? look_ty : div_quot;

  // tx / 3 as tx * 43 / 128, exact for tx below 86
  always_ff @(posedge clk) begin
    if (op_load) begin
      op_retire   <= !look_valid;
      op_tx       <= source_tx;
      op_ty       <= source_ty;
      op_color    <= look_color;
      op_third    <= 5'((14'(source_tx) * 14'd43) >> 7);
      op_row_word <= MAP_ADDR_W'(source_ty) * MAP_ADDR_W'(MAP_WORDS_PER_ROW);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_ADDRESS) begin
      op_map_addr   <= op_row_word + MAP_ADDR_W'(op_third);
      op_field      <= 2'(op_tx - 7'(op_third * 5'd3));
      op_dirty_addr <= {op_ty, op_tx[6]};
      op_dirty_bit  <= op_tx[5:0];
    end
  end

  // ==========================================================================
  //  Free slots
  // ==========================================================================
  logic [SLOTS-1:0]  free_mask;
  logic              free_any;
  logic [SLOT_W-1:0] free_lowest;

  // lowest set bit, as a tree of pair selects
  for (genvar level = 1; level <= SLOT_W; level++) begin : g_pick
    localparam int NODES = SLOTS >> level;

    logic [NODES-1:0]            any;
    logic [NODES-1:0][level-1:0] lowest;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node]    = free_mask[2*node] | free_mask[2*node+1];
        assign lowest[node] = !free_mask[2*node];
      end else begin : g_pair
        logic             left_any;
        logic             right_any;
        logic [level-2:0] left_lowest;
        logic [level-2:0] right_lowest;

        assign left_any     = g_pick[level-1].any[2*node];
        assign right_any    = g_pick[level-1].any[2*node+1];
        assign left_lowest  = g_pick[level-1].lowest[2*node];
        assign right_lowest = g_pick[level-1].lowest[2*node+1];
        assign any[node]    = left_any | right_any;
        assign lowest[node] = left_any ? {1'b0, left_lowest} : {1'b1, right_lowest};
      end
    end
  end

  assign free_any    = g_pick[SLOT_W].any[0];
  assign free_lowest = g_pick[SLOT_W].lowest[0];

  // ==========================================================================
  //  Tile-map port
  // ==========================================================================
  logic [3:0] fetch_wait;
  logic       fetch_urgent;
  logic       own_wants;
  logic       own_write;
  logic       own_go;

  logic [MAP_ADDR_W-1:0]   sweep_addr;
  logic                    sweep_done;
  logic [MAP_DATA_W-1:0]   map_write_word;
  logic [DIRTY_DATA_W-1:0] dirty_write_word;

  always_comb begin
    own_wants = 1'b0;
    own_write = 1'b0;
    case (state)
      ST_SWEEP: begin
        own_wants = 1'b1;
        own_write = 1'b1;
      end
      ST_MISS_READ,
      ST_RETIRE_READ: begin
        own_wants = 1'b1;
      end
      ST_MISS_WRITE,
      ST_RETIRE_WRITE: begin
        own_wants = 1'b1;
        own_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign fetch_urgent = (fetch_wait == 4'(FETCH_PATIENCE));
  assign fetch_grant  = fetch_req && sweep_done && (!own_wants || fetch_urgent);
  assign own_go       = own_wants && !fetch_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait <= '0;
    end else if (!fetch_req || fetch_grant) begin
      fetch_wait <= '0;
    end else if (!fetch_urgent) begin
      fetch_wait <= fetch_wait + 1'b1;
    end
  end

  always_comb begin
    map_ce    = fetch_grant || own_go;
    map_we    = own_go && own_write;
    map_addr  = op_map_addr;
    map_wdata = map_write_word;
    if (fetch_grant) begin
      map_addr = fetch_addr;
    end else if (state == ST_SWEEP) begin
      map_addr  = sweep_addr;
      map_wdata = '0;
    end
  end

  // the dirty word goes with the map word of the same tile
  always_comb begin
    dirty_ce    = 1'b0;
    dirty_we    = 1'b0;
    dirty_addr  = op_dirty_addr;
    dirty_wdata = dirty_write_word;
    if (state == ST_SWEEP) begin
      dirty_ce    = (sweep_addr < MAP_ADDR_W'(1 << DIRTY_ADDR_W));
      dirty_we    = 1'b1;
      dirty_addr  = sweep_addr[DIRTY_ADDR_W-1:0];
      dirty_wdata = '0;
    end else if (state == ST_DIRTY_READ) begin
      dirty_ce    = 1'b1;
      dirty_addr  = cmd_arg[DIRTY_ADDR_W-1:0];
    end else if (own_go) begin
      dirty_ce    = 1'b1;
      dirty_we    = own_write;
    end
  end

  // ==========================================================================
  //  Field of the word read
  // ==========================================================================
  logic [SLOT_W:0]         read_field;
  logic                    read_mapped;
  logic [SLOT_W-1:0]       read_slot;
  logic [MAP_FIELD_W-1:0]  new_field;
  logic [MAP_FIELD_W-1:0]  put_field;
  logic [MAP_DATA_W-1:0]   put_word;
  logic [DIRTY_DATA_W-1:0] dirty_bit_mask;

  always_comb begin
    case (op_field)
      2'd1:    read_field = map_rdata[MAP_FIELD_W+SLOT_W:MAP_FIELD_W];
      2'd2:    read_field = map_rdata[2*MAP_FIELD_W+SLOT_W:2*MAP_FIELD_W];
      default: read_field = map_rdata[SLOT_W:0];
    endcase
  end

  assign read_mapped    = read_field[0];
  assign read_slot      = read_field[SLOT_W:1];
  assign new_field      = {2'b00, op_color, free_lowest, 1'b1};
  assign put_field      = (state == ST_MISS_DATA) ? new_field : '0;
  assign dirty_bit_mask = DIRTY_DATA_W'(1) << op_dirty_bit;

  always_comb begin
    put_word = map_rdata;
    case (op_field)
      2'd1:    put_word[2*MAP_FIELD_W-1:MAP_FIELD_W]   = put_field;
      2'd2:    put_word[3*MAP_FIELD_W-1:2*MAP_FIELD_W] = put_field;
      default: put_word[MAP_FIELD_W-1:0]               = put_field;
    endcase
  end

  // ==========================================================================
  //  Control
  // ==========================================================================
  logic              retire_hold;
  logic              pipe_empty;
  logic              store_quiet;
  logic [SLOT_W-1:0] op_slot;
  logic              online;
  logic              cmd_ready;
  logic              cmd_retire;
  logic              cmd_in_range;

  assign pipe_empty   = !skid_valid && !look_valid && !out_valid;
  assign store_quiet  = walker_idle && raster_idle && rmw_idle && pipe_empty;
  assign cmd_ready    = cmd_pending && online && (div_steps == 3'd0);
  assign cmd_retire   = (cmd_op == OP_RETIRE);
  assign cmd_in_range = (cmd_arg < TILE_INDEX_W'(TILE_COUNT));
  assign look_drop    = (state == ST_MISS_DATA) && !read_mapped && !free_any;

  always_comb begin
    op_load    = 1'b0;
    ack        = 1'b0;
    ack_result = '0;
    cache_fill = 1'b0;
    fill_slot  = read_slot;
    case (state)
      ST_RUN: begin
        if (look_valid && !look_hit) begin
          op_load = 1'b1;
        end else if (cmd_ready && cmd_retire && cmd_in_range) begin
          op_load = retire_hold && store_quiet;
        end else if (cmd_ready && (cmd_op != OP_DIRTY)) begin
          // retire out of range, or no operation
          ack = 1'b1;
        end
      end
      ST_MISS_DATA: begin
        cache_fill = read_mapped;
      end
      ST_MISS_WRITE: begin
        cache_fill = own_go;
        fill_slot  = op_slot;
      end
      ST_RETIRE_DATA: begin
        ack = !read_mapped;
      end
      ST_RETIRE_CLEAR: begin
        ack = clear_done;
      end
      ST_DIRTY_DATA: begin
        ack        = 1'b1;
        ack_result = dirty_rdata;
      end
      default: begin
      end
    endcase
  end

  assign cache_flush = (state == ST_RETIRE_WRITE) && own_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= ST_SWEEP;
      sweep_addr     <= '0;
      sweep_done     <= 1'b0;
      online         <= 1'b0;
      retire_hold    <= 1'b0;
      free_mask      <= '1;
      clear_req      <= 1'b0;
      pool_exhausted <= 1'b0;
    end else begin
      clear_req      <= 1'b0;
      pool_exhausted <= 1'b0;
      online         <= sweep_done && rmw_swept;
      case (state)
        ST_SWEEP: begin
          sweep_addr <= sweep_addr + 1'b1;
          if (&sweep_addr) begin
            sweep_done <= 1'b1;
            state      <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (look_valid && !look_hit) begin
            state <= ST_ADDRESS;
          end else if (cmd_ready && cmd_retire && cmd_in_range) begin
            retire_hold <= 1'b1;
            if (op_load) begin
              state <= ST_ADDRESS;
            end
          end else if (cmd_ready && (cmd_op == OP_DIRTY)) begin
            state <= ST_DIRTY_READ;
          end
        end
        ST_ADDRESS: begin
          if (op_retire) begin
            state <= ST_RETIRE_READ;
          end else begin
            state <= ST_MISS_READ;
          end
        end
        ST_MISS_READ: begin
          if (own_go) begin
            state <= ST_MISS_DATA;
          end
        end
        ST_MISS_DATA: begin
          if (read_mapped || !free_any) begin
            pool_exhausted <= !read_mapped;
            state          <= ST_RUN;
          end else begin
            state <= ST_MISS_WRITE;
          end
        end
        ST_MISS_WRITE: begin
          if (own_go) begin
            free_mask[op_slot] <= 1'b0;
            state              <= ST_RUN;
          end
        end
        ST_RETIRE_READ: begin
          if (own_go) begin
            state <= ST_RETIRE_DATA;
          end
        end
        ST_RETIRE_DATA: begin
          if (read_mapped) begin
            state <= ST_RETIRE_WRITE;
          end else begin
            retire_hold <= 1'b0;
            state       <= ST_RUN;
          end
        end
        ST_RETIRE_WRITE: begin
          if (own_go) begin
            clear_req <= 1'b1;
            state     <= ST_RETIRE_CLEAR;
          end
        end
        ST_RETIRE_CLEAR: begin
          if (clear_done) begin
            free_mask[op_slot] <= 1'b1;
            retire_hold        <= 1'b0;
            state              <= ST_RUN;
          end
        end
        ST_DIRTY_READ: begin
          state <= ST_DIRTY_DATA;
        end
        ST_DIRTY_DATA: begin
          state <= ST_RUN;
        end
        default: begin
          state <= ST_RUN;
        end
      endcase
    end
  end

  // words to write back, from the read of the same tile
  always_ff @(posedge clk) begin
    case (state)
      ST_MISS_DATA: begin
        op_slot          <= free_lowest;
        map_write_word   <= put_word;
        dirty_write_word <= dirty_rdata | dirty_bit_mask;
      end
      ST_RETIRE_DATA: begin
        op_slot          <= read_slot;
        map_write_word   <= put_word;
        dirty_write_word <= dirty_rdata & ~dirty_bit_mask;
      end
      default: begin
      end
    endcase
  end

  assign clear_slot   = op_slot;
  assign walker_hold  = retire_hold;
  assign store_online = online;

  // ==========================================================================
  //  Cache update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid  <= '0;
      cache_victim <= '0;
    end else if (cache_flush) begin
      cache_valid  <= '0;
    end else if (cache_fill) begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (cache_victim == entry[$clog2(CACHE_ENTRIES)-1:0]) begin
          cache_valid[entry] <= 1'b1;
        end
      end
      cache_victim <= cache_victim + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cache_fill) begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (cache_victim == entry[$clog2(CACHE_ENTRIES)-1:0]) begin
          cache_tile[entry] <= {op_ty, op_tx};
          cache_slot[entry] <= fill_slot;
        end
      end
    end
  end

  // ==========================================================================
  //  Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      // a slot is handed out only while free
      assert (!(state == ST_MISS_WRITE && own_go) || free_mask[op_slot]);
      // no span reaches the store while a retire clears its slot
      assert (!((state == ST_RETIRE_READ) || (state == ST_RETIRE_DATA)
                || (state == ST_RETIRE_WRITE) || (state == ST_RETIRE_CLEAR))
              || (pipe_empty && !in_valid));
    end
  end

endmodule
