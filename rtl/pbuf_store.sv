// One 512-bit store: four 256x128 beat SRAMs, two 64x256 column-parity SRAMs, the column-parity
// read-modify-write and the scrub column check. It serves each partition and the row-parity store at the top.
// The owner drives one operation per cycle from its command registers. A write in slot 1 forms the new column
// parity from the old word, the old beat and the new beat straight off the SRAM outputs, with no register between.
// The column accumulator takes the scrub reads of a group and then folds in every write to a row it has already
// taken, so it equals the XOR of the group's rows as the SRAMs hold them, apart from a bit injected since.

module pbuf_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Operations of this cycle
  input  logic         op_old_read,
  input  logic         op_write,
  input  logic         op_zero,
  input  logic         op_correct,
  input  logic         op_read,
  input  logic         op_scrub,
  input  logic         op_repair,
  input  logic [7:0]   op_addr,
  input  logic [511:0] write_word,
  input  logic [1:0]   inject,
  input  logic [8:0]   inject_bit,

  // Results
  output logic [511:0] read_word,
  output logic         col_err,
  output logic         busy
);

  logic [511:0] beat_rdata;
  logic [511:0] beat_wdata;
  logic         beat_ce;
  logic         beat_we;

  logic [511:0] parity_rdata;
  logic [511:0] parity_wdata;
  logic [511:0] parity_update;
  logic         parity_ce;
  logic         parity_we;
  logic [5:0]   parity_addr;

  logic [7:0]   bit_low;
  logic [7:0]   bit_mid;
  logic [7:0]   bit_high;
  logic [7:0]   beat_high;
  logic [7:0]   parity_high;
  logic [511:0] beat_flip;
  logic [511:0] parity_flip;

  logic [511:0] acc_q;
  logic [511:0] acc_d;
  logic         acc_en;
  logic         acc_clk;
  logic [5:0]   acc_group_q;
  logic [3:0]   acc_rows_q;
  logic         fold;

  logic         scrub_pend_q;
  logic [7:0]   scrub_addr_q;
  logic         scrub_first;
  logic         scrub_last;
  logic [511:0] scrub_sum;
  logic [511:0] check_word;
  logic [15:0]  mismatch;
  logic [15:0]  mismatch_q;
  logic         check_q;
  logic         col_err_q;

  // SRAM controls
  assign beat_ce = op_old_read | op_write | op_zero | op_correct | op_read | op_scrub;
  assign beat_we = op_write | op_zero | op_correct;

  assign parity_ce = op_old_read | op_write | op_zero | op_repair | (op_scrub & (op_addr[1:0] == 2'd3));
  assign parity_we = op_write | op_zero | op_repair;
  assign parity_addr = op_repair ? acc_group_q : op_addr[7:2];

  // Injection masks
  // The bit index is decoded in three groups of three bits with the enable folded into the top group, so each
  // mask bit is one three-input AND.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bit_low[k] = inject_bit[2:0] == 3'(k);
      bit_mid[k] = inject_bit[5:3] == 3'(k);
      bit_high[k] = inject_bit[8:6] == 3'(k);
    end
  end

  assign beat_high = (op_write && inject[0]) ? bit_high : 8'h00;
  assign parity_high = (op_write && inject[1]) ? bit_high : 8'h00;

  for (genvar i = 0; i < 512; i++) begin : g_flip
    assign beat_flip[i] = beat_high[i / 64] & bit_mid[(i / 8) % 8] & bit_low[i % 8];
    assign parity_flip[i] = parity_high[i / 64] & bit_mid[(i / 8) % 8] & bit_low[i % 8];
  end

  // Beat write data, flipped after the parity is formed
  assign beat_wdata = op_zero ? '0 : (write_word ^ beat_flip);

  // Column-parity read-modify-write
  // Old parity, old beat and new beat come straight from the SRAM outputs and the write register in slot 1.
  assign parity_update = parity_rdata ^ beat_rdata ^ write_word;

  always_comb begin
    parity_wdata = parity_update ^ parity_flip;
    if (op_zero) begin
      parity_wdata = '0;
    end
    if (op_repair) begin
      parity_wdata = acc_q;
    end
  end

  // Beat SRAMs, 128 bits each
  pbuf_sram_256x128 u_beat_0 (
    .clk   (clk),
    .ce    (beat_ce),
    .we    (beat_we),
    .addr  (op_addr),
    .wdata (beat_wdata[127:0]),
    .rdata (beat_rdata[127:0])
  );

  pbuf_sram_256x128 u_beat_1 (
    .clk   (clk),
    .ce    (beat_ce),
    .we    (beat_we),
    .addr  (op_addr),
    .wdata (beat_wdata[255:128]),
    .rdata (beat_rdata[255:128])
  );

  pbuf_sram_256x128 u_beat_2 (
    .clk   (clk),
    .ce    (beat_ce),
    .we    (beat_we),
    .addr  (op_addr),
    .wdata (beat_wdata[383:256]),
    .rdata (beat_rdata[383:256])
  );

  pbuf_sram_256x128 u_beat_3 (
    .clk   (clk),
    .ce    (beat_ce),
    .we    (beat_we),
    .addr  (op_addr),
    .wdata (beat_wdata[511:384]),
    .rdata (beat_rdata[511:384])
  );

  // Column-parity SRAMs: word 0 covers beat SRAMs 0 and 1, word 1 covers 2 and 3
  pbuf_sram_64x256 u_parity_0 (
    .clk   (clk),
    .ce    (parity_ce),
    .we    (parity_we),
    .addr  (parity_addr),
    .wdata (parity_wdata[255:0]),
    .rdata (parity_rdata[255:0])
  );

  pbuf_sram_64x256 u_parity_1 (
    .clk   (clk),
    .ce    (parity_ce),
    .we    (parity_we),
    .addr  (parity_addr),
    .wdata (parity_wdata[511:256]),
    .rdata (parity_rdata[511:256])
  );

  assign read_word = beat_rdata;

  // Column accumulator
  // A scrub read returns its data in slot 0 and a write lands in slot 1, so the two updates never meet. A write
  // folds in the word without its injected bit. The row check already passed that row, so a flip seen only by the
  // column check would pass for a column-parity error, and its repair would make the flip permanent.
  assign fold = op_write && (op_addr[7:2] == acc_group_q) && acc_rows_q[op_addr[1:0]];
  assign scrub_first = scrub_addr_q[1:0] == 2'd0;
  assign scrub_last = scrub_addr_q[1:0] == 2'd3;
  assign scrub_sum = (scrub_first ? '0 : acc_q) ^ beat_rdata;
  assign acc_d = scrub_pend_q ? scrub_sum : (acc_q ^ beat_rdata ^ write_word);
  assign acc_en = scrub_pend_q | fold;

  pbuf_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (acc_en),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_d;
  end

  always_ff @(posedge clk) begin
    if (op_scrub) begin
      scrub_addr_q <= op_addr;
    end
  end

  // Column check over two cycles
  // The compare starts at the SRAM outputs, so a 512-bit OR does not fit behind them in one cycle. Each 32-bit
  // slice is reduced and registered, and the 16 slice results are ORed into col_err in the next cycle. Only the
  // group's last row is checked, which never restarts the accumulator, so acc_q is taken without the row select.
  assign check_word = acc_q ^ beat_rdata ^ parity_rdata;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      mismatch[k] = |check_word[32 * k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pend_q <= 1'b0;
      acc_group_q  <= '0;
      acc_rows_q   <= '0;
      check_q      <= 1'b0;
      mismatch_q   <= '0;
      col_err_q    <= 1'b0;
    end else begin
      scrub_pend_q <= op_scrub;
      check_q      <= scrub_pend_q && scrub_last;
      mismatch_q   <= (scrub_pend_q && scrub_last) ? mismatch : 16'h0000;
      col_err_q    <= |mismatch_q;
      if (scrub_pend_q) begin
        acc_group_q <= scrub_addr_q[7:2];
        if (scrub_first) begin
          acc_rows_q <= 4'b0001;
        end else begin
          acc_rows_q <= acc_rows_q | (4'b0001 << scrub_addr_q[1:0]);
        end
      end
    end
  end

  assign col_err = col_err_q;
  assign busy = scrub_pend_q | check_q | col_err_q;

endmodule
