// ============================================================================
//  store_fetch_tb.sv   Tile store and line fetch test against a pixel model
// ============================================================================

`timescale 1ns / 1ps

module store_fetch_tb;
  import ink_pkg::*;

  parameter int LANES = 16;
  parameter int SEED  = 1;

  localparam int SPAN_W     = 4 * LANES;
  localparam int PARTS      = TILE_SIZE / LANES;
  localparam int TILE_COUNT = TILES_X * TILES_Y;
  localparam int LINE_WORDS = LB_COVERAGE_WORDS + LB_COLOR_WORDS;
  localparam int SETTLE     = 40;

  // ink tiles of each tile row used, 60 in all, so the pool holds them
  localparam int INK_FIRST_TX = 50;
  localparam int INK_TILES    = 20;

  // ==========================================================================
  //  Clock, reset and units, connected as in the top level
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                    in_valid    = 1'b0;
  logic                    in_ready;
  logic [8:0]              in_col      = '0;
  logic [ROW_W-1:0]        in_row      = '0;
  logic [3:0]              in_color    = '0;
  logic [SPAN_W-1:0]       in_cov      = '0;
  logic                    walker_idle = 1'b1;
  logic                    raster_idle = 1'b1;
  logic                    walker_hold;
  logic                    cmd_valid   = 1'b0;
  logic [14:0]             cmd         = '0;
  logic                    cmd_ack;
  logic [DIRTY_DATA_W-1:0] cmd_result;
  logic                    pool_exhausted;

  logic                    store_valid;
  logic                    store_ready;
  logic [SLOT_W-1:0]       store_slot;
  logic [4:0]              store_row;
  logic [1:0]              store_part;
  logic [SPAN_W-1:0]       store_cov;
  logic                    rmw_idle;
  logic                    clear_req;
  logic [SLOT_W-1:0]       clear_slot;
  logic                    clear_done;
  logic                    rmw_swept;
  logic                    store_online;
  logic                    map_fetch_req;
  logic [MAP_ADDR_W-1:0]   map_fetch_addr;
  logic                    map_fetch_grant;
  logic [MAP_DATA_W-1:0]   map_fetch_data;
  logic                    bank_fetch_req;
  logic [2:0]              bank_fetch_bank;
  logic [BANK_ADDR_W-1:0]  bank_fetch_addr;
  logic                    bank_fetch_grant;
  logic [BANK_DATA_W-1:0]  bank_fetch_data;

  logic                    beam_valid  = 1'b0;
  logic [LINE_W-1:0]       beam_line   = '0;
  logic [LINE_W-1:0]       frame_lines = '0;
  logic                    line_start  = 1'b0;
  logic [LB_MACROS-1:0]                lb_write_en;
  logic [LB_MACROS-1:0][LB_ADDR_W-1:0] lb_write_addr;
  logic [LB_MACROS-1:0][LB_DATA_W-1:0] lb_write_data;
  logic                    fill_load;
  logic [LINE_W:0]         fill_tag;
  logic                    fill_busy   = 1'b0;

  tile_manager #(.LANES(LANES)) u_tiles (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_col         (in_col),
    .in_row         (in_row),
    .in_color       (in_color),
    .in_cov         (in_cov),
    .out_valid      (store_valid),
    .out_ready      (store_ready),
    .out_slot       (store_slot),
    .out_row        (store_row),
    .out_part       (store_part),
    .out_cov        (store_cov),
    .walker_idle    (walker_idle),
    .raster_idle    (raster_idle),
    .walker_hold    (walker_hold),
    .rmw_idle       (rmw_idle),
    .clear_req      (clear_req),
    .clear_slot     (clear_slot),
    .clear_done     (clear_done),
    .rmw_swept      (rmw_swept),
    .store_online   (store_online),
    .cmd_valid      (cmd_valid),
    .cmd            (cmd),
    .cmd_ack        (cmd_ack),
    .cmd_result     (cmd_result),
    .fetch_req      (map_fetch_req),
    .fetch_addr     (map_fetch_addr),
    .fetch_grant    (map_fetch_grant),
    .fetch_data     (map_fetch_data),
    .pool_exhausted (pool_exhausted)
  );

  coverage_rmw #(.LANES(LANES)) u_rmw (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .in_valid    (store_valid),
    .in_ready    (store_ready),
    .in_slot     (store_slot),
    .in_row      (store_row),
    .in_part     (store_part),
    .in_cov      (store_cov),
    .idle        (rmw_idle),
    .clear_req   (clear_req),
    .clear_slot  (clear_slot),
    .clear_done  (clear_done),
    .swept       (rmw_swept),
    .fetch_req   (bank_fetch_req),
    .fetch_bank  (bank_fetch_bank),
    .fetch_addr  (bank_fetch_addr),
    .fetch_grant (bank_fetch_grant),
    .fetch_data  (bank_fetch_data)
  );

  line_fetcher u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .store_online  (store_online),
    .beam_valid    (beam_valid),
    .beam_line     (beam_line),
    .frame_lines   (frame_lines),
    .line_start    (line_start),
    .map_req       (map_fetch_req),
    .map_addr      (map_fetch_addr),
    .map_grant     (map_fetch_grant),
    .map_data      (map_fetch_data),
    .bank_req      (bank_fetch_req),
    .bank_sel      (bank_fetch_bank),
    .bank_addr     (bank_fetch_addr),
    .bank_grant    (bank_fetch_grant),
    .bank_data     (bank_fetch_data),
    .lb_write_en   (lb_write_en),
    .lb_write_addr (lb_write_addr),
    .lb_write_data (lb_write_data),
    .fill_load     (fill_load),
    .fill_tag      (fill_tag),
    .fill_busy     (fill_busy)
  );

  // ==========================================================================
  //  Pixel model
  // ==========================================================================
  // Coverage is kept per tile row (tile * 32 + row). The settled copy lags
  // by SETTLE cycles and is what a fetch must at least see while spans
  // are still arriving.
  typedef struct packed {
    logic [8:0]        col;
    logic [ROW_W-1:0]  row;
    logic [3:0]        color;
    logic [SPAN_W-1:0] cov;
  } span_t;

  typedef struct {
    longint cycle;
    int     tile;
    span_t  span;
  } late_t;

  int  tile_slot    [TILE_COUNT];
  int  tile_color   [TILE_COUNT];
  bit  tile_settled [TILE_COUNT];
  bit  slot_free    [SLOTS];

  logic [BANK_DATA_W-1:0] cov_now     [TILE_COUNT * TILE_SIZE];
  logic [BANK_DATA_W-1:0] cov_settled [TILE_COUNT * TILE_SIZE];
  late_t                  unsettled   [$];

  longint cycle  = 0;
  int     errors = 0;
  int     checks = 0;
  int     spans  = 0;
  int     drops  = 0;
  int     inked  = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [BANK_DATA_W-1:0] merge(logic [BANK_DATA_W-1:0] old_word, span_t span);
    logic [BANK_DATA_W-1:0] word = old_word;
    int                     part = int'(span.col) % PARTS;
    for (int lane = 0; lane < LANES; lane++) begin
      int nibble = part * LANES + lane;
      if (span.cov[4*lane +: 4] > word[4*nibble +: 4]) begin
        word[4*nibble +: 4] = span.cov[4*lane +: 4];
      end
    end
    return word;
  endfunction

  task automatic apply_span(span_t span);
    int tile;
    int key;
    int slot;
    tile = int'(span.row >> 5) * TILES_X + int'(span.col) / PARTS;
    key  = tile * TILE_SIZE + int'(span.row[4:0]);
    if (tile_slot[tile] < 0) begin
      slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_free[s]) begin
          slot = s;
        end
      end
      if (slot < 0) begin
        drops++;
        return;
      end
      slot_free[slot]  = 1'b0;
      tile_slot[tile]  = slot;
      tile_color[tile] = int'(span.color);
    end
    cov_now[key] = merge(cov_now[key], span);
    unsettled.push_back('{cycle: cycle, tile: tile, span: span});
    spans++;
  endtask

  task automatic settle(longint last_cycle);
    while (unsettled.size() > 0 && unsettled[0].cycle <= last_cycle) begin
      late_t late;
      int    key;
      late = unsettled.pop_front();
      key  = late.tile * TILE_SIZE + int'(late.span.row[4:0]);
      cov_settled[key]        = merge(cov_settled[key], late.span);
      tile_settled[late.tile] = 1'b1;
    end
  endtask

  task automatic apply_retire(int tile);
    settle(cycle);
    if (tile < TILE_COUNT && tile_slot[tile] >= 0) begin
      slot_free[tile_slot[tile]] = 1'b1;
      tile_slot[tile]            = -1;
      tile_settled[tile]         = 1'b0;
      for (int row = 0; row < TILE_SIZE; row++) begin
        cov_now[tile * TILE_SIZE + row]     = '0;
        cov_settled[tile * TILE_SIZE + row] = '0;
      end
    end
  endtask

  initial begin
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_slot[t]    = -1;
      tile_color[t]   = 0;
      tile_settled[t] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = 1'b1;
    end
    for (int k = 0; k < TILE_COUNT * TILE_SIZE; k++) begin
      cov_now[k]     = '0;
      cov_settled[k] = '0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    settle(cycle - SETTLE);
  end

  // ==========================================================================
  //  Walker and raster array stand-in
  // ==========================================================================
  span_t segment  [$];
  span_t segments [$][$];
  int    valid_percent = 100;
  int    raster_delay  = 0;
  bit    taken;

  always @(posedge clk) begin
    taken = in_valid && in_ready;
  end

  always @(posedge clk) begin
    #0.1;
    if (taken) begin
      apply_span('{col: in_col, row: in_row, color: in_color, cov: in_cov});
    end
  end

  always @(negedge clk) begin
    if (in_valid && !taken) begin
      in_valid <= 1'b1;
    end else if (segment.size() == 0 && segments.size() > 0 && !walker_hold) begin
      segment = segments.pop_front();
      in_valid <= 1'b0;
    end else if (segment.size() > 0 && $urandom_range(99) < valid_percent) begin
      span_t span;
      span = segment.pop_front();
      in_valid <= 1'b1;
      in_col   <= span.col;
      in_row   <= span.row;
      in_color <= span.color;
      in_cov   <= span.cov;
    end else begin
      in_valid <= 1'b0;
    end
    walker_idle <= (segment.size() == 0) && walker_hold;
    if (!((segment.size() == 0) && walker_hold && !in_valid)) begin
      raster_delay = 2 + $urandom_range(4);
      raster_idle <= 1'b0;
    end else if (raster_delay > 0) begin
      raster_delay--;
    end else begin
      raster_idle <= 1'b1;
    end
  end

  function automatic logic [SPAN_W-1:0] random_cov();
    logic [SPAN_W-1:0] cov;
    for (int lane = 0; lane < LANES; lane++) begin
      cov[4*lane +: 4] = ($urandom_range(3) == 0) ? 4'd0 : 4'($urandom_range(15));
    end
    return cov;
  endfunction

  // columns over a few tiles of one tile row, rows fastest
  task automatic queue_segment(int tx, int ty, int row_first, int rows, int columns);
    span_t spans_of [$];
    int    color;
    int    col;
    color = $urandom_range(15);
    col   = tx * PARTS + $urandom_range(PARTS - 1);
    for (int c = 0; c < columns && col + c < TILES_X * PARTS; c++) begin
      for (int r = 0; r < rows; r++) begin
        span_t span;
        span.col   = 9'(col + c);
        span.row   = ROW_W'(ty * TILE_SIZE + row_first + r);
        span.color = 4'(color);
        span.cov   = random_cov();
        spans_of.push_back(span);
      end
    end
    segments.push_back(spans_of);
  endtask

  task automatic wait_segments();
    while (segments.size() > 0 || segment.size() > 0 || in_valid) begin
      @(posedge clk);
    end
    repeat (SETTLE + 2) @(posedge clk);
  endtask

  // ==========================================================================
  //  Retire
  // ==========================================================================
  int retire_tile = -1;
  bit retire_held = 1'b0;

  always @(posedge clk) begin
    if (retire_tile >= 0 && walker_hold) begin
      retire_held = 1'b1;
    end else if (retire_tile >= 0 && retire_held) begin
      apply_retire(retire_tile);
      retire_held = 1'b0;
      retire_tile = -1;
    end
  end

  task automatic retire(int tile);
    retire_tile = tile;
    @(negedge clk);
    cmd_valid <= 1'b1;
    cmd       <= {2'd1, TILE_INDEX_W'(tile)};
    @(negedge clk);
    cmd_valid <= 1'b0;
    while (!cmd_ack) begin
      @(posedge clk);
    end
    while (retire_tile >= 0) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  //  Line buffer and fill check
  // ==========================================================================
  // What a fetch must at least see is taken from the settled model when the
  // line is asked for.
  class line_expect;
    int                     line;
    bit                     online;
    logic [BANK_DATA_W-1:0] low     [TILES_X];
    bit                     settled [TILES_X];
  endclass

  line_expect expect_lines [$];

  logic [LB_DATA_W-1:0] lb_mem     [LB_MACROS][1 << LB_ADDR_W];
  bit                   lb_written [2][LINE_WORDS];
  int                   fills       = 0;
  int                   fill_hold   = 0;
  bit                   fill_exact  = 1'b0;

  initial begin
    for (int m = 0; m < LB_MACROS; m++) begin
      for (int a = 0; a < (1 << LB_ADDR_W); a++) begin
        lb_mem[m][a] = {$urandom, $urandom};
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        lb_written[h][w] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < LB_MACROS; m++) begin
      if (rst_n && lb_write_en[m]) begin
        int half;
        int word;
        half = int'(lb_write_addr[m][LB_ADDR_W-1]);
        word = int'(lb_write_addr[m][LB_ADDR_W-2:0]) * LB_MACROS + m;
        if (word >= LINE_WORDS) begin
          fail($sformatf("line-buffer write to macro %0d address %0d", m, lb_write_addr[m]));
        end else begin
          lb_written[half][word] = 1'b1;
        end
        lb_mem[m][lb_write_addr[m]] = lb_write_data[m];
      end
    end
  end

  function automatic logic [LB_DATA_W-1:0] lb_word(int half, int word);
    return lb_mem[word % LB_MACROS][half * LB_HALF_WORDS + word / LB_MACROS];
  endfunction

  // Every nibble must lie between the settled model and the present one.
  // Both are equal once the spans have settled.
  task automatic check_fill(int half, line_expect want_line);
    int ty;
    int row;
    int line;
    line = want_line.line;
    ty   = line / TILE_SIZE;
    row  = line % TILE_SIZE;
    for (int word = 0; word < LINE_WORDS; word++) begin
      checks++;
      if (!lb_written[half][word]) begin
        fail($sformatf("line %0d word %0d not written", line, word));
      end
      lb_written[half][word] = 1'b0;
    end
    for (int word = 0; word < LB_COVERAGE_WORDS; word++) begin
      int                   tile;
      logic [LB_DATA_W-1:0] got;
      logic [LB_DATA_W-1:0] low;
      logic [LB_DATA_W-1:0] high;
      tile = ty * TILES_X + word / 2;
      got  = lb_word(half, word);
      low  = want_line.low[word / 2] >> (LB_DATA_W * (word % 2));
      high = cov_now[tile * TILE_SIZE + row] >> (LB_DATA_W * (word % 2));
      if (!want_line.online) begin
        low  = '0;
        high = '0;
      end
      for (int p = 0; p < 16; p++) begin
        checks++;
        inked += (got[4*p +: 4] != 4'd0) ? 1 : 0;
        if (got[4*p +: 4] < low[4*p +: 4] || got[4*p +: 4] > high[4*p +: 4]) begin
          fail($sformatf("line %0d pixel %0d coverage %0d, expected %0d to %0d", line,
                         16 * word + p, got[4*p +: 4], low[4*p +: 4], high[4*p +: 4]));
        end
      end
    end
    for (int c = 0; c < LB_COLOR_WORDS; c++) begin
      logic [LB_DATA_W-1:0] got;
      got = lb_word(half, LB_COVERAGE_WORDS + c);
      for (int k = 0; k < 16; k++) begin
        int   tile;
        int   tx;
        logic [3:0] want;
        tx   = 16 * c + k;
        tile = ty * TILES_X + tx;
        want = (tx < TILES_X && tile_slot[tile] >= 0 && want_line.online) ? 4'(tile_color[tile]) : 4'd0;
        checks++;
        if (got[4*k +: 4] != want && !(got[4*k +: 4] == 4'd0 && !(tx < TILES_X && want_line.settled[tx]))) begin
          fail($sformatf("line %0d tile %0d colour %0d, expected %0d", line, tx, got[4*k +: 4], want));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (fill_load) begin
      int half;
      int line;
      half = int'(fill_tag[LINE_W]);
      line = int'(fill_tag[LINE_W-1:0]);
      fills++;
      checks++;
      if (fill_busy) begin
        fail("fill tag sent while the crossing was busy");
      end
      if (half != line % 2) begin
        fail($sformatf("line %0d filled into half %0d", line, half));
      end
      if (expect_lines.size() == 0) begin
        fail($sformatf("unexpected fill of line %0d", line));
      end else if (expect_lines[0].line != line) begin
        fail($sformatf("fill of line %0d, expected line %0d", line, expect_lines[0].line));
        void'(expect_lines.pop_front());
      end else begin
        check_fill(half, expect_lines.pop_front());
      end
      // the crossing is sometimes still busy when the next line is done
      fill_hold = ($urandom_range(3) == 0) ? 150 + $urandom_range(200) : $urandom_range(30);
    end
  end

  always @(negedge clk) begin
    if (fill_hold > 0) begin
      fill_busy <= 1'b1;
      fill_hold--;
    end else begin
      fill_busy <= 1'b0;
    end
  end

  // ==========================================================================
  //  Beam
  // ==========================================================================
  task automatic beam_to(int line, bit valid);
    @(negedge clk);
    beam_valid <= valid;
    beam_line  <= LINE_W'(line);
    line_start <= 1'b1;
    @(negedge clk);
    line_start <= 1'b0;
  endtask

  function automatic int next_line(int line);
    if (frame_lines != 0 && line + 1 == int'(frame_lines)) begin
      return 0;
    end
    return line + 1;
  endfunction

  task automatic wait_fills();
    int limit;
    limit = 0;
    while (expect_lines.size() > 0 && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    if (expect_lines.size() > 0) begin
      fail($sformatf("line %0d never filled", expect_lines[0].line));
      expect_lines.delete();
    end
    repeat (50) @(posedge clk);
  endtask

  task automatic fetch_line(int beam);
    line_expect want_line;
    int         ty;
    want_line        = new();
    want_line.line   = next_line(beam);
    want_line.online = store_online;
    ty               = want_line.line / TILE_SIZE;
    for (int tx = 0; tx < TILES_X; tx++) begin
      int tile;
      tile = ty * TILES_X + tx;
      want_line.low[tx]     = cov_settled[tile * TILE_SIZE + want_line.line % TILE_SIZE];
      want_line.settled[tx] = tile_settled[tile];
    end
    expect_lines.push_back(want_line);
    beam_to(beam, 1'b1);
  endtask

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  int fetch_cycles_max = 0;

  initial begin
    int lines_with_ink [$];

    void'($urandom(SEED));

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // empty lines while the store sweeps
    repeat (30) @(posedge clk);
    fetch_line(99);
    wait_fills();
    checks++;
    if (store_online) begin
      fail("store online before the end of the sweep");
    end
    while (!store_online) begin
      @(posedge clk);
    end

    // line schedule: no fetch past the panel, wrap at a known frame length,
    // nothing while the beam is not valid
    beam_to(2047, 1'b1);
    beam_to(500, 1'b0);
    repeat (400) @(posedge clk);
    checks++;
    if (fills != 1) begin
      fail($sformatf("%0d fills, expected 1", fills));
    end
    frame_lines = 12'd1200;
    fetch_line(1199);
    wait_fills();
    frame_lines = 12'd0;

    // ink in a few tile rows, fetched once settled
    for (int n = 0; n < 120; n++) begin
      int ty;
      ty = 3 + 20 * $urandom_range(2);
      queue_segment(INK_FIRST_TX + $urandom_range(INK_TILES - 1), ty, $urandom_range(28),
                    1 + $urandom_range(3), 1 + $urandom_range(8));
    end
    wait_segments();
    for (int n = 0; n < 12; n++) begin
      int line;
      line = (3 + 20 * $urandom_range(2)) * TILE_SIZE + $urandom_range(31);
      lines_with_ink.push_back(line);
      fetch_line(line - 1);
      wait_fills();
    end

    // fetches while spans keep arriving into the same lines
    valid_percent = 100;
    for (int n = 0; n < 400; n++) begin
      int ty;
      ty = 3 + 20 * $urandom_range(2);
      queue_segment(INK_FIRST_TX + $urandom_range(INK_TILES - 1), ty, $urandom_range(24),
                    2 + $urandom_range(6), 1 + $urandom_range(12));
    end
    for (int n = 0; n < 20; n++) begin
      fetch_line(lines_with_ink[$urandom_range(lines_with_ink.size() - 1)] - 1);
      wait_fills();
    end
    wait_segments();

    // two new lines during one fetch: the later one is kept
    fetch_line(100);
    repeat (20) @(posedge clk);
    beam_to(300, 1'b1);
    repeat (20) @(posedge clk);
    fetch_line(lines_with_ink[0] - 1);
    wait_fills();

    // retire some inked tiles, then fetch their lines again
    for (int n = 0; n < 4; n++) begin
      int line;
      line = lines_with_ink[n];
      for (int tx = 0; tx < TILES_X; tx += 1 + $urandom_range(3)) begin
        int tile;
        tile = (line / TILE_SIZE) * TILES_X + tx;
        if (tile_slot[tile] >= 0) begin
          retire(tile);
        end
      end
      fetch_line(line - 1);
      wait_fills();
    end

    // the whole pool in one tile row, then more tiles than slots
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (tile_slot[t] >= 0) begin
        retire(t);
      end
    end
    for (int tx = 0; tx < TILES_X; tx++) begin
      queue_segment(tx, 40, 10, 4, 1);
    end
    wait_segments();
    for (int row = 9; row < 14; row++) begin
      fetch_line(40 * TILE_SIZE + row);
      wait_fills();
    end
    checks++;
    if (drops == 0) begin
      fail("the pool was never exhausted");
    end

    $display("store_fetch LANES=%0d: %0d spans, %0d dropped, %0d lines filled, %0d inked pixels fetched",
             LANES, spans, drops, fills, inked);
    $display("store_fetch LANES=%0d: %0d passed, %0d failed", LANES, checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "store_fetch LANES=%0d FAILED", LANES);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("stuck: segments %0d fills %0d expect %0d", segments.size(), fills, expect_lines.size());
    $fatal(1, "store_fetch LANES=%0d timed out", LANES);
  end

endmodule
