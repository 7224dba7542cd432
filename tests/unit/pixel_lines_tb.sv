// ============================================================================
//  pixel_lines_tb.sv   Line counter unit test over frames of odd lengths
// ============================================================================

`timescale 1ns / 1ps

module pixel_lines_tb;

  import ink_pkg::*;

  // ==========================================================================
  //  Clock, reset and checks
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   fail_prints = 0;

  always #1.4 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (fail_prints < 40) begin
        fail_prints++;
        $display("FAIL: %s (time %0t)", what, $time);
      end
    end
  endtask

  // ==========================================================================
  //  Device under test
  // ==========================================================================
  logic                  de = 1'b0;
  logic                  hsync = 1'b0;
  logic                  vsync = 1'b0;
  logic [LINE_W-1:0]     line_gray;
  logic                  frame_load;
  logic [2*LINE_W-1:0]   frame_info;
  logic                  frame_busy = 1'b0;
  logic [LINE_W-1:0]     line_index;
  logic                  index_valid;

  line_counter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .de          (de),
    .hsync       (hsync),
    .vsync       (vsync),
    .line_gray   (line_gray),
    .frame_load  (frame_load),
    .frame_info  (frame_info),
    .frame_busy  (frame_busy),
    .line_index  (line_index),
    .index_valid (index_valid)
  );

  // ==========================================================================
  //  Reference model
  // ==========================================================================
  // The model takes the values sampled at each edge and gives the state after
  // it, which the checks at the falling edge compare with the outputs.
  int          cycle = 0;
  logic [11:0] count = '0;
  logic [11:0] start_count = '0;
  logic        started = 1'b0;
  logic        armed = 1'b0;
  logic        de_prev = 1'b0;
  logic        hsync_prev = 1'b0;
  logic        vsync_prev = 1'b0;
  int          load_cycle = -1;
  logic [23:0] load_info = '0;
  logic        load_busy = 1'b0;
  int          frame_line = -1;
  logic        line_active = 1'b0;
  logic        first_cycle = 1'b0;
  logic [11:0] gray_last = '0;
  logic        gray_checked = 1'b0;
  int          frames_sent = 0;
  int          frames_skipped = 0;
  int          gray_steps = 0;

  function automatic logic [11:0] gray(input logic [11:0] value);
    gray = value ^ (value >> 1);
  endfunction

  task automatic model_edge(input logic busy);
    logic start;
    if (!rst_n) begin
      count       = '0;
      start_count = '0;
      started     = 1'b0;
      armed       = 1'b0;
      de_prev     = 1'b0;
      hsync_prev  = 1'b0;
      vsync_prev  = 1'b0;
      return;
    end
    start = de && !de_prev && armed;
    if (vsync && !vsync_prev) begin
      armed = 1'b1;
    end else if (start) begin
      armed = 1'b0;
    end
    if (start) begin
      load_cycle  = cycle;
      load_busy   = busy;
      load_info   = {count, started ? 12'(count - start_count) : 12'd0};
      start_count = count;
      started     = 1'b1;
    end
    if (hsync && !hsync_prev) begin
      count = count + 12'd1;
    end
    de_prev    = de;
    hsync_prev = hsync;
    vsync_prev = vsync;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      // Gray code of the count, one bit per step
      check(line_gray == gray(count), $sformatf("Gray %h, expected %h", line_gray, gray(count)));
      if (gray_checked) begin
        check($countones(line_gray ^ gray_last) <= 1, "Gray code changes one bit at a time");
        if (line_gray != gray_last) begin
          gray_steps++;
        end
      end
      gray_last    = line_gray;
      gray_checked = 1'b1;

      // frame start and line count
      if (cycle == load_cycle) begin
        check(frame_load == ~load_busy, $sformatf("frame_load %0d with busy %0d", frame_load, load_busy));
        check(frame_info == load_info, $sformatf("frame_info %h, expected %h", frame_info, load_info));
        if (frame_load) begin
          frames_sent++;
        end else begin
          frames_skipped++;
        end
      end else begin
        check(frame_load == 1'b0, "no frame_load outside a frame start");
      end

      // line within the frame
      check(index_valid == started, "index_valid after the first frame start");
      if (started) begin
        check(line_index == 12'(count - start_count), "line_index is count minus start count");
        if (de && line_active && !first_cycle) begin
          check(line_index == 12'(frame_line), $sformatf("line_index %0d on line %0d", line_index, frame_line));
        end
      end
    end else begin
      gray_checked = 1'b0;
    end
  end

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  // one clock of input, driven just after an edge
  task automatic step(input logic new_de, input logic new_hsync, input logic new_vsync, input logic busy);
    @(posedge clk);
    #0.2;
    cycle++;
    model_edge(busy);
    first_cycle = new_de && !de;
    de          = new_de;
    hsync       = new_hsync;
    vsync       = new_vsync;
    frame_busy  = busy;
  endtask

  task automatic line(input logic active, input int pairs, input int front, input int back,
                      input logic vsync_level, input logic busy);
    for (int c = 0; c < back + pairs + front; c++) begin
      step(active && (c >= back) && (c < back + pairs), c < 2, vsync_level, busy);
    end
  endtask

  // vsync on the second and third blank lines
  task automatic frame(input int active, input int lines, input int pairs, input int front,
                       input int back, input int first_line);
    logic busy;
    busy = ($urandom_range(0, 4) == 0);
    for (int k = first_line; k < lines; k++) begin
      frame_line  = k;
      line_active = (k < active);
      line(k < active, pairs, front, back, (k == active + 1) || (k == active + 2), busy);
    end
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      step(de, hsync, vsync, 1'b0);
    end
    rst_n = 1'b1;
  endtask

  int frame_lengths[8] = '{37, 45, 29, 53, 23, 61, 40, 33};
  int total_lines = 0;

  initial begin
    reset(4);

    // the first frame is joined in the middle, and its first line is no start
    frame(20, 37, 6, 6, 2, 9);
    for (int f = 0; f < 150; f++) begin
      int lines;
      lines = frame_lengths[f % 8] + (f / 8) % 3;
      total_lines += lines;
      frame(lines - 6, lines, 3 + f % 5, 4 + f % 3, 4, 0);
    end

    // pixel reset in mid-frame, then more frames
    frame(20, 37, 6, 6, 2, 30);
    frame(20, 37, 6, 6, 2, 0);
    frame(20, 37, 6, 6, 2, 0);
    for (int k = 0; k < 5; k++) begin
      line(1'b1, 6, 6, 2, 1'b0, 1'b0);
    end
    reset(6);
    frame(20, 37, 6, 6, 2, 12);
    for (int f = 0; f < 100; f++) begin
      int lines;
      lines = frame_lengths[(f + 3) % 8];
      total_lines += lines;
      frame(lines - 5, lines, 4, 5, 3, 0);
    end

    $display("lines %0d, Gray steps %0d, frames sent %0d, skipped while busy %0d",
             total_lines, gray_steps, frames_sent, frames_skipped);
    check(gray_steps > 2 * 4096, "count wrapped at least twice");
    check(frames_sent > 150 && frames_skipped > 10, "frames sent and skipped");
    $display("pixel_lines: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
