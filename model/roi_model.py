# =============================================================================
# roi_model.py    Bit-exact reference model of Pantino-ROI
# =============================================================================

import os
import re
from collections import deque

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "roi_pkg.sv")


class ModelError(Exception):
    pass


def package_value(name):
    with open(PACKAGE) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise ModelError("%s not found in %s" % (name, PACKAGE))
    return int(match.group(1))


ROI_WINDOWS = package_value("ROI_WINDOWS")
LANES = 4
LINKS_PER_LANE = 4
LINKS = LANES * LINKS_PER_LANE
TICK_MOD = 1 << 27
SLICE_MOD = 1 << 20
SLICE_STRIDE = 56
SLOTS = 16
BANKS = 4
SLOT_BANK_WORDS = 32
FIFO_DEPTH = 8
EARLY_AGE = 2048
DROP_MAX = 63
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

MARKER = 0xA
OP_WINDOW = 0x1
OP_COMMIT = 0x2
OP_TIME_SET = 0x3
OP_CONFIG = 0x4
PAYLOAD_WORDS = {OP_WINDOW: 6, OP_COMMIT: 2, OP_TIME_SET: 4, OP_CONFIG: 2}

RESET_SYNC_CYCLES = 3
LANE_DELAY = 2
TABLE_DELAY = 3
TIME_SET_DELAY = 3

for _name, _value in (("LANES", LANES), ("LINKS_PER_LANE", LINKS_PER_LANE), ("SLOTS", SLOTS), ("BANKS", BANKS),
                      ("SLOT_BANK_WORDS", SLOT_BANK_WORDS), ("FIFO_DEPTH", FIFO_DEPTH), ("SLICE_STRIDE", SLICE_STRIDE),
                      ("EARLY_AGE", EARLY_AGE), ("SORTER_ENTRIES", 32), ("AGE_TICKS", 560)):
    if package_value(_name) != _value:
        raise ModelError("%s is %d in the package, the model assumes %d" % (_name, package_value(_name), _value))


# -----------------------------------------------------------------------------
# SEC-DED (64,57)
# -----------------------------------------------------------------------------
DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]


def popcount(value):
    return bin(value).count("1")


def secded_encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            word |= 1 << position
    syndrome = 0
    for position in DATA_POSITIONS:
        if word >> position & 1:
            syndrome ^= position
    for j in range(6):
        if syndrome >> j & 1:
            word |= 1 << (1 << j)
    if popcount(word) & 1:
        word |= 1
    return word


def secded_decode(word):
    syndrome = 0
    for position in range(1, 64):
        if word >> position & 1:
            syndrome ^= position
    parity = popcount(word) & 1
    if parity == 0 and syndrome == 0:
        status = "ok"
    elif parity == 1:
        word ^= 1 << syndrome
        status = "corrected"
    else:
        return None, "double"
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        if word >> position & 1:
            data |= 1 << index
    return data, status


