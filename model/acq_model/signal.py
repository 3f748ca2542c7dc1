"""Front-end sample streams built from the published signal definitions.

This path shares no code with the replica generator. Code Doppler is left out: over the 2 ms L1C snapshot a
1 kHz carrier Doppler moves the code by about 0.0013 chips on either band. The L1C pilot is BOC(1,1) only,
because the TMBOC(6,1) chips fall between samples once L1C is decimated to 2.046 Msps.
"""

import numpy as np

RAW_RATE = 20.46e6
L1C_SAMPLES_PER_CHIP = 20
L5_SAMPLES_PER_CHIP = 2
PERIOD = 10230
PRIME = 10223
L1_OVER_L5 = 154 / 115

# IS-GPS-705 secondary codes, first chip transmitted first
NH10 = "0000110101"
NH20 = "00000100110101001110"


def legendre_bits():
    """Legendre sequence by Euler's criterion (t^((p-1)/2) = 1 mod p), L(0) = 0."""
    return np.array([1 if t and pow(t, (PRIME - 1) // 2, PRIME) == 1 else 0 for t in range(PRIME)], dtype=np.int8)


def l1c_primary(weil, insertion):
    """IS-GPS-800 primary code: Weil code W(t) = L(t) xor L(t + w) with 0110100 inserted after chip ins-1."""
    legendre = legendre_bits()
    weil_code = legendre ^ np.roll(legendre, -weil)
    expansion = np.array([0, 1, 1, 0, 1, 0, 0], dtype=np.int8)
    return np.concatenate([weil_code[:insertion - 1], expansion, weil_code[insertion - 1:]])


def lfsr_sequence(stages, taps, length):
    """Output of stage 13 of a 13-stage register (stages as a list, stage 1 first) over length shifts."""
    stages = list(stages)
    out = []
    for _ in range(length):
        out.append(stages[12])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:12]
    return np.array(out, dtype=np.int8)


def l5_primary(xb_initial):
    """IS-GPS-705 primary code: XA short-cycled to 8,190 chips, xor XB from its initial state, over 10,230 chips."""
    xa = lfsr_sequence([1] * 13, (9, 10, 12, 13), 8190)
    xa = np.concatenate([xa, xa])[:PERIOD]
    xb = lfsr_sequence([int(bit) for bit in xb_initial], (1, 3, 4, 6, 7, 8, 12, 13), PERIOD)
    return xa ^ xb


def bipolar(bits):
    """Map logic 0 to +1 and logic 1 to -1."""
    return 1 - 2 * np.asarray(bits, dtype=np.float64)


def l1c_component(count, code, code_start, symbols, subcarrier=True):
    """One L1C component at the raw rate: code, BOC(1,1) and a symbol per code period (symbols[q] of period q)."""
    offset = np.arange(count) - code_start
    chip_count = offset // L1C_SAMPLES_PER_CHIP
    period = chip_count // PERIOD
    chips = bipolar(code)[chip_count % PERIOD]
    # BOC(1,1): one square-wave cycle per chip, positive in the first half
    boc = np.where(offset % L1C_SAMPLES_PER_CHIP < L1C_SAMPLES_PER_CHIP // 2, 1.0, -1.0) if subcarrier else 1.0
    return chips * boc * bipolar(np.asarray(symbols))[period]


def l5_component(count, code, code_start, secondary, first_millisecond, data=0):
    """One L5 component at the raw rate: code times the secondary chip of each millisecond and a data symbol."""
    offset = np.arange(count) - code_start
    chip_count = offset // L5_SAMPLES_PER_CHIP
    millisecond = chip_count // PERIOD + first_millisecond
    overlay = np.array([int(bit) for bit in secondary], dtype=np.int8)[millisecond % len(secondary)]
    return bipolar(code)[chip_count % PERIOD] * bipolar(overlay ^ data)


def carrier(count, hertz, phase):
    """exp(j(2 pi f n / 20.46 MHz + phase)) at the raw rate."""
    return np.exp(1j * (2 * np.pi * hertz * np.arange(count) / RAW_RATE + phase))


def quantise(values):
    """Round to the nearest integer and clip to the 4-bit range [-8, 7]."""
    return np.clip(np.floor(values + 0.5), -8, 7).astype(np.int64)


def front_end(count, l1c, l5, noise, seed):
    """Raw FE words of both bands; l1c and l5 are complex baseband arrays, noise the std dev per component."""
    rng = np.random.default_rng(seed)
    bands = []
    for baseband in (l1c, l5):
        noisy = baseband + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        bands.append((quantise(noisy.real), quantise(noisy.imag)))
    (l1c_i, l1c_q), (l5_i, l5_q) = bands
    return (l1c_i & 0xF) | ((l1c_q & 0xF) << 4) | ((l5_i & 0xF) << 8) | ((l5_q & 0xF) << 12)


def satellite(count, doppler, phase, l1c_data=None, l1c_pilot=None, l5_i=None, l5_q=None):
    """Complex baseband of both bands: each argument is (amplitude, component array) or None."""
    l1c = np.zeros(count)
    for part in (l1c_data, l1c_pilot):
        if part is not None:
            l1c = l1c + part[0] * part[1]
    l5 = np.zeros(count, dtype=np.complex128)
    if l5_i is not None:
        l5 = l5 + l5_i[0] * l5_i[1]
    if l5_q is not None:
        l5 = l5 + 1j * l5_q[0] * l5_q[1]
    return l1c * carrier(count, doppler, phase), l5 * carrier(count, doppler / L1_OVER_L5, phase)
