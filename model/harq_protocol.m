-- Belay-HARQ control protocol at message level.
-- Ingest, commands, grants, encode done, expiry and eviction act on the
-- process table, the free list and the transmit queue. Each rule is one
-- message handled by the controller. Fields marked ghost exist only to state
-- the properties. A transmit or release for the process of a waiting
-- descriptor waits at the command port until the descriptor is admitted.

const
  NPROC: 3;
  NPAGE: 3;
  MAXP: 2;
  QDEPTH: 2;
  INFLIGHT: 2;

type
  proc_t: scalarset(NPROC);
  page_t: scalarset(NPAGE);
  pcount_t: 0..NPAGE;
  size_t: 1..MAXP;
  count_t: 0..QDEPTH+INFLIGHT;
  qidx_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  jidx_t: 0..INFLIGHT-1;
  jcount_t: 0..INFLIGHT;

  state_t: enum { EMPTY, INGESTING, STORED, FAILED };
  ingest_t: enum { ING_IDLE, ING_WAIT, ING_LOAD };
  status_t: enum { END_OK, END_CRC_FAIL, END_MALFORMED };

  entry_t: record
    state: state_t;
    ndi: boolean;
    size: size_t;
    count: count_t;
    rel_pending: boolean;
    exp_pending: boolean;
    gen: boolean;                  -- ghost, block identity
  end;

  qentry_t: record
    proc: proc_t;
    ready: boolean;
    gen: boolean;                  -- ghost, block named at acceptance
  end;

  job_t: record
    proc: proc_t;
    gen: boolean;                  -- ghost
    pages: array[page_t] of boolean;  -- ghost, chain read by the job
  end;

  owner_t: record
    free: boolean;
    proc: proc_t;                  -- ghost, undefined while free
  end;

var
  owner: array[page_t] of owner_t;
  table: array[proc_t] of entry_t;

  free_count: pcount_t;
  reserved: pcount_t;
  idle_pages: pcount_t;

  queue: array[qidx_t] of qentry_t;
  qcount: qcount_t;
  jobs: array[jidx_t] of job_t;
  jcount: jcount_t;

  ing_state: ingest_t;
  ing_proc: proc_t;
  ing_ndi: boolean;
  ing_size: size_t;
  ing_popped: pcount_t;

  end_pending: boolean;
  end_proc: proc_t;
  end_status: status_t;
  end_popped: pcount_t;

-- helpers

function busy(e: entry_t): boolean;
begin
  return e.state = INGESTING | ((e.state = STORED | e.state = FAILED) & e.count > 0);
end;

function idle(e: entry_t): boolean;
begin
  return e.state = STORED & e.count = 0;
end;

function owned(p: proc_t): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for pg: page_t do
    if !owner[pg].free & owner[pg].proc = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function true_free(): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for pg: page_t do
    if owner[pg].free then
      n := n + 1;
    end;
  end;
  return n;
end;

function true_idle(): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for p: proc_t do
    if idle(table[p]) then
      n := n + table[p].size;
    end;
  end;
  return n;
end;

function avail(): pcount_t;
begin
  return free_count - reserved;
end;

