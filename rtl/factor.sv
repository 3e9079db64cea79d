// Sorted QR factorization

module factor #(
  parameter int CONTEXTS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic [255:0] load_word,
  output logic         load_take,

  output logic         r_reserve,
  input  logic         r_space,
  output logic         r_write,
  output logic [255:0] r_word,

  output logic         pivot_clamp,
  output logic         factor_saturated,
  output logic         factor_idle
);

  // Reservation table. Every access is given as the cycle of its step, counted from the
  // pivot-state read (cycle 0), and the port it uses. A context issues a step every frame
  // of 20 cycles at its own offset, and context c is in step (frame - c) mod 4 while busy.
  localparam int FRAME = 20;
  localparam int LAST_STAGE = 23;

  localparam int LANE_READ = 9;                                    // lane j on read port j+1
  localparam int OLD_READ_1 = 14;                                  // read port 1
  localparam int ROW_WRITE_2 = 15;                                 // write port 1
  localparam int PAIR_ISSUE_1 = 15;                                // result on write port 0
  localparam int UPDATE_LATENCY = 3;
  localparam int STATE_REREAD = 14;
  localparam int STATE_WRITE = 18;
  localparam int DECIDE = 15;
  localparam int ASSEMBLY_FIRST = 12;
  localparam int ASSEMBLY_LAST = 19;

  // Per-item cycles of the table
  function automatic int old_read_0(int pair);                     // read port 0
    return 14 + pair;
  endfunction

  function automatic int unload_read(int field);
    case (field)
      0:       return 12;
      1, 2, 3: return 13;
      default: return 14;
    endcase
  endfunction

  function automatic int unload_port(int field);
    case (field)
      0:       return 0;
      1, 4:    return 1;
      2, 5:    return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int row_write_0(int lane);                    // write port 0
    return 14 + lane;
  endfunction

  function automatic int row_write_1(int lane);                    // write ports 0, 1
    return lane == 0 ? 14 : 17;
  endfunction

  function automatic int pair_issue_0(int pair);                   // result on write port 0
    return 15 + pair;
  endfunction

  function automatic int load_write(int n);                        // write port 1
    return n < 2 ? 17 + n : 18 + n;
  endfunction

  // Offsets in the frame. They keep the table within its ports at 6, 7 and 8 contexts, and
  // tone starts at least 8 cycles apart, so one load register and one R word register serve.
  function automatic int offset(int c);
    case (c)
      0:       return 7;
      1:       return 8;
      2:       return 9;
      3:       return CONTEXTS == 8 ? 6 : 19;
      4:       return 16;
      5:       return 17;
      6:       return 18;
      default: return 19;
    endcase
  endfunction

  function automatic logic [2:0] slot_of(logic [1:0] a, logic [1:0] b);
    logic [1:0] low;
    logic [1:0] high;
    low = a < b ? a : b;
    high = a < b ? b : a;
    if (low == 2'd0)
      return 3'(high) - 3'd1;
    else if (low == 2'd1)
      return 3'(high) + 3'd1;
    else
      return 3'd5;
  endfunction

  function automatic logic [1:0] column(logic [7:0] perm, int position);
    return perm[2*position +: 2];
  endfunction

  function automatic logic [1:0] lane_column(logic [7:0] perm, logic [1:0] step, int lane);
    return perm[2*(int'(step) + 1 + lane) +: 2];
  endfunction

  function automatic logic lane_valid(logic [1:0] step, int lane);
    return int'(step) + lane < 3;
  endfunction

  initial begin
    assert (CONTEXTS >= 6 && CONTEXTS <= 8)
      else $fatal(1, "factor: CONTEXTS must be 6, 7 or 8");
  end

  // Frame counter
  logic [4:0] frame_cycle;
  logic [1:0] frame;
  logic [4:0] next_cycle;
  logic [1:0] next_frame;

  assign next_cycle = frame_cycle == 5'(FRAME - 1) ? 5'd0 : frame_cycle + 5'd1;
  assign next_frame = frame_cycle == 5'(FRAME - 1) ? frame + 2'd1 : frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_cycle <= '0;
      frame <= '0;
    end else begin
      frame_cycle <= next_cycle;
      frame <= next_frame;
    end
  end

  // Pick the context that reads its pivot state in the next cycle
  logic       issue;
  logic [2:0] issue_context;
  logic [1:0] issue_step;

  always_comb begin
    issue = 1'b0;
    issue_context = '0;
    issue_step = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (next_cycle == 5'(offset(c))) begin
        issue = 1'b1;
        issue_context = 3'(c);
        issue_step = next_frame - 2'(c);
      end
    end
  end

  // Step control pipeline, index = cycle of the step
  logic                      state_active;
  logic                      state_placeholder;
  logic [1:0]                select_column;
  logic [7:0]                select_perm;
  logic [15:0]               select_pivot;
  logic                      select_clamped;
  logic                      stage_issue [LAST_STAGE+1];
  logic [2:0]                stage_context [LAST_STAGE+1];
  logic [1:0]                stage_step [LAST_STAGE+1];
  logic                      stage_busy [LAST_STAGE+1];
  logic                      stage_placeholder [LAST_STAGE+1];
  logic                      stage_start [LAST_STAGE+1];
  logic [7:0]                stage_perm [21];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t <= LAST_STAGE; t++) begin
        stage_issue[t] <= 1'b0;
        stage_busy[t] <= 1'b0;
        stage_start[t] <= 1'b0;
      end
    end else begin
      stage_issue[0] <= issue;
      for (int t = 1; t <= LAST_STAGE; t++) begin
        stage_issue[t] <= stage_issue[t-1];
      end
      stage_busy[0] <= 1'b0;
      stage_busy[1] <= 1'b0;
      stage_busy[2] <= stage_issue[1] && state_active;
      for (int t = 3; t <= LAST_STAGE; t++) begin
        stage_busy[t] <= stage_busy[t-1];
      end
      stage_start[DECIDE+1] <= stage_issue[DECIDE] && stage_step[DECIDE] == 2'd3 && load_valid && r_space;
      for (int t = DECIDE + 2; t <= LAST_STAGE; t++) begin
        stage_start[t] <= stage_start[t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_context[0] <= issue_context;
    stage_step[0] <= issue_step;
    for (int t = 1; t <= LAST_STAGE; t++) begin
      stage_context[t] <= stage_context[t-1];
      stage_step[t] <= stage_step[t-1];
    end
    stage_placeholder[2] <= state_placeholder;
    for (int t = 3; t <= LAST_STAGE; t++) begin
      stage_placeholder[t] <= stage_placeholder[t-1];
    end
    stage_perm[2] <= select_perm;
    for (int t = 3; t <= 20; t++) begin
      stage_perm[t] <= stage_perm[t-1];
    end
  end

  // Register file
  logic [3:0]       read_request;
  logic [3:0][2:0]  read_context;
  logic [3:0][2:0]  read_slot;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] read_operand;
  logic [1:0]       write_enable;
  logic [1:0][2:0]  write_context;
  logic [1:0][2:0]  write_slot;
  logic [1:0][31:0] write_data;
  logic             state_read;
  logic [2:0]       state_context;
  logic [75:0]      state_read_data;
  logic [75:0]      state_operand;
  logic             state_write_enable;
  logic [2:0]       state_write_context;
  logic [75:0]      state_write_data;

  ctx_rf #(
    .CONTEXTS (CONTEXTS)
  ) u_ctx_rf (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .read_enable         (read_request),
    .read_context        (read_context),
    .read_slot           (read_slot),
    .read_data           (read_data),
    .write_enable        (write_enable),
    .write_context       (write_context),
    .write_slot          (write_slot),
    .write_data          (write_data),
    .state_read_enable   (state_read),
    .state_read_context  (state_context),
    .state_read_data     (state_read_data),
    .state_write_enable  (state_write_enable),
    .state_write_context (state_write_context),
    .state_write_data    (state_write_data)
  );

  // Pivot-state fields
  localparam int STATE_PERM = 64;
  localparam int STATE_STEP = 72;
  localparam int STATE_ACTIVE = 74;
  localparam int STATE_PLACEHOLDER = 75;
  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;

  assign state_active = state_operand[STATE_ACTIVE];
  assign state_placeholder = state_operand[STATE_PLACEHOLDER];

  // Address the pivot state at cycle 0 and again at the re-read
  // The register file holds the address, so it is given one cycle ahead of the read.
  logic state_reread;

  assign state_reread = stage_busy[STATE_REREAD-1];
  assign state_read = issue || state_reread;
  assign state_context = issue ? issue_context : stage_context[STATE_REREAD-1];

  // Capture the operands of every port every cycle
  always_ff @(posedge clk) begin
    state_operand <= state_read_data;
    read_operand <= read_data;
  end

  // Cycle 1: select the pivot

  pivot_select u_pivot_select (
    .diag         (state_operand[63:0]),
    .perm         (state_operand[STATE_PERM +: 8]),
    .step         (stage_step[1]),
    .pivot_column (select_column),
    .new_perm     (select_perm),
    .pivot        (select_pivot),
    .clamped      (select_clamped)
  );

  always_ff @(posedge clk) begin
    if (reset)
      pivot_clamp <= 1'b0;
    else
      pivot_clamp <= stage_issue[1] && state_active && !state_placeholder && select_clamped;
  end

  // Cycles 2 to 10: inverse root, pivot held for the row scaling
  logic [15:0] pivot_delay [2:11];
  logic [16:0] root;
  logic [4:0]  root_shift;

  always_ff @(posedge clk) begin
    pivot_delay[2] <= select_pivot;
    for (int t = 3; t <= 11; t++) begin
      pivot_delay[t] <= pivot_delay[t-1];
    end
  end

  inv_sqrt u_inv_sqrt (
    .clk   (clk),
    .d     (pivot_delay[2]),
    .y1    (root),
    .shift (root_shift)
  );

  // Entry read ports, addressed one cycle ahead of the read
  // A port without a request keeps its address in the register file.
  always_comb begin
    read_request = '0;
    read_context = '0;
    read_slot = '0;

    // Pivot row, lane j on port j+1
    for (int lane = 0; lane < 3; lane++) begin
      if (stage_busy[LANE_READ-1] && stage_step[LANE_READ-1] != 2'd3
          && lane_valid(stage_step[LANE_READ-1], lane)) begin
        read_request[lane+1] = 1'b1;
        read_context[lane+1] = stage_context[LANE_READ-1];
        read_slot[lane+1] = slot_of(column(stage_perm[LANE_READ-1], int'(stage_step[LANE_READ-1])),
                                    lane_column(stage_perm[LANE_READ-1], stage_step[LANE_READ-1], lane));
      end
    end

    // Old entries of the pair updates
    for (int pair = 0; pair < 3; pair++) begin
      if (stage_busy[old_read_0(pair)-1] && stage_step[old_read_0(pair)-1] == 2'd0) begin
        read_request[0] = 1'b1;
        read_context[0] = stage_context[old_read_0(pair)-1];
        read_slot[0] = pair_slot(stage_perm[old_read_0(pair)-1], 2'd0, pair);
      end
    end
    if (stage_busy[OLD_READ_1-1] && stage_step[OLD_READ_1-1] == 2'd1) begin
      read_request[1] = 1'b1;
      read_context[1] = stage_context[OLD_READ_1-1];
      read_slot[1] = pair_slot(stage_perm[OLD_READ_1-1], 2'd1, 0);
    end

    // R word, field n holds positions (k, j)
    for (int field = 0; field < 6; field++) begin
      if (stage_busy[unload_read(field)-1] && stage_step[unload_read(field)-1] == 2'd3) begin
        read_request[unload_port(field)] = 1'b1;
        read_context[unload_port(field)] = stage_context[unload_read(field)-1];
        read_slot[unload_port(field)] = field_slot(stage_perm[unload_read(field)-1], field);
      end
    end
  end

  function automatic logic [2:0] pair_slot(logic [7:0] perm, logic [1:0] step, int pair);
    int first;
    int second;
    first = pair == 2 ? 1 : 0;
    second = pair == 0 ? 1 : 2;
    return slot_of(lane_column(perm, step, first), lane_column(perm, step, second));
  endfunction

  function automatic logic [2:0] field_slot(logic [7:0] perm, int field);
    case (field)
      0:       return slot_of(column(perm, 0), column(perm, 1));
      1:       return slot_of(column(perm, 0), column(perm, 2));
      2:       return slot_of(column(perm, 0), column(perm, 3));
      3:       return slot_of(column(perm, 1), column(perm, 2));
      4:       return slot_of(column(perm, 1), column(perm, 3));
      default: return slot_of(column(perm, 2), column(perm, 3));
    endcase
  endfunction

  // Cycle 10: orient the pivot row and clear unused lanes
  logic [31:0] scale_entry [3];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      logic [1:0] pivot_col;
      logic [1:0] lane_col;
      logic [31:0] value;
      pivot_col = column(stage_perm[10], int'(stage_step[10]));
      lane_col = lane_column(stage_perm[10], stage_step[10], lane);
      value = read_operand[lane+1];
      if (!stage_busy[10] || stage_step[10] == 2'd3 || !lane_valid(stage_step[10], lane))
        scale_entry[lane] <= '0;
      else if (lane_col < pivot_col)
        scale_entry[lane] <= {16'(-value[31:16]), value[15:0]};
      else
        scale_entry[lane] <= value;
    end
  end

  // Cycles 11 to 13: row scaling
  logic [15:0] scaled_diag;
  logic [31:0] scaled [3];
  logic        scale_saturated;

  row_scale u_row_scale (
    .clk       (clk),
    .y1        (root),
    .shift     (root_shift),
    .pivot     (pivot_delay[11]),
    .entry0    (scale_entry[0]),
    .entry1    (scale_entry[1]),
    .entry2    (scale_entry[2]),
    .r_diag    (scaled_diag),
    .r_entry0  (scaled[0]),
    .r_entry1  (scaled[1]),
    .r_entry2  (scaled[2]),
    .saturated (scale_saturated)
  );

  // Hold the scaled row and R(k,k) for the updates and write-back
  logic [31:0] row_delay [15:17][3];
  logic [15:0] pivot_root [15:18];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      row_delay[15][lane] <= scaled[lane];
      row_delay[16][lane] <= row_delay[15][lane];
      row_delay[17][lane] <= row_delay[16][lane];
    end
    pivot_root[15] <= scaled_diag;
    for (int t = 16; t <= 18; t++) begin
      pivot_root[t] <= pivot_root[t-1];
    end
  end

  // Cycles 15 to 17: diagonal update from the re-read pivot state
  logic [15:0] update_diag [3];
  logic [15:0] updated [3];
  logic        update_saturated;
  logic [63:0] diag_delay [16:18];

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (stage_busy[15] && lane_valid(stage_step[15], lane))
        update_diag[lane] = state_operand[16*lane_column(stage_perm[15], stage_step[15], lane) +: 16];
      else
        update_diag[lane] = '0;
    end
  end

  diag_update u_diag_update (
    .clk       (clk),
    .r_entry0  (row_delay[15][0]),
    .r_entry1  (row_delay[15][1]),
    .r_entry2  (row_delay[15][2]),
    .diag0     (update_diag[0]),
    .diag1     (update_diag[1]),
    .diag2     (update_diag[2]),
    .new_diag0 (updated[0]),
    .new_diag1 (updated[1]),
    .new_diag2 (updated[2]),
    .saturated (update_saturated)
  );

  always_ff @(posedge clk) begin
    diag_delay[16] <= state_operand[63:0];
    diag_delay[17] <= diag_delay[16];
    diag_delay[18] <= diag_delay[17];
  end

  // Cycles 15 to 17: one pair update a cycle
  logic [2:0]  pair_issue;
  logic [31:0] pair_left;
  logic [31:0] pair_right;
  logic [31:0] pair_old;
  logic [31:0] pair_result;
  logic        pair_saturated;

  assign pair_issue[0] = stage_busy[pair_issue_0(0)] && stage_step[pair_issue_0(0)] <= 2'd1;
  assign pair_issue[1] = stage_busy[pair_issue_0(1)] && stage_step[pair_issue_0(1)] == 2'd0;
  assign pair_issue[2] = stage_busy[pair_issue_0(2)] && stage_step[pair_issue_0(2)] == 2'd0;

  // Register the operand selects a cycle ahead, from the stage before each issue cycle
  // The selects are one-hot over the six row sources, so the operands pass a single AND-OR level
  // between their registers and the first multiplier stage. The lower stored column is the
  // conjugated factor, so a swap exchanges the two sources.
  logic [5:0] left_pick;
  logic [5:0] right_pick;
  logic [1:0] old_pick;

  always_ff @(posedge clk) begin
    logic issue_0;
    logic issue_1;
    logic issue_2;
    logic swap_0;
    logic swap_1;
    logic swap_2;
    issue_0 = stage_busy[pair_issue_0(0)-1] && stage_step[pair_issue_0(0)-1] <= 2'd1;
    issue_1 = stage_busy[pair_issue_0(1)-1] && stage_step[pair_issue_0(1)-1] == 2'd0;
    issue_2 = stage_busy[pair_issue_0(2)-1] && stage_step[pair_issue_0(2)-1] == 2'd0;
    swap_0 = lane_column(stage_perm[14], stage_step[14], 1) < lane_column(stage_perm[14], stage_step[14], 0);
    swap_1 = lane_column(stage_perm[15], 2'd0, 2) < lane_column(stage_perm[15], 2'd0, 0);
    swap_2 = lane_column(stage_perm[16], 2'd0, 2) < lane_column(stage_perm[16], 2'd0, 1);
    if (reset) begin
      left_pick <= '0;
      right_pick <= '0;
      old_pick <= '0;
    end else begin
      left_pick <= {issue_2 && swap_2, issue_2 && !swap_2, issue_1 && swap_1, issue_1 && !swap_1, issue_0 && swap_0, issue_0 && !swap_0};
      right_pick <= {issue_2 && !swap_2, issue_2 && swap_2, issue_1 && !swap_1, issue_1 && swap_1, issue_0 && !swap_0, issue_0 && swap_0};
      old_pick <= {issue_0 && stage_step[14] != 2'd0, (issue_0 && stage_step[14] == 2'd0) || issue_1 || issue_2};
    end
  end

  // Row sources in pick order: lanes 0 and 1 at cycle 15, 0 and 2 at 16, 1 and 2 at 17
  logic [31:0] pick_source [6];

  assign pick_source[0] = row_delay[15][0];
  assign pick_source[1] = row_delay[15][1];
  assign pick_source[2] = row_delay[16][0];
  assign pick_source[3] = row_delay[16][2];
  assign pick_source[4] = row_delay[17][1];
  assign pick_source[5] = row_delay[17][2];

  always_comb begin
    pair_left = '0;
    pair_right = '0;
    for (int k = 0; k < 6; k++) begin
      pair_left = pair_left | ({32{left_pick[k]}} & pick_source[k]);
      pair_right = pair_right | ({32{right_pick[k]}} & pick_source[k]);
    end
    pair_old = ({32{old_pick[0]}} & read_operand[0]) | ({32{old_pick[1]}} & read_operand[1]);
  end

  offdiag_update u_offdiag_update (
    .clk       (clk),
    .ra        (pair_left),
    .rb        (pair_right),
    .old       (pair_old),
    .new_entry (pair_result),
    .saturated (pair_saturated)
  );

  // Entry writes: scaled rows and pair results on port 0, later rows and loads on port 1
  // The register file holds the write address in its select registers, so the address is given
  // one cycle ahead, from the stage before each write cycle. The data source is picked by one-hot
  // selects registered in the same cycle, so the write data passes a single AND-OR level between
  // its source register and the register file.
  localparam int WRITE_GROUP_BITS = 8;
  localparam int WRITE_GROUPS = 32 / WRITE_GROUP_BITS;

  logic [7:0]   next_request;
  logic [7:0]   write_request;
  logic [3:0]   next_pick_0;
  logic [7:0]   next_pick_1;
  logic [31:0]  write_source_0 [4];
  logic [31:0]  write_source_1 [8];
  logic [255:0] load_hold;

  always_comb begin
    next_request = '0;
    next_pick_0 = '0;
    next_pick_1 = '0;
    write_enable = '0;
    write_context = '0;
    write_slot = '0;

    // Port 0
    if (stage_busy[row_write_0(0)-1] && stage_step[row_write_0(0)-1] <= 2'd1) begin
      next_request[0] = 1'b1;
      next_pick_0 = 4'b0001;
      write_enable[0] = 1'b1;
      write_context[0] = stage_context[row_write_0(0)-1];
      write_slot[0] = row_slot(stage_perm[row_write_0(0)-1], stage_step[row_write_0(0)-1], 0);
    end
    if (stage_busy[row_write_0(1)-1] && stage_step[row_write_0(1)-1] == 2'd0) begin
      next_request[1] = 1'b1;
      next_pick_0 = 4'b0010;
      write_enable[0] = 1'b1;
      write_context[0] = stage_context[row_write_0(1)-1];
      write_slot[0] = row_slot(stage_perm[row_write_0(1)-1], 2'd0, 1);
    end
    if (stage_busy[row_write_0(2)-1] && stage_step[row_write_0(2)-1] == 2'd0) begin
      next_request[2] = 1'b1;
      next_pick_0 = 4'b0100;
      write_enable[0] = 1'b1;
      write_context[0] = stage_context[row_write_0(2)-1];
      write_slot[0] = row_slot(stage_perm[row_write_0(2)-1], 2'd0, 2);
    end
    for (int pair = 0; pair < 3; pair++) begin
      int t;
      t = pair_issue_0(pair) + UPDATE_LATENCY - 1;
      if (stage_busy[t] && (stage_step[t] == 2'd0 || (pair == 0 && stage_step[t] == 2'd1))) begin
        next_request[3+pair] = 1'b1;
        next_pick_0 = 4'b1000;
        write_enable[0] = 1'b1;
        write_context[0] = stage_context[t];
        write_slot[0] = pair_slot(stage_perm[t], stage_step[t], pair);
      end
    end

    // Port 1
    if (stage_busy[row_write_1(1)-1] && stage_step[row_write_1(1)-1] == 2'd1) begin
      next_request[6] = 1'b1;
      next_pick_1 = 8'b0000_0001;
      write_enable[1] = 1'b1;
      write_context[1] = stage_context[row_write_1(1)-1];
      write_slot[1] = row_slot(stage_perm[row_write_1(1)-1], 2'd1, 1);
    end
    if (stage_busy[ROW_WRITE_2-1] && stage_step[ROW_WRITE_2-1] == 2'd2) begin
      next_request[7] = 1'b1;
      next_pick_1 = 8'b0000_0010;
      write_enable[1] = 1'b1;
      write_context[1] = stage_context[ROW_WRITE_2-1];
      write_slot[1] = row_slot(stage_perm[ROW_WRITE_2-1], 2'd2, 0);
    end
    for (int n = 0; n < 6; n++) begin
      if (stage_start[load_write(n)-1]) begin
        next_pick_1 = 8'b0000_0100 << n;
        write_enable[1] = 1'b1;
        write_context[1] = stage_context[load_write(n)-1];
        write_slot[1] = 3'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_request <= '0;
    else
      write_request <= next_request;
  end

  // Write sources in pick order
  assign write_source_0[0] = scaled[0];
  assign write_source_0[1] = row_delay[15][1];
  assign write_source_0[2] = row_delay[16][2];
  assign write_source_0[3] = pair_result;
  assign write_source_1[0] = row_delay[17][1];
  assign write_source_1[1] = row_delay[15][0];
  for (genvar n = 0; n < 6; n++) begin : g_load_source
    assign write_source_1[2+n] = load_hold[64 + 32*n +: 32];
  end

  // Pick the write data, one copy of the picks for every slice
  // The copies carry keep, because synthesis would otherwise merge them into one register with
  // the full fan-out. They need no reset, because every write is also gated by the register
  // file's own write selects, which are reset.
  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_write_group
    logic [3:0]                  pick_0;
    logic [7:0]                  pick_1;
    logic [WRITE_GROUP_BITS-1:0] group_data_0;
    logic [WRITE_GROUP_BITS-1:0] group_data_1;

    (* keep *)
    always_ff @(posedge clk) begin
      pick_0 <= next_pick_0;
      pick_1 <= next_pick_1;
    end

    always_comb begin
      group_data_0 = '0;
      group_data_1 = '0;
      for (int k = 0; k < 4; k++) begin
        group_data_0 |= {WRITE_GROUP_BITS{pick_0[k]}} & write_source_0[k][WRITE_GROUP_BITS*g +: WRITE_GROUP_BITS];
      end
      for (int k = 0; k < 8; k++) begin
        group_data_1 |= {WRITE_GROUP_BITS{pick_1[k]}} & write_source_1[k][WRITE_GROUP_BITS*g +: WRITE_GROUP_BITS];
      end
    end

    assign write_data[0][WRITE_GROUP_BITS*g +: WRITE_GROUP_BITS] = group_data_0;
    assign write_data[1][WRITE_GROUP_BITS*g +: WRITE_GROUP_BITS] = group_data_1;
  end

  function automatic logic [2:0] row_slot(logic [7:0] perm, logic [1:0] step, int lane);
    return slot_of(column(perm, int'(step)), lane_column(perm, step, lane));
  endfunction

  // Start a tone: take the staged Gram word and reserve its R word
  always_ff @(posedge clk) begin
    if (stage_start[DECIDE+1])
      load_hold <= load_word;
  end

  assign load_take = stage_start[DECIDE+1];
  assign r_reserve = stage_start[DECIDE+1];

  // Cycle 18: write back the pivot state
  logic [15:0] final_diag [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      final_diag[c] = diag_delay[18][16*c +: 16];
      for (int lane = 0; lane < 3; lane++) begin
        if (lane_valid(stage_step[18], lane) && lane_column(stage_perm[18], stage_step[18], lane) == 2'(c))
          final_diag[c] = updated[lane];
      end
      if (column(stage_perm[18], int'(stage_step[18])) == 2'(c))
        final_diag[c] = pivot_root[18];
    end
  end

  always_comb begin
    state_write_enable = 1'b0;
    state_write_context = stage_context[STATE_WRITE];
    state_write_data = '0;
    if (stage_issue[STATE_WRITE] && stage_step[STATE_WRITE] == 2'd3) begin
      state_write_enable = stage_busy[STATE_WRITE] || stage_start[STATE_WRITE];
      if (stage_start[STATE_WRITE]) begin
        state_write_data[63:0] = load_hold[63:0];
        state_write_data[STATE_PERM +: 8] = IDENTITY;
        state_write_data[STATE_ACTIVE] = 1'b1;
        state_write_data[STATE_PLACEHOLDER] = load_hold[15];
      end
    end else if (stage_busy[STATE_WRITE]) begin
      state_write_enable = 1'b1;
      for (int c = 0; c < 4; c++) begin
        state_write_data[16*c +: 16] = final_diag[c];
      end
      state_write_data[STATE_PERM +: 8] = stage_perm[18];
      state_write_data[STATE_STEP +: 2] = stage_step[18] + 2'd1;
      state_write_data[STATE_ACTIVE] = 1'b1;
      state_write_data[STATE_PLACEHOLDER] = stage_placeholder[18];
    end
  end

  // Saturation seen by each context's tone
  logic [CONTEXTS-1:0] tone_saturated;
  logic                finish;

  assign finish = stage_busy[STATE_WRITE] && stage_step[STATE_WRITE] == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_saturated <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (finish && stage_context[18] == 3'(c))
          tone_saturated[c] <= 1'b0;
        if (stage_busy[14] && stage_context[14] == 3'(c) && scale_saturated)
          tone_saturated[c] <= 1'b1;
        if (stage_busy[18] && stage_context[18] == 3'(c) && update_saturated && !finish)
          tone_saturated[c] <= 1'b1;
        for (int pair = 0; pair < 3; pair++) begin
          if (write_request[3+pair] && stage_context[pair_issue_0(pair)+UPDATE_LATENCY] == 3'(c) && pair_saturated)
            tone_saturated[c] <= 1'b1;
        end
      end
    end
  end

  // R word: one register, because assembly windows (cycles 12 to 19 of step 3) never overlap
  logic [255:0] assembly;

  always_ff @(posedge clk) begin
    for (int field = 0; field < 6; field++) begin
      int t;
      t = unload_read(field) + 1;
      if (stage_busy[t] && stage_step[t] == 2'd3)
        assembly[64 + 32*field +: 32] <= stage_placeholder[t] ? '0 : read_operand[unload_port(field)];
    end
    if (finish) begin
      for (int k = 0; k < 4; k++) begin
        if (stage_placeholder[18])
          assembly[16*k +: 16] <= {1'b0, 2'(k), 13'd0};
        else
          assembly[16*k +: 16] <= {1'b0, column(stage_perm[18], k), final_diag[column(stage_perm[18], k)][12:0]};
      end
    end
  end

  assign r_word = assembly;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_write <= 1'b0;
      factor_saturated <= 1'b0;
    end else begin
      r_write <= finish;
      factor_saturated <= finish && !stage_placeholder[18]
                          && (tone_saturated[stage_context[18]] || update_saturated);
    end
  end

  // Tones between reservation and R word
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      factor_idle <= 1'b1;
    end else begin
      in_flight <= in_flight + 4'(r_reserve) - 4'(r_write);
      factor_idle <= in_flight + 4'(r_reserve) - 4'(r_write) == '0;
    end
  end

  // Checks
`ifndef SYNTHESIS
  logic [5:0]               pending [CONTEXTS];
  logic [3:0]               read_was_requested;
  logic [3:0][2:0]          read_was_context;
  logic [3:0][2:0]          read_was_slot;
  logic [1:0]               write_was_enable;
  logic [1:0][2:0]          write_was_context;
  logic [1:0][2:0]          write_was_slot;
  int                       port_reads [4];
  int                       port_writes [2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      port_reads[q] = 0;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (stage_busy[LANE_READ-1] && stage_step[LANE_READ-1] != 2'd3 && lane_valid(stage_step[LANE_READ-1], lane))
        port_reads[lane+1]++;
    end
    for (int pair = 0; pair < 3; pair++) begin
      if (stage_busy[old_read_0(pair)-1] && stage_step[old_read_0(pair)-1] == 2'd0)
        port_reads[0]++;
    end
    if (stage_busy[OLD_READ_1-1] && stage_step[OLD_READ_1-1] == 2'd1)
      port_reads[1]++;
    for (int field = 0; field < 6; field++) begin
      if (stage_busy[unload_read(field)-1] && stage_step[unload_read(field)-1] == 2'd3)
        port_reads[unload_port(field)]++;
    end
    port_writes[0] = $countones(write_request[5:0]);
    port_writes[1] = $countones(write_request[7:6]);
    for (int n = 0; n < 6; n++) begin
      port_writes[1] += int'(stage_start[load_write(n)]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int q = 0; q < 4; q++) begin
        assert (port_reads[q] <= 1)
          else $error("factor: read port %0d requested %0d times", q, port_reads[q]);
      end
      for (int p = 0; p < 2; p++) begin
        assert (port_writes[p] <= 1)
          else $error("factor: write port %0d requested %0d times", p, port_writes[p]);
      end
      assert (!(issue && state_reread))
        else $error("factor: pivot-state read port requested twice");
      assert ($countones(pair_issue) <= 1)
        else $error("factor: pair update requested twice");
      assert ((|left_pick[1:0]) == pair_issue[0] && (|left_pick[3:2]) == pair_issue[1] && (|left_pick[5:4]) == pair_issue[2])
        else $error("factor: registered pair selects disagree with the pair issue");
      assert (!(stage_issue[1] && state_active) || state_operand[STATE_STEP +: 2] == stage_step[1])
        else $error("factor: context %0d in step %0d out of its phase", stage_context[1], state_operand[STATE_STEP +: 2]);
    end
  end

  // Track every entry computed but not yet written, and fail a read of it
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        pending[c] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (stage_busy[14] && stage_step[14] != 2'd3 && lane_valid(stage_step[14], lane))
          pending[stage_context[14]][row_slot(stage_perm[14], stage_step[14], lane)] <= 1'b1;
      end
      for (int pair = 0; pair < 3; pair++) begin
        if (pair_issue[pair])
          pending[stage_context[pair_issue_0(pair)]][pair_slot(stage_perm[pair_issue_0(pair)], stage_step[pair_issue_0(pair)], pair)] <= 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        if (write_was_enable[p])
          pending[write_was_context[p]][write_was_slot[p]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int q = 0; q < 4; q++) begin
        assert (!(read_was_requested[q] && pending[read_was_context[q]][read_was_slot[q]]))
          else $error("factor: context %0d slot %0d read before its update was written", read_was_context[q], read_was_slot[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_was_requested <= '0;
    else
      read_was_requested <= read_request;
  end

  always_ff @(posedge clk) begin
    read_was_context <= read_context;
    read_was_slot <= read_slot;
  end

  // Write addresses arrive a cycle ahead, so delay them to the write
  always_ff @(posedge clk) begin
    if (reset)
      write_was_enable <= '0;
    else
      write_was_enable <= write_enable;
    write_was_context <= write_context;
    write_was_slot <= write_slot;
  end

  // Walk the table once for every context busy, over the four frames of a tone
  initial begin
    int reads [80][4];
    int writes [80][2];
    int state_reads [80];
    int state_writes [80];
    int pairs [80];
    int assembly_use [80];
    int load_use [80];
    int base;
    int t;
    for (int x = 0; x < 80; x++) begin
      state_reads[x] = 0;
      state_writes[x] = 0;
      pairs[x] = 0;
      assembly_use[x] = 0;
      load_use[x] = 0;
      for (int q = 0; q < 4; q++) reads[x][q] = 0;
      for (int p = 0; p < 2; p++) writes[x][p] = 0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int step = 0; step < 4; step++) begin
        base = FRAME * ((c + step) % 4) + offset(c);
        state_reads[base % 80]++;
        state_reads[(base + STATE_REREAD) % 80]++;
        state_writes[(base + STATE_WRITE) % 80]++;
        for (int lane = 0; lane < 3 - step; lane++) begin
          reads[(base + LANE_READ) % 80][lane+1]++;
        end
        if (step == 0) begin
          for (int pair = 0; pair < 3; pair++) begin
            reads[(base + old_read_0(pair)) % 80][0]++;
            pairs[(base + pair_issue_0(pair)) % 80]++;
            writes[(base + pair_issue_0(pair) + UPDATE_LATENCY) % 80][0]++;
            writes[(base + row_write_0(pair)) % 80][0]++;
          end
        end
        if (step == 1) begin
          reads[(base + OLD_READ_1) % 80][1]++;
          pairs[(base + PAIR_ISSUE_1) % 80]++;
          writes[(base + PAIR_ISSUE_1 + UPDATE_LATENCY) % 80][0]++;
          writes[(base + row_write_1(0)) % 80][0]++;
          writes[(base + row_write_1(1)) % 80][1]++;
        end
        if (step == 2) begin
          writes[(base + ROW_WRITE_2) % 80][1]++;
        end
        if (step == 3) begin
          for (int field = 0; field < 6; field++) begin
            reads[(base + unload_read(field)) % 80][unload_port(field)]++;
          end
          for (int n = 0; n < 6; n++) begin
            writes[(base + load_write(n)) % 80][1]++;
          end
          for (t = ASSEMBLY_FIRST; t < ASSEMBLY_LAST; t++) assembly_use[(base + t) % 80]++;
          for (t = DECIDE + 1; t <= load_write(5); t++) load_use[(base + t) % 80]++;
        end
      end
    end
    for (int x = 0; x < 80; x++) begin
      for (int q = 0; q < 4; q++)
        assert (reads[x][q] <= 1) else $fatal(1, "factor: table gives read port %0d twice at cycle %0d", q, x);
      for (int p = 0; p < 2; p++)
        assert (writes[x][p] <= 1) else $fatal(1, "factor: table gives write port %0d twice at cycle %0d", p, x);
      assert (state_reads[x] <= 1 && state_writes[x] <= 1 && pairs[x] <= 1)
        else $fatal(1, "factor: table overlaps the pivot-state ports or pair update at cycle %0d", x);
      assert (assembly_use[x] <= 1 && load_use[x] <= 1)
        else $fatal(1, "factor: table overlaps R word or load windows at cycle %0d", x);
    end
  end
`endif

endmodule
