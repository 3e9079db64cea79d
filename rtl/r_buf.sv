// R buffer

module r_buf (
  input  logic         clk,
  input  logic         reset,

  input  logic         r_reserve,
  output logic         r_space,
  input  logic         r_write,
  input  logic [255:0] r_word,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_word,

  output logic         buf_idle
);

  localparam int DEPTH = 128;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   committed;
  logic [7:0]   committed_next;
  logic         fetched;
  logic         fetched_bank;
  logic         stored_any;
  logic         write_conflict;
  logic         out_free;
  logic         fetch_move;
  logic         read_issue;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];

  // Decide the read of the next stored word
  // A fetched word waits on its bank output until the output register is free, because the SRAM
  // holds its read data. A read is issued only when that stage is empty or emptying.
  assign stored_any     = write_pointer != read_pointer;
  assign write_conflict = r_write && (write_pointer[0] == read_pointer[0]);
  assign out_free       = !out_valid || out_ready;
  assign fetch_move     = fetched && out_free;
  assign read_issue     = stored_any && !write_conflict && (!fetched || fetch_move);

  // Drive the banks, write before read
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b]   = r_write && (write_pointer[0] == 1'(b));
    assign bank_ce[b]   = bank_we[b] || (read_issue && (read_pointer[0] == 1'(b)));
    assign bank_addr[b] = bank_we[b] ? write_pointer[6:1] : read_pointer[6:1];

    sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (r_word),
      .rdata (bank_rdata[b])
    );
  end

  // Count stored and reserved words together
  assign committed_next = committed + {7'd0, r_reserve} - {7'd0, read_issue};

  // Advance pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      committed     <= '0;
      r_space       <= 1'b0;
      fetched       <= 1'b0;
      fetched_bank  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, r_write};
      read_pointer  <= read_pointer + {7'd0, read_issue};
      committed     <= committed_next;
      r_space       <= committed_next < 8'(DEPTH);
      fetched       <= read_issue || (fetched && !fetch_move);
      if (read_issue)
        fetched_bank <= read_pointer[0];
      out_valid     <= fetch_move || (out_valid && !out_ready);
    end
  end

  // Take the fetched word from its bank
  always_ff @(posedge clk) begin
    if (fetch_move)
      out_word <= bank_rdata[fetched_bank];
  end

  assign buf_idle = !stored_any && !fetched && !out_valid;

`ifndef SYNTHESIS
  // Check the reservation rules once a reset has set the state
  logic [7:0] stored_count;
  logic       reset_seen;

  initial reset_seen = 1'b0;

  assign stored_count = write_pointer - read_pointer;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    if (reset_seen && !reset) begin
      assert (!(r_reserve && !r_space))
        else $error("r_buf: reservation without space");
      assert (!(r_write && committed == stored_count))
        else $error("r_buf: write without reservation");
      assert (committed <= 8'(DEPTH))
        else $error("r_buf: more than %0d words committed", DEPTH);
    end
  end
`endif

endmodule
