#!/usr/bin/env python3
"""Join the branches routed in the scratch session to the patched layout.

Each branch's wiring is appended to the net it belongs to. At every cut pin
the start net loses the Via1 on that pin and any Metal1 over it; a tie net
also loses the stub that ended on the via. Nothing else changes.
"""

import argparse
import re
import sys


def tcl_words(text):
    """Split one line of a Tcl list, with braces and backslashes."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 2 if text[index] == "\\" else 1
        words.append(re.sub(r"\\(.)", r"\1", text[start:index]))
    return words


def read_changes(path):
    cuts = {}
    branches = []
    with open(path) as channel:
        for line in channel:
            words = tcl_words(line)
            if not words:
                continue
            if words[0] == "cut":
                net, _inst, _pin = words[1:4]
                box = tuple(int(value) for value in words[4:8])
                cuts.setdefault(net, []).append(box)
            elif words[0] == "branch":
                branches.append((words[1], words[2]))
            else:
                raise SystemExit(f"splice: cannot read {line.strip()}")
    return cuts, branches


def nets_section(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit("splice: no NETS section")
    return match


def net_blocks(body):
    """Blocks of the NETS section by net name, in order."""
    blocks = {}
    order = []
    for block in re.split(r"(?m)^    - ", body):
        if not block.strip():
            continue
        name = block.split(None, 1)[0]
        blocks[name] = "    - " + block
        order.append(name)
    return blocks, order


def split_wiring(block):
    """Header, and the statements of the routed wiring."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", block)
    body = block.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"splice: unterminated net {block[:80]}")
    body = body[:-1].rstrip()
    if not match:
        return body, None, []
    header = body[:match.start()].rstrip()
    wiring = body[match.end():]
    statements = [part.split() for part in re.split(r"\s+NEW\s+", " " + wiring)]
    statements = [statement for statement in statements if statement]
    return header, match.group(1), statements


def join_wiring(header, kind, statements):
    if not statements:
        return header + " ;\n"
    lines = [" ".join(statement) for statement in statements]
    return header + "\n      + " + (kind or "ROUTED") + " " + "\n      NEW ".join(lines) + " ;\n"


WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


PIN_SPACING = 210


def apart(a, b, gap):
    return a[0] >= b[2] + gap or b[0] >= a[2] + gap or a[1] >= b[3] + gap or b[1] >= a[3] + gap


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def atoms(statement, vias):
    """A statement cut into single wires, vias and rectangles, each with its
    layer, points and the DEF tokens that draw it alone."""
    layer = statement[0]
    point = None
    previous = None
    found = []
    index = 1
    while index < len(statement):
        token = statement[index]
        if token == "(":
            end = statement.index(")", index)
            values = statement[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2:]
            if previous is not None:
                start, start_extension = previous
                found.append(("wire", layer, [start, (x, y)],
                              [layer, "(", str(start[0]), str(start[1])] + start_extension
                              + [")", "(", str(x), str(y)] + extension + [")"]))
            point = (x, y)
            previous = (point, extension)
            index = end + 1
        elif token == "RECT":
            end = statement.index(")", index)
            deltas = [int(value) for value in statement[index + 2:end]]
            rect = (point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3])
            found.append(("rect", layer, [point],
                          [layer, "(", str(point[0]), str(point[1]), ")"] + statement[index:end + 1], rect))
            previous = None
            index = end + 1
        elif token in vias:
            found.append(("via", token, [point], [layer, "(", str(point[0]), str(point[1]), ")", token]))
            bottom, top = vias[token]
            layer = bottom if layer == top else top
            previous = (point, [])
            index += 1
        else:
            raise SystemExit(f"splice: cannot read '{token}' in {' '.join(statement)}")
    if not found and point is not None:
        found.append(("point", layer, [point], [layer, "(", str(point[0]), str(point[1]), ")"]))
    return found


