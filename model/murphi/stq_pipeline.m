-- store queue pipeline, one rule firing per clk edge
--
-- The registers and tables are those of vpu_stq with NSQ entries, NLQ load rows,
-- one line and two elements a line (element k in beat k, one macro word per
-- beat). Address mismatch is left to stq_messages, and every load here matches
-- every store. Data are kept for one element (chosen at reset) and left
-- undefined elsewhere, so a wrong forward or a wrong drain word reads an
-- undefined value. Inputs from the issue control and the L1 are chosen freely
-- every cycle within their handshakes.
--
-- Two entries with two rows and every input free do not finish in five
-- minutes, so the Makefile runs three cut configurations: two entries with one
-- row, one entry with two rows, and two entries with two rows where the issue
-- control takes every load beat and sends store data at once, the L1 returns
-- a beat as soon as it can, and data are kept for element 1 only.
--
-- Deadlock is checked by a switch to stop mode, after which the issue control
-- and the L1 cooperate within a chosen L1 coupling. The states before the
-- switch are those of a free L1, which cover every coupled L1.

const
  NLINE : 1;
  NELEM : 2;
  NSQ   : 2;
  NLQ   : 2;
  NSEQ  : 2;
  NRF   : 2;

  -- restrictions for the run with two entries and two rows
  PROMPT_ISSUE  : 0;
  PROMPT_RETURN : 0;

  -- idle cycles (no transfer, release or pointer move) allowed while draining
  IDLE_LIMIT : 8;

  -- design choices; the negative runs change one at a time
  LOAD_READ_PRIORITY : 1;
  COMPARE_LIVE_ONLY  : 1;
  RELEASE_SEES_MATCH : 1;

type
  line_t : 0..NLINE-1;
  elem_t : 0..NELEM-1;
  sq_t   : 0..NSQ-1;
  lq_t   : 0..NLQ-1;
  sqp_t  : 0..2*NSQ-1;
  lqp_t  : 0..2*NLQ-1;
  val_t  : 0..1;
  seq_t  : 0..NSEQ-1;
  rf_t   : 0..NRF-1;
  rfn_t  : 0..NRF;
  icl_t  : 0..NLQ;
  icln_t : 0..NLQ+1;
  sqn_t  : 0..NSQ;
  lqn_t  : 0..NLQ;

  mask_t : array [elem_t] of boolean;

  sel_t : record
    hit   : boolean;
    entry : sq_t;
  end;

  beat_t : record
    valid : boolean;
    line  : line_t;
    beat  : elem_t;
    strb  : boolean;
    data  : val_t;
    seq   : seq_t;
  end;

  pend_t : record
    data : val_t;
    seq  : seq_t;
  end;

  l1_req_t : record
    line : line_t;
    data : val_t;
  end;

  -- allocation offers: 0 none, 1 and 2 loads to lines 0 and 1, 3 to 6 stores to
  -- line 1 (mask 00, 01, 10, 11), 7 to 12 stores to line 0 (other element
  -- masked off or on, tracked element off, on with data 0, on with data 1)
  offer_t : 0..12;

