// R buffer

module r_buf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         r_reserve,
  output logic         r_space,
  input  logic         r_write,
  input  logic [255:0] r_word,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_word,

  output logic         buf_idle
);

  localparam int DEPTH      = 128;
  localparam int GROUP_BITS = 16;
  localparam int GROUPS     = 256 / GROUP_BITS;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   committed;
  logic [7:0]   committed_next;
  logic         read_pending;
  logic         fetch_full;
  logic [255:0] fetch_word;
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
  // Read data is captured in the cycle after the read without any further condition, so a read
  // is issued only when the fetch register is sure to be free at that edge. That is the case with
  // no read in flight and the fetch register empty or moving on in this cycle. This keeps every
  // handshake out of the path from the bank outputs.
  assign stored_any     = write_pointer != read_pointer;
  assign write_conflict = r_write && (write_pointer[0] == read_pointer[0]);
  assign out_free       = !out_valid || out_ready;
  assign fetch_move     = fetch_full && out_free;
  assign read_issue     = stored_any && !write_conflict && !read_pending && (!fetch_full || fetch_move);

  // Drive the banks, write before read
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b]   = r_write && (write_pointer[0] == 1'(b));
    assign bank_ce[b]   = bank_we[b] || (read_issue && (read_pointer[0] == 1'(b)));
    assign bank_addr[b] = bank_we[b] ? write_pointer[6:1] : read_pointer[6:1];

    sram_64x256 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (r_word),
      .rdata   (bank_rdata[b])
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
      read_pending  <= 1'b0;
      fetch_full    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, r_write};
      read_pointer  <= read_pointer + {7'd0, read_issue};
      committed     <= committed_next;
      r_space       <= committed_next < 8'(DEPTH);
      read_pending  <= read_issue;
      fetch_full    <= read_pending || (fetch_full && !fetch_move);
      out_valid     <= fetch_move || (out_valid && !out_ready);
    end
  end

  // Capture the read data in the fetch register
  // The bank select is registered one-hot and copied for every group of bits, so the path from
  // the bank outputs is a two-input AND-OR with early selects. The copies carry keep, because
  // synthesis would otherwise merge them into one register with the full fan-out. They need no
  // reset, because a word that they load while the reset is high is never marked full.
  for (genvar g = 0; g < GROUPS; g++) begin : g_fetch
    logic [1:0]            fetch_select;
    logic [GROUP_BITS-1:0] group_word;

    (* keep *)
    always_ff @(posedge clk) begin
      fetch_select[0] <= read_issue && !read_pointer[0];
      fetch_select[1] <= read_issue && read_pointer[0];
    end

    always_ff @(posedge clk) begin
      if (fetch_select != 2'b00)
        group_word <= ({GROUP_BITS{fetch_select[0]}} & bank_rdata[0][GROUP_BITS*g +: GROUP_BITS])
                    | ({GROUP_BITS{fetch_select[1]}} & bank_rdata[1][GROUP_BITS*g +: GROUP_BITS]);
    end

    assign fetch_word[GROUP_BITS*g +: GROUP_BITS] = group_word;
  end

  // Move the fetched word to the output register
  always_ff @(posedge clk) begin
    if (fetch_move)
      out_word <= fetch_word;
  end

  assign buf_idle = !stored_any && !read_pending && !fetch_full && !out_valid;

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
      assert (!(read_pending && fetch_full && !fetch_move))
        else $error("r_buf: fetch register overwritten");
    end
  end
`endif

endmodule
