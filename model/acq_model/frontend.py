"""Front end: decimation of L1C, capture snapshot and the sample bus words."""

import numpy as np

from .constants import DECIMATION, RING_SAMPLES, SNAPSHOT_RAW, LAGS


def split_raw(words):
    """Split 16-bit FE words into L1C and L5 complex integer samples (I, Q arrays)."""
    words = np.asarray(words, dtype=np.int64)
    fields = [(words >> shift) & 0xF for shift in (0, 4, 8, 12)]
    fields = [np.where(field >= 8, field - 16, field) for field in fields]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pack_raw(l1c_i, l1c_q, l5_i, l5_q):
    """Pack 4-bit two's complement samples into 16-bit FE words."""
    parts = [np.asarray(part, dtype=np.int64) & 0xF for part in (l1c_i, l1c_q, l5_i, l5_q)]
    return parts[0] | (parts[1] << 4) | (parts[2] << 8) | (parts[3] << 12)


def decimate(raw_i, raw_q):
    """L1C decimator: sum ten raw samples per component, shift right by 2, clip to [-8, 7]."""
    count = len(raw_i) // DECIMATION
    sums = [np.asarray(part[:count * DECIMATION]).reshape(count, DECIMATION).sum(axis=1) for part in (raw_i, raw_q)]
    return tuple(np.clip(total >> 2, -8, 7) for total in sums)


def first_snapshot(fe_words):
    """Snapshot of the first capture after reset: L1C m = 0..4095 and L5 raw 36864..40959."""
    return snapshot_at(fe_words, 0)


def snapshot_at(fe_words, start):
    """Snapshot whose L1C ring started at raw index start (a multiple of 10); returns (l1c, l5) as (I, Q) arrays."""
    raw = np.asarray(fe_words[start:start + SNAPSHOT_RAW])
    if len(raw) != SNAPSHOT_RAW or start % DECIMATION:
        raise ValueError("snapshot needs 40,960 raw samples from a decimation boundary")
    (l1c_i, l1c_q), (l5_i, l5_q) = split_raw(raw)
    l1c = decimate(l1c_i, l1c_q)
    tail = SNAPSHOT_RAW - RING_SAMPLES
    l5 = (l5_i[tail:], l5_q[tail:])
    return l1c, l5


def sample_byte(i, q):
    """Sample byte: [3:0] I, [7:4] Q."""
    return (int(i) & 0xF) | ((int(q) & 0xF) << 4)


def bus_words(band, pass_index):
    """The 256 sample bus words of one band for pass p (word w carries n, n+512, n+1, n+513 with n = 2w)."""
    band_i, band_q = band
    base = LAGS * pass_index
    words = []
    for w in range(256):
        n = base + 2 * w
        order = (n, n + 512, n + 1, n + 513)
        word = 0
        for slot, s in enumerate(order):
            word |= sample_byte(band_i[s], band_q[s]) << (8 * slot)
        words.append(word)
    return words


def unpack_bus(words):
    """Turn 256 bus words back into the pass's 1,024 samples (I, Q arrays, relative index 0..1023)."""
    out_i = np.zeros(1024, dtype=np.int64)
    out_q = np.zeros(1024, dtype=np.int64)
    for w, word in enumerate(words):
        n = 2 * w
        for slot, position in enumerate((n, n + 512, n + 1, n + 513)):
            byte = (word >> (8 * slot)) & 0xFF
            i = byte & 0xF
            q = byte >> 4
            out_i[position] = i - 16 if i >= 8 else i
            out_q[position] = q - 16 if q >= 8 else q
    return out_i, out_q
