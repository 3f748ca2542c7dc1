#!/usr/bin/env python3
"""Writes the worst paths of a sign-off run as short excerpts: the three worst setup paths at the slow corner in
func, and the three worst hold paths of each mode at the fast corner. Clock-tree stages are folded into one line.

    python3 runs/path_excerpts.py build/signoff/acq_engine > runs/acq_engine_worst_paths.txt
"""

import pathlib
import re
import sys

run = pathlib.Path(sys.argv[1])
COUNT = 3


def paths(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    found = []
    for block in blocks:
        match = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit(f"FAIL {report}: a path without a slack line")
        found.append((float(match.group(1)), block[: match.end()]))
    if not found:
        sys.exit(f"FAIL {report}: no paths")
    return sorted(found, key=lambda item: item[0])


def folded(block):
    lines = block.splitlines()
    out = []
    tree = []
    for line in lines:
        if re.search(r"\^ (clkbuf|wire|delaybuf|clock_|clkload|split)\S*/X \(sg13g2_buf", line) or \
                re.search(r" (u_\S+_clock_mux/\S+)/X \(sg13g2_", line):
            tree.append(line)
            continue
        if tree:
            time = tree[-1].split()[-4] if len(tree[-1].split()) >= 4 else ""
            out.append(f"{'':>40}... {len(tree)} clock-tree stages, to {time} ns")
            tree = []
        out.append(line)
    return "\n".join(out)


print(f"Worst paths of the sign-off run in {run.name}, written by runs/path_excerpts.py from its timing reports.")
for mode, corner, kind in (("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "fast", "hold")):
    reports = sorted((run / "timing" / mode).glob(f"{corner}_*/{kind}.rpt"))
    if len(reports) != 1:
        sys.exit(f"FAIL {run}/timing/{mode}: no single {corner} {kind} report")
    print(f"\n==== {kind}, {mode} mode, {reports[0].parent.name}: the {COUNT} worst paths\n")
    for slack, block in paths(reports[0])[:COUNT]:
        print(folded(block))
        print()
