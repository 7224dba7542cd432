// ============================================================================
//  reset_sync.sv   Reset synchronizer for assertion and release
// ============================================================================

// Assertion is synchronized as well as release, so the clock must run for
// two cycles before the domain sees the reset.

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic reset_meta;
  logic reset_out;

  always_ff @(posedge clk) begin
    reset_meta <= rst_in_n;
    reset_out  <= reset_meta;
  end

  // held inactive in test mode
  assign rst_n = reset_out | test_mode;

endmodule
