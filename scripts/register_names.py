#!/usr/bin/env python3
"""Register names of the RTL reading"""
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile

REGISTER = re.compile(r"^(\s*\S*(?:DFF|SDF)\S*\s+)\\?(\S+?)(\$_[A-Z0-9_]+_)?(\s+\()")
INDEX = re.compile(r"\[(\d+)\]")
TRAILING = re.compile(r"^(.*?)((?:\[\d+\])*)$")


# Read the RTL as the sign-off RTL check does
# That reading flattens an unpacked array that is assigned as a whole into one vector
# (fetch_cell[18]) and splits a memory into words (pending_data[2][17]), where synthesis names a
# bit by element and bit (fetch_cell[1][8]). Cells and macros are black boxes from their Liberty.
def read_rtl(top, files, libs, scratch):
    stubs = os.path.join(scratch, "black_boxes.v")
    reading = os.path.join(scratch, "reading.json")
    steps = []
    if libs:
        steps.append(["yosys", "-q", "-p", "read_liberty -lib {}; write_verilog -blackboxes {}".format(
            " ".join(libs), stubs)])
        files = list(files) + [stubs]
    steps.append(["yosys", "-q", "-p", "; ".join([
        "read_slang --top {} --single-unit --ignore-assertions --ignore-timing {}".format(
            top, " ".join(files)),
        "hierarchy -top {}".format(top),
        "proc",
        "flatten",
        "opt_clean",
        "memory_collect",
        "memory_map",
        "techmap",
        "opt_clean",
        "write_json {}".format(reading),
    ])])
    for command in steps:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout[-4000:])
            sys.exit("register_names: the RTL reading failed (exit {})".format(run.returncode))
    with open(reading) as handle:
        return json.load(handle)["modules"][top]


def bit_name(net, width, offset, upto, position):
    if width == 1 and offset == 0:
        return net
    index = offset + (width - 1 - position) if upto else offset + position
    return "{}[{}]".format(net, index)


# Collect every name of each flip-flop output bit
def flop_names(module):
    flops = set()
    for cell in module["cells"].values():
        if "DFF" in cell["type"] or "DLATCH" in cell["type"]:
            q = cell["connections"].get("Q", [])
            if len(q) != 1:
                sys.exit("register_names: a flip-flop of the reading has {} outputs".format(len(q)))
            flops.add(q[0])
    bit_of = {}
    nets = {}
    for net, info in module["netnames"].items():
        if info.get("hide_name") or net.startswith(("_", "$")):
            continue
        nets[net] = info
        bits = info["bits"]
        for position, bit in enumerate(bits):
            if bit in flops:
                bit_of[bit_name(net, len(bits), info.get("offset", 0), info.get("upto", 0), position)] = bit
    return flops, bit_of, nets


def split_name(name):
    base, indices = TRAILING.match(name).groups()
    return base, [int(index) for index in INDEX.findall(indices)]


# Place an array bit in the reading's vector
# The unpacked element 0 lies at the top of the vector, as in a packed copy of the array, and the
# packed bits keep their order from the lowest index.
def flat_position(indices, lows, sizes):
    position = 0
    for level, index in enumerate(indices[:-1]):
        position = position * sizes[level] + (sizes[level] - 1 - (index - lows[level]))
    return position * sizes[-1] + (indices[-1] - lows[-1])


# Give each array register its name in the reading
# A name with one index or none is already the reading's. An array name is mapped to the whole
# vector or to the memory word that the reading has, with the array's bounds taken from all its
# registers in the netlist.
def reading_names(registers, nets, bit_of):
    bounds = collections.defaultdict(list)
    for name in registers:
        base, indices = split_name(name)
        if len(indices) > 1:
            bounds[base].append(indices)
    renames = {}
    for base, members in bounds.items():
        levels = {len(indices) for indices in members}
        if len(levels) != 1:
            sys.exit("register_names: {} has names with {} indices".format(base, sorted(levels)))
        lows = [min(indices[level] for indices in members) for level in range(levels.pop())]
        highs = [max(indices[level] for indices in members) for level in range(len(lows))]
        sizes = [high - low + 1 for low, high in zip(lows, highs)]
        if base in nets:
            vector = [base] * len(members)
            positions = [flat_position(indices, lows, sizes) for indices in members]
            width = len(nets[base]["bits"])
            expected = math.prod(sizes)
        else:
            vector = ["{}[{}]".format(base, indices[0]) for indices in members]
            positions = [flat_position(indices[1:], lows[1:], sizes[1:]) for indices in members]
            width = len(nets[vector[0]]["bits"]) if vector[0] in nets else None
            expected = math.prod(sizes[1:])
        if width != expected:
            sys.exit("register_names: {} spans {} bits in the netlist and {} in the reading".format(
                base, expected, width))
        for indices, net, position in zip(members, vector, positions):
            name = "{}{}".format(base, "".join("[{}]".format(index) for index in indices))
            info = nets[net]
            renames[name] = bit_name(net, width, info.get("offset", 0), info.get("upto", 0), position)
    return renames


