// ==========================================================================
// ldb_clkgate.sv
// Wrapper for the kit integrated clock gate
// ==========================================================================

module ldb_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
