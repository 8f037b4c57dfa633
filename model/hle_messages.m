-- SIZE AND RULE SWITCHES
const
  ENTRY_COUNT: 2;
  KEY_COUNT: 4;
  BUCKET_COUNT: 2;      -- bucket a on channel 0, bucket b on channel 1, one slot each
  STASH_WAYS: 1;        -- 1: two stash sets of one way, 2: one set of two ways
  KICK_LIMIT: 2;
  PASS_LIMIT: 3;        -- passes between the arbiter and the egress write
  FIFO_DEPTH: 2;
  REQUEST_LIMIT: 2;
  SKIP_RESERVED: 1;     -- 0 gives the kick rule without the skip of reserved buckets
  FULL_START: 0;        -- 1 starts only from tables with both buckets full
  START_PART: 0;        -- 1, 2: only tables with stash place 3 empty, or full
  DELETE_CLAIM: 1;      -- 0: a delete in flight does not hold its stash set against kicks
  PENDING_HOLD: 1;      -- 0: an insert or delete ignores a stash write of its set not yet sent

  LOC_COUNT: BUCKET_COUNT + 2;    -- two buckets, then two stash places (sets or ways)
  TAKEN: 0;
  LOOKED: 1;
  COMMANDED: 2;
  RETURNED: 3;
  CHECKED: 4;
  PORT_COUNT: BUCKET_COUNT + 1;   -- two bucket channels and the stash port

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
  tally_t: 0..LOC_COUNT + 2 * ENTRY_COUNT;
  result_t: 0..1;
  entry_t: 0..ENTRY_COUNT-1;
  loc_t: 0..LOC_COUNT-1;          -- buckets, then stash sets or ways
  set_t: 0..1;
  bucket_t: 0..BUCKET_COUNT-1;
  port_t: 0..PORT_COUNT-1;
  count_t: 1..KICK_LIMIT;
  seq_t: 0..3;
  tag_t: 0..3;
  pass_index_t: 0..PASS_LIMIT-1;
  fifo_t: 0..FIFO_DEPTH-1;
  kind_t: enum { IDLE, SEARCH, INSERT, DELETE, KICK, WRITE };
  phase_t: TAKEN..CHECKED;
  command_t: enum { READ, WRITE_COMMAND };

  slot_t: record
    valid: boolean;
    key: key_t;
    result: result_t;
  end;

  pass_t: record
    kind: kind_t;
    phase: phase_t;
    tag: tag_t;
    key: key_t;
    result: result_t;
    seq: seq_t;
    entry: entry_t;
    reads: array [loc_t] of boolean;
    data: array [loc_t] of slot_t;
  end;

  request_t: record
    op: kind_t;
    key: key_t;
    result: result_t;
    seq: seq_t;
  end;

  -- command to a memory channel or the stash port
  command_message: record
    kind: command_t;
    tag: tag_t;
    entry: entry_t;   -- write
  end;

  -- read data or write acknowledge from a port
  return_message: record
    kind: command_t;
    tag: tag_t;
    data: array [loc_t] of slot_t;
  end;

  write_t: record
    valid: boolean;
    granted: boolean;
    sent: boolean;                   -- write command sent to its port
    written: boolean;
    loc: loc_t;
    key: key_t;
    present: boolean;
    result: result_t;
  end;

  entry_rec: record
    busy: boolean;
    passing: boolean;
    res: array [bucket_t] of boolean;
    hold: boolean;                   -- stash set held against every pass
    claim: boolean;                  -- stash set held against kicks only (delete in flight)
    set: set_t;                      -- the set of hold or claim
    pend: write_t;
    moving: boolean;
    victim: key_t;
    victim_result: result_t;
    count: count_t;
    origin: loc_t;
  end;

var
  mem: array [loc_t] of slot_t;
  passes: array [pass_index_t] of pass_t;
  pass_count: 0..PASS_LIMIT;
  next_tag: tag_t;
  commands: array [port_t] of array [pass_index_t] of command_message;
  command_count: array [port_t] of 0..PASS_LIMIT;
  returns: array [port_t] of array [pass_index_t] of return_message;
  return_count: array [port_t] of 0..PASS_LIMIT;
  entries: array [entry_t] of entry_rec;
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
  return BUCKET_COUNT;
end;

-- LOCK TABLE QUERIES
function reserved_by(e: entry_t; b: bucket_t): boolean;
begin
  if !entries[e].busy then return false; endif;
  return entries[e].res[b];
