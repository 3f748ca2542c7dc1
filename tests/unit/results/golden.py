#!/usr/bin/env python3
"""Scenario and expected results for the results-path unit testbench.

Writes $readmemh files into the folder given as the first argument. The model follows the
specification's combiner, surface, peak and report rules, one readout at a time.
"""
import random
import sys
from pathlib import Path

LAGS = 512
FULL = (1 << 32) - 1

# ready modes of the testbench, set at each readout start
READY_HIGH = 0
READY_LOW_FOR_HOLD = 1
READY_RANDOM = 2
READY_KEEP = 3


def l1c_lag(j0, r, k):
    return (j0 + (k + r) // 10) % LAGS


def random_energies(rng, limit):
    return [[rng.randrange(limit) for _ in range(LAGS)] for _ in range(4)]


def ramp_energies(rng):
    # every lag beats the one before, so every lag produces a peak update
    energies = [[rng.randrange(100) for _ in range(LAGS)] for _ in range(2)]
    energies.append([5000 + 1000 * k for k in range(LAGS)])
    energies.append([7 * k for k in range(LAGS)])
    return energies


def saturating_first(rng, j0, r):
    energies = random_energies(rng, 1 << 28)
    for k in (10, 300):
        j = l1c_lag(j0, r, k)
        for p, lag in ((0, j), (1, j), (2, k), (3, k)):
            energies[p][lag] = 1 << 30
    j = l1c_lag(j0, r, 400)
    for p, lag in ((0, j), (1, j), (2, 400), (3, 400)):
        energies[p][lag] = FULL
    return energies


def saturating_later(rng):
    # lags 10 and 300 already hold 2^31 or more, so 2^31 more clips while each E stays below 2^32
    energies = random_energies(rng, 1 << 20)
    for k in (11, 12, 301):
        energies[2][k] = 1 << 30
        energies[3][k] = 1 << 30
    return energies


def peak_example(block):
    # final sums: lag 200 = 14, lag 95 = 9, lag 100 = 5, every other lag at most 6. A tracker that does
    # not restart at each block would end with lag 200's own first-block sum (9) as second peak.
    energies = [[0] * LAGS for _ in range(4)]
    for k in range(LAGS):
        energies[3][k] = (k * 7) % 4
    energies[3][95] = 0
    energies[3][100] = 0
    energies[3][200] = 0
    if block == 0:
        # lag 1 sums to 0 and must still become the second peak, as an empty entry counts as -1
        energies[3][0] = 1
        energies[3][1] = 0
        energies[2][95] = 4
        energies[2][100] = 5
        energies[2][200] = 9
    else:
        energies[2][95] = 5
        energies[2][200] = 5
    return energies


def scenario():
    rng = random.Random(20460)
    readouts = []

    def add(dwell, blocks, j0, r, shift, energy_of, modes=None, holds=None, gaps=None):
        for b in range(blocks):
            readouts.append({
                "dwell": dwell, "block": b, "first": b == 0, "last": b == blocks - 1,
                "j0": j0, "r": r, "shift": shift, "energies": energy_of(b),
                "mode": (modes or [READY_HIGH] * blocks)[b],
                "hold": (holds or [0] * blocks)[b],
                "gap": (gaps or [40] * blocks)[b],
            })

    # two dwells back to back, the second one's first block with an update at every lag
    add(0, 3, 37, 3, 5, lambda b: random_energies(rng, 1 << 28), gaps=[40, 0, 17])
    add(1, 2, 505, 9, 17, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 28),
        gaps=[0, 3])
    # saturation in the first block and in a later block, on the plane dwell 0 left behind
    add(2, 2, 480, 0, 31, lambda b: saturating_first(rng, 480, 0) if b == 0 else saturating_later(rng))
    # peak example; rpt_ready falls at its final readout and stays low past dwell 4's first block, so that
    # plane words compete with the surface reads of its second block
    add(3, 2, 0, 0, 0, peak_example, modes=[READY_HIGH, READY_LOW_FOR_HOLD], holds=[0, 2700])
    add(4, 3, 200, 6, 9, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 28),
        modes=[READY_KEEP, READY_KEEP, READY_KEEP], gaps=[0, 0, 0])
    # a single-block dwell whose final record and plane wait out a stall longer than the next dwell
    add(5, 1, 311, 5, 2, lambda b: ramp_energies(rng), modes=[READY_LOW_FOR_HOLD], holds=[6000])
    add(6, 2, 111, 1, 12, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 29),
        modes=[READY_KEEP, READY_KEEP], gaps=[5, 0])
    # its last lag updates the peak in the cycle that the final record is made
    add(7, 1, 509, 8, 3, lambda b: ramp_energies(rng), modes=[READY_HIGH], gaps=[60])
    # random back-pressure, and a last dwell with no successor
    add(8, 3, 77, 4, 20, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 29),
        modes=[READY_RANDOM, READY_RANDOM, READY_RANDOM], gaps=[0, 9, 0])
    return readouts


