-- Lane speculation and merge protocol

const
  LANES: 2;
  GROUP: 2;
  SLOTS: 3;
  STORE: 1;
  RECORDED: 2;
  SYMBOLS: 5;
  GROUPS: 3;
  SPAN: 2;
  LAST_POSITION: 12;
  NO_SYMBOL: 5;
  NO_ABORT: 5;

type
  lane_t: 0..LANES-1;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  position_t: 0..LAST_POSITION;
  symbol_t: 0..SYMBOLS;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  store_count_t: 0..STORE;
  length_t: 1..2;
  choice_t: 0..3;
  offset_t: 0..2*SPAN;

  kind_t: enum { Normal, EndOfBlock, InvalidCode, NoEnd, NoSelector, Abort };
  slot_state_t: enum { Free, Speculative, Confirmed, Dropped };
  lane_phase_t: enum { Idle, Speculating, Stopped, Replaying, Decoding };
  block_phase_t: enum { Loading, Choosing, Running, Ended };

  entry_t: record
    state: slot_state_t;
    identity: symbol_t;
    ending: position_t;
    kind: kind_t;
  end;

  -- merge view of one group in the replay store and a result buffer
  descriptor_t: record
    group: group_t;
    prefix: store_count_t;
    first: slot_t;
    count: fill_t;
    closed: boolean;
    stop: kind_t;
  end;

  lane_state_t: record
    phase: lane_phase_t;
    group: group_t;
    start: position_t;
    position: position_t;
    truth: position_t;
    base: slot_t;
    written: fill_t;
    decoded: 0..GROUP;
    buffer: array [slot_t] of entry_t;
    read: slot_t;
    fill: fill_t;
    queue: array [0..1] of descriptor_t;
    queued: 0..2;
    store: array [0..STORE-1] of symbol_t;
    store_count: store_count_t;
    prefix: store_count_t;
    resume: position_t;
  end;

  handoff_t: record
    full: boolean;
    group: group_t;
    start: position_t;
    known: boolean;
  end;

  truth_t: record
    full: boolean;
    group: group_t;
    ending: position_t;
  end;

var
  block: block_phase_t;

  -- true body, fixed for the block
  symbol_count: 1..SYMBOLS;
  lengths: array [0..SYMBOLS-1] of length_t;
  terminal: kind_t;
  selector_count: 1..GROUPS;
  abort_after: symbol_t;

  -- group scheduler
  next_group: group_count_t;
  selectors_arrived: group_count_t;
  scheduler_stopped: boolean;
  no_selector_after: group_t;
  handoff: array [lane_t] of handoff_t;
  truth: array [lane_t] of truth_t;

  lane: array [lane_t] of lane_state_t;

  -- merge
  merge_group: group_count_t;
  merge_started: boolean;
  merge_taken: fill_t;
  emitted: symbol_t;
  ended_kind: kind_t;

-- Body geometry

function boundary(index: symbol_t): position_t;
var total: 0..LAST_POSITION;
begin
  total := 0;
  for i: 0..SYMBOLS-1 do
    if i < index then
      total := total + lengths[i];
    end;
  end;
  return total;
end;

function body_end(): position_t;
begin
  if terminal = NoEnd then
    return boundary(symbol_count - 1);
  end;
  return boundary(symbol_count);
end;

function true_index(position: position_t): symbol_t;
begin
  for i: 0..SYMBOLS-1 do
    if i < symbol_count & boundary(i) = position then
      return i;
    end;
  end;
  return NO_SYMBOL;
end;

function true_start(group: group_t): position_t;
begin
  if group * GROUP < symbol_count then
    return boundary(group * GROUP);
  end;
  return body_end();
end;

function is_terminal(kind: kind_t): boolean;
begin
  return kind != Normal;
end;

function expected_kind(): kind_t;
begin
  if (symbol_count - 1) / GROUP >= selector_count then
    return NoSelector;
  end;
  return terminal;
end;

function expected_count(): symbol_t;
begin
  if (symbol_count - 1) / GROUP >= selector_count then
    return selector_count * GROUP;
  end;
  return symbol_count - 1;
end;

function next_slot(slot: slot_t; step: 0..2*SLOTS): slot_t;
begin
  return (slot + step) % SLOTS;
end;

-- Block end

