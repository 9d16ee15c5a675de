#!/usr/bin/env python3
"""Floorplan and scan check of rb_slice against the plan."""

import argparse
import glob
import os
import re
import sys

TARGET_CORE = (305.478, 218.160)
TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.4
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SIGNAL_LAYER = "M7"
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
BANK_NAME = re.compile(r"^u_bank(\d)[./]u_ram(\d)[./]u_macro$")
CHAIN_CLOCKS = ["core_clk"] * 16 + ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "reg_clk"]
CLOCK_PASS_MASTERS = ("BUF", "INV", "CKINV", "ICG", "HB")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    sizes = {}
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, pins, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "net_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.split())
            statement = ""
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = unescape(words[1])
        layer = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]))
            if word == "DIRECTION":
                design.setdefault("directions", {})[name] = words[index + 1]
        if "SPECIAL" in words:
            return
        design["pins"][name] = (layer, place)
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(("SOFT" in words or "PARTIAL" in words, numbers[:4]))
    elif section == "NETS":
        name = unescape(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections if not re.fullmatch(r"-?\d+|\*", inst)]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["net_layers"].add(words[index + 1])


def box_of(master, place, sizes, dbu):
    width, height = sizes[master]
    x, y, orientation = place[0], place[1], place[2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


class Report:
    def __init__(self):
        self.failures = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {detail}")
        if not passed:
            self.failures.append(name)


def check_utilization(report, design, sizes, blocks, netlist, settings):
    dbu = design["dbu"]
    rows = design["rows"]
    core = [min(int(row[3]) for row in rows), min(int(row[4]) for row in rows), 0, 0]
    for row in rows:
        sites_x, step_x = int(row[7]), int(row[11])
        core[2] = max(core[2], int(row[3]) + sites_x * step_x)
        core[3] = max(core[3], int(row[4]) + 270 * dbu / 1000)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    setting = (float(settings.get("core_width", "nan")), float(settings.get("core_height", "nan")))
    report.item("outline", abs(width - TARGET_CORE[0]) < 1e-3 and abs(height - TARGET_CORE[1]) < 1e-3
                and setting == TARGET_CORE,
                f"core {width:.3f} x {height:.3f} um, flow setting {setting[0]:.3f} x {setting[1]:.3f} um, "
                f"plan {TARGET_CORE[0]:.3f} x {TARGET_CORE[1]:.3f} um")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.item("aspect", abs(aspect - TARGET_ASPECT) < 0.02, f"core {aspect:.3f}:1 east-west, plan {TARGET_ASPECT}:1")
    if netlist:
        masters = netlist_masters(netlist)
        missing = [master for master in masters if master not in sizes]
        area = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items() if master in sizes)
        utilization = area / core_area
        report.item("utilization", not missing and utilization <= TARGET_UTILIZATION + UTILIZATION_TOLERANCE,
                    f"synthesized cells and macros {area:.0f} um2 over core {core_area:.0f} um2 = {100 * utilization:.1f}%, "
                    f"at most {100 * (TARGET_UTILIZATION + UTILIZATION_TOLERANCE):.0f}%"
                    + (f"; no LEF size for {missing[:3]}" if missing else ""))
    else:
        report.item("utilization", False, "no synthesized netlist given, so the floorplan's target cannot be judged")
    placed = sum(sizes[master][0] * sizes[master][1] for master, place in design["components"].values()
                 if master in sizes and not master.startswith(("FILLER", "DECAP")))
    print(f"      placed cells, taps and macros: {100 * placed / core_area:.1f}% of the core")
    return core


def check_keepouts(report, design, sizes, blocks, halo):
    dbu = design["dbu"]
    margin = round(halo * dbu)
    macros = []
    cells = []
    for name, (master, place) in design["components"].items():
        if place is None:
            continue
        box = box_of(master, place, sizes, dbu)
        if master in blocks:
            macros.append((name, box))
        else:
            cells.append((name, box))
    hard = [box for soft, box in design["blockages"] if not soft]
    keepouts = [(name, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)) for name, box in macros]
    intruders = []
    for name, box in cells:
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} in the halo of {macro}")
        for blockage in hard:
            if overlaps(box, blockage):
                intruders.append(f"{name} in a placement blockage")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if overlaps(box, other_box):
                intruders.append(f"{name} overlaps {other}")
    report.item("keep-outs", not intruders,
                f"{len(cells)} cells against {len(macros)} macro halos of {halo} um and {len(hard)} hard blockages"
                + ("; " + ", ".join(intruders[:5]) if intruders else ""))
    return macros


