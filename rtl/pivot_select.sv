// Pivot selection

module pivot_select (
  input  logic [63:0] diag,
  input  logic [7:0]  perm,
  input  logic [1:0]  step,
  output logic [1:0]  pivot_column,
  output logic [7:0]  new_perm,
  output logic [15:0] pivot,
  output logic        clamped
);

  logic signed [15:0] value [4];
  logic [1:0]         column_at [4];
  logic [3:0]         remaining;
  logic [3:0]         wins;
  logic [3:0]         position_hit;
  logic [15:0]        chosen;

  for (genvar c = 0; c < 4; c++) begin : g_unpack
    assign value[c] = diag[16*c +: 16];
    assign column_at[c] = perm[2*c +: 2];
  end

  // Mark the columns still at positions step to 3
  always_comb begin
    remaining = '0;
    for (int i = 0; i < 4; i++) begin
      if (2'(i) >= step) begin
        remaining[column_at[i]] = 1'b1;
      end
    end
  end

  // Compare every pair of columns at once; the lower column wins a tie
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wins[c] = remaining[c];
      for (int other = 0; other < 4; other++) begin
        if (other < c) begin
          if (remaining[other] && !(value[c] < value[other]))
            wins[c] = 1'b0;
        end else if (other > c) begin
          if (remaining[other] && !(value[c] <= value[other]))
            wins[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pivot_column = '0;
    chosen = '0;
    for (int c = 0; c < 4; c++) begin
      if (wins[c]) begin
        pivot_column = 2'(c);
        chosen = value[c];
      end
    end
  end

  // Exchange positions step and p
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      position_hit[i] = column_at[i] == pivot_column;
    end
  end

  always_comb begin
    new_perm = perm;
    for (int i = 0; i < 4; i++) begin
      if (position_hit[i]) begin
        new_perm[2*i +: 2] = column_at[step];
      end
    end
    new_perm[2*step +: 2] = pivot_column;
  end

  // Replace a pivot that is not positive by one LSB
  assign clamped = chosen[15] || chosen == '0;
  assign pivot = clamped ? 16'd1 : chosen;

endmodule
