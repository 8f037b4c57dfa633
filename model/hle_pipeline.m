-- SIZE AND RULE SWITCHES
const
  ENTRY_COUNT: 2;
  KEY_COUNT: 4;
  BUCKET_COUNT: 2;      -- buckets a (channel 0) and b (channel 1), one slot each
  STASH_WAYS: 1;        -- 1: two stash sets of one way, 2: one set of two ways
  KICK_LIMIT: 2;
  LATENCY: 1;
  FIFO_DEPTH: 2;
  REQUEST_LIMIT: 2;
  SKIP_RESERVED: 1;     -- 0 gives the kick rule without the skip of reserved buckets
  DELETE_CLAIM: 1;      -- 0: a delete in flight does not hold its stash set against kicks
  PENDING_HOLD: 1;      -- 0: an insert or delete ignores a stash write of its set not yet sent

  LOC_COUNT: BUCKET_COUNT + 2;    -- two buckets, then two stash places (sets or ways)
  READ_STAGE: 4;
  RETURN_STAGE: 4 + LATENCY;
  MATCH_STAGE: 5 + LATENCY;
  CHECK_STAGE: 6 + LATENCY;
  LAST_STAGE: 7 + LATENCY;
  RETIRE_COUNT: LATENCY + 3;
  STASH_PORT: 2;

  DECIDED: 0;           -- pending write states
  STAGED: 1;
  FETCHED: 2;           -- image read from staging into its channel's data register
  PICKED: 3;

-- Keys 0 and 1 (V1, V2) hash to both buckets, key 2 (X1) only to a and key 3
-- (X2) only to b. A key with one bucket stands for a key whose other buckets
-- are full of residents that no kick picks. With one way, V2 and X1 share stash
-- set 0 and V1 and X2 set 1. With two ways every key has set 0.
  V1: 0;
  V2: 1;
  X1: 2;
  X2: 3;

type
  key_t: 0..KEY_COUNT-1;
  tally_t: 0..LOC_COUNT + 2 * ENTRY_COUNT + 1;
  result_t: 0..1;
  entry_t: 0..ENTRY_COUNT-1;
  loc_t: 0..LOC_COUNT-1;          -- buckets, then stash sets or ways
  set_t: 0..1;
  bucket_t: 0..BUCKET_COUNT-1;
  port_t: 0..BUCKET_COUNT;        -- two bucket channels and the stash port
  count_t: 1..KICK_LIMIT;
  seq_t: 0..3;
  stage_t: 1..LAST_STAGE;
  fifo_t: 0..FIFO_DEPTH-1;
  kind_t: enum { IDLE, BUBBLE, SEARCH, INSERT, DELETE, KICK };

  slot_t: record
    valid: boolean;
    key: key_t;
    result: result_t;
  end;

  pass_t: record
    kind: kind_t;
    key: key_t;
    result: result_t;
    seq: seq_t;
    entry: entry_t;
    reads: array [loc_t] of boolean;
    data: array [loc_t] of slot_t;
    lock_hit: boolean;            -- registered at 5 + L
    lock_present: boolean;
    lock_result: result_t;
    out_valid: boolean;           -- own key after the decision, forwarded to the pass behind
    out_present: boolean;
    out_result: result_t;
    moved: boolean;               -- displaced key, loaded into the entry at 7 + L
    moved_key: key_t;
    moved_result: result_t;
    moved_count: count_t;
    moved_origin: loc_t;
    staged: boolean;              -- bucket image written into staging at 7 + L
  end;

  request_t: record
    op: kind_t;
    key: key_t;
    result: result_t;
    seq: seq_t;
  end;

  write_t: record
    valid: boolean;
    state: DECIDED..PICKED;
    written: boolean;
    timer: 0..RETIRE_COUNT;
    loc: loc_t;
    key: key_t;
    present: boolean;
    result: result_t;
  end;

  entry_rec: record
    busy: boolean;
    passing: boolean;
    res: array [bucket_t] of boolean;
    hold: boolean;                -- stash set held against every pass
    claim: boolean;               -- stash set held against kicks only (delete in flight)
    set: set_t;                   -- the set of hold or claim
    pend: write_t;
    chain: boolean;               -- a displaced key is on its way to the next pass
    moving: boolean;              -- flight key valid
    victim: key_t;
    victim_result: result_t;
    count: count_t;
    origin: loc_t;
  end;

  moved_t: record
    valid: boolean;
    entry: entry_t;
    key: key_t;
    result: result_t;
    count: count_t;
    origin: loc_t;
  end;

  schedule_t: record
    valid: boolean;
    entry: entry_t;
    delay: 0..2;
  end;

var
  mem: array [loc_t] of slot_t;
  stage: array [stage_t] of pass_t;
  entries: array [entry_t] of entry_rec;
  held_before: array [entry_t] of array [bucket_t] of boolean;   -- reservations one cycle ago
  hold_before: array [entry_t] of array [set_t] of boolean;
  claim_before: array [entry_t] of array [set_t] of boolean;
  schedule: array [port_t] of schedule_t;
  centre: moved_t;              -- displaced key registered at the centre in 7 + L
  queue: array [entry_t] of entry_t;
  queue_count: 0..ENTRY_COUNT;
  retry_valid: boolean;
  retry_entry: entry_t;
  fifo: array [fifo_t] of request_t;
  fifo_count: 0..FIFO_DEPTH;
  taken: 0..FIFO_DEPTH;
  next_seq: seq_t;
  next_response: seq_t;
  generated: 0..REQUEST_LIMIT;
  ref_present: array [key_t] of boolean;
  ref_result: array [key_t] of result_t;
  overflow_count: 0..3;
  start_ok: boolean;

