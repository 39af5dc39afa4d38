// ==========================================================================
// ldb_clkdiv.sv
// AXI4-Lite clock, core_clk divided by two
// ==========================================================================

module ldb_clkdiv (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic axil_clk,
  output logic phase
);

  // --------------------------------------------------------------------------
  // Gate enable and its replica for the port
  // --------------------------------------------------------------------------
  // Both registers are kept apart: the enable sits beside the gate and the
  // replica beside the south pin. Both stop low during reset.
  (* keep *) logic enable_q;
  (* keep *) logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      phase_q  <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
      phase_q  <= ~enable_q;
    end
  end

  assign phase = phase_q;

  // --------------------------------------------------------------------------
  // Divider clock gate
  // --------------------------------------------------------------------------
  ldb_clkgate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

endmodule
