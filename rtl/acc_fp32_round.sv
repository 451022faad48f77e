// FP32 add step 3: normalize, round to nearest even, pack and handle specials
module acc_fp32_round (
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic [26:0] sum,
  input  logic [4:0]  leading_zeros,
  input  logic        sum_zero,
  input  logic        special,
  input  logic        nan,
  input  logic        zero_sign,
  output logic [31:0] result
);

  // Normalize
  // A carry out of the add leaves no leading zero, so one left shift covers both
  // directions and the exponent moves by one minus the count. The leading one is
  // the hidden bit and drops out of the top.
  logic [26:0] normalized;
  logic [9:0]  biased;

  assign normalized = sum << leading_zeros;
  assign biased = {2'b00, exponent} + 10'd1 - {5'd0, leading_zeros};

  // Round to nearest even
  logic round_up;
  logic [30:0] magnitude;

  assign round_up = normalized[3] & (normalized[4] | (normalized[2:0] != 3'd0));
  assign magnitude = {biased[7:0], normalized[26:4]} + 31'(round_up);

  // Range
  // A sum below 2^-126 is always exact, so underflow is decided before rounding.
  logic underflow;
  logic overflow;

  assign underflow = biased[9] | (biased == 10'd0);
  assign overflow = (biased == 10'd255) | ((biased == 10'd254) & (normalized[26:4] == 23'h7FFFFF) & round_up);

  // Result
  always_comb begin
    if (special) begin
      result = nan ? 32'h7FC0_0000 : {sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {zero_sign, 31'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, magnitude};
    end
  end

endmodule
