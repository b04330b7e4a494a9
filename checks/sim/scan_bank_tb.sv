`timescale 1ns/1ps

// Scan shift of the partition netlist: a random stream into every chain, the scan outputs recorded
module scan_bank_tb;

  localparam int CHAINS = 8;

  int unsigned cycles = 0;
  int unsigned seed = 1;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic               rst_n = 1'b0;
  wire  [511:0]       rd_data;
  wire                col_err;
  wire                wq_full;

  pbuf_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_act    (1'b0),
    .slot        (2'd0),
    .cmd_stage   (1'b0),
    .cmd_write   (1'b0),
    .cmd_inject  (2'd0),
    .cmd_inj_bit (9'd0),
    .cmd_zero    (1'b0),
    .cmd_correct (1'b0),
    .cmd_read    (1'b0),
    .cmd_repair  (1'b0),
    .cmd_scrub   (1'b0),
    .cmd_reread  (1'b0),
    .cmd_hold    (1'b0),
    .cmd_addr    (8'd0),
    .wr_data     ('0),
    .rd_data     (rd_data),
    .col_err     (col_err),
    .wq_full     (wq_full),
    .scan_in     (scan_in),
    .test_mode   (test_mode),
    .scan_out    (scan_out),
    .scan_en     (scan_en)
  );

  // The streams are printed as one character per cycle, oldest first
  string stream_in [CHAINS];
  string stream_out [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles == 0) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Shift mode, 100 MHz scan clock on the partition's clock pin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    #20;
    for (int t = 0; t < cycles; t++) begin
      scan_in = CHAINS'($urandom);
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        stream_in[c]  = {stream_in[c], scan_in[c] ? "1" : "0"};
        stream_out[c] = {stream_out[c], (scan_out[c] === 1'b1) ? "1" : ((scan_out[c] === 1'b0) ? "0" : "x")};
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SHIFT in %0d %s", c, stream_in[c]);
      $display("SHIFT out %0d %s", c, stream_out[c]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
