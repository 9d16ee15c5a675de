# Hypericum-RB reference model

import heapq
import math
import random
from collections import deque

# Sizes
CELL_BITS = 512
WORD_BITS = 128
NUM_LANES = 4
NUM_PORTS = 8
NUM_BANKS = 4
NUM_CELLS = 1024
QUEUE_DEPTH = 128
NUM_TAGS = 64
NUM_COUNTERS = 32
MARKER_PERIOD = 4096
SLIP_LEAD = 7
LANE_ENTRIES = 8
PORT_SLOTS = 3
BEATS = CELL_BITS // WORD_BITS
WORD_MASK = (1 << WORD_BITS) - 1
FREE_MASK = (1 << 11) - 1

# Clocks and crossing bounds, ps
CORE_PERIOD = 677.9
LANE_PERIOD = 1280.0
LANE_PPM = 100.0
REG_PERIOD = 10000.0
CROSSING_MAX = 678.0
TREE_SKEW = 60.0
APERTURE = 30.0

# Fixed latencies, core cycles
ROW_TO_ADMISSION = 3
FIND_LATENCY = 2
FREE_LATENCY = 3
DESCRIPTOR_LATENCY = 2
LINK_RETURN = 3
DATA_RETURN = 8
LANE_SETTLE = 8
LANE_ZERO_DELAY = 3
COUNTER_CLEAR = 64

# Register addresses
REG_ID = 0x000
REG_STATUS = 0x001
REG_FREE_COUNT = 0x002
REG_THRESHOLD = 0x008
REG_OCCUPANCY = 0x010
REG_CLASS = 0x040
REG_COUNTER = 0x100
ID_VALUE = 0x52420100


def header(first, last, tag, valid=1):
    return (valid & 1) | (first & 1) << 1 | (last & 1) << 2 | (tag & 0x3F) << 3


def make_row(first, last, tag, serial, valid=1):
    row = header(first, last, tag, valid) | (serial & 0xFFFFFFFF) << 16
    for lane in range(1, NUM_LANES):
        row |= ((serial & 0xFFFFFFFF) | lane << 40) << (WORD_BITS * lane)
    return row


def row_fields(row):
    return row & 1, row >> 1 & 1, row >> 2 & 1, row >> 3 & 0x3F


