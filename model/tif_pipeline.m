-- ============================================================================
-- tif_pipeline.m  Cycle model of the lookup pipeline
-- ============================================================================

const
  CORES:        2;
  KEYS:         3;
  WAYS:         2;
  FLIGHTS:      3;
  LOCAL_SLOTS:  2;
  RINV_SLOTS:   1;
  SLOTS:        LOCAL_SLOTS + RINV_SLOTS;
  MESH_DEPTH:   2;
  REQUESTS:     3;
  RINVS:        1;
  STEPS:        1;

type
  core_t:   0 .. CORES - 1;
  key_t:    0 .. KEYS - 1;
  way_t:    0 .. WAYS - 1;
  flight_t: 0 .. FLIGHTS - 1;
  slot_t:   0 .. SLOTS - 1;
  epoch_t:  0 .. STEPS;

  -- sharer set
  tag_t: record
    valid: boolean;
    lock:  boolean;
    key:   key_t;
  end;
  set_t: record
    tag:    array [way_t] of tag_t;
    vector: array [way_t] of array [core_t] of boolean;
  end;

  -- lookups
  lookup_kind_t: enum { FILL, TLBI, SYNC, RINV, REPLAY };
  lookup_t: record
    kind:   lookup_kind_t;
    core:   core_t;
    key:    key_t;
    flight: flight_t;
    match:  boolean;
    epoch:  epoch_t;
    stale:  boolean;
  end;
  stage_t: record
    valid:  boolean;
    lookup: lookup_t;
  end;

  -- in-flight table
  flight_state_t: enum { FREE, ANNOUNCING, WAITING, READY, REPLAYING, HELD };
  flight_entry_t: record
    state:   flight_state_t;
    key:     key_t;
    waiting: array [core_t] of boolean;
  end;

  -- tracker
  entry_kind_t: enum { TLBI_ENTRY, RINV_ENTRY, EVICT_ENTRY, SYNC_ENTRY };
  inv_t:        enum { INV_NONE, INV_PENDING, INV_SENT };
  entry_t: record
    kind:   entry_kind_t;
    key:    key_t;
    core:   core_t;
    way:    way_t;
    inv:    array [core_t] of inv_t;
    leg:    boolean;
    epoch:  epoch_t;
    silent: boolean;
    stale:  boolean;
  end;

  -- cores
  fill_t:   enum { FILL_IDLE, FILL_WAIT, FILL_CANCELLED };
  status_t: enum { NO_RESPONSE, SUCCESS };
  request_kind_t: enum { REQ_FILL, REQ_TLBI, REQ_SYNC };
  request_t: record
    kind: request_kind_t;
    core: core_t;
    key:  key_t;
  end;
  core_state_t: record
    tlb:          array [key_t] of boolean;
    fill:         array [key_t] of fill_t;
    grant:        array [key_t] of status_t;
    tlbi_open:    array [key_t] of boolean;
    syncing:      boolean;
    sync_keys:    array [key_t] of boolean;
    done:         status_t;
    doomed:       array [key_t] of array [core_t] of boolean;
    doomed_rinv:  array [key_t] of boolean;
  end;

var
  odd:         boolean;
  sram:        set_t;
  pending:     boolean;
  pending_set: set_t;
  slot:        stage_t;
  rd:          stage_t;
  rd_set:      set_t;
  tgt:         stage_t;
  tgt_set:     set_t;
  flight:      array [flight_t] of flight_entry_t;
  entries:     0 .. SLOTS;
  tracker:     array [slot_t] of entry_t;
  mesh:        array [0 .. MESH_DEPTH - 1] of request_t;
  mesh_count:  0 .. MESH_DEPTH;
  rinv_valid:  boolean;
  rinv_key:    key_t;
  rinv_lost:   0 .. 2;
  epoch:       epoch_t;
  core:        array [core_t] of core_state_t;
  announced:   array [key_t] of boolean;
  requests:    0 .. REQUESTS;
  rinvs:       0 .. RINVS;

