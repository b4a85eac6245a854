import bisect
import re
import zlib
from collections import deque
from pathlib import Path

# the package is the one place the coefficient width is set
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "node_pkg.sv"
GAIN_WIDTH = int(re.search(r"GAIN_WIDTH\s*=\s*(\d+)", PACKAGE.read_text())[1])
LANES = 4
CARRIERS = 8
FRAME_WORDS = 256
LOOKAHEAD = 8
# a lookup in the cycle of word p is for word p + 9, so the header that gains lock or re-aligns and the 8 words after
# it pass unchanged
REQUEST_LEAD = LOOKAHEAD + 1
MAX_DELAY = 1023
LANE_LATENCY = 8
LOCK_FRAMES = 2
SLIP_LIMIT = 4
LOCK_TIMEOUT_WORDS = 1280
EVENT_QUEUE_DEPTH = 8
CARRIER_DEPTH = 128
CARRIER_SPACING = 8
# a carrier's read head serves at most 4 requests within 32 cycles, counted over all lanes, and beyond that its
# answers are open
HEAD_REQUESTS = 4
HEAD_WINDOW = 32
TIME_WIDTH = 24
RETURN_TIMEOUT = 1 << 20
BLOCK_ID = 0x41444E01

# nominal cycles from the accepting header on ringL_in to the lane's pending delay
EQ_LATENCY = 4

PASS, DROP, DROP_PASS, REPLACE, SUM = range(5)
IDLE, WAITING, FILLING, RUNNING = range(4)

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
UNITY_GAIN = 1 << (GAIN_WIDTH - 2)


def word_bytes(word):
    return word.to_bytes(8, "little")


def crc32_words(words, crc=0):
    for word in words:
        crc = zlib.crc32(word_bytes(word), crc)
    return crc


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


def split_sample(sample):
    return signed16(sample >> 16), signed16(sample)


def join_sample(i, q):
    return ((i & MASK16) << 16) | (q & MASK16)


def signed_gain(value):
    value &= (1 << GAIN_WIDTH) - 1
    if value >> (GAIN_WIDTH - 1):
        value -= 1 << GAIN_WIDTH
    return value


def scale(value, gain):
    shift = GAIN_WIDTH - 2
    return saturate16((value * gain + (1 << (shift - 1))) >> shift)


def scale_sample(sample, gain):
    i, q = split_sample(sample)
    return join_sample(scale(i, gain), scale(q, gain))


def sum_sample(received, inserted):
    received_i, received_q = split_sample(received)
    inserted_i, inserted_q = split_sample(inserted)
    return join_sample(saturate16(received_i + inserted_i), saturate16(received_q + inserted_q))


def frame_number(word):
    if word is None:
        return None
    valid, marker, data = word
    if not (valid and marker):
        return None
    return (data >> 16) & MASK16


class Counters:
    def __init__(self, node, names):
        self.node = node
        self.values = dict.fromkeys(names, 0)

    def count(self, name, amount=1):
        self.values[name] = min(MASK16, self.values[name] + amount)

    # a read or a write clears the count before the step of its cycle, so the events of that cycle start the new one
    def clear(self, name):
        self.values[name] = 0

    def take(self, name):
        value = self.values[name]
        self.values[name] = 0
        return value

    def __getitem__(self, name):
        return self.values[name]


class Lookup:
    def __init__(self, position, entry):
        self.position = position
        self.entry = entry
        self.answers = [None, None]


