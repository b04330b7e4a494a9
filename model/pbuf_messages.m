-- Messages between the top and one Ahvaz-PBUF partition

-- The top's scheduler and scrubber send the partition commands one cycle ahead
-- of the operation, as the partition ports define them. The partition asserts
-- on every command that its state does not expect. Column parity is left to
-- the pipeline model, so the scrubber's decision at the end of a group is free
-- here, and no bit is ever flipped: a correction must rewrite a row with the
-- value that the row already holds. The egress consumer may stall in any cycle,
-- and cmd_hold then keeps its cell and drops a scrub result.

const
  QDEPTH : 2;
  -- 0: cancel on a commit after the re-read, 1: on a cmd_write after the
  -- re-read, 2: on a cmd_write after the scrub read that flagged the row
  CANCEL_RULE : 2;
  STALL_FOR_CORRECT : true;
  -- false: a scrub or re-read result dropped by cmd_hold goes unnoticed,
  -- true: the scrubber scans the group again or repeats the re-read
  DROP_RESCAN : true;

type
  row_t : 0..1;
  slot_t : 0..3;
  qindex_t : 0..QDEPTH-1;
  qcount_t : 0..QDEPTH;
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
  content_t : enum { RD_NONE, RD_EGRESS, RD_SCRUB };
  scrub_t : enum { SC_IDLE, SC_SCAN, SC_WAIT, SC_REPAIR, SC_REREAD, SC_REREAD_WAIT, SC_CORRECT };

var
  slot : slot_t;
  part : 0..3;

  -- partition
  op : command_t;
  op_repair : boolean;
  hold_q : boolean;
  stg_count : 0..2;
  stg : array [0..1] of boolean;
  qcount : qcount_t;
  queue : array [qindex_t] of entry_t;
  wp_active : boolean;
  wp_from_queue : boolean;
  wp_addr : row_t;
  wp_new : boolean;
  wp_new_addr : row_t;
  mem : array [row_t] of boolean;
  pending_kind : kind_t;
  pending_addr : row_t;
  rd_data : boolean;
  rd_content : content_t;
  wq_full : boolean;
  word_valid : boolean;

  -- top: ingress and write issue
  beat : 0..3;
  cell_addr : row_t;
  cell_data : boolean;
  ingress_valid : boolean;
  ingress_reg : boolean;
  stage_valid : boolean;
  stage_reg : boolean;
  commit_valid : boolean;
  commit_addr : row_t;
  commit_data : boolean;
  issued : array [row_t] of boolean;

  -- top: egress
  egress_busy : boolean;
  egress_expect : boolean;
  hold_now : boolean;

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

procedure queue_push(a : row_t; d : boolean; o : qcount_t);
begin
  assert qcount < QDEPTH "cmd_correct with the write queue full";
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
  assert stg_count > 0 "cmd_write with no beat staged by its slot 1";
  if stg_count = 2 then
    stg[0] := stg[1];
  else
    undefine stg[0];
  endif;
  undefine stg[1];
  stg_count := stg_count - 1;
end;

procedure land(a : row_t; d : boolean; o : qcount_t);
begin
  assert o = 0 "write lands out of commit order";
  mem[a] := d;
  for i : qindex_t do
    if i < qcount then
      queue[i].ord := queue[i].ord - 1;
    endif;
  endfor;
end;

-- a read result entering rd_data at the end of this cycle
procedure load(d : boolean; c : content_t);
begin
  if hold_q then
    assert c = RD_SCRUB & DROP_RESCAN "read result dropped by cmd_hold";
    sc_void := true;
  else
    assert rd_content != RD_EGRESS "egress cell overwritten before the top took it";
    rd_data := d;
    rd_content := c;
  endif;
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

ruleset p : 0..1 do
startstate "after the zero sweep"
begin
  slot := 0;
  part := 3 * p;
  op.kind := K_NONE; undefine op.addr; undefine op.data;
  op_repair := false; hold_q := false;
  stg_count := 0; undefine stg;
  qcount := 0; undefine queue;
  wp_active := false; undefine wp_from_queue; undefine wp_addr; wp_new := false; undefine wp_new_addr;
  for r : row_t do mem[r] := false; issued[r] := false; flags[r] := false; touched[r] := false; endfor;
  pending_kind := K_NONE; undefine pending_addr;
  undefine rd_data; rd_content := RD_NONE;
  wq_full := false; word_valid := false;
  beat := 0; undefine cell_addr; undefine cell_data;
  ingress_valid := false; undefine ingress_reg; stage_valid := false; undefine stage_reg;
  commit_valid := false; undefine commit_addr; undefine commit_data;
  egress_busy := false; undefine egress_expect; hold_now := false;
  sc := SC_IDLE; undefine sc_row; sc_check := false; sc_void := false; sc_lost := false; undefine corr_data;
  busy_cycles := 0; full_cycles := 0;
end;
end;

