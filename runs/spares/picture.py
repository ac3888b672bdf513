"""Picture of picb or picb_eco1 with the spare cells highlighted, and for an
ECO the spares it used and the new wiring (what its GDS adds to its start's).

$PYTHON_EXE runs/spares/picture.py --gds GDS --def DEF --out PNG
    [--start-gds GDS --used FILE] [--area X1 Y1 X2 Y2]
"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

FREE = db.LayerInfo(1000, 0, "free spares")
USED = db.LayerInfo(1001, 0, "used spares")
NEW = db.LayerInfo(1002, 0, "new wiring")
SHOWN = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]


def spare_boxes(def_path):
    """Instance name to box (um) of every spare cell, from the DEF's COMPONENTS
    and the sizes the GDS gives each master."""
    with open(def_path) as channel:
        text = channel.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"- (spare_\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)", section):
        found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--start-gds")
    parser.add_argument("--used")
    parser.add_argument("--area", nargs=4, type=float)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    used = set()
    if args.used:
        with open(args.used) as channel:
            used = {line.strip() for line in channel if line.strip() and not line.startswith("#")}

    free_layer = layout.layer(FREE)
    used_layer = layout.layer(USED)
    spares = spare_boxes(args.def_path)
    if not spares:
        raise SystemExit("picture: no spare cells in the DEF")
    for name, (master, x, y) in spares.items():
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"picture: no cell {master} in the GDS")
        box = cell.bbox()
        shape = db.Box(int(x / dbu), int(y / dbu), int(x / dbu) + box.width(), int(y / dbu) + box.height())
        top.shapes(used_layer if name in used else free_layer).insert(shape.enlarged(int(1 / dbu)))

    if args.start_gds:
        start = db.Layout()
        start.read(args.start_gds)
        new_layer = layout.layer(NEW)
        for number in (10, 30):
            mine = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
            theirs = db.Region(start.top_cell().begin_shapes_rec(start.layer(number, 0)))
            top.shapes(new_layer).insert((mine - theirs).sized(int(0.4 / dbu)))

    marked = args.out + ".oas"
    layout.write(marked)
    view = lay.LayoutView()
    view.load_layout(marked)
    view.add_missing_layers()
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        info = (props.source_layer, props.source_datatype)
        shown = info in SHOWN or props.source_layer >= 1000
        props.visible = shown
        if props.source_layer == 1000:
            props.fill_color = props.frame_color = 0x00c000
            props.dither_pattern = 0
        elif props.source_layer == 1001:
            props.fill_color = props.frame_color = 0xff00ff
            props.dither_pattern = 0
        elif props.source_layer == 1002:
            props.fill_color = props.frame_color = 0xff2000
            props.dither_pattern = 0
        elif shown:
            props.dither_pattern = 1
        view.set_layer_properties(iterator, props)
        iterator.next()
    if args.area:
        view.zoom_box(db.DBox(*args.area))
    else:
        view.zoom_fit()
    view.save_image(args.out, 1000, 1300 if not args.area else 1000)
    os.remove(marked)
    print(f"picture: {len(spares)} spares, {len(used)} used, {args.out}")


if __name__ == "__main__":
    main()
