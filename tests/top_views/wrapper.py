#!/usr/bin/env python3
"""A netlist of one instance of a level whose ports are the level's own: wrapper.py FINAL_V LEVEL WRAPPER_V."""

import re
import sys
from pathlib import Path

source, level, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
text = source.read_text()
found = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not found:
    sys.exit(f"{source}: no module {level}")
order = [name.strip() for name in found.group(1).split(",")]
declared = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", found.group(2), re.M):
    for name in names.split(","):
        declared[name.strip()] = (direction, (width or "").strip())
missing = [name for name in order if name not in declared]
if missing or not order:
    sys.exit(f"{source}: ports without a declaration: {' '.join(missing) or 'no ports'}")

lines = [f"module {level}_chip ({', '.join(order)});"]
lines += [f"  {declared[name][0]} {declared[name][1] + ' ' if declared[name][1] else ''}{name};" for name in order]
lines.append(f"  {level} u_block (" + ",\n    ".join(f".{name}({name})" for name in order) + ");")
lines.append("endmodule")
target.write_text("\n".join(lines) + "\n")
print(f"{len(order)} ports")
