#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.node import (CARRIERS, DROP, DROP_PASS, FRAME_WORDS, GAIN_WIDTH, HEAD_REQUESTS, HEAD_WINDOW, LANES, PASS,
                        REPLACE, REQUEST_LEAD, RUNNING, SUM, Node, scale, split_sample)
from model.stream import lane_stream

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"
NOT_CHECKED = (1 << 66) - 1

CYCLES = 4096
SEED = 5
PHASES = (37, 40, 44, 47)
DELAYS = (None, 1, 1023, 142)
START_DEPTH = 32
FRAME_SYNC = (477, 2477)
UPLINK_PHASE = [2 * (carrier % 4) for carrier in range(CARRIERS)]
UPLINK_SPACING = 8

# lane 3 equalizes, and its headers come back first after 3 frames and then after 5
EQ_LANE = 3
EQ_TARGET = 3 * FRAME_WORDS + 211
EQ_NUMBERS = [0x100, 0x101, 0x102, 0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x101, 0x102]
EQ_DELAYS = [0, 142, 353, 52]
FIRST_NUMBERS = (0x0010, 0x2000, 0xFFF8)
# lane, frame, word and bit of the one received bit error
CRC_ERROR = (1, 6, 100, 17)

# coefficients in units of a 12-bit coefficient (1024 is 1.0), shifted to GAIN_WIDTH below
GAINS_12 = (
    (1024, -1024, 2047, -2048, 512, 1536, -1, 700),
    (1024, 1024, -700, 2047, -2048, 100, 1024, -1536),
    (-2048, 1, 1024, -1024, 2047, 1024, 900, -300),
    (2047, 1024, -2048, 333, 1024, -1024, 1024, 1800),
)
GAINS = tuple(tuple(gain << (GAIN_WIDTH - 12) for gain in lane) for lane in GAINS_12)

# insert requests stay clear of every word-0 request, where a carrier may enter running, and come one uplink spacing
# apart, so a carrier gets fewer requests than samples and its fill grows by 4 in a frame
INSERT_WINDOW = (48, 268)
INSERTS_PER_FRAME = (INSERT_WINDOW[1] - INSERT_WINDOW[0]) // UPLINK_SPACING + 1
DROPS_PER_FRAME = 16
DROP_SPACING = 12
# lanes that take these drops, so that words 1 and 255 drop too
EDGE_DROPS = {(1, 3): 1, (2, 3): 2}
SYNC_GUARD = 20

# smallest margins, in cycles, that the case is written with
START_MARGIN = 44
INSERT_MARGIN = 9
SYNC_MARGIN = 21
APPLY_MARGIN = 60
END_MARGIN = 59


def request_word(lane, cycle):
    return (cycle - PHASES[lane] + REQUEST_LEAD) % FRAME_WORDS


def arrival_word(lane, cycle):
    return (cycle - PHASES[lane]) % FRAME_WORDS


def place(fields, lane, word, preferred, field):
    for half in (preferred, 1 - preferred):
        if 1 <= word < FRAME_WORDS and fields[lane][word][half] is None:
            fields[lane][word][half] = field
            return half
    return None


def add_conflict(fields, lane, actions, carrier, other_lane, action):
    # the other position of the same word, or the word of other_lane that arrives in the same cycle
    for word in range(1, FRAME_WORDS):
        for half in (0, 1):
            field = fields[lane][word][half]
            if field is None or field[0] not in actions or field[1] != carrier:
                continue
            if other_lane is None:
                if fields[lane][word][1 - half] is None:
                    fields[lane][word][1 - half] = (action, carrier)
                    return
            else:
                other_word = word + PHASES[lane] - PHASES[other_lane]
                if place(fields, other_lane, other_word, half, (action, carrier)) is not None:
                    return
    raise SystemExit(f"no slot for a conflict on carrier {carrier}")


