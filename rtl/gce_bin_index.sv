// Histogram bin of an FP32 magnitude, two bins per octave above the bin base
module gce_bin_index
  import gce_pkg::*;
(
  input  logic [7:0]           exponent,
  input  logic                 high_fraction,
  input  logic [7:0]           bin_base,
  output logic [BIN_WIDTH-1:0] bin
);

  logic [8:0] octave;
  logic [9:0] half_octave;

  assign octave = {1'b0, exponent} - {1'b0, bin_base};
  assign half_octave = {octave, high_fraction} + 10'd1;

  // Zero sums have a zero exponent because subnormals are flushed
  always_comb begin
    if (exponent == 8'hff)
      bin = BIN_WIDTH'(HIST_BINS - 1);
    else if (exponent == 8'd0 || octave[8])
      bin = '0;
    else if (half_octave >= 10'(HIST_BINS - 1))
      bin = BIN_WIDTH'(HIST_BINS - 1);
    else
      bin = half_octave[BIN_WIDTH-1:0];
  end

endmodule
