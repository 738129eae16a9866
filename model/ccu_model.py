#!/usr/bin/env python3
import argparse
import heapq
import os
import sys

PAD = 0xFFFFFFFF
LFSR_TAPS = 0x80200003
HIST_SAMPLES = 1024
HIST_BINS = 256
TILE_VERTICES = 4096
LANES = 4
CYCLE_TARGET = 30000


class Config:
    def __init__(self, base, count, pass1_beats, pass2_beats, seed, samples=0):
        self.base = base
        self.count = count
        self.pass1_beats = pass1_beats
        self.pass2_beats = pass2_beats
        self.seed = seed
        self.samples = samples

    # the START field, where 0 asks for the full 1,024
    @property
    def hist_samples(self):
        return self.samples or HIST_SAMPLES

    def in_tile(self, vertex):
        return (vertex >> 12) == (self.base >> 12) and (vertex & 0xFFF) < self.count

    def words(self):
        return [self.base, self.count, self.pass1_beats, self.pass2_beats, self.seed]


# file formats

def read_hex(path):
    values = []
    if not os.path.isfile(path):
        sys.exit(f"{path}: file not found")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                sys.exit(f"{path}:{number}: not a hex word: {text!r}")
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def beats_to_edges(beats):
    edges = []
    for beat in beats:
        for slot in range(4):
            edge = (beat >> (64 * slot)) & ((1 << 64) - 1)
            edges.append((edge & 0xFFFFFFFF, edge >> 32))
    return edges


def edges_to_beats(edges):
    padded = list(edges)
    while len(padded) % 4:
        padded.append((PAD, PAD))
    beats = []
    for first in range(0, len(padded), 4):
        beat = 0
        for slot in range(4):
            source, destination = padded[first + slot]
            beat |= ((destination << 32) | source) << (64 * slot)
        beats.append(beat)
    return beats


def read_case(directory, samples=None):
    words = read_hex(os.path.join(directory, "config.hex"))
    if len(words) != 5:
        sys.exit(f"{directory}/config.hex: expected 5 words, found {len(words)}")
    config = Config(*words, samples or 0)
    pass1 = read_hex(os.path.join(directory, "pass1.hex"))
    pass2 = read_hex(os.path.join(directory, "pass2.hex"))
    if len(pass1) != config.pass1_beats or len(pass2) != config.pass2_beats:
        sys.exit(f"{directory}: beat counts do not match config.hex")
    return config, beats_to_edges(pass1), beats_to_edges(pass2)


def write_case(directory, config, pass1_edges, pass2_edges):
    os.makedirs(directory, exist_ok=True)
    pass1 = edges_to_beats(pass1_edges)
    pass2 = edges_to_beats(pass2_edges)
    config.pass1_beats = len(pass1)
    config.pass2_beats = len(pass2)
    write_hex(os.path.join(directory, "config.hex"), config.words(), 8)
    write_hex(os.path.join(directory, "pass1.hex"), pass1, 64)
    write_hex(os.path.join(directory, "pass2.hex"), pass2, 64)
    result = run_job(config, beats_to_edges(pass1), beats_to_edges(pass2))
    write_hex(os.path.join(directory, "labels.hex"), result.labels, 8)
    write_hex(os.path.join(directory, "expect.hex"), result.expect(), 8)
    return result


# stream rules

def run_positions(edges):
    positions = []
    previous = None
    position = 0
    for source, _ in edges:
        position = min(position + 1, 2) if source == previous else 0
        positions.append(position)
        previous = source
    return positions


