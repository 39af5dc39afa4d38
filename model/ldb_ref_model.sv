// ==========================================================================
// ldb_ref_model.sv
// Cycle reference model of Slothbear-LDB
// ==========================================================================

package ldb_ref_model_pkg;

  typedef logic [511:0] line_t;

  // ------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic            iter;
    logic            start;
    logic            finish;
    logic [1:0]      cons_valid;
    logic [1:0][5:0] cons_offset;
  } bundle_t;

  typedef struct packed {
    logic [3:0]  stream;
    logic [15:0] line;
    logic [5:0]  offset;
    logic [1:0]  size;
    logic        sgn;
    logic [1:0]  widen;
    logic        err;
  } tag_entry_t;

  typedef struct packed {
    logic [47:0] addr;
    logic [6:0]  tag;
    tag_entry_t  info;
  } request_t;

  typedef enum int {
    CLASS_NONE  = 0,
    CLASS_STALL = 1,
    CLASS_EARLY = 2,
    CLASS_VOID  = 3
  } class_t;

  // Error cause bits
  localparam int CAUSE_DESC      = 0;
  localparam int CAUSE_RETURN    = 1;
  localparam int CAUSE_OVERWRITE = 2;
  localparam int CAUSE_EARLY     = 3;
  localparam int CAUSE_WRAP      = 4;
  localparam int CAUSE_VOID      = 5;

  // Register addresses
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_LATENCY       = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_ERROR_COUNT   = 12'h010;
  localparam logic [11:0] REG_STALL_COUNT   = 12'h014;
  localparam logic [11:0] REG_FREEZE_CYCLES = 12'h018;
  localparam logic [11:0] REG_ERROR_CAUSE   = 12'h01C;
  localparam logic [11:0] REG_STREAMS       = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4C44_4201;

  // ------------------------------------------------------------------------
  // Read-out formatting
  // ------------------------------------------------------------------------

  function automatic line_t format_line(line_t line, tag_entry_t info);
    line_t       rotated;
    line_t       result;
    int          bytes;
    int          factor;
    logic [63:0] element;
    rotated = '0;
    for (int j = 0; j < 64; j++) begin
      rotated[8*j +: 8] = line[8*((j + int'(info.offset)) % 64) +: 8];
    end
    if (info.widen == 2'd0) begin
      return rotated;
    end
    bytes  = 1 << info.size;
    factor = 1 << info.widen;
    result = '0;
    for (int e = 0; e < 64 / (bytes * factor); e++) begin
      element = '0;
      for (int b = 0; b < bytes; b++) begin
        element[8*b +: 8] = rotated[8*(e*bytes + b) +: 8];
      end
      if (info.sgn && element[8*bytes - 1]) begin
        for (int b = bytes; b < 8; b++) begin
          element[8*b +: 8] = 8'hFF;
        end
      end
      for (int b = 0; b < bytes * factor; b++) begin
        result[8*(e*bytes*factor + b) +: 8] = element[8*b +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data,
                                                logic [3:0] strb);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    return value;
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] value, int increment);
    longint sum;
    sum = longint'(value) + longint'(increment);
    if (sum > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
    return sum[31:0];
  endfunction

  // ------------------------------------------------------------------------
  // Result of one consume
  // ------------------------------------------------------------------------

  class result_record;
    line_t data;
    bit    err;
    bit    filled;
    bit    present;
    bit    void_consume;
    int    port;
    int    slot;
    int    take_cycle;
    int    take_unfrozen;
  endclass

  // ------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------

  class ldb_ref_model;

    int n_streams;

    // Inputs of the cycle being stepped
    bit                in_rst_n;
    bundle_t           in_bundle;
    bit                in_desc_valid;
    logic [127:0]      in_desc_data;
    bit   [1:0]        in_req_ready;
    bit   [1:0]        in_ret_valid;
    logic [1:0][6:0]   in_ret_tag;
    line_t             in_ret_data [2];

    // Predicted outputs of the next cycle
    bit                known;
    bit                out_freeze;
    bit                out_desc_ready;
    bit                out_phase;
    bit   [1:0]        out_ret_ready;
    bit   [1:0]        out_req_valid;
    logic [47:0]       out_req_addr [2];
    logic [6:0]        out_req_tag [2];
    bit   [1:0]        out_req_known;
    bit   [1:0]        out_res_valid;
    bit   [1:0]        out_res_known;
    bit                out_res_err [2];
    line_t             out_res_data [2];
    result_record      out_res_record [2];
    bit                out_res_new [2];

    // Cycle bookkeeping
    int                cycle;
    int                unfrozen_cycles;
    bit                reset_tail;

    // Loop state
    bit                gen;
    int                iteration;
    bit                loop_active;

    // Slot state
    bit                presence [2][64];
    bit                reserved [2][64];
    bit                reserved_gen [2][64];
    bit                accepted [2][64];
    bit                stale [2][64];
    int                accept_cycle [2][64];
    tag_entry_t        tag_entry [2][64];
    line_t             staged [2][64];

    // Streams
    bit                configured [16];
    bit                armed [16];
    logic [47:0]       st_start [16];
    logic [31:0]       st_stride [16];
    int                st_count [16];
    int                st_offset [16];
    int                st_depth [16];
    logic [1:0]        st_size [16];
    bit                st_sgn [16];
    logic [1:0]        st_widen [16];
    int                st_port [16];
    int                next_line [16];
    logic [47:0]       next_addr [16];
    bit                next_wrap [16];

    // Descriptor accepted in the previous cycle
    bit                desc_pending;
    bit                desc_pending_killed;
    logic [127:0]      desc_pending_data;

    // Request registers: entry 0 is the output register, entry 1 the skid
    request_t          queue [2][$];
    int                rr_last [2];

    // Bundle being completed
    bit                b_active;
    bundle_t           b;
    bit                b_start_done;
    bit   [1:0]        b_done;
    bit   [1:0]        b_looked;
    bit   [1:0]        b_void;
    int                b_slot [2];
    int                b_base;
    class_t            b_class [2];
    result_record      b_record [2];

    // Read-out pipeline, stage 4 drives the result bus
    result_record      stage [2][5];

    // Registers
    logic [31:0]       ctrl;
    logic [31:0]       latency;
    logic [31:0]       error_count;
    logic [31:0]       stall_count;
    logic [31:0]       freeze_cycles;
    logic [5:0]        error_cause;

    // Register write that takes effect at the end of the stepped cycle
    bit                write_pending;
    logic [11:0]       write_addr;
    logic [31:0]       write_data;
    logic [3:0]        write_strb;

    // Scenario counts, so that a run can show it reached its case
    int                bypass_consumes;
    int                void_consumes;
    int                overwrites;
    int                held_starts;
    int                format_seen [64];
    int                offset_seen [64];
    int                cases [string];
    bit                trace;

    // Events of the last stepped cycle, for the bench
    int                ev_stalls;
    int                ev_errors;

    function void saw(string name);
      if (cases.exists(name)) cases[name]++;
      else cases[name] = 1;
    endfunction

    function new(int n_streams_value);
      n_streams       = n_streams_value;
      known           = 0;
      cycle           = 0;
      unfrozen_cycles = 0;
      bypass_consumes = 0;
      void_consumes   = 0;
      overwrites      = 0;
      held_starts     = 0;
      trace           = 0;
      for (int k = 0; k < 64; k++) begin
        format_seen[k] = 0;
        offset_seen[k] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        out_res_record[p] = null;
        out_res_new[p]    = 0;
        b_record[p]       = null;
        for (int k = 0; k < 5; k++) stage[p][k] = null;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Register access from the bench
    // ----------------------------------------------------------------------

    function void schedule_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      write_pending = 1;
      write_addr    = addr;
      write_data    = data;
      write_strb    = strb;
    endfunction

    function bit is_mapped(logic [11:0] addr);
      return addr[11:2] <= 10'd8;
    endfunction

    function logic [31:0] status_value();
      logic [31:0] value;
      value    = '0;
      value[0] = loop_active;
      value[1] = gen;
      value[2] = out_freeze;
      value[3] = port_busy(0);
      value[4] = port_busy(1);
      return value;
    endfunction

    function logic [31:0] streams_value();
      logic [31:0] value;
      value = '0;
      for (int j = 0; j < 16; j++) begin
        value[j]      = configured[j];
        value[16 + j] = armed[j];
      end
      return value;
    endfunction

    // Value seen by a read in the current cycle
    function logic [31:0] reg_value(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        REG_ID:            return ID_VALUE;
        REG_CTRL:          return ctrl;
        REG_LATENCY:       return latency;
        REG_STATUS:        return status_value();
        REG_ERROR_COUNT:   return error_count;
        REG_STALL_COUNT:   return stall_count;
        REG_FREEZE_CYCLES: return freeze_cycles;
        REG_ERROR_CAUSE:   return {26'd0, error_cause};
        REG_STREAMS:       return streams_value();
        default:           return '0;
      endcase
    endfunction

    function void apply_write();
      case ({write_addr[11:2], 2'b00})
        REG_CTRL:          ctrl          = merge_strobes(ctrl, write_data, write_strb) & 32'h3;
        REG_LATENCY:       latency       = merge_strobes(latency, write_data, write_strb) & 32'hFF;
        REG_ERROR_COUNT:   error_count   = merge_strobes(error_count, write_data, write_strb);
        REG_STALL_COUNT:   stall_count   = merge_strobes(stall_count, write_data, write_strb);
        REG_FREEZE_CYCLES: freeze_cycles = merge_strobes(freeze_cycles, write_data, write_strb);
        default: ;
      endcase
    endfunction

    // ERROR_CAUSE clears happen before the new events of the same cycle set bits
    function void apply_cause_clear();
      logic [31:0] mask;
      if (!write_pending) return;
      if ({write_addr[11:2], 2'b00} != REG_ERROR_CAUSE) return;
      mask = merge_strobes(32'd0, write_data, write_strb);
      error_cause = error_cause & ~mask[5:0];
    endfunction

    // ----------------------------------------------------------------------
    // Queries
    // ----------------------------------------------------------------------

    function bit port_busy(int p);
      for (int s = 0; s < 64; s++) begin
        if (reserved[p][s]) return 1;
      end
      return 0;
    endfunction

    function bit any_reserved_with_gen(bit g);
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 64; s++) begin
          if (reserved[p][s] && reserved_gen[p][s] == g) return 1;
        end
      end
      return 0;
    endfunction

    function bit quiet();
      if (b_active || port_busy(0) || port_busy(1)) return 0;
      for (int p = 0; p < 2; p++) begin
        if (queue[p].size() != 0) return 0;
        for (int k = 0; k < 5; k++) begin
          if (stage[p][k] != null) return 0;
        end
      end
      return 1;
    endfunction

    function bit pipeline_empty();
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 5; k++) begin
          if (stage[p][k] != null) return 0;
        end
      end
      return !b_active;
    endfunction

    function int count_configured();
      int n;
      n = 0;
      for (int j = 0; j < 16; j++) n += configured[j];
      return n;
    endfunction

    // ----------------------------------------------------------------------
    // Descriptor check
    // ----------------------------------------------------------------------

    function bit descriptor_passes(logic [127:0] d);
      int stream;
      int count;
      int offset;
      int depth;
      int size;
      int widen;
      int port;
      stream = int'(d[117:114]);
      count  = int'(d[95:80]);
      offset = int'(d[101:96]);
      depth  = int'(d[107:102]) + 1;
      size   = int'(d[109:108]);
      widen  = int'(d[112:111]);
      port   = int'(d[113]);
      if (stream >= n_streams) return 0;
      if (configured[stream]) return 0;
      if (count == 0) return 0;
      if (offset + depth > 64) return 0;
      if (widen == 3) return 0;
      if (size + widen > 3) return 0;
      if (d[127:118] != '0) return 0;
      for (int j = 0; j < 16; j++) begin
        if (configured[j] && st_port[j] == port) begin
          if (offset < st_offset[j] + st_depth[j] && st_offset[j] < offset + depth) return 0;
        end
      end
      return 1;
    endfunction

    function void configure(logic [127:0] d);
      int j;
      j = int'(d[117:114]);
      configured[j] = 1;
      armed[j]      = 0;
      st_start[j]   = d[47:0];
      st_stride[j]  = d[79:48];
      st_count[j]   = int'(d[95:80]);
      st_offset[j]  = int'(d[101:96]);
      st_depth[j]   = int'(d[107:102]) + 1;
      st_size[j]    = d[109:108];
      st_sgn[j]     = d[110];
      st_widen[j]   = d[112:111];
      st_port[j]    = int'(d[113]);
    endfunction

    function void arm(int j);
      armed[j]     = 1;
      next_line[j] = 0;
      next_addr[j] = st_start[j];
      next_wrap[j] = 0;
    endfunction

    function void advance_stream(int j);
      longint sum;
      sum = longint'(next_addr[j]) + longint'($signed(st_stride[j]));
      next_wrap[j] = (sum < 0) || (sum >= (64'd1 << 48));
      next_addr[j] = sum[47:0];
      next_line[j]++;
    endfunction

    // ----------------------------------------------------------------------
    // Requests
    // ----------------------------------------------------------------------

    function int slot_of(int j, int k);
      return (st_offset[j] + k) % 64;
    endfunction

    function bit eligible(int j, int p);
      if (!armed[j] || st_port[j] != p) return 0;
      if (next_line[j] >= st_count[j]) return 0;
      if (next_line[j] >= iteration + st_depth[j]) return 0;
      if (reserved[p][slot_of(j, next_line[j])]) return 0;
      return 1;
    endfunction

    function int arbitrate(int p);
      for (int k = 1; k <= n_streams; k++) begin
        int j;
        j = (rr_last[p] + k) % n_streams;
        if (eligible(j, p)) return j;
      end
      return -1;
    endfunction

    // Will an armed stream of the port request the line of slot s; the window
    // is the one at iteration i, and lines below i were skipped at advances
    function bit will_request(int p, int s, bit after_start, int lookup_iteration);
      for (int j = 0; j < 16; j++) begin
        int i;
        int d;
        int k;
        int first;
        if (after_start) begin
          if (!configured[j]) continue;
          i     = 0;
          first = 0;
        end else begin
          if (!armed[j]) continue;
          i     = lookup_iteration;
          first = next_line[j] > i ? next_line[j] : i;
        end
        if (st_port[j] != p) continue;
        d = ((s - st_offset[j] - i) % 64 + 64) % 64;
        if (d >= st_depth[j]) continue;
        k = i + d;
        if (k < st_count[j] && k >= first) return 1;
      end
      return 0;
    endfunction

    // A stale request, or one on a slot released in this cycle, is neither
    // queued nor outstanding with the current generation
    function class_t classify(int p, int s, bit after_start, bit released_now, int lookup_iteration);
      if (!after_start && !released_now && reserved[p][s] && reserved_gen[p][s] == gen && !stale[p][s]) begin
        int age;
        if (!accepted[p][s]) return CLASS_STALL;
        age = (cycle - accept_cycle[p][s]) & 16'hFFFF;
        return (age >= int'(latency[7:0])) ? CLASS_STALL : CLASS_EARLY;
      end
      return will_request(p, s, after_start, lookup_iteration) ? CLASS_EARLY : CLASS_VOID;
    endfunction

    // ----------------------------------------------------------------------
    // Reset
    // ----------------------------------------------------------------------

    function void reset_state();
      known          = 1;
      reset_tail     = 1;
      gen            = 0;
      iteration      = 0;
      loop_active    = 0;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 64; s++) begin
          presence[p][s]     = 0;
          reserved[p][s]     = 0;
          reserved_gen[p][s] = 0;
          accepted[p][s]     = 0;
          stale[p][s]        = 0;
          accept_cycle[p][s] = 0;
        end
        queue[p].delete();
        rr_last[p] = n_streams - 1;
        for (int k = 0; k < 5; k++) stage[p][k] = null;
        b_record[p]        = null;
        out_res_record[p]  = null;
        out_res_new[p]     = 0;
      end
      for (int j = 0; j < 16; j++) begin
        configured[j] = 0;
        armed[j]      = 0;
      end
      desc_pending        = 0;
      desc_pending_killed = 0;
      b_active            = 0;
      ctrl                = 32'h3;
      latency             = 32'h14;
      error_count         = 0;
      stall_count         = 0;
      freeze_cycles       = 0;
      error_cause         = 0;
      write_pending       = 0;
      out_freeze          = 1;
      out_desc_ready      = 0;
      out_ret_ready       = 2'b00;
      out_req_valid       = 2'b00;
      out_req_known       = 2'b00;
      out_res_valid       = 2'b00;
      out_res_known       = 2'b00;
      out_phase           = 0;
      ev_stalls           = 0;
      ev_errors           = 0;
    endfunction

    // ----------------------------------------------------------------------
    // One core_clk cycle
    // ----------------------------------------------------------------------

    function void step();
      bit           cur_freeze;
      int           err_events [6];
      int           stalls;
      bit           cfg_now;
      bit           ret_clear [2];
      bit           ret_write [2];
      int           ret_slot [2];
      bit           took;
      bit           start_now;
      bit           completed;
      bit           consume_clear [2];
      int           consume_slot [2];
      int           grant_stream [2];
      request_t     grant_request [2];
      bit           desc_accept;
      int           total_errors;
      bit           advance;
      bit           released [2][64];

      out_res_new = '{0, 0};
      ev_stalls   = 0;
      ev_errors = 0;

      if (!in_rst_n) begin
        reset_state();
        cycle++;
        return;
      end

      // Nothing is predicted before the first reset
      if (!known) begin
        cycle++;
        return;
      end

      // First cycle with core_rst_n high: outputs still at reset values, inputs ignored
      if (reset_tail) begin
        reset_tail     = 0;
        write_pending  = 0;
        out_freeze     = 0;
        out_desc_ready = 1;
        out_ret_ready  = 2'b11;
        out_phase      = 1;
        cycle++;
        return;
      end

      cur_freeze = out_freeze;
      for (int e = 0; e < 6; e++) err_events[e] = 0;
      stalls = 0;

      // Descriptor check
      cfg_now = 0;
      if (desc_pending) begin
        if (!descriptor_passes(desc_pending_data)) begin
          err_events[CAUSE_DESC]++;
        end else if (!desc_pending_killed) begin
          cfg_now = 1;
        end
      end

      // The new stream is configured at the end of this cycle. Nothing below
      // reads it before then except the arming by a loop start, which must see it.
      if (cfg_now) configure(desc_pending_data);

      // Issue bundle
      took          = 0;
      start_now     = 0;
      completed     = 0;
      consume_clear = '{0, 0};
      consume_slot  = '{-1, -1};
      if (!cur_freeze) begin
        took         = 1;
        b            = in_bundle;
        b_base       = b.start ? 0 : ((iteration + int'(b.iter)) % 64);
        b_active     = 1;
        b_start_done = 0;
        b_done       = 2'b00;
        b_looked     = 2'b00;
        b_void       = 2'b00;
        for (int p = 0; p < 2; p++) begin
          b_class[p]  = CLASS_NONE;
          b_slot[p]   = -1;
          b_record[p] = null;
          if (b.cons_valid[p]) begin
            b_record[p]               = new();
            b_record[p].port          = p;
            b_record[p].take_cycle    = cycle;
            b_record[p].take_unfrozen = unfrozen_cycles;
          end
        end
      end

      // A core_iter advances when its bundle is taken and releases the slot
      // that leaves each armed stream's window
      advance = took && b.iter && !b.start;
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 64; r++) released[p][r] = 0;
      end
      if (advance) begin
        for (int j = 0; j < 16; j++) begin
          if (armed[j]) begin
            int p;
            int r;
            p = st_port[j];
            r = (st_offset[j] + iteration) % 64;
            released[p][r] = 1;
            if (presence[p][r] || (reserved[p][r] && reserved_gen[p][r] == gen && !stale[p][r])) begin
              err_events[CAUSE_OVERWRITE]++;
              overwrites++;
              saw("released slot with its line present, queued or outstanding");
            end
          end
        end
      end

      // Returns
      for (int p = 0; p < 2; p++) begin
        ret_clear[p] = 0;
        ret_write[p] = 0;
        ret_slot[p]  = -1;
        if (in_ret_valid[p] && out_ret_ready[p]) begin
          bit g;
          int s;
          g = in_ret_tag[p][6];
          s = int'(in_ret_tag[p][5:0]);
          if (reserved[p][s] && accepted[p][s] && reserved_gen[p][s] == g) begin
            ret_clear[p] = 1;
            ret_slot[p]  = s;
            if (g == gen && !stale[p][s] && !released[p][s]) ret_write[p] = 1;
            else if (g == gen) saw("stale return dropped");
          end else begin
            err_events[CAUSE_RETURN]++;
            if (reserved[p][s] && !accepted[p][s]) saw("return to a slot queued but not accepted");
          end
        end
      end

      if (b_active) begin
        bit lookup_ok;
        int base_eff;

        // Classification from the previous cycle's lookup
        for (int p = 0; p < 2; p++) begin
          case (b_class[p])
            CLASS_STALL: stalls++;
            CLASS_EARLY: err_events[CAUSE_EARLY]++;
            CLASS_VOID: begin
              err_events[CAUSE_VOID]++;
              void_consumes++;
              b_done[p] = 1;
              b_void[p] = 1;
            end
            default: ;
          endcase
          b_class[p] = CLASS_NONE;
        end

        if (b.start && !b_start_done) begin
          if (!any_reserved_with_gen(!gen)) start_now = 1;
          else held_starts++;
          if (start_now && (ret_write[0] || ret_write[1])) saw("current-generation return in the cycle of a loop start");
          if (start_now && b.cons_valid != 0) saw("consume in a loop-start bundle");
          if (start_now && b.finish) saw("loop start and end in one bundle");
        end
        lookup_ok = !b.start || b_start_done || start_now;
        base_eff  = b_base;

        if (lookup_ok) begin
          for (int p = 0; p < 2; p++) begin
            if (b.cons_valid[p] && !b_done[p]) begin
              int s;
              bit present;
              s       = (base_eff + int'(b.cons_offset[p])) % 64;
              // Absent after a start in this cycle, on a slot this bundle
              // releases, and while no loop is active
              present = !start_now && loop_active && !(took && released[p][s]) &&
                        (presence[p][s] || (ret_write[p] && ret_slot[p] == s));
              if (!loop_active && presence[p][s]) saw("consume of a present line while no loop is active");
              if (took && released[p][s]) saw("consume of a slot its own bundle releases");
              if (took && released[p][s] && ret_clear[p] && ret_slot[p] == s) saw($sformatf("return on the pins at a consume of its released slot, port %0d", p));
              if (present) begin
                b_done[p] = 1;
                if (!b_looked[p]) b_record[p].present = 1;
                if (!presence[p][s]) saw($sformatf("consume found on the return pins, port %0d", p));
              end else if (!b_looked[p]) begin
                b_class[p] = classify(p, s, start_now, took && released[p][s],
                                      took ? iteration + int'(advance) : iteration);
              end
              b_looked[p] = 1;
              b_slot[p]   = s;
              b_record[p].slot = s;
            end
          end
        end

        completed = lookup_ok && ((b_done & b.cons_valid) == b.cons_valid);
        if (trace) begin
          $display("model %0d: bundle iter %0d start %0d end %0d cons %b offsets %0d %0d, slots %0d %0d, done %b, start_now %0d, class %0d %0d, completed %0d, took %0d",
                   cycle, b.iter, b.start, b.finish, b.cons_valid, b.cons_offset[0], b.cons_offset[1],
                   b_slot[0], b_slot[1], b_done, start_now, b_class[0], b_class[1], completed, took);
        end
        if (!completed) begin
          for (int p = 0; p < 2; p++) begin
            if (b_done[p] && ret_write[p] && ret_slot[p] == b_slot[p]) saw("consume found on the pins in a held bundle");
          end
        end
        if (completed) begin
          for (int p = 0; p < 2; p++) begin
            if (b.cons_valid[p]) begin
              result_record r;
              r = b_record[p];
              if (b_void[p]) begin
                r.data         = '0;
                r.err          = 1;
                r.void_consume = 1;
              end else begin
                line_t line;
                int    s;
                s    = b_slot[p];
                line = (ret_write[p] && ret_slot[p] == s) ? in_ret_data[p] : staged[p][s];
                if (ret_write[p] && ret_slot[p] == s) bypass_consumes++;
                format_seen[{tag_entry[p][s].size, tag_entry[p][s].widen, tag_entry[p][s].sgn}]++;
                offset_seen[tag_entry[p][s].offset]++;
                r.data           = format_line(line, tag_entry[p][s]);
                r.err            = tag_entry[p][s].err;
                consume_clear[p] = 1;
                consume_slot[p]  = s;
              end
              r.filled = 1;
            end
          end
          b_active = 0;
        end
      end

      // Request registers: acceptance, then a grant into a free entry
      for (int p = 0; p < 2; p++) begin
        bit room;
        room             = queue[p].size() <= 1;
        grant_stream[p]  = -1;
        if (room) grant_stream[p] = arbitrate(p);
        if (grant_stream[p] >= 0) begin
          int j;
          int s;
          j = grant_stream[p];
          s = slot_of(j, next_line[j]);
          grant_request[p].addr        = {next_addr[j][47:6], 6'd0};
          grant_request[p].tag         = {gen, 6'(s)};
          grant_request[p].info.stream = 4'(j);
          grant_request[p].info.line   = 16'(next_line[j]);
          grant_request[p].info.offset = next_addr[j][5:0];
          grant_request[p].info.size   = st_size[j];
          grant_request[p].info.sgn    = st_sgn[j];
          grant_request[p].info.widen  = st_widen[j];
          grant_request[p].info.err    = next_wrap[j];
          if (presence[p][s]) begin
            err_events[CAUSE_OVERWRITE]++;
            overwrites++;
          end
          if (next_wrap[j]) err_events[CAUSE_WRAP]++;
        end
      end

      // ------------------------------------------------------------------
      // State updates at the end of the cycle
      // ------------------------------------------------------------------

      for (int p = 0; p < 2; p++) begin
        if (grant_stream[p] >= 0 && consume_clear[p] && consume_slot[p] == int'(grant_request[p].tag[5:0])) begin
          saw("request queued and consume of one slot at one edge");
        end
        if (grant_stream[p] >= 0 && queue[p].size() == 1 && !in_req_ready[p]) saw("request into the skid entry");
        if (ret_clear[p] && !ret_write[p]) saw("old-generation return dropped");
      end
      if (completed && b.finish && b_looked != 0 && !took) saw("loop end in a freezing bundle");
      if (desc_pending && desc_pending_killed) saw("descriptor accepted with the loop end");

      if (trace) begin
        for (int p = 0; p < 2; p++) begin
          if (grant_stream[p] >= 0) $display("model %0d: grant port %0d stream %0d tag %h", cycle, p, grant_stream[p], grant_request[p].tag);
          if (in_ret_valid[p] && out_ret_ready[p]) $display("model %0d: return port %0d tag %h write %0d clear %0d", cycle, p, in_ret_tag[p], ret_write[p], ret_clear[p]);
        end
        if (desc_pending) $display("model %0d: descriptor stream %0d configures %0d: port %0d offset %0d depth %0d count %0d stride %0d", cycle, desc_pending_data[117:114], cfg_now, desc_pending_data[113], desc_pending_data[101:96], desc_pending_data[107:102] + 1, desc_pending_data[95:80], $signed(desc_pending_data[79:48]));
      end

      // Acceptance on the channels
      for (int p = 0; p < 2; p++) begin
        if (queue[p].size() > 0 && in_req_ready[p]) begin
          request_t r;
          int s;
          r = queue[p].pop_front();
          s = int'(r.tag[5:0]);
          accepted[p][s]     = 1;
          accept_cycle[p][s] = cycle;
          tag_entry[p][s]    = r.info;
        end
      end

      // Returns
      for (int p = 0; p < 2; p++) begin
        if (ret_clear[p]) begin
          reserved[p][ret_slot[p]] = 0;
          accepted[p][ret_slot[p]] = 0;
          stale[p][ret_slot[p]]    = 0;
        end
        if (ret_write[p]) begin
          staged[p][ret_slot[p]]   = in_ret_data[p];
          presence[p][ret_slot[p]] = 1;
        end
      end

      // Consumes
      for (int p = 0; p < 2; p++) begin
        if (consume_clear[p]) presence[p][consume_slot[p]] = 0;
      end

      // Grants
      for (int p = 0; p < 2; p++) begin
        if (grant_stream[p] >= 0) begin
          int j;
          int s;
          j = grant_stream[p];
          s = int'(grant_request[p].tag[5:0]);
          if (released[p][s]) saw("request queued at the edge that releases its slot");
          queue[p].push_back(grant_request[p]);
          reserved[p][s]     = 1;
          reserved_gen[p][s] = gen;
          accepted[p][s]     = 0;
          stale[p][s]        = 0;
          presence[p][s]     = 0;
          rr_last[p]         = j;
          advance_stream(j);
        end
      end

      // Releases, skipped lines and the advance of the iteration count
      if (advance) begin
        for (int p = 0; p < 2; p++) begin
          for (int r = 0; r < 64; r++) begin
            if (released[p][r]) begin
              presence[p][r] = 0;
              if (reserved[p][r] && reserved_gen[p][r] == gen) stale[p][r] = 1;
            end
          end
        end
        for (int j = 0; j < 16; j++) begin
          if (armed[j] && next_line[j] == iteration) begin
            advance_stream(j);
            saw("line skipped at an advance");
          end
        end
        iteration++;
      end

      // Loop start
      if (start_now) begin
        b_start_done = 1;
        iteration    = 0;
        gen          = !gen;
        loop_active  = 1;
        for (int p = 0; p < 2; p++) begin
          for (int s = 0; s < 64; s++) presence[p][s] = 0;
        end
        for (int j = 0; j < 16; j++) begin
          if (configured[j]) arm(j);
        end
      end

      // Bundle completion
      if (completed) begin
        if (b.finish) begin
          for (int j = 0; j < 16; j++) begin
            configured[j] = 0;
            armed[j]      = 0;
          end
          loop_active = 0;
        end
      end

      // Descriptor acceptance
      desc_accept = in_desc_valid && out_desc_ready;
      desc_pending        = desc_accept;
      desc_pending_data   = in_desc_data;
      desc_pending_killed = desc_accept && completed && b.finish;

      // Counters and causes
      total_errors = 0;
      for (int e = 0; e < 6; e++) total_errors += err_events[e];
      apply_cause_clear();
      for (int e = 0; e < 6; e++) begin
        if (err_events[e] != 0) error_cause[e] = 1;
      end
      if (ctrl[0]) begin
        error_count = saturating_add(error_count, total_errors);
        stall_count = saturating_add(stall_count, stalls);
        if (cur_freeze) freeze_cycles = saturating_add(freeze_cycles, 1);
      end
      if (write_pending) apply_write();
      write_pending = 0;
      ev_stalls = stalls;
      ev_errors = total_errors;

      // Read-out pipeline advances only on cycles without a freeze
      if (!cur_freeze) begin
        unfrozen_cycles++;
        for (int p = 0; p < 2; p++) begin
          for (int k = 4; k > 0; k--) stage[p][k] = stage[p][k-1];
          stage[p][0] = (took && b.cons_valid[p]) ? b_record[p] : null;
          if (stage[p][4] != null) begin
            out_res_valid[p]  = 1;
            out_res_known[p]  = 1;
            out_res_data[p]   = stage[p][4].data;
            out_res_err[p]    = stage[p][4].err;
            out_res_record[p] = stage[p][4];
            out_res_new[p]    = 1;
          end else begin
            out_res_valid[p]  = 0;
            out_res_record[p] = null;
          end
        end
      end

      // Outputs of the next cycle
      out_freeze     = b_active;
      out_desc_ready = !desc_accept && !b_active;
      out_ret_ready  = 2'b11;
      out_phase      = !out_phase;
      for (int p = 0; p < 2; p++) begin
        out_req_valid[p] = queue[p].size() > 0;
        if (out_req_valid[p]) begin
          out_req_addr[p]  = queue[p][0].addr;
          out_req_tag[p]   = queue[p][0].tag;
          out_req_known[p] = 1;
        end
      end
      cycle++;
    endfunction

  endclass

endpackage