procedure clear_lane(l: lane_t);
begin
  undefine lane[l];
  lane[l].phase := Idle;
  lane[l].read := 0;
  lane[l].fill := 0;
  lane[l].queued := 0;
  lane[l].store_count := 0;
  for s: slot_t do
    lane[l].buffer[s].state := Free;
  end;
  undefine handoff[l];
  handoff[l].full := false;
  undefine truth[l];
  truth[l].full := false;
end;

procedure end_block(kind: kind_t);
begin
  cover "ended by end-of-block" kind = EndOfBlock;
  cover "ended by an invalid code" kind = InvalidCode;
  cover "ended by a body without end-of-block" kind = NoEnd;
  cover "ended by a missing selector" kind = NoSelector;
  cover "ended by the run counter" kind = Abort;
  cover "ended in the last group" merge_group = GROUPS - 1;
  if kind != Abort then
    assert kind = expected_kind() "block ended with the wrong outcome";
    assert emitted = expected_count() "block ended with symbols missing";
  end;

  -- clear every lane, the scheduler and the merge with block_stop
  for l: lane_t do
    clear_lane(l);
  end;
  undefine next_group;
  undefine selectors_arrived;
  undefine scheduler_stopped;
  undefine no_selector_after;
  undefine merge_group;
  undefine merge_started;
  undefine merge_taken;
  undefine emitted;
  ended_kind := kind;
  block := Ended;
end;

-- Lane confirmation and replay

procedure forward_end(l: lane_t; ending: position_t);
var g: group_t;
var successor: lane_t;
begin
  g := lane[l].group;
  if g + 1 >= selector_count then
    no_selector_after := g;
  else
    successor := (g + 1) % LANES;
    if truth[successor].full then
      error "second true end queued for one lane";
    end;
    truth[successor].full := true;
    truth[successor].group := g + 1;
    truth[successor].ending := ending;
  end;
end;

procedure finish_group(l: lane_t; kind: kind_t; ending: position_t);
var q: 0..1;
begin
  q := lane[l].queued - 1;
  lane[l].queue[q].closed := true;
  if is_terminal(kind) then
    scheduler_stopped := true;
  else
    forward_end(l, ending);
  end;
  undefine lane[l].group;
  undefine lane[l].start;
  undefine lane[l].position;
  undefine lane[l].truth;
  undefine lane[l].base;
  undefine lane[l].written;
  undefine lane[l].decoded;
  undefine lane[l].prefix;
  undefine lane[l].resume;
  lane[l].phase := Idle;
end;

procedure open_descriptor(l: lane_t);
var q: 0..1;
begin
  if lane[l].queued = 2 then
    error "descriptor queue overflow";
  end;
  q := lane[l].queued;
  lane[l].queue[q].group := lane[l].group;
  lane[l].queue[q].prefix := lane[l].prefix;
  lane[l].queue[q].first := lane[l].base;
  lane[l].queue[q].count := 0;
  lane[l].queue[q].closed := false;
  lane[l].queue[q].stop := Normal;
  lane[l].queued := q + 1;
end;

-- Confirm after the skipped entries
procedure confirm(l: lane_t; skipped: fill_t);
var kept: fill_t;
var slot: slot_t;
var last_kind: kind_t;
var last_end: position_t;
var done: boolean;
var total: fill_t;
begin
  for n: 0..SLOTS-1 do
    if n < skipped then
      lane[l].buffer[next_slot(lane[l].base, n)].state := Dropped;
    end;
  end;
  total := lane[l].written;
  lane[l].base := next_slot(lane[l].base, skipped);
  lane[l].written := 0;
  lane[l].decoded := lane[l].prefix;
  undefine lane[l].truth;
  open_descriptor(l);
  done := false;
  kept := 0;
  last_kind := Normal;
  last_end := lane[l].start;
  for n: 0..SLOTS-1 do
    if n + skipped < total then
      slot := next_slot(lane[l].base, n);
      if done then
        -- Entries beyond the group end were decoded with the wrong table.
        undefine lane[l].buffer[slot];
        lane[l].buffer[slot].state := Free;
        lane[l].fill := lane[l].fill - 1;
      else
        lane[l].buffer[slot].state := Confirmed;
        kept := kept + 1;
        last_kind := lane[l].buffer[slot].kind;
        if is_terminal(last_kind) then
          done := true;
        else
          last_end := lane[l].buffer[slot].ending;
          lane[l].decoded := lane[l].decoded + 1;
          if lane[l].decoded = GROUP then
            done := true;
          end;
        end;
      end;
    end;
  end;
  lane[l].written := kept;
  lane[l].queue[lane[l].queued - 1].count := kept;
  cover "entries beyond the group end dropped" done & kept + skipped < total;
  cover "group rejoined the recorded entries" lane[l].prefix > 0 & kept > 0;
  cover "block end seen before confirmation" done & is_terminal(last_kind);
  if done then
    finish_group(l, last_kind, last_end);
  else
    if kept > 0 then
      lane[l].position := last_end;
    end;
    lane[l].phase := Decoding;
  end;
