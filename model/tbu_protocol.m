-- ============================================================================
-- tbu_protocol.m
-- Fault, page-request and reset messages of the TBU
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  STREAMS       : 2;
  PAGES         : 2;
  SLOTS         : 2;
  MISSES        : 2;
  DESCRIPTORS_0 : 3;
  DESCRIPTORS_1 : 2;
  CREDITS       : 2;
  GENERATIONS   : 2;
  RESETS        : 1;

type
  stream_t  : 0..STREAMS-1;
  page_t    : 0..PAGES-1;
  slot_t    : 0..SLOTS-1;
  miss_t    : 0..MISSES-1;
  seq_t     : 0..DESCRIPTORS_0-1;
  count_t   : 0..DESCRIPTORS_0;
  credit_t  : 0..CREDITS;
  gen_t     : 0..GENERATIONS-1;
  waiters_t : 0..STREAMS*SLOTS;

-- ============================================================================
-- Tables and messages
-- ============================================================================

  entry_state_t : enum { FREE, WAIT, FAILED, RETRY, DONE };
  status_t      : enum { OK, FAULT };

  entry_t : record
    state  : entry_state_t;
    page   : page_t;
    seq    : seq_t;
    miss   : miss_t;
    same   : boolean;
    status : status_t;
  end;

  miss_state_t : enum { MISS_FREE, MISS_QUEUED, MISS_SENT, MISS_ENDED };

  miss_entry_t : record
    state   : miss_state_t;
    page    : page_t;
    waiters : waiters_t;
    outcome : status_t;
  end;

  request_t : record
    valid : boolean;
    page  : page_t;
    gen   : gen_t;
  end;

  smmu_state_t : enum { SMMU_IDLE, SMMU_HELD, SMMU_ANSWERED };

  smmu_request_t : record
    state   : smmu_state_t;
    page    : page_t;
    gen     : gen_t;
    success : boolean;
  end;

  -- HELD is a walk withdrawn by reset that the isolator still offers, EARLY
  -- was accepted before the reset and LATE after it
  walk_state_t : enum { WALK_IDLE, WALK_BUSY, WALK_HELD, WALK_EARLY, WALK_LATE };

  walk_t : record
    state : walk_state_t;
    page  : page_t;
  end;

var
  -- DMA and software
  credits  : array [stream_t] of credit_t;
  sent     : array [stream_t] of count_t;
  expected : array [stream_t] of count_t;
  loaded   : array [stream_t] of boolean;
  dma_gen  : array [stream_t] of gen_t;
  resets   : 0..RESETS;

  -- block
  entries : array [stream_t] of array [slot_t] of entry_t;
  head    : array [stream_t] of slot_t;
  used    : array [stream_t] of 0..SLOTS;
  gen     : array [stream_t] of gen_t;
  request : array [stream_t] of request_t;
  misses  : array [miss_t] of miss_entry_t;
  quiet   : boolean;

  -- SMMU, walker and link isolators
  mapped        : array [page_t] of boolean;
  smmu_current  : array [stream_t] of smmu_request_t;
  smmu_stale    : array [stream_t] of smmu_request_t;
  walks_current : array [miss_t] of walk_t;
  walks_stale   : array [miss_t] of walk_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function budget(s : stream_t) : count_t;
begin
  if s = 0 then
    return DESCRIPTORS_0;
  else
    return DESCRIPTORS_1;
  endif;
end;

