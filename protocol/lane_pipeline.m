-- Lane decode, result write and merge read pipeline

const
  GROUP: 3;
  WORDS: 3;
  SLOTS: 6;
  SPECULATIVE: 4;
  STORE: 2;
  RECORDED: 2;
  TRUE_START: 3;
  PEEK_BITS: 3;
  LAST_POSITION: 15;
  LAST_INDEX: 16;
  NEXT_GROUP: 3;
  GARBAGE: 4;
  NONE: 3;

type
  position_t: 0..LAST_POSITION;
  index_t: 0..LAST_INDEX;
  slot_t: 0..SLOTS-1;
  identity_t: 0..GARBAGE;
  count_t: 0..GROUP;
  length_t: 1..2;
  store_index_t: 0..STORE;

  kind_t: enum { Normal, EndOfBlock, InvalidCode };
  phase_t: enum { Loading, Choosing, Running, Finished };
  lane_phase_t: enum { Speculating, Stopped, Missed, Replaying, Decoding, Done };
  trip_t: enum { NoTrip, ShortDecode, LongPeek, LongDecode };

  symbol_t: record
    identity: identity_t;
    ending: position_t;
    kind: kind_t;
    confirmed: boolean;
  end;

  cell_t: record
    identity: identity_t;
    kind: kind_t;
    confirmed: boolean;
    old: boolean;
  end;

  stored_t: record
    identity: identity_t;
    old: boolean;
  end;

var
  phase: phase_t;

  -- true parse, ending with the next group's first symbol
  lengths: array [0..GROUP] of length_t;
  bounds: array [0..GROUP + 1] of position_t;
  terminal_at: 0..NONE;
  terminal_kind: kind_t;
  long_at: 0..NONE;
  old_symbols: 0..4;
  old_stored: store_index_t;

  -- lane registers
  lane_phase: lane_phase_t;
  start: position_t;
  position: position_t;
  truth: position_t;
  delivered: boolean;
  trip: trip_t;
  trip_position: position_t;
  escape: symbol_t;
  base: index_t;
  allocated: index_t;
  ends: array [slot_t] of position_t;
  entry: array [0..1] of symbol_t;
  entry_index: index_t;
  entry_count: 0..2;
  stored: index_t;
  first: index_t;
  confirmed: count_t;

  -- ends of the first recorded symbols, held in flops
  recorded: array [0..RECORDED-1] of position_t;

  -- replay store and its compare
  resume: position_t;
  store: array [0..STORE-1] of stored_t;
  store_count: store_index_t;
  store_safe: store_index_t;
  prefix: store_index_t;
  replay_stop: kind_t;
  compare_delay: 0..2;
  compare_end: position_t;
  compare_middle: position_t;

  -- result buffer cells
  buffer: array [slot_t] of cell_t;

  -- merge registers
  read: index_t;
  old_left: 0..4;
  old_stored_left: store_index_t;
  merge_started: boolean;
  merge_recorded: boolean;
  taken: count_t;

-- True parse

function boundary(index: 0..GROUP + 1): position_t;
begin
  return bounds[index];
end;

function true_index(p: position_t): 0..NONE + 1;
begin
  for i: 0..GROUP do
    if boundary(i) = p then
      return i;
    end;
  end;
  return NONE + 1;
end;

function in_group(p: position_t): boolean;
begin
  return true_index(p) < GROUP;
end;

function slot_of(index: index_t): slot_t;
begin
  return index % SLOTS;
end;

function word_of(index: index_t): index_t;
begin
  return index / 2;
end;

procedure put_symbol(var s: symbol_t; identity: identity_t; ending: position_t; kind: kind_t);
begin
  s.identity := identity;
  s.ending := ending;
  s.kind := kind;
  s.confirmed := false;
end;

function fits(p: position_t; length: 0..4): boolean;
begin
  return p + length <= LAST_POSITION;
end;

function stored_is(k: 0..STORE-1; identity: count_t): boolean;
begin
  if isundefined(store[k].identity) then
    return false;
  end;
  return !store[k].old & store[k].identity = identity;
end;

