-- Ingress pipeline of eqm_top, one rule firing per core cycle

-- Left out: all words but the one that holds the two queues, banks, byte counts, full flags
-- and drop counters. The partition is reduced to a consumer that frees each queue's cells in
-- order and never the last committed one (the retained tail). Draining is checked in the
-- protocol model only, because the liveness proof here ran past five minutes.

const
  QUEUES: 2;
  CELLS: 6;
  MAX_CELLS: 3;
  FREE_COUNT_AGE: 0;
  RESERVE: QUEUES + 1 + FREE_COUNT_AGE;

  -- design rules, each broken in one of the runs of make model that must fail
  BYPASS_LAST_WRITE: true;
  BYPASS_BY_QUEUE: true;
  INIT_AFTER_RESET: true;

type
  queue_t: 0..QUEUES-1;
  cell_t: scalarset(CELLS);
  count_t: 0..CELLS;
  packet_t: 0..MAX_CELLS;
  action_t: enum {DROP, STORE, STORE_END, STORE_CUT};

  -- one queue's half of the tail and length words
  half_t: record
    tail_valid: boolean;
    tail: cell_t;
    open: boolean;
    first: cell_t;
    cells: packet_t;
  end;

  word_t: array [queue_t] of half_t;

  entry_t: record
    next: cell_t;
    last: boolean;
    error_end: boolean;
  end;

  commit_t: record
    queue: queue_t;
    first: cell_t;
    cells: packet_t;
    error_end: boolean;
  end;

  input_t: record
    valid: boolean;
    queue: queue_t;
    sop: boolean;
    eop: boolean;
  end;

  read_stage_t: record
    valid: boolean;
    queue: queue_t;
    sop: boolean;
    eop: boolean;
    word: word_t;
  end;

  -- write-back and bypass source; image is the whole write word, kept only for the mutant
  write_t: record
    valid: boolean;
    queue: queue_t;
    half: half_t;
    image: word_t;
  end;

  link_write_t: record
    valid: boolean;
    queue: queue_t;
    addr: cell_t;
    entry: entry_t;
  end;

  message_t: record
    valid: boolean;
    message: commit_t;
  end;

var
  -- design state
  memory: word_t;
  init_pending: boolean;
  cell_ready: boolean;
  input_stage: input_t;
  read_stage: read_stage_t;
  write_stage: write_t;
  written: write_t;
  link_stage: link_write_t;
  link_register: link_write_t;
  commit_stage: message_t;
  commit_register: message_t;
  free_map: array [cell_t] of boolean;
  free_count: array [0..FREE_COUNT_AGE] of count_t;

  -- reference: each queue's state in cell order, and its stored cells not yet freed
  shadow: array [queue_t] of half_t;
  stored: array [queue_t] of array [0..CELLS-1] of cell_t;
  stored_count: array [queue_t] of count_t;
  committed: array [queue_t] of count_t;
  owner: array [cell_t] of queue_t;
  ends: array [cell_t] of boolean;
  cut: array [cell_t] of boolean;
  used: array [queue_t] of boolean;

-- helpers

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

function empty_half(): half_t;
var h: half_t;
begin
  h.tail_valid := false;
  undefine h.tail;
  h.open := false;
  undefine h.first;
  h.cells := 0;
  return h;
end;

function same_half(a: half_t; b: half_t): boolean;
begin
  if a.tail_valid != b.tail_valid | a.open != b.open | a.cells != b.cells then
    return false;
  end;
  if a.tail_valid then
    if a.tail != b.tail then
      return false;
    end;
  end;
  if a.open then
    if a.first != b.first then
      return false;
    end;
  end;
  return true;
end;

