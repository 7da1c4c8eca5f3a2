// Core reset synchronizer and reset register
module gce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic released,
  output logic core_reset
);

  logic sample;

  always_ff @(posedge clk) begin
    sample <= rst_n;
    released <= sample;
    core_reset <= !released;
  end

endmodule
