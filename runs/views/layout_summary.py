#!/usr/bin/env python3
"""Views held to the layout, summed up from a build: each configuration's
largest flat-against-view difference by mode and corner, the per-port table
of some configurations, the test views' arcs by port group, a buf_2's cost
by port group and the fault runs' lines from a log.

Usage: layout_summary.py BUILD LOG CONFIG... [--ports CONFIG,CONFIG]
"""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import views  # noqa: E402
import views_layout  # noqa: E402


def folder(build, config, name):
    return os.path.join(build, name) if config == "pic" else os.path.join(build, config, name)


def report_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"layout_summary: {path} not found")
    sections = [[]]
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                sections.append([])
            elif not line.startswith("#"):
                sections[-1].append(line.split("\t"))
    return [section[1:] for section in sections if section]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("log")
    parser.add_argument("configs", nargs="+")
    parser.add_argument("--ports", default="pic,picw")
    options = parser.parse_args()

    print("Largest difference, view slack minus flat slack, by mode and corner (ps), and the port, clock and check")
    print(f"{'config':10s} " + " ".join(f"{mode + ' ' + corner:28s}" for mode in views_layout.MODES for corner in views_layout.CORNERS))
    tables = {}
    for config in options.configs:
        comparison, costs, reproduction = report_rows(os.path.join(folder(options.build, config, "checks"), "views_layout.tsv"))
        tables[config] = (comparison, costs, reproduction)
        cells = []
        for mode in views_layout.MODES:
            for corner in views_layout.CORNERS:
                rows = [row for row in comparison if row[0] == mode and row[1] == corner and row[5] != "none"]
                if not rows:
                    sys.exit(f"layout_summary: {config} has no {mode} {corner} rows")
                worst = max(rows, key=lambda row: abs(float(row[7])))
                cells.append(f"{float(worst[7]) * 1000:+5.1f} {worst[2]} {worst[3]} {worst[4]}")
        print(f"{config:10s} " + " ".join(f"{cell:28s}" for cell in cells))
    overall = max((abs(float(row[7])), config, row) for config, (comparison, _, _) in tables.items()
                  for row in comparison if row[5] != "none")
    print(f"largest of all: {overall[0] * 1000:.1f} ps ({overall[1]} {' '.join(overall[2][:5])}); "
          f"tolerance {views_layout.TOLERANCE * 1000:.0f} ps")

    print()
    print("Sign-off's port figures (func mode) against the flat pass timed as sign-off times")
    for config, (_, _, reproduction) in tables.items():
        ratio = max(abs(float(row[7]) - float(row[8])) / float(row[6]) for row in reproduction)
        least = min(reproduction, key=lambda row: float(row[8]))
        agree = sum(1 for row in reproduction if row[9] == "yes")
        print(f"{config:10s} {agree} of {len(reproduction)} within the derates' share (closest {ratio:.0%}); least figure "
              f"{float(least[8]):+.4f} ns at {least[1]} {least[3]} {least[0]}, flat {float(least[4]):+.4f}, share {float(least[6]):.4f}")

    print()
    print("Cost of an sg13g2_buf_2 at each input, timed flat, func mode (ps of slack; hold is gained), largest over the configurations")
    print(f"{'group':14s} {'setup slow':>11s} {'hold slow':>10s} {'setup fast':>11s} {'hold fast':>10s}")
    groups = {}
    for config, (_, costs, _) in tables.items():
        for mode, corner, group, check, least, most, port in costs:
            if mode != "func":
                continue
            key = (group, check, corner)
            value = float(most) if check == "setup" else float(least)
            if key not in groups or (check == "setup" and value > groups[key]) or (check == "hold" and value < groups[key]):
                groups[key] = value
    for group in sorted({key[0] for key in groups}):
        print(f"{group:14s} " + " ".join(f"{groups.get((group, check, corner), float('nan')) * 1000:+10.0f}"
                                           for corner in ("slow", "fast") for check in ("setup", "hold")))

    print()
    print("Test views' timing groups by port group and related clock (pic_test_slow.lib; the fast view has the same)")
    for config in options.configs:
        library = views.read_liberty(os.path.join(folder(options.build, config, "handoff"), "pic_test_slow.lib"))
        counts = {}
        for name, pin in library["pins"].items():
            group = "clocks" if pin["clock"] else views_layout.group_of(name)
            for timing in pin["timings"]:
                for clock in timing["related"] or ["-"]:
                    counts.setdefault(group, {}).setdefault(clock, 0)
                    counts[group][clock] += 1
            counts.setdefault(group, {})
        text = "; ".join(f"{group} " + (", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())) or "none")
                         for group, clocks in counts.items())
        print(f"{config:10s} {text}")

    for config in options.ports.split(","):
        if config not in tables:
            continue
        print()
        print(f"{config}: flat and view slack by port, clock and check (ns)")
        print("mode  corner port            clock    check  flat      view      difference")
        for row in tables[config][0]:
            if row[5] == "none":
                continue
            print(f"{row[0]:5s} {row[1]:6s} {row[2]:15s} {row[3]:8s} {row[4]:6s} {float(row[5]):+9.4f} {float(row[6]):+9.4f} {float(row[7]) * 1000:+6.1f} ps")

    print()
    print("Fault runs (from the log), each with its configuration's verdict line")
    pending = []
    with open(options.log, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if re.match(r"views-layout:   (test|func) slow (scan_en cfg_clk hold|smp_data\[0\] clk setup):|views-layout:   the damaged view", line):
                pending.append(line.rstrip())
            elif pending and re.match(r"views-layout: (PASS|FAIL) ", line):
                print("\n".join(pending))
                print(line.rstrip())
                pending = []


if __name__ == "__main__":
    main()
