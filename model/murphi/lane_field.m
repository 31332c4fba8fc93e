-- lane-disable field crossing of vpu_mgmt, edge by edge in both clock domains
--
-- Each clock edge is one rule, and the two clocks interleave freely, at any
-- ratio. A first synchroniser stage whose input moved after its last edge may
-- take either value. Held data are never captured while they change. A field
-- is 0 (0000), 1 (0001), 2 (0010) or 3 (two bits set). Only fields below NWRITE
-- are written, so the others stand for any field that was never written, which
-- only a random start can hold.

const
  -- design rules; the negative runs change one at a time
  RESET_TOGGLES    : 0;   -- 1: each reset also clears its own toggle and held data
  FRESH_REQUEST    : 1;   -- the clk side applies only answers to requests made after its reset
  PRIMED_REQUEST   : 1;   -- the mgmt side answers the first request after its reset as invalid
  PRIMED_REPORT    : 1;   -- the mgmt side captures no report for the first request after its reset
  DATA_BEFORE_FLIP : 1;   -- held data are loaded one edge before their toggle flips
  RELOAD_COPY      : 1;   -- the management copy reloads from the clk side's report
  RESET_ASSERT_MIX : 1;   -- a flop group may miss an asynchronous reset assertion on the next edge
  ANSWER_AFTER_REPORT : 1; -- a write is answered from a report that follows an answer carrying it
  FLIP_SEES_RESET  : 1;   -- a toggle flips only with its side's reset released
  PENDING_DIFFERS  : 1;   -- a taken field waits only while it differs from the field applied with it

  -- the liveness pass is slow with RESET_ASSERT_MIX, so liveness is checked in a second run
  -- with RESET_ASSERT_MIX = 0 and CHECK_LIVENESS = 1
  CHECK_LIVENESS : 0;

  NWRITE  : 2;            -- written fields are 0 .. NWRITE-1
  NOWRITE : 3;

type
  field_t : 0..3;
  fset_t  : array [field_t] of boolean;
  mmix_t  : 0..RESET_ASSERT_MIX * 15;
  cmix_t  : 0..RESET_ASSERT_MIX * 15;

