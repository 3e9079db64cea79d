// Carry-save adder tree
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of full-adder levels
  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int count = ROWS;
    int levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // Reduce each group of three rows to two, carries moved up one bit
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : inputs
      for (genvar r = 0; r < ROWS; r++) begin : pass
        assign row[r] = rows[r];
      end
    end else begin : adders
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign row[r - GROUPS] = level[l-1].row[r];
      end
    end
  end

  assign sum = level[LEVELS].row[0];
  assign carry = level[LEVELS].row[1];

endmodule
