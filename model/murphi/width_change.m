-- ==========================================================================
-- width_change.m : width-change handshake between link and tracker
-- ==========================================================================

-- The port has four lanes, so its widths are x4 and x2. A flit is eight
-- words: two beats at x4 and four at x2.

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  LANES      : 4;
  FLIT_WORDS : 8;
  SEQ_SPACE  : 2;
  MAX_LEAD   : 2;
  MAX_OUT    : 2;

  -- Allow a realignment while a message or a pending change is in flight.
  -- The datasheet cancels the change then and nothing resynchronizes the
  -- map, so this stays false until that rule changes.
  REALIGN_DURING_CHANGE : false;

type
  lane_t    : 0..LANES-1;
  lane_opt  : 0..LANES;
  slot_t    : 0..LANES-1;
  beat_t    : 0..FLIT_WORDS/2-1;
  seq_t     : 0..SEQ_SPACE-1;
  lead_t    : 0..MAX_LEAD;
  count_t   : 0..LANES;
  width_t   : enum { X4, X2 };
  map_t     : array [slot_t] of lane_t;
  lane_st_t : enum { IN_SET, FAILED, JOINING };
  align_t   : enum { ALIGNED, REALIGNING };
  track_t   : enum { T_IDLE, T_E1, T_E2, T_PENDING };

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- transmitter at the far end
  tx_width     : width_t;
  tx_map       : map_t;
  tx_beat      : beat_t;
  tx_seq       : seq_t;
  tx_words     : 0..2;
  tx_pend      : boolean;
  tx_new_width : width_t;
  tx_new_map   : map_t;
  tx_lead      : lead_t;
  tx_new_seq   : seq_t;

  -- lanes as the read side sees them
  lane         : array [lane_t] of lane_st_t;

  -- deskew and width tracker
  rx_align     : align_t;
  rx_width     : width_t;
  rx_map       : map_t;
  rx_beat      : beat_t;
  track        : track_t;
  rx_good      : array [lane_t] of boolean;
  rx_new_width : width_t;
  rx_new_map   : map_t;
  rx_lead      : lead_t;
  rx_new_seq   : seq_t;
  rx_check     : boolean;
  rx_check_seq : seq_t;

-- ==========================================================================
-- Functions
-- ==========================================================================

function slots(w : width_t) : count_t;
begin
  if w = X4 then
    return 4;
  end;
  return 2;
end;

function beats(w : width_t) : count_t;
begin
  return FLIT_WORDS / slots(w);
end;

function in_map(m : map_t; w : width_t; l : lane_t) : boolean;
begin
  for s : slot_t do
    if s < slots(w) then
      if m[s] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- map lanes in the read set, leaving out one lane (LANES leaves out none)
