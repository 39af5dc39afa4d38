// ==========================================================================
// ldb_readout.sv
// Read-out pipeline of one load port
// ==========================================================================

module ldb_readout
  import ldb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  // completed consume of the previous cycle
  input  logic         capture_valid,
  input  logic         capture_void,
  input  logic         capture_bypass,

  // line sources
  input  logic [511:0] read_line,
  input  logic [63:0]  read_tag,
  input  logic [511:0] bypass_line,

  // result bus
  output logic         result_valid,
  output logic         result_error,
  output logic [511:0] result_data,

  output logic         busy
);

  // Element formats after the rotation, one-hot
  localparam int MODES       = 6;
  localparam int MODE_COPY   = 0;
  localparam int MODE_B_TO_H = 1;
  localparam int MODE_B_TO_W = 2;
  localparam int MODE_H_TO_W = 3;
  localparam int MODE_H_TO_D = 4;
  localparam int MODE_W_TO_D = 5;

  tag_entry_t tag;

  assign tag = read_tag;

  // --------------------------------------------------------------------------
  // Stage valid flags
  // --------------------------------------------------------------------------
  logic capture_valid_q;
  logic rotate_valid_q;
  logic extend_valid_q;
  logic result_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      rotate_valid_q  <= 1'b0;
      extend_valid_q  <= 1'b0;
      result_valid_q  <= 1'b0;
    end else if (advance) begin
      capture_valid_q <= capture_valid;
      rotate_valid_q  <= capture_valid_q;
      extend_valid_q  <= rotate_valid_q;
      result_valid_q  <= extend_valid_q;
    end
  end

  assign busy = capture_valid_q | rotate_valid_q | extend_valid_q | result_valid_q;

  // --------------------------------------------------------------------------
  // Leaf clock gates, one per stage register bank
  // --------------------------------------------------------------------------
  logic capture_clk;
  logic rotate_clk;
  logic extend_clk;
  logic result_clk;

  ldb_clkgate u_gate_capture (
    .clk         (clk),
    .enable      ((advance & capture_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  ldb_clkgate u_gate_rotate (
    .clk         (clk),
    .enable      ((advance & capture_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  ldb_clkgate u_gate_extend (
    .clk         (clk),
    .enable      ((advance & rotate_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (extend_clk)
  );

  ldb_clkgate u_gate_result (
    .clk         (clk),
    .enable      ((advance & extend_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // --------------------------------------------------------------------------
  // C1: capture of macro data or bypass register
  // --------------------------------------------------------------------------
  logic [511:0] capture_line_q;
  logic [5:0]   capture_offset_q;
  logic [1:0]   capture_size_q;
  logic         capture_sign_q;
  logic [1:0]   capture_widen_q;
  logic         capture_error_q;
  logic         capture_void_q;

  always_ff @(posedge capture_clk) begin
    capture_line_q   <= capture_bypass ? bypass_line : read_line;
    capture_offset_q <= tag.info.offset;
    capture_size_q   <= tag.info.size;
    capture_sign_q   <= tag.info.sign;
    capture_widen_q  <= tag.info.widen;
    capture_error_q  <= tag.info.address_error | capture_void;
    capture_void_q   <= capture_void;
  end

  // --------------------------------------------------------------------------
  // C2: byte rotation, line byte offset to byte 0
  // --------------------------------------------------------------------------
  logic [6:0][511:0]   rotate_step;
  logic [MODES-1:0]    rotate_mode;
  logic [511:0]        rotate_line_q;
  logic [MODES-1:0]    rotate_mode_q;
  logic                rotate_sign_q;
  logic                rotate_error_q;

  assign rotate_step[0] = capture_line_q;

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotate_step[level+1] = capture_offset_q[level] ? {rotate_step[level][SHIFT-1:0], rotate_step[level][511:SHIFT]} : rotate_step[level];
  end

  // A void consume selects no format, so its data leaves C3 as zero
  always_comb begin
    rotate_mode              = '0;
    rotate_mode[MODE_COPY]   = capture_widen_q == 2'd0;
    rotate_mode[MODE_B_TO_H] = (capture_size_q == 2'd0) & (capture_widen_q == 2'd1);
    rotate_mode[MODE_B_TO_W] = (capture_size_q == 2'd0) & (capture_widen_q == 2'd2);
    rotate_mode[MODE_H_TO_W] = (capture_size_q == 2'd1) & (capture_widen_q == 2'd1);
    rotate_mode[MODE_H_TO_D] = (capture_size_q == 2'd1) & (capture_widen_q == 2'd2);
    rotate_mode[MODE_W_TO_D] = (capture_size_q == 2'd2) & (capture_widen_q == 2'd1);
    if (capture_void_q) begin
      rotate_mode = '0;
    end
  end

  always_ff @(posedge rotate_clk) begin
    rotate_line_q  <= rotate_step[6];
    rotate_mode_q  <= rotate_mode;
    rotate_sign_q  <= capture_sign_q;
    rotate_error_q <= capture_error_q;
  end

  // --------------------------------------------------------------------------
  // C3: sign extension and widening
  // --------------------------------------------------------------------------
  // Result byte j of a format with element size E and factor F takes line
  // byte (j / EF) * E + (j mod EF) for j mod EF below E, else the sign of the
  // element's top byte.
  function automatic int source_byte(input int index, input int size, input int factor);
    int element;
    int position;
    element  = index / (size * factor);
    position = index % (size * factor);
    if (position < size) begin
      return element * size + position;
    end
    return element * size + size - 1;
  endfunction

  function automatic bit extension_byte(input int index, input int size, input int factor);
    return (index % (size * factor)) >= size;
  endfunction

  function automatic int mode_size(input int mode);
    case (mode)
      MODE_H_TO_W: return 2;
      MODE_H_TO_D: return 2;
      MODE_W_TO_D: return 4;
      default:     return 1;
    endcase
  endfunction

  function automatic int mode_factor(input int mode);
    case (mode)
      MODE_B_TO_H: return 2;
      MODE_B_TO_W: return 4;
      MODE_H_TO_W: return 2;
      MODE_H_TO_D: return 4;
      MODE_W_TO_D: return 2;
      default:     return 1;
    endcase
  endfunction

  logic [511:0] extend_line;
  logic [511:0] extend_line_q;
  logic         extend_error_q;

  for (genvar index = 0; index < 64; index++) begin : g_byte
    logic [MODES-1:0][7:0] choice;

    for (genvar mode = 0; mode < MODES; mode++) begin : g_mode
      localparam int SOURCE    = source_byte(index, mode_size(mode), mode_factor(mode));
      localparam bit EXTENSION = extension_byte(index, mode_size(mode), mode_factor(mode));

      logic [7:0] source;

      assign source = rotate_line_q[8*SOURCE +: 8];

      if (EXTENSION) begin : g_sign
        assign choice[mode] = {8{rotate_mode_q[mode] & rotate_sign_q & source[7]}};
      end else begin : g_data
        assign choice[mode] = {8{rotate_mode_q[mode]}} & source;
      end
    end

    assign extend_line[8*index +: 8] = choice[0] | choice[1] | choice[2] | choice[3] | choice[4] | choice[5];
  end

  always_ff @(posedge extend_clk) begin
    extend_line_q  <= extend_line;
    extend_error_q <= rotate_error_q;
  end

  // --------------------------------------------------------------------------
  // C4: result register at the north edge
  // --------------------------------------------------------------------------
  logic [511:0] result_data_q;
  logic         result_error_q;

  always_ff @(posedge result_clk) begin
    result_data_q <= extend_line_q;
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_error_q <= 1'b0;
    end else begin
      result_error_q <= extend_error_q;
    end
  end

  assign result_valid = result_valid_q;
  assign result_error = result_error_q;
  assign result_data  = result_data_q;

endmodule