def check_macros(report, design, macros, core):
    faults = []
    banks = 0
    for name, box in macros:
        master, place = design["components"][name]
        orientation = place[2]
        if orientation not in MACRO_ORIENTATIONS:
            faults.append(f"{name} is {orientation}")
        match = BANK_NAME.match(name)
        if not match:
            continue
        banks += 1
        bank, half = int(match.group(1)), int(match.group(2))
        if bank < 2 and box[3] != core[3]:
            faults.append(f"{name} is not flush with the north core edge")
        if bank >= 2 and box[1] != core[1]:
            faults.append(f"{name} is not flush with the south core edge")
        wanted = "FN" if half == 0 else "N"
        if orientation != wanted:
            faults.append(f"{name} is {orientation}, the plan has {MACRO_ORIENTATIONS[wanted]}")
    if banks != 8:
        faults.append(f"{banks} bank macros found, the plan has 8")
    report.item("macros", not faults, f"{len(macros)} macros, R0 or MY, banks flush north and south"
                + ("; " + ", ".join(faults[:5]) if faults else ""))


def check_pins(report, design):
    die = design["die"]
    faults = []
    sides = {}
    for name, (layer, place) in design["pins"].items():
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = (min(distances, key=distances.get), x, y)
        if layer not in SIGNAL_LAYERS:
            faults.append(f"{name} is on {layer}")
    wanted = [("rx_", "west"), ("tp_", "east"), ("reg_", "south"), ("core_", "south"), ("scan_", "south")]
    for name, (side, x, y) in sides.items():
        for prefix, edge in wanted:
            if name.startswith(prefix) and side != edge:
                faults.append(f"{name} is on the {side} edge, the plan has {edge}")

    def group(pattern):
        return [sides[name] for name in sides if re.match(pattern, name)]

    for lane in range(3):
        upper, lower = group(rf"rx_\D+{lane}(\[|$)"), group(rf"rx_\D+{lane + 1}(\[|$)")
        if upper and lower and min(pin[2] for pin in upper) <= max(pin[2] for pin in lower):
            faults.append(f"lane {lane} is not north of lane {lane + 1}")
    for port in range(7):
        upper, lower = group(rf"tp_\D+{port}(\[|$)"), group(rf"tp_\D+{port + 1}(\[|$)")
        if upper and lower and min(pin[2] for pin in upper) <= max(pin[2] for pin in lower):
            faults.append(f"tool port {port} is not north of port {port + 1}")
    core_pins, scan_pins, reg_pins = group(r"core_"), group(r"scan_"), group(r"reg_")
    if core_pins and scan_pins and max(pin[1] for pin in core_pins) >= min(pin[1] for pin in scan_pins):
        faults.append("core_clk and core_rst_n are not west of the scan ports")
    if scan_pins and reg_pins and max(pin[1] for pin in scan_pins) >= min(pin[1] for pin in reg_pins):
        faults.append("the scan ports are not west of the register port")
    if reg_pins:
        centre = sum(pin[1] for pin in reg_pins) / len(reg_pins)
        if abs(centre - (die[0] + die[2]) / 2) > 0.1 * (die[2] - die[0]):
            faults.append("the register port is not at the centre of the south edge")
    report.item("pins", not faults, f"{len(sides)} signal pins on their edges and in order" + ("; " + ", ".join(faults[:5]) if faults else ""))


