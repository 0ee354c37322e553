-- ==========================================================================
-- shadow_pipeline.m : replay shadow of one port, cycle by cycle
-- ==========================================================================

-- Sequence numbers run modulo 8 and the shadow has 2 slots, so a flit is a
-- replay when it lies 1 to 4 behind the expected number, and the window is
-- 2 deep. A flit is two halves of one bit each. Data 0 is what the link
-- first sent, and a replay may carry 1 in either half.

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  SEQ_SPACE : 8;
  HALF      : 4;
  SLOTS     : 2;
  REACH     : 4;
  MAX_AHEAD : 3;
  QUEUE     : 3;

type
  seq_t    : 0..SEQ_SPACE-1;
  slot_t   : 0..SLOTS-1;
  data_t   : 0..1;
  reach_t  : 1..REACH;
  skip_t   : 0..HALF-1;
  kind_t   : enum { K_NEW, K_GAP, K_REPLAY, K_CRC };
  action_t : enum { A_NEW, A_GAP, A_STORE, A_COMPARE, A_OUTSIDE, A_CRC };
  code_t   : enum { R_MATCH, R_MISMATCH, R_OUTSIDE, R_STORED, R_GAP, R_CRC };

  half0_t : record
    seq  : seq_t;
    data : data_t;
  end;

  flit_t : record
    d0 : data_t;
    d1 : data_t;
  end;

  record_t : record
    code  : code_t;
    seq   : seq_t;
    diff0 : boolean;
    diff1 : boolean;
    skip  : skip_t;
    head  : seq_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- link and partition sequence check
  lk_next    : seq_t;
  lk_sent    : 0..REACH;
  expected   : seq_t;
  exp_set    : boolean;
  last_valid : boolean;

  -- shadow tables
  head       : seq_t;
  head_set   : boolean;
  valid      : array [slot_t] of boolean;
  ram0       : array [slot_t] of half0_t;
  ram1       : array [slot_t] of data_t;
  rd0        : half0_t;
  rd1        : data_t;

  -- flit register, loaded by flit_valid
  s0_v       : boolean;
  s0_seq     : seq_t;
  s0_kind    : kind_t;
  s0_data    : flit_t;

  -- action register, first SRAM access
  s1_v       : boolean;
  s1_act     : action_t;
  s1_slot    : slot_t;
  s1_seq     : seq_t;
  s1_skip    : skip_t;
  s1_head    : seq_t;

  -- second SRAM access, half-0 compare and half-1 hold
  s2_v       : boolean;
  s2_act     : action_t;
  s2_seq     : seq_t;
  s2_skip    : skip_t;
  s2_head    : seq_t;
  s2_diff0   : boolean;
  s2_seq_ok  : boolean;
  s2_hold1   : data_t;

  -- record register towards the port's record FIFO
  rec_v      : boolean;
  rec        : record_t;

  -- reference: first good copy of each flit in the window, and the
  -- records that the datasheet's table gives, in flit order
  first_good : array [seq_t] of flit_t;
  want       : array [0..QUEUE-1] of record_t;
  want_count : 0..QUEUE;

-- ==========================================================================
-- Functions
-- ==========================================================================

function in_window(top : seq_t; s : seq_t) : boolean;
begin
  return (top + SEQ_SPACE - s) % SEQ_SPACE < SLOTS;
end;

function is_write(a : action_t) : boolean;
begin
  return a = A_NEW | a = A_GAP | a = A_STORE;
end;

procedure push_want(code : code_t; s : seq_t; diff0 : boolean; diff1 : boolean;
                    skip : skip_t; top : seq_t);
begin
  assert want_count < QUEUE "record queue of the reference overflows";
  want[want_count].code  := code;
  want[want_count].seq   := s;
  want[want_count].diff0 := diff0;
  want[want_count].diff1 := diff1;
  want[want_count].skip  := skip;
  want[want_count].head  := top;
  want_count := want_count + 1;
end;

procedure pop_want();
begin
  for i : 0..QUEUE-2 do
    want[i] := want[i+1];
  end;
  undefine want[QUEUE-1];
  want_count := want_count - 1;
