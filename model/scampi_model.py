#!/usr/bin/env python3
# SCAMPI-SRT reference model

import argparse
import os
import re
import sys
from collections import namedtuple

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "scampi_pkg.sv")


def package_lanes(path=PACKAGE):
    """Return LANES from the package's localparam line."""
    with open(path) as handle:
        found = re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read(), re.M)
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one LANES localparam, found {len(found)}")
    return int(found[0])


# Take the lane count from the RTL package, so that the two cannot differ.
# SCAMPI_LANES overrides it for a trial of another lane count.
LANES = int(os.environ.get("SCAMPI_LANES") or package_lanes())
if LANES not in (2, 4):
    raise SystemExit(f"LANES = {LANES}: the coefficient store is cut for 2 or 4 lanes only")

# sizes
EVENT_WORDS = 32
PARAMS = 32
CHANNEL_BITS = 10
CHANNEL_MAX = (1 << CHANNEL_BITS) - 1
SUM_MAX = (1 << 24) - 1
GATES = 32
EDGE_UNITS = 4
EDGES_PER_UNIT = 64
RULES = 8
DESCRIPTORS = 16
BINS = 8192
COUNTER_MAX = 0xFFFFFFFF
EVENT_COUNT_MAX = 0xFFFFFFFF

# timing in core cycles
EVENT_CYCLES = 1024 // LANES
PARAMS_CYCLE = EVENT_CYCLES - 17
SORT_LATENCY = EVENT_CYCLES + 60
IDLE_LIMIT = EVENT_CYCLES + 160
CLEAR_CYCLES = 8192
CORE_RESET_CYCLES = 16
READOUT_RESET_CYCLES = 16
DRAIN_WORDS = 2 * BINS

BIST_PACE = 4
BIST_CYCLES = BIST_PACE * 10 * (EVENT_CYCLES + 4 * 1024) + 41
BIST_OVERHEAD = 41

# The last updates of an event end at the latest this many cycles after its
# decision. It follows from the IDLE limit for an event whose first word came
# one cycle before RUN fell.
UPDATE_TAIL = IDLE_LIMIT + 1 - (EVENT_WORDS - 1) - SORT_LATENCY

# SPI status byte
STATUS_NO_RESPONSE = 0x00
STATUS_OK = 0x01
STATUS_BUSY = 0x02
STATUS_ERROR = 0x03

CHIP_ID = 0x5CA30000 | LANES

# register addresses
A_ID = 0x0000
A_CONTROL = 0x0001
A_STATUS = 0x0002
A_FLAGS = 0x0003
A_COMMAND = 0x0004
A_BIST_FAIL = 0x0005
A_EVENTS_ACCEPTED = 0x0008
A_EVENTS_EARLY = 0x0009
A_EVENTS_BROKEN = 0x000A
A_WORDS_STRAY = 0x000B
A_SCALE = 0x0100
A_OFFSET = 0x0120
A_ANCESTORS = 0x0140
A_RULE_REQUIRE = 0x0160
A_RULE_VETO = 0x0168
A_RULE_CONTROL = 0x0170
A_HIST_DESC = 0x0180
A_HIST_BASE = 0x0190
A_COEF_WINDOW = 0x1000
A_EDGE_WINDOW = 0x2000
WINDOW_HALVES = 512

# CONTROL bits
CONTROL_RUN = 1 << 0
CONTROL_CORE_RESET = 1 << 1
CONTROL_READOUT_RESET = 1 << 2

# STATUS bits
STATUS_IDLE = 1 << 0
STATUS_RUNNING = 1 << 1
STATUS_CLEARING = 1 << 2
STATUS_BIST_BUSY = 1 << 3
STATUS_DRAIN_BUSY = 1 << 4
STATUS_ACTIVE_SET = 1 << 5
STATUS_IDLE_SET_DRAINED = 1 << 6
STATUS_SWAP_PENDING = 1 << 7
STATUS_BIST_DONE = 1 << 8
STATUS_BIST_PASS = 1 << 9

# FLAGS bits
FLAG_SWAP_REFUSED = 1 << 0
FLAG_DRAIN_REFUSED = 1 << 1
FLAG_BIST_REFUSED = 1 << 2
FLAG_WINDOW_REFUSED = 1 << 3
FLAG_DRAIN_ABORTED = 1 << 4
FLAG_DRAIN_DONE = 1 << 5
FLAG_SWAP_DONE = 1 << 6
FLAGS_MASK = 0x7F

# COMMAND bits
COMMAND_SWAP = 1 << 0
COMMAND_DRAIN = 1 << 1
COMMAND_BIST = 1 << 2

# writable bits of the configuration registers
SCALE_MASK = 0x011FFFFF
OFFSET_MASK = 0x00FFFFFF
RULE_CONTROL_MASK = 0x0000FF03
HIST_DESC_MASK = 0x03FFFFFF
HIST_BASE_MASK = 0x00001FFF


