// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic reset,
  output logic reset_early
);

  logic stage1;
  logic stage2;

  // Synchronize the pin without a reset of its own
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // Register the fan-out
  always_ff @(posedge clk) begin
    reset <= !stage2;
  end

  // Release ready registers one cycle ahead of the fan-out
  assign reset_early = !stage2;

endmodule
