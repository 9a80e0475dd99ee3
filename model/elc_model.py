#!/usr/bin/env python3
# Bhiwandi-ELC reference model

import argparse
import collections
import os
import sys
import time

LANES = 12
CONFIG_LANES = 20
CONFIG_LINES = 65
RING_WORDS = 256
QUEUE_LIMIT = 32
PACKET_LIMIT = 31
ELC_ID = 0xEC00 + LANES

KIND_HIT = 1
KIND_CHAR = 2
KIND_BIT_OFFSET = 3
KIND_CLOCK_STOP = 4
KIND_CLOCK_START = 5
KIND_REG_WRITE = 16
KIND_REG_READ = 17
KIND_RESET = 18
KIND_REG_PRINT = 19

WORD_HEADER = 1
WORD_DATA = 2
WORD_PADDED = 3

# Register handshake of the testbench, in ps
REQ_SETUP = 12500
REQ_RELEASE = 2000
NEXT_COMMAND_GAP = 2000

SEARCH = 0
CHECK = 1
LOCKED = 2


# 8b/10b code tables

SIX_NEGATIVE = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
FOUR_NEGATIVE = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
FOUR_ALTERNATE_NEGATIVE = 0b0111
K_NEGATIVE = {
    0x1C: 0b0011110100, 0x3C: 0b0011111001, 0x5C: 0b0011110101, 0x7C: 0b0011110011,
    0x9C: 0b0011110010, 0xBC: 0b0011111010, 0xDC: 0b0011110110, 0xFC: 0b0011111000,
    0xF7: 0b1110101000, 0xFB: 0b1101101000, 0xFD: 0b1011101000, 0xFE: 0b0111101000,
}
K28_5 = 0xBC
COMMA_NEGATIVE = 0b0011111010
COMMA_POSITIVE = 0b1100000101


def ones(value):
    return bin(value).count("1")


def _six(x, disparity):
    code = SIX_NEGATIVE[x]
    if disparity and (ones(code) != 3 or x == 7):
        code ^= 0x3F
    return code


def _four(y, disparity, alternate):
    code = FOUR_ALTERNATE_NEGATIVE if alternate else FOUR_NEGATIVE[y]
    if disparity and (ones(code) != 2 or y == 3):
        code ^= 0xF
    return code


def _encode_data(byte, disparity):
    x = byte & 31
    y = byte >> 5
    six = _six(x, disparity)
    if ones(six) != 3:
        disparity ^= 1
    alternate = y == 7 and ((disparity == 0 and x in (17, 18, 20)) or (disparity == 1 and x in (11, 13, 14)))
    four = _four(y, disparity, alternate)
    if ones(four) != 2:
        disparity ^= 1
    return (six << 4) | four, disparity


def _encode_control(byte, disparity):
    code = K_NEGATIVE[byte]
    if disparity:
        code ^= 0x3FF
    return code, disparity_after(code, disparity)


def disparity_after(code, disparity):
    """Running disparity after a raw character, from its count of ones."""
    count = ones(code)
    if count > 5:
        return 1
    if count < 5:
        return 0
    return disparity


ENCODE = {}
DECODE = {}


def _build_tables():
    for disparity in (0, 1):
        for byte in range(256):
            ENCODE[(0, byte, disparity)] = _encode_data(byte, disparity)
        for byte in K_NEGATIVE:
            ENCODE[(1, byte, disparity)] = _encode_control(byte, disparity)
    for (control, byte, disparity), (code, after) in ENCODE.items():
        entry = DECODE.setdefault(code, (byte, control, {}))
        if entry[0] != byte or entry[1] != control:
            raise AssertionError("8b/10b code %03x decodes two ways" % code)
        entry[2][disparity] = after


_build_tables()


def encode(byte, control, disparity):
    """Return (code, disparity after) for a data (control 0) or K (control 1) character."""
    return ENCODE[(control, byte, disparity)]


def sub_block_disparity(code, disparity):
    """Running disparity after a raw character by the 6-bit and 4-bit sub-block rule."""
    for block, width, positive, negative in ((code >> 4, 6, 0b000111, 0b111000), (code & 0xF, 4, 0b0011, 0b1100)):
        count = ones(block)
        if 2 * count > width or block == positive:
            disparity = 1
        elif 2 * count < width or block == negative:
            disparity = 0
    return disparity


def decode(code, disparity, start=False):
    """Return (byte, control, error, disparity after), error None, 'code' or 'disparity'."""
    after = sub_block_disparity(code, disparity)
    entry = DECODE.get(code)
    if entry is None:
        return None, 0, "code", after
    byte, control, starts = entry

    # judge a character with the start mark at either running disparity
    if start or disparity in starts:
        return byte, control, None, after
    return byte, control, "disparity", after


