#!/usr/bin/env python3
import argparse
import os
import random
import sys

import llc_model as m

WEST = 0
EAST = 1

# Each case file holds one 128-bit record a line, read by the testbench with $readmemh.
#   BEGIN    [31:0] number of records, BEGIN and END included
#   REQUEST  [123] east port, [122] send only after every earlier response, [121] hit latency sample,
#            [120] exactly one idle cycle on its port before it, [119:116] measurement phase,
#            [115:112] data kind, [111:80] line tag or value, [79:0] header;
#            always followed by its EXPECT record
#   EXPECT   [123:120] status of the first beat, [119:116] status of the data beats, [115:113] slice,
#            [111:104] 64-bit words left unchecked, [103:100] data kind, [99:98] value check,
#            [95:56] victim address [45:6], [55:24] line tag or value
#   RESET    [31:0] cycles of rst_n low, [63:32] cycles of unchecked traffic before it,
#            [67:64] sensor channel started after it, [68] start it, [69] check the status is cleared
#   WAIT     [31:0] idle cycles after every earlier response
#   SENSOR   [123] east port, [3:0] channel, [7:4] channel started while busy, [8] start while busy,
#            [9] sensor reset first, [10] clear it in the next cycle, [11] a conversion in flight first,
#            [15:12] its channel, [16] check the status after the reset, [17] start only
#   REPORT   [3:0] measurement phase, [7:4] figure, [10:8] slice, [11] responses back to back too
#   ALTERNATIVE  the other accepted outcome of an order-free race, laid out as EXPECT, with
#            [19:16] race group and [20] group rule (0 once taken the alternative stays, 1 one outcome
#            for the whole group); follows the EXPECT record of its request
# A line's data is sixteen 32-bit words, word k = tag ^ (0x9E3779B9 * (k + 1)).
REQUEST = 1
EXPECT = 2
RESET = 3
WAIT = 4
SENSOR = 5
REPORT = 7
END = 8
ALTERNATIVE = 9
BEGIN = 10

ORDERED = 0
SAME = 1

DATA_ZERO = 0
DATA_LINE = 1
DATA_VALUE = 2

CHECK_ALL = 0
CHECK_NONE = 1
CHECK_CHANNEL = 2

PORT_BEATS = 1
SLICE_LOOKUPS = 2
HIT_LATENCY = 3
ONE_PORT_BEATS = 4
SAME_BANK = 5
DIFFERENT_BANKS = 6
BURST = 7
ISSUE_HOLD = 8
BUFFER_WORDS = 9

LINE_STEP = 0x9E3779B9


def line_of(tag):
    return sum((((tag ^ (LINE_STEP * (word + 1))) & 0xFFFFFFFF) << (32 * word)) for word in range(16))


