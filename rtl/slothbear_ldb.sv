// ==========================================================================
// slothbear_ldb.sv
// Loop load staging buffer, top level
// ==========================================================================

module slothbear_ldb
  import ldb_pkg::*;
#(
  parameter int N_STREAMS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // core issue port
  input  logic         core_iter,
  input  logic         core_loop_start,
  input  logic         core_loop_end,
  input  logic         core_cons0_valid,
  input  logic [5:0]   core_cons0_slot,
  input  logic         core_cons1_valid,
  input  logic [5:0]   core_cons1_slot,
  output logic         core_freeze,

  // descriptor port
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  // result buses
  output logic         res0_valid,
  output logic         res0_err,
  output logic [511:0] res0_data,
  output logic         res1_valid,
  output logic         res1_err,
  output logic [511:0] res1_data,

  // memory request channels
  output logic         mem_req0_valid,
  input  logic         mem_req0_ready,
  output logic [47:0]  mem_req0_addr,
  output logic [6:0]   mem_req0_tag,
  output logic         mem_req1_valid,
  input  logic         mem_req1_ready,
  output logic [47:0]  mem_req1_addr,
  output logic [6:0]   mem_req1_tag,

  // memory return channels
  input  logic         mem_ret0_valid,
  input  logic [6:0]   mem_ret0_tag,
  input  logic [511:0] mem_ret0_data,
  output logic         mem_ret0_ready,
  input  logic         mem_ret1_valid,
  input  logic [6:0]   mem_ret1_tag,
  input  logic [511:0] mem_ret1_data,
  output logic         mem_ret1_ready,

  // AXI4-Lite slave
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         axil_clk_phase,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The flow replaces the flip-flops with scan flip-flops and stitches the
  // chains, so the chain outputs are tied low here
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // loop state
  logic                           freeze;
  logic                           freeze_next;
  logic [1:0][5:0]                lookup_offset;
  logic                           iteration_step;
  logic                           start_now;
  logic                           loop_closing;
  logic [15:0]                    iteration;
  logic                           generation;
  logic                           loop_active;
  logic                           hold_valid;
  logic [15:0]                    cycle;

  // staging arrays
  logic [1:0]                     read_enable;
  logic [1:0][5:0]                read_slot;
  logic [1:0][511:0]              read_line;
  logic [1:0][63:0]               read_tag;
  logic [1:0][15:0]               read_stamp;

  // read-out
  logic [1:0]                     capture_valid;
  logic [1:0]                     capture_void;
  logic [1:0]                     capture_bypass;
  logic [1:0]                     bypass_load;
  logic [1:0][511:0]              bypass_line;
  logic [1:0]                     readout_busy;

  // returns
  logic [1:0]                     line_write;
  logic [1:0][5:0]                line_slot;
  logic [1:0][63:0]               return_clear;
  logic [1:0]                     return_error;

  // requests
  logic [1:0]                     push;
  logic [1:0][5:0]                push_slot;
  logic [1:0]                     wrap_event;
  logic [1:0]                     tag_write;
  logic [1:0][5:0]                tag_slot;
  logic [1:0][63:0]               tag_data;
  logic [1:0][63:0]               slot_busy;
  logic [1:0][63:0]               slot_generation;
  logic [1:0][63:0]               slot_returnable;
  logic [1:0][63:0]               slot_reserved;
  logic [1:0][63:0]               slot_accepted;
  logic [1:0][127:0]              write_live;
  logic [1:0][63:0]               release_slots;
  logic                           start_blocked;
  logic [1:0]                     port_busy;
  logic                           queue_busy;
  logic [1:0]                     mem_valid;
  logic [1:0][47:0]               mem_addr;
  logic [1:0][6:0]                mem_tag;

  // generators
  descriptor_t                    descriptor;
  logic [N_STREAMS-1:0]           load;
  logic [N_STREAMS-1:0]           configured;
  logic [N_STREAMS-1:0]           armed;
  logic [N_STREAMS-1:0]           armable;
  logic                           desc_accept;
  logic                           desc_pending;
  logic                           desc_error;
  logic [N_STREAMS-1:0]           stream_request;
  logic [N_STREAMS-1:0]           stream_grant;
  logic [N_STREAMS-1:0]           stream_port;
  logic [N_STREAMS-1:0][41:0]     stream_line_address;
  logic [N_STREAMS-1:0][5:0]      stream_slot;
  line_info_t [N_STREAMS-1:0]     stream_info;
  logic [N_STREAMS-1:0][1:0]      stream_will;
  logic [N_STREAMS-1:0][5:0]      stream_offset;
  logic [N_STREAMS-1:0][5:0]      stream_depth_m1;
  logic [1:0]                     will_request;

  // registers and events
  logic                           gate_enable;
  logic [7:0]                     latency;
  logic [1:0]                     stall_event;
  logic [1:0]                     early_event;
  logic [1:0]                     void_event;
  logic [1:0]                     overwrite_event;
  logic [1:0][4:0]                release_overwrites;
  logic                           axil_clk;
  logic                           phase;
  logic                           write_valid;
  logic [9:0]                     write_index;
  logic [31:0]                    write_data;
  logic [3:0]                     write_strobe;
  logic                           write_decerr;
  logic [9:0]                     read_index;
  logic [31:0]                    read_data;
  logic                           read_decerr;

  // --------------------------------------------------------------------------
  // AXI4-Lite clock
  // --------------------------------------------------------------------------
  ldb_clkdiv u_clkdiv (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .axil_clk (axil_clk),
    .phase    (phase)
  );

  assign axil_clk_phase = phase;

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------
  // Each enable is a register beside its gate, because a gate near the root
  // sees its clock earliest. A register opens its gate one cycle after the
  // unit's work appears, so work includes this cycle's inputs.
  logic gate_ro0_enable_q;
  logic gate_ro1_enable_q;
  logic gate_ret_enable_q;
  logic gate_gen_enable_q;
  logic clk_ro0;
  logic clk_ro1;
  logic clk_ret;
  logic clk_gen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_ro0_enable_q <= 1'b1;
      gate_ro1_enable_q <= 1'b1;
      gate_ret_enable_q <= 1'b1;
      gate_gen_enable_q <= 1'b1;
    end else begin
      gate_ro0_enable_q <= ~gate_enable | loop_active | read_enable[0] | capture_valid[0] | readout_busy[0];
      gate_ro1_enable_q <= ~gate_enable | loop_active | read_enable[1] | capture_valid[1] | readout_busy[1];
      gate_ret_enable_q <= ~gate_enable | |port_busy | |push;
      gate_gen_enable_q <= ~gate_enable | loop_active | start_now | queue_busy | desc_accept | desc_pending | hold_valid | |port_busy;
    end
  end

  ldb_clkgate u_gate_ro0 (
    .clk         (core_clk),
    .enable      (gate_ro0_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_ro0)
  );

  ldb_clkgate u_gate_ro1 (
    .clk         (core_clk),
    .enable      (gate_ro1_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_ro1)
  );

  ldb_clkgate u_gate_ret (
    .clk         (core_clk),
    .enable      (gate_ret_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_ret)
  );

  ldb_clkgate u_gate_gen (
    .clk         (core_clk),
    .enable      (gate_gen_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_gen)
  );

  // --------------------------------------------------------------------------
  // Freeze replicas beside the read-out root gates
  // --------------------------------------------------------------------------
  // Each replica holds the inverted freeze decision qualified by its own
  // port's activity. The qualification changes nothing that the stages see,
  // and it keeps synthesis from merging the replicas with each other or with
  // the copy at the west pin.
  logic advance_ro0_q;
  logic advance_ro1_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      advance_ro0_q <= 1'b0;
      advance_ro1_q <= 1'b0;
    end else begin
      advance_ro0_q <= ~freeze_next & (read_enable[0] | capture_valid[0] | readout_busy[0]);
      advance_ro1_q <= ~freeze_next & (read_enable[1] | capture_valid[1] | readout_busy[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Presence, bases and freeze
  // --------------------------------------------------------------------------
  assign will_request[0] = |(stream_will & {N_STREAMS{2'b01}});
  assign will_request[1] = |(stream_will & {N_STREAMS{2'b10}});

  ldb_presence u_presence (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .iter_in            (core_iter),
    .loop_start_in      (core_loop_start),
    .loop_end_in        (core_loop_end),
    .consume_valid_in   ({core_cons1_valid, core_cons0_valid}),
    .consume_offset_in  ({core_cons1_slot, core_cons0_slot}),
    .freeze             (freeze),
    .freeze_next        (freeze_next),
    .slot_reserved      (slot_reserved),
    .slot_accepted      (slot_accepted),
    .start_blocked      (start_blocked),
    .push               (push),
    .push_slot          (push_slot),
    .line_write         (line_write),
    .line_slot          (line_slot),
    .write_live         (write_live),
    .window_load        (|load),
    .window_port        (descriptor.port),
    .window_offset      (descriptor.offset),
    .release_slots      (release_slots),
    .will_request       (will_request),
    .lookup_offset      (lookup_offset),
    .iteration_step     (iteration_step),
    .start_now          (start_now),
    .loop_closing       (loop_closing),
    .iteration          (iteration),
    .generation         (generation),
    .loop_active        (loop_active),
    .hold_valid         (hold_valid),
    .read_enable        (read_enable),
    .read_slot          (read_slot),
    .read_stamp         (read_stamp),
    .cycle              (cycle),
    .latency            (latency),
    .capture_valid      (capture_valid),
    .capture_void       (capture_void),
    .capture_bypass     (capture_bypass),
    .bypass_load        (bypass_load),
    .stall_event        (stall_event),
    .early_event        (early_event),
    .void_event         (void_event),
    .overwrite_event    (overwrite_event),
    .release_overwrites (release_overwrites)
  );

  assign core_freeze = freeze;

  // --------------------------------------------------------------------------
  // Returns
  // --------------------------------------------------------------------------
  ldb_ret u_ret (
    .clk             (core_clk),
    .clk_ret         (clk_ret),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .return_valid    ({mem_ret1_valid, mem_ret0_valid}),
    .return_tag      ({mem_ret1_tag, mem_ret0_tag}),
    .return_data     ({mem_ret1_data, mem_ret0_data}),
    .return_ready    ({mem_ret1_ready, mem_ret0_ready}),
    .slot_returnable (slot_returnable),
    .slot_generation (slot_generation),
    .write_live      (write_live),
    .line_write      (line_write),
    .line_slot       (line_slot),
    .return_clear    (return_clear),
    .return_error    (return_error),
    .bypass_load     (bypass_load),
    .bypass_line     (bypass_line)
  );

  // --------------------------------------------------------------------------
  // Staging arrays
  // --------------------------------------------------------------------------
  ldb_stage u_stage0 (
    .clk         (core_clk),
    .read_enable (read_enable[0]),
    .read_slot   (read_slot[0]),
    .read_line   (read_line[0]),
    .read_tag    (read_tag[0]),
    .line_write  (line_write[0]),
    .line_slot   (line_slot[0]),
    .line_data   (mem_ret0_data),
    .tag_write   (tag_write[0]),
    .tag_slot    (tag_slot[0]),
    .tag_data    (tag_data[0])
  );

  ldb_stage u_stage1 (
    .clk         (core_clk),
    .read_enable (read_enable[1]),
    .read_slot   (read_slot[1]),
    .read_line   (read_line[1]),
    .read_tag    (read_tag[1]),
    .line_write  (line_write[1]),
    .line_slot   (line_slot[1]),
    .line_data   (mem_ret1_data),
    .tag_write   (tag_write[1]),
    .tag_slot    (tag_slot[1]),
    .tag_data    (tag_data[1])
  );

  for (genvar port = 0; port < 2; port++) begin : g_stamp
    tag_entry_t tag;

    assign tag              = read_tag[port];
    assign read_stamp[port] = tag.stamp;
  end

  // --------------------------------------------------------------------------
  // Read-out pipelines
  // --------------------------------------------------------------------------
  ldb_readout u_readout0 (
    .clk            (clk_ro0),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance_ro0_q),
    .capture_valid  (capture_valid[0]),
    .capture_void   (capture_void[0]),
    .capture_bypass (capture_bypass[0]),
    .read_line      (read_line[0]),
    .read_tag       (read_tag[0]),
    .bypass_line    (bypass_line[0]),
    .result_valid   (res0_valid),
    .result_error   (res0_err),
    .result_data    (res0_data),
    .busy           (readout_busy[0])
  );

  ldb_readout u_readout1 (
    .clk            (clk_ro1),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance_ro1_q),
    .capture_valid  (capture_valid[1]),
    .capture_void   (capture_void[1]),
    .capture_bypass (capture_bypass[1]),
    .read_line      (read_line[1]),
    .read_tag       (read_tag[1]),
    .bypass_line    (bypass_line[1]),
    .result_valid   (res1_valid),
    .result_error   (res1_err),
    .result_data    (res1_data),
    .busy           (readout_busy[1])
  );

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------
  ldb_desc #(
    .N_STREAMS (N_STREAMS)
  ) u_desc (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .freeze          (freeze),
    .start_now       (start_now),
    .loop_end_in     (core_loop_end),
    .loop_closing    (loop_closing),
    .stream_port     (stream_port),
    .stream_offset   (stream_offset),
    .stream_depth_m1 (stream_depth_m1),
    .descriptor      (descriptor),
    .load            (load),
    .configured      (configured),
    .armed           (armed),
    .armable         (armable),
    .accept          (desc_accept),
    .pending         (desc_pending),
    .desc_error      (desc_error)
  );

  // --------------------------------------------------------------------------
  // Stream address generators
  // --------------------------------------------------------------------------
  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_stream
    ldb_sag #(
      .STREAM (stream)
    ) u_sag (
      .clk             (clk_gen),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .load            (load[stream]),
      .descriptor      (descriptor),
      .armed           (armed[stream]),
      .armable         (armable[stream]),
      .start_now       (start_now),
      .iteration_step  (iteration_step),
      .iteration       (iteration),
      .lookup_offset   (lookup_offset),
      .slot_busy       (slot_busy),
      .grant           (stream_grant[stream]),
      .request         (stream_request[stream]),
      .port            (stream_port[stream]),
      .line_address    (stream_line_address[stream]),
      .slot            (stream_slot[stream]),
      .info            (stream_info[stream]),
      .will_request    (stream_will[stream]),
      .window_offset   (stream_offset[stream]),
      .window_depth_m1 (stream_depth_m1[stream])
    );
  end

  // --------------------------------------------------------------------------
  // Request issue
  // --------------------------------------------------------------------------
  ldb_req #(
    .N_STREAMS (N_STREAMS)
  ) u_req (
    .clk              (core_clk),
    .clk_gen          (clk_gen),
    .rst_n            (core_rst_n),
    .generation       (generation),
    .cycle            (cycle),
    .request          (stream_request),
    .port             (stream_port),
    .line_address     (stream_line_address),
    .slot             (stream_slot),
    .info             (stream_info),
    .grant            (stream_grant),
    .push             (push),
    .push_slot        (push_slot),
    .wrap_event       (wrap_event),
    .mem_valid        (mem_valid),
    .mem_ready        ({mem_req1_ready, mem_req0_ready}),
    .mem_addr         (mem_addr),
    .mem_tag          (mem_tag),
    .tag_write        (tag_write),
    .tag_slot         (tag_slot),
    .tag_data         (tag_data),
    .return_clear     (return_clear),
    .release_slots    (release_slots),
    .slot_busy        (slot_busy),
    .slot_generation  (slot_generation),
    .slot_returnable  (slot_returnable),
    .slot_reserved    (slot_reserved),
    .slot_accepted    (slot_accepted),
    .start_blocked    (start_blocked),
    .port_busy        (port_busy),
    .queue_busy       (queue_busy)
  );

  assign mem_req0_valid = mem_valid[0];
  assign mem_req0_addr  = mem_addr[0];
  assign mem_req0_tag   = mem_tag[0];
  assign mem_req1_valid = mem_valid[1];
  assign mem_req1_addr  = mem_addr[1];
  assign mem_req1_tag   = mem_tag[1];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  ldb_regs #(
    .N_STREAMS (N_STREAMS)
  ) u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .write_valid        (write_valid),
    .write_index        (write_index),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_decerr       (write_decerr),
    .read_index         (read_index),
    .read_data          (read_data),
    .read_decerr        (read_decerr),
    .gate_enable        (gate_enable),
    .latency            (latency),
    .loop_active        (loop_active),
    .generation         (generation),
    .freeze             (freeze),
    .port_busy          (port_busy),
    .configured         (configured),
    .armed              (armed),
    .desc_error         (desc_error),
    .return_error       (return_error),
    .overwrite_error    (overwrite_event),
    .release_overwrites (release_overwrites),
    .early_error        (early_event),
    .wrap_error         (wrap_event),
    .void_error         (void_event),
    .stall              (stall_event),
    .freeze_cycle       (hold_valid)
  );

  ldb_axil u_axil (
    .clk          (axil_clk),
    .aresetn      (s_axil_aresetn),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .awaddr       (s_axil_awaddr),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .wdata        (s_axil_wdata),
    .wstrb        (s_axil_wstrb),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .bresp        (s_axil_bresp),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .araddr       (s_axil_araddr),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .write_decerr (write_decerr),
    .read_index   (read_index),
    .read_data    (read_data),
    .read_decerr  (read_decerr)
  );

endmodule
