// Miter: the egress serialiser against its reference from commit 01a763d, both on the same inputs. From the first
// reset edge on, with the reset low as well, every output must agree in every step, done_addr only while done is
// high, and out_valid only while the core reset's clear is released (it is low while the clear holds). The
// serialiser takes a beat only while out_valid is high at the pin, so the reference sees out_ready gated with the
// clear.

module egress_equiv (
  input  logic          clk,
  input  logic          arst_n,
  input  logic          scan_en,
  input  logic          cell_valid,
  input  logic [2047:0] cell_beats,
  input  logic [511:0]  cell_syndrome,
  input  logic [3:0]    cell_select,
  input  logic          cell_error,
  input  logic [7:0]    cell_addr,
  input  logic          out_ready
);

  logic          take_ref, take_dut;
  logic          valid_ref, valid_dut;
  logic [511:0]  data_ref, data_dut;
  logic          last_ref, last_dut;
  logic          error_ref, error_dut;
  logic          loaded_ref, loaded_dut;
  logic          done_ref, done_dut;
  logic          done_error_ref, done_error_dut;
  logic [7:0]    done_addr_ref, done_addr_dut;

  // The core reset as the slice makes it: a chain that arst_n clears at once, its edge-aligned copy in two flops,
  // and the clear, which falls with the chain and rises with the first copy
  logic          stage1_q;
  logic          stage2_q;
  logic          copy1_q;
  logic          rst_n;
  logic          clear_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  always_ff @(posedge clk) begin
    copy1_q <= stage2_q;
    rst_n   <= copy1_q;
  end

  assign clear_n = stage2_q & copy1_q;

  pbuf_egress_ref u_ref (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .cell_valid (cell_valid), .cell_beats (cell_beats),
    .cell_syndrome (cell_syndrome), .cell_select (cell_select), .cell_error (cell_error), .cell_addr (cell_addr),
    .take (take_ref), .out_valid (valid_ref), .out_ready (out_ready && clear_n), .out_data (data_ref), .out_last (last_ref),
    .out_error (error_ref), .loaded (loaded_ref), .done (done_ref), .done_error (done_error_ref),
    .done_addr (done_addr_ref)
  );

  pbuf_egress u_dut (
    .clk (clk), .rst_n (rst_n), .clear_n (clear_n), .scan_en (scan_en), .cell_valid (cell_valid), .cell_beats (cell_beats),
    .cell_syndrome (cell_syndrome), .cell_select (cell_select), .cell_error (cell_error), .cell_addr (cell_addr),
    .take (take_dut), .out_valid (valid_dut), .out_ready (out_ready), .out_data (data_dut), .out_last (last_dut),
    .out_error (error_dut), .loaded (loaded_dut), .done (done_dut), .done_error (done_error_dut),
    .done_addr (done_addr_dut)
  );

  // The clock toggles at every step of the proof, so that the clock gates' latches see each enable for a whole phase
  logic clk_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (take_dut == take_ref);
      assert (valid_dut == (valid_ref && clear_n));
      assert (data_dut == data_ref);
      assert (last_dut == last_ref);
      assert (error_dut == error_ref);
      assert (loaded_dut == loaded_ref);
      assert (done_dut == done_ref);
      assert (done_error_dut == done_error_ref);
      assert (!done_ref || done_addr_dut == done_addr_ref);
    end
  end

endmodule