# Comma search tables: bit k for K28.5- at offset k, bit 10 + k for K28.5+
def _comma_masks():
    current = [0] * 1024
    previous = [0] * 1024
    for form, comma in enumerate((COMMA_NEGATIVE, COMMA_POSITIVE)):
        for offset in range(10):
            bit = 1 << (offset + 10 * form)
            low = comma & ((1 << (10 - offset)) - 1)
            high_mask = (1 << offset) - 1
            high = comma >> (10 - offset)
            for value in range(1024):
                if value >> offset == low:
                    current[value] |= bit
                if (value & high_mask) == high:
                    previous[value] |= bit
    return current, previous


COMMA_CURRENT, COMMA_PREVIOUS = _comma_masks()
LOWEST_OFFSET = [(v & -v).bit_length() - 1 if v else -1 for v in range(1024)]


# CRC-16/CCITT-FALSE
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc16_word(crc, word):
    for shift in range(56, -8, -8):
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[((crc >> 8) ^ (word >> shift)) & 0xFF]
    return crc


# Word formats
def hit_word(crossing, channel, amplitude):
    return ((crossing & 0xFFF) << 20) | ((channel & 0xFF) << 12) | (amplitude & 0xFFF)


def lane_header(lane, crossing, count):
    return (lane << 27) | ((crossing & 0xFFF) << 12) | count


def event_header(crossing, previous, flags, crc):
    return ((crossing & 0xFFF) << 52) | ((previous & 0xFFF) << 40) | ((flags & 0xFFFFF) << 20) | crc


def ahead_of(crossing, counter):
    return ((crossing - counter + 2048) & 0xFFF) - 2048


def ring_words(count):
    """Ring words of a packet: header and hits, rounded up to an even number."""
    return (2 + count) & ~1


def sram_location(lane, word_index):
    quad = lane // 4
    return 2 * quad + (word_index & 1), 128 * (lane % 4) + ((word_index & 0xFF) >> 1)


# Case files
class Config:
    def __init__(self, values=None):
        values = list(values or [0] * CONFIG_LINES)
        values += [0] * (CONFIG_LINES - len(values))
        self.core_period = values[0]
        self.core_first = values[1]
        self.reset_rise = values[2]
        self.end_time = values[3]
        self.rx_period = [values[4 + 2 * lane] for lane in range(CONFIG_LANES)]
        self.rx_first = [values[5 + 2 * lane] for lane in range(CONFIG_LANES)]
        self.bit_offset = [values[44 + lane] for lane in range(CONFIG_LANES)]
        # The model has no scan mode. It runs a scan capture case as a
        # functional one whose clocks all have the scan clock's edges.
        self.scan_capture = values[64]

    def values(self):
        values = [self.core_period, self.core_first, self.reset_rise, self.end_time]
        for lane in range(CONFIG_LANES):
            values += [self.rx_period[lane], self.rx_first[lane]]
        values += self.bit_offset
        values.append(self.scan_capture)
        return values


class Command:
    __slots__ = ("kind", "lane", "time", "payload")

    def __init__(self, kind, lane, when, payload):
        self.kind = kind
        self.lane = lane
        self.time = when
        self.payload = payload

    def value(self):
        return (self.kind << 120) | (self.lane << 112) | (self.time << 64) | self.payload

    @classmethod
    def from_value(cls, value):
        return cls((value >> 120) & 0xFF, (value >> 112) & 0xFF, (value >> 64) & ((1 << 48) - 1), value & ((1 << 64) - 1))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_case(folder):
    config = Config(read_hex(os.path.join(folder, "config.hex")))
    commands = [Command.from_value(v) for v in read_hex(os.path.join(folder, "stim.hex"))]
    return config, commands


# Clocks
def lane_edge_times(config, lane, commands):
    """Rising edge times of rxclk[lane] up to the end of the run."""
    period = config.rx_period[lane]
    if period == 0:
        return []
    gaps = sorted((c.time, c.kind) for c in commands
                  if c.lane == lane and c.kind in (KIND_CLOCK_STOP, KIND_CLOCK_START))
    edges = []
    start = config.rx_first[lane]
    for stop_time, kind in gaps + [(config.end_time, KIND_CLOCK_STOP)]:
        if kind == KIND_CLOCK_START:
            start = stop_time
            continue
        if start is None:
            continue
        edge = start
        while edge < stop_time:
            edges.append(edge)
            edge += period
        start = None
    return edges


def lane_stream(lane, commands, count):
    """Characters C[0] to C[count] of one lane and the encoder disparity before each."""
    hits = {}
    injected = {}
    for command in commands:
        if command.lane != lane:
            continue
        if command.kind == KIND_HIT:
            for index in range(4):
                hits[command.time + index] = (command.payload >> (24 - 8 * index)) & 0xFF
        elif command.kind == KIND_CHAR:
            injected[command.time] = command.payload
    characters = [0] * (count + 1)
    disparities = [0] * (count + 1)
    disparity = 0
    for edge in range(count + 1):
        disparities[edge] = disparity
        if edge in injected:
            payload = injected[edge]
            code = payload & 0x3FF
            if payload >> 16 & 1:
                disparity = disparity_after(code, disparity)
        elif edge in hits:
            code, disparity = ENCODE[(0, hits[edge], disparity)]
        else:
            code, disparity = ENCODE[(1, K28_5, disparity)]
        characters[edge] = code
    return characters, disparities


