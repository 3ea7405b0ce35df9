-- Queue protocol between ingress, free pool, bank arbiter and one partition, message by message

-- Left out: banks and their slots, byte counts, full flags, drop counters, other partitions,
-- the burst builder (a burst is a whole packet) and the TX side. The walker looks two cells
-- ahead, not eight. A link entry counts as unwritten from its cell's allocation to its link
-- write and its stale contents are not kept, because keeping them ran past five minutes.
-- The ingress takes the next cell only after the link write of the last one, which the
-- hardware does in the same cycle (the pipeline model covers that overlap).

const
  QUEUES: 2;
  CELLS: 6;
  MAX_CELLS: 2;
  RESERVE: QUEUES + 1;
  AHEAD: 2;
  REQUESTS: 2;
  COMMITS: 3;

  -- design rules, each broken in one of the runs of make model that must fail
  RETAIN_TAIL: true;
  FREE_AFTER_RETURN: true;
  READ_AFTER_LINK: true;
  COMMIT_AFTER_LINK: true;
  INIT_AFTER_RESET: true;

  -- off in the run that checks draining, since a reset drains any state
  CORE_RESET: true;

type
  queue_t: 0..QUEUES-1;
  cell_t: scalarset(CELLS);
  count_t: 0..CELLS;
  packet_t: 0..MAX_CELLS;
  action_t: enum {DROP, STORE, STORE_END, STORE_CUT};

  entry_t: record
    next: cell_t;
    last: boolean;
    error_end: boolean;
  end;

  link_t: record
    written: boolean;
    entry: entry_t;
  end;

  -- one queue's half of the tail and length words
  queue_word_t: record
    tail_valid: boolean;
    tail: cell_t;
    open: boolean;
    first: cell_t;
    cells: packet_t;
  end;

  commit_t: record
    queue: queue_t;
    first: cell_t;
    cells: packet_t;
    error_end: boolean;
  end;

  -- link write register and the commit that waits behind it
  pending_t: record
    link: boolean;
    queue: queue_t;
    addr: cell_t;
    entry: entry_t;
    commit: boolean;
    message: commit_t;
  end;

  read_t: record
    queue: queue_t;
    addr: cell_t;
    free: boolean;
    last: boolean;
    error_end: boolean;
  end;

  known_t: record
    addr: cell_t;
    last: boolean;
    error_end: boolean;
  end;

  channel_t: record
    count: count_t;
    known: array [0..AHEAD-1] of known_t;
    known_count: 0..AHEAD;
    walk: cell_t;
    retained_valid: boolean;
    retained: cell_t;
    retained_back: boolean;
    free_due: boolean;
  end;

var
  -- design state
  free_map: array [cell_t] of boolean;
  link: array [cell_t] of link_t;
  ingress: array [queue_t] of queue_word_t;
  pending: pending_t;
  commits: array [0..COMMITS-1] of commit_t;
  commit_count: 0..COMMITS;
  channel: array [queue_t] of channel_t;
  reads: array [0..REQUESTS-1] of read_t;
  read_count: 0..REQUESTS;
  frees: array [0..REQUESTS-1] of cell_t;
  free_count: 0..REQUESTS;

  -- reference: stored cells of each queue not yet read, in order, and each held cell's successor
  stored: array [queue_t] of array [0..CELLS-1] of cell_t;
  stored_count: array [queue_t] of count_t;
  owner: array [cell_t] of queue_t;
  successor: array [cell_t] of cell_t;
  ends: array [cell_t] of boolean;
  cut: array [cell_t] of boolean;
  used: array [queue_t] of boolean;

-- pool and queue helpers

