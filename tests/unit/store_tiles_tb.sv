// ============================================================================
//  store_tiles_tb.sv   Tile manager unit test against a tile model
// ============================================================================

`timescale 1ns / 1ps

module store_tiles_tb;
  import ink_pkg::*;

  parameter int LANES = 16;
  parameter int SEED  = 1;

  localparam int SPAN_W     = 4 * LANES;
  localparam int PARTS      = TILE_SIZE / LANES;
  localparam int TILE_COUNT = TILES_X * TILES_Y;

  // ==========================================================================
  //  Clock, reset and unit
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
  logic                    out_valid;
  logic                    out_ready   = 1'b0;
  logic [SLOT_W-1:0]       out_slot;
  logic [4:0]              out_row;
  logic [1:0]              out_part;
  logic [SPAN_W-1:0]       out_cov;
  logic                    walker_idle = 1'b1;
  logic                    raster_idle = 1'b1;
  logic                    walker_hold;
  logic                    rmw_idle    = 1'b1;
  logic                    clear_req;
  logic [SLOT_W-1:0]       clear_slot;
  logic                    clear_done  = 1'b0;
  logic                    rmw_swept   = 1'b0;
  logic                    store_online;
  logic                    cmd_valid   = 1'b0;
  logic [14:0]             cmd         = '0;
  logic                    cmd_ack;
  logic [DIRTY_DATA_W-1:0] cmd_result;
  logic                    fetch_req   = 1'b0;
  logic [MAP_ADDR_W-1:0]   fetch_addr  = '0;
  logic                    fetch_grant;
  logic [MAP_DATA_W-1:0]   fetch_data;
  logic                    pool_exhausted;

  tile_manager #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_col         (in_col),
    .in_row         (in_row),
    .in_color       (in_color),
    .in_cov         (in_cov),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_slot       (out_slot),
    .out_row        (out_row),
    .out_part       (out_part),
    .out_cov        (out_cov),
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
    .fetch_req      (fetch_req),
    .fetch_addr     (fetch_addr),
    .fetch_grant    (fetch_grant),
    .fetch_data     (fetch_data),
    .pool_exhausted (pool_exhausted)
  );

  // ==========================================================================
  //  Tile model
  // ==========================================================================
  typedef struct packed {
    logic [8:0]        col;
    logic [ROW_W-1:0]  row;
    logic [3:0]        color;
    logic [SPAN_W-1:0] cov;
  } span_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [4:0]        row;
    logic [1:0]        part;
    logic [SPAN_W-1:0] cov;
  } store_t;

  typedef struct {
    int                      event_index;
    logic [DIRTY_DATA_W-1:0] value;
  } dirty_step_t;

  int  tile_slot  [TILE_COUNT];
  int  tile_color [TILE_COUNT];
  bit  slot_free  [SLOTS];

  logic [DIRTY_DATA_W-1:0] dirty_word    [1 << DIRTY_ADDR_W];
  dirty_step_t             dirty_history [1 << DIRTY_ADDR_W][$];

  store_t expected [$];
  int     events_total    = 0;
  int     events_out      = 0;
  int     event_of_output [$];
  int     drops_expected  = 0;
  int     drops_seen      = 0;

  longint cycle  = 0;
  int     errors = 0;
  int     checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int tile_of(span_t span);
    return int'(span.row >> 5) * TILES_X + int'(span.col) / PARTS;
  endfunction

  function automatic int dirty_index(int tile);
    return (tile / TILES_X) * 2 + (tile % TILES_X) / 64;
  endfunction

  task automatic dirty_change(int tile, bit value);
    int w;
    w = dirty_index(tile);
    dirty_word[w][(tile % TILES_X) % 64] = value;
    events_total++;
    dirty_history[w].push_back('{event_index: events_total, value: dirty_word[w]});
  endtask

  // Each span is applied in the order taken, which is the unit's order.
  task automatic apply_span(span_t span);
    int tile;
    int slot;
    tile = tile_of(span);
    if (tile_slot[tile] < 0) begin
      slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_free[s]) begin
          slot = s;
        end
      end
      if (slot < 0) begin
        drops_expected++;
        return;
      end
      slot_free[slot]  = 1'b0;
      tile_slot[tile]  = slot;
      tile_color[tile] = int'(span.color);
      dirty_change(tile, 1'b1);
    end
    expected.push_back('{slot: SLOT_W'(tile_slot[tile]), row: span.row[4:0],
                         part: 2'(int'(span.col) % PARTS), cov: span.cov});
    event_of_output.push_back(events_total);
  endtask

  task automatic apply_retire(int tile);
    if (tile < TILE_COUNT && tile_slot[tile] >= 0) begin
      slot_free[tile_slot[tile]] = 1'b1;
      tile_slot[tile]            = -1;
      dirty_change(tile, 1'b0);
    end
  endtask

  function automatic logic [MAP_DATA_W-1:0] map_word(int w);
    logic [MAP_DATA_W-1:0] word;
    word = '0;
    if (w < MAP_WORDS) begin
      for (int f = 0; f < 3; f++) begin
        int tx;
        int tile;
        tx   = (w % MAP_WORDS_PER_ROW) * 3 + f;
        tile = (w / MAP_WORDS_PER_ROW) * TILES_X + tx;
        if (tx < TILES_X && tile_slot[tile] >= 0) begin
          word[MAP_FIELD_W*f +: MAP_FIELD_W] = {2'b00, 4'(tile_color[tile]),
                                                SLOT_W'(tile_slot[tile]), 1'b1};
        end
      end
    end
    return word;
  endfunction

  initial begin
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_slot[t]  = -1;
      tile_color[t] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = 1'b1;
    end
    for (int w = 0; w < (1 << DIRTY_ADDR_W); w++) begin
      dirty_word[w] = '0;
      dirty_history[w].push_back('{event_index: 0, value: '0});
    end
  end

  // ==========================================================================
  //  Walker and raster array stand-in
  // ==========================================================================
  // Spans come in segments. A held walker finishes its segment and stops.
  span_t segment   [$];
  span_t segments  [$][$];
  int    valid_percent = 80;
  int    raster_delay  = 0;
  bit    taken;
  int    in_flight_out = 0;

  always @(posedge clk) begin
    cycle++;
    taken = in_valid && in_ready;
  end

  // after the retire monitor in the same time step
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
      raster_delay = 3 + $urandom_range(6);
      raster_idle <= 1'b0;
    end else if (raster_delay > 0) begin
      raster_delay--;
    end else begin
      raster_idle <= 1'b1;
    end
  end

  // ==========================================================================
  //  Read-modify-write stand-in
  // ==========================================================================
  // It reports idle a random 4 to 34 cycles after the last span it took.
  int out_percent = 70;
  int rmw_quiet   = 0;
  int rmw_latency = 4;
  int clear_wait  = -1;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      store_t want;
      store_t got;
      got = '{slot: out_slot, row: out_row, part: out_part, cov: out_cov};
      checks++;
      if (expected.size() == 0) begin
        fail("span out with none expected");
      end else begin
        want = expected.pop_front();
        events_out = event_of_output.pop_front();
        if (got != want) begin
          fail($sformatf("span out slot %0d row %0d part %0d, expected slot %0d row %0d part %0d",
                         got.slot, got.row, got.part, want.slot, want.row, want.part));
        end
      end
      rmw_quiet   = 0;
      rmw_latency = 4 + $urandom_range(30);
    end else if (rmw_quiet < 100) begin
      rmw_quiet++;
    end
    if (rst_n && pool_exhausted) begin
      drops_seen++;
    end
    if (clear_req) begin
      checks++;
      if (!(walker_idle && raster_idle && rmw_idle) || out_valid) begin
        fail("clear requested with spans in flight");
      end
      clear_wait = 1 + $urandom_range(8);
    end
  end

  always @(negedge clk) begin
    out_ready  <= ($urandom_range(99) < out_percent);
    rmw_idle   <= (rmw_quiet >= rmw_latency);
    clear_done <= 1'b0;
    if (clear_wait == 0) begin
      clear_done <= 1'b1;
      clear_wait = -1;
    end else if (clear_wait > 0) begin
      clear_wait--;
    end
  end

  // ==========================================================================
  //  Tile-map port of the fetcher
  // ==========================================================================
  int                    fetch_percent = 0;
  bit                    fetch_granted;
  bit                    fetch_check   = 1'b0;
  logic [MAP_DATA_W-1:0] fetch_expect;
  int                    fetch_waited  = 0;
  int                    fetch_wait_max = 0;
  int                    fetches       = 0;

  always @(posedge clk) begin
    fetch_granted = fetch_req && fetch_grant;
    if (fetch_check) begin
      checks++;
      if (fetch_data != fetch_expect) begin
        fail($sformatf("map fetch gave %h, word held %h", fetch_data, fetch_expect));
      end
    end
    fetch_check = fetch_granted;
    if (fetch_granted) begin
      fetch_expect = dut.u_map.u_macro.mem[fetch_addr];
      fetches++;
    end
    if (fetch_req && !fetch_granted) begin
      fetch_waited++;
    end else begin
      fetch_waited = 0;
    end
    if (fetch_waited > fetch_wait_max) begin
      fetch_wait_max = fetch_waited;
    end
  end

  always @(negedge clk) begin
    if (fetch_req && !fetch_granted) begin
      fetch_req <= 1'b1;
    end else if ($urandom_range(99) < fetch_percent) begin
      fetch_req  <= 1'b1;
      fetch_addr <= MAP_ADDR_W'($urandom_range((1 << MAP_ADDR_W) - 1));
    end else begin
      fetch_req <= 1'b0;
    end
  end

  // ==========================================================================
  //  Commands
  // ==========================================================================
  int retires_mapped = 0;
  int dirty_reads    = 0;

  task automatic command(logic [1:0] op, int arg, output logic [DIRTY_DATA_W-1:0] result,
                         output int events_before);
    @(negedge clk);
    cmd_valid <= 1'b1;
    cmd       <= {op, TILE_INDEX_W'(arg)};
    events_before = events_out;
    @(negedge clk);
    cmd_valid <= 1'b0;
    while (!cmd_ack) begin
      @(posedge clk);
    end
    result = cmd_result;
  endtask

  // The read may see any allocation up to those of spans already taken,
  // and must see those whose spans already left the unit.
  task automatic dirty_read(int w);
    logic [DIRTY_DATA_W-1:0] result;
    int                      lowest;
    bit                      found;
    command(2'd2, w, result, lowest);
    dirty_reads++;
    checks++;
    found = 1'b0;
    for (int k = dirty_history[w].size() - 1; k >= 0; k--) begin
      if (dirty_history[w][k].value == result) begin
        found = 1'b1;
      end
      if (dirty_history[w][k].event_index <= lowest) begin
        break;
      end
    end
    if (!found) begin
      fail($sformatf("dirty word %0d read %h, never held then (now %h)", w, result, dirty_word[w]));
    end
  endtask

  // The model applies a retire in the first cycle after the walker is let
  // go, ahead of any span taken in that cycle.
  int retire_tile   = -1;
  bit retire_held   = 1'b0;

  always @(posedge clk) begin
    if (retire_tile >= 0 && walker_hold) begin
      retire_held = 1'b1;
      if (clear_req) begin
        checks++;
        if (int'(clear_slot) != tile_slot[retire_tile]) begin
          fail($sformatf("clear of slot %0d for tile %0d in slot %0d", clear_slot, retire_tile,
                         tile_slot[retire_tile]));
        end
      end
    end else if (retire_tile >= 0 && retire_held) begin
      retires_mapped += (tile_slot[retire_tile] >= 0) ? 1 : 0;
      apply_retire(retire_tile);
      retire_held = 1'b0;
      retire_tile = -1;
    end
  end

  task automatic retire(int tile);
    logic [DIRTY_DATA_W-1:0] result;
    int                      unused;
    retire_tile = (tile < TILE_COUNT) ? tile : -1;
    command(2'd1, tile, result, unused);
    checks++;
    if (result != '0) begin
      fail("retire answered with a non-zero result");
    end
    while (retire_tile >= 0) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  function automatic logic [SPAN_W-1:0] random_cov();
    logic [SPAN_W-1:0] cov;
    for (int lane = 0; lane < LANES; lane++) begin
      cov[4*lane +: 4] = 4'($urandom_range(15));
    end
    return cov;
  endfunction

  // a few columns of one tile, rows fastest
  task automatic queue_segment(int tile);
    span_t spans [$];
    int    tx;
    int    ty;
    int    part;
    int    rows;
    int    row;
    int    color;
    tx    = tile % TILES_X;
    ty    = tile / TILES_X;
    part  = $urandom_range(PARTS - 1);
    rows  = 1 + $urandom_range(5);
    row   = $urandom_range(TILE_SIZE - rows);
    color = $urandom_range(15);
    for (int c = 0; c < 1 + $urandom_range(PARTS - 1 - part); c++) begin
      for (int r = 0; r < rows; r++) begin
        span_t span;
        span.col   = 9'(tx * PARTS + part + c);
        span.row   = ROW_W'(ty * TILE_SIZE + row + r);
        span.color = 4'(color);
        span.cov   = random_cov();
        spans.push_back(span);
      end
    end
    segments.push_back(spans);
  endtask

  task automatic wait_segments();
    int still;
    int left;
    still = 0;
    left  = -1;
    while (segments.size() > 0 || segment.size() > 0 || in_valid || expected.size() > 0) begin
      @(posedge clk);
      still = (expected.size() == left) ? still + 1 : 0;
      left  = expected.size();
      if (still > 2000) begin
        fail($sformatf("%0d expected spans never came out", left));
        $fatal(1, "store_tiles LANES=%0d FAILED", LANES);
      end
    end
  endtask

  int tile_pool [$];

  task automatic new_tile_pool(int count);
    tile_pool.delete();
    for (int n = 0; n < count; n++) begin
      tile_pool.push_back($urandom_range(TILE_COUNT - 1));
    end
  endtask

  initial begin
    logic [DIRTY_DATA_W-1:0] result;
    int                      online_at;
    int                      unused;
    int                      rmw_swept_at;

    void'($urandom(SEED));
    rmw_swept_at = (SEED % 2 == 1) ? 300 : 2600;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // sweep, with a dirty read held until the store is online
    fork
      begin
        repeat (rmw_swept_at) @(negedge clk);
        rmw_swept <= 1'b1;
      end
      begin
        repeat (50) @(posedge clk);
        dirty_read(17);
        checks++;
        if (!store_online) begin
          fail("command answered before the store was online");
        end
      end
      begin
        online_at = 0;
        while (!store_online) begin
          @(posedge clk);
          online_at++;
        end
      end
    join
    $display("store_tiles LANES=%0d online after %0d cycles (bank sweep done at %0d)", LANES,
             online_at, rmw_swept_at);
    checks++;
    if (online_at < 2048 || online_at < rmw_swept_at || online_at > rmw_swept_at + 2060) begin
      fail($sformatf("store online after %0d cycles", online_at));
    end
    for (int w = 0; w < (1 << MAP_ADDR_W); w++) begin
      checks++;
      if (dut.u_map.u_macro.mem[w] != '0) begin
        fail($sformatf("map word %0d not swept", w));
      end
    end
    for (int w = 0; w < (1 << DIRTY_ADDR_W); w++) begin
      checks++;
      if (dut.u_dirty.u_macro.mem[w] != '0) begin
        fail($sformatf("dirty word %0d not swept", w));
      end
    end

    // random segments over changing tiles, with fetches, reads and retires
    fetch_percent = 30;
    for (int round = 0; round < 60; round++) begin
      new_tile_pool(4 + $urandom_range(16));
      valid_percent = ($urandom_range(1) == 1) ? 100 : 60;
      out_percent   = ($urandom_range(1) == 1) ? 100 : 50;
      for (int n = 0; n < 40; n++) begin
        queue_segment(tile_pool[$urandom_range(tile_pool.size() - 1)]);
      end
      while (segments.size() > 20) begin
        @(posedge clk);
      end
      case ($urandom_range(3))
        0: dirty_read(dirty_index(tile_pool[0]));
        1: retire(tile_pool[$urandom_range(tile_pool.size() - 1)]);
        2: retire($urandom_range(TILE_COUNT - 1));
        default: begin
          // a retire of the tile whose spans are queued right before it
          queue_segment(tile_pool[0]);
          retire(tile_pool[0]);
        end
      endcase
      if (round % 10 == 9) begin
        wait_segments();
        for (int t = 0; t < TILE_COUNT; t++) begin
          if (tile_slot[t] >= 0 && $urandom_range(2) == 0) begin
            retire(t);
          end
        end
      end
    end
    wait_segments();

    // pool exhaustion: 64 tiles take every slot, and the rest are dropped
    for (int t = 0; t < TILE_COUNT; t++) begin
      if (tile_slot[t] >= 0) begin
        retire(t);
      end
    end
    for (int n = 0; n < 70; n++) begin
      queue_segment(n * 77 % TILE_COUNT);
    end
    wait_segments();
    repeat (4) @(posedge clk);
    $display("store_tiles LANES=%0d exhaustion: %0d spans dropped, %0d pool events", LANES,
             drops_expected, drops_seen);
    checks++;
    if (drops_expected == 0) begin
      fail("the pool was never exhausted");
    end
    retire(5 * 77 % TILE_COUNT);
    retire(9 * 77 % TILE_COUNT);
    for (int n = 64; n < 70; n++) begin
      queue_segment(n * 77 % TILE_COUNT);
    end
    wait_segments();

    // retires out of range and other operations
    command(2'd1, TILE_COUNT, result, unused);
    command(2'd1, (1 << TILE_INDEX_W) - 1, result, unused);
    command(2'd0, 5, result, unused);
    command(2'd3, 5, result, unused);
    for (int w = 0; w < (1 << DIRTY_ADDR_W); w++) begin
      dirty_read(w);
    end

    // final contents
    fetch_percent = 0;
    repeat (20) @(posedge clk);
    for (int w = 0; w < (1 << MAP_ADDR_W); w++) begin
      checks++;
      if (dut.u_map.u_macro.mem[w] != map_word(w)) begin
        fail($sformatf("map word %0d holds %h, expected %h", w, dut.u_map.u_macro.mem[w], map_word(w)));
      end
    end
    for (int w = 0; w < (1 << DIRTY_ADDR_W); w++) begin
      checks++;
      if (dut.u_dirty.u_macro.mem[w] != dirty_word[w]) begin
        fail($sformatf("dirty word %0d holds %h, expected %h", w, dut.u_dirty.u_macro.mem[w], dirty_word[w]));
      end
    end
    checks++;
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d pool events for %0d dropped spans", drops_seen, drops_expected));
    end
    checks++;
    if (fetch_wait_max > 10) begin
      fail($sformatf("a map fetch waited %0d cycles", fetch_wait_max));
    end

    $display("store_tiles LANES=%0d: %0d events, %0d retires of mapped tiles, %0d dirty reads, %0d map fetches (longest wait %0d)",
             LANES, events_total, retires_mapped, dirty_reads, fetches, fetch_wait_max);
    $display("store_tiles LANES=%0d: %0d passed, %0d failed", LANES, checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "store_tiles LANES=%0d FAILED", LANES);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("stuck: segments %0d segment %0d expected %0d hold %b state %0d", segments.size(),
             segment.size(), expected.size(), walker_hold, dut.state);
    $fatal(1, "store_tiles LANES=%0d timed out", LANES);
  end

endmodule