-- ============================================================================
-- Helpers
-- ============================================================================

function stage_match(s: stage_t; f: flight_t): boolean;
begin
  return s.valid & s.lookup.match & s.lookup.flight = f;
end;

function local_entries(): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for i: slot_t do
    if i < entries & tracker[i].kind != RINV_ENTRY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function rinv_entries(): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for i: slot_t do
    if i < entries & tracker[i].kind = RINV_ENTRY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_flights(): 0 .. FLIGHTS;
var n: 0 .. FLIGHTS;
begin
  n := 0;
  for f: flight_t do
    if flight[f].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Lookups in RD and TGT that may still take an entry
function claims(s: stage_t; rinv: boolean): 0 .. 1;
begin
  if !s.valid then
    return 0;
  elsif rinv then
    return (s.lookup.kind = RINV ? 1 : 0);
  else
    return (s.lookup.kind = RINV ? 0 : 1);
  endif;
end;

function flight_claims(s: stage_t): 0 .. 1;
begin
  return (s.valid & s.lookup.kind = FILL ? 1 : 0);
end;

function eviction_open(w: way_t): boolean;
begin
  for i: slot_t do
    if i < entries & tracker[i].kind = EVICT_ENTRY then
      if tracker[i].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pinned(s: set_t; w: way_t): boolean;
begin
  for f: flight_t do
    if flight[f].state = ANNOUNCING & flight[f].key = s.tag[w].key then
      return true;
    endif;
  endfor;
  return false;
end;

function tracked(c: core_t; k: key_t): boolean;
begin
  for w: way_t do
    if pending then
      if pending_set.tag[w].valid & pending_set.tag[w].key = k
         & pending_set.vector[w][c] then
        return true;
      endif;
    elsif sram.tag[w].valid & sram.tag[w].key = k & sram.vector[w][c] then
      return true;
    endif;
  endfor;
  for i: slot_t do
    if i < entries & tracker[i].kind != SYNC_ENTRY then
      if tracker[i].key = k & tracker[i].inv[c] != INV_NONE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_entry(e: entry_t);
begin
  assert entries < SLOTS "tracker overflow";
  tracker[entries] := e;
  entries := entries + 1;
end;

procedure free_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < entries then
      tracker[j] := tracker[j + 1];
    endif;
  endfor;
  entries := entries - 1;
  undefine tracker[entries];
end;

procedure free_flight(f: flight_t);
begin
  flight[f].state := FREE;
  undefine flight[f].key;
  for c: core_t do
    flight[f].waiting[c] := false;
  endfor;
end;

procedure drop_translation(c: core_t; k: key_t);
begin
  core[c].tlb[k] := false;
  core[c].doomed_rinv[k] := false;
  for x: core_t do
    core[c].doomed[k][x] := false;
  endfor;
end;

procedure grant(c: core_t; k: key_t);
begin
  assert announced[k] "FILL_GRANT before the announcement of its key";
  assert core[c].grant[k] = NO_RESPONSE "two grants to one core";
  assert core[c].fill[k] != FILL_IDLE "FILL_GRANT without a FILL";
  core[c].grant[k] := SUCCESS;
end;

-- Fill of the set completes: every fill waiting for a way is replayed
procedure wake_waiting();
begin
  for f: flight_t do
    if flight[f].state = WAITING then
      flight[f].state := READY;
    endif;
  endfor;
end;

-- ============================================================================
-- Tracker completion
-- ============================================================================

function acked(i: slot_t): boolean;
begin
  return forall c: core_t do tracker[i].inv[c] = INV_NONE endforall;
end;

function completes(i: slot_t): boolean;
begin
  if !acked(i) then
    return false;
  endif;
  for j: slot_t do
    if j < i then
      if tracker[i].kind = SYNC_ENTRY then
        if tracker[j].kind = TLBI_ENTRY then
          return false;
        endif;
      elsif tracker[j].kind != SYNC_ENTRY & !acked(j) then
        return false;
      endif;
    endif;
  endfor;
  return tracker[i].kind != TLBI_ENTRY | !tracker[i].leg;
