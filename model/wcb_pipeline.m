-- The write-combining buffer's pipeline cycle by cycle, one rule firing per clock edge.

-- SIZES
const
  ENTRIES : 2;
  LINES   : 2;
  BYTES   : 2;                        -- one chunk of two bytes, so only a write with both enables fills it
  TAGS    : 2;
  SLOTS   : 2;                        -- hit tracker response slots
  SKID    : 2;                        -- mesh skid buffer
  INPUT   : 1;                        -- BISnp input register
  MISSQ   : 2;
  RWDQ    : 2;                        -- never more lines in flight than entries
  SPACE   : 1;                        -- close the oldest open entry while fewer entries than this are free

-- TYPES
type
  entry_t  : 0..ENTRIES-1;
  line_t   : 0..LINES-1;
  byte_t   : 0..BYTES-1;
  tag_t    : 0..TAGS-1;
  slot_t   : 0..SLOTS-1;
  count_t  : 0..ENTRIES+SKID;
  bytes_t  : array [byte_t] of boolean;
  tags_t   : array [tag_t] of boolean;
  slots_t  : array [slot_t] of boolean;

  state_t  : enum { FREE, OPEN, CLOSED, READING };
  vector_t : enum { NO_VECTOR, CLOSED_VECTOR, PROMOTED_VECTOR, HIT_VECTOR };

  -- byte copies carry one data bit: true while the copy holds the newest write of that byte
  entry_r : record
    state   : state_t;
    line    : line_t;
    vector  : vector_t;
    joining : vector_t;               -- write path closed it, joins at the next edge
    owed    : slots_t;
    mask    : bytes_t;                -- ghost: bytes merged so far
    fresh   : bytes_t;                -- ghost
    watch   : tags_t;                 -- ghost: snoops accepted after these bytes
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

  wstage_r : record                   -- W2 registers, loaded at the W1 edge
    valid : boolean;
    entry : entry_t;
    alloc : boolean;
    be    : bytes_t;
    fresh : bytes_t;
  end;

  dstage_r : record                   -- D0, macro output, D2 and queue lines
    valid : boolean;
    entry : entry_t;
    mask  : bytes_t;
    fresh : bytes_t;
  end;

  slot_r : record
    valid : boolean;
    tag   : tag_t;
    block : boolean;
    count : count_t;
  end;

  response_r : record
    valid : boolean;
    tag   : tag_t;
    block : boolean;
  end;

-- STATE
var
  entry       : array [entry_t] of entry_r;
  mesh_ready  : boolean;
  mskid       : array [0..SKID-1] of write_r;
  mskid_used  : 0..SKID;
  bisnp_ready : boolean;
  sskid       : array [0..INPUT-1] of snoop_r;
  sskid_used  : 0..INPUT;

  w2          : wstage_r;             -- macro write at the next edge
  macro_mask  : array [entry_t] of bytes_t;
  macro_data  : array [entry_t] of bytes_t;

  d0          : dstage_r;
  d1          : dstage_r;             -- macro output
  d2          : dstage_r;
  rwdq        : array [0..RWDQ-1] of dstage_r;
  rwdq_used   : 0..RWDQ;

  slot        : array [slot_t] of slot_r;
  missq       : array [0..MISSQ-1] of response_r;
  missq_used  : 0..MISSQ;
  birsp       : response_r;

  -- device side
  tag_busy    : tags_t;
  tag_block   : array [tag_t] of boolean;
  behind      : array [line_t] of bytes_t;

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

function buffer_empty() : boolean;
begin
  return mskid_used = 0 & forall e : entry_t do !live(e) endforall;
end;

function rank(v : vector_t) : 0..3;
begin
  switch v
  case HIT_VECTOR: return 3;
  case PROMOTED_VECTOR: return 2;
  case CLOSED_VECTOR: return 1;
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
    if i < mskid_used then
      if mskid[i].owed[s] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure clear_entry(var x : entry_r);
begin
  x.state := FREE;
  undefine x.line;
  x.vector := NO_VECTOR;
  x.joining := NO_VECTOR;
  for s : slot_t do x.owed[s] := false; endfor;
  undefine x.mask;
  undefine x.fresh;
  for t : tag_t do x.watch[t] := false; endfor;
end;

procedure clear_wstage(var x : wstage_r);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.alloc;
  undefine x.be;
  undefine x.fresh;
end;

procedure clear_dstage(var x : dstage_r);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.mask;
  undefine x.fresh;
end;

procedure clear_slot(var x : slot_r);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.block;
  undefine x.count;
end;

procedure clear_response(var x : response_r);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.block;
end;

