-- TX side of one link after its resets, burst by burst, from the core's picks to the receiver

-- Left out: cells, bytes and CRC24 values, deficits, the calendar handshake (XOFF is one bit per
-- channel that may change at any time), the channel map (the identity), the read issue's room and
-- the builder's words. A burst is written into the FIFO whole with its closing word, and on the
-- wire it is open from its burst control word until its closing word. The lines that the link side
-- may still send from its old state before a reset reaches it are at most two burst steps. The
-- record clear of a core reset, with the link clock running or stopped, is taken in the step in
-- which the link side enters reset. Closing bursts go out in any order of the open channels, which
-- includes the lowest first.

const
  CHANNELS: 2;
  PACKETS: 2;
  BURSTS: 2;
  PICKED: 2;
  FIFO_BURSTS: 2;
  OLD_STEPS: 2;

  -- design rules, each broken in one of the runs of make model that must fail
  RECORD_FROM_WIRE: true;
  SOP_ON_CONTINUATION: true;
  CLOSE_AFTER_RESET: true;
  CLOSE_BEFORE_FIFO: true;
  RECORD_KEPT_BY_TX_RESET: true;
  MARK_DURING_DRAIN: true;
  CLOSE_IN_XOFF: true;

  -- The core reset's known limit lets a channel that a core reset left open see a start of packet.
  -- It is off in the runs that must fail, with core resets at any time and only while the link
  -- clock is stopped.
  KNOWN_LIMIT: true;
  CORE_RESET_WITH_CLOCK: true;

type
  channel_t: scalarset(CHANNELS);
  packet_t: 0..PACKETS-1;
  supply_t: 0..PACKETS;
  index_t: 0..BURSTS-1;
  length_t: 0..BURSTS;

  burst_t: record
    channel: channel_t;
    packet: packet_t;
    index: index_t;
    last: boolean;
    sop: boolean;
    error_end: boolean;
  end;

  picked_t: record
    burst: burst_t;
    charged: boolean;
    stale: boolean;
  end;

  -- core side of one channel
  queue_t: record
    packet: supply_t;
    index: index_t;
    bursts: length_t;
    in_packet: boolean;
    marked: boolean;
    xoff: boolean;
    first_after_reset: supply_t;
  end;

  -- what the receiver has seen on one channel
  receiver_t: record
    open: boolean;
    packet: packet_t;
    next: length_t;
    whole: boolean;
    before_reset: boolean;
    excused: boolean;
    delivered: supply_t;
  end;

var
  -- core side
  queue: array [channel_t] of queue_t;
  picked: array [0..PICKED-1] of picked_t;
  picked_count: 0..PICKED;
  tx_reset: boolean;
  core_due: boolean;
  writing: boolean;

  -- FIFO and link side
  fifo: array [0..FIFO_BURSTS-1] of burst_t;
  fifo_count: 0..FIFO_BURSTS;
  clock: boolean;
  link_due: boolean;
  old_steps: 0..OLD_STEPS;
  record_clear_due: boolean;
  link_reset: boolean;
  closing: boolean;
  open_record: array [channel_t] of boolean;
  sending: boolean;
  wire: burst_t;

  -- receiver
  receiver: array [channel_t] of receiver_t;

-- helpers

function core_in_tx_reset(): boolean;
begin
  return tx_reset & !core_due;
end;

function draining(): boolean;
begin
  return exists i: 0..PICKED-1 do i < picked_count & picked[i].stale end;
end;

function marking(): boolean;
begin
  return core_in_tx_reset() | (MARK_DURING_DRAIN & draining());
end;

function charge_due(c: channel_t): boolean;
begin
  return exists i: 0..PICKED-1 do
    i < picked_count & picked[i].burst.channel = c & !picked[i].charged
  end;
end;

-- the link side is past its last reset and its closings
function settled(): boolean;
begin
  return !link_due & !link_reset & !closing;
end;

-- a burst of packet p of channel c that can still reach the wire
function rest_to_go(c: channel_t; p: packet_t): boolean;
begin
  if sending & wire.channel = c & wire.packet = p then
    return true;
  end;
  for i: 0..FIFO_BURSTS-1 do
    if i < fifo_count & fifo[i].channel = c & fifo[i].packet = p then
      return true;
    end;
  end;
  for i: 0..PICKED-1 do
    if i < picked_count & !picked[i].stale & picked[i].burst.channel = c & picked[i].burst.packet = p then
      return true;
    end;
  end;
  return queue[c].packet = p & queue[c].index > 0;
