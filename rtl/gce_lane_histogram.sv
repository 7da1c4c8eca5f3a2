// Histogram banks of the lane and their readout.
// Two banks of HIST_BINS counts alternate by chunk parity, and every first pass
// cycle adds both sums of a beat to the active one. After the last beat of a
// chunk its bank is sent highest slice first, eight bins a cycle, and each slice
// is cleared as it is read. Every slice of a bank has its own clock gate, open
// for a count in the slice, for its readout and in reset.
module gce_lane_histogram
  import gce_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          count_valid,
  input  logic                          count_bank,
  input  logic                          count_last,
  input  logic [BIN_WIDTH-1:0]          bin_0,
  input  logic [BIN_WIDTH-1:0]          bin_1,

  output logic                          histogram_valid,
  output logic [8*COUNT_WIDTH-1:0]      histogram_bins,
  output logic                          histogram_spare
);

  localparam int SLICE_WIDTH = BIN_WIDTH - 3;

  // Increment of every bin
  logic [1:0] increment [HIST_BINS];

  always_comb begin
    for (int i = 0; i < HIST_BINS; i++) begin
      increment[i][0] = (bin_0 == BIN_WIDTH'(i)) ^ (bin_1 == BIN_WIDTH'(i));
      increment[i][1] = (bin_0 == BIN_WIDTH'(i)) && (bin_1 == BIN_WIDTH'(i));
    end
  end

  // Readout sequence
  logic                   reading;
  logic                   read_bank;
  logic [SLICE_WIDTH-1:0] read_slice;

  always_ff @(posedge clk) begin
    if (reset)
      reading <= 1'b0;
    else if (count_valid && count_last)
      reading <= 1'b1;
    else if (reading)
      reading <= read_slice != '0;
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_last) begin
      read_bank <= count_bank;
      read_slice <= SLICE_WIDTH'(HIST_SLICES - 1);
    end else if (reading) begin
      read_slice <= read_slice - 1'b1;
    end
  end

  // Banks, gated by slice
  logic [8*COUNT_WIDTH-1:0] bank_slice [2][HIST_SLICES];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < HIST_SLICES; slice++) begin : g_slice
      logic                     hit;
      logic                     clear;
      logic                     gated_clk;
      logic [8*COUNT_WIDTH-1:0] counts;

      assign hit = bin_0[BIN_WIDTH-1:3] == SLICE_WIDTH'(slice) || bin_1[BIN_WIDTH-1:3] == SLICE_WIDTH'(slice);
      assign clear = reset || (reading && read_bank == 1'(bank) && read_slice == SLICE_WIDTH'(slice));

      gce_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || (count_valid && count_bank == 1'(bank) && hit)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 8; i++) begin
          if (clear)
            counts[COUNT_WIDTH*i +: COUNT_WIDTH] <= '0;
          else
            counts[COUNT_WIDTH*i +: COUNT_WIDTH] <= counts[COUNT_WIDTH*i +: COUNT_WIDTH] + COUNT_WIDTH'(increment[8*slice+i]);
        end
      end

      assign bank_slice[bank][slice] = counts;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset)
      histogram_valid <= 1'b0;
    else
      histogram_valid <= reading;
  end

  logic [8*COUNT_WIDTH-1:0] slice_counts;

  always_comb begin
    slice_counts = '0;
    for (int slice = 0; slice < HIST_SLICES; slice++)
      if (read_slice == SLICE_WIDTH'(slice))
        slice_counts = bank_slice[read_bank][slice];
  end

  always_ff @(posedge clk)
    histogram_bins <= slice_counts;

  // Kept for a later use of the spare bit, so the path through the top is timed
  always_ff @(posedge clk)
    histogram_spare <= 1'b0;

  // Assertion enable
  // The checks start after the first edge that samples the reset high. The
  // disable term also holds the reset one edge longer, because a simulator may
  // read it after the flops of that edge have moved. Only the assertions read
  // these flags, so synthesis drops them.
  logic reset_delayed;
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
    if (reset)
      checking <= 1'b1;
  end

  // A bank is read out long before the chunk after next counts into it
  bank_apart: assert property (@(posedge clk) disable iff (reset || reset_delayed || !checking)
    !(count_valid && reading && count_bank == read_bank));

endmodule
