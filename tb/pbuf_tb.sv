`timescale 1ns/1ps

// Self-checking testbench of the packet buffer slice
module pbuf_tb;

  import pbuf_tb_pkg::*;

  // The PLL configuration has no defined encoding for the model, so it is held at zero.
  localparam logic [11:0] PLL_CONFIG   = 12'h000;
  localparam int          SWEEP_CYCLES = 1024;
  localparam int          PASS_CYCLES  = 1024;
  localparam int          SCRUBHOLD_OFFSETS  = 40;
  localparam real         SCAN_PERIOD_NS     = 10.0;

  // Core edges from rst_n rising to in_ready and rd_ready: two in the reset synchroniser and two in its copy, three
  // to the first sweep decision in slot 2, 255 windows to the last, one window to INIT_DONE and one edge through the
  // ready registers
  localparam int          READY_EDGES  = 4 + 3 + 4 * 255 + 4 + 1;

  // run options
  string       test_name = "workload";
  int unsigned seed      = 1;
  real         period_ns = 6.4;

  // clocking, resets and test ports
  logic        ref_clk       = 1'b0;
  logic        pll_rst       = 1'b1;
  logic [11:0] pll_cfg       = PLL_CONFIG;
  logic        rst_n         = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        scan_clk      = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [39:0] scan_in       = '0;
  wire  [39:0] scan_out;
  wire         csr_clk_out;
  wire         pll_locked;
  wire         irq;

  // ingress
  logic        in_valid = 1'b0;
  wire         in_ready;
  beat_t       in_data  = '0;
  logic [7:0]  in_addr  = '0;

  // read requests
  logic        rd_valid = 1'b0;
  wire         rd_ready;
  logic [7:0]  rd_addr  = '0;

  // egress
  wire         out_valid;
  logic        out_ready = 1'b1;
  wire beat_t  out_data;
  wire         out_last;
  wire         out_error;

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  pbuf_slice dut (
    .ref_clk       (ref_clk),
    .pll_rst       (pll_rst),
    .pll_cfg       (pll_cfg),
    .rst_n         (rst_n),
    .csr_clk_out   (csr_clk_out),
    .pll_locked    (pll_locked),
    .irq           (irq),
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
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // row reuse rule, checked in every run
  pbuf_reuse_check u_reuse (
    .sample_clock (csr_clk_out),
    .core_reset   (!rst_n || pll_rst),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_addr      (in_addr),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_last     (out_last)
  );

  // verdict

  int errors = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE reuse_breaks %0d", u_reuse.breaks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  function automatic string short_hex(beat_t value);
    return $sformatf("%h..%h", value[511:448], value[63:0]);
  endfunction

  // random numbers

  function automatic int unsigned rand32();
    return random_source::word();
  endfunction

  function automatic int urand(int low, int high);
    return random_source::range(low, high);
  endfunction

  function automatic cell_t rand_cell();
    return random_source::data_cell();
  endfunction

  // clocks and time

  // Every edge of csr_clk_out is a rising edge of the core clock.
  longint cycle = 0;
  always @(csr_clk_out) begin
    cycle++;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_source::seed(seed);
    forever begin
      #(period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // test code runs 0.1 ns after a core edge, the drivers at 0.2 ns and the monitor at 0.4 ns
  task automatic step(int count = 1);
    repeat (count) @(csr_clk_out);
    #0.1;
  endtask

  task automatic csr_step(int count = 1);
    repeat (count) @(posedge csr_clk_out);
    #0.2;
  endtask

  // scoreboard state

  // stored words of every row (beats 0 to 3, row parity) and the cell last written
  row_t  sb_stored  [256];
  cell_t sb_true    [256];
  bit    sb_pending [256];
  bit    sb_alt_enable = 1'b1;

  // injection that the next commit takes
  bit    inj_armed   = 1'b0;
  int    inj_target  = 0;
  int    inj_bit     = 0;
  int    inj_applied = 0;

  // FAIL_MASK as the core may see it
  logic [3:0] mask_now  = 4'h0;
  logic [3:0] mask_prev = 4'h0;
  longint     mask_write_cycle = -1000;
  longint     mask_done_cycle  = -1000;

  typedef struct {
    logic [7:0] addr;
    longint     accept;
    longint     first;
    row_t       row;
    bit         alt;
    row_t       alt_row;
    row_t       later [3];
    int         later_count;
    bit         isolated;
  } read_t;

  read_t out_queue [$];

  // ingress assembly
  int     in_beat = 0;
  logic [7:0] in_cell_addr;
  longint     in_cell_start;
  cell_t  in_cell;
  longint commit_cycle [256];
  longint read_cycle   [256];
  int     commits = 0;
  int     reads_accepted = 0;
  int     cells_checked = 0;
  int     egress_errors_seen = 0;
  int     last_error_addr = -1;

  // coverage of the ordering rule and of the window phase
  int raw_before = 0;
  int raw_same   = 0;
  int raw_next   = 0;
  int start_phase [4];

  // reads that returned a cell committed after their acceptance
  bit last_match_later = 1'b0;
  int reads_saw_later  = 0;

  // egress
  int    out_beat = 0;
  cell_t out_got;
  bit    out_error_first;
  bit    out_hold_prev = 1'b0;
  bit    out_fire_prev = 1'b0;
  beat_t out_data_prev;
  bit    out_last_prev;
  bit    out_error_prev;
  int    out_wait = 0;
  longint stall_cycles = 0;
  int    last_beat_wait = 0;
  longint last_beat_cycle = -100;
  int    cells_after_held_last = 0;

  // latency and throughput
  longint latency_isolated_max = -1;
  longint latency_loaded_max   = -1;
  longint latency_log [$];
  bit     latency_loaded_track = 1'b0;
  longint window_start = -1;
  longint window_end   = -1;
  longint window_in_beats  = 0;
  longint window_out_beats = 0;

  // core reset seen at the ports
  // A netlist starts from random state, so the first few cycles of the power-up reset are not judged.
  bit     core_in_reset = 1'b1;
  longint core_assert_sample  = 4;
  longint core_release_sample = -1;

  // edges from the last rst_n rise, while the PLL stays locked
  longint ready_from = -1;

  always @(posedge rst_n) begin
    ready_from = (pll_locked === 1'b1 && !pll_rst && !test_mode) ? cycle : -1;
  end

  // in_ready low runs while a test watches them
  bit in_watch       = 1'b0;
  int in_low_run     = 0;
  int in_low_runs    = 0;
  int in_low_long    = 0;
  int in_low_run_max = 0;
  int in_low_cycles  = 0;

  // handshake results for the drivers
  bit in_fire = 1'b0;
  bit rd_fire = 1'b0;

  function automatic void scoreboard_reset();
    for (int a = 0; a < 256; a++) begin
      sb_stored[a]  = '0;
      sb_true[a]    = '0;
      sb_pending[a] = 1'b0;
      commit_cycle[a] = -100;
      read_cycle[a]   = -100;
    end
    out_queue.delete();
    in_beat = 0;
    out_beat = 0;
    out_hold_prev = 1'b0;
    out_fire_prev = 1'b0;
    out_wait = 0;
    last_beat_cycle = -100;
    egress_errors_seen = 0;
    last_error_addr = -1;
  endfunction

  function automatic void note_core_reset();
    if (!core_in_reset) begin
      core_in_reset = 1'b1;
      core_assert_sample = cycle;
      scoreboard_reset();
      flush_drivers();
      in_fire = 1'b0;
      rd_fire = 1'b0;
    end
  endfunction

  function automatic void settle_row(int addr);
    sb_stored[addr]  = clean_row(sb_true[addr]);
    sb_pending[addr] = 1'b0;
  endfunction

  function automatic void commit(logic [7:0] addr, cell_t data_cell);
    row_t row;
    row = clean_row(data_cell);
    sb_true[addr]    = data_cell;
    sb_pending[addr] = 1'b0;
    if (inj_armed) begin
      if (inj_target <= TARGET_ROW_PARITY) begin
        row[inj_target][inj_bit] = ~row[inj_target][inj_bit];
        sb_pending[addr] = 1'b1;
      end
      inj_armed = 1'b0;
      inj_applied++;
    end
    sb_stored[addr] = row;

    // A read accepted while this cell was in assembly may return it. So may a read whose first beat has not
    // appeared, but only where the sender broke the reuse rule, which the reuse checker reports.
    foreach (out_queue[i]) begin
      if (out_queue[i].addr == addr && out_queue[i].later_count < 3 &&
          (in_cell_start <= out_queue[i].accept || out_queue[i].first < 0)) begin
        out_queue[i].later[out_queue[i].later_count] = row;
        out_queue[i].later_count++;
      end
    end
    if (read_cycle[addr] == cycle - 1) begin
      raw_before++;
    end
    commit_cycle[addr] = cycle;
    commits++;
  endfunction

  function automatic void accept_read(logic [7:0] addr);
    read_t entry;
    entry.addr     = addr;
    entry.accept   = cycle;
    entry.first    = -1;
    entry.row      = sb_stored[addr];
    entry.alt      = sb_pending[addr] && sb_alt_enable;
    entry.alt_row  = clean_row(sb_true[addr]);
    entry.later_count = 0;
    entry.isolated = (out_queue.size() == 0) && !out_valid;
    if (commit_cycle[addr] == cycle) begin
      raw_same++;
    end
    if (commit_cycle[addr] == cycle - 1) begin
      raw_next++;
    end
    read_cycle[addr] = cycle;
    out_queue.push_back(entry);
    reads_accepted++;
  endfunction

  // FAIL_MASK is sampled when the cell enters the check stage, somewhere between acceptance and its first beat
  function automatic void check_cell(read_t entry, cell_t got, bit error);
    cell_t beats;
    bit    expected_error;
    bit    matched;
    logic [3:0] masks [2];
    bit    mask_ok [2];
    row_t  rows [5];
    int    row_count;
    int    match_row;
    string detail;

    masks[0]   = mask_prev;
    masks[1]   = mask_now;
    mask_ok[0] = (entry.accept <= mask_done_cycle + 6);
    mask_ok[1] = (entry.first >= mask_write_cycle - 1);
    rows[0]    = entry.row;
    rows[1]    = entry.alt ? entry.alt_row : entry.row;
    for (int k = 0; k < 3; k++) begin
      rows[2 + k] = entry.later[k];
    end
    row_count  = 2 + entry.later_count;
    matched    = 1'b0;
    match_row  = 9;

    for (int m = 0; m < 2; m++) begin
      for (int r = 0; r < row_count; r++) begin
        if (mask_ok[m]) begin
          egress_expect(rows[r], masks[m], beats, expected_error);
          if (beats == got && expected_error == error) begin
            matched = 1'b1;
            if (r < match_row) begin
              match_row = r;
            end
          end
        end
      end
    end
    last_match_later = match_row >= 2;
    if (last_match_later) begin
      reads_saw_later++;
    end

    if (!matched) begin
      egress_expect(rows[0], mask_ok[1] ? masks[1] : masks[0], beats, expected_error);
      detail = $sformatf("cell of address %0d read in cycle %0d: out_error %0d, expected %0d", entry.addr,
                         entry.accept, error, expected_error);
      for (int p = 0; p < 4; p++) begin
        if (beats[p] != got[p]) begin
          detail = {detail, $sformatf("; beat %0d differs in %0d bits", p, $countones(got[p] ^ beats[p]))};
        end
      end
      detail = {detail, $sformatf("; FAIL_MASK %h to %h written in cycles %0d to %0d, first beat in cycle %0d",
                                  mask_prev, mask_now, mask_write_cycle, mask_done_cycle, entry.first)};
      for (int m = 0; m < 16; m++) begin
        egress_expect(rows[0], 4'(m), beats, expected_error);
        if (beats == got && expected_error == error) begin
          detail = {detail, $sformatf("; matches FAIL_MASK %h", m)};
        end
      end
      fail(detail);
    end
    if (error) begin
      egress_errors_seen++;
      last_error_addr = entry.addr;
    end
    cells_checked++;
  endfunction

  // core port drivers

  typedef struct {
    beat_t      data;
    logic [7:0] addr;
    int         gap;
    int         tag;
    bit         first_beat;
    bit         reuse_break;
  } in_item_t;

  typedef struct {
    logic [7:0] addr;
    int         gap;
    int         anchor_tag;
    int         anchor_delay;
  } rd_item_t;

  in_item_t in_queue [$];
  rd_item_t rd_queue [$];
  int       in_gap_left = -1;
  int       rd_gap_left = -1;
  longint   tag_fire [int];
  int       next_tag = 1;

  bit drive_enable      = 1'b1;
  bit inputs_still      = 1'b0;
  bit in_stream         = 1'b0;
  int in_stream_gap_max = 0;
  int in_stream_addr_lo = 0;
  int in_stream_addr_hi = 255;
  int rd_stream_period  = 0;
  int rd_stream_addr_lo = 0;
  int rd_stream_addr_hi = 255;

  // out_ready: 0 always high, 1 random, 2 random bursts, 3 held low, 4 low for last_hold cycles on each last beat,
  // 5 low for one cycle at drop_origin + each of drop_offsets in every drop_period cycles
  int out_ready_mode    = 0;
  int out_ready_percent = 100;
  int burst_left        = 0;
  int burst_high_max    = 8;
  int burst_low_max     = 40;
  int last_hold         = 4;
  int last_hold_left    = 0;
  bit last_shown        = 1'b0;
  longint drop_origin   = 0;
  int drop_period       = 24;
  int drop_offsets [$]  = '{0};
  int drops             = 0;
  longint drop_end      = 0;

  function automatic void queue_cell(logic [7:0] addr, cell_t data_cell, int gap = 0, int beat_gap_max = 0,
                                     int tag_beat = -1, output int tag);
    in_item_t item;
    tag = 0;
    for (int b = 0; b < 4; b++) begin
      item.data = data_cell[b];
      item.addr = (b == 0) ? addr : 8'(rand32());
      item.gap  = (b == 0) ? gap : urand(0, beat_gap_max);
      item.tag  = 0;
      item.first_beat  = (b == 0);
      item.reuse_break = 1'b0;
      if (b == tag_beat) begin
        item.tag = next_tag;
        tag = next_tag;
        next_tag++;
      end
      in_queue.push_back(item);
    end
  endfunction

  function automatic void put_cell(logic [7:0] addr, cell_t data_cell, int gap = 0);
    int tag;
    queue_cell(addr, data_cell, gap, 0, -1, tag);
  endfunction

  function automatic void put_read(logic [7:0] addr, int gap = 0, int anchor_tag = 0, int anchor_delay = 0);
    rd_item_t item;
    item.addr = addr;
    item.gap = gap;
    item.anchor_tag = anchor_tag;
    item.anchor_delay = anchor_delay;
    rd_queue.push_back(item);
  endfunction

  // The first beat of a cell waits while a read of its row has not shown its first beat (Interface, row reuse).
  function automatic bit reuse_allows(in_item_t item);
    return !item.first_beat || item.reuse_break || u_reuse.row_free(item.addr);
  endfunction

  // a row of the stream's range that the reuse rule lets the next cell take now, where there is one
  function automatic logic [7:0] stream_address();
    logic [7:0] addr;
    for (int i = 0; i < 16; i++) begin
      addr = 8'(urand(in_stream_addr_lo, in_stream_addr_hi));
      if (u_reuse.row_free(addr)) begin
        return addr;
      end
    end
    return addr;
  endfunction

  function automatic void flush_drivers();
    in_queue.delete();
    rd_queue.delete();
    in_valid = 1'b0;
    rd_valid = 1'b0;
    in_gap_left = -1;
    rd_gap_left = -1;
  endfunction

  always @(csr_clk_out) begin
    #0.2;
    drive_core();
  end

  function automatic void drive_core();
    int fired_tag;
    bit present;
    int tag;

    // ingress
    if (in_valid && !in_fire && !reuse_allows(in_queue[0])) begin
      in_valid = 1'b0;
    end
    if (in_valid && in_fire) begin
      in_valid = 1'b0;
      if (in_queue.size() > 0) begin
        void'(in_queue.pop_front());
      end
      in_gap_left = -1;
    end
    if (drive_enable && in_stream && in_queue.size() == 0) begin
      queue_cell(stream_address(), rand_cell(), urand(0, in_stream_gap_max),
                 in_stream_gap_max > 0 ? 1 : 0, -1, tag);
    end
    if (drive_enable && !in_valid && in_queue.size() > 0) begin
      if (in_gap_left < 0) begin
        in_gap_left = in_queue[0].gap;
      end
      if (in_gap_left > 0) begin
        in_gap_left--;
      end else if (reuse_allows(in_queue[0])) begin
        in_valid = 1'b1;
        in_data  = in_queue[0].data;
        in_addr  = in_queue[0].addr;
      end
    end
    if (!drive_enable) begin
      in_valid = 1'b0;
    end
    fired_tag = (in_valid && in_ready === 1'b1) ? in_queue[0].tag : 0;
    if (fired_tag != 0) begin
      tag_fire[fired_tag] = cycle;
    end

    // read requests
    if (rd_valid && rd_fire) begin
      rd_valid = 1'b0;
      if (rd_queue.size() > 0) begin
        void'(rd_queue.pop_front());
      end
      rd_gap_left = -1;
    end
    if (drive_enable && rd_stream_period > 0 && rd_queue.size() == 0) begin
      put_read(8'(urand(rd_stream_addr_lo, rd_stream_addr_hi)), rd_stream_period - 1);
    end
    if (drive_enable && !rd_valid && rd_queue.size() > 0) begin
      present = 1'b0;
      if (rd_queue[0].anchor_tag != 0) begin
        if (tag_fire.exists(rd_queue[0].anchor_tag)) begin
          present = (cycle - tag_fire[rd_queue[0].anchor_tag] >= rd_queue[0].anchor_delay);
        end
      end else begin
        if (rd_gap_left < 0) begin
          rd_gap_left = rd_queue[0].gap;
        end
        if (rd_gap_left == 0) begin
          present = 1'b1;
        end else begin
          rd_gap_left--;
        end
      end
      if (present) begin
        rd_valid = 1'b1;
        rd_addr  = rd_queue[0].addr;
      end
    end
    if (!drive_enable) begin
      rd_valid = 1'b0;
    end

    // egress back-pressure
    case (out_ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = (urand(0, 99) < out_ready_percent);
      2: begin
        if (burst_left <= 0) begin
          out_ready  = ~out_ready;
          burst_left = out_ready ? urand(1, burst_high_max) : urand(1, burst_low_max);
        end
        burst_left--;
      end
      3: out_ready = 1'b0;
      5: begin
        out_ready = 1'b1;
        if (cycle >= drop_origin) begin
          foreach (drop_offsets[i]) begin
            if ((cycle - drop_origin) % drop_period == drop_offsets[i]) begin
              out_ready = 1'b0;
            end
          end
        end
        if (!out_ready) begin
          drops++;
          drop_end = cycle + 1;
        end
      end
      default: begin
        if (out_valid === 1'b1 && out_last === 1'b1 && !last_shown) begin
          last_hold_left = last_hold;
        end
        last_shown = out_valid === 1'b1 && out_last === 1'b1;
        out_ready = (last_hold_left == 0);
        if (last_hold_left > 0) begin
          last_hold_left--;
        end
      end
    endcase

    // random data on idle channels
    if (!inputs_still) begin
      if (!in_valid) begin
        in_data = random_source::idle_beat();
        in_addr = 8'(random_source::idle_word());
      end
      if (!rd_valid) begin
        rd_addr = 8'(random_source::idle_word());
      end
    end
  endfunction

  // core port monitor

  function automatic void end_low_run();
    if (in_low_run > 0) begin
      in_low_runs++;
      if (in_low_run > 1) begin
        in_low_long++;
      end
      if (in_low_run > in_low_run_max) begin
        in_low_run_max = in_low_run;
      end
    end
    in_low_run = 0;
  endfunction

  function automatic void watch_in_ready(bit enable);
    if (enable) begin
      in_low_run     = 0;
      in_low_runs    = 0;
      in_low_long    = 0;
      in_low_run_max = 0;
      in_low_cycles  = 0;
    end else begin
      end_low_run();
    end
    in_watch = enable;
  endfunction

  always @(csr_clk_out) begin
    #0.4;
    monitor_core();
  end

  function automatic void monitor_core();
    bit reset_inputs;
    int ahead;

    // core reset and the zero sweep
    reset_inputs = !rst_n || pll_rst;
    if (reset_inputs) begin
      note_core_reset();
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_sample = cycle;
    end
    if (core_in_reset && cycle > core_assert_sample) begin
      if (in_ready !== 1'b0 || rd_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b, rd_ready %b, out_valid %b during the core reset", in_ready, rd_ready,
                       out_valid));
      end
    end
    if (!core_in_reset && core_release_sample >= 0 && cycle < core_release_sample + SWEEP_CYCLES) begin
      if (in_ready !== 1'b0 || rd_ready !== 1'b0) begin
        fail($sformatf("in_ready %b, rd_ready %b %0d cycles after the core reset, inside the zero sweep",
                       in_ready, rd_ready, cycle - core_release_sample));
      end
    end

    // ready exactly READY_EDGES after rst_n
    if (reset_inputs || test_mode) begin
      ready_from = -1;
    end else if (ready_from >= 0 &&
                 (in_ready === 1'b1 || rd_ready === 1'b1 || cycle - ready_from > READY_EDGES)) begin
      if (cycle - ready_from != READY_EDGES || in_ready !== 1'b1 || rd_ready !== 1'b1) begin
        fail($sformatf("in_ready %b, rd_ready %b %0d core edges after rst_n rose, expected both high from edge %0d",
                       in_ready, rd_ready, cycle - ready_from, READY_EDGES));
      end
      ready_from = -1;
    end

    // ingress
    in_fire = in_valid && in_ready === 1'b1 && !core_in_reset;
    if (in_fire) begin
      if (in_beat == 0) begin
        in_cell_addr = in_addr;
        in_cell_start = cycle;
        start_phase[cycle % 4]++;
      end
      in_cell[in_beat] = in_data;
      in_beat++;
      if (in_beat == 4) begin
        in_beat = 0;
        commit(in_cell_addr, in_cell);
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_in_beats++;
      end
    end

    if (in_watch && !core_in_reset) begin
      if (in_ready !== 1'b1) begin
        in_low_run++;
        in_low_cycles++;
      end else begin
        end_low_run();
      end
    end

    // at most three reads ahead of the serialiser
    ahead = out_queue.size() - (out_valid === 1'b1 ? 1 : 0);
    if (ahead > 3) begin
      fail($sformatf("%0d reads accepted ahead of the serialiser", ahead));
    end

    // read requests
    rd_fire = rd_valid && rd_ready === 1'b1 && !core_in_reset;
    if (rd_fire) begin
      accept_read(rd_addr);
    end

    // egress
    if (out_valid === 1'b1 && !core_in_reset) begin
      if (out_queue.size() == 0) begin
        fail("out_valid with no read outstanding");
      end else begin
        if (out_queue[0].first < 0) begin
          out_queue[0].first = cycle;
          if (cycle == last_beat_cycle + 1 && last_beat_wait >= 4) begin
            cells_after_held_last++;
          end
          latency_log.push_back(cycle - out_queue[0].accept);
          if (out_queue[0].isolated && out_ready_mode == 0 && cycle - out_queue[0].accept > latency_isolated_max) begin
            latency_isolated_max = cycle - out_queue[0].accept;
          end
          if (latency_loaded_track && cycle - out_queue[0].accept > latency_loaded_max) begin
            latency_loaded_max = cycle - out_queue[0].accept;
          end
        end
        if (out_last !== (out_beat == 3)) begin
          fail($sformatf("out_last %b on beat %0d", out_last, out_beat));
        end
        if (out_beat > 0 && out_error !== out_error_first) begin
          fail($sformatf("out_error %b on beat %0d differs from beat 0", out_error, out_beat));
        end
        if (out_hold_prev && (out_data !== out_data_prev || out_last !== out_last_prev ||
                              out_error !== out_error_prev)) begin
          fail($sformatf("egress beat %0d changed while out_ready was low", out_beat));
        end
        if (out_ready) begin
          out_got[out_beat] = out_data;
          if (out_beat == 0) begin
            out_error_first = out_error;
          end
          out_beat++;
          if (cycle >= window_start && cycle < window_end) begin
            window_out_beats++;
          end
          if (out_beat == 4) begin
            out_beat = 0;
            last_beat_cycle = cycle;
            last_beat_wait = out_wait;
            check_cell(out_queue.pop_front(), out_got, out_error_first);
          end
          out_wait = 0;
        end else begin
          out_wait++;
          stall_cycles++;
        end
      end
    end else if (!core_in_reset) begin
      if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b", out_valid));
      end
      if (out_hold_prev) begin
        fail("out_valid fell before its beat was taken");
      end
      if (out_beat != 0) begin
        fail($sformatf("gap before beat %0d of a cell with out_ready high", out_beat));
      end
    end
    out_hold_prev  = out_valid === 1'b1 && !out_ready && !core_in_reset;
    out_fire_prev  = out_valid === 1'b1 && out_ready;
    out_data_prev  = out_data;
    out_last_prev  = out_last;
    out_error_prev = out_error;
  endfunction

  // ready outputs between core edges

  // From a PLL reset (or power-on) until the zero sweep has ended, in_ready, rd_ready and out_valid must read 0
  // at every instant, not only at the edges that the core monitor samples. The core clock stops with lock, so a
  // register that drives a pin keeps its value until the clock returns.
  bit       pins_armed      = 1'b0;
  bit       pins_watch      = 1'b0;
  longint   pins_from_cycle = 0;
  realtime  pins_from_ns    = 0.0;
  string    pins_cause      = "";
  bit [2:0] pins_flagged    = '0;
  longint   pins_samples    = 0;

  // No initial value on purpose. A netlist simulation from a random start fills it, and there a flop whose
  // asynchronous clear has been low since time zero keeps its random value until the first clock edge, so
  // power-on is judged only from a start of all zeros or all ones.
  logic [63:0] start_state;

  function automatic void pins_start(string cause);
    if (pins_armed && !pins_watch) begin
      pins_watch      = 1'b1;
      pins_from_cycle = cycle;
      pins_from_ns    = $realtime;
      pins_cause      = cause;
      pins_flagged    = '0;
    end
  endfunction

  // in_ready and rd_ready may rise once the sweep that follows the core reset's release has ended
  function automatic bit pins_ready_allowed();
    return !core_in_reset && core_release_sample > pins_from_cycle &&
           cycle >= core_release_sample + SWEEP_CYCLES;
  endfunction

  function automatic void pins_flag(int index, string name, logic value, string rule);
    if (!pins_flagged[index]) begin
      pins_flagged[index] = 1'b1;
      fail($sformatf("%s is %b at %0.3f ns, %0.3f ns after %s (pll_rst %b, pll_locked %b): %s", name, value,
                     $realtime, $realtime - pins_from_ns, pins_cause, pll_rst, pll_locked, rule));
    end
  endfunction

  function automatic void check_ready_pins();
    if (!pins_watch) begin
      return;
    end
    pins_samples++;
    if (in_ready !== 1'b0 && !pins_ready_allowed()) begin
      pins_flag(0, "in_ready", in_ready, "low until the zero sweep after the core reset has ended");
    end
    if (rd_ready !== 1'b0 && !pins_ready_allowed()) begin
      pins_flag(1, "rd_ready", rd_ready, "low until the zero sweep after the core reset has ended");
    end
    if (out_valid !== 1'b0) begin
      pins_flag(2, "out_valid", out_valid, "low until a read is accepted after the core reset");
    end
  endfunction

  always @(posedge pll_rst) begin
    pins_start("pll_rst rose");
  end

  always @(negedge pll_locked) begin
    pins_start("pll_locked fell");
  end

  // A pin is judged 1 ps after it or a reset input changes, once the zero-delay logic behind it has settled.
  always @(in_ready or rd_ready or out_valid or pll_rst or pll_locked) begin
    #0.001;
    check_ready_pins();
  end

  initial forever begin
    wait (pins_watch);
    #0.1;
    check_ready_pins();
  end

  // AXI4-Lite master

  int     csr_resets = 0;
  always @(negedge s_axi_aresetn) begin
    csr_resets++;
  end

  // The master tasks drive at 0.2 ns after a CSR edge, so idle data changes at 0.3 ns.
  always @(posedge csr_clk_out) begin
    #0.3;
    if (!inputs_still) begin
      if (!s_axi_awvalid) begin
        s_axi_awaddr = 12'(random_source::idle_word());
      end
      if (!s_axi_wvalid) begin
        s_axi_wdata = random_source::idle_word();
        s_axi_wstrb = 4'(random_source::idle_word());
      end
      if (!s_axi_arvalid) begin
        s_axi_araddr = 12'(random_source::idle_word());
      end
    end
  end

  bit     axi_write_active = 1'b0;
  bit     axi_read_active  = 1'b0;
  longint axi_write_start  = 0;
  longint axi_write_done   = 0;
  longint axi_wdata_cycle  = 0;

  // configuration the bench has written
  logic [31:0] cfg_ctrl       = 32'h1;
  logic [31:0] cfg_interval   = 32'd256;
  logic [31:0] cfg_mask       = 32'h0;
  logic [31:0] cfg_inject     = 32'h0;
  logic [31:0] cfg_irq_enable = 32'h0;

  task automatic axi_write_run(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay, output bit ok);
    bit     aw_done = 1'b0;
    bit     w_done  = 1'b0;
    bit     b_seen  = 1'b0;
    bit     aw_fire;
    bit     w_fire;
    bit     b_fire;
    int     b_wait  = 0;
    logic [1:0] resp_seen;
    int resets_at_start;
    ok = 1'b0;
    @(posedge csr_clk_out);
    #0.2;
    resets_at_start = csr_resets;
    axi_write_active = 1'b1;
    axi_write_start  = cycle;
    for (int t = 0; t < 500; t++) begin
      if (!s_axi_aresetn || csr_resets != resets_at_start) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        axi_write_active = 1'b0;
        return;
      end
      if (!aw_done) begin
        s_axi_awvalid = (t >= aw_delay);
        s_axi_awaddr  = addr;
      end
      if (!w_done) begin
        s_axi_wvalid = (t >= w_delay);
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
      end
      s_axi_bready = (b_delay == 0) || (b_seen && b_wait >= b_delay);
      #0.2;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire  = s_axi_wvalid && s_axi_wready === 1'b1;
      if (w_fire) begin
        axi_wdata_cycle = cycle;
      end
      if (s_axi_bvalid === 1'b1) begin
        if (!(aw_done && w_done)) begin
          fail("bvalid before both the write address and the write data were taken");
        end
        if (b_seen && s_axi_bresp !== resp_seen) begin
          fail("bresp changed while bready was low");
        end
        b_seen = 1'b1;
        resp_seen = s_axi_bresp;
        b_wait++;
      end else if (b_seen) begin
        fail("bvalid fell before bready");
      end
      b_fire = s_axi_bvalid === 1'b1 && s_axi_bready;
      @(posedge csr_clk_out);
      #0.2;
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (b_fire) begin
        s_axi_bready = 1'b0;
        if (resp_seen !== 2'b00) begin
          fail($sformatf("write to 0x%03h answered with bresp %b", addr, resp_seen));
        end
        ok = 1'b1;
        axi_write_done = cycle;
        axi_write_active = 1'b0;
        return;
      end
    end
    fail($sformatf("write to 0x%03h not answered", addr));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    axi_write_active = 1'b0;
  endtask

  task automatic axi_read_run(input logic [11:0] addr, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output bit ok);
    bit ar_done = 1'b0;
    bit r_seen  = 1'b0;
    bit ar_fire;
    bit r_fire;
    int r_wait  = 0;
    logic [31:0] data_seen;
    logic [1:0]  resp_seen;
    int resets_at_start;
    ok = 1'b0;
    data = 'x;
    @(posedge csr_clk_out);
    #0.2;
    resets_at_start = csr_resets;
    axi_read_active = 1'b1;
    for (int t = 0; t < 500; t++) begin
      if (!s_axi_aresetn || csr_resets != resets_at_start) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        axi_read_active = 1'b0;
        return;
      end
      if (!ar_done) begin
        s_axi_arvalid = (t >= ar_delay);
        s_axi_araddr  = addr;
      end
      s_axi_rready = (r_delay == 0) || (r_seen && r_wait >= r_delay);
      #0.2;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        if (!ar_done) begin
          fail("rvalid before the read address was taken");
        end
        if (r_seen && (s_axi_rdata !== data_seen || s_axi_rresp !== resp_seen)) begin
          fail("rdata changed while rready was low");
        end
        r_seen = 1'b1;
        data_seen = s_axi_rdata;
        resp_seen = s_axi_rresp;
        r_wait++;
      end else if (r_seen) begin
        fail("rvalid fell before rready");
      end
      r_fire = s_axi_rvalid === 1'b1 && s_axi_rready;
      @(posedge csr_clk_out);
      #0.2;
      if (ar_fire) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (r_fire) begin
        s_axi_rready = 1'b0;
        if (resp_seen !== 2'b00) begin
          fail($sformatf("read of 0x%03h answered with rresp %b", addr, resp_seen));
        end
        data = data_seen;
        ok = 1'b1;
        axi_read_active = 1'b0;
        return;
      end
    end
    fail($sformatf("read of 0x%03h not answered", addr));
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_read_active = 1'b0;
  endtask

  // One process per direction runs every transfer, so the handshake code exists once.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          delay_a;
    int          delay_b;
    int          delay_c;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests  [$];
  int          write_issued   = 0;
  int          write_finished = 0;
  int          read_issued    = 0;
  int          read_finished  = 0;
  bit          write_ok;
  bit          read_ok;
  logic [31:0] read_data;

  initial begin
    axi_request_t request;
    bit ok;
    forever begin
      wait (write_requests.size() > 0);
      request = write_requests.pop_front();
      axi_write_run(request.addr, request.data, request.strobe, request.delay_a, request.delay_b, request.delay_c,
                    ok);
      write_ok = ok;
      write_finished++;
    end
  end

  initial begin
    axi_request_t request;
    logic [31:0] data;
    bit ok;
    forever begin
      wait (read_requests.size() > 0);
      request = read_requests.pop_front();
      axi_read_run(request.addr, request.delay_a, request.delay_b, data, ok);
      read_data = data;
      read_ok = ok;
      read_finished++;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay, output bit ok);
    axi_request_t request;
    int ticket;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.delay_a = aw_delay;
    request.delay_b = w_delay;
    request.delay_c = b_delay;
    write_issued++;
    ticket = write_issued;
    write_requests.push_back(request);
    wait (write_finished >= ticket);
    ok = write_ok;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output bit ok);
    axi_request_t request;
    int ticket;
    request.addr = addr;
    request.delay_a = ar_delay;
    request.delay_b = r_delay;
    read_issued++;
    ticket = read_issued;
    read_requests.push_back(request);
    wait (read_finished >= ticket);
    data = read_data;
    ok = read_ok;
  endtask

  // What the bench expects the core to use after a register write
  function automatic void note_config(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                                      longint start, longint done);
    logic [31:0] mask;
    mask = strobe_mask(strobe);
    case (addr)
      CTRL:           cfg_ctrl       = ((cfg_ctrl & ~mask) | (data & mask)) & CTRL_FIELDS;
      SCRUB_INTERVAL: cfg_interval   = ((cfg_interval & ~mask) | (data & mask)) & SCRUB_INTERVAL_FIELDS;
      FAIL_MASK: mask_done_cycle = done;
      INJECT: begin
        cfg_inject = ((cfg_inject & ~mask) | (data & mask)) & INJECT_FIELDS;
        inj_armed  = cfg_inject[31];
        inj_target = int'(cfg_inject[19:16]);
        inj_bit    = int'(cfg_inject[8:0]);
        if (inj_target > TARGET_ROW_PARITY && inj_target < TARGET_COLUMN) begin
          inj_target = 15;
        end
      end
      IRQ_ENABLE:     cfg_irq_enable = ((cfg_irq_enable & ~mask) | (data & mask)) & IRQ_FIELDS;
      default: ;
    endcase
  endfunction

  function automatic void note_csr_reset();
    cfg_ctrl       = 32'h1;
    cfg_interval   = 32'd256;
    cfg_inject     = 32'h0;
    cfg_irq_enable = 32'h0;
    cfg_mask       = 32'h0;
    inj_armed      = 1'b0;
    mask_prev = mask_now;
    mask_now  = 4'h0;
    mask_write_cycle = cycle;
    mask_done_cycle  = cycle + 40;
  endfunction

  // A write takes effect in the core at most four core cycles after its response.
  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    bit ok;

    // cells checked from now on may already see the new FAIL_MASK
    if (addr == FAIL_MASK) begin
      cfg_mask = ((cfg_mask & ~strobe_mask(strobe)) | (data & strobe_mask(strobe))) & FAIL_MASK_FIELDS;
      mask_prev = mask_now;
      mask_now  = cfg_mask[3:0];
      mask_write_cycle = cycle;
      mask_done_cycle  = cycle + 1_000_000;
    end
    axi_write(addr, data, strobe, aw_delay, w_delay, b_delay, ok);
    if (ok) begin
      note_config(addr, data, strobe, axi_write_start, axi_write_done);
    end else if (addr == FAIL_MASK) begin
      mask_done_cycle = cycle;
    end
    csr_step(3);
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data, input int ar_delay = 0,
                          input int r_delay = 0);
    bit ok;
    axi_read(addr, ar_delay, r_delay, data, ok);
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1,
                            string what = "");
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (bits 0x%08h)", addr, what, data,
                     expected, mask));
    end
  endtask

  task automatic check_counters(int corrected, int uncorrectable, int egress, string what);
    csr_expect(CORR_COUNT, corrected, '1, {"CORR_COUNT ", what});
    csr_expect(UNCORR_COUNT, uncorrectable, '1, {"UNCORR_COUNT ", what});
    csr_expect(EGRESS_ERR_COUNT, egress, '1, {"EGRESS_ERR_COUNT ", what});
  endtask

  // CSR port monitor

  bit csr_reset_prev = 1'b0;
  int csr_samples    = 0;

  always @(posedge csr_clk_out) begin
    #0.4;
    csr_samples++;
    if (!s_axi_aresetn && csr_reset_prev && csr_samples > 4) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI handshake outputs %b%b%b%b%b (aw w ar b r) during the CSR reset", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
    if (s_axi_aresetn && csr_reset_prev == 1'b0) begin
      if (s_axi_bvalid === 1'b1 && !axi_write_active) begin
        fail("bvalid with no write in progress");
      end
      if (s_axi_rvalid === 1'b1 && !axi_read_active) begin
        fail("rvalid with no read in progress");
      end
    end
    csr_reset_prev = !s_axi_aresetn;
    if (s_axi_aresetn && (s_axi_bresp !== 2'b00 && s_axi_bvalid === 1'b1)) begin
      fail("bresp not OKAY");
    end
  end

  // sequences shared by the runs

  task automatic wait_lock();
    for (int i = 0; i < 4000 && pll_locked !== 1'b1; i++) begin
      #1.0;
    end
    if (pll_locked !== 1'b1) begin
      fail("pll_locked did not rise");
      finish_run();
    end
  endtask

  // wait for the zero sweep to end; sweep_end_cycle is the cycle in which in_ready rose
  longint sweep_end_cycle = -1;

  task automatic wait_ready(int limit = 3 * SWEEP_CYCLES);
    longint start;
    start = cycle;
    while (!(in_ready === 1'b1 && rd_ready === 1'b1)) begin
      if (cycle - start > limit) begin
        fail("in_ready and rd_ready still low after the zero sweep");
        finish_run();
      end
      step();
    end
    sweep_end_cycle = cycle;
  endtask

  task automatic bring_up(bit check_sweep_status = 1'b0);
    logic [31:0] data;
    pll_rst = 1'b1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(4.0 * period_ns + 0.5);
    pll_rst = 1'b0;

    // the CSR reset needs its eight cycles on the running clock
    csr_step(8);
    s_axi_aresetn = 1'b1;
    wait_lock();
    csr_step(4);
    rst_n = 1'b1;
    if (check_sweep_status) begin
      csr_step(4);
      csr_expect(STATUS, 32'h1, '1, "during the zero sweep");
    end
    wait_ready();
    csr_expect(STATUS, 32'h3, '1, "after the zero sweep");
  endtask

  task automatic wait_ingress_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (in_queue.size() > 0 || in_valid) begin
      if (cycle - start > limit) begin
        fail($sformatf("ingress stalled with %0d beats queued", in_queue.size()));
        finish_run();
      end
      step();
    end
    step(2);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start;
    in_stream = 1'b0;
    rd_stream_period = 0;
    start = cycle;
    while (in_queue.size() > 0 || in_valid || rd_queue.size() > 0 || rd_valid || out_queue.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d reads never answered, %0d beats never taken", out_queue.size(), in_queue.size()));
        finish_run();
      end
      step();
    end
    step(4);
  endtask

  // The INJECT write must land while no cell commits, so that the next commit is exactly the one that takes it.
  task automatic arm_inject(int target, int bit_index);
    wait_ingress_idle();
    if (in_beat != 0) begin
      fail($sformatf("injection armed after beat %0d of a cell", in_beat));
    end
    csr_write(INJECT, INJECT_ARM | 32'(target) << 16 | 32'(bit_index));
  endtask

  task automatic read_rows(int addrs [$]);
    wait_ingress_idle();
    foreach (addrs[i]) begin
      put_read(8'(addrs[i]), 0);
    end
    wait_idle();
  endtask

  // test code then runs in a cycle whose number is phase modulo 4
  task automatic align_phase(int phase);
    while (cycle % 4 != phase) begin
      step();
    end
  endtask

  task automatic wait_reads(int limit, string what);
    longint start;
    start = cycle;
    while (rd_queue.size() > 0 || rd_valid || out_queue.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("read not answered within %0d cycles %s", limit, what));
        return;
      end
      step();
    end
  endtask

  task automatic wait_corrections(int count, int limit);
    longint start;
    logic [31:0] data;
    start = cycle;
    data = 0;
    while (cycle - start < limit && int'(data) < count) begin
      step(50);
      csr_read(CORR_COUNT, data);
    end
  endtask

  // Core reset with the scrubber parked, so that a trial repeats its timing exactly
  task automatic restart_parked();
    csr_write(CTRL, 0);
    @(posedge csr_clk_out);
    #0.2;
    pulse_rst_n();
    wait_ready();
  endtask

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #17.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_pll_rst();
    pll_rst = 1'b1;
    note_core_reset();
    #(4.0 * period_ns);
    pll_rst = 1'b0;
  endtask

  task automatic pulse_csr_reset();
    s_axi_aresetn = 1'b0;
    note_csr_reset();
    #16.0;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic expect_irq(bit level, string what);
    csr_step(2);
    if (irq !== level) begin
      fail($sformatf("irq %b, expected %b %s", irq, level, what));
    end
  endtask

  // Wait until irq is high; returns 0 on timeout.
  task automatic wait_irq(int limit, output bit seen);
    longint start;
    start = cycle;
    seen = 1'b0;
    while (cycle - start < limit) begin
      if (irq === 1'b1) begin
        seen = 1'b1;
        return;
      end
      step();
    end
  endtask

  // runs

  // Sustained load: ingress every cycle, a read every four cycles
  task automatic test_workload();
    int addrs [$];
    bit ingress_full;
    bit egress_full;
    real idle_ns;
    bring_up();

    // isolated reads at every window phase
    for (int a = 0; a < 8; a++) begin
      put_cell(8'(a), rand_cell());
    end
    wait_ingress_idle();
    for (int i = 0; i < 16; i++) begin
      put_read(8'(i % 8), i % 4);
      wait_idle();
      step(i % 4);
    end

    // steady window
    in_stream = 1'b1;
    rd_stream_period = 4;
    step(600);
    latency_loaded_track = 1'b1;
    window_start = cycle + 1;
    window_end   = window_start + 8192;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    step(8192 + 2);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    latency_loaded_track = 1'b0;
    wait_idle();
    check_counters(0, 0, 0, "after the workload");
    csr_expect(IRQ_STATUS, 0, '1, "after the workload");

    $display("FIGURE ingress_bits_per_cycle %0d", window_in_beats * 512 / (window_end - window_start));
    $display("FIGURE egress_bits_per_cycle %0d", window_out_beats * 512 / (window_end - window_start));
    $display("FIGURE read_latency_cycles %0d", latency_isolated_max);
    $display("FIGURE read_latency_loaded_cycles %0d", latency_loaded_max);
    $display("FIGURE cells_checked %0d", cells_checked);
    if (window_in_beats < window_end - window_start) begin
      fail($sformatf("ingress took %0d beats in %0d cycles", window_in_beats, window_end - window_start));
    end
    if (window_out_beats < window_end - window_start) begin
      fail($sformatf("egress sent %0d beats in %0d cycles", window_out_beats, window_end - window_start));
    end
    if (latency_isolated_max > 13 || latency_isolated_max < 0) begin
      fail($sformatf("isolated read latency %0d cycles", latency_isolated_max));
    end
    if (latency_loaded_max > 13) begin
      fail($sformatf("read latency %0d cycles under sustained load", latency_loaded_max));
    end
  endtask

  // Scrubber alone for a window, as the idle reference for power
  task automatic test_idle();
    int addrs [$];
    bring_up();
    for (int a = 0; a < 16; a++) begin
      put_cell(8'(a * 16 + 3), rand_cell());
      addrs.push_back(a * 16 + 3);
    end
    read_rows(addrs);
    step(16);

    // Idle data stops for the power window, so the inputs stay still and the idle power reference counts the
    // scrubber alone, as it did before idle data was added.
    inputs_still = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    step(8192);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    inputs_still = 1'b0;
    read_rows(addrs);
    check_counters(0, 0, 0, "after the idle window");
    csr_expect(IRQ_STATUS, 0, '1, "after the idle window");
  endtask

  // Random out_ready stalls beside the fastest scrub
  localparam int M1_TARGETS [10] = '{0, 1, 2, 3, 12, 4, 8, 9, 10, 11};

  task automatic test_stalls();
    logic [31:0] data;
    int rows [$];
    int row;
    bring_up();
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, 32'h7);

    in_stream = 1'b1;
    in_stream_gap_max = 0;
    step(1100);

    // random stalls, reads offered every cycle
    rd_stream_period = 1;
    out_ready_mode = 1;
    out_ready_percent = 50;
    step(1500);
    out_ready_percent = 85;
    in_stream_gap_max = 3;
    step(1000);

    // bursts of back-pressure
    out_ready_mode = 2;
    burst_high_max = 6;
    burst_low_max = 30;
    step(1500);

    // long stall: no more than three reads may queue behind the serialiser
    out_ready_mode = 3;
    step(300);
    out_ready_mode = 2;
    burst_high_max = 3;
    burst_low_max = 3;
    step(500);
    out_ready_mode = 0;
    wait_idle();
    check_counters(0, 0, 0, "after the stalls");
    csr_expect(IRQ_STATUS, 0, '1, "after the stalls");
    if (irq !== 1'b0) begin
      fail("irq high after the stalls");
    end

    // stalls of 1 to 8 cycles from each phase, beside errors that the scrubber corrects
    csr_write(CTRL, 0);

    // one error in every other group, every injection target in turn
    for (int a = 0; a < 256; a += 3) begin
      put_cell(8'(a), rand_cell());
    end
    for (int g = 0; g < 32; g++) begin
      // the bit steps through every byte lane and every 64-bit word
      row = 8 * g + 4 + g % 4;
      arm_inject(M1_TARGETS[g % 10], (72 * g + g % 8) % 512);
      put_cell(8'(row), rand_cell());
      rows.push_back(row);
    end
    wait_ingress_idle();

    // reads offered every cycle; out_ready low for 1 to 8 cycles from each phase, spaced so that scans of
    // groups with errors both finish and lose a row
    rd_stream_period = 1;
    csr_write(CTRL, 1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int length = 1; length <= 8; length++) begin
        for (int phase = 0; phase < 4; phase++) begin
          align_phase(phase);
          out_ready_mode = 3;
          step(length);
          out_ready_mode = 0;
          step(24 + (7 * length + 5 * phase + 3 * pass) % 29);
        end
      end
    end
    wait_corrections(rows.size(), 3 * PASS_CYCLES);
    wait_idle();
    csr_read(EGRESS_ERR_COUNT, data);
    check_counters(rows.size(), 0, int'(data), "after the stalls beside the scrubber");
    if (int'(data) != egress_errors_seen) begin
      fail($sformatf("EGRESS_ERR_COUNT %0d, but %0d cells were sent with out_error", data, egress_errors_seen));
    end

    // every error corrected once, and nothing more in the next pass
    foreach (rows[i]) begin
      settle_row(rows[i]);
    end
    sb_alt_enable = 1'b0;
    step(PASS_CYCLES + 200);
    check_counters(rows.size(), 0, egress_errors_seen, "one pass after the corrections");
    read_rows(rows);
  endtask

  // Cells at every window phase and reads against their commits
  task automatic test_phases();
    int tag;
    int kind;
    logic [7:0] addr;
    bring_up();
    for (int gap = 0; gap < 8; gap++) begin
      for (int rep = 0; rep < 12; rep++) begin
        addr = 8'(urand(0, 7));
        kind = urand(0, 6);
        case (kind)
          0: begin
            queue_cell(addr, rand_cell(), gap, 0, 2, tag);
            put_read(addr, 0, tag, 0);
          end
          1, 2: begin
            queue_cell(addr, rand_cell(), gap, 0, 3, tag);
            put_read(addr, 0, tag, 0);
          end
          3: begin
            queue_cell(addr, rand_cell(), gap, 0, 3, tag);
            put_read(addr, 0, tag, 1);
          end
          4: begin
            queue_cell(addr, rand_cell(), gap, 0, 3, tag);
            put_read(addr, 0, tag, urand(2, 3));
          end
          5: begin
            queue_cell(addr, rand_cell(), gap, 3, 0, tag);
            put_read(addr, 0, tag, urand(0, 4));
          end
          default: begin
            queue_cell(addr, rand_cell(), gap, 0, -1, tag);
          end
        endcase
      end
      wait_ingress_idle();
    end

    // back to back at full rate with dense reads
    for (int i = 0; i < 64; i++) begin
      addr = 8'(urand(0, 3));
      queue_cell(addr, rand_cell(), 0, 0, 3, tag);
      put_read(addr, 0, tag, i % 3);
    end
    wait_idle();
    $display("FIGURE phases_cells %0d", commits);
    $display("FIGURE phases_read_before_commit %0d", raw_before);
    $display("FIGURE phases_read_same_cycle %0d", raw_same);
    $display("FIGURE phases_read_next_cycle %0d", raw_next);
    for (int p = 0; p < 4; p++) begin
      $display("FIGURE phases_start_phase_%0d %0d", p, start_phase[p]);
      if (start_phase[p] < 8) begin
        fail($sformatf("only %0d cells started in cycle phase %0d", start_phase[p], p));
      end
    end
    if (raw_before < 8 || raw_same < 8 || raw_next < 8) begin
      fail("too few reads met a commit to their address in the cycles around it");
    end
    check_counters(0, 0, 0, "after the phases");
  endtask

  // Scrub at the shortest interval, then every injection target
  typedef struct {
    int target;
    int row;
    int bit_index;
  } injection_t;

  task automatic test_scrub();
    injection_t plan [$];
    injection_t item;
    logic [31:0] expected [$];
    logic [31:0] seen [$];
    logic [31:0] data;
    int data_rows [$];
    int egress_expected;
    int corrections;
    bit fired;
    bit found;
    bit double_seen;
    longint start;

    bring_up();
    csr_write(IRQ_ENABLE, 32'h7);
    csr_write(SCRUB_INTERVAL, 4);

    // no false errors under full-rate random writes
    in_stream = 1'b1;
    rd_stream_period = 4;
    step(3 * PASS_CYCLES + 200);
    wait_idle();
    check_counters(0, 0, 0, "after three scrub passes beside full-rate writes");
    csr_expect(IRQ_STATUS, 0, '1, "after three scrub passes");
    if (irq !== 1'b0) begin
      fail("irq high after three clean scrub passes");
    end

    // park the scrubber at row 0 and inject one error of each kind
    csr_write(CTRL, 0);
    pulse_rst_n();
    wait_ready();
    check_counters(0, 0, 0, "after the core reset");
    for (int t = 0; t < 13; t++) begin
      if (t == 5 || t == 6 || t == 7) begin
        continue;
      end
      item.target = t;
      item.row = 4 * (4 + 6 * plan.size()) + urand(0, 3);
      item.bit_index = urand(0, 511);
      plan.push_back(item);
    end
    foreach (plan[i]) begin
      arm_inject(plan[i].target, plan[i].bit_index);
      put_cell(8'(plan[i].row), rand_cell());
      wait_ingress_idle();
      if (plan[i].target <= TARGET_ROW_PARITY) begin
        data_rows.push_back(plan[i].row);
        expected.push_back(last_err_value(plan[i].row, plan[i].target, KIND_CORRECTED));
      end else begin
        expected.push_back(last_err_value(plan[i].row & ~3, plan[i].target - TARGET_COLUMN, KIND_CORRECTED));
      end
    end
    csr_expect(INJECT, 0, INJECT_ARM, "ARM after its commit");

    // two errors in one group: partitions 0 and 2 of rows 248 and 250
    arm_inject(0, 17);
    put_cell(8'd248, rand_cell());
    arm_inject(2, 300);
    put_cell(8'd250, rand_cell());
    wait_ingress_idle();

    // the egress check sees every stored error while the scrubber is parked
    sb_alt_enable = 1'b0;
    data_rows.push_back(248);
    data_rows.push_back(250);
    read_rows(data_rows);
    egress_expected = data_rows.size();
    if (egress_errors_seen != egress_expected) begin
      fail($sformatf("%0d cells with out_error, expected %0d", egress_errors_seen, egress_expected));
    end
    check_counters(0, 0, egress_expected, "before scrubbing");
    csr_expect(LAST_ERR, last_err_value(250, 0, KIND_EGRESS), LAST_ERR_NOSTORE_BITS, "after the egress errors");
    csr_expect(IRQ_STATUS, IRQ_EGRESS, '1, "after the egress errors");
    expect_irq(1'b1, "with IRQ_STATUS.EGRESS enabled");
    csr_write(IRQ_STATUS, IRQ_EGRESS);
    csr_write(EGRESS_ERR_COUNT, 0);
    check_counters(0, 0, 0, "after clearing");
    expect_irq(1'b0, "after clearing IRQ_STATUS");

    // one pass: each error is found once
    sb_alt_enable = 1'b1;
    csr_write(CTRL, 1);
    start = cycle;
    double_seen = 1'b0;
    while (cycle - start < PASS_CYCLES + 600 && (seen.size() < plan.size() || !double_seen)) begin
      wait_irq(100, fired);
      if (!fired) begin
        continue;
      end
      csr_read(LAST_ERR, data);
      csr_read(IRQ_STATUS, data);
      csr_write(IRQ_STATUS, 32'h7);
      if (data[0]) begin
        csr_read(LAST_ERR, data);
        if ((data & LAST_ERR_NOSTORE_BITS) !== last_err_value(248, 0, KIND_UNCORRECTABLE)) begin
          fail($sformatf("LAST_ERR 0x%08h after the uncorrectable group", data));
        end
        double_seen = 1'b1;
        // rewrite both rows before the scrubber comes back: each leaves a column-only error
        put_cell(8'd248, rand_cell());
        put_cell(8'd250, rand_cell());
      end else begin
        csr_read(LAST_ERR, data);
        seen.push_back(data);
      end
    end
    wait_ingress_idle();
    foreach (expected[i]) begin
      found = 1'b0;
      foreach (seen[j]) begin
        if (seen[j] === expected[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("no correction event 0x%08h for injection target %0d row %0d", expected[i],
                       plan[i].target, plan[i].row));
      end
    end
    if (!double_seen) begin
      fail("no uncorrectable event for the group with two errors");
    end
    check_counters(plan.size(), 1, 0, "after the first pass");
    foreach (plan[i]) begin
      settle_row(plan[i].row);
    end
    sb_alt_enable = 1'b0;
    read_rows(data_rows);

    // the second pass rewrites both column words of group 62, the third finds nothing
    start = cycle;
    corrections = 0;
    while (cycle - start < PASS_CYCLES + 400 && corrections < plan.size() + 2) begin
      step(40);
      csr_read(CORR_COUNT, data);
      corrections = int'(data);
    end
    check_counters(plan.size() + 2, 1, 0, "after the second pass");
    csr_read(LAST_ERR, data);
    if (data !== last_err_value(248, 0, KIND_CORRECTED) && data !== last_err_value(248, 2, KIND_CORRECTED)) begin
      fail($sformatf("LAST_ERR 0x%08h after the column rewrite of group 62", data));
    end
    csr_expect(IRQ_STATUS, IRQ_CORR, '1, "after the column rewrites");
    step(PASS_CYCLES + 100);
    check_counters(plan.size() + 2, 1, 0, "after the third pass");
    read_rows(data_rows);
  endtask

  // A write to the row of a pending correction, swept across the correction
  task automatic test_cancel();
    int row;
    int target;
    longint enable_done;
    longint irq_offset [5];
    longint commit_at;
    longint offset;
    int outcome [int];
    logic [31:0] data;
    logic [31:0] settled;
    cell_t data_cell;
    bit fired;
    int trials;

    bring_up();
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, IRQ_CORR | IRQ_UNCORR);
    row = 4 * 5 + 2;

    // Each trial starts from a core reset with the scrubber parked, so its timing repeats exactly.
    trials = 5 + 35;
    for (int trial = 0; trial < trials; trial++) begin
      target = trial % 5;
      csr_write(CTRL, 0);
      @(posedge csr_clk_out);
      #0.2;
      pulse_rst_n();
      wait_ready();
      arm_inject(target, (trial * 37) % 512);
      put_cell(8'(row), rand_cell());
      wait_ingress_idle();
      csr_write(CTRL, 1);
      enable_done = axi_write_done;

      if (trial < 5) begin
        // calibration: the correction alone
        wait_irq(PASS_CYCLES, fired);
        if (!fired) begin
          fail($sformatf("no correction of target %0d row %0d", target, row));
          irq_offset[target] = 0;
        end else begin
          irq_offset[target] = cycle - enable_done;
          $display("FIGURE cancel_irq_offset_target_%0d %0d", target, irq_offset[target]);
        end
        csr_expect(LAST_ERR, last_err_value(row, target, KIND_CORRECTED), '1, "after the calibration");
        check_counters(1, 0, 0, "after the calibration");
      end else begin
        // commit the new cell at a chosen cycle relative to the correction event
        offset = (trial - 5) - 30;
        commit_at = enable_done + irq_offset[target] + offset;
        while (cycle < commit_at - 3) begin
          step();
        end
        data_cell = rand_cell();
        put_cell(8'(row), data_cell);
        wait_ingress_idle();
        step(120);
        csr_read(CORR_COUNT, data);
        outcome[int'(commit_cycle[row] - enable_done - irq_offset[target])] = int'(data);
        csr_expect(UNCORR_COUNT, 0, '1, "after a write near the correction");
        read_rows('{row});
        if (sb_true[row] !== data_cell) begin
          fail("the new cell was not the last commit to its row");
        end

        // a cancelled correction leaves a column bit that the next pass rewrites, and the pass after finds nothing
        step(PASS_CYCLES + 400);
        csr_read(CORR_COUNT, settled);
        // one flip is counted once: corrected, or cancelled and its column bit rewritten, or rewritten alone
        if (data > 1 || settled != 1) begin
          fail($sformatf("CORR_COUNT went from %0d to %0d in the pass after a write near the correction", data,
                         settled));
        end
        step(PASS_CYCLES + 400);
        check_counters(settled, 0, 0, "two passes after a write near the correction");
        read_rows('{row});
      end
    end
    // a cell with an injected error, committed so that a correction of the same partition displaces its write
    // into the write queue; its error must land with it
    for (int trial = 0; trial < 24; trial++) begin
      offset = trial / 4 - 9;
      target = trial % 4;
      restart_parked();
      arm_inject(target, (offset * 101) & 9'h1F7);
      put_cell(8'(row), rand_cell());
      arm_inject(target, (offset * 59 + 300) & 9'h1F7);
      csr_write(CTRL, 1);
      enable_done = axi_write_done;
      commit_at = enable_done + irq_offset[target] + offset;
      while (cycle < commit_at - 3) begin
        step();
      end
      put_cell(8'(200), rand_cell());
      wait_ingress_idle();
      step(60);
      read_rows('{200});
      if (egress_errors_seen == 0) begin
        fail($sformatf("the cell committed at offset %0d lost its injected error", offset));
      end
    end

    foreach (outcome[k]) begin
      if (k < 0) begin
        $display("FIGURE cancel_offset_m%0d_corrections %0d", -k, outcome[k]);
      end else begin
        $display("FIGURE cancel_offset_%0d_corrections %0d", k, outcome[k]);
      end
    end
  endtask

  // Reconstruction of a failed partition while traffic flows
  task automatic test_failmask();
    int error_rows [$];
    int seen_before;
    logic [3:0] masks [6];
    logic [31:0] data;
    bring_up();
    csr_write(CTRL, 0);
    csr_write(IRQ_ENABLE, IRQ_EGRESS);

    // clean rows 0 to 63, then single errors: partition 1 in rows 0 to 15, row parity in 16 to 19,
    // partition 3 in 20 to 23, each with a different bit within its group
    for (int a = 0; a < 64; a++) begin
      put_cell(8'(a), rand_cell());
    end
    wait_ingress_idle();
    for (int a = 0; a < 24; a++) begin
      arm_inject(a < 16 ? 1 : (a < 20 ? TARGET_ROW_PARITY : 3), 100 * (a % 4) + urand(0, 99));
      put_cell(8'(a), rand_cell());
      error_rows.push_back(a);
    end
    wait_ingress_idle();
    sb_alt_enable = 1'b0;

    // reads of every row under each mask while writes go to rows 32 to 63
    masks = '{4'h0, 4'h2, 4'h8, 4'h6, 4'h1, 4'hF};
    in_stream = 1'b1;
    in_stream_addr_lo = 32;
    in_stream_addr_hi = 63;
    rd_stream_period = 4;
    rd_stream_addr_lo = 0;
    rd_stream_addr_hi = 63;
    foreach (masks[i]) begin
      csr_write(FAIL_MASK, 32'(masks[i]));
      step(500);
    end
    csr_write(FAIL_MASK, 32'h2);
    step(300);
    wait_idle();
    csr_read(EGRESS_ERR_COUNT, data);
    if (int'(data) != egress_errors_seen) begin
      fail($sformatf("EGRESS_ERR_COUNT %0d, but %0d cells were sent with out_error", data, egress_errors_seen));
    end
    if (egress_errors_seen == 0) begin
      fail("no cell was sent with out_error");
    end
    csr_expect(LAST_ERR, 32'(KIND_EGRESS) << 12, 32'h3000, "after the egress errors");
    csr_expect(IRQ_STATUS, IRQ_EGRESS, '1, "after the egress errors");
    if (irq !== 1'b1) begin
      fail("irq low with IRQ_STATUS.EGRESS enabled");
    end

    // the scrubber stays stopped while FAIL_MASK is set
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(CTRL, 1);
    step(PASS_CYCLES + 200);
    check_counters(0, 0, egress_errors_seen, "with FAIL_MASK set");
    read_rows(error_rows);

    // with FAIL_MASK clear it corrects all 24 rows
    sb_alt_enable = 1'b1;
    csr_write(FAIL_MASK, 0);
    step(PASS_CYCLES + 400);
    foreach (error_rows[i]) begin
      settle_row(error_rows[i]);
    end
    sb_alt_enable = 1'b0;
    csr_expect(CORR_COUNT, 24, '1, "after the pass with FAIL_MASK clear");
    csr_expect(UNCORR_COUNT, 0, '1, "after the pass with FAIL_MASK clear");
    read_rows(error_rows);

    // FAIL_MASK written while egress is stalled: the serialiser holds the first cell and the check register the
    // second, both sampled before the write, so both still report the error that the new mask would rebuild
    csr_write(CTRL, 0);
    arm_inject(1, 77);
    put_cell(8'd100, rand_cell());
    wait_ingress_idle();
    seen_before = egress_errors_seen;
    out_ready_mode = 3;
    for (int i = 0; i < 3; i++) begin
      put_read(8'd100, 0);
    end
    step(60);
    csr_write(FAIL_MASK, 32'h2);
    step(20);
    out_ready_mode = 0;
    wait_idle();
    if (egress_errors_seen - seen_before < 2) begin
      fail($sformatf("%0d of three stalled cells kept the FAIL_MASK they entered the check stage with",
                     egress_errors_seen - seen_before));
    end
    csr_write(FAIL_MASK, 32'h0);
  endtask

  // Reads against a write to their row, and corrections beside back-to-back ingress
  task automatic test_ordering();
    logic [7:0] addr;
    longint seen;
    int later [10];
    int target;
    int row;
    bit fired;
    int rows [$];
    bring_up();
    latency_isolated_max = -1;

    // fourth beat of the write planned 2 cycles before to 9 cycles after the read, at every phase. From offset 4 on
    // its first beat would follow the read, so the reuse rule holds it until the read's first beat has appeared.
    for (int k = 0; k < 10; k++) begin
      later[k] = 0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = -2; offset <= 9; offset++) begin
        addr = 8'(16 + 4 * phase + offset % 4);
        put_cell(addr, rand_cell());
        wait_idle();
        align_phase(phase);
        put_read(addr, 6);
        put_cell(addr, rand_cell(), offset + 3);
        wait_idle();
        seen = commit_cycle[addr] - read_cycle[addr];
        if (offset <= 3 && seen != offset) begin
          fail($sformatf("write committed %0d cycles after the read of row %0d, planned %0d", seen, addr, offset));
        end else if (offset > 3 && seen <= offset) begin
          fail($sformatf("write committed %0d cycles after the read of row %0d, not held by the reuse rule", seen,
                         addr));
        end else if (offset > 0) begin
          later[offset] += last_match_later;
        end
      end
    end
    for (int k = 1; k <= 3; k++) begin
      $display("FIGURE ordering_offset_%0d_new_cell %0d", k, later[k]);
    end

    // back-to-back writes to one row must not hold its reads, at every phase of the commits
    addr = 8'd40;
    in_stream_addr_lo = 40;
    in_stream_addr_hi = 40;
    for (int phase = 0; phase < 4; phase++) begin
      wait_idle();
      align_phase(phase);
      in_stream = 1'b1;
      step(24);
      for (int k = 0; k < 8; k++) begin
        put_read(addr, k % 4);
        wait_reads(40, "beside back-to-back writes to its row");
      end
    end
    wait_idle();
    in_stream_addr_lo = 0;
    in_stream_addr_hi = 255;
    $display("FIGURE ordering_read_latency_cycles %0d", latency_isolated_max);
    if (latency_isolated_max > 13 || latency_isolated_max < 0) begin
      fail($sformatf("isolated read latency %0d cycles beside writes to its row", latency_isolated_max));
    end
    check_counters(0, 0, 0, "after the reads against writes");

    // one correction while beats arrive every cycle, each beat index meeting the stall
    // Reads go to other rows, so that no write waits for a read of its row.
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, IRQ_CORR | IRQ_UNCORR);
    row = 4 * 2 + 1;
    for (int trial = 0; trial < 8; trial++) begin
      target = (trial < 4) ? 0 : 3;
      restart_parked();
      arm_inject(target, urand(0, 511));
      put_cell(8'(row), rand_cell());
      wait_ingress_idle();
      csr_write(CTRL, 1);
      step(trial % 4);
      in_stream_addr_lo = 128;
      in_stream_addr_hi = 159;
      rd_stream_addr_lo = 160;
      rd_stream_addr_hi = 191;
      watch_in_ready(1'b1);
      in_stream = 1'b1;
      rd_stream_period = 4;
      wait_irq(PASS_CYCLES, fired);
      if (!fired) begin
        fail($sformatf("no correction of target %0d row %0d beside full-rate ingress", target, row));
      end
      step(100);
      watch_in_ready(1'b0);
      wait_idle();
      settle_row(row);
      check_counters(1, 0, 0, "after a correction beside full-rate ingress");
      csr_expect(LAST_ERR, last_err_value(row, target, KIND_CORRECTED), '1, "after a correction beside ingress");
      $display("FIGURE ordering_stall_trial_%0d_low_runs %0d", trial, in_low_runs);
      if (in_low_runs == 0 || in_low_run_max != 1) begin
        fail($sformatf("in_ready low in %0d runs of up to %0d cycles around one correction", in_low_runs,
                       in_low_run_max));
      end
      rows = '{row};
      for (int a = 128; a < 160; a++) begin
        rows.push_back(a);
      end
      read_rows(rows);
    end
    in_stream_addr_lo = 0;
    in_stream_addr_hi = 255;
    rd_stream_addr_lo = 0;
    rd_stream_addr_hi = 255;
  endtask

  // Full-rate ingress beside reads of the rows being written, with nothing to correct
  task automatic test_ingress();
    logic [7:0] addr;
    int total;
    bring_up();
    total = 0;
    for (int count = 1; count <= 4; count += 3) begin
      for (int phase = 0; phase < 4; phase++) begin
        wait_idle();
        in_stream_addr_lo = 40;
        in_stream_addr_hi = 40 + count - 1;
        align_phase(phase);
        in_stream = 1'b1;
        step(24);
        watch_in_ready(1'b1);
        for (int k = 0; k < 16; k++) begin
          put_read(8'(40 + k % count), k % 4);
          wait_reads(40, "beside back-to-back writes to its row");
        end
        watch_in_ready(1'b0);
        total += in_low_cycles;
        if (in_low_cycles != 0) begin
          fail($sformatf("in_ready low in %0d cycles of full-rate ingress to %0d rows beside their reads, phase %0d",
                         in_low_cycles, count, phase));
        end
      end
    end
    wait_idle();
    $display("FIGURE ingress_in_ready_low_cycles %0d", total);
    check_counters(0, 0, 0, "after full-rate ingress beside reads");
  endtask

  // Corrections in one partition until its write queue fills, under full-rate ingress
  task automatic test_wqfull();
    int rows [$];
    int row;
    int target;
    longint start;
    bring_up();
    csr_write(CTRL, 0);
    csr_write(SCRUB_INTERVAL, 4);

    // errors in groups 8 to 63, most of them in partition 2 and then in partition 1
    for (int g = 8; g < 64; g++) begin
      target = (g % 4 == 3) ? (g / 4) % 5 : (g < 36 ? 2 : 1);
      row = 4 * g + g % 4;
      arm_inject(target, urand(0, 511));
      put_cell(8'(row), rand_cell());
      rows.push_back(row);
    end
    wait_ingress_idle();

    // beats every cycle and a read every four to rows 0 to 7, so that queued writes meet reads of their rows
    in_stream_addr_lo = 0;
    in_stream_addr_hi = 7;
    rd_stream_addr_lo = 0;
    rd_stream_addr_hi = 7;
    in_stream = 1'b1;
    rd_stream_period = 4;
    step(64);
    watch_in_ready(1'b1);
    start = cycle;
    csr_write(CTRL, 1);
    wait_corrections(rows.size(), 3 * PASS_CYCLES);
    watch_in_ready(1'b0);
    $display("FIGURE wqfull_cycles %0d", cycle - start);
    $display("FIGURE wqfull_in_ready_low_cycles %0d", in_low_cycles);
    $display("FIGURE wqfull_in_ready_low_runs %0d", in_low_runs);
    $display("FIGURE wqfull_in_ready_long_runs %0d", in_low_long);
    $display("FIGURE wqfull_in_ready_longest_run %0d", in_low_run_max);
    if (in_low_long == 0) begin
      fail("in_ready never fell for more than one cycle: no write queue filled");
    end

    // with nothing left to correct, ingress takes a beat in every cycle; reads move to other rows, because a
    // read of a row just before its commit holds ingress for a cycle (see the ingress run)
    rd_stream_addr_lo = 16;
    rd_stream_addr_hi = 31;
    step(16);
    watch_in_ready(1'b1);
    step(PASS_CYCLES);
    watch_in_ready(1'b0);
    if (in_low_cycles != 0) begin
      fail($sformatf("in_ready low in %0d cycles of a pass with nothing to correct", in_low_cycles));
    end
    wait_idle();
    check_counters(rows.size(), 0, 0, "after the corrections under full-rate ingress");
    foreach (rows[i]) begin
      settle_row(rows[i]);
    end
    sb_alt_enable = 1'b0;
    for (int a = 0; a < 16; a++) begin
      rows.push_back(a);
    end
    read_rows(rows);
    in_stream_addr_lo = 0;
    in_stream_addr_hi = 255;
    rd_stream_addr_lo = 0;
    rd_stream_addr_hi = 255;
  endtask

  // IRQ_ENABLE then SCRUB_INTERVAL; the second data waits for the first response
  task automatic overlapped_writes();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int aw_count = 0;
    int w_count  = 0;
    int b_count  = 0;
    @(posedge csr_clk_out);
    #0.2;
    axi_write_active = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = IRQ_ENABLE;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h3;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b0;
    for (int t = 0; t < 100 && b_count < 2; t++) begin
      #0.2;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire  = s_axi_wvalid && s_axi_wready === 1'b1;
      b_fire  = s_axi_bready && s_axi_bvalid === 1'b1;
      @(posedge csr_clk_out);
      #0.2;
      if (aw_fire) begin
        aw_count++;
        s_axi_awaddr  = SCRUB_INTERVAL;
        s_axi_awvalid = (aw_count < 2);
      end
      if (w_fire) begin
        w_count++;
        s_axi_wvalid = 1'b0;
      end
      if (b_fire) begin
        b_count++;
        s_axi_bready = 1'b0;
      end else if (s_axi_bvalid === 1'b1) begin
        s_axi_bready = 1'b1;
      end
      if (b_count == 1 && w_count == 1) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = 32'd300;
        s_axi_wstrb  = 4'hF;
      end
    end
    if (b_count < 2 || aw_count != 2 || w_count != 2) begin
      fail($sformatf("overlapped writes: %0d addresses, %0d data and %0d responses taken", aw_count, w_count,
                     b_count));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    axi_write_active = 1'b0;
    csr_step(2);
  endtask

  // Every register through the AXI4-Lite port
  task automatic test_csr();
    logic [31:0] data;
    logic [31:0] other;
    bit fired;
    logic [11:0] unlisted [6];
    bring_up(1'b1);

    // reset values
    csr_expect(CTRL, 32'h1);
    csr_expect(SCRUB_INTERVAL, 32'd256);
    csr_expect(FAIL_MASK, 32'h0);
    csr_expect(INJECT, 32'h0);
    csr_expect(CORR_COUNT, 32'h0);
    csr_expect(UNCORR_COUNT, 32'h0);
    csr_expect(EGRESS_ERR_COUNT, 32'h0);
    csr_expect(LAST_ERR, 32'h0);
    csr_expect(STATUS, 32'h3);
    csr_expect(IRQ_ENABLE, 32'h0);
    csr_expect(IRQ_STATUS, 32'h0);
    if (pll_locked !== 1'b1) begin
      fail("pll_locked low after the lock");
    end

    // read-write fields
    csr_write(CTRL, 32'hFFFF_FFFF);
    csr_expect(CTRL, CTRL_FIELDS, '1, "after writing ones");
    csr_write(CTRL, 32'h0);
    csr_expect(CTRL, 32'h0);
    csr_write(SCRUB_INTERVAL, 32'hFFFF_FFFF);
    csr_expect(SCRUB_INTERVAL, SCRUB_INTERVAL_FIELDS, '1, "after writing ones");
    csr_write(SCRUB_INTERVAL, 32'h0000_5A5A);
    csr_expect(SCRUB_INTERVAL, 32'h0000_5A5A);
    csr_write(FAIL_MASK, 32'hFFFF_FFFF);
    csr_expect(FAIL_MASK, FAIL_MASK_FIELDS, '1, "after writing ones");
    csr_write(FAIL_MASK, 32'h0000_0005);
    csr_expect(FAIL_MASK, 32'h5);
    csr_write(FAIL_MASK, 32'h0);
    csr_write(INJECT, 32'hFFFF_FFFF);
    csr_expect(INJECT, INJECT_FIELDS, '1, "after writing ones");
    csr_write(INJECT, 32'h0);
    csr_expect(INJECT, 32'h0);
    csr_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    csr_expect(IRQ_ENABLE, IRQ_FIELDS, '1, "after writing ones");
    csr_write(IRQ_ENABLE, 32'h0);
    csr_expect(IRQ_ENABLE, 32'h0);

    // byte strobes
    csr_write(SCRUB_INTERVAL, 32'h0000_1234);
    csr_write(SCRUB_INTERVAL, 32'hFFFF_FFFF, 4'b0001);
    csr_expect(SCRUB_INTERVAL, 32'h0000_12FF, '1, "after a byte 0 write");
    csr_write(SCRUB_INTERVAL, 32'h0000_AB00, 4'b0010);
    csr_expect(SCRUB_INTERVAL, 32'h0000_ABFF, '1, "after a byte 1 write");
    csr_write(SCRUB_INTERVAL, 32'hFFFF_0000, 4'b1100);
    csr_write(SCRUB_INTERVAL, 32'h0000_0000, 4'b0000);
    csr_expect(SCRUB_INTERVAL, 32'h0000_ABFF, '1, "after writes without its bytes");
    csr_write(INJECT, 32'hFFFF_FFFF, 4'b0100);
    csr_expect(INJECT, 32'h000F_0000, '1, "after a byte 2 write");
    csr_write(INJECT, 32'h0, 4'b0100);
    csr_write(FAIL_MASK, 32'hFFFF_FF00, 4'b1110);
    csr_expect(FAIL_MASK, 32'h0, '1, "after writes beside its field");
    csr_write(CTRL, 32'h1, 4'b0001);
    csr_write(SCRUB_INTERVAL, 32'd256);

    // write address and data in either order, back-pressure on B and R
    csr_write(IRQ_ENABLE, 32'h1, 4'hF, 4, 0, 0);
    csr_expect(IRQ_ENABLE, 32'h1, '1, "after data before address");
    csr_write(IRQ_ENABLE, 32'h2, 4'hF, 0, 5, 0);
    csr_expect(IRQ_ENABLE, 32'h2, '1, "after address before data");
    csr_write(IRQ_ENABLE, 32'h4, 4'hF, 1, 2, 6);
    csr_read(IRQ_ENABLE, data, 2, 7);
    if (data !== 32'h4) begin
      fail($sformatf("IRQ_ENABLE 0x%08h after a held response", data));
    end
    csr_write(IRQ_ENABLE, 32'h0, 4'hF, 0, 0, 1);

    // one write and one read together
    fork
      csr_write(SCRUB_INTERVAL, 32'd300);
      csr_read(STATUS, other, 0, 3);
    join
    if (other !== 32'h3) begin
      fail($sformatf("STATUS 0x%08h during a write", other));
    end
    csr_expect(SCRUB_INTERVAL, 32'd300);
    csr_write(SCRUB_INTERVAL, 32'd256);

    // a second write address right behind the first handshake, before its response
    overlapped_writes();
    csr_expect(IRQ_ENABLE, 32'h3, '1, "after two overlapped writes");
    csr_expect(SCRUB_INTERVAL, 32'd300, '1, "after two overlapped writes");
    csr_write(IRQ_ENABLE, 32'h0);
    csr_write(SCRUB_INTERVAL, 32'd256);

    // read-only registers ignore writes
    csr_write(LAST_ERR, 32'hFFFF_FFFF);
    csr_expect(LAST_ERR, 32'h0, '1, "after a write");
    csr_write(STATUS, 32'h0);
    csr_expect(STATUS, 32'h3, '1, "after a write");

    // unlisted addresses, including aliases of listed ones
    unlisted = '{12'h02C, 12'h030, 12'h100, 12'h408, 12'h80C, 12'hFFC};
    foreach (unlisted[i]) begin
      csr_write(unlisted[i], 32'hFFFF_FFFF);
      csr_expect(unlisted[i], 32'h0, '1, "(unlisted)");
    end
    csr_expect(FAIL_MASK, 32'h0, '1, "after writes to unlisted addresses");
    csr_expect(INJECT, 32'h0, '1, "after writes to unlisted addresses");

    // an egress error sets the counter, LAST_ERR and IRQ_STATUS
    put_cell(8'd5, rand_cell());
    arm_inject(2, 100);
    csr_expect(INJECT, INJECT_ARM | 32'h0002_0064, '1, "while armed");
    put_cell(8'd5, rand_cell());
    wait_ingress_idle();
    csr_expect(INJECT, 32'h0002_0064, '1, "after its commit");
    csr_write(CTRL, 32'h0);
    read_rows('{5});
    check_counters(0, 0, 1, "after one egress error");
    csr_expect(LAST_ERR, last_err_value(5, 0, KIND_EGRESS), LAST_ERR_NOSTORE_BITS, "after one egress error");
    csr_expect(IRQ_STATUS, IRQ_EGRESS);
    expect_irq(1'b0, "with interrupts disabled");
    csr_write(IRQ_ENABLE, IRQ_UNCORR | IRQ_CORR);
    expect_irq(1'b0, "with only other interrupts enabled");
    csr_write(IRQ_ENABLE, IRQ_EGRESS);
    expect_irq(1'b1, "with IRQ_ENABLE.EGRESS set");
    csr_write(IRQ_STATUS, 32'h4, 4'b0000);
    csr_expect(IRQ_STATUS, IRQ_EGRESS, '1, "after a write without strobes");
    csr_write(IRQ_STATUS, 32'hFFFF_FFFB);
    csr_expect(IRQ_STATUS, IRQ_EGRESS, '1, "after writing ones to other bits");
    csr_write(IRQ_STATUS, 32'h4);
    csr_expect(IRQ_STATUS, 32'h0, '1, "after the clear");
    expect_irq(1'b0, "after the clear");
    csr_write(EGRESS_ERR_COUNT, 32'hFFFF_FFFF);
    csr_expect(EGRESS_ERR_COUNT, 32'h0, '1, "after the clear");

    // a correction: the scrubber at its shortest interval finds the error of row 5
    csr_write(IRQ_ENABLE, IRQ_CORR);
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(CTRL, 32'h1);
    wait_irq(PASS_CYCLES + 200, fired);
    if (!fired) begin
      fail("no irq for the correction of row 5");
    end
    settle_row(5);
    check_counters(1, 0, 0, "after one correction");
    csr_expect(LAST_ERR, last_err_value(5, 2, KIND_CORRECTED), '1, "after one correction");
    csr_expect(IRQ_STATUS, IRQ_CORR);

    // an uncorrectable group far ahead of the scrubber
    put_cell(8'd160, rand_cell());
    put_cell(8'd161, rand_cell());
    arm_inject(0, 9);
    put_cell(8'd160, rand_cell());
    arm_inject(1, 9);
    put_cell(8'd161, rand_cell());
    wait_ingress_idle();
    csr_write(IRQ_ENABLE, IRQ_UNCORR);
    wait_irq(PASS_CYCLES + 200, fired);
    if (!fired) begin
      fail("no irq for the uncorrectable group 40");
    end
    put_cell(8'd160, rand_cell());
    put_cell(8'd161, rand_cell());
    wait_ingress_idle();
    check_counters(1, 1, 0, "after an uncorrectable group");
    csr_expect(LAST_ERR, last_err_value(160, 0, KIND_UNCORRECTABLE), LAST_ERR_NOSTORE_BITS,
               "after an uncorrectable group");
    csr_expect(IRQ_STATUS, IRQ_UNCORR | IRQ_CORR);
    csr_write(IRQ_STATUS, IRQ_CORR);
    csr_expect(IRQ_STATUS, IRQ_UNCORR, '1, "after clearing CORR");
    expect_irq(1'b1, "with UNCORR set and enabled");
    csr_write(IRQ_STATUS, IRQ_UNCORR);
    expect_irq(1'b0, "after clearing UNCORR");
    csr_write(CORR_COUNT, 32'h0);
    csr_write(UNCORR_COUNT, 32'h1234);
    check_counters(0, 0, 0, "after clearing the counters");
    csr_write(CTRL, 32'h0);

    // the stored cells are untouched by all of this
    read_rows('{5, 160, 161});
  endtask

  // Each reset alone and together, and the CSR reset inside AXI transfers
  task automatic test_resets();
    logic [31:0] data;
    bit ok;
    bit fired;
    int wait_cycles;
    bring_up();

    // core reset alone in mid-traffic: configuration stays, cells and core status go
    csr_write(SCRUB_INTERVAL, 100);
    csr_write(IRQ_ENABLE, IRQ_EGRESS | IRQ_UNCORR);
    for (int a = 0; a < 8; a++) begin
      put_cell(8'(a), rand_cell());
    end
    arm_inject(1, 1);
    put_cell(8'd9, rand_cell());
    read_rows('{9});
    csr_expect(EGRESS_ERR_COUNT, 1, '1, "after an egress error");
    csr_expect(IRQ_STATUS, IRQ_EGRESS, '1, "after an egress error");
    csr_expect(IRQ_ENABLE, IRQ_EGRESS | IRQ_UNCORR, '1, "after an egress error");
    expect_irq(1'b1, "after an egress error");
    in_stream = 1'b1;
    rd_stream_period = 4;
    rd_stream_addr_hi = 15;
    step(urand(100, 300));
    #(urand(0, 9) * 0.09);
    pulse_rst_n();
    step(1);
    wait_ready();
    step(200);
    wait_idle();
    check_counters(0, 0, 0, "after the core reset");
    csr_expect(LAST_ERR, 0, '1, "after the core reset");
    csr_expect(IRQ_STATUS, 0, '1, "after the core reset");
    csr_expect(SCRUB_INTERVAL, 100, '1, "after the core reset");
    csr_expect(IRQ_ENABLE, IRQ_EGRESS | IRQ_UNCORR, '1, "after the core reset");
    expect_irq(1'b0, "after the core reset");
    read_rows('{0, 1, 2, 9});

    // CSR reset alone in mid-traffic: cells and counters stay, configuration and an armed injection go
    arm_inject(3, 3);
    put_cell(8'd20, rand_cell());
    read_rows('{20});
    csr_write(IRQ_ENABLE, 32'h7);
    csr_write(FAIL_MASK, 32'h0);
    in_stream = 1'b1;
    rd_stream_period = 4;
    rd_stream_addr_hi = 31;
    step(urand(50, 150));
    fork
      begin
        csr_read(CORR_COUNT, data, 0, 3);
      end
      begin
        csr_step(2);
        #(urand(0, 9) * 0.15);
        pulse_csr_reset();
      end
    join
    inj_armed = 1'b0;
    csr_read(STATUS, data);
    if (data !== 32'h3) begin
      fail($sformatf("STATUS 0x%08h read in the first cycle after the CSR reset", data));
    end
    step(300);
    wait_idle();
    csr_expect(CTRL, 32'h1, '1, "after the CSR reset");
    csr_expect(SCRUB_INTERVAL, 32'd256, '1, "after the CSR reset");
    csr_expect(IRQ_ENABLE, 32'h0, '1, "after the CSR reset");
    csr_expect(INJECT, 32'h0, '1, "after the CSR reset");
    csr_expect(EGRESS_ERR_COUNT, egress_errors_seen, '1, "after the CSR reset");
    csr_expect(IRQ_STATUS, IRQ_EGRESS, '1, "after the CSR reset");
    expect_irq(1'b0, "after the CSR reset");

    // an armed injection does not outlive the CSR reset
    arm_inject(0, 0);
    pulse_csr_reset();
    csr_step(4);
    put_cell(8'd21, rand_cell());
    read_rows('{21});
    csr_expect(EGRESS_ERR_COUNT, egress_errors_seen, '1, "after a commit that followed a CSR reset");

    // PLL reset alone in mid-traffic
    csr_write(SCRUB_INTERVAL, 200);
    in_stream = 1'b1;
    rd_stream_period = 4;
    rd_stream_addr_hi = 31;
    step(urand(100, 300));
    #(urand(0, 9) * 0.09);
    pulse_pll_rst();
    step(1);
    wait_ready();
    step(200);
    wait_idle();
    if (pll_locked !== 1'b1) begin
      fail("pll_locked low after the PLL reset");
    end
    csr_expect(STATUS, 32'h3, '1, "after the PLL reset");
    check_counters(0, 0, 0, "after the PLL reset");
    csr_expect(IRQ_STATUS, 0, '1, "after the PLL reset");
    csr_expect(SCRUB_INTERVAL, 200, '1, "after the PLL reset");
    read_rows('{20, 21});

    // all three together, at their minimum lengths, from a random state
    for (int a = 0; a < 4; a++) begin
      arm_inject(urand(0, 4), urand(0, 511));
      put_cell(8'(urand(0, 31)), rand_cell());
    end
    wait_ingress_idle();
    csr_write(IRQ_ENABLE, 32'h7);
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(FAIL_MASK, 32'h0);
    arm_inject(urand(0, 4), urand(0, 511));
    in_stream = 1'b1;
    in_stream_gap_max = 2;
    rd_stream_period = 2;
    out_ready_mode = 1;
    out_ready_percent = 60;
    step(urand(100, 300));
    fork
      csr_write(FAIL_MASK, 32'h3);
      begin
        csr_step(1);
        #(urand(0, 9) * 0.09);
        note_csr_reset();
        fork
          pulse_pll_rst();
          pulse_rst_n();
          begin
            s_axi_aresetn = 1'b0;
            #16.0;
            s_axi_aresetn = 1'b1;
          end
        join
      end
    join
    note_csr_reset();
    mask_prev = 4'h0;
    out_ready_mode = 0;
    step(1);
    wait_ready();
    csr_expect(STATUS, 32'h3, '1, "after all resets");
    csr_expect(CTRL, 32'h1, '1, "after all resets");
    csr_expect(SCRUB_INTERVAL, 32'd256, '1, "after all resets");
    csr_expect(FAIL_MASK, 32'h0, '1, "after all resets");
    csr_expect(INJECT, 32'h0, '1, "after all resets");
    csr_expect(IRQ_ENABLE, 32'h0, '1, "after all resets");
    check_counters(0, 0, 0, "after all resets");
    csr_expect(LAST_ERR, 0, '1, "after all resets");
    csr_expect(IRQ_STATUS, 0, '1, "after all resets");
    step(200);
    wait_idle();
    for (int a = 0; a < 4; a++) begin
      put_cell(8'(40 + a), rand_cell());
    end
    read_rows('{0, 10, 20, 30, 40, 41, 42, 43});
    if (egress_errors_seen != 0) begin
      fail("out_error after all resets");
    end

    // CSR reset in each cycle of a write and of a read
    for (int k = 0; k < 8; k++) begin
      fork
        csr_write(FAIL_MASK, 32'h3, 4'hF, 0, k % 2, 3);
        begin
          csr_step(k);
          pulse_csr_reset();
        end
      join
      csr_read(FAIL_MASK, data);
      if (data !== 32'h0) begin
        fail($sformatf("FAIL_MASK 0x%08h after a CSR reset in cycle %0d of its write", data, k));
      end
      csr_write(IRQ_ENABLE, 32'h7);
      fork
        csr_read(IRQ_ENABLE, data, k % 2, 3);
        begin
          csr_step(k);
          pulse_csr_reset();
        end
      join
      csr_read(IRQ_ENABLE, data);
      if (data !== 32'h0) begin
        fail($sformatf("IRQ_ENABLE 0x%08h after a CSR reset in cycle %0d of a read", data, k));
      end
    end
    mask_prev = 4'h0;
    mask_now = 4'h0;
    step(20);
    read_rows('{40, 41});
    if (egress_errors_seen != 0) begin
      fail("out_error after the CSR resets: FAIL_MASK from an abandoned write reached the core");
    end

    // core reset in each cycle of a register transfer between the clocks
    csr_write(IRQ_ENABLE, 32'h0);
    for (int k = 0; k < 8; k++) begin
      fork
        csr_write(IRQ_ENABLE, 32'(k % 8), 4'hF, 0, 0, 1);
        begin
          step(k);
          pulse_rst_n();
        end
      join
      csr_read(IRQ_ENABLE, data);
      if (data !== 32'(k % 8)) begin
        fail($sformatf("IRQ_ENABLE 0x%08h after a core reset in cycle %0d of its write", data, k));
      end
      csr_read(EGRESS_ERR_COUNT, data);
      if (data !== 32'h0) begin
        fail($sformatf("EGRESS_ERR_COUNT 0x%08h after a core reset", data));
      end
    end
    wait_ready();
    put_cell(8'd50, rand_cell());
    read_rows('{40, 50});
    csr_expect(STATUS, 32'h3, '1, "at the end");
  endtask

  // Partition 2 marked failed and reading zero, beside one flipped bit in partition 0
  task automatic test_failmask_zero();
    int flipped_row;
    logic [31:0] data;
    bring_up();
    csr_write(CTRL, 0);
    csr_write(IRQ_ENABLE, 32'h7);
    fill_rows(0, 255);
    flipped_row = urand(0, 191);
    arm_inject(0, urand(0, 511));
    put_cell(8'(flipped_row), rand_cell());
    wait_ingress_idle();
    sb_alt_enable = 1'b0;

    // a full pass at the shortest interval, with every other row read and writes to group 48 beside it
    csr_write(FAIL_MASK, 32'h4);
    pbuf_sram_fault::read_zero = 4'b0100;
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(CTRL, 1);
    in_stream_addr_lo = 192;
    in_stream_addr_hi = 195;
    in_stream = 1'b1;
    read_range(0, 191);
    step(PASS_CYCLES + 200);
    wait_idle();
    check_counters(0, 0, 0, "with partition 2 failed and FAIL_MASK set");
    csr_expect(LAST_ERR, 0, '1, "with partition 2 failed and FAIL_MASK set");
    csr_expect(IRQ_STATUS, 0, '1, "with partition 2 failed and FAIL_MASK set");
    expect_irq(1'b0, "with partition 2 failed and FAIL_MASK set");

    // partition 2 reads again, FAIL_MASK clear, scrubber stopped: no store was written by a correction
    csr_write(CTRL, 0);
    step(40);
    pbuf_sram_fault::read_zero = 4'h0;
    csr_write(FAIL_MASK, 32'h0);
    read_range(0, 255);
    wait_idle();
    if (egress_errors_seen != 1) begin
      fail($sformatf("%0d cells with out_error after the failed partition returned, expected 1 (row %0d)",
                     egress_errors_seen, flipped_row));
    end
    check_counters(0, 0, 1, "after the failed partition returned");
    csr_expect(LAST_ERR, last_err_value(flipped_row, 0, KIND_EGRESS), LAST_ERR_NOSTORE_BITS,
               "after the failed partition returned");

    // The writes to group 48 read zero as old data and old parity, so partition 2's column word of that group
    // holds the last beat written. The next pass corrects the flip and rewrites that word, and nothing else.
    csr_write(CTRL, 1);
    wait_corrections(2, 2 * PASS_CYCLES);
    step(PASS_CYCLES + 200);
    check_counters(2, 0, 1, "after a pass with the partition back");
    csr_read(LAST_ERR, data);
    if (data !== last_err_value(flipped_row, 0, KIND_CORRECTED) && data !== last_err_value(192, 2, KIND_CORRECTED))
    begin
      fail($sformatf("LAST_ERR 0x%08h after the pass with the partition back", data));
    end
    settle_row(flipped_row);
    read_range(0, 255);
  endtask

  task automatic fill_rows(int first, int last);
    for (int a = first; a <= last; a++) begin
      put_cell(8'(a), rand_cell());
    end
    wait_ingress_idle();
  endtask

  task automatic read_range(int first, int last);
    for (int a = first; a <= last; a++) begin
      put_read(8'(a), 0);
    end
  endtask

  // Six cells back to back from a chosen cycle after the zero sweep, a read of another row in the cycle of their
  // first beat, and a read of each cell zero to two cycles after its commit, while older writes are still pending
  task automatic phases3_stream(int gap, int base, output longint first, output longint last);
    int tag;
    int first_tag;
    int last_tag;
    put_read(8'(base + 100), gap);
    for (int k = 0; k < 6; k++) begin
      queue_cell(8'(base + k), rand_cell(), k == 0 ? gap : 0, 0, k == 0 ? 0 : 3, tag);
      put_read(8'(base + k), 0, tag, k == 0 ? 3 : k % 3);
      if (k == 0) begin
        first_tag = tag;
      end
      if (k == 5) begin
        last_tag = tag;
      end
    end
    wait_ingress_idle();
    first = tag_fire.exists(first_tag) ? tag_fire[first_tag] : -1;
    last  = tag_fire.exists(last_tag) ? tag_fire[last_tag] : -1;
  endtask

  // Back-to-back cells starting in each of the four window phases
  task automatic test_phases3();
    longint ready_cycle;
    longint first;
    longint last;
    longint latency [4];
    int rows [$];
    int base;
    bring_up();
    for (int gap = 0; gap < 4; gap++) begin
      restart_parked();
      ready_cycle = cycle;
      base = 12 * gap + 9;
      latency_log.delete();
      phases3_stream(gap, base, first, last);
      latency[gap] = latency_log.size() > 0 ? latency_log[0] : -1;
      $display("FIGURE phases3_gap_%0d_read_latency %0d", gap, latency[gap]);
      if (first - ready_cycle != gap) begin
        fail($sformatf("first beat taken %0d cycles after the zero sweep, planned %0d", first - ready_cycle, gap));
      end
      if (last - first != 23) begin
        fail($sformatf("six cells took %0d cycles from the first beat to the last, not 23", last - first));
      end
      rows.delete();
      for (int k = 0; k < 6; k++) begin
        rows.push_back(base + k);
      end
      read_rows(rows);
    end

    // the read beside each first beat waits a different time for its slot, so the four starts met four phases
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        if (latency[i] == latency[j]) begin
          fail($sformatf("gaps %0d and %0d gave the same read latency %0d: not four window phases", j, i,
                         latency[i]));
        end
      end
    end
    check_counters(0, 0, 0, "after the streams");
  endtask

  // Egress beats in every cycle of a window that starts after settle cycles
  task automatic expect_full_rate(int settle, int length, string what);
    step(settle);
    window_start = cycle + 1;
    window_end   = window_start + length;
    window_out_beats = 0;
    step(length + 1);
    if (window_out_beats != length) begin
      fail($sformatf("egress sent %0d beats in %0d cycles %s", window_out_beats, length, what));
    end
  endtask

  // Rows 32 to 47 read back to back beside the fastest scrub, with one error to correct. With drop not negative,
  // out_ready falls that many cycles after the scrubber starts and stays low for 40 cycles.
  task automatic scrubhold_trial(int row, int target, longint drop, output longint irq_offset);
    longint enable_done;
    bit fired;
    irq_offset = -1;
    restart_parked();
    fill_rows(32, 47);
    arm_inject(target, urand(0, 511));
    put_cell(8'(row), rand_cell());
    wait_ingress_idle();
    rd_stream_addr_lo = 32;
    rd_stream_addr_hi = 47;
    rd_stream_period = 1;
    step(16);
    csr_write(CTRL, 1);
    enable_done = axi_write_done;
    if (drop < 0) begin
      wait_irq(PASS_CYCLES, fired);
      if (fired) begin
        irq_offset = cycle - enable_done;
      end
    end else begin
      while (cycle < enable_done + drop) begin
        step();
      end
      out_ready_mode = 3;
      step(40);
      out_ready_mode = 0;
      expect_full_rate(24, 64, $sformatf("after out_ready was low from offset %0d", drop));
    end
    rd_stream_period = 0;
    wait_idle();
    wait_corrections(1, 3 * PASS_CYCLES);
    check_counters(1, 0, 0, $sformatf("after the correction, out_ready low from offset %0d", drop));
    csr_expect(LAST_ERR, last_err_value(row, target, KIND_CORRECTED), '1, "after the correction");
    settle_row(row);
    read_rows('{row});
  endtask

  // out_ready low for 40 cycles from each cycle around the scrub of a group that holds an error
  task automatic test_scrubhold();
    longint irq_offset;
    longint unused;
    int row;
    bring_up();
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, IRQ_CORR | IRQ_UNCORR);
    row = 4 * 6 + 1;
    scrubhold_trial(row, 1, -1, irq_offset);
    $display("FIGURE scrubhold_irq_offset %0d", irq_offset);
    if (irq_offset < 0) begin
      fail("no correction in the calibration trial");
      return;
    end
    // The drops end eight cycles before the calibrated correction event, so they cover the scan of the group, its
    // re-read and the correction write.
    for (int k = 0; k < SCRUBHOLD_OFFSETS; k++) begin
      scrubhold_trial(row, k % 5, irq_offset - SCRUBHOLD_OFFSETS - 8 + k, unused);
    end
  endtask

  // A rewrite whose first beat waits until the reuse rule allows it, unless it is to break the rule
  function automatic void queue_rewrite(logic [7:0] addr, int gap, bit break_rule);
    int tag;
    queue_cell(addr, rand_cell(), gap, 0, -1, tag);
    in_queue[in_queue.size() - 4].reuse_break = break_rule;
  endfunction

  // Three reads, then each row rewritten as early as the rule allows, under one kind of back-pressure
  task automatic rowreuse_round(int round, bit break_rule);
    logic [7:0] rows [3];
    logic [7:0] order [$];
    logic [7:0] first;
    int stall;
    first = 8'(round % 8);
    case (round % 3)
      0: rows = '{first, first, first};
      1: rows = '{first, 8'((round + 3) % 8), first};
      default: rows = '{first, 8'((round + 3) % 8), 8'((round + 5) % 8)};
    endcase

    // egress held low across the reads, in random bursts, random, or high
    stall = round % 4;
    case (stall)
      0: out_ready_mode = 0;
      1: out_ready_mode = 3;
      2: begin
        out_ready_mode = 2;
        burst_high_max = 3;
        burst_low_max = 24;
      end
      default: begin
        out_ready_mode = 1;
        out_ready_percent = 40;
      end
    endcase
    foreach (rows[k]) begin
      put_read(rows[k], 0);
    end
    while (rd_queue.size() > 0 || rd_valid) begin
      step();
    end

    // each row in the order in which its last read leaves
    for (int k = 2; k >= 0; k--) begin
      if (!(rows[k] inside {order})) begin
        order.push_front(rows[k]);
      end
    end
    foreach (order[i]) begin
      queue_rewrite(order[i], (break_rule && i == 1) ? 12 : 0, break_rule && i == 1);
    end
    if (stall == 1) begin
      step(20 + 7 * (round % 6));
      out_ready_mode = 0;
    end
    wait_ingress_idle(4000);
    out_ready_mode = 0;
    wait_idle();
  endtask

  // Rows rewritten as soon as the first beat of every earlier read of them has appeared, under egress stalls.
  // Every read must return the old cell. With +reuse_break=1 one rewrite of round 5 starts too early, and the reuse
  // checker must fail the run.
  task automatic test_rowreuse();
    int reuse_break = 0;
    int later_before;
    int rows [$];
    void'($value$plusargs("reuse_break=%d", reuse_break));
    bring_up();
    csr_write(SCRUB_INTERVAL, 4);
    fill_rows(0, 7);
    u_reuse.clear_rewrites();
    later_before = reads_saw_later;
    for (int round = 0; round < 48; round++) begin
      rowreuse_round(round, reuse_break != 0 && round == 5);
    end
    for (int a = 0; a < 8; a++) begin
      rows.push_back(a);
    end
    read_rows(rows);
    $display("FIGURE rowreuse_rewrites %0d", u_reuse.rewrites);
    $display("FIGURE rowreuse_rewrites_held %0d", u_reuse.rewrites_held);
    $display("FIGURE rowreuse_reads_new_cell %0d", reads_saw_later - later_before);
    $display("FIGURE rowreuse_margin_min %0d", u_reuse.margin_min);
    $display("FIGURE rowreuse_margin_max %0d", u_reuse.margin_max);
    if (u_reuse.margin_min != 1) begin
      fail($sformatf("no rewrite came in the first cycle the rule allows (closest %0d)", u_reuse.margin_min));
    end
    if (u_reuse.rewrites_held < 8) begin
      fail($sformatf("only %0d rewrites followed a read that back-pressure held", u_reuse.rewrites_held));
    end
    if (reads_saw_later != later_before) begin
      fail($sformatf("%0d reads returned the cell that rewrote their row", reads_saw_later - later_before));
    end
    check_counters(0, 0, 0, "after the rewrites");
  endtask

  // An error in each row of group 0 right after a core reset, which the first group scanned must correct
  task automatic test_scrubstart();
    bit fired;
    longint enable_done;
    bring_up();
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, IRQ_CORR | IRQ_UNCORR);
    for (int row = 0; row < 4; row++) begin
      restart_parked();
      arm_inject(row, urand(0, 511));
      put_cell(8'(row), rand_cell());
      wait_ingress_idle();
      csr_write(CTRL, 1);
      enable_done = axi_write_done;
      wait_irq(PASS_CYCLES / 4, fired);
      if (!fired) begin
        fail($sformatf("no correction of row %0d within a quarter pass of the scrubber's start", row));
      end
      $display("FIGURE scrubstart_row_%0d_irq_offset %0d", row, cycle - enable_done);
      csr_expect(LAST_ERR, last_err_value(row, row, KIND_CORRECTED), '1, "after the first group");
      check_counters(1, 0, 0, "after the first group");
      settle_row(row);
      read_rows('{row});
    end

    // A row-parity correction holds a write window while cells arrive back to back, so two writes wait at once.
    // Every other cell is read in the cycle of its fourth beat, so that a read can wait behind the older write of a
    // row it does not read, and each read must return the new cell. The cells start zero to seven cycles after
    // the scrubber, those of the first four trials read from the second cell and the others from the first.
    for (int trial = 0; trial < 8; trial++) begin
      restart_parked();
      arm_inject(TARGET_ROW_PARITY, urand(0, 511));
      put_cell(8'd2, rand_cell());
      wait_ingress_idle();
      csr_write(CTRL, 1);
      step(trial);
      cells_with_reads(100, 12, trial < 4 ? 1 : 0);
      wait_idle();
      check_counters(1, 0, 0, "after a row-parity correction beside back-to-back cells");
      csr_expect(LAST_ERR, last_err_value(2, TARGET_ROW_PARITY, KIND_CORRECTED), '1,
                 "after a row-parity correction beside back-to-back cells");
      settle_row(2);
      read_rows('{2});
    end
  endtask

  // cells back to back to rows first and up, those of one parity read in the cycle of their fourth beat
  function automatic void cells_with_reads(int first, int count, int parity);
    int tag;
    for (int k = 0; k < count; k++) begin
      queue_cell(8'(first + k), rand_cell(), 0, 0, 3, tag);
      if (k % 2 == parity) begin
        put_read(8'(first + k), 0, tag, 0);
      end
    end
  endfunction

  // INJECT targets that name no store, and a write that leaves TARGET as it was
  task automatic test_inject_other();
    int targets [6] = '{5, 6, 7, 13, 14, 15};
    int rows [$];
    bring_up();
    csr_write(CTRL, 0);
    foreach (targets[i]) begin
      arm_inject(targets[i], 37 * i);
      put_cell(8'(4 * i + 1), rand_cell());
      rows.push_back(4 * i + 1);
      wait_ingress_idle();
      csr_expect(INJECT, 32'(targets[i]) << 16 | 32'(37 * i), '1, "after a commit with no store targeted");
    end
    read_rows(rows);
    if (egress_errors_seen != 0) begin
      fail("out_error on a cell committed with an INJECT target that names no store");
    end

    // nor in any column-parity word: a pass at the shortest interval finds nothing
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(CTRL, 1);
    step(PASS_CYCLES + 200);
    check_counters(0, 0, 0, "after a pass over cells committed with no store targeted");
    csr_write(CTRL, 0);

    // byte 2 not written: TARGET stays 3
    csr_write(INJECT, 32'h0003_0000);
    wait_ingress_idle();
    csr_write(INJECT, INJECT_ARM | 32'h000F_0055, 4'b1011);
    csr_expect(INJECT, INJECT_ARM | 32'h0003_0055, '1, "after a write without byte 2");
    put_cell(8'd60, rand_cell());
    read_rows('{60});
    if (egress_errors_seen != 1) begin
      fail("no out_error for a cell injected in partition 3 by a write that left TARGET alone");
    end
  endtask

  task automatic expect_last_error(string what);
    if (last_error_addr < 0) begin
      fail({"no cell with out_error ", what});
    end
    csr_expect(LAST_ERR, last_err_value(last_error_addr, 0, KIND_EGRESS), LAST_ERR_NOSTORE_BITS, what);
    csr_expect(EGRESS_ERR_COUNT, egress_errors_seen, '1, what);
  endtask

  // LAST_ERR after an egress error whose last beat waits while the next cell is taken
  task automatic test_lasterr();
    int errored [$];
    int clean [$];
    bring_up();

    // The scrubber stays off, because its corrections of the injected rows would overwrite LAST_ERR.
    csr_write(CTRL, 0);
    for (int i = 0; i < 8; i++) begin
      put_cell(8'(64 + 3 * i), rand_cell());
      clean.push_back(64 + 3 * i);
      arm_inject(i % 5, urand(0, 511));
      put_cell(8'(16 + 5 * i), rand_cell());
      errored.push_back(16 + 5 * i);
    end
    wait_ingress_idle();
    sb_alt_enable = 1'b0;
    cells_after_held_last = 0;

    // an errored cell read back to back with a clean one, its last beat held for 1 to 8 cycles
    out_ready_mode = 4;
    foreach (errored[i]) begin
      last_hold = i + 1;
      put_read(8'(errored[i]));
      put_read(8'(clean[i]));
      wait_idle();
      expect_last_error($sformatf("after row %0d, its last beat held for %0d cycles", errored[i], last_hold));
    end

    // A cell that shows its first beat right after a last beat held for four cycles or more was taken while
    // that beat waited, which is the case that the address must survive.
    $display("FIGURE lasterr_cells_after_held_last %0d", cells_after_held_last);
    if (cells_after_held_last == 0) begin
      fail("no cell followed a held last beat without a gap");
    end

    // three reads back to back from both sets, under random back-pressure
    out_ready_mode = 1;
    for (int group = 0; group < 16; group++) begin
      out_ready_percent = urand(20, 80);
      for (int r = 0; r < 3; r++) begin
        put_read(8'(urand(0, 1) == 1 ? errored[urand(0, 7)] : clean[urand(0, 7)]));
      end
      wait_idle();
      expect_last_error($sformatf("after group %0d of random reads", group));
    end
  endtask

  // With test_mode high every clock comes from scan_clk, so csr_clk_out stops while it is held and follows it
  // while it runs, and the registers answer on it.
  task automatic test_testmode();
    longint edges;
    int missed;
    bit scan_running;
    bring_up();
    put_cell(8'd3, rand_cell());
    wait_ingress_idle();
    test_mode = 1'b1;
    #20.0;
    edges = cycle;
    #200.0;
    if (cycle != edges || csr_clk_out !== scan_clk) begin
      fail($sformatf("csr_clk_out made %0d edges in test mode with scan_clk held at %b", cycle - edges, scan_clk));
    end

    // scan_clk running
    missed = 0;
    for (int k = 0; k < 16; k++) begin
      scan_clk = ~scan_clk;
      #(SCAN_PERIOD_NS / 4.0);
      if (csr_clk_out !== scan_clk) begin
        missed++;
      end
      #(SCAN_PERIOD_NS / 4.0);
    end
    if (missed != 0) begin
      fail($sformatf("csr_clk_out missed %0d of 16 scan_clk edges in test mode", missed));
    end else begin
      scan_running = 1'b1;
      fork
        while (scan_running) begin
          scan_clk = 1'b1;
          #(SCAN_PERIOD_NS / 2.0);
          scan_clk = 1'b0;
          #(SCAN_PERIOD_NS / 2.0);
        end
        begin
          csr_write(SCRUB_INTERVAL, 32'd60);
          csr_expect(SCRUB_INTERVAL, 32'd60, '1, "written in test mode on scan_clk");
          csr_expect(STATUS, 32'h3, '1, "in test mode on scan_clk");
          scan_running = 1'b0;
        end
      join
    end
    test_mode = 1'b0;

    // the slice starts again from its resets
    bring_up();
    put_cell(8'd3, rand_cell());
    read_rows('{3});
  endtask

  // CORR_COUNT read every gap cycles until it reaches count or limit cycles pass from start; seen is the cycle in
  // which that read ended, or -1. With stall_base set, the limit grows by a window for every stall cycle counted
  // since stall_cycles read stall_base.
  task automatic wait_corr_count(int count, longint start, longint limit, output longint seen, input int gap = 12,
                                 input longint stall_base = -1);
    logic [31:0] data;
    seen = -1;
    while (cycle - start <= stall_limit(limit, stall_base)) begin
      csr_read(CORR_COUNT, data);
      if (int'(data) >= count) begin
        seen = cycle;
        return;
      end
      step(gap);
    end
  endtask

  // The scrub bounds count windows without a stall. Every stall cycle is taken as a window of its own, which is
  // exact for drops of one cycle and generous for longer stalls.
  function automatic longint stall_limit(longint limit, longint stall_base);
    return stall_base < 0 ? limit : limit + 4 * (stall_cycles - stall_base);
  endfunction

  // Scrub timing (Specification, Scrubbing and correction). A group scan takes S windows, five at interval 4 and
  // 256 at 256, and a guarded scan S + 4.
  localparam int GROUP_CYCLES_4   = 5 * 4;
  localparam int PASS_CYCLES_4    = 64 * GROUP_CYCLES_4;
  localparam int GROUP_CYCLES_256 = 4 * 256;
  localparam int PASS_CYCLES_256  = 64 * GROUP_CYCLES_256;

  // after the last stall, one pass, one group scan, one guarded scan and 28 cycles: 1,364
  localparam int STALL_BOUND_4 = PASS_CYCLES_4 + GROUP_CYCLES_4 + (GROUP_CYCLES_4 + 16) + 28;

  // a group decided within 3S + 24 windows without a stall from its first read: 156 and 3,168 cycles
  localparam int DECIDE_CYCLES_4   = 4 * (3 * 5 + 24);
  localparam int DECIDE_CYCLES_256 = 4 * (3 * 256 + 24);

  // scrublock: the group at the restart, the one after it and the flip's, then 28 cycles: 496 and stall windows
  localparam int SCRUBLOCK_GROUPS  = 3;
  localparam int SCRUBLOCK_BOUND_4 = SCRUBLOCK_GROUPS * DECIDE_CYCLES_4 + 28;

  // scrublock256: group k decided within k + 1 group decisions of the first scrub read, then 28 cycles
  localparam int SCRUBLOCK256_GROUPS = 3;

  // at least two lost scans and three reads of the third for each group held back: 2,816 cycles
  localparam int HELD_GROUP_CYCLES_256 = 2 * GROUP_CYCLES_256 + 3 * 256;

  // column-parity repairs seen, and the group and read-back cycle of the last one
  int     repairs = 0;
  int     scan_group_seen = 0;
  longint scan_seen_cycle = 0;

  // the group in scan at interval 4, if nothing has held the scan back since the last repair
  function automatic int scan_group_now();
    return (scan_group_seen + 1 + int'((cycle - scan_seen_cycle) / GROUP_CYCLES_4)) % 64;
  endfunction

  // Wait for the next column-parity repair, of row's group, within limit cycles of from, with CORR_COUNT read
  // every gap cycles and the limit grown for stalls when stall_base is set. Latency counts to the end of the read
  // that shows it, or is -1 when it does not come. A miss fails the test only if judge is set.
  task automatic expect_repair(int row, longint from, longint limit, int gap, bit judge, string what,
                               output longint latency, input longint stall_base = -1);
    longint seen;
    latency = -1;
    wait_corr_count(repairs + 1, from, limit, seen, gap, stall_base);
    if (seen < 0 || seen - from > stall_limit(limit, stall_base)) begin
      if (judge) begin
        fail($sformatf("column-parity flip of row %0d not repaired within %0d cycles %s", row,
                       stall_limit(limit, stall_base), what));
      end
      return;
    end
    repairs++;
    latency = seen - from;
    scan_group_seen = row / 4;
    scan_seen_cycle = seen;
    csr_expect(LAST_ERR, last_err_value(row & ~3, 0, KIND_CORRECTED), '1, {"after the column rewrite ", what});
  endtask

  // One out_ready stall from a window phase, with a column-parity flip committed before it or at its end. The flip
  // is aimed one group behind the scan at the stall's start, which a stall can only hold back, so the repair waits
  // for most of a pass.
  task automatic scrubstall_trial(int length, int phase, bit flip_first, inout longint latency_max);
    int row;
    longint stall_end;
    longint from;
    longint latency;
    string what;

    arm_inject(TARGET_COLUMN, urand(0, 511));
    row = 4 * ((scan_group_now() + 63) % 64) + urand(0, 3);
    if (flip_first) begin
      put_cell(8'(row), rand_cell());
      wait_ingress_idle();
      step(urand(0, 16));
    end

    align_phase(phase);
    out_ready_mode = 3;
    step(length);
    out_ready_mode = 0;
    stall_end = cycle;

    if (!flip_first) begin
      put_cell(8'(row), rand_cell());
      wait_ingress_idle();
    end
    from = commit_cycle[row] > stall_end ? commit_cycle[row] : stall_end;
    what = $sformatf("of the later of its commit and the end of a %0d-cycle out_ready stall from phase %0d",
                     length, phase);
    if (flip_first) begin
      what = {what, ", flip first"};
    end
    expect_repair(row, from, STALL_BOUND_4, 0, 1'b1, what, latency);
    if (latency < 0) begin
      expect_repair(row, cycle, PASS_CYCLES_4 + STALL_BOUND_4, 0, 1'b1, "more, after missing its bound",
                    latency);
    end else if (latency > latency_max) begin
      latency_max = latency;
    end
  endtask

  // Single out_ready stalls of 1 to 100 cycles while a read is offered in every cycle at interval 4. Stalls of 1 to
  // 4 cycles start in every window phase, with the flip before the stall in half the trials of each length and
  // each phase. The longer ones start and end in every phase between them, with the flip first in every other.
  task automatic test_scrubstall();
    int short_lengths [$] = '{1, 2, 3, 4};
    int long_lengths [$]  = '{5, 9, 17, 33, 65, 100};
    longint latency_max;
    bring_up();
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, 32'h0);
    rd_stream_period = 1;
    repairs = 0;
    scan_group_seen = 63;
    scan_seen_cycle = cycle;
    latency_max = 0;
    foreach (short_lengths[i]) begin
      for (int phase = 0; phase < 4; phase++) begin
        scrubstall_trial(short_lengths[i], phase, (i + phase) % 2 == 1, latency_max);
      end
    end
    foreach (long_lengths[i]) begin
      scrubstall_trial(long_lengths[i], i % 4, i % 2 == 1, latency_max);
    end
    rd_stream_period = 0;
    wait_idle();
    check_counters(repairs, 0, 0, "after the stalls");
    $display("FIGURE scrubstall_repair_cycles_max %0d", latency_max);
  endtask

  // Single-cycle out_ready drops in step with the scrub decisions, with a read offered in every cycle. At
  // interval 4 one drop comes in every 24 cycles, a group scan and the window that a deferral adds, from each of the
  // 24 phases against a restart of the scrubber. The flip is committed while the scrubber is stopped, three groups
  // past the last repair, and the scan stopped in one of those three. It must be repaired within three group
  // decisions and 28 cycles of the restart, and a window more for each stall, while the drops go on. Where it is
  // not, the drops stop, and it must be repaired within STALL_BOUND_4 of the last one.
  task automatic test_scrublock();
    int row;
    longint from;
    longint stall_base;
    longint latency;
    longint latency_max;
    string missed;
    int missed_count;
    bring_up();
    csr_write(CTRL, 0);
    csr_write(SCRUB_INTERVAL, 4);
    csr_write(IRQ_ENABLE, 32'h0);
    rd_stream_period = 1;
    repairs = 0;
    scan_group_seen = 63;
    latency_max = 0;
    missed = "";
    missed_count = 0;
    for (int phase = 0; phase < 24; phase++) begin
      row = 4 * ((scan_group_seen + SCRUBLOCK_GROUPS) % 64) + urand(0, 3);
      arm_inject(TARGET_COLUMN, urand(0, 511));
      put_cell(8'(row), rand_cell());
      wait_ingress_idle();

      // restart in a fixed window phase, the first drop 8 to 31 cycles after the write response
      // CTRL takes effect in the core at most four cycles after the write response (Interface, Registers).
      align_phase(0);
      csr_write(CTRL, 1);
      from = axi_write_done + 4;
      stall_base = stall_cycles;
      drop_origin = axi_write_done + 8 + phase;
      drop_period = 24;
      drop_offsets = '{0};
      out_ready_mode = 5;
      expect_repair(row, from, SCRUBLOCK_BOUND_4, 0, 1'b0, "", latency, stall_base);
      out_ready_mode = 0;

      if (latency < 0) begin
        $display("scrublock phase %0d: flip of row %0d not repaired within %0d cycles of the restart", phase, row,
                 stall_limit(SCRUBLOCK_BOUND_4, stall_base));
        missed = {missed, $sformatf(" %0d", phase)};
        missed_count++;
        expect_repair(row, drop_end, STALL_BOUND_4, 0, 1'b1, "of the last drop", latency);
      end else if (latency > latency_max) begin
        latency_max = latency;
      end
      csr_write(CTRL, 0);
    end
    rd_stream_period = 0;
    wait_idle();
    check_counters(repairs, 0, 0, "after the drops");
    if (missed_count > 0) begin
      fail($sformatf("%0d of 24 phases of one out_ready drop in 24 cycles at interval 4 left a column-parity flip unrepaired for %0d group decisions (%0d cycles and a window per stall) of the restart, phases%s",
                     missed_count, SCRUBLOCK_GROUPS, SCRUBLOCK_BOUND_4, missed));
    end
    $display("FIGURE scrublock_repair_cycles_max %0d", latency_max);
  endtask

  // At the reset interval a drop one cycle after an in-step scrub decision loses that result. It also leaves the
  // egress stream late, so the next read is deferred by two windows, which drains the path and cannot lose it, and
  // the read after that is in step again. Drops 520 cycles apart (256 + 264) thus hit every other read, two in each
  // of a group's first two scans. A fifth drop comes where the third scan's second read would be in step: a guarded
  // read only waits for it, and a third scan that is not guarded would be lost. in_ready rises in slot 0 of the
  // first window after the zero sweep and the first scrub read is decided in the slot-1 cycle that follows, so the
  // first drop comes one cycle after the second read's decision. The five drops repeat every 2,864 cycles, the
  // time from group 0's first drop to the one after group 1's first decision, which keeps groups 0 to 2 at three
  // scans each before the drops fall out of step. A flip in each of those groups must be repaired within k + 1
  // group decisions and 28 cycles of the first scrub read, k the group, and a window more for each stall. A repair
  // sooner than k + 1 times HELD_GROUP_CYCLES_256 shows that the drops no longer cost each group two scans, and
  // fails the test as out of step. A flip in group 63 would be held to the pass bound of 205,948 cycles, which the bench's time
  // budget does not allow.
  task automatic test_scrublock256();
    int rows [$];
    longint from;
    longint stall_base;
    longint latency;
    longint latency_max;
    bring_up();
    from = sweep_end_cycle + 1;
    stall_base = stall_cycles;
    drop_origin = sweep_end_cycle + 258;
    drop_period = 2864;
    drop_offsets = '{0, 520, 1040, 1560, 2080};
    out_ready_mode = 5;
    rd_stream_period = 1;
    repairs = 0;
    for (int k = 0; k < SCRUBLOCK256_GROUPS; k++) begin
      rows.push_back(4 * k + urand(0, 3));
      arm_inject(TARGET_COLUMN, urand(0, 511));
      put_cell(8'(rows[k]), rand_cell());
    end
    wait_ingress_idle();
    latency_max = 0;
    foreach (rows[k]) begin
      expect_repair(rows[k], from, (k + 1) * DECIDE_CYCLES_256 + 28, 12, 1'b1,
                    $sformatf("of the first scrub read at interval 256, out_ready low five times in every 2864 cycles after the scrub decisions, group %0d", k),
                    latency, stall_base);
      if (latency >= 0 && latency < (k + 1) * HELD_GROUP_CYCLES_256) begin
        fail($sformatf("group %0d repaired %0d cycles after the first scrub read, sooner than %0d for two lost scans of each group up to it: the drops are out of step with the decisions",
                       k, latency, (k + 1) * HELD_GROUP_CYCLES_256));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    $display("FIGURE scrublock256_drops %0d", drops);
    out_ready_mode = 0;
    rd_stream_period = 0;
    wait_idle();
    if (repairs == SCRUBLOCK256_GROUPS) begin
      $display("FIGURE scrublock256_repair_cycles %0d", latency_max);
      check_counters(repairs, 0, 0, "after the drops at interval 256");
    end
    read_rows(rows);
  endtask

  localparam int SCRUBLOAD_FLIPS = 8;

  // Reads offered in every cycle and out_ready low in about 1% of cycles at the reset interval. The scrubber
  // starts at group 0 when the zero sweep ends, and flips go into groups 2 to 30, which a scan that loses no
  // group reaches in about 31,000 cycles. Every flip must be repaired within one pass of the sweep's end, which
  // leaves the scan about 33 lost groups. The back-pressure runs for about half a pass: three passes
  // (196,608 cycles, about 13 s of simulation) do not fit the bench's time budget.
  task automatic test_scrubload();
    int rows [$];
    int row;
    longint ready_cycle;
    longint repaired;
    logic [31:0] data;
    bring_up();
    ready_cycle = cycle;
    rd_stream_period = 1;
    out_ready_mode = 1;
    out_ready_percent = 99;
    for (int k = 0; k < SCRUBLOAD_FLIPS; k++) begin
      row = 4 * (2 + 4 * k) + k % 4;
      arm_inject(TARGET_COLUMN, urand(0, 511));
      put_cell(8'(row), rand_cell());
      rows.push_back(row);
    end
    wait_ingress_idle();
    wait_corr_count(SCRUBLOAD_FLIPS, ready_cycle, PASS_CYCLES_256, repaired);
    csr_read(CORR_COUNT, data);
    if (repaired < 0) begin
      fail($sformatf("%0d of %0d column-parity flips repaired in one pass (%0d cycles) at interval 256 with a read offered in every cycle and out_ready low in 1%% of cycles",
                     data, SCRUBLOAD_FLIPS, PASS_CYCLES_256));
    end else begin
      $display("FIGURE scrubload_repair_cycles %0d", repaired - ready_cycle);
    end
    rd_stream_period = 0;
    out_ready_mode = 0;
    wait_idle();
    check_counters(int'(data), 0, 0, "after the flips under random back-pressure");
    if (repaired >= 0) begin
      csr_expect(LAST_ERR, 32'(KIND_CORRECTED) << 12, 32'h3000, "after the flips under random back-pressure");
    end
    read_rows(rows);
  endtask

  // PLL reset with beat 0 of a cell waiting and both ready outputs high. The pin watch checks in_ready, rd_ready
  // and out_valid between core edges from pll_rst rising until the zero sweep ends, and from power-on when this
  // test opens its run.
  task automatic test_pllready();
    longint start;
    pins_armed = 1'b1;
    bring_up();
    if (pins_watch) begin
      $display("FIGURE pllready_power_on_samples %0d", pins_samples);
    end
    pins_watch = 1'b0;
    csr_write(CTRL, 0);
    put_cell(8'd5, rand_cell());
    wait_ingress_idle();

    for (int trial = 0; trial < 2; trial++) begin
      // trial 0: one beat waiting on a stalled port; trial 1: traffic at full rate, reset at a random point
      if (trial == 0) begin
        out_ready_mode = 3;
        put_read(8'd5);
        start = cycle;
        while (out_valid !== 1'b1 && cycle - start < 40) begin
          step();
        end
        step(4);
        if (out_valid !== 1'b1 || in_ready !== 1'b1 || rd_ready !== 1'b1) begin
          fail($sformatf("before the PLL reset: out_valid %b, in_ready %b, rd_ready %b, expected all high",
                         out_valid, in_ready, rd_ready));
        end
      end else begin
        in_stream = 1'b1;
        rd_stream_period = 4;
        step(urand(100, 200));
        #(urand(0, 9) * 0.09);
      end
      pins_samples = 0;
      pulse_pll_rst();
      step(1);
      out_ready_mode = 0;
      wait_ready();
      step(2);
      $display("FIGURE pllready_trial_%0d_samples %0d", trial, pins_samples);
      if (!pins_watch || pins_samples < 1000) begin
        fail($sformatf("pin watch ran %0d samples over the PLL reset", pins_samples));
      end
      pins_watch = 1'b0;
      in_stream = 1'b0;
      rd_stream_period = 0;
      wait_idle();
      if (pll_locked !== 1'b1) begin
        fail("pll_locked low after the PLL reset");
      end
      csr_expect(STATUS, 32'h3, '1, "after the PLL reset");
      check_counters(0, 0, 0, "after the PLL reset");
      put_cell(8'd5, rand_cell());
      read_rows('{5, 6});
    end
    pins_armed = 1'b0;
  endtask

  // A second INJECT with ARM whose write data is taken k cycles after the commit that used the first. The
  // delays cover k = 2 to 15, each parity from a cell start in each window phase, and the two phases of
  // csr_clk against the window come from core resets released one core cycle apart.
  task automatic test_rearm();
    int b1;
    int b2;
    int seen_before;
    int commits_before;
    longint committed;
    longint k;
    longint ready_cycle [2];
    bit ok;
    logic [31:0] value;
    bit k_seen [2][16];
    bring_up();
    csr_write(CTRL, 0);
    csr_write(FAIL_MASK, 0);
    sb_alt_enable = 1'b0;
    for (int csr_phase = 0; csr_phase < 2; csr_phase++) begin
      @(posedge csr_clk_out);
      #(0.2 + csr_phase * 0.941);
      pulse_rst_n();
      wait_ready();
      ready_cycle[csr_phase] = cycle;
      for (int i = 0; i < 16; i++) begin
        k_seen[csr_phase][i] = 1'b0;
      end

      for (int start = 0; start < 4; start++) begin
        for (int delay = 0; delay < 7; delay++) begin
          b1 = urand(0, 511);
          b2 = urand(0, 511);
          arm_inject(0, b1);
          align_phase(start);
          commits_before = commits;
          put_cell(8'd10, rand_cell());
          for (int t = 0; t < 40 && commits == commits_before; t++) begin
            step();
          end
          if (commits == commits_before) begin
            fail("the cell for row 10 was not committed within 40 cycles");
            return;
          end
          committed = commit_cycle[10];

          // the second write goes out at once, its data held back by delay CSR cycles
          value = INJECT_ARM | 32'h0001_0000 | 32'(b2);
          axi_write(INJECT, value, 4'hF, 0, delay, 0, ok);
          k = axi_wdata_cycle - committed;
          if (k >= 0 && k < 16) begin
            k_seen[csr_phase][k] = 1'b1;
          end
          if (ok) begin
            note_config(INJECT, value, 4'hF, axi_write_start, axi_write_done);
          end
          step(12);
          csr_expect(INJECT, value, '1, $sformatf("12 cycles after its write, data taken %0d cycles after the commit that used the previous ARM (csr phase %0d)",
                                                  k, csr_phase));

          // row 20 takes the second injection: beat 1 with bit b2 inverted, out_error high
          seen_before = egress_errors_seen;
          put_cell(8'd20, rand_cell());
          read_rows('{10, 20});
          if (egress_errors_seen - seen_before != 2) begin
            fail($sformatf("%0d of rows 10 and 20 sent with out_error, INJECT data taken %0d cycles after the commit of row 10 (csr phase %0d)",
                           egress_errors_seen - seen_before, k, csr_phase));
          end
        end
      end
    end

    // both phases of csr_clk against the window, and every delay from 2 to 6 in each
    if (ready_cycle[0] % 2 == ready_cycle[1] % 2) begin
      fail("both core resets gave the same phase of csr_clk against the window");
    end
    for (int p = 0; p < 2; p++) begin
      for (int d = 2; d <= 6; d++) begin
        if (!k_seen[p][d]) begin
          fail($sformatf("no INJECT write with its data %0d cycles after the commit in csr phase %0d", d, p));
        end
      end
    end
  endtask

  // An armed injection across a PLL reset that cuts a cell after its third beat, with beat 0 of the next cell
  // offered while the PLL is unlocked. No cell is committed at the ports until that next cell's fourth beat, so
  // ARM must stay 1 until then and that cell must take the flip. Row A starts in a fixed phase and csr_clk_out
  // toggles at every core edge, so delays one cycle apart stop the clocks at opposite levels of it, and each
  // pll_rst length meets both phases of the CSR clock against the relock.
  task automatic test_relock();
    localparam logic [31:0] ARMED = INJECT_ARM | 32'h0001_0000 | 32'd77;
    logic [7:0] row_a;
    logic [7:0] row_b;
    cell_t      cell_b;
    in_item_t   held [$];
    longint     start;
    int         commits_before;
    bit         stop_level;
    bit         level_seen [2];
    string      trial;

    bring_up();
    csr_write(CTRL, 0);
    csr_write(FAIL_MASK, 0);
    sb_alt_enable = 1'b0;
    level_seen = '{1'b0, 1'b0};

    for (int length = 4; length <= 6; length++) begin
      for (int delay = 0; delay < 4; delay++) begin
        row_a = 8'(urand(0, 127));
        row_b = 8'(urand(128, 255));
        arm_inject(1, 77);
        csr_expect(INJECT, ARMED, '1, "after arming");

        // beats 0 to 2 of row A from an even cycle, then the PLL reset delay cycles after the third
        align_phase(0);
        put_cell(row_a, rand_cell());
        void'(in_queue.pop_back());
        start = cycle;
        while (in_beat != 3) begin
          if (cycle - start > 40) begin
            fail("three beats of a cell not accepted within 40 cycles");
            return;
          end
          @(csr_clk_out);
          #0.5;
        end
        repeat (delay) begin
          @(csr_clk_out);
          #0.5;
        end
        #(urand(0, 4) * 0.09);
        stop_level = csr_clk_out;
        level_seen[stop_level] = 1'b1;
        trial = $sformatf("(pll_rst %0d ref_clk cycles, %0d cycles after beat 2 of row %0d, csr_clk_out %b %s)",
                          length, delay, row_a, stop_level, "at the stop");
        pll_rst = 1'b1;
        note_core_reset();

        // The core clock has stopped, so the driver does not run: beat 0 of row B goes on the port here and the
        // driver holds it as its queue head once the clock returns. Beats 1 to 3 wait until ARM has been read.
        #0.5;
        if (in_ready !== 1'b0) begin
          fail($sformatf("in_ready %b with pll_rst high %s", in_ready, trial));
        end
        cell_b = rand_cell();
        put_cell(row_b, cell_b);
        held.delete();
        for (int b = 0; b < 3; b++) begin
          held.push_front(in_queue.pop_back());
        end
        in_valid = 1'b1;
        in_data  = cell_b[0];
        in_addr  = row_b;
        #(length * period_ns - 0.5);
        pll_rst = 1'b0;

        // relock and the zero sweep, then beat 0 of row B
        commits_before = commits;
        start = cycle;
        while (in_beat != 1) begin
          if (cycle - start > 3 * SWEEP_CYCLES) begin
            fail($sformatf("beat 0 of row %0d not taken after the relock %s", row_b, trial));
            return;
          end
          step();
        end
        csr_expect(INJECT, ARMED, '1, $sformatf("after the relock, with beat 0 of row %0d taken %s", row_b,
                                                trial));

        // the rest of row B, which takes the flip
        foreach (held[i]) begin
          in_queue.push_back(held[i]);
        end
        wait_ingress_idle();
        if (commits != commits_before + 1) begin
          fail($sformatf("%0d cells committed after the relock, expected 1 %s", commits - commits_before, trial));
        end
        csr_expect(INJECT, ARMED & ~INJECT_ARM, '1, $sformatf("after row %0d was committed %s", row_b, trial));
        read_rows('{row_a, row_b});
      end
    end

    if (!level_seen[0] || !level_seen[1]) begin
      fail("the PLL resets stopped csr_clk_out at one level only");
    end
  endtask

  // run selection and watchdog

  // A run may name several tests, separated by commas, each starting from a fresh bring-up
  string  test_list [$];
  longint test_start_ns = 0;

  function automatic void split_tests(string names);
    int first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic void bench_defaults();
    in_stream         = 1'b0;
    in_stream_gap_max = 0;
    in_stream_addr_lo = 0;
    in_stream_addr_hi = 255;
    rd_stream_period  = 0;
    rd_stream_addr_lo = 0;
    rd_stream_addr_hi = 255;
    out_ready_mode    = 0;
    out_ready_percent = 100;
    burst_high_max    = 8;
    burst_low_max     = 40;
    last_hold         = 4;
    last_hold_left    = 0;
    last_shown        = 1'b0;
    drop_origin       = 0;
    drop_period       = 24;
    drop_offsets      = '{0};
    drops             = 0;
    sb_alt_enable     = 1'b1;
    latency_isolated_max = -1;
    latency_loaded_max   = -1;
    latency_loaded_track = 1'b0;
    window_start = -1;
    window_end   = -1;
    window_in_beats  = 0;
    window_out_beats = 0;
    raw_before = 0;
    raw_same   = 0;
    raw_next   = 0;
    commits    = 0;
    reads_saw_later = 0;
    latency_log.delete();
    for (int p = 0; p < 4; p++) begin
      start_phase[p] = 0;
    end
    note_csr_reset();
    mask_prev = 4'h0;
    mask_write_cycle = -1000;
    mask_done_cycle  = -1000;
    pbuf_sram_fault::read_zero = 4'h0;
  endfunction

  // One process per test keeps each test in a coroutine of its own, which keeps the compiled code small.
  int test_go = -1;
  string test_names [$] = '{"workload", "idle", "stalls", "phases", "scrub", "cancel",
                          "failmask", "csr", "resets", "ordering", "ingress", "wqfull",
                          "failmask_zero", "phases3", "scrubhold", "rowreuse", "inject_other", "testmode",
                          "scrubstart", "lasterr", "scrubstall", "scrubload", "pllready", "rearm",
                          "scrublock", "scrublock256", "relock"};

  initial forever begin wait (test_go ==  0); test_workload();      test_go = -1; end
  initial forever begin wait (test_go ==  1); test_idle();          test_go = -1; end
  initial forever begin wait (test_go ==  2); test_stalls();        test_go = -1; end
  initial forever begin wait (test_go ==  3); test_phases();        test_go = -1; end
  initial forever begin wait (test_go ==  4); test_scrub();         test_go = -1; end
  initial forever begin wait (test_go ==  5); test_cancel();        test_go = -1; end
  initial forever begin wait (test_go ==  6); test_failmask();      test_go = -1; end
  initial forever begin wait (test_go ==  7); test_csr();           test_go = -1; end
  initial forever begin wait (test_go ==  8); test_resets();        test_go = -1; end
  initial forever begin wait (test_go ==  9); test_ordering();      test_go = -1; end
  initial forever begin wait (test_go == 10); test_ingress();       test_go = -1; end
  initial forever begin wait (test_go == 11); test_wqfull();        test_go = -1; end
  initial forever begin wait (test_go == 12); test_failmask_zero(); test_go = -1; end
  initial forever begin wait (test_go == 13); test_phases3();       test_go = -1; end
  initial forever begin wait (test_go == 14); test_scrubhold();     test_go = -1; end
  initial forever begin wait (test_go == 15); test_rowreuse();      test_go = -1; end
  initial forever begin wait (test_go == 16); test_inject_other();  test_go = -1; end
  initial forever begin wait (test_go == 17); test_testmode();      test_go = -1; end
  initial forever begin wait (test_go == 18); test_scrubstart();    test_go = -1; end
  initial forever begin wait (test_go == 19); test_lasterr();       test_go = -1; end
  initial forever begin wait (test_go == 20); test_scrubstall();    test_go = -1; end
  initial forever begin wait (test_go == 21); test_scrubload();     test_go = -1; end
  initial forever begin wait (test_go == 22); test_pllready();      test_go = -1; end
  initial forever begin wait (test_go == 23); test_rearm();         test_go = -1; end
  initial forever begin wait (test_go == 24); test_scrublock();     test_go = -1; end
  initial forever begin wait (test_go == 25); test_scrublock256();  test_go = -1; end
  initial forever begin wait (test_go == 26); test_relock();       test_go = -1; end

  task automatic run_test(string name);
    foreach (test_names[i]) begin
      if (test_names[i] == name) begin
        test_go = i;
        wait (test_go < 0);
        return;
      end
    end
    fail({"unknown test ", name});
  endtask

  initial begin
    int errors_before;
    scoreboard_reset();
    bench_defaults();
    #0.05;
    split_tests(test_name);
    if (test_list.size() > 0 && test_list[0] == "pllready") begin
      if (start_state === '0 || start_state === '1) begin
        pins_armed = 1'b1;
        pins_start("power-on");
      end else begin
        $display("NOTE pin watch not applied from power-on: the run starts from random state");
      end
    end
    foreach (test_list[i]) begin
      if (i > 0) begin
        bench_defaults();
      end
      errors_before = errors;
      test_start_ns = longint'($realtime);
      $display("TEST %s start", test_list[i]);
      run_test(test_list[i]);
      wait_idle();
      if (inj_armed) begin
        fail("an injection was armed but no cell took it");
      end
      $display("TEST %s %s", test_list[i], errors == errors_before ? "PASS" : "FAIL");
    end
    finish_run();
  end

  // each test of a run has its own time limit
  initial begin
    #0.05;
    while ($realtime < test_start_ns + 300_000.0) begin
      #1000.0;
    end
    fail($sformatf("watchdog: run %s did not finish", test_name));
    finish_run();
  end

endmodule
