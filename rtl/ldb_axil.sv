// ==========================================================================
// ldb_axil.sv
// AXI4-Lite slave on the divided clock
// ==========================================================================

module ldb_axil (
  input  logic        clk,
  input  logic        aresetn,

  // AXI4-Lite slave
  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // register file
  output logic        write_valid,
  output logic [9:0]  write_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_decerr,
  output logic [9:0]  read_index,
  input  logic [31:0] read_data,
  input  logic        read_decerr
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  logic        awready_q;
  logic        wready_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [9:0]  write_index_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        address_taken;
  logic        data_taken;
  logic        commit;
  logic        address_held_d;
  logic        data_held_d;
  logic        bvalid_d;

  // The write takes effect at the edge after both halves have been taken
  assign address_taken  = awvalid & awready_q;
  assign data_taken     = wvalid & wready_q;
  assign commit         = address_held_q & data_held_q;
  assign address_held_d = ~commit & (address_held_q | address_taken);
  assign data_held_d    = ~commit & (data_held_q | data_taken);
  assign bvalid_d       = commit | (bvalid_q & ~bready);

  always_ff @(posedge clk) begin
    if (!aresetn) begin
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_q        <= RESP_OKAY;
    end else begin
      awready_q      <= ~address_held_d & ~bvalid_d;
      wready_q       <= ~data_held_d & ~bvalid_d;
      address_held_q <= address_held_d;
      data_held_q    <= data_held_d;
      bvalid_q       <= bvalid_d;
      if (commit) begin
        bresp_q <= write_decerr ? RESP_DECERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      write_index_q <= awaddr[11:2];
    end
    if (data_taken) begin
      write_data_q   <= wdata;
      write_strobe_q <= wstrb;
    end
  end

  assign awready      = awready_q;
  assign wready       = wready_q;
  assign bvalid       = bvalid_q;
  assign bresp        = bresp_q;
  assign write_valid  = commit;
  assign write_index  = write_index_q;
  assign write_data   = write_data_q;
  assign write_strobe = write_strobe_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        read_taken;
  logic        rvalid_d;

  // The read data is the register value at the edge that takes the address
  assign read_index = araddr[11:2];
  assign read_taken = arvalid & arready_q;
  assign rvalid_d   = read_taken | (rvalid_q & ~rready);

  always_ff @(posedge clk) begin
    if (!aresetn) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rresp_q   <= RESP_OKAY;
    end else begin
      arready_q <= ~rvalid_d;
      rvalid_q  <= rvalid_d;
      if (read_taken) begin
        rresp_q <= read_decerr ? RESP_DECERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata_q <= read_data;
    end
  end

  assign arready = arready_q;
  assign rvalid  = rvalid_q;
  assign rresp   = rresp_q;
  assign rdata   = rdata_q;

endmodule
