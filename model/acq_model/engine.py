"""Top acq_engine: registers, scheduler semantics, combiner, surface, peaks and report words."""

import numpy as np

from .channel import Channel
from .constants import ENGINE_ID, LAGS, PASS_MAX, SNAPSHOT_RAW
from .frontend import bus_words, first_snapshot

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
STATUS_CLEAR = 0x00C
DWELL_CONFIG = 0x010
COMBINE = 0x014
HOLD_CYCLES = 0x018
SNAPSHOT_END = 0x01C
PEAK_VALUE = 0x020
PEAK_LAG = 0x024
SECOND_VALUE = 0x028
SECOND_LAG = 0x02C
LEG_ADDR = 0x030
LEG_DATA = 0x034
DWELL_COUNT = 0x038
PARTITION_BASE = 0x100

SNAPSHOT_VALID = 1 << 0
LOCKSTEP_ERROR = 1 << 8
SATURATED = 1 << 9
CONFIG_ERROR = 1 << 10
COMMAND_REFUSED = 1 << 11
STICKY = 0xF00

TYPE_PEAK = 1
TYPE_FINAL = 2
TYPE_PLANE = 3
SURFACE_MAX = (1 << 32) - 1

OKAY = "OKAY"
SLVERR = "SLVERR"


def partition_address(index, register):
    """AXI address of partition register a of partition i."""
    return PARTITION_BASE + 0x20 * index + 4 * register


def peak_word(kind, dwell, block, peak_lag, second_lag, value):
    """Peak-update (01) or final (10) report word."""
    return ((kind << 62) | ((dwell & 0xFF) << 54) | ((block & 7) << 51) | ((peak_lag & 0x1FF) << 42)
            | ((second_lag & 0x1FF) << 33) | (value & 0xFFFFFFFF))


def plane_word(dwell, lag, value):
    """Plane report word (11)."""
    return (TYPE_PLANE << 62) | ((dwell & 0xFF) << 54) | ((lag & 0x1FF) << 45) | (value & 0xFFFFFFFF)


def decode_word(word):
    """Fields of a report word as a dict."""
    kind = word >> 62
    fields = {"type": kind, "dwell": (word >> 54) & 0xFF, "value": word & 0xFFFFFFFF}
    if kind == TYPE_PLANE:
        fields["lag"] = (word >> 45) & 0x1FF
    else:
        fields.update(block=(word >> 51) & 7, peak_lag=(word >> 42) & 0x1FF, second_lag=(word >> 33) & 0x1FF)
    return fields


