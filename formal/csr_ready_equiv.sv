// Miter: the CSR block against its copy with the write-idle term on s_axi_awready held true, both on the same
// inputs and on the clear and reset that the CSR reset synchroniser makes of one s_axi_aresetn. Every output must
// agree in every step.

module csr_ready_equiv (
  input  logic        clk,
  input  logic        s_axi_aresetn,
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        pll_locked_csr,
  input  logic [15:0] corr_count,
  input  logic [15:0] uncorr_count,
  input  logic [15:0] egress_err_count,
  input  logic [15:0] last_err,
  input  logic [2:0]  irq_status,
  input  logic        init_done,
  input  logic [1:0]  inject_taken
);

  // The clock toggles at every step, so that s_axi_aresetn can fall and rise in either phase
  logic clk_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // test_mode is held for the whole run, low in functional operation and high for test
  logic test_mode_first;
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      test_mode_first <= test_mode;
    end
  end

  always_comb begin
    if (started) begin
      assume (test_mode == test_mode_first);
    end
  end

  // CSR reset
  logic clear_n;
  logic early_n;
  logic rst_n;

  pbuf_reset_sync u_rst_sync (
    .clk         (clk),
    .arst_n      (s_axi_aresetn),
    .test_mode   (test_mode),
    .test_rst_n  (test_rst_n),
    .clear_n_out (clear_n),
    .early_n_out (early_n),
    .rst_n_out   (rst_n)
  );

  // Both copies
  logic        awready_ref, awready_mut;
  logic        wready_ref, wready_mut;
  logic        bvalid_ref, bvalid_mut;
  logic [1:0]  bresp_ref, bresp_mut;
  logic        arready_ref, arready_mut;
  logic        rvalid_ref, rvalid_mut;
  logic [31:0] rdata_ref, rdata_mut;
  logic [1:0]  rresp_ref, rresp_mut;
  logic        pll_locked_ref, pll_locked_mut;
  logic        irq_ref, irq_mut;
  logic [36:0] cfg_ref, cfg_mut;
  logic [5:0]  clr_ref, clr_mut;

  pbuf_csr u_ref (
    .clk (clk), .rst_n (rst_n), .clear_n (clear_n), .early_n (early_n),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (awready_ref), .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (wready_ref), .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb),
    .s_axi_bvalid (bvalid_ref), .s_axi_bready (s_axi_bready), .s_axi_bresp (bresp_ref),
    .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (arready_ref), .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (rvalid_ref), .s_axi_rready (s_axi_rready), .s_axi_rdata (rdata_ref), .s_axi_rresp (rresp_ref),
    .pll_locked_csr (pll_locked_csr), .pll_locked (pll_locked_ref), .irq (irq_ref),
    .cfg_scrub_en (cfg_ref[0]), .cfg_scrub_interval (cfg_ref[16:1]), .cfg_fail_mask (cfg_ref[20:17]),
    .cfg_inject_arm (cfg_ref[21]), .cfg_inject_request (cfg_ref[23:22]), .cfg_inject_target (cfg_ref[27:24]),
    .cfg_inject_bit (cfg_ref[36:28]),
    .clr_corr_count (clr_ref[0]), .clr_uncorr_count (clr_ref[1]), .clr_egress_count (clr_ref[2]),
    .clr_irq (clr_ref[5:3]),
    .corr_count (corr_count), .uncorr_count (uncorr_count), .egress_err_count (egress_err_count),
    .last_err (last_err), .irq_status (irq_status), .init_done (init_done), .inject_taken (inject_taken)
  );

  pbuf_csr_mutant u_mut (
    .clk (clk), .rst_n (rst_n), .clear_n (clear_n), .early_n (early_n),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (awready_mut), .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (wready_mut), .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb),
    .s_axi_bvalid (bvalid_mut), .s_axi_bready (s_axi_bready), .s_axi_bresp (bresp_mut),
    .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (arready_mut), .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (rvalid_mut), .s_axi_rready (s_axi_rready), .s_axi_rdata (rdata_mut), .s_axi_rresp (rresp_mut),
    .pll_locked_csr (pll_locked_csr), .pll_locked (pll_locked_mut), .irq (irq_mut),
    .cfg_scrub_en (cfg_mut[0]), .cfg_scrub_interval (cfg_mut[16:1]), .cfg_fail_mask (cfg_mut[20:17]),
    .cfg_inject_arm (cfg_mut[21]), .cfg_inject_request (cfg_mut[23:22]), .cfg_inject_target (cfg_mut[27:24]),
    .cfg_inject_bit (cfg_mut[36:28]),
    .clr_corr_count (clr_mut[0]), .clr_uncorr_count (clr_mut[1]), .clr_egress_count (clr_mut[2]),
    .clr_irq (clr_mut[5:3]),
    .corr_count (corr_count), .uncorr_count (uncorr_count), .egress_err_count (egress_err_count),
    .last_err (last_err), .irq_status (irq_status), .init_done (init_done), .inject_taken (inject_taken)
  );

  always_comb begin
    assert (awready_mut == awready_ref);
    assert (wready_mut == wready_ref);
    assert (bvalid_mut == bvalid_ref);
    assert (bresp_mut == bresp_ref);
    assert (arready_mut == arready_ref);
    assert (rvalid_mut == rvalid_ref);
    assert (rdata_mut == rdata_ref);
    assert (rresp_mut == rresp_ref);
    assert (pll_locked_mut == pll_locked_ref);
    assert (irq_mut == irq_ref);
    assert (cfg_mut == cfg_ref);
    assert (clr_mut == clr_ref);
  end

endmodule
