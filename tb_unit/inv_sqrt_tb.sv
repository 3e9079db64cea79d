// Inverse square root unit test
module inv_sqrt_tb;

  localparam int LATENCY = 9;
  localparam int DEPTH = 65536;
  localparam int WIDTH = 38;

  logic clk = 1'b0;
  logic [15:0] d = '0;
  logic [16:0] y1;
  logic [4:0]  shift;

  logic [WIDTH-1:0] vectors [DEPTH];
  string path;
  int count;
  int applied = 0;
  int passed = 0;
  int failed = 0;
  int index;

  inv_sqrt dut (
    .clk(clk),
    .d(d),
    .y1(y1),
    .shift(shift)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "inv_sqrt_tb: +vectors and +count are required");
    end
    $readmemh(path, vectors, 0, count - 1);
    $display("inv_sqrt_tb: %0d vectors, latency %0d", count, LATENCY);
  end

  // Drive one vector a cycle from a register, as the controller does
  always @(posedge clk) begin
    if (applied < count) begin
      d <= vectors[applied][37:22];
    end
    applied <= applied + 1;
  end

  // Check the vector applied LATENCY edges earlier
  always @(negedge clk) begin
    index = applied - 1 - LATENCY;
    if (index >= 0 && index < count) begin
      if (y1 === vectors[index][21:5] && shift === vectors[index][4:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH vector %0d d=%0d: y1=%0d shift=%0d, expected y1=%0d shift=%0d",
                   index, vectors[index][37:22], y1, shift, vectors[index][21:5], vectors[index][4:0]);
        end
      end
      if (index == count - 1) begin
        $display("inv_sqrt: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "inv_sqrt_tb failed");
        end
        $finish;
      end
    end
  end

endmodule
