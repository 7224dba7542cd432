// ============================================================================
//  fetch_retire_check.sv   Formal bound of line fetches against retires
// ============================================================================

module fetch_retire_check
  import ink_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // segment constants from capsule setup
  input  logic              setup_valid,
  input  seg_setup_t        setup,

  // retire and dirty-read commands
  input  logic              cmd_valid,
  input  logic [14:0]       cmd,

  // beam position and fill-tag crossing
  input  logic              beam_valid,
  input  logic [LINE_W-1:0] beam_line,
  input  logic [LINE_W-1:0] frame_lines,
  input  logic              line_start,
  input  logic              fill_busy
);

  // ==========================================================================
  //  Units
  // ==========================================================================
  // Wired as in the top level. Every wrapper input is free in the proof.
  logic                    setup_ready;
  logic                    walker_hold;
  logic                    walker_idle;
  logic                    span_valid;
  logic                    span_issue_ok;
  logic [8:0]              span_col;
  logic [ROW_W-1:0]        span_row;
  logic signed [25:0]      span_along;
  logic signed [25:0]      span_across;
  seg_setup_t              span_setup;

  span_walker #(.LANES(LANES)) u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (setup_valid),
    .in_ready    (setup_ready),
    .in_setup    (setup),
    .hold        (walker_hold),
    .issue_ok    (span_issue_ok),
    .span_valid  (span_valid),
    .span_col    (span_col),
    .span_row    (span_row),
    .span_along  (span_along),
    .span_across (span_across),
    .span_setup  (span_setup),
    .idle        (walker_idle)
  );

  logic                    cov_valid;
  logic                    cov_ready;
  logic [8:0]              cov_col;
  logic [ROW_W-1:0]        cov_row;
  logic [3:0]              cov_color;
  logic [4*LANES-1:0]      cov_data;
  logic                    raster_idle;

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
    .issue_ok    (span_issue_ok),
    .out_valid   (cov_valid),
    .out_ready   (cov_ready),
    .out_col     (cov_col),
    .out_row     (cov_row),
    .out_color   (cov_color),
    .out_cov     (cov_data),
    .idle        (raster_idle)
  );

  logic                    store_valid;
  logic                    store_ready;
  logic [SLOT_W-1:0]       store_slot;
  logic [4:0]              store_row;
  logic [1:0]              store_part;
  logic [4*LANES-1:0]      store_cov;
  logic                    rmw_idle;
  logic                    clear_req;
  logic [SLOT_W-1:0]       clear_slot;
  logic                    clear_done;
  logic                    rmw_swept;
  logic                    store_online;
  logic                    cmd_ack;
  logic [DIRTY_DATA_W-1:0] cmd_result;
  logic                    map_req;
  logic [MAP_ADDR_W-1:0]   map_addr;
  logic                    map_grant;
  logic [MAP_DATA_W-1:0]   map_data;
  logic                    pool_exhausted;

  tile_manager #(.LANES(LANES)) u_tiles (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (cov_valid),
    .in_ready       (cov_ready),
    .in_col         (cov_col),
    .in_row         (cov_row),
    .in_color       (cov_color),
    .in_cov         (cov_data),
    .out_valid      (store_valid),
    .out_ready      (store_ready),
    .out_slot       (store_slot),
    .out_row        (store_row),
    .out_part       (store_part),
    .out_cov        (store_cov),
    .walker_idle    (walker_idle),
    .raster_idle    (raster_idle),
    .walker_hold    (walker_hold),
    .rmw_idle       (rmw_idle),
    .clear_req      (clear_req),
    .clear_slot     (clear_slot),
    .clear_done     (clear_done),
    .rmw_swept      (rmw_swept),
    .store_online   (store_online),
    .cmd_valid      (cmd_valid),
    .cmd            (cmd),
    .cmd_ack        (cmd_ack),
    .cmd_result     (cmd_result),
    .fetch_req      (map_req),
    .fetch_addr     (map_addr),
    .fetch_grant    (map_grant),
    .fetch_data     (map_data),
    .pool_exhausted (pool_exhausted)
  );

  logic                    bank_req;
  logic [2:0]              bank_sel;
  logic [BANK_ADDR_W-1:0]  bank_addr;
  logic                    bank_grant;
  logic [BANK_DATA_W-1:0]  bank_data;

  coverage_rmw #(.LANES(LANES)) u_rmw (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .in_valid    (store_valid),
    .in_ready    (store_ready),
    .in_slot     (store_slot),
    .in_row      (store_row),
    .in_part     (store_part),
    .in_cov      (store_cov),
    .idle        (rmw_idle),
    .clear_req   (clear_req),
    .clear_slot  (clear_slot),
    .clear_done  (clear_done),
    .swept       (rmw_swept),
    .fetch_req   (bank_req),
    .fetch_bank  (bank_sel),
    .fetch_addr  (bank_addr),
    .fetch_grant (bank_grant),
    .fetch_data  (bank_data)
  );

  logic [LB_MACROS-1:0]                lb_write_en;
  logic [LB_MACROS-1:0][LB_ADDR_W-1:0] lb_write_addr;
  logic [LB_MACROS-1:0][LB_DATA_W-1:0] lb_write_data;
  logic                                fill_load;
  logic [LINE_W:0]                     fill_tag;

  line_fetcher u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .store_online  (store_online),
    .beam_valid    (beam_valid),
    .beam_line     (beam_line),
    .frame_lines   (frame_lines),
    .line_start    (line_start),
    .map_req       (map_req),
    .map_addr      (map_addr),
    .map_grant     (map_grant),
    .map_data      (map_data),
    .bank_req      (bank_req),
    .bank_sel      (bank_sel),
    .bank_addr     (bank_addr),
    .bank_grant    (bank_grant),
    .bank_data     (bank_data),
    .lb_write_en   (lb_write_en),
    .lb_write_addr (lb_write_addr),
    .lb_write_data (lb_write_data),
    .fill_load     (fill_load),
    .fill_tag      (fill_tag),
    .fill_busy     (fill_busy)
  );

  // ==========================================================================
  //  Properties
  // ==========================================================================
  // The checker sees the units' state through hierarchical names.
  fetch_retire_props u_props (
    .clk           (clk),
    .rst_n         (rst_n),
    .tiles_state   (u_tiles.state),
    .own_go        (u_tiles.own_go),
    .op_retire     (u_tiles.op_retire),
    .retire_hold   (u_tiles.retire_hold),
    .online        (u_tiles.online),
    .read_mapped   (u_tiles.read_mapped),
    .read_slot     (u_tiles.read_slot),
    .free_mask     (u_tiles.free_mask),
    .skid_valid    (u_tiles.skid_valid),
    .look_valid    (u_tiles.look_valid),
    .clear_slot    (clear_slot),
    .walker_active (u_walker.active),
    .stage_valid   (u_raster.stage_valid),
    .fifo_count    (u_raster.count),
    .reserved      (u_raster.reserved),
    .clear_req     (clear_req),
    .clear_pending (u_rmw.clear_pending),
    .clear_active  (u_rmw.clear_active),
    .clear_step    (u_rmw.clear_step),
    .clear_done    (clear_done),
    .swept         (rmw_swept),
    .s1_valid      (u_rmw.s1_valid),
    .s2_valid      (u_rmw.s2_valid),
    .s3_valid      (u_rmw.s3_valid),
    .map_want      (u_fetch.map_want),
    .map_arrive    (u_fetch.map_arrive),
    .word_valid    (u_fetch.word_valid),
    .field_next    (u_fetch.field_next),
    .word_pop      (u_fetch.word_pop),
    .spare_valid   (u_fetch.spare_valid),
    .ask_valid     (u_fetch.ask_valid),
    .ask_load      (u_fetch.ask_load),
    .bank_req      (bank_req),
    .bank_grant    (bank_grant),
    .store_valid   (store_valid),
    .store_ready   (store_ready),
    .store_slot    (store_slot)
  );

endmodule
