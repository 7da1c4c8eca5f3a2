// AXI4-Stream handshake rules on one stream
module gce_tb_stream_check (
  input  logic         clk,
  input  logic         enable,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [290:0] payload,
  output int           violations
);
  timeunit 1ns;
  timeprecision 1ps;

  logic waiting;
  logic [290:0] waiting_payload;

  initial begin
    waiting = 1'b0;
    waiting_payload = '0;
    violations = 0;
  end

  // A beat that was offered and not taken must stay, unchanged, until it is
  // taken. The rule is suspended while enable is low (the sender in reset).
  always @(posedge clk) begin
    if (enable && waiting) begin
      if (tvalid !== 1'b1) begin
        violations++;
        if (violations <= 10)
          $display("BENCH FAIL %m: tvalid fell before the beat was accepted");
      end else if (payload !== waiting_payload) begin
        violations++;
        if (violations <= 10)
          $display("BENCH FAIL %m: payload changed while tvalid was high and tready low");
      end
    end
    waiting = enable && tvalid === 1'b1 && tready !== 1'b1;
    waiting_payload = payload;
  end

endmodule