def lane_characters(config, lane, commands, count):
    """Raw input words of one lane for edges 0 to count - 1."""
    characters = lane_stream(lane, commands, count)[0]
    offsets = {}
    for command in commands:
        if command.lane == lane and command.kind == KIND_BIT_OFFSET:
            offsets[command.time] = command.payload & 0xF
    raw = [0] * count
    offset = config.bit_offset[lane]
    for edge in range(count):
        offset = offsets.get(edge, offset)
        if offset:
            raw[edge] = ((characters[edge] << offset) | (characters[edge + 1] >> (10 - offset))) & 0x3FF
        else:
            raw[edge] = characters[edge]
    return raw


class ModelError(Exception):
    pass


class RxLane:
    __slots__ = ("times", "raw", "next_edge", "current", "previous", "current_time", "state",
                 "candidate", "offset", "write_pointer", "buffer", "sync1", "sync2")

    def __init__(self, times, raw):
        self.times = times
        self.raw = raw
        self.next_edge = 0
        self.buffer = [(0, 0, 0)] * 8
        self.reset()

    def reset(self):
        self.current = 0
        self.previous = 0
        self.current_time = 0
        self.state = SEARCH
        self.candidate = 0
        self.offset = 0
        self.write_pointer = 0
        self.sync1 = 0
        self.sync2 = 0


class CoreLane:
    __slots__ = ("sync1", "sync2", "write_sync1", "write_sync2", "aligned1", "aligned2",
                 "read_pointer", "read_valid", "read_code", "read_start", "read_time", "disparity",
                 "framed", "count", "partial", "assembled", "corrected")

    def __init__(self):
        self.reset()

    def reset(self):
        self.lane_reset()
        self.corrected = None

    def lane_reset(self):
        self.sync1 = 0
        self.sync2 = 0
        self.write_sync1 = 0
        self.write_sync2 = 0
        self.aligned1 = 0
        self.aligned2 = 0
        self.read_pointer = 0
        self.read_valid = False
        self.read_code = 0
        self.read_start = 0
        self.read_time = 0
        self.disparity = 0
        self.framed = False
        self.count = 0
        self.partial = 0
        self.assembled = None


class Writer:
    __slots__ = ("open", "crossing", "count", "start", "serial", "write_pointer", "pending",
                 "headers", "queue", "packet_map", "flag_map", "release")

    def __init__(self):
        self.open = False
        self.crossing = 0
        self.count = 0
        self.start = 0
        self.serial = 0
        self.write_pointer = 0
        self.pending = None
        self.headers = []
        self.queue = collections.deque()
        self.packet_map = set()
        self.flag_map = set()
        self.release = 0

    def empty(self):
        return not (self.open or self.pending or self.headers or self.queue
                    or self.packet_map or self.flag_map)


class LaneRegisters:
    __slots__ = ("enable", "offset", "threshold", "code_errors", "disparity_errors",
                 "align_losses", "drops", "skew", "skew_seen")

    def __init__(self):
        self.enable = 0
        self.offset = 0
        self.threshold = 0
        self.code_errors = 0
        self.disparity_errors = 0
        self.align_losses = 0
        self.drops = 0
        self.skew = 0
        self.skew_seen = 0


COUNTER_FIELDS = {3: "code_errors", 4: "disparity_errors", 5: "align_losses", 6: "drops"}


class Event:
    __slots__ = ("crossing", "close_cycle", "packets", "flags", "index", "position", "sent", "crc", "serial")

    def __init__(self, crossing, close_cycle, packets, flags, serial):
        self.crossing = crossing
        self.close_cycle = close_cycle
        self.packets = packets
        self.flags = flags
        self.index = 0
        self.position = 0
        self.sent = collections.Counter()
        self.crc = 0xFFFF
        self.serial = serial


class RegisterSequencer:
    """Testbench side of the register port, one command at a time."""

    def __init__(self, commands):
        self.commands = commands
        self.index = 0
        self.state = "idle"
        self.next_time = None
        self.request = 0
        self.results = []
        self.acknowledge_time = None
        self.low_seen = False
        self._schedule(None)

    def _schedule(self, finished):
        if self.index >= len(self.commands):
            self.next_time = None
            self.state = "done"
            return
        command = self.commands[self.index]
        start = command.time if finished is None else max(command.time, finished + NEXT_COMMAND_GAP)
        self.next_time = start + REQ_SETUP
        self.state = "rise"

    def current(self):
        return self.commands[self.index]

    def on_time(self, now):
        if self.state == "rise":
            self.request = 1
            self.state = "wait_ack"
            self.next_time = None
        elif self.state == "fall":
            self.request = 0
            self.state = "wait_low"
            self.next_time = None
            if self.low_seen:
                self._finish(now)

    def on_ack(self, value, now, rdata, cycle):
        if value and self.state == "wait_ack":
            command = self.current()
            self.results.append((self.index, command, rdata, cycle, now))
            self.state = "fall"
            self.low_seen = False
            self.next_time = now + REQ_RELEASE
        elif not value and self.state == "fall":
            self.low_seen = True
        elif not value and self.state == "wait_low":
            self._finish(now)

    def _finish(self, now):
        self.index += 1
        self._schedule(now)


