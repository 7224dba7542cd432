// ============================================================================
//  beam_tracker_tb.sv   Beam line, frame count and parity checks
// ============================================================================

`timescale 1ns / 1ps

module beam_tracker_tb;

  import ink_pkg::*;

  // ==========================================================================
  //  Clock, reset and checks
  // ==========================================================================
  logic clk;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s (time %0t)", what, $time);
      end
    end
  endtask

  int unsigned random_state = 32'h6A09_E667;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // ==========================================================================
  //  Device under test
  // ==========================================================================
  logic                pixel_ok    = 1'b0;
  logic [LINE_W-1:0]   line_gray   = '0;
  logic                frame_valid = 1'b0;
  logic [2*LINE_W-1:0] frame_info  = '0;
  logic                beam_valid;
  logic [LINE_W-1:0]   beam_line;
  logic [LINE_W-1:0]   frame_lines;
  logic                frame_parity;
  logic                line_start;

  beam_tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pixel_ok     (pixel_ok),
    .line_gray    (line_gray),
    .frame_valid  (frame_valid),
    .frame_info   (frame_info),
    .beam_valid   (beam_valid),
    .beam_line    (beam_line),
    .frame_lines  (frame_lines),
    .frame_parity (frame_parity),
    .line_start   (line_start)
  );

  // ==========================================================================
  //  Expected values
  // ==========================================================================
  // The binary count is registered once and the beam line once more, so
  // beam_line at an edge is the count sampled at the edge before, less the
  // start count that is in force at that edge. Reset clears the count too.
  int  count;
  int  count_seen;
  int  start;
  int  lines;
  bit  valid;
  bit  parity;
  int  line_prev;
  bit  valid_prev;
  int  frames;
  int  starts;

  function automatic logic [LINE_W-1:0] gray(input int value);
    logic [LINE_W-1:0] bin;
    bin = LINE_W'(value);
    return bin ^ (bin >> 1);
  endfunction

  task automatic step();
    bit take;
    int expect_line;
    bit expect_start;

    line_gray = gray(count);
    #1;
    take = frame_valid && pixel_ok;
    if (take) begin
      start = int'(frame_info[23:12]);
    end
    @(posedge clk);
    #1;

    // state after the edge
    if (!rst_n) begin
      valid  = 1'b0;
      lines  = 0;
      parity = 1'b0;
      start  = 0;
    end else begin
      if (!pixel_ok) begin
        valid = 1'b0;
        lines = 0;
      end else if (take) begin
        valid  = 1'b1;
        lines  = int'(frame_info[11:0]);
        parity = !parity;
        frames++;
      end
    end

    expect_line  = (count_seen - start) & 4095;
    expect_start = valid && (!valid_prev || expect_line != line_prev);
    if (rst_n) begin
      check(beam_valid == valid, $sformatf("beam_valid %0d, expected %0d", beam_valid, valid));
      check(frame_lines == LINE_W'(lines), "frame_lines differs");
      check(frame_parity == parity, "frame_parity differs");
      if (valid) begin
        check(int'(beam_line) == expect_line,
              $sformatf("beam_line %0d, expected %0d", beam_line, expect_line));
      end
      check(line_start == expect_start, $sformatf("line_start %0d, expected %0d", line_start, expect_start));
      starts += line_start ? 1 : 0;
    end
    line_prev  = int'(beam_line);
    valid_prev = beam_valid;
    count_seen = rst_n ? count : 0;
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================
  initial begin
    int frame_len;
    int start_count;
    int line_period;
    int first_start;

    count      = random_range(0, 4095);
    count_seen = count;
    repeat (3) begin
      step();
    end
    rst_n = 1'b1;
    pixel_ok = 1'b1;

    // frames of odd lengths over several wraps of the count
    start_count = count;
    first_start = starts;
    for (int f = 0; f < 60; f++) begin
      frame_len   = (f % 3 == 0) ? 2200 : random_range(40, 700);
      line_period = random_range(1, 6);
      frame_valid = 1'b1;
      frame_info  = {LINE_W'(start_count), LINE_W'(f == 0 ? 0 : frame_len)};
      step();
      frame_valid = 1'b0;
      for (int l = 0; l < frame_len; l++) begin
        repeat (line_period) begin
          step();
        end
        count = (count + 1) & 4095;

        // pixel reset in mid-frame
        if (f == 20 && l == 30) begin
          pixel_ok = 1'b0;
          repeat (5) begin
            step();
          end
          check(!beam_valid && frame_lines == '0, "pixel reset leaves the beam valid");
          frame_valid = 1'b1;
          frame_info  = 24'hABC_123;
          step();
          frame_valid = 1'b0;
          check(!beam_valid, "frame start taken while the pixel side is in reset");
          pixel_ok = 1'b1;
        end
      end
      start_count = count;
    end
    check(starts - first_start > 10000, "too few line starts");
    check(frames > 50, "too few frames");

    // core reset clears everything
    rst_n = 1'b0;
    step();
    check(!beam_valid && frame_lines == '0 && !frame_parity && !line_start, "reset leaves state");
    rst_n = 1'b1;
    repeat (3) begin
      step();
    end

    // a frame start that leaves the line where it was still starts a line
    frame_valid = 1'b1;
    frame_info  = {LINE_W'(0), LINE_W'(0)};
    step();
    frame_valid = 1'b0;
    check(beam_valid && line_start && int'(beam_line) == count, "no line start when the beam becomes valid");
    step();

    $display("beam_tracker_tb: %0d frames, %0d line starts", frames, starts);
    $display("beam_tracker_tb: %0d checks passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "beam_tracker_tb FAILED");
    end
    $display("beam_tracker_tb PASSED");
    $finish;
  end

endmodule
