-- The order in which the BIRsp register takes ready hit responses, with every hit slot in its place.

-- SIZES
const
  SLOTS        : 8;
  ALL_SLOTS    : (1 << SLOTS) - 1;    -- mask of every slot
  MISSQ        : 4;
  HIT_RESERVE  : 3;                   -- least free slots for bisnp_ready
  MISS_RESERVE : 3;                   -- least free miss queue places for bisnp_ready
  PACE_WAIT    : 8;                   -- misses loaded over a ready hit response before the port holds
  IN_TURN      : true;                -- false takes the lowest ready slot, as up to release 1.2
  TURN_LOADS   : 77;                  -- BIRsp loads within which each ready hit response is loaded

-- TYPES
type
  slot_t : 0..SLOTS-1;

-- STATE
-- Slot sets are masks with bit s for slot s, as in the RTL. They are declared as plain ranges, because Rumur
-- reads & on a named range type as the boolean AND and rejects it.
var
  bisnp_ready : boolean;
  s1_valid    : boolean;              -- the input register is the S1 presentation
  slot_valid  : 0..ALL_SLOTS;
  slot_owed   : 0..ALL_SLOTS;         -- some entry or skid slot still owes a line
  missq_used  : 0..MISSQ;
  birsp_valid : boolean;
  hit_wait    : 0..PACE_WAIT-1;       -- response pacing counter
  hit_above   : 0..ALL_SLOTS;         -- slots above the one loaded last
  fresh       : 0..SLOTS;             -- slot taken at the last edge, SLOTS for none
  watched     : 0..SLOTS;             -- check only: slot whose response is counted, SLOTS for none
  loads       : 0..TURN_LOADS-1;      -- check only: loads ahead of that response
  ahead       : 0..SLOTS-1;           -- check only: hit loads ahead of that response

-- FUNCTIONS
function lowest(m : 0..ALL_SLOTS) : 0..ALL_SLOTS;
var first : 0..ALL_SLOTS;
begin
  first := 0;
  for s : slot_t do
    if first = 0 & (m & (1 << s)) != 0 then first := 1 << s; endif;
  endfor;
  return first;
end;

function used(m : 0..ALL_SLOTS) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if (m & (1 << s)) != 0 then n := n + 1; endif;
  endfor;
  return n;
end;

-- Slots that the search passes before slot w, going up from the slot loaded last and wrapping to slot 0
function passed_before(w : slot_t) : 0..ALL_SLOTS;
begin
  if (hit_above & (1 << w)) != 0 then
    return hit_above & ((1 << w) - 1);
  else
    return hit_above | ((1 << w) - 1);
  endif;
end;

-- START
procedure restart();
begin
  bisnp_ready := true;
  s1_valid := false;
  slot_valid := 0;
  slot_owed := 0;
  missq_used := 0;
  birsp_valid := false;
  hit_wait := 0;
  hit_above := ALL_SLOTS;
  fresh := SLOTS;
  watched := SLOTS;
  loads := 0;
  ahead := 0;
end;

startstate
begin
  restart();
end;

-- WATCHED RESPONSE
-- While the watched response is ready, every pick comes before it in the search, so a slot after it is never
-- loaded first and only its valid bit still matters. Owed bits after it are cleared to merge states that
-- differ only there. The run restarts when the watched response is loaded, because from then on the
-- merged bits would matter.
procedure merge();
var after : 0..ALL_SLOTS;
begin
  after := ALL_SLOTS - passed_before(watched) - (1 << watched);
  slot_owed := slot_owed - (slot_owed & after);
  if fresh < SLOTS then
    if (after & (1 << fresh)) != 0 then fresh := SLOTS; endif;
  endif;
end;

-- RWD HANDSHAKE
-- Entries are left out. An entry can owe any set of slots and the drain order is free, so any owed slots can
-- clear at an edge. Each clears in a step of its own after that edge and is ready at the next one. The slot
-- taken at the same edge stays owed, because its owed bits are set at that edge.
-- A run can start to watch a response when its slot clears, so every response is watched in some run.
ruleset s : slot_t; watch : boolean do
rule "last owed line leaves"
  (slot_owed & (1 << s)) != 0
  & s != fresh
  & (watch -> watched = SLOTS)
