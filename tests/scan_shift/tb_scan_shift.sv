// ============================================================================
//  tb_scan_shift.sv   Shift-mode drive of the placed netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int MAX_CYCLES = 65536;
  localparam realtime HALF_PERIOD = 5ns;

  // --------------------------------------------------------------------------
  //  Block ports
  // --------------------------------------------------------------------------
  logic         clk_core;
  logic         core_rst_n;
  logic         seg_valid;
  logic         seg_ready;
  logic [63:0]  seg_data;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         axiw_aresetn;
  logic [255:0] axiw_rdata;
  logic [26:0]  axiw_rid;
  logic [1:0]   axiw_rresp;
  logic         axiw_rlast;
  logic         axiw_rvalid;
  logic         axiw_rready;
  logic [255:0] axie_rdata;
  logic [26:0]  axie_rid;
  logic [1:0]   axie_rresp;
  logic         axie_rlast;
  logic         axie_rvalid;
  logic         axie_rready;
  logic [59:0]  base_pix;
  logic         base_de;
  logic         base_hsync;
  logic         base_vsync;
  logic [59:0]  comp_pix;
  logic         comp_de;
  logic         comp_hsync;
  logic         comp_vsync;
  logic         pix_hi;
  logic         pix_lo;
  logic         pix_sel_lo;
  logic         pix_rst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ink_compositor dut (.*);

  // --------------------------------------------------------------------------
  //  Shift
  // --------------------------------------------------------------------------
  logic [15:0] stimulus [MAX_CYCLES];
  logic [15:0] response [MAX_CYCLES];
  int          cycles;
  string       stimulus_file;
  string       response_file;

  initial begin
    // Functional clocks stay low in test mode. Resets are held released,
    // although shift does not depend on them because every reset in the
    // block is synchronous and scan_en selects the scan input.
    clk_core     = 1'b0;
    hclk         = 1'b0;
    pix_hi       = 1'b0;
    pix_lo       = 1'b0;
    pix_sel_lo   = 1'b0;
    core_rst_n   = 1'b1;
    hresetn      = 1'b1;
    axiw_aresetn = 1'b1;
    pix_rst_n    = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_clk     = 1'b0;
    scan_in      = '0;

    seg_valid    = 1'b0;
    seg_data     = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = '0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = '0;
    ahb_hburst   = '0;
    ahb_hprot    = '0;
    ahb_hwdata   = '0;
    ahb_hready   = 1'b1;
    axiw_rdata   = '0;
    axiw_rid     = '0;
    axiw_rresp   = '0;
    axiw_rlast   = 1'b0;
    axiw_rvalid  = 1'b0;
    axie_rready  = 1'b0;
    base_pix     = '0;
    base_de      = 1'b0;
    base_hsync   = 1'b0;
    base_vsync   = 1'b0;

    if (!$value$plusargs("cycles=%d", cycles) || cycles >= MAX_CYCLES ||
        !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "usage: +cycles=N +stimulus=FILE +response=FILE");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles);

    // response[n] is sampled after n rising edges, in the low phase
    #HALF_PERIOD;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];

      // Data inputs change every cycle. A flop that took its D input in
      // shift would then corrupt its chain's pattern.
      seg_valid  = 1'($urandom);
      seg_data   = {$urandom, $urandom};
      ahb_hsel   = 1'($urandom);
      ahb_haddr  = 12'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hwdata = $urandom;
      axiw_rdata = {8{$urandom}};
      axiw_rvalid = 1'($urandom);
      axie_rready = 1'($urandom);
      base_pix   = 60'({$urandom, $urandom});
      base_de    = 1'($urandom);
      if (cycle < cycles) begin
        #HALF_PERIOD scan_clk = 1'b1;
        #HALF_PERIOD scan_clk = 1'b0;
      end
    end

    $writememh(response_file, response, 0, cycles);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
