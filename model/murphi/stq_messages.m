-- store queue, issue control and L1 as atomic message exchanges
--
-- Each rule is one transfer or one internal decision of the store queue. The
-- receiver of a transfer asserts that its own state expects it. Element k of a
-- line travels in beat k.
--
-- Data are kept for one location only (line, element), chosen at reset. Every
-- other datum is left undefined, so forwarding a store to the wrong load reads
-- an undefined value, which the verifier reports as an error.

const
  NLINE : 2;
  NELEM : 2;
  NSQ   : 2;
  NLQ   : 2;
  NSEQ  : 2;

  -- design rules; the negative runs clear one at a time
  COMPARE_BEFORE_REQUEST  : 1;
  REQUEST_WAITS_FOR_DATA  : 1;
  STORE_WAITS_FOR_REQUEST : 1;
  RELEASE_WAITS_FOR_LOADS : 1;

  -- L1 assumption: a request returns the line as it stood at acceptance
  L1_READS_AT_ACCEPT : 1;

type
  line_t  : 0..NLINE-1;
  elem_t  : 0..NELEM-1;
  sq_t    : 0..NSQ-1;
  lq_t    : 0..NLQ-1;
  sqn_t   : 0..NSQ;
  lqn_t   : 0..NLQ;
  icl_t   : 0..NLQ;
  icln_t  : 0..NLQ+1;
  val_t   : 0..1;
  seq_t   : 0..NSEQ-1;

  entry_state_t : enum { E_FREE, E_ALLOC, E_BEAT0, E_FULL, E_SENT0, E_DRAINED };
  load_state_t  : enum { L_FREE, L_WAIT, L_REQUESTED };

  mask_t      : array [elem_t] of boolean;

  entry_t : record
    state : entry_state_t;
    line  : line_t;
    mask  : mask_t;
    data  : val_t;
    seq   : seq_t;
  end;

  sel_t : record
    hit   : boolean;
    entry : sq_t;
  end;

  load_t : record
    state    : load_state_t;
    compared : boolean;
    line     : line_t;
    older    : array [sq_t] of boolean;
    sel      : array [elem_t] of sel_t;
    beat     : elem_t;
  end;

  pending_store_t : record
    data : val_t;
    seq  : seq_t;
  end;

  l1_request_t : record
    line : line_t;
    data : val_t;
  end;

var
  -- the tracked location
  track_line    : line_t;
  track_elem    : elem_t;

  -- issue control and the reference memory in acceptance order
  ghost_mem     : val_t;
  ic_seq        : seq_t;
  ic_pend       : array [sq_t] of pending_store_t;
  ic_pend_head  : sq_t;
  ic_pend_count : sqn_t;
  ic_pend_beat  : elem_t;
  -- one more than the queue: a row is freed while its last beat waits for the register file
  ic_load       : array [icl_t] of val_t;
  ic_load_head  : icl_t;
  ic_load_count : icln_t;
  ic_load_beat  : elem_t;

  -- store queue
  sq        : array [sq_t] of entry_t;
  sq_head   : sq_t;
  sq_count  : sqn_t;
  lq        : array [lq_t] of load_t;
  lq_head   : lq_t;
  lq_count  : lqn_t;
  ldb_valid : boolean;
  ldb_beat  : elem_t;
  ldb_value : val_t;

  -- L1
  l1_mode      : 0..1;
  l1_mem       : val_t;
  l1_req       : array [lq_t] of l1_request_t;
  l1_req_head  : lq_t;
  l1_req_count : lqn_t;
  l1_req_beat  : elem_t;
  l1_last_seq  : seq_t;
  l1_next_beat : elem_t;

-- age helpers

function sq_age(e : sq_t) : sqn_t;
begin
  return (e - sq_head + NSQ) % NSQ;
end;

function sq_used(e : sq_t) : boolean;
begin
  return sq_age(e) < sq_count;
end;

function live(e : sq_t) : boolean;
begin
  return sq_used(e) & sq[e].state != E_DRAINED;
end;

