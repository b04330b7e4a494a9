// Scrubber: reads one row per SCRUB_INTERVAL in slot 3, four rows to a group, and acts once the group's row flags and
// column checks are in. A column-only failure rewrites that store's column-parity word, rows flagged with exactly one
// failing store are re-read and written back corrected one at a time, and anything else is counted as uncorrectable. A
// group with a scrub result lost to the egress path is scanned again, after a second loss with guarded reads that no
// egress cell can displace, and so is the group in progress when FAIL_MASK is set, because nothing is written while a
// partition is marked failed. The unit also keeps the error counters, LAST_ERR and IRQ_STATUS, and attaches an armed
// error injection to the next commit.

module pbuf_scrub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_now,
  input  logic        init_done,

  // Configuration and clears from the CSR domain
  input  logic        cfg_scrub_en,
  input  logic [15:0] cfg_scrub_interval,
  input  logic [3:0]  cfg_fail_mask,
  input  logic        cfg_inject_arm,
  input  logic [1:0]  cfg_inject_request,
  input  logic [3:0]  cfg_inject_target,
  input  logic        clr_corr_count,
  input  logic        clr_uncorr_count,
  input  logic        clr_egress_count,
  input  logic [2:0]  clr_irq,

  // Scheduler status
  input  logic        defer,
  input  logic [3:0]  wq_full,
  input  logic [4:0]  col_err,
  input  logic        result_valid,
  input  logic        result_void,
  input  logic        result_flag,
  input  logic        reread_at_check,
  input  logic        reread_valid,
  input  logic        write_port_valid,
  input  logic [7:0]  write_port_addr,
  input  logic        commit,

  // Egress errors
  input  logic        egress_error,
  input  logic [7:0]  egress_error_addr,

  // Requests for this cycle's decision
  output logic        scrub_request,
  output logic        guard,
  output logic        scrub_issue,
  output logic        reread_issue,
  output logic [7:0]  scrub_row,
  output logic [4:0]  repair_issue,
  output logic [4:0]  correct_issue,
  output logic [7:0]  correct_row,
  output logic [2:0]  correct_target,
  output logic        bus_reserve,
  output logic        write_block,
  output logic [9:0]  inject,

  // Core registers read by the CSR block
  output logic [15:0] corr_count,
  output logic [15:0] uncorr_count,
  output logic [15:0] egress_err_count,
  output logic [15:0] last_err,
  output logic [2:0]  irq_status,
  output logic [1:0]  inject_taken
);

  localparam logic [1:0] KIND_CORRECTED = 2'd1;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] KIND_EGRESS = 2'd3;

  logic        masked;
  logic        active;
  logic [14:0] interval_windows;
  logic [13:0] wait_q;
  logic        due;

  // Group scan
  logic [5:0]  group_q;
  logic [2:0]  issued_q;
  logic [2:0]  results_q;
  logic [3:0]  flags_q;
  logic        lost_q;
  logic        dropped_q;
  logic        egress_loss;
  logic        lost_once_q;
  logic        guard_q;
  logic        paused;
  logic [4:0]  failed_q;
  logic        group_end;
  logic        decide;
  logic [3:0]  rows;
  logic [4:0]  stores;
  logic        stores_one;
  logic [2:0]  store_index;
  logic [2:0]  store_high;
  logic [2:0]  store_count;

  // Corrections
  logic        correcting_q;
  logic [3:0]  pending_q;
  logic [2:0]  target_q;
  logic        inflight_q;
  logic        late_q;
  logic [3:0]  written_q;
  logic [1:0]  row_index;
  logic [7:0]  fix_row;
  logic        target_full;
  logic        write_hits_row;
  logic        correct_now;

  // Events
  logic        repair_event;
  logic        uncorr_event;
  logic [2:0]  corr_inc;
  logic [15:0] last_err_d;
  logic        last_err_en;
  logic [2:0]  irq_set;

  logic        clr_corr_q;
  logic        clr_uncorr_q;
  logic        clr_egress_q;
  logic [2:0]  clr_irq_q;
  logic        clr_corr_edge;
  logic        clr_uncorr_edge;
  logic        clr_egress_edge;
  logic [2:0]  clr_irq_edge;

  logic        inject_apply;

  // A failed partition may read as zeros, which flags every row of a group while its own column check passes. Any
  // correction or repair would then write wrong data over good cells, so the scrubber stops while a bit is set.
  assign masked = cfg_fail_mask != 4'h0;
  assign active = init_done & cfg_scrub_en & !masked;

  // Interval in windows, rounded up, at least one
  always_comb begin
    interval_windows = 15'((17'(cfg_scrub_interval) + 17'd3) >> 2);
    if (interval_windows == 15'd0) begin
      interval_windows = 15'd1;
    end
  end

  assign due = (15'(wait_q) + 15'd1) >= interval_windows;

  // Scrub reads and re-reads, a slot-1 decision that the scheduler may defer
  assign scrub_request = (slot_now == 2'd1) && active &&
                         (correcting_q ? (!inflight_q && !target_full) : ((issued_q < 3'd4) && due));
  assign scrub_issue = scrub_request && !correcting_q && !defer;
  assign scrub_row = correcting_q ? fix_row : {group_q, issued_q[1:0]};
  assign guard = guard_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (slot_now == 2'd1) begin
      if (scrub_issue) begin
        wait_q <= '0;
      end else if (wait_q != '1) begin
        wait_q <= wait_q + 14'd1;
      end
    end
  end

  // A group whose scan stops part way is scanned again, because its earlier row flags go stale meanwhile. With a
  // partition marked failed, results still in flight are dropped as well.
  assign paused = (issued_q != 3'd0) && (masked || (!active && !correcting_q && (issued_q != 3'd4)));

  // Group outcome, on the fourth result
  // The stores' column checks reach us one cycle before the last row's result, so failed_q already holds them.
  assign group_end = result_valid && (results_q == 3'd3);

  always_comb begin
    rows = flags_q;
    rows[3] = result_flag;
    stores = failed_q;
  end

  always_comb begin
    store_index = 3'd0;
    store_high = 3'd0;
    store_count = 3'd0;
    for (int s = 4; s >= 0; s--) begin
      if (stores[s]) begin
        store_index = 3'(s);
        store_count = store_count + 3'd1;
      end
    end
    for (int s = 0; s < 5; s++) begin
      if (stores[s]) begin
        store_high = 3'(s);
      end
    end
  end

  assign stores_one = store_count == 3'd1;
  assign egress_loss = (group_end && (dropped_q || result_void)) ||
                       (correcting_q && !masked && reread_at_check && !reread_valid);
  assign decide = group_end && !(lost_q || result_void || masked);
  assign repair_event = decide && (rows == 4'h0) && (stores != 5'h00);
  assign uncorr_event = decide && (rows != 4'h0) && !stores_one;
  assign repair_issue = repair_event ? stores : 5'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q      <= '0;
      issued_q     <= '0;
      results_q    <= '0;
      flags_q      <= '0;
      lost_q       <= 1'b0;
      dropped_q    <= 1'b0;
      lost_once_q  <= 1'b0;
      guard_q      <= 1'b0;
      failed_q     <= '0;
      correcting_q <= 1'b0;
      pending_q    <= '0;
      target_q     <= '0;
    end else begin
      failed_q <= failed_q | col_err;
      if (paused) begin
        lost_q <= 1'b1;
      end
      if (scrub_issue) begin
        issued_q <= issued_q + 3'd1;
      end
      if (result_valid) begin
        flags_q[results_q[1:0]] <= result_flag & !result_void;
        lost_q                  <= lost_q | result_void | paused;
        dropped_q               <= dropped_q | result_void;
        results_q               <= results_q + 3'd1;
      end

      // Losses to the egress path: a scan with a lost result, or a lost re-read
      // A guarded read costs an egress read, so the first loss only repeats the scan or re-read. After a second,
      // every later read of the group is guarded.
      if (egress_loss) begin
        lost_once_q <= 1'b1;
        if (lost_once_q) begin
          guard_q <= 1'b1;
        end
      end

      if (group_end) begin
        issued_q  <= '0;
        results_q <= '0;
        flags_q   <= '0;
        lost_q    <= 1'b0;
        dropped_q <= 1'b0;
        failed_q  <= '0;
        if (decide) begin
          if ((rows != 4'h0) && stores_one) begin
            correcting_q <= 1'b1;
            pending_q    <= rows;
            target_q     <= store_index;
          end else begin
            group_q     <= group_q + 6'd1;
            lost_once_q <= 1'b0;
            guard_q     <= 1'b0;
          end
        end
      end
      if (correct_now || (correcting_q && !masked && reread_at_check && reread_valid && write_hits_row)) begin
        pending_q[row_index] <= 1'b0;
        if ((pending_q & ~(4'b0001 << row_index)) == 4'h0) begin
          correcting_q <= 1'b0;
          group_q      <= group_q + 6'd1;
          lost_once_q  <= 1'b0;
          guard_q      <= 1'b0;
        end
      end

      // Corrections still to do are dropped, and the group is scanned again once FAIL_MASK is clear
      if (masked) begin
        correcting_q <= 1'b0;
        pending_q    <= '0;
      end
    end
  end

  // Re-read and correction of one flagged row at a time
  // A write to the row driven after its scrub read replaces the flipped bit and leaves a stray column-parity bit
  // for the next pass, so the correction is dropped. This also covers a write driven between the re-read and the
  // correction, which would otherwise be overwritten by the older corrected beat.
  always_comb begin
    row_index = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (pending_q[r]) begin
        row_index = 2'(r);
      end
    end
  end

  assign fix_row = {group_q, row_index};
  assign target_full = (target_q < 3'd4) && wq_full[target_q[1:0]];
  assign reread_issue = scrub_request && correcting_q && !defer;
  assign write_hits_row = written_q[row_index] || (write_port_valid && (write_port_addr == fix_row));
  assign correct_now = correcting_q && !masked && reread_at_check && reread_valid && !write_hits_row && !target_full;
  assign correct_issue = correct_now ? (5'b00001 << target_q) : 5'h00;
  assign correct_row = fix_row;
  assign correct_target = target_q;
  assign bus_reserve = inflight_q && (slot_now == 2'd1);
  assign write_block = inflight_q && late_q && (target_q == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= 1'b0;
      late_q     <= 1'b0;
    end else begin
      if (reread_issue) begin
        inflight_q <= 1'b1;
        late_q     <= 1'b0;
      end else if (inflight_q) begin
        if (slot_now == 2'd1) begin
          late_q <= 1'b1;
        end
        if (reread_at_check) begin
          inflight_q <= 1'b0;
        end
      end
    end
  end

  // Rows of the group written since their scrub read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 4'h0;
    end else begin
      if (write_port_valid && (write_port_addr[7:2] == group_q)) begin
        written_q[write_port_addr[1:0]] <= 1'b1;
      end
      if (scrub_issue) begin
        written_q[issued_q[1:0]] <= 1'b0;
      end
    end
  end

  // Clear pulses last one CSR cycle, two core cycles, so only their first cycle acts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_corr_q   <= 1'b0;
      clr_uncorr_q <= 1'b0;
      clr_egress_q <= 1'b0;
      clr_irq_q    <= 3'b000;
    end else begin
      clr_corr_q   <= clr_corr_count;
      clr_uncorr_q <= clr_uncorr_count;
      clr_egress_q <= clr_egress_count;
      clr_irq_q    <= clr_irq;
    end
  end

  assign clr_corr_edge = clr_corr_count & !clr_corr_q;
  assign clr_uncorr_edge = clr_uncorr_count & !clr_uncorr_q;
  assign clr_egress_edge = clr_egress_count & !clr_egress_q;
  assign clr_irq_edge = clr_irq & ~clr_irq_q;

  // Counters, saturating; an event in the cycle of a clear is counted after it
  always_comb begin
    corr_inc = 3'd0;
    if (repair_event) begin
      corr_inc = store_count;
    end
    if (correct_now) begin
      corr_inc = 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_count       <= '0;
      uncorr_count     <= '0;
      egress_err_count <= '0;
    end else begin
      if (clr_corr_edge) begin
        corr_count <= 16'(corr_inc);
      end else if (17'(corr_count) + 17'(corr_inc) > 17'hFFFF) begin
        corr_count <= 16'hFFFF;
      end else begin
        corr_count <= corr_count + 16'(corr_inc);
      end
      if (clr_uncorr_edge) begin
        uncorr_count <= 16'(uncorr_event);
      end else if (uncorr_event && (uncorr_count != 16'hFFFF)) begin
        uncorr_count <= uncorr_count + 16'd1;
      end
      if (clr_egress_edge) begin
        egress_err_count <= 16'(egress_error);
      end else if (egress_error && (egress_err_count != 16'hFFFF)) begin
        egress_err_count <= egress_err_count + 16'd1;
      end
    end
  end

  // LAST_ERR: a scrub event wins over an egress error in the same cycle
  always_comb begin
    last_err_en = 1'b1;
    last_err_d = 16'h0000;
    if (correct_now) begin
      last_err_d = {2'b00, KIND_CORRECTED, 1'b0, target_q, fix_row};
    end else if (repair_event) begin
      last_err_d = {2'b00, KIND_CORRECTED, 1'b0, store_high, group_q, 2'b00};
    end else if (uncorr_event) begin
      last_err_d = {2'b00, KIND_UNCORRECTABLE, 1'b0, 3'd0, group_q, 2'b00};
    end else if (egress_error) begin
      last_err_d = {2'b00, KIND_EGRESS, 1'b0, 3'd0, egress_error_addr};
    end else begin
      last_err_en = 1'b0;
    end
  end

  assign irq_set = {egress_error, correct_now | repair_event, uncorr_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_err   <= '0;
      irq_status <= '0;
    end else begin
      if (last_err_en) begin
        last_err <= last_err_d;
      end
      irq_status <= (irq_status & ~clr_irq_edge) | irq_set;
    end
  end

  // Error injection into the next committed cell, which carries it through the write list
  assign inject_apply = commit && cfg_inject_arm && (cfg_inject_request != inject_taken);

  always_comb begin
    inject = 10'h000;
    if (inject_apply) begin
      case (cfg_inject_target)
        4'd0:    inject[0] = 1'b1;
        4'd1:    inject[2] = 1'b1;
        4'd2:    inject[4] = 1'b1;
        4'd3:    inject[6] = 1'b1;
        4'd4:    inject[8] = 1'b1;
        4'd8:    inject[1] = 1'b1;
        4'd9:    inject[3] = 1'b1;
        4'd10:   inject[5] = 1'b1;
        4'd11:   inject[7] = 1'b1;
        4'd12:   inject[9] = 1'b1;
        default: inject = 10'h000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken <= 2'd0;
    end else if (inject_apply) begin
      inject_taken <= cfg_inject_request;
    end
  end

endmodule