end;

-- Move the reference window to a new head and forget what left it.
procedure move_window(top : seq_t);
begin
  for s : seq_t do
    if !in_window(top, s) then
      undefine first_good[s];
    end;
  end;
end;

-- ==========================================================================
-- Reference: partition sequence check and the datasheet's shadow table
-- ==========================================================================

procedure reference(s : seq_t; crc_ok : boolean; d : flit_t; var kind : kind_t);
var dist : seq_t;
var top  : seq_t;
begin
  if !crc_ok then
    kind := K_CRC;
    push_want(R_CRC, s, false, false, 0, 0);
    return;
  end;

  if exp_set then
    dist := (s + SEQ_SPACE - expected) % SEQ_SPACE;
  else
    dist := 0;
  end;

  if dist >= HALF then
    kind := K_REPLAY;
    top  := (expected + SEQ_SPACE - 1) % SEQ_SPACE;
    if !in_window(top, s) then
      push_want(R_OUTSIDE, s, false, false, 0, top);
    elsif isundefined(first_good[s].d0) then
      first_good[s] := d;
      push_want(R_STORED, s, false, false, 0, 0);
    elsif d.d0 = first_good[s].d0 & d.d1 = first_good[s].d1 then
      push_want(R_MATCH, s, false, false, 0, 0);
    else
      push_want(R_MISMATCH, s, d.d0 != first_good[s].d0, d.d1 != first_good[s].d1, 0, 0);
    end;
    return;
  end;

  if dist = 0 then
    kind := K_NEW;
  else
    kind := K_GAP;
    push_want(R_GAP, s, false, false, dist, 0);
  end;
  expected := (s + 1) % SEQ_SPACE;
  exp_set  := true;
  move_window(s);
  first_good[s] := d;
end;

-- ==========================================================================
-- One core_clk edge of the shadow pipeline
-- ==========================================================================