end;

-- A stash set is held against every pass by a kick that may go to the stash,
-- from its lookup to its check, and by a stash write from its check until it
-- is sent. A delete holds its set against kicks only, from lookup to check.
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

procedure release(e: entry_t);
begin
  for b: bucket_t do entries[e].res[b] := false; endfor;
  entries[e].hold := false;
  entries[e].claim := false;
  undefine entries[e].set;
end;

function reserved_by_other(e: entry_t; b: bucket_t): boolean;
begin
  for f: entry_t do
    if f != e & reserved_by(f, b) then return true; endif;
  endfor;
  return false;
end;

function reserved_any(b: bucket_t): boolean;
begin
  for f: entry_t do
    if reserved_by(f, b) then return true; endif;
  endfor;
  return false;
end;

function set_blocks_request(s: set_t): boolean;
begin
  for f: entry_t do
    if PENDING_HOLD = 1 then
      if held_by(f, s) then return true; endif;
    else
      if kick_holds(f, s) then return true; endif;
    endif;
  endfor;
  return false;
end;

function set_blocks_kick(e: entry_t; s: set_t): boolean;
begin
  for f: entry_t do
    if f != e & (held_by(f, s) | claimed_by(f, s)) then return true; endif;
  endfor;
  return false;
end;

function lock_matches(k: key_t): tally_t;
var n: tally_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].busy then
      if entries[e].moving then
        if entries[e].victim = k then n := n + 1; endif;
      endif;
      if entries[e].pend.valid then
        if entries[e].pend.key = k then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !entries[e].busy endexists;
end;

function kick_ready(e: entry_t): boolean;
begin
  if entries[e].pend.valid then
    return entries[e].pend.sent;
  endif;
  return true;
end;

-- PASS FUNCTIONS
procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.kind := IDLE;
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

function reads_port(p: pass_t; c: port_t): boolean;
begin
  return exists l: loc_t do p.reads[l] & port_of(l) = c endexists;
end;

-- A pass may take a step only after the pass ahead of it has taken it, since
-- passes keep their order from the arbiter to the egress write.
function in_order(i: pass_index_t; ph: phase_t): boolean;
begin
  if i >= pass_count then return false; endif;
  if passes[i].phase != ph then return false; endif;
  if i = 0 then return true; endif;
  return passes[i - 1].phase > ph;
end;

function needs_pick(i: pass_index_t): boolean;
begin
  alias p: passes[i] do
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
function way_choice(i: pass_index_t): boolean;
begin
  alias p: passes[i] do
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

-- DATA VIEW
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
        if entries[e].victim = k then n := n + 1; endif;
      endif;
    endif;
  endfor;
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
  return fifo_count = 0 & queue_count = 0 & !retry_valid & pass_count = 0
       & (forall e: entry_t do !entries[e].busy endforall);
end;

-- PASS LIST
procedure remove_pass(i: pass_index_t);
begin
  for j: pass_index_t do
    if j >= i & j + 1 < pass_count then passes[j] := passes[j + 1]; endif;
  endfor;
  clear_pass(passes[pass_count - 1]);
  pass_count := pass_count - 1;
end;

-- INGRESS MESSAGES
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

-- LOCK TABLE WRITES
procedure set_write(e: entry_t; l: loc_t; k: key_t; present: boolean; r: result_t);
begin
  assert !entries[e].pend.valid "second pending write in one entry";
  entries[e].pend.valid := true;
  entries[e].pend.granted := false;
  entries[e].pend.sent := false;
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

procedure end_pass(e: entry_t);
begin
  entries[e].passing := false;
end;

procedure push_queue(e: entry_t);
begin
  assert queue_count < ENTRY_COUNT "push into a full insert queue";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure displace(e: entry_t; p: pass_t; pick: bucket_t; k: key_t; r: result_t; count: count_t);
begin
  assert p.data[pick].valid "displaced an empty slot";
  set_write(e, pick, k, true, r);
  entries[e].moving := true;
  entries[e].victim := p.data[pick].key;
  entries[e].victim_result := p.data[pick].result;
  entries[e].count := count;
  entries[e].origin := pick;
  push_queue(e);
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
var n: tally_t;
begin
  n := 0;
  for m: loc_t do
    if data_hit(p, k, m) then
      l := m;
      n := n + 1;
    endif;
  endfor;
  assert n = 1 "key read in two places";
end;

