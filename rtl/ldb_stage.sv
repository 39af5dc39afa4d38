// ==========================================================================
// ldb_stage.sv
// Staging array of one load port
// ==========================================================================

module ldb_stage (
  input  logic         clk,

  // read-out
  input  logic         read_enable,
  input  logic [5:0]   read_slot,
  output logic [511:0] read_line,
  output logic [63:0]  read_tag,

  // returns
  input  logic         line_write,
  input  logic [5:0]   line_slot,
  input  logic [511:0] line_data,

  // request acceptance
  input  logic         tag_write,
  input  logic [5:0]   tag_slot,
  input  logic [63:0]  tag_data
);

  // --------------------------------------------------------------------------
  // Data bank, 64 bits of each line per macro
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    ldb_sram_64x64 u_data (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_slot),
      .read_data    (read_line[64*bank +: 64]),
      .write_enable (line_write),
      .write_addr   (line_slot),
      .write_data   (line_data[64*bank +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Tag macro
  // --------------------------------------------------------------------------
  ldb_sram_64x64 u_tag (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_slot),
    .read_data    (read_tag),
    .write_enable (tag_write),
    .write_addr   (tag_slot),
    .write_data   (tag_data)
  );

endmodule
