"""Carrier NCO and wipe-off."""

import math

import numpy as np

from .constants import L5_SCALE
from .fixed import to_signed

COS_TABLE = [math.floor(15 * math.cos(2 * math.pi * x / 32) + 0.5) for x in range(32)]
SIN_TABLE = [math.floor(15 * math.sin(2 * math.pi * x / 32) + 0.5) for x in range(32)]


def l5_step(doppler):
    """L5 phase step: signed Doppler word times L5_SCALE, shifted right by 32 (floor), as 32 bits."""
    return ((to_signed(doppler, 32) * L5_SCALE) >> 32) & 0xFFFFFFFF


def doppler_word(hertz):
    """Doppler register value for an L1 Doppler in hertz (phase step per 2.046 Msps sample)."""
    return int(round(hertz / 2.046e6 * 2 ** 32)) & 0xFFFFFFFF


def pass_phase(step, pass_index):
    """Phase at sample 0 of pass p: 512 p f mod 2^32."""
    return (512 * pass_index * step) & 0xFFFFFFFF


def wipe(sample_i, sample_q, step, start_phase):
    """Wipe 1,024 samples: y = x (c - j s) with c, s from the top five phase bits."""
    n = np.arange(len(sample_i), dtype=np.int64)
    phase = (start_phase + n * step) & 0xFFFFFFFF
    index = phase >> 27
    c = np.array(COS_TABLE, dtype=np.int64)[index]
    s = np.array(SIN_TABLE, dtype=np.int64)[index]
    out_i = sample_i * c + sample_q * s
    out_q = sample_q * c - sample_i * s
    return out_i, out_q