procedure free_entries();
begin
  for e: entry_t do
    if entries[e].busy & !entries[e].passing & !entries[e].pend.valid & !entries[e].moving then
      undefine entries[e];
      entries[e].busy := false;
      entries[e].passing := false;
      entries[e].hold := false;
      entries[e].claim := false;
      entries[e].moving := false;
      entries[e].pend.valid := false;
    endif;
  endfor;
end;

-- LINK: REQUEST INTO THE INGRESS FIFO
ruleset op: 1..3; k: key_t; r: result_t do
rule "request"
  start_ok & generated < REQUEST_LIMIT & fifo_count < FIFO_DEPTH & (op = 2 | r = 0)
==>
begin
  fifo[fifo_count].op := (op = 1 ? SEARCH : (op = 2 ? INSERT : DELETE));
  fifo[fifo_count].key := k;
  if op = 2 then fifo[fifo_count].result := r; endif;
  fifo[fifo_count].seq := next_seq;
  fifo_count := fifo_count + 1;
  next_seq := (next_seq + 1) % 4;
  generated := generated + 1;
end;
endruleset;

-- ARBITER: retry register, write slot, insert queue, ingress head
rule "arbiter"
  start_ok & pass_count < PASS_LIMIT
==>
var done: boolean;
    e: entry_t;
begin
  alias p: passes[pass_count] do
  clear_pass(p);
  done := false;

  if retry_valid then
    p.kind := KICK;
    p.entry := retry_entry;
    retry_valid := false;
    undefine retry_entry;
    done := true;
  endif;

  if !done then
  for f: entry_t do
    if !done & entries[f].busy then
      if entries[f].pend.valid then
        if !entries[f].pend.granted then
          entries[f].pend.granted := true;
          p.kind := WRITE;
          p.entry := f;
          done := true;
        endif;
      endif;
    endif;
  endfor;
  endif;

  if !done & queue_count > 0 then
    e := queue[0];
    if kick_ready(e) then
      p.kind := KICK;
      p.entry := e;
      for i: entry_t do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      done := true;
    endif;
  endif;

  if !done & taken < fifo_count then
    p.kind := fifo[taken].op;
    p.key := fifo[taken].key;
    if p.kind = INSERT then p.result := fifo[taken].result; endif;
    p.seq := fifo[taken].seq;
    taken := taken + 1;
    done := true;
  endif;

  if done then
    p.phase := TAKEN;
    p.tag := next_tag;
    next_tag := (next_tag + 1) % 4;
    pass_count := pass_count + 1;
  else
    clear_pass(p);
  endif;
  endalias;
end;

-- LOCK TABLE: LOOKUP, ALLOCATION, COMMIT, CANCEL OR BOUNCE
ruleset i: pass_index_t do
-- The arbiter takes the retry register in the cycle after a bounce, so a kick
-- reaches its lookup only with the register empty.
rule "lookup"
  start_ok & in_order(i, TAKEN) & (passes[i].kind != KICK | !retry_valid)
==>
var e: entry_t;
    v: key_t;
    conflict: boolean;
    found: boolean;
    use_stash: boolean;
    j: 0..PASS_LIMIT;
begin
  alias p: passes[i] do
  if p.kind = SEARCH then
    for l: loc_t do p.reads[l] := is_candidate(p.key, l); endfor;
    commit_ingress(p.seq);
    p.phase := LOOKED;
  elsif p.kind = INSERT | p.kind = DELETE then
    for l: loc_t do p.reads[l] := is_candidate(p.key, l); endfor;
    conflict := (exists b: bucket_t do p.reads[b] & reserved_any(b) endexists)
                | set_blocks_request(key_set(p.key));
    if conflict | !free_entry_exists() then
      -- cancel with the ingress passes behind, rewind the read pointer
      taken := 0;
      j := i;
      while j < pass_count do
        if is_ingress(passes[j]) then
          assert passes[j].phase = TAKEN "cancel of a committed pass";
          remove_pass(j);
        else
          j := j + 1;
        endif;
      endwhile;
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
      entries[e].moving := false;
      p.entry := e;
      commit_ingress(p.seq);
      p.phase := LOOKED;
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
      remove_pass(i);
    else
      entries[e].passing := true;
      for b: bucket_t do
        if p.reads[b] then entries[e].res[b] := true; endif;
      endfor;
      if use_stash then
        entries[e].hold := true;
        entries[e].set := key_set(v);
      endif;
      p.phase := LOOKED;
    endif;
  else
    p.phase := LOOKED;
  endif;
  endalias;
