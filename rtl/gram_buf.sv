// Gram buffer

module gram_buf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [255:0] gram_word,

  output logic         load_valid,
  output logic [255:0] load_word,
  input  logic         load_take,

  output logic         buf_idle
);

  localparam int DEPTH      = 256;
  localparam int BANKS      = 4;
  localparam int GROUP_BITS = 16;
  localparam int GROUPS     = 256 / GROUP_BITS;

  logic [7:0]              write_pointer;
  logic [7:0]              read_pointer;
  logic [8:0]              stored;
  logic                    read_pending;
  logic                    write_request;
  logic                    read_request;
  logic                    bank_conflict;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0][5:0]   bank_address;
  logic [BANKS-1:0][255:0] bank_read_data;

  assign gram_ready = stored != 9'(DEPTH);
  assign write_request = gram_valid && gram_ready;

  // Give a write the bank and retry the read in a later cycle
  assign bank_conflict = write_request && write_pointer[1:0] == read_pointer[1:0];

  // Read ahead whenever the staging register is empty
  // The take is seen through the registered load_valid only, so it never reaches the bank pins
  // in its own cycle. The refill starts one cycle after the take.
  assign read_request = stored != '0 && !read_pending && !load_valid && !bank_conflict;

  // Bank enables and addresses
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_control
    assign bank_write[b]   = write_request && write_pointer[1:0] == 2'(b);
    assign bank_read[b]    = read_request && read_pointer[1:0] == 2'(b);
    assign bank_enable[b]  = bank_write[b] || bank_read[b];
    assign bank_address[b] = bank_write[b] ? write_pointer[7:2] : read_pointer[7:2];
  end

  // Banks, one instance each so that the macros are u_bank[0..3].u_ram
  sram_64x256 u_bank [BANKS-1:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable),
    .we      (bank_write),
    .addr    (bank_address),
    .wdata   (gram_word),
    .rdata   (bank_read_data)
  );

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + 8'(write_request);
      read_pointer <= read_pointer + 8'(read_request);
      stored <= stored + 9'(write_request) - 9'(read_request);
    end
  end

  // Staging register state
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      load_valid <= read_pending || (load_valid && !load_take);
    end
  end

  // Capture the read data in the staging register
  // The bank select is registered one-hot and copied for every group of bits, so the path from
  // the bank outputs is a four-input AND-OR with early selects. The copies carry keep, because
  // synthesis would otherwise merge them into one register with the full fan-out. They need no
  // reset, because a word that they load while the reset is high is never marked valid.
  for (genvar g = 0; g < GROUPS; g++) begin : g_load
    logic [BANKS-1:0]                 load_select;
    logic [BANKS-1:0][GROUP_BITS-1:0] bank_term;
    logic [GROUP_BITS-1:0]            group_word;

    (* keep *)
    always_ff @(posedge clk) begin
      load_select <= bank_read;
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_term
      assign bank_term[b] = {GROUP_BITS{load_select[b]}} & bank_read_data[b][GROUP_BITS*g +: GROUP_BITS];
    end

    always_ff @(posedge clk) begin
      if (load_select != '0)
        group_word <= bank_term[0] | bank_term[1] | bank_term[2] | bank_term[3];
    end

    assign load_word[GROUP_BITS*g +: GROUP_BITS] = group_word;
  end

  assign buf_idle = stored == '0 && !read_pending && !load_valid;

  // Checks
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(gram_valid && gram_ready && stored == 9'(DEPTH)))
        else $error("gram_buf: overflow");
      assert (!(read_request && stored == '0))
        else $error("gram_buf: underflow");
      assert (!(load_take && !load_valid))
        else $error("gram_buf: load_take without a staged word");
      assert ($onehot0(bank_write) && $onehot0(bank_read))
        else $error("gram_buf: more than one bank written or read");
      assert ((bank_write & bank_read) == '0)
        else $error("gram_buf: read and write on one bank");
      assert (!(read_pending && load_valid))
        else $error("gram_buf: staging register overwritten");
    end
  end
`endif

endmodule
