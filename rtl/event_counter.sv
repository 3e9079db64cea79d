// Saturating event counter

module event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // Count up and stop at all ones
  always_ff @(posedge clk) begin
    if (clear)
      count <= '0;
    else if (increment && !(&count))
      count <= count + 1'b1;
  end

endmodule