class DelayLine:
    def __init__(self, lane):
        self.lane = lane
        self.words = {}
        self.oldest = None
        self.headers = []
        self.header_set = set()
        self.events = deque()
        self.last_valid = 0
        self.last_header = None
        self.valid_out = 0
        self.delay = 0
        self.pending = None
        self.pending_since = 0
        self.filler = 0
        self.filler_valid = 1
        self.after_filler = False
        self.drain_until = None
        self.boundary = False
        self.history = [(0, 0)]

    def write(self, index, word):
        valid, marker, _ = word
        self.words[index] = word
        header = valid and marker
        change = valid != self.last_valid
        self.last_valid = valid
        if header:
            self.last_header = index
        if not (header or change):
            return
        if len(self.events) >= EVENT_QUEUE_DEPTH:
            # the event is lost, so valid stays low until every word now in the line has left
            self.lane.counters.count("QUEUE_OVERFLOWS")
            self.drain_until = index
            return
        self.events.append(index)
        if header:
            self.headers.append(index)
            self.header_set.add(index)

    def unframed(self, cycle):
        return self.last_header is None or cycle - self.last_header >= LOCK_TIMEOUT_WORDS

    def read(self, cycle):
        self.boundary = False
        if self.filler:
            self.filler -= 1
            self.after_filler = self.filler == 0
            return (self.filler_valid, 0, 0)
        index = cycle - LANE_LATENCY - self.delay
        if self.after_filler:
            # the header behind the filler ends this change, and a newer request waits for the next one
            self.after_filler = False
            self.boundary = True
        elif self.pending == self.delay:
            self.pending = None
        elif self.pending is not None and self.unframed(cycle):
            # an unframed line changes at once
            step = self.pending - self.delay
            if step > 0:
                return self.start_filler(cycle, step, self.valid_out)
            self.apply(cycle)
            index -= step
            self.boundary = True
        elif self.pending is not None and self.pending > self.delay:
            if index in self.header_set:
                return self.start_filler(cycle, self.pending - self.delay, 1)
        elif self.pending is not None:
            # a decrease lands on the first header that enters the line after the request, and the read jumps
            # onto it from the word that lies the whole step ahead of it
            step = self.delay - self.pending
            landing = bisect.bisect_left(self.headers, self.pending_since)
            if landing < len(self.headers) and self.headers[landing] - step == index:
                self.apply(cycle)
                index += step
                self.boundary = True
        return self.output(index)

    def start_filler(self, cycle, step, valid):
        self.filler = step - 1
        self.filler_valid = valid
        self.after_filler = self.filler == 0
        self.apply(cycle)
        return (valid, 0, 0)

    def request(self, delay, cycle):
        self.pending = delay
        self.pending_since = cycle

    def apply(self, cycle):
        self.delay = self.pending
        self.pending = None
        self.history.append((cycle, self.delay))

    def output(self, index):
        while self.events and self.events[0] <= index:
            self.events.popleft()
        for stale in range(index if self.oldest is None else self.oldest, index):
            self.words.pop(stale, None)
        self.oldest = index + 1
        word = self.words.pop(index, None)
        if word is None:
            # the line holds words with valid low after reset
            return (0, 0, 0) if index < 0 else None
        valid, _, data = word
        if self.drain_until is not None:
            if index <= self.drain_until:
                self.valid_out = 0
                return (0, 0, data)
            self.drain_until = None
        self.valid_out = valid
        return (valid, 1 if valid and index in self.header_set else 0, data)


