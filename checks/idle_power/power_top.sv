// ==========================================================================
// power_top.sv
// Activity dump of the bench's device for power
// ==========================================================================

`timescale 1ns/1ps

// A second top beside the bench, which writes no files itself. It dumps the
// activity over the window that the run's own FIGURE lines give.
module power_top;

  string   file;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if ($value$plusargs("power_file=%s", file) &&
        $value$plusargs("power_from_ns=%f", from_ns) &&
        $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, slothbear_ldb_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
