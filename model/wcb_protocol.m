-- Messages between the mesh, the write-combining buffer and the CXL device, one transfer per step.

-- SIZES
const
  ENTRIES : 2;
  LINES   : 2;
  BYTES   : 2;                        -- one byte per chunk, so a line is full when both are written
  TAGS    : 2;
  SLOTS   : 2;
  SKID    : 2;                        -- mesh skid buffer
  RWDQ    : 2;                        -- RwD output queue

-- TYPES
type
  entry_t  : scalarset(ENTRIES);
  line_t   : scalarset(LINES);
  tag_t    : scalarset(TAGS);
  slot_t   : scalarset(SLOTS);
  byte_t   : 0..BYTES-1;
  count_t  : 0..ENTRIES+SKID;
  bytes_t  : array [byte_t] of boolean;
  tags_t   : array [tag_t] of boolean;
  slots_t  : array [slot_t] of boolean;

  state_t  : enum { FREE, OPEN, CLOSED, READING };
  class_t  : enum { BY_CLOSE, BY_PROMOTE, BY_HIT };

  -- Data is kept as one bit per byte copy: true while the copy is the newest write of that byte.
  entry_r : record
    state : state_t;
    line  : line_t;
    mask  : bytes_t;
    fresh : bytes_t;
    class : class_t;
    owed  : slots_t;
    watch : tags_t;                   -- ghost: snoops accepted after this data
  end;

  write_r : record
    line  : line_t;
    be    : bytes_t;
    fresh : bytes_t;
    owed  : slots_t;
    watch : tags_t;
  end;

  snoop_r : record
    tag   : tag_t;
    block : boolean;
    line  : line_t;                   -- undefined for a block snoop
  end;

  slot_r : record
    valid : boolean;
    tag   : tag_t;
    block : boolean;
    count : count_t;
  end;

  response_r : record
    tag   : tag_t;
    block : boolean;
  end;

-- STATE
var
  entry      : array [entry_t] of entry_r;
  skid       : array [0..SKID-1] of write_r;
  skid_used  : 0..SKID;
  snoop      : snoop_r;               -- BISnp skid register
  snoop_valid: boolean;
  slot       : array [slot_t] of slot_r;
  missq      : array [0..TAGS-1] of response_r;
  missq_used : 0..TAGS;
  rwdq       : array [0..RWDQ-1] of entry_t;
  rwdq_used  : 0..RWDQ;
  birsp      : response_r;
  birsp_valid: boolean;

  -- device side
  tag_busy   : tags_t;
  tag_block  : array [tag_t] of boolean;
  behind     : array [line_t] of bytes_t;    -- device lacks the newest write of the byte

-- FUNCTIONS
function covers(s : snoop_r; l : line_t) : boolean;
begin
  if s.block then return true; endif;
  return s.line = l;
end;

function live(e : entry_t) : boolean;
begin
  return entry[e].state != FREE;
end;

function line_live(l : line_t) : boolean;
begin
  return exists e : entry_t do live(e) & entry[e].line = l endexists;
end;

function full(m : bytes_t) : boolean;
begin
  return forall b : byte_t do m[b] endforall;
end;

function any_slot(m : slots_t) : boolean;
begin
  return exists s : slot_t do m[s] endexists;
end;

function rank(c : class_t) : 0..2;
begin
  switch c
  case BY_HIT: return 2;
  case BY_PROMOTE: return 1;
  else return 0;
  endswitch;
end;

function owed_count(s : slot_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].owed[s] then n := n + 1; endif;
  endfor;
  for i := 0 to SKID-1 do
    if i < skid_used then
      if skid[i].owed[s] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function buffer_empty() : boolean;
begin
  return skid_used = 0 & forall e : entry_t do !live(e) endforall;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].mask;
  undefine entry[e].fresh;
  undefine entry[e].class;
  for s : slot_t do entry[e].owed[s] := false; endfor;
  for t : tag_t do entry[e].watch[t] := false; endfor;
end;