class UndefinedResult(Exception):
    """The interface specification leaves this result open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# Unmixing

def unmix(words, matrix):
    """Return the 32 unmixed values u[j] = (sum M[j][i] x[i]) >> 14."""
    if len(words) != EVENT_WORDS:
        raise ValueError("an event has 32 words")
    values = []
    for row in matrix:
        total = 0
        for coefficient, word in zip(row, words):
            total += coefficient * word
        # Python's >> on a negative number rounds towards minus infinity, as
        # an arithmetic shift does
        values.append(total >> 14)
    return values


# Scaling

ScaleConfig = namedtuple("ScaleConfig", "gain shift offset log")


def scale_config(scale_register, offset_register):
    return ScaleConfig(
        gain=scale_register & 0xFFFF,
        shift=(scale_register >> 16) & 0x1F,
        offset=signed(offset_register, 24),
        log=(scale_register >> 24) & 1,
    )


def log_code(value):
    """Return 32 e + f for the leading one e and the five bits f after it."""
    if value == 0:
        return 0
    leading = value.bit_length() - 1
    fraction = ((value << 5) >> leading) & 0x1F
    return 32 * leading + fraction


def scale(u, cfg):
    """Return the 10-bit channel of unmixed value u."""
    total = clamp(u + cfg.offset, 0, SUM_MAX)
    if cfg.log:
        magnitude = log_code(total)
    else:
        magnitude = total
    return min((magnitude * cfg.gain) >> cfg.shift, CHANNEL_MAX)


def scale_all(values, cfgs):
    return [scale(u, cfg) for u, cfg in zip(values, cfgs)]


# Gates

Edge = namedtuple("Edge", "x0 y0 x1 y1 gate param_x param_y valid")


def pack_edge(edge):
    return (
        (edge.x0 & 0x7FF)
        | (edge.y0 & 0x7FF) << 11
        | (edge.x1 & 0x7FF) << 22
        | (edge.y1 & 0x7FF) << 33
        | (edge.gate & 0x1F) << 44
        | (edge.param_x & 0x1F) << 49
        | (edge.param_y & 0x1F) << 54
        | (edge.valid & 1) << 59
    )


def unpack_edge(word):
    return Edge(
        x0=word & 0x7FF,
        y0=(word >> 11) & 0x7FF,
        x1=(word >> 22) & 0x7FF,
        y1=(word >> 33) & 0x7FF,
        gate=(word >> 44) & 0x1F,
        param_x=(word >> 49) & 0x1F,
        param_y=(word >> 54) & 0x1F,
        valid=(word >> 59) & 1,
    )


def crossing(edge, px, py):
    """Return True when the edge crosses the ray from (px, py) towards +x."""
    if not edge.valid:
        return False
    above0 = edge.y0 > py
    above1 = edge.y1 > py
    if above0 == above1:
        return False
    left = (px - edge.x0) * (edge.y1 - edge.y0)
    right = (py - edge.y0) * (edge.x1 - edge.x0)
    if edge.y1 > edge.y0:
        return left < right
    return left > right


def inside_bits(params, edges):
    """Return the 32 inside bits, one crossing parity per gate."""
    inside = 0
    for edge in edges:
        if crossing(edge, params[edge.param_x], params[edge.param_y]):
            inside ^= 1 << edge.gate
    return inside


def gate_mask(params, edges, ancestors):
    """Return the gate mask: each inside bit ANDed with its ancestors' inside bits."""
    inside = inside_bits(params, edges)
    mask = 0
    for gate in range(GATES):
        if (inside >> gate) & 1 and inside & ancestors[gate] == ancestors[gate]:
            mask |= 1 << gate
    return mask


# Sorting

Rule = namedtuple("Rule", "require veto enable right tag")


def rule_config(require, veto, control):
    return Rule(
        require=require & 0xFFFFFFFF,
        veto=veto & 0xFFFFFFFF,
        enable=control & 1,
        right=(control >> 1) & 1,
        tag=(control >> 8) & 0xFF,
    )


def sort(mask, rules):
    """Return (left, right, tag) of the first matching enabled rule."""
    for rule in rules:
        if not rule.enable:
            continue
        if mask & rule.require != rule.require:
            continue
        if mask & rule.veto:
            continue
        if rule.right:
            return 0, 1, rule.tag
        return 1, 0, rule.tag
    return 0, 0, 0


# Histograms

Descriptor = namedtuple(
    "Descriptor", "enable two_d param_x param_y bits_x bits_y gate_enable gate base"
)


def descriptor_config(desc, base):
    return Descriptor(
        enable=desc & 1,
        two_d=(desc >> 1) & 1,
        param_x=(desc >> 2) & 0x1F,
        param_y=(desc >> 7) & 0x1F,
        bits_x=(desc >> 12) & 0xF,
        bits_y=(desc >> 16) & 0xF,
        gate_enable=(desc >> 20) & 1,
        gate=(desc >> 21) & 0x1F,
        base=base & 0x1FFF,
    )


def pack_descriptor(descriptor):
    desc = (
        (descriptor.enable & 1)
        | (descriptor.two_d & 1) << 1
        | (descriptor.param_x & 0x1F) << 2
        | (descriptor.param_y & 0x1F) << 7
        | (descriptor.bits_x & 0xF) << 12
        | (descriptor.bits_y & 0xF) << 16
        | (descriptor.gate_enable & 1) << 20
        | (descriptor.gate & 0x1F) << 21
    )
    return desc, descriptor.base & 0x1FFF


def bins(params, mask, descriptors):
    """Return the bins hit by one event, one for each qualifying descriptor."""
    hits = []
    for descriptor in descriptors:
        if not descriptor.enable:
            continue
        if descriptor.gate_enable and not (mask >> descriptor.gate) & 1:
            continue
        bits_x = descriptor.bits_x
        if descriptor.two_d:
            bits_y = descriptor.bits_y
            if bits_x > 6 or bits_y > 6:
                raise UndefinedResult("two-dimensional descriptor above 6 bits")
            column = params[descriptor.param_x] >> (CHANNEL_BITS - bits_x)
            row = params[descriptor.param_y] >> (CHANNEL_BITS - bits_y)
            offset = (row << bits_x) + column
        else:
            if bits_x > CHANNEL_BITS:
                raise UndefinedResult("one-dimensional descriptor above 10 bits")
            offset = params[descriptor.param_x] >> (CHANNEL_BITS - bits_x)
        hits.append((descriptor.base + offset) % BINS)
    return hits


def count(counters, hits):
    """Add one to each hit counter, stopping at 0xFFFFFFFF."""
    for hit in hits:
        if counters[hit] is None:
            continue
        counters[hit] = min(counters[hit] + 1, COUNTER_MAX)


def preload_bins(words):
    """Return the counters of a set whose four macros all hold these 1,024 words.

    Bin b lies in bank b[2:1], word b[12:3] and half b[0], half 0 being bits
    31 to 0 of the word, so every bank gives the same values.
    """
    return [(words[b >> 3] >> (32 * (b & 1))) & COUNTER_MAX for b in range(BINS)]


def drain_words(counters):
    """Return the 16,384 readout words of a counter set, low half first."""
    words = []
    for value in counters:
        if value is None:
            words.extend([None, None])
        else:
            words.append(value & 0xFFFF)
            words.append(value >> 16)
    return words


