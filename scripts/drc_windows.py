#!/usr/bin/env python3
"""Die windows that the sign-off DRC runs drew"""
import argparse
import glob
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = "235/0"


# Find a window's place on the die
# Each window's GDS keeps whole every shape that crosses it, straps and long wires included, so
# the window is taken as the box around its short shapes, rounded to the micron at its centre.
def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    area = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).to_s() == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() <= 2 * WINDOW_UM and box.height() <= 2 * WINDOW_UM:
                area += box
            shapes.next()
    if area.empty():
        sys.exit("drc_windows: no short shape in {}".format(path))
    centre = area.center()
    return round(centre.x), round(centre.y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not paths:
            sys.exit("drc_windows: no window in {}".format(run))
        cells = {window_key(path) for path in paths}
        if len(cells) != len(paths):
            sys.exit("drc_windows: {} windows of {} fall on {} cells".format(len(paths), run, len(cells)))
        new = len(cells - union)
        union |= cells
        print("drc_windows: {} windows in {}, {} not drawn before".format(len(cells), run, new))
    print("drc_windows: {} distinct windows in {} runs".format(len(union), len(args.runs)))


if __name__ == "__main__":
    main()
