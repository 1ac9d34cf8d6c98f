-- sizes scaled down: 4 slots for 128, one lookup a beat for four, and quads of
-- two words for four, so that a lane's 4 credits stand for its 8 result words;
-- admission needs 2K free slots with K lookups a beat, or 2K + 1 while a beat
-- waits (8 and 9 in the design)
const
  SLOTS: 4;
  ADMIT_ONE: 2;
  ADMIT_TWO: 3;
  LANES: 2;
  QUAD: 2;
  WORDS: 4;
  CREDITS: 4;
  QUEUE: 4;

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
  beat_index_t: 0 .. 1;
  beat_count_t: 0 .. 2;
  offer_t: 0 .. 2;
  op_t: enum { IDLE, READ, WRITE };

  -- written is the scheduler's table; busy, lane, closed, sent, popped and
  -- stored follow the bag through lane, result buffer and sram
  bag_t: record
    busy: boolean;
    lane: lane_t;
    closed: boolean;
    sent: word_t;
    popped: quads_t;
    written: array [quad_t] of boolean;
    stored: array [quad_t] of boolean;
  end;

  beat_data_t: record
    valid: boolean;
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
    -- front end parse stage
    req_ready: boolean;
    beat_count: beat_count_t;
    last: array [beat_index_t] of boolean;
    in_bag: boolean;
    current: slot_t;
    tail: slot_t;
    free: free_t;

    -- scheduler
    bag: array [slot_t] of bag_t;
    read_phase: boolean;
    head_quad: quad_t;
    head_ready: boolean;
    slot_release: boolean;
    pick_valid: boolean;
    pick_lane: lane_t;
    rotate: lane_t;
    access: access_t;
    data_pop: boolean;
    data_lane: lane_t;
    land: landing_t;

    -- result credits
    owed: array [lane_t] of 0 .. CREDITS + QUAD;
    res_credit: array [lane_t] of boolean;
    credit: array [lane_t] of credit_t;

    -- output queue, stations and port buffer
    qcount: queue_count_t;
    queue: array [queue_index_t] of beat_data_t;
    centre: beat_data_t;
    centre_spare: beat_data_t;
    west: beat_data_t;
    west_spare: beat_data_t;
    out: beat_data_t;
    spare: beat_data_t;

    -- checker
    expect_slot: slot_t;
    expect_beat: beat_t;
  end;

var
  t: tile_t;

-- oldest bag of a lane with words still to send, if that bag is closed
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

-- bag of the quad at the head of a lane's result buffer
function head_slot(l: lane_t): slot_search_t;
begin
  for s: slot_t do
    if t.bag[s].busy then
      if t.bag[s].lane = l & t.bag[s].popped < 2 then
        return s;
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
        words := words + t.bag[s].sent - QUAD * t.bag[s].popped;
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

function may_send(l: lane_t): boolean;
begin
  return t.credit[l] > 0 & send_slot(l) != SLOTS;
end;

function starting(l: lane_t): boolean;
begin
  return may_send(l) & t.bag[send_slot(l)].sent = 0;
end;

function other(l: lane_t): lane_t;
begin
  return (l + 1) % LANES;
end;

-- first candidate lane from start on
function round_robin(ready0: boolean; ready1: boolean; start: lane_t): slot_search_t;
begin
  if (start = 0 & ready0) | (start = 1 & ready1) then
    return start;
  elsif ready0 | ready1 then
    return other(start);
  else
    return SLOTS;
  end;
end;

procedure clear_beat(var b: beat_data_t);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.beat;
end;

procedure clear_bag(var b: bag_t);
begin
  b.busy := false;
  undefine b.lane;
  undefine b.closed;
  undefine b.sent;
  undefine b.popped;
end;

-- slots are numbered from the head, so every slot number turns by one when
-- the head moves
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
  rename(x.tail);
  rename(x.access.slot);
  rename(x.land.slot);
  for i: queue_index_t do
    rename(x.queue[i].slot);
  end;
  rename(x.centre.slot);
  rename(x.centre_spare.slot);
  rename(x.west.slot);
  rename(x.west_spare.slot);
  rename(x.out.slot);
  rename(x.spare.slot);
  rename(x.expect_slot);
end;

