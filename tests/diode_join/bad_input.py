"""Two small routed databases for tests/diode_join/check.py: one it must fail, one it must pass.

openroad -python -no_splash -exit tests/diode_join/bad_input.py, with DIODE_JOIN_BAD_DIR the folder to write
bad.odb and good.odb into.

In both, an input port's Metal3 wire runs to a buffer's input and joins it through Metal2. In bad.odb the net's
diode joins the buffer only through a Metal5 jog from above it, as a diode that the router joins high: the check
must flag the buffer. In good.odb the diode joins the buffer's Metal2 point.
"""
import os
import sys

import odb

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
out = os.environ.get("DIODE_JOIN_BAD_DIR")
if not out:
    print("DIODE-JOIN-BAD ERROR set DIODE_JOIN_BAD_DIR")
    sys.exit(1)
os.makedirs(out, exist_ok=True)
lef = os.path.join(flow_home, "platforms/ihp-sg13g2/lef")


def build(name, high):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(lef, "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(lef, "sg13g2_stdcell.lef"))
    tech = db.getTech()
    units = tech.getDbUnitsPerMicron()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "diode_join_bad")
    block.setDieArea(odb.Rect(0, 0, 200 * units, 100 * units))
    layers = {tech.findLayer(f"Metal{i}").getRoutingLevel(): tech.findLayer(f"Metal{i}") for i in range(1, 6)}
    vias = {}
    for via in tech.getVias():
        bottom, top = via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()
        if top == bottom + 1 and bottom >= 1 and bottom not in vias:
            vias[bottom] = via

    net = odb.dbNet.create(block, "in")
    port = odb.dbBTerm.create(net, "in")
    port.setIoType("INPUT")
    bpin = odb.dbBPin.create(port)
    odb.dbBox.create(bpin, layers[3], 0, 20 * units, units // 2, 20 * units + units // 2)
    bpin.setPlacementStatus("FIRM")

    def place(master_name, inst_name, x, y):
        inst = odb.dbInst.create(block, db.findMaster(master_name), inst_name)
        inst.setLocation(x * units, y * units)
        inst.setPlacementStatus("PLACED")
        iterm = inst.findITerm("A")
        iterm.connect(net)
        _, box = iterm.getGeometries()[0]
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    gx, gy = place("sg13g2_buf_1", "gate", 50, 20)
    dx, dy = place("sg13g2_antennanp", "diode", 80, 20)
    # wire centre lines on the port's row
    py = 20 * units + units // 4

    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layers[3], "ROUTED")
    encoder.addPoint(units // 4, py)
    encoder.addPoint(gx, py)
    top_of_gate = encoder.addPoint(gx, gy)
    metal2_at_gate = encoder.addTechVia(vias[2])
    encoder.addTechVia(vias[1])
    if high:
        encoder.newPath(top_of_gate, "ROUTED")
        encoder.addTechVia(vias[3])
        encoder.addTechVia(vias[4])
        encoder.addPoint(dx, gy)
        encoder.addPoint(dx, dy)
        encoder.addTechVia(vias[4])
        encoder.addTechVia(vias[3])
        encoder.addTechVia(vias[2])
        encoder.addTechVia(vias[1])
    else:
        encoder.newPath(metal2_at_gate, "ROUTED")
        encoder.addPoint(dx, gy)
        encoder.addPoint(dx, dy)
        encoder.addTechVia(vias[1])
    encoder.end()
    odb.write_db(db, os.path.join(out, name))


build("bad.odb", True)
build("good.odb", False)
print(f"DIODE-JOIN-BAD wrote {out}/bad.odb and {out}/good.odb")
