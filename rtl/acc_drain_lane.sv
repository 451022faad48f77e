// Drain lane
//
// A lane takes one column word per cycle with that word's own configuration and returns its INT8 or BF16
// result exactly acc_drain_pkg::LANE_STAGES cycles later, with no stall. The entry stage applies ReLU,
// classifies FP32 operands and picks the multiplier operands, and both formats share one 32x16 multiplier,
// built as two 32x8 halves in the product stage and summed in the sum stage. The result stage shifts, rounds
// and saturates an INT32 product, or normalizes and rounds an FP32 significand product to BF16.
module acc_drain_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic        in_fp,
  input  logic        in_relu,
  input  logic [15:0] in_multiplier,
  input  logic [5:0]  in_shift,
  input  logic [15:0] in_scale,
  output logic        out_valid,
  output logic [15:0] out_result
);

  // Valid pipeline
  logic entry_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      product_valid <= entry_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  // Stage clock gates
  logic entry_clk;
  logic product_clk;
  logic sum_clk;
  logic result_clk;

  acc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  acc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (entry_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  acc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  acc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Operand fields
  logic [7:0]  word_exponent;
  logic [22:0] word_fraction;
  logic [7:0]  scale_exponent;
  logic [6:0]  scale_fraction;

  assign word_exponent = in_word[30:23];
  assign word_fraction = in_word[22:0];
  assign scale_exponent = in_scale[14:7];
  assign scale_fraction = in_scale[6:0];

  // Operand classes
  logic word_nan;
  logic word_inf;
  logic scale_nan;
  logic scale_inf;
  logic scale_zero;

  assign word_nan = (word_exponent == 8'hFF) && (word_fraction != 23'd0);
  assign word_inf = (word_exponent == 8'hFF) && (word_fraction == 23'd0);
  assign scale_nan = (scale_exponent == 8'hFF) && (scale_fraction != 7'd0);
  assign scale_inf = (scale_exponent == 8'hFF) && (scale_fraction == 7'd0);
  assign scale_zero = scale_exponent == 8'h00;

  // ReLU
  // A negative NaN is cleared as well, which is harmless because word_nan still selects the NaN result.
  logic word_cleared;
  logic word_sign;
  logic word_zero;
  logic word_big;

  assign word_cleared = in_relu && in_word[31];
  assign word_sign = in_word[31] && !word_cleared;
  assign word_zero = (word_exponent == 8'h00) || word_cleared;
  assign word_big = word_inf && !word_cleared;

  // FP32 special results
  logic fp_nan;
  logic fp_big;
  logic fp_zero;

  assign fp_nan = word_nan || scale_nan || (word_zero && scale_inf) || (word_big && scale_zero);
  assign fp_big = word_big || scale_inf;
  assign fp_zero = word_zero || scale_zero;

  // Multiplier operands
  logic [31:0] multiplicand;
  logic [15:0] multiplier;

  always_comb begin
    if (in_fp) begin
      multiplicand = {8'h00, 1'b1, word_fraction};
      multiplier = {8'h00, 1'b1, scale_fraction};
    end else begin
      multiplicand = word_cleared ? 32'd0 : in_word;
      multiplier = in_multiplier;
    end
  end

  // Entry stage
  logic signed [31:0] entry_multiplicand;
  logic [15:0]        entry_multiplier;
  logic               entry_fp;
  logic [5:0]         entry_shift;
  logic [8:0]         entry_exponent_sum;
  logic               entry_sign;
  logic               entry_nan;
  logic               entry_big;
  logic               entry_zero;

  always_ff @(posedge entry_clk) begin
    entry_multiplicand <= multiplicand;
    entry_multiplier <= multiplier;
    entry_fp <= in_fp;
    entry_shift <= in_shift;
    entry_exponent_sum <= {1'b0, word_exponent} + {1'b0, scale_exponent};
    entry_sign <= word_sign ^ in_scale[15];
    entry_nan <= fp_nan;
    entry_big <= fp_big;
    entry_zero <= fp_zero;
  end

  // Partial products
  // Each half is a signed 32-bit word times an unsigned 8-bit digit, which fits 40 bits.
  logic signed [8:0]  low_digit;
  logic signed [8:0]  high_digit;
  logic signed [39:0] low_product;
  logic signed [39:0] high_product;

  assign low_digit = {1'b0, entry_multiplier[7:0]};
  assign high_digit = {1'b0, entry_multiplier[15:8]};
  assign low_product = entry_multiplicand * low_digit;
  assign high_product = entry_multiplicand * high_digit;

  // Product stage
  logic [39:0] product_low;
  logic [39:0] product_high;
  logic        product_fp;
  logic [5:0]  product_shift;
  logic [8:0]  product_exponent_sum;
  logic        product_sign;
  logic        product_nan;
  logic        product_big;
  logic        product_zero;

  always_ff @(posedge product_clk) begin
    product_low <= low_product;
    product_high <= high_product;
    product_fp <= entry_fp;
    product_shift <= entry_shift;
    product_exponent_sum <= entry_exponent_sum;
    product_sign <= entry_sign;
    product_nan <= entry_nan;
    product_big <= entry_big;
    product_zero <= entry_zero;
  end

  // Sum stage
  logic [47:0] sum_product;
  logic        sum_fp;
  logic [5:0]  sum_shift;
  logic [8:0]  sum_exponent_sum;
  logic        sum_sign;
  logic        sum_nan;
  logic        sum_big;
  logic        sum_zero;

  always_ff @(posedge sum_clk) begin
    sum_product <= {{8{product_low[39]}}, product_low} + {product_high, 8'h00};
    sum_fp <= product_fp;
    sum_shift <= product_shift;
    sum_exponent_sum <= product_exponent_sum;
    sum_sign <= product_sign;
    sum_nan <= product_nan;
    sum_big <= product_big;
    sum_zero <= product_zero;
  end

  // Requantize
  logic [7:0]  int_result;
  logic [15:0] fp_result;

  acc_requant_int u_requant_int (
    .product (sum_product),
    .shift   (sum_shift),
    .result  (int_result)
  );

  acc_requant_fp u_requant_fp (
    .significand  (sum_product[31:0]),
    .exponent_sum (sum_exponent_sum),
    .sign         (sum_sign),
    .nan          (sum_nan),
    .big          (sum_big),
    .zero         (sum_zero),
    .result       (fp_result)
  );

  // Result stage
  always_ff @(posedge result_clk) begin
    out_result <= sum_fp ? fp_result : {{8{int_result[7]}}, int_result};
  end

endmodule
