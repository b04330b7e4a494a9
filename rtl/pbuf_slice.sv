// Packet buffer slice: 256 cells of four 512-bit beats, striped over four data-bank partitions, with a row-parity
// store at the top, egress check and reconstruct, a background scrubber and AXI4-Lite registers.
// Every store runs the same four-slot window from one slot counter: old-data read, write, egress read, scrub.

module pbuf_slice (
  // Clocking and resets
  input  logic         ref_clk,
  input  logic         pll_rst,
  input  logic [11:0]  pll_cfg,
  input  logic         rst_n,
  output logic         csr_clk_out,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_addr,

  // Read requests
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_addr,

  // Egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_last,
  output logic         out_error,

  // AXI4-Lite
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Status
  output logic         irq,
  output logic         pll_locked,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // Clocks and resets
  logic          pll_clk;
  logic          pll_lock;
  logic          core_clk;
  logic          csr_clk;
  logic          core_clear_n;
  logic          core_rst_n;
  logic          csr_clear_n;
  logic          csr_early_n;
  logic          csr_rst_n;
  logic          pll_locked_csr;

  // Configuration and core status
  logic          cfg_scrub_en;
  logic [15:0]   cfg_scrub_interval;
  logic [3:0]    cfg_fail_mask;
  logic          cfg_inject_arm;
  logic [1:0]    cfg_inject_request;
  logic [3:0]    cfg_inject_target;
  logic [8:0]    cfg_inject_bit;
  logic          clr_corr_count;
  logic          clr_uncorr_count;
  logic          clr_egress_count;
  logic [2:0]    clr_irq;
  logic [15:0]   corr_count;
  logic [15:0]   uncorr_count;
  logic [15:0]   egress_err_count;
  logic [15:0]   last_err;
  logic [2:0]    irq_status;
  logic          init_done;
  logic [1:0]    inject_taken;

  // Ingress
  logic          in_ready_next;
  logic          in_cell_start;
  logic          in_first_next;
  logic          commit;
  logic [7:0]    commit_addr;
  logic          correct_load;
  logic [511:0]  correct_word;
  logic [511:0]  wr_data;
  logic [3:0]    stage;
  logic [3:0]    stage_next;
  logic          parity_pop;
  logic [511:0]  parity_word;

  // Store commands
  logic [1:0]    slot;
  logic          cmd_write;
  logic          cmd_zero;
  logic          cmd_read;
  logic          cmd_scrub;
  logic          cmd_reread;
  logic          cmd_hold;
  logic [4:0]    cmd_correct;
  logic [4:0]    cmd_repair;
  logic [9:0]    cmd_inject;
  logic [8:0]    cmd_inj_bit;
  logic [7:0]    cmd_addr;
  logic [4:0]    bank_act;
  logic [3:0]    bank_rst_n;
  logic [2047:0] bank_rd_data;
  logic [3:0]    wq_full;
  logic [4:0]    col_err;
  logic [511:0]  parity_rd_data;

  // Scheduler and scrubber
  logic [1:0]    slot_now;
  logic [3:0]    wq_full_seen;
  logic [4:0]    col_err_seen;
  logic          scrub_issue;
  logic          reread_issue;
  logic [7:0]    scrub_row;
  logic [4:0]    repair_issue;
  logic [4:0]    correct_issue;
  logic [7:0]    correct_row;
  logic [2:0]    correct_target;
  logic          bus_reserve;
  logic          write_block;
  logic [9:0]    inject;
  logic          scrub_request;
  logic          guard;
  logic          defer;
  logic          result_valid;
  logic          result_void;
  logic          result_flag;
  logic          reread_at_check;
  logic          reread_valid;

  // Check and egress
  logic          check_load;
  logic          check_load_egress;
  logic          check_valid;
  logic [7:0]    check_addr;
  logic [2047:0] check_beats;
  logic [511:0]  check_syndrome;
  logic [3:0]    check_select;
  logic          check_error;
  logic          check_flag;
  logic          egress_take;
  logic          egress_loaded;
  logic          egress_done;
  logic          egress_done_error;
  logic [7:0]    egress_done_addr;

  // PLL
  core_pll u_pll (
    .REFCLK (ref_clk),
    .RST    (pll_rst),
    .CFG    (pll_cfg),
    .CLKOUT (pll_clk),
    .LOCK   (pll_lock)
  );

  pbuf_clocking u_clocking (
    .pll_clk        (pll_clk),
    .pll_lock       (pll_lock),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .csr_clk_out    (csr_clk_out),
    .core_clear_n   (core_clear_n),
    .core_rst_n     (core_rst_n),
    .csr_clear_n    (csr_clear_n),
    .csr_early_n    (csr_early_n),
    .csr_rst_n      (csr_rst_n),
    .pll_locked_csr (pll_locked_csr)
  );

  // Registers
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
    .pll_locked_csr     (pll_locked_csr),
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
    .corr_count         (corr_count),
    .uncorr_count       (uncorr_count),
    .egress_err_count   (egress_err_count),
    .last_err           (last_err),
    .irq_status         (irq_status),
    .init_done          (init_done),
    .inject_taken       (inject_taken)
  );

  // Ingress assembly
  pbuf_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear_n      (core_clear_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_addr      (in_addr),
    .ready_next   (in_ready_next),
    .cell_start   (in_cell_start),
    .first_next   (in_first_next),
    .commit       (commit),
    .commit_addr  (commit_addr),
    .correct_load (correct_load),
    .correct_word (correct_word),
    .wr_data      (wr_data),
    .stage        (stage),
    .stage_next   (stage_next),
    .parity_pop   (parity_pop),
    .parity_word  (parity_word)
  );

  // Window scheduler
  pbuf_sched u_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .clear_n           (core_clear_n),
    .rd_valid          (rd_valid),
    .rd_addr           (rd_addr),
    .rd_ready          (rd_ready),
    .in_cell_start     (in_cell_start),
    .in_first_next     (in_first_next),
    .stage_next        (stage_next),
    .commit            (commit),
    .commit_addr       (commit_addr),
    .in_ready_next     (in_ready_next),
    .correct_load      (correct_load),
    .slot              (slot),
    .cmd_write         (cmd_write),
    .cmd_zero          (cmd_zero),
    .cmd_read          (cmd_read),
    .cmd_scrub         (cmd_scrub),
    .cmd_reread        (cmd_reread),
    .cmd_hold          (cmd_hold),
    .cmd_correct       (cmd_correct),
    .cmd_repair        (cmd_repair),
    .cmd_inject        (cmd_inject),
    .cmd_inj_bit       (cmd_inj_bit),
    .cmd_addr          (cmd_addr),
    .bank_act          (bank_act),
    .bank_rst_n        (bank_rst_n),
    .wq_full           (wq_full),
    .col_err           (col_err),
    .slot_now          (slot_now),
    .init_done         (init_done),
    .wq_full_seen      (wq_full_seen),
    .col_err_seen      (col_err_seen),
    .scrub_request     (scrub_request),
    .guard             (guard),
    .scrub_issue       (scrub_issue),
    .reread_issue      (reread_issue),
    .scrub_row         (scrub_row),
    .repair_issue      (repair_issue),
    .correct_issue     (correct_issue),
    .correct_row       (correct_row),
    .bus_reserve       (bus_reserve),
    .write_block       (write_block),
    .inject            (inject),
    .inject_bit        (cfg_inject_bit),
    .defer             (defer),
    .result_valid      (result_valid),
    .result_void       (result_void),
    .result_flag       (result_flag),
    .reread_at_check   (reread_at_check),
    .reread_valid      (reread_valid),
    .check_flag        (check_flag),
    .check_load        (check_load),
    .check_load_egress (check_load_egress),
    .check_valid       (check_valid),
    .check_addr        (check_addr),
    .egress_take       (egress_take),
    .egress_loaded     (egress_loaded),
    .egress_done       (egress_done)
  );

  // Scrubber, counters and injection
  pbuf_scrub u_scrub (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .slot_now           (slot_now),
    .init_done          (init_done),
    .cfg_scrub_en       (cfg_scrub_en),
    .cfg_scrub_interval (cfg_scrub_interval),
    .cfg_fail_mask      (cfg_fail_mask),
    .cfg_inject_arm     (cfg_inject_arm),
    .cfg_inject_request (cfg_inject_request),
    .cfg_inject_target  (cfg_inject_target),
    .clr_corr_count     (clr_corr_count),
    .clr_uncorr_count   (clr_uncorr_count),
    .clr_egress_count   (clr_egress_count),
    .clr_irq            (clr_irq),
    .defer              (defer),
    .wq_full            (wq_full_seen),
    .col_err            (col_err_seen),
    .result_valid       (result_valid),
    .result_void        (result_void),
    .result_flag        (result_flag),
    .reread_at_check    (reread_at_check),
    .reread_valid       (reread_valid),
    .write_port_valid   (cmd_write),
    .write_port_addr    (cmd_addr),
    .commit             (commit),
    .egress_error       (egress_done_error),
    .egress_error_addr  (egress_done_addr),
    .scrub_request      (scrub_request),
    .guard              (guard),
    .scrub_issue        (scrub_issue),
    .reread_issue       (reread_issue),
    .scrub_row          (scrub_row),
    .repair_issue       (repair_issue),
    .correct_issue      (correct_issue),
    .correct_row        (correct_row),
    .correct_target     (correct_target),
    .bus_reserve        (bus_reserve),
    .write_block        (write_block),
    .inject             (inject),
    .corr_count         (corr_count),
    .uncorr_count       (uncorr_count),
    .egress_err_count   (egress_err_count),
    .last_err           (last_err),
    .irq_status         (irq_status),
    .inject_taken       (inject_taken)
  );

  // Data-bank partitions
  pbuf_bank u_bank_0 (
    .clk         (core_clk),
    .rst_n       (bank_rst_n[0]),
    .bank_act    (bank_act[0]),
    .slot        (slot),
    .cmd_stage   (stage[0]),
    .cmd_write   (cmd_write),
    .cmd_inject  (cmd_inject[1:0]),
    .cmd_inj_bit (cmd_inj_bit),
    .cmd_zero    (cmd_zero),
    .cmd_correct (cmd_correct[0]),
    .cmd_read    (cmd_read),
    .cmd_repair  (cmd_repair[0]),
    .cmd_scrub   (cmd_scrub),
    .cmd_reread  (cmd_reread),
    .cmd_hold    (cmd_hold),
    .cmd_addr    (cmd_addr),
    .wr_data     (wr_data),
    .rd_data     (bank_rd_data[511:0]),
    .col_err     (col_err[0]),
    .wq_full     (wq_full[0]),
    .scan_in     (scan_in[15:8]),
    .test_mode   (test_mode),
    .scan_out    (scan_out[15:8]),
    .scan_en     (scan_en)
  );

  pbuf_bank u_bank_1 (
    .clk         (core_clk),
    .rst_n       (bank_rst_n[1]),
    .bank_act    (bank_act[1]),
    .slot        (slot),
    .cmd_stage   (stage[1]),
    .cmd_write   (cmd_write),
    .cmd_inject  (cmd_inject[3:2]),
    .cmd_inj_bit (cmd_inj_bit),
    .cmd_zero    (cmd_zero),
    .cmd_correct (cmd_correct[1]),
    .cmd_read    (cmd_read),
    .cmd_repair  (cmd_repair[1]),
    .cmd_scrub   (cmd_scrub),
    .cmd_reread  (cmd_reread),
    .cmd_hold    (cmd_hold),
    .cmd_addr    (cmd_addr),
    .wr_data     (wr_data),
    .rd_data     (bank_rd_data[1023:512]),
    .col_err     (col_err[1]),
    .wq_full     (wq_full[1]),
    .scan_in     (scan_in[23:16]),
    .test_mode   (test_mode),
    .scan_out    (scan_out[23:16]),
    .scan_en     (scan_en)
  );

  pbuf_bank u_bank_2 (
    .clk         (core_clk),
    .rst_n       (bank_rst_n[2]),
    .bank_act    (bank_act[2]),
    .slot        (slot),
    .cmd_stage   (stage[2]),
    .cmd_write   (cmd_write),
    .cmd_inject  (cmd_inject[5:4]),
    .cmd_inj_bit (cmd_inj_bit),
    .cmd_zero    (cmd_zero),
    .cmd_correct (cmd_correct[2]),
    .cmd_read    (cmd_read),
    .cmd_repair  (cmd_repair[2]),
    .cmd_scrub   (cmd_scrub),
    .cmd_reread  (cmd_reread),
    .cmd_hold    (cmd_hold),
    .cmd_addr    (cmd_addr),
    .wr_data     (wr_data),
    .rd_data     (bank_rd_data[1535:1024]),
    .col_err     (col_err[2]),
    .wq_full     (wq_full[2]),
    .scan_in     (scan_in[31:24]),
    .test_mode   (test_mode),
    .scan_out    (scan_out[31:24]),
    .scan_en     (scan_en)
  );

  pbuf_bank u_bank_3 (
    .clk         (core_clk),
    .rst_n       (bank_rst_n[3]),
    .bank_act    (bank_act[3]),
    .slot        (slot),
    .cmd_stage   (stage[3]),
    .cmd_write   (cmd_write),
    .cmd_inject  (cmd_inject[7:6]),
    .cmd_inj_bit (cmd_inj_bit),
    .cmd_zero    (cmd_zero),
    .cmd_correct (cmd_correct[3]),
    .cmd_read    (cmd_read),
    .cmd_repair  (cmd_repair[3]),
    .cmd_scrub   (cmd_scrub),
    .cmd_reread  (cmd_reread),
    .cmd_hold    (cmd_hold),
    .cmd_addr    (cmd_addr),
    .wr_data     (wr_data),
    .rd_data     (bank_rd_data[2047:1536]),
    .col_err     (col_err[3]),
    .wq_full     (wq_full[3]),
    .scan_in     (scan_in[39:32]),
    .test_mode   (test_mode),
    .scan_out    (scan_out[39:32]),
    .scan_en     (scan_en)
  );

  // Row-parity store
  pbuf_rowpar u_rowpar (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .act         (bank_act[4]),
    .slot        (slot),
    .cmd_write   (cmd_write),
    .cmd_inject  (cmd_inject[9:8]),
    .cmd_inj_bit (cmd_inj_bit),
    .cmd_zero    (cmd_zero),
    .cmd_correct (cmd_correct[4]),
    .cmd_read    (cmd_read),
    .cmd_repair  (cmd_repair[4]),
    .cmd_scrub   (cmd_scrub),
    .cmd_reread  (cmd_reread),
    .cmd_hold    (cmd_hold),
    .cmd_addr    (cmd_addr),
    .wr_data     (wr_data),
    .parity_word (parity_word),
    .parity_pop  (parity_pop),
    .rd_data     (parity_rd_data),
    .col_err     (col_err[4])
  );

  // Check and reconstruct
  pbuf_check u_check (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .load           (check_load),
    .load_egress    (check_load_egress),
    .fail_mask      (cfg_fail_mask),
    .bank_data      (bank_rd_data),
    .parity_data    (parity_rd_data),
    .beats          (check_beats),
    .syndrome       (check_syndrome),
    .select         (check_select),
    .error          (check_error),
    .flag           (check_flag),
    .correct_target (correct_target),
    .correct_word   (correct_word)
  );

  // Egress serialiser
  pbuf_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear_n       (core_clear_n),
    .scan_en       (scan_en),
    .cell_valid    (check_valid),
    .cell_beats    (check_beats),
    .cell_syndrome (check_syndrome),
    .cell_select   (check_select),
    .cell_error    (check_error),
    .cell_addr     (check_addr),
    .take          (egress_take),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_error     (out_error),
    .loaded        (egress_loaded),
    .done          (egress_done),
    .done_error    (egress_done_error),
    .done_addr     (egress_done_addr)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[7:0] = 8'h00;

endmodule