-- the tail and length half that a cell in the admission stage works on
function merged_half(): half_t;
var q: queue_t;
begin
  q := read_stage.queue;
  if BYPASS_BY_QUEUE then
    if write_stage.valid & write_stage.queue = q then
      return write_stage.half;
    elsif BYPASS_LAST_WRITE & written.valid & written.queue = q then
      return written.half;
    end;
  else
    if write_stage.valid then
      return write_stage.image[q];
    elsif BYPASS_LAST_WRITE & written.valid then
      return written.image[q];
    end;
  end;
  return read_stage.word[q];
end;

function decide(h: half_t; sop: boolean; eop: boolean): action_t;
begin
  if sop then
    if h.open then
      return STORE_CUT;
    elsif free_count[FREE_COUNT_AGE] < RESERVE then
      return DROP;
    elsif eop then
      return STORE_END;
    else
      return STORE;
    end;
  else
    if !h.open then
      return DROP;
    elsif eop then
      return STORE_END;
    elsif free_count[FREE_COUNT_AGE] < RESERVE then
      return STORE_CUT;
    elsif h.cells + 1 = MAX_CELLS then
      return STORE_CUT;
    else
      return STORE;
    end;
  end;
end;

-- true when the cell in the admission stage is to be stored; X reads end the run here
function storing(): boolean;
var h: half_t;
begin
  if !read_stage.valid then
    return false;
  end;
  h := merged_half();
  assert !isundefined(h.tail_valid) & !isundefined(h.open) & !isundefined(h.cells)
    "the admission stage reads a tail or length word that was never written";
  return decide(h, read_stage.sop, read_stage.eop) != DROP;
end;

function may_free(q: queue_t): boolean;
begin
  return committed[q] >= 2;
end;

function drained(): boolean;
begin
  if input_stage.valid | read_stage.valid | write_stage.valid | link_stage.valid
     | link_register.valid | commit_stage.valid | commit_register.valid | init_pending then
    return false;
  end;
  for q: queue_t do
    if shadow[q].open | committed[q] >= 2 | committed[q] != stored_count[q] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.queue;
  undefine w.half;
  undefine w.image;
end;

procedure clear_link(var l: link_write_t);
begin
  l.valid := false;
  undefine l.queue;
  undefine l.addr;
  undefine l.entry;
end;

procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.message;
end;

-- core reset: every register, but neither memory's contents

procedure core_reset();
begin
  init_pending := true;
  cell_ready := false;
  input_stage.valid := false;
  undefine input_stage.queue;
  undefine input_stage.sop;
  undefine input_stage.eop;
  read_stage.valid := false;
  undefine read_stage.queue;
  undefine read_stage.sop;
  undefine read_stage.eop;
  undefine read_stage.word;
  clear_write(write_stage);
  clear_write(written);
  clear_link(link_stage);
  clear_link(link_register);
  clear_message(commit_stage);
  clear_message(commit_register);
  for c: cell_t do
    free_map[c] := true;
    undefine owner[c];
    undefine ends[c];
    undefine cut[c];
  end;
  for i: 0..FREE_COUNT_AGE do
    free_count[i] := CELLS;
  end;
  for q: queue_t do
    shadow[q] := empty_half();
    undefine stored[q];
    stored_count[q] := 0;
    committed[q] := 0;
    used[q] := false;
  end;
end;

-- one core cycle, for a cell taken from the pins in cycle t:
--   t+1  input register, read of its tail and length word
--   t+2  read data and bypass, admission, allocation
--   t+3  data write, write-back of its half under the mask
--   t+4  link write from its register
--   t+5  commit message in the enq_ register

procedure cycle(take: boolean; q_in: queue_t; sop_in: boolean; eop_in: boolean;
                store: boolean; var a: cell_t; free_queue: queue_t; freeing: boolean);
var
  h: half_t;
  action: action_t;
  q: queue_t;
  next_write: write_t;
  next_link: link_write_t;
  next_commit: message_t;
  next_read: read_stage_t;
  word: word_t;
  f: cell_t;
  m: commit_t;
