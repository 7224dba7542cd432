// ============================================================================
//  seg_queue_tb.sv   Segment queue against a reference model
// ============================================================================

`timescale 1ns / 1ps

module seg_queue_tb;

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

  // a check with always_print set is reported past the first 20 failures
  task automatic check(input bit ok, input string what, input bit always_print = 1'b0);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20 || always_print) begin
        $display("FAIL: %s (time %0t)", what, $time);
      end
    end
  endtask

  // xorshift, so a seed gives the same run with every simulator
  int unsigned random_state = 32'h1234_5678;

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
  logic                ins_valid    = 1'b0;
  logic                ins_ready;
  logic [63:0]         ins_desc     = '0;
  logic [ROW_W-1:0]    ins_top      = '0;
  logic [ROW_W-1:0]    ins_bottom   = '0;
  logic                beam_valid   = 1'b0;
  logic [LINE_W-1:0]   beam_line    = '0;
  logic [LINE_W-1:0]   frame_lines  = '0;
  logic                frame_parity = 1'b0;
  logic [MARGIN_W-1:0] margin       = 8'd4;
  logic                out_valid;
  logic                out_ready    = 1'b0;
  logic [63:0]         out_desc;
  logic [ROW_W-1:0]    out_top;
  logic [ROW_W-1:0]    out_bottom;
  logic                empty;

  seg_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_desc     (ins_desc),
    .ins_top      (ins_top),
    .ins_bottom   (ins_bottom),
    .beam_valid   (beam_valid),
    .beam_line    (beam_line),
    .frame_lines  (frame_lines),
    .frame_parity (frame_parity),
    .margin       (margin),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_desc     (out_desc),
    .out_top      (out_top),
    .out_bottom   (out_bottom),
    .empty        (empty)
  );

  // ==========================================================================
  //  Reference model
  // ==========================================================================
  // The model follows the queue's documented timing: the beam inputs, the
  // frame parity among them, are registered once, the head decision is
  // registered and is acted on only if the head did not change and the parity
  // it was made with is still current, and a descriptor spends one cycle in
  // the arrival register before it can be inserted.
  typedef struct {
    logic [63:0] desc;
    int          top;
    int          bottom;
    bit          frame;
    bit          left;
  } item_t;

  item_t model_queue[$];
  bit    model_arrival_valid;
  item_t model_arrival;
  bit    model_beam_valid_q;
  int    model_beam_q;
  int    model_margin_q;
  int    model_lines_q;
  bit    model_parity_q;
  bit    model_decided;
  bit    model_decided_parity;
  bit    model_send;
  bit    model_split;
  bit    model_defer;
  int    model_cut;
  int    model_rest;
  bit    model_parity_seen;

  // expected port values of the current cycle
  bit    expect_out_valid;
  bit    expect_ins_ready;
  bit    expect_empty;

  function automatic int key_of(input item_t item, input bit parity);
    bit relative;
    relative = item.frame ^ parity;
    return (relative ? 2048 : 0) + item.top;
  endfunction

  // first entry with a greater key, as section 5.1 of the specification
  function automatic int insert_item(input item_t item, input bit parity);
    int key;
    key = key_of(item, parity);
    for (int i = 0; i < model_queue.size(); i++) begin
      if (key_of(model_queue[i], parity) > key) begin
        model_queue.insert(i, item);
        return i;
      end
    end
    model_queue.push_back(item);
    return model_queue.size() - 1;
  endfunction

  // head rules of section 5.2, written out from the text
  task automatic decide(input item_t head, input bit parity,
                        output bit send, output bit split, output bit defer,
                        output int cut, output int rest);
    int limit;
    int next_limit;
    send  = 1'b0;
    split = 1'b0;
    defer = 1'b0;
    cut   = head.top;
    rest  = head.bottom;
    limit      = model_beam_q + model_margin_q;
    next_limit = model_beam_q - model_lines_q + model_margin_q;
    if (!model_beam_valid_q) begin
      send = 1'b1;
    end else if (head.frame == parity) begin
      if (head.top >= limit) begin
        send = 1'b1;
      end else if (limit <= head.bottom) begin
        send  = 1'b1;
        split = 1'b1;
        cut   = limit;
        rest  = limit - 1;
      end else begin
        defer = 1'b1;
      end
    end else if (head.bottom < model_beam_q) begin
      if (model_lines_q == 0 || head.top >= next_limit) begin
        send = 1'b1;
      end else if (next_limit <= head.bottom) begin
        send  = 1'b1;
        split = 1'b1;
        cut   = next_limit;
        rest  = next_limit - 1;
      end
    end
  endtask

  task automatic model_reset();
    model_queue.delete();
    model_arrival_valid  = 1'b0;
    model_beam_valid_q   = 1'b0;
    model_beam_q         = 0;
    model_margin_q       = 0;
    model_lines_q        = 0;
    model_parity_q       = frame_parity;
    model_decided        = 1'b0;
    model_decided_parity = 1'b0;
    model_send           = 1'b0;
    model_split          = 1'b0;
    model_defer          = 1'b0;
    model_cut            = 0;
    model_rest           = 0;
    model_parity_seen    = frame_parity;
  endtask

  // ==========================================================================
  //  Bookkeeping of rows
  // ==========================================================================
  // Every row of every descriptor must leave exactly once over a run.
  bit [2047:0] rows_drawn [int];
  int          window_top [int];
  int          window_bottom [int];
  int          next_id = 1;
  int          pending_id;
  bit          last_accept;
  int          last_top;

  // beam inputs of the last cycles, for the deadline rules
  int history_valid [3];
  int history_beam [3];
  int history_margin [3];
  int history_lines [3];

  // coverage of the interesting cases
  int hits_send;
  int hits_split_current;
  int hits_split_next;
  int hits_defer;
  int hits_hold;
  int hits_left;
  int hits_not_thermometer;
  int hits_full;
  int hits_equal_keys;

  function automatic bit thermometer(input logic [15:0] vector);
    return (vector[14:0] & ~vector[15:1]) == '0;
  endfunction

  // ==========================================================================
  //  One cycle
  // ==========================================================================
  // Inputs are set just after a rising edge. The outputs are compared and the
  // model is stepped just before the next one.
  task automatic step();
    bit    act;
    bit    send_fire;
    bit    defer_fire;
    bit    pop;
    bit    reinsert;
    bit    arrival_insert;
    bit    accept;
    bit    head_change;
    bit    had_head;
    item_t head;
    item_t fresh;
    int    index;
    bit    flip;
    bit    next_send;
    bit    next_split;
    bit    next_defer;
    int    next_cut;
    int    next_rest;
    int    id;
    int    limit;

    #1;

    // leftovers at a parity flip
    flip = frame_parity != model_parity_seen;
    if (flip) begin
      foreach (model_queue[i]) begin
        if (model_queue[i].frame == model_parity_seen) begin
          model_queue[i].left = 1'b1;
          hits_left++;
        end
      end
    end
    model_parity_seen = frame_parity;

    // ports
    act              = model_decided && (model_decided_parity == frame_parity);
    expect_out_valid = act && model_send;
    send_fire        = expect_out_valid && out_ready;
    defer_fire       = act && model_defer;
    pop              = send_fire || defer_fire;
    reinsert         = (send_fire && model_split) || defer_fire;
    arrival_insert   = model_arrival_valid && !reinsert && (model_queue.size() < 16 || pop);
    expect_ins_ready = !model_arrival_valid || arrival_insert;
    accept           = ins_valid && expect_ins_ready;
    expect_empty     = (model_queue.size() == 0) && !model_arrival_valid;

    check(out_valid == expect_out_valid, $sformatf("out_valid %0d, model %0d", out_valid, expect_out_valid));
    check(ins_ready == expect_ins_ready, $sformatf("ins_ready %0d, model %0d", ins_ready, expect_ins_ready));
    check(empty == expect_empty, $sformatf("empty %0d, model %0d", empty, expect_empty));
    if (expect_out_valid) begin
      check(out_desc == model_queue[0].desc, "out_desc differs from the model head");
      check(int'(out_top) == model_cut, $sformatf("out_top %0d, model %0d", out_top, model_cut));
      check(int'(out_bottom) == model_queue[0].bottom,
            $sformatf("out_bottom %0d, model %0d", out_bottom, model_queue[0].bottom));
    end

    // entries against the model
    for (int k = 0; k < 16; k++) begin
      if (k < model_queue.size()) begin
        check(dut.valid_q[k] && dut.entry_q[k].desc == model_queue[k].desc
              && int'(dut.entry_q[k].top) == model_queue[k].top
              && int'(dut.entry_q[k].bottom) == model_queue[k].bottom
              && dut.entry_q[k].frame == model_queue[k].frame,
              $sformatf("entry %0d differs from the model", k));
      end else begin
        check(!dut.valid_q[k], $sformatf("entry %0d valid, model has %0d", k, model_queue.size()));
      end
    end

    // sorted keys whenever nothing is left over
    begin
      bit any_left;
      bit sorted;
      any_left = 1'b0;
      sorted   = 1'b1;
      foreach (model_queue[i]) begin
        any_left |= model_queue[i].left;
        if (i > 0 && key_of(model_queue[i-1], frame_parity) > key_of(model_queue[i], frame_parity)) begin
          sorted = 1'b0;
        end
        if (i > 0 && key_of(model_queue[i-1], frame_parity) == key_of(model_queue[i], frame_parity)) begin
          hits_equal_keys++;
        end
      end
      check(any_left || sorted, "keys out of order with no entry left over");
      if (!thermometer(dut.later_arrival) || !thermometer(dut.later_reinsert)) begin
        hits_not_thermometer++;
      end
    end

    // rows and deadline rules of each segment that leaves
    if (send_fire) begin
      id = int'(out_desc[63:32]);
      check(window_top.exists(id), "unknown descriptor at the output");
      if (window_top.exists(id)) begin
        check(int'(out_top) >= window_top[id] && int'(out_bottom) <= window_bottom[id]
              && out_top <= out_bottom, "rows outside the descriptor's window");
        for (int r = int'(out_top); r <= int'(out_bottom); r++) begin
          check(!rows_drawn[id][r], $sformatf("row %0d of descriptor %0d drawn twice", r, id));
          rows_drawn[id][r] = 1'b1;
        end
      end
      if (history_valid[1] != 0) begin
        if (model_queue[0].frame == frame_parity) begin
          limit = history_beam[1] + history_margin[1];
          check(int'(out_top) >= limit, "current-frame rows drawn below beam + margin");
        end else begin
          check(int'(out_bottom) < history_beam[1], "next-frame head drawn before the beam passed it");
          if (history_lines[1] != 0) begin
            limit = history_beam[1] - history_lines[1] + history_margin[1];
            check(int'(out_top) >= limit, "next-frame rows drawn below the next frame's margin");
          end
        end
      end
      if (model_split) begin
        if (model_queue[0].frame == frame_parity) begin
          hits_split_current++;
        end else begin
          hits_split_next++;
        end
      end else begin
        hits_send++;
      end
    end
    if (defer_fire) begin
      hits_defer++;
    end
    if (act && !model_send && !model_defer) begin
      hits_hold++;
    end
    if (model_arrival_valid && !reinsert && model_queue.size() == 16 && !pop) begin
      hits_full++;
    end

    // next model state
    had_head = model_queue.size() > 0;
    if (had_head) begin
      head = model_queue[0];
      decide(head, model_parity_q, next_send, next_split, next_defer, next_cut, next_rest);
    end else begin
      next_send  = 1'b1;
      next_split = 1'b0;
      next_defer = 1'b0;
      next_cut   = 0;
      next_rest  = 0;
    end

    head_change = pop;
    if (pop) begin
      void'(model_queue.pop_front());
    end
    if (reinsert) begin
      fresh.desc   = head.desc;
      fresh.top    = head.top;
      fresh.bottom = model_rest;
      fresh.frame  = !frame_parity;
      fresh.left   = 1'b0;
      void'(insert_item(fresh, frame_parity));
    end else if (arrival_insert) begin
      fresh       = model_arrival;
      fresh.frame = frame_parity;
      fresh.left  = 1'b0;
      index = insert_item(fresh, frame_parity);
      if (index == 0) begin
        head_change = 1'b1;
      end
    end

    last_accept = accept;
    if (accept) begin
      window_top[pending_id]    = int'(ins_top);
      window_bottom[pending_id] = int'(ins_bottom);
      rows_drawn[pending_id]    = '0;
      pending_id                = 0;

      model_arrival.desc   = ins_desc;
      model_arrival.top    = int'(ins_top);
      model_arrival.bottom = int'(ins_bottom);
      model_arrival_valid  = 1'b1;
    end else if (arrival_insert) begin
      model_arrival_valid = 1'b0;
    end

    model_decided        = had_head && !head_change;
    model_decided_parity = model_parity_q;
    model_send           = next_send;
    model_split          = next_split;
    model_defer          = next_defer;
    model_cut            = next_cut;
    model_rest           = next_rest;

    model_beam_valid_q = beam_valid;
    model_beam_q       = int'(beam_line);
    model_margin_q     = int'(margin);
    model_lines_q      = int'(frame_lines);
    model_parity_q     = frame_parity;

    for (int i = 2; i > 0; i--) begin
      history_valid[i]  = history_valid[i-1];
      history_beam[i]   = history_beam[i-1];
      history_margin[i] = history_margin[i-1];
      history_lines[i]  = history_lines[i-1];
    end
    history_valid[0]  = int'(beam_valid);
    history_beam[0]   = int'(beam_line);
    history_margin[0] = int'(margin);
    history_lines[0]  = int'(frame_lines);

    @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  //  Stimulus helpers
  // ==========================================================================
  function automatic logic [63:0] make_desc(input int id);
    return {id[31:0], random_word()};
  endfunction

  // offer a descriptor with rows top to bottom
  task automatic offer(input int top, input int bottom);
    pending_id = next_id++;
    ins_desc   = make_desc(pending_id);
    ins_top    = ROW_W'(top);
    ins_bottom = ROW_W'(bottom);
    check(top >= 0 && top <= bottom && bottom < 2048, "offer outside the panel");
    ins_valid  = 1'b1;
    last_top   = top;
  endtask

  // run until the offered descriptor is taken
  task automatic push(input int top, input int bottom);
    offer(top, bottom);
    do begin
      step();
    end while (!last_accept);
    ins_valid = 1'b0;
  endtask

  task automatic do_reset();
    rst_n     = 1'b0;
    ins_valid = 1'b0;
    out_ready = 1'b0;
    repeat (3) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    model_reset();
    pending_id  = 0;
    last_accept = 1'b0;
    window_top.delete();
    window_bottom.delete();
    rows_drawn.delete();
    foreach (history_valid[i]) begin
      history_valid[i] = 0;
    end
  endtask

  // empty the queue with every head going out whole
  task automatic drain(input int limit_cycles);
    int cycles;
    ins_valid  = 1'b0;
    pending_id = 0;
    beam_valid = 1'b0;
    out_ready  = 1'b1;
    cycles     = 0;
    while ((!empty || model_queue.size() != 0) && cycles < limit_cycles) begin
      step();
      cycles++;
    end
    repeat (4) begin
      step();
    end
    check(empty && model_queue.size() == 0, "queue did not drain");
  endtask

  // every row of every descriptor has left exactly once
  task automatic check_rows(input string phase);
    int missing;
    missing = 0;
    foreach (window_top[id]) begin
      for (int r = 0; r < 2048; r++) begin
        if ((r >= window_top[id] && r <= window_bottom[id]) != rows_drawn[id][r]) begin
          missing++;
        end
      end
    end
    check(window_top.size() > 0, $sformatf("%s: no descriptor taken", phase));
    check(missing == 0, $sformatf("%s: %0d rows lost or invented", phase, missing));
    window_top.delete();
    window_bottom.delete();
    rows_drawn.delete();
  endtask

  // ==========================================================================
  //  Directed cases
  // ==========================================================================
  task automatic test_insert_rate();
    int top;
    int taken;
    int cycle;
    do_reset();
    beam_valid = 1'b0;
    out_ready  = 1'b0;
    taken      = 0;
    cycle      = 0;
    top        = random_range(0, 2000);
    offer(top, top + 5);
    while (taken < 16 && cycle < 40) begin
      step();
      cycle++;
      if (last_accept) begin
        taken++;
        if (taken < 16) begin
          top = random_range(0, 2000);
          offer(top, top + 5);
        end else begin
          ins_valid = 1'b0;
        end
      end
    end
    check(taken == 16 && cycle == 16, $sformatf("burst of 16 took %0d cycles", cycle));

    // one more fits in the arrival register, then the queue is full
    offer(100, 101);
    step();
    check(last_accept, "arrival register not free after the burst");
    offer(200, 201);
    repeat (3) begin
      step();
      check(!last_accept, "taken with 16 entries and a waiting arrival");
    end
    ins_valid  = 1'b0;
    pending_id = 0;
    drain(200);
    check_rows("insert rate");
  endtask

  task automatic test_split_near_beam();
    do_reset();
    beam_valid   = 1'b1;
    beam_line    = 12'd1000;
    frame_lines  = 12'd2200;
    margin       = 8'd4;
    out_ready    = 1'b0;
    push(1002, 1030);
    repeat (3) begin
      step();
    end
    check(out_valid && out_top == 11'd1004 && out_bottom == 11'd1030,
          $sformatf("split near the beam gives %0d to %0d", out_top, out_bottom));
    out_ready = 1'b1;
    step();
    out_ready = 1'b0;
    repeat (4) begin
      step();
    end
    check(model_queue.size() == 1 && model_queue[0].top == 1002 && model_queue[0].bottom == 1003
          && model_queue[0].frame != frame_parity, "re-inserted part is rows 1002 to 1003 of the next frame");
    check(ins_ready, "split part blocks the ingress");

    // a crossing segment sorts first and is split at once
    push(1500, 1600);
    push(990, 1010);
    repeat (3) begin
      step();
    end
    check(out_valid && out_top == 11'd1004 && out_bottom == 11'd1010,
          "crossing segment not split at once");

    // a wholly late head is deferred while the rasterizer is stalled
    push(900, 950);
    repeat (4) begin
      step();
    end
    begin
      bit found;
      found = 1'b0;
      foreach (model_queue[i]) begin
        found |= model_queue[i].top == 900 && model_queue[i].bottom == 950 && model_queue[i].frame != frame_parity;
      end
      check(found && model_queue[0].top == 990, "late head not deferred while the rasterizer is stalled");
    end
    drain(200);
    check_rows("split near the beam");
  endtask

  function automatic bit rows_are(input int id, input int top, input int bottom, input bit value);
    for (int r = top; r <= bottom; r++) begin
      if (rows_drawn[id][r] != value) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_next_frame();
    int id;
    do_reset();
    beam_valid   = 1'b1;
    frame_lines  = 12'd2200;
    margin       = 8'd64;
    beam_line    = 12'd500;
    out_ready    = 1'b0;

    // late for this frame, so it goes to the next one
    push(10, 40);
    id = next_id - 1;
    repeat (4) begin
      step();
    end
    check(model_queue.size() == 1 && model_queue[0].frame != frame_parity, "late segment not deferred");

    // in the last lines of the frame the next frame's margin splits it
    beam_line = 12'd2150;
    repeat (3) begin
      step();
    end
    out_ready = 1'b1;
    repeat (4) begin
      step();
    end
    check(rows_are(id, 14, 40, 1'b1) && rows_are(id, 10, 13, 1'b0),
          "next-frame head not split at B - L + M");
    beam_line = 12'd2170;
    repeat (6) begin
      step();
    end
    check(rows_are(id, 10, 13, 1'b0), "part below B - L + M drawn before the flip");
    frame_parity = !frame_parity;
    beam_line    = 12'd0;
    repeat (6) begin
      step();
    end
    check(rows_are(id, 10, 13, 1'b0), "part within the margin drawn at line 0");
    beam_line = 12'd100;
    repeat (6) begin
      step();
    end
    check(rows_are(id, 10, 13, 1'b1), "deferred part not drawn once the beam passed it");

    // rows 0 to 63 offered in the last blanking line
    margin    = 8'd4;
    beam_line = 12'd2199;
    repeat (3) begin
      step();
    end
    push(0, 63);
    id = next_id - 1;
    repeat (8) begin
      step();
    end
    check(rows_are(id, 3, 63, 1'b1) && rows_are(id, 0, 2, 1'b0),
          "rows 0 to 63 in the last line not split at line 3 of the next frame");
    drain(100);
    check_rows("next frame");
  endtask

  // a short frame leaves an entry over at the flip
  task automatic test_leftover();
    do_reset();
    beam_valid   = 1'b1;
    frame_lines  = 12'd100;
    margin       = 8'd4;
    beam_line    = 12'd90;
    out_ready    = 1'b0;
    push(500, 510);
    push(20, 30);
    push(700, 710);
    repeat (3) begin
      step();
    end
    frame_parity = !frame_parity;
    beam_line    = 12'd0;
    step();
    push(600, 610);
    push(5, 8);
    push(650, 660);
    repeat (10) begin
      step();
    end
    out_ready = 1'b1;
    repeat (40) begin
      step();
    end
    drain(200);
    check_rows("leftover");
  endtask

  // ==========================================================================
  //  Heads at a frame start
  // ==========================================================================
  // Sends of one descriptor as the ports show them, with the frame count at
  // each send.
  logic [63:0] watch_desc   = '0;
  int          watch_sends  = 0;
  int          watch_top    = -1;
  int          watch_bottom = -1;
  int          watch_frame  = -1;
  int          frame_count  = 0;
  int          beam_timer   = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready && out_desc == watch_desc) begin
      watch_sends++;
      watch_top    = int'(out_top);
      watch_bottom = int'(out_bottom);
      watch_frame  = frame_count;
    end
  end

  task automatic watch_last_offer();
    watch_desc   = ins_desc;
    watch_sends  = 0;
    watch_top    = -1;
    watch_bottom = -1;
    watch_frame  = -1;
  endtask

  // beam of frames with the given line count; a frame start moves the line
  // to 0 and flips the parity on the same edge
  task automatic run_beam(input int cycles, input int lines, input int period);
    repeat (cycles) begin
      if (beam_timer == 0) begin
        beam_timer = period - 1;
        if (int'(beam_line) >= lines - 1) begin
          beam_line    = '0;
          frame_parity = !frame_parity;
          frame_count++;
        end else begin
          beam_line = beam_line + 1'b1;
        end
      end else begin
        beam_timer--;
      end
      step();
    end
  endtask

  // A next-frame head that the beam has passed is waiting at the output when
  // the frame starts. It is then a head of the new frame with top >= B + M,
  // so it goes whole in that frame.
  task automatic test_waiting_head_at_frame_start();
    do_reset();
    beam_valid  = 1'b1;
    frame_lines = 12'd100;
    margin      = 8'd4;
    beam_line   = 12'd90;
    out_ready   = 1'b0;
    frame_count = 0;
    push(20, 30);
    watch_last_offer();
    repeat (6) begin
      step();
    end
    check(out_valid && out_top == 11'd20 && out_bottom == 11'd30,
          $sformatf("next-frame head passed by the beam offers %0d to %0d, valid %0d",
                    out_top, out_bottom, out_valid), 1'b1);

    frame_parity = !frame_parity;
    beam_line    = 12'd0;
    frame_count  = 1;
    repeat (3) begin
      step();
    end
    out_ready = 1'b1;
    repeat (8) begin
      step();
    end
    check(watch_sends == 1 && watch_top == 20 && watch_bottom == 30 && watch_frame == 1,
          $sformatf("head waiting at a frame start: %0d sends, rows %0d to %0d, beam line %0d",
                    watch_sends, watch_top, watch_bottom, beam_line), 1'b1);
    check(empty, "head waiting at a frame start still queued in the new frame", 1'b1);
    drain(100);
    check_rows("waiting head at a frame start");
  endtask

  // Frames of 28 lines with margin 5: rows 22 to 28 offered in line 27 are
  // deferred whole, and the beam never passes row 28. The frame start makes
  // them a head of the new frame with top >= 0 + 5, so they go at once.
  task automatic test_short_frame_head();
    do_reset();
    beam_valid   = 1'b1;
    frame_lines  = 12'd28;
    margin       = 8'd5;
    beam_line    = 12'd0;
    out_ready    = 1'b1;
    frame_count  = 0;
    beam_timer   = 0;
    run_beam(26 * 16 + 1, 28, 16);
    check(int'(beam_line) == 27, $sformatf("beam at line %0d, not 27", beam_line));
    push(22, 28);
    watch_last_offer();
    run_beam(10, 28, 16);
    check(int'(beam_line) == 27 && watch_sends == 0 && model_queue.size() == 1
          && model_queue[0].frame != frame_parity,
          "rows 22 to 28 not deferred whole in line 27", 1'b1);

    run_beam(3 * 28 * 16, 28, 16);
    check(watch_sends == 1 && watch_top == 22 && watch_bottom == 28 && watch_frame == 1,
          $sformatf("rows 22 to 28 deferred in line 27: %0d sends, rows %0d to %0d, frame %0d",
                    watch_sends, watch_top, watch_bottom, watch_frame), 1'b1);
    check(empty, "rows 22 to 28 still hold a queue entry after three frames", 1'b1);
    drain(100);
    check_rows("short frame");
  endtask

  // ==========================================================================
  //  Random run
  // ==========================================================================
  task automatic test_random(input int cycles);
    int  line_period;
    int  line_timer;
    int  lines;
    bit  lines_known;
    int  stall;
    int  offer_rate;
    int  chaos;
    do_reset();
    beam_valid   = 1'b0;
    beam_line    = '0;
    frame_lines  = '0;
    lines        = 200;
    lines_known  = 1'b0;
    line_period  = 3;
    line_timer   = 0;
    stall        = 0;
    offer_rate   = 50;
    chaos        = 0;

    for (int c = 0; c < cycles; c++) begin
      // scenario changes
      if (random_range(0, 2999) == 0) begin
        lines       = (random_range(0, 3) == 0) ? 2200 : random_range(40, 400);
        line_period = random_range(1, 8);
        offer_rate  = random_range(10, 100);
        chaos       = (random_range(0, 4) == 0) ? 1 : 0;
      end
      if (random_range(0, 499) == 0) begin
        margin = MARGIN_W'(random_range(0, 3) == 0 ? random_range(0, 255) : random_range(0, 16));
      end

      // beam
      if (chaos != 0) begin
        if (random_range(0, 9) == 0) begin
          beam_line    = LINE_W'(random_range(0, 4095));
          frame_lines  = LINE_W'(random_range(0, 3) == 0 ? 0 : random_range(1, 4095));
          beam_valid   = random_range(0, 5) != 0;
        end
        if (random_range(0, 49) == 0) begin
          frame_parity = !frame_parity;
        end
      end else begin
        if (beam_valid && random_range(0, 19999) == 0) begin
          beam_valid  = 1'b0;
          frame_lines = '0;
          lines_known = 1'b0;
        end
        if (line_timer == 0) begin
          line_timer = line_period;
          if (int'(beam_line) >= lines - 1) begin
            beam_line    = '0;
            frame_parity = !frame_parity;
            frame_lines  = lines_known ? LINE_W'(lines) : '0;
            lines_known  = 1'b1;
            beam_valid   = 1'b1;
          end else begin
            beam_line = beam_line + 1'b1;
          end
        end else begin
          line_timer--;
        end
      end

      // rasterizer
      if (stall > 0) begin
        stall--;
        out_ready = 1'b0;
      end else if (random_range(0, 199) == 0) begin
        stall     = random_range(10, 300);
        out_ready = 1'b0;
      end else begin
        out_ready = random_range(0, 3) != 0;
      end

      // ingress, held until taken
      if (last_accept) begin
        ins_valid = 1'b0;
      end
      if (!ins_valid && random_range(0, 99) < offer_rate) begin
        int top;
        int height;
        case (random_range(0, 4))
          0:       top = random_range(0, 2047);
          1:       top = random_range(0, lines + 20 > 2047 ? 2047 : lines + 20);
          2:       top = random_range(0, 63);
          3:       top = last_top;
          default: top = (int'(beam_line) + random_range(0, 40)) % 2048;
        endcase
        height = (random_range(0, 7) == 0) ? random_range(0, 400) : random_range(0, 30);
        offer(top, (top + height > 2047) ? 2047 : top + height);
      end

      step();
    end

    drain(5000);
    check_rows("random");
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================
  initial begin
    int seed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    random_state = 32'h9E37_79B9 ^ unsigned'(seed);

    test_insert_rate();
    test_split_near_beam();
    test_next_frame();
    test_leftover();
    test_waiting_head_at_frame_start();
    test_short_frame_head();
    test_random(cycles);

    $display("coverage: send %0d, split current %0d, split next %0d, defer %0d, hold %0d",
             hits_send, hits_split_current, hits_split_next, hits_defer, hits_hold);
    $display("coverage: left over %0d, not thermometer %0d, full %0d, equal keys %0d",
             hits_left, hits_not_thermometer, hits_full, hits_equal_keys);
    check(hits_send > 0 && hits_split_current > 0 && hits_split_next > 0 && hits_defer > 0
          && hits_hold > 0 && hits_left > 0 && hits_not_thermometer > 0 && hits_full > 0
          && hits_equal_keys > 0, "a case of the queue was never reached");

    $display("seg_queue_tb seed %0d: %0d checks passed, %0d failed", seed, passed, failed);
    if (failed != 0) begin
      $fatal(1, "seg_queue_tb FAILED");
    end
    $display("seg_queue_tb PASSED");
    $finish;
  end

endmodule
