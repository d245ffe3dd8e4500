import copy
from dataclasses import dataclass, field

READ = 0
FILL = 1
WRITE = 2
INVALIDATE = 3
CONFIG_READ = 4
CONFIG_WRITE = 5

DATA = 0
MISS = 1
ACK = 2
VICTIM_ADDRESS = 3
VICTIM = 4
CONFIG = 5
ERROR = 6
DATA_POISONED = 7
VICTIM_POISONED = 8

SLICES = 8
SETS = 64
WAYS = 8
WORDS = 8
SIGNATURES = 1 << 14
COUNTER_MAX = 3
COUNTER_RESET = 1

IDENTIFICATION = 0x00
CONTROL = 0x04
SENSOR_CONTROL = 0x08
SENSOR_STATUS = 0x0C
ERROR_COUNTS = 0x10
INJECT_CONTROL = 0x14
INJECT_MASK_LOW = 0x18
INJECT_MASK_HIGH = 0x1C
STATUS = 0x20

IDENTIFICATION_VALUE = 0x4C4C4338
LINE_MASK = (1 << 512) - 1
BEAT_MASK = (1 << 256) - 1
DATA_CHECK_BITS = 8


def secded_columns(check_bits, count):
    # check-bit columns of the data bits: odd weights from three up, in increasing value
    columns = []
    for weight in range(3, check_bits + 1, 2):
        columns += [value for value in range(1 << check_bits) if bin(value).count("1") == weight]
    return columns[:count]


DATA_COLUMNS = secded_columns(DATA_CHECK_BITS, 64)


def data_word_outcome(mask):
    # The decoder sees only the syndrome of the flipped bits. A data column flips that bit back, one
    # check bit alone reads as a check-bit error, and any other nonzero syndrome is uncorrectable.
    syndrome = 0
    for bit in range(64):
        if mask >> bit & 1:
            syndrome ^= DATA_COLUMNS[bit]
    if syndrome == 0:
        return "clean", mask
    if syndrome in DATA_COLUMNS:
        return "corrected", mask ^ 1 << DATA_COLUMNS.index(syndrome)
    if bin(syndrome).count("1") == 1:
        return "corrected", mask
    return "uncorrectable", mask


def request_beats(opcode):
    return 2 if opcode in (FILL, WRITE) else 1


def slice_of(address):
    folded = 0
    bits = (address >> 6) & ((1 << 40) - 1)
    while bits:
        folded ^= bits & 7
        bits >>= 3
    return folded


def set_of(address):
    return (address >> 6) & (SETS - 1)


def tag_of(address):
    return (address >> 12) & ((1 << 34) - 1)


def counter_word(signature):
    return signature & 0x3FF


def counter_bank(signature):
    return signature & 3


def make_address(slice_number, set_index, tag_high):
    # tag bits [2:0] are chosen to land in the slice
    base = (tag_high << 15) | (set_index << 6)
    for low in range(8):
        address = base | (low << 12)
        if slice_of(address) == slice_number:
            return address
    raise AssertionError("no address for slice")


@dataclass
class Beat:
    status: int
    beat: int
    slice: int
    data: int = 0
    unchecked_words: int = 0


@dataclass
class Response:
    beats: list
    value_mask: int = 0xFFFFFFFF

    @property
    def status(self):
        return self.beats[0].status


@dataclass
class Way:
    valid: bool = False
    dirty: bool = False
    tag: int = 0
    signature: int = 0
    reuse: bool = False
    rrpv: int = 0
    line: int = 0
    tag_error_bits: int = 0
    data_error_masks: dict = field(default_factory=dict)


@dataclass
class Injection:
    data: bool
    index: int
    mask: int


class Slice:
    def __init__(self, number):
        self.number = number
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.counters = [COUNTER_RESET] * SIGNATURES
        self.injection = None

    def find(self, set_index, tag):
        for way_index, way in enumerate(self.sets[set_index]):
            if way.valid and way.tag == tag:
                return way_index
        return None

    def choose_victim(self, set_index):
        row = self.sets[set_index]
        for way_index, way in enumerate(row):
            if not way.valid:
                return way_index
        age = COUNTER_MAX - max(way.rrpv for way in row)
        for way in row:
            way.rrpv += age
        for way_index, way in enumerate(row):
            if way.rrpv == 3:
                return way_index
        raise AssertionError("aging left no way at 3")

    def increment(self, signature):
        self.counters[signature] = min(COUNTER_MAX, self.counters[signature] + 1)

    def decrement(self, signature):
        self.counters[signature] = max(0, self.counters[signature] - 1)


