import random
import zlib

import pytest

from model import make_cases
from model.node import (DROP, GAIN_WIDTH, DROP_PASS, FILLING, FRAME_WORDS, IDLE, MASK32, REPLACE, REQUEST_LEAD,
                        RETURN_TIMEOUT, RUNNING, SUM, WAITING, Equalizer, Node, crc32_words, join_sample, scale,
                        scale_sample, sum_sample)
from model.stream import lane_stream, run

LEAD = 10
GAIN = 0x100
ENABLE = 0x110
DELAY = 0x111
STATUS = 0x112
CRC_ERRORS = 0x120
SLIPS = 0x121
LOCK_LOSSES = 0x122
LOST_INSERTS = 0x123
QUEUE_OVERFLOWS = 0x124
EQ_TARGET = 0x002
EQ_ENABLE = 0x003
DROP_CONFLICTS = 0x004
INSERT_CONFLICTS = 0x005
EQ_ROUND_TRIP = 0x010
EQ_RESULT = 0x014
EQ_REJECTS = 0x01C
CARRIER_CONFIG = 0x020
CARRIER_STATUS = 0x028
UNDERRUNS = 0x030
REARMS = 0x040

FILLER = (1, 0, 0)
BEFORE_TRAFFIC = (0, 0, 0)


def lane_address(lane, offset):
    return 0x800 + 0x200 * lane + offset


def frames(count, seed=1, lead=LEAD, numbers=None, errors=()):
    numbers = list(numbers if numbers is not None else range(count))
    return lane_stream(random.Random(seed), numbers, lead, lead + FRAME_WORDS * len(numbers), errors)


def marker_cycle(frame, lead=LEAD):
    return lead + FRAME_WORDS * frame


def fill_map(node, lane, words, entry):
    for word in words:
        node.write(lane_address(lane, word), entry)


def field(action, carrier):
    return carrier << 3 | action


def drops_of(rows, carrier):
    return [(cycle, row[1][carrier]) for cycle, row in enumerate(rows) if row[1][carrier] is not None]


def lane_out(rows, lane=0):
    return [row[0][lane] for row in rows]


def output_headers(rows, lane=0):
    return [(cycle, word) for cycle, word in enumerate(lane_out(rows, lane)) if word and word[0] and word[1]]


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def periodic_uplink(carrier, spacing, phase=4):
    def samples(cycle):
        row = [(0, 0)] * 8
        if cycle % spacing == phase:
            number = cycle // spacing + 1
            row[carrier] = (1, join_sample(number, -number))
        return row
    return samples


def sample_number(sample):
    return sample >> 16


# framing and CRC

def test_crc_of_frame_is_zlib_of_little_endian_words():
    rng = random.Random(3)
    words = [rng.getrandbits(64) for _ in range(FRAME_WORDS - 1)]
    data = b"".join(word.to_bytes(8, "little") for word in words)
    assert crc32_words(words) == zlib.crc32(data) == bitwise_crc32(data)

    node = Node()
    fill_map(node, 0, range(1, FRAME_WORDS, 2), field(DROP, 1))
    node.write(lane_address(0, ENABLE), 1)
    rows = run(node, [frames(8)], marker_cycle(8) + 8)
    out = lane_out(rows)
    headers = [cycle for cycle, _ in output_headers(rows)]
    for start, end in zip(headers[3:], headers[4:]):
        sent = b"".join(word[2].to_bytes(8, "little") for word in out[start + 1:end])
        assert out[end][2] >> 32 == zlib.crc32(sent)


