// Channel input, Gram array and Gram buffer testbench

`timescale 1ns / 1ps

module front_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 4096;

  // Segment table: first beat, beats, first word, words, accepted, framing errors, saturated, last index
  localparam int SEGMENT_FIELDS = 8;
  localparam int RANDOM_SEGMENT = 0;
  localparam int RATE_SEGMENT = 1;
  localparam int ENABLE_SEGMENT = 2;
  localparam int CUT_SEGMENT = 3;
  localparam int RESTART_SEGMENT = 4;
  localparam int FILL_SEGMENT = 5;
  localparam int SEGMENTS = 6;

  logic         clk = 1'b0;
  logic         rst_n_pin = 1'b0;
  logic         reset;
  logic         reset_early;
  logic         enable = 1'b1;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [95:0]  s_axis_tdata;
  logic [28:0]  s_axis_tuser;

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

  logic         load_valid;
  logic [255:0] load_word;
  logic         load_take = 1'b0;
  logic         buf_idle;

  always #0.5 clk = !clk;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_pin   (rst_n_pin),
    .reset       (reset),
    .reset_early (reset_early)
  );

  stream_in u_stream_in (
    .clk              (clk),
    .reset            (reset),
    .reset_early      (reset_early),
    .enable           (enable),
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

  gram_array u_gram_array (
    .clk              (clk),
    .reset            (reset),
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

  gram_buf u_gram_buf (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_word  (gram_word),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_take  (load_take),
    .buf_idle   (buf_idle)
  );

  // Stimulus and expected results from the reference
  logic [127:0] beats [MAX_BEATS];
  logic [255:0] words [MAX_WORDS];
  logic [31:0]  segments [SEGMENTS * SEGMENT_FIELDS];

  int passed = 0;
  int failed = 0;

  function automatic int field(input int segment, input int index);
    return int'(segments[segment * SEGMENT_FIELDS + index]);
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Beat driver
  int  drive_next = 0;
  int  drive_end = 0;
  int  valid_percent = 100;
  int  beats_taken = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      drive_next <= drive_next + 1;
      beats_taken <= beats_taken + 1;
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (s_axis_tvalid && !(s_axis_tready && !reset) && drive_next < drive_end) begin
      // Hold the offered beat until it is taken
    end else if (drive_next < drive_end && $urandom_range(99) < valid_percent) begin
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  always_comb begin
    s_axis_tdata = beats[drive_next][95:0];
    s_axis_tuser = beats[drive_next][124:96];
    s_axis_tlast = beats[drive_next][125];
  end

  // Word monitor
  int  take_percent = 100;
  int  word_next = 0;
  int  word_end = 0;
  int  words_taken = 0;
  longint first_take = 0;
  longint last_take = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (load_valid && load_take) begin
      if (word_next < word_end)
        check(load_word === words[word_next], $sformatf("word %0d: got %064h expected %064h", word_next, load_word, words[word_next]));
      else
        check(1'b0, $sformatf("unexpected word %064h", load_word));
      if (words_taken == 0)
        first_take <= cycle;
      last_take <= cycle;
      word_next <= word_next + 1;
      words_taken <= words_taken + 1;
    end
  end

  always @(posedge clk) begin
    #0.1;
    load_take <= load_valid && $urandom_range(99) < take_percent;
  end

  // Refill time of the staging register after a take, while words are stored
  int refill_wait = -1;
  int refill_worst = 0;

  always @(posedge clk) begin
    if (reset) begin
      refill_wait <= -1;
    end else if (load_valid && load_take && u_gram_buf.stored != '0) begin
      refill_wait <= 0;
    end else if (refill_wait >= 0) begin
      if (load_valid) begin
        if (refill_wait + 1 > refill_worst)
          refill_worst <= refill_wait + 1;
        refill_wait <= -1;
      end else begin
        refill_wait <= refill_wait + 1;
      end
    end
  end

  // Status pulse counters
  int accepted_count = 0;
  int framing_count = 0;
  int saturated_count = 0;
  int last_index = -1;

  always @(posedge clk) begin
    if (tone_accepted) begin
      accepted_count <= accepted_count + 1;
      last_index <= int'(tone_index);
    end
    if (framing_error)
      framing_count <= framing_count + 1;
    if (gram_saturated)
      saturated_count <= saturated_count + 1;
  end

  // Ready must stay low while the logic behind it is in reset
  logic reset_seen = 1'b0;
  logic release_taken = 1'b0;
  int   reset_releases = 0;

  always @(posedge clk) begin
    if (reset && s_axis_tready)
      check(1'b0, "s_axis_tready high during reset");
    if (reset_seen && !reset) begin
      check(s_axis_tready, "s_axis_tready low in the first cycle after reset");
      release_taken <= s_axis_tvalid && s_axis_tready;
      reset_releases <= reset_releases + 1;
    end
    reset_seen <= reset;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (!(drive_next >= drive_end && !s_axis_tvalid && input_idle && gram_idle && buf_idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    check(waited < limit, "pipeline did not drain");
  endtask

  task automatic start_segment(input int segment, input int valid, input int take);
    #0.2;
    valid_percent = valid;
    take_percent = take;
    drive_next = field(segment, 0);
    drive_end = field(segment, 0) + field(segment, 1);
    word_next = field(segment, 2);
    word_end = field(segment, 2) + field(segment, 3);
    accepted_count = 0;
    framing_count = 0;
    saturated_count = 0;
    words_taken = 0;
  endtask

  task automatic check_counts(input int segment, input string name);
    check(word_next == word_end, $sformatf("%s: %0d of %0d words", name, word_next - field(segment, 2), field(segment, 3)));
    check(accepted_count == field(segment, 4), $sformatf("%s: %0d tones accepted, expected %0d", name, accepted_count, field(segment, 4)));
    check(framing_count == field(segment, 5), $sformatf("%s: %0d framing errors, expected %0d", name, framing_count, field(segment, 5)));
    check(saturated_count == field(segment, 6), $sformatf("%s: %0d saturated tones, expected %0d", name, saturated_count, field(segment, 6)));
    if (field(segment, 4) != 0)
      check(last_index == field(segment, 7), $sformatf("%s: last tone index %0d, expected %0d", name, last_index, field(segment, 7)));
    $display("%s: %0d words, %0d accepted, %0d framing errors, %0d saturated", name, word_next - field(segment, 2),
             accepted_count, framing_count, saturated_count);
  endtask

  // Release the pin and return once the internal reset has fallen
  task automatic release_reset();
    @(posedge clk);
    #0.1;
    rst_n_pin = 1'b1;
    while (reset !== 1'b0)
      @(posedge clk);
  endtask

  initial begin
    int    enable_taken;
    int    enable_errors;
    real   cycles_per_tone;
    int    fill_wait;
    int    burst_start;
    longint latency_start;
    int    fill_taken;
    int    fill_start;

    $readmemh("beats.hex", beats);
    $readmemh("words.hex", words);
    $readmemh("segments.hex", segments);

    // Power-up reset
    wait_cycles(5);
    release_reset();

    // Random traffic with framing errors and backpressure
    $display("segment random: %0d beats", field(RANDOM_SEGMENT, 1));
    start_segment(RANDOM_SEGMENT, 70, 40);
    wait_drained(200000);
    check_counts(RANDOM_SEGMENT, "random");

    // Sustained rate with load_take always high
    $display("segment rate: %0d beats", field(RATE_SEGMENT, 1));
    start_segment(RATE_SEGMENT, 100, 100);
    burst_start = beats_taken;
    while (beats_taken == burst_start)
      @(posedge clk);
    // The loop leaves one edge after the first beat, so the fourth beat is two edges on
    latency_start = cycle + 2;
    wait_cycles(11);
    check(beats_taken - burst_start == 12, $sformatf("burst: %0d beats in the first 12 cycles, expected 12", beats_taken - burst_start));
    while (!load_valid)
      @(posedge clk);
    $display("rate: last beat of the first tone to load_valid in %0d cycles", cycle - 1 - latency_start);
    wait_drained(200000);
    check_counts(RATE_SEGMENT, "rate");
    cycles_per_tone = real'(last_take - first_take) / real'(words_taken - 1);
    $display("rate: %0d tones in %0d cycles, %0.2f cycles a tone", words_taken, last_take - first_take, cycles_per_tone);
    check(cycles_per_tone <= 10.0, $sformatf("rate %0.2f cycles a tone exceeds 10", cycles_per_tone));

    // Enable gates acceptance at tone boundaries only
    $display("segment enable");
    enable = 1'b0;
    wait_cycles(4);
    start_segment(ENABLE_SEGMENT, 100, 100);
    enable_taken = beats_taken;
    wait_cycles(20);
    check(beats_taken == enable_taken, "beat accepted while disabled at a tone boundary");
    enable = 1'b1;
    while (beats_taken < enable_taken + 2)
      @(posedge clk);
    #0.1;
    enable = 1'b0;
    wait_cycles(30);
    check(beats_taken == enable_taken + 4, $sformatf("disabled mid-tone: %0d beats taken, expected 4", beats_taken - enable_taken));
    enable_errors = 0;
    repeat (20) begin
      @(posedge clk);
      if (s_axis_tready)
        enable_errors++;
    end
    check(enable_errors == 0, "s_axis_tready high at a tone boundary while disabled");
    enable = 1'b1;
    wait_drained(20000);
    check_counts(ENABLE_SEGMENT, "enable");

    // Reset in mid-traffic, then a beat offered across the release
    $display("segment reset");
    start_segment(CUT_SEGMENT, 100, 0);
    wait_cycles(40);
    check(!input_idle && !buf_idle, "reset segment not in flight when the reset is applied");
    #0.1;
    rst_n_pin = 1'b0;
    while (reset !== 1'b1)
      @(posedge clk);
    // Offer the first beat of the next segment from before the release
    start_segment(RESTART_SEGMENT, 100, 60);
    wait_cycles(4);
    check(input_idle && gram_idle && buf_idle, "state not cleared by the reset");
    release_reset();
    @(posedge clk);
    #0.1;
    check(release_taken, "beat offered across the release not accepted in the first cycle after reset");
    wait_drained(200000);
    check_counts(RESTART_SEGMENT, "restart");
    check(reset_releases == 2, $sformatf("%0d reset releases seen, expected 2", reset_releases));

    // Hold load_take low until the buffer and everything in front of it is full
    $display("segment fill");
    start_segment(FILL_SEGMENT, 100, 0);
    fill_start = beats_taken;
    fill_wait = 0;
    while (gram_ready && fill_wait < 10000) begin
      @(posedge clk);
      fill_wait++;
    end
    check(!gram_ready, "gram_ready never fell");
    wait_cycles(100);
    fill_taken = beats_taken;
    wait_cycles(50);
    check(beats_taken == fill_taken && !s_axis_tready, "input not stopped with the buffer full");
    check(u_gram_buf.stored == 9'd256 && load_valid, "buffer not holding 256 tones plus the staged one");
    $display("fill: stopped after %0d tones in the buffer, %0d beats taken", u_gram_buf.stored, beats_taken - fill_start);
    take_percent = 50;
    wait_drained(200000);
    check_counts(FILL_SEGMENT, "fill");

    // The factorization needs the next word within 7 cycles of a take
    $display("refill: next word staged at most %0d cycles after a take", refill_worst);
    check(refill_worst > 0 && refill_worst <= 7, $sformatf("refill takes %0d cycles, limit 7", refill_worst));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
