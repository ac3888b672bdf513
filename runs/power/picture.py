"""Picture of picc with the clock subtree of every explicit gate marked by unit.

$PYTHON_EXE runs/power/picture.py --gds GDS --def DEF --out PNG
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("replica lanes", r"gen_lane\[\d+\]\.u_lane/", 0xff9900),
    ("combiner", r"u_combiner/", 0x00e0ff),
    ("canceller", r"u_canceller/", 0xff40ff),
    ("estimate receiver", r"u_estimate_in/", 0x60ff40),
    ("correlator lanes", r"gen_corr\[\d+\]\.u_corr/", 0x5070ff),
]
GATE_COLOR = 0xff0000
GATE_LAYER = 1100
LEGEND_LAYER = 1101
SHOWN = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]
GATE_SIZE = 10.0
HEIGHT = 1600


def read_def(path):
    """Placements (master, x, y in um) and nets (list of instance and pin) of
    the DEF, with the backslash escapes taken out of the names."""
    with open(path) as channel:
        text = channel.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, section, re.M):
        name = match.group(1).replace("\\", "")
        placed[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)

    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name, _, rest = block.partition(" ")
        head = re.split(r"\s\+\s|;", rest, maxsplit=1)[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return die, placed, nets


def cell_role(master):
    """How a clock passes a master: the input pin it enters and the output it
    leaves by, or None where the clock ends there."""
    if "slgcp" in master or "lgcp" in master:
        return "gate", "CLK", "GCLK"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer", "A", "X"
    if re.match(r"sg13g2_inv", master):
        return "inverter", "A", "Y"
    return None


def trace(root, placed, nets, pins_of, explicit):
    """Every cell whose clock comes through the root gate, by kind."""
    found = {"gates": [], "registers": [], "buffers": [], "macros": [], "nested": [], "inverters": [], "other": []}
    pending = [pins_of[root]["GCLK"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or inst not in placed:
                found["other"].append(f"{inst} {pin}")
                continue
            master = placed[inst][0]
            role = cell_role(master)
            if role and pin == role[2]:
                continue
            if role and pin == role[1]:
                if inst in explicit:
                    found["nested"].append(inst)
                else:
                    found["gates" if role[0] == "gate" else "buffers"].append(inst)
                if role[0] == "inverter":
                    found["inverters"].append(inst)
                output = pins_of[inst].get(role[2])
                if output:
                    pending.append(output)
            elif pin in ("CLK", "GATE_N") and master.startswith("sg13g2_"):
                found["registers"].append(inst)
            elif pin == "CLK":
                found["macros"].append(inst)
            else:
                found["other"].append(f"{inst} {master} {pin}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, placed, nets = read_def(args.def_path)
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    # explicit gates by group
    explicit = {name for name, (master, _, _) in placed.items()
                if "slgcp" in master and name.endswith("/u_cell")}
    members = {label: [] for label, _, _ in GROUPS}
    for name in sorted(explicit):
        for label, prefix, _ in GROUPS:
            if re.match(prefix, name):
                members[label].append(name)
                break
        else:
            raise SystemExit(f"picture: gate {name} belongs to no group")
    for label, names in members.items():
        if not names:
            raise SystemExit(f"picture: no explicit gate in the {label}")

    # subtrees
    subtrees = {}
    problems = []
    notes = []
    for label, names in members.items():
        total = {"gates": set(), "registers": set(), "buffers": set(), "macros": set()}
        for gate in names:
            if "GCLK" not in pins_of.get(gate, {}):
                problems.append(f"{gate}: output not connected")
                continue
            found = trace(gate, placed, nets, pins_of, explicit)
            if not found["registers"] and not found["macros"]:
                problems.append(f"{gate}: no register below")
            problems += [f"{gate}: load {entry}" for entry in found["other"]]
            notes += [f"{inner} sits below {gate}" for inner in found["nested"]]
            notes += [f"{inverter} inverts the clock below {gate}" for inverter in found["inverters"]]
            for kind in total:
                total[kind].update(found[kind])
        subtrees[label] = total

    # marker layers
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    sizes = {}

    def box_of(inst):
        master, x, y = placed[inst]
        if master not in sizes:
            cell = layout.cell(master)
            if cell is None:
                raise SystemExit(f"picture: no cell {master} in the GDS")
            sizes[master] = (cell.bbox().width(), cell.bbox().height())
        width, height = sizes[master]
        return db.Box(round(x / dbu), round(y / dbu), round(x / dbu) + width, round(y / dbu) + height)

    layers = {}
    for number, (label, _, _) in enumerate(GROUPS):
        layers[1000 + number] = layout.layer(db.LayerInfo(1000 + number, 0, label))
        shapes = top.shapes(layers[1000 + number])
        for kind in ("gates", "registers", "buffers", "macros"):
            for inst in subtrees[label][kind]:
                shapes.insert(box_of(inst).enlarged(round(0.3 / dbu)))
    layers[GATE_LAYER] = layout.layer(db.LayerInfo(GATE_LAYER, 0, "explicit gates"))
    gate_shapes = top.shapes(layers[GATE_LAYER])
    half = round(GATE_SIZE / 2 / dbu)
    for inst in explicit:
        center = box_of(inst).center()
        gate_shapes.insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))

    # legend below the die
    legend = top.shapes(layout.layer(db.LayerInfo(LEGEND_LAYER, 0, "legend")))
    letters = db.TextGenerator.default_generator()
    text_height = 22.0
    row = 40.0
    entries = [(label, 1000 + number) for number, (label, _, _) in enumerate(GROUPS)]
    entries.append(("explicit gates (pic_clock_gate)", GATE_LAYER))
    for index, (label, number) in enumerate(entries):
        column, line = index % 3, index // 3
        x = die[0] + column * (die[2] - die[0]) / 3
        y = die[1] - 60.0 - line * row
        swatch = db.Box(round(x / dbu), round(y / dbu), round((x + 30) / dbu), round((y + text_height) / dbu))
        top.shapes(layers[number]).insert(swatch)
        glyphs = letters.text(label, dbu, text_height).moved(round((x + 40) / dbu), round(y / dbu))
        legend.insert(glyphs)
    bottom = die[1] - 60.0 - (len(entries) - 1) // 3 * row - 20.0

    marked = args.out + ".oas"
    layout.write(marked)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.load_layout(marked)
    view.add_missing_layers()
    view.max_hier()
    colors = {1000 + number: color for number, (_, _, color) in enumerate(GROUPS)}
    colors[GATE_LAYER] = GATE_COLOR
    colors[LEGEND_LAYER] = 0xffffff
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        number = props.source_layer
        shown = (number, props.source_datatype) in SHOWN or number in colors
        props.visible = shown
        if number in colors:
            props.fill_color = props.frame_color = colors[number]
            props.dither_pattern = 0
            if number == GATE_LAYER:
                props.frame_color = 0xffffff
                props.width = 2
        elif shown:
            props.fill_color = props.frame_color = 0x505050
            props.dither_pattern = 1
        view.set_layer_properties(iterator, props)
        iterator.next()

    view.zoom_box(db.DBox(die[0] - 10, bottom - 10, die[2] + 10, die[3] + 10))
    scale = HEIGHT / (die[3] - bottom + 20)
    view.save_image(args.out, round((die[2] - die[0] + 20) * scale), HEIGHT)
    os.remove(marked)

    # counts
    print(f"{'group':<20}{'gates':>7}{'inferred':>10}{'registers':>11}{'buffers':>9}{'macros':>8}")
    for label, _, _ in GROUPS:
        total = subtrees[label]
        print(f"{label:<20}{len(members[label]):>7}{len(total['gates']):>10}"
              f"{len(total['registers']):>11}{len(total['buffers']):>9}{len(total['macros']):>8}")
    for note in notes:
        print(f"picture: {note}")
    print(f"picture: {len(explicit)} explicit gates, {args.out}")

    # a load that the trace can't place still leaves the picture, but fails the run
    for problem in problems:
        print(f"picture: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
