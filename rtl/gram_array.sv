// Gram matrix array

module gram_array (
  input  logic         clk,
  input  logic         reset,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [383:0] tone_h,
  input  logic [15:0]  tone_noise,
  input  logic         tone_placeholder,

  output logic         gram_valid,
  input  logic         gram_ready,
  output logic [255:0] gram_word,
  output logic         gram_saturated,
  output logic         gram_idle
);

  localparam int ENTRIES = 10;
  localparam int PRODUCT_WIDTH = 25;
  localparam int ROW_WIDTH = 18;
  localparam logic signed [15:0] LIMIT = 16'sd32767;

  typedef logic [PRODUCT_WIDTH-1:0] product_t;
  typedef logic [5:0][PRODUCT_WIDTH-1:0] booth_rows_t;
  typedef logic [12:0][PRODUCT_WIDTH-1:0] tree_rows_t;

  typedef struct packed {
    product_t sum;
    product_t carry;
  } carry_save_t;

  // Radix-4 Booth rows of a * b. Each row keeps 13 bits with its sign bit
  // inverted, and the constant SIGN_CORRECTION replaces the sign extension.
  // The negation bit of row j sits in the empty low bits of row j + 1, which
  // leaves only the last one (b[11] ^ negate) to the caller.
  function automatic booth_rows_t booth_rows(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic        negate
  );
    booth_rows_t rows;
    product_t    row;
    logic [12:0] b_ext;
    logic [12:0] magnitude;
    logic        one;
    logic        two;
    logic        minus;
    logic        carry_in;
    b_ext = {b, 1'b0};
    carry_in = 1'b0;
    for (int j = 0; j < 6; j++) begin
      one = b_ext[2*j+1] ^ b_ext[2*j];
      two = (b_ext[2*j+2] & !b_ext[2*j+1] & !b_ext[2*j]) | (!b_ext[2*j+2] & b_ext[2*j+1] & b_ext[2*j]);
      minus = b_ext[2*j+2] ^ negate;
      if (one)
        magnitude = {a[11], a};
      else if (two)
        magnitude = {a, 1'b0};
      else
        magnitude = '0;
      if (minus)
        magnitude = ~magnitude;
      row = product_t'({!magnitude[12], magnitude[11:0]}) << (2 * j);
      if (j > 0)
        row = row | (product_t'(carry_in) << (2 * j - 2));
      rows[j] = row;
      carry_in = minus;
    end
    return rows;
  endfunction

  // Sum of -2^12 over the six rows of both products
  function automatic product_t sign_correction();
    product_t total;
    total = '0;
    for (int j = 0; j < 6; j++)
      total = total - (product_t'(2) << (12 + 2 * j));
    return total;
  endfunction

  localparam product_t SIGN_CORRECTION = sign_correction();

  // Reduce a1 * b1 +/- a2 * b2 + 64 to carry-save form. The 64 is the rounding
  // constant of the next stage, added here where it costs no adder level.
  function automatic carry_save_t product_pair(
    input logic [11:0] a1,
    input logic [11:0] b1,
    input logic [11:0] a2,
    input logic [11:0] b2,
    input logic        subtract
  );
    carry_save_t result;
    tree_rows_t  rows;
    tree_rows_t  next_rows;
    booth_rows_t first;
    booth_rows_t second;
    logic        first_negation;
    logic        second_negation;
    int          count;
    int          next_count;
    first = booth_rows(a1, b1, 1'b0);
    second = booth_rows(a2, b2, subtract);
    first_negation = b1[11];
    second_negation = b2[11] ^ subtract;
    for (int j = 0; j < 6; j++) begin
      rows[j] = first[j];
      rows[6+j] = second[j];
    end
    rows[12] = SIGN_CORRECTION | product_t'(64);
    rows[12][11] = first_negation & second_negation;
    rows[12][10] = first_negation ^ second_negation;
    count = 13;
    next_rows = '0;
    while (count > 2) begin
      next_count = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        next_rows[next_count] = rows[k] ^ rows[k+1] ^ rows[k+2];
        next_rows[next_count+1] = ((rows[k] & rows[k+1]) | (rows[k] & rows[k+2]) | (rows[k+1] & rows[k+2])) << 1;
        next_count += 2;
      end
      for (int k = (count / 3) * 3; k < count; k++) begin
        next_rows[next_count] = rows[k];
        next_count += 1;
      end
      rows = next_rows;
      count = next_count;
    end
    result.sum = rows[0];
    result.carry = rows[1];
    return result;
  endfunction

  function automatic logic signed [15:0] clamp(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return LIMIT;
    else if (value < -19'sd32767)
      return -LIMIT;
    else
      return value[15:0];
  endfunction

  function automatic logic clamped(input logic signed [18:0] value);
    return (value > 19'sd32767) || (value < -19'sd32767);
  endfunction

  // Operand columns of each entry
  function automatic logic [1:0] left_column(input logic [3:0] entry);
    case (entry)
      4'd1, 4'd7, 4'd8: return 2'd1;
      4'd2, 4'd9:       return 2'd2;
      4'd3:             return 2'd3;
      default:          return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] right_column(input logic [3:0] entry);
    case (entry)
      4'd1, 4'd4:       return 2'd1;
      4'd2, 4'd5, 4'd7: return 2'd2;
      4'd3, 4'd6, 4'd8, 4'd9: return 2'd3;
      default:          return 2'd0;
    endcase
  endfunction

  // Tone register and issue control
  logic [383:0] tone_q;
  logic [15:0]  noise_q;
  logic         placeholder_q;
  logic         issuing;
  logic [3:0]   issue_entry;
  logic [1:0]   tones_in_flight;
  logic         assembly_done;
  logic         take_tone;
  logic         issue_last;
  logic         move_word;

  assign issue_last = issuing && issue_entry == 4'(ENTRIES - 1);
  assign move_word = assembly_done && (!gram_valid || gram_ready);

  // Accept a tone only if its word can always leave the assembly register
  assign tone_ready = (!issuing || issue_last) && (2'(tones_in_flight) + 2'(gram_valid) <= 2'd1);
  assign take_tone = tone_valid && tone_ready;

  always_ff @(posedge clk) begin
    if (take_tone) begin
      tone_q <= tone_h;
      noise_q <= tone_noise;
      placeholder_q <= tone_placeholder;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_entry <= '0;
    end else if (take_tone) begin
      issuing <= 1'b1;
      issue_entry <= '0;
    end else if (issue_last) begin
      issuing <= 1'b0;
    end else if (issuing) begin
      issue_entry <= issue_entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      tones_in_flight <= '0;
    else
      tones_in_flight <= tones_in_flight + 2'(take_tone) - 2'(move_word);
  end

  // Stage 0: select the operand columns
  logic         operand_valid;
  logic [3:0]   operand_entry;
  logic         operand_placeholder;
  logic [23:0]  left_operand [4];
  logic [23:0]  right_operand [4];

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= issuing;
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      operand_entry <= issue_entry;
      operand_placeholder <= placeholder_q;
    end
  end

  // Hold the operands of a placeholder tone to avoid switching the products
  always_ff @(posedge clk) begin
    if (issuing && !placeholder_q) begin
      for (int r = 0; r < 4; r++) begin
        left_operand[r] <= tone_q[96*r + 24*left_column(issue_entry) +: 24];
        right_operand[r] <= tone_q[96*r + 24*right_column(issue_entry) +: 24];
      end
    end
  end

  // Stage 1: products in carry-save form
  logic         product_valid;
  logic [3:0]   product_entry;
  logic         product_placeholder;
  product_t     real_sum [4];
  product_t     real_carry [4];
  product_t     imag_sum [4];
  product_t     imag_carry [4];

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_entry <= operand_entry;
      product_placeholder <= operand_placeholder;
    end
  end

  // Form conj(left) * right of every row
  product_t real_sum_next [4];
  product_t real_carry_next [4];
  product_t imag_sum_next [4];
  product_t imag_carry_next [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      {real_sum_next[r], real_carry_next[r]} = product_pair(left_operand[r][11:0], right_operand[r][11:0],
                                                            left_operand[r][23:12], right_operand[r][23:12], 1'b0);
      {imag_sum_next[r], imag_carry_next[r]} = product_pair(left_operand[r][11:0], right_operand[r][23:12],
                                                            left_operand[r][23:12], right_operand[r][11:0], 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid && !operand_placeholder) begin
      for (int r = 0; r < 4; r++) begin
        real_sum[r] <= real_sum_next[r];
        real_carry[r] <= real_carry_next[r];
        imag_sum[r] <= imag_sum_next[r];
        imag_carry[r] <= imag_carry_next[r];
      end
    end
  end

  // Stage 2: resolve and round each row to 9 fractional bits
  logic                        row_valid;
  logic [3:0]                  row_entry;
  logic                        row_placeholder;
  logic signed [ROW_WIDTH-1:0] real_row [4];
  logic signed [ROW_WIDTH-1:0] imag_row [4];

  function automatic logic signed [ROW_WIDTH-1:0] round_row(input product_t sum, input product_t carry);
    product_t total;
    total = sum + carry;
    return ROW_WIDTH'($signed(total) >>> 7);
  endfunction

  always_ff @(posedge clk) begin
    if (reset)
      row_valid <= 1'b0;
    else
      row_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      row_entry <= product_entry;
      row_placeholder <= product_placeholder;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !product_placeholder) begin
      for (int r = 0; r < 4; r++) begin
        real_row[r] <= round_row(real_sum[r], real_carry[r]);
        imag_row[r] <= round_row(imag_sum[r], imag_carry[r]);
      end
    end
  end

  // Stage 3: rows 0+1 and 2+3
  logic               pair_valid;
  logic [3:0]         pair_entry;
  logic               pair_placeholder;
  logic               pair_saturated;
  logic signed [15:0] real_pair [2];
  logic signed [15:0] imag_pair [2];
  logic signed [18:0] real_pair_sum [2];
  logic signed [18:0] imag_pair_sum [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      real_pair_sum[p] = 19'(real_row[2*p]) + 19'(real_row[2*p+1]);
      imag_pair_sum[p] = 19'(imag_row[2*p]) + 19'(imag_row[2*p+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pair_valid <= 1'b0;
    else
      pair_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      pair_entry <= row_entry;
      pair_placeholder <= row_placeholder;
      pair_saturated <= !row_placeholder && (clamped(real_pair_sum[0]) || clamped(real_pair_sum[1]) ||
                                             clamped(imag_pair_sum[0]) || clamped(imag_pair_sum[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && !row_placeholder) begin
      for (int p = 0; p < 2; p++) begin
        real_pair[p] <= clamp(real_pair_sum[p]);
        imag_pair[p] <= clamp(imag_pair_sum[p]);
      end
    end
  end

  // Stage 4: sum of the pairs
  logic               total_valid;
  logic [3:0]         total_entry;
  logic               total_placeholder;
  logic               total_saturated;
  logic signed [15:0] real_total;
  logic signed [15:0] imag_total;
  logic signed [18:0] real_total_sum;
  logic signed [18:0] imag_total_sum;

  assign real_total_sum = 19'(real_pair[0]) + 19'(real_pair[1]);
  assign imag_total_sum = 19'(imag_pair[0]) + 19'(imag_pair[1]);

  always_ff @(posedge clk) begin
    if (reset)
      total_valid <= 1'b0;
    else
      total_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      total_entry <= pair_entry;
      total_placeholder <= pair_placeholder;
      total_saturated <= pair_saturated || (!pair_placeholder && (clamped(real_total_sum) || clamped(imag_total_sum)));
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !pair_placeholder) begin
      real_total <= clamp(real_total_sum);
      imag_total <= clamp(imag_total_sum);
    end
  end

  // Stage 5: noise on the diagonal, then the word assembly
  logic [255:0]       assembly_word;
  logic               assembly_saturated;
  logic               assembly_placeholder;
  logic               entry_diagonal;
  logic               entry_saturated;
  logic signed [18:0] diagonal_sum;
  logic [31:0]        entry_field;

  // The diagonal entries leave stage 4 before the next tone can load noise_q
  assign entry_diagonal = total_entry < 4'd4;
  assign diagonal_sum = 19'(real_total) + 19'($signed({1'b0, noise_q}));
  assign entry_saturated = total_saturated || (entry_diagonal && !total_placeholder && clamped(diagonal_sum));

  always_comb begin
    if (total_placeholder)
      entry_field = (total_entry == 4'd0) ? 32'h0000_8000 : 32'h0;
    else if (entry_diagonal)
      entry_field = {16'h0, clamp(diagonal_sum)};
    else
      entry_field = {imag_total, real_total};
  end

  // Write each field through a constant select. A variable part-select here
  // becomes a shift by a negative amount in the Yosys netlist, and Verilator
  // evaluates that netlist wrongly.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++)
      if (total_valid && total_entry == 4'(e))
        assembly_word[16*e +: 16] <= entry_field[15:0];
    for (int e = 4; e < ENTRIES; e++)
      if (total_valid && total_entry == 4'(e))
        assembly_word[64 + 32*(e - 4) +: 32] <= entry_field;
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      assembly_placeholder <= total_placeholder;
      if (total_entry == 4'd0)
        assembly_saturated <= entry_saturated;
      else
        assembly_saturated <= assembly_saturated || entry_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      assembly_done <= 1'b0;
    else if (total_valid && total_entry == 4'(ENTRIES - 1))
      assembly_done <= 1'b1;
    else if (move_word)
      assembly_done <= 1'b0;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (move_word)
      gram_word <= assembly_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gram_valid <= 1'b0;
      gram_saturated <= 1'b0;
    end else begin
      gram_valid <= move_word || (gram_valid && !gram_ready);
      gram_saturated <= move_word && assembly_saturated && !assembly_placeholder;
    end
  end

  assign gram_idle = !issuing && tones_in_flight == '0 && !gram_valid;

  // Checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(assembly_done && total_valid && !move_word))
        else $error("gram_array: finished word overwritten");
      assert (tones_in_flight != 2'd3)
        else $error("gram_array: tones in flight out of range");
      assert (!(move_word && tones_in_flight == '0))
        else $error("gram_array: word moved with no tone in flight");
      assert (!(take_tone && ((operand_valid && operand_entry < 4'd4) || (product_valid && product_entry < 4'd4) ||
                              (row_valid && row_entry < 4'd4) || (pair_valid && pair_entry < 4'd4) ||
                              (total_valid && total_entry < 4'd4))))
        else $error("gram_array: noise replaced before the diagonal entries used it");
    end
  end
`endif

endmodule