class CaseFile:
    def __init__(self, name):
        self.name = name
        self.model = m.Cluster()
        self.records = []
        self.next_id = 0
        self.next_tag = 1
        self.lines = {0: 0}
        self.alternative = None
        self.group = 0
        self.rule = ORDERED

    def new_line(self, tag=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag += 1
        self.lines[line_of(tag)] = tag
        return tag

    def request(self, port, opcode, address, signature=0, tag=None, value=None,
                serialise=False, latency=False, phase=0, alone=False, idle_before=False):
        data_kind = DATA_ZERO
        payload = 0
        line = 0
        if opcode in (m.FILL, m.WRITE):
            tag = self.new_line() if tag is None else tag
            data_kind = DATA_LINE
            payload = tag
            line = line_of(tag)
        elif value is not None:
            data_kind = DATA_VALUE
            payload = value
            line = value

        source = self.next_id
        self.next_id += 1
        assert source < 0x8000, "source identifiers are exhausted"
        header = (address & ((1 << 46) - 1)) | opcode << 46 | signature << 50 | source << 64
        self.records.append(REQUEST << 124 | port << 123 | int(serialise) << 122 | int(latency) << 121
                            | int(idle_before) << 120 | phase << 116 | data_kind << 112 | payload << 80 | header)

        response = self.model.request(opcode, address, signature, line)
        self.records.append(self.expect(response))
        if self.alternative is not None and not alone:
            other = self.alternative.request(opcode, address, signature, line)
            if other != response:
                self.records.append(self.expect(other, ALTERNATIVE) | self.rule << 20 | self.group << 16)
        return response

    def read_as_value(self, port, address, value, **options):
        # a line that test mode stored from one bus beat reads back as that beat twice, so both
        # beats carry the value in their low word and zeros above it
        response = self.request(port, m.READ, address, **options)
        assert response.status == m.DATA, "the line must be resident"
        fields = 0xFF << 104 | 0xF << 100 | 3 << 98 | 0xFFFFFFFF << 24
        self.records[-1] = self.records[-1] & ~fields | DATA_VALUE << 100 | CHECK_ALL << 98 | value << 24

    def race(self, group, rule, early=()):
        # the alternative model takes the other order, with the early requests applied first
        self.alternative = self.model.copy()
        self.group = group
        self.rule = rule
        for opcode, register, value in early:
            self.alternative.request(opcode, register, 0, value)

    def settle(self, signatures=()):
        # both orders must have left the same state, apart from counters of the given signatures
        other = self.alternative
        self.alternative = None
        for mine, theirs in zip(self.model.slices, other.slices):
            assert mine.sets == theirs.sets and mine.injection == theirs.injection, "race outcomes differ"
            for signature in signatures:
                theirs.counters[signature] = mine.counters[signature]
            assert mine.counters == theirs.counters, "race outcomes differ in the counters"
        for name in ("insert_distant", "inject_control", "inject_mask_low", "inject_mask_high",
                     "tag_corrected", "tag_uncorrectable", "data_corrected", "data_uncorrectable"):
            assert getattr(self.model, name) == getattr(other, name), f"race outcomes differ in {name}"

    def expect(self, response, kind=EXPECT):
        beats = response.beats
        first = beats[0]
        data_status = first.status
        victim_address = 0
        data_beats = beats
        if first.status == m.VICTIM_ADDRESS:
            victim_address = first.data
            data_beats = beats[1:]
            data_status = data_beats[0].status
        unchecked = 0
        data_kind = DATA_ZERO
        payload = 0
        check = CHECK_ALL
        if len(data_beats) == 2:
            unchecked = data_beats[0].unchecked_words | data_beats[1].unchecked_words << 4
            line = data_beats[0].data | data_beats[1].data << 256
            data_kind = DATA_LINE
            payload = self.lines[line]
        elif first.status == m.CONFIG:
            data_kind = DATA_VALUE
            payload = first.data
            if response.value_mask == 0:
                check = CHECK_NONE
            elif response.value_mask == 0xF:
                check = CHECK_CHANNEL
        return (kind << 124 | first.status << 120 | data_status << 116 | first.slice << 113
                | unchecked << 104 | data_kind << 100 | check << 98 | victim_address << 56 | payload << 24)

    def reset(self, pulse, filler=0, channel=None, check_cleared=False):
        sensor = 0 if channel is None else 1 << 68 | channel << 64
        self.records.append(RESET << 124 | sensor | int(check_cleared) << 69 | filler << 32 | pulse)
        self.model.reset()
        if channel is not None:
            self.model.sensor_channel = channel
            self.model.sensor_start()
            self.model.sensor_capture()

    def wait(self, cycles):
        self.records.append(WAIT << 124 | cycles)

    def sensor(self, port, channel, busy_channel=None, reset=False, clear=False, in_flight=None,
               check_cleared=False, start_only=False):
        record = SENSOR << 124 | port << 123 | channel | int(start_only) << 17
        if busy_channel is not None:
            record |= 1 << 8 | busy_channel << 4
        if in_flight is not None:
            record |= 1 << 11 | in_flight << 12
        record |= int(reset) << 9 | int(clear) << 10 | int(check_cleared) << 16
        # one conversion at a time, whichever port runs it
        self.wait(1)
        self.records.append(record)
        self.sensor_conversions(channel, busy_channel, reset, in_flight, start_only)

    def sensor_conversions(self, channel, busy_channel, reset, in_flight, start_only):
        # A start-only conversion is left busy for the next main reset to drop, and one in flight
        # before a sensor reset is dropped by it.
        model = self.model
        if start_only:
            model.sensor_channel = channel
            model.sensor_start()
            return
        if in_flight is not None:
            model.sensor_channel = in_flight
            model.sensor_start()
            if not reset:
                model.sensor_capture()
        if reset:
            model.sensor_channel = 0
            model.sensor_reset()
        model.sensor_channel = channel
        model.sensor_start()
        if busy_channel is not None:
            model.sensor_channel = busy_channel
        model.sensor_capture()
        if busy_channel is not None:
            model.sensor_start()
            model.sensor_capture()

    def report(self, kind, phase=0, slice_number=0, responses=False):
        self.records.append(REPORT << 124 | int(responses) << 11 | slice_number << 8 | kind << 4 | phase)

    def write(self, folder):
        records = [BEGIN << 124 | (len(self.records) + 2)] + self.records + [END << 124]
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/make_cases.py, do not edit\n")
            for record in records:
                handle.write(f"{record:032x}\n")
        return len(records)


# addressing

def address(slice_number, set_index, tag_high):
    return m.make_address(slice_number, set_index, tag_high)


def register_read(case, port, register, **options):
    return case.request(port, m.CONFIG_READ, register, **options)


def register_write(case, port, register, value, **options):
    return case.request(port, m.CONFIG_WRITE, register, value=value, **options)


def set_mode(case, distant):
    register_write(case, WEST, m.CONTROL, int(distant), serialise=True)
    register_read(case, EAST, m.CONTROL, serialise=True)


def fill_set(case, port, slice_number, set_index, signature, tags, **options):
    for tag in tags:
        case.request(port, m.FILL, address(slice_number, set_index, tag), signature, **options)


# directed cases

def registers(case):
    for port in (WEST, EAST):
        register_read(case, port, m.IDENTIFICATION, serialise=True)
        register_read(case, port, (0x2A5 << 12) | m.IDENTIFICATION)
        register_read(case, port, m.STATUS)
        register_read(case, port, m.CONTROL)
        register_read(case, port, m.ERROR_COUNTS)
        register_read(case, port, m.SENSOR_STATUS)
        for register in (0x02, 0x24, 0x80, 0xFC):
            register_read(case, port, register)
            register_write(case, port, register, 0x1111)
        for opcode in range(6, 16):
            case.request(port, opcode, address(port * 4, 0, 1), 3)

    register_write(case, WEST, m.INJECT_MASK_LOW, 0xDEADBEEF, serialise=True)
    register_write(case, WEST, m.INJECT_MASK_HIGH, 0x01234567)
    register_write(case, WEST, m.INJECT_CONTROL, 0x512)
    register_read(case, WEST, m.INJECT_MASK_LOW)
    register_read(case, WEST, m.INJECT_MASK_HIGH)
    register_read(case, WEST, m.INJECT_CONTROL)
    register_write(case, WEST, m.INJECT_MASK_LOW, 0)
    register_write(case, WEST, m.INJECT_MASK_HIGH, 0)
    register_write(case, WEST, m.INJECT_CONTROL, 0)
    register_write(case, EAST, m.SENSOR_CONTROL, 0x5, serialise=True)
    register_read(case, EAST, m.SENSOR_CONTROL)
    register_write(case, EAST, m.IDENTIFICATION, 0x1234)
    register_read(case, EAST, m.IDENTIFICATION)
    register_write(case, EAST, m.STATUS, 0)
    register_read(case, EAST, m.STATUS)
    register_write(case, EAST, m.SENSOR_STATUS, 0xFFFF)
    register_write(case, EAST, m.ERROR_COUNTS, 0xFF)
    register_read(case, EAST, m.ERROR_COUNTS)


def basic_lookups(case):
    for slice_number in range(8):
        port = slice_number & 1
        set_index = 8 + slice_number + 32 * port
        signature = 0x100 * port + slice_number
        first = address(slice_number, set_index, 0x10)
        case.request(port, m.READ, first)
        case.request(port, m.FILL, first, signature)
        case.request(port, m.READ, first)
        case.request(port, m.FILL, first, signature)
        case.request(port, m.WRITE, first)
        case.request(port, m.READ, first)
        case.request(port, m.WRITE, address(slice_number, set_index, 0x11))
        case.request(port, m.INVALIDATE, address(slice_number, set_index, 0x12))

        others = [0x20 + way for way in range(7)]
        fill_set(case, port, slice_number, set_index, signature, others)
        case.request(port, m.WRITE, address(slice_number, set_index, others[1]))
        case.request(port, m.READ, address(slice_number, set_index, others[2]))
        case.request(port, m.FILL, address(slice_number, set_index, 0x30), signature)
        case.request(port, m.FILL, address(slice_number, set_index, 0x31), signature)
        case.request(port, m.FILL, address(slice_number, set_index, 0x32), signature)
        case.request(port, m.INVALIDATE, address(slice_number, set_index, others[2]))
        case.request(port, m.INVALIDATE, address(slice_number, set_index, 0x30))
        case.request(port, m.WRITE, address(slice_number, set_index, 0x31))
        case.request(port, m.INVALIDATE, address(slice_number, set_index, 0x31))
        case.request(port, m.READ, address(slice_number, set_index, 0x31))


def aging(case):
    # every way hit, then fills that age the set by different amounts
    slice_number = 6
    set_index = 20
    tags = [0x40 + way for way in range(8)]
    fill_set(case, WEST, slice_number, set_index, 0x21, tags, serialise=True)
    for tag in tags:
        case.request(WEST, m.READ, address(slice_number, set_index, tag))
    for tag in (0x50, 0x51, 0x52):
        case.request(WEST, m.FILL, address(slice_number, set_index, tag), 0x21)
    for tag in tags[3:6]:
        case.request(WEST, m.READ, address(slice_number, set_index, tag))
    for tag in (0x53, 0x54, 0x55, 0x56, 0x57, 0x58):
        case.request(WEST, m.FILL, address(slice_number, set_index, tag), 0x21)
    for tag in tags + list(range(0x50, 0x59)):
        case.request(WEST, m.READ, address(slice_number, set_index, tag))


def training(case, port, slice_number, grow, other):
    # one counter pushed past 3, then past 0, observed by the fill decision
    base = 32 * port
    for set_index in (base + 1, base + 2):
        fill_set(case, port, slice_number, set_index, grow, [0x60 + way for way in range(8)], serialise=True)
    for set_index in (base + 1, base + 2):
        for way in range(8):
            case.request(port, m.READ, address(slice_number, set_index, 0x60 + way))
    fill_set(case, port, slice_number, base + 3, grow, [0x70 + way for way in range(8)])
    fill_set(case, port, slice_number, base + 3, other, [0x80, 0x81, 0x82])
    case.request(port, m.FILL, address(slice_number, base + 4, 0x90), grow)
    case.request(port, m.READ, address(slice_number, base + 4, 0x90))
    fill_set(case, port, slice_number, base + 3, other, [0x83])
    case.request(port, m.FILL, address(slice_number, base + 4, 0x91), grow)
    case.request(port, m.READ, address(slice_number, base + 4, 0x91))
    case.request(port, m.READ, address(slice_number, base + 3, 0x77))
    case.request(port, m.FILL, address(slice_number, base + 4, 0x92), grow)
    case.request(port, m.READ, address(slice_number, base + 4, 0x92))

    # distant insertion at zero, seen in the eviction order
    fill_set(case, port, slice_number, base + 3, other, [0x84, 0x85, 0x86, 0x87])
    set_mode(case, True)
    fill_set(case, port, slice_number, base + 3, grow, [0x93], serialise=True)
    fill_set(case, port, slice_number, base + 3, other, [0x88, 0x89])
    for tag in list(range(0x80, 0x8A)) + [0x93]:
        case.request(port, m.READ, address(slice_number, base + 3, tag))
    set_mode(case, False)


def same_address(case):
    # one port back to back, then both ports serialised
    target = address(4, 30, 0xD0)
    for opcode in (m.FILL, m.READ, m.WRITE, m.READ, m.INVALIDATE, m.READ, m.WRITE, m.FILL,
                   m.FILL, m.WRITE, m.WRITE, m.READ, m.INVALIDATE, m.INVALIDATE):
        case.request(WEST, opcode, target, 0x2D)
    same_set = [address(4, 31, 0xE0 + way) for way in range(10)]
    for index, value in enumerate(same_set):
        case.request(EAST, m.FILL, value, 0x12E)
        if index % 3 == 0:
            case.request(EAST, m.WRITE, value)
        case.request(EAST, m.READ, same_set[index // 2])

    common_line = address(5, 33, 0xF0)
    sequence = [(WEST, m.FILL), (EAST, m.READ), (EAST, m.WRITE), (WEST, m.READ), (WEST, m.FILL),
                (EAST, m.INVALIDATE), (WEST, m.READ), (EAST, m.FILL), (WEST, m.WRITE),
                (EAST, m.INVALIDATE), (WEST, m.INVALIDATE)]
    for port, opcode in sequence:
        case.request(port, opcode, common_line, 0x33 + 0x100 * port, serialise=True)
    for way in range(12):
        port = way & 1
        case.request(port, m.FILL, address(5, 34, 0x100 + way), 0x40 + 0x100 * port, serialise=True)
        case.request(1 - port, m.READ, address(5, 34, 0x100 + way // 2), serialise=True)


def older_training(case, distant, base_set):
    # each fill right behind a training lookup must see the trained counter
    slice_number = 1
    common_line = 0x155 ^ int(distant) << 11
    partner = common_line ^ 0x2000
    driver = 0x377 ^ int(distant) << 11
    common_set = base_set
    partner_set = base_set + 1
    driver_set = base_set + 2
    new_set = base_set + 3
    late_set = base_set + 4
    late = 0x1E9 ^ int(distant) << 11
    set_mode(case, distant)
    fill_set(case, WEST, slice_number, common_set, common_line, [0x200 + way for way in range(8)], serialise=True)
    fill_set(case, WEST, slice_number, partner_set, partner, [0x210 + way for way in range(8)])
    fill_set(case, WEST, slice_number, driver_set, driver, [0x220, 0x221])
    fill_set(case, WEST, slice_number, late_set, late, [0x250 + way for way in range(8)])
    case.request(WEST, m.READ, address(slice_number, driver_set, 0x220))
    case.request(WEST, m.READ, address(slice_number, driver_set, 0x221))

    # decrement one lookup ahead
    case.request(WEST, m.FILL, address(slice_number, common_set, 0x230), driver, serialise=True)
    case.request(WEST, m.FILL, address(slice_number, new_set, 0x231), common_line)
    case.request(WEST, m.READ, address(slice_number, new_set, 0x231), serialise=True)

    # another counter of the same word
    case.request(WEST, m.FILL, address(slice_number, partner_set, 0x232), driver, serialise=True)
    case.request(WEST, m.FILL, address(slice_number, new_set, 0x233), common_line)
    case.request(WEST, m.FILL, address(slice_number, new_set, 0x234), partner)
    case.request(WEST, m.READ, address(slice_number, new_set, 0x233), serialise=True)
    case.request(WEST, m.READ, address(slice_number, new_set, 0x234))

    # increment one lookup ahead
    case.request(WEST, m.READ, address(slice_number, common_set, 0x203), serialise=True)
    case.request(WEST, m.FILL, address(slice_number, new_set, 0x235), common_line)
    case.request(WEST, m.READ, address(slice_number, new_set, 0x235), serialise=True)

    # two trainings, the first two lookups ahead
    case.request(WEST, m.READ, address(slice_number, partner_set, 0x215), serialise=True)
    case.request(WEST, m.FILL, address(slice_number, partner_set, 0x236), driver)
    case.request(WEST, m.FILL, address(slice_number, new_set, 0x237), partner)
    case.request(WEST, m.READ, address(slice_number, new_set, 0x237), serialise=True)

    # training two lookups ahead with an unrelated lookup between
    case.request(WEST, m.FILL, address(slice_number, late_set, 0x238), driver, serialise=True)
    case.request(WEST, m.READ, address(slice_number, driver_set, 0x2FF))
    case.request(WEST, m.FILL, address(slice_number, new_set, 0x239), late)
    case.request(WEST, m.READ, address(slice_number, new_set, 0x239), serialise=True)

    # fill the new set up so that the insertion values show in the eviction order
    fill_set(case, WEST, slice_number, new_set, driver, [0x240 + way for way in range(8)], serialise=True)
    for tag in list(range(0x231, 0x23A)) + list(range(0x240, 0x248)):
        case.request(WEST, m.READ, address(slice_number, new_set, tag), serialise=tag == 0x231)
    set_mode(case, False)


def credit_returns(case):
    # a slice's credit can come back in the cycle in which the port sends the second beat of the next
    # request to that slice; a few one-beat requests to another slice move the two across each other
    for port in (WEST, EAST):
        for slice_number in range(8):
            for spacing in range(6):
                for repeat in range(2):
                    first = address(slice_number, 56 + port, 0x1500 + 8 * spacing + repeat)
                    case.request(port, m.READ, first, serialise=True)
                    for index in range(spacing):
                        case.request(port, m.READ, address((slice_number + 1) % 8, 57, 0x1580 + index))
                    case.request(port, m.FILL, first, 0x70 + port)

    # every slice starts with two credits, so two requests to it can follow each other
    for port in (WEST, EAST):
        for index in range(64):
            target = address(index // 2 % 8, 58, 0x1600 + index)
            case.request(port, m.READ, target, serialise=index == 0, phase=1 + port)
        case.report(BURST, 1 + port)


def line_patterns(case):
    # each data bit stored as 0 and as 1 in both way groups, each line address bit returned as 0 and
    # as 1 in a victim address, and the error counts still zero at the end
    rng = random.Random(6)
    highs = [0x7FFFFFFF, 0x00000000, 0x55555555, 0x2AAAAAAA, 0x33333333, 0x4CCCCCCC, 0x0F0F0F0F, 0x70F0F0F0]
    victims = 0
    for slice_number in range(8):
        port = slice_number & 1
        for set_index, order in ((63, 1), (0, 3)):
            signature = 0x1C0 + 2 * slice_number + (set_index & 1)
            targets = [address(slice_number, set_index, highs[(way * order) % 8] ^ way << 27)
                       for way in range(8)]
            tags = [rng.getrandbits(32) for _ in targets]
            for target, tag in zip(targets, tags):
                case.request(port, m.FILL, target, signature, tag=case.new_line(tag),
                             serialise=target == targets[0])
            for target in targets:
                case.request(port, m.READ, target)
            for target, tag in zip(targets, tags):
                case.request(port, m.WRITE, target, tag=case.new_line(tag ^ 0xFFFFFFFF))
            for target in targets:
                case.request(port, m.READ, target)
            for way in range(4):
                target = address(slice_number, set_index, 0x0ACE0 + way)
                response = case.request(port, m.FILL, target, signature, tag=case.new_line(rng.getrandbits(32)))
                victims += response.beats[0].status == m.VICTIM_ADDRESS
            for target in targets[4:]:
                victims += case.request(port, m.INVALIDATE, target).beats[0].status == m.VICTIM_ADDRESS
    assert victims == 8 * 2 * 8, "every dirty line must come back as a victim"
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)


def every_bank(case):
    # counters taken to 0 in every bank of every slice, then pushed out of the word buffer by newer
    # trainings, make the next fill bypass, and counters raised to 2 still insert
    for slice_number in range(8):
        port = slice_number & 1
        trained = [(slice_number + 5 * bank) % 16 << 10 | (0x31 + 0x15 * slice_number + 0x40 * bank) % 256 << 2
                   | bank for bank in range(4)]
        flushers = [(slice_number + 3 * index) % 16 << 10 | (0xC7 + 0x0B * index + slice_number) % 256 << 2
                    | index % 4 for index in range(8)]
        assert len({signature & 0x3FF for signature in trained + flushers}) == 12
        filler = 0x3FF0 | slice_number
        for bank, signature in enumerate(trained):
            fill_set(case, port, slice_number, 16 + bank, signature, [0x1700 + way for way in range(8)],
                     serialise=bank == 0 and slice_number == 0)
        for index, signature in enumerate(flushers):
            case.request(port, m.FILL, address(slice_number, 21, 0x1710 + index), signature)
        for bank in range(4):
            case.request(port, m.FILL, address(slice_number, 16 + bank, 0x1720), filler)
        for index in range(8):
            case.request(port, m.READ, address(slice_number, 21, 0x1710 + index))
        assert all(case.model.counter(slice_number, signature) == 0 for signature in trained)
        assert all(case.model.counter(slice_number, signature) == 2 for signature in flushers)

        probes = []
        for index, signature in enumerate(trained + flushers[:4]):
            target = address(slice_number, 22, 0x1730 + index)
            case.request(port, m.FILL, target, signature, serialise=index == 0)
            probes.append(target)
        for target in probes:
            case.request(port, m.READ, target)


def saturated_behind_queue(case):
    # A fill must see a saturated counter stay at 3 through the queued increments of that counter.
    # Evictions of unreused lines whose counters share the bank and miss the word buffer keep the
    # update queue full while the increments and the fill arrive.
    evicted_sets = (32, 37, 38, 39, 40, 59, 60, 61)
    for slice_number in range(8):
        port = slice_number & 1
        bank = slice_number % 4
        saturated = 0x2C00 | (0x91 + 3 * slice_number) << 2 | bank
        others = [(0xB0 + 3 * index + slice_number) % 256 << 2 | bank for index in range(64)]
        filler = 0x1000 | (0x40 + slice_number) << 2 | (bank + 1) % 4
        assert (saturated & 0x3FF) not in [signature & 0x3FF for signature in others]
        for set_index in (23, 24, 25):
            tags = [0x1A00 + 8 * set_index + way for way in range(8)]
            fill_set(case, port, slice_number, set_index, saturated, tags,
                     serialise=slice_number == 0 and set_index == 23)
        for index, signature in enumerate(others):
            case.request(port, m.FILL, address(slice_number, evicted_sets[index // 8], 0x1B00 + index), signature)
        unused = [address(slice_number, set_index, 0x1A00 + 8 * set_index + way)
                  for set_index in (23, 24, 25) for way in range(8)]
        for _ in range(2):
            case.request(port, m.READ, unused.pop(0))
        assert case.model.counter(slice_number, saturated) == 3

        evictions = {side: [address(slice_number, set_index, 0x1C00 + way)
                            for set_index in evicted_sets[4 * index:4 * index + 4] for way in range(8)]
                     for index, side in enumerate((1 - port, port))}
        for variant, ahead in enumerate(range(3, 8)):
            case.wait(1)
            for _ in range(4):
                case.request(1 - port, m.FILL, evictions[1 - port].pop(0), filler)
                case.request(1 - port, m.READ, unused.pop(0))
            for _ in range(ahead):
                case.request(port, m.FILL, evictions[port].pop(0), filler)
            target = address(slice_number, 26, 0x1A30 + variant)
            case.request(port, m.FILL, target, saturated)
            case.request(port, m.READ, target)
        assert case.model.counter(slice_number, saturated) == 3


def last_counter(case):
    # the last counter of the last word starts at 1 too, so one unreused eviction makes the next fill bypass
    signature = 0x3FFF
    for slice_number in range(8):
        port = slice_number & 1
        fill_set(case, port, slice_number, 27, signature, [0x1D00 + way for way in range(9)],
                 serialise=slice_number == 0)
        target = address(slice_number, 28, 0x1D10)
        case.request(port, m.FILL, target, signature)
        case.request(port, m.READ, target)
        assert case.model.counter(slice_number, signature) == 0


def directed():
    case = CaseFile("directed")
    registers(case)
    last_counter(case)
    line_patterns(case)
    every_bank(case)
    saturated_behind_queue(case)
    basic_lookups(case)
    aging(case)
    training(case, WEST, 2, 0x3A5, 0x0A6)
    training(case, EAST, 7, 0x2B1, 0x2B2)
    same_address(case)
    older_training(case, False, 44)
    older_training(case, True, 50)
    credit_returns(case)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


# error injection

def arm(case, slice_number, data, index, mask):
    register_write(case, EAST, m.INJECT_MASK_LOW, mask & 0xFFFFFFFF, serialise=True)
    register_write(case, EAST, m.INJECT_MASK_HIGH, mask >> 32)
    register_write(case, EAST, m.INJECT_CONTROL, 1 | int(data) << 1 | index << 4 | slice_number << 8)
    register_read(case, EAST, m.INJECT_CONTROL)
    case.wait(16)


def counts(case, clear=True):
    register_read(case, EAST, m.ERROR_COUNTS, serialise=True)
    if clear:
        register_write(case, EAST, m.ERROR_COUNTS, 0)
        register_read(case, EAST, m.ERROR_COUNTS)


def errors():
    case = CaseFile("errors")
    slice_number = 3
    tags = [0x300 + way for way in range(8)]

    # single tag error, corrected and scrubbed
    fill_set(case, WEST, slice_number, 10, 0x51, tags, serialise=True)
    arm(case, slice_number, False, 4, 1 << 20)
    case.request(WEST, m.READ, address(slice_number, 10, tags[1]), serialise=True)
    case.request(WEST, m.READ, address(slice_number, 10, tags[4]))
    case.request(WEST, m.READ, address(slice_number, 10, tags[4]))
    counts(case)

    # double tag error in a dirty way, the request address first
    fill_set(case, WEST, slice_number, 11, 0x52, tags, serialise=True)
    case.request(WEST, m.WRITE, address(slice_number, 11, tags[5]))
    case.request(WEST, m.WRITE, address(slice_number, 11, tags[2]))
    arm(case, slice_number, False, 5, 3 << 20)
    case.request(WEST, m.READ, address(slice_number, 11, tags[0]), serialise=True)
    case.request(WEST, m.READ, address(slice_number, 11, tags[5]))
    case.request(WEST, m.READ, address(slice_number, 11, tags[5]))
    case.request(WEST, m.READ, address(slice_number, 11, tags[2]))
    case.request(WEST, m.FILL, address(slice_number, 11, 0x310), 0x52)
    case.request(WEST, m.INVALIDATE, address(slice_number, 11, tags[2]))
    counts(case)

    # double tag error met by another address of the set
    fill_set(case, WEST, slice_number, 12, 0x53, tags, serialise=True)
    case.request(WEST, m.WRITE, address(slice_number, 12, tags[5]))
    arm(case, slice_number, False, 5, 3 << 40)
    case.request(WEST, m.READ, address(slice_number, 12, tags[6]), serialise=True)
    case.request(WEST, m.WRITE, address(slice_number, 12, 0x320))
    case.request(WEST, m.READ, address(slice_number, 12, tags[5]))
    case.request(WEST, m.READ, address(slice_number, 12, tags[6]))
    counts(case)

    # double tag error met by a fill, in another slice over the other port
    other = 6
    fill_set(case, EAST, other, 40, 0x54, tags, serialise=True)
    arm(case, other, False, 0, 1 << 30 | 1 << 31)
    case.request(EAST, m.READ, address(other, 40, tags[7]), serialise=True)
    case.request(EAST, m.FILL, address(other, 40, 0x330), 0x54)
    case.request(EAST, m.FILL, address(other, 40, 0x331), 0x54)
    case.request(EAST, m.READ, address(other, 40, 0x331))
    case.request(EAST, m.READ, address(other, 40, tags[0]))
    counts(case)

    # single data error, corrected on every read
    target = address(slice_number, 13, 0x340)
    case.request(WEST, m.FILL, target, 0x55, serialise=True)
    arm(case, slice_number, True, 3, 1 << 5)
    case.request(WEST, m.WRITE, target, serialise=True)
    case.request(WEST, m.READ, target)
    case.request(WEST, m.READ, target)
    counts(case)

    # double data error, poisoned read and poisoned victim
    arm(case, slice_number, True, 6, 1 << 5 | 1 << 40)
    case.request(WEST, m.WRITE, target, serialise=True)
    case.request(WEST, m.READ, target)
    case.request(WEST, m.INVALIDATE, target)
    case.request(WEST, m.READ, target)
    counts(case)

    # poisoned dirty victim of a fill, and a fill written with an error
    victim = address(slice_number, 14, 0x350)
    arm(case, slice_number, True, 1, 1 << 63 | 1)
    case.request(WEST, m.FILL, victim, 0x56, serialise=True)
    case.request(WEST, m.READ, victim)
    case.request(WEST, m.WRITE, victim)
    case.request(WEST, m.READ, victim)
    arm(case, slice_number, True, 7, 1 << 9 | 1 << 10)
    case.request(WEST, m.WRITE, victim, serialise=True)
    fill_set(case, WEST, slice_number, 14, 0x56, [0x360 + way for way in range(8)])
    counts(case)

    # poisoned responses on the east port
    target = address(other, 41, 0x370)
    fill_set(case, EAST, other, 41, 0x57, [0x370 + way for way in range(8)], serialise=True)
    arm(case, other, True, 2, 1 << 12 | 1 << 13)
    case.request(EAST, m.WRITE, target, serialise=True)
    case.request(EAST, m.READ, target)
    case.request(EAST, m.INVALIDATE, target)
    case.request(EAST, m.READ, target)
    counts(case)

    # the counters add pulses of one edge from several slices, then saturate
    targets = []
    for slice_number in range(8):
        target = address(slice_number, 50, 0x380 + slice_number)
        case.request(WEST, m.FILL, target, 0x58, serialise=True)
        arm(case, slice_number, True, slice_number, 1 << (3 * slice_number))
        case.request(WEST, m.WRITE, target, serialise=True)
        targets.append(target)
    for index in range(24):
        case.request(index % 2, m.READ, targets[index // 2 % 8], serialise=index == 0)
    counts(case, clear=False)
    for index in range(264):
        case.request(index % 2, m.READ, targets[index % 8], serialise=index == 0)
    counts(case, clear=False)
    register_write(case, EAST, m.ERROR_COUNTS, 0)
    tag_sweep(case)
    data_sweep(case)
    check_bit_sweep(case)
    return case


def arm_every_slice(case, data, injections):
    for slice_number, (index, mask) in enumerate(injections):
        register_write(case, EAST, m.INJECT_MASK_LOW, mask & 0xFFFFFFFF, serialise=slice_number == 0)
        register_write(case, EAST, m.INJECT_MASK_HIGH, mask >> 32)
        register_write(case, EAST, m.INJECT_CONTROL, 1 | int(data) << 1 | index << 4 | slice_number << 8)
    case.wait(16)


def tag_sweep(case):
    # one flipped bit in any of the 60 coded bits of any way is corrected and counted once
    set_index = 24
    for slice_number in range(8):
        fill_set(case, slice_number & 1, slice_number, set_index, 0x2C0 + slice_number,
                 [0x1800 + way for way in range(8)], serialise=slice_number == 0)
    for bit in range(60):
        ways = [(slice_number + bit) % 8 for slice_number in range(8)]
        arm_every_slice(case, False, [(way, 1 << bit) for way in ways])
        for slice_number, way in enumerate(ways):
            target = address(slice_number, set_index, 0x1800 + way)
            case.request(slice_number & 1, m.READ, target)
            case.request(slice_number & 1, m.READ, target)
        counts(case)


def data_sweep(case):
    # one flipped bit anywhere in any data word is corrected and counted on the next read
    rng = random.Random(8)
    set_index = 25
    for slice_number in range(8):
        fill_set(case, slice_number & 1, slice_number, set_index, 0x2D0 + slice_number,
                 [0x1900 + way for way in range(8)], serialise=slice_number == 0)
    for bit in range(64):
        words = [(slice_number + bit) % 8 for slice_number in range(8)]
        arm_every_slice(case, True, [(word, 1 << bit) for word in words])
        for slice_number in range(8):
            target = address(slice_number, set_index, 0x1900 + (bit + 3 * slice_number) % 8)
            case.request(slice_number & 1, m.WRITE, target, tag=case.new_line(rng.getrandbits(32)))
            case.request(slice_number & 1, m.READ, target)
        counts(case)


def check_bit_mask(check_bit):
    # three data bits whose columns add up to a single check bit
    columns = m.DATA_COLUMNS
    for first in range(64):
        for second in range(first + 1, 64):
            third = columns[first] ^ columns[second] ^ 1 << check_bit
            if third in columns[second + 1:]:
                return 1 << first | 1 << second | 1 << columns.index(third)
    raise AssertionError(f"no three columns add up to check bit {check_bit}")


def check_bit_sweep(case):
    # Three flipped data bits can give the syndrome of one flipped check bit. The decoder then counts
    # the word as corrected and returns it as read, so the status is DATA and not poisoned.
    rng = random.Random(10)
    set_index = 26
    for slice_number in range(8):
        fill_set(case, slice_number & 1, slice_number, set_index, 0x2E0 + slice_number,
                 [0x1A00 + way for way in range(8)], serialise=slice_number == 0)
    for check_bit in range(8):
        words = [(slice_number + check_bit) % 8 for slice_number in range(8)]
        arm_every_slice(case, True, [(word, check_bit_mask(check_bit)) for word in words])
        for slice_number in range(8):
            target = address(slice_number, set_index, 0x1A00 + (check_bit + 5 * slice_number) % 8)
            case.request(slice_number & 1, m.WRITE, target, tag=case.new_line(rng.getrandbits(32)))
            case.request(slice_number & 1, m.READ, target)
        counts(case)


# random traffic, kept order-free between the ports

def port_signatures(port, count, rng):
    # west signatures have row bit 7 clear and east ones set, so they never share a word
    chosen = []
    while len(chosen) < count:
        signature = rng.randrange(1 << 14)
        signature = (signature & ~(1 << 9)) | port << 9
        if signature not in chosen:
            chosen.append(signature)
    return chosen


def random_traffic(case, rng, requests, slices, sets_per_port, tags, signatures, weights,
                   extras=True, phase=0):
    pools = {}
    for port in (WEST, EAST):
        sets = rng.sample(range(32 * port, 32 * port + 32), sets_per_port)
        pools[port] = (sets, port_signatures(port, signatures, rng))
    opcodes = [m.READ, m.FILL, m.WRITE, m.INVALIDATE]
    for index in range(requests):
        port = rng.randrange(2)
        sets, port_sigs = pools[port]
        if extras and rng.random() < 0.04:
            choice = rng.randrange(4)
            if choice == 0:
                register_read(case, port, rng.choice([m.IDENTIFICATION, m.STATUS, m.CONTROL]))
            elif choice == 1:
                register = m.INJECT_MASK_LOW if port == WEST else m.INJECT_MASK_HIGH
                register_write(case, port, register, rng.randrange(1 << 32))
                register_read(case, port, register)
            elif choice == 2:
                case.request(port, rng.randrange(6, 16), rng.randrange(1 << 46))
            else:
                register_read(case, port, rng.choice([0x28, 0x30, 0x03]))
            continue
        opcode = rng.choices(opcodes, weights)[0]
        target = address(rng.choice(slices), rng.choice(sets), rng.randrange(tags))
        case.request(port, opcode, target, rng.choice(port_sigs), phase=phase)


def random_case(name, seed):
    case = CaseFile(name)
    rng = random.Random(seed)
    random_traffic(case, rng, 900, range(8), 3, 12, 5, [40, 35, 15, 10])
    set_mode(case, True)
    random_traffic(case, rng, 900, range(8), 2, 14, 4, [35, 40, 15, 10])
    set_mode(case, False)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


def older_training_random():
    case = CaseFile("dr1")
    rng = random.Random(11)
    base = 0x0F4
    west = [base | 1 << 10, base | 2 << 10, base ^ 1, base ^ 4 | 3 << 10]
    for distant in (False, True):
        set_mode(case, distant)
        for index in range(500):
            opcode = rng.choices([m.FILL, m.READ, m.WRITE, m.INVALIDATE], [50, 35, 10, 5])[0]
            target = address(2, rng.choice([5, 6]), rng.randrange(12))
            case.request(WEST, opcode, target, rng.choice(west[:2 + index // 200]))
    case.wait(1)
    east = [0x2F4 | 1 << 10, 0x2F5]
    for index in range(500):
        port = rng.randrange(2)
        opcode = rng.choices([m.FILL, m.READ, m.WRITE, m.INVALIDATE], [50, 35, 10, 5])[0]
        sets = [5, 6] if port == WEST else [37, 38]
        target = address(2, rng.choice(sets), rng.randrange(10))
        case.request(port, opcode, target, rng.choice(west[:2] if port == WEST else east))
    set_mode(case, False)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


def contention():
    case = CaseFile("dr3")
    rng = random.Random(3)
    random_traffic(case, rng, 1200, [5], 6, 14, 3, [60, 30, 5, 5], extras=False)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


# resets

# Every writable field of CONTROL and the injection registers is set away from its reset value
# before a main reset and read after it, so a field that the reset leaves alone shows at a port.
# The arm bit stays 0, so no slice is armed.
def registers_across_reset(case, pulse, channel):
    slice_number = pulse % 7 + 1
    register_write(case, WEST, m.CONTROL, 1, serialise=True)
    register_write(case, WEST, m.INJECT_MASK_LOW, 0xA5A5A5A5 ^ pulse)
    register_write(case, WEST, m.INJECT_MASK_HIGH, 0x5A5A5A5A ^ pulse)
    register_write(case, WEST, m.INJECT_CONTROL, slice_number << 8 | 0x7 << 4 | 0x2)
    register_read(case, WEST, m.INJECT_CONTROL)
    case.reset(pulse, filler=40, channel=channel, check_cleared=True)
    for register in (m.CONTROL, m.INJECT_CONTROL, m.INJECT_MASK_LOW, m.INJECT_MASK_HIGH):
        register_read(case, WEST, register)


def reset_case():
    case = CaseFile("reset")
    rng = random.Random(4)
    random_traffic(case, rng, 120, range(8), 2, 10, 3, [40, 40, 15, 5])
    for pulse, channel in ((1, 3), (2, 9), (3, 12), (20, 5)):
        if pulse == 2:
            case.sensor(EAST, 11, start_only=True)
        registers_across_reset(case, pulse, channel)
        case.request(WEST, m.READ, address(pulse % 8, 7, 0x400))
        case.request(WEST, m.FILL, address(pulse % 8, 7, 0x400), 0x99)
        case.request(WEST, m.READ, address(pulse % 8, 7, 0x400))
        random_traffic(case, rng, 100, range(8), 2, 10, 3, [40, 40, 15, 5])

    # sensor-domain reset alone, with west traffic running through it
    for index, channel in enumerate((10, 6)):
        case.sensor(EAST, channel, reset=True, clear=bool(index), check_cleared=True)
        for _ in range(150):
            target = address(rng.randrange(8), rng.randrange(4), rng.randrange(10))
            case.request(WEST, rng.choice([m.READ, m.FILL, m.WRITE]), target, 0x44)
    register_read(case, WEST, m.STATUS, serialise=True)
    return case


# sensor

def sensor_case():
    case = CaseFile("sensor")
    case.sensor(EAST, 1)
    case.sensor(EAST, 2)
    case.sensor(WEST, 3, busy_channel=12)
    case.sensor(EAST, 7, in_flight=2, reset=True, clear=True, check_cleared=True)
    case.sensor(WEST, 4, reset=True, check_cleared=True)
    rng = random.Random(5)
    case.sensor(EAST, 15)
    for _ in range(120):
        target = address(rng.randrange(8), rng.randrange(4), rng.randrange(10))
        case.request(WEST, rng.choice([m.READ, m.FILL, m.WRITE]), target, 0x66)
    case.sensor(WEST, 0, in_flight=8, reset=True, check_cleared=True)
    register_read(case, EAST, m.SENSOR_CONTROL, serialise=True)
    return case


# throughput

def counter_pair_phase(case, phase, signatures, slices=(4,), count=420, kind=None):
    # every lookup trains: unreused lines are evicted and half of the new lines are hit once
    set_mode(case, True)
    for slice_number in slices:
        for port in (WEST, EAST):
            second = signatures[port][1]
            for set_index in range(4):
                fill_set(case, port, slice_number, set_index + 32 * port, second,
                         [0x500 + way for way in range(8)])
    case.wait(1)
    for slice_number in slices:
        for index in range(count):
            for port in (WEST, EAST):
                first, second = signatures[port]
                target = address(slice_number, index % 4 + 32 * port, 0x600 + index)
                case.request(port, m.FILL, target, first if index % 4 < 2 else second, phase=phase)
                if index % 2:
                    case.request(port, m.READ, target, phase=phase)
    if kind is None:
        kind = SAME_BANK if phase == 3 else DIFFERENT_BANKS
    case.report(kind, phase, slices[0])
    set_mode(case, False)


def one_port_phase(case, phase):
    rng = random.Random(9)
    resident = []
    for slice_number in range(8):
        for way in range(4):
            resident.append(address(slice_number, 60, 0x700 + way))
    for target in resident:
        case.request(WEST, m.FILL, target, 0x11, serialise=target == resident[0])
    case.wait(1)
    tag = 0x800
    for index in range(1650):
        slice_number = index % 8
        kind = index % 3
        if kind == 0:
            case.request(WEST, m.READ, rng.choice(resident[slice_number * 4:slice_number * 4 + 4]),
                         phase=phase)
        elif kind == 1:
            case.request(WEST, m.FILL, address(slice_number, 61, tag), 0x11, phase=phase)
            tag += 1
        else:
            case.request(WEST, m.READ, address(slice_number, 62, tag), phase=phase)
    case.report(ONE_PORT_BEATS, phase)


def identification_burst(case, phase):
    for index in range(12):
        register_read(case, WEST, m.IDENTIFICATION, serialise=index == 0, phase=phase)
    case.report(BURST, phase, responses=True)


def configuration_burst(case, phase):
    # each port keeps to registers that the other leaves alone, so the order between them is free
    own = {WEST: m.INJECT_MASK_LOW, EAST: m.INJECT_MASK_HIGH}
    for index in range(8):
        for port in (WEST, EAST):
            options = {"serialise": index == 0 and port == WEST, "phase": phase}
            register_read(case, port, (m.IDENTIFICATION, m.STATUS, m.CONTROL, m.ERROR_COUNTS)[index % 4],
                          **options)
            options["serialise"] = False
            register_write(case, port, own[port], 0x1F2E3D4C * (index + 1) + port & 0xFFFFFFFF, **options)
            case.request(port, 6 + (index + 5 * port) % 10, address(index, 3, 0x20), **options)
            register_read(case, port, own[port], **options)
            register_read(case, port, (0x24, 0x40, 0x03, 0xFF)[(index + port) % 4], **options)
            register_write(case, port, (0x2C, 0x80)[port], index, **options)
            register_write(case, port, m.ERROR_COUNTS, index, **options)
    case.report(BURST, phase, responses=True)


def mixed_burst(case, phase):
    # one response beat per request beat: a read miss, a read hit and a fill to three slices, with
    # register reads between them
    tag = 0xE00
    for index in range(80):
        slice_number = index % 8
        options = {"phase": phase}
        case.request(WEST, m.READ, address(slice_number, 62, tag), serialise=index == 0, **options)
        register_read(case, WEST, (m.IDENTIFICATION, m.CONTROL, m.STATUS, m.INJECT_MASK_LOW)[index % 4],
                      **options)
        case.request(WEST, m.READ, address((slice_number + 3) % 8, 60, 0x700 + index % 4), **options)
        case.request(WEST, m.FILL, address((slice_number + 5) % 8, 61, tag), 0x11, **options)
        register_read(case, WEST, m.IDENTIFICATION, **options)
        tag += 1
    case.report(BURST, phase)


def predictor_sweep(case, phase, slice_number):
    # Both ports feed one slice, and each fill of the phase evicts an unreused line with its own
    # counter word in one bank, so trainings miss the buffer faster than the bank can take them and
    # issue must hold. The ports keep to their own sets and counter words, so their order is free.
    bank = (slice_number + 3) % 4
    plans = {}
    for port in (WEST, EAST):
        rows = range(1, 49) if port == WEST else range(129, 177)
        trained = [row << 2 | bank for row in rows]
        saturated = (200 + port) << 2 | bank
        filler = (0 if port == WEST else 255) << 2 | (bank + 1) % 4
        plans[port] = (trained, saturated, filler, 40 + 6 * port, 52 + port, 20 * port, [])

    for port, (trained, saturated, _, first_set, saturated_set, _, _) in plans.items():
        for index, signature in enumerate(trained):
            case.request(port, m.FILL, address(slice_number, first_set + index // 8, 0xB00 + index), signature,
                         serialise=index == 0 and port == WEST)
        fill_set(case, port, slice_number, saturated_set, saturated, [0xB80 + way for way in range(8)])
    case.wait(1)

    def probe(port, signature, **options):
        probes = plans[port][6]
        target = address(slice_number, plans[port][5] + len(probes) % 20, 0xD00 + len(probes))
        case.request(port, m.FILL, target, signature, **options)
        probes.append(target)

    for index in range(48):
        for port, (trained, saturated, filler, first_set, saturated_set, _, _) in plans.items():
            case.request(port, m.FILL, address(slice_number, first_set + index // 8, 0xC00 + index), filler,
                         phase=phase)
            if index % 6 == 5:
                case.request(port, m.READ, address(slice_number, saturated_set, 0xB80 + index // 6), phase=phase)
                probe(port, saturated, phase=phase)
            if index % 4 == 1:
                probe(port, trained[index - 1], phase=phase)
            elif index % 4 == 3:
                probe(port, trained[index - 1] ^ (1 + index // 4 % 3), phase=phase)
    case.report(ISSUE_HOLD, phase, slice_number)

    for port, (trained, _, _, _, _, _, probes) in plans.items():
        for index, signature in enumerate(trained):
            if index % 4 != 0:
                probe(port, signature, serialise=index == 1 and port == WEST)
            probe(port, signature ^ (1 + index % 3))
    for port, (trained, saturated, _, _, _, _, probes) in plans.items():
        for target in probes:
            case.request(port, m.READ, target, serialise=target == probes[0] and port == WEST)
        assert all(case.model.counter(slice_number, signature) == 0 for signature in trained)
        assert case.model.counter(slice_number, saturated) == 3


def buffer_words_phase(case, phase, slice_number):
    # Four counter words of one bank, two a port, take every training of the phase. Each fill evicts
    # an unreused line of one word and its read is the first hit of the other, so the counters move
    # up and down and most updates write the bank. All four words fit the buffer, so no training
    # reads the bank and issue never holds. The ports keep to their own sets and words.
    bank = (slice_number + 1) % 4
    set_mode(case, True)
    plans = {}
    for port in (WEST, EAST):
        words = [(16 + 8 * port + 4 * index) << 2 | bank for index in range(2)]
        sets = [32 * port + 8 + index for index in range(16)]
        for index, set_index in enumerate(sets):
            fill_set(case, port, slice_number, set_index, words[index % 2],
                     [0x1C00 + 16 * index + way for way in range(8)], serialise=index == 0 and port == WEST)
        plans[port] = (words, sets)
    case.wait(1)
    for step in range(7):
        for pair in range(8):
            for turn in range(2):
                for port, (words, sets) in plans.items():
                    set_index = sets[2 * pair + turn]
                    target = address(slice_number, set_index, 0x1D00 + 16 * step + 2 * pair + turn)
                    case.request(port, m.FILL, target, words[1 - turn], phase=phase)
                    case.request(port, m.READ, target, phase=phase)
    case.report(BUFFER_WORDS, phase, slice_number)
    set_mode(case, False)


def last_training(case):
    # the newest trained word of every slice, taken to 0 just before a reset, must read 1 after it
    signatures = []
    for slice_number in range(8):
        signature = 0x3A4 + slice_number
        port = slice_number & 1
        case.request(port, m.FILL, address(slice_number, 63, 0xF80), signature, serialise=True)
        fill_set(case, port, slice_number, 63, 0x3B0, [0xF81 + way for way in range(8)])
        signatures.append(signature)
    return signatures


def after_reset(case, signatures):
    for slice_number, signature in enumerate(signatures):
        target = address(slice_number, 63, 0xF90)
        case.request(slice_number & 1, m.FILL, target, signature, serialise=slice_number == 0)
        case.request(slice_number & 1, m.READ, target)


def throughput():
    case = CaseFile("throughput")
    counter_pair_phase(case, 3, {WEST: (0x0100, 0x0200), EAST: (0x0300 | 1 << 10, 0x0104 | 1 << 10)})
    signatures = last_training(case)
    case.wait(1)
    case.reset(20)
    after_reset(case, signatures)
    case.wait(1)
    buffer_words_phase(case, 14, 2)
    counter_pair_phase(case, 4, {WEST: (0x0100, 0x0201), EAST: (0x0302, 0x0303)})
    case.wait(1)
    one_port_phase(case, 5)
    case.wait(1)
    identification_burst(case, 6)
    configuration_burst(case, 7)
    mixed_burst(case, 8)
    for phase, slices in enumerate(((5, 1), (6, 2), (3, 7), (0, 4)), 9):
        for slice_number in slices:
            case.wait(1)
            predictor_sweep(case, phase, slice_number)
    case.wait(1)
    counter_pair_phase(case, 13, {WEST: (0x0100, 0x0200), EAST: (0x0300 | 1 << 10, 0x0104 | 1 << 10)},
                       (0, 1, 2, 3, 5, 6, 7), 160, SAME_BANK)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


# order-free races, each checked against both orders

def zero_counters(case, set_index, signatures, other):
    # a line evicted without reuse takes its signature's counter from 1 to 0, in every slice
    for slice_number in range(8):
        for way, signature in enumerate(signatures):
            case.request(slice_number & 1, m.FILL, address(slice_number, set_index, 0x1000 + way), signature,
                         serialise=way == 0)
        fill_set(case, slice_number & 1, slice_number, set_index, other, [0x1010 + way for way in range(8)])
    for slice_number in range(8):
        assert all(case.model.counter(slice_number, signature) == 0 for signature in signatures)


def control_during_fills(case, group, signature, delay, distant):
    # the fills that see the old mode come first, then every later one sees the new mode
    slice_number = 2
    set_mode(case, not distant)
    case.race(group, ORDERED, [(m.CONFIG_WRITE, m.CONTROL, int(distant))])
    targets = [address(slice_number, set_index, 0x1100 + group) for set_index in range(16)]
    for target in targets:
        case.request(WEST, m.FILL, target, signature, serialise=target == targets[0])
    for _ in range(delay):
        register_read(case, EAST, m.IDENTIFICATION)
    register_write(case, EAST, m.CONTROL, int(distant), alone=True)
    for target in targets:
        case.request(WEST, m.READ, target, serialise=target == targets[0])
    for target in targets:
        case.request(WEST, m.INVALIDATE, target)
    case.settle([signature])
    set_mode(case, False)


def racing_control_writes(case, group, signature, west, east, head_start):
    # the later write wins in every slice, and the register reads the same
    case.race(group, SAME, [(m.CONFIG_WRITE, m.CONTROL, east)])
    for index in range(head_start):
        register_read(case, WEST, m.IDENTIFICATION, serialise=index == 0)
    register_write(case, WEST, m.CONTROL, west, serialise=head_start == 0)
    register_write(case, EAST, m.CONTROL, east, alone=True)
    register_read(case, WEST, m.CONTROL, serialise=True)
    targets = [address(slice_number, 40 + group, 0x1200) for slice_number in range(8)]
    for target in targets:
        case.request(m.slice_of(target) & 1, m.FILL, target, signature, serialise=target == targets[0])
    for target in targets:
        case.request(m.slice_of(target) & 1, m.READ, target, serialise=target == targets[0])
    for target in targets:
        case.request(m.slice_of(target) & 1, m.INVALIDATE, target)
    set_mode(case, False)
    case.settle([signature])


def second_arming(case):
    # the second pulse replaces the first, and later mask writes leave the armed slice alone
    slice_number = 3
    tags = [0x1300 + way for way in range(8)]
    fill_set(case, WEST, slice_number, 20, 0x61, tags, serialise=True)
    arm(case, slice_number, False, 2, 3 << 20)
    arm(case, slice_number, True, 5, 1 << 7)
    register_write(case, EAST, m.INJECT_MASK_LOW, 0xFFFF, serialise=True)
    register_write(case, EAST, m.INJECT_MASK_HIGH, 0xFFFF)
    case.request(WEST, m.READ, address(slice_number, 20, tags[1]), serialise=True)
    case.request(WEST, m.READ, address(slice_number, 20, tags[2]))
    case.request(WEST, m.WRITE, address(slice_number, 20, tags[0]))
    case.request(WEST, m.READ, address(slice_number, 20, tags[0]))
    case.request(WEST, m.READ, address(slice_number, 20, tags[2]))
    counts(case)


def racing_arms(case, group, head_start):
    # both arming writes in one cycle: the east one waits, and both slices are armed
    slices = (4, 6)
    targets = {}
    for port, slice_number in zip((WEST, EAST), slices):
        targets[port] = [address(slice_number, 22 + group, 0x1400 + way) for way in range(2)]
        fill_set(case, port, slice_number, 22 + group, 0x62, [0x1400 + way for way in range(2)], serialise=True)
    register_write(case, EAST, m.INJECT_MASK_LOW, 1 << 9, serialise=True)
    register_write(case, EAST, m.INJECT_MASK_HIGH, 0)
    west = 1 | 1 << 4 | slices[0] << 8
    east = 1 | 1 << 1 | 1 << 4 | slices[1] << 8
    case.race(group, SAME, [(m.CONFIG_WRITE, m.INJECT_CONTROL, east)])
    for index in range(head_start):
        register_read(case, WEST, m.IDENTIFICATION, serialise=index == 0)
    register_write(case, WEST, m.INJECT_CONTROL, west, serialise=head_start == 0)
    register_write(case, EAST, m.INJECT_CONTROL, east, alone=True)
    register_read(case, WEST, m.INJECT_CONTROL, serialise=True)
    register_write(case, WEST, m.INJECT_CONTROL, 0, serialise=True)
    case.settle()
    case.wait(16)
    case.request(WEST, m.READ, targets[WEST][0], serialise=True)
    case.request(WEST, m.READ, targets[WEST][1])
    case.request(EAST, m.WRITE, targets[EAST][1])
    case.request(EAST, m.READ, targets[EAST][1])
    counts(case)


def races():
    case = CaseFile("races")
    signatures = [0x140 + 4 * index for index in range(8)]
    zero_counters(case, 63, signatures, 0x13)
    control_during_fills(case, 1, signatures[0], 5, True)
    control_during_fills(case, 2, signatures[1], 9, False)
    racing_control_writes(case, 3, signatures[2], 1, 0, 0)
    racing_control_writes(case, 4, signatures[3], 0, 1, 1)
    racing_control_writes(case, 5, signatures[4], 1, 0, 2)
    second_arming(case)
    racing_arms(case, 6, 0)
    racing_arms(case, 7, 1)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


def workload():
    case = CaseFile("workload")

    # uncontended read hits
    lines = []
    for slice_number in range(8):
        for port in (WEST, EAST):
            target = address(slice_number, 1 + port * 32, 0x900 + slice_number)
            case.request(port, m.FILL, target, 0x21 + 0x200 * port)
            lines.append((port, target))
    for port, target in lines:
        case.request(port, m.READ, target, serialise=True, latency=True)
    case.report(HIT_LATENCY)

    # both ports at one beat a cycle, fills and read misses over every slice
    case.wait(1)
    for index in range(1400):
        slice_number = index % 8
        for port in (WEST, EAST):
            set_index = 2 + (index // 8) % 30 + 32 * port
            target = address(slice_number, set_index, 0xA00 + index)
            if index % 2 == 0:
                case.request(port, m.FILL, target, 0x22 + 0x200 * port, phase=1)
            else:
                case.request(port, m.READ, target, phase=1)
    case.report(PORT_BEATS, 1)

    # one slice held busy by both ports with hits and misses
    case.wait(1)
    slice_number = 3
    resident = {}
    for port in (WEST, EAST):
        resident[port] = [address(slice_number, 40 * port + 5, 0xF00 + way) for way in range(8)]
        for target in resident[port]:
            case.request(port, m.FILL, target, 0x23 + 0x200 * port)
    case.wait(1)
    for index in range(650):
        for port in (WEST, EAST):
            if index % 2 == 0:
                target = resident[port][index % 8]
            else:
                target = address(slice_number, 40 * port + 6, 0x1000 + index)
            case.request(port, m.READ, target, phase=2)
    case.report(SLICE_LOOKUPS, 2, slice_number)
    register_read(case, WEST, m.ERROR_COUNTS, serialise=True)
    return case


# test mode

def test_mode_case():
    # With test_mode high every clock gate is open, so each request-queue register loads the request
    # bus in every cycle, whatever its enable. Requests go one at a time, since the header registers
    # follow the bus too. A line holds the last beat on the bus before the data pipeline reads it. A
    # register write sent one cycle after the fill's second beat reaches the queues after the fill
    # has issued and before its line is read, so the stored line is that write's beat in both halves.
    case = CaseFile("testmode")
    for slice_number in range(8):
        for port in (WEST, EAST):
            set_index = 32 * port + 8 + slice_number
            signature = 0x3C0 + slice_number

            # three lookups a round, so the second fill takes the other queue entry
            for entry in (0, 1):
                target = address(slice_number, set_index, 0x1B10 + entry)
                value = 0x7E570000 | slice_number << 8 | port << 4 | entry
                case.request(port, m.FILL, target, signature, serialise=True)
                register_write(case, port, 0x24, value, idle_before=True)
                case.read_as_value(port, target, value, serialise=True)
                case.request(port, m.INVALIDATE, target, signature, serialise=True)

    # conversions on clk, which the clock mux selects in test mode
    case.sensor(EAST, 5)
    case.sensor(WEST, 9)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the directed and random bench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    builders = [directed, errors, lambda: random_case("random", 1), older_training_random, contention,
                reset_case, sensor_case, throughput, workload, races, test_mode_case]
    for builder in builders:
        case = builder()
        count = case.write(arguments.out)
        print(f"{case.name}: {count} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
