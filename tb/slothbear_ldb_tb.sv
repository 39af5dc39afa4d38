// ==========================================================================
// slothbear_ldb_tb.sv
// Self-checking top-level testbench of Slothbear-LDB
// ==========================================================================

`timescale 1ns / 1ps

module slothbear_ldb_tb;

  import ldb_ref_model_pkg::*;
  import ldb_tb_pkg::*;

  // Must follow the default of the design's N_STREAMS parameter
  localparam int N_STREAMS = 8;

  localparam int MAX_CYCLES_DEFAULT = 40000;

  // Idle cycles before the root gates must be closed. Three cover the enable
  // register's inputs, the register and the gate's latch, and one is margin.
  localparam int GATE_SETTLE_CYCLES = 4;

  // ------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------

  logic    core_clk;
  realtime period_ns;

  initial begin
    real period_arg;
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_arg)) period_ns = period_arg;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic          core_rst_n;
  logic          core_iter;
  logic          core_loop_start;
  logic          core_loop_end;
  logic          core_cons0_valid;
  logic [5:0]    core_cons0_slot;
  logic          core_cons1_valid;
  logic [5:0]    core_cons1_slot;
  logic          core_freeze;
  logic          desc_valid;
  logic [127:0]  desc_data;
  logic          desc_ready;
  logic          res0_valid;
  logic          res0_err;
  logic [511:0]  res0_data;
  logic          res1_valid;
  logic          res1_err;
  logic [511:0]  res1_data;
  logic          mem_req0_valid;
  logic          mem_req0_ready;
  logic [47:0]   mem_req0_addr;
  logic [6:0]    mem_req0_tag;
  logic          mem_req1_valid;
  logic          mem_req1_ready;
  logic [47:0]   mem_req1_addr;
  logic [6:0]    mem_req1_tag;
  logic          mem_ret0_valid;
  logic [6:0]    mem_ret0_tag;
  logic [511:0]  mem_ret0_data;
  logic          mem_ret0_ready;
  logic          mem_ret1_valid;
  logic [6:0]    mem_ret1_tag;
  logic [511:0]  mem_ret1_data;
  logic          mem_ret1_ready;
  logic          s_axil_aresetn;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          axil_clk_phase;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  slothbear_ldb dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_iter        (core_iter),
    .core_loop_start  (core_loop_start),
    .core_loop_end    (core_loop_end),
    .core_cons0_valid (core_cons0_valid),
    .core_cons0_slot  (core_cons0_slot),
    .core_cons1_valid (core_cons1_valid),
    .core_cons1_slot  (core_cons1_slot),
    .core_freeze      (core_freeze),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .res0_valid       (res0_valid),
    .res0_err         (res0_err),
    .res0_data        (res0_data),
    .res1_valid       (res1_valid),
    .res1_err         (res1_err),
    .res1_data        (res1_data),
    .mem_req0_valid   (mem_req0_valid),
    .mem_req0_ready   (mem_req0_ready),
    .mem_req0_addr    (mem_req0_addr),
    .mem_req0_tag     (mem_req0_tag),
    .mem_req1_valid   (mem_req1_valid),
    .mem_req1_ready   (mem_req1_ready),
    .mem_req1_addr    (mem_req1_addr),
    .mem_req1_tag     (mem_req1_tag),
    .mem_ret0_valid   (mem_ret0_valid),
    .mem_ret0_tag     (mem_ret0_tag),
    .mem_ret0_data    (mem_ret0_data),
    .mem_ret0_ready   (mem_ret0_ready),
    .mem_ret1_valid   (mem_ret1_valid),
    .mem_ret1_tag     (mem_ret1_tag),
    .mem_ret1_data    (mem_ret1_data),
    .mem_ret1_ready   (mem_ret1_ready),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .axil_clk_phase   (axil_clk_phase),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  ldb_ref_model      model;
  ldb_tb_memory      mem;
  ldb_tb_axil_master axil;

  event              cycle_ev;
  int                cyc;
  int                max_cycles;
  string             test_name;

  // Stimulus queues filled by the runs
  bundle_t           bundle_queue [$];
  logic [127:0]      desc_queue [$];
  int                bundles_taken;
  int                descs_accepted;

  // Reset requests
  int                core_reset_left;
  int                aresetn_low_edges_left;
  int                aresetn_request;
  bit                aresetn_kick;

  // Sampled outputs of the current cycle
  bit                s_freeze;
  bit                s_desc_ready;
  bit                s_phase;
  bit                s_ret_ready [2];
  bit                s_req_valid [2];
  logic [47:0]       s_req_addr [2];
  logic [6:0]        s_req_tag [2];
  bit                s_res_valid [2];
  bit                s_res_err [2];
  line_t             s_res_data [2];
  bit                s_awready;
  bit                s_wready;
  bit                s_bvalid;
  logic [1:0]        s_bresp;
  bit                s_arready;
  bit                s_rvalid;
  logic [31:0]       s_rdata;
  logic [1:0]        s_rresp;

  // The same, one cycle earlier
  bit                p_phase;
  bit                p_freeze;
  bit                p_rst_n;
  bit                p_aresetn;
  bit                p_awready;
  bit                p_wready;
  bit                p_bvalid;
  logic [1:0]        p_bresp;
  bit                p_arready;
  bit                p_rvalid;
  bit                p_bready;
  bit                p_rready;
  logic [31:0]       p_rdata;
  logic [1:0]        p_rresp;
  bit                p_known;

  // AXI4-Lite monitor
  bit                mon_aw_seen;
  bit                mon_w_seen;
  logic [11:0]       mon_aw_addr;
  logic [31:0]       mon_w_data;
  logic [3:0]        mon_w_strb;
  int                mon_effect_cycle;
  logic [11:0]       mon_effect_addr;
  logic [31:0]       mon_effect_data;
  logic [3:0]        mon_effect_strb;
  int                mon_b_cycle;
  logic [1:0]        mon_b_resp;
  bit                mon_b_lost;
  bit                mon_b_pending;
  bit                mon_ar_seen;
  bit                mon_r_pending;
  logic [11:0]       mon_ar_addr;
  bit                mon_rdata_known;
  bit                mon_reset_sampled;
  int                mon_both_accepted_cycle;
  int                mon_ar_accepted_cycle;
  int                mon_reads_checked;
  int                mon_writes_checked;

  // Register values seen in the last cycles, indexed by cycle modulo 16
  logic [31:0]       reg_history [16][9];

  // Figures
  bit                meas_active;
  int                meas_cycles;
  int                meas_reads;
  int                meas_writes;
  int                meas_freezes;
  int                present_latency_max;
  int                present_count;
  int                checks_done;

  // Cases reached by register writes
  int                counter_write_with_update;
  int                cause_clear_with_event;
  int                mismatches;
  int                dropped_reads;
  int                lost_responses;
  bit                failed;

  // Root clock gate watch
  bit                watch_root_gates;
  int                idle_cycles;
  int                closed_cycles;

  // Debug aids
  bit                trace;
  bit                keep_going;
  int                poll_addr;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic bundle_t make_bundle(bit iter, bit start, bit finish,
                                          bit c0, int o0, bit c1, int o1);
    bundle_t bd;
    bd                = '0;
    bd.iter           = iter;
    bd.start          = start;
    bd.finish         = finish;
    bd.cons_valid[0]  = c0;
    bd.cons_offset[0] = 6'(o0);
    bd.cons_valid[1]  = c1;
    bd.cons_offset[1] = 6'(o1);
    return bd;
  endfunction

  function automatic logic [127:0] make_desc(int stream, int port, logic [47:0] start,
                                             int stride, int count, int offset, int depth,
                                             int size = 0, bit sgn = 0, int widen = 0);
    logic [127:0] d;
    d          = '0;
    d[47:0]    = start;
    d[79:48]   = 32'(stride);
    d[95:80]   = 16'(count);
    d[101:96]  = 6'(offset);
    d[107:102] = 6'(depth - 1);
    d[109:108] = 2'(size);
    d[110]     = sgn;
    d[112:111] = 2'(widen);
    d[113]     = 1'(port);
    d[117:114] = 4'(stream);
    return d;
  endfunction

  function automatic logic [47:0] random_addr();
    return {4'd0, 12'($urandom()), 32'($urandom())};
  endfunction

  function automatic string hex512(line_t v);
    return $sformatf("%0128h", v);
  endfunction

  function void fail(string msg);
    if (keep_going) begin
      $display("mismatch cycle %0d: %s", cyc, msg);
      mismatches++;
      return;
    end
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL cycle %0d (%0t): %s", cyc, $realtime, msg);
    $display("  test %s, model cycle %0d, iteration %0d, generation %0d, held bundle %0d",
             test_name, model.cycle, model.iteration, model.gen, model.b_active);
    $finish;
  endfunction

  function void expect_bit(string name, bit seen, bit expected);
    if (seen !== expected) fail($sformatf("%s expected %0d seen %0d", name, expected, seen));
  endfunction

  function int reg_index(logic [11:0] addr);
    return int'(addr[11:2]);
  endfunction

  // STATUS and ERROR_CAUSE bits outside the register table are not checked
  function logic [31:0] reg_mask(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_STATUS:      return 32'h0000_001F;
      REG_ERROR_CAUSE: return 32'h0000_003F;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Output checks against the model's prediction for this cycle
  // ------------------------------------------------------------------------

  function void check_outputs();
    if (!model.known) return;
    checks_done++;

    expect_bit("core_freeze", s_freeze, model.out_freeze);
    expect_bit("desc_ready", s_desc_ready, model.out_desc_ready);
    expect_bit("axil_clk_phase", s_phase, model.out_phase);

    for (int p = 0; p < 2; p++) begin
      expect_bit($sformatf("mem_ret%0d_ready", p), s_ret_ready[p], model.out_ret_ready[p]);

      if (s_req_valid[p] !== model.out_req_valid[p]) begin
        fail($sformatf("mem_req%0d_valid expected %0d seen %0d (expected addr %h tag %h, seen addr %h tag %h)",
                       p, model.out_req_valid[p], s_req_valid[p], model.out_req_addr[p],
                       model.out_req_tag[p], s_req_addr[p], s_req_tag[p]));
      end
      if (model.out_req_known[p]) begin
        if (s_req_addr[p] !== model.out_req_addr[p] || s_req_tag[p] !== model.out_req_tag[p]) begin
          fail($sformatf("mem_req%0d %s: expected addr %h tag %h seen addr %h tag %h",
                         p, model.out_req_valid[p] ? "request" : "held value",
                         model.out_req_addr[p], model.out_req_tag[p], s_req_addr[p], s_req_tag[p]));
        end
      end

      if (s_res_valid[p] !== model.out_res_valid[p]) begin
        string what;
        what = "";
        if (model.out_res_record[p] != null) begin
          what = $sformatf(" (consume of slot %0d taken in cycle %0d)",
                           model.out_res_record[p].slot, model.out_res_record[p].take_cycle);
        end
        fail($sformatf("res%0d_valid expected %0d seen %0d%s", p, model.out_res_valid[p],
                       s_res_valid[p], what));
      end
      if (model.out_res_known[p]) begin
        if (s_res_err[p] !== model.out_res_err[p] || s_res_data[p] !== model.out_res_data[p]) begin
          string what;
          what = "held value";
          if (model.out_res_valid[p] && model.out_res_record[p] != null) begin
            what = $sformatf("result of the consume of slot %0d taken in cycle %0d%s",
                             model.out_res_record[p].slot, model.out_res_record[p].take_cycle,
                             model.out_res_record[p].void_consume ? " (void)" : "");
          end
          fail($sformatf("res%0d %s: expected err %0d data %s, seen err %0d data %s", p, what,
                         model.out_res_err[p], hex512(model.out_res_data[p]),
                         s_res_err[p], hex512(s_res_data[p])));
        end
      end

      // Consume-to-result time of a present line, without frozen cycles
      if (model.out_res_new[p] && model.out_res_record[p] != null && model.out_res_record[p].present) begin
        int latency;
        latency = model.unfrozen_cycles - model.out_res_record[p].take_unfrozen;
        if (latency > present_latency_max) present_latency_max = latency;
        present_count++;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // AXI4-Lite checks, from the values of the current cycle
  // ------------------------------------------------------------------------

  // The cycles in which the slave raises its ready outputs are free, so they
  // are not predicted. The checks are that outputs move only at axil_clk
  // edges, that nothing is ready or valid after an edge that sampled the
  // reset, that bvalid rises exactly where the write takes effect, and that
  // read data is the register's value at the edge where rvalid rises.

  function void check_axil();
    logic [1:0] expected_resp;

    if (!(model.known && p_known)) return;

    // Slave outputs move only at axil_clk edges
    if (!p_phase) begin
      if (s_awready !== p_awready || s_wready !== p_wready || s_bvalid !== p_bvalid ||
          s_arready !== p_arready || s_rvalid !== p_rvalid ||
          (s_bvalid && s_bresp !== p_bresp) || (s_rvalid && (s_rdata !== p_rdata || s_rresp !== p_rresp))) begin
        fail("AXI4-Lite slave output changed in a cycle that did not follow an axil_clk edge");
      end
    end

    // Responses stay until taken, unless the edge reset the interface
    if (p_phase && p_aresetn) begin
      if (p_bvalid && !p_bready && (!s_bvalid || s_bresp !== p_bresp)) fail("bvalid or bresp changed before the response was taken");
      if (p_rvalid && !p_rready && (!s_rvalid || s_rdata !== p_rdata || s_rresp !== p_rresp)) fail("rvalid, rdata or rresp changed before the read data was taken");
    end

    // Quiet while s_axil_aresetn is low
    if (mon_reset_sampled) begin
      if (s_bvalid || s_rvalid) fail("bvalid or rvalid high while s_axil_aresetn is low");
      if (s_awready || s_wready || s_arready) fail("AXI4-Lite ready high after an edge that sampled s_axil_aresetn low");
    end

    // Write response, exactly at the edge where the write takes effect
    if (mon_b_pending) begin
      if (cyc < mon_b_cycle && s_bvalid) fail("bvalid rose before the write took effect");
      if (cyc == mon_b_cycle) begin
        if (mon_b_lost) begin
          if (s_bvalid) fail("bvalid rose although s_axil_aresetn reset the interface");
        end else begin
          if (!s_bvalid) fail($sformatf("bvalid expected at the edge after the write to %h was accepted", mon_effect_addr));
          if (s_bresp !== mon_b_resp) fail($sformatf("bresp of write to %h expected %0d seen %0d", mon_effect_addr, mon_b_resp, s_bresp));
          mon_writes_checked++;
        end
        mon_b_pending = 0;
      end
    end

    // Read data, the register's value at the edge where rvalid rose
    if (s_rvalid && !p_rvalid) begin
      logic [31:0] expected;
      logic [31:0] mask;
      if (!mon_ar_seen) fail("rvalid without an accepted read address");
      expected_resp = model.is_mapped(mon_ar_addr) ? 2'b00 : 2'b11;
      expected      = model.is_mapped(mon_ar_addr) ? reg_history[(cyc - 1) % 16][reg_index(mon_ar_addr)] : 32'd0;
      mask          = reg_mask(mon_ar_addr);
      if (s_rresp !== expected_resp) fail($sformatf("rresp of read %h expected %0d seen %0d", mon_ar_addr, expected_resp, s_rresp));
      if ((s_rdata & mask) !== (expected & mask)) begin
        fail($sformatf("read of register %h expected %h seen %h", mon_ar_addr, expected & mask, s_rdata & mask));
      end
      if (trace) $display("trace cycle %0d: read %h = %h", cyc, mon_ar_addr, s_rdata);
      mon_ar_seen     = 0;
      mon_rdata_known = 1;
      mon_reads_checked++;
    end
    if (!s_rvalid && mon_rdata_known && s_rdata !== p_rdata) fail("rdata changed while rvalid is low");
  endfunction

  // Handshakes at the axil_clk edge that ends this cycle
  function void monitor_axil_edge();
    if (!(model.known && s_phase && core_rst_n)) return;

    if (!s_axil_aresetn) begin
      // A transfer in progress is dropped; a write with both halves in still takes effect
      if (mon_r_pending) dropped_reads++;
      mon_r_pending     = 0;
      mon_aw_seen       = 0;
      mon_w_seen        = 0;
      mon_ar_seen       = 0;
      mon_rdata_known   = 0;
      mon_reset_sampled = 1;
      if (mon_b_pending && mon_b_cycle == cyc + 1) begin
        mon_b_lost = 1;
        lost_responses++;
      end
      return;
    end
    mon_reset_sampled = 0;

    if (s_axil_awvalid && s_awready) begin
      if (mon_aw_seen) fail("second write address accepted before the first write completed");
      mon_aw_seen = 1;
      mon_aw_addr = s_axil_awaddr;
    end
    if (s_axil_wvalid && s_wready) begin
      if (mon_w_seen) fail("second write data accepted before the first write completed");
      mon_w_seen = 1;
      mon_w_data = s_axil_wdata;
      mon_w_strb = s_axil_wstrb;
    end
    if (mon_aw_seen && mon_w_seen) begin
      mon_aw_seen             = 0;
      mon_w_seen              = 0;
      mon_effect_cycle        = cyc + 2;
      mon_effect_addr         = mon_aw_addr;
      mon_effect_data         = mon_w_data;
      mon_effect_strb         = mon_w_strb;
      mon_b_cycle             = cyc + 3;
      mon_b_resp              = model.is_mapped(mon_aw_addr) ? 2'b00 : 2'b11;
      mon_b_lost              = 0;
      mon_b_pending           = 1;
      mon_both_accepted_cycle = cyc;
    end
    if (s_rvalid && s_axil_rready) mon_r_pending = 0;
    if (s_axil_arvalid && s_arready) begin
      if (mon_r_pending) fail("second read address accepted before the first read completed");
      mon_r_pending         = 1;
      mon_ar_seen           = 1;
      mon_ar_addr           = s_axil_araddr;
      mon_ar_accepted_cycle = cyc;
    end
  endfunction

  // ------------------------------------------------------------------------
  // One cycle: sample and check, drive, step the model
  // ------------------------------------------------------------------------

  function void cycle_step();
    bit                         effect_now;
    bundle_t                    bd;
    logic [$bits(bundle_t)-1:0] raw_bundle;

    // Sample
    s_freeze     = core_freeze;
    s_desc_ready = desc_ready;
    s_phase      = axil_clk_phase;
    s_ret_ready  = '{mem_ret0_ready, mem_ret1_ready};
    s_req_valid  = '{mem_req0_valid, mem_req1_valid};
    s_req_addr   = '{mem_req0_addr, mem_req1_addr};
    s_req_tag    = '{mem_req0_tag, mem_req1_tag};
    s_res_valid  = '{res0_valid, res1_valid};
    s_res_err    = '{res0_err, res1_err};
    s_res_data   = '{res0_data, res1_data};
    s_awready    = s_axil_awready;
    s_wready     = s_axil_wready;
    s_bvalid     = s_axil_bvalid;
    s_bresp      = s_axil_bresp;
    s_arready    = s_axil_arready;
    s_rvalid     = s_axil_rvalid;
    s_rdata      = s_axil_rdata;
    s_rresp      = s_axil_rresp;

    if (trace && s_freeze != p_freeze) $display("trace cycle %0d: core_freeze %0d", cyc, s_freeze);
    p_freeze = s_freeze;
    check_outputs();
    check_axil();
    if (root_gate_faults.size() > 0) fail(root_gate_faults[0]);

    // Figures
    if (meas_active) begin
      meas_cycles++;
      for (int p = 0; p < 2; p++) begin
        if (s_res_valid[p] && !s_freeze) meas_reads++;
      end
      if (s_freeze) meas_freezes++;
    end

    // Register values seen in this cycle
    for (int r = 0; r < 9; r++) reg_history[cyc % 16][r] = model.reg_value(12'(4 * r));

    // Core reset; an AXI4-Lite write accepted before it never takes effect
    if (core_reset_left > 0) begin
      core_rst_n       = 1'b0;
      mon_effect_cycle = -1;
      mon_b_pending    = 0;
      mon_aw_seen      = 0;
      mon_w_seen       = 0;
      core_reset_left--;
      if (core_reset_left == 0) begin
        // s_axil_aresetn is held for two axil_clk edges after core_rst_n rises
        s_axil_aresetn         = 1'b0;
        aresetn_low_edges_left = 2;
      end
    end else begin
      core_rst_n = 1'b1;
    end

    // AXI4-Lite reset and master, right after an axil_clk edge
    if (p_phase && p_rst_n && model.known) begin
      axil.edge_seen(p_aresetn, p_awready, p_wready, p_bvalid, p_bresp,
                     p_arready, p_rvalid, p_rdata, p_rresp);
      if (!p_aresetn && aresetn_low_edges_left > 0) begin
        aresetn_low_edges_left--;
        if (aresetn_low_edges_left == 0) begin
          s_axil_aresetn = 1'b1;
          aresetn_kick   = 1;
        end
      end else if (aresetn_request > 0) begin
        s_axil_aresetn         = 1'b0;
        aresetn_low_edges_left = aresetn_request;
        aresetn_request        = 0;
      end
      if (aresetn_kick) begin
        // First transfer presented in the first cycle after the reset ends
        axil.edge_seen(1'b1, 1'b0, 1'b0, 1'b0, 2'b00, 1'b0, 1'b0, 32'd0, 2'b00);
        aresetn_kick = 0;
      end
    end
    s_axil_awvalid = axil.awvalid;
    s_axil_awaddr  = axil.awaddr;
    s_axil_wvalid  = axil.wvalid;
    s_axil_wdata   = axil.wdata;
    s_axil_wstrb   = axil.wstrb;
    s_axil_bready  = axil.bready;
    s_axil_arvalid = axil.arvalid;
    s_axil_araddr  = axil.araddr;
    s_axil_rready  = axil.rready;

    // Issue port: random values while frozen, because they must be ignored
    if (model.known && core_rst_n && !s_freeze && bundle_queue.size() > 0) begin
      bd = bundle_queue.pop_front();
      bundles_taken++;
    end else if (model.known && core_rst_n && !s_freeze) begin
      bd = '0;
    end else begin
      raw_bundle = $bits(bundle_t)'($urandom());
      bd         = raw_bundle;
    end
    core_iter        = bd.iter;
    core_loop_start  = bd.start;
    core_loop_end    = bd.finish;
    core_cons0_valid = bd.cons_valid[0];
    core_cons0_slot  = bd.cons_offset[0];
    core_cons1_valid = bd.cons_valid[1];
    core_cons1_slot  = bd.cons_offset[1];

    // Descriptor port
    if (desc_queue.size() > 0 && model.known && core_rst_n) begin
      desc_valid = 1'b1;
      desc_data  = desc_queue[0];
      if (s_desc_ready) begin
        void'(desc_queue.pop_front());
        descs_accepted++;
      end
    end else begin
      desc_valid = 1'b0;
      desc_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // Data memory
    mem.drive(cyc, core_rst_n, {s_ret_ready[1], s_ret_ready[0]});
    mem_req0_ready = mem.ready[0];
    mem_req1_ready = mem.ready[1];
    mem_ret0_valid = mem.ret_valid[0];
    mem_ret0_tag   = mem.ret_tag[0];
    mem_ret0_data  = mem.ret_data[0];
    mem_ret1_valid = mem.ret_valid[1];
    mem_ret1_tag   = mem.ret_tag[1];
    mem_ret1_data  = mem.ret_data[1];
    for (int c = 0; c < 2; c++) begin
      if (core_rst_n) mem.observe(cyc, c, s_req_valid[c], s_req_addr[c], s_req_tag[c]);
    end
    if (meas_active) begin
      for (int c = 0; c < 2; c++) begin
        if (mem.ret_valid[c] && s_ret_ready[c]) meas_writes++;
      end
    end

    monitor_axil_edge();
    effect_now = mon_effect_cycle == cyc;
    if (effect_now) begin
      model.schedule_write(mon_effect_addr, mon_effect_data, mon_effect_strb);
      mon_effect_cycle = -1;
    end

    // Model
    model.in_rst_n       = core_rst_n;
    model.in_bundle      = bd;
    model.in_desc_valid  = desc_valid;
    model.in_desc_data   = desc_data;
    model.in_req_ready   = {mem_req1_ready, mem_req0_ready};
    model.in_ret_valid   = {mem_ret1_valid, mem_ret0_valid};
    model.in_ret_tag[0]  = mem_ret0_tag;
    model.in_ret_tag[1]  = mem_ret1_tag;
    model.in_ret_data[0] = mem_ret0_data;
    model.in_ret_data[1] = mem_ret1_data;
    model.step();
    if (effect_now && {mon_effect_addr[11:2], 2'b00} == REG_FREEZE_CYCLES && s_freeze && model.ctrl[0]) begin
      counter_write_with_update++;
    end
    if (effect_now && {mon_effect_addr[11:2], 2'b00} == REG_ERROR_CAUSE && model.ev_errors != 0 &&
        (mon_effect_data[5:0] & model.error_cause) != 0) begin
      cause_clear_with_event++;
    end
    if (trace && (model.ev_stalls != 0 || model.ev_errors != 0)) begin
      $display("trace cycle %0d: %0d stalls, %0d errors, freeze %0d", cyc, model.ev_stalls, model.ev_errors, s_freeze);
    end

    // Idle by the gating rule, with GATE_EN set. Returns on the pins are
    // counted as work, although the rule does not name them.
    if (core_rst_n && model.known && model.ctrl[1] && !model.loop_active && model.quiet() &&
        !model.desc_pending && !desc_valid && bd == '0 && !mem_ret0_valid && !mem_ret1_valid &&
        mem.outstanding(0) == 0 && mem.outstanding(1) == 0) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
    root_gates_closed = idle_cycles >= GATE_SETTLE_CYCLES;
    if (root_gates_closed) closed_cycles++;

    if (poll_addr >= 0 && axil.idle() && model.known && s_axil_aresetn) begin
      void'(axil.push(1'b0, 12'(poll_addr), 32'd0, 4'h0));
    end

    // Values of this cycle, for the next
    p_phase   = s_phase;
    p_rst_n   = core_rst_n;
    p_aresetn = s_axil_aresetn;
    p_awready = s_awready;
    p_wready  = s_wready;
    p_bvalid  = s_bvalid;
    p_bresp   = s_bresp;
    p_arready = s_arready;
    p_rvalid  = s_rvalid;
    p_bready  = s_axil_bready;
    p_rready  = s_axil_rready;
    p_rdata   = s_rdata;
    p_rresp   = s_rresp;
    p_known   = model.known;

    if (cyc >= max_cycles) fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
    cyc++;
  endfunction

  // ------------------------------------------------------------------------
  // Run helpers
  // ------------------------------------------------------------------------

  task automatic tick();
    @(cycle_ev);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_ev);
  endtask

  task automatic push_bundle(bundle_t bd);
    bundle_queue.push_back(bd);
  endtask

  task automatic push_idle(int n);
    repeat (n) bundle_queue.push_back('0);
  endtask

  // One iteration: the first bundle carries core_iter, one consume per port per bundle
  task automatic push_iteration(bit with_iter, int ii, int offsets0 [$], int offsets1 [$]);
    for (int k = 0; k < ii; k++) begin
      bundle_t bd;
      bd      = '0;
      bd.iter = (k == 0) && with_iter;
      if (k < offsets0.size()) begin
        bd.cons_valid[0]  = 1'b1;
        bd.cons_offset[0] = 6'(offsets0[k]);
      end
      if (k < offsets1.size()) begin
        bd.cons_valid[1]  = 1'b1;
        bd.cons_offset[1] = 6'(offsets1[k]);
      end
      bundle_queue.push_back(bd);
    end
  endtask

  task automatic wait_bundles();
    while (bundle_queue.size() != 0 || model.b_active) tick();
  endtask

  task automatic push_desc(logic [127:0] d);
    desc_queue.push_back(d);
  endtask

  task automatic wait_descs();
    while (desc_queue.size() != 0) tick();
    wait_cycles(2);
  endtask

  task automatic wait_quiet();
    while (bundle_queue.size() != 0 || desc_queue.size() != 0 || !model.quiet() ||
           mem.outstanding(0) != 0 || mem.outstanding(1) != 0 || !(axil.idle() || poll_addr >= 0)) begin
      tick();
    end
    wait_cycles(4);
  endtask

  // A bundle issued exactly in cycle target, with nothing queued ahead of it
  task automatic issue_at(int target, bundle_t bd);
    if (bundle_queue.size() != 0) fail("issue_at with bundles still queued");
    while (cyc < target) tick();
    if (cyc != target) fail($sformatf("issue_at cycle %0d already passed", target));
    if (model.out_freeze) fail($sformatf("issue_at cycle %0d falls in a freeze", target));
    bundle_queue.push_back(bd);
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int number;
    number = axil.push(1'b1, addr, data, strb);
    while (!axil.finished(number)) tick();
    wait_cycles(2);
  endtask

  task automatic axil_read(logic [11:0] addr);
    int number;
    number = axil.push(1'b0, addr, 32'd0, 4'h0);
    while (!axil.finished(number)) tick();
  endtask

  task automatic read_counters();
    axil_read(REG_ERROR_COUNT);
    axil_read(REG_STALL_COUNT);
    axil_read(REG_FREEZE_CYCLES);
    axil_read(REG_ERROR_CAUSE);
    axil_read(REG_STATUS);
    axil_read(REG_STREAMS);
  endtask

  task automatic set_latency(int value);
    axil_write(REG_LATENCY, 32'(value));
  endtask

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    wait_cycles(cycles + 1);
    while (!s_axil_aresetn) tick();
    wait_cycles(2);
  endtask

  task automatic start_run();
    while (!(model.known && core_rst_n && s_axil_aresetn)) tick();
    wait_cycles(4);

    // Each of the four root gates carries exactly one probe
    if (watch_root_gates) begin
      string names [$];
      names = root_gates_seen.unique();
      if (root_gates_seen.size() != 4 || names.size() != 4) begin
        fail($sformatf("root clock gate probes: %0d bound on %0d gates, 4 expected", root_gates_seen.size(), names.size()));
      end
    end
  endtask

  task automatic finish_run();
    wait_quiet();
    if (checks_done == 0) fail("no output was checked");
    if (mismatches != 0) begin
      $display("BENCH FAIL %0d mismatches", mismatches);
      $finish;
    end
    if (watch_root_gates && closed_cycles == 0) fail("no idle cycle in which to check the root clock gates");
    if (root_gates_seen.size() > 0) begin
      $display("root clock gates watched: %0d, closed for %0d cycles", root_gates_seen.size(), closed_cycles);
    end
    if (present_count > 0) $display("FIGURE present_latency_cycles %0d", present_latency_max);
    $display("FIGURE cycles %0d", cyc);
    $display("checks: %0d cycles compared, %0d register reads, %0d register writes",
             checks_done, mon_reads_checked, mon_writes_checked);
    foreach (model.cases[name]) $display("case reached %0d times: %s", model.cases[name], name);
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

`include "tb/ldb_tb_runs.svh"

  // ------------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------------

  initial begin
    model = new(N_STREAMS);
    model.trace = $test$plusargs("trace_model");
    mem   = new();
    axil  = new();
    cyc                     = 0;
    bundles_taken           = 0;
    descs_accepted          = 0;
    core_reset_left         = 4;
    aresetn_low_edges_left  = 0;
    aresetn_request         = 0;
    aresetn_kick            = 0;
    mon_effect_cycle        = -1;
    mon_b_pending           = 0;
    mon_aw_seen             = 0;
    mon_w_seen              = 0;
    mon_ar_seen             = 0;
    mon_r_pending           = 0;
    mon_rdata_known         = 0;
    mon_reset_sampled       = 0;
    mon_reads_checked       = 0;
    mon_writes_checked      = 0;
    meas_active             = 0;
    meas_cycles             = 0;
    meas_reads              = 0;
    meas_writes             = 0;
    meas_freezes            = 0;
    mon_both_accepted_cycle = -1;
    mon_ar_accepted_cycle   = -1;
    mon_b_lost              = 0;
    present_latency_max     = 0;
    present_count           = 0;
    checks_done             = 0;
    mismatches              = 0;
    dropped_reads           = 0;
    lost_responses          = 0;
    failed                  = 0;
    idle_cycles             = 0;
    closed_cycles           = 0;
    counter_write_with_update = 0;
    cause_clear_with_event  = 0;
    p_known                 = 0;
    p_phase                 = 0;
    p_rst_n                 = 0;

    core_rst_n       = 1'b0;
    s_axil_aresetn   = 1'b0;
    core_iter        = 1'b0;
    core_loop_start  = 1'b0;
    core_loop_end    = 1'b0;
    core_cons0_valid = 1'b0;
    core_cons0_slot  = '0;
    core_cons1_valid = 1'b0;
    core_cons1_slot  = '0;
    desc_valid       = 1'b0;
    desc_data        = '0;
    mem_req0_ready   = 1'b0;
    mem_req1_ready   = 1'b0;
    mem_ret0_valid   = 1'b0;
    mem_ret0_tag     = '0;
    mem_ret0_data    = '0;
    mem_ret1_valid   = 1'b0;
    mem_ret1_tag     = '0;
    mem_ret1_data    = '0;
    s_axil_awvalid   = 1'b0;
    s_axil_awaddr    = '0;
    s_axil_wvalid    = 1'b0;
    s_axil_wdata     = '0;
    s_axil_wstrb     = '0;
    s_axil_bready    = 1'b0;
    s_axil_arvalid   = 1'b0;
    s_axil_araddr    = '0;
    s_axil_rready    = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;

    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = MAX_CYCLES_DEFAULT;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace            = $test$plusargs("trace");
    keep_going       = $test$plusargs("keep_going");
    watch_root_gates = $test$plusargs("watch_root_gates");
    if (!$value$plusargs("poll=%h", poll_addr)) poll_addr = -1;

    fork
      forever begin
        @(negedge core_clk);
        cycle_step();
        -> cycle_ev;
      end
    join_none

    case (test_name)
      "workload":        run_workload();
      "late_returns":    run_late_returns();
      "bypass":          run_bypass();
      "formats":         run_formats();
      "window_rule":     run_window_rule();
      "loop_boundaries": run_loop_boundaries();
      "errors":          run_errors();
      "registers":       run_registers();
      "resets":          run_resets();
      "idle":            run_idle();
      "random_loops":    run_random_loops();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // Wall-clock guard in simulated time, behind the cycle watchdog
  initial begin
    #(1ms);
    $display("BENCH FAIL time watchdog");
    $finish;
  end

endmodule