-- START
startstate
begin
  for e : entry_t do
    clear_entry(entry[e]);
    undefine macro_mask[e];
    undefine macro_data[e];
  endfor;
  mesh_ready := true;
  undefine mskid;
  mskid_used := 0;
  bisnp_ready := true;
  undefine sskid;
  sskid_used := 0;
  clear_wstage(w2);
  clear_dstage(d0);
  clear_dstage(d1);
  clear_dstage(d2);
  for i := 0 to RWDQ-1 do clear_dstage(rwdq[i]); endfor;
  rwdq_used := 0;
  for s : slot_t do clear_slot(slot[s]); endfor;
  for i := 0 to MISSQ-1 do clear_response(missq[i]); endfor;
  missq_used := 0;
  clear_response(birsp);
  for t : tag_t do
    tag_busy[t] := false;
    undefine tag_block[t];
  endfor;
  for l : line_t do
    for b : byte_t do behind[l][b] := false; endfor;
  endfor;
end;

-- CLOCK EDGE
-- Inputs: a mesh write (0 none, 2l+1 byte 0 of line l, 2l+2 both bytes of line l), a snoop (0 none, l+1 line l,
-- LINES+1 block), rwd_ready, birsp_ready, and a timeout closing entry e (close = e+1).
-- Only legal input combinations are enumerated, because the liveness pass expands every one of them in every state.
ruleset write : 0..2*LINES; snoop : 0..LINES+1; rwd_ready : boolean; birsp_ready : boolean; close : 0..ENTRIES do
rule "clock edge"
  (write != 0 -> mesh_ready)
  & (snoop != 0 -> bisnp_ready & exists t : tag_t do !tag_busy[t] endexists)
  & (rwd_ready -> rwdq_used > 0)
  & (birsp_ready -> birsp.valid)
  & (close != 0 -> entry[close-1].state = OPEN)
