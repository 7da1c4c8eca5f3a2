// Simulation model of the 128x64 two-port register file macro, which reads X from a row written at the same edge
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        collision;

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The macro gives no defined result here, and an X read shows up as a data
  // mismatch instead of stopping a run before reset.
  assign collision = wen_in && raddr_in == waddr_in;

  always_ff @(posedge rclk) begin
    if (ren_in && !collision)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
