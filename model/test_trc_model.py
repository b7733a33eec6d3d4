import random

import pytest

from trc_model import (
    CAPTURE, CHIP_ID, CTRL, CTRL_ARM, CTRL_CLEAR, CTRL_STOP, DRAIN, DROP_COUNT, EVICTION,
    FRAME_RESPONSE, FRAME_TRACE, HIT, ID, IDLE, LITERAL, MASK32, N_TRIG, OVERFLOW_COUNT,
    PACKET_ERROR_COUNT, POLYNOMIALS, POST_COUNT, POST_TRIGGER, PRE_COUNT, SEGMENT_BITS,
    SEGMENT_WORDS, SETS, STATUS, TRIGGER_ENABLE, TRIGGER_INDEX, VECTOR_COUNT, WAYS, WINDOW,
    Chip, Code, Coder, DecodeError, command, decode_beats, decode_capture, distinct_vectors,
    figures, four_per_set, idle_beats, mask_register, misr_step,
    parse_frames, plru_touch, plru_victim, read_packet, set_of, split_drain, target_register,
    value_register, vector_beats, vector_in_set, window_signatures, write_packet,
)


# HELPERS

# Lets the drain's end reach the core before a new capture starts.
COMMAND_GAP_AFTER_DRAIN = 16


def start(chip=None, registers=None):
    chip = chip or Chip()
    chip.run(idle_beats(2))
    for address, value in (registers or {}).items():
        chip.run(write_packet(address, [value]) + idle_beats(1))
    chip.run(command(CTRL_ARM))
    assert chip.state == CAPTURE
    return chip


def trigger_on(vector, target=1):
    return {mask_register(0): MASK32, value_register(0): vector,
            target_register(0): target, TRIGGER_ENABLE: 1}


def finish(chip, stop=True):
    if stop and chip.state in (CAPTURE, POST_TRIGGER):
        chip.run(idle_beats(2) + command(CTRL_STOP))
    chip.run_until_idle()
    return decode_beats(chip.readout.received)


def check_decoded(chip, capture):
    decoded = capture.vectors
    assert capture.header["vectors"] == len(chip.captured)
    assert decoded, "nothing decoded"
    assert decoded == chip.captured[-len(decoded):]
    assert decoded[-1][0] == len(chip.captured) - 1
    retained = chip.codes[-len(decoded):]
    assert [(c.kind, c.set, c.way) for c in capture.codes] == \
        [(c.kind, c.set, c.way) for c in retained]


def read_registers(chip, address, count):
    before = len(chip.readout.received)
    chip.run(read_packet(address, count) + idle_beats(4 * count + 12))
    frames = parse_frames(chip.readout.received[before:])
    kind, payload = frames[-1]
    assert kind == FRAME_RESPONSE
    assert payload[0] == (count << 8) | address
    return [(payload[1 + 2 * i] << 16) | payload[2 + 2 * i] for i in range(count)]


def read_register(chip, address):
    return read_registers(chip, address, 1)[0]


def outside_set(index, rng):
    while True:
        vector = rng.getrandbits(32)
        if set_of(vector) != index:
            return vector


# CODER PRIMITIVES

def test_set_hash():
    assert set_of(0) == 0
    assert set_of(0x1FF) == 0x1FF
    assert set_of(0x1FF << 9) == 0x1FF
    assert set_of(0x1FF << 18) == 0x1FF
    assert set_of(0xF8000000) == 0x1F
    assert set_of(0x12345678) == (0x078 ^ 0x02B ^ 0x08D ^ 0x02)


def test_plru_order():
    plru = [0, 0, 0]
    order = []
    for _ in range(4):
        way = plru_victim(plru)
        order.append(way)
        plru_touch(plru, way)
    assert sorted(order) == [0, 1, 2, 3]
    plru = [0, 0, 0]
    plru_touch(plru, 2)
    assert plru == [0, 0, 1]
    assert plru_victim(plru) == 0