def pair_masks():
    masks = []
    for tag in range(NUM_TAGS):
        first = tag % NUM_PORTS
        second = (first + 1 + (tag // NUM_PORTS) % (NUM_PORTS - 1)) % NUM_PORTS
        masks.append(1 << first | 1 << second)
    return masks


def counter_index(kind, index):
    offsets = {"drop": 0, "partial": 1, "high_water": 2}
    if kind in offsets:
        return 3 * index + offsets[kind]
    return 24 + 2 * index + (1 if kind == "marker_error" else 0)


class Workload:
    def __init__(self, seed=1, sizes=(1, 8), idle=0.0, tags=None, marker_offset=16, missing=()):
        self.rng = random.Random(seed)
        self.missing = set(missing)
        self.sizes = sizes
        self.idle = idle
        self.tags = list(tags) if tags is not None else list(range(NUM_TAGS))
        self.marker_offset = marker_offset
        self.rows = {}
        self.generated = 0
        self.serial = 0
        self.pending = deque()

    def _refill(self):
        if self.idle and self.rng.random() < self.idle:
            self.pending.append(0)
            return
        size = self.rng.randint(*self.sizes)
        tag = self.rng.choice(self.tags)
        for index in range(size):
            self.serial += 1
            self.pending.append(make_row(index == 0, index == size - 1, tag, self.serial))

    def row(self, index):
        while self.generated <= index:
            if not self.pending:
                self._refill()
            self.rows[self.generated] = self.pending.popleft()
            self.generated += 1
        return self.rows[index]

    def trim(self, below):
        for index in [key for key in self.rows if key < below]:
            del self.rows[index]

    def is_marker(self, word):
        return word >= self.marker_offset and (word - self.marker_offset) % MARKER_PERIOD == 0

    def row_index(self, word):
        if word <= self.marker_offset:
            return word
        return word - ((word - self.marker_offset - 1) // MARKER_PERIOD + 1)

    def lane_word(self, lane, word):
        if self.is_marker(word):
            return (lane, word) not in self.missing, 0
        return False, (self.row(self.row_index(word)) >> (WORD_BITS * lane)) & WORD_MASK


class Lane:
    def __init__(self, index, source, period, phase, pointer_delay, rng):
        self.index = index
        self.source = source
        self.period = period
        self.phase = phase
        self.pointer_delay = pointer_delay
        self.rng = rng
        self.edge = 0
        self.pointer = 0
        self.epoch = 0
        self.up = True
        self.entries = [None] * LANE_ENTRIES
        self.history = deque([(-math.inf, 0, True, 0)], maxlen=512)
        self.resets = []

    def edge_time(self, edge):
        return self.phase + edge * self.period

    def schedule_reset(self, time, cycles):
        first = max(math.ceil((time - self.phase) / self.period), self.edge)
        start = first + 2
        self.resets.append((start, start + cycles))

    def _reset_offset(self, edge):
        for start, end in self.resets:
            if start <= edge < end:
                return edge - start
        return None

    def advance(self, until):
        while self.edge_time(self.edge) < until:
            time = self.edge_time(self.edge)
            offset = self._reset_offset(self.edge)
            if offset is not None:
                if offset == 0:
                    self.up = False
                if offset == LANE_ZERO_DELAY:
                    self.pointer = 0
                    self.epoch += 1
            else:
                self.up = True
                marker, data = self.source.lane_word(self.index, self.edge)
                self.entries[self.pointer % LANE_ENTRIES] = (self.epoch, self.pointer, marker, data, time)
                self.pointer += 1
            self.history.append((time, self.pointer, self.up, self.epoch))
            self.edge += 1

    def sample(self, time):
        # Take the pointer bus as the first synchronizer flop saw it at this edge
        seen = time - self.pointer_delay + self.rng.uniform(-APERTURE / 2, APERTURE / 2)
        for when, pointer, up, epoch in reversed(self.history):
            if when <= seen:
                return pointer, up, epoch
        return self.history[0][1:]

    def writes_before(self, time):
        for when, pointer, up, epoch in reversed(self.history):
            if when < time:
                return pointer
        return self.history[0][1]


class Aligner:
    def __init__(self, lanes, slip_lead=SLIP_LEAD):
        self.lanes = lanes
        self.slip_lead = slip_lead
        self.read = [0] * NUM_LANES
        self.epoch = [0] * NUM_LANES
        self.tracking = [False] * NUM_LANES
        self.up_cycles = [0] * NUM_LANES
        self.aligned = False
        self.position = 0
        self.max_lead = [0] * NUM_LANES
        self.hunt_overflows = 0
        self.corrupt_reads = 0
        self.unsettled_reads = 0
        self.rows = 0
        self.alignments = 0

    def reset(self):
        self.tracking = [False] * NUM_LANES
        self.up_cycles = [0] * NUM_LANES
        self.aligned = False

    def _head(self, lane, now):
        entry = self.lanes[lane].entries[self.read[lane] % LANE_ENTRIES]
        if entry is None or entry[0] != self.epoch[lane] or entry[1] != self.read[lane]:
            self.corrupt_reads += 1
            return True, 0
        if entry[4] + CROSSING_MAX > now + CORE_PERIOD:
            self.unsettled_reads += 1
        return entry[2], entry[3]

    def step(self, now, events):
        for lane in self.lanes:
            lane.advance(now + CORE_PERIOD + APERTURE)

        # Follow lane status and pointers
        seen = [0] * NUM_LANES
        lost = False
        for index, lane in enumerate(self.lanes):
            pointer, up, epoch = lane.sample(now - CORE_PERIOD)
            seen[index] = pointer
            if not up:
                self.tracking[index] = False
                self.up_cycles[index] = 0
                continue
            if not self.tracking[index]:
                self.up_cycles[index] += 1
                if self.up_cycles[index] >= LANE_SETTLE:
                    self.read[index] = pointer
                    self.epoch[index] = epoch
                    self.tracking[index] = True
        if self.aligned and not all(self.tracking):
            self.aligned = False
            lost = True
        leads = [seen[i] - self.read[i] if self.tracking[i] else 0 for i in range(NUM_LANES)]
        for index in range(NUM_LANES):
            self.max_lead[index] = max(self.max_lead[index], leads[index])

        # Aligned: count slips, pop rows, check markers
        if self.aligned:
            slipped = [i for i in range(NUM_LANES) if leads[i] >= self.slip_lead]
            if slipped:
                for index in slipped:
                    events.append(("slip", index))
                    self.read[index] = seen[index]
                self.aligned = False
                return "lost"
            if not all(lead > 0 for lead in leads):
                return None
            words = [self._head(i, now) for i in range(NUM_LANES)]
            for index in range(NUM_LANES):
                self.read[index] += 1
            self.position += 1
            markers = [word[0] for word in words]
            expected = self.position == MARKER_PERIOD
            wrong = [i for i in range(NUM_LANES) if markers[i] != expected]
            if wrong:
                for index in wrong:
                    events.append(("marker_error", index))
                self.aligned = False
                return "lost"
            if expected:
                self.position = 0
                return None
            self.rows += 1
            row = 0
            for index in range(NUM_LANES):
                row |= words[index][1] << (WORD_BITS * index)
            return row

        # Hunting: drop words until every head is a marker
        for index in range(NUM_LANES):
            if self.tracking[index] and leads[index] >= self.slip_lead:
                self.read[index] = seen[index]
                leads[index] = 0
                self.hunt_overflows += 1
        heads = [None] * NUM_LANES
        for index in range(NUM_LANES):
            if self.tracking[index] and leads[index] > 0:
                heads[index] = self._head(index, now)
        if all(head is not None and head[0] for head in heads):
            for index in range(NUM_LANES):
                self.read[index] += 1
            self.aligned = True
            self.position = 0
            self.alignments += 1
            return "lost" if lost else None
        for index in range(NUM_LANES):
            if heads[index] is not None and not heads[index][0]:
                self.read[index] += 1
        return "lost" if lost else None


class Port:
    def __init__(self):
        self.queue = deque()
        self.current = None
        self.wait_until = 0
        self.slots = 0
        self.cells = deque()
        self.beat = 0
        self.out_valid = False
        self.out_data = 0
        self.out_last = False
        self.beats = []
        self.partial = []
        self.packets = []
        self.open_packet = []


class Slice:
    def __init__(self, lanes=None, ready=None, slip_lead=SLIP_LEAD, core_phase=0.0):
        self.aligner = Aligner(lanes, slip_lead) if lanes else None
        self.ready = ready or (lambda port, cycle: True)
        self.core_phase = core_phase
        self.cycle = 0
        self.reset_cycles = 0
        self.pipeline = deque()
        self._reset_core()

    # Core reset state
    def _reset_core(self):
        self.bitmap = [list(range(256)) for _ in range(NUM_BANKS)]
        self.found = [deque() for _ in range(NUM_BANKS)]
        self.free_count = NUM_CELLS
        self.free_sum = 0
        self.free_queue = [deque(), deque()]
        self.bank_turn = 0
        self.write_bank = None
        self.last_write_bank = None
        self.occ = [0] * NUM_PORTS
        self.used = [0] * NUM_PORTS
        self.link = {}
        self.data = {}
        self.open = None
        self.drops = deque()
        self.walker = None
        self.ports = [Port() for _ in range(NUM_PORTS)]
        self.turn = [0, 0]
        self.expected = [[] for _ in range(NUM_PORTS)]
        self.pipeline.clear()
        self.table = [0] * NUM_TAGS
        self.shift = [1] * NUM_PORTS
        self.counters = [0] * NUM_COUNTERS
        self.counter_high = 0
        self.allocated = set()

    def core_reset(self, cycles):
        self.reset_cycles = cycles

    @property
    def in_reset(self):
        return self.reset_cycles > 0

    def count(self, kind, index, amount=1):
        self.counters[counter_index(kind, index)] += amount

    # Free list
    def _find(self):
        for bank in range(NUM_BANKS):
            if len(self.found[bank]) < 2 and self.bitmap[bank]:
                row = heapq.heappop(self.bitmap[bank])
                self.found[bank].append((row, self.cycle + FIND_LATENCY))

    def found_valid(self):
        return [bool(self.found[b]) and self.found[b][0][1] <= self.cycle for b in range(NUM_BANKS)]

    def _allocate(self, found):
        for step in range(NUM_BANKS):
            bank = (self.bank_turn + step) % NUM_BANKS
            if found[bank]:
                row, _ = self.found[bank].popleft()
                self.bank_turn = (bank + 1) % NUM_BANKS
                self.write_bank = bank
                cell = row << 2 | bank
                assert cell not in self.allocated, "cell allocated twice"
                self.allocated.add(cell)
                return cell
        raise AssertionError("allocation without a found cell")

    def _free(self, cell):
        self.free_queue[cell & 1].append((cell, self.cycle + FREE_LATENCY))
        self.link.pop(cell, None)
        self.data.pop(cell, None)

    # Admission
    def _admit(self, row, found):
        valid, first, last, tag = row_fields(row)
        if not valid:
            return 0
        ready = any(found)
        if first:
            if self.open:
                self._abort()
            mask = self.table[tag]
            if mask == 0:
                return 0
            ports = [p for p in range(NUM_PORTS) if mask >> p & 1]
            admitted = [p for p in ports
                        if self.occ[p] < (self.free_count >> self.shift[p])
                        and self.used[p] < QUEUE_DEPTH and ready]
            if not admitted:
                for port in ports:
                    self.count("drop", port)
                return 0
            for port in ports:
                if port not in admitted:
                    self.count("partial", port)
            for port in admitted:
                self.used[port] += 1
            self.open = {"ports": admitted, "cells": [], "rows": []}
        else:
            if not self.open:
                return 0
            if not ready:
                self._abort()
                return 0
        self._store(row, found)
        if last:
            self._close()
        return 1

    def _store(self, row, found):
        cell = self._allocate(found)
        packet = self.open
        copies = len(packet["ports"])
        self.data[cell] = row
        if packet["cells"]:
            self.link[packet["cells"][-1]] = [cell, copies, 0]
        packet["cells"].append(cell)
        packet["rows"].append(row)
        for port in packet["ports"]:
            self.occ[port] += 1

    def _close(self):
        packet = self.open
        head = packet["cells"][0]
        self.link[packet["cells"][-1]] = [0, len(packet["ports"]), 1]
        for port in packet["ports"]:
            self.ports[port].queue.append((head, self.cycle + DESCRIPTOR_LATENCY))
            self.expected[port].append(list(packet["rows"]))
        self.open = None

    def _abort(self):
        packet = self.open
        for port in packet["ports"]:
            self.count("drop", port)
            self.used[port] -= 1
            self.occ[port] -= len(packet["cells"])
        self.drops.append((packet["cells"][0], packet["cells"][-1], self.cycle + 1))
        self.open = None

    # Dropped chains
    def _walk(self):
        while self.drops and self.drops[0][2] <= self.cycle:
            head, tail, _ = self.drops.popleft()
            if self.walker is None:
                self.walker = [head, tail]
            else:
                # Link the new chain behind the pending tail so that no chain is lost
                self.link[self.walker[1]] = [head, 0, 0]
                self.walker[1] = tail
        if self.walker is None:
            return None
        cell, tail = self.walker
        following = self.link.get(cell, [None])[0]
        self._free(cell)
        self.allocated.discard(cell)
        if cell == tail:
            self.walker = None
        else:
            self.walker[0] = following
        return cell & 1

    # Egress
    def _request(self, port_index):
        port = self.ports[port_index]
        if port.slots >= PORT_SLOTS or port.wait_until > self.cycle:
            return None
        if port.current is None:
            if not port.queue or port.queue[0][1] > self.cycle:
                return None
            port.current = port.queue.popleft()[0]
            self.used[port_index] -= 1
        return port.current

    def _schedule(self, blocked):
        requests = [self._request(p) for p in range(NUM_PORTS)]
        for macro in range(2):
            if macro == blocked:
                continue
            for step in range(NUM_PORTS):
                port = (self.turn[macro] + step) % NUM_PORTS
                cell = requests[port]
                if cell is None or cell & 1 != macro or (cell & 3) == self.last_write_bank:
                    continue
                self._grant(port, cell)
                self.turn[macro] = (port + 1) % NUM_PORTS
                break

    def _grant(self, port_index, cell):
        port = self.ports[port_index]
        entry = self.link[cell]
        following, count, last = entry
        self.occ[port_index] -= 1
        port.slots += 1
        port.cells.append((cell, self.data[cell], self.cycle + DATA_RETURN, last))
        port.wait_until = self.cycle + LINK_RETURN
        port.current = None if last else following
        entry[1] = count - 1
        if entry[1] == 0:
            self._free(cell)
            self.allocated.discard(cell)

    def _output(self):
        for index, port in enumerate(self.ports):
            moved = port.out_valid and self.ready(index, self.cycle)
            if moved:
                port.beats.append(self.cycle)
                port.partial.append(port.out_data)
                if len(port.partial) == BEATS:
                    row = 0
                    for beat, word in enumerate(port.partial):
                        row |= word << (WORD_BITS * beat)
                    port.open_packet.append(row)
                    port.partial = []
                    if port.out_last:
                        port.packets.append(port.open_packet)
                        port.open_packet = []
            if port.out_valid and not moved:
                continue
            if port.cells and port.cells[0][2] <= self.cycle + 1:
                cell, row, _, last = port.cells[0]
                beat = port.beat
                port.out_valid = True
                port.out_data = (row >> (WORD_BITS * beat)) & WORD_MASK
                port.out_last = beat == BEATS - 1 and bool(last)
                port.beat += 1
                if beat == BEATS - 1:
                    port.cells.popleft()
                    port.beat = 0
                    port.slots -= 1
            else:
                port.out_valid = False

    # One core cycle
    def step(self, row=None, lost=False):
        now = self.core_phase + self.cycle * CORE_PERIOD
        events = []
        item = None
        if self.aligner:
            item = self.aligner.step(now, events)
        if self.in_reset:
            self.reset_cycles -= 1
            self._reset_core()
            if self.aligner:
                self.aligner.reset()
            self.cycle += 1
            return
        for kind, lane in events:
            self.count(kind, lane)
        if item == "lost" or lost:
            self.pipeline.append((self.cycle + ROW_TO_ADMISSION, None))
        if isinstance(item, int):
            self.pipeline.append((self.cycle + ROW_TO_ADMISSION, item))
        if row is not None:
            self.pipeline.append((self.cycle + ROW_TO_ADMISSION, row))

        # Find cells, then decide admission
        self._find()
        found = self.found_valid()
        self.last_write_bank = self.write_bank
        self.write_bank = None
        taken = 0
        while self.pipeline and self.pipeline[0][0] <= self.cycle:
            _, cell_row = self.pipeline.popleft()
            if cell_row is None:
                if self.open:
                    self._abort()
                continue
            taken += self._admit(cell_row, found)
            break

        # Walk dropped chains, grant reads, move beats
        blocked = self._walk()
        self._schedule(blocked)
        self._output()

        # Return frees to the bitmaps and update the free count
        entered = 0
        for macro in range(2):
            queue = self.free_queue[macro]
            if queue and queue[0][1] <= self.cycle:
                cell, _ = queue.popleft()
                heapq.heappush(self.bitmap[cell & 3], cell >> 2)
                entered += 1
        self.free_count = self.free_count - taken + self.free_sum
        self.free_sum = entered
        for port in range(NUM_PORTS):
            high = counter_index("high_water", port)
            self.counters[high] = max(self.counters[high], self.occ[port])
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle(self):
        return (not self.pipeline and self.open is None and self.walker is None and not self.drops
                and not any(self.free_queue) and self.free_sum == 0
                and all(not p.queue and p.current is None and not p.cells and not p.out_valid
                        for p in self.ports))

    def drain(self, limit=20000):
        for _ in range(limit):
            if self.idle():
                return True
            self.step()
        return self.idle()

    def free_cells(self):
        return sum(len(b) for b in self.bitmap) + sum(len(f) for f in self.found)

    # Register port
    def reg_write(self, address, value):
        if self.in_reset:
            return True
        if REG_THRESHOLD <= address < REG_THRESHOLD + NUM_PORTS:
            self.shift[address - REG_THRESHOLD] = value & 7
            return False
        if REG_CLASS <= address < REG_CLASS + NUM_TAGS:
            self.table[address - REG_CLASS] = value & 0xFF
            return False
        return True

    def reg_read(self, address):
        if self.in_reset:
            return 0, True
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_STATUS:
            lanes = 0
            if self.aligner:
                lanes = sum(1 << i for i in range(NUM_LANES) if self.aligner.tracking[i])
                lanes |= (1 << 4) if self.aligner.aligned else 0
            return lanes, False
        if address == REG_FREE_COUNT:
            return self.free_count & FREE_MASK, False
        if REG_THRESHOLD <= address < REG_THRESHOLD + NUM_PORTS:
            return self.shift[address - REG_THRESHOLD], False
        if REG_OCCUPANCY <= address < REG_OCCUPANCY + NUM_PORTS:
            return self.occ[address - REG_OCCUPANCY] & FREE_MASK, False
        if REG_CLASS <= address < REG_CLASS + NUM_TAGS:
            return self.table[address - REG_CLASS], False
        if REG_COUNTER <= address < REG_COUNTER + 2 * NUM_COUNTERS:
            number, high = divmod(address - REG_COUNTER, 2)
            if high:
                return self.counter_high, False
            value = self.counters[number] & (2 ** 64 - 1)
            self.counter_high = value >> 32
            return value & 0xFFFFFFFF, False
        return 0, True

    def read_counter(self, kind, index):
        number = counter_index(kind, index)
        low, _ = self.reg_read(REG_COUNTER + 2 * number)
        high, _ = self.reg_read(REG_COUNTER + 2 * number + 1)
        return high << 32 | low


# Builders
def build_lanes(source, ppm=0.0, skew_ps=(0.0, 0.0, 0.0, 0.0), pointer_delays=None, seed=1):
    rng = random.Random(seed)
    period = LANE_PERIOD * (1.0 - ppm * 1e-6)
    delays = pointer_delays or [rng.uniform(100.0, CROSSING_MAX) for _ in range(NUM_LANES)]
    return [Lane(i, source, period, skew_ps[i], delays[i], rng) for i in range(NUM_LANES)]


def workload_slice(seed=1, ppm=0.0, skew_words=0.0, sizes=(1, 8), idle=0.0, ready=None,
                   core_phase=None, missing=()):
    rng = random.Random(seed + 1000)
    source = Workload(seed=seed, sizes=sizes, idle=idle, missing=missing)
    period = LANE_PERIOD * (1.0 - ppm * 1e-6)
    offsets = [rng.uniform(0.0, skew_words) for _ in range(NUM_LANES)]
    offsets[0], offsets[3] = 0.0, skew_words
    lanes = build_lanes(source, ppm, [o * period for o in offsets], seed=seed)
    phase = core_phase if core_phase is not None else rng.uniform(0.0, CORE_PERIOD)
    model = Slice(lanes, ready=ready, core_phase=phase)
    model.table = pair_masks()
    model.source = source
    return model


# Figures
def rates():
    row_rate = CORE_PERIOD / LANE_PERIOD
    writes = row_rate * (MARKER_PERIOD - 1) / MARKER_PERIOD
    return {
        "row_rate": row_rate,
        "cell_writes": writes,
        "reads": 2 * writes,
        "read_capacity": 2.0,
        "port_capacity": 1.0 / BEATS,
        "port_load": 2 * writes / NUM_PORTS,
        "egress_gbps": 2 * writes * CELL_BITS / CORE_PERIOD * 1000.0,
        "writes_at_384": 2 * row_rate,
        "reads_at_384": 4 * row_rate,
        "descriptor_rows": NUM_LANES * row_rate / 4,
        "link_loop_rate": 1.0 / LINK_RETURN,
        "slot_turnover": DATA_RETURN + BEATS - 1,
        "port_rate_three": PORT_SLOTS / (DATA_RETURN + BEATS - 1),
        "port_rate_two": 2 / (DATA_RETURN + BEATS - 1),
    }


def skew_coverage(slip_lead=SLIP_LEAD):
    fast = LANE_PERIOD * (1.0 - LANE_PPM * 1e-6)
    read_window = 2 * CORE_PERIOD + CROSSING_MAX + 2 * TREE_SKEW + APERTURE
    lag = math.floor(read_window / fast) + 1
    lead_window = CORE_PERIOD + CROSSING_MAX + 2 * TREE_SKEW + APERTURE
    trailing = math.floor(lead_window / fast) + 1
    safe = slip_lead - 1 + lag <= LANE_ENTRIES
    return {
        "lane_period_fast": fast,
        "read_window_ps": read_window,
        "lag_words": lag,
        "read_window_spare_ps": lag * fast - read_window,
        "lead_window_ps": lead_window,
        "trailing_words": trailing,
        "safe": safe,
        "largest_safe_slip_lead": LANE_ENTRIES + 1 - lag,
        "skew_words": slip_lead - 1 - trailing,
    }


def min_reset_lengths():
    lane_internal = LANE_ZERO_DELAY + 1
    ready_seen = CROSSING_MAX + 2 * REG_PERIOD + APERTURE
    request_dropped = ready_seen + REG_PERIOD
    request_seen = request_dropped + CROSSING_MAX + 2 * CORE_PERIOD + APERTURE
    core_internal = math.ceil(request_seen / CORE_PERIOD) + 1
    ack_low = CROSSING_MAX + 2 * CORE_PERIOD + APERTURE + CORE_PERIOD + CROSSING_MAX
    reg_internal = 1 + math.ceil(ack_low / REG_PERIOD)
    return {
        "lane": {"internal": lane_internal, "pin": lane_internal + 1, "specified": 16},
        "core": {"handshake_ps": request_seen, "internal": core_internal,
                 "pin": core_internal + 1, "specified": 64},
        "reg": {"ack_low_ps": ack_low, "internal": reg_internal,
                "pin": reg_internal + 1, "specified": 4},
    }


def simulate_lane_skew(skew_words, ppm=0.0, cycles=20000, seed=1, slip_lead=SLIP_LEAD,
                       pointer_delays=None):
    rng = random.Random(seed)
    source = Workload(seed=seed, sizes=(1, 4), marker_offset=rng.randrange(8, 40))
    period = LANE_PERIOD * (1.0 - ppm * 1e-6)
    offsets = [rng.uniform(0.0, skew_words) for _ in range(NUM_LANES)]
    order = list(range(NUM_LANES))
    rng.shuffle(order)
    offsets[order[0]], offsets[order[1]] = 0.0, skew_words
    lanes = build_lanes(source, ppm, [o * period for o in offsets], pointer_delays, seed=seed)
    aligner = Aligner(lanes, slip_lead)
    phase = rng.uniform(0.0, CORE_PERIOD)
    slips = [0] * NUM_LANES
    marker_errors = [0] * NUM_LANES
    for cycle in range(cycles):
        events = []
        aligner.step(phase + cycle * CORE_PERIOD, events)
        for kind, lane in events:
            (slips if kind == "slip" else marker_errors)[lane] += 1
        if cycle % 2048 == 0:
            source.trim(min(lane.edge for lane in lanes) - 64)
    return {
        "slips": sum(slips),
        "marker_errors": sum(marker_errors),
        "max_lead": max(aligner.max_lead),
        "corrupt_reads": aligner.corrupt_reads,
        "unsettled_reads": aligner.unsettled_reads,
        "rows": aligner.rows,
        "alignments": aligner.alignments,
    }


def sustained_egress_gbps(cycles=36000, start=6000, seed=7, ppm=100.0, skew_words=3.0):
    model = workload_slice(seed=seed, ppm=ppm, skew_words=skew_words)
    beats_at_start = 0
    for cycle in range(cycles):
        if cycle == start:
            beats_at_start = sum(len(p.beats) for p in model.ports)
        model.step()
        if cycle % 2048 == 0:
            model.source.trim(min(lane.edge for lane in model.aligner.lanes) - 64)
    beats = sum(len(p.beats) for p in model.ports) - beats_at_start
    gbps = beats * WORD_BITS / ((cycles - start) * CORE_PERIOD) * 1000.0
    return gbps, model


if __name__ == "__main__":
    for name, value in rates().items():
        print(f"{name:20s} {value:.4f}")
    for name, value in skew_coverage().items():
        print(f"{name:24s} {value}")
    for domain, figures in min_reset_lengths().items():
        print(domain, figures)
    gbps, model = sustained_egress_gbps()
    drops = sum(model.counters[counter_index("drop", p)] for p in range(NUM_PORTS))
    print(f"egress_gbps {gbps:.2f} drops {drops} slips {sum(model.counters[24::2])}")