-- HASH
function key_set(k: key_t): set_t;
begin
  if STASH_WAYS = 2 then return 0; endif;
  if k = V2 | k = X1 then return 0; endif;
  return 1;
end;

function set_of(l: loc_t): set_t;
begin
  if STASH_WAYS = 2 then return 0; endif;
  return l - BUCKET_COUNT;
end;

function is_candidate(k: key_t; l: loc_t): boolean;
begin
  if l = 0 then return k != X2; endif;
  if l = 1 then return k != X1; endif;
  return set_of(l) = key_set(k);
end;

function port_of(l: loc_t): port_t;
begin
  if l < BUCKET_COUNT then return l; endif;
  return STASH_PORT;
end;

-- LOCK TABLE QUERIES
function reserved_by(e: entry_t; b: bucket_t): boolean;
begin
  if !entries[e].busy then return false; endif;
  return entries[e].res[b];
end;

-- A stash set is held against every pass by a kick that may go to the stash,
-- from cycle 3 to 6 + L, and by a stash write from 6 + L until it is sent. A
-- delete holds its set against kicks only, from cycle 3 to 6 + L.
function held_by(e: entry_t; s: set_t): boolean;
begin
  if !entries[e].busy then return false; endif;
  if !entries[e].hold then return false; endif;
  return entries[e].set = s;
end;

function claimed_by(e: entry_t; s: set_t): boolean;
begin
  if !entries[e].busy then return false; endif;
  if !entries[e].claim then return false; endif;
  return entries[e].set = s;
end;

-- a kick in flight that may pick a free way
function kick_holds(e: entry_t; s: set_t): boolean;
begin
  return held_by(e, s) & entries[e].passing;
end;

-- The lookup compares in cycle 2, so a release is seen one cycle late.
function seen_reserved_by(e: entry_t; b: bucket_t): boolean;
begin
  return reserved_by(e, b) | held_before[e][b];
end;

function reserved_by_other(e: entry_t; b: bucket_t): boolean;
begin
  for f: entry_t do
    if f != e & seen_reserved_by(f, b) then return true; endif;
  endfor;
  return false;
end;

function reserved_any(b: bucket_t): boolean;
begin
  for f: entry_t do
    if seen_reserved_by(f, b) then return true; endif;
  endfor;
  return false;
end;

function set_blocks_request(s: set_t): boolean;
begin
  for f: entry_t do
    if PENDING_HOLD = 1 then
      if held_by(f, s) | hold_before[f][s] then return true; endif;
    else
      if kick_holds(f, s) then return true; endif;
    endif;
  endfor;
  return false;
end;

function set_blocks_kick(e: entry_t; s: set_t): boolean;
begin
  for f: entry_t do
    if f != e then
      if held_by(f, s) | hold_before[f][s] | claimed_by(f, s) | claim_before[f][s] then return true; endif;
    endif;
  endfor;
  return false;
end;

function entry_matches(e: entry_t; k: key_t): boolean;
begin
  if !entries[e].busy then return false; endif;
  if entries[e].moving then
    if entries[e].victim = k then return true; endif;
  endif;
  if entries[e].pend.valid then
    if entries[e].pend.key = k then return true; endif;
  endif;
  return false;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !entries[e].busy endexists;
end;

function entry_ready(e: entry_t): boolean;
begin
  if entries[e].pend.valid then
    return entries[e].pend.state = PICKED;
  endif;
  return true;
end;

procedure release(e: entry_t);
begin
  for b: bucket_t do entries[e].res[b] := false; endfor;
  entries[e].hold := false;
  entries[e].claim := false;
  undefine entries[e].set;
end;

-- PASS FUNCTIONS
procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.kind := IDLE;
end;

function has_entry(p: pass_t): boolean;
begin
  return p.kind = INSERT | p.kind = DELETE | p.kind = KICK;
end;

function entry_of_last(e: entry_t): boolean;
begin
  if !has_entry(stage[LAST_STAGE]) then return false; endif;
  return stage[LAST_STAGE].entry = e;
end;

function is_ingress(p: pass_t): boolean;
begin
  return p.kind = SEARCH | p.kind = INSERT | p.kind = DELETE;
end;

function data_hit(p: pass_t; k: key_t; l: loc_t): boolean;
begin
  if !p.reads[l] then return false; endif;
  if !p.data[l].valid then return false; endif;
  return p.data[l].key = k;
end;

function data_free(p: pass_t; l: loc_t): boolean;
begin
  if l >= BUCKET_COUNT then return false; endif;
  if !p.reads[l] then return false; endif;
  return !p.data[l].valid;
end;

function bucket_reads(p: pass_t): tally_t;
var n: tally_t;
begin
  n := 0;
  for b: bucket_t do
    if p.reads[b] then n := n + 1; endif;
  endfor;
  return n;
end;

function any_free(p: pass_t): boolean;
begin
  return exists b: bucket_t do data_free(p, b) endexists;
end;

function key_found(p: pass_t; k: key_t): boolean;
begin
  return exists l: loc_t do data_hit(p, k, l) endexists;
