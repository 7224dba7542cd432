// ============================================================================
//  regs_ahb_tb.sv   Bus register unit test with an AHB-Lite master
// ============================================================================

`timescale 1ns / 1ps

module regs_ahb_tb;

  import ink_pkg::*;

  // ==========================================================================
  //  Clock, reset and checks
  // ==========================================================================
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #2 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s (time %0t)", what, $time);
    end
  endtask

  // ==========================================================================
  //  Device under test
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
  logic                 core_ok = 1'b1;
  logic                 pixel_ok = 1'b1;
  logic                 store_online = 1'b1;
  logic                 pool_event = 1'b0;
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
    .core_ok      (core_ok),
    .pixel_ok     (pixel_ok),
    .store_online (store_online),
    .pool_event   (pool_event),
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
  //  Crossing models
  // ==========================================================================
  // A load is taken only while not busy. Busy is high from the next cycle
  // until the acknowledge, and low at once while the peer is in reset. The
  // margin and palette crossings resend their held data when the peer or the
  // bus side leaves reset.
  int ack_delay = 3;

  // margin
  logic                cfg_busy_q = 1'b0;
  int                  cfg_timer = 0;
  logic [MARGIN_W-1:0] cfg_held = 8'd4;
  logic [MARGIN_W-1:0] cfg_core = 8'd4;
  logic                cfg_peer_q = 1'b1;
  int                  cfg_log[$];

  assign cfg_busy = cfg_busy_q & core_ok;

  always @(posedge clk) begin
    cfg_peer_q <= core_ok;
    if (!hresetn) begin
      cfg_busy_q <= 1'b0;
      cfg_held   <= 8'd4;
    end else if (cfg_load && !cfg_busy) begin
      cfg_held <= cfg_data;
      cfg_log.push_back(int'(cfg_data));
      cfg_busy_q <= core_ok;
      cfg_timer  <= ack_delay;
    end else if (core_ok && !cfg_peer_q) begin
      cfg_busy_q <= 1'b1;
      cfg_timer  <= ack_delay;
    end else if (cfg_busy_q && core_ok) begin
      if (cfg_timer == 0) begin
        cfg_busy_q <= 1'b0;
        cfg_core   <= cfg_held;
      end else begin
        cfg_timer <= cfg_timer - 1;
      end
    end
  end

  // commands, with the core answering dirty reads
  logic        cmd_busy_q = 1'b0;
  logic        cmd_done_q = 1'b0;
  logic [63:0] cmd_back = '0;
  logic [14:0] cmd_held = '0;
  int          cmd_timer = 0;
  int          cmd_log[$];

  assign cmd_busy   = cmd_busy_q & core_ok;
  assign cmd_done   = cmd_done_q;
  assign cmd_result = cmd_back;

  function automatic logic [63:0] dirty_word(input logic [6:0] index);
    dirty_word = {8'hD0 | 8'(index[2:0]), 8'(index), 16'hC0DE, 8'h5A, 8'(index), 16'(index) ^ 16'h1234};
  endfunction

  always @(posedge clk) begin
    cmd_done_q <= 1'b0;
    if (!hresetn) begin
      cmd_busy_q <= 1'b0;
    end else if (cmd_load && !cmd_busy) begin
      cmd_held <= cmd_data;
      cmd_log.push_back(int'(cmd_data));
      cmd_busy_q <= core_ok;
      cmd_timer  <= ack_delay;
    end else if (cmd_busy_q && core_ok) begin
      if (cmd_timer == 0) begin
        cmd_busy_q <= 1'b0;
        cmd_done_q <= 1'b1;
        cmd_back   <= (cmd_held[14:13] == 2'd2) ? dirty_word(cmd_held[6:0]) : 64'hDEAD_BEEF_DEAD_BEEF;
      end else begin
        cmd_timer <= cmd_timer - 1;
      end
    end else if (!core_ok) begin
      cmd_busy_q <= 1'b0;
    end
  end

  // palette
  logic                 pal_busy_q = 1'b0;
  int                   pal_timer = 0;
  logic [PALETTE_W-1:0] pal_held = '0;
  logic [PALETTE_W-1:0] pal_pixel = '0;
  logic                 pal_peer_q = 1'b1;
  int                   pal_loads = 0;
  logic [PALETTE_W-1:0] pal_log[$];

  assign pal_busy = pal_busy_q & pixel_ok;

  always @(posedge clk) begin
    pal_peer_q <= pixel_ok;
    if (!hresetn) begin
      pal_busy_q <= 1'b0;
      pal_held   <= '0;
    end else if (pal_load && !pal_busy) begin
      pal_held   <= pal_data;
      pal_loads  <= pal_loads + 1;
      pal_log.push_back(pal_data);
      pal_busy_q <= pixel_ok;
      pal_timer  <= ack_delay;
    end else if (pixel_ok && !pal_peer_q) begin
      pal_busy_q <= 1'b1;
      pal_timer  <= ack_delay;
    end else if (pal_busy_q && pixel_ok) begin
      if (pal_timer == 0) begin
        pal_busy_q <= 1'b0;
        pal_pixel  <= pal_held;
      end else begin
        pal_timer <= pal_timer - 1;
      end
    end
  end

  `include "regs_master.svh"

  // ==========================================================================
  //  Expected register values
  // ==========================================================================
  logic [15:0][29:0] palette_model = '0;

  function automatic logic [31:0] status_word(input logic pool, input logic cmd, input logic pal);
    status_word = {26'd0, pixel_ok, core_ok, pal, cmd, store_online, pool};
  endfunction

  // ==========================================================================
  //  Tests
  // ==========================================================================
  logic [11:0] unmapped[7]    = '{12'h014, 12'h03C, 12'h080, 12'h7FC, 12'hC00, 12'hFFC, 12'h3FF};
  logic [7:0]  dirty_index[6] = '{8'd0, 8'd1, 8'd2, 8'd77, 8'd200, 8'd255};

  initial begin
    // ------------------------------------------------------------------------
    //  Reset, and a transfer in the first cycle after it
    // ------------------------------------------------------------------------
    hresetn = 1'b0;
    #1;
    check(hreadyout == 1'b1, "hreadyout high during reset, before the first edge");
    repeat (6) begin
      @(negedge clk);
      check(hreadyout == 1'b1, "hreadyout high during reset");
      check(hresp == 1'b0, "OKAY during reset");
    end
    @(posedge clk);
    #1;
    hresetn = 1'b1;
    #0.5;
    check(hreadyout == 1'b1, "hreadyout high in the first cycle after reset");
    write_ok(12'h000, 32'h0000_0003, "CTRL write in first cycle after reset");
    read_ok(12'h000, 32'h0000_0003, "CTRL read back to back");
    run();
    verify();
    check(blend_enable == 1'b1, "blend_enable follows CTRL.BLEND_EN");
    cycles(10);

    // ------------------------------------------------------------------------
    //  Reset values and unmapped addresses
    // ------------------------------------------------------------------------
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b0), "STATUS reset value");
    read_ok(12'h008, 32'd4, "MARGIN reset value");
    read_ok(12'h00C, 32'd0, "RETIRE reset value");
    read_ok(12'h010, 32'd0, "COMMIT reads 0");
    for (int i = 0; i < 16; i++) begin
      read_ok(12'h040 + 12'(4 * i), 32'd0, $sformatf("PALETTE[%0d] reset value", i));
    end
    foreach (unmapped[i]) begin
      write_ok(unmapped[i], 32'hFFFF_FFFF, $sformatf("write to unmapped %h", unmapped[i]));
      read_ok(unmapped[i], 32'd0, $sformatf("read of unmapped %h", unmapped[i]));
    end
    write_ok(12'h800, 32'hFFFF_FFFF, "write to DIRTY ignored");
    write_ok(12'h004, 32'hFFFF_FFFE, "write to STATUS read-only bits");
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b0), "STATUS unchanged");
    read_ok(12'h000, 32'd3, "CTRL unchanged by unmapped writes");
    run();
    verify();
    check(cmd_log.size() == 0, "no command from ignored writes");

    // ------------------------------------------------------------------------
    //  Every register, with reads back to back after writes
    // ------------------------------------------------------------------------
    ack_delay = 2;
    write_ok(12'h000, 32'hFFFF_FFFC, "CTRL write 0");
    read_ok(12'h000, 32'd0, "CTRL reads 0");
    write_ok(12'h000, 32'hFFFF_FFFD, "CTRL write BLEND_EN");
    read_ok(12'h000, 32'd1, "CTRL reads BLEND_EN");
    write_ok(12'h008, 32'hABCD_EF12, "MARGIN write");
    read_ok(12'h008, 32'h12, "MARGIN reads back at once");
    run();
    verify();
    cycles(10);
    check(cfg_log.size() == 1 && cfg_log[0] == 32'h12, "margin write sent once");
    check(cfg_core == 8'h12, "margin reached the core");
    check(blend_enable == 1'b1, "blend_enable set");

    for (int i = 0; i < 16; i++) begin
      palette_model[i] = 30'($urandom);
      write_ok(12'h040 + 12'(4 * i), {2'b11, palette_model[i]}, $sformatf("PALETTE[%0d] write", i));
      if (i % 3 == 0) begin
        read_ok(12'h040 + 12'(4 * i), {2'b00, palette_model[i]}, $sformatf("PALETTE[%0d] read at once", i));
      end
    end
    for (int i = 15; i >= 0; i--) begin
      read_ok(12'h040 + 12'(4 * i), {2'b00, palette_model[i]}, $sformatf("PALETTE[%0d] read", i));
    end
    run();
    verify();
    check(pal_loads == 0, "no palette load without COMMIT");
    write_ok(12'h010, 32'h0000_0000, "COMMIT write 0");
    run();
    verify();
    cycles(10);
    check(pal_loads == 0, "COMMIT of 0 sends nothing");
    write_ok(12'h010, 32'h0000_0001, "COMMIT write 1");
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b1), "PALETTE_BUSY right after COMMIT");
    run();
    verify();
    cycles(10);
    check(pal_loads == 1, "COMMIT sends one palette");
    check(pal_pixel == palette_model, "committed palette reached the pixel side");
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b0), "PALETTE_BUSY clear after acknowledge");
    run();
    verify();

    write_ok(12'h00C, 32'hFFFF_E123, "RETIRE write");
    read_ok(12'h00C, 32'h0000_0123, "RETIRE reads the index");
    read_ok(12'h004, status_word(1'b0, 1'b1, 1'b0), "CMD_BUSY while the retire is outstanding");
    run();
    verify();
    cycles(10);
    check(cmd_log.size() == 1 && cmd_log[0] == 32'({2'd1, 13'h0123}), "retire command {1, index}");
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b0), "CMD_BUSY clear after acknowledge");
    run();
    verify();

    // ------------------------------------------------------------------------
    //  IDLE and BUSY transfers
    // ------------------------------------------------------------------------
    idle(IDLE, "IDLE transfer");
    idle(BUSY, "BUSY transfer");
    read_ok(12'h000, 32'd1, "CTRL untouched by IDLE and BUSY");
    add(1'b1, 12'h000, 32'd0, 1'b0, '0, 1'b0, 0, 0, "SEQ write of CTRL");
    queue[$].trans = SEQ;
    read_ok(12'h000, 32'd0, "SEQ write landed");
    run();
    verify();

    // ------------------------------------------------------------------------
    //  Dirty-bitmap reads
    // ------------------------------------------------------------------------
    ack_delay = 1;
    cmd_log.delete();
    foreach (dirty_index[i]) begin
      logic [7:0]  k;
      logic [63:0] word;
      k    = dirty_index[i];
      word = dirty_word(k[7:1]);
      add(1'b0, 12'h800 + 12'(4 * k), '0, 1'b1, k[0] ? word[63:32] : word[31:0], 1'b0, 5, 5,
          $sformatf("DIRTY[%0d] fast acknowledge", k));
    end
    run();
    verify();
    check(cmd_log.size() == 6, "one command per dirty read");
    if (cmd_log.size() == 6) begin
      check(cmd_log[3] == 32'({2'd2, 6'd0, 7'd38}), "dirty command {2, 0, k / 2}");
    end

    ack_delay = 30;
    add(1'b0, 12'h800 + 12'(4 * 9), '0, 1'b1, 32'(dirty_word(7'd4) >> 32), 1'b0, 34, 34, "DIRTY[9] slow acknowledge");
    run();
    verify();

    // ------------------------------------------------------------------------
    //  Wait states
    // ------------------------------------------------------------------------
    // hreadyout is registered, so a wait ends one cycle after busy falls or
    // the result arrives. The crossing model holds busy for ack_delay + 1
    // cycles after the cycle of the load.
    cmd_log.delete();
    cfg_log.delete();

    // slow acknowledge
    ack_delay = 25;
    write_ok(12'h008, 32'd21, "MARGIN first write");
    add(1'b1, 12'h008, 32'd22, 1'b0, '0, 1'b0, 28, 28, "MARGIN waits for slow acknowledge");
    read_ok(12'h008, 32'd22, "MARGIN second value");
    write_ok(12'h00C, 32'd100, "RETIRE first");
    add(1'b1, 12'h00C, 32'd101, 1'b0, '0, 1'b0, 28, 28, "RETIRE waits for slow acknowledge");
    add(1'b0, 12'h800 + 12'(4 * 5), '0, 1'b1, 32'(dirty_word(7'd2) >> 32), 1'b0, 56, 56,
        "DIRTY waits for the retire, then its own result");
    run();
    verify();
    cycles(40);
    check(cfg_log.size() == 2 && cfg_log[0] == 21 && cfg_log[1] == 22, "both margins sent in order");
    check(cfg_core == 8'd22, "last margin in the core");
    check(cmd_log.size() == 3 && cmd_log[0] == 32'({2'd1, 13'd100}) && cmd_log[1] == 32'({2'd1, 13'd101})
          && cmd_log[2] == 32'({2'd2, 6'd0, 7'd2}), "commands in order");

    // fast acknowledge
    ack_delay = 0;
    cmd_log.delete();
    write_ok(12'h008, 32'd31, "MARGIN write, fast");
    add(1'b1, 12'h008, 32'd32, 1'b0, '0, 1'b0, 3, 3, "MARGIN waits for fast acknowledge");
    write_ok(12'h00C, 32'd200, "RETIRE write, fast");
    add(1'b1, 12'h00C, 32'd201, 1'b0, '0, 1'b0, 3, 3, "RETIRE waits for fast acknowledge");
    run();
    verify();
    cycles(5);
    check(cfg_core == 8'd32, "fast margins in the core");
    check(cmd_log.size() == 2 && cmd_log[1] == 32'({2'd1, 13'd201}), "fast retires sent");

    // palette write against a pending commit
    ack_delay = 20;
    pal_log.delete();
    write_ok(12'h040, 32'h1111_1111, "PALETTE[0] before COMMIT");
    write_ok(12'h010, 32'd1, "COMMIT with slow acknowledge");
    add(1'b1, 12'h044, 32'h2222_2222, 1'b0, '0, 1'b0, 23, 23, "PALETTE[1] waits for the commit");
    write_ok(12'h010, 32'd1, "second COMMIT after the acknowledge");
    add(1'b1, 12'h010, 32'd1, 1'b0, '0, 1'b0, 23, 23, "third COMMIT waits");
    run();
    verify();
    cycles(30);
    palette_model[0] = 30'h1111_1111;
    check(pal_log.size() == 3, "three commits sent");
    if (pal_log.size() == 3) begin
      check(pal_log[0] == palette_model, "first commit carries the palette as written before it");
      palette_model[1] = 30'h2222_2222;
      check(pal_log[1] == palette_model, "second commit carries the new entry");
    end
    check(pal_pixel == palette_model, "pixel side holds the last commit");

    // ------------------------------------------------------------------------
    //  Core in reset
    // ------------------------------------------------------------------------
    ack_delay = 3;
    cmd_log.delete();
    cfg_log.delete();
    core_ok = 1'b0;
    pool_event = ~pool_event;
    cycles(2);
    add(1'b1, 12'h00C, 32'd7, 1'b0, '0, 1'b1, 1, 1, "RETIRE with core in reset");
    add(1'b0, 12'h800, '0, 1'b0, '0, 1'b1, 1, 1, "DIRTY with core in reset");
    write_ok(12'h008, 32'd41, "MARGIN with core in reset does not wait");
    write_ok(12'h008, 32'd42, "second MARGIN with core in reset does not wait");
    read_ok(12'h008, 32'd42, "MARGIN kept");
    read_ok(12'h004, {26'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0}, "STATUS with core in reset, no pool event");
    read_ok(12'h00C, 32'd201, "RETIRE unchanged after ERROR");
    run();
    verify();
    check(cmd_log.size() == 0, "no command while the core is in reset");
    check(cfg_log.size() >= 1 && cfg_log[cfg_log.size() - 1] == 42, "margin taken by the crossing");
    core_ok = 1'b1;
    cycles(10);
    check(cfg_core == 8'd42, "margin resent when the core leaves reset");

    // core enters reset while a dirty read or a retire waits
    ack_delay = 40;
    add(1'b0, 12'h804, '0, 1'b0, '0, 1'b1, 11, 11, "DIRTY ends in ERROR when the core resets");
    fork
      begin
        cycles(10);
        core_ok = 1'b0;
      end
    join_none
    run();
    verify();
    core_ok = 1'b1;
    cycles(6);
    cmd_log.delete();
    write_ok(12'h00C, 32'd300, "RETIRE ahead of one that waits");
    add(1'b1, 12'h00C, 32'd301, 1'b0, '0, 1'b1, 11, 11, "waiting RETIRE ends in ERROR when the core resets");
    read_ok(12'h00C, 32'd300, "RETIRE keeps the sent index");
    fork
      begin
        cycles(11);
        core_ok = 1'b0;
      end
    join_none
    run();
    verify();
    check(cmd_log.size() == 1 && cmd_log[0] == 32'({2'd1, 13'd300}), "only the first retire sent");
    cycles(4);
    core_ok = 1'b1;
    cycles(4);

    // ------------------------------------------------------------------------
    //  Pixel domain in reset
    // ------------------------------------------------------------------------
    ack_delay = 20;
    pixel_ok = 1'b0;
    pal_loads = 0;
    cycles(2);
    write_ok(12'h048, 32'h0333_3333, "PALETTE[2] with pixel in reset");
    write_ok(12'h010, 32'd1, "COMMIT with pixel in reset");
    write_ok(12'h04C, 32'h0444_4444, "PALETTE[3] right after, no wait");
    write_ok(12'h010, 32'd1, "second COMMIT, no wait");
    idle(IDLE, "IDLE while the commit is taken");
    read_ok(12'h004, {26'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0}, "STATUS with pixel in reset");
    run();
    verify();
    palette_model[2] = 30'h0333_3333;
    palette_model[3] = 30'h0444_4444;
    check(pal_loads == 2, "both commits taken while the pixel side is in reset");
    check(pal_held == palette_model, "crossing holds the latest palette");
    pixel_ok = 1'b1;
    cycles(2);
    add(1'b1, 12'h050, 32'h0555_5555, 1'b0, '0, 1'b0, 15, 22, "PALETTE write waits for the resend");
    run();
    verify();
    check(pal_pixel == palette_model, "resent palette reached the pixel side");

    // ------------------------------------------------------------------------
    //  Pool exhausted and interrupt
    // ------------------------------------------------------------------------
    ack_delay = 2;
    write_ok(12'h000, 32'd0, "IRQ_EN off");
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b0), "no pool event yet");
    run();
    verify();
    check(irq == 1'b0, "irq low");
    pool_event = ~pool_event;
    cycles(3);
    check(irq == 1'b0, "irq masked by IRQ_EN");
    read_ok(12'h004, status_word(1'b1, 1'b0, 1'b0), "POOL_EXHAUSTED set by the toggle");
    write_ok(12'h004, 32'hFFFF_FFFE, "W1C with bit 0 clear");
    read_ok(12'h004, status_word(1'b1, 1'b0, 1'b0), "POOL_EXHAUSTED stays");
    write_ok(12'h000, 32'd2, "IRQ_EN on");
    run();
    verify();
    cycles(2);
    check(irq == 1'b1, "irq with IRQ_EN and POOL_EXHAUSTED");
    write_ok(12'h004, 32'd1, "W1C clears POOL_EXHAUSTED");
    read_ok(12'h004, status_word(1'b0, 1'b0, 1'b0), "POOL_EXHAUSTED read 0 at once");
    run();
    verify();
    cycles(2);
    check(irq == 1'b0, "irq clears with the status bit");
    pool_event = ~pool_event;
    cycles(1);
    check(irq == 1'b1, "second pool event raises irq again");
    store_online = 1'b0;
    read_ok(12'h004, {26'd0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1}, "STORE_ONLINE low");
    write_ok(12'h004, 32'd1, "clear again");
    run();
    verify();
    store_online = 1'b1;

    // ------------------------------------------------------------------------
    //  Bus reset during a wait
    // ------------------------------------------------------------------------
    ack_delay = 60;
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b0;
    haddr  = 12'h808;
    cycles(1);
    drive_address(0);
    cycles(8);
    check(hreadyout == 1'b0, "DIRTY read waiting");
    hresetn = 1'b0;
    #0.5;
    check(hreadyout == 1'b1, "hreadyout high as soon as hresetn falls, before the next edge");
    cycles(1);
    check(hreadyout == 1'b1, "hreadyout high once hresetn is seen");
    cycles(3);
    hresetn = 1'b1;
    ack_delay = 2;
    read_ok(12'h008, 32'd4, "MARGIN back to 4 after hresetn");
    read_ok(12'h000, 32'd0, "CTRL back to 0 after hresetn");
    run();
    verify();

    // ------------------------------------------------------------------------
    //  Summary
    // ------------------------------------------------------------------------
    $display("longest wait: %0d cycles", longest_wait);
    $display("regs_ahb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time limit
  initial begin
    #2000000;
    $display("FAIL: time limit");
    $display("regs_ahb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
