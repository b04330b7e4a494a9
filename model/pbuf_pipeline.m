-- Partition pipeline of Ahvaz-PBUF, cycle by cycle

-- One group of two rows, one data bit, a write queue of two entries. The top
-- is reduced to the scheduler and scrubber decisions that drive this partition
-- and to its row-parity store; the other three partitions hold zero, so the row
-- syndrome is the partition's bit XOR the row-parity bit. One read request is
-- outstanding at a time, and it may wait for a credit in any window.

const
  QDEPTH : 2;
  -- 0: cancel on a commit after the re-read, 1: on a cmd_write after the
  -- re-read, 2: on a cmd_write after the scrub read that flagged the row
  CANCEL_RULE : 2;
  STALL_FOR_CORRECT : true;
  -- false: a read waits for any pending write to its row, true: only for one
  -- committed no later than the read was accepted
  HOLD_OLDER_ONLY : true;
  -- true: the sender starts no cell for a row while an earlier read of that
  -- row has not returned its data (the row reuse rule)
  REUSE_RULE : true;
  -- latest cmd_read after the read's acceptance: the 13 cycles allowed for its
  -- first beat less the five from cmd_read to the serialiser
  READ_LIMIT : 8;

type
  row_t : 0..1;
  slot_t : 0..3;
  part_t : 0..3;
  qcount_t : 0..QDEPTH;
  qindex_t : 0..QDEPTH-1;
  kind_t : enum { K_NONE, K_WRITE, K_CORRECT, K_READ, K_SCRUB, K_REREAD };
  command_t : record
    kind : kind_t;
    addr : row_t;
    data : boolean;
  end;
  entry_t : record
    addr : row_t;
    data : boolean;
    ord : qcount_t;
  end;
  request_t : enum { RQ_FREE, RQ_NEW, RQ_WAIT, RQ_ISSUED };
  scrub_t : enum { SC_IDLE, SC_SCAN, SC_WAIT, SC_REPAIR, SC_REREAD, SC_REREAD_WAIT, SC_CORRECT };

var
  slot : slot_t;
  part : part_t;

  -- partition: command registers
  op : command_t;
  op_repair : boolean;

  -- partition: staging and write queue
  stg_count : 0..2;
  stg : array [0..1] of boolean;
  qcount : qcount_t;
  queue : array [qindex_t] of entry_t;

  -- partition: write planned in slot 0 for slot 1
  wp_active : boolean;
  wp_from_queue : boolean;
  wp_addr : row_t;
  wp_new : boolean;
  wp_new_addr : row_t;

  -- partition: SRAMs and their outputs
  mem : array [row_t] of boolean;
  colpar : boolean;
  mem_out : boolean;
  colpar_out : boolean;
  out_kind : kind_t;
  out_addr : row_t;

  -- partition: outputs and column check
  rd_data : boolean;
  col_err : boolean;
  wq_full : boolean;
  acc : boolean;
  acc_in : array [row_t] of boolean;
  word_valid : boolean;

  -- top: ingress
  beat : 0..3;
  cell_addr : row_t;
  cell_data : boolean;
  ingress_reg : boolean;
  ingress_valid : boolean;
  stage_reg : boolean;
  stage_valid : boolean;
  commit_valid : boolean;
  commit_addr : row_t;
  commit_data : boolean;
  landing_valid : boolean;
  landing_addr : row_t;
  landing_data : boolean;
  rowpar : array [row_t] of boolean;
  rowpar_out : boolean;

  -- top: read request
  rq : request_t;
  rq_addr : row_t;
  rq_expect : boolean;
  rq_hit : boolean;
  rq_age : 0..READ_LIMIT-1;
  rq_waited : boolean;
  rq_assembly : boolean;
  rq_late_true : boolean;
  rq_late_false : boolean;
  rq_newer_true : boolean;
  rq_newer_false : boolean;
  rq_flipped : boolean;
  rowpar_egress : boolean;

  -- top: scrubber
  sc : scrub_t;
  sc_row : row_t;
  sc_check : boolean;
  sc_void : boolean;
  sc_lost : boolean;
  flags : array [row_t] of boolean;
  touched : array [row_t] of boolean;
  corr_data : boolean;

  -- response bounds standing in for deadlock checks
  busy_cycles : 0..31;
  full_cycles : 0..15;

  -- reference: last committed cell, last landed cell, pending errors
  committed : array [row_t] of boolean;
  truth : array [row_t] of boolean;
  row_err : array [row_t] of boolean;
  col_stray : boolean;

