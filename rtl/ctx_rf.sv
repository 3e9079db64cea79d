// Context register file

module ctx_rf #(
  parameter int CONTEXTS = 6
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic [3:0][2:0] read_context,
  input  logic [3:0][2:0] read_slot,
  output logic [3:0][31:0] read_data,

  input  logic [1:0]       write_enable,
  input  logic [1:0][2:0]  write_context,
  input  logic [1:0][2:0]  write_slot,
  input  logic [1:0][31:0] write_data,

  input  logic [2:0]       state_read_context,
  output logic [75:0]      state_read_data,

  input  logic             state_write_enable,
  input  logic [2:0]       state_write_context,
  input  logic [75:0]      state_write_data
);

  localparam int SLOTS = 6;

  logic [31:0] entry [CONTEXTS][SLOTS];
  logic [75:0] state [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context

    // Entry words
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [1:0]  hit;
      logic        gated_clk;
      logic [31:0] word;

      assign hit[0] = write_enable[0] && write_context[0] == 3'(c) && write_slot[0] == 3'(s);
      assign hit[1] = write_enable[1] && write_context[1] == 3'(c) && write_slot[1] == 3'(s);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (hit[0] || hit[1] || reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // Port 1 wins a double write, which the checks below rule out
      always_ff @(posedge gated_clk) begin
        if (reset)
          word <= '0;
        else if (hit[1])
          word <= write_data[1];
        else if (hit[0])
          word <= write_data[0];
      end

      assign entry[c][s] = word;
    end

    // Pivot-state word
    logic        state_hit;
    logic        state_clk;
    logic [75:0] state_word;

    assign state_hit = state_write_enable && state_write_context == 3'(c);

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_hit || reset),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (reset)
        state_word <= '0;
      else if (state_hit)
        state_word <= state_write_data;
    end

    assign state[c] = state_word;
  end

  // Read muxes
  for (genvar q = 0; q < 4; q++) begin : g_read
    assign read_data[q] = entry[read_context[q]][read_slot[q]];
  end

  assign state_read_data = state[state_read_context];

  // Checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_enable[0] && write_enable[1] && write_context[0] == write_context[1]
                && write_slot[0] == write_slot[1]))
        else $error("ctx_rf: two writes to context %0d slot %0d", write_context[0], write_slot[0]);
      for (int p = 0; p < 2; p++) begin
        assert (!write_enable[p] || (int'(write_context[p]) < CONTEXTS && int'(write_slot[p]) < SLOTS))
          else $error("ctx_rf: write port %0d out of range", p);
      end
      assert (!state_write_enable || int'(state_write_context) < CONTEXTS)
        else $error("ctx_rf: pivot-state write out of range");
    end
  end
`endif

endmodule
