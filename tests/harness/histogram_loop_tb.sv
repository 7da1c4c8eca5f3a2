// Histogram-to-threshold loop of gce_top, timed at the lane ports
`timescale 1ns/1ps
module histogram_loop_tb;

  import gce_pkg::*;

  localparam real PERIOD_NS = 0.943;
  localparam int FILL_BEATS = 2048;
  localparam int WAIT_LIMIT = 2000;

  logic clk = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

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
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    clk_ctl = !clk_ctl;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Lane probes
  // Ports are read at the falling edge, where they hold the value that the
  // next rising edge takes. A cycle count is a count of rising edges.
  logic [255:0] last_beat;
  int beats [LANES];
  int last_cycle [LANES];
  int threshold_cycle [LANES];
  int data_errors = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      beats[lane] = 0;
      last_cycle[lane] = -1;
      threshold_cycle[lane] = -1;
    end
  end

  task automatic watch(int lane, logic valid, logic kind, logic first, logic [31:0] data, logic threshold);
    if (valid === 1'b1 && kind === KIND_GRADIENT) begin
      beats[lane] = (first === 1'b1) ? 1 : beats[lane] + 1;
      if (beats[lane] == BEATS_PER_CHUNK) begin
        last_cycle[lane] = cycle;
        if (data !== last_beat[32*lane +: 32]) begin
          data_errors++;
          $display("histogram-loop: lane %0d took %h as its last beat, %h was sent", lane, data,
                   last_beat[32*lane +: 32]);
        end
      end
    end
    if (threshold === 1'b1 && last_cycle[lane] >= 0 && threshold_cycle[lane] < 0)
      threshold_cycle[lane] = cycle;
  endtask

  always @(negedge clk) begin
    watch(0, dut.u_lane0.ingress_valid, dut.u_lane0.ingress_kind, dut.u_lane0.ingress_first,
          dut.u_lane0.ingress_data, dut.u_lane0.threshold_valid);
    watch(1, dut.u_lane1.ingress_valid, dut.u_lane1.ingress_kind, dut.u_lane1.ingress_first,
          dut.u_lane1.ingress_data, dut.u_lane1.threshold_valid);
    watch(2, dut.u_lane2.ingress_valid, dut.u_lane2.ingress_kind, dut.u_lane2.ingress_first,
          dut.u_lane2.ingress_data, dut.u_lane2.threshold_valid);
    watch(3, dut.u_lane3.ingress_valid, dut.u_lane3.ingress_kind, dut.u_lane3.ingress_first,
          dut.u_lane3.ingress_data, dut.u_lane3.threshold_valid);
    watch(4, dut.u_lane4.ingress_valid, dut.u_lane4.ingress_kind, dut.u_lane4.ingress_first,
          dut.u_lane4.ingress_data, dut.u_lane4.threshold_valid);
    watch(5, dut.u_lane5.ingress_valid, dut.u_lane5.ingress_kind, dut.u_lane5.ingress_first,
          dut.u_lane5.ingress_data, dut.u_lane5.threshold_valid);
    watch(6, dut.u_lane6.ingress_valid, dut.u_lane6.ingress_kind, dut.u_lane6.ingress_first,
          dut.u_lane6.ingress_data, dut.u_lane6.threshold_valid);
    watch(7, dut.u_lane7.ingress_valid, dut.u_lane7.ingress_kind, dut.u_lane7.ingress_first,
          dut.u_lane7.ingress_data, dut.u_lane7.threshold_valid);
  end

  // Ingress driver
  // A beat is set up at a falling edge and taken at the next rising edge if
  // s_axis_tready is high a quarter period later.
  task automatic send(logic [255:0] data, logic user, logic last);
    bit accepted;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      #(PERIOD_NS / 4.0);
      accepted = s_axis_tready === 1'b1;
      @(negedge clk);
    end while (!accepted);
    s_axis_tvalid = 1'b0;
  endtask

  // Gradients with exponents from 110 to 139, which spread over many bins
  function automatic logic [255:0] gradient_beat();
    logic [255:0] beat;
    for (int element = 0; element < 16; element++)
      beat[16*element +: 16] = {1'($urandom), 8'(110 + $urandom_range(29)), 7'($urandom)};
    return beat;
  endfunction

  initial begin
    int bound;
    int earliest;
    int latest;
    int worst;

    bound = 40;
    void'($value$plusargs("bound=%d", bound));

    // Resets
    // Assertions wait for the release, since a disable iff on a reset register
    // that is unknown at power-up fails them in four states.
    $assertoff;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    $asserton;
    repeat (8) @(negedge clk);

    // Fill with zeros, then one chunk
    for (int beat = 0; beat < FILL_BEATS; beat++)
      send('0, 1'b1, beat == FILL_BEATS - 1);
    for (int beat = 0; beat < BEATS_PER_CHUNK; beat++) begin
      logic [255:0] data;
      data = gradient_beat();
      if (beat == BEATS_PER_CHUNK - 1)
        last_beat = data;
      send(data, 1'b0, beat == BEATS_PER_CHUNK - 1);
    end

    // Thresholds at every lane
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      bit all_seen;
      @(negedge clk);
      all_seen = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        all_seen &= threshold_cycle[lane] >= 0;
      if (all_seen)
        break;
    end

    earliest = -1;
    latest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("histogram-loop: lane %0d last beat at cycle %0d, threshold at cycle %0d", lane,
               last_cycle[lane], threshold_cycle[lane]);
      if (last_cycle[lane] < 0 || threshold_cycle[lane] < 0) begin
        $error("histogram-loop: lane %0d saw no last beat or no threshold", lane);
        $finish;
      end
      if (earliest < 0 || last_cycle[lane] < earliest)
        earliest = last_cycle[lane];
      if (threshold_cycle[lane] > latest)
        latest = threshold_cycle[lane];
    end

    // Worst pair: the earliest last beat at any lane to the latest threshold at any lane
    worst = latest - earliest;
    $display("histogram-loop: worst %0d cycles, bound %0d, HIST_BINS %0d", worst, bound, HIST_BINS);
    if (data_errors != 0)
      $error("histogram-loop: %0d lanes took another last beat", data_errors);
    if (worst > bound)
      $error("histogram-loop: %0d cycles exceed the bound of %0d", worst, bound);
    $finish;
  end

endmodule
