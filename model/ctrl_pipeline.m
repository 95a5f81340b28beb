-- proc_table, page_alloc and sched, cycle by cycle. the rule "clock" is one
-- core clock edge, later stages first, and the input rules only latch what
-- the ingest port, the command port and the encode chain present.
--
-- what the model leaves out of the rtl, so that it ends well inside five
-- minutes:
-- the table pipeline has two stages, s1 reads and decides and s2 writes. the
-- rtl issues a general operation only into an empty pipeline, so its s2 to s5
-- hold nothing that another operation reads, and two stages are the fewest at
-- which a sweep read meets a write on the table port.
-- inputs latch only while the table pipeline is empty. an input that arrives
-- during an operation is taken at the next issue, exactly as one that
-- arrives after the operation. so no command reaches the port while an
-- admission is decided, where the rtl issues the admission again after it.
-- the scheduler minimum is one registered stage, not three, and deadlines do
-- not move with the slot.
-- every block and command carries the same ndi, so stale-ndi drops are left
-- to the message model. every block expires at the same slot, so a sweep
-- finds all stored blocks expired or none.
-- the eviction scan is not walked. the victim is chosen as the eviction
-- issues, because nothing else runs between the scan and the eviction.
-- one transmission is in flight, not eight. segmenter lookups answer in one
-- cycle, not two, and the transmission ends in the cycle after its walk.
-- the event fifo never fills, and the port takes one control event a cycle.
-- link words that the rtl leaves stale are undefined here, so reading one is
-- an error.
--
-- two processes, three pages, blocks of one or two pages and two queue
-- entries are the fewest at which an admission meets an idle victim, a pop
-- leaves a head link to refresh while a chain is appended, a chain has a
-- link and a last page to mark, and two deadlines meet in the queue.

const
  NPROC: 2;
  NPAGE: 3;
  MAXP: 2;
  QDEPTH: 2;

type
  proc_t: 0..NPROC-1;
  page_t: scalarset(NPAGE);
  pcount_t: 0..NPAGE;
  size_t: 1..MAXP;
  count_t: 0..QDEPTH+1;
  qidx_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;

  state_t: enum { EMPTY, INGESTING, STORED, FAILED };
  op_t: enum { OP_ADMIT, OP_END, OP_TRANSMIT, OP_RELEASE, OP_GRANT, OP_DONE,
               OP_SWEEP, OP_EVICT };
  status_t: enum { END_OK, END_FAIL };
  cmd_t: enum { CMD_TRANSMIT, CMD_RELEASE, CMD_TICK };
  req_t: enum { REQ_APPEND, REQ_LOOKUP, REQ_MARK };
  phase_t: enum { PH_READ, PH_WAIT, PH_DO };
  port_t: enum { PORT_NONE, PORT_REFRESH, PORT_SEG, PORT_ENGINE };
  ing_t: enum { ING_IDLE, ING_ADM, ING_LOAD };
  seg_t: enum { SEG_IDLE, SEG_WALK, SEG_WAIT, SEG_ENCODE };
  ghost_t: enum { G_FREE, G_RELEASING, G_OWNED };
  excl_t: enum { EX_NONE, EX_EVICT, EX_ADMIT };

  entry_t: record
    state: state_t;
    ndi: boolean;
    first: page_t;
    size: size_t;
    expiry: boolean;
    count: count_t;
    rel: boolean;
    exp: boolean;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    proc: proc_t;
    ndi: boolean;
    need: size_t;
    expiry: boolean;
    deadline: boolean;
    status: status_t;
    first: page_t;
    last: page_t;
    pages: pcount_t;
    entry: entry_t;
    retry: boolean;
  end;

  -- decision held in s2
  act_t: record
    write: boolean;
    wdata: entry_t;
    freed: boolean;
    rel_valid: boolean;
    rel_kind: req_t;
    rel_first: page_t;
    rel_last: page_t;
    rel_n: pcount_t;
    credit: 0..NPAGE;
    reserve: 0..MAXP;
    idle_add: 0..MAXP;
    idle_sub: 0..MAXP;
    events: 0..2;
    push: boolean;
    push_ready: boolean;
    broadcast: boolean;
    job: boolean;
    done: boolean;
    adm_ok: boolean;
    adm_fail: boolean;
    adm_evict: boolean;
  end;

  qentry_t: record
    proc: proc_t;
    deadline: boolean;
    ready: boolean;
    age: 0..1;                       -- ghost, eligible at the last edge
  end;

