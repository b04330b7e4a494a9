// PLL black box for synthesis; its views are in views/ and its simulation model in models/

/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module core_pll (
  input  logic        REFCLK,
  input  logic        RST,
  input  logic [11:0] CFG,
  output logic        CLKOUT,
  output logic        LOCK
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
