// ============================================================================
//  ink_compositor_tb.sv   Self-checking testbench of the ink compositor
// ============================================================================

`timescale 1ns/1ps

// Loops carry unroll_disable, so that the generated model stays small and
// builds in about two minutes.

module ink_compositor_tb;

  // ==========================================================================
  //  Frame geometry
  // ==========================================================================
  // The frame is short: 144 clocks a line and 71 lines a frame, neither a
  // power of two. The case files hold a window of the same size.
  localparam int H_PAIRS      = 128;
  localparam int H_FRONT      = 4;
  localparam int H_SYNC       = 4;
  localparam int H_BACK       = 8;
  localparam int H_TOTAL      = H_PAIRS + H_FRONT + H_SYNC + H_BACK;
  localparam int HS_START     = H_PAIRS + H_FRONT;
  localparam int V_ACTIVE     = 64;
  localparam int V_FRONT      = 2;
  localparam int V_SYNC       = 2;
  localparam int V_BACK       = 3;
  localparam int V_TOTAL      = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int VS_LINE      = V_ACTIVE + V_FRONT - 1;
  localparam int WIN_W        = 2 * H_PAIRS;
  localparam int WIN_H        = V_ACTIVE;
  localparam int REGIONS      = 4;
  localparam int REGION_PAIRS = H_PAIRS / REGIONS;
  localparam int REGION_W     = WIN_W / REGIONS;

  // ==========================================================================
  //  Design constants
  // ==========================================================================
  localparam int PANEL_W    = 2732;
  localparam int PANEL_H    = 2048;
  localparam int TILES_X    = 86;
  localparam int TILES_Y    = 64;
  localparam int TILE_COUNT = TILES_X * TILES_Y;
  localparam int SLOTS      = 64;
  localparam int LANES      = 16;
  localparam int LATENCY    = 6;
  localparam int SWEEP      = 2048;
  localparam int MARGIN_RST = 4;

  // ==========================================================================
  //  Bench limits
  // ==========================================================================
  localparam int MAX_FRAMES  = 12;
  localparam int MAX_SEGS    = 512;
  localparam int RING        = 32;
  localparam int TAKE_LOG    = 1024;
  localparam int AHB_OPS     = 300;
  localparam int BEAM_LAG    = 12;
  localparam int MIN_CHECKS  = 50;

  // ==========================================================================
  //  Registers
  // ==========================================================================
  localparam logic [11:0] A_CTRL    = 12'h000;
  localparam logic [11:0] A_STATUS  = 12'h004;
  localparam logic [11:0] A_MARGIN  = 12'h008;
  localparam logic [11:0] A_RETIRE  = 12'h00C;
  localparam logic [11:0] A_COMMIT  = 12'h010;
  localparam logic [11:0] A_PALETTE = 12'h040;
  localparam logic [11:0] A_DIRTY   = 12'h800;

  localparam logic [31:0] ST_POOL    = 32'h01;
  localparam logic [31:0] ST_ONLINE  = 32'h02;
  localparam logic [31:0] ST_CMD     = 32'h04;
  localparam logic [31:0] ST_PALETTE = 32'h08;
  localparam logic [31:0] ST_CORE    = 32'h10;
  localparam logic [31:0] ST_PIXEL   = 32'h20;
  localparam logic [31:0] ST_UP      = ST_ONLINE | ST_CORE | ST_PIXEL;

  localparam logic [1:0]  T_IDLE   = 2'b00;
  localparam logic [1:0]  T_BUSY   = 2'b01;
  localparam logic [1:0]  T_NONSEQ = 2'b10;
  localparam logic [1:0]  T_SEQ    = 2'b11;

  // line expectations
  localparam byte EXP_ANY    = 0;
  localparam byte EXP_NONE   = 1;
  localparam byte EXP_INK    = 2;
  localparam byte EXP_EITHER = 3;

  // ==========================================================================
  //  Ports
  // ==========================================================================
  logic         clk_core     = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         seg_valid    = 1'b0;
  wire          seg_ready;
  logic [63:0]  seg_data     = '0;

  logic         hclk         = 1'b0;
  logic         hresetn      = 1'b0;
  logic         ahb_hsel     = 1'b0;
  logic [11:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = T_IDLE;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = 3'b010;
  logic [2:0]   ahb_hburst   = 3'b000;
  logic [3:0]   ahb_hprot    = 4'b0011;
  logic [31:0]  ahb_hwdata   = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          irq;

  logic         axiw_aresetn = 1'b0;
  logic [255:0] axiw_rdata   = '0;
  logic [26:0]  axiw_rid     = '0;
  logic [1:0]   axiw_rresp   = '0;
  logic         axiw_rlast   = 1'b0;
  logic         axiw_rvalid  = 1'b0;
  wire          axiw_rready;
  wire  [255:0] axie_rdata;
  wire  [26:0]  axie_rid;
  wire  [1:0]   axie_rresp;
  wire          axie_rlast;
  wire          axie_rvalid;
  logic         axie_rready  = 1'b1;

  logic [59:0]  base_pix     = '0;
  logic         base_de      = 1'b0;
  logic         base_hsync   = 1'b0;
  logic         base_vsync   = 1'b0;
  wire  [59:0]  comp_pix;
  wire          comp_de;
  wire          comp_hsync;
  wire          comp_vsync;

  logic         pix_hi       = 1'b0;
  logic         pix_lo       = 1'b0;
  logic         pix_sel_lo   = 1'b0;
  logic         pix_rst_n    = 1'b0;
  logic         scan_clk     = 1'b0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [15:0]  scan_in      = '0;
  wire  [15:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ink_compositor dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .axiw_aresetn  (axiw_aresetn),
    .axiw_rdata    (axiw_rdata),
    .axiw_rid      (axiw_rid),
    .axiw_rresp    (axiw_rresp),
    .axiw_rlast    (axiw_rlast),
    .axiw_rvalid   (axiw_rvalid),
    .axiw_rready   (axiw_rready),
    .axie_rdata    (axie_rdata),
    .axie_rid      (axie_rid),
    .axie_rresp    (axie_rresp),
    .axie_rlast    (axie_rlast),
    .axie_rvalid   (axie_rvalid),
    .axie_rready   (axie_rready),
    .base_pix      (base_pix),
    .base_de       (base_de),
    .base_hsync    (base_hsync),
    .base_vsync    (base_vsync),
    .comp_pix      (comp_pix),
    .comp_de       (comp_de),
    .comp_hsync    (comp_hsync),
    .comp_vsync    (comp_vsync),
    .pix_hi        (pix_hi),
    .pix_lo        (pix_lo),
    .pix_sel_lo    (pix_sel_lo),
    .pix_rst_n     (pix_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  //  Clocks
  // ==========================================================================
  real core_half = 0.4444;

  // functional clocks stop low while their flag is clear
  bit  core_run  = 1'b1;
  bit  bus_run   = 1'b1;
  bit  pixel_run = 1'b1;
  bit  scan_run  = 1'b0;

  initial begin : core_clock
    real period_ns;
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = period_ns / 2.0;
    #0.1;
    forever #(core_half) clk_core = core_run ? ~clk_core : 1'b0;
  end

  initial begin : bus_clock
    #0.7;
    forever #2.0 hclk = bus_run ? ~hclk : 1'b0;
  end

  initial begin : pixel_clock_hi
    #0.4;
    forever #1.4172 pix_hi = pixel_run ? ~pix_hi : 1'b0;
  end

  initial begin : pixel_clock_lo
    #1.1;
    forever #2.83445 pix_lo = pixel_run ? ~pix_lo : 1'b0;
  end

  initial begin : scan_clock
    #0.3;
    forever #5.0 scan_clk = scan_run ? ~scan_clk : 1'b0;
  end

  // ==========================================================================
  //  Verdict
  // ==========================================================================
  int    errors      = 0;
  int    checks      = 0;
  int    own_checks  = 0;
  int    line_checks = 0;
  int    reg_checks  = 0;
  int    beat_checks = 0;
  int    fail_prints = 0;
  string test_name   = "workload";
  real   watchdog_ns = 1.0e6;

  function automatic void fail(input string msg);
    errors++;
    if (fail_prints < 60) $display("BENCH FAIL: %0.3f ns: %s", $realtime, msg);
    fail_prints++;
  endfunction

  function automatic void check(input bit ok, input string msg);
    checks++;
    if (!ok) fail(msg);
  endfunction

  function automatic void require(input int have, input int need, input string what);
    if (have < need) fail($sformatf("only %0d %s checked, %0d needed", have, what, need));
  endfunction

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog ended test %s at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL: %0d errors in %0d checks", errors + 1, checks);
        $finish;
      end
    end
  end

  // ==========================================================================
  //  Blend
  // ==========================================================================
  function automatic logic [29:0] blend(input logic [29:0] base, input logic [29:0] pal,
                                        input int a);
    logic [29:0] out;
    int          b;
    int          p;
    int          o;
    /*verilator unroll_disable*/
    for (int ch = 0; ch < 3; ch++) begin
      b = int'(base[10*ch +: 10]);
      p = int'(pal[10*ch +: 10]);
      o = (((p * a) + (b * (15 - a))) + 7) * 4369 >>> 16;
      out[10*ch +: 10] = o[9:0];
    end
    return out;
  endfunction

  // ==========================================================================
  //  Descriptor geometry and coverage
  // ==========================================================================
  typedef struct {
    longint x0;
    longint y0;
    longint dx;
    longint dy;
    longint width;
    int     color;
    bit     discard;
    longint px_lo;
    longint px_hi;
    longint row_lo;
    longint row_hi;
    longint length;
    longint dir_x;
    longint dir_y;
    longint width_sq;
    longint width_inv;
  } seg_t;

  function automatic longint isqrt(input longint v);
    longint lo;
    longint hi;
    longint mid;
    lo = 0;
    hi = 1024;
    while (lo < hi) begin
      mid = (lo + hi + 1) / 2;
      if (mid * mid <= v) lo = mid;
      else hi = mid - 1;
    end
    return lo;
  endfunction

  function automatic longint floor_shift4(input longint v);
    return v >>> 4;
  endfunction

  function automatic seg_t seg_decode(input logic [63:0] d);
    seg_t   s;
    longint x1;
    longint y1;
    longint whc;
    longint inverse;
    s.x0    = longint'(d[63:48]);
    s.y0    = longint'(d[47:33]);
    s.dx    = longint'($signed(d[32:23]));
    s.dy    = longint'($signed(d[22:13]));
    s.width = longint'(d[12:4]);
    s.color = int'(d[3:0]);
    x1  = s.x0 + s.dx;
    y1  = s.y0 + s.dy;
    whc = (s.width + 1) >>> 1;

    // box and row window
    s.px_lo  = floor_shift4(((s.x0 < x1) ? s.x0 : x1) - whc - 16);
    s.px_hi  = floor_shift4(((s.x0 > x1) ? s.x0 : x1) + whc + 16);
    s.row_lo = floor_shift4(((s.y0 < y1) ? s.y0 : y1) - whc - 16);
    s.row_hi = floor_shift4(((s.y0 > y1) ? s.y0 : y1) + whc + 16);
    s.discard = (s.width == 0) || (s.px_hi < 0) || (s.px_lo > PANEL_W - 1) ||
                (s.row_hi < 0) || (s.row_lo > PANEL_H - 1);
    if (s.px_lo < 0) s.px_lo = 0;
    if (s.px_hi > PANEL_W - 1) s.px_hi = PANEL_W - 1;
    if (s.row_lo < 0) s.row_lo = 0;
    if (s.row_hi > PANEL_H - 1) s.row_hi = PANEL_H - 1;

    // setup constants
    s.length = isqrt(s.dx * s.dx + s.dy * s.dy);
    if (s.length > 0) begin
      inverse = (longint'(1) << 22) / s.length;
      s.dir_x = (s.dx * inverse) >>> 10;
      s.dir_y = (s.dy * inverse) >>> 10;
    end else begin
      s.dir_x = 4096;
      s.dir_y = 0;
    end
    s.width_sq  = s.width * s.width;
    s.width_inv = (s.width > 0) ? ((longint'(1) << 16) / s.width) : 0;
    return s;
  endfunction

  function automatic int seg_cov(input seg_t s, input int px, input int py);
    longint qx;
    longint qy;
    longint along;
    longint across;
    longint a;
    longint e;
    longint t;
    longint d2;
    longint diff;
    longint c;
    if (px > PANEL_W - 1) return 0;
    qx     = 16 * longint'(px) + 8 - s.x0;
    qy     = 16 * longint'(py) + 8 - s.y0;
    along  = qx * s.dir_x + qy * s.dir_y;
    across = qy * s.dir_x - qx * s.dir_y;
    a = along >>> 12;
    e = across >>> 12;
    if (a < 0) t = a;
    else if (a > s.length) t = a - s.length;
    else t = 0;
    if (e > 1023) e = 1023;
    if (e < -1023) e = -1023;
    if (t > 1023) t = 1023;
    if (t < -1023) t = -1023;
    d2   = e * e + t * t;
    diff = s.width_sq - 4 * d2;
    if (diff < -(longint'(1) << 19)) diff = -(longint'(1) << 19);
    c = ((diff * s.width_inv) >>> 18) + 8;
    if (c < 0) c = 0;
    if (c > 15) c = 15;
    return int'(c);
  endfunction

  function automatic int seg_spans(input logic [63:0] d);
    seg_t s;
    s = seg_decode(d);
    if (s.discard) return 0;
    return int'((s.px_hi / LANES - s.px_lo / LANES + 1) * (s.row_hi - s.row_lo + 1));
  endfunction

  // descriptor from positions in 1/16 pixel
  function automatic logic [63:0] seg_pack(input int x0, input int y0, input int dx, input int dy,
                                           input int width, input int color);
    logic [63:0] d;
    d[63:48] = x0[15:0];
    d[47:33] = y0[14:0];
    d[32:23] = dx[9:0];
    d[22:13] = dy[9:0];
    d[12:4]  = width[8:0];
    d[3:0]   = color[3:0];
    return d;
  endfunction

  function automatic logic [63:0] seg_dot(input int px, input int py, input int width,
                                          input int color);
    return seg_pack(16 * px + 8, 16 * py + 8, 0, 0, width, color);
  endfunction

  function automatic logic [63:0] seg_vline(input int px, input int row_a, input int row_b,
                                            input int width, input int color);
    return seg_pack(16 * px + 8, 16 * row_a + 8, 0, 16 * (row_b - row_a), width, color);
  endfunction

  function automatic logic [63:0] seg_hline(input int px_a, input int px_b, input int row,
                                            input int width, input int color);
    return seg_pack(16 * px_a + 8, 16 * row + 8, 16 * (px_b - px_a), 0, width, color);
  endfunction

  // ==========================================================================
  //  Reference store
  // ==========================================================================
  // Coverage in the window, tile map and pool of the expected image, updated
  // in the order the segments are taken.
  bit         m_valid [TILE_COUNT];
  logic [3:0] m_color [TILE_COUNT];
  logic [3:0] m_cov   [WIN_H][WIN_W];
  int         m_used       = 0;
  bit         m_exhausted  = 1'b0;
  bit         model_follow = 1'b1;

  function automatic void model_reset();
    /*verilator unroll_disable*/
    for (int t = 0; t < TILE_COUNT; t++) begin
      m_valid[t] = 1'b0;
      m_color[t] = '0;
    end
    /*verilator unroll_disable*/
    for (int y = 0; y < WIN_H; y++)
      for (int x = 0; x < WIN_W; x++)
        m_cov[y][x] = '0;
    m_used      = 0;
    m_exhausted = 1'b0;
  endfunction

  // walker order: columns of LANES pixels, rows fastest
  function automatic void model_draw(input logic [63:0] d);
    seg_t s;
    int   c;
    int   tile;
    int   px;
    s = seg_decode(d);
    if (s.discard) return;
    /*verilator unroll_disable*/
    for (longint col = s.px_lo / LANES; col <= s.px_hi / LANES; col++) begin
      /*verilator unroll_disable*/
      for (longint py = s.row_lo; py <= s.row_hi; py++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          px = int'(col) * LANES + lane;
          if (px < s.px_lo || px > s.px_hi) continue;
          c = seg_cov(s, px, int'(py));
          if (c == 0) continue;
          tile = (int'(py) / 32) * TILES_X + px / 32;
          if (!m_valid[tile]) begin
            if (m_used == SLOTS) begin
              m_exhausted = 1'b1;
              continue;
            end
            m_valid[tile] = 1'b1;
            m_color[tile] = s.color[3:0];
            m_used++;
          end
          if (px < WIN_W && py < WIN_H && m_cov[py][px] < c) m_cov[py][px] = c[3:0];
        end
      end
    end
  endfunction

  function automatic void model_retire(input int tile);
    int tx;
    int ty;
    if (tile >= TILE_COUNT || !m_valid[tile]) return;
    m_valid[tile] = 1'b0;
    m_used--;
    tx = tile % TILES_X;
    ty = tile / TILES_X;
    /*verilator unroll_disable*/
    for (int y = ty * 32; y < ty * 32 + 32; y++)
      for (int x = tx * 32; x < tx * 32 + 32; x++)
        if (x < WIN_W && y < WIN_H) m_cov[y][x] = '0;
  endfunction

  function automatic logic [63:0] model_dirty_word(input int w);
    logic [63:0] word;
    int          tx;
    word = '0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) begin
      tx = (w % 2) * 64 + b;
      if (tx < TILES_X && m_valid[(w / 2) * TILES_X + tx]) word[b] = 1'b1;
    end
    return word;
  endfunction

  function automatic int tile_index(input int tx, input int ty);
    return ty * TILES_X + tx;
  endfunction

  // ==========================================================================
  //  Case files
  // ==========================================================================
  logic [63:0]        case_segs  [MAX_SEGS];
  logic [31:0]        case_count_word [1];
  int                 case_count = 0;
  logic [4*WIN_W-1:0] case_cov   [WIN_H];
  logic [4*WIN_W-1:0] case_col   [WIN_H];
  logic [63:0]        case_dirty [128];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string dir;
    string files [5];
    dir = {"tests/cases/", name, "/"};
    files = '{"segments.hex", "count.hex", "coverage.hex", "colors.hex", "dirty.hex"};
    /*verilator unroll_disable*/
    foreach (files[i]) begin
      if (!file_exists({dir, files[i]})) begin
        fail({"case file missing: ", dir, files[i]});
        return 1'b0;
      end
    end
    case_count_word[0] = '0;
    $readmemh({dir, "count.hex"}, case_count_word);
    case_count = int'(case_count_word[0]);
    if (case_count <= 0 || case_count > MAX_SEGS) begin
      fail($sformatf("case %s has %0d descriptors", name, case_count));
      return 1'b0;
    end
    $readmemh({dir, "segments.hex"}, case_segs, 0, case_count - 1);
    $readmemh({dir, "coverage.hex"}, case_cov);
    $readmemh({dir, "colors.hex"}, case_col);
    $readmemh({dir, "dirty.hex"}, case_dirty);
    return 1'b1;
  endfunction

  function automatic int case_cov_at(input int y, input int x);
    return int'(case_cov[y][4 * (WIN_W - 1 - x) +: 4]);
  endfunction

  function automatic int case_col_at(input int y, input int x);
    return int'(case_col[y][4 * (WIN_W - 1 - x) +: 4]);
  endfunction

  // The bench's own store must reproduce the case before it judges the design.
  function automatic void model_against_case(input string name);
    int bad;
    int col;
    bad = 0;
    model_reset();
    /*verilator unroll_disable*/
    for (int i = 0; i < case_count; i++) model_draw(case_segs[i]);
    /*verilator unroll_disable*/
    for (int y = 0; y < WIN_H; y++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < WIN_W; x++) begin
        col = m_valid[tile_index(x / 32, y / 32)] ? int'(m_color[tile_index(x / 32, y / 32)]) : 0;
        if (int'(m_cov[y][x]) != case_cov_at(y, x) || col != case_col_at(y, x)) begin
          if (bad < 4)
            fail($sformatf("reference store differs from case %s at (%0d, %0d): %0d/%0d, file %0d/%0d",
                           name, x, y, m_cov[y][x], col, case_cov_at(y, x), case_col_at(y, x)));
          bad++;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int w = 0; w < 128; w++) begin
      if (model_dirty_word(w) != case_dirty[w]) begin
        if (bad < 8)
          fail($sformatf("reference dirty word %0d of case %s is %h, file %h",
                         w, name, model_dirty_word(w), case_dirty[w]));
        bad++;
      end
    end
    own_checks++;
    if (bad != 0) fail($sformatf("reference store differs from case %s in %0d places", name, bad));
    model_reset();
  endfunction

  // blend vectors of the model
  task automatic check_blend_vectors();
    logic [31:0] count [1];
    logic [31:0] base [64];
    logic [31:0] pal [64];
    logic [31:0] cov [64];
    logic [31:0] out [64];
    if (!file_exists("tests/cases/blend/out.hex") || !file_exists("tests/cases/blend/base.hex")) begin
      fail("blend vector files missing");
      return;
    end
    $readmemh("tests/cases/blend/count.hex", count);
    $readmemh("tests/cases/blend/base.hex", base);
    $readmemh("tests/cases/blend/palette.hex", pal);
    $readmemh("tests/cases/blend/coverage.hex", cov);
    $readmemh("tests/cases/blend/out.hex", out);
    /*verilator unroll_disable*/
    for (int i = 0; i < int'(count[0]) && i < 64; i++) begin
      own_checks++;
      if (blend(base[i][29:0], pal[i][29:0], int'(cov[i])) != out[i][29:0])
        fail($sformatf("bench blend differs from vector %0d", i));
    end
  endtask

  // ==========================================================================
  //  Pixel source and monitor
  // ==========================================================================
  typedef struct {
    bit          valid;
    bit          de;
    bit          hs;
    bit          vs;
    logic [59:0] pix;
    int          frame;
    int          line;
    int          pair;
  } sample_t;

  sample_t     ring [RING];
  longint      pix_step     = 0;
  bit          video_on     = 1'b0;
  int          src_h        = 0;
  int          src_v        = 0;
  int          src_frame    = -1;
  int          dut_line     = 0;
  int          dut_line_age = 0;

  bit          mon_on       = 1'b0;
  int          mon_hold     = 0;
  int          pix_low_pos  = 0;

  logic [3:0]  ref_cov      [2][WIN_H][WIN_W];
  logic [3:0]  ref_col      [2][WIN_H][WIN_W];
  int          frame_ref    [MAX_FRAMES];
  logic [29:0] frame_pal    [MAX_FRAMES][16];
  byte         exp_code     [MAX_FRAMES][WIN_H][REGIONS];
  bit          rec_ink      [MAX_FRAMES][WIN_H][REGIONS];
  bit          rec_none     [MAX_FRAMES][WIN_H][REGIONS];
  int          rec_pairs    [MAX_FRAMES][WIN_H][REGIONS];
  int          rec_bad_x    [MAX_FRAMES][WIN_H][REGIONS];
  logic [29:0] rec_bad_got  [MAX_FRAMES][WIN_H][REGIONS];
  logic [29:0] rec_bad_ink  [MAX_FRAMES][WIN_H][REGIONS];
  logic [29:0] rec_bad_base [MAX_FRAMES][WIN_H][REGIONS];
  int          frame_in     [MAX_FRAMES];
  int          frame_out    [MAX_FRAMES];

  bit          lat_on       = 1'b0;
  bit          lat_ok       [16];
  int          lat_steps    = 0;

  function automatic bit vsync_at(input int v, input int h);
    if (v == VS_LINE) return h >= HS_START;
    if (v > VS_LINE && v < VS_LINE + V_SYNC) return 1'b1;
    if (v == VS_LINE + V_SYNC) return h < HS_START;
    return 1'b0;
  endfunction

  function automatic void pixel_source();
    sample_t     s;
    logic [63:0] noise;
    s.valid = 1'b1;
    s.de    = 1'b0;
    s.hs    = 1'b0;
    s.vs    = 1'b0;
    s.pix   = '0;
    s.frame = -1;
    s.line  = 0;
    s.pair  = 0;
    if (video_on) begin
      s.de = (src_v < V_ACTIVE) && (src_h < H_PAIRS);
      s.hs = (src_h >= HS_START) && (src_h < HS_START + H_SYNC);
      s.vs = vsync_at(src_v, src_h);
      if (s.de) begin
        noise = {$urandom(), $urandom()};
        s.pix = noise[59:0];
      end

      // frame start and the line count as the block sees them
      if (s.de && src_v == 0 && src_h == 0) begin
        src_frame++;
        dut_line     = 0;
        dut_line_age = 0;
      end else if (src_h == HS_START) begin
        dut_line++;
        dut_line_age = 0;
      end else begin
        dut_line_age++;
      end
      s.frame = src_frame;
      s.line  = src_v;
      s.pair  = src_h;

      src_h++;
      if (src_h == H_TOTAL) begin
        src_h = 0;
        src_v++;
        if (src_v == V_TOTAL) src_v = 0;
      end
    end
    base_de    = s.de;
    base_hsync = s.hs;
    base_vsync = s.vs;
    base_pix   = s.pix;
    ring[int'(pix_step % RING)] = s;
  endfunction

  // debug listing of a pixel that differs, with the coverage it shows
  bit detail = 1'b0;

  function automatic void show_pixel(input int f, input int y, input int x, input logic [29:0] b,
                                     input logic [29:0] got, input logic [29:0] pal, input int a);
    int shown;
    shown = -1;
    /*verilator unroll_disable*/
    for (int c = 15; c >= 0; c--) if (blend(b, pal, c) == got) shown = c;
    $display("  frame %0d line %0d x %0d: coverage %0d expected, %0d shown (comp %h base %h palette %h)",
             f, y, x, a, shown, got, b, pal);
  endfunction

  function automatic void classify(input sample_t e);
    int          f;
    int          ln;
    int          r;
    int          x;
    int          a;
    logic [29:0] b;
    logic [29:0] got;
    logic [29:0] ink;
    int          k;
    f  = e.frame;
    ln = e.line;
    r  = e.pair / REGION_PAIRS;
    k  = frame_ref[f];
    if (e.pair % REGION_PAIRS == 0) begin
      rec_ink[f][ln][r]   = 1'b1;
      rec_none[f][ln][r]  = 1'b1;
      rec_pairs[f][ln][r] = 0;
      rec_bad_x[f][ln][r] = -1;
    end
    rec_pairs[f][ln][r]++;
    frame_in[f]++;
    if (comp_de === 1'b1) frame_out[f]++;
    /*verilator unroll_disable*/
    for (int side = 0; side < 2; side++) begin
      x   = 2 * e.pair + side;
      b   = e.pix[30*side +: 30];
      got = comp_pix[30*side +: 30];
      a   = int'(ref_cov[k][ln][x]);
      ink = blend(b, frame_pal[f][ref_col[k][ln][x]], a);
      if (got !== ink) begin
        if (detail && exp_code[f][ln][r] != EXP_ANY)
          show_pixel(f, ln, x, b, got, frame_pal[f][ref_col[k][ln][x]], a);
        rec_ink[f][ln][r] = 1'b0;
        if (rec_bad_x[f][ln][r] < 0) begin
          rec_bad_x[f][ln][r]    = x;
          rec_bad_got[f][ln][r]  = got;
          rec_bad_ink[f][ln][r]  = ink;
          rec_bad_base[f][ln][r] = b;
        end
      end
      if (got !== b) rec_none[f][ln][r] = 1'b0;
    end
  endfunction

  function automatic void pixel_monitor();
    sample_t e;
    sample_t c;

    // pixel reset: comp_* low once the synchronized reset has acted
    if (!pix_rst_n) begin
      if (pix_low_pos >= 2 && mon_on) begin
        checks++;
        if (comp_pix !== '0 || comp_de !== 1'b0 || comp_hsync !== 1'b0 || comp_vsync !== 1'b0)
          fail($sformatf("comp_* not low during the pixel reset (de %b hs %b vs %b pix %h)",
                         comp_de, comp_hsync, comp_vsync, comp_pix));
      end
      mon_hold = LATENCY + 8;
      return;
    end
    if (pix_step < 16) return;

    // latency search over candidate delays
    if (lat_on) begin
      /*verilator unroll_disable*/
      for (int d = 1; d < 16; d++) begin
        c = ring[int'((pix_step - d) % RING)];
        if (!c.valid || comp_de !== c.de || comp_hsync !== c.hs || comp_vsync !== c.vs ||
            (c.de && comp_pix !== c.pix))
          lat_ok[d] = 1'b0;
      end
      lat_steps++;
    end

    if (!mon_on) return;
    if (mon_hold > 0) begin
      mon_hold--;
      return;
    end
    e = ring[int'((pix_step - LATENCY) % RING)];
    if (!e.valid) return;
    if (comp_de !== e.de || comp_hsync !== e.hs || comp_vsync !== e.vs) begin
      fail($sformatf("comp de/hsync/vsync %b%b%b, base %0d clocks earlier %b%b%b (frame %0d line %0d clock %0d)",
                     comp_de, comp_hsync, comp_vsync, LATENCY, e.de, e.hs, e.vs, e.frame, e.line,
                     e.pair));
    end
    if (e.de && e.frame >= 0 && e.frame < MAX_FRAMES && e.line < WIN_H) classify(e);
  endfunction

  // pixel edges that sampled pix_rst_n low
  always @(posedge pix_hi) begin
    if (!pix_sel_lo) pix_low_pos = pix_rst_n ? 0 : pix_low_pos + 1;
  end

  always @(posedge pix_lo) begin
    if (pix_sel_lo) pix_low_pos = pix_rst_n ? 0 : pix_low_pos + 1;
  end

  initial begin : pixel_loop
    forever begin
      if (pix_sel_lo) @(negedge pix_lo);
      else @(negedge pix_hi);
      pixel_monitor();
      pixel_source();
      pix_step++;
    end
  end

  // ==========================================================================
  //  Line expectations
  // ==========================================================================
  function automatic void expect_rows(input int f, input int r, input int lo, input int hi,
                                      input byte code);
    if (f < 0 || f >= MAX_FRAMES) return;
    /*verilator unroll_disable*/
    for (int y = (lo < 0 ? 0 : lo); y <= hi && y < WIN_H; y++) exp_code[f][y][r] = code;
  endfunction

  function automatic void expect_frame(input int f, input byte code);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(f, r, 0, WIN_H - 1, code);
  endfunction

  // rows below lim_lo are late for frame f, rows from lim_hi on are drawn in it
  function automatic void expect_split(input int f, input int r, input int top, input int bottom,
                                       input int lim_lo, input int lim_hi);
    /*verilator unroll_disable*/
    for (int y = top; y <= bottom; y++) begin
      if (y < lim_lo) expect_rows(f, r, y, y, EXP_NONE);
      else if (y >= lim_hi) expect_rows(f, r, y, y, EXP_INK);
      else expect_rows(f, r, y, y, EXP_EITHER);
    end
  endfunction

  function automatic string code_name(input byte code);
    case (code)
      EXP_NONE:   return "no ink";
      EXP_INK:    return "ink";
      EXP_EITHER: return "ink or no ink";
      default:    return "anything";
    endcase
  endfunction

  function automatic void verify_body(input int f, input string what);
    string detail_text;
    byte code;
    bit  ok;
    int  bad;
    int  done;
    bad  = 0;
    done = 0;
    if (f < 0 || f >= MAX_FRAMES) begin
      fail($sformatf("%s: frame %0d is outside the records", what, f));
      return;
    end
    /*verilator unroll_disable*/
    for (int y = 0; y < WIN_H; y++) begin
      /*verilator unroll_disable*/
      for (int r = 0; r < REGIONS; r++) begin
        code = exp_code[f][y][r];
        if (code == EXP_ANY) continue;
        checks++;
        line_checks++;
        done++;
        if (rec_pairs[f][y][r] != REGION_PAIRS) begin
          fail($sformatf("%s: frame %0d line %0d region %0d saw %0d pairs", what, f, y, r,
                         rec_pairs[f][y][r]));
          bad++;
          continue;
        end
        case (code)
          EXP_INK:  ok = rec_ink[f][y][r];
          EXP_NONE: ok = rec_none[f][y][r];
          default:  ok = rec_ink[f][y][r] || rec_none[f][y][r];
        endcase
        if (!ok) begin
          bad++;
          if (bad <= 12) begin
            detail_text = "";
            if (rec_bad_x[f][y][r] >= 0)
              detail_text = $sformatf("; x %0d comp %h ink %h base %h (coverage %0d colour %0d)",
                                      rec_bad_x[f][y][r], rec_bad_got[f][y][r], rec_bad_ink[f][y][r],
                                      rec_bad_base[f][y][r],
                                      ref_cov[frame_ref[f]][y][rec_bad_x[f][y][r]],
                                      ref_col[frame_ref[f]][y][rec_bad_x[f][y][r]]);
            fail($sformatf("%s: frame %0d line %0d x %0d..%0d expected %s, saw %s%s", what, f, y,
                           r * REGION_W, r * REGION_W + REGION_W - 1, code_name(code),
                           rec_none[f][y][r] ? "no ink" : (rec_ink[f][y][r] ? "ink" : "neither"),
                           detail_text));
          end
        end
      end
    end
    if (bad > 12) fail($sformatf("%s: %0d line pieces of frame %0d wrong in all", what, bad, f));
    $display("frame %0d (%s): %0d line pieces checked, %0d wrong", f, what, done, bad);
  endfunction

  int    verify_req  = -1;
  string verify_what = "";

  initial begin : verify_server
    forever begin
      wait (verify_req >= 0);
      verify_body(verify_req, verify_what);
      verify_req = -1;
    end
  end

  task automatic verify_frame(input int f, input string what);
    verify_what = what;
    verify_req  = f;
    wait (verify_req < 0);
  endtask

  // reference image k from the store or from the case
  function automatic void ref_from_model(input int k);
    int t;
    /*verilator unroll_disable*/
    for (int y = 0; y < WIN_H; y++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < WIN_W; x++) begin
        t = tile_index(x / 32, y / 32);
        ref_cov[k][y][x] = m_cov[y][x];
        ref_col[k][y][x] = m_valid[t] ? m_color[t] : 4'd0;
      end
    end
  endfunction

  function automatic void ref_from_case(input int k);
    /*verilator unroll_disable*/
    for (int y = 0; y < WIN_H; y++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < WIN_W; x++) begin
        ref_cov[k][y][x] = case_cov_at(y, x);
        ref_col[k][y][x] = case_col_at(y, x);
      end
    end
  endfunction

  // frames from f on are judged against reference image k
  function automatic void frame_uses(input int f, input int k);
    /*verilator unroll_disable*/
    for (int g = (f < 0 ? 0 : f); g < MAX_FRAMES; g++) frame_ref[g] = k;
  endfunction

  // ==========================================================================
  //  Segment stream
  // ==========================================================================
  logic [63:0] seg_fifo [$];
  logic [63:0] far_segment = '0;
  bit          seg_pending = 1'b0;
  bit          far_auto    = 1'b0;
  bit          ready_check = 1'b0;
  int          seg_taken   = 0;
  longint      core_pos    = 0;
  longint      core_low_pos = 0;
  longint      core_up_pos  = 0;
  longint      offer_pos    = 0;
  longint      take_pos   [TAKE_LOG];
  longint      take_offer [TAKE_LOG];
  int          take_frame [TAKE_LOG];
  int          take_blo   [TAKE_LOG];
  int          take_bhi   [TAKE_LOG];

  task automatic seg_step();
    bit ready_now;
    bit offered;
    int n;
    ready_now = seg_ready;
    offered   = 1'b0;

    // taken at the edge just passed
    if (seg_pending) begin
      n = seg_taken;
      if (n < TAKE_LOG) begin
        take_pos[n]   = core_pos;
        take_offer[n] = offer_pos;
        take_frame[n] = src_frame;
        take_bhi[n]   = dut_line;
        take_blo[n]   = (dut_line_age < BEAM_LAG) ? dut_line - 1 : dut_line;
      end
      if (model_follow) model_draw(seg_data);
      seg_taken++;
      void'(seg_fifo.pop_front());
      seg_valid = 1'b0;
    end

    // a segment offered stays until it is taken
    if (!seg_valid) begin
      if (far_auto && seg_fifo.size() == 0) seg_fifo.push_back(far_segment);
      if (seg_fifo.size() > 0) begin
        seg_valid = 1'b1;
        seg_data  = seg_fifo[0];
        offer_pos = core_pos + 1;
        offered   = 1'b1;
      end
    end
    seg_pending = seg_valid && (ready_now === 1'b1);

    if (ready_check && offered) begin
      #0.05;
      checks++;
      if (seg_ready !== ready_now) fail("seg_ready follows seg_valid in the same cycle");
    end
  endtask

  task automatic send(input logic [63:0] d);
    seg_fifo.push_back(d);
  endtask

  task automatic wait_taken(input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (seg_taken < count) begin
      @(negedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("only %0d of %0d segments taken after %0.0f ns", seg_taken, count, limit_ns));
        return;
      end
    end
  endtask

  // ==========================================================================
  //  Core reset watch
  // ==========================================================================
  always @(posedge clk_core) begin
    core_pos = core_pos + 1;
    if (!core_rst_n) begin
      core_low_pos = core_low_pos + 1;
      core_up_pos  = 0;
    end else begin
      core_up_pos = core_up_pos + 1;
    end
  end

  // seg_ready low from the edge the synchronized reset acts until the sweep ends
  function automatic void core_reset_watch();
    if (!core_rst_n && core_low_pos >= 2) begin
      checks++;
      if (seg_ready !== 1'b0)
        fail($sformatf("seg_ready high %0d edges after core_rst_n fell", core_low_pos));
    end
    if (core_rst_n && core_up_pos <= SWEEP) begin
      checks++;
      if (seg_ready !== 1'b0)
        fail($sformatf("seg_ready high %0d edges after core_rst_n rose, before the sweep ended",
                       core_up_pos));
    end
  endfunction

  // ==========================================================================
  //  Pass-through fabric and far side
  // ==========================================================================
  typedef struct {
    logic [255:0] data;
    logic [26:0]  id;
    logic [1:0]   resp;
    logic         last;
    longint       pos;
  } beat_t;

  beat_t  axi_queue [$];
  beat_t  axi_out_beat;
  bit     axi_on         = 1'b0;
  int     axi_valid_pct  = 100;
  int     axi_ready_pct  = 100;
  bit     axi_reset_hold = 1'b1;
  bit     axi_in_pend    = 1'b0;
  bit     axi_out_pend   = 1'b0;
  bit     axi_stalled    = 1'b0;
  bit     axi_rst_at_pos = 1'b1;
  bit     axi_ready_chk  = 1'b0;
  int     beats_out      = 0;
  longint axi_min_lat    = 1000;

  always @(posedge clk_core) axi_rst_at_pos = !axiw_aresetn;

  function automatic beat_t axi_new_beat();
    beat_t b;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) b.data[32*i +: 32] = $urandom();
    b.id   = 27'($urandom());
    b.resp = 2'($urandom());
    b.last = 1'($urandom());
    b.pos  = 0;
    return b;
  endfunction

  task automatic axi_step();
    bit    w_ready_now;
    bit    e_valid_now;
    bit    ready_before;
    beat_t e_now;
    beat_t expect_beat;
    beat_t b;
    w_ready_now  = axiw_rready;
    e_valid_now  = axie_rvalid;
    e_now.data   = axie_rdata;
    e_now.id     = axie_rid;
    e_now.resp   = axie_rresp;
    e_now.last   = axie_rlast;
    e_now.pos    = 0;

    // edge just passed
    if (axi_in_pend) begin
      b.data = axiw_rdata;
      b.id   = axiw_rid;
      b.resp = axiw_rresp;
      b.last = axiw_rlast;
      b.pos  = core_pos;
      axi_queue.push_back(b);
      axiw_rvalid = 1'b0;
    end
    if (axi_out_pend) begin
      beats_out++;
      beat_checks++;
      checks++;
      if (axi_queue.size() == 0) begin
        fail("pass-through beat given on the east side with none expected");
      end else begin
        expect_beat = axi_queue.pop_front();
        if (axi_out_beat.data !== expect_beat.data || axi_out_beat.id !== expect_beat.id ||
            axi_out_beat.resp !== expect_beat.resp || axi_out_beat.last !== expect_beat.last)
          fail($sformatf("pass-through beat %0d out of order or changed: id %h, expected %h",
                         beats_out, axi_out_beat.id, expect_beat.id));
        if (core_pos - expect_beat.pos < axi_min_lat) axi_min_lat = core_pos - expect_beat.pos;
        if (core_pos - expect_beat.pos < 2)
          fail($sformatf("pass-through beat left %0d clocks after it was taken",
                         core_pos - expect_beat.pos));
      end
    end
    if (axi_rst_at_pos) begin
      axi_queue.delete();
      if (axi_on) begin
        checks++;
        if (e_valid_now !== 1'b0) fail("axie_rvalid high after an axiw_aresetn edge");
      end
      axi_stalled = 1'b0;
    end else if (axi_stalled) begin
      checks++;
      if (e_valid_now !== 1'b1 || e_now.data !== axi_out_beat.data || e_now.id !== axi_out_beat.id ||
          e_now.last !== axi_out_beat.last || e_now.resp !== axi_out_beat.resp)
        fail("axie beat dropped or changed while axie_rready was low");
    end

    // drive the next edge
    axiw_aresetn = !axi_reset_hold;
    if (axi_on && axiw_aresetn) begin
      if (!axiw_rvalid && ($urandom_range(99) < axi_valid_pct)) begin
        b = axi_new_beat();
        axiw_rdata  = b.data;
        axiw_rid    = b.id;
        axiw_rresp  = b.resp;
        axiw_rlast  = b.last;
        axiw_rvalid = 1'b1;
      end
      axie_rready = ($urandom_range(99) < axi_ready_pct);
    end else begin
      if (!axiw_aresetn) axiw_rvalid = 1'b0;
      if (!axi_on) axie_rready = 1'b1;
    end
    axi_in_pend  = axiw_rvalid && (w_ready_now === 1'b1) && axiw_aresetn;
    axi_out_pend = (e_valid_now === 1'b1) && axie_rready;
    axi_stalled  = (e_valid_now === 1'b1) && !axie_rready;
    axi_out_beat = e_now;

    // axiw_rready is registered, so a late change of valid does not move it
    if (axi_ready_chk) begin
      ready_before = axiw_rready;
      axiw_rvalid  = !axiw_rvalid;
      #0.1;
      checks++;
      if (axiw_rready !== ready_before) fail("axiw_rready follows axiw_rvalid in the same cycle");
      axiw_rvalid  = !axiw_rvalid;
      #0.01;
    end
  endtask

  always @(negedge clk_core) begin
    core_reset_watch();
    seg_step();
    axi_step();
  end

  // ==========================================================================
  //  AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic [2:0]  size;
    bit          sel;
  } ahb_op_t;

  typedef struct {
    logic [31:0] rdata;
    bit          err;
    int          waits;
    bit          done;
  } ahb_res_t;

  ahb_op_t  ahb_ops [AHB_OPS];
  ahb_res_t ahb_res [AHB_OPS];
  bit       ahb_aborted  = 1'b0;
  bit       ahb_in_wait  = 1'b0;
  bit       hresetn_low  = 1'b1;
  int       last_waits   = 0;
  bit       last_err     = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn && hresetn_low) begin
      checks++;
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during hresetn");
    end
    hresetn_low = !hresetn;
  end

  // hresetn may fall between hclk edges, so hreadyout is checked 0.2 ns after
  // each fall, before any edge can have acted on it
  longint bus_pos       = 0;
  int     falls_in_wait = 0;
  int     falls_checked = 0;

  always @(posedge hclk) bus_pos = bus_pos + 1;

  initial begin : power_up_ready
    #0.2;
    checks++;
    if (bus_pos == 0 && !hresetn && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low at power-up with hresetn low, before the first hclk edge");
  end

  always @(negedge hresetn) begin : reset_fall_ready
    longint edge_at_fall;
    bit     was_waiting;
    edge_at_fall = bus_pos;
    was_waiting  = ahb_in_wait;
    #0.2;
    if (!hresetn && bus_pos == edge_at_fall) begin
      checks++;
      falls_checked++;
      if (was_waiting) falls_in_wait++;
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout low 0.2 ns after hresetn fell between hclk edges%s",
                       was_waiting ? ", in a wait state" : ""));
    end
  end

  function automatic void set_op(input int i, input bit write, input logic [11:0] addr,
                                 input logic [31:0] wdata);
    ahb_ops[i].write = write;
    ahb_ops[i].addr  = addr;
    ahb_ops[i].wdata = wdata;
    ahb_ops[i].trans = T_NONSEQ;
    ahb_ops[i].size  = 3'b010;
    ahb_ops[i].sel   = 1'b1;
  endfunction

  function automatic void ahb_drive(input int a, input int n);
    if (a < n) begin
      ahb_hsel   = ahb_ops[a].sel;
      ahb_htrans = ahb_ops[a].trans;
      ahb_haddr  = ahb_ops[a].addr;
      ahb_hwrite = ahb_ops[a].write;
      ahb_hsize  = ahb_ops[a].size;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = T_IDLE;
      ahb_hwrite = 1'b0;
    end
  endfunction

  // Runs ops 0 to n-1 back to back, the next address in the current data phase.
  task automatic ahb_execute(input int n, input bit release_reset);
    int          a;
    int          d;
    int          guard;
    bit          cap_ready;
    bit          cap_resp;
    bit          err_open;
    logic [31:0] cap_rdata;
    a           = 0;
    d           = -1;
    err_open    = 1'b0;
    guard       = 0;
    ahb_aborted = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < n; i++) begin
      ahb_res[i].rdata = '0;
      ahb_res[i].err   = 1'b0;
      ahb_res[i].waits = 0;
      ahb_res[i].done  = 1'b0;
    end
    @(negedge hclk);
    if (release_reset) hresetn = 1'b1;
    if (!hresetn) begin
      ahb_aborted = 1'b1;
      return;
    end
    ahb_drive(a, n);
    cap_ready = ahb_hreadyout;
    cap_resp  = ahb_hresp;
    cap_rdata = ahb_hrdata;
    while (a < n || d >= 0) begin
      @(negedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        ahb_in_wait = 1'b0;
        ahb_drive(0, 0);
        return;
      end

      // the edge just passed
      if (cap_ready === 1'b1) begin
        if (d >= 0) begin
          ahb_res[d].rdata = cap_rdata;
          ahb_res[d].err   = cap_resp;
          ahb_res[d].done  = 1'b1;
          checks++;
          if (cap_resp && !err_open) fail($sformatf("one-cycle ERROR at %h", ahb_ops[d].addr));
          if (!cap_resp && err_open) fail($sformatf("ERROR first cycle ended with OKAY at %h",
                                                    ahb_ops[d].addr));
        end
        err_open = 1'b0;
        d = (a < n) ? a : -1;
        if (a < n) a++;
      end else begin
        if (d < 0) begin
          fail("ahb_hreadyout low with no transfer in its data phase");
        end else begin
          ahb_res[d].waits++;
          if (err_open) fail($sformatf("ERROR longer than two cycles at %h", ahb_ops[d].addr));
          if (cap_resp === 1'b1) err_open = 1'b1;
        end
      end

      // the next cycle
      ahb_drive(a, n);
      if (d >= 0) ahb_hwdata = ahb_ops[d].wdata;
      cap_ready   = ahb_hreadyout;
      cap_resp    = ahb_hresp;
      cap_rdata   = ahb_hrdata;
      ahb_in_wait = (d >= 0) && (cap_ready !== 1'b1);
      guard++;
      if (guard > 20000 + 40 * n) begin
        fail("AHB transfer hung");
        ahb_drive(0, 0);
        ahb_in_wait = 1'b0;
        return;
      end
    end
    ahb_in_wait = 1'b0;
    ahb_drive(0, 0);
  endtask

  // One process runs every transfer list, so its body is built once.
  int ahb_req_n       = 0;
  bit ahb_req_release = 1'b0;

  initial begin : ahb_server
    forever begin
      wait (ahb_req_n > 0);
      ahb_execute(ahb_req_n, ahb_req_release);
      ahb_req_n = 0;
    end
  end

  task automatic ahb_run(input int n, input bit release_reset = 1'b0);
    ahb_req_release = release_reset;
    ahb_req_n       = n;
    wait (ahb_req_n == 0);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    set_op(0, 1'b1, addr, data);
    ahb_run(1);
    last_waits = ahb_res[0].waits;
    last_err   = ahb_res[0].err;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    set_op(0, 1'b0, addr, '0);
    ahb_run(1);
    data       = ahb_res[0].rdata;
    last_waits = ahb_res[0].waits;
    last_err   = ahb_res[0].err;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_write(addr, data);
    checks++;
    if (ahb_aborted || last_err) fail($sformatf("write of %h to %h not OKAY", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_read(addr, data);
    checks++;
    if (ahb_aborted || last_err) fail($sformatf("read of %h not OKAY", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    reg_checks++;
    checks++;
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data,
                     value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input real limit_ns, input string what);
    logic [31:0] data;
    real         start;
    start = $realtime;
    forever begin
      ahb_read(A_STATUS, data);
      if (!ahb_aborted && !last_err && (data & mask) == value) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS %h after %0.0f ns, waiting for %h under mask %h", what, data,
                       limit_ns, value, mask));
        break;
      end
      repeat (2) @(negedge hclk);
    end
    checks++;
  endtask

  task automatic wait_cmd_idle(input real limit_ns, input string what);
    wait_status(ST_CMD, 32'h0, limit_ns, what);
  endtask

  // every DIRTY word, pipelined
  logic [63:0] dirty_seen [128];

  task automatic read_dirty(output bit ok);
    ok = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 256; k++) set_op(k, 1'b0, A_DIRTY + 12'(4 * k), '0);
    ahb_run(256);
    /*verilator unroll_disable*/
    for (int k = 0; k < 256; k++) begin
      if (!ahb_res[k].done || ahb_res[k].err) ok = 1'b0;
      dirty_seen[k / 2][32 * (k % 2) +: 32] = ahb_res[k].rdata;
    end
    checks++;
    if (!ok) fail("DIRTY window read not OKAY");
  endtask

  task automatic check_dirty_model(input string what);
    bit ok;
    int bad;
    read_dirty(ok);
    bad = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 128; w++) begin
      checks++;
      reg_checks++;
      if (dirty_seen[w] !== model_dirty_word(w)) begin
        if (bad < 6) fail($sformatf("%s: dirty word %0d reads %h, expected %h", what, w,
                                    dirty_seen[w], model_dirty_word(w)));
        bad++;
      end
    end
    $display("dirty window (%s): 128 words checked, %0d wrong", what, bad);
  endtask

  task automatic check_dirty_case(input string what);
    bit ok;
    int bad;
    read_dirty(ok);
    bad = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 128; w++) begin
      checks++;
      reg_checks++;
      if (dirty_seen[w] !== case_dirty[w]) begin
        if (bad < 6) fail($sformatf("%s: dirty word %0d reads %h, expected %h", what, w,
                                    dirty_seen[w], case_dirty[w]));
        bad++;
      end
    end
    $display("dirty window (%s): 128 words checked, %0d wrong", what, bad);
  endtask

  // ==========================================================================
  //  Palettes
  // ==========================================================================
  logic [29:0] pals [8][16];

  function automatic void make_palette(input int p);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) pals[p][i] = 30'($urandom());
  endfunction

  // the palette a frame shows, from frame f on
  function automatic void frame_palette(input int f, input int p);
    /*verilator unroll_disable*/
    for (int g = (f < 0 ? 0 : f); g < MAX_FRAMES; g++)
      for (int i = 0; i < 16; i++) frame_pal[g][i] = pals[p][i];
  endfunction

  function automatic void frame_palette_zero(input int f);
    /*verilator unroll_disable*/
    for (int g = (f < 0 ? 0 : f); g < MAX_FRAMES; g++)
      for (int i = 0; i < 16; i++) frame_pal[g][i] = '0;
  endfunction

  task automatic write_palette(input int p, input bit commit);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) set_op(i, 1'b1, A_PALETTE + 12'(4 * i), {2'b00, pals[p][i]});
    if (commit) set_op(16, 1'b1, A_COMMIT, 32'h1);
    ahb_run(commit ? 17 : 16);
    /*verilator unroll_disable*/
    for (int i = 0; i < (commit ? 17 : 16); i++) begin
      checks++;
      if (!ahb_res[i].done || ahb_res[i].err) fail("palette write not OKAY");
    end
  endtask

  // ==========================================================================
  //  Video and resets
  // ==========================================================================
  function automatic bit video_reached(input int f, input int v, input int h);
    if (src_frame != f) return src_frame > f;
    return (src_v > v) || (src_v == v && src_h >= h);
  endfunction

  task automatic wait_video(input int f, input int v, input int h);
    real start;
    start = $realtime;
    while (!video_reached(f, v, h)) begin
      @(negedge hclk);
      if ($realtime - start > 250000.0) begin
        fail($sformatf("video never reached frame %0d line %0d", f, v));
        return;
      end
    end
  endtask

  task automatic wait_frame_done(input int f);
    wait_video(f + 1, 0, 0);
  endtask

  task automatic video_start();
    src_v    = V_ACTIVE;
    src_h    = 0;
    video_on = 1'b1;
  endtask

  task automatic wait_pixel_edge();
    if (pix_sel_lo) @(negedge pix_lo);
    else @(negedge pix_hi);
  endtask

  task automatic core_reset_pulse(input real len_ns);
    @(negedge clk_core);
    #0.1;
    core_low_pos = 0;
    core_rst_n   = 1'b0;
    #(len_ns);
    core_rst_n   = 1'b1;
    model_reset();
  endtask

  task automatic pixel_reset_pulse(input real len_ns);
    wait_pixel_edge();
    #0.3;
    pix_rst_n = 1'b0;
    #(len_ns);
    pix_rst_n = 1'b1;
  endtask

  // the bus reset, released together with the first transfer of ops 0 to n-1
  task automatic bus_reset_pulse(input int cycles, input int n);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles - 1) @(negedge hclk);
    if (n > 0) begin
      ahb_run(n, 1'b1);
      /*verilator unroll_disable*/
      for (int i = 0; i < n; i++) begin
        checks++;
        if (!ahb_res[i].done || ahb_res[i].err || ahb_res[i].waits != 0)
          fail($sformatf("transfer %0d after hresetn release: done %b error %b waits %0d",
                         i, ahb_res[i].done, ahb_res[i].err, ahb_res[i].waits));
      end
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
    end
  endtask

  // clocks running, every reset released, palette 0 shown with blend on
  task automatic bring_up(input bit video, input bit sel_lo, input bit wait_online);
    pix_sel_lo   = sel_lo;
    core_rst_n   = 1'b0;
    pix_rst_n    = 1'b0;
    hresetn      = 1'b0;
    axi_reset_hold = 1'b1;
    #40;
    @(negedge hclk);
    hresetn = 1'b1;
    #1.3;
    pix_rst_n = 1'b1;
    #0.9;
    core_rst_n = 1'b1;
    axi_reset_hold = 1'b0;
    model_reset();
    if (video) video_start();
    mon_on   = 1'b1;
    mon_hold = 24;
    make_palette(0);
    frame_palette(0, 0);
    write_palette(0, 1'b1);
    reg_write(A_CTRL, 32'h1);
    if (wait_online) wait_status(ST_ONLINE, ST_ONLINE, 4000.0, "sweep after bring-up");
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_idle_stream(input real limit_ns);
    real start;
    start = $realtime;
    while (seg_fifo.size() != 0 || seg_valid) begin
      @(negedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("segment stream stalled: %0d left after %0.0f ns", seg_fifo.size(), limit_ns));
        return;
      end
    end
  endtask

  // latency in pixel clocks over two lines of random pixels with no ink
  task automatic measure_latency(output int n);
    int found;
    /*verilator unroll_disable*/
    for (int d = 0; d < 16; d++) lat_ok[d] = (d > 0);
    lat_steps = 0;
    lat_on    = 1'b1;
    while (lat_steps < 2 * H_TOTAL) wait_pixel_edge();
    lat_on = 1'b0;
    n      = -1;
    found  = 0;
    /*verilator unroll_disable*/
    for (int d = 1; d < 16; d++) begin
      if (lat_ok[d]) begin
        n = d;
        found++;
      end
    end
    if (found != 1) n = -1;
  endtask

  // ==========================================================================
  //  STATUS around a pixel reset
  // ==========================================================================
  // Rising edges of hclk and of the selected pixel clock, and the hclk edge
  // that ends the address phase of each STATUS read, while a capture runs.
  localparam real COINCIDENT_NS = 0.02;

  bit  edge_log = 1'b0;
  real bus_edge   [$];
  real pixel_edge [$];
  int  status_at  [$];

  always @(posedge hclk) begin
    if (edge_log) begin
      if (ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1 && !ahb_hwrite &&
          ahb_haddr == A_STATUS)
        status_at.push_back(bus_edge.size());
      bus_edge.push_back($realtime);
    end
  end

  always @(posedge pix_hi) if (edge_log && !pix_sel_lo) pixel_edge.push_back($realtime);
  always @(posedge pix_lo) if (edge_log && pix_sel_lo) pixel_edge.push_back($realtime);

  // index of the n-th edge after time t, or -1 past the list
  function automatic int edge_after(ref real edges [$], input real t, input int n);
    int i;
    i = 0;
    while (i < edges.size() && edges[i] <= t) i++;
    i = i + n - 1;
    return (i < edges.size()) ? i : -1;
  endfunction

  function automatic bit edge_near(ref real edges [$], input real t);
    foreach (edges[i]) if (edges[i] - t < COINCIDENT_NS && t - edges[i] < COINCIDENT_NS) return 1'b1;
    return 1'b0;
  endfunction

  // Expected PIXEL_OK and PALETTE_BUSY (bits 5 and 3) for the state set up
  // at each bus edge, after the rule of the interface specification.
  typedef struct {
    bit  ok;
    int  ok_low;
    int  busy_from;
    int  busy_to;
    int  ok_high;
    int  resend_done;
  } reset_status_t;

  function automatic reset_status_t reset_status(ref real bus [$], ref real pixel [$],
                                                 input real fall, input real rise,
                                                 input bit odd);
    reset_status_t r;
    int            entry;
    int            cleared;
    int            release_edge;
    int            acknowledge;
    r.ok          = 1'b0;
    r.ok_low      = -1;
    r.busy_from   = -1;
    r.busy_to     = -1;
    r.ok_high     = -1;
    r.resend_done = -1;
    entry        = edge_after(pixel, fall, 2);
    release_edge = edge_after(pixel, rise, 2);
    if (entry < 0 || release_edge < 0) return r;
    cleared   = edge_after(pixel, pixel[entry], 2);
    r.ok_low  = edge_after(bus, pixel[entry], 2);
    r.ok_high = edge_after(bus, pixel[release_edge], 2);
    if (cleared < 0 || r.ok_low < 0 || r.ok_high < 0 || r.ok_high + 1 >= bus.size()) return r;
    r.busy_from = odd ? r.ok_low + 1 : 0;
    r.busy_to   = odd ? edge_after(bus, pixel[cleared], 2) : 0;
    acknowledge = edge_after(pixel, bus[r.ok_high + 1], 3);
    if (r.busy_to < 0 || acknowledge < 0) return r;
    r.resend_done = edge_after(bus, pixel[acknowledge], 3);
    if (r.resend_done < 0) return r;
    r.ok = !(edge_near(bus, pixel[entry]) || edge_near(bus, pixel[cleared]) ||
             edge_near(bus, pixel[release_edge]) || edge_near(bus, pixel[acknowledge]) ||
             edge_near(pixel, fall) || edge_near(pixel, rise) ||
             edge_near(pixel, bus[r.ok_high + 1]));
    return r;
  endfunction

  function automatic logic [1:0] status_bits(input reset_status_t r, input int state);
    logic ok;
    logic busy;
    ok   = (state < r.ok_low) || (state >= r.ok_high);
    busy = (state >= r.busy_from && state < r.busy_to) ||
           (state >= r.ok_high + 1 && state < r.resend_done);
    return {ok, busy};
  endfunction

  // the bench's rule against the model's vectors
  task automatic check_status_vectors();
    logic [31:0] params [256];
    logic [63:0] ok_mask [32];
    logic [63:0] busy_mask [32];
    logic [31:0] count [1];
    real         bus [$];
    real         pixel [$];
    reset_status_t r;
    logic [1:0]  bits;
    string       dir;
    dir = "tests/cases/status/";
    if (!file_exists({dir, "params.hex"}) || !file_exists({dir, "ok.hex"}) ||
        !file_exists({dir, "busy.hex"}) || !file_exists({dir, "count.hex"})) begin
      fail("status vector files missing");
      return;
    end
    count[0] = '0;
    $readmemh({dir, "count.hex"}, count);
    $readmemh({dir, "params.hex"}, params);
    $readmemh({dir, "ok.hex"}, ok_mask);
    $readmemh({dir, "busy.hex"}, busy_mask);
    if (count[0] == 0 || count[0] > 32) fail($sformatf("%0d status vectors", count[0]));
    /*verilator unroll_disable*/
    for (int v = 0; v < int'(count[0]) && v < 32; v++) begin
      bus.delete();
      pixel.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 64; k++) bus.push_back(real'(params[8 * v] + k * params[8 * v + 1]) / 1000.0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 128; k++)
        pixel.push_back(real'(params[8 * v + 2] + k * params[8 * v + 3]) / 1000.0);
      r = reset_status(bus, pixel, real'(params[8 * v + 4]) / 1000.0,
                       real'(params[8 * v + 5]) / 1000.0, params[8 * v + 6][0]);
      own_checks++;
      if (!r.ok) fail($sformatf("status vector %0d has no clear answer in the bench", v));
      /*verilator unroll_disable*/
      for (int s = 0; s < 64; s++) begin
        bits = status_bits(r, s);
        if (bits[1] !== ok_mask[v][s] || bits[0] !== busy_mask[v][s]) begin
          fail($sformatf("bench STATUS rule differs from vector %0d at bus edge %0d", v, s));
          break;
        end
      end
    end
  endtask

  // STATUS read at every bus cycle across one pixel reset of len_ns, with no
  // commit written. Returns the PALETTE_BUSY cycles expected at the entry,
  // or -1 when an edge of one clock fell on the other and nothing was judged.
  task automatic status_across_pixel_reset(input real len_ns, input bit known, input bit odd,
                                           input string what, output int entry_busy);
    localparam int READS = 44;
    real           fall;
    real           rise;
    reset_status_t r;
    logic [1:0]    want;
    logic [31:0]   data;
    int            state;
    int            bad;
    bus_edge.delete();
    pixel_edge.delete();
    status_at.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < READS; i++) set_op(i, 1'b0, A_STATUS, '0);
    edge_log = 1'b1;
    fork
      ahb_run(READS);
      begin
        repeat (4) @(negedge hclk);
        wait_pixel_edge();
        #0.3;
        pix_rst_n = 1'b0;
        fall = $realtime;
        #(len_ns);
        pix_rst_n = 1'b1;
        rise = $realtime;
      end
    join
    repeat (2) @(negedge hclk);
    edge_log = 1'b0;

    entry_busy = -1;
    checks++;
    if (status_at.size() != READS) begin
      fail($sformatf("%s: %0d of %0d STATUS reads seen", what, status_at.size(), READS));
      return;
    end
    r = reset_status(bus_edge, pixel_edge, fall, rise, odd);
    if (!r.ok) begin
      $display("%s: a pixel edge fell on an hclk edge, reset not judged", what);
      return;
    end
    entry_busy = r.busy_to - r.busy_from;
    bad = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < READS; i++) begin
      state = status_at[i] - 1;
      data  = ahb_res[i].rdata;
      want  = status_bits(r, state);
      checks++;
      reg_checks++;
      if (!ahb_res[i].done || ahb_res[i].err || ahb_res[i].waits != 0) begin
        fail($sformatf("%s: STATUS read %0d not OKAY at once", what, i));
        bad++;
      end else if (data[5] !== want[1] || ((known || state >= r.ok_high) && data[3] !== want[0])) begin
        if (bad < 4)
          fail($sformatf("%s: STATUS read %0d, after hclk edge %0d of the reset, reads PIXEL_OK %b PALETTE_BUSY %b, expected %b %b",
                         what, i, state - r.ok_low + 2, data[5], data[3], want[1], want[0]));
        bad++;
      end
    end
    $display("%s: %0d STATUS reads, PALETTE_BUSY expected for %0d cycles at the entry, %0d wrong",
             what, READS, entry_busy, bad);
  endtask

  // A pixel reset sets the palette crossing to a known state, the next one is
  // judged with an odd number of palettes sent (the one sent again), and one
  // after a commit with an even number. At 120 Hz the entry interval is empty
  // for about half the clock phases, so resets are repeated until one has it.
  task automatic palette_busy_across_pixel_resets(input string what);
    int entry_busy;
    int odd_seen;
    wait_status(ST_PALETTE | ST_PIXEL, ST_PIXEL, 2000.0, {what, ": no commit outstanding"});
    status_across_pixel_reset(40.0, 1'b0, 1'b0, {what, ", first reset"}, entry_busy);
    wait_status(ST_PALETTE | ST_PIXEL, ST_PIXEL, 2000.0, {what, ": palette sent again"});
    odd_seen = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8 && odd_seen == 0; attempt++) begin
      status_across_pixel_reset(40.0 + 1.1 * attempt, 1'b1, 1'b1,
                                $sformatf("%s, one palette sent", what), entry_busy);
      wait_status(ST_PALETTE | ST_PIXEL, ST_PIXEL, 2000.0, {what, ": palette sent again"});
      if (entry_busy > 0) odd_seen++;
    end
    check(odd_seen > 0, $sformatf("%s: no pixel reset met PALETTE_BUSY at its entry", what));
    entry_busy = -1;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 3 && entry_busy < 0; attempt++) begin
      reg_write(A_COMMIT, 32'h1);
      wait_status(ST_PALETTE, 32'h0, 2000.0, {what, ": commit acknowledged"});
      status_across_pixel_reset(40.0 + 1.1 * attempt, 1'b1, 1'b0,
                                $sformatf("%s, two palettes sent", what), entry_busy);
      wait_status(ST_PALETTE | ST_PIXEL, ST_PIXEL, 2000.0, {what, ": palette sent again"});
    end
    check(entry_busy == 0, $sformatf("%s: no pixel reset after a commit judged", what));
  endtask

  // ==========================================================================
  //  Common segment sets
  // ==========================================================================
  // Vertical stroke in tile column 20, far below every frame line. Its box
  // is pixels 640 to 647, one span a row for 8 or 16 lanes.
  function automatic logic [63:0] far_column(input int color);
    return seg_pack(16 * 643 + 8, 16 * 322 + 8, 0, 496, 80, color);
  endfunction

  // long capsule right of the window with its row window from top down
  function automatic logic [63:0] heavy_at(input int top, input int color);
    return seg_pack(16 * 1000 + 8, 16 * (top + 17) + 8, 511, 0, 511, color);
  endfunction

  // two dots in tiles (0, 1) and (2, 1)
  function automatic logic [63:0] mark(input int i);
    return (i == 0) ? seg_dot(16, 48, 200, 1) : seg_dot(80, 50, 160, 2);
  endfunction

  // commands on the retire and dirty-read handshake since its last reset
  int cmd_count    = 0;
  int commit_count = 0;

  // ==========================================================================
  //  Run: workload
  // ==========================================================================
  task automatic run_workload();
    int          start;
    int          check_frame;
    int          spans;
    longint      cycles;
    int          insert_pct;
    int          span_pct;
    logic [31:0] status;
    watchdog_ns = 400000.0;
    if (!load_case("workload")) return;
    check_blend_vectors();
    model_against_case("workload");
    bring_up(1'b1, 1'b0, 1'b1);
    wait_video(0, 2, 0);

    // burst of 96 into an empty queue, far from the beam
    ready_check = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 96; i++) send(far_column(5));
    wait_taken(96, 60000.0);
    ready_check = 1'b0;
    cycles     = take_pos[15] - take_offer[0] + 1;
    insert_pct = int'((16 * 100) / cycles);
    $display("FIGURE insert_rate_pct %0d", insert_pct);
    check(insert_pct == 100, $sformatf("burst of 16 into an empty queue took %0d cycles", cycles));

    // span rate from the rate segments leave the full queue, in its steady state
    spans    = seg_spans(far_column(5));
    cycles   = take_pos[95] - take_pos[63];
    span_pct = int'((32 * spans * 100) / cycles);
    $display("FIGURE span_rate_pct %0d", span_pct);
    $display("span rate: 32 segments of %0d one-column spans left the full queue in %0d cycles",
             spans, cycles);
    check(span_pct > 0, "no span rate");

    // retire the burst's tiles once every stroke is drawn
    wait_idle_stream(20000.0);
    wait_core(4000);
    /*verilator unroll_disable*/
    for (int ty = 9; ty <= 11; ty++) begin
      reg_write(A_RETIRE, 32'(tile_index(20, ty)));
      wait_cmd_idle(20000.0, "retire after the burst");
      model_retire(tile_index(20, ty));
    end

    // the case, back to back
    start = seg_taken;
    /*verilator unroll_disable*/
    for (int i = 0; i < case_count; i++) send(case_segs[i]);
    wait_taken(start + case_count, 200000.0);
    check_frame = src_frame + 2;
    $display("workload: %0d descriptors taken by frame %0d, checking frame %0d", case_count,
             src_frame, check_frame);

    // a frame after all are drawn
    ref_from_case(0);
    expect_frame(check_frame, EXP_INK);
    wait_frame_done(check_frame);
    verify_frame(check_frame, "workload");
    if (check_frame >= 0 && check_frame < MAX_FRAMES) begin
      $display("FIGURE pixel_rate_pct %0d", (100 * frame_out[check_frame]) /
               (frame_in[check_frame] > 0 ? frame_in[check_frame] : 1));
      check(frame_out[check_frame] == frame_in[check_frame] && frame_in[check_frame] == H_PAIRS * WIN_H,
            $sformatf("%0d pairs out for %0d active clocks", frame_out[check_frame],
                      frame_in[check_frame]));
    end
    check_dirty_case("workload");
    reg_read(A_STATUS, status);
    check((status & ST_POOL) == 0, "POOL_EXHAUSTED set by the workload");
    require(line_checks, WIN_H * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Run: rmw and edges
  // ==========================================================================
  task automatic run_case_image(input string name);
    int check_frame;
    int start;
    watchdog_ns = 300000.0;
    if (!load_case(name)) return;
    model_against_case(name);
    bring_up(1'b1, 1'b0, 1'b1);
    wait_video(0, 2, 0);
    start = seg_taken;
    /*verilator unroll_disable*/
    for (int i = 0; i < case_count; i++) send(case_segs[i]);
    wait_taken(start + case_count, 200000.0);
    check_frame = src_frame + 2;
    $display("%s: %0d descriptors taken by frame %0d, checking frame %0d", name, case_count,
             src_frame, check_frame);
    ref_from_case(0);
    expect_frame(check_frame, EXP_INK);
    wait_frame_done(check_frame);
    verify_frame(check_frame, name);
    check_dirty_case(name);
    require(line_checks, WIN_H * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Run: func60
  // ==========================================================================
  task automatic run_func60();
    int          lat60;
    int          lat120;
    logic [63:0] dots [8];
    logic [63:0] split;
    seg_t        s;
    int          n;
    watchdog_ns = 300000.0;

    // dots in the tiles of regions 0 and 2, rows 0 to 3 left clear
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      dots[i]     = seg_dot(32 * (i % 2) + 16, 32 * (i / 2) + 16, 96 + 32 * i, 1 + i);
      dots[4 + i] = seg_dot(128 + 32 * (i % 2) + 16, 32 * (i / 2) + 16, 64 + 40 * i, 5 + i);
    end
    split = seg_vline(96, 22, 34, 16, 9);
    /*verilator unroll_disable*/
    foreach (dots[i]) model_draw(dots[i]);
    model_draw(split);
    ref_from_model(0);
    model_reset();

    bring_up(1'b1, 1'b1, 1'b1);
    /*verilator unroll_disable*/
    foreach (dots[i]) send(dots[i]);
    wait_taken(8, 20000.0);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(0, r, 0, WIN_H - 1, (r == 1) ? EXP_ANY : EXP_INK);

    // latency at 60 Hz over rows with no ink
    wait_video(0, 0, 0);
    measure_latency(lat60);
    $display("pixel latency func60: %0d clocks", lat60);

    // split near the beam in region 1
    wait_video(0, 20, 40);
    n = seg_taken;
    send(split);
    wait_taken(n + 1, 2000.0);
    s = seg_decode(split);
    expect_rows(0, 1, 0, WIN_H - 1, EXP_INK);
    expect_split(0, 1, int'(s.row_lo), int'(s.row_hi), take_blo[n] + MARGIN_RST,
                 take_bhi[n] + MARGIN_RST);

    // switch to pix_hi in an active line of frame 1
    wait_video(1, 1, 40);
    pix_sel_lo = 1'b0;
    mon_hold   = 48;
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) begin
      expect_rows(1, r, 0, 0, EXP_INK);
      expect_rows(1, r, 2, WIN_H - 1, EXP_INK);
    end
    wait_video(1, 2, 0);
    measure_latency(lat120);
    $display("pixel latency func120: %0d clocks", lat120);
    wait_frame_done(1);
    verify_frame(0, "func60");
    verify_frame(1, "func120 after the switch");
    check(lat60 == LATENCY, $sformatf("func60 latency %0d clocks", lat60));
    check(lat120 == LATENCY, $sformatf("func120 latency %0d clocks", lat120));
    check(lat60 == lat120 && lat60 <= 7, "latency differs between the modes");
    require(line_checks, 2 * WIN_H * REGIONS - 2 * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Run: queue
  // ==========================================================================
  task automatic run_queue();
    logic [63:0] s1;
    logic [63:0] s2;
    logic [63:0] s4;
    logic [63:0] target;
    seg_t        s;
    int          n;
    int          lim_lo;
    int          lim_hi;
    watchdog_ns = 300000.0;

    // S1 below the beam, S2 across it, S3 passed by the beam, S4 in blanking
    s1     = seg_vline(32, 11, 22, 16, 1);
    s2     = seg_vline(96, 2, 22, 16, 3);
    target = seg_hline(140, 171, 36, 16, 5);
    s4     = seg_pack(16 * 224 + 8, 16 * 16 + 8, 0, 511, 511, 7);
    model_draw(s1);
    model_draw(s2);
    model_draw(target);
    model_draw(s4);
    ref_from_model(0);
    model_reset();

    bring_up(1'b1, 1'b0, 1'b1);
    /*verilator unroll_disable*/
    for (int f = 1; f <= 3; f++) expect_frame(f, EXP_INK);
    expect_rows(1, 3, 0, WIN_H - 1, EXP_NONE);

    // S1 and S2 at line 10 of frame 1, with the line count known
    wait_video(1, 10, 40);
    n = seg_taken;
    send(s2);
    send(s1);
    wait_taken(n + 2, 2000.0);
    s = seg_decode(s2);
    expect_split(1, 1, int'(s.row_lo), int'(s.row_hi), take_blo[n] + MARGIN_RST,
                 take_bhi[n] + MARGIN_RST);
    s = seg_decode(s1);
    expect_split(1, 0, int'(s.row_lo), int'(s.row_hi), take_blo[n + 1] + MARGIN_RST,
                 take_bhi[n + 1] + MARGIN_RST);
    $display("queue: S1 and S2 taken at beam %0d..%0d of frame %0d", take_blo[n], take_bhi[n + 1],
             take_frame[n]);

    // S3 waits behind heavier entries while the beam passes its rows
    wait_video(1, 30, 40);
    s = seg_decode(target);
    n = seg_taken;
    /*verilator unroll_disable*/
    for (int i = 0; i < 15; i++) send(heavy_at(int'(s.row_lo) - 1, 11));
    send(target);
    wait_taken(n + 16, 20000.0);
    expect_rows(1, 2, int'(s.row_lo), int'(s.row_hi), EXP_EITHER);
    $display("queue: S3 taken at beam %0d of frame %0d", take_bhi[n + 15], take_frame[n + 15]);

    // S4 in the last blanking line (C6)
    wait_video(1, V_TOTAL - 1, 64);
    n = seg_taken;
    send(s4);
    wait_taken(n + 1, 2000.0);
    s      = seg_decode(s4);
    lim_lo = take_blo[n] - V_TOTAL + MARGIN_RST;
    lim_hi = take_bhi[n] - V_TOTAL + MARGIN_RST;
    expect_split(2, 3, int'(s.row_lo), int'(s.row_hi), lim_lo, lim_hi);
    $display("queue: S4 taken at beam %0d..%0d of frame %0d, rows below %0d wait a frame",
             take_blo[n], take_bhi[n], take_frame[n], lim_lo);

    wait_frame_done(3);
    verify_frame(1, "queue, arrival frame");
    verify_frame(2, "queue, next frame");
    verify_frame(3, "queue, frame after");
    require(line_checks, 3 * WIN_H * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Bank symmetry
  // ==========================================================================
  // One stream drawn on rows of bank 7, then again one row lower, with the
  // pool full from the case. Tiles (11, 0), (12, 0), (20, 0) to (23, 0) and
  // (40, 0) are mapped. Each span of the stroke in tile (70, 0) finds no slot
  // and holds the tile manager for a miss, so the spans behind it reach the
  // read-modify-write unit back to back. These are row 7 of tiles 11 and 12,
  // a forward of the second and a read of row 15 in tile 12, while the full
  // queue waits on the walker.
  localparam int SYM_FILL = 30;
  localparam int SYM_SEGS = 5 + SYM_FILL;

  function automatic logic [63:0] sym_segment(input int i, input int shift);
    case (i)
      0:       return seg_dot(372, 4 + shift, 24, 2);
      1:       return seg_dot(404, 4 + shift, 24, 2);
      2:       return seg_vline(2250, 5 + shift, 27 + shift, 48, 5);
      3:       return seg_hline(378, 396, 7 + shift, 16, 3);
      4:       return seg_vline(389, 17 + shift, 21 + shift, 64, 6);
      default: return seg_pack(16 * 1284 + (i % 8), 16 * (24 + shift) + 8, 384, 0, 128, 7);
    endcase
  endfunction

  task automatic bank_symmetry();
    longint offset [2][SYM_SEGS];
    int     first;
    int     moved;
    /*verilator unroll_disable*/
    for (int shift = 0; shift < 2; shift++) begin
      // four other tiles into the lookup cache, and their words into every
      // write-back register, so that both passes start from the same state
      first = seg_taken;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) send(seg_vline(32 * (20 + k) + 16, 2, 12, 48, 4));
      wait_taken(first + 4, 5000.0);
      wait_core(1500);

      first = seg_taken;
      /*verilator unroll_disable*/
      for (int i = 0; i < SYM_SEGS; i++) send(sym_segment(i, shift));
      wait_taken(first + SYM_SEGS, 20000.0);
      wait_core(3000);
      /*verilator unroll_disable*/
      for (int i = 0; i < SYM_SEGS; i++) offset[shift][i] = take_pos[first + i] - take_pos[first];
    end

    moved = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < SYM_SEGS; i++) begin
      checks++;
      if (offset[1][i] != offset[0][i]) begin
        if (moved == 0)
          fail($sformatf("segment %0d taken %0d cycles after the first on bank 7 rows, %0d one row lower",
                         i, offset[0][i], offset[1][i]));
        moved++;
      end
    end
    $display("bank symmetry: %0d of %0d segments taken at other cycles one row lower, last at +%0d",
             moved, SYM_SEGS, offset[0][SYM_SEGS - 1]);
  endtask

  // ==========================================================================
  //  Drops within one bus clock period
  // ==========================================================================
  // The segment's only spans with coverage are rows 330 and 331 of one column
  // of tile (40, 10), which finds no slot with the pool full, so its two spans
  // are dropped 4 core cycles (3.6 ns) apart, inside one hclk period. Nine
  // core cycles last two hclk periods, so starting the tries at each core
  // count modulo 9 meets every phase of hclk, twice over.
  localparam int PAIR_TRIES = 18;

  task automatic pair_drops();
    logic [63:0] pair;
    logic [31:0] status;
    int          first;
    int          missed;
    pair   = seg_pack(16 * 1300 + 8, 16 * 330 + 8, 0, 16, 8, 9);
    missed = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < PAIR_TRIES; i++) begin
      first = seg_taken;
      do @(negedge clk_core); while (core_pos % 9 != i % 9);
      #0.1;
      send(pair);
      wait_taken(first + 1, 2000.0);
      wait_core(200);
      reg_read(A_STATUS, status);
      checks++;
      if (status[0] !== 1'b1 || irq !== 1'b1) begin
        fail($sformatf("two drops 3.6 ns apart, try %0d, core count %0d mod 9: STATUS %h irq %b",
                       i, i % 9, status, irq));
        missed++;
      end
      reg_write(A_STATUS, 32'h1);
      repeat (4) @(negedge hclk);
      check(irq === 1'b0, $sformatf("irq high after the W1C of try %0d", i));
    end
    $display("pair drops: POOL_EXHAUSTED missed in %0d of %0d tries", missed, PAIR_TRIES);
  endtask

  // ==========================================================================
  //  Run: exhaust
  // ==========================================================================
  task automatic run_exhaust();
    logic [63:0] mixed;
    logic [63:0] later;
    int          start;
    watchdog_ns = 300000.0;
    if (!load_case("exhaustion")) return;
    model_against_case("exhaustion");
    bring_up(1'b0, 1'b0, 1'b1);

    // one at a time, with no beam, in file order
    /*verilator unroll_disable*/
    for (int i = 0; i < case_count; i++) begin
      send(case_segs[i]);
      wait_taken(i + 1, 5000.0);
      wait_core(120);
    end
    wait_core(400);
    check(m_exhausted, "reference store not exhausted by the case");
    expect_reg(A_STATUS, ST_POOL, ST_POOL, "POOL_EXHAUSTED after the case");
    check(irq === 1'b0, "irq high with IRQ_EN clear");

    // draw timing alike on every bank, with the pool still full
    bank_symmetry();

    // W1C only on a one, irq only with IRQ_EN
    reg_write(A_STATUS, 32'h0000_003E);
    expect_reg(A_STATUS, ST_POOL, ST_POOL, "POOL_EXHAUSTED after writing 0");
    reg_write(A_CTRL, 32'h3);
    repeat (4) @(negedge hclk);
    check(irq === 1'b1, "irq low with POOL_EXHAUSTED and IRQ_EN set");
    reg_write(A_STATUS, 32'h1);
    expect_reg(A_STATUS, ST_POOL, 32'h0, "POOL_EXHAUSTED after W1C");
    repeat (4) @(negedge hclk);
    check(irq === 1'b0, "irq high after POOL_EXHAUSTED was cleared");

    // two drops inside one hclk period, at every phase
    pair_drops();
    start = seg_taken;

    // a retire meets a segment that finds no slot (C4)
    mixed = seg_vline(16, 24, 40, 64, 0);
    send(mixed);
    wait_taken(start + 1, 5000.0);
    wait_core(20);
    reg_write(A_RETIRE, 32'(tile_index(0, 0)));
    wait_cmd_idle(20000.0, "retire during a segment with no free slot");
    wait_core(400);
    expect_reg(A_STATUS, ST_POOL, ST_POOL, "POOL_EXHAUSTED after the mixed segment");
    check(irq === 1'b1, "irq low after the second exhaustion");
    reg_write(A_STATUS, 32'h1);
    repeat (4) @(negedge hclk);
    check(irq === 1'b0, "irq high after the second W1C");

    // free two slots and draw a new tile
    reg_write(A_RETIRE, 32'(tile_index(0, 0)));
    wait_cmd_idle(20000.0, "second retire of tile (0, 0)");
    reg_write(A_RETIRE, 32'(tile_index(1, 0)));
    wait_cmd_idle(20000.0, "retire of tile (1, 0)");
    model_retire(tile_index(0, 0));
    model_retire(tile_index(1, 0));
    m_exhausted = 1'b0;
    later = seg_dot(240, 48, 64, 12);
    send(later);
    wait_taken(start + 2, 5000.0);
    wait_core(400);
    check(!m_exhausted, "reference store exhausted by the last segment");
    expect_reg(A_STATUS, ST_POOL, 32'h0, "POOL_EXHAUSTED after the last segment");

    // image and dirty window
    ref_from_model(0);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(0, r, 1, WIN_H - 1, EXP_INK);
    video_start();
    wait_frame_done(0);
    verify_frame(0, "exhaustion");
    check_dirty_model("exhaustion");
    require(line_checks, (WIN_H - 1) * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Run: retire
  // ==========================================================================
  task automatic run_retire();
    logic [63:0] stroke;
    logic [63:0] later;
    int          n;
    watchdog_ns = 300000.0;
    bring_up(1'b0, 1'b0, 1'b1);

    // Insertion order in a full queue, with no beam. A long capsule holds the
    // walker while 15 dots far away and a chain of short strokes along tile
    // row 1 fill the queue, so each stroke waits as an arrival. All have the
    // same top and must be drawn in arrival order. Stroke k reaches into tile
    // k + 1, which therefore takes the colour of stroke k.
    send(heavy_at(40, 11));
    /*verilator unroll_disable*/
    for (int i = 0; i < 15; i++) send(seg_dot(2000 + 8 * i, 48, 32, 12));
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) send(seg_hline(32 * k + 20, 32 * k + 44, 48, 32, k + 1));
    wait_taken(23, 5000.0);
    wait_idle_stream(5000.0);
    wait_core(2000);

    // A stroke over tiles (0, 0) to (2, 0). The middle tile is retired while
    // the stroke's spans are in flight, so all of them are cleared with it.
    stroke = seg_pack(16 * 16 + 8, 16 * 15 + 8, 511, 0, 511, 2);
    n      = seg_taken;
    send(stroke);
    wait_taken(n + 1, 5000.0);
    wait_core(80);
    reg_write(A_RETIRE, 32'(tile_index(1, 0)));
    expect_reg(A_STATUS, ST_CMD, ST_CMD, "CMD_BUSY while the stroke is drawn");
    wait_cmd_idle(20000.0, "retire of tile (1, 0)");
    model_retire(tile_index(1, 0));

    // unmapped tile and indices past the map
    reg_write(A_RETIRE, 32'(tile_index(10, 1)));
    wait_cmd_idle(20000.0, "retire of an unmapped tile");
    reg_write(A_RETIRE, 32'd5504);
    wait_cmd_idle(20000.0, "retire of index 5504");
    reg_write(A_RETIRE, 32'h1FFF);
    wait_cmd_idle(20000.0, "retire of index 8191");
    expect_reg(A_RETIRE, 32'h1FFF, 32'h1FFF, "RETIRE read back");
    check_dirty_model("after the retire");

    // frame 0 shows the stroke without the middle tile
    ref_from_model(0);
    expect_frame(0, EXP_INK);
    expect_rows(0, 0, 0, 0, EXP_EITHER);
    expect_rows(0, 1, 0, 0, EXP_EITHER);
    video_start();

    // a later dot into the retired tile, with another colour
    wait_video(0, 40, 10);
    later = seg_dot(48, 16, 200, 9);
    n     = seg_taken;
    send(later);
    wait_taken(n + 1, 5000.0);
    ref_from_model(1);
    frame_uses(1, 1);
    expect_frame(1, EXP_INK);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(1, r, 0, 0, EXP_EITHER);
    wait_frame_done(1);
    verify_frame(0, "retired tile");
    verify_frame(1, "retired tile drawn again");
    check_dirty_model("after the later dot");
    require(line_checks, 2 * WIN_H * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Run: regs
  // ==========================================================================
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] values [16];
    longint      release_pos;
    longint      online_pos;
    bit          ok;
    int          n;
    watchdog_ns = 200000.0;
    core_rst_n     = 1'b0;
    pix_rst_n      = 1'b0;
    hresetn        = 1'b0;
    axi_reset_hold = 1'b1;
    #40;

    // transfers from the first cycle after hresetn rises
    set_op(0, 1'b1, A_PALETTE + 12'h14, 32'hFFFF_A5A5);
    set_op(1, 1'b0, A_PALETTE + 12'h14, '0);
    set_op(2, 1'b0, A_CTRL, '0);
    set_op(3, 1'b0, A_STATUS, '0);
    set_op(4, 1'b0, A_MARGIN, '0);
    set_op(5, 1'b0, A_RETIRE, '0);
    ahb_run(6, 1'b1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      checks++;
      if (!ahb_res[i].done || ahb_res[i].err || ahb_res[i].waits != 0)
        fail($sformatf("transfer %0d after hresetn release: error %b waits %0d", i,
                       ahb_res[i].err, ahb_res[i].waits));
    end
    check(ahb_res[1].rdata == 32'h3FFF_A5A5, $sformatf("PALETTE[5] written in the first cycle reads %h",
                                                      ahb_res[1].rdata));
    check(ahb_res[2].rdata == 32'h0, $sformatf("CTRL reset value %h", ahb_res[2].rdata));
    check(ahb_res[3].rdata == 32'h0, $sformatf("STATUS with the core and pixel in reset %h",
                                              ahb_res[3].rdata));
    check(ahb_res[4].rdata == 32'(MARGIN_RST), $sformatf("MARGIN reset value %h", ahb_res[4].rdata));
    check(ahb_res[5].rdata == 32'h0, $sformatf("RETIRE reset value %h", ahb_res[5].rdata));
    reg_checks += 5;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) set_op(i, 1'b0, A_PALETTE + 12'(4 * i), '0);
    ahb_run(16);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      checks++;
      reg_checks++;
      if (i != 5 && ahb_res[i].rdata != 32'h0)
        fail($sformatf("PALETTE[%0d] reset value %h", i, ahb_res[i].rdata));
    end

    // core in reset: RETIRE and DIRTY answer ERROR at once
    ahb_write(A_RETIRE, 32'h5);
    check(last_err && last_waits == 1, $sformatf("RETIRE in core reset: error %b, %0d cycles low",
                                                 last_err, last_waits));
    ahb_read(A_DIRTY + 12'h10, data);
    check(last_err && last_waits == 1, $sformatf("DIRTY in core reset: error %b, %0d cycles low",
                                                 last_err, last_waits));

    // no write waits while the far domain is in reset
    set_op(0, 1'b1, A_MARGIN, 32'h11);
    set_op(1, 1'b1, A_MARGIN, 32'h7);
    set_op(2, 1'b1, A_PALETTE + 12'h4, 32'h1234_5678);
    set_op(3, 1'b1, A_COMMIT, 32'h1);
    set_op(4, 1'b1, A_PALETTE + 12'h8, 32'h0BAD_CAFE);
    set_op(5, 1'b1, A_COMMIT, 32'h1);
    set_op(6, 1'b0, A_STATUS, '0);
    ahb_run(7);
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++) begin
      checks++;
      if (ahb_res[i].err || ahb_res[i].waits != 0)
        fail($sformatf("transfer %0d with the core and pixel in reset: error %b waits %0d", i,
                       ahb_res[i].err, ahb_res[i].waits));
    end
    check((ahb_res[6].rdata & ~ST_PALETTE) == 32'h0,
          $sformatf("STATUS %h with the core and pixel in reset", ahb_res[6].rdata));
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'h7, "MARGIN written in core reset");

    // pixel and core out of reset
    #3.1;
    pix_rst_n = 1'b1;
    wait_status(ST_PIXEL, ST_PIXEL, 1000.0, "PIXEL_OK after release");
    @(negedge clk_core);
    #0.2;
    core_rst_n     = 1'b1;
    axi_reset_hold = 1'b0;
    release_pos    = core_pos;
    wait_status(ST_CORE, ST_CORE, 1000.0, "CORE_OK after release");
    expect_reg(A_STATUS, ST_ONLINE, 32'h0, "STORE_ONLINE during the sweep");
    online_pos = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2000 && online_pos == 0; i++) begin
      ahb_read(A_STATUS, data);
      if (data[1]) online_pos = core_pos;
    end
    check(online_pos != 0, "STORE_ONLINE never rose");
    $display("regs: STORE_ONLINE seen %0d core cycles after release", online_pos - release_pos);
    check(online_pos - release_pos >= SWEEP && online_pos - release_pos <= SWEEP + 300,
          $sformatf("STORE_ONLINE %0d cycles after core release", online_pos - release_pos));
    expect_reg(A_STATUS, 32'hFFFF_FFFF, ST_UP, "STATUS with every domain up");

    // read and write fields
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL all ones");
    check(irq === 1'b0, "irq high with POOL_EXHAUSTED clear");
    reg_write(A_CTRL, 32'h0);
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL zero");
    reg_write(A_MARGIN, 32'hA5A5_A5A5);
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'hA5, "MARGIN all bits");
    reg_write(A_MARGIN, 32'(MARGIN_RST));
    reg_write(A_STATUS, 32'hFFFF_FFFE);
    expect_reg(A_STATUS, 32'hFFFF_FFFF, ST_UP, "STATUS after writing its read-only bits");
    reg_write(A_RETIRE, 32'hFFFF_FFFF);
    expect_reg(A_RETIRE, 32'hFFFF_FFFF, 32'h1FFF, "RETIRE all ones");
    wait_cmd_idle(5000.0, "retire of index 8191");
    reg_write(A_RETIRE, 32'hFFFF_E000 | 32'(tile_index(3, 3)));
    expect_reg(A_RETIRE, 32'hFFFF_FFFF, 32'(tile_index(3, 3)), "RETIRE index field");
    wait_cmd_idle(5000.0, "retire of an unmapped tile");
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      values[i] = $urandom();
      set_op(i, 1'b1, A_PALETTE + 12'(4 * i), values[i]);
    end
    ahb_run(16);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      checks++;
      if (ahb_res[i].err || ahb_res[i].waits != 0)
        fail($sformatf("PALETTE[%0d] write: error %b waits %0d", i, ahb_res[i].err, ahb_res[i].waits));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) set_op(i, 1'b0, A_PALETTE + 12'(4 * i), '0);
    ahb_run(16);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      checks++;
      reg_checks++;
      if (ahb_res[i].rdata !== (values[i] & 32'h3FFF_FFFF))
        fail($sformatf("PALETTE[%0d] reads %h after writing %h", i, ahb_res[i].rdata, values[i]));
    end
    reg_write(A_COMMIT, 32'h0);
    expect_reg(A_STATUS, ST_PALETTE, 32'h0, "PALETTE_BUSY after writing 0 to COMMIT");

    // unmapped addresses read 0 and ignore writes
    reg_write(A_MARGIN, 32'h21);
    reg_write(A_CTRL, 32'h1);
    /*verilator unroll_disable*/
    foreach (values[i]) values[i] = 0;
    set_op(0, 1'b1, 12'h014, 32'hFFFF_FFFF);
    set_op(1, 1'b1, 12'h03C, 32'hFFFF_FFFF);
    set_op(2, 1'b1, 12'h080, 32'hFFFF_FFFF);
    set_op(3, 1'b1, 12'h7FC, 32'hFFFF_FFFF);
    set_op(4, 1'b1, 12'hC00, 32'hFFFF_FFFF);
    set_op(5, 1'b0, 12'h014, '0);
    set_op(6, 1'b0, 12'h03C, '0);
    set_op(7, 1'b0, 12'h080, '0);
    set_op(8, 1'b0, 12'h7FC, '0);
    set_op(9, 1'b0, 12'hC00, '0);
    set_op(10, 1'b0, 12'hFFC, '0);
    ahb_run(11);
    /*verilator unroll_disable*/
    for (int i = 0; i < 11; i++) begin
      checks++;
      reg_checks++;
      if (ahb_res[i].err || ahb_res[i].waits != 0 || (i >= 5 && ahb_res[i].rdata != 0))
        fail($sformatf("unmapped address %h: error %b waits %0d data %h", ahb_ops[i].addr,
                       ahb_res[i].err, ahb_res[i].waits, ahb_res[i].rdata));
    end
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'h21, "MARGIN after unmapped writes");
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after unmapped writes");

    // word access at haddr[11:2], any size
    expect_reg(A_MARGIN + 12'h2, 32'hFFFF_FFFF, 32'h21, "MARGIN at a byte address");
    set_op(0, 1'b1, A_CTRL + 12'h1, 32'h0000_0002);
    ahb_ops[0].size = 3'b000;
    ahb_run(1);
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL written with a byte size");

    // IDLE and BUSY with hsel, and NONSEQ without hsel, change nothing
    set_op(0, 1'b1, A_CTRL, 32'h1);
    ahb_ops[0].trans = T_IDLE;
    set_op(1, 1'b1, A_CTRL, 32'h1);
    ahb_ops[1].trans = T_BUSY;
    set_op(2, 1'b1, A_CTRL, 32'h1);
    ahb_ops[2].sel = 1'b0;
    set_op(3, 1'b1, A_MARGIN, 32'h33);
    ahb_ops[3].trans = T_SEQ;
    ahb_run(4);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      checks++;
      if (ahb_res[i].err || ahb_res[i].waits != 0)
        fail($sformatf("transfer type %0d: error %b waits %0d", ahb_ops[i].trans, ahb_res[i].err,
                       ahb_res[i].waits));
    end
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL after IDLE, BUSY and unselected writes");
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'h33, "MARGIN written by a SEQ transfer");

    // DIRTY reads wait for the core and read zero after the sweep
    read_dirty(ok);
    /*verilator unroll_disable*/
    for (int k = 0; k < 256; k++) begin
      checks++;
      reg_checks++;
      if (ahb_res[k].rdata != 0 || ahb_res[k].waits == 0)
        fail($sformatf("DIRTY[%0d] after the sweep: %h with %0d waits", k, ahb_res[k].rdata,
                       ahb_res[k].waits));
    end
    reg_write(A_DIRTY + 12'h8, 32'hFFFF_FFFF);
    expect_reg(A_DIRTY + 12'h8, 32'hFFFF_FFFF, 32'h0, "DIRTY after a write");

    // a second margin write waits for the first transfer
    set_op(0, 1'b1, A_MARGIN, 32'h05);
    set_op(1, 1'b1, A_MARGIN, 32'h06);
    ahb_run(2);
    check(ahb_res[0].waits == 0 && ahb_res[1].waits > 0,
          $sformatf("back-to-back MARGIN writes waited %0d and %0d cycles", ahb_res[0].waits,
                    ahb_res[1].waits));
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'h06, "MARGIN after back-to-back writes");

    // a second retire waits for the acknowledge, CMD_BUSY in between
    set_op(0, 1'b1, A_RETIRE, 32'(tile_index(4, 4)));
    set_op(1, 1'b0, A_STATUS, '0);
    set_op(2, 1'b1, A_RETIRE, 32'(tile_index(5, 5)));
    set_op(3, 1'b1, A_RETIRE, 32'(tile_index(6, 6)));
    set_op(4, 1'b0, A_DIRTY + 12'h40, '0);
    ahb_run(5);
    check(ahb_res[0].waits == 0, $sformatf("first retire waited %0d cycles", ahb_res[0].waits));
    check(ahb_res[1].rdata[2] == 1'b1, $sformatf("STATUS %h right after a retire", ahb_res[1].rdata));
    check(ahb_res[3].waits > 0, "retire behind an outstanding retire did not wait");
    check(ahb_res[4].waits > 0 && ahb_res[4].rdata == 0 && !ahb_res[4].err,
          "DIRTY read behind an outstanding retire");
    wait_cmd_idle(5000.0, "back-to-back retires");

    // palette writes wait for a pending commit, PALETTE_BUSY in between
    set_op(0, 1'b1, A_COMMIT, 32'h1);
    set_op(1, 1'b0, A_STATUS, '0);
    set_op(2, 1'b1, A_COMMIT, 32'h1);
    set_op(3, 1'b1, A_PALETTE, 32'h2AAA_AAAA);
    ahb_run(4);
    check(ahb_res[0].waits == 0, $sformatf("COMMIT waited %0d cycles", ahb_res[0].waits));
    check(ahb_res[1].rdata[3] == 1'b1, $sformatf("STATUS %h right after COMMIT", ahb_res[1].rdata));
    check(ahb_res[3].waits > 0, "palette write behind a pending commit did not wait");
    wait_status(ST_PALETTE, 32'h0, 2000.0, "PALETTE_BUSY after commits");
    expect_reg(A_PALETTE, 32'hFFFF_FFFF, 32'h2AAA_AAAA, "PALETTE[0] after the waited write");

    // hresetn alone resets the registers (R7)
    reg_write(A_CTRL, 32'h3);
    reg_write(A_MARGIN, 32'h09);
    reg_write(A_PALETTE + 12'h1C, 32'h1555_5555);
    set_op(0, 1'b0, A_CTRL, '0);
    set_op(1, 1'b1, A_PALETTE + 12'h20, 32'h0000_0444);
    set_op(2, 1'b0, A_MARGIN, '0);
    set_op(3, 1'b0, A_PALETTE + 12'h1C, '0);
    set_op(4, 1'b0, A_PALETTE + 12'h20, '0);
    bus_reset_pulse(8, 5);
    check(ahb_res[0].rdata == 32'h0, $sformatf("CTRL %h after hresetn", ahb_res[0].rdata));
    check(ahb_res[2].rdata == 32'(MARGIN_RST), $sformatf("MARGIN %h after hresetn", ahb_res[2].rdata));
    check(ahb_res[3].rdata == 32'h0, $sformatf("PALETTE[7] %h after hresetn", ahb_res[3].rdata));
    check(ahb_res[4].rdata == 32'h444, $sformatf("PALETTE[8] written in the first cycle reads %h",
                                                ahb_res[4].rdata));
    reg_checks += 4;
    wait_status(32'hFFFF_FFFF, ST_UP, 2000.0, "STATUS after hresetn");
    check(irq === 1'b0, "irq high without an exhaustion");

    // A bus reset repeats no command. Tile (9, 2) is retired and drawn again
    // before each of two bus resets, and its dirty bit must stay set. Each
    // round sends two commands, and the second round one more ahead of its
    // retire, so the request toggle is high at one of the bus resets.
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      if (round == 1) expect_reg(A_DIRTY + 12'h20, 32'hFFFF_FFFF, model_dirty_word(4)[31:0],
                                 "dirty bits of tile row 2 before the second round");
      n = seg_taken;
      send(seg_dot(9 * 32 + 16, 2 * 32 + 16, 64, 3));
      wait_taken(n + 1, 5000.0);
      wait_core(400);
      reg_write(A_RETIRE, 32'(tile_index(9, 2)));
      wait_cmd_idle(5000.0, "retire of tile (9, 2)");
      model_retire(tile_index(9, 2));
      send(seg_dot(9 * 32 + 16, 2 * 32 + 16, 64, 3));
      wait_taken(n + 2, 5000.0);
      wait_core(400);
      bus_reset_pulse(8, 0);
      wait_status(32'hFFFF_FFFF, ST_UP, 2000.0, "STATUS after a bus reset behind a retire");
      wait_core(2000);
      expect_reg(A_DIRTY + 12'h20, 32'hFFFF_FFFF, model_dirty_word(4)[31:0],
                 $sformatf("dirty bits of tile row 2 after bus reset %0d", round));
      check(model_dirty_word(4)[9], "reference store lost tile (9, 2)");
    end
    require(reg_checks, 300, "register values");
  endtask

  // ==========================================================================
  //  Run: palette
  // ==========================================================================
  task automatic run_palette();
    watchdog_ns = 300000.0;
    bring_up(1'b0, 1'b0, 1'b1);

    // One dot in each of the 16 tiles of the window, one colour each. They
    // are drawn before the video starts, since entries still queued at the
    // first frame start are drawn for the frame after.
    /*verilator unroll_disable*/
    for (int ty = 0; ty < 2; ty++)
      for (int tx = 0; tx < 8; tx++)
        send(seg_dot(32 * tx + 16, 32 * ty + 16, 320, tx + 8 * ty));
    wait_taken(16, 20000.0);
    wait_core(4000);

    // Strokes clamped at the top edge, each followed at once by a dot on row
    // 0 of the same tile, so that the dot merges into words the stroke has
    // just written. Line 0 is fetched from frame 2 on, once the line count is
    // known.
    send(seg_pack(16 * 200 + 8, 8, 0, 120, 16, 6));
    send(seg_dot(212, 0, 32, 6));
    send(seg_pack(16 * 232 + 8, 8, 0, 120, 16, 7));
    send(seg_dot(244, 0, 32, 7));
    send(seg_pack(16 * 236 + 8, 8, 0, 120, 16, 7));
    send(seg_dot(228, 0, 48, 7));
    wait_taken(22, 5000.0);
    wait_core(400);
    video_start();
    ref_from_model(0);
    /*verilator unroll_disable*/
    for (int f = 0; f <= 2; f++) expect_frame(f, EXP_INK);
    expect_frame(3, EXP_NONE);
    expect_rows(0, 3, 0, 0, EXP_EITHER);
    expect_rows(1, 3, 0, 0, EXP_EITHER);

    // commit in frame 0, then change the working copy before vertical blanking
    make_palette(1);
    make_palette(2);
    make_palette(3);
    wait_video(0, 20, 0);
    write_palette(1, 1'b1);
    wait_status(ST_PALETTE, 32'h0, 2000.0, "commit acknowledged");
    frame_palette(1, 1);
    write_palette(2, 1'b0);
    check(src_frame == 0 && src_v < VS_LINE, "palette writes did not end before vertical blanking");

    // two commits in frame 1, the later one shown in frame 2
    wait_video(1, 20, 0);
    set_op(0, 1'b1, A_COMMIT, 32'h1);
    ahb_run(1);
    write_palette(3, 1'b1);
    wait_status(ST_PALETTE, 32'h0, 2000.0, "second commit acknowledged");
    frame_palette(2, 3);
    check(src_frame == 1 && src_v < VS_LINE, "commits did not end before vertical blanking");

    // blend off in frame 2 shows from frame 3
    wait_video(2, 30, 0);
    reg_write(A_CTRL, 32'h0);
    wait_frame_done(3);
    verify_frame(0, "palette 0");
    verify_frame(1, "palette 1 committed, working copy changed");
    verify_frame(2, "later of two commits");
    verify_frame(3, "blend off");
    require(line_checks, 4 * WIN_H * REGIONS, "line pieces");
  endtask

  // ==========================================================================
  //  Run: resets
  // ==========================================================================
  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] probe;
    logic [63:0] column [2];
    logic [63:0] short_dot;
    seg_t        s;
    int          n;
    int          reset_line;
    bit          read_err;
    bit          read_waited;
    watchdog_ns   = 400000.0;
    axi_on        = 1'b1;
    axi_valid_pct = 70;
    axi_ready_pct = 80;
    far_segment   = seg_dot(62 * 32 + 16, 13 * 32 + 16, 480, 9);
    short_dot         = seg_dot(62 * 32 + 16, 13 * 32 + 16, 16, 9);
    check_status_vectors();

    // marks in regions 0 and 1 and a margin probe in region 2
    probe = seg_vline(160, 16, 18, 16, 5);
    model_draw(mark(0));
    model_draw(mark(1));
    model_draw(probe);
    ref_from_model(0);

    // Frame 0 also has a column down region 3, so both line-buffer halves
    // hold ink when the core reset comes.
    column[0] = seg_vline(224, 0, 31, 48, 4);
    column[1] = seg_vline(224, 32, WIN_H - 1, 48, 4);
    model_draw(column[0]);
    model_draw(column[1]);
    ref_from_model(1);
    frame_uses(0, 1);
    frame_uses(1, 0);
    model_reset();

    bring_up(1'b1, 1'b0, 1'b1);
    reg_write(A_MARGIN, 32'd12);
    send(mark(0));
    send(mark(1));
    send(column[0]);
    send(column[1]);
    wait_taken(4, 5000.0);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(0, r, 0, WIN_H - 1, (r != 2) ? EXP_INK : EXP_NONE);
    expect_rows(0, 3, 0, 1, EXP_EITHER);

    // ------------------------------------------------------------------------
    //  core_rst_n alone in frame 0
    // ------------------------------------------------------------------------
    // The walker is kept busy so that a retire is outstanding and a dirty read
    // waits behind it. Short segments are offered through the reset edge.
    // Line 21 puts the reset after an odd number of line fetches, so a fill
    // toggle kept through the reset would show as a stale tag for line 0 of
    // frame 1, where the column's ink is still in the line buffer.
    wait_video(0, 21, 30);
    far_auto = 1'b1;
    wait_core(300);
    far_auto = 1'b0;
    wait_core(1000);
    ahb_read(A_DIRTY, data);
    cmd_count++;
    reg_write(A_RETIRE, 32'(tile_index(50, 50)));
    cmd_count++;
    set_op(0, 1'b0, A_DIRTY + 12'h4, '0);
    cmd_count++;
    read_err    = 1'b0;
    read_waited = 1'b0;
    reset_line  = src_v;
    fork
      begin
        ahb_run(1);
        read_err = ahb_res[0].err;
      end
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 8 && !read_waited; i++) begin
          @(negedge hclk);
          #0.1;
          read_waited = ahb_in_wait;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) send(short_dot);
        @(negedge clk_core);
        core_reset_pulse(32.0);
      end
    join
    $display("resets: core reset at frame 0 line %0d after %0d commands, seg_ready %b",
             reset_line, cmd_count, seg_ready);
    cmd_count = 0;
    check(read_waited, "DIRTY read behind an outstanding retire did not wait");
    check(read_err, "DIRTY read waiting when the core entered reset did not end with ERROR");

    // first bus cycle after the release, then the sweep
    set_op(0, 1'b0, A_STATUS, '0);
    ahb_run(1);
    check(ahb_res[0].done && !ahb_res[0].err && ahb_res[0].waits == 0,
          "STATUS read right after core_rst_n release");
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) begin
      if (r == 2) continue;
      expect_rows(0, r, reset_line, reset_line + 1, EXP_ANY);
      expect_rows(0, r, reset_line + 2, WIN_H - 1, EXP_NONE);
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(1, r, 0, WIN_H - 1, EXP_NONE);
    wait_status(ST_ONLINE, ST_ONLINE, 5000.0, "sweep after the core reset");
    wait_idle_stream(20000.0);
    wait_core(600);
    check_dirty_model("after the core reset");
    cmd_count += 256;

    // the stream's tile retired after the core reset (R5)
    reg_write(A_RETIRE, 32'(tile_index(62, 13)));
    cmd_count++;
    wait_cmd_idle(20000.0, "retire after the core reset");
    model_retire(tile_index(62, 13));
    expect_reg(A_DIRTY + 12'(4 * 53), 32'hFFFF_FFFF, 32'h0, "dirty bits of tile (62, 13) after its retire");
    cmd_count++;

    // margin 12 kept through the core reset (C2): rows 6 to 8 below the beam wait
    wait_video(1, 10, 40);
    n = seg_taken;
    send(probe);
    send(mark(0));
    send(mark(1));
    wait_taken(n + 3, 5000.0);
    s = seg_decode(probe);
    expect_split(1, 2, int'(s.row_lo), int'(s.row_hi), take_blo[n] + 12, take_bhi[n] + 12);
    /*verilator unroll_disable*/
    for (int r = 0; r < 2; r++) expect_split(1, r, 0, WIN_H - 1, take_blo[n] + 12, take_bhi[n] + 12);

    // ------------------------------------------------------------------------
    //  pix_rst_n alone in frame 2, palette 1 committed in frame 1
    // ------------------------------------------------------------------------
    make_palette(1);
    wait_video(1, 30, 0);
    write_palette(1, 1'b1);
    commit_count++;
    wait_status(ST_PALETTE, 32'h0, 2000.0, "commit before the pixel reset");
    frame_palette(2, 1);
    /*verilator unroll_disable*/
    for (int r = 0; r < 3; r++) expect_rows(2, r, 0, 29, EXP_INK);
    wait_video(2, 30, 50);
    far_auto = 1'b1;
    pixel_reset_pulse(32.0);
    set_op(0, 1'b0, A_STATUS, '0);
    ahb_run(1);
    far_auto = 1'b0;
    check(ahb_res[0].done && !ahb_res[0].err && ahb_res[0].waits == 0,
          "STATUS read right after pix_rst_n release");
    $display("resets: pixel reset at frame 2 line 30 after %0d commits", commit_count);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(2, r, 32, WIN_H - 1, EXP_NONE);

    // frame 3 shows palette 1 again from line 1 (C2, C5)
    /*verilator unroll_disable*/
    for (int r = 0; r < 3; r++) begin
      expect_rows(3, r, 0, 0, EXP_EITHER);
      expect_rows(3, r, 1, 39, EXP_INK);
    end

    // a longer pixel reset in frame 3, palette 2 written and committed in it
    make_palette(2);
    wait_video(3, 40, 20);
    fork
      pixel_reset_pulse(240.0);
      begin
        wait_status(ST_PIXEL, 32'h0, 200.0, "PIXEL_OK low in the pixel reset");
        /*verilator unroll_disable*/
        for (int i = 0; i < 16; i++) set_op(i, 1'b1, A_PALETTE + 12'(4 * i), {2'b00, pals[2][i]});
        set_op(16, 1'b1, A_COMMIT, 32'h1);
        ahb_run(17);
        commit_count++;
        /*verilator unroll_disable*/
        for (int i = 0; i < 17; i++) begin
          checks++;
          if (ahb_res[i].err || ahb_res[i].waits != 0)
            fail($sformatf("palette write %0d in a pixel reset: error %b waits %0d", i,
                           ahb_res[i].err, ahb_res[i].waits));
        end
        check(pix_rst_n == 1'b0, "palette writes did not end within the pixel reset");
      end
    join
    frame_palette(4, 2);
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(3, r, 43, WIN_H - 1, EXP_NONE);
    /*verilator unroll_disable*/
    for (int r = 0; r < 3; r++) begin
      expect_rows(4, r, 0, 0, EXP_EITHER);
      expect_rows(4, r, 1, WIN_H - 1, EXP_INK);
    end

    // ------------------------------------------------------------------------
    //  hresetn alone in frame 4, with a retire in flight
    // ------------------------------------------------------------------------
    wait_video(4, 20, 0);
    far_auto = 1'b1;
    wait_core(300);
    // an even number of commands, counting the retire left in flight
    if (cmd_count % 2 == 0) begin
      ahb_read(A_DIRTY, data);
      cmd_count++;
    end
    reg_write(A_RETIRE, 32'(tile_index(50, 51)));
    cmd_count++;
    $display("resets: bus reset at frame 4 line %0d after %0d commands", src_v, cmd_count);
    set_op(0, 1'b0, A_MARGIN, '0);
    set_op(1, 1'b0, A_CTRL, '0);
    set_op(2, 1'b0, A_PALETTE + 12'h8, '0);
    bus_reset_pulse(8, 3);
    cmd_count = 0;
    check(ahb_res[0].rdata == 32'(MARGIN_RST), $sformatf("MARGIN %h after hresetn", ahb_res[0].rdata));
    check(ahb_res[1].rdata == 32'h0, $sformatf("CTRL %h after hresetn", ahb_res[1].rdata));
    check(ahb_res[2].rdata == 32'h0, $sformatf("PALETTE[2] %h after hresetn", ahb_res[2].rdata));
    far_auto = 1'b0;
    wait_status(32'hFFFF_FFFF, ST_UP, 3000.0, "STATUS after hresetn");

    // blend on again for frame 5, which shows the palette reset values
    reg_write(A_CTRL, 32'h1);
    check(src_frame == 4, "bus reset checks ran past frame 4");
    frame_palette_zero(5);

    // the probe's tile retired after the bus reset; the marks stay (no phantom retire)
    wait_idle_stream(20000.0);
    wait_core(600);
    reg_write(A_RETIRE, 32'(tile_index(5, 0)));
    wait_cmd_idle(20000.0, "retire after hresetn");
    model_retire(tile_index(5, 0));
    check_dirty_model("after the bus reset");
    /*verilator unroll_disable*/
    for (int r = 0; r < REGIONS; r++) expect_rows(5, r, 0, WIN_H - 1, EXP_INK);
    expect_rows(5, 2, 0, WIN_H - 1, EXP_NONE);
    wait_frame_done(5);
    /*verilator unroll_disable*/
    for (int f = 0; f <= 5; f++) verify_frame(f, $sformatf("resets, frame %0d", f));

    // STATUS across pixel resets, in func120 and then in func60
    palette_busy_across_pixel_resets("resets, func120");
    pix_sel_lo = 1'b1;
    mon_hold   = 48;
    repeat (8) wait_pixel_edge();
    palette_busy_across_pixel_resets("resets, func60");
    require(line_checks, 6 * WIN_H * 2, "line pieces");
    require(beat_checks, 1000, "pass-through beats");
  endtask

  // ==========================================================================
  //  Run: reset_all
  // ==========================================================================
  // Every reset at once, timed at cycle 'delay' of a transfer that crosses to
  // the core (0), the pixel domain (1) or the core's margin copy (2).
  task automatic all_resets(input int kind, input int delay);
    logic [31:0] data;
    fork
      begin
        if (kind == 0) set_op(0, 1'b0, A_DIRTY + 12'h18, '0);
        else if (kind == 1) set_op(0, 1'b1, A_COMMIT, 32'h1);
        else set_op(0, 1'b1, A_MARGIN, 32'h0A);
        ahb_run(1);
      end
      begin
        repeat (delay + 1) @(negedge hclk);
        #0.3;
        core_low_pos   = 0;
        core_rst_n     = 1'b0;
        pix_rst_n      = 1'b0;
        hresetn        = 1'b0;
        axi_reset_hold = 1'b1;
        #32;
      end
    join

    // release each on its own terms, with a transfer in the first bus cycle
    pix_rst_n      = 1'b1;
    #0.7;
    core_rst_n     = 1'b1;
    axi_reset_hold = 1'b0;
    model_reset();
    set_op(0, 1'b0, A_CTRL, '0);
    ahb_run(1, 1'b1);
    check(ahb_res[0].done && !ahb_res[0].err && ahb_res[0].waits == 0 && ahb_res[0].rdata == 0,
          $sformatf("first transfer after all resets: error %b waits %0d data %h", ahb_res[0].err,
                    ahb_res[0].waits, ahb_res[0].rdata));
    wait_status(32'hFFFF_FFFF, ST_UP, 5000.0, $sformatf("STATUS after all resets (%0d, %0d)", kind,
                                                      delay));
    ahb_read(A_DIRTY + 12'h18, data);
    check(!last_err && data == 0, $sformatf("DIRTY after all resets (%0d, %0d): %h error %b", kind,
                                           delay, data, last_err));
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'(MARGIN_RST), "MARGIN after all resets");
  endtask

  task automatic run_reset_all();
    int frame;
    int n;
    watchdog_ns   = 300000.0;
    axi_on        = 1'b1;
    axi_valid_pct = 60;
    axi_ready_pct = 70;
    far_segment   = seg_dot(62 * 32 + 16, 13 * 32 + 16, 480, 9);
    model_draw(mark(0));
    model_draw(mark(1));
    model_draw(seg_dot(200, 40, 240, 6));
    ref_from_model(0);
    model_reset();

    bring_up(1'b1, 1'b0, 1'b1);
    send(mark(0));
    send(mark(1));
    far_auto = 1'b1;
    wait_core(200 + int'($urandom_range(1500)));

    // at every cycle of a dirty read and of a commit
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) all_resets(0, k);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) all_resets(1, k);
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) all_resets(2, k);
    far_auto = 1'b0;
    wait_idle_stream(20000.0);

    // the block works again
    make_palette(4);
    write_palette(4, 1'b1);
    reg_write(A_CTRL, 32'h1);
    reg_write(A_MARGIN, 32'h5);
    expect_reg(A_MARGIN, 32'hFFFF_FFFF, 32'h5, "MARGIN read back");
    wait_video(src_frame + 1, 0, 0);
    frame = src_frame;
    n = seg_taken;
    send(mark(0));
    send(mark(1));
    send(seg_dot(200, 40, 240, 6));
    wait_taken(n + 3, 5000.0);
    frame_palette(frame + 1, 4);
    expect_frame(frame + 1, EXP_INK);
    wait_frame_done(frame + 1);
    verify_frame(frame + 1, "after all resets");
    check_dirty_model("after all resets");
    require(line_checks, WIN_H * REGIONS, "line pieces");
    require(falls_in_wait, 1, "hresetn falls in a wait state");
    $display("reset_all: hreadyout checked after %0d hresetn falls, %0d in a wait state",
             falls_checked, falls_in_wait);
  endtask

  // ==========================================================================
  //  Run: passthrough
  // ==========================================================================
  task automatic run_passthrough();
    int start_out;
    int held;
    watchdog_ns   = 100000.0;
    axi_on        = 1'b1;
    axi_valid_pct = 100;
    axi_ready_pct = 100;
    bring_up(1'b0, 1'b0, 1'b0);

    // one beat a clock with no back-pressure
    wait_core(50);
    start_out = beats_out;
    wait_core(400);
    $display("passthrough: %0d beats in 400 clocks, least latency %0d", beats_out - start_out,
             axi_min_lat);
    check(beats_out - start_out == 400, $sformatf("%0d beats in 400 clocks", beats_out - start_out));
    check(axi_min_lat >= 2, "beat left in less than two clocks");

    // random valid and ready, and axiw_rready registered
    axi_valid_pct = 60;
    axi_ready_pct = 50;
    axi_ready_chk = 1'b1;
    wait_core(300);
    axi_ready_chk = 1'b0;
    wait_core(1200);

    // stages full: four beats held
    axi_valid_pct = 100;
    axi_ready_pct = 0;
    wait_core(40);
    held = axi_queue.size();
    check(held == 4 && axiw_rready === 1'b0, $sformatf("%0d beats held with axie_rready low", held));

    // axiw_aresetn alone empties both stages
    axi_reset_hold = 1'b1;
    wait_core(3);
    check(axie_rvalid === 1'b0, "axie_rvalid high in axiw_aresetn");
    axi_reset_hold = 1'b0;
    axi_ready_pct  = 100;
    wait_core(200);

    // core_rst_n alone in a burst with back-pressure keeps every beat (R6)
    axi_ready_pct = 70;
    wait_core(20);
    core_reset_pulse(32.0);
    wait_core(200);
    core_reset_pulse(60.0);
    wait_core(300);
    axi_valid_pct = 0;
    axi_ready_pct = 100;
    wait_core(20);
    check(axi_queue.size() == 0, $sformatf("%0d beats never left", axi_queue.size()));
    scan_clock_run();
    require(beat_checks, 1000, "pass-through beats");
  endtask

  // ==========================================================================
  //  Test mode
  // ==========================================================================
  // One AHB transfer clocked by scan_clk, with no other transfer in flight
  task automatic scan_ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit ok);
    int waits;
    @(negedge scan_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = T_NONSEQ;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(negedge scan_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(negedge scan_clk);
      waits++;
    end
    rdata = ahb_hrdata;
    ok    = (ahb_hreadyout === 1'b1) && (ahb_hresp === 1'b0);
    @(negedge scan_clk);
  endtask

  // The functional clocks are stopped low and scan_clk is low when test_mode
  // rises. scan_clk with scan_en low then clocks the core, bus and pixel
  // domains, so beats, pixels and register transfers move on scan_clk alone.
  task automatic scan_clock_run();
    beat_t       sent [$];
    beat_t       beat_in;
    beat_t       beat_out;
    beat_t       want;
    logic [59:0] pix_hist [8];
    bit          de_hist  [8];
    logic [31:0] value;
    logic [31:0] data;
    bit          in_pend;
    bit          out_pend;
    bit          ok;
    int          moved;
    int          pixel_bad;

    axi_on = 1'b0;
    wait_core(8);
    core_run  = 1'b0;
    bus_run   = 1'b0;
    pixel_run = 1'b0;
    #20;
    check(clk_core === 1'b0 && hclk === 1'b0 && pix_hi === 1'b0 && pix_lo === 1'b0 &&
          scan_clk === 1'b0, "clocks not low before test_mode rises");
    test_mode = 1'b1;
    scan_en   = 1'b0;
    #20;
    scan_run  = 1'b1;

    // pass-through beats and pixels, one a scan clock
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      pix_hist[i] = '0;
      de_hist[i]  = 1'b0;
    end
    axiw_rvalid = 1'b0;
    axie_rready = 1'b1;
    in_pend     = 1'b0;
    out_pend    = 1'b0;
    moved       = 0;
    pixel_bad   = 0;
    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge scan_clk);
      if (in_pend) begin
        sent.push_back(beat_in);
        axiw_rvalid = 1'b0;
      end
      if (out_pend) begin
        moved++;
        checks++;
        if (sent.size() == 0) begin
          fail("test mode: pass-through beat given with none expected");
        end else begin
          want = sent.pop_front();
          if (beat_out.data !== want.data || beat_out.id !== want.id ||
              beat_out.resp !== want.resp || beat_out.last !== want.last)
            fail($sformatf("test mode: pass-through beat %0d changed or out of order", moved));
        end
      end
      checks++;
      if (comp_de !== de_hist[(cycle + 2) % 8] || comp_hsync !== 1'b0 || comp_vsync !== 1'b0 ||
          (de_hist[(cycle + 2) % 8] && comp_pix !== pix_hist[(cycle + 2) % 8]))
        pixel_bad++;

      // inputs for the next rising edge
      if (!axiw_rvalid && cycle < 48) begin
        beat_in     = axi_new_beat();
        axiw_rdata  = beat_in.data;
        axiw_rid    = beat_in.id;
        axiw_rresp  = beat_in.resp;
        axiw_rlast  = beat_in.last;
        axiw_rvalid = 1'b1;
      end
      in_pend  = axiw_rvalid && (axiw_rready === 1'b1);
      out_pend = (axie_rvalid === 1'b1);
      beat_out.data = axie_rdata;
      beat_out.id   = axie_rid;
      beat_out.resp = axie_rresp;
      beat_out.last = axie_rlast;
      base_de    = (cycle % 16) < 12;
      base_hsync = 1'b0;
      base_vsync = 1'b0;
      base_pix   = {28'($urandom()), $urandom()};
      de_hist[cycle % 8]  = base_de;
      pix_hist[cycle % 8] = base_pix;
    end
    $display("test mode: %0d beats moved, %0d pixel clocks wrong", moved, pixel_bad);
    check(moved >= 40, $sformatf("test mode: %0d pass-through beats moved in 64 scan clocks", moved));
    check(pixel_bad == 0, $sformatf("test mode: comp_* differ from base_* %0d clocks earlier in %0d clocks",
                                    LATENCY, pixel_bad));

    // a palette entry written and read back on scan_clk
    value = {2'b00, 30'($urandom())};
    scan_ahb(1'b1, A_PALETTE + 12'h24, value, data, ok);
    check(ok, "test mode: PALETTE[9] write not OKAY");
    scan_ahb(1'b0, A_PALETTE + 12'h24, '0, data, ok);
    check(ok && data === value, $sformatf("test mode: PALETTE[9] reads %h after writing %h", data, value));
    scan_run = 1'b0;
    base_de  = 1'b0;
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================
  initial begin : main
    int seed;
    /*verilator unroll_disable*/
    for (int i = 0; i < RING; i++) ring[i].valid = 1'b0;
    /*verilator unroll_disable*/
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_in[f]  = 0;
      frame_out[f] = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) frame_pal[f][i] = '0;
      /*verilator unroll_disable*/
      for (int y = 0; y < WIN_H; y++) begin
        /*verilator unroll_disable*/
        for (int r = 0; r < REGIONS; r++) begin
          exp_code[f][y][r]  = EXP_ANY;
          rec_ink[f][y][r]   = 1'b0;
          rec_none[f][y][r]  = 1'b0;
          rec_pairs[f][y][r] = 0;
          rec_bad_x[f][y][r] = -1;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      /*verilator unroll_disable*/
      for (int y = 0; y < WIN_H; y++) begin
        /*verilator unroll_disable*/
        for (int x = 0; x < WIN_W; x++) begin
          ref_cov[k][y][x] = '0;
          ref_col[k][y][x] = '0;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int f = 0; f < MAX_FRAMES; f++) frame_ref[f] = 0;
    model_reset();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    detail = $test$plusargs("detail");
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload":    run_workload();
      "func60":      run_func60();
      "queue":       run_queue();
      "rmw":         run_case_image("rmw");
      "exhaust":     run_exhaust();
      "retire":      run_retire();
      "regs":        run_regs();
      "palette":     run_palette();
      "resets":      run_resets();
      "reset_all":   run_reset_all();
      "passthrough": run_passthrough();
      "edges":       run_case_image("edges");
      default:       fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", core_pos);
    $display("%0d checks, %0d bench self-checks, %0d errors", checks, own_checks, errors);
    if (checks < MIN_CHECKS) fail($sformatf("only %0d checks ran", checks));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
