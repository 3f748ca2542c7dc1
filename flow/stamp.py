#!/usr/bin/env python3
"""Content stamps of the flow stages, so that make reuses results whose inputs are unchanged."""

import argparse
import glob
import hashlib
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "build", "flow")
PLATFORM = "ihp-sg13g2"
OLD_TIME = 946684800
RUNS = 3

STAGES = {
    "acq_channel": ["synth", "floorplan", "place", "cts", "grt", "route", "finish", "views"],
    "acq_engine": ["synth", "floorplan", "place", "cts", "grt", "grt-repair", "route", "finish", "eco", "views"],
}

# Outputs in the order the flow writes them, with '?' on those that may be missing
OUTPUTS = {
    "synth": "clock_period.txt 1_1_yosys_canonicalize.rtlil mem.json? 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc",
    "floorplan": "2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_2_floorplan_macro.tcl? "
                 "2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc",
    "place": "3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_2_place_iop.tcl? 3_3_place_gp.odb 3_4_place_resized.odb "
             "3_5_place_dp.odb 3_place.odb 3_place.sdc",
    "cts": "4_1_cts.odb 4_cts.odb 4_cts.sdc",
    "grt": "updated_clks.sdc? route.guide? 5_1_grt.sdc 5_1_grt.odb",
    "grt-repair": "5_1_grt_flow.odb 5_1_grt.odb 5_1_grt.repaired",
    "route": "5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc",
    "finish": "6_1_fill.odb 6_1_fill.sdc 6_final.sdc logs/6_report.log 6_final.odb 6_final.def 6_final.v "
              "6_final.spef? 6_1_merged.gds 6_final.gds",
    "eco": "7_eco_input.odb? 7_eco_slow.spef? 7_eco_fast.spef? 6_1_fill.odb logs/6_report.log 6_final.odb "
           "6_final.def 6_final.v 6_final.spef? 6_1_merged.gds 6_final.gds 6_final.eco",
    "views": "{level}.lef {level}_slow.lib {level}_fast.lib {level}_typ.lib",
    "fix": "1_2_yosys.v fix_counts.txt 6_1_fill.odb logs/6_report.log 6_final.odb 6_final.def 6_final.v "
           "6_1_merged.gds 6_final.gds {level}.lef {level}_slow.lib {level}_fast.lib {level}_typ.lib",
    "kit-eco": "6_1_fill.odb logs/6_report.log 6_final.odb 6_final.def 6_final.v 6_1_merged.gds 6_final.gds "
               "eco_counts.txt",
}

# The repair and the hold ECO rewrite the databases of the stage before them
IN_PLACE = {"grt-repair", "eco"}

# Inputs besides the configuration and the hook scripts it names
INPUTS = {
    "synth": ["rtl/acq_*.sv", "constraints/{level}_flow.sdc"],
    "cts": ["constraints/{level}_flow.sdc"],
    "grt-repair": ["flow/scripts/grt_repair.tcl", "flow/scripts/boundary_antennas.tcl", "flow/scripts/wide_legalise.tcl",
                   "constraints/{level}_func.sdc", "constraints/{level}_shift.sdc"],
    "eco": ["flow/scripts/eco_repair.tcl", "tests/scaled_rc/extract.tcl", "constraints/{level}_shift.sdc"],
    "views": ["flow/views.mk", "flow/scripts/view_checks.tcl", "tests/scaled_rc/extract.tcl"],
    "fix": ["flow/fix.mk", "flow/views.mk", "flow/scripts/fix_eco.tcl", "eco/fix/rtl.patch", "eco/fix/*.sh",
            "eco/fix/*.py", "rtl/acq_*.sv", "tests/scaled_rc/*.tcl"],
    "kit-eco": ["flow/eco.mk", "flow/views.mk", "flow/scripts/view_checks.tcl", "flow/scripts/kit_eco.tcl", "eco/*.py", "eco/*.tcl",
                "tests/scaled_rc/*.tcl",
                "constraints/{level}_func.sdc", "constraints/{level}_shift.sdc"],
}

# Inputs of one level's stage alone
LEVEL_INPUTS = {
    ("acq_engine", "views"): ["flow/scripts/top_view_checks.tcl"],
    ("acq_engine", "kit-eco"): ["flow/scripts/top_view_checks.tcl"],
    ("acq_engine", "fix"): ["flow/scripts/top_view_checks.tcl", "flow/scripts/view_checks.tcl"],
}

