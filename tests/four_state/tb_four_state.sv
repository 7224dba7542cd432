// ============================================================================
//  tb_four_state.sv   Unknown-value check of the outputs across reset
// ============================================================================

// Times are in femtoseconds, so that every clock half period is exact.
`timescale 1fs/1fs

module tb_four_state;

  // ==========================================================================
  //  Clocks, resets and run length
  // ==========================================================================
  localparam time CORE_HALF = 444400;
  localparam time BUS_HALF  = 2000000;
  localparam time HI_HALF   = 1417200;
  localparam time LO_HALF   = 2834450;
  localparam time NS        = 1000000;

  // The pixel clock mux has no reset and settles within four periods of its
  // slower clock, so every reset is held for its full time after that.
  localparam time CLOCKS_RUNNING = 8 * LO_HALF;
  localparam time RESET_HOLD     = 32 * NS;
  localparam time SHORT_RESET    = 1 * NS;
  localparam time RUN_LIMIT      = 20000 * NS;

  localparam int  SWEEP       = 2048;
  localparam int  BEATS       = 6;
  localparam int  STALL_BEATS = 24;

  // video timing in pixel clocks and lines
  localparam int  H_PAIRS  = 32;
  localparam int  H_FRONT  = 4;
  localparam int  H_SYNC   = 4;
  localparam int  H_BACK   = 8;
  localparam int  H_TOTAL  = H_PAIRS + H_FRONT + H_SYNC + H_BACK;
  localparam int  V_ACTIVE = 8;
  localparam int  V_FRONT  = 1;
  localparam int  V_SYNC   = 1;
  localparam int  V_BACK   = 1;
  localparam int  V_TOTAL  = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;

  // register map
  localparam logic [11:0] A_CTRL    = 12'h000;
  localparam logic [11:0] A_STATUS  = 12'h004;
  localparam logic [11:0] A_MARGIN  = 12'h008;
  localparam logic [11:0] A_RETIRE  = 12'h00C;
  localparam logic [11:0] A_COMMIT  = 12'h010;
  localparam logic [11:0] A_PALETTE = 12'h040;
  localparam logic [11:0] A_DIRTY   = 12'h800;

  localparam logic [31:0] ST_ONLINE = 32'h02;
  localparam logic [31:0] ST_CORE   = 32'h10;
  localparam logic [31:0] ST_PIXEL  = 32'h20;

  localparam logic [1:0]  T_IDLE    = 2'b00;
  localparam logic [1:0]  T_NONSEQ  = 2'b10;

  // Segment from (20.5, 4.5) to (40.5, 5.5) pixels, 3 pixels wide, inside
  // the short test frame. It lies in tile (0, 0) and (1, 0), which are bits 0
  // and 1 of DIRTY[0].
  localparam logic [63:0] SEGMENT    = {16'd328, 15'd72, 10'd320, 10'd16, 9'd48, 4'd1};
  localparam logic [11:0] DIRTY_WORD = A_DIRTY;
  localparam logic [31:0] DIRTY_BITS = 32'h03;
  localparam int          LATENCY    = 6;
  localparam int          INK_FRAMES = 3;

  // ==========================================================================
  //  Checks
  // ==========================================================================
  localparam int K_SEG_READY      = 0;
  localparam int K_HREADYOUT      = 1;
  localparam int K_HRESP          = 2;
  localparam int K_IRQ            = 3;
  localparam int K_AXIW_RREADY    = 4;
  localparam int K_AXIE_RVALID    = 5;
  localparam int K_COMP_DE        = 6;
  localparam int K_COMP_HSYNC     = 7;
  localparam int K_COMP_VSYNC     = 8;
  localparam int K_RESET_HREADY   = 9;
  localparam int K_RESET_DE       = 10;
  localparam int K_RESET_HSYNC    = 11;
  localparam int K_RESET_VSYNC    = 12;
  localparam int K_RESET_PIX      = 13;
  localparam int K_RESET_SEG      = 14;
  localparam int K_RESET_AXIE     = 15;
  localparam int K_HRDATA         = 16;
  localparam int K_AXIE_DATA      = 17;
  localparam int K_COMP_PIX       = 18;
  localparam int K_SWEEP          = 19;
  localparam int K_MOVE           = 20;
  localparam int K_RETIRE_ERROR   = 28;
  localparam int K_MARGIN_RESET   = 29;
  localparam int K_CTRL_BACK      = 30;
  localparam int K_MARGIN_BACK    = 31;
  localparam int K_STATUS_SWEEP   = 32;
  localparam int K_STATUS_ONLINE  = 33;
  localparam int K_SEGMENT_TAKEN  = 34;
  localparam int K_DIRTY          = 35;
  localparam int K_BEATS          = 36;
  localparam int K_FINISHED       = 37;
  localparam int K_INK            = 38;
  localparam int K_EARLY_READY    = 39;
  localparam int CHECKS           = 40;

  string  check_name  [0:CHECKS-1];
  integer samples     [0:CHECKS-1];
  integer errors      [0:CHECKS-1];
  integer min_samples [0:CHECKS-1];

  // control outputs in check order, also used for the movement checks
  localparam int CONTROLS = 9;
  string control_name [0:CONTROLS-1];

  initial begin
    control_name[0] = "seg_ready";
    control_name[1] = "ahb_hreadyout";
    control_name[2] = "ahb_hresp";
    control_name[3] = "irq";
    control_name[4] = "axiw_rready";
    control_name[5] = "axie_rvalid";
    control_name[6] = "comp_de";
    control_name[7] = "comp_hsync";
    control_name[8] = "comp_vsync";

    for (int id = 0; id < CHECKS; id++) begin
      samples[id]     = 0;
      errors[id]      = 0;
      min_samples[id] = 1;
      check_name[id]  = "";
    end
    for (int id = 0; id < CONTROLS; id++) begin
      check_name[id] = {control_name[id], " known from reset to the end"};
    end
    check_name[K_RESET_HREADY]  = "ahb_hreadyout high during hresetn";
    check_name[K_RESET_DE]      = "comp_de low during pixel reset";
    check_name[K_RESET_HSYNC]   = "comp_hsync low during pixel reset";
    check_name[K_RESET_VSYNC]   = "comp_vsync low during pixel reset";
    check_name[K_RESET_PIX]     = "comp_pix zero during pixel reset";
    check_name[K_RESET_SEG]     = "seg_ready low during core reset";
    check_name[K_RESET_AXIE]    = "axie_rvalid low during axiw_aresetn";
    check_name[K_HRDATA]        = "ahb_hrdata known at every read";
    check_name[K_AXIE_DATA]     = "axie_* known while axie_rvalid is high";
    check_name[K_COMP_PIX]      = "comp_pix known while comp_de is high";
    check_name[K_SWEEP]         = "every control output known during the store sweep";
    check_name[K_RETIRE_ERROR]  = "RETIRE write with the core in reset answered ERROR";
    check_name[K_MARGIN_RESET]  = "MARGIN reads 4 after reset";
    check_name[K_CTRL_BACK]     = "CTRL reads back";
    check_name[K_MARGIN_BACK]   = "MARGIN reads back";
    check_name[K_STATUS_SWEEP]  = "STATUS during the sweep shows CORE_OK and PIXEL_OK, not STORE_ONLINE";
    check_name[K_STATUS_ONLINE] = "STATUS shows STORE_ONLINE after the sweep";
    check_name[K_SEGMENT_TAKEN] = "segment taken after the sweep";
    check_name[K_DIRTY]         = "DIRTY shows the segment's tile";
    check_name[K_BEATS]         = "pass-through beats arrive unchanged and in order";
    check_name[K_FINISHED]      = "traffic finished before the time limit";
    check_name[K_INK]           = "ink blended into comp_pix";
    check_name[K_EARLY_READY]   = "ahb_hreadyout high at power-up, before the first hclk edge";
    for (int id = 0; id < 8; id++) begin
      check_name[K_MOVE + id] = {control_name[id < 3 ? id : id + 1], " seen low and high after release"};
    end
    min_samples[K_SWEEP] = SWEEP;
  end

  task automatic sample(input int id, input bit ok);
    samples[id] = samples[id] + 1;
    if (!ok) begin
      errors[id] = errors[id] + 1;
      if (errors[id] <= 3) begin
        $display("- %0.3f ns: %s failed", $realtime / NS, check_name[id]);
      end
    end
  endtask

  function automatic bit known(input logic [511:0] value);
    return (^value) !== 1'bx;
  endfunction

  // +func60 selects pix_lo. +short_reset=core|pix|bus|axi asserts that reset
  // for 1 ns only, before the clocks have settled.
  bit            func60      = 1'b0;
  reg [8*8-1:0]  short_reset = "";

  // ==========================================================================
  //  Design under test
  // ==========================================================================
  reg          clk_core     = 1'b0;
  reg          hclk         = 1'b0;
  reg          pix_hi       = 1'b0;
  reg          pix_lo       = 1'b0;
  reg          scan_clk     = 1'b0;
  reg          core_rst_n   = 1'b0;
  reg          hresetn      = 1'b0;
  reg          pix_rst_n    = 1'b0;
  reg          axiw_aresetn = 1'b0;

  reg          seg_valid    = 1'b0;
  reg  [63:0]  seg_data     = '0;
  reg          ahb_hsel     = 1'b0;
  reg  [11:0]  ahb_haddr    = '0;
  reg  [1:0]   ahb_htrans   = T_IDLE;
  reg          ahb_hwrite   = 1'b0;
  reg  [31:0]  ahb_hwdata   = '0;
  reg  [255:0] axiw_rdata   = '0;
  reg  [26:0]  axiw_rid     = '0;
  reg  [1:0]   axiw_rresp   = '0;
  reg          axiw_rlast   = 1'b0;
  reg          axiw_rvalid  = 1'b0;
  reg          axie_rready  = 1'b0;
  reg  [59:0]  base_pix     = '0;
  reg          base_de      = 1'b0;
  reg          base_hsync   = 1'b0;
  reg          base_vsync   = 1'b0;
  reg          pix_sel_lo   = 1'b0;

  wire         seg_ready;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  wire         axiw_rready;
  wire [255:0] axie_rdata;
  wire [26:0]  axie_rid;
  wire [1:0]   axie_rresp;
  wire         axie_rlast;
  wire         axie_rvalid;
  wire [59:0]  comp_pix;
  wire         comp_de;
  wire         comp_hsync;
  wire         comp_vsync;
  wire [15:0]  scan_out;

  // single slave, so hready follows hreadyout, kept known at power-up
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  ink_compositor u_dut (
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
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  //  Clocks
  // ==========================================================================
  always #CORE_HALF clk_core = ~clk_core;
  always #BUS_HALF  hclk     = ~hclk;
  always #HI_HALF   pix_hi   = ~pix_hi;
  always #LO_HALF   pix_lo   = ~pix_lo;

  // the selected pixel clock, for driving and sampling the pixel ports
  wire pixel_source = func60 ? pix_lo : pix_hi;

  // ==========================================================================
  //  Options and resets
  // ==========================================================================
  localparam time RELEASE_AT = CLOCKS_RUNNING + RESET_HOLD;

  // Options are read here, before any reset is released, so no other process
  // sees them change.
  initial begin
    func60 = $test$plusargs("func60");
    if (!$value$plusargs("short_reset=%s", short_reset)) begin
      short_reset = "";
    end
    pix_sel_lo = func60;

    fork
      // core_rst_n and pix_rst_n are asynchronous
      begin
        #(short_reset == "core" ? SHORT_RESET : RELEASE_AT);
        core_rst_n = 1'b1;
      end
      begin
        #(short_reset == "pix" ? SHORT_RESET : RELEASE_AT);
        pix_rst_n = 1'b1;
      end

      // hresetn and axiw_aresetn are released on an edge of their clock
      begin
        if (short_reset == "bus") begin
          #SHORT_RESET;
          hresetn = 1'b1;
        end else begin
          #RELEASE_AT;
          @(posedge hclk);
          hresetn <= 1'b1;
        end
      end
      begin
        if (short_reset == "axi") begin
          #SHORT_RESET;
          axiw_aresetn = 1'b1;
        end else begin
          #RELEASE_AT;
          @(posedge clk_core);
          axiw_aresetn <= 1'b1;
        end
      end
    join
  end

  // ==========================================================================
  //  Check windows
  // ==========================================================================
  // Each window opens once its reset can have taken effect: one edge for
  // hresetn and axiw_aresetn, three for the synchronized core reset, and
  // three pixel clocks after the pixel mux has settled.
  bit bus_window   = 1'b0;
  bit core_window  = 1'b0;
  bit axi_window   = 1'b0;
  bit pixel_window = 1'b0;

  initial begin
    @(posedge hclk);
    bus_window = 1'b1;
  end

  // hreadyout is high during hresetn even before any hclk edge
  initial begin
    #(BUS_HALF / 2);
    sample(K_EARLY_READY, !hresetn && ahb_hreadyout === 1'b1);
  end

  initial begin
    @(posedge clk_core);
    axi_window = 1'b1;
    repeat (2) @(posedge clk_core);
    core_window = 1'b1;
  end

  initial begin
    #CLOCKS_RUNNING;
    repeat (3) @(posedge pixel_source);
    pixel_window = 1'b1;
  end

  wire all_released = core_rst_n & hresetn & pix_rst_n & axiw_aresetn;

  // ==========================================================================
  //  Output sampling, mid-cycle of each domain
  // ==========================================================================
  bit seen_low  [0:CONTROLS-1];
  bit seen_high [0:CONTROLS-1];

  initial begin
    for (int id = 0; id < CONTROLS; id++) begin
      seen_low[id]  = 1'b0;
      seen_high[id] = 1'b0;
    end
  end

  task automatic watch(input int id, input logic value, input bit window);
    if (window) begin
      sample(id, known(value));
      if (all_released && value === 1'b0) seen_low[id] = 1'b1;
      if (all_released && value === 1'b1) seen_high[id] = 1'b1;
    end
  endtask

  // bus
  always @(negedge hclk) begin
    watch(K_HREADYOUT, ahb_hreadyout, bus_window);
    watch(K_HRESP, ahb_hresp, bus_window);
    watch(K_IRQ, irq, bus_window);
    if (bus_window && !hresetn) begin
      sample(K_RESET_HREADY, ahb_hreadyout === 1'b1);
    end
  end

  // core and pass-through
  always @(negedge clk_core) begin
    watch(K_SEG_READY, seg_ready, core_window);
    watch(K_AXIW_RREADY, axiw_rready, axi_window);
    watch(K_AXIE_RVALID, axie_rvalid, axi_window);
    if (core_window && !core_rst_n) begin
      sample(K_RESET_SEG, seg_ready === 1'b0);
    end
    if (axi_window && !axiw_aresetn) begin
      sample(K_RESET_AXIE, axie_rvalid === 1'b0);
    end
    if (axi_window && axie_rvalid === 1'b1) begin
      sample(K_AXIE_DATA, known({axie_rdata, axie_rid, axie_rresp, axie_rlast}));
    end
  end

  // pixel
  always @(negedge pixel_source) begin
    watch(K_COMP_DE, comp_de, pixel_window);
    watch(K_COMP_HSYNC, comp_hsync, pixel_window);
    watch(K_COMP_VSYNC, comp_vsync, pixel_window);
    if (pixel_window && !pix_rst_n) begin
      sample(K_RESET_DE, comp_de === 1'b0);
      sample(K_RESET_HSYNC, comp_hsync === 1'b0);
      sample(K_RESET_VSYNC, comp_vsync === 1'b0);
      sample(K_RESET_PIX, comp_pix === '0);
    end
    if (pixel_window && comp_de === 1'b1) begin
      sample(K_COMP_PIX, known(comp_pix));
    end
  end

  // Store sweep, from the core reset release until seg_ready first rises.
  // Every control output is sampled on the core clock here.
  bit sweep_running = 1'b0;
  bit sweep_done    = 1'b0;

  always @(negedge clk_core) begin
    if (core_rst_n && !sweep_done) begin
      if (seg_ready === 1'b1) begin
        sweep_done    = 1'b1;
        sweep_running = 1'b0;
        $display("- sweep ended after %0d core cycles, at %0.3f ns", samples[K_SWEEP], $realtime / NS);
      end else begin
        sweep_running = 1'b1;
        sample(K_SWEEP, known({seg_ready, ahb_hreadyout, ahb_hresp, irq, axiw_rready,
                               axie_rvalid, comp_de, comp_hsync, comp_vsync}));
      end
    end
  end

  // ==========================================================================
  //  Pixel stream
  // ==========================================================================
  initial begin
    int line;
    int clock;
    line = 0;
    forever begin
      for (clock = 0; clock < H_TOTAL; clock++) begin
        @(negedge pixel_source);
        base_de    <= (line < V_ACTIVE) && (clock < H_PAIRS);
        base_hsync <= (clock >= H_PAIRS + H_FRONT) && (clock < H_PAIRS + H_FRONT + H_SYNC);
        base_vsync <= (line >= V_ACTIVE + V_FRONT) && (line < V_ACTIVE + V_FRONT + V_SYNC);
        base_pix   <= {30'(clock * 2 + 1), 30'(line * 4096 + clock * 2)};
      end
      line = (line + 1) % V_TOTAL;
    end
  end

  // Pairs that differ from the base pixels taken LATENCY rising edges
  // earlier carry ink, which shows that the line buffer and the blend were
  // exercised.
  logic [59:0] base_history [0:LATENCY-1];
  integer      ink_pairs = 0;

  always @(posedge pixel_source) begin
    if (pix_rst_n && comp_de === 1'b1 && comp_pix !== base_history[LATENCY-1]) begin
      ink_pairs = ink_pairs + 1;
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      base_history[stage] = base_history[stage-1];
    end
    base_history[0] = base_pix;
  end

  // ==========================================================================
  //  Pass-through
  // ==========================================================================
  // axie_rready stays low for the first beats, so both stages fill and
  // axiw_rready falls.
  integer beats_sent     = 0;
  integer beats_received = 0;
  integer beats_wrong    = 0;

  function automatic logic [285:0] beat(input int index);
    return {{8{32'hA5000000 + 32'(index)}}, 27'(index * 3 + 1), 2'(index), index == BEATS - 1};
  endfunction

  initial begin
    wait (axiw_aresetn === 1'b1);
    @(negedge clk_core);
    while (beats_sent < BEATS) begin
      {axiw_rdata, axiw_rid, axiw_rresp, axiw_rlast} <= beat(beats_sent);
      axiw_rvalid <= 1'b1;
      @(posedge clk_core);
      if (axiw_rready === 1'b1) begin
        beats_sent = beats_sent + 1;
      end
      @(negedge clk_core);
    end
    axiw_rvalid <= 1'b0;
    {axiw_rdata, axiw_rid, axiw_rresp, axiw_rlast} <= '0;
  end

  initial begin
    wait (axiw_aresetn === 1'b1);
    repeat (STALL_BEATS) @(negedge clk_core);
    axie_rready <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (axie_rvalid === 1'b1 && axie_rready === 1'b1) begin
      if ({axie_rdata, axie_rid, axie_rresp, axie_rlast} !== beat(beats_received)) begin
        beats_wrong = beats_wrong + 1;
      end
      beats_received = beats_received + 1;
    end
  end

  // ==========================================================================
  //  Segment stream
  // ==========================================================================
  time segment_taken_at = 0;

  initial begin
    wait (core_rst_n === 1'b1);
    @(negedge clk_core);
    seg_valid <= 1'b1;
    seg_data  <= SEGMENT;
    forever begin
      @(posedge clk_core);
      if (seg_ready === 1'b1) begin
        break;
      end
    end
    segment_taken_at = $time;
    @(negedge clk_core);
    seg_valid <= 1'b0;
    seg_data  <= '0;
  end

  // ==========================================================================
  //  Bus
  // ==========================================================================
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= T_NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    do @(posedge hclk); while (ahb_hready !== 1'b1);

    @(negedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= T_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? wdata : 32'd0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);

    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write) begin
      sample(K_HRDATA, known(rdata));
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    bus_access(1'b1, address, wdata, unused, error);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    bus_access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      $display("- read of 0x%03h ended with hresp %b", address, error);
    end
  endtask

  logic [31:0] value;
  logic        error;
  bit          finished = 1'b0;

  initial begin
    wait (hresetn === 1'b1);

    // first transfer after release, the core still in reset
    bus_write(A_RETIRE, 32'd5, error);
    sample(K_RETIRE_ERROR, error === 1'b1);

    bus_read(A_MARGIN, value);
    sample(K_MARGIN_RESET, value === 32'd4);

    bus_write(A_CTRL, 32'd1, error);
    bus_read(A_CTRL, value);
    sample(K_CTRL_BACK, value === 32'd1);

    bus_write(A_MARGIN, 32'd6, error);
    bus_read(A_MARGIN, value);
    sample(K_MARGIN_BACK, value === 32'd6);

    bus_write(A_PALETTE + 12'd4, 32'h3FF00000, error);
    bus_write(A_COMMIT, 32'd1, error);

    // the synchronizers need a few hclk cycles after release
    repeat (20) @(negedge hclk);
    bus_read(A_STATUS, value);
    sample(K_STATUS_SWEEP, sweep_running && ((value & (ST_ONLINE | ST_CORE | ST_PIXEL)) === (ST_CORE | ST_PIXEL)));
    $display("- STATUS during the sweep 0x%08h", value);

    wait (segment_taken_at != 0);
    sample(K_SEGMENT_TAKEN, 1'b1);
    $display("- segment taken at %0.3f ns", segment_taken_at / real'(NS));

    // room for the status synchronizer
    repeat (10) @(negedge hclk);
    bus_read(A_STATUS, value);
    sample(K_STATUS_ONLINE, (value & ST_ONLINE) === ST_ONLINE);
    bus_read(A_CTRL, value);
    bus_read(A_STATUS, value);
    $display("- STATUS at the end 0x%08h", value);

    // the ink shows from a later frame, once its lines have been fetched
    fork
      wait (ink_pairs != 0);
      repeat (INK_FRAMES * V_TOTAL) @(posedge base_hsync);
    join_any
    disable fork;

    // the queue may have deferred the segment, so the tiles are read once the
    // ink has shown
    bus_read(DIRTY_WORD, value);
    sample(K_DIRTY, (value & DIRTY_BITS) === DIRTY_BITS);
    $display("- DIRTY[0] 0x%08h", value);
    repeat (H_TOTAL) @(negedge pixel_source);
    finished = 1'b1;
  end

  // ==========================================================================
  //  End of run
  // ==========================================================================
  integer passed = 0;
  integer failed = 0;

  initial begin
    fork
      wait (finished);
      #RUN_LIMIT;
    join_any
    disable fork;

    sample(K_FINISHED, finished);
    sample(K_BEATS, beats_received == BEATS && beats_wrong == 0);
    sample(K_INK, ink_pairs != 0);
    $display("- %0d pixel pairs with ink", ink_pairs);
    $display("- %0d of %0d beats through, %0d changed", beats_received, BEATS, beats_wrong);
    for (int id = 0; id < 8; id++) begin
      int output_id;
      output_id = id < 3 ? id : id + 1;
      sample(K_MOVE + id, seen_low[output_id] && seen_high[output_id]);
    end

    if (func60) begin
      $display("- mode func60, resets released at %0.3f ns, end at %0.3f ns", RELEASE_AT / real'(NS), $realtime / NS);
    end else begin
      $display("- mode func120, resets released at %0.3f ns, end at %0.3f ns", RELEASE_AT / real'(NS), $realtime / NS);
    end
    for (int id = 0; id < CHECKS; id++) begin
      if (errors[id] == 0 && samples[id] >= min_samples[id]) begin
        $display("pass: %s (%0d samples)", check_name[id], samples[id]);
        passed = passed + 1;
      end else begin
        $display("FAIL: %s (%0d of %0d samples bad, at least %0d needed)",
                 check_name[id], errors[id], samples[id], min_samples[id]);
        failed = failed + 1;
      end
    end
    $display("four_state_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
