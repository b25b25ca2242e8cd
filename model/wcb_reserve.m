-- The snoop port's ready rule against the hit slots and the miss queue, one clock edge per step.

-- SIZES
const
  SLOTS       : 8;
  MISSQ       : 4;
  HIT_RESERVE : 3;                    -- least free slots for bisnp_ready
  MISS_RESERVE : 3;                   -- least free miss queue places for bisnp_ready
  PACE_WAIT   : 8;                    -- misses loaded over a ready hit response before the port pauses
  PACE_HOLD   : true;                 -- false gives the one-cycle pause of release 1.0
  HIT_LOADS   : 11;                   -- BIRsp loads within which a ready hit response is loaded
  PERIODIC    : false;                -- a snoop at every ready edge, birsp_ready at one edge in 2, 3 or 4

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
  hit_wait    : 0..PACE_WAIT-1;       -- response pacing counter
  period      : 0..4;                 -- edges between birsp_ready edges, 0 when birsp_ready is free
  phase       : 0..3;                 -- birsp_ready is high at the edge that ends phase 0
  passed      : 0..HIT_LOADS-1;       -- check only: misses loaded over a ready hit response
  waited      : 0..4*HIT_LOADS-1;     -- check only: edges with a ready hit response and no hit load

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
-- The periodic case starts at every phase of each period.
ruleset start_period : 2..4; start_phase : 0..3 do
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
  hit_wait := 0;
  passed := 0;
  waited := 0;
  if PERIODIC then
    period := start_period;
    phase := start_phase % start_period;
  else
    period := 0;
    phase := 0;
  endif;
end;
endruleset;

-- CLOCK EDGE
-- Inputs: a snoop accepted, whether the snoop in S1 hits, how many slots see their last owed line leave on
-- RwD, birsp_ready, and the drain pacing counter at 8.
-- Entries are left out, so hits and the handshakes that clear owed bits are free inputs. One handshake can
-- clear several slots, because one entry can owe them all. Only the number of slots that clear matters to
-- the free count, so the lowest slots that owe a line clear first.
-- In the periodic case the device sends a snoop whenever bisnp_ready is high, and no closed line waits, so
-- the drain pacing counter stays below 8.
ruleset snoop : boolean; hit : boolean; rwd : 0..SLOTS; birsp_ready : boolean; pace : boolean do
rule "clock edge"
  (snoop -> bisnp_ready)
  & (hit -> s1_valid)
  & rwd <= owing()
  & (birsp_ready -> birsp_valid)
  & (PERIODIC -> snoop = bisnp_ready & birsp_ready = (phase = 0 & birsp_valid) & !pace)
==>
var free      : 0..SLOTS;
var new_slot  : 0..SLOTS;
var take      : 0..SLOTS;
var left      : 0..SLOTS;
var old_slot  : array [slot_t] of slot_r;
var old_used  : 0..MISSQ;
var hit_ready : boolean;
var wait_full : boolean;
var pace_hit  : boolean;
begin
  free := free_slots();
  old_slot := slot;
  old_used := missq_used;
  hit_ready := exists s : slot_t do slot[s].valid & !slot[s].owed endexists;
  wait_full := hit_wait = PACE_WAIT - 1;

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
  take := SLOTS;
  pace_hit := PACE_HOLD & wait_full & hit_ready;
  if !birsp_valid | birsp_ready then
    birsp_valid := false;
    if old_used > 0 then
      birsp_valid := true;
      missq_used := missq_used - 1;

      -- RESPONSE PACING
      -- Without PACE_HOLD the eighth such load pauses the port for one cycle and the counter wraps to 0.
      if hit_ready then
        if !PACE_HOLD then
          pace_hit := wait_full;
          hit_wait := (hit_wait + 1) % PACE_WAIT;
        elsif !wait_full then
          hit_wait := hit_wait + 1;
        endif;
        assert passed < HIT_LOADS - 1 "ready hit response not loaded within its load bound";
        passed := passed + 1;
      endif;
    else
      for s : slot_t do
        if take = SLOTS & old_slot[s].valid & !old_slot[s].owed then take := s; endif;
      endfor;
      if take < SLOTS then
        birsp_valid := true;
        slot[take].valid := false;
        hit_wait := 0;
        passed := 0;
      endif;
    endif;
  endif;

  -- EDGE BOUND
  -- The register loads at every birsp_ready edge, so a hit response is loaded within HIT_LOADS periods of
  -- the handshake that made it ready or of the last hit load.
  if period > 0 then
    phase := (phase + 1) % period;
    if hit_ready & take = SLOTS then
      assert waited < HIT_LOADS * period - 1 "ready hit response not loaded within its edge bound";
      waited := waited + 1;
    else
      waited := 0;
    endif;
  endif;

  -- BISNP INPUT REGISTER
  s1_valid := snoop;
  bisnp_ready := free >= HIT_RESERVE & MISSQ - old_used >= MISS_RESERVE & !pace & !pace_hit;
end;
endruleset;

-- DEADLOCK
-- With a snoop at every ready edge the port never empties, so the periodic case has only the bounds above.
liveness "every snoop gets its BIRsp"
  PERIODIC | (!s1_valid & missq_used = 0 & !birsp_valid & forall s : slot_t do !slot[s].valid endforall);

-- COVERAGE
-- Rumur fails a cover that is never hit, so a reserve above the exact one fails here as well.
cover "every slot in use"
  free_slots() = 0;

cover "miss queue full"
  missq_used = MISSQ;

-- A load or edge bound above the exact one leaves its cover unhit. The general case has no edge bound.
cover "a hit response reaches its load bound"
  passed = HIT_LOADS - 1;

cover "a hit response reaches its edge bound, birsp_ready at one edge in 2"
  !PERIODIC | (period = 2 & waited = HIT_LOADS * 2 - 1);

cover "a hit response reaches its edge bound, birsp_ready at one edge in 3"
  !PERIODIC | (period = 3 & waited = HIT_LOADS * 3 - 1);

cover "a hit response reaches its edge bound, birsp_ready at one edge in 4"
  !PERIODIC | (period = 4 & waited = HIT_LOADS * 4 - 1);
