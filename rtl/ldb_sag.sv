// ==========================================================================
// ldb_sag.sv
// Stream address generator
// ==========================================================================

module ldb_sag
  import ldb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // configuration
  input  logic             load,
  input  descriptor_t      descriptor,
  input  logic             armed,
  input  logic             armable,

  // loop state
  input  logic             start_now,
  input  logic             iteration_step,
  input  logic [15:0]      iteration,
  input  logic [1:0][5:0]  lookup_offset,
  input  logic [1:0][63:0] slot_busy,

  // request issue
  input  logic             grant,
  output logic             request,
  output logic             port,
  output logic [41:0]      line_address,
  output logic [5:0]       slot,
  output line_info_t       info,

  // classification of absent consumes
  output logic [1:0]       will_request,

  // window for the descriptor check
  output logic [5:0]       window_offset,
  output logic [5:0]       window_depth_m1
);

  // --------------------------------------------------------------------------
  // Leaf clock gate
  // --------------------------------------------------------------------------
  logic leaf_clk;
  logic skip_ready;
  logic skip;

  ldb_clkgate u_gate (
    .clk         (clk),
    .enable      (load | start_now | grant | skip | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [47:0] start_q;
  logic [31:0] stride_q;
  logic [15:0] count_q;
  logic [5:0]  offset_q;
  logic [5:0]  depth_m1_q;
  logic [1:0]  size_q;
  logic        sign_q;
  logic [1:0]  widen_q;
  logic        port_q;

  always_ff @(posedge leaf_clk) begin
    if (load) begin
      start_q    <= descriptor.start;
      stride_q   <= descriptor.stride;
      count_q    <= descriptor.count;
      offset_q   <= descriptor.offset;
      depth_m1_q <= descriptor.depth_m1;
      size_q     <= descriptor.size;
      sign_q     <= descriptor.sign;
      widen_q    <= descriptor.widen;
      port_q     <= descriptor.port;
    end
  end

  // --------------------------------------------------------------------------
  // Line counter and address
  // --------------------------------------------------------------------------
  logic [47:0] address_q;
  logic [15:0] line_q;
  logic        error_q;
  logic [48:0] address_sum;
  logic        crossing;

  // A carry out of bit 47 crosses the top for a positive stride; a missing
  // carry crosses the bottom for a negative one
  assign address_sum = {1'b0, address_q} + {1'b0, {16{stride_q[31]}}, stride_q};
  assign crossing    = stride_q[31] ? ~address_sum[48] : address_sum[48];

  // The line of the iteration that ends is skipped if it was never
  // requested, since its slot leaves the window. A grant at the same edge
  // steps over it as well.
  assign skip_ready = armed & (line_q == iteration) & (line_q < count_q);
  assign skip       = iteration_step & skip_ready;

  // The leaf gate opens only for a load, a loop start, a grant or a skip, so
  // these registers load on every edge of the leaf clock and the late grant
  // and iteration inputs reach only the gate enable
  always_ff @(posedge leaf_clk) begin
    if (load) begin
      address_q <= descriptor.start;
    end else if (start_now) begin
      address_q <= start_q;
    end else begin
      address_q <= address_sum[47:0];
    end
  end

  always_ff @(posedge leaf_clk) begin
    if (!rst_n) begin
      line_q  <= 16'd0;
      error_q <= 1'b0;
    end else if (load | start_now) begin
      line_q  <= 16'd0;
      error_q <= 1'b0;
    end else begin
      line_q  <= line_q + 16'd1;
      error_q <= crossing;
    end
  end

  // --------------------------------------------------------------------------
  // Request of the next line
  // --------------------------------------------------------------------------
  logic [16:0] ahead;
  logic        window_open;
  logic        lines_left;
  logic [63:0] port_busy;
  logic        busy;

  assign slot        = offset_q + line_q[5:0];
  assign port_busy   = port_q ? slot_busy[1] : slot_busy[0];
  assign busy        = port_busy[slot];
  assign ahead       = {1'b0, line_q} - {1'b0, iteration};
  assign window_open = ahead[16] | (ahead[15:0] <= {10'd0, depth_m1_q});
  assign lines_left  = line_q < count_q;
  assign request     = armed & lines_left & window_open & ~busy;

  assign port         = port_q;
  assign line_address = address_q[47:6];

  assign info.address_error = error_q;
  assign info.widen         = widen_q;
  assign info.sign          = sign_q;
  assign info.size          = size_q;
  assign info.offset        = address_q[5:0];
  assign info.line          = line_q;
  assign info.stream        = STREAM[3:0];

  assign window_offset   = offset_q;
  assign window_depth_m1 = depth_m1_q;

  // --------------------------------------------------------------------------
  // Lines still to be requested, relative to the consumed window position
  // --------------------------------------------------------------------------
  // The bounds are computed from registers for both outcomes of this cycle's
  // iteration input, so only a 6-bit compare follows the consume offset.
  function automatic logic [6:0] clip_window(input logic [16:0] value);
    if (value[16]) begin
      return 7'd0;
    end
    if (value[15:0] > 16'd64) begin
      return 7'd64;
    end
    return value[6:0];
  endfunction

  logic [16:0] count_ahead;
  logic [6:0]  requested_bound;
  logic [6:0]  count_bound;
  logic [6:0]  start_bound;

  assign count_ahead     = {1'b0, count_q} - {1'b0, iteration};
  assign requested_bound = iteration_step ? clip_window(ahead - 17'd1) : clip_window(ahead);
  assign count_bound     = iteration_step ? clip_window(count_ahead - 17'd1) : clip_window(count_ahead);

  // At a loop start the stream restarts from line 0, with a descriptor loaded
  // at the same edge taken from the descriptor register
  logic        effective_port;
  logic [5:0]  effective_offset;
  logic [5:0]  effective_depth_m1;
  logic [15:0] effective_count;

  assign effective_port     = load ? descriptor.port : port_q;
  assign effective_offset   = load ? descriptor.offset : offset_q;
  assign effective_depth_m1 = load ? descriptor.depth_m1 : depth_m1_q;
  assign effective_count    = load ? descriptor.count : count_q;
  assign start_bound        = clip_window({1'b0, effective_count});

  for (genvar lookup_port = 0; lookup_port < 2; lookup_port++) begin : g_will
    logic [6:0] relative;
    logic       in_window;
    logic       restart_will;
    logic       running_will;

    assign relative     = {1'b0, lookup_offset[lookup_port]} - {1'b0, effective_offset};
    assign in_window    = ~relative[6] & (relative[5:0] <= effective_depth_m1) & (effective_port == 1'(lookup_port));
    assign restart_will = armable & in_window & (relative < start_bound);
    assign running_will = armed & in_window & (relative >= requested_bound) & (relative < count_bound);

    assign will_request[lookup_port] = start_now ? restart_will : running_will;
  end

endmodule