var
  -- process table and its pipeline
  table: array[proc_t] of entry_t;
  s1: stage_t;
  s2: stage_t;
  act: act_t;
  idle_pages: pcount_t;
  slot: boolean;
  sweep_active: boolean;
  sweep_idx: proc_t;
  excl: excl_t;
  adm_dirty: boolean;
  inflight: 0..1;

  -- link table and free list
  link_next: array[page_t] of page_t;
  link_last: array[page_t] of page_t;
  l_rd_next: page_t;
  l_rd_last: page_t;
  l_rd_for: port_t;
  head: page_t;
  head_next: page_t;
  hn_ok: boolean;
  tail: page_t;
  count: pcount_t;
  avail: pcount_t;
  refresh_pending: boolean;
  req_valid: boolean;
  req_kind: req_t;
  req_phase: phase_t;
  req_first: page_t;
  req_last: page_t;
  req_next: page_t;
  req_n: pcount_t;

  -- queue, minimum and job
  queue: array[qidx_t] of qentry_t;
  qcount: qcount_t;
  win_valid: boolean;
  win_idx: qidx_t;
  job_valid: boolean;
  job_proc: proc_t;
  job_first: page_t;
  job_size: size_t;
  txd_valid: boolean;
  txd_proc: proc_t;

  -- events waiting in the control event register
  ev_count: 0..2;

  -- ingest port
  ing_state: ing_t;
  ing_proc: proc_t;
  ing_ndi: boolean;
  ing_size: size_t;
  ing_expiry: boolean;
  ing_popped: pcount_t;
  ing_first: page_t;
  ing_last: page_t;
  end_valid: boolean;
  end_proc: proc_t;
  end_status: status_t;
  end_pages: pcount_t;
  end_first: page_t;
  end_last: page_t;

  -- command port
  cmd_valid: boolean;
  cmd_kind: cmd_t;
  cmd_proc: proc_t;
  cmd_ndi: boolean;
  cmd_deadline: boolean;

  -- segmenter and rate matcher
  seg_state: seg_t;
  seg_proc: proc_t;
  seg_cur: page_t;
  seg_left: pcount_t;

  -- ghosts
  g_page: array[page_t] of ghost_t;
  g_owner: array[page_t] of proc_t;
  g_last: array[proc_t] of page_t;
  g_reserved: pcount_t;

-- helpers

function busy(e: entry_t): boolean;
begin
  return e.state = INGESTING | ((e.state = STORED | e.state = FAILED) & e.count > 0);
end;

function idle(e: entry_t): boolean;
begin
  return e.state = STORED & e.count = 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function empty_entry(): entry_t;
var e: entry_t;
begin
  undefine e;
  e.state := EMPTY;
  e.count := 0;
  e.rel := false;
  e.exp := false;
  return e;
end;

function same_field_state(a: entry_t; b: entry_t): boolean;
begin
  return a.state = b.state & a.count = b.count & a.rel = b.rel & a.exp = b.exp;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if !same_field_state(a, b) then
    return false;
  end;
  if a.state = EMPTY then
    return true;
  end;
  if a.ndi != b.ndi | a.size != b.size | a.expiry != b.expiry then
    return false;
  end;
  if a.state = STORED then
    return a.first = b.first;
  end;
  return true;
end;

procedure clear_act();
begin
  undefine act;
end;

function pipe_empty(): boolean;
begin
  return !s1.valid & !s2.valid;
end;

-- pages of process p move to the release state (ghost)
procedure ghost_release(p: proc_t);
begin
  for pg: page_t do
    if g_page[pg] = G_OWNED & g_owner[pg] = p then
      g_page[pg] := G_RELEASING;
      undefine g_owner[pg];
    end;
  end;
end;

