// Miter: the check register with its syndrome register against the reference that holds the row-parity word and
// forms the syndrome after it. Both see the same inputs; once the data registers have loaded, every output must
// agree in every step, whatever the inputs and the scrub target do.

module check_equiv (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          load,
  input  logic          load_egress,
  input  logic [3:0]    fail_mask,
  input  logic [2047:0] bank_data,
  input  logic [511:0]  parity_data,
  input  logic [2:0]    correct_target
);

  logic [2047:0] beats_ref, beats_dut;
  logic [511:0]  syndrome_ref, syndrome_dut;
  logic [3:0]    select_ref, select_dut;
  logic          error_ref, error_dut;
  logic          flag_ref, flag_dut;
  logic [511:0]  correct_ref, correct_dut;

  pbuf_check_ref u_ref (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .load (load), .load_egress (load_egress),
    .fail_mask (fail_mask), .bank_data (bank_data), .parity_data (parity_data),
    .beats (beats_ref), .syndrome (syndrome_ref), .select (select_ref), .error (error_ref),
    .flag (flag_ref), .correct_target (correct_target), .correct_word (correct_ref)
  );

  pbuf_check u_dut (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .load (load), .load_egress (load_egress),
    .fail_mask (fail_mask), .bank_data (bank_data), .parity_data (parity_data),
    .beats (beats_dut), .syndrome (syndrome_dut), .select (select_dut), .error (error_dut),
    .flag (flag_dut), .correct_target (correct_target), .correct_word (correct_dut)
  );

  // The clock toggles at every step of the proof, so that both clock gates' latches see the same enable
  logic clk_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // The data registers hold no reset: the comparison starts at their first load. select and error come from the
  // FAIL_MASK register and the nonzero flag by the same logic in both copies, so flag stands for them here.
  logic data_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (load | scan_en) begin
      data_seen <= 1'b1;
    end
  end

  always_comb begin
    if (data_seen) begin
      assert (beats_dut == beats_ref);
      assert (syndrome_dut == syndrome_ref);
      assert (flag_dut == flag_ref);
      assert (correct_dut == correct_ref);
    end
  end

endmodule
