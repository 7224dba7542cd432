// ============================================================================
//  regs_cdc_tb.sv   Bus registers through the real clock-domain crossings
// ============================================================================

`timescale 1ns / 1ps

module regs_cdc_tb;

  import ink_pkg::*;

  // ==========================================================================
  //  Clocks, resets and checks
  // ==========================================================================
  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic pixel_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_reset_n = 1'b0;
  logic pixel_reset_n = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #2 clk = ~clk;
  always #0.4444 core_clk = ~core_clk;
  always #1.4172 pixel_clk = ~pixel_clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s (time %0t)", what, $time);
    end
  endtask

  // domain resets change on their own clock, as from a reset synchronizer
  task automatic core_reset(input logic level);
    @(posedge core_clk);
    #0.1;
    core_reset_n = ~level;
  endtask

  task automatic pixel_reset(input logic level);
    @(posedge pixel_clk);
    #0.1;
    pixel_reset_n = ~level;
  endtask

  // ==========================================================================
  //  Bus side
  // ==========================================================================
  logic                 hsel = 1'b0;
  logic [11:0]          haddr = '0;
  logic [1:0]           htrans = '0;
  logic                 hwrite = 1'b0;
  logic [31:0]          hwdata = '0;
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic                 irq;
  logic                 core_ok_bus;
  logic                 pixel_ok_bus;
  logic                 bus_ok_core;
  logic                 bus_ok_pixel;
  logic                 cfg_load;
  logic [MARGIN_W-1:0]  cfg_data;
  logic                 cfg_busy;
  logic                 cmd_load;
  logic [14:0]          cmd_data;
  logic                 cmd_busy;
  logic                 cmd_done;
  logic [63:0]          cmd_result;
  logic                 pal_load;
  logic [PALETTE_W-1:0] pal_data;
  logic                 pal_busy;
  logic                 blend_enable;

  sync_bit #(.WIDTH(1)) u_core_ok_bus   (.clk(clk),       .d(core_reset_n),  .q(core_ok_bus));
  sync_bit #(.WIDTH(1)) u_pixel_ok_bus  (.clk(clk),       .d(pixel_reset_n), .q(pixel_ok_bus));
  sync_bit #(.WIDTH(1)) u_bus_ok_core   (.clk(core_clk),  .d(hresetn),       .q(bus_ok_core));
  sync_bit #(.WIDTH(1)) u_bus_ok_pixel  (.clk(pixel_clk), .d(hresetn),       .q(bus_ok_pixel));

  ahb_regs dut (
    .clk          (clk),
    .rst_n        (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .core_ok      (core_ok_bus),
    .pixel_ok     (pixel_ok_bus),
    .store_online (1'b1),
    .pool_event   (1'b0),
    .cfg_load     (cfg_load),
    .cfg_data     (cfg_data),
    .cfg_busy     (cfg_busy),
    .cmd_load     (cmd_load),
    .cmd_data     (cmd_data),
    .cmd_busy     (cmd_busy),
    .cmd_done     (cmd_done),
    .cmd_result   (cmd_result),
    .pal_load     (pal_load),
    .pal_data     (pal_data),
    .pal_busy     (pal_busy),
    .blend_enable (blend_enable)
  );

  // ==========================================================================
  //  Crossings as in the top level
  // ==========================================================================
  logic                 margin_valid;
  logic [MARGIN_W-1:0]  margin;
  logic                 cmd_valid_core;
  logic [14:0]          cmd_core;
  logic                 cmd_ack_core = 1'b0;
  logic [63:0]          cmd_back_core = '0;
  logic                 pal_valid_pixel;
  logic [PALETTE_W-1:0] pal_pending;

  cdc_handshake #(
    .FWD_W    (MARGIN_W),
    .BACK_W   (1),
    .RESEND   (1),
    .AUTO_ACK (1),
    .INIT     (MARGIN_W'(4))
  ) u_cfg (
    .src_clk     (clk),
    .src_rst_n   (hresetn),
    .src_peer_ok (core_ok_bus),
    .src_load    (cfg_load),
    .src_data    (cfg_data),
    .src_busy    (cfg_busy),
    .src_done    (),
    .src_back    (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_reset_n),
    .dst_peer_ok (bus_ok_core),
    .dst_valid   (margin_valid),
    .dst_data    (margin),
    .dst_ack     (1'b0),
    .dst_back    (1'b0)
  );

  cdc_handshake #(
    .FWD_W    (15),
    .BACK_W   (64),
    .RESEND   (0),
    .AUTO_ACK (0),
    .INIT     (15'd0)
  ) u_cmd (
    .src_clk     (clk),
    .src_rst_n   (hresetn),
    .src_peer_ok (core_ok_bus),
    .src_load    (cmd_load),
    .src_data    (cmd_data),
    .src_busy    (cmd_busy),
    .src_done    (cmd_done),
    .src_back    (cmd_result),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_reset_n),
    .dst_peer_ok (bus_ok_core),
    .dst_valid   (cmd_valid_core),
    .dst_data    (cmd_core),
    .dst_ack     (cmd_ack_core),
    .dst_back    (cmd_back_core)
  );

  cdc_handshake #(
    .FWD_W    (PALETTE_W),
    .BACK_W   (1),
    .RESEND   (1),
    .AUTO_ACK (1),
    .INIT     ('0)
  ) u_palette (
    .src_clk     (clk),
    .src_rst_n   (hresetn),
    .src_peer_ok (pixel_ok_bus),
    .src_load    (pal_load),
    .src_data    (pal_data),
    .src_busy    (pal_busy),
    .src_done    (),
    .src_back    (),
    .dst_clk     (pixel_clk),
    .dst_rst_n   (pixel_reset_n),
    .dst_peer_ok (bus_ok_pixel),
    .dst_valid   (pal_valid_pixel),
    .dst_data    (pal_pending),
    .dst_ack     (1'b0),
    .dst_back    (1'b0)
  );

  // ==========================================================================
  //  Fake core and pixel sides
  // ==========================================================================
  // The core answers a command after a set number of its clocks.
  int          core_delay = 20;
  int          core_timer = -1;
  int          command_log[$];
  int          margin_log[$];
  logic [PALETTE_W-1:0] palette_log[$];

  function automatic logic [63:0] dirty_word(input logic [6:0] index);
    dirty_word = {8'hB0, 8'(index), 16'hFACE, 8'h3C, 8'(index), 16'(index) ^ 16'h4321};
  endfunction

  always @(posedge core_clk) begin
    cmd_ack_core <= 1'b0;
    if (!core_reset_n) begin
      core_timer <= -1;
    end else begin
      if (cmd_valid_core) begin
        command_log.push_back(int'(cmd_core));
        core_timer <= core_delay;
      end else if (core_timer == 0) begin
        cmd_ack_core  <= 1'b1;
        cmd_back_core <= (cmd_core[14:13] == 2'd2) ? dirty_word(cmd_core[6:0]) : 64'd0;
        core_timer    <= -1;
      end else if (core_timer > 0) begin
        core_timer <= core_timer - 1;
      end
      if (margin_valid) begin
        margin_log.push_back(int'(margin));
      end
    end
  end

  always @(posedge pixel_clk) begin
    if (pixel_reset_n && pal_valid_pixel) begin
      palette_log.push_back(pal_pending);
    end
  end

  `include "regs_master.svh"

  // ==========================================================================
  //  Tests
  // ==========================================================================
  logic [15:0][29:0] palette_model = '0;

  initial begin
    // ------------------------------------------------------------------------
    //  All three domains leave reset, the reset values cross
    // ------------------------------------------------------------------------
    repeat (4) @(posedge clk);
    core_reset(1'b0);
    pixel_reset(1'b0);
    @(posedge clk);
    #1;
    hresetn = 1'b1;
    read_ok(12'h008, 32'd4, "MARGIN in the first cycle after reset");
    run();
    verify();
    cycles(40);
    check(margin_log.size() >= 1 && margin == 8'd4, "reset margin reached the core");
    check(palette_log.size() >= 1 && pal_pending == '0, "reset palette reached the pixel side");

    // ------------------------------------------------------------------------
    //  Margin, retire and dirty reads
    // ------------------------------------------------------------------------
    margin_log.delete();
    write_ok(12'h008, 32'd9, "MARGIN 9");
    add(1'b1, 12'h008, 32'd10, 1'b0, '0, 1'b0, 3, 20, "MARGIN 10 waits for the acknowledge");
    add(1'b1, 12'h008, 32'd11, 1'b0, '0, 1'b0, 3, 20, "MARGIN 11 waits for the acknowledge");
    read_ok(12'h008, 32'd11, "MARGIN reads 11");
    run();
    verify();
    cycles(20);
    check(margin_log.size() == 3 && margin_log[0] == 9 && margin_log[1] == 10 && margin_log[2] == 11,
          "every margin reached the core in order");

    command_log.delete();
    core_delay = 30;
    write_ok(12'h00C, 32'd5, "RETIRE 5");
    add(1'b1, 12'h00C, 32'd6, 1'b0, '0, 1'b0, 8, 30, "RETIRE 6 waits for the first");
    add(1'b0, 12'h800 + 12'(4 * 37), '0, 1'b1, 32'(dirty_word(7'd18) >> 32), 1'b0, 16, 60,
        "DIRTY[37] after the retires");
    add(1'b0, 12'h800 + 12'(4 * 36), '0, 1'b1, dirty_word(7'd18) & 64'hFFFF_FFFF, 1'b0, 8, 30,
        "DIRTY[36]");
    run();
    verify();
    cycles(20);
    check(command_log.size() == 4, "four commands reached the core");
    if (command_log.size() == 4) begin
      check(command_log[0] == 32'({2'd1, 13'd5}) && command_log[1] == 32'({2'd1, 13'd6})
            && command_log[2] == 32'({2'd2, 6'd0, 7'd18}) && command_log[3] == 32'({2'd2, 6'd0, 7'd18}),
            "commands in order");
    end

    // ------------------------------------------------------------------------
    //  Palette commit
    // ------------------------------------------------------------------------
    palette_log.delete();
    for (int i = 0; i < 16; i++) begin
      palette_model[i] = 30'($urandom);
      write_ok(12'h040 + 12'(4 * i), {2'b00, palette_model[i]}, $sformatf("PALETTE[%0d]", i));
    end
    write_ok(12'h010, 32'd1, "COMMIT");
    add(1'b1, 12'h040, 32'h0ABC_DEF0, 1'b0, '0, 1'b0, 3, 20, "PALETTE[0] waits for the commit");
    write_ok(12'h010, 32'd1, "second COMMIT");
    run();
    verify();
    cycles(20);
    check(palette_log.size() == 2, "two palettes reached the pixel side");
    if (palette_log.size() == 2) begin
      check(palette_log[0] == palette_model, "first commit carries the palette before the later write");
      palette_model[0] = 30'h0ABC_DEF0;
      check(palette_log[1] == palette_model, "second commit carries the new entry");
    end

    // ------------------------------------------------------------------------
    //  Core reset during a dirty read, and while it is held
    // ------------------------------------------------------------------------
    core_delay = 2000;
    command_log.delete();
    add(1'b0, 12'h800, '0, 1'b0, '0, 1'b1, 5, 40, "DIRTY ends in ERROR when the core resets");
    fork
      begin
        cycles(15);
        core_reset(1'b1);
      end
    join_none
    run();
    verify();
    cycles(4);
    add(1'b1, 12'h00C, 32'd7, 1'b0, '0, 1'b1, 1, 1, "RETIRE with the core in reset");
    add(1'b0, 12'h804, '0, 1'b0, '0, 1'b1, 1, 1, "DIRTY with the core in reset");
    write_ok(12'h008, 32'd21, "MARGIN with the core in reset");
    write_ok(12'h008, 32'd22, "second MARGIN with the core in reset");
    run();
    verify();
    margin_log.delete();
    core_delay = 10;
    core_reset(1'b0);
    cycles(30);
    check(margin == 8'd22, "margin resent when the core leaves reset");
    write_ok(12'h00C, 32'd8, "RETIRE after the core reset");
    add(1'b0, 12'h808, '0, 1'b1, dirty_word(7'd1) & 64'hFFFF_FFFF, 1'b0, 8, 40, "DIRTY after the core reset");
    run();
    verify();
    cycles(10);
    check(command_log.size() == 3 && command_log[1] == 32'({2'd1, 13'd8}), "commands resume after the core reset");

    // ------------------------------------------------------------------------
    //  Pixel reset
    // ------------------------------------------------------------------------
    palette_log.delete();
    pixel_reset(1'b1);
    cycles(4);
    write_ok(12'h044, 32'h0123_4567, "PALETTE[1] with the pixel side in reset");
    write_ok(12'h010, 32'd1, "COMMIT with the pixel side in reset");
    write_ok(12'h048, 32'h0765_4321, "PALETTE[2] after it, no wait");
    run();
    verify();
    palette_model[1] = 30'h0123_4567;
    pixel_reset(1'b0);
    cycles(30);
    check(palette_log.size() >= 1 && pal_pending == palette_model, "committed palette resent after the pixel reset");

    // ------------------------------------------------------------------------
    //  Bus reset sends the reset values again
    // ------------------------------------------------------------------------
    margin_log.delete();
    palette_log.delete();
    hresetn = 1'b0;
    cycles(6);
    hresetn = 1'b1;
    read_ok(12'h008, 32'd4, "MARGIN after hresetn");
    run();
    verify();
    cycles(40);
    check(margin == 8'd4, "reset margin resent after hresetn");
    check(pal_pending == '0, "reset palette resent after hresetn");

    $display("longest wait: %0d cycles", longest_wait);
    $display("regs_cdc: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time limit");
    $display("regs_cdc: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
