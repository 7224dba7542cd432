// ============================================================================
//  beam_tracker.sv   Beam line, frame line count and frame parity
// ============================================================================

module beam_tracker
  import ink_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pixel_ok,
  input  logic [LINE_W-1:0]   line_gray,
  input  logic                frame_valid,
  input  logic [2*LINE_W-1:0] frame_info,
  output logic                beam_valid,
  output logic [LINE_W-1:0]   beam_line,
  output logic [LINE_W-1:0]   frame_lines,
  output logic                frame_parity,
  output logic                line_start
);

  // ==========================================================================
  //  Gray decode
  // ==========================================================================
  logic [LINE_W-1:0] count_bin;
  logic [LINE_W-1:0] count_q;

  for (genvar i = 0; i < LINE_W; i++) begin : g_gray
    assign count_bin[i] = ^line_gray[LINE_W-1:i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_bin;
    end
  end

  // ==========================================================================
  //  Frame start
  // ==========================================================================
  // A frame start that arrives while the pixel domain is in reset is ignored,
  // because its count belongs to the stream that was cut off.
  logic              frame_take;
  logic [LINE_W-1:0] start_q;
  logic [LINE_W-1:0] start_next;

  assign frame_take = frame_valid & pixel_ok;
  assign start_next = frame_take ? frame_info[2*LINE_W-1:LINE_W] : start_q;

  // ==========================================================================
  //  Beam line
  // ==========================================================================
  logic              valid_q;
  logic              valid_next;
  logic [LINE_W-1:0] line_q;
  logic [LINE_W-1:0] line_next;
  logic              start_pulse_q;
  logic [LINE_W-1:0] lines_q;
  logic              parity_q;

  assign valid_next = pixel_ok & (valid_q | frame_take);
  assign line_next  = count_q - start_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q       <= '0;
      valid_q       <= 1'b0;
      line_q        <= '0;
      start_pulse_q <= 1'b0;
      lines_q       <= '0;
      parity_q      <= 1'b0;
    end else begin
      start_q       <= start_next;
      valid_q       <= valid_next;
      line_q        <= line_next;
      start_pulse_q <= valid_next & (!valid_q | (line_next != line_q));

      if (!pixel_ok) begin
        lines_q <= '0;
      end else if (frame_take) begin
        lines_q <= frame_info[LINE_W-1:0];
      end

      if (frame_take) begin
        parity_q <= !parity_q;
      end
    end
  end

  assign beam_valid   = valid_q;
  assign beam_line    = line_q;
  assign frame_lines  = lines_q;
  assign frame_parity = parity_q;
  assign line_start   = start_pulse_q;

endmodule