function awaiting_data(e : sq_t) : boolean;
begin
  return sq_used(e) & (sq[e].state = E_ALLOC | sq[e].state = E_BEAT0);
end;

function tracked(l : line_t; k : elem_t) : boolean;
begin
  return l = track_line & k = track_elem;
end;

function lq_age(r : lq_t) : lqn_t;
begin
  return (r - lq_head + NLQ) % NLQ;
end;

function lq_used(r : lq_t) : boolean;
begin
  return lq_age(r) < lq_count;
end;

-- oldest entry in a state of the given class, NSQ if none

function fill_entry() : sqn_t;
var found : sqn_t;
begin
  found := NSQ;
  for k := NSQ-1 to 0 by -1 do
    if k < sq_count & awaiting_data((sq_head + k) % NSQ) then
      found := (sq_head + k) % NSQ;
    endif;
  endfor;
  return found;
end;

function drain_entry() : sqn_t;
var found : sqn_t;
begin
  found := NSQ;
  for k := NSQ-1 to 0 by -1 do
    if k < sq_count & sq[(sq_head + k) % NSQ].state != E_DRAINED then
      found := (sq_head + k) % NSQ;
    endif;
  endfor;
  return found;
end;

function oldest_waiting_load() : lqn_t;
var found : lqn_t;
begin
  found := NLQ;
  for k := NLQ-1 to 0 by -1 do
    if k < lq_count & lq[(lq_head + k) % NLQ].state = L_WAIT then
      found := (lq_head + k) % NLQ;
    endif;
  endfor;
  return found;
end;

procedure clear_entry(var x : entry_t);
begin
  x.state := E_FREE;
  undefine x.line;
  undefine x.mask;
  undefine x.data;
  undefine x.seq;
end;

procedure clear_load(var x : load_t);
begin
  x.state := L_FREE;
  x.compared := false;
  undefine x.line;
  for e : sq_t do
    x.older[e] := false;
  endfor;
  undefine x.sel;
  x.beat := 0;
end;

-- Nothing depends on where a queue starts in its array, so every queue is
-- rotated to start at 0 after each rule.
procedure canonicalize();
var
  sq_old    : array [sq_t] of entry_t;
  lq_old    : array [lq_t] of load_t;
  older_old : array [sq_t] of boolean;
  pend_old  : array [sq_t] of pending_store_t;
  load_old  : array [icl_t] of val_t;
  req_old   : array [lq_t] of l1_request_t;
begin
  if sq_head != 0 then
    sq_old := sq;
    for e : sq_t do
      sq[e] := sq_old[(e + sq_head) % NSQ];
    endfor;
    for r : lq_t do
      older_old := lq[r].older;
      for e : sq_t do
        lq[r].older[e] := older_old[(e + sq_head) % NSQ];
      endfor;
      if lq[r].compared then
        for k : elem_t do
          if lq[r].sel[k].hit then
            lq[r].sel[k].entry := (lq[r].sel[k].entry + NSQ - sq_head) % NSQ;
          endif;
        endfor;
      endif;
    endfor;
    sq_head := 0;
  endif;
  if lq_head != 0 then
    lq_old := lq;
    for r : lq_t do
      lq[r] := lq_old[(r + lq_head) % NLQ];
    endfor;
    lq_head := 0;
  endif;
  if ic_pend_head != 0 then
    pend_old := ic_pend;
    for e : sq_t do
      ic_pend[e] := pend_old[(e + ic_pend_head) % NSQ];
    endfor;
    ic_pend_head := 0;
  endif;
  if ic_load_head != 0 then
    load_old := ic_load;
    for i : icl_t do
      if isundefined(load_old[(i + ic_load_head) % (NLQ+1)]) then
        undefine ic_load[i];
      else
        ic_load[i] := load_old[(i + ic_load_head) % (NLQ+1)];
      endif;
    endfor;
    ic_load_head := 0;
  endif;
  if l1_req_head != 0 then
    req_old := l1_req;
    for r : lq_t do
      l1_req[r] := req_old[(r + l1_req_head) % NLQ];
    endfor;
    l1_req_head := 0;
  endif;
end;

-- reset

