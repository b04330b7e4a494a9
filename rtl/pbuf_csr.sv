// AXI4-Lite register block in the CSR clock domain.
// The write address and write data are each taken into a holding register in either order, and the write
// is performed once both are held. The response follows in the next cycle, and new writes are accepted after
// it has been taken. Reads are answered from one data register loaded at the address handshake. Core-owned
// values are read straight from core registers, because csr_clk is core_clk divided by two with aligned edges.

module pbuf_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        early_n,

  // AXI4-Lite write
  // Address bits [1:0] select a byte within the word and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // AXI4-Lite read
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Status pins
  input  logic        pll_locked_csr,
  output logic        pll_locked,
  output logic        irq,

  // Configuration to the core
  output logic        cfg_scrub_en,
  output logic [15:0] cfg_scrub_interval,
  output logic [3:0]  cfg_fail_mask,
  output logic        cfg_inject_arm,
  output logic [1:0]  cfg_inject_request,
  output logic [3:0]  cfg_inject_target,
  output logic [8:0]  cfg_inject_bit,

  // Clear pulses to the core
  output logic        clr_corr_count,
  output logic        clr_uncorr_count,
  output logic        clr_egress_count,
  output logic [2:0]  clr_irq,

  // Core registers
  input  logic [15:0] corr_count,
  input  logic [15:0] uncorr_count,
  input  logic [15:0] egress_err_count,
  input  logic [15:0] last_err,
  input  logic [2:0]  irq_status,
  input  logic        init_done,
  input  logic [1:0]  inject_taken
);

  // Register offsets, word index
  localparam logic [9:0] CTRL_ADDR             = 10'h000;
  localparam logic [9:0] SCRUB_INTERVAL_ADDR   = 10'h001;
  localparam logic [9:0] FAIL_MASK_ADDR        = 10'h002;
  localparam logic [9:0] INJECT_ADDR           = 10'h003;
  localparam logic [9:0] CORR_COUNT_ADDR       = 10'h004;
  localparam logic [9:0] UNCORR_COUNT_ADDR     = 10'h005;
  localparam logic [9:0] EGRESS_ERR_COUNT_ADDR = 10'h006;
  localparam logic [9:0] LAST_ERR_ADDR         = 10'h007;
  localparam logic [9:0] STATUS_ADDR           = 10'h008;
  localparam logic [9:0] IRQ_ENABLE_ADDR       = 10'h009;
  localparam logic [9:0] IRQ_STATUS_ADDR       = 10'h00A;

  logic        aw_ready_q;
  logic        aw_full_q;
  logic [9:0]  aw_word_q;
  logic        w_ready_q;
  logic        w_full_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] w_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic        ar_ready_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;

  logic        write_idle;
  logic        write_go;
  logic        read_go;
  logic [31:0] read_value;

  logic        inject_write;
  logic        inject_pending;
  logic [1:0]  inject_next;
  logic [1:0]  inject_fresh;

  logic [2:0]  irq_enable_q;
  logic        irq_q;

  // Write channel
  // After reset every handshake register is clear, a state that only reset reaches, so the ready
  // outputs rise one cycle after the reset is released. A reset asserted in mid-cycle can leave a transfer half
  // loaded at the next edge, so once the synchroniser's first copy has taken the assertion no write is performed
  // until the reset copy takes effect.
  assign write_idle = !aw_ready_q && !aw_full_q && !w_ready_q && !w_full_q && !b_valid_q;
  assign write_go = aw_full_q && w_full_q && early_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      aw_full_q  <= 1'b0;
      w_ready_q  <= 1'b0;
      w_full_q   <= 1'b0;
      b_valid_q  <= 1'b0;
    end else begin
      if (s_axi_awvalid && aw_ready_q) begin
        aw_ready_q <= 1'b0;
        aw_full_q  <= 1'b1;
      end
      if (s_axi_wvalid && w_ready_q) begin
        w_ready_q <= 1'b0;
        w_full_q  <= 1'b1;
      end
      if (write_go) begin
        aw_full_q <= 1'b0;
        w_full_q  <= 1'b0;
        b_valid_q <= 1'b1;
      end
      if (b_valid_q && s_axi_bready) begin
        b_valid_q  <= 1'b0;
        aw_ready_q <= 1'b1;
        w_ready_q  <= 1'b1;
      end
      if (write_idle) begin
        aw_ready_q <= 1'b1;
        w_ready_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && aw_ready_q) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && w_ready_q) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // INJECT request token
  // An ARM write gives a token from 1 to 3 that differs from both the old one and the core's inject_taken, because
  // the core may take the old token at the edge where the write lands. The core reset returns inject_taken to 0,
  // which no token uses, so a request not yet taken survives it. ARM clears at the first CSR edge after its token
  // is taken, so that a later core reset cannot arm it again.
  assign inject_write = write_go && aw_word_q == INJECT_ADDR && w_strb_q[3];
  assign inject_pending = cfg_inject_arm && (cfg_inject_request != inject_taken);
  assign inject_next = (cfg_inject_request == 2'd3) ? 2'd1 : cfg_inject_request + 2'd1;

  always_comb begin
    inject_fresh = inject_next;
    if (inject_next == inject_taken) begin
      inject_fresh = (inject_next == 2'd3) ? 2'd1 : inject_next + 2'd1;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_scrub_en       <= 1'b1;
      cfg_scrub_interval <= 16'd256;
      cfg_fail_mask      <= 4'h0;
      cfg_inject_arm     <= 1'b0;
      cfg_inject_request <= 2'd0;
      cfg_inject_target  <= 4'h0;
      cfg_inject_bit     <= 9'h000;
      irq_enable_q       <= 3'b000;
    end else begin
      if (write_go && aw_word_q == CTRL_ADDR && w_strb_q[0]) begin
        cfg_scrub_en <= w_data_q[0];
      end
      if (write_go && aw_word_q == SCRUB_INTERVAL_ADDR) begin
        if (w_strb_q[0]) begin
          cfg_scrub_interval[7:0] <= w_data_q[7:0];
        end
        if (w_strb_q[1]) begin
          cfg_scrub_interval[15:8] <= w_data_q[15:8];
        end
      end
      if (write_go && aw_word_q == FAIL_MASK_ADDR && w_strb_q[0]) begin
        cfg_fail_mask <= w_data_q[3:0];
      end
      if (write_go && aw_word_q == INJECT_ADDR) begin
        if (w_strb_q[0]) begin
          cfg_inject_bit[7:0] <= w_data_q[7:0];
        end
        if (w_strb_q[1]) begin
          cfg_inject_bit[8] <= w_data_q[8];
        end
        if (w_strb_q[2]) begin
          cfg_inject_target <= w_data_q[19:16];
        end
      end
      if (inject_write) begin
        cfg_inject_arm <= w_data_q[31];
        if (w_data_q[31]) begin
          cfg_inject_request <= inject_fresh;
        end
      end else if (!inject_pending) begin
        cfg_inject_arm <= 1'b0;
      end
      if (write_go && aw_word_q == IRQ_ENABLE_ADDR && w_strb_q[0]) begin
        irq_enable_q <= w_data_q[2:0];
      end
    end
  end

  // Clear pulses, one CSR cycle long
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_corr_count   <= 1'b0;
      clr_uncorr_count <= 1'b0;
      clr_egress_count <= 1'b0;
      clr_irq          <= 3'b000;
    end else begin
      clr_corr_count   <= write_go && aw_word_q == CORR_COUNT_ADDR && |w_strb_q;
      clr_uncorr_count <= write_go && aw_word_q == UNCORR_COUNT_ADDR && |w_strb_q;
      clr_egress_count <= write_go && aw_word_q == EGRESS_ERR_COUNT_ADDR && |w_strb_q;
      clr_irq          <= (write_go && aw_word_q == IRQ_STATUS_ADDR && w_strb_q[0]) ? w_data_q[2:0] : 3'b000;
    end
  end

  // Read channel
  assign read_go = s_axi_arvalid && ar_ready_q;

  always_comb begin
    read_value = 32'h0000_0000;
    case (s_axi_araddr[11:2])
      CTRL_ADDR:             read_value[0] = cfg_scrub_en;
      SCRUB_INTERVAL_ADDR:   read_value[15:0] = cfg_scrub_interval;
      FAIL_MASK_ADDR:        read_value[3:0] = cfg_fail_mask;
      INJECT_ADDR: begin
        read_value[31]    = inject_pending;
        read_value[19:16] = cfg_inject_target;
        read_value[8:0]   = cfg_inject_bit;
      end
      CORR_COUNT_ADDR:       read_value[15:0] = corr_count;
      UNCORR_COUNT_ADDR:     read_value[15:0] = uncorr_count;
      EGRESS_ERR_COUNT_ADDR: read_value[15:0] = egress_err_count;
      LAST_ERR_ADDR:         read_value[15:0] = last_err;
      STATUS_ADDR: begin
        read_value[0] = pll_locked_csr;
        read_value[1] = init_done;
      end
      IRQ_ENABLE_ADDR:       read_value[2:0] = irq_enable_q;
      IRQ_STATUS_ADDR:       read_value[2:0] = irq_status;
      default:               read_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready_q <= 1'b0;
      r_valid_q  <= 1'b0;
    end else begin
      if (read_go) begin
        ar_ready_q <= 1'b0;
        r_valid_q  <= 1'b1;
      end else if (r_valid_q && s_axi_rready) begin
        ar_ready_q <= 1'b1;
        r_valid_q  <= 1'b0;
      end else if (!r_valid_q) begin
        // first cycle after reset
        ar_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_data_q <= 32'h0000_0000;
    end else if (read_go) begin
      r_data_q <= read_value;
    end
  end

  // Status pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q        <= 1'b0;
    end else begin
      irq_q        <= |(irq_status & irq_enable_q);
    end
  end

  // Handshake outputs
  // The reset's clear takes them low at once, while the registers behind them run on until the reset copy reaches
  // them at an edge. Clearing those registers directly would let a clear that lands at an edge load part of a
  // transfer, and the configuration register written from it, before the reset takes effect.
  assign s_axi_awready = aw_ready_q & clear_n;
  assign s_axi_wready  = w_ready_q & clear_n;
  assign s_axi_bvalid  = b_valid_q & clear_n;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_arready = ar_ready_q & clear_n;
  assign s_axi_rvalid  = r_valid_q & clear_n;
  assign s_axi_rdata   = r_data_q;
  assign s_axi_rresp   = 2'b00;
  assign pll_locked    = pll_locked_csr;
  assign irq           = irq_q;

endmodule
