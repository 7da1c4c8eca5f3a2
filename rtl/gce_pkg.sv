// Shared sizes of the lane and the top
package gce_pkg;

  // The lane and the top each read only some of these
  /* verilator lint_off UNUSEDPARAM */

  // Histogram
  localparam int HIST_BINS = 96;
  localparam int HIST_SLICES = HIST_BINS / 8;
  localparam int BIN_WIDTH = 7;
  localparam int COUNT_WIDTH = 8;

  // Chunk and tile
  localparam int LANES = 8;
  localparam int BEATS_PER_CHUNK = 64;
  localparam int CHUNKS_PER_TILE = 16;
  localparam int POSITION_WIDTH = 7;
  localparam int OFFSET_WIDTH = 10;

  // Beats the top can still send after a lane lowers ingress_ready
  localparam int INGRESS_SLACK = 8;

  // Cycles after the last gradient beat before the top trusts status_idle
  localparam int INGRESS_QUIET = 8;

  // Cycles from the lane's egress_ready input register to its egress registers
  localparam int EGRESS_LATENCY = 4;

  // Beat kinds on the lane ingress
  localparam logic KIND_GRADIENT = 1'b0;
  localparam logic KIND_FILL = 1'b1;

  // Beat kinds on m_axis_tuser
  localparam logic [1:0] EGRESS_HEADER = 2'd0;
  localparam logic [1:0] EGRESS_ENTRIES = 2'd1;
  localparam logic [1:0] EGRESS_DRAIN = 2'd2;

  /* verilator lint_on UNUSEDPARAM */

endpackage
