#!/usr/bin/env python3
"""Banned cells left, replacements and other changes of one level's ECO database against its frozen one."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CHANGE_BOUND = 5.0
HOLD_BOUND = 8.0
PLACED = {"PLACED", "FIRM", "LOCKED", "FIXED", "COVER"}
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")


class CountError(Exception):
    pass


def dump(odb, folder, label):
    """The database's instances, read by openroad through instance_dump.tcl."""
    if not Path(odb).is_file():
        raise CountError(f"{odb} is missing")
    output = folder / f"{label}.tsv"
    log = folder / f"{label}.log"
    environment = dict(os.environ, DUMP_ODB=str(odb), DUMP_FILE=str(output))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(Path(__file__).resolve().parent / "instance_dump.tcl")]
    with open(log, "w") as stream:
        process = subprocess.Popen(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return process, output, log


def read_dump(output, log, process):
    try:
        process.wait(timeout=1800)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CountError(f"openroad timed out on {output.stem} database")
    text = log.read_text()
    if process.returncode or "DUMP-DONE" not in text:
        reason = next((line for line in text.splitlines() if "FAIL" in line or "ERROR" in line), "no message")
        raise CountError(f"openroad could not read the {output.stem} database ({reason.strip()})")

    block = None
    masters = {}
    instances = {}
    count = None
    for number, line in enumerate(output.read_text().split("\n"), 1):
        fields = line.split("\t")
        if fields[0] == "block" and len(fields) == 2:
            block = fields[1]
        elif fields[0] == "master" and len(fields) == 4:
            masters[fields[1]] = fields[2]
        elif fields[0] == "inst" and len(fields) == 9:
            name, master, status, x, y, orient, area, nets = fields[1:]
            if master not in masters:
                raise CountError(f"{output}:{number}: master {master} of {name} is in no library")
            instances[name] = {"master": master, "kind": masters[master], "status": status,
                               "place": (int(x), int(y), orient), "area": float(area),
                               "nets": frozenset(nets.split())}
        elif fields[0] == "end" and len(fields) == 2 and count is None:
            count = int(fields[1])
        elif line or count is None:
            raise CountError(f"{output}:{number}: cannot read '{line[:80]}'")
    if block is None or count is None or count != len(instances):
        raise CountError(f"{output} is incomplete")
    return block, masters, instances


def read_banned(path, masters):
    if not Path(path).is_file():
        raise CountError(f"{path} is missing")
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not re.fullmatch(r"[A-Za-z0-9_]+", line):
            raise CountError(f"{path}:{number}: '{line}' is not a cell name")
        if line not in masters:
            raise CountError(f"{path}:{number}: {line} is in no library of the ECO database")
        names.append(line)
    if not names:
        raise CountError(f"{path} lists no cell")
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the level's frozen final database")
    parser.add_argument("--eco", required=True, help="the same level's ECO database")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--list", type=Path, help="write every change, one a line, to this file")
    arguments = parser.parse_args()

    if not shutil.which("openroad"):
        raise CountError("openroad not found")
    with tempfile.TemporaryDirectory(prefix="eco_counts_") as scratch:
        folder = Path(scratch)
        runs = [dump(arguments.frozen, folder, "frozen"), dump(arguments.eco, folder, "eco")]
        (block, _, frozen), (eco_block, masters, eco) = [read_dump(output, log, process)
                                                         for process, output, log in runs]
    if block != eco_block:
        raise CountError(f"the frozen database holds {block}, the ECO database {eco_block}")
    banned = read_banned(arguments.banned, masters)

    # Banned instances, before and after
    left = sorted(name for name, inst in eco.items() if inst["master"] in banned)
    banned_frozen = {name: inst for name, inst in frozen.items() if inst["master"] in banned}

    # New cells are taken in groups joined by nets that the frozen database lacks, such as the nets inside a
    # chain of buffers. A group replaces a banned instance when every net that it shares with the frozen
    # database was on that instance: a buffer in the place of an inverter, or a chain of buffers between the
    # driver and the loads of a removed delay cell. A group that also takes another frozen net (a hold buffer
    # beside a replaced cell, say) counts as changes.
    net_owners = {}
    for name, inst in banned_frozen.items():
        for net in inst["nets"]:
            net_owners.setdefault(net, set()).add(name)
    frozen_nets = set()
    for inst in frozen.values():
        frozen_nets.update(inst["nets"])
    new_cells = [name for name, inst in eco.items()
                 if name not in frozen and inst["kind"] != "physical" and inst["master"] not in banned
                 and inst["nets"]]
    by_new_net = {}
    for name in new_cells:
        for net in eco[name]["nets"]:
            if net not in frozen_nets:
                by_new_net.setdefault(net, []).append(name)
    replacing = set()
    seen = set()
    for first in new_cells:
        if first in seen:
            continue
        group, queue = set(), [first]
        while queue:
            name = queue.pop()
            if name in group:
                continue
            group.add(name)
            for net in eco[name]["nets"]:
                queue.extend(by_new_net.get(net, []))
        seen |= group
        shared = {net for name in group for net in eco[name]["nets"] if net in frozen_nets}
        if shared and set.intersection(*(net_owners.get(net, set()) for net in shared)):
            replacing |= group

    # Other changes, fill, decap and tap cells left out on both sides
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name in sorted(set(frozen) | set(eco)):
        before, after = frozen.get(name), eco.get(name)
        if name in banned_frozen or name in replacing:
            continue
        if (before or after)["kind"] == "physical" and (after or before)["kind"] == "physical":
            continue
        if before is None:
            changes["added"].append(name)
        elif after is None:
            changes["removed"].append(name)
        else:
            if before["master"] != after["master"]:
                changes["resized"].append(name)
            if before["place"] != after["place"]:
                changes["moved"].append(name)
    changed = set().union(*changes.values())
    spares = {name for name in frozen if SPARE_NAME.match(name)}
    spare_changes = sorted((changed | replacing | set(banned_frozen)) & spares)
    placed = sum(1 for inst in frozen.values() if inst["kind"] != "physical" and inst["status"] in PLACED)
    if not placed:
        raise CountError(f"{arguments.frozen} has no placed instance")
    share = 100.0 * len(changed) / placed

    # Hold buffers, by the name hold<N> that the flow's hold repair gives them
    total_area = sum(inst["area"] for inst in eco.values() if inst["kind"] == "cell")
    if not total_area:
        raise CountError(f"{arguments.eco} has no standard cell")
    hold_area = sum(inst["area"] for name, inst in eco.items() if inst["kind"] == "cell" and HOLD_NAME.search(name))
    hold_share = 100.0 * hold_area / total_area

    if arguments.list:
        with open(arguments.list, "w") as listing:
            listing.writelines(f"banned_left {name} {eco[name]['master']}\n" for name in left)
            listing.writelines(f"replaced {name} {inst['master']}\n" for name, inst in sorted(banned_frozen.items()))
            listing.writelines(f"replacing {name} {eco[name]['master']}\n" for name in sorted(replacing))
            for kind, names in changes.items():
                listing.writelines(f"{kind} {name}\n" for name in names)

    verdict = "PASS" if not left and share <= CHANGE_BOUND and hold_share < HOLD_BOUND and not spare_changes else "FAIL"
    print(f"ECO-COUNTS {verdict} level={block} banned_left={len(left)} banned_frozen={len(banned_frozen)} "
          f"replacing_cells={len(replacing)} other_changes={len(changed)} added={len(changes['added'])} "
          f"removed={len(changes['removed'])} resized={len(changes['resized'])} moved={len(changes['moved'])} "
          f"placed_frozen={placed} change_share={share:.2f}% change_bound={CHANGE_BOUND:g}% "
          f"hold_area_um2={hold_area:.0f} cell_area_um2={total_area:.0f} hold_share={hold_share:.2f}% "
          f"hold_bound={HOLD_BOUND:g}% spares_frozen={len(spares)} spare_changes={len(spare_changes)}")
    for name in left[:10]:
        print(f"  banned left: {name} {eco[name]['master']}", file=sys.stderr)
    for name in spare_changes[:10]:
        print(f"  spare changed: {name}", file=sys.stderr)
    return verdict == "PASS"


if __name__ == "__main__":
    try:
        passed = main()
    except (CountError, OSError, ValueError) as error:
        print(f"ECO-COUNTS FAIL {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)
