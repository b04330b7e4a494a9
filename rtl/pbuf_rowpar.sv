// Row-parity store: the XOR of the four beats of every row, in the same store as a partition.
// It takes the partition commands one cycle ahead of the SRAM access, like a partition, but has no staging
// and no write queue. Its write data is the ingress unit's oldest row-parity register, which is released when
// the write lands, and the scheduler never commits a write into a window that corrects this store.

module pbuf_rowpar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         act,
  input  logic [1:0]   slot,

  // Commands
  input  logic         cmd_write,
  input  logic [1:0]   cmd_inject,
  input  logic [8:0]   cmd_inj_bit,
  input  logic         cmd_zero,
  input  logic         cmd_correct,
  input  logic         cmd_read,
  input  logic         cmd_repair,
  input  logic         cmd_scrub,
  input  logic         cmd_reread,
  input  logic         cmd_hold,
  input  logic [7:0]   cmd_addr,
  input  logic [511:0] wr_data,

  // Row parity of the oldest committed cell
  input  logic [511:0] parity_word,
  output logic         parity_pop,

  // Results
  output logic [511:0] rd_data,
  output logic         col_err
);

  logic         store_clk;
  logic         busy;
  logic         store_busy;

  logic [1:0]   slot_q;
  logic         write_q;
  logic         zero_q;
  logic         correct_q;
  logic         read_q;
  logic         repair_q;
  logic         scrub_q;
  logic         reread_q;
  logic         hold_q;
  logic [1:0]   inject_q;
  logic [8:0]   inj_bit_q;
  logic [7:0]   addr_q;
  logic [511:0] write_word_q;
  logic         word_clk;

  logic         w2_active_q;
  logic         w2_zero_q;
  logic [7:0]   w2_addr_q;
  logic [1:0]   w2_inject_q;
  logic [8:0]   w2_bit_q;

  logic         slot0;
  logic         old_read;
  logic         do_write;
  logic         do_zero;
  logic [7:0]   op_addr;
  logic [511:0] write_word;

  logic         rd_pend_q;
  logic [511:0] read_word;
  logic [511:0] rd_data_q;
  logic         rd_clk;

  // Root clock gate
  assign busy = write_q | zero_q | correct_q | read_q | repair_q | scrub_q | reread_q | w2_active_q | rd_pend_q |
                store_busy;

  pbuf_clock_gate u_root_gate (
    .clk     (clk),
    .en      (act | busy),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  // Command registers
  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      slot_q    <= 2'd0;
      write_q   <= 1'b0;
      zero_q    <= 1'b0;
      correct_q <= 1'b0;
      read_q    <= 1'b0;
      repair_q  <= 1'b0;
      scrub_q   <= 1'b0;
      reread_q  <= 1'b0;
      hold_q    <= 1'b0;
      inject_q  <= 2'b00;
    end else begin
      slot_q    <= slot;
      write_q   <= cmd_write;
      zero_q    <= cmd_zero;
      correct_q <= cmd_correct;
      read_q    <= cmd_read;
      repair_q  <= cmd_repair;
      scrub_q   <= cmd_scrub;
      reread_q  <= cmd_reread;
      hold_q    <= cmd_hold;
      inject_q  <= cmd_inject;
    end
  end

  always_ff @(posedge store_clk) begin
    addr_q    <= cmd_addr;
    inj_bit_q <= cmd_inj_bit;
  end

  // Slot 0: old data of the row about to be written
  assign slot0 = slot_q == 2'd0;
  assign old_read = slot0 & write_q & !zero_q;

  // Write word
  // The choice between a correction and the oldest row parity is made in the cycle before the write, so that in
  // slot 1 the SRAM write data and the column-parity update start from this register beside the SRAMs. The
  // oldest row parity stays in place until its write lands.
  pbuf_clock_gate u_word_gate (
    .clk     (store_clk),
    .en      (slot0 | cmd_correct),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word_q <= cmd_correct ? wr_data : parity_word;
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      w2_active_q <= 1'b0;
      w2_zero_q   <= 1'b0;
    end else begin
      w2_active_q <= slot0 & (write_q | zero_q);
      w2_zero_q   <= slot0 & zero_q;
    end
  end

  always_ff @(posedge store_clk) begin
    if (slot0) begin
      w2_addr_q   <= addr_q;
      w2_inject_q <= inject_q;
      w2_bit_q    <= inj_bit_q;
    end
  end

  // Slot 1: correction or write
  assign do_write = w2_active_q & !w2_zero_q & !correct_q;
  assign do_zero = w2_active_q & w2_zero_q & !correct_q;
  assign write_word = write_word_q;
  assign parity_pop = do_write;

  always_comb begin
    if (w2_active_q && !correct_q) begin
      op_addr = w2_addr_q;
    end else begin
      op_addr = addr_q;
    end
  end

  pbuf_store u_store (
    .clk         (store_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_old_read (old_read),
    .op_write    (do_write),
    .op_zero     (do_zero),
    .op_correct  (correct_q),
    .op_read     (read_q | reread_q),
    .op_scrub    (scrub_q),
    .op_repair   (repair_q),
    .op_addr     (op_addr),
    .write_word  (write_word),
    .inject      (do_write ? w2_inject_q : 2'b00),
    .inject_bit  (w2_bit_q),
    .read_word   (read_word),
    .col_err     (col_err),
    .busy        (store_busy)
  );

  // Read output register, held on request
  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      rd_pend_q <= 1'b0;
    end else begin
      rd_pend_q <= read_q | scrub_q | reread_q;
    end
  end

  pbuf_clock_gate u_read_gate (
    .clk     (store_clk),
    .en      (rd_pend_q & !hold_q),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data_q <= read_word;
  end

  assign rd_data = rd_data_q;

endmodule
