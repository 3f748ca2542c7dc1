#!/usr/bin/env python3
"""Stand-alone SDC of a routed level for chip integration, one file a mode, each read back in sta."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "ihp-sg13g2"
CORNERS = ["slow", "typ", "fast"]
TIMEOUT = 1800

# Left in a generated file, any of these would tie it to the project's flow
FORBIDDEN = [r"^\s*source\b", r"::", r"\$env\b", r"\bat_mean_arrival\b", r"\bmean_clock_arrival\b",
             r"\binfo\s+exists\b", r"\{\*\}", r"\bclock_tree_built\b"]

RESOLVE = """\
define_corners {corners}
{liberty}
read_db {odb}
source {root}/tests/scaled_rc/plain_names.tcl
{spef}
set ::clock_tree_built 1
source {sdc}
foreach name {{{names}}} {{
  set words [set ::$name]
  set pin [expr {{[llength $words] > 2 ? [get_full_name [lindex $words 3]] : ""}}]
  puts "REFERENCE $name [lindex $words 1] $pin"
}}
"""

CHECK = """\
define_corners {corners}
{liberty}
read_verilog {netlist}
link_design {level}
puts SDC-BEGIN
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "SDC-ERROR $message"
  exit 1
}}
puts SDC-END
foreach name {{{clocks}}} {{
  set clock [get_clocks -quiet $name]
  if {{$clock eq ""}} {{
    puts "SDC-ERROR clock $name is missing"
  }} elseif {{[llength [get_property $clock sources]] == 0}} {{
    puts "SDC-ERROR clock $name has no source"
  }}
}}
puts "SDC-CLOCKS [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
"""


def fail(message):
    print(f"standalone_sdc: {message}")
    sys.exit(1)


def libraries(level, variant, channel_variant=None):
    """The level's Liberty files by corner, as the flow reads them. The top reads the partition's views of its own
    variant unless channel_variant names another, as for the fix, whose top sits on the partition's ECO views."""
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"FLOW_VARIANT={variant}"]
    if channel_variant:
        command.append("CHANNEL_RESULTS=" + os.path.join(ROOT, "build", "flow", "results", PLATFORM, "acq_channel",
                                                         channel_variant))
    command += [f"print-{corner.upper()}_LIB_FILES" for corner in CORNERS]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    found = {}
    for line in result.stdout.splitlines():
        name, _, files = line.partition(":")
        corner = name.replace("_LIB_FILES", "").lower()
        if corner in CORNERS:
            found[corner] = files.split()
    for corner in CORNERS:
        if not found.get(corner):
            fail(f"no {corner} Liberty files from the flow for {level}: {result.stderr.strip()}")
        for path in found[corner]:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
    return found


def liberty_lines(libs):
    return "\n".join(f"read_liberty -corner {corner} {path}" for corner in CORNERS for path in libs[corner])