end;
endruleset;

-- PORTS: EACH TAKES ITS COMMANDS IN ORDER AND RETURNS DATA OR AN ACKNOWLEDGE
-- A port keeps its commands in order and passes send them in pass order, so a
-- port that serves a command at once returns the same data as a later one.
procedure port_step(c: port_t);
var e: entry_t;
begin
  alias m: commands[c][0]; out: returns[c][return_count[c]] do
  undefine out;
  out.kind := m.kind;
  out.tag := m.tag;
  if m.kind = WRITE_COMMAND then
    e := m.entry;
    assert entries[e].pend.valid & entries[e].pend.sent & !entries[e].pend.written "write command for no sent write";
    assert port_of(entries[e].pend.loc) = c "write command on the wrong port";
    if entries[e].pend.present then
      mem[entries[e].pend.loc].valid := true;
      mem[entries[e].pend.loc].key := entries[e].pend.key;
      mem[entries[e].pend.loc].result := entries[e].pend.result;
    else
      undefine mem[entries[e].pend.loc];
      mem[entries[e].pend.loc].valid := false;
    endif;
    entries[e].pend.written := true;
  else
    for l: loc_t do
      if port_of(l) = c then out.data[l] := mem[l]; endif;
    endfor;
  endif;
  endalias;
  return_count[c] := return_count[c] + 1;
  for j: pass_index_t do
    if j + 1 < command_count[c] then commands[c][j] := commands[c][j + 1]; endif;
  endfor;
  undefine commands[c][command_count[c] - 1];
  command_count[c] := command_count[c] - 1;
end;

-- COMMAND: READS OF A PASS ON EVERY PORT IT USES, OR THE WRITE OF A WRITE SLOT
ruleset i: pass_index_t do
rule "command"
  start_ok & in_order(i, LOOKED)
==>
var c: port_t;
    e: entry_t;
begin
  alias p: passes[i] do
  if p.kind = WRITE then
    e := p.entry;
    assert entries[e].pend.valid & entries[e].pend.granted & !entries[e].pend.sent "write slot without a waiting write";
    c := port_of(entries[e].pend.loc);
    commands[c][command_count[c]].kind := WRITE_COMMAND;
    commands[c][command_count[c]].tag := p.tag;
    commands[c][command_count[c]].entry := e;
    command_count[c] := command_count[c] + 1;
    -- the write now has its place in the port's order, so the entry hands back
    -- its reservation unless a displaced key still needs it
    entries[e].pend.sent := true;
    if !entries[e].moving then release(e); endif;
    port_step(c);
  else
    for cc: port_t do
      if reads_port(p, cc) then
        commands[cc][command_count[cc]].kind := READ;
        commands[cc][command_count[cc]].tag := p.tag;
        command_count[cc] := command_count[cc] + 1;
        port_step(cc);
      endif;
    endfor;
  endif;
  p.phase := COMMANDED;
  endalias;
end;
endruleset;

-- RETURN: A PASS TAKES ITS DATA FROM EVERY PORT IT USED
ruleset i: pass_index_t do
rule "return"
  start_ok & in_order(i, COMMANDED)
  & (forall c: port_t do
       (passes[i].kind = WRITE ? port_of(entries[passes[i].entry].pend.loc) != c : !reads_port(passes[i], c))
       | return_count[c] > 0
     endforall)
==>
begin
  alias p: passes[i] do
  for c: port_t do
    if (p.kind = WRITE ? port_of(entries[p.entry].pend.loc) = c : reads_port(p, c)) then
      assert returns[c][0].tag = p.tag "return message for another pass";
      assert (returns[c][0].kind = WRITE_COMMAND) = (p.kind = WRITE) "return message of the wrong kind";
      if p.kind != WRITE then
        for l: loc_t do
          if port_of(l) = c & p.reads[l] then p.data[l] := returns[c][0].data[l]; endif;
        endfor;
      endif;
      for j: pass_index_t do
        if j + 1 < return_count[c] then returns[c][j] := returns[c][j + 1]; endif;
      endfor;
      undefine returns[c][return_count[c] - 1];
      return_count[c] := return_count[c] - 1;
    endif;
  endfor;
  p.phase := RETURNED;
  endalias;
end;
endruleset;

-- CHECK: LOCK MATCH, RESPONSE AND WRITE DECISION, RETIRE OF A WRITE SLOT
ruleset i: pass_index_t; pick: bucket_t do
rule "check"
  start_ok & in_order(i, RETURNED)
  & (needs_pick(i) ? passes[i].reads[pick] : (pick = 0 | way_choice(i)))
