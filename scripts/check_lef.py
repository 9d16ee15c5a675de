#!/usr/bin/env python3
"""LEF abstract against the finished DEF"""

import argparse
import re
import sys

BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
# Pins lie on the die edge, so a shape within this distance of an edge counts as on that side (um).
EDGE_DISTANCE = 0.5
# Coordinates are compared to one database unit (um).
GRID = 0.001


class CheckError(Exception):
    pass


def transform(orientation, x, y):
    """Point of a pin shape turned by the pin's orientation, as in DEF."""
    return {
        "N": (x, y),
        "S": (-x, -y),
        "E": (-y, x),
        "W": (y, -x),
        "FN": (-x, y),
        "FS": (x, -y),
        "FE": (y, x),
        "FW": (-y, -x),
    }[orientation]


def read_def(path):
    """Die area and pins of a DEF, in um: (die, {pin: [(layer, x0, y0, x1, y1)]})."""
    scale = None
    die = None
    pins = {}
    in_pins = False
    statement = []
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not in_pins:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        scale = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                        if len(numbers) != 4:
                            raise CheckError(f"{path}: the die area is not a rectangle: {text}")
                        die = numbers
                    elif text.startswith("PINS "):
                        in_pins = True
                    continue
                if text.startswith("END PINS"):
                    break
                statement.append(text)
                if text.endswith(";"):
                    name, shapes = parse_def_pin(" ".join(statement))
                    pins[name] = shapes
                    statement = []
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    if scale is None or die is None or not in_pins:
        raise CheckError(f"{path}: no units, die area or pins section")
    die = [value / scale for value in die]
    for shapes in pins.values():
        for index, (layer, x0, y0, x1, y1) in enumerate(shapes):
            shapes[index] = (layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale)
    return die, pins


def parse_def_pin(statement):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        raise CheckError(f"cannot read the DEF pin '{statement[:80]}'")
    name = match.group(1)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            raise CheckError(f"DEF pin {name} has no placement")
        origin_x, origin_y, orientation = float(place.group(1)), float(place.group(2)), place.group(3)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            corners = [transform(orientation, float(x0), float(y0)), transform(orientation, float(x1), float(y1))]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise CheckError(f"DEF pin {name} has no shapes")
    return name, shapes


def read_lef(path, macro):
    """SIZE, pins and obstructions of one macro: (width, height, {pin: shapes}, {layer: rects})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no macro {macro}")
    body = match.group(1)
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise CheckError(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[name] = lef_shapes(pin_body)
        if not pins[name]:
            raise CheckError(f"{path}: pin {name} has no shapes")
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, x0, y0, x1, y1 in lef_shapes(obs.group(1)):
            obstructions.setdefault(layer, []).append((x0, y0, x1, y1))
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def lef_shapes(body):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [float(value) for value in words[1:] if re.fullmatch(r"-?\d+(?:\.\d+)?", value)]
            if layer is None or len(numbers) < 4:
                raise CheckError(f"cannot read the LEF shape '{statement.strip()}'")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def side(shapes, width, height):
    """Edge that the pin's shapes lie on, or 'inside'."""
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_DISTANCE else "inside"


def covers(rects, width, height):
    """True when the rectangles together cover the outline."""
    xs = sorted({0.0, width, *[value for rect in rects for value in (rect[0], rect[2]) if 0 < value < width]})
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= middle <= rect[2])
        reach = 0.0
        for bottom, top in spans:
            if bottom > reach + GRID / 2:
                return False
            reach = max(reach, top)
        if reach < height - GRID / 2:
            return False
    return True


def rounded(shapes, origin_x=0.0, origin_y=0.0):
    return sorted((layer, round((x0 - origin_x) / GRID), round((y0 - origin_y) / GRID), round((x1 - origin_x) / GRID),
                   round((y1 - origin_y) / GRID)) for layer, x0, y0, x1, y1 in shapes)


def check(lef_path, def_path, macro):
    failures = []
    print(f"lef: reading {lef_path}")
    width, height, lef_pins, obstructions = read_lef(lef_path, macro)
    print(f"lef: reading the pins of {def_path}")
    die, def_pins = read_def(def_path)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"lef: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")

    # Compare the outline
    if abs(width - die_width) > GRID / 2 or abs(height - die_height) > GRID / 2:
        failures.append(f"SIZE {width} BY {height} differs from the die {die_width:.3f} by {die_height:.3f}")
    print(f"lef: SIZE {width} BY {height}, die {die_width:.3f} by {die_height:.3f}")

    # Compare the pin names
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF but not in the DEF")

    # Compare layer, side and shapes of each pin
    sides = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes_of_pin = lef_pins[name]
        def_shapes_of_pin = def_pins[name]
        lef_layers = sorted({shape[0] for shape in lef_shapes_of_pin})
        def_layers = sorted({shape[0] for shape in def_shapes_of_pin})
        if lef_layers != def_layers:
            failures.append(f"pin {name} is on {' '.join(lef_layers)} in the LEF and {' '.join(def_layers)} in the DEF")
        lef_side = side(lef_shapes_of_pin, width, height)
        def_side = side([(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                         for layer, x0, y0, x1, y1 in def_shapes_of_pin], die_width, die_height)
        if lef_side != def_side:
            failures.append(f"pin {name} is on the {lef_side} side in the LEF and the {def_side} side in the DEF")
        elif rounded(lef_shapes_of_pin) != rounded(def_shapes_of_pin, die[0], die[1]):
            lef_first = lef_shapes_of_pin[0]
            def_first = def_shapes_of_pin[0]
            failures.append(f"pin {name} has other shapes in the LEF than in the DEF, first at "
                            f"({lef_first[1]:.3f}, {lef_first[2]:.3f}) and ({def_first[1] - die[0]:.3f}, "
                            f"{def_first[2] - die[1]:.3f})")
        sides[lef_side] = sides.get(lef_side, 0) + 1
    print("lef: pins by side: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))

    # Check the blockage of the routing layers
    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        if not rects:
            failures.append(f"{layer} has no obstruction")
        elif not covers(rects, width, height):
            failures.append(f"{layer} is not blocked over the whole outline ({len(rects)} obstruction shapes)")
        else:
            print(f"lef: {layer} blocked over the whole outline")
    others = sorted(set(obstructions) - set(BLOCKED_LAYERS))
    if others:
        print(f"lef: also obstructed: {' '.join(others)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="rb_slice")
    args = parser.parse_args()
    try:
        failures = check(args.lef, args.def_file, args.macro)
    except CheckError as error:
        print(f"lef: FAIL, cannot check: {error}")
        return 1
    shown = failures[:20]
    for failure in shown:
        print(f"lef: FAIL {failure}")
    if len(failures) > len(shown):
        print(f"lef: and {len(failures) - len(shown)} more")
    if failures:
        print(f"lef: FAIL, {len(failures)} differences between {args.lef} and {args.def_file}")
        return 1
    print(f"lef: PASS, {args.lef} matches {args.def_file} and blocks {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
