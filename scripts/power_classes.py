#!/usr/bin/env python3
"""Power per cell class from the sign-off power check's per-instance table"""
import argparse
import csv
import re
import sys

# Class of an instance, by its cell and by the name that the flow gave it
CLASSES = [
    ("Spare cells", lambda inst, cell: inst.startswith("spare_")),
    ("Flops", lambda inst, cell: re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell)),
    ("Clock gates", lambda inst, cell: cell.startswith("ICG")),
    ("Clock tree buffers", lambda inst, cell: re.match(r"(clkbuf|clkgate|macro_clock_buffer)", inst)
     and cell.startswith(("BUF", "CKINV", "INV"))),
    ("Hold buffers", lambda inst, cell: inst.startswith("hold") and cell.startswith(("BUF", "HB"))),
    ("Other buffers", lambda inst, cell: cell.startswith(("BUF", "HB"))),
    ("Inverters", lambda inst, cell: cell.startswith(("INV", "CKINV"))),
    ("Macros", lambda inst, cell: cell.startswith(("fakeram", "fakeregfile"))),
    ("Fill and taps", lambda inst, cell: cell.startswith(("FILLER", "TAPCELL", "DECAP"))),
    ("Other logic", lambda inst, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of the power check")
    args = parser.parse_args()
    count = {name: 0 for name, _ in CLASSES}
    power = {name: 0.0 for name, _ in CLASSES}
    rows = 0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit("power_classes: no column {} in {}".format(field, args.table))
        for row in reader:
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit("power_classes: unparsed line {}: {}".format(reader.line_num, row))
            for name, test in CLASSES:
                if test(row["instance"], row["cell"]):
                    count[name] += 1
                    power[name] += total
                    break
            rows += 1
    if rows == 0:
        sys.exit("power_classes: no instance in {}".format(args.table))
    print("{:<20} {:>9} {:>10}".format("class", "cells", "mW"))
    for name, _ in CLASSES:
        print("{:<20} {:>9} {:>10.2f}".format(name, count[name], power[name] * 1e3))
    print("{:<20} {:>9} {:>10.2f}".format("all instances", rows, sum(power.values()) * 1e3))


if __name__ == "__main__":
    main()
