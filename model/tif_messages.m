-- ============================================================================
-- tif_messages.m  Message model of the filter protocol
-- ============================================================================

const
  DIES:           2;
  CORES:          1;
  KEYS:           2;
  LOCAL_ENTRIES:  2;
  REMOTE_ENTRIES: 1;
  SLOTS:          LOCAL_ENTRIES + REMOTE_ENTRIES * (DIES - 1);
  LINK_DEPTH:     7;
  CREDITS:        1;
  NUMBERS:        4;
  UPSETS:         2;
  FILLS:          1;
  TLBIS:          1;

type
  die_t:    scalarset(DIES);
  core_t:   scalarset(CORES);
  key_t:    scalarset(KEYS);
  slot_t:   0 .. SLOTS - 1;
  tag_t:    0 .. LOCAL_ENTRIES - 1;
  number_t: 0 .. NUMBERS - 1;

  class_t: enum { REQUEST, RESPONSE };
  power_t: enum { IN_RESET, RUNNING };

  -- die-to-die messages
  message_kind_t: enum { RINV, ANNOUNCE, RACK, ANNOUNCE_ACK, DOWN, UP };
  message_t: record
    kind:   message_kind_t;
    key:    key_t;
    tag:    tag_t;
    number: number_t;
    clean:  boolean;
    old:    boolean;
  end;
  channel_t: record
    count: 0 .. LINK_DEPTH;
    slot:  array [0 .. LINK_DEPTH - 1] of message_t;
  end;

  -- mesh requests
  request_kind_t: enum { FILL, TLBI, SYNC };
  request_t: record
    kind: request_kind_t;
    core: core_t;
    key:  key_t;
  end;

  -- tracker
  entry_kind_t: enum { TLBI_ENTRY, RINV_ENTRY, SYNC_ENTRY };
  inv_t:        enum { INV_NONE, INV_SENT };
  leg_t:        enum { LEG_NONE, LEG_OPEN, LEG_OK, LEG_ERROR };
  entry_t: record
    kind:      entry_kind_t;
    key:       key_t;
    core:      core_t;
    origin:    die_t;
    tag:       tag_t;
    inv:       array [core_t] of inv_t;
    leg:       array [die_t] of leg_t;
    overtaken: array [die_t] of boolean;
    clean:     boolean;
    answer:    boolean;
    old:       boolean;
    failed:    boolean;
  end;

  -- local in-flight entry, one per key
  inflight_t: record
    busy:    boolean;
    waiting: array [core_t] of boolean;
    leg:     array [die_t] of leg_t;
  end;

  -- request-class notices of a port
  port_t: record
    count:   number_t;
    owed:    boolean;
    told_up: boolean;
  end;

  -- link-side record of a peer
  view_t: record
    up:     array [class_t] of boolean;
    number: array [class_t] of number_t;
  end;

  filter_t: record
    power:      power_t;
    enable:     boolean;
    present:    array [die_t] of boolean;
    summary:    array [die_t] of boolean;
    valid:      array [key_t] of boolean;
    registered: array [key_t] of boolean;
    vector:     array [key_t] of array [core_t] of boolean;
    inflight:   array [key_t] of inflight_t;
    entries:    0 .. SLOTS;
    tracker:    array [slot_t] of entry_t;
    sticky:     array [core_t] of boolean;
  end;

  -- core and its ghost state
  fill_t:   enum { FILL_IDLE, FILL_WAIT, FILL_CANCELLED };
  status_t: enum { NO_RESPONSE, SUCCESS, FAILURE };
  core_state_t: record
    tlb:       array [key_t] of boolean;
    stale:     array [key_t] of boolean;
    fill:      array [key_t] of fill_t;
    grant:     array [key_t] of status_t;
    tlbi_open: array [key_t] of boolean;
    tlbi_live: array [key_t] of boolean;
    syncing:   boolean;
    sync_keys: array [key_t] of boolean;
    doomed:    array [key_t] of array [die_t] of array [core_t] of boolean;
  end;