var
  -- mgmt_clk domain
  m_powered     : boolean;   -- no mgmt_clk edge since power-up
  m_port        : boolean;   -- mgmt_rst_n low at its port
  m_meta        : boolean;   -- reset synchroniser, true once released
  m_rst_n       : boolean;
  m_fell        : boolean;   -- m_rst_n fell after the last mgmt_clk edge
  m_rose        : boolean;   -- the port rose after the last mgmt_clk edge
  req_meta      : boolean;   -- request toggle synchroniser
  req_seen      : boolean;
  request_event : boolean;
  answer_armed  : boolean;
  primed        : boolean;
  rep_ready_q   : boolean;
  rep_newest_q  : field_t;
  -- LANE_STATUS bits 3:0 hold a field that was never written. Nothing else in the model reads
  -- the applied field, so only this is kept, on both sides, to save states.
  rep_unwritten_q : boolean;
  copy          : field_t;
  loaded        : boolean;
  write_open    : boolean;
  write_sent    : boolean;
  answer_toggle : boolean;
  answer_valid  : boolean;
  answer_field  : field_t;

  -- clk domain (c_rst_n is rst_core_n from the issue control's synchroniser)
  c_powered      : boolean;
  c_port         : boolean;
  c_meta         : boolean;
  c_rst_n        : boolean;
  c_fell         : boolean;
  c_rose         : boolean;
  ans_meta       : boolean;
  ans_seen       : boolean;
  answer_event   : boolean;
  request_armed  : boolean;
  fresh          : boolean;
  ans_valid_q    : boolean;
  ans_field_q    : field_t;
  applied        : field_t;
  waiting        : field_t;
  pending        : boolean;
  ready          : boolean;
  request_toggle : boolean;
  rep_ready      : boolean;
  rep_newest     : field_t;
  rep_unwritten  : boolean;   -- report_applied holds a field that was never written

  -- crossing: what moved after the receiving clock's last edge
  req_moved  : boolean;
  rep_moved  : boolean;
  ans_moved  : boolean;
  d_moved    : boolean;

  -- specification
  quiet      : boolean;   -- no more resets or writes
  allowed    : fset_t;    -- fields the settled design may hold
  hist       : fset_t;    -- fields that may still reach the clk side: the copy it last took
                          -- and every write since
  d_current  : boolean;   -- the answer holds the copy, with no write since
  q_current  : boolean;   -- so does the clk side's capture of it
  guard      : boolean;   -- a management reset alone is in progress
  guard_vals : fset_t;    -- fields the clk side may take meanwhile
  kept       : boolean;   -- the last write was answered, and no reset met the other side's
                          -- recovery since

function bit(m : 0..15; b : 0..3) : boolean;
var
  p : 1..8;
begin
  p := 1;
  for i : 0..2 do
    if i < b then
      p := p * 2;
    end;
  end;
  return (m / p) % 2 = 1;
end;

procedure set_single(var s : fset_t; v : field_t);
begin
  for x : field_t do
    s[x] := (x = v);
  end;
end;

procedure set_union(var s : fset_t; t : fset_t);
begin
  for x : field_t do
    if t[x] then
      s[x] := true;
    end;
  end;
end;

procedure set_clear(var s : fset_t);
begin
  for x : field_t do
    s[x] := false;
  end;
end;

function newest_field() : field_t;
begin
  return pending ? waiting : applied;
end;

function clk_recovering() : boolean;
begin
  return c_port | !c_rst_n | !ready;
end;

function mgmt_recovering() : boolean;
begin
  return m_port | !m_rst_n | !loaded;
end;

function settled() : boolean;
begin
  return !m_port & !c_port & m_rst_n & c_rst_n & loaded & ready & !pending & applied = copy
         & !write_open;
end;

-- mgmt_clk edge; mix marks the flop groups that miss a reset assertion:
-- 0 request_event, 1 answer_armed, 2 primed, copy, loaded, the write flags and the report
-- capture, 3 the toggle, and held data where the reset clears them

procedure mgmt_edge(w : field_t; mr, ms : boolean; mix : mmix_t);
var
  rst0, rst1, rst2, rst3           : boolean;
  open, write, accepted, reload    : boolean;
  done, n_open, n_sent             : boolean;
  n_event, n_armed, n_primed       : boolean;
  n_loaded, n_rep_ready, n_toggle  : boolean;
  n_valid, capture, n_unwritten    : boolean;
  rfield, n_copy, n_rep_newest     : field_t;
  n_field                          : field_t;
  n_meta, n_rst_n                  : boolean;
begin
  rst0 := !m_rst_n & !(m_fell & bit(mix, 0));
  rst1 := !m_rst_n & !(m_fell & bit(mix, 1));
  rst2 := !m_rst_n & !(m_fell & bit(mix, 2));
  rst3 := !m_rst_n & !(m_fell & bit(mix, 3));

  -- request seen, report captured with it
  open := req_seen != answer_toggle & !request_event & !answer_armed;
  -- The first request after the reset may be left from power-up while the clk side is still in
  -- reset, and its report may then be the clk side's power-up state or one that a flag from
  -- power-up loads on its first edge. That report is not captured.
  capture := open & (primed | PRIMED_REQUEST = 0 | PRIMED_REPORT = 0);
  if open & !rst0 & (primed | PRIMED_REQUEST = 0) then
    assert !rep_moved "report captured while the clk side loads it";
  end;
  reload := request_event & (primed | PRIMED_REQUEST = 0) & !loaded;
  rfield := (reload & rep_ready_q & RELOAD_COPY = 1) ? rep_newest_q : copy;
  write := w != NOWRITE;
  accepted := write & m_rst_n & !m_fell;

  -- write answer
  if ANSWER_AFTER_REPORT = 1 then
    done := request_event & write_sent & rep_ready_q & rep_newest_q = copy;
    n_open := (write_open | write) & !done;
    n_sent := !write & !done & (write_sent | (request_event & write_open));
  else
    done := write;
    n_open := false;
    n_sent := false;
  end;

  n_event := open & !rst0;
  n_armed := request_event & !rst1;
  n_primed := primed | request_event;
  n_copy := write ? w : rfield;
  n_loaded := loaded | write | reload;
  n_rep_ready := capture ? rep_ready : rep_ready_q;
  n_rep_newest := capture ? rep_newest : rep_newest_q;
  n_unwritten := capture ? rep_unwritten : rep_unwritten_q;
  if rst2 then
    n_primed := false;
    n_copy := 0;
    n_loaded := false;
    n_open := false;
    n_sent := false;
    n_rep_ready := false;
    n_rep_newest := 0;
    n_unwritten := false;
  end;

  -- answer
  n_valid := answer_valid;
  n_field := answer_field;
  n_toggle := answer_toggle;
  if DATA_BEFORE_FLIP = 1 then
    if request_event then
      n_valid := loaded | reload;
      n_field := rfield;
    end;
    if answer_armed & (FLIP_SEES_RESET = 0 | !rst3) then
      n_toggle := !answer_toggle;
    end;
  else
    -- one enable per flop group, each seeing the reset on its own
    if request_event & !rst1 then
      n_valid := loaded | reload;
      n_field := rfield;
    end;
    if request_event & !rst3 then
      n_toggle := !answer_toggle;
    end;
  end;
  if RESET_TOGGLES = 1 & rst3 then
    n_valid := false;
    n_field := 0;
    n_toggle := false;
  end;

  -- specification
  if write then
    d_current := false;
    q_current := false;
  end;
  if accepted then
    set_single(allowed, w);
    hist[w] := true;
    guard := false;
    set_clear(guard_vals);
    kept := false;
  end;
  -- mgmt_ack is gated by the reset, so an answer is seen only with the reset high
  if done & m_rst_n & !m_fell then
    kept := true;
  end;
  -- after a management reset alone the reload shows the field, and the clk side keeps it
  if guard & reload & !write & m_rst_n then
    set_single(guard_vals, rfield);
  end;
  if request_event & m_rst_n & !m_fell & loaded & !write then
    d_current := true;
  end;
  if n_field != answer_field & !(request_event & m_rst_n & !m_fell & loaded & !write) then
    d_current := false;
  end;

  -- what the clk side sees move
  if n_valid != answer_valid | n_field != answer_field then
    d_moved := true;
  end;
  if n_toggle != answer_toggle then
    ans_moved := true;
  end;

  -- synchronisers
  n_meta := !m_port & !(m_rose & ms);
  n_rst_n := !m_port & m_meta;
  req_seen := req_meta;
  req_meta := (req_moved & mr) ? !request_toggle : request_toggle;
  m_meta := n_meta;
  m_rst_n := n_rst_n;

  request_event := n_event;
  answer_armed := n_armed;
  primed := n_primed;
  copy := n_copy;
  loaded := n_loaded;
  write_open := n_open;
  write_sent := n_sent;
  rep_ready_q := n_rep_ready;
  rep_newest_q := n_rep_newest;
  rep_unwritten_q := n_unwritten;
  answer_valid := n_valid;
  answer_field := n_field;
  answer_toggle := n_toggle;

  m_fell := false;
  m_rose := false;
  req_moved := false;
  rep_moved := false;

  -- fields nobody reads are kept at zero
  if !request_event then
    rep_ready_q := false;
    rep_newest_q := 0;
  end;
end;

-- clk edge; mix groups: 0 answer_event, 1 request_armed, 2 fresh and the field
-- registers, 3 the toggle, and report where the reset clears them

procedure clk_edge(idle, ma, ms : boolean; mix : cmix_t);
var
  rst0, rst1, rst2, rst3                    : boolean;
  open, take, changed, apply                : boolean;
  newest                                    : field_t;
  n_qv, n_qcur                              : boolean;
  n_qf                                      : field_t;
  n_applied, n_waiting, n_newest, n_rn      : field_t;
  n_pending, n_ready, n_event, n_armed      : boolean;
  n_fresh, n_rr, n_toggle, n_unwritten      : boolean;
  r_applied                                 : field_t;
  r_pending, r_ready                        : boolean;
  n_meta, n_rst_n                           : boolean;
begin
  rst0 := !c_rst_n & !(c_fell & bit(mix, 0));
  rst1 := !c_rst_n & !(c_fell & bit(mix, 1));
  rst2 := !c_rst_n & !(c_fell & bit(mix, 2));
  rst3 := !c_rst_n & !(c_fell & bit(mix, 3));

  open := ans_seen = request_toggle & !answer_event & !request_armed;

  -- answer capture
  n_qv := ans_valid_q;
  n_qf := ans_field_q;
  n_qcur := q_current;
  if open then
    -- likewise an answer to a request from before the reset
    if !rst0 & (fresh | FRESH_REQUEST = 0) then
      assert !d_moved "answer captured while the mgmt side loads it";
    end;
    n_qv := answer_valid;
    n_qf := answer_field;
    n_qcur := d_current;
  end;

  take := answer_event & (fresh | FRESH_REQUEST = 0) & ans_valid_q;
  newest := newest_field();
  changed := take & ans_field_q != newest;
  apply := pending & idle;
  n_applied := apply ? waiting : applied;
  n_waiting := changed ? ans_field_q : waiting;
  if PENDING_DIFFERS = 1 then
    n_pending := changed ? (ans_field_q != n_applied) : (pending & !idle);
  else
    n_pending := changed | (pending & !idle);
  end;
  n_ready := ready | take;
  n_newest := n_pending ? n_waiting : n_applied;

  n_event := open & !rst0;
  n_armed := answer_event & !rst1;
  n_fresh := fresh | request_armed;
  r_applied := n_applied;
  r_pending := n_pending;
  r_ready := n_ready;
  if rst2 then
    n_fresh := false;
    r_applied := 0;
    r_pending := false;
    r_ready := false;
  end;

  -- request
  n_rr := rep_ready;
  n_rn := rep_newest;
  n_unwritten := rep_unwritten;
  n_toggle := request_toggle;
  if DATA_BEFORE_FLIP = 1 then
    if answer_event then
      n_rr := n_ready;
      n_rn := n_newest;
      n_unwritten := n_applied >= NWRITE;
    end;
    if request_armed & (FLIP_SEES_RESET = 0 | !rst3) then
      n_toggle := !request_toggle;
    end;
  else
    if answer_event & !rst1 then
      n_rr := n_ready;
      n_rn := n_newest;
      n_unwritten := n_applied >= NWRITE;
    end;
    if answer_event & !rst3 then
      n_toggle := !request_toggle;
    end;
  end;
  if RESET_TOGGLES = 1 & rst3 then
    n_rr := false;
    n_rn := 0;
    n_unwritten := false;
    n_toggle := false;
  end;

  -- specification
  if take & c_rst_n & !c_fell then
    if changed & guard then
      assert guard_vals[ans_field_q] "a management reset alone changed the clk side's field";
    end;
    if q_current then
      set_single(hist, ans_field_q);
    end;
  end;

  -- what the mgmt side sees move
  if n_rr != rep_ready | n_rn != rep_newest | n_unwritten != rep_unwritten then
    rep_moved := true;
  end;
  if n_toggle != request_toggle then
    req_moved := true;
  end;

  -- synchronisers
  n_meta := !c_port & !(c_rose & ms);
  n_rst_n := !c_port & c_meta;
  ans_seen := ans_meta;
  ans_meta := (ans_moved & ma) ? !answer_toggle : answer_toggle;
  c_meta := n_meta;
  c_rst_n := n_rst_n;

  answer_event := n_event;
  request_armed := n_armed;
  fresh := n_fresh;
  ans_valid_q := n_qv;
  ans_field_q := n_qf;
  q_current := n_qcur;
  applied := r_applied;
  waiting := n_waiting;
  pending := r_pending;
  ready := r_ready;
  rep_ready := n_rr;
  rep_newest := n_rn;
  rep_unwritten := n_unwritten;
  request_toggle := n_toggle;

  c_fell := false;
  c_rose := false;
  ans_moved := false;
  d_moved := false;

  if !answer_event then
    ans_valid_q := false;
    ans_field_q := 0;
    q_current := false;
  end;
  if !pending then
    waiting := 0;
  end;
end;

-- resets; both falling together is the two rules with no edge between them

-- A write that is not answered may or may not take effect. A reset that falls while the
-- other side recovers counts as both resets together.
procedure mgmt_reset_falls();
begin
  if clk_recovering() then
    set_union(allowed, hist);
    allowed[newest_field()] := true;
    allowed[0] := true;
    kept := false;
  else
    if kept then
      set_union(guard_vals, allowed);
    else
      set_union(allowed, hist);
      allowed[newest_field()] := true;
      set_union(guard_vals, hist);
    end;
    guard := true;
    guard_vals[newest_field()] := true;
  end;
  if m_rst_n then
    m_fell := true;
  end;
  m_port := true;
  m_meta := false;
  m_rst_n := false;
end;

procedure core_reset_falls();
begin
  if mgmt_recovering() then
    set_union(allowed, hist);
    allowed[0] := true;
    allowed[newest_field()] := true;
    kept := false;
  end;
  guard := false;
  set_clear(guard_vals);
  if c_rst_n then
    c_fell := true;
  end;
  c_port := true;
  c_meta := false;
  c_rst_n := false;
end;

-- rules

ruleset w : field_t; mr : boolean; ms : boolean do
  rule "mgmt_clk edge"
    !m_powered & !m_fell
    & (w = NOWRITE | (w < NWRITE & !quiet & m_rst_n & !write_open))
    & (!mr | req_moved) & (!ms | m_rose)
  ==>
    mgmt_edge(w, mr, ms, 0);
  end;
end;

-- the first edge after mgmt_rst_n falls; a write may still reach the copy, unanswered
ruleset w : field_t; mr : boolean; mix : mmix_t do
  rule "mgmt_clk edge after the reset assertion"
    m_fell
    & (w = NOWRITE | (w < NWRITE & bit(mix, 2) & !write_open))
    & (!mr | req_moved)
  ==>
    mgmt_edge(w, mr, m_rose, mix);
  end;
end;

ruleset idle : boolean; ma : boolean; ms : boolean do
  rule "clk edge"
    !c_powered & !c_fell
    & (idle | !quiet)
    & (!ma | ans_moved) & (!ms | c_rose)
  ==>
    clk_edge(idle, ma, ms, 0);
  end;
end;

ruleset idle : boolean; ma : boolean; mix : cmix_t do
  rule "clk edge after the reset assertion"
    c_fell
    & (!ma | ans_moved)
  ==>
    clk_edge(idle, ma, c_rose, mix);
  end;
end;

-- First edges after power-up. The flags that the resets clear hold any value until then, and
-- they reach the other side only through a toggle flip and the held data loaded on this edge.
-- One set of flag values therefore stands for every set that loads the same data. Nothing is
-- applied on an edge under the reset, so core_idle is left out.

ruleset re : boolean; aa : boolean; v : boolean; f : field_t; mr : boolean; ms : boolean do
  rule "first mgmt_clk edge"
    m_powered
    & (re | (!v & f = 0))
    & (!mr | req_moved) & (!ms | m_rose)
  ==>
    request_event := re;
    answer_armed := aa;
    primed := false;
    loaded := v;
    copy := f;
    mgmt_edge(NOWRITE, mr, ms, 0);
    m_powered := false;
  end;
end;

ruleset ae : boolean; ra : boolean; r : boolean; f : field_t; ma : boolean; ms : boolean do
  rule "first clk edge"
    c_powered
    & (ae | (!r & f = 0))
    & (!ma | ans_moved) & (!ms | c_rose)
  ==>
    answer_event := ae;
    request_armed := ra;
    fresh := false;
    ready := r;
    pending := false;
    applied := f;
    clk_edge(true, ma, ms, 0);
    c_powered := false;
  end;
end;

rule "mgmt_rst_n falls"
  !m_port & !quiet
==>
  mgmt_reset_falls();
end;

rule "rst_n falls"
  !c_port & !quiet
==>
  core_reset_falls();
end;

rule "mgmt_rst_n rises"
  m_port
==>
  m_port := false;
  m_rose := true;
end;

rule "rst_n rises"
  c_port
==>
  c_port := false;
  c_rose := true;
end;

-- After the first edges, so that the liveness run has fewer states to prove; a state before
-- them reaches one after them with the same resets and no write.
rule "no more resets or writes"
  !quiet & !m_port & !c_port & !m_powered & !c_powered
==>
  quiet := true;
end;

-- power-up: both resets low; toggles, held data and synchronisers at every value, and the
-- flags at theirs from the first edges above

ruleset mt : boolean; ct : boolean; mv : boolean; af : field_t; rr : boolean; rn : field_t;
        ru : boolean; r0 : boolean; r1 : boolean; a0 : boolean; a1 : boolean do
  startstate "power-up"
    m_powered := true;
    m_port := true;
    m_meta := false;
    m_rst_n := false;
    m_fell := false;
    m_rose := false;
    req_meta := r0;
    req_seen := r1;
    request_event := false;
    answer_armed := false;
    primed := false;
    rep_ready_q := false;
    rep_newest_q := 0;
    rep_unwritten_q := false;
    copy := 0;
    loaded := false;
    write_open := false;
    write_sent := false;
    answer_toggle := mt;
    answer_valid := mv;
    answer_field := af;

    c_powered := true;
    c_port := true;
    c_meta := false;
    c_rst_n := false;
    c_fell := false;
    c_rose := false;
    ans_meta := a0;
    ans_seen := a1;
    answer_event := false;
    request_armed := false;
    fresh := false;
    ans_valid_q := false;
    ans_field_q := 0;
    applied := 0;
    waiting := 0;
    pending := false;
    ready := false;
    request_toggle := ct;
    rep_ready := rr;
    rep_newest := rn;
    rep_unwritten := ru;

    req_moved := false;
    rep_moved := false;
    ans_moved := false;
    d_moved := false;

    quiet := false;
    set_single(allowed, 0);
    set_single(hist, 0);
    d_current := false;
    q_current := false;
    guard := false;
    set_clear(guard_vals);
    kept := false;
  end;
end;

-- properties

invariant "no field that was never written"
  (c_rst_n -> applied < NWRITE)
  & (c_rst_n & pending -> waiting < NWRITE)
  & (m_rst_n & loaded -> copy < NWRITE);

invariant "LANE_STATUS shows no field that was never written"
  m_rst_n -> !rep_unwritten_q;

invariant "a waiting field differs from the applied one"
  c_rst_n & pending -> waiting != applied;

-- while kept, allowed holds the answered write alone
invariant "an answered write is never lost to a reset alone"
  kept & !mgmt_recovering() -> allowed[copy];

invariant "a settled field is the last write, or what a reset may leave"
  settled() -> allowed[applied];

-- quiet never ends, so this asks that every state after the last reset and write can
-- still reach a settled one
liveness "the field settles once resets and writes stop"
  CHECK_LIVENESS = 0 | !quiet | settled();
