// Egress serialiser: holds one checked cell and sends it as four beats, out_last on the fourth.
// A cell is taken from the check register when the serialiser is empty or its last beat is being accepted, so
// cells leave back to back while out_ready is high. Beat 0 goes straight to the port register and beats 1 to 3
// wait with the syndrome, and a failed partition's beat is rebuilt as it moves to the port. out_ready reaches only
// the port register's load enable and a few control flops, never a clock gate.

module pbuf_egress (
  input  logic          clk,
  input  logic          rst_n,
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

  logic          valid_q;
  logic          last_q;
  logic          error_q;
  logic [1:0]    beat_q;
  logic [511:0]  data_q;
  logic [511:0]  data_d;
  logic          data_clk;
  logic [511:0]  hold_q [3];
  logic [511:0]  syndrome_q;
  logic [3:0]    select_q;
  logic [7:0]    addr_q;
  logic          hold_clk;
  logic          advance;
  logic          finish;
  logic          first;
  logic [511:0]  source;
  logic [511:0]  source_syndrome;
  logic          source_select;

  assign take = cell_valid & (!valid_q | (out_ready & last_q));
  assign advance = valid_q & out_ready & !last_q;
  assign finish = valid_q & out_ready & last_q;

  // Port data
  // The source depends on registered state only. A failed partition's beat is rebuilt as beat XOR syndrome on
  // its way to the port.
  assign first = !valid_q || last_q;

  always_comb begin
    if (first) begin
      source          = cell_beats[511:0];
      source_syndrome = cell_syndrome;
      source_select   = cell_select[0];
    end else begin
      source          = hold_q[beat_q];
      source_syndrome = syndrome_q;
      source_select   = select_q[beat_q + 2'd1];
    end
  end

  assign data_d = source ^ (source_select ? source_syndrome : '0);

  // The clock gates open on registered state alone. A gate's enable is checked at its own clock pin, ahead of
  // its registers by the subtree's insertion delay, and out_ready arrives too late from the east edge for that.
  pbuf_clock_gate u_data_gate (
    .clk     (clk),
    .en      (valid_q | cell_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take | advance) begin
      data_q <= data_d;
    end
  end

  // Beats 1 to 3
  // They are loaded whenever the serialiser is empty or on its last beat. The last beat is already in data_q,
  // so the waiting cell may overwrite them before out_ready takes it.
  pbuf_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (cell_valid & first),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q[0]  <= cell_beats[1023:512];
    hold_q[1]  <= cell_beats[1535:1024];
    hold_q[2]  <= cell_beats[2047:1536];
    syndrome_q <= cell_syndrome;
    select_q   <= cell_select;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      addr_q <= cell_addr;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      last_q     <= 1'b0;
      error_q    <= 1'b0;
      beat_q     <= 2'd0;
      loaded     <= 1'b0;
      done       <= 1'b0;
      done_error <= 1'b0;
    end else begin
      if (take) begin
        valid_q <= 1'b1;
        last_q  <= 1'b0;
        error_q <= cell_error;
        beat_q  <= 2'd0;
      end else if (advance) begin
        last_q <= beat_q == 2'd2;
        beat_q <= beat_q + 2'd1;
      end else if (finish) begin
        valid_q <= 1'b0;
        last_q  <= 1'b0;
      end
      loaded     <= take;
      done       <= finish;
      done_error <= finish & error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_addr <= addr_q;
    end
  end

  assign out_valid = valid_q;
  assign out_data = data_q;
  assign out_last = last_q;
  assign out_error = error_q;

endmodule
