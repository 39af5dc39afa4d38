// ==========================================================================
// ldb_regs.sv
// Control, status and counter registers on core_clk
// ==========================================================================

module ldb_regs #(
  parameter int N_STREAMS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // access from the AXI4-Lite interface
  input  logic                 phase,
  input  logic                 write_valid,
  input  logic [9:0]           write_index,
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  output logic                 write_decerr,
  input  logic [9:0]           read_index,
  output logic [31:0]          read_data,
  output logic                 read_decerr,

  // control
  output logic                 gate_enable,
  output logic [7:0]           latency,

  // status
  input  logic                 loop_active,
  input  logic                 generation,
  input  logic                 freeze,
  input  logic [1:0]           port_busy,
  input  logic [N_STREAMS-1:0] configured,
  input  logic [N_STREAMS-1:0] armed,

  // events
  input  logic                 desc_error,
  input  logic [1:0]           return_error,
  input  logic [1:0]           overwrite_error,
  input  logic [1:0][4:0]      release_overwrites,
  input  logic [1:0]           early_error,
  input  logic [1:0]           wrap_error,
  input  logic [1:0]           void_error,
  input  logic [1:0]           stall,
  input  logic                 freeze_cycle
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0] INDEX_ID            = 10'd0;
  localparam logic [9:0] INDEX_CTRL          = 10'd1;
  localparam logic [9:0] INDEX_LATENCY       = 10'd2;
  localparam logic [9:0] INDEX_STATUS        = 10'd3;
  localparam logic [9:0] INDEX_ERROR_COUNT   = 10'd4;
  localparam logic [9:0] INDEX_STALL_COUNT   = 10'd5;
  localparam logic [9:0] INDEX_FREEZE_CYCLES = 10'd6;
  localparam logic [9:0] INDEX_ERROR_CAUSE   = 10'd7;
  localparam logic [9:0] INDEX_STREAMS       = 10'd8;

  localparam logic [31:0] ID_VALUE = 32'h4C44_4201;

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (current & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] saturate_add(input logic [31:0] count, input logic [5:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {27'd0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [5:0] population(input logic [10:0] events);
    logic [5:0] total;
    total = 6'd0;
    for (int index = 0; index < 11; index++) begin
      total = total + {5'd0, events[index]};
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Write commit
  // --------------------------------------------------------------------------
  // A write commits at the core edge that is also the axil_clk edge. Writes
  // accepted before a core reset are held off until the interface has been
  // reset, because the register file has been returned to its reset values.
  logic write_block_q;
  logic commit;
  logic commit_ctrl;
  logic commit_latency;
  logic commit_error;
  logic commit_stall;
  logic commit_freeze;
  logic commit_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_block_q <= 1'b1;
    end else begin
      write_block_q <= write_block_q & write_valid;
    end
  end

  assign commit         = write_valid & phase & ~write_block_q;
  assign commit_ctrl    = commit & (write_index == INDEX_CTRL);
  assign commit_latency = commit & (write_index == INDEX_LATENCY);
  assign commit_error   = commit & (write_index == INDEX_ERROR_COUNT);
  assign commit_stall   = commit & (write_index == INDEX_STALL_COUNT);
  assign commit_freeze  = commit & (write_index == INDEX_FREEZE_CYCLES);
  assign commit_cause   = commit & (write_index == INDEX_ERROR_CAUSE);
  assign write_decerr   = write_index > INDEX_STREAMS;

  // --------------------------------------------------------------------------
  // Control and latency
  // --------------------------------------------------------------------------
  logic [1:0]  ctrl_q;
  logic [7:0]  latency_q;
  logic [31:0] ctrl_value;
  logic [31:0] latency_value;
  logic [31:0] ctrl_written;
  logic [31:0] latency_written;
  logic        control_clk;

  assign ctrl_value      = {30'd0, ctrl_q};
  assign latency_value   = {24'd0, latency_q};
  assign ctrl_written    = merge(ctrl_value, write_data, write_strobe);
  assign latency_written = merge(latency_value, write_data, write_strobe);

  // Clocked only for a register write
  ldb_clkgate u_gate_control (
    .clk         (clk),
    .enable      (commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ctrl_q    <= 2'b11;
      latency_q <= 8'h14;
    end else begin
      if (commit_ctrl) begin
        ctrl_q <= ctrl_written[1:0];
      end
      if (commit_latency) begin
        latency_q <= latency_written[7:0];
      end
    end
  end

  assign gate_enable = ctrl_q[1];
  assign latency     = latency_q;

  // --------------------------------------------------------------------------
  // Counters and error causes
  // --------------------------------------------------------------------------
  // Events are registered first and added one cycle later. The visible value
  // includes the registered events, so a read sees every event up to the
  // previous cycle, as if the counter had been updated at once.
  logic            count_enable;
  logic [10:0]     error_events;
  logic            release_any;
  logic [5:0]      cause_events;
  logic [10:0]     error_pending_q;
  logic [1:0][4:0] release_pending_q;
  logic [1:0]      stall_pending_q;
  logic            freeze_pending_q;
  logic [5:0]      cause_pending_q;
  logic [31:0]     error_count_q;
  logic [31:0]     stall_count_q;
  logic [31:0]     freeze_count_q;
  logic [5:0]      cause_q;
  logic [31:0]     error_value;
  logic [31:0]     stall_value;
  logic [31:0]     freeze_value;
  logic [5:0]      cause_value;
  logic [31:0]     cause_written;
  logic            events_pending;
  logic            count_clk;

  assign count_enable = ctrl_q[0];
  assign error_events = {desc_error, return_error, overwrite_error, early_error, wrap_error, void_error};
  assign release_any  = |release_overwrites;
  assign cause_events = {|void_error, |wrap_error, |early_error, |overwrite_error | release_any, |return_error, desc_error};

  // The counters are clocked while events are pending or a write commits.
  // The event registers take every cycle's events on the ungated clock,
  // because the events come from the freeze decision and the return checks
  // and left a clock-gate enable no setup time.
  assign events_pending = |error_pending_q | |release_pending_q | |stall_pending_q | freeze_pending_q | |cause_pending_q;

  ldb_clkgate u_gate_count (
    .clk         (clk),
    .enable      (events_pending | commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending_q   <= '0;
      release_pending_q <= '0;
      stall_pending_q   <= '0;
      freeze_pending_q  <= 1'b0;
      cause_pending_q   <= '0;
    end else begin
      error_pending_q   <= (count_enable & ~commit_error) ? error_events : 11'd0;
      release_pending_q <= (count_enable & ~commit_error) ? release_overwrites : 10'd0;
      stall_pending_q   <= (count_enable & ~commit_stall) ? stall : 2'd0;
      freeze_pending_q  <= count_enable & ~commit_freeze & freeze_cycle;
      cause_pending_q   <= cause_events;
    end
  end

  assign error_value   = saturate_add(error_count_q, population(error_pending_q) + {1'b0, release_pending_q[0]} + {1'b0, release_pending_q[1]});
  assign stall_value   = saturate_add(stall_count_q, {5'd0, stall_pending_q[0]} + {5'd0, stall_pending_q[1]});
  assign freeze_value  = saturate_add(freeze_count_q, {5'd0, freeze_pending_q});
  assign cause_value   = cause_q | cause_pending_q;
  assign cause_written = {26'd0, cause_value} & ~({26'd0, 6'h3F} & write_data & {{24{1'b0}}, {8{write_strobe[0]}}});

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      error_count_q  <= '0;
      stall_count_q  <= '0;
      freeze_count_q <= '0;
      cause_q        <= '0;
    end else begin
      error_count_q  <= commit_error ? merge(error_value, write_data, write_strobe) : error_value;
      stall_count_q  <= commit_stall ? merge(stall_value, write_data, write_strobe) : stall_value;
      freeze_count_q <= commit_freeze ? merge(freeze_value, write_data, write_strobe) : freeze_value;
      cause_q        <= commit_cause ? cause_written[5:0] : cause_value;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  logic [31:0] status_value;
  logic [31:0] streams_value;

  assign status_value  = {27'd0, port_busy, freeze, generation, loop_active};
  assign streams_value = {16'(armed), 16'(configured)};
  assign read_decerr   = read_index > INDEX_STREAMS;

  always_comb begin
    case (read_index)
      INDEX_ID:            read_data = ID_VALUE;
      INDEX_CTRL:          read_data = ctrl_value;
      INDEX_LATENCY:       read_data = latency_value;
      INDEX_STATUS:        read_data = status_value;
      INDEX_ERROR_COUNT:   read_data = error_value;
      INDEX_STALL_COUNT:   read_data = stall_value;
      INDEX_FREEZE_CYCLES: read_data = freeze_value;
      INDEX_ERROR_CAUSE:   read_data = {26'd0, cause_value};
      INDEX_STREAMS:       read_data = streams_value;
      default:             read_data = 32'd0;
    endcase
  end

endmodule
