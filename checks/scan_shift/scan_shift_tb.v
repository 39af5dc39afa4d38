// ==========================================================================
// scan_shift_tb.v
// Shift a pattern through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer EXTRA  = 160;
  localparam integer DEPTH  = 4096;

  reg                core_clk = 1'b0;
  reg                scan_en  = 1'b1;
  reg  [CHAINS-1:0]  scan_in  = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  // Flops on each chain, from the chain file; lockup latches add no cycle
  integer            flops [0:CHAINS-1];
  reg                sent     [0:CHAINS*DEPTH-1];
  reg                received [0:CHAINS*DEPTH-1];
  integer            cycles;
  integer            chain;
  integer            t;
  integer            d;
  integer            errors;
  integer            failed;
  integer            seed;
  integer            found;
  reg                invert;
  reg                match;

  always #5 core_clk = ~core_clk;

  `include "scan_dut.vh"

  initial begin
    `include "scan_flops.vh"
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (flops[chain] + EXTRA > cycles) cycles = flops[chain] + EXTRA;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL chains longer than the bench's %0d cycles", DEPTH);
      $finish;
    end

    // Pattern
    seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (t = 0; t < cycles; t = t + 1)
        sent[chain*DEPTH + t] = $random(seed);

    // Shift: inputs change and outputs are sampled on the falling edge
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain*DEPTH + t] = scan_out[chain];
        scan_in[chain] = sent[chain*DEPTH + t];
      end
    end

    // Each bit must leave after exactly as many cycles as the chain has
    // flops, inverted when that count is odd (SDFH has only QN)
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      invert = flops[chain] % 2;
      errors = 0;
      for (t = flops[chain]; t < cycles; t = t + 1)
        if (received[chain*DEPTH + t] !== (sent[chain*DEPTH + t - flops[chain]] ^ invert)) errors = errors + 1;
      if (errors == 0) begin
        $display("chain %2d  %4d flops  shifts %0d bits end to end%s", chain, flops[chain],
                 cycles - flops[chain], invert ? ", inverted" : "");
      end else begin
        failed = failed + 1;
        // Measured length, for the report
        found = -1;
        for (d = 0; d < cycles - 32 && found < 0; d = d + 1) begin
          match = 1'b1;
          for (t = d; t < cycles; t = t + 1)
            if (received[chain*DEPTH + t] !== (sent[chain*DEPTH + t - d] ^ (d % 2))) match = 1'b0;
          if (match) found = d;
        end
        if (found >= 0)
          $display("chain %2d  %4d flops  FAILED: %0d wrong bits, shifts as %0d flops", chain, flops[chain], errors, found);
        else
          $display("chain %2d  %4d flops  FAILED: %0d wrong or unknown bits, no length fits", chain, flops[chain], errors);
      end
    end
    $display("SCAN %s %0d of %0d chains shift", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