startstate "reset"
begin
  t.req_ready := false;
  t.beat_count := 0;
  undefine t.last;
  t.in_bag := false;
  undefine t.current;
  t.tail := 0;
  t.free := SLOTS;

  for s: slot_t do
    clear_bag(t.bag[s]);
    for q: quad_t do
      t.bag[s].written[q] := false;
      t.bag[s].stored[q] := false;
    end;
  end;
  t.read_phase := true;
  t.head_quad := 0;
  t.head_ready := false;
  t.slot_release := false;
  t.pick_valid := false;
  t.pick_lane := 0;
  t.rotate := 0;
  t.access.op := IDLE;
  undefine t.access.slot;
  undefine t.access.quad;
  t.data_pop := false;
  undefine t.data_lane;
  t.land.valid := false;
  undefine t.land.slot;
  undefine t.land.quad;

  for l: lane_t do
    t.owed[l] := 0;
    t.res_credit[l] := false;
    t.credit[l] := CREDITS;
  end;

  t.qcount := 0;
  for i: queue_index_t do
    clear_beat(t.queue[i]);
  end;
  clear_beat(t.centre);
  clear_beat(t.centre_spare);
  clear_beat(t.west);
  clear_beat(t.west_spare);
  clear_beat(t.out);
  clear_beat(t.spare);

  t.expect_slot := 0;
  t.expect_beat := 0;
end;

-- offer 0 is no beat, 1 a lookup, 2 a bag's last lookup; pick is the lane of a
-- bag that starts; a lane may wait before a bag's first result word, then sends
-- a word a cycle while it has credit
ruleset offer: offer_t; stall: boolean; pick: lane_t; ready: boolean; emit0: boolean; emit1: boolean do
rule "clock"
  (offer = 0 | t.req_ready)
  & (!stall | t.beat_count > 0)
  & (pick = 0 | t.beat_count > 0 & !stall & !t.in_bag)
  & (!ready | t.out.valid)
  & (emit0 = may_send(0) | !emit0 & starting(0))
  & (emit1 = may_send(1) | !emit1 & starting(1))
==>
var
  n: tile_t;
  open: boolean;
  push: boolean;
  advance: boolean;
  centre_ready: boolean;
  west_ready: boolean;
  centre_open: boolean;
  west_open: boolean;
  centre_push: boolean;
  west_push: boolean;
  pop: boolean;
  reserved: 0 .. 8;
  room: boolean;
  read: boolean;
  write: boolean;
  write_slot: slot_search_t;
  write_quad: quad_t;
  quad_ready: array [lane_t] of boolean;
  quad_more: array [lane_t] of boolean;
  avail: array [lane_t] of boolean;
  choice: slot_search_t;
  s: slot_search_t;
  emit: boolean;
  issue: boolean;
  start: boolean;
  accept: boolean;
  pending: 0 .. 3;
