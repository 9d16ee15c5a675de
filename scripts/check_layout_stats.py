#!/usr/bin/env python3
"""Utilization and threshold flavours of the routed rb_slice."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
TAPS = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    units = None
    rows = []
    components = []
    declared = None
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" in line:
                    words = statement.split()
                    if words and words[0] == "-":
                        components.append((words[1], words[2]))
                    statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                rows.append((words[2], x, y, count_x, count_y, step_x))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
    return units, rows, components, declared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-slvt", type=float, default=32.0, help="SLVT share of cells, percent")
    parser.add_argument("--max-utilization", type=float, default=None, help="percent, not judged unless given")
    parser.add_argument("--spare-cells", type=int, default=None, help="spare cells expected, not judged unless given")
    args = parser.parse_args()

    # Read the views and the routed layout
    try:
        macros = read_lefs(args.lef)
        print(f"layout-stats: {len(macros)} masters from {len(args.lef)} LEF files")
        print(f"layout-stats: reading {args.def_path}")
        units, rows, components, declared = read_def(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"layout-stats: FAIL cannot read the inputs: {error}")
        return 1
    failures = []
    if not units or not rows or not components:
        print("layout-stats: FAIL the DEF has no units, rows or components")
        return 1
    if declared != len(components):
        failures.append(f"the DEF declares {declared} components but lists {len(components)}")

    # Take the core as the box around the rows
    sites = {row[0] for row in rows}
    x_low = min(row[1] for row in rows)
    y_low = min(row[2] for row in rows)
    x_high = max(row[1] + row[3] * row[5] for row in rows)
    row_height = None
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        for site in sites:
            match = re.search(rf"SITE\s+{re.escape(site)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
            if match:
                row_height = float(match.group(2))
    if row_height is None:
        print(f"layout-stats: FAIL no LEF gives the size of site {', '.join(sorted(sites))}")
        return 1
    y_high = max(row[2] for row in rows) + round(row_height * units)
    core_width = (x_high - x_low) / units
    core_height = (y_high - y_low) / units
    core_area = core_width * core_height
    print(f"layout-stats: core {core_width:.2f} x {core_height:.2f} um from {len(rows)} rows")

    # Sum the areas and count the flavours
    missing = set()
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    fill_area = 0.0
    flavours = {name: [0, 0.0] for name in FLAVOUR_NAMES.values()}
    others = 0
    spare_count = 0
    spare_area = 0.0
    spare_groups = set()
    for name, master in components:
        view = macros.get(master)
        if not view or not view["size"]:
            missing.add(master)
            continue
        size = view["size"][0] * view["size"][1]
        if view["class"].startswith("BLOCK"):
            area["macros"] += size
            continue
        if FILL.match(master):
            fill_area += size
            continue
        if TAPS.match(master):
            area["taps"] += size
            continue
        area["cells"] += size
        if name.startswith("spare_"):
            spare_count += 1
            spare_area += size
            if master.startswith("TIELO"):
                spare_groups.add(name)
        match = FLAVOUR.search(master)
        if match:
            flavours[FLAVOUR_NAMES[match.group(1)]][0] += 1
            flavours[FLAVOUR_NAMES[match.group(1)]][1] += size
        else:
            others += 1
    if missing:
        failures.append(f"{len(missing)} masters have no LEF size, first {sorted(missing)[0]}")
    if others:
        failures.append(f"{others} cells have no flavour in their name")

    # Report utilization
    # Fill is left out, since it only takes the sites that the cells leave.
    used = sum(area.values())
    utilization = 100.0 * used / core_area
    print()
    print(f"{'Item':<12} {'Area (um2)':>12} {'Of core':>8}")
    for item in ("cells", "taps", "macros"):
        print(f"{item:<12} {area[item]:>12.1f} {100.0 * area[item] / core_area:>7.1f}%")
    print(f"{'total':<12} {used:>12.1f} {utilization:>7.1f}%")
    print(f"{'fill':<12} {fill_area:>12.1f} {100.0 * fill_area / core_area:>7.1f}%")
    print(f"{'core':<12} {core_area:>12.1f}")

    # Report the flavours
    cells = sum(count for count, _ in flavours.values())
    print()
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>7} {'Area (um2)':>12} {'Share':>7}")
    for flavour, (count, size) in flavours.items():
        print(f"{flavour:<8} {count:>8} {100.0 * count / max(cells, 1):>6.1f}% {size:>12.1f} "
              f"{100.0 * size / max(area['cells'], 1e-9):>6.1f}%")
    print(f"{'total':<8} {cells:>8}")
    print()
    slvt_share = 100.0 * flavours["SLVT"][0] / max(cells, 1)

    # Count the spare cells
    print(f"layout-stats: {spare_count} spare cells in {len(spare_groups)} groups, {spare_area:.1f} um2 "
          f"({100.0 * spare_area / max(area['cells'], 1e-9):.2f}% of the cell area)")

    # Judge against the limits
    if cells == 0:
        failures.append("no standard cells were counted")
    if slvt_share > args.max_slvt:
        failures.append(f"SLVT is {slvt_share:.1f}% of cells, over {args.max_slvt:.1f}%")
    if args.spare_cells is not None and spare_count != args.spare_cells:
        failures.append(f"{spare_count} spare cells, the plan has {args.spare_cells}")
    if args.max_utilization is not None and utilization > args.max_utilization:
        failures.append(f"utilization is {utilization:.1f}%, over {args.max_utilization:.1f}%")
    for failure in failures:
        print(f"layout-stats: FAIL {failure}")
    if failures:
        return 1
    print(f"layout-stats: PASS, utilization {utilization:.1f}%, SLVT {slvt_share:.1f}% of {cells} cells "
          f"(at most {args.max_slvt:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
