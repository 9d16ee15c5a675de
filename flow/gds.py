# rb_slice GDS merge

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--top", required=True, help="top cell, the DEF's design name")
parser.add_argument("--tech", required=True, help="KLayout technology file that holds the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
parser.add_argument("--allow-empty", nargs="*", default=[], help="masters that have no layout")
parser.add_argument("--out", required=True, help="GDS to write")
arguments = parser.parse_args()

# Take the layer map from the kit's technology file
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path
# The technology file's own LEF paths count from the DEF's folder, and a LEF that is not found there
# costs the vias with only a warning.
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False

# Leave out placement blockages and regions
# The layer map gives them no GDS layer, so the reader would number them itself.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Read the routed DEF
print(f"gds: reading {arguments.def_file}", flush=True)
layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(arguments.top):
    sys.exit(f"gds: the DEF holds no cell {arguments.top}")
top = layout.cell(arguments.top)

# Collect the masters of the LEFs
masters = set()
for path in arguments.lef:
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

# Empty the placed masters, which hold only their LEF abstracts
placed = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in placed:
    cell.clear()
instances = sum(len(list(cell.each_parent_inst())) for cell in placed)
print(f"gds: {instances} instances of {len(placed)} masters in {arguments.top}", flush=True)

# Merge the cell and macro layouts
for path in arguments.gds:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Drop the library cells that the design does not place
unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != arguments.top]
for index in unused:
    layout.prune_cell(index, -1)
print(f"gds: dropped {len(unused)} unused library cells", flush=True)

# Check that every placed master has a layout
# A macro named as allowed stays an empty cell, which the decks take as a black box with its LEF pins.
empty = sorted(cell.name for cell in placed if cell.is_empty())
missing = [name for name in empty if name not in arguments.allow_empty]
for name in empty:
    if name in arguments.allow_empty:
        print(f"gds: warning: {name} has no layout and stays an empty cell")
for name in missing:
    print(f"gds: error: {name} has no layout in any GDS given")
if missing:
    sys.exit(f"gds: {len(missing)} masters without layout, no GDS written")
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"gds: top cells {' '.join(tops)}, where only {arguments.top} was expected")

# Write the GDS without time stamps, so that equal inputs give equal files
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
partial = arguments.out + ".partial"
layout.write(partial, save)
os.replace(partial, arguments.out)
size = os.path.getsize(arguments.out) / 1e6
print(f"gds: wrote {arguments.out}, {size:.1f} MB, {layout.cells()} cells, {len(empty)} of them empty", flush=True)
