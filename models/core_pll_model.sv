// Behavioural model of the core PLL
`timescale 1ns/1ps

module core_pll (
  input  logic        REFCLK,
  input  logic        RST,
  // The output frequency does not follow CFG in this model
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] CFG,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        CLKOUT,
  output logic        LOCK
);

  logic [3:0] ref_count;
  logic       lock_q;
  logic       clk_q;

  // Lock on the 16th reference edge after reset
  always @(posedge REFCLK or posedge RST) begin
    if (RST) begin
      ref_count <= 4'd0;
      lock_q    <= 1'b0;
    end else if (!lock_q) begin
      ref_count <= ref_count + 4'd1;
      if (ref_count == 4'd15) begin
        lock_q <= 1'b1;
      end
    end
  end

  // 941 ps output, low for the first half period after lock
  always begin
    clk_q = 1'b0;
    wait (lock_q === 1'b1);
    #0.471;
    clk_q = 1'b1;
    #0.470;
  end

  // Reset drops lock and stops the clock at once.
  // always_comb runs once at time zero after every other process has started, so a four-state simulation
  // sees LOCK fall from X and the lock-cleared synchronisers leave X before the clock starts.
  always_comb begin
    LOCK   = lock_q & !RST;
    CLKOUT = clk_q & lock_q & !RST;
  end

endmodule
