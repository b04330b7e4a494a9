// Ingress assembly: takes beats from the west port, counts four beats to a cell and forms its row parity.
// Each accepted beat is registered at the port and then placed on the write bus to the partition that stores it,
// with that partition's stage strobe. The fourth beat commits the cell and moves its row parity into one of two
// registers, where it waits until the row-parity write lands. The scrubber borrows the write bus for a corrected
// word in cycles in which the scheduler has kept ingress from using it.

module pbuf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_n,
  input  logic         scan_en,

  // West port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_addr,

  // Scheduler
  input  logic         ready_next,
  output logic         cell_start,
  output logic         first_next,
  output logic         commit,
  output logic [7:0]   commit_addr,

  // Write bus to the partitions
  input  logic         correct_load,
  input  logic [511:0] correct_word,
  output logic [511:0] wr_data,
  output logic [3:0]   stage,
  output logic [3:0]   stage_next,

  // Row parity to the row-parity store
  input  logic         parity_pop,
  output logic [511:0] parity_word
);

  logic         in_ready_q;
  logic         in_ready_port_q;
  logic         accept;
  logic [1:0]   beat_q;
  logic [7:0]   cell_addr_q;

  logic [511:0] in_data_q;
  logic         in_clk;
  logic         held_q;
  logic [1:0]   held_beat_q;

  logic [511:0] wr_data_q;
  logic         wr_clk;
  logic [3:0]   stage_q;

  logic [511:0] parity_acc_q;
  logic         parity_acc_clk;
  logic [511:0] parity_sum;
  logic [511:0] parity_q [2];
  logic [1:0]   parity_clk;
  logic [1:0]   parity_valid_q;
  logic         parity_head_q;
  logic         parity_target;
  logic         cell_end;

  // Port handshake
  // A beat is taken on the pin's own register, so that no beat is taken while the pin shows in_ready low. The
  // internal copy runs on for two edges after a reset is asserted and for the first two edges after a relock.
  assign accept = in_valid & in_ready_port_q;
  assign cell_start = accept & (beat_q == 2'd0);
  assign first_next = (beat_q + 2'(accept)) == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_next;
    end
  end

  // Port copy of in_ready_q
  // It clears at once with the core reset, also while the PLL has stopped the clock. The handshake registers behind
  // accept can see that clear land in mid-cycle, and the core reset clears them two edges later. It has no
  // synchronous reset, because ready_next stays low after its clear ends until the zero sweep is over.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      in_ready_port_q <= 1'b0;
    end else begin
      in_ready_port_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q      <= 2'd0;
      held_q      <= 1'b0;
      held_beat_q <= 2'd0;
    end else begin
      beat_q      <= beat_q + 2'(accept);
      held_q      <= accept;
      held_beat_q <= beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_start) begin
      cell_addr_q <= in_addr;
    end
  end

  // Port register
  // It loads in every cycle in which the port is ready, and only a beat accepted in that cycle is used (held_q).
  // in_valid arrives too late from the west edge for a clock gate's enable check.
  pbuf_clock_gate u_in_gate (
    .clk     (clk),
    .en      (in_ready_q),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= in_data;
  end

  // Write bus
  pbuf_clock_gate u_wr_gate (
    .clk     (clk),
    .en      (held_q | correct_load),
    .test_en (scan_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_data_q <= correct_load ? correct_word : in_data_q;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage_next[k] = held_q && (held_beat_q == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= 4'h0;
    end else begin
      stage_q <= stage_next;
    end
  end

  // Row-parity accumulator
  pbuf_clock_gate u_parity_acc_gate (
    .clk     (clk),
    .en      (held_q),
    .test_en (scan_en),
    .gclk    (parity_acc_clk)
  );

  assign parity_sum = (held_beat_q == 2'd0) ? in_data_q : (parity_acc_q ^ in_data_q);

  always_ff @(posedge parity_acc_clk) begin
    parity_acc_q <= parity_sum;
  end

  // Commit on the fourth beat
  assign cell_end = held_q && (held_beat_q == 2'd3);
  assign commit = cell_end;
  assign commit_addr = cell_addr_q;

  // Row-parity registers
  // Both are full only when the older one lands in this cycle, so the new word takes its place.
  always_comb begin
    if (!parity_valid_q[parity_head_q]) begin
      parity_target = parity_head_q;
    end else if (!parity_valid_q[!parity_head_q]) begin
      parity_target = !parity_head_q;
    end else begin
      parity_target = parity_head_q;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_parity
    logic [511:0] word_q;

    pbuf_clock_gate u_parity_gate (
      .clk     (clk),
      .en      (cell_end && (parity_target == 1'(i))),
      .test_en (scan_en),
      .gclk    (parity_clk[i])
    );

    always_ff @(posedge parity_clk[i]) begin
      word_q <= parity_sum;
    end

    assign parity_q[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_valid_q <= 2'b00;
      parity_head_q  <= 1'b0;
    end else begin
      if (parity_pop) begin
        parity_valid_q[parity_head_q] <= 1'b0;
        parity_head_q                 <= !parity_head_q;
      end
      if (cell_end) begin
        parity_valid_q[parity_target] <= 1'b1;
      end
    end
  end

  assign parity_word = parity_q[parity_head_q];
  assign in_ready = in_ready_port_q;
  assign wr_data = wr_data_q;
  assign stage = stage_q;

endmodule
