#!/usr/bin/env python3
"""A layout that the stricter antenna check must fail: bad_input.py OUT.gds

One RM_IHPSG13_1P_1024x16_c2_bm_bist SRAM from the kit, with a Metal2 wire of 300 x 0.26 um drawn from its
A_ADDR[5] pin and nothing else on the net: no driver and no diode. The pin's gate area is 0.20085 um2 in the
SRAM's LEF, so the wire alone gives the gate a ratio near 390, over the 220 that may stand. Run:
  python3 tests/antenna_strict/bad_input.py OUT/bad.gds && bash tests/antenna_strict/run.sh OUT/bad.gds bad OUT
which must end in ANTENNA-FAIL."""
import os
import re
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
METAL2 = (10, 0)
WIRE_LENGTH = 300.0


def pin_box(lef):
    """The first Metal2 rectangle of A_ADDR[5] in the SRAM's LEF"""
    with open(lef) as handle:
        text = handle.read()
    match = re.search(r"PIN A_ADDR\[5\].*?LAYER Metal2 ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
    if not match:
        sys.exit(f"no Metal2 rectangle of A_ADDR[5] in {lef}")
    return tuple(float(value) for value in match.groups())


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bad_input.py OUT.gds")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    source = os.path.join(kit, "gds", SRAM + ".gds")
    layout = db.Layout()
    layout.read(source)
    sram = layout.cell(SRAM)
    if sram is None:
        sys.exit(f"no cell {SRAM} in {source}")
    top = layout.create_cell("bad")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(0, 0)))
    x0, y0, x1, y1 = pin_box(os.path.join(kit, "lef", SRAM + ".lef"))
    print(f"bad input: Metal2 wire from A_ADDR[5] at {x0} {y0} {x1} {y1}, {WIRE_LENGTH} um long")
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x0, y0 - WIRE_LENGTH, x1, y1))
    layout.write(sys.argv[1])


main()