function forward(a : row_t; sram : boolean) : boolean;
var
  v : boolean;
begin
  v := sram;
  for i : qindex_t do
    if i < qcount then
      if queue[i].addr = a then
        v := queue[i].data;
      endif;
    endif;
  endfor;
  return v;
end;

-- a write to the read's row that the scheduler makes the read wait for
function read_held() : boolean;
begin
  if HOLD_OLDER_ONLY then
    return rq_hit;
  endif;
  return commit_valid & commit_addr = rq_addr;
end;

function read_waits_on(a : row_t) : boolean;
begin
  if rq = RQ_FREE then
    return false;
  endif;
  return rq_addr = a;
end;

-- a commit after cmd_read lands after the read's SRAM cycle
function read_unissued(a : row_t) : boolean;
begin
  if rq != RQ_NEW & rq != RQ_WAIT then
    return false;
  endif;
  return rq_addr = a;
end;

procedure read_done();
begin
  rq := RQ_FREE; undefine rq_addr; undefine rq_expect; undefine rq_flipped; undefine rowpar_egress;
  undefine rq_age; undefine rq_waited; undefine rq_assembly; undefine rq_hit;
  undefine rq_late_true; undefine rq_late_false; undefine rq_newer_true; undefine rq_newer_false;
end;

procedure rescan();
begin
  sc := SC_IDLE; undefine sc_row;
  flags[0] := false; flags[1] := false;
  sc_lost := false;
end;

procedure queue_push(a : row_t; d : boolean; o : qcount_t);
begin
  assert qcount < QDEPTH "write queue overflow";
  queue[qcount].addr := a;
  queue[qcount].data := d;
  queue[qcount].ord := o;
  qcount := qcount + 1;
end;

procedure queue_pop();
begin
  for i : qindex_t do
    if i + 1 < qcount then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  qcount := qcount - 1;
  undefine queue[qcount];
end;

procedure staging_pop();
begin
  assert stg_count > 0 "write with no staged beat";
  if stg_count = 2 then
    stg[0] := stg[1];
  else
    undefine stg[0];
  endif;
  undefine stg[1];
  stg_count := stg_count - 1;
end;

-- an SRAM write of a committed cell, with the column read-modify-write
procedure land(a : row_t; d : boolean; o : qcount_t);
var
  old : boolean;
begin
  assert o = 0 "write lands out of commit order";
  old := mem_out;
  assert out_kind = K_WRITE & out_addr = a "old data is not the written row";
  colpar := (colpar != old) != d;
  if acc_in[a] then
    acc := (acc != old) != d;
  endif;
  mem[a] := d;
  for i : qindex_t do
    if i < qcount then
      queue[i].ord := queue[i].ord - 1;
    endif;
  endfor;
  -- a flip read as old data stays behind in the column parity
  if old != truth[a] then
    col_stray := !col_stray;
  endif;
  row_err[a] := false;
  truth[a] := d;
end;

procedure next_flagged();
begin
  flags[sc_row] := false;
  if flags[0] then
    sc := SC_REREAD; sc_row := 0;
  elsif flags[1] then
    sc := SC_REREAD; sc_row := 1;
  else
    sc := SC_IDLE; undefine sc_row;
  endif;
  undefine corr_data;
end;