def peak_record(kind, dwell, block, peak, second):
    word = kind << 62
    word |= dwell << 54
    word |= block << 51
    word |= peak[0] << 42
    word |= (second[0] if second else 0) << 33
    word |= peak[1]
    return word


def run(readouts):
    planes = [[0] * LAGS, [0] * LAGS]
    accumulate = 0
    updates, finals, results, plane_words = [], [], [], []
    for index, ro in enumerate(readouts):
        e = ro["energies"]
        plane = planes[accumulate]
        peak = None
        second = None
        ro["saturates"] = False
        for k in range(LAGS):
            j = l1c_lag(ro["j0"], ro["r"], k)
            total = e[0][j] + e[1][j] + e[2][k] + e[3][k]
            value = total if ro["first"] else plane[k] + total
            if value > FULL:
                value = FULL
                ro["saturates"] = True
            plane[k] = value
            changed = False
            if peak is None or value > peak[1]:
                second = peak
                peak = (k, value)
                changed = True
            elif second is None or value > second[1]:
                second = (k, value)
                changed = True
            if changed:
                updates.append((peak_record(1, ro["dwell"], ro["block"], peak, second), index, k))
        ro["peak"] = peak
        ro["second"] = second
        if ro["last"]:
            finals.append((peak_record(2, ro["dwell"], ro["block"], peak, second), index))
            results.append((peak, second, ro["dwell"]))
            for k in range(LAGS):
                plane_words.append((3 << 62) | (ro["dwell"] << 54) | (k << 45) | plane[k])
            accumulate ^= 1
    return updates, finals, results, plane_words


def flawed_second(readouts, dwell):
    """Second peak of a tracker that never restarts, for the peak example check."""
    surface = [0] * LAGS
    peak = None
    second = None
    for ro in readouts:
        if ro["dwell"] != dwell:
            continue
        e = ro["energies"]
        for k in range(LAGS):
            j = l1c_lag(ro["j0"], ro["r"], k)
            total = e[0][j] + e[1][j] + e[2][k] + e[3][k]
            surface[k] = total if ro["first"] else surface[k] + total
            value = surface[k]
            if peak is None or value > peak[1]:
                second = peak
                peak = (k, value)
            elif second is None or value > second[1]:
                second = (k, value)
    return second


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    readouts = scenario()
    updates, finals, results, plane_words = run(readouts)

    example = [ro for ro in readouts if ro["dwell"] == 3 and ro["last"]][0]
    assert example["peak"] == (200, 14) and example["second"] == (95, 9), example["second"]
    assert flawed_second(readouts, 3) == (200, 9)
    assert any(ro["saturates"] and ro["first"] for ro in readouts)
    assert any(ro["saturates"] and not ro["first"] for ro in readouts)

    # a readout whose updates must all arrive, each exactly on time
    clean = []
    previous_clean = True
    for ro in readouts:
        if ro["mode"] == READY_HIGH:
            previous_clean = True
        elif ro["mode"] != READY_KEEP:
            previous_clean = False
        clean.append(previous_clean)

    lines = []
    for index, ro in enumerate(readouts):
        word = ro["j0"]
        word |= ro["r"] << 9
        word |= ro["shift"] << 13
        word |= int(ro["first"]) << 18
        word |= int(ro["last"]) << 19
        word |= ro["dwell"] << 20
        word |= ro["block"] << 28
        word |= int(ro["saturates"]) << 31
        word |= ro["mode"] << 32
        word |= ro["hold"] << 34
        word |= ro["gap"] << 50
        word |= int(clean[index]) << 63
        lines.append(f"{word:016x}")
    write(out / "readouts.hex", lines)

    write(out / "energy.hex", [f"{v:08x}" for ro in readouts for p in range(4) for v in ro["energies"][p]])
    write(out / "updates.hex", [f"{w:016x}" for w, _, _ in updates])
    write(out / "update_info.hex", [f"{(i << 9) | k:05x}" for _, i, k in updates])
    write(out / "finals.hex", [f"{w:016x}" for w, _ in finals])
    write(out / "final_readout.hex", [f"{i:04x}" for _, i in finals])
    write(out / "results.hex", [
        f"{dwell:02x}{second[0]:03x}{second[1]:08x}{peak[0]:03x}{peak[1]:08x}"
        for peak, second, dwell in results])
    write(out / "planes.hex", [f"{w:016x}" for w in plane_words])
    write(out / "counts.hex", [f"{n:08x}" for n in (len(readouts), len(updates), len(finals), len(plane_words))])
    print(f"golden: {len(readouts)} readouts, {len(updates)} updates, {len(finals)} finals, "
          f"{len(plane_words)} plane words")


if __name__ == "__main__":
    main()