end;

procedure drop_picked(i: 0..PICKED-1);
begin
  for j: 0..PICKED-2 do
    if j >= i & j + 1 < picked_count then
      picked[j] := picked[j + 1];
    end;
  end;
  picked_count := picked_count - 1;
  undefine picked[picked_count];
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure clear_record();
begin
  for c: channel_t do
    open_record[c] := false;
  end;
end;

procedure end_closing();
begin
  if closing & !(exists c: channel_t do open_record[c] & (CLOSE_IN_XOFF | !queue[c].xoff) end) then
    closing := false;
  end;
end;

procedure old_step();
begin
  if link_due then
    old_steps := old_steps - 1;
  end;
end;

-- receiver

procedure close_receiver(c: channel_t);
begin
  alias r: receiver[c] do
    r.open := false;
    undefine r.packet;
    undefine r.next;
    undefine r.whole;
    r.before_reset := false;
    r.excused := false;
  end;
end;

procedure receive_start(b: burst_t);
begin
  alias r: receiver[b.channel] do
    if b.sop then
      assert !r.open | r.excused "the receiver sees a start of packet on a channel with a packet open";
      r.open := true;
      r.packet := b.packet;
      r.next := b.index + 1;
      r.whole := b.index = 0;
      r.before_reset := false;
      r.excused := false;
    else
      assert r.open "the receiver sees a continuation on a channel with no packet open";
      r.whole := r.whole & r.packet = b.packet & r.next = b.index;
      r.next := b.index + 1;
    end;
  end;
end;

procedure receive_end(b: burst_t);
begin
  alias r: receiver[b.channel] do
    if b.last then
      if !b.error_end then
        assert r.whole & r.packet >= r.delivered
          "the receiver takes a packet that the core did not send whole and in order";
        r.delivered := r.packet + 1;
      end;
      close_receiver(b.channel);
    end;
  end;
end;

-- resets

-- The packet that a channel has begun is dropped, and its later packets stand for traffic stored
-- after the reset, so packet numbers only grow.
procedure core_reset();
begin
  undefine picked;
  picked_count := 0;
  for c: channel_t do
    alias q: queue[c] do
      if q.index > 0 then
        q.packet := q.packet + 1;
      end;
      q.index := 0;
      q.bursts := 0;
      q.in_packet := false;
      q.marked := false;
      q.xoff := true;
      q.first_after_reset := q.packet;
    end;
  end;
  writing := false;
  if !link_due then
    old_steps := OLD_STEPS;
  end;
  link_due := true;
  record_clear_due := true;
end;

startstate "power-up"
begin
  for c: channel_t do
    alias q: queue[c] do
      q.packet := 0;
      q.index := 0;
      q.bursts := 0;
      q.in_packet := false;
      q.marked := false;
      q.xoff := false;
      q.first_after_reset := 0;
    end;
    close_receiver(c);
    receiver[c].delivered := 0;
    open_record[c] := false;
  end;
  undefine picked;
  picked_count := 0;
  tx_reset := false;
  core_due := false;
  writing := true;
  clear_fifo();
  clock := true;
  link_due := false;
  old_steps := 0;
  record_clear_due := false;
  link_reset := false;
  closing := false;
  sending := false;
  undefine wire;
end;

-- core side: pick, charge, write into the FIFO, discard after a TX reset

ruleset c: channel_t; n: 1..BURSTS do
  rule "burst picked"
    writing & queue[c].packet < PACKETS & !queue[c].xoff & !charge_due(c) & picked_count < PICKED
    & (queue[c].index = 0 | n = queue[c].bursts)
  ==>
  var b: burst_t;
  begin
    alias q: queue[c] do
      if q.index = 0 then
        q.bursts := n;
      end;
      b.channel := c;
      b.packet := q.packet;
      b.index := q.index;
      b.last := q.index + 1 = q.bursts;
      b.sop := !q.in_packet;
      b.error_end := b.last & q.marked;
      picked[picked_count].burst := b;
      picked[picked_count].charged := false;
      picked[picked_count].stale := false;
      picked_count := picked_count + 1;
      if b.last then
        q.packet := q.packet + 1;
        q.index := 0;
        q.bursts := 0;
      else
        q.index := q.index + 1;
      end;
    end;
  end;