class Result:
    def __init__(self):
        self.uplink = []
        self.writes = []
        self.registers = []
        self.hits = []
        self.events = []
        self.cycles = 0
        self.ambiguities = []
        self.adjusts = []
        self.locks = []


class Model:
    def __init__(self, config, commands):
        self.config = config
        self.commands = commands
        self.result = Result()
        self.lanes = []
        for lane in range(LANES):
            times = lane_edge_times(config, lane, commands)
            raw = lane_characters(config, lane, commands, len(times))
            self.lanes.append(RxLane(times, raw))
        self.register_commands = [c for c in commands if c.kind in (KIND_REG_WRITE, KIND_REG_READ, KIND_REG_PRINT)]
        self.sequencer = RegisterSequencer(self.register_commands)
        resets = [(0, config.reset_rise)]
        for command in commands:
            if command.kind == KIND_RESET:
                resets.append((command.time, command.time + command.payload))
        self.reset_edges = []
        for low, high in sorted(resets):
            self.reset_edges.append((low, 0))
            self.reset_edges.append((high, 1))
        self.reset_index = 0
        self.memory = [[None] * 512 for _ in range(LANES // 2)]
        self.packet_serial = 0
        self.event_serial = 0
        self.core = [CoreLane() for _ in range(LANES)]
        self.reset_state()
        self.in_reset = True
        self.release_edge = None

    # State cleared by rst_n
    def reset_state(self):
        self.registers = [LaneRegisters() for _ in range(LANES)]
        self.writers = [Writer() for _ in range(LANES)]
        for lane in range(LANES):
            self.core[lane].reset()
            self.lanes[lane].reset()
        self.counter = 0
        self.phase = 0
        self.adjust = 0
        self.quiet_registered = 0
        self.request1 = 0
        self.request2 = 0
        self.acknowledge = 0
        self.rdata = 0
        self.close_info = None
        self.event = None
        self.framer_event = None
        self.previous_crossing = 0
        self.previous_flags = 0
        self.previous_crc = 0xFFFF
        self.read_data = {}
        self.header_due = {}
        self.held = None
        self.output = None
        self.counter_due = collections.defaultdict(list)

    def count_event(self, cycle, lane, field, receive_path):
        """Queue a counter event for the edge that ends cycle."""
        due = self.counter_due[cycle]
        if any(entry[:2] == (lane, field) for entry in due):
            raise ModelError("lane %d has two %s events at one edge" % (lane, field))
        due.append((lane, field, receive_path))

    # Receiver and buffer write side
    def advance_rx(self, lane, limit):
        rx = self.lanes[lane]
        times = rx.times
        edge = rx.next_edge
        if edge >= len(times) or times[edge] >= limit:
            return
        enable = self.registers[lane].enable
        raw = rx.raw
        while edge < len(times) and times[edge] < limit:
            if not enable:
                edge += 1
                continue
            active = rx.sync2
            rx.sync2 = rx.sync1
            rx.sync1 = 1
            if active:
                current = rx.current
                previous = rx.previous
                state = rx.state
                if state == LOCKED:
                    self.write_buffer(lane, rx, (((previous << 10) | current) >> rx.offset) & 0x3FF, 0)
                commas = COMMA_CURRENT[current] & COMMA_PREVIOUS[previous]
                if commas:
                    lowest = LOWEST_OFFSET[(commas | (commas >> 10)) & 0x3FF]
                    if state == SEARCH:
                        rx.candidate = lowest
                        rx.state = CHECK
                    elif state == CHECK:
                        if lowest == rx.candidate:
                            comma = (((previous << 10) | current) >> lowest) & 0x3FF
                            self.write_buffer(lane, rx, comma, 1)
                            self.result.locks.append((lane, rx.current_time, comma))
                            rx.state = LOCKED
                            rx.offset = lowest
                        else:
                            rx.candidate = lowest
                    elif lowest != rx.offset:
                        rx.candidate = lowest
                        rx.state = CHECK
                rx.previous = current
                rx.current = raw[edge]
                rx.current_time = times[edge]
            edge += 1
        rx.next_edge = edge

    def write_buffer(self, lane, rx, character, start):
        unread = (rx.write_pointer - self.core[lane].read_pointer) & 15
        if unread >= 6:
            raise ModelError("lane %d elastic buffer nearly full" % lane)
        rx.buffer[rx.write_pointer & 7] = (character, start, rx.current_time)
        rx.write_pointer = (rx.write_pointer + 1) & 15

    def reset_lane(self, lane):
        self.core[lane].lane_reset()
        self.lanes[lane].reset()

    def quiet(self):
        for lane in range(LANES):
            if self.registers[lane].enable or self.core[lane].corrected is not None:
                return False
            if not self.writers[lane].empty():
                return False
        return True

    def read_register(self, address, quiet):
        if address < 8 * LANES:
            lane = address >> 3
            registers = self.registers[lane]
            field = address & 7
            if field == 0:
                return registers.enable | (registers.offset << 4)
            if field == 1:
                return registers.threshold
            if field == 2:
                return self.core[lane].aligned2 & registers.enable
            if field in COUNTER_FIELDS:
                return getattr(registers, COUNTER_FIELDS[field])
            return registers.skew | (registers.skew_seen << 15)
        if address == 0xF0:
            return ELC_ID
        if address == 0xF1:
            return self.counter
        if address == 0xF2:
            return self.adjust
        if address == 0xF3:
            return 1 if quiet else 0
        return 0

    # One clk_core cycle, ending at the edge at time now
    def cycle(self, cycle, now):
        result = self.result
        counter = self.counter
        first = self.phase == 0

        # record the word on up_data in this cycle
        if self.output is not None:
            kind, word, close_cycle = self.output
            result.uplink.append((cycle, close_cycle, kind, word))
            self.output = None

        quiet = self.quiet_registered
        quiet_now = self.quiet()

        # register access
        access = None
        if self.request2 and not self.acknowledge:
            command = self.sequencer.current()
            address = (command.payload >> 16) & 0xFF
            write = command.kind == KIND_REG_WRITE
            value = 0 if write else self.read_register(address, quiet)
            access = (address, write, command.payload & 0xFFFF, value)

        read = self.merger_read(cycle)
        self.framer(cycle)

        adjust = self.adjust
        new_close = []
        for lane in range(LANES):
            self.writer_cycle(lane, cycle, counter, first, new_close)

        # a read in the cycle of a non-empty close is the last of its event
        if read is not None and new_close:
            read[2] = True
        for lane in range(LANES):
            self.lane_cycle(lane, cycle)

        # apply the access and the counter events due at this edge
        cleared = set()
        disabled = []
        enables = [registers.enable for registers in self.registers]
        if access is not None:
            address, write, data, value = access
            if write:
                disabled = self.write_register(address, data, cleared)
            self.rdata = value
        for lane, field, receive_path in self.counter_due.pop(cycle, ()):
            if receive_path and not enables[lane]:
                result.ambiguities.append("lane %d %s event meets a disable in cycle %d" % (lane, field, cycle))
                continue
            registers = self.registers[lane]
            base = 0 if (lane, field) in cleared else getattr(registers, field)
            setattr(registers, field, min(255, base + 1))
        for lane in disabled:
            self.reset_lane(lane)

        # merger takes the close information of the cycle before
        if self.close_info:
            self.load_event(cycle, *self.close_info)
        self.close_info = new_close and (cycle, counter, new_close) or None

        # crossing counter step, a write of XING_ADJ in this cycle waits for the next step
        if self.phase:
            if adjust and quiet:
                self.counter = (counter + 1 + adjust) & 0xFFF
                result.adjusts.append((cycle, counter, self.counter))
                if not (access and access[1] and access[0] == 0xF2):
                    self.adjust = 0
            else:
                self.counter = (counter + 1) & 0xFFF
        self.phase ^= 1

        self.quiet_registered = 1 if quiet_now else 0

        # acknowledge and request synchronizer
        acknowledge = self.acknowledge
        if access is not None:
            self.acknowledge = 1
        elif not self.request2 and acknowledge:
            self.acknowledge = 0
        self.request2 = self.request1
        self.request1 = self.sequencer.request
        if access is not None:
            result.registers.append((self.sequencer.index, access[0], access[1], access[2], access[3], cycle))
        if self.acknowledge != acknowledge:
            self.sequencer.on_ack(self.acknowledge, now, self.rdata, cycle)

    def write_register(self, address, data, cleared):
        disabled = []
        if address < 8 * LANES:
            lane = address >> 3
            registers = self.registers[lane]
            field = address & 7
            if field == 0:
                enable = data & 1
                if registers.enable and not enable:
                    disabled.append(lane)
                registers.enable = enable
                registers.offset = min(8, (data >> 4) & 0xF)
            elif field == 1:
                registers.threshold = data & 0xFFF
            elif field in COUNTER_FIELDS:
                registers.__setattr__(COUNTER_FIELDS[field], 0)
                cleared.add((lane, COUNTER_FIELDS[field]))
        elif address == 0xF2:
            self.adjust = data & 0xFFF
        return disabled

    # Buffer read side, decoder, assembly, offset and threshold
    def lane_cycle(self, lane, cycle):
        registers = self.registers[lane]
        core = self.core[lane]
        if not registers.enable:
            core.corrected = None
            return
        active = core.sync2
        core.sync2 = core.sync1
        core.sync1 = 1
        if not active:
            core.corrected = None
            return
        rx = self.lanes[lane]

        # offset and threshold stage
        assembled = core.assembled
        if assembled is not None:
            word, when = assembled
            if (word & 0xFFF) < registers.threshold:
                core.corrected = None
            else:
                crossing = ((word >> 20) + registers.offset) & 0xFFF
                core.corrected = ((crossing << 20) | (word & 0xFFFFF), when)
        else:
            core.corrected = None

        # decode and assembly
        core.assembled = None
        if core.read_valid:
            byte, control, error, core.disparity = decode(core.read_code, core.disparity, core.read_start)
            if error or control:
                # only K28.5 frames hits; any other K is a link error
                core.framed = not error and byte == K28_5
                core.count = 0
                core.partial = 0
                if error == "code":
                    self.count_event(cycle + 1, lane, "code_errors", True)
                elif error == "disparity":
                    self.count_event(cycle + 1, lane, "disparity_errors", True)
            elif core.framed:
                core.partial = ((core.partial << 8) | byte) & 0xFFFFFFFF
                core.count += 1
                if core.count == 4:
                    core.assembled = (core.partial, core.read_time)
                    core.count = 0
                    core.partial = 0

        # buffer read
        if core.write_sync2 != core.read_pointer:
            core.read_code, core.read_start, core.read_time = rx.buffer[core.read_pointer & 7]
            core.read_pointer = (core.read_pointer + 1) & 15
            core.read_valid = True
        else:
            core.read_valid = False

        # synchronizers
        core.write_sync2 = core.write_sync1
        core.write_sync1 = rx.write_pointer
        locked = 1 if rx.state == LOCKED else 0
        if core.aligned2 and not core.aligned1:
            self.count_event(cycle + 2, lane, "align_losses", True)
        core.aligned2 = core.aligned1
        core.aligned1 = locked

    def close_packet(self, lane, writer, cycle):
        writer.queue.append((writer.crossing, writer.count, writer.start, writer.serial))
        if len(writer.queue) > QUEUE_LIMIT:
            raise ModelError("lane %d descriptor queue holds %d packets" % (lane, len(writer.queue)))
        writer.packet_map.add(writer.crossing)
        writer.headers.append((writer.start, lane_header(lane, writer.crossing, writer.count), writer.serial, cycle))
        if len(writer.headers) > 2:
            raise ModelError("lane %d has %d queued headers" % (lane, len(writer.headers)))
        writer.write_pointer = (writer.start + ring_words(writer.count)) & 0xFF
        writer.open = False

    def store(self, lane, position, word, serial):
        sram, address = sram_location(lane, position)
        self.memory[sram][address] = (word, serial)
        return sram, address

    # Packet writer, write slot and close
    def writer_cycle(self, lane, cycle, counter, first, new_close):
        writer = self.writers[lane]
        registers = self.registers[lane]

        # write slot
        if (cycle & 3) == (lane & 3) and (writer.pending or writer.headers):
            parity = None
            if writer.pending:
                position, word, serial, when = writer.pending
                sram, address = self.store(lane, position, word, serial)
                self.result.writes.append((cycle, when, sram, address, word))
                parity = position & 1
                writer.pending = None
            if writer.headers and parity != 0:
                position, word, serial, queued = writer.headers.pop(0)
                if cycle - queued > 12:
                    raise ModelError("lane %d header waits %d cycles" % (lane, cycle - queued))
                self.store(lane, position, word, serial)

        # close of crossing counter - 64, with the packets counted before the pop
        packets = len(writer.queue) + (1 if writer.open else 0)
        if first:
            closing = (counter - 64) & 0xFFF
            packet = closing in writer.packet_map
            flag = closing in writer.flag_map
            if packet or flag:
                count = start = serial = 0
                if packet:
                    crossing, count, start, serial = writer.queue.popleft()
                    if crossing != closing:
                        raise ModelError("lane %d queue holds crossing %d at close of %d" % (lane, crossing, closing))
                    if start != writer.release or start & 1:
                        raise ModelError("lane %d packet start %d is not the release pointer" % (lane, start))
                    writer.release = (writer.release + ring_words(count)) & 0xFF
                    writer.packet_map.discard(closing)
                writer.flag_map.discard(closing)
                new_close.append((lane, packet, flag, count, start, serial))

        # skew of every hit that reaches the writer
        hit = self.core[lane].corrected
        if hit is not None:
            crossing = hit[0] >> 20
            registers.skew = (crossing - counter) & 0xFFF
            registers.skew_seen = 1
        if not registers.enable:
            if writer.open:
                self.close_packet(lane, writer, cycle)
            if hit is not None:
                self.result.hits.append((lane, hit[0], hit[1], cycle, counter, ahead_of(crossing, counter), "discarded"))
            return

        # timeout
        timeout = writer.open and ahead_of(writer.crossing, counter) <= -58
        if timeout:
            self.close_packet(lane, writer, cycle)
        if hit is None:
            return

        # window, order, packet and queue rules
        word, when = hit
        ahead = ahead_of(crossing, counter)
        outcome = None
        if ahead > 8:
            outcome = "early"
        elif ahead < -57:
            outcome = "late"
        elif writer.open and ahead < ahead_of(writer.crossing, counter):
            outcome = "older"
        elif not writer.open and writer.queue and ahead <= ahead_of(writer.queue[-1][0], counter):
            outcome = "queued crossing"
        elif writer.open and crossing == writer.crossing:
            if writer.count == PACKET_LIMIT:
                outcome = "full packet"
            else:
                self.accept(lane, writer, word, when)
                writer.count += 1
        elif packets >= QUEUE_LIMIT:
            outcome = "full queue"
            if timeout:
                self.result.ambiguities.append("lane %d queue limit meets a timeout in cycle %d" % (lane, cycle))
        else:
            if writer.open:
                self.close_packet(lane, writer, cycle)
            self.packet_serial += 1
            writer.open = True
            writer.crossing = crossing
            writer.count = 1
            writer.start = writer.write_pointer
            writer.serial = self.packet_serial
            if ((writer.write_pointer - writer.release) & 0xFF) > RING_WORDS - 40:
                raise ModelError("lane %d ring overrun" % lane)
            writer.write_pointer = (writer.write_pointer + 1) & 0xFF
            self.accept(lane, writer, word, when)
        self.result.hits.append((lane, word, when, cycle, counter, ahead, outcome or "accepted"))
        if outcome:
            self.count_event(cycle + 1, lane, "drops", False)
            if -63 <= ahead <= 8:
                writer.flag_map.add(crossing)

    def accept(self, lane, writer, word, when):
        if writer.pending:
            raise ModelError("lane %d has two pending hit words" % lane)
        writer.pending = (writer.write_pointer, word, writer.serial, when)
        writer.write_pointer = (writer.write_pointer + 1) & 0xFF

    # Merger
    def load_event(self, cycle, close_cycle, counter, closes):
        crossing = (counter - 64) & 0xFFF
        packets = []
        flags = 0
        for lane, packet, flag, count, start, serial in closes:
            if packet:
                packets.append((lane, start, count, serial))
            if flag:
                flags |= 1 << lane
        self.event_serial += 1
        self.event = Event(crossing, close_cycle, packets, flags, self.event_serial)
        self.header_due[close_cycle + 4] = self.event
        self.result.events.append((crossing, close_cycle, len(packets), flags))

    def merger_read(self, cycle):
        event = self.event
        if event is None or event.index >= len(event.packets) or cycle < event.close_cycle + 2:
            return None
        if self.close_info is not None:
            # a new event loads at the end of this cycle, so this read is discarded
            return None
        lane, start, count, serial = event.packets[event.index]
        if (start + event.position) & 1:
            raise ModelError("lane %d read starts at odd ring word %d" % (lane, start + event.position))
        length = 1 + count
        taken = min(2, length - event.position)
        words = []
        for index in range(taken):
            position = (start + event.position + index) & 0xFF
            sram, address = sram_location(lane, position)
            stored = self.memory[sram][address]
            if stored is None or stored[1] != serial:
                raise ModelError("lane %d ring word %d read before it was written" % (lane, position))
            words.append((lane, stored[0]))
        event.position += taken
        if event.position == length:
            event.index += 1
            event.position = 0
        entry = [event, words, event.index == len(event.packets)]
        self.read_data[cycle + 3] = entry
        return entry

    # Framer
    def framer(self, cycle):
        header = self.header_due.pop(cycle, None)
        data = self.read_data.pop(cycle, None)
        if header is not None:
            if data is not None:
                raise ModelError("read data meets an event header")
            previous = self.framer_event
            if previous is not None:
                flags = previous.flags
                for lane, start, count, serial in previous.packets:
                    if previous.sent[lane] < 1 + count:
                        flags |= 1 << lane
                self.previous_flags = flags
                self.previous_crc = previous.crc
                self.previous_crossing = previous.crossing
            word = event_header(header.crossing, self.previous_crossing, self.previous_flags, self.previous_crc)
            self.output = (WORD_HEADER, word, header.close_cycle)
            self.held = None
            self.framer_event = header
            return
        words = []
        end = False
        event = None
        if self.held is not None:
            event, held_word, end = self.held
            words.append(held_word)
            self.held = None
        if data is not None:
            event, new_words, end = data
            words += new_words
        if not words:
            return
        if len(words) >= 2:
            first, second = words[0], words[1]
            self.send(event, (first[1] << 32) | second[1], WORD_DATA, [first[0], second[0]])
            if len(words) == 3:
                self.held = (event, words[2], end)
        elif end:
            self.send(event, words[0][1] << 32, WORD_PADDED, [words[0][0]])
        else:
            self.held = (event, words[0], False)

    def send(self, event, word, kind, lanes):
        if event is not self.framer_event:
            raise ModelError("framer sends a word of an event whose header is not out")
        for lane in lanes:
            event.sent[lane] += 1
        event.crc = crc16_word(event.crc, word)
        self.output = (kind, word, 0)

    # Main loop
    def run(self):
        config = self.config
        period = config.core_period
        edge = 0
        edge_time = config.core_first
        cycle_base = None
        sequencer = self.sequencer
        result = self.result
        while edge_time < config.end_time:
            reset_time = self.reset_edges[self.reset_index][0] if self.reset_index < len(self.reset_edges) else None
            candidates = [edge_time]
            if reset_time is not None:
                candidates.append(reset_time)
            if sequencer.next_time is not None:
                candidates.append(sequencer.next_time)
            now = min(candidates)
            for lane in range(LANES):
                self.advance_rx(lane, now)
            if now == reset_time and now != edge_time:
                level = self.reset_edges[self.reset_index][1]
                self.reset_index += 1
                if level == 0:
                    acknowledge = self.acknowledge
                    self.reset_state()
                    self.in_reset = True
                    self.release_edge = None
                    if acknowledge:
                        sequencer.on_ack(0, now, 0, None)
                else:
                    self.release_edge = edge + 1
                continue
            if sequencer.next_time is not None and now == sequencer.next_time and now != edge_time:
                sequencer.on_time(now)
                continue
            if now == reset_time or now == sequencer.next_time:
                raise ModelError("a stimulus change meets a clk_core edge at %d ps" % now)
            if self.in_reset:
                if self.release_edge is not None and edge == self.release_edge:
                    self.in_reset = False
                    cycle_base = edge
            else:
                self.cycle(edge - cycle_base - 1, edge_time)
                result.cycles = max(result.cycles, edge - cycle_base)
            edge += 1
            edge_time += period
        return result


def simulate(config, commands):
    model = Model(config, commands)
    model.run()
    return model.result


def uplink_values(result):
    return [(cycle << 128) | (close << 96) | (kind << 64) | word for cycle, close, kind, word in result.uplink]


def write_values(result):
    return [(cycle << 96) | (when << 48) | (address << 36) | (sram << 32) | word
            for cycle, when, sram, address, word in result.writes]


def write_outputs(folder, result, header):
    write_hex(os.path.join(folder, "expect.hex"), uplink_values(result), 40, header)
    write_hex(os.path.join(folder, "writes.hex"), write_values(result), 32, header)


def check_reads(commands, result):
    """Compare the expected data of every read command with the model."""
    register_commands = [c for c in commands if c.kind in (KIND_REG_WRITE, KIND_REG_READ, KIND_REG_PRINT)]
    values = {index: value for index, address, write, data, value, cycle in result.registers}
    failures = []
    for index, command in enumerate(register_commands):
        if command.kind != KIND_REG_READ:
            continue
        mask = (command.payload >> 32) & 0xFFFF
        expected = command.payload & 0xFFFF
        if index not in values:
            failures.append("read %d of 0x%02x never acknowledged" % (index, (command.payload >> 16) & 0xFF))
        elif (values[index] ^ expected) & mask:
            failures.append("read %d of 0x%02x gives 0x%04x, case expects 0x%04x" % (
                index, (command.payload >> 16) & 0xFF, values[index], expected))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bhiwandi-ELC reference model")
    parser.add_argument("case", help="case folder with config.hex and stim.hex")
    parser.add_argument("--output", help="write expect.hex and writes.hex into this folder")
    arguments = parser.parse_args()
    started = time.time()
    print("model: reading %s" % arguments.case)
    config, commands = read_case(arguments.case)
    result = simulate(config, commands)
    failures = check_reads(commands, result)

    # compare with the case's own expectations
    for name, values in (("expect.hex", uplink_values(result)), ("writes.hex", write_values(result))):
        path = os.path.join(arguments.case, name)
        if not os.path.exists(path):
            failures.append("%s is missing" % path)
        elif read_hex(path) != values:
            failures.append("%s differs from the model" % path)
    if arguments.output:
        os.makedirs(arguments.output, exist_ok=True)
        write_outputs(arguments.output, result, "generated by model/elc_model.py")
    for failure in failures:
        print("model: MISMATCH %s" % failure)
    print("model: %d cycles, %d hits, %d writes, %d uplink words, %.1f s" % (
        result.cycles, len(result.hits), len(result.writes), len(result.uplink), time.time() - started))
    print("model: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
