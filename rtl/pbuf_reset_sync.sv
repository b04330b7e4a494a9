// Reset synchroniser: a chain cleared at once, and a copy of it that changes only at clock edges
//
// rst_n_out is the synchronous reset of every register but the port handshake registers. It passes two flops
// without an asynchronous clear, so an assertion in mid-cycle reaches the registers at an edge, after a whole
// cycle in which the first copy can settle. clear_n_out clears the handshake registers, also with the clock
// stopped, and ends one edge before rst_n_out does. early_n_out is the first copy, one edge ahead of rst_n_out.

module pbuf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic clear_n_out,
  output logic early_n_out,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;
  logic copy1_q;
  logic copy2_q;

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

  // Edge-aligned copy
  always_ff @(posedge clk) begin
    copy1_q <= stage2_q;
    copy2_q <= copy1_q;
  end

  // The clear falls with the chain and rises with the first copy. The copy can only go metastable as the chain
  // falls, when the chain alone already holds the clear.
  assign clear_n_out = test_mode ? test_rst_n : stage2_q & copy1_q;
  assign early_n_out = test_mode ? test_rst_n : copy1_q;
  assign rst_n_out = test_mode ? test_rst_n : copy2_q;

endmodule
