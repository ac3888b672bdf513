"""Least setup and hold slack on the paths from and to each link and the
register port, from the path tables of a sign-off run, in the func mode.

Usage: port_margins.py SIGNOFF_OUT [SIGNOFF_OUT...]
"""
import re
import sys
from pathlib import Path

GROUPS = {"samples": ("smp_",), "estimates": ("est_",), "results": ("acc_",), "register port": ("reg_",)}
CORNERS = (("setup", "max", "slow_1p08V_125C"), ("setup", "max", "fast_1p32V_m40C"),
           ("hold", "min", "slow_1p08V_125C"), ("hold", "min", "fast_1p32V_m40C"))


def group_of(pin):
    name = pin.split("/")[0]
    if "/" in pin:
        return None
    for group, prefixes in GROUPS.items():
        if name.startswith(prefixes):
            return group
    return None


def margins(folder, delay, corner):
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    least = {}
    found = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        found += 1
        slack = float(fields[4])
        for pin in (fields[5], fields[6]):
            group = group_of(re.sub(r"\[\d+\]$", "", pin))
            if group and (group not in least or slack < least[group]):
                least[group] = slack
    if not found:
        sys.exit(f"port_margins: no {delay} slack in {path}")
    missing = [group for group in GROUPS if group not in least]
    if missing:
        sys.exit(f"port_margins: no path from or to {', '.join(missing)} in {path}")
    return least


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(__doc__)
    print("Least slack in ns on paths from or to each port group, func mode, by sign-off run")
    print("group          " + "".join(f"{check} {corner[:4]} {Path(folder).name:<6s}".ljust(20) for check, _, corner in CORNERS for folder in folders))
    tables = {(check, corner, folder): margins(folder, delay, corner) for check, delay, corner in CORNERS for folder in folders}
    for group in GROUPS:
        print(f"{group:15s}" + "".join(f"{tables[(check, corner, folder)][group]:+.3f}".ljust(20)
                                       for check, _, corner in CORNERS for folder in folders))


if __name__ == "__main__":
    main()
