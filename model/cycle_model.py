# Taree cycle model

import argparse
import os
import sys
from bisect import bisect_left
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import taree_model as model

LANES = 4
RANKS_PER_CYCLE = 2
RESULT_WORDS = 32
SPECULATIVE_SYMBOLS = 64
TRIP_CYCLES = 2
OUTPUT_BYTES = 8
DEFAULT_MARGIN = 32
DEFAULT_GROUP_BITS = 192
RECENT_GROUPS = 4
LATE_GUESS_BITS = 64
REPLAY_STORE = 16
RECORDED_ENDS = 24

# a group end reaches the next lane's compare two edges after it retires, and four after a confirmation that
# finds it in the result buffer
END_TRAVEL = 2
TAIL_READ = 2

# A new start position empties the bit buffer, so the first peek comes 3 cycles later, or 4 when it lies past
# bit 44 of its word and needs a second window word. A miss restarts a cycle after it is found, or two when the
# lane peeked in the cycle of the miss.
BUFFER_REFILL = 3
SINGLE_WORD_BITS = 44
MISS_RESTART = 1

# a full replay store is compared a cycle after its last symbol retires, and the lane peeks again a cycle later
STORE_FULL_RESTART = 2

# replayed symbols reach the merge through the store count and then the merge view, a cycle later than written ones
STORE_SEES = 1

# ends beyond the recorded ones are scanned from the result buffer, two a cycle after a two-cycle start
SCAN_START = 2

# scheduler: a hand-out waits for two quiet cycles after any hand-out or group end, one in the frozen RTL
QUIET_CYCLES = 2

# merge: written counts and confirmations are seen a cycle late, reads reach the symbol queue three edges later
MERGE_SEES = 1
MERGE_STAGES = 3
QUEUE_SYMBOLS = 12

# back end: the run counter and the list's two stages hold a beat each and pass one a cycle into the packer's
# queue, whose ready is registered, and the packer spends at most eight bytes a cycle
UPSTREAM_BEATS = 3
PACKER_SLOTS = 8
PACKER_ENTRIES = 2

# cause numbers of the issue record, as the merge probe writes them
ISSUE_CAUSES = {"table": 0, "edge": 1, "half": 2, "lane": 3, "replay": 4, "long": 5, "output": 6}

# merge register to the sink taking the beat: run counter, lookahead, lookup, packer, output register, sink
BACK_END_EDGES = 6

CATEGORIES = [
    ("table", "table loads"),
    ("half", "half-filled result words"),
    ("lane", "merge waiting on a lane"),
    ("replay", "merge waiting on a replay"),
    ("long", "merge waiting on a long code"),
    ("output", "output backpressure from long runs"),
    ("edge", "block start and end latency"),
]


@dataclass
class GroupRecord:
    number: int
    selector: int
    start: int
    count: int
    guess: int = 0
    lane_start: int = 0
    ends: list = field(default_factory=list)
    values: list = field(default_factory=list)
    ready: list = field(default_factory=list)
    confirmed: bool = False
    offset: int = 0
    complete: bool = False
    replayed: bool = False
    stopped: bool = False
    words_read: int = 0
    symbols_read: int = 0
    replay_count: int = 0
    kept: int = 0
    outcome: str = ""
    confirmed_at: int = 0
    miss_waiting: bool = False
    scan_until: int = -1
    full: bool = False
    store_full_at: int = -1

    def word_end(self, index):
        """Last group symbol in the word that holds group symbol index, or in the merge's read from the store."""
        if self.replay_count and index < self.replay_count:
            end = min(index + RANKS_PER_CYCLE - 1, self.replay_count - 1)
        elif self.replay_count:
            recorded = self.kept + index - self.replay_count
            end = self.replay_count + (recorded | 1) - self.kept
        else:
            end = ((self.offset + index) | 1) - self.offset
        return min(end, self.count - 1)

    def word_span(self):
        first = self.offset // 2
        last = (self.offset + self.count - 1) // 2
        return first, last

    def words_held(self):
        if not self.confirmed:
            return (len(self.values) + 1) // 2
        first, last = self.word_span()
        written = (min(len(self.values), self.offset + self.count) + 1) // 2
        return written - first - self.words_read


