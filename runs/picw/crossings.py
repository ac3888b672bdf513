"""Nets through picw's row T, by channel, from a placed or routed DEF.

A net is counted at the cut halfway up the raw buffers (row T's south edge
plus 59 um), where all four macros stand, when its pins lie on both sides of
the cut. Those nets can only pass in an open channel on Metal2 or Metal4, and
each is counted to the channel of its pin nearest the cut. Nets that reach
from south of row T to north of its top are counted apart as through nets.
Macro pins are left out, so a macro's own pin fans do not count.

Usage: crossings.py DEF [--list FILE]
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

ROW_T = ("u_raw0/u_mem", "u_raw1/u_mem", "u_res0/u_mem", "u_res1/u_mem")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        head = block.split("+ ROUTED")[0].split("+ USE")[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return places, pins, nets


def unit_of(name):
    unit = name.split("/")[0]
    if unit == "u_estimate_in" and "/" in name:
        register = name.split("/")[1]
        if register.startswith("s_"):
            return "strong staging"
        if register.startswith("w_"):
            return "weak staging"
        if register.startswith(("queue", "data_q")):
            return "estimate link side"
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--list", help="write each counted net with its channel")
    args = parser.parse_args()
    places, pins, nets = read_def(args.def_file)
    missing = [name for name in ROW_T if name not in places]
    if missing:
        sys.exit(f"crossings: no {', '.join(missing)} in {args.def_file}")
    south = min(places[name][2] for name in ROW_T)
    cut = south + 59.0
    top = south + 191.34
    edges = sorted((places[name][1], places[name][1] + 416.64) for name in ROW_T)

    def channel_of(x):
        if x < (edges[0][0] + edges[0][1]) / 2:
            return "west"
        if x > (edges[3][0] + edges[3][1]) / 2:
            return "east"
        return "centre"

    counts = Counter()
    through = Counter()
    by_units = defaultdict(Counter)
    listing = []
    for net, terminals in nets.items():
        points = []
        for owner, pin in terminals:
            if owner == "PIN":
                if pin in pins:
                    points.append((pins[pin], "port " + pin.split("[")[0]))
                continue
            owner = owner.replace("\\", "")
            if owner in places and not owner.endswith("/u_mem"):
                points.append((places[owner][1:], unit_of(owner)))
        if len(points) < 2:
            continue
        heights = [y for (x, y), _ in points]
        if not min(heights) < cut < max(heights):
            continue
        nearest = min(points, key=lambda point: abs(point[0][1] - cut))
        channel = channel_of(nearest[0][0])
        counts[channel] += 1
        if min(heights) < south and max(heights) > top:
            through[channel] += 1
        above = sorted({unit for (x, y), unit in points if y > cut})
        below = sorted({unit for (x, y), unit in points if y < cut})
        by_units[channel][f"{', '.join(above)} / {', '.join(below)}"] += 1
        listing.append(f"{channel}\t{net}\t{', '.join(above)} / {', '.join(below)}")
    print(f"row T south edge {south:.2f} um, cut at {cut:.2f} um")
    print("channel\tnets at the cut\tthrough nets\tlargest groups (units above / below)")
    for channel in ("west", "centre", "east"):
        groups = "; ".join(f"{count} {units}" for units, count in by_units[channel].most_common(4))
        print(f"{channel}\t{counts[channel]}\t{through[channel]}\t{groups}")
    print(f"total\t{sum(counts.values())}\t{sum(through.values())}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
