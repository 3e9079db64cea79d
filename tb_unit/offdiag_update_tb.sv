// Off-diagonal update unit test
module offdiag_update_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 65536;
  localparam int WIDTH = 129;

  logic clk = 1'b0;
  logic [31:0] ra = '0;
  logic [31:0] rb = '0;
  logic [31:0] old = '0;
  logic [31:0] new_entry;
  logic        saturated;

  logic [WIDTH-1:0] vectors [DEPTH];
  logic [32:0] expected;
  string path;
  int count;
  int applied = 0;
  int passed = 0;
  int failed = 0;
  int index;

  offdiag_update dut (
    .clk(clk),
    .ra(ra),
    .rb(rb),
    .old(old),
    .new_entry(new_entry),
    .saturated(saturated)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "offdiag_update_tb: +vectors and +count are required");
    end
    $readmemh(path, vectors, 0, count - 1);
    $display("offdiag_update_tb: %0d vectors, latency %0d", count, LATENCY);
  end

  // Drive one vector a cycle from a register
  always @(posedge clk) begin
    if (applied < count) begin
      {ra, rb, old} <= vectors[applied][128:33];
    end
    applied <= applied + 1;
  end

  // Check the vector applied LATENCY edges earlier
  always @(negedge clk) begin
    index = applied - 1 - LATENCY;
    if (index >= 0 && index < count) begin
      expected = vectors[index][32:0];
      if ({new_entry, saturated} === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH vector %0d ra=%h rb=%h old=%h: got %h %b, expected %h %b", index,
                   vectors[index][128:97], vectors[index][96:65], vectors[index][64:33],
                   new_entry, saturated, expected[32:1], expected[0]);
        end
      end
      if (index == count - 1) begin
        $display("offdiag_update: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "offdiag_update_tb failed");
        end
        $finish;
      end
    end
  end

endmodule
