-- ============================================================================
-- tbu_tracker.m
-- Tracker pipeline of the TBU, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  STREAMS    : 2;
  SLOTS      : 4;
  BANKS      : 2;
  MISSES     : 2;
  MISS_CAP   : 1;
  PAGES      : 2;
  ELEMENTS_0 : 3;
  ELEMENTS_1 : 1;
  HEAD_0     : 2;

type
  stream_t  : 0..STREAMS-1;
  slot_t    : 0..SLOTS-1;
  entry_t   : 0..STREAMS*SLOTS-1;
  bank_t    : 0..BANKS-1;
  miss_t    : 0..MISSES-1;
  page_t    : 0..PAGES-1;
  seq_t     : 0..ELEMENTS_0-1;
  count_t   : 0..ELEMENTS_0;
  version_t : 0..1;
  waiters_t : 0..STREAMS*SLOTS;

  -- one outside event a cycle
  event_t : enum {
    NOTHING,
    WALK_0, WALK_1,
    ABORT_0, ABORT_1,
    SUCCESS_0, SUCCESS_1,
    FAILURE_0, FAILURE_1,
    REMAP,
    INVALIDATE
  };

-- ============================================================================
-- Tables
-- ============================================================================

  state_t  : enum { FREE, PEND, MISS, WAIT, REPLAY, FAILED, FAULT, RETRY, DONE };
  status_t : enum { STATUS_OK, STATUS_FAULT, STATUS_ABORT };
  perm_t   : enum { PERM_NONE, PERM_READ, PERM_WRITE };

  entry_rec_t : record
    state   : state_t;
    page    : page_t;
    seq     : seq_t;
    miss    : miss_t;
    same    : boolean;
    status  : status_t;
    version : version_t;
  end;

  stage_t : record
    entry   : entry_t;
    hit     : boolean;
    version : version_t;
  end;

  -- The reissue register holds an entry for the cycle in which the expander
  -- reads its metadata.  Request, result and completion are the three lookup
  -- registers.
  lane_t : record
    reissue    : entry_t;
    request    : entry_t;
    result     : stage_t;
    completion : stage_t;
  end;

  -- MISS_DONE is the cycle in which done is announced
  miss_state_t : enum { MISS_FREE, MISS_WALK, MISS_FILL, MISS_DONE, MISS_ENDED };

  miss_rec_t : record
    state   : miss_state_t;
    page    : page_t;
    stream  : stream_t;
    waiters : waiters_t;
    outcome : status_t;
    perm    : perm_t;
    version : version_t;
  end;

  stream_rec_t : record
    head      : slot_t;
    used      : 0..SLOTS;
    allocated : count_t;
    released  : count_t;
    request   : boolean;
    page      : page_t;
  end;

  tlb_rec_t : record
    valid   : boolean;
    perm    : perm_t;
    version : version_t;
  end;

  mapping_t : record
    perm    : perm_t;
    version : version_t;
  end;

  inval_t : enum { INVAL_IDLE, INVAL_DRAIN, INVAL_SCRUB, INVAL_RECORD };

  entry_table_t  : array [entry_t] of entry_rec_t;
  lane_table_t   : array [bank_t] of lane_t;
  miss_table_t   : array [miss_t] of miss_rec_t;
  stream_table_t : array [stream_t] of stream_rec_t;
  mark_t         : array [entry_t] of boolean;

var
  -- tracker
  entries : entry_table_t;
  streams : stream_table_t;

  -- expander pick register
  pick : stream_t;
  last : stream_t;

  -- crossbar lanes
  lanes : lane_table_t;

  -- miss unit and IOTLB
  misses : miss_table_t;
  tlb    : array [page_t] of tlb_rec_t;

  -- ingress
  inval : inval_t;

  -- page table kept by the SMMU
  table : array [page_t] of mapping_t;

  -- checker state
  remapped    : boolean;
  fresh       : boolean;
  invalidated : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function stream_of(e : entry_t) : stream_t;
begin
  return e / SLOTS;
end;

function slot_of(e : entry_t) : slot_t;
begin
  return e % SLOTS;
end;

function bank_of(e : entry_t) : bank_t;
begin
  return (e % SLOTS) % BANKS;
end;