# Result words

Decision = namedtuple("Decision", "params mask left right tag")


def decision_word(decision):
    """Return {gate_mask[31:0], tag[7:0], 6'b0, right, left}."""
    return (
        decision.mask << 16
        | decision.tag << 8
        | decision.right << 1
        | decision.left
    )


def params_word(params):
    word = 0
    for channel, value in enumerate(params):
        word |= value << (CHANNEL_BITS * channel)
    return word


def evaluate(words, matrix, scale_cfgs, edges, ancestors, rules, descriptors):
    """Return the decision and the histogram hits of one event."""
    params = scale_all(unmix(words, matrix), scale_cfgs)
    mask = gate_mask(params, edges, ancestors)
    left, right, tag = sort(mask, rules)
    return Decision(params, mask, left, right, tag), bins(params, mask, descriptors)


# Case files

def read_hex(path):
    """Return the values of a $readmemh file, skipping // comments."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.extend(int(item, 16) for item in text.split())
    return values


def read_cfg(path):
    values = read_hex(path)
    writes = values[1:]
    if len(writes) != values[0]:
        raise ValueError(f"{path}: count {values[0]} but {len(writes)} writes")
    return [(value >> 32, value & 0xFFFFFFFF) for value in writes]


def read_events(path):
    values = read_hex(path)
    words = values[1:]
    if len(words) != values[0] * EVENT_WORDS:
        raise ValueError(f"{path}: count {values[0]} but {len(words)} words")
    return [words[k : k + EVENT_WORDS] for k in range(0, len(words), EVENT_WORDS)]


# Chip

class Chip:
    """The chip at its register map and event port, counted in core cycles.

    Register writes and reads are served at once, in the current cycle. Each
    call to port() is one core cycle at the event pins. An accepted event's
    decision is due SORT_LATENCY cycles after its last word, and its hits are
    counted at that cycle, so a swap or drain written within one event time of
    a decision may see the other outcome that the specification allows. Window
    accesses and BIST starts within UPDATE_TAIL cycles of a decision, where
    IDLE may or may not be set, raise UndefinedResult.
    """

    def __init__(self, cleared=True):
        self.coef_window = [None] * WINDOW_HALVES
        self.edge_window = [None] * WINDOW_HALVES
        self.bist_fail_macros = 0
        self.reset()
        if cleared:
            self.tick(CLEAR_CYCLES)

    # resets

    def reset(self):
        """Release rst_n at the current cycle: everything but the memories."""
        self.cycle = 0
        self.control = 0
        self.flags = 0
        self.scale = [0] * PARAMS
        self.offset = [0] * PARAMS
        self.ancestors = [0] * GATES
        self.rule_require = [0] * RULES
        self.rule_veto = [0] * RULES
        self.rule_control = [0] * RULES
        self.hist_desc = [0] * DESCRIPTORS
        self.hist_base = [0] * DESCRIPTORS
        self.bist_fail = 0
        self.bist_done = 0
        self.readout_reset_until = 0
        self.decisions = []
        self._core_reset_state()
        self._start_clear()

    def _core_reset_state(self):
        self.core_reset_until = 0
        self.events_accepted = 0
        self.events_early = 0
        self.events_broken = 0
        self.words_stray = 0
        self.collecting = None
        self.collect_start = 0
        self.skipping = 0
        self.last_accepted_first = None
        self.pending = []
        self.last_decision_due = None
        self.bist_until = None
        self.lock_until_clear = False
        self.clear_until = None
        self.counters = [[0] * BINS, [0] * BINS]
        self.active_set = 0
        self.idle_drained = True
        self.stream = None

    def _start_clear(self):
        self.clear_until = self.cycle + CLEAR_CYCLES
        self.counters = [[0] * BINS, [0] * BINS]
        self.active_set = 0
        self.idle_drained = True

    def _abort_drain(self):
        if self.stream is None:
            return
        # words already read and cleared but not transferred are lost
        sent_bins = self.stream_position // 2
        idle = self.counters[1 - self.active_set]
        for bin_index in range(sent_bins, BINS):
            idle[bin_index] = None
        self.stream = None
        self.idle_drained = False
        self.flags |= FLAG_DRAIN_ABORTED

    def _core_reset(self):
        self._abort_drain()
        flags = self.flags
        self._core_reset_state()
        self.flags = flags
        self.bist_done = 0
        self.bist_fail = 0
        self.core_reset_until = self.cycle + CORE_RESET_CYCLES

    def _readout_reset(self):
        self._abort_drain()
        self.readout_reset_until = self.cycle + READOUT_RESET_CYCLES

    # time

    def tick(self, cycles=1):
        """Advance the core clock with the event port idle."""
        for _ in range(cycles):
            self._edge()
            self._step_port(0, 0, 0)

    def flush(self):
        """Advance until every accepted event has decided and its updates are done."""
        while self.pending or self.collecting is not None:
            self.tick()
        if self.last_decision_due is not None:
            while self.cycle < self.last_decision_due + UPDATE_TAIL:
                self.tick()

    def _edge(self):
        if self.core_reset_until and self.cycle >= self.core_reset_until:
            self.core_reset_until = 0
            self._start_clear()
        if self.bist_until is not None and self.cycle >= self.bist_until:
            self.bist_until = None
            self.bist_done = 1
            self.bist_fail = self.bist_fail_macros
            self.lock_until_clear = True
            self._start_clear()
        if self.clear_until is not None and self.cycle >= self.clear_until:
            self.clear_until = None
            self.lock_until_clear = False
        while self.pending and self.pending[0][0] <= self.cycle:
            due, decision, hits = self.pending.pop(0)
            count(self.counters[self.active_set], hits)
            self.decisions.append((due, decision))

    # status

    def running(self):
        if self.core_reset_until or self.clear_until is not None:
            return False
        if self.bist_until is not None or self.lock_until_clear:
            return False
        return bool(self.control & CONTROL_RUN)

    def idle(self):
        """Return True, False, or None where the specification allows either."""
        if self.running() or self.core_reset_until:
            return False
        if self.clear_until is not None or self.bist_until is not None:
            return False
        if self.collecting is not None or self.pending:
            return False
        if self.last_decision_due is not None:
            if self.cycle < self.last_decision_due + UPDATE_TAIL:
                return None
        return True

    def status(self):
        value = 0
        idle = self.idle()
        if idle is None:
            raise UndefinedResult("IDLE may rise in this cycle")
        if idle:
            value |= STATUS_IDLE
        if self.running():
            value |= STATUS_RUNNING
        if self.clear_until is not None:
            value |= STATUS_CLEARING
        if self.bist_until is not None:
            value |= STATUS_BIST_BUSY
        if self.stream is not None:
            value |= STATUS_DRAIN_BUSY
        if self.active_set:
            value |= STATUS_ACTIVE_SET
        if self.idle_drained:
            value |= STATUS_IDLE_SET_DRAINED
        if self.bist_done:
            value |= STATUS_BIST_DONE
            if self.bist_fail == 0:
                value |= STATUS_BIST_PASS
        return value

    # configuration views

    def matrix(self):
        rows = [[0] * EVENT_WORDS for _ in range(PARAMS)]
        for k in range(PARAMS // 2):
            for i in range(EVENT_WORDS):
                half = self.coef_window[32 * k + i]
                if half is None:
                    raise UndefinedResult(f"coefficient pair {k} word {i} not loaded")
                rows[2 * k][i] = signed(half, 16)
                rows[2 * k + 1][i] = signed(half >> 16, 16)
        return rows

    def edges(self):
        edges = []
        for unit in range(EDGE_UNITS):
            for index in range(EDGES_PER_UNIT):
                low = self.edge_window[128 * unit + 2 * index]
                high = self.edge_window[128 * unit + 2 * index + 1]
                if high is None or (low is None and high >> 27 & 1):
                    raise UndefinedResult(f"edge {index} of unit {unit} not loaded")
                # an edge whose valid bit is clear needs no low half
                edges.append(unpack_edge((low or 0) | high << 32))
        return edges

    def scale_cfgs(self):
        return [scale_config(s, o) for s, o in zip(self.scale, self.offset)]

    def rules(self):
        return [
            rule_config(self.rule_require[r], self.rule_veto[r], self.rule_control[r])
            for r in range(RULES)
        ]

    def descriptors(self):
        return [
            descriptor_config(self.hist_desc[d], self.hist_base[d])
            for d in range(DESCRIPTORS)
        ]

    def evaluate(self, words):
        return evaluate(
            words,
            self.matrix(),
            self.scale_cfgs(),
            self.edges(),
            self.ancestors,
            self.rules(),
            self.descriptors(),
        )

    # register access

    def write(self, address, data):
        """Serve an SPI write and return its status byte."""
        self._edge()
        data &= 0xFFFFFFFF
        if A_COEF_WINDOW <= address < A_COEF_WINDOW + WINDOW_HALVES:
            return self._window_write(self.coef_window, address - A_COEF_WINDOW, data)
        if A_EDGE_WINDOW <= address < A_EDGE_WINDOW + WINDOW_HALVES:
            return self._window_write(self.edge_window, address - A_EDGE_WINDOW, data)
        table = self._config_table(address)
        if table is not None:
            registers, index, mask = table
            registers[index] = data & mask
            return STATUS_OK
        if address in (A_ID, A_STATUS, A_BIST_FAIL, A_EVENTS_ACCEPTED,
                       A_EVENTS_EARLY, A_EVENTS_BROKEN, A_WORDS_STRAY):
            return STATUS_OK
        if address == A_CONTROL:
            self.control = data & CONTROL_RUN
            # a reset set again while it lasts starts its 16 cycles again
            if data & CONTROL_CORE_RESET:
                self._core_reset()
            if data & CONTROL_READOUT_RESET:
                self._readout_reset()
            return STATUS_OK
        if address == A_FLAGS:
            self.flags &= ~data & FLAGS_MASK
            return STATUS_OK
        if address == A_COMMAND:
            return self._command(data)
        return STATUS_ERROR

    def read(self, address):
        """Serve an SPI read and return (status byte, data)."""
        self._edge()
        if A_COEF_WINDOW <= address < A_COEF_WINDOW + WINDOW_HALVES:
            return self._window_read(self.coef_window, address - A_COEF_WINDOW)
        if A_EDGE_WINDOW <= address < A_EDGE_WINDOW + WINDOW_HALVES:
            return self._window_read(self.edge_window, address - A_EDGE_WINDOW)
        table = self._config_table(address)
        if table is not None:
            registers, index, _ = table
            return STATUS_OK, registers[index]
        simple = {
            A_ID: lambda: CHIP_ID,
            A_CONTROL: self._control_value,
            A_STATUS: self.status,
            A_FLAGS: lambda: self.flags,
            A_COMMAND: lambda: 0,
            A_BIST_FAIL: self._bist_fail_value,
            A_EVENTS_ACCEPTED: lambda: self.events_accepted,
            A_EVENTS_EARLY: lambda: self.events_early,
            A_EVENTS_BROKEN: lambda: self.events_broken,
            A_WORDS_STRAY: lambda: self.words_stray,
        }
        if address in simple:
            return STATUS_OK, simple[address]()
        return STATUS_ERROR, 0

    def _bist_fail_value(self):
        """BIST_FAIL, whose faulty macros' bits are set while BIST runs."""
        if self.bist_until is None:
            return self.bist_fail
        elapsed = self.cycle - (self.bist_until - BIST_CYCLES)
        value = 0
        for macro in range(13):
            if not self.bist_fail_macros >> macro & 1:
                continue
            # the coefficient and edge macros first, then the counter pairs
            group = 0 if macro < 5 else 1 + (macro - 5) // 2
            start = 0 if group == 0 else BIST_PACE * 10 * (EVENT_CYCLES + (group - 1) * 1024)
            end = BIST_PACE * 10 * (EVENT_CYCLES + group * 1024)
            if start <= elapsed < end + BIST_OVERHEAD:
                raise UndefinedResult("a faulty macro's BIST_FAIL bit may be set in this cycle")
            if elapsed >= end + BIST_OVERHEAD:
                value |= 1 << macro
        return value

    def _control_value(self):
        value = self.control
        if self.core_reset_until:
            value |= CONTROL_CORE_RESET
        if self.readout_reset_until > self.cycle:
            value |= CONTROL_READOUT_RESET
        return value

    def _config_table(self, address):
        groups = [
            (A_SCALE, PARAMS, self.scale, SCALE_MASK),
            (A_OFFSET, PARAMS, self.offset, OFFSET_MASK),
            (A_ANCESTORS, GATES, self.ancestors, 0xFFFFFFFF),
            (A_RULE_REQUIRE, RULES, self.rule_require, 0xFFFFFFFF),
            (A_RULE_VETO, RULES, self.rule_veto, 0xFFFFFFFF),
            (A_RULE_CONTROL, RULES, self.rule_control, RULE_CONTROL_MASK),
            (A_HIST_DESC, DESCRIPTORS, self.hist_desc, HIST_DESC_MASK),
            (A_HIST_BASE, DESCRIPTORS, self.hist_base, HIST_BASE_MASK),
        ]
        for start, size, registers, mask in groups:
            if start <= address < start + size:
                return registers, address - start, mask
        return None

    def _window_allowed(self):
        idle = self.idle()
        if idle is None:
            raise UndefinedResult("window access while IDLE may be rising")
        if not idle:
            self.flags |= FLAG_WINDOW_REFUSED
        return idle

    def _window_write(self, window, index, data):
        if not self._window_allowed():
            return STATUS_BUSY
        window[index] = data
        return STATUS_OK

    def _window_read(self, window, index):
        if not self._window_allowed():
            return STATUS_BUSY, 0
        return STATUS_OK, window[index]

    def _command(self, data):
        if bin(data).count("1") > 1:
            return STATUS_ERROR
        clearing = self.clear_until is not None or self.core_reset_until
        bist = self.bist_until is not None or self.lock_until_clear
        readout_reset = self.readout_reset_until > self.cycle
        if data & COMMAND_DRAIN:
            if self.stream is not None or clearing or bist or readout_reset:
                self.flags |= FLAG_DRAIN_REFUSED
                return STATUS_BUSY
            idle = self.counters[1 - self.active_set]
            self.stream = drain_words(idle)
            self.stream_position = 0
            self.counters[1 - self.active_set] = [0] * BINS
            return STATUS_OK
        if data & COMMAND_SWAP:
            if not self.idle_drained or self.stream is not None or clearing or bist:
                self.flags |= FLAG_SWAP_REFUSED
                return STATUS_BUSY
            self.active_set = 1 - self.active_set
            self.idle_drained = False
            self.flags |= FLAG_SWAP_DONE
            return STATUS_OK
        if data & COMMAND_BIST:
            idle = self.idle()
            if idle is None:
                raise UndefinedResult("BIST start while IDLE may be rising")
            if not idle or self.stream is not None:
                self.flags |= FLAG_BIST_REFUSED
                return STATUS_BUSY
            self.bist_until = self.cycle + BIST_CYCLES
            self.bist_done = 0
            self.bist_fail = 0
            self.coef_window = [None] * WINDOW_HALVES
            self.edge_window = [None] * WINDOW_HALVES
            return STATUS_OK
        return STATUS_OK

    def apply_cfg(self, writes):
        """Make the writes of a cfg.hex file and return their status bytes."""
        return [self.write(address, data) for address, data in writes]

    # readout port

    def readout(self, words=DRAIN_WORDS):
        """Transfer up to this many drain words and return (data, last) pairs."""
        self._edge()
        transferred = []
        if self.readout_reset_until > self.cycle or self.core_reset_until:
            return transferred
        while self.stream is not None and len(transferred) < words:
            data = self.stream[self.stream_position]
            self.stream_position += 1
            last = self.stream_position == DRAIN_WORDS
            transferred.append((data, last))
            if last:
                self.stream = None
                self.idle_drained = True
                self.flags |= FLAG_DRAIN_DONE
        return transferred

    # event port

    def port(self, valid, first, data):
        """Apply one core cycle at the event pins and advance the clock."""
        self._edge()
        self._step_port(valid, first, data)

    def _step_port(self, valid, first, data):
        if self.core_reset_until:
            self.collecting = None
            self.skipping = 0
        elif self.collecting is not None:
            if not valid:
                self._count_broken()
                self.collecting = None
            elif first:
                self._count_broken()
                self.collecting = None
                self._start_event(data)
            else:
                self.collecting.append(data)
                if len(self.collecting) == EVENT_WORDS:
                    self._accept()
        elif self.skipping:
            if valid and first:
                self.skipping = 0
                self._start_event(data)
            elif valid:
                self.skipping -= 1
            else:
                self.skipping = 0
        elif valid and first:
            self._start_event(data)
        elif valid:
            self.words_stray = min(self.words_stray + 1, EVENT_COUNT_MAX)
        self.cycle += 1

    def _count_broken(self):
        self.events_broken = min(self.events_broken + 1, EVENT_COUNT_MAX)

    def _start_event(self, data):
        if not self.running():
            self.skipping = EVENT_WORDS - 1
            return
        last = self.last_accepted_first
        if last is not None and self.cycle - last < EVENT_CYCLES:
            self.events_early = min(self.events_early + 1, EVENT_COUNT_MAX)
            self.skipping = EVENT_WORDS - 1
            return
        self.collecting = [data]
        self.collect_start = self.cycle

    def _accept(self):
        words = self.collecting
        self.collecting = None
        self.last_accepted_first = self.collect_start
        self.events_accepted = min(self.events_accepted + 1, EVENT_COUNT_MAX)
        decision, hits = self.evaluate(words)
        due = self.cycle + SORT_LATENCY
        self.pending.append((due, decision, hits))
        self.last_decision_due = due

    def send_event(self, words, spacing=EVENT_CYCLES):
        """Send one event and idle the port until the next may start."""
        for index, word in enumerate(words):
            self.port(1, int(index == 0), word)
        self.tick(spacing - EVENT_WORDS)

    def active_counters(self):
        return self.counters[self.active_set]


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, got, expected):
        if got == expected:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def square_edges(gate, x0, y0, x1, y1, param_x=0, param_y=1):
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    edges = []
    for k in range(4):
        ax, ay = corners[k]
        bx, by = corners[(k + 1) % 4]
        edges.append(Edge(ax, ay, bx, by, gate, param_x, param_y, 1))
    return edges


