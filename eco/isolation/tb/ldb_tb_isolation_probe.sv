// ==========================================================================
// ldb_tb_isolation_probe.sv
// Return isolation probe on the staging macros
// ==========================================================================

package ldb_tb_isolation_pkg;

  int data_macros [2];
  int idle_samples [2];
  bit summary_done;

endpackage

module ldb_tb_isolation_probe (
  input logic [63:0] write_data
);

  import ldb_tb_isolation_pkg::*;

  string path;
  bit    watch;
  int    channel;

  function automatic bit contains(string text, string key);
    for (int k = 0; k + key.len() <= text.len(); k++) begin
      if (text.substr(k, k + key.len() - 1) == key) return 1;
    end
    return 0;
  endfunction

  // Return channel of a data macro, -1 for a tag macro
  initial begin
    path    = $sformatf("%m");
    watch   = $test$plusargs("watch_isolation");
    channel = -1;
    if (contains(path, "g_bank") && !contains(path, "u_tag")) begin
      if (contains(path, "u_stage0")) channel = 0;
      if (contains(path, "u_stage1")) channel = 1;
    end
    if (watch && channel >= 0) data_macros[channel]++;
  end

  // The bench drives the return pins at the falling edge of core_clk, so at
  // the rising edge they have settled for half a period, also in a zero-delay
  // netlist. Cycles in reset or with an unknown valid are not judged.
  always @(posedge slothbear_ldb_tb.core_clk) begin
    logic valid;
    valid = (channel == 1) ? slothbear_ldb_tb.mem_ret1_valid : slothbear_ldb_tb.mem_ret0_valid;
    if (watch && channel >= 0 && slothbear_ldb_tb.core_rst_n === 1'b1 && valid === 1'b0) begin
      idle_samples[channel]++;
      if (write_data !== '0) begin
        $error("return isolation: write data %h while mem_ret%0d_valid is low (cycle %0d)",
               write_data, channel, slothbear_ldb_tb.cyc);
      end
    end
  end

  // Binding and activity
  final begin
    if (watch && !summary_done) begin
      summary_done = 1;
      for (int c = 0; c < 2; c++) begin
        if (data_macros[c] != 8) begin
          $error("return isolation: %0d data macros of channel %0d watched, 8 expected", data_macros[c], c);
        end else if (idle_samples[c] == 0) begin
          $error("return isolation: channel %0d was never idle out of reset", c);
        end
      end
    end
  end

endmodule

// Bound to the macro model, not to its wrapper, because the mutant check
// simulates a flattened netlist in which only cells and macros remain.
bind fakeregfile_64x64 ldb_tb_isolation_probe isolation_probe (.write_data (wdata_in));