end;

-- Free the recorded entries
procedure drop_recorded(l: lane_t);
begin
  for n: 0..SLOTS-1 do
    if n < lane[l].written then
      undefine lane[l].buffer[next_slot(lane[l].base, n)];
      lane[l].buffer[next_slot(lane[l].base, n)].state := Free;
    end;
  end;
  lane[l].fill := lane[l].fill - lane[l].written;
  lane[l].written := 0;
end;

-- Replay from the true end into the store
procedure replay(l: lane_t; ending: position_t);
begin
  lane[l].resume := lane[l].position;
  lane[l].position := ending;
  lane[l].store_count := 0;
  undefine lane[l].truth;
  lane[l].phase := Replaying;
end;

function recorded_within(l: lane_t; e: position_t; skipped: fill_t): boolean;
var slot: slot_t;
begin
  if skipped = 0 | skipped > RECORDED | skipped > lane[l].written then
    return false;
  end;
  slot := next_slot(lane[l].base, skipped - 1);
  return lane[l].buffer[slot].kind = Normal & lane[l].buffer[slot].ending = e;
end;

-- Compare a replayed end with the start and the first recorded ends
procedure compare_replayed(l: lane_t; e: position_t);
var matched: boolean;
var skipped: fill_t;
var slot: slot_t;
begin
  matched := false;
  if e = lane[l].start then
    matched := true;
    skipped := 0;
  else
    for n: 0..RECORDED-1 do
      if !matched & n < lane[l].written then
        slot := next_slot(lane[l].base, n);
        if lane[l].buffer[slot].kind = Normal then
          if lane[l].buffer[slot].ending = e then
            matched := true;
            skipped := n + 1;
          end;
        end;
      end;
    end;
  end;

  if matched then
    assert (e = lane[l].start | recorded_within(l, e, skipped))
      & (true_index(e) != NO_SYMBOL | e = body_end())
      "rejoin at an end that is not a recorded true end";
    cover "rejoined at the guessed start" skipped = 0;
    cover "rejoined at a recorded end" skipped > 0;
    lane[l].prefix := lane[l].store_count;
    lane[l].start := e;
    lane[l].position := lane[l].resume;
    undefine lane[l].resume;
    lane[l].phase := Speculating;
    confirm(l, skipped);
  elsif lane[l].store_count = STORE then
    cover "store filled without a match" true;
    drop_recorded(l);
    lane[l].prefix := STORE;
    lane[l].start := e;
    undefine lane[l].resume;
    lane[l].phase := Speculating;
    confirm(l, 0);
  end;
end;

-- Apply a held true end
procedure resolve(l: lane_t);
var e: position_t;
var slot: slot_t;
var matched: boolean;
var skipped: fill_t;
begin
  e := lane[l].truth;
  matched := false;
  if e = lane[l].start then
    matched := true;
    skipped := 0;
  else
    for n: 0..SLOTS-1 do
      if !matched & n < lane[l].written then
        slot := next_slot(lane[l].base, n);
        if !isundefined(lane[l].buffer[slot].ending) then
          if lane[l].buffer[slot].ending = e then
            matched := true;
            skipped := n + 1;
          end;
        end;
      end;
    end;
  end;

  if matched then
    cover "confirmed at the guessed start" skipped = 0;
    cover "confirmed after dropped entries" skipped > 0;
    cover "stopped lane confirmed" lane[l].phase = Stopped;
    confirm(l, skipped);
  elsif e < lane[l].start then
    cover "late guess replayed" true;
    replay(l, e);
  elsif e < lane[l].position then
    cover "early guess replayed" true;
    replay(l, e);
  elsif lane[l].phase = Stopped then
    cover "stopped lane replayed" true;
    replay(l, e);
  else
    -- A lane short of result space waits for the merge, which frees an older group.
    cover "lane waits for buffer space with its true end" lane[l].fill = SLOTS;
  end;
