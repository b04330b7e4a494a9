// Window scheduler: owns the free-running slot counter and the registers that drive every store's command pins.
// In each window it issues at most one cell write (decided in slot 2), one egress read (slot 0) and one scrub or
// re-read (slot 1), and it passes the scrubber's repairs and corrections through. Writes go in commit order and
// reads in acceptance order. A read waits for every write to its row committed no later than its acceptance, and a
// write never waits for a read. It also runs the zero sweep, the read credits, the ready outputs and the egress
// register occupancy.

module pbuf_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,

  // Read requests
  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  output logic        rd_ready,

  // Ingress
  input  logic        in_cell_start,
  input  logic        in_first_next,
  input  logic [3:0]  stage_next,
  input  logic        commit,
  input  logic [7:0]  commit_addr,
  output logic        in_ready_next,
  output logic        correct_load,

  // Store commands, index 4 is the row-parity store
  output logic [1:0]  slot,
  output logic        cmd_write,
  output logic        cmd_zero,
  output logic        cmd_read,
  output logic        cmd_scrub,
  output logic        cmd_reread,
  output logic        cmd_hold,
  output logic [4:0]  cmd_correct,
  output logic [4:0]  cmd_repair,
  output logic [9:0]  cmd_inject,
  output logic [8:0]  cmd_inj_bit,
  output logic [7:0]  cmd_addr,
  output logic [4:0]  bank_act,
  output logic [3:0]  bank_rst_n,
  input  logic [3:0]  wq_full,
  input  logic [4:0]  col_err,

  // Scrubber
  output logic [1:0]  slot_now,
  output logic        init_done,
  output logic [3:0]  wq_full_seen,
  output logic [4:0]  col_err_seen,
  input  logic        scrub_request,
  input  logic        guard,
  input  logic        scrub_issue,
  input  logic        reread_issue,
  input  logic [7:0]  scrub_row,
  input  logic [4:0]  repair_issue,
  input  logic [4:0]  correct_issue,
  input  logic [7:0]  correct_row,
  input  logic        bus_reserve,
  input  logic        write_block,
  input  logic [9:0]  inject,
  input  logic [8:0]  inject_bit,
  output logic        defer,
  output logic        result_valid,
  output logic        result_void,
  output logic        result_flag,
  output logic        reread_at_check,
  output logic        reread_valid,

  // Check register and serialiser
  input  logic        check_flag,
  output logic        check_load,
  output logic        check_load_egress,
  output logic        check_valid,
  output logic [7:0]  check_addr,
  input  logic        egress_take,
  input  logic        egress_loaded,
  input  logic        egress_done
);

  logic [1:0]  slot_q;
  logic        slot0;
  logic        slot2;

  // Zero sweep
  logic        sweep_q;
  logic [7:0]  sweep_row_q;
  logic        init_done_q;
  logic        zero_issue;

  // Read requests, oldest first
  logic [7:0]  rd_fifo_q [3];
  logic [1:0]  rd_older_q [3];
  logic [1:0]  rd_older [3];
  logic [1:0]  rd_older_next [3];
  logic [1:0]  rd_count_q;
  logic        rd_ready_q;
  logic        rd_ready_next;
  logic        rd_accept;
  logic        rd_accept_q;
  logic        read_issue;
  logic        read_blocked;
  logic        write_issue;
  logic [1:0]  outstanding_q;
  logic [2:0]  outstanding_d;
  logic [1:0]  credits_q;

  // Committed writes not yet issued, oldest first, each with the injection taken at its commit
  logic [7:0]  pend_addr_q [2];
  logic [9:0]  pend_inject_q [2];
  logic [8:0]  pend_inj_bit_q [2];
  logic [1:0]  pend_count_q;
  logic        head_valid;
  logic [7:0]  head_addr;
  logic [9:0]  head_inject;
  logic [8:0]  head_inj_bit;
  logic [7:0]  pend_addr_d [2];
  logic [9:0]  pend_inject_d [2];
  logic [8:0]  pend_inj_bit_d [2];
  logic [1:0]  pend_count_d;
  logic [7:0]  order_addr [2];
  logic [1:0]  order_valid;
  logic [1:0]  open_q;
  logic [2:0]  open_d;

  // Egress and scrub occupancy of the read output and check registers
  logic [3:1]  read_pipe_q;
  logic [7:0]  read_addr_q;
  logic [6:1]  scrub_pipe_q;
  logic [6:1]  reread_pipe_q;
  logic        held_q;
  logic        r_egress_q;
  logic        r_scrub_q;
  logic [7:0]  r_addr_q;
  logic        c_egress_q;
  logic        c_scrub_q;
  logic [7:0]  c_addr_q;
  logic        egress_move;
  logic        scrub_move;
  logic        hold_d;
  logic        behind;
  logic        egress_clear;
  logic        skip_q;

  // Command registers
  logic [1:0]  slot_port_q;
  logic        write_port_q;
  logic        zero_port_q;
  logic        read_port_q;
  logic        scrub_port_q;
  logic        reread_port_q;
  logic        hold_port_q;
  logic [4:0]  correct_port_q;
  logic [4:0]  repair_port_q;
  logic [9:0]  inject_port_q;
  logic [8:0]  inj_bit_port_q;
  logic [7:0]  addr_port_q;
  logic [7:0]  addr_d;
  logic [4:0]  act_q;
  logic [4:0]  act_d;
  logic [3:0]  bank_rst_n_q;
  logic        common_act;
  logic [3:0]  wq_full_q;
  logic [4:0]  col_err_q;
  logic        result_valid_q;
  logic        result_void_q;
  logic        result_flag_q;

  // Slot counter: slot_q is the slot that the SRAM pins carry in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  // A decision in this cycle sets the command pins of the next cycle for the operation in the one after
  assign slot0 = slot_q == 2'd0;
  assign slot2 = slot_q == 2'd2;

  // Zero sweep, one row per window after reset
  assign zero_issue = slot2 & sweep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q     <= 1'b1;
      sweep_row_q <= 8'd0;
      init_done_q <= 1'b0;
    end else begin
      if (zero_issue) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        if (sweep_row_q == 8'd255) begin
          sweep_q <= 1'b0;
        end
      end
      if (slot2 && !sweep_q) begin
        init_done_q <= 1'b1;
      end
    end
  end

  // Read request queue
  assign rd_accept = rd_valid & rd_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_count_q  <= 2'd0;
      rd_accept_q <= 1'b0;
    end else begin
      rd_count_q  <= rd_count_q + 2'(rd_accept) - 2'(read_issue);
      rd_accept_q <= rd_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      rd_fifo_q[0] <= rd_fifo_q[1];
      rd_fifo_q[1] <= rd_fifo_q[2];
    end
    if (rd_accept) begin
      rd_fifo_q[rd_count_q - 2'(read_issue)] <= rd_addr;
    end
  end

  // Writes in issue order: the pending list, then this cycle's commit
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (i < int'(pend_count_q)) begin
        order_addr[i]  = pend_addr_q[i];
        order_valid[i] = 1'b1;
      end else begin
        order_addr[i]  = commit_addr;
        order_valid[i] = commit && (i == int'(pend_count_q));
      end
    end
  end

  // Writes older than each queued read
  // Each read keeps the number of writes ahead of it in issue order that were committed no later than its own
  // acceptance. A commit seen in the cycle after a read was accepted belongs to a fourth beat accepted in the read's
  // cycle, so it counts for that read too. Every write issued lowers the counts by one.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rd_older[k] = rd_older_q[k];
      if (rd_accept_q && commit && (k == int'(rd_count_q) - 1)) begin
        rd_older[k] = rd_older_q[k] + 2'd1;
      end
      rd_older_next[k] = rd_older[k];
      if (write_issue && (rd_older[k] != 2'd0)) begin
        rd_older_next[k] = rd_older[k] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      rd_older_q[k] <= rd_older_next[k];
    end
    if (read_issue) begin
      rd_older_q[0] <= rd_older_next[1];
      rd_older_q[1] <= rd_older_next[2];
    end
    if (rd_accept) begin
      rd_older_q[rd_count_q - 2'(read_issue)] <= pend_count_d;
    end
  end

  // Oldest write
  always_comb begin
    if (pend_count_q != 2'd0) begin
      head_valid   = 1'b1;
      head_addr    = pend_addr_q[0];
      head_inject  = pend_inject_q[0];
      head_inj_bit = pend_inj_bit_q[0];
    end else begin
      head_valid   = commit;
      head_addr    = commit_addr;
      head_inject  = inject;
      head_inj_bit = inject_bit;
    end
  end

  assign write_issue = slot2 && !sweep_q && head_valid && !write_block;

  // Pending writes after this cycle
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pend_addr_d[i]    = pend_addr_q[i];
      pend_inject_d[i]  = pend_inject_q[i];
      pend_inj_bit_d[i] = pend_inj_bit_q[i];
    end
    pend_count_d = pend_count_q;
    if (write_issue && (pend_count_q != 2'd0)) begin
      pend_addr_d[0]    = pend_addr_d[1];
      pend_inject_d[0]  = pend_inject_d[1];
      pend_inj_bit_d[0] = pend_inj_bit_d[1];
      pend_count_d = pend_count_q - 2'd1;
    end
    if (commit && !(write_issue && (pend_count_q == 2'd0))) begin
      pend_addr_d[pend_count_d[0]]    = commit_addr;
      pend_inject_d[pend_count_d[0]]  = inject;
      pend_inj_bit_d[pend_count_d[0]] = inject_bit;
      pend_count_d = pend_count_d + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_count_q <= 2'd0;
    end else begin
      pend_count_q <= pend_count_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      pend_addr_q[i]    <= pend_addr_d[i];
      pend_inject_q[i]  <= pend_inject_d[i];
      pend_inj_bit_q[i] <= pend_inj_bit_d[i];
    end
  end

  // Egress read: credits free, and no older write to the row still to issue
  always_comb begin
    read_blocked = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (order_valid[i] && (i < int'(rd_older[0])) && (order_addr[i] == rd_fifo_q[0])) begin
        read_blocked = 1'b1;
      end
    end
  end

  assign read_issue = slot0 && init_done_q && (rd_count_q != 2'd0) && (credits_q != 2'd0) && !read_blocked && !skip_q;

  // Credits: one per cell between issue and the serialiser's last beat
  // Reads ahead of the serialiser: accepted and not yet loaded into it
  assign outstanding_d = 3'(outstanding_q) + 3'(rd_accept) - 3'(egress_loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q     <= 2'd3;
      outstanding_q <= 2'd0;
    end else begin
      credits_q     <= credits_q - 2'(read_issue) + 2'(egress_done);
      outstanding_q <= outstanding_d[1:0];
    end
  end

  assign rd_ready_next = init_done_q && (outstanding_d < 3'd3);

  // Read port ready
  // It clears at once with the core reset, as in_ready's port copy does, and both the pin and rd_accept read it, so
  // no request is taken while the pin is low. It has no synchronous reset, because init_done_q holds rd_ready_next
  // low after the clear ends until the zero sweep is over.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rd_ready_q <= 1'b0;
    end else begin
      rd_ready_q <= rd_ready_next;
    end
  end

  // Ingress: a new cell starts only while at most one other has its write still to issue, because each partition
  // stages two beats; the write bus stays free for a correction.
  assign open_d = 3'(open_q) + 3'(in_cell_start) - 3'(write_issue);
  assign in_ready_next = init_done_q && (wq_full_q == 4'h0) && !bus_reserve && (!in_first_next || (open_d <= 3'd1));
  assign correct_load = correct_issue != 5'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 2'd0;
    end else begin
      open_q <= open_d[1:0];
    end
  end

  // Read output and check register occupancy
  // An egress cell lands in the read output registers at the end of slot 3 and moves on as soon as the check
  // register is empty. Scrub data lands at the end of slot 0 and moves in slot 2, so it needs the check register
  // free of egress cells by then.
  assign egress_move = r_egress_q & !c_egress_q;
  assign scrub_move = scrub_pipe_q[5] & r_scrub_q & !c_egress_q;

  // Hold: in slot 2, when the egress cell of this window may still sit in the read output registers in slot 0,
  // the scrub data is kept out of them and the scrub read is lost.
  assign hold_d = scrub_pipe_q[1] & (read_pipe_q[2] | r_egress_q) & (c_egress_q | r_egress_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q   <= '0;
      scrub_pipe_q  <= '0;
      reread_pipe_q <= '0;
      held_q        <= 1'b0;
      r_egress_q    <= 1'b0;
      r_scrub_q     <= 1'b0;
      c_egress_q    <= 1'b0;
      c_scrub_q     <= 1'b0;
    end else begin
      read_pipe_q   <= {read_pipe_q[2:1], read_issue};
      scrub_pipe_q  <= {scrub_pipe_q[5:1], scrub_issue | reread_issue};
      reread_pipe_q <= {reread_pipe_q[5:1], reread_issue};
      held_q        <= hold_port_q;
      r_egress_q    <= read_pipe_q[3] | (r_egress_q & !egress_move);
      r_scrub_q     <= (scrub_pipe_q[3] & !held_q) | (r_scrub_q & !scrub_pipe_q[5]);
      c_egress_q    <= egress_move | (c_egress_q & !egress_take);
      c_scrub_q     <= scrub_move;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_addr_q <= rd_fifo_q[0];
    end
    if (read_pipe_q[3]) begin
      r_addr_q <= read_addr_q;
    end
    if (egress_move) begin
      c_addr_q <= r_addr_q;
    end
  end

  assign check_load = egress_move | scrub_move;
  assign check_load_egress = egress_move;
  assign check_valid = c_egress_q;
  assign check_addr = c_addr_q;

  // Scrub deferral
  // With out_ready high, a scrub decided now finds the check register free in its slot 2 if that register is empty
  // or hands its cell to the serialiser now, and rd_data holds no cell with another beside it in the check register
  // or behind it in this window's read. In step the stream always meets this. After a stall, back-to-back reads can
  // keep every cell a cycle or more behind, and they stay in that phase while reads wait, and during a long stall the
  // cells wait in the check register. The scrub then waits a window and that window issues no egress read, which
  // drains the path and brings the stream back into step.
  assign behind = (c_egress_q & !egress_take) | (r_egress_q & (c_egress_q | read_pipe_q[1]));

  // Guarded reads
  // Even in step, out_ready low in the four cycles after the decision keeps this window's cell in the check register
  // in slot 2. A guarded read waits until no egress cell can reach the check register before that slot: none issued
  // in this window and none in rd_data, and the check register empty or handing its cell to the serialiser now.
  assign egress_clear = !read_pipe_q[1] & !r_egress_q & (!c_egress_q | egress_take);
  assign defer = behind | (guard & !egress_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_q <= 1'b0;
    end else begin
      skip_q <= (scrub_request & defer) | (skip_q & !slot0);
    end
  end

  // Scrub results, one cycle after the check register held the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_void_q  <= 1'b0;
      result_flag_q  <= 1'b0;
    end else begin
      result_valid_q <= scrub_pipe_q[6] & !reread_pipe_q[6];
      result_void_q  <= !c_scrub_q;
      result_flag_q  <= c_scrub_q & check_flag;
    end
  end

  assign result_valid = result_valid_q;
  assign result_void = result_void_q;
  assign result_flag = result_flag_q;
  assign reread_at_check = reread_pipe_q[6];
  assign reread_valid = c_scrub_q;

  // Command pins
  always_comb begin
    case (slot_q)
      2'd2:    addr_d = sweep_q ? sweep_row_q : head_addr;
      2'd3:    addr_d = correct_row;
      2'd0:    addr_d = rd_fifo_q[0];
      default: addr_d = scrub_row;
    endcase
  end

  assign common_act = write_issue | zero_issue | read_issue | scrub_issue | reread_issue | (hold_d != hold_port_q);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      act_d[p] = common_act | stage_next[p] | correct_issue[p] | repair_issue[p];
    end
    act_d[4] = common_act | correct_issue[4] | repair_issue[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_port_q    <= 2'd1;
      write_port_q   <= 1'b0;
      zero_port_q    <= 1'b0;
      read_port_q    <= 1'b0;
      scrub_port_q   <= 1'b0;
      reread_port_q  <= 1'b0;
      hold_port_q    <= 1'b0;
      correct_port_q <= '0;
      repair_port_q  <= '0;
      inject_port_q  <= '0;
      act_q          <= '1;
      bank_rst_n_q   <= '0;
      wq_full_q      <= '0;
      col_err_q      <= '0;
    end else begin
      slot_port_q    <= slot_q + 2'd2;
      write_port_q   <= write_issue;
      zero_port_q    <= zero_issue;
      read_port_q    <= read_issue;
      scrub_port_q   <= scrub_issue;
      reread_port_q  <= reread_issue;
      hold_port_q    <= hold_d;
      correct_port_q <= correct_issue;
      repair_port_q  <= repair_issue;
      inject_port_q  <= write_issue ? head_inject : '0;
      act_q          <= act_d;
      bank_rst_n_q   <= '1;
      wq_full_q      <= wq_full;
      col_err_q      <= col_err;
    end
  end

  always_ff @(posedge clk) begin
    addr_port_q    <= addr_d;
    inj_bit_port_q <= head_inj_bit;
  end

  assign slot = slot_port_q;
  assign cmd_write = write_port_q;
  assign cmd_zero = zero_port_q;
  assign cmd_read = read_port_q;
  assign cmd_scrub = scrub_port_q;
  assign cmd_reread = reread_port_q;
  assign cmd_hold = hold_port_q;
  assign cmd_correct = correct_port_q;
  assign cmd_repair = repair_port_q;
  assign cmd_inject = inject_port_q;
  assign cmd_inj_bit = inj_bit_port_q;
  assign cmd_addr = addr_port_q;
  assign bank_act = act_q;
  assign bank_rst_n = bank_rst_n_q;
  assign rd_ready = rd_ready_q;
  assign slot_now = slot_q;
  assign init_done = init_done_q;
  assign wq_full_seen = wq_full_q;
  assign col_err_seen = col_err_q;

endmodule
