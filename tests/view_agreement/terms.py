#!/usr/bin/env python3
"""Terms of traced boundary paths on the partition's views and in flat timing, side by side.

terms.py OUT TRACE_ROWS INSTANCE...

Each row of TRACE_ROWS ('mode corner check direction pin outside') was written by both models as the
timer's JSON report (boundary_paths.tcl with AGREEMENT_TRACE). A path into a partition splits into the
launch clock's latency, the data in the top up to the partition, the data from the pin to the register,
the capture clock up to the partition's clock pin, the latency inside the partition and the check; a
path out of one into the capture clock up to the pin, the latency inside, the data inside up to the pin, the
data in the top, the capture clock's latency and the check. On the views the partition's part is the
view's own arc or check; the row 'partition's part' sets the flat terms against it. The JSON report gives
four digits, so a term is good to about 1 ps. Times in ns.
"""

import json
import sys
from pathlib import Path


def read_report(path):
    text = path.read_text(errors="replace") if path.exists() else ""
    start = text.find('{"checks"')
    if start < 0:
        raise ValueError(f"{path}: no JSON report")
    checks = json.JSONDecoder().raw_decode(text[start:])[0]["checks"]
    if len(checks) != 1:
        raise ValueError(f"{path}: {len(checks)} paths, expected one")
    return checks[0]


def inside(pin, instances):
    return any(pin.startswith(instance + "/") for instance in instances)


def terms(check, direction, instances, model):
    """Ordered (term, value) pairs; None where the model holds the term inside the view."""
    source_clock = check.get("source_clock_path") or []
    data = check["source_path"]
    target_clock = check.get("target_clock_path") or []
    arrival = check["data_arrival_time"]
    clock_end = target_clock[-1]["arrival"] if target_clock else 0.0
    found = []
    if direction == "in":
        launch = source_clock[-1]["arrival"] if source_clock else 0.0
        crossing = [point for point in data if inside(point["pin"], instances)]
        boundary = crossing[0]["arrival"] if crossing else arrival
        inner_clock = [point for point in target_clock if inside(point["pin"], instances)]
        clock_pin = inner_clock[0]["arrival"] if inner_clock else clock_end
        found.append(("launch clock latency", launch))
        found.append(("data in the top, to the partition", boundary - launch))
        found.append(("data from the pin to the register", None if model == "views" else arrival - boundary))
        found.append(("capture clock to the partition's clock pin", clock_pin))
        found.append(("clock latency inside the partition", None if model == "views" else clock_end - clock_pin))
        found.append(("check (setup or hold; the view's own on the views)", check["margin"]))
        # A bound in the 'path delay' group is set with the clock latency ignored, as the reset's are
        latency = 0.0 if check["path_group"] == "path delay" else clock_end - clock_pin
        inner = check["margin"] if model == "views" else \
            (arrival - boundary) - latency + check["margin"] * (1 if check["path_type"] == "max" else -1)
        found.append(("partition's part, as the view holds it", inner))
    else:
        inner_clock = [point for point in source_clock if inside(point["pin"], instances)]
        clock_pin = inner_clock[0]["arrival"] if inner_clock else (source_clock[-1]["arrival"] if source_clock else 0.0)
        inner_data = [point for point in data if inside(point["pin"], instances)]
        register_clock = source_clock[-1]["arrival"] if source_clock else 0.0
        boundary = inner_data[-1]["arrival"] if inner_data else data[0]["arrival"]
        found.append(("launch clock to the partition's clock pin", clock_pin))
        found.append(("clock latency inside the partition", None if model == "views" else register_clock - clock_pin))
        found.append(("data inside, to the pin (the view's arc on the views)",
                      boundary - clock_pin if model == "views" else boundary - register_clock))
        found.append(("data in the top, from the pin", arrival - boundary))
        found.append(("capture clock latency", clock_end))
        found.append(("check (setup or hold)", check["margin"]))
        found.append(("partition's part, as the view holds it", boundary - clock_pin))
    found.append(("clock reconvergence pessimism", check["crpr"]))
    found.append(("slack", check["slack"]))
    return found


def main():
    out, trace, instances = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    failed = False
    for row in trace.read_text().splitlines():
        fields = row.split()
        if not fields or fields[0].startswith("#"):
            continue
        mode, corner, check, direction, pin, outside = fields
        tables = {}
        try:
            for model in ("views", "flat"):
                log = (out / mode / corner / model / "sta.log").read_text(errors="replace")
                files = [line.split()[-1] for line in log.splitlines()
                         if line.startswith("AGREEMENT-TRACE ") and line.split()[1:5] == [check, direction, pin, outside]]
                if len(files) != 1:
                    raise ValueError(f"{out / mode / corner / model}/sta.log traced {len(files)} paths for {row}")
                tables[model] = terms(read_report(Path(files[0])), direction, instances, model)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL trace: {error}")
            failed = True
            continue
        print(f"\n{mode} {corner} {check}, {direction} {pin} {'from' if direction == 'in' else 'to'} {outside}")
        print(f"  {'term':<52} {'views':>9} {'flat':>9} {'views - flat':>13}")
        for (name, on_views), (_, flat) in zip(tables["views"], tables["flat"]):
            def cell(value):
                return "in view" if value is None else f"{value * 1e9:.4f}"
            gap = "" if on_views is None or flat is None else f"{(on_views - flat) * 1e12:+.1f} ps"
            print(f"  {name:<52} {cell(on_views):>9} {cell(flat):>9} {gap:>13}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