==>
var next        : array [entry_t] of entry_r;
var rwd_fire    : boolean;
var rwd_entry   : entry_t;
var s1          : snoop_r;
var s1_valid    : boolean;
var count       : count_t;
var hit_slot    : 0..SLOTS;
var head        : write_r;
var w1_fire     : boolean;
var found       : 0..ENTRIES;
var target      : 0..ENTRIES;
var pick        : 0..ENTRIES;
var free_count  : 0..ENTRIES;
var next_w2     : wstage_r;
var next_d0     : dstage_r;
var read_word   : dstage_r;
var incoming    : write_r;
var tag         : 0..TAGS;
var mpop        : boolean;
var old_slot    : array [slot_t] of slot_r;
var write_line  : line_t;
var write_be    : 0..3;
var snoop_kind  : 0..2;
var snoop_line  : line_t;
begin
  -- INPUTS
  write_line := 0;
  write_be := 0;
  if write != 0 then
    write_line := (write - 1) / 2;
    write_be := (write % 2 = 1) ? 1 : 3;
  endif;
  snoop_line := 0;
  snoop_kind := 0;
  if snoop = LINES + 1 then
    snoop_kind := 2;
  elsif snoop != 0 then
    snoop_kind := 1;
    snoop_line := snoop - 1;
  endif;

  next := entry;
  old_slot := slot;
  count := 0;
  hit_slot := SLOTS;

  -- RWD HANDSHAKE
  -- The line leaves and its entry frees in the same update as the snoop search.
  rwd_fire := rwd_ready;
  if rwd_fire then
    rwd_entry := rwdq[0].entry;
    if entry[rwd_entry].state != READING then
      error "RwD line for an entry that is not being read";
    endif;
    for b : byte_t do
      if isundefined(rwdq[0].mask[b]) then
        error "RwD line carries a mask byte that was never written";
      endif;
      if rwdq[0].mask[b] != entry[rwd_entry].mask[b] then
        error "RwD enables differ from the bytes merged into the entry";
      endif;
      if rwdq[0].mask[b] then
        if isundefined(rwdq[0].fresh[b]) then
          error "RwD line carries a data byte that was never written";
        endif;
        if rwdq[0].fresh[b] != entry[rwd_entry].fresh[b] then
          error "RwD data differs from the bytes merged into the entry";
        endif;
        behind[entry[rwd_entry].line][b] := !rwdq[0].fresh[b];
      endif;
    endfor;
    for s : slot_t do
      if entry[rwd_entry].owed[s] then
        if !slot[s].valid then error "line owed on a free slot"; endif;
        assert slot[s].count > 0 "line owed on a slot with nothing owed";
        slot[s].count := slot[s].count - 1;
      endif;
    endfor;
    clear_entry(next[rwd_entry]);
    undefine macro_mask[rwd_entry];
    undefine macro_data[rwd_entry];
  endif;

  -- BIRSP HANDSHAKE
  if birsp_ready then
    tag := birsp.tag;
    if !tag_busy[tag] then error "BIRsp for a tag with no snoop outstanding"; endif;
    assert birsp.block = tag_block[tag] "BIRsp opcode does not match the snoop";
    for i := 0 to SKID-1 do
      if i < mskid_used then
        assert !mskid[i].watch[tag] "BIRsp sent while an older write waits in the skid buffer";
      endif;
    endfor;
    for e : entry_t do
      assert !entry[e].watch[tag] "BIRsp sent before the snooped line left on RwD";
    endfor;
    tag_busy[tag] := false;
    undefine tag_block[tag];
  endif;

  -- S1 SEARCH
  s1_valid := sskid_used > 0;
  if s1_valid then
    s1 := sskid[0];
    count := 0;
    for e : entry_t do
      if live(e) & !(rwd_fire & rwd_entry = e) then
        if covers(s1, entry[e].line) then count := count + 1; endif;
      endif;
    endfor;
    for i := 0 to SKID-1 do
      if i < mskid_used then
        if covers(s1, mskid[i].line) then count := count + 1; endif;
      endif;
    endfor;

    if count = 0 then
      assert missq_used < MISSQ "miss queue overflow";
    else
      hit_slot := SLOTS;
      for s : slot_t do
        if hit_slot = SLOTS & !slot[s].valid then hit_slot := s; endif;
      endfor;
      assert hit_slot < SLOTS "snoop search found no free response slot";
    endif;
  else
    undefine s1;
  endif;

  -- W1 SEARCH
  -- A write to the line in S1 waits one cycle, so the snoop goes first.
  w1_fire := false;
  found := ENTRIES;
  target := ENTRIES;
  clear_wstage(next_w2);
  if mskid_used > 0 then
    head := mskid[0];
    if !(s1_valid & covers(s1, head.line)) then
      for e : entry_t do
        if live(e) then
          if entry[e].line = head.line then found := e; endif;
        endif;
      endfor;
      if found < ENTRIES then
        assert !(entry[found].state = OPEN & exists s : slot_t do head.owed[s] endexists) "owed skid write finds an open entry";
        switch entry[found].state
        case OPEN:
          target := found;
        case CLOSED:
          if next[found].vector = CLOSED_VECTOR then next[found].vector := PROMOTED_VECTOR; endif;
          if next[found].joining = CLOSED_VECTOR then next[found].joining := PROMOTED_VECTOR; endif;
        case READING:
        else
          error "write search found a free entry";
        endswitch;
      else
        for e : entry_t do
          if target = ENTRIES & !live(e) then target := e; endif;
        endfor;
      endif;
    endif;
  endif;

  if target < ENTRIES then
    w1_fire := true;
    next_w2.valid := true;
    next_w2.entry := target;
    next_w2.alloc := found = ENTRIES;
    next_w2.be := head.be;
    next_w2.fresh := head.fresh;
    if found = ENTRIES then
      next[target].state := OPEN;
      next[target].line := head.line;
      next[target].mask := head.be;
      next[target].fresh := head.fresh;
    else
      for b : byte_t do
        if head.be[b] then
          next[target].mask[b] := true;
          next[target].fresh[b] := head.fresh[b];
        endif;
      endfor;
    endif;
    for s : slot_t do
      if head.owed[s] then next[target].owed[s] := true; endif;
    endfor;
    for t : tag_t do
      if head.watch[t] then next[target].watch[t] := true; endif;
    endfor;

    -- closed by the write path: joins its vector from W2, after the macro write is under way
    if exists s : slot_t do head.owed[s] endexists then
      next[target].state := CLOSED;
      next[target].joining := HIT_VECTOR;
    elsif forall b : byte_t do head.be[b] endforall then
      next[target].state := CLOSED;
      next[target].joining := CLOSED_VECTOR;
    endif;
  endif;

  -- CLOSE BY TIMEOUT, FLUSH OR SPACE
  free_count := 0;
  for e : entry_t do
    if !live(e) then free_count := free_count + 1; endif;
  endfor;
  pick := ENTRIES;
  if free_count < SPACE then
    for e : entry_t do
      if pick = ENTRIES & entry[e].state = OPEN then pick := e; endif;
    endfor;
  endif;
  for e : entry_t do
    if entry[e].state = OPEN & (e = pick | close = e + 1) then
      if next[e].joining = NO_VECTOR then
        next[e].state := CLOSED;
        next[e].vector := CLOSED_VECTOR;
      endif;
    endif;
  endfor;

  -- D0 SELECT
  -- Hits first, then promoted, then closed, never the entry in the W2 registers
  clear_dstage(next_d0);
  pick := ENTRIES;
  if rwdq_used + (d0.valid ? 1 : 0) + (d1.valid ? 1 : 0) + (d2.valid ? 1 : 0) < RWDQ then
    for e : entry_t do
      if entry[e].state = CLOSED & entry[e].vector != NO_VECTOR
         & !(w2.valid & w2.entry = e) then
        if pick = ENTRIES then
          pick := e;
        elsif rank(entry[e].vector) > rank(entry[pick].vector) then
          pick := e;
        endif;
      endif;
    endfor;
  endif;
  if pick < ENTRIES then
    next_d0.valid := true;
    next_d0.entry := pick;
    next[pick].state := READING;
    next[pick].vector := NO_VECTOR;
  endif;

  -- S1 UPDATE
  -- A hit on the entry that D0 takes in this cycle only sets the owed bit.
  if s1_valid then
    if count = 0 then
      missq[missq_used].valid := true;
      missq[missq_used].tag := s1.tag;
      missq[missq_used].block := s1.block;
      missq_used := missq_used + 1;
    else
      slot[hit_slot].valid := true;
      slot[hit_slot].tag := s1.tag;
      slot[hit_slot].block := s1.block;
      slot[hit_slot].count := count;
      for e : entry_t do
        if live(e) & !(rwd_fire & rwd_entry = e) then
          if covers(s1, entry[e].line) then
            next[e].owed[hit_slot] := true;
            if next[e].state != READING then
              next[e].state := CLOSED;
              next[e].vector := HIT_VECTOR;
              next[e].joining := NO_VECTOR;
            endif;
          endif;
        endif;
      endfor;
      for i := 0 to SKID-1 do
        if i < mskid_used then
          if covers(s1, mskid[i].line) then mskid[i].owed[hit_slot] := true; endif;
        endif;
      endfor;
    endif;
    undefine sskid[0];
    sskid_used := 0;
  endif;

  -- JOIN FROM W2
  for e : entry_t do
    if entry[e].joining != NO_VECTOR & next[e].joining != NO_VECTOR then
      next[e].vector := next[e].joining;
      next[e].joining := NO_VECTOR;
    endif;
  endfor;

  -- DRAIN PIPELINE
  -- The macro returns the old word when it is written at the same edge.
  if d0.valid then
    assert !(w2.valid & w2.entry = d0.entry) "macro read meets a write of the same entry";
    read_word.valid := true;
    read_word.entry := d0.entry;
    read_word.mask := macro_mask[d0.entry];
    read_word.fresh := macro_data[d0.entry];
  else
    clear_dstage(read_word);
  endif;
  if d2.valid then
    rwdq[rwdq_used] := d2;
    rwdq_used := rwdq_used + 1;
  endif;
  if rwd_fire then
    for i := 0 to RWDQ-2 do
      if i+1 < rwdq_used then rwdq[i] := rwdq[i+1]; else clear_dstage(rwdq[i]); endif;
    endfor;
    clear_dstage(rwdq[RWDQ-1]);
    rwdq_used := rwdq_used - 1;
  endif;
  d2 := d1;
  d1 := read_word;
  d0 := next_d0;

  -- WRITE PATH
  if w2.valid then
    if w2.alloc then
      macro_mask[w2.entry] := w2.be;
      undefine macro_data[w2.entry];
    endif;
    for b : byte_t do
      if w2.be[b] then
        macro_mask[w2.entry][b] := true;
        macro_data[w2.entry][b] := w2.fresh[b];
      endif;
    endfor;
  endif;
  w2 := next_w2;

  -- MESH SKID BUFFER
  mpop := w1_fire;
  if mpop then
    for i := 0 to SKID-2 do
      if i+1 < mskid_used then mskid[i] := mskid[i+1]; else undefine mskid[i]; endif;
    endfor;
    undefine mskid[SKID-1];
    mskid_used := mskid_used - 1;
  endif;

  entry := next;

  if write_be != 0 then
    incoming.line := write_line;
    for b : byte_t do
      incoming.be[b] := ((write_be >> b) & 1) = 1;
      if incoming.be[b] then
        incoming.fresh[b] := true;
        behind[write_line][b] := true;

        -- every older copy of the byte is now stale
        for i := 0 to SKID-1 do
          if i < mskid_used then
            if mskid[i].line = write_line & mskid[i].be[b] then mskid[i].fresh[b] := false; endif;
          endif;
        endfor;
        for e : entry_t do
          if live(e) then
            if entry[e].line = write_line then
              if !isundefined(entry[e].fresh[b]) then entry[e].fresh[b] := false; endif;
              if !isundefined(macro_data[e][b]) then macro_data[e][b] := false; endif;
              if w2.valid & w2.entry = e then
                if w2.be[b] then w2.fresh[b] := false; endif;
              endif;
              if d1.valid & d1.entry = e then
                if !isundefined(d1.fresh[b]) then d1.fresh[b] := false; endif;
              endif;
              if d2.valid & d2.entry = e then
                if !isundefined(d2.fresh[b]) then d2.fresh[b] := false; endif;
              endif;
              for i := 0 to RWDQ-1 do
                if i < rwdq_used then
                  if rwdq[i].entry = e & !isundefined(rwdq[i].fresh[b]) then rwdq[i].fresh[b] := false; endif;
                endif;
              endfor;
            endif;
          endif;
        endfor;
      else
        undefine incoming.fresh[b];
      endif;
    endfor;
    for s : slot_t do incoming.owed[s] := false; endfor;
    for t : tag_t do incoming.watch[t] := false; endfor;
    mskid[mskid_used] := incoming;
    mskid_used := mskid_used + 1;
  endif;
  mesh_ready := mskid_used < SKID;

  -- BISNP INPUT REGISTER
  -- The device uses the lowest free tag. The snoop is ordered after every write accepted up to this edge.
  -- S1 empties the register every cycle, and with two tags the slot and miss queue reserves never drop bisnp_ready.
  if snoop_kind != 0 then
    tag := TAGS;
    for t : tag_t do
      if tag = TAGS & !tag_busy[t] then tag := t; endif;
    endfor;
    sskid[sskid_used].tag := tag;
    sskid[sskid_used].block := snoop_kind = 2;
    if snoop_kind = 1 then sskid[sskid_used].line := snoop_line; else undefine sskid[sskid_used].line; endif;
    tag_busy[tag] := true;
    tag_block[tag] := snoop_kind = 2;
    for i := 0 to SKID-1 do
      if i < mskid_used then
        if covers(sskid[sskid_used], mskid[i].line) then mskid[i].watch[tag] := true; endif;
      endif;
    endfor;
    for e : entry_t do
      if live(e) then
        if covers(sskid[sskid_used], entry[e].line) then entry[e].watch[tag] := true; endif;
      endif;
    endfor;
    sskid_used := sskid_used + 1;
  endif;
  bisnp_ready := true;

  -- BIRSP REGISTER
  -- Misses go ahead of hit responses.
  if !birsp.valid | birsp_ready then
    clear_response(birsp);
    if missq_used > 0 & !(s1_valid & count = 0 & missq_used = 1) then
      birsp := missq[0];
      for i := 0 to MISSQ-2 do
        if i+1 < missq_used then missq[i] := missq[i+1]; else clear_response(missq[i]); endif;
      endfor;
      clear_response(missq[MISSQ-1]);
      missq_used := missq_used - 1;
    else
      pick := SLOTS;
      for s : slot_t do
        if pick = SLOTS & old_slot[s].valid & old_slot[s].count = 0 then
          pick := s;
        endif;
      endfor;
      if pick < SLOTS then
        birsp.valid := true;
        birsp.tag := slot[pick].tag;
        birsp.block := slot[pick].block;
        clear_slot(slot[pick]);
      endif;
    endif;
  endif;
end;
endruleset;

-- OWNERSHIP
invariant "one live entry per line"
  forall e : entry_t do forall f : entry_t do
    (e != f & live(e) & live(f)) -> entry[e].line != entry[f].line
  endforall endforall;

invariant "slot count matches owed lines"
  forall s : slot_t do slot[s].valid -> slot[s].count = owed_count(s) endforall;

invariant "only a closed entry sits in a drain vector"
  forall e : entry_t do
    (entry[e].vector != NO_VECTOR | entry[e].joining != NO_VECTOR) -> entry[e].state = CLOSED
  endforall;

-- DATA
invariant "device holds every write once the buffer is empty"
  (buffer_empty() & !w2.valid)
  -> forall l : line_t do forall b : byte_t do !behind[l][b] endforall endforall;

-- DEADLOCK
-- Rumur checks these as reachability, so from every reached state some sequence of inputs must empty the buffer
-- and free every tag. An entry is freed only at its RwD handshake, so an empty buffer means that every write
-- accepted so far has left.
liveness "every write leaves on RwD"
  buffer_empty();

liveness "every snoop gets its BIRsp"
  forall t : tag_t do !tag_busy[t] endforall;