def wire_rect(atom):
    layer, (start, end) = atom[1], atom[2]
    half = WIDTHS[layer] // 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def rect_ends(rect):
    """The two ends of a piece's centre line."""
    x1, y1, x2, y2 = rect
    if x2 - x1 > y2 - y1:
        half = (y2 - y1) // 2
        return [(x1 + half, y1 + half), (x2 - half, y1 + half)]
    half = (x2 - x1) // 2
    return [(x1 + half, y1 + half), (x1 + half, y2 - half)]


def cut_statements(name, statements, boxes, vias, pads):
    """A net's statements, one piece each, less what the cut pins take:
    the Via1 on each pin and any Metal1 over it; for a tie net the stub that
    ended on the via; for a start net the Metal2 pieces that end on the pin
    and a Via2 at their far end or stacked on the cut via that no other Metal2
    of the net meets."""
    pieces = [atom for statement in statements for atom in atoms(statement, vias)]
    removed = set()
    extra = []
    cut_points = []
    for number, atom in enumerate(pieces):
        if atom[0] == "via" and vias[atom[1]][0] == "Metal1" and any(inside(atom[2][0], box) for box in boxes):
            removed.add(number)
            cut_points.append(atom[2][0])
    cut_vias = len(removed)
    for number, atom in enumerate(pieces):
        if atom[0] in ("wire", "rect") and atom[1] == "Metal1":
            rect = wire_rect(atom) if atom[0] == "wire" else atom[4]
            if any(overlaps(rect, box) for box in boxes):
                removed.add(number)
    far_ends = list(cut_points)
    for number, atom in enumerate(pieces):
        if atom[0] not in ("wire", "rect") or atom[1] != "Metal2":
            continue
        rect = wire_rect(atom) if atom[0] == "wire" else atom[4]
        if name.startswith("spare_"):
            if atom[0] == "wire" and any(point in cut_points for point in atom[2]):
                removed.add(number)
        elif any(inside(end, box) for end in rect_ends(rect) for box in boxes):
            removed.add(number)
            far_ends.extend(rect_ends(rect))
    if not name.startswith("spare_"):
        kept_metal2 = [wire_rect(atom) if atom[0] == "wire" else atom[4] for number, atom in enumerate(pieces)
                       if number not in removed and atom[0] in ("wire", "rect") and atom[1] == "Metal2"]
        for number, atom in enumerate(pieces):
            if atom[0] != "via" or vias[atom[1]][0] != "Metal2" or atom[2][0] not in far_ends:
                continue
            x, y = atom[2][0]
            pad = (x - 145, y - 145, x + 145, y + 145)
            if not any(touches(rect, pad) for rect in kept_metal2):
                removed.add(number)
                # Its Metal3 pad stays, so that Metal3 is as drawn
                dx1, dy1, dx2, dy2 = pads[atom[1]]["Metal3"]
                extra.append(["Metal3", "(", str(x), str(y), ")", "RECT", "(", str(dx1), str(dy1), str(dx2), str(dy2), ")"])
    kept = [atom[3] for number, atom in enumerate(pieces) if number not in removed] + extra
    return kept, cut_vias, len(removed)


def piece_rects(statements, vias, pads):
    """(layer, rectangle) of every wire, patch and via pad of the statements."""
    rects = []
    for statement in statements:
        for atom in atoms(statement, vias):
            if atom[0] == "wire" and atom[1] in WIDTHS:
                rects.append((atom[1], wire_rect(atom)))
            elif atom[0] == "rect":
                rects.append((atom[1], atom[4]))
            elif atom[0] == "via" and atom[1] in pads:
                x, y = atom[2][0]
                for layer, (dx1, dy1, dx2, dy2) in pads[atom[1]].items():
                    if layer in WIDTHS:
                        rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    return rects


