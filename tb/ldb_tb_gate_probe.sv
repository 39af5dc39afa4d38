// ==========================================================================
// ldb_tb_gate_probe.sv
// Gated-clock probe for the root clock gates
// ==========================================================================

module ldb_tb_gate_probe (
  input logic gated_clk
);

  import ldb_tb_pkg::*;

  string path;
  string gate;

  // Root gate of this probe, or "" for a leaf or divider gate
  function automatic string root_gate_of(string where);
    string names [4];
    names = '{"u_gate_ro0", "u_gate_ro1", "u_gate_ret", "u_gate_gen"};
    foreach (names[n]) begin
      string key;
      key = {"dut.", names[n], "."};
      for (int k = 0; k + key.len() <= where.len(); k++) begin
        if (where.substr(k, k + key.len() - 1) == key) return names[n];
      end
    end
    return "";
  endfunction

  initial begin
    path = $sformatf("%m");
    gate = root_gate_of(path);
    if (gate != "") root_gates_seen.push_back(gate);
  end

  always @(posedge gated_clk) begin
    if (gate != "" && root_gates_closed) begin
      root_gate_faults.push_back($sformatf("root clock gate %s passed a clock edge at %0t while the block was idle", gate, $realtime));
    end
  end

endmodule

// The probe is bound to the kit cell, not to its wrapper, because the mutant
// check simulates a flattened netlist in which only the cells remain.
bind ICGx2_ASAP7_75t_L ldb_tb_gate_probe gate_probe (.gated_clk (GCLK));
