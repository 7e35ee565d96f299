"""GDS of a routed DEF, with the kit's cells and SRAM layouts merged in by KLayout."""
import argparse
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--map", required=True, help="layer map of the DEF's layers")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells", action="append", required=True, help="GDS of the cells and macros")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Reader options from the kit's technology, with paths made absolute, since
# the technology counts them from the DEF's folder and drops vias silently.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
config.map_file = str(Path(arguments.map).resolve())
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: {arguments.def_file} has no cell {arguments.top}")

for path in arguments.cells:
    layout.read(path)

# Every instance needs a layout of its own
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()})
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# Pins on their drawing layer too
# The DEF's pins come out on the pin purpose, and the map also puts them on
# the drawing purpose. Any pin shape that the drawing purpose misses is copied
# there, so that the decks see the pin as metal.
pin_layers = {}
for line in Path(arguments.map).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[0] != "NAME":
        name, purposes, number, datatype = fields
        if "NET" in purposes.split(","):
            pin_layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            pin_layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
copied = 0
for name, purposes in sorted(pin_layers.items()):
    if "pin" not in purposes or "drawing" not in purposes:
        continue
    pin_index = layout.find_layer(*purposes["pin"])
    if pin_index is None:
        continue
    drawing_index = layout.layer(*purposes["drawing"])
    bare = db.Region(top.shapes(pin_index)) - db.Region(top.shapes(drawing_index))
    if not bare.is_empty():
        top.shapes(drawing_index).insert(bare)
        copied += bare.count()
print(f"gds: {copied} pin shapes copied to their drawing layer")

# Only the top and what it instantiates are written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
layout.write(arguments.out)
print(f"gds: wrote {arguments.out} with {top.child_instances()} instances in {arguments.top}")