def slot_maps(rng):
    fields = [[[None, None] for _ in range(FRAME_WORDS)] for _ in range(LANES)]

    # inserts, one uplink spacing apart
    low = INSERT_WINDOW[0]
    for carrier in range(CARRIERS):
        for index in range(INSERTS_PER_FRAME):
            cycle = low + carrier + UPLINK_SPACING * index
            action = REPLACE if (index + carrier) % 3 == 0 else SUM
            for step in range(LANES):
                lane = (index + carrier + step) % LANES
                word = request_word(lane, cycle)
                if place(fields, lane, word, (index // LANES + carrier) % 2, (action, carrier)) is not None:
                    break
            else:
                raise SystemExit(f"no slot for insert {index} of carrier {carrier}")

    # drops, 12 cycles apart on every carrier, none in the last 56 cycles of a frame so the case ends without one
    for carrier in range(CARRIERS):
        for index in range(DROPS_PER_FRAME):
            cycle = 3 + 2 * carrier + DROP_SPACING * index
            action = DROP if index % 2 == 0 else DROP_PASS
            lanes = [(index + carrier + step + 1) % LANES for step in range(LANES)]
            if (carrier, index) in EDGE_DROPS:
                lanes.insert(0, EDGE_DROPS[carrier, index])
            for lane in lanes:
                if place(fields, lane, arrival_word(lane, cycle), index % 2, (action, carrier)) is not None:
                    break
            else:
                raise SystemExit(f"no slot for drop {index} of carrier {carrier}")

    # conflicts: one within a word and one across lanes, on each crossbar
    add_conflict(fields, 2, {DROP}, 3, None, DROP)
    add_conflict(fields, 1, {DROP, DROP_PASS}, 6, 3, DROP_PASS)
    add_conflict(fields, 0, {REPLACE, SUM}, 5, None, REPLACE)
    add_conflict(fields, 1, {REPLACE, SUM}, 4, 0, REPLACE)

    # the rest pass, with every pass code and random carrier and reserved bits
    maps = []
    for lane in range(LANES):
        entries = []
        for word in range(FRAME_WORDS):
            entry = 0
            for half in (0, 1):
                action, carrier = fields[lane][word][half] or (rng.choice((PASS, 5, 6, 7)), rng.randrange(CARRIERS))
                entry |= (rng.getrandbits(2) << 6 | carrier << 3 | action) << (8 * half)
            entries.append(rng.getrandbits(16) if word == 0 else entry)
        maps.append(entries)
    return maps


def uplink_samples(rng):
    extremes = (-0x8000, 0x7FFF, -0x7FFF, 0x4000)
    samples = []
    for cycle in range(CYCLES):
        row = []
        guarded = any(abs(cycle - pulse) <= SYNC_GUARD for pulse in FRAME_SYNC)
        for carrier in range(CARRIERS):
            if guarded or cycle % UPLINK_SPACING != UPLINK_PHASE[carrier]:
                row.append((0, 0))
                continue
            i, q = rng.randrange(-0x8000, 0x8000), rng.randrange(-0x8000, 0x8000)
            if rng.random() < 0.15:
                i = rng.choice(extremes)
            if rng.random() < 0.15:
                q = rng.choice(extremes)
            row.append((1, (i & 0xFFFF) << 16 | q & 0xFFFF))
        samples.append(row)
    return samples


def ring_streams(rng):
    frames = CYCLES // FRAME_WORDS + 1
    streams = []
    for lane in range(LANES):
        if lane == EQ_LANE:
            numbers = EQ_NUMBERS + [0x106 + index for index in range(frames)]
        else:
            numbers = [FIRST_NUMBERS[lane] + index for index in range(frames)]
        errors = [CRC_ERROR[1:]] if lane == CRC_ERROR[0] else []
        streams.append(lane_stream(rng, numbers, PHASES[lane], CYCLES, errors))
    return streams


def configuration(maps):
    writes = []
    for lane in range(LANES):
        base = 0x800 + 0x200 * lane
        writes.extend((base + word, entry) for word, entry in enumerate(maps[lane]))
        writes.extend((base + 0x100 + carrier, gain & ((1 << GAIN_WIDTH) - 1)) for carrier, gain in enumerate(GAINS[lane]))
        if DELAYS[lane] is not None:
            writes.append((base + 0x111, DELAYS[lane]))
    writes.extend((0x020 + carrier, 1 << 31 | START_DEPTH) for carrier in range(CARRIERS))
    writes.append((0x002, EQ_TARGET))
    writes.append((0x003, 1 << EQ_LANE))
    writes.extend((0x800 + 0x200 * lane + 0x110, 1) for lane in range(LANES))
    return writes


def simulate(writes, streams, uplink):
    node = Node()
    for address, data in writes:
        node.write(address, data)
    ring_out = []
    fill = [[] for _ in range(CARRIERS)]
    for cycle in range(CYCLES):
        ring_in = [stream[cycle] for stream in streams]
        ring_out.append(node.step(ring_in, uplink[cycle], int(cycle in FRAME_SYNC))[0])
        for carrier in node.carriers:
            if carrier.state == RUNNING:
                fill[carrier.number].append(len(carrier.buffer))
    return node, ring_out, fill


def check(node, maps, fill, uplink):
    problems = []

    def expect(condition, text):
        if not condition:
            problems.append(text)

    # lanes stay locked from the third marker on
    for lane in node.lanes:
        lock = [PHASES[lane.number] + 2 * FRAME_WORDS]
        expect(lane.lock_cycles == lock, f"lane {lane.number} locks in cycles {lane.lock_cycles}")
        for name in ("SLIPS", "LOCK_LOSSES", "LOST_INSERTS", "QUEUE_OVERFLOWS"):
            expect(lane.counters[name] == 0, f"lane {lane.number} {name} {lane.counters[name]}")
        errors = 1 if lane.number == CRC_ERROR[0] else 0
        expect(lane.counters["CRC_ERRORS"] == errors, f"lane {lane.number} CRC errors {lane.counters['CRC_ERRORS']}")

    # carriers run without a re-arm, and reach their start depth far from any word-0 request
    frame_starts = [PHASES[lane] + FRAME_WORDS * frame - REQUEST_LEAD
                    for lane in range(LANES) for frame in range(CYCLES // FRAME_WORDS + 2)]
    for carrier in node.carriers:
        number = carrier.number
        expect(carrier.state == RUNNING, f"carrier {number} state {carrier.state}")
        for name in ("UNDERRUNS", "OVERRUNS", "REARMS", "RATE_VIOLATIONS"):
            expect(carrier.counters[name] == 0, f"carrier {number} {name} {carrier.counters[name]}")
        margin = min(abs((carrier.reach_cycle or 0) - start) for start in frame_starts)
        expect(carrier.reach_cycle and margin >= START_MARGIN,
               f"carrier {number} reaches its start depth {margin} cycles from a word-0 request")
        expect(fill[number] and 4 <= min(fill[number]) and max(fill[number]) <= 120,
               f"carrier {number} fill {min(fill[number], default=0)} to {max(fill[number], default=0)}")
        expect(len(node.downlink[number]) > 100, f"carrier {number} has {len(node.downlink[number])} downlink samples")
        expect(not carrier.head_breaks, f"carrier {number} requested more than {HEAD_REQUESTS} times within "
                                        f"{HEAD_WINDOW} cycles at cycles {carrier.head_breaks[:4]}")
    last_drop = max(cycle for cycle, _, _ in node.drop_log)
    expect(CYCLES - last_drop >= END_MARGIN, f"a drop {CYCLES - last_drop} cycles before the end")
    dropped_words = {word for _, _, word in node.drop_log}
    expect({1, FRAME_WORDS - 1} <= dropped_words, "no drop on words 1 and 255")
    expect(node.counters["DROP_CONFLICTS"] > 0, "no drop conflict")
    samples = [cycle for cycle, row in enumerate(uplink) if any(valid for valid, _ in row)]
    margin = min(abs(cycle - pulse) for cycle in samples for pulse in FRAME_SYNC)
    expect(margin >= SYNC_MARGIN, f"an uplink sample {margin} cycles from a frame_sync pulse")
    expect(node.counters["INSERT_CONFLICTS"] > 0, "no insert conflict")
    requests = {cycle - REQUEST_LEAD for cycle, *_ in node.insert_log}
    margin = min(abs(request - start) for request in requests for start in frame_starts)
    expect(margin >= INSERT_MARGIN, f"an insert request {margin} cycles from a word-0 request")

    # every action code, and each of codes 1 to 4 on every carrier
    used = {(entry >> (8 * half)) & 7 for entries in maps for entry in entries[1:] for half in (0, 1)}
    expect(used == set(range(8)), f"action codes {sorted(used)}")
    for action in (DROP, DROP_PASS, REPLACE, SUM):
        carriers = {(entry >> (8 * half + 3)) & 7 for entries in maps for entry in entries[1:] for half in (0, 1)
                    if (entry >> (8 * half)) & 7 == action}
        expect(carriers == set(range(CARRIERS)), f"action {action} on carriers {sorted(carriers)}")

    # gains below zero and saturation, both in the scaling and in the sum
    scaled_saturation = sum_saturation = negative = 0
    for _, lane, _, _, carrier, uplink, received, sample in node.insert_log:
        gain = node.lanes[lane].gain[carrier]
        negative += gain < 0 and uplink != 0
        for value in split_sample(uplink):
            scaled_saturation += scale(value, gain) != (value * gain + (1 << (GAIN_WIDTH - 3))) >> (GAIN_WIDTH - 2)
        sum_saturation += split_sample(sample)[0] in (-0x8000, 0x7FFF) and received != 0
    expect(negative and scaled_saturation and sum_saturation, "no negative gain or saturation in use")

    # lane 3 takes both delay changes well ahead of the boundary that applies them
    line = node.lanes[EQ_LANE].line
    expect([delay for _, delay in line.history] == EQ_DELAYS, f"lane {EQ_LANE} delays {line.history}")
    expect(len(node.equalizer.accepts) == 2, f"accepted measurements {node.equalizer.accepts}")
    for (accepted, _, _, _), (applied, _) in zip(node.equalizer.accepts, line.history[2:]):
        expect(applied - accepted >= APPLY_MARGIN, f"delay applied {applied - accepted} cycles after its measurement")
    return problems


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def ring_value(word):
    if word is None:
        return NOT_CHECKED
    valid, marker, data = word
    return valid << 65 | marker << 64 | data


def write_case(directory, writes, streams, uplink, ring_out, node):
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        "config.hex": hex_lines([address << 32 | data for address, data in writes] + [0], 11),
        "length.hex": hex_lines([CYCLES], 8),
        "frame_sync.hex": hex_lines([int(cycle in FRAME_SYNC) for cycle in range(CYCLES)], 1),
    }
    packed = []
    for row in uplink:
        value = 0
        for carrier in reversed(range(CARRIERS)):
            valid, sample = row[carrier]
            value = value << 33 | valid << 32 | sample
        packed.append(value)
    files["uplink.hex"] = hex_lines(packed, 66)
    for lane in range(LANES):
        files[f"ring_in_{lane}.hex"] = hex_lines([ring_value(word) for word in streams[lane]], 17)
        files[f"ring_out_{lane}.hex"] = hex_lines([ring_value(row[lane]) for row in ring_out], 17)
    for carrier in range(CARRIERS):
        samples = node.downlink[carrier]
        files[f"downlink_{carrier}.hex"] = hex_lines([len(samples)] + samples, 8)
    for name, text in files.items():
        (directory / name).write_text(text)
    return sorted(files)


def generate(directory):
    rng = random.Random(SEED)
    maps = slot_maps(rng)
    streams = ring_streams(rng)
    uplink = uplink_samples(rng)
    writes = configuration(maps)
    node, ring_out, fill = simulate(writes, streams, uplink)

    problems = check(node, maps, fill, uplink)
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    if problems:
        return 1
    write_case(directory, writes, streams, uplink, ring_out, node)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    return generate(parser.parse_args().out)


if __name__ == "__main__":
    sys.exit(main())