-- decision from the entry that s1 reads
procedure decide(s: stage_t);
var e: entry_t;
var own: 0..MAXP;
begin
  e := s.entry;
  undefine act;
  act.write := false;
  act.freed := false;
  act.rel_valid := false;
  act.credit := 0;
  act.reserve := 0;
  act.idle_add := 0;
  act.idle_sub := 0;
  act.events := 0;
  act.push := false;
  act.broadcast := false;
  act.job := false;
  act.done := false;
  act.adm_ok := false;
  act.adm_fail := false;
  act.adm_evict := false;
  act.wdata := e;

  switch s.op
  case OP_ADMIT:
    own := idle(e) ? e.size : 0;
    if busy(e) then
      act.adm_fail := true;
    elsif avail + own >= s.need then
      act.adm_ok := true;
      if idle(e) then
        act.rel_valid := true;
        act.rel_kind := REQ_LOOKUP;
        act.rel_first := e.first;
        act.rel_n := e.size;
        act.credit := e.size;
        act.idle_sub := e.size;
        act.freed := true;
      end;
      act.reserve := s.need;
      act.write := true;
      act.wdata := empty_entry();
      act.wdata.state := INGESTING;
      act.wdata.ndi := s.ndi;
      act.wdata.size := s.need;
      act.wdata.expiry := s.expiry;
    elsif avail + idle_pages >= s.need then
      act.adm_evict := true;
      if idle(e) then
        act.rel_valid := true;
        act.rel_kind := REQ_LOOKUP;
        act.rel_first := e.first;
        act.rel_n := e.size;
        act.credit := e.size;
        act.idle_sub := e.size;
        act.freed := true;
        act.write := true;
        act.wdata := empty_entry();
      end;
    else
      act.adm_fail := true;
    end;

  case OP_END:
    if e.state != INGESTING then
      error "block end for a process that is not ingesting";
    end;
    act.write := true;
    if s.status = END_OK then
      act.credit := e.size - s.pages;
      act.wdata.state := STORED;
      act.wdata.first := s.first;
      if e.count = 0 & (e.rel | e.exp) then
        act.rel_valid := true;
        act.rel_kind := REQ_APPEND;
        act.rel_first := s.first;
        act.rel_last := s.last;
        act.rel_n := s.pages;
        act.credit := e.size;
        act.freed := true;
        act.wdata := empty_entry();
        act.events := e.rel ? 0 : 1;
      else
        if s.pages > 1 then
          act.rel_valid := true;
          act.rel_kind := REQ_MARK;
          act.rel_first := s.first;
          act.rel_last := s.last;
          act.rel_n := 0;
        end;
        if e.count = 0 then
          act.idle_add := e.size;
        else
          act.broadcast := true;
        end;
      end;
    else
      act.credit := e.size;
      act.events := 1;
      if s.pages > 0 then
        act.rel_valid := true;
        act.rel_kind := REQ_APPEND;
        act.rel_first := s.first;
        act.rel_last := s.last;
        act.rel_n := s.pages;
      end;
      act.freed := true;
      act.broadcast := e.count > 0;
      if e.count = 0 then
        act.wdata := empty_entry();
      else
        act.wdata.state := FAILED;
        act.wdata.rel := false;
        act.wdata.exp := false;
      end;
    end;

  case OP_TRANSMIT:
    if e.state = EMPTY | e.state = FAILED | e.rel | e.exp then
      act.events := 1;
    elsif e.ndi != s.ndi then
      act.events := 1;
    else
      act.push := true;
      act.push_ready := e.state = STORED;
      act.write := true;
      act.wdata.count := e.count + 1;
      if idle(e) then
        act.idle_sub := e.size;
      end;
    end;

  case OP_RELEASE:
    if e.state = EMPTY | e.state = FAILED then
      act.events := 1;
    elsif e.ndi != s.ndi then
      act.events := 1;
    elsif e.rel then
      -- already marked
    elsif busy(e) then
      act.write := true;
      act.wdata.rel := true;
    else
      act.write := true;
      act.wdata := empty_entry();
      act.rel_valid := true;
      act.rel_kind := REQ_LOOKUP;
      act.rel_first := e.first;
      act.rel_n := e.size;
      act.credit := e.size;
      act.idle_sub := e.size;
      act.freed := true;
    end;

  case OP_GRANT:
    if e.state = STORED then
      act.job := true;
    elsif e.state = FAILED then
      act.events := 1;
      act.write := true;
      act.wdata.count := e.count - 1;
      if e.count = 1 then
        act.wdata := empty_entry();
      end;
    else
      error "grant of a block that is not stored";
    end;

  case OP_DONE:
    if e.state != STORED | e.count = 0 then
      error "transmit done without an outstanding transmit";
    end;
    act.done := true;
    act.events := 1;
    act.write := true;
    act.wdata.count := e.count - 1;
    if e.count = 1 then
      if e.rel | e.exp then
        act.rel_valid := true;
        act.rel_kind := REQ_LOOKUP;
        act.rel_first := e.first;
        act.rel_n := e.size;
        act.credit := e.size;
        act.freed := true;
        act.wdata := empty_entry();
        act.events := e.rel ? 1 : 2;
      else
        act.idle_add := e.size;
      end;
    end;

  case OP_SWEEP:
    if (e.state = STORED | e.state = INGESTING) & e.expiry = slot
       & !e.rel & !e.exp then
      act.write := true;
      if idle(e) then
        act.wdata := empty_entry();
        act.rel_valid := true;
        act.rel_kind := REQ_LOOKUP;
        act.rel_first := e.first;
        act.rel_n := e.size;
        act.credit := e.size;
        act.idle_sub := e.size;
        act.freed := true;
        act.events := 1;
      else
        act.wdata.exp := true;
      end;
    end;

  case OP_EVICT:
    if !idle(e) then
      error "eviction of a block that is not idle";
    end;
    act.write := true;
    act.wdata := empty_entry();
    act.rel_valid := true;
    act.rel_kind := REQ_LOOKUP;
    act.rel_first := e.first;
    act.rel_n := e.size;
    act.credit := e.size;
    act.idle_sub := e.size;
    act.freed := true;
    act.events := 1;
  end;