class Lane:
    def __init__(self, node, number):
        self.node = node
        self.number = number
        # the slot map SRAM is not reset, and the model starts it at zero
        self.slot = [0] * FRAME_WORDS
        self.gain = [UNITY_GAIN] * CARRIERS
        self.enable = 0
        self.counters = Counters(node, ["CRC_ERRORS", "SLIPS", "LOCK_LOSSES", "LOST_INSERTS", "QUEUE_OVERFLOWS"])
        self.line = DelayLine(self)
        self.delay_write_cycle = None
        self.locked = False
        self.has_position = False
        self.position = 0
        self.run = 0
        self.misplaced = 0
        self.crc_sent = 0
        self.crc_received = 0
        self.lookups = {}
        self.requested = set()
        self.requested_before = set()
        self.drops = []
        self.requests = []
        self.frame_start = False
        self.lock_cycles = []

    # tracking

    def receive(self, cycle, word):
        valid, marker, data = word
        lookup = self.lookups.pop(cycle, None)
        locked_before = self.locked
        self.drops = []
        if not valid:
            # a word with valid low has no position, and an unlocked lane counts its frames again
            if self.locked:
                self.lose_lock(lookup)
                lookup = None
            self.has_position = False
            self.run = 0
        elif marker:
            if self.locked and self.position == FRAME_WORDS - 1:
                self.misplaced = 0
            elif self.locked:
                self.counters.count("SLIPS")
                self.misplaced += 1
                if self.misplaced == SLIP_LIMIT:
                    self.lose_lock(lookup)
                else:
                    self.realign(lookup)
                lookup = None
            elif self.has_position and self.position == FRAME_WORDS - 1:
                self.run += 1
                if self.run == LOCK_FRAMES:
                    self.locked = True
                    self.misplaced = 0
                    self.lock_cycles.append(cycle)
            else:
                self.run = 0
            self.position = 0
            self.has_position = True
            # each header moves the requested sets on, whether or not ENABLE is set, and the lookup made with it
            # belongs to the new frame
            self.requested_before = self.requested
            self.requested = set()
        elif self.has_position:
            self.position += 1
            if self.locked and self.position == LOCK_TIMEOUT_WORDS:
                self.lose_lock(lookup)
                lookup = None

        if valid and marker:
            self.line.write(cycle, (1, 1, self.header(data, locked_before)))
            return

        out = data
        if valid and lookup is not None:
            if self.locked and self.enable and lookup.position == self.position:
                out = self.act(cycle, data, lookup)
            else:
                # a lookup made for a marker that never came, or before ENABLE was cleared
                self.discard(lookup)
        if valid:
            self.crc_received = zlib.crc32(word_bytes(data), self.crc_received)
            self.crc_sent = zlib.crc32(word_bytes(out), self.crc_sent)
        self.line.write(cycle, (valid, 0, out))

    def header(self, data, locked_before):
        # regenerated even while unlocked, which leaves the CRC as received when every word passed unchanged
        # words with valid low are not covered, and the marker that gains lock is not checked
        received = data >> 32
        if locked_before and received != self.crc_received:
            self.counters.count("CRC_ERRORS")
        crc = self.crc_sent ^ received ^ self.crc_received
        self.crc_sent = 0
        self.crc_received = 0
        return (crc << 32) | (data & MASK32)

    def lose_lock(self, current):
        self.locked = False
        self.run = 0
        self.misplaced = 0
        self.counters.count("LOCK_LOSSES")
        self.flush(current)
        self.node.rearm_requested(self)

    def realign(self, current):
        self.flush(current)
        self.node.rearm_requested(self)

    def flush(self, current):
        if current is not None:
            self.discard(current)
        for lookup in self.lookups.values():
            self.discard(lookup)
        self.lookups.clear()

    def discard(self, lookup):
        # every request made counts, whatever the carrier answered
        lost = sum(1 for answer in lookup.answers if answer is not None)
        if lost:
            self.counters.count("LOST_INSERTS", lost)

    # slot map look-ahead and actions

    def look_ahead(self, cycle):
        # the lookup and its insert requests are made together, and a node may lag the requests by a fixed number of
        # cycles in every lane
        self.requests = []
        self.frame_start = False
        if not (self.locked and self.enable and self.position < FRAME_WORDS):
            return
        position = (self.position + REQUEST_LEAD) % FRAME_WORDS
        entry = self.slot[position] if position else 0
        lookup = Lookup(position, entry)
        self.lookups[cycle + REQUEST_LEAD] = lookup
        if position == 0:
            self.frame_start = True
            return
        for half in (0, 1):
            field = (entry >> (8 * half)) & 0xFF
            if field & 7 in (REPLACE, SUM):
                carrier = (field >> 3) & 7
                self.requests.append((half, carrier, lookup))
                self.requested.add(carrier)

    def act(self, cycle, data, lookup):
        out = 0
        for half in (0, 1):
            sample = (data >> (32 * half)) & MASK32
            field = (lookup.entry >> (8 * half)) & 0xFF
            action = field & 7
            carrier = (field >> 3) & 7
            if action in (DROP, DROP_PASS):
                self.drops.append((half, carrier, sample))
                self.node.drop_log.append((cycle, self.number, lookup.position))
                if action == DROP:
                    sample = 0
            elif action in (REPLACE, SUM):
                uplink, _ = lookup.answers[half]
                scaled = scale_sample(uplink, self.gain[carrier])
                received = sample
                sample = scaled if action == REPLACE else sum_sample(received, scaled)
                entry = (cycle, self.number, lookup.position, half, carrier, uplink, received, sample)
                self.node.insert_log.append(entry)
            out |= sample << (32 * half)
        return out

    # lane registers

    def write(self, offset, data):
        if offset < 0x100:
            # the model stores a slot map write at once, where a lane takes up to one frame
            self.slot[offset] = data & MASK16
        elif offset < 0x108:
            self.gain[offset - 0x100] = signed_gain(data)
        elif offset == 0x110:
            # the word of the write's cycle counts as one before ENABLE, so the 8 words after it pass
            self.enable = data & 1
        elif offset == 0x111:
            self.line.request(data & MAX_DELAY, self.node.cycle)
            self.delay_write_cycle = self.node.cycle
        elif 0x120 <= offset <= 0x124:
            self.counters.clear(list(self.counters.values)[offset - 0x120])

    def read(self, offset):
        if offset < 0x100:
            return self.slot[offset]
        if offset < 0x108:
            return self.gain[offset - 0x100] & MASK32
        if offset == 0x110:
            return self.enable
        if offset == 0x111:
            return self.line.delay
        if offset == 0x112:
            pending = self.line.pending is not None and self.line.pending != self.line.delay
            return int(self.locked) | int(pending) << 1
        if 0x120 <= offset <= 0x124:
            return self.counters.take(list(self.counters.values)[offset - 0x120])
        return 0