function outstanding(p: proc_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: qidx_t do
    if k < qcount & queue[k].proc = p then
      n := n + 1;
    end;
  end;
  for j: jidx_t do
    if j < jcount & jobs[j].proc = p then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_entry(p: proc_t);
begin
  table[p].state := EMPTY;
  undefine table[p].ndi;
  undefine table[p].size;
  undefine table[p].gen;
  table[p].count := 0;
  table[p].rel_pending := false;
  table[p].exp_pending := false;
end;

procedure free_pages(p: proc_t);
begin
  for pg: page_t do
    if !owner[pg].free & owner[pg].proc = p then
      owner[pg].free := true;
      undefine owner[pg].proc;
      free_count := free_count + 1;
    end;
  end;
end;

-- idle block freed by release, expiry, eviction or replacement
procedure free_idle(p: proc_t);
begin
  if !idle(table[p]) then
    error "freeing a block that is not idle";
  end;
  idle_pages := idle_pages - table[p].size;
  free_pages(p);
  clear_entry(p);
end;

-- the process has just lost its last outstanding transmit
procedure became_idle(p: proc_t);
begin
  if table[p].rel_pending | table[p].exp_pending then
    free_pages(p);
    clear_entry(p);
  else
    idle_pages := idle_pages + table[p].size;
  end;
end;

procedure queue_remove(i: qidx_t);
begin
  for k: qidx_t do
    if k >= i & k < qcount - 1 then
      queue[k] := queue[k + 1];
    end;
  end;
  undefine queue[qcount - 1];
  qcount := qcount - 1;
end;

procedure broadcast_ready(p: proc_t);
begin
  for k: qidx_t do
    if k < qcount & queue[k].proc = p then
      queue[k].ready := true;
    end;
  end;
end;

startstate begin
  for pg: page_t do
    owner[pg].free := true;
    undefine owner[pg].proc;
  end;
  for p: proc_t do
    clear_entry(p);
  end;
  free_count := NPAGE;
  reserved := 0;
  idle_pages := 0;
  undefine queue;
  qcount := 0;
  undefine jobs;
  jcount := 0;
  ing_state := ING_IDLE;
  undefine ing_proc;
  undefine ing_ndi;
  undefine ing_size;
  undefine ing_popped;
  end_pending := false;
  undefine end_proc;
  undefine end_status;
  undefine end_popped;
end;

-- ingest port: descriptor
ruleset p: proc_t; n: boolean; s: size_t do
  rule "descriptor"
    ing_state = ING_IDLE
  ==>
    ing_state := ING_WAIT;
    ing_proc := p;
    ing_ndi := n;
    ing_size := s;
  end;
end;

-- a new block gets an identity that no queued or granted transmit holds
function new_gen(p: proc_t): boolean;
begin
  for k: qidx_t do
    if k < qcount & queue[k].proc = p then
      return !queue[k].gen;
    end;
  end;
  for j: jidx_t do
    if j < jcount & jobs[j].proc = p then
      return !jobs[j].gen;
    end;
  end;
  return false;
end;

-- admission, releasing the old idle block of the same process
function own_idle(): pcount_t;
begin
  return idle(table[ing_proc]) ? table[ing_proc].size : 0;
end;

function can_admit(): boolean;
begin
  return ing_state = ING_WAIT & !busy(table[ing_proc])
         & avail() + own_idle() >= ing_size;
end;

function can_evict(q: proc_t): boolean;
begin
  return ing_state = ING_WAIT & !busy(table[ing_proc])
         & avail() + own_idle() < ing_size
         & avail() + idle_pages >= ing_size
         & q != ing_proc & idle(table[q]);
end;

rule "admission"
  can_admit()
==>
  var p: proc_t;
begin
  p := ing_proc;
  if idle(table[p]) then
    free_idle(p);
  end;
  reserved := reserved + ing_size;
  table[p].state := INGESTING;
  table[p].ndi := ing_ndi;
  table[p].size := ing_size;
  table[p].count := 0;
  table[p].rel_pending := false;
  table[p].exp_pending := false;
  table[p].gen := new_gen(p);
  ing_state := ING_LOAD;
  ing_popped := 0;
end;

-- eviction for the waiting descriptor; the victim is left free because any
-- idle block may hold the nearest expiry
ruleset q: proc_t do
  rule "eviction"
    can_evict(q)
  ==>
    free_idle(q);
  end;
end;

-- ingest port: one page popped from the free-list head
ruleset pg: page_t do
  rule "pop"
    ing_state = ING_LOAD & ing_popped < ing_size & owner[pg].free
  ==>
    if reserved = 0 | free_count = 0 then
      error "pop without a reservation";
    end;
    owner[pg].free := false;
    owner[pg].proc := ing_proc;
    free_count := free_count - 1;
    reserved := reserved - 1;
    ing_popped := ing_popped + 1;
  end;
end;

-- ingest port: packet end
ruleset st: status_t do
  rule "packet end"
    ing_state = ING_LOAD & !end_pending
    & (st = END_MALFORMED | ing_popped = ing_size)
  ==>
    end_pending := true;
    end_proc := ing_proc;
    end_status := st;
    end_popped := ing_popped;
    ing_state := ING_IDLE;
    undefine ing_proc;
    undefine ing_ndi;
    undefine ing_size;
      undefine ing_popped;
  end;
end;

-- controller: block end
rule "block end"
  end_pending
==>
  var p: proc_t;
begin
  p := end_proc;
  if table[p].state != INGESTING then
    error "block end for a process that is not ingesting";
  end;
  reserved := reserved - (table[p].size - end_popped);
  if end_status = END_OK then
    table[p].state := STORED;
    if table[p].count = 0 then
      became_idle(p);
    else
      broadcast_ready(p);
    end;
  else
    free_pages(p);
    broadcast_ready(p);
    if table[p].count = 0 then
      clear_entry(p);
    else
      table[p].state := FAILED;
      table[p].rel_pending := false;
      table[p].exp_pending := false;
    end;
  end;
  end_pending := false;
  undefine end_proc;
  undefine end_status;
  undefine end_popped;
end;

-- command: transmit
ruleset p: proc_t; n: boolean do
  rule "transmit"
    qcount < QDEPTH & !(ing_state = ING_WAIT & ing_proc = p)
  ==>
    if table[p].state = EMPTY | table[p].state = FAILED
       | table[p].rel_pending | table[p].exp_pending then
      -- empty-process event
    elsif table[p].ndi != n then
      -- stale-ndi event
    else
      if idle(table[p]) then
        idle_pages := idle_pages - table[p].size;
      end;
      queue[qcount].proc := p;
      queue[qcount].ready := table[p].state = STORED;
      queue[qcount].gen := table[p].gen;
      qcount := qcount + 1;
      table[p].count := table[p].count + 1;
    end;
  end;
end;

-- command: release
ruleset p: proc_t; n: boolean do
  rule "release"
    !(ing_state = ING_WAIT & ing_proc = p)
  ==>
    if table[p].state = EMPTY | table[p].state = FAILED then
      -- empty-process event
    elsif table[p].ndi != n then
      -- stale-ndi event
    elsif table[p].rel_pending then
      -- already marked
    elsif busy(table[p]) then
      table[p].rel_pending := true;
    else
      free_idle(p);
    end;
  end;
end;

-- command: slot tick, with the sweep; block p reaches its expiry
ruleset p: proc_t do
  rule "slot tick"
    (table[p].state = STORED | table[p].state = INGESTING)
    & !table[p].rel_pending & !table[p].exp_pending
  ==>
    if idle(table[p]) then
      free_idle(p);
    else
      table[p].exp_pending := true;
    end;
  end;
end;

-- scheduler: grant a ready transmit; any may hold the nearest deadline
ruleset best: qidx_t do
  rule "grant"
    jcount < INFLIGHT & best < qcount & queue[best].ready
  ==>
    var p: proc_t;
  begin
    p := queue[best].proc;
    if table[p].state = STORED then
      if table[p].gen != queue[best].gen then
        error "transmit reads another block than it named";
      end;
      if owned(p) != table[p].size then
        error "granted block is incomplete";
      end;
      jobs[jcount].proc := p;
      jobs[jcount].gen := table[p].gen;
      for pg: page_t do
        jobs[jcount].pages[pg] := !owner[pg].free & owner[pg].proc = p;
      end;
      jcount := jcount + 1;
    elsif table[p].state = FAILED then
      -- empty-process event, the block failed its CRC
      table[p].count := table[p].count - 1;
      if table[p].count = 0 then
        clear_entry(p);
      end;
    else
      error "grant of a block that is not stored";
    end;
    queue_remove(best);
  end;
end;

-- rate matcher: transmission done, in grant order
rule "encode done"
  jcount > 0
==>
  var p: proc_t;
begin
  p := jobs[0].proc;
  if table[p].state != STORED | table[p].count = 0 then
    error "transmit done for a process without an outstanding transmit";
  end;
  table[p].count := table[p].count - 1;
  if table[p].count = 0 then
    became_idle(p);
  end;
  for k: jidx_t do
    if k < jcount - 1 then
      jobs[k] := jobs[k + 1];
    end;
  end;
  undefine jobs[jcount - 1];
  jcount := jcount - 1;
end;

-- ownership: every page is free or in exactly one block's chain
invariant "free count matches the free pages"
  free_count = true_free();

invariant "each chain holds its block's pages"
  forall p: proc_t do
    (table[p].state = STORED -> owned(p) = table[p].size)
    & ((table[p].state = EMPTY | table[p].state = FAILED) -> owned(p) = 0)
    & (table[p].state = INGESTING ->
        ((ing_state = ING_LOAD & ing_proc = p) -> owned(p) = ing_popped)
        & ((end_pending & end_proc = p) -> owned(p) = end_popped)
        & ((ing_state = ING_LOAD & ing_proc = p) | (end_pending & end_proc = p)))
  end;

invariant "reservation covers the pages still to be popped"
  reserved = (ing_state = ING_LOAD ? ing_size - ing_popped : 0)
             + (end_pending ? table[end_proc].size - end_popped : 0);

invariant "idle page count"
  idle_pages = true_idle();

-- order: a release or an expiry of a busy block waits until it is idle
invariant "a flagged block is busy"
  forall p: proc_t do
    (table[p].rel_pending | table[p].exp_pending) -> busy(table[p])
  end;

-- data: queued and granted transmits name the block that is there
invariant "outstanding count"
  forall p: proc_t do
    table[p].count = outstanding(p)
  end;

invariant "queued transmit names the stored or arriving block"
  forall k: qidx_t do
    k < qcount ->
      (table[queue[k].proc].state != EMPTY
       & table[queue[k].proc].gen = queue[k].gen
       & queue[k].ready = (table[queue[k].proc].state != INGESTING))
  end;

invariant "pages of a block in the encode chain are never reused"
  forall j: jidx_t do
    j < jcount ->
      (table[jobs[j].proc].state = STORED
       & table[jobs[j].proc].gen = jobs[j].gen
       & forall pg: page_t do
           jobs[j].pages[pg] ->
             (!owner[pg].free & owner[pg].proc = jobs[j].proc)
         end)
  end;

-- order and progress: a waiting descriptor has a reason that will end
invariant "ingest waits only for a busy process or for pages held by busy blocks"
  ing_state = ING_WAIT ->
    (busy(table[ing_proc])
     | (true_free() - reserved + true_idle() >= ing_size
        -> (can_admit() | exists q: proc_t do can_evict(q) end)))
    & (true_free() - reserved + true_idle() < ing_size
       -> (end_pending | jcount > 0 | exists k: qidx_t do k < qcount & queue[k].ready end))
    & (busy(table[ing_proc])
       -> ((end_pending & end_proc = ing_proc) | table[ing_proc].count > 0));

invariant "a pending transmit is granted or waits for its block"
  forall k: qidx_t do
    (k < qcount & !queue[k].ready) ->
      ((ing_state = ING_LOAD & ing_proc = queue[k].proc)
       | (end_pending & end_proc = queue[k].proc))
  end;
