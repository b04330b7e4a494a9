// Data-bank partition: one beat of every cell, its column parity, two staging registers and the write queue.
// The top sends one command per cycle, captured here at the end of that cycle and carried out on the SRAM pins
// in the next. A committed write reads the old row in slot 0 and lands in slot 1, unless the queue holds
// entries or a correction takes the window, in which case the beat joins the queue and the queue head lands.
// In windows without a command the queue drains by itself. Every read returns the newest queued data for its row.

module pbuf_bank #(
  parameter int WQ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_act,
  input  logic [1:0]   slot,

  // Commands
  input  logic         cmd_stage,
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

  // Results
  output logic [511:0] rd_data,
  output logic         col_err,
  output logic         wq_full,

  // Scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en
);

  localparam int INDEX_WIDTH = (WQ_DEPTH > 1) ? $clog2(WQ_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(WQ_DEPTH + 1);

  logic         bank_clk;
  logic         busy;
  logic         store_busy;

  // Command registers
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
  logic [511:0] correct_data_q;
  logic         correct_clk;

  // Staging
  logic [511:0] stage_q [2];
  logic [1:0]   stage_valid_q;
  logic         stage_head_q;
  logic         stage_target;
  logic         stage_pop;
  logic [1:0]   stage_clk;

  // Write queue
  logic [7:0]             wq_addr_q [WQ_DEPTH];
  logic [511:0]           wq_beat_q [WQ_DEPTH];
  logic [1:0]             wq_inject_q [WQ_DEPTH];
  logic [8:0]             wq_bit_q [WQ_DEPTH];
  logic [WQ_DEPTH-1:0]    wq_clk;
  logic [INDEX_WIDTH-1:0] wq_head_q;
  logic [COUNT_WIDTH-1:0] wq_count_q;
  logic [COUNT_WIDTH-1:0] wq_count_d;
  logic [INDEX_WIDTH-1:0] wq_order [WQ_DEPTH];
  logic [INDEX_WIDTH-1:0] wq_tail;
  logic [INDEX_WIDTH-1:0] wq_head_next;
  logic                   wq_not_empty;
  logic                   wq_push;
  logic                   wq_pop;
  logic                   wq_full_q;

  // Second half of a write window
  logic         w2_active_q;
  logic         w2_zero_q;
  logic         w2_queue_q;
  logic         w2_new_q;
  logic [7:0]   w2_addr_q;
  logic [7:0]   w2_new_addr_q;
  logic [1:0]   w2_new_inject_q;
  logic [8:0]   w2_new_bit_q;

  // Operations
  logic         slot0;
  logic         old_read;
  logic [7:0]   old_addr;
  logic         do_write;
  logic         do_zero;
  logic [7:0]   op_addr;
  logic [511:0] write_word;
  logic [1:0]   write_inject;
  logic [8:0]   write_bit;

  // Reads
  logic         read_any;
  logic         fwd_hit;
  logic [INDEX_WIDTH-1:0] fwd_index;
  logic         rd_pend_q;
  logic         fwd_hit_q;
  logic [INDEX_WIDTH-1:0] fwd_index_q;
  logic [511:0] read_word;
  logic [511:0] rd_data_q;
  logic         rd_clk;

  // Root clock gate
  assign busy = write_q | zero_q | correct_q | read_q | repair_q | scrub_q | reread_q | w2_active_q | rd_pend_q |
                store_busy | wq_not_empty;

  pbuf_clock_gate u_root_gate (
    .clk     (clk),
    .en      (bank_act | busy),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  // Command registers
  always_ff @(posedge bank_clk) begin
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

  always_ff @(posedge bank_clk) begin
    addr_q    <= cmd_addr;
    inj_bit_q <= cmd_inj_bit;
  end

  // Correction data
  pbuf_clock_gate u_correct_gate (
    .clk     (bank_clk),
    .en      (cmd_correct),
    .test_en (scan_en),
    .gclk    (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    correct_data_q <= wr_data;
  end

  // Staging
  // Both registers are full only when the older one lands in this cycle, so the new beat takes its place.
  always_comb begin
    if (!stage_valid_q[stage_head_q]) begin
      stage_target = stage_head_q;
    end else if (!stage_valid_q[!stage_head_q]) begin
      stage_target = !stage_head_q;
    end else begin
      stage_target = stage_head_q;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_stage
    pbuf_clock_gate u_stage_gate (
      .clk     (bank_clk),
      .en      (cmd_stage && (stage_target == 1'(i))),
      .test_en (scan_en),
      .gclk    (stage_clk[i])
    );

    logic [511:0] beat_q;

    always_ff @(posedge stage_clk[i]) begin
      beat_q <= wr_data;
    end

    assign stage_q[i] = beat_q;
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      stage_valid_q <= 2'b00;
      stage_head_q  <= 1'b0;
    end else begin
      if (stage_pop) begin
        stage_valid_q[stage_head_q] <= 1'b0;
        stage_head_q                <= !stage_head_q;
      end
      if (cmd_stage) begin
        stage_valid_q[stage_target] <= 1'b1;
      end
    end
  end

  // Queue entries by age, oldest first
  always_comb begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      if (int'(wq_head_q) + k >= WQ_DEPTH) begin
        wq_order[k] = INDEX_WIDTH'(int'(wq_head_q) + k - WQ_DEPTH);
      end else begin
        wq_order[k] = INDEX_WIDTH'(int'(wq_head_q) + k);
      end
    end
  end

  always_comb begin
    if (int'(wq_head_q) + int'(wq_count_q) >= WQ_DEPTH) begin
      wq_tail = INDEX_WIDTH'(int'(wq_head_q) + int'(wq_count_q) - WQ_DEPTH);
    end else begin
      wq_tail = INDEX_WIDTH'(int'(wq_head_q) + int'(wq_count_q));
    end
    if (int'(wq_head_q) == WQ_DEPTH - 1) begin
      wq_head_next = '0;
    end else begin
      wq_head_next = wq_head_q + 1'b1;
    end
  end

  assign wq_not_empty = wq_count_q != '0;

  // Slot 0: old data of the row about to be written
  // The queue head goes first, so writes land in commit order.
  assign slot0 = slot_q == 2'd0;
  assign old_read = slot0 & (write_q | wq_not_empty) & !zero_q;
  assign old_addr = wq_not_empty ? wq_addr_q[wq_head_q] : addr_q;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      w2_active_q <= 1'b0;
      w2_zero_q   <= 1'b0;
      w2_queue_q  <= 1'b0;
      w2_new_q    <= 1'b0;
    end else begin
      w2_active_q <= slot0 & (write_q | zero_q | wq_not_empty);
      w2_zero_q   <= slot0 & zero_q;
      w2_queue_q  <= slot0 & wq_not_empty & !zero_q;
      w2_new_q    <= slot0 & write_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (slot0) begin
      w2_addr_q       <= zero_q ? addr_q : old_addr;
      w2_new_addr_q   <= addr_q;
      w2_new_inject_q <= inject_q;
      w2_new_bit_q    <= inj_bit_q;
    end
  end

  // Slot 1: correction, or the write of the queue head or the new beat
  assign do_write = w2_active_q & !w2_zero_q & !correct_q;
  assign do_zero = w2_active_q & w2_zero_q & !correct_q;

  always_comb begin
    if (correct_q) begin
      write_word   = correct_data_q;
      write_inject = 2'b00;
    end else if (w2_queue_q) begin
      write_word   = wq_beat_q[wq_head_q];
      write_inject = wq_inject_q[wq_head_q];
    end else begin
      write_word   = stage_q[stage_head_q];
      write_inject = w2_new_inject_q;
    end
    if (w2_queue_q) begin
      write_bit = wq_bit_q[wq_head_q];
    end else begin
      write_bit = w2_new_bit_q;
    end
  end

  always_comb begin
    if (old_read) begin
      op_addr = old_addr;
    end else if (correct_q) begin
      op_addr = addr_q;
    end else if (w2_active_q) begin
      op_addr = w2_addr_q;
    end else begin
      op_addr = addr_q;
    end
  end

  // Queue update at the end of slot 1
  assign wq_push = w2_new_q & (correct_q | w2_queue_q);
  assign wq_pop = w2_queue_q & !correct_q;
  assign stage_pop = w2_new_q;
  assign wq_count_d = wq_count_q + COUNT_WIDTH'(wq_push) - COUNT_WIDTH'(wq_pop);

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_queue
    pbuf_clock_gate u_entry_gate (
      .clk     (bank_clk),
      .en      (wq_push && (wq_tail == INDEX_WIDTH'(i))),
      .test_en (scan_en),
      .gclk    (wq_clk[i])
    );

    logic [7:0]   entry_addr_q;
    logic [511:0] entry_beat_q;
    logic [1:0]   entry_inject_q;
    logic [8:0]   entry_bit_q;

    always_ff @(posedge wq_clk[i]) begin
      entry_addr_q   <= w2_new_addr_q;
      entry_beat_q   <= stage_q[stage_head_q];
      entry_inject_q <= w2_new_inject_q;
      entry_bit_q    <= w2_new_bit_q;
    end

    assign wq_addr_q[i]   = entry_addr_q;
    assign wq_beat_q[i]   = entry_beat_q;
    assign wq_inject_q[i] = entry_inject_q;
    assign wq_bit_q[i]    = entry_bit_q;
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      wq_head_q  <= '0;
      wq_count_q <= '0;
      wq_full_q  <= 1'b0;
    end else begin
      if (wq_pop) begin
        wq_head_q <= wq_head_next;
      end
      wq_count_q <= wq_count_d;
      wq_full_q  <= wq_count_d == COUNT_WIDTH'(WQ_DEPTH);
    end
  end

  // Store
  pbuf_store u_store (
    .clk         (bank_clk),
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
    .inject      (write_inject),
    .inject_bit  (write_bit),
    .read_word   (read_word),
    .col_err     (col_err),
    .busy        (store_busy)
  );

  // Forwarding: the newest queued entry for the row wins
  // The queue changes only at the end of slot 1, so the match taken in the read's slot still holds for its data.
  assign read_any = read_q | scrub_q | reread_q;

  always_comb begin
    fwd_hit   = 1'b0;
    fwd_index = '0;
    for (int k = 0; k < WQ_DEPTH; k++) begin
      if ((k < int'(wq_count_q)) && (wq_addr_q[wq_order[k]] == addr_q)) begin
        fwd_hit   = 1'b1;
        fwd_index = wq_order[k];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      rd_pend_q <= 1'b0;
      fwd_hit_q <= 1'b0;
    end else begin
      rd_pend_q <= read_any;
      fwd_hit_q <= read_any & fwd_hit;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (read_any) begin
      fwd_index_q <= fwd_index;
    end
  end

  // Read output register, held on request
  pbuf_clock_gate u_read_gate (
    .clk     (bank_clk),
    .en      (rd_pend_q & !hold_q),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data_q <= fwd_hit_q ? wq_beat_q[fwd_index_q] : read_word;
  end

  assign rd_data = rd_data_q;
  assign wq_full = wq_full_q;
  assign scan_out = 8'h00;

endmodule
