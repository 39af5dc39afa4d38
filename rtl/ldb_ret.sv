// ==========================================================================
// ldb_ret.sv
// Return checks, staging writes and bypass registers
// ==========================================================================

module ldb_ret (
  input  logic                  clk,
  input  logic                  clk_ret,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // memory returns
  input  logic [1:0]            return_valid,
  input  logic [1:0][6:0]       return_tag,
  input  logic [1:0][511:0]     return_data,
  output logic [1:0]            return_ready,

  // slot state
  input  logic [1:0][63:0]      slot_returnable,
  input  logic [1:0][63:0]      slot_generation,
  input  logic [1:0][127:0]     write_live,

  // outcome
  output logic [1:0]            line_write,
  output logic [1:0][5:0]       line_slot,
  output logic [1:0][63:0]      return_clear,
  output logic [1:0]            return_error,

  // bypass
  input  logic [1:0]            bypass_load,
  output logic [1:0][511:0]     bypass_line
);

  // --------------------------------------------------------------------------
  // Ready, low only in reset
  // --------------------------------------------------------------------------
  logic [1:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
    end else begin
      ready_q <= 2'b11;
    end
  end

  assign return_ready = ready_q;

  // --------------------------------------------------------------------------
  // Tag check and bypass register of each channel
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic         taken;
    logic [5:0]   slot;
    logic         tag_generation;
    logic         match;
    logic         bypass_clk;
    logic [511:0] bypass_q;
    logic [63:0]  tag_slot_hit;
    logic [63:0]  slot_match;

    assign taken          = return_valid[port] & ready_q[port];
    assign slot           = return_tag[port][5:0];
    assign tag_generation = return_tag[port][6];

    // A return matches a slot accepted with the tag's generation. Each slot
    // decides its own clear from the decoded tag, so the late tag passes no
    // 64-to-1 select on its way to the outstanding bits.
    assign tag_slot_hit       = {63'd0, taken} << slot;
    assign slot_match         = tag_slot_hit & slot_returnable[port] & ~(slot_generation[port] ^ {64{tag_generation}});
    assign match              = |slot_match;
    assign return_clear[port] = slot_match;

    // The line is written only if the generation is current and the slot is
    // neither stale nor released at this edge. The write enable looks up one
    // prepared vector indexed by the whole tag.
    assign line_write[port]   = taken & write_live[port][return_tag[port]];
    assign line_slot[port]    = slot;
    assign return_error[port] = taken & ~match;

    ldb_clkgate u_gate_bypass (
      .clk         (clk_ret),
      .enable      ((bypass_load[port] & taken) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      bypass_q <= return_data[port];
    end

    assign bypass_line[port] = bypass_q;
  end

endmodule
