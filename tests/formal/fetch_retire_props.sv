// ============================================================================
//  fetch_retire_props.sv   Assumptions and bounds of the fetch-retire check
// ============================================================================

module fetch_retire_props #(
  parameter FETCH_BOUND = 16,
  parameter SPAN_BOUND  = 24
) (
  input        clk,
  input        rst_n,

  // tile manager
  input [3:0]  tiles_state,
  input        own_go,
  input        op_retire,
  input        retire_hold,
  input        online,
  input        read_mapped,
  input [5:0]  read_slot,
  input [63:0] free_mask,
  input        skid_valid,
  input        look_valid,
  input [5:0]  clear_slot,

  // walker and raster array
  input        walker_active,
  input [6:0]  stage_valid,
  input [3:0]  fifo_count,
  input [3:0]  reserved,

  // read-modify-write unit
  input        clear_req,
  input        clear_pending,
  input        clear_active,
  input [1:0]  clear_step,
  input        clear_done,
  input        swept,
  input        s1_valid,
  input        s2_valid,
  input        s3_valid,

  // line fetcher
  input        map_want,
  input        map_arrive,
  input        word_valid,
  input [1:0]  field_next,
  input        word_pop,
  input        spare_valid,
  input        ask_valid,
  input        ask_load,
  input        bank_req,
  input        bank_grant,

  // spans into the read-modify-write unit
  input        store_valid,
  input        store_ready,
  input [5:0]  store_slot
);
  // tile manager states, in the order of its state_t
  localparam [3:0] ADDRESS      = 4'd2;
  localparam [3:0] MISS_DATA    = 4'd4;
  localparam [3:0] RETIRE_READ  = 4'd6;
  localparam [3:0] RETIRE_DATA  = 4'd7;
  localparam [3:0] RETIRE_WRITE = 4'd8;
  localparam [3:0] RETIRE_CLEAR = 4'd9;

  // ==========================================================================
  //  Environment
  // ==========================================================================
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The tile-map macro is cut out and returns any word. A real map names a
  // slot in a mapped field only while the slot is taken, so the tile
  // manager's own reads are held to that.
  always @* begin
    if (tiles_state == MISS_DATA || tiles_state == RETIRE_DATA) begin
      assume (!read_mapped || !free_mask[read_slot]);
    end
  end

  // ==========================================================================
  //  Retire monitor
  // ==========================================================================
  // age counts the cycles since the retire's map write, and saturates.
  localparam AGE_W   = 6;
  localparam AGE_MAX = (1 << AGE_W) - 1;

  wire              retire_write;
  reg               retired = 1'b0;
  reg [5:0]         retired_slot;
  reg [AGE_W-1:0]   age = 0;

  assign retire_write = started && rst_n && (tiles_state == RETIRE_WRITE) && own_go;

  // a core reset abandons the retire and sweeps the store
  always @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
    end else if (retire_write) begin
      retired      <= 1'b1;
      retired_slot <= clear_slot;
      age          <= 1;
    end else if (age != AGE_MAX) begin
      age <= age + 1'b1;
    end
  end

  // Map data that the fetcher holds at the retire's map write was read
  // before it. Its stale mark follows the word, spare and request registers.
  reg word_stale  = 1'b0;
  reg spare_stale = 1'b0;
  reg ask_stale   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_stale  <= 1'b0;
      spare_stale <= 1'b0;
      ask_stale   <= 1'b0;
    end else if (retire_write) begin
      word_stale  <= 1'b1;
      spare_stale <= 1'b1;
      ask_stale   <= 1'b1;
    end else begin
      if (word_pop) begin
        word_stale <= spare_valid && spare_stale;
      end else if (map_arrive && !word_valid) begin
        word_stale <= 1'b0;
      end
      if (map_arrive && (spare_valid || (word_valid && !word_pop))) begin
        spare_stale <= 1'b0;
      end
      if (ask_load) begin
        ask_stale <= word_stale;
      end
    end
  end

  // ==========================================================================
  //  Bounds
  // ==========================================================================
  wire stale_read;
  wire slot_entry;

  assign stale_read = ask_stale && bank_req && bank_grant;
  assign slot_entry = retired && store_valid && store_ready && (store_slot == retired_slot);

  always @* begin
    if (started && rst_n) begin
      fetch_bound: assert (!stale_read || (age <= FETCH_BOUND));
      span_bound:  assert (!slot_entry || (age >= SPAN_BOUND));
    end
  end

  // ==========================================================================
  //  Invariants for the induction
  // ==========================================================================
  // These restate the retire sequence and the buffer rules of the units, so
  // that the bounds close by induction. Each is proven with the bounds.
  wire [3:0] stages_busy;
  wire [4:0] in_flight;
  wire       store_quiet;
  wire       retiring;

  assign stages_busy = stage_valid[0] + stage_valid[1] + stage_valid[2] + stage_valid[3]
                     + stage_valid[4] + stage_valid[5] + stage_valid[6];
  assign in_flight   = stages_busy + fifo_count;
  assign store_quiet = !walker_active && (stage_valid == 7'd0) && (fifo_count == 4'd0)
                       && !skid_valid && !look_valid && !store_valid
                       && !s1_valid && !s2_valid && !s3_valid;
  assign retiring    = (tiles_state == ADDRESS && op_retire) || tiles_state == RETIRE_READ
                       || tiles_state == RETIRE_DATA || tiles_state == RETIRE_WRITE
                       || tiles_state == RETIRE_CLEAR;

  always @* begin
    if (started) begin
      // raster credits cover the lanes and the FIFO
      credits: assert ({1'b0, reserved} == in_flight && reserved <= 4'd9);

      // the store is held empty through a retire
      held: assert (!retiring || (retire_hold && store_quiet));
      store_swept: assert (!(online || retired) || swept);

      // slot clear, cycle by cycle after the map write
      clearing: assert ((tiles_state == RETIRE_CLEAR) == (retired && age >= 1 && age <= 7));
      clear_request: assert (clear_req == (retired && age == 1));
      clear_wait: assert (clear_pending == (retired && age >= 2 && age <= 6));
      clear_run: assert (clear_active == (retired && age >= 3 && age <= 6));
      clear_count: assert (!clear_active || clear_step == age - 3);
      clear_end: assert (clear_done == (retired && age == 7));
      retired_age: assert (!retired || age != 0);

      // one map read in flight, into a free register
      map_spare: assert (!(map_want && spare_valid) && !(map_arrive && spare_valid));
      map_restart: assert (!(map_want && map_arrive) || (!word_valid && !spare_valid));
      field_range: assert (field_next != 2'd3);
      spare_order: assert (!spare_valid || word_valid);

      // stale data only after a retire, and ahead of fresh data
      stale_owner: assert (!(ask_stale || word_stale || spare_stale) || retired);
      stale_spare: assert (!(spare_valid && spare_stale) || word_stale);
      stale_word: assert (!(word_valid && word_stale) || !ask_valid || ask_stale);
    end
  end

endmodule
