// INJECT hand-over between the CSR block and an abstract core, with the clocks of the timed design

module inject_handover (
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        csr_tick,
  input  logic        commit,
  input  logic        core_reset
);

  localparam logic [9:0] INJECT_ADDR = 10'h003;

  // Every step of the proof is half a core cycle. csr_clk rises with any chosen core edge, which covers the divider,
  // its restart after lock and test mode, where both clocks are one. Flops on both clocks take the values from before
  // a shared edge, as in the timed design.
  logic core_clk = 1'b0;
  logic csr_select = 1'b0;
  logic csr_clk;
  logic shared;

  always @($global_clock) begin
    core_clk <= !core_clk;
    if (!core_clk) begin
      csr_select <= csr_tick;
    end
  end

  assign csr_clk = core_clk && csr_select;
  assign shared  = csr_tick;

  // CSR reset
  logic csr_clear_n;
  logic csr_early_n;
  logic csr_rst_n;

  pbuf_reset_sync u_csr_rst_sync (
    .clk         (csr_clk),
    .arst_n      (s_axi_aresetn),
    .test_mode   (1'b0),
    .test_rst_n  (1'b0),
    .clear_n_out (csr_clear_n),
    .early_n_out (csr_early_n),
    .rst_n_out   (csr_rst_n)
  );

  // CSR block
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        pll_locked;
  logic        irq;
  logic        cfg_scrub_en;
  logic [15:0] cfg_scrub_interval;
  logic [3:0]  cfg_fail_mask;
  logic        cfg_inject_arm;
  logic [1:0]  cfg_inject_request;
  logic [3:0]  cfg_inject_target;
  logic [8:0]  cfg_inject_bit;
  logic        clr_corr_count;
  logic        clr_uncorr_count;
  logic        clr_egress_count;
  logic [2:0]  clr_irq;
  logic [1:0]  inject_taken;

  pbuf_csr u_csr (
    .clk                (csr_clk),
    .rst_n              (csr_rst_n),
    .clear_n            (csr_clear_n),
    .early_n            (csr_early_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .pll_locked_csr     (1'b0),
    .pll_locked         (pll_locked),
    .irq                (irq),
    .cfg_scrub_en       (cfg_scrub_en),
    .cfg_scrub_interval (cfg_scrub_interval),
    .cfg_fail_mask      (cfg_fail_mask),
    .cfg_inject_arm     (cfg_inject_arm),
    .cfg_inject_request (cfg_inject_request),
    .cfg_inject_target  (cfg_inject_target),
    .cfg_inject_bit     (cfg_inject_bit),
    .clr_corr_count     (clr_corr_count),
    .clr_uncorr_count   (clr_uncorr_count),
    .clr_egress_count   (clr_egress_count),
    .clr_irq            (clr_irq),
    .corr_count         (16'h0000),
    .uncorr_count       (16'h0000),
    .egress_err_count   (16'h0000),
    .last_err           (16'h0000),
    .irq_status         (3'b000),
    .init_done          (1'b0),
    .inject_taken       (inject_taken)
  );

  // Abstract core
  // At any core edge a commit may take the current token while it is armed and not yet taken, and a core reset
  // returns inject_taken to 0 whatever the CSR shows. inject_taken starts at any value.
  logic core_pending;
  logic take;

  assign core_pending = cfg_inject_arm && cfg_inject_request != inject_taken;
  assign take = commit && core_pending && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inject_taken <= 2'd0;
    end else if (take) begin
      inject_taken <= cfg_inject_request;
    end
  end

  // Write monitor
  // A write lands at the CSR edge after both its address and its data have been taken
  logic       aw_held;
  logic [9:0] aw_word;
  logic       w_held;
  logic       w_arm;
  logic       w_arm_strobe;
  logic       landing;
  logic       inject_landing;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
        aw_word <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held       <= 1'b1;
        w_arm        <= s_axi_wdata[31];
        w_arm_strobe <= s_axi_wstrb[3];
      end
      if (landing) begin
        aw_held <= 1'b0;
        w_held  <= 1'b0;
      end
    end
  end

  assign landing = aw_held && w_held;
  assign inject_landing = landing && aw_word == INJECT_ADDR && w_arm_strobe;

  // Expected state of the request, from bus and core events alone
  // OWED: an ARM 1 write has landed and the core has not taken its token. A take at the edge where the write lands
  // is of the old token. TOOK: the core has taken it, and the CSR has not yet sampled that. A core reset then
  // discards the injected cell, and the request is owed again. SEEN: the CSR has sampled the take, which it does at
  // the next shared edge even if the core resets at that edge. IDLE: after an ARM 0 write or a CSR reset.
  typedef enum logic [1:0] {IDLE, OWED, TOOK, SEEN} request_state_t;

  request_state_t state = IDLE;
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (shared && !csr_rst_n) begin
      state      <= IDLE;
      reset_seen <= 1'b1;
    end else if (shared && inject_landing) begin
      state <= w_arm ? OWED : IDLE;
    end else begin
      case (state)
        OWED: if (take) state <= TOOK;
        TOOK: if (shared) state <= SEEN; else if (core_reset) state <= OWED;
        default: ;
      endcase
    end
  end

  // Read monitor
  logic read_inject;
  logic read_arm;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      read_inject <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_inject <= s_axi_araddr[11:2] == INJECT_ADDR;
      read_arm    <= state == OWED;
    end
  end

`ifdef POWER_UP
  // Power-up with the CSR reset asserted, so that the cover traces start from states the slice reaches
  initial begin
    assume (!s_axi_aresetn);
  end
`endif

  // Properties
  always_comb begin
    if (reset_seen) begin
      armed: assert (state != OWED || core_pending);
      taken_once: assert (!(state == TOOK || state == SEEN) || !core_pending);
      disarmed: assert (state != IDLE || !core_pending);
      arm_read: assert (!(read_inject && s_axi_rvalid) || s_axi_rdata[31] == read_arm);
    end
  end

  // Reachability
  logic shared_before;

  always_ff @(posedge core_clk) begin
    shared_before <= shared;
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && csr_rst_n) begin
      race: cover (shared && inject_landing && w_arm && state == OWED && take);
      race_divided: cover (shared && !shared_before && inject_landing && w_arm && state == OWED && take);
      race_both: cover (shared && inject_landing && w_arm && state == OWED && take && inject_taken != 2'd0);
      discard: cover (state == TOOK && !shared && core_reset);
      reset_after_seen: cover (state == SEEN && core_reset && inject_taken != 2'd0);
      disarm: cover (shared && inject_landing && !w_arm && state == OWED);
      read_armed: cover (read_inject && s_axi_rvalid && s_axi_rdata[31] && state == OWED);
      read_taken: cover (read_inject && s_axi_rvalid && !s_axi_rdata[31] && state == SEEN);
    end
  end

endmodule
