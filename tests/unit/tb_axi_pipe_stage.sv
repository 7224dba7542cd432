// ============================================================================
//  tb_axi_pipe_stage.sv   Register slice order, throughput and back-pressure
// ============================================================================

`timescale 1ns/1ps

module tb_axi_pipe_stage;

  localparam int W = 32;

  logic         clk = 1'b0;
  logic         aresetn;
  logic         in_valid;
  logic         in_ready;
  logic [W-1:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [W-1:0] out_data;

  axi_pipe_stage #(.WIDTH(W)) u_dut (
    .clk       (clk),
    .aresetn   (aresetn),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  // -------------------------------------------------------------------------
  //  Source, sink and checks, all sampled at the rising edge
  // -------------------------------------------------------------------------
  int           seed = 7;
  int           in_percent = 50;
  int           out_percent = 50;
  typedef enum int {MANUAL, RANDOM, DRAIN} mode_t;
  mode_t        mode = MANUAL;
  logic         took = 1'b0;
  int           ready_errors = 0;
  logic [W-1:0] next_in = '0;
  logic [W-1:0] next_out = '0;
  int           accepted = 0;
  int           delivered = 0;
  int           errors = 0;
  int           check_errors = 0;
  logic         held_valid = 1'b0;
  logic [W-1:0] held_data = '0;
  logic         ready_before;

  function automatic int draw(int range);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  axi_pipe_stage: %s", message);
    end
  endfunction

  always @(posedge clk) begin
    took = aresetn && in_valid && in_ready;
    if (aresetn) begin
      if (in_valid && in_ready) begin
        accepted++;
        next_in = next_in + 1;
      end
      if (out_valid && out_ready) begin
        if (out_data != next_out) begin
          fail($sformatf("delivered %h, expected %h", out_data, next_out));
        end
        next_out = out_data + 1;
        delivered++;
      end

      // a stalled output keeps its valid and data
      if (held_valid && (!out_valid || out_data != held_data)) begin
        fail($sformatf("stalled output %h dropped or changed to %h", held_data, out_data));
      end
      held_valid = out_valid && !out_ready;
      held_data  = out_data;
    end else begin
      held_valid = 1'b0;
    end
  end

  // inputs change at the falling edge; in_ready must not follow them
  always @(negedge clk) begin
    ready_before = in_ready;
    if (mode != MANUAL) begin
      if (took || !in_valid) begin
        in_valid = (mode == RANDOM) && (draw(100) < in_percent);
      end
      out_ready = (mode == DRAIN) || (draw(100) < out_percent);
    end
    in_data = next_in;
    #0.1;
    if (in_ready != ready_before) begin
      ready_errors++;
      fail("in_ready changed between clock edges");
    end
  end

  // -------------------------------------------------------------------------
  //  Script
  // -------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic result(string name, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  axi_pipe_stage: %s failed", name);
    end
  endtask

  task automatic random_phase(int cycles);
    int start_errors;
    int settle;
    int pairs [5][2] = '{'{50, 50}, '{90, 30}, '{30, 90}, '{100, 70}, '{70, 100}};
    start_errors = errors;
    for (int i = 0; i < 5; i++) begin
      in_percent  = pairs[i][0];
      out_percent = pairs[i][1];
      repeat (cycles) @(posedge clk);
    end

    // drain
    mode   = DRAIN;
    settle = 0;
    while ((in_valid || out_valid) && settle < 20) begin
      @(negedge clk);
      settle++;
    end
    @(negedge clk);
    mode = MANUAL;
    result("random back-pressure", errors == start_errors && accepted == delivered &&
           accepted > cycles);
    $display("  random back-pressure: %0d accepted, %0d delivered in order", accepted,
             delivered);
  endtask

  initial begin
    int first;
    int last;
    aresetn   = 1'b0;
    in_valid  = 1'b0;
    out_ready = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    aresetn = 1'b1;
    if (!in_ready || out_valid) fail("not empty after reset");

    // random valid and ready
    mode = RANDOM;
    random_phase(1000);

    // full rate: one transfer per cycle once the stage has filled
    @(negedge clk);
    accepted  = 0;
    delivered = 0;
    in_valid  = 1'b1;
    out_ready = 1'b1;
    repeat (500) @(negedge clk);
    first = delivered;
    repeat (500) @(negedge clk);
    last = delivered;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    result("full throughput", last - first == 500 && accepted == delivered);
    $display("  full throughput: %0d transfers in 500 cycles", last - first);

    // skid depth: two entries, then in_ready drops
    out_ready = 1'b0;
    in_valid  = 1'b1;
    accepted  = 0;
    repeat (6) @(negedge clk);
    result("two entries under stall", accepted == 2 && !in_ready && out_valid);
    in_valid  = 1'b0;
    out_ready = 1'b1;
    repeat (4) @(negedge clk);

    // reset in the middle of traffic clears both entries
    mode        = RANDOM;
    in_percent  = 100;
    out_percent = 0;
    repeat (10) @(negedge clk);
    mode      = MANUAL;
    in_valid  = 1'b0;
    aresetn   = 1'b0;
    @(negedge clk);
    aresetn = 1'b1;
    check_errors = errors;
    if (!in_ready || out_valid) fail("entries left after aresetn");
    result("reset clears valid", errors == check_errors);

    // traffic resumes with a new sequence
    next_in   = 32'h4000_0000;
    next_out  = 32'h4000_0000;
    accepted  = 0;
    delivered = 0;
    mode      = RANDOM;
    random_phase(300);

    result("in_ready from a flop", ready_errors == 0);
    $display("axi_pipe_stage: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
