-- sizes, scaled from 128 slots, four lookups a beat, and eight words a bag with 16 credits
const
  SLOTS: 5;
  LOOKUPS: 2;
  ADMIT: 4;
  LANES: 2;
  WORDS: 4;
  QUAD: 2;
  CREDITS: 4;
  QUEUE: 4;
  BUFFER: 2;

type
  slot_t: 0 .. SLOTS - 1;
  slot_search_t: 0 .. SLOTS;
  free_t: 0 .. SLOTS;
  lane_t: 0 .. LANES - 1;
  quad_t: 0 .. 1;
  quads_t: 0 .. 2;
  beat_t: 0 .. 3;
  word_t: 0 .. WORDS;
  credit_t: 0 .. CREDITS;
  queue_index_t: 0 .. QUEUE - 1;
  queue_count_t: 0 .. QUEUE;
  buffer_index_t: 0 .. BUFFER - 1;
  buffer_count_t: 0 .. BUFFER;
  lookup_index_t: 0 .. LOOKUPS - 1;
  lookup_count_t: 0 .. LOOKUPS;
  offer_t: 0 .. 4;
  op_t: enum { IDLE, READ, WRITE };

  -- data marks a quad written to the sram and not yet read
  bag_t: record
    busy: boolean;
    lane: lane_t;
    closed: boolean;
    sent: word_t;
    written: quads_t;
    data: array [quad_t] of boolean;
  end;

  beat_data_t: record
    slot: slot_t;
    beat: beat_t;
  end;

  access_t: record
    op: op_t;
    slot: slot_t;
    quad: quad_t;
  end;

  landing_t: record
    valid: boolean;
    slot: slot_t;
    quad: quad_t;
  end;

  tile_t: record
    -- front end
    req_ready: boolean;
    remaining: lookup_count_t;
    lasts: array [lookup_index_t] of boolean;
    in_bag: boolean;
    current: slot_t;
    fe_tail: slot_t;
    alloc: boolean;

    -- reorder buffer tables
    bag: array [slot_t] of bag_t;
    free: free_t;
    head_quad: quad_t;
    read_phase: boolean;
    write_lane: lane_t;
    access: access_t;
    land: landing_t;
    pending: array [lane_t] of credit_t;

    -- lanes
    credit: array [lane_t] of credit_t;

    -- output queue and port buffer
    qcount: queue_count_t;
    queue: array [queue_index_t] of beat_data_t;
    ready_q: boolean;
    bcount: buffer_count_t;
    out: array [buffer_index_t] of beat_data_t;

    -- checker
    expect_slot: slot_t;
    expect_beat: beat_t;
  end;

var
  t: tile_t;

-- oldest bag of a lane that still has words to send, if the lane may send now
function send_slot(l: lane_t): slot_search_t;
begin
  for s: slot_t do
    if t.bag[s].busy then
      if t.bag[s].lane = l & t.bag[s].sent < WORDS then
        if t.bag[s].closed then
          return s;
        else
          return SLOTS;
        end;
      end;
    end;
  end;
  return SLOTS;
end;

-- bag of the quad at the head of a lane's result buffer, if that quad is complete
function quad_slot(l: lane_t): slot_search_t;
begin
  for s: slot_t do
    if t.bag[s].busy then
      if t.bag[s].lane = l & t.bag[s].written < 2 then
        if t.bag[s].sent >= QUAD * (t.bag[s].written + 1) then
          return s;
        else
          return SLOTS;
        end;
      end;
    end;
  end;
  return SLOTS;
end;

function buffered(l: lane_t): 0 .. SLOTS * WORDS;
var
  words: 0 .. SLOTS * WORDS;
begin
  words := 0;
  for s: slot_t do
    if t.bag[s].busy then
      if t.bag[s].lane = l then
        words := words + t.bag[s].sent - QUAD * t.bag[s].written;
      end;
    end;
  end;
  return words;
end;

function busy_slots(): free_t;
var
  count: free_t;
begin
  count := 0;
  for s: slot_t do
    if t.bag[s].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_bag(var b: bag_t);
begin
  b.busy := false;
  b.written := 0;
  undefine b.lane;
  undefine b.closed;
  undefine b.sent;
end;