def rename_registers(lines, renames, path):
    changed = 0
    with open(path, "w") as out:
        for line in lines:
            match = REGISTER.match(line)
            if match and match.group(2) in renames and renames[match.group(2)] != match.group(2):
                line = "{}\\{}{}{}{}".format(match.group(1), renames[match.group(2)], match.group(3) or "",
                                             match.group(4), line[match.end():])
                changed += 1
            out.write(line)
    return changed


# Give the registers their synthesis names back
# The equivalence check pairs registers through the names of the synthesis stages, so it reads the
# finished netlist with the list undone. Only instance names change.
def restore(netlist, names, out):
    renames = {}
    with open(names) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit("register_names: cannot read '{}' in {}".format(line.strip(), names))
            renames[fields[1]] = fields[0]
    with open(netlist) as handle:
        lines = handle.readlines()
    registers = [REGISTER.match(line).group(2) for line in lines if REGISTER.match(line)]
    missing = set(renames) - set(registers)
    if missing:
        sys.exit("register_names: {} listed registers are not in {}, such as {}".format(
            len(missing), netlist, sorted(missing)[0]))
    final = [renames.get(name, name) for name in registers]
    if len(set(final)) != len(final):
        sys.exit("register_names: undoing the list would give two registers one name")
    changed = rename_registers(lines, renames, out)
    print("register_names: {} of {} registers given their synthesis names in {}".format(
        changed, len(registers), out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--restore", help="list whose renames are undone in the netlist")
    parser.add_argument("--out", required=True, help="netlist with the reading's register names")
    parser.add_argument("--map", help="write the renamed registers here")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a black box")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if args.restore:
        restore(args.netlist, args.restore, args.out)
        return
    if not args.top or not args.files:
        parser.error("--top and the RTL files are needed to name registers")

    print("register_names: reading {} RTL files".format(len(args.files)))
    with tempfile.TemporaryDirectory() as scratch:
        module = read_rtl(args.top, args.files, args.lib, scratch)
    flops, bit_of, nets = flop_names(module)
    print("register_names: the reading has {} flip-flops".format(len(flops)))

    with open(args.netlist) as handle:
        lines = handle.readlines()
    registers = []
    for line in lines:
        match = REGISTER.match(line)
        if match:
            registers.append(match.group(2))
    renames = reading_names(registers, nets, bit_of)

    # Check that each register names a flip-flop of its own
    owners = {}
    for name in registers:
        final = renames.get(name, name)
        bit = bit_of.get(final)
        if bit is None:
            sys.exit("register_names: {} (as {}) is no flip-flop of the reading".format(name, final))
        if bit in owners:
            sys.exit("register_names: {} and {} name one flip-flop".format(owners[bit], name))
        owners[bit] = name
    if len(owners) != len(flops):
        sys.exit("register_names: the netlist has {} registers and the reading {} flip-flops".format(
            len(owners), len(flops)))

    # Write the netlist
    changed = rename_registers(lines, renames, args.out)
    if args.map:
        with open(args.map, "w") as out:
            out.write("# Generated by scripts/register_names.py: synthesis name and RTL reading name\n")
            for name in sorted(renames):
                if renames[name] != name:
                    out.write("{} {}\n".format(name, renames[name]))
    print("register_names: {} registers, {} renamed into {}".format(len(registers), changed, args.out))


if __name__ == "__main__":
    main()