def notch_fills(own, branch, vias, pads):
    """Patches that close a gap under the spacing rule between a branch's
    metal and its net's own, where the router saw the net's metal only as the
    branch's pin."""
    old = piece_rects(own, vias, pads)
    new = piece_rects(branch, vias, pads)
    fills = []
    for layer, piece in new:
        for other_layer, other in old:
            if other_layer != layer or touches(piece, other):
                continue
            gap_x = max(other[0] - piece[2], piece[0] - other[2], 0)
            gap_y = max(other[1] - piece[3], piece[1] - other[3], 0)
            if gap_x and gap_y or max(gap_x, gap_y) >= PIN_SPACING:
                continue
            if gap_x:
                x1, x2 = min(piece[2], other[2]), max(piece[0], other[0])
                y1, y2 = max(piece[1], other[1]), min(piece[3], other[3])
            else:
                y1, y2 = min(piece[3], other[3]), max(piece[1], other[1])
                x1, x2 = max(piece[0], other[0]), min(piece[2], other[2])
            if x2 <= x1 or y2 <= y1:
                continue
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            fills.append([layer, "(", str(cx), str(cy), ")", "RECT", "(", str(x1 - cx), str(y1 - cy),
                          str(x2 - cx), str(y2 - cy), ")"])
    return fills


def on_segment(point, start, end):
    """A point on a wire's centre line, ends included."""
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def rooted(name, own, branch, vias):
    """The branch's pieces in an order that grows it from its net: each path
    starts on a point where the net or an earlier path already has a vertex,
    as the router writes its own, so that the layout's reader joins it. A net
    wire that the branch meets in its middle is split there."""
    own_atoms = [atom for statement in own for atom in atoms(statement, vias)]
    branch_atoms = [atom for statement in branch for atom in atoms(statement, vias)]

    def ends_of(atom):
        if atom[0] == "wire":
            return [(atom[2][0], atom[1]), (atom[2][1], atom[1])]
        if atom[0] == "via":
            bottom, top = vias[atom[1]]
            return [(atom[2][0], bottom), (atom[2][0], top)]
        return [(atom[2][0], atom[1])]

    def wire_tokens(layer, start, end):
        return [layer, "(", str(start[0]), str(start[1]), ")", "(", str(end[0]), str(end[1]), ")"]

    points = set()
    for atom in own_atoms:
        points.update(ends_of(atom))

    # Split the net's wires where a branch node lies inside one
    for atom in branch_atoms:
        for node in ends_of(atom):
            if node in points:
                continue
            for number, wire in enumerate(own_atoms):
                if wire[0] != "wire" or wire[1] != node[1]:
                    continue
                start, end = wire[2]
                if on_segment(node[0], start, end) and node[0] not in (start, end):
                    own_atoms[number:number + 1] = [
                        ("wire", wire[1], [start, node[0]], wire_tokens(wire[1], start, node[0])),
                        ("wire", wire[1], [node[0], end], wire_tokens(wire[1], node[0], end))]
                    points.add(node)
                    break

    ordered = []
    left = list(branch_atoms)
    while left:
        grown = False
        for atom in list(left):
            nodes = ends_of(atom)
            touching = [node for node in nodes if node in points]
            if not touching:
                continue
            if atom[0] == "wire":
                start, end = atom[2] if (atom[2][0], atom[1]) in touching else atom[2][::-1]
                ordered.append(wire_tokens(atom[1], start, end))
            elif atom[0] == "via":
                point = atom[2][0]
                ordered.append([touching[0][1], "(", str(point[0]), str(point[1]), ")", atom[1]])
            else:
                ordered.append(atom[3])
            points.update(nodes)
            left.remove(atom)
            grown = True
        if not grown:
            # A patch (RECT) only widens metal already drawn, so one whose
            # anchor is no vertex goes last
            if all(atom[0] == "rect" for atom in left):
                ordered.extend(atom[3] for atom in left)
                break
            raise SystemExit(f"splice: branch {name} has {len(left)} pieces that do not reach its net")
    return [atom[3] for atom in own_atoms], ordered


def read_via_pads(lef_path):
    """Each tech via's rectangle on each layer, from its origin."""
    pads = {}
    with open(lef_path) as channel:
        lef = channel.read()
    for match in re.finditer(r"(?m)^Via\s+(\S+).*?\n(.*?)END \1", lef, re.S):
        layers = {}
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-\d. ]+) ;", match.group(2)):
            layers[layer] = tuple(round(float(value) * 1000) for value in rect.split())
        pads[match.group(1)] = layers
    return pads


