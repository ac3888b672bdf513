#!/usr/bin/env python3
# Spare-cell clusters on the layout's DEF: inventory, ties, outputs and distances

import argparse
import collections
import os
import re
import sys
import time

CHECK = "spares"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
MACRO_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# The flow draws the tie wiring on these layers only; the trunk is on Metal2
# and every tied pin takes one Via1.
TIE_LAYERS = ("Metal1", "Via1", "Metal2")
TRUNK_LAYER = "Metal2"
PIN_CUT = "Via1"
TIE_CELLS = {"sg13g2_tiehi": ("tiehi", "hi"), "sg13g2_tielo": ("tielo", "lo")}
DOMAINS = ("clk", "cfg_clk")
FLOP_PINS = ("D", "CLK", "RESET_B", "SCE", "SCD", "Q")
CLOCK_GATE_PINS = {"CLK", "GATE", "GCLK"}
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORT = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT_PORT = re.compile(r"^scan_out\[\d+\]$")
SCAN_OUT_BUFFER = re.compile(r"^scan_out_buffer_\d+$")
SITE_NAME = re.compile(r"^[A-Za-z0-9]\w*$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_|tap|antenna", re.IGNORECASE)
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
RULE_NAMES = ("VIARULE", "LAYERS", "PATTERN")
TRACE_DEPTH = 64
BUCKET = 4000


class SpareError(Exception):
    pass


def opened(path, what):
    if not path or not os.path.isfile(path):
        raise SpareError(f"{what} {path} not found")
    return open(path, encoding="utf-8")


def um(value, dbu):
    return value / dbu