function entry_of(s : stream_t; k : slot_t) : entry_t;
begin
  return s * SLOTS + k;
end;

function elements(s : stream_t) : count_t;
begin
  if s = 0 then
    return ELEMENTS_0;
  else
    return ELEMENTS_1;
  endif;
end;

-- stream 0 reads, stream 1 writes
function allows(s : stream_t; perm : perm_t) : boolean;
begin
  if s = 0 then
    return perm != PERM_NONE;
  else
    return perm = PERM_WRITE;
  endif;
end;

-- Page of the j-th translation of this cycle's expansion
function page_choice(pages : 0..3; j : 0..BANKS-1) : page_t;
begin
  if j = 0 then
    return pages % 2;
  else
    return pages / 2;
  endif;
end;

-- Places in its lane that hold an entry
function places(e : entry_t) : 0..4;
var b : bank_t;
var n : 0..4;
begin
  b := bank_of(e);
  n := 0;
  if !isundefined(lanes[b].reissue) then
    if lanes[b].reissue = e then n := n + 1; endif;
  endif;
  if !isundefined(lanes[b].request) then
    if lanes[b].request = e then n := n + 1; endif;
  endif;
  if !isundefined(lanes[b].result.entry) then
    if lanes[b].result.entry = e then n := n + 1; endif;
  endif;
  if !isundefined(lanes[b].completion.entry) then
    if lanes[b].completion.entry = e then n := n + 1; endif;
  endif;
  return n;
end;