def read_vias(def_text, lef_path):
    """Bottom and top routing layer of every via the layout can name."""
    vias = {}
    with open(lef_path) as channel:
        lef = channel.read()
    for match in re.finditer(r"(?m)^Via\s+(\S+).*?\n(.*?)END \1", lef, re.S):
        layers = re.findall(r"LAYER (\S+) ;", match.group(2))
        metals = [layer for layer in layers if not layer.startswith(("Via", "TopVia", "Cont"))]
        if len(metals) == 2:
            vias[match.group(1)] = (metals[0], metals[1])
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+)[^;]*?\+ LAYERS (\S+) \S+ (\S+)", section.group(1)):
            vias[match.group(1)] = (match.group(2), match.group(3))
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cuts, branches = read_changes(args.changes)
    with open(args.patched) as channel:
        patched = channel.read()
    with open(args.branches) as channel:
        routed = channel.read()
    vias = read_vias(patched, args.tech_lef)
    pads = read_via_pads(args.tech_lef)
    vias.update(read_vias(routed, args.tech_lef))

    section = nets_section(patched)
    blocks, order = net_blocks(section.group(2))
    routed_blocks, _ = net_blocks(nets_section(routed).group(2))

    # Cuts
    for net, boxes in cuts.items():
        if net not in blocks:
            raise SystemExit(f"splice: no net {net} in the patched layout")
        header, kind, statements = split_wiring(blocks[net])
        statements, cut_vias, removed = cut_statements(net, statements, boxes, vias, pads)
        if cut_vias != len(boxes):
            raise SystemExit(f"splice: {net} has {cut_vias} Via1 on its {len(boxes)} cut pins")
        blocks[net] = join_wiring(header, kind, statements)
        print(f"splice: {net}: {removed} pieces cut at {len(boxes)} pins")

    # Branches
    used_vias = set()
    for name, parent in branches:
        if name not in routed_blocks:
            raise SystemExit(f"splice: branch {name} was not routed")
        if parent not in blocks:
            raise SystemExit(f"splice: no net {parent} in the patched layout")
        _, _, statements = split_wiring(routed_blocks[name])
        if not statements:
            raise SystemExit(f"splice: branch {name} has no wiring")
        for statement in statements:
            used_vias.update(token for token in statement if token in vias)
        header, kind, own = split_wiring(blocks[parent])
        fills = notch_fills(own, statements, vias, pads) if own else []
        if own:
            own, statements = rooted(name, own, statements, vias)
        blocks[parent] = join_wiring(header, kind, own + statements + fills)
        if fills:
            print(f"splice: {name}: {len(fills)} notches filled where it meets {parent}")
        print(f"splice: {name}: {len(statements)} pieces joined to {parent}")

    # Vias that the router made for the branches
    patched_vias = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS", patched, re.S | re.M)
    routed_vias = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS", routed, re.S | re.M)
    known = set(re.findall(r"(?m)^    - (\S+)", patched_vias.group(2))) if patched_vias else set()
    extra = []
    if routed_vias:
        for match in re.finditer(r"(?ms)^    - (\S+).*?;\n", routed_vias.group(2)):
            if match.group(1) in used_vias and match.group(1) not in known:
                extra.append(match.group(0))
    if extra:
        if not patched_vias:
            raise SystemExit("splice: the patched layout has no VIAS section")
        count = int(patched_vias.group(1)) + len(extra)
        patched = (patched[:patched_vias.start()] + f"VIAS {count} ;\n" + patched_vias.group(2) + "".join(extra)
                   + patched[patched_vias.end() - len("END VIAS"):])
        section = nets_section(patched)

    body = "".join(blocks[name] for name in order)
    text = patched[:section.start(2)] + body + patched[section.end(2):]
    with open(args.out, "w") as channel:
        channel.write(text)
    print(f"splice: {len(cuts)} nets cut, {len(branches)} branches joined, {len(extra)} vias added")


if __name__ == "__main__":
    sys.exit(main())