def test_code_layout():
    assert Code(HIT, 0x155, 2, 0).value == (0x155 << 2) | 2
    assert Code(LITERAL, 0, 3, 0xDEADBEEF).value == 0xBDEADBEEF
    assert Code(EVICTION, 0, 1, 0x1, 0x2).value == (0b1101 << 64) | (1 << 32) | 2


def test_misr_first_vector_and_feedback():
    assert misr_step(0, POLYNOMIALS[0], 0x1234) == 0x1234
    assert misr_step(0x80000000, POLYNOMIALS[0], 0) == POLYNOMIALS[0]


def test_segment_rule_and_fresh_bits():
    vector = vector_in_set(7, random.Random(1))
    codes = []
    coder = Coder()
    index = 0
    while coder.segment < 2:
        codes.append(coder.code(vector, index))
        index += 1
    assert codes[0].kind == LITERAL
    assert all(code.kind == HIT for code in codes[1:])
    assert all(code.offset + code.length <= SEGMENT_BITS for code in codes)
    first = next(code for code in codes if code.segment == 1)
    assert first.offset == 0
    assert SEGMENT_BITS - codes[codes.index(first) - 1].offset - 12 < 68

    other = vector_in_set(7, random.Random(2))
    coder = Coder()
    coder.code(vector, 0)
    coder.code(other, 1)
    assert coder.code(vector_in_set(7, random.Random(3)), 2).kind == LITERAL
    assert coder.code(vector_in_set(7, random.Random(4)), 3).kind == LITERAL
    assert coder.code(vector_in_set(7, random.Random(5)), 4).kind == LITERAL
    coder.closed = True
    evicted = coder.code(vector_in_set(7, random.Random(6)), 5)
    assert evicted.kind == EVICTION
    assert evicted.segment == 1


def test_closed_segment_at_32704_leaves_last_word_unwritten():
    # Segment 1 is steered to 2 evictions, 900 literals and 14 hits, 32,704 bits.
    rng = random.Random(9)
    coder = Coder()
    index = 0

    def code(vector):
        nonlocal index
        index += 1
        return coder.code(vector, index - 1)

    for set_index in range(1, 201):
        for _ in range(WAYS):
            code(vector_in_set(set_index, rng))
    repeat = vector_in_set(0, rng)
    while not coder.closed:
        code(repeat)

    kinds = [code(vector_in_set(set_index, rng)).kind for set_index in (1, 2)]
    fresh_sets = [set_index for set_index in range(201, SETS) for _ in range(WAYS)]
    kinds += [code(vector_in_set(set_index, rng)).kind for set_index in fresh_sets[:900]]
    last = coder.dictionary.data[fresh_sets[899]][3]
    kinds += [code(last).kind for _ in range(14)]

    assert kinds == [EVICTION] * 2 + [LITERAL] * 900 + [HIT] * 14
    assert coder.segment == 1 and coder.closed and coder.fill == 32704
    base = SEGMENT_WORDS
    assert coder.ring.read(base + 510) is not None
    assert coder.ring.read(base + 511) is None


# CASE 1: LITERAL IN SEGMENT 3, TRIGGER HIT IN SEGMENT 4, CAPTURE INTO SEGMENT 7

@pytest.mark.parametrize("evict_trigger_entry", [False, True])
def test_trigger_hit_on_overwritten_literal(evict_trigger_entry):
    rng = random.Random(11)
    target = vector_in_set(100, rng)
    chip = start(registers={**trigger_on(target, target=2), POST_COUNT: 100_000})

    def feed_until(segment):
        while chip.coder.segment < segment:
            chip.cycle(True, False, outside_set(100, rng))

    feed_until(3)
    chip.cycle(True, False, target)
    literal = chip.codes[-1]
    feed_until(4)
    chip.run(vector_beats([outside_set(100, rng) for _ in range(20)]))
    chip.cycle(True, False, target)
    trigger = chip.codes[-1]
    assert chip.state == POST_TRIGGER

    if evict_trigger_entry:
        feed_until(6)
        chip.run(vector_beats([vector_in_set(100, rng) for _ in range(8)]))
    while chip.state == POST_TRIGGER:
        chip.cycle(True, False, outside_set(100, rng))

    assert literal.kind == LITERAL and literal.segment == 3
    assert trigger.kind == HIT and trigger.segment == 4
    assert (trigger.set, trigger.way) == (literal.set, literal.way)
    assert chip.coder.segment == 7

    capture = finish(chip)
    check_decoded(chip, capture)
    assert capture.header["oldest"] == 4
    assert capture.header["status"] >> 5 & 1
    decoded = dict(capture.vectors)
    assert decoded[trigger.index] == target
    assert capture.header["trigger_index"] == trigger.index
    evictions = [code for code in capture.codes
                 if code.kind == EVICTION and code.replaced == target]
    assert bool(evictions) == evict_trigger_entry