end;

-- eviction victim: the idle block nearest expiry, lower process on a tie;
-- the table is read directly because nothing else runs during the scan
function victim(): proc_t;
var v: proc_t;
var found: boolean;
begin
  found := false;
  for p: proc_t do
    if idle(table[p]) then
      if !found then
        v := p;
        found := true;
      elsif table[p].expiry = slot & table[v].expiry != slot then
        v := p;
      end;
    end;
  end;
  if !found then
    error "eviction found no idle block";
  end;
  return v;
end;

function any_idle(): boolean;
begin
  return exists p: proc_t do idle(table[p]) end;
end;

startstate begin
  for p: proc_t do
    table[p] := empty_entry();
    undefine g_last[p];
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_act();
  idle_pages := 0;
  slot := false;
  sweep_active := false;
  undefine sweep_idx;
  excl := EX_NONE;
  adm_dirty := true;
  inflight := 0;

  -- free list after the initialization sweep, every page in order
  undefine head;
  undefine tail;
  for pg: page_t do
    undefine link_next[pg];
    undefine link_last[pg];
    g_page[pg] := G_FREE;
    undefine g_owner[pg];
    if isundefined(head) then
      head := pg;
    else
      link_next[tail] := pg;
    end;
    tail := pg;
  end;
  head_next := link_next[head];
  hn_ok := true;
  undefine l_rd_next;
  undefine l_rd_last;
  l_rd_for := PORT_NONE;
  count := NPAGE;
  avail := NPAGE;
  refresh_pending := false;
  req_valid := false;
  undefine req_kind;
  undefine req_phase;
  undefine req_first;
  undefine req_last;
  undefine req_next;
  undefine req_n;

  undefine queue;
  qcount := 0;
  win_valid := false;
  undefine win_idx;
  job_valid := false;
  undefine job_proc;
  undefine job_first;
  undefine job_size;
  txd_valid := false;
  undefine txd_proc;
  ev_count := 0;

  ing_state := ING_IDLE;
  undefine ing_proc;
  undefine ing_ndi;
  undefine ing_size;
  undefine ing_expiry;
  undefine ing_popped;
  undefine ing_first;
  undefine ing_last;
  end_valid := false;
  undefine end_proc;
  undefine end_status;
  undefine end_pages;
  undefine end_first;
  undefine end_last;

  cmd_valid := false;
  undefine cmd_kind;
  undefine cmd_proc;
  undefine cmd_ndi;
  undefine cmd_deadline;

  seg_state := SEG_IDLE;
  undefine seg_proc;
  undefine seg_cur;
  undefine seg_left;
  g_reserved := 0;
end;

-- inputs

ruleset p: proc_t; s: size_t do
  rule "ingest: descriptor"
    ing_state = ING_IDLE & pipe_empty()
  ==>
    ing_state := ING_ADM;
    ing_proc := p;
    ing_ndi := false;
    ing_size := s;
    ing_expiry := true;
  end;
end;

ruleset st: status_t do
  rule "ingest: packet end"
    ing_state = ING_LOAD & !end_valid & pipe_empty()
    & (st = END_FAIL | ing_popped = ing_size)
  ==>
    end_valid := true;
    end_proc := ing_proc;
    end_status := st;
    end_pages := ing_popped;
    undefine end_first;
    undefine end_last;
    if ing_popped > 0 then
      end_first := ing_first;
      end_last := ing_last;
    end;
    ing_state := ING_IDLE;
    undefine ing_proc;
    undefine ing_ndi;
    undefine ing_size;
    undefine ing_expiry;
    undefine ing_popped;
    undefine ing_first;
    undefine ing_last;
  end;
end;

