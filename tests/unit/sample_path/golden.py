#!/usr/bin/env python3
"""Front-end stimulus and decimated L1C samples for the sample path unit test."""
import sys
from pathlib import Path

RAW_SAMPLES = 65520  # a multiple of 40, so the decimation grid survives the wrap of the stimulus


def nibble(value):
    return value & 0xF


def signed4(value):
    return value - 16 if value & 0x8 else value


def stimulus():
    state = 0x2545F491
    samples = []
    for n in range(RAW_SAMPLES):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        word = state & 0xFFFF
        segment = (n // 1000) % 8
        if segment == 5:
            word = (word & 0xFF00) | 0x77
        elif segment == 6:
            word = (word & 0xFF00) | 0x88
        elif segment == 7:
            small_i = (state >> 16) % 4 - 2
            small_q = (state >> 20) % 4 - 2
            word = (word & 0xFF00) | (nibble(small_q) << 4) | nibble(small_i)
        samples.append(word)
    return samples


def requantise(total):
    return max(-8, min(7, total >> 2))


def decimate(samples):
    decimated = []
    clipped = 0
    for m in range(len(samples) // 10):
        block = samples[10 * m:10 * m + 10]
        sum_i = sum(signed4(s & 0xF) for s in block)
        sum_q = sum(signed4((s >> 4) & 0xF) for s in block)
        clipped += sum(1 for total in (sum_i, sum_q) if requantise(total) != total >> 2)
        decimated.append((nibble(requantise(sum_q)) << 4) | nibble(requantise(sum_i)))
    return decimated, clipped


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    samples = stimulus()
    decimated, clipped = decimate(samples)
    (out / "fe.hex").write_text("".join(f"{s:04x}\n" for s in samples))
    (out / "l1c.hex").write_text("".join(f"{d:02x}\n" for d in decimated))
    print(f"golden: {len(samples)} raw samples, {len(decimated)} decimated, {clipped} components clipped")


if __name__ == "__main__":
    main()