begin
  -- partition takes the commit message
  if commit_register.valid then
    m := commit_register.message;
    alias k: committed[m.queue] do
      assert k + m.cells <= stored_count[m.queue] "a commit covers cells that were never stored";
      assert stored[m.queue][k] = m.first "a commit names the wrong first cell";
      for i: 0..CELLS-1 do
        if i >= k & i < k + m.cells then
          assert ends[stored[m.queue][i]] = (i = k + m.cells - 1) "a commit has the wrong cell count";
        end;
      end;
      assert cut[stored[m.queue][k + m.cells - 1]] = m.error_end "a commit has the wrong error flag";
      k := k + m.cells;
    end;
  end;

  -- link write from its register
  if link_register.valid then
    alias l: link_register do
      assert !free_map[l.addr] "the link write hits a free cell";
      assert owner[l.addr] = l.queue "the link write hits a cell of another queue";
      for i: 0..CELLS-2 do
        if i + 1 < stored_count[l.queue] then
          if stored[l.queue][i] = l.addr then
            assert stored[l.queue][i + 1] = l.entry.next "a link entry names the wrong successor";
          end;
        end;
      end;
      assert ends[l.entry.next] = l.entry.last & cut[l.entry.next] = l.entry.error_end
        "a link entry has the wrong end flags";
    end;
  end;

  -- admission and allocation
  clear_write(next_write);
  clear_link(next_link);
  clear_message(next_commit);
  if read_stage.valid then
    q := read_stage.queue;
    h := merged_half();
    assert same_half(h, shadow[q]) "the admission stage sees a stale tail or length";
    action := decide(h, read_stage.sop, read_stage.eop);
    assert store = (action != DROP) "cycle fired with the wrong store choice";

    if store then
      assert free_map[a] "allocation of a held cell";
      assert isundefined(owner[a]) "allocation of a held cell";
      free_map[a] := false;
      owner[a] := q;
      ends[a] := action != STORE;
      cut[a] := action = STORE_CUT;
      stored[q][stored_count[q]] := a;
      stored_count[q] := stored_count[q] + 1;
      used[q] := true;

      if h.tail_valid then
        next_link.valid := true;
        next_link.queue := q;
        next_link.addr := h.tail;
        next_link.entry.next := a;
        next_link.entry.last := ends[a];
        next_link.entry.error_end := cut[a];
      end;
      h.tail_valid := true;
      h.tail := a;
      if !h.open then
        h.first := a;
        h.cells := 0;
      end;
      h.cells := h.cells + 1;
      if action = STORE then
        h.open := true;
      else
        next_commit.valid := true;
        next_commit.message.queue := q;
        next_commit.message.first := h.first;
        next_commit.message.cells := h.cells;
        next_commit.message.error_end := cut[a];
        h.open := false;
        undefine h.first;
        h.cells := 0;
      end;
    end;

    shadow[q] := h;
    next_write.valid := true;
    next_write.queue := q;
    next_write.half := h;
    if !BYPASS_BY_QUEUE then
      next_write.image := read_stage.word;
      next_write.image[q] := h;
    end;
  else
    assert !store "cycle fired with the wrong store choice";
  end;

  -- tail and length read for the input register, before this cycle's write
  next_read.valid := input_stage.valid;
  if input_stage.valid then
    next_read.queue := input_stage.queue;
    next_read.sop := input_stage.sop;
    next_read.eop := input_stage.eop;
    next_read.word := memory;
  else
    undefine next_read.queue;
    undefine next_read.sop;
    undefine next_read.eop;
    undefine next_read.word;
  end;

  -- write-back under the half-word mask, or the initialization
  if init_pending then
    if INIT_AFTER_RESET then
      for r: queue_t do
        memory[r] := empty_half();
      end;
    end;
    init_pending := false;
  elsif write_stage.valid then
    memory[write_stage.queue] := write_stage.half;
  end;

  -- partition frees one cell, never the last committed one of a queue
  if freeing then
    f := stored[free_queue][0];
    for i: 0..CELLS-2 do
      if i + 1 < stored_count[free_queue] then
        stored[free_queue][i] := stored[free_queue][i + 1];
      end;
    end;
    stored_count[free_queue] := stored_count[free_queue] - 1;
    undefine stored[free_queue][stored_count[free_queue]];
    committed[free_queue] := committed[free_queue] - 1;
    assert link_register.valid -> link_register.addr != f "a cell is freed before its link entry is written";
    free_map[f] := true;
    undefine owner[f];
    undefine ends[f];
    undefine cut[f];
  end;

  -- registers move on
  commit_register := commit_stage;
  commit_stage := next_commit;
  link_register := link_stage;
  link_stage := next_link;
  written := write_stage;
  write_stage := next_write;
  read_stage := next_read;

  input_stage.valid := take;
  if take then
    input_stage.queue := q_in;
    input_stage.sop := sop_in;
    input_stage.eop := eop_in;
  else
    undefine input_stage.queue;
    undefine input_stage.sop;
    undefine input_stage.eop;
  end;

  for i: 0..FREE_COUNT_AGE do
    if i < FREE_COUNT_AGE then
      free_count[FREE_COUNT_AGE - i] := free_count[FREE_COUNT_AGE - i - 1];
    end;
  end;
  free_count[0] := free_cells();
  cell_ready := !init_pending;
