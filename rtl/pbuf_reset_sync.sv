// Reset synchroniser: an asynchronously cleared chain, and a copy of it that changes only at clock edges
//
// clear_n_out falls at once and rises after two clock edges. It is meant only for the asynchronous clears of the
// port handshake registers, which must fall while the clock is stopped. rst_n_out follows it one edge later and is
// the synchronous reset of every other register, so its assertion reaches them at a clock edge like any data and
// a reset asserted in mid-cycle never leaves some bits of a register cleared and others not.

module pbuf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic clear_n_out,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;
  logic copy_q;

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

  // Edge-aligned copy, without an asynchronous clear
  always_ff @(posedge clk) begin
    copy_q <= stage2_q;
  end

  assign clear_n_out = test_mode ? test_rst_n : stage2_q;
  assign rst_n_out = test_mode ? test_rst_n : copy_q;

endmodule
