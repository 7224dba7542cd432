// ============================================================================
//  line_counter.sv   Free-running line count, Gray code and frame start
// ============================================================================

module line_counter
  import ink_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // registered pixel syncs
  input  logic                  de,
  input  logic                  hsync,
  input  logic                  vsync,

  // line count to the core
  output logic [LINE_W-1:0]     line_gray,

  // frame start and line count of the frame to the core
  output logic                  frame_load,
  output logic [2*LINE_W-1:0]   frame_info,
  input  logic                  frame_busy,

  // line within the frame
  output logic [LINE_W-1:0]     line_index,
  output logic                  index_valid
);

  // ==========================================================================
  //  Edges
  // ==========================================================================
  logic de_prev_q;
  logic hsync_prev_q;
  logic vsync_prev_q;
  logic armed_q;
  logic line_edge;
  logic vsync_edge;
  logic frame_start;

  assign line_edge  = hsync & ~hsync_prev_q;
  assign vsync_edge = vsync & ~vsync_prev_q;

  // first rising edge of de after a rising edge of vsync
  assign frame_start = de & ~de_prev_q & armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de_prev_q    <= 1'b0;
      hsync_prev_q <= 1'b0;
      vsync_prev_q <= 1'b0;
      armed_q      <= 1'b0;
    end else begin
      de_prev_q    <= de;
      hsync_prev_q <= hsync;
      vsync_prev_q <= vsync;
      if (vsync_edge) begin
        armed_q <= 1'b1;
      end else if (frame_start) begin
        armed_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  //  Line count and Gray code
  // ==========================================================================
  logic [LINE_W-1:0] count_q;
  logic [LINE_W-1:0] count_next;
  logic [LINE_W-1:0] gray_q;

  assign count_next = line_edge ? count_q + LINE_W'(1) : count_q;

  // never cleared by vsync, so the Gray code steps one bit at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      gray_q  <= '0;
    end else begin
      count_q <= count_next;
      gray_q  <= count_next ^ (count_next >> 1);
    end
  end

  // ==========================================================================
  //  Frame start count and frame line count
  // ==========================================================================
  logic [LINE_W-1:0] start_q;
  logic [LINE_W-1:0] start_next;
  logic [LINE_W-1:0] lines_q;
  logic              started_q;
  logic              send_q;
  logic [LINE_W-1:0] index_q;

  assign start_next = frame_start ? count_q : start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q   <= '0;
      lines_q   <= '0;
      started_q <= 1'b0;
      send_q    <= 1'b0;
      index_q   <= '0;
    end else begin
      start_q <= start_next;
      send_q  <= frame_start;
      index_q <= count_next - start_next;
      if (frame_start) begin
        started_q <= 1'b1;
        // no line count until two frame starts have been seen
        lines_q   <= started_q ? count_q - start_q : '0;
      end
    end
  end

  // ==========================================================================
  //  Outputs
  // ==========================================================================

  // a frame that finds the crossing busy is not sent
  assign frame_load  = send_q & ~frame_busy;
  assign frame_info  = {start_q, lines_q};
  assign line_gray   = gray_q;
  assign line_index  = index_q;
  assign index_valid = started_q;

endmodule
