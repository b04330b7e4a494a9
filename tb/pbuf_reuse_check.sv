`timescale 1ns/1ps

// Row reuse rule of the Interface on the slice ports: the first beat of a new cell for a row is accepted only after
// the first beat of every read of that row accepted in an earlier cycle has appeared on out_data
module pbuf_reuse_check (
  input  logic       sample_clock,
  input  logic       core_reset,
  input  logic       in_valid,
  input  logic       in_ready,
  input  logic [7:0] in_addr,
  input  logic       rd_valid,
  input  logic       rd_ready,
  input  logic [7:0] rd_addr,
  input  logic       out_valid,
  input  logic       out_ready,
  input  logic       out_last
);

  // The Interface bounds the no-contention latency at 13 cycles, so a read older than this has been held.
  localparam int LATENCY_BOUND = 13;

  typedef struct {
    logic [7:0] addr;
    longint     accept;
    bit         shown;
  } read_t;

  // reads accepted and not yet sent, and per row those whose first beat has not appeared
  read_t      reads [$];
  int         waiting [256];
  longint     cycle = 0;
  int         in_beat = 0;

  // per row since its last new cell: a read was accepted, the newest acceptance, the last first beat
  bit         read_since [256];
  longint     newest_read [256];
  longint     last_shown [256];

  // new cells for a row with reads behind them, and their distance from the first beat that freed the row
  int     breaks = 0;
  int     rewrites = 0;
  int     rewrites_held = 0;
  longint margin_min = 1_000_000;
  longint margin_max = -1;

  function automatic void clear();
    reads.delete();
    foreach (waiting[r]) begin
      waiting[r] = 0;
      read_since[r] = 1'b0;
    end
    in_beat = 0;
  endfunction

  function automatic void clear_rewrites();
    rewrites = 0;
    rewrites_held = 0;
    margin_min = 1_000_000;
    margin_max = -1;
  endfunction

  function automatic bit row_free(logic [7:0] row);
    return waiting[row] == 0;
  endfunction

  // the oldest accepted read of a row whose first beat is still to come
  function automatic longint oldest_waiting(logic [7:0] row);
    foreach (reads[i]) begin
      if (reads[i].addr == row && !reads[i].shown) begin
        return reads[i].accept;
      end
    end
    return -1;
  endfunction

  function automatic void new_cell(logic [7:0] row);
    if (waiting[row] != 0) begin
      breaks++;
      assert (0)
      else $error("row reuse: first beat of a cell for row %0d in cycle %0d before the first beat of its read accepted in cycle %0d (%0d reads of the row waiting)",
                  row, cycle, oldest_waiting(row), waiting[row]);
    end else if (read_since[row]) begin
      rewrites++;
      if (cycle - newest_read[row] > LATENCY_BOUND) begin
        rewrites_held++;
      end
      if (cycle - last_shown[row] < margin_min) begin
        margin_min = cycle - last_shown[row];
      end
      if (cycle - last_shown[row] > margin_max) begin
        margin_max = cycle - last_shown[row];
      end
    end
    read_since[row] = 1'b0;
  endfunction

  // A PLL reset stops the clock, so the reset is also taken when it rises.
  always @(posedge core_reset) begin
    clear();
  end

  always @(sample_clock) begin
    #0.3;
    cycle++;
    if (core_reset) begin
      clear();
    end else begin
      // ingress first, so that a read accepted or a first beat shown in the same cycle does not count as earlier
      if (in_valid && in_ready === 1'b1) begin
        if (in_beat == 0) begin
          new_cell(in_addr);
        end
        in_beat = (in_beat + 1) % 4;
      end

      if (out_valid === 1'b1 && reads.size() > 0) begin
        if (!reads[0].shown) begin
          reads[0].shown = 1'b1;
          waiting[reads[0].addr]--;
          last_shown[reads[0].addr] = cycle;
        end
        if (out_ready && out_last === 1'b1) begin
          void'(reads.pop_front());
        end
      end

      if (rd_valid && rd_ready === 1'b1) begin
        reads.push_back('{addr: rd_addr, accept: cycle, shown: 1'b0});
        waiting[rd_addr]++;
        read_since[rd_addr] = 1'b1;
        newest_read[rd_addr] = cycle;
      end
    end
  end

endmodule