==>
var e: entry_t;
    l: loc_t;
    v: key_t;
    matches: tally_t;
    hit: boolean;
    r: result_t;
    status_updated: boolean;
    found: boolean;
    choose: boolean;
begin
  choose := way_choice(i);
  alias p: passes[i] do
  if p.kind = SEARCH then
    matches := lock_matches(p.key);
    assert matches <= 1 "search matches two lock-table keys";
    hit := false;
    if matches = 1 then
      for f: entry_t do
        if entries[f].busy then
          if entries[f].moving then
            if entries[f].victim = p.key then
              hit := true;
              r := entries[f].victim_result;
            endif;
          endif;
          if entries[f].pend.valid then
            if entries[f].pend.key = p.key then
              hit := entries[f].pend.present;
              if hit then r := entries[f].pend.result; endif;
            endif;
          endif;
        endif;
      endfor;
    elsif key_found(p, p.key) then
      where_found(p, p.key, l);
      hit := true;
      r := p.data[l].result;
    endif;
    if ref_present[p.key] then
      assert hit "search misses a present key";
      assert r = ref_result[p.key] "search returns a stale result";
    else
      assert !hit "search finds an absent key";
    endif;

  elsif p.kind = INSERT then
    e := p.entry;
    assert lock_matches(p.key) = 0 "insert of a key that a lock entry holds";
    end_pass(e);
    status_updated := key_found(p, p.key);
    if status_updated then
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
    assert lock_matches(p.key) = 0 "delete of a key that a lock entry holds";
    end_pass(e);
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
    end_pass(e);
    entries[e].moving := false;
    if any_free(p) then
      lowest_free(p, l);
      set_write(e, l, v, true, r);
      undefine entries[e].victim;
      undefine entries[e].victim_result;
    elsif bucket_reads(p) > 0 & entries[e].count < KICK_LIMIT then
      displace(e, p, pick, v, r, entries[e].count + 1);
    else
      assert entries[e].hold "stash set not held by the pass that writes it";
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
        release(e);
        ref_present[v] := false;
        undefine ref_result[v];
        if overflow_count < 3 then overflow_count := overflow_count + 1; endif;
      endif;
      undefine entries[e].victim;
      undefine entries[e].victim_result;
    endif;

  elsif p.kind = WRITE then
    e := p.entry;
    assert entries[e].pend.valid & entries[e].pend.written "retire of a write that has not reached its port";
    undefine entries[e].pend;
    entries[e].pend.valid := false;
  endif;

  -- only the order tag stays after the check
  if is_ingress(p) then
    undefine p.key;
    undefine p.result;
    undefine p.entry;
    undefine p.reads;
    undefine p.data;
    p.phase := CHECKED;
  endif;
  endalias;
  if !is_ingress(passes[i]) then remove_pass(i); endif;
  free_entries();
end;
endruleset;

-- EGRESS WRITE
rule "response"
  start_ok & pass_count > 0 & passes[0].phase = CHECKED
==>
begin
  assert passes[0].seq = next_response "response out of request order";
  next_response := (next_response + 1) % 4;
  remove_pass(0);
end;

-- START: EVERY TABLE THE HASH ALLOWS
ruleset a: 0..KEY_COUNT; b: 0..KEY_COUNT; s0: 0..KEY_COUNT; s1: 0..KEY_COUNT do
startstate "table"
var content: array [loc_t] of 0..KEY_COUNT;
begin
  content[0] := a;
  content[1] := b;
  content[2] := s0;
  content[3] := s1;
  start_ok := FULL_START = 0 | (a != KEY_COUNT & b != KEY_COUNT);
  if START_PART = 1 & s1 != KEY_COUNT then start_ok := false; endif;
  if START_PART = 2 & s1 = KEY_COUNT then start_ok := false; endif;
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

  for i: pass_index_t do clear_pass(passes[i]); endfor;
  pass_count := 0;
  next_tag := 0;
  undefine commands;
  undefine returns;
  for c: port_t do
    command_count[c] := 0;
    return_count[c] := 0;
  endfor;
  for e: entry_t do
    undefine entries[e];
    entries[e].busy := false;
    entries[e].passing := false;
    entries[e].hold := false;
    entries[e].claim := false;
    entries[e].moving := false;
    entries[e].pend.valid := false;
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
