// Power bench top

// The locked testbench runs unchanged inside this top, and the netlist (module
// orinoco_qrd_netlist) is placed here beside it rather than under the testbench's dut. The
// testbench's own signals cannot be traced, because Verilator 5.046 stops with an internal
// error in V3Localize when they are, and tracing off a file turns it off for every instance
// declared in it. The dut is therefore a shell that passes the ports through.
module power_bench;
  timeunit 1ns;
  timeprecision 1ps;

  orinoco_qrd_tb bench ();

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [127:0] m_axis_tdata;
  wire [7:0]   m_axis_tuser;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [8:0]   scan_out;

  // Hold the scan inputs low
  orinoco_qrd_netlist dut (
    .core_clk      (bench.core_clk),
    .core_rst_n    (bench.core_rst_n),
    .ring_clk      (bench.ring_clk),
    .ring_rst_n    (bench.ring_rst_n),
    .s_axis_tvalid (bench.s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (bench.s_axis_tlast),
    .s_axis_tdata  (bench.s_axis_tdata),
    .s_axis_tuser  (bench.s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (bench.m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .ring_in_valid (bench.ring_in_valid),
    .ring_in_data  (bench.ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  string file_name;

  initial begin
    if (!$value$plusargs("vcd=%s", file_name)) file_name = "power.vcd";
    $display("power_bench: dumping the design to %s", file_name);
    $dumpfile(file_name);
    $dumpvars(0, dut);
  end
endmodule

// Testbench's dut, driven by the netlist beside the testbench
module orinoco_qrd (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [95:0]  s_axis_tdata,
  input  logic [28:0]  s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);
  assign s_axis_tready = power_bench.s_axis_tready;
  assign m_axis_tvalid = power_bench.m_axis_tvalid;
  assign m_axis_tlast = power_bench.m_axis_tlast;
  assign m_axis_tdata = power_bench.m_axis_tdata;
  assign m_axis_tuser = power_bench.m_axis_tuser;
  assign ring_out_valid = power_bench.ring_out_valid;
  assign ring_out_data = power_bench.ring_out_data;
  assign scan_out = power_bench.scan_out;
endmodule
