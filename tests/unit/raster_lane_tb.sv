// ============================================================================
//  raster_lane_tb.sv   All sixteen lanes near the capsule edge
// ============================================================================

// Each lane gets its own terms every cycle a span is valid, chosen so that
// most pixels fall near the capsule edge, where every bit of the product
// matters. Stage loads follow random gaps as in the raster array, and the
// segment constants travel beside the lanes in the same way.
//
// Plusargs: +seed=N, +cycles=N.

`timescale 1ns / 1ps

module raster_lane_tb;

  localparam int LANES  = 16;
  localparam int STAGES = 7;

  // ==========================================================================
  //  Reference coverage from the lane's terms
  // ==========================================================================
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint reference_coverage(longint along, longint across, longint length,
                                                longint width);
    longint a;
    longint e;
    longint t;
    longint diff;
    a = along >>> 12;
    e = across >>> 12;
    if (a < 0) begin
      t = a;
    end else if (a > length) begin
      t = a - length;
    end else begin
      t = 0;
    end
    e    = clamp(e, -1023, 1023);
    t    = clamp(t, -1023, 1023);
    diff = width * width - 4 * (e * e + t * t);
    if (diff < -(64'sd1 << 19)) begin
      diff = -(64'sd1 << 19);
    end
    return clamp(((diff * ((64'sd1 << 16) / width)) >>> 18) + 8, 0, 15);
  endfunction

  function automatic longint pick(longint low, longint high);
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  // ==========================================================================
  //  Lanes
  // ==========================================================================
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                     span_valid;
  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0]        stage_load;
  logic signed [13:0]       dir_x;
  logic signed [13:0]       dir_y;
  logic signed [25:0]       along [LANES];
  logic signed [25:0]       across [LANES];
  logic [9:0]               length_q [STAGES];
  logic [17:0]              width_sq_q [STAGES];
  logic [16:0]              width_inv_q [STAGES];
  logic [LANES-1:0]         in_panel_q [STAGES];
  logic [3:0]               coverage [LANES];
  logic [9:0]               length;
  logic [8:0]               width;
  logic [LANES-1:0]         in_panel;

  assign stage_load = {stage_valid[STAGES-2:0], span_valid};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    raster_lane #(.LANE(lane)) u_lane (
      .clk        (clk),
      .test_en    (1'b0),
      .stage_load (stage_load),
      .along      (along[lane]),
      .across     (across[lane]),
      .dir_x      (dir_x),
      .dir_y      (dir_y),
      .length     (length_q[0]),
      .width_sq   (width_sq_q[2]),
      .width_inv  (width_inv_q[3]),
      .in_panel   (in_panel_q[5][lane]),
      .coverage   (coverage[lane])
    );
  end

  // constants beside the lanes, as the raster array carries them
  always @(posedge clk) begin
    stage_valid <= stage_load;
    for (int stage = STAGES - 1; stage >= 0; stage--) begin
      if (stage_load[stage]) begin
        length_q[stage]    <= stage == 0 ? length : length_q[stage-1];
        width_sq_q[stage]  <= stage == 0 ? 18'(width) * 18'(width) : width_sq_q[stage-1];
        width_inv_q[stage] <= stage == 0 ? 17'(65536 / width) : width_inv_q[stage-1];
        in_panel_q[stage]  <= stage == 0 ? in_panel : in_panel_q[stage-1];
      end
    end
  end

  // ==========================================================================
  //  Expected coverage, in issue order
  // ==========================================================================
  typedef logic [4*LANES-1:0] span_coverage_t;

  span_coverage_t expected [$];
  int             passed;
  int             failed;

  always @(posedge clk) begin
    span_coverage_t want;
    span_coverage_t seen;
    if (stage_valid[STAGES-1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        seen[4*lane +: 4] = coverage[lane];
      end
      if (expected.size() == 0) begin
        failed++;
        $display("FAIL %0t: unexpected output", $time);
      end else begin
        want = expected.pop_front();
        if (seen !== want) begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL %0t: coverage %h, expected %h", $time, seen, want);
          end
        end else begin
          passed++;
        end
      end
    end
  end

  // ==========================================================================
  //  Clock gating
  // ==========================================================================
  // The terms change at random while no span is valid, so a first-stage
  // register that is not held by its clock gate shows up here.
  int held_checks;

  always @(posedge clk) begin
    logic [13:0] held;
    if (!stage_load[0]) begin
      held = g_lane[LANES-1].u_lane.along_1;
      #0.2;
      held_checks++;
      if (g_lane[LANES-1].u_lane.along_1 !== held) begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %0t: stage 1 loaded without a valid span", $time);
        end
      end
    end
  end

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  int seed;
  int cycles;

  initial begin
    span_coverage_t want;
    longint         step_x;
    longint         step_y;
    longint         reach;
    longint         a;
    longint         e;

    seed   = 1;
    cycles = 200000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    passed      = 0;
    failed      = 0;
    held_checks = 0;
    span_valid  = 1'b0;
    stage_valid = '0;
    repeat (3) @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #0.1;
      span_valid = pick(0, 9) < 7;
      if (span_valid) begin
        width    = 9'(pick(0, 3) == 0 ? pick(1, 8) : pick(1, 511));
        length   = 10'(pick(0, 3) == 0 ? 0 : pick(0, 724));
        dir_x    = 14'(pick(-4096, 4096));
        dir_y    = 14'(pick(-4096, 4096));
        in_panel = LANES'($urandom) | LANES'($urandom);
        step_x   = 16 * longint'(dir_x);
        step_y   = 16 * longint'(dir_y);
        reach    = longint'(width) / 2 + 48;
        for (int lane = 0; lane < LANES; lane++) begin
          longint lane_along;
          longint lane_across;
          if (pick(0, 7) == 0) begin
            a = pick(-2000, 2000);
            e = pick(-2000, 2000);
          end else begin
            a = pick(-reach, longint'(length) + reach);
            e = pick(-reach, reach);
          end
          lane_along  = a * 4096 + pick(0, 4095);
          lane_across = e * 4096 + pick(0, 4095);
          along[lane]  = 26'(lane_along - lane * step_x);
          across[lane] = 26'(lane_across + lane * step_y);
          want[4*lane +: 4] = in_panel[lane]
                            ? 4'(reference_coverage(lane_along, lane_across, longint'(length),
                                                    longint'(width)))
                            : 4'd0;
        end
        expected.push_back(want);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          along[lane]  = 26'($urandom);
          across[lane] = 26'($urandom);
        end
      end
      @(posedge clk);
    end
    #0.1;
    span_valid = 1'b0;
    repeat (STAGES + 2) @(posedge clk);

    if (expected.size() != 0) begin
      failed++;
      $display("FAIL: %0d spans never came out", expected.size());
    end
    if (held_checks == 0) begin
      failed++;
      $display("FAIL: no cycle without a span");
    end
    $display("raster_lane_tb seed=%0d: %0d spans through %0d lanes, %0d idle cycles held",
             seed, passed, LANES, held_checks);
    $display("raster_lane_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
