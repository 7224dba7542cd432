// ============================================================================
//  seg_queue.sv   Sorted segment queue with one-cycle insert
// ============================================================================

module seg_queue
  import ink_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ins_valid,
  output logic                ins_ready,
  input  logic [63:0]         ins_desc,
  input  logic [ROW_W-1:0]    ins_top,
  input  logic [ROW_W-1:0]    ins_bottom,
  input  logic                beam_valid,
  input  logic [LINE_W-1:0]   beam_line,
  input  logic [LINE_W-1:0]   frame_lines,
  input  logic                frame_parity,
  input  logic [MARGIN_W-1:0] margin,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [63:0]         out_desc,
  output logic [ROW_W-1:0]    out_top,
  output logic [ROW_W-1:0]    out_bottom,
  output logic                empty
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic [63:0]      desc;
    logic [ROW_W-1:0] top;
    logic [ROW_W-1:0] bottom;
    logic             frame;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // ==========================================================================
  //  Entries
  // ==========================================================================
  // Entry 0 is the head. Valid entries are packed from entry 0 upwards.
  entry_t [DEPTH-1:0] entry_q;
  entry_t [DEPTH-1:0] entry_d;
  logic   [DEPTH-1:0] valid_q;
  logic   [DEPTH-1:0] valid_d;
  entry_t             head;

  assign head = entry_q[0];

  // ==========================================================================
  //  Arrival register
  // ==========================================================================
  // A descriptor from the ingress waits here for one cycle while its top row
  // is compared with every entry. The compare result is registered and moved
  // through the same shift as the entries, so the insert cycle starts from
  // flops and holds only the select and the shift.
  logic             arrival_valid_q;
  logic [63:0]      arrival_desc_q;
  logic [ROW_W-1:0] arrival_top_q;
  logic [ROW_W-1:0] arrival_bottom_q;
  logic             arrival_insert;
  logic             accept;

  assign empty = !valid_q[0] & !arrival_valid_q;

  // ==========================================================================
  //  Beam terms
  // ==========================================================================
  localparam int LIMIT_W = LINE_W + 2;

  logic                      beam_valid_q;
  logic [LINE_W-1:0]         beam_q;
  logic [LIMIT_W-1:0]        limit_q;
  logic signed [LIMIT_W-1:0] next_limit_q;
  logic                      lines_known_q;
  logic                      parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid_q  <= 1'b0;
      beam_q        <= '0;
      limit_q       <= '0;
      next_limit_q  <= '0;
      lines_known_q <= 1'b0;
      parity_q      <= 1'b0;
    end else begin
      beam_valid_q  <= beam_valid;
      beam_q        <= beam_line;
      limit_q       <= LIMIT_W'(beam_line) + LIMIT_W'(margin);
      next_limit_q  <= LIMIT_W'(beam_line) - LIMIT_W'(frame_lines) + LIMIT_W'(margin);
      lines_known_q <= frame_lines != '0;
      parity_q      <= frame_parity;
    end
  end

  // ==========================================================================
  //  Head test
  // ==========================================================================
  // The head is tested every cycle and the outcome is registered. It is acted
  // on in the next cycle only if the head and the frame parity are unchanged,
  // which keeps the test out of the insert path at the cost of one idle cycle
  // after each change of head. The test takes the parity from the same cycle
  // as the registered beam terms, because a frame start moves both at once.
  logic             head_current;
  logic             top_late;
  logic             bottom_late;
  logic             beam_passed;
  logic             top_late_next;
  logic             bottom_late_next;
  logic             test_send;
  logic             test_split;
  logic             test_defer;
  logic [ROW_W-1:0] test_cut;
  logic [ROW_W-1:0] test_rest;

  assign head_current     = head.frame == parity_q;
  assign top_late         = LIMIT_W'(head.top) < limit_q;
  assign bottom_late      = LIMIT_W'(head.bottom) < limit_q;
  assign beam_passed      = LINE_W'(head.bottom) < beam_q;
  assign top_late_next    = $signed(LIMIT_W'(head.top)) < next_limit_q;
  assign bottom_late_next = $signed(LIMIT_W'(head.bottom)) < next_limit_q;

  always_comb begin
    test_send  = 1'b0;
    test_split = 1'b0;
    test_defer = 1'b0;
    test_cut   = head.top;
    test_rest  = head.bottom;

    if (!beam_valid_q) begin
      test_send = 1'b1;
    end else if (head_current) begin
      if (!top_late) begin
        test_send = 1'b1;
      end else if (!bottom_late) begin
        test_send  = 1'b1;
        test_split = 1'b1;
        test_cut   = limit_q[ROW_W-1:0];
        test_rest  = limit_q[ROW_W-1:0] - 1'b1;
      end else begin
        test_defer = 1'b1;
      end
    end else if (beam_passed) begin
      if (!lines_known_q || !top_late_next) begin
        test_send = 1'b1;
      end else if (!bottom_late_next) begin
        test_send  = 1'b1;
        test_split = 1'b1;
        test_cut   = next_limit_q[ROW_W-1:0];
        test_rest  = next_limit_q[ROW_W-1:0] - 1'b1;
      end
    end
  end

  // ==========================================================================
  //  Head action
  // ==========================================================================
  logic             decided_q;
  logic             decided_parity_q;
  logic             send_q;
  logic             split_q;
  logic             defer_q;
  logic [ROW_W-1:0] cut_q;
  logic [ROW_W-1:0] rest_q;
  logic             act;
  logic             send_fire;
  logic             defer_fire;
  logic             pop;
  logic             reinsert;
  logic             insert;
  logic             head_change;

  assign act            = decided_q & (decided_parity_q == frame_parity);
  assign out_valid      = act & send_q;
  assign send_fire      = out_valid & out_ready;
  assign defer_fire     = act & defer_q;
  assign pop            = send_fire | defer_fire;
  assign reinsert       = (send_fire & split_q) | defer_fire;
  assign arrival_insert = arrival_valid_q & !reinsert & (!valid_q[DEPTH-1] | pop);
  assign insert         = reinsert | arrival_insert;
  assign ins_ready      = !arrival_valid_q | arrival_insert;
  assign accept         = ins_valid & ins_ready;

  assign out_desc   = head.desc;
  assign out_top    = cut_q;
  assign out_bottom = head.bottom;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_q        <= 1'b0;
      decided_parity_q <= 1'b0;
      send_q           <= 1'b0;
      split_q          <= 1'b0;
      defer_q          <= 1'b0;
      cut_q            <= '0;
      rest_q           <= '0;
    end else begin
      decided_q        <= valid_q[0] & !head_change;
      decided_parity_q <= parity_q;
      send_q           <= test_send;
      split_q          <= test_split;
      defer_q          <= test_defer;
      cut_q            <= test_cut;
      rest_q           <= test_rest;
    end
  end

  // ==========================================================================
  //  New entry
  // ==========================================================================
  // A re-inserted part keeps the head's top row and goes to the next frame.
  entry_t fresh;

  always_comb begin
    if (reinsert) begin
      fresh.desc   = head.desc;
      fresh.top    = head.top;
      fresh.bottom = rest_q;
      fresh.frame  = !frame_parity;
    end else begin
      fresh.desc   = arrival_desc_q;
      fresh.top    = arrival_top_q;
      fresh.bottom = arrival_bottom_q;
      fresh.frame  = frame_parity;
    end
  end

  // ==========================================================================
  //  Keys
  // ==========================================================================
  // An entry is later than the new one when its key is greater. The arrival
  // key is {0, top} and the re-insert key is {1, head top}. Free entries count
  // as later.
  logic [DEPTH-1:0] greater_arrival_q;
  logic [DEPTH-1:0] greater_head_q;
  logic [DEPTH-1:0] next_frame;
  logic [DEPTH-1:0] later_arrival;
  logic [DEPTH-1:0] later_reinsert;

  for (genvar k = 0; k < DEPTH; k++) begin : g_key
    assign next_frame[k]     = entry_q[k].frame != frame_parity;
    assign later_arrival[k]  = !valid_q[k] | next_frame[k] | greater_arrival_q[k];
    assign later_reinsert[k] = !valid_q[k] | (next_frame[k] & greater_head_q[k]);
  end

  // ==========================================================================
  //  Insert position
  // ==========================================================================
  // The first later entry marks the insert point, so every entry is kept even
  // when the compare vector is not a thermometer. The pop forms skip the head.
  logic [DEPTH-1:0] after_arrival;
  logic [DEPTH-1:0] after_arrival_pop;
  logic [DEPTH-1:0] after_reinsert_pop;

  for (genvar k = 0; k < DEPTH - 1; k++) begin : g_prefix
    assign after_arrival[k]      = |later_arrival[k:0];
    assign after_arrival_pop[k]  = |later_arrival[k+1:1];
    assign after_reinsert_pop[k] = |later_reinsert[k+1:1];
  end

  assign after_arrival[DEPTH-1]      = |later_arrival;
  assign after_arrival_pop[DEPTH-1]  = 1'b1;
  assign after_reinsert_pop[DEPTH-1] = 1'b1;

  assign head_change = pop | (arrival_insert & after_arrival[0]);

  // ==========================================================================
  //  Shift
  // ==========================================================================
  logic [DEPTH-1:0] take_fresh;
  logic [DEPTH-1:0] take_above;
  logic [DEPTH-1:0] take_below;
  logic [DEPTH-1:0] take_same;

  for (genvar k = 0; k < DEPTH; k++) begin : g_shift
    logic   at_pop;
    logic   before_pop;
    logic   at_push;
    logic   before_push;
    entry_t above;
    entry_t below;
    logic   above_valid;
    logic   below_valid;

    assign at_pop  = reinsert ? after_reinsert_pop[k] : after_arrival_pop[k];
    assign at_push = after_arrival[k];

    if (k == 0) begin : g_first
      assign before_pop  = 1'b0;
      assign before_push = 1'b0;
      assign below       = entry_q[0];
      assign below_valid = 1'b0;
    end else begin : g_rest
      assign before_pop  = reinsert ? after_reinsert_pop[k-1] : after_arrival_pop[k-1];
      assign before_push = after_arrival[k-1];
      assign below       = entry_q[k-1];
      assign below_valid = valid_q[k-1];
    end

    if (k == DEPTH - 1) begin : g_last
      assign above       = entry_q[k];
      assign above_valid = 1'b0;
    end else begin : g_inner
      assign above       = entry_q[k+1];
      assign above_valid = valid_q[k+1];
    end

    always_comb begin
      if (pop) begin
        take_fresh[k] = insert & at_pop & !before_pop;
        take_above[k] = !insert | !at_pop;
        take_below[k] = 1'b0;
        take_same[k]  = insert & before_pop;
      end else begin
        take_fresh[k] = insert & at_push & !before_push;
        take_above[k] = 1'b0;
        take_below[k] = insert & before_push;
        take_same[k]  = !insert | !at_push;
      end
    end

    assign entry_d[k] = ({ENTRY_W{take_fresh[k]}} & fresh)
                      | ({ENTRY_W{take_above[k]}} & above)
                      | ({ENTRY_W{take_below[k]}} & below)
                      | ({ENTRY_W{take_same[k]}}  & entry_q[k]);

    assign valid_d[k] = take_fresh[k]
                      | (take_above[k] & above_valid)
                      | (take_below[k] & below_valid)
                      | (take_same[k] & valid_q[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_d;
    end
  end

  // Payload needs no reset, because valid_q qualifies every use of it.
  always_ff @(posedge clk) begin
    entry_q <= entry_d;
  end

  // ==========================================================================
  //  Compares for the next cycle
  // ==========================================================================
  // Each compare is made against the entries of this cycle and then follows
  // its entry through the shift. A held arrival reuses its own registered
  // vector. The head vector is only used while the head stays in place, so
  // the compare of a re-inserted part with the head is never needed.
  logic [DEPTH-1:0] greater_ins;
  logic [DEPTH-1:0] greater_head;
  logic             fresh_greater_ins;
  logic             fresh_greater_head;
  logic [DEPTH-1:0] greater_arrival_d;
  logic [DEPTH-1:0] greater_head_d;

  for (genvar k = 0; k < DEPTH; k++) begin : g_compare
    assign greater_ins[k]  = entry_q[k].top > ins_top;
    assign greater_head[k] = entry_q[k].top > head.top;
  end

  assign fresh_greater_ins  = reinsert ? greater_ins[0] : (arrival_top_q > ins_top);
  assign fresh_greater_head = arrival_top_q > head.top;

  for (genvar k = 0; k < DEPTH; k++) begin : g_follow
    logic above_ins;
    logic below_ins;
    logic above_arrival;
    logic below_arrival;
    logic above_head;
    logic below_head;
    logic follow_ins;
    logic follow_arrival;

    if (k == 0) begin : g_first
      assign below_ins     = 1'b0;
      assign below_arrival = 1'b0;
      assign below_head    = 1'b0;
    end else begin : g_rest
      assign below_ins     = greater_ins[k-1];
      assign below_arrival = greater_arrival_q[k-1];
      assign below_head    = greater_head[k-1];
    end

    if (k == DEPTH - 1) begin : g_last
      assign above_ins     = 1'b0;
      assign above_arrival = 1'b0;
      assign above_head    = 1'b0;
    end else begin : g_inner
      assign above_ins     = greater_ins[k+1];
      assign above_arrival = greater_arrival_q[k+1];
      assign above_head    = greater_head[k+1];
    end

    // a held arrival sees only a re-insert as fresh, whose top is the head's
    assign follow_ins = (take_fresh[k] & fresh_greater_ins)
                      | (take_above[k] & above_ins)
                      | (take_below[k] & below_ins)
                      | (take_same[k] & greater_ins[k]);

    assign follow_arrival = (take_fresh[k] & greater_arrival_q[0])
                          | (take_above[k] & above_arrival)
                          | (take_below[k] & below_arrival)
                          | (take_same[k] & greater_arrival_q[k]);

    assign greater_arrival_d[k] = accept ? follow_ins : follow_arrival;

    assign greater_head_d[k] = (take_fresh[k] & fresh_greater_head)
                             | (take_above[k] & above_head)
                             | (take_below[k] & below_head)
                             | (take_same[k] & greater_head[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q   <= 1'b0;
      greater_arrival_q <= '0;
      greater_head_q    <= '0;
    end else begin
      arrival_valid_q   <= accept | (arrival_valid_q & !arrival_insert);
      greater_arrival_q <= greater_arrival_d;
      greater_head_q    <= greater_head_d;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrival_desc_q   <= ins_desc;
      arrival_top_q    <= ins_top;
      arrival_bottom_q <= ins_bottom;
    end
  end

  // ==========================================================================
  //  Assertions
  // ==========================================================================
  // An entry of the ending frame that is still queued at a parity flip is
  // marked as left over until it leaves. Without such entries the keys are
  // sorted and both compare vectors must be thermometers.
  logic             parity_seen_q;
  logic             parity_flip;
  logic [DEPTH-1:0] left_now;
  logic [DEPTH-1:0] left_q;
  logic [DEPTH-1:0] left_d;
  logic [DEPTH-1:0] arrival_check;
  logic [DEPTH-1:0] head_check;
  logic [15:0]      in_count_q;
  logic [15:0]      out_count_q;

  assign parity_flip = frame_parity != parity_seen_q;

  for (genvar k = 0; k < DEPTH; k++) begin : g_left
    logic above_left;
    logic below_left;

    assign left_now[k] = valid_q[k] & (left_q[k] | (parity_flip & (entry_q[k].frame == parity_seen_q)));

    if (k == 0) begin : g_first
      assign below_left = 1'b0;
    end else begin : g_rest
      assign below_left = left_now[k-1];
    end

    if (k == DEPTH - 1) begin : g_last
      assign above_left = 1'b0;
    end else begin : g_inner
      assign above_left = left_now[k+1];
    end

    assign left_d[k] = (take_above[k] & above_left)
                     | (take_below[k] & below_left)
                     | (take_same[k] & left_now[k]);

    // registered compares against a direct compare of this cycle's entries
    assign arrival_check[k] = !arrival_valid_q | !valid_q[k]
                            | (greater_arrival_q[k] == (entry_q[k].top > arrival_top_q));
    assign head_check[k]    = !decided_q | !valid_q[k]
                            | (greater_head_q[k] == greater_head[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen_q <= frame_parity;
      left_q        <= '0;
      in_count_q    <= '0;
      out_count_q   <= '0;
    end else begin
      parity_seen_q <= frame_parity;
      left_q        <= left_d;
      in_count_q    <= in_count_q + 16'(accept);
      out_count_q   <= out_count_q + 16'(pop & !reinsert);
    end
  end

  queue_arrival_thermometer : assert property (@(posedge clk) disable iff (!rst_n)
    (left_now != '0) || ((later_arrival[DEPTH-2:0] & ~later_arrival[DEPTH-1:1]) == '0));

  queue_reinsert_thermometer : assert property (@(posedge clk) disable iff (!rst_n)
    (left_now != '0) || ((later_reinsert[DEPTH-2:0] & ~later_reinsert[DEPTH-1:1]) == '0));

  queue_arrival_compare : assert property (@(posedge clk) disable iff (!rst_n)
    arrival_check == '1);

  queue_head_compare : assert property (@(posedge clk) disable iff (!rst_n)
    head_check == '1);

  queue_valid_packed : assert property (@(posedge clk) disable iff (!rst_n)
    (valid_q[DEPTH-1:1] & ~valid_q[DEPTH-2:0]) == '0);

  queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(insert & !pop & valid_q[DEPTH-1]));

  // descriptors in = descriptors out + descriptors held
  queue_no_loss : assert property (@(posedge clk) disable iff (!rst_n)
    16'(in_count_q - out_count_q) == 16'($countones(valid_q) + 32'(arrival_valid_q)));

endmodule