function waiting_on(i : miss_t) : waiters_t;
var n : waiters_t;
begin
  n := 0;
  for e : entry_t do
    if (entries[e].state = WAIT | entries[e].state = REPLAY)
       & entries[e].miss = i then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_use(s : stream_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : slot_t do
    if entries[entry_of(s, k)].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held_by(s : stream_t) : 0..MISSES;
var n : 0..MISSES;
begin
  n := 0;
  for i : miss_t do
    if misses[i].state != MISS_FREE & misses[i].stream = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function tracker_idle() : boolean;
begin
  return forall e : entry_t do
           entries[e].state != PEND & entries[e].state != MISS
           & entries[e].state != WAIT & entries[e].state != REPLAY
           & entries[e].state != FAULT
         endforall
       & forall i : miss_t do misses[i].state = MISS_FREE endforall;
end;

-- Translations the expander makes this cycle for the picked stream
function expansion() : 0..BANKS;
var n : 0..BANKS;
var stop : boolean;
var s : stream_t;
var k : slot_t;
begin
  n := 0;
  if isundefined(pick) then
    return 0;
  endif;
  s := pick;
  stop := false;
  for j : 0..BANKS-1 do
    if !stop then
      k := (streams[s].head + streams[s].used + j) % SLOTS;
      if streams[s].allocated + j < elements(s)
         & streams[s].used + j < SLOTS
         & isundefined(lanes[k % BANKS].reissue) then
        n := n + 1;
      else
        stop := true;
      endif;
    endif;
  endfor;
  return n;
end;

function pages_for(n : 0..BANKS) : 1..4;
begin
  if n = 0 then
    return 1;
  elsif n = 1 then
    return 2;
  else
    return 4;
  endif;
end;

function event_allowed(event : event_t) : boolean;
begin
  switch event
  case NOTHING:
    return true;
  case WALK_0, ABORT_0:
    return misses[0].state = MISS_WALK;
  case WALK_1, ABORT_1:
    return misses[1].state = MISS_WALK;
  case SUCCESS_0, FAILURE_0:
    return streams[0].request & inval = INVAL_IDLE;
  case SUCCESS_1, FAILURE_1:
    return streams[1].request & inval = INVAL_IDLE;
  case REMAP:
    return !remapped & inval = INVAL_IDLE & !invalidated;
  case INVALIDATE:
    return inval = INVAL_IDLE & !invalidated;
  endswitch;
end;

-- Every change of an entry goes through here, so that two changes of one
-- entry at one edge are caught.
procedure move(e : entry_t; next : state_t; var written : mark_t);
begin
  if written[e] then
    error "two changes of one entry at one edge";
  endif;
  written[e] := true;
  entries[e].state := next;

  if next != WAIT & next != REPLAY then
    undefine entries[e].miss;
  endif;
  if next != FAILED then
    undefine entries[e].same;
  endif;
  if next != DONE then
    undefine entries[e].status;
    undefine entries[e].version;
  endif;
  if next = FREE then
    undefine entries[e].page;
    undefine entries[e].seq;
  endif;
end;

procedure clear_miss(i : miss_t);
begin
  misses[i].state := MISS_FREE;
  undefine misses[i].page;
  undefine misses[i].stream;
  undefine misses[i].waiters;
  undefine misses[i].outcome;
  undefine misses[i].perm;
  undefine misses[i].version;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage.entry;
  undefine stage.hit;
  undefine stage.version;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure edge(event : event_t; pages : 0..3);
var before   : entry_table_t;
var was      : stream_table_t;
var lane_was : lane_table_t;
var miss_was : miss_table_t;
var written  : mark_t;
var taken    : array [miss_t] of boolean;
var e        : entry_t;
var f        : entry_t;
var i        : miss_t;
var s        : stream_t;
var k        : slot_t;
var p        : page_t;
var n        : 0..BANKS;
var found    : boolean;
var hold     : boolean;
var busy     : boolean;
var success  : boolean;
var owned    : 0..MISSES;
var chosen   : entry_t;
var first    : entry_t;
var second   : entry_t;
var pick_was : stream_t;
var inval_was : inval_t;
var writes   : array [bank_t] of 0..2;
begin
  before := entries;
  if isundefined(pick) then
    undefine pick_was;
  else
    pick_was := pick;
  endif;
  inval_was := inval;
  was := streams;
  lane_was := lanes;
  miss_was := misses;
  n := expansion();
  for x : entry_t do
    written[x] := false;
  endfor;
  for j : miss_t do
    taken[j] := false;
  endfor;
  for b : bank_t do
    writes[b] := 0;
  endfor;

  -- completions
  for b : bank_t do
    if !isundefined(lane_was[b].completion.entry) then
      e := lane_was[b].completion.entry;
      if before[e].state != PEND | bank_of(e) != b then
        error "completion for an entry that is not pending on this lane";
      endif;
      writes[b] := writes[b] + 1;
      if lane_was[b].completion.hit then
        move(e, DONE, written);
        entries[e].status := STATUS_OK;
        entries[e].version := lane_was[b].completion.version;
      else
        move(e, MISS, written);
      endif;
    endif;
  endfor;

  -- miss verdicts, lowest lane first
  for b : bank_t do
    for x : entry_t do
      if bank_of(x) = b & before[x].state = MISS then
        p := before[x].page;
        s := stream_of(x);
        found := false;

        -- Merge into an open entry.  An entry that announces done in this
        -- cycle takes the element straight to REPLAY, because the broadcast
        -- reaches only the entries that are already in WAIT.
        for j : miss_t do
          if !found & !taken[j]
             & (miss_was[j].state = MISS_WALK | miss_was[j].state = MISS_FILL
                | miss_was[j].state = MISS_DONE)
             & miss_was[j].page = p then
            if miss_was[j].state = MISS_DONE then
              move(x, REPLAY, written);
            else
              move(x, WAIT, written);
            endif;
            entries[x].miss := j;
            misses[j].waiters := misses[j].waiters + 1;
            found := true;
          endif;
        endfor;

        -- share the entry that a lower lane takes in this cycle
        for j : miss_t do
          if !found & taken[j] & misses[j].page = p then
            move(x, WAIT, written);
            entries[x].miss := j;
            misses[j].waiters := misses[j].waiters + 1;
            found := true;
          endif;
        endfor;

        -- take a free entry
        owned := 0;
        for j : miss_t do
          if (miss_was[j].state != MISS_FREE & miss_was[j].stream = s)
             | (taken[j] & misses[j].stream = s) then
            owned := owned + 1;
          endif;
        endfor;
        for j : miss_t do
          if !found & owned < MISS_CAP & miss_was[j].state = MISS_FREE
             & !taken[j] then
            taken[j] := true;
            misses[j].state := MISS_WALK;
            misses[j].page := p;
            misses[j].stream := s;
            misses[j].waiters := 1;
            move(x, WAIT, written);
            entries[x].miss := j;
            found := true;
          endif;
        endfor;

        -- reject
        if !found then
          move(x, RETRY, written);
        endif;
      endif;
    endfor;
  endfor;

  -- done broadcast
  for j : miss_t do
    if miss_was[j].state = MISS_DONE then
      for x : entry_t do
        if before[x].state = WAIT & before[x].miss = j then
          move(x, REPLAY, written);
          entries[x].miss := j;
        endif;
      endfor;
      misses[j].state := MISS_ENDED;
    endif;
  endfor;

  -- one replay or fault write, in a bank whose lane has no completion
  undefine chosen;
  undefine f;
  for x : entry_t do
    if isundefined(chosen)
       & (before[x].state = REPLAY | before[x].state = FAULT)
       & isundefined(lane_was[bank_of(x)].completion.entry) then
      chosen := x;
    endif;
  endfor;
  if !isundefined(chosen) then
    e := chosen;
    s := stream_of(e);
    if writes[bank_of(e)] != 0 then
      error "two writes to one results macro in a cycle";
    endif;
    writes[bank_of(e)] := 1;
    if before[e].state = FAULT then
      move(e, DONE, written);
      entries[e].status := STATUS_FAULT;
    else
      i := before[e].miss;
      if miss_was[i].state != MISS_ENDED then
        error "replay reads a miss entry that has not ended";
      endif;
      if miss_was[i].page != before[e].page then
        error "replay reads the outcome of another page";
      endif;

      if miss_was[i].outcome = STATUS_OK & allows(s, miss_was[i].perm) then
        move(e, DONE, written);
        entries[e].status := STATUS_OK;
        entries[e].version := miss_was[i].version;
      elsif miss_was[i].outcome = STATUS_ABORT then
        move(e, DONE, written);
        entries[e].status := STATUS_ABORT;
      else
        move(e, FAILED, written);
        f := e;
        if !was[s].request then
          streams[s].request := true;
          streams[s].page := before[e].page;
          entries[e].same := true;
        else
          entries[e].same := before[e].page = was[s].page;
        endif;
      endif;

      misses[i].waiters := misses[i].waiters - 1;
      if misses[i].waiters = 0 then
        clear_miss(i);
      endif;
    endif;
  endif;

  -- resolution of a page request
  if event = SUCCESS_0 | event = FAILURE_0
     | event = SUCCESS_1 | event = FAILURE_1 then
    if event = SUCCESS_0 | event = FAILURE_0 then
      s := 0;
    else
      s := 1;
    endif;
    success := event = SUCCESS_0 | event = SUCCESS_1;
    if success then
      table[was[s].page].perm := PERM_WRITE;
    endif;

    for k2 : slot_t do
      e := entry_of(s, k2);
      if before[e].state = FAILED then
        if success | !before[e].same then
          move(e, RETRY, written);
        else
          if before[e].page != was[s].page then
            error "fault status for a page that was not requested";
          endif;
          move(e, FAULT, written);
        endif;
      endif;
    endfor;

    -- An entry that fails at this edge compared its page with the request
    -- being resolved, so it takes the resolution too.  Otherwise it would
    -- wait in FAILED with no request outstanding.
    if !isundefined(f) then
      if stream_of(f) = s then
        if success | !entries[f].same then
          entries[f].state := RETRY;
        else
          entries[f].state := FAULT;
        endif;
        undefine entries[f].same;
      endif;
    endif;

    streams[s].request := false;
    undefine streams[s].page;
  endif;

  -- reissue, one a tracker bank
  for b : bank_t do
    undefine lanes[b].reissue;
  endfor;
  if inval_was = INVAL_IDLE
     & exists j : miss_t do miss_was[j].state = MISS_FREE endexists then
    for b : bank_t do
      undefine chosen;
      for x : entry_t do
        if isundefined(chosen) & bank_of(x) = b & before[x].state = RETRY then
          chosen := x;
        endif;
      endfor;
      if !isundefined(chosen) then
        move(chosen, PEND, written);
        lanes[b].reissue := chosen;
      endif;
    endfor;
  endif;

  -- expansion of the picked stream
  if n > 0 then
    s := pick;
    for j : 0..BANKS-1 do
      if j < n then
        k := (was[s].head + was[s].used + j) % SLOTS;
        e := entry_of(s, k);
        if before[e].state != FREE then
          error "allocation into an entry in use";
        endif;
        move(e, PEND, written);
        entries[e].page := page_choice(pages, j);
        entries[e].seq := was[s].allocated + j;
      endif;
    endfor;
    streams[s].allocated := streams[s].allocated + n;
    streams[s].used := streams[s].used + n;
  endif;

  -- grant, over the two lowest waiting entries of each lane
  for b : bank_t do
    hold := exists x : entry_t do
              bank_of(x) = b & (before[x].state = REPLAY | before[x].state = FAULT)
            endexists;
    undefine first;
    undefine second;
    for x : entry_t do
      if bank_of(x) = b & before[x].state = PEND
         & (isundefined(lane_was[b].reissue) | lane_was[b].reissue != x)
         & (isundefined(lane_was[b].request) | lane_was[b].request != x)
         & (isundefined(lane_was[b].result.entry) | lane_was[b].result.entry != x)
         & (isundefined(lane_was[b].completion.entry)
            | lane_was[b].completion.entry != x) then
        if isundefined(first) then
          first := x;
        elsif isundefined(second) then
          second := x;
        endif;
      endif;
    endfor;

    undefine lanes[b].request;
    if !hold & !isundefined(first) then
      -- a bank that is being filled takes no lookup
      busy := exists j : miss_t do
                miss_was[j].state = MISS_FILL & miss_was[j].page = before[first].page
              endexists;
      if !busy then
        lanes[b].request := first;
      elsif !isundefined(second) then
        busy := exists j : miss_t do
                  miss_was[j].state = MISS_FILL & miss_was[j].page = before[second].page
                endexists;
        if !busy then
          lanes[b].request := second;
        endif;
      endif;
    endif;
  endfor;

  -- lookup registers
  for b : bank_t do
    lanes[b].completion := lane_was[b].result;
    clear_stage(lanes[b].result);
    if !isundefined(lane_was[b].request) then
      e := lane_was[b].request;
      p := before[e].page;
      lanes[b].result.entry := e;
      lanes[b].result.hit := tlb[p].valid & allows(stream_of(e), tlb[p].perm);
      if lanes[b].result.hit then
        lanes[b].result.version := tlb[p].version;
      endif;
    endif;
  endfor;

  -- release, one stream a tracker bank
  for b : bank_t do
    found := false;
    for s2 : stream_t do
      k := was[s2].head;
      e := entry_of(s2, k);
      if !found & k % BANKS = b & before[e].state = DONE then
        found := true;
        if before[e].seq != was[s2].released then
          error "element released out of order";
        endif;
        if before[e].status = STATUS_OK & fresh
           & before[e].version != table[before[e].page].version then
          error "translation from before the invalidate released after it";
        endif;
        move(e, FREE, written);
        streams[s2].head := (k + 1) % SLOTS;
        streams[s2].used := streams[s2].used - 1;
        streams[s2].released := streams[s2].released + 1;
      endif;
    endfor;
  endfor;

  -- miss entries
  for j : miss_t do
    if miss_was[j].state = MISS_FILL then
      p := miss_was[j].page;
      tlb[p].valid := true;
      tlb[p].perm := miss_was[j].perm;
      tlb[p].version := miss_was[j].version;
      misses[j].state := MISS_DONE;
    endif;
  endfor;

  -- walk responses
  if event = WALK_0 | event = WALK_1 | event = ABORT_0 | event = ABORT_1 then
    if event = WALK_0 | event = ABORT_0 then
      i := 0;
    else
      i := 1;
    endif;
    p := miss_was[i].page;
    if event = ABORT_0 | event = ABORT_1 then
      misses[i].outcome := STATUS_ABORT;
      misses[i].state := MISS_DONE;
    elsif table[p].perm = PERM_NONE then
      misses[i].outcome := STATUS_FAULT;
      misses[i].state := MISS_DONE;
    else
      misses[i].outcome := STATUS_OK;
      misses[i].perm := table[p].perm;
      misses[i].version := table[p].version;
      misses[i].state := MISS_FILL;
    endif;
  endif;

  -- page table change by software
  if event = REMAP then
    table[0].version := 1;
    remapped := true;
  endif;

  -- invalidate sequence
  switch inval
  case INVAL_IDLE:
    if event = INVALIDATE then
      inval := INVAL_DRAIN;
    endif;
  case INVAL_DRAIN:
    if forall x : entry_t do
         before[x].state != PEND & before[x].state != MISS
         & before[x].state != WAIT & before[x].state != REPLAY
         & before[x].state != FAULT
       endforall
       & forall j : miss_t do miss_was[j].state = MISS_FREE endforall then
      -- An entry picked for release at this edge has left and stays out of
      -- the requeue.
      for x : entry_t do
        if before[x].state = DONE & !written[x] then
          move(x, RETRY, written);
        endif;
      endfor;
      fresh := remapped;
      inval := INVAL_SCRUB;
    endif;
  case INVAL_SCRUB:
    for q : page_t do
      tlb[q].valid := false;
      undefine tlb[q].perm;
      undefine tlb[q].version;
    endfor;
    inval := INVAL_RECORD;
  case INVAL_RECORD:
    inval := INVAL_IDLE;
    invalidated := true;
  endswitch;

  -- stream pick for the next cycle, never the same stream twice in a row
  undefine pick;
  if inval_was = INVAL_IDLE & event != INVALIDATE & !isundefined(last) then
    for j : 1..STREAMS do
      s := (last + j) % STREAMS;
      if isundefined(pick) & (isundefined(pick_was) | s != pick_was)
         & was[s].allocated < elements(s) & was[s].used < SLOTS then
        pick := s;
        last := s;
      endif;
    endfor;
  endif;
  if forall s2 : stream_t do streams[s2].allocated = elements(s2) endforall then
    undefine last;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  for x : entry_t do
    entries[x].state := FREE;
    undefine entries[x].page;
    undefine entries[x].seq;
    undefine entries[x].miss;
    undefine entries[x].same;
    undefine entries[x].status;
    undefine entries[x].version;
  endfor;
  for s : stream_t do
    streams[s].head := 0;
    streams[s].used := 0;
    streams[s].allocated := 0;
    streams[s].released := 0;
    streams[s].request := false;
    undefine streams[s].page;
  endfor;
  -- stream 0 starts part way round its ring, so that its head wraps
  streams[0].head := HEAD_0;
  undefine pick;
  last := STREAMS - 1;
  for b : bank_t do
    undefine lanes[b].reissue;
    undefine lanes[b].request;
    clear_stage(lanes[b].result);
    clear_stage(lanes[b].completion);
  endfor;
  for j : miss_t do
    clear_miss(j);
  endfor;
  for q : page_t do
    tlb[q].valid := false;
    undefine tlb[q].perm;
    undefine tlb[q].version;
  endfor;
  inval := INVAL_IDLE;

  -- page 0 read-only, page 1 unmapped
  table[0].perm := PERM_READ;
  table[0].version := 0;
  table[1].perm := PERM_NONE;
  table[1].version := 0;

  remapped := false;
  fresh := false;
  invalidated := false;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

ruleset event : event_t; pages : 0..3 do
  rule "clock"
    event_allowed(event) & pages < pages_for(expansion())
  ==>
  begin
    edge(event, pages);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "miss entry counts its waiters"
  forall i : miss_t do
    (misses[i].state = MISS_FREE -> waiting_on(i) = 0)
    & (misses[i].state != MISS_FREE -> misses[i].waiters = waiting_on(i))
  endforall;

invariant "stream holds at most its share of the miss table"
  forall s : stream_t do
    held_by(s) <= MISS_CAP
  endforall;

invariant "stream count matches its entries"
  forall s : stream_t do
    streams[s].used = in_use(s)
  endforall;

invariant "failed entry has a page request"
  forall e : entry_t do
    entries[e].state = FAILED -> streams[stream_of(e)].request
  endforall;

invariant "lane holds a pending entry in one place"
  forall e : entry_t do
    places(e) <= 1 & (places(e) = 1 -> entries[e].state = PEND)
  endforall;

invariant "entries in use lie between head and tail"
  forall s : stream_t do
    forall k : slot_t do
      (entries[entry_of(s, k)].state != FREE)
        = ((k + SLOTS - streams[s].head) % SLOTS < streams[s].used)
    endforall
  endforall;

liveness "every element leaves"
  forall s : stream_t do
    streams[s].released = elements(s)
  endforall
  & inval = INVAL_IDLE
  & (remapped -> invalidated);
