#!/usr/bin/env python3
# The hand-off views read together: every item fails where two views disagree.

import argparse
import csv
import fnmatch
import os
import re
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree

CHECK = "views"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "pic"
CLOCKS = ("clk", "cfg_clk")
CASE_VALUES = {"func": "0", "shift": "1"}
TEST_PINS = ("scan_en", "test_mode")
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
SETUP_UNCERTAINTY = 0.03
HOLD_UNCERTAINTY = 0.05
SLACK_FIGURE = "setup_slack_ns"
SLACK_ALLOWANCE = 0.05
SIZE_TOLERANCE = 0.001
GDS_TOLERANCE = 1.0

# Test mode of the test views and pic_test.sdc, which no limit entry names
TEST_PERIOD = 50.0
TEST_CASE = {"test_mode": "1"}
TEST_BUDGETS = {"max": 10.0, "min": 0.0}
BOTH_CLOCK_PORTS = ("scan_en", "rst_n", "cfg_rst_n")

FILES = {
    "gds": "pic.gds",
    "lef": "pic.lef",
    "def": "pic.def",
    "verilog": "pic.v",
    "pins": "pic.pins",
    "lib_slow": "pic_slow.lib",
    "lib_fast": "pic_fast.lib",
    "lib_test_slow": "pic_test_slow.lib",
    "lib_test_fast": "pic_test_fast.lib",
    "lib_slow_min": "pic_slow_min.lib",
    "lib_fast_min": "pic_fast_min.lib",
    "lib_test_slow_min": "pic_test_slow_min.lib",
    "lib_test_fast_min": "pic_test_fast_min.lib",
    "spef_slow": "pic_slow.spef",
    "spef_fast": "pic_fast.spef",
    "sdc_func": "pic_func.sdc",
    "sdc_shift": "pic_shift.sdc",
    "sdc_test": "pic_test.sdc",
}


class ViewError(Exception):
    pass


def short(names, count=6):
    names = sorted(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += f" and {len(names) - count} more"
    return text


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ViewError(f"{where}: '{text}' is not a number")


def opened(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} not found")
    return open(path, encoding="utf-8")


# Pin-order file

def read_pins(path):
    sides = {}
    order = {}
    side = None
    with opened(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("#"):
                match = re.fullmatch(r"#\s*([NSEW])", line)
                if not match:
                    raise ViewError(f"{path}:{line_number}: '{line}' is not a side header (#N, #S, #E or #W)")
                side = match.group(1)
                if side in order:
                    raise ViewError(f"{path}:{line_number}: side {side} appears twice")
                order[side] = []
                continue
            if side is None:
                raise ViewError(f"{path}:{line_number}: port {line} before the first side header")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", line):
                raise ViewError(f"{path}:{line_number}: '{line}' is not a port name")
            if line in sides:
                raise ViewError(f"{path}:{line_number}: {line} is listed twice")
            sides[line] = side
            order[side].append(line)
    if not sides:
        raise ViewError(f"{path} lists no port")
    return {"sides": sides, "order": order}


# LEF

def lef_tokens(path):
    tokens = []
    with opened(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].replace(";", " ; ")
            tokens.extend((word, line_number) for word in line.split())
    return tokens


def read_lef(path):
    tokens = lef_tokens(path)
    macros = {}
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position][0] != ";":
            words.append(tokens[position][0])
            position += 1
        if position >= len(tokens):
            raise ViewError(f"{path}: statement '{' '.join(words[:4])}' has no ';'")
        position += 1
        return words

    def block_end(name):
        nonlocal position
        word, line_number = tokens[position]
        position += 1
        if name is not None:
            if position >= len(tokens) or tokens[position][0] != name:
                raise ViewError(f"{path}:{line_number}: END of {name} does not name it")
            position += 1

    def geometry(pin, owner):
        nonlocal position
        layer = None
        while position < len(tokens):
            word, line_number = tokens[position]
            if word == "END":
                block_end(None)
                return
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [w for w in words[1:] if w != "MASK"]
                if words[1] == "MASK":
                    values = words[3:]
                coordinates = [number(v, f"{path}:{line_number}") for v in values]
                if layer is None:
                    raise ViewError(f"{path}:{line_number}: {words[0]} before any LAYER")
                xs, ys = coordinates[0::2], coordinates[1::2]
                if pin is not None:
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] in ("VIA", "WIDTH", "CLASS", "SPACING", "DESIGNRULEWIDTH", "EXCEPTPGNET"):
                continue
            else:
                raise ViewError(f"{path}:{line_number}: '{' '.join(words[:4])}' is not understood in {owner}")
        raise ViewError(f"{path}: {owner} has no END")

    def pin_block(macro):
        nonlocal position
        name, line_number = tokens[position]
        position += 1
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "line": line_number}
        while position < len(tokens):
            word, line_number = tokens[position]
            if word == "END":
                block_end(name)
                if name in macro["pins"]:
                    raise ViewError(f"{path}:{pin['line']}: PIN {name} appears twice")
                macro["pins"][name] = pin
                return
            if word == "PORT":
                position += 1
                geometry(pin, f"PORT of {name}")
                continue
            words = statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1].upper()
            elif words[0].startswith("ANTENNA") or words[0] in (
                    "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"):
                continue
            else:
                raise ViewError(f"{path}:{line_number}: '{' '.join(words[:4])}' is not understood in PIN {name}")
        raise ViewError(f"{path}: PIN {name} has no END")

    def macro_block():
        nonlocal position
        name, line_number = tokens[position]
        position += 1
        macro = {"name": name, "pins": {}, "class": None, "size": None, "origin": (0.0, 0.0), "foreign": None}
        while position < len(tokens):
            word, line_number = tokens[position]
            where = f"{path}:{line_number}"
            if word == "END":
                block_end(name)
                macros[name] = macro
                return
            if word == "PIN":
                position += 1
                pin_block(macro)
                continue
            if word == "OBS":
                position += 1
                geometry(None, "OBS")
                continue
            words = statement()
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"{where}: SIZE statement '{' '.join(words)}' is not 'SIZE w BY h'")
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif words[0] == "ORIGIN":
                macro["origin"] = (number(words[1], where), number(words[2], where))
            elif words[0] == "FOREIGN":
                macro["foreign"] = words[1:]
            elif words[0] in ("SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"):
                continue
            else:
                raise ViewError(f"{where}: '{' '.join(words[:4])}' is not understood in MACRO {name}")
        raise ViewError(f"{path}: MACRO {name} has no END")

    while position < len(tokens):
        word, line_number = tokens[position]
        if word == "MACRO":
            position += 1
            macro_block()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while position < len(tokens) and not (tokens[position][0] == "END" and tokens[position + 1][0] == word):
                position += 1
            position += 2
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        else:
            raise ViewError(f"{path}:{line_number}: '{word}' is not understood at the top of a block LEF")
    if not macros:
        raise ViewError(f"{path} holds no MACRO")
    return macros


