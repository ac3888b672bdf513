#!/usr/bin/env python3
# Arc by arc, how far the hand-off timing views move when the port drivers
# are left out of the session that writes them: each delay or constraint
# table of the old and the new view, read at the old table's middle point.
# Usage: compare_views.py OLD_DIR NEW_DIR NAME  (writes to standard output)
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import views  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    found = {}
    for name, pin in views.read_liberty(path)["pins"].items():
        for timing in pin["timings"]:
            key = (name, " ".join(timing["related"]), timing["type"], timing["condition"])
            for table_name, table in timing["tables"].items():
                if table_name in TABLES:
                    index = sum(1 for other in found if other[:4] == key and other[4] == table_name)
                    found[key + (table_name, index)] = table
    return found


def main():
    old_dir, new_dir, name = sys.argv[1:4]
    status = 0
    for corner in ("slow", "fast"):
        old = arcs(os.path.join(old_dir, f"pic_{corner}.lib"))
        new = arcs(os.path.join(new_dir, f"pic_{corner}.lib"))
        if set(old) != set(new):
            print(f"{name} {corner}: the arcs differ in kind: {len(set(old) ^ set(new))} not in both")
            status = 1
            continue
        by_kind = {}
        for key, table in old.items():
            point = table.middle()
            other = new[key]
            if other.variables != table.variables:
                print(f"{name} {corner}: {key} changed its table's variables")
                status = 1
                continue
            by_kind.setdefault(key[2], []).append(table.value(**point) - other.value(**point))
        for kind in sorted(by_kind):
            values = by_kind[kind]
            print(f"{name:10s} {corner:4s} {kind:20s} {len(values):4d} arcs, old - new at the table middle: "
                  f"{min(values):+.3f} to {max(values):+.3f} ns, mean {sum(values) / len(values):+.3f} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
