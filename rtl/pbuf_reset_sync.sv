// Reset synchroniser: asynchronous assertion, release after two clock edges

module pbuf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // Scan owns the reset in test mode
  assign clear_n = test_mode ? test_rst_n : arst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = test_mode ? test_rst_n : stage2_q;

endmodule
