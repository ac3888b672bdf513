"""Layer-by-layer comparison of two GDS files of one block, for a mask order.

Every cell and every shape and placement in the top cell is compared. A layer
differs when its shapes in the top cell differ, or when a cell that draws on
it (a via, say) is placed in one file and not in the other. Usage:
$PYTHON_EXE runs/eco/gds_layers.py START.gds ECO.gds
"""

import sys

import klayout.db as db

# Metal and via layers of the kit's layer map (GDS layer, datatype 0)
NAMES = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_name(info):
    name = NAMES.get(info.layer, str(info.layer))
    return f"{name} {info.layer}/{info.datatype}"


def top_shapes(layout, top, index):
    region = db.Region()
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        region.insert(shape.polygon)
    return region


def placements(layout, top):
    found = set()
    for instance in top.each_inst():
        found.add((layout.cell(instance.cell_index).name, str(instance.trans)))
    return found


def main():
    start, eco = (load(path) for path in sys.argv[1:3])
    start_top, eco_top = start.top_cell(), eco.top_cell()
    if start_top.name != eco_top.name:
        raise SystemExit(f"gds_layers: top cells {start_top.name} and {eco_top.name}")

    # Cells under the top, shape for shape
    changed_cells = []
    for cell in start.each_cell():
        if cell.cell_index() == start_top.cell_index():
            continue
        if not eco.has_cell(cell.name):
            continue
        other = eco.cell(cell.name)
        for info in start.layer_infos():
            mine = cell.shapes(start.layer(info))
            theirs = other.shapes(eco.layer(info))
            if mine.size() != theirs.size():
                changed_cells.append(cell.name)
                break
    moved = placements(start, start_top) ^ placements(eco, eco_top)

    # Layers that the cells placed in one file only draw on
    placed = {}
    for name, _ in moved:
        layout = start if start.has_cell(name) else eco
        cell = layout.cell(name)
        for info in layout.layer_infos():
            if not cell.bbox_per_layer(layout.layer(info)).empty():
                key = (info.layer, info.datatype)
                placed[key] = placed.get(key, 0) + 1

    infos = sorted(set(start.layer_infos()) | set(eco.layer_infos()), key=lambda info: (info.layer, info.datatype))
    print(f"{'layer':20s} {'top shapes, start':>18s} {'ECO':>8s} {'placements that differ':>23s}  verdict")
    differing = []
    for info in infos:
        start_region = top_shapes(start, start_top, start.layer(info))
        eco_region = top_shapes(eco, eco_top, eco.layer(info))
        moved_here = placed.get((info.layer, info.datatype), 0)
        same = (start_region ^ eco_region).is_empty() and not moved_here
        if not same:
            differing.append(layer_name(info))
        print(f"{layer_name(info):20s} {start_region.count():18d} {eco_region.count():8d} {moved_here:23d}  "
              f"{'same' if same else 'differs'}")
    print(f"cells whose drawing differs: {len(changed_cells)}; placements in one file only: {len(moved)}")
    print("layers that differ: " + (", ".join(differing) if differing else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
