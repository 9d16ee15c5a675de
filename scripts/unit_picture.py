#!/usr/bin/env python3
"""Unit picture of the placed rb_slice."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

GROUPS = [
    ("lanes", "#2f6fd0", ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_align"]),
    ("packer and admission", "#f28e1c", ["u_pack", "u_classifier", "u_admission", "u_free_list"]),
    ("banks", "#3aa845", ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]),
    ("link and queues", "#9a5fd0", ["u_link", "u_desc0", "u_desc1"]),
    ("scheduler", "#e0262b", ["u_sched"]),
    ("egress ports", "#20c0d0", ["u_port0", "u_port1", "u_port2", "u_port3",
                                 "u_port4", "u_port5", "u_port6", "u_port7"]),
    ("register port and counters", "#e3c81e", ["u_reg_port", "u_reg_target", "u_counters"]),
]
OTHER = len(GROUPS)
OTHER_COLOUR = "#c9c9c9"
LEGEND_COLUMNS = 3
LEGEND_ROW = 17
CLOCK_PINS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "reg_clk"]
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")

# Nets wider than this (resets, scan enables, select lines) say little about where a gate belongs.
MAX_VOTING_PINS = 24
VOTING_ROUNDS = 4

UNIT_PREFIX = re.compile(r"^(u_[A-Za-z0-9_]+?)(?:\\?\.|/)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def log(message):
    print(f"unit-picture: {message}", flush=True)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO ") and len(words) >= 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    return sizes


def unit_of(name):
    match = UNIT_PREFIX.match(name)
    return match.group(1) if match else None


def read_def(path, macro_sizes):
    design = None
    scale = None
    die = None
    cells = {}
    macros = []
    pins = {}
    nets = []
    seen = set()
    section = None
    statement = ""
    pin_name = None
    net_members = None

    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not text:
                continue

            # Track the section
            if section is None:
                words = text.split()
                keyword = words[0]
                if keyword == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif keyword == "UNITS" and len(words) >= 4:
                    scale = float(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) < 4:
                        raise DefError("DIEAREA has fewer than two points")
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                    seen.add(keyword)
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue

            # Join a component that runs over several lines
            if section == "COMPONENTS":
                statement = statement + " " + text if statement else text
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if words[0] != "-" or len(words) < 3 or words[2].startswith(PHYSICAL_MASTERS):
                    continue
                placement = PLACEMENT.search(" ".join(words[3:]))
                if not placement:
                    continue
                x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
                if words[2] in macro_sizes:
                    macros.append((words[1], words[2], x, y, orientation))
                else:
                    cells[words[1]] = (x, y)

            # Keep the clock pins
            elif section == "PINS":
                if text.startswith("- "):
                    pin_name = text.split()[1]
                if pin_name in CLOCK_PINS:
                    placement = PLACEMENT.search(text)
                    if placement:
                        pins[pin_name] = (int(placement.group(1)), int(placement.group(2)))

            # Collect the members of each signal net
            elif section == "NETS":
                if text.startswith("- "):
                    net_members = []
                    nets.append(net_members)
                    text = text[2:]
                elif net_members is None:
                    continue
                head, plus, tail = text.partition("+")
                net_members.extend(instance for instance, _ in CONNECTION.findall(head) if instance != "PIN")
                if plus:
                    if "USE CLOCK" in tail or "USE POWER" in tail or "USE GROUND" in tail:
                        net_members.clear()
                    net_members = None

    for keyword in ("COMPONENTS", "PINS"):
        if keyword not in seen:
            raise DefError(f"no {keyword} section")
    if die is None or scale is None:
        raise DefError("no DIEAREA or UNITS")
    return design, scale, die, cells, macros, pins, nets


def assign_groups(cells, macros, nets):
    unit_group = {unit: index for index, (_, _, units) in enumerate(GROUPS) for unit in units}
    group = {}
    named = collections.Counter()
    for name in cells:
        unit = unit_of(name)
        if unit in unit_group:
            group[name] = unit_group[unit]
            named[unit] += 1
    for name, *_ in macros:
        unit = unit_of(name)
        if unit in unit_group:
            group[name] = unit_group[unit]

    # Give flat-named cells the group that most of their neighbours have
    voting = [members for members in nets if 1 < len(members) <= MAX_VOTING_PINS]
    for round_number in range(VOTING_ROUNDS):
        votes = collections.defaultdict(collections.Counter)
        for members in voting:
            present = [group[member] for member in members if member in group]
            if not present:
                continue
            for member in members:
                if member in cells and member not in group:
                    votes[member].update(present)
        for name, counter in votes.items():
            group[name] = counter.most_common(1)[0][0]
        log(f"round {round_number + 1}: {len(votes)} flat-named cells take a unit from their nets")
        if not votes:
            break
    return group, named


def text_element(x, y, label, size, anchor="middle", weight="normal"):
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="DejaVu Sans" font-size="{size}" '
            f'font-weight="{weight}" fill="#000000" text-anchor="{anchor}">{label}</text>')


def rect_element(x, y, width, height, fill, stroke=None, stroke_width=1.0):
    # ImageMagick's own SVG reader starts with stroke-opacity 0, so every outline sets it.
    outline = (f' stroke="{stroke}" stroke-width="{stroke_width}" stroke-opacity="1"' if stroke
               else ' stroke="none"')
    return (f'<rect x="{x:.1f}" y="{y:.1f}" width="{width:.1f}" height="{height:.1f}" '
            f'fill="{fill}"{outline}/>')


def draw(design, scale, die, cells, group, macros, macro_sizes, pins, width):
    left, right, top = 62, 8, 24
    die_width_um = (die[2] - die[0]) / scale
    die_height_um = (die[3] - die[1]) / scale
    pixels_per_um = (width - left - right) / die_width_um
    die_width = round(die_width_um * pixels_per_um)
    die_height = round(die_height_um * pixels_per_um)
    bottom = top + die_height
    legend_top = bottom + 34
    height = legend_top + (OTHER + 3 + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS * LEGEND_ROW

    def to_pixels(x, y):
        return (left + (x - die[0]) / scale * pixels_per_um,
                bottom - (y - die[1]) / scale * pixels_per_um)

    # Count cells per one-pixel bin and group
    bins = collections.defaultdict(lambda: [0] * (OTHER + 1))
    for name, (x, y) in cells.items():
        px, py = to_pixels(x, y)
        bins[(int(px), int(py) - 1)][group.get(name, OTHER)] += 1

    # Merge runs of one colour along each pixel row
    rows = collections.defaultdict(dict)
    for (px, py), counts in bins.items():
        rows[py][px] = max(range(OTHER + 1), key=counts.__getitem__)
    paths = collections.defaultdict(list)
    for py, row in rows.items():
        run_start = run_group = previous = None
        for px in sorted(row):
            if run_group is not None and (px != previous + 1 or row[px] != run_group):
                paths[run_group].append(f"M{run_start} {py}h{previous + 1 - run_start}v1h{run_start - previous - 1}z")
                run_group = None
            if run_group is None:
                run_start, run_group = px, row[px]
            previous = px
        if run_group is not None:
            paths[run_group].append(f"M{run_start} {py}h{previous + 1 - run_start}v1h{run_start - previous - 1}z")

    colours = [colour for _, colour, _ in GROUPS] + [OTHER_COLOUR]
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
           f'viewBox="0 0 {width} {height}">',
           rect_element(0, 0, width, height, "#ffffff"),
           text_element(left, 16, f"{design}: units, macros and clock pins "
                        f"(die {die_width_um:.1f} x {die_height_um:.1f} um)", 12, anchor="start", weight="bold"),
           rect_element(left, top, die_width, die_height, "#f4f4f4")]
    for index in range(OTHER + 1):
        if paths[index]:
            svg.append(f'<path fill="{colours[index]}" stroke="none" d="{"".join(paths[index])}"/>')
    svg.append(rect_element(left, top, die_width, die_height, "none", "#000000"))

    # Outline the macros
    labels = []
    for name, master, x, y, orientation in macros:
        size_x, size_y = macro_sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        px, py = to_pixels(x, y)
        box_width, box_height = size_x * pixels_per_um, size_y * pixels_per_um
        svg.append(rect_element(px, py - box_height, box_width, box_height, "#ffffff", "#202020", 1.5))
        words = [part[2:] if part.startswith("u_") else part for part in re.split(r"\\?\.|/", name)]
        labels.append((px, py - box_height / 2, box_width, [word for word in words if word != "macro"]))

    # Label wide macros inside and narrow ones on a tag to the west
    # Rotated text is not used because ImageMagick's SVG reader places it wrongly.
    for px, centre_y, box_width, words in labels:
        if box_width > 40:
            svg.append(text_element(px + box_width / 2, centre_y - 2, words[0], 12, weight="bold"))
            svg.append(text_element(px + box_width / 2, centre_y + 12, " ".join(words[1:]), 12))
        else:
            tag_width = 6.4 * max(len(words[0]), len(" ".join(words[1:]))) + 8
            tag_x = px - 3 - tag_width
            svg.append(rect_element(tag_x, centre_y - 14, tag_width, 27, "#ffffff", "#202020", 0.8))
            svg.append(text_element(tag_x + tag_width / 2, centre_y - 2, words[0], 10, weight="bold"))
            svg.append(text_element(tag_x + tag_width / 2, centre_y + 10, " ".join(words[1:]), 10))

    # Mark the clock pins
    for pin in CLOCK_PINS:
        px, py = to_pixels(*pins[pin])
        if abs(px - left) < 2:
            svg.append(f'<path d="M{px - 10:.1f} {py - 5:.1f}L{px:.1f} {py:.1f}L{px - 10:.1f} {py + 5:.1f}z" '
                       f'fill="#000000"/>')
            svg.append(text_element(px - 13, py + 4, pin, 11, anchor="end", weight="bold"))
        else:
            svg.append(f'<path d="M{px - 5:.1f} {py + 10:.1f}L{px:.1f} {py:.1f}L{px + 5:.1f} {py + 10:.1f}z" '
                       f'fill="#000000"/>')
            svg.append(text_element(px + 8, py + 14, pin, 11, anchor="start", weight="bold"))

    # Draw the legend
    entries = [(label, colour, "cells") for label, colour, _ in GROUPS]
    entries += [("clock tree, top level", OTHER_COLOUR, "cells"), ("SRAM macro", "#ffffff", "macro"),
                ("clock input pin", "#000000", "pin")]
    column_width = (width - left) / LEGEND_COLUMNS
    for index, (label, colour, kind) in enumerate(entries):
        x = left + (index % LEGEND_COLUMNS) * column_width
        y = legend_top + (index // LEGEND_COLUMNS) * LEGEND_ROW
        if kind == "pin":
            svg.append(f'<path d="M{x:.1f} {y - 5}L{x + 10:.1f} {y}L{x:.1f} {y + 5}z" fill="#000000"/>')
        elif kind == "macro":
            svg.append(rect_element(x, y - 5, 10, 10, colour, "#202020", 1.5))
        else:
            svg.append(rect_element(x, y - 5, 10, 10, colour))
        svg.append(text_element(x + 16, y + 4, label, 11, anchor="start"))
    svg.append("</svg>")
    return "\n".join(svg) + "\n", pixels_per_um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    args = parser.parse_args()
    start = time.time()

    # Read the macro sizes and the layout
    try:
        macro_sizes = read_macro_sizes(args.lef)
        log(f"{len(macro_sizes)} macro sizes from {len(args.lef)} LEF files")
        log(f"reading {args.def_path}")
        design, scale, die, cells, macros, pins, nets = read_def(args.def_path, macro_sizes)
    except (OSError, ValueError, DefError) as error:
        log(f"FAIL cannot read {args.def_path}: {error}")
        return 1
    log(f"{len(cells)} placed cells, {len(macros)} macros, {len(nets)} nets in {time.time() - start:.1f} s")

    # Check the macros and clock pins before drawing
    if not macros:
        log("FAIL no placed macro has a master from the LEF files")
        return 1
    missing_pins = [pin for pin in CLOCK_PINS if pin not in pins]
    if missing_pins:
        log(f"FAIL no placed pin {', '.join(missing_pins)}")
        return 1

    # Colour every cell by unit
    group, named = assign_groups(cells, macros, nets)
    empty = [unit for _, _, units in GROUPS for unit in units if named[unit] == 0]
    if empty:
        log(f"FAIL no placed cell named for {', '.join(empty)}")
        return 1
    totals = collections.Counter(group.get(name, OTHER) for name in cells)
    for index, (label, _, units) in enumerate(GROUPS):
        by_name = sum(named[unit] for unit in units)
        log(f"{label:<28} {totals[index]:>7} cells ({by_name} by name)")
    log(f"{'clock tree, top level':<28} {totals[OTHER]:>7} cells")

    # Write the SVG and convert it
    svg, pixels_per_um = draw(design, scale, die, cells, group, macros, macro_sizes, pins, args.width)
    with open(args.svg, "w") as svg_file:
        svg_file.write(svg)
    log(f"wrote {args.svg} at {pixels_per_um:.2f} pixels per um")
    if os.path.exists(args.png):
        os.remove(args.png)
    try:
        result = subprocess.run(["convert", args.svg, "-depth", "8", args.png], capture_output=True, text=True)
    except OSError as error:
        log(f"FAIL cannot run convert: {error}")
        return 1
    if result.returncode != 0 or not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        log(f"FAIL convert exited with {result.returncode}: {result.stderr.strip()}")
        return 1
    log(f"wrote {args.png} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
