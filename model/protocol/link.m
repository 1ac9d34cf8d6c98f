-- sizes, the smallest at which requests collide; the bank has two or three
-- staging words, and the rest of it holds hot rows
const
  LANES: 2;
  ENTRIES: 2;
  BANKS: 1;
  WORDS: 3;
  LOAD_BEATS: 2;
  CREDITS: 2;
  SLOTS: 3;
  FIFO: 2;
  NONE: LANES * ENTRIES * 2;

type
  lane_t: 0 .. LANES - 1;
  entry_t: 0 .. ENTRIES - 1;
  entry_count_t: 0 .. ENTRIES;
  bank_t: 0 .. BANKS - 1;
  word_index_t: 0 .. WORDS - 1;
  word_count_t: 0 .. WORDS;
  split_t: WORDS - 1 .. WORDS;
  beat_t: 0 .. 1;
  beats_t: 1 .. 2;
  slot_t: 0 .. SLOTS - 1;
  slot_count_t: 0 .. SLOTS;
  credit_t: 0 .. CREDITS;
  held_index_t: 0 .. CREDITS - 1;
  fifo_index_t: 0 .. FIFO - 1;
  fifo_count_t: 0 .. FIFO;
  staging_count_t: 0 .. BANKS * WORDS;
  victim_t: 0 .. NONE;

  kind_t: enum { NARROW_ONE, NARROW_TWO };
  read_t: enum { WAITING, STAGED, READING, DONE };
  controller_t: enum { RUNNING_ON, IN_RESET, AWAITING_READY, RUNNING };
  config_t: enum { NO_WRITE, SPLIT_WRITE, LOAD_WRITE };

  -- a narrow lookup in a lane's queue; bank names each beat's staged word
  lookup_t: record
    live: boolean;
    kind: kind_t;
    last: boolean;
    sent: boolean;
    read: array [beat_t] of read_t;
    bank: array [beat_t] of bank_t;
  end;

  -- entry 0 is the oldest lookup of the lane
  lane_state_t: record
    entry: array [entry_t] of lookup_t;
    count: entry_count_t;
  end;

  word_t: record
    lane: lane_t;
    entry: entry_t;
    beat: beat_t;
  end;

  request_t: record
    load: boolean;
    lane: lane_t;
    entry: entry_t;
    beats: beats_t;
  end;

  bag_t: record
    lane: lane_t;
    complete: boolean;
  end;

var
  -- memory link and controller
  link_ready: boolean;
  credits: 0 .. CREDITS + CREDITS;
  pulses: 0 .. CREDITS + CREDITS;
  controller: controller_t;
  owed: credit_t;
  grants: credit_t;
  held_count: credit_t;
  held: array [held_index_t] of request_t;
  returning: boolean;
  return_request: request_t;
  return_beat: beat_t;

  -- memory interface and stager
  fifo_count: fifo_count_t;
  fifo: array [fifo_index_t] of request_t;
  reserved: staging_count_t;
  loading: boolean;
  load_rows: 0 .. 1;
  split: split_t;
  owned: array [bank_t] of word_count_t;
  word: array [bank_t] of array [word_index_t] of word_t;

  -- lanes, front end and reorder buffer
  lane: array [lane_t] of lane_state_t;
  lane_credit: array [lane_t] of entry_count_t;
  in_bag: boolean;
  bag_lane: lane_t;
  config: config_t;
  bags: slot_count_t;
  bag: array [slot_t] of bag_t;

function free_words(): staging_count_t;
var
  count: staging_count_t;
begin
  count := 0;
  for b: bank_t do
    count := count + split - owned[b];
  end;
  return count;
end;

function bank_has_free_word(b: bank_t): boolean;
begin
  return owned[b] < split;
end;

function owner_rank(x: word_t): 0 .. NONE - 1;
begin
  return (x.lane * ENTRIES + x.entry) * 2 + x.beat;
end;

-- word of a bank that holds a lane's beat, WORDS if none
function word_of(b: bank_t; l: lane_t; e: entry_t; k: beat_t): word_count_t;
begin
  for i: word_index_t do
    if i < owned[b] then
      if word[b][i].lane = l & word[b][i].entry = e & word[b][i].beat = k then
        return i;
      end;
    end;
  end;
  return WORDS;
end;

function beats_of(kind: kind_t): beats_t;
begin
  return (kind = NARROW_TWO ? 2 : 1);
end;

