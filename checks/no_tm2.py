#!/usr/bin/env python3
# The block's GDS holds no TopMetal2 shape in any cell, the memories' included.
# Layer numbers come from the kit's KLayout layer properties.
# Usage: checks/no_tm2.py [GDS]   (default $PIC_GDS or build/layout/pic.gds)

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

CHECK = "no_tm2"
LAYER_NAME = "TopMetal2"
MACRO_PATTERN = re.compile(r"^RM_IHPSG13_")


def fail(reason):
    print(f"{CHECK}: FAIL {reason}")
    sys.exit(1)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
gds = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("PIC_GDS", os.path.join(root, "build", "layout", "pic.gds"))
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(gds):
    fail(f"GDS {gds} not found")
if not os.path.isfile(properties):
    fail(f"layer properties {properties} not found")

try:
    import klayout.db as db
except ImportError as error:
    fail(f"the KLayout module is missing: {error}")

# Every purpose of the layer: drawing, pin, label, text and the rest
purposes = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    if name.split(".")[0] != LAYER_NAME:
        continue
    match = re.match(r"^(\d+)/(\d+)", source)
    if not match:
        fail(f"{properties} gives {name} the source '{source}', which is not LAYER/DATATYPE")
    purposes[(int(match.group(1)), int(match.group(2)))] = name
if not any(name == f"{LAYER_NAME}.drawing" for name in purposes.values()):
    fail(f"{properties} has no {LAYER_NAME}.drawing layer")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, expected one")
top = tops[0]

# Cells of the memories: the macro cells and everything below them
macro_cells = set()
for cell in layout.each_cell():
    if MACRO_PATTERN.match(cell.name):
        macro_cells.add(cell.cell_index())
        macro_cells.update(cell.called_cells())
used = set(top.called_cells()) | {top.cell_index()}

# Shapes by cell on each purpose of the layer (the GDS may use only some)
found = {}
layers_in_file = {(info.layer, info.datatype): index for index, info in
                  ((i, layout.get_info(i)) for i in layout.layer_indexes())}
for key, name in sorted(purposes.items()):
    if key not in layers_in_file:
        continue
    for cell_index in used:
        count = layout.cell(cell_index).shapes(layers_in_file[key]).size()
        if count:
            found.setdefault(cell_index, []).append(f"{name} {key[0]}/{key[1]}: {count}")

block = {index: items for index, items in found.items() if index not in macro_cells}
memory = {index: items for index, items in found.items() if index in macro_cells}
for label, cells in (("block cell", block), ("memory cell (the kit's layout)", memory)):
    for index, items in sorted(cells.items(), key=lambda item: layout.cell(item[0]).name):
        print(f"{CHECK}: {label} {layout.cell(index).name} has {', '.join(items)}")

checked = ", ".join(f"{a}/{b}" for a, b in sorted(purposes))
summary = (f"{len(used)} cells under {top.name} ({len(used & macro_cells)} of them memory cells), "
           f"{LAYER_NAME} layers {checked}")
if found:
    fail(f"{LAYER_NAME} shapes in {len(block)} block cells and {len(memory)} memory cells; {summary} ({gds})")
print(f"{CHECK}: PASS no {LAYER_NAME} shape in {summary} ({gds})")
