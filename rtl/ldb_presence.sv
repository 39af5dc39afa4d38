// ==========================================================================
// ldb_presence.sv
// Presence bits, rotating bases and freeze decision
// ==========================================================================

module ldb_presence (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // issue port
  input  logic                       iter_in,
  input  logic                       loop_start_in,
  input  logic                       loop_end_in,
  input  logic [1:0]                 consume_valid_in,
  input  logic [1:0][5:0]            consume_offset_in,
  output logic                       freeze,
  output logic                       freeze_next,

  // slot state from request issue, current generation and not stale
  input  logic [1:0][63:0]           slot_reserved,
  input  logic [1:0][63:0]           slot_accepted,
  input  logic                       start_blocked,
  input  logic [1:0]                 push,
  input  logic [1:0][5:0]            push_slot,

  // returns
  input  logic [1:0]                 line_write,
  input  logic [1:0][5:0]            line_slot,
  output logic [1:0][127:0]          write_live,

  // window of a stream being configured
  input  logic                       window_load,
  input  logic                       window_port,
  input  logic [5:0]                 window_offset,
  output logic [1:0][63:0]           release_slots,

  // loop state for the generators
  input  logic [1:0]                 will_request,
  output logic [1:0][5:0]            lookup_offset,
  output logic                       iteration_step,
  output logic                       start_now,
  output logic                       loop_closing,
  output logic [15:0]                iteration,
  output logic                       generation,
  output logic                       loop_active,
  output logic                       hold_valid,

  // staging arrays
  output logic [1:0]                 read_enable,
  output logic [1:0][5:0]            read_slot,
  input  logic [1:0][15:0]           read_stamp,
  input  logic [15:0]                cycle,
  input  logic [7:0]                 latency,

  // read-out
  output logic [1:0]                 capture_valid,
  output logic [1:0]                 capture_void,
  output logic [1:0]                 capture_bypass,
  output logic [1:0]                 bypass_load,

  // events
  output logic [1:0]                 stall_event,
  output logic [1:0]                 early_event,
  output logic [1:0]                 void_event,
  output logic [1:0]                 overwrite_event,
  output logic [1:0][4:0]            release_overwrites
);

  // --------------------------------------------------------------------------
  // Registers on the free clock
  // --------------------------------------------------------------------------
  logic             freeze_q;
  logic             hold_valid_q;
  logic [1:0]       classify_q;
  logic             loop_active_q;
  logic             loop_closing_q;
  logic [1:0]       capture_valid_q;
  logic [1:0]       capture_void_q;
  logic [1:0]       capture_bypass_q;

  // --------------------------------------------------------------------------
  // Registers behind leaf clock gates
  // --------------------------------------------------------------------------
  // held bundle
  logic             hold_start_q;
  logic             hold_end_q;
  logic [1:0]       hold_consume_q;
  logic [1:0][5:0]  hold_slot_q;
  logic [1:0][5:0]  hold_offset_q;
  logic [1:0]       done_q;
  logic [1:0]       void_q;

  // slot state at the first lookup
  logic [1:0]       class_accepted_q;
  logic [1:0]       class_queued_q;
  logic [1:0]       class_will_q;
  logic [15:0]      class_cycle_q;
  logic [7:0]       class_latency_q;

  // presence
  logic [1:0][63:0] present_q;
  logic [1:0][5:0]  consumed_slot_q;

  // loop
  logic [1:0][63:0] window_mask_q;
  logic [1:0][63:0] armed_mask_q;
  logic [1:0][63:0] release_mask_q;
  logic [5:0]       base_q;
  logic [5:0]       base_successor_q;
  logic [15:0]      iteration_q;
  logic             generation_q;

  // --------------------------------------------------------------------------
  // Bundle of this cycle: the issue inputs, or the held bundle while frozen
  // --------------------------------------------------------------------------
  // core_iter acts in the cycle in which its bundle is taken, so a held
  // bundle carries no iteration.
  logic       take;
  logic       bundle_start;
  logic       bundle_iter;
  logic       bundle_end;
  logic [1:0] bundle_consume;
  logic       lookup;
  logic [1:0] held_done;
  logic [1:0] held_void;

  assign take           = ~freeze_q;
  assign bundle_start   = take ? loop_start_in : hold_start_q;
  assign bundle_iter    = take & iter_in & ~loop_start_in;
  assign bundle_end     = take ? loop_end_in : hold_end_q;
  assign bundle_consume = take ? consume_valid_in : hold_consume_q;
  assign start_now      = bundle_start & ~start_blocked;
  assign lookup         = ~bundle_start | ~start_blocked;

  // The held-bundle registers are read only while the core is frozen
  assign held_done = done_q & {2{~take}};
  assign held_void = void_q & {2{~take}};

  // --------------------------------------------------------------------------
  // Slot lookup
  // --------------------------------------------------------------------------
  // The consume offset is added to the base and to its successor in
  // parallel, and the iteration and loop start inputs select late.
  logic [1:0][5:0] input_slot;
  logic [1:0][5:0] slot;

  for (genvar port = 0; port < 2; port++) begin : g_slot
    logic [5:0] slot_same;
    logic [5:0] slot_next;

    assign slot_same           = base_q + consume_offset_in[port];
    assign slot_next           = base_successor_q + consume_offset_in[port];
    assign input_slot[port]    = loop_start_in ? consume_offset_in[port] : (iter_in ? slot_next : slot_same);
    assign slot[port]          = take ? input_slot[port] : hold_slot_q[port];
    assign lookup_offset[port] = take ? consume_offset_in[port] : hold_offset_q[port];
  end

  assign read_enable = bundle_consume;
  assign read_slot   = slot;

  // --------------------------------------------------------------------------
  // Slots released by this cycle's iteration advance
  // --------------------------------------------------------------------------
  // Each armed stream releases the slot of its oldest line, at its window
  // offset from the base. The window offsets of the configured streams are
  // collected one descriptor at a time and copied at loop start. The armed
  // mask keeps the offsets and the release mask the slots, rotated with the
  // base, so that only the iteration input gates them late. A loop end
  // clears the masks one edge late, and they read as clear in the cycle
  // between, so that bundle completion drives few registers.
  logic [1:0][63:0] window_view;
  logic [1:0][63:0] window_mask_d;
  logic [1:0][63:0] armed_view;
  logic [1:0][63:0] release_view;
  logic [1:0][63:0] release_rotated;
  logic [1:0][63:0] release_now;
  logic [1:0][63:0] live_now;

  for (genvar port = 0; port < 2; port++) begin : g_release
    logic [63:0] window_new;

    assign window_view[port]     = window_mask_q[port] & ~{64{loop_closing_q}};
    assign armed_view[port]      = armed_mask_q[port] & ~{64{loop_closing_q}};
    assign release_view[port]    = release_mask_q[port] & ~{64{loop_closing_q}};
    assign release_rotated[port] = {release_view[port][62:0], release_view[port][63]};
    assign window_new            = {63'd0, window_load & (window_port == 1'(port))} << window_offset;
    assign window_mask_d[port]   = window_view[port] | window_new;
    assign release_now[port]     = release_view[port] & {64{bundle_iter}};
    assign live_now[port]        = slot_accepted[port] & ~release_now[port];

    // Indexed by the whole return tag, so that the generation compare is
    // folded into the lookup
    assign write_live[port] = generation_q ? {live_now[port], 64'd0} : {64'd0, live_now[port]};
  end

  assign release_slots = release_now;

  // --------------------------------------------------------------------------
  // Present lines: presence bit or a return on the pins in this cycle
  // --------------------------------------------------------------------------
  // A consumed line's presence bit clears one edge after the bundle
  // completes and reads as clear in the cycle between. A bundle that starts
  // a loop looks up after the start, when every presence bit is clear and
  // every return on the pins is of the old generation. A released slot is
  // absent, and no line is present while no loop is active.
  logic [1:0][63:0] present_view;
  logic [1:0]       present_bit;
  logic [1:0]       write_live_bit;
  logic [1:0]       return_hit;
  logic [1:0]       found;

  // A taken bundle looks its presence bit up by offset in copies rotated by
  // the base before the inputs arrive, one for each outcome of core_iter,
  // so that the consume offset reaches the freeze without the slot adder. A
  // return hit takes the return's own write enable, which the tag selects in
  // parallel, since the two slots are then equal.
  for (genvar port = 0; port < 2; port++) begin : g_found
    logic [6:0][63:0] rotate_step;
    logic [63:0]      present_same;
    logic [63:0]      present_next;
    logic             present_take;

    assign present_view[port] = present_q[port] & ~({63'd0, capture_valid_q[port]} << consumed_slot_q[port]);
    assign rotate_step[0]     = present_view[port];

    for (genvar level = 0; level < 6; level++) begin : g_level
      localparam int SHIFT = 1 << level;
      assign rotate_step[level+1] = base_q[level] ? {rotate_step[level][SHIFT-1:0], rotate_step[level][63:SHIFT]} : rotate_step[level];
    end

    assign present_same = rotate_step[6];
    assign present_next = {present_same[0] & ~armed_view[port][0], present_same[63:1] & ~armed_view[port][63:1]};
    assign present_take = iter_in ? present_next[consume_offset_in[port]] : present_same[consume_offset_in[port]];

    assign present_bit[port]    = take ? present_take : present_view[port][hold_slot_q[port]];
    assign write_live_bit[port] = live_now[port][slot[port]];
    assign return_hit[port]     = line_write[port] & (line_slot[port] == slot[port]);
    assign found[port]          = ~bundle_start & loop_active_q & (present_bit[port] | return_hit[port]);
  end

  // --------------------------------------------------------------------------
  // Classification of absent consumes, one cycle after the first lookup
  // --------------------------------------------------------------------------
  logic [1:0][15:0] age;
  logic [1:0]       late;
  logic [1:0]       void_now;

  for (genvar port = 0; port < 2; port++) begin : g_classify
    assign age[port]         = class_cycle_q - read_stamp[port];
    assign late[port]        = class_queued_q[port] | (class_accepted_q[port] & (age[port] >= {8'd0, class_latency_q}));
    assign stall_event[port] = classify_q[port] & late[port];
    assign early_event[port] = classify_q[port] & ~late[port] & (class_accepted_q[port] | class_will_q[port]);
    assign void_now[port]    = classify_q[port] & ~class_accepted_q[port] & ~class_queued_q[port] & ~class_will_q[port];
  end

  assign void_event = void_now;

  // --------------------------------------------------------------------------
  // Completion and freeze decision
  // --------------------------------------------------------------------------
  logic [1:0] settled;
  logic [1:0] void_final;
  logic       complete;
  logic       end_now;

  for (genvar port = 0; port < 2; port++) begin : g_settle
    assign settled[port]    = held_done[port] | found[port] | void_now[port];
    assign void_final[port] = held_void[port] | (void_now[port] & ~found[port]);
  end

  assign complete    = lookup & (~bundle_consume[0] | settled[0]) & (~bundle_consume[1] | settled[1]);
  assign freeze_next = ~complete;
  assign end_now     = complete & bundle_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_q       <= 1'b1;
      hold_valid_q   <= 1'b0;
      loop_active_q  <= 1'b0;
      loop_closing_q <= 1'b0;
    end else begin
      freeze_q       <= freeze_next;
      hold_valid_q   <= ~complete;
      loop_active_q  <= ~end_now & (loop_active_q | start_now);
      loop_closing_q <= end_now;
    end
  end

  // --------------------------------------------------------------------------
  // Held bundle
  // --------------------------------------------------------------------------
  // Loaded in every cycle and read only while the core is frozen. The clock
  // is not gated, because freeze_next, the natural enable, is the latest
  // signal of C0 and left a clock gate no setup time. A held loop start
  // looks up from base zero, so its slots are the offsets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_start_q   <= 1'b0;
      hold_end_q     <= 1'b0;
      hold_consume_q <= 2'b00;
      done_q         <= 2'b00;
      void_q         <= 2'b00;
      hold_slot_q    <= '0;
      hold_offset_q  <= '0;
    end else begin
      hold_start_q   <= bundle_start & ~start_now;
      hold_end_q     <= bundle_end;
      hold_consume_q <= bundle_consume;
      done_q         <= bundle_consume & settled;
      void_q         <= bundle_consume & void_final;
      if (take) begin
        for (int port = 0; port < 2; port++) begin
          hold_slot_q[port]   <= loop_start_in ? consume_offset_in[port] : input_slot[port];
          hold_offset_q[port] <= consume_offset_in[port];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot of the slot state at the first lookup
  // --------------------------------------------------------------------------
  // A slot released in this cycle counts as not outstanding, and so does
  // every slot while no loop is active.
  logic [1:0] first_lookup;
  logic [1:0] class_accepted_d;
  logic [1:0] class_queued_d;
  logic       class_open;
  logic       class_clk;

  assign class_open = ~start_now & loop_active_q;

  for (genvar port = 0; port < 2; port++) begin : g_snapshot
    logic reserved_bit;

    assign reserved_bit           = slot_reserved[port][slot[port]] & ~release_now[port][slot[port]];
    assign first_lookup[port]     = bundle_consume[port] & lookup & (take | hold_start_q);
    assign class_accepted_d[port] = class_open & write_live_bit[port];
    assign class_queued_d[port]   = class_open & reserved_bit & ~write_live_bit[port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_q <= 2'b00;
    end else begin
      classify_q <= first_lookup & ~found;
    end
  end

  ldb_clkgate u_gate_class (
    .clk         (clk),
    .enable      (|first_lookup | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_accepted_q <= class_accepted_d;
    class_queued_q   <= class_queued_d;
    class_will_q     <= will_request;
    class_cycle_q    <= cycle;
    class_latency_q  <= latency;
  end

  // --------------------------------------------------------------------------
  // Presence bits
  // --------------------------------------------------------------------------
  // Each port's bits are clocked only for a change: a return, a request, a
  // consume, a release or a loop start. Clears win over a return's set at
  // one edge.
  logic [1:0][63:0] present_set;
  logic [1:0][63:0] request_clear;

  for (genvar port = 0; port < 2; port++) begin : g_present
    logic present_clk;

    assign present_set[port]   = {63'd0, line_write[port]} << line_slot[port];
    assign request_clear[port] = {63'd0, push[port]} << push_slot[port];

    // A request queued at the edge that releases its slot counts no
    // OVERWRITE of its own
    assign overwrite_event[port] = push[port] & present_view[port][push_slot[port]] & ~release_now[port][push_slot[port]];

    // Released slots whose line was present, queued or outstanding, counted
    // from registers by an adder tree and gated by the iteration input last
    logic [6:0][63:0][6:0] count_step;

    for (genvar index = 0; index < 64; index++) begin : g_leaf
      assign count_step[0][index] = {6'd0, release_view[port][index] & (present_view[port][index] | slot_reserved[port][index])};
    end

    for (genvar level = 1; level < 7; level++) begin : g_sum
      for (genvar index = 0; index < (64 >> level); index++) begin : g_node
        assign count_step[level][index] = count_step[level-1][2*index] + count_step[level-1][2*index+1];
      end
      for (genvar index = 64 >> level; index < 64; index++) begin : g_unused
        assign count_step[level][index] = 7'd0;
      end
    end

    assign release_overwrites[port] = count_step[6][0][4:0] & {5{bundle_iter}};

    ldb_clkgate u_gate_present (
      .clk         (clk),
      .enable      (start_now | line_write[port] | push[port] | bundle_iter | capture_valid_q[port] | bundle_consume[port] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (present_clk)
    );

    always_ff @(posedge present_clk) begin
      if (!rst_n) begin
        present_q[port] <= '0;
      end else if (start_now) begin
        present_q[port] <= '0;
      end else begin
        present_q[port] <= (present_view[port] | present_set[port]) & ~request_clear[port] & ~release_now[port];
      end
    end

    always_ff @(posedge present_clk) begin
      consumed_slot_q[port] <= slot[port];
    end
  end

  // --------------------------------------------------------------------------
  // Window masks, bases, iteration count and generation
  // --------------------------------------------------------------------------
  // Clocked only for a descriptor load, a loop start, an iteration or the
  // edge after a loop end
  logic loop_clk;

  ldb_clkgate u_gate_loop (
    .clk         (clk),
    .enable      (window_load | start_now | bundle_iter | loop_closing_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      window_mask_q  <= '0;
      armed_mask_q   <= '0;
      release_mask_q <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        window_mask_q[port] <= window_mask_d[port];
        if (start_now) begin
          armed_mask_q[port]   <= window_mask_d[port];
          release_mask_q[port] <= window_mask_d[port];
        end else if (bundle_iter) begin
          armed_mask_q[port]   <= armed_view[port];
          release_mask_q[port] <= release_rotated[port];
        end else begin
          armed_mask_q[port]   <= armed_view[port];
          release_mask_q[port] <= release_view[port];
        end
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      base_q           <= 6'd0;
      base_successor_q <= 6'd1;
      iteration_q      <= 16'd0;
      generation_q     <= 1'b0;
    end else if (start_now) begin
      base_q           <= 6'd0;
      base_successor_q <= 6'd1;
      iteration_q      <= 16'd0;
      generation_q     <= ~generation_q;
    end else if (bundle_iter) begin
      base_q           <= base_successor_q;
      base_successor_q <= base_successor_q + 6'd1;
      iteration_q      <= iteration_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read-out capture controls
  // --------------------------------------------------------------------------
  // The read-out takes the bypass register for a consume that finds its
  // line on the return pins, because the macro read at that edge returns
  // the old word. The register itself loads for any consume that meets a
  // return, so that its clock-gate enable skips the slot compare. A load
  // that no capture selects is harmless, since C1 always captures in the
  // cycle after the completing one.
  logic [1:0] bypass_take;

  for (genvar port = 0; port < 2; port++) begin : g_capture
    assign bypass_load[port] = bundle_consume[port] & ~held_done[port];
    assign bypass_take[port] = bypass_load[port] & return_hit[port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q  <= 2'b00;
      capture_void_q   <= 2'b00;
      capture_bypass_q <= 2'b00;
    end else begin
      capture_valid_q  <= {2{complete}} & bundle_consume;
      capture_void_q   <= bundle_consume & void_final;
      capture_bypass_q <= bypass_take;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign freeze         = freeze_q;
  assign iteration_step = bundle_iter;
  assign iteration      = iteration_q;
  assign generation     = generation_q;
  assign loop_active    = loop_active_q;
  assign loop_closing   = loop_closing_q;
  assign hold_valid     = hold_valid_q;
  assign capture_valid  = capture_valid_q;
  assign capture_void   = capture_void_q;
  assign capture_bypass = capture_bypass_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      // A bundle with a loop start never completes a consume in the start cycle
      assert (~(bundle_start & |bundle_consume & complete));
      // A held bundle keeps the core frozen
      assert (~hold_valid_q | freeze_q);
    end
  end

endmodule
