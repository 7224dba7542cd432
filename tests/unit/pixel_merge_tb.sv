// ============================================================================
//  pixel_merge_tb.sv   Pixel pipeline unit test with a fake line buffer
// ============================================================================

`timescale 1ns / 1ps

module pixel_merge_tb;

  import ink_pkg::*;

  // ==========================================================================
  //  Clock, reset and checks
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   passed = 0;
  int   failed = 0;
  int   fail_prints = 0;

  always #1.417 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (fail_prints < 40) begin
        fail_prints++;
        $display("FAIL: %s (time %0t)", what, $time);
      end
    end
  endtask

  // ==========================================================================
  //  Devices under test, wired as in the top level
  // ==========================================================================
  logic [59:0]                         base_pix = '0;
  logic                                base_de = 1'b0;
  logic                                base_hsync = 1'b0;
  logic                                base_vsync = 1'b0;
  logic [59:0]                         comp_pix;
  logic                                comp_de;
  logic                                comp_hsync;
  logic                                comp_vsync;
  logic                                de_q;
  logic                                hsync_q;
  logic                                vsync_q;
  logic [LINE_W-1:0]                   line_gray;
  logic                                frame_load;
  logic [2*LINE_W-1:0]                 frame_info;
  logic [LINE_W-1:0]                   line_index;
  logic                                index_valid;
  logic                                core_ok = 1'b1;
  logic                                blend_enable = 1'b1;
  logic                                pal_valid = 1'b0;
  logic [PALETTE_W-1:0]                pal_pending = '0;
  logic                                fill_valid = 1'b0;
  logic [LINE_W:0]                     fill_tag = '0;
  logic [LB_MACROS-1:0]                lb_read_en;
  logic [LB_MACROS-1:0][LB_ADDR_W-1:0] lb_read_addr;
  logic [LB_MACROS-1:0][LB_DATA_W-1:0] lb_read_data;

  line_counter u_lines (
    .clk         (clk),
    .rst_n       (rst_n),
    .de          (de_q),
    .hsync       (hsync_q),
    .vsync       (vsync_q),
    .line_gray   (line_gray),
    .frame_load  (frame_load),
    .frame_info  (frame_info),
    .frame_busy  (1'b0),
    .line_index  (line_index),
    .index_valid (index_valid)
  );

  pixel_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .base_pix     (base_pix),
    .base_de      (base_de),
    .base_hsync   (base_hsync),
    .base_vsync   (base_vsync),
    .comp_pix     (comp_pix),
    .comp_de      (comp_de),
    .comp_hsync   (comp_hsync),
    .comp_vsync   (comp_vsync),
    .de_q         (de_q),
    .hsync_q      (hsync_q),
    .vsync_q      (vsync_q),
    .line_index   (line_index),
    .index_valid  (index_valid),
    .core_ok      (core_ok),
    .blend_enable (blend_enable),
    .pal_valid    (pal_valid),
    .pal_pending  (pal_pending),
    .fill_valid   (fill_valid),
    .fill_tag     (fill_tag),
    .lb_read_en   (lb_read_en),
    .lb_read_addr (lb_read_addr),
    .lb_read_data (lb_read_data)
  );

  // ==========================================================================
  //  Line buffer
  // ==========================================================================
  // Data comes the clock after a read and is noise on every other clock, so
  // the pipeline cannot lean on the macro holding its output.
  logic [63:0] lb_mem [3][128];
  int          reads = 0;

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (lb_read_en[m]) begin
        reads++;
        check(lb_read_addr[m][5:0] <= 6'd58, $sformatf("read of row %0d", lb_read_addr[m][5:0]));
        lb_read_data[m] <= lb_mem[m][lb_read_addr[m]];
      end else begin
        lb_read_data[m] <= {$urandom, $urandom};
      end
    end
  end

  function automatic int hash(input int a, input int b);
    int x;
    x = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15) * 32'h85EB_CA6B;
    x = x ^ (x >>> 13);
    x = x * 32'hC2B2_AE35;
    hash = x ^ (x >>> 16);
  endfunction

  // coverage of pixel p in a fetched line, with 0 and 15 common
  function automatic logic [3:0] coverage_of(input int serial, input int p);
    int v;
    if (p >= PANEL_WIDTH) begin
      return 4'd15;
    end
    v = (hash(serial, p) & 32'h7FFF_FFFF) % 24;
    if (v >= 20) begin
      return 4'd0;
    end else if (v >= 16) begin
      return 4'd15;
    end
    return 4'(v);
  endfunction

  function automatic logic [3:0] color_of(input int serial, input int tile);
    return 4'(hash(serial + 77, tile));
  endfunction

  // writes line n of a fetch into half n mod 2
  task automatic write_line(input int serial, input int n);
    logic half;
    half = 1'(n % 2);
    for (int w = 0; w < LB_COVERAGE_WORDS; w++) begin
      logic [63:0] word;
      for (int i = 0; i < 16; i++) begin
        word[4*i +: 4] = coverage_of(serial, 16 * w + i);
      end
      lb_mem[w % 3][{half, 6'(w / 3)}] = word;
    end
    for (int c = 0; c < LB_COLOR_WORDS; c++) begin
      logic [63:0] word;
      for (int i = 0; i < 16; i++) begin
        word[4*i +: 4] = color_of(serial, 16 * c + i);
      end
      lb_mem[(171 + c) % 3][{half, 6'((171 + c) / 3)}] = word;
    end
  endtask

  function automatic logic [3:0] nibble(input int word, input logic half, input int position);
    logic [63:0] data;
    data = lb_mem[word % 3][{half, 6'(word / 3)}];
    return data[4*position +: 4];
  endfunction

  // ==========================================================================
  //  Reference model
  // ==========================================================================
  logic [15:0][29:0] palette_active = '0;
  logic [15:0][29:0] palette_pending = '0;
  logic              palette_new = 1'b0;
  logic [1:0]        tag_valid = '0;
  logic [11:0]       tag_line [2];
  logic              started = 1'b0;
  logic              armed = 1'b0;
  logic              frame_blend = 1'b0;
  logic              line_blend = 1'b0;
  logic              de_prev = 1'b0;
  logic              vsync_prev = 1'b0;
  int                pair = 0;
  int                frame_line = 0;

  // expected outputs by the edge that samples the input
  logic [59:0]       expect_pix [int];
  logic [2:0]        expect_sync [int];
  logic              reset_edge [int];
  int                edge_count = 0;
  int                blended_pairs = 0;
  int                bypassed_pairs = 0;
  int                blended_lines = 0;
  int                bypassed_lines = 0;
  int                checked = 0;

  function automatic logic [9:0] blend_channel(input logic [9:0] paint, input logic [9:0] base,
                                               input logic [3:0] alpha);
    int sum;
    sum = int'(paint) * int'(alpha) + int'(base) * (15 - int'(alpha)) + 7;
    return 10'((sum * 4369) >> 16);
  endfunction

  // state after the edge that samples these values, and the output for them
  task automatic model_sample(input logic de, input logic hsync, input logic vsync, input logic [59:0] pix);
    int sample;
    sample = edge_count + 1;
    if (!rst_n) begin
      tag_valid       = '0;
      started         = 1'b0;
      armed           = 1'b0;
      frame_blend     = 1'b0;
      de_prev         = 1'b0;
      vsync_prev      = 1'b0;
      palette_active  = '0;
      palette_new     = 1'b0;
      expect_pix[sample]  = pix;
      expect_sync[sample] = 3'b000;
      return;
    end

    if (de && !de_prev) begin
      if (armed) begin
        armed       = 1'b0;
        started     = 1'b1;
        frame_blend = blend_enable;
      end
      line_blend = started & frame_blend & tag_valid[frame_line % 2]
                 & (tag_line[frame_line % 2] == 12'(frame_line));
      if ($test$plusargs("trace")) begin
        $display("sample %0d frame %0d line %0d blend %0d", sample, frame_count, frame_line, line_blend);
      end
      if (line_blend) begin
        blended_lines++;
      end else begin
        bypassed_lines++;
      end
      pair = 0;
    end else if (de) begin
      pair++;
    end
    if (vsync && !vsync_prev) begin
      armed = 1'b1;
      if (palette_new) begin
        palette_active = palette_pending;
        palette_new    = 1'b0;
      end
    end
    de_prev    = de;
    vsync_prev = vsync;

    expect_pix[sample]  = pix;
    expect_sync[sample] = {vsync, hsync, de};
    if (de && line_blend && (pair < PANEL_WIDTH / 2)) begin
      logic       half;
      logic [3:0] color;
      half  = 1'(frame_line % 2);
      color = nibble(171 + pair / 256, half, (pair / 16) % 16);
      for (int k = 0; k < 2; k++) begin
        int         p;
        logic [3:0] alpha;
        p     = 2 * pair + k;
        alpha = nibble(p / 16, half, p % 16);
        for (int c = 0; c < 3; c++) begin
          expect_pix[sample][30*k + 10*c +: 10] =
            blend_channel(palette_active[color][10*c +: 10], pix[30*k + 10*c +: 10], alpha);
        end
      end
      blended_pairs++;
    end else if (de) begin
      bypassed_pairs++;
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    reset_edge[edge_count] = !rst_n;
  end

  // comp_* after edge m carry the input sampled at edge m - 5, and are low
  // while the synchronized reset is low
  always @(negedge clk) begin
    int sample;
    sample = edge_count - 5;
    if ((reset_edge.exists(edge_count) && reset_edge[edge_count]) || !rst_n) begin
      check({comp_pix, comp_de, comp_hsync, comp_vsync} == '0, "comp_* low in reset");
    end else if (expect_pix.exists(sample)) begin
      checked++;
      check(comp_pix == expect_pix[sample],
            $sformatf("pixels %h, expected %h (sample %0d)", comp_pix, expect_pix[sample], sample));
      check({comp_vsync, comp_hsync, comp_de} == expect_sync[sample],
            $sformatf("syncs %b, expected %b (sample %0d)", {comp_vsync, comp_hsync, comp_de},
                      expect_sync[sample], sample));
    end
    if (expect_pix.exists(sample)) begin
      expect_pix.delete(sample);
      expect_sync.delete(sample);
    end
  end

  // ==========================================================================
  //  Fake core: fetch schedule and fill tags
  // ==========================================================================
  // The beam moves to line B at its hsync, and line B + 1 is fetched, or line
  // 0 when B + 1 is the known line count of the last frame. The beam is valid
  // from the first frame start after a reset of either side.
  logic beam_valid = 1'b0;
  logic core_armed = 1'b0;
  int   known_lines = 0;
  int   start_lines = -1;
  int   hsync_lines = 0;
  int   fetch_serial = 1;
  logic late_pending = 1'b0;
  logic late_now = 1'b0;
  int   late_line = 0;

  task automatic fill(input int n, input logic wrong);
    write_line(fetch_serial, n);
    fetch_serial++;
    fill_valid = 1'b1;
    fill_tag   = {1'(n % 2), wrong ? 12'(n + 2) : 12'(n)};
    tag_valid[n % 2] = 1'b1;
    tag_line[n % 2]  = fill_tag[11:0];
  endtask

  // ==========================================================================
  //  Events on chosen lines
  // ==========================================================================
  typedef enum {
    EVENT_SKIP_FILL,
    EVENT_WRONG_TAG,
    EVENT_LATE_FILL,
    EVENT_PALETTE,
    EVENT_BLEND,
    EVENT_CORE_DOWN,
    EVENT_CORE_UP,
    EVENT_PIXEL_RESET
  } event_kind_t;

  typedef struct {
    int          frame_number;
    int          line_number;
    event_kind_t kind;
    int          value;
  } line_event_t;

  line_event_t events[$];
  int          frame_count = 0;

  task automatic at_line(input int frame_number, input int line_number, input event_kind_t kind,
                         input int value);
    line_event_t e;
    e.frame_number = frame_number;
    e.line_number  = line_number;
    e.kind         = kind;
    e.value        = value;
    events.push_back(e);
  endtask

  function automatic logic has_event(input event_kind_t kind, output int value);
    foreach (events[i]) begin
      if (events[i].frame_number == frame_count && events[i].line_number == frame_line
          && events[i].kind == kind) begin
        value = events[i].value;
        return 1'b1;
      end
    end
    value = 0;
    return 1'b0;
  endfunction

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  function automatic logic [9:0] channel_value(input int seed);
    int v;
    v = (hash(seed, 5) & 32'h7FFF_FFFF) % 1100;
    if (v >= 1050) begin
      return 10'd1023;
    end else if (v >= 1024) begin
      return 10'd0;
    end
    return 10'(v);
  endfunction

  int   cycle = 0;
  logic reset_level = 1'b0;

  // inputs and reset for the next edge, driven just after an edge
  task automatic step(input logic de, input logic hsync, input logic vsync);
    logic [59:0] pix;
    @(posedge clk);
    #0.2;
    cycle++;
    rst_n = ~reset_level;
    fill_valid = 1'b0;
    pal_valid  = 1'b0;
    for (int c = 0; c < 6; c++) begin
      pix[10*c +: 10] = channel_value(cycle * 8 + c);
    end
    model_sample(de, hsync, vsync, pix);
    base_pix   = pix;
    base_de    = de;
    base_hsync = hsync;
    base_vsync = vsync;
  endtask

  task automatic send_palette(input int seed);
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 3; c++) begin
        palette_pending[i][10*c +: 10] = channel_value(seed * 64 + i * 3 + c);
      end
    end
    palette_new = 1'b1;
    pal_pending = palette_pending;
    pal_valid   = 1'b1;
  endtask

  // one line: hsync for two clocks, then back porch, pairs and front porch
  task automatic line(input logic active, input int pairs, input int front, input int back,
                      input logic vsync_level);
    int   fill_at;
    int   fill_line;
    int   value;
    int   middle;
    int   blank;
    int   reset_at;
    logic skip;
    logic wrong;
    logic late;

    // beam moves to this line
    fill_at   = -1;
    fill_line = 0;
    if (beam_valid && core_ok) begin
      fill_at   = $urandom_range(2, (back + pairs - 1 < 40) ? back + pairs - 1 : 40);
      fill_line = (known_lines != 0 && frame_line + 1 == known_lines) ? 0 : frame_line + 1;
    end
    late_now     = late_pending;
    late_pending = 1'b0;
    skip   = has_event(EVENT_SKIP_FILL, value);
    wrong  = has_event(EVENT_WRONG_TAG, value);
    late   = has_event(EVENT_LATE_FILL, value);
    middle = back + pairs / 2;
    blank  = back + pairs + 1;
    reset_at = has_event(EVENT_PIXEL_RESET, value) ? middle : -100;

    for (int c = 0; c < back + pairs + front; c++) begin
      if (c == reset_at) begin
        reset_level = 1'b1;
      end
      if (c == reset_at + 8) begin
        reset_level  = 1'b0;
        beam_valid   = 1'b0;
        core_armed   = 1'b0;
        known_lines  = 0;
        start_lines  = -1;
        late_pending = 1'b0;
        late_now     = 1'b0;
        fill_at      = -1;
      end
      step(active && (c >= back) && (c < back + pairs), c < 2, vsync_level);
      if (c == 0) begin
        hsync_lines++;
      end

      // fill of the next line, with its fault if any
      if (c == fill_at && core_ok) begin
        if (late) begin
          late_pending = 1'b1;
          late_line    = fill_line;
        end else if (!skip) begin
          fill(fill_line, wrong);
        end
      end
      if (late_now && c == back + 3 && core_ok) begin
        fill(late_line, 1'b0);
        late_now = 1'b0;
      end

      // palette and blend enable change in the middle of a line
      if (c == middle && has_event(EVENT_PALETTE, value)) begin
        send_palette(value);
      end
      if (c == middle && has_event(EVENT_BLEND, value)) begin
        blend_enable = 1'(value);
      end

      // the core leaves or enters reset in blanking
      if (c == blank && has_event(EVENT_CORE_DOWN, value)) begin
        core_ok      = 1'b0;
        tag_valid    = '0;
        beam_valid   = 1'b0;
        late_pending = 1'b0;
      end
      if (c == blank && has_event(EVENT_CORE_UP, value)) begin
        core_ok = 1'b1;
      end
    end
  endtask

  // A active lines out of L, vsync on the second and third blank lines
  task automatic frame(input int active, input int lines, input int pairs, input int front,
                       input int back, input int first_line);
    for (int k = first_line; k < lines; k++) begin
      frame_line = k;
      if (k == 0 && core_armed) begin
        // frame start and line count as they reach the core
        known_lines = (start_lines >= 0) ? hsync_lines - start_lines : 0;
        start_lines = hsync_lines;
        beam_valid  = core_ok;
        core_armed  = 1'b0;
      end
      line(k < active, pairs, front, back, (k == active + 1) || (k == active + 2));
      if (k == active + 1 && !reset_level) begin
        core_armed = 1'b1;
      end
    end
    frame_count++;
  endtask

  initial begin
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 128; a++) begin
        lb_mem[m][a] = {$urandom, $urandom};
      end
    end
    tag_line[0] = '0;
    tag_line[1] = '0;
    reset_level = 1'b1;
    repeat (4) begin
      step(1'b0, 1'b0, 1'b0);
    end
    reset_level = 1'b0;

    // palettes, including two commits in one frame
    at_line(0, 10, EVENT_PALETTE, 1);
    at_line(3, 4, EVENT_PALETTE, 2);
    at_line(6, 2, EVENT_PALETTE, 3);
    at_line(6, 9, EVENT_PALETTE, 4);

    // blend disabled for frames 5 and 6, changed in mid-frame
    at_line(4, 6, EVENT_BLEND, 0);
    at_line(6, 6, EVENT_BLEND, 1);

    // fill faults
    at_line(7, 3, EVENT_SKIP_FILL, 0);
    at_line(7, 6, EVENT_WRONG_TAG, 0);
    at_line(8, 4, EVENT_LATE_FILL, 0);

    // core reset for two lines
    at_line(9, 5, EVENT_CORE_DOWN, 0);
    at_line(9, 7, EVENT_CORE_UP, 0);

    // pixel reset in the middle of a line, then the palette resent
    at_line(14, 5, EVENT_PIXEL_RESET, 0);
    at_line(14, 9, EVENT_PALETTE, 5);

    // joined in mid-frame, then frames of short lines with 8 blank clocks
    frame(12, 17, 24, 6, 2, 7);
    for (int f = 1; f < 12; f++) begin
      frame(12, 17 + 2 * (f % 3 == 1 ? 1 : 0), 24, 6, 2, 0);
    end

    // lines longer than 256 pairs and longer than the panel
    frame(6, 11, 300, 5, 3, 0);
    frame(6, 11, 300, 5, 3, 0);
    frame(12, 17, 24, 6, 2, 0);
    frame(12, 17, 24, 6, 2, 0);
    frame(4, 9, 1400, 4, 4, 0);
    frame(4, 9, 1400, 4, 4, 0);
    frame(4, 9, 1400, 4, 4, 0);
    repeat (10) begin
      step(1'b0, 1'b0, 1'b0);
    end

    $display("lines blended %0d, passed unchanged %0d; pairs blended %0d, unchanged %0d; outputs checked %0d; reads %0d",
             blended_lines, bypassed_lines, blended_pairs, bypassed_pairs, checked, reads);
    check(blended_pairs > 5000, "enough blended pairs");
    check(checked > 50000, "enough outputs checked");
    $display("pixel_merge: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