startstate "reset"
begin
  t.req_ready := false;
  t.remaining := 0;
  undefine t.lasts;
  t.in_bag := false;
  undefine t.current;
  t.fe_tail := 0;
  t.alloc := false;

  for s: slot_t do
    clear_bag(t.bag[s]);
    for q: quad_t do
      t.bag[s].data[q] := false;
    end;
  end;
  t.free := SLOTS;
  t.head_quad := 0;
  t.read_phase := true;
  t.write_lane := 0;
  t.access.op := IDLE;
  undefine t.access.slot;
  undefine t.access.quad;
  t.land.valid := false;
  undefine t.land.slot;
  undefine t.land.quad;
  for l: lane_t do
    t.pending[l] := 0;
    t.credit[l] := CREDITS;
  end;

  t.qcount := 0;
  undefine t.queue;
  t.ready_q := true;
  t.bcount := 0;
  undefine t.out;

  t.expect_slot := 0;
  t.expect_beat := 0;
end;

-- offer 0 is no beat, 1 and 2 one lookup (last clear, set), 3 two lookups (last set on the second), 4 two bags
-- slots are numbered from the head, so the whole state turns by one when the head moves
procedure rename(var slot: slot_t);
begin
  if !isundefined(slot) then
    slot := (slot + SLOTS - 1) % SLOTS;
  end;
end;

procedure rotate(var x: tile_t);
var
  first: bag_t;
begin
  first := x.bag[0];
  for i: 0 .. SLOTS - 2 do
    x.bag[i] := x.bag[i + 1];
  end;
  x.bag[SLOTS - 1] := first;
  rename(x.current);
  rename(x.fe_tail);
  rename(x.access.slot);
  rename(x.land.slot);
  for i: queue_index_t do
    rename(x.queue[i].slot);
  end;
  for i: buffer_index_t do
    rename(x.out[i].slot);
  end;
  rename(x.expect_slot);
end;

ruleset offer: offer_t; pick: lane_t; ready: boolean; emit0: boolean; emit1: boolean do
rule "clock"
  (offer = 0 | t.req_ready)
  & (pick = 0 | (t.remaining > 0 & !t.in_bag))
  & (!ready | t.bcount > 0)
  & (!emit0 | t.credit[0] > 0 & send_slot(0) != SLOTS)
  & (!emit1 | t.credit[1] > 0 & send_slot(1) != SLOTS)
==>
var
  n: tile_t;
  take: boolean;
  pop: boolean;
  inflight: 0 .. 2;
  room: boolean;
  head_ready: boolean;
  release: boolean;
  writer: slot_search_t;
  write_from: lane_t;
  wrote: boolean;
  pulse: boolean;
  emit: boolean;
  s: slot_search_t;
  q: quad_t;