def test_outgoing_crc_carries_upstream_syndrome():
    stream = frames(8, errors=[(4, 100, 17)])
    node = Node()
    fill_map(node, 0, range(1, FRAME_WORDS), field(DROP, 1))
    node.write(lane_address(0, ENABLE), 1)
    rows = run(node, [stream], marker_cycle(8) + 8)
    out = lane_out(rows)
    for frame in range(4, 7):
        start, end = marker_cycle(frame), marker_cycle(frame + 1)
        received = stream[end][2] >> 32
        syndrome = received ^ crc32_words(word[2] for word in stream[start + 1:end])
        sent = crc32_words(word[2] for word in out[start + 9:end + 8])
        assert out[end + 8][2] >> 32 == sent ^ syndrome
        assert (syndrome != 0) == (frame == 4)
    assert node.read(lane_address(0, CRC_ERRORS)) == 1

    passing = Node()
    rows = run(passing, [stream], len(stream))
    assert lane_out(rows)[8:] == stream[:-8]


# uplink scaling

def test_gain_rounding_and_saturation():
    unity = 1 << (GAIN_WIDTH - 2)
    largest = (1 << (GAIN_WIDTH - 1)) - 1
    smallest = -(1 << (GAIN_WIDTH - 1))
    mask = (1 << GAIN_WIDTH) - 1
    assert scale(3, unity) == 3
    assert scale(1, unity // 2) == 1
    assert scale(-1, unity // 2) == 0
    assert scale(-3, unity // 2) == -1
    assert scale(5, 1) == 0
    assert scale(unity - 24, 1) == 1
    assert scale(-32768, smallest) == 32767
    assert scale(32767, largest) == 32767
    assert scale(-32768, largest) == -32768
    assert scale(32767, smallest) == -32768
    assert scale(-32768, unity) == -32768
    assert scale_sample(join_sample(-32768, 100), -unity) == join_sample(32767, -100)
    assert sum_sample(join_sample(30000, -30000), join_sample(10000, -10000)) == join_sample(32767, -32768)
    assert sum_sample(join_sample(-5, 7), join_sample(5, -7)) == 0

    node = Node()
    node.write(lane_address(2, GAIN + 3), smallest & mask)
    node.write(lane_address(2, GAIN + 4), 0xFFFF0000 | largest)
    assert node.read(lane_address(2, GAIN + 3)) == smallest & 0xFFFFFFFF
    assert node.read(lane_address(2, GAIN + 4)) == largest
    assert node.read(lane_address(2, GAIN + 5)) == unity


# tracking

def test_lock_after_two_frames():
    node = Node()
    fill_map(node, 0, range(1, FRAME_WORDS), field(DROP, 2))
    node.write(lane_address(0, ENABLE), 1)
    stream = frames(5)
    rows = run(node, [stream], marker_cycle(5))
    locked = [row[2][0] for row in rows]
    assert not any(locked[:marker_cycle(2)])
    assert all(locked[marker_cycle(2):])
    first_cycle, first_sample = drops_of(rows, 2)[0]
    assert first_cycle == marker_cycle(2) + 9
    assert first_sample == stream[marker_cycle(2) + 9][2] & MASK32


def test_short_frame_restarts_lock():
    stream = frames(6)
    del stream[marker_cycle(1) + 100]
    node = Node()
    rows = run(node, [stream], len(stream))
    locked = [row[2][0] for row in rows]
    assert locked.index(True) == marker_cycle(4) - 1


def test_misplaced_marker_realigns_and_four_lose_lock():
    stream = frames(14)
    for frame in (8, 7, 6, 5, 3):
        del stream[marker_cycle(frame) - 6:marker_cycle(frame)]
    node = Node()
    fill_map(node, 0, range(1, FRAME_WORDS), field(DROP, 2))
    node.write(lane_address(0, ENABLE), 1)
    rows = run(node, [stream], len(stream))
    markers = [cycle for cycle, word in enumerate(stream) if word[1]]
    locked = [row[2][0] for row in rows]
    dropped = {cycle for cycle, _ in drops_of(rows, 2)}

    realigned = markers[3]
    assert locked[realigned]
    assert not dropped & set(range(realigned, realigned + 9))
    assert realigned + 9 in dropped
    assert all(locked[markers[3]:markers[8]])
    assert not locked[markers[8]]
    assert node.read(lane_address(0, SLIPS)) == 5
    assert node.read(lane_address(0, LOCK_LOSSES)) == 1
    assert locked[markers[10]] and not locked[markers[10] - 1]


def test_missing_marker_passes_words_until_lock_timeout():
    stream = frames(4)
    rng = random.Random(9)
    stream += [(1, 0, rng.getrandbits(64)) for _ in range(1500)]
    node = Node()
    node.write(CARRIER_CONFIG + 1, 1 << 31 | 1)
    fill_map(node, 0, range(1, FRAME_WORDS), field(DROP_PASS, 2))
    fill_map(node, 0, range(2, 6), field(DROP_PASS, 2) | field(SUM, 1) << 8)
    node.write(lane_address(0, ENABLE), 1)
    rows = run(node, [stream], len(stream), uplink=periodic_uplink(1, 32), frame_sync=[1])
    locked = [row[2][0] for row in rows]
    last_marker = marker_cycle(3)
    assert max(cycle for cycle, _ in drops_of(rows, 2)) == last_marker + FRAME_WORDS - 1
    assert locked[last_marker + 1279] and not locked[last_marker + 1280]
    assert node.read(lane_address(0, LOST_INSERTS)) == 4
    assert lane_out(rows)[last_marker + FRAME_WORDS + 8:] == stream[last_marker + FRAME_WORDS:-8]


def test_low_valid_loses_lock_and_follows_the_data():
    stream = frames(6)
    glitch = marker_cycle(3) + 77
    stream[glitch] = (0, 0, stream[glitch][2])
    node = Node()
    node.write(lane_address(0, DELAY), 5)
    rows = run(node, [stream], len(stream))
    out = lane_out(rows)
    locked = [row[2][0] for row in rows]
    assert locked[glitch - 1] and not locked[glitch]
    assert node.read(lane_address(0, LOCK_LOSSES)) == 1
    assert [word[0] for word in out[glitch + 12:glitch + 15]] == [1, 0, 1]
    assert out[glitch + 13] == (0, 0, stream[glitch][2])


def test_cleared_enable_passes_every_word():
    node = Node()
    node.write(CARRIER_CONFIG + 2, 1 << 31 | 1)
    fill_map(node, 0, range(FRAME_WORDS), field(DROP, 1) | field(REPLACE, 2) << 8)
    assert node.read(lane_address(0, ENABLE)) == 0
    stream = frames(6)
    rows = run(node, [stream], len(stream), uplink=periodic_uplink(2, 64), frame_sync=[1])
    assert rows[-1][2][0]
    assert lane_out(rows)[8:] == stream[:-8]
    assert not drops_of(rows, 1)
    assert node.read(CARRIER_STATUS + 2) & 3 == FILLING


# delay line

@pytest.mark.parametrize("delay", [0, 1, 2, 3, 511, 512, 1022, 1023])
def test_word_leaves_after_eight_plus_delay(delay):
    stream = frames(6)
    node = Node()
    if delay:
        node.write(lane_address(0, DELAY), delay)
        assert node.read(lane_address(0, STATUS)) == 2
    rows = run(node, [stream], len(stream))
    out = lane_out(rows)
    assert out[:8 + delay] == [BEFORE_TRAFFIC] * (8 + delay)
    assert out[8 + delay:] == stream[:len(stream) - 8 - delay]
    assert node.read(lane_address(0, DELAY)) == delay
    assert node.read(lane_address(0, STATUS)) == 1


@pytest.mark.parametrize("valid", [1, 0])
def test_unframed_line_changes_at_once(valid):
    rng = random.Random(4)
    stream = frames(2) + [(valid, 0, rng.getrandbits(64)) for _ in range(2400)]
    unframed = marker_cycle(1) + 1280
    increase, decrease = unframed + 300, unframed + 700
    node = Node()
    writes = {unframed - 1: [(lane_address(0, DELAY), 3)], increase: [(lane_address(0, DELAY), 40)],
              decrease: [(lane_address(0, DELAY), 10)]}
    rows = run(node, [stream], len(stream), writes=writes)
    out = lane_out(rows)
    assert out[unframed - 1] == stream[unframed - 9]
    assert out[unframed:unframed + 3] == [(valid, 0, 0)] * 3
    assert out[unframed + 3] == stream[unframed - 8]
    assert out[increase:increase + 37] == [(valid, 0, 0)] * 37
    assert out[increase + 37:decrease] == stream[increase - 11:decrease - 48]
    assert out[decrease:decrease + 100] == stream[decrease - 18:decrease + 82]
    assert node.read(lane_address(0, DELAY)) == 10


def test_increase_adds_filler_ahead_of_the_header():
    stream = frames(8)
    node = Node()
    rows = run(node, [stream], len(stream), writes={600: [(lane_address(0, DELAY), 37)]})
    out = lane_out(rows)
    headers = [cycle for cycle, _ in output_headers(rows)]
    boundary = marker_cycle(3) + 8
    assert out[boundary:boundary + 37] == [FILLER] * 37
    assert headers[3] - headers[2] == FRAME_WORDS + 37
    assert out[boundary + 37:] == stream[marker_cycle(3):len(stream) - 45]


@pytest.mark.parametrize("before, after, skipped, shortening", [(400, 100, 1, 44), (900, 100, 3, 32), (300, 3, 1, 41)])
def test_decrease_skips_frames_and_shortens(before, after, skipped, shortening):
    stream = frames(16)
    node = Node()
    node.write(lane_address(0, DELAY), before)
    change = marker_cycle(6)
    rows = run(node, [stream], len(stream), writes={change: [(lane_address(0, DELAY), after)]})
    out = lane_out(rows)
    headers = output_headers(rows)
    numbers = [(cycle, word[2] >> 16 & 0xFFFF) for cycle, word in headers]
    gaps = [(second[0] - first[0], second[1] - first[1]) for first, second in zip(numbers, numbers[1:])]
    assert gaps.count((FRAME_WORDS - shortening, skipped + 1)) == 1
    assert all(gap == (FRAME_WORDS, 1) for gap in gaps if gap != (FRAME_WORDS - shortening, skipped + 1))
    landing = next(header[0] for header, gap in zip(headers[1:], gaps) if gap[1] != 1)
    assert landing > change
    assert out[landing:] == stream[landing - 8 - after:len(stream) - 8 - after]
    assert node.read(lane_address(0, DELAY)) == after


def test_full_event_queue_holds_valid_low_until_drained():
    stream = frames(4)
    for index in range(300, 320, 2):
        stream[index] = (0, 0, stream[index][2])
    node = Node()
    node.write(lane_address(0, DELAY), 200)
    rows = run(node, [stream], len(stream))
    out = lane_out(rows)
    assert node.read(lane_address(0, QUEUE_OVERFLOWS)) > 0
    assert all(word[0] == 0 for word in out[300 + 208:320 + 208])
    assert out[marker_cycle(2) + 208] == (1, 1, stream[marker_cycle(2)][2])
    assert out[marker_cycle(2) + 208:] == stream[marker_cycle(2):len(stream) - 208]


# crossbars

def test_drop_crossbar_priority():
    streams = [frames(5, seed=1), frames(5, seed=2)]
    node = Node()
    node.write(lane_address(0, 10), field(DROP, 2) | field(DROP, 2) << 8)
    node.write(lane_address(1, 10), field(DROP_PASS, 2))
    for lane in (0, 1):
        node.write(lane_address(lane, ENABLE), 1)
    rows = run(node, streams, marker_cycle(5))
    drops = drops_of(rows, 2)
    assert [cycle for cycle, _ in drops] == [marker_cycle(frame) + 10 for frame in (2, 3, 4)]
    assert [sample for _, sample in drops] == [streams[0][cycle][2] & MASK32 for cycle, _ in drops]
    assert node.read(DROP_CONFLICTS) == 6
    assert lane_out(rows)[marker_cycle(3) + 18][2] == 0


def test_insert_crossbar_priority_and_sample_order():
    node = Node()
    node.write(CARRIER_CONFIG, 1 << 31 | 2)
    node.write(lane_address(0, 20), field(REPLACE, 0) | field(REPLACE, 0) << 8)
    node.write(lane_address(0, 21), field(SUM, 0) << 8)
    node.write(lane_address(0, ENABLE), 1)
    stream = frames(7)
    rows = run(node, [stream], len(stream), uplink=periodic_uplink(0, 64), frame_sync=[1])
    out = lane_out(rows)
    taken = []
    for frame in range(3, 7):
        word = out[marker_cycle(frame) + 20 + 8][2]
        taken.append(sample_number(word & MASK32))
        assert word >> 32 == 0
        summed = out[marker_cycle(frame) + 21 + 8][2] >> 32
        received = stream[marker_cycle(frame) + 21][2] >> 32
        assert summed == sum_sample(received, join_sample(taken[-1] + 1, -taken[-1] - 1))
        taken.append(taken[-1] + 1)
    assert taken == list(range(1, 9))
    assert node.read(INSERT_CONFLICTS) == 5


def colliding_drops():
    node = Node()
    node.write(lane_address(0, 10), field(DROP, 2) | field(DROP, 2) << 8)
    node.write(lane_address(1, 10), field(DROP_PASS, 2))
    for lane in (0, 1):
        node.write(lane_address(lane, ENABLE), 1)
    return node


def test_reads_take_every_count():
    # a read in every cycle takes the count, and the 2 conflicts of each colliding cycle go to the next read
    streams = [frames(5, seed=1), frames(5, seed=2)]
    node = colliding_drops()
    taken = []
    for cycle in range(marker_cycle(5)):
        taken.append(node.read(DROP_CONFLICTS))
        node.step([stream[cycle] for stream in streams] + [BEFORE_TRAFFIC] * 2)
    taken.append(node.read(DROP_CONFLICTS))
    assert [index for index, value in enumerate(taken) if value] == [marker_cycle(frame) + 11 for frame in (2, 3, 4)]
    assert sum(taken) == 6
    assert node.read(DROP_CONFLICTS) == 0


def test_clearing_write_keeps_the_events_of_its_cycle():
    streams = [frames(5, seed=1), frames(5, seed=2)]
    node = colliding_drops()
    run(node, streams, marker_cycle(5), writes={marker_cycle(3) + 10: [(DROP_CONFLICTS, 0)]})
    assert node.read(DROP_CONFLICTS) == 4


# alignment buffer

def test_carrier_states_and_start_at_frame_start():
    node = Node()
    assert node.read(CARRIER_STATUS + 3) == IDLE
    node.write(CARRIER_CONFIG + 3, 1 << 31 | 10)
    node.write(lane_address(0, 50), field(REPLACE, 3))
    node.write(lane_address(0, ENABLE), 1)
    assert node.read(CARRIER_STATUS + 3) == WAITING
    stream = frames(6)
    rows = run(node, [stream], 200, uplink=periodic_uplink(3, 32), frame_sync=[100])
    assert node.read(CARRIER_STATUS + 3) & 3 == FILLING
    rows += run(node, [stream[200:]], len(stream) - 200, uplink=lambda cycle: periodic_uplink(3, 32)(cycle + 200))
    carrier = node.carriers[3]
    first_start = marker_cycle(3) - REQUEST_LEAD
    assert carrier.reach_cycle < marker_cycle(2)
    assert carrier.running_cycle == first_start
    assert node.read(CARRIER_STATUS + 3) & 3 == RUNNING
    first_taken = sample_number(lane_out(rows)[marker_cycle(3) + 58][2] & MASK32)
    assert first_taken == 132 // 32 + 1


def test_arming_write_and_frame_sync_in_one_cycle():
    node = Node()
    run(node, [[]], 80, frame_sync=[50, 60], writes={50: [(CARRIER_CONFIG + 1, 1 << 31 | 4)]})
    assert node.carriers[1].state == FILLING
    node = Node()
    run(node, [[]], 58, frame_sync=[50], writes={50: [(CARRIER_CONFIG + 1, 1 << 31 | 4)]})
    assert node.read(CARRIER_STATUS + 1) == WAITING
    assert node.read(CARRIER_CONFIG + 1) == 4
    node.write(CARRIER_CONFIG + 1, 0)
    assert node.read(CARRIER_CONFIG + 1) == 1
    node.write(CARRIER_CONFIG + 1, 200)
    assert node.read(CARRIER_CONFIG + 1) == 128


def test_request_beside_the_starting_request_finds_the_carrier_filling():
    # word 251 of lane 1 is requested in the cycle of the first word-0 request of lane 0, and word 252 one cycle later
    streams = [frames(5), frames(5, seed=2, lead=LEAD + 5)]
    node = Node()
    for carrier in (2, 3):
        node.write(CARRIER_CONFIG + carrier, 1 << 31 | 1)
    node.write(lane_address(1, 251), field(REPLACE, 2))
    node.write(lane_address(1, 252), field(REPLACE, 3))
    for lane in (0, 1):
        node.write(lane_address(lane, ENABLE), 1)
    uplink = lambda cycle: [(1, join_sample(cycle, 1)) if carrier in (2, 3) and cycle % 64 == 0 else (0, 0)
                            for carrier in range(8)]
    rows = run(node, streams, marker_cycle(5), uplink=uplink, frame_sync=[1])
    start = marker_cycle(3) - REQUEST_LEAD
    assert node.carriers[2].running_cycle == node.carriers[3].running_cycle == start
    out = lane_out(rows, 1)
    first = marker_cycle(2) + 5 + 251
    assert out[first + 8][2] & MASK32 == 0
    assert out[first + 9][2] & MASK32 != 0
    assert out[first + FRAME_WORDS + 8][2] & MASK32 != 0
    for carrier in (2, 3):
        assert node.read(UNDERRUNS + carrier) == node.read(REARMS + carrier) == 0


def test_underrun_rearms_the_carrier():
    node = Node()
    node.write(CARRIER_CONFIG + 1, 1 << 31 | 1)
    fill_map(node, 0, range(20, 100, 10), field(REPLACE, 1))
    node.write(lane_address(0, ENABLE), 1)
    stream = frames(6)
    run(node, [stream], len(stream), uplink=periodic_uplink(1, 64), frame_sync=[1])
    underruns = node.read(UNDERRUNS + 1)
    assert underruns >= 1
    assert node.read(REARMS + 1) == underruns
    assert node.read(CARRIER_STATUS + 1) & 3 == WAITING


def flagged_requests(burst):
    node = Node()
    node.write(CARRIER_CONFIG + 2, 1 << 31 | 8)
    fill_map(node, 0, burst, field(REPLACE, 2))
    node.write(lane_address(0, ENABLE), 1)
    stream = frames(6)
    run(node, [stream], len(stream), uplink=periodic_uplink(2, 8), frame_sync=[1])
    assert node.read(UNDERRUNS + 2) == 0
    return len(node.carriers[2].head_breaks)


@pytest.mark.parametrize("burst, breaks", [([20, 21, 22, 32], 0), ([20, 21, 22, 32, 51], 1),
                                           ([20, 21, 22, 32, 52], 0)])
def test_requests_beyond_four_in_32_cycles_are_flagged(burst, breaks):
    assert flagged_requests(burst) == 2 * breaks


@pytest.mark.parametrize("burst, breaks", [(range(20, 24), 0), ([20, 49, 50, 51], 0), ([20, 49, 50, 51, 52], 0),
                                           (range(20, 25), 1)])
def test_four_requests_in_a_row_are_within_the_rule(burst, breaks):
    assert flagged_requests(burst) == 2 * breaks


@pytest.mark.parametrize("event", ["valid", "slip"])
def test_lock_loss_or_realignment_rearms_requested_carriers(event):
    stream = frames(8)
    if event == "valid":
        stream[marker_cycle(5) + 30] = (0, 0, 0)
    else:
        del stream[marker_cycle(5) + 30]
    node = Node()
    for carrier in (1, 2):
        node.write(CARRIER_CONFIG + carrier, 1 << 31 | 2)
    node.write(lane_address(0, 3), field(SUM, 1))
    node.write(lane_address(0, ENABLE), 1)
    run(node, [stream], len(stream), uplink=periodic_uplink(1, 16), frame_sync=[1])
    assert node.read(REARMS + 1) == 1
    assert node.read(CARRIER_STATUS + 1) & 3 == WAITING
    assert node.read(REARMS + 2) == 0
    assert node.read(lane_address(0, LOST_INSERTS)) == (1 if event == "slip" else 0)


@pytest.mark.parametrize("slip_frame, rearms", [(6, 1), (7, 0), (8, 0)])
def test_requests_of_a_disabled_lane_age_with_its_headers(slip_frame, rearms):
    # ENABLE is cleared after the request for word 228 of frame 5, and a re-alignment re-arms carrier 0 only in the
    # frame after
    stream = frames(10)
    del stream[marker_cycle(slip_frame) + 30]
    node = Node()
    node.write(CARRIER_CONFIG, 1 << 31 | 2)
    fill_map(node, 0, (100, 164, 228), field(REPLACE, 0))
    node.write(lane_address(0, ENABLE), 1)
    disable = {marker_cycle(5) + 240: [(lane_address(0, ENABLE), 0)]}
    run(node, [stream], len(stream), uplink=periodic_uplink(0, 32), frame_sync=[1], writes=disable)
    assert node.read(lane_address(0, SLIPS)) == 1
    assert node.read(REARMS) == rearms
    assert node.read(CARRIER_STATUS) & 3 == (WAITING if rearms else RUNNING)


@pytest.mark.parametrize("word, rearms", [(8, 0), (9, 1)])
def test_lookup_made_with_the_header_belongs_to_the_new_frame(word, rearms):
    # the lookup for word 8 of frame 5 is made in frame 4, and the one for word 9 with the header of frame 5
    stream = frames(10)
    del stream[marker_cycle(6) + 30]
    node = Node()
    node.write(CARRIER_CONFIG, 1 << 31 | 2)
    fill_map(node, 0, (word,), field(REPLACE, 0))
    node.write(lane_address(0, ENABLE), 1)
    disable = {marker_cycle(5) + 40: [(lane_address(0, ENABLE), 0)]}
    run(node, [stream], len(stream), uplink=periodic_uplink(0, 32), frame_sync=[1], writes=disable)
    assert node.read(REARMS) == rearms
    assert node.read(CARRIER_STATUS) & 3 == (WAITING if rearms else RUNNING)


def test_idle_and_waiting_carriers_are_not_rearmed():
    stream = frames(8)
    del stream[marker_cycle(5) + 30]
    node = Node()
    node.write(lane_address(0, 3), field(REPLACE, 3))
    node.write(lane_address(0, 4), field(SUM, 4) << 8)
    node.write(lane_address(0, ENABLE), 1)
    run(node, [stream], len(stream), frame_sync=[1], writes={2: [(CARRIER_CONFIG + 3, 1 << 31 | 2)]})
    assert node.read(lane_address(0, SLIPS)) == 1
    assert node.read(CARRIER_STATUS + 3) == WAITING
    assert node.read(CARRIER_STATUS + 4) == IDLE
    assert node.read(REARMS + 3) == node.read(REARMS + 4) == 0
    assert node.read(lane_address(0, LOST_INSERTS)) == 2


# equalizer

def equalized(numbers, target):
    stream = frames(len(numbers), numbers=numbers)
    node = Node()
    node.write(EQ_TARGET, target)
    node.write(EQ_ENABLE, 1)
    run(node, [stream], len(stream))
    return node


def test_equalizer_law_and_clamp():
    numbers = [0x10, 0x11, 0x10, 0x11] + list(range(0x12, 0x18))
    node = equalized(numbers, 2 * FRAME_WORDS + 21)
    assert node.read(EQ_ROUND_TRIP) == 1 << 31 | 2 * FRAME_WORDS - 8
    assert node.read(EQ_RESULT) == 21
    assert node.read(lane_address(0, DELAY)) == 21

    node = equalized(numbers, 100)
    assert node.read(EQ_RESULT) == 0
    assert node.read(lane_address(0, DELAY)) == 0

    node = equalized(numbers, 0xFFFFF)
    assert node.read(EQ_RESULT) == 1023
    assert node.read(lane_address(0, DELAY)) == 1023


def test_equalizer_needs_the_next_header_one_frame_later():
    node = equalized([0x10, 0x11, 0x10, 0x13] + list(range(0x14, 0x1A)), 2 * FRAME_WORDS + 21)
    assert node.read(EQ_REJECTS) == 1
    assert node.read(EQ_ROUND_TRIP) == 0
    assert node.read(lane_address(0, DELAY)) == 0


def test_equalizer_needs_the_timed_header_followed_on_the_output():
    # the header timed first is followed by 0x15, so the next one is timed and returns five frames later
    node = equalized([0x10, 0x15, 0x10, 0x11, 0x12, 0x10, 0x11, 0x12, 0x13], 2 * FRAME_WORDS + 21)
    assert node.read(EQ_REJECTS) == 1
    assert node.read(EQ_ROUND_TRIP) == 1 << 31 | 3 * FRAME_WORDS - 8


def test_equalizer_resumes_after_a_cancelled_change():
    numbers = [0x10, 0x11, 0x10, 0x11, 0x20, 0x21, 0x30, 0x31, 0x30, 0x31, 0x32, 0x33]
    stream = frames(len(numbers), numbers=numbers)
    node = Node()
    node.write(EQ_TARGET, 2 * FRAME_WORDS + 21)
    node.write(EQ_ENABLE, 1)
    run(node, [stream], len(stream), writes={marker_cycle(3) + 5: [(lane_address(0, DELAY), 0)]})
    assert [accepted[0] for accepted in node.equalizer.accepts] == [marker_cycle(3), marker_cycle(9)]
    assert node.read(lane_address(0, DELAY)) == 21


def test_equalizer_times_out_a_lost_header():
    class Line:
        boundary = False
        delay = 0

    class Lane:
        line = Line()

    class Stub:
        cycle = 0
        lanes = [Lane() for _ in range(4)]

    stub = Stub()
    equalizer = Equalizer(stub)
    equalizer.set_enable(1)
    header = [(1, 1, 0x0042 << 16)] + [None] * 3
    following = [(1, 1, 0x0043 << 16)] + [None] * 3
    idle = [None] * 4
    equalizer.step(0, idle, header)
    for cycle in range(1, RETURN_TIMEOUT):
        equalizer.step(cycle, idle, following if cycle == FRAME_WORDS else idle)
    assert equalizer.counters[0]["TIMEOUTS"] == 0
    equalizer.step(RETURN_TIMEOUT, idle, idle)
    assert equalizer.counters[0]["TIMEOUTS"] == 1
    assert equalizer.phase[0] == "leave"


# generated case

def test_generated_case_is_current(tmp_path):
    assert make_cases.generate(tmp_path) == 0
    committed = sorted(path.name for path in make_cases.CASE_DIRECTORY.glob("*.hex"))
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert committed == generated and len(generated) == 20
    for name in generated:
        assert (make_cases.CASE_DIRECTORY / name).read_bytes() == (tmp_path / name).read_bytes(), name