# CASE 2: EARLY STOP WITH VECTORS IN THE PIPELINE

@pytest.mark.parametrize("in_flight", [0, 1, 4])
def test_early_stop_after_many_wraps(in_flight):
    rng = random.Random(20 + in_flight)
    target = 0x5A5A5A5A
    chip = start(Chip(in_flight=in_flight),
                 registers={**trigger_on(target), PRE_COUNT: 5000, POST_COUNT: 1_000_000})
    stream = [rng.getrandbits(32) for _ in range(6000)] + [target]
    stream += [rng.getrandbits(32) for _ in range(4000)]
    sent = 0
    while chip.state in (CAPTURE, POST_TRIGGER):
        chip.cycle(True, False, stream[sent])
        sent += 1

    trigger = next(code for code in chip.codes if code.vector == target)
    assert trigger.segment >= 9
    assert chip.early_stopped
    stop_code = max(i for i, code in enumerate(chip.codes)
                    if SEGMENT_BITS - code.offset - code.length < 340
                    and code.segment == trigger.segment + 3
                    and code.index > trigger.index)
    assert len(chip.codes) - 1 - stop_code <= in_flight
    assert chip.coder.segment == trigger.segment + 3

    capture = finish(chip)
    check_decoded(chip, capture)
    assert capture.header["oldest"] == trigger.segment
    assert capture.header["retained"] == 4
    assert capture.vectors[0][0] <= capture.header["trigger_index"]
    assert dict(capture.vectors)[capture.header["trigger_index"]] == target
    assert chip.drop_count == sent - len(chip.captured)


def test_early_stop_in_flight_vectors_are_evictions():
    rng = random.Random(5)
    target = 0x00C0FFEE
    chip = start(registers={**trigger_on(target), PRE_COUNT: 3000, POST_COUNT: 1_000_000})
    chip.run(vector_beats([rng.getrandbits(32) for _ in range(3000)] + [target]))
    while chip.state == POST_TRIGGER:
        chip.cycle(True, False, rng.getrandbits(32))
    tail = chip.codes[-4:]
    assert [code.kind for code in tail] == [EVICTION] * 4
    assert all(code.segment == chip.codes[-5].segment for code in tail)
    check_decoded(chip, finish(chip))


def test_stop_command_across_many_wraps():
    rng = random.Random(4)
    chip = start()
    chip.run(vector_beats([rng.getrandbits(32) for _ in range(7000)]))
    assert chip.coder.segment > 8
    capture = finish(chip)
    check_decoded(chip, capture)
    assert capture.header["retained"] == 4
    assert capture.header["trigger_index"] == MASK32


# CASE 3: LOOP OF 2,048 DISTINCT VECTORS, FOUR PER SET

def test_loop_of_2048_hits_from_second_pass():
    rng = random.Random(3)
    loop = four_per_set(rng)
    assert len(set(loop)) == SETS * WAYS
    chip = start()
    chip.run(vector_beats(loop * 8))
    assert chip.coder.segment >= 4
    assert all(code.kind == LITERAL for code in chip.codes[:2048])
    assert all(code.kind == HIT for code in chip.codes[2048:])
    capture = finish(chip)
    check_decoded(chip, capture)
    assert all(code.kind == HIT for code in capture.codes)