@dataclass
class Lane:
    number: int
    group: GroupRecord = None
    position: int = 0
    trip_end: int = -1
    trip_symbols: list = None
    trip_long: bool = False
    resume: int = 0
    records: list = field(default_factory=list)
    ready_at: int = 0


class BlockPlan:
    """One block's true parse, group by group, and a lane decoder for its table memory."""

    def __init__(self, state, memory, body, result):
        self.state = state
        self.memory = memory
        self.bits = body + "0" * 64
        self.total_bits = len(body)
        self.result = result
        self.end_of_block = state.alphabet - 1
        self.entries = [memory.entries[table] for table in range(max(state.table_count, 1))]
        self.limits = [[memory.limits.get((table, length), (0, 0)) for length in range(9, 21)]
                       for table in range(max(state.table_count, 1))]

        # true groups from the model's decode
        symbols = result.symbols
        self.group_starts = []
        self.group_counts = []
        position = 0
        for start in range(0, len(symbols), model.GROUP_SIZE):
            chunk = symbols[start:start + model.GROUP_SIZE]
            self.group_starts.append(position)
            self.group_counts.append(len(chunk))
            position = chunk[-1].end
        self.values = [symbol.value for symbol in symbols]
        self.long_count = sum(1 for symbol in symbols if symbol.kind == "long")
        self.pair_count = sum(1 for symbol in symbols if symbol.kind == "pair")

        # bytes each symbol sends
        self.symbol_bytes = []
        digit = 0
        for value in self.values:
            if value <= model.RUNB:
                self.symbol_bytes.append((1 << digit) if value == model.RUNA else (2 << digit))
                digit += 1
            else:
                digit = 0
                self.symbol_bytes.append(0 if value == self.end_of_block else 1)

    @property
    def group_count(self):
        return len(self.group_starts)

    def trip(self, table, position):
        """One loop trip from a bit position: ([(value, end)], long code)."""
        if position >= self.total_bits:
            return None, False
        peek = int(self.bits[position:position + 8], 2)
        entry = self.entries[table][peek]
        if not entry & 1:
            return None, False
        if entry & 2:
            window = int(self.bits[position:position + 20], 2)
            for length, (limit, offset) in zip(range(9, 21), self.limits[table]):
                if limit > window:
                    slot = ((window >> (20 - length)) + offset) % model.SLOT_COUNT
                    return [(self.memory.long_symbol(slot), position + length)], True
            return None, False
        length0 = (entry >> 11) & 0xF
        value0 = (entry >> 2) & 0x1FF
        symbols = [(value0, position + length0)]
        length1 = (entry >> 24) & 0xF
        if length1 and value0 != self.end_of_block:
            symbols.append(((entry >> 15) & 0x1FF, position + length0 + length1))
        return symbols, False

    def trip_cycles(self, table, position, count):
        """Cycles to decode count symbols from a bit position."""
        cycles = 0
        decoded = 0
        while decoded < count:
            symbols, long_code = self.trip(table, position)
            cycles += TRIP_CYCLES * (2 if long_code else 1)
            decoded += len(symbols)
            position = symbols[-1][1]
        return cycles

    def load_cycles(self):
        """LIMIT and ENTRY beats and the first SELECT beat, one a cycle."""
        return 12 * self.state.table_count + self.state.entry_beats + 1