function is_recorded(p: position_t): boolean;
begin
  for j: 0..RECORDED-1 do
    if !isundefined(recorded[j]) then
      if recorded[j] = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Forget recorded ends and dropped symbols
-- Nothing reads them again, and keeping them would only multiply the states.
procedure drop_before(index: index_t);
begin
  for i: 0..SLOTS-1 do
    undefine ends[slot_of(base + i)];
    if base + i < index & base + i < stored then
      undefine buffer[slot_of(base + i)];
    end;
  end;
  undefine recorded;
end;

function store_free(): boolean;
begin
  return old_stored = 0 | (old_stored_left = 0 & old_left = 0);
end;

-- Start of a group

procedure clear_all();
begin
  undefine lengths;
  undefine bounds;
  undefine terminal_at;
  undefine terminal_kind;
  undefine long_at;
  undefine old_symbols;
  undefine old_stored;
  undefine lane_phase;
  undefine start;
  undefine position;
  undefine truth;
  undefine delivered;
  undefine trip;
  undefine trip_position;
  undefine escape;
  undefine base;
  undefine allocated;
  undefine ends;
  undefine entry;
  undefine entry_index;
  undefine entry_count;
  undefine stored;
  undefine first;
  undefine confirmed;
  undefine recorded;
  undefine resume;
  undefine store;
  undefine store_count;
  undefine store_safe;
  undefine prefix;
  undefine replay_stop;
  undefine compare_delay;
  undefine compare_end;
  undefine compare_middle;
  undefine buffer;
  undefine read;
  undefine old_left;
  undefine old_stored_left;
  undefine merge_started;
  undefine merge_recorded;
  undefine taken;
end;

startstate "reset"
begin
  clear_all();
  phase := Loading;
end;

ruleset ending: 0..6; long: 0..NONE; old: 0..4; old_store: store_index_t; offset: 0..3 do
  rule "load group"
    phase = Loading
    & (long = NONE | (long <= 1 & (ending = 0 | (ending - 1) / 2 != long)))
    & (old = 0 | old = 4)
    & (old_store = 0 | (old = 0 & old_store = STORE & offset = 3))
  ==>
  begin
    if ending = 0 then
      terminal_at := NONE;
      terminal_kind := Normal;
    else
      terminal_at := (ending - 1) / 2;
      if (ending - 1) % 2 = 0 then
        terminal_kind := EndOfBlock;
      else
        terminal_kind := InvalidCode;
      end;
    end;
    long_at := long;
    old_symbols := old;
    old_stored := old_store;
    start := TRUE_START - 2 + offset;
    bounds[0] := TRUE_START;
    phase := Choosing;
  end;
end;

-- Choose code lengths one symbol at a time
ruleset length: length_t do
  rule "choose code length"
    phase = Choosing
  ==>
  var i: 0..GROUP;
  begin
    i := 0;
    while !isundefined(lengths[i]) do
      i := i + 1;
    end;
    lengths[i] := length;
    bounds[i + 1] := bounds[i] + length;
    if i = GROUP then

      -- previous group entries not yet merged
      for j: slot_t do
        if j < old_symbols then
          buffer[j].identity := GARBAGE;
          buffer[j].kind := Normal;
          buffer[j].confirmed := true;
          buffer[j].old := true;
        end;
      end;
      -- previous group stored symbols not yet merged
      for j: 0..STORE-1 do
        if j < old_stored then
          store[j].identity := GARBAGE;
          store[j].old := true;
        end;
      end;
      store_count := 0;
      prefix := 0;
      compare_delay := 0;

      read := 0;
      old_left := old_symbols;
      old_stored_left := old_stored;
      merge_started := false;
      merge_recorded := false;
      taken := 0;

      base := (old_symbols + 1) / 2 * 2;
      allocated := base;
      stored := base;
      position := start;
      lane_phase := Speculating;
      delivered := false;
      trip := NoTrip;
      entry_count := 0;
      confirmed := 0;
      phase := Running;
    end;
  end;
end;

rule "next group"
  phase = Finished
==>
begin
  clear_all();
  phase := Loading;
end;

-- One clock cycle

