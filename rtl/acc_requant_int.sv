// INT32 product to INT8: shift right, round half to even, saturate
module acc_requant_int (
  input  logic [47:0] product,
  input  logic [5:0]  shift,
  output logic [7:0]  result
);

  logic        negative;
  logic [64:0] extended;
  logic [9:0]  shifted;
  logic        guard;
  logic [8:0]  kept;
  logic [47:0] below_guard;
  logic [46:0] above_kept;
  logic        sticky;
  logic        fits;
  logic        round_up;
  logic [9:0]  rounded;

  assign negative = product[47];

  // Kept bits and guard bit
  // The product is sign-extended to 64 bits with one guard bit below, so shifts of 48 to 63 still give the
  // right guard bit and a kept value of 0 or -1.
  assign extended = {{16{negative}}, product, 1'b0};
  assign shifted = 10'($signed(extended) >>> shift);
  assign guard = shifted[0];
  assign kept = shifted[9:1];

  // Masks below the guard bit and above the kept bits
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      below_guard[i] = (i + 1) < int'(shift);
    end
    for (int i = 0; i < 47; i++) begin
      above_kept[i] = i >= int'(shift) + 8;
    end
  end

  assign sticky = |(product & below_guard);
  assign fits = !(|((product[46:0] ^ {47{negative}}) & above_kept));

  // Round half to even
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {kept[8], kept} + {9'd0, round_up};

  // Saturate
  always_comb begin
    if (!fits) begin
      result = negative ? 8'h80 : 8'h7F;
    end else if ($signed(rounded) > 10'sd127) begin
      result = 8'h7F;
    end else if ($signed(rounded) < -10'sd128) begin
      result = 8'h80;
    end else begin
      result = rounded[7:0];
    end
  end

endmodule
