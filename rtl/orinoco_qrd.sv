// Sorted MMSE-QR preprocessor

module orinoco_qrd #(
  parameter int CONTEXTS = 6
) (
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
  // Scan stitching connects the scan inputs after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic         core_reset;
  logic         core_reset_early;
  logic         ring_reset;
  logic         ring_reset_early;
  logic         core_enable;

  logic         tone_valid;
  logic         tone_ready;
  logic [383:0] tone_h;
  logic [15:0]  tone_noise;
  logic         tone_placeholder;
  logic         tone_accepted;
  logic [12:0]  tone_index;
  logic         framing_error;
  logic         input_idle;

  logic         gram_valid;
  logic         gram_ready;
  logic [255:0] gram_word;
  logic         gram_saturated;
  logic         gram_idle;
  logic         gram_buf_idle;

  logic         load_valid;
  logic [255:0] load_word;
  logic         load_take;

  logic         r_reserve;
  logic         r_space;
  logic         r_write;
  logic [255:0] r_word;
  logic         pivot_clamp;
  logic         factor_saturated;
  logic         factor_idle;
  logic         r_buf_idle;

  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_word;
  logic         tone_sent;
  logic         output_idle;

  logic         core_idle;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_pin   (core_rst_n),
    .reset       (core_reset),
    .reset_early (core_reset_early)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_pin   (ring_rst_n),
    .reset       (ring_reset),
    .reset_early (ring_reset_early)
  );

  // Channel input
  stream_in u_stream_in (
    .clk              (core_clk),
    .reset            (core_reset),
    .reset_early      (core_reset_early),
    .enable           (core_enable),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .tone_valid       (tone_valid),
    .tone_ready       (tone_ready),
    .tone_h           (tone_h),
    .tone_noise       (tone_noise),
    .tone_placeholder (tone_placeholder),
    .tone_accepted    (tone_accepted),
    .tone_index       (tone_index),
    .framing_error    (framing_error),
    .input_idle       (input_idle)
  );

  // Gram array
  gram_array u_gram_array (
    .clk              (core_clk),
    .reset            (core_reset),
    .tone_valid       (tone_valid),
    .tone_ready       (tone_ready),
    .tone_h           (tone_h),
    .tone_noise       (tone_noise),
    .tone_placeholder (tone_placeholder),
    .gram_valid       (gram_valid),
    .gram_ready       (gram_ready),
    .gram_word        (gram_word),
    .gram_saturated   (gram_saturated),
    .gram_idle        (gram_idle)
  );

  // Gram buffer
  gram_buf u_gram_buf (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_word  (gram_word),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_take  (load_take),
    .buf_idle   (gram_buf_idle)
  );

  // Factorization
  factor #(
    .CONTEXTS (CONTEXTS)
  ) u_factor (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_take        (load_take),
    .r_reserve        (r_reserve),
    .r_space          (r_space),
    .r_write          (r_write),
    .r_word           (r_word),
    .pivot_clamp      (pivot_clamp),
    .factor_saturated (factor_saturated),
    .factor_idle      (factor_idle)
  );

  // R buffer
  r_buf u_r_buf (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .r_reserve (r_reserve),
    .r_space   (r_space),
    .r_write   (r_write),
    .r_word    (r_word),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_word  (out_word),
    .buf_idle  (r_buf_idle)
  );

  // R output
  stream_out u_stream_out (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .rst_n_pin     (core_rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_word      (out_word),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .tone_sent     (tone_sent),
    .output_idle   (output_idle)
  );

  // Collect the idle flags for STATUS
  assign core_idle = input_idle && gram_idle && gram_buf_idle && factor_idle && r_buf_idle && output_idle;

  // Register ring
  ring_node #(
    .CONTEXTS (CONTEXTS)
  ) u_ring_node (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_reset_early (ring_reset_early),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .tone_accepted    (tone_accepted),
    .tone_index       (tone_index),
    .tone_sent        (tone_sent),
    .gram_saturated   (gram_saturated),
    .factor_saturated (factor_saturated),
    .pivot_clamp      (pivot_clamp),
    .framing_error    (framing_error),
    .core_idle        (core_idle),
    .core_in_reset    (core_reset),
    .core_enable      (core_enable),
    /* verilator lint_off PINCONNECTEMPTY */
    .core_clear       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Leave scan to the stitching after synthesis
  assign scan_out = '0;

endmodule
