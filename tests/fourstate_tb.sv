// Four-state reset bench
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_OFFSET_NS = 3.7;
  localparam int RESET_RING_CYCLES = 8;
  localparam int TONES = 4;
  localparam int DRAIN_CYCLES = 4000;
  localparam logic [31:0] ID_VALUE = 32'h4F51_0106;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [95:0]  s_axis_tdata = '0;
  logic [28:0]  s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  orinoco_qrd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial forever #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // Control output monitor
  bit          watching = 1'b0;
  int          errors = 0;
  int          unknown_data_beats = 0;
  int          unknown_flits = 0;
  int          beats_out = 0;
  int          tones_out = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20)
      $display("fourstate: ERROR at %0t: %s", $realtime, text);
  endtask

  always @(posedge core_clk) begin
    if (watching) begin
      // Test each output alone, because Icarus reports every concatenation as unknown
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast))
        report_error($sformatf("core control unknown: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                               s_axis_tready, m_axis_tvalid, m_axis_tlast));
      if (scan_out !== 9'd0)
        report_error($sformatf("scan_out is %b, not 0", scan_out));
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out++;
      if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tuser))
        unknown_data_beats++;
      if (m_axis_tlast === 1'b1)
        tones_out++;
      if (m_axis_tlast !== (beats_out % 2 == 0))
        report_error($sformatf("m_axis_tlast %b on output beat %0d", m_axis_tlast, beats_out));
    end
  end

  always @(posedge ring_clk) begin
    if (watching && $isunknown(ring_out_valid))
      report_error("ring_out_valid unknown");
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      unknown_flits++;
  end

  // Ring access, one flit at hop 0
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, write, 1'b0, 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1) begin
      report_error($sformatf("no response to the ring access of address %h", address));
      value = 'x;
    end else begin
      value = ring_out_data[31:0];
    end
  endtask

  // One tone of four beats
  task automatic send_tone(input int index);
    for (int row = 0; row < 4; row++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = row == 3;
      for (int c = 0; c < 8; c++)
        s_axis_tdata[12*c +: 12] = 12'($urandom_range(0, 511)) - 12'd256;
      s_axis_tuser = {16'd64, 13'(index)};
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Check from time zero on request, to see the check fail
    if ($test$plusargs("early")) begin
      $display("fourstate: +early, so the outputs are checked before the resets have acted");
      watching = 1'b1;
    end

    // Reset both domains with the clocks running
    $display("fourstate: both resets low for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    watching = 1'b1;
    $display("fourstate: in reset, s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, ring_out_valid %b, scan_out %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    $display("fourstate: resets released, s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, ring_out_valid %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid);

    // Enable the block
    ring_access(1'b1, 8'h01, 32'h1, value);
    $display("fourstate: CONTROL write answered %h", value);
    if (value !== 32'h1)
      report_error($sformatf("CONTROL write answered %h", value));
    repeat (8) @(posedge core_clk);

    // Send tones and drain them
    $display("fourstate: sending %0d tones", TONES);
    for (int t = 0; t < TONES; t++)
      send_tone(t);
    for (int cycle = 0; cycle < DRAIN_CYCLES && tones_out < TONES; cycle++)
      @(posedge core_clk);
    $display("fourstate: %0d tones out in %0d beats, %0d beats with unknown data bits", tones_out, beats_out,
             unknown_data_beats);
    if (tones_out != TONES)
      report_error($sformatf("%0d of %0d tones left the block", tones_out, TONES));

    // Read registers over the ring
    repeat (16) @(posedge ring_clk);
    ring_access(1'b0, 8'h00, 32'h0, value);
    $display("fourstate: ID reads %h", value);
    if (value !== ID_VALUE)
      report_error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    ring_access(1'b0, 8'h02, 32'h0, value);
    $display("fourstate: STATUS reads %h", value);
    ring_access(1'b0, 8'h03, 32'h0, value);
    $display("fourstate: TONES_IN reads %h", value);
    if ($isunknown(value) || value != TONES)
      $display("fourstate: note: TONES_IN is not %0d, so no counter snapshot has reached the ring", TONES);
    ring_access(1'b0, 8'h04, 32'h0, value);
    $display("fourstate: TONES_OUT reads %h", value);
    repeat (4) @(posedge ring_clk);
    $display("fourstate: %0d response flits with unknown bits", unknown_flits);
    $display("fourstate: final s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, ring_out_valid %b, scan_out %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out);

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("fourstate: ERROR watchdog expired");
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
