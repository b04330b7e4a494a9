// Check and reconstruct: registers the four partition beats of one row and its row syndrome, the XOR of the four
// beats and the row-parity word, formed ahead of the register so that the serialiser's beat-0 path starts at a
// register. An egress cell samples FAIL_MASK as it enters. With one partition marked failed, its beat is replaced
// by the XOR of the other three and the row parity, which the serialiser applies as the beat XOR the syndrome. A
// scrub row only needs the syndrome's nonzero flag, and a re-read row yields the corrected word of the store being
// repaired.

module pbuf_check (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Loads from the read output registers
  input  logic          load,
  input  logic          load_egress,
  input  logic [3:0]    fail_mask,
  input  logic [2047:0] bank_data,
  input  logic [511:0]  parity_data,

  // Egress
  output logic [2047:0] beats,
  output logic [511:0]  syndrome,
  output logic [3:0]    select,
  output logic          error,

  // Scrub
  output logic          flag,
  input  logic [2:0]    correct_target,
  output logic [511:0]  correct_word
);

  logic [2047:0] beats_q;
  logic [511:0]  syndrome_q;
  logic          data_clk;
  logic [3:0]    mask_q;
  logic          nonzero;
  logic          one_failed;
  logic [511:0]  target_word;

  // Check input registers
  pbuf_clock_gate u_data_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beats_q    <= bank_data;
    syndrome_q <= bank_data[511:0] ^ bank_data[1023:512] ^ bank_data[1535:1024] ^ bank_data[2047:1536] ^
                  parity_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= 4'h0;
    end else if (load_egress) begin
      mask_q <= fail_mask;
    end
  end

  // Row syndrome
  assign syndrome = syndrome_q;
  assign nonzero = |syndrome;

  // FAIL_MASK outcome
  assign one_failed = (mask_q != 4'h0) && ((mask_q & (mask_q - 4'h1)) == 4'h0);
  assign select = one_failed ? mask_q : 4'h0;
  assign error = (mask_q == 4'h0) ? nonzero : !one_failed;
  assign beats = beats_q;
  assign flag = nonzero;

  // Corrected word of the store being repaired: a partition's beat XOR the syndrome, and for the row-parity store
  // the XOR of the four beats, which is its word XOR the syndrome.
  always_comb begin
    case (correct_target)
      3'd0:    target_word = beats_q[511:0] ^ syndrome_q;
      3'd1:    target_word = beats_q[1023:512] ^ syndrome_q;
      3'd2:    target_word = beats_q[1535:1024] ^ syndrome_q;
      3'd3:    target_word = beats_q[2047:1536] ^ syndrome_q;
      default: target_word = beats_q[511:0] ^ beats_q[1023:512] ^ beats_q[1535:1024] ^ beats_q[2047:1536];
    endcase
  end

  assign correct_word = target_word;

endmodule
