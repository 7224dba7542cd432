// ============================================================================
//  clock_test_mux.sv   Scan clock select on a clock root
// ============================================================================

// The select is switched only while the functional clock is stopped and
// scan_clk is low, so a plain AND-OR mux needs no glitch protection. The
// cells are instantiated by name so that the constraints can reach their pins.

module clock_test_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