begin
  n := t;
  release := false;
  wrote := false;

  -- port
  take := ready & t.bcount > 0;
  if take then
    assert "bags leave in request order" t.out[0].slot = t.expect_slot;
    assert "beats of a bag leave in order" t.out[0].beat = t.expect_beat;
    if t.expect_beat = 3 then
      n.expect_beat := 0;
      n.expect_slot := (t.expect_slot + 1) % SLOTS;
    else
      n.expect_beat := t.expect_beat + 1;
    end;
    if t.bcount = 2 then
      n.out[0] := t.out[1];
    else
      undefine n.out[0];
    end;
    undefine n.out[1];
    n.bcount := t.bcount - 1;
  end;

  -- queue to port buffer, ready registered
  pop := t.ready_q & t.qcount > 0;
  if pop then
    assert "port buffer overflow" n.bcount < BUFFER;
    n.out[n.bcount] := t.queue[0];
    n.bcount := n.bcount + 1;
    for i: 0 .. QUEUE - 2 do
      if i + 1 < t.qcount then
        n.queue[i] := t.queue[i + 1];
      else
        undefine n.queue[i];
      end;
    end;
    undefine n.queue[QUEUE - 1];
    n.qcount := t.qcount - 1;
  end;
  n.ready_q := n.bcount <= 1;

  -- quad lands in the queue
  if t.land.valid then
    assert "output queue overflow" n.qcount + 2 <= QUEUE;
    for b: 0 .. 1 do
      n.queue[n.qcount + b].slot := t.land.slot;
      n.queue[n.qcount + b].beat := 2 * t.land.quad + b;
    end;
    n.qcount := n.qcount + 2;
  end;

  -- sram edge
  n.land.valid := false;
  undefine n.land.slot;
  undefine n.land.quad;
  if t.access.op = READ then
    assert "read of a quad not written" t.bag[t.access.slot].data[t.access.quad];
    n.land.valid := true;
    n.land.slot := t.access.slot;
    n.land.quad := t.access.quad;
    n.bag[t.access.slot].data[t.access.quad] := false;
  elsif t.access.op = WRITE then
    assert "write over a quad not yet read" !t.bag[t.access.slot].data[t.access.quad];
    n.bag[t.access.slot].data[t.access.quad] := true;
  end;

  -- frame: read cycle, else write
  inflight := 0;
  if t.access.op = READ then
    inflight := inflight + 1;
  end;
  if t.land.valid then
    inflight := inflight + 1;
  end;
  room := t.qcount - (pop ? 1 : 0) + 2 * inflight + 2 <= QUEUE;
  head_ready := t.bag[0].busy & t.bag[0].written = 2;
  writer := quad_slot(t.write_lane);
  write_from := t.write_lane;
  if writer = SLOTS then
    writer := quad_slot(1 - t.write_lane);
    write_from := 1 - t.write_lane;
  end;
  n.access.op := IDLE;
  undefine n.access.slot;
  undefine n.access.quad;
  if t.read_phase & head_ready & room then
    n.access.op := READ;
    n.access.slot := 0;
    n.access.quad := t.head_quad;
    if t.head_quad = 1 then
      clear_bag(n.bag[0]);
      n.head_quad := 0;
      release := true;
    else
      n.head_quad := 1;
    end;
  elsif writer != SLOTS then
    cover "read cycle used for a write" t.read_phase;
    q := t.bag[writer].written;
    n.access.op := WRITE;
    n.access.slot := writer;
    n.access.quad := q;
    n.bag[writer].written := q + 1;
    n.write_lane := 1 - write_from;
    wrote := true;
  end;
  cover "read held back for room" t.read_phase & head_ready & !room;
  n.read_phase := !t.read_phase;

  -- result credits, one pulse a cycle
  for l: lane_t do
    pulse := t.pending[l] > 0;
    n.pending[l] := t.pending[l] - (pulse ? 1 : 0) + (wrote & write_from = l ? QUAD : 0);
    n.credit[l] := t.credit[l] + (pulse ? 1 : 0);
  end;

  -- lanes send result words
  for l: lane_t do
    emit := (l = 0 ? emit0 : emit1);
    if emit then
      s := send_slot(l);
      n.bag[s].sent := t.bag[s].sent + 1;
      n.credit[l] := n.credit[l] - 1;
    end;
  end;

  -- front end parses one lookup
  n.alloc := false;
  if t.remaining > 0 then
    if !t.in_bag then
      s := t.fe_tail;
      assert "no live reorder slot is reallocated" !t.bag[s].busy;
      n.bag[s].busy := true;
      n.bag[s].lane := pick;
      n.bag[s].closed := false;
      n.bag[s].sent := 0;
      n.fe_tail := (t.fe_tail + 1) % SLOTS;
      n.alloc := true;
      n.current := s;
    else
      s := t.current;
    end;
    if t.lasts[0] then
      n.bag[s].closed := true;
      n.in_bag := false;
      undefine n.current;
    else
      n.in_bag := true;
    end;
    for i: 0 .. LOOKUPS - 2 do
      if i + 1 < t.remaining then
        n.lasts[i] := t.lasts[i + 1];
      else
        undefine n.lasts[i];
      end;
    end;
    undefine n.lasts[LOOKUPS - 1];
    n.remaining := t.remaining - 1;
  end;

  -- request beat
  if t.req_ready & offer != 0 then
    assert "beat register overrun" n.remaining = 0;
    cover "beat taken at the admission limit" t.free = ADMIT;
    if offer <= 2 then
      n.remaining := 1;
      n.lasts[0] := offer = 2;
    else
      n.remaining := 2;
      n.lasts[0] := offer = 4;
      n.lasts[1] := true;
    end;
  end;
  n.req_ready := t.free >= ADMIT & n.remaining = 0;

  -- free count seen by the front end
  n.free := t.free - (t.alloc ? 1 : 0) + (release ? 1 : 0);

  if release then
    rotate(n);
  end;
  t := n;
end;
end;

invariant "result credits are conserved"
  forall l: lane_t do
    t.credit[l] + t.pending[l] + buffered(l) = CREDITS
  end;

invariant "free count lags only the allocation in flight"
  t.free + busy_slots() = SLOTS + (t.alloc ? 1 : 0);

cover "output queue full" t.qcount = QUEUE;
cover "port buffer full" t.bcount = BUFFER;
cover "every slot live" busy_slots() = SLOTS;
cover "beat held back for want of reorder slots" t.remaining = 0 & !t.req_ready & t.free < ADMIT;

liveness "a bag beat is always offered again unless the tile is empty"
  t.bcount > 0 | busy_slots() = 0 & t.remaining = 0;
