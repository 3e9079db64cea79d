// Remaining diagonal update
module diag_update (
  input  logic        clk,
  input  logic [31:0] r_entry0,
  input  logic [31:0] r_entry1,
  input  logic [31:0] r_entry2,
  input  logic [15:0] diag0,
  input  logic [15:0] diag1,
  input  logic [15:0] diag2,
  output logic [15:0] new_diag0,
  output logic [15:0] new_diag1,
  output logic [15:0] new_diag2,
  output logic        saturated
);

  localparam int COLUMNS = 3;
  localparam int WIDTH = 34;
  localparam int ROWS = 17;
  localparam logic signed [24:0] LIMIT = 25'sd32767;

  // Corrections of both negated squares for the ones outside the row spans, modulo 2^34
  localparam logic [WIDTH-1:0] CORRECTION = 34'h2aaacaaaa;

  logic [15:0] part [COLUMNS][2];
  logic [15:0] diag [COLUMNS];

  assign part[0][0] = r_entry0[15:0];
  assign part[0][1] = r_entry0[31:16];
  assign part[1][0] = r_entry1[15:0];
  assign part[1][1] = r_entry1[31:16];
  assign part[2][0] = r_entry2[15:0];
  assign part[2][1] = r_entry2[31:16];
  assign diag[0] = diag0;
  assign diag[1] = diag1;
  assign diag[2] = diag2;

  // Stage 1: diag 2^9 + 255 - re^2 - im^2 as two carry-save pairs
  logic [WIDTH-1:0] sum_s1 [COLUMNS][2];
  logic [WIDTH-1:0] carry_s1 [COLUMNS][2];

  for (genvar i = 0; i < COLUMNS; i++) begin : column
    for (genvar k = 0; k < 2; k++) begin : square
      logic [15:0]                x;
      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [WIDTH-1:0]           sum;
      logic [WIDTH-1:0]           carry;

      assign x = part[i][k];

      // Build -x^2 from the folded square of the low 15 bits, each row inverted within its span,
      // and the cross term of the sign bit added back
      always_comb begin
        for (int j = 0; j < 14; j++) begin
          rows[j] = ((~(WIDTH'(x[14:0] & {15{x[j]}}) >> (j + 1)) & ((WIDTH'(1) << (14 - j)) - 1)) << (2 * j + 2))
                  | (WIDTH'({1'b1, ~x[j]}) << (2 * j));
        end
        rows[14] = WIDTH'({~x[15], 1'b1, ~x[14]}) << 28;
        rows[15] = WIDTH'(x[14:0] & {15{x[15]}}) << 16;
        if (k == 0) begin
          rows[16] = {{(WIDTH-25){diag[i][15]}}, diag[i], 9'd255};
        end else begin
          rows[16] = CORRECTION;
        end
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
        sum_s1[i][k] <= sum;
        carry_s1[i][k] <= carry;
      end
    end
  end

  // Stage 2: add the pairs, carry-propagate the low 17 bits
  logic [16:0] high_sum_s2 [COLUMNS];
  logic [16:0] high_carry_s2 [COLUMNS];
  logic        carry_in_s2 [COLUMNS];
  logic [7:0]  low_s2 [COLUMNS];

  for (genvar i = 0; i < COLUMNS; i++) begin : subtract
    logic [3:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;
    logic [17:0]           low;

    assign rows[0] = sum_s1[i][0];
    assign rows[1] = carry_s1[i][0];
    assign rows[2] = sum_s1[i][1];
    assign rows[3] = carry_s1[i][1];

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
      high_sum_s2[i] <= sum[33:17];
      high_carry_s2[i] <= carry[33:17];
      carry_in_s2[i] <= low[17];
      low_s2[i] <= low[16:9];
    end
  end

  // Stage 3: finish the high bits and saturate
  logic signed [24:0] difference [COLUMNS];
  logic [15:0]        result [COLUMNS];
  logic [COLUMNS-1:0] clamped;

  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      difference[i] = {high_sum_s2[i] + high_carry_s2[i] + 17'(carry_in_s2[i]), low_s2[i]};
      clamped[i] = 1'b0;
      result[i] = difference[i][15:0];
      if (difference[i] > LIMIT) begin
        result[i] = 16'd32767;
        clamped[i] = 1'b1;
      end
      if (difference[i] < -LIMIT) begin
        result[i] = 16'h8001;
        clamped[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    new_diag0 <= result[0];
    new_diag1 <= result[1];
    new_diag2 <= result[2];
    saturated <= |clamped;
  end

endmodule