def test_loop_of_1200_decodes_and_compresses():
    rng = random.Random(12)
    loop = distinct_vectors(1200, rng)
    chip = start()
    chip.run(vector_beats(loop * 12))
    assert chip.coder.segment >= 4
    capture = finish(chip)
    check_decoded(chip, capture)
    assert figures(loop * 12)["compression"] > 1.3


# CASE 4: PACKET IN FLIGHT WHILE RESET ENDS

def test_write_in_flight_at_reset_is_discarded():
    chip = Chip()
    chip.run([(True, True, 0xDEAD0000)]
             + write_packet(PRE_COUNT, [77])
             + idle_beats(1)
             + write_packet(POST_COUNT, [5]))
    chip.run(idle_beats(20))
    assert chip.pre_count == 0
    assert chip.post_count == 5
    assert chip.packet_error_count == 0


def test_reset_in_mid_capture_with_packet_in_flight():
    rng = random.Random(8)
    chip = start()
    chip.run(vector_beats([rng.getrandbits(32) for _ in range(500)]))
    chip.run(write_packet(TRIGGER_ENABLE, [1, 0])[:2])
    chip.reset()
    chip.run(write_packet(TRIGGER_ENABLE, [1])[1:] + write_packet(PRE_COUNT, [1])
             + idle_beats(20))
    assert chip.state == IDLE
    assert chip.trigger_enable == 0 and chip.pre_count == 0
    assert read_register(chip, STATUS) == 0
    assert read_register(chip, VECTOR_COUNT) == 0
    assert read_register(chip, TRIGGER_INDEX) == MASK32


# CASE 5: SHORT AND LONG WRITE PACKETS

def test_short_and_long_packets_are_discarded():
    chip = Chip()
    chip.run(idle_beats(2))
    short = write_packet(PRE_COUNT, [1, 2, 3])[:-1]
    long = write_packet(PRE_COUNT, [9]) + [(True, True, 10)]
    chip.run(short + idle_beats(1) + long + idle_beats(1)
             + write_packet(POST_COUNT, [33]) + idle_beats(20))
    assert chip.pre_count == 0
    assert chip.post_count == 33
    assert chip.packet_error_count == 2
    assert read_register(chip, PACKET_ERROR_COUNT) == 2
    assert read_register(chip, STATUS) >> 10 & 1


def test_truncated_packet_then_arm_takes_effect():
    chip = Chip()
    chip.run(idle_beats(2) + write_packet(PRE_COUNT, [1, 2])[:-1] + idle_beats(1)
             + command(CTRL_ARM))
    assert chip.state == CAPTURE
    assert chip.packet_error_count == 1


@pytest.mark.parametrize("header", [
    (0 << 28) | (1 << 24) | PRE_COUNT,
    (3 << 28) | (1 << 24) | PRE_COUNT,
    (1 << 28) | (0 << 24) | PRE_COUNT,
    (1 << 28) | (9 << 24) | PRE_COUNT,
])
def test_bad_op_and_count(header):
    chip = Chip()
    chip.run(idle_beats(2) + [(True, True, header)] + [(True, True, 5)] * 9 + idle_beats(20))
    assert chip.pre_count == 0
    assert chip.packet_error_count == 1


def test_range_past_last_address_is_discarded():
    chip = Chip()
    chip.run(idle_beats(2) + read_packet(0xFE, 4) + idle_beats(1)
             + write_packet(0xFF, [1, 2]) + idle_beats(20))
    assert chip.packet_error_count == 2
    assert chip.readout.received == []


def test_read_packet_with_data_is_discarded():
    chip = Chip()
    chip.run(idle_beats(2) + read_packet(ID, 1) + [(True, True, 0)] + idle_beats(20))
    assert chip.packet_error_count == 1
    assert chip.readout.received == []


def test_lost_mark_inside_packet_discards_it():
    chip = Chip()
    packet = write_packet(PRE_COUNT, [1, 2])
    packet[1] = packet[1] + (True,)
    chip.run(idle_beats(2) + packet + idle_beats(4) + write_packet(POST_COUNT, [4])
             + idle_beats(20))
    assert chip.pre_count == 0 and chip.post_count == 4
    assert chip.packet_error_count == 1
    assert chip.overflow_count == 1
    assert read_register(chip, STATUS) >> 9 & 1