function free_cells(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if free_map[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function used_queues(): count_t;
var n: count_t;
begin
  n := 0;
  for q: queue_t do
    if used[q] then
      n := n + 1;
    end;
  end;
  return n;
end;

function awaiting_read(c: cell_t): boolean;
begin
  for q: queue_t do
    for i: 0..CELLS-1 do
      if i < stored_count[q] then
        if stored[q][i] = c then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function decide(q: queue_t; sop: boolean; eop: boolean): action_t;
begin
  if sop then
    if ingress[q].open then
      return STORE_CUT;
    elsif free_cells() < RESERVE then
      return DROP;
    elsif eop then
      return STORE_END;
    else
      return STORE;
    end;
  else
    if !ingress[q].open then
      return DROP;
    elsif eop then
      return STORE_END;
    elsif free_cells() < RESERVE then
      return STORE_CUT;
    elsif ingress[q].cells + 1 = MAX_CELLS then
      return STORE_CUT;
    else
      return STORE;
    end;
  end;
end;

function drained(): boolean;
begin
  if pending.link | pending.commit | commit_count > 0 | read_count > 0 | free_count > 0 then
    return false;
  end;
  for q: queue_t do
    if ingress[q].open | channel[q].count > 0 | (channel[q].retained_valid & channel[q].free_due) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_pending();
begin
  pending.link := false;
  pending.commit := false;
  undefine pending.queue;
  undefine pending.addr;
  undefine pending.entry;
  undefine pending.message;
end;

procedure clear_queue_word(q: queue_t);
begin
  ingress[q].tail_valid := false;
  undefine ingress[q].tail;
  ingress[q].open := false;
  undefine ingress[q].first;
  ingress[q].cells := 0;
end;

procedure clear_channel(q: queue_t);
begin
  channel[q].count := 0;
  undefine channel[q].known;
  channel[q].known_count := 0;
  undefine channel[q].walk;
  channel[q].retained_valid := false;
  undefine channel[q].retained;
  channel[q].retained_back := false;
  channel[q].free_due := false;
end;

-- core reset: all core logic, but no memory contents

procedure core_reset();
begin
  for c: cell_t do
    free_map[c] := true;
    link[c].written := false;
    undefine link[c].entry;
    undefine owner[c];
    undefine successor[c];
    undefine ends[c];
    undefine cut[c];
  end;
  for q: queue_t do
    if INIT_AFTER_RESET then
      clear_queue_word(q);
    end;
    clear_channel(q);
    undefine stored[q];
    stored_count[q] := 0;
    used[q] := false;
  end;
  clear_pending();
  undefine commits;
  commit_count := 0;
  undefine reads;
  read_count := 0;
  undefine frees;
  free_count := 0;
end;

-- return of a cell to the pool

procedure free_cell(c: cell_t);
begin
  assert !free_map[c] "a cell is freed twice";
  assert !awaiting_read(c) "a cell is freed before its data is read";
  for q: queue_t do
    if ingress[q].tail_valid then
      assert ingress[q].tail != c "a cell is freed while it is a queue's tail";
    end;
  end;
  if pending.link then
    assert pending.addr != c "a cell is freed before its link entry is written";
  end;
  free_map[c] := true;
  link[c].written := false;
  undefine link[c].entry;
  undefine owner[c];
  undefine successor[c];
  undefine ends[c];
  undefine cut[c];
end;

startstate "power-up"
begin
  for q: queue_t do
    clear_queue_word(q);
  end;
  core_reset();
end;

-- ingress: admission, allocation and data write

ruleset q: queue_t; sop: boolean; eop: boolean do

  ruleset a: cell_t do
    rule "cell stored"
      !pending.link & !pending.commit & decide(q, sop, eop) != DROP & free_map[a]
    ==>
    var action: action_t;
    begin
      action := decide(q, sop, eop);
      assert isundefined(owner[a]) "a free cell is still held";

      free_map[a] := false;
      link[a].written := false;
      undefine link[a].entry;
      owner[a] := q;
      ends[a] := action != STORE;
      cut[a] := action = STORE_CUT;
      stored[q][stored_count[q]] := a;
      stored_count[q] := stored_count[q] + 1;
      used[q] := true;

      if ingress[q].tail_valid then
        successor[ingress[q].tail] := a;
        pending.link := true;
        pending.queue := q;
        pending.addr := ingress[q].tail;
        pending.entry.next := a;
        pending.entry.last := ends[a];
        pending.entry.error_end := cut[a];
      end;
      ingress[q].tail_valid := true;
      ingress[q].tail := a;

      if !ingress[q].open then
        ingress[q].first := a;
        ingress[q].cells := 0;
      end;
      ingress[q].cells := ingress[q].cells + 1;
      if action = STORE then
        ingress[q].open := true;
      else
        pending.commit := true;
        pending.message.queue := q;
        pending.message.first := ingress[q].first;
        pending.message.cells := ingress[q].cells;
        pending.message.error_end := cut[a];
        ingress[q].open := false;
        undefine ingress[q].first;
        ingress[q].cells := 0;
      end;
    end;
  end;

  -- the data write never waits, so a cell that must be stored needs a free cell now
  rule "cell finds no free cell"
    !pending.link & !pending.commit & decide(q, sop, eop) != DROP & free_cells() = 0
  ==>
  begin
    error "a cell that must be stored finds no free cell";
  end;

end;

-- ingress: link write from its register, then the commit

rule "link write"
  pending.link
==>
begin
  assert !free_map[pending.addr] "the link write hits a free cell";
  assert owner[pending.addr] = pending.queue "the link write hits a cell of another queue";
  link[pending.addr].written := true;
  link[pending.addr].entry := pending.entry;
  pending.link := false;
  undefine pending.addr;
  undefine pending.entry;
  if !pending.commit then
    undefine pending.queue;
  end;
end;

rule "commit sent"
  pending.commit & (!pending.link | !COMMIT_AFTER_LINK) & commit_count < COMMITS
==>
begin
  commits[commit_count] := pending.message;
  commit_count := commit_count + 1;
  pending.commit := false;
  undefine pending.message;
  if !pending.link then
    undefine pending.queue;
  end;
end;

-- partition: commit message

rule "commit received"
  commit_count > 0
==>
var m: commit_t;
begin
  m := commits[0];
  for i: 0..COMMITS-2 do
    if i + 1 < commit_count then
      commits[i] := commits[i + 1];
    end;
  end;
  commit_count := commit_count - 1;
  undefine commits[commit_count];

  alias ch: channel[m.queue] do
    assert m.cells > 0 "a commit without cells";
    assert ch.count + m.cells <= CELLS "more committed cells than cells";
    if ch.count = 0 then
      ch.known[0].addr := m.first;
      ch.known[0].last := m.cells = 1;
      ch.known[0].error_end := m.cells = 1 & m.error_end;
      ch.known_count := 1;
      ch.walk := m.first;
    end;
    ch.count := ch.count + m.cells;
    if ch.retained_valid then
      ch.free_due := true;
    end;
  end;
end;

ruleset q: queue_t do

  -- partition: walk one link entry
  rule "link read"
    channel[q].count > channel[q].known_count & channel[q].known_count < AHEAD
  ==>
  var e: entry_t;
  begin
    alias ch: channel[q] do
      assert !free_map[ch.walk] "a link read of a free cell";
      assert owner[ch.walk] = q "a link read of a cell of another queue";
      assert link[ch.walk].written "a link read of an entry not written since the cell was allocated";
      e := link[ch.walk].entry;
      assert !isundefined(successor[ch.walk]) "a link read of a cell with no successor";
      assert e.next = successor[ch.walk] "a link entry names the wrong successor";
      assert e.last = ends[e.next] & e.error_end = cut[e.next] "a link entry has the wrong end flags";
      ch.known[ch.known_count].addr := e.next;
      ch.known[ch.known_count].last := e.last;
      ch.known[ch.known_count].error_end := e.error_end;
      ch.known_count := ch.known_count + 1;
      ch.walk := e.next;
    end;
  end;

  -- partition: data read request, freeing unless it is the last committed cell
  rule "data read issued"
    channel[q].count > 0 & channel[q].known_count > 0 & read_count < REQUESTS
    & (channel[q].known_count >= 2 | channel[q].count = 1 | (!READ_AFTER_LINK & channel[q].known[0].last))
    & !(RETAIN_TAIL & channel[q].count = 1 & channel[q].retained_valid)
  ==>
  var r: read_t;
  begin
    alias ch: channel[q] do
      r.queue := q;
      r.addr := ch.known[0].addr;
      r.free := !(RETAIN_TAIL & ch.count = 1);
      r.last := ch.known[0].last;
      r.error_end := ch.known[0].error_end;
      reads[read_count] := r;
      read_count := read_count + 1;

      if !r.free then
        ch.retained_valid := true;
        ch.retained := r.addr;
        ch.retained_back := false;
        ch.free_due := false;
      end;

      for i: 0..AHEAD-2 do
        if i + 1 < ch.known_count then
          ch.known[i] := ch.known[i + 1];
        end;
      end;
      ch.known_count := ch.known_count - 1;
      undefine ch.known[ch.known_count];
      ch.count := ch.count - 1;
      if ch.count = 0 then
        undefine ch.walk;
      end;
    end;
  end;

  -- partition: free-only request for the retained tail
  rule "free-only issued"
    channel[q].retained_valid & channel[q].free_due
    & (channel[q].retained_back | !FREE_AFTER_RETURN) & free_count < REQUESTS
  ==>
  begin
    alias ch: channel[q] do
      frees[free_count] := ch.retained;
      free_count := free_count + 1;
      ch.retained_valid := false;
      undefine ch.retained;
      ch.retained_back := false;
      ch.free_due := false;
    end;
  end;

end;

-- bank arbiter: data read grant, data back in request order

rule "data read granted"
  read_count > 0
==>
var r: read_t;
begin
  r := reads[0];
  for i: 0..REQUESTS-2 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];

  assert stored_count[r.queue] > 0 "a data read of a queue with no stored cell";
  assert stored[r.queue][0] = r.addr "a data read out of order";
  assert r.last = ends[r.addr] & r.error_end = cut[r.addr] "a burst ends at the wrong cell";
  for i: 0..CELLS-2 do
    if i + 1 < stored_count[r.queue] then
      stored[r.queue][i] := stored[r.queue][i + 1];
    end;
  end;
  stored_count[r.queue] := stored_count[r.queue] - 1;
  undefine stored[r.queue][stored_count[r.queue]];

  if r.free then
    free_cell(r.addr);
  else
    alias ch: channel[r.queue] do
      if ch.retained_valid then
        if ch.retained = r.addr then
          ch.retained_back := true;
        end;
      end;
    end;
  end;
end;

-- bank arbiter: free-only grant in the cell's bank slot

rule "free-only granted"
  free_count > 0
==>
var c: cell_t;
begin
  c := frees[0];
  for i: 0..REQUESTS-2 do
    if i + 1 < free_count then
      frees[i] := frees[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine frees[free_count];
  free_cell(c);
end;

rule "core reset"
  CORE_RESET
==>
begin
  core_reset();
end;

-- checks across states

invariant "drained pool holds one retained cell per used queue"
  drained() -> free_cells() = CELLS - used_queues();

liveness "traffic can always drain"
  drained();

-- cases that the run must reach

cover "both queues have an open packet"
  ingress[0].open & ingress[1].open;

cover "a cut packet waits for its partition"
  exists i: 0..COMMITS-1 do i < commit_count & commits[i].error_end end;

cover "the walker holds the next packet's first cell"
  exists q: queue_t do channel[q].known_count = 2 & channel[q].known[0].last end;

cover "a free-only request waits beside a data read"
  free_count > 0 & read_count > 0;

cover "a retained cell's free is due before its data is back"
  exists q: queue_t do channel[q].retained_valid & channel[q].free_due & !channel[q].retained_back end;