-- the two lines are alike, so line 0 is tracked and only the element varies
ruleset mode : 0..1; k : elem_t do
startstate "reset"
  track_line := 0;
  track_elem := k;
  ghost_mem := 0;
  l1_mem := 0;
  ic_seq := 0;
  undefine ic_pend;
  ic_pend_head := 0;
  ic_pend_count := 0;
  ic_pend_beat := 0;
  undefine ic_load;
  ic_load_head := 0;
  ic_load_count := 0;
  ic_load_beat := 0;
  for e : sq_t do
    clear_entry(sq[e]);
  endfor;
  sq_head := 0;
  sq_count := 0;
  for r : lq_t do
    clear_load(lq[r]);
  endfor;
  lq_head := 0;
  lq_count := 0;
  ldb_valid := false;
  undefine ldb_beat;
  undefine ldb_value;
  l1_mode := mode;
  undefine l1_req;
  l1_req_head := 0;
  l1_req_count := 0;
  l1_req_beat := 0;
  l1_last_seq := NSEQ-1;
  l1_next_beat := 0;
end;
end;

-- issue control: store allocation

ruleset l : line_t; m0 : boolean; m1 : boolean; d : val_t do
rule "store allocation"
  sq_count < NSQ & (d = 0 | (l = track_line & ((track_elem = 0 & m0) | (track_elem = 1 & m1))))
==>
var e : sq_t;
    m : mask_t;
begin
  m[0] := m0;
  m[1] := m1;

  -- reference memory takes the store at acceptance
  ic_pend[(ic_pend_head + ic_pend_count) % NSQ].seq := ic_seq;
  if tracked(l, track_elem) & m[track_elem] then
    ghost_mem := d;
    ic_pend[(ic_pend_head + ic_pend_count) % NSQ].data := d;
  else
    undefine ic_pend[(ic_pend_head + ic_pend_count) % NSQ].data;
  endif;
  ic_pend_count := ic_pend_count + 1;

  -- store queue
  e := (sq_head + sq_count) % NSQ;
  sq[e].state := E_ALLOC;
  sq[e].line := l;
  sq[e].mask := m;
  sq[e].seq := ic_seq;
  sq_count := sq_count + 1;

  ic_seq := (ic_seq + 1) % NSEQ;

  canonicalize();
end;
end;

-- issue control: store data beat

rule "store data"
  ic_pend_count > 0
==>
var f : sqn_t;
    b : elem_t;
begin
  b := ic_pend_beat;
  f := fill_entry();
  assert f < NSQ "store data with no entry awaiting data";
  assert (b = 0 & sq[f].state = E_ALLOC) | (b = 1 & sq[f].state = E_BEAT0) "store data beat out of order";

  if tracked(sq[f].line, b) & sq[f].mask[b] then
    sq[f].data := ic_pend[ic_pend_head].data;
  endif;
  if b = 0 then
    sq[f].state := E_BEAT0;
    ic_pend_beat := 1;
  else
    -- completion of the store
    sq[f].state := E_FULL;
    assert sq[f].seq = ic_pend[ic_pend_head].seq "store done for another store";
    undefine ic_pend[ic_pend_head];
    ic_pend_head := (ic_pend_head + 1) % NSQ;
    ic_pend_count := ic_pend_count - 1;
    ic_pend_beat := 0;
  endif;

  canonicalize();
end;

-- issue control: load allocation

ruleset l : line_t do
rule "load allocation"
  lq_count < NLQ
==>
var r : lq_t;
begin
  if l = track_line then
    ic_load[(ic_load_head + ic_load_count) % (NLQ+1)] := ghost_mem;
  endif;
  ic_load_count := ic_load_count + 1;

  r := (lq_head + lq_count) % NLQ;
  lq[r].state := L_WAIT;
  lq[r].compared := false;
  lq[r].line := l;
  for e : sq_t do
    lq[r].older[e] := sq_used(e);
  endfor;
  lq[r].beat := 0;
  lq_count := lq_count + 1;

  canonicalize();
end;
end;

-- store queue: forwarding selection, youngest older live store per element