end;

ruleset i: 0..PICKED-1 do
  rule "burst charged"
    i < picked_count & !picked[i].charged
  ==>
  begin
    picked[i].charged := true;
    alias q: queue[picked[i].burst.channel] do
      q.in_packet := !picked[i].burst.last;
      if picked[i].burst.last then
        q.marked := false;
      end;
      if marking() & q.in_packet then
        q.marked := true;
      end;
    end;
  end;
end;

rule "burst written"
  writing & picked_count > 0 & picked[0].charged & fifo_count < FIFO_BURSTS
==>
var b: burst_t;
begin
  assert !picked[0].stale "a burst picked before a TX reset is written after it";
  b := picked[0].burst;
  drop_picked(0);
  if !RECORD_FROM_WIRE then
    b.sop := b.sop | (SOP_ON_CONTINUATION & !open_record[b.channel]);
    open_record[b.channel] := !b.last;
  end;
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
end;

-- the builder is held in reset until every burst picked before the reset is handed over
rule "burst discarded"
  picked_count > 0 & picked[0].stale & picked[0].charged
==>
begin
  drop_picked(0);
end;

-- link side: bursts from the FIFO, closing bursts

rule "burst starts on the wire"
  clock & !link_reset & !sending & fifo_count > 0 & (!closing | !CLOSE_BEFORE_FIFO)
  & (!link_due | old_steps > 0)