end;

procedure complete_entry(i: slot_t);
var c: core_t;
begin
  switch tracker[i].kind
  case TLBI_ENTRY:
    c := tracker[i].core;
  case RINV_ENTRY:
    for x: core_t do
      assert !core[x].doomed_rinv[tracker[i].key] "RACK while a core holds the key";
    endfor;
    if tracker[i].silent then
      assert tracker[i].stale "RINV sent after the peer reset left without RACK";
    else
      assert !tracker[i].stale "RACK for a RINV sent before a peer reset";
    endif;

    -- nothing reads the peer's epoch once the one RINV has completed
    epoch := 0;
  case EVICT_ENTRY:
    wake_waiting();
  case SYNC_ENTRY:
    c := tracker[i].core;
    assert core[c].done = NO_RESPONSE "two SYNC_DONEs to one core";
    core[c].done := SUCCESS;
  endswitch;
  free_entry(i);
end;

procedure settle();
var again: boolean;
begin
  again := true;
  while again do
    again := false;
    for i: slot_t do
      if !again & i < entries then
        if completes(i) then
          complete_entry(i);
          again := true;
        endif;
      endif;
    endfor;
  endwhile;
end;

-- ============================================================================
-- IN: arbitration, entry availability and in-flight compare
-- ============================================================================

-- The compare sees the table as it stands in this cycle, and the lookup in
-- TGT only through its allocation, which is written at the end of the cycle.
function first_free(): flight_t;
begin
  for f: flight_t do
    if flight[f].state = FREE then
      return f;
    endif;
  endfor;
  error "no free in-flight entry";
end;

-- TGT takes a new in-flight entry for a FILL that misses the table and
-- matched no live entry. A FILL that matched a completed entry whose table
-- entry has since been invalidated allocates too.
function tgt_allocates(): boolean;
begin
  if !tgt.valid | tgt.lookup.kind != FILL then
    return false;
  elsif tgt.lookup.match then
    if flight[tgt.lookup.flight].state != HELD then
      return false;
    endif;
  endif;
  for w: way_t do
    if pending then
      if pending_set.tag[w].valid & pending_set.tag[w].key = tgt.lookup.key
         & !pending_set.tag[w].lock then
        return false;
      endif;
    elsif tgt_set.tag[w].valid & tgt_set.tag[w].key = tgt.lookup.key
          & !tgt_set.tag[w].lock then
      return false;
    endif;
  endfor;
  return true;
end;

procedure compare(var l: lookup_t);
var hit: boolean;
begin
  hit := false;
  for f: flight_t do
    if !hit & flight[f].state != FREE & flight[f].state != HELD then
      if flight[f].key = l.key then
        hit := true;
        l.flight := f;
      endif;
    endif;
  endfor;
  if !hit & tgt_allocates() then
    if tgt.lookup.key = l.key then
      hit := true;
      l.flight := first_free();
    endif;
  endif;
  for f: flight_t do
    if !hit & flight[f].state = HELD then
      if flight[f].key = l.key then
        hit := true;
        l.flight := f;
      endif;
    endif;
  endfor;
  l.match := hit;
  if !hit then
    undefine l.flight;
  endif;
end;

function local_available(fill: boolean): boolean;
begin
  if local_entries() + claims(rd, false) + claims(tgt, false) >= LOCAL_SLOTS then
    return false;
  endif;
  return !fill | free_flights() > flight_claims(rd) + flight_claims(tgt);
end;

procedure select(var s: stage_t);
var l: lookup_t;
    mesh_ok: boolean;
    rinv_ok: boolean;
    replay: boolean;
    replayed: flight_t;
