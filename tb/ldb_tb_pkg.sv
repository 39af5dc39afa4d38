// ==========================================================================
// ldb_tb_pkg.sv
// Data memory, AXI4-Lite master and root gate watch
// ==========================================================================

package ldb_tb_pkg;

  import ldb_ref_model_pkg::*;

  function automatic line_t random_line();
    line_t line;
    for (int w = 0; w < 16; w++) line[32*w +: 32] = $urandom();
    return line;
  endfunction

  // ------------------------------------------------------------------------
  // Data memory: two channels, fixed or banked latency, error injection
  // ------------------------------------------------------------------------

  class ldb_tb_memory;

    typedef struct {
      logic [6:0]  tag;
      logic [47:0] addr;
      line_t       data;
      int          due;
      int          order;
      bit          injected;
    } entry_t;

    // Configuration
    int          latency [2];
    bit          banked [2];
    int          bank_base;
    int          bank_jitter;
    int          bank_busy;
    int          ready_percent [2];
    bit          ready_low [2];
    int          override [2][64];
    int          duplicate_delay [2];

    // State
    entry_t      pending [2][$];
    int          bank_free [8];
    int          order_counter;

    // Outputs of the current cycle
    bit          ready [2];
    bit          ret_valid [2];
    logic [6:0]  ret_tag [2];
    line_t       ret_data [2];

    // Requests dropped at core resets
    int          discarded_total;

    function new();
      for (int c = 0; c < 2; c++) begin
        latency[c]         = 20;
        banked[c]          = 0;
        ready_percent[c]   = 100;
        ready_low[c]       = 0;
        duplicate_delay[c] = 0;
        ret_valid[c]       = 0;
        ready[c]           = 0;
        for (int s = 0; s < 64; s++) override[c][s] = -1;
      end
      bank_base       = 16;
      bank_jitter     = 8;
      bank_busy       = 2;
      order_counter   = 0;
      discarded_total = 0;
      for (int k = 0; k < 8; k++) bank_free[k] = 0;
    endfunction

    function int bank_of(logic [47:0] addr);
      logic [2:0] bank;
      bank = addr[8:6] ^ addr[11:9] ^ addr[14:12] ^ addr[17:15] ^ addr[20:18];
      return int'(bank);
    endfunction

    function int outstanding(int c);
      return pending[c].size();
    endfunction

    function int due_of(int c, int slot);
      foreach (pending[c][k]) begin
        if (!pending[c][k].injected && pending[c][k].tag[5:0] == 6'(slot)) return pending[c][k].due;
      end
      return -1;
    endfunction

    function bit has_request(int c, logic [6:0] tag);
      foreach (pending[c][k]) begin
        if (!pending[c][k].injected && pending[c][k].tag == tag) return 1;
      end
      return 0;
    endfunction

    function void retime(int c, int slot, int due);
      foreach (pending[c][k]) begin
        if (!pending[c][k].injected && pending[c][k].tag[5:0] == 6'(slot)) pending[c][k].due = due;
      end
    endfunction

    function void retime_injected(int c, logic [6:0] tag, int due);
      foreach (pending[c][k]) begin
        if (pending[c][k].injected && pending[c][k].tag == tag) pending[c][k].due = due;
      end
    endfunction

    // A return that the block did not ask for
    function void inject(int c, logic [6:0] tag, int due);
      entry_t e;
      e.tag      = tag;
      e.addr     = '0;
      e.data     = random_line();
      e.due      = due;
      e.order    = order_counter++;
      e.injected = 1;
      pending[c].push_back(e);
    endfunction

    // A copy of an outstanding request's return with the other generation
    function bit inject_wrong_generation(int c, int due);
      foreach (pending[c][k]) begin
        if (!pending[c][k].injected) begin
          inject(c, pending[c][k].tag ^ 7'h40, due);
          return 1;
        end
      end
      return 0;
    endfunction

    // Returns of the cycle; called once per cycle before the requests are seen
    function void drive(int cycle, bit rst_n, bit [1:0] block_ready);
      if (!rst_n) begin
        // The data memory drops every accepted request and its return
        // queues while core_rst_n is low, so that no return from before
        // the reset can match a request of the restarted generation.
        for (int c = 0; c < 2; c++) begin
          discarded_total += pending[c].size();
          pending[c].delete();
          ready[c]     = 0;
          ret_valid[c] = 0;
        end
        for (int k = 0; k < 8; k++) bank_free[k] = 0;
        return;
      end
      for (int c = 0; c < 2; c++) begin
        int pick;
        ready[c]     = !ready_low[c] && (ready_percent[c] >= 100 || $urandom_range(99) < ready_percent[c]);
        ret_valid[c] = 0;
        ret_tag[c]   = 7'($urandom());
        ret_data[c]  = random_line();
        if (!block_ready[c]) continue;
        pick = -1;
        foreach (pending[c][k]) begin
          if (pending[c][k].due <= cycle) begin
            if (pick < 0 || pending[c][k].due < pending[c][pick].due ||
                (pending[c][k].due == pending[c][pick].due && pending[c][k].order < pending[c][pick].order)) begin
              pick = k;
            end
          end
        end
        if (pick >= 0) begin
          entry_t e;
          e            = pending[c][pick];
          ret_valid[c] = 1;
          ret_tag[c]   = e.tag;
          ret_data[c]  = e.data;
          pending[c].delete(pick);
          if (duplicate_delay[c] > 0 && !e.injected) begin
            e.due      = cycle + duplicate_delay[c];
            e.order    = order_counter++;
            e.injected = 1;
            pending[c].push_back(e);
            duplicate_delay[c] = 0;
          end
        end
      end
    endfunction

    // Requests of the cycle, with the ready driven by drive()
    function void observe(int cycle, int c, bit req_valid, logic [47:0] addr, logic [6:0] tag);
      entry_t e;
      int     slot;
      if (!(req_valid && ready[c])) return;
      slot       = int'(tag[5:0]);
      e.tag      = tag;
      e.addr     = addr;
      e.data     = random_line();
      e.order    = order_counter++;
      e.injected = 0;
      if (override[c][slot] >= 0) begin
        e.due = cycle + override[c][slot];
        override[c][slot] = -1;
      end else if (banked[c]) begin
        int bank;
        int start;
        bank            = bank_of(addr);
        start           = (bank_free[bank] > cycle) ? bank_free[bank] : cycle;
        bank_free[bank] = start + bank_busy;
        e.due           = start + bank_base + $urandom_range(bank_jitter);
      end else begin
        e.due = cycle + latency[c];
      end
      pending[c].push_back(e);
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // AXI4-Lite master on core_clk, enabled by axil_clk_phase
  // ------------------------------------------------------------------------

  class ldb_tb_axil_master;

    typedef struct {
      bit          write;
      logic [11:0] addr;
      logic [31:0] data;
      logic [3:0]  strb;
      int          number;
    } op_t;

    op_t         ops [$];
    op_t         current;
    bit          busy;
    bit          aw_done;
    bit          w_done;
    int          aw_delay;
    int          w_delay;

    // Outputs, changed only right after an axil_clk edge
    bit          awvalid;
    logic [11:0] awaddr;
    bit          wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    bit          bready;
    bit          arvalid;
    logic [11:0] araddr;
    bit          rready;

    // Holds the read data channel back, so that a read stays in progress
    bit          rready_hold;

    // Completion
    int          completed;
    int          aborted;
    int          pushed;
    int          finished_number;
    logic [1:0]  last_resp;
    logic [31:0] last_rdata;

    function new();
      busy            = 0;
      rready_hold     = 0;
      completed       = 0;
      aborted         = 0;
      pushed          = 0;
      finished_number = 0;
      awvalid   = 0;
      wvalid    = 0;
      bready    = 0;
      arvalid   = 0;
      rready    = 0;
      awaddr    = '0;
      araddr    = '0;
      wdata     = '0;
      wstrb     = '0;
    endfunction

    function int push(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      op_t op;
      op.write  = write;
      op.addr   = addr;
      op.data   = data;
      op.strb   = strb;
      op.number = ++pushed;
      ops.push_back(op);
      return op.number;
    endfunction

    function bit finished(int number);
      return finished_number >= number;
    endfunction

    function bit idle();
      return !busy && ops.size() == 0;
    endfunction

    // Called after each axil_clk edge with the values seen in the cycle it ended
    function void edge_seen(bit aresetn, bit awready, bit wready, bit bvalid, logic [1:0] bresp,
                            bit arready, bit rvalid, logic [31:0] rdata, logic [1:0] rresp);
      if (!aresetn) begin
        if (busy) begin
          aborted++;
          finished_number = current.number;
        end
        busy    = 0;
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        arvalid = 0;
        rready  = 0;
        return;
      end

      if (busy && current.write) begin
        if (awvalid && awready) begin
          awvalid = 0;
          aw_done = 1;
        end
        if (wvalid && wready) begin
          wvalid = 0;
          w_done = 1;
        end
        if (bvalid && bready) begin
          last_resp       = bresp;
          busy            = 0;
          bready          = 0;
          finished_number = current.number;
          completed++;
        end else begin
          if (!aw_done && !awvalid) begin
            if (aw_delay == 0) awvalid = 1;
            else aw_delay--;
          end
          if (!w_done && !wvalid) begin
            if (w_delay == 0) wvalid = 1;
            else w_delay--;
          end
          bready = $urandom_range(3) != 0;
        end
      end else if (busy) begin
        if (arvalid && arready) arvalid = 0;
        if (rvalid && rready) begin
          last_resp       = rresp;
          last_rdata      = rdata;
          busy            = 0;
          rready          = 0;
          finished_number = current.number;
          completed++;
        end else begin
          rready = !rready_hold && $urandom_range(3) != 0;
        end
      end

      if (!busy && ops.size() > 0) begin
        current = ops.pop_front();
        busy    = 1;
        if (current.write) begin
          aw_done  = 0;
          w_done   = 0;
          aw_delay = $urandom_range(2);
          w_delay  = $urandom_range(2);
          awaddr   = current.addr;
          wdata    = current.data;
          wstrb    = current.strb;
          awvalid  = aw_delay == 0;
          wvalid   = w_delay == 0;
          bready   = $urandom_range(1);
        end else begin
          araddr  = current.addr;
          arvalid = 1;
          rready  = !rready_hold && $urandom_range(1) != 0;
        end
      end
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Root clock gate watch
  // ------------------------------------------------------------------------

  // Set by the bench while the block is idle by the gating rule; read by the
  // gate probes, which exist only in builds that bind them
  bit    root_gates_closed = 0;
  string root_gates_seen [$];
  string root_gate_faults [$];

endpackage