class Carrier:
    def __init__(self, node, number):
        self.node = node
        self.number = number
        self.state = IDLE
        self.buffer = deque()
        self.depth_field = 0
        self.armed_cycle = None
        self.reach_cycle = None
        self.running_cycle = None
        self.last_drop = None
        self.request_cycles = deque()
        self.head_breaks = []
        self.counters = Counters(node, ["UNDERRUNS", "OVERRUNS", "REARMS", "RATE_VIOLATIONS"])

    def start_depth(self):
        return min(max(self.depth_field, 1), CARRIER_DEPTH)

    def arm(self):
        self.buffer.clear()
        self.request_cycles.clear()
        self.state = WAITING
        self.armed_cycle = self.node.cycle
        self.reach_cycle = None
        self.running_cycle = None

    def rearm(self):
        self.arm()
        self.counters.count("REARMS")

    def sync(self):
        # a sample in the cycle of the pulse is still discarded
        if self.state == WAITING and self.armed_cycle < self.node.cycle:
            self.state = FILLING

    def start(self):
        if self.state == FILLING and len(self.buffer) >= self.start_depth():
            self.state = RUNNING
            self.running_cycle = self.node.cycle

    def take(self):
        if self.state != RUNNING:
            return (0, False)

        # past the rule the node's answer is open, so the request is flagged and still answered from the buffer
        cycle = self.node.cycle
        self.request_cycles.append(cycle)
        while self.request_cycles[0] <= cycle - HEAD_WINDOW:
            self.request_cycles.popleft()
        if len(self.request_cycles) > HEAD_REQUESTS:
            self.head_breaks.append(cycle)

        if not self.buffer:
            self.counters.count("UNDERRUNS")
            self.rearm()
            return (0, False)
        return (self.buffer.popleft(), True)

    def store(self, sample):
        if self.state not in (FILLING, RUNNING):
            return
        if len(self.buffer) >= CARRIER_DEPTH:
            # a full buffer re-arms in filling as in running, to keep the uplink latency fixed
            self.counters.count("OVERRUNS")
            self.rearm()
            return
        self.buffer.append(sample)
        if self.reach_cycle is None and len(self.buffer) >= self.start_depth():
            self.reach_cycle = self.node.cycle


