// ==========================================================================
// ldb_tb_runs.svh
// Runs of the Slothbear-LDB testbench
// ==========================================================================

  // ------------------------------------------------------------------------
  // workload: sustained II = 1 on both ports
  // ------------------------------------------------------------------------

  task automatic run_workload();
    int          latency;
    int          count;
    int          depth0;
    int          depth1;
    int          offset1;
    int          first;
    logic [47:0] start0;
    logic [47:0] start1;
    realtime     window_start;
    realtime     window_end;

    start_run();
    latency = 20;
    count   = 3000;
    axil_read(REG_LATENCY);
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // Port 0 one slot above the rule, port 1 exactly at it
    depth0  = latency + 4;
    depth1  = latency + 3;
    offset1 = 30;
    start0  = random_addr();
    start1  = random_addr() | 48'h0100_0000;
    push_desc(make_desc(0, 0, start0, 68, count, 0, depth0, 2, 1, 1));
    push_desc(make_desc(1, 1, start1, -60, count, offset1, depth1, 0, 0, 0));
    wait_descs();
    axil_read(REG_STREAMS);

    // Two spare prologue cycles let port 0's stream run one line ahead,
    // so that port 0 reads its lines from the macros and port 1 from the bypass
    first = bundles_taken;
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 3);
    for (int i = 0; i < count; i++) begin
      push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, offset1));
    end
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));

    // Steady-state window, away from the prologue and the drain
    while (bundles_taken < first + latency + 2 + 100) tick();
    meas_active  = 1;
    window_start = $realtime;
    for (int k = 0; k < count - 300; k++) begin
      if (k % 700 == 350) void'(axil.push(1'b0, REG_STATUS, 32'd0, 4'h0));
      tick();
    end
    meas_active = 0;
    window_end  = $realtime;

    wait_quiet();
    read_counters();
    if (meas_cycles == 0) fail("empty measurement window");
    $display("FIGURE line_reads_per_kcycle %0d", meas_reads * 1000 / meas_cycles);
    $display("FIGURE line_writes_per_kcycle %0d", meas_writes * 1000 / meas_cycles);
    $display("FIGURE freeze_cycles %0d", meas_freezes);
    $display("FIGURE workload_start_ns %0d", longint'(window_start / 1ns));
    $display("FIGURE workload_end_ns %0d", longint'(window_end / 1ns));
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // late_returns: eight banks, out-of-order and late returns
  // ------------------------------------------------------------------------

  task automatic run_late_returns();
    int latency;
    int count;

    start_run();
    latency = 16;
    count   = 300;
    set_latency(latency);
    mem.banked[0]   = 1;
    mem.banked[1]   = 1;
    mem.bank_base   = 11;
    mem.bank_jitter = 10;
    mem.bank_busy   = 2;

    // Loop 1: two streams on port 0 at II = 2, one on port 1
    push_desc(make_desc(7, 0, random_addr(), 64, count, 0, 12, 1, 1, 1));
    push_desc(make_desc(4, 0, random_addr(), 192, count, 12, 12, 3, 0, 0));
    push_desc(make_desc(6, 1, random_addr() | 48'h0100_0000, -64, count, 5, 12, 0, 1, 2));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 2);
    for (int i = 0; i < count; i++) push_iteration(i > 0, 2, '{0, 12}, '{5});

    // One iteration past the line count: every consume is void
    push_iteration(1, 2, '{0, 12}, '{5});
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_bundles();

    // Loop 2: II = 1 with request back-pressure on both channels, and the
    // root clock gates kept open
    axil_write(REG_CTRL, 32'h1);
    mem.ready_percent[0] = 80;
    mem.ready_percent[1] = 85;
    push_desc(make_desc(5, 0, random_addr(), 64, count, 0, 20, 2, 0, 0));
    push_desc(make_desc(3, 1, random_addr(), 4160, count, 10, 20, 1, 1, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 2);
    for (int i = 0; i < count; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 10));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    mem.ready_percent[0] = 100;
    mem.ready_percent[1] = 100;
    axil_write(REG_CTRL, 32'h3);

    read_counters();
    if (model.stall_count == 0) fail("no consume was classified as a late return");
    $display("late returns: STALL_COUNT %0d, FREEZE_CYCLES %0d, ERROR_COUNT %0d",
             model.stall_count, model.freeze_cycles, model.error_count);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // bypass: same-cycle return and consume, held read-out, slot refill
  // ------------------------------------------------------------------------

  task automatic run_bypass();
    int latency;
    int due_a0;
    int due_a1;
    bit refill_seen;

    start_run();
    latency = 8;
    set_latency(latency);
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // Port 0: X at offsets 0 to 3, A at offset 4 (depth 1); port 1: B at 0 to 3
    push_desc(make_desc(0, 0, random_addr(), 64, 20, 0, 4, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr() + 48'd61, 64, 20, 4, 1, 1, 1, 1));
    push_desc(make_desc(2, 1, random_addr(), 128, 20, 0, 4, 3, 0, 0));
    wait_descs();
    mem.override[1][1] = 30;
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));

    // Consume A's line 0 in the cycle its return is on the pins
    while (mem.due_of(0, 4) < 0) tick();
    due_a0 = mem.due_of(0, 4);
    issue_at(due_a0, make_bundle(0, 0, 0, 1, 4, 0, 0));

    // The next iteration hands slot 4 to X, which refills it quickly while a
    // consume of port 1 freezes the core with A's line 0 still in the read-out
    mem.override[0][4] = 2;
    mem.override[0][5] = 30;
    mem.override[1][4] = 45;
    push_bundle(make_bundle(1, 0, 0, 0, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 0, 0, 1, 0));
    refill_seen = 0;
    while (bundle_queue.size() != 0 || model.b_active) begin
      tick();
      if (s_freeze && mem.ret_valid[0] && mem.ret_tag[0][5:0] == 6'd4) refill_seen = 1;
    end
    if (!refill_seen) fail("slot 4 was not refilled during the freeze");

    // A's line 1 on the pins in a bundle that freezes on port 1
    while (mem.due_of(0, 5) < 0) tick();
    due_a1 = mem.due_of(0, 5);
    issue_at(due_a1, make_bundle(0, 0, 0, 1, 4, 1, 3));
    wait_bundles();
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    read_counters();
    if (model.bypass_consumes < 2) fail("the same-cycle return and consume cases were not reached");

    // Returns spread around the scheduled latency, windows exactly at the rule
    latency = 6;
    set_latency(latency);
    mem.banked[0]   = 1;
    mem.banked[1]   = 1;
    mem.bank_base   = latency - 1;
    mem.bank_jitter = 2;
    mem.bank_busy   = 0;
    push_desc(make_desc(0, 0, random_addr(), 64, 200, 0, latency + 3, 2, 1, 0));
    push_desc(make_desc(1, 1, random_addr(), 64, 200, 20, latency + 3, 1, 0, 2));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 1);
    for (int i = 0; i < 200; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 20));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    read_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // formats: every element size, sign and widening, offsets near line end
  // ------------------------------------------------------------------------

  task automatic run_formats();
    int latency;
    int formats [$];
    int offsets [6];
    int strides [6];

    start_run();
    latency = 8;
    set_latency(latency);
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // Every legal {size, widen, signed}
    for (int size = 0; size < 4; size++) begin
      for (int widen = 0; widen < 3 && widen + size < 4; widen++) begin
        for (int sgn = 0; sgn < 2; sgn++) formats.push_back(size * 16 + widen * 2 + sgn);
      end
    end
    offsets = '{63, 62, 61, 60, 33, 0};
    strides = '{65, 63, -1, 1, 127, 126};

    for (int loop = 0; loop < formats.size() / 6; loop++) begin
      for (int j = 0; j < 6; j++) begin
        int          f;
        logic [47:0] start;
        f     = formats[loop * 6 + j];
        start = random_addr() | 48'h0000_1000_0000;
        start[5:0] = 6'(offsets[(j + loop) % 6]);
        push_desc(make_desc(j, j / 3, start, strides[(j + 2 * loop) % 6], 10, 6 * (j % 3), 6,
                            f / 16, f % 2, (f / 2) % 8));
      end
      wait_descs();
      push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
      push_idle(2 * latency + 4);
      for (int i = 0; i < 10; i++) push_iteration(i > 0, 3, '{0, 6, 12}, '{0, 6, 12});
      push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
      wait_bundles();
    end
    wait_quiet();
    read_counters();
    foreach (formats[k]) begin
      int f;
      f = formats[k];
      if (model.format_seen[(f / 16) * 8 + ((f / 2) % 8) * 2 + f % 2] == 0) begin
        fail($sformatf("format size %0d widen %0d signed %0d not consumed", f / 16, (f / 2) % 8, f % 2));
      end
    end
    for (int offset = 60; offset < 64; offset++) begin
      if (model.offset_seen[offset] == 0) fail($sformatf("byte offset %0d not consumed", offset));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // window_rule: windows at the rule do not freeze, one smaller does
  // ------------------------------------------------------------------------

  task automatic window_loop(int ii, int depth0, int depth1, int count, int latency);
    push_desc(make_desc(0, 0, random_addr(), 64, count, 0, depth0, 2, 0, 0));
    push_desc(make_desc(1, 1, random_addr(), -128, count, 30, depth1, 0, 1, 1));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 1);
    for (int i = 0; i < count; i++) begin
      push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 30));
      push_idle(ii - 1);
    end
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_quiet();
  endtask

  task automatic run_window_rule();
    int latency;
    int frozen;

    start_run();
    latency = 10;
    set_latency(latency);
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // II = 1: (W - 1) = L + 2 gives W = L + 3
    window_loop(1, latency + 3, latency + 3, 150, latency);
    if (model.freeze_cycles != 0) fail("windows sized by the rule froze at II = 1");
    read_counters();

    window_loop(1, latency + 2, latency + 3, 150, latency);
    if (model.freeze_cycles == 0) fail("a window one smaller than the rule did not freeze");
    read_counters();
    frozen = model.freeze_cycles;

    // II = 2: 2 (W - 1) >= L + 2 gives W = 7 for L = 10
    window_loop(2, 7, 7, 80, latency);
    if (model.freeze_cycles != frozen) fail("windows sized by the rule froze at II = 2");
    window_loop(2, 6, 7, 80, latency);
    if (model.freeze_cycles == frozen) fail("a window one smaller than the rule did not freeze at II = 2");
    read_counters();

    // Windows at every slot offset: each loop puts one window start of each
    // port in every quarter of the frame, and sixteen loops shift them
    // through all 64 slots. Eight lines in windows of at most four slots
    // make every window hand its slots on, and the fourth line of each
    // stream is left unconsumed, so that its release is counted.
    for (int shift = 0; shift < 16; shift++) begin
      for (int j = 0; j < N_STREAMS; j++) begin
        int offset;
        int depth;
        offset = 16 * ((j / 2) % 4) + shift;
        depth  = 64 - offset < 4 ? 64 - offset : 4;
        push_desc(make_desc(j, j % 2, random_addr(), 64, 8, offset, depth, 0, 0, 0));
      end
      wait_descs();
      push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
      push_idle(latency + 1);
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 4; k++) begin
          push_bundle(make_bundle(i > 0 && k == 0, 0, 0, i != 3, 16 * k + shift, i != 3, 16 * k + shift));
        end
      end
      push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
      wait_quiet();
      read_counters();
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // loop_boundaries: back-to-back loops, slot hand-over, loop ends
  // ------------------------------------------------------------------------

  task automatic run_loop_boundaries();
    int    latency;
    int    accepted_before;
    int    none [$];
    string boundary_cases [$];

    boundary_cases = '{"released slot with its line present, queued or outstanding",
                       "line skipped at an advance",
                       "consume of a slot its own bundle releases",
                       "descriptor accepted with the loop end",
                       "loop start and end in one bundle",
                       "loop end in a freezing bundle",
                       "old-generation return dropped",
                       "request into the skid entry"};
    start_run();
    latency = 8;
    set_latency(latency);
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // Loop 1, with lines still outstanding at its end
    push_desc(make_desc(0, 0, random_addr(), 64, 100, 0, 32, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 100, 32, 32, 1, 0, 0));
    push_desc(make_desc(2, 1, random_addr(), 64, 100, 0, 16, 2, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 20; i++) push_iteration(i > 0, 2, '{0, 32}, '{0});
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_bundles();

    // Loop 2 swaps the windows of streams 0 and 1 and starts at once
    push_desc(make_desc(0, 0, random_addr(), 64, 100, 32, 32, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 100, 0, 32, 1, 0, 0));
    push_desc(make_desc(2, 1, random_addr(), 64, 100, 16, 16, 2, 0, 0));
    wait_descs();
    axil_read(REG_STREAMS);
    axil_read(REG_ERROR_COUNT);
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 15; i++) push_iteration(i > 0, 2, '{32, 0}, '{16});
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_bundles();

    // Loop 3 swaps them back
    push_desc(make_desc(0, 0, random_addr(), 64, 100, 0, 32, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 100, 32, 32, 1, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 10; i++) push_iteration(i > 0, 2, '{0, 32}, none);
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    read_counters();

    // Windows handing slots to each other under request back-pressure; some
    // of stream 1's lines are skipped so that stream 0 overwrites them
    push_desc(make_desc(0, 0, random_addr(), 64, 60, 0, 32, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 60, 32, 32, 3, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 60; i++) begin
      if (i == 5 || i == 6) push_iteration(i > 0, 2, '{0}, none);
      else push_iteration(i > 0, 2, '{0, 32}, none);
    end
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_cycles(60);
    mem.ready_low[0] = 1;
    wait_cycles(45);
    mem.ready_low[0] = 0;
    wait_quiet();
    read_counters();

    // Loop end in a freezing bundle; a descriptor offered during that freeze
    // must wait for it and then belongs to the next loop
    push_desc(make_desc(0, 0, random_addr(), 64, 30, 0, 16, 0, 0, 0));
    push_desc(make_desc(1, 1, random_addr(), 64, 30, 0, 16, 0, 0, 0));
    wait_descs();
    mem.override[1][29] = 40;
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 29; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 1, 1, 0, 1, 0));
    while (!(model.out_freeze && model.b_active && model.b.finish)) tick();
    accepted_before = descs_accepted;
    push_desc(make_desc(3, 0, random_addr(), 64, 40, 0, 16, 1, 1, 1));
    while (model.b_active) begin
      tick();
      if (descs_accepted != accepted_before) fail("descriptor accepted while the loop end was held");
    end
    wait_descs();
    axil_read(REG_STREAMS);

    // A request waits for ready at a loop start; the next start must hold
    // until it has returned, then the new loop gets its own lines
    push_desc(make_desc(4, 1, random_addr(), 64, 40, 20, 16, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 6; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 20));
    wait_bundles();
    mem.ready_low[0] = 1;
    for (int i = 0; i < 2; i++) push_bundle(make_bundle(1, 0, 0, 1, 0, 1, 20));
    wait_cycles(6);
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_bundles();
    push_desc(make_desc(5, 0, random_addr(), 64, 20, 0, 16, 0, 0, 0));
    push_desc(make_desc(6, 1, random_addr(), 64, 20, 0, 16, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    for (int i = 0; i < 4; i++) push_bundle(make_bundle(i > 0, 0, 0, 0, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_bundles();
    push_desc(make_desc(7, 0, random_addr(), 64, 20, 8, 16, 2, 0, 0));
    push_desc(make_desc(0, 1, random_addr(), 64, 20, 8, 16, 2, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    wait_cycles(30);
    if (!model.out_freeze) fail("loop start was not held by the request waiting for ready");
    mem.ready_low[0] = 0;
    wait_bundles();
    push_idle(latency + 4);
    for (int i = 0; i < 16; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 8, 1, 8));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    read_counters();
    // A's unconsumed line 0 in slot 2 is released at iteration 1, when X's
    // window takes the slot; the consume there then waits for X's own line
    push_desc(make_desc(0, 0, random_addr(), 64, 6, 0, 2, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 2, 2, 2, 1, 1, 1));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 6);
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    push_bundle(make_bundle(1, 0, 0, 0, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 1, 0, 0));
    push_idle(latency + 4);
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 1, 1, 1, 0, 0));
    wait_quiet();

    // Descriptors accepted in the cycle before a loop end and in its cycle
    // belong to the ending loop; a start and an end in one bundle leave no
    // stream configured
    push_desc(make_desc(2, 1, random_addr(), 64, 6, 0, 4, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    wait_bundles();
    push_desc(make_desc(3, 1, random_addr(), 64, 6, 8, 4, 0, 0, 0));
    tick();
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_bundles();
    wait_cycles(3);
    push_desc(make_desc(4, 0, random_addr(), 64, 6, 0, 4, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_bundles();
    wait_cycles(3);
    axil_read(REG_STREAMS);
    push_desc(make_desc(5, 0, random_addr(), 64, 6, 0, 4, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 1, 0, 0, 0, 0));
    wait_bundles();
    axil_read(REG_STREAMS);
    axil_read(REG_STATUS);
    wait_quiet();
    read_counters();

    // Depth-1 stream on schedule: the line that a held bundle's core_iter
    // opens is requested during the hold
    mem.latency[0] = 4;
    push_desc(make_desc(0, 0, random_addr(), 64, 4, 0, 1, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    for (int i = 1; i < 4; i++) push_bundle(make_bundle(1, 0, i == 3, 1, 0, 0, 0));
    wait_quiet();

    // The next stream's unconsumed line is released when its slot changes
    // owner, and the new owner's consume in that bundle waits for its own line
    push_desc(make_desc(0, 0, random_addr(), 64, 4, 0, 1, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 4, 1, 2, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    wait_bundles();
    while (!model.presence[0][1]) tick();
    for (int i = 1; i < 4; i++) push_bundle(make_bundle(1, 0, i == 3, 1, 0, 0, 0));
    wait_quiet();

    // A stream that cannot request its line while an old-generation request
    // holds the slot skips that line once the slot leaves its window
    mem.latency[0]     = latency;
    mem.override[0][1] = 60;
    push_desc(make_desc(5, 0, random_addr(), 64, 1, 1, 1, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(3);
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_bundles();
    push_desc(make_desc(0, 0, random_addr(), 64, 4, 0, 1, 0, 0, 0));
    push_desc(make_desc(1, 0, random_addr(), 64, 4, 1, 1, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    for (int i = 1; i < 4; i++) push_bundle(make_bundle(1, 0, i == 3, 1, 0, 0, 0));
    wait_quiet();
    read_counters();

    // A request queued at the edge that releases its slot is queued stale: the
    // slot is freed by an old-generation return just before the core_iter
    mem.override[0][1] = 40;
    push_desc(make_desc(5, 0, random_addr(), 64, 1, 1, 1, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(3);
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_bundles();
    push_desc(make_desc(1, 0, random_addr(), 64, 4, 1, 1, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    wait_bundles();
    begin
      int due;
      due = mem.due_of(0, 1);
      if (due < 0) fail("old-generation request on slot 1 not in the data memory");
      issue_at(due + 1, make_bundle(1, 0, 0, 0, 0, 0, 0));
    end
    for (int i = 2; i < 4; i++) push_bundle(make_bundle(1, 0, i == 3, 0, 0, 0, 0));
    wait_quiet();
    if (!model.cases.exists("request queued at the edge that releases its slot")) fail("no request queued at the edge that releases its slot");
    read_counters();

    // Consumes in loop-start bundles, for every stream on both ports: one in
    // the new window (early), one just past it or past the line count (void)
    for (int j = 0; j < N_STREAMS; j++) begin
      for (int p = 0; p < 2; p++) begin
        int offset;
        int depth;
        int count;
        int in_window;
        offset = $urandom_range(40);
        depth  = $urandom_range(1, 8);
        count  = $urandom_range(1, depth + 1);
        in_window = offset + $urandom_range((count < depth ? count : depth) - 1);
        push_desc(make_desc(j, p, random_addr(), 64, count, offset, depth, 0, 0, 0));
        wait_descs();
        push_bundle(make_bundle(0, 1, 0, p == 0, in_window, p == 1, in_window));
        push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
        wait_bundles();
        push_desc(make_desc(j, p, random_addr(), 64, count, offset, depth, 0, 0, 0));
        wait_descs();
        push_bundle(make_bundle(0, 1, 1, p == 0, offset + (count < depth ? count : depth),
                                p == 1, offset + (count < depth ? count : depth)));
        wait_bundles();
      end
    end
    wait_quiet();

    // A loop start with every slot of both ports outstanding in the current
    // generation proceeds at once; the next start waits for all of them
    mem.latency[0] = 100;
    mem.latency[1] = 100;
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 4; j++) push_desc(make_desc(j, j / 2, random_addr(), 64, 32, 32 * (j % 2), 32, 0, 0, 0));
      wait_descs();
      push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
      if (round == 0) begin
        wait_cycles(70);
        if (!model.any_reserved_with_gen(model.gen)) fail("slots not outstanding before the loop start");
      end
      push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
      wait_bundles();
    end
    mem.latency[0] = latency;
    mem.latency[1] = latency;
    push_idle(1);
    wait_quiet();

    // A stale return on the pins in the cycle of a consume of its released slot
    for (int p = 0; p < 2; p++) begin
      int due;
      mem.latency[p] = 12;
      push_desc(make_desc(0, p, random_addr(), 64, 4, 1, 1, 0, 0, 0));
      wait_descs();
      push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
      while (mem.due_of(p, 1) < 0) tick();
      due = mem.due_of(p, 1);
      issue_at(due, make_bundle(1, 0, 0, p == 0, 0, p == 1, 0));
      for (int i = 2; i < 4; i++) push_bundle(make_bundle(1, 0, i == 3, 0, 0, 0, 0));
      wait_quiet();
      mem.latency[p] = latency;
      if (!model.cases.exists($sformatf("return on the pins at a consume of its released slot, port %0d", p))) begin
        fail($sformatf("no return on the pins at a consume of its released slot on port %0d", p));
      end
    end
    read_counters();

    if (model.overwrites == 0) fail("no overwrite at a slot hand-over");
    if (model.held_starts == 0) fail("no loop start was held");
    foreach (boundary_cases[k]) begin
      if (!model.cases.exists(boundary_cases[k])) fail($sformatf("case not reached: %s", boundary_cases[k]));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // errors: rejected descriptors, bad returns, early and void consumes, wrap
  // ------------------------------------------------------------------------

  task automatic run_errors();
    int latency;

    start_run();
    latency = 8;
    set_latency(latency);
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // A consume before the first loop start is void
    push_bundle(make_bundle(0, 0, 0, 1, 3, 1, 0));
    wait_bundles();

    // Descriptor check, one rule at a time
    push_desc(make_desc(0, 0, random_addr(), 64, 20, 0, 8, 0, 0, 0));
    wait_descs();
    push_desc(make_desc(13, 0, random_addr(), 64, 20, 20, 4, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(1, 0, random_addr(), 64, 0, 20, 4, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(1, 1, random_addr(), 64, 20, 60, 8, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(1, 0, random_addr(), 64, 20, 20, 4, 0, 0, 3));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(1, 0, random_addr(), 64, 20, 20, 4, 2, 0, 2));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(1, 0, random_addr(), 64, 20, 20, 4, 0, 0, 0) | (128'd1 << 120));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(0, 1, random_addr(), 64, 20, 20, 4, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    push_desc(make_desc(1, 0, random_addr(), 64, 20, 4, 8, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    axil_read(REG_STREAMS);
    push_desc(make_desc(2, 1, random_addr(), 64, 20, 0, 8, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    axil_read(REG_ERROR_CAUSE);

    // Address wrap at the top and at the bottom, and an unconsumed stream
    push_desc(make_desc(3, 1, 48'hFFFF_FFFF_FF84, 64, 6, 8, 4, 0, 1, 1));
    push_desc(make_desc(4, 0, 48'h0000_0000_0048, -64, 6, 8, 4, 1, 1, 0));
    push_desc(make_desc(5, 0, random_addr(), 64, 20, 12, 2, 0, 0, 0));
    wait_descs();

    // Early consumes: in the loop-start bundle itself, and right after it
    push_bundle(make_bundle(0, 1, 0, 0, 0, 1, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    wait_bundles();
    push_idle(latency);

    // Iterations consuming streams 0, 2, 3 and 4; stream 5 is left alone
    for (int i = 1; i < 6; i++) push_iteration(1, 2, '{0, 8}, '{0, 8});
    wait_bundles();

    // Duplicate, unexpected and wrong-generation returns
    mem.duplicate_delay[0] = 2;
    mem.inject(1, {model.gen, 6'd50}, cyc + 3);
    void'(mem.inject_wrong_generation(0, cyc + 4));
    push_iteration(1, 2, '{0}, '{0});

    // Void consumes: a slot outside every window, and a line consumed twice
    push_bundle(make_bundle(0, 0, 0, 1, 40, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 0, 1, 0));
    for (int i = 0; i < 6; i++) push_iteration(1, 1, '{0}, '{0});
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_quiet();

    // Lines of the ended loop are still present, but no loop is active
    push_bundle(make_bundle(1, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 1, 1, 1));
    wait_quiet();
    if (!model.cases.exists("consume of a present line while no loop is active")) fail("no consume of a present line after the loop end");
    read_counters();
    if (model.error_cause != 6'h3F) fail($sformatf("error kinds reached %b, not all six", model.error_cause));
    if (!model.cases.exists("consume in a loop-start bundle")) fail("no consume in a loop-start bundle");
    if (model.void_consumes < 3) fail("void consumes not reached");

    // A consume, in a bundle with core_iter, of the line just past the window
    // of the iteration not yet advanced: no stream can request it before the
    // bundle completes, so it is void and must not freeze the core for good
    push_desc(make_desc(6, 0, random_addr(), 64, 10, 0, 2, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 4);
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    push_bundle(make_bundle(1, 0, 0, 1, 1, 0, 0));
    push_bundle(make_bundle(1, 0, 1, 1, 0, 0, 0));
    wait_quiet();

    // A duplicate of line 0's return arrives while line 64 is queued on the
    // same slot and tag: dropped with RETURN, and line 64 is delivered
    latency = 4;
    set_latency(latency);
    mem.latency[0] = latency;
    push_desc(make_desc(0, 0, random_addr(), 64, 66, 0, 1, 1, 1, 1));
    wait_descs();
    mem.duplicate_delay[0] = 1000000;
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_bundle(make_bundle(0, 0, 0, 1, 0, 0, 0));
    for (int i = 1; i < 64; i++) push_bundle(make_bundle(1, 0, 0, 1, 0, 0, 0));
    wait_bundles();
    mem.ready_low[0] = 1;
    push_bundle(make_bundle(1, 0, 0, 1, 0, 0, 0));
    while (!(model.reserved[0][0] && !model.accepted[0][0])) tick();
    mem.retime_injected(0, {model.gen, 6'd0}, cyc + 1);
    wait_cycles(4);
    mem.ready_low[0] = 0;
    push_bundle(make_bundle(1, 0, 1, 1, 0, 0, 0));
    wait_quiet();
    if (!model.cases.exists("return to a slot queued but not accepted")) fail("duplicate did not meet a queued request");

    // A consume of the slot that its own bundle releases, with the line still
    // out and no stream owning the slot: void, and the late return is stale
    mem.latency[0] = 20;
    push_desc(make_desc(0, 0, random_addr(), 64, 4, 1, 1, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(2);
    push_bundle(make_bundle(1, 0, 0, 1, 0, 0, 0));
    for (int i = 2; i < 4; i++) push_bundle(make_bundle(1, 0, i == 3, 0, 0, 0, 0));
    wait_quiet();
    if (!model.cases.exists("stale return dropped")) fail("no stale return");
    read_counters();

    // Every slot of both ports released once with its line outstanding, and
    // once with its line present and never consumed
    for (int round = 0; round < 2; round++) begin
      mem.latency[0] = round == 0 ? 100 : 4;
      mem.latency[1] = round == 0 ? 100 : 4;
      push_desc(make_desc(0, 0, random_addr(), 64, 64, 0, 64, 0, 0, 0));
      push_desc(make_desc(1, 1, random_addr(), 64, 64, 0, 64, 0, 0, 0));
      wait_descs();
      push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
      push_idle(round == 0 ? 70 : 80);
      for (int i = 1; i <= 64; i++) push_bundle(make_bundle(1, 0, i == 64, 0, 0, 0, 0));
      wait_quiet();
      read_counters();
    end
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // Every cause bit is cleared by writing ones
    axil_write(REG_ERROR_CAUSE, 32'h0000_0015);
    axil_read(REG_ERROR_CAUSE);
    axil_write(REG_ERROR_CAUSE, 32'hFFFF_FFFF);
    axil_read(REG_ERROR_CAUSE);

    // COUNT_EN low: the cause is still recorded, the count is not
    axil_write(REG_CTRL, 32'h2);
    push_desc(make_desc(15, 0, random_addr(), 64, 20, 0, 4, 0, 0, 0));
    wait_descs();
    axil_read(REG_ERROR_COUNT);
    axil_read(REG_ERROR_CAUSE);
    axil_write(REG_CTRL, 32'h3);
    read_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // registers: every register through AXI4-Lite
  // ------------------------------------------------------------------------

  task automatic run_registers();
    start_run();

    // Reset values
    for (int r = 0; r < 9; r++) axil_read(12'(4 * r));

    // Unmapped addresses
    axil_read(12'h024);
    axil_read(12'h100);
    axil_read(12'hFFC);
    axil_write(12'h024, 32'h1234_5678);
    axil_write(12'h800, 32'hFFFF_FFFF);

    // Read-write registers and byte strobes
    axil_write(REG_CTRL, 32'h1);
    axil_read(REG_CTRL);
    axil_write(REG_CTRL, 32'h0);
    axil_read(REG_CTRL);
    axil_write(REG_CTRL, 32'h3);
    axil_write(REG_LATENCY, 32'h55);
    axil_read(REG_LATENCY);
    axil_write(REG_LATENCY, 32'hAA, 4'h0);
    axil_write(REG_LATENCY, 32'hFFFF_FF33, 4'hE);
    axil_read(REG_LATENCY);
    axil_write(REG_ERROR_COUNT, 32'h1122_3344);
    axil_write(REG_ERROR_COUNT, 32'hAABB_CCDD, 4'h5);
    axil_read(REG_ERROR_COUNT);
    axil_write(12'h013, 32'h0BAD_F00D, 4'hA);
    axil_read(12'h011);
    axil_write(REG_STALL_COUNT, 32'hCAFE_F00D);
    axil_write(REG_STALL_COUNT, 32'h1357_9BDF, 4'h9);
    axil_read(REG_STALL_COUNT);
    axil_write(REG_FREEZE_CYCLES, 32'h0000_0005);
    axil_write(REG_FREEZE_CYCLES, 32'h00FF_0000, 4'h4);
    axil_read(REG_FREEZE_CYCLES);

    // Read-only registers ignore writes
    axil_write(REG_ID, 32'h0);
    axil_write(REG_STATUS, 32'hFFFF_FFFF);
    axil_write(REG_STREAMS, 32'hFFFF_FFFF);
    axil_read(REG_ID);
    axil_read(REG_STATUS);
    axil_read(REG_STREAMS);

    // A loop with one line held back, for freezes and counter updates
    axil_write(REG_LATENCY, 32'd8);
    axil_write(REG_FREEZE_CYCLES, 32'hFFFF_FFFD);
    axil_write(REG_ERROR_COUNT, 32'hFFFF_FFFF);
    mem.latency[0]     = 8;
    mem.latency[1]     = 8;
    mem.override[0][2] = 90;
    push_desc(make_desc(0, 0, random_addr(), 64, 6, 0, 4, 0, 0, 0));
    push_desc(make_desc(1, 1, random_addr(), 64, 6, 0, 4, 0, 0, 0));
    wait_descs();
    axil_read(REG_STREAMS);
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(12);
    push_bundle(make_bundle(0, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 0, 1, 0, 1, 0));
    while (!model.out_freeze) tick();
    wait_cycles(6);

    // Counters saturate, and a write meets a hardware update in one cycle
    axil_read(REG_FREEZE_CYCLES);
    axil_read(REG_STATUS);
    axil_write(REG_FREEZE_CYCLES, 32'h0000_0100);
    axil_read(REG_FREEZE_CYCLES);
    axil_write(REG_CTRL, 32'h2);
    axil_read(REG_FREEZE_CYCLES);
    axil_read(REG_FREEZE_CYCLES);
    axil_write(REG_CTRL, 32'h3);

    // ERROR_CAUSE cleared while the same kind of event arrives every cycle
    for (int k = 3; k < 40; k++) mem.inject(1, {model.gen, 6'd60}, cyc + k);
    wait_cycles(6);
    axil_read(REG_ERROR_CAUSE);
    axil_write(REG_ERROR_CAUSE, 32'h2);
    axil_read(REG_ERROR_CAUSE);
    axil_read(REG_ERROR_COUNT);
    wait_bundles();
    push_bundle(make_bundle(1, 0, 1, 1, 0, 1, 0));
    wait_quiet();
    axil_write(REG_ERROR_CAUSE, 32'h2);

    // Counter writes around the start of a stall
    // Each late consume is timed from the write's handshake, to land the write
    // two, one or zero cycles before the first frozen cycle. At zero the
    // written counter drops its own update and keeps only the other one.
    mem.latency[0] = 40;
    mem.latency[1] = 40;
    push_desc(make_desc(0, 0, random_addr(), 64, 4, 0, 1));
    push_desc(make_desc(1, 1, random_addr(), 128, 4, 0, 1));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    for (int k = 0; k < 4; k++) begin
      logic [11:0] counter;
      int          lead;
      int          consume;

      counter = k < 3 ? REG_FREEZE_CYCLES : REG_STALL_COUNT;
      lead    = k < 3 ? 2 - k : 0;
      if (k > 0) push_bundle(make_bundle(1, 0, 0, 0, 0, 0, 0));
      wait_bundles();
      wait_cycles(12);

      void'(axil.push(1'b1, counter, 32'h100 * (k + 1), 4'hF));
      while (mon_effect_cycle < 0) tick();
      consume = mon_effect_cycle - 1 + lead;
      issue_at(consume, make_bundle(0, 0, 0, 1, 0, 1, 0));
      while (cyc <= consume + 1) tick();
      if (model.ev_stalls != 2) fail($sformatf("consume in cycle %0d gave %0d stalls, not 2", consume, model.ev_stalls));

      wait_bundles();
      axil_read(REG_STALL_COUNT);
      axil_read(REG_FREEZE_CYCLES);
    end
    push_bundle(make_bundle(0, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    read_counters();
    axil_read(REG_CTRL);
    axil_read(REG_LATENCY);
    if (counter_write_with_update == 0) fail("no counter write met a hardware update");
    if (cause_clear_with_event == 0) fail("no ERROR_CAUSE clear met an event of its kind");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, first access after each
  // ------------------------------------------------------------------------

  task automatic run_resets();
    int latency;
    int pending_before;

    start_run();
    latency = 20;
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // core_rst_n in mid-traffic
    push_desc(make_desc(0, 0, random_addr(), 64, 200, 0, 24, 2, 1, 1));
    push_desc(make_desc(1, 1, random_addr(), 64, 200, 0, 24, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 1);
    for (int i = 0; i < 200; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 0));
    while (bundles_taken < 60 + latency) tick();
    axil_read(REG_STATUS);
    pending_before = mem.outstanding(0) + mem.outstanding(1);
    if (pending_before == 0) fail("no request in the data memory at the core reset");
    bundle_queue.delete();
    core_reset_left = 3;
    tick();

    // The next loop's descriptors wait at the port from the first cycle after
    // the reset, and a register read from the first cycle after s_axil_aresetn
    push_desc(make_desc(0, 0, random_addr(), 64, 60, 0, 24, 1, 0, 0));
    push_desc(make_desc(1, 1, random_addr(), 64, 60, 0, 24, 3, 0, 0));
    void'(axil.push(1'b0, REG_STATUS, 32'd0, 4'h0));
    tick();
    if (mem.discarded_total == 0) fail("the data memory discarded nothing at the core reset");
    wait_descs();
    while (!axil.idle()) tick();
    read_counters();
    axil_read(REG_CTRL);
    axil_read(REG_LATENCY);
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 1);
    for (int i = 0; i < 60; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_cycles(30);
    axil_read(REG_STATUS);
    wait_quiet();
    read_counters();

    // s_axil_aresetn in mid-traffic: a write with both halves accepted takes
    // effect and loses its response; a read in progress is dropped
    push_desc(make_desc(0, 0, random_addr(), 64, 200, 0, 24, 2, 1, 1));
    push_desc(make_desc(1, 1, random_addr(), 64, 200, 0, 24, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 1);
    for (int i = 0; i < 200; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_cycles(60);

    begin
      int marker;
      int aborted_before;
      marker         = mon_both_accepted_cycle;
      aborted_before = axil.aborted;
      void'(axil.push(1'b1, REG_ERROR_COUNT, 32'h0000_0077, 4'hF));
      while (mon_both_accepted_cycle == marker) tick();
      aresetn_request = 2;
      while (axil.aborted == aborted_before) tick();
      while (!s_axil_aresetn) tick();
      axil_read(REG_ERROR_COUNT);

      marker           = mon_ar_accepted_cycle;
      axil.rready_hold = 1;
      void'(axil.push(1'b0, REG_STALL_COUNT, 32'd0, 4'h0));
      while (mon_ar_accepted_cycle == marker) tick();
      wait_cycles(3);
      aresetn_request  = 3;
      void'(axil.push(1'b0, REG_ERROR_COUNT, 32'd0, 4'h0));
      while (s_axil_aresetn) tick();
      axil.rready_hold = 0;
      while (!s_axil_aresetn) tick();
      while (!axil.idle()) tick();
    end
    if (lost_responses == 0) fail("no write response was lost to s_axil_aresetn");
    if (dropped_reads == 0) fail("no read was dropped by s_axil_aresetn");
    wait_quiet();
    read_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // idle: clock running, no loop active
  // ------------------------------------------------------------------------

  task automatic run_idle();
    int      latency;
    realtime idle_start;
    realtime idle_end;

    start_run();
    latency = 20;
    mem.latency[0] = latency;
    mem.latency[1] = latency;

    // A short loop first, so that the root gates have opened and closed
    push_desc(make_desc(0, 0, random_addr(), 64, 50, 0, latency + 3, 0, 0, 0));
    push_desc(make_desc(1, 1, random_addr(), 64, 50, 0, latency + 3, 0, 0, 0));
    wait_descs();
    push_bundle(make_bundle(0, 1, 0, 0, 0, 0, 0));
    push_idle(latency + 1);
    for (int i = 0; i < 50; i++) push_bundle(make_bundle(i > 0, 0, 0, 1, 0, 1, 0));
    push_bundle(make_bundle(1, 0, 1, 0, 0, 0, 0));
    wait_quiet();
    axil_read(REG_STATUS);
    wait_cycles(16);

    // Idle window
    idle_start = $realtime;
    for (int k = 0; k < 2000; k++) begin
      tick();
      if (s_freeze || s_req_valid[0] || s_req_valid[1] || s_res_valid[0] || s_res_valid[1] ||
          !s_desc_ready || !s_ret_ready[0] || !s_ret_ready[1]) begin
        fail("block not quiet while idle");
      end
    end
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start / 1ns));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end / 1ns));
    read_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // random_loops: short loops over every stream, format and window place
  // ------------------------------------------------------------------------

  function automatic int random_count();
    int pick;
    pick = $urandom_range(9);
    if (pick < 6) return $urandom_range(1, 20);
    if (pick < 9) return (1 << $urandom_range(5, 15)) + $urandom_range(1, 6);
    return 65535;
  endfunction

  function automatic int random_stride();
    int strides [10];
    strides = '{64, -64, 65, 63, 128, 1, -1, 4160, -4096, 0};
    if ($urandom_range(9) == 0) return int'($urandom_range(0, 32'h000F_FFFF)) - 32'h0008_0000;
    return strides[$urandom_range(9)];
  endfunction

  task automatic run_random_loops();
    int latency;
    int loops;

    start_run();
    loops   = 30;
    latency = 8;
    for (int loop = 0; loop < loops; loop++) begin
      int          order [$];
      int          port_of [12];
      int          offset_of [12];
      int          depth_of [12];
      int          count_of [12];
      int          used [$];
      int          per_port [2];
      int          ii;
      int          iterations;
      int          ending;
      logic [127:0] descs [$];

      // Latency, memory and channels
      if (loop % 5 == 0) begin
        latency = $urandom_range(4, 24);
        set_latency(latency);
      end
      mem.banked[0]        = $urandom_range(1);
      mem.banked[1]        = $urandom_range(1);
      mem.bank_base        = latency - 2 + $urandom_range(3);
      mem.bank_jitter      = $urandom_range(6);
      mem.bank_busy        = $urandom_range(2);
      mem.latency[0]       = latency - 1 + $urandom_range(3);
      mem.latency[1]       = latency - 1 + $urandom_range(3);
      mem.ready_percent[0] = $urandom_range(3) == 0 ? 70 + $urandom_range(25) : 100;
      mem.ready_percent[1] = $urandom_range(3) == 0 ? 70 + $urandom_range(25) : 100;

      // Streams, windows and formats
      for (int j = 0; j < N_STREAMS; j++) order.push_back(j);
      order.shuffle();
      per_port = '{$urandom_range(1, 3), $urandom_range(3)};
      if ($urandom_range(1)) per_port = '{per_port[1], per_port[0]};
      if (per_port[0] + per_port[1] == 0) per_port[0] = 1;
      for (int p = 0; p < 2; p++) begin
        int position;
        position = $urandom_range(40);
        for (int k = 0; k < per_port[p]; k++) begin
          int j;
          int depth;
          int size;
          int widen;
          logic [47:0] start;
          depth = $urandom_range(1, 12);
          if (position + depth > 64) break;
          j = order.pop_front();
          port_of[j]   = p;
          offset_of[j] = position;
          depth_of[j]  = depth;
          count_of[j]  = random_count();
          size         = $urandom_range(3);
          widen        = $urandom_range(0, 3 - size > 2 ? 2 : 3 - size);
          start        = random_addr() | 48'h0000_0100_0000;
          start[5:0]   = 6'($urandom());
          if ($urandom_range(15) == 0) start = 48'hFFFF_FFFF_FFC0 | 48'($urandom_range(63));
          used.push_back(j);
          descs.push_back(make_desc(j, p, start, random_stride(), count_of[j], position, depth,
                                    size, $urandom_range(1), widen));
          position += depth + $urandom_range(4);
        end
      end
      if ($urandom_range(7) == 0) begin
        // One descriptor that breaks a rule
        logic [127:0] bad;
        bad = make_desc($urandom_range(15), $urandom_range(1), random_addr(), 64,
                        $urandom_range(3), $urandom_range(63), $urandom_range(1, 64), $urandom_range(3), 0, $urandom_range(3));
        bad[127:118] = $urandom_range(1) ? 10'($urandom()) : 10'd0;
        descs.push_back(bad);
      end
      descs.shuffle();
      foreach (descs[k]) push_desc(descs[k]);
      wait_descs();
      if (used.size() == 0) continue;

      // Schedule: one consume per stream and iteration, mostly of its oldest line
      ii         = (per_port[0] > per_port[1] ? per_port[0] : per_port[1]) + $urandom_range(1);
      if (ii == 0) ii = 1;
      iterations = 0;
      foreach (used[k]) iterations = count_of[used[k]] > iterations ? count_of[used[k]] : iterations;
      iterations = (iterations > 20 ? 20 : iterations) + $urandom_range(2);
      ending     = $urandom_range(9);
      push_bundle(make_bundle(0, 1, 0, $urandom_range(9) == 0, offset_of[used[0]], 0, 0));
      push_idle($urandom_range(latency + 4));
      for (int i = 0; i < iterations; i++) begin
        int offsets0 [$];
        int offsets1 [$];
        foreach (used[k]) begin
          int j;
          int offset;
          j      = used[k];
          offset = offset_of[j];
          case ($test$plusargs("no_ahead") ? 3 : $urandom_range(19))
            0:       continue;
            1:       offset = offset_of[j] + $urandom_range(depth_of[j] - 1);
            2:       offset = $urandom_range(63);
            default: ;
          endcase
          if (port_of[j] == 0) offsets0.push_back(offset % 64);
          else offsets1.push_back(offset % 64);
        end
        if (i == iterations - 1 && ending < 3) begin
          // Loop end in the last bundle of the last iteration
          for (int k = 0; k < ii; k++) begin
            bundle_t bd;
            bd      = '0;
            bd.iter = k == 0 && i > 0;
            if (k < offsets0.size()) begin
              bd.cons_valid[0]  = 1'b1;
              bd.cons_offset[0] = 6'(offsets0[k]);
            end
            if (k < offsets1.size()) begin
              bd.cons_valid[1]  = 1'b1;
              bd.cons_offset[1] = 6'(offsets1[k]);
            end
            bd.finish = k == ii - 1;
            push_bundle(bd);
          end
        end else begin
          push_iteration(i > 0, ii, offsets0, offsets1);
        end
      end
      if (ending >= 3 && ending < 9) push_bundle(make_bundle($urandom_range(1), 0, 1, 0, 0, 0, 0));

      // Stray returns and register reads while the loop runs
      while (bundle_queue.size() > ii * 3) begin
        tick();
        if ($urandom_range(199) == 0) mem.inject($urandom_range(1), 7'($urandom()), cyc + 2);
        if ($urandom_range(99) == 0 && axil.idle()) void'(axil.push(1'b0, 12'(4 * $urandom_range(9)), 32'd0, 4'h0));
      end
      if ($urandom_range(2) == 0) wait_quiet();
      else wait_bundles();
    end
    wait_quiet();
    read_counters();
    finish_run();
  endtask
