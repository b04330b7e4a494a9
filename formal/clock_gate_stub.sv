// Clock gate stand-in for the proof: the property involves only the ungated control flops

module pbuf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
