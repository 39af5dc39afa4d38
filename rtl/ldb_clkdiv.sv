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
  // The enable sits beside the gate and its replica beside the south pin.
  // Each toggles on its own output, so synthesis cannot merge the two. Both
  // stop low during reset.
  logic enable_q;
  logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      phase_q  <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
      phase_q  <= ~phase_q;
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
