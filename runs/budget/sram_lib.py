#!/usr/bin/env python3
"""Clock-to-data, setup and hold figures of the kit's single-port SRAM views
at the slow and fast corners: the least and largest entries of each table.

usage: runs/budget/sram_lib.py (reads $PDK_ROOT)
"""

import os
import re
import sys
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m55C"]
KINDS = {"rising_edge": ("cell_rise", "cell_fall"), "setup_rising": ("rise_constraint", "fall_constraint"),
         "hold_rising": ("rise_constraint", "fall_constraint")}


def blocks(text, keyword):
    """Yield (name, body) of every 'keyword (name) { ... }' group."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        yield match.group(1), text[match.end():index - 1]


def values(body, table):
    found = []
    for _, group in blocks(body, table):
        numbers = re.search(r"values\s*\((.*?)\)\s*;", group, re.S)
        if not numbers:
            sys.exit(f"sram_lib: {table} without values")
        found += [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", numbers.group(1))]
    return found


def main():
    root = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    print("SRAM timing from the kit's Liberty views, ns (least to largest table entry)")
    print(f"{'macro':<34}{'corner':<18}{'figure':<30}{'least':>8}{'largest':>9}")
    for macro in MACROS:
        for corner in CORNERS:
            text = (root / f"{macro}_{corner}.lib").read_text()
            rows = {}
            for kind in ("bus", "pin"):
                for name, body in blocks(text, kind):
                    if kind == "pin" and "[" in name:
                        continue
                    base = re.sub(r"\[.*", "", name)
                    for _, timing in blocks(body, "timing"):
                        related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
                        ttype = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                        if not related or related.group(1) != "A_CLK" or not ttype or ttype.group(1) not in KINDS:
                            continue
                        numbers = [v for table in KINDS[ttype.group(1)] for v in values(timing, table)]
                        if not numbers:
                            continue
                        key = (ttype.group(1), base)
                        least, largest = rows.get(key, (min(numbers), max(numbers)))
                        rows[key] = (min(least, min(numbers)), max(largest, max(numbers)))
            if not any(kind == "rising_edge" for kind, _ in rows):
                sys.exit(f"sram_lib: no clock-to-output arc in {macro}_{corner}")
            for (kind, pin), (least, largest) in sorted(rows.items()):
                label = {"rising_edge": "clock to", "setup_rising": "setup of", "hold_rising": "hold of"}[kind]
                print(f"{macro:<34}{corner:<18}{label + ' ' + pin:<30}{least:8.3f}{largest:9.3f}")


if __name__ == "__main__":
    main()
