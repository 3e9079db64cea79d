// R stream output

module stream_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         rst_n_pin,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_word,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,

  output logic         tone_sent,
  output logic         output_idle
);

  logic         clear;
  logic         showing_low;
  logic [137:0] current_beat;
  logic [137:0] taken_beat;
  logic [137:0] stalled_beat;
  logic [127:0] low_half;
  logic [7:0]   permutation;
  logic [127:0] high_half;
  logic         ready_sampled;
  logic         offered_low;
  logic         waited;
  logic         showed_high;

  // Hold the outputs low from the early reset on, so that no beat leaves while the reset is high
  assign clear = reset || reset_early;

  // Split the permutation off the diagonal fields
  for (genvar k = 0; k < 4; k++) begin : g_diagonal
    assign low_half[16*k +: 16]  = out_word[16*k +: 16] & 16'h1FFF;
    assign permutation[2*k +: 2] = out_word[16*k+13 +: 2];
  end

  assign low_half[127:64] = out_word[127:64];

  // Form the beat that follows a handshake and the beat that follows a stall
  assign showing_low = m_axis_tvalid && !m_axis_tlast;
  assign current_beat = {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};

  always_comb begin
    if (clear)
      taken_beat = '0;
    else if (showing_low)
      taken_beat = {1'b1, 1'b1, m_axis_tuser, high_half};
    else if (out_valid)
      taken_beat = {1'b1, 1'b0, permutation, low_half};
    else
      taken_beat = {1'b0, 1'b0, m_axis_tuser, m_axis_tdata};
  end

  always_comb begin
    if (clear)
      stalled_beat = '0;
    else if (m_axis_tvalid)
      stalled_beat = current_beat;
    else
      stalled_beat = taken_beat;
  end

  // Select between them with the ready port
  // The port drives nothing but this last select, to keep its path short. Everything else uses
  // its registered copy.
  // The reset pin also clears the valid flag directly, so that it is 0 after the first edge that
  // samples the pin low, as AXI4-Stream asks of TVALID during reset. The clear above holds the
  // flag's input at 0 for two edges after the pin rises, so the pin's release never reaches it.
  always_ff @(posedge clk) begin
    if (m_axis_tready)
      {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} <= taken_beat;
    else
      {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} <= stalled_beat;
    if (!rst_n_pin)
      m_axis_tvalid <= 1'b0;
  end

  // Keep the high half while the low beat is shown
  always_ff @(posedge clk) begin
    if (!showing_low)
      high_half <= out_word[255:128];
  end

  // Sample the ready port with nothing in front of the flop
  always_ff @(posedge clk) begin
    ready_sampled <= m_axis_tready;
  end

  // Register what was offered, to learn one cycle later what was taken
  always_ff @(posedge clk) begin
    if (clear) begin
      offered_low <= 1'b0;
      waited      <= 1'b0;
      showed_high <= 1'b0;
    end else begin
      offered_low <= !showing_low && out_valid;
      waited      <= m_axis_tvalid;
      showed_high <= m_axis_tvalid && m_axis_tlast;
    end
  end

  // Pop the R word once its low beat is loaded, and count the tone once its high beat is taken
  // The word stays in the R buffer for the cycle after the load, so the pop can wait for the
  // registered ready.
  assign out_ready   = offered_low && (ready_sampled || !waited);
  assign tone_sent   = showed_high && ready_sampled;
  assign output_idle = !m_axis_tvalid;

endmodule
