// orinoco_qrd testbench runs

  // Wait for a condition on the bench state, failing after max_cycles.
  `define WAIT_CORE_UNTIL(condition, max_cycles, what) \
    begin \
      int waited_cycles; \
      waited_cycles = 0; \
      while (!(condition)) begin \
        @(core_tick); \
        if (++waited_cycles > (max_cycles)) begin \
          fail($sformatf("timed out waiting for %s", what)); \
          break; \
        end \
      end \
    end

  // Sustained workload at full input rate
  task automatic run_workload();
    int     first;
    int     last;
    real    cycles_per_tone;
    watchdog_ns = 60000 * period_ns;
    start_block();
    load_case("workload");
    queue_case();

    // check the idle bit while tones are in flight
    `WAIT_CORE_UNTIL(tones_received >= case_tones / 2, 40000, "half of the workload")
    check_status("workload, mid-run", 2'b00);
    progress($sformatf("workload: %0d of %0d tones received", tones_received, case_tones));

    wait_drained("workload", 40000);
    progress($sformatf("workload: %0d tones received", tones_received));

    // measure the steady state over the middle half
    first = int'(tones_received) / 4;
    last = 3 * int'(tones_received) / 4;
    cycles_per_tone = real'(tone_cycle[last] - tone_cycle[first]) / real'(last - first);
    $display("FIGURE cycles_per_tone %0.2f", cycles_per_tone);
    $display("FIGURE steady_from_ns %0.1f", core_low_ns + real'(tone_cycle[first] - 1) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", core_low_ns + real'(tone_cycle[last] - 1) * period_ns);
    if (cycles_per_tone > 14.0)
      fail($sformatf("workload: %0.2f cycles per tone, the limit is 14", cycles_per_tone));

    check_counters("workload");
    check_status("workload, drained", 2'b01);
  endtask

  // Directed arithmetic cases
  task automatic run_directed();
    string names [6] = '{"d3_d6", "tie", "conj64", "conj64_swapped", "saturation", "nonpositive_pivots"};
    watchdog_ns = 20000 * period_ns;
    start_block();
    foreach (names[i]) begin
      load_case(names[i]);
      queue_case();
      wait_drained(names[i], 5000);
      check_counters(names[i]);
    end
    check_status("directed, drained", 2'b01);
  endtask

  // Misplaced and missing TLAST, placeholders and counters
  task automatic run_framing();
    string names [4] = '{"framing_early_tlast", "framing_missing_tlast", "tie", "mixed"};
    watchdog_ns = 30000 * period_ns;
    start_block();
    foreach (names[i]) begin
      load_case(names[i]);
      queue_case();
      wait_drained(names[i], 8000);
      check_counters(names[i]);
    end

    // the same framing cases again with gaps on both streams
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    foreach (names[i]) begin
      load_case(names[i]);
      queue_case();
    end
    wait_drained("framing cases with gaps", 20000);
    check_counters("framing cases with gaps");
    check_status("framing, drained", 2'b01);
  endtask

  // Random gaps on the channel stream and random ready on the R stream
  task automatic run_backpressure();
    watchdog_ns = 40000 * period_ns;
    start_block();
    source_gap_percent = random_range(20, 60);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = random_range(30, 80);
    progress($sformatf("backpressure: %0d%% input gaps, %0d%% output ready", source_gap_percent, sink_ready_percent));
    load_case("mixed");
    queue_case();
    load_case("framing_missing_tlast");
    queue_case();
    wait_drained("mixed cases", 20000);
    check_counters("mixed cases");

    // alternate between input-bound and output-bound phases
    load_case("workload");
    for (int phase = 0; phase < 4; phase++) begin
      source_gap_percent = phase % 2 == 0 ? random_range(0, 10) : random_range(40, 80);
      sink_ready_percent = phase % 2 == 0 ? random_range(10, 40) : random_range(70, 100);
      progress($sformatf("backpressure phase %0d: %0d%% input gaps, %0d%% output ready", phase, source_gap_percent,
                         sink_ready_percent));
      queue_tones(60 * phase, 60 * phase + 59);
      wait_drained($sformatf("backpressure phase %0d", phase), 20000);
    end
    check_counters("backpressure");
    check_status("backpressure, drained", 2'b01);
  endtask

  // Fill the R buffer and then the Gram buffer, and release
  task automatic run_full();
    int stalled;
    int held;
    watchdog_ns = 60000 * period_ns;
    start_block();
    load_case("workload");
    sink_mode = SINK_STOP;
    queue_tones(0, 599);

    // wait until the input has stopped for a long time
    stalled = 0;
    for (int waited = 0; stalled < 400; waited++) begin
      @(core_tick);
      stalled = s_axis_tvalid && !smp_s_tready ? stalled + 1 : 0;
      if (waited > 20000) begin
        fail("timed out waiting for the input to stop with the R stream held");
        break;
      end
    end
    held = expected.size();
    progress($sformatf("buffers full: input stopped with %0d tones inside", held));
    if (held < 128 + 256)
      fail($sformatf("buffers full: only %0d tones were taken with the output held, the buffers hold 384", held));
    if (!smp_m_tvalid || smp_m_tlast) fail("buffers full: the first output beat is not waiting");
    check_status("buffers full", 2'b00);

    // release and drain
    sink_mode = SINK_READY;
    wait_drained("buffers full, released", 20000);
    check_counters("buffers full");

    // fill again and hover near full with an output slower than the factorization
    sink_mode = SINK_STOP;
    queue_tones(600, 1199);
    `WAIT_CORE_UNTIL(expected.size() >= 128 + 256, 10000, "the buffers to fill again")
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 10;
    wait_core(4000);
    sink_mode = SINK_READY;
    wait_drained("buffers near full", 20000);
    check_counters("buffers near full");
    check_status("buffers full, drained", 2'b01);
  endtask

  // Assert the core reset pin for some cycles in mid-traffic and queue what follows it.
  // With cut_tone set, the source carries on with the rest of the cut tone, as an estimator that missed the reset.
  task automatic core_reset_in_traffic(input int cycles, input int last_tone, input bit cut_tone);
    int    tone;
    int    beat;
    string restart;
    @(core_tick);
    tone = source_last_tone + 1;
    beat = source_beats_since_tone;
    core_reset_request = 1'b1;
    source_clear = 1'b1;
    source_limit = -1;
    @(core_tick);
    reset_tracker();
    if (cut_tone && beat > 0 && beat < 4) queue_fragment(4 * tone + beat, 4 * tone + 3);
    queue_tones(tone + 1, last_tone);
    wait_core(cycles);
    core_reset_request = 1'b0;
    wait_core_reset_done();
    saturation_counts_known = 1'b0;

    // The enable survives a core reset, so the first beat above needs no write; write it anyway as after any reset.
    enable_block();
    if (cut_tone && beat > 0) restart = "inside the cut tone";
    else restart = "at the next tone";
    progress($sformatf("core reset of %0d cycles at beat %0d of tone %0d, restart %s", cycles, beat, tone, restart));
  endtask

  task automatic run_core_reset();
    int          next;
    longint      target;
    longint      received;
    logic [31:0] value;
    watchdog_ns = 60000 * period_ns;
    start_block();
    load_case("workload");

    // resets at several points of the traffic, restarting at a tone boundary
    next = 0;
    for (int i = 0; i < 5; i++) begin
      sink_mode = i % 2 == 0 ? SINK_READY : SINK_RANDOM;
      sink_ready_percent = 50;
      queue_tones(next, next + 39);
      target = source_accepted + 4 * (14 + 3 * i) + i % 4;
      `WAIT_CORE_UNTIL(source_accepted >= target, 5000, "the source to reach the reset point")
      core_reset_in_traffic(1 + 7 * i, next + 39, 1'b0);
      next += 40;
      wait_drained($sformatf("core reset %0d", i), 10000);
      check_counters($sformatf("after core reset %0d", i));
    end
    sink_mode = SINK_READY;

    // cut tone carried on after the reset: one placeholder and a framing error
    for (int beat = 1; beat < 4; beat++) begin
      queue_tones(next, next + 9);
      source_limit = source_accepted + 4 * 6 + beat;
      `WAIT_CORE_UNTIL(source_accepted == source_limit, 2000, "the source to reach the cut")
      wait_core(3);
      core_reset_in_traffic(4, next + 19, 1'b1);
      next += 20;
      wait_drained($sformatf("cut tone at beat %0d", beat), 10000);
      check_counters($sformatf("after the cut at beat %0d", beat));
      if (expect_count[FRAMING_ERR] != 1)
        fail($sformatf("cut tone at beat %0d: %0d placeholders expected by the bench, 1 intended", beat,
                       expect_count[FRAMING_ERR]));
    end

    // reset while the second beat of a tone waits on m_axis_tready
    queue_tones(next, next + 9);
    received = tones_received;
    `WAIT_CORE_UNTIL(tones_received >= received + 3, 5000, "three tones of the batch")
    sink_stop_after_first_beat = 1'b1;
    `WAIT_CORE_UNTIL(sink_beat == 1 && sink_mode == SINK_STOP, 2000, "a tone's first beat")
    wait_core(20);
    if (!smp_m_tvalid || !smp_m_tlast) fail("the second beat is not waiting on m_axis_tready");
    progress("core reset with the second beat waiting");
    core_reset_in_traffic(5, next + 19, 1'b0);
    next += 20;
    sink_mode = SINK_READY;
    wait_drained("reset with the second beat waiting", 10000);
    check_counters("after the reset with the second beat waiting");

    // long reset: the ring still answers, STATUS shows it, counters read 0
    queue_tones(next, next + 9);
    next += 10;
    wait_drained("before the long reset", 5000);
    @(core_tick);
    core_reset_request = 1'b1;
    wait_ring(SNAPSHOT_AGE + 4);
    read_register(ADDR_STATUS, value);
    if (value[31:1] !== 31'd1) fail($sformatf("STATUS reads %h during a core reset, core_in_reset expected", value));
    read_register(ADDR_ID, value);
    for (int k = 0; k < 6; k++) begin
      read_register(8'(ADDR_TONES_IN + k), value);
      if (value !== 0) fail($sformatf("%s reads %h during a core reset", COUNTER_NAME[k], value));
    end
    read_register(8'(ADDR_TONES_IN + LAST_TONE), value);
    if (value !== 0) fail($sformatf("LAST_TONE reads %h during a core reset", value));
    queue_tones(next, next + 19);
    next += 20;
    core_reset_request = 1'b0;
    wait_core_reset_done();
    saturation_counts_known = 1'b0;
    enable_block();
    progress("long core reset done");
    wait_drained("after the long reset", 10000);
    check_counters("after the long reset");
    check_status("after the long reset", 2'b01);
  endtask

  // Ring reset in mid-traffic
  task automatic run_ring_reset();
    logic [31:0] value;
    watchdog_ns = 40000 * period_ns;
    start_block();
    load_case("workload");
    queue_tones(0, 299);
    wait_core(600);

    // flits sent during the reset are lost; the first one after it is performed
    @(ring_tick);
    ring_reset_request = 1'b1;
    `WAIT_CORE_UNTIL(ring_reset_model, 100, "the internal ring reset")
    for (int i = 0; i < 3; i++) begin
      ring_tx.push_back({4'd0, 1'b0, 1'b0, 2'b00, ADDR_ID, 32'd0});
      @(ring_tick);
    end
    ring_reset_request = 1'b0;
    while (ring_reset_model || !ring_stage1 || !ring_stage2) @(ring_tick);
    ring_access(0, 1'b0, ADDR_CONTROL, 32'd0, value);
    if (value !== 0) fail($sformatf("CONTROL reads %h after a ring reset", value));
    progress("ring reset done, CONTROL read in the first cycle after it");

    // the input stops at a tone boundary and accepted tones still leave
    `WAIT_CORE_UNTIL(expected.size() == 0 && sink_beat == 0, 10000, "the accepted tones to leave")
    wait_core(200);
    if (!s_axis_tvalid || smp_s_tready) fail("the input did not stop after the ring reset");
    if (source_beats_since_tone != 0)
      fail($sformatf("the input stopped %0d beats into a tone", source_beats_since_tone));
    progress($sformatf("input stopped after %0d of 300 tones", source_last_tone + 1));
    check_counters("after the ring reset");
    check_status("after the ring reset", 2'b01);

    // enable again and finish the traffic
    enable_block();
    wait_drained("after the ring reset", 10000);
    check_counters("ring reset traffic");

    // a one-cycle ring reset with a write in the first cycle after it
    queue_tones(300, 399);
    wait_core(500);
    @(ring_tick);
    ring_reset_request = 1'b1;
    @(ring_tick);
    ring_reset_request = 1'b0;
    while (ring_reset_request || ring_reset_model || !ring_stage1 || !ring_stage2) @(ring_tick);
    ring_access(0, 1'b1, ADDR_CONTROL, 32'h1, value);
    if (value !== 1) fail($sformatf("CONTROL write after a ring reset answered %h", value));
    read_register(ADDR_CONTROL, value);
    progress("short ring reset done, CONTROL written in the first cycle after it");
    wait_drained("after the short ring reset", 10000);
    check_counters("short ring reset traffic");
    check_status("ring reset, drained", 2'b01);
  endtask

  // CONTROL.enable falling inside a tone and inside a discard
  task automatic run_enable();
    int          tone;
    longint      base;
    logic [127:0] line;
    logic [31:0] value;
    logic [47:0] response;
    watchdog_ns = 40000 * period_ns;
    start_block();
    load_case("workload");
    tone = 0;

    for (int beat = 1; beat < 4; beat++) begin
      queue_tones(tone, tone + 3);
      source_limit = source_accepted + 4 + beat;
      `WAIT_CORE_UNTIL(source_accepted == source_limit, 2000, "the source to stop inside a tone")
      write_control(32'h0);
      wait_core(6);
      base = source_accepted;
      source_limit = base + (4 - beat) + 4;
      wait_core(200);
      if (source_accepted != base + 4 - beat)
        fail($sformatf("enable fell at beat %0d: %0d beats taken after it, expected %0d", beat,
                       source_accepted - base, 4 - beat));
      if (!s_axis_tvalid || smp_s_tready) fail("the next tone is not waiting while disabled");
      `WAIT_CORE_UNTIL(expected.size() == 0 && sink_beat == 0, 2000, "the completed tones to leave while disabled")
      wait_ring(4);
      check_status($sformatf("disabled at beat %0d", beat), 2'b01);
      progress($sformatf("enable fell at beat %0d: the tone completed and the next one waits", beat));
      source_limit = -1;
      enable_block();
      wait_drained($sformatf("enable at beat %0d", beat), 5000);
      tone += 4;
    end
    check_counters("enable inside tones");

    // enable falls inside a discard: the beats through TLAST are still taken
    queue_tones(tone, tone);
    for (int b = 0; b < 4; b++) begin
      line = case_in[1 + 4 * (tone + 1) + b];
      line[125] = 1'b0;
      queue_line(line, b);
    end
    for (int b = 0; b < 3; b++) begin
      line = case_in[1 + 4 * (tone + 1) + b];
      line[125] = b == 2;
      queue_line(line, 4 + b);
    end
    queue_tones(tone + 2, tone + 3);
    saturation_counts_known = 1'b0;
    source_limit = source_accepted + 4 + 4 + 1;
    `WAIT_CORE_UNTIL(source_accepted == source_limit, 2000, "the source to stop inside the discard")
    write_control(32'h0);
    wait_core(6);
    base = source_accepted;
    source_limit = base + 2 + 4;
    wait_core(200);
    if (source_accepted != base + 2)
      fail($sformatf("enable fell inside a discard: %0d beats taken after it, expected the 2 left in the discard",
                     source_accepted - base));
    if (!s_axis_tvalid || smp_s_tready) fail("the tone after the discard is not waiting while disabled");
    `WAIT_CORE_UNTIL(expected.size() == 0 && sink_beat == 0, 2000, "the placeholder to leave while disabled")
    progress("enable fell inside a discard: the discard completed and the next tone waits");
    source_limit = -1;
    enable_block();
    wait_drained("enable inside a discard", 5000);
    check_counters("enable inside a discard");

    // two CONTROL writes in consecutive cycles take effect in order
    ring_responses.delete();
    ring_collect = 1'b1;
    ring_tx.push_back({4'd0, 1'b1, 1'b0, 2'b00, ADDR_CONTROL, 32'h0});
    ring_tx.push_back({4'd0, 1'b1, 1'b0, 2'b00, ADDR_CONTROL, 32'h1});
    wait_ring(4);
    ring_collect = 1'b0;
    if (ring_responses.size() != 2) fail($sformatf("%0d responses to two back-to-back writes", ring_responses.size()));
    else begin
      response = ring_responses.pop_front();
      if (response[31:0] !== 0) fail($sformatf("first of two CONTROL writes answered %h", response[31:0]));
      response = ring_responses.pop_front();
      if (response[31:0] !== 1) fail($sformatf("second of two CONTROL writes answered %h", response[31:0]));
    end
    read_register(ADDR_CONTROL, value);
    queue_tones(tone + 4, tone + 13);
    wait_drained("after back-to-back CONTROL writes", 5000);
    check_counters("enable run");
  endtask

  // Register ring: every register at hops 0 and 1, forwarding and responses
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] held_value;
    logic [47:0] flit;
    int          count;
    watchdog_ns = 60000 * period_ns;
    start_block();

    // traffic that leaves every counter non-zero
    load_case("nonpositive_pivots");
    queue_case();
    load_case("saturation");
    queue_case();
    load_case("framing_early_tlast");
    queue_case();
    wait_drained("ring traffic", 5000);
    check_counters("ring traffic");

    // every register at hops 0 and 1; writes to read-only registers change nothing
    for (int hop = 0; hop < 2; hop++) begin
      for (int address = 0; address < 10; address++) begin
        ring_access(hop, 1'b0, 8'(address), 32'(random32()), held_value);
        if (address >= 3 && held_value !== expect_count[address - 3])
          fail($sformatf("%s reads %h at hop %0d, expected %h", COUNTER_NAME[address - 3], held_value, hop,
                         expect_count[address - 3]));
        if (address == ADDR_STATUS && held_value !== 32'h1) fail($sformatf("STATUS reads %h at hop %0d", held_value, hop));
        if (address == ADDR_CONTROL) continue;
        ring_access(hop, 1'b1, 8'(address), 32'hFFFF_FFFF, value);
        if (value !== held_value) fail($sformatf("write to read-only address %h answered %h, it held %h", address, value, held_value));
        ring_access(hop, 1'b0, 8'(address), 32'h0, value);
        if (value !== held_value) fail($sformatf("read-only address %h changed from %h to %h", address, held_value, value));
      end
      progress($sformatf("ring: registers read and written at hop %0d", hop));
    end

    // CONTROL at both hops, other bits read 0
    begin
      logic [31:0] pattern [6] = '{32'h0, 32'h3, 32'hFFFF_FFFC, 32'h2, 32'hFFFF_FFFD, 32'h1};
      foreach (pattern[i]) begin
        ring_access(i % 2, 1'b1, ADDR_CONTROL, pattern[i], value);
        if (value !== {30'd0, pattern[i][1:0]}) fail($sformatf("CONTROL write of %h answered %h", pattern[i], value));
        ring_access((i + 1) % 2, 1'b0, ADDR_CONTROL, 32'h0, value);
        if (value !== {30'd0, pattern[i][1:0]}) fail($sformatf("CONTROL reads %h after a write of %h", value, pattern[i]));
      end
    end

    // the patterns above set CONTROL.clear
    clear_expected_counts();
    last_tone_known = 1'b0;

    // unused addresses read 0 and ignore writes, one flit a cycle
    ring_responses.delete();
    ring_collect = 1'b1;
    count = 0;
    for (int address = 10; address < 256; address++) begin
      ring_tx.push_back({4'd0, 1'(address % 3 == 0), 1'b0, 2'(random32()), 8'(address), 32'(random32())});
      count++;
    end
    `WAIT_CORE_UNTIL(ring_tx.size() == 0, 20000, "the unused-address burst to be sent")
    wait_ring(3);
    ring_collect = 1'b0;
    if (ring_responses.size() != count)
      fail($sformatf("%0d responses to %0d back-to-back accesses of unused addresses", ring_responses.size(), count));
    progress($sformatf("ring: %0d unused addresses read 0", count));
    check_counters("after the unused-address burst");
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after writes to unused addresses", value));

    // forwarded requests and responses, with idle cycles between
    for (int i = 0; i < 300; i++) begin
      flit = {random32()[15:0], random32()};
      if (flit[42] == 1'b0 && flit[47:44] == 4'd0) flit[47:44] = 4'd1 + 4'(random32() % 15);
      if (chance(30)) ring_tx.push_back(flit);
      else begin
        ring_tx.push_back(flit);
        wait_ring(1 + random_range(0, 2));
      end
    end
    `WAIT_CORE_UNTIL(ring_tx.size() == 0, 20000, "the forwarding burst to be sent")
    wait_ring(3);
    progress("ring: requests forwarded with one hop less, responses unchanged");

    // CONTROL.clear holds the counters at 0
    write_control(32'h3);
    clear_expected_counts();
    last_tone_known = 1'b0;
    check_counters("clear set");
    load_case("d3_d6");
    queue_case();
    wait_drained("tones while clear is set", 5000);
    clear_expected_counts();
    last_tone_known = 1'b0;
    check_counters("tones while clear is set");
    write_control(32'h1);
    check_counters("clear released");
    load_case("tie");
    queue_case();
    wait_drained("tones after clear", 5000);
    check_counters("tones after clear");
    check_status("ring, drained", 2'b01);
  endtask

  // Counter snapshot under a core or ring reset at every phase of the handshake
  task automatic run_snapshot();
    source_beat_t traffic [$];
    logic [31:0]  traffic_counts [3];
    int           iterations;
    int           offset;
    int           length;
    bit           ring_reset;
    watchdog_ns = 60000 * period_ns;
    start_block();

    // build the traffic of one iteration once
    source_run = 1'b0;
    load_case("saturation");
    queue_case();
    load_case("nonpositive_pivots");
    queue_case();
    load_case("framing_early_tlast");
    queue_case();
    traffic = source_queue;
    traffic_counts[0] = expect_count[GRAM_SAT];
    traffic_counts[1] = expect_count[FACTOR_SAT];
    traffic_counts[2] = expect_count[PIVOT_CLAMP];
    source_run = 1'b1;

    iterations = 24;
    for (int i = 0; i < iterations; i++) begin
      ring_reset = i % 6 == 5;
      if (i > 0) begin
        source_queue = traffic;
        expect_count[GRAM_SAT] += traffic_counts[0];
        expect_count[FACTOR_SAT] += traffic_counts[1];
        expect_count[PIVOT_CLAMP] += traffic_counts[2];
      end
      wait_drained($sformatf("snapshot traffic %0d", i), 5000);
      if (i == 0) check_counters("snapshot traffic");
      wait_ring(SNAPSHOT_AGE + 2);

      // stream counter reads across the reset
      foreach (snap_value[k]) snap_value[k] = expect_count[k];
      foreach (snap_zero_seen[k]) snap_zero_seen[k] = 1'b0;
      snap_reset_started = 1'b0;
      snap_change_ns = 0.0;
      snap_mode = ring_reset ? SNAP_RING_RESET : SNAP_CORE_RESET;
      snap_stream = 1'b1;
      wait_ring(4);
      offset = (i * 7) % 48;
      length = 1 + (i * 11) % 40;
      wait_core(offset);
      if (ring_reset) begin
        @(ring_tick);
        ring_reset_request = 1'b1;
        wait_ring(1 + i % 3);
        ring_reset_request = 1'b0;
        while (ring_reset_model || !ring_stage1 || !ring_stage2) @(ring_tick);
        snap_change_ns = $realtime;
      end else begin
        @(core_tick);
        core_reset_request = 1'b1;
        snap_reset_started = 1'b1;
        `WAIT_CORE_UNTIL(core_reset_model, 10, "the internal core reset")
        snap_change_ns = $realtime + period_ns;
        wait_core(length);
        core_reset_request = 1'b0;
        wait_core_reset_done();
      end
      wait_ring(SNAPSHOT_AGE + 6);
      snap_stream = 1'b0;
      wait_ring(3);
      snap_mode = SNAP_OFF;
      if (!ring_reset)
        foreach (snap_zero_seen[k])
          if (!snap_zero_seen[k]) fail($sformatf("snapshot %0d: %s never read 0 after the core reset", i, COUNTER_NAME[k]));
      if (ring_reset)
        progress($sformatf("snapshot %0d: ring reset of %0d ring cycles, %0d reads checked so far", i, 1 + i % 3,
                           snap_reads));
      else
        progress($sformatf("snapshot %0d: core reset of %0d cycles at offset %0d, %0d reads checked so far", i, length,
                           offset, snap_reads));
      enable_block();
    end
    check_counters("snapshot");
  endtask

`ifdef QRD_COUNTER_DEPOSIT
  // Counters stop at all ones
  // Counting to 2^32 through the ports would take hours, so this run deposits a count just below
  // all ones into every counter register. The sign-off tool does not allow a bench to reach inside
  // the design, so only tb/run_bench.sh builds this run, with QRD_COUNTER_DEPOSIT defined.
  localparam logic [31:0] DEPOSIT_COUNT = 32'hFFFF_FFFD;

  task automatic deposit_counts(input logic [31:0] value);
    dut.u_ring_node.g_counter[0].u_counter.count = value;
    dut.u_ring_node.g_counter[1].u_counter.count = value;
    dut.u_ring_node.g_counter[2].u_counter.count = value;
    dut.u_ring_node.g_counter[3].u_counter.count = value;
    dut.u_ring_node.g_counter[4].u_counter.count = value;
    dut.u_ring_node.g_counter[5].u_counter.count = value;
  endtask

  task automatic run_counter_stop();
    logic [31:0] value;
    logic [32:0] sum;
    logic [31:0] want;
    watchdog_ns = 20000 * period_ns;
    start_block();

    // deposit between core_clk edges, with no event in flight
    @(core_tick);
    #(core_drive_ns);
    deposit_counts(DEPOSIT_COUNT);
    progress($sformatf("counter_stop: every counter loaded with %h", DEPOSIT_COUNT));
    wait_ring(SNAPSHOT_AGE + 3);
    for (int k = TONES_IN; k <= FRAMING_ERR; k++) begin
      read_register(8'(ADDR_TONES_IN + k), value);
      if (value !== DEPOSIT_COUNT)
        fail($sformatf("counter_stop: %s reads %h after the deposit, expected %h", COUNTER_NAME[k], value,
                       DEPOSIT_COUNT));
    end

    // count past all ones: the case has at least three events of each kind
    load_case("mixed");
    queue_case();
    wait_drained("mixed", 8000);
    wait_ring(SNAPSHOT_AGE + 3);
    for (int k = TONES_IN; k <= FRAMING_ERR; k++) begin
      if (expect_count[k] < 32'(~DEPOSIT_COUNT) + 1)
        fail($sformatf("bench: %0d %s events do not reach all ones", expect_count[k], COUNTER_NAME[k]));
      sum = {1'b0, DEPOSIT_COUNT} + {1'b0, expect_count[k]};
      want = sum[32] ? '1 : sum[31:0];
      read_register(8'(ADDR_TONES_IN + k), value);
      if (value !== want)
        fail($sformatf("counter_stop: %s reads %h after %0d events, expected %h", COUNTER_NAME[k], value,
                       expect_count[k], want));
    end
    progress($sformatf("counter_stop: counters at %h after %0d in, %0d out, %0d Gram saturated, %0d factor saturated, %0d clamps, %0d framing errors",
                       want, expect_count[0], expect_count[1], expect_count[2], expect_count[3], expect_count[4],
                       expect_count[5]));

    // CONTROL.clear takes them back to 0
    write_control(32'h3);
    clear_expected_counts();
    last_tone_known = 1'b0;
    check_counters("counter_stop, clear set");
    write_control(32'h1);
    check_status("counter_stop, drained", 2'b01);
  endtask
`endif
