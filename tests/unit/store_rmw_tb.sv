// ============================================================================
//  store_rmw_tb.sv   Read-modify-write unit test against a word model
// ============================================================================

`timescale 1ns / 1ps

module store_rmw_tb;
  import ink_pkg::*;

  parameter int LANES = 16;
  parameter int SEED  = 1;

  localparam int SPAN_W = 4 * LANES;
  localparam int PARTS  = TILE_SIZE / LANES;
  localparam int WORDS  = SLOTS * TILE_SIZE;

  // ==========================================================================
  //  Clock, reset and unit
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                   in_valid   = 1'b0;
  logic                   in_ready;
  logic [SLOT_W-1:0]      in_slot    = '0;
  logic [4:0]             in_row     = '0;
  logic [1:0]             in_part    = '0;
  logic [SPAN_W-1:0]      in_cov     = '0;
  logic                   idle;
  logic                   clear_req  = 1'b0;
  logic [SLOT_W-1:0]      clear_slot = '0;
  logic                   clear_done;
  logic                   swept;
  logic                   fetch_req  = 1'b0;
  logic [2:0]             fetch_bank = '0;
  logic [BANK_ADDR_W-1:0] fetch_addr = '0;
  logic                   fetch_grant;
  logic [BANK_DATA_W-1:0] fetch_data;

  coverage_rmw #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_slot     (in_slot),
    .in_row      (in_row),
    .in_part     (in_part),
    .in_cov      (in_cov),
    .idle        (idle),
    .clear_req   (clear_req),
    .clear_slot  (clear_slot),
    .clear_done  (clear_done),
    .swept       (swept),
    .fetch_req   (fetch_req),
    .fetch_bank  (fetch_bank),
    .fetch_addr  (fetch_addr),
    .fetch_grant (fetch_grant),
    .fetch_data  (fetch_data)
  );

  // ==========================================================================
  //  Word model
  // ==========================================================================
  // Word index is slot * 32 + row. Each word keeps the values it took, with
  // the cycle of the span that made them, for the fetch check.
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [4:0]        row;
    logic [1:0]        part;
    logic [SPAN_W-1:0] cov;
  } span_t;

  typedef struct {
    longint                 cycle;
    logic [BANK_DATA_W-1:0] value;
  } step_t;

  logic [BANK_DATA_W-1:0] expect_word [WORDS];
  step_t                  history     [WORDS][$];

  longint cycle     = 0;
  int     errors    = 0;
  int     checks    = 0;
  int     accepted  = 0;
  int     fetches   = 0;

  function automatic logic [BANK_DATA_W-1:0] merge(logic [BANK_DATA_W-1:0] old_word, span_t span);
    logic [BANK_DATA_W-1:0] word = old_word;
    for (int lane = 0; lane < LANES; lane++) begin
      int nibble = int'(span.part) * LANES + lane;
      if (span.cov[4*lane +: 4] > word[4*nibble +: 4]) begin
        word[4*nibble +: 4] = span.cov[4*lane +: 4];
      end
    end
    return word;
  endfunction

  function automatic int word_of(logic [2:0] bank, logic [BANK_ADDR_W-1:0] addr);
    return int'(addr[BANK_ADDR_W-1:2]) * TILE_SIZE + int'(addr[1:0]) * BANKS + int'(bank);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      expect_word[w] = '0;
      history[w].push_back('{cycle: 0, value: '0});
    end
  end

  // ==========================================================================
  //  Span driver
  // ==========================================================================
  span_t pending     [$];
  int    pending_gap [$];
  int    gap_left      = 0;
  int    valid_percent = 100;
  bit    taken;

  // A span leaves stage 1 at the first edge after it was taken at which
  // in_ready is high, and is in its write-back register two edges later.
  span_t stage1_span;
  bit    stage1_full = 1'b0;

  always @(posedge clk) begin
    cycle++;
    taken = in_valid && in_ready;
    if (rst_n && !swept && in_ready) begin
      fail("in_ready during the sweep");
    end
    if (stage1_full && in_ready) begin
      int w;
      w = int'(stage1_span.slot) * TILE_SIZE + int'(stage1_span.row);
      expect_word[w] = merge(expect_word[w], stage1_span);
      history[w].push_back('{cycle: cycle + 2, value: expect_word[w]});
      stage1_full = 1'b0;
    end
    if (taken) begin
      stage1_span = '{slot: in_slot, row: in_row, part: in_part, cov: in_cov};
      stage1_full = 1'b1;
      accepted++;
    end
  end

  always @(negedge clk) begin
    if (in_valid && !taken) begin
      in_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      in_valid <= 1'b0;
    end else if (pending.size() > 0 && pending_gap[0] > 0) begin
      gap_left = pending_gap[0] - 1;
      pending_gap[0] = 0;
      in_valid <= 1'b0;
    end else if (pending.size() > 0 && $urandom_range(99) < valid_percent) begin
      span_t span;
      span = pending.pop_front();
      void'(pending_gap.pop_front());
      in_valid <= 1'b1;
      in_slot  <= span.slot;
      in_row   <= span.row;
      in_part  <= span.part;
      in_cov   <= span.cov;
    end else begin
      in_valid <= 1'b0;
    end
  end

  // ==========================================================================
  //  Fetch driver and check
  // ==========================================================================
  // The fetch sees the word as it is in the write-back register or bank at
  // the grant, without the spans still in the stages.
  int     fetch_percent = 0;
  bit     fetch_granted;
  bit     fetch_check   = 1'b0;
  int     fetch_word;
  longint fetch_cycle;
  int     fetch_queue [$];
  int     hot_words   [$];
  int     fetch_bank_only = -1;
  int     fetch_waited    = 0;
  int     fetch_wait_max  = 0;

  function automatic logic [BANK_DATA_W-1:0] value_at(int w, longint grant);
    for (int k = history[w].size() - 1; k >= 0; k--) begin
      if (history[w][k].cycle < grant) begin
        return history[w][k].value;
      end
    end
    return '0;
  endfunction

  always @(posedge clk) begin
    fetch_granted = fetch_req && fetch_grant;
    if (fetch_check) begin
      checks++;
      if (fetch_data != value_at(fetch_word, fetch_cycle)) begin
        fail($sformatf("fetch of word %0d at cycle %0d gave %h, expected %h", fetch_word,
                       fetch_cycle, fetch_data, value_at(fetch_word, fetch_cycle)));
      end
    end
    fetch_check = fetch_granted;
    if (fetch_req && !fetch_granted) begin
      fetch_waited++;
    end else begin
      fetch_waited = 0;
    end
    if (fetch_waited > fetch_wait_max) begin
      fetch_wait_max = fetch_waited;
    end
    if (fetch_waited == 200) begin
      fail("a fetch is never served");
      $fatal(1, "store_rmw LANES=%0d FAILED", LANES);
    end
    if (fetch_granted) begin
      fetch_word  = word_of(fetch_bank, fetch_addr);
      fetch_cycle = cycle;
      fetches++;
    end
  end

  always @(negedge clk) begin
    if (fetch_req && !fetch_granted) begin
      fetch_req <= 1'b1;
    end else if (fetch_queue.size() > 0) begin
      int w;
      w = fetch_queue.pop_front();
      fetch_req  <= 1'b1;
      fetch_bank <= 3'(w % BANKS);
      fetch_addr <= BANK_ADDR_W'((w / TILE_SIZE) * 4 + (w % TILE_SIZE) / BANKS);
    end else if ($urandom_range(99) < fetch_percent) begin
      int w;
      if (hot_words.size() > 0 && $urandom_range(1) == 1) begin
        w = hot_words[$urandom_range(hot_words.size() - 1)];
      end else begin
        w = $urandom_range(WORDS - 1);
      end
      if (fetch_bank_only >= 0) begin
        w = w - (w % BANKS) + fetch_bank_only;
      end
      fetch_req  <= 1'b1;
      fetch_bank <= 3'(w % BANKS);
      fetch_addr <= BANK_ADDR_W'((w / TILE_SIZE) * 4 + (w % TILE_SIZE) / BANKS);
    end else begin
      fetch_req <= 1'b0;
    end
  end

  // ==========================================================================
  //  Stall counts
  // ==========================================================================
  int drain_stalls = 0;
  int fetch_stalls = 0;

  always @(posedge clk) begin
    if (rst_n && dut.s1_valid && dut.s1_need && !(|dut.span_go)) begin
      if (dut.drain_forced[dut.s1_bank]) begin
        drain_stalls++;
      end else begin
        fetch_stalls++;
      end
    end
  end

  // ==========================================================================
  //  Bank contents
  // ==========================================================================
  event peek_banks;

  for (genvar b = 0; b < BANKS; b++) begin : g_peek
    always @(peek_banks) begin
      for (int a = 0; a < (1 << BANK_ADDR_W); a++) begin
        int w;
        w = word_of(3'(b), BANK_ADDR_W'(a));
        checks++;
        if (dut.g_bank[b].u_bank.u_macro.mem[a] != expect_word[w]) begin
          fail($sformatf("bank %0d address %0d holds %h, expected %h", b, a,
                         dut.g_bank[b].u_bank.u_macro.mem[a], expect_word[w]));
        end
      end
    end
  end

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  function automatic logic [SPAN_W-1:0] random_cov();
    logic [SPAN_W-1:0] cov;
    for (int lane = 0; lane < LANES; lane++) begin
      cov[4*lane +: 4] = ($urandom_range(9) < 3) ? 4'd0 : 4'($urandom_range(15));
    end
    return cov;
  endfunction

  function automatic span_t random_span(int slot_pool);
    span_t span;
    span.slot = SLOT_W'($urandom_range(slot_pool - 1));
    span.row  = 5'($urandom_range(31));
    span.part = 2'($urandom_range(PARTS - 1));
    span.cov  = random_cov();
    return span;
  endfunction

  task automatic queue_span(span_t span, int gap);
    pending.push_back(span);
    pending_gap.push_back(gap);
  endtask

  task automatic wait_drained();
    while (pending.size() > 0 || in_valid) begin
      @(posedge clk);
    end
    while (!idle) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_fetches();
    while (fetch_queue.size() > 0 || fetch_req || fetch_check) begin
      @(posedge clk);
    end
  endtask

  task automatic clear_slot_of(int slot);
    int saved;
    saved         = fetch_percent;
    fetch_percent = 0;
    wait_drained();
    wait_fetches();
    @(negedge clk);
    clear_req  <= 1'b1;
    clear_slot <= SLOT_W'(slot);
    @(negedge clk);
    clear_req  <= 1'b0;
    while (!clear_done) begin
      @(posedge clk);
    end
    for (int row = 0; row < TILE_SIZE; row++) begin
      expect_word[slot * TILE_SIZE + row] = '0;
      history[slot * TILE_SIZE + row].push_back('{cycle: cycle - 1, value: '0});
    end
    fetch_percent = saved;
  endtask

  task automatic fetch_everything();
    wait_drained();
    wait_fetches();
    for (int w = 0; w < WORDS; w++) begin
      fetch_queue.push_back(w);
    end
    wait_fetches();
  endtask

  // columns of one segment, rows fastest, as the walker sends them
  task automatic queue_columns(int columns, int height, int first_part, int slot_pool, int gap);
    int part;
    int slot;
    int row;
    part = first_part;
    slot = $urandom_range(slot_pool - 1);
    row  = $urandom_range(TILE_SIZE - height);
    for (int c = 0; c < columns; c++) begin
      for (int r = 0; r < height; r++) begin
        span_t span;
        span.slot = SLOT_W'(slot);
        span.row  = 5'(row + r);
        span.part = 2'(part);
        span.cov  = random_cov();
        queue_span(span, (c == 0 && r == 0) ? gap : 0);
        hot_words.push_back(slot * TILE_SIZE + row + r);
      end
      part++;
      if (part == PARTS) begin
        part = 0;
        slot = (slot + 1 + $urandom_range(slot_pool - 2)) % slot_pool;
      end
    end
  endtask

  task automatic phase_report(string name, int stalls_before, int fetch_stalls_before);
    $display("store_rmw LANES=%0d %-24s spans %7d  write-back stalls %4d  fetch stalls %4d",
             LANES, name, accepted, drain_stalls - stalls_before, fetch_stalls - fetch_stalls_before);
  endtask

  initial begin
    int stalls_at;
    int fetch_stalls_at;
    int sweep_cycles;

    void'($urandom(SEED));

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // sweep
    sweep_cycles = 0;
    while (!swept) begin
      @(posedge clk);
      sweep_cycles++;
    end
    if (sweep_cycles < 256 || sweep_cycles > 260) begin
      fail($sformatf("sweep took %0d cycles", sweep_cycles));
    end
    fetch_everything();
    phase_report("sweep", 0, 0);

    // random spans over a few slots, with fetches and clears
    stalls_at       = drain_stalls;
    fetch_stalls_at = fetch_stalls;
    fetch_percent   = 20;
    for (int block = 0; block < 40; block++) begin
      case ($urandom_range(2))
        0:       valid_percent = 30;
        1:       valid_percent = 70;
        default: valid_percent = 100;
      endcase
      for (int n = 0; n < 500; n++) begin
        span_t span;
        span = random_span(6);
        queue_span(span, 0);
        hot_words.push_back(int'(span.slot) * TILE_SIZE + int'(span.row));
      end
      while (pending.size() > 100) begin
        @(posedge clk);
      end
      if (block % 8 == 7) begin
        clear_slot_of($urandom_range(5));
      end
      if (hot_words.size() > 2000) begin
        hot_words = hot_words[hot_words.size() - 500 : $];
      end
    end
    wait_drained();
    phase_report("random", stalls_at, fetch_stalls_at);

    // two or three spans into one word back to back
    stalls_at       = drain_stalls;
    fetch_stalls_at = fetch_stalls;
    valid_percent   = 100;
    for (int n = 0; n < 3000; n++) begin
      span_t span;
      int    repeats;
      span    = random_span(SLOTS);
      repeats = 2 + $urandom_range(1);
      for (int k = 0; k < repeats; k++) begin
        if ($urandom_range(1) == 1) begin
          span.part = 2'($urandom_range(PARTS - 1));
        end
        span.cov = random_cov();
        queue_span(span, 0);
      end
      hot_words.push_back(int'(span.slot) * TILE_SIZE + int'(span.row));
    end
    wait_drained();
    phase_report("same word", stalls_at, fetch_stalls_at);

    // Segments of walker columns, apart by a few cycles. Inside a segment
    // no write-back stall is allowed, for any column height.
    fetch_percent = 0;
    wait_fetches();
    for (int height = 1; height <= 4; height++) begin
      stalls_at       = drain_stalls;
      fetch_stalls_at = fetch_stalls;
      for (int n = 0; n < 200; n++) begin
        queue_columns(1 + $urandom_range(12), height, $urandom_range(PARTS - 1), 16, 3);
      end
      wait_drained();
      phase_report($sformatf("columns of %0d rows", height), stalls_at, fetch_stalls_at);
      if (drain_stalls != stalls_at) begin
        fail($sformatf("%0d write-back stalls in columns of %0d rows", drain_stalls - stalls_at,
                       height));
      end
    end

    // the same segments back to back, where a bank can be read twice in a row
    stalls_at       = drain_stalls;
    fetch_stalls_at = fetch_stalls;
    for (int n = 0; n < 800; n++) begin
      queue_columns(1 + $urandom_range(12), 1 + $urandom_range(3), $urandom_range(PARTS - 1), 16, 0);
    end
    wait_drained();
    phase_report("columns back to back", stalls_at, fetch_stalls_at);

    // one-row column pairs from an odd part, back to back
    stalls_at       = drain_stalls;
    fetch_stalls_at = fetch_stalls;
    for (int n = 0; n < 400; n++) begin
      queue_columns(2, 1, PARTS - 1, 16, 0);
    end
    wait_drained();
    phase_report("odd pairs back to back", stalls_at, fetch_stalls_at);

    // taller columns back to back, with fetches
    stalls_at       = drain_stalls;
    fetch_stalls_at = fetch_stalls;
    fetch_percent   = 30;
    for (int n = 0; n < 600; n++) begin
      queue_columns(1 + $urandom_range(12), 3 + $urandom_range(9), $urandom_range(PARTS - 1), 24, 0);
      if (hot_words.size() > 2000) begin
        hot_words = hot_words[hot_words.size() - 500 : $];
      end
    end
    wait_drained();
    phase_report("columns with fetches", stalls_at, fetch_stalls_at);

    // One bank read by a span in every cycle. The fetch into that bank is
    // served after waiting 8 cycles, the spans stalling for it.
    stalls_at       = drain_stalls;
    fetch_stalls_at = fetch_stalls;
    fetch_wait_max  = 0;
    fetch_bank_only = 5;
    fetch_percent   = 50;
    for (int n = 0; n < 4000; n++) begin
      span_t span;
      span      = random_span(SLOTS);
      span.row  = 5'(8 * $urandom_range(3) + fetch_bank_only);
      queue_span(span, 0);
    end
    // two words of that bank in turn, which need no read once forwarded
    for (int n = 0; n < 2000; n++) begin
      span_t span;
      span      = random_span(2);
      span.slot = SLOT_W'(n % 2);
      span.row  = 5'(fetch_bank_only);
      queue_span(span, 0);
    end
    wait_drained();
    fetch_percent   = 0;
    fetch_bank_only = -1;
    wait_fetches();
    phase_report("one bank with fetches", stalls_at, fetch_stalls_at);
    $display("store_rmw LANES=%0d longest fetch wait %0d cycles", LANES, fetch_wait_max);
    if (fetch_stalls == fetch_stalls_at) begin
      fail("no fetch took priority over the spans");
    end
    if (fetch_wait_max > 10) begin
      fail($sformatf("a fetch waited %0d cycles", fetch_wait_max));
    end

    // a slot whose words sit dirty in the write-back registers
    fetch_percent = 0;
    wait_fetches();
    for (int row = 0; row < BANKS; row++) begin
      span_t span;
      span.slot = SLOT_W'(7);
      span.row  = 5'(row);
      span.part = '0;
      span.cov  = '1;
      queue_span(span, 0);
    end
    clear_slot_of(7);

    // final contents, through the fetch port and in the banks
    fetch_everything();
    repeat (4) @(posedge clk);
    -> peek_banks;
    @(posedge clk);

    $display("store_rmw LANES=%0d: %0d spans, %0d fetches, %0d write-back stalls, %0d fetch stalls",
             LANES, accepted, fetches, drain_stalls, fetch_stalls);
    $display("store_rmw LANES=%0d: %0d passed, %0d failed", LANES, checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "store_rmw LANES=%0d FAILED", LANES);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("stuck: pending %0d in_valid %b in_ready %b idle %b s1 %b need %b go %b fetch_req %b grant %b clear_pending %b",
             pending.size(), in_valid, in_ready, idle, dut.s1_valid, dut.s1_need, dut.span_go,
             fetch_req, fetch_grant, dut.clear_pending);
    $fatal(1, "store_rmw LANES=%0d timed out", LANES);
  end

endmodule