var
  track_elem : elem_t;
  stopping   : boolean;
  idle_count : 0..IDLE_LIMIT;

  -- store entries
  sq_line  : array [sq_t] of line_t;
  sq_mask  : array [sq_t] of mask_t;
  sq_seq   : array [sq_t] of seq_t;
  sq_live  : array [sq_t] of boolean;
  sq_word  : array [sq_t] of val_t;
  sq_tail  : sqp_t;
  sq_fill  : sqp_t;
  sq_done  : sqp_t;
  sq_head  : sqp_t;
  st_alloc_ready : boolean;
  done_valid : boolean;

  -- drain and the macro output
  dr_ptr   : sqp_t;
  dr_beat  : elem_t;
  m_drain  : boolean;
  m_val    : val_t;
  st_port  : beat_t;
  st_skid  : beat_t;

  -- load table
  lq_line   : array [lq_t] of line_t;
  lq_snap   : array [lq_t] of sqp_t;
  lq_dataok : array [lq_t] of boolean;
  lq_selv   : array [lq_t] of boolean;
  lq_sel    : array [lq_t] of array [elem_t] of sel_t;
  lq_ref    : array [lq_t] of array [sq_t] of boolean;
  lq_tail   : lqp_t;
  lq_req    : lqp_t;
  lq_acc    : lqp_t;
  lq_head   : lqp_t;
  lq_hbeat  : elem_t;
  ld_alloc_ready : boolean;

  -- compare pipeline
  c_valid  : boolean;
  c_slot   : lq_t;
  c_line   : line_t;
  m1_valid : boolean;
  m1_slot  : lq_t;
  m1_base  : sq_t;
  m1_hit   : array [sq_t] of boolean;

  -- request port, return FIFO, merge stage
  rq_valid : boolean;
  rq_line  : line_t;
  rf_data  : array [rf_t] of val_t;
  rf_head  : rf_t;
  rf_count : rfn_t;
  ld_ready : boolean;
  s2_valid : boolean;
  s2_data  : val_t;
  s2_fwd   : boolean;
  s2_beat  : elem_t;

  -- issue control
  ghost_mem     : val_t;
  ic_seq        : seq_t;
  ic_pend       : array [sq_t] of pend_t;
  ic_pend_head  : sq_t;
  ic_pend_count : sqn_t;
  ic_mid        : boolean;
  ic_load       : array [icl_t] of val_t;
  ic_load_head  : icl_t;
  ic_load_count : icln_t;
  ic_load_beat  : elem_t;

  -- L1
  l1_mode      : 0..2;
  l1_mem       : val_t;
  l1_req       : array [lq_t] of l1_req_t;
  l1_req_head  : lq_t;
  l1_req_count : lqn_t;
  l1_beat      : elem_t;
  l1_last_seq  : seq_t;
  l1_next_beat : elem_t;

-- pointer helpers

function sqp_inc(p : sqp_t) : sqp_t;
begin
  return (p + 1) % (2*NSQ);
end;

function lqp_inc(p : lqp_t) : lqp_t;
begin
  return (p + 1) % (2*NLQ);
end;

function sq_between(p : sqp_t; lo : sqp_t; hi : sqp_t) : boolean;
begin
  return (p + 2*NSQ - lo) % (2*NSQ) < (hi + 2*NSQ - lo) % (2*NSQ);
end;

-- entry index e holds data that are completely written
function entry_complete(e : sq_t) : boolean;
begin
  for p : sqp_t do
    if p % NSQ = e & sq_between(p, sq_head, sq_fill) then
      return true;
    endif;
  endfor;
  return false;
end;

function entry_used(e : sq_t) : boolean;
begin
  for p : sqp_t do
    if p % NSQ = e & sq_between(p, sq_head, sq_tail) then
      return true;
    endif;
  endfor;
  return false;
end;

function row_used(r : lq_t) : boolean;
begin
  return (r + NLQ - lq_head % NLQ) % NLQ < (lq_tail + 2*NLQ - lq_head) % (2*NLQ);
end;

-- macro output after a read of word {e, b}
procedure macro_read(e : sq_t; b : elem_t);
begin
  if b = track_elem & !isundefined(sq_word[e]) then
    m_val := sq_word[e];
  else
    undefine m_val;
  endif;
end;

