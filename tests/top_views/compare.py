#!/usr/bin/env python3
"""Slack of every port path on a level's timing view against its netlist as sign-off times it."""

import sys
from pathlib import Path

# The view agreement's limit between the partition's views and flat timing
LIMIT_NS = 0.010
LISTED = 20

out, sessions = Path(sys.argv[1]), [session.split() for session in sys.argv[2:]]
failures = []
summary = []
largest = []


def read_ports(folder):
    """Worst slack and far end by (check, direction, port, clock)."""
    log = folder / "sta.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    refused = [line for line in text.splitlines() if line.startswith("PORTS-FAIL")]
    if refused:
        raise ValueError(f"{log}: {refused[0]}")
    if "PORTS-DONE" not in text.splitlines():
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise ValueError(f"{log}: the session did not finish ({errors[0] if errors else 'no message'})")
    listing = folder / "ports.txt"
    paths = {}
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 6 or fields[0] not in ("setup", "hold") or fields[1] not in ("in", "out"):
                raise ValueError
            paths[tuple(fields[:4])] = (float(fields[4]), fields[5])
        except ValueError:
            raise ValueError(f"{listing}:{number}: cannot read '{line}'")
    if not paths:
        raise ValueError(f"{listing} lists no path")
    return paths


for mode, corner in sessions:
    label = f"{mode} {corner}"
    try:
        views = read_ports(out / mode / corner / "views")
        signoff = read_ports(out / mode / corner / "signoff")
    except (OSError, ValueError) as error:
        failures.append(f"{label}: {error}")
        continue
    for check in ("setup", "hold"):
        keys = sorted(key for key in set(views) | set(signoff) if key[0] == check)
        worst_gap, over, missing = 0.0, 0, []
        for key in keys:
            if key not in views or key not in signoff:
                missing.append(f"{' '.join(key[1:])} only {'on the netlist' if key in signoff else 'on the view'}")
                continue
            gap = views[key][0] - signoff[key][0]
            worst_gap = max(worst_gap, abs(gap))
            if abs(gap) > LIMIT_NS:
                over += 1
            largest.append((abs(gap), mode, corner, key, views[key][0], signoff[key][0], gap, signoff[key][1]))
        if not keys:
            failures.append(f"{label} {check}: no port path")
            continue
        compared = [key for key in keys if key in views and key in signoff]
        summary.append((mode, corner, check, len(compared), worst_gap, over, len(missing),
                        min(views[key][0] for key in compared) if compared else None,
                        min(signoff[key][0] for key in compared) if compared else None))
        if over:
            failures.append(f"{label} {check}: {over} of {len(compared)} port paths differ by more than "
                            f"{LIMIT_NS * 1000:.0f} ps, the largest by {worst_gap * 1000:.1f} ps")
        if missing:
            failures.append(f"{label} {check}: {len(missing)} port paths are timed in one model only, "
                            f"{', '.join(missing[:3])}{' and more' if len(missing) > 3 else ''}")


def number(value, scale=1.0, digits=3):
    return "-" if value is None else f"{value * scale:.{digits}f}"


if summary:
    print("\nPort paths by mode, corner and check: slack in ns, difference (view - netlist) in ps")
    print(f"  {'mode':<6} {'corner':<16} {'check':<6} {'paths':>6} {'largest ps':>11} {'over':>5} {'missing':>8} "
          f"{'worst view':>11} {'worst netlist':>14}")
    for mode, corner, check, count, gap, over, missing, worst_view, worst_netlist in summary:
        print(f"  {mode:<6} {corner:<16} {check:<6} {count:>6} {gap * 1000:>11.1f} {over:>5} {missing:>8} "
              f"{number(worst_view):>11} {number(worst_netlist):>14}")
if largest:
    listed = sorted(largest, key=lambda row: -row[0])
    over = [row for row in listed if row[0] > LIMIT_NS]
    print(f"\n{f'{len(over)} paths over the limit, the {LISTED} largest' if over else f'The {LISTED} largest differences'} "
          "(in: port and capture clock; out: port and launch clock; far end on the netlist)")
    for _, mode, corner, key, on_view, on_netlist, gap, far in (over or listed)[:LISTED]:
        check, direction, port, clock = key
        print(f"  {mode:<6} {corner[:4]:<5} {check:<6} {direction:<4} {on_view:>8.3f} {on_netlist:>8.3f} "
              f"{gap * 1000:>+8.1f}  {port} {clock}  {far}")

if failures:
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print(f"\nPASS the views agree with the netlist within {LIMIT_NS * 1000:.0f} ps on every port path")
