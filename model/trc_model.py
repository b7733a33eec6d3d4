import argparse
import random
from collections import deque
from dataclasses import dataclass, field

# CONSTANTS

N_TRIG = 8
CHIP_ID = 0x54524301
MASK32 = 0xFFFFFFFF

SETS = 512
WAYS = 4
SEGMENT_BITS = 32768
SEGMENT_WORDS = 512
RING_SEGMENTS = 4
RING_WORDS = RING_SEGMENTS * SEGMENT_WORDS
MAX_CODE_BITS = 68
EARLY_STOP_ROOM = 5 * MAX_CODE_BITS
IN_FLIGHT_MAX = 4

SIGNATURE_WINDOWS = 128
POLYNOMIALS = (0x04C11DB7, 0x5A0849E7, 0x000000AF, 0x00400007,
               0x000000C5, 0xA09F76B5, 0xA38FD547, 0x34B9B5DF)

RESPONSE_BUFFER_BEATS = 32
READOUT_FIFO_BEATS = 16
PROBE_CYCLES_PER_READOUT_CYCLE = 2

HIT = "hit"
LITERAL = "literal"
EVICTION = "eviction"
CODE_BITS = {HIT: 12, LITERAL: 36, EVICTION: 68}

IDLE, CAPTURE, POST_TRIGGER, FLUSH, DRAIN = range(5)

FRAME_RESPONSE = 1
FRAME_HEADER = 2
FRAME_TRACE = 3
FRAME_DICTIONARY = 4
FRAME_VALID = 5
FRAME_SIGNATURE = 6
FRAME_END = 7

OP_WRITE = 1
OP_READ = 2

# register addresses
ID = 0x00
PARAMS = 0x01
CTRL = 0x02
STATUS = 0x03
PRE_COUNT = 0x04
POST_COUNT = 0x05
WINDOW = 0x06
TRIGGER_ENABLE = 0x07
VECTOR_COUNT = 0x08
TRIGGER_INDEX = 0x09
OVERFLOW_COUNT = 0x0A
PACKET_ERROR_COUNT = 0x0B
DROP_COUNT = 0x0C
COMPARATOR_BASE = 0x10

CTRL_ARM = 1
CTRL_STOP = 2
CTRL_CLEAR = 4


def mask_register(k):
    return COMPARATOR_BASE + 4 * k


def value_register(k):
    return COMPARATOR_BASE + 4 * k + 1


def target_register(k):
    return COMPARATOR_BASE + 4 * k + 2


def occurrences_register(k):
    return COMPARATOR_BASE + 4 * k + 3


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


# DICTIONARY

def set_of(vector):
    return ((vector & 0x1FF) ^ ((vector >> 9) & 0x1FF)
            ^ ((vector >> 18) & 0x1FF) ^ ((vector >> 27) & 0x1F))


def plru_victim(plru):
    b0, b1, b2 = plru
    return b1 if b0 == 0 else 2 + b2


def plru_touch(plru, way):
    if way < 2:
        plru[0] = 1
        plru[1] = (~way) & 1
    else:
        plru[0] = 0
        plru[2] = (~way) & 1


@dataclass
class Code:
    kind: str
    set: int
    way: int
    vector: int
    replaced: int = 0
    index: int = 0
    segment: int = 0
    offset: int = 0

    @property
    def length(self):
        return CODE_BITS[self.kind]

    @property
    def value(self):
        if self.kind == HIT:
            return (self.set << 2) | self.way
        if self.kind == LITERAL:
            return (0b10 << 34) | (self.way << 32) | self.vector
        return (0b11 << 66) | (self.way << 64) | (self.vector << 32) | self.replaced