class Cluster:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slices = [Slice(number) for number in range(SLICES)]
        self.insert_distant = False
        self.sensor_channel = 0
        self.sensor_started_channel = None
        self.sensor_code_channel = 0
        self.tag_corrected = 0
        self.tag_uncorrectable = 0
        self.data_corrected = 0
        self.data_uncorrectable = 0
        self.inject_control = 0
        self.inject_mask_low = 0
        self.inject_mask_high = 0

    def copy(self):
        return copy.deepcopy(self)

    def counter(self, slice_number, signature):
        return self.slices[slice_number].counters[signature]

    def way_of(self, address):
        slice_state = self.slices[slice_of(address)]
        return slice_state.find(set_of(address), tag_of(address))

    def request(self, opcode, address, signature=0, line=0):
        if opcode in (CONFIG_READ, CONFIG_WRITE):
            return self.configuration(opcode, address & 0xFF, line & 0xFFFFFFFF)
        if opcode > CONFIG_WRITE:
            return Response([Beat(ERROR, 0, 0)])
        return self.lookup(opcode, address, signature, line & LINE_MASK)

    # configuration registers

    def error_counts(self):
        return (self.tag_corrected
                | self.tag_uncorrectable << 8
                | self.data_corrected << 16
                | self.data_uncorrectable << 24)

    def configuration(self, opcode, register, value):
        readable = {
            IDENTIFICATION: IDENTIFICATION_VALUE,
            CONTROL: int(self.insert_distant),
            SENSOR_CONTROL: self.sensor_channel,
            SENSOR_STATUS: self.sensor_code_channel << 12,
            ERROR_COUNTS: self.error_counts(),
            INJECT_CONTROL: self.inject_control,
            INJECT_MASK_LOW: self.inject_mask_low,
            INJECT_MASK_HIGH: self.inject_mask_high,
            STATUS: 1,
        }
        if register not in readable:
            return Response([Beat(ERROR, 0, 0)])

        if opcode == CONFIG_READ:
            value_mask = 0xFFFFFFFF
            # Code, done and busy depend on conversion timing, which is not modelled, so no bit of
            # SENSOR_STATUS is compared. The testbench checks the register itself.
            if register == SENSOR_STATUS:
                value_mask = 0
            if register == SENSOR_CONTROL:
                value_mask = 0xF
            return Response([Beat(CONFIG, 0, 0, readable[register])], value_mask)

        if register == CONTROL:
            self.insert_distant = bool(value & 1)
        elif register == SENSOR_CONTROL:
            self.sensor_channel = value & 0xF
        elif register == ERROR_COUNTS:
            self.tag_corrected = 0
            self.tag_uncorrectable = 0
            self.data_corrected = 0
            self.data_uncorrectable = 0
        elif register == INJECT_CONTROL:
            self.inject_control = value & 0x772
            if value & 1:
                target = self.slices[(value >> 8) & 7]
                mask = self.inject_mask_high << 32 | self.inject_mask_low
                target.injection = Injection(bool(value & 2), (value >> 4) & 7, mask)
        elif register == INJECT_MASK_LOW:
            self.inject_mask_low = value
        elif register == INJECT_MASK_HIGH:
            self.inject_mask_high = value
        return Response([Beat(CONFIG, 0, 0, value)])

    # sensor conversions

    def sensor_start(self):
        self.sensor_started_channel = self.sensor_channel

    def sensor_capture(self):
        assert self.sensor_started_channel is not None, "capture without a start"
        self.sensor_code_channel = self.sensor_started_channel
        self.sensor_started_channel = None

    def sensor_reset(self):
        # a conversion in flight is lost, and the flush after the reset loads nothing
        self.sensor_started_channel = None
        self.sensor_code_channel = 0

    # error counting

    def count(self, name, amount=1):
        setattr(self, name, min(255, getattr(self, name) + amount))

    def read_line(self, way):
        # masks of the poisoned words and of the words read back with flipped bits
        poisoned = 0
        unchecked = 0
        corrected = False
        for word, mask in way.data_error_masks.items():
            outcome, left = data_word_outcome(mask)
            if outcome == "corrected":
                corrected = True
            elif outcome == "uncorrectable":
                poisoned |= 1 << word
            if left:
                unchecked |= 1 << word
        if corrected:
            self.count("data_corrected")
        if poisoned:
            self.count("data_uncorrectable")
        return poisoned, unchecked

    def write_line(self, slice_state, way, line):
        way.line = line
        way.data_error_masks = {}
        injection = slice_state.injection
        if injection is not None and injection.data:
            if injection.mask:
                way.data_error_masks[injection.index] = injection.mask
            slice_state.injection = None

    def write_tag_row(self, slice_state, set_index):
        injection = slice_state.injection
        if injection is not None and not injection.data:
            slice_state.sets[set_index][injection.index].tag_error_bits = bin(injection.mask).count("1")
            slice_state.injection = None

    # lookups

    def line_beats(self, status, slice_number, line, unchecked):
        return [
            Beat(status, 0, slice_number, line & BEAT_MASK, unchecked & 0xF),
            Beat(status, 1, slice_number, line >> 256, unchecked >> 4),
        ]

    def victim_response(self, slice_number, victim_address, line, errors):
        poisoned, unchecked = errors
        status = VICTIM_POISONED if poisoned else VICTIM
        beats = [Beat(VICTIM_ADDRESS, 0, slice_number, victim_address)]
        return Response(beats + self.line_beats(status, slice_number, line, unchecked))

    def first_hit(self, slice_state, way):
        way.rrpv = 0
        if not way.reuse:
            way.reuse = True
            slice_state.increment(way.signature)

    def lookup(self, opcode, address, signature, line):
        slice_number = slice_of(address)
        slice_state = self.slices[slice_number]
        set_index = set_of(address)
        tag = tag_of(address)
        row = slice_state.sets[set_index]

        # tag check of the whole set
        corrected = [way for way in row if way.tag_error_bits == 1]
        broken = [way_index for way_index, way in enumerate(row) if way.tag_error_bits >= 2]
        for way in corrected:
            way.tag_error_bits = 0
        if corrected:
            self.count("tag_corrected")
        if broken:
            for way_index in broken:
                row[way_index] = Way()
            self.count("tag_uncorrectable")
            self.write_tag_row(slice_state, set_index)
            return Response([Beat(ERROR, 0, slice_number)])

        hit_way = slice_state.find(set_index, tag)
        response = None

        if opcode == READ:
            if hit_way is None:
                response = Response([Beat(MISS, 0, slice_number)])
            else:
                way = row[hit_way]
                poisoned, unchecked = self.read_line(way)
                self.first_hit(slice_state, way)
                status = DATA_POISONED if poisoned else DATA
                response = Response(self.line_beats(status, slice_number, way.line, unchecked))

        elif opcode == WRITE:
            if hit_way is None:
                response = Response([Beat(MISS, 0, slice_number)])
            else:
                way = row[hit_way]
                self.first_hit(slice_state, way)
                way.dirty = True
                self.write_line(slice_state, way, line)
                response = Response([Beat(ACK, 0, slice_number)])

        elif opcode == INVALIDATE:
            response = Response([Beat(ACK, 0, slice_number)])
            if hit_way is not None:
                way = row[hit_way]
                if way.dirty:
                    errors = self.read_line(way)
                    response = self.victim_response(slice_number, (address >> 6) & ((1 << 40) - 1), way.line, errors)
                row[hit_way] = Way()

        elif opcode == FILL:
            response = Response([Beat(ACK, 0, slice_number)])
            if hit_way is None:
                counter = slice_state.counters[signature]
                if counter > 0 or self.insert_distant:
                    victim_index = slice_state.choose_victim(set_index)
                    victim = row[victim_index]
                    if victim.valid and not victim.reuse:
                        slice_state.decrement(victim.signature)
                    if victim.valid and victim.dirty:
                        errors = self.read_line(victim)
                        victim_address = victim.tag << 6 | set_index
                        response = self.victim_response(slice_number, victim_address, victim.line, errors)
                    inserted = Way(valid=True, tag=tag, signature=signature, rrpv=3 if counter == 0 else 2)
                    row[victim_index] = inserted
                    self.write_line(slice_state, inserted, line)

        self.write_tag_row(slice_state, set_index)
        return response
