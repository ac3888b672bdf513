"""Nets that cross picw's row T, by channel, from a placed or routed DEF.

A net crosses when it has a pin north of row T's south edge plus the macro
height above it and a pin south of that edge. It is counted to the channel
nearest the middle of its pins' x span. Macro pins and the clock nets are
left out; the clock tree is counted apart by the tree report.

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--list", help="write each crossing net with its channel")
    args = parser.parse_args()
    places, pins, nets = read_def(args.def_file)
    missing = [name for name in ROW_T if name not in places]
    if missing:
        sys.exit(f"crossings: no {', '.join(missing)} in {args.def_file}")
    south = min(places[name][2] for name in ROW_T)
    north = south + 191.34
    edges = sorted((places[name][1], places[name][1] + 416.64) for name in ROW_T)
    channel_spans = {"west": (None, edges[0][0]), "centre": (edges[1][1], edges[2][0]), "east": (edges[3][1], None)}
    counts = Counter()
    by_unit = defaultdict(Counter)
    listing = []
    for net, terminals in nets.items():
        if net in ("clk", "cfg_clk") or net.startswith("clknet") or "clk" in net and net.startswith("CTS"):
            continue
        points = []
        units = set()
        for owner, pin in terminals:
            if owner == "PIN":
                if pin in pins:
                    points.append(pins[pin])
                    units.add("port")
                continue
            owner = owner.replace("\\", "")
            if owner in places:
                master, x, y = places[owner]
                if owner.endswith("/u_mem"):
                    continue
                points.append((x, y))
                units.add(owner.split("/")[0])
        if len(points) < 2:
            continue
        if not (min(y for x, y in points) < south and max(y for x, y in points) > north):
            continue
        middle = (min(x for x, y in points) + max(x for x, y in points)) / 2
        centres = {name: ((lo if lo is not None else 0) + (hi if hi is not None else 2 * lo)) / 2 if hi is not None else lo + 30
                   for name, (lo, hi) in channel_spans.items()}
        centres["west"] = edges[0][0] / 2
        channel = min(centres, key=lambda name: abs(centres[name] - middle))
        counts[channel] += 1
        by_unit[channel][" ".join(sorted(units))] += 1
        listing.append(f"{channel}\t{net}\t{' '.join(sorted(units))}")
    print(f"row T south edge {south:.2f} um; crossing nets by channel (clock nets apart)")
    for channel in ("west", "centre", "east"):
        print(f"{channel}\t{counts[channel]}")
        for units, count in by_unit[channel].most_common(6):
            print(f"\t{count}\t{units}")
    print(f"total\t{sum(counts.values())}")
    if args.list:
        open(args.list, "w").write("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
