// Histogram merge and threshold scan.
// Each relayed slice, already added in lane pairs on the way from the
// columns, is summed over the four columns bin by bin, turned into
// suffix sums within the slice, and compared against what is still needed to
// reach k' after the higher slices. The first bin that reaches k' gives the
// threshold, and the chunk's result is offered to the header queue one cycle
// after its lowest slice has been scanned.
module gce_top_merge
  import gce_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   slice_valid,
  input  logic [4*8*9-1:0]       slice_bins,
  input  logic                   slice_spare,

  input  logic [10:0]            chunk_top_k [2],
  input  logic [21:0]            chunk_index [2],

  output logic                   result_valid,
  output logic [21:0]            result_index,
  output logic [BIN_WIDTH-1:0]   result_bin,
  output logic [10:0]            result_count,
  output logic                   result_flag
);

  localparam int SLICE_WIDTH = $clog2(HIST_SLICES);

  // Bin sums over the lanes
  logic        sum_valid;
  logic        sum_spare;
  logic [10:0] bin_sum [8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_spare <= slice_spare;
    for (int bin = 0; bin < 8; bin++) begin
      bin_sum[bin] <= 11'(slice_bins[(0*8+bin)*9 +: 9])
                    + 11'(slice_bins[(1*8+bin)*9 +: 9])
                    + 11'(slice_bins[(2*8+bin)*9 +: 9])
                    + 11'(slice_bins[(3*8+bin)*9 +: 9]);
    end
  end

  // Suffix sums within the slice, by a prefix network of three adder levels
  // with a register after the second
  logic [10:0] prefix_step [3][8];
  logic        partial_valid;
  logic        partial_spare;
  logic [10:0] partial [8];

  always_comb begin
    prefix_step[0] = bin_sum;
    for (int level = 0; level < 2; level++) begin
      for (int bin = 0; bin < 8; bin++) begin
        if (bin + (1 << level) < 8) begin
          prefix_step[level+1][bin] = prefix_step[level][bin] + prefix_step[level][bin + (1 << level)];
        end else begin
          prefix_step[level+1][bin] = prefix_step[level][bin];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_spare <= sum_spare;
    partial <= prefix_step[2];
  end

  // Suffix register
  logic        suffix_valid;
  logic        suffix_spare;
  logic [10:0] suffix [8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      suffix_valid <= 1'b0;
    end else begin
      suffix_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    suffix_spare <= partial_spare;
    for (int bin = 0; bin < 8; bin++) begin
      suffix[bin] <= (bin < 4) ? partial[bin] + partial[bin + 4] : partial[bin];
    end
  end

  // Scan state
  logic [SLICE_WIDTH-1:0] slice_count;
  logic                   chunk_parity;
  logic                   first_slice;
  logic                   last_slice;
  logic [10:0]            needed_state;
  logic [10:0]            total_state;
  logic                   found_state;
  logic                   flag_state;
  logic                   zero_k;
  logic [10:0]            needed;
  logic [10:0]            total;
  logic                   found;
  logic [7:0]             hit;
  logic [2:0]             hit_bin;
  logic [10:0]            found_total;
  logic [10:0]            found_suffix;
  logic [10:0]            hit_suffix;
  logic [BIN_WIDTH-1:0]   found_bin;
  logic [BIN_WIDTH-1:0]   slice_base;

  assign first_slice = slice_count == 0;
  assign last_slice = slice_count == SLICE_WIDTH'(HIST_SLICES - 1);
  assign needed = first_slice ? chunk_top_k[chunk_parity] : needed_state;
  assign total = first_slice ? 11'd0 : total_state;
  assign found = found_state && !first_slice;
  assign slice_base = BIN_WIDTH'(8 * (HIST_SLICES - 1)) - BIN_WIDTH'({slice_count, 3'b000});

  always_comb begin
    hit_bin = '0;
    for (int bin = 0; bin < 8; bin++) begin
      hit[bin] = suffix[bin] >= needed;
      if (hit[bin]) begin
        hit_bin = 3'(bin);
      end
    end
    hit_suffix = suffix[hit_bin];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slice_count <= '0;
      result_valid <= 1'b0;
    end else begin
      if (suffix_valid) begin
        slice_count <= last_slice ? '0 : slice_count + 1'b1;
      end
      result_valid <= suffix_valid && last_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (suffix_valid) begin
      needed_state <= needed - suffix[0];
      total_state <= total + suffix[0];
      found_state <= found || (hit != 0);
      flag_state <= (flag_state && !first_slice) || suffix_spare;
      if (first_slice) begin
        zero_k <= needed == 0;
      end
      if (!found && hit != 0) begin
        found_bin <= slice_base + BIN_WIDTH'(hit_bin);
        found_total <= total;
        found_suffix <= hit_suffix;
      end
    end
  end

  // Chunk parity follows the pushes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chunk_parity <= 1'b0;
    end else begin
      chunk_parity <= chunk_parity ^ result_valid;
    end
  end

  // Result
  always_comb begin
    result_index = chunk_index[chunk_parity];
    result_flag = flag_state;
    if (zero_k) begin
      result_bin = BIN_WIDTH'(HIST_BINS);
      result_count = '0;
    end else if (found_state) begin
      result_bin = found_bin;
      result_count = found_total + found_suffix;
    end else begin
      result_bin = '0;
      result_count = total_state;
    end
  end

endmodule