procedure pop_skid();
begin
  for i := 0 to SKID-2 do
    if i+1 < skid_used then skid[i] := skid[i+1]; else undefine skid[i]; endif;
  endfor;
  undefine skid[SKID-1];
  skid_used := skid_used - 1;
end;

procedure pop_rwdq();
begin
  for i := 0 to RWDQ-2 do
    if i+1 < rwdq_used then rwdq[i] := rwdq[i+1]; else undefine rwdq[i]; endif;
  endfor;
  undefine rwdq[RWDQ-1];
  rwdq_used := rwdq_used - 1;
end;

procedure pop_missq();
begin
  for i := 0 to TAGS-2 do
    if i+1 < missq_used then missq[i] := missq[i+1]; else undefine missq[i]; endif;
  endfor;
  undefine missq[TAGS-1];
  missq_used := missq_used - 1;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].valid := false;
  undefine slot[s].tag;
  undefine slot[s].block;
  undefine slot[s].count;
end;

procedure accept_snoop(t : tag_t; block : boolean);
begin
  tag_busy[t] := true;
  tag_block[t] := block;
  snoop.tag := t;
  snoop.block := block;
  snoop_valid := true;

  -- ghost: the response must wait for every write accepted up to now
  for i := 0 to SKID-1 do
    if i < skid_used then
      if covers(snoop, skid[i].line) then skid[i].watch[t] := true; endif;
    endif;
  endfor;
  for e : entry_t do
    if live(e) then
      if covers(snoop, entry[e].line) then entry[e].watch[t] := true; endif;
    endif;
  endfor;
end;

-- START
startstate
begin
  for e : entry_t do clear_entry(e); endfor;
  undefine skid;
  skid_used := 0;
  undefine snoop;
  snoop_valid := false;
  for s : slot_t do free_slot(s); endfor;
  undefine missq;
  missq_used := 0;
  undefine rwdq;
  rwdq_used := 0;
  undefine birsp;
  birsp_valid := false;
  for t : tag_t do
    tag_busy[t] := false;
    undefine tag_block[t];
  endfor;
  for l : line_t do
    for b : byte_t do behind[l][b] := false; endfor;
  endfor;
end;

-- MESH WRITE
ruleset l : line_t; enables : 1..3 do
  rule "mesh write accepted"
    skid_used < SKID
  ==>
  var w : write_r;
  begin
    w.line := l;
    for b : byte_t do
      w.be[b] := ((enables >> b) & 1) = 1;
      if w.be[b] then
        w.fresh[b] := true;
        behind[l][b] := true;

        -- every older copy of the byte is now stale
        for i := 0 to SKID-1 do
          if i < skid_used then
            if skid[i].line = l & skid[i].be[b] then skid[i].fresh[b] := false; endif;
          endif;
        endfor;
        for e : entry_t do
          if live(e) then
            if entry[e].line = l & entry[e].mask[b] then entry[e].fresh[b] := false; endif;
          endif;
        endfor;
      else
        undefine w.fresh[b];
      endif;
    endfor;
    for s : slot_t do w.owed[s] := false; endfor;
    for t : tag_t do w.watch[t] := false; endfor;
    skid[skid_used] := w;
    skid_used := skid_used + 1;
  end;
endruleset;

-- BISNP
ruleset t : tag_t; l : line_t do
  rule "device sends BISnp"
    !snoop_valid & !tag_busy[t]
  ==>
  begin
    snoop.line := l;
    accept_snoop(t, false);
  end;
endruleset;

ruleset t : tag_t do
  rule "device sends block BISnp"
    !snoop_valid & !tag_busy[t]
  ==>
  begin
    undefine snoop.line;
    accept_snoop(t, true);
  end;
endruleset;

-- SNOOP SEARCH
rule "snoop misses"
  snoop_valid
  & !(exists e : entry_t do live(e) & covers(snoop, entry[e].line) endexists)
  & !(exists i : 0..SKID-1 do i < skid_used & covers(snoop, skid[i].line) endexists)
