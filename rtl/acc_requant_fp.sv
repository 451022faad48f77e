// FP32 product significand to BF16: normalize, round half to even, saturate or flush
module acc_requant_fp (
  input  logic [31:0] significand,
  input  logic [8:0]  exponent_sum,
  input  logic        sign,
  input  logic        nan,
  input  logic        big,
  input  logic        zero,
  output logic [15:0] result
);

  logic       top;
  logic [6:0] kept;
  logic       guard;
  logic       sticky;
  logic       round_up;
  logic [6:0] fraction;
  logic       carry;

  logic signed [9:0] biased [3];
  logic              overflow [3];
  logic              underflow [3];
  logic [1:0]        step;

  // Normalize and round
  // The significand product of 1.f times 1.g has its leading one at bit 31 or bit 30. Only the fraction below
  // it is rounded, and its carry out moves the result to the next binade with a zero fraction.
  assign top = significand[31];
  assign kept = top ? significand[30:24] : significand[29:23];
  assign guard = top ? significand[23] : significand[22];
  assign sticky = (|significand[21:0]) || (top && significand[22]);
  assign round_up = guard && (sticky || kept[0]);
  assign {carry, fraction} = {1'b0, kept} + {7'd0, round_up};

  // Exponent candidates
  // The three candidates depend on the exponent sum alone, so they are formed while the significand rounds,
  // and the normalize and rounding carries only pick one.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      biased[k] = $signed({1'b0, exponent_sum}) - 10'sd127 + 10'(k);
      overflow[k] = biased[k] >= 10'sd255;
      underflow[k] = biased[k] <= 10'sd0;
    end
  end

  assign step = {1'b0, top} + {1'b0, carry};

  // The candidate is picked by compare rather than by index, so that no step value reads X.
  logic signed [9:0] step_biased;
  logic              step_overflow;
  logic              step_underflow;

  always_comb begin
    step_biased = biased[0];
    step_overflow = overflow[0];
    step_underflow = underflow[0];
    for (int k = 1; k < 3; k++) begin
      if (step == 2'(k)) begin
        step_biased = biased[k];
        step_overflow = overflow[k];
        step_underflow = underflow[k];
      end
    end
  end

  // Special results and range
  always_comb begin
    if (nan) begin
      result = 16'h7FC0;
    end else if (big) begin
      result = {sign, 15'h7F7F};
    end else if (zero) begin
      result = {sign, 15'h0000};
    end else if (step_overflow) begin
      result = {sign, 15'h7F7F};
    end else if (step_underflow) begin
      result = {sign, 15'h0000};
    end else begin
      result = {sign, step_biased[7:0], fraction};
    end
  end

endmodule
