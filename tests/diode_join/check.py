"""Metal at which each boundary diode joins the gate that it protects, on a routed database.

openroad -python -no_splash -exit tests/diode_join/check.py, with DIODE_JOIN_ODB the database and DIODE_JOIN_OUT
the report to write.

A diode counts in the antenna rule only from the metal that joins it to the gate: below that level the gate sees
the wire without the diode. The gates that the flow protects (specification, section *Antenna diodes at the
blocks' pins') are those on a wire from beyond the level:
- in a partition, each standard-cell input that an input port drives;
- at the top, each partition input, and each standard-cell input that a partition output drives;
- at either level, each SRAM input.
For each such gate the check finds the source of its wire (the input port, or the net's driver) and reads from
the routing the lowest metal at which the gate joins the source and the lowest at which it joins a diode of its
net. The gate is protected where the diode joins at or below the source's level, since the wire from beyond the
level reaches the gate only from there. A gate without a diode on its net, a diode joined higher, a protected net
without routing, or a database that this cannot read fails the check.
"""
import os
import sys

import odb

DIODE = "sg13g2_antennanp"


def fail(message):
    print(f"DIODE-JOIN ERROR {message}")
    sys.exit(1)


def pin_boxes_iterm(iterm):
    """(routing level, box) of an instance pin's shapes, in the design's coordinates"""
    boxes = []
    for layer, rect in iterm.getGeometries():
        if layer is not None and layer.getRoutingLevel() > 0:
            boxes.append((layer.getRoutingLevel(), rect))
    return boxes


