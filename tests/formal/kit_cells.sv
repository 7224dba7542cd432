// ============================================================================
//  kit_cells.sv   Port shells of kit cells for the formal check
// ============================================================================

// The clock gates are turned into register enables after elaboration.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
