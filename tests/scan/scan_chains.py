#!/usr/bin/env python3
"""Scan chains of the routed netlist against the chain list."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
        instances[plain(name)] = (master, pins)
    return instances


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: expected chain, position and instance")
            chain, position, name = int(words[0]), int(words[1]), plain(words[2])
            chains.setdefault(chain, {})
            if position in chains[chain]:
                raise ValueError(f"{path}:{number}: position {position} of chain {chain} given twice")
            chains[chain][position] = name
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"chain {chain} has gaps in its positions")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--count", type=int, default=21, help="number of chains")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--clock-gates", required=True, help="clock gate models to write")
    args = parser.parse_args()

    try:
        outputs = read_directions(args.lef)
        print(f"scan: reading {args.netlist}")
        instances = read_netlist(args.netlist)
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan: FAIL {error}")
        return 1
    print(f"scan: {len(instances)} instances, {sum(len(c) for c in chains.values())} flops in {len(chains)} chains")

    # Map every net to its driver
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)

    # Follow a scan link back through buffers and inverters
    def trace(net):
        inversions = 0
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return net, inversions
            if net not in drivers:
                return f"undriven net {net}", inversions
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                return name, inversions
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = pins.get("A", "")
                continue
            return f"{master} {name} pin {pin}", inversions

    # Check each chain link by link
    failures = []
    lengths = []
    inverts = []
    for chain in range(args.count):
        flops = chains.get(chain, [])
        if not flops:
            failures.append(f"chain {chain} is not in the chain list")
            lengths.append(0)
            inverts.append(0)
            continue
        expected = [f"scan_in[{chain}]"] + flops
        inversions = len(flops)
        broken = []
        for position, flop in enumerate(flops):
            if flop not in instances:
                broken.append(f"position {position}: {flop} is not in the netlist")
                continue
            master, pins = instances[flop]
            source, count = trace(pins.get("SI", ""))
            inversions += count
            if source != expected[position]:
                broken.append(f"position {position}: SI of {flop} comes from {source}, not {expected[position]}")
        tail = f"scan_out[{chain}]"
        source, count = (trace(tail) if tail in drivers else (f"undriven {tail}", 0))
        inversions += count
        if source != flops[-1]:
            broken.append(f"{tail} comes from {source}, not {flops[-1]}")
        state = "inverts" if inversions % 2 else "keeps polarity"
        print(f"scan: chain {chain:2d} has {len(flops):5d} flops, {inversions - len(flops)} inverters on its links, {state}")
        for line in broken[:5]:
            print(f"scan:   {line}")
        if broken:
            failures.append(f"chain {chain}: {len(broken)} links differ from the chain list")
        lengths.append(len(flops))
        inverts.append(inversions % 2)
    extra = sorted(set(chains) - set(range(args.count)))
    if extra:
        failures.append(f"chain list names chains {extra} beyond {args.count - 1}")

    # Write the chain table for the testbench
    with open(args.header, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.count};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    # Write a model of each clock gate in the netlist
    # The Liberty views give these cells a state table that the model reader leaves out.
    gates = sorted({master for master, _ in instances.values() if CLOCK_GATE.match(master)})
    with open(args.clock_gates, "w") as handle:
        for gate in gates:
            handle.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latched;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n\n")
    print(f"scan: wrote {args.header} and {len(gates)} clock gate models")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
