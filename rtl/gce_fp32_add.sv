// FP32 adder with subnormals flushed to zero, three cycles to the sum register.
// The first cycle orders the operands by magnitude, the second aligns the smaller
// one and adds, and the third normalizes and rounds to nearest even. A result
// with a carry or at most one leading zero is rounded, and one with more leading
// zeros is exact, so the rounding increment and the wide normalizing shift run
// side by side.
module gce_fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // Operand classes
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic        zero_a;
  logic        zero_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign fraction_a = operand_a[22:0];
  assign fraction_b = operand_b[22:0];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, fraction_a};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, fraction_b};
  assign special_a = exponent_a == 8'hff;
  assign special_b = exponent_b == 8'hff;
  assign nan_a = special_a && fraction_a != 23'd0;
  assign nan_b = special_b && fraction_b != 23'd0;

  // Order by magnitude
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        swap;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;

  assign magnitude_a = {exponent_a, mantissa_a[22:0]};
  assign magnitude_b = {exponent_b, mantissa_b[22:0]};
  assign swap = magnitude_b > magnitude_a;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign difference = swap ? difference_ba : difference_ab;

  // Stage 1 register
  logic        large_sign_1;
  logic        zero_sign_1;
  logic        subtract_1;
  logic        nan_1;
  logic        infinite_1;
  logic [7:0]  large_exponent_1;
  logic [23:0] large_mantissa_1;
  logic [23:0] small_mantissa_1;
  logic [4:0]  shift_1;

  always_ff @(posedge clk) begin
    large_sign_1 <= swap ? operand_b[31] : operand_a[31];
    zero_sign_1 <= operand_a[31] & operand_b[31];
    subtract_1 <= operand_a[31] ^ operand_b[31];
    nan_1 <= nan_a || nan_b || (special_a && special_b && (operand_a[31] ^ operand_b[31]));
    infinite_1 <= special_a || special_b;
    large_exponent_1 <= swap ? exponent_b : exponent_a;
    large_mantissa_1 <= swap ? mantissa_b : mantissa_a;
    small_mantissa_1 <= swap ? mantissa_a : mantissa_b;
    shift_1 <= difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
  end

  // Align the smaller operand
  logic [26:0] aligned;
  logic [26:0] shifted_out;
  logic        sticky;
  logic [27:0] total;

  assign {aligned, shifted_out} = {small_mantissa_1, 3'b000, 27'd0} >> shift_1;
  assign sticky = shifted_out != 27'd0;

  // Add or subtract magnitudes
  always_comb begin
    if (subtract_1)
      total = {1'b0, large_mantissa_1, 3'b000} - {1'b0, aligned[26:1], aligned[0] | sticky};
    else
      total = {1'b0, large_mantissa_1, 3'b000} + {1'b0, aligned[26:1], aligned[0] | sticky};
  end

  // Stage 2 register
  logic        large_sign_2;
  logic        zero_sign_2;
  logic        nan_2;
  logic        infinite_2;
  logic [7:0]  large_exponent_2;
  logic [27:0] total_2;

  always_ff @(posedge clk) begin
    large_sign_2 <= large_sign_1;
    zero_sign_2 <= zero_sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    large_exponent_2 <= large_exponent_1;
    total_2 <= total;
  end

  // Rounded result for a carry or at most one leading zero
  logic [22:0] near_fraction;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded_fraction;
  logic [8:0]  rounded_exponent;

  always_comb begin
    if (total_2[27]) begin
      near_fraction = total_2[26:4];
      guard = total_2[3];
      rest = total_2[2:0] != 3'd0;
      rounded_exponent = {1'b0, large_exponent_2} + 9'd1;
    end else if (total_2[26]) begin
      near_fraction = total_2[25:3];
      guard = total_2[2];
      rest = total_2[1:0] != 2'd0;
      rounded_exponent = {1'b0, large_exponent_2};
    end else begin
      near_fraction = total_2[24:2];
      guard = total_2[1];
      rest = total_2[0];
      rounded_exponent = {1'b0, large_exponent_2} - 9'd1;
    end
  end

  assign round_up = guard && (rest || near_fraction[0]);
  assign round_carry = round_up && near_fraction == 23'h7fffff;
  assign rounded_fraction = near_fraction + {22'd0, round_up};

  // Exact result after cancellation
  logic [4:0]  leading_zeros;
  logic [22:0] exact_fraction;
  logic [8:0]  exact_exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++)
      if (total_2[i])
        leading_zeros = 5'(26 - i);
  end

  assign exact_fraction = 23'((total_2[25:0] << leading_zeros) >> 3);
  assign exact_exponent = {1'b0, large_exponent_2} - {4'd0, leading_zeros};

  // Pack, with overflow and underflow
  logic        exact;
  logic [8:0]  carried_exponent;
  logic [7:0]  final_exponent;
  logic [22:0] final_fraction;
  logic        underflow;
  logic        overflow;

  assign exact = total_2[27:25] == 3'd0;
  assign carried_exponent = rounded_exponent + {8'd0, round_carry};
  assign final_exponent = exact ? exact_exponent[7:0] : carried_exponent[7:0];
  assign final_fraction = exact ? exact_fraction : rounded_fraction;
  assign underflow = exact ? exact_exponent[8] || exact_exponent == 9'd0 : carried_exponent == 9'd0;
  assign overflow = !exact && carried_exponent >= 9'd255;

  always_ff @(posedge clk) begin
    if (nan_2)
      sum <= 32'h7fc00000;
    else if (infinite_2 || overflow)
      sum <= {large_sign_2, 8'hff, 23'd0};
    else if (total_2 == 28'd0)
      sum <= {zero_sign_2, 31'd0};
    else if (underflow)
      sum <= {large_sign_2, 31'd0};
    else
      sum <= {large_sign_2, final_exponent, final_fraction};
  end

endmodule