class Equalizer:
    def __init__(self, node):
        self.node = node
        self.target = 0
        self.enable = 0
        self.phase = [None] * LANES
        self.frame = [0] * LANES
        self.sent = [0] * LANES
        self.departed = [False] * LANES
        self.returned = [0] * LANES
        self.waited = [0] * LANES
        self.round_trip = [0] * LANES
        self.result = [0] * LANES
        self.counters = [Counters(node, ["TIMEOUTS", "REJECTS"]) for _ in range(LANES)]
        self.accepts = []

    def set_enable(self, value):
        for number in range(LANES):
            if not (value >> number) & 1:
                self.phase[number] = None
            elif not (self.enable >> number) & 1:
                self.phase[number] = "leave"
        self.enable = value & 0xF

    def step(self, cycle, ring_in, ring_out):
        # after a rejection, a time-out or an unchanged result the next header to leave is measured
        # the header after the timed one, on each side, must come exactly 256 cycles later with the next number
        for number, lane in enumerate(self.node.lanes):
            phase = self.phase[number]
            if phase is None:
                continue
            header_in = frame_number(ring_in[number])
            header_out = frame_number(ring_out[number])
            following = (self.frame[number] + 1) & MASK16
            # the header that leaves with a new delay in force is the first one measured
            if lane.line.boundary:
                phase = "leave"
            if phase in ("return", "next") and not self.departed[number]:
                gap = cycle - self.sent[number]
                if header_out is not None or gap >= FRAME_WORDS:
                    self.departed[number] = gap == FRAME_WORDS and header_out == following
                    if not self.departed[number]:
                        self.counters[number].count("REJECTS")
                        self.phase[number] = "leave"
                        continue
            if phase == "leave":
                if header_out is not None:
                    self.frame[number] = header_out
                    self.sent[number] = cycle
                    self.departed[number] = False
                    phase = "return"
            elif phase == "apply":
                # a change that the lane never makes, such as one cancelled by a DELAY write, is given up after
                # three headers
                if header_out is not None:
                    self.waited[number] += 1
                    if self.waited[number] == 3:
                        phase = "leave"
            elif phase == "return":
                if cycle - self.sent[number] >= RETURN_TIMEOUT:
                    self.counters[number].count("TIMEOUTS")
                    phase = "leave"
                elif header_in == self.frame[number]:
                    self.returned[number] = cycle
                    phase = "next"
            elif phase == "next":
                gap = cycle - self.returned[number]
                if header_in is not None or gap >= FRAME_WORDS:
                    if gap == FRAME_WORDS and header_in == following:
                        phase = self.accept(number, lane, cycle)
                    else:
                        self.counters[number].count("REJECTS")
                        phase = "leave"
            self.phase[number] = phase

    def accept(self, number, lane, cycle):
        trip = (self.returned[number] - self.sent[number]) % (1 << TIME_WIDTH)
        delay = max(0, min(MAX_DELAY, self.target - trip - LANE_LATENCY))
        self.round_trip[number] = trip | 1 << 31
        self.result[number] = delay
        self.accepts.append((cycle, number, trip, delay))
        if delay == lane.line.delay:
            return "leave"
        self.node.updates.append((cycle + EQ_LATENCY, number, delay))
        self.waited[number] = 0
        return "apply"


