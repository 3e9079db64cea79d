// Pivot row scaling by the inverse root
module row_scale (
  input  logic        clk,
  input  logic [16:0] y1,
  input  logic [4:0]  shift,
  input  logic [15:0] pivot,
  input  logic [31:0] entry0,
  input  logic [31:0] entry1,
  input  logic [31:0] entry2,
  output logic [15:0] r_diag,
  output logic [31:0] r_entry0,
  output logic [31:0] r_entry1,
  output logic [31:0] r_entry2,
  output logic        saturated
);

  localparam int OPERANDS = 7;
  localparam int WIDTH = 34;
  localparam int ROWS = 18;
  localparam logic signed [WIDTH-1:0] LIMIT = 32767;

  // Gather the pivot and the six entry parts
  logic [15:0] operand [OPERANDS];

  assign operand[0] = pivot;
  assign operand[1] = entry0[15:0];
  assign operand[2] = entry0[31:16];
  assign operand[3] = entry1[15:0];
  assign operand[4] = entry1[31:16];
  assign operand[5] = entry2[15:0];
  assign operand[6] = entry2[31:16];

  // Shift amounts 12 to 19 become a fixed 12 and an offset of 0 to 7
  logic [2:0] offset;

  assign offset = 3'(shift - 5'd12);

  // Add the sign correction of all rows and the rounding half in one row
  logic [WIDTH-1:0] constant_row;

  assign constant_row = WIDTH'(-(64'(2**17 - 1) << 15)) + (WIDTH'(2**11) << offset);

  // Stage 1: partial products reduced to carry-save form
  logic [WIDTH-1:0] sum_s1 [OPERANDS];
  logic [WIDTH-1:0] carry_s1 [OPERANDS];
  logic [2:0]       offset_s1;

  for (genvar i = 0; i < OPERANDS; i++) begin : multiplier
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]           sum;
    logic [WIDTH-1:0]           carry;

    // Invert the sign bit of each row, the constant row makes up for it
    always_comb begin
      for (int j = 0; j < 17; j++) begin
        rows[j] = WIDTH'({~(operand[i][15] & y1[j]), operand[i][14:0] & {15{y1[j]}}}) << j;
      end
      rows[17] = constant_row;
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
      sum_s1[i] <= sum;
      carry_s1[i] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    offset_s1 <= offset;
  end

  // Stage 2: rounded product
  logic signed [WIDTH-1:0] product_s2 [OPERANDS];
  logic [2:0]              offset_s2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPERANDS; i++) begin
      product_s2[i] <= sum_s1[i] + carry_s1[i];
    end
    offset_s2 <= offset_s1;
  end

  // Stage 3: undo the normalization and saturate
  logic signed [WIDTH-1:0] scaled [OPERANDS];
  logic [15:0]             result [OPERANDS];
  logic [OPERANDS-1:0]     clamped;

  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      scaled[i] = (product_s2[i] >>> 12) >>> offset_s2;
      clamped[i] = 1'b0;
      result[i] = scaled[i][15:0];
      if (scaled[i] > LIMIT) begin
        result[i] = 16'd32767;
        clamped[i] = 1'b1;
      end
      if (scaled[i] < -LIMIT) begin
        result[i] = 16'h8001;
        clamped[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r_diag <= result[0];
    r_entry0 <= {result[2], result[1]};
    r_entry1 <= {result[4], result[3]};
    r_entry2 <= {result[6], result[5]};
    saturated <= |clamped;
  end

endmodule
