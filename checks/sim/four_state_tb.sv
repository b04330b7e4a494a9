`timescale 1ns/1ps

// Four-state run of the slice from power-up: no control output may be unknown once the resets have ended
module four_state_tb;

  localparam int CELLS = 4;
  localparam int SWEEP_LIMIT = 3000;

  logic         ref_clk = 1'b0;
  logic         pll_rst = 1'b1;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = 'x;
  logic [7:0]   in_addr = 'x;
  logic         rd_valid = 1'b0;
  logic [7:0]   rd_addr = 'x;
  logic         out_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_rready = 1'b1;

  wire          csr_clk_out;
  wire          in_ready;
  wire          rd_ready;
  wire          out_valid;
  wire  [511:0] out_data;
  wire          out_last;
  wire          out_error;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;
  wire          pll_locked;
  wire  [39:0]  scan_out;

  // Scan inputs are held as in functional operation
  pbuf_slice dut (
    .ref_clk       (ref_clk),
    .pll_rst       (pll_rst),
    .pll_cfg       (12'h000),
    .rst_n         (rst_n),
    .csr_clk_out   (csr_clk_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_addr       (in_addr),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_error     (out_error),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .pll_locked    (pll_locked),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  always #3.2 ref_clk = ~ref_clk;

  // Every edge of csr_clk_out is a rising core edge
  int cycle = 0;
  always @(csr_clk_out) cycle++;

  task automatic step(int count = 1);
    repeat (count) @(csr_clk_out);
    #0.2;
  endtask

  task automatic csr_step(int count = 1);
    repeat (count) @(posedge csr_clk_out);
    #0.2;
  endtask

  // Control outputs, sampled 0.4 ns after every core edge once the resets have ended
  bit      judging = 1'b0;
  int      samples = 0;
  int      unknown = 0;
  string   first_unknown = "";
  int      problems = 0;

  function automatic void note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s=%b at %0.3f ns, cycle %0d", name, value, $realtime, cycle);
      end
    end
  endfunction

  always @(csr_clk_out) begin
    #0.4;
    if (judging) begin
      samples++;
      note_unknown("csr_clk_out", csr_clk_out);
      note_unknown("in_ready", in_ready);
      note_unknown("rd_ready", rd_ready);
      note_unknown("out_valid", out_valid);
      note_unknown("out_last", out_last);
      note_unknown("out_error", out_error);
      note_unknown("irq", irq);
      note_unknown("pll_locked", pll_locked);
      note_unknown("s_axi_awready", s_axi_awready);
      note_unknown("s_axi_wready", s_axi_wready);
      note_unknown("s_axi_bvalid", s_axi_bvalid);
      note_unknown("s_axi_arready", s_axi_arready);
      note_unknown("s_axi_rvalid", s_axi_rvalid);
    end
  end

  function automatic void problem(string text);
    problems++;
    $display("FOUR-STATE problem: %s", text);
  endfunction

  // AXI4-Lite, one transfer at a time. A ready seen 0.2 ns after an edge holds at the next edge.
  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    bit aw_done;
    bit w_done;
    int waited = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    while ((s_axi_awvalid || s_axi_wvalid) && waited++ < 100) begin
      aw_done = s_axi_awready === 1'b1;
      w_done  = s_axi_wready === 1'b1;
      csr_step();
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited++ < 100) csr_step();
    csr_step();
    if (waited >= 100 || s_axi_awvalid || s_axi_wvalid) problem($sformatf("write of 0x%03h not completed", addr));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    int waited = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (s_axi_arvalid && waited++ < 100) begin
      ar_done = s_axi_arready === 1'b1;
      csr_step();
      if (ar_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 'x;
      end
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited++ < 100) csr_step();
    data = s_axi_rdata;
    csr_step();
    if (waited >= 100 || s_axi_arvalid) problem($sformatf("read of 0x%03h not completed", addr));
  endtask

  // Cells written and read back
  logic [511:0] cell_beats [CELLS][4];
  logic [7:0]   cell_addr [CELLS];
  int           beats_out = 0;
  int           lasts_out = 0;
  int           data_errors = 0;

  // An egress beat seen 0.4 ns after an edge is taken at the next one, since out_ready stays high
  always @(csr_clk_out) begin
    #0.4;
    if (judging && out_valid === 1'b1 && beats_out < CELLS * 4) begin
      if (out_data !== cell_beats[beats_out / 4][beats_out % 4]) begin
        data_errors++;
      end
      if (out_last === 1'b1) begin
        lasts_out++;
      end
      beats_out++;
    end
  end

  initial begin
    logic [31:0] data;
    int waited;
    bit taken;

    for (int c = 0; c < CELLS; c++) begin
      cell_addr[c] = 8'(37 * c + 5);
      for (int b = 0; b < 4; b++) begin
        cell_beats[c][b] = {16{$urandom}};
      end
    end

    // Power-up with every register unknown, then the PLL, CSR and core resets at their minimum lengths
    #25.7;
    pll_rst = 1'b0;
    while (pll_locked !== 1'b1 && $realtime < 2000.0) #10;
    csr_step(8);
    s_axi_aresetn = 1'b1;
    step(16);
    rst_n = 1'b1;
    judging = 1'b1;
    $display("FOUR-STATE resets ended at %0.3f ns", $realtime);

    // Zero sweep
    waited = 0;
    while (in_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      step();
      waited++;
    end
    if (in_ready !== 1'b1) begin
      problem($sformatf("in_ready not high %0d cycles after reset", SWEEP_LIMIT));
    end
    $display("FOUR-STATE zero sweep ended after %0d cycles", waited);

    // Registers
    axi_write(12'h004, 32'd16);
    axi_read(12'h004, data);
    if (data !== 32'd16) problem($sformatf("SCRUB_INTERVAL reads 0x%08h after writing 16", data));
    axi_read(12'h020, data);
    if (data !== 32'h3) problem($sformatf("STATUS reads 0x%08h, expected lock and init done", data));

    // A few cells in and out
    for (int c = 0; c < CELLS; c++) begin
      for (int b = 0; b < 4; b++) begin
        in_valid = 1'b1;
        in_data  = cell_beats[c][b];
        in_addr  = cell_addr[c];
        waited = 0;
        do begin
          taken = in_ready === 1'b1;
          step();
        end while (!taken && waited++ < 100);
      end
      in_valid = 1'b0;
      in_data  = 'x;
      in_addr  = 'x;
    end
    step(16);
    for (int c = 0; c < CELLS; c++) begin
      rd_valid = 1'b1;
      rd_addr  = cell_addr[c];
      waited = 0;
      do begin
        taken = rd_ready === 1'b1;
        step();
      end while (!taken && waited++ < 100);
      rd_valid = 1'b0;
      rd_addr  = 'x;
    end
    step(200);

    // Scrubbing at the short interval
    step(600);

    if (beats_out != CELLS * 4 || lasts_out != CELLS) begin
      problem($sformatf("%0d beats with %0d last flags out, expected %0d and %0d", beats_out, lasts_out,
                        CELLS * 4, CELLS));
    end
    if (data_errors != 0) problem($sformatf("%0d beats read back wrong", data_errors));
    if (samples == 0) problem("no samples taken");

    $display("FOUR-STATE %0d samples of 13 control outputs, %0d unknown", samples, unknown);
    if (unknown != 0 || problems != 0) begin
      if (unknown != 0) $display("FOUR-STATE first unknown: %s", first_unknown);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  initial begin
    #200_000;
    $display("FOUR-STATE problem: watchdog");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
