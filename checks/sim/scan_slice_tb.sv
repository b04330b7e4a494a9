`timescale 1ns/1ps

// Scan shift and capture of the slice netlist with the PLL held in reset
module scan_slice_tb;

  localparam int CHAINS = 40;

  int unsigned cycles = 0;
  int unsigned load = 0;
  int unsigned seed = 1;

  logic               ref_clk = 1'b0;
  logic               pll_rst = 1'b1;
  logic               rst_n = 1'b1;
  logic               scan_clk = 1'b0;
  logic               test_mode = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                csr_clk_out;
  wire                in_ready;
  wire                rd_ready;
  wire                out_valid;
  wire  [511:0]       out_data;
  wire                out_last;
  wire                out_error;
  wire                s_axi_awready;
  wire                s_axi_wready;
  wire                s_axi_bvalid;
  wire  [1:0]         s_axi_bresp;
  wire                s_axi_arready;
  wire                s_axi_rvalid;
  wire  [31:0]        s_axi_rdata;
  wire  [1:0]         s_axi_rresp;
  wire                irq;
  wire                pll_locked;

  pbuf_slice dut (
    .ref_clk       (ref_clk),
    .pll_rst       (pll_rst),
    .pll_cfg       (12'h000),
    .rst_n         (rst_n),
    .csr_clk_out   (csr_clk_out),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       ('0),
    .in_addr       (8'd0),
    .rd_valid      (1'b0),
    .rd_ready      (rd_ready),
    .rd_addr       (8'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_error     (out_error),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .pll_locked    (pll_locked),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The reference clock runs, but the PLL stays in reset and its lock stays low
  always #3.2 ref_clk = ~ref_clk;

  string stream_in [CHAINS];
  string stream_out [CHAINS];
  logic [CHAINS-1:0] pattern [2][];

  function automatic string bit_char(logic value);
    return (value === 1'b1) ? "1" : ((value === 1'b0) ? "0" : "x");
  endfunction

  // One scan clock period of 10 ns: inputs change, scan_out is sampled, then the rising edge.
  // Source -1 shifts in zeros, 0 and 1 the stored patterns, 2 fresh random bits.
  task automatic shift(int count, int source);
    for (int c = 0; c < CHAINS; c++) begin
      stream_in[c]  = "";
      stream_out[c] = "";
    end
    for (int t = 0; t < count; t++) begin
      case (source)
        0, 1:    scan_in = pattern[source][t];
        2:       scan_in = CHAINS'({$urandom, $urandom});
        default: scan_in = '0;
      endcase
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        stream_in[c]  = {stream_in[c], bit_char(scan_in[c])};
        stream_out[c] = {stream_out[c], bit_char(scan_out[c])};
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  task automatic print_streams(string label);
    for (int c = 0; c < CHAINS; c++) begin
      $display("%s in %0d %s", label, c, stream_in[c]);
      $display("%s out %0d %s", label, c, stream_out[c]);
    end
  endtask

  // Load a stored pattern, one capture edge with scan_en low and rst_n as given, then unload
  task automatic capture(string label, int source, logic capture_rst_n);
    shift(load, source);
    #2 scan_en = 1'b0;
    rst_n = capture_rst_n;
    #3 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
    #1 rst_n = 1'b1;
    scan_en = 1'b1;
    #1;
    shift(load, -1);
    print_streams({"UNLOAD ", label});
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles == 0 || !$value$plusargs("load=%d", load) || load == 0) begin
      $display("SCAN ERROR no +cycles or +load");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #20;

    // Shift through every chain
    shift(cycles, 2);
    print_streams("SHIFT");

    // Each pattern captured with the core out of reset and again with rst_n low
    for (int p = 0; p < 2; p++) begin
      pattern[p] = new[load];
      foreach (pattern[p][t]) begin
        pattern[p][t] = CHAINS'({$urandom, $urandom});
      end
    end
    capture("logic_0", 0, 1'b1);
    capture("reset_0", 0, 1'b0);
    capture("logic_1", 1, 1'b1);
    capture("reset_1", 1, 1'b0);
    $display("SCAN DONE pll_locked=%s", bit_char(pll_locked));
    $finish;
  end

endmodule
