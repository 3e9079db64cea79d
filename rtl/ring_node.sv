// Register ring node

module ring_node #(
  parameter int CONTEXTS = 6
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_reset_early,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        tone_accepted,
  input  logic [12:0] tone_index,
  input  logic        tone_sent,
  input  logic        gram_saturated,
  input  logic        factor_saturated,
  input  logic        pivot_clamp,
  input  logic        framing_error,
  input  logic        core_idle,
  input  logic        core_in_reset,
  output logic        core_enable,
  output logic        core_clear
);

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0] ADDRESS_TONES_IN    = 8'h03;
  localparam logic [7:0] ADDRESS_TONES_OUT   = 8'h04;
  localparam logic [7:0] ADDRESS_GRAM_SAT    = 8'h05;
  localparam logic [7:0] ADDRESS_FACTOR_SAT  = 8'h06;
  localparam logic [7:0] ADDRESS_PIVOT_CLAMP = 8'h07;
  localparam logic [7:0] ADDRESS_FRAMING_ERR = 8'h08;
  localparam logic [7:0] ADDRESS_LAST_TONE   = 8'h09;

  localparam logic [31:0] ID_VALUE = {16'h4F51, 8'h01, 8'(CONTEXTS)};

  // Core domain
  logic [1:0]       control_synced;
  logic [5:0]       events;
  logic             counter_clear;
  logic [5:0][31:0] count;
  logic [12:0]      last_tone;
  logic             idle_sample;
  logic [5:0][31:0] hold_count;
  logic [12:0]      hold_last_tone;
  logic             request;
  logic             acknowledge_synced;

  // Ring domain
  logic [1:0]       control;
  logic [1:0]       status;
  logic             request_synced;
  logic             acknowledge;
  logic             copy;
  logic [1:0]       copy_holdoff;
  logic [5:0][31:0] shadow_count;
  logic [31:0]      shadow_word [6];
  logic [12:0]      shadow_last_tone;
  logic             input_enable;
  logic [3:0]       in_hop;
  logic             in_write;
  logic             in_response;
  logic [7:0]       in_address;
  logic [1:0]       in_control;
  logic             perform;
  logic             control_write;
  logic [31:0]      read_value;

  // Synchronize enable and clear, outside the core reset
  sync_2ff #(.WIDTH(2)) u_control_sync (
    .clk (core_clk),
    .d   (control),
    .q   (control_synced)
  );

  assign core_enable = control_synced[0];
  assign core_clear  = control_synced[1];

  // Count events
  assign counter_clear = core_reset || core_clear;
  assign events = {framing_error, pivot_clamp, factor_saturated, gram_saturated, tone_sent, tone_accepted};

  for (genvar i = 0; i < 6; i++) begin : g_counter
    event_counter #(.WIDTH(32)) u_counter (
      .clk       (core_clk),
      .clear     (counter_clear),
      .increment (events[i]),
      .count     (count[i])
    );
  end

  // Record the last tone index
  always_ff @(posedge core_clk) begin
    if (counter_clear)
      last_tone <= '0;
    else if (tone_accepted)
      last_tone <= tone_index;
  end

  // Register the idle flag before it crosses
  always_ff @(posedge core_clk) begin
    idle_sample <= core_idle;
  end

  // Load the holding register and toggle the request
  // Neither has a reset, so a core reset never changes the register while the ring copies it.
  always_ff @(posedge core_clk) begin
    if (acknowledge_synced == request) begin
      hold_count     <= count;
      hold_last_tone <= last_tone;
      request        <= !request;
    end
  end

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // Synchronize the status bits
  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk (ring_clk),
    .d   ({core_in_reset, idle_sample}),
    .q   (status)
  );

  // Copy the holding register when a new request arrives
  // The acknowledge has no reset, so the handshake keeps running through either reset.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_synced)
  );

  // Allow a copy at most every third ring cycle
  // A start state with three request toggles in flight would otherwise circulate for ever and
  // let the core reload the holding register during a copy. A single request never returns in
  // less than three ring cycles, so the hold-off never delays it.
  assign copy = (request_synced != acknowledge) && (copy_holdoff == 2'd0);

  always_ff @(posedge ring_clk) begin
    if (copy) begin
      acknowledge  <= request_synced;
      copy_holdoff <= 2'd2;
    end else if (copy_holdoff != 2'd0) begin
      copy_holdoff <= copy_holdoff - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow_count     <= '0;
      shadow_last_tone <= '0;
    end else if (copy) begin
      shadow_count     <= hold_count;
      shadow_last_tone <= hold_last_tone;
    end
  end

  // Decode the incoming flit
  assign in_hop        = ring_in_data[47:44];
  assign in_write      = ring_in_data[43];
  assign in_response   = ring_in_data[42];
  assign in_address    = ring_in_data[39:32];
  assign in_control    = ring_in_data[1:0];
  assign perform       = !in_response && (in_hop == 4'd0);
  assign control_write = ring_in_valid && input_enable && perform && in_write && (in_address == ADDRESS_CONTROL);

  // Read the addressed register after the write
  for (genvar i = 0; i < 6; i++) begin : g_shadow_word
    assign shadow_word[i] = shadow_count[i];
  end

  always_comb begin
    case (in_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONTROL:     read_value = {30'd0, control_write ? in_control : control};
      ADDRESS_STATUS:      read_value = {30'd0, status};
      ADDRESS_TONES_IN:    read_value = shadow_word[0];
      ADDRESS_TONES_OUT:   read_value = shadow_word[1];
      ADDRESS_GRAM_SAT:    read_value = shadow_word[2];
      ADDRESS_FACTOR_SAT:  read_value = shadow_word[3];
      ADDRESS_PIVOT_CLAMP: read_value = shadow_word[4];
      ADDRESS_FRAMING_ERR: read_value = shadow_word[5];
      ADDRESS_LAST_TONE:   read_value = {19'd0, shadow_last_tone};
      default:             read_value = '0;
    endcase
  end

  // Write CONTROL
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      control <= '0;
    else if (control_write)
      control <= in_control;
  end

  // Accept flits from the early reset release
  // The enable is loaded from the early reset, so it rises together with the fall of the ring reset.
  always_ff @(posedge ring_clk) begin
    input_enable <= !ring_reset_early;
  end

  // Load the flit register
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid && input_enable;
    if (!ring_in_valid || !input_enable)
      ring_out_data <= '0;
    else if (in_response)
      ring_out_data <= ring_in_data;
    else if (in_hop != 4'd0)
      ring_out_data <= {in_hop - 4'd1, ring_in_data[43:0]};
    else
      ring_out_data <= {4'd0, in_write, 1'b1, 2'b00, in_address, read_value};
  end

`ifndef SYNTHESIS
  // Check that the holding register is stable while a request is outstanding
  // The check starts after the second copy, because the handshake starts in a random state.
  logic [5:0][31:0] hold_count_previous;
  logic [12:0]      hold_last_tone_previous;
  logic [1:0]       copies_seen;

  initial copies_seen = 2'd0;

  always @(posedge ring_clk) begin
    hold_count_previous     <= hold_count;
    hold_last_tone_previous <= hold_last_tone;
    if (copy && copies_seen != 2'd2)
      copies_seen <= copies_seen + 2'd1;
    if (request_synced != acknowledge && copies_seen == 2'd2) begin
      assert (hold_count === hold_count_previous && hold_last_tone === hold_last_tone_previous)
        else $error("ring_node: holding register changed during a copy");
    end
  end
`endif

endmodule
