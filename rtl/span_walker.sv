// ============================================================================
//  span_walker.sv   Span order and incremental terms over the box
// ============================================================================

module span_walker
  import ink_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // segment constants from capsule setup
  input  logic               in_valid,
  output logic               in_ready,
  input  seg_setup_t         in_setup,

  // control
  input  logic               hold,
  input  logic               issue_ok,

  // spans to the raster array
  output logic               span_valid,
  output logic [8:0]         span_col,
  output logic [ROW_W-1:0]   span_row,
  output logic signed [25:0] span_along,
  output logic signed [25:0] span_across,
  output seg_setup_t         span_setup,

  output logic               idle
);

  localparam int COLUMN_SHIFT = 4 + $clog2(LANES);

  logic               active;
  seg_setup_t         segment;
  logic [8:0]         col;
  logic [ROW_W-1:0]   row;
  logic signed [25:0] along;
  logic signed [25:0] across;
  logic signed [25:0] column_along;
  logic signed [25:0] column_across;

  // ==========================================================================
  //  Issue and segment hand-over
  // ==========================================================================
  // The last span of a segment and the first of the next go out in
  // consecutive cycles.
  logic last_row;
  logic last_span;
  logic start;

  assign span_valid = active && issue_ok;
  assign last_row   = row >= segment.row_last;
  assign last_span  = last_row && col >= segment.col_last;
  assign in_ready   = !hold && (!active || (span_valid && last_span));
  assign start      = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (span_valid && last_span) begin
      active <= 1'b0;
    end
  end

  // ==========================================================================
  //  Position and terms
  // ==========================================================================
  // Rows step along by 16 * dir_y and across by 16 * dir_x. A new column
  // restarts from its top, 16 * LANES * dir_x along and -16 * LANES * dir_y
  // across from the previous column's top.
  logic signed [25:0] next_column_along;
  logic signed [25:0] next_column_across;

  assign next_column_along  = column_along + (26'(segment.dir_x) <<< COLUMN_SHIFT);
  assign next_column_across = column_across - (26'(segment.dir_y) <<< COLUMN_SHIFT);

  always_ff @(posedge clk) begin
    if (start) begin
      segment       <= in_setup;
      col           <= in_setup.col_first;
      row           <= in_setup.row_first;
      along         <= in_setup.along_start;
      across        <= in_setup.across_start;
      column_along  <= in_setup.along_start;
      column_across <= in_setup.across_start;
    end else if (span_valid) begin
      if (last_row) begin
        col           <= col + 1'b1;
        row           <= segment.row_first;
        along         <= next_column_along;
        across        <= next_column_across;
        column_along  <= next_column_along;
        column_across <= next_column_across;
      end else begin
        row    <= row + 1'b1;
        along  <= along + (26'(segment.dir_y) <<< 4);
        across <= across + (26'(segment.dir_x) <<< 4);
      end
    end
  end

  assign span_col    = col;
  assign span_row    = row;
  assign span_along  = along;
  assign span_across = across;
  assign span_setup  = segment;
  assign idle        = !active;

endmodule