end;

-- Channels that a pass at cycle 2 will read at cycle 4: every channel for an
-- ingress pass, every channel but the source channel for a kick.
function will_read(p: pass_t; c: port_t): boolean;
begin
  if is_ingress(p) then return true; endif;
  if p.kind = KICK then return c != entries[p.entry].origin; endif;
  return false;
end;

function needs_pick(): boolean;
begin
  alias p: stage[CHECK_STAGE] do
    if p.kind = INSERT then
      return !key_found(p, p.key) & !any_free(p);
    endif;
    if p.kind = KICK then
      return bucket_reads(p) > 0 & !any_free(p) & entries[p.entry].count < KICK_LIMIT;
    endif;
    return false;
  endalias;
end;

-- A kick that goes to the stash and finds both ways free may take either, so
-- the two ways are symmetric and the start tables need only one order.
function way_choice(): boolean;
begin
  alias p: stage[CHECK_STAGE] do
    if STASH_WAYS = 1 | p.kind != KICK then return false; endif;
    if any_free(p) then return false; endif;
    if bucket_reads(p) > 0 & entries[p.entry].count < KICK_LIMIT then return false; endif;
    for l: loc_t do
      if l >= BUCKET_COUNT then
        if !p.reads[l] then return false; endif;
        if p.data[l].valid then return false; endif;
      endif;
    endfor;
    return true;
  endalias;
end;

function pick_ok(pick: bucket_t): boolean;
begin
  if needs_pick() then
    return stage[CHECK_STAGE].reads[pick];
  endif;
  return pick = 0 | way_choice();
end;

function arrival_ok(op: 0..3; k: key_t; r: result_t): boolean;
begin
  if op = 0 then return k = 0 & r = 0; endif;
  if generated = REQUEST_LIMIT | fifo_count = FIFO_DEPTH then return false; endif;
  if op != 2 then return r = 0; endif;
  return true;
end;

-- DATA VIEW
-- The table a search taken now would see: memory with every write that has
-- not reached its port applied, the flight keys, and a displaced key on its
-- way from 6 + L to the lock entry at 8 + L.
function view_count(k: key_t): tally_t;
var n: tally_t;
    shadowed: boolean;
begin
  n := 0;
  for l: loc_t do
    shadowed := false;
    for e: entry_t do
      if entries[e].busy then
        if entries[e].pend.valid then
          if !entries[e].pend.written & entries[e].pend.loc = l then
            shadowed := true;
            if entries[e].pend.present & entries[e].pend.key = k then n := n + 1; endif;
          endif;
        endif;
      endif;
    endfor;
    if !shadowed & mem[l].valid then
      if mem[l].key = k then n := n + 1; endif;
    endif;
  endfor;
  for e: entry_t do
    if entries[e].busy then
      if entries[e].moving then
        if entries[e].victim = k then
          n := n + 1;
          -- a kick's flight key stays until 8 + L beside its pending write
          if entries[e].pend.valid then
            if entries[e].pend.key = k & entries[e].pend.present then n := n - 1; endif;
          endif;
        endif;
      endif;
    endif;
  endfor;
  if has_entry(stage[LAST_STAGE]) then
    if stage[LAST_STAGE].moved then
      if stage[LAST_STAGE].moved_key = k then n := n + 1; endif;
    endif;
  endif;
  if centre.valid then
    if centre.key = k then n := n + 1; endif;
  endif;
  return n;
end;

-- A stash way holds another key that is present in request order, with a
-- write that has not reached its port applied.
function way_taken(l: loc_t; v: key_t): boolean;
var pending: boolean;
    taken: boolean;
begin
  pending := false;
  taken := false;
  for e: entry_t do
    if entries[e].busy then
      if entries[e].pend.valid then
        if !entries[e].pend.written & entries[e].pend.loc = l then
          pending := true;
          if entries[e].pend.present then
            taken := entries[e].pend.key != v & ref_present[entries[e].pend.key];
          endif;
        endif;
      endif;
    endif;
  endfor;
  if pending then return taken; endif;
  if !mem[l].valid then return false; endif;
  return mem[l].key != v & ref_present[mem[l].key];
end;

function set_full(v: key_t): boolean;
begin
  for l: loc_t do
    if l >= BUCKET_COUNT then
      if set_of(l) = key_set(v) & !way_taken(l, v) then return false; endif;
    endif;
  endfor;
  return true;
end;

function unwritten_at(e: entry_t; l: loc_t): boolean;
begin
  if !entries[e].busy then return false; endif;
  if !entries[e].pend.valid then return false; endif;
  if entries[e].pend.written then return false; endif;
  return entries[e].pend.loc = l;
end;

function drained(): boolean;
begin
  return fifo_count = 0 & queue_count = 0 & !retry_valid & !centre.valid
       & (forall s: stage_t do stage[s].kind = IDLE endforall)
       & (forall e: entry_t do !entries[e].busy endforall);
end;

-- CYCLE 3: LOOKUP, ALLOCATION, COMMIT, CANCEL OR BOUNCE
procedure commit_ingress(seq: seq_t);
begin
  assert fifo_count > 0 & taken > 0 "commit without a taken request";
  assert fifo[0].seq = seq "commit out of request order";
  for i: fifo_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  taken := taken - 1;
end;

