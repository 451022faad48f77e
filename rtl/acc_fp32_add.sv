// FP32 add step 2: significand add or subtract and leading zero count
module acc_fp32_add (
  input  logic        subtract,
  input  logic [23:0] larger,
  input  logic [26:0] aligned,
  output logic [26:0] sum,
  output logic [4:0]  leading_zeros,
  output logic        sum_zero
);

  // Significand sum
  // The larger magnitude comes first, so a difference is never negative. The
  // carry bit only sets the count, because it can only be the hidden bit.
  logic [27:0] larger_extended;
  logic [27:0] aligned_extended;
  logic [27:0] total;

  assign larger_extended = {1'b0, larger, 3'b000};
  assign aligned_extended = {1'b0, aligned} ^ {28{subtract}};
  assign total = larger_extended + aligned_extended + 28'(subtract);
  assign sum = total[26:0];
  assign sum_zero = total == 28'd0;

  // Leading zeros
  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

endmodule
