// ============================================================================
//  tb_mux_layout.sv   Clock mux switching on the routed netlist with SDF
// ============================================================================

// Time runs 1000 times slow: one nanosecond here is one picosecond of the
// chip. Icarus reads each SDF figure in the time unit of the scope it lands
// in, which is 1 ns for the kit models and for this testbench, and rounds a
// cell delay to the models' 10 ps, so a picosecond figure keeps a
// resolution of 10 fs. Records are written in femtoseconds of the chip.
`timescale 1ns/1fs

`include "probes.vh"

// ----------------------------------------------------------------------------
//  Clock source
// ----------------------------------------------------------------------------
// A stopped clock finishes its period, so stopping never cuts a pulse
// short, and it restarts with a random phase.
module clock_source #(
  parameter real    HIGH   = 1000.0,
  parameter integer STREAM = 0
) (
  input  wire run,
  output reg  clk
);

  integer seed;
  reg [31:0] draw;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 7 + STREAM;
    forever begin
      if (!run) begin
        wait (run);
        draw = $random(seed);
        #(2.0 * HIGH * draw / 4294967296.0 + 0.001);
      end
      clk = 1'b1;
      #(HIGH);
      clk = 1'b0;
      #(HIGH);
    end
  end

endmodule

module tb_mux_layout;

  // --------------------------------------------------------------------------
  //  Clocks and run length
  // --------------------------------------------------------------------------
  localparam real    HIGH_HI      = 1417.2;
  localparam real    HIGH_LO      = 2834.45;
  localparam real    HIGH_CORE    = 444.4;
  localparam real    HIGH_BUS     = 2000.0;
  localparam real    HIGH_SCAN    = 5000.0;
  localparam integer SWITCHES     = 60;
  localparam integer TEST_ENTRIES = 4;

  reg run_pixel = 1'b0;
  reg run_func  = 1'b0;
  reg run_scan  = 1'b0;
  reg pix_sel_lo;
  reg test_mode = 1'b0;
  reg scan_en   = 1'b0;
  reg recording = 1'b0;

  wire pix_hi;
  wire pix_lo;
  wire clk_core;
  wire hclk;
  wire scan_clk;

  integer         seed;
  integer         first_seed;
  integer         log;
  reg [8*256-1:0] log_name;
  reg [8*256-1:0] sdf_name;
  integer         switches;
  integer         mode_changes;

  clock_source #(.HIGH(HIGH_HI),   .STREAM(1)) u_pix_hi   (.run(run_pixel), .clk(pix_hi));
  clock_source #(.HIGH(HIGH_LO),   .STREAM(2)) u_pix_lo   (.run(run_pixel), .clk(pix_lo));
  clock_source #(.HIGH(HIGH_CORE), .STREAM(3)) u_clk_core (.run(run_func),  .clk(clk_core));
  clock_source #(.HIGH(HIGH_BUS),  .STREAM(4)) u_hclk     (.run(run_func),  .clk(hclk));
  clock_source #(.HIGH(HIGH_SCAN), .STREAM(5)) u_scan_clk (.run(run_scan),  .clk(scan_clk));

  // --------------------------------------------------------------------------
  //  Routed netlist
  // --------------------------------------------------------------------------
  // Every domain is held in reset with its data inputs low, so that the
  // clock trees and the mux synchronizers do most of the switching.
  ink_compositor dut (
    .clk_core     (clk_core),
    .core_rst_n   (1'b0),
    .seg_valid    (1'b0),
    .seg_data     (64'd0),
    .hclk         (hclk),
    .hresetn      (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd0),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .axiw_rdata   (256'd0),
    .axiw_rid     (27'd0),
    .axiw_rresp   (2'd0),
    .axiw_rlast   (1'b0),
    .axiw_rvalid  (1'b0),
    .axiw_aresetn (1'b0),
    .axie_rready  (1'b0),
    .base_pix     (60'd0),
    .base_de      (1'b0),
    .base_hsync   (1'b0),
    .base_vsync   (1'b0),
    .pix_hi       (pix_hi),
    .pix_lo       (pix_lo),
    .pix_sel_lo   (pix_sel_lo),
    .pix_rst_n    (1'b0),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (16'd0)
  );

  // The clock gate in front of each gated leaf has its ENA forced to 1 for
  // the whole run, so that it passes every clock pulse.
  initial begin
    `FORCE_CLOCK_GATES
  end

  // --------------------------------------------------------------------------
  //  Edge record
  // --------------------------------------------------------------------------
  `define RECORD(kind, name, value) \
    always @(value) if (recording) $fdisplay(log, "%s %s %0.0f %b", kind, name, $realtime * 1000.0, value);

  `RECORD("edge", "pix_hi", pix_hi)
  `RECORD("edge", "pix_lo", pix_lo)
  `RECORD("edge", "clk_core", clk_core)
  `RECORD("edge", "hclk", hclk)
  `RECORD("edge", "scan_clk", scan_clk)
  `RECORD("edge", "pixel_mux", `PROBE_PIXEL_MUX)
  `RECORD("edge", "core_test_mux", `PROBE_CORE_TEST_MUX)
  `RECORD("edge", "bus_test_mux", `PROBE_BUS_TEST_MUX)
  `RECORD("edge", "pixel_test_mux", `PROBE_PIXEL_TEST_MUX)
  `RECORD("edge", "core_leaf", `PROBE_CORE_LEAF)
  `RECORD("edge", "bus_leaf", `PROBE_BUS_LEAF)
  `RECORD("edge", "pixel_leaf", `PROBE_PIXEL_LEAF)

  // A domain without a clock gate has no gated leaf and no probe for it.
`ifdef PROBE_CORE_GATED_LEAF
  `RECORD("edge", "core_gated_leaf", `PROBE_CORE_GATED_LEAF)
`endif
`ifdef PROBE_BUS_GATED_LEAF
  `RECORD("edge", "bus_gated_leaf", `PROBE_BUS_GATED_LEAF)
`endif
`ifdef PROBE_PIXEL_GATED_LEAF
  `RECORD("edge", "pixel_gated_leaf", `PROBE_PIXEL_GATED_LEAF)
`endif
  `RECORD("select", "pix_sel_lo", pix_sel_lo)
  `RECORD("select", "test_mode", test_mode)

  `define LEVEL(name, value) \
    $fdisplay(log, "level %s %0.0f %b", name, $realtime * 1000.0, value);

  // --------------------------------------------------------------------------
  //  Stimulus
  // --------------------------------------------------------------------------
  function real pick(input real low, input real high);
    reg [31:0] draw;
    begin
      draw = $random(seed);
      pick = low + (high - low) * draw / 4294967296.0;
    end
  endfunction

  // every clock finishes its period, scan_clk last within 10 ns
  task stop_clocks;
    begin
      run_pixel = 1'b0;
      run_func  = 1'b0;
      run_scan  = 1'b0;
      #(4.0 * HIGH_SCAN);
    end
  endtask

  task switch_select;
    begin
      pix_sel_lo = ~pix_sel_lo;
      switches   = switches + 1;
    end
  endtask

  task set_test_mode(input value);
    begin
      test_mode    = value;
      scan_en      = value;
      mode_changes = mode_changes + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "mux_layout.edges";
    end
    log          = $fopen(log_name, "w");
    switches     = 0;
    mode_changes = 0;

    if (!$value$plusargs("sdf=%s", sdf_name)) begin
      $display("FAIL: no +sdf= given");
      $finish;
    end
    $sdf_annotate(sdf_name, dut);

    $fdisplay(log, "seed %0d", first_seed);
    $fdisplay(log, "clock pix_hi %0.0f %0.0f", 1000.0 * HIGH_HI, 2000.0 * HIGH_HI);
    $fdisplay(log, "clock pix_lo %0.0f %0.0f", 1000.0 * HIGH_LO, 2000.0 * HIGH_LO);
    $fdisplay(log, "clock clk_core %0.0f %0.0f", 1000.0 * HIGH_CORE, 2000.0 * HIGH_CORE);
    $fdisplay(log, "clock hclk %0.0f %0.0f", 1000.0 * HIGH_BUS, 2000.0 * HIGH_BUS);
    $fdisplay(log, "clock scan_clk %0.0f %0.0f", 1000.0 * HIGH_SCAN, 2000.0 * HIGH_SCAN);
    $fdisplay(log, "node pixel_mux pix_hi pix_lo");
    $fdisplay(log, "node core_test_mux clk_core scan_clk");
    $fdisplay(log, "node bus_test_mux hclk scan_clk");
    $fdisplay(log, "node pixel_test_mux pix_hi pix_lo scan_clk");
    $fdisplay(log, "node core_leaf clk_core scan_clk");
    $fdisplay(log, "node bus_leaf hclk scan_clk");
    $fdisplay(log, "node pixel_leaf pix_hi pix_lo scan_clk");
`ifdef PROBE_CORE_GATED_LEAF
    $fdisplay(log, "node core_gated_leaf clk_core scan_clk");
`endif
`ifdef PROBE_BUS_GATED_LEAF
    $fdisplay(log, "node bus_gated_leaf hclk scan_clk");
`endif
`ifdef PROBE_PIXEL_GATED_LEAF
    $fdisplay(log, "node pixel_gated_leaf pix_hi pix_lo scan_clk");
`endif

    // the mux synchronizers have no reset and settle from any state
    pix_sel_lo = pick(0.0, 2.0) >= 1.0;
    #1;
    run_pixel = 1'b1;
    #(40.0 * HIGH_LO);

    recording = 1'b1;
    $fdisplay(log, "start %0.0f", $realtime * 1000.0);
    `LEVEL("pix_hi", pix_hi)
    `LEVEL("pix_lo", pix_lo)
    `LEVEL("clk_core", clk_core)
    `LEVEL("hclk", hclk)
    `LEVEL("scan_clk", scan_clk)
    `LEVEL("pixel_mux", `PROBE_PIXEL_MUX)
    `LEVEL("core_test_mux", `PROBE_CORE_TEST_MUX)
    `LEVEL("bus_test_mux", `PROBE_BUS_TEST_MUX)
    `LEVEL("pixel_test_mux", `PROBE_PIXEL_TEST_MUX)
    `LEVEL("core_leaf", `PROBE_CORE_LEAF)
    `LEVEL("bus_leaf", `PROBE_BUS_LEAF)
    `LEVEL("pixel_leaf", `PROBE_PIXEL_LEAF)
`ifdef PROBE_CORE_GATED_LEAF
    `LEVEL("core_gated_leaf", `PROBE_CORE_GATED_LEAF)
`endif
`ifdef PROBE_BUS_GATED_LEAF
    `LEVEL("bus_gated_leaf", `PROBE_BUS_GATED_LEAF)
`endif
`ifdef PROBE_PIXEL_GATED_LEAF
    `LEVEL("pixel_gated_leaf", `PROBE_PIXEL_GATED_LEAF)
`endif
    $fdisplay(log, "select pix_sel_lo %0.0f %b", $realtime * 1000.0, pix_sel_lo);
    $fdisplay(log, "select test_mode %0.0f %b", $realtime * 1000.0, test_mode);

    // pixel mux switching at random phases of both pixel clocks, a third
    // of it faster than a handover, with one restart of both clocks
    while (switches < SWITCHES) begin
      if (switches == SWITCHES / 2) begin
        stop_clocks();
        run_pixel = 1'b1;
        #(4.0 * HIGH_LO);
      end
      if (pick(0.0, 3.0) < 1.0) begin
        #(pick(10.0, 12000.0));
      end else begin
        #(pick(500.0, 40000.0));
      end
      switch_select();
    end
    #(10.0 * HIGH_LO);

    // Test mode is entered and left with every clock stopped low, as the
    // integration notes require. The functional clocks stay stopped in test
    // mode, which the notes allow, because the scan arc's conditional delay
    // through each test mux is resolved for a low functional clock.
    run_func = 1'b1;
    #(pick(60000.0, 120000.0));
    repeat (TEST_ENTRIES) begin
      stop_clocks();
      #(pick(1000.0, 20000.0));
      set_test_mode(1'b1);
      #(pick(1000.0, 20000.0));
      run_scan = 1'b1;
      #(pick(60000.0, 120000.0));

      stop_clocks();
      #(pick(1000.0, 20000.0));
      set_test_mode(1'b0);
      #(pick(1000.0, 20000.0));
      run_pixel = 1'b1;
      run_func  = 1'b1;
      #(pick(60000.0, 120000.0));
    end

    $fdisplay(log, "end %0.0f", $realtime * 1000.0);
    $fclose(log);
    $display("tb_mux_layout: seed %0d, %0d select switches, %0d test mode changes, %0.1f ns of the chip",
             first_seed, switches, mode_changes, $realtime / 1000.0);
    $finish;
  end

endmodule
