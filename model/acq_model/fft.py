"""Fixed-point transform of the partition: DIF forward, conjugated replica spectrum, product and DIT inverse."""

import math

import numpy as np

from .fixed import sat16, rnd

QUARTER = [math.floor(32767 * math.cos(2 * math.pi * i / 1024) + 0.5) for i in range(257)]
COS = np.array([QUARTER[e] if e <= 256 else -QUARTER[512 - e] for e in range(512)], dtype=np.int64)
SIN = np.array([QUARTER[256 - e] if e <= 256 else QUARTER[e - 256] for e in range(512)], dtype=np.int64)
ODD_SCALED = (1, 3, 5, 7, 9)


def bitrev10(k):
    """Reverse the ten bits of k."""
    return int(format(k, "010b")[::-1], 2)


def butterfly_pairs(span):
    """Positions (a, b = a + span) of butterflies j = 0..511 in natural order."""
    low_bits = span.bit_length() - 1
    j = np.arange(512, dtype=np.int64)
    a = ((j >> low_bits) << (low_bits + 1)) | (j & (span - 1))
    return a, a + span


def dif_stage(data_i, data_q, stage):
    """Forward DIF stage s (1..10) on 1,024 points, returning new arrays."""
    span = 512 >> (stage - 1)
    shift = 1 if stage in ODD_SCALED else 0
    a, b = butterfly_pairs(span)
    exponent = (a & (span - 1)) << (stage - 1)
    a_i, a_q, b_i, b_q = data_i[a], data_q[a], data_i[b], data_q[b]
    out_i = data_i.copy()
    out_q = data_q.copy()
    out_i[a] = sat16((a_i + b_i) >> shift)
    out_q[a] = sat16((a_q + b_q) >> shift)
    d_i = a_i - b_i
    d_q = a_q - b_q
    c = COS[exponent]
    s = SIN[exponent]
    twiddled_i = sat16(rnd(d_i * c + d_q * s, 15 + shift))
    twiddled_q = sat16(rnd(d_q * c - d_i * s, 15 + shift))
    bypass = exponent == 0
    out_i[b] = np.where(bypass, sat16(d_i >> shift), twiddled_i)
    out_q[b] = np.where(bypass, sat16(d_q >> shift), twiddled_q)
    return out_i, out_q


def forward(data_i, data_q, last_stage=10):
    """Run DIF stages 1..last_stage; after stage 10 position k holds bin bitrev10(k)."""
    data_i = np.asarray(data_i, dtype=np.int64)
    data_q = np.asarray(data_q, dtype=np.int64)
    for stage in range(1, last_stage + 1):
        data_i, data_q = dif_stage(data_i, data_q, stage)
    return data_i, data_q


def replica_spectrum(replica):
    """Conjugated replica spectrum as stored: {Q = sat16(-R_Q), I = R_I} at address k."""
    data_i = np.zeros(1024, dtype=np.int64)
    data_i[:512] = replica
    spectrum_i, spectrum_q = forward(data_i, np.zeros(1024, dtype=np.int64))
    return spectrum_i, sat16(-spectrum_q)


def complex_product(x_i, x_q, y_i, y_q, shift):
    """Rounded complex product, each part sat16(rnd(., shift))."""
    return sat16(rnd(x_i * y_i - x_q * y_q, shift)), sat16(rnd(x_i * y_q + x_q * y_i, shift))


def product_and_first_inverse(signal_i, signal_q, spectrum_i, spectrum_q):
    """Signal stage 10, product with the replica spectrum and DIT stage 1, fused per pair (2m, 2m+1)."""
    even = np.arange(0, 1024, 2)
    odd = even + 1
    u_i = sat16(signal_i[even] + signal_i[odd])
    u_q = sat16(signal_q[even] + signal_q[odd])
    v_i = sat16(signal_i[even] - signal_i[odd])
    v_q = sat16(signal_q[even] - signal_q[odd])
    pu_i, pu_q = complex_product(u_i, u_q, spectrum_i[even], spectrum_q[even], 10)
    pv_i, pv_q = complex_product(v_i, v_q, spectrum_i[odd], spectrum_q[odd], 10)
    out_i = np.zeros(1024, dtype=np.int64)
    out_q = np.zeros(1024, dtype=np.int64)
    out_i[even] = sat16((pu_i + pv_i) >> 1)
    out_q[even] = sat16((pu_q + pv_q) >> 1)
    out_i[odd] = sat16((pu_i - pv_i) >> 1)
    out_q[odd] = sat16((pu_q - pv_q) >> 1)
    return out_i, out_q


def dit_stage(data_i, data_q, stage):
    """Inverse DIT stage t (2..10) on 1,024 points with the conjugate twiddle."""
    span = 1 << (stage - 1)
    shift = 1 if stage in ODD_SCALED else 0
    a, b = butterfly_pairs(span)
    exponent = (a & (span - 1)) << (10 - stage)
    a_i, a_q, b_i, b_q = data_i[a], data_q[a], data_i[b], data_q[b]
    c = COS[exponent]
    s = SIN[exponent]
    bypass = exponent == 0
    p_i = np.where(bypass, b_i, rnd(b_i * c - b_q * s, 15))
    p_q = np.where(bypass, b_q, rnd(b_q * c + b_i * s, 15))
    out_i = data_i.copy()
    out_q = data_q.copy()
    out_i[a] = sat16((a_i + p_i) >> shift)
    out_q[a] = sat16((a_q + p_q) >> shift)
    out_i[b] = sat16((a_i - p_i) >> shift)
    out_q[b] = sat16((a_q - p_q) >> shift)
    return out_i, out_q


def correlate(signal_i, signal_q, spectrum_i, spectrum_q):
    """Lag values c[0..511] of one pass from the wiped signal and the stored replica spectrum."""
    data_i, data_q = forward(signal_i, signal_q, last_stage=9)
    data_i, data_q = product_and_first_inverse(data_i, data_q, spectrum_i, spectrum_q)
    for stage in range(2, 10):
        data_i, data_q = dit_stage(data_i, data_q, stage)
    # stage 10 keeps only the upper-half-free outputs y_a, lags 0..511
    data_i, data_q = dit_stage(data_i, data_q, 10)
    return data_i[:512], data_q[:512]