function waiting_on(i : miss_t) : waiters_t;
var n : waiters_t;
begin
  n := 0;
  for s : stream_t do
    for k : slot_t do
      if entries[s][k].state = WAIT & entries[s][k].miss = i then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function in_use(s : stream_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : slot_t do
    if entries[s][k].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function miss_free() : boolean;
begin
  return exists i : miss_t do misses[i].state = MISS_FREE endexists;
end;

function isolator_holds() : boolean;
begin
  return exists i : miss_t do walks_stale[i].state = WALK_HELD endexists;
end;

procedure clear_entry(var e : entry_t);
begin
  e.state := FREE;
  undefine e.page;
  undefine e.seq;
  undefine e.miss;
  undefine e.same;
  undefine e.status;
end;

procedure clear_miss(var m : miss_entry_t);
begin
  m.state := MISS_FREE;
  undefine m.page;
  undefine m.waiters;
  undefine m.outcome;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.page;
  undefine r.gen;
end;

procedure clear_smmu(var r : smmu_request_t);
begin
  r.state := SMMU_IDLE;
  undefine r.page;
  undefine r.gen;
  undefine r.success;
end;

procedure clear_walk(var w : walk_t);
begin
  w.state := WALK_IDLE;
  undefine w.page;
end;

-- Block state after rst_n, which the SMMU, the walker and software keep
procedure reset_block();
begin
  for s : stream_t do
    for k : slot_t do
      clear_entry(entries[s][k]);
    endfor;
    head[s] := 0;
    used[s] := 0;
    gen[s] := 0;
    clear_request(request[s]);
  endfor;
  for i : miss_t do
    clear_miss(misses[i]);
  endfor;
end;

-- Lookup of a new or reissued element.  The IOTLB is left out, so it misses.
procedure lookup(s : stream_t; k : slot_t);
var p : page_t;
var found : boolean;
begin
  p := entries[s][k].page;
  found := false;

  -- merge into an open entry
  for i : miss_t do
    if !found & (misses[i].state = MISS_QUEUED | misses[i].state = MISS_SENT)
       & misses[i].page = p then
      entries[s][k].state := WAIT;
      entries[s][k].miss := i;
      misses[i].waiters := misses[i].waiters + 1;
      found := true;
    endif;
  endfor;

  -- new entry
  for i : miss_t do
    if !found & misses[i].state = MISS_FREE then
      misses[i].state := MISS_QUEUED;
      misses[i].page := p;
      misses[i].waiters := 1;
      entries[s][k].state := WAIT;
      entries[s][k].miss := i;
      found := true;
    endif;
  endfor;

  -- reject
  if !found then
    entries[s][k].state := RETRY;
  endif;
end;

-- Walk response at the block
procedure take_walk_response(i : miss_t; page : page_t; stale : boolean);
begin
  if quiet then
    return;
  endif;

  if stale then
    error "walk response from before the reset after the quiet period";
  endif;
  if misses[i].state != MISS_SENT then
    error "walk response for an entry that is not waiting";
  endif;
  if page != misses[i].page then
    error "walk response for another page";
  endif;

  misses[i].state := MISS_ENDED;
  if mapped[page] then
    misses[i].outcome := OK;
  else
    misses[i].outcome := FAULT;
  endif;
end;

-- Resolution at the block
procedure take_resolution(s : stream_t; r : smmu_request_t; stale : boolean);
begin
  if !request[s].valid then
    return;
  endif;
  if request[s].page != r.page | request[s].gen != r.gen then
    return;
  endif;

  for k : slot_t do
    if entries[s][k].state = FAILED then
      if r.success | !entries[s][k].same then
        entries[s][k].state := RETRY;
        undefine entries[s][k].same;
      else
        if stale then
          error "fault status from a resolution of a request before the reset";
        endif;
        if entries[s][k].page != request[s].page then
          error "fault status for a page that was not requested";
        endif;
        entries[s][k].state := DONE;
        entries[s][k].status := FAULT;
        undefine entries[s][k].same;
      endif;
    endif;
  endfor;
  clear_request(request[s]);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after power-on"
begin
  for s : stream_t do
    credits[s] := CREDITS;
    sent[s] := 0;
    expected[s] := 0;
    loaded[s] := true;
    dma_gen[s] := 0;
    clear_smmu(smmu_current[s]);
    clear_smmu(smmu_stale[s]);
  endfor;
  resets := RESETS;
  reset_block();
  quiet := false;
  mapped[0] := true;
  mapped[1] := false;
  for i : miss_t do
    clear_walk(walks_current[i]);
    clear_walk(walks_stale[i]);
  endfor;
end;

-- ============================================================================
-- Descriptor port
-- ============================================================================

-- A descriptor that finds no free slot would hold the port against the
-- resolutions behind it, so the credits must rule it out.  After a reset the
-- DMA sends no descriptor of a stream before its context load, because a
-- request raised with the reset generation could match a stale resolution.
ruleset s : stream_t; p : page_t do
  rule "descriptor"
    loaded[s] & credits[s] > 0 & sent[s] < budget(s)
  ==>
  var k : slot_t;
  begin
    if used[s] = SLOTS then
      error "descriptor without a free slot";
    endif;

    k := (head[s] + used[s]) % SLOTS;
    if entries[s][k].state != FREE then
      error "allocation into an entry in use";
    endif;
    entries[s][k].page := p;
    entries[s][k].seq := sent[s];
    used[s] := used[s] + 1;
    lookup(s, k);

    credits[s] := credits[s] - 1;
    sent[s] := sent[s] + 1;
  end;
end;

ruleset s : stream_t do
  rule "context load after reset"
    !loaded[s]
  ==>
  begin
    gen[s] := dma_gen[s];
    loaded[s] := true;
  end;
end;

ruleset s : stream_t do
  rule "resolution"
    smmu_current[s].state = SMMU_ANSWERED
  ==>
  begin
    take_resolution(s, smmu_current[s], false);
    clear_smmu(smmu_current[s]);
  end;

  rule "stale resolution"
    smmu_stale[s].state = SMMU_ANSWERED
  ==>
  begin
    take_resolution(s, smmu_stale[s], true);
    clear_smmu(smmu_stale[s]);
  end;
end;

-- ============================================================================
-- Tracker
-- ============================================================================

ruleset s : stream_t; k : slot_t do
  rule "reissue"
    entries[s][k].state = RETRY & miss_free()
  ==>
  begin
    lookup(s, k);
  end;

  rule "outcome read"
    entries[s][k].state = WAIT & misses[entries[s][k].miss].state = MISS_ENDED
  ==>
  var i : miss_t;
  begin
    i := entries[s][k].miss;
    undefine entries[s][k].miss;

    if misses[i].outcome = OK then
      entries[s][k].state := DONE;
      entries[s][k].status := OK;
    else
      entries[s][k].state := FAILED;
      if !request[s].valid then
        -- raise a page request
        if smmu_current[s].state != SMMU_IDLE then
          error "second page request of a stream";
        endif;
        request[s].valid := true;
        request[s].page := entries[s][k].page;
        request[s].gen := gen[s];
        smmu_current[s].state := SMMU_HELD;
        smmu_current[s].page := request[s].page;
        smmu_current[s].gen := request[s].gen;
        entries[s][k].same := true;
      else
        entries[s][k].same := entries[s][k].page = request[s].page;
      endif;
    endif;

    misses[i].waiters := misses[i].waiters - 1;
    if misses[i].waiters = 0 then
      clear_miss(misses[i]);
    endif;
  end;
end;

ruleset s : stream_t do
  rule "release"
    entries[s][head[s]].state = DONE
  ==>
  var k : slot_t;
  begin
    k := head[s];
    if entries[s][k].seq != expected[s] then
      error "element released out of order";
    endif;
    if entries[s][k].status = OK & !mapped[entries[s][k].page] then
      error "translation of an unmapped page";
    endif;
    if credits[s] = CREDITS then
      error "credit returned with none outstanding";
    endif;

    expected[s] := expected[s] + 1;
    credits[s] := credits[s] + 1;
    clear_entry(entries[s][k]);
    head[s] := (k + 1) % SLOTS;
    used[s] := used[s] - 1;
  end;
end;

-- ============================================================================
-- Walker link
-- ============================================================================

ruleset i : miss_t do
  rule "walk request"
    misses[i].state = MISS_QUEUED & !quiet & !isolator_holds()
  ==>
  begin
    if walks_current[i].state != WALK_IDLE then
      error "walk ID reused while outstanding";
    endif;
    misses[i].state := MISS_SENT;
    walks_current[i].state := WALK_BUSY;
    walks_current[i].page := misses[i].page;
  end;

  rule "walk response"
    walks_current[i].state = WALK_BUSY
  ==>
  begin
    take_walk_response(i, walks_current[i].page, false);
    clear_walk(walks_current[i]);
  end;

  rule "isolator walk accepted"
    walks_stale[i].state = WALK_HELD
  ==>
  begin
    walks_stale[i].state := WALK_LATE;
  end;

  rule "stale walk response"
    walks_stale[i].state = WALK_EARLY | walks_stale[i].state = WALK_LATE
  ==>
  begin
    take_walk_response(i, walks_stale[i].page, true);
    clear_walk(walks_stale[i]);
  end;
end;

-- ============================================================================
-- SMMU
-- ============================================================================

ruleset s : stream_t; success : boolean do
  rule "page request answered"
    smmu_current[s].state = SMMU_HELD
  ==>
  begin
    if success then
      mapped[smmu_current[s].page] := true;
    endif;
    smmu_current[s].state := SMMU_ANSWERED;
    smmu_current[s].success := success;
  end;

  rule "stale page request answered"
    smmu_stale[s].state = SMMU_HELD
  ==>
  begin
    if success then
      mapped[smmu_stale[s].page] := true;
    endif;
    smmu_stale[s].state := SMMU_ANSWERED;
    smmu_stale[s].success := success;
  end;
end;

-- ============================================================================
-- Reset of the block alone
-- ============================================================================

-- The walk port offers one request at a time, so at most one busy walk was
-- still unaccepted at the reset (offered = MISSES means none).  The DMA is
-- reset with the block.  It drops what it had sent, takes back its credits
-- and reloads every context with a new generation.
ruleset offered : 0..MISSES do
  rule "reset"
    resets > 0
    & (offered = MISSES | walks_current[offered].state = WALK_BUSY)
  ==>
  begin
    resets := resets - 1;

    for i : miss_t do
      if walks_current[i].state = WALK_BUSY then
        walks_stale[i].page := walks_current[i].page;
        if i = offered then
          walks_stale[i].state := WALK_HELD;
        else
          walks_stale[i].state := WALK_EARLY;
        endif;
        clear_walk(walks_current[i]);
      endif;
    endfor;

    for s : stream_t do
      smmu_stale[s] := smmu_current[s];
      clear_smmu(smmu_current[s]);
      credits[s] := CREDITS;
      expected[s] := sent[s];
      loaded[s] := false;
      dma_gen[s] := dma_gen[s] + 1;
    endfor;

    reset_block();
    quiet := true;
  end;
end;

-- The walker answers within 4,096 cycles of the first offer of a request,
-- which the isolator may hold across the reset.
rule "quiet period ends"
  quiet & forall i : miss_t do walks_stale[i].state = WALK_IDLE endforall
==>
begin
  quiet := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "miss entry counts its waiters"
  forall i : miss_t do
    (misses[i].state = MISS_FREE -> waiting_on(i) = 0)
    & (misses[i].state != MISS_FREE -> misses[i].waiters = waiting_on(i))
  endforall;

invariant "stream count matches its entries"
  forall s : stream_t do
    used[s] = in_use(s)
  endforall;

invariant "failed element has a page request"
  forall s : stream_t do
    (exists k : slot_t do entries[s][k].state = FAILED endexists)
      -> request[s].valid
  endforall;

invariant "credits balance descriptors in flight"
  forall s : stream_t do
    credits[s] + sent[s] - expected[s] = CREDITS
  endforall;

liveness "every element leaves"
  forall s : stream_t do
    sent[s] = budget(s) & expected[s] = budget(s)
  endforall;
