// Forward select for the accumulate columns. Each admitted row's tag (buffer and
// row address) moves down a pipeline beside the columns. In S2 the tag is compared
// with the rows in X3, W and W1, which sit in R, W1 and W2 when the row reaches
// X1, and the nearest match wins. The one-hot select is registered once per column
// so that the compare stays out of the column loop.
module acc_forward (
  input  logic        clk,
  input  logic        rst,
  input  logic        s1_valid,
  input  logic        s1_buffer,
  input  logic [6:0]  s1_row,
  output logic [7:0][3:0] x1_select,
  output logic        w_valid,
  output logic        w_buffer,
  output logic [6:0]  w_row
);

  // Row valid per stage
  logic s2_valid;
  logic x1_valid;
  logic x2_valid;
  logic x3_valid;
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

  // Tags
  logic       s2_buffer;
  logic       x1_buffer;
  logic       x2_buffer;
  logic       x3_buffer;
  logic       w1_buffer;
  logic [6:0] s2_row;
  logic [6:0] x1_row;
  logic [6:0] x2_row;
  logic [6:0] x3_row;
  logic [6:0] w1_row;

  always_ff @(posedge clk) begin
    s2_buffer <= s1_buffer;
    x1_buffer <= s2_buffer;
    x2_buffer <= x1_buffer;
    x3_buffer <= x2_buffer;
    w_buffer <= x3_buffer;
    w1_buffer <= w_buffer;
    s2_row <= s1_row;
    x1_row <= s2_row;
    x2_row <= x1_row;
    x3_row <= x2_row;
    w_row <= x3_row;
    w1_row <= w_row;
  end

  // Compare
  // Rows one or two cycles ahead (in X1 and X2) are not compared. Their results
  // are not ready in time, so they drop out of the sum as the interface allows.
  logic match_r;
  logic match_w1;
  logic match_w2;

  assign match_r = x3_valid & (x3_buffer == s2_buffer) & (x3_row == s2_row);
  assign match_w1 = w_valid & (w_buffer == s2_buffer) & (w_row == s2_row);
  assign match_w2 = w1_valid & (w1_buffer == s2_buffer) & (w1_row == s2_row);

  // Priority, nearest first
  logic [3:0] select;

  assign select[0] = ~match_r & ~match_w1 & ~match_w2;
  assign select[1] = match_r;
  assign select[2] = ~match_r & match_w1;
  assign select[3] = ~match_r & ~match_w1 & match_w2;

  // Select copies
  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      x1_select[column] <= select;
    end
  end

endmodule