def lfsr_next(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def histogram(config, parent):
    state = config.seed or 1
    table = [None] * HIST_BINS
    collisions = 0
    dominant = None
    best = 0
    samples = 0
    while samples < config.hist_samples:
        state = lfsr_next(state)
        index = state & 0xFFF
        if index >= config.count:
            continue
        samples += 1
        root = parent[index]
        row = (root & 0xFF) ^ ((root >> 8) & 0xF)
        if table[row] is None:
            table[row] = [root, 1]
        elif table[row][0] == root:
            table[row][1] += 1
        else:
            collisions += 1
            continue
        if table[row][1] > best:
            best = table[row][1]
            dominant = root
    return dominant, collisions


# union-find state, global IDs indexed by local vertex

class Forest:
    def __init__(self, config):
        self.base = config.base
        self.parent = [config.base + index for index in range(TILE_VERTICES)]

    def root(self, vertex):
        while self.parent[vertex & 0xFFF] != vertex:
            vertex = self.parent[vertex & 0xFFF]
        return vertex

    def link(self, u, v):
        ru = self.root(u)
        rv = self.root(v)
        if ru != rv:
            self.parent[max(ru, rv) & 0xFFF] = min(ru, rv)

    def compress(self):
        self.parent = [self.root(vertex) for vertex in self.parent]


class Result:
    def __init__(self):
        self.out_of_tile = 0
        self.links = 0
        self.filtered = 0
        self.dominant = 0
        self.collisions = 0
        self.labels = []
        self.pass2_jobs = []

    def expect(self):
        return [self.out_of_tile, self.links + self.filtered, self.dominant, self.collisions]


def run_job(config, pass1, pass2):
    result = Result()
    forest = Forest(config)

    # sample
    for (u, v), position in zip(pass1, run_positions(pass1)):
        if not (config.in_tile(u) and config.in_tile(v)):
            result.out_of_tile += 1
        elif position >= 2:
            result.filtered += 1
        else:
            result.links += 1
            forest.link(u, v)

    forest.compress()
    result.dominant, result.collisions = histogram(config, forest.parent)

    # filter, with every lookup ahead of the first hook of the pass
    snapshot = list(forest.parent)
    for (u, v), position in zip(pass2, run_positions(pass2)):
        if not (config.in_tile(u) and config.in_tile(v)):
            result.out_of_tile += 1
        elif position < 2:
            result.filtered += 1
        elif snapshot[u & 0xFFF] == result.dominant:
            result.filtered += 1
        else:
            result.links += 1
            result.pass2_jobs.append((u, v))
    for u, v in result.pass2_jobs:
        forest.link(u, v)

    forest.compress()
    result.labels = forest.parent[:config.count]
    return result


def plain_labels(config, edges):
    parent = list(range(config.count))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for u, v in edges:
        if config.in_tile(u) and config.in_tile(v):
            a = find(u & 0xFFF)
            b = find(v & 0xFFF)
            if a != b:
                parent[max(a, b)] = min(a, b)
    return [config.base + find(index) for index in range(config.count)]


# cycle estimate

INIT_CYCLES = 260
PHASE_SWITCH_CYCLES = 6
STAGE_DEPTH = 64
STAGE_LATENCY = 3
JOB_CREDITS = 8
JOB_PATH = 2
CREDIT_PATH = 2
ROOT_CACHE_ENTRIES = 8
LOOKUP_LATENCY = 8
LOOKUP_TO_BANK = 3
HIST_CYCLES_PER_SAMPLE = 2
OUTPUT_LATENCY = LOOKUP_LATENCY + 1

# A local hop issues, reads, compares and issues again three cycles later. A remote
# hop crosses two registered boundaries and a switch each way, ten cycles in all.
LOCAL_HOP = 3
REQUEST_TO_SWITCH = 2
SWITCH_TO_BANK = 2
BANK_TO_RESPONSE = 3
RESPONSE_TO_SWITCH = 1
SWITCH_TO_CONTEXT = 2

READ, CAS, MIN = 0, 1, 2


def reserve(busy, earliest):
    cycle = earliest
    while cycle in busy:
        cycle += 1
    busy.add(cycle)
    return cycle


class Timing:
    def __init__(self, config, contexts):
        self.config = config
        self.contexts = contexts
        self.parent = list(range(TILE_VERTICES))
        self.dominant = None
        self.links = 0
        self.filtered = 0
        self.accesses = 0
        self.remote = 0

    # scheduler

    def start_phase(self, use_dominant):
        self.now = 0
        self.events = []
        self.sequence = 0
        self.bank_busy = {(lane, bank): set() for lane in range(LANES) for bank in range(4)}
        self.row_lock = {}
        self.write_free = {(lane, bank): 0 for lane in range(LANES) for bank in range(4)}
        self.request_out = [set() for _ in range(LANES)]
        self.request_in = [set() for _ in range(LANES)]
        self.response_out = [set() for _ in range(LANES)]
        self.response_in = [set() for _ in range(LANES)]
        self.cache = [[] for _ in range(LANES)]
        self.cache_next = [0] * LANES
        self.free = [self.contexts] * LANES
        self.queue = [[] for _ in range(LANES)]
        self.credits = [JOB_CREDITS] * LANES
        self.credit_returns = []
        self.last_write = 0
        self.use_dominant = use_dominant

    def schedule(self, cycle, task):
        self.sequence += 1
        heapq.heappush(self.events, (max(cycle, self.now), self.sequence, task))

    def spawn(self, lane, coroutine):
        self.free[lane] -= 1
        self.resume((lane, coroutine))

    def resume(self, task):
        lane, coroutine = task
        try:
            self.schedule(next(coroutine), task)
        except StopIteration:
            self.free[lane] += 1

    def run_events(self):
        while self.events and self.events[0][0] <= self.now:
            _, _, task = heapq.heappop(self.events)
            self.resume(task)

    def busy(self):
        return bool(self.events) or any(free != self.contexts for free in self.free) or any(self.queue)

    # bank and crossbar

    def bank_slot(self, owner, bank, row, earliest, operation):
        key = (owner, bank, row)
        earliest = max(earliest, self.row_lock.get(key, 0))
        if operation == READ:
            return reserve(self.bank_busy[(owner, bank)], earliest)

        # one CAS or MIN at a time in each bank, since it has one pending-write register
        slot = reserve(self.bank_busy[(owner, bank)], max(earliest, self.write_free[(owner, bank)]))
        self.row_lock[key] = slot + 2
        write = reserve(self.bank_busy[(owner, bank)], slot + 2)
        self.write_free[(owner, bank)] = write + 1
        self.last_write = max(self.last_write, write + 1)
        return slot

    def access(self, lane, vertex, operation, data=0):
        owner = vertex & 3
        bank = (vertex >> 2) & 3
        row = vertex >> 4
        self.accesses += 1
        if owner == lane:
            slot = self.bank_slot(owner, bank, row, self.now, operation)
        else:
            self.remote += 1
            leave = reserve(self.request_out[lane], self.now)
            switch = reserve(self.request_in[owner], leave + REQUEST_TO_SWITCH)
            yield switch + SWITCH_TO_BANK
            slot = self.bank_slot(owner, bank, row, self.now, operation)
        yield slot

        value = self.parent[vertex]
        success = False
        if operation == CAS and value == vertex:
            self.parent[vertex] = data
            success = True
        elif operation == MIN:
            self.parent[vertex] = min(value, data)
            return value, False

        if owner == lane:
            yield slot + LOCAL_HOP
        else:
            leave = reserve(self.response_out[owner], slot + BANK_TO_RESPONSE)
            switch = reserve(self.response_in[lane], leave + RESPONSE_TO_SWITCH)
            yield switch + SWITCH_TO_CONTEXT
        return value, success

    # finds and links

    def cached(self, lane, vertex):
        return vertex in self.cache[lane] or (self.use_dominant and vertex == self.dominant)

    def insert_root(self, lane, vertex):
        if vertex in self.cache[lane]:
            return
        entries = self.cache[lane]
        if len(entries) < ROOT_CACHE_ENTRIES:
            entries.append(vertex)
        else:
            entries[self.cache_next[lane]] = vertex
            self.cache_next[lane] = (self.cache_next[lane] + 1) % ROOT_CACHE_ENTRIES

    def find(self, lane, vertex, value=None):
        while True:
            if value is None:
                value, _ = yield from self.access(lane, vertex, READ)
            if value == vertex:
                self.insert_root(lane, vertex)
                return vertex
            if self.cached(lane, value):
                return value
            vertex = value
            value = None

    def link(self, lane, u, v):
        roots = [(yield from self.find(lane, u)), None]
        roots[1] = yield from self.find(lane, v)
        while roots[0] != roots[1]:
            high = max(roots)
            side = roots.index(high)
            value, success = yield from self.access(lane, high, CAS, min(roots))
            if success:
                return
            roots[side] = yield from self.find(lane, high, value)

    def walk(self, lane, vertex):
        root = yield from self.find(lane, vertex)
        if root != vertex:
            yield from self.access(lane, vertex, MIN, root)

    # phases

    def start_jobs(self):
        for lane in range(LANES):
            while self.free[lane] and self.queue[lane] and self.queue[lane][0][0] <= self.now:
                _, u, v = self.queue[lane].pop(0)
                self.credit_returns.append((self.now + CREDIT_PATH, lane))
                self.spawn(lane, self.link(lane, u, v))
        for cycle, lane in list(self.credit_returns):
            if cycle <= self.now:
                self.credits[lane] += 1
                self.credit_returns.remove((cycle, lane))

    def link_phase(self, edges, filtering):
        self.start_phase(filtering)
        positions = run_positions(edges)
        beats = [list(range(first, first + 4)) for first in range(0, len(edges), 4)]
        staged = []
        next_beat = 0
        run_source = None
        run_value = {}
        last_issue = 0
        lookup_busy = [set() for _ in range(LANES)]

        while next_beat < len(beats) or staged or self.busy():
            # ingest
            if next_beat < len(beats) and len(staged) < STAGE_DEPTH + LOOKUP_LATENCY:
                ready = self.now + STAGE_LATENCY
                if filtering:
                    # one lookup a cycle into each lane, issued in order
                    issue = max(ready, last_issue)
                    for index in beats[next_beat]:
                        u = edges[index][0]
                        if u != run_source and self.config.in_tile(u):
                            run_source = u
                            lane = u & 3
                            issue = reserve(lookup_busy[lane], issue)
                            local = u & 0xFFF
                            self.schedule(issue + LOOKUP_TO_BANK, ("lookup", local))
                    last_issue = issue
                    ready = issue + LOOKUP_LATENCY
                staged.append((ready, [index for index in beats[next_beat]]))
                next_beat += 1

            # dispatch, one job a cycle into each lane
            if staged and staged[0][0] <= self.now:
                used = set()
                waiting = []
                for index in staged[0][1]:
                    u, v = edges[index]
                    if not (self.config.in_tile(u) and self.config.in_tile(v)):
                        continue
                    if (positions[index] >= 2) != filtering:
                        self.filtered += 1
                        continue
                    if filtering and run_value.get(u & 0xFFF) == self.dominant:
                        self.filtered += 1
                        continue
                    lane = u & 3
                    if lane in used or self.credits[lane] == 0:
                        waiting.append(index)
                        used.add(lane)
                        continue
                    used.add(lane)
                    self.credits[lane] -= 1
                    self.links += 1
                    self.queue[lane].append((self.now + JOB_PATH, u & 0xFFF, v & 0xFFF))
                if waiting:
                    staged[0] = (staged[0][0], waiting)
                else:
                    staged.pop(0)

            self.start_jobs()
            while self.events and self.events[0][0] <= self.now:
                _, _, task = heapq.heappop(self.events)
                if task[0] == "lookup":
                    run_value[task[1]] = self.parent[task[1]]
                    self.bank_busy[(task[1] & 3, (task[1] >> 2) & 3)].add(self.now)
                else:
                    self.resume(task)
            self.now += 1
        return max(self.now, self.last_write) + PHASE_SWITCH_CYCLES

    def compress_phase(self):
        self.start_phase(False)
        walker = [lane for lane in range(LANES)]
        while any(vertex < self.config.count for vertex in walker) or self.busy():
            for lane in range(LANES):
                if walker[lane] < self.config.count and self.free[lane]:
                    self.spawn(lane, self.walk(lane, walker[lane]))
                    walker[lane] += LANES
            self.run_events()
            self.now += 1
        return max(self.now, self.last_write) + PHASE_SWITCH_CYCLES

    def histogram_phase(self):
        root_parent = [self.config.base + value for value in self.parent]
        dominant, _ = histogram(self.config, root_parent)
        self.dominant = dominant - self.config.base
        return histogram_cycles(self.config)

    def output_phase(self):
        return (self.config.count + 3) // 4 + OUTPUT_LATENCY + PHASE_SWITCH_CYCLES


def histogram_draws(config):
    state = config.seed or 1
    accepted = 0
    draws = 0
    while accepted < config.hist_samples:
        state = lfsr_next(state)
        draws += 1
        accepted += (state & 0xFFF) < config.count
    return draws


def histogram_cycles(config):
    rejected = histogram_draws(config) - config.hist_samples
    return HIST_CYCLES_PER_SAMPLE * config.hist_samples + rejected + LOOKUP_LATENCY + PHASE_SWITCH_CYCLES


PHASE_NAMES = ["INIT", "SAMPLE", "COMPRESS", "HISTOGRAM", "FILTER", "FINAL", "OUTPUT"]


def estimate_cycles(config, pass1, pass2, contexts, reference):
    timing = Timing(config, contexts)
    phases = [INIT_CYCLES + PHASE_SWITCH_CYCLES]
    phases.append(timing.link_phase(pass1, False))
    phases.append(timing.compress_phase())
    phases.append(timing.histogram_phase())
    phases.append(timing.link_phase(pass2, True))
    phases.append(timing.compress_phase())
    phases.append(timing.output_phase())

    labels = [config.base + value for value in timing.parent[:config.count]]
    if labels != reference.labels:
        sys.exit(f"cycle model at OUTSTANDING_FINDS {contexts}: labels differ from the reference model")
    if timing.links + timing.filtered != reference.links + reference.filtered:
        sys.exit(f"cycle model at OUTSTANDING_FINDS {contexts}: LINKS + FILTERED differs from the reference model")
    return phases, timing


def print_cycle_table(directory, samples=None):
    config, pass1, pass2 = read_case(directory, samples)
    reference = run_job(config, pass1, pass2)
    header = ["FINDS"] + PHASE_NAMES + ["TOTAL", "MARGIN", "REMOTE"]
    print(" ".join(f"{name:>9}" for name in header))
    smallest = None
    for contexts in range(4, 13):
        phases, timing = estimate_cycles(config, pass1, pass2, contexts, reference)
        total = sum(phases)
        margin = CYCLE_TARGET - total
        remote = f"{100 * timing.remote / max(timing.accesses, 1):.0f}%"
        print(" ".join(f"{value:>9}" for value in [contexts] + phases + [total, margin, remote]))
        if smallest is None and total <= CYCLE_TARGET:
            smallest = (contexts, total, margin)
    if smallest is None:
        print(f"no OUTSTANDING_FINDS value from 4 to 12 meets {CYCLE_TARGET} cycles")
        return False
    contexts, total, margin = smallest
    print(f"smallest OUTSTANDING_FINDS meeting {CYCLE_TARGET} cycles: {contexts} "
          f"({total} cycles, margin {margin} cycles or {100 * margin / CYCLE_TARGET:.1f}%)")
    return True


# command line

def check_case(directory):
    config, pass1, pass2 = read_case(directory)
    result = run_job(config, pass1, pass2)
    reference = plain_labels(config, pass1 + pass2)
    stored = read_hex(os.path.join(directory, "labels.hex"))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    failures = []
    if len(stored) != config.count:
        failures.append(f"labels.hex has {len(stored)} lines for {config.count} vertices")
    for index, (model, plain) in enumerate(zip(result.labels, reference)):
        if model != plain:
            failures.append(f"vertex {config.base + index:08x}: model label {model:08x}, union-find {plain:08x}")
    for index, (label, plain) in enumerate(zip(stored, reference)):
        if label != plain:
            failures.append(f"vertex {config.base + index:08x}: labels.hex {label:08x}, union-find {plain:08x}")
    if expect != result.expect():
        failures.append(f"expect.hex {[f'{x:08x}' for x in expect]}, model {[f'{x:08x}' for x in result.expect()]}")
    for line in failures[:20]:
        print(f"CHECK FAIL {directory}: {line}")
    if failures:
        print(f"CHECK FAIL {directory}: {len(failures)} mismatches")
        return False
    print(f"CHECK PASS {directory}: {config.count} labels equal a plain union-find, counts match")
    return True


def main():
    parser = argparse.ArgumentParser(description="Chard-CCU reference model")
    parser.add_argument("case", nargs="+", help="test case folder (config.hex, pass1.hex, pass2.hex)")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", action="store_true", help="compare labels.hex and expect.hex with the model and a plain union-find")
    mode.add_argument("--cycles", action="store_true", help="estimate phase cycles for each OUTSTANDING_FINDS value")
    mode.add_argument("--report", action="store_true", help="print the model's counts")
    parser.add_argument("--samples", type=int, metavar="N",
                        help="HIST_SAMPLES of the START, 0 (the default) for 1,024")
    args = parser.parse_args()
    if args.samples is not None:
        if args.check:
            parser.error("--samples changes the results, so it does not go with --check")
        if not 0 <= args.samples <= HIST_SAMPLES:
            parser.error(f"--samples takes 0 to {HIST_SAMPLES}; a START above that is rejected")

    ok = True
    for directory in args.case:
        if args.check:
            ok &= check_case(directory)
        elif args.cycles:
            ok &= print_cycle_table(directory, args.samples)
        else:
            config, pass1, pass2 = read_case(directory, args.samples)
            result = run_job(config, pass1, pass2)
            print(f"{directory}: OUT_OF_TILE {result.out_of_tile} LINKS {result.links} "
                  f"FILTERED {result.filtered} DOMINANT {result.dominant:08x} COLLISIONS {result.collisions} "
                  f"HIST_SAMPLES {config.hist_samples} HISTOGRAM {histogram_cycles(config)} cycles")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
