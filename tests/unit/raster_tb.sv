// ============================================================================
//  raster_tb.sv   Setup, walker and raster array against a reference
// ============================================================================

// Random descriptors go through capsule_setup, span_walker and raster_array
// with random back-pressure and walker holds. Every setup, every issued span
// and every covered span is compared with a model written here from the Ink
// overlay compositor specification, sections 4.2 to 4.5.
//
// Plusargs: +seed=N, +count=N (descriptors), +dump=FILE (descriptors and
// covered spans, for an outside cross-check).

`timescale 1ns / 1ps

module raster_tb;
  import ink_pkg::*;

  parameter int LANES = 16;

  localparam longint LAST_PIXEL = PANEL_WIDTH - 1;
  localparam longint LAST_ROW   = PANEL_HEIGHT - 1;
  localparam int     WATCHDOG   = 20000;

  // ==========================================================================
  //  Reference model
  // ==========================================================================
  typedef struct {
    longint x0;
    longint y0;
    longint dx;
    longint dy;
    longint width;
    longint color;
    longint top;
    longint bottom;
  } descriptor_t;

  typedef struct {
    longint col;
    longint row;
    longint along;
    longint across;
  } walk_t;

  typedef struct {
    longint             col;
    longint             row;
    longint             color;
    logic [4*LANES-1:0] cov;
  } covered_t;

  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    for (longint bit_value = 64'sd1 << 20; bit_value > 0; bit_value = bit_value >> 1) begin
      if ((root + bit_value) * (root + bit_value) <= value) begin
        root = root + bit_value;
      end
    end
    return root;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // pixel box before clamping
  function automatic void box(descriptor_t d, output longint px_lo, output longint px_hi,
                              output longint row_lo, output longint row_hi);
    longint half_width = (d.width + 1) >>> 1;
    longint x1         = d.x0 + d.dx;
    longint y1         = d.y0 + d.dy;
    px_lo  = floor_shift((d.x0 < x1 ? d.x0 : x1) - half_width - 16, 4);
    px_hi  = floor_shift((d.x0 > x1 ? d.x0 : x1) + half_width + 16, 4);
    row_lo = floor_shift((d.y0 < y1 ? d.y0 : y1) - half_width - 16, 4);
    row_hi = floor_shift((d.y0 > y1 ? d.y0 : y1) + half_width + 16, 4);
  endfunction

  function automatic seg_setup_t reference_setup(descriptor_t d);
    seg_setup_t setup;
    longint     length;
    longint     inverse;
    longint     dir_x;
    longint     dir_y;
    longint     px_lo;
    longint     px_hi;
    longint     row_lo;
    longint     row_hi;
    longint     col_first;
    longint     qx;
    longint     qy;
    box(d, px_lo, px_hi, row_lo, row_hi);
    length = isqrt(d.dx * d.dx + d.dy * d.dy);
    if (length == 0) begin
      dir_x = 4096;
      dir_y = 0;
    end else begin
      inverse = (64'sd1 << 22) / length;
      dir_x   = floor_shift(d.dx * inverse, 10);
      dir_y   = floor_shift(d.dy * inverse, 10);
    end
    col_first = clamp(px_lo, 0, LAST_PIXEL) / LANES;
    qx        = 16 * (col_first * LANES) + 8 - d.x0;
    qy        = 16 * d.top + 8 - d.y0;
    setup.color        = 4'(d.color);
    setup.length       = 10'(length);
    setup.width_sq     = 18'(d.width * d.width);
    setup.width_inv    = 17'((64'sd1 << 16) / d.width);
    setup.dir_x        = 14'(dir_x);
    setup.dir_y        = 14'(dir_y);
    setup.along_start  = 26'(qx * dir_x + qy * dir_y);
    setup.across_start = 26'(qy * dir_x - qx * dir_y);
    setup.col_first    = 9'(col_first);
    setup.col_last     = 9'(clamp(px_hi, 0, LAST_PIXEL) / LANES);
    setup.row_first    = 11'(d.top);
    setup.row_last     = 11'(d.bottom);
    return setup;
  endfunction

  // coverage of one pixel from the segment constants
  function automatic longint reference_coverage(descriptor_t d, longint length, longint dir_x,
                                                longint dir_y, longint px, longint py);
    longint qx;
    longint qy;
    longint a;
    longint e;
    longint t;
    longint d2;
    longint diff;
    longint c;
    if (px > LAST_PIXEL) begin
      return 0;
    end
    qx = 16 * px + 8 - d.x0;
    qy = 16 * py + 8 - d.y0;
    a  = floor_shift(qx * dir_x + qy * dir_y, 12);
    e  = floor_shift(qy * dir_x - qx * dir_y, 12);
    if (a < 0) begin
      t = a;
    end else if (a > length) begin
      t = a - length;
    end else begin
      t = 0;
    end
    e    = clamp(e, -1023, 1023);
    t    = clamp(t, -1023, 1023);
    d2   = e * e + t * t;
    diff = d.width * d.width - 4 * d2;
    if (diff < -(64'sd1 << 19)) begin
      diff = -(64'sd1 << 19);
    end
    c = floor_shift(diff * ((64'sd1 << 16) / d.width), 18) + 8;
    return clamp(c, 0, 15);
  endfunction

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  function automatic longint pick(longint low, longint high);
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    longint      px_lo;
    longint      px_hi;
    longint      row_lo;
    longint      row_hi;
    int          kind;
    forever begin
      kind    = int'($urandom_range(9));
      d.x0    = pick(0, 44200);
      d.y0    = pick(0, 32767);
      d.dx    = pick(-512, 511);
      d.dy    = pick(-512, 511);
      d.width = pick(1, 511);
      d.color = pick(0, 15);
      case (kind)
        0: begin
          d.dx = 0;
          d.dy = 0;
        end
        1: d.width = pick(0, 1) == 0 ? 1 : pick(1, 4);
        2: d.width = pick(0, 1) == 0 ? 511 : pick(480, 511);
        3: d.x0 = pick(0, 1) == 0 ? pick(0, 400) : pick(43400, 44700);
        4: d.y0 = pick(0, 1) == 0 ? pick(0, 400) : pick(32300, 32767);
        5: begin
          d.dx = pick(0, 1) == 0 ? -512 : 511;
          d.dy = pick(0, 1) == 0 ? -512 : 511;
        end
        6: begin
          d.dx = pick(-2, 2);
          d.dy = pick(-2, 2);
        end
        7: begin
          d.dx    = pick(-40, 40);
          d.dy    = pick(-40, 40);
          d.width = pick(8, 64);
        end
        default: begin
        end
      endcase
      box(d, px_lo, px_hi, row_lo, row_hi);
      if (d.width != 0 && px_hi >= 0 && px_lo <= LAST_PIXEL && row_hi >= 0 && row_lo <= LAST_ROW) begin
        break;
      end
    end

    // full window, or a part of it as the queue may leave
    d.top    = clamp(row_lo, 0, LAST_ROW);
    d.bottom = clamp(row_hi, 0, LAST_ROW);
    if (pick(0, 3) == 0) begin
      d.top    = pick(d.top, d.bottom);
      d.bottom = pick(d.top, d.bottom);
    end
    return d;
  endfunction

  function automatic logic [63:0] encode(descriptor_t d);
    return {16'(d.x0), 15'(d.y0), 10'(d.dx), 10'(d.dy), 9'(d.width), 4'(d.color)};
  endfunction

  // ==========================================================================
  //  Design
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic               in_valid;
  logic               in_ready;
  logic [63:0]        in_desc;
  logic [ROW_W-1:0]   in_top;
  logic [ROW_W-1:0]   in_bottom;
  logic               setup_valid;
  logic               setup_ready;
  seg_setup_t         setup;
  logic               hold;
  logic               issue_ok;
  logic               span_valid;
  logic [8:0]         span_col;
  logic [ROW_W-1:0]   span_row;
  logic signed [25:0] span_along;
  logic signed [25:0] span_across;
  seg_setup_t         span_setup;
  logic               walker_idle;
  logic               out_valid;
  logic               out_ready;
  logic [8:0]         out_col;
  logic [ROW_W-1:0]   out_row;
  logic [3:0]         out_color;
  logic [4*LANES-1:0] out_cov;
  logic               raster_idle;

  capsule_setup #(.LANES(LANES)) u_setup (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_desc   (in_desc),
    .in_top    (in_top),
    .in_bottom (in_bottom),
    .out_valid (setup_valid),
    .out_ready (setup_ready),
    .out_setup (setup)
  );

  span_walker #(.LANES(LANES)) u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (setup_valid),
    .in_ready    (setup_ready),
    .in_setup    (setup),
    .hold        (hold),
    .issue_ok    (issue_ok),
    .span_valid  (span_valid),
    .span_col    (span_col),
    .span_row    (span_row),
    .span_along  (span_along),
    .span_across (span_across),
    .span_setup  (span_setup),
    .idle        (walker_idle)
  );

  raster_array #(.LANES(LANES)) u_raster (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .span_valid  (span_valid),
    .span_col    (span_col),
    .span_row    (span_row),
    .span_along  (span_along),
    .span_across (span_across),
    .span_setup  (span_setup),
    .issue_ok    (issue_ok),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_col     (out_col),
    .out_row     (out_row),
    .out_color   (out_color),
    .out_cov     (out_cov),
    .idle        (raster_idle)
  );

  // ==========================================================================
  //  Expected traffic
  // ==========================================================================
  descriptor_t descriptors [$];
  seg_setup_t  expected_setups [$];
  walk_t       expected_walk [$];
  covered_t    expected_covered [$];
  logic        expected_kept [$];

  int passed;
  int failed;
  int dump_file;

  function automatic void fail(string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %0t: %s", $time, what);
      $fflush();
    end
  endfunction

  task automatic expect_descriptor(descriptor_t d);
    seg_setup_t setup_value;
    covered_t   covered;
    longint     length;
    longint     dir_x;
    longint     dir_y;
    setup_value = reference_setup(d);
    length      = longint'(setup_value.length);
    dir_x       = longint'(setup_value.dir_x);
    dir_y       = longint'(setup_value.dir_y);
    expected_setups.push_back(setup_value);
    for (longint col = longint'(setup_value.col_first); col <= longint'(setup_value.col_last); col++) begin
      for (longint row = d.top; row <= d.bottom; row++) begin
        longint qx = 16 * (col * LANES) + 8 - d.x0;
        longint qy = 16 * row + 8 - d.y0;
        expected_walk.push_back('{col, row, qx * dir_x + qy * dir_y, qy * dir_x - qx * dir_y});
        covered.col   = col;
        covered.row   = row;
        covered.color = d.color;
        for (int lane = 0; lane < LANES; lane++) begin
          covered.cov[4*lane +: 4] = 4'(reference_coverage(d, length, dir_x, dir_y,
                                                           col * LANES + lane, row));
        end
        expected_kept.push_back(covered.cov != '0);
        if (covered.cov != '0) begin
          expected_covered.push_back(covered);
        end
      end
    end
  endtask

  // ==========================================================================
  //  Checks
  // ==========================================================================
  longint issued_kept;
  longint received;
  longint throughput_stalls;
  bit     throughput_phase;

  always @(posedge clk) begin
    seg_setup_t want_setup;
    walk_t      want_walk;
    logic       kept;
    covered_t   want_covered;
    if (rst_n) begin
      // the FIFO stays within its depth, and idle means empty
      if (u_raster.count > u_raster.DEPTH) begin
        fail($sformatf("span FIFO holds %0d", u_raster.count));
      end
      if (raster_idle && issued_kept != received) begin
        fail("raster array idle with spans in flight");
      end
      if (!raster_idle && issued_kept == received && u_raster.stage_valid == '0 && !out_valid) begin
        fail("raster array busy while empty");
      end
      if (walker_idle && span_valid) begin
        fail("walker idle while issuing");
      end

      // setup hand-over to the walker
      if (setup_valid && setup_ready) begin
        if (hold) begin
          fail("walker started a segment while held");
        end
        if (expected_setups.size() == 0) begin
          fail("unexpected setup");
        end else begin
          want_setup = expected_setups.pop_front();
          if (setup !== want_setup) begin
            fail($sformatf("setup %h, expected %h", setup, want_setup));
          end else begin
            passed++;
          end
        end
      end

      // issued spans: order, exact terms and the segment's constants
      if (span_valid) begin
        if (expected_walk.size() == 0) begin
          fail("unexpected span");
        end else begin
          want_walk = expected_walk.pop_front();
          kept      = expected_kept.pop_front();
          issued_kept += kept ? 1 : 0;
          if (longint'(span_col) != want_walk.col || longint'(span_row) != want_walk.row
              || longint'(span_along) != want_walk.along
              || longint'(span_across) != want_walk.across) begin
            fail($sformatf("span col %0d row %0d along %0d across %0d, expected %0d %0d %0d %0d",
                           span_col, span_row, span_along, span_across,
                           want_walk.col, want_walk.row, want_walk.along, want_walk.across));
          end else begin
            passed++;
          end
        end
      end

      // covered spans
      if (out_valid && out_ready) begin
        received++;
        if (expected_covered.size() == 0) begin
          fail("unexpected covered span");
        end else begin
          want_covered = expected_covered.pop_front();
          if (longint'(out_col) != want_covered.col || longint'(out_row) != want_covered.row
              || longint'(out_color) != want_covered.color || out_cov !== want_covered.cov) begin
            fail($sformatf("covered col %0d row %0d color %0d cov %h, expected %0d %0d %0d %h",
                           out_col, out_row, out_color, out_cov, want_covered.col,
                           want_covered.row, want_covered.color, want_covered.cov));
          end else begin
            passed++;
          end
          if (dump_file != 0) begin
            $fdisplay(dump_file, "S %0d %0d %0d %h", out_col, out_row, out_color, out_cov);
          end
        end
      end

      // with no back-pressure the walker never waits for a credit
      if (throughput_phase && !walker_idle && !issue_ok) begin
        throughput_stalls++;
      end
    end
  end

  // ==========================================================================
  //  Sequence
  // ==========================================================================
  int     seed;
  int     count;
  string  dump_name;
  longint cycle;
  longint last_progress;

  initial begin
    descriptor_t d;
    int          ready_mode;
    int          mode_left;
    int          hold_left;

    seed  = 1;
    count = 2000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    dump_file = 0;
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end
    void'($urandom(seed));

    // fixed cases first: dots, widths 1 and 511, longest segment, edges
    descriptors.push_back('{x0: 1000, y0: 1000, dx: 0, dy: 0, width: 1, color: 3, top: 0, bottom: 0});
    descriptors.push_back('{x0: 20000, y0: 9000, dx: 0, dy: 0, width: 511, color: 5, top: 0, bottom: 0});
    descriptors.push_back('{x0: 30000, y0: 20000, dx: -512, dy: -512, width: 511, color: 7, top: 0, bottom: 0});
    descriptors.push_back('{x0: 0, y0: 0, dx: -512, dy: 100, width: 40, color: 1, top: 0, bottom: 0});
    descriptors.push_back('{x0: 43695, y0: 32767, dx: 511, dy: 511, width: 100, color: 2, top: 0, bottom: 0});
    descriptors.push_back('{x0: 43700, y0: 16000, dx: 1, dy: 0, width: 2, color: 9, top: 0, bottom: 0});
    descriptors.push_back('{x0: 12345, y0: 23456, dx: 0, dy: -1, width: 1, color: 15, top: 0, bottom: 0});
    foreach (descriptors[i]) begin
      longint px_lo;
      longint px_hi;
      longint row_lo;
      longint row_hi;
      box(descriptors[i], px_lo, px_hi, row_lo, row_hi);
      descriptors[i].top    = clamp(row_lo, 0, LAST_ROW);
      descriptors[i].bottom = clamp(row_hi, 0, LAST_ROW);
    end
    while (descriptors.size() < count) begin
      descriptors.push_back(random_descriptor());
    end
    foreach (descriptors[i]) begin
      expect_descriptor(descriptors[i]);
      if (dump_file != 0) begin
        $fdisplay(dump_file, "D %0d %0d %0d %0d %0d %0d %0d %0d", descriptors[i].x0,
                  descriptors[i].y0, descriptors[i].dx, descriptors[i].dy, descriptors[i].width,
                  descriptors[i].color, descriptors[i].top, descriptors[i].bottom);
      end
    end
    $display("raster_tb LANES=%0d seed=%0d: %0d descriptors, %0d spans, %0d covered",
             LANES, seed, descriptors.size(), expected_walk.size(), expected_covered.size());

    cycle             = 0;
    passed            = 0;
    failed            = 0;
    issued_kept       = 0;
    received          = 0;
    throughput_stalls = 0;
    throughput_phase  = 1'b1;
    rst_n             = 1'b0;
    in_valid          = 1'b0;
    in_desc           = '0;
    in_top            = '0;
    in_bottom         = '0;
    hold              = 1'b0;
    out_ready         = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    fork
      // descriptors in order, with gaps
      begin
        foreach (descriptors[i]) begin
          if (pick(0, 7) == 0) begin
            repeat (int'(pick(1, 40))) @(posedge clk);
            #0.1;
          end
          in_valid  = 1'b1;
          in_desc   = encode(descriptors[i]);
          in_top    = ROW_W'(descriptors[i].top);
          in_bottom = ROW_W'(descriptors[i].bottom);
          while (!in_ready) begin
            @(posedge clk);
            #0.1;
          end
          @(posedge clk);
          #0.1;
          in_valid = 1'b0;
        end
      end

      // back-pressure and holds, none in the first tenth
      begin
        ready_mode = 0;
        mode_left  = 0;
        hold_left  = 0;
        out_ready  = 1'b1;
        while (expected_covered.size() != 0 || expected_walk.size() != 0) begin
          @(posedge clk);
          #0.1;
          cycle++;
          if (throughput_phase && descriptors.size() - expected_setups.size() > count / 10) begin
            throughput_phase = 1'b0;
          end
          if (throughput_phase) begin
            continue;
          end
          if (mode_left == 0) begin
            ready_mode = int'(pick(0, 4));
            mode_left  = int'(ready_mode == 4 ? pick(50, 3000) : pick(20, 400));
          end
          mode_left--;
          case (ready_mode)
            0: out_ready = 1'b1;
            1: out_ready = pick(0, 1) == 1;
            2: out_ready = pick(0, 9) == 0;
            3: out_ready = pick(0, 9) != 0;
            default: out_ready = 1'b0;
          endcase
          if (hold_left != 0) begin
            hold_left--;
            hold = hold_left != 0;
          end else if (pick(0, 999) == 0) begin
            hold_left = int'(pick(1, 300));
            hold      = 1'b1;
          end
        end
        out_ready = 1'b1;
        hold      = 1'b0;
      end

      // watchdog
      begin
        last_progress = 0;
        forever begin
          @(posedge clk);
          last_progress++;
          if (out_valid && out_ready || span_valid || setup_valid && setup_ready) begin
            last_progress = 0;
          end
          if (last_progress > WATCHDOG) begin
            fail("no progress");
            break;
          end
          if (expected_covered.size() == 0 && expected_walk.size() == 0
              && expected_setups.size() == 0) begin
            break;
          end
        end
      end
    join

    repeat (20) @(posedge clk);
    if (!walker_idle || !raster_idle || out_valid || setup_valid || !in_ready) begin
      fail("not idle at the end");
    end
    if (expected_setups.size() != 0 || expected_walk.size() != 0 || expected_covered.size() != 0) begin
      fail($sformatf("left over: %0d setups, %0d spans, %0d covered", expected_setups.size(),
                     expected_walk.size(), expected_covered.size()));
    end
    if (throughput_stalls != 0) begin
      fail($sformatf("%0d credit stalls with out_ready high", throughput_stalls));
    end else begin
      passed++;
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("raster_tb LANES=%0d seed=%0d: %0d received in %0d cycles", LANES, seed, received, cycle);
    $display("raster_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