procedure edge(in_v : boolean; in_seq : seq_t; in_kind : kind_t; in_data : flit_t);
var ops      : 0..2;
var act      : action_t;
var slot     : slot_t;
var skip     : skip_t;
var diff1    : boolean;
begin
  ops := 0;

  -- record register out, checked against the reference
  if rec_v then
    assert want_count > 0 "record with no flit behind it";
    assert rec.code = want[0].code "record code differs from the datasheet's table";
    assert rec.seq = want[0].seq "record for the wrong flit";
    if rec.code = R_MISMATCH | rec.code = R_MATCH then
      assert rec.diff0 = want[0].diff0 & rec.diff1 = want[0].diff1 "mismatch mask wrong";
    end;
    if rec.code = R_GAP then
      assert rec.skip = want[0].skip "gap count wrong";
    end;
    if rec.code = R_OUTSIDE then
      assert rec.head = want[0].head "outside record carries the wrong head";
    end;
    pop_want();
  end;

  -- stage 3: half-1 compare, record register
  rec_v := false;
  undefine rec;
  if s2_v then
    diff1 := false;
    if s2_act = A_COMPARE then
      diff1 := rd1 != s2_hold1;
    end;

    rec_v    := true;
    rec.seq  := s2_seq;
    rec.diff0 := false;
    rec.diff1 := false;
    rec.skip := 0;
    rec.head := 0;
    if s2_act = A_NEW then
      rec_v := false;
      undefine rec;
    elsif s2_act = A_GAP then
      rec.code := R_GAP;
      rec.skip := s2_skip;
    elsif s2_act = A_STORE then
      rec.code := R_STORED;
    elsif s2_act = A_OUTSIDE then
      rec.code := R_OUTSIDE;
      rec.head := s2_head;
    elsif s2_act = A_CRC then
      rec.code := R_CRC;
    elsif !s2_seq_ok then
      -- stored flit belongs to another sequence number
      rec.code := R_OUTSIDE;
    elsif s2_diff0 | diff1 then
      rec.code  := R_MISMATCH;
      rec.diff0 := s2_diff0;
      rec.diff1 := diff1;
    else
      rec.code := R_MATCH;
    end;
  end;

  -- stage 2: second SRAM access, half-0 compare against the flit register
  if s1_v then
    if is_write(s1_act) then
      ops := ops + 1;
      ram1[s1_slot] := s0_data.d1;
    elsif s1_act = A_COMPARE then
      ops := ops + 1;
    end;

    s2_v     := true;
    s2_act   := s1_act;
    s2_seq   := s1_seq;
    s2_skip  := s1_skip;
    undefine s2_head;
    if s1_act = A_OUTSIDE then
      s2_head := s1_head;
    end;
    undefine s2_diff0;
    undefine s2_seq_ok;
    undefine s2_hold1;
    if s1_act = A_COMPARE then
      s2_diff0  := rd0.data != s0_data.d0;
      s2_seq_ok := rd0.seq = s0_seq;
      s2_hold1  := s0_data.d1;
      rd1       := ram1[s1_slot];
    else
      undefine rd1;
    end;
  else
    s2_v := false;
    undefine s2_act;
    undefine s2_seq;
    undefine s2_skip;
    undefine s2_head;
    undefine s2_diff0;
    undefine s2_seq_ok;
    undefine s2_hold1;
    undefine rd1;
  end;

  -- stage 1: decision on the flit register, tables, first SRAM access
  if s0_v then
    slot := s0_seq % SLOTS;
    skip := 0;
    if s0_kind = K_NEW then
      act := A_NEW;
    elsif s0_kind = K_GAP then
      act  := A_GAP;
      skip := (s0_seq + SEQ_SPACE - head - 1) % SEQ_SPACE;
      if skip >= SLOTS then
        for k : slot_t do
          valid[k] := false;
          undefine ram0[k];
          undefine ram1[k];
        end;
      else
        for k : 1..HALF-1 do
          if k <= skip then
            valid[(head + k) % SLOTS] := false;
            undefine ram0[(head + k) % SLOTS];
            undefine ram1[(head + k) % SLOTS];
          end;
        end;
      end;
    elsif s0_kind = K_REPLAY then
      if head_set & in_window(head, s0_seq) then
        if valid[slot] then
          act := A_COMPARE;
        else
          act := A_STORE;
        end;
      else
        act := A_OUTSIDE;
      end;
    else
      act := A_CRC;
    end;

    undefine s1_head;
    if act = A_OUTSIDE & head_set then
      s1_head := head;
    end;
    if act = A_NEW | act = A_GAP then
      head     := s0_seq;
      head_set := true;
    end;

    if is_write(act) then
      valid[slot] := true;
      ram0[slot].seq  := s0_seq;
      ram0[slot].data := s0_data.d0;
      ops := ops + 1;
    elsif act = A_COMPARE then
      rd0 := ram0[slot];
      ops := ops + 1;
    end;

    s1_v    := true;
    s1_act  := act;
    s1_slot := slot;
    s1_seq  := s0_seq;
    s1_skip := skip;
  else
    s1_v := false;
    undefine s1_act;
    undefine s1_slot;
    undefine s1_seq;
    undefine s1_skip;
    undefine s1_head;
  end;
  if !s1_v | s1_act != A_COMPARE then
    undefine rd0;
  end;

  assert ops <= 1 "two accesses to the port's SRAMs in one cycle";

  -- stage 0: flit register
  s0_v := in_v;
  if in_v then
    s0_seq  := in_seq;
    s0_kind := in_kind;
    s0_data := in_data;
  elsif !s1_v then
    undefine s0_seq;
    undefine s0_kind;
    undefine s0_data;
  end;
  last_valid := in_v;
end;

-- ==========================================================================
-- Link
-- ==========================================================================

procedure link_sent();
begin
  lk_next := (lk_next + 1) % SEQ_SPACE;
  if lk_sent < REACH then
    lk_sent := lk_sent + 1;
  end;
end;

function ahead_ok() : boolean;
begin
  return !exp_set | (lk_next + 1 + SEQ_SPACE - expected) % SEQ_SPACE <= MAX_AHEAD;
end;

rule "idle cycle"
  true