def short(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += f" and {len(names) - count} more"
    return text


# Rectangles are (x1, y1, x2, y2) with x1 <= x2, y1 <= y2. Shapes that share an
# edge or overlap are joined; shapes that meet at one corner are not.

def touch(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width >= 0 and height >= 0 and (width > 0 or height > 0)


def transform(rect, orient, width, height):
    # Point (x, y) of a cell of size width x height, placed at the origin
    x1, y1, x2, y2 = rect
    points = ((x1, y1), (x2, y2))
    if orient == "N":
        moved = points
    elif orient == "S":
        moved = [(width - x, height - y) for x, y in points]
    elif orient == "FN":
        moved = [(width - x, y) for x, y in points]
    elif orient == "FS":
        moved = [(x, height - y) for x, y in points]
    elif orient == "W":
        moved = [(height - y, x) for x, y in points]
    elif orient == "E":
        moved = [(y, width - x) for x, y in points]
    elif orient == "FW":
        moved = [(height - y, width - x) for x, y in points]
    elif orient == "FE":
        moved = [(y, x) for x, y in points]
    else:
        raise SpareError(f"orientation {orient} is not one of {', '.join(ORIENTS)}")
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def rotate(rect, orient):
    # Via shapes turn about the via's own origin
    x1, y1, x2, y2 = rect
    corners = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }[orient]
    a, b = corners(x1, y1)
    c, d = corners(x2, y2)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# LEF

Macro = collections.namedtuple("Macro", "name cls subclass width height origin pins obs approximate path")
Pin = collections.namedtuple("Pin", "name direction use shapes")


class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.rules = {}

    def width(self, layer):
        if layer not in self.layers or self.layers[layer].get("width") is None:
            raise SpareError(f"layer {layer} has no default width in the technology LEF")
        return self.layers[layer]["width"]

    def metal_layers(self, layers):
        routing = [layer for layer in layers if self.layers.get(layer, {}).get("type") == "ROUTING"]
        return sorted(set(routing), key=self.layer_order.index)


def strip_comment(line):
    quoted = False
    for index, character in enumerate(line):
        if character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            return line[:index]
    return line


def lef_tokens(path):
    tokens = []
    pattern = re.compile(r'"[^"]*"|;|[^\s;]+')
    with opened(path, "LEF") as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = strip_comment(line)
            tokens.extend((word, number) for word in pattern.findall(line))
    return tokens


def read_lef(path, library):
    tokens = lef_tokens(path)
    position = 0

    def where():
        number = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        return f"{path}:{number}"

    def peek(offset=0):
        index = position + offset
        return tokens[index][0] if index < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise SpareError(f"{path}: ends in the middle of a statement")
        position += 1
        return tokens[position - 1][0]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def is_end(name):
        return peek() is not None and peek().upper() == "END" and peek(1) == name

    def skip_block(name):
        while not is_end(name):
            if peek() is None:
                raise SpareError(f"{path}: no END {name}")
            take()
        take()
        take()

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise SpareError(f"{where()}: '{word}' is not a number")

    def geometry(owner):
        # LAYER, RECT, POLYGON and VIA statements up to a bare END
        shapes = []
        approximate = False
        layer = None
        while True:
            if peek() is None:
                raise SpareError(f"{path}: geometry of {owner} has no END")
            if peek().upper() == "END":
                take()
                return shapes, approximate
            words = statement()
            key = words[0].upper() if words else ""
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                values = words[1:]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                if values and values[0].upper() == "ITERATE":
                    raise SpareError(f"{where()}: ITERATE in {owner} is not read")
                coordinates = [number(word) for word in values]
                if layer is None or len(coordinates) < 4 or len(coordinates) % 2:
                    raise SpareError(f"{where()}: {key} of {owner} is not read")
                xs, ys = coordinates[0::2], coordinates[1::2]
                if key == "POLYGON":
                    approximate = True
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key == "VIA":
                values = words[1:]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                x, y, name = number(values[0]), number(values[1]), values[2]
                if name not in library.vias:
                    raise SpareError(f"{where()}: via {name} in {owner} is not defined")
                for via_layer, rect in library.vias[name]:
                    shapes.append((via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
            elif key in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET"):
                continue
            else:
                raise SpareError(f"{where()}: '{' '.join(words[:3])}' in the geometry of {owner} is not read")

    def read_layer(name):
        entry = library.layers.setdefault(name, {"type": None, "width": None})
        if name not in library.layer_order:
            library.layer_order.append(name)
        while not is_end(name):
            words = statement()
            if not words:
                continue
            key = words[0].upper()
            if key == "TYPE":
                entry["type"] = words[1].upper()
            elif key == "WIDTH" and len(words) == 2 and entry["width"] is None:
                entry["width"] = number(words[1])
        take()
        take()

    def read_via(name):
        while peek() is not None and peek().upper() in ("DEFAULT", "GENERATED", "TOPOFSTACKONLY"):
            take()
        shapes = []
        rule = {}
        layer = None
        while not is_end(name):
            words = statement()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                values = words[1:]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                coordinates = [number(word) for word in values]
                xs, ys = coordinates[0::2], coordinates[1::2]
                if layer is None or len(coordinates) < 4:
                    raise SpareError(f"{where()}: shape of via {name} is not read")
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                rule[key] = words[1:]
            elif key in ("RESISTANCE", "PROPERTY", "FOREIGN"):
                continue
            else:
                raise SpareError(f"{where()}: '{key}' in via {name} is not read")
        take()
        take()
        if rule:
            numbers = {key: values if key in RULE_NAMES else [number(value) for value in values] for key, values in rule.items()}
            shapes = rule_via(name, numbers, where())
        library.vias[name] = shapes

    def read_macro(name):
        cls, subclass = None, None
        size = None
        origin = (0.0, 0.0)
        pins = {}
        obs = []
        approximate = False
        while not is_end(name):
            if peek() is None:
                raise SpareError(f"{path}: macro {name} has no END")
            key = peek().upper()
            if key == "PIN":
                take()
                pin_name = take()
                direction, use, shapes = None, "SIGNAL", []
                while not is_end(pin_name):
                    if peek() is None:
                        raise SpareError(f"{path}: pin {pin_name} of {name} has no END")
                    if peek().upper() == "PORT":
                        take()
                        port, rough = geometry(f"{name}/{pin_name}")
                        shapes.extend(port)
                        approximate = approximate or rough
                        continue
                    words = statement()
                    if words and words[0].upper() == "DIRECTION":
                        direction = words[1].upper()
                    elif words and words[0].upper() == "USE":
                        use = words[1].upper()
                take()
                take()
                pins[pin_name] = Pin(pin_name, direction, use, shapes)
            elif key == "OBS":
                take()
                shapes, rough = geometry(f"{name} OBS")
                obs.extend(shapes)
                approximate = approximate or rough
            else:
                words = statement()
                if not words:
                    continue
                key = words[0].upper()
                if key == "CLASS":
                    cls = words[1].upper()
                    subclass = words[2].upper() if len(words) > 2 else None
                elif key == "SIZE":
                    if len(words) != 4 or words[2].upper() != "BY":
                        raise SpareError(f"{where()}: SIZE of {name} is not read")
                    size = (number(words[1]), number(words[3]))
                elif key == "ORIGIN":
                    origin = (number(words[1]), number(words[2]))
        take()
        take()
        if size is None or cls is None:
            raise SpareError(f"{path}: macro {name} has no SIZE or CLASS")
        library.macros[name] = Macro(name, cls, subclass, size[0], size[1], origin, pins, obs, approximate, path)

    while position < len(tokens):
        word = take()
        key = word.upper()
        if key == "END":
            if (peek() or "").upper() == "LIBRARY":
                return
            raise SpareError(f"{where()}: END {peek()} outside a block")
        elif key == "MACRO":
            read_macro(take())
        elif key == "LAYER":
            read_layer(take())
        elif key == "VIA":
            read_via(take())
        elif key in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            skip_block(take())
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
            skip_block(word)
        elif key == "BEGINEXT":
            while (peek() or "ENDEXT").upper() != "ENDEXT":
                take()
            take()
        else:
            while take() != ";":
                pass


def rule_via(name, rule, where):
    # A via given by its rule's parameters: a centred array of cuts with an
    # enclosure on the layer below and above
    try:
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    except (KeyError, ValueError):
        raise SpareError(f"{where}: via {name} lacks a rule parameter")
    if "PATTERN" in rule:
        raise SpareError(f"{where}: via {name} has a cut PATTERN, which is not read")
    rows, columns = rule.get("ROWCOL", (1, 1))
    rows, columns = int(rows), int(columns)
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for column in range(columns):
        for row in range(rows):
            x = -width / 2 + column * (cut_x + space_x) + origin_x
            y = -height / 2 + row * (cut_y + space_y) + origin_y
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    shapes.append((bottom, (-width / 2 - bottom_x + origin_x + offset[0], -height / 2 - bottom_y + origin_y + offset[1],
                            width / 2 + bottom_x + origin_x + offset[0], height / 2 + bottom_y + origin_y + offset[1])))
    shapes.append((top, (-width / 2 - top_x + origin_x + offset[2], -height / 2 - top_y + origin_y + offset[3],
                         width / 2 + top_x + origin_x + offset[2], height / 2 + top_y + origin_y + offset[3])))
    return shapes


def load_macro_lefs(library, masters, folder):
    missing = []
    for master in sorted(masters):
        if master in library.macros:
            continue
        path = os.path.join(folder, f"{master}.lef") if folder else None
        if path and os.path.isfile(path):
            read_lef(path, library)
        if master not in library.macros:
            missing.append(master)
    if missing:
        raise SpareError(f"no LEF defines {short(missing)} (cell LEF, --lef or {folder}/MASTER.lef)")


# Plan of the clusters

# A cluster takes its site's name, as its cells and tie nets do
# (spare_c00_nand4_0, spare_c00_hi)
Cluster = collections.namedtuple("Cluster", "name x y kind domain masters")


def read_plan(path, library):
    kinds = {}
    sites = []
    with opened(path, "plan") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "kind" and len(words) >= 3:
                if words[1] in kinds:
                    raise SpareError(f"{path}:{number}: kind {words[1]} is defined twice")
                for master in words[2:]:
                    if master in TIE_CELLS:
                        raise SpareError(f"{path}:{number}: kind {words[1]} lists {master}, which every cluster has once")
                    if master not in library.macros:
                        raise SpareError(f"{path}:{number}: {master} is not in the cell LEF")
                kinds[words[1]] = words[2:]
            elif words[0] == "site" and len(words) == 6:
                try:
                    x, y = float(words[2]), float(words[3])
                except ValueError:
                    raise SpareError(f"{path}:{number}: site {words[1]} has no location in um")
                if words[5] not in DOMAINS:
                    raise SpareError(f"{path}:{number}: domain {words[5]} is not {' or '.join(DOMAINS)}")
                if not SITE_NAME.match(words[1]) or words[1] in [site[1] for site in sites]:
                    raise SpareError(f"{path}:{number}: site name {words[1]} is not a new name of letters, digits and _")
                sites.append((number, words[1], x, y, words[4], words[5]))
            else:
                raise SpareError(f"{path}:{number}: '{line}' is not a kind or site line")
    if not sites:
        raise SpareError(f"{path} has no site")
    clusters = []
    for number, site, x, y, kind, domain in sites:
        if kind not in kinds:
            raise SpareError(f"{path}:{number}: kind {kind} is not defined")
        masters = collections.Counter(kinds[kind])
        masters.update(list(TIE_CELLS))
        clusters.append(Cluster(site, x, y, kind, domain, masters))
    return clusters


# DEF

Component = collections.namedtuple("Component", "name master status x y orient")


class Net:
    __slots__ = ("name", "pins", "use", "rule", "elements", "special")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = None
        self.rule = None
        self.elements = []
        self.special = False


class Design:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.pin_net = {}


def split_statements(body):
    if '"' not in body:
        return body.split(";")
    statements, current, quoted = [], [], False
    for character in body:
        if character == '"':
            quoted = not quoted
        if character == ";" and not quoted:
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    statements.append("".join(current))
    return statements


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        try:
            value = float(word)
        except ValueError:
            raise SpareError(f"{where}: '{word}' is not a number")
        return value


class WiringReader:
    """Paths of regular and special wiring, as elements:
    ("wire", layer, rect, horizontal), ("rect", layer, rect) and
    ("via", name, x, y, orient)."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.widths = {}
        self.reaches = {}

    def default_width(self, layer, rule):
        key = (layer, rule)
        if key not in self.widths:
            if rule is None:
                self.widths[key] = round(self.library.width(layer) * self.design.dbu)
            elif rule in self.design.rules:
                widths = self.design.rules[rule]
                self.widths[key] = widths[layer] if layer in widths else round(self.library.width(layer) * self.design.dbu)
            else:
                raise SpareError(f"non-default rule {rule} is not in the DEF's NONDEFAULTRULES")
        return self.widths[key]

    def via_reaches(self, name, layers):
        key = (name, layers)
        if key not in self.reaches:
            self.reaches[key] = any(layer in layers for layer, _ in self.via_shapes(name, "N"))
        return self.reaches[key]

    def via_layers(self, name):
        shapes = self.via_shapes(name, "N")
        return self.library.metal_layers(layer for layer, _ in shapes)

    def via_shapes(self, name, orient):
        if name in self.design.vias:
            shapes = self.design.vias[name]
        elif name in self.library.vias:
            dbu = self.design.dbu
            shapes = [(layer, tuple(round(value * dbu) for value in rect)) for layer, rect in self.library.vias[name]]
            self.design.vias[name] = shapes
        else:
            raise SpareError(f"via {name} is defined in neither the DEF nor the LEF")
        if orient == "N":
            return shapes
        return [(layer, rotate(rect, orient)) for layer, rect in shapes]

    def path(self, tokens, index, special, rule, elements, where):
        count = len(tokens)
        while True:
            layer = tokens[index]
            index += 1
            if special:
                width = integer(tokens[index], where)
                index += 1
            else:
                width = self.default_width(layer, rule)
            extension = 0 if special else width / 2
            while index < count:
                word = tokens[index]
                if word == "TAPER":
                    width = self.default_width(layer, None)
                    extension = width / 2
                    index += 1
                elif word == "TAPERRULE":
                    width = self.default_width(layer, tokens[index + 1])
                    extension = width / 2
                    index += 2
                elif word == "MASK":
                    index += 2
                elif word == "STYLE" or (word == "+" and tokens[index + 1] == "STYLE"):
                    raise SpareError(f"{where}: wiring STYLE is not read")
                elif word == "+" and special and tokens[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                else:
                    break
            previous = None
            virtual = False
            half = width / 2
            while index < count:
                word = tokens[index]
                if word == "(":
                    x_word, y_word = tokens[index + 1], tokens[index + 2]
                    x = previous[0] if x_word == "*" else integer(x_word, where)
                    y = previous[1] if y_word == "*" else integer(y_word, where)
                    if tokens[index + 3] == ")":
                        ext = None
                        index += 4
                    else:
                        ext = integer(tokens[index + 3], where)
                        if tokens[index + 4] != ")":
                            raise SpareError(f"{where}: point ( {' '.join(tokens[index + 1:index + 5])} is not read")
                        index += 5
                    point = (x, y, extension if ext is None else ext)
                    if previous is not None and not virtual:
                        elements.append(segment(layer, half, previous, point, where))
                    previous = point
                    virtual = False
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+" or word == ";":
                    return index
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise SpareError(f"{where}: RECT in a path is not read")
                    dx1, dy1, dx2, dy2 = (integer(value, where) for value in tokens[index + 2:index + 6])
                    elements.append(("rect", layer, (previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                                                     previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2))))
                    index += 7
                else:
                    if previous is None:
                        raise SpareError(f"{where}: '{word}' before the first point of a path")
                    orient = "N"
                    if index + 1 < count and tokens[index + 1] in ORIENTS:
                        orient = tokens[index + 1]
                        index += 1
                    index += 1
                    elements.append(("via", word, previous[0], previous[1], orient))
                    metals = self.via_layers(word)
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                        if not special:
                            width = self.default_width(layer, rule)
                            extension = width / 2
                            half = width / 2
                    elif layer not in metals:
                        raise SpareError(f"{where}: via {word} does not reach the path's layer {layer}")
            else:
                return index


def segment(layer, half, start, end, where):
    x1, y1, e1 = start
    x2, y2, e2 = end
    if x1 == x2:
        low, high = (e1, e2) if y1 <= y2 else (e2, e1)
        return ("wire", layer, (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high), False)
    if y1 == y2:
        low, high = (e1, e2) if x1 <= x2 else (e2, e1)
        return ("wire", layer, (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half), True)
    raise SpareError(f"{where}: diagonal wire ( {x1} {y1} ) ( {x2} {y2} ) on {layer}")


def read_def(path, library, foreign, tie_names):
    with opened(path, "DEF") as handle:
        text = handle.read()
    design = Design()
    wiring = WiringReader(design, library)
    sections = {}
    position = 0
    word_pattern = re.compile(r"\s*(\S+)")
    single = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
    blocks = {"COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
              "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
    while True:
        match = word_pattern.match(text, position)
        if not match:
            raise SpareError(f"{path} ends without END DESIGN")
        word = match.group(1)
        if word.startswith("#"):
            position = text.find("\n", match.start(1))
            if position < 0:
                raise SpareError(f"{path} ends without END DESIGN")
            continue
        if word == "END":
            rest = text[match.end():match.end() + 40].split()
            if rest[:1] == ["DESIGN"]:
                break
            raise SpareError(f"{path}: END {rest[:1]} outside a section")
        if word in ("PROPERTYDEFINITIONS", "BEGINEXT"):
            closing = "END PROPERTYDEFINITIONS" if word == "PROPERTYDEFINITIONS" else "ENDEXT"
            end = text.find(closing, match.end())
            if end < 0:
                raise SpareError(f"{path}: {word} has no {closing}")
            position = end + len(closing)
            continue
        end = text.find(";", match.start(1))
        if end < 0:
            raise SpareError(f"{path}: statement {word} has no ';'")
        words = text[match.start(1):end].split()
        if word in blocks:
            closing = re.compile(rf"^\s*END\s+{word}\s*$", re.M).search(text, end)
            if not closing:
                raise SpareError(f"{path}: {word} has no END {word}")
            sections[word] = text[end + 1:closing.start()]
            position = closing.end()
        elif word in single:
            if word == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise SpareError(f"{path}: UNITS '{' '.join(words)}' is not read")
                design.dbu = int(words[3])
            position = end + 1
        else:
            raise SpareError(f"{path}: top-level statement {word} is not read")
    del text
    if design.dbu is None:
        raise SpareError(f"{path} has no UNITS DISTANCE MICRONS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise SpareError(f"{path} has no {needed} section")

    for statement in split_statements(sections.get("NONDEFAULTRULES", "")):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise SpareError(f"{path}: NONDEFAULTRULES statement '{' '.join(tokens[:3])}' is not read")
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = integer(tokens[index + 3], path)
        design.rules[tokens[1]] = widths

    for statement in split_statements(sections.get("VIAS", "")):
        tokens = statement.split()
        if not tokens:
            continue
        design.vias[tokens[1]] = def_via(tokens, path)

    for statement in split_statements(sections["COMPONENTS"]):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise SpareError(f"{path}: component '{' '.join(tokens[:3])}' is not read")
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                    raise SpareError(f"{path}: placement of {name} is not read")
                status = token
                x, y = integer(tokens[index + 2], path), integer(tokens[index + 3], path)
                orient = tokens[index + 5]
        design.components[name] = Component(name, master, status, x, y, orient)

    for statement in split_statements(sections.get("PINS", "")):
        tokens = statement.split()
        if not tokens:
            continue
        name = tokens[1]
        net, direction = None, None
        for index, token in enumerate(tokens[:-1]):
            if token == "NET" and tokens[index - 1] == "+":
                net = tokens[index + 1]
            elif token == "DIRECTION" and tokens[index - 1] == "+":
                direction = tokens[index + 1]
        design.ports[name] = (net, direction)

    # A net can stand in both sections: its connections in NETS and its wiring
    # in SPECIALNETS, as the floorplan writes the tie nets
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in split_statements(sections.get(section, "")):
            tokens = statement.split()
            if not tokens:
                continue
            if tokens[0] != "-":
                raise SpareError(f"{path}: {section} statement '{' '.join(tokens[:3])}' is not read")
            read_net(design, wiring, tokens, special, tokens[1] in tie_names, foreign, f"{path} {section} {tokens[1]}")
    return design, wiring


def def_via(tokens, path):
    name = tokens[1]
    where = f"{path} via {name}"
    shapes = []
    rule = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise SpareError(f"{where}: '{tokens[index]}' is not read")
        key = tokens[index + 1]
        index += 2
        if key == "RECT":
            layer = tokens[index]
            if tokens[index + 1] == "+" and tokens[index + 2] == "MASK":
                index += 3
            else:
                index += 1
            values = [integer(tokens[index + offset], where) for offset in (1, 2, 5, 6)]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
            index += 8
        elif key == "POLYGON":
            raise SpareError(f"{where}: POLYGON is not read")
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            rule[key] = values if key in RULE_NAMES else [integer(value, where) for value in values]
        else:
            raise SpareError(f"{where}: + {key} is not read")
    if rule:
        shapes.extend(rule_via(name, rule, where))
    return shapes


NET_SKIPPED = {"SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "VOLTAGE": 1, "FREQUENCY": 1,
               "XTALK": 1, "FIXEDBUMP": 0}


def read_net(design, wiring, tokens, special, keep, foreign, where):
    # A tie net keeps its wiring; every other net passes its shapes on the tie
    # layers to the foreign list
    name = tokens[1]
    net = design.nets.get(name)
    if net is None:
        net = design.nets[name] = Net(name)
    net.special = net.special or special
    index = 2
    count = len(tokens)
    while index < count and tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        close = tokens.index(")", index)
        component, pin = tokens[index + 1], tokens[index + 2]
        if component == "*":
            if keep:
                raise SpareError(f"{where}: wildcard connection ( * {pin} ) on a tie net")
        else:
            key = (component, pin)
            net.pins.append(key)
            design.pin_net[key] = name
        index = close + 1
    elements = net.elements if keep else []
    while index < count:
        if tokens[index] != "+":
            raise SpareError(f"{where}: '{tokens[index]}' is not read")
        key = tokens[index + 1]
        index += 2
        if key == "USE":
            net.use = tokens[index]
            index += 1
        elif key == "NONDEFAULTRULE":
            net.rule = tokens[index]
            index += 1
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = wiring.path(tokens, index, special, net.rule, elements, where)
        elif key == "RECT" and special:
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            values = [integer(tokens[index + offset], where) for offset in (1, 2, 5, 6)]
            elements.append(("rect", layer, (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3]))))
            index += 8
        elif key == "VIA" and special:
            via = tokens[index]
            index += 1
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while index < count and tokens[index] == "(":
                elements.append(("via", via, integer(tokens[index + 1], where), integer(tokens[index + 2], where), orient))
                index += 4
        elif key == "POLYGON" and special:
            if keep:
                raise SpareError(f"{where}: POLYGON on a tie net is not read")
            layer = tokens[index]
            index += 1
            points = []
            while index < count and tokens[index] == "(":
                points.append((integer(tokens[index + 1], where), integer(tokens[index + 2], where)))
                index += 4
            xs, ys = [x for x, _ in points], [y for _, y in points]
            elements.append(("rect", layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key == "PROPERTY":
            while index < count and tokens[index] != "+":
                index += 1
        elif key in NET_SKIPPED:
            index += NET_SKIPPED[key]
        else:
            raise SpareError(f"{where}: + {key} is not read")
    if not keep:
        for element in elements:
            if (element[1] in TIE_LAYERS) if element[0] != "via" else wiring.via_reaches(element[1], TIE_LAYERS):
                foreign.append((name, element))


# Shapes of nets and cells

def element_shapes(element, wiring):
    if element[0] == "via":
        _, name, x, y, orient = element
        return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for layer, rect in wiring.via_shapes(name, orient)]
    return [(element[1], element[2])]


def is_trunk(element):
    # A trunk shape runs east-west on the trunk layer: a wire drawn that way or
    # a rectangle at least twice as wide as it is tall
    if element[0] == "via" or element[1] != TRUNK_LAYER:
        return False
    if element[0] == "wire":
        return element[3]
    rect = element[2]
    return rect[2] - rect[0] >= 2 * (rect[3] - rect[1])


def element_label(element, dbu):
    if element[0] == "via":
        return f"{element[1]} at ({um(element[2], dbu):.3f}, {um(element[3], dbu):.3f})"
    rect = element[2]
    return (f"{element[1]} {element[0]} ({um(rect[0], dbu):.3f}, {um(rect[1], dbu):.3f})"
            f"-({um(rect[2], dbu):.3f}, {um(rect[3], dbu):.3f})")


def cell_box(component, macro, dbu):
    width, height = round(macro.width * dbu), round(macro.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def cell_shapes(component, macro, dbu, pin=None, layers=None):
    # Pin (or, with pin None, every pin and obstruction) shapes placed in the design
    width, height = macro.width * dbu, macro.height * dbu
    origin_x, origin_y = macro.origin
    if pin is not None:
        groups = [(pin, macro.pins[pin].shapes)]
    else:
        groups = [(name, entry.shapes) for name, entry in macro.pins.items()] + [(None, macro.obs)]
    placed = []
    for name, shapes in groups:
        for layer, rect in shapes:
            if layers is not None and layer not in layers:
                continue
            local = ((rect[0] + origin_x) * dbu, (rect[1] + origin_y) * dbu, (rect[2] + origin_x) * dbu, (rect[3] + origin_y) * dbu)
            x1, y1, x2, y2 = transform(local, component.orient, width, height)
            placed.append((name, layer, (round(x1) + component.x, round(y1) + component.y,
                                         round(x2) + component.x, round(y2) + component.y)))
    return placed


def stub_of(nodes, neighbours, pin_nodes, via):
    # The via on a tied pin and every shape joined to it short of a pin or a trunk
    stub = {via}
    pending = [via]
    while pending:
        current = pending.pop()
        for other in neighbours[current]:
            if other not in stub and other not in pin_nodes and not nodes[other]["trunk"]:
                stub.add(other)
                pending.append(other)
    return stub


class ShapeIndex:
    """Tie-net shapes in buckets, against which every other shape is held."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.areas = set()

    @staticmethod
    def span(rect):
        return range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1), range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1)

    def add(self, layer, rect, owner):
        columns, rows = self.span(rect)
        for column in columns:
            for row in rows:
                self.buckets[(layer, column, row)].append((rect, owner))
                self.areas.add((column, row))

    def near(self, rect):
        columns, rows = self.span(rect)
        return any((column, row) in self.areas for column in columns for row in rows)

    def hits(self, layer, rect):
        found = []
        columns, rows = self.span(rect)
        for column in columns:
            for row in rows:
                for other, owner in self.buckets.get((layer, column, row), ()):
                    if touch(rect, other) and owner not in found:
                        found.append(owner)
        return found


# Rules

Fault = collections.namedtuple("Fault", "rule text")


class Checker:
    def __init__(self, options):
        self.options = options
        self.faults = []

    def fault(self, rule, text):
        self.faults.append(Fault(rule, text))

    def run(self):
        options = self.options
        started = time.time()
        library = Library()
        for path in [options.tech_lef, options.cell_lef] + (options.lef or []):
            read_lef(path, library)
        self.library = library
        clusters = read_plan(options.plan, library)
        self.clusters = {cluster.name: cluster for cluster in clusters}
        self.tie_names = {f"spare_{cluster.name}_{level}" for cluster in clusters for _, level in TIE_CELLS.values()}
        used = self.read_used(options.used) if options.used else set()

        tie_index = ShapeIndex()
        foreign = []
        design, wiring = read_def(options.def_file, library, foreign, self.tie_names)
        self.design, self.wiring = design, wiring
        masters = {component.master for component in design.components.values()}
        load_macro_lefs(library, masters, options.macro_lef_dir)
        self.read_time = time.time() - started

        spares = self.inventory(clusters, used)
        if not spares:
            raise SpareError("the DEF holds no spare cell (spare_*)")
        self.outputs_and_inputs(spares, used)
        self.tie_nets(spares, tie_index)
        self.foreign_shorts(tie_index, foreign)
        self.component_shorts(tie_index)
        distances = None if options.floorplan else self.distances(spares, used)
        self.elapsed = time.time() - started
        return spares, distances

    def read_used(self, path):
        names = set()
        with opened(path, "used-spare list") as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                if len(line.split()) != 1:
                    raise SpareError(f"{path}:{number}: '{line}' is not one instance name")
                if line in names:
                    self.fault("used", f"{line} is listed twice in {path}")
                names.add(line)
        return names

    # Inventory against the plan

    def inventory(self, clusters, used):
        design = self.design
        spares = {}
        found = collections.defaultdict(collections.Counter)
        for component in design.components.values():
            if not component.name.startswith("spare_"):
                continue
            cluster = self.cluster_of(component.name)
            if cluster is None:
                self.fault("inventory", f"{component.name} ({component.master}) is not in a cluster of the plan")
                continue
            if component.status == "UNPLACED":
                self.fault("inventory", f"{component.name} is not placed")
                continue
            found[cluster][component.master] += 1
            spares[component.name] = (component, cluster)
        for cluster in clusters:
            counted = found[cluster.name]
            for master in sorted(set(cluster.masters) | set(counted)):
                planned, placed = cluster.masters.get(master, 0), counted.get(master, 0)
                if placed < planned:
                    self.fault("inventory", f"cluster {cluster.name} (kind {cluster.kind}) lacks {planned - placed} {master} "
                                            f"(plan {planned}, DEF {placed})")
                elif placed > planned:
                    self.fault("inventory", f"cluster {cluster.name} (kind {cluster.kind}) has {placed - planned} {master} "
                                            f"that the plan does not count (plan {planned}, DEF {placed})")
            for master, (role, _) in TIE_CELLS.items():
                name = f"spare_{cluster.name}_{role}"
                component = design.components.get(name)
                if component is None or component.master != master:
                    self.fault("inventory", f"cluster {cluster.name} has no {master} named {name}")
        for name in sorted(used):
            if name not in spares:
                self.fault("used", f"{name} is listed as used but is not a placed spare cell of the plan")
            elif spares[name][0].master in TIE_CELLS:
                self.fault("used", f"{name} is a tie cell, which the rules never count as used")
        return spares

    def cluster_of(self, name):
        # The longest site name that prefixes the instance name, so that a
        # site band1 does not take the cells of band1_west
        found = [cluster for cluster in self.clusters if name.startswith(f"spare_{cluster}_") and len(name) > len(cluster) + 7]
        return max(found, key=len) if found else None

    # Outputs and inputs of every spare

    def signal_pins(self, master, direction):
        macro = self.library.macros[master]
        return [pin.name for pin in macro.pins.values() if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

    def is_flop(self, master):
        return all(pin in self.library.macros[master].pins for pin in FLOP_PINS)

    def loads(self, net_name, source):
        net = self.design.nets.get(net_name)
        if net is None:
            return []
        return [pin for pin in net.pins if pin != source]

    def drivers(self, net_name):
        net = self.design.nets.get(net_name)
        found = []
        if net is None:
            return found
        for component, pin in net.pins:
            if component == "PIN":
                port = self.design.ports.get(pin)
                if port and port[1] == "INPUT":
                    found.append((component, pin))
                continue
            entry = self.design.components.get(component)
            macro = self.library.macros.get(entry.master) if entry else None
            if macro and pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
                found.append((component, pin))
        return found

    def passes(self, component, clock):
        # The input that a buffer, inverter, delay cell or (for clocks) clock
        # gate passes on to its output
        master = self.library.macros[self.design.components[component].master]
        inputs = [name for name, pin in master.pins.items() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
        outputs = [name for name, pin in master.pins.items() if pin.direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0]
        if clock and CLOCK_GATE_PINS <= set(master.pins):
            return "CLK"
        return None

    def source(self, component, pin, clock=False):
        net_name = self.design.pin_net.get((component, pin))
        for _ in range(TRACE_DEPTH):
            if net_name is None:
                return None, "unconnected"
            drivers = self.drivers(net_name)
            if len(drivers) != 1:
                return None, f"net {net_name} has {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "PIN":
                return driver, net_name
            through = self.passes(driver[0], clock)
            if through is None:
                return driver, net_name
            net_name = self.design.pin_net.get((driver[0], through))
        return None, "too deep"

    def scan_path(self, component, pin):
        # Loads of a flop output, through buffers: scan inputs and all else
        scan, other = [], []
        pending = [(component, pin)]
        seen = set()
        while pending:
            driver = pending.pop()
            if driver in seen:
                continue
            seen.add(driver)
            for load in self.loads(self.design.pin_net.get(driver), driver):
                name, load_pin = load
                if name == "PIN":
                    (scan if SCAN_OUT_PORT.match(load_pin) else other).append(load)
                    continue
                master = self.library.macros[self.design.components[name].master]
                if master.cls == "CORE" and master.subclass == "ANTENNACELL":
                    continue
                if load_pin == "SCD" and "SCD" in master.pins:
                    scan.append(load)
                elif SCAN_OUT_BUFFER.match(name) and master.pins[load_pin].direction == "INPUT":
                    scan.append(load)
                elif self.passes(name, False) == load_pin:
                    outputs = [entry.name for entry in master.pins.values() if entry.direction == "OUTPUT"]
                    pending.append((name, outputs[0]))
                else:
                    other.append(load)
        return scan, other

    def domain_sources(self):
        # Reset sources of every other flop, by the clock port it traces to
        sources = collections.defaultdict(set)
        for component in self.design.components.values():
            if component.name.startswith("spare_"):
                continue
            macro = self.library.macros.get(component.master)
            if macro is None or not all(pin in macro.pins for pin in ("CLK", "RESET_B")) or "GCLK" in macro.pins:
                continue
            clock, _ = self.source(component.name, "CLK", clock=True)
            reset, _ = self.source(component.name, "RESET_B")
            if clock and clock[0] == "PIN" and reset:
                reset_master = self.design.components[reset[0]].master if reset[0] != "PIN" else None
                if reset_master not in TIE_CELLS:
                    sources[clock[1]].add(reset)
        return sources

    def outputs_and_inputs(self, spares, used):
        design = self.design
        reset_sources = None
        self.state = {}
        for name, (component, cluster) in sorted(spares.items()):
            master = component.master
            if master in TIE_CELLS:
                self.state[name] = "tie"
                continue
            flop = self.is_flop(master)
            outputs = self.signal_pins(master, "OUTPUT")
            loads = []
            scan = []
            for pin in outputs:
                if flop:
                    found, other = self.scan_path(name, pin)
                    scan.extend(found)
                    loads.extend(other)
                else:
                    loads.extend(self.loads(design.pin_net.get((name, pin)), (name, pin)))
            listed = name in used
            self.state[name] = "used" if listed else "free"
            load_text = short(f"{load}/{load_pin}" for load, load_pin in loads)
            if listed and not loads:
                self.fault("used", f"{name} is listed as used but its output drives nothing"
                                   + (" beyond the scan path" if flop else ""))
            elif not listed and loads:
                self.fault("output", f"free spare {name} drives {load_text}"
                                     + (", beyond the scan path" if flop else "") + " and is not listed as used")
            if flop:
                self.flop_pins(name, cluster, scan)
                if reset_sources is None:
                    reset_sources = self.domain_sources()
                self.flop_reset(name, cluster, reset_sources)
            if listed:
                continue
            tied = ["D"] if flop else self.signal_pins(master, "INPUT")
            for pin in tied:
                net = design.pin_net.get((name, pin))
                if net is None:
                    self.fault("input", f"free spare {name} input {pin} is unconnected")
                elif net not in (f"spare_{cluster}_hi", f"spare_{cluster}_lo"):
                    self.fault("input", f"free spare {name} input {pin} is on {net}, not on spare_{cluster}_hi or _lo")

    def flop_pins(self, name, cluster, scan):
        domain = self.clusters[cluster].domain
        clock, reason = self.source(name, "CLK", clock=True)
        if clock is None or clock[0] != "PIN" or clock[1] != domain:
            found = reason if clock is None else f"{clock[0]}/{clock[1]}"
            self.fault("flop", f"spare flop {name} clock traces to {found}, not to port {domain} (cluster {cluster})")
        if self.options.floorplan:
            return
        enable, reason = self.source(name, "SCE")
        if enable is None or enable != ("PIN", SCAN_ENABLE_PORT):
            found = reason if enable is None else f"{enable[0]}/{enable[1]}"
            self.fault("flop", f"spare flop {name} SCE traces to {found}, not to port {SCAN_ENABLE_PORT}")
        data, reason = self.source(name, "SCD")
        chained = data is not None and (
            (data[0] == "PIN" and SCAN_IN_PORT.match(data[1])) or
            (data[0] != "PIN" and "SCD" in self.library.macros[self.design.components[data[0]].master].pins))
        if not chained:
            found = reason if data is None else f"{data[0]}/{data[1]}"
            self.fault("flop", f"spare flop {name} SCD traces to {found}, not to a scan flop or scan_in")
        if len(scan) != 1:
            self.fault("flop", f"spare flop {name} Q reaches {len(scan)} scan inputs"
                               + (f" ({short(f'{c}/{p}' for c, p in scan)})" if scan else "") + ", not one")

    def flop_reset(self, name, cluster, reset_sources):
        domain = self.clusters[cluster].domain
        reset, reason = self.source(name, "RESET_B")
        if reset is None:
            self.fault("flop", f"spare flop {name} RESET_B: {reason}")
            return
        if reset not in reset_sources.get(domain, set()):
            self.fault("flop", f"spare flop {name} RESET_B comes from {reset[0]}/{reset[1]}, which resets no other "
                               f"flop of {domain}")

    # Tie nets: layers, opens, leaves and shorts

    def tie_nets(self, spares, tie_index):
        design = self.design
        self.tie_nodes = {}
        self.tie_graphs = {}
        for cluster in self.clusters.values():
            for master, (role, level) in TIE_CELLS.items():
                net_name = f"spare_{cluster.name}_{level}"
                tie_cell = f"spare_{cluster.name}_{role}"
                output = self.signal_pins(master, "OUTPUT")[0]
                net = design.nets.get(net_name)
                if net is None:
                    self.fault("open", f"tie net {net_name} is not in the DEF")
                    continue
                self.tie_net(cluster, net, (tie_cell, output), spares, tie_index)

    def tie_net(self, cluster, net, output, spares, tie_index):
        design, library, wiring = self.design, self.library, self.wiring
        dbu = design.dbu
        nodes = []
        layers = set()
        first = None
        for element in net.elements:
            shapes = element_shapes(element, wiring)
            wrong = {layer for layer, _ in shapes if layer not in TIE_LAYERS}
            if wrong:
                layers.update(wrong)
                first = first or element_label(element, dbu)
            nodes.append({"kind": element[0], "element": element, "shapes": shapes, "label": element_label(element, dbu),
                          "trunk": is_trunk(element), "cut": any(layer == PIN_CUT for layer, _ in shapes)})
        if layers:
            self.fault("layer", f"tie net {net.name} has shapes on {', '.join(sorted(layers))} (first: {first})")
        for node in nodes:
            for layer, rect in node["shapes"]:
                tie_index.add(layer, rect, net.name)

        # Pins on the net
        pins = {}
        for key in net.pins:
            component, pin = key
            if component == "PIN":
                self.fault("open", f"tie net {net.name} reaches port {pin}")
                continue
            entry = design.components.get(component)
            macro = library.macros.get(entry.master) if entry else None
            if macro is None or pin not in macro.pins:
                raise SpareError(f"tie net {net.name} connects {component}/{pin}, which the DEF and LEF do not define")
            if key != output:
                owner = spares.get(component)
                direction = macro.pins[pin].direction
                if owner is None or owner[1] != cluster.name or direction != "INPUT" or entry.master in TIE_CELLS:
                    self.fault("input", f"tie net {net.name} reaches {component}/{pin}, which is not an input of "
                                        f"cluster {cluster.name}'s spares")
            if macro.approximate:
                raise SpareError(f"{entry.master} has polygon shapes, which the leaf test does not read")
            if entry.status == "UNPLACED":
                continue
            pins[key] = len(nodes)
            nodes.append({"kind": "pin", "key": key, "label": f"{component}/{pin}", "trunk": False, "cut": False,
                          "shapes": [(layer, rect) for _, layer, rect in cell_shapes(entry, macro, design.dbu, pin)]})
        if output not in pins:
            self.fault("open", f"tie net {net.name} does not hold its tie cell output {output[0]}/{output[1]}")
            return

        # Joins between nodes: shapes on one layer that touch
        neighbours = [set() for _ in nodes]
        for first in range(len(nodes)):
            for second in range(first + 1, len(nodes)):
                if any(layer_a == layer_b and touch(rect_a, rect_b)
                       for layer_a, rect_a in nodes[first]["shapes"] for layer_b, rect_b in nodes[second]["shapes"]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        self.tie_nodes[net.name] = nodes
        self.tie_graphs[net.name] = (nodes, neighbours, pins)

        def reached(start, removed):
            seen = {start}
            pending = [start]
            while pending:
                node = pending.pop()
                for other in neighbours[node]:
                    if other not in seen and other not in removed:
                        seen.add(other)
                        pending.append(other)
            return seen

        root = pins[output]
        connected = reached(root, set())
        tied = [key for key in pins if key != output]
        for key in tied:
            if pins[key] not in connected:
                self.fault("open", f"tie net {net.name} does not reach {key[0]}/{key[1]}")
        pin_nodes = set(pins.values())

        # A tied input of a free spare is a leaf when its one Via1 and its own
        # stub (the shapes from that via up to the trunk) carry no other pin
        # and can be taken away without cutting any other pin off the tie.
        for key in tied:
            component, pin = key
            if component not in spares or self.state.get(component) != "free" or pins[key] not in connected:
                continue
            node = pins[key]
            vias = [other for other in neighbours[node] if nodes[other]["cut"]]
            label = f"{component}/{pin} on {net.name}"
            if len(vias) != 1:
                self.fault("leaf", f"{label} has {len(vias)} Via1 on the pin, not one")
                continue
            stub = stub_of(nodes, neighbours, pin_nodes, vias[0])
            carried = sorted(nodes[other]["label"] for member in stub for other in neighbours[member]
                             if other in pin_nodes and other != node)
            if carried:
                self.fault("leaf", f"{label} is not a leaf: its Via1 and stub also join {short(set(carried))}")
                continue
            if not any(nodes[other]["trunk"] for member in stub for other in neighbours[member]):
                self.fault("leaf", f"{label} is not a leaf: its stub does not reach a {TRUNK_LAYER} trunk")
                continue
            remaining = reached(root, stub)
            lost = [other for other in tied if other != key and pins[other] in connected and pins[other] not in remaining]
            if lost:
                self.fault("leaf", f"{label} is not a leaf: without its Via1 and stub the tie no longer reaches "
                                   f"{short(f'{c}/{p}' for c, p in lost)}")
            elif node in remaining:
                self.fault("leaf", f"{label} is not a leaf: it stays joined to the tie without its Via1 and stub")

    def foreign_shorts(self, tie_index, foreign):
        design, wiring = self.design, self.wiring
        dbu = design.dbu
        reported = set()

        # Tie nets against each other
        for net_name, nodes in self.tie_nodes.items():
            for node in nodes:
                if node["kind"] == "pin":
                    continue
                for layer, rect in node["shapes"]:
                    if layer not in TIE_LAYERS:
                        continue
                    for other in tie_index.hits(layer, rect):
                        pair = tuple(sorted((net_name, other)))
                        if other != net_name and pair not in reported:
                            reported.add(pair)
                            self.fault("short", f"tie nets {pair[0]} and {pair[1]} touch on {layer} at {node['label']}")

        # Every other net's wiring on the tie layers
        for name, element in foreign:
            for layer, rect in element_shapes(element, wiring):
                if layer not in TIE_LAYERS:
                    continue
                for other in tie_index.hits(layer, rect):
                    if (other, name) not in reported:
                        reported.add((other, name))
                        self.fault("short", f"tie net {other} touches net {name} on {layer} at {element_label(element, dbu)}")

    def component_shorts(self, tie_index):
        design, library = self.design, self.library
        dbu = design.dbu
        for component in design.components.values():
            if component.status == "UNPLACED":
                continue
            macro = library.macros[component.master]
            if not tie_index.near(cell_box(component, macro, dbu)):
                continue
            for pin, layer, rect in cell_shapes(component, macro, dbu, layers=TIE_LAYERS):
                for net_name in tie_index.hits(layer, rect):
                    if pin is not None and design.pin_net.get((component.name, pin)) == net_name:
                        continue
                    what = f"pin {component.name}/{pin}" if pin else f"an obstruction of {component.name}"
                    on = design.pin_net.get((component.name, pin)) if pin else None
                    if pin and macro.pins[pin].use in ("POWER", "GROUND"):
                        on = macro.pins[pin].use.lower()
                    self.fault("short", f"tie net {net_name} touches {what} on {layer}" + (f" (net {on})" if on else ""))

    # Distances from the standard cells

    def standard(self, component):
        macro = self.library.macros[component.master]
        if macro.cls != "CORE" or macro.subclass in ("SPACER", "ANTENNACELL", "WELLTAP"):
            return False
        return not PHYSICAL_ONLY.search(component.master)

    def distances(self, spares, used):
        design, library = self.design, self.library
        dbu = design.dbu

        def centre(component):
            box = cell_box(component, library.macros[component.master], dbu)
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        targets = collections.defaultdict(list)
        for name, (component, _) in spares.items():
            if self.state.get(name) in ("free", "tie"):
                targets[component.master].append((centre(component), name))
        cells = []
        unplaced = 0
        for component in design.components.values():
            if component.name in spares or not self.standard(component):
                continue
            if component.status == "UNPLACED":
                unplaced += 1
                continue
            cells.append((centre(component), component.name))
        if unplaced:
            self.fault("distance", f"{unplaced} standard cells are not placed, so their distances are not measured")
        if not cells:
            self.fault("distance", "the DEF holds no placed standard cell to measure distances from")
            return None
        results = {}
        masters = sorted({component.master for component, _ in spares.values()})
        for master in masters:
            points = targets.get(master)
            if not points:
                results[master] = None
                continue
            worst = (-1, None, None)
            for (x, y), cell in cells:
                best = None
                for (spare_x, spare_y), spare in points:
                    distance = abs(x - spare_x) + abs(y - spare_y)
                    if best is None or distance < best[0]:
                        best = (distance, spare)
                if best[0] > worst[0]:
                    worst = (best[0], cell, best[1], (x, y))
            results[master] = (um(worst[0], dbu), worst[1], worst[2], (um(worst[3][0], dbu), um(worst[3][1], dbu)))
        return results


# Report

def report(checker, spares, distances, options):
    design, library = checker.design, checker.library
    dbu = design.dbu
    lines = [f"Spare cells in {options.def_file}",
             f"Plan {options.plan}, used list {options.used or 'none'}", ""]

    lines.append("Inventory")
    lines.append(f"{'type':<20} {'instance':<28} {'x_um':>10} {'y_um':>10} {'orient':<6} {'cluster':<7} state")
    for name, (component, cluster) in sorted(spares.items(), key=lambda item: (item[1][1], item[1][0].master, item[0])):
        lines.append(f"{component.master:<20} {name:<28} {um(component.x, dbu):>10.3f} {um(component.y, dbu):>10.3f} "
                     f"{component.orient:<6} {cluster:<7} {checker.state.get(name, 'free')}")

    summary = [f"{'type':<20} {'count':>5} {'free':>5} {'used':>5} {'area_um2':>10}"]
    counts = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (component, _) in spares.items():
        macro = library.macros[component.master]
        entry = counts[component.master]
        entry[0] += 1
        entry[1] += checker.state.get(name) in ("free", "tie")
        entry[2] += checker.state.get(name) == "used"
        entry[3] += macro.width * macro.height
    for master in sorted(counts):
        count, free, used, area = counts[master]
        summary.append(f"{master:<20} {count:>5} {free:>5} {used:>5} {area:>10.2f}")
    total = sum(entry[3] for entry in counts.values())
    summary.append(f"{'total':<20} {sum(entry[0] for entry in counts.values()):>5} "
                   f"{sum(entry[1] for entry in counts.values()):>5} {sum(entry[2] for entry in counts.values()):>5} {total:>10.2f}")

    clusters = [f"{'cluster':<8} {'kind':<6} {'domain':<8} {'plan_x':>9} {'plan_y':>9} {'cells_x':>9} "
                f"{'cells_y':>9} {'offset_um':>9} cells"]
    members = collections.defaultdict(list)
    for name, (component, cluster) in spares.items():
        members[cluster].append(cell_box(component, library.macros[component.master], dbu))
    for cluster in checker.clusters.values():
        boxes = members.get(cluster.name)
        if not boxes:
            clusters.append(f"{cluster.name:<8} {cluster.kind:<6} {cluster.domain:<8} "
                            f"{cluster.x:>9.2f} {cluster.y:>9.2f} {'-':>9} {'-':>9} {'-':>9} 0")
            continue
        x, y = um(min(box[0] for box in boxes), dbu), um(min(box[1] for box in boxes), dbu)
        offset = abs(x - cluster.x) + abs(y - cluster.y)
        clusters.append(f"{cluster.name:<8} {cluster.kind:<6} {cluster.domain:<8} {cluster.x:>9.2f} "
                        f"{cluster.y:>9.2f} {x:>9.2f} {y:>9.2f} {offset:>9.2f} {len(boxes)}")

    if distances is None and options.floorplan:
        distance_lines = ["not measured: the DEF is a floorplan (--floorplan), whose standard cells are not placed"]
    elif distances is None:
        distance_lines = ["not measured: no standard cell is placed"]
    else:
        distance_lines = [f"{'type':<20} {'worst_um':>9} {'cell_x':>9} {'cell_y':>9}  cell -> nearest free spare"]
        for master, result in sorted(distances.items()):
            if result is None:
                distance_lines.append(f"{master:<20} {'-':>9} {'-':>9} {'-':>9}  no free spare of this type")
            else:
                distance, cell, spare, (x, y) = result
                distance_lines.append(f"{master:<20} {distance:>9.2f} {x:>9.2f} {y:>9.2f}  {cell} -> {spare}")

    lines += ["", "Types"] + summary + ["", "Clusters"] + clusters
    lines += ["", "Distances (Manhattan, standard-cell centre to the nearest free spare centre of the type)"] + distance_lines
    not_checked = []
    if options.floorplan:
        not_checked.append("Not checked on a floorplan: the distances, and the spare flops' SCE, SCD and scan-chain output.")
    lines += ["", "Faults"] + ([f"{fault.rule}: {fault.text}" for fault in checker.faults] or ["none"])
    if not_checked:
        lines += [""] + not_checked
    return lines, summary, distance_lines, len(checker.clusters), total


def arguments(argv=None):
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a layout DEF against their plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--plan", required=True, help="cluster plan (flow/spare_clusters.txt)")
    parser.add_argument("--used", help="spare instances that an ECO has used, one a line")
    parser.add_argument("--report", help="file for the inventory, cluster and distance tables")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--cell-lef", default=CELL_LEF)
    parser.add_argument("--lef", action="append", help="further LEF (macros), may be repeated")
    parser.add_argument("--macro-lef-dir", default=MACRO_LEF_DIR, help="folder of MASTER.lef for masters in no other LEF")
    parser.add_argument("--floorplan", action="store_true",
                        help="the DEF is a floorplan: leave out distances and the spare flops' scan connections")
    return parser.parse_args(argv)


def main(argv=None):
    options = arguments(argv)
    checker = Checker(options)
    try:
        spares, distances = checker.run()
        lines, summary, distance_lines, cluster_count, total = report(checker, spares, distances, options)
    except (SpareError, OSError, ValueError, KeyError, IndexError) as error:
        for fault in checker.faults:
            print(f"{CHECK}: FAULT {fault.rule}: {fault.text}")
        if isinstance(error, SpareError):
            print(f"{CHECK}: FAIL {error}")
        else:
            print(f"{CHECK}: FAIL the check stopped on {type(error).__name__}: {error}")
        return 1
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in summary:
        print(f"{CHECK}: {line}")
    print(f"{CHECK}: {cluster_count} clusters, spare area {total:.2f} um2")
    for line in distance_lines:
        print(f"{CHECK}: {line}")
    for fault in checker.faults:
        print(f"{CHECK}: FAULT {fault.rule}: {fault.text}")
    timing = f"read {checker.read_time:.0f} s, total {checker.elapsed:.0f} s"
    if checker.faults:
        print(f"{CHECK}: FAIL {len(checker.faults)} faults ({options.def_file}, {timing})")
        return 1
    scope = " (floorplan: distances and flop scan connections not checked)" if options.floorplan else ""
    print(f"{CHECK}: PASS {len(spares)} spare cells in {cluster_count} clusters{scope} ({options.def_file}, {timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