function victim_lane(v: victim_t): lane_t;
begin
  return v / (ENTRIES * 2);
end;

function victim_entry(v: victim_t): entry_t;
begin
  return (v / 2) % ENTRIES;
end;

function victim_beat(v: victim_t): beat_t;
begin
  return v % 2;
end;

function complete(l: lane_t; e: entry_t): boolean;
begin
  return forall k: beat_t do
    k >= beats_of(lane[l].entry[e].kind) | lane[l].entry[e].read[k] = DONE
  end;
end;

-- the lane's scanner works on its oldest lookup with a beat not yet read
function scan_entry(l: lane_t): entry_count_t;
begin
  for e: entry_t do
    if e < lane[l].count then
      if exists k: beat_t do
        k < beats_of(lane[l].entry[e].kind)
        & (lane[l].entry[e].read[k] = WAITING | lane[l].entry[e].read[k] = STAGED)
      end then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

-- lane with the fewest lookups outstanding, ties to the lower number
function least_loaded(): lane_t;
var
  best: lane_t;
begin
  best := 0;
  for l: lane_t do
    if lane_credit[l] > lane_credit[best] then
      best := l;
    end;
  end;
  return best;
end;

-- a lane's result goes to its oldest bag still waiting for one
function oldest_bag(l: lane_t): slot_count_t;
begin
  for s: slot_t do
    if s < bags then
      if bag[s].lane = l & !bag[s].complete then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

-- beats of narrow requests sent and not yet returned
function requested_beats(): staging_count_t;
var
  count: staging_count_t;
begin
  count := 0;
  for i: held_index_t do
    if i < held_count then
      if !held[i].load then
        count := count + held[i].beats;
      end;
    end;
  end;
  if returning then
    if !return_request.load then
      count := count + return_request.beats - return_beat;
    end;
  end;
  return count;
end;

function quiesced(): boolean;
begin
  return !in_bag & fifo_count = 0 & held_count = 0 & !returning
    & forall l: lane_t do lane[l].count = 0 & lane_credit[l] = ENTRIES end;
end;

-- one read a bank at a time; the oldest stands for any of them
function first_reader(b: bank_t): victim_t;
begin
  for v: 0 .. NONE - 1 do
    if lane[victim_lane(v)].entry[victim_entry(v)].live then
      if lane[victim_lane(v)].entry[victim_entry(v)].read[victim_beat(v)] = READING
         & lane[victim_lane(v)].entry[victim_entry(v)].bank[victim_beat(v)] = b then
        return v;
      end;
    end;
  end;
  return NONE;
end;

-- the next beat the controller may return, the staging bank and the read it retries
function beat_allowed(pick: held_index_t; b: bank_t; v: victim_t): boolean;
var
  r: request_t;
  k: beat_t;
begin
  if returning then
    if pick != 0 then
      return false;
    end;
    r := return_request;
    k := return_beat;
  else
    if pick >= held_count then
      return false;
    end;
    r := held[pick];
    k := 0;
  end;
  if r.load then
    return b = 0 & v = NONE;
  elsif free_words() = 0 then
    return b = 0 & v = NONE;
  elsif !bank_has_free_word(b) then
    return false;
  elsif v = NONE then
    return true;
  else
    return lane[victim_lane(v)].entry[victim_entry(v)].live
      & lane[victim_lane(v)].entry[victim_entry(v)].read[victim_beat(v)] = READING
      & lane[victim_lane(v)].entry[victim_entry(v)].bank[victim_beat(v)] = b
      & v = first_reader(b);
  end;
end;

function rank(r: request_t): 0 .. LANES * ENTRIES * 2 + 1;
begin
  if r.load then
    return 0;
  else
    return 1 + (r.lane * ENTRIES + r.entry) * 2 + r.beats - 1;
  end;
end;

-- the controller's requests are kept sorted, since it may answer them in any order
procedure send(r: request_t);
var
  other: request_t;
begin
  assert "a request reaches a controller in reset" controller = RUNNING;
  assert "a request reaches the controller without a credit" held_count < CREDITS;
  held[held_count] := r;
  held_count := held_count + 1;
  credits := credits - 1;
  for i := CREDITS - 2 to 0 by -1 do
    if i + 1 < held_count then
      if rank(held[i + 1]) < rank(held[i]) then
        other := held[i];
        held[i] := held[i + 1];
        held[i + 1] := other;
      end;
    end;
  end;
