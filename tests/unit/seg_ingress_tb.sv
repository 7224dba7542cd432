// ============================================================================
//  seg_ingress_tb.sv   Ingress slice, row window, discard and burst rate
// ============================================================================

`timescale 1ns / 1ps

module seg_ingress_tb;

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

  int unsigned random_state = 32'h2545_F491;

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
  //  Ingress alone, and ingress into a queue for the burst rate
  // ==========================================================================
  logic             accept_en = 1'b1;
  logic             seg_valid = 1'b0;
  logic             seg_ready;
  logic [63:0]      seg_data  = '0;
  logic             ins_valid;
  logic             ins_ready = 1'b0;
  logic [63:0]      ins_desc;
  logic [ROW_W-1:0] ins_top;
  logic [ROW_W-1:0] ins_bottom;

  seg_ingress dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept_en  (accept_en),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .ins_valid  (ins_valid),
    .ins_ready  (ins_ready),
    .ins_desc   (ins_desc),
    .ins_top    (ins_top),
    .ins_bottom (ins_bottom)
  );

  logic             pair_ready;
  logic             pair_ins_valid;
  logic             pair_ins_ready;
  logic [63:0]      pair_ins_desc;
  logic [ROW_W-1:0] pair_ins_top;
  logic [ROW_W-1:0] pair_ins_bottom;
  logic             pair_out_valid;
  logic [63:0]      pair_out_desc;
  logic [ROW_W-1:0] pair_out_top;
  logic [ROW_W-1:0] pair_out_bottom;
  logic             pair_empty;

  seg_ingress u_pair_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept_en  (1'b1),
    .seg_valid  (seg_valid),
    .seg_ready  (pair_ready),
    .seg_data   (seg_data),
    .ins_valid  (pair_ins_valid),
    .ins_ready  (pair_ins_ready),
    .ins_desc   (pair_ins_desc),
    .ins_top    (pair_ins_top),
    .ins_bottom (pair_ins_bottom)
  );

  seg_queue u_pair_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .ins_valid    (pair_ins_valid),
    .ins_ready    (pair_ins_ready),
    .ins_desc     (pair_ins_desc),
    .ins_top      (pair_ins_top),
    .ins_bottom   (pair_ins_bottom),
    .beam_valid   (1'b0),
    .beam_line    ('0),
    .frame_lines  ('0),
    .frame_parity (1'b0),
    .margin       (8'd4),
    .out_valid    (pair_out_valid),
    .out_ready    (1'b0),
    .out_desc     (pair_out_desc),
    .out_top      (pair_out_top),
    .out_bottom   (pair_out_bottom),
    .empty        (pair_empty)
  );

  // ==========================================================================
  //  Reference window
  // ==========================================================================
  // Section 4.2 of the specification, in plain integers.
  function automatic int floor16(input int value);
    return (value >= 0) ? value / 16 : -((-value + 15) / 16);
  endfunction

  task automatic reference(input logic [63:0] desc, output bit draws,
                           output int top, output int bottom);
    int x0;
    int y0;
    int dx;
    int dy;
    int width;
    int whc;
    int px_lo;
    int px_hi;
    int row_lo;
    int row_hi;
    x0    = int'(desc[63:48]);
    y0    = int'(desc[47:33]);
    dx    = int'(signed'(desc[32:23]));
    dy    = int'(signed'(desc[22:13]));
    width = int'(desc[12:4]);
    whc   = (width + 1) / 2;
    px_lo  = floor16((x0 < x0 + dx ? x0 : x0 + dx) - whc - 16);
    px_hi  = floor16((x0 > x0 + dx ? x0 : x0 + dx) + whc + 16);
    row_lo = floor16((y0 < y0 + dy ? y0 : y0 + dy) - whc - 16);
    row_hi = floor16((y0 > y0 + dy ? y0 : y0 + dy) + whc + 16);
    draws  = !(width == 0 || px_hi < 0 || px_lo > 2731 || row_hi < 0 || row_lo > 2047);
    top    = row_lo < 0 ? 0 : row_lo;
    bottom = row_hi > 2047 ? 2047 : row_hi;
  endtask

  function automatic logic [63:0] random_desc();
    logic [15:0] x0;
    logic [14:0] y0;
    logic [9:0]  dx;
    logic [9:0]  dy;
    logic [8:0]  width;
    case (random_range(0, 5))
      0:       x0 = 16'(random_range(43700, 65535));
      1:       x0 = 16'(random_range(0, 600));
      default: x0 = 16'(random_word());
    endcase
    case (random_range(0, 5))
      0:       y0 = 15'(random_range(32000, 32767));
      1:       y0 = 15'(random_range(0, 600));
      2:       y0 = 15'(random_range(32400, 33400));
      default: y0 = 15'(random_word());
    endcase
    dx    = 10'(random_word());
    dy    = 10'(random_word());
    width = (random_range(0, 9) == 0) ? '0 : 9'(random_word());
    return {x0, y0, dx, dy, width, 4'(random_word())};
  endfunction

  // ==========================================================================
  //  Stream check
  // ==========================================================================
  logic [63:0] sent [$];
  int          taken;
  int          delivered;
  int          discarded;
  int          discard_width;
  int          discard_right;
  int          clamp_top;
  int          clamp_bottom;

  // descriptors leave in order, each with its window or not at all
  always @(posedge clk) begin
    if (rst_n && ins_valid && ins_ready) begin
      bit found;
      found = 1'b0;
      while (!found && sent.size() > 0) begin
        logic [63:0] desc;
        bit          draws;
        int          top;
        int          bottom;
        desc = sent.pop_front();
        reference(desc, draws, top, bottom);
        if (!draws) begin
          discarded++;
          if (desc[12:4] == '0) begin
            discard_width++;
          end else begin
            discard_right++;
          end
        end else begin
          clamp_top    += (top == 0) ? 1 : 0;
          clamp_bottom += (bottom == 2047) ? 1 : 0;
          found = 1'b1;
          check(desc == ins_desc, "descriptor changed or out of order");
          check(int'(ins_top) == top && int'(ins_bottom) == bottom,
                $sformatf("window %0d to %0d, expected %0d to %0d", ins_top, ins_bottom, top, bottom));
          delivered++;
        end
      end
      check(found, "descriptor delivered that was never sent");
    end
  end

  always @(posedge clk) begin
    if (rst_n && seg_valid && seg_ready) begin
      sent.push_back(seg_data);
      taken++;
    end
  end

  // ==========================================================================
  //  Main
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #1;
  endtask

  initial begin
    bit took;
    int run;
    int streak;
    int longest;

    // reset holds seg_ready low
    wait_cycles(2);
    check(!seg_ready, "seg_ready high in reset");
    rst_n = 1'b1;
    wait_cycles(1);
    check(seg_ready, "seg_ready low after reset");

    // seg_ready is a flop, so seg_valid cannot move it within a cycle
    seg_valid = 1'b1;
    seg_data  = random_desc();
    #1;
    check(seg_ready, "seg_ready follows seg_valid");
    seg_valid = 1'b0;
    #1;
    check(seg_ready, "seg_ready follows seg_valid");

    // full rate with the queue always ready
    ins_ready = 1'b1;
    seg_valid = 1'b1;
    streak    = 0;
    for (int c = 0; c < 200; c++) begin
      seg_data = random_desc();
      if (seg_ready) begin
        streak++;
      end
      wait_cycles(1);
    end
    seg_valid = 1'b0;
    check(streak == 200, $sformatf("only %0d of 200 cycles took a segment", streak));
    wait_cycles(6);

    // random valid and ready, data held until taken
    took = 1'b0;
    for (int c = 0; c < 20000; c++) begin
      if (!seg_valid || took) begin
        seg_valid = random_range(0, 3) != 0;
        seg_data  = random_desc();
      end
      ins_ready = (c % 1000 < 300) ? 1'b0 : (random_range(0, 2) != 0);
      took      = seg_valid && seg_ready;
      wait_cycles(1);
    end
    seg_valid = 1'b0;
    ins_ready = 1'b1;
    wait_cycles(8);
    check(sent.size() == 0 || !ins_valid, "descriptors left in the ingress");
    begin
      int left;
      left = 0;
      foreach (sent[i]) begin
        bit draws;
        int top;
        int bottom;
        reference(sent[i], draws, top, bottom);
        left += draws ? 1 : 0;
      end
      check(left == 0, $sformatf("%0d drawing descriptors never delivered", left));
      discarded += sent.size();
      sent.delete();
    end
    check(delivered > 1000 && discard_width > 100 && discard_right > 100 && clamp_top > 100
          && clamp_bottom > 100, "a discard or clamp case was never reached");
    $display("seg_ingress_tb: discards %0d width 0, %0d right of the panel; clamps %0d top, %0d bottom",
             discard_width, discard_right, clamp_top, clamp_bottom);

    // store offline takes seg_ready down one cycle later
    accept_en = 1'b0;
    #1;
    check(seg_ready, "seg_ready fell in the cycle accept_en fell");
    wait_cycles(1);
    check(!seg_ready, "seg_ready high with the store offline");
    accept_en = 1'b1;
    wait_cycles(1);
    check(seg_ready, "seg_ready low with the store online");

    // burst into an empty queue with the rasterizer stalled
    rst_n = 1'b0;
    wait_cycles(2);
    sent.delete();
    rst_n = 1'b1;
    wait_cycles(1);
    run     = 0;
    longest = 0;
    seg_valid = 1'b1;
    for (int c = 0; c < 40; c++) begin
      // every descriptor draws, so each one ends in the queue
      seg_data = {16'(random_range(1000, 20000)), 15'(random_range(1000, 20000)), 10'd16, 10'd16, 9'd20, 4'd1};
      if (pair_ready) begin
        run++;
        longest = (run > longest) ? run : longest;
      end else begin
        run = 0;
      end
      wait_cycles(1);
    end
    seg_valid = 1'b0;
    check(longest >= 16, $sformatf("burst into an empty queue taken for %0d cycles", longest));
    check(!pair_empty, "queue empty after the burst");

    $display("seg_ingress_tb: %0d taken, %0d delivered, %0d discarded, burst %0d", taken, delivered,
             discarded, longest);
    $display("seg_ingress_tb: %0d checks passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "seg_ingress_tb FAILED");
    end
    $display("seg_ingress_tb PASSED");
    $finish;
  end

endmodule
