// Bit-exact reference arithmetic for the accumulator slice
package acc_ref_pkg;

  localparam logic [31:0] FP32_QUIET_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QUIET_NAN = 16'h7FC0;
  localparam logic [14:0] BF16_MAX_MAGNITUDE = 15'h7F7F;

  localparam int WIDE = 300;

  function automatic int leading_one(input logic [WIDE-1:0] value);
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // FP32 accumulate
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic sign_a, sign_b, sign_sum;
    logic [7:0] exp_a, exp_b;
    logic [22:0] frac_a, frac_b;
    logic nan_a, nan_b, inf_a, inf_b, zero_a, zero_b;
    logic [WIDE-1:0] mag_a, mag_b, sum, kept, rest, half;
    int exp_min, lead, drop, exponent;

    sign_a = a[31];
    exp_a  = a[30:23];
    frac_a = a[22:0];
    sign_b = b[31];
    exp_b  = b[30:23];
    frac_b = b[22:0];

    nan_a  = (exp_a == 8'hFF) && (frac_a != 0);
    nan_b  = (exp_b == 8'hFF) && (frac_b != 0);
    inf_a  = (exp_a == 8'hFF) && (frac_a == 0);
    inf_b  = (exp_b == 8'hFF) && (frac_b == 0);
    // Subnormal inputs count as zeros of their sign.
    zero_a = (exp_a == 8'h00);
    zero_b = (exp_b == 8'h00);

    // Specials
    if (nan_a || nan_b) return FP32_QUIET_NAN;
    if (inf_a && inf_b && (sign_a != sign_b)) return FP32_QUIET_NAN;
    if (inf_a) return {sign_a, 8'hFF, 23'd0};
    if (inf_b) return {sign_b, 8'hFF, 23'd0};
    if (zero_a && zero_b) return {sign_a & sign_b, 31'd0};
    if (zero_a) return b;
    if (zero_b) return a;

    // Exact sum in units of the smaller exponent
    exp_min = (exp_a < exp_b) ? int'(exp_a) : int'(exp_b);
    mag_a = WIDE'({1'b1, frac_a}) << (int'(exp_a) - exp_min);
    mag_b = WIDE'({1'b1, frac_b}) << (int'(exp_b) - exp_min);
    if (sign_a == sign_b) begin
      sum = mag_a + mag_b;
      sign_sum = sign_a;
    end else if (mag_a >= mag_b) begin
      sum = mag_a - mag_b;
      sign_sum = sign_a;
    end else begin
      sum = mag_b - mag_a;
      sign_sum = sign_b;
    end
    if (sum == 0) return 32'h0000_0000;

    // Round to 24 significant bits, ties to even
    lead = leading_one(sum);
    if (lead > 23) begin
      drop = lead - 23;
      kept = sum >> drop;
      rest = sum & ((WIDE'(1) << drop) - WIDE'(1));
      half = WIDE'(1) << (drop - 1);
      if ((rest > half) || ((rest == half) && kept[0])) kept = kept + WIDE'(1);
      if (kept[24]) begin
        kept = kept >> 1;
        lead = lead + 1;
      end
    end else begin
      kept = sum << (23 - lead);
    end

    // The value is kept * 2^(exp_min + lead - 23 - 150).
    exponent = exp_min + lead - 23;
    if (exponent >= 255) return {sign_sum, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign_sum, 31'd0};
    return {sign_sum, exponent[7:0], kept[22:0]};
  endfunction

  // INT32 -> INT8, sign-extended to 16
  function automatic logic [15:0] requant_int(input logic [31:0] x, input logic [15:0] m, input logic [5:0] s,
                                             input logic relu);
    logic signed [79:0] value, product, floor_q, rest, half, q;

    value = 80'(signed'(x));
    if (relu && (value < 0)) value = 0;
    product = value * signed'({64'd0, m});

    if (s == 0) begin
      q = product;
    end else begin
      floor_q = product >>> s;
      rest = product - (floor_q <<< s);
      half = 80'sd1 <<< (s - 1);
      q = floor_q;
      if ((rest > half) || ((rest == half) && floor_q[0])) q = floor_q + 1;
    end

    if (q > 127) q = 127;
    if (q < -128) q = -128;
    return {{8{q[7]}}, q[7:0]};
  endfunction

  // FP32 -> BF16
  function automatic logic [15:0] requant_fp(input logic [31:0] x, input logic [15:0] scale, input logic relu);
    logic sign_x, sign_s, sign_p;
    logic [7:0] exp_x, exp_s;
    logic [22:0] frac_x;
    logic [6:0] frac_s;
    logic nan_x, nan_s, inf_x, inf_s, zero_x, zero_s;
    logic [31:0] product, kept, rest, half;
    int lead, drop, exponent;

    sign_x = x[31];
    exp_x  = x[30:23];
    frac_x = x[22:0];
    sign_s = scale[15];
    exp_s  = scale[14:7];
    frac_s = scale[6:0];

    nan_x = (exp_x == 8'hFF) && (frac_x != 0);
    nan_s = (exp_s == 8'hFF) && (frac_s != 0);
    if (nan_x || nan_s) return BF16_QUIET_NAN;

    // ReLU turns every negative non-NaN word, -0 included, into +0.
    if (relu && sign_x) begin
      sign_x = 1'b0;
      exp_x  = 8'h00;
      frac_x = 23'd0;
    end

    inf_x  = (exp_x == 8'hFF);
    inf_s  = (exp_s == 8'hFF);
    zero_x = (exp_x == 8'h00);
    zero_s = (exp_s == 8'h00);
    sign_p = sign_x ^ sign_s;

    if ((zero_x && inf_s) || (inf_x && zero_s)) return BF16_QUIET_NAN;
    if (inf_x || inf_s) return {sign_p, BF16_MAX_MAGNITUDE};
    if (zero_x || zero_s) return {sign_p, 15'd0};

    // Exact product of the significands, 1.0 at bit 30
    product = 32'({1'b1, frac_x}) * 32'({1'b1, frac_s});
    lead = product[31] ? 31 : 30;

    // Round to 8 significant bits, ties to even
    drop = lead - 7;
    kept = product >> drop;
    rest = product & ((32'd1 << drop) - 32'd1);
    half = 32'd1 << (drop - 1);
    if ((rest > half) || ((rest == half) && kept[0])) kept = kept + 32'd1;
    if (kept[8]) begin
      kept = kept >> 1;
      lead = lead + 1;
    end

    exponent = int'(exp_x) + int'(exp_s) - 127 + (lead - 30);
    if (exponent >= 255) return {sign_p, BF16_MAX_MAGNITUDE};
    if (exponent <= 0) return {sign_p, 15'd0};
    return {sign_p, exponent[7:0], kept[6:0]};
  endfunction

endpackage
