// Gram buffer

module gram_buf (
  input  logic         clk,
  input  logic         reset,

  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [255:0] gram_word,

  output logic         load_valid,
  output logic [255:0] load_word,
  input  logic         load_take,

  output logic         buf_idle
);

  localparam int DEPTH = 256;
  localparam int BANKS = 4;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic         read_pending;
  logic [1:0]   read_bank;
  logic         write_request;
  logic         read_request;
  logic         bank_conflict;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [255:0] bank_data [BANKS];

  assign gram_ready = stored != 9'(DEPTH);
  assign write_request = gram_valid && gram_ready;

  // Give a write the bank and retry the read in a later cycle
  assign bank_conflict = write_request && write_pointer[1:0] == read_pointer[1:0];

  // Read ahead whenever the staging register is free or being emptied
  assign read_request = stored != '0 && !read_pending && (!load_valid || load_take) && !bank_conflict;

  // Bank enables
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = write_request && write_pointer[1:0] == 2'(b);
      bank_read[b] = read_request && read_pointer[1:0] == 2'(b);
    end
  end

  // Banks, one instance each so that the macros are u_bank[0..3].u_ram
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0][5:0]  bank_address;
  logic [BANKS-1:0][255:0] bank_read_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = bank_write[b] || bank_read[b];
      bank_address[b] = bank_write[b] ? write_pointer[7:2] : read_pointer[7:2];
      bank_data[b] = bank_read_data[b];
    end
  end

  sram_64x256 u_bank [BANKS-1:0] (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_address),
    .wdata (gram_word),
    .rdata (bank_read_data)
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

  // Staging register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      load_valid <= read_pending || (load_valid && !load_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_request)
      read_bank <= read_pointer[1:0];
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      load_word <= bank_data[read_bank];
  end

  assign buf_idle = stored == '0 && !read_pending && !load_valid;

  // Checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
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
