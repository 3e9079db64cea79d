// orinoco_qrd top-level testbench
module orinoco_qrd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_TONES = 4096;
  localparam int MAX_ERRORS = 20;
  localparam logic [263:0] PLACEHOLDER = {8'hE4, 256'd0};
  localparam logic [31:0] ID_VALUE = 32'h4F51_0106;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.7;
  localparam real RING_DRIVE_NS = 1.0;
  localparam int SNAPSHOT_AGE = 8;

  // counter addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_TONES_IN = 8'h03;
  localparam int TONES_IN = 0;
  localparam int TONES_OUT = 1;
  localparam int GRAM_SAT = 2;
  localparam int FACTOR_SAT = 3;
  localparam int PIVOT_CLAMP = 4;
  localparam int FRAMING_ERR = 5;
  localparam int LAST_TONE = 6;
  localparam string COUNTER_NAME [7] = '{"TONES_IN", "TONES_OUT", "GRAM_SAT", "FACTOR_SAT",
                                         "PIVOT_CLAMP", "FRAMING_ERR", "LAST_TONE"};

  // design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [95:0]  s_axis_tdata;
  logic [28:0]  s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  orinoco_qrd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  int    seed;
  real   period_ns;
  real   core_high_ns;
  real   core_low_ns;
  real   core_drive_ns;
  int    errors;
  real   watchdog_ns;

  // stop the run with its verdict
  task automatic finish_bench();
    if (errors == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("test %s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // random numbers from the run's seed
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // sampled outputs, taken just before each rising edge
  logic         smp_s_tready;
  logic         smp_m_tvalid;
  logic         smp_m_tlast;
  logic [127:0] smp_m_tdata;
  logic [7:0]   smp_m_tuser;
  logic         smp_ring_valid;
  logic [47:0]  smp_ring_data;
  event         core_tick;
  event         ring_tick;
  longint       core_cycle;
  longint       ring_cycle;

  task automatic run_core_clock();
    forever begin
      #(core_low_ns);
      smp_s_tready = s_axis_tready;
      smp_m_tvalid = m_axis_tvalid;
      smp_m_tlast = m_axis_tlast;
      smp_m_tdata = m_axis_tdata;
      smp_m_tuser = m_axis_tuser;
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  endtask

  // ring_clk rises first at an odd offset, so its edges never line up with core_clk's
  task automatic run_ring_clock();
    #(RING_OFFSET_NS);
    forever begin
      smp_ring_valid = ring_out_valid;
      smp_ring_data = ring_out_data;
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  // loaded vector case
  logic [127:0] case_in [0:MAX_BEATS];
  logic [263:0] case_out [0:MAX_TONES];
  logic [31:0]  case_counts [0:6];
  int           case_beats;
  int           case_tones;
  int           case_number;
  string        case_names [$];

  task automatic load_case(input string name);
    string paths [3];
    int    handle;
    paths[0] = {"tests/cases/", name, "_in.hex"};
    paths[1] = {"tests/cases/", name, "_out.hex"};
    paths[2] = {"tests/cases/", name, "_counts.hex"};
    foreach (paths[i]) begin
      handle = $fopen(paths[i], "r");
      if (handle == 0) begin
        fail($sformatf("vector file %s is missing", paths[i]));
        finish_bench();
      end
      $fclose(handle);
    end
    case_in[0] = '0;
    case_out[0] = '0;
    foreach (case_counts[i]) case_counts[i] = '1;
    $readmemh(paths[0], case_in);
    $readmemh(paths[1], case_out);
    $readmemh(paths[2], case_counts);
    case_beats = int'(case_in[0]);
    case_tones = int'(case_out[0]);
    if (case_beats <= 0 || case_beats > MAX_BEATS || case_tones <= 0 || case_tones > MAX_TONES
        || case_counts[6] === '1) begin
      fail($sformatf("case %s: unreadable vector files (%0d beats, %0d tones)", name, case_beats, case_tones));
      finish_bench();
    end
    case_names.push_back(name);
    case_number = case_names.size() - 1;
    progress($sformatf("case %s: %0d beats, %0d tones", name, case_beats, case_tones));
  endtask

  // framing tracker, follows the block's framing rules as beats are queued
  int          track_beat;
  bit          track_discard;
  logic [12:0] track_index;
  logic [12:0] track_first_index;

  function automatic void reset_tracker();
    track_beat = 0;
    track_discard = 1'b0;
    track_index = '0;
    track_first_index = '0;
  endfunction

  // Return 0 for a beat that ends no tone, 1 for an accepted tone, 2 for a dropped one.
  function automatic int framing_step(input logic [127:0] line);
    logic        last;
    logic [12:0] index;
    int          outcome;
    last = line[125];
    index = line[108:96];
    outcome = 0;
    if (!track_discard && track_beat == 0) track_first_index = index;
    if (track_discard) begin
      if (index != track_index) outcome = 2;
      track_discard = !last;
    end else if (track_beat == 3) begin
      outcome = last ? 1 : 2;
      track_discard = !last;
      track_beat = 0;
    end else if (last) begin
      outcome = 2;
      track_beat = 0;
    end else
      track_beat++;
    track_index = index;
    return outcome;
  endfunction

  // channel source
  typedef struct packed {
    logic [263:0] expect_value;
    logic [31:0]  label_case;
    logic [31:0]  label_tone;
    logic [1:0]   outcome;
    logic         tone_start;
    logic [12:0]  tone_index;
    logic [127:0] line;
  } source_beat_t;

  typedef struct packed {
    logic [263:0] value;
    logic [31:0]  label_case;
    logic [31:0]  label_tone;
  } expect_t;

  source_beat_t source_queue [$];
  expect_t      expected [$];
  bit           source_run;
  bit           source_clear;
  int           source_gap_percent;
  longint       source_limit;
  longint       source_accepted;
  int           source_last_tone;
  int           source_beats_since_tone;
  longint       tone_starts_accepted;

  // Queue beats first..last of the loaded case; out_line counts the case's output tones.
  task automatic queue_beats(input int first, input int last, inout int out_line);
    source_beat_t entry;
    int           outcome;
    for (int b = first; b <= last; b++) begin
      entry = '0;
      entry.line = case_in[1 + b];
      entry.tone_start = track_beat == 0 && !track_discard;
      outcome = framing_step(entry.line);
      entry.outcome = 2'(outcome);
      entry.tone_index = track_first_index;
      if (outcome != 0) begin
        if (out_line >= case_tones) begin
          fail($sformatf("case %s: the framing rules give more tones than its output file", case_names[case_number]));
          finish_bench();
        end
        entry.expect_value = case_out[1 + out_line];
        entry.label_case = case_number;
        entry.label_tone = out_line;
        if ((outcome == 2) != (entry.expect_value == PLACEHOLDER))
          fail($sformatf("case %s tone %0d: the framing rules and the output file disagree on a placeholder",
                         case_names[case_number], out_line));
        out_line++;
      end
      source_queue.push_back(entry);
    end
  endtask

  // Queue one beat outside a case's order; it may only end a tone as a placeholder.
  task automatic queue_line(input logic [127:0] line, input int label);
    source_beat_t entry;
    int           outcome;
    entry = '0;
    entry.line = line;
    entry.tone_start = track_beat == 0 && !track_discard;
    outcome = framing_step(entry.line);
    entry.outcome = 2'(outcome);
    entry.tone_index = track_first_index;
    entry.label_case = -1;
    entry.label_tone = label;
    if (outcome == 1) fail("bench: a beat queued outside its case completed a whole tone");
    if (outcome == 2) entry.expect_value = PLACEHOLDER;
    source_queue.push_back(entry);
  endtask

  // Queue beats of a tone cut by a reset.
  task automatic queue_fragment(input int first, input int last);
    for (int b = first; b <= last; b++) queue_line(case_in[1 + b], b);
  endtask

  // expected counters
  logic [31:0] expect_count [7];
  bit          saturation_counts_known;
  bit          last_tone_known;

  function automatic void clear_expected_counts();
    foreach (expect_count[i]) expect_count[i] = '0;
    saturation_counts_known = 1'b1;
    last_tone_known = 1'b1;
  endfunction

  // Queue a whole case and add its saturation counters to the expected ones.
  task automatic queue_case();
    int out_line;
    int accepted;
    int dropped;
    out_line = 0;
    queue_beats(0, case_beats - 1, out_line);
    if (out_line != case_tones)
      fail($sformatf("case %s: the framing rules give %0d tones, the output file %0d",
                     case_names[case_number], out_line, case_tones));
    expect_count[GRAM_SAT] += case_counts[GRAM_SAT];
    expect_count[FACTOR_SAT] += case_counts[FACTOR_SAT];
    expect_count[PIVOT_CLAMP] += case_counts[PIVOT_CLAMP];
    accepted = 0;
    dropped = 0;
    foreach (source_queue[i])
      if (source_queue[i].label_case == case_number) begin
        if (source_queue[i].outcome == 1) accepted++;
        if (source_queue[i].outcome == 2) dropped++;
      end
    if (accepted != int'(case_counts[TONES_IN]) || dropped != int'(case_counts[FRAMING_ERR]))
      fail($sformatf("case %s: the framing rules give %0d tones and %0d placeholders, the counts file %0d and %0d",
                     case_names[case_number], accepted, dropped, case_counts[TONES_IN],
                     case_counts[FRAMING_ERR]));
  endtask

  // Queue whole tones first..last of a well-framed case.
  task automatic queue_tones(input int first, input int last);
    int out_line;
    out_line = first;
    queue_beats(4 * first, 4 * last + 3, out_line);
    saturation_counts_known = 1'b0;
  endtask

  // R stream sink
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STOP = 2;
  int          sink_mode;
  int          sink_ready_percent;
  bit          sink_stop_after_first_beat;
  int          sink_beat;
  logic [127:0] sink_low;
  logic [7:0]  sink_user;
  longint      tones_received;
  longint      tone_cycle [MAX_TONES];
  bit          previous_held;
  logic        previous_last;
  logic [127:0] previous_data;
  logic [7:0]  previous_user;

  function automatic string field_name(input int field);
    localparam string PAIR [6] = '{"0,1", "0,2", "0,3", "1,2", "1,3", "2,3"};
    if (field < 4) return $sformatf("R(%0d,%0d)", field, field);
    if (field < 16) return $sformatf("%s R(%s)", field % 2 == 0 ? "Re" : "Im", PAIR[(field - 4) / 2]);
    return "permutation (tuser)";
  endfunction

  function automatic string tone_label(input expect_t tone);
    if (int'(tone.label_case) < 0) return $sformatf("placeholder for the tone cut at beat %0d", tone.label_tone);
    return $sformatf("case %s tone %0d", case_names[tone.label_case], tone.label_tone);
  endfunction

  function automatic void check_tone(input logic [255:0] word, input logic [7:0] user);
    expect_t     tone;
    logic [15:0] got;
    logic [15:0] want;
    int          wrong;
    if (expected.size() == 0) begin
      fail($sformatf("output tone %0d was not expected (word %h, tuser %h)", tones_received, word, user));
      return;
    end
    tone = expected.pop_front();
    wrong = 0;
    for (int field = 0; field < 16; field++) begin
      got = word[16 * field +: 16];
      want = tone.value[16 * field +: 16];
      if (got !== want && wrong < 4) begin
        fail($sformatf("output tone %0d (%s): %s is %h, expected %h", tones_received, tone_label(tone),
                       field_name(field), got, want));
        wrong++;
      end
    end
    if (user !== tone.value[263:256])
      fail($sformatf("output tone %0d (%s): %s is %h, expected %h", tones_received, tone_label(tone),
                     field_name(16), user, tone.value[263:256]));
  endfunction

  // core reset model, from the pin through the stated synchronizer
  bit     core_reset_request;
  logic   core_stage1;
  logic   core_stage2;
  logic   core_reset_model;
  logic   core_reset_before;
  bit     core_checks;
  int     core_reset_edges;

  // enable model, from the ring side
  logic   enable_model;
  real    enable_fall_ns;

  always @(posedge core_clk) begin
    bit          in_reset;
    bit          sink_reset;
    bit          source_took;
    bit          first_after_reset;
    source_beat_t beat;
    expect_t     tone;

    core_cycle++;
    in_reset = core_reset_model;
    first_after_reset = !core_reset_model && core_reset_before;
    sink_reset = !core_rst_n || !core_stage1 || !core_stage2 || core_reset_model;

    // outputs held low during the internal reset
    if (core_checks) begin
      if (in_reset && smp_s_tready) fail("s_axis_tready is 1 while the core domain is in reset");
      if (in_reset && smp_m_tvalid) fail("m_axis_tvalid is 1 while the core domain is in reset");
      // AXI4-Stream drives TVALID low during reset, so from the first edge that samples the pin low
      if (!core_stage1 && smp_m_tvalid) fail("m_axis_tvalid is 1 after an edge that sampled core_rst_n low");
      if (first_after_reset && s_axis_tvalid && !smp_s_tready && enable_model)
        fail("the beat offered in the first cycle after the core reset was not accepted");
    end

    // channel handshake
    source_took = s_axis_tvalid && smp_s_tready;
    if (source_took) begin
      if (source_queue.size() == 0) fail("bench: a beat was taken from an empty source");
      else begin
        beat = source_queue.pop_front();
        source_accepted++;
        source_beats_since_tone++;
        if (beat.tone_start) begin
          tone_starts_accepted++;
          if (!enable_model && $realtime > enable_fall_ns + 3.5 * period_ns)
            fail($sformatf("a tone started %0.1f ns after CONTROL.enable fell", $realtime - enable_fall_ns));
        end
        if (beat.outcome != 0 && !sink_reset) begin
          tone.value = beat.expect_value;
          tone.label_case = beat.label_case;
          tone.label_tone = beat.label_tone;
          expected.push_back(tone);
          if (beat.outcome == 1) begin
            expect_count[TONES_IN]++;
            expect_count[LAST_TONE] = {19'd0, beat.tone_index};
            last_tone_known = 1'b1;
          end else
            expect_count[FRAMING_ERR]++;
          if (int'(beat.label_case) >= 0) source_last_tone = beat.label_tone;
          source_beats_since_tone = 0;
        end
      end
    end

    // R stream: beats hold until taken, unless the stream's reset is asserted
    if (core_checks && previous_held && !sink_reset) begin
      if (!smp_m_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (smp_m_tlast !== previous_last || smp_m_tdata !== previous_data || smp_m_tuser !== previous_user)
        fail("m_axis beat changed before it was taken");
    end
    previous_held = smp_m_tvalid && !m_axis_tready;
    previous_last = smp_m_tlast;
    previous_data = smp_m_tdata;
    previous_user = smp_m_tuser;

    // R stream handshake
    if (in_reset) begin
      expected.delete();
      sink_beat = 0;
      for (int i = 0; i < 7; i++) expect_count[i] = '0;
      if (!core_reset_before) saturation_counts_known = 1'b1;
      last_tone_known = 1'b1;
    end else if (smp_m_tvalid && m_axis_tready && !sink_reset && core_checks) begin
      if (sink_beat == 0) begin
        if (smp_m_tlast) fail($sformatf("output tone %0d: TLAST on its first beat", tones_received));
        sink_low = smp_m_tdata;
        sink_user = smp_m_tuser;
        sink_beat = 1;
        if (sink_stop_after_first_beat) begin
          sink_mode = SINK_STOP;
          sink_stop_after_first_beat = 1'b0;
        end
      end else begin
        if (!smp_m_tlast) fail($sformatf("output tone %0d: no TLAST on its second beat", tones_received));
        if (smp_m_tuser !== sink_user)
          fail($sformatf("output tone %0d: tuser %h on the second beat, %h on the first", tones_received,
                         smp_m_tuser, sink_user));
        check_tone({smp_m_tdata, sink_low}, sink_user);
        if (tones_received < MAX_TONES) tone_cycle[tones_received] = core_cycle;
        tones_received++;
        expect_count[TONES_OUT]++;
        sink_beat = 0;
      end
    end

    // reset synchronizer model
    core_reset_before = core_reset_model;
    core_reset_model = !core_stage2;
    core_stage2 = core_stage1;
    core_stage1 = core_rst_n;
    if (core_reset_edges < 4) begin
      core_reset_edges++;
      if (core_reset_edges == 4) core_checks = 1'b1;
    end
    -> core_tick;

    // drive inputs after the edge
    #(core_drive_ns);
    core_rst_n = !core_reset_request;
    if (source_clear) begin
      source_queue.delete();
      s_axis_tvalid = 1'b0;
      source_clear = 1'b0;
    end
    if (!(s_axis_tvalid && !source_took && source_queue.size() > 0)) begin
      if (source_run && !core_reset_request && core_stage1 && core_stage2 && !core_reset_model
          && source_queue.size() > 0 && (source_limit < 0 || source_accepted < source_limit)
          && !chance(source_gap_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast = source_queue[0].line[125];
        s_axis_tuser = source_queue[0].line[124:96];
        s_axis_tdata = source_queue[0].line[95:0];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = random32() % 2 == 1;
        s_axis_tuser = 29'(random32());
        s_axis_tdata = {random32(), random32(), random32()};
      end
    end
    case (sink_mode)
      SINK_READY: m_axis_tready = 1'b1;
      SINK_RANDOM: m_axis_tready = chance(sink_ready_percent);
      default: m_axis_tready = 1'b0;
    endcase
  end

  // ring reset model
  bit     ring_reset_request;
  logic   ring_stage1;
  logic   ring_stage2;
  logic   ring_reset_model;
  bit     ring_checks;
  int     ring_reset_edges;

  // ring monitor and driver
  logic [47:0] ring_tx [$];
  logic [47:0] ring_responses [$];
  bit          ring_collect;
  bit          ring_loopback;
  logic [47:0] ring_forward;
  bit          ring_forward_pending;
  bit          ring_expect_valid;
  logic [47:0] ring_expect_data;
  logic [31:0] ring_expect_mask;
  logic [31:0] control_model;
  longint      flits_performed;

  // snapshot checks on streamed counter reads
  localparam int SNAP_OFF = 0;
  localparam int SNAP_CORE_RESET = 1;
  localparam int SNAP_RING_RESET = 2;
  int          snap_mode;
  bit          snap_stream;
  int          snap_next;
  logic [31:0] snap_value [7];
  bit          snap_zero_seen [7];
  bit          snap_reset_started;
  real         snap_change_ns;
  longint      snap_reads;
  logic [7:0]  snap_pending_address [$];

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address == ADDR_STATUS) return 32'h0000_0000;
    if (address >= 8'h03 && address <= 8'h08) return 32'h0000_0000;
    if (address == 8'h09) return 32'hFFFF_E000;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void check_snapshot_read(input logic [47:0] flit, input real performed_ns);
    int          k;
    logic [31:0] value;
    k = int'(flit[39:32]) - 3;
    value = flit[31:0];
    snap_reads++;
    if (value != snap_value[k] && value != 0) begin
      fail($sformatf("%s read %h, neither the value before the reset (%h) nor 0", COUNTER_NAME[k], value,
                     snap_value[k]));
      return;
    end
    if (snap_mode == SNAP_CORE_RESET) begin
      if (!snap_reset_started && value != snap_value[k])
        fail($sformatf("%s read %h before the reset, expected %h", COUNTER_NAME[k], value, snap_value[k]));
      if (snap_zero_seen[k] && value != 0)
        fail($sformatf("%s read %h after it had read 0 following the core reset", COUNTER_NAME[k], value));
      if (snap_reset_started && snap_change_ns > 0.0
          && performed_ns > snap_change_ns + (SNAPSHOT_AGE + 0.5) * RING_PERIOD_NS && value != 0)
        fail($sformatf("%s read %h %0.1f ns after the core reset cleared it", COUNTER_NAME[k], value,
                       performed_ns - snap_change_ns));
      if (value == 0) snap_zero_seen[k] = 1'b1;
    end else if (snap_mode == SNAP_RING_RESET) begin
      if (snap_change_ns > 0.0 && performed_ns > snap_change_ns + (SNAPSHOT_AGE + 0.5) * RING_PERIOD_NS
          && value != snap_value[k])
        fail($sformatf("%s read %h %0.1f ns after the ring reset ended, expected %h", COUNTER_NAME[k], value,
                       performed_ns - snap_change_ns, snap_value[k]));
    end
  endfunction

  always @(posedge ring_clk) begin
    bit          in_reset;
    logic [47:0] flit;
    logic [47:0] seen;
    logic [31:0] data;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] mask;

    ring_cycle++;
    in_reset = ring_reset_model;
    seen = smp_ring_data;

    // compare the flit register with the model
    if (ring_checks) begin
      if (smp_ring_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid is %b, expected %b (ring_out_data %h)", smp_ring_valid, ring_expect_valid, seen));
      else if (!ring_expect_valid && seen !== '0)
        fail($sformatf("ring_out_data is %h while ring_out_valid is 0", seen));
      else if (ring_expect_valid && (seen[47:32] !== ring_expect_data[47:32]
               || (seen[31:0] & ring_expect_mask) !== (ring_expect_data[31:0] & ring_expect_mask)))
        fail($sformatf("ring_out_data is %h, expected %h (data bits %h)", seen, ring_expect_data, ring_expect_mask));
    end

    // collect responses and forwarded requests
    if (smp_ring_valid && seen[42]) begin
      if (snap_mode != SNAP_OFF && snap_pending_address.size() > 0 && !seen[43]
          && seen[39:32] >= 8'h03 && seen[39:32] <= 8'h09) begin
        void'(snap_pending_address.pop_front());
        check_snapshot_read(seen, $realtime - RING_PERIOD_NS);
      end else if (ring_collect)
        ring_responses.push_back(seen);
    end
    ring_forward_pending = ring_loopback && smp_ring_valid && !seen[42];
    ring_forward = seen;

    // model the flit register for the next cycle
    flit = ring_in_data;
    ring_expect_mask = '1;
    if (in_reset || !ring_in_valid) begin
      ring_expect_valid = 1'b0;
      ring_expect_data = '0;
    end else if (flit[42]) begin
      ring_expect_valid = 1'b1;
      ring_expect_data = flit;
    end else if (flit[47:44] != 0) begin
      ring_expect_valid = 1'b1;
      ring_expect_data = {flit[47:44] - 4'd1, flit[43:0]};
    end else begin
      address = flit[39:32];
      data = flit[31:0];
      value = '0;
      mask = register_mask(address);
      if (address == ADDR_ID) value = ID_VALUE;
      else if (address == ADDR_CONTROL) begin
        if (flit[43]) begin
          control_model = {30'd0, data[1:0]};
          if (enable_model && !data[0]) enable_fall_ns = $realtime;
          enable_model = data[0];
        end
        value = control_model;
      end
      ring_expect_valid = 1'b1;
      ring_expect_data = {4'd0, flit[43], 1'b1, 2'b00, address, value};
      ring_expect_mask = mask;
      flits_performed++;
      if (snap_mode != SNAP_OFF && !flit[43] && address >= 8'h03 && address <= 8'h09)
        snap_pending_address.push_back(address);
    end
    if (in_reset) begin
      if (enable_model) enable_fall_ns = $realtime;
      control_model = '0;
      enable_model = 1'b0;
      snap_pending_address.delete();
    end

    // reset synchronizer model
    ring_reset_model = !ring_stage2;
    ring_stage2 = ring_stage1;
    ring_stage1 = ring_rst_n;
    if (ring_reset_edges < 4) begin
      ring_reset_edges++;
      if (ring_reset_edges == 4) ring_checks = 1'b1;
    end
    -> ring_tick;

    // drive the ring after the edge
    #(RING_DRIVE_NS);
    ring_rst_n = !ring_reset_request;
    if (ring_forward_pending) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_forward;
    end else if (ring_tx.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx.pop_front();
    end else if (snap_stream) begin
      ring_in_valid = 1'b1;
      ring_in_data = {4'd0, 1'b0, 1'b0, 2'b00, 8'(8'h03 + snap_next), 32'(random32())};
      snap_next = (snap_next + 1) % 7;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {random32()[15:0], random32()};
    end
  end

  // waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  // One ring access; hop 1 loops the forwarded request back into ring_in.
  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [47:0] response;
    int          waited;
    ring_responses.delete();
    ring_collect = 1'b1;
    ring_loopback = hop > 0;
    ring_tx.push_back({4'(hop), write, 1'b0, 2'b00, address, data});
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(ring_tick);
      waited++;
      if (waited > 4 * hop + 8) begin
        fail($sformatf("no ring response to the %s of address %h at hop %0d", write ? "write" : "read", address, hop));
        ring_collect = 1'b0;
        ring_loopback = 1'b0;
        value = 'x;
        return;
      end
    end
    response = ring_responses.pop_front();
    ring_collect = 1'b0;
    ring_loopback = 1'b0;
    if (response[43] !== write || response[39:32] !== address || response[47:44] !== 4'd0 || response[41:40] !== 2'b00)
      fail($sformatf("ring response %h does not match the request (write %b, address %h)", response, write, address));
    value = response[31:0];
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ring_access(0, 1'b0, address, 32'(random32()), value);
  endtask

  task automatic write_control(input logic [31:0] data);
    logic [31:0] value;
    ring_access(0, 1'b1, ADDR_CONTROL, data, value);
    if (value !== {30'd0, data[1:0]}) fail($sformatf("CONTROL write of %h answered %h", data, value));
  endtask

  // Enable the block and wait until the enable has crossed into the core domain.
  task automatic enable_block();
    write_control(32'h1);
    wait_core(4);
  endtask

  // Compare every counter with the expected values once a fresh snapshot has arrived.
  task automatic check_counters(input string where);
    logic [31:0] value;
    string       note;
    wait_ring(SNAPSHOT_AGE + 3);
    for (int k = 0; k < 7; k++) begin
      read_register(8'(ADDR_TONES_IN + k), value);
      if (k >= GRAM_SAT && k <= PIVOT_CLAMP && !saturation_counts_known) continue;
      if (k == LAST_TONE && !last_tone_known) continue;
      if (value !== expect_count[k])
        fail($sformatf("%s: %s reads %0d (%h), expected %0d (%h)", where, COUNTER_NAME[k], value, value,
                       expect_count[k], expect_count[k]));
    end
    note = saturation_counts_known ? "" : ", saturation counters not compared";
    progress($sformatf("%s: counters %0d in, %0d out, %0d Gram saturated, %0d factor saturated, %0d clamps, %0d framing errors, last tone %0d%s",
                       where, expect_count[0], expect_count[1], expect_count[2], expect_count[3], expect_count[4],
                       expect_count[5], expect_count[6], note));
  endtask

  task automatic check_status(input string where, input logic [1:0] status);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value !== {30'd0, status}) fail($sformatf("%s: STATUS reads %h, expected %h", where, value, status));
  endtask

  // Wait until every queued beat is taken and every expected tone has left.
  task automatic wait_drained(input string where, input int max_cycles);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 || expected.size() != 0 || sink_beat != 0) begin
      @(core_tick);
      waited++;
      if (waited % 4000 == 0)
        progress($sformatf("%s: %0d tones received, %0d in flight, %0d beats to send", where, tones_received,
                           expected.size(), source_queue.size()));
      if (waited > max_cycles) begin
        fail($sformatf("%s: %0d beats not taken and %0d tones not received after %0d cycles", where,
                       source_queue.size(), expected.size(), max_cycles));
        return;
      end
    end
    wait_core(30);
    if (expected.size() != 0) fail($sformatf("%s: bench queue not empty", where));
  endtask

  // Assert a reset pin for the given cycles of its own clock.
  task automatic pulse_core_reset(input int cycles);
    @(core_tick);
    core_reset_request = 1'b1;
    source_clear = 1'b1;
    wait_core(cycles);
    core_reset_request = 1'b0;
  endtask

  task automatic wait_core_reset_done();
    int waited;
    waited = 0;
    while (core_reset_request || !core_stage1 || !core_stage2 || core_reset_model) begin
      @(core_tick);
      if (++waited > 100000) begin
        fail("core reset did not end");
        return;
      end
    end
  endtask

  task automatic wait_ring_reset_done();
    while (ring_reset_request || !ring_stage1 || !ring_stage2 || ring_reset_model) @(ring_tick);
  endtask

  // Start both domains from their resets and enable the block.
  task automatic start_block();
    core_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    wait_ring(4);
    wait_core(8);
    ring_reset_request = 1'b0;
    core_reset_request = 1'b0;
    wait_ring_reset_done();
    wait_core_reset_done();
    reset_tracker();
    clear_expected_counts();
    enable_block();
  endtask

  `include "orinoco_qrd_tb_runs.svh"

  // top-level flow
  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_drive_ns = $floor(period_ns * 200.0) / 1000.0;
    progress($sformatf("test %s, seed %0d, core_clk period %0.3f ns, ring_clk period %0.1f ns", test_name, seed,
                       period_ns, RING_PERIOD_NS));

    // idle inputs
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    smp_s_tready = 1'b0;
    smp_m_tvalid = 1'b0;
    smp_m_tlast = 1'b0;
    smp_m_tdata = '0;
    smp_m_tuser = '0;
    smp_ring_valid = 1'b0;
    smp_ring_data = '0;
    core_cycle = 0;
    ring_cycle = 0;
    case_number = -1;
    case_beats = 0;
    case_tones = 0;
    reset_tracker();
    source_run = 1'b1;
    source_clear = 1'b0;
    source_gap_percent = 0;
    source_limit = -1;
    source_accepted = 0;
    source_last_tone = -1;
    source_beats_since_tone = 0;
    tone_starts_accepted = 0;
    clear_expected_counts();
    sink_mode = SINK_READY;
    sink_ready_percent = 100;
    sink_stop_after_first_beat = 1'b0;
    sink_beat = 0;
    sink_low = '0;
    sink_user = '0;
    tones_received = 0;
    previous_held = 1'b0;
    previous_last = 1'b0;
    previous_data = '0;
    previous_user = '0;
    core_reset_request = 1'b1;
    core_stage1 = 1'b0;
    core_stage2 = 1'b0;
    core_reset_model = 1'b1;
    core_reset_before = 1'b1;
    core_checks = 1'b0;
    core_reset_edges = 0;
    enable_model = 1'b0;
    enable_fall_ns = 0.0;
    ring_reset_request = 1'b1;
    ring_stage1 = 1'b0;
    ring_stage2 = 1'b0;
    ring_reset_model = 1'b1;
    ring_checks = 1'b0;
    ring_reset_edges = 0;
    ring_collect = 1'b0;
    ring_loopback = 1'b0;
    ring_forward = '0;
    ring_forward_pending = 1'b0;
    ring_expect_valid = 1'b0;
    ring_expect_data = '0;
    ring_expect_mask = '0;
    control_model = '0;
    flits_performed = 0;
    snap_mode = SNAP_OFF;
    snap_stream = 1'b0;
    snap_next = 0;
    snap_reset_started = 1'b0;
    snap_change_ns = 0.0;
    snap_reads = 0;
    foreach (snap_value[i]) snap_value[i] = '0;
    foreach (snap_zero_seen[i]) snap_zero_seen[i] = 1'b0;
    watchdog_ns = 200000.0;

    fork
      run_core_clock();
      run_ring_clock();
      run_watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "full": run_full();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "enable": run_enable();
      "ring": run_ring();
      "snapshot": run_snapshot();
`ifdef QRD_COUNTER_DEPOSIT
      "counter_stop": run_counter_stop();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // watchdog, whose limit each run sets first
  task automatic run_watchdog();
    real started;
    started = $realtime;
    while ($realtime - started < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  endtask
endmodule