==>
var b: burst_t;
begin
  b := fifo[0];
  for j: 0..FIFO_BURSTS-2 do
    if j + 1 < fifo_count then
      fifo[j] := fifo[j + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  if RECORD_FROM_WIRE then
    b.sop := b.sop | (SOP_ON_CONTINUATION & !open_record[b.channel]);
    open_record[b.channel] := true;
  end;
  receive_start(b);
  wire := b;
  sending := true;
  old_step();
end;

rule "burst closed on the wire"
  clock & !link_reset & sending & (!link_due | old_steps > 0)
==>
begin
  if RECORD_FROM_WIRE & wire.last then
    open_record[wire.channel] := false;
  end;
  receive_end(wire);
  sending := false;
  undefine wire;
  old_step();
end;

ruleset c: channel_t do
  rule "closing burst"
    clock & !link_reset & closing & open_record[c] & !sending & (CLOSE_IN_XOFF | !queue[c].xoff)
    & (!link_due | old_steps > 0)
  ==>
  begin
    assert receiver[c].open "the receiver sees a continuation on a channel with no packet open";
    close_receiver(c);
    open_record[c] := false;
    end_closing();
    old_step();
  end;
end;

-- TX reset

rule "TX reset asserted"
  !tx_reset
==>
begin
  tx_reset := true;
  core_due := true;
  if !link_due then
    old_steps := OLD_STEPS;
  end;
  link_due := true;
end;

rule "TX reset reaches the core side"
  core_due
==>
begin
  core_due := false;
  writing := false;
  for i: 0..PICKED-1 do
    if i < picked_count then
      picked[i].stale := true;
    end;
  end;
  for c: channel_t do
    alias q: queue[c] do
      if q.in_packet then
        q.marked := true;
      end;
      if q.index > 0 then
        q.first_after_reset := q.packet + 1;
      else
        q.first_after_reset := q.packet;
      end;
    end;
  end;
  -- Lines written since the link side entered reset are lost here. Before that the read side may
  -- still send what it holds, so the link side's own reset clears the rest.
  if link_reset then
    clear_fifo();
  end;
end;

rule "link side enters reset"
  clock & link_due
==>
begin
  link_due := false;
  old_steps := 0;
  clear_fifo();

  -- a cut burst keeps its bit, and the receiver sees its CRC24 error
  if sending then
    receiver[wire.channel].whole := false;
    sending := false;
    undefine wire;
  end;
  link_reset := true;
  closing := CLOSE_AFTER_RESET;
  if tx_reset & !RECORD_KEPT_BY_TX_RESET then
    clear_record();
  end;

  -- A core reset clears the record, so the channels that the receiver still has open are never
  -- closed and may see a start of packet (the known limit).
  if record_clear_due then
    clear_record();
    for c: channel_t do
      if receiver[c].open & KNOWN_LIMIT then
        receiver[c].excused := true;
      end;
    end;
    record_clear_due := false;
  end;
  for c: channel_t do
    receiver[c].before_reset := receiver[c].open;
  end;
end;

rule "TX reset released"
  tx_reset & !core_due & !link_due
==>
begin
  tx_reset := false;
end;

rule "link side leaves reset"
  clock & link_reset & !link_due & !tx_reset
==>
begin
  link_reset := false;
  end_closing();
end;

rule "TX side runs again"
  !writing & !tx_reset & !link_due & !link_reset & !draining()
==>
begin
  writing := true;
end;

-- core reset, with the link clock running or stopped

rule "core reset"
  clock & CORE_RESET_WITH_CLOCK | !clock
==>
begin
  core_reset();
end;

-- inputs

ruleset c: channel_t do
  rule "XOFF changes"
    true
  ==>
  begin
    queue[c].xoff := !queue[c].xoff;
  end;
end;

rule "link clock stops"
  clock
==>
begin
  clock := false;
end;

rule "link clock starts"
  !clock
==>
begin
  clock := true;
end;

-- checks across states

invariant "no packet open at the receiver at a reset outlives the closings"
  settled() -> forall c: channel_t do
    receiver[c].open & receiver[c].before_reset -> receiver[c].excused
  end;

invariant "a packet begun before a TX reset stays open only while its rest is still to go out"
  settled() -> forall c: channel_t do
    receiver[c].open & receiver[c].packet < queue[c].first_after_reset
    -> receiver[c].excused | rest_to_go(c, receiver[c].packet)
  end;

liveness "the link can always settle and take new bursts"
  writing & settled();

-- cases that the run must reach

cover "B1 on the wire, B2 picked and discarded"
  exists i: 0..PICKED-1 do
    i < picked_count & picked[i].stale & picked[i].burst.index > 0 & picked[i].burst.last
    & receiver[picked[i].burst.channel].open
    & receiver[picked[i].burst.channel].packet = picked[i].burst.packet
  end;

cover "B1 on the wire, B2 not picked yet"
  core_in_tx_reset() & exists c: channel_t do
    receiver[c].open & receiver[c].packet = queue[c].packet & queue[c].index > 0 & !charge_due(c)
    & !(exists i: 0..PICKED-1 do i < picked_count & picked[i].burst.channel = c end)
  end;

cover "B1 picked and discarded, B2 still queued"
  exists i: 0..PICKED-1 do
    i < picked_count & picked[i].stale & picked[i].burst.index = 0 & !picked[i].burst.last
    & !receiver[picked[i].burst.channel].open
  end;

cover "the rest of a broken packet goes out with SOP set by the output and an error end"
  sending & wire.sop & wire.index > 0 & wire.last & wire.error_end;

cover "a packet begun before a TX reset is open after the closings, its rest still to go"
  settled() & exists c: channel_t do
    receiver[c].open & receiver[c].packet < queue[c].first_after_reset & !receiver[c].excused
  end;

cover "closing bursts due on every channel at once"
  closing & !link_reset & forall c: channel_t do open_record[c] end;

cover "a closing burst due on a channel in XOFF"
  closing & !link_reset & exists c: channel_t do open_record[c] & queue[c].xoff end;

cover "a second TX reset during the closings"
  closing & !link_reset & tx_reset & link_due & exists c: channel_t do open_record[c] end;

cover "a TX reset overlaps a core reset with the link clock running"
  CORE_RESET_WITH_CLOCK -> (tx_reset & link_due & record_clear_due);

cover "a core reset with the link clock stopped, its record still to clear"
  !clock & link_due & record_clear_due & !tx_reset & exists c: channel_t do open_record[c] end;

cover "the known limit: a packet left open by a core reset"
  KNOWN_LIMIT -> exists c: channel_t do receiver[c].excused end;

cover "a burst picked after the link side's reset is written before the core side sees it"
  link_reset & core_due & fifo_count > 0;
