// ============================================================================
//  clock_glitchfree_mux.sv   Glitch-free switch between two clocks
// ============================================================================

// Each enable is synchronized on the falling edge of its own clock, so it
// only changes while that clock is low. The cross-coupling lets one enable
// rise only after the other has fallen, so the output stays low for at least
// one low phase of each clock across a switch. There is no reset: from any
// power-up state the enables settle within two periods of each clock.
// Every cell is instantiated by name for case analysis and scan exclusion.

module clock_glitchfree_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel_b,
  output logic clk_out
);

  logic sel_b_n;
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
  INVx1_ASAP7_75t_R u_select_inv (
    .A (sel_b),
    .Y (sel_b_n)
  );

  // next_a = ~sel_b & ~enable_b
  NOR2x1_ASAP7_75t_R u_next_a (
    .A (sel_b),
    .B (enable_b),
    .Y (next_a)
  );

  // next_b = sel_b & ~enable_a
  NOR2x1_ASAP7_75t_R u_next_b (
    .A (sel_b_n),
    .B (enable_a),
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
