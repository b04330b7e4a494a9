// Self-checking testbench of the data-bank partition at its own ports
`timescale 1ns/1ps

module pbuf_bank_tb #(
  parameter int WQ_DEPTH = 2
);

  localparam int ROWS = 256;
  localparam int GROUPS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_REPORTS = 12;

  typedef struct packed {
    logic [7:0]   row;
    logic [511:0] beat;
    logic [1:0]   inject;
    logic [8:0]   inj_bit;
  } entry_t;

  typedef enum int {RESET, RELEASE, SWEEP, TRAFFIC, DRAIN, READBACK, FINISH} phase_t;
  typedef enum int {FILL, EMPTY, MIXED, IDLE} mode_t;

  // Clock
  logic clk = 1'b0;
  always #0.4705 clk = ~clk;

  // Partition ports
  logic         rst_n = 1'b0;
  logic         bank_act = 1'b1;
  logic [1:0]   slot = '0;
  logic         cmd_stage = 1'b0;
  logic         cmd_write = 1'b0;
  logic [1:0]   cmd_inject = '0;
  logic [8:0]   cmd_inj_bit = '0;
  logic         cmd_zero = 1'b0;
  logic         cmd_correct = 1'b0;
  logic         cmd_read = 1'b0;
  logic         cmd_repair = 1'b0;
  logic         cmd_scrub = 1'b0;
  logic         cmd_reread = 1'b0;
  logic         cmd_hold = 1'b0;
  logic [7:0]   cmd_addr = '0;
  logic [511:0] wr_data = '0;
  logic [511:0] rd_data;
  logic         col_err;
  logic         wq_full;
  logic [7:0]   scan_out;

  pbuf_bank #(
    .WQ_DEPTH (WQ_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_act    (bank_act),
    .slot        (slot),
    .cmd_stage   (cmd_stage),
    .cmd_write   (cmd_write),
    .cmd_inject  (cmd_inject),
    .cmd_inj_bit (cmd_inj_bit),
    .cmd_zero    (cmd_zero),
    .cmd_correct (cmd_correct),
    .cmd_read    (cmd_read),
    .cmd_repair  (cmd_repair),
    .cmd_scrub   (cmd_scrub),
    .cmd_reread  (cmd_reread),
    .cmd_hold    (cmd_hold),
    .cmd_addr    (cmd_addr),
    .wr_data     (wr_data),
    .rd_data     (rd_data),
    .col_err     (col_err),
    .wq_full     (wq_full),
    .scan_in     ('0),
    .test_mode   (1'b0),
    .scan_out    (scan_out),
    .scan_en     (1'b0)
  );

  // Random numbers (xorshift), seeded from +seed
  longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[i * 32 +: 32] = random32();
    end
    return beat;
  endfunction

  function automatic logic [511:0] one_bit(logic [8:0] index);
    logic [511:0] word = '0;
    word[index] = 1'b1;
    return word;
  endfunction

  // Reference model: SRAM rows, column-parity words, write queue, staging
  logic [511:0] sram [ROWS];
  logic [511:0] parity [GROUPS];
  entry_t write_queue[$];
  logic [511:0] staged[$];

  // Column check in progress
  bit           check_valid = 1'b0;
  int           check_group;
  int           check_next_row;
  bit           scrub_active = 1'b0;
  logic [3:0]   accumulated;
  logic [511:0] accumulator;
  bit           repair_pending = 1'b0;
  longint       repair_earliest;

  // Current window's commands
  bit           window_write;
  bit           window_zero;
  entry_t       window_entry;
  bit           window_correct;
  logic [7:0]   correct_row;
  logic [511:0] correct_data;
  bit           late_stage;

  // Expected outputs by cycle, eight cycles ahead
  bit           load_valid [8];
  logic [511:0] load_value [8];
  bit           load_last_scrub [8];
  string        load_name [8];
  bit           load_blocked [8];
  bit           col_expect [8];
  bit           rd_known = 1'b0;
  logic [511:0] rd_expect;
  string        rd_name;
  bit           rd_reported;
  logic [511:0] rd_previous;

  // Run state
  int           seed = 1;
  int           traffic_windows = 4000;
  phase_t       phase = RESET;
  mode_t        mode = MIXED;
  int           mode_left = 0;
  longint       cycle = 0;
  longint       quiet_until = longint'(1) << 40;
  int           reset_left = RESET_CYCLES;
  int           resets = 0;
  int           reset_window;
  int           reset_slot;
  int           window_index = 0;
  int           traffic_left;
  int           drain_windows = 0;
  bit           hold_previous = 1'b0;
  int           bank_act_extra;
  logic [7:0]   hot_rows [8];
  logic [7:0]   recent_rows [8];
  int           recent_next = 0;
  int           errors = 0;
  longint       trace_from = 0;
  longint       trace_to = 0;

  // Coverage
  longint       pops = 0;
  int           full_at_head [WQ_DEPTH];
  int           fills = 0;
  int           drains_from_full = 0;
  bit           was_full = 1'b0;
  int           forwarded_reads = 0;
  int           forwarded_multiple = 0;
  int           sram_reads = 0;
  int           corrections = 0;
  int           displaced = 0;
  int           checks_clean = 0;
  int           checks_failed = 0;
  int           repairs = 0;
  int           holds = 0;
  int           injects = 0;
  int           reads_checked = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Newest committed data of a row: the newest queued entry, else the SRAM
  function automatic logic [511:0] newest(logic [7:0] row, output int hits);
    logic [511:0] value = sram[row];
    hits = 0;
    foreach (write_queue[i]) begin
      if (write_queue[i].row == row) begin
        value = write_queue[i].beat;
        hits++;
      end
    end
    return value;
  endfunction

  // A write lands: read-modify-write of the column parity, then the injected bits
  function automatic void land(entry_t entry);
    int group = int'(entry.row) / 4;
    logic [511:0] old_beat = sram[entry.row];
    parity[group] ^= old_beat ^ entry.beat;
    if (check_valid && check_group == group && accumulated[entry.row[1:0]]) begin
      accumulator ^= old_beat ^ entry.beat;
    end
    sram[entry.row] = entry.beat ^ (entry.inject[0] ? one_bit(entry.inj_bit) : '0);
    if (entry.inject[1]) begin
      parity[group] ^= one_bit(entry.inj_bit);
    end
  endfunction

  function automatic entry_t pop_queue();
    entry_t head = write_queue.pop_front();
    pops++;
    return head;
  endfunction

  // Slot 1 of the window, at the end of the cycle
  function automatic void apply_window();
    int count_before = write_queue.size();
    entry_t head;
    if (window_zero) begin
      sram[window_entry.row] = '0;
      parity[int'(window_entry.row) / 4] = '0;
    end else if (window_correct) begin
      sram[correct_row] = correct_data;
      if (window_write) begin
        write_queue.push_back(window_entry);
        displaced++;
      end
    end else if (window_write) begin
      if (write_queue.size() == 0) begin
        land(window_entry);
      end else begin
        head = pop_queue();
        land(head);
        write_queue.push_back(window_entry);
      end
    end else if (write_queue.size() != 0) begin
      head = pop_queue();
      land(head);
    end

    if (write_queue.size() == WQ_DEPTH && count_before < WQ_DEPTH) begin
      full_at_head[int'(pops % longint'(WQ_DEPTH))]++;
      fills++;
      was_full = 1'b1;
    end
    if (write_queue.size() == 0 && was_full) begin
      drains_from_full++;
      was_full = 1'b0;
    end
  endfunction

  function automatic logic [7:0] read_row();
    if (write_queue.size() != 0 && chance(40)) begin
      return write_queue[below(write_queue.size())].row;
    end
    if (chance(50)) begin
      return recent_rows[below(8)];
    end
    if (chance(30)) begin
      return hot_rows[below(8)];
    end
    return 8'(random32());
  endfunction

  function automatic void expect_load(longint issue_cycle, string command, logic [7:0] row, bit last_scrub);
    int index = int'(3'(issue_cycle + 3));
    int hits;
    load_valid[index] = 1'b1;
    load_value[index] = newest(row, hits);
    load_last_scrub[index] = last_scrub;
    load_name[index] = $sformatf("%s of row %0d in cycle %0d (%0d queued entries of the row, %0d in all)", command,
      row, issue_cycle, hits, write_queue.size());
    if (phase != SWEEP) begin
      if (hits != 0) begin
        forwarded_reads++;
      end else begin
        sram_reads++;
      end
      if (hits > 1) begin
        forwarded_multiple++;
      end
    end
  endfunction

  function automatic void scrub_row(longint issue_cycle, logic [7:0] row);
    int part = int'(row[1:0]);
    if (part == 0) begin
      accumulator = sram[row];
      accumulated = 4'b0001;
    end else begin
      accumulator ^= sram[row];
      accumulated[part] = 1'b1;
    end
    expect_load(issue_cycle, "cmd_scrub", row, part == 3);
    if (part == 3) begin
      col_expect[3'(issue_cycle + 4)] = (accumulator ^ parity[int'(row) / 4]) != '0;
      scrub_active = 1'b0;
      if (accumulator != parity[int'(row) / 4]) begin
        checks_failed++;
        if (phase != READBACK && chance(70)) begin
          repair_pending = 1'b1;
          repair_earliest = issue_cycle + 7;
        end
      end else begin
        checks_clean++;
      end
    end
  endfunction

  function automatic void choose_mode();
    int pick = int'(below(100));
    if (pick < 40) begin
      mode = FILL;
    end else if (pick < 70) begin
      mode = EMPTY;
    end else if (pick < 90) begin
      mode = MIXED;
    end else begin
      mode = IDLE;
    end
    mode_left = 2 + int'(below(24));
  endfunction

  function automatic int stage_percent();
    case (mode)
      FILL:    return 90;
      EMPTY:   return 5;
      MIXED:   return 50;
      default: return 0;
    endcase
  endfunction

  function automatic int write_percent();
    case (mode)
      FILL:    return 95;
      EMPTY:   return 25;
      MIXED:   return 60;
      default: return 0;
    endcase
  endfunction

  function automatic int correct_percent();
    case (mode)
      FILL:    return 75;
      MIXED:   return 20;
      default: return 0;
    endcase
  endfunction

  // One line per cycle: this cycle's inputs and outputs, and the model after its decisions
  function automatic void trace_cycle();
    if (cycle >= trace_from && cycle < trace_to) begin
      $write("trace %0d: slot %0d act %b stage %b write %b zero %b correct %b read %b repair %b scrub %b ", cycle,
        slot, bank_act, cmd_stage, cmd_write, cmd_zero, cmd_correct, cmd_read, cmd_repair, cmd_scrub);
      $display("reread %b hold %b addr %0d | rd_data %h col_err %b wq_full %b | queue %0d staged %0d mode %s",
        cmd_reread, cmd_hold, cmd_addr, rd_data[511:480], col_err, wq_full, write_queue.size(), staged.size(),
        mode.name());
    end
  endfunction

  // Output checks of one cycle
  function automatic void check_outputs(longint checked);
    int index = int'(3'(checked));

    if (load_blocked[index]) begin
      if (rd_data !== rd_previous) begin
        report($sformatf("rd_data changed under cmd_hold: %h, was %h", rd_data[63:0], rd_previous[63:0]));
      end
      if (load_valid[index]) begin
        rd_known = 1'b0;
      end
    end else if (load_valid[index]) begin
      rd_expect = load_value[index];
      rd_name = load_name[index];
      rd_known = 1'b1;
      rd_reported = 1'b0;
    end
    if (rd_known && !load_blocked[index]) begin
      reads_checked += load_valid[index] ? 1 : 0;
      if (rd_data !== rd_expect && !rd_reported) begin
        report($sformatf("rd_data %h..., expected %h... for the %s", rd_data[511:448], rd_expect[511:448],
          rd_name));
        rd_reported = 1'b1;
      end
    end
    rd_previous = rd_data;

    if (checked >= quiet_until && col_err !== col_expect[index]) begin
      report($sformatf("col_err %b, expected %b", col_err, col_expect[index]));
    end
    if (resets > 0 && wq_full !== (write_queue.size() == WQ_DEPTH)) begin
      report($sformatf("wq_full %b with %0d of %0d entries queued", wq_full, write_queue.size(), WQ_DEPTH));
    end

    load_valid[index] = 1'b0;
    load_last_scrub[index] = 1'b0;
    load_blocked[index] = 1'b0;
    col_expect[index] = 1'b0;
  endfunction

  // The reset clears the queue, the staging registers and every result in flight. The partition's own reset
  // is not specified beyond that, so col_err is judged again only from the zero sweep.
  function automatic void start_reset();
    phase = RESET;
    reset_left = 4 + int'(below(5));
    quiet_until = longint'(1) << 40;
    write_queue.delete();
    staged.delete();
    check_valid = 1'b0;
    scrub_active = 1'b0;
    repair_pending = 1'b0;
    window_write = 1'b0;
    window_zero = 1'b0;
    window_correct = 1'b0;
    late_stage = 1'b0;
    rd_known = 1'b0;
    for (int i = 0; i < 8; i++) begin
      load_valid[i] = 1'b0;
      load_blocked[i] = 1'b0;
      load_last_scrub[i] = 1'b0;
      col_expect[i] = 1'b0;
    end
  endfunction

  // Traffic decisions of one cycle, in the order that the ports allow
  task automatic drive_cycle();
    int port_slot = int'(cycle % 4);
    bit stage = 1'b0;
    bit write = 1'b0;
    bit zero = 1'b0;
    bit correct = 1'b0;
    bit read = 1'b0;
    bit repair = 1'b0;
    bit scrub = 1'b0;
    bit reread = 1'b0;
    bit hold = 1'b0;
    bit queue_full = write_queue.size() == WQ_DEPTH;
    bit may_stage = staged.size() < 2 && !queue_full && (phase == TRAFFIC);
    logic [7:0] address = 8'(random32());
    logic [511:0] data = random_beat();
    logic [1:0] inject = '0;
    logic [8:0] inj_bit = 9'(random32());
    logic [7:0] row;
    int group;

    // Reset in mid-traffic, once, in a random cycle of the window, preferably with the queue full
    if (phase == TRAFFIC && resets == 1 && traffic_left <= reset_window && port_slot == reset_slot &&
        (write_queue.size() == WQ_DEPTH || (write_queue.size() != 0 && traffic_left < reset_window - 200) ||
         traffic_left < reset_window - 400)) begin
      $display("pbuf_bank_tb: reset in cycle %0d with %0d entries queued", cycle, write_queue.size());
      start_reset();
    end

    // Reset, then the zero sweep from a window start at least four cycles after the release
    if (phase == RESET) begin
      if (reset_left-- == 0) begin
        phase = RELEASE;
        resets++;
        quiet_until = cycle + 4;
      end
    end
    if (phase == RELEASE && port_slot == 0 && cycle >= quiet_until) begin
      phase = SWEEP;
      window_index = 0;
    end
    if (phase inside {RESET, RELEASE}) begin
      rst_n = phase != RESET;
      slot = 2'(port_slot);
      cmd_stage = 1'b0;
      cmd_write = 1'b0;
      cmd_zero = 1'b0;
      cmd_correct = 1'b0;
      cmd_read = 1'b0;
      cmd_repair = 1'b0;
      cmd_scrub = 1'b0;
      cmd_reread = 1'b0;
      cmd_hold = 1'b0;
      cmd_addr = address;
      wr_data = data;
      bank_act = phase == RESET || hold_previous || chance(bank_act_extra);
      hold_previous = 1'b0;
      return;
    end

    // Window start
    if (port_slot == 0) begin
      window_write = 1'b0;
      window_zero = 1'b0;
      window_correct = 1'b0;
      late_stage = 1'b0;

      case (phase)
        SWEEP: begin
          if (window_index == ROWS) begin
            phase = TRAFFIC;
            window_index = 0;
          end
        end
        TRAFFIC: begin
          if (traffic_left == 0) begin
            phase = DRAIN;
            may_stage = 1'b0;
          end else if (mode_left <= 0) begin
            choose_mode();
          end
        end
        DRAIN: begin
          if (staged.size() == 0 && write_queue.size() == 0 && !scrub_active && !repair_pending) begin
            phase = READBACK;
            window_index = 0;
            drain_windows = 0;
          end else if (drain_windows++ > 200) begin
            report("the queue did not drain");
            phase = FINISH;
          end
        end
        READBACK: begin
          if (window_index == ROWS) begin
            phase = FINISH;
            window_index = 0;
          end
        end
        default: ;
      endcase
    end

    // Slot 1 lands at the end of this cycle, before the reads of this window
    if (port_slot == 2) begin
      if (window_write) begin
        window_entry.beat = staged.pop_front();
      end
      apply_window();
    end

    case (phase)
      SWEEP: begin
        if (port_slot == 0) begin
          zero = 1'b1;
          address = 8'(window_index);
          window_zero = 1'b1;
          window_entry.row = address;
        end
      end

      TRAFFIC, DRAIN: begin
        case (port_slot)
          0: begin
            if (may_stage && chance(stage_percent())) begin
              stage = 1'b1;
              staged.push_back(data);
            end
            if (chance(phase == DRAIN ? 100 : write_percent())) begin
              if (staged.size() != 0) begin
                write = 1'b1;
              end else if (may_stage && chance(50)) begin
                write = 1'b1;
                late_stage = 1'b1;
              end
            end
            if (write) begin
              if (chance(40)) begin
                address = hot_rows[below(8)];
              end
              if (chance(4)) begin
                inject[0] = 1'b1;
              end
              if (chance(3)) begin
                inject[1] = 1'b1;
              end
              injects += inject != '0 ? 1 : 0;
              window_write = 1'b1;
              window_entry.row = address;
              window_entry.inject = inject;
              window_entry.inj_bit = inj_bit;
              recent_rows[recent_next] = address;
              recent_next = (recent_next + 1) % 8;
            end
            // A hold must not drop the load of a group's last scrub row, whose col_err cycle is tied to it.
            if (mode != IDLE && chance(6) && !load_last_scrub[3'(cycle + 2)]) begin
              hold = 1'b1;
              holds++;
              load_blocked[3'(cycle + 2)] = 1'b1;
            end
          end

          1: begin
            if (late_stage) begin
              stage = 1'b1;
              staged.push_back(data);
            end else begin
              if (phase == TRAFFIC && !queue_full && chance(correct_percent())) begin
                if (write_queue.size() != 0 && chance(25)) begin
                  row = write_queue[below(write_queue.size())].row;
                end else if (chance(40)) begin
                  row = hot_rows[below(8)];
                end else begin
                  row = 8'(random32());
                end
                group = int'(row) / 4;
                if (!(check_valid && check_group == group)) begin
                  correct = 1'b1;
                  address = row;
                  if (chance(50)) begin
                    data = sram[row];
                  end else if (chance(70)) begin
                    data = sram[row] ^ one_bit(9'(random32()));
                  end
                  window_correct = 1'b1;
                  correct_row = row;
                  correct_data = data;
                  corrections++;
                end
              end
              if (!correct && may_stage && chance(stage_percent())) begin
                stage = 1'b1;
                staged.push_back(data);
              end
            end
          end

          2: begin
            if (may_stage && chance(stage_percent())) begin
              stage = 1'b1;
              staged.push_back(data);
            end
            if (repair_pending && cycle >= repair_earliest) begin
              repair = 1'b1;
              repair_pending = 1'b0;
              parity[check_group] = accumulator;
              repairs++;
            end else if (chance(mode == IDLE ? 20 : 70)) begin
              read = 1'b1;
              address = read_row();
              expect_load(cycle, "cmd_read", address, 1'b0);
            end
          end

          3: begin
            if (may_stage && chance(stage_percent())) begin
              stage = 1'b1;
              staged.push_back(data);
            end
            if (scrub_active && chance(70)) begin
              scrub = 1'b1;
              check_next_row++;
            end else if (!scrub_active && !repair_pending && phase == TRAFFIC && chance(40)) begin
              scrub = 1'b1;
              scrub_active = 1'b1;
              check_valid = 1'b1;
              check_group = chance(50) ? int'(recent_rows[below(8)]) / 4 : int'(below(GROUPS));
              check_next_row = 1;
            end else if (chance(30)) begin
              reread = 1'b1;
              address = read_row();
              expect_load(cycle, "cmd_reread", address, 1'b0);
            end
            if (scrub) begin
              address = 8'(check_group * 4 + check_next_row - 1);
              scrub_row(cycle, address);
            end
          end
          default: ;
        endcase
      end

      READBACK: begin
        if (port_slot == 2) begin
          read = 1'b1;
          address = 8'(window_index);
          expect_load(cycle, "cmd_read", address, 1'b0);
        end else if (port_slot == 3) begin
          scrub = 1'b1;
          address = 8'(window_index);
          if (address[1:0] == 2'd0) begin
            check_valid = 1'b1;
            check_group = int'(address) / 4;
          end
          scrub_row(cycle, address);
        end
      end

      default: ;
    endcase

    if (port_slot == 3) begin
      window_index++;
      if (phase == TRAFFIC) begin
        mode_left--;
        traffic_left--;
      end
    end

    // Ports
    slot = 2'(port_slot);
    cmd_stage = stage;
    cmd_write = write;
    cmd_inject = write ? inject : 2'(random32());
    cmd_inj_bit = inj_bit;
    cmd_zero = zero;
    cmd_correct = correct;
    cmd_read = read;
    cmd_repair = repair;
    cmd_scrub = scrub;
    cmd_reread = reread;
    cmd_hold = hold;
    cmd_addr = address;
    wr_data = data;
    bank_act = stage || write || zero || correct || read || repair || scrub || reread ||
      (hold != hold_previous) || chance(bank_act_extra);
    hold_previous = hold;
  endtask

  function automatic bit coverage_met();
    bit met = 1'b1;
    for (int head = 0; head < WQ_DEPTH; head++) begin
      if (full_at_head[head] == 0) begin
        $display("coverage: the queue never filled with %0d pops modulo %0d behind it", head, WQ_DEPTH);
        met = 1'b0;
      end
    end
    if (drains_from_full == 0) begin
      $display("coverage: the queue never drained from full");
      met = 1'b0;
    end
    if (forwarded_multiple == 0) begin
      $display("coverage: no read met several queued entries of its row");
      met = 1'b0;
    end
    if (checks_clean == 0 || checks_failed == 0 || repairs == 0) begin
      $display("coverage: no column check passed, none failed, or no repair followed");
      met = 1'b0;
    end
    if (holds == 0 || injects == 0) begin
      $display("coverage: no hold or no injecting write");
      met = 1'b0;
    end
    if (resets != 2) begin
      $display("coverage: the reset in mid-traffic did not happen");
      met = 1'b0;
    end
    return met;
  endfunction

  // Run
  initial begin
    string fills_by_head;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", traffic_windows));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = rng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    bank_act_extra = int'(below(3)) * 10;
    // Hot rows: all of group 9 and four others
    for (int i = 0; i < 8; i++) begin
      hot_rows[i] = i < 4 ? 8'(36 + i) : 8'(random32());
      recent_rows[i] = hot_rows[i];
    end
    foreach (sram[i]) begin
      sram[i] = '0;
    end
    foreach (parity[i]) begin
      parity[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      load_valid[i] = 1'b0;
      load_blocked[i] = 1'b0;
      load_last_scrub[i] = 1'b0;
      col_expect[i] = 1'b0;
    end
    foreach (full_at_head[i]) begin
      full_at_head[i] = 0;
    end
    traffic_left = traffic_windows;
    reset_window = traffic_windows / 2 + int'(below(traffic_windows / 4 + 1));
    reset_slot = int'(below(4));
    $display("pbuf_bank_tb: WQ_DEPTH %0d, seed %0d, %0d traffic windows", WQ_DEPTH, seed, traffic_windows);

    // Inputs change and outputs are sampled at the falling edge, clear of the gated clock's rising edge.
    while (phase != FINISH) begin
      @(negedge clk);
      check_outputs(cycle);
      drive_cycle();
      trace_cycle();
      cycle++;
    end
    repeat (8) begin
      @(negedge clk);
      check_outputs(cycle);
      drive_cycle();
      trace_cycle();
      cycle++;
    end

    fills_by_head = "";
    foreach (full_at_head[i]) begin
      fills_by_head = $sformatf("%s %0d", fills_by_head, full_at_head[i]);
    end
    $display("pbuf_bank_tb: %0d cycles, %0d fills (by pops modulo depth:%s), %0d drains from full", cycle, fills,
      fills_by_head, drains_from_full);
    $display("pbuf_bank_tb: %0d reads checked, %0d forwarded (%0d with several entries of the row), %0d from SRAM",
      reads_checked, forwarded_reads, forwarded_multiple, sram_reads);
    $display("pbuf_bank_tb: %0d corrections (%0d displaced a write), %0d column checks clean, %0d failed, %0d repairs",
      corrections, displaced, checks_clean, checks_failed, repairs);
    $display("pbuf_bank_tb: %0d holds, %0d injecting writes, %0d resets, %0d errors", holds, injects, resets, errors);
    if (errors == 0 && coverage_met()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog, at twice the cycles that a run takes
  initial begin
    static int windows = 4000;
    void'($value$plusargs("windows=%d", windows));
    repeat (windows * 8 + 8192) @(posedge clk);
    $display("watchdog: no verdict after %0d cycles", windows * 8 + 8192);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