var
  filter:      array [die_t] of filter_t;
  core:        array [die_t] of array [core_t] of core_state_t;
  link:        array [die_t] of array [die_t] of array [class_t] of channel_t;
  port:        array [die_t] of port_t;
  view:        array [die_t] of array [die_t] of view_t;
  drain:       array [die_t] of array [die_t] of 0 .. LINK_DEPTH;
  fills:       array [die_t] of 0 .. FILLS;
  tlbis:       array [die_t] of 0 .. TLBIS;
  upsets:      0 .. UPSETS;
  reset_first: array [die_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function up(d: die_t; e: die_t): boolean;
begin
  return view[d][e].up[REQUEST] & view[d][e].up[RESPONSE]
         & view[d][e].number[REQUEST] = view[d][e].number[RESPONSE];
end;

-- A lead of 1 to NUMBERS / 2 - 1 counts as ahead, as 1 to 127 of 256
function ahead(d: die_t; e: die_t): boolean;
var lead: number_t;
begin
  lead := (view[d][e].number[RESPONSE] + NUMBERS - view[d][e].number[REQUEST])
          % NUMBERS;
  return lead != 0 & 2 * lead < NUMBERS;
end;

procedure send(d: die_t; e: die_t; class: class_t; m: message_t);
begin
  assert link[d][e][class].count < LINK_DEPTH "link channel overflow";
  link[d][e][class].slot[link[d][e][class].count] := m;
  link[d][e][class].count := link[d][e][class].count + 1;
end;

function keyed(kind: message_kind_t; k: key_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.key := k;
  m.old := false;
  return m;
end;

-- ----------------------------------------------------------------------------
-- Request-class notices
-- ----------------------------------------------------------------------------

-- The first CREDITS words of a request channel are in flight, the rest wait
-- in the sender's queue. The model has two dies, so the port's credits are
-- those of its one peer.
function notice_due(d: die_t): boolean;
begin
  return port[d].owed | port[d].told_up != (filter[d].power = RUNNING);
end;

-- A notice goes behind the words in flight and ahead of the queued ones
procedure place_notice(d: die_t; e: die_t);
var m: message_t;
    at: 0 .. LINK_DEPTH - 1;
begin
  undefine m;
  if port[d].owed then
    port[d].count := (port[d].count + 1) % NUMBERS;
    port[d].owed := false;
    port[d].told_up := false;
    m.kind := DOWN;
    m.number := port[d].count;
  else
    port[d].told_up := true;
    m.kind := UP;
    m.number := 0;
  endif;
  alias ch: link[d][e][REQUEST] do
    assert ch.count < LINK_DEPTH "link channel overflow";
    if ch.count < CREDITS then
      at := ch.count;
    else
      at := CREDITS - 1;
    endif;
    for i: 0 .. LINK_DEPTH - 2 do
      if LINK_DEPTH - 1 - i > at & LINK_DEPTH - 1 - i <= ch.count then
        ch.slot[LINK_DEPTH - 1 - i] := ch.slot[LINK_DEPTH - 2 - i];
      endif;
    endfor;
    ch.slot[at] := m;
    ch.count := ch.count + 1;
  endalias;
end;

procedure notify(d: die_t);
begin
  for e: die_t do
    if e != d then
      while notice_due(d) & link[d][e][REQUEST].count < CREDITS do
        place_notice(d, e);
      endwhile;
    endif;
  endfor;
end;

-- A word leaving the receive queue returns its credit
procedure pop(d: die_t; e: die_t; class: class_t);
begin
  alias ch: link[d][e][class] do
    for i: 0 .. LINK_DEPTH - 2 do
      if i + 1 < ch.count then
        ch.slot[i] := ch.slot[i + 1];
      endif;
    endfor;
    ch.count := ch.count - 1;
    undefine ch.slot[ch.count];
  endalias;
  if class = RESPONSE & drain[d][e] > 0 then
    drain[d][e] := drain[d][e] - 1;
  endif;
  if class = REQUEST & notice_due(d) then
    place_notice(d, e);
  endif;
end;

-- Core reset: queued words are discarded and the request-class DOWN waits
-- for a credit. The response class always has one.
procedure send_down(d: die_t);
var m: message_t;
begin
  for e: die_t do
    if e != d then
      alias ch: link[d][e][REQUEST] do
        for i: 0 .. LINK_DEPTH - 1 do
          if i >= CREDITS & i < ch.count then
            undefine ch.slot[i];
          endif;
        endfor;
        if ch.count > CREDITS then
          ch.count := CREDITS;
        endif;
      endalias;
    endif;
  endfor;
  port[d].owed := true;
  notify(d);
  undefine m;
  m.kind := DOWN;
  m.number := (port[d].count + (port[d].owed ? 1 : 0)) % NUMBERS;
  for e: die_t do
    if e != d then
      send(d, e, RESPONSE, m);
    endif;
  endfor;
end;

procedure send_up(d: die_t);
var m: message_t;
begin
  notify(d);
  undefine m;
  m.kind := UP;
  m.number := 0;
  for e: die_t do
    if e != d then
      send(d, e, RESPONSE, m);
    endif;
  endfor;
end;

-- Ghost: work of a die that goes down, and every answer to it, is old
procedure age_work(d: die_t);
begin
  for e: die_t do
    if e != d then
      alias out: link[d][e][REQUEST]; back: link[e][d][RESPONSE] do
        for i: 0 .. LINK_DEPTH - 1 do
          if i < out.count then
            if out.slot[i].kind = RINV | out.slot[i].kind = ANNOUNCE then
              out.slot[i].old := true;
            endif;
          endif;
          if i < back.count then
            if back.slot[i].kind = RACK | back.slot[i].kind = ANNOUNCE_ACK then
              back.slot[i].old := true;
            endif;
          endif;
        endfor;
      endalias;
      for i: slot_t do
        if i < filter[e].entries then
          if filter[e].tracker[i].kind = RINV_ENTRY then
            if filter[e].tracker[i].origin = d then
              filter[e].tracker[i].old := true;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

function request(kind: request_kind_t; c: core_t; k: key_t): request_t;
var r: request_t;
begin
  r.kind := kind;
  r.core := c;
  r.key := k;
  return r;
end;

procedure free_entry(d: die_t; i: slot_t);
begin
  alias f: filter[d] do
    for j: slot_t do
      if j >= i & j + 1 < f.entries then
        f.tracker[j] := f.tracker[j + 1];
      endif;
    endfor;
    f.entries := f.entries - 1;
    undefine f.tracker[f.entries];
  endalias;
end;

function local_entries(d: die_t): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for i: slot_t do
    if i < filter[d].entries & filter[d].tracker[i].kind != RINV_ENTRY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function remote_entries(d: die_t; e: die_t): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for i: slot_t do
    if i < filter[d].entries & filter[d].tracker[i].kind = RINV_ENTRY then
      if filter[d].tracker[i].origin = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function tag_free(d: die_t; t: tag_t): boolean;
begin
  for i: slot_t do
    if i < filter[d].entries & filter[d].tracker[i].kind = TLBI_ENTRY then
      if filter[d].tracker[i].tag = t then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function acked(d: die_t; i: slot_t): boolean;
begin
  return forall c: core_t do filter[d].tracker[i].inv[c] = INV_NONE endforall;
end;

-- Bucket order: every older invalidation entry of the bucket has its own
-- INV_ACKs. The model has one bucket.
function older_acked(d: die_t; i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i & filter[d].tracker[j].kind != SYNC_ENTRY then
      if !acked(d, j) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Timing rule: the walk outlasts the trip of this die's response-class DOWN
-- to every peer, the arrival of the answers that the peer sent before
-- taking it, and the drop of every request that the peer sent or queued
-- toward this die.
function settled(d: die_t): boolean;
begin
  for e: die_t do
    if e != d then
      if drain[e][d] > 0 then
        return false;
      endif;
      for i: 0 .. LINK_DEPTH - 1 do
        if i < link[d][e][RESPONSE].count then
          if link[d][e][RESPONSE].slot[i].kind = DOWN then
            return false;
          endif;
        endif;
        if i < link[e][d][REQUEST].count then
          if link[e][d][REQUEST].slot[i].kind = RINV
             | link[e][d][REQUEST].slot[i].kind = ANNOUNCE then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- A word from before the core reset waits at the head of the peer's queue
function held(d: die_t; e: die_t): boolean;
begin
  if link[d][e][REQUEST].count = 0 then
    return false;
  elsif link[d][e][REQUEST].slot[0].kind = DOWN
        | link[d][e][REQUEST].slot[0].kind = UP then
    return false;
  else
    return link[d][e][REQUEST].slot[0].old;
  endif;
end;

function holds(d: die_t; c: core_t; k: key_t): boolean;
begin
  return core[d][c].tlb[k]
       | (core[d][c].fill[k] = FILL_WAIT & core[d][c].grant[k] = SUCCESS);
end;

-- SYNC_DONE is checked when it is sent, which is stricter than on arrival
procedure sync_done(d: die_t; c: core_t; success: boolean);
begin
  alias cs: core[d][c] do
    assert cs.syncing "SYNC_DONE without a SYNC";
    for k: key_t do
      if cs.sync_keys[k] then
        assert !cs.tlbi_live[k] "SYNC_DONE before an older TLBI completed";
        if success then
          for x: die_t do
            for y: core_t do
              if x = d | filter[d].present[x] & filter[x].present[d] then
                assert !core[x][y].doomed[k][d][c]
                  "translation survives TLBI and SYNC";
              endif;
            endfor;
          endfor;
        endif;
        for x: die_t do
          for y: core_t do
            core[x][y].doomed[k][d][c] := false;
          endfor;
        endfor;
      endif;
      cs.sync_keys[k] := false;
    endfor;
    cs.syncing := false;
  endalias;
end;

-- Local half of TLBI and RINV: INV to sharers, vector keeps filling cores.
procedure invalidate_local(d: die_t; k: key_t; var en: entry_t);
begin
  alias f: filter[d] do
    for c: core_t do
      if !f.enable | (f.valid[k] & f.vector[k][c]) then
        en.inv[c] := INV_SENT;
      else
        en.inv[c] := INV_NONE;
      endif;
      f.vector[k][c] := f.inflight[k].busy & f.inflight[k].waiting[c];
    endfor;
    if !exists c: core_t do f.vector[k][c] endexists then
      f.valid[k] := false;
      f.registered[k] := false;
    endif;
  endalias;
end;

-- Legs to a die that goes down, leaves the presence mask or loses its link
procedure fail_legs(d: die_t; e: die_t);
begin
  alias f: filter[d] do
    for i: slot_t do
      if i < f.entries then
        if f.tracker[i].kind = TLBI_ENTRY & f.tracker[i].leg[e] = LEG_OPEN then
          f.tracker[i].leg[e] := LEG_ERROR;
        endif;
      endif;
    endfor;
    for k: key_t do
      if f.inflight[k].busy & f.inflight[k].leg[e] = LEG_OPEN then
        f.inflight[k].leg[e] := LEG_ERROR;
      endif;
    endfor;
  endalias;
end;

procedure drop_answers(d: die_t; e: die_t);
begin
  alias f: filter[d] do
    for i: slot_t do
      if i < f.entries then
        if f.tracker[i].kind = RINV_ENTRY then
          if f.tracker[i].origin = e then
            f.tracker[i].answer := false;
          endif;
        endif;
      endif;
    endfor;
  endalias;
end;

procedure drop_translation(d: die_t; c: core_t; k: key_t);
begin
  core[d][c].tlb[k] := false;
  core[d][c].stale[k] := false;
  for x: die_t do
    for y: core_t do
      core[d][c].doomed[k][x][y] := false;
    endfor;
  endfor;
end;

-- Core domain and mesh stop reset, the link side keeps its state
procedure reset_core_domain(d: die_t);
begin
  alias f: filter[d] do
    f.enable := false;
    for e: die_t do
      f.summary[e] := (e != d);
    endfor;
    for k: key_t do
      f.valid[k] := false;
      f.registered[k] := false;
      f.inflight[k].busy := false;
      for c: core_t do
        f.vector[k][c] := false;
        f.inflight[k].waiting[c] := false;
      endfor;
      for e: die_t do
        f.inflight[k].leg[e] := LEG_NONE;
      endfor;
    endfor;
    f.entries := 0;
    undefine f.tracker;
    for c: core_t do
      f.sticky[c] := false;
    endfor;
  endalias;

  -- cores lose every outstanding request, TLBs keep their contents
  for c: core_t do
    alias cs: core[d][c] do
      for k: key_t do
        cs.stale[k] := cs.tlb[k];
        cs.fill[k] := FILL_IDLE;
        cs.grant[k] := NO_RESPONSE;
        cs.tlbi_open[k] := false;
        cs.tlbi_live[k] := false;
        cs.sync_keys[k] := false;
      endfor;
      cs.syncing := false;
    endalias;
    for x: die_t do
      for y: core_t do
        for k: key_t do
          core[x][y].doomed[k][d][c] := false;
        endfor;
      endfor;
    endfor;
  endfor;
end;

-- ============================================================================
-- Completion
-- ============================================================================

function completes(d: die_t; i: slot_t): boolean;
begin
  alias en: filter[d].tracker[i] do
    if !acked(d, i) then
      return false;
    elsif en.kind = SYNC_ENTRY then
      for j: slot_t do
        if j < i & filter[d].tracker[j].kind = TLBI_ENTRY then
          return false;
        endif;
      endfor;
      return true;
    elsif en.kind = TLBI_ENTRY then
      return older_acked(d, i)
             & forall e: die_t do en.leg[e] != LEG_OPEN endforall;
    else
      return older_acked(d, i);
    endif;
  endalias;
end;

procedure complete_entry(d: die_t; i: slot_t);
var failed: boolean;
    m: message_t;
begin
  alias f: filter[d]; en: filter[d].tracker[i] do
    if en.kind = TLBI_ENTRY then
      failed := exists e: die_t do en.leg[e] = LEG_ERROR endexists;
      if failed then
        for c: core_t do
          f.sticky[c] := true;
        endfor;
        for j: slot_t do
          if j > i & j < f.entries then
            if f.tracker[j].kind = SYNC_ENTRY then
              f.tracker[j].failed := true;
            endif;
          endif;
        endfor;
      endif;
      core[d][en.core].tlbi_live[en.key] := false;
    elsif en.kind = RINV_ENTRY then
      if en.answer then
        undefine m;
        m.kind := RACK;
        m.tag := en.tag;
        m.clean := en.clean;
        m.old := en.old;
        send(d, en.origin, RESPONSE, m);
      endif;
    else
      sync_done(d, en.core, !en.failed);
    endif;
  endalias;
  free_entry(d, i);
end;

procedure complete_fill(d: die_t; k: key_t);
var failed: boolean;
begin
  alias f: filter[d] do
    failed := exists e: die_t do f.inflight[k].leg[e] = LEG_ERROR endexists;
    assert f.valid[k] "fill in flight without a valid entry";
    f.registered[k] := !failed;
    for c: core_t do
      if f.inflight[k].waiting[c] then
        assert core[d][c].grant[k] = NO_RESPONSE "two grants to one core";
        if failed then
          core[d][c].grant[k] := FAILURE;
        else
          core[d][c].grant[k] := SUCCESS;
        endif;
      endif;
      f.inflight[k].waiting[c] := false;
    endfor;
    f.inflight[k].busy := false;
    for e: die_t do
      f.inflight[k].leg[e] := LEG_NONE;
    endfor;
  endalias;
end;

-- Entries and fills complete as soon as they can. The delay of a real
-- completion is covered by the delay of the message it sends.
procedure settle(d: die_t);
var again: boolean;
begin
  for k: key_t do
    if filter[d].inflight[k].busy
       & forall e: die_t do filter[d].inflight[k].leg[e] != LEG_OPEN endforall then
      complete_fill(d, k);
    endif;
  endfor;
  again := true;
  while again do
    again := false;
    for i: slot_t do
      if !again & i < filter[d].entries then
        if completes(d, i) then
          complete_entry(d, i);
          again := true;
        endif;
      endif;
    endfor;
  endwhile;
end;

-- ============================================================================
-- Mesh request lookup
-- ============================================================================

function entry_available(d: die_t; kind: request_kind_t): boolean;
begin
  return kind = FILL
         | local_entries(d) < LOCAL_ENTRIES
           & (kind = SYNC | exists t: tag_t do tag_free(d, t) endexists);
end;

procedure lookup(d: die_t; r: request_t);
var en: entry_t;
    k: key_t;
    c: core_t;
    t: tag_t;
    m: message_t;
begin
  c := r.core;
  alias f: filter[d] do

    -- FILL
    if r.kind = FILL then
      k := r.key;
      if f.inflight[k].busy then
        assert !f.inflight[k].waiting[c] "second FILL of a key from one core";
        f.inflight[k].waiting[c] := true;
        f.vector[k][c] := true;
      elsif f.valid[k] & f.registered[k] then
        f.vector[k][c] := true;
        assert core[d][c].grant[k] = NO_RESPONSE "two grants to one core";
        core[d][c].grant[k] := SUCCESS;
      else
        f.valid[k] := true;
        f.registered[k] := false;
        f.vector[k][c] := true;
        f.inflight[k].busy := true;
        f.inflight[k].waiting[c] := true;
        for e: die_t do
          if e = d | !f.present[e] then
            f.inflight[k].leg[e] := LEG_NONE;
          elsif up(d, e) then
            f.inflight[k].leg[e] := LEG_OPEN;
            send(d, e, REQUEST, keyed(ANNOUNCE, k));
          else
            f.inflight[k].leg[e] := LEG_ERROR;
          endif;
        endfor;
      endif;

    -- TLBI
    elsif r.kind = TLBI then
      k := r.key;
      undefine en;
      en.kind := TLBI_ENTRY;
      en.key := k;
      en.core := c;
      t := 0;
      for u: tag_t do
        if tag_free(d, u) then
          t := u;
        endif;
      endfor;
      en.tag := t;
      en.failed := false;
      invalidate_local(d, k, en);
      for e: die_t do
        en.overtaken[e] := false;
        if e = d | !f.present[e] | (f.enable & !f.summary[e]) then
          en.leg[e] := LEG_NONE;
        elsif up(d, e) then
          en.leg[e] := LEG_OPEN;
          m := keyed(RINV, k);
          m.tag := t;
          send(d, e, REQUEST, m);
        else
          en.leg[e] := LEG_ERROR;
        endif;
      endfor;
      f.tracker[f.entries] := en;
      f.entries := f.entries + 1;

    -- SYNC
    else
      undefine en;
      en.kind := SYNC_ENTRY;
      en.core := c;
      en.failed := f.sticky[c];
      f.sticky[c] := false;
      for x: core_t do
        en.inv[x] := INV_NONE;
      endfor;
      f.tracker[f.entries] := en;
      f.entries := f.entries + 1;
    endif;
  endalias;
  settle(d);
end;

-- ============================================================================
-- Cores
-- ============================================================================

ruleset d: die_t; c: core_t; k: key_t do

  rule "core sends FILL"
    filter[d].power = RUNNING & !core[d][c].tlb[k] & fills[d] < FILLS
    & core[d][c].fill[k] = FILL_IDLE & core[d][c].grant[k] = NO_RESPONSE
  ==>
  begin
    fills[d] := fills[d] + 1;
    core[d][c].fill[k] := FILL_WAIT;
    lookup(d, request(FILL, c, k));
  endrule;

  -- The issuer marks every copy held now. Copies walked after this point
  -- read the new page table and are not stale.
  rule "core sends TLBI"
    filter[d].power = RUNNING & !core[d][c].syncing & !core[d][c].tlbi_open[k]
    & tlbis[d] < TLBIS & entry_available(d, TLBI)
  ==>
  begin
    tlbis[d] := tlbis[d] + 1;
    for x: die_t do
      for y: core_t do
        if core[x][y].tlb[k] then
          core[x][y].doomed[k][d][c] := true;
        endif;
      endfor;
    endfor;
    core[d][c].tlbi_open[k] := true;
    core[d][c].tlbi_live[k] := true;
    lookup(d, request(TLBI, c, k));
  endrule;

  rule "core takes FILL_GRANT"
    core[d][c].grant[k] != NO_RESPONSE
  ==>
  begin
    alias cs: core[d][c] do
      if cs.fill[k] = FILL_WAIT then
        if cs.grant[k] = SUCCESS then
          cs.tlb[k] := true;
        endif;
      elsif cs.fill[k] = FILL_IDLE then
        error "FILL_GRANT without a FILL";
      endif;
      cs.fill[k] := FILL_IDLE;
      cs.grant[k] := NO_RESPONSE;
    endalias;
  endrule;

endruleset;

ruleset d: die_t; c: core_t do

  rule "core sends SYNC"
    filter[d].power = RUNNING & !core[d][c].syncing
    & exists k: key_t do core[d][c].tlbi_open[k] endexists
    & entry_available(d, SYNC)
  ==>
  var r: request_t;
  begin
    core[d][c].syncing := true;
    core[d][c].sync_keys := core[d][c].tlbi_open;
    for k: key_t do
      core[d][c].tlbi_open[k] := false;
    endfor;
    undefine r;
    r.kind := SYNC;
    r.core := c;
    lookup(d, r);
  endrule;
endruleset;

-- INV reaches the core, which drops the key and cancels a fill of it. Its
-- INV_ACK reaches the filter in the same step.
ruleset d: die_t; i: slot_t; c: core_t do
  rule "core takes INV"
    i < filter[d].entries & filter[d].tracker[i].inv[c] = INV_SENT
  ==>
  var k: key_t;
  begin
    k := filter[d].tracker[i].key;
    drop_translation(d, c, k);
    if core[d][c].fill[k] = FILL_WAIT then
      core[d][c].fill[k] := FILL_CANCELLED;
    endif;
    filter[d].tracker[i].inv[c] := INV_NONE;
    settle(d);
  endrule;
endruleset;



-- ============================================================================
-- Die-to-die receive
-- ============================================================================

ruleset d: die_t; e: die_t; class: class_t do

  -- A DOWN on either class ends the legs open to the sender. Every
  -- request-class DOWN steps the sender's epoch, and so does a
  -- response-class DOWN that leaves the response class ahead. A step
  -- silences the work in entries.
  rule "port takes notice"
    d != e & link[e][d][class].count > 0
    & (link[e][d][class].slot[0].kind = DOWN
       | link[e][d][class].slot[0].kind = UP)
  ==>
  var m: message_t;
      step: boolean;
  begin
    m := link[e][d][class].slot[0];
    pop(e, d, class);
    if m.kind = DOWN then
      view[d][e].up[class] := false;
      view[d][e].number[class] := m.number;
      step := class = REQUEST | ahead(d, e);
      if class = RESPONSE then
        drain[d][e] := link[d][e][RESPONSE].count;
      endif;
      if filter[d].power = RUNNING then
        if step then
          drop_answers(d, e);
        endif;
        fail_legs(d, e);
        settle(d);
      endif;
    else
      view[d][e].up[class] := true;
    endif;
  endrule;

  rule "port drops message"
    d != e & link[e][d][class].count > 0
    & link[e][d][class].slot[0].kind != DOWN
    & link[e][d][class].slot[0].kind != UP
    & (filter[d].power != RUNNING | !view[d][e].up[class]
       | (class = RESPONSE & !filter[d].present[e]))
  ==>
  begin
    pop(e, d, class);
  endrule;
endruleset;

ruleset d: die_t; e: die_t do

  -- ANNOUNCE and RINV share the request class and its order. A word taken
  -- while the sender's response class is ahead was sent before that reset
  -- and gets no answer.
  rule "lookup die-to-die request"
    d != e & filter[d].power = RUNNING & view[d][e].up[REQUEST]
    & link[e][d][REQUEST].count > 0
    & (link[e][d][REQUEST].slot[0].kind = ANNOUNCE
       | link[e][d][REQUEST].slot[0].kind = RINV
         & remote_entries(d, e) < REMOTE_ENTRIES)
  ==>
  var m: message_t;
      en: entry_t;
      answer: boolean;
  begin
    m := link[e][d][REQUEST].slot[0];
    answer := !ahead(d, e);
    pop(e, d, REQUEST);
    alias f: filter[d] do
      if m.kind = ANNOUNCE then
        f.summary[e] := true;
        for i: slot_t do
          if i < f.entries then
            if f.tracker[i].kind = TLBI_ENTRY & f.tracker[i].leg[e] = LEG_OPEN then
              f.tracker[i].overtaken[e] := true;
            endif;
          endif;
        endfor;
        if answer then
          m.kind := ANNOUNCE_ACK;
          send(d, e, RESPONSE, m);
        endif;
      else
        undefine en;
        en.kind := RINV_ENTRY;
        en.key := m.key;
        en.origin := e;
        en.tag := m.tag;
        en.answer := answer;
        en.old := m.old;
        invalidate_local(d, m.key, en);
        en.clean := f.enable
                    & !exists k: key_t do f.valid[k] endexists;
        f.tracker[f.entries] := en;
        f.entries := f.entries + 1;
      endif;
    endalias;
    settle(d);
  endrule;

  -- An answer to work sent before a core reset must never be taken. One
  -- that finds no open leg is dropped while the sender is not up.
  rule "take die-to-die response"
    d != e & filter[d].power = RUNNING & view[d][e].up[RESPONSE]
    & filter[d].present[e]
    & link[e][d][RESPONSE].count > 0
    & (link[e][d][RESPONSE].slot[0].kind = RACK
       | link[e][d][RESPONSE].slot[0].kind = ANNOUNCE_ACK)
  ==>
  var m: message_t;
      found: boolean;
  begin
    m := link[e][d][RESPONSE].slot[0];
    pop(e, d, RESPONSE);
    assert !m.old "answer to work sent before a core reset";
    alias f: filter[d] do
      if m.kind = ANNOUNCE_ACK then
        if f.inflight[m.key].busy & f.inflight[m.key].leg[e] = LEG_OPEN then
          f.inflight[m.key].leg[e] := LEG_OK;
        elsif up(d, e) then
          error "ANNOUNCE_ACK without an open leg";
        endif;
      else
        found := false;
        for i: slot_t do
          if !found & i < f.entries then
            if f.tracker[i].kind = TLBI_ENTRY then
              if f.tracker[i].tag = m.tag & f.tracker[i].leg[e] = LEG_OPEN then
                found := true;
                f.tracker[i].leg[e] := LEG_OK;
                if m.clean & !f.tracker[i].overtaken[e] then
                  f.summary[e] := false;
                endif;
              endif;
            endif;
          endif;
        endfor;
        if !found & up(d, e) then
          error "RACK without an open leg";
        endif;
      endif;
    endalias;
    settle(d);
  endrule;

endruleset;

-- ============================================================================
-- Software, resets and presence
-- ============================================================================

ruleset d: die_t do
  rule "software enables filtering"
    filter[d].power = RUNNING & !filter[d].enable
    & forall c: core_t do
        forall k: key_t do !core[d][c].stale[k] endforall
      endforall
  ==>
  begin
    filter[d].enable := true;
  endrule;

  -- Only the die that was reset first may be reset again, and only while a
  -- word that it sent before that reset waits at the head of a peer's queue.
  rule "rst_core_n asserts"
    filter[d].power = RUNNING & upsets < UPSETS
    & (upsets = 0 | reset_first[d] & exists e: die_t do e != d & held(d, e) endexists)
  ==>
  begin
    reset_first[d] := upsets = 0;
    upsets := upsets + 1;
    age_work(d);
    filter[d].power := IN_RESET;
    send_down(d);
    reset_core_domain(d);
  endrule;

  rule "table walk ends"
    filter[d].power = IN_RESET & settled(d)
  ==>
  begin
    filter[d].power := RUNNING;
    send_up(d);
  endrule;
endruleset;

ruleset d: die_t; e: die_t do
  rule "software clears PRESENT"
    d != e & filter[d].power = RUNNING & filter[d].present[e]
    & upsets = 0
  ==>
  begin
    upsets := UPSETS;
    filter[d].present[e] := false;
    fail_legs(d, e);
    settle(d);
  endrule;
endruleset;

-- After the link reset a die in reset or walk sends DOWN with number 1 on
-- both classes, any other die sends UP.
rule "rst_d2d_n pulses"
  upsets = 0
==>
var m: message_t;
begin
  upsets := UPSETS;
  for d: die_t do
    for e: die_t do
      for class: class_t do
        link[d][e][class].count := 0;
        undefine link[d][e][class].slot;
        view[d][e].up[class] := false;
        view[d][e].number[class] := 0;
      endfor;
      drain[d][e] := 0;
    endfor;
  endfor;
  for d: die_t do
    port[d].count := 0;
    port[d].owed := filter[d].power != RUNNING;
    port[d].told_up := false;
    if filter[d].power = RUNNING then
      for e: die_t do
        if e != d then
          fail_legs(d, e);
          drop_answers(d, e);
        endif;
      endfor;
      settle(d);
      send_up(d);
    else
      notify(d);
      undefine m;
      m.kind := DOWN;
      m.number := port[d].count;
      for e: die_t do
        if e != d then
          send(d, e, RESPONSE, m);
        endif;
      endfor;
    endif;
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  upsets := 0;
  for d: die_t do
    reset_first[d] := false;
  endfor;
  undefine link;
  for d: die_t do
    fills[d] := 0;
    tlbis[d] := 0;
    for c: core_t do
      for k: key_t do
        core[d][c].tlb[k] := false;
        for x: die_t do
          for y: core_t do
            core[d][c].doomed[k][x][y] := false;
          endfor;
        endfor;
      endfor;
    endfor;
  endfor;
  for d: die_t do
    filter[d].power := RUNNING;
    for e: die_t do
      filter[d].present[e] := (e != d);
    endfor;
    reset_core_domain(d);
    filter[d].enable := true;
    -- numbers start at the top, so the first core reset wraps
    port[d].count := NUMBERS - 1;
    port[d].owed := false;
    port[d].told_up := true;
    for e: die_t do
      for class: class_t do
        link[d][e][class].count := 0;
        view[d][e].up[class] := (d != e);
        view[d][e].number[class] := NUMBERS - 1;
      endfor;
      drain[d][e] := 0;
    endfor;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "summary covers every holder"
  forall d: die_t do
    forall e: die_t do
      forall k: key_t do
        (d != e & filter[e].power = RUNNING
         & filter[e].present[d] & filter[d].present[e]
         & exists c: core_t do holds(d, c, k) endexists)
        -> filter[e].summary[d]
      endforall
    endforall
  endforall;

invariant "tracker within its reservation"
  forall d: die_t do
    local_entries(d) <= LOCAL_ENTRIES
    & forall e: die_t do remote_entries(d, e) <= REMOTE_ENTRIES endforall
  endforall;

liveness "every FILL and SYNC completes and every die is up again"
  forall d: die_t do
    forall c: core_t do
      !core[d][c].syncing
      & forall k: key_t do core[d][c].fill[k] = FILL_IDLE endforall
    endforall
    & forall e: die_t do d = e | up(d, e) endforall
  endforall;