# ORFS hook variables by the stage that reads them
STEP_STAGES = {
    "SYNTH": "synth", "SYNTH_CANONICALIZE": "synth",
    "FLOORPLAN": "floorplan", "MACRO_PLACE": "floorplan", "TAPCELL": "floorplan", "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "place", "IO_PLACEMENT": "place", "GLOBAL_PLACE": "place", "RESIZE": "place",
    "DETAIL_PLACE": "place", "REPAIR_TIMING_POST_PLACE": "place",
    "CTS": "cts", "GLOBAL_ROUTE": "grt", "DETAIL_ROUTE": "route", "FILLCELL": "route",
    "DENSITY_FILL": "finish", "FINAL_REPORT": "finish",
}
HOOK_STAGES = {
    "FOOTPRINT_TCL": "floorplan", "MAKE_TRACKS": "floorplan", "FASTROUTE_TCL": "floorplan", "PDN_TCL": "floorplan",
    "TAPCELL_TCL": "floorplan", "MACRO_PLACEMENT_TCL": "floorplan", "IO_CONSTRAINTS": "floorplan",
}


class Stage:
    def __init__(self, level, variant, name):
        self.level, self.variant, self.name = level, variant, name
        self.results = os.path.join(FLOW, "results", PLATFORM, level, variant)
        self.logs = os.path.join(FLOW, "logs", PLATFORM, level, variant)
        self.stamp = os.path.join(self.results, "stamps", name)

    def __str__(self):
        return f"{self.level} {self.name}" + ("" if self.variant in ("base", "eco") else f" ({self.variant})")

    def outputs(self):
        words = OUTPUTS[self.name]
        if self.name == "kit-eco" and self.level == "acq_channel":
            words += " " + OUTPUTS["views"]
        files = []
        for word in words.format(level=self.level).split():
            optional = word.endswith("?")
            word = word.rstrip("?")
            if word.startswith("logs/"):
                path = os.path.join(self.logs, word[5:])
            else:
                path = os.path.join(self.results, word)
            files.append((path, optional))
        return files


def sequence(level, variant, name):
    """The stages that share a results folder with the named one, in flow order."""
    if name == "kit-eco":
        return [Stage(level, "eco", "kit-eco")]
    if name == "fix":
        return [Stage(level, "fix", "fix")]
    if name not in STAGES[level]:
        sys.exit(f"stamp: {level} has no stage {name}")
    return [Stage(level, variant, stage) for stage in STAGES[level]]


def predecessors(stage):
    if stage.name == "fix":
        return [Stage("acq_engine", "eco", "kit-eco")]
    if stage.name == "kit-eco":
        if stage.level == "acq_channel":
            return [Stage("acq_channel", "base", "views")]
        return [Stage("acq_engine", "base", "eco"), Stage("acq_channel", "eco", "kit-eco")]
    names = [item.name for item in sequence(stage.level, stage.variant, stage.name)]
    index = names.index(stage.name)
    if index > 0:
        return [Stage(stage.level, stage.variant, names[index - 1])]
    if stage.level == "acq_engine":
        return [Stage("acq_channel", stage.variant, "views")]
    return []


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        # Comment lines of a makefile change no setting, so they are left out, unless one goes on to the next line
        if path.endswith(".mk"):
            kept = [line for line in handle.read().splitlines()
                    if line.strip() and not (line.lstrip().startswith(b"#") and not line.endswith(b"\\"))]
            digest.update(b"\n".join(kept))
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def hooks(level):
    """Project scripts that the level's configuration names, by stage."""
    found = {}
    for config in ("flow/common.mk", f"flow/{level}/config.mk"):
        with open(os.path.join(ROOT, config)) as handle:
            text = handle.read().replace("\\\n", " ")
        for variable, value in re.findall(r"^\s*export\s+(\w+)\s*[:?+]?=(.*)$", text, re.M):
            step = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", variable)
            # A script named by a variable not known here is taken as a synthesis input, so that it rebuilds everything
            stage = STEP_STAGES.get(step.group(1)) if step else HOOK_STAGES.get(variable)
            for script in re.findall(r"\$\(ACQ_FLOW\)/([\w./-]+)", value):
                found.setdefault(stage or "synth", []).append(os.path.normpath(os.path.join("flow", script)))
    return found