def run_tool(tool, script, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    command = [tool, "-no_splash", "-exit", handle.name]
    if tool == "openroad":
        command[1:1] = ["-no_init", "-threads", "2"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{tool} took more than {TIMEOUT} s, see {log}")
    finally:
        os.unlink(handle.name)
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def resolve(level, sdc, text, libs, results, spef_dir, log):
    """The words that each at_mean_arrival variable of the SDC stands for on the routed level."""
    names = re.findall(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]", text, re.M)
    if not names:
        return {}
    spef_lines = []
    for corner in CORNERS:
        files = glob.glob(os.path.join(spef_dir, f"{corner}_*.spef"))
        if len(files) != 1:
            fail(f"{spef_dir} holds {len(files)} {corner} SPEF files, 1 expected")
        spef_lines.append(f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {files[0]}] 1]")
        spef_lines.append(f"read_spef -corner {corner} {files[0]}")
        spef_lines.append("sta::set_path_divider /")
    odb = os.path.join(results, "6_final.odb")
    if not os.path.isfile(odb):
        fail(f"{odb} is missing")
    script = RESOLVE.format(corners=" ".join(CORNERS), liberty=liberty_lines(libs), odb=odb, root=ROOT,
                            spef="\n".join(spef_lines), sdc=os.path.join(ROOT, sdc), names=" ".join(names))
    code, lines = run_tool("openroad", script, log)
    found = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["REFERENCE"] and len(words) in (3, 4):
            clock_words = f"-clock {words[2]}"
            if len(words) == 4:
                clock_words += f" -reference_pin [get_pins {{{words[3]}}}]"
            found[words[1]] = clock_words
    missing = [name for name in names if name not in found]
    if code != 0 or missing:
        fail(f"clock references of {sdc} not resolved ({' '.join(missing) or 'exit ' + str(code)}), see {log}")
    return found


def transform(sdc, text, references, variant):
    """The project's SDC with its clock references written out and the flow's own lines removed."""
    lines = [f"# Generated by constraints/standalone_sdc.py from {sdc} on the routed {variant} database; do not edit"]
    if references:
        lines.append("# Port delays count from the clock at the -reference_pin register, the one nearest the mean "
                     "arrival at every corner")
    text = re.sub(r"^if \{\[info exists ::clock_tree_built\][^\n]*\{\n(.*?)\n\}\n",
                  lambda match: "\n".join(line.strip() for line in match.group(1).splitlines()) + "\n",
                  text, flags=re.M | re.S)
    for line in text.splitlines():
        if re.match(r"\s*source\s", line) or re.match(r"\s*set\s+\w+\s+\[at_mean_arrival\s", line):
            continue
        for name, words in references.items():
            line = line.replace(f"{{*}}${name}", words)
        lines.append(line)
    result = "\n".join(lines).rstrip() + "\n"
    for pattern in FORBIDDEN:
        for number, line in enumerate(result.splitlines(), 1):
            if re.search(pattern, line) and not line.startswith("#"):
                fail(f"{sdc} line {number} of the output still depends on the flow: {line.strip()}")
    return result


def check(level, path, clocks, libs, netlist, log):
    """Reads the SDC in sta on the netlist; every command must pass and every clock be there."""
    script = CHECK.format(corners=" ".join(CORNERS), liberty=liberty_lines(libs), netlist=netlist, level=level,
                          sdc=os.path.abspath(path), clocks=" ".join(clocks))
    code, lines = run_tool("sta", script, log)
    problems = [line for line in lines if line.startswith("SDC-ERROR")]
    if "SDC-BEGIN" in lines and "SDC-END" in lines:
        inside = lines[lines.index("SDC-BEGIN") + 1:lines.index("SDC-END")]
        problems += [line for line in inside if re.search(r"\b(warning|error)\b", line, re.I)]
    else:
        problems.append("sta did not finish reading it")
    if code != 0 or problems or not any(line.startswith("SDC-CLOCKS") for line in lines):
        print(f"FAIL  {path}: {'; '.join(problems) or 'sta exit ' + str(code)}, see {log}")
        return False
    print(f"PASS  {path}: clocks {' '.join(clocks)}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["acq_channel", "acq_engine"])
    parser.add_argument("--variant", default="base", help="the flow variant of the routed database")
    parser.add_argument("--spef-dir", help="the sign-off run's parasitics, one SPEF a corner")
    parser.add_argument("--out", required=True, help="folder of the written SDC files")
    parser.add_argument("--logs", help="folder of the tool logs, by default the output folder")
    parser.add_argument("--check", metavar="SDC", help="only read this SDC back, against the clocks of --mode")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--channel-variant", help="the partition's flow variant under the top, by default --variant")
    args = parser.parse_args()

    results = os.path.join(ROOT, "build", "flow", "results", PLATFORM, args.level, args.variant)
    netlist = os.path.join(results, "6_final.v")
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
    if args.channel_variant and args.level != "acq_engine":
        fail("--channel-variant is for the top, acq_engine")
    libs = libraries(args.level, args.variant, args.channel_variant)
    logs = args.logs or args.out
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(logs, exist_ok=True)

    if args.check:
        with open(os.path.join(ROOT, f"constraints/{args.level}_{args.mode}.sdc")) as handle:
            clocks = re.findall(r"create_clock\s+-name\s+(\S+)", handle.read())
        log = os.path.join(logs, os.path.basename(args.check) + ".check.log")
        return 0 if check(args.level, args.check, clocks, libs, netlist, log) else 1

    if not args.spef_dir:
        fail("--spef-dir is needed to resolve the clock references")
    sources = sorted(path for path in glob.glob(os.path.join(ROOT, f"constraints/{args.level}_*.sdc"))
                     if not path.endswith("_flow.sdc"))
    if not sources:
        fail(f"no mode SDC for {args.level} in constraints/")
    passed = True
    for source in sources:
        sdc = os.path.relpath(source, ROOT)
        mode = os.path.basename(source)[len(args.level) + 1:-len(".sdc")]
        with open(source) as handle:
            text = handle.read()
        clocks = re.findall(r"create_clock\s+-name\s+(\S+)", text)
        target = os.path.join(args.out, f"{args.level}_{mode}.sdc")
        log = os.path.join(logs, f"{args.level}_{mode}")
        references = resolve(args.level, sdc, text, libs, results, args.spef_dir, log + ".resolve.log")
        with open(target, "w") as handle:
            handle.write(transform(sdc, text, references, args.variant))
        passed = check(args.level, target, clocks, libs, netlist, log + ".check.log") and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
