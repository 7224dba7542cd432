// ============================================================================
//  seg_ingress.sv   Segment input slice, row window and discard
// ============================================================================

module seg_ingress
  import ink_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_en,
  input  logic             seg_valid,
  output logic             seg_ready,
  input  logic [63:0]      seg_data,
  output logic             ins_valid,
  input  logic             ins_ready,
  output logic [63:0]      ins_desc,
  output logic [ROW_W-1:0] ins_top,
  output logic [ROW_W-1:0] ins_bottom
);

  // ==========================================================================
  //  Boundary slice
  // ==========================================================================
  // seg_ready is a flop that is high only while the skid entry is free, so a
  // segment taken in any cycle always has a place.
  logic        ready_q;
  logic        main_valid_q;
  logic [63:0] main_data_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        take;
  logic        main_pop;
  logic        main_free;
  logic        skid_valid_next;
  logic        box_ready;

  assign take            = seg_valid & seg_ready;
  assign main_pop        = main_valid_q & box_ready;
  assign main_free       = !main_valid_q | main_pop;
  assign skid_valid_next = main_free ? (skid_valid_q & take) : (skid_valid_q | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= accept_en & !skid_valid_next;
      main_valid_q <= !main_free | skid_valid_q | take;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data_q <= skid_valid_q ? skid_data_q : seg_data;
    end

    if (take & (!main_free | skid_valid_q)) begin
      skid_data_q <= seg_data;
    end
  end

  // gated on the edge at which the synchronized reset takes effect
  assign seg_ready = ready_q & rst_n;

  // ==========================================================================
  //  Descriptor fields
  // ==========================================================================
  logic        [15:0] x0;
  logic        [14:0] y0;
  logic signed [9:0]  dx;
  logic signed [9:0]  dy;
  logic        [8:0]  width;

  assign x0    = main_data_q[63:48];
  assign y0    = main_data_q[47:33];
  assign dx    = main_data_q[32:23];
  assign dy    = main_data_q[22:13];
  assign width = main_data_q[12:4];

  // ==========================================================================
  //  Box
  // ==========================================================================
  // The minimum and maximum of the two end points are taken from the sign of
  // the delta, so no compare sits ahead of the adders.
  localparam int BOX_W = 19;
  localparam int PIX_W = BOX_W - 4;

  logic        [9:0]       reach_twice;
  logic signed [BOX_W-1:0] reach;
  logic signed [BOX_W-1:0] dx_low;
  logic signed [BOX_W-1:0] dx_high;
  logic signed [BOX_W-1:0] dy_low;
  logic signed [BOX_W-1:0] dy_high;
  logic signed [BOX_W-1:0] x_low;
  logic signed [BOX_W-1:0] x_high;
  logic signed [BOX_W-1:0] y_low;
  logic signed [BOX_W-1:0] y_high;

  // (width + 1) / 2 + 16 in one add
  assign reach_twice = 10'(width) + 10'd33;
  assign reach       = BOX_W'(reach_twice >> 1);

  assign dx_low  = dx[9] ? BOX_W'(dx) : '0;
  assign dx_high = dx[9] ? '0 : BOX_W'(dx);
  assign dy_low  = dy[9] ? BOX_W'(dy) : '0;
  assign dy_high = dy[9] ? '0 : BOX_W'(dy);

  assign x_low  = BOX_W'(x0) + dx_low - reach;
  assign x_high = BOX_W'(x0) + dx_high + reach;
  assign y_low  = BOX_W'(y0) + dy_low - reach;
  assign y_high = BOX_W'(y0) + dy_high + reach;

  // ==========================================================================
  //  Box register
  // ==========================================================================
  logic                    box_valid_q;
  logic                    box_width_q;
  logic [63:0]             box_desc_q;
  logic signed [PIX_W-1:0] col_low_q;
  logic signed [PIX_W-1:0] col_high_q;
  logic signed [PIX_W-1:0] row_low_q;
  logic signed [PIX_W-1:0] row_high_q;
  logic                    window_ready;

  assign box_ready    = !box_valid_q | window_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid_q <= 1'b0;
    end else if (box_ready) begin
      box_valid_q <= main_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (box_ready) begin
      box_width_q <= width != '0;
      box_desc_q  <= main_data_q;
      col_low_q   <= PIX_W'(x_low >>> 4);
      col_high_q  <= PIX_W'(x_high >>> 4);
      row_low_q   <= PIX_W'(y_low >>> 4);
      row_high_q  <= PIX_W'(y_high >>> 4);
    end
  end

  // ==========================================================================
  //  Discard and clamp
  // ==========================================================================
  logic             draws;
  logic [ROW_W-1:0] top;
  logic [ROW_W-1:0] bottom;

  assign draws = box_width_q
               & !col_high_q[PIX_W-1]
               & (col_low_q <= PIX_W'(PANEL_WIDTH - 1))
               & !row_high_q[PIX_W-1]
               & (row_low_q <= PIX_W'(PANEL_HEIGHT - 1));

  assign top    = row_low_q[PIX_W-1] ? '0 : row_low_q[ROW_W-1:0];
  assign bottom = (row_high_q > PIX_W'(PANEL_HEIGHT - 1)) ? ROW_W'(PANEL_HEIGHT - 1)
                                                          : row_high_q[ROW_W-1:0];

  // ==========================================================================
  //  Window register
  // ==========================================================================
  logic             out_valid_q;
  logic [63:0]      out_desc_q;
  logic [ROW_W-1:0] out_top_q;
  logic [ROW_W-1:0] out_bottom_q;

  assign window_ready = !out_valid_q | ins_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (window_ready) begin
      out_valid_q <= box_valid_q & draws;
    end
  end

  always_ff @(posedge clk) begin
    if (window_ready) begin
      out_desc_q   <= box_desc_q;
      out_top_q    <= top;
      out_bottom_q <= bottom;
    end
  end

  assign ins_valid  = out_valid_q;
  assign ins_desc   = out_desc_q;
  assign ins_top    = out_top_q;
  assign ins_bottom = out_bottom_q;

endmodule