def l1c_lag(lag, j0, r):
    """Combiner mapping of an L5 lag onto an L1C lag: (J0 + (k + R) div 10) mod 512."""
    return (j0 + (lag + r) // 10) % LAGS


class PeakTracker:
    """Peak and second peak of one block's readout; an empty entry compares as -1 and reads lag 0."""

    def __init__(self):
        """Start empty."""
        self.peak = (0, -1)
        self.second = (0, -1)

    def update(self, lag, value):
        """Offer one written sum; True when peak or second changed."""
        if value > self.peak[1]:
            self.second = self.peak
            self.peak = (lag, value)
            return True
        if value > self.second[1]:
            self.second = (lag, value)
            return True
        return False


class Dwell:
    """Parameters latched when a dwell command is accepted, and its results once run."""

    def __init__(self, sequence, passes, block, shift, j0, r, registers, legendre):
        """Latch the dwell parameters and the partitions' pending registers."""
        self.sequence = sequence
        self.passes = passes
        self.block = block
        self.shift = shift
        self.j0 = j0
        self.r = r
        self.registers = registers
        self.legendre = legendre
        self.energies = []
        self.plane = None
        self.final = None
        self.saturated = False

    def blocks(self):
        """(first pass, pass count) of each coherent block."""
        return [(first, min(self.block, self.passes - first)) for first in range(0, self.passes, self.block)]


class Engine:
    """Transaction-level model of the engine: AXI writes and reads in script order, report words from run()."""

    def __init__(self, fe_words):
        """Reset state with the FE sample stream that the bench will drive."""
        self.fe_words = list(fe_words)
        self.channels = [Channel(index) for index in range(4)]
        self.legendre = [0] * 1024
        self.leg_addr = 0
        self.dwell_config = 0
        self.combine = 0
        self.status = 0
        self.snapshot = None
        self.dwells = []
        self.waiting = 0
        self.report = []
        self.done = 0

    def write(self, address, data):
        """One AXI write with all strobes set; returns OKAY or SLVERR as the core answers it."""
        data &= 0xFFFFFFFF
        if address == CONTROL:
            return self.command(data)
        if address == STATUS_CLEAR:
            self.status &= ~(data & STICKY)
        elif address == DWELL_CONFIG:
            self.dwell_config = data & 0x1FFF
        elif address == COMBINE:
            self.combine = data & 0xF01FF
        elif address == LEG_ADDR:
            self.leg_addr = data & 0x3FF
        elif address == LEG_DATA:
            self.legendre[self.leg_addr] = data & 0xFFFF
            self.leg_addr = (self.leg_addr + 1) & 0x3FF
        elif PARTITION_BASE <= address < PARTITION_BASE + 0x80:
            offset = address - PARTITION_BASE
            self.channels[offset // 0x20].configure((offset % 0x20) // 4, data)
        return OKAY

    def command(self, data):
        """CONTROL: capture first, then the dwell request with its refusal rules."""
        if data & 1:
            if self.snapshot is not None:
                raise NotImplementedError("a second capture depends on timing the model does not know")
            self.snapshot = first_snapshot(self.fe_words)
        if data & 2:
            passes = self.dwell_config & 0xF
            block = (self.dwell_config >> 4) & 0xF
            if not (1 <= passes <= PASS_MAX and 1 <= block <= PASS_MAX):
                self.status |= CONFIG_ERROR
                return SLVERR
            if self.waiting:
                self.status |= COMMAND_REFUSED
                return SLVERR
            registers = [list(channel.pending) for channel in self.channels]
            self.dwells.append(Dwell(len(self.dwells) & 0xFF, passes, block, (self.dwell_config >> 8) & 0x1F,
                                     self.combine & 0x1FF, (self.combine >> 16) & 0xF, registers,
                                     list(self.legendre)))
            self.waiting += 1
        return OKAY

    def started(self, count):
        """The script has made sure that the first count accepted dwells have started (queue empty)."""
        self.waiting = max(0, len(self.dwells) - count)

    def run(self):
        """Run every accepted dwell not yet run and append its report words."""
        for dwell in self.dwells[self.done:]:
            self.run_dwell(dwell)
        self.done = len(self.dwells)
        return self.report

    def run_dwell(self, dwell):
        """Passes, block readouts, final record and plane of one dwell."""
        l1c, l5 = self.snapshot
        for channel, registers in zip(self.channels, dwell.registers):
            channel.pending = list(registers)
        plane = np.zeros(LAGS, dtype=np.int64)
        blocks = dwell.blocks()
        for block_index, (first, count) in enumerate(blocks):
            for pass_index in range(first, first + count):
                words = (bus_words(l1c, pass_index), bus_words(l5, pass_index))
                for channel in self.channels:
                    channel.run_pass(pass_index, words[0] if channel.index < 2 else words[1], dwell.legendre,
                                     pass_index == 0, pass_index == first)
            tracker = self.readout(dwell, plane, block_index, block_index == 0)
        dwell.plane = plane
        dwell.final = tracker
        self.report.append(peak_word(TYPE_FINAL, dwell.sequence, len(blocks) - 1, tracker.peak[0],
                                     tracker.second[0], tracker.peak[1]))
        self.report.extend(plane_word(dwell.sequence, lag, int(plane[lag])) for lag in range(LAGS))
        if dwell.saturated:
            self.status |= SATURATED

    def readout(self, dwell, plane, block_index, first_block):
        """Energy requests for one block, four-way add, surface write and peak-update records."""
        energies = [channel.energies(dwell.shift) for channel in self.channels]
        dwell.energies.append(energies)
        tracker = PeakTracker()
        for lag in range(LAGS):
            j = l1c_lag(lag, dwell.j0, dwell.r)
            total = int(energies[0][j] + energies[1][j] + energies[2][lag] + energies[3][lag])
            if not first_block:
                total += int(plane[lag])
            if total > SURFACE_MAX:
                total = SURFACE_MAX
                dwell.saturated = True
            plane[lag] = total
            if tracker.update(lag, total):
                self.report.append(peak_word(TYPE_PEAK, dwell.sequence, block_index, tracker.peak[0],
                                             tracker.second[0], tracker.peak[1]))
        return tracker

    def read(self, address):
        """Register value once every dwell has finished and drained, or None where timing decides it."""
        self.run()
        last = self.dwells[-1] if self.dwells else None
        if address == ID:
            return ENGINE_ID
        if address == STATUS:
            return (SNAPSHOT_VALID if self.snapshot is not None else 0) | self.status
        if address == DWELL_CONFIG:
            return self.dwell_config
        if address == COMBINE:
            return self.combine
        if address == SNAPSHOT_END:
            return SNAPSHOT_RAW if self.snapshot is not None else 0
        if address == LEG_ADDR:
            return self.leg_addr
        if address == DWELL_COUNT:
            return len(self.dwells)
        if address == HOLD_CYCLES:
            return None
        if last is None:
            return 0
        peak, second = last.final.peak, last.final.second
        if address == PEAK_VALUE:
            return peak[1] & 0xFFFFFFFF
        if address == PEAK_LAG:
            return peak[0] | (last.sequence << 16)
        if address == SECOND_VALUE:
            return second[1] & 0xFFFFFFFF
        if address == SECOND_LAG:
            return second[0]
        return 0
