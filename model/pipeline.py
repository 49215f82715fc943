#!/usr/bin/env python3
import collections
import heapq
import math
import sys

import zfw_model as zfw

# FIXED TIMING
BANK_READ_LATENCY = 2          # address in t, rd_data valid in t + 2
CAPTURE_LATENCY = 1            # west port to the capture flops
ESTIMATE_BANKS = 4
WEIGHT_BANKS = 2
BEATS = 128
ANTENNAS = 32
GRAM_PASS = 36
WORD_READS = 4                 # bank words per antenna
BUDGET = 147456                # the specification's 150 us for 69 groups

# ESTIMATES, fixed later by the RTL
READ_TO_USE = BANK_READ_LATENCY + 1            # reader registers rd_data
FIRST_MAC_DELAY = WORD_READS - 1 + READ_TO_USE  # first read to first MAC of a group
STATE_LATENCY = 1              # a pulse to the control shows as a bank state next cycle
GRAM_RETIRE_LATENCY = 3        # last-antenna MAC of an entry to ret_valid
NORMALIZE_LATENCY = 3          # ret_valid of an entry to ld_valid of the same entry
EXPANSION_WRITE_LATENCY = 5    # last MAC of a weight word to its weight bank write
WEIGHT_READ_LATENCY = 3        # weight bank address to the skid buffer output
WEIGHT_FIFO_DEPTH = 4

# First phase-1 issue relative to the first cycle of the retire pass.
LOAD_OVERHEAD = GRAM_RETIRE_LATENCY + NORMALIZE_LATENCY + zfw.ENTRIES
FACTOR_CYCLES = zfw.SCHEDULE["cycles"]
COPY_CYCLES = 1


