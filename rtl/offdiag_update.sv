// Off-diagonal entry update
module offdiag_update (
  input  logic        clk,
  input  logic [31:0] ra,
  input  logic [31:0] rb,
  input  logic [31:0] old,
  output logic [31:0] new_entry,
  output logic        saturated
);

  localparam int WIDTH = 34;
  localparam int ROWS = 17;
  localparam logic signed [24:0] LIMIT = 25'sd32767;

  // Products ra.re rb.re, ra.im rb.im, ra.re rb.im, ra.im rb.re; the last one is added, the others subtracted
  localparam logic [3:0] NEGATE = 4'b0111;

  // Sign corrections of two negated products, and of one negated and one added product, modulo 2^34
  localparam logic [WIDTH-1:0] REAL_CORRECTION = 34'h30001fffe;
  localparam logic [WIDTH-1:0] IMAG_CORRECTION = 34'h30001ffff;

  logic [15:0]      left [4];
  logic [15:0]      right [4];
  logic [WIDTH-1:0] extra [4];

  assign left[0] = ra[15:0];
  assign right[0] = rb[15:0];
  assign left[1] = ra[31:16];
  assign right[1] = rb[31:16];
  assign left[2] = ra[15:0];
  assign right[2] = rb[31:16];
  assign left[3] = ra[31:16];
  assign right[3] = rb[15:0];

  // Old entry with 255 for the rounding, so that the floor of the shift by 9 comes last
  assign extra[0] = {{(WIDTH-25){old[15]}}, old[15:0], 9'd255};
  assign extra[1] = REAL_CORRECTION;
  assign extra[2] = {{(WIDTH-25){old[31]}}, old[31:16], 9'd255};
  assign extra[3] = IMAG_CORRECTION;

  // Stage 1: four signed products in carry-save form
  logic [WIDTH-1:0] sum_s1 [4];
  logic [WIDTH-1:0] carry_s1 [4];

  for (genvar p = 0; p < 4; p++) begin : multiplier
    logic [15:0]                a;
    logic [15:0]                b;
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]           sum;
    logic [WIDTH-1:0]           carry;

    assign a = left[p];
    assign b = right[p];

    // Build the rows of a times b, the last one weighted negative; a negated product has every row inverted within its span
    always_comb begin
      for (int j = 0; j < 15; j++) begin
        rows[j] = WIDTH'({(a[15] & b[j]) ^ ~NEGATE[p], (a[14:0] & {15{b[j]}}) ^ {15{NEGATE[p]}}}) << j;
      end
      rows[15] = WIDTH'({(a[15] & b[15]) ^ NEGATE[p], (a[14:0] & {15{b[15]}}) ^ {15{~NEGATE[p]}}}) << 15;
      rows[16] = extra[p];
    end

    carry_save_tree #(
      .ROWS(ROWS),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      sum_s1[p] <= sum;
      carry_s1[p] <= carry;
    end
  end

  // Stage 2: add the pairs, carry-propagate the low 17 bits
  logic [16:0] high_sum_s2 [2];
  logic [16:0] high_carry_s2 [2];
  logic        carry_in_s2 [2];
  logic [7:0]  low_s2 [2];

  for (genvar k = 0; k < 2; k++) begin : subtract
    logic [3:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;
    logic [17:0]           low;

    assign rows[0] = sum_s1[2*k];
    assign rows[1] = carry_s1[2*k];
    assign rows[2] = sum_s1[2*k+1];
    assign rows[3] = carry_s1[2*k+1];

    carry_save_tree #(
      .ROWS(4),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    assign low = {1'b0, sum[16:0]} + {1'b0, carry[16:0]};

    always_ff @(posedge clk) begin
      high_sum_s2[k] <= sum[33:17];
      high_carry_s2[k] <= carry[33:17];
      carry_in_s2[k] <= low[17];
      low_s2[k] <= low[16:9];
    end
  end

  // Stage 3: finish the high bits and saturate, real part first
  logic signed [24:0] difference [2];
  logic [15:0]        result [2];
  logic [1:0]         clamped;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      difference[k] = {high_sum_s2[k] + high_carry_s2[k] + 17'(carry_in_s2[k]), low_s2[k]};
      clamped[k] = 1'b0;
      result[k] = difference[k][15:0];
      if (difference[k] > LIMIT) begin
        result[k] = 16'd32767;
        clamped[k] = 1'b1;
      end
      if (difference[k] < -LIMIT) begin
        result[k] = 16'h8001;
        clamped[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    new_entry <= {result[1], result[0]};
    saturated <= |clamped;
  end

endmodule