==>
begin
  assert missq_used < TAGS "miss queue overflow";
  missq[missq_used].tag := snoop.tag;
  missq[missq_used].block := snoop.block;
  missq_used := missq_used + 1;
  undefine snoop;
  snoop_valid := false;
end;

ruleset s : slot_t do
  rule "snoop hits"
    snoop_valid & !slot[s].valid
    & ((exists e : entry_t do live(e) & covers(snoop, entry[e].line) endexists)
       | (exists i : 0..SKID-1 do i < skid_used & covers(snoop, skid[i].line) endexists))
  ==>
  var count : count_t;
  begin
    count := 0;
    for e : entry_t do
      if live(e) then
        if covers(snoop, entry[e].line) then
          count := count + 1;
          entry[e].owed[s] := true;
          switch entry[e].state
          case OPEN, CLOSED:
            entry[e].state := CLOSED;
            entry[e].class := BY_HIT;
          case READING:
          else
            error "snoop hit on a free entry";
          endswitch;
        endif;
      endif;
    endfor;
    for i := 0 to SKID-1 do
      if i < skid_used then
        if covers(snoop, skid[i].line) then
          count := count + 1;
          skid[i].owed[s] := true;
        endif;
      endif;
    endfor;
    slot[s].valid := true;
    slot[s].tag := snoop.tag;
    slot[s].block := snoop.block;
    slot[s].count := count;
    undefine snoop;
    snoop_valid := false;
  end;
endruleset;

-- Every response slot is taken and a snoop that hits is waiting.
invariant "snoop search never stalls for a slot"
  (snoop_valid & forall s : slot_t do slot[s].valid endforall)
  -> !((exists e : entry_t do live(e) & covers(snoop, entry[e].line) endexists)
       | (exists i : 0..SKID-1 do i < skid_used & covers(snoop, skid[i].line) endexists));

-- WRITE SEARCH
-- Write and snoop searches are separate steps, which covers the snoop-first order in either interleaving.
ruleset e : entry_t do
  rule "write merges"
    skid_used > 0 & entry[e].state = OPEN & entry[e].line = skid[0].line
  ==>
  begin
    for b : byte_t do
      if skid[0].be[b] then
        entry[e].mask[b] := true;
        entry[e].fresh[b] := skid[0].fresh[b];
      endif;
    endfor;
    for s : slot_t do
      if skid[0].owed[s] then entry[e].owed[s] := true; endif;
    endfor;
    for t : tag_t do
      if skid[0].watch[t] then entry[e].watch[t] := true; endif;
    endfor;
    if any_slot(skid[0].owed) then
      entry[e].state := CLOSED;
      entry[e].class := BY_HIT;
    elsif full(entry[e].mask) then
      entry[e].state := CLOSED;
      entry[e].class := BY_CLOSE;
    endif;
    pop_skid();
  end;

  rule "write allocates"
    skid_used > 0 & !live(e) & !line_live(skid[0].line)
  ==>
  begin
    entry[e].state := OPEN;
    entry[e].line := skid[0].line;
    entry[e].mask := skid[0].be;
    entry[e].fresh := skid[0].fresh;
    entry[e].owed := skid[0].owed;
    entry[e].watch := skid[0].watch;
    if any_slot(skid[0].owed) then
      entry[e].state := CLOSED;
      entry[e].class := BY_HIT;
    elsif full(entry[e].mask) then
      entry[e].state := CLOSED;
      entry[e].class := BY_CLOSE;
    endif;
    pop_skid();
  end;

  -- a write that finds its line closed waits and promotes the entry
  rule "write waits and promotes"
    skid_used > 0 & entry[e].state = CLOSED & entry[e].line = skid[0].line & entry[e].class = BY_CLOSE
  ==>
  begin
    entry[e].class := BY_PROMOTE;
  end;
endruleset;

-- CLOSE BY TIMEOUT, FLUSH OR SPACE
ruleset e : entry_t do
  rule "entry closes"
    entry[e].state = OPEN
  ==>
  begin
    entry[e].state := CLOSED;
    entry[e].class := BY_CLOSE;
  end;