procedure lookup(var p: pass_t; var cancel: boolean);
var e: entry_t;
    v: key_t;
    conflict: boolean;
    found: boolean;
    use_stash: boolean;
begin
  if p.kind = SEARCH then
    for l: loc_t do p.reads[l] := is_candidate(p.key, l); endfor;
    commit_ingress(p.seq);
  elsif p.kind = INSERT | p.kind = DELETE then
    for l: loc_t do p.reads[l] := is_candidate(p.key, l); endfor;
    conflict := (exists b: bucket_t do p.reads[b] & reserved_any(b) endexists)
                | set_blocks_request(key_set(p.key));
    if conflict | !free_entry_exists() then
      cancel := true;
      taken := 0;
      clear_pass(p);
    else
      found := false;
      for f: entry_t do
        if !found & !entries[f].busy then
          e := f;
          found := true;
        endif;
      endfor;
      entries[e].busy := true;
      entries[e].passing := true;
      for b: bucket_t do entries[e].res[b] := p.reads[b]; endfor;
      entries[e].hold := false;
      entries[e].claim := p.kind = DELETE & DELETE_CLAIM = 1;
      if entries[e].claim then entries[e].set := key_set(p.key); endif;
      entries[e].pend.valid := false;
      entries[e].chain := false;
      entries[e].moving := false;
      p.entry := e;
      commit_ingress(p.seq);
    endif;
  elsif p.kind = KICK then
    e := p.entry;
    v := entries[e].victim;
    conflict := false;
    for l: loc_t do
      p.reads[l] := false;
      if l < BUCKET_COUNT & l != entries[e].origin & is_candidate(v, l) then
        if reserved_by_other(e, l) then
          if SKIP_RESERVED = 0 then conflict := true; endif;
        else
          p.reads[l] := true;
        endif;
      endif;
    endfor;
    use_stash := entries[e].count = KICK_LIMIT | bucket_reads(p) = 0;
    if use_stash then
      if set_blocks_kick(e, key_set(v)) then
        conflict := true;
      else
        for l: loc_t do
          if l >= BUCKET_COUNT & is_candidate(v, l) then p.reads[l] := true; endif;
        endfor;
      endif;
    endif;
    if conflict then
      assert !retry_valid "bounce into a full retry register";
      retry_valid := true;
      retry_entry := e;
      clear_pass(p);
    else
      entries[e].passing := true;
      for b: bucket_t do
        if p.reads[b] then entries[e].res[b] := true; endif;
      endfor;
      if use_stash then
        entries[e].hold := true;
        entries[e].set := key_set(v);
      endif;
    endif;
  endif;
end;

-- CYCLE 5 + L: LOCK MATCH, REGISTERED
procedure lock_match(var p: pass_t);
var n: tally_t;
begin
  if p.kind = IDLE | p.kind = BUBBLE then return; endif;
  n := 0;
  p.lock_hit := false;
  for e: entry_t do
    -- a kick always meets its own flight key, which is not a hit
    if entry_matches(e, p.key) & !(p.kind = KICK & e = p.entry) then
      n := n + 1;
      p.lock_hit := true;
      if entries[e].pend.valid & entries[e].pend.key = p.key then
        p.lock_present := entries[e].pend.present;
        if entries[e].pend.present then p.lock_result := entries[e].pend.result; endif;
      else
        p.lock_present := true;
        p.lock_result := entries[e].victim_result;
      endif;
    endif;
  endfor;
  assert n <= 1 "two lock entries match one key";
  if p.kind != SEARCH then
    assert !p.lock_hit "insert, delete or kick meets a lock hit";
  endif;
end;

-- CYCLE 6 + L: RESPONSE AND WRITE DECISION
procedure set_write(e: entry_t; l: loc_t; k: key_t; present: boolean; r: result_t);
begin
  assert !entries[e].pend.valid "second pending write in one entry";
  undefine entries[e].pend;
  entries[e].pend.valid := true;
  entries[e].pend.state := DECIDED;
  entries[e].pend.written := false;
  entries[e].pend.loc := l;
  entries[e].pend.key := k;
  entries[e].pend.present := present;
  if present then entries[e].pend.result := r; endif;
  release(e);
  if l < BUCKET_COUNT then
    entries[e].res[l] := true;
  else
    entries[e].hold := true;
    entries[e].set := set_of(l);
  endif;
end;

procedure displace(e: entry_t; var p: pass_t; pick: bucket_t; k: key_t; r: result_t; count: count_t);
begin
  assert p.data[pick].valid "displaced an empty slot";
  set_write(e, pick, k, true, r);
  p.moved := true;
  p.moved_key := p.data[pick].key;
  p.moved_result := p.data[pick].result;
  p.moved_count := count;
  p.moved_origin := pick;
  entries[e].chain := true;
end;

procedure lowest_free(p: pass_t; var l: loc_t);
var found: boolean;
begin
  found := false;
  for b: bucket_t do
    if !found & data_free(p, b) then
      l := b;
      found := true;
    endif;
  endfor;
end;

procedure where_found(p: pass_t; k: key_t; var l: loc_t);
var found: boolean;
begin
  -- memory slot before stash
  found := false;
  for m: loc_t do
    if !found & data_hit(p, k, m) then
      l := m;
      found := true;
    endif;
  endfor;
end;

