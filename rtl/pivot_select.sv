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
    for (int c = 0; c < 4; c++) begin
      remaining[c] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (2'(i) >= step && column_at[i] == 2'(c))
          remaining[c] = 1'b1;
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
  logic [1:0] step_column;

  always_comb begin
    case (step)
      2'd0: step_column = column_at[0];
      2'd1: step_column = column_at[1];
      2'd2: step_column = column_at[2];
      default: step_column = column_at[3];
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_exchange
    assign position_hit[i] = column_at[i] == pivot_column;
    assign new_perm[2*i +: 2] = step == 2'(i) ? pivot_column : position_hit[i] ? step_column : column_at[i];
  end

  // Replace a pivot that is not positive by one LSB
  assign clamped = chosen[15] || chosen == '0;
  assign pivot = clamped ? 16'd1 : chosen;

endmodule
