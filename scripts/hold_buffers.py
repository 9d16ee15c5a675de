#!/usr/bin/env python3
"""Hold buffers by the pins that they end at."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Ends, in the order in which a buffer that reaches several is counted
# Hold repair names each buffer or delay cell that it adds hold<N>. A buffer's chain is followed through
# other buffers and inverters to the pins that it reaches, and the buffer is counted under the first
# kind of end in this list. Unread statements, cells without a LEF and, with --max, too many hold
# buffers fail the script.
KINDS = ["scan flop SI", "macro input", "flop D", "other pin", "output port"]
HOLD_NAME = re.compile(r"^hold\d+$")
# Cells that a chain is followed through: other buffers and inverters
PASSED = ("BUF", "INV", "HB")


def read_lef(paths):
    """Return {macro: (area, is_block, {pin: direction})}."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = [0.0, False, {}]
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name][1] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    cells[name][0] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name][2][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def read_netlist(path):
    """Return [(cell, instance, {pin: [net]})] of the netlist's one module, and its output ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"hold-buffers: FAIL, no module in {path}")
    outputs = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", module.group(1)))
    instances = []
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"hold-buffers: FAIL, cannot read the statement '{statement[:120]}'")
        cell, name, body = match.groups()
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body)
        for pin, net in connections:
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [bit.strip() for bit in net[1:-1].split(",") if bit.strip()]
            else:
                pins[pin] = [net] if net else []
        if len(connections) != len(re.findall(r"\.\w+\s*\(", body)):
            raise SystemExit(f"hold-buffers: FAIL, cannot read the pins of {name}")
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return instances, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max", type=int, help="fail with more hold buffers than this")
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    instances, output_ports = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    hold_output = {}
    passed_output = {}
    hold_cell = {}
    for cell, name, pins in instances:
        if cell not in cells:
            raise SystemExit(f"hold-buffers: FAIL, no LEF gives cell {cell} of {name}")
        area, is_block, directions = cells[cell]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit(f"hold-buffers: FAIL, cell {cell} has no pin {pin} in its LEF")
            if direction != "INPUT":
                continue
            if is_block:
                kind = "macro input"
            elif cell.startswith("SDF") and pin == "SI":
                kind = "scan flop SI"
            elif cell.startswith(("SDF", "DFF")) and pin == "D":
                kind = "flop D"
            else:
                kind = "other pin"
            for net in nets:
                loads[net].append((name, kind))
        if HOLD_NAME.match(name) or cell.startswith(PASSED):
            outputs = [net for pin, nets in pins.items() if directions.get(pin) == "OUTPUT" for net in nets]
            if len(outputs) > 1 or (HOLD_NAME.match(name) and not outputs):
                raise SystemExit(f"hold-buffers: FAIL, {name} has {len(outputs)} driven nets")
            if outputs:
                passed_output[name] = outputs[0]
        if HOLD_NAME.match(name):
            hold_output[name] = passed_output[name]
            hold_cell[name] = cell

    # Follow each hold buffer to the ends that it reaches
    ends_of = {}

    def ends(name, seen):
        if name in ends_of:
            return ends_of[name]
        found = set()
        if re.sub(r"\[\d+\]$", "", passed_output[name]) in output_ports:
            found.add("output port")
        for load, kind in loads.get(passed_output[name], []):
            if load in passed_output:
                if load not in seen:
                    found |= ends(load, seen | {load})
            else:
                found.add(kind)
        ends_of[name] = found
        return found

    sys.setrecursionlimit(100000)
    alone = Counter()
    shared = Counter()
    area_alone = Counter()
    area_shared = Counter()
    masters = Counter()
    dangling = 0
    for name in hold_output:
        found = ends(name, {name})
        masters[hold_cell[name]] += 1
        if not found:
            dangling += 1
            continue
        kind = next(kind for kind in KINDS if kind in found)
        area = cells[hold_cell[name]][0]
        if len(found) == 1:
            alone[kind] += 1
            area_alone[kind] += area
        else:
            shared[kind] += 1
            area_shared[kind] += area

    total = len(hold_output)
    total_area = sum(cells[hold_cell[name]][0] for name in hold_output)
    print(f"hold-buffers: {arguments.netlist}")
    print(f"hold-buffers: {total} hold buffers, {total_area:.1f} um2")
    print(f"{'ending at':<14} {'alone':>7} {'um2':>8} {'shared':>7} {'um2':>8}")
    for kind in KINDS:
        print(f"{kind:<14} {alone[kind]:>7} {area_alone[kind]:>8.1f} {shared[kind]:>7} {area_shared[kind]:>8.1f}")
    for cell, count in masters.most_common():
        print(f"hold-buffers: {count:>6} {cell}")
    if dangling:
        print(f"hold-buffers: FAIL, {dangling} hold buffers reach no pin")
        return 1
    if arguments.max is not None and total > arguments.max:
        print(f"hold-buffers: FAIL, {total} hold buffers, more than {arguments.max}")
        return 1
    print("hold-buffers: PASS" + (f", at most {arguments.max}" if arguments.max is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