procedure decide(var p: pass_t; ahead: pass_t; pick: bucket_t; choose: boolean);
var e: entry_t;
    l: loc_t;
    v: key_t;
    hit: boolean;
    forward: boolean;
    found: boolean;
    r: result_t;
begin
  if p.kind = IDLE | p.kind = BUBBLE then return; endif;
  p.out_valid := false;
  p.moved := false;
  p.staged := false;
  forward := false;
  if has_entry(ahead) then
    if ahead.out_valid then
      forward := ahead.key = p.key;
    endif;
  endif;

  if p.kind = SEARCH then
    if forward then
      hit := ahead.out_present;
      if hit then r := ahead.out_result; endif;
    elsif p.lock_hit then
      hit := p.lock_present;
      if hit then r := p.lock_result; endif;
    elsif key_found(p, p.key) then
      where_found(p, p.key, l);
      hit := true;
      r := p.data[l].result;
    else
      hit := false;
    endif;
    if ref_present[p.key] then
      assert hit "search misses a present key";
      assert r = ref_result[p.key] "search returns a stale result";
    else
      assert !hit "search finds an absent key";
    endif;
    return;
  endif;

  assert !forward "insert, delete or kick meets a forward";
  p.out_valid := true;
  if p.kind = INSERT then
    e := p.entry;
    entries[e].passing := false;
    p.out_present := true;
    p.out_result := p.result;
    if key_found(p, p.key) then
      where_found(p, p.key, l);
      assert ref_present[p.key] "update of a key absent in request order";
      assert p.data[l].result = ref_result[p.key] "update returns a stale result";
      set_write(e, l, p.key, true, p.result);
    else
      assert !ref_present[p.key] "insert of a present key not answered UPDATED";
      if any_free(p) then
        lowest_free(p, l);
        set_write(e, l, p.key, true, p.result);
      else
        displace(e, p, pick, p.key, p.result, 1);
      endif;
    endif;
    ref_present[p.key] := true;
    ref_result[p.key] := p.result;

  elsif p.kind = DELETE then
    e := p.entry;
    entries[e].passing := false;
    p.out_present := false;
    if key_found(p, p.key) then
      where_found(p, p.key, l);
      assert ref_present[p.key] "delete of a key absent in request order";
      assert p.data[l].result = ref_result[p.key] "delete returns a stale result";
      set_write(e, l, p.key, false, 0);
    else
      assert !ref_present[p.key] "delete misses a present key";
      release(e);
    endif;
    ref_present[p.key] := false;
    undefine ref_result[p.key];

  elsif p.kind = KICK then
    e := p.entry;
    v := entries[e].victim;
    r := entries[e].victim_result;
    entries[e].passing := false;
    p.key := v;
    p.out_present := true;
    p.out_result := r;
    entries[e].chain := false;
    if any_free(p) then
      lowest_free(p, l);
      set_write(e, l, v, true, r);
      entries[e].moving := false;
    elsif bucket_reads(p) > 0 & entries[e].count < KICK_LIMIT then
      displace(e, p, pick, v, r, entries[e].count + 1);
    else
      assert entries[e].hold "stash set not held by the pass that writes it";
      entries[e].moving := false;
      -- first free way of the set as the pass read it
      found := choose;
      if choose then l := BUCKET_COUNT + pick; endif;
      for m: loc_t do
        if !found & m >= BUCKET_COUNT & p.reads[m] then
          if !p.data[m].valid then
            l := m;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        set_write(e, l, v, true, r);
      else
        assert set_full(v) "drop at a stash set with room";
        p.out_present := false;
        release(e);
        ref_present[v] := false;
        undefine ref_result[v];
        if overflow_count < 3 then overflow_count := overflow_count + 1; endif;
      endif;
    endif;
    if !entries[e].moving then
      undefine entries[e].victim;
      undefine entries[e].victim_result;
      undefine entries[e].count;
      undefine entries[e].origin;
    endif;
  endif;
  if entries[p.entry].pend.valid then
    p.staged := entries[p.entry].pend.state = DECIDED;
  endif;
end;

-- CYCLE 7 + L: EGRESS WRITE, STAGING WRITE, DISPLACED KEY TO THE CENTRE
procedure finish(p: pass_t);
var e: entry_t;
begin
  if is_ingress(p) then
    assert p.seq = next_response "response out of request order";
    next_response := (next_response + 1) % 4;
  endif;
  if p.kind = INSERT | p.kind = DELETE | p.kind = KICK then
    e := p.entry;
    if p.staged then
      entries[e].pend.state := STAGED;
    endif;
    if p.moved then
      centre.valid := true;
      centre.entry := e;
      centre.key := p.moved_key;
      centre.result := p.moved_result;
      centre.count := p.moved_count;
      centre.origin := p.moved_origin;
    endif;
  endif;
end;

-- CYCLE 8 + L: FLIGHT KEY AND KICK TASK
procedure load_flight();
var e: entry_t;
begin
  if centre.valid then
    e := centre.entry;
    entries[e].moving := true;
    entries[e].victim := centre.key;
    entries[e].victim_result := centre.result;
    entries[e].count := centre.count;
    entries[e].origin := centre.origin;
    assert queue_count < ENTRY_COUNT "push into a full insert queue";
    queue[queue_count] := e;
    queue_count := queue_count + 1;
    undefine centre;
    centre.valid := false;
  endif;
end;

-- PORTS
procedure port_writes();
var e: entry_t;
    l: loc_t;
