// ============================================================================
//  clock_glitchfree_mux.sv   Glitch-free switch between two clocks
// ============================================================================

// Each enable is synchronized on the falling edge of its own clock, so it
// only changes while that clock is low. The cross-coupling lets one enable
// rise only after the other has fallen, so the output stays low for at least
// one low phase of each clock across a switch, however often sel_b changes.
// There is no reset: from any power-up state the enables settle within four
// periods of the slower clock. Every cell is instantiated by name for case
// analysis and scan exclusion.

module clock_glitchfree_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel_b,
  output logic clk_out
);

  logic sel_b_n;
  logic want_a;
  logic want_b;
  logic next_a;
  logic next_b;
  logic meta_a_n;
  logic meta_b_n;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;

  // ---------------------------------------------------------------------------
  //  Enable requests
  // ---------------------------------------------------------------------------

  // A side may request only while the whole B chain is clear, and the other
  // way round. Looking at the first flop as well as the enable keeps both
  // requests from being in flight at once when sel_b changes back before a
  // switch has finished.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (sel_b),
    .Y (sel_b_n)
  );

  NOR2x1_ASAP7_75t_R u_want_a (
    .A (sel_b),
    .B (enable_b),
    .Y (want_a)
  );

  AND2x2_ASAP7_75t_R u_next_a (
    .A (want_a),
    .B (meta_b_n),
    .Y (next_a)
  );

  NOR2x1_ASAP7_75t_R u_want_b (
    .A (sel_b_n),
    .B (enable_a),
    .Y (want_b)
  );

  AND2x2_ASAP7_75t_R u_next_b (
    .A (want_b),
    .B (meta_a_n),
    .Y (next_b)
  );

  // ---------------------------------------------------------------------------
  //  Falling-edge synchronizers
  // ---------------------------------------------------------------------------

  // two inverting flops in series give a true enable
  DFFLQNx1_ASAP7_75t_R u_meta_a (
    .CLK (clk_a),
    .D   (next_a),
    .QN  (meta_a_n)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_a (
    .CLK (clk_a),
    .D   (meta_a_n),
    .QN  (enable_a)
  );

  DFFLQNx1_ASAP7_75t_R u_meta_b (
    .CLK (clk_b),
    .D   (next_b),
    .QN  (meta_b_n)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_b (
    .CLK (clk_b),
    .D   (meta_b_n),
    .QN  (enable_b)
  );

  // ---------------------------------------------------------------------------
  //  Clock gating and merge
  // ---------------------------------------------------------------------------
  AND2x2_ASAP7_75t_R u_gate_a (
    .A (clk_a),
    .B (enable_a),
    .Y (gated_a)
  );

  AND2x2_ASAP7_75t_R u_gate_b (
    .A (clk_b),
    .B (enable_b),
    .Y (gated_b)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_out)
  );

endmodule
