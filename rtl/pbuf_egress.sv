// Egress serialiser: sends each checked cell as four beats, with out_last on the fourth. Beats alternate between two
// output registers, A with beats 0 and 2 and B with beats 1 and 3, and a select flop that toggles on every transfer
// puts one of them on the port. A register is refilled only after a cycle in which its valid flag was already low,
// so its load enable, data select and clock gate see registered state alone, and out_ready reaches only the valid
// flags, the selects, the word select's copies and the loaded, done and done_error flops. Beat 0 comes straight from
// the check register as the cell is taken, beats 1 to 3 wait with the syndrome, and a failed partition's beat is
// rebuilt on its way into A or B. A and B never load in the same cycle, so both take one shared next-beat word, and
// only 512 data wires reach the east edge. out_valid selects the flags through two more select copies that the core
// reset clears at once, so it is low at the pin from the assertion of that reset.

module pbuf_egress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear_n,
  input  logic          scan_en,

  // Check register
  input  logic          cell_valid,
  input  logic [2047:0] cell_beats,
  input  logic [511:0]  cell_syndrome,
  input  logic [3:0]    cell_select,
  input  logic          cell_error,
  input  logic [7:0]    cell_addr,
  output logic          take,

  // East port
  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic          out_last,
  output logic          out_error,

  // Events, one cycle after the transfer
  output logic          loaded,
  output logic          done,
  output logic          done_error,
  output logic [7:0]    done_addr
);

  logic [16:0]   sel_q;
  logic          sel_next;
  logic          valid_sel_a_q;
  logic          valid_sel_b_q;
  logic          transfer;
  logic          finish;
  logic          last_waits;
  logic          behind_q;

  logic          a_valid_q;
  logic          a_error_q;
  logic          a_due_q;
  logic          a_load;
  logic          a_pop;
  logic [511:0]  a_source;
  logic [511:0]  a_syndrome;
  logic [15:0]   a_select;
  logic [15:0]   a_due_copy_q;
  logic          a_due_toggle;
  logic [511:0]  a_data_d;
  logic [511:0]  a_data_q;
  logic          a_clk;

  logic          b_valid_q;
  logic          b_last_q;
  logic          b_error_q;
  logic [1:0]    b_due_q;
  logic          b_load;
  logic          b_pop;
  logic [511:0]  b_source;
  logic [15:0]   b_select;
  logic [15:0]   b_first_copy_q;
  logic          b_first_toggle;
  logic [511:0]  b_data_d;
  logic [511:0]  b_data_q;
  logic [7:0]    b_addr_q;
  logic          b_clk;

  logic [511:0]  next_data;
  logic [15:0]   b_load_copy_q;
  logic          b_load_popped;
  logic          b_load_held;

  logic [511:0]  hold_q [3];
  logic [511:0]  syndrome_q;
  logic [3:1]    select_q;
  logic          error_q;
  logic [7:0]    addr_q;
  logic          hold_clk;

  // Loads
  // Take needs no check of B. B loads beat 3 at the second edge after sending beat 1, and a take comes at the second
  // edge after A sent beat 2, which is one edge later at the soonest.
  assign take = cell_valid & !a_valid_q & !a_due_q;
  assign a_load = take | (!a_valid_q & a_due_q);
  assign b_load = !b_valid_q & (b_due_q != 2'd0);

  // Data select copies
  // Each copy toggles with its master flop. Written as a toggle, the copies stay apart through synthesis.
  assign a_due_toggle = (take | (a_due_q & !a_load)) ^ a_due_q;
  assign b_first_toggle = (take | (b_due_q[1] & !b_load)) ^ b_due_q[1];

  // Port
  // The select is kept as seventeen copies that toggle together. Sixteen each drive the selects of 32 port bits
  // beside their pins, so that no select tree stands between a copy and its bits, and the last one serves the
  // handshake.
  assign out_last = sel_q[16] & b_last_q;
  assign out_error = sel_q[16] ? b_error_q : a_error_q;

  for (genvar k = 0; k < 16; k++) begin : g_port
    assign out_data[32 * k +: 32] = sel_q[k] ? b_data_q[32 * k +: 32] : a_data_q[32 * k +: 32];
  end

  assign sel_next = sel_q[16] ^ transfer;

  // Valid selects
  // Two copies of the handshake select, one per flag, with an asynchronous clear and no synchronous reset. While
  // the core reset clears them, out_valid is low and a transfer seen inside is one that the reset discards. After
  // the clear ends they take sel_next at the first edge, when the reset copy still holds sel_q at 0.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      valid_sel_a_q <= 1'b0;
      valid_sel_b_q <= 1'b0;
    end else begin
      valid_sel_a_q <= !sel_next;
      valid_sel_b_q <= sel_next;
    end
  end

  assign out_valid = (valid_sel_b_q & b_valid_q) | (valid_sel_a_q & a_valid_q);

  // A beat leaves only while the pin shows out_valid, also in the two edges after a relock, when the flags still
  // hold the state in which the clock stopped.
  assign transfer = out_valid & out_ready;

  assign a_pop = transfer & !sel_q[16];
  assign b_pop = transfer & sel_q[16];
  assign finish = b_pop & b_last_q;

  // Register A: beat 0 from the check register, beat 2 from hold
  // The registers of each group of 32 bits stand beside their port pins, and each group has its own copy of the
  // data select, as of the port select.
  for (genvar k = 0; k < 16; k++) begin : g_a
    always_comb begin
      if (a_due_copy_q[k]) begin
        a_source[32 * k +: 32]   = hold_q[1][32 * k +: 32];
        a_syndrome[32 * k +: 32] = syndrome_q[32 * k +: 32];
        a_select[k]              = select_q[2];
      end else begin
        a_source[32 * k +: 32]   = cell_beats[32 * k +: 32];
        a_syndrome[32 * k +: 32] = cell_syndrome[32 * k +: 32];
        a_select[k]              = cell_select[0];
      end
    end

    assign a_data_d[32 * k +: 32] = a_source[32 * k +: 32] ^ (a_select[k] ? a_syndrome[32 * k +: 32] : '0);
  end

  pbuf_clock_gate u_a_gate (
    .clk     (clk),
    .en      (a_load),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data_q <= next_data;
  end

  // Register B: beats 1 and 3 from hold
  for (genvar k = 0; k < 16; k++) begin : g_b
    assign b_source[32 * k +: 32] = b_first_copy_q[k] ? hold_q[0][32 * k +: 32] : hold_q[2][32 * k +: 32];
    assign b_select[k] = b_first_copy_q[k] ? select_q[1] : select_q[3];
    assign b_data_d[32 * k +: 32] = b_source[32 * k +: 32] ^ (b_select[k] ? syndrome_q[32 * k +: 32] : '0);
  end

  pbuf_clock_gate u_b_gate (
    .clk     (clk),
    .en      (b_load),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data_q <= next_data;
    b_addr_q <= addr_q;
  end

  // Next beat
  // Each load follows a take or the pop of that register's previous beat, one beat a cycle, so a_load and b_load
  // are never high together (proved in formal/egress_loads.sby). The word is selected by b_load, and each group of
  // 32 bits keeps a copy of it beside its muxes, so that no 512-load select stands on the path. A copy holds next
  // cycle's b_load. With B empty, B loads next only after a take finds no beat due. With B full, it loads next
  // after a pop while a beat is still due or a cell is taken. Both cases are formed ahead of the transfer, which
  // arrives late from out_ready and only selects between them at each copy.
  assign b_load_popped = b_valid_q ? sel_q[16] & (take | (b_due_q != 2'd0)) : (b_due_q == 2'd0) & take;
  assign b_load_held = !b_valid_q & (b_due_q == 2'd0) & take;

  for (genvar k = 0; k < 16; k++) begin : g_next
    assign next_data[32 * k +: 32] = b_load_copy_q[k] ? b_data_d[32 * k +: 32] : a_data_d[32 * k +: 32];
  end

`ifdef FORMAL
  logic formal_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formal_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (formal_reset_seen && rst_n) begin
      assert (!(a_load && b_load));
      assert (b_load_copy_q == {16{b_load}});
      assert (!a_load || next_data == a_data_d);
      assert (!b_load || next_data == b_data_d);
    end
  end
`endif

  // Beats 1 to 3
  pbuf_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q[0]  <= cell_beats[1023:512];
    hold_q[1]  <= cell_beats[1535:1024];
    hold_q[2]  <= cell_beats[2047:1536];
    syndrome_q <= cell_syndrome;
    select_q   <= cell_select[3:1];
    error_q    <= cell_error;
    addr_q     <= cell_addr;
  end

  // A cell taken while the last beat of the one before still waits in B is reported as loaded only when that beat
  // leaves. The scheduler counts reads ahead of the serialiser up to loaded, and the port allows at most three.
  assign last_waits = b_valid_q & b_last_q & !finish;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q      <= '0;
      a_valid_q  <= 1'b0;
      a_error_q  <= 1'b0;
      a_due_q    <= 1'b0;
      a_due_copy_q <= '0;
      b_valid_q  <= 1'b0;
      b_last_q   <= 1'b0;
      b_error_q  <= 1'b0;
      b_due_q    <= 2'd0;
      b_first_copy_q <= '0;
      b_load_copy_q <= '0;
      behind_q   <= 1'b0;
      loaded     <= 1'b0;
      done       <= 1'b0;
      done_error <= 1'b0;
    end else begin
      sel_q <= sel_q ^ {17{transfer}};

      if (a_load) begin
        a_valid_q <= 1'b1;
        a_error_q <= a_due_q ? error_q : cell_error;
      end else if (a_pop) begin
        a_valid_q <= 1'b0;
      end

      if (take) begin
        a_due_q <= 1'b1;
      end else if (a_load) begin
        a_due_q <= 1'b0;
      end

      if (b_load) begin
        b_valid_q <= 1'b1;
        b_last_q  <= b_due_q == 2'd1;
        b_error_q <= error_q;
      end else if (b_pop) begin
        b_valid_q <= 1'b0;
      end

      if (take) begin
        b_due_q <= 2'd2;
      end else if (b_load) begin
        b_due_q <= b_due_q - 2'd1;
      end

      a_due_copy_q   <= a_due_copy_q ^ {16{a_due_toggle}};
      b_first_copy_q <= b_first_copy_q ^ {16{b_first_toggle}};
      b_load_copy_q  <= transfer ? b_load_copy_q ^ {16{b_load_popped ^ b_load}}
                                 : b_load_copy_q ^ {16{b_load_held ^ b_load}};

      behind_q   <= (take | behind_q) & last_waits;
      loaded     <= (take | behind_q) & !last_waits;
      done       <= finish;
      done_error <= finish & b_error_q;
    end
  end

  // Event address
  // done_addr loads b_addr_q in every cycle, not only on finish, to keep out_ready off its eight enables. Its one
  // reader takes it only with done_error, in the cycle after a finish, when it holds the address of the cell whose
  // last beat left.
  always_ff @(posedge clk) begin
    done_addr <= b_addr_q;
  end

`ifdef FORMAL
  logic [7:0] formal_finish_addr;

  always_ff @(posedge clk) begin
    if (finish) begin
      formal_finish_addr <= b_addr_q;
    end
  end

  always_comb begin
    if (formal_reset_seen) begin
      assert (!done_error || done);
      assert (!done || done_addr == formal_finish_addr);
    end
  end
`endif

endmodule
