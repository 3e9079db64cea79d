// Output path and register ring unit testbench

`timescale 1ps/1ps

module back_tb;

  localparam time CORE_PERIOD = 941;
  localparam time RING_PERIOD = 10000;
  localparam time AGE_LIMIT   = 8 * RING_PERIOD + 2 * CORE_PERIOD;
  localparam int  HISTORY     = 256;

  // ---------------------------------------------------------------- clocks and resets

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset;
  logic core_reset_early;
  logic ring_reset;
  logic ring_reset_early;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  initial begin
    #3217;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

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

  // ---------------------------------------------------------------- results

  int    tests_passed = 0;
  int    tests_failed = 0;
  int    errors = 0;
  string test_name = "";

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("  error at %0t ps: %s", $time, message);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
    $display("test %s: running", name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      tests_passed++;
      $display("test %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("test %s: FAILED with %0d errors", test_name, errors);
    end
  endtask

  // ---------------------------------------------------------------- R buffer and R stream

  logic         r_reserve = 1'b0;
  logic         r_space;
  logic         r_write = 1'b0;
  logic [255:0] r_word = '0;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_word;
  logic         buf_idle;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         tone_sent;
  logic         output_idle;

  r_buf u_r_buf (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (1'b0),
    .r_reserve (r_reserve),
    .r_space   (r_space),
    .r_write   (r_write),
    .r_word    (r_word),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_word  (out_word),
    .buf_idle  (buf_idle)
  );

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

  // Producer in the place of the factorization
  bit           producer_on = 1'b0;
  int           reserve_percent = 30;
  int           ready_percent = 50;
  bit           hold_second_beat = 1'b0;
  int unsigned  core_cycle = 0;
  logic [255:0] pending_word [$];
  int unsigned  pending_due [$];
  logic [255:0] expected_word [$];
  int           reserved_total = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    r_reserve = 1'b0;
    r_write   = 1'b0;
    if (core_reset) begin
      pending_word.delete();
      pending_due.delete();
    end else begin
      if (producer_on && r_space && $urandom_range(99) < reserve_percent) begin
        r_reserve = 1'b1;
        reserved_total++;
        pending_word.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        pending_due.push_back(core_cycle + $urandom_range(40, 4));
      end
      if (pending_due.size() > 0 && pending_due[0] <= core_cycle) begin
        r_write = 1'b1;
        r_word  = pending_word.pop_front();
        void'(pending_due.pop_front());
        expected_word.push_back(r_word);
      end
    end
    m_axis_tready = ($urandom_range(99) < ready_percent) && !(hold_second_beat && m_axis_tvalid && m_axis_tlast);
  end

  // Consumer checks
  int   beat = 0;
  int   tones_received = 0;
  int   beats_received = 0;
  bit   sent_expected = 1'b0;
  bit   previous_stall = 1'b0;
  logic [137:0] previous_beat;

  function automatic logic [127:0] low_beat(input logic [255:0] word);
    logic [127:0] data;
    data = word[127:0];
    for (int k = 0; k < 4; k++)
      data[16*k+13 +: 3] = 3'b000;
    return data;
  endfunction

  function automatic logic [7:0] word_permutation(input logic [255:0] word);
    logic [7:0] permutation;
    for (int k = 0; k < 4; k++)
      permutation[2*k +: 2] = word[16*k+13 +: 2];
    return permutation;
  endfunction

  bit stream_check_on = 1'b0;
  bit pin_low_last    = 1'b0;
  bit clear_last      = 1'b0;

  always @(posedge core_clk) begin
    if (stream_check_on && core_reset && m_axis_tvalid)
      error("m_axis_tvalid high while the core reset is high");

    // AXI4-Stream: TVALID is 0 from the first edge that samples the reset pin low
    if (pin_low_last && m_axis_tvalid !== 1'b0)
      error("m_axis_tvalid not 0 after an edge that sampled core_rst_n low");
    // While the pin rises the synchronizer's clear holds the flag at 0, whatever the pin does
    if (clear_last && m_axis_tvalid !== 1'b0)
      error("m_axis_tvalid not 0 after an edge with the core reset or its early release high");

    if (stream_check_on && !core_reset && !core_reset_early && tone_sent !== sent_expected)
      error($sformatf("tone_sent is %b, expected %b", tone_sent, sent_expected));
    sent_expected = 1'b0;

    if (previous_stall && !pin_low_last && !core_reset && !core_reset_early && {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== previous_beat)
      error("m_axis changed while stalled");
    previous_stall = m_axis_tvalid && !m_axis_tready;
    previous_beat  = {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    pin_low_last   = !core_rst_n;
    clear_last     = core_reset || core_reset_early;

    if (core_reset || !stream_check_on) begin
      expected_word.delete();
      beat = 0;
      previous_stall = 1'b0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      beats_received++;
      if (expected_word.size() == 0) begin
        error("beat without a written R word");
      end else begin
        logic [255:0] word;
        word = expected_word[0];
        if (m_axis_tuser !== word_permutation(word))
          error($sformatf("tuser %h, expected %h", m_axis_tuser, word_permutation(word)));
        if (beat == 0) begin
          if (m_axis_tlast !== 1'b0 || m_axis_tdata !== low_beat(word))
            error($sformatf("beat 0 of tone %0d wrong: tlast %b data %h", tones_received, m_axis_tlast, m_axis_tdata));
          beat = 1;
        end else begin
          if (m_axis_tlast !== 1'b1 || m_axis_tdata !== word[255:128])
            error($sformatf("beat 1 of tone %0d wrong: tlast %b data %h", tones_received, m_axis_tlast, m_axis_tdata));
          beat = 0;
          tones_received++;
          sent_expected = 1'b1;
          void'(expected_word.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------- register ring

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_mid_valid;
  logic [47:0] ring_mid_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [5:0]  node_events [2];
  logic [12:0] node_tone_index [2];
  logic        node_idle [2];
  logic        node_enable [2];
  logic        node_clear [2];

  initial begin
    node_events[0] = '0;
    node_events[1] = '0;
    node_tone_index[0] = '0;
    node_tone_index[1] = '0;
    node_idle[0] = 1'b1;
    node_idle[1] = 1'b1;
  end

  ring_node #(.CONTEXTS(6)) u_node_a (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_reset_early (ring_reset_early),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_mid_valid),
    .ring_out_data    (ring_mid_data),
    .tone_accepted    (node_events[0][0]),
    .tone_index       (node_tone_index[0]),
    .tone_sent        (node_events[0][1]),
    .gram_saturated   (node_events[0][2]),
    .factor_saturated (node_events[0][3]),
    .pivot_clamp      (node_events[0][4]),
    .framing_error    (node_events[0][5]),
    .core_idle        (node_idle[0]),
    .core_in_reset    (core_reset),
    .core_enable      (node_enable[0]),
    .core_clear       (node_clear[0])
  );

  ring_node #(.CONTEXTS(8)) u_node_b (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_reset_early (ring_reset_early),
    .ring_in_valid    (ring_mid_valid),
    .ring_in_data     (ring_mid_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .tone_accepted    (node_events[1][0]),
    .tone_index       (node_tone_index[1]),
    .tone_sent        (node_events[1][1]),
    .gram_saturated   (node_events[1][2]),
    .factor_saturated (node_events[1][3]),
    .pivot_clamp      (node_events[1][4]),
    .framing_error    (node_events[1][5]),
    .core_idle        (node_idle[1]),
    .core_in_reset    (core_reset),
    .core_enable      (node_enable[1]),
    .core_clear       (node_clear[1])
  );

  // Event sources: node A fills fast at different rates, node B counts sparse random events
  int event_mode = 0;

  always @(negedge core_clk) begin
    if (event_mode == 1) begin
      node_events[0][0] = 1'b1;
      node_events[0][1] = (core_cycle % 8) != 0;
      node_events[0][2] = (core_cycle % 4) != 0;
      node_events[0][3] = (core_cycle % 2) == 0;
      node_events[0][4] = $urandom_range(1) == 1;
      node_events[0][5] = (core_cycle % 3) == 0;
    end else if (event_mode == 2) begin
      for (int i = 0; i < 6; i++)
        node_events[0][i] = $urandom_range(9) < i + 1;
    end else begin
      node_events[0] = '0;
    end
    node_tone_index[0] = 13'(core_cycle);
    for (int i = 0; i < 6; i++)
      node_events[1][i] = event_mode != 0 && $urandom_range(19) == 0;
    node_tone_index[1] = 13'($urandom);
  end

  // Counter model and its recent history
  logic [31:0] model_count [2][7];
  time         history_time [2][HISTORY];
  logic [31:0] history_value [2][HISTORY][7];
  int          history_pointer = 0;

  initial begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 7; i++)
        model_count[n][i] = '0;
      for (int h = 0; h < HISTORY; h++)
        history_time[n][h] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      if (core_reset || node_clear[n]) begin
        for (int i = 0; i < 7; i++)
          model_count[n][i] = '0;
      end else begin
        for (int i = 0; i < 6; i++)
          if (node_events[n][i] && model_count[n][i] != '1)
            model_count[n][i] = model_count[n][i] + 1;
        if (node_events[n][0])
          model_count[n][6] = {19'd0, node_tone_index[n]};
      end
      history_time[n][history_pointer] = $time;
      for (int i = 0; i < 7; i++)
        history_value[n][history_pointer][i] = model_count[n][i];
    end
    history_pointer = (history_pointer + 1) % HISTORY;
  end

  // Accept a counter value that the counter held within the age limit
  time last_ring_reset = 0;
  time largest_age = 0;
  time largest_age_candidate = 0;

  always @(posedge ring_clk) begin
    if (ring_reset)
      last_ring_reset = $time;
  end

  function automatic bit counter_recent(input int node, input int index, input logic [31:0] value, input time now);
    time oldest;
    oldest = now - AGE_LIMIT;
    if (value == 0 && now - last_ring_reset <= AGE_LIMIT)
      return 1'b1;
    // Search from the newest entry, so that the first match is the youngest
    for (int j = 1; j <= HISTORY; j++) begin
      int  h;
      time start;
      h = (history_pointer - j + HISTORY) % HISTORY;
      start = history_time[node][h];
      if (start == 0 || start + CORE_PERIOD <= oldest)
        return 1'b0;
      if (start < now && history_value[node][h][index] == value) begin
        largest_age_candidate = (start + CORE_PERIOD >= now) ? 0 : now - start - CORE_PERIOD;
        if (largest_age_candidate > largest_age)
          largest_age = largest_age_candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Ring reference model
  logic [1:0]  control_model [2];
  logic [7:0]  revision_expected = 8'h01;
  bit          ring_check_on = 1'b0;

  initial begin
    control_model[0] = '0;
    control_model[1] = '0;
  end

  function automatic logic [31:0] id_expected(input int node);
    return {16'h4F51, revision_expected, node == 0 ? 8'd6 : 8'd8};
  endfunction

  // Step one node: expected output flit, and the counter read to check, if any
  task automatic node_step(input int node, input logic in_valid, input logic [47:0] in_flit,
                           output logic out_valid, output logic [47:0] out_flit,
                           inout int check_node, inout int check_index, inout time check_time);
    logic [31:0] value;
    logic [7:0]  address;
    logic [1:0]  status;
    address = in_flit[39:32];
    status  = node == 0 ? u_node_a.status : u_node_b.status;
    out_valid = in_valid && !ring_reset;
    out_flit  = '0;
    if (!out_valid)
      check_node = -1;
    if (out_valid) begin
      if (in_flit[42]) begin
        out_flit = in_flit;
      end else if (in_flit[47:44] != 0) begin
        out_flit = {in_flit[47:44] - 4'd1, in_flit[43:0]};
      end else begin
        value = '0;
        if (address == 8'h00) begin
          value = id_expected(node);
        end else if (address == 8'h01) begin
          if (in_flit[43])
            control_model[node] = in_flit[1:0];
          value = {30'd0, control_model[node]};
        end else if (address == 8'h02) begin
          value = {30'd0, status};
        end else if (address >= 8'h03 && address <= 8'h09) begin
          check_node  = node;
          check_index = address - 3;
          check_time  = $time;
        end
        out_flit = {4'd0, in_flit[43], 1'b1, 2'b00, address, value};
      end
    end
  endtask

  // Follow every flit through node A and node B
  logic        stage1_valid = 1'b0;
  logic [47:0] stage1_flit = '0;
  int          stage1_node = -1;
  int          stage1_index = 0;
  time         stage1_time = 0;
  logic        stage2_valid = 1'b0;
  logic [47:0] stage2_flit = '0;
  int          stage2_node = -1;
  int          stage2_index = 0;
  time         stage2_time = 0;
  int          responses_checked = 0;

  function automatic bit flit_matches(input logic actual_valid, input logic [47:0] actual,
                                      input logic expected_valid, input logic [47:0] expected,
                                      input int node, input int index, input time when);
    if (actual_valid !== expected_valid)
      return 1'b0;
    if (node < 0 || !expected_valid)
      return actual === expected;
    return actual[47:32] === expected[47:32] && counter_recent(node, index, actual[31:0], when);
  endfunction

  always @(posedge ring_clk) begin
    logic        next_valid;
    logic [47:0] next_flit;
    int          check_node;
    int          check_index;
    time         check_time;

    // Check the outputs of both nodes
    if (ring_check_on) begin
      if (!flit_matches(ring_out_valid, ring_out_data, stage2_valid, stage2_flit, stage2_node, stage2_index, stage2_time))
        error($sformatf("node B output %b %h, expected %b %h", ring_out_valid, ring_out_data, stage2_valid, stage2_flit));
      else if (stage2_valid)
        responses_checked++;
      if (!flit_matches(ring_mid_valid, ring_mid_data, stage1_valid, stage1_flit, stage1_node, stage1_index, stage1_time))
        error($sformatf("node A output %b %h, expected %b %h", ring_mid_valid, ring_mid_data, stage1_valid, stage1_flit));
    end

    // Advance the reference through node B, then node A
    check_node  = stage1_node;
    check_index = stage1_index;
    check_time  = stage1_time;
    node_step(1, stage1_valid, stage1_flit, next_valid, next_flit, check_node, check_index, check_time);
    stage2_valid = next_valid;
    stage2_flit  = next_flit;
    stage2_node  = check_node;
    stage2_index = check_index;
    stage2_time  = check_time;

    check_node = -1;
    node_step(0, ring_in_valid, ring_in_data, next_valid, next_flit, check_node, check_index, check_time);
    stage1_valid = next_valid;
    stage1_flit  = next_flit;
    stage1_node  = check_node;
    stage1_index = check_index;
    stage1_time  = check_time;

    // Ring reset clears CONTROL
    if (ring_reset) begin
      control_model[0] = '0;
      control_model[1] = '0;
    end
  end

  // Check the shadows of node A directly
  bit shadow_check_on = 1'b0;
  time last_ring_edge = 0;

  always @(posedge ring_clk)
    last_ring_edge = $time;

  always @(negedge ring_clk) begin
    if (shadow_check_on) begin
      for (int i = 0; i < 6; i++)
        if (!counter_recent(0, i, u_node_a.shadow_count[i], last_ring_edge + 1))
          error($sformatf("shadow %0d holds %h, not a recent counter value", i, u_node_a.shadow_count[i]));
      if (!counter_recent(0, 6, {19'd0, u_node_a.shadow_last_tone}, last_ring_edge + 1))
        error($sformatf("LAST_TONE shadow holds %h", u_node_a.shadow_last_tone));
    end
  end

  // Count snapshot copies
  int copies [2];
  bit copy_count_on = 1'b0;

  always @(posedge ring_clk) begin
    if (copy_count_on) begin
      copies[0] += int'(u_node_a.copy);
      copies[1] += int'(u_node_b.copy);
    end
  end

  // ---------------------------------------------------------------- ring tasks

  function automatic logic [47:0] flit(input int hop, input bit write, input bit response,
                                       input logic [1:0] reserved, input logic [7:0] address, input logic [31:0] data);
    return {4'(hop), write, response, reserved, address, data};
  endfunction

  task automatic ring_send(input logic [47:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Send one request and return the flit that leaves node B
  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic valid, output logic [47:0] response);
    ring_send(flit(hop, write, 1'b0, 2'b00, address, data));
    @(negedge ring_clk);
    valid    = ring_out_valid;
    response = ring_out_data;
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [31:0] value);
    logic        valid;
    logic [47:0] response;
    ring_access(hop, 1'b0, address, 32'h0, valid, response);
    if (!valid)
      error($sformatf("no response to the read of %h at hop %0d", address, hop));
    value = response[31:0];
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] data);
    logic        valid;
    logic [47:0] response;
    ring_access(hop, 1'b1, address, data, valid, response);
    if (!valid)
      error($sformatf("no response to the write of %h at hop %0d", address, hop));
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Read counters back to back on node A
  bit reader_on = 1'b0;

  initial begin
    int address;
    address = 3;
    forever begin
      @(negedge ring_clk);
      if (reader_on) begin
        ring_in_valid = 1'b1;
        ring_in_data  = flit(0, 1'b0, 1'b0, 2'b00, 8'(address), 32'h0);
        address = address == 9 ? 3 : address + 1;
      end
    end
  end

  task automatic reader_stop();
    reader_on = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_wait(3);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_done();
    @(negedge core_clk);
    while (core_reset || !core_rst_n)
      @(negedge core_clk);
  endtask

  // Wait for the stream to empty after the producer stops
  task automatic drain();
    int cycles;
    cycles = 0;
    while ((pending_due.size() != 0 || expected_word.size() != 0 || !buf_idle || !output_idle) && cycles < 2000) begin
      core_wait(1);
      cycles++;
    end
    if (expected_word.size() != 0 || !buf_idle || !output_idle)
      error($sformatf("not drained: %0d words left, buf_idle %b, output_idle %b", expected_word.size(), buf_idle, output_idle));
  endtask

  // ---------------------------------------------------------------- sequence

  logic       small_clear = 1'b1;
  logic       small_increment = 1'b0;
  logic [3:0] small_count;

  event_counter #(.WIDTH(4)) u_small_counter (
    .clk       (core_clk),
    .clear     (small_clear),
    .increment (small_increment),
    .count     (small_count)
  );

  initial begin
    logic [31:0] value;
    logic        valid;
    logic [47:0] response;
    int          beats;
    int          tones_before;

    if ($test$plusargs("inject_failure")) begin
      $display("note: expecting a wrong ID revision on purpose");
      revision_expected = 8'h02;
    end

    // Release both resets
    core_wait(5);
    core_rst_n = 1'b1;
    ring_wait(4);
    ring_rst_n = 1'b1;
    ring_wait(4);
    wait_core_reset_done();
    ring_check_on = 1'b1;
    stream_check_on = 1'b1;

    // Snapshot handshake from a random start
    begin_test("snapshot handshake settles to one copy every third ring cycle");
    ring_wait(20);
    copies[0] = 0;
    copies[1] = 0;
    copy_count_on = 1'b1;
    ring_wait(300);
    copy_count_on = 1'b0;
    $display("  %0d and %0d copies in 300 ring cycles", copies[0], copies[1]);
    for (int n = 0; n < 2; n++)
      if (copies[n] < 99 || copies[n] > 101)
        error($sformatf("node %0d made %0d copies in 300 ring cycles, expected 100", n, copies[n]));
    end_test();

    // Saturating counter
    begin_test("counter saturates at all ones and clears");
    @(negedge core_clk);
    small_clear = 1'b0;
    small_increment = 1'b1;
    core_wait(14);
    if (small_count !== 4'd14)
      error($sformatf("count %0d after 14 events", small_count));
    core_wait(10);
    if (small_count !== 4'hF)
      error($sformatf("count %0d after 24 events, expected 15", small_count));
    small_clear = 1'b1;
    core_wait(1);
    if (small_count !== 4'd0)
      error("count not cleared");
    core_wait(3);
    if (small_count !== 4'd0)
      error("count moved while clear was high");
    end_test();

    // R stream with random ready and reservations
    begin_test("R stream, random ready and reservations");
    producer_on = 1'b1;
    reserve_percent = 30;
    ready_percent = 50;
    while (tones_received < 2000)
      core_wait(1);
    producer_on = 1'b0;
    ready_percent = 100;
    drain();
    end_test();

    // Fill the buffer with the stream stalled
    begin_test("R buffer fills to its limit, then streams one beat a cycle");
    ready_percent = 0;
    producer_on = 1'b1;
    reserve_percent = 100;
    core_wait(400);
    producer_on = 1'b0;
    core_wait(60);
    if (r_space !== 1'b0)
      error("r_space still high with the buffer full");
    if (u_r_buf.committed !== 8'd128)
      error($sformatf("%0d words committed, expected 128", u_r_buf.committed));
    $display("  %0d tones held with the output stalled", expected_word.size());
    ready_percent = 100;
    core_wait(10);
    beats = beats_received;
    core_wait(200);
    beats = beats_received - beats;
    $display("  %0d beats in 200 cycles", beats);
    if (beats != 200)
      error($sformatf("%0d beats in 200 cycles, expected 200", beats));
    drain();
    end_test();

    // Core reset in mid-stream
    begin_test("R stream, core reset in mid-stream");
    producer_on = 1'b1;
    reserve_percent = 40;
    ready_percent = 70;
    core_wait(3000);
    pulse_core_reset(3);
    wait_core_reset_done();
    tones_before = tones_received;
    while (tones_received < tones_before + 500)
      core_wait(1);
    hold_second_beat = 1'b1;
    @(negedge core_clk);
    while (!(m_axis_tvalid && m_axis_tlast))
      @(negedge core_clk);
    producer_on = 1'b0;
    core_wait(3);
    pulse_core_reset(2);
    wait_core_reset_done();
    hold_second_beat = 1'b0;
    if (m_axis_tvalid || !buf_idle || !output_idle)
      error("output not empty after a reset with the second beat waiting");
    ready_percent = 100;
    producer_on = 1'b1;
    core_wait(400);
    producer_on = 1'b0;
    drain();
    end_test();

    // Every register through hop 0 and hop 1
    begin_test("registers through hop 0 and hop 1");
    event_mode = 2;
    for (int hop = 0; hop < 2; hop++) begin
      ring_read(hop, 8'h00, value);
      if (value !== id_expected(hop))
        error($sformatf("ID at hop %0d reads %h", hop, value));
      ring_write(hop, 8'h00, 32'hFFFF_FFFF);
      ring_read(hop, 8'h00, value);
      if (value !== id_expected(hop))
        error($sformatf("ID changed by a write at hop %0d: %h", hop, value));
      ring_write(hop, 8'h01, 32'hFFFF_FFFD);
      ring_read(hop, 8'h01, value);
      if (value !== 32'h1)
        error($sformatf("CONTROL at hop %0d reads %h after writing enable", hop, value));
      ring_wait(2);
      if (node_enable[hop] !== 1'b1 || node_enable[1 - hop] !== 1'(hop == 1))
        error($sformatf("core enables %b %b after enabling hop %0d", node_enable[0], node_enable[1], hop));
      for (int address = 2; address <= 12; address++) begin
        ring_read(hop, 8'(address), value);
        ring_write(hop, 8'(address), 32'h1234_5678);
      end
      ring_read(hop, 8'hFF, value);
      if (value !== 32'h0)
        error($sformatf("unused address reads %h", value));
    end
    node_idle[0] = 1'b0;
    node_idle[1] = 1'b1;
    ring_wait(4);
    ring_read(0, 8'h02, value);
    if (value !== 32'h0)
      error($sformatf("STATUS of node A reads %h, expected 0", value));
    ring_read(1, 8'h02, value);
    if (value !== 32'h1)
      error($sformatf("STATUS of node B reads %h, expected 1", value));
    node_idle[0] = 1'b1;
    end_test();

    // Forwarding rules and back-to-back flits
    begin_test("forwarding, responses and back-to-back flits");
    ring_access(2, 1'b1, 8'h01, 32'h3, valid, response);
    if (!valid || response !== flit(0, 1'b1, 1'b0, 2'b00, 8'h01, 32'h3))
      error($sformatf("hop 2 request leaves as %b %h", valid, response));
    ring_send(flit(5, 1'b0, 1'b1, 2'b11, 8'h03, 32'hDEAD_BEEF));
    ring_send(flit(0, 1'b0, 1'b0, 2'b11, 8'h00, 32'hDEAD_BEEF));
    ring_send(flit(1, 1'b0, 1'b0, 2'b10, 8'h00, 32'h0));
    ring_send(flit(9, 1'b0, 1'b0, 2'b01, 8'h00, 32'h0));
    @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = flit(i % 2, i >= 4, 1'b0, 2'b00, 8'(i % 3), 32'(i));
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_wait(4);
    $display("  %0d flits checked so far", responses_checked);
    end_test();

    // First flit after a ring reset
    begin_test("ring reset, flit lost in the last reset cycle, taken in the first after");
    ring_write(0, 8'h01, 32'h1);
    ring_write(1, 8'h01, 32'h1);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(4);
    if (ring_out_valid !== 1'b0 || ring_mid_valid !== 1'b0)
      error("flit register not cleared by the ring reset");
    ring_rst_n = 1'b1;
    while (ring_reset_early)
      @(negedge ring_clk);
    if (!ring_reset)
      error("ring reset released with the early reset");
    ring_in_valid = 1'b1;
    ring_in_data  = flit(0, 1'b0, 1'b0, 2'b00, 8'h00, 32'h0);
    @(negedge ring_clk);
    if (ring_reset)
      error("ring reset still high after the early release plus one cycle");
    if (ring_mid_valid !== 1'b0)
      error("flit taken while the ring reset was high");
    ring_in_data  = flit(0, 1'b0, 1'b0, 2'b00, 8'h01, 32'h0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (ring_mid_valid !== 1'b1 || ring_mid_data !== flit(0, 1'b0, 1'b1, 2'b00, 8'h01, 32'h0))
      error($sformatf("first flit after the ring reset: %b %h", ring_mid_valid, ring_mid_data));
    ring_wait(3);
    if (node_enable[0] !== 1'b0 || node_enable[1] !== 1'b0)
      error("core enable still high after the ring reset");
    end_test();

    // Counter clear and STATUS during a core reset
    begin_test("counter clear and STATUS during a core reset");
    event_mode = 1;
    ring_wait(20);
    ring_read(0, 8'h03, value);
    if (value == 0)
      error("TONES_IN still zero with events running");
    ring_write(0, 8'h01, 32'h2);
    ring_wait(12);
    for (int address = 3; address <= 9; address++) begin
      ring_read(0, 8'(address), value);
      if (value !== 0)
        error($sformatf("register %h reads %h while clear is high", address, value));
    end
    ring_write(0, 8'h01, 32'h0);
    ring_wait(12);
    ring_read(0, 8'h03, value);
    if (value == 0)
      error("TONES_IN does not count after the clear");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_wait(12);
    ring_read(0, 8'h02, value);
    if (value[1] !== 1'b1)
      error($sformatf("STATUS reads %h during a core reset", value));
    for (int address = 3; address <= 9; address++) begin
      ring_read(0, 8'(address), value);
      if (value !== 0)
        error($sformatf("register %h reads %h during a core reset", address, value));
    end
    core_rst_n = 1'b1;
    wait_core_reset_done();
    ring_wait(4);
    ring_read(0, 8'h02, value);
    if (value[1] !== 1'b0)
      error($sformatf("STATUS reads %h after the core reset", value));
    end_test();

    // Core reset at every phase of the snapshot handshake
    begin_test("core reset at every phase of the snapshot handshake");
    shadow_check_on = 1'b1;
    for (int phase = 0; phase < 48; phase++) begin
      event_mode = 1;
      reader_on = 1'b1;
      core_wait(70000);
      @(posedge ring_clk iff u_node_a.copy);
      core_wait(phase);
      pulse_core_reset(2);
      wait_core_reset_done();
      core_wait(200);
    end
    reader_stop();
    $display("  largest snapshot age %0d ps (%0d ring cycles)", largest_age, (largest_age + RING_PERIOD - 1) / RING_PERIOD);
    end_test();

    // Ring reset at every phase of the snapshot handshake
    begin_test("ring reset at every phase of the snapshot handshake");
    event_mode = 1;
    reader_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      @(posedge ring_clk iff u_node_a.copy);
      ring_wait(phase);
      ring_rst_n = 1'b0;
      ring_wait(3);
      ring_rst_n = 1'b1;
      ring_wait(30);
    end
    // Both resets together
    @(posedge ring_clk iff u_node_a.copy);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_wait(3);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_wait(30);
    reader_stop();
    shadow_check_on = 1'b0;
    event_mode = 0;
    end_test();

    $display("%0d ring flits checked, largest snapshot age %0d ps", responses_checked, largest_age);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Give up on a hang
  initial begin
    #600ms;
    $display("time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