class Dictionary:
    def __init__(self):
        self.data = [[None] * WAYS for _ in range(SETS)]
        self.clear()

    def clear(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.fresh = [[False] * WAYS for _ in range(SETS)]
        self.plru = [[0, 0, 0] for _ in range(SETS)]

    def clear_fresh(self):
        self.fresh = [[False] * WAYS for _ in range(SETS)]

    def lookup(self, vector):
        index = set_of(vector)
        valid = self.valid[index]
        data = self.data[index]

        for way in range(WAYS):
            if valid[way] and data[way] == vector:
                plru_touch(self.plru[index], way)
                return Code(HIT, index, way, vector)

        invalid = [way for way in range(WAYS) if not valid[way]]
        victim = invalid[0] if invalid else plru_victim(self.plru[index])
        if valid[victim] and not self.fresh[index][victim]:
            code = Code(EVICTION, index, victim, vector, replaced=data[victim])
        else:
            code = Code(LITERAL, index, victim, vector)

        data[victim] = vector
        valid[victim] = True
        self.fresh[index][victim] = True
        plru_touch(self.plru[index], victim)
        return code


# TRACE RING

class TraceRing:
    def __init__(self):
        self.banks = [[None] * (RING_WORDS // 4) for _ in range(4)]
        self.open_word = None
        self.open_value = 0

    @staticmethod
    def location(word):
        return word % 4, word // 4

    def read(self, word):
        bank, address = self.location(word)
        return self.banks[bank][address]

    def write(self, word, value):
        bank, address = self.location(word)
        self.banks[bank][address] = value

    def clear(self):
        # Contents since the arm only; older words are stale SRAM data.
        self.banks = [[None] * (RING_WORDS // 4) for _ in range(4)]
        self.open_word = None
        self.open_value = 0

    def put(self, slot, offset, value, length):
        position = offset
        remaining = length
        while remaining:
            word = slot * SEGMENT_WORDS + position // 64
            start = position % 64
            take = min(64 - start, remaining)
            chunk = (value >> (remaining - take)) & ((1 << take) - 1)
            if self.open_word != word:
                self.pad()
                self.open_word = word
                self.open_value = 0
            self.open_value |= chunk << (64 - start - take)
            position += take
            remaining -= take
            if position % 64 == 0:
                self.write(word, self.open_value)
                self.open_word = None
                self.open_value = 0

    def pad(self):
        if self.open_word is not None:
            self.write(self.open_word, self.open_value)
        self.open_word = None
        self.open_value = 0


class Coder:
    def __init__(self):
        self.dictionary = Dictionary()
        self.ring = TraceRing()
        self.arm()

    def arm(self):
        self.dictionary.clear()
        self.ring.clear()
        self.segment = 0
        self.fill = 0
        self.closed = False
        self.first_index = {0: None}
        self.bits = 0

    def code(self, vector, index):
        if self.closed:
            self.segment += 1
            self.fill = 0
            self.closed = False
            self.dictionary.clear_fresh()
            self.first_index[self.segment] = None

        code = self.dictionary.lookup(vector)
        code.index = index
        code.segment = self.segment
        code.offset = self.fill
        if self.first_index[self.segment] is None:
            self.first_index[self.segment] = index

        self.ring.put(self.segment % RING_SEGMENTS, self.fill, code.value, code.length)
        self.fill += code.length
        self.bits += code.length

        if SEGMENT_BITS - self.fill < MAX_CODE_BITS:
            self.ring.pad()
            self.closed = True
        return code

    @property
    def room(self):
        return SEGMENT_BITS - self.fill

    @property
    def retained(self):
        return min(self.segment + 1, RING_SEGMENTS)

    @property
    def oldest(self):
        return self.segment + 1 - self.retained

    def segment_words(self, segment):
        if segment == self.segment:
            return -(-self.fill // 64)
        return SEGMENT_WORDS


def code_stream(vectors):
    coder = Coder()
    return [coder.code(vector, index) for index, vector in enumerate(vectors)], coder


# SIGNATURE BANK

def misr_step(signature, polynomial, vector):
    shifted = (signature << 1) & MASK32
    if signature >> 31:
        shifted ^= polynomial
    return shifted ^ vector


class SignatureBank:
    def __init__(self):
        self.store = [None] * (4 * SIGNATURE_WINDOWS)
        self.arm(6)

    def arm(self, window_log2):
        self.misr = [0] * 8
        self.count = 0
        self.log2 = window_log2
        self.size = 1 << window_log2
        self.windows = 0
        self.last_count = 0

    def take(self, vector, window_log2):
        self.misr = [misr_step(m, p, vector) for m, p in zip(self.misr, POLYNOMIALS)]
        self.count += 1
        if self.count == self.size:
            self.write()

    def write(self):
        slot = self.windows % SIGNATURE_WINDOWS
        for j in range(4):
            self.store[4 * slot + j] = (self.misr[2 * j] << 32) | self.misr[2 * j + 1]
        self.windows += 1
        self.last_count = self.count
        self.misr = [0] * 8
        self.count = 0

    def flush(self):
        if self.count:
            self.write()


def window_signatures(vectors, window_log2):
    signatures = []
    size = 1 << window_log2
    for start in range(0, len(vectors), size):
        misr = [0] * 8
        for vector in vectors[start:start + size]:
            misr = [misr_step(m, p, vector) for m, p in zip(misr, POLYNOMIALS)]
        signatures.append(misr)
    return signatures


# PROBE RECEIVER

@dataclass
class Beat:
    config: bool
    data: int
    start: bool = False
    end: bool = False
    lost: bool = False
    lose: bool = False


class ProbeReceiver:
    def __init__(self):
        self.config_allowed = False
        self.previous_config = False
        self.held = None
        self.lost_pending = False

    def cycle(self, valid, cfg, data, lose=False):
        config = bool(valid and cfg)
        marked = []

        if self.held is not None:
            self.held.end = not config
            marked.append(self.held)
            self.held = None

        if config and self.config_allowed:
            self.held = Beat(True, data & MASK32, start=not self.previous_config, lose=lose)
        elif valid and not cfg:
            marked.append(Beat(False, data & MASK32, lose=lose))

        if not config:
            self.config_allowed = True
        self.previous_config = config

        # FIFO
        delivered = []
        for beat in marked:
            if beat.lose:
                self.lost_pending = True
                continue
            beat.lost = self.lost_pending
            self.lost_pending = False
            delivered.append(beat)
        return delivered


class PacketParser:
    def __init__(self):
        self.open = False
        self.beats = []
        self.lost = False

    # each result is (packet, error), a packet being None when discarded
    def beat(self, beat):
        results = []
        if not beat.config:
            if self.open:
                self.open = False
                results.append((None, True))
            return results

        if beat.start:
            if self.open:
                results.append((None, True))
            self.open = True
            self.beats = []
            self.lost = False
        elif not self.open:
            # start beat lost: collect the rest and discard it
            self.open = True
            self.beats = []
            self.lost = True

        self.beats.append(beat.data)
        self.lost |= beat.lost

        if beat.end:
            self.open = False
            packet = self.check()
            results.append((packet, packet is None))
        return results

    def check(self):
        if self.lost or not self.beats:
            return None
        header = self.beats[0]
        op = header >> 28
        count = (header >> 24) & 0xF
        address = header & 0xFF
        data = self.beats[1:]
        if count < 1 or count > 8:
            return None
        if address + count - 1 > 0xFF:
            return None
        if op == OP_WRITE and len(data) == count:
            return (OP_WRITE, address, data)
        if op == OP_READ and not data:
            return (OP_READ, address, count)
        return None


def write_packet(address, values):
    header = (OP_WRITE << 28) | (len(values) << 24) | (address & 0xFF)
    return [(True, True, header)] + [(True, True, value & MASK32) for value in values]


def read_packet(address, count):
    return [(True, True, (OP_READ << 28) | (count << 24) | (address & 0xFF))]


def vector_beats(vectors):
    return [(True, False, vector) for vector in vectors]


def idle_beats(cycles):
    return [(False, False, 0)] * cycles


# Keeps a command packet clear of the vectors whose handling it changes:
# 12 core cycles of register update plus one of FIFO jitter, in probe cycles.
COMMAND_GAP = 12


def command(value):
    return write_packet(CTRL, [value]) + idle_beats(COMMAND_GAP)


# READOUT

def tag(frame_type, length):
    return (frame_type << 12) | length


def split32(value):
    return [(value >> 16) & 0xFFFF, value & 0xFFFF]


def split64(value):
    if value is None:
        return [None] * 4
    return [(value >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]


def frame(frame_type, payload):
    return [tag(frame_type, len(payload))] + payload


class Readout:
    def __init__(self):
        self.responses = deque()
        self.response_beats = 0
        self.drain = deque()
        self.current = deque()
        self.current_response = False
        self.fifo = deque()
        self.received = []
        self.cycle = 0
        self.host_ready = lambda cycle: True

    def offer_response(self, beats):
        if len(beats) > RESPONSE_BUFFER_BEATS - self.response_beats:
            return False
        self.responses.append(beats)
        self.response_beats += len(beats)
        return True

    def start_drain(self, frames):
        self.drain.extend(frames)

    def move(self):
        while len(self.fifo) < READOUT_FIFO_BEATS:
            if not self.current:
                if self.responses:
                    self.current = deque(self.responses.popleft())
                    self.current_response = True
                elif self.drain:
                    beats = self.drain.popleft()
                    self.current = deque((beat, False) for beat in beats)
                    if not self.drain:
                        last = self.current.pop()
                        self.current.append((last[0], True))
                    self.current_response = False
                else:
                    return
            if self.current_response:
                self.response_beats -= 1
                self.fifo.append((self.current.popleft(), False))
            else:
                self.fifo.append(self.current.popleft())

    def host(self):
        done = False
        if self.fifo and self.host_ready(self.cycle):
            beat, last = self.fifo.popleft()
            self.received.append(beat)
            done = last
        self.cycle += 1
        return done

    @property
    def empty(self):
        return not (self.responses or self.drain or self.current or self.fifo)


def parse_frames(beats):
    frames = []
    position = 0
    while position < len(beats):
        header = beats[position]
        frame_type = header >> 12
        length = header & 0xFFF
        payload = beats[position + 1:position + 1 + length]
        if len(payload) != length:
            raise DecodeError("frame cut short")
        frames.append((frame_type, payload))
        position += 1 + length
    return frames


# CHIP

class Chip:
    def __init__(self, in_flight=IN_FLIGHT_MAX):
        self.in_flight = in_flight
        self.coder = Coder()
        self.signatures = SignatureBank()
        self.reset()

    def reset(self):
        self.time = 0
        self.receiver = ProbeReceiver()
        self.parser = PacketParser()
        self.readout = Readout()
        self.coder.arm()
        self.signatures.arm(6)

        self.state = IDLE
        self.pre_count = 0
        self.post_count = 0
        self.window = 6
        self.trigger_enable = 0
        self.mask = [0] * N_TRIG
        self.value = [0] * N_TRIG
        self.target = [0] * N_TRIG
        self.occurrences = [0] * N_TRIG
        self.vector_count = 0
        self.trigger_index = MASK32
        self.overflow_count = 0
        self.packet_error_count = 0
        self.drop_count = 0

        self.triggered = False
        self.early_stopped = False
        self.arm_pending = False
        self.arm_ignored = False
        self.read_dropped = False
        self.overflow = False
        self.packet_error = False

        self.trigger_segment = None
        self.post_left = 0
        self.early_left = None
        self.early_deadline = None
        self.captured = []
        self.codes = []
        self.header = None
        self.drains = []

    # probe side

    def cycle(self, valid=False, cfg=False, data=0, lose=False):
        if self.early_left is not None and self.time > self.early_deadline:
            self.stop()

        for beat in self.receiver.cycle(valid, cfg, data, lose):
            self.core_beat(beat)

        self.readout.move()
        if self.time % PROBE_CYCLES_PER_READOUT_CYCLE == PROBE_CYCLES_PER_READOUT_CYCLE - 1:
            if self.readout.host():
                self.drain_done()
            self.readout.move()
        self.time += 1

    def run(self, beats):
        for beat in beats:
            self.cycle(*beat)

    def run_until_idle(self, limit=1_000_000):
        for _ in range(limit):
            if self.state == IDLE and self.readout.empty:
                return
            self.cycle()
        raise RuntimeError("chip did not return to idle")

    def core_beat(self, beat):
        if beat.lost:
            self.overflow_count = saturate(self.overflow_count + 1, 32)
            self.overflow = True

        for packet, error in self.parser.beat(beat):
            if error:
                self.packet_error_count = saturate(self.packet_error_count + 1, 32)
                self.packet_error = True
            else:
                self.apply(packet)

        if not beat.config:
            self.vector(beat.data)

    # registers

    def apply(self, packet):
        op, address, payload = packet
        if op == OP_WRITE:
            for offset, value in enumerate(payload):
                self.write_register(address + offset, value)
        else:
            beats = [((payload & 0xF) << 8) | address]
            for offset in range(payload):
                beats += split32(self.read_register(address + offset))
            if not self.readout.offer_response(frame(FRAME_RESPONSE, beats)):
                self.read_dropped = True

    def status(self):
        return (self.state
                | self.triggered << 4
                | self.early_stopped << 5
                | self.arm_pending << 6
                | self.arm_ignored << 7
                | self.read_dropped << 8
                | self.overflow << 9
                | self.packet_error << 10)

    def read_register(self, address):
        fixed = {
            ID: CHIP_ID,
            PARAMS: N_TRIG,
            STATUS: self.status(),
            PRE_COUNT: self.pre_count,
            POST_COUNT: self.post_count,
            WINDOW: self.window,
            TRIGGER_ENABLE: self.trigger_enable,
            VECTOR_COUNT: self.vector_count,
            TRIGGER_INDEX: self.trigger_index,
            OVERFLOW_COUNT: self.overflow_count,
            PACKET_ERROR_COUNT: self.packet_error_count,
            DROP_COUNT: self.drop_count,
        }
        if address in fixed:
            return fixed[address]
        k, field_index = divmod(address - COMPARATOR_BASE, 4)
        if address < COMPARATOR_BASE or k >= N_TRIG:
            return 0
        return (self.mask[k], self.value[k], self.target[k], self.occurrences[k])[field_index]

    def write_register(self, address, value):
        if address == CTRL:
            self.command(value)
        elif address == PRE_COUNT:
            self.pre_count = value
        elif address == POST_COUNT:
            self.post_count = value
        elif address == WINDOW:
            self.window = min(max(value, 6), 12)
        elif address == TRIGGER_ENABLE:
            self.trigger_enable = value & ((1 << N_TRIG) - 1)
        elif COMPARATOR_BASE <= address < COMPARATOR_BASE + 4 * N_TRIG:
            k, field_index = divmod(address - COMPARATOR_BASE, 4)
            if field_index == 0:
                self.mask[k] = value
            elif field_index == 1:
                self.value[k] = value
            elif field_index == 2:
                self.target[k] = value & 0xFFFF

    def command(self, value):
        if value & CTRL_CLEAR:
            self.overflow_count = 0
            self.packet_error_count = 0
            self.drop_count = 0
            self.arm_ignored = False
            self.read_dropped = False
            self.overflow = False
            self.packet_error = False
        if value & CTRL_STOP and self.state in (CAPTURE, POST_TRIGGER):
            self.stop()
        if value & CTRL_ARM:
            if self.state == IDLE:
                self.arm()
            elif self.state in (FLUSH, DRAIN):
                self.arm_pending = True
            else:
                self.arm_ignored = True

    # capture sequence

    def arm(self):
        self.arm_pending = False
        self.coder.arm()
        self.signatures.arm(self.window)
        self.vector_count = 0
        self.captured_count = 0
        self.trigger_index = MASK32
        self.occurrences = [0] * N_TRIG
        self.triggered = False
        self.early_stopped = False
        self.trigger_segment = None
        self.early_left = None
        self.captured = []
        self.codes = []
        self.state = CAPTURE

    def vector(self, vector):
        if self.state not in (CAPTURE, POST_TRIGGER):
            self.drop_count = saturate(self.drop_count + 1, 32)
            return

        # VECTOR_COUNT wraps, but PRE_COUNT is held against every vector captured since the arm
        index = self.vector_count
        eligible = self.captured_count >= self.pre_count
        self.vector_count = (self.vector_count + 1) & MASK32
        self.captured_count += 1
        self.captured.append((index, vector))
        self.signatures.take(vector, self.window)

        fired = False
        if self.state == CAPTURE and eligible:
            for k in range(N_TRIG):
                if vector & self.mask[k] == self.value[k] & self.mask[k]:
                    self.occurrences[k] = saturate(self.occurrences[k] + 1, 16)
                    if self.trigger_enable >> k & 1 and self.occurrences[k] == max(self.target[k], 1):
                        fired = True

        code = self.coder.code(vector, index)
        self.codes.append(code)

        if fired:
            self.trigger_index = index
            self.triggered = True
            self.state = POST_TRIGGER
            self.trigger_segment = code.segment
            self.post_left = self.post_count
            if self.post_left == 0:
                self.stop()
            return

        if self.state != POST_TRIGGER:
            return

        self.post_left -= 1
        if self.post_left == 0:
            self.stop()
            return

        if self.early_left is not None:
            self.early_left -= 1
            if self.early_left == 0:
                self.stop()
            return

        if (self.coder.segment == self.trigger_segment + 3
                and self.coder.room < EARLY_STOP_ROOM):
            self.early_stopped = True
            self.early_left = self.in_flight
            self.early_deadline = self.time + self.in_flight
            if self.in_flight == 0:
                self.stop()

    def stop(self):
        self.early_left = None
        self.state = FLUSH
        self.coder.ring.pad()
        self.signatures.flush()
        self.header = self.header_fields()
        frames = self.drain_frames()
        self.drains.append(frames)
        self.state = DRAIN
        self.readout.start_drain(frames)

    def drain_done(self):
        self.state = IDLE
        if self.arm_pending:
            self.arm()

    # drain

    def header_fields(self):
        coder = self.coder
        oldest_first = coder.first_index[coder.oldest]
        return {
            "status": self.status(),
            "vectors": self.vector_count,
            "trigger_index": self.trigger_index,
            "retained": coder.retained,
            "oldest": coder.oldest & 0xFFFF,
            "last_bits": coder.fill,
            "oldest_first_index": 0 if oldest_first is None else oldest_first,
            "windows": self.signatures.windows,
            "last_window": self.signatures.last_count,
            "window": self.signatures.log2,
            "drop_count": self.drop_count,
        }

    def drain_frames(self):
        header = self.header
        coder = self.coder
        dictionary = coder.dictionary
        frames = []

        frames.append(frame(FRAME_HEADER,
                            [header["status"]]
                            + split32(header["vectors"])
                            + split32(header["trigger_index"])
                            + [header["retained"], header["oldest"], header["last_bits"]]
                            + split32(header["oldest_first_index"])
                            + split32(header["windows"])
                            + [header["last_window"], header["window"]]
                            + split32(header["drop_count"])))

        for segment in range(coder.oldest, coder.segment + 1):
            base = (segment % RING_SEGMENTS) * SEGMENT_WORDS
            payload = []
            for word in range(coder.segment_words(segment)):
                payload += split64(coder.ring.read(base + word))
            frames.append(frame(FRAME_TRACE, payload))

        for way in range(WAYS):
            payload = []
            for index in range(SETS):
                if dictionary.valid[index][way]:
                    payload += split32(dictionary.data[index][way])
                else:
                    payload += [None, None]
            frames.append(frame(FRAME_DICTIONARY, payload))

        payload = []
        for group in range(SETS // 4):
            bits = 0
            for j in range(4):
                for way in range(WAYS):
                    bits |= dictionary.valid[4 * group + j][way] << (4 * j + way)
            payload.append(bits)
        frames.append(frame(FRAME_VALID, payload))

        windows = self.signatures.windows
        for window in range(max(0, windows - SIGNATURE_WINDOWS), windows):
            slot = window % SIGNATURE_WINDOWS
            payload = []
            for j in range(4):
                payload += split64(self.signatures.store[4 * slot + j])
            frames.append(frame(FRAME_SIGNATURE, payload))

        frames.append(frame(FRAME_END, []))
        return frames


# HOST DECODER

class DecodeError(Exception):
    pass


@dataclass
class Capture:
    header: dict
    segments: list
    dictionary: list
    valid: list
    signatures: list
    codes: list = field(default_factory=list)
    vectors: list = field(default_factory=list)


def join(beats):
    value = 0
    for beat in beats:
        value = (value << 16) | (beat or 0)
    return value


class BitReader:
    def __init__(self, words):
        self.words = [word or 0 for word in words]
        self.position = 0

    def take(self, bits):
        value = 0
        for _ in range(bits):
            word = self.words[self.position // 64]
            value = (value << 1) | (word >> (63 - self.position % 64)) & 1
            self.position += 1
        return value


def read_code(reader):
    if reader.take(1) == 0:
        index = reader.take(11)
        return Code(HIT, index >> 2, index & 3, None)
    kind = EVICTION if reader.take(1) else LITERAL
    way = reader.take(2)
    vector = reader.take(32)
    replaced = reader.take(32) if kind == EVICTION else 0
    return Code(kind, set_of(vector), way, vector, replaced)


def split_drain(frames):
    drain = [(kind, payload) for kind, payload in frames if kind != FRAME_RESPONSE]
    kinds = [kind for kind, _ in drain]
    if not kinds or kinds[0] != FRAME_HEADER or kinds[-1] != FRAME_END:
        raise DecodeError("drain does not start with a header and end with an end frame")

    payload = drain[0][1]
    header = {
        "status": payload[0],
        "vectors": join(payload[1:3]),
        "trigger_index": join(payload[3:5]),
        "retained": payload[5],
        "oldest": payload[6],
        "last_bits": payload[7],
        "oldest_first_index": join(payload[8:10]),
        "windows": join(payload[10:12]),
        "last_window": payload[12],
        "window": payload[13],
        "drop_count": join(payload[14:16]),
    }

    position = 1
    segments = []
    for _ in range(header["retained"]):
        kind, payload = drain[position]
        if kind != FRAME_TRACE:
            raise DecodeError("trace frame expected")
        segments.append([join(payload[i:i + 4]) for i in range(0, len(payload), 4)])
        position += 1

    dictionary = []
    for way in range(WAYS):
        kind, payload = drain[position]
        if kind != FRAME_DICTIONARY or len(payload) != 2 * SETS:
            raise DecodeError("dictionary frame expected")
        dictionary.append([join(payload[2 * i:2 * i + 2]) for i in range(SETS)])
        position += 1

    kind, payload = drain[position]
    if kind != FRAME_VALID:
        raise DecodeError("valid frame expected")
    valid = [[bool(payload[index // 4] >> (4 * (index % 4) + way) & 1) for way in range(WAYS)]
             for index in range(SETS)]
    position += 1

    signatures = []
    while drain[position][0] == FRAME_SIGNATURE:
        payload = drain[position][1]
        signatures.append([join(payload[2 * k:2 * k + 2]) for k in range(8)])
        position += 1
    if position != len(drain) - 1:
        raise DecodeError("unexpected frame in drain")

    return Capture(header, segments, dictionary, valid, signatures)


def decode_capture(frames):
    capture = split_drain(frames)
    header = capture.header

    # codes of each retained segment
    codes = []
    last = len(capture.segments) - 1
    for number, words in enumerate(capture.segments):
        reader = BitReader(words)
        end = header["last_bits"] if number == last else SEGMENT_BITS
        while reader.position < end:
            if number != last and SEGMENT_BITS - reader.position < MAX_CODE_BITS:
                break
            codes.append(read_code(reader))
        if reader.position > end:
            raise DecodeError("code runs past the end of the last segment")

    # dictionary at the start of the oldest retained segment
    entries = [[capture.dictionary[way][index] if capture.valid[index][way] else None
                for way in range(WAYS)] for index in range(SETS)]
    written = set()
    for code in codes:
        if code.kind == HIT or (code.set, code.way) in written:
            continue
        written.add((code.set, code.way))
        entries[code.set][code.way] = code.replaced if code.kind == EVICTION else None

    # forward decode
    vectors = []
    index = header["oldest_first_index"]
    for code in codes:
        if code.kind == HIT:
            vector = entries[code.set][code.way]
            if vector is None:
                raise DecodeError(f"hit on an empty entry at vector {index}")
            code.vector = vector
        else:
            entries[code.set][code.way] = code.vector
        vectors.append((index, code.vector))
        index += 1

    capture.codes = codes
    capture.vectors = vectors
    return capture


def decode_beats(beats):
    return decode_capture(parse_frames(beats))


# STANDARD STREAMS

def vector_in_set(index, rng):
    upper = rng.getrandbits(23) << 9
    low = index ^ ((upper >> 9) & 0x1FF) ^ ((upper >> 18) & 0x1FF) ^ ((upper >> 27) & 0x1F)
    return upper | low


def distinct_vectors(count, rng):
    chosen = set()
    vectors = []
    while len(vectors) < count:
        vector = rng.getrandbits(32)
        if vector not in chosen:
            chosen.add(vector)
            vectors.append(vector)
    return vectors


def four_per_set(rng):
    chosen = set()
    vectors = []
    for index in range(SETS):
        members = set()
        while len(members) < WAYS:
            vector = vector_in_set(index, rng)
            if vector not in chosen:
                members.add(vector)
                chosen.add(vector)
        vectors += sorted(members)
    rng.shuffle(vectors)
    return vectors


def standard_streams(length=40_000, seed=1):
    rng = random.Random(seed)
    loop_1200 = distinct_vectors(1200, rng)
    loop_2048 = four_per_set(rng)
    repeats = [vector for vector in distinct_vectors(length // 8, rng) for _ in range(8)]
    return {
        "random": [rng.getrandbits(32) for _ in range(length)],
        "loop of 1,200 distinct": [loop_1200[i % 1200] for i in range(length)],
        "loop of 2,048, four per set": [loop_2048[i % 2048] for i in range(length)],
        "runs of eight repeats": repeats[:length],
    }


def figures(vectors):
    codes, coder = code_stream(vectors)
    counts = {kind: sum(1 for code in codes if code.kind == kind) for kind in CODE_BITS}
    bits = coder.bits
    return {
        "vectors": len(vectors),
        "bits per vector": bits / len(vectors),
        "compression": 32 * len(vectors) / bits,
        "hits": counts[HIT],
        "literals": counts[LITERAL],
        "evictions": counts[EVICTION],
        "segments": coder.segment + 1,
        "vectors per segment": len(vectors) / (coder.segment + coder.fill / SEGMENT_BITS),
    }


def main():
    parser = argparse.ArgumentParser(description="Compression figures of the trace coder")
    parser.add_argument("--length", type=int, default=40_000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{'stream':30} {'bits/vector':>11} {'ratio':>6} {'hits':>7} {'literals':>8} "
          f"{'evictions':>9} {'segments':>8} {'vectors/segment':>15}")
    for name, vectors in standard_streams(arguments.length, arguments.seed).items():
        result = figures(vectors)
        print(f"{name:30} {result['bits per vector']:11.2f} {result['compression']:6.2f} "
              f"{result['hits']:7d} {result['literals']:8d} {result['evictions']:9d} "
              f"{result['segments']:8d} {result['vectors per segment']:15.0f}")


if __name__ == "__main__":
    main()
