// ==========================================================================
// reset_x_tb.v
// Four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          s_axil_aresetn = 1'b0;
  wire         core_freeze;
  wire         desc_ready;
  wire         res0_valid;
  wire         res0_err;
  wire         res1_valid;
  wire         res1_err;
  wire         mem_req0_valid;
  wire         mem_req1_valid;
  wire         mem_ret0_ready;
  wire         mem_ret1_ready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [1:0]   s_axil_rresp;
  wire         axil_clk_phase;
  wire [15:0]  scan_out;
  wire [511:0] res0_data;
  wire [511:0] res1_data;
  wire [47:0]  mem_req0_addr;
  wire [47:0]  mem_req1_addr;
  wire [6:0]   mem_req0_tag;
  wire [6:0]   mem_req1_tag;
  wire [31:0]  s_axil_rdata;
  integer      unknown = 0;
  integer      cycle;

  always #0.625 core_clk = ~core_clk;

  slothbear_ldb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_iter       (1'b0),
    .core_loop_start (1'b0),
    .core_loop_end   (1'b0),
    .core_cons0_valid(1'b0),
    .core_cons0_slot (6'd0),
    .core_cons1_valid(1'b0),
    .core_cons1_slot (6'd0),
    .core_freeze     (core_freeze),
    .desc_valid      (1'b0),
    .desc_data       (128'd0),
    .desc_ready      (desc_ready),
    .res0_valid      (res0_valid),
    .res0_err        (res0_err),
    .res0_data       (res0_data),
    .res1_valid      (res1_valid),
    .res1_err        (res1_err),
    .res1_data       (res1_data),
    .mem_req0_valid  (mem_req0_valid),
    .mem_req0_ready  (1'b1),
    .mem_req0_addr   (mem_req0_addr),
    .mem_req0_tag    (mem_req0_tag),
    .mem_req1_valid  (mem_req1_valid),
    .mem_req1_ready  (1'b1),
    .mem_req1_addr   (mem_req1_addr),
    .mem_req1_tag    (mem_req1_tag),
    .mem_ret0_valid  (1'b0),
    .mem_ret0_tag    (7'd0),
    .mem_ret0_data   (512'd0),
    .mem_ret0_ready  (mem_ret0_ready),
    .mem_ret1_valid  (1'b0),
    .mem_ret1_tag    (7'd0),
    .mem_ret1_data   (512'd0),
    .mem_ret1_ready  (mem_ret1_ready),
    .s_axil_aresetn  (s_axil_aresetn),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (12'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b0),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (12'd0),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b0),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .axil_clk_phase  (axil_clk_phase),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Control outputs
  wire [36:0] control = {core_freeze, desc_ready, res0_valid, res0_err, res1_valid, res1_err,
                         mem_req0_valid, mem_req1_valid, mem_ret0_ready, mem_ret1_ready,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                         s_axil_arready, s_axil_rvalid, s_axil_rresp, axil_clk_phase, scan_out};

  task check;
    input [8*12-1:0] phase;
    begin
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        $display("UNKNOWN %0s cycle %0d: control outputs %b", phase, cycle, control);
      end
    end
  endtask

  // Core reset for 8 cycles, then the interface reset for 4 axil_clk edges more
  initial begin
    for (cycle = 0; cycle < 8; cycle = cycle + 1)
      @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    for (cycle = 8; cycle < 16; cycle = cycle + 1)
      @(posedge core_clk);
    #0.1 s_axil_aresetn = 1'b1;
    for (cycle = 16; cycle < 40; cycle = cycle + 1) begin
      @(negedge core_clk);
      check("after reset");
    end
    if (unknown == 0)
      $display("RESET_X PASS: %0d control bits known in every cycle after reset", 37);
    else
      $display("RESET_X FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