end;

procedure clear_lookup(var x: lookup_t);
begin
  x.live := false;
  undefine x.kind;
  undefine x.last;
  undefine x.sent;
  undefine x.read;
  undefine x.bank;
end;

-- a bank's staging words are kept as a sorted list of their owners, since
-- which free word the stager picks does not matter to the protocol
procedure stage(b: bank_t; l: lane_t; e: entry_t; k: beat_t);
var
  x: word_t;
  other: word_t;
begin
  x.lane := l;
  x.entry := e;
  x.beat := k;
  word[b][owned[b]] := x;
  owned[b] := owned[b] + 1;
  for i := WORDS - 2 to 0 by -1 do
    if i + 1 < owned[b] then
      if owner_rank(word[b][i + 1]) < owner_rank(word[b][i]) then
        other := word[b][i];
        word[b][i] := word[b][i + 1];
        word[b][i + 1] := other;
      end;
    end;
  end;
end;

procedure release(b: bank_t; i: word_index_t);
begin
  for j: 0 .. WORDS - 2 do
    if j >= i & j + 1 < owned[b] then
      word[b][j] := word[b][j + 1];
    end;
  end;
  undefine word[b][owned[b] - 1];
  owned[b] := owned[b] - 1;
end;

-- entries are numbered from the oldest, so every tag of the lane moves down
-- by one when the oldest retires
procedure rename_tag(var r: request_t; l: lane_t);
begin
  if !r.load then
    if r.lane = l then
      assert "a request of a retired lookup is still outstanding" r.entry > 0;
      r.entry := r.entry - 1;
    end;
  end;
end;

procedure rename(l: lane_t);
begin
  for i: fifo_index_t do
    if i < fifo_count then
      rename_tag(fifo[i], l);
    end;
  end;
  for i: held_index_t do
    if i < held_count then
      rename_tag(held[i], l);
    end;
  end;
  if returning then
    rename_tag(return_request, l);
  end;
  for b: bank_t do
    for i: word_index_t do
      if i < owned[b] then
        if word[b][i].lane = l then
          word[b][i].entry := word[b][i].entry - 1;
        end;
      end;
    end;
  end;
end;

-- the controller may still be running on from before a main reset, owing
-- credit pulses, until it enters its own reset
ruleset stale: credit_t do
startstate "main reset"
begin
  link_ready := false;
  credits := 0;
  pulses := 0;
  if stale = 0 then
    controller := IN_RESET;
  else
    controller := RUNNING_ON;
  end;
  owed := stale;
  grants := 0;
  held_count := 0;
  undefine held;
  returning := false;
  undefine return_request;
  undefine return_beat;

  fifo_count := 0;
  undefine fifo;
  reserved := 0;
  loading := false;
  load_rows := 0;
  split := WORDS;
  for b: bank_t do
    owned[b] := 0;
  end;
  undefine word;

  for l: lane_t do
    for e: entry_t do
      clear_lookup(lane[l].entry[e]);
    end;
    lane[l].count := 0;
    lane_credit[l] := ENTRIES;
  end;
  in_bag := false;
  undefine bag_lane;
  config := NO_WRITE;
  bags := 0;
  undefine bag;
end;
end;

-- start-up, in either order

rule "controller owes a credit from before the reset"
  controller = RUNNING_ON & owed > 0
==>
begin
  owed := owed - 1;
  pulses := pulses + 1;
end;

rule "controller enters reset"
  controller = RUNNING_ON
==>
begin
  controller := IN_RESET;
  owed := 0;
end;

-- the tile's reset outlasts the controller's run-on and the credit wire
rule "tile leaves reset"
  !link_ready & controller != RUNNING_ON & pulses = 0
==>
begin
  link_ready := true;
end;

rule "controller leaves reset"
  controller = IN_RESET
==>
begin
  controller := AWAITING_READY;
end;

rule "controller sees mem_link_ready"
  controller = AWAITING_READY & link_ready
==>
begin
  controller := RUNNING;
  grants := CREDITS;
end;

rule "controller grants an initial credit"
  controller = RUNNING & grants > 0
==>
begin
  grants := grants - 1;
  pulses := pulses + 1;
end;

rule "credit pulse reaches the tile"
  pulses > 0
==>
begin
  pulses := pulses - 1;
  if link_ready then
    credits := credits + 1;
  end;
end;

-- memory interface