begin
  undefine l;
  s.valid := false;
  undefine s.lookup;

  rinv_ok := rinv_valid
             & rinv_entries() + claims(rd, true) + claims(tgt, true) < RINV_SLOTS;
  mesh_ok := mesh_count > 0
             & local_available(mesh[0].kind = REQ_FILL);
  replay := false;
  for f: flight_t do
    if !replay & flight[f].state = READY & local_available(false) then
      replay := true;
      replayed := f;
    endif;
  endfor;

  -- a RINV that has lost two slots takes the next
  if rinv_ok & (rinv_lost = 2 | !replay & !mesh_ok) then
    l.kind := RINV;
    l.key := rinv_key;
    l.epoch := epoch;
    l.stale := false;
    rinv_valid := false;
    undefine rinv_key;
    rinv_lost := 0;
  else
    if rinv_ok then
      rinv_lost := rinv_lost + 1;
    endif;
    if replay then
      l.kind := REPLAY;
      l.key := flight[replayed].key;
      l.flight := replayed;
      l.match := true;
      flight[replayed].state := REPLAYING;
    elsif mesh_ok then
      switch mesh[0].kind
      case REQ_FILL: l.kind := FILL;
      case REQ_TLBI: l.kind := TLBI;
      case REQ_SYNC: l.kind := SYNC;
      endswitch;
      l.core := mesh[0].core;
      if mesh[0].kind != REQ_SYNC then
        l.key := mesh[0].key;
      endif;
      for i: 0 .. MESH_DEPTH - 2 do
        if i + 1 < mesh_count then
          mesh[i] := mesh[i + 1];
        endif;
      endfor;
      mesh_count := mesh_count - 1;
      undefine mesh[mesh_count];
    else
      return;
    endif;
  endif;

  if l.kind = SYNC then
    l.match := false;
  elsif l.kind != REPLAY then
    compare(l);
  endif;
  s.valid := true;
  s.lookup := l;
end;

-- ============================================================================
-- TGT: merge, table write data, allocation
-- ============================================================================

procedure target();
var l: lookup_t;
    s: set_t;
    hit: boolean;
    hit_way: way_t;
    target_way: way_t;
    found: boolean;
    f: flight_t;
    e: entry_t;
    keep: boolean;
