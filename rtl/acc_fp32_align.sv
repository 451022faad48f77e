// FP32 add step 1: unpack, order by magnitude, align the smaller significand
module acc_fp32_align (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        sign,
  output logic        subtract,
  output logic [7:0]  exponent,
  output logic [23:0] larger,
  output logic [26:0] aligned,
  output logic        special,
  output logic        nan,
  output logic        zero_sign
);

  // Field decode
  logic a_exponent_zero;
  logic b_exponent_zero;
  logic a_exponent_max;
  logic b_exponent_max;
  logic a_fraction_zero;
  logic b_fraction_zero;

  assign a_exponent_zero = a[30:23] == 8'h00;
  assign b_exponent_zero = b[30:23] == 8'h00;
  assign a_exponent_max = a[30:23] == 8'hFF;
  assign b_exponent_max = b[30:23] == 8'hFF;
  assign a_fraction_zero = a[22:0] == 23'd0;
  assign b_fraction_zero = b[22:0] == 23'd0;

  // Infinities and NaN
  logic a_nan;
  logic b_nan;
  logic opposite_infinities;

  assign a_nan = a_exponent_max & ~a_fraction_zero;
  assign b_nan = b_exponent_max & ~b_fraction_zero;
  assign opposite_infinities = a_exponent_max & b_exponent_max & (a[31] ^ b[31]);
  assign nan = a_nan | b_nan | opposite_infinities;
  assign special = a_exponent_max | b_exponent_max;

  // An exact zero sum is negative only when both inputs are negative zeros.
  assign zero_sign = a[31] & b[31];
  assign subtract = a[31] ^ b[31];

  // Significands, subnormals flushed
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = a_exponent_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_exponent_zero ? 24'd0 : {1'b1, b[22:0]};

  // Order by magnitude
  // The whole magnitude is compared, not just the exponent, so that step 2 never
  // has to negate a difference. A flushed subnormal may win against a zero, which
  // is harmless because both significands are then zero.
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;
  logic [23:0] smaller_significand;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  assign sign = a_larger ? a[31] : b[31];
  assign exponent = a_larger ? a[30:23] : b[30:23];
  assign larger = a_larger ? a_significand : b_significand;
  assign smaller_significand = a_larger ? b_significand : a_significand;
  assign distance = a_larger ? a_minus_b : b_minus_a;

  // Alignment with guard, round and sticky
  logic [26:0] extended;
  logic [26:0] shifted;
  logic [26:0] lost;
  logic        sticky;

  assign extended = {smaller_significand, 3'b000};
  assign shifted = (distance[7:5] != 3'd0) ? 27'd0 : extended >> distance[4:0];

  always_comb begin
    for (int i = 0; i < 27; i++) begin
      lost[i] = distance > 8'(i);
    end
  end

  assign sticky = |(extended & lost);
  assign aligned = {shifted[26:1], shifted[0] | sticky};

endmodule
