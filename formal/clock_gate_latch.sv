// Clock gate for proofs with gated registers: a latch open while the clock is low holds the enable, as the kit's
// ICG does, so that a gated register loads at exactly the clock edges where its enable or test enable was high

module pbuf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_l;

  always_latch begin
    if (!clk) begin
      en_l = en | test_en;
    end
  end

  assign gclk = clk & en_l;

endmodule