end;

function decodes_truly(l: lane_t): boolean;
var index: symbol_t;
begin
  index := true_index(lane[l].position);
  return (index != NO_SYMBOL & index / GROUP = lane[l].group)
    | lane[l].position >= body_end();
end;

-- Write a decoded entry to the result buffer
procedure decode_entry(l: lane_t; identity: symbol_t; kind: kind_t; p: position_t; length: 0..2);
var slot: slot_t;
begin
  slot := next_slot(lane[l].base, lane[l].written);
  assert lane[l].buffer[slot].state = Free "result slot written twice";
  lane[l].buffer[slot].identity := identity;
  lane[l].buffer[slot].kind := kind;
  if kind = Normal | kind = EndOfBlock then
    lane[l].buffer[slot].ending := p + length;
    lane[l].position := p + length;
  end;
  lane[l].written := lane[l].written + 1;
  lane[l].fill := lane[l].fill + 1;

  if lane[l].phase = Decoding then
    lane[l].buffer[slot].state := Confirmed;
    lane[l].queue[lane[l].queued - 1].count := lane[l].written;
    if is_terminal(kind) then
      cover "block end seen after confirmation" true;
      finish_group(l, kind, p);
    else
      lane[l].decoded := lane[l].decoded + 1;
      if lane[l].decoded = GROUP then
        finish_group(l, kind, p + length);
      end;
    end;
  else
    lane[l].buffer[slot].state := Speculative;
    if is_terminal(kind) | lane[l].written = SLOTS then
      lane[l].phase := Stopped;
    end;
    if !isundefined(lane[l].truth) then
      resolve(l);
    end;
  end;
end;

-- Decode one symbol
procedure decode(l: lane_t; choice: choice_t);
var p: position_t;
var index: symbol_t;
var kind: kind_t;
var length: 0..2;
var identity: symbol_t;
begin
  p := lane[l].position;
  index := true_index(p);
  identity := NO_SYMBOL;
  if index != NO_SYMBOL & index / GROUP = lane[l].group then
    identity := index;
    length := lengths[index];
    if index = symbol_count - 1 then
      kind := terminal;
    else
      kind := Normal;
    end;
  elsif choice = 0 then
    kind := Normal;
    length := 1;
  elsif choice = 1 then
    kind := Normal;
    length := 2;
  elsif choice = 2 then
    kind := InvalidCode;
    length := 0;
  else
    kind := EndOfBlock;
    length := 1;
  end;
  if kind != InvalidCode & p + length > body_end() then
    kind := NoEnd;
    length := 0;
  end;
  if lane[l].phase = Decoding | lane[l].phase = Replaying then
    assert identity != NO_SYMBOL "confirmed lane left the true parse";
  end;

  if lane[l].phase = Replaying then
    if kind = Normal then
      assert lane[l].store_count < STORE "replay store overflowed";
      lane[l].store[lane[l].store_count] := identity;
      lane[l].store_count := lane[l].store_count + 1;
      lane[l].position := p + length;
      compare_replayed(l, p + length);
    else
      -- End-of-block or an error ends the group after the stored symbols.
      cover "replay stopped at an end-of-block" kind = EndOfBlock;
      cover "replay stopped at an error" kind != EndOfBlock;
      drop_recorded(l);
      lane[l].prefix := lane[l].store_count;
      undefine lane[l].resume;
      open_descriptor(l);
      lane[l].queue[lane[l].queued - 1].stop := kind;
      finish_group(l, kind, p);
    end;
  else
    decode_entry(l, identity, kind, p, length);
  end;
end;

-- With a store of one symbol no unit sees a replay before its outcome, so the model runs it in one step.
procedure finish_replay(l: lane_t);
begin
  while lane[l].phase = Replaying do
    decode(l, 0);
  end;
end;

-- Block load

startstate "reset"
begin
  block := Loading;
  undefine symbol_count;
  undefine lengths;
  undefine terminal;
  undefine selector_count;
  undefine abort_after;
  for l: lane_t do
    clear_lane(l);
  end;
  undefine ended_kind;
end;