==>
var d : flit_t;
begin
  d.d0 := 0;
  d.d1 := 0;
  edge(false, 0, K_NEW, d);
end;

ruleset crc_ok : boolean do
  rule "new flit"
    !last_valid & (crc_ok | ahead_ok())
  ==>
  var d    : flit_t;
  var kind : kind_t;
  var s    : seq_t;
  begin
    d.d0 := 0;
    d.d1 := 0;
    s := lk_next;
    reference(s, crc_ok, d, kind);
    link_sent();
    edge(true, s, kind, d);
  end;
end;

ruleset j : reach_t; d0 : data_t; d1 : data_t; crc_ok : boolean do
  rule "replayed flit"
    !last_valid & j <= lk_sent & (crc_ok | d0 = 0 & d1 = 0)
  ==>
  var d    : flit_t;
  var kind : kind_t;
  var s    : seq_t;
  begin
    d.d0 := d0;
    d.d1 := d1;
    s := (lk_next + SEQ_SPACE - j) % SEQ_SPACE;
    reference(s, crc_ok, d, kind);
    edge(true, s, kind, d);
  end;
end;

-- A flit lost before the port, for example during a realignment. It makes
-- no cycle of its own.
rule "flit lost"
  ahead_ok()
==>
begin
  link_sent();
end;

-- ==========================================================================
-- Start and properties
-- ==========================================================================

startstate "core reset"
begin
  lk_next    := 0;
  lk_sent    := 0;
  undefine expected;
  exp_set    := false;
  last_valid := false;

  undefine head;
  head_set := false;
  for s : slot_t do
    valid[s] := false;
  end;
  undefine ram0;
  undefine ram1;
  undefine rd0;
  undefine rd1;

  s0_v := false;
  undefine s0_seq;
  undefine s0_kind;
  undefine s0_data;
  s1_v := false;
  undefine s1_act;
  undefine s1_slot;
  undefine s1_seq;
  undefine s1_skip;
  undefine s1_head;
  s2_v := false;
  undefine s2_act;
  undefine s2_seq;
  undefine s2_skip;
  undefine s2_head;
  undefine s2_diff0;
  undefine s2_seq_ok;
  undefine s2_hold1;
  rec_v := false;
  undefine rec;

  undefine first_good;
  undefine want;
  want_count := 0;
end;

invariant "a valid slot holds a flit of its own slot inside the window"
  forall s : slot_t do
    !s0_v & valid[s] -> (ram0[s].seq % SLOTS = s & head_set & in_window(head, ram0[s].seq))
  end;

invariant "a valid slot holds the first good copy of its flit"
  forall s : slot_t do
    !s0_v & valid[s] -> (ram0[s].data = first_good[ram0[s].seq].d0
                 & (s1_v & is_write(s1_act) & s1_slot = s
                    | ram1[s] = first_good[ram0[s].seq].d1))
  end;

invariant "head follows the sequence check"
  !s0_v & !s1_v -> (head_set = exp_set & (!exp_set | (head + 1) % SEQ_SPACE = expected));

liveness "records drain"
  want_count = 0 & !s0_v & !s1_v & !s2_v & !rec_v;

cover "replay matches"
  rec_v & rec.code = R_MATCH;

cover "replay mismatches in both halves"
  rec_v & rec.code = R_MISMATCH & rec.diff0 & rec.diff1;

cover "replay stored"
  rec_v & rec.code = R_STORED;

cover "replay outside the window"
  rec_v & rec.code = R_OUTSIDE;

cover "gap skips every slot"
  rec_v & rec.code = R_GAP & rec.skip >= SLOTS;

cover "gap skips part of the shadow"
  rec_v & rec.code = R_GAP & rec.skip < SLOTS;

cover "CRC error"
  rec_v & rec.code = R_CRC;

cover "next flit loaded under a half-1 compare"
  s2_v & s2_act = A_COMPARE & s0_v;

cover "next flit writes the slot just compared"
  rec_v & (rec.code = R_MATCH | rec.code = R_MISMATCH)
  & s1_v & is_write(s1_act) & s1_slot = rec.seq % SLOTS;