-- partition 0 stages its beat earliest before the commit, partition 3 after it
ruleset p : 0..1 do
startstate "after the zero sweep"
begin
  slot := 0;
  part := 3 * p;
  op.kind := K_NONE; undefine op.addr; undefine op.data;
  op_repair := false;
  stg_count := 0; undefine stg;
  qcount := 0; undefine queue;
  wp_active := false; undefine wp_from_queue; undefine wp_addr; wp_new := false; undefine wp_new_addr;
  for r : row_t do mem[r] := false; rowpar[r] := false; committed[r] := false; truth[r] := false;
                   row_err[r] := false; acc_in[r] := false; flags[r] := false; touched[r] := false; endfor;
  colpar := false;
  undefine mem_out; undefine colpar_out; out_kind := K_NONE; undefine out_addr;
  undefine rd_data; col_err := false; wq_full := false;
  undefine acc; word_valid := false;
  beat := 0; undefine cell_addr; undefine cell_data;
  ingress_valid := false; undefine ingress_reg; stage_valid := false; undefine stage_reg;
  commit_valid := false; undefine commit_addr; undefine commit_data;
  landing_valid := false; undefine landing_addr; undefine landing_data;
  undefine rowpar_out;
  rq := RQ_FREE; undefine rq_addr; undefine rq_expect; undefine rq_flipped; undefine rowpar_egress;
  undefine rq_age; undefine rq_waited; undefine rq_assembly; undefine rq_hit;
  undefine rq_late_true; undefine rq_late_false; undefine rq_newer_true; undefine rq_newer_false;
  sc := SC_IDLE; undefine sc_row; sc_check := false; sc_void := false; sc_lost := false; undefine corr_data;
  busy_cycles := 0; full_cycles := 0;
  col_stray := false;
end;
end;

-- a soft error, only between scrub passes and one at a time
ruleset target : 0..2 do
  rule "bit flip"
    sc = SC_IDLE & !row_err[0] & !row_err[1] & !col_stray
  ==>
  begin
    if target = 2 then
      colpar := !colpar;
      col_stray := true;
    else
      mem[target] := !mem[target];
      row_err[target] := true;
    endif;
  end;
end;