def test_lost_vector_is_counted():
    chip = start()
    chip.run([(True, False, 1), (True, False, 2, True), (True, False, 3)])
    assert [vector for _, vector in chip.captured] == [1, 3]
    assert chip.overflow_count == 1


# REGISTERS

def test_register_reset_values():
    chip = Chip()
    chip.run(idle_beats(2))
    values = read_registers(chip, ID, 8) + read_registers(chip, VECTOR_COUNT, 5)
    assert values == [CHIP_ID, N_TRIG, 0, 0, 0, 0, 6, 0, 0, MASK32, 0, 0, 0]


def test_register_writes_and_read_only():
    chip = Chip()
    chip.run(idle_beats(2))
    chip.run(write_packet(PRE_COUNT, [11, 22, 3, 0x1FF]) + idle_beats(20))
    assert read_registers(chip, PRE_COUNT, 4) == [11, 22, 6, 0xFF]
    chip.run(write_packet(WINDOW, [13]) + idle_beats(20))
    assert read_register(chip, WINDOW) == 12
    chip.run(write_packet(WINDOW, [9]) + idle_beats(20))
    assert read_register(chip, WINDOW) == 9
    chip.run(write_packet(ID, [0, 0, 0, 0x7FF]) + idle_beats(20))
    assert read_registers(chip, ID, 4) == [CHIP_ID, N_TRIG, 0, 0]
    chip.run(write_packet(VECTOR_COUNT, [5, 5, 5, 5, 5]) + idle_beats(20))
    assert read_registers(chip, VECTOR_COUNT, 5) == [0, MASK32, 0, 0, 0]
    chip.run(write_packet(target_register(1), [0x12345, 9]) + idle_beats(20))
    assert read_registers(chip, target_register(1), 2) == [0x2345, 0]
    unlisted = [0x0D, 0x0F, mask_register(N_TRIG), 0xFF]
    for address in unlisted:
        chip.run(write_packet(address, [0xAAAA]) + idle_beats(20))
        assert read_register(chip, address) == 0


def test_ctrl_command_order_and_arm_ignored():
    chip = start()
    chip.run(vector_beats([1, 2, 3]))
    chip.run(command(CTRL_ARM))
    assert chip.arm_ignored
    chip.run(command(CTRL_CLEAR))
    assert not chip.arm_ignored
    chip.run(command(CTRL_STOP | CTRL_ARM))
    assert chip.arm_pending and chip.state == DRAIN
    first = chip.drains[-1]
    while chip.state == DRAIN:
        chip.cycle()
    assert chip.state == CAPTURE and not chip.arm_pending
    drain = parse_frames(chip.readout.received)
    assert drain == [(beats[0] >> 12, beats[1:]) for beats in first]


def test_stop_in_idle_has_no_effect():
    chip = Chip()
    chip.run(idle_beats(2) + command(CTRL_STOP) + vector_beats([1, 2]))
    assert chip.state == IDLE and chip.drop_count == 2
    assert chip.readout.received == []


def test_comparators_and_pre_count():
    chip = start(registers={**trigger_on(7, target=3), PRE_COUNT: 4, POST_COUNT: 2,
                            mask_register(1): 0xF, value_register(1): 0x7})
    chip.run(vector_beats([7, 7, 7, 7, 23, 7, 7, 7, 8, 9, 10]))
    assert chip.trigger_index == 7
    assert chip.occurrences[0] == 3 and chip.occurrences[1] == 4
    capture = finish(chip, stop=False)
    check_decoded(chip, capture)
    assert capture.header["vectors"] == 10
    assert capture.header["status"] & 0x17 == 0x13