begin
  for c: port_t do
    if schedule[c].valid then
      if schedule[c].delay = 0 then
        e := schedule[c].entry;
        assert entries[e].pend.valid & entries[e].pend.state = PICKED & !entries[e].pend.written "port write of no picked write";
        assert port_of(entries[e].pend.loc) = c "write on the wrong port";
        -- The reservation is released at the pick, two cycles before the port,
        -- so ownership is checked as no other pass holding the index's old data.
        -- Several entries may write one stash set, so a stash write may pass
        -- under a pass that read its way where it cannot change that pass's
        -- decision: a kick picks a free way, an insert or delete finds its key.
        l := entries[e].pend.loc;
        for s: stage_t do
          if s > (c = STASH_PORT ? RETURN_STAGE : READ_STAGE) & s <= CHECK_STAGE & has_entry(stage[s]) then
            if stage[s].entry != e & stage[s].reads[l] then
              if c != STASH_PORT then
                assert false "write under a pass that holds the old data";
              elsif stage[s].kind = KICK then
                assert entries[e].pend.present = mem[l].valid "stash write that fills or frees a way under a kick";
              else
                assert entries[e].pend.key != stage[s].key "stash write of a key under its own pass";
                if mem[l].valid then
                  assert mem[l].key != stage[s].key "stash write of a key under its own pass";
                endif;
              endif;
            endif;
          endif;
        endfor;
        if c = STASH_PORT then
          assert stage[RETURN_STAGE].kind = IDLE | stage[RETURN_STAGE].kind = BUBBLE "stash write meets a stash read";
        else
          assert stage[READ_STAGE].kind = IDLE | stage[READ_STAGE].kind = BUBBLE | !stage[READ_STAGE].reads[c] "bucket write meets a read";
        endif;
        if entries[e].pend.present then
          mem[entries[e].pend.loc].valid := true;
          mem[entries[e].pend.loc].key := entries[e].pend.key;
          mem[entries[e].pend.loc].result := entries[e].pend.result;
        else
          undefine mem[entries[e].pend.loc];
          mem[entries[e].pend.loc].valid := false;
        endif;
        entries[e].pend.written := true;
        undefine schedule[c];
        schedule[c].valid := false;
      endif;
    endif;
  endfor;
end;

procedure capture();
begin
  alias p: stage[READ_STAGE] do
    if p.kind != IDLE & p.kind != BUBBLE then
      for l: loc_t do
        if p.reads[l] & l < BUCKET_COUNT then p.data[l] := mem[l]; endif;
      endfor;
    endif;
  endalias;
  alias p: stage[RETURN_STAGE] do
    if p.kind != IDLE & p.kind != BUBBLE then
      for l: loc_t do
        if p.reads[l] & l >= BUCKET_COUNT then p.data[l] := mem[l]; endif;
      endfor;
    endif;
  endalias;
end;

-- WRITE SEND: bank W reads staging once a cycle, for a stash write first, or to
-- fetch a bucket write's image into its channel's data register. A fetched write
-- is sent without the bank, and one bucket write a cycle is sent.
function held_on(c: port_t): boolean;
begin
  return exists f: entry_t do
    entries[f].busy & entries[f].pend.valid & entries[f].pend.state = FETCHED
    & port_of(entries[f].pend.loc) = c endexists;
end;

procedure send_write(e: entry_t; c: port_t; delay: 0..2);
begin
  schedule[c].valid := true;
  schedule[c].entry := e;
  schedule[c].delay := delay;
  entries[e].pend.state := PICKED;
  entries[e].pend.timer := RETIRE_COUNT;
  if !entries[e].chain then release(e); endif;
end;

procedure pick_write(ahead2: pass_t; ahead3l: pass_t; bank_written: boolean);
var bank_used: boolean;
    sent: boolean;
    held_before_send: array [port_t] of boolean;
    c: port_t;
begin
  bank_used := bank_written;
  sent := false;
  for d: port_t do held_before_send[d] := held_on(d); endfor;

  -- stash write
  for e: entry_t do
    if !bank_used & entries[e].busy then
      if entries[e].pend.valid then
        if entries[e].pend.state = STAGED & port_of(entries[e].pend.loc) = STASH_PORT then
          if !schedule[STASH_PORT].valid & (ahead3l.kind = IDLE | ahead3l.kind = BUBBLE) then
            bank_used := true;
            send_write(e, STASH_PORT, 1);
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- a fetched bucket write goes first
  for e: entry_t do
    if !sent & entries[e].busy then
      if entries[e].pend.valid then
        if entries[e].pend.state = FETCHED then
          c := port_of(entries[e].pend.loc);
          if !schedule[c].valid & !will_read(ahead2, c) then
            sent := true;
            send_write(e, c, 2);
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- a staged bucket write is fetched, and sent in the same cycle if it can be
  for e: entry_t do
    if !bank_used & entries[e].busy then
      if entries[e].pend.valid then
        if entries[e].pend.state = STAGED & port_of(entries[e].pend.loc) != STASH_PORT then
          c := port_of(entries[e].pend.loc);
          if !held_before_send[c] then
            bank_used := true;
            if !sent & !schedule[c].valid & !will_read(ahead2, c) then
              sent := true;
              send_write(e, c, 2);
            else
              entries[e].pend.state := FETCHED;
            endif;
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