def pin_boxes_bterm(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() == 0:
                continue
            boxes.append((layer.getRoutingLevel(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


class Graph:
    """Points of a net's routing as nodes, joined by segments and vias, each edge at the level of its metal"""

    def __init__(self):
        self.nodes = {}
        self.keys = []
        self.edges = []
        self.segments = []
        self.pins = {}
        self.shapes = []

    def node(self, level, x, y):
        key = (level, x, y)
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
            self.keys.append(key)
        return self.nodes[key]

    def edge(self, a, b, level):
        self.edges.append((level, a, b))

    def overlaps(self, widths):
        """Shapes of one level that touch are joined: each segment and each point as a box of the layer's width.
        The router writes a net as many paths that meet anywhere along each other, not only at their ends."""
        shapes = []
        for level, x, y in self.keys:
            half = widths[level] // 2
            shapes.append((level, x - half, y - half, x + half, y + half, self.nodes[(level, x, y)]))
        for level, a, b in self.segments:
            half = widths[level] // 2
            (_, xa, ya), (_, xb, yb) = self.keys[a], self.keys[b]
            shapes.append((level, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half, a))
        self.shapes = shapes
        shapes = sorted(shapes, key=lambda shape: (shape[0], shape[1]))
        for i, (level, x0, y0, x1, y1, node) in enumerate(shapes):
            for other in shapes[i + 1:]:
                if other[0] != level or other[1] > x1:
                    break
                if other[2] <= y1 and other[4] >= y0 and other[5] != node:
                    self.edge(node, other[5], level)


def gap(a, b):
    """Distance between two instances' outlines, in database units"""
    box_a, box_b = a.getBBox(), b.getBBox()
    dx = max(box_b.xMin() - box_a.xMax(), box_a.xMin() - box_b.xMax(), 0)
    dy = max(box_b.yMin() - box_a.yMax(), box_a.yMin() - box_b.yMax(), 0)
    return dx + dy


def pin_gap(iterm, diode):
    """Distance from a block pin's shapes to a diode's outline, in database units"""
    box = diode.getBBox()
    best = None
    for _, rect in iterm.getGeometries():
        dx = max(rect.xMin() - box.xMax(), box.xMin() - rect.xMax(), 0)
        dy = max(rect.yMin() - box.yMax(), box.yMin() - rect.yMax(), 0)
        best = dx + dy if best is None else min(best, dx + dy)
    return gap(iterm.getInst(), diode) if best is None else best


def via_levels(via):
    return via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()


def decode(net, graph):
    """The net's wire into graph, and the pins that the wire names, as {("i" or "b", pin id): node}"""
    wire = net.getWire()
    named = {}
    if wire is None:
        return named
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    level = 0
    last = None
    by_junction = {}
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            level = decoder.getLayer().getRoutingLevel()
            last = None
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            level = decoder.getLayer().getRoutingLevel()
            value = decoder.getJunctionValue()
            if value not in by_junction:
                fail(f"{net.getName()}: junction {value} names no earlier point")
            old_level, x, y = by_junction[value]
            last = graph.node(level, x, y)
            if old_level != level:
                graph.edge(graph.node(old_level, x, y), last, max(level, old_level))
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            here = graph.node(level, x, y)
            if last is not None and last != here:
                graph.edge(last, here, level)
                graph.segments.append((level, last, here))
            last = here
            by_junction[decoder.getJunctionId()] = (level, x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via_levels(via)
            if last is None:
                fail(f"{net.getName()}: via before any point")
            _, x, y = graph.keys[last]
            other = top if level == bottom else bottom
            if level not in (bottom, top):
                fail(f"{net.getName()}: via {via.getName()} does not touch level {level}")
            here = graph.node(other, x, y)
            graph.edge(last, here, top)
            level = other
            last = here
            by_junction[decoder.getJunctionId()] = (level, x, y)
        elif op == odb.dbWireDecoder.ITERM:
            if last is not None:
                named[("i", decoder.getITerm().getId())] = last
        elif op == odb.dbWireDecoder.BTERM:
            if last is not None:
                named[("b", decoder.getBTerm().getId())] = last
        elif op in (odb.dbWireDecoder.RECT, odb.dbWireDecoder.RULE):
            pass
        else:
            fail(f"{net.getName()}: wire opcode {op} not read")
        op = decoder.next()
    return named


def attach(graph, key, boxes, named):
    """A pin as a node of its own, joined to each routing shape that touches its shapes on their level"""
    pin = len(graph.nodes) + len(graph.pins)
    graph.pins[key] = pin
    if key in named:
        graph.edge(pin, named[key], 0)
    for level, x0, y0, x1, y1, node in graph.shapes:
        for box_level, rect in boxes:
            if box_level == level and rect.xMin() <= x1 and rect.xMax() >= x0 and rect.yMin() <= y1 \
                    and rect.yMax() >= y0:
                graph.edge(pin, node, level)
                break
    return pin


def join_levels(graph, count, pairs):
    """The lowest level at which each pair of nodes joins, or None: {(a, b): level}"""
    parent = list(range(count))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    joined = {}
    edges = sorted(graph.edges)
    index = 0
    while index < len(edges):
        level = edges[index][0]
        while index < len(edges) and edges[index][0] == level:
            ra, rb = find(edges[index][1]), find(edges[index][2])
            if ra != rb:
                parent[ra] = rb
            index += 1
        for pair in pairs:
            if pair not in joined and find(pair[0]) == find(pair[1]):
                joined[pair] = level
    return joined


def main():
    path = os.environ.get("DIODE_JOIN_ODB")
    out = os.environ.get("DIODE_JOIN_OUT")
    if not path or not out:
        fail("set DIODE_JOIN_ODB and DIODE_JOIN_OUT")
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"{path} could not be read")
    block = db.getChip().getBlock()
    widths = {layer.getRoutingLevel(): layer.getWidth() for layer in db.getTech().getLayers()
              if layer.getRoutingLevel() > 0}
    names = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers()
             if layer.getRoutingLevel() > 0}
    names[0] = "pin"
    top = any(inst.getMaster().getName() == "acq_channel" for inst in block.getInsts())

    def cell(inst):
        master = inst.getMaster()
        return not master.isBlock() and master.getName() != DIODE

    def signal_input(iterm):
        return iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL"

    units = block.getDbUnitsPerMicron()
    worst = 0
    rows = []
    count = {"gates": 0, "protected": 0, "higher": 0, "no_diode": 0, "unrouted": 0}
    histogram = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        iterms = list(net.getITerms())
        bterms = list(net.getBTerms())
        drivers = [i for i in iterms if i.isOutputSignal()]
        ports = [b for b in bterms if b.getIoType() == "INPUT"]
        if any(d.getInst().getMaster().getName().startswith("sg13g2_tie") for d in drivers):
            continue
        if any(i.getMTerm().getSigType() == "CLOCK" for i in iterms):
            continue
        gates = []
        for iterm in iterms:
            if not signal_input(iterm):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                if master.getName() == "acq_channel" or master.getName().startswith("RM_IHPSG13"):
                    gates.append(iterm)
            elif master.getName() != DIODE:
                from_port = ports and not top
                from_partition = any(d.getInst().getMaster().getName() == "acq_channel" for d in drivers)
                if from_port or from_partition:
                    gates.append(iterm)
        if not gates:
            continue
        if ports:
            source_key, source_boxes, source_name = ("b", ports[0].getId()), pin_boxes_bterm(ports[0]), \
                ports[0].getName()
        elif drivers:
            driver = drivers[0]
            source_key, source_boxes = ("i", driver.getId()), pin_boxes_iterm(driver)
            source_name = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        else:
            continue
        diodes = [i for i in iterms if i.getInst().getMaster().getName() == DIODE]
        graph = Graph()
        named = decode(net, graph)
        routed = bool(graph.nodes)
        graph.overlaps(widths)
        source = attach(graph, source_key, source_boxes, named)
        gate_nodes = [(g, attach(graph, ("i", g.getId()), pin_boxes_iterm(g), named)) for g in gates]
        diode_nodes = [attach(graph, ("i", d.getId()), pin_boxes_iterm(d), named) for d in diodes]
        total = len(graph.nodes) + len(graph.pins)
        pairs = [(source, node) for _, node in gate_nodes] + [(d, node) for d in diode_nodes for _, node in gate_nodes]
        joined = join_levels(graph, total, pairs)
        for gate, node in gate_nodes:
            count["gates"] += 1
            gate_name = f"{gate.getInst().getName()}/{gate.getMTerm().getName()}"
            source_level = joined.get((source, node))
            diode_level = min((joined[(d, node)] for d in diode_nodes if (d, node) in joined), default=None)
            if not routed or source_level is None:
                verdict = "unrouted"
            elif not diodes:
                verdict = "no_diode"
            elif diode_level is None or diode_level > source_level:
                verdict = "higher"
            else:
                verdict = "protected"
            count[verdict] += 1
            # the block's pin, not the block, for a diode beside a partition or SRAM pin
            distance = min((gap(gate.getInst(), d.getInst()) if not gate.getInst().getMaster().isBlock()
                            else pin_gap(gate, d) for d in diodes), default=None)
            if distance is not None:
                worst = max(worst, distance)
            key = names.get(diode_level, "none")
            histogram[key] = histogram.get(key, 0) + 1
            rows.append(f"{verdict:9} {net.getName()} gate {gate_name} source {source_name} "
                        f"joins source at {names.get(source_level, 'none')} diode at "
                        f"{names.get(diode_level, 'none')}, nearest diode "
                        f"{'none' if distance is None else f'{distance / units:.1f} um'}")
    if not count["gates"]:
        fail("no protected gate found")
    failed = count["higher"] + count["no_diode"] + count["unrouted"]
    verdict = "FAIL" if failed else "PASS"
    summary = (f"DIODE-JOIN {verdict} level={'top' if top else 'partition'} gates={count['gates']} "
               f"protected={count['protected']} higher={count['higher']} no_diode={count['no_diode']} "
               f"unrouted={count['unrouted']} worst_distance_um={worst / units:.1f} diode_levels="
               + ",".join(f"{k}:{v}" for k, v in sorted(histogram.items())))
    with open(out, "w") as file:
        file.write(f"# Diode join on {path} (tests/diode_join/check.py)\n")
        for row in sorted(rows, key=lambda r: (r.startswith("protected"), r)):
            file.write(row + "\n")
        file.write(summary + "\n")
    for row in rows:
        if not row.startswith("protected"):
            print(row)
    print(summary)
    sys.exit(1 if failed else 0)


main()
