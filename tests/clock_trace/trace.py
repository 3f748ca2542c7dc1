#!/usr/bin/env python3
"""Where the top's clk_core registers lie in time: sign-off's clock arrival at each register (sink lines of
its timing session), grouped by place and by unit, against the flat mean.

trace.py SIGNOFF_DIR DEF FLAT_DIR MODE CORNER

SIGNOFF_DIR is a sign-off output folder of acq_engine, DEF the top's final DEF, FLAT_DIR the output folder of
tests/flat_timing for the same databases. A diagnostic table; it passes or fails nothing, but stops on any
input that is missing or that it cannot read."""
import re
import statistics
import sys

# Top floorplan (specification, section Top): the band between the partition rows, the spine between the
# north partitions, the channel between the south ones
BAND = (1005.48, 1459.08)
SPINE_X = (1530.24, 1630.08)
CHANNEL_X = (1560.48, 1600.32)


def fail(message):
    print(f"TRACE-FAIL {message}")
    sys.exit(1)


def place(x, y):
    if BAND[0] <= y <= BAND[1]:
        return "band"
    if y > BAND[1] and SPINE_X[0] <= x <= SPINE_X[1]:
        return "spine"
    if y < BAND[0] and CHANNEL_X[0] <= x <= CHANNEL_X[1]:
        return "south channel"
    return "edge margin"


def unit(name):
    parts = name.split("/")
    if parts[0].startswith("spare_"):
        return "spare flops"
    if parts[0] in ("u_sample_path", "u_results") and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top level)"


def read_sinks(path, clock):
    sinks = {}
    try:
        with open(path) as tsv:
            for line in tsv:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and fields[1] == clock:
                    pin = fields[2]
                    if not pin.endswith("/CLK"):
                        fail(f"{path}: sink {pin} is not a register clock pin")
                    sinks[pin[:-4]] = float(fields[3])
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path}: {error}")
    if not sinks:
        fail(f"{path}: no {clock} sink lines")
    return sinks


def read_def(path, names):
    where = {}
    scale = None
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    try:
        with open(path) as def_file:
            inside = False
            for line in def_file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = component.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        if name in names:
                            where[name] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        fail(f"{path}: {error}")
    if scale is None:
        fail(f"{path}: no UNITS line")
    missing = [name for name in names if name not in where]
    if missing:
        fail(f"{path}: {len(missing)} registers not placed, first {missing[0]}")
    return {name: (x / scale, y / scale) for name, (x, y) in where.items()}


def flat(flat_dir, mode, corner):
    path = f"{flat_dir}/{mode}/{corner}/boundary_registers.txt"
    mean = None
    boundary = set()
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("#"):
                    match = re.search(r"flat mean (\d+\.\d+) ns", line)
                    if match:
                        mean = float(match.group(1))
                    continue
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unread line: {line.strip()}")
                boundary.add(fields[2])
    except OSError as error:
        fail(f"{path}: {error}")
    if mean is None:
        fail(f"{path}: no flat mean in its header")
    return mean, boundary


def row(label, values, mean):
    offsets = [value - mean for value in values]
    return (f"   * - {label}\n     - {len(values)}\n     - {min(offsets):+.3f}\n"
            f"     - {statistics.mean(offsets):+.3f}\n     - {max(offsets):+.3f}\n")


def main():
    if len(sys.argv) != 6:
        fail("usage: trace.py SIGNOFF_DIR DEF FLAT_DIR MODE CORNER")
    signoff_dir, def_path, flat_dir, mode, corner = sys.argv[1:]
    sinks = read_sinks(f"{signoff_dir}/timing/{mode}/{corner}/sta.tsv", "clk_core")
    where = read_def(def_path, set(sinks))
    mean, boundary = flat(flat_dir, mode, corner)
    groups = {}
    for name, arrival in sinks.items():
        kind = unit(name)
        if kind == "spare flops":
            groups.setdefault(f"spare flops, {place(*where[name])}", []).append(arrival)
        else:
            groups.setdefault(kind, []).append(arrival)
            groups.setdefault(f"functional, {place(*where[name])}", []).append(arrival)
        if name in boundary:
            groups.setdefault("boundary and port registers", []).append(arrival)
    print(f"clk_core at the top's registers, {mode} mode, {corner}: sign-off's arrival less the flat mean "
          f"{mean:.3f} ns (ns)\n")
    print(".. list-table::\n   :header-rows: 1\n\n   * - Registers\n     - Count\n     - Earliest\n"
          "     - Mean\n     - Latest")
    print(row("all of the top's", list(sinks.values()), mean), end="")
    for label in sorted(groups, key=lambda key: (not key.startswith(("spare", "functional", "boundary")), key)):
        print(row(label, groups[label], mean), end="")
    latest = sorted(sinks, key=sinks.get)[-5:]
    print("\nLatest five: " + ", ".join(f"{name} {sinks[name] - mean:+.3f} at "
                                       f"({where[name][0]:.0f}, {where[name][1]:.0f})" for name in reversed(latest)))
    earliest = sorted(sinks, key=sinks.get)[:5]
    print("Earliest five: " + ", ".join(f"{name} {sinks[name] - mean:+.3f} at "
                                        f"({where[name][0]:.0f}, {where[name][1]:.0f})" for name in earliest))


main()
