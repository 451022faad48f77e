// One column of the accumulate datapath. The row's operand (the stored word, R,
// W1 or W2, as the registered select says) and its delivered word are added in
// three steps, X1 to X3, and the result is loaded into R, which drives the write
// port in W and moves on into W1 and W2. INT32 sums and overwrite words travel
// beside the FP32 adder and take its place at the input of R.
module acc_column (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic        s1_overwrite,
  input  logic        s1_fp,
  input  logic [31:0] s1_word,
  input  logic [31:0] s2_read_word,
  input  logic [3:0]  x1_select,
  output logic [31:0] w_word
);

  // Row valid per stage
  logic s2_valid;
  logic x1_valid;
  logic x2_valid;
  logic x3_valid;
  logic w_valid;
  logic w1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      w_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      x1_valid <= s2_valid;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      w_valid <= x3_valid;
      w1_valid <= w_valid;
    end
  end

  // Stage clocks
  // A register group loads only for a valid row, to save power. Every group is
  // read only in the cycle after a valid load, so a stray load (an empty slot, or
  // scan_en high) changes no result.
  logic s2_clk;
  logic x1_clk;
  logic x2_clk;
  logic x3_clk;
  logic r_clk;
  logic w1_clk;
  logic w2_clk;

  acc_clock_gate u_s2_gate (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(s2_clk));
  acc_clock_gate u_x1_gate (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gated_clk(x1_clk));
  acc_clock_gate u_x2_gate (.clk(clk), .enable(x1_valid), .scan_en(scan_en), .gated_clk(x2_clk));
  acc_clock_gate u_x3_gate (.clk(clk), .enable(x2_valid), .scan_en(scan_en), .gated_clk(x3_clk));
  acc_clock_gate u_r_gate (.clk(clk), .enable(x3_valid), .scan_en(scan_en), .gated_clk(r_clk));
  acc_clock_gate u_w1_gate (.clk(clk), .enable(w_valid), .scan_en(scan_en), .gated_clk(w1_clk));
  acc_clock_gate u_w2_gate (.clk(clk), .enable(w1_valid), .scan_en(scan_en), .gated_clk(w2_clk));

  // S2
  logic [31:0] s2_word;
  logic        s2_overwrite;
  logic        s2_fp;

  always_ff @(posedge s2_clk) begin
    s2_word <= s1_word;
    s2_overwrite <= s1_overwrite;
    s2_fp <= s1_fp;
  end

  // X1 registers
  logic [31:0] x1_read;
  logic [31:0] x1_word;
  logic        x1_overwrite;
  logic        x1_fp;

  always_ff @(posedge x1_clk) begin
    x1_read <= s2_read_word;
    x1_word <= s2_word;
    x1_overwrite <= s2_overwrite;
    x1_fp <= s2_fp;
  end

  // Operand mux
  logic [31:0] r_word;
  logic [31:0] w1_word;
  logic [31:0] w2_word;
  logic [31:0] operand;

  assign operand = ({32{x1_select[0]}} & x1_read)
                 | ({32{x1_select[1]}} & r_word)
                 | ({32{x1_select[2]}} & w1_word)
                 | ({32{x1_select[3]}} & w2_word);

  // INT32 add and overwrite
  logic [31:0] x1_bypass;

  assign x1_bypass = x1_overwrite ? x1_word : operand + x1_word;

  // FP32 step 1
  logic        x1_sign;
  logic        x1_subtract;
  logic [7:0]  x1_exponent;
  logic [23:0] x1_larger;
  logic [26:0] x1_aligned;
  logic        x1_special;
  logic        x1_nan;
  logic        x1_zero_sign;

  acc_fp32_align u_align (
    .a         (operand),
    .b         (x1_word),
    .sign      (x1_sign),
    .subtract  (x1_subtract),
    .exponent  (x1_exponent),
    .larger    (x1_larger),
    .aligned   (x1_aligned),
    .special   (x1_special),
    .nan       (x1_nan),
    .zero_sign (x1_zero_sign)
  );

  // X2 registers
  logic [31:0] x2_bypass;
  logic        x2_fp_add;
  logic        x2_sign;
  logic        x2_subtract;
  logic [7:0]  x2_exponent;
  logic [23:0] x2_larger;
  logic [26:0] x2_aligned;
  logic        x2_special;
  logic        x2_nan;
  logic        x2_zero_sign;

  always_ff @(posedge x2_clk) begin
    x2_bypass <= x1_bypass;
    x2_fp_add <= x1_fp & ~x1_overwrite;
    x2_sign <= x1_sign;
    x2_subtract <= x1_subtract;
    x2_exponent <= x1_exponent;
    x2_larger <= x1_larger;
    x2_aligned <= x1_aligned;
    x2_special <= x1_special;
    x2_nan <= x1_nan;
    x2_zero_sign <= x1_zero_sign;
  end

  // FP32 step 2
  logic [26:0] x2_sum;
  logic [4:0]  x2_leading_zeros;
  logic        x2_sum_zero;

  acc_fp32_add u_add (
    .subtract      (x2_subtract),
    .larger        (x2_larger),
    .aligned       (x2_aligned),
    .sum           (x2_sum),
    .leading_zeros (x2_leading_zeros),
    .sum_zero      (x2_sum_zero)
  );

  // X3 registers
  logic [31:0] x3_bypass;
  logic        x3_fp_add;
  logic        x3_sign;
  logic [7:0]  x3_exponent;
  logic [26:0] x3_sum;
  logic [4:0]  x3_leading_zeros;
  logic        x3_sum_zero;
  logic        x3_special;
  logic        x3_nan;
  logic        x3_zero_sign;

  always_ff @(posedge x3_clk) begin
    x3_bypass <= x2_bypass;
    x3_fp_add <= x2_fp_add;
    x3_sign <= x2_sign;
    x3_exponent <= x2_exponent;
    x3_sum <= x2_sum;
    x3_leading_zeros <= x2_leading_zeros;
    x3_sum_zero <= x2_sum_zero;
    x3_special <= x2_special;
    x3_nan <= x2_nan;
    x3_zero_sign <= x2_zero_sign;
  end

  // FP32 step 3
  logic [31:0] x3_fp_result;

  acc_fp32_round u_round (
    .sign          (x3_sign),
    .exponent      (x3_exponent),
    .sum           (x3_sum),
    .leading_zeros (x3_leading_zeros),
    .sum_zero      (x3_sum_zero),
    .special       (x3_special),
    .nan           (x3_nan),
    .zero_sign     (x3_zero_sign),
    .result        (x3_fp_result)
  );

  // Result and forwarding registers
  always_ff @(posedge r_clk) begin
    r_word <= x3_fp_add ? x3_fp_result : x3_bypass;
  end

  always_ff @(posedge w1_clk) begin
    w1_word <= r_word;
  end

  always_ff @(posedge w2_clk) begin
    w2_word <= w1_word;
  end

  assign w_word = r_word;

  // Select check
  // The check starts after the first reset, because a run from a random start holds drawn values in rst
  // and the registers until then. reset_seen is a bit, so such a start leaves it at 0, and synthesis drops
  // it as unread.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (!rst && reset_seen && x1_valid) begin
      a_one_hot_select : assert (x1_select != 4'd0 && (x1_select & (x1_select - 4'd1)) == 4'd0);
    end
  end

endmodule
