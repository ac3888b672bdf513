#!/usr/bin/env python3
"""Setup slack by path class from path tables in sign-off's sta.tsv format.

usage: runs/budget/classes.py NAME=TABLE [NAME=TABLE ...]

Each table is a sign-off sta.tsv (timing/func/CORNER/sta.tsv) or one written
by runs/budget/synth_paths.tcl. For each class the worst endpoint slack, the
endpoints below zero and the worst path are printed, one column per table.
"""

import re
import sys

# Configuration-side units: a path with exactly one end there crosses clocks
CONFIG_SIDE = ("u_reg_port/", "u_cfg_reset_sync/")

CLASSES = [
    "NCO phase loops",
    "accumulate-and-dump",
    "SRAM read data",
    "SRAM inputs",
    "pipelined arithmetic",
    "control and sequencing",
    "link and test ports",
    "handshake crossing",
]

ARITHMETIC_UNITS = ("gen_lane[", "gen_corr[", "u_combiner/", "u_canceller/")


def classify(start, end):
    if "/" not in start or "/" not in end:
        return "link and test ports"
    if start.startswith(CONFIG_SIDE) != end.startswith(CONFIG_SIDE):
        return "handshake crossing"
    nco = re.match(r"(.*/u_(carrier|code)_nco)/phase\[", end)
    if nco and start.startswith(nco.group(1) + "/"):
        return "NCO phase loops"
    if re.search(r"/sum_[iq]\[\d+\]\[\d+\]", end) and "u_corr" in end:
        return "accumulate-and-dump"
    if "/u_mem/" in start:
        return "SRAM read data"
    if "/u_mem/" in end:
        return "SRAM inputs"
    if start.startswith(ARITHMETIC_UNITS) and end.startswith(ARITHMETIC_UNITS):
        return "pipelined arithmetic"
    return "control and sequencing"


def read(path):
    ends = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) != 7:
                sys.exit(f"classes: unexpected slack line in {path}: {line.strip()}")
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    if not ends:
        sys.exit(f"classes: no setup slack in {path}")
    rows = {name: [0, 0, None] for name in CLASSES}
    for end, (slack, start) in ends.items():
        row = rows[classify(start, end)]
        row[0] += 1
        row[1] += slack < 0
        if row[2] is None or slack < row[2][0]:
            row[2] = (slack, start, end)
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    tables = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"classes: {argument} is not NAME=TABLE")
        tables.append((name, read(path)))
    print("Setup slack by class at the slow corner, clk 7.1429 ns (worst ns / endpoints below 0 of all)")
    print()
    print(f"{'class':<24}" + "".join(f"{name:>24}" for name, _ in tables))
    for name in CLASSES:
        cells = []
        for _, rows in tables:
            count, failing, worst = rows[name]
            cells.append(f"{worst[0]:+.3f} / {failing} of {count}" if worst else "none")
        print(f"{name:<24}" + "".join(f"{cell:>24}" for cell in cells))
    for table, rows in tables:
        print()
        print(f"Worst path of each class, {table}")
        for name in CLASSES:
            worst = rows[name][2]
            if worst:
                print(f"  {name:<24} {worst[0]:+.3f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