def identity_matrix():
    return [[16384 if i == j else 0 for i in range(EVENT_WORDS)] for j in range(PARAMS)]


def load_chip(chip, matrix, edges, scale_cfgs=None):
    for k in range(PARAMS // 2):
        for i in range(EVENT_WORDS):
            low = matrix[2 * k][i] & 0xFFFF
            high = matrix[2 * k + 1][i] & 0xFFFF
            chip.write(A_COEF_WINDOW + 32 * k + i, low | high << 16)
    slots = list(edges) + [Edge(0, 0, 0, 0, 0, 0, 0, 0)] * (256 - len(edges))
    for position, edge in enumerate(slots):
        word = pack_edge(edge)
        chip.write(A_EDGE_WINDOW + 2 * position, word & 0xFFFFFFFF)
        chip.write(A_EDGE_WINDOW + 2 * position + 1, word >> 32)
    for p, cfg in enumerate(scale_cfgs or []):
        chip.write(A_SCALE + p, cfg.gain | cfg.shift << 16 | cfg.log << 24)
        chip.write(A_OFFSET + p, cfg.offset & OFFSET_MASK)


def self_test():
    test = SelfTest()
    unity = ScaleConfig(gain=1, shift=0, offset=0, log=0)

    # check unmixing
    ramp = list(range(100, 132))
    test.check("unmix identity", unmix(ramp, identity_matrix()), ramp)
    row = [[-1] + [0] * 31] + [[0] * 32] * 31
    test.check("unmix rounds down", unmix([1] + [0] * 31, row)[0], -1)
    row = [[32767] * 32] * 32
    test.check("unmix largest", unmix([65535] * 32, row)[0], 4194112)
    row = [[-32768] * 32] * 32
    test.check("unmix smallest", unmix([65535] * 32, row)[0], -4194240)
    row = [[8192, 8192] + [0] * 30] * 32
    test.check("unmix half weights", unmix([3, 4] + [0] * 30, row)[0], 3)

    # check scaling
    test.check("scale unity", scale(700, unity), 700)
    test.check("scale limit 1023", scale(5000, unity), 1023)
    test.check("scale offset below zero", scale(100, unity._replace(offset=-101)), 0)
    test.check("scale rounded sum", scale(-1, unity._replace(offset=2)), 1)
    test.check("scale shift", scale(65535, unity._replace(shift=6)), 1023)
    test.check("scale gain and shift", scale(1000, unity._replace(gain=3, shift=2)), 750)
    test.check("scale sum limit", clamp(4194112 + 8388607, 0, SUM_MAX), 12582719)
    test.check("log of 0", log_code(0), 0)
    test.check("log of 1", log_code(1), 0)
    test.check("log of 3", log_code(3), 48)
    test.check("log of 2^20", log_code(1 << 20), 640)
    test.check("log of 2^24 - 1", log_code(SUM_MAX), 767)
    test.check("log of 0x2F", log_code(0x2F), 32 * 5 + 0x0F)
    test.check("scale log", scale(1 << 20, unity._replace(log=1)), 640)

    # The full square from 0 to 1,024 must contain both end channels on both axes.
    square = square_edges(0, 0, 0, 1024, 1024)
    corners = [(0, 0), (0, 1023), (1023, 0), (1023, 1023)]
    for px, py in corners:
        inside = inside_bits([px, py] + [0] * 30, square) & 1
        test.check(f"full square holds ({px}, {py})", inside, 1)

    # check crossings
    right = Edge(1024, 0, 1024, 1024, 0, 0, 1, 1)
    test.check("vertical edge crosses", crossing(right, 1023, 500), True)
    test.check("point on vertical edge", crossing(right, 1024 - 1, 1024), False)
    flat = Edge(100, 200, 600, 200, 0, 0, 1, 1)
    test.check("horizontal edge never crosses", crossing(flat, 0, 200), False)
    slope = Edge(100, 100, 300, 500, 0, 0, 1, 1)
    test.check("point on a rising edge", crossing(slope, 200, 300), False)
    test.check("point left of a rising edge", crossing(slope, 199, 300), True)
    falling = Edge(300, 500, 100, 100, 0, 0, 1, 1)
    test.check("point on a falling edge", crossing(falling, 200, 300), False)
    test.check("point left of a falling edge", crossing(falling, 199, 300), True)
    test.check("invalid edge", crossing(slope._replace(valid=0), 0, 300), False)
    diamond = [
        Edge(500, 100, 900, 500, 1, 0, 1, 1),
        Edge(900, 500, 500, 900, 1, 0, 1, 1),
        Edge(500, 900, 100, 500, 1, 0, 1, 1),
        Edge(100, 500, 500, 100, 1, 0, 1, 1),
    ]
    test.check("vertices on the ray, inside", inside_bits([500, 500] + [0] * 30, diamond), 2)
    test.check("vertices on the ray, outside", inside_bits([50, 500] + [0] * 30, diamond), 0)
    test.check("edge round trip", unpack_edge(pack_edge(slope)), slope)

    # check the gate hierarchy
    nested = square_edges(0, 0, 0, 500, 500) + square_edges(1, 100, 100, 800, 800)
    ancestors = [0] * GATES
    ancestors[1] = 1 << 0
    test.check("child inside its parent", gate_mask([200, 200] + [0] * 30, nested, ancestors), 3)
    test.check("child outside its parent", gate_mask([600, 600] + [0] * 30, nested, ancestors), 0)

    # check sorting
    rules = [Rule(0, 0, 0, 0, 0)] * RULES
    rules[2] = Rule(require=0b01, veto=0b10, enable=1, right=0, tag=0x22)
    rules[5] = Rule(require=0b01, veto=0, enable=1, right=1, tag=0x55)
    test.check("first rule wins", sort(0b01, rules), (1, 0, 0x22))
    test.check("veto passes to the next rule", sort(0b11, rules), (0, 1, 0x55))
    test.check("no rule", sort(0b10, rules), (0, 0, 0))

    # check histogram bins
    params = [1023, 512] + [0] * 30
    one = Descriptor(1, 0, 0, 1, 10, 0, 0, 0, 8000)
    test.check("one-dimensional bin wraps", bins(params, 0, [one]), [(8000 + 1023) % BINS])
    two = Descriptor(1, 1, 0, 1, 6, 6, 0, 0, 0)
    test.check("two-dimensional bin", bins(params, 0, [two]), [(32 << 6) + 63])
    gated = one._replace(gate_enable=1, gate=3, base=0)
    test.check("gate not set", bins(params, 0, [gated]), [])
    test.check("gate set", bins(params, 1 << 3, [gated]), [1023])
    test.check("no bits", bins(params, 0, [one._replace(bits_x=0, base=7)]), [7])
    counters = [0] * BINS
    counters[5] = COUNTER_MAX - 1
    count(counters, [5, 5, 5, 6, 6])
    test.check("counter saturates", (counters[5], counters[6]), (COUNTER_MAX, 2))
    counters[7] = 0xFFFF
    count(counters, [7, 7])
    test.check("counter carries into the high half", counters[7], 0x10001)
    words = [0] * (BINS // 8)
    words[1] = 0xFFFFFFFE_0000FFFF
    test.check("preloaded word in every bank", [preload_bins(words)[b] for b in (8, 9, 10, 13, 16)],
               [0xFFFF, 0xFFFFFFFE, 0xFFFF, 0xFFFFFFFE, 0])

    # check the chip's event rules and counter sets
    chip = Chip()
    load_chip(chip, identity_matrix(), square_edges(0, 0, 0, 1024, 1024), [unity] * PARAMS)
    chip.write(A_HIST_DESC, pack_descriptor(Descriptor(1, 0, 0, 0, 10, 0, 1, 0, 0))[0])
    chip.write(A_RULE_CONTROL, 0x3401)
    test.check("window refused while running", (chip.write(A_CONTROL, CONTROL_RUN),
               chip.write(A_COEF_WINDOW, 0)), (STATUS_OK, STATUS_BUSY))
    test.check("refusal flagged", chip.read(A_FLAGS)[1] & FLAG_WINDOW_REFUSED, FLAG_WINDOW_REFUSED)
    chip.write(A_FLAGS, FLAGS_MASK)
    event = [5] * 32
    start = chip.cycle
    chip.send_event(event, spacing=EVENT_CYCLES // 2)
    chip.send_event(event, spacing=EVENT_CYCLES // 2)
    chip.send_event(event)
    chip.port(1, 0, 9)
    for index in range(20):
        chip.port(1, int(index == 0), 1)
    chip.tick(EVENT_CYCLES)
    chip.flush()
    counts = [chip.read(a)[1] for a in range(A_EVENTS_ACCEPTED, A_WORDS_STRAY + 1)]
    test.check("accepted, early, broken, stray", counts, [2, 1, 1, 1])
    test.check("decisions", [decision_word(d) for _, d in chip.decisions], [0x134_01] * 2)
    test.check("sort latency", chip.decisions[0][0] - start - 31, SORT_LATENCY)
    test.check("sort latency within the limit", SORT_LATENCY <= EVENT_CYCLES + 64, True)
    test.check("decisions one event time apart", chip.decisions[1][0] - chip.decisions[0][0],
               EVENT_CYCLES)
    test.check("hits", chip.active_counters()[5], 2)
    test.check("swap refused on a set not drained", (chip.write(A_COMMAND, COMMAND_SWAP),
               chip.write(A_COMMAND, COMMAND_SWAP)), (STATUS_OK, STATUS_BUSY))
    test.check("drain accepted", chip.write(A_COMMAND, COMMAND_DRAIN), STATUS_OK)
    stream = chip.readout()
    test.check("drain length and last", (len(stream), stream[-1][1], stream[-2][1]),
               (DRAIN_WORDS, True, False))
    test.check("drain order", [data for data, _ in stream[8:14]], [0, 0, 2, 0, 0, 0])
    test.check("command with two bits", chip.write(A_COMMAND, 3), STATUS_ERROR)
    test.check("unlisted address", chip.read(0x0178)[0], STATUS_ERROR)
    chip.write(A_CONTROL, 0)
    chip.flush()
    test.check("BIST starts when idle", chip.write(A_COMMAND, COMMAND_BIST), STATUS_OK)
    chip.write(A_CONTROL, CONTROL_RUN)
    test.check("BIST lock", chip.read(A_STATUS)[1] & (STATUS_RUNNING | STATUS_BIST_BUSY),
               STATUS_BIST_BUSY)
    test.check("drain refused in BIST", chip.write(A_COMMAND, COMMAND_DRAIN), STATUS_BUSY)
    chip.tick(BIST_CYCLES + 1)
    test.check("locked through the clear", chip.read(A_STATUS)[1] & 0x3FF,
               STATUS_CLEARING | STATUS_IDLE_SET_DRAINED | STATUS_BIST_DONE | STATUS_BIST_PASS)
    chip.tick(CLEAR_CYCLES)
    test.check("running after the clear", chip.read(A_STATUS)[1] & STATUS_RUNNING, STATUS_RUNNING)

    # check BIST_FAIL while a faulty BIST runs
    faulty = Chip()
    faulty.bist_fail_macros = 0x820
    faulty.write(A_COMMAND, COMMAND_BIST)
    faulty.tick(BIST_CYCLES + CLEAR_CYCLES)
    test.check("BIST_FAIL after a faulty BIST", faulty.read(A_BIST_FAIL), (STATUS_OK, 0x820))
    faulty.write(A_COMMAND, COMMAND_BIST)
    test.check("BIST_FAIL cleared at the start", faulty.read(A_BIST_FAIL), (STATUS_OK, 0))
    faulty.tick(BIST_PACE * 10 * (EVENT_CYCLES + 1024) + BIST_OVERHEAD)
    test.check("fault in A0 found", faulty.read(A_BIST_FAIL), (STATUS_OK, 0x020))
    faulty.tick(BIST_PACE * 10 * 2 * 1024 + 100)
    try:
        faulty.read(A_BIST_FAIL)
        test.check("fault in B3 may be found", "defined", "undefined")
    except UndefinedResult:
        test.check("fault in B3 may be found", "undefined", "undefined")

    # check the soft resets in a drain
    test.check("identification", chip.read(A_ID), (STATUS_OK, 0x5CA30000 + LANES))
    chip.write(A_CONTROL, 0)
    load_chip(chip, identity_matrix(), square_edges(0, 0, 0, 1024, 1024))
    chip.write(A_CONTROL, CONTROL_RUN)
    chip.send_event(event)
    chip.flush()
    chip.write(A_COMMAND, COMMAND_SWAP)
    chip.write(A_COMMAND, COMMAND_DRAIN)
    chip.readout(100)
    chip.write(A_CONTROL, CONTROL_RUN | CONTROL_READOUT_RESET)
    status = chip.read(A_STATUS)[1]
    test.check("readout reset aborts the drain", (chip.read(A_FLAGS)[1] & FLAG_DRAIN_ABORTED,
               status & (STATUS_DRAIN_BUSY | STATUS_IDLE_SET_DRAINED)), (FLAG_DRAIN_ABORTED, 0))
    test.check("no word in the readout reset", chip.readout(), [])
    test.check("drain refused in the readout reset", chip.write(A_COMMAND, COMMAND_DRAIN), STATUS_BUSY)
    chip.tick(READOUT_RESET_CYCLES - 4)
    chip.write(A_CONTROL, CONTROL_RUN | CONTROL_READOUT_RESET)
    chip.tick(READOUT_RESET_CYCLES - 4)
    test.check("readout reset set again runs on", chip.read(A_CONTROL)[1],
               CONTROL_RUN | CONTROL_READOUT_RESET)
    chip.tick(4)
    test.check("drain after the readout reset", chip.write(A_COMMAND, COMMAND_DRAIN), STATUS_OK)
    stream = chip.readout()
    test.check("aborted set, sent part cleared", (stream[99][0], stream[100][0]), (0, None))
    chip.write(A_CONTROL, CONTROL_RUN | CONTROL_CORE_RESET)
    test.check("core reset bit reads 1", chip.read(A_CONTROL)[1], CONTROL_RUN | CONTROL_CORE_RESET)
    test.check("event counters cleared", chip.read(A_EVENTS_ACCEPTED)[1], 0)
    chip.tick(CORE_RESET_CYCLES)
    status = chip.read(A_STATUS)[1]
    test.check("clear after the core reset", status & (STATUS_CLEARING | STATUS_ACTIVE_SET |
               STATUS_IDLE_SET_DRAINED), STATUS_CLEARING | STATUS_IDLE_SET_DRAINED)
    test.check("flags kept", chip.read(A_FLAGS)[1] & FLAG_DRAIN_ABORTED, FLAG_DRAIN_ABORTED)
    test.check("BIST_DONE cleared by the core reset", status & (STATUS_BIST_DONE | STATUS_BIST_PASS), 0)

    # check a swap in the readout reset and a core reset set again
    chip.tick(CLEAR_CYCLES)
    chip.write(A_CONTROL, CONTROL_READOUT_RESET)
    test.check("swap accepted in the readout reset", chip.write(A_COMMAND, COMMAND_SWAP), STATUS_OK)
    chip.tick(READOUT_RESET_CYCLES)
    chip.write(A_CONTROL, CONTROL_CORE_RESET)
    test.check("swap refused in the core reset", chip.write(A_COMMAND, COMMAND_SWAP), STATUS_BUSY)
    chip.tick(CORE_RESET_CYCLES - 4)
    chip.write(A_CONTROL, CONTROL_CORE_RESET)
    chip.tick(CORE_RESET_CYCLES - 4)
    test.check("core reset set again runs on", chip.read(A_CONTROL)[1], CONTROL_CORE_RESET)
    chip.tick(4)
    test.check("clear after the core reset ends", chip.read(A_STATUS)[1] & STATUS_CLEARING, STATUS_CLEARING)

    print(f"self-test at {LANES} lanes: {test.passed} passed, {test.failed} failed")
    return test.failed == 0


# Case replay

def check_case(directory, name):
    """Replay a case's writes and events and compare with its expected files."""
    base = f"{directory}/{name}"
    chip = Chip()
    statuses = chip.apply_cfg(read_cfg(base + ".cfg.hex"))
    failures = sum(1 for status in statuses if status != STATUS_OK)
    chip.write(A_CONTROL, CONTROL_RUN)
    events = read_events(base + ".events.hex")
    for words in events:
        chip.send_event(words)
    chip.flush()
    decisions = [decision for _, decision in chip.decisions]
    failures += len(decisions) != len(events)
    expected_params = read_hex(base + ".params.hex")
    expected_decisions = read_hex(base + ".decisions.hex")
    expected_counters = read_hex(base + ".hist.hex")
    failures += [params_word(d.params) for d in decisions] != expected_params
    failures += [decision_word(d) for d in decisions] != expected_decisions
    failures += chip.active_counters() != expected_counters
    result = "PASS" if failures == 0 else "FAIL"
    print(f"{result} case {name}: {len(statuses)} writes, {len(events)} events")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="SCAMPI-SRT reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-worked values")
    parser.add_argument("--check-cases", metavar="DIRECTORY",
                        help="replay the case files in DIRECTORY")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.check_cases:
        names = ["geometry", "scaling", "histogram", "random"]
        results = [check_case(arguments.check_cases, name) for name in names]
        print(f"cases: {sum(results)} passed, {len(results) - sum(results)} failed")
        return 0 if all(results) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