def group_interval(lanes):
    return max(1152, 2048 // lanes)


def expansion_cycles(lanes):
    return ANTENNAS * zfw.LAYERS * -(-zfw.LAYERS // lanes)


class Group:
    def __init__(self, seq, stream, start):
        self.seq = seq
        self.stream = stream
        self.start = start
        self.status = "filling"
        self.bank = None
        self.done = None
        for name in ("take", "first_mac", "retire_nominal", "retire", "release",
                     "first_load", "first_issue", "inv_ready", "exp_take", "copy",
                     "exp_first_mac", "exp_last_read", "exp_last_mac", "weight_bank",
                     "weight_done", "north_first", "north_last"):
            setattr(self, name, None)
        self.north_beats = 0
        self.stall = 0


class Pipeline:
    def __init__(self, lanes, beats, north_ready=None, interlock=True):
        self.lanes = lanes
        self.G = group_interval(lanes)
        self.exp_antenna = zfw.LAYERS * -(-zfw.LAYERS // lanes)
        self.interlock = interlock
        self.north_ready = north_ready or (lambda cycle: True)
        self.ready_edges = sorted(getattr(north_ready, "edges", []))

        # west beats by capture cycle
        self.beats = {}
        for west, beat in beats:
            cycle = west + CAPTURE_LATENCY
            assert cycle not in self.beats, "two beats in one cycle"
            self.beats[cycle] = beat
        self.first_west = min(west for west, _ in beats)

        self.actions = []
        self.wakes = []
        self.order = 0
        self.groups = []
        self.counters = collections.Counter()

        # ingress and control
        self.bank_state = ["FREE"] * ESTIMATE_BANKS
        self.free_queue = collections.deque(range(ESTIMATE_BANKS))
        self.full_queue = collections.deque()
        self.held_queue = collections.deque()
        self.ingress_state = "IDLE"
        self.ingress_group = None
        self.ingress_bank = None
        self.ingress_tag = None
        self.next_index = 0
        self.seq = 0
        self.peak_busy = 0
        self.free_since = [None] * ESTIMATE_BANKS
        self.bank_slack = math.inf

        # gram, normalize, factor
        self.gram_groups = []
        self.rf_owner = None
        self.rf_free = True
        self.retire_order = []

        # expansion and weight banks
        self.exp_last = None
        self.weight_state = ["FREE"] * WEIGHT_BANKS
        self.weight_next = 0
        self.weight_full = collections.deque()
        self.reader_bank = None
        self.reader_group = None
        self.reader_address = 0
        self.fifo = collections.deque()
        self.north = []

    # SCHEDULING
    def at(self, cycle, action):
        heapq.heappush(self.actions, (cycle, self.order, action))
        self.order += 1
        self.wake(cycle)

    def wake(self, cycle):
        heapq.heappush(self.wakes, cycle)

    def set_bank(self, bank, state):
        self.bank_state[bank] = state
        busy = sum(state != "FREE" for state in self.bank_state)
        self.peak_busy = max(self.peak_busy, busy)

    # INGRESS
    def ingress(self, t):
        group = self.ingress_group
        if self.ingress_state == "FILLING" and t == group.start + self.G:
            self.drop(group, "late")
            self.ingress_state = "DISCARD"

        beat = self.beats.get(t)
        if beat is None:
            return
        start, carrier, stream, index = beat
        if start and carrier == 0:
            self.counters["started"] += 1
            new = Group(self.seq, stream, t)
            self.seq = (self.seq + 1) % 128
            self.ingress_tag = carrier
            self.groups.append(new)
            if self.ingress_state == "FILLING":
                self.drop(group, "aborted")
            elif self.ingress_bank is None:
                if self.free_queue:
                    self.ingress_bank = self.free_queue.popleft()
                    self.set_bank(self.ingress_bank, "FILLING")
                    if self.free_since[self.ingress_bank] is not None:
                        slack = t - self.free_since[self.ingress_bank]
                        self.bank_slack = min(self.bank_slack, slack)
            if self.ingress_bank is None:
                self.drop(new, "no_bank")
                self.ingress_state = "DISCARD"
                self.ingress_group = new
                return
            new.bank = self.ingress_bank
            self.ingress_group = new
            self.ingress_state = "FILLING"
            self.next_index = 1
            self.wake(t + self.G)
            return
        if carrier != self.ingress_tag:
            return
        if self.ingress_state == "FILLING":
            self.next_index += 1
            if self.next_index == BEATS:
                group.status = "full"
                group.done = t
                bank = self.ingress_bank
                self.ingress_bank = None
                self.ingress_state = "IDLE"
                self.at(t + STATE_LATENCY, lambda: self.became_full(bank, group))
        elif self.ingress_state == "IDLE" and carrier == 0:
            self.counters["ignored"] += 1

    def drop(self, group, reason):
        group.status = "dropped"
        group.reason = reason
        self.counters["drop_" + reason] += 1

    def became_full(self, bank, group):
        self.set_bank(bank, "FULL")
        self.full_queue.append((bank, group))

    # GRAM
    def gram(self, t):
        waiting = [group for group in self.gram_groups if group.retire is None]
        for group in waiting:
            if t >= group.retire_nominal and (self.rf_free or not self.interlock):
                self.begin_retire(group, t)

        if self.full_queue and all(group.retire is not None for group in self.gram_groups):
            bank, group = self.full_queue.popleft()
            self.set_bank(bank, "GRAM")
            group.take = t
            previous = self.gram_groups[-1] if self.gram_groups else None
            first = t + FIRST_MAC_DELAY
            if previous is not None:
                first = max(first, previous.retire + GRAM_PASS)
            group.first_mac = first
            group.retire_nominal = first + (ANTENNAS - 1) * GRAM_PASS
            last_read = first + (ANTENNAS - 2) * GRAM_PASS + WORD_READS - 1
            group.release = last_read + 1
            self.at(group.release + STATE_LATENCY, lambda: self.became_held(bank, group))
            self.gram_groups.append(group)
            self.gram_groups = self.gram_groups[-2:]
            self.wake(group.retire_nominal)

    def became_held(self, bank, group):
        self.set_bank(bank, "HELD")
        self.held_queue.append((bank, group))

    def begin_retire(self, group, t):
        group.retire = t
        group.stall = t - group.retire_nominal
        self.retire_order.append(group)
        group.first_load = t + GRAM_RETIRE_LATENCY + NORMALIZE_LATENCY
        group.first_issue = t + LOAD_OVERHEAD
        group.inv_ready = group.first_issue + FACTOR_CYCLES
        self.rf_free = False
        self.at(group.first_load, lambda: self.loaded(group))
        self.wake(group.inv_ready)

    def loaded(self, group):
        # Without the interlock the model goes on as if the factor unit had a
        # register file per group, and only counts the overwrites.
        if self.rf_owner is not None:
            self.counters["overwritten"] += 1
        self.rf_owner = group

    # EXPANSION
    def expansion(self, t):
        if not self.held_queue or self.weight_state[self.weight_next] != "FREE":
            return
        bank, group = self.held_queue[0]
        if group.inv_ready is None or t < group.inv_ready:
            return
        previous = self.exp_last
        if previous is not None and t <= previous.exp_last_read:
            self.wake(previous.exp_last_read + 1)
            return
        self.held_queue.popleft()
        assert group is self.rf_owner or not self.interlock
        self.set_bank(bank, "EXPANSION")
        weight_bank = self.weight_next
        self.weight_next = (weight_bank + 1) % WEIGHT_BANKS
        self.weight_state[weight_bank] = "WRITING"
        group.weight_bank = weight_bank
        group.exp_take = t
        copy = t if previous is None else max(t, previous.exp_last_mac)
        group.copy = copy
        group.exp_first_mac = max(copy + 1, t + FIRST_MAC_DELAY)
        group.exp_last_read = group.exp_first_mac + (ANTENNAS - 2) * self.exp_antenna + WORD_READS - 1
        group.exp_last_mac = group.exp_first_mac + ANTENNAS * self.exp_antenna - 1
        group.weight_done = group.exp_last_mac + EXPANSION_WRITE_LATENCY
        self.exp_last = group
        self.at(copy + 1, lambda: self.copied(group))
        free = group.exp_last_read + 1 + STATE_LATENCY
        self.at(free, lambda: self.freed(bank, free))
        self.at(group.weight_done + 1, lambda: self.weights_full(weight_bank, group))

    def copied(self, group):
        if self.rf_owner is group:
            self.rf_owner = None
        self.rf_free = True

    def freed(self, bank, cycle):
        self.free_since[bank] = cycle
        self.set_bank(bank, "FREE")
        self.free_queue.append(bank)

    def weights_full(self, weight_bank, group):
        self.weight_state[weight_bank] = "FULL"
        self.weight_full.append((weight_bank, group))

    # NORTH
    def weight_out(self, t):
        if self.reader_bank is None and self.weight_full:
            self.reader_bank, self.reader_group = self.weight_full.popleft()
            self.reader_address = 0
            self.weight_state[self.reader_bank] = "READING"
        if self.reader_bank is not None and len(self.fifo) < WEIGHT_FIFO_DEPTH:
            self.fifo.append((t + WEIGHT_READ_LATENCY, self.reader_group, self.reader_address))
            self.reader_address += 1
            if self.reader_address == BEATS:
                bank = self.reader_bank
                self.reader_bank = None
                self.at(t + 1, lambda: self.weight_freed(bank))
        if self.fifo and self.fifo[0][0] <= t and self.north_ready(t):
            _, group, index = self.fifo.popleft()
            self.north.append((t, group.seq, index, group.stream))
            group.north_beats += 1
            if index == 0:
                group.north_first = t
            if index == BEATS - 1:
                group.north_last = t
                group.status = "sent"
                self.counters["sent"] += 1
        if self.fifo or self.reader_bank is not None:
            self.wake(t + 1)

    def weight_freed(self, bank):
        self.weight_state[bank] = "FREE"

    # RUN
    def run(self, limit=10 ** 9):
        for cycle in self.beats:
            self.wake(cycle)
        for cycle in self.ready_edges:
            self.wake(cycle)
        last = -1
        while self.wakes:
            t = heapq.heappop(self.wakes)
            if t <= last:
                continue
            assert t < limit, "pipeline did not drain"
            last = t
            while self.actions and self.actions[0][0] <= t:
                assert self.actions[0][0] == t
                heapq.heappop(self.actions)[2]()
            self.ingress(t)
            self.gram(t)
            self.expansion(t)
            self.weight_out(t)
        return self

    # CHECKS
    def inverse_checks(self):
        """(group, next group, copy cycle, next retire start) for every retire in order."""
        result = []
        for group, following in zip(self.retire_order, self.retire_order[1:]):
            result.append((group, following, group.copy, following.retire))
        return result

    def inverse_violations(self):
        return [check for check in self.inverse_checks()
                if check[2] is None or check[2] >= check[3]]

    def carrier_cycles(self):
        return self.north[-1][0] - self.first_west + 1


# STIMULUS

def spread_group(start, stream, length):
    """West cycles of one group's beats, beat 127 at start + length - 1."""
    return [(start + round(index * (length - 1) / (BEATS - 1)), (index == 0, 0, stream, index))
            for index in range(BEATS)]


def spread_groups(lanes, count, start=0):
    G = group_interval(lanes)
    beats = []
    for stream in range(count):
        beats += spread_group(start + stream * G, stream, G)
    return beats


class ReadyWindow:
    """north_ready low from low to high - 1, high otherwise."""

    def __init__(self, low, high):
        self.low, self.high = low, high
        self.edges = [low, high]

    def __call__(self, cycle):
        return not self.low <= cycle < self.high


def carrier_run(lanes, groups=69, interlock=True):
    return Pipeline(lanes, spread_groups(lanes, groups), interlock=interlock).run()


def stall_run(lanes, interlock=True, groups=20, stall_group=4):
    G = group_interval(lanes)
    reference = carrier_run(lanes, groups=stall_group + 1)
    low = reference.groups[stall_group].north_first
    ready = ReadyWindow(low, low + 3 * G)
    return Pipeline(lanes, spread_groups(lanes, groups), ready, interlock).run(), ready


def uneven_run(lanes, k, groups, burst=False, interlock=True):
    """Groups up to k take G cycles to arrive, k + 1 and k + 2 take 128 cycles.

    Without burst the starts stay G apart. With burst k + 2 starts right after
    the last beat of k + 1, and the groups after it return to the G grid.
    """
    G = group_interval(lanes)
    beats = []
    for stream in range(groups):
        start = stream * G
        length = BEATS if stream in (k + 1, k + 2) else G
        if burst and stream == k + 2:
            start = (k + 1) * G + BEATS
        beats += spread_group(start, stream, length)
    return Pipeline(lanes, beats, interlock=interlock).run()


# REPORT

def describe_schedule():
    phases = zfw.SCHEDULE["phases"]
    lines = [f"factor schedule: {FACTOR_CYCLES} cycles from the first phase-1 issue to inv_ready, "
             f"{zfw.SCHEDULE['terms']} terms"]
    for phase, (first, last) in phases.items():
        lines.append(f"  phase {phase}: issue cycles {first}..{last}")
    lines.append(f"  last result readable at {zfw.SCHEDULE['t_last'] + zfw.LAT_OP}, inv_ready at "
                 f"t_last + LAT_OP + {zfw.INV_READY_DELAY} = {FACTOR_CYCLES}")
    window = LOAD_OVERHEAD + FACTOR_CYCLES + COPY_CYCLES
    lines.append(f"retire pass start to first issue: {LOAD_OVERHEAD} cycles; "
                 f"retire start to load_ready with an immediate copy: {window} of 1152")
    return lines


def report():
    for line in describe_schedule():
        print(line)
    print()

    print("carrier_cycles, 69 groups G apart, beats spread to the arrival limit")
    for lanes in (1, 2, 3):
        run = carrier_run(lanes)
        stalls = sum(group.stall for group in run.groups)
        print(f"  LANES={lanes} G={run.G}: carrier_cycles {run.carrier_cycles()} "
              f"(budget {BUDGET}), dropped {sum(v for k, v in run.counters.items() if k.startswith('drop'))}, "
              f"inverse check violations {len(run.inverse_violations())}, interlock stall cycles {stalls}, "
              f"banks busy at most {run.peak_busy}, bank free ahead of its next start by at least {run.bank_slack}")
    print()

    print("north_ready low for three group intervals")
    for lanes in (1, 2, 3):
        for interlock in (True, False):
            run, ready = stall_run(lanes, interlock)
            dropped = [group.seq for group in run.groups if group.status == "dropped"]
            sent = [group.seq for group in run.groups if group.status == "sent"]
            violations = run.inverse_violations()
            print(f"  LANES={lanes} interlock={'on' if interlock else 'off'}: ready low "
                  f"{ready.low}..{ready.high - 1}, no-bank drops {run.counters['drop_no_bank']} "
                  f"(seq {dropped}), inverses overwritten {run.counters['overwritten']}, "
                  f"inverse check violations {len(violations)}")
            if interlock:
                print(f"    north_group sequence: {sent}")
            elif violations:
                group, following, copy, retire = violations[0]
                print(f"    first violation: seq {following.seq} starts retiring in cycle {retire}, "
                      f"seq {group.seq} is copied in cycle {copy}")
    print()

    print("LANES=1 uneven arrival, k = 4")
    for burst in (False, True):
        for interlock in (True, False):
            run = uneven_run(1, 4, 12, burst, interlock)
            dropped = sum(v for k, v in run.counters.items() if k.startswith("drop"))
            stalls = sum(group.stall for group in run.groups)
            print(f"  {'burst' if burst else 'starts G apart'}, interlock={'on' if interlock else 'off'}: "
                  f"dropped {dropped}, sent {run.counters['sent']}, interlock stall cycles {stalls}, "
                  f"inverse check violations {len(run.inverse_violations())}, "
                  f"overwritten {run.counters['overwritten']}")
    print()

    count = 5000
    print(f"LANES=1, {count} groups G apart")
    run = carrier_run(1, count)
    latency = [group.north_last - group.start for group in run.groups]
    dropped = sum(v for k, v in run.counters.items() if k.startswith("drop"))
    print(f"  sent {run.counters['sent']}, dropped {dropped}, "
          f"inverse check violations {len(run.inverse_violations())}, banks busy at most {run.peak_busy}")
    print(f"  start to last north beat: group 0 {latency[0]}, group 1 {latency[1]}, "
          f"group {count - 1} {latency[-1]}, largest {max(latency)}")


if __name__ == "__main__":
    sys.exit(report())
