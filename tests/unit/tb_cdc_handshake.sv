// ============================================================================
//  tb_cdc_handshake.sv   Handshake crossing under traffic and resets
// ============================================================================

`timescale 1ps/1ps

// ---------------------------------------------------------------------------
//  One crossing with its own clocks, resets and scoreboard
// ---------------------------------------------------------------------------
module cdc_harness #(
  parameter int RESEND   = 0,
  parameter int AUTO_ACK = 1,
  parameter int SRC_HALF = 2500,
  parameter int DST_HALF = 900,
  parameter int SEED     = 1
) (
  output logic finished,
  output int   errors,
  output int   deliveries
);

  localparam int          W       = 12;
  localparam logic [W-1:0] INIT   = 12'h5a3;
  localparam logic [W-1:0] TIED   = 12'h0f0;
  localparam int          SLOW    = 2 * ((SRC_HALF > DST_HALF) ? SRC_HALF : DST_HALF);
  localparam int          BOUND   = 60;

  logic         src_clk = 1'b0;
  logic         dst_clk = 1'b0;
  logic         src_reset_request = 1'b1;
  logic         dst_reset_request = 1'b1;
  logic         src_rst_n = 1'b0;
  logic         dst_rst_n = 1'b0;
  logic         src_peer_ok;
  logic         dst_peer_ok;
  logic         src_load = 1'b0;
  logic [W-1:0] src_data = '0;
  logic         src_busy;
  logic         src_done;
  logic [W-1:0] src_back;
  logic         dst_valid;
  logic [W-1:0] dst_data;
  logic         dst_ack = 1'b0;
  logic [W-1:0] dst_back = '0;

  logic [W-1:0] expected [$];
  logic [W-1:0] received [$];
  logic [W-1:0] backs [$];
  int           done_count = 0;
  logic         responder_on = 1'b1;
  int           seed = SEED;

  always #(SRC_HALF) src_clk = ~src_clk;
  always #(DST_HALF) dst_clk = ~dst_clk;

  // resets change on their own clock, as reset_sync outputs do
  always_ff @(posedge src_clk) src_rst_n <= ~src_reset_request;
  always_ff @(posedge dst_clk) dst_rst_n <= ~dst_reset_request;

  sync_bit #(.WIDTH(1)) u_dst_ok_src (.clk(src_clk), .d(dst_rst_n), .q(src_peer_ok));
  sync_bit #(.WIDTH(1)) u_src_ok_dst (.clk(dst_clk), .d(src_rst_n), .q(dst_peer_ok));

  cdc_handshake #(
    .FWD_W    (W),
    .BACK_W   (W),
    .RESEND   (RESEND),
    .AUTO_ACK (AUTO_ACK),
    .INIT     (INIT)
  ) u_dut (
    .src_clk     (src_clk),
    .src_rst_n   (src_rst_n),
    .src_peer_ok (src_peer_ok),
    .src_load    (src_load),
    .src_data    (src_data),
    .src_busy    (src_busy),
    .src_done    (src_done),
    .src_back    (src_back),
    .dst_clk     (dst_clk),
    .dst_rst_n   (dst_rst_n),
    .dst_peer_ok (dst_peer_ok),
    .dst_valid   (dst_valid),
    .dst_data    (dst_data),
    .dst_ack     (dst_ack),
    .dst_back    (dst_back)
  );

  function automatic int draw(int range);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  cdc RESEND=%0d AUTO_ACK=%0d: %s", RESEND, AUTO_ACK, message);
    end
  endfunction

  // -------------------------------------------------------------------------
  //  Monitors
  // -------------------------------------------------------------------------
  logic [W-1:0] last_data = '0;

  always @(posedge dst_clk) begin
    if (dst_valid) begin
      received.push_back(dst_data);
      deliveries++;
    end else if (dst_data != last_data && dst_data != INIT) begin
      fail($sformatf("dst_data changed to %h without dst_valid", dst_data));
    end
    last_data = dst_data;
  end

  always @(posedge src_clk) begin
    if (src_done) begin
      done_count++;
      backs.push_back(src_back);
      if (src_busy) begin
        fail("src_busy still high with src_done");
      end
    end
  end

  // acknowledge after a random delay, and now and then out of turn
  int ack_delay = -1;
  logic [W-1:0] ack_value;

  always @(negedge dst_clk) begin
    dst_ack = 1'b0;
    if (AUTO_ACK != 0) begin
      dst_back = TIED;
    end else if (ack_delay == 0) begin
      dst_ack   = 1'b1;
      dst_back  = ~ack_value;
      ack_delay = -1;
    end else if (ack_delay > 0) begin
      ack_delay--;
    end else if (responder_on && !dst_valid && draw(20) == 0) begin
      dst_ack  = 1'b1;
      dst_back = 12'hbad;
    end
  end

  always @(posedge dst_clk) begin
    if (AUTO_ACK == 0 && dst_valid && responder_on) begin
      ack_value = dst_data;
      ack_delay = draw(6);
    end
    if (!dst_rst_n || !dst_peer_ok) begin
      ack_delay = -1;
    end
  end

  // -------------------------------------------------------------------------
  //  Stimulus helpers
  // -------------------------------------------------------------------------
  function automatic logic [W-1:0] response(logic [W-1:0] value);
    return (AUTO_ACK != 0) ? TIED : ~value;
  endfunction

  // one load at the next source edge; returns whether it was taken
  task automatic load(input logic [W-1:0] value, output logic taken);
    @(negedge src_clk);
    src_load = 1'b1;
    src_data = value;
    taken    = !src_busy;
    @(negedge src_clk);
    src_load = 1'b0;
  endtask

  task automatic wait_slow(int cycles);
    repeat (cycles) #(SLOW);
  endtask

  task automatic wait_idle();
    int count = 0;
    while ((src_busy || received.size() < expected.size()) && count < 4 * BOUND) begin
      @(negedge src_clk);
      count++;
    end
    if (count >= 4 * BOUND) begin
      fail($sformatf("no idle: busy %0d, %0d of %0d delivered", src_busy,
                     received.size(), expected.size()));
    end
    wait_slow(4);
  endtask

  task automatic compare(string phase, int dones);
    if (received.size() != expected.size()) begin
      fail($sformatf("%s: %0d delivered, %0d expected", phase, received.size(),
                     expected.size()));
    end
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] != expected[i]) begin
        fail($sformatf("%s: delivery %0d is %h, expected %h", phase, i, received[i],
                       expected[i]));
      end
    end
    if (done_count != dones) begin
      fail($sformatf("%s: %0d src_done pulses, expected %0d", phase, done_count, dones));
    end
    for (int i = 0; i < backs.size() && i < expected.size(); i++) begin
      if (backs[i] != response(expected[i])) begin
        fail($sformatf("%s: response %0d is %h, expected %h", phase, i, backs[i],
                       response(expected[i])));
      end
    end
    expected.delete();
    received.delete();
    backs.delete();
    done_count = 0;
  endtask

  task automatic traffic(int transfers);
    logic taken;
    logic [W-1:0] value;
    int sent = 0;
    while (sent < transfers) begin
      repeat (draw(4)) @(negedge src_clk);
      value = W'(draw(4096));
      load(value, taken);
      if (taken) begin
        expected.push_back(value);
        sent++;
      end
    end
    wait_idle();
    compare("traffic", transfers);
  endtask

  // -------------------------------------------------------------------------
  //  Script
  // -------------------------------------------------------------------------
  logic         taken;
  logic [W-1:0] value;

  logic [W-1:0] kept;

  initial begin
    finished   = 1'b0;
    errors     = 0;
    deliveries = 0;

    // power-up, the destination released later than the source
    wait_slow(20);
    if (dst_data != INIT) fail("dst_data not at its reset value");
    src_reset_request = 1'b0;
    wait_slow(10);
    if (received.size() != 0) fail("delivery while the destination is in reset");
    dst_reset_request = 1'b0;
    wait_slow(BOUND);
    if (RESEND != 0) expected.push_back(INIT);
    compare("power-up", (RESEND != 0) ? 1 : 0);

    traffic(200);

    // destination reset with a transfer outstanding
    value = 12'h1c7;
    if (AUTO_ACK == 0) begin
      responder_on = 1'b0;
      load(value, taken);
      while (received.size() == 0) @(negedge src_clk);
      wait_slow(4);
      if (!src_busy) fail("src_busy fell before the acknowledge");
      received.delete();
      dst_reset_request = 1'b1;
    end else begin
      // reset lands before the toggle can reach the destination
      @(negedge src_clk);
      src_load          = 1'b1;
      src_data          = value;
      dst_reset_request = 1'b1;
      @(negedge src_clk);
      src_load = 1'b0;
    end
    wait_slow(12);
    if (src_busy) fail("src_busy still high with the destination in reset");
    if (dst_data != INIT) fail("dst_data not at its reset value after the destination reset");

    // a load while the link is down only updates the held data
    value = 12'h2d8;
    load(value, taken);
    if (!taken) fail("load refused while the link is down");
    responder_on = 1'b1;
    wait_slow(4);
    if (received.size() != 0) fail("delivery during the destination reset");
    if (done_count != 0) fail("src_done for an abandoned transfer");
    dst_reset_request = 1'b0;
    wait_slow(BOUND);
    if (RESEND != 0) expected.push_back(value);
    compare("destination reset", (RESEND != 0) ? 1 : 0);

    traffic(50);

    // source reset with a transfer outstanding
    value = 12'h3e9;
    if (AUTO_ACK == 0) begin
      responder_on = 1'b0;
      load(value, taken);
      while (received.size() == 0) @(negedge src_clk);
      received.delete();
      wait_slow(4);
      src_reset_request = 1'b1;
    end else begin
      // the acknowledge cannot return before the reset
      @(negedge src_clk);
      src_load          = 1'b1;
      src_data          = value;
      src_reset_request = 1'b1;
      @(negedge src_clk);
      src_load = 1'b0;
    end
    kept = dst_data;
    wait_slow(12);
    if (dst_data != kept && dst_data != value) fail("dst_data not kept during the source reset");
    if (dst_valid) fail("dst_valid during the source reset");
    if (done_count != 0) fail("src_done for an abandoned transfer");
    responder_on      = 1'b1;
    src_reset_request = 1'b0;
    wait_slow(BOUND);

    // a transfer loaded just before the reset may still have landed
    if (received.size() > 0 && received[0] == value) begin
      void'(received.pop_front());
    end
    if (RESEND != 0) expected.push_back(INIT);
    compare("source reset", (RESEND != 0) ? 1 : 0);

    traffic(50);

    finished = 1'b1;
  end

endmodule

// ---------------------------------------------------------------------------
//  Five crossings, as used at the top level and one more
// ---------------------------------------------------------------------------
module tb_cdc_handshake;

  logic [4:0] finished;
  int         errors [5];
  int         deliveries [5];

  // bus to core margin, palette style
  cdc_harness #(.RESEND(1), .AUTO_ACK(1), .SRC_HALF(2500), .DST_HALF(444), .SEED(11))
    u_resend_auto (.finished(finished[0]), .errors(errors[0]), .deliveries(deliveries[0]));

  // bus to core command with response
  cdc_harness #(.RESEND(0), .AUTO_ACK(0), .SRC_HALF(2500), .DST_HALF(444), .SEED(12))
    u_plain_manual (.finished(finished[1]), .errors(errors[1]), .deliveries(deliveries[1]));

  // pixel to core frame info
  cdc_harness #(.RESEND(0), .AUTO_ACK(1), .SRC_HALF(2834), .DST_HALF(444), .SEED(13))
    u_plain_auto (.finished(finished[2]), .errors(errors[2]), .deliveries(deliveries[2]));

  // core to pixel, fast source
  cdc_harness #(.RESEND(1), .AUTO_ACK(1), .SRC_HALF(444), .DST_HALF(2834), .SEED(14))
    u_resend_auto_fast (.finished(finished[3]), .errors(errors[3]), .deliveries(deliveries[3]));

  cdc_harness #(.RESEND(1), .AUTO_ACK(0), .SRC_HALF(1000), .DST_HALF(1300), .SEED(15))
    u_resend_manual (.finished(finished[4]), .errors(errors[4]), .deliveries(deliveries[4]));

  initial begin
    int passed;
    int failed;
    fork
      wait (&finished);
      #(400_000_000);
    join_any
    passed = 0;
    failed = 0;
    for (int i = 0; i < 5; i++) begin
      $display("  crossing %0d: finished %0d, %0d deliveries, %0d errors", i, finished[i],
               deliveries[i], errors[i]);
      if (finished[i] && errors[i] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("cdc_handshake: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
