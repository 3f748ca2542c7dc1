"""Partition acq_channel: configuration, replica, NCO, transform, coherent accumulator and energy."""

import numpy as np

from . import fft, nco, replica
from .constants import CODE_LENGTH, LAGS, MODE_L1C_DATA, MODE_L1C_PILOT
from .fixed import sat16, wrap
from .frontend import unpack_bus

REGISTERS = 8


class Channel:
    """One partition, advanced a pass at a time."""

    def __init__(self, index):
        """Reset state: pending and active registers at zero."""
        self.index = index
        self.pending = [0] * REGISTERS
        self.active = [0] * REGISTERS
        self.accumulator = np.zeros((LAGS, 2, 2), dtype=np.int64)
        self.block_pass = 0
        self.l5 = None
        self.step = 0
        self.phase = 0

    def configure(self, address, data):
        """cfg_write: the value lands in the pending copy."""
        self.pending[address & 7] = data & 0xFFFFFFFF

    @property
    def mode(self):
        """Active MODE field."""
        return self.active[0] & 3

    def is_l1c(self):
        """True in the two L1C modes."""
        return self.mode in (MODE_L1C_DATA, MODE_L1C_PILOT)

    def start_dwell(self):
        """pass_dwell_first: load the active copy, restart the code registers and the NCO."""
        self.active = list(self.pending)
        doppler = self.active[1]
        self.step = doppler if self.is_l1c() else nco.l5_step(doppler)
        self.phase = 0
        start = self.active[5]
        self.l5 = replica.L5Code(start & 0x1FFF, (start >> 16) & 0x1FFF, self.active[6] & 0x1FFF,
                                 self.active[2] & 0x3FFF)

    def first_chip(self, pass_index):
        """c_p = (c0 + 256 p) mod 10230."""
        return ((self.active[2] & 0x3FFF) + 256 * pass_index) % CODE_LENGTH

    def replica(self, pass_index, legendre_image):
        """The pass's 512 replica samples."""
        if self.is_l1c():
            code = self.active[4]
            bits = replica.l1c_pass_chips(legendre_image, code & 0x3FFF, (code >> 16) & 0x3FFF,
                                          self.first_chip(pass_index))
            return replica.replica_samples(bits, boc=True)
        bits = [self.l5.next_bit() for _ in range(256)]
        return replica.replica_samples(bits, boc=False)

    def run_pass(self, pass_index, words, legendre_image, dwell_first, block_first):
        """One pass from pass_start to pass_done; returns the lag values added into the accumulator."""
        if dwell_first:
            self.start_dwell()
        spectrum = fft.replica_spectrum(self.replica(pass_index, legendre_image))
        sample_i, sample_q = unpack_bus(words)
        start_phase = nco.pass_phase(self.step, pass_index)
        wiped = nco.wipe(sample_i, sample_q, self.step, start_phase)
        lag_i, lag_q = fft.correlate(wiped[0], wiped[1], spectrum[0], spectrum[1])
        self.accumulate(lag_i, lag_q, block_first)
        return lag_i, lag_q

    def accumulate(self, lag_i, lag_q, block_first):
        """Coherent accumulator: S_a before the boundary, S_b from it on, cleared by a block's first pass."""
        self.block_pass = 0 if block_first else self.block_pass + 1
        q = self.block_pass
        boundary = self.active[3] & 7
        own = 0 if q < boundary else 1
        value = np.stack([lag_i, lag_q], axis=1)
        if q == 0:
            self.accumulator[:, own, :] = value
            self.accumulator[:, 1 - own, :] = 0
        elif q == boundary:
            self.accumulator[:, 1, :] = value
        else:
            self.accumulator[:, own, :] = wrap(self.accumulator[:, own, :] + value, 32)

    def energy(self, lag, shift):
        """Energy of one lag: the larger squared magnitude of (S_a +- S_b) >>> shift, each part sat16."""
        s_a = self.accumulator[lag, 0, :]
        s_b = self.accumulator[lag, 1, :]
        u = sat16((s_a + s_b) >> shift)
        v = sat16((s_a - s_b) >> shift)
        return int(max(u[0] * u[0] + u[1] * u[1], v[0] * v[0] + v[1] * v[1]))

    def energies(self, shift):
        """Energies of all 512 lags, as energy() gives them one at a time."""
        s_a = self.accumulator[:, 0, :]
        s_b = self.accumulator[:, 1, :]
        u = sat16((s_a + s_b) >> shift)
        v = sat16((s_a - s_b) >> shift)
        return np.maximum((u * u).sum(axis=1), (v * v).sum(axis=1))