def check_layers(report, design, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        layers = settings.get(key)
        if not isinstance(layers, list) or len(layers) != 2 or any(layer not in SIGNAL_LAYERS for layer in layers):
            faults.append(f"{key} is {layers}, outside M1 to M7")
        elif key == "signal_layers" and layers[1] != TOP_SIGNAL_LAYER:
            faults.append(f"signals stop at {layers[1]}, the plan routes them up to {TOP_SIGNAL_LAYER}")
    above = sorted(layer for layer in design["net_layers"] if layer not in SIGNAL_LAYERS)
    if above:
        faults.append(f"signal wires on {', '.join(above)}")
    report.item("layers", not faults, f"signals {'-'.join(settings.get('signal_layers', []))}, "
                f"clocks {'-'.join(settings.get('clock_layers', []))}" + ("; " + ", ".join(faults) if faults else ""))


def check_scan(report, design, pins, allow_unstitched):
    components = design["components"]
    scan_flops = {name for name, (master, place) in components.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    spare_flops = {name for name, (master, place) in components.items()
                   if master.startswith("SDF") and name.startswith("spare_")}
    driver = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design.get("directions", {}).get(unescape(pin)) == "INPUT":
                    driver[net] = ("PIN", unescape(pin))
                continue
            master = components.get(inst, (None,))[0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[(inst, pin)] = net
    stitched = [name for name in scan_flops if (name, "SI") in loads]
    if not stitched:
        passed = allow_unstitched
        report.item("scan", passed, f"chains are not stitched yet: none of {len(scan_flops)} scan flops has SI connected"
                    + ("; passed only because --allow-unstitched was given" if passed else ""))
        return

    def source(net):
        seen = 0
        while net in driver and seen < 64:
            inst, pin = driver[net]
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if not master.startswith(CLOCK_PASS_MASTERS):
                return (inst, pin)
            inputs = [(inst, name) for name, direction in pins[master].items()
                      if direction == "INPUT" and name not in ("ENA", "SE") and (inst, name) in loads]
            if not inputs:
                return None
            net = loads[inputs[0]]
            seen += 1
        return None

    domain = {name: source(loads.get((name, "CLK"))) for name in scan_flops}
    faults = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        members = [name for name in stitched if source(loads[(name, "SI")]) == port]
        if not members:
            faults.append(f"chain {chain} has no first flop on {port}")
            continue
        order = [members[0]]
        follower = {}
        for name in stitched:
            head = source(loads[(name, "SI")])
            if isinstance(head, tuple):
                follower[head[0]] = name
        while order[-1] in follower and len(order) <= len(scan_flops):
            order.append(follower[order[-1]])
        clocks = {domain[name] for name in order}
        if clocks != {clock}:
            faults.append(f"chain {chain} runs on {sorted(map(str, clocks))}, the plan has {clock}")
    unchained = len(scan_flops) - len(stitched)
    if unchained:
        faults.append(f"{unchained} scan flops are on no chain")

    # Spare flops must stay off the chains, with SI, SE and D on a tie
    for name in sorted(spare_flops):
        for pin in ("SI", "SE", "D"):
            net = loads.get((name, pin))
            tie = driver.get(net, (None, None))[0]
            if tie is None or tie == "PIN" or not components[tie][0].startswith("TIELO"):
                faults.append(f"spare flop {name} has {pin} on {net}, not on a tie")
    report.item("scan", not faults, f"{len(stitched)} scan flops on {len(CHAIN_CLOCKS)} chains, "
                f"{len(spare_flops)} spare flops tied off"
                + ("; " + ", ".join(faults[:5]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the floorplan's utilization")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's cells and macros")
    parser.add_argument("--allow-unstitched", action="store_true", help="pass the scan item before the chains exist")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
                                   + glob.glob(os.path.join(platform, "lef", "fake*.lef")))
    print(f"check_floorplan: reading {arguments.def_file}")
    sizes, pins, blocks = read_lefs(lefs)
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    report = Report()
    core = check_utilization(report, design, sizes, blocks, arguments.netlist, settings)
    macros = check_keepouts(report, design, sizes, blocks, float(settings.get("macro_halo", 0)))
    check_macros(report, design, macros, core)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_scan(report, design, pins, arguments.allow_unstitched)

    if report.failures:
        print(f"check_floorplan: FAIL ({', '.join(dict.fromkeys(report.failures))})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
