// Row scaling unit test
module row_scale_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 65536;
  localparam int WIDTH = 247;

  logic clk = 1'b0;
  logic [16:0] y1 = '0;
  logic [4:0]  shift = '0;
  logic [15:0] pivot = '0;
  logic [31:0] entry0 = '0;
  logic [31:0] entry1 = '0;
  logic [31:0] entry2 = '0;
  logic [15:0] r_diag;
  logic [31:0] r_entry0;
  logic [31:0] r_entry1;
  logic [31:0] r_entry2;
  logic        saturated;

  logic [WIDTH-1:0] vectors [DEPTH];
  logic [112:0] expected;
  string path;
  int count;
  int applied = 0;
  int passed = 0;
  int failed = 0;
  int index;

  row_scale dut (
    .clk(clk),
    .y1(y1),
    .shift(shift),
    .pivot(pivot),
    .entry0(entry0),
    .entry1(entry1),
    .entry2(entry2),
    .r_diag(r_diag),
    .r_entry0(r_entry0),
    .r_entry1(r_entry1),
    .r_entry2(r_entry2),
    .saturated(saturated)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "row_scale_tb: +vectors and +count are required");
    end
    $readmemh(path, vectors, 0, count - 1);
    $display("row_scale_tb: %0d vectors, latency %0d", count, LATENCY);
  end

  // Drive one vector a cycle from a register
  always @(posedge clk) begin
    if (applied < count) begin
      {y1, shift, pivot, entry0, entry1, entry2} <= vectors[applied][246:113];
    end
    applied <= applied + 1;
  end

  // Check the vector applied LATENCY edges earlier
  always @(negedge clk) begin
    index = applied - 1 - LATENCY;
    if (index >= 0 && index < count) begin
      expected = vectors[index][112:0];
      if ({r_diag, r_entry0, r_entry1, r_entry2, saturated} === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH vector %0d inputs %h", index, vectors[index][246:113]);
          $display("  got      %h %h %h %h %b", r_diag, r_entry0, r_entry1, r_entry2, saturated);
          $display("  expected %h %h %h %h %b", expected[112:97], expected[96:65], expected[64:33],
                   expected[32:1], expected[0]);
        end
      end
      if (index == count - 1) begin
        $display("row_scale: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "row_scale_tb failed");
        end
        $finish;
      end
    end
  end

endmodule