# DEF: the header and the PINS section

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    design = None
    units = None
    die = None
    pins_declared = None
    pins_text = []
    in_pins = False
    finished = False
    with opened(path) as handle:
        for raw in handle:
            line = raw.strip()
            if in_pins:
                if line.startswith("END PINS"):
                    finished = True
                    break
                pins_text.append(line)
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], f"{path} UNITS")
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", line)]
                if len(points) != 2:
                    raise ViewError(f"{path}: DIEAREA '{line}' is not one rectangle")
                die = points
            elif re.match(r"PINS\s+\d+\s*;", line):
                pins_declared = int(line.split()[1])
                in_pins = True
    if design is None or units is None or die is None:
        raise ViewError(f"{path}: DESIGN, UNITS or DIEAREA missing before PINS")
    if not finished:
        raise ViewError(f"{path} has no complete PINS section")
    scale = 1.0 / units
    die_box = (min(die[0][0], die[1][0]) * scale, min(die[0][1], die[1][1]) * scale,
               max(die[0][0], die[1][0]) * scale, max(die[0][1], die[1][1]) * scale)

    pins = {}
    for entry in " ".join(pins_text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"{path}: PINS entry '{' '.join(words[:6])}' does not start with '- name'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "special": False, "ports": []}
        port = None
        for option in " ".join(words[2:]).split("+"):
            parts = option.split()
            if not parts:
                continue
            keyword = parts[0]
            if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
                if keyword == "PORT":
                    continue
            where = f"{path}: pin {name}"
            if keyword == "NET":
                continue
            if keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = parts[1].lower()
            elif keyword == "USE":
                pin["use"] = parts[1].upper()
            elif keyword in ("LAYER", "POLYGON"):
                coordinates = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(parts[2:]))]
                if "MASK" in parts or "SPACING" in parts or "DESIGNRULEWIDTH" in parts:
                    raise ViewError(f"{where}: '{option.strip()}' uses a LAYER option this check does not read")
                xs, ys = coordinates[0::2], coordinates[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise ViewError(f"{where}: shape '{option.strip()}' is not understood")
                port["shapes"].append((parts[1], (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                match = re.fullmatch(r"\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", option.strip())
                if not match or match.group(3) not in ORIENTATIONS:
                    raise ViewError(f"{where}: location '{option.strip()}' is not understood")
                port["location"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif keyword in ("VIA",) or keyword.startswith("ANTENNA") or keyword in (
                    "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                continue
            else:
                raise ViewError(f"{where}: '+ {option.strip()}' is not understood")
        # Absolute shapes in um
        for port in pin["ports"]:
            if port["location"] is None:
                raise ViewError(f"{path}: pin {name} has a port without a location")
            x0, y0, orientation = port["location"]
            placed = []
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                a = ORIENTATIONS[orientation](x1, y1)
                b = ORIENTATIONS[orientation](x2, y2)
                placed.append((layer, ((x0 + min(a[0], b[0])) * scale, (y0 + min(a[1], b[1])) * scale,
                                       (x0 + max(a[0], b[0])) * scale, (y0 + max(a[1], b[1])) * scale)))
            port["placed"] = placed
        if name in pins:
            raise ViewError(f"{path}: pin {name} appears twice")
        pins[name] = pin
    if len(pins) != pins_declared:
        raise ViewError(f"{path}: PINS declares {pins_declared} pins and holds {len(pins)}")
    return {"design": design, "die": die_box, "pins": pins}


# Verilog netlist

def bits(name, width_range):
    if width_range is None:
        return [name]
    low, high = sorted(width_range)
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    with opened(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    modules = {}
    module = None
    declaration = re.compile(r"(input|output|inout|wire|tri|supply0|supply1)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
    instance = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    for statement in text.split(";"):
        body = statement.strip()
        if not body:
            continue
        if body == "endmodule":
            module = None
            continue
        if body.startswith("module "):
            match = re.match(r"module\s+(\\\S+|[\w$]+)\s*(?:\((.*)\))?$", body, re.S)
            if not match:
                raise ViewError(f"{path}: module header '{body[:60]}' is not understood")
            name = plain(match.group(1))
            header = match.group(2) or ""
            if re.search(r"\b(input|output|inout)\b", header):
                raise ViewError(f"{path}: module {name} has an ANSI header, which this check does not read")
            module = {"name": name, "order": [plain(p) for p in header.split(",") if p.strip()],
                      "ports": {}, "nets": set(), "instances": {}, "cells": set(),
                      "vectors": {}, "escaped": set(), "assigns": [], "connections": {}}
            modules[name] = module
            continue
        if module is None:
            raise ViewError(f"{path}: '{body[:60]}' outside a module")
        match = declaration.match(body)
        if match:
            kind = match.group(1)
            width_range = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            for name in match.group(4).split(","):
                escaped = name.strip().startswith("\\")
                name = plain(name)
                if not name:
                    continue
                if width_range is not None:
                    module["vectors"][name] = width_range
                elif escaped and "[" in name:
                    module["escaped"].add(name)
                expanded = bits(name, width_range)
                if kind in ("input", "output", "inout"):
                    module["ports"][name] = {"direction": kind, "bits": expanded}
                module["nets"].update(expanded)
            continue
        if body.startswith("assign "):
            module["assigns"].append(body[len("assign "):])
            continue
        match = instance.match(body)
        if not match or match.group(1).startswith("#") or "#(" in body.split("(")[0]:
            raise ViewError(f"{path}: statement '{body[:60]}' is not understood")
        pins = set(plain(p) for p in re.findall(r"\.(\\\S+\s|[\w$]+)\s*\(", match.group(3)))
        module["instances"][plain(match.group(2))] = (match.group(1), pins)
        module["connections"][plain(match.group(2))] = match.group(3)
        module["cells"].add(match.group(1))
    if DESIGN not in modules:
        raise ViewError(f"{path} has no module {DESIGN}")
    instantiated = set()
    for candidate in modules.values():
        instantiated.update(candidate["cells"])
    tops = [name for name in modules if name not in instantiated]
    if tops != [DESIGN]:
        raise ViewError(f"{path}: the top modules are {tops}, expected only {DESIGN}")
    top = modules[DESIGN]
    missing = [p for p in top["order"] if p not in top["ports"]]
    if missing:
        raise ViewError(f"{path}: ports without a direction: {short(missing)}")
    directions = {}
    for name in top["order"]:
        for bit in top["ports"][name]["bits"]:
            directions[bit] = top["ports"][name]["direction"]
    if not directions:
        raise ViewError(f"{path}: module {DESIGN} has no port")
    buses = {name: top["ports"][name]["bits"] for name in top["order"]}
    return {"directions": directions, "buses": buses, "nets": top["nets"], "instances": top["instances"],
            "vectors": top["vectors"], "escaped": top["escaped"], "assigns": top["assigns"],
            "connections": top["connections"]}


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+)|(/\*.*?\*/)|(\\\r?\n)|("(?:[^"\\\n]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)', re.S)
LIBERTY_GROUPS = {
    "library", "lu_table_template", "type", "cell", "pg_pin", "pin", "bus", "timing",
    "cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
}
TABLE_GROUPS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def complex_attribute(self, name):
        found = [args for key, args in self.complex if key == name]
        return found[-1] if found else None


def liberty_tokens(path):
    with opened(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(7) is not None:
            raise ViewError(f"{path}:{line}: unexpected character '{match.group(7)}'")
        token = match.group(4) or match.group(5) or match.group(6)
        if token is not None:
            tokens.append((token, line))
        line += match.group(0).count("\n")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found, line = tokens[min(position, len(tokens) - 1)]
            raise ViewError(f"{path}:{line}: expected '{value}', found '{found}'")
        position += 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path}: group {group.name} from line {group.line} is not closed")
            name, line = tokens[position]
            if name == "}":
                position += 1
                return
            if name in "(){}:;,":
                raise ViewError(f"{path}:{line}: unexpected '{name}'")
            position += 1
            separator = tokens[position][0] if position < len(tokens) else ""
            if separator == ":":
                position += 1
                value = tokens[position][0]
                position += 1
                expect(";")
                group.attributes[name] = unquote(value)
            elif separator == "(":
                position += 1
                args = []
                while tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        args.append(unquote(tokens[position][0]))
                    position += 1
                position += 1
                following = tokens[position][0] if position < len(tokens) else ""
                if following == "{":
                    if name not in LIBERTY_GROUPS:
                        raise ViewError(f"{path}:{line}: group {name} is not in the subset this check reads")
                    position += 1
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                elif following == ";":
                    position += 1
                    group.complex.append((name, args))
                else:
                    raise ViewError(f"{path}:{line}: {name}(...) is followed by '{following}'")
            else:
                raise ViewError(f"{path}:{line}: '{name}' is followed by '{separator}'")

    if not tokens or tokens[0][0] != "library":
        raise ViewError(f"{path} does not start with a library group")
    position = 1
    expect("(")
    library = Group("library", [unquote(tokens[position][0])], tokens[position][1])
    position += 1
    expect(")")
    expect("{")
    body(library)
    if position != len(tokens):
        raise ViewError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def floats(text, where):
    return [number(value, where) for value in text.replace(" ", "").split(",") if value != ""]


class Table:
    def __init__(self, group, templates, where):
        template_name = group.args[0] if group.args else ""
        where = f"{where} {group.name} line {group.line}"
        rows = [floats(row, where) for row in (group.complex_attribute("values") or [])]
        if not rows:
            raise ViewError(f"{where}: no values")
        if template_name == "scalar":
            self.variables, self.index = [], []
        else:
            if template_name not in templates:
                raise ViewError(f"{where}: template {template_name} is not defined")
            template = templates[template_name]
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            self.index = []
            for axis in range(len(self.variables)):
                key = f"index_{axis + 1}"
                given = group.complex_attribute(key) or template.complex_attribute(key)
                if not given:
                    raise ViewError(f"{where}: {key} is missing")
                self.index.append(floats(given[0], where))
        if len(self.variables) == 0:
            shape = (1, 1)
            self.values = [[rows[0][0]]]
        elif len(self.variables) == 1:
            shape = (len(self.index[0]), 1)
            flat = [value for row in rows for value in row]
            self.values = [[value] for value in flat]
        else:
            shape = (len(self.index[0]), len(self.index[1]))
            self.values = rows
        if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
            raise ViewError(f"{where}: values do not fit the {shape[0]} x {shape[1]} index")

    def grid(self, variable):
        return self.index[self.variables.index(variable)] if variable in self.variables else [None]

    def value(self, **coordinates):
        if not self.variables:
            return self.values[0][0]
        try:
            points = [coordinates[variable] for variable in self.variables]
        except KeyError as error:
            raise ViewError(f"a table over {self.variables} was read without {error}")
        if len(points) == 1:
            return interpolate(self.index[0], [row[0] for row in self.values], points[0])
        column = [interpolate(self.index[1], row, points[1]) for row in self.values]
        return interpolate(self.index[0], column, points[0])

    def middle(self):
        return {variable: index[len(index) // 2] for variable, index in zip(self.variables, self.index)}

    def largest(self):
        return max(max(row) for row in self.values)


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    k = 0
    while k < len(xs) - 2 and x > xs[k + 1]:
        k += 1
    span = xs[k + 1] - xs[k]
    if span == 0:
        return ys[k]
    return ys[k] + (ys[k + 1] - ys[k]) * (x - xs[k]) / span


def read_liberty(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.name == "lu_table_template"}
    cells = [group for group in library.groups if group.name == "cell"]
    if len(cells) != 1 or cells[0].args != [DESIGN]:
        raise ViewError(f"{path}: expected one cell {DESIGN}, found {[c.args for c in cells]}")
    time_units = {"1ns": 1.0, "1ps": 0.001, "10ps": 0.01, "100ps": 0.1}
    time_unit = library.attributes.get("time_unit")
    if time_unit not in time_units:
        raise ViewError(f"{path}: time_unit {time_unit} is not understood")
    load_unit = library.complex_attribute("capacitive_load_unit")
    if not load_unit or load_unit[1].lower() not in ("pf", "ff"):
        raise ViewError(f"{path}: capacitive_load_unit {load_unit} is not understood")
    time_scale = time_units[time_unit]
    load_scale = number(load_unit[0], path) * (1.0 if load_unit[1].lower() == "pf" else 0.001)
    if time_scale != 1.0 or load_scale != 1.0:
        raise ViewError(f"{path}: units are {time_unit} and {load_unit}, and the budgets assume 1ns and 1pF")

    pins = {}

    def read_pin(group, inherited):
        name = group.args[0] if group.args else ""
        where = f"{path} pin {name}"
        if name in pins:
            raise ViewError(f"{where}: pin appears twice")
        direction = group.attributes.get("direction", inherited)
        timings = []
        for timing in group.groups:
            if timing.name != "timing":
                raise ViewError(f"{where}: group {timing.name} inside a pin is not read")
            tables = {}
            for table in timing.groups:
                if table.name not in TABLE_GROUPS:
                    raise ViewError(f"{where}: group {table.name} inside a timing group is not read")
                tables[table.name] = Table(table, templates, where)
            related = timing.attributes.get("related_pin")
            timings.append({"related": related.split() if related else [], "type": timing.attributes.get("timing_type", "combinational"),
                            "condition": timing.attributes.get("sdf_cond"), "tables": tables, "line": timing.line})
        pins[name] = {"direction": direction, "clock": group.attributes.get("clock") == "true", "timings": timings}

    for group in cells[0].groups:
        if group.name == "pin":
            read_pin(group, None)
        elif group.name == "bus":
            for member in group.groups:
                if member.name != "pin":
                    raise ViewError(f"{path}: group {member.name} inside bus {group.args} is not read")
                read_pin(member, group.attributes.get("direction"))
        elif group.name != "pg_pin":
            raise ViewError(f"{path}: group {group.name} inside the cell is not read")
    if not pins:
        raise ViewError(f"{path}: cell {DESIGN} has no pin")
    return {"attributes": library.attributes, "pins": pins}


# Kit Liberty, read for the pin directions, functions and checks of the
# cells that pic.v instantiates

KIT_LIBERTY = ("sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
KIT_MACRO_CORNER = "slow_1p08V_125C"
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}
CHECK_PREFIXES = ("setup", "hold", "recovery", "removal", "nochange", "non_seq")
EDGE_TYPES = {"rising_edge", "falling_edge"}
THROUGH_TYPES = {"combinational", "combinational_rise", "combinational_fall"}
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'()*&+|^]))")
CONNECTION = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")
ELEMENT = re.compile(r"\s*(?:(\\\S+)(?:\s|$)|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+)'[bB]([01]+))\s*")


# The kit's SRAM views leave the ';' off some attributes, so this reader
# takes any group and ends a simple attribute at its value
def parse_liberty_groups(path):
    tokens = liberty_tokens(path)
    count = len(tokens)
    position = 0

    def arguments():
        nonlocal position
        args = []
        current = None
        while position < count and tokens[position][0] != ")":
            token = tokens[position][0]
            if token == ",":
                args.append(current or "")
                current = None
            else:
                current = (current or "") + unquote(token)
            position += 1
        if position >= count:
            raise ViewError(f"{path}: '(' is not closed")
        position += 1
        if current is not None or args:
            args.append(current or "")
        return args

    def body(group):
        nonlocal position
        while position < count:
            name, line = tokens[position]
            if name == "}":
                position += 1
                return
            if len(name) == 1 and name in "(){}:;,":
                raise ViewError(f"{path}:{line}: unexpected '{name}'")
            position += 1
            separator = tokens[position][0] if position < count else ""
            if separator == ":":
                if position + 1 >= count:
                    raise ViewError(f"{path}:{line}: {name} has no value")
                group.attributes[name] = unquote(tokens[position + 1][0])
                position += 2
                if position < count and tokens[position][0] == ";":
                    position += 1
            elif separator == "(":
                position += 1
                args = arguments()
                following = tokens[position][0] if position < count else ""
                if following == "{":
                    position += 1
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if following == ";":
                        position += 1
                    group.complex.append((name, args))
            else:
                raise ViewError(f"{path}:{line}: '{name}' is followed by '{separator}'")
        raise ViewError(f"{path}: group {group.name} from line {group.line} is not closed")

    if count < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise ViewError(f"{path} does not start with a library group")
    position = 2
    library = Group("library", arguments(), tokens[0][1])
    if position >= count or tokens[position][0] != "{":
        raise ViewError(f"{path}: the library group has no body")
    position += 1
    body(library)
    return library


def liberty_bits(name, where):
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", name)
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{match.group(1)}[{index}]" for index in range(first, last + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return [name]
    raise ViewError(f"{where}: pin name '{name}' is not understood")


# Truth table over the inputs, one bit a row, where input k is bit k of the row number
def truth_table(expression, inputs, where):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for k, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(rows) if row >> k & 1)
    tokens = []
    position = 0
    while position < len(expression):
        match = FUNCTION_TOKEN.match(expression, position)
        if not match or match.end() == position:
            if expression[position:].strip():
                raise ViewError(f"{where}: function '{expression}' is not understood")
            break
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        index += 1
        if token == "!":
            return full ^ primary()
        if token == "(":
            value = either()
            if peek() != ")":
                raise ViewError(f"{where}: function '{expression}' has an unclosed '('")
            index += 1
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in masks:
            value = masks[token]
        else:
            raise ViewError(f"{where}: function '{expression}' names '{token}', which is no input")
        while peek() == "'":
            index += 1
            value = full ^ value
        return value

    def exclusive():
        nonlocal index
        value = primary()
        while peek() == "^":
            index += 1
            value ^= primary()
        return value

    def both():
        nonlocal index
        value = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                index += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return value
            value &= exclusive()

    def either():
        nonlocal index
        value = both()
        while peek() in ("+", "|"):
            index += 1
            value |= both()
        return value

    table = either()
    if index != len(tokens):
        raise ViewError(f"{where}: function '{expression}' has text after its end")
    return table


def read_kit_cells(path, wanted):
    library = parse_liberty_groups(path)
    types = {group.args[0]: group for group in library.groups if group.name == "type" and group.args}
    cells = {}
    for cell in library.groups:
        if cell.name != "cell" or not cell.args or cell.args[0] not in wanted:
            continue
        name = cell.args[0]
        where = f"{path} cell {name}"
        pins = {}
        buses = {}

        def add(bit, attributes, timings):
            pin = pins.setdefault(bit, {"direction": None, "function": None, "clock": False, "gate_out": False,
                                        "checks": set(), "edges": set(), "through": set()})
            if "direction" in attributes:
                pin["direction"] = attributes["direction"].lower()
            if "function" in attributes:
                pin["function"] = attributes["function"]
            if attributes.get("clock") == "true":
                pin["clock"] = True
            if attributes.get("clock_gate_out_pin") == "true":
                pin["gate_out"] = True
            for timing in timings:
                kind = timing.attributes.get("timing_type", "combinational")
                related = set(timing.attributes.get("related_pin", "").split())
                if kind.startswith(CHECK_PREFIXES):
                    pin["checks"] |= related
                elif kind in EDGE_TYPES:
                    pin["edges"] |= related
                elif kind in THROUGH_TYPES:
                    pin["through"] |= related

        for group in cell.groups:
            timings = [timing for timing in group.groups if timing.name == "timing"]
            if group.name == "pin":
                for bit in liberty_bits(group.args[0], where):
                    add(bit, group.attributes, timings)
            elif group.name == "bus":
                bus = group.args[0]
                bus_type = types.get(group.attributes.get("bus_type"))
                if bus_type is None:
                    raise ViewError(f"{where}: bus {bus} has no known bus_type")
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
                step = 1 if last >= first else -1
                buses[bus] = [f"{bus}[{index}]" for index in range(first, last + step, step)]
                for bit in buses[bus]:
                    add(bit, group.attributes, timings)
                for member in group.groups:
                    if member.name == "pin":
                        for bit in liberty_bits(member.args[0], where):
                            if bit not in buses[bus]:
                                raise ViewError(f"{where}: pin {bit} is not a bit of bus {bus}")
                            add(bit, member.attributes, [t for t in member.groups if t.name == "timing"])
            elif group.name == "bundle":
                raise ViewError(f"{where}: bundles are not read")
        undirected = [bit for bit, pin in pins.items() if pin["direction"] not in ("input", "output", "internal")]
        if undirected:
            raise ViewError(f"{where}: no input or output direction on {short(undirected)}")
        sequential = (any(group.name in SEQUENTIAL_GROUPS for group in cell.groups)
                      or "clock_gating_integrated_cell" in cell.attributes)
        inputs = sorted(bit for bit, pin in pins.items() if pin["direction"] == "input")
        outputs = sorted(bit for bit, pin in pins.items() if pin["direction"] == "output")
        tables = {}
        if not sequential:
            if len(inputs) > 12:
                raise ViewError(f"{where}: {len(inputs)} inputs are too many to tabulate")
            for output in outputs:
                if pins[output]["function"] is not None:
                    tables[output] = truth_table(pins[output]["function"], inputs, where)
        cells[name] = {"pins": pins, "buses": buses, "sequential": sequential, "inputs": inputs,
                       "outputs": outputs, "tables": tables,
                       "clocks": sorted(bit for bit in inputs if pins[bit]["clock"])}
    return cells


def kit_libraries(cell_names):
    reference = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    standard = os.path.join(reference, *KIT_LIBERTY)
    if not os.path.isfile(standard):
        raise ViewError(f"{standard} not found")
    cells = read_kit_cells(standard, cell_names)
    for name in sorted(set(cell_names) - set(cells)):
        macro = os.path.join(reference, "sg13g2_sram", "lib", f"{name}_{KIT_MACRO_CORNER}.lib")
        if not os.path.isfile(macro):
            raise ViewError(f"cell {name} of pic.v is neither in {standard} nor a macro with {macro}")
        cells.update(read_kit_cells(macro, {name}))
        if name not in cells:
            raise ViewError(f"{macro} holds no cell {name}")
    return cells


# pic.v with test_mode at 1: constants through the combinational cells,
# then each port's cone to the clocked pins, and their clocks

def connection_elements(text, vectors, where):
    text = text.strip()
    if not text:
        return []
    inner = text[1:-1] if text.startswith("{") and text.endswith("}") else text
    elements = []
    position = 0
    while True:
        match = ELEMENT.match(inner, position)
        if not match or match.end() == position:
            raise ViewError(f"{where}: connection '{text[:60]}' is not understood")
        if match.group(1):
            elements.append(match.group(1)[1:])
        elif match.group(2):
            name = match.group(2)
            if match.group(4) is not None:
                first, last = int(match.group(3)), int(match.group(4))
                step = 1 if last >= first else -1
                elements.extend(f"{name}[{index}]" for index in range(first, last + step, step))
            elif match.group(3) is not None:
                elements.append(f"{name}[{match.group(3)}]")
            elif name in vectors:
                first, last = vectors[name]
                step = 1 if last >= first else -1
                elements.extend(f"{name}[{index}]" for index in range(first, last + step, step))
            else:
                elements.append(name)
        else:
            width = int(match.group(5))
            digits = match.group(6).rjust(width, "0")[-width:]
            elements.extend(int(digit) for digit in digits)
        position = match.end()
        if position >= len(inner):
            return elements
        if inner[position] != ",":
            raise ViewError(f"{where}: connection '{text[:60]}' is not understood")
        position += 1


class TestNetlist:
    def __init__(self, verilog, cells):
        self.cells = cells
        vectors = verilog["vectors"]
        clashes = {f"{name}[{index}]" for name, (first, last) in vectors.items()
                   for index in range(min(first, last), max(first, last) + 1)} & verilog["escaped"]
        if clashes:
            raise ViewError(f"pic.v: escaped names {short(clashes)} spell bits of vectors, so the nets cannot be told apart")

        # Assigns join nets or tie them
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root
        self.find = find
        tied = {}
        for statement in verilog["assigns"]:
            left, equals, right = statement.partition("=")
            targets = connection_elements(left, vectors, "pic.v assign")
            sources = connection_elements(right, vectors, "pic.v assign")
            if not equals or len(targets) != len(sources) or any(isinstance(target, int) for target in targets):
                raise ViewError(f"pic.v: assign {statement[:60]} is not understood")
            for target, source in zip(targets, sources):
                if isinstance(source, int):
                    tied[target] = source
                else:
                    parent[find(target)] = find(source)

        # Connections
        self.kind = {}
        self.pins = {}
        self.drivers = {}
        self.sinks = {}
        self.outputs = {}
        fixed = {}
        for instance, (cell_name, _) in verilog["instances"].items():
            cell = cells.get(cell_name)
            if cell is None:
                raise ViewError(f"pic.v: cell {cell_name} of {instance} has no kit Liberty")
            text = verilog["connections"][instance]
            if not cell["pins"]:
                continue
            where = f"pic.v instance {instance}"
            connected = {}
            found = list(CONNECTION.finditer(text))
            if re.sub(r"[\s,]", "", CONNECTION.sub("", text)):
                raise ViewError(f"{where}: connections '{text[:60]}' are not understood")
            for match in found:
                pin = plain(match.group(1))
                bits_of_pin = cell["buses"].get(pin, [pin] if pin in cell["pins"] else None)
                if bits_of_pin is None:
                    raise ViewError(f"{where}: {cell_name} has no pin {pin}")
                elements = connection_elements(match.group(2), vectors, f"{where} pin {pin}")
                if not elements:
                    continue
                if len(elements) != len(bits_of_pin):
                    raise ViewError(f"{where}: pin {pin} has {len(bits_of_pin)} bits and {len(elements)} connections")
                for bit, element in zip(bits_of_pin, elements):
                    direction = cell["pins"][bit]["direction"]
                    if isinstance(element, int):
                        if direction == "input":
                            fixed[(instance, bit)] = element
                        continue
                    net = find(element)
                    connected[bit] = net
                    if direction == "output":
                        if net in self.drivers:
                            raise ViewError(f"pic.v: net {net} has the drivers {self.drivers[net]} and {instance}/{bit}")
                        self.drivers[net] = (instance, bit)
                    elif direction == "input":
                        self.sinks.setdefault(net, []).append((instance, bit))
            self.kind[instance] = cell_name
            self.pins[instance] = connected
        for port, direction in verilog["directions"].items():
            net = find(port)
            if direction == "input":
                if net in self.drivers:
                    raise ViewError(f"pic.v: input port {port} drives net {net}, which {self.drivers[net]} drives too")
                self.drivers[net] = ("", port)
            elif direction == "output":
                self.outputs.setdefault(net, []).append(port)
            else:
                raise ViewError(f"pic.v: port {port} is {direction}, which the trace does not read")

        # Constants from test_mode, the tie cells and assigns
        self.constant = {find(net): value for net, value in tied.items()}
        for port, value in TEST_CASE.items():
            self.constant[find(port)] = int(value)
        self.fixed = fixed
        self.cache = {}
        queue = [instance for instance, cell_name in self.kind.items() if not cells[cell_name]["sequential"]]
        while queue:
            instance = queue.pop()
            for output, value in self.evaluate(instance)[0].items():
                net = self.pins[instance].get(output)
                if value is None or net is None or net in self.constant:
                    continue
                self.constant[net] = value
                queue.extend(sink for sink, _ in self.sinks.get(net, [])
                             if not cells[self.kind[sink]]["sequential"])
        self.roots = {}

    def value(self, instance, pin):
        if (instance, pin) in self.fixed:
            return self.fixed[(instance, pin)]
        net = self.pins[instance].get(pin)
        return self.constant.get(net) if net is not None else None

    # Output constants and the inputs that each output still depends on
    def evaluate(self, instance):
        cell = self.cells[self.kind[instance]]
        pattern = tuple(self.value(instance, pin) for pin in cell["inputs"])
        key = (self.kind[instance], pattern)
        if key not in self.cache:
            rows = 1 << len(cell["inputs"])
            full = (1 << rows) - 1
            care = full
            for k, given in enumerate(pattern):
                if given is not None:
                    mask = sum(1 << row for row in range(rows) if row >> k & 1)
                    care &= mask if given else full ^ mask
            values = {}
            sensitive = {}
            for output in cell["outputs"]:
                table = cell["tables"].get(output)
                if table is None:
                    values[output] = None
                    sensitive[output] = None
                    continue
                if table & care == care:
                    values[output] = 1
                elif table & care == 0:
                    values[output] = 0
                else:
                    values[output] = None
                depends = set()
                for k, pin in enumerate(cell["inputs"]):
                    if pattern[k] is not None:
                        continue
                    shift = 1 << k
                    mask = sum(1 << row for row in range(rows) if row >> k & 1)
                    flipped = ((table & mask) >> shift) | ((table & (full ^ mask)) << shift)
                    if (table ^ flipped) & care:
                        depends.add(pin)
                sensitive[output] = depends
            self.cache[key] = (values, sensitive)
        return self.cache[key]

    # Clock ports (or other sources) that reach a net through buffers,
    # inverters, other combinational cells and clock gates
    def clock_roots(self, net, depth=0):
        if net in self.roots:
            if self.roots[net] is None:
                return {f"a combinational loop at {net}"}
            return self.roots[net]
        if net in self.constant:
            return set()
        if depth > 500:
            return {f"a clock path deeper than 500 cells at {net}"}
        self.roots[net] = None
        driver = self.drivers.get(net)
        if driver is None:
            found = {f"undriven net {net}"}
        elif driver[0] == "":
            found = {driver[1]}
        else:
            instance, pin = driver
            cell = self.cells[self.kind[instance]]
            if not cell["sequential"]:
                depends = self.evaluate(instance)[1][pin]
                if depends is None:
                    found = {f"{instance}/{pin}, whose function is not given"}
                else:
                    found = set()
                    for source in depends:
                        if source in self.pins[instance]:
                            found |= self.clock_roots(self.pins[instance][source], depth + 1)
            elif cell["pins"][pin]["gate_out"] or cell["pins"][pin]["through"] & set(cell["clocks"]):
                found = set()
                for source in cell["clocks"]:
                    if source in self.pins[instance]:
                        found |= self.clock_roots(self.pins[instance][source], depth + 1)
            else:
                found = {f"{instance}/{pin}"}
        self.roots[net] = found
        return found

    def cell_clocks(self, instance, pins):
        found = set()
        for pin in pins:
            if pin in self.pins[instance] and self.value(instance, pin) is None:
                found |= self.clock_roots(self.pins[instance][pin])
        return found

    # An input's cone forward to the data side of clocked cells, an output's
    # back to the outputs of clocked cells
    def trace(self, port, direction):
        clocks = {}
        problems = []
        start = self.find(port)
        if start in self.constant:
            problems.append(f"{port} is constant with test_mode at 1")
        seen = {start}
        queue = [start]
        while queue:
            net = queue.pop()
            if net in self.constant:
                continue
            if direction == "output":
                instance, pin = self.drivers.get(net, (None, None))
                if instance is None:
                    problems.append(f"{port} reaches the undriven net {net}")
                    continue
                if instance == "":
                    problems.append(f"{port} is driven through logic alone from input {pin}")
                    continue
                cell = self.cells[self.kind[instance]]
                if not cell["sequential"]:
                    depends = self.evaluate(instance)[1][pin]
                    if depends is None:
                        problems.append(f"{port} reaches {instance}/{pin}, whose function is not given")
                        continue
                    for source in depends:
                        source_net = self.pins[instance].get(source)
                        if source_net is not None and source_net not in seen:
                            seen.add(source_net)
                            queue.append(source_net)
                    continue
                edges = cell["pins"][pin]["edges"] & set(cell["clocks"])
                if not edges:
                    problems.append(f"{port} is driven by {instance}/{pin}, which has no clock-to-output arc")
                for clock in self.cell_clocks(instance, edges):
                    clocks.setdefault(clock, []).append(f"{instance}/{pin}")
                continue
            for output in self.outputs.get(net, []):
                problems.append(f"{port} reaches output {output} through logic alone")
            for instance, pin in self.sinks.get(net, []):
                cell = self.cells[self.kind[instance]]
                if not cell["sequential"]:
                    for output, depends in self.evaluate(instance)[1].items():
                        if depends is None:
                            problems.append(f"{port} reaches {instance}/{output}, whose function is not given")
                            continue
                        output_net = self.pins[instance].get(output)
                        if pin in depends and output_net is not None and output_net not in seen:
                            seen.add(output_net)
                            queue.append(output_net)
                    continue
                if pin in cell["clocks"]:
                    problems.append(f"{port} reaches the clock pin {instance}/{pin}")
                    continue
                related = cell["pins"][pin]["checks"] & set(cell["clocks"]) or set(cell["clocks"])
                for clock in self.cell_clocks(instance, related):
                    clocks.setdefault(clock, []).append(f"{instance}/{pin}")
        return {"clocks": clocks, "problems": problems}


# SDC, read as the Tcl subset that write_sdc gives

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_fanout", "set_max_transition", "set_max_capacitance", "set_false_path", "set_max_delay",
    "set_min_delay", "set_multicycle_path", "set_disable_timing", "set_units", "set_operating_conditions",
    "set_wire_load_mode", "set_wire_load_model", "set_max_area", "group_path", "set_clock_gating_check",
    "set_sense", "set_ideal_network", "set_data_check", "set_min_pulse_width", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_port_fanout_number", "set_fanout_load", "set_resistance",
}
# Port drivers, which a view leaves to the chip
PORT_DRIVERS = {"set_driving_cell", "set_input_transition"}
QUERY_COMMANDS = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design",
}
VALUE_OPTIONS = {
    "-name", "-period", "-waveform", "-clock", "-reference_pin", "-from", "-to", "-through", "-rise_from",
    "-rise_to", "-fall_from", "-fall_to", "-rise_through", "-fall_through", "-lib_cell", "-pin", "-library",
    "-from_pin", "-source", "-master_clock", "-divide_by", "-multiply_by", "-edges", "-edge_shift", "-group",
    "-comment", "-time", "-capacitance", "-resistance", "-voltage", "-current", "-power", "-duty_cycle",
    "-input_transition_rise", "-input_transition_fall",
}


class Word:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def closing(text, start, opening, closer):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == opening:
            depth += 1
        elif character == closer:
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ViewError(f"unbalanced '{opening}'")


def tcl_commands(text, first_line=1):
    commands = []
    words = []
    start_line = first_line
    line = first_line
    position = 0
    size = len(text)
    while position < size:
        character = text[position]
        if character == "\\" and position + 1 < size and text[position + 1] == "\n":
            position += 2
            line += 1
            continue
        if character in " \t\r":
            position += 1
            continue
        if character in "\n;":
            if words:
                commands.append((start_line, words))
                words = []
            line += character == "\n"
            position += 1
            continue
        if character == "#" and not words:
            while position < size and text[position] != "\n":
                if text[position] == "\\" and position + 1 < size and text[position + 1] == "\n":
                    line += 1
                    position += 1
                position += 1
            continue
        if not words:
            start_line = line
        try:
            if character == "{":
                end = closing(text, position, "{", "}")
                word = Word("brace", text[position + 1:end], line)
                end += 1
            elif character == '"':
                end = position + 1
                while end < size and text[end] != '"':
                    end += 2 if text[end] == "\\" else 1
                if end >= size:
                    raise ViewError("unterminated quote")
                word = Word("quote", text[position + 1:end], line)
                end += 1
            else:
                end = position
                depth = 0
                while end < size:
                    here = text[end]
                    if here == "\\":
                        if text[end + 1:end + 2] == "\n" and depth == 0:
                            break
                        end += 2
                        continue
                    if here == "[":
                        depth += 1
                    elif here == "]":
                        depth -= 1
                    elif here == "{" and depth > 0:
                        end = closing(text, end, "{", "}")
                    elif depth == 0 and here in " \t\r\n;":
                        break
                    end += 1
                if depth != 0:
                    raise ViewError("unbalanced '['")
                raw = text[position:end]
                if raw.startswith("[") and closing(raw, 0, "[", "]") == len(raw) - 1:
                    word = Word("command", raw[1:-1], line)
                else:
                    word = Word("bare", raw, line)
        except ViewError as error:
            raise ViewError(f"line {line}: {error}")
        line += text.count("\n", position, end)
        position = end
        words.append(word)
    if words:
        commands.append((start_line, words))
    return commands


def substitution_problems(word, line):
    problems = []
    if word.kind in ("bare", "quote"):
        unescaped = re.sub(r"\\.", "", word.text)
        if re.search(r"\$[A-Za-z0-9_:{(]", unescaped):
            problems.append(f"line {line}: unexpanded variable in '{word.text}'")
        if "[" in unescaped:
            problems.append(f"line {line}: command substitution inside the word '{word.text}'")
    elif word.kind == "command":
        for inner_line, inner in tcl_commands(word.text, line):
            if inner[0].text not in QUERY_COMMANDS:
                problems.append(f"line {line}: [{inner[0].text} ...] is not an SDC object query")
            for inner_word in inner:
                problems.extend(substitution_problems(inner_word, line))
    return problems


def split_options(words):
    options = {}
    positionals = []
    index = 1
    while index < len(words):
        word = words[index]
        if word.kind == "bare" and re.fullmatch(r"-[A-Za-z_]+", word.text):
            if word.text in VALUE_OPTIONS:
                if index + 1 >= len(words):
                    raise ViewError(f"line {word.line}: {word.text} has no value")
                options.setdefault(word.text, []).append(words[index + 1])
                index += 2
                continue
            options[word.text] = True
        else:
            positionals.append(word)
        index += 1
    return options, positionals


def query(word):
    if word.kind == "command":
        commands = tcl_commands(word.text, word.line)
        if len(commands) != 1:
            raise ViewError(f"line {word.line}: [{word.text}] is not one query")
        inner = commands[0][1]
        options, positionals = split_options(inner)
        names = []
        for item in positionals:
            names.extend(item.text.split())
        return inner[0].text, names, options
    return "names", word.text.split(), {}


def read_sdc(path, verilog, mode):
    with opened(path) as handle:
        text = handle.read()
    try:
        commands = tcl_commands(text)
    except ViewError as error:
        raise ViewError(f"{path}: {error}")
    directions = verilog["directions"]
    buses = verilog["buses"]
    all_names = set(directions) | set(buses)
    result = {"path": path, "mode": mode, "problems": [], "clocks": {}, "uncertainty": {}, "delays": [],
              "loads": {}, "case": {}, "logic": {}, "ports": set(), "pins": set(), "references": set(),
              "derate": {"early": 1.0, "late": 1.0}}
    problems = result["problems"]

    # Paths out of the file
    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for marker in ("/opt/", "constraints/", ROOT + "/"):
        if marker in code:
            problems.append(f"names a path with '{marker}'")

    def expand(pattern, line):
        if any(character in pattern for character in "*?"):
            escaped = pattern.replace("[", "[[]")
            matched = [name for name in all_names if fnmatch.fnmatchcase(name, escaped)]
        else:
            matched = [pattern] if pattern in all_names else []
        if not matched:
            problems.append(f"line {line}: port {pattern} is not a port of the netlist")
        expanded = set()
        for name in matched:
            expanded.update(buses.get(name, [name]))
        return expanded

    def objects(word, line):
        kind, names, options = query(word)
        ports = set()
        if kind == "get_ports":
            for name in names:
                ports |= expand(name, line)
            result["ports"] |= ports
        elif kind in ("all_inputs", "all_outputs"):
            wanted = "input" if kind == "all_inputs" else "output"
            ports = {name for name, direction in directions.items() if direction == wanted}
            if options.get("-no_clocks"):
                ports -= {port for clock in result["clocks"].values() for port in clock["ports"]}
        elif kind == "get_pins":
            for name in names:
                result["pins"].add(name)
        return kind, names, ports

    def clock_names(word, line):
        kind, names, _ = query(word)
        if kind not in ("names", "get_clocks"):
            problems.append(f"line {line}: clock given as [{kind} ...]")
        return names

    for line, words in commands:
        name = words[0].text
        if words[0].kind != "bare" or name not in SDC_COMMANDS:
            if name == "source":
                problems.append(f"line {line}: sources {' '.join(w.text for w in words[1:])}")
            else:
                problems.append(f"line {line}: '{name}' is not an SDC command")
            continue
        for word in words:
            problems.extend(substitution_problems(word, line))
        try:
            options, positionals = split_options(words)
        except ViewError as error:
            problems.append(str(error))
            continue
        for values in options.values():
            if values is not True:
                for value in values:
                    if value.kind == "command":
                        objects(value, line)
        for word in positionals:
            if word.kind == "command":
                objects(word, line)

        if name in PORT_DRIVERS:
            # The chip gives the drivers; the session that wrote the SDC also
            # wrote the timing views, whose arcs would then count them
            problems.append(f"line {line}: {name} sets a port driver, which is the chip's")
        elif name == "current_design":
            if [w.text for w in positionals] != [DESIGN]:
                problems.append(f"line {line}: current_design is not {DESIGN}")
        elif name == "set_units":
            for option, unit in (("-time", "ns"), ("-capacitance", "pF")):
                given = options.get(option)
                if given and given[0].text.lstrip("1") != unit:
                    problems.append(f"line {line}: set_units {option} {given[0].text}, the check reads {unit}")
        elif name == "create_clock":
            clock = options.get("-name")
            period = options.get("-period")
            if not clock or not period or len(positionals) != 1:
                problems.append(f"line {line}: create_clock without -name, -period or one source")
                continue
            _, _, ports = objects(positionals[0], line)
            result["clocks"][clock[0].text] = {"period": number(period[0].text, f"{path}:{line}"), "ports": ports}
        elif name == "set_clock_uncertainty":
            if len(positionals) != 2:
                problems.append(f"line {line}: set_clock_uncertainty needs a value and clocks")
                continue
            value = number(positionals[0].text, f"{path}:{line}")
            edges = [edge for edge in ("setup", "hold") if options.get(f"-{edge}")] or ["setup", "hold"]
            for clock in clock_names(positionals[1], line):
                for edge in edges:
                    result["uncertainty"].setdefault(clock, {})[edge] = value
        elif name in ("set_input_delay", "set_output_delay"):
            if len(positionals) != 2 or "-clock" not in options:
                problems.append(f"line {line}: {name} needs a value, -clock and ports")
                continue
            for unsupported in ("-clock_fall", "-network_latency_included", "-source_latency_included", "-rise", "-fall"):
                if unsupported in options:
                    problems.append(f"line {line}: {name} {unsupported} is not read by this check")
            clocks = clock_names(options["-clock"][0], line)
            reference = None
            if "-reference_pin" in options:
                kind, names, _ = query(options["-reference_pin"][0])
                reference = " ".join(names)
                result["references"].add(reference)
            limits = [limit for limit in ("max", "min") if options.get(f"-{limit}")] or ["max", "min"]
            _, _, ports = objects(positionals[1], line)
            for port in ports:
                for clock in clocks:
                    result["delays"].append({"kind": name[4:-6], "port": port, "clock": clock, "limits": limits,
                                             "value": number(positionals[0].text, f"{path}:{line}"),
                                             "reference": reference, "line": line})
        elif name == "set_load":
            if len(positionals) != 2:
                problems.append(f"line {line}: set_load needs a value and ports")
                continue
            if options.get("-wire_load") or options.get("-subtract_pin_load"):
                problems.append(f"line {line}: set_load option not read by this check")
            _, _, ports = objects(positionals[1], line)
            for port in ports:
                result["loads"][port] = number(positionals[0].text, f"{path}:{line}")
        elif name == "set_timing_derate":
            if len(positionals) != 1:
                problems.append(f"line {line}: set_timing_derate on objects is not read by this check")
                continue
            value = number(positionals[0].text, f"{path}:{line}")
            for edge, pick in (("early", min), ("late", max)):
                if options.get(f"-{edge}"):
                    result["derate"][edge] = pick(result["derate"][edge], value)
        elif name == "set_case_analysis":
            if len(positionals) != 2:
                problems.append(f"line {line}: set_case_analysis needs a value and ports")
                continue
            _, _, ports = objects(positionals[1], line)
            for port in ports:
                result["case"][port] = positionals[0].text
        elif name in ("set_logic_zero", "set_logic_one", "set_logic_dc"):
            for word in positionals:
                _, _, ports = objects(word, line)
                for port in ports:
                    result["logic"][port] = name[len("set_logic_"):]
    if not commands:
        problems.append("holds no command")
    result["problems"] = list(dict.fromkeys(problems))
    return result


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
               "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*VARIATION_PARAMETERS"}
CAPACITANCE_UNITS = {"PF": 1.0, "FF": 0.001, "NF": 1000.0}


def spef_plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    design = None
    scale = None
    names = {}
    ports = set()
    nets = []
    total = 0.0
    state = "header"
    open_net = None
    with opened(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            first = raw[:1]
            if first.isdigit() and state in ("*CAP", "*RES", "*INDUC"):
                continue
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            keyword = words[0]
            where = f"{path}:{line_number}"
            if state == "map" and re.fullmatch(r"\*\d+", keyword):
                names[keyword] = spef_plain(words[1])
                continue
            if state == "ports" and (not keyword.startswith("*") or re.fullmatch(r"\*\d+", keyword)):
                ports.add(names.get(keyword, spef_plain(keyword)))
                continue
            if keyword in SPEF_HEADER and state in ("header", "map", "ports"):
                if keyword == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif keyword == "*C_UNIT":
                    unit = words[2].upper() if len(words) > 2 else ""
                    if unit not in CAPACITANCE_UNITS:
                        raise ViewError(f"{where}: *C_UNIT '{line}' is not understood")
                    scale = number(words[1], where) * CAPACITANCE_UNITS[unit]
                state = "header"
                continue
            if keyword == "*NAME_MAP":
                state = "map"
                continue
            if keyword == "*PORTS":
                state = "ports"
                continue
            if keyword == "*D_NET":
                if open_net is not None:
                    raise ViewError(f"{where}: *D_NET before the *END of {open_net}")
                if len(words) < 3:
                    raise ViewError(f"{where}: '{line}' is not '*D_NET name capacitance'")
                name = words[1]
                if re.fullmatch(r"\*\d+", name):
                    if name not in names:
                        raise ViewError(f"{where}: {name} is not in the *NAME_MAP")
                    name = names[name]
                else:
                    name = spef_plain(name)
                nets.append(name)
                total += number(words[2], where)
                open_net = name
                state = "net"
                continue
            if state in ("net", "*CONN", "*CAP", "*RES", "*INDUC"):
                if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    state = keyword
                    continue
                if keyword == "*END":
                    open_net = None
                    state = "body"
                    continue
                if state == "*CONN" and keyword in ("*P", "*I", "*N"):
                    continue
            raise ViewError(f"{where}: '{line[:60]}' is not understood")
    if open_net is not None:
        raise ViewError(f"{path}: net {open_net} has no *END")
    if design is None or scale is None:
        raise ViewError(f"{path}: *DESIGN or *C_UNIT missing")
    if not nets:
        raise ViewError(f"{path} holds no *D_NET")
    return {"design": design, "nets": nets, "ports": ports, "total": total * scale}


# Views, read once each

class Views:
    def register_arrivals(self):
        """Earliest and latest register clock arrival by clock, slow corner, or None"""
        if not self.clock_tree:
            return None
        path = os.path.join(self.clock_tree, "clock_tree_slow.txt")
        if not os.path.isfile(path):
            raise ViewError(f"{path} not found (make check-clock-tree)")
        arrivals = {}
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"^(\S+) registers: \d+ clock pins, arrival min ([-0-9.]+) max ([-0-9.]+) mean", line)
                if match:
                    arrivals[match.group(1)] = {"min": float(match.group(2)), "max": float(match.group(3))}
        if not arrivals:
            raise ViewError(f"{path} gives no register arrivals")
        return arrivals

    def __init__(self, paths, signoff_csv, config, start=None, clock_tree=None, pin_order=None, outline=None):
        self.paths = paths
        self.signoff_csv = signoff_csv
        self.config = config
        self.start = start
        self.clock_tree = clock_tree
        self.pin_order = pin_order
        self.outline = outline
        self.cache = {}

    def get(self, key, reader):
        if key not in self.cache:
            try:
                self.cache[key] = (reader(), None)
            except ViewError as error:
                self.cache[key] = (None, str(error))
            except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
                self.cache[key] = (None, f"cannot read {key}: {error}")
        value, error = self.cache[key]
        if error is not None:
            raise ViewError(error)
        return value

    def pins(self):
        return self.get("pins", lambda: read_pins(self.paths["pins"]))

    def lef(self):
        def macro():
            macros = read_lef(self.paths["lef"])
            if list(macros) != [DESIGN]:
                raise ViewError(f"{self.paths['lef']} holds the macros {sorted(macros)}, expected only {DESIGN}")
            return macros[DESIGN]
        return self.get("lef", macro)

    def def_(self):
        return self.get("def", lambda: read_def(self.paths["def"]))

    def verilog(self):
        return self.get("verilog", lambda: read_verilog(self.paths["verilog"]))

    def liberty(self, corner):
        return self.get(f"lib_{corner}", lambda: read_liberty(self.paths[f"lib_{corner}"]))

    def sdc(self, mode):
        return self.get(f"sdc_{mode}", lambda: read_sdc(self.paths[f"sdc_{mode}"], self.verilog(), mode))

    def spef(self, corner):
        return self.get(f"spef_{corner}", lambda: read_spef(self.paths[f"spef_{corner}"]))

    def test_netlist(self):
        def build():
            verilog = self.verilog()
            cells = kit_libraries({cell for cell, _ in verilog["instances"].values()})
            return TestNetlist(verilog, cells)
        return self.get("test_netlist", build)

    def signal_pins(self, source):
        if source == "lef":
            return {name: pin for name, pin in self.lef()["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        return {name: pin for name, pin in self.def_()["pins"].items()
                if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}

    def clocks(self):
        return {port for clock in self.sdc("func")["clocks"].values() for port in clock["ports"]}


def compare_sets(reference_name, reference, others):
    problems = []
    for name, names in others:
        missing = reference - names
        extra = names - reference
        if missing:
            problems.append(f"{name} lacks {short(missing)}")
        if extra:
            problems.append(f"{name} has {short(extra)} beyond {reference_name}")
    return problems


# Items

def item_lef_macro(views):
    macro = views.lef()
    die = views.def_()
    problems = []
    if not macro["class"] or macro["class"].split()[0] != "BLOCK":
        problems.append(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] is None:
        raise ViewError("the macro has no SIZE")
    width, height = macro["size"]
    die_width = die["die"][2] - die["die"][0]
    die_height = die["die"][3] - die["die"][1]
    if abs(width - die_width) > SIZE_TOLERANCE or abs(height - die_height) > SIZE_TOLERANCE:
        problems.append(f"SIZE {width:.3f} x {height:.3f} um differs from the DEF's DIEAREA {die_width:.3f} x {die_height:.3f} um")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN is {macro['origin']}, not 0 0")
    if macro["foreign"] and macro["foreign"][0] != DESIGN:
        problems.append(f"FOREIGN names {macro['foreign'][0]}")
    if die["design"] != DESIGN:
        problems.append(f"the DEF's DESIGN is {die['design']}")
    if problems:
        return False, "; ".join(problems)
    return True, f"macro {DESIGN}, CLASS {macro['class']}, SIZE {width:.3f} x {height:.3f} um equals the DEF's DIEAREA"


def item_pin_names(views):
    ports = set(views.verilog()["directions"])
    problems = compare_sets("pic.v", ports, [
        ("the LEF", set(views.signal_pins("lef"))),
        ("the pin-order file", set(views.pins()["sides"])),
        ("the DEF", set(views.signal_pins("def"))),
    ])
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(ports)} ports, the same in the LEF, the pin-order file, pic.v and the DEF"


def item_pin_sides(views):
    order = views.pins()
    die = views.def_()["die"]
    def_pins = views.signal_pins("def")
    lef_pins = views.signal_pins("lef")
    problems = []
    positions = {}
    for name, side in order["sides"].items():
        pin = def_pins.get(name)
        if pin is None:
            problems.append(f"{name} is not in the DEF")
            continue
        shapes = [shape for port in pin["ports"] for shape in port["placed"]]
        if not shapes:
            problems.append(f"{name} has no shape in the DEF")
            continue
        edges = set()
        for layer, (x1, y1, x2, y2) in shapes:
            for edge, touches in (("W", x1 <= die[0] + SIZE_TOLERANCE), ("E", x2 >= die[2] - SIZE_TOLERANCE),
                                  ("S", y1 <= die[1] + SIZE_TOLERANCE), ("N", y2 >= die[3] - SIZE_TOLERANCE)):
                if touches:
                    edges.add(edge)
        if edges != {side}:
            problems.append(f"{name} sits on edge {''.join(sorted(edges)) or 'none'}, and the pin-order file puts it on {side}")
        x1, y1, x2, y2 = shapes[0][1]
        positions[name] = (x1 + x2) / 2 if side in "NS" else (y1 + y2) / 2
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            problems.append(f"{name} is not in the LEF")
            continue
        def_layers = {layer for layer, _ in shapes}
        lef_layers = {layer for layer, _ in lef_pin["shapes"]}
        if def_layers != lef_layers:
            problems.append(f"{name} is on {short(def_layers)} in the DEF and {short(lef_layers)} in the LEF")
        rounded = lambda items: {(layer, tuple(round(value - offset, 3) for value, offset in zip(box, die[:2] * 2)))
                                 for layer, box in items}
        if rounded(shapes) != rounded(lef_pin["shapes"]):
            problems.append(f"{name}'s shapes differ between the DEF and the LEF")
    for side, names in order["order"].items():
        placed = [positions[name] for name in names if name in positions]
        reversed_at = [names[k + 1] for k in range(len(placed) - 1) if placed[k + 1] <= placed[k]]
        if reversed_at:
            direction = "south to north" if side in "WE" else "west to east"
            problems.append(f"on {side} the DEF does not run {direction} in the file's order at {short(reversed_at, 3)}")
    if problems:
        return False, "; ".join(problems[:8]) + (f" ({len(problems)} problems)" if len(problems) > 8 else "")
    counts = ", ".join(f"{len(names)} on {side}" for side, names in order["order"].items())
    return True, f"{counts}: each DEF pin on its file section's edge and in its order, on the LEF pin's layer and shape"


def item_pin_directions(views):
    ports = views.verilog()["directions"]
    sources = [("the LEF", {name: pin["direction"] for name, pin in views.signal_pins("lef").items()}),
               ("the DEF", {name: pin["direction"] for name, pin in views.signal_pins("def").items()})]
    for corner in CORNERS:
        sources.append((f"pic_{corner}.lib", {name: pin["direction"] for name, pin in views.liberty(corner)["pins"].items()}))
    problems = []
    for source, directions in sources:
        wrong = [f"{port} ({directions.get(port)})" for port, direction in ports.items() if directions.get(port) != direction]
        if wrong:
            problems.append(f"{source} differs from pic.v at {short(wrong, 4)}")
    if problems:
        return False, "; ".join(problems)
    inputs = sum(1 for direction in ports.values() if direction == "input")
    return True, f"{inputs} inputs and {len(ports) - inputs} outputs agree in pic.v, the LEF, the DEF and both Liberty views"


def item_liberty_parse(views):
    ports = views.verilog()["directions"]
    problems = []
    summary = []
    for corner in CORNERS:
        library = views.liberty(corner)
        pins = library["pins"]
        missing = [port for port in ports if port not in pins]
        extra = [pin for pin in pins if pin not in ports]
        undirected = [pin for pin, data in pins.items() if data["direction"] not in ("input", "output", "inout")]
        if missing:
            problems.append(f"pic_{corner}.lib lacks {short(missing)}")
        if extra:
            problems.append(f"pic_{corner}.lib has {short(extra)} beyond pic.v")
        if undirected:
            problems.append(f"pic_{corner}.lib has no direction on {short(undirected)}")
        arcs = sum(len(data["timings"]) for data in pins.values())
        summary.append(f"pic_{corner}.lib {len(pins)} pins, {arcs} timing groups")
    if problems:
        return False, "; ".join(problems)
    return True, "both parse: " + ", ".join(summary)


INPUT_TYPES = {"setup_rising", "hold_rising"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def item_liberty_arcs(views):
    problems = []
    constant = set(views.sdc("func")["case"])
    for corner in CORNERS:
        pins = views.liberty(corner)["pins"]
        bare = []
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        if clocks != sorted(CLOCKS):
            problems.append(f"pic_{corner}.lib marks {short(clocks) or 'no pin'} as clocks")
        for name, pin in sorted(pins.items()):
            types = {timing["type"] for timing in pin["timings"]}
            if pin["clock"]:
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= types or not types <= CLOCK_TYPES:
                    problems.append(f"pic_{corner}.lib clock {name} has the arcs {short(types)}")
                continue
            expected = INPUT_TYPES if pin["direction"] == "input" else OUTPUT_TYPES
            if name in constant:
                if types:
                    problems.append(f"pic_{corner}.lib {name} is held constant by the func SDC and still has {short(types)}")
                continue
            if not types:
                bare.append(name)
            elif types != expected:
                problems.append(f"pic_{corner}.lib {name} has {short(types)}, expected {short(expected)}")
        if bare:
            problems.append(f"pic_{corner}.lib has no timing arc on {short(bare)}")
    if problems:
        return False, "; ".join(problems)
    held = f"; {short(sorted(constant))} held constant by the func SDC, without arcs" if constant else ""
    return True, "every data input has setup and hold arcs, every output clock-to-output arcs, both clocks their insertion delay, in both views" + held


def sdc_port_clocks(sdc):
    clocks = {}
    for delay in sdc["delays"]:
        clocks.setdefault(delay["port"], set()).add(delay["clock"])
    return clocks


def item_liberty_clocks(views):
    sdc_clocks = sdc_port_clocks(views.sdc("func"))
    clock_ports = views.clocks()
    problems = []
    counts = {}
    for corner in CORNERS:
        for name, pin in sorted(views.liberty(corner)["pins"].items()):
            if name in clock_ports or not pin["timings"]:
                continue
            related = {clock for timing in pin["timings"] for clock in timing["related"]}
            expected = sdc_clocks.get(name, set())
            if len(related) != 1 or not related <= set(CLOCKS):
                problems.append(f"pic_{corner}.lib {name} is related to {short(related) or 'nothing'}")
            elif related != expected:
                problems.append(f"pic_{corner}.lib {name} is on {short(related)} and the SDC puts it on {short(expected) or 'no clock'}")
            else:
                clock = next(iter(related))
                counts[clock] = counts.get(clock, 0) + 1
    if problems:
        return False, "; ".join(problems[:8]) + (f" ({len(problems)} problems)" if len(problems) > 8 else "")
    if not counts:
        return False, "no data pin with timing arcs"
    text = ", ".join(f"{count // len(CORNERS)} on {clock}" for clock, count in sorted(counts.items()))
    return True, f"every data pin with arcs is related to one clock, the one its SDC delays name ({text})"


def item_liberty_corner(views):
    problems = []
    for corner, (voltage, temperature) in CORNERS.items():
        attributes = views.liberty(corner)["attributes"]
        given_voltage = number(attributes.get("nom_voltage"), f"pic_{corner}.lib nom_voltage")
        given_temperature = number(attributes.get("nom_temperature"), f"pic_{corner}.lib nom_temperature")
        if abs(given_voltage - voltage) > 1e-6 or abs(given_temperature - temperature) > 1e-6:
            problems.append(f"pic_{corner}.lib is at {given_voltage:g} V, {given_temperature:g} C, not {voltage:g} V, {temperature:g} C")

    slow = views.liberty("slow")["pins"]
    fast = views.liberty("fast")["pins"]
    compared = 0
    not_slower = []
    unmatched = []
    smallest = None
    def keyed(timings):
        keys = {}
        for timing in timings:
            key = (" ".join(timing["related"]), timing["type"], timing["condition"])
            keys[key + (sum(1 for other in keys if other[:3] == key),)] = timing
        return keys

    for name, pin in slow.items():
        fast_timings = keyed(fast.get(name, {"timings": []})["timings"])
        for key, timing in keyed(pin["timings"]).items():
            for table_name in DELAY_TABLES:
                if table_name not in timing["tables"]:
                    continue
                other = fast_timings.get(key, {"tables": {}})["tables"].get(table_name)
                if other is None or other.variables != timing["tables"][table_name].variables:
                    unmatched.append(f"{name} {key[1]} {table_name}")
                    continue
                point = timing["tables"][table_name].middle()
                slow_value = timing["tables"][table_name].value(**point)
                fast_value = other.value(**point)
                compared += 1
                ratio = slow_value / fast_value if fast_value > 0 else float("inf")
                if smallest is None or ratio < smallest[0]:
                    smallest = (ratio, name, key[1], table_name, slow_value, fast_value)
                if slow_value <= fast_value:
                    not_slower.append(f"{name} {key[1]} {table_name} {slow_value:.3f} <= {fast_value:.3f}")
    if unmatched:
        problems.append(f"{len(unmatched)} slow arcs have no fast counterpart, e.g. {short(unmatched, 3)}")
    if not_slower:
        problems.append(f"{len(not_slower)} of {compared} arcs are not slower in the slow view, e.g. {short(not_slower, 3)}")
    if compared == 0:
        problems.append("no delay arc compared")
    if problems:
        return False, "; ".join(problems)
    ratio, name, kind, table_name, slow_value, fast_value = smallest
    return True, (f"1.08 V, 125 C and 1.32 V, -40 C; all {compared} delay arcs slower in the slow view at their table middle "
                  f"(closest: {name} {kind} {table_name} {slow_value:.3f} against {fast_value:.3f} ns)")


# Test views

def port_group(port):
    base = port.split("[")[0]
    if base in ("scan_in", "scan_out"):
        return port if port == f"{base}[7]" else f"{base}[6:0]"
    if port in ("rst_n", "cfg_rst_n"):
        return "rst_n, cfg_rst_n"
    links = {"smp": "sample link smp_*", "est": "estimate link est_*", "acc": "result link acc_*",
             "reg": "register port reg_*"}
    return links.get(port.split("_")[0], port)


GROUP_ORDER = ["clk", "cfg_clk", "scan_in[6:0]", "scan_in[7]", "scan_out[6:0]", "scan_out[7]", "scan_en",
               "rst_n, cfg_rst_n", "sample link smp_*", "estimate link est_*", "result link acc_*",
               "register port reg_*", "test_mode"]


def clock_order(clock):
    return (CLOCKS.index(clock) if clock in CLOCKS else len(CLOCKS), clock)


def grouped(groups):
    return sorted(groups, key=lambda group: (GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER), group))


# Early views: each view's copy for min analysis, whose clock-to-output
# tables alone are moved earlier, by one amount a table
EARLY_VIEWS = ("slow", "fast", "test_slow", "test_fast")
EARLY_ROUNDING = 2e-5


def item_early_views(views):
    problems = []
    moves = []
    for view in EARLY_VIEWS:
        late = views.liberty(view)
        early = views.liberty(f"{view}_min")
        name = f"pic_{view}_min.lib"
        if set(late["pins"]) != set(early["pins"]):
            problems.append(f"{name} has other pins than pic_{view}.lib")
            continue
        for pin, late_pin in sorted(late["pins"].items()):
            early_pin = early["pins"][pin]
            late_timings = [(" ".join(t["related"]), t["type"], t["condition"]) for t in late_pin["timings"]]
            early_timings = [(" ".join(t["related"]), t["type"], t["condition"]) for t in early_pin["timings"]]
            if late_pin["direction"] != early_pin["direction"] or late_timings != early_timings:
                problems.append(f"{name} {pin}: other direction or timing groups than pic_{view}.lib")
                continue
            for late_timing, early_timing in zip(late_pin["timings"], early_pin["timings"]):
                if set(late_timing["tables"]) != set(early_timing["tables"]):
                    problems.append(f"{name} {pin} {late_timing['type']}: other tables")
                    continue
                for table_name, late_table in late_timing["tables"].items():
                    early_table = early_timing["tables"][table_name]
                    if late_table.variables != early_table.variables or late_table.index != early_table.index:
                        problems.append(f"{name} {pin} {late_timing['type']} {table_name}: other index")
                        continue
                    differences = [a - b for late_row, early_row in zip(late_table.values, early_table.values)
                                   for a, b in zip(late_row, early_row)]
                    moved = late_timing["type"] == "rising_edge" and table_name in DELAY_TABLES
                    if not moved:
                        if any(abs(value) > EARLY_ROUNDING for value in differences):
                            problems.append(f"{name} {pin} {late_timing['type']} {table_name} differs from pic_{view}.lib")
                        continue
                    if max(differences) - min(differences) > 2 * EARLY_ROUNDING or min(differences) < -EARLY_ROUNDING:
                        problems.append(f"{name} {pin} {table_name}: moved by {min(differences):.5f} to {max(differences):.5f} ns, "
                                        "not by one amount earlier")
                        continue
                    moves.append((sum(differences) / len(differences), view, pin, table_name))
    if problems:
        return False, "; ".join(problems[:6]) + (f" ({len(problems)} problems)" if len(problems) > 6 else "")
    if not moves:
        return False, "no clock-to-output table in the early views"
    largest = max(moves)
    return True, (f"four early views with the pins, arcs and constraints of their views, {len(moves)} clock-to-output tables "
                  f"each moved earlier by one amount, up to {largest[0]:.4f} ns ({largest[2]} {largest[3]}, pic_{largest[1]}_min.lib)")


def item_test_arcs(views):
    ports = views.verilog()["directions"]
    problems = []
    rows = {}
    arcs = {port: 0 for port in ports}
    for corner in CORNERS:
        name = FILES[f"lib_test_{corner}"]
        pins = views.liberty(f"test_{corner}")["pins"]
        problems += compare_sets("pic.v", set(ports), [(name, set(pins))])
        turned = [port for port in ports if port in pins and pins[port]["direction"] != ports[port]]
        if turned:
            problems.append(f"{name} differs from pic.v in direction at {short(turned, 4)}")
        clocks = sorted(pin for pin, data in pins.items() if data["clock"])
        if clocks != sorted(CLOCKS):
            problems.append(f"{name} marks {short(clocks) or 'no pin'} as clocks")
        bare = []
        for port, pin in sorted(pins.items()):
            types = {timing["type"] for timing in pin["timings"]}
            arcs[port] = arcs.get(port, 0) + len(pin["timings"])
            row = rows.setdefault(port_group(port), {"ports": set(), "arcs": {}})
            row["ports"].add(port)
            for timing in pin["timings"]:
                key = (" ".join(timing["related"]) or "none", corner)
                row["arcs"][key] = row["arcs"].get(key, 0) + 1
            if pin["clock"]:
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= types or not types <= CLOCK_TYPES:
                    problems.append(f"{name} clock {port} has the arcs {short(types) or 'none'}")
                continue
            if port in TEST_CASE:
                if types:
                    problems.append(f"{name} {port} is held by case analysis in test mode and still has {short(types)}")
                continue
            expected = INPUT_TYPES if pin["direction"] == "input" else OUTPUT_TYPES
            if not types:
                bare.append(port)
            elif types != expected:
                problems.append(f"{name} {port} has {short(types)}, expected {short(expected)}")
        if bare:
            problems.append(f"{name} has no timing arc on {short(bare)}")

    # Every signal port but the held one has an arc in some view
    for corner in CORNERS:
        for port, pin in views.liberty(corner)["pins"].items():
            arcs[port] = arcs.get(port, 0) + len(pin["timings"])
    untimed = [port for port in ports if port not in TEST_CASE and not arcs.get(port)]
    if untimed:
        problems.append(f"no view has an arc on {short(untimed)}")

    # Timing groups by port group and related clock, slow/fast
    related = sorted({key[0] for row in rows.values() for key in row["arcs"]}, key=clock_order)
    print(f"{CHECK}:   {'test views, slow/fast':22s} {'ports':>5s}" + "".join(f" {clock:>11s}" for clock in related))
    totals = {}
    for group in grouped(rows):
        row = rows[group]
        cells = []
        for clock in related:
            pair = [row["arcs"].get((clock, corner), 0) for corner in CORNERS]
            for corner, count in zip(CORNERS, pair):
                totals[(clock, corner)] = totals.get((clock, corner), 0) + count
            cells.append("/".join(str(count) for count in pair))
        print(f"{CHECK}:   {group:22s} {len(row['ports']):5d}" + "".join(f" {cell:>11s}" for cell in cells))
    print(f"{CHECK}:   {'all':22s} {sum(len(row['ports']) for row in rows.values()):5d}"
          + "".join(f" {'/'.join(str(totals[(clock, corner)]) for corner in CORNERS):>11s}" for clock in related))
    if problems:
        return False, "; ".join(problems[:8]) + (f" ({len(problems)} problems)" if len(problems) > 8 else "")
    held = short(sorted(TEST_CASE))
    return True, (f"both test views: every data input has setup and hold arcs, every output clock-to-output arcs, both "
                  f"clocks their insertion delay, {held} none; every port but {held} has arcs in at least one of the four views")


def item_test_clocks(views):
    netlist = views.test_netlist()
    ports = views.verilog()["directions"]
    libraries = {corner: views.liberty(f"test_{corner}")["pins"] for corner in CORNERS}
    problems = []
    rows = {}
    details = []
    for port, direction in sorted(ports.items()):
        if port in CLOCKS or port in TEST_CASE:
            continue
        traced = netlist.trace(port, direction)
        problems += traced["problems"]
        expected = set(traced["clocks"])
        if not expected:
            problems.append(f"{port} reaches no clocked cell with test_mode at 1")
        others = expected - set(CLOCKS)
        if others:
            problems.append(f"{port} reaches cells clocked from {short(others, 3)}, not from a clock port")
        agreed = True
        for corner, pins in libraries.items():
            related = {clock for timing in pins.get(port, {"timings": []})["timings"] for clock in timing["related"]}
            if related != expected:
                agreed = False
                problems.append(f"{FILES[f'lib_test_{corner}']} {port} is related to {short(related) or 'no clock'}, "
                                f"and the netlist connects it to {short(expected) or 'no clock'}")
        row = rows.setdefault(port_group(port), {"ports": 0, "sets": {}, "agreed": 0})
        row["ports"] += 1
        label = "+".join(sorted(expected, key=clock_order)) or "none"
        row["sets"][label] = row["sets"].get(label, 0) + 1
        row["agreed"] += agreed
        if len(expected) > 1:
            reached = ", ".join(f"{clock} at {len(pins)} pin{'s' if len(pins) > 1 else ''} (first {sorted(pins)[0]})"
                                for clock, pins in sorted(traced["clocks"].items(), key=lambda item: clock_order(item[0])))
            details.append(f"{port}: {reached}")

    print(f"{CHECK}:   {'netlist, test_mode 1':22s} {'ports':>5s}  {'clocks (ports)':32s} both test views agree")
    for group in grouped(rows):
        row = rows[group]
        sets = ", ".join(f"{label} ({count})" for label, count in sorted(row["sets"].items()))
        print(f"{CHECK}:   {group:22s} {row['ports']:5d}  {sets:32s} {row['agreed']} of {row['ports']}")
    for line in details:
        print(f"{CHECK}:   {line}")
    if problems:
        return False, "; ".join(problems[:8]) + (f" ({len(problems)} problems)" if len(problems) > 8 else "")
    count = sum(row["ports"] for row in rows.values())
    return True, (f"{count} ports, each related in both test views to exactly the clocks that pic.v connects it to with "
                  f"{' and '.join(f'{port} at {value}' for port, value in TEST_CASE.items())} "
                  f"({len(netlist.constant)} nets constant, {len(netlist.kind)} cells read)")


def item_sdc_test(views):
    sdc = views.sdc("test")
    ports = views.verilog()["directions"]
    instances = views.verilog()["instances"]
    problems = list(sdc["problems"])

    # Clocks of the test mode
    if set(sdc["clocks"]) != set(CLOCKS):
        problems.append(f"clocks {short(sdc['clocks'])}, expected {short(CLOCKS)}")
    for clock in CLOCKS:
        data = sdc["clocks"].get(clock)
        if data is None:
            continue
        if abs(data["period"] - TEST_PERIOD) > 5e-5:
            problems.append(f"{clock} period {data['period']:g} ns, the test mode's is {TEST_PERIOD:g} ns")
        if data["ports"] != {clock}:
            problems.append(f"{clock} is defined on {short(data['ports']) or 'no port'}")
        setup = sdc["uncertainty"].get(clock, {}).get("setup")
        hold = sdc["uncertainty"].get(clock, {}).get("hold")
        if setup is None or abs(setup - SETUP_UNCERTAINTY * TEST_PERIOD) > 5e-5:
            problems.append(f"{clock} setup uncertainty {setup}, not {SETUP_UNCERTAINTY:.0%} of {TEST_PERIOD:g} ns")
        if hold is None or abs(hold - HOLD_UNCERTAINTY) > 5e-5:
            problems.append(f"{clock} hold uncertainty {hold}, not {HOLD_UNCERTAINTY} ns")

    # Names
    for pin in sorted(sdc["pins"]):
        instance, _, pin_name = pin.rpartition("/")
        if instance not in instances or pin_name not in instances[instance][1]:
            problems.append(f"pin {pin} is not in pic.v")

    # Held and free pins
    for port, value in TEST_CASE.items():
        if sdc["case"].get(port) != value:
            problems.append(f"{port} is held at {sdc['case'].get(port)}, the test mode holds it at {value}")
    for port in sorted(set(sdc["case"]) - set(TEST_CASE)):
        problems.append(f"{port} is held at {sdc['case'][port]} by set_case_analysis, and only "
                        f"{short(TEST_CASE)} is held in the test mode")
    for port in sorted(sdc["logic"]):
        problems.append(f"{port} is held by set_logic_{sdc['logic'][port]}")

    # Port budgets
    clock_ports = {port for data in sdc["clocks"].values() for port in data["ports"]}
    kinds = {port: "input" if direction == "input" else "output" for port, direction in ports.items()}
    for limit, value in TEST_BUDGETS.items():
        covered = {delay["port"] for delay in sdc["delays"] if limit in delay["limits"] and delay["kind"] == kinds.get(delay["port"])}
        uncovered = set(ports) - clock_ports - covered
        if uncovered:
            problems.append(f"no -{limit} delay of the port's direction on {short(uncovered)}")
        off = sorted({delay["port"] for delay in sdc["delays"] if limit in delay["limits"] and abs(delay["value"] - value) > 5e-5})
        if off:
            problems.append(f"-{limit} delays other than {value:g} ns on {short(off)}")
    try:
        func_clocks = sdc_port_clocks(views.sdc("func"))
    except ViewError as error:
        problems.append(f"port clocks not compared with the func SDC: {error}")
        func_clocks = None
    by_limit = {}
    for delay in sdc["delays"]:
        for limit in delay["limits"]:
            by_limit.setdefault((delay["port"], limit), set()).add(delay["clock"])
    both = []
    for port in sorted(set(ports) - clock_ports):
        for limit in TEST_BUDGETS:
            clocks = by_limit.get((port, limit), set())
            if not clocks:
                continue
            if port in BOTH_CLOCK_PORTS:
                if clocks != set(CLOCKS):
                    problems.append(f"{port} has -{limit} delays on {short(clocks)}, and the test mode puts it on both clocks")
                elif limit == "max":
                    both.append(port)
            elif len(clocks) != 1:
                problems.append(f"{port} has -{limit} delays on {short(clocks)}, not on one clock")
            elif func_clocks is not None and clocks != func_clocks.get(port):
                problems.append(f"{port} is on {short(clocks)} and on {short(func_clocks.get(port, set())) or 'no clock'} "
                                f"in the func SDC")
    if problems:
        return False, "; ".join(problems[:8]) + (f" ({len(problems)} problems)" if len(problems) > 8 else "")
    return True, (f"self-contained, clk and cfg_clk {TEST_PERIOD:g} ns, {len(sdc['ports'])} ports and {len(sdc['pins'])} "
                  f"reference pins all in pic.v, {short(TEST_CASE)} at {'/'.join(TEST_CASE.values())} and nothing else held, "
                  f"-max {TEST_BUDGETS['max']:g} and -min {TEST_BUDGETS['min']:g} ns on every port, {short(both)} on both "
                  f"clocks, every other port on its func clock")


# Clock periods by mode, from the limits that the sign-off configuration includes
def spec_periods(config):
    path = os.path.join(ROOT, "signoff", f"{config}.toml")
    if not os.path.isfile(path):
        raise ViewError(f"{path} not found")
    with open(path, "rb") as handle:
        included = tomllib.load(handle).get("include", [])
    periods = {}
    for name in [included] if isinstance(included, str) else included:
        with open(os.path.join(ROOT, name), "rb") as handle:
            for clock in tomllib.load(handle).get("timing", {}).get("clock", []):
                for mode in clock.get("modes", []):
                    for port in clock["name"]:
                        targets = CLOCKS if port == "*" else [port]
                        for target in targets:
                            periods.setdefault(mode, {}).setdefault(target, clock["period_ns"])
    for mode in CASE_VALUES:
        if set(periods.get(mode, {})) != set(CLOCKS):
            raise ViewError(f"the limits of {config} give mode {mode} the clocks {sorted(periods.get(mode, {}))}")
    return periods


# The rows are named by sign-off configuration, whose top module is always pic
def read_slack(path, config):
    if not os.path.isfile(path):
        raise ViewError(f"{path} not found")
    figures = {}
    with open(path, newline="", encoding="utf-8") as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[0] == config:
                figures[row[1]] = row[2]
    if SLACK_FIGURE not in figures:
        others = ", ".join(f"{key} = {value}" for key, value in sorted(figures.items()) if "setup_slack" in key)
        raise ViewError(f"{path} has no row {config},{SLACK_FIGURE}" + (f" (it has {others})" if others else ""))
    return number(figures[SLACK_FIGURE], path)


def item_port_budgets(views):
    sdc = views.sdc("func")
    library = views.liberty("slow")["pins"]
    ports = views.verilog()["directions"]
    clock_ports = views.clocks()
    lines = []
    problems = []

    # Clock latency at the reference pins, bounded by the block's own insertion delay
    referenced = any(delay["reference"] for delay in sdc["delays"])
    trees = {}
    for clock, data in sdc["clocks"].items():
        port = next(iter(data["ports"])) if len(data["ports"]) == 1 else None
        tables = {}
        for timing in library.get(port, {"timings": []})["timings"]:
            if timing["type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in timing["tables"]:
                tables[timing["type"][:3]] = timing["tables"]["cell_rise"]
        if referenced and set(tables) != {"min", "max"}:
            problems.append(f"clock {clock} has no insertion delay arcs in pic_slow.lib to bound the reference pin's latency")
        trees[clock] = tables

    # The reference pins are register clock pins, so where the clock-tree
    # check's register arrivals are given, they bound the reference pin's
    # latency more closely than the view's insertion delays, which also
    # count the memories' clock pins that the tree clocks early
    arrivals = views.register_arrivals()
    if arrivals is not None:
        for delay in sdc["delays"]:
            if delay["reference"] and not delay["reference"].endswith("/CLK"):
                problems.append(f"reference pin {delay['reference']} is no register clock pin")
                break
        missing = sorted(set(sdc["clocks"]) - set(arrivals))
        if missing:
            problems.append(f"the clock-tree report gives no register arrival for {short(missing)}")

    # The view's insertion delays carry no derate, so the SDC's is applied here
    def latency(clock, bound, transition):
        if not referenced:
            return 0.0
        derate = sdc["derate"]["early" if bound == "min" else "late"]
        if arrivals is not None:
            return derate * arrivals[clock][bound]
        table = trees[clock][bound]
        if transition is None:
            values = [row[0] for row in table.values]
            return derate * (min(values) if bound == "min" else max(values))
        return derate * table.value(input_net_transition=transition)

    if problems:
        return False, "; ".join(problems)

    margins = {}
    constant = []
    for port, direction in sorted(ports.items()):
        if port in clock_ports:
            continue
        if port in sdc["case"]:
            constant.append(port)
            continue
        kind = "input" if direction == "input" else "output"
        maxima = [delay for delay in sdc["delays"] if delay["port"] == port and "max" in delay["limits"] and delay["kind"] == kind]
        clocks = {delay["clock"] for delay in maxima}
        if len(clocks) != 1:
            problems.append(f"{port} has -max {kind} delays on {short(clocks) or 'no clock'}")
            continue
        clock = clocks.pop()
        if clock not in sdc["clocks"] or "setup" not in sdc["uncertainty"].get(clock, {}):
            problems.append(f"{port}: clock {clock} has no period or setup uncertainty in the SDC")
            continue
        period = sdc["clocks"][clock]["period"]
        uncertainty = sdc["uncertainty"][clock]["setup"]
        budget = max(delay["value"] for delay in maxima)
        timings = [timing for timing in library.get(port, {"timings": []})["timings"] if timing["related"] == [clock]]
        worst = None
        if kind == "input":
            for timing in (t for t in timings if t["type"] == "setup_rising"):
                for table_name in ("rise_constraint", "fall_constraint"):
                    table = timing["tables"].get(table_name)
                    if table is None:
                        continue
                    for transition in table.grid("related_pin_transition"):
                        coordinates = {} if transition is None else {"related_pin_transition": transition}
                        setup = max(table.value(**coordinates, constrained_pin_transition=data)
                                    if "constrained_pin_transition" in table.variables else table.value(**coordinates)
                                    for data in table.grid("constrained_pin_transition"))
                        clock_latency = latency(clock, "max", transition)
                        margin = period - uncertainty - budget - clock_latency - setup
                        if worst is None or margin < worst[0]:
                            worst = (margin, f"period {period:.4f} - uncertainty {uncertainty:.4f} - input delay {budget:.4f} "
                                             f"- latency {clock_latency:.3f} - setup {setup:.3f}")
        else:
            load = sdc["loads"].get(port)
            if load is None:
                problems.append(f"{port} has no set_load in the SDC")
                continue
            for timing in (t for t in timings if t["type"] == "rising_edge"):
                for table_name in DELAY_TABLES:
                    table = timing["tables"].get(table_name)
                    if table is None:
                        continue
                    for transition in table.grid("input_net_transition"):
                        coordinates = {} if transition is None else {"input_net_transition": transition}
                        if "total_output_net_capacitance" in table.variables:
                            coordinates["total_output_net_capacitance"] = load
                        delay = table.value(**coordinates)
                        clock_latency = latency(clock, "min", transition)
                        margin = period - uncertainty - budget + clock_latency - delay
                        if worst is None or margin < worst[0]:
                            worst = (margin, f"period {period:.4f} - uncertainty {uncertainty:.4f} - output delay {budget:.4f} "
                                             f"+ latency {clock_latency:.3f} - clock to output {delay:.3f}")
        if worst is None:
            problems.append(f"{port} has no {'setup' if kind == 'input' else 'clock-to-output'} arc on {clock} in pic_slow.lib")
            continue
        margins.setdefault(clock, []).append((worst[0], port, kind, worst[1]))

    if not margins:
        problems.append("no port margin computed")
    for clock in sorted(margins):
        ranked = sorted(margins[clock])
        for margin, port, kind, terms in ranked[:3]:
            lines.append(f"{clock:8s} {port:14s} {kind:6s} margin {margin:7.3f} ns = {terms}")
    if constant:
        lines.append(f"held constant by set_case_analysis in the func SDC, so without a budget: {short(constant)}")
    if referenced and arrivals is not None:
        lines.append("latency: the SDC counts from -reference_pin, a register clock pin, so inputs add the latest register "
                     f"clock arrival of the clock-tree report ({views.clock_tree}) times the late derate "
                     f"{sdc['derate']['late']:g} and outputs credit the earliest times the early derate {sdc['derate']['early']:g}")
    elif referenced:
        lines.append("latency: the SDC counts from -reference_pin, so inputs add the largest insertion delay of pic_slow.lib "
                     f"times the late derate {sdc['derate']['late']:g} and outputs credit the smallest times the early derate "
                     f"{sdc['derate']['early']:g}, at the same clock transition")
    lines.append("setup and clock to output: worst over the input transitions of the table, at the SDC's set_load")
    for line in lines:
        print(f"{CHECK}:   {line}")

    try:
        slack = read_slack(views.signoff_csv, views.config)
    except ViewError as error:
        problems.append(str(error))
        slack = None
    if slack is not None:
        floor = slack - SLACK_ALLOWANCE
        short_of = [f"{port} {margin:.3f}" for clock in margins for margin, port, _, _ in margins[clock] if margin < floor]
        if short_of:
            problems.append(f"{len(short_of)} ports below the sign-off slack {slack:.3f} - {SLACK_ALLOWANCE} ns: {short(short_of, 4)}")
    if problems:
        return False, "; ".join(problems)
    worst = min(margin for clock in margins for margin, _, _, _ in margins[clock])
    count = sum(len(items) for items in margins.values())
    return True, f"{count} ports, smallest margin {worst:.3f} ns, not below the sign-off slack {slack:.3f} - {SLACK_ALLOWANCE} ns"


def layer_numbers():
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(properties):
        raise ViewError(f"layer properties {properties} not found")
    numbers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            numbers[name] = (int(match.group(1)), int(match.group(2)))
    return numbers


def item_gds(views):
    macro = views.lef()
    path = views.paths["gds"]
    if not os.path.isfile(path):
        raise ViewError(f"{path} not found")
    try:
        import klayout.db as db
    except ImportError as error:
        raise ViewError(f"the KLayout module is missing: {error}")
    numbers = layer_numbers()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return False, f"top cells {tops}, expected exactly one named {DESIGN}"
    top = layout.top_cells()[0]

    problems = []
    width, height = macro["size"]
    origin = macro["origin"]
    outline = (-origin[0], -origin[1], width - origin[0], height - origin[1])
    box = top.dbbox()
    if box.empty():
        return False, f"top cell {DESIGN} is empty"
    if (box.left < outline[0] - SIZE_TOLERANCE or box.bottom < outline[1] - SIZE_TOLERANCE
            or box.right > outline[2] + SIZE_TOLERANCE or box.top > outline[3] + SIZE_TOLERANCE):
        problems.append(f"bounding box {box} leaves the LEF outline {outline}")
    if abs(box.width() - width) > GDS_TOLERANCE or abs(box.height() - height) > GDS_TOLERANCE:
        problems.append(f"bounding box {box.width():.3f} x {box.height():.3f} um against SIZE {width:.3f} x {height:.3f} um")

    # Drawn layers apart from the placement boundary
    names = {value: name for name, value in numbers.items()}
    drawn = db.DBox()
    boundary = db.DBox()
    reach = {"W": [], "S": [], "E": [], "N": []}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_box = top.dbbox_per_layer(index)
        if layer_box.empty():
            continue
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if name.startswith("prBoundary"):
            boundary += layer_box
            continue
        drawn += layer_box
        reach["W"].append((layer_box.left - outline[0], name))
        reach["S"].append((layer_box.bottom - outline[1], name))
        reach["E"].append((outline[2] - layer_box.right, name))
        reach["N"].append((outline[3] - layer_box.top, name))
    if boundary.empty():
        problems.append("no prBoundary shape")
    elif (abs(boundary.width() - width) > GDS_TOLERANCE or abs(boundary.height() - height) > GDS_TOLERANCE
          or abs(boundary.left - outline[0]) > GDS_TOLERANCE or abs(boundary.bottom - outline[1]) > GDS_TOLERANCE):
        problems.append(f"prBoundary {boundary} differs from the LEF outline {outline}")
    gaps = []
    for edge, entries in reach.items():
        gap, name = min(entries)
        gaps.append(f"{edge} {gap:.3f}" + (f" ({name})" if gap > SIZE_TOLERANCE else ""))

    # Pin shapes and labels on the LEF pins
    missing_shape = []
    missing_label = []
    pins = views.signal_pins("lef")
    shapes_cache = {}
    labels = {}
    for layer_name in {layer for pin in pins.values() for layer, _ in pin["shapes"]}:
        for purpose in ("pin", "text"):
            key = numbers.get(f"{layer_name}.{purpose}")
            index = layout.find_layer(*key) if key else None
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((layer_name, shape.text_string), []).append((shape.dtext.x, shape.dtext.y))
                elif purpose == "pin":
                    found = shape.dbbox()
                    shapes_cache.setdefault(layer_name, []).append((found.left, found.bottom, found.right, found.top))
    for name, pin in pins.items():
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if not any(left - SIZE_TOLERANCE <= x1 and bottom - SIZE_TOLERANCE <= y1
                       and x2 <= right + SIZE_TOLERANCE and y2 <= top + SIZE_TOLERANCE
                       for left, bottom, right, top in shapes_cache.get(layer, [])):
                missing_shape.append(name)
            if not any(x1 - SIZE_TOLERANCE <= x <= x2 + SIZE_TOLERANCE and y1 - SIZE_TOLERANCE <= y <= y2 + SIZE_TOLERANCE
                       for x, y in labels.get((layer, name), [])):
                missing_label.append(name)
    if missing_shape:
        problems.append(f"no GDS pin shape under the LEF pins {short(set(missing_shape))}")
    if missing_label:
        problems.append(f"no GDS label inside the LEF pins {short(set(missing_label))}")
    if problems:
        return False, "; ".join(problems)
    return True, (f"one top cell {DESIGN}, {box.width():.3f} x {box.height():.3f} um from prBoundary, inside and spanning the LEF outline; "
                  f"drawn shapes short of each edge by {', '.join(gaps)} um; {len(pins)} LEF pins each under a GDS pin shape and label")


def item_sdc(views, mode):
    sdc = views.sdc(mode)
    ports = views.verilog()["directions"]
    instances = views.verilog()["instances"]
    problems = list(sdc["problems"])

    # Clocks and periods of the mode
    expected = spec_periods(views.config)[mode]
    if set(sdc["clocks"]) != set(expected):
        problems.append(f"clocks {short(sdc['clocks'])}, expected {short(expected)}")
    for clock, period in expected.items():
        data = sdc["clocks"].get(clock)
        if data is None:
            continue
        if abs(data["period"] - period) > 5e-5:
            problems.append(f"{clock} period {data['period']:g} ns, the specification's is {period:g} ns")
        if data["ports"] != {clock}:
            problems.append(f"{clock} is defined on {short(data['ports']) or 'no port'}")
        setup = sdc["uncertainty"].get(clock, {}).get("setup")
        hold = sdc["uncertainty"].get(clock, {}).get("hold")
        if setup is None or abs(setup - SETUP_UNCERTAINTY * period) > 5e-5:
            problems.append(f"{clock} setup uncertainty {setup}, not {SETUP_UNCERTAINTY:.0%} of {period:g} ns")
        if hold is None or abs(hold - HOLD_UNCERTAINTY) > 5e-5:
            problems.append(f"{clock} hold uncertainty {hold}, not {HOLD_UNCERTAINTY} ns")

    # Names
    for pin in sorted(sdc["pins"]):
        instance, _, pin_name = pin.rpartition("/")
        if instance not in instances or pin_name not in instances[instance][1]:
            problems.append(f"pin {pin} is not in pic.v")

    # Mode pins and port delays
    for port in TEST_PINS:
        if sdc["case"].get(port) != CASE_VALUES[mode]:
            problems.append(f"{port} is held at {sdc['case'].get(port)}, the {mode} mode holds it at {CASE_VALUES[mode]}")
    clock_ports = {port for data in sdc["clocks"].values() for port in data["ports"]}
    port_clocks = sdc_port_clocks(sdc)
    for limit in ("max", "min"):
        covered = {delay["port"] for delay in sdc["delays"] if limit in delay["limits"]}
        uncovered = set(ports) - clock_ports - covered
        if uncovered:
            problems.append(f"no -{limit} delay on {short(uncovered)}")
    several = [port for port, clocks in port_clocks.items() if len(clocks) != 1]
    if several:
        problems.append(f"delays on more than one clock at {short(several)}")
    if mode == "shift":
        try:
            func_clocks = sdc_port_clocks(views.sdc("func"))
        except ViewError as error:
            problems.append(f"port clocks not compared with the func SDC: {error}")
        else:
            moved = [port for port in port_clocks if port_clocks[port] != func_clocks.get(port)]
            if moved:
                problems.append(f"ports on another clock than in the func SDC: {short(moved)}")
    if problems:
        return False, "; ".join(problems[:8]) + (f" ({len(problems)} problems)" if len(problems) > 8 else "")
    periods = ", ".join(f"{clock} {expected[clock]:g} ns" for clock in CLOCKS)
    return True, (f"self-contained, {periods}, {len(sdc['ports'])} ports and {len(sdc['pins'])} reference pins all in pic.v, "
                  f"{' and '.join(TEST_PINS)} at {CASE_VALUES[mode]}, every data port on one clock")


def item_spef_names(views):
    verilog = views.verilog()
    known = verilog["nets"] | set(verilog["directions"])
    problems = []
    summary = []
    for corner in CORNERS:
        spef = views.spef(corner)
        if spef["design"] != DESIGN:
            problems.append(f"pic_{corner}.spef *DESIGN is {spef['design']}")
        unknown = [net for net in spef["nets"] if net not in known]
        if unknown:
            problems.append(f"pic_{corner}.spef names nets that pic.v lacks ({len(unknown)}): {short(unknown, 3)}")
        if len(set(spef["nets"])) != len(spef["nets"]):
            problems.append(f"pic_{corner}.spef has a net twice")
        if spef["ports"] != set(verilog["directions"]):
            problems.append(f"pic_{corner}.spef *PORTS differ from pic.v's ports")
        summary.append(f"pic_{corner}.spef {len(spef['nets'])} nets")
    if problems:
        return False, "; ".join(problems)
    return True, f"*DESIGN {DESIGN}, every *D_NET a net or port of pic.v and *PORTS its ports ({', '.join(summary)})"


def item_spef_corner(views):
    slow = views.spef("slow")["total"]
    fast = views.spef("fast")["total"]
    if slow <= fast:
        return False, (f"total capacitance {slow:.3f} pF at the slow corner is not above {fast:.3f} pF at the fast "
                       f"(difference {slow - fast:+.4f} pF), so both files hold one extraction corner")
    return True, f"total capacitance {slow:.3f} pF at the slow corner above {fast:.3f} pF at the fast"


# An ECO keeps its start's abstract, and pic140 keeps pic's: the LEF's class,
# size and pins, the pin-order file and the DEF's outline and pins equal those
# of the other configuration's views. The LEF's
# obstructions follow the wiring inside, so only their count is given.
def item_abstract_unchanged(views):
    problems = []
    ours = views.lef()
    try:
        theirs = read_lef(os.path.join(views.start, FILES["lef"]))[DESIGN]
    except KeyError:
        raise ViewError(f"the start's LEF holds no macro {DESIGN}")
    for field in ("class", "size", "origin"):
        if ours[field] != theirs[field]:
            problems.append(f"the LEF's {field.upper()} {ours[field]} differs from the start's {theirs[field]}")
    def pin_view(pins, name):
        pin = pins.get(name)
        return None if pin is None else {key: value for key, value in pin.items() if key != "line"}
    moved = sorted(name for name in set(ours["pins"]) | set(theirs["pins"])
                   if pin_view(ours["pins"], name) != pin_view(theirs["pins"], name))
    if moved:
        problems.append(f"the LEF's pins {short(moved)} differ from the start's")
    start_pins = os.path.join(views.start, FILES["pins"])
    try:
        with open(views.paths["pins"], "rb") as own, open(start_pins, "rb") as start:
            if own.read() != start.read():
                problems.append(f"{FILES['pins']} differs from {start_pins}")
    except OSError as error:
        raise ViewError(f"cannot compare {FILES['pins']}: {error}")
    die = views.def_()
    start_die = read_def(os.path.join(views.start, FILES["def"]))
    if die["die"] != start_die["die"]:
        problems.append(f"the DEF's DIEAREA {die['die']} differs from the start's {start_die['die']}")
    moved = sorted(name for name in set(die["pins"]) | set(start_die["pins"])
                   if die["pins"].get(name) != start_die["pins"].get(name))
    if moved:
        problems.append(f"the DEF's pins {short(moved)} differ from the start's")
    if problems:
        return False, "; ".join(problems)
    return True, (f"LEF class, size and {len(ours['pins'])} pins, pin-order file, outline and {len(die['pins'])} DEF "
                  f"pins equal those of {views.start}; obstructions not compared")


def read_outline(path):
    with opened(path) as handle:
        for line in handle:
            match = re.fullmatch(r"die, um\t([\d.]+) x ([\d.]+)", line.rstrip("\n"))
            if match:
                return float(match.group(1)), float(match.group(2))
    raise ViewError(f"{path} has no line 'die, um<TAB>W x H'")


def item_own_abstract(views):
    problems = []
    planned = read_pins(views.pin_order)
    handed = views.pins()
    for side in sorted(set(planned["order"]) | set(handed["order"])):
        ours = handed["order"].get(side, [])
        theirs = planned["order"].get(side, [])
        if ours != theirs:
            first = next((k for k in range(min(len(ours), len(theirs))) if ours[k] != theirs[k]), min(len(ours), len(theirs)))
            problems.append(f"{FILES['pins']} differs from {views.pin_order} on {side} at position {first + 1}")
    width, height = read_outline(views.outline)
    macro = views.lef()
    if macro["size"] is None:
        raise ViewError("the macro has no SIZE")
    if abs(macro["size"][0] - width) > SIZE_TOLERANCE or abs(macro["size"][1] - height) > SIZE_TOLERANCE:
        problems.append(f"the LEF's SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um is not the floorplan's die "
                        f"{width:.3f} x {height:.3f} um")
    die = views.def_()["die"]
    if abs(die[2] - die[0] - width) > SIZE_TOLERANCE or abs(die[3] - die[1] - height) > SIZE_TOLERANCE:
        problems.append(f"the DEF's DIEAREA {die} is not the floorplan's die {width:.3f} x {height:.3f} um")
    if problems:
        return False, "; ".join(problems)
    counts = ", ".join(f"{len(names)} on {side}" for side, names in planned["order"].items())
    return True, (f"{FILES['pins']} equals {views.pin_order} ({counts}); LEF SIZE and DEF DIEAREA are the floorplan's die "
                  f"{width:.3f} x {height:.3f} um")


ITEMS = [
    ("lef-macro", item_lef_macro),
    ("pin-names", item_pin_names),
    ("pin-sides", item_pin_sides),
    ("pin-directions", item_pin_directions),
    ("liberty-parse", item_liberty_parse),
    ("liberty-arcs", item_liberty_arcs),
    ("liberty-clocks", item_liberty_clocks),
    ("liberty-corner", item_liberty_corner),
    ("test-arcs", item_test_arcs),
    ("test-clocks", item_test_clocks),
    ("early-views", item_early_views),
    ("port-budgets", item_port_budgets),
    ("gds", item_gds),
    ("sdc-func", lambda views: item_sdc(views, "func")),
    ("sdc-shift", lambda views: item_sdc(views, "shift")),
    ("sdc-test", item_sdc_test),
    ("spef-names", item_spef_names),
    ("spef-corner", item_spef_corner),
]


def arguments(argv=None):
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree with each other.")
    parser.add_argument("--dir", default=os.path.join(ROOT, "build", "handoff"), help="folder of the views")
    for key, name in FILES.items():
        parser.add_argument(f"--{key.replace('_', '-')}", dest=key, help=f"path of {name} (default DIR/{name})")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration (pic, pic6, pic6_eco1 or pic140), whose limits and rows of the sign-off figures apply")
    parser.add_argument("--signoff-csv", default=os.path.join(ROOT, "runs", "signoff.csv"))
    parser.add_argument("--only", help="comma-separated items to run")
    parser.add_argument("--start", help="views of the configuration whose abstract must be kept (an ECO's start, or pic for pic140)")
    parser.add_argument("--clock-tree", help="folder of the clock-tree check's reports on these views, whose register "
                                             "arrivals bound the port budgets' reference latency")
    parser.add_argument("--pin-order", help="the configuration's own pin-order file, which the hand-off's must equal")
    parser.add_argument("--outline", help="the floorplan's figures (floorplan.txt), whose die the abstract must have")
    options = parser.parse_args(argv)
    paths = {key: getattr(options, key) or os.path.join(options.dir, name) for key, name in FILES.items()}
    return options, paths


def main(argv=None):
    options, paths = arguments(argv)
    if bool(options.pin_order) != bool(options.outline):
        print(f"{CHECK}: FAIL --pin-order and --outline go together")
        return 1
    views = Views(paths, options.signoff_csv, options.config, options.start, options.clock_tree, options.pin_order, options.outline)
    items = ITEMS + ([("abstract-unchanged", item_abstract_unchanged)] if options.start else []) \
        + ([("own-abstract", item_own_abstract)] if options.pin_order else [])
    selected = items
    if options.only:
        wanted = options.only.split(",")
        unknown = [name for name in wanted if name not in dict(items)]
        if unknown:
            print(f"{CHECK}: FAIL unknown items {', '.join(unknown)}")
            return 1
        selected = [(name, function) for name, function in items if name in wanted]
    start = time.monotonic()
    failed = []
    for name, function in selected:
        try:
            passed, reason = function(views)
        except ViewError as error:
            passed, reason = False, str(error)
        except Exception as error:
            passed, reason = False, f"crashed: {type(error).__name__}: {error}"
        print(f"{CHECK}: {name} {'PASS' if passed else 'FAIL'} {reason}", flush=True)
        if not passed:
            failed.append(name)
    elapsed = time.monotonic() - start
    folder = os.path.relpath(options.dir)
    if failed:
        print(f"{CHECK}: FAIL {len(failed)} of {len(selected)} items: {', '.join(failed)} ({options.config}, {folder}, {elapsed:.0f} s)")
        return 1
    print(f"{CHECK}: PASS all {len(selected)} items ({options.config}, {folder}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