begin
  l := tgt.lookup;

  -- pending write of the previous lookup of the set
  if pending then
    s := pending_set;
  else
    s := tgt_set;
  endif;

  hit := false;
  undefine hit_way;
  if l.kind != SYNC then
    for w: way_t do
      if s.tag[w].valid & s.tag[w].key = l.key then
        hit := true;
        hit_way := w;
      endif;
    endfor;
  endif;

  switch l.kind

  -- SYNC
  case SYNC:
    undefine e;
    e.kind := SYNC_ENTRY;
    e.core := l.core;
    for c: core_t do
      e.inv[c] := INV_NONE;
    endfor;
    push_entry(e);

  -- TLBI and RINV
  case TLBI, RINV:
    undefine e;
    e.kind := (l.kind = TLBI ? TLBI_ENTRY : RINV_ENTRY);
    e.key := l.key;
    if l.kind = TLBI then
      e.core := l.core;
      e.leg := true;
    else
      e.epoch := l.epoch;
      e.silent := l.epoch != epoch;
      e.stale := l.stale;
    endif;
    for c: core_t do
      e.inv[c] := INV_NONE;
    endfor;
    if hit then
      keep := false;
      for c: core_t do
        if s.vector[hit_way][c] then
          e.inv[c] := INV_PENDING;
        endif;
        s.vector[hit_way][c] := l.match & flight[l.flight].state != HELD
                                & flight[l.flight].waiting[c];
        keep := keep | s.vector[hit_way][c];
      endfor;
      if !keep then
        s.tag[hit_way].valid := false;
        s.tag[hit_way].lock := false;
        announced[l.key] := false;
      endif;
    endif;
    push_entry(e);

  -- FILL and replayed FILL
  case FILL, REPLAY:
    if l.kind = FILL & l.match & flight[l.flight].state != HELD then
      assert flight[l.flight].state = FREE | flight[l.flight].key = l.key
        "FILL joins an in-flight entry of another key";
      flight[l.flight].waiting[l.core] := true;
      if hit then
        s.vector[hit_way][l.core] := true;
      endif;

    elsif hit & !s.tag[hit_way].lock then
      if l.kind = FILL then
        s.vector[hit_way][l.core] := true;
        grant(l.core, l.key);
      else
        for c: core_t do
          if flight[l.flight].waiting[c] then
            s.vector[hit_way][c] := true;
            grant(c, l.key);
          endif;
        endfor;
        free_flight(l.flight);
      endif;

    else
      -- way: an invalid one, then one whose eviction has ended
      found := false;
      for w: way_t do
        if !found & !s.tag[w].valid then
          found := true;
          target_way := w;
        endif;
      endfor;
      for w: way_t do
        if !found & s.tag[w].valid & s.tag[w].lock & !eviction_open(w) then
          found := true;
          target_way := w;
        endif;
      endfor;

      if l.kind = FILL then
        f := first_free();
        flight[f].key := l.key;
        for c: core_t do
          flight[f].waiting[c] := (c = l.core);
        endfor;
      else
        f := l.flight;
      endif;

      if found then
        if s.tag[target_way].valid then
          announced[s.tag[target_way].key] := false;
        endif;
        s.tag[target_way].valid := true;
        s.tag[target_way].lock := false;
        s.tag[target_way].key := l.key;
        announced[l.key] := false;
        for c: core_t do
          s.vector[target_way][c] := flight[f].waiting[c];
        endfor;
        flight[f].state := ANNOUNCING;
      else
        flight[f].state := WAITING;

        -- victim: a valid, unlocked way with no fill in flight
        if !hit then
          for w: way_t do
            if !found & s.tag[w].valid & !s.tag[w].lock & !pinned(s, w) then
              found := true;
              target_way := w;
            endif;
          endfor;
        endif;
        if found then
          undefine e;
          e.kind := EVICT_ENTRY;
          e.key := s.tag[target_way].key;
          e.way := target_way;
          for c: core_t do
            e.inv[c] := (s.vector[target_way][c] ? INV_PENDING : INV_NONE);
            s.vector[target_way][c] := false;
          endfor;
          s.tag[target_way].lock := true;
          announced[s.tag[target_way].key] := false;
          push_entry(e);
        endif;
      endif;
    endif;
  endswitch;

  tgt_set := s;
end;

-- ============================================================================
-- Clock
-- ============================================================================

rule "clock"
  true
==>
var next: stage_t;
    issued: boolean;
begin
  -- IN of this cycle, and the compare of a lookup in its slot wait
  next.valid := false;
  if !slot.valid then
    select(next);
  elsif slot.lookup.kind != SYNC & slot.lookup.kind != REPLAY then
    compare(slot.lookup);
  endif;

  -- TGT in the odd cycle, table write of the previous lookup
  if tgt.valid then
    target();
  endif;
  if odd then
    if pending then
      sram := pending_set;
    endif;
    pending := tgt.valid & tgt.lookup.kind != SYNC;
    if pending then
      pending_set := tgt_set;
    else
      undefine pending_set;
    endif;
  endif;

  -- ISS: one INV a cycle, oldest entry first
  issued := false;
  for i: slot_t do
    for c: core_t do
      if !issued & i < entries then
        if tracker[i].inv[c] = INV_PENDING then
          tracker[i].inv[c] := INV_SENT;
          issued := true;
        endif;
      endif;
    endfor;
  endfor;
  settle();

  -- stages advance
  tgt := rd;
  if tgt.valid then
    tgt_set := rd_set;
  else
    undefine tgt_set;
  endif;
  if odd then
    if slot.valid then
      rd := slot;
    else
      rd := next;
    endif;
    slot.valid := false;
    undefine slot.lookup;
    if rd.valid then
      rd_set := sram;
    else
      undefine rd_set;
    endif;
  else
    rd.valid := false;
    undefine rd.lookup;
    undefine rd_set;
    slot := next;
  endif;

  -- completed entries leave once no matching lookup is in RD or TGT
  for f: flight_t do
    if flight[f].state = HELD & !stage_match(rd, f) & !stage_match(tgt, f) then
      free_flight(f);
    endif;
  endfor;

  odd := !odd;
