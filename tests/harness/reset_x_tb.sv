// Unknown control outputs of gce_top after power-up and minimum resets
`timescale 1ns/1ps
module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONTROL_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;
  localparam real PERIOD_NS = 0.943;

  logic clk = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b1;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  gce_top dut (.*);

  // Clocks
  // clk_ctl rises with every second rising edge of clk.
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    clk_ctl = !clk_ctl;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // Unknown samples
  int unknown_samples = 0;
  int first_reports = 0;

  task automatic judge(string name, logic [63:0] value, int width, int cycle);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : (64'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown_samples++;
      if (first_reports < 20) begin
        first_reports++;
        $display("reset-x: %s unknown (%0b) at cycle %0d after release", name, value & mask, cycle);
      end
    end
  endtask

  initial begin
    int cycle;

    // Assertions off until the release, because a disable iff on a reset
    // register that is still unknown at power-up fails them in four states.
    $assertoff;

    // Resets
    // rst_n is low from power-up for 8 rising edges of clk. s_axil_aresetn
    // falls after the clk_ctl edge at clk edge 3 and rises after the one at
    // edge 7, so that clk_ctl samples it low twice, and both end together.
    repeat (3) @(negedge clk);
    s_axil_aresetn = 1'b0;
    repeat (2 * CONTROL_RESET_CYCLES) @(negedge clk);
    s_axil_aresetn = 1'b1;
    repeat (CORE_RESET_CYCLES - 3 - 2 * CONTROL_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $asserton;

    repeat (SETTLE_CYCLES - 1) @(posedge clk);

    // Watch window
    // The first sample follows the fourth rising edge after the release.
    for (cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS * 0.45);
      judge("s_axis_tready", 64'(s_axis_tready), 1, cycle);
      judge("m_axis_tvalid", 64'(m_axis_tvalid), 1, cycle);
      judge("m_axis_tlast", 64'(m_axis_tlast), 1, cycle);
      judge("m_axis_tuser", 64'(m_axis_tuser), 2, cycle);
      judge("m_axis_tkeep", 64'(m_axis_tkeep), 32, cycle);
      judge("s_axil_awready", 64'(s_axil_awready), 1, cycle);
      judge("s_axil_wready", 64'(s_axil_wready), 1, cycle);
      judge("s_axil_bvalid", 64'(s_axil_bvalid), 1, cycle);
      judge("s_axil_bresp", 64'(s_axil_bresp), 2, cycle);
      judge("s_axil_arready", 64'(s_axil_arready), 1, cycle);
      judge("s_axil_rvalid", 64'(s_axil_rvalid), 1, cycle);
      judge("s_axil_rresp", 64'(s_axil_rresp), 2, cycle);
    end

    $display("reset-x: %0d unknown samples in %0d cycles", unknown_samples, WATCH_CYCLES);
    if (unknown_samples != 0)
      $error("reset-x: unknown control outputs after reset");
    $finish;
  end

endmodule