function live(m : map_t; w : width_t; skip : lane_opt) : count_t;
var n : count_t;
begin
  n := 0;
  for l : lane_t do
    if l != skip & lane[l] = IN_SET & in_map(m, w, l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function lanes_out() : count_t;
var n : count_t;
begin
  n := 0;
  for l : lane_t do
    if lane[l] != IN_SET then
      n := n + 1;
    end;
  end;
  return n;
end;

function considered(l : lane_t) : boolean;
begin
  return lane[l] = IN_SET & in_map(rx_map, rx_width, l);
end;

-- good copies so far, leaving out one lane
function good_copies(skip : lane_opt) : count_t;
var n : count_t;
begin
  n := 0;
  for l : lane_t do
    if l != skip & considered(l) then
      if rx_good[l] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a failed or joining lane of the map reads zeros, so the flit fails CRC
function crc_passes() : boolean;
begin
  return live(rx_map, rx_width, LANES) = slots(rx_width);
end;

-- ==========================================================================
-- Transmitter
-- ==========================================================================

procedure tx_switch();
begin
  tx_width := tx_new_width;
  tx_map   := tx_new_map;
  tx_seq   := tx_new_seq;
  tx_pend  := false;
  undefine tx_new_width;
  undefine tx_new_map;
  undefine tx_lead;
  undefine tx_new_seq;
end;

procedure tx_data_beat();
begin
  if tx_beat = beats(tx_width) - 1 then
    tx_beat := 0;
    tx_seq  := (tx_seq + 1) % SEQ_SPACE;
    if tx_pend then
      tx_lead := tx_lead - 1;
      if tx_lead = 0 then
        tx_switch();
      end;
    end;
  else
    tx_beat := tx_beat + 1;
  end;
end;

-- ==========================================================================
-- Tracker
-- ==========================================================================

procedure rx_clear_change();
begin
  undefine rx_new_width;
  undefine rx_new_map;
  undefine rx_lead;
  undefine rx_new_seq;
end;

-- The new map takes effect at the boundary where the last lead flit ends,
-- not at the next data beat, so that control beats after that boundary
-- (a following message included) are read under the map they were sent on.
procedure rx_switch();
begin
  rx_width     := rx_new_width;
  rx_map       := rx_new_map;
  rx_check     := true;
  rx_check_seq := rx_new_seq;
  track        := T_IDLE;
  rx_clear_change();
end;

procedure rx_cancel();
begin
  track    := T_IDLE;
  rx_check := false;
  undefine rx_check_seq;
  undefine rx_good;
  undefine rx_beat;
  rx_clear_change();
end;

procedure rx_data_beat();
begin
  if rx_align = REALIGNING then
    return;
  end;

  if track = T_E1 | track = T_E2 then
    error "data beat inside a message";
  end;

  assert rx_width = tx_width & rx_map = tx_map "flit destriped under a map the link did not use";
  assert rx_beat = tx_beat "flit boundary lost";

  if rx_beat = beats(rx_width) - 1 then
    if rx_check then
      if crc_passes() & rx_check_seq != tx_seq then
        error "first flit under the new map carries another sequence number";
      end;
      rx_check := false;
      undefine rx_check_seq;
    end;

    rx_beat := 0;
    if track = T_PENDING then
      rx_lead := rx_lead - 1;
      if rx_lead = 0 then
        rx_switch();
      end;
    end;
  else
    rx_beat := rx_beat + 1;
  end;
end;

procedure rx_marker();
begin
  if rx_align = REALIGNING then
    rx_align := ALIGNED;
    rx_beat  := 0;
  else
    if track = T_E1 | track = T_E2 then
      error "marker inside a message";
    end;
    assert rx_beat = 0 "marker inside a flit";
  end;

  -- join at the marker beat
  for l : lane_t do
    if lane[l] = JOINING then
      lane[l] := IN_SET;
    end;
  end;
end;

procedure rx_word0(bad : lane_opt);
begin
  if rx_align = REALIGNING then
    return;
  end;

  if track = T_PENDING then
    error "message while a change is pending";
  elsif track != T_IDLE then
    error "E1 inside a message";
  end;

  track := T_E1;
  for l : lane_t do
    rx_good[l] := considered(l) & l != bad;
  end;
end;

procedure rx_word1(bad : lane_opt);
begin
  if rx_align = REALIGNING then
    return;
  end;

  if track != T_E1 then
    error "E2 without E1";
  end;

  track := T_E2;
  for l : lane_t do
    rx_good[l] := rx_good[l] & considered(l) & l != bad;
  end;
end;

-- Acceptance takes the link's message from the transmitter's state, which
-- stands for every good copy because CRC-8 rejects a corrupt one.
procedure rx_word2(bad : lane_opt);
begin
  if rx_align = REALIGNING then
    return;
  end;

  if track != T_E2 then
    error "E3 without E2";
  end;

  for l : lane_t do
    rx_good[l] := rx_good[l] & considered(l) & l != bad;
  end;
  if good_copies(LANES) = 0 then
    error "message rejected with no good copy";
  end;
  undefine rx_good;

  rx_new_width := tx_new_width;
  rx_new_map   := tx_new_map;
  rx_new_seq   := tx_new_seq;
  if tx_lead = 0 then
    rx_switch();
  else
    rx_lead := tx_lead;
    track   := T_PENDING;
  end;
end;

-- ==========================================================================
-- Link beats
-- ==========================================================================

rule "data beat"
  tx_words = 0
==>
begin
  rx_data_beat();
  tx_data_beat();
end;

rule "marker beat"
  tx_words = 0 & tx_beat = 0
==>
begin
  rx_marker();
end;

-- Message word 0. A corrupt copy is allowed while another good copy is
-- left, and the new map keeps a lane in the read set; both are the fault
-- budget of the model, not rules of the port.
ruleset lead : lead_t; replay : boolean; bad : lane_opt do

  rule "E1 to x4"
    tx_words = 0 & tx_beat = 0 & !tx_pend
    & (REALIGN_DURING_CHANGE | rx_align = ALIGNED)
    & (bad = LANES | (rx_align = ALIGNED & considered(bad) & live(rx_map, rx_width, bad) > 0))
  ==>
  begin
    rx_word0(bad);
    tx_words     := 1;
    tx_new_width := X4;
    for s : slot_t do
      tx_new_map[s] := s;
    end;
    tx_lead := lead;
    if replay then
      tx_new_seq := (tx_seq + lead + SEQ_SPACE - 1) % SEQ_SPACE;
    else
      tx_new_seq := (tx_seq + lead) % SEQ_SPACE;
    end;
  end;

  ruleset a : lane_t; b : lane_t do
    rule "E1 to x2"
      a < b & tx_words = 0 & tx_beat = 0 & !tx_pend
      & (lane[a] = IN_SET | lane[b] = IN_SET)
      & (REALIGN_DURING_CHANGE | rx_align = ALIGNED)
      & (bad = LANES | (rx_align = ALIGNED & considered(bad) & live(rx_map, rx_width, bad) > 0))
    ==>
    begin
      rx_word0(bad);
      tx_words     := 1;
      tx_new_width := X2;
      tx_new_map[0] := a;
      tx_new_map[1] := b;
      tx_lead := lead;
      if replay then
        tx_new_seq := (tx_seq + lead + SEQ_SPACE - 1) % SEQ_SPACE;
      else
        tx_new_seq := (tx_seq + lead) % SEQ_SPACE;
      end;
    end;
  end;

end;

ruleset bad : lane_opt do

  rule "E2"
    tx_words = 1
    & (bad = LANES | (rx_align = ALIGNED & considered(bad) & rx_good[bad] & good_copies(bad) > 0))
  ==>
  begin
    rx_word1(bad);
    tx_words := 2;
  end;

  rule "E3"
    tx_words = 2
    & (bad = LANES | (rx_align = ALIGNED & considered(bad) & rx_good[bad] & good_copies(bad) > 0))
  ==>
  begin
    rx_word2(bad);
    tx_words := 0;
    if tx_lead = 0 then
      tx_switch();
    else
      tx_pend := true;
    end;
  end;

end;

-- ==========================================================================
-- Lane faults and realignment
-- ==========================================================================

-- A lane fails by watchdog or lost lock. The model keeps one lane of every
-- map that the link uses in the read set, and one good copy of a message
-- in flight, which is the most the port can be asked to survive.
ruleset l : lane_t do

  rule "lane fails"
    lane[l] = IN_SET
    & lanes_out() < MAX_OUT
    & live(tx_map, tx_width, l) > 0
    & (tx_words = 0 & !tx_pend | live(tx_new_map, tx_new_width, l) > 0)
    & (rx_align = REALIGNING | track = T_IDLE | track = T_PENDING | good_copies(l) > 0)
  ==>
  begin
    lane[l] := FAILED;
  end;

  rule "lane returns"
    lane[l] = FAILED
  ==>
  begin
    lane[l] := JOINING;
  end;

end;

rule "realign"
  rx_align = ALIGNED
  & (REALIGN_DURING_CHANGE | tx_words = 0 & !tx_pend)
==>
begin
  rx_align := REALIGNING;
  rx_cancel();
end;

-- ==========================================================================
-- Start and properties
-- ==========================================================================

startstate "reset, x4 on lanes 0 to 3"
begin
  tx_width := X4;
  rx_width := X4;
  for s : slot_t do
    tx_map[s] := s;
    rx_map[s] := s;
  end;
  tx_beat  := 0;
  tx_seq   := 0;
  tx_words := 0;
  tx_pend  := false;
  undefine tx_new_width;
  undefine tx_new_map;
  undefine tx_lead;
  undefine tx_new_seq;

  for l : lane_t do
    lane[l] := IN_SET;
  end;

  rx_align := ALIGNED;
  rx_beat  := 0;
  track    := T_IDLE;
  rx_check := false;
  undefine rx_check_seq;
  undefine rx_good;
  undefine rx_new_width;
  undefine rx_new_map;
  undefine rx_lead;
  undefine rx_new_seq;
end;

invariant "tracker follows the link between changes"
  rx_align = ALIGNED & tx_words = 0 & !tx_pend
  -> track = T_IDLE & rx_width = tx_width & rx_map = tx_map;

invariant "pending change matches the link"
  rx_align = ALIGNED & track = T_PENDING
  -> tx_pend & rx_lead = tx_lead & rx_new_map = tx_new_map & rx_new_width = tx_new_width;

invariant "one lane of the map stays in the read set"
  live(tx_map, tx_width, LANES) > 0;

liveness "change completes"
  track = T_IDLE & tx_words = 0 & !tx_pend;

liveness "port aligned"
  rx_align = ALIGNED;

cover "message with a corrupt copy"
  track = T_E2 & exists l : lane_t do considered(l) & !rx_good[l] end;

cover "message at x2 with one lane left"
  track = T_E2 & rx_width = X2 & live(rx_map, rx_width, LANES) = 1;

cover "message at x2 with one good copy of two"
  track = T_E2 & rx_width = X2 & live(rx_map, rx_width, LANES) = 2 & good_copies(LANES) = 1;

cover "change pending around a failed lane"
  track = T_PENDING & exists l : lane_t do lane[l] = FAILED & in_map(rx_map, rx_width, l) end;

cover "switch check with word 0 on a failed lane"
  rx_check & lane[rx_map[0]] != IN_SET;

cover "message straight after a switch"
  track = T_E1 & rx_check;

cover "map names a joining lane"
  exists l : lane_t do lane[l] = JOINING & in_map(tx_map, tx_width, l) end;

cover "realignment"
  rx_align = REALIGNING;