def test_vector_count_wraps_and_pre_count_holds_past_the_wrap():
    # The counts are placed just short of the wrap, since 2^32 vectors take too long to send
    start_count = MASK32 - 15
    chip = start(registers={**trigger_on(31), PRE_COUNT: MASK32 - 7, POST_COUNT: 1000})
    chip.vector_count = start_count
    chip.captured_count = start_count
    chip.run(vector_beats([31 if i == 30 else i + 100 for i in range(40)]))
    assert chip.vector_count == 0x18
    assert chip.trigger_index == 0x0E
    assert chip.triggered and chip.state == POST_TRIGGER


def test_stop_right_after_arm_sends_empty_segment():
    chip = start()
    capture = finish(chip)
    frames = split_drain(parse_frames(chip.readout.received))
    assert frames.segments == [[]]
    assert capture.header["vectors"] == 0 and capture.header["retained"] == 1
    assert capture.vectors == []
    assert capture.signatures == []


# READOUT

def test_read_dropped_when_host_stalls():
    chip = Chip()
    chip.run(idle_beats(2))
    chip.readout.host_ready = lambda cycle: False
    chip.run(read_packet(PRE_COUNT, 8) + idle_beats(1) + read_packet(PRE_COUNT, 8)
             + idle_beats(1) + read_packet(PRE_COUNT, 8) + idle_beats(4))
    assert chip.read_dropped
    chip.readout.host_ready = lambda cycle: True
    chip.run(idle_beats(200))
    frames = parse_frames(chip.readout.received)
    assert len(frames) == 2
    assert read_register(chip, STATUS) >> 8 & 1


def test_reads_during_drain_with_stalled_host():
    rng = random.Random(6)
    chip = start()
    chip.run(vector_beats([rng.getrandbits(32) for _ in range(1000)]))
    chip.run(command(CTRL_STOP))
    chip.readout.host_ready = lambda cycle: cycle % 50 < 10
    chip.run(read_packet(STATUS, 8) + idle_beats(1) + read_packet(STATUS, 8) + idle_beats(1)
             + vector_beats([1, 2, 3]))
    assert chip.read_dropped
    capture = finish(chip)
    check_decoded(chip, capture)
    responses = [frame for frame in parse_frames(chip.readout.received)
                 if frame[0] == FRAME_RESPONSE]
    assert len(responses) == 1
    assert responses[0][1][2] & 7 == DRAIN
    assert chip.drop_count == 3


def test_arm_during_drain_keeps_first_capture():
    rng = random.Random(7)
    chip = start()
    first = [rng.getrandbits(32) for _ in range(3000)]
    chip.run(vector_beats(first) + command(CTRL_STOP))
    chip.run(idle_beats(500) + command(CTRL_ARM))
    assert chip.arm_pending
    while chip.state == DRAIN:
        chip.cycle()
    capture = decode_beats(chip.readout.received)
    assert [vector for _, vector in capture.vectors] == first[-len(capture.vectors):]
    assert capture.header["status"] >> 6 & 1 == 0
    assert chip.state == CAPTURE

    second = [rng.getrandbits(32) for _ in range(100)]
    received = len(chip.readout.received)
    chip.run(idle_beats(COMMAND_GAP_AFTER_DRAIN) + vector_beats(second))
    chip.run(idle_beats(2) + command(CTRL_STOP))
    chip.run_until_idle()
    capture = decode_beats(chip.readout.received[received:])
    assert [vector for _, vector in capture.vectors] == second



# WINDOWS AND SIGNATURES

@pytest.mark.parametrize("window, count", [(6, 1000), (12, 9000), (6, 64 * 130 + 5)])
def test_signatures(window, count):
    rng = random.Random(window)
    chip = start(registers={WINDOW: window})
    chip.run(vector_beats([rng.getrandbits(32) for _ in range(count)]))
    capture = finish(chip)
    expected = window_signatures([vector for _, vector in chip.captured], window)
    assert capture.header["windows"] == len(expected)
    assert capture.header["last_window"] == (count % (1 << window) or 1 << window)
    assert capture.signatures == expected[-128:]


