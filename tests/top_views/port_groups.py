#!/usr/bin/env python3
"""The ports of one tests/top_views output folder where the views and the netlist differ by more than 10 ps,
each with its largest setup and hold difference over both modes and the three corners (positive: the view is
optimistic), and the largest difference of every other port. A diagnostic; it stops on a folder that it cannot
read.

port_groups.py OUT_DIR"""
import collections
import pathlib
import sys

LIMIT = 10.0


def fail(message):
    print(f"PORT-GROUPS-FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5:
            fail(f"unreadable line in {path}: {line}")
        slacks[tuple(fields[:4])] = float(fields[4])
    return slacks


def main():
    if len(sys.argv) != 2:
        fail("usage: port_groups.py OUT_DIR")
    out = pathlib.Path(sys.argv[1])
    worst = collections.defaultdict(float)
    sessions = 0
    for mode in ("func", "shift"):
        for corner in sorted(out.joinpath(mode).glob("*_*")):
            views = read(corner / "views" / "ports.txt")
            netlist = read(corner / "signoff" / "ports.txt")
            sessions += 1
            for key, slack in views.items():
                if key not in netlist:
                    continue
                check, _, port, _ = key
                gap = (slack - netlist[key]) * 1000
                if abs(gap) > abs(worst[(port, check)]):
                    worst[(port, check)] = gap
    if sessions != 6:
        fail(f"{sessions} mode and corner sessions in {out}, not 6")
    over = {port for (port, check), gap in worst.items() if abs(gap) > LIMIT}
    for port in sorted(over):
        print(f"PORT {port:16} setup {worst[(port, 'setup')]:+7.1f} ps  hold {worst[(port, 'hold')]:+7.1f} ps")
    rest = max((abs(gap) for (port, check), gap in worst.items() if port not in over), default=0.0)
    print(f"PORT every other port within {rest:.1f} ps")


main()
