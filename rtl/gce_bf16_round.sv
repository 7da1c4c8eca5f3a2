// BF16 value of an FP32 sum and the residual left after rounding it.
// We round to nearest even on the low 16 bits, except at the top of the finite
// range, where the sum is truncated to the largest BF16 so that the residual
// stays finite. The residual is the low half of the sum, negated when we round
// up, and normalized by a 16-bit leading-zero count. The first cycle makes the
// rounding decision and the magnitude, the second normalizes.
module gce_bf16_round (
  input  logic        clk,
  input  logic [31:0] sum,
  output logic [15:0] value,
  output logic [31:0] residual
);

  // Rounding decision
  logic [15:0] upper;
  logic [15:0] lower;
  logic        largest;
  logic        round_up;

  assign upper = sum[31:16];
  assign lower = sum[15:0];
  assign largest = upper[14:0] == 15'h7f7f;
  assign round_up = lower[15] && (lower[14:0] != 15'd0 || upper[0]) && !largest;

  // Stage register
  logic [15:0] value_1;
  logic [15:0] error_1;
  logic        error_sign_1;
  logic [7:0]  exponent_1;

  always_ff @(posedge clk) begin
    value_1 <= upper + {15'd0, round_up};
    error_1 <= round_up ? 16'd0 - lower : lower;
    error_sign_1 <= sum[31] ^ round_up;
    exponent_1 <= sum[30:23];
  end

  assign value = value_1;

  // Normalize the error
  logic [4:0]  leading_zeros;
  logic [14:0] normalized;
  logic [8:0]  error_exponent;

  always_comb begin
    leading_zeros = 5'd16;
    for (int i = 0; i < 16; i++)
      if (error_1[i])
        leading_zeros = 5'(15 - i);
  end

  assign normalized = 15'(error_1 << leading_zeros);
  assign error_exponent = {1'b0, exponent_1} - 9'd8 - {4'd0, leading_zeros};

  // An exact BF16 leaves +0, and an error below the normal range leaves a signed zero
  always_comb begin
    if (error_1 == 16'd0)
      residual = 32'd0;
    else if (error_exponent[8] || error_exponent == 9'd0)
      residual = {error_sign_1, 31'd0};
    else
      residual = {error_sign_1, error_exponent[7:0], normalized, 8'd0};
  end

endmodule
