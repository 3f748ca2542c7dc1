"""Integer helpers with the rounding and clipping of the datapath."""

import numpy as np


def sat(x, bits):
    """Clip x to the signed range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high) if isinstance(x, np.ndarray) else max(low, min(high, x))


def sat16(x):
    """Clip x to [-32768, 32767]."""
    return sat(x, 16)


def rnd(x, n):
    """Round by adding half an LSB, then shift right arithmetically by n."""
    return (x + (1 << (n - 1))) >> n


def to_signed(value, bits):
    """Read an unsigned field of the given width as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(x, bits):
    """Wrap x into the signed range of the given width, as a register of that width does."""
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((x + half) & mask) - half
