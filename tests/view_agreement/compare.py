#!/usr/bin/env python3
"""Slack of the worst boundary paths on the partition's views against flat timing, path by path."""

import sys
from pathlib import Path

WORST = 20
LIMIT_NS = 0.010

out, sessions = Path(sys.argv[1]), [session.split() for session in sys.argv[2:]]
failures = []
rows = []
summary = []


def read_paths(folder, check):
    """Worst slack per boundary path: into a partition by pin and startpoint, out of it by pin and endpoint."""
    log = folder / "sta.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    refused = [line for line in text.splitlines() if line.startswith("AGREEMENT-FAIL")]
    if refused:
        raise ValueError(f"{log}: {refused[0]}")
    if "AGREEMENT-DONE" not in text.splitlines():
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise ValueError(f"{log}: the session did not finish ({errors[0] if errors else 'no message'})")
    listing = folder / f"paths_{check}.txt"
    if not listing.exists():
        raise ValueError(f"{listing} is missing")
    paths = {}
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 5 or fields[0] not in ("in", "out"):
                raise ValueError
            direction, pin, start, end, slack = fields[0], fields[1], fields[2], fields[3], float(fields[4])
        except ValueError:
            raise ValueError(f"{listing}:{number}: cannot read '{line}'")
        key = (direction, pin, start if direction == "in" else end)
        other = end if direction == "in" else start
        if key not in paths or slack < paths[key][0]:
            paths[key] = (slack, other)
    if not paths:
        raise ValueError(f"{listing} lists no path")
    return paths


for mode, corner, check in sessions:
    label = f"{mode} {corner} {check}"
    try:
        views = read_paths(out / mode / corner / "views", check)
        flat = read_paths(out / mode / corner / "flat", check)
    except ValueError as error:
        failures.append(f"{label}: {error}")
        continue
    chosen = set(sorted(views, key=lambda key: views[key][0])[:WORST])
    chosen |= set(sorted(flat, key=lambda key: flat[key][0])[:WORST])
    worst_gap, over = 0.0, 0
    for key in sorted(chosen, key=lambda key: min(views.get(key, (9e9,))[0], flat.get(key, (9e9,))[0])):
        direction, pin, outside = key
        if key not in views or key not in flat:
            failures.append(f"{label}: {direction} {pin} {outside} is timed only {'flat' if key in flat else 'on the views'}")
            rows.append((mode, corner, check, direction, pin, outside, views.get(key, (None,))[0],
                         flat.get(key, (None,))[0], None, "missing"))
            over += 1
            continue
        gap = views[key][0] - flat[key][0]
        worst_gap = max(worst_gap, abs(gap))
        verdict = "ok" if abs(gap) <= LIMIT_NS else "over"
        if verdict == "over":
            over += 1
        rows.append((mode, corner, check, direction, pin, outside, views[key][0], flat[key][0], gap, verdict))
    summary.append((mode, corner, check, len(chosen), worst_gap, over,
                    min(value[0] for value in views.values()), min(value[0] for value in flat.values())))
    if over:
        failures.append(f"{label}: {over} of {len(chosen)} boundary paths differ by more than {LIMIT_NS * 1000:.0f} ps "
                        f"or are missing, the largest difference {worst_gap * 1000:.1f} ps")


def number(value, scale=1.0, digits=3):
    return "-" if value is None else f"{value * scale:.{digits}f}"


if summary:
    print(f"\nWorst {WORST} boundary paths of each model, slack in ns and difference (views - flat) in ps")
    print(f"  {'mode':<6} {'corner':<16} {'check':<6} {'paths':>6} {'largest ps':>11} {'over':>5} "
          f"{'worst views':>12} {'worst flat':>11}")
    for mode, corner, check, count, gap, over, worst_views, worst_flat in summary:
        print(f"  {mode:<6} {corner:<16} {check:<6} {count:>6} {gap * 1000:>11.1f} {over:>5} "
              f"{worst_views:>12.4f} {worst_flat:>11.4f}")
if rows:
    print("\nPaths (in: boundary pin and startpoint; out: boundary pin and endpoint)")
    for mode, corner, check, direction, pin, outside, on_views, flat_slack, gap, verdict in rows:
        print(f"  {mode:<6} {corner[:4]:<5} {check:<6} {direction:<4} {number(on_views):>8} {number(flat_slack):>8} "
              f"{number(gap, 1000, 1):>7} {verdict:<7} {pin}  {outside}")

if failures:
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print(f"\nPASS views agree with flat timing within {LIMIT_NS * 1000:.0f} ps")