class Node:
    def __init__(self):
        self.cycle = 0
        self.time = 0
        self.lanes = [Lane(self, number) for number in range(LANES)]
        self.carriers = [Carrier(self, number) for number in range(CARRIERS)]
        self.equalizer = Equalizer(self)
        self.counters = Counters(self, ["DROP_CONFLICTS", "INSERT_CONFLICTS"])
        self.updates = []
        self.downlink = [[] for _ in range(CARRIERS)]
        self.insert_log = []
        self.drop_log = []

    # register port

    def write(self, address, data):
        address &= 0xFFF
        data &= MASK32
        if address >= 0x800:
            self.lanes[(address - 0x800) >> 9].write(address & 0x1FF, data)
        elif address == 0x002:
            self.equalizer.target = data & 0xFFFFF
        elif address == 0x003:
            self.equalizer.set_enable(data)
        elif address == 0x004:
            self.counters.clear("DROP_CONFLICTS")
        elif address == 0x005:
            self.counters.clear("INSERT_CONFLICTS")
        elif 0x018 <= address < 0x020:
            self.equalizer.counters[address & 3].clear("TIMEOUTS" if address < 0x01C else "REJECTS")
        elif 0x020 <= address < 0x028:
            carrier = self.carriers[address & 7]
            carrier.depth_field = data & 0xFF
            if data >> 31:
                carrier.arm()
        elif 0x030 <= address < 0x050:
            names = ["UNDERRUNS", "OVERRUNS", "REARMS", "RATE_VIOLATIONS"]
            self.carriers[address & 7].counters.clear(names[(address - 0x030) >> 3])

    def read(self, address):
        address &= 0xFFF
        equalizer = self.equalizer
        if address >= 0x800:
            return self.lanes[(address - 0x800) >> 9].read(address & 0x1FF)
        if address == 0x000:
            return BLOCK_ID
        if address == 0x001:
            return self.time
        if address == 0x002:
            return equalizer.target
        if address == 0x003:
            return equalizer.enable
        if address == 0x004:
            return self.counters.take("DROP_CONFLICTS")
        if address == 0x005:
            return self.counters.take("INSERT_CONFLICTS")
        if 0x010 <= address < 0x014:
            return equalizer.round_trip[address & 3]
        if 0x014 <= address < 0x018:
            return equalizer.result[address & 3]
        if 0x018 <= address < 0x020:
            return equalizer.counters[address & 3].take("TIMEOUTS" if address < 0x01C else "REJECTS")
        if 0x020 <= address < 0x028:
            return self.carriers[address & 7].start_depth()
        if 0x028 <= address < 0x030:
            carrier = self.carriers[address & 7]
            return carrier.state | len(carrier.buffer) << 8
        if 0x030 <= address < 0x050:
            names = ["UNDERRUNS", "OVERRUNS", "REARMS", "RATE_VIOLATIONS"]
            return self.carriers[address & 7].counters.take(names[(address - 0x030) >> 3])
        return 0

    # crossbars and alignment buffer

    def rearm_requested(self, lane):
        # the carriers requested since the start of the previous frame stand for its last locked frame
        for number in sorted(lane.requested | lane.requested_before):
            if self.carriers[number].state in (FILLING, RUNNING):
                self.carriers[number].rearm()
        lane.requested = set()
        lane.requested_before = set()

    def serve_drops(self):
        samples = [None] * CARRIERS
        for lane in self.lanes:
            for _, number, sample in lane.drops:
                if samples[number] is None:
                    samples[number] = sample
                else:
                    self.counters.count("DROP_CONFLICTS")
        for number, sample in enumerate(samples):
            if sample is None:
                continue
            carrier = self.carriers[number]
            if carrier.last_drop is not None and self.cycle - carrier.last_drop < CARRIER_SPACING:
                carrier.counters.count("RATE_VIOLATIONS")
            carrier.last_drop = self.cycle
            self.downlink[number].append(sample)
        return samples

    def serve_inserts(self):
        served = set()
        for lane in self.lanes:
            for half, number, lookup in lane.requests:
                if number in served:
                    self.counters.count("INSERT_CONFLICTS")
                    lookup.answers[half] = (0, False)
                else:
                    served.add(number)
                    lookup.answers[half] = self.carriers[number].take()

        # the word-0 request of any locked lane starts a carrier at its start depth, and the other requests of that
        # cycle still find it filling
        if any(lane.frame_start for lane in self.lanes):
            for carrier in self.carriers:
                carrier.start()

    # one clk_core cycle of traffic

    def step(self, ring_in, uplink=None, frame_sync=0):
        cycle = self.cycle
        for _, number, delay in [update for update in self.updates if update[0] == cycle]:
            lane = self.lanes[number]
            if lane.delay_write_cycle != cycle:
                lane.line.request(delay, cycle)
        self.updates = [update for update in self.updates if update[0] > cycle]

        for lane, word in zip(self.lanes, ring_in):
            lane.receive(cycle, word)
        downlink = self.serve_drops()

        for lane in self.lanes:
            lane.look_ahead(cycle)
        self.serve_inserts()

        for carrier, (valid, sample) in zip(self.carriers, uplink or [(0, 0)] * CARRIERS):
            if valid:
                carrier.store(sample & MASK32)
        if frame_sync:
            for carrier in self.carriers:
                carrier.sync()

        ring_out = [lane.line.read(cycle) for lane in self.lanes]
        self.equalizer.step(cycle, ring_in, ring_out)

        self.time = (self.time + 1) & ((1 << TIME_WIDTH) - 1)
        self.cycle += 1
        return ring_out, downlink