class Simulation:
    def __init__(self, plans, margin=DEFAULT_MARGIN, late_guess=False, replay_depth=REPLAY_STORE,
                 guess="recent", recorded_ends=RECORDED_ENDS, packer_slots=PACKER_SLOTS,
                 packer_entries=PACKER_ENTRIES, quiet_cycles=QUIET_CYCLES):
        self.plans = plans
        self.quiet_cycles = quiet_cycles
        self.packer_slots = packer_slots
        self.packer_entries = packer_entries
        self.guess = guess
        self.recorded_ends = recorded_ends
        self.replay_depth = replay_depth
        self.full_replays = 0
        self.margin = margin
        self.late_guess = late_guess
        self.lost = {key: 0 for key, name in CATEGORIES}
        self.trace = None
        self.issue_trace = None
        self.replay_split = {"miss or store phase": 0, "after a rejoin": 0, "after a full store": 0}
        self.replays = 0
        self.outcomes = {}
        self.groups = 0
        self.guess_errors = []
        self.first_byte = []
        self.load_cycles = 0

    def run(self):
        # the first block's PARAMS and LIST beats, then its tables
        loaded = 1 + model.LIST_BEATS + self.plans[0].load_cycles()
        self.load_cycles += loaded
        self.lost["table"] += RANKS_PER_CYCLE * loaded
        last_output = -1
        for number, plan in enumerate(self.plans):
            open_cycle = max(loaded, last_output + 1)
            front_idle, last_output, first_byte, drain = self.run_block(plan, open_cycle)
            self.first_byte.append(first_byte - open_cycle)

            # next tables load once the lanes are idle, and its body opens after the last byte
            if number + 1 < len(self.plans):
                load = self.plans[number + 1].load_cycles()
                self.load_cycles += load
                loaded = front_idle + load
                rest = max(loaded, last_output + 1) - front_idle - load
                self.lost["table"] += RANKS_PER_CYCLE * load
            else:
                rest = last_output + 1 - front_idle
            self.lost["output"] += RANKS_PER_CYCLE * min(rest, drain)
            self.lost["edge"] += RANKS_PER_CYCLE * (rest - min(rest, drain))
        self.cycles = last_output + 1
        self.symbols = sum(len(plan.values) for plan in self.plans)
        return self

    # one block

    def run_block(self, plan, open_cycle):
        lanes = [Lane(number) for number in range(LANES)]
        known = {0: 0}
        known_at = {0: open_cycle}
        end_pulses = set()
        pending_ends = []
        history = [DEFAULT_GROUP_BITS] * RECENT_GROUPS
        table_means = {}
        last_known = 0
        records = {}
        next_group = 0
        last_assign = -10
        merge_group = 0
        first_merge = None
        last_merge = None
        cycle = open_cycle
        groups = plan.group_count
        self.groups += groups
        symbol_index = 0
        in_flight = []
        queue = []
        pipe = []
        slots = []
        slots_ready = True

        def word_ready(position, now):
            return now >= open_cycle + 1 + (position + 20) // 64

        def visible(group, now):
            return group in known and known_at[group] <= now

        # cycles from a new start position to its first peek
        def refill(position):
            return BUFFER_REFILL + (1 if position % 64 > SINGLE_WORD_BITS else 0)

        def guess_start(group):
            base = known[last_known]
            if self.guess == "table":
                forward = 0
                for between in range(last_known, group):
                    selector = plan.state.selectors[between]
                    forward += table_means.get(selector, 16 * DEFAULT_GROUP_BITS) // 16
            else:
                forward = (group - last_known) * (sum(history) // RECENT_GROUPS)
            forward += LATE_GUESS_BITS if self.late_guess else 0
            return base + forward - self.margin if forward > self.margin else base

        # a lane takes a group once its end pulse is over and the merge's pop of its older group has arrived
        def ready_for_group(lane, now):
            if lane.group is not None or now < lane.ready_at:
                return False
            return len(lane.records) <= 1

        def assign(lane, group, now):
            nonlocal last_assign
            last_assign = now
            record = GroupRecord(group, plan.state.selectors[group], plan.group_starts[group],
                                 plan.group_counts[group])
            if visible(group, now):
                record.guess = known[group]
                record.outcome = "start known when handed out"
            else:
                record.guess = guess_start(group)
                self.guess_errors.append(record.guess - record.start)
            record.lane_start = record.guess
            self.event("A", group, now)
            lane.group = record
            lane.position = record.guess
            # group 0 takes its first word from the input bypass
            lane.resume = now if group == 0 else now + refill(record.guess)
            lane.records.append(record)
            records[group] = record

        def finish(lane, record, now, from_buffer=False):
            record.complete = True
            end = record.ends[record.offset + record.count - 1]
            travel = END_TRAVEL + (TAIL_READ if from_buffer else 0)
            if record.number + 1 < groups:
                publish(record.number + 1, end, now + travel)
            lane.ready_at = max(lane.ready_at, now + travel)
            lane.group = None
            lane.trip_symbols = None

        # A lane that finds its end at a rejoin or in its result buffer knows it before the end pulse, but the
        # scheduler learns the end, the table mean and the known start only at the pulse.
        def publish(group, start, at):
            length = start - plan.group_starts[group - 1]
            known[group] = start
            known_at[group] = at
            end_pulses.add(at - 1)
            pending_ends.append((at - 1, group, length))

        # the trace takes the end at its pulse, so that its events stay in cycle order
        def learn(pulse, group, length):
            nonlocal last_known
            self.event("N", group - 1, pulse)
            if group in records:
                self.event("E", group, pulse)
                self.event("R", group, len(records[group].values))
            history.append(min(length, 8191))
            del history[0]
            selector = plan.state.selectors[group - 1]
            mean = table_means.get(selector, 16 * DEFAULT_GROUP_BITS)
            table_means[selector] = mean + (16 * min(length, 8191) - mean) // 8
            last_known = group

        def confirm(lane, record, offset, now):
            if not record.outcome:
                record.outcome = "confirmed at the guess" if offset == 0 else "confirmed at a later boundary"
            self.count(record.outcome)
            self.event("C", record.number, now)
            record.confirmed = True
            record.confirmed_at = now
            record.offset = offset
            truth = plan.values[record.number * model.GROUP_SIZE:][:record.count]
            decoded = record.values[offset:offset + record.count]
            if decoded != truth[:len(decoded)]:
                raise AssertionError(f"group {record.number}: lane parse differs from the true parse")
            if len(record.values) >= offset + record.count:
                finish(lane, record, now, from_buffer=True)

        def store_busy(lane, record):
            return any(other is not record and other.replay_count for other in lane.records)

        def replay(lane, record, now, reason, store=True):
            if store_busy(lane, record):
                if not record.miss_waiting:
                    self.event("M", record.number, now)
                record.miss_waiting = True
                return
            # a peek issued in the cycle of the miss is cancelled, and the restart waits for it
            restart = now + MISS_RESTART
            if not record.miss_waiting:
                self.event("M", record.number, now)
                if lane.trip_symbols is None and not record.stopped and now >= lane.resume \
                        and len(record.values) < SPECULATIVE_SYMBOLS - 1 and word_ready(lane.position, now):
                    restart += 1
            record.miss_waiting = False
            first_peek = restart + refill(record.start)
            self.replays += 1
            if store and self.replay_depth and rejoin(lane, record, first_peek):
                self.count(reason + ", store met the parse")
                return
            self.count(reason + ", decoded again in full")
            self.full_replays += 1
            record.replay_count = min(self.replay_depth, record.count)
            record.kept = 0
            record.full = True
            record.store_full_at = None
            record.replayed = True
            record.values = []
            record.ends = []
            record.ready = []
            record.stopped = False
            record.lane_start = record.start
            lane.position = record.start
            lane.trip_end = -1
            lane.trip_symbols = None
            lane.resume = first_peek
            record.confirmed = True
            record.confirmed_at = now
            record.offset = 0

        def rejoin(lane, record, first_peek):
            """Decode again from the true start until the speculative parse is met."""
            boundaries = {record.lane_start: 0}
            for index, end in enumerate(record.ends[:self.recorded_ends]):
                boundaries[end] = index + 1
            base = record.number * model.GROUP_SIZE
            truth = plan.result.symbols[base:base + min(self.replay_depth, record.count)]
            for count, symbol in enumerate(truth, 1):
                if symbol.end in boundaries:
                    kept = boundaries[symbol.end]
                    cycles = plan.trip_cycles(record.selector, record.start, count)
                    done = first_peek + cycles + 1
                    self.event("C", record.number, done)
                    record.values = [item.value for item in truth[:count]] + record.values[kept:]
                    record.ends = [item.end for item in truth[:count]] + record.ends[kept:]
                    record.ready = [done] * count + [max(ready, done) for ready in record.ready[kept:]]
                    record.lane_start = record.start
                    record.confirmed = True
                    record.confirmed_at = done
                    record.replayed = True
                    record.offset = 0
                    record.replay_count = count
                    record.kept = kept
                    record.stopped = False
                    lane.position = record.ends[-1]
                    lane.resume = done + refill(lane.position)
                    if lane.trip_symbols is not None:
                        lane.trip_symbols = None
                    if len(record.values) >= record.count:
                        finish(lane, record, done, from_buffer=True)
                    return True
            return False

        def check(lane, now):
            record = lane.group
            if record is None or record.confirmed:
                return
            if not visible(record.number, now):
                return
            start = known[record.number]
            if start == record.lane_start:
                confirm(lane, record, 0, now)
            elif start < record.lane_start:
                replay(lane, record, now, "replay, guess late")
            else:
                index = bisect_left(record.ends, start)
                if index >= self.recorded_ends and len(record.ends) > self.recorded_ends:
                    if record.scan_until < 0:
                        record.scan_until = now + SCAN_START + (min(index, len(record.ends) - 1) - self.recorded_ends) // 2
                    if now < record.scan_until:
                        return
                if index < len(record.ends) and record.ends[index] == start:
                    confirm(lane, record, index + 1, now)
                elif record.ends and record.ends[-1] > start:
                    replay(lane, record, now, "replay, boundary missed")
                elif record.stopped or len(record.values) >= SPECULATIVE_SYMBOLS - 1:
                    replay(lane, record, now, "replay, lane stopped short", store=False)

        def lane_step(lane, now):
            record = lane.group
            if record is None:
                return

            # complete a trip in flight
            if lane.trip_symbols is not None and lane.trip_end == now:
                stored = len(record.values)
                for value, end in lane.trip_symbols:
                    record.values.append(value)
                    record.ends.append(end)
                    record.ready.append(now)
                    if not record.confirmed and value == plan.end_of_block:
                        record.stopped = True
                        break
                lane.position = record.ends[-1]
                lane.trip_symbols = None
                if record.store_full_at is None and stored < record.replay_count <= len(record.values):
                    record.store_full_at = now + 1
                    self.event("F", record.number, now + 1)
                    lane.resume = max(lane.resume, now + STORE_FULL_RESTART)
                if record.confirmed:
                    if len(record.values) >= record.offset + record.count:
                        finish(lane, record, now)
                        return
                elif visible(record.number, now):
                    # the entry retires in this cycle, and the known end is compared with it in the next
                    lane.resume = max(lane.resume, now + 1)
                    return
                elif record.stopped:
                    return

            # start the next trip
            if lane.trip_symbols is not None or record.stopped or now < lane.resume or record.miss_waiting \
                    or record.scan_until >= now:
                return
            if not record.confirmed and len(record.values) >= SPECULATIVE_SYMBOLS - 1:
                return
            held = sum(other.words_held() for other in lane.records)
            if held + 1 > RESULT_WORDS:
                if not record.confirmed and held == record.words_held():
                    record.stopped = True
                    check(lane, now)
                return
            if not word_ready(lane.position, now):
                return
            symbols, long_code = plan.trip(record.selector, lane.position)
            if symbols is None:
                record.stopped = True
                if not record.confirmed:
                    check(lane, now)
                return

            # a pair whose first symbol takes the store's last place leaves its second to the next trip
            if record.store_full_at is None and len(record.values) == record.replay_count - 1:
                symbols = symbols[:1]
            lane.trip_symbols = symbols
            lane.trip_long = long_code
            lane.trip_end = now + TRIP_CYCLES * (2 if long_code else 1)

        # the block's first symbol is taken from the lane's write data
        def seen(record, index, now):
            delay = 0 if record.number == 0 and index == 0 else MERGE_SEES
            if record.full and index < record.replay_count:
                delay += STORE_SEES
            return index < len(record.ready) and record.ready[index] + delay < now

        def open_for_merge(record, now):
            if record is not None and record.number == 0:
                return True
            return record is not None and record.confirmed and record.confirmed_at + MERGE_SEES < now

        # a group decoded again in full counts as confirmed for the next group's read once its store is full
        def pair_open(record, now):
            return record.store_full_at is not None and record.store_full_at + MERGE_SEES < now

        def first_read(record, now):
            """Symbols of a group's first read: the rest of its first word, at most R."""
            high = record.offset + record.word_end(0)
            count = 0
            while record.offset + count <= high and count < RANKS_PER_CYCLE and seen(record, record.offset + count, now):
                count += 1
            return count

        # block start: the first word reaches the bit buffers a cycle after it is accepted
        start_cycle = open_cycle + 1
        self.event("B", 0, start_cycle)
        self.event("S", 0, start_cycle)
        while True:
            # group ends reach the scheduler at their pulse
            while pending_ends and pending_ends[0][0] <= cycle:
                learn(*pending_ends.pop(0))

            # scheduler: never in the cycle of a group end, nor in the quiet cycles after a group end or a hand-out
            lane = lanes[next_group % LANES] if next_group < groups else None
            quiet = cycle - last_assign > self.quiet_cycles \
                and all(cycle - back not in end_pulses for back in range(self.quiet_cycles + 1))
            if lane is not None and cycle >= start_cycle and ready_for_group(lane, cycle) and quiet:
                assign(lane, next_group, cycle)
                next_group += 1

            # lanes
            if cycle >= start_cycle:
                for lane in lanes:
                    if lane.group is not None and lane.trip_symbols is None:
                        check(lane, cycle)
                    if lane.group is not None and (lane.group.miss_waiting or lane.group.scan_until >= cycle):
                        check(lane, cycle)
                    lane_step(lane, cycle)

            # packer: eight bytes a cycle from the head entry, and from the next one once the head is spent
            room = OUTPUT_BYTES
            for entry in range(self.packer_entries):
                if not slots:
                    break
                take = min(room, slots[0])
                slots[0] -= take
                room -= take
                if slots[0] > 0:
                    break
                slots.pop(0)

            # list to the packer's queue, and the symbol queue to the run counter, one beat a cycle each
            if pipe and slots_ready:
                slots.append(pipe.pop(0))
            slots_ready = len(slots) < self.packer_slots
            leaving = 0
            if queue and len(pipe) < UPSTREAM_BEATS:
                beat = queue[:RANKS_PER_CYCLE]
                leaving = len(beat)
                del queue[:RANKS_PER_CYCLE]
                pipe.append(sum(beat))
            while in_flight and in_flight[0][0] <= cycle:
                queue.extend(in_flight.pop(0)[1])

            # merge issues one read a cycle, in group order
            if merge_group >= groups:
                if not in_flight and not queue and not pipe and not slots:
                    break
                cycle += 1
                continue
            record = records.get(merge_group)
            issue_group = merge_group
            # the merge counts the queue as it stood at the start of the cycle, with the beat that leaves in it
            committed = leaving + len(queue) + sum(len(item[1]) for item in in_flight)
            delivered = 0
            lost_reason = None
            if committed > QUEUE_SYMBOLS - 2:
                lost_reason = "output"
            elif not open_for_merge(record, cycle):
                lost_reason = self.wait_reason(lanes, merge_group, record)
            else:
                low = record.offset + record.symbols_read
                high = record.offset + record.word_end(record.symbols_read)
                count = 0
                while low + count <= high and count < RANKS_PER_CYCLE and seen(record, low + count, cycle):
                    count += 1
                lone_first = merge_group == 0 and record.symbols_read == 0
                if count:
                    delivered = count
                    partial = count < min(high - low + 1, RANKS_PER_CYCLE)
                    record.symbols_read += delivered
                    if low + delivered > high:
                        record.words_read += 1
                    sizes = plan.symbol_bytes[symbol_index:symbol_index + delivered]
                    symbol_index += delivered
                    if first_merge is None:
                        first_merge = cycle
                    last_merge = cycle
                    if record.symbols_read == record.count:
                        lanes[merge_group % LANES].records.remove(record)
                        lanes[merge_group % LANES].ready_at = max(lanes[merge_group % LANES].ready_at, cycle + 2)
                        del records[merge_group]
                        merge_group += 1
                        self.event("S", merge_group, cycle + 1)

                        # the first symbols of the next group ride along with the last word
                        following = records.get(merge_group)
                        if RANKS_PER_CYCLE > 1 and open_for_merge(following, cycle) and pair_open(following, cycle) \
                                and committed <= QUEUE_SYMBOLS - 4:
                            extra = first_read(following, cycle)
                            if extra and (not following.complete or following.count > extra):
                                following.symbols_read += extra
                                if following.offset + extra > following.offset + following.word_end(0):
                                    following.words_read += 1
                                sizes = sizes + plan.symbol_bytes[symbol_index:symbol_index + extra]
                                symbol_index += extra
                                delivered += extra
                    in_flight.append((cycle + MERGE_STAGES, sizes))
                    # the merge probe charges a short read from the store to half-filled words, even while the store fills
                    from_store = record.replay_count and low < record.replay_count
                    if delivered < RANKS_PER_CYCLE:
                        lost_reason = "lane" if partial and not lone_first and not from_store else "half"
                    elif delivered > RANKS_PER_CYCLE:
                        lost_reason = "half"
                else:
                    lost_reason = self.wait_reason(lanes, merge_group, record)
            if first_merge is None:
                lost_reason = "edge"
            if self.issue_trace is not None and first_merge is not None:
                cause = ISSUE_CAUSES[lost_reason or "half"]
                self.issue_trace.write(f"{cycle} {issue_group} {delivered} {cause}\n")
            if lost_reason is not None:
                self.lost[lost_reason] += RANKS_PER_CYCLE - delivered
            if lost_reason == "replay":
                self.replay_split[self.replay_phase(record, cycle)] += RANKS_PER_CYCLE - delivered
            cycle += 1

        # output register to the sink
        last_output = cycle + 1
        first_byte = first_merge + BACK_END_EDGES
        return last_merge + 1, last_output, first_byte, 0

    def event(self, kind, group, cycle):
        if self.trace is not None:
            self.trace.write(f"{kind} {group} {cycle}\n")

    def count(self, outcome):
        self.outcomes[outcome] = self.outcomes.get(outcome, 0) + 1

    def replay_phase(self, record, now):
        if record is None or record.miss_waiting:
            return "miss or store phase"
        if record.full:
            filled = record.replay_count == 0 or (len(record.ready) >= record.replay_count
                                                  and record.ready[record.replay_count - 1] < now)
            return "after a full store" if filled else "miss or store phase"
        return "after a rejoin" if now > record.confirmed_at else "miss or store phase"

    def wait_reason(self, lanes, group, record):
        lane = lanes[group % LANES]
        if record is not None and (record.replayed or record.miss_waiting):
            return "replay"
        if lane.group is record and lane.trip_symbols is not None and lane.trip_long:
            return "long"
        return "lane"

    # report

    def report(self, write=print):
        total_slots = RANKS_PER_CYCLE * self.cycles
        write(f"symbols: {self.symbols}")
        write(f"cycles: {self.cycles}")
        write(f"symbols per cycle: {self.symbols / self.cycles:.3f} "
              f"({100 * self.symbols / total_slots:.1f}% of {RANKS_PER_CYCLE})")
        write(f"table-load cycles: {self.load_cycles}")
        write(f"groups: {self.groups}, replays: {self.replays} ({100 * self.replays / self.groups:.1f}%), "
              f"decoded again in full: {self.full_replays} ({100 * self.full_replays / self.groups:.1f}%)")
        for outcome in sorted(self.outcomes):
            write(f"  {outcome:46s} {self.outcomes[outcome]:7d}")
        if self.guess_errors:
            mean = sum(self.guess_errors) / len(self.guess_errors)
            spread = (sum((error - mean) ** 2 for error in self.guess_errors) / len(self.guess_errors)) ** 0.5
            write(f"guess minus true start: mean {mean:.1f} bits, deviation {spread:.1f} bits")
        write("lost cycles:")
        lost_total = sum(self.lost.values())
        accounted = self.symbols + lost_total
        for key, name in CATEGORIES:
            write(f"  {name:46s} {100 * self.lost[key] / total_slots:6.2f}%")
        for phase, slots in self.replay_split.items():
            write(f"    replay wait, {phase:34s} {100 * slots / total_slots:6.2f}%")
        if accounted != total_slots:
            write(f"  unaccounted slots: {total_slots - accounted}")
        write("first-byte cycles: " + " ".join(str(value) for value in self.first_byte))


def plans_from_streams(beats, words):
    states = model.parse_table_stream(beats)
    bodies = model.split_words(words)
    plans = []
    for (state, memory), body in zip(states, bodies):
        result = model.run_block(state, memory, body)
        plans.append(BlockPlan(state, memory, body, result))
    return plans


def predict(beats, words, margin=DEFAULT_MARGIN, late_guess=False, replay_depth=REPLAY_STORE, guess="table",
            recorded_ends=RECORDED_ENDS, packer_slots=PACKER_SLOTS, packer_entries=PACKER_ENTRIES):
    return Simulation(plans_from_streams(beats, words), margin, late_guess, replay_depth, guess, recorded_ends,
                      packer_slots, packer_entries).run()


def read_case(directory):
    tbl = model.read_hex(os.path.join(directory, "tbl.hex"))
    cmp = model.read_hex(os.path.join(directory, "cmp.hex"))
    beats = [(value >> 64, value & (2**64 - 1)) for value in tbl]
    words = [(value >> 64, value & (2**64 - 1)) for value in cmp]
    return beats, words


def main():
    parser = argparse.ArgumentParser(description="Taree cycle model")
    parser.add_argument("cases", nargs="+", help="case directories")
    parser.add_argument("--margin", type=int, default=DEFAULT_MARGIN)
    parser.add_argument("--late-guess", action="store_true")
    parser.add_argument("--replay-depth", type=int, default=REPLAY_STORE,
                        help="replay store depth in symbols, 0 to decode every missed group again in full")
    parser.add_argument("--recorded-ends", type=int, default=RECORDED_ENDS,
                        help="recorded ends held in flops for the compare")
    parser.add_argument("--packer-slots", type=int, default=PACKER_SLOTS,
                        help="entries in the packer's queue")
    parser.add_argument("--packer-entries", type=int, choices=[1, 2], default=PACKER_ENTRIES,
                        help="entries that the packer may spend in one cycle")
    parser.add_argument("--quiet-cycles", type=int, default=QUIET_CYCLES,
                        help="cycles without a hand-out after a hand-out or a group end")
    parser.add_argument("--trace", help="write group events to this file")
    parser.add_argument("--issue-trace", help="write each cycle's merge issue and its cause to this file")
    parser.add_argument("--guess", choices=["recent", "table"], default="table",
                        help="guess from the mean of recent groups, or from a running mean per table")
    arguments = parser.parse_args()
    for directory in arguments.cases:
        print(f"case {directory}")
        beats, words = read_case(directory)
        simulation = Simulation(plans_from_streams(beats, words), arguments.margin, arguments.late_guess,
                                arguments.replay_depth, arguments.guess, arguments.recorded_ends,
                                arguments.packer_slots, arguments.packer_entries, arguments.quiet_cycles)
        if arguments.trace:
            simulation.trace = open(arguments.trace, "w")
        if arguments.issue_trace:
            simulation.issue_trace = open(arguments.issue_trace, "w")
        simulation.run()
        simulation.report(lambda line: print("  " + line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
