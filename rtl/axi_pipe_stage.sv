// ============================================================================
//  axi_pipe_stage.sv   Full register slice with a two-entry skid buffer
// ============================================================================

// in_ready comes straight from a flop. Only the valid flags are reset, which
// keeps the wide payload registers free of reset logic.

module axi_pipe_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             aresetn,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;

  assign main_free = ~main_valid | out_ready;

  // valid flags
  always_ff @(posedge clk) begin
    if (!aresetn) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_ready) begin
        main_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (main_free) begin
      main_valid <= in_valid;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (out_ready) begin
        main_data <= skid_data;
      end
    end else if (main_free) begin
      if (in_valid) begin
        main_data <= in_data;
      end
    end else if (in_valid) begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = ~skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
