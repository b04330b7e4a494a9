// Clock and reset generation for the slice.
// The PLL clock, or scan_clk in test mode, is the core clock. A toggle flop divides it by two for the CSR
// domain, and test mode bypasses the divider so that every register shifts on scan_clk. Each domain gets a
// reset synchroniser, and the PLL lock is synchronised into the CSR domain for the status register.
// Each synchroniser gives the port handshake registers its asynchronously cleared chain and every other register
// its edge-aligned copy.

module pbuf_clocking (
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_clk,
  output logic csr_clk,
  output logic csr_clk_out,
  output logic core_clear_n,
  output logic core_rst_n,
  output logic csr_clear_n,
  output logic csr_early_n,
  output logic csr_rst_n,
  output logic pll_locked_csr
);

  logic core_arst_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic div_clear_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic div_rst_n;
  logic div_d;
  logic div_qn;
  logic div_clk;

  // Core clock select
  pbuf_clock_mux u_clk_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  // Core reset
  assign core_arst_n = rst_n & pll_lock;

  pbuf_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .arst_n      (core_arst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .clear_n_out (core_clear_n),
    .early_n_out (),
    .rst_n_out   (core_rst_n)
  );

  // Divider reset
  // Only a loss of lock restarts the divider, because the core clock has stopped then anyway. A core or CSR
  // reset alone leaves csr_clk and csr_clk_out running. The divider takes the edge-aligned copy, so after lock
  // returns it toggles twice more from its old state and then holds csr_clk high for two edges.
  pbuf_reset_sync u_div_rst_sync (
    .clk         (core_clk),
    .arst_n      (pll_lock),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .clear_n_out (div_clear_n),
    .early_n_out (),
    .rst_n_out   (div_rst_n)
  );

  // Divide by two
  assign div_d = div_qn & div_rst_n;

  DFFHQNx1_ASAP7_75t_R u_div_q (
    .CLK (core_clk),
    .D   (div_d),
    .QN  (div_qn)
  );

  // The SDC defines csr_clk on this buffer's output
  BUFx2_ASAP7_75t_R u_csr_clk_buf (
    .A (div_qn),
    .Y (div_clk)
  );

  // Divider bypass in test mode
  pbuf_clock_mux u_csr_clk_mux (
    .clk0    (div_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (csr_clk)
  );

  // Forwarded CSR clock
  BUFx4_ASAP7_75t_R u_csr_clk_out_buf (
    .A (csr_clk),
    .Y (csr_clk_out)
  );

  // CSR reset
  pbuf_reset_sync u_csr_rst_sync (
    .clk         (csr_clk),
    .arst_n      (s_axi_aresetn),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .clear_n_out (csr_clear_n),
    .early_n_out (csr_early_n),
    .rst_n_out   (csr_rst_n)
  );

  // Lock into the CSR domain
  // Lock low clears both stages at once, because csr_clk stops with the PLL and could not clock the loss through.
  pbuf_sync #(
    .RESET_VALUE (1'b0)
  ) u_lock_sync (
    .clk   (csr_clk),
    .rst_n (pll_lock),
    .d     (pll_lock),
    .q     (pll_locked_csr)
  );

endmodule