ruleset k: cmd_t; p: proc_t; d: boolean do
  rule "command"
    !cmd_valid & pipe_empty() & (k = CMD_TRANSMIT | !d) & (k != CMD_TICK | p = 0)
  ==>
    cmd_valid := true;
    cmd_kind := k;
    cmd_proc := p;
    cmd_ndi := false;
    cmd_deadline := d;
    if k = CMD_TICK then
      undefine cmd_proc;
      undefine cmd_ndi;
    end;
    if k != CMD_TRANSMIT then
      undefine cmd_deadline;
    end;
  end;
end;

-- a page on offer stays on offer until it is popped
function pg_open(): boolean;
begin
  return count >= 1 & (count = 1 | hn_ok);
end;

-- one clock edge; pop: the ingest port pops if it can
ruleset pop: boolean do
  rule "clock"
    !pop | (ing_state = ING_LOAD & ing_popped < ing_size & pg_open())
  ==>
    var blocked: boolean;
    var advance: boolean;
    var s2_write: boolean;
    var s1_read: boolean;
    var pg_valid: boolean;
    var do_pop: boolean;
    var port: port_t;
    var seg_req: boolean;
    var rd_next: page_t;
    var rd_last: page_t;
    var rd_for: port_t;
    var issue: boolean;
    var grant_ok: boolean;
    var removed: boolean;
    var w: qidx_t;
    var found: boolean;
    var pg: page_t;
    var old: entry_t;
    var n_s1: stage_t;
    var was_empty: boolean;
    var next_found: boolean;
    var next_win: qidx_t;
    var was_ready: array[qidx_t] of boolean;
    var do_append: boolean;
    var count_popped: pcount_t;
  begin
    do_append := false;
    was_empty := pipe_empty();
    for k: qidx_t do
      was_ready[k] := k < qcount & queue[k].ready;
    end;
    -- combinational view of this cycle
    blocked := s2.valid & ((act.rel_valid & req_valid) | (act.events > 0 & ev_count > 0));
    advance := !blocked;
    s2_write := s2.valid & advance & act.write;
    s1_read := s1.valid & advance & !s2_write;

    pg_valid := pg_open();
    do_pop := pop & pg_valid;

    -- link port: refresh, then segmenter, then the request engine
    seg_req := seg_state = SEG_WALK;
    if refresh_pending then
      port := PORT_REFRESH;
    elsif seg_req then
      port := PORT_SEG;
    elsif req_valid & (req_phase = PH_READ | req_phase = PH_DO) then
      port := PORT_ENGINE;
    else
      port := PORT_NONE;
    end;

    -- link SRAM output of the previous cycle's read
    undefine rd_next;
    undefine rd_last;
    if !isundefined(l_rd_next) then
      rd_next := l_rd_next;
    end;
    if !isundefined(l_rd_last) then
      rd_last := l_rd_last;
    end;
    rd_for := l_rd_for;

    -- scheduler minimum over the queue as it stands, registered below
    next_found := false;
    for k: qidx_t do
      if k < qcount & queue[k].ready then
        if !next_found then
          next_win := k;
          next_found := true;
        elsif !queue[k].deadline & queue[next_win].deadline then
          next_win := k;
        end;
      end;
    end;
    -- event port drains one control event
    if ev_count > 0 then
      ev_count := ev_count - 1;
    end;

    -- s2 write and side effects
    if s2.valid & advance then
      if act.write then
        old := table[s2.proc];
        if !same_entry(old, s2.entry) then
          error "entry changed between read and write";
        end;
        table[s2.proc] := act.wdata;
      end;
      if act.freed then
        ghost_release(s2.proc);
      end;
      if act.rel_valid then
        req_valid := true;
        req_kind := act.rel_kind;
        req_first := act.rel_first;
        req_n := act.rel_n;
        if act.rel_kind = REQ_LOOKUP & act.rel_n = 1 then
          req_kind := REQ_APPEND;
          req_last := act.rel_first;
          req_phase := PH_DO;
        elsif act.rel_kind = REQ_LOOKUP then
          undefine req_last;
          req_phase := PH_READ;
        elsif act.rel_kind = REQ_MARK then
          req_last := act.rel_last;
          req_phase := PH_READ;
        else
          req_last := act.rel_last;
          req_phase := PH_DO;
        end;
        undefine req_next;
      end;
      avail := avail + act.credit - act.reserve;
      idle_pages := idle_pages + act.idle_add - act.idle_sub;
      ev_count := act.events;
      if act.push then
        queue[qcount].proc := s2.proc;
        queue[qcount].deadline := s2.deadline;
        queue[qcount].ready := act.push_ready;
        queue[qcount].age := 0;
        qcount := qcount + 1;
      end;
      if act.broadcast then
        for k: qidx_t do
          if k < qcount & queue[k].proc = s2.proc then
            queue[k].ready := true;
          end;
        end;
      end;
      if act.job then
        job_valid := true;
        job_proc := s2.proc;
        job_first := s2.entry.first;
        job_size := s2.entry.size;
        inflight := inflight + 1;
      end;
      if act.done then
        inflight := inflight - 1;
      end;
      if s2.op = OP_END & s2.status = END_OK & !act.freed then
        g_last[s2.proc] := s2.last;
      end;
      if act.freed then
        undefine g_last[s2.proc];
      end;
      if s2.op = OP_ADMIT & act.adm_ok then
        ing_state := ING_LOAD;
        ing_popped := 0;
        g_reserved := g_reserved + s2.need;
      end;
      if s2.op = OP_ADMIT & act.adm_fail then
        adm_dirty := false;
        if s2.retry then
          error "admission failed after eviction";
        end;
      end;
      if s2.op = OP_ADMIT & act.adm_evict then
        if !any_idle() then
          error "eviction chosen with no idle block";
        end;
        excl := EX_EVICT;
      end;
      if s2.op = OP_END then
        g_reserved := g_reserved - (s2.entry.size - s2.pages);
      end;
      if s2.op != OP_ADMIT then
        adm_dirty := true;
      end;
      clear_stage(s2);
      clear_act();
    end;

    -- s1 reads the entry and decides
    if s1_read then
      s2 := s1;
      s2.entry := table[s1.proc];
      decide(s2);
      clear_stage(s1);
    end;

    -- issue
    issue := !s1.valid;
    undefine n_s1;
    n_s1.valid := false;
    grant_ok := false;
    if issue then
      if sweep_active then
        n_s1.valid := true;
        n_s1.op := OP_SWEEP;
        n_s1.proc := sweep_idx;
        if sweep_idx = NPROC - 1 then
          sweep_active := false;
          undefine sweep_idx;
        else
          sweep_idx := sweep_idx + 1;
        end;
      elsif was_empty then
        if excl = EX_EVICT then
          n_s1.valid := true;
          n_s1.op := OP_EVICT;
          n_s1.proc := victim();
          excl := EX_ADMIT;
        elsif excl = EX_ADMIT then
          n_s1.valid := true;
          n_s1.op := OP_ADMIT;
          n_s1.retry := true;
          n_s1.proc := ing_proc;
          n_s1.ndi := ing_ndi;
          n_s1.need := ing_size;
          n_s1.expiry := ing_expiry;
          excl := EX_NONE;
        elsif txd_valid then
          n_s1.valid := true;
          n_s1.op := OP_DONE;
          n_s1.proc := txd_proc;
          txd_valid := false;
          undefine txd_proc;
        elsif end_valid then
          n_s1.valid := true;
          n_s1.op := OP_END;
          n_s1.proc := end_proc;
          n_s1.status := end_status;
          n_s1.pages := end_pages;
          if end_pages > 0 then
            n_s1.first := end_first;
            n_s1.last := end_last;
          end;
          end_valid := false;
          undefine end_proc;
          undefine end_status;
          undefine end_pages;
          undefine end_first;
          undefine end_last;
        elsif win_valid & !job_valid & inflight = 0 then
          grant_ok := true;
          w := win_idx;
          -- order: nothing eligible long enough is nearer
          if !queue[w].ready then
            error "grant of a transmit that waits for its block";
          end;
          for k: qidx_t do
            if k < qcount & queue[k].ready & queue[k].age = 1 then
              if (!queue[k].deadline & queue[w].deadline)
                 | (queue[k].deadline = queue[w].deadline & k < w) then
                error "grant out of deadline order";
              end;
            end;
          end;
          n_s1.valid := true;
          n_s1.op := OP_GRANT;
          n_s1.proc := queue[w].proc;
        elsif cmd_valid & (cmd_kind != CMD_TRANSMIT | qcount < QDEPTH)
              & !(cmd_kind != CMD_TICK & ing_state = ING_ADM & cmd_proc = ing_proc) then
          if cmd_kind = CMD_TICK then
            slot := !slot;
            sweep_active := true;
            sweep_idx := 0;
          else
            n_s1.valid := true;
            n_s1.op := cmd_kind = CMD_TRANSMIT ? OP_TRANSMIT : OP_RELEASE;
            n_s1.proc := cmd_proc;
            n_s1.ndi := cmd_ndi;
            if cmd_kind = CMD_TRANSMIT then
              n_s1.deadline := cmd_deadline;
            end;
          end;
          cmd_valid := false;
          undefine cmd_kind;
          undefine cmd_proc;
          undefine cmd_ndi;
          undefine cmd_deadline;
        elsif ing_state = ING_ADM & adm_dirty
              & !(cmd_valid & !(cmd_kind != CMD_TICK & cmd_proc = ing_proc)) then
          n_s1.valid := true;
          n_s1.op := OP_ADMIT;
          n_s1.retry := false;
          n_s1.proc := ing_proc;
          n_s1.ndi := ing_ndi;
          n_s1.need := ing_size;
          n_s1.expiry := ing_expiry;
        end;
      end;
      if n_s1.valid then
        s1 := n_s1;
      end;
    end;

    -- queue: ages of the entries the minimum saw, then removal on grant
    for k: qidx_t do
      if was_ready[k] then
        queue[k].age := 1;
      end;
    end;
    removed := false;
    if grant_ok then
      removed := true;
      for k: qidx_t do
        if k >= win_idx & k < qcount - 1 then
          queue[k] := queue[k + 1];
        end;
      end;
      undefine queue[qcount - 1];
      qcount := qcount - 1;
    end;
    if removed then
      win_valid := false;
      undefine win_idx;
    else
      win_valid := next_found;
      if next_found then
        win_idx := next_win;
      else
        undefine win_idx;
      end;
    end;

    -- segmenter takes a job, walks its chain, and the rate matcher ends it
    if seg_state = SEG_ENCODE then
      txd_valid := true;
      txd_proc := seg_proc;
      seg_state := SEG_IDLE;
      undefine seg_proc;
      undefine seg_cur;
      undefine seg_left;
    end;
    if seg_state = SEG_WAIT & rd_for = PORT_SEG then
      if g_page[rd_next] != G_OWNED | g_owner[rd_next] != seg_proc then
        error "segmenter reads a page outside its block";
      end;
      seg_cur := rd_next;
      seg_left := seg_left - 1;
      if seg_left = 0 then
        seg_state := SEG_ENCODE;
        undefine seg_cur;
        undefine seg_left;
      else
        seg_state := SEG_WALK;
      end;
    end;
    if seg_state = SEG_WALK & port = PORT_SEG then
      seg_state := SEG_WAIT;
    end;
    if seg_state = SEG_IDLE & job_valid then
      if g_page[job_first] != G_OWNED | g_owner[job_first] != job_proc then
        error "job names a page outside its block";
      end;
      seg_proc := job_proc;
      if job_size = 1 then
        seg_state := SEG_ENCODE;
      else
        seg_state := SEG_WALK;
        seg_cur := job_first;
        seg_left := job_size - 1;
      end;
      job_valid := false;
      undefine job_proc;
      undefine job_first;
      undefine job_size;
    end;

    -- link SRAM this cycle
    l_rd_for := PORT_NONE;
    undefine l_rd_next;
    undefine l_rd_last;
    if port = PORT_REFRESH then
      l_rd_next := link_next[head];
      l_rd_for := PORT_REFRESH;
      refresh_pending := false;
    elsif port = PORT_SEG then
      l_rd_next := link_next[seg_cur];
      l_rd_for := PORT_SEG;
    end;
    if rd_for = PORT_REFRESH then
      head_next := rd_next;
      hn_ok := true;
    end;

    -- request engine
    if req_valid & req_phase = PH_WAIT then
      if rd_for != PORT_ENGINE then
        error "engine lost its read";
      end;
      if req_kind = REQ_LOOKUP then
        req_last := rd_last;
      else
        req_next := rd_next;
      end;
      req_phase := PH_DO;
    elsif req_valid & port = PORT_ENGINE & req_phase = PH_READ then
      if req_kind = REQ_LOOKUP then
        l_rd_last := link_last[req_first];
      else
        l_rd_next := link_next[req_first];
      end;
      l_rd_for := PORT_ENGINE;
      req_phase := PH_WAIT;
    elsif req_valid & req_phase = PH_DO & req_kind = REQ_MARK & port = PORT_ENGINE then
      link_next[req_first] := req_next;
      link_last[req_first] := req_last;
      req_valid := false;
    elsif req_valid & req_phase = PH_DO & req_kind != REQ_MARK
          & port = PORT_ENGINE then
      do_append := true;
    end;

    if !req_valid then
      undefine req_kind;
      undefine req_phase;
      undefine req_first;
      undefine req_last;
      undefine req_next;
      undefine req_n;
    end;

    -- pop from the head and append at the tail, both in one cycle
    if do_pop then
      if g_page[head] != G_FREE then
        error "pop of a page that is not free";
      end;
      if g_reserved = 0 then
        error "pop without a reservation";
      end;
      g_page[head] := G_OWNED;
      g_owner[head] := ing_proc;
      if ing_popped = 0 then
        ing_first := head;
      end;
      ing_last := head;
      ing_popped := ing_popped + 1;
      g_reserved := g_reserved - 1;
      count := count - 1;
      if count >= 1 then
        head := head_next;
      end;
      hn_ok := false;
    end;
    count_popped := count;
    if do_append then
      pg := req_first;
      for i: pcount_t do
        if i < req_n then
          if g_page[pg] != G_RELEASING then
            error "released chain holds a page that is not being released";
          end;
          g_page[pg] := G_FREE;
          undefine link_last[pg];
          if i < req_n - 1 then
            pg := link_next[pg];
          end;
        end;
      end;
      if pg != req_last then
        error "released chain does not end at its last page";
      end;
      -- with the list empty the tail is the page popped last, and its link
      -- must still lead on, because a block in ingest may continue there
      link_next[tail] := req_first;
      undefine link_last[tail];
      if count = 0 then
        head := req_first;
        hn_ok := false;
      elsif count = 1 then
        head_next := req_first;
        hn_ok := true;
      end;
      tail := req_last;
      undefine link_next[tail];
      count := count + req_n;
      req_valid := false;
    end;
    if (do_pop | (do_append & count_popped = 0)) & !hn_ok & count >= 2 then
      refresh_pending := true;
    end;
    if !req_valid then
      undefine req_kind;
      undefine req_phase;
      undefine req_first;
      undefine req_last;
      undefine req_next;
      undefine req_n;
    end;
    if count = 0 then
      undefine head;
    end;
    if !hn_ok then
      undefine head_next;
    end;
  end;
