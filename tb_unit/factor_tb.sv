// Factor unit testbench

`timescale 1ns/1ps

module factor_tb;

  parameter int CONTEXTS = 6;

  localparam int MAX_TONES = 4096;
  localparam int MAX_CYCLES = 200000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         load_valid = 1'b0;
  logic [255:0] load_word;
  logic         load_take;
  logic         r_reserve;
  logic         r_space = 1'b1;
  logic         r_write;
  logic [255:0] r_word;
  logic         pivot_clamp;
  logic         factor_saturated;
  logic         factor_idle;

  always #0.5 clk = ~clk;

  factor #(
    .CONTEXTS (CONTEXTS)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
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

  // Vectors: Gram word, expected R word, saturated flag, replaced pivots
  logic [255:0] gram [MAX_TONES];
  logic [255:0] expected [MAX_TONES];
  int           expected_saturated [MAX_TONES];
  int           expected_clamps [MAX_TONES];
  int           tones;
  int           clamps_total;
  int           saturated_total;

  string mode;
  string vector_file;
  int    seed;
  int    corrupt;

  initial begin
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "factor_tb: +vectors= missing");
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    file = $fopen(vector_file, "r");
    if (file == 0) $fatal(1, "factor_tb: cannot open %s", vector_file);
    tones = 0;
    clamps_total = 0;
    saturated_total = 0;
    while (!$feof(file) && tones < MAX_TONES) begin
      fields = $fscanf(file, "%h %h %d %d\n", gram[tones], expected[tones],
                       expected_saturated[tones], expected_clamps[tones]);
      if (fields == 4) begin
        clamps_total += expected_clamps[tones];
        saturated_total += expected_saturated[tones];
        tones++;
      end else if (fields > 0) begin
        $fatal(1, "factor_tb: unparsed vector line after tone %0d", tones);
      end
    end
    $fclose(file);
    if (tones == 0) $fatal(1, "factor_tb: no vectors in %s", vector_file);
    if (corrupt != 0) expected[tones / 2][64 + 7] = ~expected[tones / 2][64 + 7];
    $display("factor_tb: CONTEXTS=%0d mode=%s tones=%0d clamps=%0d saturated=%0d",
             CONTEXTS, mode, tones, clamps_total, saturated_total);
  end

  // Gram buffer: one idle cycle after every take, random gaps in random mode
  int next_load;
  int refill;

  assign load_word = gram[next_load < tones ? next_load : 0];

  always @(posedge clk) begin
    if (reset) begin
      next_load <= 0;
      load_valid <= 1'b0;
      refill <= 0;
    end else if (load_valid && load_take) begin
      next_load <= next_load + 1;
      load_valid <= 1'b0;
      refill <= mode == "random" ? $urandom_range(3, 0) : 0;
    end else if (!load_valid) begin
      if (refill > 0)
        refill <= refill - 1;
      else if (next_load < tones && !(mode == "random" && $urandom_range(9, 0) == 0))
        load_valid <= 1'b1;
    end
  end

  // R buffer space: random toggles, or one long stall that every context drains through
  int cycle;

  always @(posedge clk) begin
    if (reset)
      r_space <= 1'b1;
    else if (mode == "random")
      r_space <= $urandom_range(7, 0) != 0 ? r_space : ~r_space;
    else if (mode == "stall")
      r_space <= !(cycle >= 3000 && cycle < 3700);
    else
      r_space <= 1'b1;
  end

  // Check every R word in order
  int  next_out;
  int  errors;
  int  clamps_seen;
  int  in_flight;
  int  first_time;
  int  last_time;
  int  timed_tones;
  logic r_space_before;

  always @(posedge clk) begin
    if (reset) begin
      next_out <= 0;
      clamps_seen <= 0;
      in_flight <= 0;
      cycle <= 0;
      r_space_before <= 1'b1;
    end else begin
      cycle <= cycle + 1;
      r_space_before <= r_space;
      if (pivot_clamp)
        clamps_seen <= clamps_seen + 1;
      if (load_take && !load_valid) begin
        $display("ERROR: load_take without load_valid at cycle %0d", cycle);
        errors++;
      end
      if (r_reserve != load_take) begin
        $display("ERROR: r_reserve and load_take differ at cycle %0d", cycle);
        errors++;
      end
      if (r_reserve && !r_space_before) begin
        $display("ERROR: r_reserve without r_space at cycle %0d", cycle);
        errors++;
      end
      if (factor_idle != (in_flight == 0)) begin
        $display("ERROR: factor_idle %0b with %0d tones in flight at cycle %0d", factor_idle, in_flight, cycle);
        errors++;
      end
      in_flight <= in_flight + int'(r_reserve) - int'(r_write);
      if (factor_saturated && !r_write) begin
        $display("ERROR: factor_saturated without r_write at cycle %0d", cycle);
        errors++;
      end
      if (r_write) begin
        if (next_out >= tones) begin
          $display("ERROR: R word beyond the last tone at cycle %0d", cycle);
          errors++;
        end else begin
          if (r_word !== expected[next_out]) begin
            $display("ERROR: tone %0d R word\n  got      %064h\n  expected %064h", next_out, r_word, expected[next_out]);
            errors++;
          end
          if (int'(factor_saturated) != expected_saturated[next_out]) begin
            $display("ERROR: tone %0d saturated %0b, expected %0d", next_out, factor_saturated, expected_saturated[next_out]);
            errors++;
          end
        end
        if (next_out == 2 * CONTEXTS) first_time <= cycle;
        last_time <= cycle;
        timed_tones <= next_out - 2 * CONTEXTS;
        next_out <= next_out + 1;
        if ((next_out + 1) % 200 == 0) $display("factor_tb: %0d tones checked at cycle %0d", next_out + 1, cycle);
      end
    end
  end

  // Run to the last tone and report
  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    wait (tones > 0);
    while (next_out < tones && cycle < MAX_CYCLES) @(posedge clk);
    repeat (40) @(posedge clk);
    if (next_out < tones) begin
      $display("ERROR: %0d of %0d R words after %0d cycles", next_out, tones, cycle);
      errors++;
    end
    if (clamps_seen != clamps_total) begin
      $display("ERROR: %0d pivot_clamp pulses, expected %0d", clamps_seen, clamps_total);
      errors++;
    end
    if (!factor_idle) begin
      $display("ERROR: factor_idle low after the last tone");
      errors++;
    end
    if (timed_tones > 0)
      $display("RATE cycles_per_tone %0.2f over %0d tones", real'(last_time - first_time) / real'(timed_tones), timed_tones);
    $display("RESULT tones=%0d errors=%0d", next_out, errors);
    $finish;
  end

endmodule