rule "memory interface sends the oldest narrow request"
  link_ready & !loading & fifo_count > 0 & credits > 0
  & free_words() - reserved >= fifo[0].beats
==>
var
  r: request_t;
begin
  r := fifo[0];
  send(r);
  reserved := reserved + r.beats;
  lane[r.lane].entry[r.entry].sent := true;
  for i: 0 .. FIFO - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO - 1];
  fifo_count := fifo_count - 1;
end;

rule "memory interface sends a hot-row load request"
  link_ready & loading & load_rows > 0 & credits > 0
==>
var
  r: request_t;
begin
  r.load := true;
  undefine r.lane;
  undefine r.entry;
  r.beats := LOAD_BEATS;
  send(r);
  load_rows := load_rows - 1;
end;

-- a request's beats come back to back, and its credit with its first beat;
-- a staging write that takes a bank from a staged read retries that read
-- (hot reads, which the model leaves out, may keep any other bank busy)
ruleset pick: held_index_t; b: bank_t; v: victim_t do
rule "controller returns a beat"
  controller = RUNNING & beat_allowed(pick, b, v)
==>
var
  r: request_t;
  k: beat_t;
begin
  if !returning then
    r := held[pick];
    for i: 0 .. CREDITS - 2 do
      if i >= pick & i + 1 < held_count then
        held[i] := held[i + 1];
      end;
    end;
    undefine held[held_count - 1];
    held_count := held_count - 1;
    pulses := pulses + 1;
    returning := true;
    return_request := r;
    return_beat := 0;
  end;
  r := return_request;
  k := return_beat;
  assert "a beat reaches a tile in reset" link_ready;

  if r.load then
    -- a hot-row load writes its beats into the row's own words, which are
    -- staging at the large split
    assert "a load beat outside a load" loading;
    assert "a load writes a staging word" split < WORDS;
  else
    assert "a narrow beat during a load" !loading;
    assert "a beat for a lookup that does not hold its tag"
      lane[r.lane].entry[r.entry].live & lane[r.lane].entry[r.entry].sent;
    assert "a beat beyond the lookup's row" k < beats_of(lane[r.lane].entry[r.entry].kind);
    assert "a beat that its lookup does not expect" lane[r.lane].entry[r.entry].read[k] = WAITING;
    assert "a staged beat finds no free word" free_words() > 0;

    -- a retried read keeps its word and is issued again, so it stays reading
    cover "a staging write retries a staged read" v != NONE;
    stage(b, r.lane, r.entry, k);
    reserved := reserved - 1;

    -- notice to the lane
    lane[r.lane].entry[r.entry].read[k] := STAGED;
    lane[r.lane].entry[r.entry].bank[k] := b;
  end;

  if k + 1 = r.beats then
    returning := false;
    undefine return_request;
    undefine return_beat;
    if r.load then
      loading := false;
      config := NO_WRITE;
    end;
  else
    return_beat := k + 1;
  end;
end;
end;

-- lanes

ruleset l: lane_t; e: entry_t; k: beat_t do
rule "lane reads a staged beat"
  scan_entry(l) = e & lane[l].entry[e].read[k] = STAGED
==>
begin
  lane[l].entry[e].read[k] := READING;
end;

rule "read is done and releases its word"
  lane[l].entry[e].live & lane[l].entry[e].read[k] = READING
==>
var
  b: bank_t;
  i: word_count_t;
begin
  b := lane[l].entry[e].bank[k];
  i := word_of(b, l, e, k);
  assert "a lane reads a word not staged for its lookup" i != WORDS;
  release(b, i);
  lane[l].entry[e].read[k] := DONE;
end;
end;

ruleset l: lane_t do
rule "lane retires its oldest lookup"
  lane[l].count > 0 & complete(l, 0)
==>
var
  s: slot_count_t;
begin
  assert "a retired lookup still owns a word"
    forall b: bank_t do forall k: beat_t do word_of(b, l, 0, k) = WORDS end end;
  if lane[l].entry[0].last then
    s := oldest_bag(l);
    assert "a result for a bag that waits for none" s != SLOTS;
    bag[s].complete := true;
  end;
  for i: 0 .. ENTRIES - 2 do
    lane[l].entry[i] := lane[l].entry[i + 1];
  end;
  clear_lookup(lane[l].entry[ENTRIES - 1]);
  lane[l].count := lane[l].count - 1;
  lane_credit[l] := lane_credit[l] + 1;
  rename(l);