end;

-- free list: from the head, count pages, ending at the tail
function list_ok(): boolean;
var pg: page_t;
var seen: array[page_t] of boolean;
begin
  for q: page_t do
    seen[q] := false;
  end;
  if count = 0 then
    return forall q: page_t do g_page[q] != G_FREE end;
  end;
  pg := head;
  for i: pcount_t do
    if i < count then
      if seen[pg] | g_page[pg] != G_FREE then
        return false;
      end;
      seen[pg] := true;
      if i < count - 1 then
        pg := link_next[pg];
      end;
    end;
  end;
  if pg != tail then
    return false;
  end;
  return forall q: page_t do seen[q] = (g_page[q] = G_FREE) end;
end;

invariant "free list holds exactly the free pages"
  list_ok();

invariant "prefetched next page is the head's link"
  (hn_ok & count >= 2) -> head_next = link_next[head];

function ghost_count(g: ghost_t): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for q: page_t do
    if g_page[q] = g then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "free page count"
  count = ghost_count(G_FREE);

invariant "available pages"
  avail = ghost_count(G_FREE) + ghost_count(G_RELEASING) - g_reserved;

invariant "stored chains"
  forall p: proc_t do
    (table[p].state = STORED & !(req_valid & req_kind = REQ_MARK & req_first = table[p].first))
      -> (g_page[table[p].first] = G_OWNED & g_owner[table[p].first] = p
          & (table[p].size = 2 -> (link_last[table[p].first] = g_last[p]
                                   & g_page[link_next[table[p].first]] = G_OWNED
                                   & g_owner[link_next[table[p].first]] = p)))
  end;

function sum_idle(): pcount_t;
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

invariant "idle page count"
  idle_pages = sum_idle();

-- order: a release or an expiry of a busy block waits until it is idle
invariant "a flagged block is busy"
  forall p: proc_t do
    (table[p].rel | table[p].exp) -> busy(table[p])
  end;

-- progress: every wait has work in flight that ends it
invariant "a failed admission waits for work in flight"
  (ing_state = ING_ADM & !adm_dirty & excl = EX_NONE & pipe_empty())
  -> (end_valid | txd_valid | job_valid | seg_state != SEG_IDLE | inflight > 0
      | exists k: qidx_t do k < qcount & queue[k].ready end);

invariant "a pending transmit waits only for its block"
  forall k: qidx_t do
    (k < qcount & !queue[k].ready) -> table[queue[k].proc].state = INGESTING
  end;

invariant "pages being released are in the request engine"
  (exists q: page_t do g_page[q] = G_RELEASING end) -> req_valid;

invariant "a stale head link is being refreshed"
  (!hn_ok & count >= 2) -> (refresh_pending | l_rd_for = PORT_REFRESH);
