// Scan shift through the chains of a gce_lane netlist
`timescale 1ns/1ps
module scan_shift_lane_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 5.0;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  gce_lane dut (
    .clk             (clk),
    .reset           (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ingress_valid   (1'b0),
    .ingress_kind    (1'b0),
    .ingress_first   (1'b0),
    .ingress_data    (32'd0),
    .ingress_ready   (),
    .config_bin_base (8'd0),
    .config_drain    (1'b0),
    .histogram_valid (),
    .histogram_bins  (),
    .histogram_spare (),
    .threshold_valid (1'b0),
    .threshold_bin   (7'd0),
    .egress_valid    (),
    .egress_position (),
    .egress_value    (),
    .egress_ready    (1'b0),
    .status_idle     ()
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
