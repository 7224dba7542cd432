// ============================================================================
//  line_buffer.sv   Three two-port register files between core and pixel
// ============================================================================

module line_buffer (
  input  logic             write_clk,
  input  logic [2:0]       write_en,
  input  logic [2:0][6:0]  write_addr,
  input  logic [2:0][63:0] write_data,

  input  logic             read_clk,
  input  logic [2:0]       read_en,
  input  logic [2:0][6:0]  read_addr,
  output logic [2:0][63:0] read_data
);

  for (genvar i = 0; i < 3; i++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk      (write_clk),
      .wen_in    (write_en[i]),
      .waddr_in  (write_addr[i]),
      .wdata_in  (write_data[i]),
      .wmask_in  ('1),
      .rclk      (read_clk),
      .ren_in    (read_en[i]),
      .raddr_in  (read_addr[i]),
      .rdata_out (read_data[i])
    );
  end

endmodule
