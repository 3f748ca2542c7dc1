#!/usr/bin/env python3
"""Clock structure tables from the records of each corner: tables.py OUT_DIR TITLE INSTANCES CORNER..."""
import statistics
import sys
from pathlib import Path

# Sign-off's bar for port registers at a level with macros
OFFSET_LIMIT_NS = 0.5
# Earliest and latest boundary registers shown
WORST_SHOWN = 5


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_records(path, kinds):
    """{kind: [fields]} from one session's records; every line must be a known record."""
    if not path.is_file():
        fail(f"records: {path} is missing")
    records = {kind: [] for kind in kinds}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        width = kinds.get(fields[0]) if fields else None
        if line == "done":
            done = True
        elif width is None or len(fields) != width or done:
            fail(f"records: {path}:{number} is not a record: {line!r}")
        else:
            if width == 3:
                try:
                    fields[2] = float(fields[2])
                except ValueError:
                    fail(f"records: {path}:{number} has no arrival: {line!r}")
            records[fields[0]].append(fields[1:])
    if not done:
        fail(f"records: {path} ends before its last record")
    for kind, rows in records.items():
        if not rows:
            fail(f"records: {path} has no {kind} record")
    return records


def summary_row(label, values):
    return (f"{label:<24} {len(values):>6} {statistics.fmean(values):>8.3f} {min(values):>8.3f} "
            f"{max(values):>8.3f} {max(values) - min(values):>8.3f}")


def corner_tables(out, corner, instances):
    top = read_records(out / corner / "top.txt",
                       {"register": 3, "sram": 3, "partition": 3, "mux": 3, "axi": 3, "boundary": 2})
    channel = read_records(out / corner / "partition.txt", {"register": 3, "boundary": 2})

    top_arrival = {name: value for name, value in top["register"]}
    pin_arrival = {name: value for name, value in top["partition"]}
    latency = {name: value for name, value in channel["register"]}
    if sorted(pin_arrival) != sorted(instances):
        fail(f"records: {corner} has partition pins {sorted(pin_arrival)}, expected {sorted(instances)}")
    for kind, names, known in (("top", top["boundary"], top_arrival), ("partition", channel["boundary"], latency)):
        for (name,) in names:
            if name not in known:
                fail(f"records: {corner} {kind} boundary register {name} has no arrival")

    heading = f"{'':<24} {'count':>6} {'mean':>8} {'min':>8} {'max':>8} {'spread':>8}"
    lines = [f"Corner {corner}, mode func: clk_core rising-edge arrival (ns)", "", heading]
    lines.append(summary_row("top registers", list(top_arrival.values())))
    lines.append(summary_row("top SRAM clock pins", [value for _, value in top["sram"]]))
    lines.append(summary_row("partition clock pins", list(pin_arrival.values())))
    lines.append(summary_row("partition latency", list(latency.values())))

    # Partition pins and their registers
    flat = dict(top_arrival)
    lines += ["", f"{'partition':<24} {'pin':>8} {'reg mean':>8} {'reg min':>8} {'reg max':>8}"]
    for instance in instances:
        pin = pin_arrival[instance]
        values = [pin + value for value in latency.values()]
        for name, value in latency.items():
            flat[f"{instance}/{name}"] = pin + value
        lines.append(f"{instance:<24} {pin:>8.3f} {statistics.fmean(values):>8.3f} {min(values):>8.3f} "
                     f"{max(values):>8.3f}")

    # Flat picture
    flat_mean = statistics.fmean(flat.values())
    boundary = [name for (name,) in top["boundary"]]
    boundary += [f"{instance}/{name}" for instance in instances for (name,) in channel["boundary"]]
    offsets = sorted((flat[name] - flat_mean, name) for name in boundary)
    early = sum(1 for offset, _ in offsets if offset < -OFFSET_LIMIT_NS)
    late = sum(1 for offset, _ in offsets if offset > OFFSET_LIMIT_NS)
    lines += ["", heading, summary_row("flat registers", list(flat.values())),
              summary_row("boundary registers", [flat[name] for name in boundary]), "",
              f"Boundary registers: {len(boundary)} ({len(top['boundary'])} top, {len(channel['boundary'])} in "
              f"each partition), {early + late} over {OFFSET_LIMIT_NS} ns from the flat mean {flat_mean:.3f} ns "
              f"({early} early, {late} late)",
              f"{'offset':>8} {'arrival':>8}  register"]
    worst = offsets[:WORST_SHOWN] + [item for item in reversed(offsets[-WORST_SHOWN:]) if item[0] > 0]
    for offset, name in worst:
        lines.append(f"{offset:>+8.3f} {flat[name]:>8.3f}  {name}")

    # clk_axi against clk_core
    axi = [value for _, value in top["axi"]]
    top_mean = statistics.fmean(top_arrival.values())
    (mux, mux_arrival), = top["mux"]
    lines += ["", heading, summary_row("clk_axi registers", axi),
              f"clk_axi at {mux}: {mux_arrival:.3f} ns",
              f"clk_axi mean - top clk_core mean: {statistics.fmean(axi) - top_mean:+.3f} ns, "
              f"- flat clk_core mean: {statistics.fmean(axi) - flat_mean:+.3f} ns"]
    return lines


def main():
    if len(sys.argv) < 5:
        fail("usage: tables.py OUT_DIR TITLE INSTANCES CORNER...")
    out = Path(sys.argv[1])
    instances = sys.argv[3].split()
    report = [sys.argv[2], ""]
    for corner in sys.argv[4:]:
        report += corner_tables(out, corner, instances) + ["", ""]
    text = "\n".join(report).rstrip() + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