# -----------------------------------------------------------------------------
# CRC-32/MPEG-2 over 64-bit words
# -----------------------------------------------------------------------------
def crc_bits(crc, value, width):
    for i in range(width - 1, -1, -1):
        feedback = (crc >> 31 & 1) ^ (value >> i & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc32_words(words):
    crc = CRC_INIT
    for word in words:
        crc = crc_bits(crc, word, 64)
    return crc


def crc32_bytes(data):
    crc = CRC_INIT
    for byte in data:
        crc = crc_bits(crc, byte, 8)
    return crc


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------
def make_hit(header, column, row, le, te):
    return (header & 3) << 38 | (column & 127) << 31 | (row & 127) << 24 | (le & 0xFFF) << 12 | (te & 0xFFF)


def hit_fields(hit):
    return {
        "header": hit >> 38 & 3,
        "column": hit >> 31 & 127,
        "row": hit >> 24 & 127,
        "le": hit >> 12 & 0xFFF,
        "te": hit & 0xFFF,
    }


def store_data(link, le_ext, hit):
    return (link & 3) << 55 | (le_ext >> 12 & 0x7FFF) << 40 | hit


def frame_hit_word(lane, link, le_ext, hit):
    return (lane & 3) << 62 | (link & 3) << 60 | (le_ext >> 12 & 0x7FFF) << 45 | hit


def frame_header(frame_counter, hit_count, restart, downlink_error, overflow, uncorrectable, drops):
    word = (frame_counter & 0xFFFFF) << 44 | (hit_count & 0x3FF) << 34
    word |= (restart & 1) << 33 | (downlink_error & 1) << 32
    word |= (overflow & 15) << 28 | (uncorrectable & 15) << 24
    for lane in range(LANES):
        word |= (drops[lane] & 63) << (6 * lane)
    return word


def sort_key(offset, link, hit):
    address = hit >> 24 & 0x3FFF
    return (offset & 63) << 30 | (link & 3) << 28 | address << 14 | (hit & 0xFFF) << 2 | (hit >> 38 & 3)


# -----------------------------------------------------------------------------
# Downlink packets
# -----------------------------------------------------------------------------
def pack_window(window):
    value = (window["enable"] & 1) << 82
    value |= (window["row_low"] & 127) << 75 | (window["row_high"] & 127) << 68
    value |= (window["column_low"] & 127) << 61 | (window["column_high"] & 127) << 54
    value |= (window["time_start"] % TICK_MOD) << 27 | (window["time_length"] % TICK_MOD)
    return value


def unpack_window(value):
    return {
        "enable": value >> 82 & 1,
        "row_low": value >> 75 & 127,
        "row_high": value >> 68 & 127,
        "column_low": value >> 61 & 127,
        "column_high": value >> 54 & 127,
        "time_start": value >> 27 & (TICK_MOD - 1),
        "time_length": value & (TICK_MOD - 1),
    }


def empty_window():
    return unpack_window(0)


def packet(opcode, argument, payload, marker=MARKER, check_error=0, words=None):
    count = PAYLOAD_WORDS.get(opcode, 0) if words is None else words
    header = (marker & 15) << 12 | (opcode & 15) << 8 | (argument & 255)
    body = [(payload >> (16 * (count - 1 - i))) & 0xFFFF for i in range(count)]
    check = header
    for word in body:
        check ^= word
    return [header] + body + [check ^ check_error]


def window_packet(lane, index, window, **options):
    return packet(OP_WINDOW, (lane & 3) << 4 | (index & 15), pack_window(window), **options)


def commit_packet(first_slice, **options):
    return packet(OP_COMMIT, 0, first_slice % SLICE_MOD, **options)


def time_set_packet(tick, slice_number, offset, **options):
    payload = (tick % TICK_MOD) << 30 | (slice_number % SLICE_MOD) << 6 | (offset & 63)
    return packet(OP_TIME_SET, 0, payload, **options)


def config_packet(link_enable, roi_bypass, **options):
    return packet(OP_CONFIG, 0, (roi_bypass & 1) << 16 | (link_enable & 0xFFFF), **options)


class DownlinkDecoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = []
        self.needed = 0

    # returns None, ("error", reason) or (opcode, argument, payload)
    def take(self, word):
        if not self.words:
            marker = word >> 12 & 15
            opcode = word >> 8 & 15
            if marker != MARKER:
                return ("error", "marker")
            if opcode not in PAYLOAD_WORDS:
                return ("error", "opcode")
            self.words = [word]
            self.needed = PAYLOAD_WORDS[opcode] + 1
            return None
        self.words.append(word)
        self.needed -= 1
        if self.needed:
            return None
        words = self.words
        self.reset()
        check = 0
        for value in words[:-1]:
            check ^= value
        if check != words[-1]:
            return ("error", "check")
        opcode = words[0] >> 8 & 15
        argument = words[0] & 255
        payload = 0
        for value in words[1:-1]:
            payload = payload << 16 | value
        if opcode == OP_WINDOW and (argument & 15) >= ROI_WINDOWS:
            return ("error", "window index")
        if opcode == OP_TIME_SET and (payload & 63) >= SLICE_STRIDE:
            return ("error", "offset")
        return (opcode, argument, payload)


# -----------------------------------------------------------------------------
# Time base
# -----------------------------------------------------------------------------
def time_step(state):
    tick, slice_number, offset, accumulator = state
    accumulator += 2
    step = 1
    if accumulator >= 23:
        accumulator -= 23
        step = 2
    tick = (tick + step) % TICK_MOD
    offset += step
    if offset >= SLICE_STRIDE:
        offset -= SLICE_STRIDE
        slice_number = (slice_number + 1) % SLICE_MOD
    return (tick, slice_number, offset, accumulator)


def slice_distance(later, earlier):
    return (later - earlier) % SLICE_MOD


def window_match(window, hit, le_ext):
    if not window["enable"]:
        return False
    fields = hit_fields(hit)
    if not window["row_low"] <= fields["row"] <= window["row_high"]:
        return False
    if not window["column_low"] <= fields["column"] <= window["column_high"]:
        return False
    return (le_ext - window["time_start"]) % TICK_MOD < window["time_length"]


# -----------------------------------------------------------------------------
# Stimulus and results
# -----------------------------------------------------------------------------
class Stimulus:
    def __init__(self, end_cycle):
        self.end_cycle = end_cycle
        self.links = {}
        self.downlink = {}
        self.rst_n = [(0, 0)]
        self.bist = []
        self.stuck = {}

    def link(self, cycle, link, data):
        entries = self.links.setdefault(cycle, [])
        if any(entry[0] == link for entry in entries):
            raise ModelError("two words on link %d in cycle %d" % (link, cycle))
        entries.append((link, data))

    def reset_level(self, cycle, level):
        self.rst_n.append((cycle, level))

    def bist_reset(self, start, release):
        self.bist.append((start, release))

    def stuck_bit(self, lane, bank, address, bit, value):
        self.stuck.setdefault((lane, bank, address), []).append((bit, value))


class Frame:
    def __init__(self, epoch, slice_number):
        self.epoch = epoch
        self.slice = slice_number
        self.lane_hits = [[] for _ in range(LANES)]
        self.lane_copies = [0] * LANES
        self.drops = [0] * LANES
        self.uncorrectable = 0
        self.restart = 0
        self.aging = 0
        self.deadline = 0
        self.overflow_allowed = 0
        self.drops_exact = True

    def header(self):
        count = sum(len(hits) for hits in self.lane_hits)
        return frame_header(self.slice, count, self.restart, 0, 0, self.uncorrectable,
                            [min(DROP_MAX, value) for value in self.drops])

    def words(self):
        words = [self.header()]
        for hits in self.lane_hits:
            words.extend(hits)
        return words + [crc32_words(words)]

    def content(self):
        return (self.slice, self.restart, tuple(self.words()))


class Epoch:
    def __init__(self, index, kind, lane_start, first_slice):
        self.index = index
        self.kind = kind
        self.lane_start = lane_start
        self.first_slice = first_slice
        self.aging = []
        self.starts = []
        self.end = None
        self.frames = []


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
class Model:
    def __init__(self, stimulus, commit_guard=150, bypass_guard=300):
        self.stimulus = stimulus
        self.commit_guard = commit_guard
        self.bypass_guard = bypass_guard
        self.end = stimulus.end_cycle
        self.downlink_errors = []
        self.decoded = []
        self.drop_log = []

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------
    def build_resets(self):
        end = self.end + 8
        level = [1] * end
        events = sorted(self.stimulus.rst_n)
        current = 1
        index = 0
        for cycle in range(end):
            while index < len(events) and events[index][0] <= cycle:
                current = events[index][1]
                index += 1
            level[cycle] = current
        self.top_reset = [True] * end
        for cycle in range(end):
            source = cycle - RESET_SYNC_CYCLES
            self.top_reset[cycle] = source < 0 or level[source] == 0
        for start, release in self.stimulus.bist:
            for cycle in range(start, min(release, end)):
                self.top_reset[cycle] = True
        self.rst_falls = [cycle for cycle, value in events if value == 0 and cycle > 0]

    def lane_reset(self, cycle):
        source = cycle - LANE_DELAY
        return source < 0 or self.top_reset[source]

    # -------------------------------------------------------------------------
    # Time base, pass one: time sets do not depend on table state
    # -------------------------------------------------------------------------
    def build_timeline(self):
        decoder = DownlinkDecoder()
        loads = {}
        for cycle in range(self.end):
            if self.top_reset[cycle]:
                decoder.reset()
                continue
            word = self.stimulus.downlink.get(cycle)
            if word is None:
                continue
            result = decoder.take(word)
            if result and result[0] == OP_TIME_SET:
                payload = result[2]
                loads[cycle + 1 + TIME_SET_DELAY] = (payload >> 30 & (TICK_MOD - 1), payload >> 6 & (SLICE_MOD - 1),
                                                     payload & 63, cycle + 1)
        self.top_time = [None] * (self.end + 8)
        self.time_set_decodes = []
        state = None
        for cycle in range(self.end + 8):
            if self.top_reset[cycle]:
                state = None
            elif state is None:
                state = (0, 0, 0, 0)
            else:
                state = time_step(state)
            if cycle in loads and state is not None:
                tick, slice_number, offset, decode = loads[cycle]
                state = (tick, slice_number, offset, 0)
                self.time_set_decodes.append(decode)
            self.top_time[cycle] = state
        self.lane_set_cycles = set(decode + TIME_SET_DELAY + LANE_DELAY for decode in self.time_set_decodes)

    def lane_time(self, cycle):
        source = cycle - LANE_DELAY
        if source < 0 or self.lane_reset(cycle):
            return None
        return self.top_time[source]

    def build_epochs(self):
        self.epochs = []
        self.epoch_at = [None] * self.end
        current = None
        for cycle in range(self.end):
            time = self.lane_time(cycle)
            if time is None:
                current = None
                continue
            start = current is None or cycle in self.lane_set_cycles
            if start:
                kind = "time_set" if current is not None else "reset"
                if current is not None:
                    current.end = cycle - TIME_SET_DELAY - LANE_DELAY
                current = Epoch(len(self.epochs), kind, cycle, time[1])
                self.epochs.append(current)
            self.epoch_at[cycle] = current
            index = slice_distance(time[1], current.first_slice)
            while len(current.starts) <= index:
                current.starts.append(cycle)
            newest_aged = index - 11 if time[2] >= 8 else index - 12
            while len(current.aging) <= newest_aged:
                current.aging.append(cycle)
        for epoch in self.epochs:
            if epoch.end is None:
                epoch.end = self.end
                for cycle in self.rst_falls:
                    if cycle > epoch.lane_start:
                        epoch.end = min(epoch.end, cycle)
                for start, release in self.stimulus.bist:
                    if start > epoch.lane_start:
                        epoch.end = min(epoch.end, start)

    def aging_cycle(self, epoch, slice_number):
        index = slice_distance(slice_number, epoch.first_slice)
        if index < len(epoch.aging):
            return epoch.aging[index]
        return None

    # -------------------------------------------------------------------------
    # Pass two: every cycle
    # -------------------------------------------------------------------------
    def run(self):
        self.build_resets()
        self.build_timeline()
        self.build_epochs()
        self.simulate()
        self.build_frames()
        return self

    def new_lane(self):
        return {
            "pins": [None] * LINKS_PER_LANE,
            "fifos": [deque() for _ in range(LINKS_PER_LANE)],
            "merged": None,
            "last": LINKS_PER_LANE - 1,
            "slice": None,
            "fills": {},
            "pending": [empty_window() for _ in range(ROI_WINDOWS)],
            "active": [empty_window() for _ in range(ROI_WINDOWS)],
            "commit": None,
            "bypass": 0,
            "enable": 0xF,
        }

    def simulate(self):
        stimulus = self.stimulus
        decoder = DownlinkDecoder()
        lanes = [self.new_lane() for _ in range(LANES)]
        lane_events = {}
        self.copies = {}
        self.drops = {}
        self.tables = {}
        self.commit_pending = None
        self.top_bypass = 0
        self.top_enable = 0xFFFF
        self.bypass_changes = []
        self.enable_changes = []
        # Readout is taken to start each slice in its aging cycle. The real
        # start can be later, so the vectors keep table, commit and bypass
        # changes clear of it, and decode() and build_frames() check that.
        readout_starts = {}
        for epoch in self.epochs:
            for index, cycle in enumerate(epoch.aging):
                readout_starts.setdefault(cycle, []).append((epoch, (epoch.first_slice + index) % SLICE_MOD))

        for cycle in range(self.end):

            # downlink decode
            if self.top_reset[cycle]:
                decoder.reset()
                self.commit_pending = None
                self.top_bypass = 0
                self.top_enable = 0xFFFF
            else:
                word = stimulus.downlink.get(cycle)
                if word is not None:
                    result = decoder.take(word)
                    if result is not None:
                        self.decode(cycle + 1, result, lane_events)

            # lanes
            lane_reset = self.lane_reset(cycle)
            for lane_index in range(LANES):
                lane = lanes[lane_index]
                if lane_reset:
                    lanes[lane_index] = self.new_lane()
                    continue
                for event in lane_events.get(cycle, []):
                    self.lane_event(lane, lane_index, event, cycle)
                if cycle in self.lane_set_cycles:
                    lane["active"] = [dict(window) for window in lane["pending"]]
                    if lane["commit"] is not None:
                        raise ModelError("time set at cycle %d while a commit is pending" % cycle)
                for epoch, slice_number in readout_starts.get(cycle, []):
                    self.readout_start(lane, lane_index, epoch, slice_number, cycle)
                self.lane_cycle(lane, lane_index, cycle)

        self.lanes_final = lanes
        for arrival, changed in self.enable_changes:
            for cycle in range(arrival - 4, arrival + 4):
                for link, _ in stimulus.links.get(cycle, []):
                    if changed >> link & 1:
                        raise ModelError("link %d has a word at %d, next to its enable change at %d"
                                         % (link, cycle, arrival))

    def decode(self, decode_cycle, result, lane_events):
        if result[0] == "error":
            self.downlink_errors.append(decode_cycle)
            self.decoded.append((decode_cycle, "error", result[1]))
            return
        opcode, argument, payload = result
        if opcode in (OP_WINDOW, OP_COMMIT) and self.commit_pending is not None:
            copy_at = self.commit_pending[1]
            if decode_cycle <= copy_at:
                self.downlink_errors.append(decode_cycle)
                self.decoded.append((decode_cycle, "rejected", opcode))
                return
            if decode_cycle <= copy_at + self.commit_guard:
                raise ModelError("table packet decoded at %d, too close to the commit copy at %d"
                                 % (decode_cycle, copy_at))
            self.commit_pending = None
        arrival = decode_cycle + TABLE_DELAY
        if opcode == OP_COMMIT:
            first_slice = payload & (SLICE_MOD - 1)
            epoch = self.epoch_at[min(arrival, self.end - 1)]
            copy_at = self.aging_cycle(epoch, first_slice) if epoch else None
            if copy_at is None or copy_at < arrival + 60:
                raise ModelError("commit decoded at %d names slice %d, which is not far enough ahead"
                                 % (decode_cycle, first_slice))
            self.commit_pending = (decode_cycle, copy_at)
        if opcode == OP_CONFIG:
            if (payload >> 16 & 1) != self.top_bypass:
                self.bypass_changes.append(arrival)
            changed = (payload & 0xFFFF) ^ self.top_enable
            if changed:
                self.enable_changes.append((arrival, changed))
            self.top_bypass = payload >> 16 & 1
            self.top_enable = payload & 0xFFFF
        lane_events.setdefault(arrival, []).append((opcode, argument, payload))
        self.decoded.append((decode_cycle, "ok", opcode))

    def lane_event(self, lane, lane_index, event, cycle):
        opcode, argument, payload = event
        if opcode == OP_WINDOW:
            if (argument >> 4 & 3) == lane_index:
                lane["pending"][argument & 15] = unpack_window(payload)
        elif opcode == OP_COMMIT:
            lane["commit"] = payload & (SLICE_MOD - 1)
        elif opcode == OP_CONFIG:
            lane["enable"] = payload >> (LINKS_PER_LANE * lane_index) & 0xF
            lane["bypass"] = payload >> 16 & 1

    def readout_start(self, lane, lane_index, epoch, slice_number, cycle):
        if lane["commit"] is not None and slice_distance(slice_number, lane["commit"]) < SLICE_MOD // 2:
            lane["active"] = [dict(window) for window in lane["pending"]]
            lane["commit"] = None
        self.tables[(lane_index, epoch.index, slice_number)] = (
            [dict(window) for window in lane["active"]], lane["bypass"], cycle)

    def count_drop(self, lane_index, epoch, slice_number, cycle, reason):
        key = (lane_index, epoch.index, slice_number)
        self.drops[key] = self.drops.get(key, 0) + 1
        self.drop_log.append((cycle, lane_index, slice_number, reason))

    def lane_cycle(self, lane, lane_index, cycle):
        time = self.lane_time(cycle)
        epoch = self.epoch_at[cycle]
        tick, current_slice, offset, _ = time

        if cycle == epoch.lane_start:
            lane["pins"] = [None] * LINKS_PER_LANE
            lane["fifos"] = [deque() for _ in range(LINKS_PER_LANE)]
            lane["merged"] = None
            lane["fills"] = {}
            lane["slice"] = None
            self.claim(lane, lane_index, epoch, current_slice)
            self.capture(lane, lane_index, cycle)
            return

        if current_slice != lane["slice"]:
            self.claim(lane, lane_index, epoch, current_slice)

        # classify
        if lane["merged"] is not None:
            link, hit = lane["merged"]
            self.classify(lane, lane_index, epoch, time, link, hit, cycle)

        # merge
        merged = None
        for step in range(1, LINKS_PER_LANE + 1):
            link = (lane["last"] + step) % LINKS_PER_LANE
            if lane["fifos"][link]:
                merged = (link, lane["fifos"][link].popleft())
                lane["last"] = link
                break
        full = [len(fifo) + (1 if merged and merged[0] == link else 0) >= FIFO_DEPTH
                for link, fifo in enumerate(lane["fifos"])]

        # FIFO write
        # A FIFO that holds eight words drops the new word even when the
        # merge takes one from it in the same cycle.
        for link in range(LINKS_PER_LANE):
            hit = lane["pins"][link]
            if hit is None:
                continue
            if full[link]:
                self.count_drop(lane_index, epoch, current_slice, cycle, "fifo")
            else:
                lane["fifos"][link].append(hit)

        lane["merged"] = merged
        self.capture(lane, lane_index, cycle)

    def capture(self, lane, lane_index, cycle):
        words = self.stimulus.links.get(cycle, [])
        lane["pins"] = [None] * LINKS_PER_LANE
        for link, data in words:
            if link // LINKS_PER_LANE == lane_index and lane["enable"] >> (link % LINKS_PER_LANE) & 1:
                lane["pins"][link % LINKS_PER_LANE] = data

    def claim(self, lane, lane_index, epoch, slice_number):
        lane["slice"] = slice_number
        slot = slice_number % SLOTS
        lane["fills"][slot] = [0] * BANKS
        self.copies.setdefault((lane_index, epoch.index, slice_number), [])

    def classify(self, lane, lane_index, epoch, time, link, hit, cycle):
        tick, current_slice, offset, _ = time
        le = hit >> 12 & 0xFFF
        age = (tick - le) % 4096
        if age >= EARLY_AGE:
            self.count_drop(lane_index, epoch, current_slice, cycle, "early")
            return
        le_ext = (tick - age) % TICK_MOD
        distance = age - offset
        if distance <= 0:
            back = 0
            slice_offset = offset - age
        else:
            back = (distance + SLICE_STRIDE - 1) // SLICE_STRIDE
            slice_offset = SLICE_STRIDE * back - distance
        if back > 12:
            self.count_drop(lane_index, epoch, current_slice, cycle, "late")
            return
        targets = [back]
        if slice_offset <= 7:
            targets.append(back + 1)
        epoch_index = slice_distance(current_slice, epoch.first_slice)
        used_bank = None
        for position, target in enumerate(targets):
            slice_number = (current_slice - target) % SLICE_MOD
            aged = target > 11 or (target == 11 and offset >= 8) or target > epoch_index
            if aged:
                self.count_drop(lane_index, epoch, current_slice, cycle, "late")
                continue
            fills = lane["fills"][slice_number % SLOTS]
            choice = None
            for bank in range(BANKS):
                if bank == used_bank or fills[bank] >= SLOT_BANK_WORDS:
                    continue
                if choice is None or fills[bank] < fills[choice]:
                    choice = bank
            if choice is None:
                self.count_drop(lane_index, epoch, current_slice, cycle, "bank")
                continue
            address = (slice_number % SLOTS) * SLOT_BANK_WORDS + fills[choice]
            fills[choice] += 1
            used_bank = choice
            self.copies[(lane_index, epoch.index, slice_number)].append((choice, address, link, hit, le_ext, cycle))

    # -------------------------------------------------------------------------
    # Readout, sorting and frames
    # -------------------------------------------------------------------------
    def stored_word(self, lane_index, bank, address, code):
        for bit, value in self.stimulus.stuck.get((lane_index, bank, address), []):
            code = (code & ~(1 << bit)) | (value << bit)
        return code

    def build_frames(self):
        bypass_changes = self.bypass_changes
        self.ecc_counts = {"ok": 0, "corrected": 0, "double": 0}
        for epoch in self.epochs:
            for index, aging in enumerate(epoch.aging):
                slice_number = (epoch.first_slice + index) % SLICE_MOD
                if aging >= epoch.end + 3:
                    break
                frame = Frame(epoch.index, slice_number)
                frame.aging = aging
                frame.restart = 1 if (epoch.kind == "time_set" and index == 0) else 0
                start_tick = self.slice_start_tick(epoch, slice_number)
                for lane_index in range(LANES):
                    key = (lane_index, epoch.index, slice_number)
                    copies = self.copies.get(key, [])
                    frame.lane_copies[lane_index] = len(copies)
                    frame.drops[lane_index] = self.drops.get(key, 0)
                    table, bypass, _ = self.tables[key]
                    if copies:
                        for change in bypass_changes:
                            if change < epoch.end and aging - 5 <= change <= aging + self.bypass_guard:
                                raise ModelError("bypass change at %d meets the readout of slice %d"
                                                 % (change, slice_number))
                    kept = {}
                    for bank, address, link, hit, le_ext, _ in copies:
                        code = self.stored_word(lane_index, bank, address,
                                                secded_encode(store_data(link, le_ext, hit)))
                        data, status = secded_decode(code)
                        self.ecc_counts[status] += 1
                        if status == "double":
                            frame.uncorrectable |= 1 << lane_index
                            continue
                        link_read = data >> 55 & 3
                        hit_read = data & ((1 << 40) - 1)
                        le_read = (data >> 40 & 0x7FFF) << 12 | (hit_read >> 12 & 0xFFF)
                        slice_offset = ((le_read & 127) - (start_tick & 127)) % 128
                        if slice_offset > 63:
                            raise ModelError("stored word outside its slice")
                        if not (bypass or any(window_match(window, hit_read, le_read) for window in table)):
                            continue
                        sort = sort_key(slice_offset, link_read, hit_read)
                        kept[sort] = frame_hit_word(lane_index, link_read, le_read, hit_read)
                    frame.lane_hits[lane_index] = [kept[sort] for sort in sorted(kept)]
                epoch.frames.append(frame)

    def slice_start_tick(self, epoch, slice_number):
        cycle = epoch.lane_start
        tick, first_slice, offset, _ = self.lane_time(cycle)
        return (tick - offset + SLICE_STRIDE * slice_distance(slice_number, first_slice)) % TICK_MOD

    # -------------------------------------------------------------------------
    # Queries for the vector generator
    # -------------------------------------------------------------------------
    def all_frames(self):
        frames = []
        for epoch in self.epochs:
            frames.extend(epoch.frames)
        return frames


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def self_test():
    # SEC-DED, worked by hand: data bit 0 sits at position 3, which sets
    # check bits 1 and 2 and the overall parity bit
    assert secded_encode(0) == 0
    assert secded_encode(1) == 0xF
    assert len(DATA_POSITIONS) == 57
    for data in (0, 1, (1 << 57) - 1, 0x1234_5678_9ABC_DEF & ((1 << 57) - 1)):
        code = secded_encode(data)
        assert popcount(code) % 2 == 0
        assert secded_decode(code) == (data, "ok")
        for bit in range(64):
            assert secded_decode(code ^ 1 << bit) == (data, "corrected")
        assert secded_decode(code ^ 0b110)[1] == "double"
        assert secded_decode(code ^ (1 << 63 | 1))[1] == "double"

    # CRC, worked by hand: the first 32 bits cancel the initial value, so the
    # register is zero, or 0x04C11DB7 after a one in the 32nd bit that the
    # next 32 bits then cancel except for their last bit
    assert crc32_words([0xFFFFFFFF_00000000]) == 0
    assert crc32_words([0xFFFFFFFE_04C11DB6]) == 0x04C11DB7
    assert crc32_bytes(b"123456789") == 0x0376E6E7
    assert crc32_words([0x31323334_35363738]) == crc32_bytes(b"12345678")

    # time base: 25 ticks in 23 cycles
    state = (0, 0, 0, 0)
    for _ in range(23):
        state = time_step(state)
    assert state == (25, 0, 25, 0)

    # downlink round trip
    decoder = DownlinkDecoder()
    window = {"enable": 1, "row_low": 3, "row_high": 90, "column_low": 0, "column_high": 127,
              "time_start": TICK_MOD - 5, "time_length": 100}
    results = [decoder.take(word) for word in window_packet(2, ROI_WINDOWS - 1, window)]
    assert results[:-1] == [None] * 7
    assert results[-1][0] == OP_WINDOW and unpack_window(results[-1][2]) == window
    results = [decoder.take(word) for word in window_packet(2, ROI_WINDOWS, window)]
    assert results[-1] == ("error", "window index")
    assert decoder.take(0x5100) == ("error", "marker")
    assert decoder.take(0xA700) == ("error", "opcode")
    results = [decoder.take(word) for word in commit_packet(5, check_error=1)]
    assert results[-1] == ("error", "check")
    assert window_match(window, make_hit(0, 4, 5, 0, 0), 3)
    assert not window_match(window, make_hit(0, 4, 5, 0, 0), 95)
    return True


if __name__ == "__main__":
    self_test()
    print("roi_model self-test passed")