ruleset count: 1..SYMBOLS; ending: 0..2; selectors: 1..GROUPS; abort: 0..1 do
  rule "load block"
    block = Loading
    & (selectors - 1) * GROUP < count
  ==>
  begin
    symbol_count := count;
    if ending = 0 then
      terminal := EndOfBlock;
    elsif ending = 1 then
      terminal := InvalidCode;
    else
      terminal := NoEnd;
    end;
    selector_count := selectors;
    if abort = 0 then
      abort_after := NO_ABORT;
    else
      abort_after := 1;
    end;
    block := Choosing;
  end;
end;

-- Choose code lengths one symbol at a time
ruleset length: length_t do
  rule "choose code length"
    block = Choosing
  ==>
  var i: symbol_t;
  begin
    i := 0;
    while !isundefined(lengths[i]) do
      i := i + 1;
    end;
    lengths[i] := length;
    if i + 1 = symbol_count then
      next_group := 0;
      selectors_arrived := 0;
      scheduler_stopped := false;
      merge_group := 0;
      merge_started := false;
      merge_taken := 0;
      emitted := 0;
      undefine ended_kind;
      block := Running;
    end;
  end;
end;

rule "start next block"
  block = Ended
  & forall l: lane_t do lane[l].phase = Idle & lane[l].fill = 0 end
==>
begin
  undefine symbol_count;
  undefine lengths;
  undefine terminal;
  undefine selector_count;
  undefine abort_after;
  undefine ended_kind;
  block := Loading;
end;

-- Selector queue

rule "selector arrives"
  block = Running & selectors_arrived < selector_count
==>
begin
  selectors_arrived := selectors_arrived + 1;
end;

-- Group scheduler

function start_known(g: group_t): boolean;
begin
  return g = 0 | (truth[g % LANES].full & truth[g % LANES].group = g);
end;

ruleset offset: offset_t do
  rule "hand out group"
    block = Running
    & !scheduler_stopped
    & next_group < selectors_arrived
    & lane[next_group % LANES].phase = Idle
    & lane[next_group % LANES].queued < 2
    & !handoff[next_group % LANES].full
    & (offset = SPAN | !start_known(next_group))
  ==>
  var l: lane_t;
  var g: group_t;
  var guess: 0..LAST_POSITION + SPAN;
  begin
    g := next_group;
    l := g % LANES;

    -- start at the true end when it is already known
    if start_known(g) then
      handoff[l].known := true;
      if g = 0 then
        handoff[l].start := 0;
      else
        handoff[l].start := truth[l].ending;
        undefine truth[l];
        truth[l].full := false;
      end;
    else
      guess := true_start(g) + offset;
      if guess < SPAN then
        guess := 0;
      else
        guess := guess - SPAN;
      end;
      if guess > LAST_POSITION then
        guess := LAST_POSITION;
      end;
      handoff[l].known := false;
      handoff[l].start := guess;
    end;
    handoff[l].full := true;
    handoff[l].group := g;
    next_group := g + 1;
  end;
end;

-- Lanes

ruleset l: lane_t do
  rule "lane takes group"
    block = Running & handoff[l].full
  ==>
  begin
    if lane[l].phase != Idle then
      error "group handed to a busy lane";
    end;
    lane[l].group := handoff[l].group;
    lane[l].start := handoff[l].start;
    lane[l].position := handoff[l].start;
    lane[l].base := next_slot(lane[l].read, lane[l].fill);
    lane[l].written := 0;
    lane[l].decoded := 0;
    lane[l].store_count := 0;
    lane[l].prefix := 0;
    undefine lane[l].truth;
    if handoff[l].known then
      lane[l].phase := Speculating;
      confirm(l, 0);
    else
      lane[l].phase := Speculating;
    end;
    undefine handoff[l];
    handoff[l].full := false;
  end;

  rule "lane takes true end"
    block = Running
    & truth[l].full
    & lane[l].phase != Idle
    & lane[l].group = truth[l].group
  ==>
  begin
    if lane[l].phase = Decoding | lane[l].phase = Replaying then
      error "true end for a confirmed lane";
    end;
    if !isundefined(lane[l].truth) then
      error "second true end for one group";
    end;
    lane[l].truth := truth[l].ending;
    undefine truth[l];
    truth[l].full := false;
    resolve(l);
    finish_replay(l);
  end;

  ruleset choice: choice_t do
    rule "lane decodes"
      block = Running
      & (lane[l].phase = Speculating | lane[l].phase = Decoding)
      & lane[l].fill < SLOTS
      & (choice = 0 | !decodes_truly(l))
    ==>
    begin
      decode(l, choice);
      finish_replay(l);
    end;
  end;