==>
begin
  slot_owed := slot_owed - (1 << s);
  if watch then
    watched := s;
  endif;
  if watched < SLOTS then
    merge();
  endif;
end;
endruleset;

-- CLOCK EDGE
-- Inputs: a snoop accepted, whether the snoop in S1 hits, and birsp_ready.
-- The drain pacing drop is left out. It only holds bisnp_ready low, and the device can always hold back a
-- snoop.
ruleset snoop : boolean; hit : boolean; birsp_ready : boolean do
rule "clock edge"
  (snoop -> bisnp_ready)
  & (hit -> s1_valid)
  & (birsp_ready -> birsp_valid)
==>
var free      : 0..SLOTS;
var ready     : 0..ALL_SLOTS;
var new_slot  : 0..ALL_SLOTS;
var take      : 0..ALL_SLOTS;
var old_used  : 0..MISSQ;
var loaded    : boolean;
var wait_full : boolean;
var pace_hit  : boolean;
begin
  free := SLOTS - used(slot_valid);
  ready := slot_valid - slot_owed;
  old_used := missq_used;
  wait_full := hit_wait = PACE_WAIT - 1;

  -- S1
  -- The tail place of the miss queue is written by every snoop in S1, so a hit needs it free as well.
  fresh := SLOTS;
  if s1_valid then
    assert missq_used < MISSQ "snoop in S1 finds the miss queue full";
    if hit then
      new_slot := lowest(ALL_SLOTS - slot_valid);
      assert new_slot != 0 "snoop search found no free response slot";
      slot_valid := slot_valid + new_slot;
      slot_owed := slot_owed + new_slot;
      for s : slot_t do
        if new_slot = (1 << s) then fresh := s; endif;
      endfor;
    else
      missq_used := missq_used + 1;
    endif;
  endif;

  -- BIRSP REGISTER
  -- Misses go first. A load from the top slot leaves the RTL mask empty, which picks as a full mask does,
  -- so the model keeps a full one to save states.
  take := 0;
  loaded := false;
  pace_hit := wait_full & ready != 0;
  if !birsp_valid | birsp_ready then
    birsp_valid := false;
    if old_used > 0 then
      loaded := true;
      birsp_valid := true;
      missq_used := missq_used - 1;

      -- RESPONSE PACING
      if ready != 0 & !wait_full then
        hit_wait := hit_wait + 1;
      endif;
    else
      if IN_TURN & (ready & hit_above) != 0 then
        take := lowest(ready & hit_above);
      else
        take := lowest(ready);
      endif;
      if take != 0 then
        loaded := true;
        birsp_valid := true;
        slot_valid := slot_valid - take;
        hit_wait := 0;
        if IN_TURN & take != (1 << (SLOTS - 1)) then
          hit_above := ALL_SLOTS - (take | (take - 1));
        else
          hit_above := ALL_SLOTS;
        endif;
      endif;
    endif;
  endif;

  -- Every edge with birsp_ready high loads the register, so the turn bound holds in such edges as well.
  assert !(birsp_ready & ready != 0 & !loaded) "birsp_ready edge without a load while a hit response is ready";

  -- BISNP INPUT REGISTER
  s1_valid := snoop;
  bisnp_ready := free >= HIT_RESERVE & MISSQ - old_used >= MISS_RESERVE & !pace_hit;

  -- TURN BOUND
  if watched < SLOTS then
    if take = (1 << watched) then
      restart();
    else
      if loaded then
        assert loads < TURN_LOADS - 1 "ready hit response not loaded within its turn bound";
        loads := loads + 1;
        if take != 0 then
          assert ahead < SLOTS - 1 "more than seven hit responses loaded ahead of a ready one";
          ahead := ahead + 1;
        endif;
      endif;
      merge();
    endif;
  endif;
end;
endruleset;

-- COVERAGE
cover "every slot in use"
  slot_valid = ALL_SLOTS;

cover "miss queue full"
  missq_used = MISSQ;

-- A bound above the exact one leaves its cover unhit.
cover "a hit response reaches its turn bound"
  loads = TURN_LOADS - 1;

cover "seven hit responses loaded ahead of a ready one"
  ahead = SLOTS - 1;
