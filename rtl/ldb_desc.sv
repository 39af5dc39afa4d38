// ==========================================================================
// ldb_desc.sv
// Descriptor register, window check and stream configuration
// ==========================================================================

module ldb_desc
  import ldb_pkg::*;
#(
  parameter int N_STREAMS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // descriptor port
  input  logic                       desc_valid,
  input  logic [127:0]               desc_data,
  output logic                       desc_ready,

  // loop state
  input  logic                       freeze,
  input  logic                       start_now,
  input  logic                       loop_end_in,
  input  logic                       loop_closing,

  // windows of the generators
  input  logic [N_STREAMS-1:0]       stream_port,
  input  logic [N_STREAMS-1:0][5:0]  stream_offset,
  input  logic [N_STREAMS-1:0][5:0]  stream_depth_m1,

  // configuration
  output descriptor_t                descriptor,
  output logic [N_STREAMS-1:0]       load,
  output logic [N_STREAMS-1:0]       configured,
  output logic [N_STREAMS-1:0]       armed,
  output logic [N_STREAMS-1:0]       armable,
  output logic                       accept,
  output logic                       pending,
  output logic                       desc_error
);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        pending_q;
  logic        discard_q;
  descriptor_t descriptor_q;

  assign desc_ready = ready_q & ~freeze;
  assign accept     = desc_valid & desc_ready;

  // A descriptor taken with a loop-end bundle that completes in that cycle
  // never configures, which the freeze of the check cycle tells. One taken a
  // cycle earlier is unconfigured by the loop end at the edge where it would
  // configure.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      pending_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      ready_q   <= ~accept;
      pending_q <= accept;
      discard_q <= accept & loop_end_in;
    end
  end

  // The descriptor register is clocked only when a descriptor is taken
  logic descriptor_clk;

  ldb_clkgate u_gate_descriptor (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_q <= desc_data;
  end

  // --------------------------------------------------------------------------
  // Check, one cycle after acceptance
  // --------------------------------------------------------------------------
  logic [15:0]          configured_wide;
  logic [6:0]           window_last;
  logic                 stream_missing;
  logic                 stream_taken;
  logic                 window_too_long;
  logic                 format_bad;
  logic [N_STREAMS-1:0] overlap;
  logic                 fail;
  logic                 pass;

  assign configured_wide = 16'(configured);
  assign window_last     = {1'b0, descriptor_q.offset} + {1'b0, descriptor_q.depth_m1};
  assign stream_missing  = {1'b0, descriptor_q.stream} >= 5'(N_STREAMS);
  assign stream_taken    = configured_wide[descriptor_q.stream];
  assign window_too_long = window_last[6];
  assign format_bad      = (descriptor_q.widen == 2'd3) | (({1'b0, descriptor_q.size} + {1'b0, descriptor_q.widen}) > 3'd3);

  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_overlap
    logic [6:0] stream_last;

    assign stream_last      = {1'b0, stream_offset[stream]} + {1'b0, stream_depth_m1[stream]};
    assign overlap[stream]  = configured[stream] & (stream_port[stream] == descriptor_q.port) & ({1'b0, descriptor_q.offset} <= stream_last) & ({1'b0, stream_offset[stream]} <= window_last);
  end

  assign fail       = stream_missing | stream_taken | (descriptor_q.count == 16'd0) | window_too_long | format_bad | (|descriptor_q.reserved) | (|overlap);
  assign pass       = pending_q & ~fail & ~(discard_q & ~freeze);
  assign desc_error = pending_q & fail;
  assign descriptor = descriptor_q;
  assign pending    = pending_q;

  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_load
    assign load[stream] = pass & (descriptor_q.stream == 4'(stream));
  end

  // --------------------------------------------------------------------------
  // Configured and armed streams
  // --------------------------------------------------------------------------
  // A loop end clears them one edge late, and they read as clear in the
  // cycle between, so that bundle completion drives few registers
  logic [N_STREAMS-1:0] configured_q;
  logic [N_STREAMS-1:0] armed_q;
  logic [N_STREAMS-1:0] configured_view;
  logic [N_STREAMS-1:0] armed_view;
  logic                 stream_clk;

  assign configured_view = configured_q & ~{N_STREAMS{loop_closing}};
  assign armed_view      = armed_q & ~{N_STREAMS{loop_closing}};
  assign armable         = configured_view | load;

  // Clocked only for a load, a loop start or the edge after a loop end
  ldb_clkgate u_gate_streams (
    .clk         (clk),
    .enable      (|load | start_now | loop_closing | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      configured_q <= '0;
      armed_q      <= '0;
    end else begin
      configured_q <= armable;
      armed_q      <= start_now ? armable : armed_view;
    end
  end

  assign configured = configured_view;
  assign armed      = armed_view;

endmodule
