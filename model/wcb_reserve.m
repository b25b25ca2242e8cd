-- The snoop port's ready rule against the hit slots and the miss queue, one clock edge per step.

-- SIZES
const
  SLOTS       : 8;
  MISSQ       : 4;
  HIT_RESERVE : 3;                    -- least free slots for bisnp_ready
  MISS_RESERVE : 3;                   -- least free miss queue places for bisnp_ready

-- TYPES
type
  slot_t : 0..SLOTS-1;

  slot_r : record
    valid : boolean;
    owed  : boolean;                  -- some entry or skid slot still owes a line
  end;

-- STATE
var
  bisnp_ready : boolean;
  s1_valid    : boolean;              -- the input register is the S1 presentation
  slot        : array [slot_t] of slot_r;
  missq_used  : 0..MISSQ;
  birsp_valid : boolean;

-- FUNCTIONS
function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function owing() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].owed then n := n + 1; endif;
  endfor;
  return n;
end;

-- START
startstate
begin
  bisnp_ready := true;
  s1_valid := false;
  for s : slot_t do
    slot[s].valid := false;
    slot[s].owed := false;
  endfor;
  missq_used := 0;
  birsp_valid := false;
end;

-- CLOCK EDGE
-- Inputs: a snoop accepted, whether the snoop in S1 hits, how many slots see their last owed line leave on
-- RwD, birsp_ready, and a pacing counter at 8.
-- Entries are left out, so hits and the handshakes that clear owed bits are free inputs. One handshake can
-- clear several slots, because one entry can owe them all. Only the number of slots that clear matters to
-- the free count, so the lowest slots that owe a line clear first.
ruleset snoop : boolean; hit : boolean; rwd : 0..SLOTS; birsp_ready : boolean; pace : boolean do
rule "clock edge"
  (snoop -> bisnp_ready)
  & (hit -> s1_valid)
  & rwd <= owing()
  & (birsp_ready -> birsp_valid)
==>
var free      : 0..SLOTS;
var new_slot  : 0..SLOTS;
var take      : 0..SLOTS;
var left      : 0..SLOTS;
var old_slot  : array [slot_t] of slot_r;
var old_used  : 0..MISSQ;
begin
  free := free_slots();
  old_slot := slot;
  old_used := missq_used;

  -- S1
  -- The tail place of the miss queue is written by every snoop in S1, so a hit needs it free as well.
  if s1_valid then
    assert missq_used < MISSQ "snoop in S1 finds the miss queue full";
    if hit then
      new_slot := SLOTS;
      for s : slot_t do
        if new_slot = SLOTS & !old_slot[s].valid then new_slot := s; endif;
      endfor;
      assert new_slot < SLOTS "snoop search found no free response slot";
      slot[new_slot].valid := true;
      slot[new_slot].owed := true;
    else
      missq_used := missq_used + 1;
    endif;
  endif;

  -- RWD HANDSHAKE
  left := rwd;
  for s : slot_t do
    if left > 0 & old_slot[s].owed then
      slot[s].owed := false;
      left := left - 1;
    endif;
  endfor;

  -- BIRSP REGISTER
  -- Misses go first, and a slot is ready from the cycle after its owed bits clear.
  if !birsp_valid | birsp_ready then
    birsp_valid := false;
    if old_used > 0 then
      birsp_valid := true;
      missq_used := missq_used - 1;
    else
      take := SLOTS;
      for s : slot_t do
        if take = SLOTS & old_slot[s].valid & !old_slot[s].owed then take := s; endif;
      endfor;
      if take < SLOTS then
        birsp_valid := true;
        slot[take].valid := false;
      endif;
    endif;
  endif;

  -- BISNP INPUT REGISTER
  s1_valid := snoop;
  bisnp_ready := free >= HIT_RESERVE & MISSQ - old_used >= MISS_RESERVE & !pace;
end;
endruleset;

-- DEADLOCK
liveness "every snoop gets its BIRsp"
  !s1_valid & missq_used = 0 & !birsp_valid & forall s : slot_t do !slot[s].valid endforall;

-- COVERAGE
-- Rumur fails a cover that is never hit, so a reserve above the exact one fails here as well.
cover "every slot in use"
  free_slots() = 0;

cover "miss queue full"
  missq_used = MISSQ;
