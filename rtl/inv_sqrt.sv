// Inverse square root of the pivot
module inv_sqrt (
  input  logic        clk,
  input  logic [15:0] d,
  output logic [16:0] y1,
  output logic [4:0]  shift
);

  // Stage 1: even normalization and table read
  logic [2:0]  pair;
  logic [15:0] x;
  logic [4:0]  segment;
  logic [9:0]  t;
  logic [16:0] c0;
  logic [11:0] m1;

  // Find the highest bit pair that holds a one
  always_comb begin
    pair = '0;
    for (int j = 0; j < 8; j++) begin
      if (d[2*j +: 2] != 2'b00) begin
        pair = 3'(j);
      end
    end
  end

  // Shift left by twice the number of empty pairs above it
  assign x = d << {~pair, 1'b0};

  // Split x into the table segment and the offset within it
  assign segment = x[15] ? {1'b1, x[14:11]} : {1'b0, x[13:10]};
  assign t = x[15] ? x[10:1] : x[9:0];

  inv_sqrt_table u_table (
    .segment(segment),
    .c0(c0),
    .m1(m1)
  );

  logic [16:0] c0_s1;
  logic [11:0] m1_s1;
  logic [9:0]  t_s1;
  logic [15:0] x_s1;
  logic [4:0]  shift_s1;

  // Output shift 19 - s/2 is 12 plus the pair index
  always_ff @(posedge clk) begin
    c0_s1 <= c0;
    m1_s1 <= m1;
    t_s1 <= t;
    x_s1 <= x;
    shift_s1 <= 5'd12 + 5'(pair);
  end

  // Stage 2: slope times position in carry-save form
  logic [9:0][27:0] slope_rows;
  logic [27:0]      slope_sum;
  logic [27:0]      slope_carry;
  logic [27:0]      slope_sum_s2;
  logic [27:0]      slope_carry_s2;
  logic [16:0]      c0_s2;
  logic [15:0]      x_s2;
  logic [4:0]       shift_s2;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      slope_rows[j] = 28'(m1_s1 & {12{t_s1[j]}}) << j;
    end
  end

  carry_save_tree #(
    .ROWS(10),
    .WIDTH(28)
  ) u_slope_tree (
    .rows(slope_rows),
    .sum(slope_sum),
    .carry(slope_carry)
  );

  always_ff @(posedge clk) begin
    slope_sum_s2 <= slope_sum;
    slope_carry_s2 <= slope_carry;
    c0_s2 <= c0_s1;
    x_s2 <= x_s1;
    shift_s2 <= shift_s1;
  end

  // Stage 3: y0 = c0 - round(m1 t, 10), taken as floor((c0 2^10 + 511 - m1 t) / 2^10)
  logic [2:0][27:0] y0_rows;
  logic [27:0]      y0_sum;
  logic [27:0]      y0_carry;
  logic [27:0]      y0_total;
  logic [16:0]      y0_s3;
  logic [15:0]      x_s3;
  logic [4:0]       shift_s3;

  // Subtract the slope as its inverted carry-save pair plus two, hence 511 + 2
  assign y0_rows[0] = {1'b0, c0_s2, 10'd513};
  assign y0_rows[1] = ~slope_sum_s2;
  assign y0_rows[2] = ~slope_carry_s2;

  carry_save_tree #(
    .ROWS(3),
    .WIDTH(28)
  ) u_y0_tree (
    .rows(y0_rows),
    .sum(y0_sum),
    .carry(y0_carry)
  );

  assign y0_total = y0_sum + y0_carry;

  always_ff @(posedge clk) begin
    y0_s3 <= y0_total[26:10];
    x_s3 <= x_s2;
    shift_s3 <= shift_s2;
  end

  // Stage 4: y0 squared plus the rounding half, in carry-save form
  logic [17:0][33:0] square_rows;
  logic [33:0]       square_sum;
  logic [33:0]       square_carry;
  logic [33:0]       square_sum_s4;
  logic [33:0]       square_carry_s4;
  logic [16:0]       y0_s4;
  logic [15:0]       x_s4;
  logic [4:0]        shift_s4;

  always_comb begin
    for (int j = 0; j < 17; j++) begin
      square_rows[j] = 34'(y0_s3 & {17{y0_s3[j]}}) << j;
    end
    square_rows[17] = 34'h8000;
  end

  carry_save_tree #(
    .ROWS(18),
    .WIDTH(34)
  ) u_square_tree (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_s4 <= square_sum;
    square_carry_s4 <= square_carry;
    y0_s4 <= y0_s3;
    x_s4 <= x_s3;
    shift_s4 <= shift_s3;
  end

  // Stage 5: square rounded to 16 fractional bits
  logic [33:0] square_total;
  logic [17:0] square_s5;
  logic [16:0] y0_s5;
  logic [15:0] x_s5;
  logic [4:0]  shift_s5;

  assign square_total = square_sum_s4 + square_carry_s4;

  always_ff @(posedge clk) begin
    square_s5 <= square_total[33:16];
    y0_s5 <= y0_s4;
    x_s5 <= x_s4;
    shift_s5 <= shift_s4;
  end

  // Stage 6: x times the square plus the rounding half, in carry-save form
  logic [16:0][33:0] product_rows;
  logic [33:0]       product_sum;
  logic [33:0]       product_carry;
  logic [33:0]       product_sum_s6;
  logic [33:0]       product_carry_s6;
  logic [16:0]       y0_s6;
  logic [4:0]        shift_s6;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      product_rows[j] = 34'(square_s5 & {18{x_s5[j]}}) << j;
    end
    product_rows[16] = 34'h4000;
  end

  carry_save_tree #(
    .ROWS(17),
    .WIDTH(34)
  ) u_product_tree (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_s6 <= product_sum;
    product_carry_s6 <= product_carry;
    y0_s6 <= y0_s5;
    shift_s6 <= shift_s5;
  end

  // Stage 7: Newton-Raphson factor 3 - p, taken as floor((3 2^31 + 2^15 - 1 - product) / 2^15)
  logic [2:0][33:0] factor_rows;
  logic [33:0]      factor_sum;
  logic [33:0]      factor_carry;
  logic [33:0]      factor_total;
  logic [17:0]      factor_s7;
  logic [16:0]      y0_s7;
  logic [4:0]       shift_s7;

  // Subtract the product as its inverted carry-save pair plus two
  assign factor_rows[0] = 34'd6442450944 + 34'h8001;
  assign factor_rows[1] = ~product_sum_s6;
  assign factor_rows[2] = ~product_carry_s6;

  carry_save_tree #(
    .ROWS(3),
    .WIDTH(34)
  ) u_factor_tree (
    .rows(factor_rows),
    .sum(factor_sum),
    .carry(factor_carry)
  );

  assign factor_total = factor_sum + factor_carry;

  always_ff @(posedge clk) begin
    factor_s7 <= factor_total[32:15];
    y0_s7 <= y0_s6;
    shift_s7 <= shift_s6;
  end

  // Stage 8: y0 times the factor plus the rounding half, in carry-save form
  logic [18:0][35:0] refined_rows;
  logic [35:0]       refined_sum;
  logic [35:0]       refined_carry;
  logic [35:0]       refined_sum_s8;
  logic [35:0]       refined_carry_s8;
  logic [4:0]        shift_s8;

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      refined_rows[j] = 36'(y0_s7 & {17{factor_s7[j]}}) << j;
    end
    refined_rows[18] = 36'h10000;
  end

  carry_save_tree #(
    .ROWS(19),
    .WIDTH(36)
  ) u_refined_tree (
    .rows(refined_rows),
    .sum(refined_sum),
    .carry(refined_carry)
  );

  always_ff @(posedge clk) begin
    refined_sum_s8 <= refined_sum;
    refined_carry_s8 <= refined_carry;
    shift_s8 <= shift_s7;
  end

  // Stage 9: y1 rounded to 16 fractional bits
  logic [35:0] refined_total;

  assign refined_total = refined_sum_s8 + refined_carry_s8;

  always_ff @(posedge clk) begin
    y1 <= refined_total[33:17];
    shift <= shift_s8;
  end

endmodule
