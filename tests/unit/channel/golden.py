#!/usr/bin/env python3
"""Golden generator of the partition unit bench: replica stream, Legendre request and wiped signal pairs,
written from the specification (sections Replica and Carrier NCO) without the RTL's pass-to-pass carrying.
Writes the bench's hex files into the folder given as its argument."""
import math
import os
import random
import sys

OUT = sys.argv[1]
N_LEG = 10223
N_CHIP = 10230
L5_SCALE = 320728077


def legendre():
    res = [0] * N_LEG
    for x in range(1, N_LEG):
        res[(x * x) % N_LEG] = 1
    res[0] = 0
    return res


LEG = legendre()


def l1c_chip(i, w, ins):
    """chip i of the L1C primary code, ins 1-based"""
    E = [0, 1, 1, 0, 1, 0, 0]
    if ins - 1 <= i <= ins + 5:
        return E[i - ins + 1]
    t = i if i < ins - 1 else i - 7
    return LEG[t] ^ LEG[(t + w) % N_LEG]


def l1c_t0(c, ins):
    """Weil index of the first non-expansion chip at or after c (wrapping)"""
    i = c
    while ins - 1 <= i <= ins + 5:
        i = (i + 1) % N_CHIP
    return i if i < ins - 1 else i - 7


def bit(v, k):
    return (v >> (k - 1)) & 1  # stage k (1-based) is bit k-1


def l5_code(xb_init):
    """chips 0..10229 and the (XA, XB) state at the start of each chip"""
    xa = 0x1FFF
    xb = xb_init
    chips = []
    states = []
    for i in range(N_CHIP):
        states.append((xa, xb))
        chips.append(bit(xa, 13) ^ bit(xb, 13))
        fa = bit(xa, 9) ^ bit(xa, 10) ^ bit(xa, 12) ^ bit(xa, 13)
        fb = 0
        for k in (1, 3, 4, 6, 7, 8, 12, 13):
            fb ^= bit(xb, k)
        xa = ((xa << 1) | fa) & 0x1FFF
        xb = ((xb << 1) | fb) & 0x1FFF
        if i == 8189 or i == 10229:
            xa = 0x1FFF
        if i == 10229:
            xb = xb_init
    return chips, states


def signed32(v):
    v &= 0xFFFFFFFF
    return v - (1 << 32) if v & 0x80000000 else v


def nib(v):
    return v - 16 if v & 8 else v


def cs(x):
    c = math.floor(15 * math.cos(2 * math.pi * x / 32) + 0.5)
    s = math.floor(15 * math.sin(2 * math.pi * x / 32) + 0.5)
    return c, s


def wipe(sample, phi):
    xi = nib(sample & 15)
    xq = nib(sample >> 4)
    c, s = cs((phi >> 27) & 31)
    yi = xi * c + xq * s
    yq = xq * c - xi * s
    return ((yq & 0xFFFF) << 16) | (yi & 0xFFFF)


# dwells: mode, doppler, c0, boundary, w, ins, xb_init, passes, block
DWELLS = [
    dict(mode=2, doppler=0x76543210, c0=9900, boundary=1, w=0, ins=0, xb_init=0x0AE4, passes=3, block=3),
    dict(mode=0, doppler=0x00A12345, c0=5000, boundary=0, w=5111, ins=5254, xb_init=0, passes=3, block=2),
    dict(mode=1, doppler=(-0x01234567) & 0xFFFFFFFF, c0=10100, boundary=2, w=2345, ins=10223, xb_init=0, passes=3, block=3),
    dict(mode=3, doppler=(-0x5A5A1234) & 0xFFFFFFFF, c0=8000, boundary=7, w=0, ins=0, xb_init=0x1234, passes=4, block=4),
    dict(mode=0, doppler=0x3C000001, c0=10150, boundary=3, w=10222, ins=1, xb_init=0, passes=2, block=1),
    # code-matched samples at zero Doppler, for large sums
    dict(mode=2, doppler=0, c0=0, boundary=7, w=0, ins=0, xb_init=0x0AE4, passes=7, block=7, sample_set=1),
    # bench forces full-scale lag values (flag 0x100), for the energy clip
    dict(mode=3, doppler=0x7FFFFFFF, c0=300, boundary=1, w=0, ins=0, xb_init=0x1234, passes=2, block=2, sample_set=0x100),
]


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(2046)
    samples = [rng.randrange(256) for _ in range(4096)]
    matched, _ = l5_code(0x0AE4)
    samples += [0x99 if matched[k // 2] else 0x77 for k in range(4096)]

    dwell_lines = [len(DWELLS)]
    replica_lines = []
    request_lines = []
    signal_lines = []
    for d in DWELLS:
        l5 = d["mode"] >= 2
        if l5:
            chips, states = l5_code(d["xb_init"])
            xa0, xb0 = states[d["c0"]]
            f = (signed32(d["doppler"]) * L5_SCALE) >> 32
        else:
            xa0 = xb0 = 0
            f = signed32(d["doppler"])
        dwell_lines += [d["mode"], d["doppler"], d["c0"], d["boundary"], (d["ins"] << 16) | d["w"],
                        (xb0 << 16) | xa0, d["xb_init"], d["passes"], d["block"], d.get("sample_set", 0),
                        f & 0xFFFFFFFF]
        base = 4096 * (d.get("sample_set", 0) & 0xFF)
        for p in range(d["passes"]):
            cp = (d["c0"] + 256 * p) % N_CHIP
            bits = 0
            for n in range(512):
                chip = (cp + n // 2) % N_CHIP
                if l5:
                    b = chips[chip]
                else:
                    b = l1c_chip(chip, d["w"], d["ins"])
                    if n % 2:
                        b ^= 1
                bits |= b << n
            replica_lines.append("%0128x" % bits)
            request_lines.append(0 if l5 else (d["w"] << 16) | l1c_t0(cp, d["ins"]))
            phi_p = (512 * p * f) % (1 << 32)
            for n in range(512):
                lo = wipe(samples[base + 512 * p + n], (phi_p + n * f) % (1 << 32))
                hi = wipe(samples[base + 512 * p + n + 512], (phi_p + (n + 512) * f) % (1 << 32))
                signal_lines.append("%08x%08x" % (hi, lo))
        print("dwell mode %d f %d (0x%08x)" % (d["mode"], f, f & 0xFFFFFFFF))

    def write(name, lines, fmt):
        with open(os.path.join(OUT, name), "w") as fh:
            for v in lines:
                fh.write((fmt % v if not isinstance(v, str) else v) + "\n")

    write("samples.hex", samples, "%02x")
    write("dwells.hex", dwell_lines, "%08x")
    write("replica.hex", replica_lines, None)
    write("request.hex", request_lines, "%08x")
    write("signal.hex", signal_lines, None)


if __name__ == "__main__":
    main()
