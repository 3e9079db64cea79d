// Channel stream input

module stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [95:0]  s_axis_tdata,
  input  logic [28:0]  s_axis_tuser,

  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [383:0] tone_h,
  output logic [15:0]  tone_noise,
  output logic         tone_placeholder,

  output logic         tone_accepted,
  output logic [12:0]  tone_index,
  output logic         framing_error,
  output logic         input_idle
);

  // Beat register at the port
  logic        beat_valid;
  logic        beat_last;
  logic [95:0] beat_data;
  logic [28:0] beat_user;
  logic [12:0] beat_index;

  // The data flops load on the ready register alone, so no port drives logic before a flop
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      beat_last <= s_axis_tlast;
      beat_data <= s_axis_tdata;
      beat_user <= s_axis_tuser;
    end
  end

  assign beat_index = beat_user[12:0];

  // Framing state and tone buffers
  logic [1:0]  row_count;
  logic        discarding;
  logic [12:0] previous_index;
  logic [12:0] first_index;
  logic [95:0] buffer_row [2][4];
  logic [15:0] buffer_noise [2];
  logic        buffer_placeholder [2];
  logic        buffer_full [2];
  logic        write_select;
  logic        read_select;

  // Next-state terms, shared with the ready prediction
  logic        process_beat;
  logic        store_row;
  logic        close_tone;
  logic        close_placeholder;
  logic        take_tone;
  logic        beat_held;
  logic [1:0]  row_count_next;
  logic        discarding_next;
  logic        write_select_next;
  logic        buffer_full_next [2];
  logic        new_index;

  assign take_tone = tone_valid && tone_ready;
  assign process_beat = beat_valid && !buffer_full[write_select];
  assign new_index = beat_index != previous_index;

  // Decide what the beat does to the framing
  always_comb begin
    store_row = 1'b0;
    close_tone = 1'b0;
    close_placeholder = 1'b0;
    row_count_next = row_count;
    discarding_next = discarding;
    if (process_beat) begin
      if (discarding) begin
        close_placeholder = new_index;
        discarding_next = !beat_last;
      end else if (row_count != 2'd3) begin
        if (beat_last) begin
          close_placeholder = 1'b1;
          row_count_next = 2'd0;
        end else begin
          store_row = 1'b1;
          row_count_next = row_count + 2'd1;
        end
      end else begin
        row_count_next = 2'd0;
        if (beat_last) begin
          store_row = 1'b1;
          close_tone = 1'b1;
        end else begin
          close_placeholder = 1'b1;
          discarding_next = 1'b1;
        end
      end
    end
  end

  assign write_select_next = write_select ^ (close_tone || close_placeholder);

  // Fill a buffer on a close, empty it on a take
  for (genvar b = 0; b < 2; b++) begin : g_buffer_full
    assign buffer_full_next[b] = ((close_tone || close_placeholder) && write_select == 1'(b))
                              || (buffer_full[b] && !(take_tone && read_select == 1'(b)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
      discarding <= 1'b0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      buffer_full[0] <= 1'b0;
      buffer_full[1] <= 1'b0;
    end else begin
      row_count <= row_count_next;
      discarding <= discarding_next;
      write_select <= write_select_next;
      read_select <= read_select ^ take_tone;
      buffer_full[0] <= buffer_full_next[0];
      buffer_full[1] <= buffer_full_next[1];
    end
  end

  // Remember the index of the last beat for the discard rule
  always_ff @(posedge clk) begin
    if (process_beat)
      previous_index <= beat_index;
  end

  // Write rows, noise and the placeholder flag into the buffer
  always_ff @(posedge clk) begin
    if (store_row)
      buffer_row[write_select][row_count] <= beat_data;
    if (store_row && row_count == 2'd0) begin
      buffer_noise[write_select] <= beat_user[28:13];
      first_index <= beat_index;
    end
    if (close_tone || close_placeholder)
      buffer_placeholder[write_select] <= close_placeholder;
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      tone_accepted <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      tone_accepted <= close_tone;
      framing_error <= close_placeholder;
    end
  end

  always_ff @(posedge clk) begin
    if (close_tone)
      tone_index <= first_index;
  end

  // Hand the oldest buffer to the Gram array
  assign tone_valid = buffer_full[read_select];
  assign tone_h = {buffer_row[read_select][3], buffer_row[read_select][2],
                   buffer_row[read_select][1], buffer_row[read_select][0]};
  assign tone_noise = buffer_noise[read_select];
  assign tone_placeholder = buffer_placeholder[read_select];

  // Beat register occupancy
  assign beat_held = beat_valid && !process_beat;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else if (s_axis_tready)
      beat_valid <= s_axis_tvalid;
    else
      beat_valid <= beat_held;
  end

  // Predict the ready for the next edge from registered state only.
  // A beat accepted at this edge is unknown here, so ready stays high only
  // if that beat can be processed at the next edge. While disabled, ready
  // is raised only when no accepted beat can end the tone, so it never
  // reaches a tone boundary.
  logic beat_register_clear;
  logic buffer_room;
  logic inside_tone;
  logic ready_next;

  assign beat_register_clear = !s_axis_tready && !beat_held;
  assign buffer_room = !buffer_full_next[write_select_next] || beat_register_clear;
  assign inside_tone = beat_register_clear && (row_count_next != 2'd0 || discarding_next);

  always_comb begin
    if (reset_early)
      ready_next = 1'b0;
    else if (reset)
      ready_next = enable;
    else
      ready_next = buffer_room && (enable || inside_tone);
  end

  always_ff @(posedge clk) begin
    s_axis_tready <= ready_next;
  end

  assign input_idle = !beat_valid && !buffer_full[0] && !buffer_full[1] && row_count == 2'd0 && !discarding;

  // Checks
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(s_axis_tready && beat_held))
        else $error("stream_in: beat register overwritten");
      assert (!(store_row && buffer_full[write_select]))
        else $error("stream_in: row written into a full buffer");
    end
  end
`endif

endmodule
