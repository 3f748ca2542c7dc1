#!/usr/bin/env python3
# Golden generator of the FFT engine's own unit test, written from the specification's FFT arithmetic
import argparse
import math
import os
import random

POINTS = 1024
LAGS = 512
STAGES = 10


def sat16(x):
    return max(-32768, min(32767, x))


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def bitrev(k, bits=STAGES):
    return int(format(k, "0%db" % bits)[::-1], 2)


def insert_zero(j, bit):
    low = j & ((1 << bit) - 1)
    return ((j >> bit) << (bit + 1)) | low


# quarter-wave table, rounded half up
QUARTER = [math.floor(32767 * math.cos(2 * math.pi * i / POINTS) + 0.5) for i in range(257)]


def cos_sin(e):
    if e <= 256:
        return QUARTER[e], QUARTER[256 - e]
    return -QUARTER[512 - e], QUARTER[e - 256]


def forward_stage(x, s):
    h = 512 >> (s - 1)
    sc = s % 2
    for j in range(512):
        a = insert_zero(j, h.bit_length() - 1)
        b = a + h
        e = (a % h) << (s - 1)
        ai, aq = x[a]
        bi, bq = x[b]
        di = ai - bi
        dq = aq - bq
        ya = (sat16((ai + bi) >> sc), sat16((aq + bq) >> sc))
        if e == 0:
            yb = (sat16(di >> sc), sat16(dq >> sc))
        else:
            c, sn = cos_sin(e)
            re = di * c + dq * sn
            im = dq * c - di * sn
            yb = (sat16(rnd(re, 15 + sc)), sat16(rnd(im, 15 + sc)))
        x[a] = ya
        x[b] = yb


def inverse_stage(x, t):
    h = 1 << (t - 1)
    sc = t % 2
    for j in range(512):
        a = insert_zero(j, t - 1)
        b = a + h
        e = (a % h) << (STAGES - t)
        ai, aq = x[a]
        bi, bq = x[b]
        if e == 0:
            pi, pq = bi, bq
        else:
            c, sn = cos_sin(e)
            pi = rnd(bi * c - bq * sn, 15)
            pq = rnd(bq * c + bi * sn, 15)
        x[a] = (sat16((ai + pi) >> sc), sat16((aq + pq) >> sc))
        x[b] = (sat16((ai - pi) >> sc), sat16((aq - pq) >> sc))


def complex_product(x, y, n):
    re = x[0] * y[0] - x[1] * y[1]
    im = x[0] * y[1] + x[1] * y[0]
    return (sat16(rnd(re, n)), sat16(rnd(im, n)))


def replica_spectrum(negative):
    x = [(-1024 if bit else 1024, 0) for bit in negative] + [(0, 0)] * 512
    for s in range(1, STAGES + 1):
        forward_stage(x, s)
    return [(i, sat16(-q)) for i, q in x]


def correlate(negative, signal):
    spectrum = replica_spectrum(negative)
    x = list(signal)
    for s in range(1, STAGES):
        forward_stage(x, s)

    # signal stage 10, product and inverse stage 1
    for m in range(512):
        ai, aq = x[2 * m]
        bi, bq = x[2 * m + 1]
        u = (sat16(ai + bi), sat16(aq + bq))
        v = (sat16(ai - bi), sat16(aq - bq))
        pu = complex_product(u, spectrum[2 * m], 10)
        pv = complex_product(v, spectrum[2 * m + 1], 10)
        x[2 * m] = (sat16((pu[0] + pv[0]) >> 1), sat16((pu[1] + pv[1]) >> 1))
        x[2 * m + 1] = (sat16((pu[0] - pv[0]) >> 1), sat16((pu[1] - pv[1]) >> 1))

    for t in range(2, STAGES):
        inverse_stage(x, t)

    # inverse stage 10, upper outputs dropped
    lags = []
    for a in range(LAGS):
        ai, aq = x[a]
        bi, bq = x[a + 512]
        if a == 0:
            pi, pq = bi, bq
        else:
            c, sn = cos_sin(a)
            pi = rnd(bi * c - bq * sn, 15)
            pq = rnd(bq * c + bi * sn, 15)
        lags.append((sat16(ai + pi), sat16(aq + pq)))
    return lags


def word(value):
    i, q = value
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def make_passes(seed):
    generator = random.Random(seed)
    passes = []

    # code-phase search: delayed replica plus noise
    delay = 137
    code = [generator.randrange(2) for _ in range(POINTS + LAGS)]
    negative = code[:512]
    signal = []
    for n in range(POINTS):
        chip = 1 - 2 * code[(n - delay) % len(code)] if n >= delay else 1 - 2 * generator.randrange(2)
        signal.append((chip * 90 + generator.randint(-60, 60), generator.randint(-60, 60)))
    passes.append((negative, signal))

    # the same code, noiseless and strong enough to clip the peak lag
    signal = []
    for n in range(POINTS):
        chip = 1 - 2 * code[(n - delay) % len(code)]
        signal.append((chip * 4000, -chip * 1500))
    passes.append((negative, signal))

    # full-scale noise
    negative = [generator.randrange(2) for _ in range(512)]
    signal = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)]
    passes.append((negative, signal))

    # constant inputs at the negative rail
    negative = [0] * 512
    signal = [(-32768, -32768)] * POINTS
    passes.append((negative, signal))

    # tones near full scale
    negative = [(n // 3) % 2 for n in range(512)]
    signal = []
    for n in range(POINTS):
        phase = 2 * math.pi * 37 * n / POINTS
        signal.append((int(30000 * math.cos(phase)), int(-30000 * math.sin(phase))))
    passes.append((negative, signal))
    return passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    passes = make_passes(arguments.seed)

    with open(os.path.join(arguments.out, "replica.hex"), "w") as replica_file, \
            open(os.path.join(arguments.out, "signal.hex"), "w") as signal_file, \
            open(os.path.join(arguments.out, "lags.hex"), "w") as lag_file:
        for negative, signal in passes:
            for bit in negative:
                replica_file.write("%x\n" % bit)
            for n in range(512):
                signal_file.write("%08x%08x\n" % (word(signal[n + 512]), word(signal[n])))
            for value in correlate(negative, signal):
                lag_file.write("%08x\n" % word(value))
    with open(os.path.join(arguments.out, "passes.hex"), "w") as count_file:
        count_file.write("%x\n" % len(passes))


if __name__ == "__main__":
    main()