endruleset;

-- DRAIN
ruleset e : entry_t do
  rule "drain selects entry"
    entry[e].state = CLOSED & rwdq_used < RWDQ
    & !(exists f : entry_t do entry[f].state = CLOSED & rank(entry[f].class) > rank(entry[e].class) endexists)
  ==>
  begin
    entry[e].state := READING;
    rwdq[rwdq_used] := e;
    rwdq_used := rwdq_used + 1;
  end;
endruleset;

rule "device takes RwD"
  rwdq_used > 0
==>
var e : entry_t;
begin
  e := rwdq[0];
  if entry[e].state != READING then
    error "RwD carries an entry that is not being read";
  endif;
  for b : byte_t do
    if entry[e].mask[b] then
      behind[entry[e].line][b] := !entry[e].fresh[b];
    endif;
  endfor;
  for s : slot_t do
    if entry[e].owed[s] then
      if !slot[s].valid then error "line owed on a free slot"; endif;
      assert slot[s].count > 0 "line owed on a slot with nothing owed";
      slot[s].count := slot[s].count - 1;
    endif;
  endfor;
  clear_entry(e);
  pop_rwdq();
end;

-- BIRSP
-- Misses go ahead of hit responses.
rule "BIRsp register takes a miss"
  !birsp_valid & missq_used > 0
==>
begin
  birsp := missq[0];
  birsp_valid := true;
  pop_missq();
end;

ruleset s : slot_t do
  rule "BIRsp register takes a hit response"
    !birsp_valid & missq_used = 0 & slot[s].valid & slot[s].count = 0
  ==>
  begin
    birsp.tag := slot[s].tag;
    birsp.block := slot[s].block;
    birsp_valid := true;
    free_slot(s);
  end;
endruleset;

rule "device takes BIRsp"
  birsp_valid
==>
var t : tag_t;
begin
  t := birsp.tag;
  if !tag_busy[t] then
    error "BIRsp for a tag with no snoop outstanding";
  endif;
  assert birsp.block = tag_block[t] "BIRsp opcode does not match the snoop";

  -- every write accepted before the snoop has left on RwD
  for i := 0 to SKID-1 do
    if i < skid_used then
      assert !skid[i].watch[t] "BIRsp sent while an older write waits in the skid buffer";
    endif;
  endfor;
  for e : entry_t do
    assert !entry[e].watch[t] "BIRsp sent before the snooped line left on RwD";
  endfor;

  tag_busy[t] := false;
  undefine tag_block[t];
  undefine birsp;
  birsp_valid := false;
end;

-- OWNERSHIP
invariant "one live entry per line"
  forall e : entry_t do forall f : entry_t do
    (e != f & live(e) & live(f)) -> entry[e].line != entry[f].line
  endforall endforall;

invariant "slot count matches owed lines"
  forall s : slot_t do slot[s].valid -> slot[s].count = owed_count(s) endforall;

invariant "free slot owes nothing"
  forall s : slot_t do !slot[s].valid -> owed_count(s) = 0 endforall;

-- DATA
invariant "live entry holds the newest bytes"
  forall e : entry_t do
    live(e) -> forall b : byte_t do
      entry[e].mask[b] -> (entry[e].fresh[b]
        | exists i : 0..SKID-1 do i < skid_used & skid[i].line = entry[e].line & skid[i].be[b] endexists)
    endforall
  endforall;

invariant "device holds every write once the buffer is empty"
  buffer_empty() -> forall l : line_t do forall b : byte_t do !behind[l][b] endforall endforall;

-- DEADLOCK
-- Rumur checks these as reachability, so from every reached state some sequence of steps must empty the buffer
-- and free every tag. An entry is freed only at its RwD handshake, so an empty buffer means that every write
-- accepted so far has left.
liveness "every write leaves on RwD"
  buffer_empty();

liveness "every snoop gets its BIRsp"
  forall t : tag_t do !tag_busy[t] endforall;
