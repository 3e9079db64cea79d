// SRAM wrapper, 64 x 256

module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clk;

  // Stop the clock between accesses
  // The memory's clock pin draws its power on every edge, enabled or not.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

endmodule