ruleset deliver: boolean; busy: boolean; choice: 0..5 do
  rule "clock"
    phase = Running
    & (!deliver | !delivered)
    & (choice = 0 | (trip = ShortDecode & !in_group(trip_position)))
  ==>
  var new_count: 0..2;
  var new_symbols: array [0..1] of symbol_t;
  var p: position_t;
  var index: 0..NONE + 1;
  var length: 0..2;
  var second: 0..NONE + 1;
  var escaped: boolean;
  var issue: boolean;
  var next_trip: trip_t;
  var matched: boolean;
  var skip_to: index_t;
  var miss: boolean;
  var start_replay: boolean;
  var compare_now: boolean;
  var rejoin: boolean;
  var rejoin_at: position_t;
  var rejoin_index: index_t;
  var rejoin_prefix: store_index_t;
  var store_filled: boolean;
  var store_stopped: boolean;
  var take: 0..2;
  var keep: index_t;
  var n: 0..4;
  var done: boolean;
  var write_word: index_t;
  var write_valid: boolean;
  var write_first: index_t;
  var write_last: index_t;
  var limit: index_t;
  var visible: index_t;
  var available: store_index_t;
  var w: index_t;
  var k: index_t;
  var kind: kind_t;
  var finished: boolean;
  var read_now: index_t;
  var use_bypass: boolean;
  begin
    finished := false;
    read_now := read;

    -- Decode the trip peeked last cycle
    new_count := 0;
    undefine new_symbols;
    escaped := false;
    next_trip := NoTrip;
    if trip = ShortDecode then
      p := trip_position;
      index := true_index(p);
      if index < GROUP then
        if index = long_at then
          escaped := true;
          put_symbol(escape, index, p + lengths[index], Normal);
        elsif index = terminal_at then
          if terminal_kind = EndOfBlock then
            put_symbol(new_symbols[0], index, p + lengths[index], EndOfBlock);
          else
            put_symbol(new_symbols[0], index, p, InvalidCode);
          end;
          new_count := 1;
        else
          put_symbol(new_symbols[0], index, p + lengths[index], Normal);
          new_count := 1;
          second := index + 1;
          -- a pair is given when both codes fit in the peeked bits
          if second != long_at & !(second = terminal_at & terminal_kind = InvalidCode)
             & lengths[index] + lengths[second] <= PEEK_BITS then
            if second < GROUP then
              if second = terminal_at then
                put_symbol(new_symbols[1], second, boundary(second + 1), EndOfBlock);
              else
                put_symbol(new_symbols[1], second, boundary(second + 1), Normal);
              end;
            else
              put_symbol(new_symbols[1], NEXT_GROUP, boundary(second + 1), Normal);
            end;
            new_count := 2;
          end;
        end;
      elsif choice = 0 & fits(p, 1) then
        put_symbol(new_symbols[0], GARBAGE, p + 1, Normal);
        new_count := 1;
      elsif choice = 1 & fits(p, 2) then
        put_symbol(new_symbols[0], GARBAGE, p + 2, Normal);
        new_count := 1;
      elsif choice = 2 & fits(p, 2) then
        put_symbol(new_symbols[0], GARBAGE, p + 1, Normal);
        new_count := 1;

        -- A second code that starts on a true boundary of the group decodes truly.
        second := true_index(p + 1);
        if second >= GROUP then
          put_symbol(new_symbols[1], GARBAGE, p + 2, Normal);
          new_count := 2;
        elsif second != long_at & !(second = terminal_at & terminal_kind = InvalidCode)
              & 1 + lengths[second] <= PEEK_BITS then
          if second = terminal_at then
            put_symbol(new_symbols[1], second, boundary(second + 1), EndOfBlock);
          else
            put_symbol(new_symbols[1], second, boundary(second + 1), Normal);
          end;
          new_count := 2;
        end;
      elsif choice = 4 & fits(p, 1) then
        put_symbol(new_symbols[0], GARBAGE, p + 1, EndOfBlock);
        new_count := 1;
      elsif choice = 5 & fits(p, 2) then
        escaped := true;
        put_symbol(escape, GARBAGE, p + 2, Normal);
      else
        put_symbol(new_symbols[0], GARBAGE, p, InvalidCode);
        new_count := 1;
      end;
      if escaped then
        next_trip := LongPeek;
      end;
    elsif trip = LongPeek then
      next_trip := LongDecode;
    elsif trip = LongDecode then
      new_symbols[0] := escape;
      undefine escape;
      new_count := 1;
    end;

    -- Compare the true end with the recorded ends
    matched := false;
    miss := false;
    if !isundefined(truth) & (lane_phase = Speculating | lane_phase = Stopped) then
      if truth = start then
        matched := true;
        skip_to := base;
      else
        for i: 0..SLOTS-1 do
          if !matched & base + i < allocated then
            if !isundefined(ends[slot_of(base + i)]) then
              if ends[slot_of(base + i)] = truth then
                matched := true;
                skip_to := base + i + 1;
              end;
            end;
          end;
        end;
      end;
      if !matched then
        if truth < start | truth < position | lane_phase = Stopped then
          miss := true;
        end;
      end;
    end;

    -- A missed lane replays once the older group's stored symbols are read and no trip is in flight.
    start_replay := lane_phase = Missed & store_free() & trip = NoTrip;

    -- Compare the last replayed ends with the start and the first recorded ends
    compare_now := compare_delay = 1;
    if compare_delay > 0 then
      compare_delay := compare_delay - 1;
    end;
    rejoin := false;
    store_filled := false;
    store_stopped := false;
    if lane_phase = Replaying & compare_now then
      if !isundefined(compare_middle) then
        if compare_middle = start then
          rejoin := true;
          rejoin_index := base;
        else
          for j: 0..RECORDED-1 do
            if !rejoin & !isundefined(recorded[j]) then
              if recorded[j] = compare_middle then
                rejoin := true;
                rejoin_index := base + j + 1;
              end;
            end;
          end;
        end;
        if rejoin then
          -- The pair's second symbol is the first recorded symbol after the match.
          rejoin_at := compare_middle;
          rejoin_prefix := store_count - 1;
        end;
      end;
      if !rejoin then
        if compare_end = start then
          rejoin := true;
          rejoin_index := base;
        else
          for j: 0..RECORDED-1 do
            if !rejoin & !isundefined(recorded[j]) then
              if recorded[j] = compare_end then
                rejoin := true;
                rejoin_index := base + j + 1;
              end;
            end;
          end;
        end;
        if rejoin then
          rejoin_at := compare_end;
          rejoin_prefix := store_count;
        end;
      end;
      if !rejoin then
        if replay_stop != Normal then
          store_stopped := true;
        elsif store_count = STORE then
          store_filled := true;
        end;
      end;
      for i: RECORDED..SPECULATIVE-1 do
        if !rejoin & base + i < allocated then
          if !isundefined(ends[slot_of(base + i)]) then
            cover "recorded end beyond the flops passed over" ends[slot_of(base + i)] = compare_end;
          end;
        end;
      end;
    end;

    -- Write one result word
    write_valid := false;
    if entry_count > 0 & stored < entry_index + entry_count then
      write_valid := true;
      write_word := word_of(stored);
      write_first := stored;
      write_last := stored;
      if word_of(stored + 1) = write_word & stored + 1 < entry_index + entry_count then
        write_last := stored + 1;
      end;
    end;

    -- Merge the previous group, then this one
    if !busy then
      if old_stored_left > 0 then
        for i: 0..1 do
          if old_stored_left > 0 then
            k := old_stored - old_stored_left;
            assert store[k].old "merge left the previous group early";
            undefine store[k];
            old_stored_left := old_stored_left - 1;
          end;
        end;
        if old_stored_left = 0 & old_left = 0 then
          read := base;
          old_stored := 0;
        end;
      elsif old_left > 0 then
        assert buffer[slot_of(read)].old "merge left the previous group early";
        undefine buffer[slot_of(read)];
        read := read + 1;
        old_left := old_left - 1;
        if old_left > 0 & word_of(read) = word_of(read - 1) then
          undefine buffer[slot_of(read)];
          read := read + 1;
          old_left := old_left - 1;
        end;
        if old_left = 0 then
          read := base;
          old_stored := 0;
        end;
      elsif !merge_started then
        if lane_phase = Replaying | lane_phase = Decoding | lane_phase = Done then
          merge_started := true;
        end;
      else

        -- Stored symbols come first. While the replay runs, only those that no rejoin can drop are read.
        if !merge_recorded then
          if lane_phase = Replaying then
            available := store_safe;
          else
            available := prefix;
          end;
          if taken < available then
            cover "replayed symbol passed on during the replay" lane_phase = Replaying;
            for i: 0..1 do
              if taken < available then
                assert stored_is(taken, taken) "merged symbol differs from the true symbol";
                taken := taken + 1;
              end;
            end;
          elsif lane_phase = Decoding | lane_phase = Done then
            merge_recorded := true;
            read := first;
          end;
        end;

        if merge_recorded then
          limit := first + confirmed;
          visible := stored;
          if write_valid then
            visible := write_last + 1;
          end;
          n := 0;
          w := word_of(read);

          -- Take the word from the write data when it is written this cycle.
          use_bypass := write_valid & write_word = w;
          for i: 0..1 do
            k := read + n;
            if k < limit & k < visible & word_of(k) = w then
              if use_bypass & k >= write_first then
                assert entry[k - entry_index].confirmed "merge read an unconfirmed symbol";
                assert entry[k - entry_index].identity = taken "merged symbol differs from the true symbol";
                kind := entry[k - entry_index].kind;
              elsif use_bypass then
                -- The first half comes from the lane's copy of the half-filled word.
                assert buffer[slot_of(k)].confirmed "merge read an unconfirmed symbol";
                assert buffer[slot_of(k)].identity = taken "merged symbol differs from the true symbol";
                kind := buffer[slot_of(k)].kind;
              else
                assert !(write_valid & write_word = w) "result word read in its write cycle";
                assert !buffer[slot_of(k)].old "merge read the previous group";
                assert buffer[slot_of(k)].confirmed "merge read an unconfirmed symbol";
                assert buffer[slot_of(k)].identity = taken "merged symbol differs from the true symbol";
                kind := buffer[slot_of(k)].kind;
              end;
              if kind != Normal then
                assert taken = terminal_at & kind = terminal_kind "merge ended the block at the wrong symbol";
                finished := true;
              else
                taken := taken + 1;
              end;
              n := n + 1;
            end;
          end;
          read := read + n;
        end;
      end;
    end;

    -- Commit the write
    if write_valid then
      for i: 0..1 do
        k := write_first + i;
        if k <= write_last then
          if !isundefined(buffer[slot_of(k)].old) then
            assert !buffer[slot_of(k)].old "result word overwritten before the merge read it";
          end;
          buffer[slot_of(k)].identity := entry[k - entry_index].identity;
          buffer[slot_of(k)].kind := entry[k - entry_index].kind;
          buffer[slot_of(k)].confirmed := entry[k - entry_index].confirmed;
          buffer[slot_of(k)].old := false;
        end;
      end;
      stored := write_last + 1;
    end;
    if entry_count > 0 & stored = entry_index + entry_count then
      undefine entry;
      undefine entry_index;
      entry_count := 0;
    end;

    -- Issue the next peek
    if lane_phase = Replaying then
      issue := trip = NoTrip & replay_stop = Normal & store_count < STORE;
    else
      issue := trip = NoTrip
        & (lane_phase = Speculating | lane_phase = Decoding)
        & word_of(allocated + 1) < word_of(read_now) + WORDS
        & allocated + 2 - base <= SLOTS;
    end;

    cover "confirmed at the guessed start" matched & skip_to = base;
    cover "confirmed after dropped symbols" matched & skip_to > base;
    cover "confirmed in a decode cycle" matched & new_count > 0;
    cover "confirmed with a result word in flight" matched & write_valid;
    cover "missed with a trip in flight" miss & trip != NoTrip;
    cover "missed with a result word in flight" miss & entry_count > 0;
    cover "stopped lane missed" miss & lane_phase = Stopped & truth > position;
    cover "lane waits for a free word with its true end"
      !matched & !miss & lane_phase = Speculating & !isundefined(truth) & trip = NoTrip
      & word_of(allocated + 1) >= word_of(read_now) + WORDS;
    cover "replay waits for the older group's stored symbols"
      lane_phase = Missed & !store_free() & trip = NoTrip;
    cover "rejoined at the guessed start" rejoin & rejoin_index = base;
    cover "rejoined at a recorded end" rejoin & rejoin_index > base;
    cover "rejoined at the first symbol of a pair" rejoin & rejoin_prefix < store_count;
    cover "rejoined with a full store" rejoin & store_count = STORE;
    cover "rejoined with a trip in flight" rejoin & trip != NoTrip;
    cover "rejoined a stopped decode"
      rejoin & allocated > rejoin_index & buffer[slot_of(allocated - 1)].kind != Normal;
    cover "store filled without a match" store_filled;
    cover "replay stopped at an end-of-block" store_stopped & replay_stop = EndOfBlock;
    cover "replay stopped at an invalid code" store_stopped & replay_stop = InvalidCode;

    -- Apply confirmation, miss, replay start and the replay outcome
    if matched then
      drop_before(skip_to);
      first := skip_to;
      confirmed := 0;
      undefine start;
      undefine truth;
      lane_phase := Decoding;
    elsif miss then
      -- The recorded symbols stay, so a rejoin can take them up.
      resume := position;
      lane_phase := Missed;
      new_count := 0;
      next_trip := NoTrip;
      issue := false;
      undefine escape;
    elsif start_replay then
      store_count := 0;
      store_safe := 0;
      replay_stop := Normal;
      compare_end := truth;
      undefine compare_middle;
      position := truth;
      lane_phase := Replaying;
      issue := false;
    elsif rejoin then
      assert (rejoin_at = start | is_recorded(rejoin_at)) & true_index(rejoin_at) <= GROUP
        "rejoin at an end that is not a recorded true end";
      drop_before(rejoin_index);
      first := rejoin_index;
      confirmed := 0;
      prefix := rejoin_prefix;
      store_count := rejoin_prefix;
      undefine store_safe;
      undefine replay_stop;
      undefine compare_end;
      undefine compare_middle;
      compare_delay := 0;
      undefine start;
      undefine truth;
      position := resume;
      undefine resume;
      lane_phase := Decoding;
      new_count := 0;
      next_trip := NoTrip;
      issue := false;
      undefine escape;
    elsif store_filled | store_stopped then
      -- drop the recorded symbols
      assert entry_count = 0 "recorded symbols dropped while being written";
      drop_before(allocated);
      allocated := base;
      stored := base;
      first := base;
      confirmed := 0;
      prefix := store_count;
      undefine store_safe;
      undefine compare_end;
      undefine compare_middle;
      compare_delay := 0;
      undefine start;
      undefine truth;
      undefine resume;
      new_count := 0;
      next_trip := NoTrip;
      if store_stopped then
        lane_phase := Done;
        issue := false;
      else
        undefine replay_stop;
        lane_phase := Decoding;
      end;
    elsif lane_phase = Replaying & compare_now then
      store_safe := store_count;
    end;

    -- Record replayed symbols in the store
    if new_count > 0 & lane_phase = Replaying then
      take := 0;
      for i: 0..1 do
        if i < new_count & take = i & replay_stop = Normal then
          if i = 1 & store_count + 1 = STORE then
            -- The first symbol took the store's last place, so the next trip decodes the second again.
            cover "pair split at the store's last place" true;
          elsif new_symbols[i].kind != Normal then
            replay_stop := new_symbols[i].kind;
          else
            take := i + 1;
          end;
        end;
      end;
      for i: 0..1 do
        if i < take then
          assert store_count + i < STORE "replay store overflowed";
          if !isundefined(store[store_count + i].old) then
            assert !store[store_count + i].old "stored symbol overwritten before the merge read it";
          end;
          store[store_count + i].identity := new_symbols[i].identity;
          store[store_count + i].old := false;
          position := new_symbols[i].ending;
        end;
      end;
      if take > 0 then
        compare_end := new_symbols[take - 1].ending;
      end;
      if take = 2 then
        compare_middle := new_symbols[0].ending;
      else
        undefine compare_middle;
      end;
      store_count := store_count + take;
      compare_delay := 2;
    end;

    -- Record symbols, ends and bit pointer
    if new_count > 0 & lane_phase != Replaying then
      assert entry_count = 0 "entry register overwritten before its write";
      entry_index := allocated;
      entry_count := new_count;
      for i: 0..1 do
        if i < new_count then
          entry[i] := new_symbols[i];
          if new_symbols[i].kind != InvalidCode then
            position := new_symbols[i].ending;
            if lane_phase = Speculating then
              ends[slot_of(allocated + i)] := new_symbols[i].ending;
            end;
          end;
          if lane_phase = Speculating & new_symbols[i].kind = Normal & allocated + i - base < RECORDED then
            recorded[allocated + i - base] := new_symbols[i].ending;
          end;
        end;
      end;
      allocated := allocated + new_count;
      if lane_phase = Speculating & new_symbols[new_count - 1].kind != Normal then
        lane_phase := Stopped;
      end;
      if lane_phase = Speculating & allocated - base >= SPECULATIVE then
        lane_phase := Stopped;
      end;
    end;

    -- Count the symbols that stand
    if lane_phase = Decoding then
      done := false;
      keep := first;
      for i: 0..SLOTS-1 do
        k := first + i;
        if !done & k < allocated then
          keep := k + 1;
          if entry_count > 0 & k >= entry_index & k < entry_index + entry_count then
            entry[k - entry_index].confirmed := true;
            kind := entry[k - entry_index].kind;
          end;
          if k < stored then
            buffer[slot_of(k)].confirmed := true;
            kind := buffer[slot_of(k)].kind;
          end;
          if kind != Normal | keep - first + prefix = GROUP then
            done := true;
          end;
        end;
      end;
      confirmed := keep - first;
      if keep < allocated then
        -- Drop what was decoded past the group end, because it used this group's table.
        for i: 0..SLOTS-1 do
          if keep + i < allocated then
            undefine ends[slot_of(keep + i)];
          end;
        end;
        if entry_count > 0 then
          if keep <= entry_index then
            undefine entry;
            undefine entry_index;
            entry_count := 0;
          elsif keep < entry_index + entry_count then
            entry_count := keep - entry_index;
            undefine entry[1];
          end;
        end;
        if stored > keep then
          stored := keep;
        end;
        cover "pair split at the group end" new_count = 2 & keep = allocated - 1;
        allocated := keep;
      end;
      if done then
        lane_phase := Done;
        next_trip := NoTrip;
        issue := false;
      end;
    end;

    if issue then
      trip := ShortDecode;
      trip_position := position;
    else
      trip := next_trip;
      if next_trip = NoTrip then
        undefine trip_position;
      end;
    end;

    -- Deliver the true end at the edge
    if deliver then
      truth := TRUE_START;
      delivered := true;
    end;

    if lane_phase = Done & merge_recorded & taken = prefix + confirmed then
      if isundefined(replay_stop) then
        assert taken = GROUP "group ended with symbols lost";
      else
        assert taken = terminal_at & replay_stop = terminal_kind "merge ended the block at the wrong symbol";
      end;
      finished := true;
    end;
    if finished then
      clear_all();
      phase := Finished;
    end;
  end;
end;

-- Properties

invariant "pointers ordered"
  phase != Running
  | (read <= allocated & stored <= allocated & base <= allocated);

invariant "merge passed a replayed symbol that a rejoin may drop"
  phase != Running | lane_phase != Replaying | !merge_started | taken <= store_safe;

cover "merge bypass"
  phase = Running & merge_started & entry_count > 0 & read >= entry_index & read < first + confirmed;

cover "half word rewritten"
  phase = Running & entry_count > 0 & stored % 2 = 1 & entry_index = stored;

cover "lane waits for a free word"
  phase = Running & trip = NoTrip & lane_phase = Decoding
  & word_of(allocated + 1) >= word_of(read) + WORDS;

cover "long code in flight at confirmation"
  phase = Running & trip = LongDecode & lane_phase = Decoding;

liveness "group completes"
  phase = Finished;