end;

-- Merge

rule "merge opens group"
  block = Running
  & !merge_started
  & merge_group < GROUPS
  & lane[merge_group % LANES].queued > 0
==>
var l: lane_t;
var first: slot_t;
begin
  l := merge_group % LANES;
  if lane[l].queue[0].group != merge_group then
    error "merge found a group out of order";
  end;

  -- skip the entries dropped at confirmation
  first := lane[l].queue[0].first;
  cover "merge skipped dropped entries" lane[l].read != first;
  while lane[l].read != first do
    assert lane[l].buffer[lane[l].read].state = Dropped "merge skipped a live entry";
    undefine lane[l].buffer[lane[l].read];
    lane[l].buffer[lane[l].read].state := Free;
    lane[l].read := next_slot(lane[l].read, 1);
    lane[l].fill := lane[l].fill - 1;
  end;
  merge_started := true;
  merge_taken := 0;
end;

rule "merge reads symbol"
  block = Running
  & merge_started
  & merge_taken < lane[merge_group % LANES].queue[0].prefix + lane[merge_group % LANES].queue[0].count
==>
var l: lane_t;
var slot: slot_t;
var kind: kind_t;
begin
  l := merge_group % LANES;

  -- replayed symbols come first, from the lane's store
  if merge_taken < lane[l].queue[0].prefix then
    assert lane[l].store[merge_taken] = emitted "merged symbol differs from the true symbol";
    undefine lane[l].store[merge_taken];
    emitted := emitted + 1;
    merge_taken := merge_taken + 1;
  else
    slot := lane[l].read;
    assert lane[l].buffer[slot].state = Confirmed "merge read an unconfirmed entry";
    kind := lane[l].buffer[slot].kind;
    if is_terminal(kind) then
      end_block(kind);
    else
      assert lane[l].buffer[slot].identity = emitted "merged symbol differs from the true symbol";
      emitted := emitted + 1;
      undefine lane[l].buffer[slot];
      lane[l].buffer[slot].state := Free;
      lane[l].read := next_slot(slot, 1);
      lane[l].fill := lane[l].fill - 1;
      merge_taken := merge_taken + 1;
    end;
  end;
end;

rule "merge closes group"
  block = Running
  & merge_started
  & lane[merge_group % LANES].queue[0].closed
  & merge_taken = lane[merge_group % LANES].queue[0].prefix + lane[merge_group % LANES].queue[0].count
==>
var l: lane_t;
var g: group_t;
begin
  l := merge_group % LANES;
  g := merge_group;
  if lane[l].queue[0].stop != Normal then
    end_block(lane[l].queue[0].stop);
  else
    lane[l].queue[0] := lane[l].queue[1];
    undefine lane[l].queue[1];
    lane[l].queued := lane[l].queued - 1;
    merge_started := false;
    merge_taken := 0;
    merge_group := g + 1;
    if !isundefined(no_selector_after) then
      if no_selector_after = g then
        end_block(NoSelector);
      end;
    end;
  end;
end;

rule "run counter aborts"
  block = Running & emitted = abort_after
==>
begin
  end_block(Abort);
end;

-- Properties

invariant "fill matches pointers"
  block != Running |
  forall l: lane_t do
    lane[l].phase = Idle |
    next_slot(lane[l].read, lane[l].fill) = next_slot(lane[l].base, lane[l].written)
  end;

invariant "merge emits in order"
  block != Running | emitted <= expected_count();

cover "scheduler waits for a selector"
  block = Running
  & !scheduler_stopped
  & next_group = selectors_arrived
  & next_group < selector_count
  & lane[next_group % LANES].phase = Idle;

cover "lane waits for buffer space"
  block = Running
  & exists l: lane_t do
    lane[l].phase != Idle & lane[l].phase != Stopped & lane[l].fill = SLOTS
  end;

cover "true end waits for the hand-out"
  block = Running
  & exists l: lane_t do
    truth[l].full & lane[l].phase != Idle
  end;

cover "lane holds two groups"
  block = Running
  & exists l: lane_t do
    lane[l].queued = 2
  end;

liveness "block ends"
  block = Ended;