end;
end;

-- front end: a bag starts in a free reorder slot, goes whole to one lane, and
-- no bag starts while a configuration write waits

ruleset kind: kind_t; last: boolean do
rule "front end dispatches a lookup"
  !(config != NO_WRITE & !in_bag)
  & lane_credit[in_bag ? bag_lane : least_loaded()] > 0
  & fifo_count < FIFO
  & (in_bag | bags < SLOTS)
==>
var
  l: lane_t;
  e: entry_t;
begin
  if !in_bag then
    bag_lane := least_loaded();
    bag[bags].lane := bag_lane;
    bag[bags].complete := false;
    bags := bags + 1;
  end;
  l := bag_lane;
  e := lane[l].count;
  assert "a live queue entry is overwritten" !lane[l].entry[e].live;
  lane[l].entry[e].live := true;
  lane[l].entry[e].kind := kind;
  lane[l].entry[e].last := last;
  lane[l].entry[e].sent := false;
  for k: beat_t do
    lane[l].entry[e].read[k] := WAITING;
  end;
  lane[l].count := lane[l].count + 1;
  lane_credit[l] := lane_credit[l] - 1;

  fifo[fifo_count].load := false;
  fifo[fifo_count].lane := l;
  fifo[fifo_count].entry := e;
  fifo[fifo_count].beats := beats_of(kind);
  fifo_count := fifo_count + 1;

  in_bag := !last;
  if last then
    undefine bag_lane;
  end;
end;
end;

ruleset write: config_t do
rule "configuration write reaches the front end"
  config = NO_WRITE & write != NO_WRITE
==>
begin
  config := write;
end;
end;

-- a load skips its row when the row's slot has become staging
rule "quiesced tile applies the write"
  config != NO_WRITE & !loading & quiesced()
==>
begin
  assert "a staging word is owned or reserved at quiesce"
    reserved = 0 & forall b: bank_t do owned[b] = 0 end;
  if config = SPLIT_WRITE then
    split := WORDS + WORDS - 1 - split;
    config := NO_WRITE;
  elsif split < WORDS then
    loading := true;
    load_rows := 1;
  else
    config := NO_WRITE;
  end;
end;

rule "consumer takes the oldest bag"
  bags > 0 & bag[0].complete
==>
begin
  for i: 0 .. SLOTS - 2 do
    bag[i] := bag[i + 1];
  end;
  undefine bag[SLOTS - 1];
  bags := bags - 1;
end;

invariant "a staging word has exactly one owner"
  forall b: bank_t do
    owned[b] <= split
    & forall i: word_index_t do
        i < owned[b] ->
          (lane[word[b][i].lane].entry[word[b][i].entry].live
           & lane[word[b][i].lane].entry[word[b][i].entry].read[word[b][i].beat] != WAITING
           & lane[word[b][i].lane].entry[word[b][i].entry].read[word[b][i].beat] != DONE
           & lane[word[b][i].lane].entry[word[b][i].entry].bank[word[b][i].beat] = b
           & (i > 0 -> owner_rank(word[b][i - 1]) < owner_rank(word[b][i])))
      end
  end;

invariant "every staged beat sits in its own word"
  forall l: lane_t do forall e: entry_t do forall k: beat_t do
    (lane[l].entry[e].live & lane[l].entry[e].read[k] != WAITING & lane[l].entry[e].read[k] != DONE)
    -> word_of(lane[l].entry[e].bank[k], l, e, k) != WORDS
  end end end;

invariant "reserved words cover every requested beat not yet staged"
  reserved <= free_words() & reserved = requested_beats();

invariant "memory credits are conserved"
  controller = RUNNING -> credits + pulses + grants + held_count = CREDITS;

cover "controller leaves reset after the tile" link_ready & controller = IN_RESET;
cover "controller waits for mem_link_ready" controller = AWAITING_READY & !link_ready;
cover "two requests held by the controller" held_count = CREDITS;
cover "a narrow request waits for staging words"
  link_ready & !loading & fifo_count > 0 & credits > 0 & free_words() - reserved < fifo[0].beats;
cover "the split changes with bags in the reorder buffer" split < WORDS & bags > 0;
cover "a hot-row load returns a beat" loading & returning;
cover "a configuration write waits at a bag boundary" config != NO_WRITE & !in_bag & !quiesced();
cover "every reorder slot live" bags = SLOTS;
