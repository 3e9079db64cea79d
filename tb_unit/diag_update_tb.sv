// Diagonal update unit test
module diag_update_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 65536;
  localparam int WIDTH = 193;

  logic clk = 1'b0;
  logic [31:0] r_entry0 = '0;
  logic [31:0] r_entry1 = '0;
  logic [31:0] r_entry2 = '0;
  logic [15:0] diag0 = '0;
  logic [15:0] diag1 = '0;
  logic [15:0] diag2 = '0;
  logic [15:0] new_diag0;
  logic [15:0] new_diag1;
  logic [15:0] new_diag2;
  logic        saturated;

  logic [WIDTH-1:0] vectors [DEPTH];
  logic [48:0] expected;
  string path;
  int count;
  int applied = 0;
  int passed = 0;
  int failed = 0;
  int index;

  diag_update dut (
    .clk(clk),
    .r_entry0(r_entry0),
    .r_entry1(r_entry1),
    .r_entry2(r_entry2),
    .diag0(diag0),
    .diag1(diag1),
    .diag2(diag2),
    .new_diag0(new_diag0),
    .new_diag1(new_diag1),
    .new_diag2(new_diag2),
    .saturated(saturated)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "diag_update_tb: +vectors and +count are required");
    end
    $readmemh(path, vectors, 0, count - 1);
    $display("diag_update_tb: %0d vectors, latency %0d", count, LATENCY);
  end

  // Drive one vector a cycle from a register
  always @(posedge clk) begin
    if (applied < count) begin
      {r_entry0, r_entry1, r_entry2, diag0, diag1, diag2} <= vectors[applied][192:49];
    end
    applied <= applied + 1;
  end

  // Check the vector applied LATENCY edges earlier
  always @(negedge clk) begin
    index = applied - 1 - LATENCY;
    if (index >= 0 && index < count) begin
      expected = vectors[index][48:0];
      if ({new_diag0, new_diag1, new_diag2, saturated} === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH vector %0d inputs %h", index, vectors[index][192:49]);
          $display("  got      %h %h %h %b", new_diag0, new_diag1, new_diag2, saturated);
          $display("  expected %h %h %h %b", expected[48:33], expected[32:17], expected[16:1], expected[0]);
        end
      end
      if (index == count - 1) begin
        $display("diag_update: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "diag_update_tb failed");
        end
        $finish;
      end
    end
  end

endmodule