end;

startstate "power-up"
begin
  undefine memory;
  core_reset();
end;

-- a cycle: maybe a cell on the pins, maybe a free by the partition, and the allocation

ruleset take: boolean; q_in: queue_t; sop_in: boolean; eop_in: boolean do
ruleset freeing: boolean; free_queue: queue_t do

  rule "cycle"
    (take -> cell_ready) & (!take -> q_in = 0 & !sop_in & !eop_in)
    & (freeing -> may_free(free_queue)) & (!freeing -> free_queue = 0)
    & !storing()
  ==>
  var a: cell_t;
  begin
    undefine a;
    cycle(take, q_in, sop_in, eop_in, false, a, free_queue, freeing);
  end;

  ruleset a: cell_t do
    rule "cycle with a cell stored"
      (take -> cell_ready) & (!take -> q_in = 0 & !sop_in & !eop_in)
      & (freeing -> may_free(free_queue)) & (!freeing -> free_queue = 0)
      & storing() & free_map[a]
    ==>
    var b: cell_t;
    begin
      b := a;
      cycle(take, q_in, sop_in, eop_in, true, b, free_queue, freeing);
    end;
  end;

end;
end;

-- the data write never waits, so a cell that must be stored needs a free cell now
rule "cell finds no free cell"
  storing() & free_cells() = 0
==>
begin
  error "a cell that must be stored finds no free cell";
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- checks across states

invariant "cell_ready is low only in reset and initialization"
  !init_pending -> cell_ready;

invariant "drained pool holds one retained cell per used queue"
  drained() -> free_cells() = CELLS - used_queues();

-- cases that the run must reach

cover "the admission stage takes its queue from the write stage"
  read_stage.valid & write_stage.valid & write_stage.queue = read_stage.queue;

cover "the admission stage takes its queue from the last write"
  read_stage.valid & written.valid & written.queue = read_stage.queue
  & !(write_stage.valid & write_stage.queue = read_stage.queue);

cover "the other queue of the word is written under the admission stage"
  read_stage.valid & write_stage.valid & write_stage.queue != read_stage.queue
  & written.valid & written.queue = read_stage.queue;

cover "a stale valid tail waits for the initialization"
  init_pending & !isundefined(memory[0].tail_valid) & memory[0].tail_valid;

cover "a cut packet is committed"
  commit_register.valid & commit_register.message.error_end;

cover "a packet of three cells is committed"
  commit_register.valid & commit_register.message.cells = 3;
