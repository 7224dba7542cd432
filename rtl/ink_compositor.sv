// ============================================================================
//  ink_compositor.sv   Ink overlay compositor top level
// ============================================================================

module ink_compositor
  import ink_pkg::*;
#(
  parameter int LANES = 8
) (
  // core clock and stream
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [63:0]  seg_data,

  // bus
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // pass-through, fabric side
  input  logic         axiw_aresetn,
  input  logic [255:0] axiw_rdata,
  input  logic [26:0]  axiw_rid,
  input  logic [1:0]   axiw_rresp,
  input  logic         axiw_rlast,
  input  logic         axiw_rvalid,
  output logic         axiw_rready,

  // pass-through, far side
  output logic [255:0] axie_rdata,
  output logic [26:0]  axie_rid,
  output logic [1:0]   axie_rresp,
  output logic         axie_rlast,
  output logic         axie_rvalid,
  input  logic         axie_rready,

  // pixel streams
  input  logic [59:0]  base_pix,
  input  logic         base_de,
  input  logic         base_hsync,
  input  logic         base_vsync,
  output logic [59:0]  comp_pix,
  output logic         comp_de,
  output logic         comp_hsync,
  output logic         comp_vsync,

  // pixel clocks and test
  input  logic         pix_hi,
  input  logic         pix_lo,
  input  logic         pix_sel_lo,
  input  logic         pix_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  //  Clock roots
  // ==========================================================================
  logic core_clk;
  logic bus_clk;
  logic pixel_mux_clk;
  logic pixel_clk;

  clock_test_mux u_core_test_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  clock_test_mux u_bus_test_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  clock_glitchfree_mux u_pixel_mux (
    .clk_a   (pix_hi),
    .clk_b   (pix_lo),
    .sel_b   (pix_sel_lo),
    .clk_out (pixel_mux_clk)
  );

  clock_test_mux u_pixel_test_mux (
    .clk_func  (pixel_mux_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pixel_clk)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  //  Resets
  // ==========================================================================
  logic core_reset_n;
  logic pixel_reset_n;
  logic bus_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_pixel_reset_sync (
    .clk       (pixel_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pixel_reset_n)
  );

  // hresetn is released on an hclk edge by the system
  assign bus_reset_n = hresetn;

  // The other domains see the bus reset from a register, so their
  // synchronizers get a bounded path from one flop.
  logic bus_reset_q;

  always_ff @(posedge bus_clk) begin
    bus_reset_q <= hresetn;
  end

  // each domain's reset, seen by the other two
  logic core_ok_bus;
  logic core_ok_pixel;
  logic pixel_ok_core;
  logic pixel_ok_bus;
  logic bus_ok_core;
  logic bus_ok_pixel;

  sync_bit #(.WIDTH(1)) u_core_ok_bus   (.clk(bus_clk),   .d(core_reset_n),  .q(core_ok_bus));
  sync_bit #(.WIDTH(1)) u_core_ok_pixel (.clk(pixel_clk), .d(core_reset_n),  .q(core_ok_pixel));
  sync_bit #(.WIDTH(1)) u_pixel_ok_core (.clk(core_clk),  .d(pixel_reset_n), .q(pixel_ok_core));
  sync_bit #(.WIDTH(1)) u_pixel_ok_bus  (.clk(bus_clk),   .d(pixel_reset_n), .q(pixel_ok_bus));
  sync_bit #(.WIDTH(1)) u_bus_ok_core   (.clk(core_clk),  .d(bus_reset_q),   .q(bus_ok_core));
  sync_bit #(.WIDTH(1)) u_bus_ok_pixel  (.clk(pixel_clk), .d(bus_reset_q),   .q(bus_ok_pixel));

  // ==========================================================================
  //  Pass-through stages
  // ==========================================================================
  localparam int AXI_W = 256 + 27 + 2 + 1;

  logic             axi_mid_valid;
  logic             axi_mid_ready;
  logic [AXI_W-1:0] axi_mid_data;
  logic [AXI_W-1:0] axi_east_data;

  axi_pipe_stage #(.WIDTH(AXI_W)) u_axi_stage_west (
    .clk       (core_clk),
    .aresetn   (axiw_aresetn),
    .in_valid  (axiw_rvalid),
    .in_ready  (axiw_rready),
    .in_data   ({axiw_rdata, axiw_rid, axiw_rresp, axiw_rlast}),
    .out_valid (axi_mid_valid),
    .out_ready (axi_mid_ready),
    .out_data  (axi_mid_data)
  );

  axi_pipe_stage #(.WIDTH(AXI_W)) u_axi_stage_east (
    .clk       (core_clk),
    .aresetn   (axiw_aresetn),
    .in_valid  (axi_mid_valid),
    .in_ready  (axi_mid_ready),
    .in_data   (axi_mid_data),
    .out_valid (axie_rvalid),
    .out_ready (axie_rready),
    .out_data  (axi_east_data)
  );

  assign {axie_rdata, axie_rid, axie_rresp, axie_rlast} = axi_east_data;

  // ==========================================================================
  //  Crossings
  // ==========================================================================

  // deadline margin, bus to core
  logic                cfg_load;
  logic [MARGIN_W-1:0] cfg_data;
  logic                cfg_busy;
  logic                cfg_valid_core;
  logic [MARGIN_W-1:0] margin;

  cdc_handshake #(
    .FWD_W    (MARGIN_W),
    .BACK_W   (1),
    .RESEND   (1),
    .AUTO_ACK (1),
    .INIT     (MARGIN_W'(4))
  ) u_cfg_bus_to_core (
    .src_clk     (bus_clk),
    .src_rst_n   (bus_reset_n),
    .src_peer_ok (core_ok_bus),
    .src_load    (cfg_load),
    .src_data    (cfg_data),
    .src_busy    (cfg_busy),
    .src_done    (),
    .src_back    (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_reset_n),
    .dst_peer_ok (bus_ok_core),
    .dst_valid   (cfg_valid_core),
    .dst_data    (margin),
    .dst_ack     (1'b0),
    .dst_back    (1'b0)
  );

  // retire and dirty-read commands, bus to core, with the response back
  logic        cmd_load;
  logic [14:0] cmd_data;
  logic        cmd_busy;
  logic        cmd_done;
  logic [63:0] cmd_result;
  logic        cmd_valid_core;
  logic [14:0] cmd_core;
  logic        cmd_ack_core;
  logic [63:0] cmd_result_core;

  cdc_handshake #(
    .FWD_W    (15),
    .BACK_W   (64),
    .RESEND   (0),
    .AUTO_ACK (0),
    .INIT     (15'd0)
  ) u_cmd_bus_to_core (
    .src_clk     (bus_clk),
    .src_rst_n   (bus_reset_n),
    .src_peer_ok (core_ok_bus),
    .src_load    (cmd_load),
    .src_data    (cmd_data),
    .src_busy    (cmd_busy),
    .src_done    (cmd_done),
    .src_back    (cmd_result),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_reset_n),
    .dst_peer_ok (bus_ok_core),
    .dst_valid   (cmd_valid_core),
    .dst_data    (cmd_core),
    .dst_ack     (cmd_ack_core),
    .dst_back    (cmd_result_core)
  );

  // palette, bus to pixel
  logic                 pal_load;
  logic [PALETTE_W-1:0] pal_data;
  logic                 pal_busy;
  logic                 pal_valid_pixel;
  logic [PALETTE_W-1:0] pal_pending;

  cdc_handshake #(
    .FWD_W    (PALETTE_W),
    .BACK_W   (1),
    .RESEND   (1),
    .AUTO_ACK (1),
    .INIT     ('0)
  ) u_palette_bus_to_pixel (
    .src_clk     (bus_clk),
    .src_rst_n   (bus_reset_n),
    .src_peer_ok (pixel_ok_bus),
    .src_load    (pal_load),
    .src_data    (pal_data),
    .src_busy    (pal_busy),
    .src_done    (),
    .src_back    (),
    .dst_clk     (pixel_clk),
    .dst_rst_n   (pixel_reset_n),
    .dst_peer_ok (bus_ok_pixel),
    .dst_valid   (pal_valid_pixel),
    .dst_data    (pal_pending),
    .dst_ack     (1'b0),
    .dst_back    (1'b0)
  );

  // frame start and line count of the frame, pixel to core
  logic                frame_load;
  logic [2*LINE_W-1:0] frame_info;
  logic                frame_busy;
  logic                frame_valid_core;
  logic [2*LINE_W-1:0] frame_info_core;

  cdc_handshake #(
    .FWD_W    (2 * LINE_W),
    .BACK_W   (1),
    .RESEND   (0),
    .AUTO_ACK (1),
    .INIT     ('0)
  ) u_frame_pixel_to_core (
    .src_clk     (pixel_clk),
    .src_rst_n   (pixel_reset_n),
    .src_peer_ok (core_ok_pixel),
    .src_load    (frame_load),
    .src_data    (frame_info),
    .src_busy    (frame_busy),
    .src_done    (),
    .src_back    (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_reset_n),
    .dst_peer_ok (pixel_ok_core),
    .dst_valid   (frame_valid_core),
    .dst_data    (frame_info_core),
    .dst_ack     (1'b0),
    .dst_back    (1'b0)
  );

  // filled line-buffer half and its line, core to pixel
  logic              fill_load;
  logic [LINE_W:0]   fill_tag;
  logic              fill_busy;
  logic              fill_valid_pixel;
  logic [LINE_W:0]   fill_tag_pixel;

  cdc_handshake #(
    .FWD_W    (LINE_W + 1),
    .BACK_W   (1),
    .RESEND   (0),
    .AUTO_ACK (1),
    .INIT     ('0)
  ) u_fill_core_to_pixel (
    .src_clk     (core_clk),
    .src_rst_n   (core_reset_n),
    .src_peer_ok (pixel_ok_core),
    .src_load    (fill_load),
    .src_data    (fill_tag),
    .src_busy    (fill_busy),
    .src_done    (),
    .src_back    (),
    .dst_clk     (pixel_clk),
    .dst_rst_n   (pixel_reset_n),
    .dst_peer_ok (core_ok_pixel),
    .dst_valid   (fill_valid_pixel),
    .dst_data    (fill_tag_pixel),
    .dst_ack     (1'b0),
    .dst_back    (1'b0)
  );

  // free-running Gray line count, pixel to core
  logic [LINE_W-1:0] line_gray;
  logic [LINE_W-1:0] line_gray_core;

  sync_bit #(.WIDTH(LINE_W)) u_line_gray_sync (
    .clk (core_clk),
    .d   (line_gray),
    .q   (line_gray_core)
  );

  // core status, core to bus
  logic       store_online;
  logic       pool_event;
  logic       pool_seen;
  logic [1:0] status_bus;

  sync_bit #(.WIDTH(2)) u_status_sync (
    .clk (bus_clk),
    .d   ({pool_event, store_online}),
    .q   (status_bus)
  );

  // blend enable, bus to pixel
  logic blend_enable;
  logic blend_enable_pixel;

  sync_bit #(.WIDTH(1)) u_blend_sync (
    .clk (pixel_clk),
    .d   (blend_enable),
    .q   (blend_enable_pixel)
  );

  // ==========================================================================
  //  Bus registers
  // ==========================================================================
  ahb_regs u_regs (
    .clk          (bus_clk),
    .rst_n        (bus_reset_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .irq          (irq),
    .core_ok      (core_ok_bus),
    .pixel_ok     (pixel_ok_bus),
    .store_online  (status_bus[0]),
    .pool_event   (status_bus[1]),
    .pool_seen    (pool_seen),
    .cfg_load     (cfg_load),
    .cfg_data     (cfg_data),
    .cfg_busy     (cfg_busy),
    .cmd_load     (cmd_load),
    .cmd_data     (cmd_data),
    .cmd_busy     (cmd_busy),
    .cmd_done     (cmd_done),
    .cmd_result   (cmd_result),
    .pal_load     (pal_load),
    .pal_data     (pal_data),
    .pal_busy     (pal_busy),
    .blend_enable (blend_enable)
  );

  // ==========================================================================
  //  Core: beam position
  // ==========================================================================
  logic              beam_valid;
  logic [LINE_W-1:0] beam_line;
  logic [LINE_W-1:0] frame_lines;
  logic              frame_parity;
  logic              line_start;

  beam_tracker u_beam (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .pixel_ok     (pixel_ok_core),
    .line_gray    (line_gray_core),
    .frame_valid  (frame_valid_core),
    .frame_info   (frame_info_core),
    .beam_valid   (beam_valid),
    .beam_line    (beam_line),
    .frame_lines  (frame_lines),
    .frame_parity (frame_parity),
    .line_start   (line_start)
  );

  // ==========================================================================
  //  Core: segment ingress and queue
  // ==========================================================================
  logic             ins_valid;
  logic             ins_ready;
  logic [63:0]      ins_desc;
  logic [ROW_W-1:0] ins_top;
  logic [ROW_W-1:0] ins_bottom;

  seg_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .accept_en  (store_online),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .ins_valid  (ins_valid),
    .ins_ready  (ins_ready),
    .ins_desc   (ins_desc),
    .ins_top    (ins_top),
    .ins_bottom (ins_bottom)
  );

  logic             head_valid;
  logic             head_ready;
  logic [63:0]      head_desc;
  logic [ROW_W-1:0] head_top;
  logic [ROW_W-1:0] head_bottom;
  logic             queue_empty;

  seg_queue u_queue (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_desc     (ins_desc),
    .ins_top      (ins_top),
    .ins_bottom   (ins_bottom),
    .beam_valid   (beam_valid),
    .beam_line    (beam_line),
    .frame_lines  (frame_lines),
    .frame_parity (frame_parity),
    .margin       (margin),
    .out_valid    (head_valid),
    .out_ready    (head_ready),
    .out_desc     (head_desc),
    .out_top      (head_top),
    .out_bottom   (head_bottom),
    .empty        (queue_empty)
  );

  // ==========================================================================
  //  Core: rasterizer
  // ==========================================================================
  logic       setup_valid;
  logic       setup_ready;
  seg_setup_t setup;

  capsule_setup #(.LANES(LANES)) u_setup (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_desc   (head_desc),
    .in_top    (head_top),
    .in_bottom (head_bottom),
    .out_valid (setup_valid),
    .out_ready (setup_ready),
    .out_setup (setup)
  );

  logic                span_valid;
  logic                span_issue_ok;
  logic [8:0]          span_col;
  logic [ROW_W-1:0]    span_row;
  logic signed [25:0]  span_along;
  logic signed [25:0]  span_across;
  seg_setup_t          span_setup;
  logic                walker_idle;
  logic                walker_hold;

  span_walker #(.LANES(LANES)) u_walker (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (setup_valid),
    .in_ready     (setup_ready),
    .in_setup     (setup),
    .hold         (walker_hold),
    .issue_ok     (span_issue_ok),
    .span_valid   (span_valid),
    .span_col     (span_col),
    .span_row     (span_row),
    .span_along   (span_along),
    .span_across  (span_across),
    .span_setup   (span_setup),
    .idle         (walker_idle)
  );

  logic                 cov_valid;
  logic                 cov_ready;
  logic [8:0]           cov_col;
  logic [ROW_W-1:0]     cov_row;
  logic [3:0]           cov_color;
  logic [4*LANES-1:0]   cov_data;
  logic                 raster_idle;

  raster_array #(.LANES(LANES)) u_raster (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_en     (scan_en),
    .span_valid  (span_valid),
    .span_col    (span_col),
    .span_row    (span_row),
    .span_along  (span_along),
    .span_across (span_across),
    .span_setup  (span_setup),
    .issue_ok    (span_issue_ok),
    .out_valid   (cov_valid),
    .out_ready   (cov_ready),
    .out_col     (cov_col),
    .out_row     (cov_row),
    .out_color   (cov_color),
    .out_cov     (cov_data),
    .idle        (raster_idle)
  );

  // ==========================================================================
  //  Core: tile store
  // ==========================================================================
  logic                    store_valid;
  logic                    store_ready_rmw;
  logic [SLOT_W-1:0]       store_slot;
  logic [4:0]              store_row;
  logic [1:0]              store_part;
  logic [4*LANES-1:0]      store_cov;
  logic                    rmw_idle;
  logic                    clear_req;
  logic [SLOT_W-1:0]       clear_slot;
  logic                    clear_done;
  logic                    rmw_swept;
  logic                    map_fetch_req;
  logic [MAP_ADDR_W-1:0]   map_fetch_addr;
  logic                    map_fetch_grant;
  logic [MAP_DATA_W-1:0]   map_fetch_data;
  logic                    pool_exhausted;

  tile_manager #(.LANES(LANES)) u_tiles (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .in_valid        (cov_valid),
    .in_ready        (cov_ready),
    .in_col          (cov_col),
    .in_row          (cov_row),
    .in_color        (cov_color),
    .in_cov          (cov_data),
    .out_valid       (store_valid),
    .out_ready       (store_ready_rmw),
    .out_slot        (store_slot),
    .out_row         (store_row),
    .out_part        (store_part),
    .out_cov         (store_cov),
    .walker_idle     (walker_idle),
    .raster_idle     (raster_idle),
    .walker_hold     (walker_hold),
    .rmw_idle        (rmw_idle),
    .clear_req       (clear_req),
    .clear_slot      (clear_slot),
    .clear_done      (clear_done),
    .rmw_swept       (rmw_swept),
    .store_online     (store_online),
    .cmd_valid       (cmd_valid_core),
    .cmd             (cmd_core),
    .cmd_ack         (cmd_ack_core),
    .cmd_result      (cmd_result_core),
    .fetch_req       (map_fetch_req),
    .fetch_addr      (map_fetch_addr),
    .fetch_grant     (map_fetch_grant),
    .fetch_data      (map_fetch_data),
    .pool_exhausted  (pool_exhausted)
  );

  // Pool events cross as a toggle that moves again only after the bus side
  // has sampled it, because drops can come closer than one hclk period and
  // two moves between bus samples would cancel. Drops seen meanwhile are
  // sent as one more move.
  logic pool_seen_core;
  logic pool_more;

  sync_bit #(.WIDTH(1)) u_pool_seen_sync (
    .clk (core_clk),
    .d   (pool_seen),
    .q   (pool_seen_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pool_event <= 1'b0;
      pool_more  <= 1'b0;
    end else if (pool_event == pool_seen_core) begin
      pool_event <= pool_event ^ (pool_exhausted | pool_more);
      pool_more  <= 1'b0;
    end else if (pool_exhausted) begin
      pool_more  <= 1'b1;
    end
  end

  logic                   bank_fetch_req;
  logic [2:0]             bank_fetch_bank;
  logic [BANK_ADDR_W-1:0] bank_fetch_addr;
  logic                   bank_fetch_grant;
  logic [BANK_DATA_W-1:0] bank_fetch_data;

  coverage_rmw #(.LANES(LANES)) u_rmw (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_en     (scan_en),
    .in_valid    (store_valid),
    .in_ready    (store_ready_rmw),
    .in_slot     (store_slot),
    .in_row      (store_row),
    .in_part     (store_part),
    .in_cov      (store_cov),
    .idle        (rmw_idle),
    .clear_req   (clear_req),
    .clear_slot  (clear_slot),
    .clear_done  (clear_done),
    .swept       (rmw_swept),
    .fetch_req   (bank_fetch_req),
    .fetch_bank  (bank_fetch_bank),
    .fetch_addr  (bank_fetch_addr),
    .fetch_grant (bank_fetch_grant),
    .fetch_data  (bank_fetch_data)
  );

  // ==========================================================================
  //  Core: line fetch into the line buffer
  // ==========================================================================
  logic [LB_MACROS-1:0]                lb_write_en;
  logic [LB_MACROS-1:0][LB_ADDR_W-1:0] lb_write_addr;
  logic [LB_MACROS-1:0][LB_DATA_W-1:0] lb_write_data;
  logic [LB_MACROS-1:0]                lb_read_en;
  logic [LB_MACROS-1:0][LB_ADDR_W-1:0] lb_read_addr;
  logic [LB_MACROS-1:0][LB_DATA_W-1:0] lb_read_data;

  line_fetcher u_fetch (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .store_online  (store_online),
    .beam_valid   (beam_valid),
    .beam_line    (beam_line),
    .frame_lines  (frame_lines),
    .line_start   (line_start),
    .map_req      (map_fetch_req),
    .map_addr     (map_fetch_addr),
    .map_grant    (map_fetch_grant),
    .map_data     (map_fetch_data),
    .bank_req     (bank_fetch_req),
    .bank_sel     (bank_fetch_bank),
    .bank_addr    (bank_fetch_addr),
    .bank_grant   (bank_fetch_grant),
    .bank_data    (bank_fetch_data),
    .lb_write_en  (lb_write_en),
    .lb_write_addr(lb_write_addr),
    .lb_write_data(lb_write_data),
    .fill_load    (fill_load),
    .fill_tag     (fill_tag),
    .fill_busy    (fill_busy)
  );

  line_buffer u_line_buffer (
    .write_clk  (core_clk),
    .write_en   (lb_write_en),
    .write_addr (lb_write_addr),
    .write_data (lb_write_data),
    .read_clk   (pixel_clk),
    .read_en    (lb_read_en),
    .read_addr  (lb_read_addr),
    .read_data  (lb_read_data)
  );

  // ==========================================================================
  //  Pixel domain
  // ==========================================================================
  logic              pix_de_q;
  logic              pix_hsync_q;
  logic              pix_vsync_q;
  logic [LINE_W-1:0] line_index;
  logic              line_index_valid;

  line_counter u_lines (
    .clk         (pixel_clk),
    .rst_n       (pixel_reset_n),
    .de          (pix_de_q),
    .hsync       (pix_hsync_q),
    .vsync       (pix_vsync_q),
    .line_gray   (line_gray),
    .frame_load  (frame_load),
    .frame_info  (frame_info),
    .frame_busy  (frame_busy),
    .line_index  (line_index),
    .index_valid (line_index_valid)
  );

  pixel_merge u_merge (
    .clk          (pixel_clk),
    .rst_n        (pixel_reset_n),
    .test_en      (scan_en),
    .base_pix     (base_pix),
    .base_de      (base_de),
    .base_hsync   (base_hsync),
    .base_vsync   (base_vsync),
    .comp_pix     (comp_pix),
    .comp_de      (comp_de),
    .comp_hsync   (comp_hsync),
    .comp_vsync   (comp_vsync),
    .de_q         (pix_de_q),
    .hsync_q      (pix_hsync_q),
    .vsync_q      (pix_vsync_q),
    .line_index   (line_index),
    .index_valid  (line_index_valid),
    .core_ok      (core_ok_pixel),
    .blend_enable (blend_enable_pixel),
    .pal_valid    (pal_valid_pixel),
    .pal_pending  (pal_pending),
    .fill_valid   (fill_valid_pixel),
    .fill_tag     (fill_tag_pixel),
    .lb_read_en   (lb_read_en),
    .lb_read_addr (lb_read_addr),
    .lb_read_data (lb_read_data)
  );

endmodule
