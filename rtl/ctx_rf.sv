// Context register file

module ctx_rf #(
  parameter int CONTEXTS = 6
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic [3:0]       read_enable,
  input  logic [3:0][2:0]  read_context,
  input  logic [3:0][2:0]  read_slot,
  output logic [3:0][31:0] read_data,

  input  logic [1:0]       write_enable,
  input  logic [1:0][2:0]  write_context,
  input  logic [1:0][2:0]  write_slot,
  input  logic [1:0][31:0] write_data,

  input  logic             state_read_enable,
  input  logic [2:0]       state_read_context,
  output logic [75:0]      state_read_data,

  input  logic             state_write_enable,
  input  logic [2:0]       state_write_context,
  input  logic [75:0]      state_write_data
);

  localparam int SLOTS = 6;

  // Mux slices, each with its own copy of the port's selects
  localparam int GROUP_BITS = 8;
  localparam int GROUPS = 32 / GROUP_BITS;
  localparam int STATE_GROUP_BITS = 19;
  localparam int STATE_GROUPS = 76 / STATE_GROUP_BITS;

  logic [31:0] entry [CONTEXTS][SLOTS];
  logic [75:0] state [CONTEXTS];

  // Entry write selects
  // The write address is given one cycle ahead and registered as one-hot context and slot
  // selects, copied for every slice of the word, so the word registers see only a short mux
  // after their selects. The copies carry keep, as on the read side.
  logic [1:0][GROUPS-1:0][CONTEXTS-1:0] write_context_select;
  logic [1:0][GROUPS-1:0][SLOTS-1:0]    write_slot_select;

  for (genvar p = 0; p < 2; p++) begin : g_write
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      (* keep *)
      always_ff @(posedge clk) begin
        if (reset || !write_enable[p]) begin
          write_context_select[p][g] <= '0;
          write_slot_select[p][g] <= '0;
        end else begin
          write_context_select[p][g] <= CONTEXTS'(1) << write_context[p];
          write_slot_select[p][g] <= SLOTS'(1) << write_slot[p];
        end
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context

    // Entry words
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [1:0][GROUPS-1:0] hit;
      logic                   gated_clk;
      logic [31:0]            word;

      for (genvar g = 0; g < GROUPS; g++) begin : g_hit
        assign hit[0][g] = write_context_select[0][g][c] && write_slot_select[0][g][s];
        assign hit[1][g] = write_context_select[1][g][c] && write_slot_select[1][g][s];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (hit[0][0] || hit[1][0] || reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // Port 1 wins a double write, which the checks below rule out
      always_ff @(posedge gated_clk) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (reset)
            word[GROUP_BITS*g +: GROUP_BITS] <= '0;
          else if (hit[1][g])
            word[GROUP_BITS*g +: GROUP_BITS] <= write_data[1][GROUP_BITS*g +: GROUP_BITS];
          else if (hit[0][g])
            word[GROUP_BITS*g +: GROUP_BITS] <= write_data[0][GROUP_BITS*g +: GROUP_BITS];
        end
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

  // Entry read ports
  // The address is registered as one-hot context and slot selects, copied for every slice of
  // the mux. The copy registers carry keep, because synthesis would otherwise merge them back
  // into one register with the full fan-out.
  for (genvar q = 0; q < 4; q++) begin : g_read
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [CONTEXTS-1:0]              context_select;
      logic [SLOTS-1:0]                 slot_select;
      logic [SLOTS-1:0][GROUP_BITS-1:0] slot_data;
      logic [GROUP_BITS-1:0]            group_data;

      (* keep *)
      always_ff @(posedge clk) begin
        if (reset) begin
          context_select <= CONTEXTS'(1);
          slot_select <= SLOTS'(1);
        end else if (read_enable[q]) begin
          context_select <= CONTEXTS'(1) << read_context[q];
          slot_select <= SLOTS'(1) << read_slot[q];
        end
      end

      // Select the context within every slot, then the slot
      always_comb begin
        group_data = '0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_data[s] = '0;
          for (int c = 0; c < CONTEXTS; c++) begin
            slot_data[s] |= {GROUP_BITS{context_select[c]}} & entry[c][s][GROUP_BITS*g +: GROUP_BITS];
          end
          group_data |= {GROUP_BITS{slot_select[s]}} & slot_data[s];
        end
      end

      assign read_data[q][GROUP_BITS*g +: GROUP_BITS] = group_data;
    end
  end

  // Pivot-state read port
  for (genvar g = 0; g < STATE_GROUPS; g++) begin : g_state_read
    logic [CONTEXTS-1:0]         context_select;
    logic [STATE_GROUP_BITS-1:0] group_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        context_select <= CONTEXTS'(1);
      else if (state_read_enable)
        context_select <= CONTEXTS'(1) << state_read_context;
    end

    always_comb begin
      group_data = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        group_data |= {STATE_GROUP_BITS{context_select[c]}} & state[c][STATE_GROUP_BITS*g +: STATE_GROUP_BITS];
      end
    end

    assign state_read_data[STATE_GROUP_BITS*g +: STATE_GROUP_BITS] = group_data;
  end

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
      for (int q = 0; q < 4; q++) begin
        assert (!read_enable[q] || (int'(read_context[q]) < CONTEXTS && int'(read_slot[q]) < SLOTS))
          else $error("ctx_rf: read port %0d out of range", q);
      end
      assert (!state_read_enable || int'(state_read_context) < CONTEXTS)
        else $error("ctx_rf: pivot-state read out of range");
    end
  end
`endif

endmodule