end;

-- ============================================================================
-- Environment
-- ============================================================================

ruleset c: core_t; k: key_t do

  rule "core sends FILL"
    requests < REQUESTS & mesh_count < MESH_DEPTH & !core[c].tlb[k]
    & core[c].fill[k] = FILL_IDLE & core[c].grant[k] = NO_RESPONSE
  ==>
  begin
    requests := requests + 1;
    core[c].fill[k] := FILL_WAIT;
    mesh[mesh_count].kind := REQ_FILL;
    mesh[mesh_count].core := c;
    mesh[mesh_count].key := k;
    mesh_count := mesh_count + 1;
  endrule;

  rule "core sends TLBI"
    requests < REQUESTS & mesh_count < MESH_DEPTH
    & !core[c].syncing & !core[c].tlbi_open[k]
  ==>
  begin
    requests := requests + 1;
    for x: core_t do
      if core[x].tlb[k] then
        core[x].doomed[k][c] := true;
      endif;
    endfor;
    core[c].tlbi_open[k] := true;
    mesh[mesh_count].kind := REQ_TLBI;
    mesh[mesh_count].core := c;
    mesh[mesh_count].key := k;
    mesh_count := mesh_count + 1;
  endrule;

  rule "core takes FILL_GRANT"
    core[c].grant[k] = SUCCESS
  ==>
  begin
    if core[c].fill[k] = FILL_WAIT then
      core[c].tlb[k] := true;
    endif;
    core[c].fill[k] := FILL_IDLE;
    core[c].grant[k] := NO_RESPONSE;
  endrule;

endruleset;

ruleset c: core_t do

  rule "core sends SYNC"
    requests < REQUESTS & mesh_count < MESH_DEPTH & !core[c].syncing
    & exists k: key_t do core[c].tlbi_open[k] endexists
  ==>
  begin
    requests := requests + 1;
    core[c].syncing := true;
    core[c].sync_keys := core[c].tlbi_open;
    for k: key_t do
      core[c].tlbi_open[k] := false;
    endfor;
    mesh[mesh_count].kind := REQ_SYNC;
    mesh[mesh_count].core := c;
    mesh_count := mesh_count + 1;
  endrule;

  rule "core takes SYNC_DONE"
    core[c].done = SUCCESS
  ==>
  begin
    for k: key_t do
      if core[c].sync_keys[k] then
        for x: core_t do
          assert !core[x].doomed[k][c] "translation survives TLBI and SYNC";
          core[x].doomed[k][c] := false;
        endfor;
      endif;
      core[c].sync_keys[k] := false;
    endfor;
    core[c].syncing := false;
    core[c].done := NO_RESPONSE;
  endrule;

endruleset;

ruleset i: slot_t; c: core_t do
  rule "core takes INV"
    i < entries & tracker[i].inv[c] = INV_SENT
  ==>
  var k: key_t;
  begin
    k := tracker[i].key;
    drop_translation(c, k);
    if core[c].fill[k] = FILL_WAIT then
      core[c].fill[k] := FILL_CANCELLED;
    endif;
    tracker[i].inv[c] := INV_NONE;
    settle();
  endrule;
endruleset;

ruleset i: slot_t do
  rule "RACK arrives"
    i < entries & tracker[i].kind = TLBI_ENTRY & tracker[i].leg
  ==>
  begin
    tracker[i].leg := false;
    settle();
  endrule;
endruleset;