procedure clear_beat(var x : beat_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.beat;
  undefine x.strb;
  undefine x.data;
  undefine x.seq;
end;

function quiescent() : boolean;
begin
  return sq_head = sq_tail & lq_head = lq_tail & !s2_valid & rf_count = 0 &
         ic_pend_count = 0 & ic_load_count = 0 & l1_req_count = 0 & !c_valid & !m1_valid &
         !rq_valid & !st_port.valid & !st_skid.valid & !m_drain;
end;

-- The wrap bit of every pointer into one queue flips together after every edge,
-- because only their order and index bits matter.

procedure canonicalize();
begin
  if sq_head >= NSQ then
    sq_head := sq_head - NSQ;
    sq_tail := (sq_tail + NSQ) % (2*NSQ);
    sq_fill := (sq_fill + NSQ) % (2*NSQ);
    sq_done := (sq_done + NSQ) % (2*NSQ);
    dr_ptr := (dr_ptr + NSQ) % (2*NSQ);
    for r : lq_t do
      if !isundefined(lq_snap[r]) then
        lq_snap[r] := (lq_snap[r] + NSQ) % (2*NSQ);
      endif;
    endfor;
  endif;
  if lq_head >= NLQ then
    lq_head := lq_head - NLQ;
    lq_tail := (lq_tail + NLQ) % (2*NLQ);
    lq_req := (lq_req + NLQ) % (2*NLQ);
    lq_acc := (lq_acc + NLQ) % (2*NLQ);
  endif;
end;

-- At most one store in flight carries the value 1, and it may be chosen only
-- while no 1 is left anywhere, memory included. The design never looks at data,
-- so a load that gets another version than the right one does so in a run where
-- one of the two is the marked store.
function marked_in_flight() : boolean;
begin
  if (!isundefined(l1_mem) & l1_mem = 1) | (!isundefined(ghost_mem) & ghost_mem = 1) | (!isundefined(m_val) & m_val = 1) | (!isundefined(st_port.data) & st_port.data = 1) | (!isundefined(st_skid.data) & st_skid.data = 1) | (!isundefined(s2_data) & s2_data = 1) then
    return true;
  endif;
  for e : sq_t do
    if (!isundefined(sq_word[e]) & sq_word[e] = 1) | (!isundefined(ic_pend[e].data) & ic_pend[e].data = 1) then
      return true;
    endif;
  endfor;
  for r : lq_t do
    if (!isundefined(l1_req[r].data) & l1_req[r].data = 1) then
      return true;
    endif;
  endfor;
  for i : rf_t do
    if (!isundefined(rf_data[i]) & rf_data[i] = 1) then
      return true;
    endif;
  endfor;
  for i : icl_t do
    if (!isundefined(ic_load[i]) & ic_load[i] = 1) then
      return true;
    endif;
  endfor;
  return false;
end;

-- reset

ruleset k : elem_t do
startstate "reset"
  track_elem := k;
  stopping := false;
  idle_count := 0;

  undefine sq_line;
  undefine sq_mask;
  undefine sq_seq;
  undefine sq_word;
  for e : sq_t do
    sq_live[e] := false;
  endfor;
  sq_tail := 0;
  sq_fill := 0;
  sq_done := 0;
  sq_head := 0;
  st_alloc_ready := true;
  done_valid := false;

  dr_ptr := 0;
  dr_beat := 0;
  m_drain := false;
  undefine m_val;
  clear_beat(st_port);
  clear_beat(st_skid);

  undefine lq_line;
  undefine lq_snap;
  undefine lq_sel;
  for r : lq_t do
    lq_dataok[r] := false;
    lq_selv[r] := false;
    for e : sq_t do
      lq_ref[r][e] := false;
    endfor;
  endfor;
  lq_tail := 0;
  lq_req := 0;
  lq_acc := 0;
  lq_head := 0;
  lq_hbeat := 0;
  ld_alloc_ready := true;

  c_valid := false;
  undefine c_slot;
  undefine c_line;
  m1_valid := false;
  undefine m1_slot;
  undefine m1_base;
  for e : sq_t do
    m1_hit[e] := false;
  endfor;

  rq_valid := false;
  undefine rq_line;
  undefine rf_data;
  rf_head := 0;
  rf_count := 0;
  ld_ready := true;
  s2_valid := false;
  undefine s2_data;
  s2_fwd := false;
  undefine s2_beat;

  ghost_mem := 0;
  ic_seq := 0;
  undefine ic_pend;
  ic_pend_head := 0;
  ic_pend_count := 0;
  ic_mid := false;
  undefine ic_load;
  ic_load_head := 0;
  ic_load_count := 0;
  ic_load_beat := 0;

  l1_mode := 0;
  l1_mem := 0;
  undefine l1_req;
  l1_req_head := 0;
  l1_req_count := 0;
  l1_beat := 0;
  l1_last_seq := NSEQ-1;
  l1_next_beat := 0;
end;
end;

-- From here on the issue control and the L1 cooperate, within the L1 coupling
-- chosen here, to show that every state drains. The states are those of a free
-- L1, a superset of what a coupled L1 reaches.
ruleset mode : 0..2 do
rule "stop issuing"
  !stopping
==>
  stopping := true;
  l1_mode := mode;
end;
end;

-- one clk edge

ruleset offer : offer_t; data_start : boolean; ldb_ready : boolean; req_ready_in : boolean;
        st_ready_in : boolean; ld_valid_in : boolean do
rule "clk"
  -- offers to a second line only where the model has one
  (NLINE = 2 | offer <= 1 | offer >= 7) &
  ((offer != 9 & offer != 12) | !marked_in_flight()) &
  (PROMPT_ISSUE = 0 | ((ldb_ready | !s2_valid) & (data_start | ic_mid | ic_pend_count = 0))) &
  (PROMPT_RETURN = 0 | ld_valid_in | l1_req_count = 0 | !ld_ready) &
  -- inputs that cannot matter in this state are held low
  (ic_pend_count > 0 & !ic_mid | !data_start) &
  (l1_req_count > 0 & ld_ready | !ld_valid_in) &
  (s2_valid | !ldb_ready) &
  (rq_valid | !req_ready_in) &
  (st_port.valid | !st_ready_in) &
  (!stopping | offer = 0) &
  (!stopping | ((ldb_ready | !s2_valid) & (data_start | ic_mid | ic_pend_count = 0) &
                (ld_valid_in | l1_req_count = 0 | !ld_ready) &
                (req_ready_in | !rq_valid) & (st_ready_in | !st_port.valid))) &
  !(stopping & quiescent())
==>
var
  kind      : 0..2;
  al        : line_t;
  am0       : boolean;
  am1       : boolean;
  ad        : val_t;
  req_ready : boolean;
  st_ready  : boolean;
  alloc_st  : boolean;
  alloc_ld  : boolean;
  data_valid : boolean;
  data_beat : elem_t;
  data_val  : val_t;
  fill_e    : sq_t;
  cmp_hit   : array [sq_t] of boolean;
  new_sel   : array [elem_t] of sel_t;
  younger_found : boolean;
  any_found : boolean;
  req_row   : lq_t;
  req_ok    : boolean;
  load_req  : boolean;
  req_take  : boolean;
  head_row  : lq_t;
  head_fwd  : boolean;
  s2_fwd_busy : boolean;
  load_read : boolean;
  head_move : boolean;
  ldb_take  : boolean;
  acc_row   : lq_t;
  cur_fill  : sqp_t;
  nx_ptr    : sqp_t;
  nx_beat   : elem_t;
  blocked_snap : boolean;
  drain_may_read : boolean;
  room_sure : boolean;
  st_depart : boolean;
  read_cur  : boolean;
  read_next : boolean;
  m_moves   : boolean;
  push      : beat_t;
  ref_any   : boolean;
  release   : boolean;
  drained_e : sq_t;
  rf_push   : boolean;
  l1_data   : val_t;
  old_port  : beat_t;
  old_rq_valid : boolean;
  old_rq_line : line_t;
  n_rf      : rfn_t;
  n_s2      : 0..1;
  n_sq      : 0..2*NSQ;
  n_lq      : 0..2*NLQ;
begin
  -- L1 couplings allowed by the interface
  req_ready := req_ready_in & !(l1_mode = 2 & st_port.valid);
  st_ready := st_ready_in & !(l1_mode = 1 & l1_req_count > 0);

  -- decode the offer
  kind := 0;
  al := 0;
  am0 := false;
  am1 := false;
  ad := 0;
  if offer = 1 | offer = 2 then
    kind := 2;
    al := (offer - 1) % NLINE;
  elsif offer >= 3 & offer <= 6 then
    kind := 1;
    al := NLINE - 1;
    am0 := (offer - 3) % 2 = 1;
    am1 := (offer - 3) / 2 = 1;
  elsif offer >= 7 then
    kind := 1;
    al := 0;
    -- element masks relative to the tracked element
    if track_elem = 0 then
      am1 := offer >= 10;
      am0 := (offer - 7) % 3 != 0;
    else
      am0 := offer >= 10;
      am1 := (offer - 7) % 3 != 0;
    endif;
    if (offer - 7) % 3 = 2 then
      ad := 1;
    endif;
  endif;

  alloc_st := kind = 1 & st_alloc_ready;
  alloc_ld := kind = 2 & ld_alloc_ready;

  -- store data from the issue control, beat 1 always on the cycle after beat 0
  data_valid := data_start | ic_mid;
  undefine data_beat;
  undefine data_val;
  if data_valid then
    if ic_mid then
      data_beat := 1;
    else
      data_beat := 0;
    endif;
    assert sq_fill != sq_tail "store data with no entry allocated";
    fill_e := sq_fill % NSQ;
    if data_beat = track_elem & sq_line[fill_e] = 0 & sq_mask[fill_e][track_elem] then
      data_val := ic_pend[ic_pend_head].data;
    endif;
  endif;

  ---------------------------------------------------------------- load side

  -- address compare on the entry state of this cycle
  for e : sq_t do
    cmp_hit[e] := c_valid & sq_live[e] & sq_line[e] = c_line;
    if c_valid & COMPARE_LIVE_ONLY = 0 & entry_used(e) & sq_line[e] = c_line then
      -- alternative: drained entries that are not yet released take part too
      cmp_hit[e] := true;
    endif;
  endfor;

  -- youngest older match per element, counted down from the load's store snapshot
  for k : elem_t do
    new_sel[k].hit := false;
    undefine new_sel[k].entry;
    if m1_valid then
      younger_found := false;
      any_found := false;
      for e : sq_t do
        if m1_hit[e] & sq_mask[e][k] = true then
          if e < m1_base then
            new_sel[k].hit := true;
            new_sel[k].entry := e;
            younger_found := true;
          elsif !younger_found then
            new_sel[k].hit := true;
            new_sel[k].entry := e;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- load request, in order, after every older store's data
  req_row := lq_req % NLQ;
  req_ok := lq_req != lq_tail & (lq_dataok[req_row] | sq_fill = lq_snap[req_row]);
  cur_fill := sq_fill;
  req_take := rq_valid & req_ready;
  load_req := req_ok & (!rq_valid | req_ready);

  -- merge: the macro read port serves the load beat first
  head_row := lq_head % NLQ;
  head_fwd := false;
  if rf_count > 0 then
    assert lq_head != lq_tail "load beat with no load awaiting it";
    assert lq_selv[head_row] "load beat before its forwarding selection";
    head_fwd := lq_sel[head_row][lq_hbeat].hit;
  endif;
  s2_fwd_busy := s2_valid & s2_fwd;
  load_read := rf_count > 0 & head_fwd & !s2_fwd_busy;
  ldb_take := s2_valid & ldb_ready;
  head_move := rf_count > 0 & (!s2_valid | ldb_take) & (!head_fwd | load_read);

  -- L1 return beat into the FIFO
  rf_push := ld_valid_in & ld_ready;
  undefine l1_data;
  if rf_push then
    if l1_req[l1_req_head].line = 0 & l1_beat = track_elem then
      l1_data := l1_req[l1_req_head].data;
    endif;
  endif;

  ---------------------------------------------------------------- store side

  if lq_acc != lq_tail then
    acc_row := lq_acc % NLQ;
    blocked_snap := true;
  else
    blocked_snap := false;
  endif;

  if dr_beat = 0 then
    nx_ptr := dr_ptr;
    nx_beat := 1;
  else
    nx_ptr := sqp_inc(dr_ptr);
    nx_beat := 0;
  endif;

  if LOAD_READ_PRIORITY = 1 then
    drain_may_read := !s2_fwd_busy & !(rf_count > 0 & head_fwd);
  else
    drain_may_read := !s2_fwd_busy;
  endif;
  room_sure := !(st_port.valid & st_skid.valid);
  st_depart := st_port.valid & st_ready;

  read_cur := false;
  read_next := false;
  if m_drain then
    if drain_may_read & room_sure & nx_ptr != sq_fill & !(blocked_snap & nx_ptr = lq_snap[acc_row]) then
      read_next := true;
    endif;
  else
    if drain_may_read & dr_ptr != sq_fill & !(blocked_snap & dr_ptr = lq_snap[acc_row]) then
      read_cur := true;
    endif;
  endif;
  if LOAD_READ_PRIORITY = 0 & (read_cur | read_next | m_drain) then
    -- alternative: a drain word in M is kept, and the load beat waits for the port
    load_read := false;
    head_move := rf_count > 0 & (!s2_valid | ldb_take) & !head_fwd;
  endif;
  m_moves := m_drain & (room_sure | st_depart);

  -- the beat that M holds goes to the port FIFO
  clear_beat(push);
  if m_moves then
    push.valid := true;
    push.line := sq_line[dr_ptr % NSQ];
    push.beat := dr_beat;
    push.strb := sq_mask[dr_ptr % NSQ][dr_beat];
    push.seq := sq_seq[dr_ptr % NSQ];
    if push.line = 0 & push.beat = track_elem & push.strb then
      push.data := m_val;
    endif;
  endif;

  -- release of a drained entry that no load holds
  ref_any := RELEASE_SEES_MATCH = 1 & m1_valid & m1_hit[sq_head % NSQ];
  for r : lq_t do
    if lq_ref[r][sq_head % NSQ] then
      ref_any := true;
    endif;
  endfor;
  release := sq_head != sq_done & !ref_any;

  ---------------------------------------------------------------- issue control checks

  if ldb_take then
    assert ic_load_count > 0 "load beat with no load outstanding";
    assert s2_beat = ic_load_beat "load beat order";
    if s2_beat = track_elem & !isundefined(ic_load[ic_load_head]) then
      if s2_fwd then
        assert m_val = ic_load[ic_load_head] "forwarded data differ from the youngest older store";
      else
        assert s2_data = ic_load[ic_load_head] "load data differ from memory";
      endif;
    endif;
  endif;

  ---------------------------------------------------------------- L1

  old_port := st_port;
  old_rq_valid := rq_valid;
  if rq_valid then
    old_rq_line := rq_line;
  else
    undefine old_rq_line;
  endif;

  if req_take then
    assert l1_req_count < NLQ "L1 got more requests than loads in flight";
    l1_req[(l1_req_head + l1_req_count) % NLQ].line := rq_line;
    if rq_line = 0 then
      l1_req[(l1_req_head + l1_req_count) % NLQ].data := l1_mem;
    else
      undefine l1_req[(l1_req_head + l1_req_count) % NLQ].data;
    endif;
  endif;
  if st_depart then
    if st_port.beat = 0 then
      assert l1_next_beat = 0 & st_port.seq = (l1_last_seq + 1) % NSEQ "store reached the L1 out of order";
      l1_last_seq := st_port.seq;
      l1_next_beat := 1;
    else
      assert l1_next_beat = 1 & st_port.seq = l1_last_seq "store beat 1 without its beat 0";
      l1_next_beat := 0;
    endif;
    if st_port.line = 0 & st_port.beat = track_elem & st_port.strb then
      l1_mem := st_port.data;
    endif;
  endif;
  if rf_push then
    if l1_beat = 1 then
      undefine l1_req[l1_req_head];
      l1_req_head := (l1_req_head + 1) % NLQ;
      l1_req_count := l1_req_count - 1;
      l1_beat := 0;
    else
      l1_beat := 1;
    endif;
  endif;
  if req_take then
    l1_req_count := l1_req_count + 1;
  endif;

  ---------------------------------------------------------------- register updates

  -- macro read (the read on the edge that writes a word returns the old word)
  if load_read then
    assert entry_complete(lq_sel[head_row][lq_hbeat].entry) "forwarding read of an entry without complete data";
    macro_read(lq_sel[head_row][lq_hbeat].entry, lq_hbeat);
  elsif read_cur | read_next then
    if read_cur then
      assert entry_complete(dr_ptr % NSQ) "drain read of an entry without complete data";
      macro_read(dr_ptr % NSQ, dr_beat);
    else
      assert entry_complete(nx_ptr % NSQ) "drain read of an entry without complete data";
      macro_read(nx_ptr % NSQ, nx_beat);
    endif;
  endif;

  -- drain pointer and M ownership
  if read_next then
    m_drain := true;
    dr_ptr := nx_ptr;
    dr_beat := nx_beat;
  elsif m_moves then
    m_drain := false;
    dr_ptr := nx_ptr;
    dr_beat := nx_beat;
  elsif read_cur then
    m_drain := true;
  elsif load_read then
    m_drain := false;
  endif;

  -- store port FIFO, port register first
  if st_depart then
    if st_port.beat = 1 then
      drained_e := sq_done % NSQ;
      sq_live[drained_e] := false;
      sq_done := sqp_inc(sq_done);
    endif;
    if st_skid.valid then
      st_port := st_skid;
      st_skid := push;
    else
      st_port := push;
    endif;
  else
    if !st_port.valid then
      st_port := push;
    elsif push.valid then
      assert !st_skid.valid "store beat pushed into a full port FIFO";
      st_skid := push;
    endif;
  endif;
  if old_port.valid & !st_ready then
    assert st_port = old_port "st_valid or payload changed before the transfer";
  endif;

  -- store data into the macros and completion
  done_valid := false;
  if data_valid then
    if !isundefined(data_val) then
      sq_word[fill_e] := data_val;
    endif;
    if data_beat = 0 then
      ic_mid := true;
    else
      done_valid := true;
      assert sq_seq[fill_e] = ic_pend[ic_pend_head].seq "store done for another store";
      ic_mid := false;
      undefine ic_pend[ic_pend_head];
      ic_pend_head := (ic_pend_head + 1) % NSQ;
      ic_pend_count := ic_pend_count - 1;
      sq_fill := sqp_inc(sq_fill);
    endif;
  endif;

  -- release
  if release then
    undefine sq_line[sq_head % NSQ];
    undefine sq_mask[sq_head % NSQ];
    undefine sq_seq[sq_head % NSQ];
    undefine sq_word[sq_head % NSQ];
    sq_head := sqp_inc(sq_head);
  endif;

  -- load rows: data flags, selection, request
  for r : lq_t do
    if row_used(r) & !isundefined(lq_snap[r]) then
      if lq_snap[r] = cur_fill then
        lq_dataok[r] := true;
      endif;
    endif;
  endfor;
  if m1_valid then
    lq_sel[m1_slot] := new_sel;
    lq_selv[m1_slot] := true;
    lq_ref[m1_slot] := m1_hit;
  endif;
  if req_take then
    -- the snapshot and data flag are not read once the request is accepted
    undefine lq_snap[lq_acc % NLQ];
    lq_dataok[lq_acc % NLQ] := false;
    lq_acc := lqp_inc(lq_acc);
  endif;
  if load_req then
    rq_valid := true;
    rq_line := lq_line[req_row];
    lq_req := lqp_inc(lq_req);
  elsif req_take then
    rq_valid := false;
    undefine rq_line;
  endif;
  if old_rq_valid & !req_ready then
    assert rq_valid & rq_line = old_rq_line "ld_req_valid or address changed before the transfer";
  endif;

  -- merge stage and ldb
  if ldb_take then
    if s2_beat = 1 then
      undefine ic_load[ic_load_head];
      ic_load_head := (ic_load_head + 1) % (NLQ+1);
      ic_load_count := ic_load_count - 1;
      ic_load_beat := 0;
    else
      ic_load_beat := 1;
    endif;
  endif;
  if head_move then
    s2_valid := true;
    if isundefined(rf_data[rf_head]) then
      undefine s2_data;
    else
      s2_data := rf_data[rf_head];
    endif;
    s2_fwd := head_fwd;
    s2_beat := lq_hbeat;
    undefine rf_data[rf_head];
    rf_head := (rf_head + 1) % NRF;
    rf_count := rf_count - 1;
    if lq_hbeat = 1 then
      -- row freed once its last beat has been read
      lq_dataok[head_row] := false;
      lq_selv[head_row] := false;
      undefine lq_sel[head_row];
      undefine lq_line[head_row];
      undefine lq_snap[head_row];
      for e : sq_t do
        lq_ref[head_row][e] := false;
      endfor;
      lq_head := lqp_inc(lq_head);
      lq_hbeat := 0;
    else
      lq_hbeat := 1;
    endif;
  elsif ldb_take then
    s2_valid := false;
    undefine s2_data;
    s2_fwd := false;
    undefine s2_beat;
  endif;
  if rf_push then
    assert rf_count < NRF "return FIFO overflow";
    if isundefined(l1_data) then
      undefine rf_data[(rf_head + rf_count) % NRF];
    else
      rf_data[(rf_head + rf_count) % NRF] := l1_data;
    endif;
    rf_count := rf_count + 1;
  endif;

  -- compare pipeline
  m1_valid := c_valid;
  if c_valid then
    m1_slot := c_slot;
    m1_base := lq_snap[c_slot] % NSQ;
    m1_hit := cmp_hit;
  else
    undefine m1_slot;
    undefine m1_base;
    for e : sq_t do
      m1_hit[e] := false;
    endfor;
  endif;
  c_valid := alloc_ld;
  undefine c_slot;
  undefine c_line;

  -- allocation
  if alloc_st then
    sq_line[sq_tail % NSQ] := al;
    sq_mask[sq_tail % NSQ][0] := am0;
    sq_mask[sq_tail % NSQ][1] := am1;
    sq_seq[sq_tail % NSQ] := ic_seq;
    sq_live[sq_tail % NSQ] := true;
    undefine sq_word[sq_tail % NSQ];
    sq_tail := sqp_inc(sq_tail);

    ic_pend[(ic_pend_head + ic_pend_count) % NSQ].seq := ic_seq;
    if al = 0 & ((track_elem = 0 & am0) | (track_elem = 1 & am1)) then
      ghost_mem := ad;
      ic_pend[(ic_pend_head + ic_pend_count) % NSQ].data := ad;
    else
      undefine ic_pend[(ic_pend_head + ic_pend_count) % NSQ].data;
    endif;
    ic_pend_count := ic_pend_count + 1;
    ic_seq := (ic_seq + 1) % NSEQ;
  endif;
  if alloc_ld then
    lq_line[lq_tail % NLQ] := al;
    lq_snap[lq_tail % NLQ] := sq_tail;
    lq_dataok[lq_tail % NLQ] := false;
    c_slot := lq_tail % NLQ;
    c_line := al;
    lq_tail := lqp_inc(lq_tail);

    if al = 0 then
      ic_load[(ic_load_head + ic_load_count) % (NLQ+1)] := ghost_mem;
    else
      undefine ic_load[(ic_load_head + ic_load_count) % (NLQ+1)];
    endif;
    ic_load_count := ic_load_count + 1;
  endif;

  -- ready registers from the counts after this edge
  n_sq := (sq_tail + 2*NSQ - sq_head) % (2*NSQ);
  n_lq := (lq_tail + 2*NLQ - lq_head) % (2*NLQ);
  st_alloc_ready := n_sq < NSQ;
  ld_alloc_ready := n_lq < NLQ;
  n_rf := rf_count;
  if s2_valid then
    n_s2 := 1;
  else
    n_s2 := 0;
  endif;
  if LOAD_READ_PRIORITY = 1 then
    ld_ready := n_rf + n_s2 < NRF + 1;
  else
    -- the alternative cannot count on the head leaving, so it needs a free slot
    ld_ready := n_rf < NRF;
  endif;

  -- drain watchdog; stop mode has finitely many transfers, so a livelock runs into the limit
  if stopping then
    if data_valid | req_take | rf_push | ldb_take | st_depart | release | head_move | load_req | m_moves then
      idle_count := 0;
    else
      assert idle_count < IDLE_LIMIT "unit does not drain with a cooperative issue control and L1";
      idle_count := idle_count + 1;
    endif;
  endif;

  -- the macro output matters only while a drain beat or a forwarded beat waits on it
  if !m_drain & !(s2_valid & s2_fwd) then
    undefine m_val;
  endif;

  canonicalize();
end;
end;

invariant "L1 holds the reference memory once the queue is empty"
  (sq_head = sq_tail & ic_pend_count = 0) -> l1_mem = ghost_mem;