def sourced(path):
    """Files that a Tcl script or an SDC file sources, by repository path or absolute path."""
    full = path if os.path.isabs(path) else os.path.join(ROOT, path)
    if not path.endswith((".tcl", ".sdc")) or not os.path.isfile(full):
        return []
    with open(full, errors="replace") as handle:
        text = handle.read()
    names = [os.path.normpath(os.path.join("flow", name))
             for name in re.findall(r"\$::env\(ACQ_FLOW\)/([\w./-]+\.tcl)", text)]
    names += re.findall(r"^\s*source\s+(/[\w./-]+)", text, re.M)
    return names


# post_cts.tcl sources the structure's scripts only where a clk_axi port exists, which the partition has not,
# and the SRAM clock and clock input buffer scripts only where it has not
NOT_SOURCED = {
    "acq_channel": {("flow/scripts/post_cts.tcl", "flow/scripts/clock_balance.tcl"),
                    ("flow/scripts/post_cts.tcl", "flow/scripts/clock_structure_balance.tcl")},
    "acq_engine": {("flow/scripts/post_cts.tcl", "flow/scripts/sram_clock.tcl"),
                   ("flow/scripts/post_cts.tcl", "flow/scripts/clock_input_buffer.tcl")},
}


def inputs(stage):
    patterns = ["flow/common.mk", f"flow/{stage.level}/config.mk"]
    patterns += [pattern.format(level=stage.level) for pattern in INPUTS.get(stage.name, [])]
    patterns += LEVEL_INPUTS.get((stage.level, stage.name), [])
    patterns += hooks(stage.level).get(stage.name, [])
    paths = set()
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern), recursive=True))
        paths.update(os.path.relpath(match, ROOT) for match in matches
                     if os.path.isfile(match) and "__pycache__" not in match)
        if not matches:
            paths.add(pattern)
    if stage.level == "acq_engine" and stage.name == "synth":
        paths.discard("rtl/acq_channel.sv")
    queue = list(paths)
    while queue:
        parent = queue.pop()
        for name in sourced(parent):
            if name not in paths and (parent, name) not in NOT_SOURCED[stage.level]:
                paths.add(name)
                queue.append(name)
    return sorted(paths)


class Stamps:
    def __init__(self, values, overrides):
        self.values = values
        self.overrides = " ".join(sorted(overrides.split()))
        self.keys = {}
        self.walks = {}

    def lines(self, stage):
        result = [f"stage {stage.name}"]
        for path in inputs(stage):
            full = path if os.path.isabs(path) else os.path.join(ROOT, path)
            result.append(f"input {path} {file_hash(full) if os.path.isfile(full) else 'missing'}")
        for value in self.values.get(stage.name, []):
            result.append(f"value {value}")
        if stage.name == "synth" and self.overrides:
            result.append(f"value {self.overrides}")
        for before in predecessors(stage):
            result.append(f"after {before.level}/{before.variant}/{before.name} {self.key(before)}")
        return result

    def key(self, stage):
        name = str(stage.stamp)
        if name not in self.keys:
            self.keys[name] = hashlib.sha256("\n".join(self.lines(stage)).encode()).hexdigest()
        return self.keys[name]

    def stored(self, stage):
        try:
            with open(stage.stamp) as handle:
                return handle.read().splitlines()
        except OSError:
            return []

    def verdict(self, stage):
        """Why the stage must run, or '' when its stamp and outputs are in place."""
        stored = self.stored(stage)
        if not stored:
            return "no stamp"
        if stored[0] != f"key {self.key(stage)}":
            old = set(stored[1:])
            changed = [line.split()[1] for line in self.lines(stage) if line not in old]
            return "changed: " + (" ".join(changed) if changed else "stamp format")
        missing = [os.path.basename(path) for path, optional in stage.outputs()
                   if not optional and not os.path.exists(path)]
        if missing:
            return "missing output: " + " ".join(missing)
        for before in predecessors(stage):
            if before.level != stage.level or before.variant != stage.variant:
                if not self.current(before):
                    return f"{before} is not up to date"
        return ""

    def walk(self, stage):
        """The stages of the folder in order, the index of the first that must run and why, and the index of
        the first whose own stamp fails."""
        stages = sequence(stage.level, stage.variant, stage.name)
        name = str(stages[0].stamp)
        if name not in self.walks:
            first, reason = len(stages), ""
            for index, item in enumerate(stages):
                reason = self.verdict(item)
                if reason:
                    first = index
                    break
            stale = first
            if first < len(stages) and stages[first].name in IN_PLACE:
                first -= 1
                reason = f"{stages[stale].name} rewrites its databases, {stages[stale].name} {reason}"
            self.walks[name] = (stages, first, reason, stale)
        return self.walks[name]

    def current(self, stage):
        stages, first, _, _ = self.walk(stage)
        return [item.name for item in stages].index(stage.name) < first