ruleset f: flight_t do
  rule "last ANNOUNCE_ACK arrives"
    flight[f].state = ANNOUNCING
  ==>
  begin
    announced[flight[f].key] := true;
    for c: core_t do
      if flight[f].waiting[c] then
        grant(c, flight[f].key);
      endif;
      flight[f].waiting[c] := false;
    endfor;
    if stage_match(rd, f) | stage_match(tgt, f) then
      flight[f].state := HELD;
    else
      free_flight(f);
    endif;
    wake_waiting();
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Peer resets
-- ----------------------------------------------------------------------------

function rinv_held(s: stage_t): boolean;
begin
  return s.valid & s.lookup.kind = RINV;
end;

function rinv_taken(): boolean;
begin
  return rinv_held(slot) | rinv_held(rd) | rinv_held(tgt) | rinv_entries() > 0;
end;

-- A peer reset steps the epoch. Every RINV already taken was sent before
-- it, and an entry stays silent once its epoch differs.
rule "peer epoch steps"
  epoch < STEPS & rinv_taken()
==>
begin
  epoch := epoch + 1;
  if rinv_held(slot) then
    slot.lookup.stale := true;
  endif;
  if rinv_held(rd) then
    rd.lookup.stale := true;
  endif;
  if rinv_held(tgt) then
    tgt.lookup.stale := true;
  endif;
  for i: slot_t do
    if i < entries then
      if tracker[i].kind = RINV_ENTRY then
        tracker[i].stale := true;
        tracker[i].silent := tracker[i].silent | tracker[i].epoch != epoch;
      endif;
    endif;
  endfor;
end;

ruleset k: key_t do
  rule "RINV arrives"
    rinvs < RINVS & !rinv_valid
  ==>
  begin
    rinvs := rinvs + 1;
    for x: core_t do
      if core[x].tlb[k] then
        core[x].doomed_rinv[k] := true;
      endif;
    endfor;
    rinv_valid := true;
    rinv_key := k;
  endrule;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine sram;
  for w: way_t do
    sram.tag[w].valid := false;
    sram.tag[w].lock := false;
    for c: core_t do
      sram.vector[w][c] := false;
    endfor;
  endfor;
  odd := false;
  pending := false;
  undefine pending_set;
  slot.valid := false;
  undefine slot.lookup;
  rd.valid := false;
  undefine rd.lookup;
  undefine rd_set;
  tgt.valid := false;
  undefine tgt.lookup;
  undefine tgt_set;
  for f: flight_t do
    undefine flight[f];
    free_flight(f);
  endfor;
  entries := 0;
  undefine tracker;
  undefine mesh;
  mesh_count := 0;
  rinv_valid := false;
  undefine rinv_key;
  rinv_lost := 0;
  epoch := 0;
  for c: core_t do
    for k: key_t do
      core[c].tlb[k] := false;
      core[c].fill[k] := FILL_IDLE;
      core[c].grant[k] := NO_RESPONSE;
      core[c].tlbi_open[k] := false;
      core[c].sync_keys[k] := false;
      core[c].doomed_rinv[k] := false;
      for x: core_t do
        core[c].doomed[k][x] := false;
      endfor;
    endfor;
    core[c].syncing := false;
    core[c].done := NO_RESPONSE;
  endfor;
  for k: key_t do
    announced[k] := false;
  endfor;
  requests := 0;
  rinvs := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one live in-flight entry a key"
  forall f: flight_t do
    forall g: flight_t do
      f = g | flight[f].state = FREE | flight[g].state = FREE
      | flight[f].state = HELD | flight[g].state = HELD
      | flight[f].key != flight[g].key
    endforall
  endforall;

invariant "every holder is in the vector or has an INV open"
  forall c: core_t do
    forall k: key_t do
      (core[c].tlb[k] | core[c].grant[k] = SUCCESS & core[c].fill[k] = FILL_WAIT)
      -> tracked(c, k)
    endforall
  endforall;

liveness "every FILL and SYNC completes"
  mesh_count = 0 & !rinv_valid
  & forall c: core_t do
      !core[c].syncing
      & forall k: key_t do core[c].fill[k] = FILL_IDLE endforall
    endforall;