ruleset take_beat : boolean; beat_addr : row_t; beat_data : boolean; read_choice : 0..2;
        scrub_go : boolean; stall : boolean; outcome : 0..3 do
  rule "cycle"
    (take_beat | (!beat_data & beat_addr = 0))
    & (!take_beat | beat = part | !beat_data)
    & (!take_beat | beat = 0 | beat_addr = 0)
    & (slot = 1 | read_choice = 0)
    & (slot = 2 | !scrub_go)
    & !(stall & slot = 0 & rd_content = RD_EGRESS & !hold_now)
    & (stall & (slot = 3 & egress_busy | rd_content = RD_EGRESS) | !stall)
    & (slot = 1 & sc = SC_WAIT & sc_check & !sc_void & !sc_lost | outcome = 0)
  ==>
  var
    drive : command_t;
    drive_repair : boolean;
    drive_stage : boolean;
    drive_hold : boolean;
    seen_full : boolean;
    seen_rd : boolean;
    in_ready : boolean;
    new_ingress : boolean;
    data : boolean;
    ord : qcount_t;
  begin
    seen_full := wq_full;
    if slot = 1 & sc_check & !sc_void then seen_rd := rd_data; else undefine seen_rd; endif;

    -- top: egress consumer takes a cell in rd_data unless it stalls
    if rd_content = RD_EGRESS & !stall then
      assert rd_data = egress_expect "egress read returns a cell older than its cmd_write";
      rd_content := RD_NONE;
      egress_busy := false; undefine egress_expect;
    endif;

    -- top drives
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
        if touched[sc_row] then
          next_flagged();
        elsif !seen_full then
          drive.kind := K_CORRECT; drive.addr := sc_row; drive.data := corr_data;
          next_flagged();
        endif;
      endif;
    case 1:
      if read_choice != 0 & !egress_busy then
        drive.kind := K_READ; drive.addr := read_choice - 1;
        egress_busy := true;
        -- a cmd_write driven in slot 3 lands in slot 1, ahead of this read
        egress_expect := issued[drive.addr];
      endif;
      if sc = SC_REPAIR then
        drive_repair := true;
        sc := SC_IDLE;
      endif;
    case 2:
      if !hold_now & rd_content != RD_EGRESS then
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
      endif;
    endswitch;

    -- cmd_hold keeps an egress cell that the consumer cannot take
    drive_hold := stall & (slot = 3 & egress_busy | slot = 0 & rd_content = RD_EGRESS);

    -- partition operation of this cycle
    switch slot
    case 0:
      if pending_kind = K_SCRUB | pending_kind = K_REREAD then
        load(forward(pending_addr, mem[pending_addr]), RD_SCRUB);
        if pending_kind = K_SCRUB & pending_addr = 1 then word_valid := true; endif;
      endif;
      pending_kind := K_NONE; undefine pending_addr;
      if op.kind = K_WRITE | qcount > 0 then
        wp_active := true;
        wp_from_queue := qcount > 0;
        if qcount > 0 then wp_addr := queue[0].addr; else wp_addr := op.addr; endif;
        wp_new := op.kind = K_WRITE;
        if wp_new then wp_new_addr := op.addr; endif;
      endif;
    case 1:
      if op.kind = K_CORRECT then
        assert op.data = mem[op.addr] "correction overwrites a different cell";
        mem[op.addr] := op.data;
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
      wq_full := qcount = QDEPTH;
      if rd_content = RD_SCRUB then rd_content := RD_NONE; endif;
    case 2:
      if op.kind = K_READ then
        pending_kind := K_READ; pending_addr := op.addr;
      endif;
      if op_repair then
        assert word_valid "cmd_repair without a checked group";
      endif;
    case 3:
      if pending_kind = K_READ then
        load(forward(pending_addr, mem[pending_addr]), RD_EGRESS);
      endif;
      pending_kind := K_NONE; undefine pending_addr;
      if op.kind = K_SCRUB | op.kind = K_REREAD then
        pending_kind := op.kind; pending_addr := op.addr;
      endif;
    endswitch;

    -- partition command capture
    assert !(drive_stage & drive.kind = K_CORRECT) "cmd_stage and cmd_correct share wr_data";
    assert !(drive.kind = K_CORRECT & seen_full) "cmd_correct while wq_full";
    op := drive;
    op_repair := drive_repair;
    hold_q := drive_hold;
    hold_now := drive_hold;
    if drive.kind = K_SCRUB & drive.addr = 0 then word_valid := false; endif;
    if drive_stage then
      assert stg_count < 2 "cmd_stage with both staging registers full";
      stg[stg_count] := stage_reg;
      stg_count := stg_count + 1;
    endif;

    -- top: write issue
    if drive.kind = K_WRITE then
      issued[commit_addr] := commit_data;
      commit_valid := false; undefine commit_addr; undefine commit_data;
      if CANCEL_RULE != 0 then touched[drive.addr] := true; endif;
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

    -- top: scrub and re-read results; the decision at a group end is free here
    -- A lost result makes the group void, and a lost re-read is repeated.
    if slot = 1 & sc_check & sc_void then
      sc_check := false;
      sc_void := false;
      if sc = SC_SCAN then
        sc_lost := true;
      elsif sc = SC_WAIT then
        sc := SC_IDLE;
        sc_lost := false;
      elsif sc = SC_REREAD_WAIT then
        sc := SC_REREAD;
      endif;
    elsif slot = 1 & sc_check then
      sc_check := false;
      if sc = SC_WAIT & sc_lost then
        sc := SC_IDLE;
        sc_lost := false;
      elsif sc = SC_WAIT then
        switch outcome
        case 0:
          sc := SC_IDLE;
        case 1:
          sc := SC_REPAIR;
        else
          flags[outcome - 2] := true;
          sc := SC_REREAD; sc_row := outcome - 2;
        endswitch;
      elsif sc = SC_REREAD_WAIT then
        corr_data := seen_rd;
        sc := SC_CORRECT;
      endif;
    endif;

    -- a group decision and its writes finish within six windows of the last lost result
    -- Cycles with an egress cell waiting in rd_data do not count, because scrub reads
    -- wait for egress, which may stall for as long as the consumer likes.
    if sc = SC_IDLE | sc = SC_SCAN | sc_void then
      busy_cycles := 0;
    elsif rd_content != RD_EGRESS then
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