def touch(stages, first):
    """Dates the outputs of the current stages in flow order, and those of the later stages far back."""
    current = [path for stage in stages[:first] for path, _ in stage.outputs() if os.path.exists(path)]
    start = time.time_ns() - len(current) * 1000000
    for index, path in enumerate(current):
        moment = start + index * 1000000
        os.utime(path, ns=(moment, moment), follow_symlinks=False)
    for stage in stages[first:]:
        for path, _ in stage.outputs():
            if os.path.exists(path):
                os.utime(path, (OLD_TIME, OLD_TIME), follow_symlinks=False)


def write(stamps, stage):
    os.makedirs(os.path.dirname(stage.stamp), exist_ok=True)
    partial = stage.stamp + ".partial"
    with open(partial, "w") as handle:
        handle.write(f"key {stamps.key(stage)}\n")
        handle.write("\n".join(stamps.lines(stage)) + "\n")
    os.replace(partial, stage.stamp)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["current", "drop", "write", "adopt", "status"])
    parser.add_argument("level", choices=["acq_channel", "acq_engine"])
    parser.add_argument("stage", nargs="?", default="synth")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--value", action="append", default=[], metavar="STAGE=TEXT",
                        help="a setting of the stage from make, hashed with its files")
    parser.add_argument("--overrides", default="", help="make's command-line variables, hashed with synthesis")
    parser.add_argument("--dry-run", action="store_true", help="check and date, but write or drop no stamp")
    args = parser.parse_args()

    values = {}
    for item in args.value:
        name, _, text = item.partition("=")
        values.setdefault(name, []).append(" ".join(text.split()))
    stamps = Stamps(values, args.overrides)
    stages, first, reason, stale = stamps.walk(Stage(args.level, args.variant, args.stage))
    names = [item.name for item in stages]
    if args.stage not in names:
        sys.exit(f"stamp: {args.level} has no stage {args.stage}")
    index = names.index(args.stage)
    stage = stages[index]

    if args.action == "status":
        for position, item in enumerate(stages):
            state = "up to date" if position < first else (reason if position == first else "follows")
            print(f"{item}: {state}")
        return 0

    # Results from before the stamps are neither trusted nor overwritten unasked
    if args.action == "current" and not os.path.isdir(os.path.dirname(stage.stamp)):
        built = [path for item in stages for path, optional in item.outputs() if os.path.exists(path)]
        if built:
            print(f"stamp: {os.path.relpath(stage.results, ROOT)} holds results but no stamps. Run make adopt-stamps "
                  "if they were built from this checkout, or remove the folder to build it again.")
            return 2

    if args.action == "current":
        touch(stages, first)
        if index < first:
            print(f"{stage}: up to date")
            return 0
        print(f"{stage}: runs, " + (reason if index == first else f"after {stages[first].name}"))
        return RUNS

    if args.action == "drop":
        if args.dry_run:
            return 0
        for item in stages[index:]:
            if os.path.exists(item.stamp):
                os.remove(item.stamp)
        return 0

    if args.action == "write":
        if args.dry_run:
            return 0
        if stale < index:
            sys.exit(f"stamp: {stage} can't be stamped, {stages[stale]} is not up to date ({reason})")
        missing = [path for path, optional in stage.outputs() if not optional and not os.path.exists(path)]
        if missing:
            sys.exit(f"stamp: {stage} did not write {' '.join(missing)}")
        for before in predecessors(stage):
            if (before.level, before.variant) != (stage.level, stage.variant) and not stamps.current(before):
                sys.exit(f"stamp: {stage} can't be stamped, {before} is not up to date")
        write(stamps, stage)
        return 0

    # Stamps for results that were built before stamps existed, taken on trust from the one who adopts them.
    # A stamp that is there already is kept, and one that differs stops it.
    for item in stages[:index + 1]:
        missing = [path for path, optional in item.outputs() if not optional and not os.path.exists(path)]
        if missing:
            print(f"{item}: not adopted, no {' '.join(os.path.basename(path) for path in missing)}")
            break
        if stamps.stored(item):
            verdict = stamps.verdict(item)
            print(f"{item}: " + (f"not adopted, its stamp differs ({verdict})" if verdict else "stamped already"))
            if verdict:
                break
            continue
        write(stamps, item)
        print(f"{item}: adopted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
