// Scan shift through the chains of a gce_top netlist with its lanes
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run the shift clock
  gce_top dut (
    .clk            (clk),
    .clk_ctl        (clk),
    .rst_n          (1'b1),
    .s_axil_aresetn (1'b1),
    .s_axis_tdata   (256'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Shift
  // At each falling edge the outputs are recorded and the next random bits
  // are applied, so a chain of n flops returns the bits of step t at step t + n.
  initial begin
    int cycles;
    cycles = 0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "scan-shift: no +cycles");
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      $display("scan %0d %b %b", step, scan_in, scan_out);
    end
    $display("scan done");
    $finish;
  end

endmodule
