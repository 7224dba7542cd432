// ============================================================================
//  tb_clock_mux.sv   Pixel clock mux switching with kit cell models
// ============================================================================

// Times are in femtoseconds, so that both pixel clock half periods are exact.
`timescale 1fs/1fs

module tb_clock_mux;

  // ---------------------------------------------------------------------------
  //  Clocks and run length
  // ---------------------------------------------------------------------------
  localparam time HIGH_A       = 1417200;
  localparam time HIGH_B       = 2834450;
  localparam time HIGH_SCAN    = 5000000;
  localparam int  SWITCHES     = 240;
  localparam int  BLOCK        = 30;
  localparam int  TEST_ENTRIES = 16;

  reg clk_a     = 1'b0;
  reg clk_b     = 1'b0;
  reg scan_clk  = 1'b0;
  reg sel_b     = 1'b0;
  reg test_mode = 1'b0;
  reg run_func  = 1'b0;
  reg run_scan  = 1'b0;
  reg recording = 1'b0;

  wire pixel_mux_clk;
  wire pixel_clk;

  integer           seed;
  integer           first_seed;
  integer           log;
  reg [8*256-1:0]   log_name;
  integer           sel_switches;
  integer           mode_switches;

  // ---------------------------------------------------------------------------
  //  Design under test, wired as at the top level
  // ---------------------------------------------------------------------------
  clock_glitchfree_mux u_pixel_mux (
    .clk_a   (clk_a),
    .clk_b   (clk_b),
    .sel_b   (sel_b),
    .clk_out (pixel_mux_clk)
  );

  clock_test_mux u_pixel_test_mux (
    .clk_func  (pixel_mux_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pixel_clk)
  );

  // ---------------------------------------------------------------------------
  //  Random delays
  // ---------------------------------------------------------------------------
  function time pick(input time low, input time high);
    reg [31:0] draw;
    begin
      draw = $random(seed);
      pick = low + (draw % (high - low));
    end
  endfunction

  // ---------------------------------------------------------------------------
  //  Record every edge
  // ---------------------------------------------------------------------------
  always @(clk_a) if (recording) $fdisplay(log, "edge clk_a %0d %b", $time, clk_a);
  always @(clk_b) if (recording) $fdisplay(log, "edge clk_b %0d %b", $time, clk_b);
  always @(scan_clk) if (recording) $fdisplay(log, "edge scan_clk %0d %b", $time, scan_clk);
  always @(pixel_mux_clk) if (recording) $fdisplay(log, "edge pixel_mux %0d %b", $time, pixel_mux_clk);
  always @(pixel_clk) if (recording) $fdisplay(log, "edge pixel_clk %0d %b", $time, pixel_clk);
  always @(sel_b) if (recording) $fdisplay(log, "select pixel_mux %0d %b", $time, sel_b);
  always @(test_mode) if (recording) $fdisplay(log, "select pixel_clk %0d %b", $time, test_mode);

  // ---------------------------------------------------------------------------
  //  Stimulus
  // ---------------------------------------------------------------------------

  // A stopped clock finishes its current period, so stopping never cuts a
  // pulse short, and it restarts with a new phase.
  task stop_clocks;
    begin
      run_func = 1'b0;
      run_scan = 1'b0;
      #(8 * HIGH_SCAN);
    end
  endtask

  task switch_select;
    begin
      sel_b        = ~sel_b;
      sel_switches = sel_switches + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "clock_mux.log";
    end
    log           = $fopen(log_name, "w");
    sel_switches  = 0;
    mode_switches = 0;

    $fdisplay(log, "seed %0d", first_seed);
    $fdisplay(log, "clock clk_a %0d %0d", HIGH_A, 2 * HIGH_A);
    $fdisplay(log, "clock clk_b %0d %0d", HIGH_B, 2 * HIGH_B);
    $fdisplay(log, "clock scan_clk %0d %0d", HIGH_SCAN, 2 * HIGH_SCAN);
    $fdisplay(log, "mux pixel_mux glitchfree clk_a clk_b");
    $fdisplay(log, "mux pixel_clk test pixel_mux scan_clk");

    sel_b = pick(0, 2);

    // sources with a new random phase after every stop
    fork
      forever begin
        if (!run_func) begin
          wait (run_func);
          #(pick(1, 2 * HIGH_A));
        end
        clk_a = 1'b1;
        #(HIGH_A);
        clk_a = 1'b0;
        #(HIGH_A);
      end
      forever begin
        if (!run_func) begin
          wait (run_func);
          #(pick(1, 2 * HIGH_B));
        end
        clk_b = 1'b1;
        #(HIGH_B);
        clk_b = 1'b0;
        #(HIGH_B);
      end
      forever begin
        if (!run_scan) begin
          wait (run_scan);
          #(pick(1, 2 * HIGH_SCAN));
        end
        scan_clk = 1'b1;
        #(HIGH_SCAN);
        scan_clk = 1'b0;
        #(HIGH_SCAN);
      end
    join_none
    #1;
    run_func = 1'b1;
    run_scan = 1'b1;

    // recording starts once the power-up state has cleared
    #(40 * HIGH_B);
    recording = 1'b1;
    $fdisplay(log, "start %0d", $time);
    $fdisplay(log, "level clk_a %0d %b", $time, clk_a);
    $fdisplay(log, "level clk_b %0d %b", $time, clk_b);
    $fdisplay(log, "level scan_clk %0d %b", $time, scan_clk);
    $fdisplay(log, "level pixel_mux %0d %b", $time, pixel_mux_clk);
    $fdisplay(log, "level pixel_clk %0d %b", $time, pixel_clk);
    $fdisplay(log, "select pixel_mux %0d %b", $time, sel_b);
    $fdisplay(log, "select pixel_clk %0d %b", $time, test_mode);

    // functional switching in blocks, half of it faster than the handover
    while (sel_switches < SWITCHES) begin
      if (sel_switches % BLOCK == 0) begin
        stop_clocks();
        run_func = 1'b1;
        run_scan = 1'b1;
      end
      if (pick(0, 2) == 0) begin
        #(pick(10000, 12000000));
      end else begin
        #(pick(500000, 60000000));
      end
      switch_select();
    end
    #(20 * HIGH_B);

    // test mode entries, switched with both clock sources stopped and low
    repeat (TEST_ENTRIES) begin
      stop_clocks();
      test_mode     = 1'b1;
      mode_switches = mode_switches + 1;
      #(pick(1, 4 * HIGH_SCAN));
      run_scan = 1'b1;

      // the functional clock may run again behind the test mux
      if (pick(0, 2) == 1) begin
        run_func = 1'b1;
        repeat (pick(1, 4)) begin
          #(pick(500000, 40000000));
          switch_select();
        end
      end
      #(pick(40000000, 200000000));

      stop_clocks();
      test_mode     = 1'b0;
      mode_switches = mode_switches + 1;
      #(pick(1, 4 * HIGH_SCAN));
      run_func = 1'b1;
      if (pick(0, 2) == 1) begin
        run_scan = 1'b1;
      end
      repeat (pick(1, 5)) begin
        #(pick(500000, 60000000));
        switch_select();
      end
      #(pick(30000000, 100000000));
    end

    $fdisplay(log, "end %0d", $time);
    $fclose(log);
    $display("tb_clock_mux: seed %0d, %0d select switches, %0d test mode switches",
             first_seed, sel_switches, mode_switches);
    $finish;
  end

endmodule