-- CYCLE 1: ARBITER
procedure arbitrate(var p: pass_t; retry_taken: boolean; retry_task: entry_t; cancel: boolean; bubble_wanted: boolean);
var e: entry_t;
begin
  clear_pass(p);
  if retry_taken then
    p.kind := KICK;
    p.entry := retry_task;
    p.key := entries[retry_task].victim;
    return;
  endif;

  if bubble_wanted then
    p.kind := BUBBLE;
    return;
  endif;

  if queue_count > 0 then
    e := queue[0];
    if entry_ready(e) then
      p.kind := KICK;
      p.entry := e;
      p.key := entries[e].victim;
      for i: entry_t do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      return;
    endif;
  endif;

  if !cancel & taken < fifo_count then
    p.kind := fifo[taken].op;
    p.key := fifo[taken].key;
    if p.kind = INSERT then p.result := fifo[taken].result; endif;
    p.seq := fifo[taken].seq;
    taken := taken + 1;
  endif;
end;

procedure count_down();
var e: entry_t;
begin
  for c: port_t do
    if schedule[c].valid then
      if schedule[c].delay > 0 then schedule[c].delay := schedule[c].delay - 1; endif;
    endif;
  endfor;
  for f: entry_t do
    if entries[f].busy then
      if entries[f].pend.valid then
        if entries[f].pend.state = PICKED then
          if entries[f].pend.timer = 1 then
            assert entries[f].pend.written "retire before the write reached its port";
            undefine entries[f].pend;
            entries[f].pend.valid := false;
          else
            entries[f].pend.timer := entries[f].pend.timer - 1;
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

procedure free_entries();
begin
  for e: entry_t do
    if entries[e].busy & !entries[e].passing & !entries[e].pend.valid & !entries[e].moving
       & !entries[e].chain & !entry_of_last(e) then
      assert !(exists b: bucket_t do entries[e].res[b] endexists) & !entries[e].hold & !entries[e].claim
        "entry freed with a reservation";
      undefine entries[e];
      entries[e].busy := false;
      entries[e].passing := false;
      entries[e].hold := false;
      entries[e].claim := false;
      entries[e].chain := false;
      entries[e].moving := false;
      entries[e].pend.valid := false;
    endif;
  endfor;
end;

-- CLOCK
ruleset op: 0..3; k: key_t; r: result_t; pick: bucket_t do
rule "eclk"
  start_ok & arrival_ok(op, k, r) & pick_ok(pick)
==>
var
  old: array [stage_t] of pass_t;
  p: pass_t;
  q: pass_t;
  cancel: boolean;
  retry_taken: boolean;
  retry_task: entry_t;
  bank_written: boolean;
  bubble_wanted: boolean;
  queued: tally_t;
begin
  old := stage;
  cancel := false;

  -- the retry register loaded last cycle is taken in this one
  retry_taken := retry_valid;
  if retry_valid then
    retry_task := retry_entry;
    retry_valid := false;
    undefine retry_entry;
  endif;

  -- lookup and lock match see the lock table as registered
  p := old[3];
  lookup(p, cancel);
  old[3] := p;
  p := old[MATCH_STAGE];
  lock_match(p);
  old[MATCH_STAGE] := p;
  for e: entry_t do
    for b: bucket_t do held_before[e][b] := reserved_by(e, b); endfor;
    for s: set_t do
      hold_before[e][s] := held_by(e, s);
      claim_before[e][s] := claimed_by(e, s);
    endfor;
  endfor;

  stage := old;
  port_writes();
  capture();
  old := stage;

  bank_written := false;
  if has_entry(old[LAST_STAGE]) then
    bank_written := old[LAST_STAGE].staged;
  endif;
  load_flight();
  if old[LAST_STAGE].kind != IDLE then
    finish(old[LAST_STAGE]);
  endif;

  p := old[CHECK_STAGE];
  decide(p, old[LAST_STAGE], pick, way_choice());
  old[CHECK_STAGE] := p;

  -- bucket writes staged and not sent, the one staged in this cycle included
  queued := 0;
  for e: entry_t do
    if entries[e].busy then
      if entries[e].pend.valid then
        if (entries[e].pend.state = STAGED | entries[e].pend.state = FETCHED)
           & port_of(entries[e].pend.loc) != STASH_PORT then
          queued := queued + 1;
        endif;
      endif;
    endif;
  endfor;
  bubble_wanted := old[1].kind != IDLE & old[1].kind != BUBBLE
                   & queued > ((old[2].kind = IDLE | old[2].kind = BUBBLE) ? 1 : 0);

  pick_write(old[2], old[3 + LATENCY], bank_written);

  -- shift, with the ingress passes behind a cancel flushed
  for s: stage_t do
    if s > 1 then
      stage[LAST_STAGE + 2 - s] := old[LAST_STAGE + 1 - s];
    endif;
  endfor;
  if cancel then
    for s: stage_t do
      if s <= 3 & is_ingress(stage[s]) then clear_pass(stage[s]); endif;
    endfor;
  endif;
  -- fields with no use after the decision
  if stage[LAST_STAGE].kind != IDLE then
    q := stage[LAST_STAGE];
    undefine stage[LAST_STAGE];
    stage[LAST_STAGE].kind := q.kind;
    if is_ingress(q) then stage[LAST_STAGE].seq := q.seq; endif;
    if q.kind = INSERT | q.kind = DELETE | q.kind = KICK then
      stage[LAST_STAGE].entry := q.entry;
      stage[LAST_STAGE].key := q.key;
      stage[LAST_STAGE].out_valid := q.out_valid;
      stage[LAST_STAGE].out_present := q.out_present;
      if q.out_present then stage[LAST_STAGE].out_result := q.out_result; endif;
      stage[LAST_STAGE].staged := q.staged;
      stage[LAST_STAGE].moved := q.moved;
      if q.moved then
        stage[LAST_STAGE].moved_key := q.moved_key;
        stage[LAST_STAGE].moved_result := q.moved_result;
        stage[LAST_STAGE].moved_count := q.moved_count;
        stage[LAST_STAGE].moved_origin := q.moved_origin;
      endif;
    endif;
  endif;

  -- a bubble for a staged stash write that found no free stash cycle, one at a time
  bubble_wanted := bubble_wanted
                   | ((exists e: entry_t do
                         entries[e].busy & entries[e].pend.valid & entries[e].pend.state = STAGED
                         & port_of(entries[e].pend.loc) = STASH_PORT endexists)
                      & (forall s: stage_t do s > 3 + LATENCY | stage[s].kind != BUBBLE endforall));
  p := stage[1];
  arbitrate(p, retry_taken, retry_task, cancel, bubble_wanted);
  stage[1] := p;

  -- link
  if op != 0 then
    fifo[fifo_count].op := (op = 1 ? SEARCH : (op = 2 ? INSERT : DELETE));
    fifo[fifo_count].key := k;
    if op = 2 then fifo[fifo_count].result := r; endif;
    fifo[fifo_count].seq := next_seq;
    fifo_count := fifo_count + 1;
    next_seq := (next_seq + 1) % 4;
    generated := generated + 1;
  endif;

  count_down();
  free_entries();
