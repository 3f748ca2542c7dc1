#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds, cut where the routed design already has the signal.

cone.py cone --fix FLAT_FIX.v --routed ROUTED.v --out DIR
    writes DIR/cone.v (the cones as one module), DIR/registers.tsv and DIR/ports.tsv
cone.py cells --mapped MAPPED.v --out DIR
    writes DIR/cells.tsv, one mapped cell a line, for the metal-only ECO
"""

import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_s?df")
TIE = {"sg13g2_tielo": "1'b0", "sg13g2_tiehi": "1'b1"}
TIE_PIN = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
GENERATED = re.compile(r"(^|/)(_\d+_|net\d+|place\d+|rebuffer\d+|split\d+|fanout\d+|hold\d+|input\d+|output\d+)$")
REGISTER_DATA = ("D",)
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENT})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b(.*)$", re.S)


class ConeError(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def bits(expression):
    """Single-bit net names of a connection, most significant first; constants as 1'b0 and 1'b1."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts, depth, current = [], 0, ""
        for char in inner:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [bit for part in parts for bit in bits(part)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width = int(constant[1])
        value = int(constant[3].replace("_", ""), 2 if constant[2] == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    if expression.startswith("\\"):
        return [plain(expression)]
    ranged = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        high, low = int(ranged[2]), int(ranged[3])
        step = -1 if high >= low else 1
        return [f"{ranged[1]}[{index}]" for index in range(high, low + step, step)]
    return [expression.replace(" ", "")]


def read_netlist(path):
    """Ports, cells (name: type, {pin: net}) and aliases of a flat structural netlist of one module."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports, widths, cells, aliases = {}, {}, {}, []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, rest = declaration[1], declaration[2]
            ranged = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
            names = ranged[3] if ranged else rest
            for name in re.findall(IDENT, names):
                name = plain(name)
                if ranged:
                    high, low = int(ranged[1]), int(ranged[2])
                    members = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    members = [name]
                widths[name] = members
                if kind != "wire":
                    for member in members:
                        ports[member] = kind
            continue
        assign = ASSIGN.match(statement)
        if assign:
            left, right = bits(assign[1]), bits(assign[2])
            if len(left) != len(right):
                raise ConeError(f"{path}: assignment of {len(right)} bits to {len(left)}: {statement[:80]}")
            aliases.extend(zip(left, right))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ConeError(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin, net in CONNECTION.findall(instance[3]):
            connected = bits(net)
            if len(connected) == 1:
                pins[plain(pin)] = connected[0]
            else:
                for index, bit in enumerate(reversed(connected)):
                    pins[f"{plain(pin)}[{index}]"] = bit
        cells[plain(instance[2])] = (plain(instance[1]), pins)
    return ports, cells, aliases


def output_pins(cell_type):
    if REGISTER.match(cell_type):
        return {"Q", "Q_N"}
    if cell_type in TIE_PIN:
        return {TIE_PIN[cell_type]}
    return {"X", "Y", "Q", "Z", "L_LO", "L_HI"}


def cone(arguments):
    ports, cells, aliases = read_netlist(arguments.fix)
    _, routed_cells, routed_aliases = read_netlist(arguments.routed)
    routed_nets = {net for _, pins in routed_cells.values() for net in pins.values()}
    routed_nets |= {net for pair in routed_aliases for net in pair}

    # One name for each aliased net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a != b:
            parent[a] = b
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in output_pins(cell_type):
                drivers[find(net)] = (name, pin)
    members = {}
    for net in set(parent) | {net for pair in aliases for net in pair}:
        members.setdefault(find(net), set()).add(net)

    def names_of(net):
        return members.get(find(net), {net})

    registers = {name for name, (cell_type, _) in cells.items() if REGISTER.match(cell_type)}
    new_registers = sorted(name for name in registers if name not in routed_cells)
    if not new_registers:
        raise ConeError("the change adds no register")

    # Cones, cut at registers, ports, ties and nets that the routed design has under the same RTL name
    cone_cells, inputs, constants = set(), {}, {}
    stack = [(cells[name][1][pin], name) for name in new_registers for pin in REGISTER_DATA if pin in cells[name][1]]
    seen = set()
    register_inputs = {name: set() for name in new_registers}
    while stack:
        net, owner = stack.pop()
        net = find(net)
        if net.startswith("1'b"):
            continue
        if (net, owner) in seen:
            continue
        seen.add((net, owner))
        driver = drivers.get(net)
        kept = sorted(name for name in names_of(net) if name in routed_nets and not GENERATED.search(name))
        if driver is None:
            if any(name in ports for name in names_of(net)):
                inputs[net] = ("port", sorted(n for n in names_of(net) if n in ports)[0])
                register_inputs[owner].add(net)
                continue
            raise ConeError(f"net {net} has no driver")
        name, pin = driver
        cell_type, pins = cells[name]
        if cell_type in TIE:
            constants[net] = TIE[cell_type]
        elif name in registers:
            inputs[net] = ("register", f"{name}/{pin}") if name in routed_cells else ("new", f"{name}/{pin}")
            register_inputs[owner].add(net)
        elif kept:
            inputs[net] = ("net", kept[0])
            register_inputs[owner].add(net)
        else:
            cone_cells.add(name)
            stack.extend((net, owner) for input_pin, net in pins.items() if input_pin not in output_pins(cell_type))

    # Ports whose driver is new
    changed_ports = []
    for port, kind in sorted(ports.items()):
        if kind != "output":
            continue
        driver = drivers.get(find(port))
        if driver and driver[0] in new_registers:
            changed_ports.append((port, f"{driver[0]}/{driver[1]}"))

    # The cones as one module: inputs are the cut nets, outputs the new registers' data nets
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    identifiers = {}

    def identifier(net):
        if net.startswith("1'b"):
            return net
        net = find(net)
        if net in constants:
            return constants[net]
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    data_nets = {name: cells[name][1]["D"] for name in new_registers}
    input_ids = sorted({identifier(net) for net in inputs})
    lines = [f"module fix_cone ({', '.join(input_ids + [f'd{index}' for index in range(len(new_registers))])});"]
    lines += [f"  input {name};" for name in input_ids]
    lines += [f"  output d{index};" for index in range(len(new_registers))]
    body = []
    for name in sorted(cone_cells):
        cell_type, pins = cells[name]
        connections = ", ".join(f".{pin}({identifier(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {cell_type} c{len(body)} ({connections});")
    for index, name in enumerate(new_registers):
        body.append(f"  assign d{index} = {identifier(data_nets[name])};")
    internal = sorted(set(identifiers.values()) - set(input_ids), key=lambda name: int(name[1:]))
    lines += [f"  wire {name};" for name in internal] + body + ["endmodule"]
    (out / "cone.v").write_text("\n".join(lines) + "\n")

    # A reset is taken in the routed design from an existing register on the same reset net, because the flow
    # buffers and renames reset nets. The ECO picks the nearest one whose reset net has room for a load.
    resets = {}
    for name in registers:
        if name in routed_cells and "RESET_B" in cells[name][1]:
            resets.setdefault(find(cells[name][1]["RESET_B"]), []).append(name)

    with open(out / "registers.tsv", "w") as table:
        table.write("output\tregister\ttype\tclock\treset\treset_peers\tinputs\n")
        for index, name in enumerate(new_registers):
            cell_type, pins = cells[name]
            reset = pins.get("RESET_B", "1'b1")
            peer = "-"
            driver = drivers.get(find(reset))
            if reset.startswith("1'b"):
                pass
            elif driver and cells[driver[0]][0] in TIE:
                reset = TIE[cells[driver[0]][0]]
            elif resets.get(find(reset)):
                peer = " ".join(sorted(resets[find(reset)]))
            else:
                raise ConeError(f"no routed register shares the reset {reset} of {name}")
            sources = " ".join(sorted(identifier(net) for net in register_inputs[name]))
            table.write(f"d{index}\t{name}\t{cell_type}\t{pins.get('CLK', '')}\t{reset}\t{peer}\t{sources}\n")
    with open(out / "inputs.tsv", "w") as table:
        table.write("input\tkind\tsource\n")
        for net, (kind, source) in sorted(inputs.items(), key=lambda item: identifier(item[0])):
            table.write(f"{identifier(net)}\t{kind}\t{source}\n")
    with open(out / "ports.tsv", "w") as table:
        table.write("port\tsource\n")
        for port, source in changed_ports:
            table.write(f"{port}\t{source}\n")
    print(f"CONE registers={len(new_registers)} cells={len(cone_cells)} inputs={len(inputs)} "
          f"ports={len(changed_ports)}")


def mapped_cells(arguments):
    ports, cells, aliases = read_netlist(arguments.mapped)
    out = Path(arguments.out)
    with open(out / "cells.tsv", "w") as table:
        table.write("cell\ttype\tpins\n")
        for name, (cell_type, pins) in sorted(cells.items()):
            table.write(f"{name}\t{cell_type}\t{' '.join(f'{pin}={net}' for pin, net in sorted(pins.items()))}\n")
        for left, right in aliases:
            table.write(f"assign\t-\t{left}={right}\n")
    print(f"CELLS {len(cells)} aliases={len(aliases)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cone")
    command.add_argument("--fix", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("cells")
    command.add_argument("--mapped", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"cone": cone, "cells": mapped_cells}[arguments.command](arguments)


if __name__ == "__main__":
    try:
        main()
    except (ConeError, OSError, ValueError) as error:
        print(f"CONE FAIL {error}")
        sys.exit(1)