begin
  n := t;

  -- port buffer: the main register drives the port, the spare catches the
  -- beat that arrives while the registered ready is still high
  advance := !t.spare.valid;
  open := !t.out.valid | ready;
  push := t.west.valid & advance;
  if t.out.valid & ready then
    assert "bags leave in request order" t.out.slot = t.expect_slot;
    assert "beats of a bag leave in order" t.out.beat = t.expect_beat;
    if t.expect_beat = 3 then
      n.expect_beat := 0;
      n.expect_slot := (t.expect_slot + 1) % SLOTS;
    else
      n.expect_beat := t.expect_beat + 1;
    end;
  end;
  if open then
    if t.spare.valid then
      n.out := t.spare;
    elsif push then
      n.out := t.west;
    else
      clear_beat(n.out);
    end;
    clear_beat(n.spare);
  elsif push then
    n.spare := t.west;
  end;

  -- each station is a two-entry stage like the port buffer, with a registered
  -- ready back to the stage before it
  west_ready := !t.west_spare.valid;
  west_open := !t.west.valid | advance;
  west_push := t.centre.valid & west_ready;
  if west_open then
    if t.west_spare.valid then
      n.west := t.west_spare;
    elsif west_push then
      n.west := t.centre;
    else
      clear_beat(n.west);
    end;
    clear_beat(n.west_spare);
  elsif west_push then
    n.west_spare := t.centre;
  end;

  centre_ready := !t.centre_spare.valid;
  centre_open := !t.centre.valid | west_ready;
  centre_push := t.qcount > 0 & centre_ready;
  if centre_open then
    if t.centre_spare.valid then
      n.centre := t.centre_spare;
    elsif centre_push then
      n.centre := t.queue[0];
    else
      clear_beat(n.centre);
    end;
    clear_beat(n.centre_spare);
  elsif centre_push then
    n.centre_spare := t.queue[0];
  end;

  -- the queue pops on the centre station's registered ready
  pop := centre_push;
  if pop then
    for i: 0 .. QUEUE - 2 do
      n.queue[i] := t.queue[i + 1];
    end;
    clear_beat(n.queue[QUEUE - 1]);
    n.qcount := t.qcount - 1;
  end;

  -- sram output captured
  if t.land.valid then
    assert "output queue overflow" n.qcount + 2 <= QUEUE;
    for b: 0 .. 1 do
      n.queue[n.qcount + b].valid := true;
      n.queue[n.qcount + b].slot := t.land.slot;
      n.queue[n.qcount + b].beat := 2 * t.land.quad + b;
    end;
    n.qcount := n.qcount + 2;
  end;

  -- sram edge; the written quad leaves its lane's result buffer at the same edge
  n.land.valid := false;
  undefine n.land.slot;
  undefine n.land.quad;
  if t.access.op = READ then
    assert "read of a quad not in the sram" t.bag[t.access.slot].stored[t.access.quad];
    n.bag[t.access.slot].stored[t.access.quad] := false;
    n.land.valid := true;
    n.land.slot := t.access.slot;
    n.land.quad := t.access.quad;
  elsif t.access.op = WRITE then
    s := head_slot(t.data_lane);
    assert "write data is the quad the scheduler picked" s = t.access.slot & t.bag[s].popped = t.access.quad;
    assert "write over a quad not yet read" !t.bag[s].stored[t.access.quad];
    n.bag[s].stored[t.access.quad] := true;
    n.bag[s].popped := t.bag[s].popped + 1;
  end;

  -- frame: a read cycle, then a write cycle
  reserved := t.qcount + (t.access.op = READ ? 2 : 0) + (t.land.valid ? 2 : 0);
  room := reserved <= 2 | (reserved = 3 & pop);
  read := t.read_phase & t.head_ready & room;
  write := t.pick_valid & !read;
  cover "read held back for room" t.read_phase & t.head_ready & !room;
  cover "read cycle used for a write" t.read_phase & write;

  n.access.op := IDLE;
  undefine n.access.slot;
  undefine n.access.quad;
  write_slot := SLOTS;
  if read then
    assert "read of a quad not written" t.bag[0].written[t.head_quad];
    n.access.op := READ;
    n.access.slot := 0;
    n.access.quad := t.head_quad;
    n.bag[0].written[t.head_quad] := false;
    n.head_quad := 1 - t.head_quad;
  elsif write then
    write_slot := head_slot(t.pick_lane);
    assert "picked lane has a quad" write_slot != SLOTS;
    write_quad := t.bag[write_slot].popped;
    assert "picked quad is complete" t.bag[write_slot].sent >= QUAD * (write_quad + 1);
    assert "write to a quad already written" !t.bag[write_slot].written[write_quad];
    assert "a lane is not written in two cycles in a row" !(t.data_pop & t.data_lane = t.pick_lane);
    n.access.op := WRITE;
    n.access.slot := write_slot;
    n.access.quad := write_quad;
    n.bag[write_slot].written[write_quad] := true;
  end;
  n.read_phase := !t.read_phase;
  n.slot_release := read & t.head_quad = 1;
  n.data_pop := write;
  if write then
    n.data_lane := t.pick_lane;
  else
    undefine n.data_lane;
  end;

  -- head lookup for the next read cycle, with the write decided now bypassed
  if read then
    n.head_ready := t.bag[0].written[t.head_quad];
  else
    n.head_ready := t.bag[0].written[t.head_quad] | (write & write_slot = 0 & write_quad = t.head_quad);
  end;

  -- write pick for the next cycle
  for l: lane_t do
    quad_ready[l] := buffered(l) >= QUAD;
    quad_more[l] := buffered(l) >= 2 * QUAD;
    if t.data_pop & t.data_lane = l then
      avail[l] := quad_more[l];
    else
      avail[l] := quad_ready[l];
    end;
  end;
  if write then
    avail[t.pick_lane] := false;
    choice := round_robin(avail[0], avail[1], other(t.pick_lane));
    n.rotate := other(t.pick_lane);
  else
    choice := round_robin(avail[0], avail[1], t.rotate);
  end;
  n.pick_valid := choice != SLOTS;
  if choice != SLOTS then
    n.pick_lane := choice;
  end;

  -- result credits, owed from the write decision and returned a word a cycle
  for l: lane_t do
    n.owed[l] := t.owed[l] - (t.owed[l] > 0 ? 1 : 0) + (write & t.pick_lane = l ? QUAD : 0);
    n.res_credit[l] := t.owed[l] > 0;
    n.credit[l] := t.credit[l] + (t.res_credit[l] ? 1 : 0);
  end;

  -- lanes send result words, a bag's words in order
  for l: lane_t do
    emit := (l = 0 ? emit0 : emit1);
    if emit then
      assert "result buffer overflow" buffered(l) < CREDITS | (t.data_pop & t.data_lane = l);
      s := send_slot(l);
      n.bag[s].sent := t.bag[s].sent + 1;
      n.credit[l] := n.credit[l] - 1;
    end;
  end;

  -- front end parses one lookup a cycle
  issue := t.beat_count > 0 & !stall;
  start := issue & !t.in_bag;
  if issue then
    if start then
      s := t.tail;
      assert "no live reorder slot is reallocated" !t.bag[s].busy;
      n.bag[s].busy := true;
      n.bag[s].lane := pick;
      n.bag[s].closed := false;
      n.bag[s].sent := 0;
      n.bag[s].popped := 0;
      n.tail := (t.tail + 1) % SLOTS;
      n.current := s;
    else
      s := t.current;
    end;
    if t.last[0] then
      n.bag[s].closed := true;
      n.in_bag := false;
      undefine n.current;
    else
      n.in_bag := true;
    end;
    if t.beat_count = 2 then
      n.last[0] := t.last[1];
    else
      undefine n.last[0];
    end;
    undefine n.last[1];
    n.beat_count := t.beat_count - 1;
  end;
  n.free := t.free - (start ? 1 : 0) + (t.slot_release ? 1 : 0);

  -- request beat into the two-entry queue
  accept := offer != 0 & t.req_ready;
  if accept then
    assert "request queue overrun" n.beat_count < 2;
    cover "beat taken with another waiting" n.beat_count = 1;
    n.last[n.beat_count] := offer = 2;
    n.beat_count := n.beat_count + 1;
  end;

  -- admission: the beats that may still arrive count against the free slots
  pending := t.beat_count - (issue ? 1 : 0) + (t.req_ready ? 1 : 0) + 1;
  if pending = 1 then
    n.req_ready := t.free >= ADMIT_ONE;
  elsif pending = 2 then
    n.req_ready := t.free >= ADMIT_TWO;
  else
    n.req_ready := false;
  end;

  if read & t.head_quad = 1 then
    clear_bag(n.bag[0]);
    rotate(n);
  end;
  t := n;
end;
end;

invariant "result credits are conserved"
  forall l: lane_t do
    t.credit[l] + t.owed[l] + (t.res_credit[l] ? 1 : 0) + buffered(l)
      = CREDITS + (t.data_pop & t.data_lane = l ? QUAD : 0)
  end;

invariant "free count counts the live slots"
  t.free + busy_slots() + (t.slot_release ? 1 : 0) = SLOTS;

cover "output queue full" t.qcount = QUEUE;
cover "port buffer full" t.spare.valid;
cover "centre station full" t.centre_spare.valid;
cover "west station full" t.west_spare.valid;
cover "every slot live" busy_slots() = SLOTS;
cover "beat held back for want of reorder slots" t.beat_count = 0 & !t.req_ready & t.free < ADMIT_ONE;
cover "bag_valid low between beats of one bag" !t.out.valid & t.expect_beat != 0;
cover "both lanes hold a complete quad" buffered(0) >= QUAD & buffered(1) >= QUAD;

liveness "a bag beat is always offered again unless the tile is empty"
  t.out.valid | busy_slots() = 0 & t.beat_count = 0;