end;
endruleset;

-- START: EVERY TABLE THE HASH ALLOWS
ruleset a: 0..KEY_COUNT; b: 0..KEY_COUNT; s0: 0..KEY_COUNT; s1: 0..KEY_COUNT do
startstate "table"
var content: array [loc_t] of 0..KEY_COUNT;
begin
  content[0] := a;
  content[1] := b;
  content[2] := s0;
  content[3] := s1;
  start_ok := true;
  if STASH_WAYS = 2 then
    -- ways filled in order, keys in increasing order
    if s0 = KEY_COUNT & s1 != KEY_COUNT then start_ok := false; endif;
    if s0 != KEY_COUNT & s1 != KEY_COUNT & s0 > s1 then start_ok := false; endif;
  endif;
  for l: loc_t do
    if content[l] != KEY_COUNT then
      if !is_candidate(content[l], l) then start_ok := false; endif;
      for m: loc_t do
        if m != l & content[m] = content[l] then start_ok := false; endif;
      endfor;
    endif;
  endfor;

  for kk: key_t do
    ref_present[kk] := false;
    undefine ref_result[kk];
  endfor;
  for l: loc_t do
    undefine mem[l];
    mem[l].valid := false;
    if content[l] != KEY_COUNT & start_ok then
      mem[l].valid := true;
      mem[l].key := content[l];
      mem[l].result := 0;
      ref_present[content[l]] := true;
      ref_result[content[l]] := 0;
    endif;
  endfor;

  for s: stage_t do clear_pass(stage[s]); endfor;
  for e: entry_t do
    undefine entries[e];
    entries[e].busy := false;
    entries[e].passing := false;
    entries[e].hold := false;
    entries[e].claim := false;
    entries[e].chain := false;
    entries[e].moving := false;
    entries[e].pend.valid := false;
  endfor;
  undefine centre;
  centre.valid := false;
  for c: port_t do
    undefine schedule[c];
    schedule[c].valid := false;
  endfor;
  for e: entry_t do
    for b: bucket_t do held_before[e][b] := false; endfor;
    for s: set_t do
      hold_before[e][s] := false;
      claim_before[e][s] := false;
    endfor;
  endfor;
  undefine queue;
  queue_count := 0;
  retry_valid := false;
  undefine retry_entry;
  undefine fifo;
  fifo_count := 0;
  taken := 0;
  next_seq := 0;
  next_response := 0;
  generated := 0;
  overflow_count := 0;
end;
endruleset;

assume "table allowed by the hash" start_ok;

-- PROPERTIES
invariant "no bucket reserved by two entries"
  forall e: entry_t do forall f: entry_t do forall b: bucket_t do
    e = f | !(reserved_by(e, b) & reserved_by(f, b))
  endforall endforall endforall;

-- Several entries may hold one stash set, but only one may pick a free way.
invariant "a kick that may go to the stash holds its set alone"
  forall e: entry_t do forall f: entry_t do forall s: set_t do
    e = f | !(kick_holds(e, s) & (kick_holds(f, s) | claimed_by(f, s)))
  endforall endforall endforall;

invariant "no two writes to one place before the port"
  forall e: entry_t do forall f: entry_t do forall l: loc_t do
    e = f | !(unwritten_at(e, l) & unwritten_at(f, l))
  endforall endforall endforall;

invariant "every present key held exactly once, no other key held"
  forall kk: key_t do
    view_count(kk) = (ref_present[kk] ? 1 : 0)
  endforall;

invariant "taken requests within the FIFO"
  taken <= fifo_count;

liveness "every request completes and every chain ends"
  drained();