def test_window_change_waits_for_the_next_arm():
    chip = start(registers={WINDOW: 6})
    chip.run(vector_beats(range(10)) + write_packet(WINDOW, [7]) + idle_beats(20)
             + vector_beats(range(10, 64 + 128 + 3)))
    capture = finish(chip)
    vectors = [vector for _, vector in chip.captured]
    assert capture.signatures == window_signatures(vectors, 6)
    assert capture.header["window"] == 6 and capture.header["last_window"] == 3


# TRACE AND DECODER

def test_stop_at_every_fill_level_of_one_word():
    rng = random.Random(13)
    levels = set()
    length = 1
    while len(levels) < 16:
        vectors = [rng.choice([1, 2, 3, rng.getrandbits(32)]) for _ in range(length)]
        chip = start()
        chip.run(vector_beats(vectors))
        capture = finish(chip)
        check_decoded(chip, capture)
        levels.add(capture.header["last_bits"] % 64)
        length += 1
    assert levels == set(range(0, 64, 4))


def test_segment_boundaries_with_repeats_in_one_set():
    rng = random.Random(14)
    a, b = vector_in_set(9, rng), vector_in_set(9, rng)
    stream = []
    for round_index in range(3000):
        stream += [a, a, a] if round_index % 2 else [a, b, a]
        stream.append(rng.getrandbits(32))
    chip = start()
    chip.run(vector_beats(stream))
    assert chip.coder.segment >= 4
    capture = finish(chip)
    check_decoded(chip, capture)
    assert any(code.kind == HIT and code.set == 9 for code in chip.codes
               if code.offset == 0 and code.segment > 0)


def test_drop_count_in_idle_and_drain():
    chip = Chip()
    chip.run(idle_beats(2) + vector_beats([1, 2, 3]))
    assert read_register(chip, DROP_COUNT) == 3
    chip.run(command(CTRL_CLEAR))
    assert read_register(chip, DROP_COUNT) == 0
    assert read_register(chip, OVERFLOW_COUNT) == 0


# CORRUPTION MUST SHOW

def test_corrupted_hit_code_changes_the_result():
    rng = random.Random(15)
    vectors = distinct_vectors(40, rng) * 3
    chip = start()
    chip.run(vector_beats(vectors))
    reference = finish(chip)
    check_decoded(chip, reference)
    frames = parse_frames(chip.readout.received)

    # first hit starts right after the first 40 literals, at bit 40 * 36
    position = 40 * 36
    trace = next(i for i, frame in enumerate(frames) if frame[0] == FRAME_TRACE)
    payload = list(frames[trace][1])
    way_bit = position + 11
    beat = way_bit // 16
    payload[beat] ^= 1 << (15 - way_bit % 16)
    frames[trace] = (FRAME_TRACE, payload)
    assert reference.codes[40].kind == HIT
    try:
        corrupted = decode_capture(frames)
    except DecodeError:
        return
    assert corrupted.vectors != reference.vectors


def test_corrupted_dictionary_changes_the_result():
    rng = random.Random(16)
    loop = four_per_set(rng)
    chip = start()
    chip.run(vector_beats(loop * 7))
    reference = finish(chip)
    check_decoded(chip, reference)
    assert reference.codes[0].kind == HIT
    frames = parse_frames(chip.readout.received)
    hit = reference.codes[0]
    index = next(i for i, frame in enumerate(frames) if frame[0] == 4) + hit.way
    payload = list(frames[index][1])
    payload[2 * hit.set + 1] ^= 1
    frames[index] = (4, payload)
    corrupted = decode_capture(frames)
    assert corrupted.vectors != reference.vectors
    assert corrupted.vectors[0][1] == reference.vectors[0][1] ^ 1


def test_decoder_rejects_a_missing_end_frame():
    chip = start()
    chip.run(vector_beats([1, 2, 3]))
    finish(chip)
    frames = parse_frames(chip.readout.received)[:-1]
    with pytest.raises(DecodeError):
        decode_capture(frames)


# FIGURES

def test_compression_figures():
    rng = random.Random(17)
    assert figures([rng.getrandbits(32) for _ in range(20_000)])["compression"] < 0.5
    loop = four_per_set(rng)
    assert figures(loop * 10)["hits"] == 2048 * 9
