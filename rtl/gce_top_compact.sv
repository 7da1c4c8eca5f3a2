// Place of each egress entry in its push, ahead of the centre relay.
// Entries of one row are taken in offset order (lane, then j), and the place of
// an entry is the number of valid entries before it. During a drain every slot
// is valid, and the j = 1 lane cycles are marked so that the record queue can
// turn them by eight banks.
module gce_top_compact
  import gce_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               drain_run,

  input  logic [2*LANES-1:0] egress_valid,
  output logic [3:0]         place [2*LANES],
  output logic [4:0]         count,
  output logic               drain_high
);

  // Drain cycle parity

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_high <= 1'b0;
    end else if (drain_run && egress_valid[0]) begin
      drain_high <= !drain_high;
    end
  end

  // Each place is its own sum so that synthesis builds shallow adder trees
  // instead of one chain through all sixteen slots.
  always_comb begin
    for (int slot = 0; slot < 2*LANES; slot++) begin
      logic [4:0] below;
      below = '0;
      for (int lower = 0; lower < slot; lower++) begin
        below = below + 5'(egress_valid[lower]);
      end
      place[slot] = below[3:0];
    end
    count = 5'(place[2*LANES-1]) + 5'(egress_valid[2*LANES-1]);
  end

endmodule