function compare_ok(r : lq_t) : boolean;
begin
  return lq_used(r) & !lq[r].compared & lq[r].state != L_FREE;
end;

function candidate(r : lq_t; e : sq_t) : boolean;
begin
  return lq[r].older[e] & live(e) & sq[e].line = lq[r].line;
end;

-- a load holds every entry that one of its elements forwards from
function referenced(e : sq_t) : boolean;
begin
  for r : lq_t do
    if lq_used(r) & lq[r].compared then
      for k : elem_t do
        if lq[r].sel[k].hit then
          if lq[r].sel[k].entry = e then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

ruleset r : lq_t do
rule "load compare"
  compare_ok(r)
==>
var hit : boolean;
begin
  for k : elem_t do
    lq[r].sel[k].hit := false;
    undefine lq[r].sel[k].entry;
    for a := 0 to NSQ-1 do
      if a < sq_count then
        hit := candidate(r, (sq_head + a) % NSQ) & sq[(sq_head + a) % NSQ].mask[k];
        if hit then
          lq[r].sel[k].hit := true;
          lq[r].sel[k].entry := (sq_head + a) % NSQ;
        endif;
      endif;
    endfor;
  endfor;
  lq[r].compared := true;

  canonicalize();
end;
end;

-- store queue to L1: load request, in order

function request_ok(r : lq_t) : boolean;
begin
  if COMPARE_BEFORE_REQUEST = 1 & !lq[r].compared then
    return false;
  endif;
  if REQUEST_WAITS_FOR_DATA = 1 then
    for e : sq_t do
      if lq[r].older[e] & awaiting_data(e) then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

rule "load request"
  oldest_waiting_load() < NLQ & request_ok(oldest_waiting_load())
==>
var r : lq_t;
begin
  r := oldest_waiting_load();
  l1_req[(l1_req_head + l1_req_count) % NLQ].line := lq[r].line;
  if L1_READS_AT_ACCEPT = 1 & lq[r].line = track_line then
    l1_req[(l1_req_head + l1_req_count) % NLQ].data := l1_mem;
  else
    undefine l1_req[(l1_req_head + l1_req_count) % NLQ].data;
  endif;
  l1_req_count := l1_req_count + 1;
  lq[r].state := L_REQUESTED;

  canonicalize();
end;

-- store queue to L1: store beat, in order

function store_ok(d : sq_t) : boolean;
begin
  if sq[d].state != E_FULL & sq[d].state != E_SENT0 then
    return false;
  endif;
  if STORE_WAITS_FOR_REQUEST = 1 then
    for r : lq_t do
      if lq_used(r) & lq[r].state = L_WAIT & !lq[r].older[d] then
        return false;
      endif;
    endfor;
  endif;

  -- an L1 in mode 1 holds st_ready low while it owes load beats
  if l1_mode = 1 & l1_req_count > 0 then
    return false;
  endif;
  return true;
end;

rule "store beat"
  drain_entry() < NSQ & store_ok(drain_entry())
==>
var d : sq_t;
    b : elem_t;
begin
  d := drain_entry();
  if sq[d].state = E_FULL then
    b := 0;
  else
    b := 1;
  endif;

  -- L1 checks the store order
  if b = 0 then
    assert l1_next_beat = 0 & sq[d].seq = (l1_last_seq + 1) % NSEQ "store reached the L1 out of order";
    l1_last_seq := sq[d].seq;
    l1_next_beat := 1;
  else
    assert l1_next_beat = 1 & sq[d].seq = l1_last_seq "store beat 1 without its beat 0";
    l1_next_beat := 0;
  endif;
  if tracked(sq[d].line, b) & sq[d].mask[b] then
    l1_mem := sq[d].data;
  endif;

  if b = 0 then
    sq[d].state := E_SENT0;
  else
    sq[d].state := E_DRAINED;
  endif;

  canonicalize();
end;

-- store queue: release of a drained entry

function release_ok() : boolean;
begin
  if sq_count = 0 then
    return false;
  endif;
  if sq[sq_head].state != E_DRAINED then
    return false;
  endif;
  if RELEASE_WAITS_FOR_LOADS = 1 & referenced(sq_head) then
    return false;
  endif;
  return true;
