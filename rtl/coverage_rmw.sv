// ============================================================================
//  coverage_rmw.sv   Coverage read-modify-write over the eight banks
// ============================================================================

module coverage_rmw
  import ink_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  // spans from the tile manager
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [SLOT_W-1:0]      in_slot,
  input  logic [4:0]             in_row,
  input  logic [1:0]             in_part,
  input  logic [4*LANES-1:0]     in_cov,
  output logic                   idle,

  // slot clear and sweep
  input  logic                   clear_req,
  input  logic [SLOT_W-1:0]      clear_slot,
  output logic                   clear_done,
  output logic                   swept,

  // line fetcher
  input  logic                   fetch_req,
  input  logic [2:0]             fetch_bank,
  input  logic [BANK_ADDR_W-1:0] fetch_addr,
  output logic                   fetch_grant,
  output logic [BANK_DATA_W-1:0] fetch_data
);

  localparam int SPAN_W         = 4 * LANES;
  localparam int PARTS          = TILE_SIZE / LANES;
  localparam int NIBBLES        = BANK_DATA_W / 4;
  localparam int FETCH_PATIENCE = 8;

  // ==========================================================================
  //  Sweep after reset
  // ==========================================================================
  logic                   swept_q;
  logic [BANK_ADDR_W-1:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept_q    <= 1'b0;
      sweep_addr <= '0;
    end else if (!swept_q) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) begin
        swept_q <= 1'b1;
      end
    end
  end

  assign swept = swept_q;

  // ==========================================================================
  //  Pipeline registers
  // ==========================================================================
  logic                   s1_valid;
  logic [2:0]             s1_bank;
  logic [BANK_ADDR_W-1:0] s1_addr;
  logic [1:0]             s1_part;
  logic [SPAN_W-1:0]      s1_cov;

  logic                   s2_valid;
  logic                   s2_read;
  logic [2:0]             s2_bank;
  logic [BANK_ADDR_W-1:0] s2_addr;
  logic [1:0]             s2_part;
  logic [SPAN_W-1:0]      s2_cov;

  logic                   s3_valid;
  logic [2:0]             s3_bank;
  logic [BANK_ADDR_W-1:0] s3_addr;
  logic [1:0]             s3_part;
  logic [SPAN_W-1:0]      s3_cov;
  logic [BANK_DATA_W-1:0] s3_old;
  logic [BANK_DATA_W-1:0] merged;

  logic [BANKS-1:0]                  wb_valid;
  logic [BANKS-1:0]                  wb_dirty;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] wb_tag;
  logic [BANKS-1:0][BANK_DATA_W-1:0] wb_data;
  logic [BANKS-1:0]                  drain_forced;

  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [BANKS-1:0][BANK_DATA_W-1:0] bank_wdata;
  logic [BANKS-1:0][BANK_DATA_W-1:0] bank_rdata;

  // ==========================================================================
  //  Slot clear
  // ==========================================================================
  logic              clear_pending;
  logic              clear_active;
  logic [SLOT_W-1:0] clear_slot_q;
  logic [1:0]        clear_step;
  logic              clear_done_q;

  // the clear starts once no span is left in the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_active  <= 1'b0;
      clear_step    <= '0;
      clear_done_q  <= 1'b0;
    end else begin
      clear_done_q <= 1'b0;
      if (clear_req && !clear_pending) begin
        clear_pending <= 1'b1;
        clear_step    <= '0;
      end else if (clear_active) begin
        clear_step <= clear_step + 1'b1;
        if (&clear_step) begin
          clear_pending <= 1'b0;
          clear_active  <= 1'b0;
          clear_done_q  <= 1'b1;
        end
      end else if (clear_pending && !s1_valid && !s2_valid && !s3_valid) begin
        clear_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_req && !clear_pending) begin
      clear_slot_q <= clear_slot;
    end
  end

  assign clear_done = clear_done_q;

  // ==========================================================================
  //  Drains that cannot wait
  // ==========================================================================
  // A merged word for a bank whose register is dirty with another address
  // forces the register into the bank in the same cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_force
    assign drain_forced[b] = s3_valid && (s3_bank == 3'(b)) && wb_valid[b] && wb_dirty[b]
                             && (wb_tag[b] != s3_addr);
  end

  // ==========================================================================
  //  Bank read need of stage 1
  // ==========================================================================
  // A read that stage 2 will serve by forwarding does not use the bank: the
  // word is merging in stage 2 or 3, or sits in its write-back register and
  // stays there because stage 3 loads no other word into that register.
  logic             s1_from_s2;
  logic             s1_from_s3;
  logic [BANKS-1:0] s1_from_wb;
  logic [BANKS-1:0] span_here;
  logic             s1_need;

  assign s1_from_s2 = s2_valid && (s2_bank == s1_bank) && (s2_addr == s1_addr);
  assign s1_from_s3 = s3_valid && (s3_bank == s1_bank) && (s3_addr == s1_addr);

  for (genvar b = 0; b < BANKS; b++) begin : g_need
    assign s1_from_wb[b] = wb_valid[b] && (wb_tag[b] == s1_addr)
                           && !(s3_valid && (s3_bank == 3'(b)));
    assign span_here[b]  = s1_valid && (s1_bank == 3'(b)) && !s1_from_s2 && !s1_from_s3
                           && !s1_from_wb[b];
  end

  assign s1_need = |span_here;

  // ==========================================================================
  //  Port use per bank
  // ==========================================================================
  logic [3:0]       fetch_wait;
  logic             fetch_urgent;
  logic             fetch_open;
  logic [BANKS-1:0] fetch_in_wb;
  logic [BANKS-1:0] fetch_want;
  logic [BANKS-1:0] fetch_here;
  logic [BANKS-1:0] fetch_hold;
  logic [BANKS-1:0] span_go;

  assign fetch_urgent = (fetch_wait == 4'(FETCH_PATIENCE));
  assign fetch_open   = fetch_req && swept_q && !clear_active;

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign fetch_in_wb[b] = wb_valid[b] && (wb_tag[b] == fetch_addr);
    assign fetch_want[b]  = fetch_open && (fetch_bank == 3'(b));
    assign fetch_here[b]  = fetch_want[b] && !fetch_in_wb[b] && !drain_forced[b]
                            && (fetch_urgent || !span_here[b]);
    assign span_go[b]     = span_here[b] && !drain_forced[b] && !fetch_here[b];
    assign fetch_hold[b]  = fetch_urgent && fetch_want[b] && !fetch_in_wb[b];
  end

  // ==========================================================================
  //  Fetch port
  // ==========================================================================
  logic                   fetch_from_wb_now;
  logic                   fetch_from_wb;
  logic [2:0]             fetch_bank_q;
  logic [BANK_DATA_W-1:0] fetch_copy;
  logic                   fetch_copy_clk;

  assign fetch_from_wb_now = |(fetch_want & fetch_in_wb);
  assign fetch_grant       = fetch_from_wb_now || (|fetch_here);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait <= '0;
    end else if (!fetch_req || fetch_grant) begin
      fetch_wait <= '0;
    end else if (!fetch_urgent) begin
      fetch_wait <= fetch_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_from_wb <= 1'b0;
      fetch_bank_q  <= '0;
    end else if (fetch_grant) begin
      fetch_from_wb <= fetch_from_wb_now;
      fetch_bank_q  <= fetch_bank;
    end
  end

  clock_gate u_fetch_copy_gate (
    .clk     (clk),
    .enable  (fetch_from_wb_now),
    .test_en (test_en),
    .gclk    (fetch_copy_clk)
  );

  always_ff @(posedge fetch_copy_clk) begin
    fetch_copy <= wb_data[fetch_bank];
  end

  assign fetch_data = fetch_from_wb ? fetch_copy : bank_rdata[fetch_bank_q];

  // ==========================================================================
  //  Stage 1: address and bank read
  // ==========================================================================
  logic s1_advance;
  logic s1_load;
  logic s1_clk;

  // An urgent fetch holds every span of its bank, forwarded ones too, since
  // each of them can force a drain that would keep the fetch waiting.
  assign s1_advance = s1_valid && !fetch_hold[s1_bank] && (!s1_need || (|span_go));
  assign in_ready   = swept_q && !clear_pending && (!s1_valid || s1_advance);
  assign s1_load    = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (s1_load),
    .test_en (test_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_bank <= in_row[2:0];
    s1_addr <= {in_slot, in_row[4:3]};
    s1_part <= in_part;
    s1_cov  <= in_cov;
  end

  // ==========================================================================
  //  Stage 2: bank mux and forward
  // ==========================================================================
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_read  <= 1'b0;
    end else begin
      s2_valid <= s1_advance;
      s2_read  <= s1_need;
    end
  end

  clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_advance),
    .test_en (test_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_bank <= s1_bank;
    s2_addr <= s1_addr;
    s2_part <= s1_part;
    s2_cov  <= s1_cov;
  end

  // The word of an older span still merging wins over the write-back
  // register, which wins over the bank. Only the bank data is late here.
  logic                   s2_from_s3;
  logic                   s2_from_wb;
  logic [BANK_DATA_W-1:0] s2_word;

  assign s2_from_s3 = s3_valid && (s3_bank == s2_bank) && (s3_addr == s2_addr);
  assign s2_from_wb = wb_valid[s2_bank] && (wb_tag[s2_bank] == s2_addr);

  always_comb begin
    if (s2_from_s3) begin
      s2_word = merged;
    end else if (s2_from_wb) begin
      s2_word = wb_data[s2_bank];
    end else begin
      s2_word = bank_rdata[s2_bank];
    end
  end

  // ==========================================================================
  //  Stage 3: old word register
  // ==========================================================================
  logic s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .test_en (test_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_bank <= s2_bank;
    s3_addr <= s2_addr;
    s3_part <= s2_part;
    s3_cov  <= s2_cov;
    s3_old  <= s2_word;
  end

  // ==========================================================================
  //  Merge
  // ==========================================================================
  for (genvar j = 0; j < NIBBLES; j++) begin : g_nibble
    localparam int LANE = j % LANES;
    localparam int PART = j / LANES;

    logic [3:0] old_nibble;
    logic [3:0] new_nibble;
    logic       take_new;

    assign old_nibble = s3_old[4*j +: 4];
    assign new_nibble = s3_cov[4*LANE +: 4];
    assign take_new   = (s3_part == 2'(PART)) && (new_nibble > old_nibble);
    assign merged[4*j +: 4] = take_new ? new_nibble : old_nibble;
  end

  // ==========================================================================
  //  Write-back registers and bank ports
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic wb_load;
    logic wb_drop;
    logic zeroing;
    logic drain;
    logic through;
    logic wb_clk;
    logic [BANK_ADDR_W-1:0] tag;
    logic [BANK_DATA_W-1:0] data;

    assign wb_load = s3_valid && (s3_bank == 3'(b));
    assign wb_drop = clear_active && wb_valid[b] && (wb_tag[b][BANK_ADDR_W-1:2] == clear_slot_q);

    // Port use by priority: sweep or clear, forced drain, fetch, span read,
    // write-through, drain. A merged word is written through when the bank
    // is free, so that a register loaded in every cycle (one-row columns, all
    // in one bank) is clean at the next word and forces no drain.
    assign zeroing = !swept_q || clear_active;
    assign through = !zeroing && !drain_forced[b] && !fetch_here[b] && !span_here[b] && wb_load;
    assign drain   = !zeroing && (drain_forced[b]
                               || (!fetch_here[b] && !span_here[b] && !wb_load
                                   && wb_valid[b] && wb_dirty[b]));

    assign bank_ce[b]    = zeroing || drain || through || fetch_here[b] || span_go[b];
    assign bank_we[b]    = zeroing || drain || through;
    assign bank_wdata[b] = zeroing ? '0 : ((wb_load && !drain_forced[b]) ? merged : wb_data[b]);

    // the selects are exclusive, so the address is a flat AND-OR
    always_comb begin
      bank_addr[b] = ({BANK_ADDR_W{!swept_q}}                  & sweep_addr)
                   | ({BANK_ADDR_W{swept_q && clear_active}}   & {clear_slot_q, clear_step})
                   | ({BANK_ADDR_W{drain}}                     & wb_tag[b])
                   | ({BANK_ADDR_W{fetch_here[b]}}             & fetch_addr)
                   | ({BANK_ADDR_W{through}}                   & s3_addr)
                   | ({BANK_ADDR_W{span_go[b]}}                & s1_addr);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid[b] <= 1'b0;
        wb_dirty[b] <= 1'b0;
      end else if (wb_load) begin
        wb_valid[b] <= 1'b1;
        wb_dirty[b] <= !through;
      end else if (wb_drop) begin
        wb_valid[b] <= 1'b0;
        wb_dirty[b] <= 1'b0;
      end else if (drain) begin
        wb_dirty[b] <= 1'b0;
      end
    end

    clock_gate u_wb_gate (
      .clk     (clk),
      .enable  (wb_load),
      .test_en (test_en),
      .gclk    (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
      tag  <= s3_addr;
      data <= merged;
    end

    assign wb_tag[b]  = tag;
    assign wb_data[b] = data;

    sram_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Dirty write-back registers may stay after the stages empty. A clear
  // drops those of its slot, so a retire does not wait for them.
  assign idle = !s1_valid && !s2_valid && !s3_valid && !clear_pending;

  // ==========================================================================
  //  Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      // spans within one bank word
      assert (!in_valid || (int'(in_part) < PARTS));
      // a skipped bank read is always covered by a forward
      assert (!(s2_valid && !s2_read) || s2_from_s3 || s2_from_wb);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic [5:0] port_use;

    assign port_use = {!swept_q, swept_q && clear_active, g_bank[b].drain, fetch_here[b],
                       g_bank[b].through, span_go[b]};

    always @(posedge clk) begin
      if (rst_n) begin
        // one use of each bank port a cycle
        assert ($onehot0(port_use));
        // a dirty word is replaced only while it drains into its bank
        assert (!(wb_valid[b] && wb_dirty[b] && g_bank[b].wb_load && (wb_tag[b] != s3_addr))
                || (bank_we[b] && (bank_addr[b] == wb_tag[b]) && (bank_wdata[b] == wb_data[b])));
      end
    end
  end

endmodule
