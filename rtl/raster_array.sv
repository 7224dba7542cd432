// ============================================================================
//  raster_array.sv   Raster lanes and span FIFO with issue credits
// ============================================================================

module raster_array
  import ink_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  // spans from the walker
  input  logic               span_valid,
  input  logic [8:0]         span_col,
  input  logic [ROW_W-1:0]   span_row,
  input  logic signed [25:0] span_along,
  input  logic signed [25:0] span_across,
  /* verilator lint_off UNUSEDSIGNAL */
  input  seg_setup_t         span_setup,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               issue_ok,

  // covered spans to the tile manager
  output logic               out_valid,
  input  logic               out_ready,
  output logic [8:0]         out_col,
  output logic [ROW_W-1:0]   out_row,
  output logic [3:0]         out_color,
  output logic [4*LANES-1:0] out_cov,

  output logic               idle
);

  localparam int STAGES    = 7;
  localparam int DEPTH     = STAGES + 2;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int TAG_W     = 9 + ROW_W + 4;
  localparam int ENTRY_W   = TAG_W + 4 * LANES;

  typedef struct packed {
    logic [8:0]       col;
    logic [ROW_W-1:0] row;
    logic [3:0]       color;
  } span_tag_t;

  // ==========================================================================
  //  Stage valids and clocks
  // ==========================================================================
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;

  assign stage_load = {stage_valid[STAGES-2:0], span_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[stage]),
      .test_en (test_en),
      .gclk    (stage_clk[stage])
    );
  end

  // ==========================================================================
  //  Span tag and segment constants beside the lanes
  // ==========================================================================
  // Each constant travels only as far as the lane stage that uses it.
  span_tag_t   tag_q [STAGES];
  logic [9:0]  length_1;
  logic [17:0] width_sq_3;
  logic [16:0] width_inv_4;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_tag
    span_tag_t tag;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        tag <= {span_col, span_row, span_setup.color};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        tag <= g_tag[stage-1].tag;
      end
    end

    assign tag_q[stage] = tag;
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_width_sq
    logic [17:0] value;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= span_setup.width_sq;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_width_sq[stage-1].value;
      end
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_width_inv
    logic [16:0] value;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= span_setup.width_inv;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_width_inv[stage-1].value;
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    length_1 <= span_setup.length;
  end

  assign width_sq_3  = g_width_sq[2].value;
  assign width_inv_4 = g_width_inv[3].value;

  // ==========================================================================
  //  Lanes
  // ==========================================================================
  logic [4*LANES-1:0] coverage;
  logic [8:0]         panel_col;

  // column field of the tag beside stage 6
  assign panel_col = tag_q[STAGES-2][TAG_W-1 -: 9];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic in_panel;

    assign in_panel = 32'(panel_col) * LANES + lane <= PANEL_WIDTH - 1;

    raster_lane #(.LANE(lane)) u_lane (
      .clk        (clk),
      .test_en    (test_en),
      .stage_load (stage_load),
      .along      (span_along),
      .across     (span_across),
      .dir_x      (span_setup.dir_x),
      .dir_y      (span_setup.dir_y),
      .length     (length_1),
      .width_sq   (width_sq_3),
      .width_inv  (width_inv_4),
      .in_panel   (in_panel),
      .coverage   (coverage[4*lane +: 4])
    );
  end

  // ==========================================================================
  //  Span FIFO
  // ==========================================================================
  // A span with no coverage is dropped here and gives back its credit.
  logic                 push;
  logic                 drop;
  logic                 pop;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   reserved;
  logic [ENTRY_W-1:0]   entries [DEPTH];

  assign push = stage_valid[STAGES-1] && (|coverage);
  assign drop = stage_valid[STAGES-1] && !(|coverage);
  assign pop  = out_valid && out_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == POINTER_W'(entry)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {tag_q[STAGES-1], coverage};
    end

    assign entries[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign out_valid = count != '0;
  assign {out_col, out_row, out_color, out_cov} = entries[read_pointer];

  // ==========================================================================
  //  Issue credits
  // ==========================================================================
  // Every span in the lanes or the FIFO holds one of DEPTH credits from its
  // issue until it leaves or is dropped, so the FIFO never overflows however
  // long out_ready stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_W'(span_valid) - COUNT_W'(pop) - COUNT_W'(drop);
    end
  end

  assign issue_ok = reserved < COUNT_W'(DEPTH);
  assign idle     = reserved == '0;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

endmodule