end;

rule "release"
  release_ok()
==>
begin
  for r : lq_t do
    lq[r].older[sq_head] := false;
  endfor;
  clear_entry(sq[sq_head]);
  sq_head := (sq_head + 1) % NSQ;
  sq_count := sq_count - 1;

  canonicalize();
end;

-- L1 to store queue: load beat, merged with forwarded elements

function return_ok() : boolean;
begin
  return l1_req_count > 0 & !ldb_valid & lq[lq_head].compared;
end;

rule "load return"
  return_ok()
==>
var b : elem_t;
    v : val_t;
    e : sq_t;
begin
  b := l1_req_beat;
  assert lq_count > 0 & lq[lq_head].state = L_REQUESTED "load beat with no load awaiting it";
  assert lq[lq_head].beat = b "load beat out of order";
  assert l1_req[l1_req_head].line = lq[lq_head].line "load beat for another line";

  ldb_valid := true;
  ldb_beat := b;
  undefine ldb_value;
  if lq[lq_head].sel[b].hit then
    e := lq[lq_head].sel[b].entry;
    assert sq_used(e) & sq[e].line = lq[lq_head].line & sq[e].mask[b] "forwarding from an entry that was released or holds another line";
    if tracked(lq[lq_head].line, b) then
      ldb_value := sq[e].data;
    endif;
  elsif tracked(lq[lq_head].line, b) then
    if L1_READS_AT_ACCEPT = 1 then
      ldb_value := l1_req[l1_req_head].data;
    else
      ldb_value := l1_mem;
    endif;
  endif;

  if b = 0 then
    lq[lq_head].beat := 1;
    l1_req_beat := 1;
  else
    clear_load(lq[lq_head]);
    lq_head := (lq_head + 1) % NLQ;
    lq_count := lq_count - 1;
    undefine l1_req[l1_req_head];
    l1_req_head := (l1_req_head + 1) % NLQ;
    l1_req_count := l1_req_count - 1;
    l1_req_beat := 0;
  endif;

  canonicalize();
end;

-- store queue to issue control: load beat to the register file

rule "load beat"
  ldb_valid
==>
begin
  assert ic_load_count > 0 "load beat with no load outstanding";
  assert ldb_beat = ic_load_beat "load beat order";
  if ldb_beat = track_elem & !isundefined(ic_load[ic_load_head]) then
    assert ldb_value = ic_load[ic_load_head] "load data differ from the youngest older store or memory";
  endif;
  if ldb_beat = 0 then
    ic_load_beat := 1;
  else
    undefine ic_load[ic_load_head];
    ic_load_head := (ic_load_head + 1) % (NLQ+1);
    ic_load_count := ic_load_count - 1;
    ic_load_beat := 0;
  endif;
  ldb_valid := false;
  undefine ldb_beat;
  undefine ldb_value;

  canonicalize();
end;

invariant "L1 holds the reference memory once the queue is empty"
  sq_count = 0 -> l1_mem = ghost_mem;

-- Every rule but the two allocations moves a bounded count forward, so these
-- rules alone cannot cycle. A state that is not quiescent must enable one of
-- them, so every state drains to quiescence without new operations.
function quiescent() : boolean;
begin
  return sq_count = 0 & lq_count = 0 & !ldb_valid & ic_load_count = 0 & l1_req_count = 0 & ic_pend_count = 0;
end;

function progress() : boolean;
begin
  if ic_pend_count > 0 | ldb_valid | release_ok() | return_ok() then
    return true;
  endif;
  for r : lq_t do
    if compare_ok(r) then
      return true;
    endif;
  endfor;
  if oldest_waiting_load() < NLQ then
    if request_ok(oldest_waiting_load()) then
      return true;
    endif;
  endif;
  if drain_entry() < NSQ then
    if store_ok(drain_entry()) then
      return true;
    endif;
  endif;
  return false;
end;

invariant "no deadlock: a state that is not quiescent can make progress"
  quiescent() | progress();