-- choice is the free decision of the slot: in slot 0 a scrub or re-read result
-- is lost, as a full check register loses it, in slot 1 the read waits for a
-- credit, and in slot 2 the next scrub read is due
ruleset take_beat : boolean; beat_data : boolean; beat_addr : row_t; read_choice : 0..2; choice : boolean do
  rule "cycle"
    (take_beat | (!beat_data & beat_addr = 0))
    & (!take_beat | beat = part | !beat_data)
    & (!take_beat | beat = 0 | beat_addr = 0)
    & (rq = RQ_FREE | read_choice = 0)
    & (!choice
       | slot = 0 & (out_kind = K_SCRUB | out_kind = K_REREAD)
       | slot = 1 & rq = RQ_WAIT & !read_held()
       | slot = 2 & (sc = SC_IDLE | sc = SC_SCAN))
    & !(REUSE_RULE & take_beat & beat = 0 & read_waits_on(beat_addr))
  ==>
  var
    drive : command_t;
    drive_repair : boolean;
    drive_stage : boolean;
    seen_rd : boolean;
    seen_col_err : boolean;
    seen_full : boolean;
    in_ready : boolean;
    new_ingress : boolean;
    new_col_err : boolean;
    cancel : boolean;
    fl : boolean;
    data : boolean;
    ord : qcount_t;
    read_ok : boolean;
    rowpar_ok : boolean;
    drop : boolean;
    no_credit : boolean;
    scrub_go : boolean;
  begin
    drop := slot = 0 & choice;
    no_credit := slot = 1 & choice;
    scrub_go := slot = 2 & choice;

    -- partition outputs as the top sees them in this cycle
    if slot = 0 & rq = RQ_ISSUED | slot = 1 & sc_check & !sc_void then
      seen_rd := rd_data;
    else
      undefine seen_rd;
    endif;
    seen_col_err := col_err;
    seen_full := wq_full;

    -- top drives for the operation in the next cycle
    drive.kind := K_NONE; undefine drive.addr; undefine drive.data;
    drive_repair := false;
    drive_stage := stage_valid;
    switch slot
    case 3:
      if commit_valid then
        drive.kind := K_WRITE; drive.addr := commit_addr;
      endif;
    case 0:
      if sc = SC_CORRECT then
        cancel := touched[sc_row];
        if cancel then
          next_flagged();
        elsif !seen_full then
          drive.kind := K_CORRECT; drive.addr := sc_row; drive.data := corr_data;
          next_flagged();
        endif;
      endif;
    case 1:
      if rq = RQ_WAIT then
        if no_credit then
          rq_waited := true; undefine rq_age;
        elsif !read_held() then
          drive.kind := K_READ; drive.addr := rq_addr;
        endif;
      endif;
      if sc = SC_REPAIR then
        drive_repair := true;
        sc := SC_IDLE;
      endif;
    case 2:
      if sc = SC_IDLE & scrub_go then
        drive.kind := K_SCRUB; drive.addr := 0;
        sc := SC_SCAN; sc_row := 1; sc_check := true;
        flags[0] := false; flags[1] := false;
        if CANCEL_RULE = 2 then touched[0] := false; endif;
      elsif sc = SC_SCAN & scrub_go then
        drive.kind := K_SCRUB; drive.addr := 1;
        sc := SC_WAIT; undefine sc_row; sc_check := true;
        if CANCEL_RULE = 2 then touched[1] := false; endif;
      elsif sc = SC_REREAD then
        drive.kind := K_REREAD; drive.addr := sc_row;
        sc := SC_REREAD_WAIT; sc_check := true;
        if CANCEL_RULE != 2 then touched[sc_row] := false; endif;
      endif;
    endswitch;

    -- partition operation of this cycle
    new_col_err := false;
    switch slot
    case 0:
      -- The top reads rd_data only in slots 0 and 1, so it is left unknown in between.
      undefine rd_data;
      if out_kind = K_SCRUB | out_kind = K_REREAD then
        data := mem_out;

        -- a lost result still reaches the column check, which takes the SRAM output
        if drop then
          sc_void := true;
        else
          rd_data := forward(out_addr, data);
        endif;
        if out_kind = K_SCRUB then
          if out_addr = 0 then
            acc := data;
            acc_in[0] := true; acc_in[1] := false;
            word_valid := false;
          else
            acc := acc != data;
            acc_in[1] := true;
            new_col_err := acc != colpar_out;
            assert new_col_err = ((row_err[0] != row_err[1]) != col_stray) "column check is not exact";
            word_valid := true;
          endif;
        endif;
      endif;
      out_kind := K_NONE; undefine out_addr; undefine mem_out; undefine colpar_out;
      if op.kind = K_WRITE | qcount > 0 then
        wp_active := true;
        wp_from_queue := qcount > 0;
        if qcount > 0 then wp_addr := queue[0].addr; else wp_addr := op.addr; endif;
        wp_new := op.kind = K_WRITE;
        if wp_new then wp_new_addr := op.addr; endif;
        mem_out := mem[wp_addr]; colpar_out := colpar;
        out_kind := K_WRITE; out_addr := wp_addr;
      endif;
    case 1:
      if op.kind = K_CORRECT then
        assert row_err[op.addr] "correction of a row that holds no error";
        assert op.data = truth[op.addr] "correction does not restore the row's last cell";
        mem[op.addr] := op.data;
        row_err[op.addr] := false;
        if wp_new then
          queue_push(wp_new_addr, stg[0], qcount);
          staging_pop();
        endif;
      elsif wp_active then
        if wp_from_queue then
          data := queue[0].data;
          ord := queue[0].ord;
          queue_pop();
          if wp_new then
            queue_push(wp_new_addr, stg[0], qcount + 1);
            staging_pop();
          endif;
        else
          data := stg[0];
          ord := 0;
          staging_pop();
        endif;
        land(wp_addr, data, ord);
      endif;
      wp_active := false; undefine wp_from_queue; undefine wp_addr; wp_new := false; undefine wp_new_addr;
      out_kind := K_NONE; undefine out_addr; undefine mem_out; undefine colpar_out;
      wq_full := qcount = QDEPTH;
      undefine rd_data;
      if landing_valid then
        rowpar[landing_addr] := landing_data;
        landing_valid := false; undefine landing_addr; undefine landing_data;
      endif;
    case 2:
      if op.kind = K_READ then
        mem_out := mem[op.addr]; out_kind := K_READ; out_addr := op.addr;
        rowpar_egress := rowpar[op.addr];
        rq_flipped := row_err[op.addr];
      endif;
      if op_repair then
        assert word_valid "repair without a checked group";
        assert row_err[0] | row_err[1] | col_stray "repair with no error pending";
        colpar := acc;
        col_stray := row_err[0] != row_err[1];
      endif;
    case 3:
      if out_kind = K_READ then
        rd_data := forward(out_addr, mem_out);
      endif;
      out_kind := K_NONE; undefine out_addr; undefine mem_out;
      if op.kind = K_SCRUB | op.kind = K_REREAD then
        mem_out := mem[op.addr]; out_kind := op.kind; out_addr := op.addr;
        if op.kind = K_SCRUB & op.addr = 1 then colpar_out := colpar; endif;
        rowpar_out := rowpar[op.addr];
      endif;
    endswitch;
    col_err := new_col_err;

    -- partition command capture
    assert !(drive_stage & drive.kind = K_CORRECT) "cmd_stage and cmd_correct share wr_data";
    op := drive;
    op_repair := drive_repair;
    if drive.kind = K_SCRUB & drive.addr = 0 then
      word_valid := false;
    endif;
    if drive_stage then
      assert stg_count < 2 "cmd_stage with both staging registers full";
      stg[stg_count] := stage_reg;
      stg_count := stg_count + 1;
    endif;

    -- top: write issue
    if drive.kind = K_WRITE then
      landing_valid := true; landing_addr := commit_addr; landing_data := commit_data;
      commit_valid := false; undefine commit_addr; undefine commit_data;
      if CANCEL_RULE != 0 then touched[drive.addr] := true; endif;
      if rq = RQ_NEW | rq = RQ_WAIT then rq_hit := false; endif;
    endif;

    -- top: read request
    if drive.kind = K_READ then
      rq := RQ_ISSUED;
      undefine rq_age; undefine rq_waited; undefine rq_assembly; undefine rq_hit;
    elsif slot = 0 & rq = RQ_ISSUED then
      read_ok := seen_rd = rq_expect | rq_flipped | seen_rd & rq_late_true | !seen_rd & rq_late_false;
      rowpar_ok := rowpar_egress = rq_expect | rowpar_egress & rq_late_true | !rowpar_egress & rq_late_false;
      assert !(!read_ok & (seen_rd & rq_newer_true | !seen_rd & rq_newer_false)
               | !rowpar_ok & (rowpar_egress & rq_newer_true | !rowpar_egress & rq_newer_false))
        "read returns a cell written after it";
      assert rowpar_ok "row-parity store returns a stale cell";
      assert read_ok "read returns a stale cell";
      read_done();
    endif;

    -- top: ingress
    in_ready := !seen_full & !(STALL_FOR_CORRECT & slot = 2 & sc = SC_CORRECT);
    new_ingress := false;
    if take_beat & in_ready then
      if beat = 0 then cell_addr := beat_addr; endif;
      if beat = part then new_ingress := true; cell_data := beat_data; endif;
      if beat = 3 then
        assert !commit_valid "two commits wait for one window";
        commit_valid := true; commit_addr := cell_addr; commit_data := cell_data;
        committed[cell_addr] := cell_data;
        if read_unissued(cell_addr) then
          if rq_assembly then
            if cell_data then rq_late_true := true; else rq_late_false := true; endif;
            rq_assembly := false;
          else
            if cell_data then rq_newer_true := true; else rq_newer_false := true; endif;
          endif;
        endif;
        if CANCEL_RULE = 0 & !(drive.kind = K_REREAD & drive.addr = cell_addr) then
          touched[cell_addr] := true;
        endif;
        undefine cell_addr; undefine cell_data;
      endif;
      beat := (beat + 1) % 4;
    endif;
    stage_valid := ingress_valid;
    if ingress_valid then stage_reg := ingress_reg; else undefine stage_reg; endif;
    ingress_valid := new_ingress;
    if new_ingress then ingress_reg := beat_data; else undefine ingress_reg; endif;

    -- a read that no credit held back is issued within READ_LIMIT cycles
    if rq = RQ_NEW | rq = RQ_WAIT then
      if !rq_waited then
        assert rq_age + 1 < READ_LIMIT "read issued too late for the latency bound";
        rq_age := rq_age + 1;
      endif;
      if rq = RQ_NEW then rq := RQ_WAIT; endif;
    endif;

    -- a cell in assembly now may be returned instead of the committed one
    if rq = RQ_FREE & read_choice != 0 then
      rq := RQ_NEW; rq_addr := read_choice - 1; rq_expect := committed[rq_addr];
      rq_age := 0; rq_waited := false;
      rq_late_true := false; rq_late_false := false; rq_newer_true := false; rq_newer_false := false;
      rq_hit := commit_valid & commit_addr = rq_addr;
      rq_assembly := false;
      if beat != 0 then rq_assembly := cell_addr = rq_addr; endif;
    endif;

    -- top: row check of a scrub or re-read result
    -- a lost result makes the group void, and a lost re-read is repeated
    if slot = 1 & sc_check & sc_void then
      sc_check := false;
      sc_void := false;
      if sc = SC_SCAN then
        sc_lost := true;
      elsif sc = SC_WAIT then
        rescan();
      elsif sc = SC_REREAD_WAIT then
        sc := SC_REREAD;
      endif;
      undefine rowpar_out;
    elsif slot = 1 & sc_check then
      fl := seen_rd != rowpar_out;
      sc_check := false;
      if sc = SC_SCAN then
        flags[0] := fl;
      elsif sc = SC_WAIT & sc_lost then
        rescan();
      elsif sc = SC_WAIT then
        flags[1] := fl;
        if !flags[0] & !flags[1] then
          if seen_col_err then sc := SC_REPAIR; else sc := SC_IDLE; endif;
        else
          assert seen_col_err "row flagged with no column error (uncorrectable)";
          sc := SC_REREAD;
          if flags[0] then sc_row := 0; else sc_row := 1; endif;
        endif;
      elsif sc = SC_REREAD_WAIT then
        corr_data := seen_rd != fl;
        sc := SC_CORRECT;
      endif;
      undefine rowpar_out;
    endif;

    -- a group decision and its writes finish within six windows of the last lost result
    if sc = SC_IDLE | sc = SC_SCAN | sc_void then
      busy_cycles := 0;
    else
      busy_cycles := busy_cycles + 1;
      assert busy_cycles < 24 "scrubber stuck after a group check";
    endif;
    if wq_full then
      full_cycles := full_cycles + 1;
      assert full_cycles < 9 "write queue stays full";
    else
      full_cycles := 0;
    endif;

    slot := (slot + 1) % 4;
  end;
end;

invariant "column parity is the XOR of the rows except a pending error"
  colpar = ((truth[0] != truth[1]) != col_stray);

invariant "a row holds its last cell except a pending flip"
  forall r : row_t do mem[r] = (truth[r] != row_err[r]) endforall;
